// Clock hand-off unit bench

`timescale 1ps/1ps
`default_nettype none

`ifndef HANDOFF_DELAY_PS
`define HANDOFF_DELAY_PS 0
`endif

module tb_handoff #(parameter int OCCUPANCY = 0);
`include "unit_bench.svh"

    localparam int FORWARD_WIDTH = 18;
    localparam int LATE_WIDTH = 120;
    localparam int OCCUPANCY_WIDTH = 10;
    localparam int RETURN_WIDTH = 45;
    localparam longint CLK125_HALF_PS = 4000;
    localparam longint CLK100_HALF_PS = 5000;
    localparam longint CLK100_PERIOD_PS = 2 * CLK100_HALF_PS;
    localparam longint SLOT_PS = 40000;
    localparam longint PHASE0_LATEST_PS = 10000;        // clk100 phase 0 starts 0..10 ns after the edge
    localparam int OFFSET_LAST_PS = 10000;
    localparam int METASTABLE_PS = 200;
    localparam int SLOT_CYCLES125 = 5;
    localparam int SLOT_CYCLES100 = 4;
    localparam int RESET_SLOTS = 4;
    localparam int FIND_TIMEOUT_SLOTS = 200;
    localparam int SETTLE_SLOTS = 4;
    localparam logic [2:0] SEND_PHASE125 = 3'd0;
    localparam logic [2:0] LATE_SEND_PHASE125 = 3'd2;
    localparam logic [1:0] SEND_PHASE100 = 2'd3;

    // clk125 and its slot timing
    logic clk125 = 1'b0;
    initial forever #(CLK125_HALF_PS) clk125 = ~clk125;

    logic [2:0] phase125 = 3'd0;
    longint slot125 = 0;                                // absolute slot of the current cycle
    longint origin_ps = 0;                              // time of the edge of slot 0
    bit origin_known = 0;
    logic toggle_clk125 = 1'b0;
    logic toggle_late = 1'b0;                           // toggle as it reaches the synchroniser
    int toggle_delay_ps = 0;

    always @(posedge clk125) begin
        if (phase125 == 3'd4) begin
            phase125 <= 3'd0;
            slot125 <= slot125 + 1;
            toggle_clk125 <= ~toggle_clk125;
            toggle_delay_ps = int'($urandom_range(METASTABLE_PS));
            if (!origin_known) origin_ps = longint'($time) - SLOT_PS * (slot125 + 1);
            origin_known = 1;
        end else
            phase125 <= phase125 + 3'd1;
    end

    always @(toggle_clk125) toggle_late <= #(toggle_delay_ps) toggle_clk125;

    // clk100, started OFFSET after a slot edge
    logic clk100 = 1'b0;
    bit clk100_on = 0;
    longint clk100_offset_ps = 0;
    always begin
        if (clk100_on) begin
            clk100 = 1'b1;
            #(CLK100_HALF_PS);
            clk100 = 1'b0;
            #(CLK100_HALF_PS);
        end else
            @(clk100_on);
    end

    // DUTs and the clk100 slot phase
    logic rst_clk125 = 1'b1;
    logic rst_clk100 = 1'b1;
    logic find_clk100 = 1'b0;
    logic [1:0] phase100;
    logic slot_start100, found_clk100, error_seen;
    logic [15:0] phase_errors;
    logic [FORWARD_WIDTH-1:0] forward_clk125 = '0;
    logic [FORWARD_WIDTH-1:0] forward_clk100;
    logic [LATE_WIDTH-1:0] late_clk125 = '0;
    logic [LATE_WIDTH-1:0] late_clk100;
    logic [RETURN_WIDTH-1:0] return_clk100 = '0;
    logic [RETURN_WIDTH-1:0] return_clk125;
    logic [OCCUPANCY_WIDTH-1:0] occupancy_clk125 = '0;
    logic [OCCUPANCY_WIDTH-1:0] occupancy_clk100;

    clk100_slot_phase phase_unit (
        .clk100(clk100), .reset(rst_clk100), .slot_toggle_clk125(toggle_late),
        .find_clk100(find_clk100), .phase100(phase100), .slot_start100(slot_start100),
        .found_clk100(found_clk100), .error_count(phase_errors), .error_seen(error_seen));

    handoff_125_100 #(.WIDTH(FORWARD_WIDTH), .LATE_WIDTH(LATE_WIDTH), .OCCUPANCY(OCCUPANCY)) forward (
        .clk125(clk125), .rst_clk125(rst_clk125), .phase_clk125(phase125), .data_clk125(forward_clk125),
        .late_clk125(late_clk125), .occupancy_clk125(occupancy_clk125),
        .clk100(clk100), .rst_clk100(rst_clk100), .phase_clk100(phase100), .data_clk100(forward_clk100),
        .late_clk100(late_clk100), .occupancy_clk100(occupancy_clk100));

    handoff_100_125 #(.WIDTH(RETURN_WIDTH)) back (
        .clk100(clk100), .rst_clk100(rst_clk100), .phase_clk100(phase100), .data_clk100(return_clk100),
        .clk125(clk125), .rst_clk125(rst_clk125), .phase_clk125(phase125), .data_clk125(return_clk125));

    // words per slot
    logic [FORWARD_WIDTH-1:0] forward_words [longint];
    logic [RETURN_WIDTH-1:0] return_words [longint];
    logic [LATE_WIDTH-1:0] late_words [longint];
    logic [OCCUPANCY_WIDTH-1:0] occupancy_words [longint];

    function automatic logic [LATE_WIDTH-1:0] random_late();
        logic [LATE_WIDTH-1:0] value;
        for (int i = 0; i < LATE_WIDTH; i += 32) value[i +: 32] = $urandom;
        return value;
    endfunction

    function automatic logic [FORWARD_WIDTH-1:0] random_forward();
        logic [FORWARD_WIDTH-1:0] value;
        for (int i = 0; i < FORWARD_WIDTH; i += 32) value[i +: 32] = $urandom;
        return value;
    endfunction

    function automatic logic [RETURN_WIDTH-1:0] random_return();
        return {$urandom, $urandom};
    endfunction

    // toggle seen in clk100 phase 1 (early) or 2 (late)
    int early_outcomes = 0;
    int late_outcomes = 0;

    // check windows, absolute slots
    longint check_first = -1;
    longint check_last = -2;
    int forward_windows = 0;
    int return_windows = 0;
    int occupancy_windows = 0;

    // clk125 side: forward sender input from phase 1, return receiver output
    always @(posedge clk125) begin
        logic [2:0] next_phase;
        longint next_slot;
        next_phase = (phase125 == 3'd4) ? 3'd0 : phase125 + 3'd1;
        next_slot = (phase125 == 3'd4) ? slot125 + 1 : slot125;
        if (next_phase == SEND_PHASE125) begin
            forward_words[next_slot] = random_forward();
            forward_clk125 <= forward_words[next_slot];
        end
        if (next_phase == LATE_SEND_PHASE125) begin
            late_words[next_slot] = random_late();
            late_clk125 <= late_words[next_slot];
        end
        // the occupancy word is there only in the sender's phase, garbage in the other four
        if (next_phase == LATE_SEND_PHASE125) begin
            occupancy_words[next_slot] = OCCUPANCY_WIDTH'($urandom);
            occupancy_clk125 <= occupancy_words[next_slot];
        end else
            occupancy_clk125 <= OCCUPANCY_WIDTH'($urandom);

        // the cycle that ends here
        if (slot125 >= check_first && slot125 <= check_last) begin
            longint owner;
            owner = (phase125 >= 3'd3) ? slot125 : slot125 - 1;
            if (return_words.exists(owner))
                `CHECK($sformatf("slot %0d clk125 phase %0d: return word of slot %0d", slot125, phase125, owner),
                       return_clk125, return_words[owner])
            else bench_error($sformatf("slot %0d: no return word sent for slot %0d", slot125, owner));
            if (phase125 == 3'd3) return_windows++;
        end
    end

    // clk100 side: slot of each cycle, return sender input from phase 3, forward receiver output
    longint slot100 = -1;
    logic [1:0] phase100_previous = 2'd0;
    always @(posedge clk100) begin
        longint cycle_start;
        cycle_start = longint'($time) - CLK100_PERIOD_PS;
        if (found_clk100 && origin_known) begin
            // the cycle that ends here
            if (phase100 == 2'd0) begin
                longint after_edge;
                slot100 = (cycle_start - origin_ps) / SLOT_PS;
                after_edge = (cycle_start - origin_ps) % SLOT_PS;
                if (after_edge > PHASE0_LATEST_PS) slot100 = -1;
                if (slot100 >= check_first && slot100 <= check_last) begin
                    `CHECK($sformatf("slot %0d: clk100 phase 0 within 10 ns of the slot edge", slot100),
                           after_edge <= PHASE0_LATEST_PS, 1'b1)
                    `CHECK($sformatf("slot %0d: clk100 edges at the offset", slot100),
                           (after_edge - clk100_offset_ps) % CLK100_PERIOD_PS, 0)
                end
            end else if (slot100 >= check_first && slot100 <= check_last)
                `CHECK($sformatf("slot %0d: clk100 phase follows", slot100), phase100, phase100_previous + 2'd1)
            phase100_previous <= phase100;

            if (slot100 >= check_first && slot100 <= check_last) begin
                longint owner;
                owner = (phase100 >= 2'd2) ? slot100 : slot100 - 1;
                if (forward_words.exists(owner))
                    `CHECK($sformatf("slot %0d clk100 phase %0d: forward word of slot %0d", slot100, phase100, owner),
                           forward_clk100, forward_words[owner])
                else bench_error($sformatf("slot %0d: no forward word sent for slot %0d", slot100, owner));
                if (late_words.exists(slot100 - 1))
                    `CHECK($sformatf("slot %0d clk100 phase %0d: input word of slot %0d", slot100, phase100, slot100 - 1),
                           late_clk100, late_words[slot100 - 1])
                else bench_error($sformatf("slot %0d: no input word sent for slot %0d", slot100, slot100 - 1));
                if (OCCUPANCY != 0) begin
                    if (occupancy_words.exists(slot100 - 1))
                        `CHECK($sformatf("slot %0d clk100 phase %0d: occupancy word of slot %0d", slot100, phase100,
                                         slot100 - 1), occupancy_clk100, occupancy_words[slot100 - 1])
                    else bench_error($sformatf("slot %0d: no occupancy word sent for slot %0d", slot100, slot100 - 1));
                    if (phase100 == 2'd3) occupancy_windows++;
                end
                if (phase100 == 2'd3) forward_windows++;
            end

            // synchroniser outcome of the slot
            if (phase_unit.toggle_seen && slot100 >= check_first && slot100 <= check_last) begin
                if (phase100 == 2'd1) early_outcomes++;
                else if (phase100 == 2'd2) late_outcomes++;
            end

            // the cycle that starts here: phase 3 of slot s - 1 carries the word of slot s
            if (phase100 == SEND_PHASE100 - 2'd1 && slot100 >= 0) begin
                return_words[slot100 + 1] = random_return();
                return_clk100 <= return_words[slot100 + 1];
            end
        end
    end

    task automatic wait_slots125(input int n);
        repeat (n * SLOT_CYCLES125) @(posedge clk125);
    endtask

    initial begin
        int slots;
        int seed;
        int delay_ps;
        int step_ps;
        int offsets = 0;
        int both_outcomes = 0;
        if (!$value$plusargs("slots=%d", slots)) slots = 200;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("offset_step_ps=%d", step_ps)) step_ps = 100;
        void'($urandom(seed));
        if (!$value$plusargs("delay_ps=%d", delay_ps) || delay_ps != `HANDOFF_DELAY_PS) begin
            bench_error($sformatf("+delay_ps must name the build's routed delay, %0d ps", `HANDOFF_DELAY_PS));
            bench_finish();
        end
        $display("handoff: routed delay %0d ps, clk100 offset 0..%0d ps in %0d ps steps, %0d slots each, OCCUPANCY %0d",
                 `HANDOFF_DELAY_PS, OFFSET_LAST_PS, step_ps, slots, OCCUPANCY);

        for (int offset = 0; offset <= OFFSET_LAST_PS; offset += step_ps) begin
            int waited;
            int failed_before;
            int forward_before;
            int return_before;
            int occupancy_before;
            failed_before = bench_failed;
            forward_before = forward_windows;
            return_before = return_windows;
            occupancy_before = occupancy_windows;

            // stop clk100, restart it OFFSET after a slot edge, reset both sides
            check_first = -1;
            check_last = -2;
            rst_clk125 = 1'b1;
            rst_clk100 = 1'b1;
            find_clk100 = 1'b0;
            clk100_on = 0;
            wait_slots125(1);
            #1;
            #(origin_ps + SLOT_PS * (slot125 + 1) - longint'($time) + longint'(offset));
            clk100_offset_ps = offset;
            clk100_on = 1;
            wait_slots125(RESET_SLOTS);
            rst_clk125 = 1'b0;
            rst_clk100 = 1'b0;
            find_clk100 = 1'b1;

            // phase found, then the check window
            waited = 0;
            while (!found_clk100 && waited < FIND_TIMEOUT_SLOTS) begin
                wait_slots125(1);
                waited++;
            end
            if (!found_clk100) begin
                bench_error($sformatf("offset %0d ps: clk100 slot phase not found", offset));
                continue;
            end
            wait_slots125(SETTLE_SLOTS);
            check_first = slot125 + 2;
            check_last = check_first + slots - 1;
            while (slot125 <= check_last + 2) wait_slots125(1);
            check_last = -2;

            `CHECK($sformatf("offset %0d ps: forward words handed over", offset),
                   forward_windows - forward_before, slots)
            `CHECK($sformatf("offset %0d ps: return words handed over", offset),
                   return_windows - return_before, slots)
            if (OCCUPANCY != 0)
                `CHECK($sformatf("offset %0d ps: occupancy words handed over", offset),
                       occupancy_windows - occupancy_before, slots)
            `CHECK($sformatf("offset %0d ps: illegal synchroniser outcomes", offset), phase_errors, 16'd0)
            if (early_outcomes != 0 && late_outcomes != 0) both_outcomes++;
            // the synchroniser model must have resolved both ways inside its window
            if (offset >= METASTABLE_PS / 4 && offset <= 3 * METASTABLE_PS / 4)
                `CHECK($sformatf("offset %0d ps: both synchroniser outcomes seen", offset),
                       early_outcomes != 0 && late_outcomes != 0, 1'b1)
            early_outcomes = 0;
            late_outcomes = 0;
            if (bench_failed != failed_before)
                $display("handoff: offset %0d ps: %0d failed", offset, bench_failed - failed_before);
            offsets++;
        end
        $display("handoff: %0d offsets, %0d forward, %0d occupancy and %0d return slots checked, %0d offsets with both synchroniser outcomes",
                 offsets, forward_windows, occupancy_windows, return_windows, both_outcomes);
        bench_finish();
    end
endmodule

`default_nettype wire
