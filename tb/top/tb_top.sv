// Pin bench of krump_top
//
// Drives every input pin of the board and checks its output link (Specification, sections 1, 3, 5,
// 6 and 7). Eight front-end emulators and the timing-link emulator run on the bench's slot clock;
// four lane receivers deserialise the output link for the timing emulator (which answers
// train_req and sync_req) and for the output checker. The slot clock can stop and restart at a
// random or given phase. A rise of the phase-error LED during a run fails (design review DR-10).
// The run prints one final line 'N passed, N failed' and exits with status 1 on any failure.
//
// Plusargs (tb/top/README.md has the table): +case=DIR, +expect=NAME, +seed=N, +slots=N,
// +jitter_ps=N, +link_skew_max_ps=N, +link<l>_skew_ps=N, +lane_skew_max_ps=N, +timing_skew_min_ps=N,
// +timing_skew_max_ps=N, +timing_skew_ps=N, +latency_offset_ps=N, +latency_tolerance_ps=N,
// +loss_at=I (frame index of each run after which the clock stops), +loss_count=N, +loss_ps=N,
// +loss_phase_ps=N (-1 random), +osc_period_ps=N, +timeout_us=N, and those of the primitive
// models (EHXPLLL, CLKDIVF).
`timescale 1ps/1ps
`default_nettype none
module tb_top #(
    parameter integer UPGRADE = 0,                  // board image
    parameter integer T_STABLE_CYCLES = 250,        // regular slot clock before recovery, clk_sys cycles
    parameter integer STATE_TIMEOUT = 25000         // sequencer retry, clk_sys cycles
);
    import top_bench_pkg::*;

    localparam integer N_LINKS = 8;
    localparam integer N_LANES = 3;
    localparam integer N_OUT_LANES = 4;
    localparam integer RUN_START_SLOT = 1024;
    localparam integer LATENCY_SLOTS = 40;
    localparam integer RX_CLOCK_PS = 8000;
    localparam integer START_UP_SLOTS = 6000;
    localparam integer PROGRESS_FRAMES = 2000;
    localparam integer LED_PHASE_ERROR = 3;       // clk100 slot-phase error seen (design review DR-10)

    // plusargs
    integer seed;
    integer loss_at;
    integer loss_count;
    integer loss_ps;
    integer loss_phase_ps;
    integer osc_period_ps;
    integer timeout_us;
    integer slots;
    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("loss_at=%d", loss_at)) loss_at = 0;
        if (!$value$plusargs("loss_count=%d", loss_count)) loss_count = 0;
        if (!$value$plusargs("loss_ps=%d", loss_ps)) loss_ps = 3000000;
        if (!$value$plusargs("loss_phase_ps=%d", loss_phase_ps)) loss_phase_ps = -1;
        if (!$value$plusargs("osc_period_ps=%d", osc_period_ps)) osc_period_ps = 40001;
        if (!$value$plusargs("slots=%d", slots)) slots = 10000;
        if (!$value$plusargs("timeout_us=%d", timeout_us))
            timeout_us = integer'((longint'(loss_count + 1) * (slots + RUN_START_SLOT + START_UP_SLOTS) * SLOT_PS
                                   + longint'(loss_count) * loss_ps) / 1000000);
    end

    // slot clock with planned stops
    reg slot_clk = 1'b0;
    reg [31:0] clock_stops = 0;
    initial begin : slot_clock
        integer draw;
        integer clock_seed;
        integer pause;
        clock_seed = seed * 13 + 7;
        draw = $random(clock_seed);
        if (draw < 0) draw = -draw;
        #(draw % SLOT_PS + 1000);
        forever begin
            slot_clk = 1'b1;
            #(SLOT_PS / 2);
            slot_clk = 1'b0;
            #(SLOT_PS / 2);
            if (clock_stops < loss_count && timing.syncs == clock_stops + 1 &&
                    timing.slot == RUN_START_SLOT + loss_at) begin
                draw = $random(clock_seed);
                if (draw < 0) draw = -draw;
                pause = loss_ps + ((loss_phase_ps < 0) ? draw % SLOT_PS : loss_phase_ps);
                clock_stops = clock_stops + 1;
                $display("bench: slot clock stopped at %0t ps for %0d ps", $time, pause);
                #(pause);
            end
        end
    end

    // local oscillator and PHY receive clock
    reg osc_clk = 1'b0;
    initial begin
        #(SLOT_PS / 3);
        forever begin
            osc_clk = 1'b1;
            #(osc_period_ps / 2);
            osc_clk = 1'b0;
            #(osc_period_ps - osc_period_ps / 2);
        end
    end

    reg rgmii_rxc = 1'b0;
    always #(RX_CLOCK_PS / 2) rgmii_rxc = ~rgmii_rxc;

    // timing source and front ends
    wire tick;
    wire sync_toggle;
    wire [31:0] slot;
    wire train;
    wire [31:0] syncs;
    wire [31:0] training_requests;
    wire timing_p;
    wire [N_LINKS*N_LANES-1:0] link_p;
    wire [N_OUT_LANES-1:0] out_p;
    wire [N_OUT_LANES-1:0] out_aligned;
    wire [19:0] out_word [0:N_OUT_LANES-1];
    longint unsigned out_time [0:N_OUT_LANES-1];
    integer out_count [0:N_OUT_LANES-1];
    wire [N_OUT_LANES*20-1:0] out_words_flat;
    wire [N_OUT_LANES-1:0] out_toggle;

    timing_emulator #(.RUN_START_SLOT(RUN_START_SLOT)) timing (
        .slot_clk(slot_clk), .monitor_aligned(out_aligned[0]), .monitor_word(out_word[0]),
        .monitor_toggle(out_toggle[0]), .tick(tick), .slot(slot), .train(train), .syncs(syncs),
        .sync_toggle(sync_toggle),
        .training_requests(training_requests), .timing_p(timing_p)
    );

    genvar l, k;
    generate
        for (l = 0; l < N_LINKS; l = l + 1) begin : front_end
            front_end_emulator #(.LINK(l), .N_LINKS(N_LINKS), .N_LANES(N_LANES),
                                 .RUN_START_SLOT(RUN_START_SLOT)) u_front_end (
                .tick(tick), .slot(slot), .train(train), .lane_p(link_p[N_LANES*l +: N_LANES])
            );
        end
        for (k = 0; k < N_OUT_LANES; k = k + 1) begin : out_rx
            lane_deserializer #(.LANE_INDEX(k), .ALLOW_IDLE(1'b0)) u_rx (
                .lane(out_p[k]), .restart(1'b0), .aligned(out_aligned[k]), .word(out_word[k]),
                .word_time(out_time[k]), .word_count(out_count[k]), .word_toggle(out_toggle[k]),
                .grid_moves()
            );
            assign out_words_flat[20*k +: 20] = out_word[k];
        end
    endgenerate

    // output checker
    wire done;
    integer passed;
    integer failed;
    output_checker #(.N_LANES(N_OUT_LANES), .RUN_START_SLOT(RUN_START_SLOT),
                     .LATENCY_SLOTS(LATENCY_SLOTS)) out_check (
        .tick(tick), .slot(slot), .run(syncs), .run_toggle(sync_toggle), .clock_stops(clock_stops), .lane_aligned(out_aligned),
        .lane_word(out_words_flat), .lane_time(out_time), .lane_toggle(out_toggle), .done(done),
        .passed(passed), .failed(failed)
    );

    // board
    wire rgmii_txc;
    wire rgmii_tx_ctl;
    wire [3:0] rgmii_txd;
    wire mdc;
    tri1 mdio;
    wire phy_reset_n;
    wire [3:0] led;

`ifdef TOPBENCH_LOOPBACK
    loopback_board dut (
`else
    krump_top #(
        .UPGRADE(UPGRADE),
        .T_STABLE_RESET(T_STABLE_CYCLES),
        .STATE_TIMEOUT(STATE_TIMEOUT)
    ) dut (
`endif
        .slot_clk_p(slot_clk), .osc_clk(osc_clk), .timing_rx_p(timing_p), .link_rx_p(link_p), .out_link_p(out_p),
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'd0), .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd), .mdc(mdc), .mdio(mdio),
        .phy_reset_n(phy_reset_n), .led(led)
    );

    // a clk100 phase error must never be flagged once a run has started (design review DR-10)
    integer phase_errors = 0;
    always @(posedge led[LED_PHASE_ERROR]) begin
        if (syncs > 0 && clock_stops == out_check.stops_at_run_start) begin
            phase_errors = phase_errors + 1;
            $display("FAIL %0t ps: clk100 phase error flagged on led[%0d] in run %0d", $time, LED_PHASE_ERROR,
                     syncs);
        end
    end

    // progress
    always @(out_check.frames_total) begin
        if (out_check.frames_total % PROGRESS_FRAMES == 0 && out_check.frames_total > 0)
            $display("bench: %0d frames, %0d passed, %0d failed, run %0d, %0t ps", out_check.frames_total,
                     passed, failed, syncs, $time);
    end

    // end of run and summary
    initial begin : finish
        integer total_passed;
        integer total_failed;
        bit timed_out;
        fork
            wait (done);
            #(longint'(timeout_us) * 1000000);
        join_any
        timed_out = !done;
        #(2 * SLOT_PS);
        out_check.close_run(1'b1);
        total_passed = passed;
        total_failed = failed;
        if (timed_out) begin
            $display("FAIL time-out after %0d us: run %0d, %0d frames checked", timeout_us, syncs,
                     out_check.frames_total);
            total_failed = total_failed + 1;
        end

        if (phase_errors == 0) total_passed = total_passed + 1;
        else total_failed = total_failed + 1;

        // every stop of the clock must be followed by exactly one retraining and one sync
        if (syncs == loss_count + 1 && clock_stops == loss_count && training_requests == loss_count + 1)
            total_passed = total_passed + 1;
        else begin
            $display("FAIL %0d clock stops, %0d training requests, %0d syncs (expected %0d, %0d, %0d)",
                     clock_stops, training_requests, syncs, loss_count, loss_count + 1, loss_count + 1);
            total_failed = total_failed + 1;
        end
        $display("bench: first bit of each frame %0d..%0d ps after its slot edge, %0d frames, %0d us simulated",
                 out_check.latency_min, out_check.latency_max, out_check.frames_total, $time / 1000000);
        $display("bench: %s", out_check.bit_error_summary());
        $display("%0d passed, %0d failed", total_passed, total_failed);
        // leave directly, so that the summary stays the last line of the log
        if (total_failed != 0) $c("std::exit(1);");
        $c("std::exit(0);");
        $finish;
    end
endmodule
`default_nettype wire
