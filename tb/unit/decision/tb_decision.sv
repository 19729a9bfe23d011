// Decision unit bench

`timescale 1ns/1ps
`default_nettype none

// counters of the upgrade instance, set directly for the wrap case
`define LOW_CONDITIONS_REGISTER upgrade.low_threshold.condition_total
`define LOW_BITS_REGISTER upgrade.low_threshold.bit_total

module tb_decision;
`include "unit_bench.svh"

    localparam int N_QUADRANTS = 4;
    localparam int RESULT_SLOTS = 34;
    localparam int DECISION_SLOTS = 35;
    localparam int FRAME_SLOTS = 37;
    localparam int FIRST_SLOT = 1024;
    localparam int DIRECTED_RESET_CYCLES = 7;
    localparam logic [31:0] WRAP_START = 32'hFFFF_FFFE;
    localparam logic [15:0] Z_LOW_DEFAULT = 16'd120;
    localparam logic [8:0] S_LOW_DEFAULT = 9'd32;
    logic [15:0] z_cut = '0;
    logic [8:0] s_cut = '0;
    logic [3:0] w_mult = '0;

    // registers from the header line: "... (Z_CUT z S_CUT s W_MULT w)"
    function automatic bit load_registers(input string path);
        int file, z, sc, w;
        string line;
        file = $fopen(path, "r");
        if (file == 0) return 0;
        void'($fgets(line, file));
        $fclose(file);
        for (int i = 0; i + 6 < line.len(); i++)
            if (line.substr(i, i + 5) == "(Z_CUT") begin
                if ($sscanf(line.substr(i, line.len() - 1), "(Z_CUT %d S_CUT %d W_MULT %d)", z, sc, w) != 3)
                    return 0;
                z_cut = 16'(z);
                s_cut = 9'(sc);
                w_mult = 4'(w);
                return 1;
            end
        return 0;
    endfunction

    logic clk125, rst125, slot_start;
    logic [2:0] phase;
    logic [15:0] slot;
    logic mid_reset, after_reset, in_reset_q = 1'b0;

    unit_slot_clock #(.FIRST_SLOT(FIRST_SLOT)) clock (
        .clk125(clk125), .rst125(rst125), .slot_start(slot_start), .phase(phase), .slot(slot),
        .mid_reset(mid_reset), .after_reset(after_reset));

    // a unit in reset presents valid = 0 on every output (Specification, section 12); checked
    // in every cycle after a mid-traffic reset edge and in the first cycle after the reset
    always @(posedge clk125) in_reset_q <= mid_reset;

    typedef struct {
        logic [15:0] event_slot;
        logic [3:0]  valid;
        logic [9:0]  z0 [N_QUADRANTS];
        logic [9:0]  theta [N_QUADRANTS];
        logic [7:0]  score [N_QUADRANTS];
        logic [67:0] f_shipping;
        logic [67:0] f_upgrade;
        // directed stimulus of local slot e+35
        logic        run;
        logic [15:0] z_low;
        logic [8:0]  s_low;
        logic [15:0] low_prescale;
        logic        reset;
        logic        deposit;
        // decision_low.hex: the model's low condition, bit 3 and counters after the update of e
        logic        low;
        logic        bit3;
        logic [31:0] conditions;
        logic [31:0] bits;
    } event_t;

    event_t events [$];
    int first_event;
    bit directed = 0;
    bit low_vectors = 0;

    // decision.hex: results and both frames; the directed file: results and stimulus
    function automatic bit load(input string path);
        string lines[$];
        string fields[$];
        int expected_fields;
        expected_fields = directed ? 1 + 4 * N_QUADRANTS + 6
                          : low_vectors ? 1 + 4 * N_QUADRANTS + 10 : 1 + 4 * N_QUADRANTS + 2;
        if (!bench_read_lines(path, lines)) return 0;
        foreach (lines[n]) begin
            event_t v;
            logic [511:0] wide;
            bench_split(lines[n], fields);
            if (fields.size() != expected_fields) return 0;
            v.event_slot = 16'(bench_hex(fields[0]));
            for (int q = 0; q < N_QUADRANTS; q++) begin
                v.valid[q] = bench_hex(fields[1 + 4 * q]) != 0;
                v.z0[q] = 10'(bench_hex(fields[2 + 4 * q]));
                v.theta[q] = 10'(bench_hex(fields[3 + 4 * q]));
                v.score[q] = 8'(bench_hex(fields[4 + 4 * q]));
            end
            if (low_vectors) begin
                v.run = 1'b1;
                v.z_low = 16'(bench_hex(fields[17]));
                v.s_low = 9'(bench_hex(fields[18]));
                v.low_prescale = 16'(bench_hex(fields[19]));
                if (!bench_hex_wide(fields[20], wide)) return 0;
                v.f_shipping = wide[67:0];
                if (!bench_hex_wide(fields[21], wide)) return 0;
                v.f_upgrade = wide[67:0];
                v.low = bench_hex(fields[22]) != 0;
                v.bit3 = bench_hex(fields[23]) != 0;
                v.conditions = bench_hex(fields[25]);
                v.bits = bench_hex(fields[26]);
                v.reset = 1'b0;
                v.deposit = 1'b0;
            end else if (directed) begin
                v.run = bench_hex(fields[17]) != 0;
                v.z_low = 16'(bench_hex(fields[18]));
                v.s_low = 9'(bench_hex(fields[19]));
                v.low_prescale = 16'(bench_hex(fields[20]));
                v.reset = bench_hex(fields[21]) != 0;
                v.deposit = bench_hex(fields[22]) != 0;
            end else begin
                if (!bench_hex_wide(fields[17], wide)) return 0;
                v.f_shipping = wide[67:0];
                if (!bench_hex_wide(fields[18], wide)) return 0;
                v.f_upgrade = wide[67:0];
            end
            if (n == 0) first_event = int'(v.event_slot);
            else if (int'(v.event_slot) != first_event + n) return 0;
            events.push_back(v);
        end
        return events.size() > 0;
    endfunction

    // index of the event slot whose step of the decision falls in this local slot
    function automatic int event_index(input int slots_after);
        return int'(slot) - slots_after - first_event;
    endfunction

    function automatic bit in_range(input int index);
        return index >= 0 && index < events.size();
    endfunction

    // low-threshold registers and run
    logic run = 1'b1;
    logic [15:0] z_low = Z_LOW_DEFAULT;
    logic [8:0] s_low = S_LOW_DEFAULT;
    logic [15:0] low_prescale = '0;
    int directed_reset_count = 0;
    wire directed_reset = directed_reset_count > 0;
    wire decision_reset = rst125 | directed_reset;

    // directed stimulus: registers load at the end of phase 0 of e+35, run from phase 0, a reset
    // from phase 2
    // decision_low.hex gives the values taken for each e; they change at the end of phase 0 as
    // the register file changes them, Z_LOW and S_LOW to those of e+1, LOW_PRESCALE to those of e
    always @(posedge clk125) begin
        if (low_vectors && phase == 3'd0) begin
            int index;
            index = event_index(DECISION_SLOTS);
            if (in_range(index + 1)) begin
                z_low <= events[index + 1].z_low;
                s_low <= events[index + 1].s_low;
            end
            if (in_range(index)) low_prescale <= events[index].low_prescale;
        end
    end

    always @(posedge clk125) begin
        if (directed) begin
            int index;
            int next_index;
            index = event_index(DECISION_SLOTS);
            next_index = index + 1;
            if (phase == 3'd0 && in_range(index)) begin
                z_low <= events[index].z_low;
                s_low <= events[index].s_low;
                low_prescale <= events[index].low_prescale;
            end
            if (phase == 3'd4 && in_range(next_index)) run <= events[next_index].run;
            if (phase == 3'd1 && in_range(index) && events[index].reset)
                directed_reset_count <= DIRECTED_RESET_CYCLES;
            else if (directed_reset_count > 0)
                directed_reset_count <= directed_reset_count - 1;
        end
    end

    logic [3:0] result_valid = '0;
    logic [63:0] result_e = '0;
    logic [39:0] result_z0 = '0;
    logic [39:0] result_theta = '0;
    logic [31:0] result_score = '0;
    logic [67:0] f_shipping, f_upgrade, f_companion;
    logic f_valid_shipping, f_valid_upgrade, f_valid_companion;
    logic [31:0] low_conditions, low_bits;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] shipping_conditions, shipping_bits, companion_conditions, companion_bits;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [31:0] run_slots [3];             // shipping, upgrade, companion
    logic [3*32-1:0] bit_counts [3];

    decision #(.UPGRADE(0)) shipping (
        .clk125(clk125), .rst_clk125(decision_reset), .slot_start(slot_start), .phase(phase), .slot(slot),
        .run(run), .z_cut(z_cut), .s_cut(s_cut), .w_mult(w_mult),
        .z_low(z_low), .s_low(s_low), .low_prescale(low_prescale),
        .result_valid(result_valid), .result_e(result_e), .result_z0(result_z0),
        .result_theta(result_theta), .result_score(result_score),
        .F(f_shipping), .F_valid(f_valid_shipping),
        .low_conditions(shipping_conditions), .low_bits(shipping_bits),
        .run_slots(run_slots[0]), .bit_counts(bit_counts[0]));

    decision #(.UPGRADE(1)) upgrade (
        .clk125(clk125), .rst_clk125(decision_reset), .slot_start(slot_start), .phase(phase), .slot(slot),
        .run(run), .z_cut(z_cut), .s_cut(s_cut), .w_mult(w_mult),
        .z_low(z_low), .s_low(s_low), .low_prescale(low_prescale),
        .result_valid(result_valid), .result_e(result_e), .result_z0(result_z0),
        .result_theta(result_theta), .result_score(result_score),
        .F(f_upgrade), .F_valid(f_valid_upgrade),
        .low_conditions(low_conditions), .low_bits(low_bits),
        .run_slots(run_slots[1]), .bit_counts(bit_counts[1]));

    // the upgrade with bit 3 off gives every other bit of the directed runs
    decision #(.UPGRADE(1)) companion (
        .clk125(clk125), .rst_clk125(decision_reset), .slot_start(slot_start), .phase(phase), .slot(slot),
        .run(run), .z_cut(z_cut), .s_cut(s_cut), .w_mult(w_mult),
        .z_low(z_low), .s_low(s_low), .low_prescale(16'd0),
        .result_valid(result_valid), .result_e(result_e), .result_z0(result_z0),
        .result_theta(result_theta), .result_score(result_score),
        .F(f_companion), .F_valid(f_valid_companion),
        .low_conditions(companion_conditions), .low_bits(companion_bits),
        .run_slots(run_slots[2]), .bit_counts(bit_counts[2]));

    // return hand-off: results of e loaded at the end of phase 2 of e+34
    always @(posedge clk125) begin
        if (phase == 3'd2) begin
            int index;
            index = event_index(RESULT_SLOTS);
            result_valid <= '0;
            if (!rst125 && in_range(index))
                for (int q = 0; q < N_QUADRANTS; q++) begin
                    result_valid[q] <= events[index].valid[q];
                    result_e[16 * q +: 16] <= events[index].event_slot;
                    result_z0[10 * q +: 10] <= events[index].z0[q];
                    result_theta[10 * q +: 10] <= events[index].theta[q];
                    result_score[8 * q +: 8] <= events[index].score[q];
                end
        end
    end

    // Reference of the low-threshold bit (Specification, section 4.9): Z_LOW and S_LOW taken at
    // phase 0 of e+35, the count, LOW_PRESCALE and both counters at the end of phase 1.
    logic [15:0] reference_count = '0;
    logic [15:0] reference_prescale_before = '0;
    logic [31:0] reference_conditions = '0;
    logic [31:0] reference_bits = '0;
    logic [15:0] z_low_taken;
    logic [8:0] s_low_taken;
    bit expected_bit [int];       // bit 3 of event slot index, where it is defined
    bit expected_low [int];
    bit disturbed [int];          // a reset fell inside the decision of the event slot
    int condition_slots = 0;
    int bits_set = 0;

    function automatic bit low_condition(input int index, input logic [15:0] z_limit, input logic [8:0] s_limit);
        if (!in_range(index)) return 0;
        for (int q = 0; q < N_QUADRANTS; q++) begin
            int z0;
            z0 = int'($signed(events[index].z0[q]));
            if (z0 < 0) z0 = -z0;
            if (events[index].valid[q] && z0 <= int'(z_limit) && {1'b0, events[index].score[q]} >= s_limit)
                return 1;
        end
        return 0;
    endfunction

    always @(posedge clk125) begin
        if (decision_reset) begin
            reference_count = '0;
            reference_prescale_before = '0;
            reference_conditions = '0;
            reference_bits = '0;
            for (int k = DECISION_SLOTS - 1; k <= FRAME_SLOTS; k++) disturbed[event_index(k)] = 1;
        end else begin
            if (phase == 3'd0) begin
                z_low_taken = z_low;
                s_low_taken = s_low;
            end
            if (phase == 3'd1) begin
                int index;
                bit low;
                bit restart;
                bit flag;
                logic [15:0] count;
                index = event_index(DECISION_SLOTS);
                low = low_condition(index, z_low_taken, s_low_taken);
                if (in_range(index)) expected_low[index] = low;
                restart = low_prescale != reference_prescale_before;
                reference_prescale_before = low_prescale;
                count = restart ? 16'd0 : reference_count;
                flag = 0;
                if (!run || low_prescale == 16'd0)
                    reference_count = '0;
                else if (low) begin
                    flag = 16'(count + 16'd1) == low_prescale;
                    reference_count = flag ? 16'd0 : 16'(count + 16'd1);
                end else
                    reference_count = count;
                if (run && low) begin
                    reference_conditions++;
                    condition_slots++;
                end
                if (run && flag) begin
                    reference_bits++;
                    bits_set++;
                end
                // bit 3 outside the run state is left open by the specification
                if (run) expected_bit[index] = flag;
            end
        end
    end

    // LOW_CONDITIONS and LOW_BITS near their wrap, in phase 3 of the marked slot
    always @(negedge clk125) begin
        if (directed && phase == 3'd3 && !decision_reset) begin
            int index;
            index = event_index(DECISION_SLOTS);
            if (in_range(index) && events[index].deposit) begin
                `LOW_CONDITIONS_REGISTER = WRAP_START;
                `LOW_BITS_REGISTER = WRAP_START;
                reference_conditions = WRAP_START;
                reference_bits = WRAP_START;
                $display("decision: both counters set to %h in slot %h", WRAP_START, slot);
            end
        end
    end

    // Rate counters (8.5). The specification fixes no edge for their update, so the bench records
    // per local slot the change of RUN_SLOTS and BITS_k from phase 0 to phase 0, the run level
    // and the F bits the unit sent, and requires one fixed alignment under which every change is
    // run(s - M) and run(s - M) & F_k(s - L), with s - M in e + 35 .. e + 37 for e = s - L.
    localparam int RATE_QUIET_SLOTS = 45;   // slots after a reset that are not compared
    bit          run_of [int];
    logic [2:0]  frame_bits [3][int];
    logic [31:0] rate_change [3][int][4];   // RUN_SLOTS, BITS_0..2
    logic [31:0] rate_before [3][4];
    bit          rate_baseline = 0;
    int          rate_deposit_slot = -1;
    int          counts_after_deposit [3][4];
    logic [67:0] frame_of [3];
    logic        frame_valid_of [3];
    bit          reset_before = 1'b0;

    function automatic logic [31:0] rate_word(input int unit, input int word);
        return (word == 0) ? run_slots[unit] : bit_counts[unit][32 * (word - 1) +: 32];
    endfunction

    always @(negedge clk125) begin
        frame_of = '{f_shipping, f_upgrade, f_companion};
        frame_valid_of = '{f_valid_shipping, f_valid_upgrade, f_valid_companion};

        // cleared by the reset: zero in every cycle that follows a reset edge
        if (reset_before) begin
            for (int unit = 0; unit < 3; unit++)
                `CHECK($sformatf("unit %0d slot %h phase %0d rate counters after a reset edge", unit, slot, phase),
                       {run_slots[unit], bit_counts[unit]}, 128'd0)
            rate_baseline = 0;
        end
        reset_before = decision_reset;

        if (phase == 3'd2) run_of[int'(slot)] = run;
        if (phase == 3'd1)
            for (int unit = 0; unit < 3; unit++)
                if (frame_valid_of[unit]) frame_bits[unit][int'(slot) - FRAME_SLOTS] = frame_of[unit][2:0];

        if (phase == 3'd0 && !decision_reset) begin
            // near the wrap: the directed run's deposit slot
            if (directed) begin
                int index;
                index = event_index(DECISION_SLOTS);
                if (in_range(index) && events[index].deposit && rate_deposit_slot < 0) begin
                    for (int unit = 0; unit < 3; unit++) begin
                        if (unit == 0) begin
                            shipping.run_slots = WRAP_START;
                            shipping.bit_counts = {3{32'hFFFF_FFFF}};
                        end else if (unit == 1) begin
                            upgrade.run_slots = WRAP_START;
                            upgrade.bit_counts = {3{32'hFFFF_FFFF}};
                        end else begin
                            companion.run_slots = WRAP_START;
                            companion.bit_counts = {3{32'hFFFF_FFFF}};
                        end
                        rate_before[unit] = '{WRAP_START, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
                    end
                    rate_deposit_slot = int'(slot);
                    $display("decision: rate counters set near 2^32 in slot %h", slot);
                    rate_baseline = 1;
                end else
                    record_rates();
            end else
                record_rates();
        end
    end

    function automatic void record_rates();
        for (int unit = 0; unit < 3; unit++)
            for (int word = 0; word < 4; word++) begin
                logic [31:0] now;
                now = rate_word(unit, word);
                if (rate_baseline) begin
                    rate_change[unit][int'(slot)][word] = now - rate_before[unit][word];
                    if (rate_deposit_slot >= 0 && now != rate_before[unit][word]) counts_after_deposit[unit][word]++;
                end
                rate_before[unit][word] = now;
            end
        rate_baseline = 1;
    endfunction

    task automatic check_rates();
        string names [3] = '{"shipping", "upgrade", "companion"};
        for (int unit = 0; unit < 3; unit++) begin
            int best_mismatches;
            int best_m;
            int best_l;
            int best_compared;
            best_mismatches = -1;
            for (int m = 0; m <= 2; m++)
                for (int l = m + 35; l <= m + 37; l++) begin
                    int mismatches;
                    int compared;
                    mismatches = 0;
                    compared = 0;
                    foreach (rate_change[unit][s]) begin
                        if (s - last_reset_before(s) <= RATE_QUIET_SLOTS) continue;
                        if (!run_of.exists(s - m) || !frame_bits[unit].exists(s - l)) continue;
                        compared++;
                        if (rate_change[unit][s][0] != 32'(run_of[s - m])) mismatches++;
                        for (int k = 0; k < 3; k++)
                            if (rate_change[unit][s][k + 1] != 32'(run_of[s - m] && frame_bits[unit][s - l][k]))
                                mismatches++;
                    end
                    if (best_mismatches < 0 || mismatches < best_mismatches
                            || (mismatches == best_mismatches && compared > best_compared)) begin
                        best_mismatches = mismatches;
                        best_compared = compared;
                        best_m = m;
                        best_l = l;
                    end
                end
            $display("decision: %s rate counters, %0d slots compared, best alignment M=%0d L=%0d with %0d mismatches",
                     names[unit], best_compared, best_m, best_l, best_mismatches);
            `CHECK($sformatf("%s rate counters: changes equal run and F bits at one alignment", names[unit]),
                   best_mismatches, 0)
            `CHECK($sformatf("%s rate counters: slots compared", names[unit]), best_compared > 100, 1'b1)
            if (best_mismatches > 0) begin
                int shown;
                shown = 0;
                foreach (rate_change[unit][s]) begin
                    bit expected_run;
                    if (shown >= 8 || s - last_reset_before(s) <= RATE_QUIET_SLOTS) continue;
                    if (!run_of.exists(s - best_m) || !frame_bits[unit].exists(s - best_l)) continue;
                    expected_run = run_of[s - best_m];
                    if (rate_change[unit][s][0] != 32'(expected_run)
                            || rate_change[unit][s][1] != 32'(expected_run && frame_bits[unit][s - best_l][0])
                            || rate_change[unit][s][2] != 32'(expected_run && frame_bits[unit][s - best_l][1])
                            || rate_change[unit][s][3] != 32'(expected_run && frame_bits[unit][s - best_l][2])) begin
                        $display("  slot %h: changes %0d %0d %0d %0d, run %0d, F[2:0] of e=%h %b", s,
                                 rate_change[unit][s][0], rate_change[unit][s][1], rate_change[unit][s][2],
                                 rate_change[unit][s][3], expected_run, s - best_l, frame_bits[unit][s - best_l]);
                        shown++;
                    end
                end
            end
            if (directed)
                for (int word = 0; word < 4; word++)
                    `CHECK($sformatf("%s rate word %0d counted across its wrap", names[unit], word),
                           counts_after_deposit[unit][word] > 0, 1'b1)
        end
    endtask

    // resets seen, by slot, for the quiet rule
    int reset_slots [$];
    always @(negedge clk125) if (decision_reset) begin
        if (reset_slots.size() == 0 || reset_slots[$] != int'(slot)) reset_slots.push_back(int'(slot));
    end

    function automatic int last_reset_before(input int s);
        int last;
        last = -1000;
        foreach (reset_slots[i]) if (reset_slots[i] <= s) last = reset_slots[i];
        return last;
    endfunction

    int frames_checked = 0;
    int low_bits_checked = 0;
    int low_bits_one = 0;
    int counter_checks = 0;
    int wraps_seen = 0;
    logic [31:0] conditions_before = '0;
    always @(negedge clk125) begin
        int index;
        index = event_index(FRAME_SLOTS);
        if (in_reset_q) begin
            `CHECK($sformatf("slot %h phase %0d F_valid shipping in reset", slot, phase), f_valid_shipping, 1'b0)
            `CHECK($sformatf("slot %h phase %0d F_valid upgrade in reset", slot, phase), f_valid_upgrade, 1'b0)
            bench_reset_checks++;
        end

        // counters in every cycle, updated at the end of phase 1 of e+35
        if (!after_reset) begin
            `CHECK($sformatf("slot %h phase %0d LOW_CONDITIONS", slot, phase), low_conditions, reference_conditions)
            `CHECK($sformatf("slot %h phase %0d LOW_BITS", slot, phase), low_bits, reference_bits)
            counter_checks++;
            if (low_conditions == 32'd0 && conditions_before == 32'hFFFF_FFFF) wraps_seen++;
            conditions_before = low_conditions;
        end

        // the model's condition, bit 3 and counters after the update of e, from phase 2 of e+35
        // until the next update
        if (low_vectors && !rst125 && !after_reset) begin
            int updated;
            updated = (phase >= 3'd2) ? event_index(DECISION_SLOTS) : event_index(DECISION_SLOTS + 1);
            if (in_range(updated)) begin
                `CHECK($sformatf("e=%h phase %0d LOW_CONDITIONS against the model", events[updated].event_slot, phase),
                       low_conditions, events[updated].conditions)
                `CHECK($sformatf("e=%h phase %0d LOW_BITS against the model", events[updated].event_slot, phase),
                       low_bits, events[updated].bits)
                if (phase == 3'd2) begin
                    `CHECK($sformatf("e=%h reference low condition against the model", events[updated].event_slot),
                           expected_low.exists(updated) && expected_low[updated], events[updated].low)
                    `CHECK($sformatf("e=%h reference bit 3 against the model", events[updated].event_slot),
                           expected_bit.exists(updated) && expected_bit[updated], events[updated].bit3)
                end
            end
        end

        if (!rst125 && !after_reset && in_range(index)) begin
            bit bit_known;
            bit_known = expected_bit.exists(index) && !disturbed.exists(index);
            `CHECK($sformatf("e=%h phase %0d F bit 3 shipping", events[index].event_slot, phase), f_shipping[3], 1'b0)
            if (directed) begin
                `CHECK($sformatf("e=%h phase %0d F_valid upgrade", events[index].event_slot, phase),
                       f_valid_upgrade, f_valid_companion)
                `CHECK($sformatf("e=%h phase %0d F upgrade without bit 3", events[index].event_slot, phase),
                       f_upgrade & ~68'h8, f_companion)
            end else if (low_vectors) begin
                `CHECK($sformatf("e=%h phase %0d F_valid upgrade", events[index].event_slot, phase),
                       f_valid_upgrade, 1'b1)
                `CHECK($sformatf("e=%h phase %0d F shipping", events[index].event_slot, phase),
                       f_shipping, events[index].f_shipping)
                `CHECK($sformatf("e=%h phase %0d F upgrade", events[index].event_slot, phase),
                       f_upgrade, events[index].f_upgrade)
            end else begin
                `CHECK($sformatf("e=%h phase %0d F_valid shipping", events[index].event_slot, phase),
                       f_valid_shipping, 1'b1)
                `CHECK($sformatf("e=%h phase %0d F_valid upgrade", events[index].event_slot, phase),
                       f_valid_upgrade, 1'b1)
                `CHECK($sformatf("e=%h phase %0d F shipping", events[index].event_slot, phase),
                       f_shipping, events[index].f_shipping)
                `CHECK($sformatf("e=%h phase %0d F upgrade without bit 3", events[index].event_slot, phase),
                       f_upgrade & ~68'h8, events[index].f_upgrade & ~68'h8)
                if (!bit_known) bench_error($sformatf("e=%h: bit 3 not predicted", events[index].event_slot));
            end
            if (bit_known) begin
                `CHECK($sformatf("e=%h phase %0d F bit 3 upgrade", events[index].event_slot, phase),
                       f_upgrade[3], expected_bit[index])
                if (phase == 3'd0) begin
                    low_bits_checked++;
                    if (expected_bit[index]) low_bits_one++;
                end
            end
            if (phase == 3'd0) frames_checked++;
        end
    end

    initial begin
        string path;
        int prescale;
        if ($value$plusargs("directed=%s", path)) directed = 1;
        else if ($value$plusargs("low_vectors=%s", path)) low_vectors = 1;
        else if (!$value$plusargs("vectors=%s", path)) path = "";
        if (!load(path) || (!directed && !load_registers(path))) begin
            bench_error("cannot read the vectors or their register line (+vectors, +low_vectors or +directed=FILE)");
            bench_finish();
        end
        if (directed) begin
            z_cut = 16'd60;
            s_cut = 9'd93;
            w_mult = 4'd3;
            run = events[0].run;
            z_low = events[0].z_low;
            s_low = events[0].s_low;
            low_prescale = events[0].low_prescale;
        end else if (low_vectors) begin
            z_low = events[0].z_low;
            s_low = events[0].s_low;
            low_prescale = events[0].low_prescale;
        end else if ($value$plusargs("low_prescale=%d", prescale))
            low_prescale = 16'(prescale);
        if (first_event + RESULT_SLOTS < FIRST_SLOT + 1) bench_error("first event before the bench starts");
        $display("decision: %0d event slots from %h, Z_CUT %0d S_CUT %0d W_MULT %0d", events.size(),
                 first_event, z_cut, s_cut, w_mult);
        if (directed) $display("decision: directed low-threshold stimulus");
        else if (low_vectors) $display("decision: the model's low-threshold vectors");
        else $display("decision: Z_LOW %0d S_LOW %0d LOW_PRESCALE %0d", z_low, s_low, low_prescale);
        wait (!rst125);
        wait (slot == 16'(first_event + events.size() + FRAME_SLOTS + 1));
        if (!after_reset) `CHECK("frames checked", frames_checked, events.size())
        $display("decision: %0d condition slots, %0d bits set, bit 3 checked in %0d frames (%0d set), counters in %0d cycles",
                 condition_slots, bits_set, low_bits_checked, low_bits_one, counter_checks);
        check_rates();
        if (directed) begin
            `CHECK("LOW_CONDITIONS wrapped to 0", wraps_seen, 1)
            if (low_bits_one == 0) bench_error("no bit 3 set in the directed run");
        end
        bench_finish();
    end
endmodule

`default_nettype wire
