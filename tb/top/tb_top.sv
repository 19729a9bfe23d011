// Pin bench of krump_top
`timescale 1ps/1ps
`default_nettype none

// Reset nets of the board that the Ethernet request list can wait for
`ifndef TOPBENCH_RESET_SYS
`define TOPBENCH_RESET_SYS dut.reset_sys
`endif
`ifndef TOPBENCH_RESET_CLK_RX
`define TOPBENCH_RESET_CLK_RX dut.control.network.reset_clk_rx
`endif
`ifndef TOPBENCH_RESET_CLK125
`define TOPBENCH_RESET_CLK125 dut.hold_main_clk125
`endif

module tb_top #(
    parameter integer UPGRADE = 0,                  // board image
    parameter integer T_STABLE_CYCLES = 250,        // regular slot clock before recovery, clk_sys cycles
    parameter integer STATE_TIMEOUT = 25000,        // sequencer retry, clk_sys cycles
    parameter integer PHY_RESET_CYCLES = 1250,      // PHY reset after clk_sys starts, 10 us
    parameter integer T_TRAIN_CYCLES = 50000        // TRAIN time-out, 400 us, above one link's 160 us
);
    import top_bench_pkg::*;

    localparam integer N_LINKS = 8;
    localparam integer N_LANES = 3;
    localparam integer N_OUT_LANES = 4;
    localparam integer RUN_START_SLOT = 1024;
    localparam integer LATENCY_SLOTS = 40;
    localparam integer START_UP_SLOTS = 6000;
    localparam integer PROGRESS_FRAMES = 2000;
    localparam integer LED_PHASE_ERROR = 3;       // clk100 slot-phase error seen (design review DR-10)
    localparam longint ETHERNET_SETTLE_PS = 20000000;

    // plusargs
    integer seed;
    integer loss_at;
    integer loss_count;
    integer loss_ps;
    integer loss_phase_ps;
    integer osc_period_ps;
    integer slot_period_ps;
    integer timeout_us;
    integer slots;
    integer rejoins;                     // recoveries a lane rejoin causes
    initial begin
        if (!$value$plusargs("rejoins=%d", rejoins)) rejoins = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("loss_at=%d", loss_at)) loss_at = 0;
        if (!$value$plusargs("loss_count=%d", loss_count)) loss_count = 0;
        if (!$value$plusargs("loss_ps=%d", loss_ps)) loss_ps = 3000000;
        if (!$value$plusargs("loss_phase_ps=%d", loss_phase_ps)) loss_phase_ps = -1;
        if (!$value$plusargs("osc_period_ps=%d", osc_period_ps)) osc_period_ps = 40001;
        if (!$value$plusargs("slot_period_ps=%d", slot_period_ps)) slot_period_ps = SLOT_PS;
        if (!$value$plusargs("slots=%d", slots)) slots = 10000;
        if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 0;
    end

    // slot clock with planned stops
    reg slot_clk = 1'b0;
    reg [31:0] clock_stops = 0;
    longint unsigned stop_time = 0;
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
            #(slot_period_ps / 2);
            slot_clk = 1'b0;
            #(slot_period_ps - slot_period_ps / 2);
            if (clock_stops < loss_count && timing.syncs == clock_stops + 1 &&
                    timing.slot == RUN_START_SLOT + loss_at) begin
                draw = $random(clock_seed);
                if (draw < 0) draw = -draw;
                pause = loss_ps + ((loss_phase_ps < 0) ? draw % SLOT_PS : loss_phase_ps);
                clock_stops = clock_stops + 1;
                stop_time = $time;
                $display("bench: slot clock stopped at %0t ps for %0d ps", $time, pause);
                #(pause);
            end
        end
    end

    // local oscillator, with stops asked for by the Ethernet request list
    reg osc_clk = 1'b0;
    wire osc_stop_toggle;
    integer osc_stop_ps;
    reg osc_stop_seen = 1'b0;
    initial begin
        #(SLOT_PS / 3);
        forever begin
            osc_clk = 1'b1;
            #(osc_period_ps / 2);
            osc_clk = 1'b0;
            #(osc_period_ps - osc_period_ps / 2);
            if (osc_stop_toggle != osc_stop_seen) begin
                osc_stop_seen = osc_stop_toggle;
                $display("bench: oscillator stopped at %0t ps for %0d ps", $time, osc_stop_ps);
                #(osc_stop_ps);
            end
        end
    end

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

    // output checker; a recovery the Ethernet list causes ends a run like a clock stop
    wire [31:0] stops_and_recoveries = clock_stops + eth_recoveries;
    wire [31:0] runs_planned = loss_count + eth_recoveries_planned + rejoins + 1;
    wire done;
    integer passed;
    integer failed;
    output_checker #(.N_LANES(N_OUT_LANES), .RUN_START_SLOT(RUN_START_SLOT),
                     .LATENCY_SLOTS(LATENCY_SLOTS)) out_check (
        .tick(tick), .slot(slot), .run(syncs), .run_toggle(sync_toggle), .clock_stops(stops_and_recoveries),
        .runs_planned(runs_planned), .lane_aligned(out_aligned),
        .lane_word(out_words_flat), .lane_time(out_time), .lane_toggle(out_toggle), .done(done),
        .passed(passed), .failed(failed)
    );

    // board
    wire rgmii_txc;
    wire rgmii_tx_ctl;
    wire [3:0] rgmii_txd;
    wire rgmii_rxc;
    wire rgmii_rx_ctl;
    wire [3:0] rgmii_rxd;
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
        .STATE_TIMEOUT(STATE_TIMEOUT),
        .PHY_RESET_CYCLES(PHY_RESET_CYCLES),
        .T_TRAIN_RESET(T_TRAIN_CYCLES)
    ) dut (
`endif
        .slot_clk_p(slot_clk), .osc_clk(osc_clk), .timing_rx_p(timing_p), .link_rx_p(link_p), .out_link_p(out_p),
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(board_txc), .rgmii_tx_ctl(board_tx_ctl), .rgmii_txd(board_txd), .mdc(mdc), .mdio(mdio),
        .phy_reset_n(phy_reset_n), .led(led)
    );

    // Ethernet PHY, request driver and frame checker
    wire board_txc;
    wire board_tx_ctl;
    wire [3:0] board_txd;
    wire [2:0] board_resets;
    wire eth_enabled;
    integer eth_recoveries;
    integer eth_recoveries_planned;
    wire eth_done;
    integer eth_passed;
    integer eth_failed;

`ifdef TOPBENCH_LOOPBACK
    // the stand-in answers every good frame with itself
    rgmii_echo echo (
        .rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
        .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd)
    );
    assign board_resets = 3'b000;
`else
    assign rgmii_txc = board_txc;
    assign rgmii_tx_ctl = board_tx_ctl;
    assign rgmii_txd = board_txd;
    assign board_resets = {`TOPBENCH_RESET_CLK125, `TOPBENCH_RESET_CLK_RX, `TOPBENCH_RESET_SYS};
`endif

    ethernet_tester #(.RUN_START_SLOT(RUN_START_SLOT)) ethernet (
        .rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
        .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd), .phy_reset_n(phy_reset_n),
        .slot(slot), .syncs(syncs), .clock_stops(clock_stops), .stop_time(stop_time),
        .resets(board_resets), .osc_stop_toggle(osc_stop_toggle), .osc_stop_ps(osc_stop_ps),
        .recoveries(eth_recoveries), .recoveries_planned(eth_recoveries_planned),
        .enabled(eth_enabled), .done(eth_done), .passed(eth_passed), .failed(eth_failed)
    );

    // a clk100 phase error must never be flagged once a run has started (design review DR-10)
    integer phase_errors = 0;
    always @(posedge led[LED_PHASE_ERROR]) begin
        if (syncs > 0 && stops_and_recoveries == out_check.stops_at_run_start) begin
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
        #1;
        if (timeout_us == 0)
            timeout_us = integer'((longint'(runs_planned) * (slots + RUN_START_SLOT + START_UP_SLOTS) * SLOT_PS
                                   + longint'(loss_count) * loss_ps) / 1000000);
        fork
            wait (done && eth_done);
            #(longint'(timeout_us) * 1000000);
        join_any
        timed_out = !(done && eth_done);
        // leave time for frames nobody asked for
        #(eth_enabled ? ETHERNET_SETTLE_PS : 2 * SLOT_PS);
        out_check.close_run(1'b1);
        $display("bench: %s", ethernet.close_run());
        total_passed = passed + eth_passed;
        total_failed = failed + eth_failed;
        if (timed_out) begin
            $display("FAIL time-out after %0d us: run %0d, %0d frames checked, Ethernet %s", timeout_us, syncs,
                     out_check.frames_total, eth_done ? "done" : "not done");
            total_failed = total_failed + 1;
        end

        if (phase_errors == 0) total_passed = total_passed + 1;
        else total_failed = total_failed + 1;

        // every stop of the clock must be followed by exactly one retraining and one sync
        if (syncs == runs_planned && clock_stops == loss_count && training_requests == runs_planned)
            total_passed = total_passed + 1;
        else begin
            $display("FAIL %0d clock stops, %0d training requests, %0d syncs (expected %0d, %0d, %0d)",
                     clock_stops, training_requests, syncs, loss_count, runs_planned, runs_planned);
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
