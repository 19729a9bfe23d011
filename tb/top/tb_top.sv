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
`ifndef TOPBENCH_RESET_RX_REQUEST
`define TOPBENCH_RESET_RX_REQUEST dut.control.network.core.reset_writer_sys
`endif
`ifndef TOPBENCH_PLL_RIGHT
`define TOPBENCH_PLL_RIGHT dut.clocks.pll_right.pll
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
    longint loss_ps;
    integer loss_phase_ps;
    integer osc_period_ps;
    integer slot_period_ps;
    integer timeout_us;
    integer slots;
    integer rejoins;                     // recoveries a lane rejoin causes
    integer slot_drift_ppm;
    integer slot_drift_us;
    integer osc_drift_ppm;
    integer osc_drift_us;
    integer pll_loss_count;
    longint pll_loss_ps;
    string  plusarg_text;

    // Take a count of ps as text, because a plain %d would wrap a value too wide for its variable
    task automatic read_picoseconds(input string name, input string text, output longint value);
        longint digit;
        value = 0;
        for (int i = 0; i < text.len(); i++) begin
            digit = longint'(text.getc(i)) - longint'("0");
            if (digit < 0 || digit > 9 || value > (64'sh7FFFFFFFFFFFFFFF - digit) / 10) begin
                $display("FAIL +%s=%s is not a count of ps from 0 to 9223372036854775807", name, text);
                $display("0 passed, 1 failed");
                $c("std::exit(1);");
            end
            value = value * 10 + digit;
        end
        if (text.len() == 0) begin
            $display("FAIL +%s has no value", name);
            $display("0 passed, 1 failed");
            $c("std::exit(1);");
        end
    endtask

    initial begin
        if (!$value$plusargs("slot_drift_ppm=%d", slot_drift_ppm)) slot_drift_ppm = 0;
        if (!$value$plusargs("slot_drift_us=%d", slot_drift_us)) slot_drift_us = 100;
        if (!$value$plusargs("osc_drift_ppm=%d", osc_drift_ppm)) osc_drift_ppm = 0;
        if (!$value$plusargs("osc_drift_us=%d", osc_drift_us)) osc_drift_us = 100;
        if (!$value$plusargs("pll_loss_count=%d", pll_loss_count)) pll_loss_count = 0;
        pll_loss_ps = 2000000;
        if ($value$plusargs("pll_loss_ps=%s", plusarg_text)) read_picoseconds("pll_loss_ps", plusarg_text, pll_loss_ps);
        // the PLL model counts its unlock time in a 32-bit integer
        if (pll_loss_count > 0 && pll_loss_ps > 64'd2147483647) begin
            $display("FAIL +pll_loss_ps=%0d is more than the PLL model's 2147483647 ps", pll_loss_ps);
            $display("0 passed, 1 failed");
            $c("std::exit(1);");
        end
        if (!$value$plusargs("rejoins=%d", rejoins)) rejoins = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("loss_at=%d", loss_at)) loss_at = 0;
        if (!$value$plusargs("loss_count=%d", loss_count)) loss_count = 0;
        loss_ps = 3000000;
        if ($value$plusargs("loss_ps=%s", plusarg_text)) read_picoseconds("loss_ps", plusarg_text, loss_ps);
        if (!$value$plusargs("loss_phase_ps=%d", loss_phase_ps)) loss_phase_ps = -1;
        if (!$value$plusargs("osc_period_ps=%d", osc_period_ps)) osc_period_ps = 40001;
        if (!$value$plusargs("slot_period_ps=%d", slot_period_ps)) slot_period_ps = SLOT_PS;
        if (!$value$plusargs("slots=%d", slots)) slots = 10000;
        if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 0;
    end

    // Frequency factor of a clock that drifts by +-ppm on a sine of the given period. The slot
    // clock and the oscillator take their half periods from it, and a real accumulator keeps the
    // rounding to 1 ps from adding up.
    localparam real PI = 3.141592653589793;
    function automatic real drift_factor(input integer ppm, input integer period_us);
        return (ppm == 0) ? 1.0 : 1.0 + ppm * 1.0e-6 * $sin(2.0 * PI * $realtime / (period_us * 1.0e6));
    endfunction

    // slot clock with planned stops
    reg slot_clk = 1'b0;
    reg [31:0] clock_stops = 0;
    longint unsigned stop_time = 0;
    initial begin : slot_clock
        integer draw;
        integer clock_seed;
        longint pause;
        real due;
        clock_seed = seed * 13 + 7;
        draw = $random(clock_seed);
        if (draw < 0) draw = -draw;
        #(draw % SLOT_PS + 1000);
        if (slot_drift_ppm != 0)
            $display("bench: slot clock drifts by %0d ppm, sine of %0d us", slot_drift_ppm, slot_drift_us);
        due = $realtime;
        forever begin
            slot_clk = 1'b1;
            due = due + (slot_period_ps / 2) / drift_factor(slot_drift_ppm, slot_drift_us);
            #(due - $realtime);
            slot_clk = 1'b0;
            due = due + (slot_period_ps - slot_period_ps / 2) / drift_factor(slot_drift_ppm, slot_drift_us);
            #(due - $realtime);
            if (clock_stops < loss_count && timing.syncs == clock_stops + 1 &&
                    timing.slot == RUN_START_SLOT + loss_at) begin
                draw = $random(clock_seed);
                if (draw < 0) draw = -draw;
                pause = loss_ps + ((loss_phase_ps < 0) ? draw % SLOT_PS : loss_phase_ps);
                clock_stops = clock_stops + 1;
                stop_time = $time;
                $display("bench: slot clock stopped at %0t ps for %0d ps", $time, pause);
                #(pause);
                due = $realtime;
            end
        end
    end

    // local oscillator, with stops asked for by the Ethernet request list
    reg osc_clk = 1'b0;
    wire osc_stop_toggle;
    integer osc_stop_ps;
    reg osc_stop_seen = 1'b0;
    initial begin : oscillator
        real due;
        #(SLOT_PS / 3);
        if (osc_drift_ppm != 0)
            $display("bench: oscillator drifts by %0d ppm, sine of %0d us", osc_drift_ppm, osc_drift_us);
        due = $realtime;
        forever begin
            osc_clk = 1'b1;
            due = due + (osc_period_ps / 2) / drift_factor(osc_drift_ppm, osc_drift_us);
            #(due - $realtime);
            osc_clk = 1'b0;
            due = due + (osc_period_ps - osc_period_ps / 2) / drift_factor(osc_drift_ppm, osc_drift_us);
            #(due - $realtime);
            if (osc_stop_toggle != osc_stop_seen) begin
                osc_stop_seen = osc_stop_toggle;
                $display("bench: oscillator stopped at %0t ps for %0d ps", $time, osc_stop_ps);
                #(osc_stop_ps);
                due = $realtime;
            end
        end
    end

    // PLL_RIGHT loses lock alone, in the slot of a run at which a clock stop would come
    reg [31:0] pll_losses = 0;
    always @(posedge slot_clk) begin
        if (pll_losses < pll_loss_count && timing.syncs == pll_losses + 1 && timing.slot == RUN_START_SLOT + loss_at)
        begin
            pll_losses = pll_losses + 1;
            // a netlist or the stand-in has no PLL to reach, so the run then waits in vain and fails
`ifndef TOPBENCH_LOOPBACK
`ifndef TOPBENCH_NETLIST
            `TOPBENCH_PLL_RIGHT.unlock_ps = pll_loss_ps;
            `TOPBENCH_PLL_RIGHT.unlock_toggle = !`TOPBENCH_PLL_RIGHT.unlock_toggle;
`endif
`endif
            $display("bench: PLL_RIGHT loses lock at %0t ps for %0d ps", $time, pll_loss_ps);
        end
    end

    // timing source and front ends
    wire tick;
    wire sync_toggle;
    wire [31:0] slot;
    wire train;
    wire [31:0] syncs;
    wire [31:0] training_requests;
    integer sync_edges_left;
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
        .training_requests(training_requests), .sync_edges_left(sync_edges_left), .timing_p(timing_p)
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

    // Count the sequencer's entries to HOLD, after which the output checker watches for cut words.
    // The stand-in and a netlist show none, so there only the stops and listed recoveries count.
    integer hold_entries = 0;
`ifndef TOPBENCH_LOOPBACK
`ifndef TOPBENCH_NETLIST
    localparam logic [2:0] SEQUENCE_HOLD = 3'd0;
    bit in_hold = 1'b1;
    always @(posedge dut.clk_sys) begin
        if (dut.control.sequencer.state == SEQUENCE_HOLD && !in_hold) hold_entries = hold_entries + 1;
        in_hold = dut.control.sequencer.state == SEQUENCE_HOLD;
    end
`endif
`endif

    // output checker; a recovery the Ethernet list causes ends a run like a clock stop
    wire [31:0] stops_and_recoveries = clock_stops + eth_recoveries + pll_losses;
    wire [31:0] runs_planned = loss_count + eth_recoveries_planned + rejoins + pll_loss_count + 1;
    wire done;
    integer passed;
    integer failed;
    output_checker #(.N_LANES(N_OUT_LANES), .RUN_START_SLOT(RUN_START_SLOT),
                     .LATENCY_SLOTS(LATENCY_SLOTS)) out_check (
        .tick(tick), .slot(slot), .run(syncs), .run_toggle(sync_toggle), .clock_stops(stops_and_recoveries),
        .runs_planned(runs_planned), .hold_entries(hold_entries), .lane_level(out_p), .lane_aligned(out_aligned),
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
`elsif TOPBENCH_NETLIST
    // a synthesised netlist has its time-outs fixed at synthesis
    krump_top dut (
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
    wire [3:0] board_resets;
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
    assign board_resets = 4'b0000;
`else
    assign rgmii_txc = board_txc;
    assign rgmii_tx_ctl = board_tx_ctl;
    assign rgmii_txd = board_txd;
`ifdef TOPBENCH_NETLIST
    // the flat netlist keeps no name for the receive reset request, so no list can wait for it
    assign board_resets = {1'b0, `TOPBENCH_RESET_CLK125, `TOPBENCH_RESET_CLK_RX, `TOPBENCH_RESET_SYS};
`else
    assign board_resets = {`TOPBENCH_RESET_RX_REQUEST, `TOPBENCH_RESET_CLK125, `TOPBENCH_RESET_CLK_RX,
                           `TOPBENCH_RESET_SYS};
`endif
`endif

    ethernet_tester #(.RUN_START_SLOT(RUN_START_SLOT)) ethernet (
        .rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
        .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd), .phy_reset_n(phy_reset_n),
        .slot(slot), .syncs(syncs), .sync_edges_left(sync_edges_left), .clock_stops(clock_stops), .stop_time(stop_time),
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

`ifndef TOPBENCH_LOOPBACK
`ifndef TOPBENCH_NETLIST
    // Every copy of the slot timing must equal the master in every clk125 cycle from eight cycles
    // into the first control reset on, when the reset has passed every stage. A copy with the
    // slot counter is compared whole, one without it in its phase, slot start and unit reset.
`define TIMING_WHOLE(copy) {copy.phase, copy.slot_start, copy.slot, copy.unit_reset, copy.sync_seen, \
                            copy.run, copy.run_soon, copy.clear}
`define TIMING_SHORT(copy) {copy.phase, copy.slot_start, copy.unit_reset}
    localparam integer TIMING_WHOLE_COPIES = 8 + 8 + 8 + 4 + 5;   // windows, finders and schedulers, receivers, maps, rest
    localparam integer TIMING_SHORT_COPIES = 12;              // builders and both hand-offs
    wire [24:0] timing_master_whole = `TIMING_WHOLE(dut.timing.master);
    wire [4:0]  timing_master_short = `TIMING_SHORT(dut.timing.master);
    wire [25*TIMING_WHOLE_COPIES-1:0] timing_whole;
    wire [5*TIMING_SHORT_COPIES-1:0]  timing_short;
    for (genvar index = 0; index < 8; index++) begin : timing_copies
        assign timing_whole[25*index +: 25] = `TIMING_WHOLE(dut.window[index].timing);
        assign timing_whole[25*(8 + index) +: 25] = `TIMING_WHOLE(dut.receiver[index].timing);
        if (index < 4) begin : quadrant
            assign timing_whole[25*(16 + index) +: 25] = `TIMING_WHOLE(dut.engine[index].finder_timing);
            assign timing_whole[25*(20 + index) +: 25] = `TIMING_WHOLE(dut.engine[index].scheduler_timing);
            assign timing_short[5*index +: 5] = `TIMING_SHORT(dut.engine[index].builder_timing);
            assign timing_short[5*(4 + index) +: 5] = `TIMING_SHORT(dut.engine[index].to_fit_timing);
            assign timing_short[5*(8 + index) +: 5] = `TIMING_SHORT(dut.engine[index].from_fit_timing);
            assign timing_whole[25*(24 + index) +: 25] = `TIMING_WHOLE(dut.window[2 * index].axial.map_timing);
        end
    end
    assign timing_whole[25*28 +: 125] = {`TIMING_WHOLE(dut.timing_receiver_timing), `TIMING_WHOLE(dut.decide_timing),
                                        `TIMING_WHOLE(dut.sender_timing), `TIMING_WHOLE(dut.event_builder_timing),
                                        `TIMING_WHOLE(dut.control_timing)};

    integer timing_copy_cycles = 0;
    integer timing_copy_mismatches = 0;
    integer timing_since_reset = -1;
    always @(posedge dut.clk125) begin
        if (timing_since_reset < 0 && dut.hold_control_clk125) timing_since_reset = 0;
        else if (timing_since_reset >= 0 && timing_since_reset < 8) timing_since_reset = timing_since_reset + 1;
        if (timing_since_reset >= 8) begin
            timing_copy_cycles = timing_copy_cycles + 1;
            if (timing_whole !== {TIMING_WHOLE_COPIES{timing_master_whole}}
                    || timing_short !== {TIMING_SHORT_COPIES{timing_master_short}}) begin
                timing_copy_mismatches = timing_copy_mismatches + 1;
                if (timing_copy_mismatches <= 5)
                    $display("FAIL %0t ps: a slot-timing copy differs from the master", $time);
            end
        end
    end
`undef TIMING_WHOLE
`undef TIMING_SHORT
`endif
`endif

`ifndef TOPBENCH_LOOPBACK
`ifndef TOPBENCH_NETLIST
    // Count clk_sys cycles from the end of each clk125 reset to the next register access. With
    // +first_access_cycles=N the first access after every reset but the start-up one must come
    // within N cycles, so that a first-access case fails when its request misses the cycle.
    integer release_cycles = 0;
    integer releases = 0;
    integer first_access_limit = 0;
    integer first_access_misses = 0;
    integer first_access_hits = 0;
    bit release_armed = 1'b0;
    initial if (!$value$plusargs("first_access_cycles=%d", first_access_limit)) first_access_limit = 0;
    always @(posedge dut.clk_sys) begin
        if (dut.hold_main_sys) begin
            if (!release_armed) releases = releases + 1;
            release_cycles = 0;
            release_armed = 1'b1;
        end else if (release_armed) begin
            release_cycles = release_cycles + 1;
            if (dut.control.bus_request) begin
                $display("bench: first register access %0d clk_sys cycles after the clk125 reset ended, at %0t ps",
                         release_cycles, $time);
                release_armed = 1'b0;
                if (first_access_limit > 0 && releases > 1) begin
                    if (release_cycles <= first_access_limit) first_access_hits = first_access_hits + 1;
                    else begin
                        first_access_misses = first_access_misses + 1;
                        $display("FAIL %0t ps: first access %0d clk_sys cycles after the clk125 reset ended, %0d allowed",
                                 $time, release_cycles, first_access_limit);
                    end
                end
            end
        end
    end
`endif
`endif

`ifndef TOPBENCH_LOOPBACK
`ifndef TOPBENCH_NETLIST
    // Count clk_rx cycles from the end of each receive reset to the first byte at the receive
    // MAC. With +first_frame_cycles=N the first frame after every receive reset but the start-up
    // one must reach the MAC within N cycles and be stored whole, so that a case whose request
    // misses the first clk_rx cycle out of reset fails.
    integer frame_cycles = 0;
    integer receive_releases = 0;
    integer first_frame_limit = 0;
    integer first_frame_misses = 0;
    integer first_frame_hits = 0;
    bit frame_armed = 1'b0;
    bit frame_watched = 1'b0;
    initial if (!$value$plusargs("first_frame_cycles=%d", first_frame_limit)) first_frame_limit = 0;
    always @(posedge dut.control.network.core.clk_rx) begin
        if (`TOPBENCH_RESET_CLK_RX) begin
            if (!frame_armed) receive_releases = receive_releases + 1;
            if (frame_watched) begin
                first_frame_misses = first_frame_misses + 1;
                $display("FAIL %0t ps: the first frame after the receive reset was cut by the next one", $time);
            end
            frame_cycles = 0;
            frame_armed = 1'b1;
            frame_watched = 1'b0;
        end else if (frame_armed) begin
            frame_cycles = frame_cycles + 1;
            if (dut.control.network.core.rx_valid) begin
                $display("bench: first byte at the receive MAC %0d clk_rx cycles after the receive reset ended, at %0t ps",
                         frame_cycles, $time);
                frame_armed = 1'b0;
                if (first_frame_limit > 0 && receive_releases > 1) begin
                    if (frame_cycles <= first_frame_limit) frame_watched = 1'b1;
                    else begin
                        first_frame_misses = first_frame_misses + 1;
                        $display("FAIL %0t ps: first frame %0d clk_rx cycles after the receive reset ended, %0d allowed",
                                 $time, frame_cycles, first_frame_limit);
                    end
                end
            end
        end else if (frame_watched && (dut.control.network.core.fifo_commit || dut.control.network.core.fifo_discard))
        begin
            frame_watched = 1'b0;
            if (dut.control.network.core.fifo_commit) first_frame_hits = first_frame_hits + 1;
            else begin
                first_frame_misses = first_frame_misses + 1;
                $display("FAIL %0t ps: the first frame after the receive reset was dropped", $time);
            end
        end
    end
`endif
`endif

`ifndef TOPBENCH_LOOPBACK
`ifndef TOPBENCH_NETLIST
    // Candidates of each quadrant: selections into the scheduler and admissions out of it, one
    // per slot, and the fitter's starts with the shortest spacing between two of them.
    localparam integer QUADRANTS = 4;
    localparam integer FIT_INTERVAL = 32;           // clk100 cycles, 320 ns
    integer selections [0:QUADRANTS-1];
    integer admissions [0:QUADRANTS-1];
    integer fit_starts [0:QUADRANTS-1];
    integer fit_gap_min [0:QUADRANTS-1];
    integer fits_at_interval [0:QUADRANTS-1];
    wire [15:0] drop_busy_count [0:QUADRANTS-1];
    wire [15:0] drop_late_count [0:QUADRANTS-1];
    wire [15:0] drop_no_t0_count [0:QUADRANTS-1];
    genvar q;
    generate
        for (q = 0; q < QUADRANTS; q = q + 1) begin : candidates
            reg fit_valid_before = 1'b0;
            integer fit_cycles = 0;
            initial begin
                selections[q] = 0;
                admissions[q] = 0;
                fit_starts[q] = 0;
                fit_gap_min[q] = 0;
                fits_at_interval[q] = 0;
            end
            assign drop_busy_count[q] = dut.engine[q].scheduler.drop_busy;
            assign drop_late_count[q] = dut.engine[q].scheduler.drop_late;
            assign drop_no_t0_count[q] = dut.engine[q].scheduler.drop_no_t0;
            always @(posedge dut.clk125) begin
                if (dut.engine[q].scheduler.slot_start && !dut.engine[q].scheduler.rst125
                        && !dut.engine[q].scheduler.clear) begin
                    if (dut.engine[q].scheduler.sel_valid) selections[q] = selections[q] + 1;
                    if (dut.engine[q].scheduler.cand_valid) admissions[q] = admissions[q] + 1;
                end
            end
            always @(posedge dut.clk100) begin
                fit_cycles = fit_cycles + 1;
                if (dut.engine[q].fit_valid_in && !fit_valid_before) begin
                    if (fit_starts[q] > 0 && (fit_gap_min[q] == 0 || fit_cycles < fit_gap_min[q]))
                        fit_gap_min[q] = fit_cycles;
                    if (fit_starts[q] > 0 && fit_cycles == FIT_INTERVAL)
                        fits_at_interval[q] = fits_at_interval[q] + 1;
                    fit_starts[q] = fit_starts[q] + 1;
                    fit_cycles = 0;
                end
                fit_valid_before = dut.engine[q].fit_valid_in;
            end
        end
    endgenerate

    // compare the counts with the model's, from +expect_counts=NAME in the case folder: one line
    // per quadrant, "selections admitted busy late no_t0"
    function automatic void check_counts(inout integer good, inout integer bad);
        string case_dir;
        string name;
        string line;
        integer file;
        integer quadrant;
        integer want [0:4];
        integer got [0:4];
        integer saturated;
        string count_name [0:4];
        count_name = '{"selections", "admitted", "busy drops", "late drops", "no-t0 drops"};
        if (!$value$plusargs("expect_counts=%s", name)) return;
        void'($value$plusargs("case=%s", case_dir));
        file = $fopen({case_dir, "/", name}, "r");
        if (file == 0) begin
            $display("FAIL cannot open %s/%s", case_dir, name);
            bad = bad + 1;
            return;
        end
        quadrant = 0;
        while ($fgets(line, file) > 0) begin
            if (line.len() == 0 || line.getc(0) == "#") continue;
            if ($sscanf(line, "%d %d %d %d %d", want[0], want[1], want[2], want[3], want[4]) != 5
                    || quadrant >= QUADRANTS) begin
                $display("FAIL bad line in %s: %s", name, line);
                bad = bad + 1;
                break;
            end
            got[0] = selections[quadrant];
            got[1] = admissions[quadrant];
            got[3] = drop_late_count[quadrant];
            got[4] = drop_no_t0_count[quadrant];
            got[2] = got[0] - got[1] - got[3] - got[4];
            for (int k = 0; k < 5; k++) begin
                if (got[k] == want[k]) good = good + 1;
                else begin
                    $display("FAIL quadrant %0d: %s %0d, the model has %0d", quadrant, count_name[k], got[k],
                             want[k]);
                    bad = bad + 1;
                end
            end
            // the busy counter saturates at 65,535; every admission starts the fitter once
            saturated = (want[2] > 65535) ? 65535 : want[2];
            if (drop_busy_count[quadrant] == saturated && fit_starts[quadrant] == admissions[quadrant])
                good = good + 1;
            else begin
                $display("FAIL quadrant %0d: DROP_BUSY counter %0d (expected %0d), %0d fitter starts for %0d admissions",
                         quadrant, drop_busy_count[quadrant], saturated, fit_starts[quadrant], admissions[quadrant]);
                bad = bad + 1;
            end
            if (fit_starts[quadrant] < 2 || fit_gap_min[quadrant] >= FIT_INTERVAL) good = good + 1;
            else begin
                $display("FAIL quadrant %0d: two fitter starts %0d clk100 cycles apart", quadrant,
                         fit_gap_min[quadrant]);
                bad = bad + 1;
            end
            quadrant = quadrant + 1;
        end
        $fclose(file);
        if (quadrant != QUADRANTS) begin
            $display("FAIL %s has %0d quadrant lines", name, quadrant);
            bad = bad + 1;
        end
    endfunction

    // accepts of +expect_accepts=NAME: all taken, and each one built or dropped
    function automatic void check_accepts(inout integer good, inout integer bad);
        string case_dir;
        string name;
        string line;
        integer file;
        integer want;
        integer decided;
        if (!$value$plusargs("expect_accepts=%s", name)) return;
        void'($value$plusargs("case=%s", case_dir));
        file = $fopen({case_dir, "/", name}, "r");
        want = -1;
        if (file != 0) begin
            while ($fgets(line, file) > 0)
                if (line.len() > 0 && line.getc(0) != "#" && $sscanf(line, "%d", want) != 1) want = -1;
            $fclose(file);
        end
        decided = dut.readout_counters[63:32] + dut.readout_counters[95:64] + dut.readout_counters[127:96];
        if (want >= 0 && dut.readout_counters[31:0] == want && decided == want) good = good + 1;
        else begin
            $display("FAIL readout: %0d accepts taken, %0d built or dropped, %s expects %0d",
                     dut.readout_counters[31:0], decided, name, want);
            bad = bad + 1;
        end
    endfunction

    function automatic void report_counts();
        for (int quadrant = 0; quadrant < QUADRANTS; quadrant++)
            $display("bench: quadrant %0d: %0d selections, %0d admitted, %0d fitter starts (%0d of them %0d cycles after the previous, shortest spacing %0d), counters busy %0d late %0d no_t0 %0d",
                     quadrant, selections[quadrant], admissions[quadrant], fit_starts[quadrant],
                     fits_at_interval[quadrant], FIT_INTERVAL, fit_gap_min[quadrant], drop_busy_count[quadrant],
                     drop_late_count[quadrant], drop_no_t0_count[quadrant]);
        $display("bench: readout counters: accepts %0d, built %0d, dropped full %0d, dropped partial %0d",
                 dut.readout_counters[31:0], dut.readout_counters[63:32], dut.readout_counters[95:64],
                 dut.readout_counters[127:96]);
        $display("bench: Ethernet counters: RX_GOOD %0d, RX_BAD_FCS %0d, RX_RUNT %0d, RX_OTHER %0d, RX_OVERFLOW %0d, TX_FRAMES %0d, UDP_BAD %0d, EVENTS_SENT %0d",
                 dut.control.ethernet_counters[31:0], dut.control.ethernet_counters[63:32],
                 dut.control.ethernet_counters[95:64], dut.control.ethernet_counters[127:96],
                 dut.control.ethernet_counters[159:128], dut.control.ethernet_counters[191:160],
                 dut.control.ethernet_counters[223:192], dut.control.ethernet_counters[255:224]);
    endfunction
`endif
`endif

    // progress every millisecond too, for the long start-up of a netlist
    initial forever begin
        #(64'd1000000000);
        $display("bench: %0d us simulated, %0d frames, run %0d", $time / 1000000, out_check.frames_total, syncs);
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
        longint timeout_wide;
        #1;
        if (timeout_us == 0) begin
            timeout_wide = (longint'(runs_planned) * (slots + RUN_START_SLOT + START_UP_SLOTS) * SLOT_PS
                            + longint'(loss_count) * loss_ps + longint'(pll_loss_count) * pll_loss_ps) / 1000000;
            if (timeout_wide <= 0 || timeout_wide > 64'd2147483647) begin
                $display("FAIL the stops asked for give a time-out of %0d us, outside 1 to 2147483647", timeout_wide);
                $display("0 passed, 1 failed");
                $c("std::exit(1);");
            end
            timeout_us = integer'(timeout_wide);
        end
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
`ifndef TOPBENCH_LOOPBACK
`ifndef TOPBENCH_NETLIST
        $display("bench: slot-timing copies compared with the master in %0d clk125 cycles, %0d differ",
                 timing_copy_cycles, timing_copy_mismatches);
        if (timing_copy_cycles > 0 && timing_copy_mismatches == 0) total_passed = total_passed + 1;
        else total_failed = total_failed + 1;
`endif
`endif
`ifndef TOPBENCH_LOOPBACK
`ifndef TOPBENCH_NETLIST
        report_counts();
        if (first_access_limit > 0) begin
            if (first_access_hits > 0 && first_access_misses == 0) total_passed = total_passed + 1;
            else begin
                if (first_access_hits == 0) $display("FAIL no first access after a clk125 reset was checked");
                total_failed = total_failed + 1;
            end
        end
        if (first_frame_limit > 0) begin
            if (first_frame_hits > 0 && first_frame_misses == 0 && !frame_watched) total_passed = total_passed + 1;
            else begin
                if (first_frame_hits == 0) $display("FAIL no first frame after a receive reset was stored");
                total_failed = total_failed + 1;
            end
        end
        check_counts(total_passed, total_failed);
        check_accepts(total_passed, total_failed);
`endif
`endif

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
        $display("bench: %s", out_check.window_summary());
        $display("%0d passed, %0d failed", total_passed, total_failed);
        // leave directly, so that the summary stays the last line of the log
`ifdef TOPBENCH_COVERAGE
        // std::exit skips the end of main, where the coverage file would be written
        $c("Verilated::threadContextp()->coveragep()->write();");
`endif
        if (total_failed != 0) $c("std::exit(1);");
        $c("std::exit(0);");
        $finish;
    end
endmodule
`default_nettype wire
