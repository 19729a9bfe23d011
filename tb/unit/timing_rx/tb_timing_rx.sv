// Timing receiver unit bench

`timescale 1ns/1ps
`default_nettype none

module tb_timing_rx;
`include "unit_bench.svh"

    localparam int WORD_BITS = 20;
    localparam int GROUP_BITS = 4;
    localparam int SLOT_CYCLES = 5;
    localparam int L_RX = 5;
    localparam int SLOT_AFTER_SYNC = L_RX + 1;
    localparam int DELAYS = 40;                         // arrival delays 0..39 bits, two slots
    localparam int NEGATIVE_CYCLES = 12000;             // two full eye scans of one lane
    localparam int ALIGN_TIMEOUT_CYCLES = 40000;
    localparam int FIRST_SYNC = 20;                     // data index of the first sync (vectors)
    localparam int RUN_AFTER_SYNC = 30;                 // slots from the first sync_load to run
    localparam int CHECK_AFTER_SYNC = 34;               // first slot checked after it
    localparam int TAIL_WORDS = 6;                      // data words left unchecked at the end
    localparam logic [2:0] LAST_PHASE = 3'd4;

    // clock and bench slot timing
    logic clk125 = 1'b0;
    always #4 clk125 = ~clk125;

    longint cycle = 0;                                  // number of the current cycle
    logic [2:0] phase = 3'd0;
    logic [15:0] slot = 16'd0;
    wire slot_start = (phase == 3'd0);
    logic load_pending = 1'b0;

    // bench controls, written by the sequence only
    logic rst_dut = 1'b1;
    logic train = 1'b0;
    logic run = 1'b0;
    typedef enum {SOURCE_IDLE, SOURCE_NEGATIVE, SOURCE_TRAINING, SOURCE_DATA} source_t;
    source_t source = SOURCE_IDLE;
    int restart_epoch = 0;
    int restart_delay = 0;
    int label_epoch = 0;
    int label_value = 0;
    int training_start = 0;
    bit training_flags_random = 0;

    // DUT
    logic [3:0] lane_bits = 4'd0;
    logic delay_loadn, delay_move, delay_direction;
    logic accept, sync, valid, sync_load, aligned, lock;
    logic [2:0] cmd;
    logic [15:0] error_count;

    timing_rx dut (
        .clk125(clk125), .rst(rst_dut), .slot_start(slot_start), .slot(slot), .phase(phase),
        .train(train), .run(run), .lane_bits(lane_bits),
        .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
        .accept(accept), .sync(sync), .cmd(cmd), .valid(valid), .sync_load(sync_load),
        .aligned(aligned), .lock(lock), .error_count(error_count));

    // vectors
    logic [19:0] training_words [256][16];
    logic [19:0] negative_words [$];
    typedef struct {
        logic [15:0] counter;
        logic [19:0] word;
        logic accept;
        logic sync;
        logic [2:0] cmd;
        logic bad;
    } data_t;
    data_t data_words [$];

    function automatic bit load(input string path);
        string lines[$];
        string fields[$];
        int trainings = 0;
        if (!bench_read_lines(path, lines)) return 0;
        foreach (lines[n]) begin
            bench_split(lines[n], fields);
            if (fields.size() == 0) continue;
            if (fields[0] == "T" && fields.size() == 4) begin
                training_words[bench_hex(fields[1])][bench_hex(fields[2])] = 20'(bench_hex(fields[3]));
                trainings++;
            end else if (fields[0] == "N" && fields.size() == 2) begin
                negative_words.push_back(20'(bench_hex(fields[1])));
            end else if (fields[0] == "D" && fields.size() == 8) begin
                data_t d;
                if (int'(bench_hex(fields[1])) != data_words.size()) return 0;
                d.counter = 16'(bench_hex(fields[2]));
                d.word = 20'(bench_hex(fields[3]));
                d.accept = 1'(bench_hex(fields[4]));
                d.sync = 1'(bench_hex(fields[5]));
                d.cmd = 3'(bench_hex(fields[6]));
                d.bad = 1'(bench_hex(fields[7]));
                data_words.push_back(d);
            end else return 0;
        end
        return trainings == 256 * 16 && negative_words.size() > 0
               && data_words.size() > FIRST_SYNC + CHECK_AFTER_SYNC + TAIL_WORDS
               && data_words[FIRST_SYNC].sync == 1'b1;
    endfunction

    // serialiser state, owned by the clocked driver
    bit stream [$];
    int seen_restart = 0;
    int seen_label = 0;
    int training_index = 0;
    int negative_index = 0;
    int data_index = 0;                                 // next data word to send
    longint bits_queued = 0;                            // bits ever queued in this run
    longint bits_sent = 0;                              // bits ever put on lane_bits
    longint sync_last_bits [$];                         // index of the last bit of each sync word
    int seed;

    function automatic logic [19:0] next_word();
        logic [19:0] word;
        case (source)
            SOURCE_NEGATIVE: begin
                word = negative_words[negative_index];
                negative_index = (negative_index + 1) % negative_words.size();
            end
            SOURCE_TRAINING: begin
                int flags;
                flags = training_flags_random ? int'($urandom_range(15)) : 0;
                word = training_words[(training_start + training_index) % 256][flags];
                training_index++;
            end
            SOURCE_DATA: begin
                if (data_index < data_words.size()) begin
                    word = data_words[data_index].word;
                    if (data_words[data_index].sync) sync_last_bits.push_back(bits_queued + WORD_BITS - 1);
                end else begin
                    // idle words, tag still alternating
                    word = {1'(data_index), 1'(data_index), 18'd0};
                end
                data_index++;
            end
            default: word = 20'd0;
        endcase
        return word;
    endfunction

    // completions of sync words: absolute slot and phase of the cycle with the last bit
    typedef struct {
        longint slot_abs;
        int phase;
        bit matched;
    } completion_t;
    completion_t completions [$];

    // clocked driver: slot timing, sync_load counter load, serialiser
    always @(posedge clk125) begin
        longint next_cycle;
        logic [3:0] group;
        next_cycle = cycle + 1;
        cycle <= next_cycle;
        phase <= 3'(next_cycle % SLOT_CYCLES);

        // counter load from sync_load, as the slot-timing unit
        if (slot_start && sync_load) load_pending <= 1'b1;
        if (phase == LAST_PHASE) begin
            load_pending <= 1'b0;
            if (seen_label != label_epoch) begin
                slot <= 16'(label_value);
                seen_label <= label_epoch;
            end else if (load_pending || (slot_start && sync_load))
                slot <= 16'(SLOT_AFTER_SYNC);
            else
                slot <= slot + 16'd1;
        end

        // restart the stream with a delay of restart_delay bits
        if (seen_restart != restart_epoch) begin
            seen_restart <= restart_epoch;
            stream.delete();
            sync_last_bits.delete();
            training_index = 0;
            negative_index = 0;
            data_index = 0;
            bits_queued = restart_delay;
            bits_sent = 0;
            repeat (restart_delay) stream.push_back(1'b0);
        end
        while (stream.size() < 2 * WORD_BITS) begin
            logic [19:0] word;
            word = next_word();
            for (int i = WORD_BITS - 1; i >= 0; i--) stream.push_back(word[i]);
            bits_queued += WORD_BITS;
        end
        for (int i = 0; i < GROUP_BITS; i++) group[i] = stream.pop_front();
        lane_bits <= group;
        bits_sent += GROUP_BITS;
        while (sync_last_bits.size() > 0 && sync_last_bits[0] < bits_sent) begin
            completion_t c;
            void'(sync_last_bits.pop_front());
            c.slot_abs = next_cycle / SLOT_CYCLES;
            c.phase = int'(next_cycle % SLOT_CYCLES);
            c.matched = 0;
            completions.push_back(c);
        end
    end

    // checks in the middle of each cycle
    bit checking_data = 0;
    bit checking_negative = 0;
    int negative_aligned_cycles = 0;
    longint first_load_slot = -1;                       // absolute slot of the first sync_load
    longint run_slot = -1;                              // absolute slot in which run rose
    int run_sync_delay = -1;                            // sync_load slot - completion slot
    bit load_in_slot = 0;
    int sync_loads = 0;
    int checked_slots = 0;
    int valid_low_checks = 0;

    always @(negedge clk125) begin
        longint slot_abs;
        slot_abs = cycle / SLOT_CYCLES;
        if (checking_negative && aligned) negative_aligned_cycles++;

        // sync_load level over the slot
        if (phase == 3'd0) load_in_slot = sync_load;
        else `CHECK($sformatf("slot %0d phase %0d: sync_load held through the slot", slot_abs, phase),
                    sync_load, load_in_slot)

        if (phase == LAST_PHASE && load_in_slot) begin
            int found;
            found = -1;
            foreach (completions[n])
                if (found < 0 && !completions[n].matched
                        && slot_abs - completions[n].slot_abs >= 2 && slot_abs - completions[n].slot_abs <= 3)
                    found = n;
            if (found < 0) bench_error($sformatf("slot %0d: sync_load without a sync word two slots before", slot_abs));
            else begin
                int delay;
                delay = int'(slot_abs - completions[found].slot_abs);
                completions[found].matched = 1;
                sync_loads++;
                if (completions[found].phase <= 2)
                    `CHECK($sformatf("slot %0d: sync_load slots after a word completed in phase %0d",
                                     slot_abs, completions[found].phase), delay, 2)
                if (run_sync_delay < 0) run_sync_delay = delay;
                else `CHECK($sformatf("slot %0d: sync_load delay equal for every sync of the run", slot_abs),
                            delay, run_sync_delay)
                if (first_load_slot < 0) first_load_slot = slot_abs;
            end
        end
        if (phase == LAST_PHASE)
            foreach (completions[n])
                if (!completions[n].matched && slot_abs > completions[n].slot_abs + 3) begin
                    bench_error($sformatf("sync word completed in slot %0d phase %0d: no sync_load",
                                          completions[n].slot_abs, completions[n].phase));
                    completions[n].matched = 1;
                end

        // valid low before run
        if (checking_data && phase == 3'd0 && (run_slot < 0 || slot_abs <= run_slot)) begin
            `CHECK($sformatf("slot %0d: valid before run", slot_abs), valid, 1'b0)
            valid_low_checks++;
        end

        // timing words in run
        if (checking_data && first_load_slot >= 0 && run_slot >= 0
                && slot_abs >= first_load_slot + CHECK_AFTER_SYNC) begin
            int index;
            index = FIRST_SYNC + int'(slot_abs - first_load_slot);
            if (index < data_words.size() - TAIL_WORDS && !data_words[index].bad) begin
                data_t d;
                string where;
                d = data_words[index];
                where = $sformatf("slot %0d phase %0d word %0d", slot_abs, phase, index);
                `CHECK({where, " valid"}, valid, 1'b1)
                `CHECK({where, " accept"}, accept, d.accept)
                `CHECK({where, " sync"}, sync, d.sync)
                `CHECK({where, " cmd"}, cmd, d.cmd)
                `CHECK({where, " sync_load"}, sync_load, d.sync)
                if (!d.sync)
                    `CHECK({where, " local slot = timing slot + L_RX"}, slot, 16'(d.counter + L_RX))
                if (phase == 3'd0) checked_slots++;
            end
        end
    end

    task automatic wait_cycles(input int n);
        repeat (n) @(posedge clk125);
        #1;
    endtask

    // return in the last cycle of a slot, so that the next cycle is phase 0
    task automatic wait_slot_end();
        wait_cycles(1);
        while (phase != LAST_PHASE) wait_cycles(1);
    endtask

    int sync_delay_of_delay [DELAYS];

    initial begin
        string path;
        int runs;
        if (!$value$plusargs("vectors=%s", path)) path = "";
        if (!$value$plusargs("runs=%d", runs)) runs = 2 * DELAYS;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        if (!load(path)) begin
            bench_error("cannot read the timing vectors (+vectors=FILE)");
            bench_finish();
        end
        $display("timing_rx: %0d data words, %0d runs", data_words.size(), runs);
        foreach (sync_delay_of_delay[d]) sync_delay_of_delay[d] = -1;

        for (int r = 0; r < runs; r++) begin
            int delay;
            int parity;
            int waited;
            int bad_words;
            int failed_before;
            failed_before = bench_failed;
            delay = (r / 2) % DELAYS;
            parity = r % 2;

            // reset, stream restarted at the next slot edge, counter parity set
            wait_slot_end();
            rst_dut = 1'b1;
            train = 1'b0;
            run = 1'b0;
            source = SOURCE_NEGATIVE;
            restart_delay = delay;
            restart_epoch++;
            label_value = int'(($urandom_range(16'h7fff) << 1) | parity);
            label_epoch++;
            training_start = int'($urandom_range(255));
            training_flags_random = parity == 1;
            completions.delete();
            first_load_slot = -1;
            run_slot = -1;
            run_sync_delay = -1;
            wait_cycles(4);
            rst_dut = 1'b0;

            // DR-7: data only, train high, never aligned
            train = 1'b1;
            negative_aligned_cycles = 0;
            checking_negative = 1;
            wait_cycles(NEGATIVE_CYCLES);
            checking_negative = 0;
            `CHECK($sformatf("run %0d delay %0d: cycles aligned on data only", r, delay),
                   negative_aligned_cycles, 0)

            // training words, rising train
            train = 1'b0;
            source = SOURCE_TRAINING;
            wait_cycles(3 * SLOT_CYCLES);
            train = 1'b1;
            waited = 0;
            while (!aligned && waited < ALIGN_TIMEOUT_CYCLES) begin
                wait_cycles(1);
                waited++;
            end
            `CHECK($sformatf("run %0d delay %0d: aligned on training words", r, delay), aligned, 1'b1)
            if (!aligned) continue;

            // timing data stream, first sync after FIRST_SYNC words
            wait_cycles(2 * SLOT_CYCLES);
            train = 1'b0;
            source = SOURCE_DATA;
            checking_data = 1;
            while (first_load_slot < 0 && waited < ALIGN_TIMEOUT_CYCLES) begin
                wait_cycles(1);
                waited++;
            end
            if (first_load_slot < 0) begin
                bench_error($sformatf("run %0d delay %0d: no sync_load for the first sync", r, delay));
                checking_data = 0;
                continue;
            end
            while (cycle / SLOT_CYCLES < first_load_slot + RUN_AFTER_SYNC) wait_cycles(1);
            wait_slot_end();
            wait_cycles(1);
            run = 1'b1;
            run_slot = cycle / SLOT_CYCLES;
            while (cycle / SLOT_CYCLES < first_load_slot + data_words.size() - FIRST_SYNC - TAIL_WORDS + 2)
                wait_cycles(1);
            checking_data = 0;

            // error count: every parity error sent in run, lock and alignment held
            bad_words = 0;
            foreach (data_words[n]) if (data_words[n].bad) bad_words++;
            `CHECK($sformatf("run %0d delay %0d: error count", r, delay), error_count, 16'(bad_words))
            `CHECK($sformatf("run %0d delay %0d: lock", r, delay), lock, 1'b1)
            `CHECK($sformatf("run %0d delay %0d: still aligned", r, delay), aligned, 1'b1)
            run = 1'b0;

            // sync_load timing independent of the counter parity
            if (sync_delay_of_delay[delay] < 0) sync_delay_of_delay[delay] = run_sync_delay;
            else `CHECK($sformatf("run %0d delay %0d: sync_load delay equal for both counter parities", r, delay),
                        run_sync_delay, sync_delay_of_delay[delay])
            $display("timing_rx: run %0d, delay %0d bits, parity %0d: aligned after %0d cycles, %0d sync loads, sync_load %0d slots after completion, %0d failed",
                     r, delay, parity, waited, sync_loads, run_sync_delay, bench_failed - failed_before);
            sync_loads = 0;
        end
        $display("timing_rx: %0d slots of timing words checked, %0d slots checked for valid low",
                 checked_slots, valid_low_checks);
        bench_finish();
    end
endmodule

`default_nettype wire
