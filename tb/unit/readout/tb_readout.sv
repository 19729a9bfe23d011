// Readout unit bench
`timescale 1ps/1ps
`default_nettype none

module tb_readout;
`include "unit_bench.svh"

    localparam int LINKS = 8;
    localparam int HALF_CLK125_PS = 4000;
    localparam int HALF_CLK_SYS_PS = 4002;
    localparam int RESUME_JUMP = 2000;
    localparam int FLUSH_SLOTS = 600;

    // Stimulus per local slot
    int unsigned first_slot, last_slot;
    logic [143:0] stimulus_rec0 [int];
    logic [143:0] stimulus_rec1 [int];
    logic [143:0] stimulus_rec2 [int];
    logic [7:0]   stimulus_valid [int];
    logic [67:0]  stimulus_field [int];
    logic         stimulus_accept [int];
    logic [15:0]  stimulus_window [int];
    logic [9:0]   stimulus_l_acc [int];

    // Expected events
    typedef struct {
        int unsigned number;
        int          status;
        int unsigned event_slot;
        int unsigned start_slot;
        int unsigned flags;
        bit          uncertain;
        logic [31:0] words [$];
    } expected_event_t;
    expected_event_t expected [$];
    int unsigned expected_built;
    int unsigned expected_dropped;

    function automatic bit load_stimulus(input string path);
        string lines [$];
        string fields [$];
        logic [511:0] wide;
        if (!bench_read_lines(path, lines)) return 0;
        foreach (lines[i]) begin
            int slot;
            bench_split(lines[i], fields);
            if (fields.size() != 30) return 0;
            slot = int'(bench_hex(fields[0]));
            if (i == 0) first_slot = slot;
            last_slot = slot;
            for (int link = 0; link < LINKS; link++) begin
                stimulus_rec0[slot][18*link +: 18] = 18'(bench_hex(fields[1 + 3*link]));
                stimulus_rec1[slot][18*link +: 18] = 18'(bench_hex(fields[2 + 3*link]));
                stimulus_rec2[slot][18*link +: 18] = 18'(bench_hex(fields[3 + 3*link]));
            end
            stimulus_valid[slot] = 8'(bench_hex(fields[25]));
            if (!bench_hex_wide(fields[26], wide)) return 0;
            stimulus_field[slot] = wide[67:0];
            stimulus_accept[slot] = fields[27] == "1";
            stimulus_window[slot] = 16'(bench_hex(fields[28]));
            stimulus_l_acc[slot] = 10'(bench_hex(fields[29]));
        end
        return lines.size() > 0;
    endfunction

    function automatic bit load_expected(input string path);
        string lines [$];
        string fields [$];
        if (!bench_read_lines(path, lines)) return 0;
        foreach (lines[i]) begin
            expected_event_t event_entry;
            int words;
            bench_split(lines[i], fields);
            if (fields.size() < 8) return 0;
            event_entry.number = bench_hex(fields[0]);
            event_entry.status = fields[1].atoi();
            event_entry.event_slot = bench_hex(fields[3]);
            event_entry.start_slot = bench_hex(fields[4]);
            event_entry.flags = bench_hex(fields[5]);
            event_entry.uncertain = fields[6] == "1";
            words = int'(bench_hex(fields[7]));
            if (fields.size() != 8 + words) return 0;
            for (int w = 0; w < words; w++) event_entry.words.push_back(bench_hex(fields[8 + w]));
            if (event_entry.status == 1) expected_built++;
            if (event_entry.status == 2) expected_dropped++;
            if (event_entry.uncertain) bench_error($sformatf("model decision for event %0d is uncertain", event_entry.number));
            expected.push_back(event_entry);
        end
        return 1;
    endfunction

    // Clocks
    logic clk125 = 1'b0;
    logic clk_sys = 1'b0;
    bit   clk125_running = 1'b1;
    always #(HALF_CLK125_PS) if (clk125_running) clk125 = !clk125;
    always #(HALF_CLK_SYS_PS) clk_sys = !clk_sys;

    // Slot timing and main-path inputs
    logic [15:0]  slot;
    logic [2:0]   phase = 3'd0;
    wire          slot_start = phase == 3'd0;
    logic         rst_clk125 = 1'b1;
    logic         rst_sys = 1'b1;
    logic         stop_sys = 1'b1;
    logic [143:0] rec0, rec1, rec2;
    logic [7:0]   rec_valid;
    logic [67:0]  field_vector;
    logic         accept;
    logic [15:0]  readout_window;
    logic [9:0]   l_acc;

    always @(*) begin
        int key;
        key = int'(slot);
        rec0 = stimulus_rec0.exists(key) ? stimulus_rec0[key] : '0;
        rec1 = stimulus_rec1.exists(key) ? stimulus_rec1[key] : '0;
        rec2 = stimulus_rec2.exists(key) ? stimulus_rec2[key] : '0;
        rec_valid = stimulus_valid.exists(key) ? stimulus_valid[key] : '0;
        field_vector = stimulus_field.exists(key) ? stimulus_field[key] : '0;
        accept = stimulus_accept.exists(key) ? stimulus_accept[key] : 1'b0;
        readout_window = stimulus_window.exists(key) ? stimulus_window[key] : 16'h0702;
        l_acc = stimulus_l_acc.exists(key) ? stimulus_l_acc[key] : 10'd10;
    end

    // Event stream
    logic        event_valid, event_last, event_ready;
    logic [31:0] event_data;
    logic [9:0]  event_words;
    logic [31:0] accepts_seen_sys, events_built_sys, dropped_full_sys, dropped_partial_sys;

    readout unit (
        .clk125(clk125), .rst_clk125(rst_clk125), .slot_start(slot_start), .slot(slot),
        .rec0(rec0), .rec1(rec1), .rec2(rec2), .rec_valid(rec_valid), .F(field_vector),
        .accept(accept), .accept_valid(1'b1), .l_acc(l_acc), .readout_window(readout_window),
        .clk_sys(clk_sys), .rst_sys(rst_sys), .stop_sys(stop_sys),
        .event_valid(event_valid), .event_data(event_data), .event_last(event_last),
        .event_words(event_words), .event_ready(event_ready),
        .accepts_seen_sys(accepts_seen_sys), .events_built_sys(events_built_sys),
        .dropped_full_sys(dropped_full_sys), .dropped_partial_sys(dropped_partial_sys));

    // Reader stalls, in local slots
    int stall_from [2] = '{0, 0};
    int stall_to [2] = '{0, 0};
    always @(*) begin
        event_ready = 1'b1;
        for (int k = 0; k < 2; k++)
            if (int'(slot) >= stall_from[k] && int'(slot) < stall_to[k]) event_ready = 1'b0;
    end

    // Run control: start-up, clock loss or forced reset, recovery
    int  loss_slot = 0;
    int  loss_phase = 0;
    string loss_mode = "stop";
    int  resume_slot = -1;
    bit  lost = 1'b0;
    bit  finished = 1'b0;

    always @(posedge clk125) begin
        phase <= phase == 3'd4 ? 3'd0 : phase + 3'd1;
        if (phase == 3'd4) slot <= slot + 16'd1;

        if (int'(slot) == int'(first_slot) + 8) stop_sys <= 1'b0;
        if (int'(slot) == int'(first_slot) + 10) rst_clk125 <= 1'b0;

        if (loss_slot != 0 && !lost && int'(slot) == loss_slot && int'(phase) == loss_phase) begin
            lost <= 1'b1;
            if (loss_mode == "stop") begin
                clk125_running = 1'b0;
            end else begin
                stop_sys <= 1'b1;
                resume_slot = loss_slot;
            end
        end
        if (lost && loss_mode == "reset" && int'(slot) == resume_slot && phase == 3'd2) rst_clk125 <= 1'b1;
        if (resume_slot >= 0 && int'(slot) == resume_slot + FLUSH_SLOTS && phase == 3'd0) stop_sys <= 1'b0;
        if (resume_slot >= 0 && int'(slot) == resume_slot + FLUSH_SLOTS + 2 && phase == 3'd0) rst_clk125 <= 1'b0;
        if (int'(slot) == int'(last_slot) && phase == 3'd4) finished <= 1'b1;
    end

    // the monitor notices the stop after 400 ns; the clock returns 3 us later
    always @(negedge clk125_running) begin
        #400000 stop_sys = 1'b1;
        #3000000;
        resume_slot = loss_slot + RESUME_JUMP;
        slot = 16'(resume_slot);
        phase = 3'd0;
        rst_clk125 = 1'b1;
        clk125_running = 1'b1;
    end

    // Collect events
    logic [31:0] received [$];
    logic [31:0] events [$][$];
    int unsigned bubbles = 0;
    logic [9:0]  first_words;

    always @(posedge clk_sys) begin
        if (event_valid && event_ready) begin
            if (received.size() == 0) first_words = event_words;
            received.push_back(event_data);
            if (event_last) begin
                if (received.size() != int'(first_words))
                    bench_error($sformatf("event of %0d words announced %0d", received.size(), first_words));
                events.push_back(received);
                received.delete();
            end
        end else if (received.size() != 0 && event_ready && !event_valid) begin
            bubbles++;
        end
    end

    // Compare
    task automatic compare_in_order();
        int next = 0;
        foreach (events[i]) begin
            while (next < expected.size() && expected[next].status != 1) next++;
            if (next >= expected.size()) begin
                bench_error($sformatf("event %0d has no expected event", i));
                continue;
            end
            `CHECK($sformatf("event %0d length", expected[next].number), events[i].size(), expected[next].words.size())
            for (int w = 0; w < events[i].size() && w < expected[next].words.size(); w++)
                `CHECK($sformatf("event %0d word %0d", expected[next].number, w), events[i][w], expected[next].words[w])
            next++;
        end
        `CHECK("events received", events.size(), int'(expected_built))
        `CHECK("accepts seen", accepts_seen_sys, 32'(expected.size()))
        `CHECK("events built", events_built_sys, 32'(expected_built))
        `CHECK("dropped full", dropped_full_sys, 32'(expected_dropped))
        `CHECK("dropped partial", dropped_partial_sys, 32'd0)
    endtask

    task automatic check_loss();
        int unsigned previous;
        bit recovered = 1'b0;
        int after_recovery = 0;
        foreach (events[i]) begin
            logic [31:0] words [$];
            int unsigned slots, number, flags, event_slot, slots_before;
            int match = -1;
            words = events[i];
            if (words.size() < 24) begin
                bench_error($sformatf("event %0d has %0d words", i, words.size()));
                continue;
            end
            number = words[1];
            flags = words[3];
            event_slot = words[2][15:0];
            slots_before = words[2][19:16];
            slots = slots_before + words[2][27:24] + 1;
            `CHECK($sformatf("event %0d magic", i), words[0], 32'h4B455654)
            `CHECK($sformatf("event %0d length", i), words.size(), int'(4 + 20 * slots))
            for (int k = 0; k < int'(slots) && 4 + 20 * k < words.size(); k++)
                `CHECK($sformatf("event %0d slot %0d", i, k), words[4 + 20 * k], 32'((event_slot - slots_before + k) & 16'hFFFF))
            if (i > 0) begin
                `CHECK($sformatf("event %0d number rises", i), number > previous, 1'b1)
                `CHECK($sformatf("event %0d gap flag", i), flags[0], number != previous + 1)
            end
            if (flags[2]) begin
                if (i > 0) recovered = 1'b1;
            end else if (i == 0) bench_error("first event lacks the recovery flag");
            if (recovered) after_recovery++;
            // same contents as the model's event of that event slot
            foreach (expected[j]) if (expected[j].status == 1 && expected[j].event_slot == event_slot) match = j;
            if (match < 0) bench_error($sformatf("event %0d: the model built no event of slot %h", i, event_slot));
            else begin
                `CHECK($sformatf("event %0d header", i), words[2], expected[match].words[2])
                `CHECK($sformatf("event %0d overlap", i), flags[1], expected[match].words[3][1])
                for (int w = 4; w < words.size() && w < expected[match].words.size(); w++)
                    `CHECK($sformatf("event %0d word %0d", i, w), words[w], expected[match].words[w])
                if (!recovered) begin
                    `CHECK($sformatf("event %0d number before loss", i), number, expected[match].number)
                    `CHECK($sformatf("event %0d flags before loss", i), flags, expected[match].words[3])
                end
            end
            previous = number;
        end
        if (after_recovery == 0) bench_error("no event after the recovery");

        // every event stored before the stop must come out whole
        foreach (expected[j]) begin
            int slots;
            bit found = 1'b0;
            if (expected[j].status != 1) continue;
            slots = (expected[j].words.size() - 4) / 20;
            if (int'(expected[j].start_slot) + 4 * slots + 3 > loss_slot) continue;
            foreach (events[i]) if (events[i][2][15:0] == expected[j].event_slot[15:0]) found = 1'b1;
            `CHECK($sformatf("event %0d stored before the loss sent", expected[j].number), found, 1'b1)
        end
        `CHECK("accepts = built + full + partial", accepts_seen_sys,
               events_built_sys + dropped_full_sys + dropped_partial_sys)
        `CHECK("events received = built", 32'(events.size()), events_built_sys)
        if (events.size() > 0)
            `CHECK("last number + 1 = accepts", 32'(events[events.size() - 1][1]) + 32'd1, accepts_seen_sys)
        $display("readout bench: %0d events, %0d after the recovery, %0d dropped partial, %0d dropped full",
                 events.size(), after_recovery, dropped_partial_sys, dropped_full_sys);
    endtask

    initial begin
        string stimulus_path, expect_path;
        if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("expect=%s", expect_path)) begin
            bench_error("+stimulus and +expect are required");
            bench_finish();
        end
        void'($value$plusargs("stall1_from=%d", stall_from[0]));
        void'($value$plusargs("stall1_to=%d", stall_to[0]));
        void'($value$plusargs("stall2_from=%d", stall_from[1]));
        void'($value$plusargs("stall2_to=%d", stall_to[1]));
        void'($value$plusargs("loss_slot=%d", loss_slot));
        void'($value$plusargs("loss_phase=%d", loss_phase));
        void'($value$plusargs("loss_mode=%s", loss_mode));
        if (!load_stimulus(stimulus_path)) begin
            bench_error({"cannot read ", stimulus_path});
            bench_finish();
        end
        if (!load_expected(expect_path)) begin
            bench_error({"cannot read ", expect_path});
            bench_finish();
        end
        slot = 16'(first_slot);
        $display("readout bench: slots %0d..%0d, %0d expected accepts, %0d built, %0d dropped full%s",
                 first_slot, last_slot, expected.size(), expected_built, expected_dropped,
                 loss_slot != 0 ? $sformatf(", %s at slot %0d phase %0d", loss_mode, loss_slot, loss_phase) : "");
        repeat (20) @(posedge clk_sys);
        rst_sys = 1'b0;
        wait (finished);
        repeat (8000) @(posedge clk_sys);
        if (bubbles != 0) bench_error($sformatf("%0d cycles without a word in the middle of an event", bubbles));
        if (loss_slot != 0) check_loss();
        else compare_in_order();
        $display("readout bench: %0d events compared", events.size());
        bench_finish();
    end

endmodule

`default_nettype wire
