// Link receiver unit bench
`timescale 1ns/1ps
`default_nettype none

module tb_link #(
    parameter int RIGHT = 0                   // 1: right link, lanes on clk125_r
);
`include "unit_bench.svh"

    localparam int LANES = 3;
    localparam int WORD_BITS = 20;
    localparam int GROUP_BITS = 4;
    localparam int SLOT_CYCLES = 5;
    localparam int L_RX = 5;
    localparam int WINDOW_BITS = 40;                    // 2 slots at the pins
    localparam real BIT_NS = 2.0;
    localparam int LANE_SKEW_BITS [LANES] = '{0, 7, 13};
    localparam int NEGATIVE_CYCLES = 40000;             // longer than one full eye scan
    localparam int SCAN_CYCLES = 8000;                  // one eye scan takes up to about 6,600
    localparam int ALIGN_TIMEOUT_CYCLES = 200000;
    localparam int RUN_DELAY_SLOTS = 20;                // data words before run is raised
    localparam int SETTLE_SLOTS = 20;                   // run slots before records are checked
    localparam int CHECK_SLOTS = 300;
    localparam int CRAFTED_FIRST = 100;                 // check slots carrying the crafted payload
    localparam int CRAFTED_LAST = 180;
    localparam logic [17:0] CRAFTED_EVEN = 18'h00000;
    localparam logic [17:0] CRAFTED_ODD = 18'h20001;

    logic clk125, rst125, slot_start;
    logic [2:0] phase;
    logic [15:0] slot;

    unit_slot_clock #(.FIRST_SLOT(1024)) clock (
        .clk125(clk125), .rst125(rst125), .slot_start(slot_start), .phase(phase), .slot(slot));

    // bench reset of the receiver between runs
    logic rst_dut = 1'b1;
    logic train = 1'b0;
    logic run = 1'b0;
    logic [11:0] lane_bits = '0;
    logic [2:0] delay_loadn, delay_move, delay_direction;
    logic [2:0] lane_down = 3'b000;
    logic [2:0] lane_aligned;
    logic [17:0] rec0, rec1, rec2;
    logic rec_valid, aligned, lock;
    logic [15:0] error_count;

    // right-side lane clock
    logic clk125_r = 1'b0;
    real right_phase_ns = 3.0;
    int max_delay_bits = WINDOW_BITS;
    initial if (RIGHT != 0) begin
        if (!$value$plusargs("right_phase_ns=%f", right_phase_ns)) right_phase_ns = 3.0;
        max_delay_bits = WINDOW_BITS - int'($ceil(right_phase_ns / BIT_NS));
        #(right_phase_ns);
        forever #4 clk125_r = ~clk125_r;
    end
    wire lane_clock = (RIGHT != 0) ? clk125_r : clk125;

    link_rx #(.RIGHT_SIDE(RIGHT)) dut (
        .clk125(clk125), .rst(rst_dut | rst125), .clk125_r(clk125_r), .rst_r(rst_dut | rst125),
        .slot_start(slot_start), .slot(slot), .phase(phase),
        .train(train), .run(run), .lane_down(lane_down), .lane_bits(lane_bits),
        .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
        .rec0(rec0), .rec1(rec1), .rec2(rec2), .rec_valid(rec_valid),
        .aligned(aligned), .lane_aligned(lane_aligned), .lock(lock), .error_count(error_count));

    // payload source
    typedef enum {SEND_DATA_ONLY, SEND_TRAINING, SEND_RUN} mode_t;
    mode_t mode = SEND_DATA_ONLY;
    logic [17:0] records [$][LANES];
    int lane_delay [LANES];
    int training_start;
    bit rebased = 0;                                    // training counter restarted at the slot
    typedef enum {LIVE, STUCK_LOW, STUCK_HIGH, RANDOM_BITS, RETURNING} dead_t;
    dead_t dead_kind [LANES] = '{LIVE, LIVE, LIVE};
    int data_first_slot;                                // local slot of records[0]
    bit random_payloads = 0;                            // a valid record on every lane in run
    int seed;

    function automatic logic parity_of(input logic [19:0] word);
        return ^word;
    endfunction

    function automatic logic [19:0] lane_word(input logic tag, input logic [17:0] payload);
        logic [19:0] word;
        word = {tag, 1'b0, payload};
        word[18] = parity_of(word);
        return word;
    endfunction

    // random payload per (slot, lane), fixed for the run
    function automatic logic [17:0] random_record(input int s, input int lane);
        int unsigned h;
        h = (s * 1103515245 + lane * 12345 + seed * 2654435761) ^ (s >> 3);
        h = h * 2246822519 + 3266489917;
        return {1'b1, 17'(h >> 7)};
    endfunction

    // the record sent in local slot s on a lane while in run
    function automatic logic [17:0] sent_record(input int s, input int lane);
        int index;
        index = s - data_first_slot;
        if (lane == 0 && index >= CRAFTED_FIRST && index <= CRAFTED_LAST)
            return (s % 2 == 0) ? CRAFTED_EVEN : CRAFTED_ODD;
        if (index < 0) return 18'd0;
        if (random_payloads) return random_record(s, lane);
        return records[index % records.size()][lane];
    endfunction

    // word of local slot s on a lane
    function automatic logic [19:0] word_of(input int s, input int lane);
        logic [7:0] counter;
        logic [3:0] flags;
        if (dead_kind[lane] == RETURNING) begin
            counter = 8'(s);
            return lane_word(counter[lane], {2'b01, counter, 4'd0, ~counter[3:0]});
        end
        case (mode)
            SEND_TRAINING: begin
                counter = rebased ? 8'(s) : 8'(s + training_start);
                flags = 4'(s * 7 + lane);
                return lane_word(counter[lane], {2'b01, counter, flags, ~counter[3:0]});
            end
            SEND_DATA_ONLY:
                return lane_word(1'(s >> lane),
                                 lane == 0 ? ((s % 2 == 0) ? CRAFTED_EVEN : CRAFTED_ODD)
                                           : random_record(s, lane));
            default:
                return lane_word(1'(s >> lane), sent_record(s, lane));
        endcase
    endfunction

    // serialiser: bit b of the stream (b = 0 at the local slot 1024 edge), MSB first
    function automatic logic stream_bit(input longint b, input int lane);
        longint position;
        int s;
        position = b - lane_delay[lane];
        case (dead_kind[lane])
            STUCK_LOW: return 1'b0;
            STUCK_HIGH: return 1'b1;
            RANDOM_BITS: return 1'((b * 2654435761 + lane * 40503 + seed) >> 13);
            default: ;
        endcase
        if (position < 0) return 1'b0;
        s = 1024 + int'(position / WORD_BITS);
        return word_of(s, lane)[WORD_BITS - 1 - int'(position % WORD_BITS)];
    endfunction

    // cycle c samples bits 4c .. 4c+3; they reach lane_bits in cycle c+1 (cycle 0 is phase 0
    // of local slot 1024)
    longint cycle_index = 0;
    bit counting = 0;
    always @(posedge lane_clock) begin
        if (counting || (phase == 3'd0 && slot == 16'd1024 && !rst125)) begin
            counting <= 1;
            for (int lane = 0; lane < LANES; lane++)
                for (int i = 0; i < GROUP_BITS; i++)
                    lane_bits[GROUP_BITS * lane + i] <= stream_bit(GROUP_BITS * cycle_index + i, lane);
            cycle_index <= cycle_index + 1;
        end
    end

    // local slot number without the 16-bit wrap
    int slot_wraps = 0;
    always @(posedge clk125)
        if (phase == 3'd4 && slot == 16'hffff) slot_wraps <= slot_wraps + 1;

    function automatic int slot_abs();
        return slot_wraps * 65536 + int'(slot);
    endfunction

    // DELAYF loads and steps per lane
    bit monitoring = 0;
    int delay_activity [LANES];
    always @(posedge lane_clock)
        if (monitoring)
            for (int lane = 0; lane < LANES; lane++)
                if (!delay_loadn[lane] || delay_move[lane]) delay_activity[lane]++;

    // checks of the records in run
    bit checking = 0;
    int checked_slots = 0;
    always @(negedge clk125) begin
        if (checking && (phase == 3'd0 || phase == 3'd4)) begin
            int s;
            s = slot_abs() - L_RX;
            `CHECK($sformatf("slot %0d phase %0d rec_valid", s, phase), rec_valid, 1'b1)
            `CHECK($sformatf("data slot %0d rec0", s), rec0, lane_down[0] ? 18'd0 : sent_record(s, 0))
            `CHECK($sformatf("data slot %0d rec1", s), rec1, lane_down[1] ? 18'd0 : sent_record(s, 1))
            `CHECK($sformatf("data slot %0d rec2", s), rec2, lane_down[2] ? 18'd0 : sent_record(s, 2))
            if (phase == 3'd0) checked_slots++;
        end
    end

    function automatic bit load(input string path);
        string lines[$];
        string fields[$];
        if (!bench_read_lines(path, lines)) return 0;
        foreach (lines[n]) begin
            logic [17:0] r [LANES];
            bench_split(lines[n], fields);
            if (fields.size() != 24) return 0;
            for (int lane = 0; lane < LANES; lane++) r[lane] = 18'(bench_hex(fields[lane]));
            records.push_back(r);
        end
        return records.size() > 0;
    endfunction

    task automatic wait_slot_start();
        @(posedge clk125);
        while (phase != 3'd4) @(posedge clk125);
    endtask

    // one lane dead or all three: align the rest, group without it, run, find it again
    task automatic down_run(input int r, input logic [2:0] dead, input dead_t kind);
        int waited;
        int delay;
        string name;
        delay = (r * 11) % max_delay_bits;
        for (int lane = 0; lane < LANES; lane++) begin
            lane_delay[lane] = (delay + LANE_SKEW_BITS[lane] > max_delay_bits)
                               ? max_delay_bits : delay + LANE_SKEW_BITS[lane];
            dead_kind[lane] = dead[lane] ? kind : LIVE;
        end
        name = $sformatf("down run %0d, lanes %b %s", r, dead, kind.name());
        training_start = (r * 53 + seed) % 256;
        rebased = 0;
        mode = SEND_TRAINING;
        lane_down <= 3'b000;
        rst_dut <= 1'b1;
        run <= 1'b0;
        train <= 1'b0;
        repeat (4) @(posedge clk125);
        rst_dut <= 1'b0;
        repeat (2 * SLOT_CYCLES) @(posedge clk125);
        train <= 1'b1;

        // the live lanes align although a dead one is scanned between them
        waited = 0;
        while ((lane_aligned | dead) != 3'b111 && waited < ALIGN_TIMEOUT_CYCLES) begin
            @(posedge clk125);
            waited++;
        end
        `CHECK($sformatf("%s: live lanes aligned", name), lane_aligned | dead, 3'b111)
        `CHECK($sformatf("%s: dead lanes not aligned", name), lane_aligned & dead, 3'b000)
        `CHECK($sformatf("%s: not grouped before lane_down", name), aligned, 1'b0)

        // mark the dead lanes down: the link groups
        lane_down <= dead;
        waited = 0;
        while (!aligned && waited < 1000) begin
            @(posedge clk125);
            waited++;
        end
        `CHECK($sformatf("%s: grouped after lane_down", name), aligned, 1'b1)

        // the training counter restarts inside training, then data and run
        repeat (3 * SLOT_CYCLES) @(posedge clk125);
        wait_slot_start();
        rebased = 1;
        repeat (4 * SLOT_CYCLES) @(posedge clk125);
        wait_slot_start();
        data_first_slot = slot_abs() + 1 + max_delay_bits / WORD_BITS + 1;
        mode = SEND_RUN;
        train <= 1'b0;
        repeat (RUN_DELAY_SLOTS * SLOT_CYCLES) @(posedge clk125);
        wait_slot_start();
        run <= 1'b1;
        repeat (SETTLE_SLOTS * SLOT_CYCLES) @(posedge clk125);
        wait_slot_start();
        checking = 1;
        repeat (CHECK_SLOTS * SLOT_CYCLES) @(posedge clk125);
        `CHECK($sformatf("%s: error count", name), error_count, 16'd0)
        `CHECK($sformatf("%s: lock", name), lock, 1'b1)

        // With train low only the lanes marked down are searched. Let a scan begun in training
        // end first, because it would find a returning lane whatever the marks say, then watch
        // long enough for the link's three lanes to take their turns.
        repeat (SCAN_CYCLES) @(posedge clk125);
        delay_activity = '{0, 0, 0};
        monitoring = 1;
        repeat (LANES * SCAN_CYCLES) @(posedge clk125);
        monitoring = 0;
        for (int lane = 0; lane < LANES; lane++)
            `CHECK($sformatf("%s: lane %0d searched in run", name, lane), delay_activity[lane] > 0,
                   dead[lane])

        // the dead lane comes back with training words and is found in run
        if (dead != 3'b111) begin
            for (int lane = 0; lane < LANES; lane++) dead_kind[lane] = dead[lane] ? RETURNING : LIVE;
            waited = 0;
            while ((lane_aligned & dead) != dead && waited < ALIGN_TIMEOUT_CYCLES) begin
                @(posedge clk125);
                waited++;
            end
            `CHECK($sformatf("%s: found again in run", name), lane_aligned & dead, dead)
            $display("link: %s: found again after %0d cycles", name, waited);
            repeat (20 * SLOT_CYCLES) @(posedge clk125);
        end
        checking = 0;
        `CHECK($sformatf("%s: still grouped", name), aligned, 1'b1)
        run <= 1'b0;
        lane_down <= 3'b000;
        for (int lane = 0; lane < LANES; lane++) dead_kind[lane] = LIVE;
    endtask

    // Run every lane dead first, while the alignment buffer still holds the valid records of
    // the last run on all three lanes. A link with every lane down never writes the buffer, so
    // only the down marks keep those stale records out.
    task automatic down_runs();
        int r;
        int failed_before;
        dead_t kinds [3] = '{STUCK_LOW, STUCK_HIGH, RANDOM_BITS};
        r = 0;
        random_payloads = 0;
        failed_before = bench_failed;
        down_run(r, 3'b111, RANDOM_BITS);
        $display("link: down run %0d, every lane dead: %0d failed", r, bench_failed - failed_before);
        r++;
        for (int lane = 0; lane < LANES; lane++)
            foreach (kinds[k]) begin
                failed_before = bench_failed;
                down_run(r, 3'(1 << lane), kinds[k]);
                $display("link: down run %0d, lane %0d %s, delay %0d bits: %0d failed", r, lane,
                         kinds[k].name(), lane_delay[0], bench_failed - failed_before);
                r++;
            end
    endtask

    initial begin
        string path;
        int runs;
        if (!$value$plusargs("links=%s", path)) path = "";
        if (!$value$plusargs("runs=%d", runs)) runs = 40;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!load(path)) begin
            bench_error("cannot read the link records (+links=FILE)");
            bench_finish();
        end
        $display("link: %0d slots of records, %0d runs", records.size(), runs);
        wait (!rst125);
        for (int r = 0; r < runs; r++) begin
            int waited;
            int delay;
            int failed_before;
            failed_before = bench_failed;
            delay = r % max_delay_bits;
            for (int lane = 0; lane < LANES; lane++)
                lane_delay[lane] = (delay + LANE_SKEW_BITS[lane] > max_delay_bits)
                                   ? max_delay_bits : delay + LANE_SKEW_BITS[lane];
            training_start = (r * 37 + seed) % 256;

            // DR-7: data only, train high, never aligned
            mode = SEND_DATA_ONLY;
            rst_dut <= 1'b1;
            repeat (4) @(posedge clk125);
            rst_dut <= 1'b0;
            train <= 1'b1;
            run <= 1'b0;
            waited = 0;
            repeat (NEGATIVE_CYCLES) begin
                @(posedge clk125);
                if (aligned) waited++;
            end
            `CHECK($sformatf("run %0d delay %0d: cycles aligned on data only", r, delay), waited, 0)

            // training
            train <= 1'b0;
            @(posedge clk125);
            mode = SEND_TRAINING;
            repeat (2 * SLOT_CYCLES) @(posedge clk125);
            train <= 1'b1;
            waited = 0;
            while (!aligned && waited < ALIGN_TIMEOUT_CYCLES) begin
                @(posedge clk125);
                waited++;
            end
            `CHECK($sformatf("run %0d delay %0d: aligned", r, delay), aligned, 1'b1)
            if (!aligned) begin
                $display("link: run %0d, delays %0d %0d %0d bits: not aligned after %0d cycles",
                         r, lane_delay[0], lane_delay[1], lane_delay[2], waited);
                continue;
            end

            // data, then run; the last run leaves a valid record on every lane in the buffer
            random_payloads = (r == runs - 1);
            wait_slot_start();
            data_first_slot = slot_abs() + 1 + max_delay_bits / WORD_BITS + 1;
            mode = SEND_RUN;
            train <= 1'b0;
            repeat (RUN_DELAY_SLOTS * SLOT_CYCLES) @(posedge clk125);
            wait_slot_start();
            run <= 1'b1;
            repeat (SETTLE_SLOTS * SLOT_CYCLES) @(posedge clk125);
            wait_slot_start();
            checking = 1;
            repeat (CHECK_SLOTS * SLOT_CYCLES) @(posedge clk125);
            checking = 0;
            `CHECK($sformatf("run %0d delay %0d: error count", r, delay), error_count, 16'd0)
            `CHECK($sformatf("run %0d delay %0d: lock", r, delay), lock, 1'b1)
            `CHECK($sformatf("run %0d delay %0d: still aligned", r, delay), aligned, 1'b1)
            run <= 1'b0;
            $display("link: run %0d, delays %0d %0d %0d bits: aligned after %0d cycles, %0d failed",
                     r, lane_delay[0], lane_delay[1], lane_delay[2], waited,
                     bench_failed - failed_before);
        end
        down_runs();
        $display("link: %0d slots of records checked", checked_slots);
        bench_finish();
    end
endmodule

`default_nettype wire
