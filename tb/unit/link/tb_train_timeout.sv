// TRAIN time-out bench with a real link receiver
`timescale 1ns/1ps
`default_nettype none

module tb_train_timeout;
`include "unit_bench.svh"

    localparam int LANES = 3;
    localparam int WORD_BITS = 20;
    localparam int SLOT_CYCLES = 5;
    localparam int LANE_DELAY_BITS [LANES] = '{3, 11, 17};
    localparam int OTHERS_ALIGN_CYCLES = 2000;        // other links and the timing lane, clk125 cycles
    localparam int SYNC_CYCLES = 200;                 // SYNC entry to sync seen, clk_sys cycles
    localparam int RUN_CYCLES = 300;                  // sync seen to run
    localparam int TRAIN_AFTER_SYNC_SLOTS = 16;
    localparam logic [31:0] T_TRAIN_BENCH = 32'd50000;   // 400 us, as the pin bench
    localparam logic [31:0] T_TRAIN_SHORT = 32'd10000;   // 80 us, under one link's alignment
    localparam logic [2:0] HOLD = 3'd0, TRAIN = 3'd4, SYNC = 3'd5, RUN = 3'd7;

    // clocks
    logic clk125 = 1'b0;
    logic clk_sys = 1'b0;
    always #4 clk125 = ~clk125;
    initial begin
        #1.3;
        forever #4 clk_sys = ~clk_sys;
    end

    // slot timing of the board (phase only matters here)
    logic [2:0] phase = 3'd0;
    logic [15:0] slot = 16'd0;
    always @(posedge clk125) begin
        phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
        if (phase == 3'd4) slot <= slot + 16'd1;
    end
    wire slot_start = (phase == 3'd0);

    // sequencer
    logic reset = 1'b1;
    logic force_recovery = 1'b0;
    logic [31:0] t_train = T_TRAIN_BENCH;
    logic pll_locked = 1'b0;
    logic check_done = 1'b0;
    logic phase_found = 1'b0;
    logic sync_seen = 1'b0;
    logic run_reached = 1'b0;
    wire lanes_aligned_sys;
    wire [24:0] lane_aligned_sys;
    wire [24:0] lane_down_sys;
    wire pll_reset, eclk_stop, clkdiv_reset, hold_control, hold_links, hold_main, check_start;
    wire find_phase, train_sys, train_req_sys, sync_req_sys, armed_sys, restart, link_stop, link_quiet;
    wire [2:0] state;
    wire [7:0] retries;

    recovery_sequencer #(.PLL_RESET_CYCLES(8), .ECLK_STEP_CYCLES(4), .STATE_TIMEOUT(5000)) sequencer (
        .clk_sys(clk_sys), .reset(reset), .force_recovery(force_recovery), .clock_present(1'b1),
        .loss_event(1'b0), .pll_locked_sys(pll_locked), .check_done_sys(check_done),
        .check_good_sys(1'b1), .phase_found_sys(phase_found), .lanes_aligned_sys(lanes_aligned_sys),
        .sync_seen_sys(sync_seen), .run_sys(run_reached), .units_held_sys(hold_main),
        .link_quiet_sys(link_quiet), .t_train(t_train),
        .lane_aligned_sys(lane_aligned_sys), .lane_down_sys(lane_down_sys),
        .pll_reset(pll_reset), .eclk_stop(eclk_stop), .clkdiv_reset(clkdiv_reset), .link_stop_sys(link_stop),
        .hold_control_sys(hold_control), .hold_links_sys(hold_links), .hold_main_sys(hold_main),
        .check_start_sys(check_start), .find_phase_sys(find_phase), .train_sys(train_sys),
        .train_req_sys(train_req_sys), .sync_req_sys(sync_req_sys), .armed_sys(armed_sys),
        .state(state), .restart_monitor(restart), .check_retries(retries));

    // output link answering the stop request; every clock stop must find its lanes low
    wire link_running, link_lanes_low, link_answered;
    int  link_words_cut, link_words_frozen, link_stops_whole;

    out_link_stop_model output_link (
        .clk125(clk125), .clk_sys(clk_sys), .clock_alive(1'b1),
        .pll_reset(pll_reset), .eclk_stop(eclk_stop), .clkdiv_reset(clkdiv_reset),
        .hold_control_sys(hold_control), .link_stop_sys(link_stop), .link_quiet_sys(link_quiet),
        .clock_running(link_running), .lanes_low(link_lanes_low), .answered(link_answered),
        .words_cut(link_words_cut), .words_frozen(link_words_frozen), .stops_whole(link_stops_whole));

    // Model the clock steps, the sync and the run start in clk_sys
    int sync_wait = 0;
    int run_wait = 0;
    always @(posedge clk_sys) begin
        pll_locked <= !pll_reset;
        check_done <= check_start;
        phase_found <= find_phase;
        sync_wait <= (state == SYNC) ? sync_wait + 1 : 0;
        if (!armed_sys) sync_seen <= 1'b0;
        else if (sync_wait == SYNC_CYCLES) sync_seen <= 1'b1;
        run_wait <= (armed_sys && sync_seen) ? run_wait + 1 : 0;
        run_reached <= armed_sys && run_wait >= RUN_CYCLES;
    end

    // levels into clk125, as krump_top takes them
    wire hold_links_clk125, train_clk125, train_req_clk125, sync_seen_clk125;
    wire [2:0] lane_down_clk125;
    sync_level #(.WIDTH(7), .INITIAL(7'b0000001)) to_clk125 (
        .clk(clk125),
        .data_in({lane_down_sys[2:0], sync_seen, train_req_sys, train_sys, hold_links}),
        .data_out({lane_down_clk125, sync_seen_clk125, train_req_clk125, train_clk125, hold_links_clk125}));

    // link 0 under test; links 1..7 and the timing lane align after OTHERS_ALIGN_CYCLES
    logic [11:0] lane_bits = '0;
    wire [2:0] delay_loadn, delay_move, delay_direction;
    wire [17:0] rec0, rec1, rec2;
    wire rec_valid, link_aligned, lock;
    wire [2:0] lane_aligned;
    wire [15:0] error_count;

    link_rx #(.RIGHT_SIDE(0)) link (
        .clk125(clk125), .rst(hold_links_clk125), .clk125_r(1'b0), .rst_r(1'b0),
        .slot_start(slot_start), .slot(slot), .phase(phase),
        .train(train_clk125), .run(1'b0), .lane_down(lane_down_clk125), .lane_bits(lane_bits),
        .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
        .rec0(rec0), .rec1(rec1), .rec2(rec2), .rec_valid(rec_valid),
        .aligned(link_aligned), .lane_aligned(lane_aligned), .lock(lock), .error_count(error_count));

    int released = 0;
    always @(posedge clk125) released <= hold_links_clk125 ? 0 : released + 1;
    wire others = released > OTHERS_ALIGN_CYCLES;
    wire [24:0] lane_aligned_clk125 = {{22{others}}, lane_aligned};

    sync_level #(.WIDTH(26)) to_sys (
        .clk(clk_sys),
        .data_in({link_aligned && others, lane_aligned_clk125}),
        .data_out({lanes_aligned_sys, lane_aligned_sys}));

    // Front end: training words while train_req and for 16 slots after the sync, idle words
    // otherwise; a dead lane sends zeros.
    logic [LANES-1:0] dead = '0;
    logic [7:0] counter = 8'd0;
    int after_sync = 1 << 20;
    logic sync_seen_previous = 1'b0;
    logic [19:0] sent [LANES][16];
    longint cycle_count = 0;
    logic [11:0] next_bits;

    function automatic logic [19:0] word_of(input int lane, input logic training, input logic [7:0] n);
        logic [19:0] word;
        if (training) word = {n[lane], 1'b0, 2'b01, n, 4'd0, ~n[3:0]};
        else word = {n[lane], 1'b0, 18'd0};
        word[18] = ^word;
        return word;
    endfunction

    // Queue one word per lane and slot, and serialise bit b of a lane from word b / 20
    always @(posedge clk125) begin
        longint slot_index;
        slot_index = cycle_count / SLOT_CYCLES;
        if (cycle_count % SLOT_CYCLES == 0) begin
            logic training;
            sync_seen_previous <= sync_seen_clk125;
            if (sync_seen_clk125 && !sync_seen_previous) after_sync = 0;
            else if (after_sync < (1 << 20)) after_sync++;
            training = train_req_clk125 || after_sync < TRAIN_AFTER_SYNC_SLOTS;
            if (sync_seen_clk125 && !sync_seen_previous) counter = 8'd0;
            else counter = counter + 8'd1;
            for (int lane = 0; lane < LANES; lane++) begin
                sent[lane][slot_index % 16] = dead[lane] ? 20'd0 : word_of(lane, training, counter);
            end
        end
        for (int lane = 0; lane < LANES; lane++)
            for (int i = 0; i < 4; i++) begin
                longint b;
                b = 4 * cycle_count + i - LANE_DELAY_BITS[lane];
                next_bits[4 * lane + i] = (b < 0) ? 1'b0
                    : sent[lane][(b / WORD_BITS) % 16][WORD_BITS - 1 - int'(b % WORD_BITS)];
            end
        lane_bits <= next_bits;
        cycle_count <= cycle_count + 1;
    end

    // report progress every 200 us
    initial forever begin
        #200us;
        $display("train_timeout: %0t state %0d, lanes aligned %b, link grouped %b, LANE_DOWN %h",
                 $time, state, lane_aligned, link_aligned, lane_down_sys);
    end

    // waits and counts
    int recoveries = 0;
    always @(posedge clk_sys) if (restart && !reset) recoveries++;

    task automatic wait_state(input logic [2:0] wanted, input int limit, output int cycles);
        cycles = 0;
        while (state != wanted && cycles < limit) begin
            @(posedge clk_sys);
            cycles++;
        end
    endtask

    task automatic restart_board(input logic [31:0] timeout);
        t_train <= timeout;
        force_recovery <= 1'b1;
        @(posedge clk_sys);
        force_recovery <= 1'b0;
        @(posedge clk_sys);
    endtask

    initial begin
        int cycles;
        int recoveries_before;
        repeat (4) @(posedge clk_sys);
        reset <= 1'b0;

        // every lane live, T_TRAIN as in the pin bench: run with no lane down
        $display("train_timeout: every lane live, T_TRAIN %0d", T_TRAIN_BENCH);
        wait_state(RUN, 200000, cycles);
        `CHECK("live, T_TRAIN 50000: run reached", state, RUN)
        `CHECK("live, T_TRAIN 50000: LANE_DOWN", lane_down_sys, 25'd0)
        $display("train_timeout: run after %0d clk_sys cycles, LANE_DOWN %h", cycles, lane_down_sys);

        // every lane live, T_TRAIN under one link's three lane scans: taken as the minimum
        $display("train_timeout: every lane live, T_TRAIN %0d", T_TRAIN_SHORT);
        recoveries_before = recoveries;
        restart_board(T_TRAIN_SHORT);
        wait_state(RUN, 200000, cycles);
        repeat (20000) @(posedge clk_sys);
        `CHECK("live, T_TRAIN 10000: in run", state, RUN)
        `CHECK("live, T_TRAIN 10000: LANE_DOWN (no lane is dead)", lane_down_sys, 25'd0)
        `CHECK("live, T_TRAIN 10000: recoveries", recoveries - recoveries_before, 1)
        $display("train_timeout: state %0d, LANE_DOWN %h, lanes aligned %b, %0d recoveries",
                 state, lane_down_sys, lane_aligned, recoveries - recoveries_before);

        // the first lane to align fails before its link groups: one more recovery marks it
        $display("train_timeout: first aligned lane fails before the link groups");
        recoveries_before = recoveries;
        restart_board(T_TRAIN_BENCH);
        wait (state == TRAIN);
        wait (lane_aligned !== 3'b000);
        dead = lane_aligned;
        $display("train_timeout: lanes %b dead from %0t, link grouped %b", dead, $time, link_aligned);
        wait_state(SYNC, 4 * int'(T_TRAIN_BENCH), cycles);
        `CHECK("aligned lane failed before grouping: SYNC reached within 4 T_TRAIN", state, SYNC)
        `CHECK("aligned lane failed before grouping: LANE_DOWN", lane_down_sys, 25'(dead))
        `CHECK("aligned lane failed before grouping: recoveries, forced and one more", recoveries - recoveries_before, 2)
        $display("train_timeout: state %0d after %0d clk_sys cycles, LANE_DOWN %h, lanes aligned %b",
                 state, cycles, lane_down_sys, lane_aligned);
        wait_state(RUN, 20000, cycles);
        `CHECK("aligned lane failed before grouping: run reached", state, RUN)

        // the same failure after the link has grouped: the board goes on
        $display("train_timeout: lane 0 fails after the link grouped");
        dead = 3'b000;
        restart_board(T_TRAIN_BENCH);
        wait (state == TRAIN);
        wait (link_aligned === 1'b1);
        dead[0] = 1'b1;
        wait_state(RUN, 200000, cycles);
        `CHECK("lane 0 failed after grouping: run reached", state, RUN)
        dead[0] = 1'b0;

        $display("train_timeout: output link: %0d clock stops with the lanes low, %0d cut, %0d recoveries",
                 link_stops_whole, link_words_cut, recoveries);
        `CHECK("output link: no word cut by a clock stop", link_words_cut, 0)
        `CHECK("output link: a clock stop with the lanes low in every recovery",
               link_stops_whole >= recoveries && recoveries >= 4, 1'b1)

        bench_finish();
    end

    initial begin
        #20ms;
        bench_error("time-out");
        bench_finish();
    end
endmodule

`default_nettype wire
