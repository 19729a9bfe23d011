// Lane time-out bench
`timescale 1ns/1ps
`default_nettype none

module tb_lane_down;
`include "unit_bench.svh"

    localparam int TIMING_LANE = 24;
    localparam int ALIGN_CYCLES = 40;                 // receivers align this long after TRAIN
    localparam int GROUP_CYCLES = 6;                  // down mark to link grouped
    localparam int STATE_LIMIT = 20000;
    localparam int T_TRAIN_MINIMUM = 200;
    localparam int STATE_TIMEOUT = 5000;
    localparam logic [2:0] HOLD = 3'd0, ECLK = 3'd2, PHASE = 3'd3, TRAIN = 3'd4, SYNC = 3'd5, RUN = 3'd7;

    logic clk_sys = 1'b0;
    always #4 clk_sys = ~clk_sys;

    // clk125 of the output link, 1.3 ns after clk_sys
    logic clk125 = 1'b0;
    initial begin
        #1.3;
        forever #4 clk125 = ~clk125;
    end

    logic reset = 1'b1;
    logic force_recovery = 1'b0;
    logic pll_locked = 1'b0;
    logic check_done = 1'b0;
    logic phase_found = 1'b0;
    logic lanes_aligned = 1'b0;
    logic sync_seen = 1'b0;
    logic run_reached = 1'b0;
    logic [31:0] t_train = 32'd300;
    logic [24:0] lane_aligned = '0;
    logic [24:0] lane_down;
    wire pll_reset, eclk_stop, clkdiv_reset, hold_control, hold_links, hold_main, check_start;
    wire find_phase, train, train_req, sync_req, armed, restart, link_stop, link_quiet;
    wire [2:0] state;
    wire [7:0] retries;

    recovery_sequencer #(.PLL_RESET_CYCLES(8), .ECLK_STEP_CYCLES(4), .STATE_TIMEOUT(STATE_TIMEOUT),
                         .T_TRAIN_MINIMUM(T_TRAIN_MINIMUM)) dut (
        .clk_sys(clk_sys), .reset(reset), .force_recovery(force_recovery), .clock_present(1'b1),
        .loss_event(1'b0), .pll_locked_sys(pll_locked), .check_done_sys(check_done),
        .check_good_sys(1'b1), .phase_found_sys(phase_found), .lanes_aligned_sys(lanes_aligned),
        .sync_seen_sys(sync_seen), .run_sys(run_reached), .units_held_sys(hold_main),
        .link_quiet_sys(link_quiet), .t_train(t_train),
        .lane_aligned_sys(lane_aligned), .lane_down_sys(lane_down),
        .pll_reset(pll_reset), .eclk_stop(eclk_stop), .clkdiv_reset(clkdiv_reset), .link_stop_sys(link_stop),
        .hold_control_sys(hold_control), .hold_links_sys(hold_links), .hold_main_sys(hold_main),
        .check_start_sys(check_start), .find_phase_sys(find_phase), .train_sys(train),
        .train_req_sys(train_req), .sync_req_sys(sync_req), .armed_sys(armed), .state(state),
        .restart_monitor(restart), .check_retries(retries));

    // output link answering the stop request; every clock stop must find its lanes low
    wire link_running, link_lanes_low, link_answered;
    int  link_words_cut, link_words_frozen, link_stops_whole;

    out_link_stop_model link (
        .clk125(clk125), .clk_sys(clk_sys), .clock_alive(1'b1),
        .pll_reset(pll_reset), .eclk_stop(eclk_stop), .clkdiv_reset(clkdiv_reset),
        .hold_control_sys(hold_control), .link_stop_sys(link_stop), .link_quiet_sys(link_quiet),
        .clock_running(link_running), .lanes_low(link_lanes_low), .answered(link_answered),
        .words_cut(link_words_cut), .words_frozen(link_words_frozen), .stops_whole(link_stops_whole));

    // Receivers: a live lane aligns ALIGN_CYCLES after the links leave reset and is searched
    // again in run; a link groups when each of its lanes is aligned or down.
    logic [24:0] live = {25{1'b1}};
    int phase_delay = 0;                              // cycles from the phase find to found
    int phase_wait = 0;
    int since_release = 0;
    logic [24:0] down_seen = '0;
    int down_age = 0;
    always @(posedge clk_sys) begin
        pll_locked <= !pll_reset;
        check_done <= check_start;
        phase_wait <= (find_phase && state == PHASE) ? phase_wait + 1 : 0;
        phase_found <= find_phase && phase_wait >= phase_delay;
        since_release <= hold_links ? 0 : since_release + 1;
        lane_aligned <= (!hold_links && since_release > ALIGN_CYCLES) ? live : '0;
        down_age <= (lane_down == down_seen) ? down_age + 1 : 0;
        down_seen <= lane_down;
        lanes_aligned <= train && lane_aligned[TIMING_LANE] && down_age > GROUP_CYCLES
                         && &(lane_aligned[23:0] | down_seen[23:0]);
        sync_seen <= sync_req || (sync_seen && armed);
        run_reached <= armed && sync_seen && !sync_req;
    end

    int recoveries = 0;
    always @(posedge clk_sys) if (restart && !reset) recoveries++;

    // wait for a state, counting cycles
    task automatic wait_state(input logic [2:0] wanted, output int cycles);
        cycles = 0;
        while (state != wanted && cycles < STATE_LIMIT) begin
            @(posedge clk_sys);
            cycles++;
        end
    endtask

    // cycles from TRAIN entry to the down mark
    task automatic train_to_mark(output int cycles);
        int waited;
        wait_state(TRAIN, waited);
        cycles = 0;
        while (lane_down == '0 && state == TRAIN && cycles < STATE_LIMIT) begin
            @(posedge clk_sys);
            cycles++;
        end
    endtask

    initial begin
        int cycles;
        repeat (3) @(posedge clk_sys);
        reset <= 1'b0;

        // every lane aligns: no mark, run
        $display("lane_down: every lane live");
        wait_state(RUN, cycles);
        `CHECK("all live: run reached", state, RUN)
        `CHECK("all live: LANE_DOWN", lane_down, 25'd0)

        // lane 5 dead: marked at T_TRAIN, run without it
        $display("lane_down: lane 5 dead, T_TRAIN 300");
        live[5] = 1'b0;
        force_recovery <= 1'b1;
        @(posedge clk_sys);
        force_recovery <= 1'b0;
        train_to_mark(cycles);
        `CHECK("lane 5 dead: cycles from TRAIN to the mark", cycles, 301)
        `CHECK("lane 5 dead: LANE_DOWN", lane_down, 25'(1 << 5))
        wait_state(RUN, cycles);
        `CHECK("lane 5 dead: run reached", state, RUN)
        `CHECK("lane 5 dead: LANE_DOWN in run", lane_down, 25'(1 << 5))
        repeat (500) @(posedge clk_sys);
        `CHECK("lane 5 dead: still in run", state, RUN)

        // lane 5 back: one recovery, then run with every lane
        $display("lane_down: lane 5 back in run");
        live[5] = 1'b1;
        wait_state(HOLD, cycles);
        `CHECK("lane 5 back: recovery started", state, HOLD)
        `CHECK("lane 5 back: cycles to HOLD", cycles <= 4, 1'b1)
        `CHECK("lane 5 back: LANE_DOWN kept until TRAIN", lane_down, 25'(1 << 5))
        wait_state(TRAIN, cycles);
        @(posedge clk_sys);
        `CHECK("lane 5 back: LANE_DOWN cleared in TRAIN", lane_down, 25'd0)
        wait_state(RUN, cycles);
        `CHECK("lane 5 back: run reached", state, RUN)
        `CHECK("lane 5 back: LANE_DOWN in run", lane_down, 25'd0)
        repeat (500) @(posedge clk_sys);
        `CHECK("lane 5 back: one recovery only", state, RUN)

        // timing lane dead: marked, held in TRAIN until it aligns
        $display("lane_down: timing lane dead");
        live[TIMING_LANE] = 1'b0;
        live[17] = 1'b0;
        force_recovery <= 1'b1;
        @(posedge clk_sys);
        force_recovery <= 1'b0;
        train_to_mark(cycles);
        `CHECK("timing dead: LANE_DOWN", lane_down, 25'((1 << TIMING_LANE) | (1 << 17)))
        repeat (3000) @(posedge clk_sys);
        `CHECK("timing dead: held in TRAIN", state, TRAIN)
        live[TIMING_LANE] = 1'b1;
        wait_state(RUN, cycles);
        `CHECK("timing back: run reached", state, RUN)
        `CHECK("timing back: LANE_DOWN", lane_down, 25'(1 << 17))

        // T_TRAIN = 0: no time-out
        $display("lane_down: T_TRAIN 0");
        live[17] = 1'b1;
        wait_state(HOLD, cycles);
        wait_state(RUN, cycles);
        live[9] = 1'b0;
        t_train <= 32'd0;
        force_recovery <= 1'b1;
        @(posedge clk_sys);
        force_recovery <= 1'b0;
        wait_state(TRAIN, cycles);
        repeat (3000) @(posedge clk_sys);
        `CHECK("T_TRAIN 0: held in TRAIN", state, TRAIN)
        `CHECK("T_TRAIN 0: LANE_DOWN", lane_down, 25'd0)
        t_train <= 32'd100;
        repeat (4) @(posedge clk_sys);
        `CHECK("T_TRAIN lowered below the time spent: marked", lane_down, 25'(1 << 9))
        wait_state(RUN, cycles);
        `CHECK("T_TRAIN lowered: run reached", state, RUN)

        // T_TRAIN under the minimum: the minimum is taken
        $display("lane_down: T_TRAIN 50, minimum %0d", T_TRAIN_MINIMUM);
        t_train <= 32'd50;
        force_recovery <= 1'b1;
        @(posedge clk_sys);
        force_recovery <= 1'b0;
        train_to_mark(cycles);
        `CHECK("T_TRAIN under the minimum: cycles from TRAIN to the mark", cycles, T_TRAIN_MINIMUM + 1)
        `CHECK("T_TRAIN under the minimum: LANE_DOWN", lane_down, 25'(1 << 9))
        wait_state(RUN, cycles);
        `CHECK("T_TRAIN under the minimum: run reached", state, RUN)

        // The clk100 phase is found just after the PHASE time-out, while the sequencer waits for
        // the output link before it goes back to ECLK: the marks stay until TRAIN.
        $display("lane_down: clk100 phase found in the stop wait of a PHASE time-out");
        begin
            int kept;
            int cleared;
            int eclk_entries;
            logic [2:0] last;
            phase_delay = STATE_TIMEOUT + 6;
            force_recovery <= 1'b1;
            @(posedge clk_sys);
            force_recovery <= 1'b0;
            wait_state(PHASE, cycles);
            kept = 0;
            cleared = 0;
            eclk_entries = 0;
            last = state;
            cycles = 0;
            while (state != TRAIN && cycles < 3 * STATE_TIMEOUT) begin
                @(posedge clk_sys);
                #0.1;
                if (state != TRAIN) begin
                    if (lane_down == 25'(1 << 9)) kept++;
                    else cleared++;
                end
                if (state == ECLK && last != ECLK) begin
                    eclk_entries++;
                    phase_delay = 0;
                end
                last = state;
                cycles++;
            end
            $display("lane_down: PHASE time-out: back to ECLK %0d times, LANE_DOWN kept %0d cycles and cleared %0d before TRAIN",
                     eclk_entries, kept, cleared);
            `CHECK("PHASE time-out: back to ECLK once", eclk_entries, 1)
            `CHECK("PHASE time-out: LANE_DOWN kept until TRAIN", cleared, 0)
            wait_state(RUN, cycles);
            `CHECK("PHASE time-out: run reached", state, RUN)
            `CHECK("PHASE time-out: LANE_DOWN in run", lane_down, 25'(1 << 9))
        end

        $display("lane_down: output link: %0d clock stops with the lanes low, %0d cut, %0d recoveries",
                 link_stops_whole, link_words_cut, recoveries);
        `CHECK("output link: no word cut by a clock stop", link_words_cut, 0)
        `CHECK("output link: a clock stop with the lanes low in every recovery",
               link_stops_whole >= recoveries && recoveries >= 6, 1'b1)
        bench_finish();
    end

    initial begin
        #2ms;
        bench_error("time-out");
        bench_finish();
    end
endmodule

`default_nettype wire
