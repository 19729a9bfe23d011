// Control unit bench
`timescale 1ns/1ps
`default_nettype none

module tb_ctrl;
    `include "unit_bench.svh"

    localparam realtime SLOT = 40.0;
    localparam realtime SLOT_EDGE = 100.0;   // first slot edge
    localparam int RUN_SLOT = 1024;

    // ------------------------------------------------------------------
    // Slot reference and clocks
    // ------------------------------------------------------------------
    // slot_ref is high from 10 to 30 ns of every slot
    logic slot_ref = 1'b0;
    initial begin
        #(SLOT_EDGE + 10.0);
        forever begin
            slot_ref = 1'b1;
            #20.0 slot_ref = 1'b0;
            #20.0;
        end
    end

    // clk125 at the first CLKDIVF phase (rises at the slot edge) and at the second (4 ns later)
    logic clk125_first = 1'b0;
    logic clk125_second = 1'b0;
    initial begin
        #(SLOT_EDGE - 8.0);
        forever begin
            clk125_first = 1'b1;
            #4.0 clk125_first = 1'b0;
            #4.0;
        end
    end
    initial begin
        #(SLOT_EDGE - 4.0);
        forever begin
            clk125_second = 1'b1;
            #4.0 clk125_second = 1'b0;
            #4.0;
        end
    end

    // ------------------------------------------------------------------
    // Phase check at both CLKDIVF phases
    // ------------------------------------------------------------------
    logic        reset_first = 1'b1;
    logic        start_first = 1'b0;
    logic        sync_load = 1'b0;
    logic        armed = 1'b0;
    wire         align_first;
    wire  [2:0]  phase_first;
    wire         slot_start_first;
    wire  [15:0] slot_first;
    wire         toggle_first;
    wire         sync_seen_first;
    wire         run_first;
    wire         done_first;
    wire         good_first;

    slot_timing timing_first (
        .clk125(clk125_first), .reset(reset_first), .align(align_first),
        .sync_load(sync_load), .armed_clk125(armed),
        .phase(phase_first), .slot_start(slot_start_first), .slot(slot_first),
        .slot_toggle(toggle_first), .sync_seen(sync_seen_first), .run(run_first));

    clkdiv_phase_check check_first (
        .clk125(clk125_first), .reset(reset_first), .slot_ref(slot_ref),
        .start_clk125(start_first), .align(align_first),
        .done_clk125(done_first), .good_clk125(good_first));

    logic        reset_second = 1'b1;
    logic        start_second = 1'b0;
    wire         align_second;
    wire  [2:0]  phase_second;
    wire         done_second;
    wire         good_second;

    slot_timing timing_second (
        .clk125(clk125_second), .reset(reset_second), .align(align_second),
        .sync_load(1'b0), .armed_clk125(1'b0),
        .phase(phase_second), .slot_start(), .slot(), .slot_toggle(), .sync_seen(), .run());

    clkdiv_phase_check check_second (
        .clk125(clk125_second), .reset(reset_second), .slot_ref(slot_ref),
        .start_clk125(start_second), .align(align_second),
        .done_clk125(done_second), .good_clk125(good_second));

    // phase 0 must be the cycle that starts at a slot edge
    bit check_slot_edges = 0;
    always @(posedge clk125_first) begin
        if (check_slot_edges) begin
            realtime since_edge;
            since_edge = $realtime - SLOT_EDGE;
            since_edge = since_edge - SLOT * $floor(since_edge / SLOT);
            #0.1;
            `CHECK("phase 0 at the slot edge", phase_first == 3'd0,
                   since_edge < 0.01 || since_edge > SLOT - 0.01)
        end
    end

    task automatic wait_cycles_first(input int cycles);
        repeat (cycles) @(posedge clk125_first);
    endtask

    task automatic test_phase_check();
        int waited;
        $display("tb_ctrl: CLKDIVF phase check at both phases");
        wait_cycles_first(4);
        reset_first = 1'b0;
        reset_second = 1'b0;
        wait_cycles_first(3);
        start_first = 1'b1;
        start_second = 1'b1;
        waited = 0;
        while (!(done_first && done_second) && waited < 60 * 5) begin
            wait_cycles_first(1);
            waited++;
        end
        if (!(done_first && done_second)) bench_error("phase check did not finish in 60 slots");
        `CHECK("first phase judged good", good_first, 1'b1)
        `CHECK("second phase judged bad", good_second, 1'b0)
        check_slot_edges = 1;
        wait_cycles_first(5 * 20);
        check_slot_edges = 0;
        start_second = 1'b0;
        wait_cycles_first(2);
        `CHECK("verdict cleared when start drops", done_second, 1'b0)
    endtask

    // ------------------------------------------------------------------
    // Sync load and run at slot 1024
    // ------------------------------------------------------------------
    task automatic test_sync_and_run();
        int slot_after;
        $display("tb_ctrl: sync load and run at slot %0d", RUN_SLOT);
        armed = 1'b1;
        wait_cycles_first(5);
        `CHECK("no run before the sync", run_first, 1'b0)
        // the timing receiver holds sync_load through one slot, from phase 0
        do begin
            wait_cycles_first(1);
            #0.1;
        end while (phase_first != 3'd0);
        sync_load = 1'b1;
        wait_cycles_first(5);
        #0.1;
        sync_load = 1'b0;
        slot_after = slot_first;
        `CHECK("slot after the sync slot is L_RX + 1", slot_after, 6)
        `CHECK("sync seen", sync_seen_first, 1'b1)
        // run must rise exactly at phase 0 of slot 1024
        while (!(slot_first == 16'(RUN_SLOT - 1) && phase_first == 3'd4)) begin
            wait_cycles_first(1);
            #0.1;
            if (run_first) break;
        end
        `CHECK("no run before slot 1024", run_first, 1'b0)
        wait_cycles_first(1);
        #0.1;
        `CHECK("run at phase 0 of slot 1024", {run_first, slot_first, phase_first},
               {1'b1, 16'(RUN_SLOT), 3'd0})
        // armed reaches the slot timing through its three stages
        armed = 1'b0;
        wait_cycles_first(5);
        `CHECK("run cleared when disarmed", run_first, 1'b0)
    endtask

    // ------------------------------------------------------------------
    // clk100 slot phase
    // ------------------------------------------------------------------
    // Every unit has its own clk100, rising SKEWS[k] after each slot edge plus 10 ns steps;
    // the toggle comes from timing_first. The jitter units' clk100 rises 0.2 ns after the
    // toggle and the toggle reaches each of them 0 to 0.4 ns late at random, so their
    // synchronisers take the early or the late outcome from slot to slot (design review
    // DR-10). The last unit sees a toggle that drifts after the find.
    localparam int FIXED_UNITS = 5;
    localparam int JITTER_UNITS = 8;
    localparam int UNITS100 = FIXED_UNITS + JITTER_UNITS + 1;
    localparam realtime FIXED_SKEWS [FIXED_UNITS] = '{0.5, 3.0, 5.9, 7.8, 9.9};
    localparam realtime JITTER_SKEW = 0.2;
    localparam realtime BAD_SKEW = 2.0;
    localparam int BAD_UNIT = UNITS100 - 1;

    function automatic realtime skew_of(input int unit);
        if (unit < FIXED_UNITS) return FIXED_SKEWS[unit];
        if (unit == BAD_UNIT) return BAD_SKEW;
        return JITTER_SKEW;
    endfunction

    int late_outcomes = 0;
    int early_outcomes = 0;

    logic                 reset100 = 1'b1;
    logic                 find100 = 1'b0;
    logic                 bad_toggle = 1'b0;
    wire [UNITS100-1:0]   found100;
    wire [UNITS100-1:0]   error_seen100;
    wire [15:0]           errors100 [UNITS100];

    // the bad toggle follows the slot toggle through the find, then runs at 45 ns
    logic drift = 1'b0;
    always @(toggle_first) if (!drift) bad_toggle = toggle_first;
    initial begin
        wait (drift);
        forever #45.0 bad_toggle = ~bad_toggle;
    end

    for (genvar unit = 0; unit < UNITS100; unit++) begin : clk100_unit
        logic clk100 = 1'b0;
        initial begin
            #(SLOT_EDGE + skew_of(unit) - 10.0);
            forever begin
                clk100 = 1'b1;
                #5.0 clk100 = 1'b0;
                #5.0;
            end
        end

        logic jittered_toggle = 1'b0;
        always @(toggle_first) begin
            realtime delay;
            delay = $urandom_range(0, 400) / 1000.0;
            if (delay > JITTER_SKEW) late_outcomes++;
            else early_outcomes++;
            jittered_toggle <= #(delay) toggle_first;
        end

        wire [1:0] phase;
        wire [7:0] phase_copies;
        bit copies_differ = 0;
        always @(posedge clk100) if (phase_copies !== {4{phase}}) copies_differ = 1;

        clk100_slot_phase dut (
            .clk100(clk100), .reset(reset100),
            .slot_toggle_clk125(unit == BAD_UNIT ? bad_toggle
                                : unit >= FIXED_UNITS ? jittered_toggle : toggle_first),
            .find_clk100(find100), .phase100(phase), .phase100_copy(phase_copies), .slot_start100(),
            .found_clk100(found100[unit]), .error_count(errors100[unit]),
            .error_seen(error_seen100[unit]));
    end

    task automatic start_clk100();
        $display("tb_ctrl: clk100 slot phase at %0d skews, %0d with random outcomes, a drifting toggle",
                 FIXED_UNITS, JITTER_UNITS);
        reset100 = 1'b0;
        wait_cycles_first(3);
        find100 = 1'b1;
    endtask

    function automatic bit copies_differ_any();
        bit differ = 0;
        differ |= clk100_unit[0].copies_differ;
        differ |= clk100_unit[FIXED_UNITS].copies_differ;
        differ |= clk100_unit[BAD_UNIT].copies_differ;
        return differ;
    endfunction

    task automatic drift_toggle();
        drift = 1'b1;
    endtask

    task automatic check_clk100();
        `CHECK("jitter units saw both outcomes", late_outcomes > 100 && early_outcomes > 100, 1'b1)
        `CHECK("engine phase copies equal the phase", copies_differ_any(), 1'b0)
        for (int unit = 0; unit < UNITS100; unit++) begin
            `CHECK($sformatf("clk100 phase found, unit %0d", unit), found100[unit], 1'b1)
            if (unit == BAD_UNIT) begin
                `CHECK("drifting toggle flagged", error_seen100[unit], 1'b1)
                `CHECK("drifting toggle counted", errors100[unit] > 16'd5, 1'b1)
            end else begin
                `CHECK($sformatf("no clk100 phase error, unit %0d, skew %0.1f ns", unit, skew_of(unit)),
                       {error_seen100[unit], errors100[unit]}, 17'd0)
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Clock monitor
    // ------------------------------------------------------------------
    localparam int T_LOST = 20;
    localparam int T_STABLE = 300;
    logic clk_sys = 1'b0;
    always #4.1 clk_sys = ~clk_sys;    // not a multiple of the slot clock period

    logic slot_clk = 1'b0;
    logic slot_clk_running = 1'b1;
    always begin
        #20.0;
        if (slot_clk_running) slot_clk = ~slot_clk;
    end

    logic reset_sys = 1'b1;
    logic restart_monitor = 1'b0;
    wire  present;
    wire  loss_event;
    wire  [15:0] loss_count;

    clock_monitor monitor (
        .clk_sys(clk_sys), .reset(reset_sys), .restart_sys(restart_monitor),
        .slot_clk(slot_clk), .pll_locked_sys(1'b1), .expect_lock_sys(1'b0),
        .timing_lock_sys(1'b1), .expect_timing_sys(1'b0), .recovering_sys(1'b1),
        .t_lost(32'(T_LOST)), .t_stable(32'(T_STABLE)),
        .present(present), .loss_event(loss_event), .loss_count(loss_count));

    task automatic test_monitor();
        int cycles;
        bit loss_seen;
        $display("tb_ctrl: clock monitor");
        repeat (3) @(posedge clk_sys);
        reset_sys = 1'b0;
        cycles = 0;
        loss_seen = 0;
        while (!present && cycles < 2 * T_STABLE) begin
            @(posedge clk_sys);
            loss_seen |= loss_event;
            cycles++;
        end
        `CHECK("present after T_STABLE of regular edges", present, 1'b1)
        `CHECK("present not before T_STABLE", cycles >= T_STABLE, 1'b1)
        `CHECK("no loss event on a running clock", loss_seen, 1'b0)
        `CHECK("LOSS_COUNT zero on a running clock", loss_count, 16'd0)
        slot_clk_running = 1'b0;
        cycles = 0;
        while (!loss_event && cycles < 20) begin
            @(posedge clk_sys);
            cycles++;
        end
        `CHECK("loss event within 20 cycles of a stopped clock", loss_event, 1'b1)
        repeat (T_LOST + 20) @(posedge clk_sys);
        `CHECK("lost after T_LOST", present, 1'b0)
        `CHECK("LOSS_COUNT one per stop", loss_count, 16'd1)
        slot_clk_running = 1'b1;
        repeat (T_STABLE / 2) @(posedge clk_sys);
        `CHECK("not present before T_STABLE", present, 1'b0)
        repeat (T_STABLE) @(posedge clk_sys);
        `CHECK("present again", present, 1'b1)
    endtask

    // ------------------------------------------------------------------
    // Recovery sequencer against a responding environment
    // ------------------------------------------------------------------
    logic       reset_sequencer = 1'b1;
    logic       force_recovery = 1'b0;
    logic       clock_present = 1'b0;
    logic       sequencer_loss = 1'b0;
    logic       pll_locked = 1'b0;
    logic       check_done = 1'b0;
    logic       check_good = 1'b0;
    logic       phase_found = 1'b0;
    logic       lanes_aligned = 1'b0;
    logic       sync_seen = 1'b0;
    logic       run_reached = 1'b0;
    logic       sync_lost = 1'b0;
    wire        pll_reset;
    wire        eclk_stop;
    wire        clkdiv_reset;
    wire        hold_control;
    wire        hold_links;
    wire        hold_main;
    wire        check_start;
    wire        find_phase;
    wire        train;
    wire        train_req;
    wire        sync_req;
    wire        sequence_armed;
    wire [2:0]  state;
    wire        restart;
    wire [7:0]  retries;

    localparam int ECLK_STEP = 4;
    localparam int SYNC_TIMEOUT = 2000;
    localparam int HOLD_PORT_TIMEOUT = 64;
    localparam int HOLD_SLACK = 2;          // cycles the clock stop may trail its condition

    // register ports: both show their reset seen port_delay cycles after the hold, or never
    int  port_delay = 12;
    int  held_for = 0;
    logic ports_held = 1'b0;
    always @(posedge clk_sys) begin
        held_for <= hold_main ? held_for + 1 : 0;
        ports_held <= hold_main && port_delay >= 0 && held_for >= port_delay;
    end

    recovery_sequencer #(.PLL_RESET_CYCLES(8), .ECLK_STEP_CYCLES(ECLK_STEP), .STATE_TIMEOUT(5000),
                         .SYNC_TIMEOUT(SYNC_TIMEOUT), .HOLD_PORT_TIMEOUT(HOLD_PORT_TIMEOUT)) sequencer (
        .clk_sys(clk_sys), .reset(reset_sequencer), .force_recovery(force_recovery),
        .ports_held_sys(ports_held),
        .clock_present(clock_present), .loss_event(sequencer_loss),
        .pll_locked_sys(pll_locked), .check_done_sys(check_done), .check_good_sys(check_good),
        .phase_found_sys(phase_found), .lanes_aligned_sys(lanes_aligned),
        .sync_seen_sys(sync_seen), .run_sys(run_reached),
        .pll_reset(pll_reset), .eclk_stop(eclk_stop), .clkdiv_reset(clkdiv_reset),
        .hold_control_sys(hold_control), .hold_links_sys(hold_links), .hold_main_sys(hold_main),
        .check_start_sys(check_start), .find_phase_sys(find_phase), .train_sys(train),
        .train_req_sys(train_req), .sync_req_sys(sync_req), .armed_sys(sequence_armed),
        .state(state), .restart_monitor(restart), .check_retries(retries));

    // environment: every answer comes some cycles after its request; first phase check fails
    int check_attempts = 0;
    int lock_delay = 0;
    always @(posedge clk_sys) begin
        lock_delay <= pll_reset ? 0 : lock_delay + 1;
        pll_locked <= !pll_reset && lock_delay > 30;
        if (!check_start) begin
            check_done <= 1'b0;
        end else if (!check_done) begin
            check_done <= 1'b1;
            check_good <= check_attempts > 0;
            check_attempts <= check_attempts + 1;
        end
        phase_found <= find_phase;
        lanes_aligned <= train;
        sync_seen <= (sync_req && !sync_lost) || (sync_seen && sequence_armed);
        run_reached <= sequence_armed && sync_seen && !sync_req;
    end

    // check the clk125 control reset against the clock steps
    int  held_running = 0;
    int  checks_after_reset = 0;
    int  checks_started = 0;
    int  checks_still_held = 0;
    int  stopped_not_held = 0;
    logic check_start_previous = 1'b0;
    always @(posedge clk_sys) begin
        if (!reset_sequencer) begin
            check_start_previous <= check_start;
            if (eclk_stop || clkdiv_reset) held_running <= 0;
            else if (hold_control) held_running <= held_running + 1;
            if ((eclk_stop || clkdiv_reset) && !hold_control) stopped_not_held++;
            if (check_start && !check_start_previous) begin
                checks_started++;
                if (held_running >= ECLK_STEP) checks_after_reset++;
                if (hold_control) checks_still_held++;
            end
        end
    end

    // HOLD order (7.2): from an entry with clk125 running, ECLKSYNCB stop, CLKDIVF reset and the
    // clk125 control reset wait until both ports show their reset seen, or HOLD_PORT_TIMEOUT
    // cycles in HOLD, and HOLD is left no earlier. Sample n is the n-th cycle since the entry;
    // the sequencer can answer a port level seen in sample n from sample n + 1 on.
    int  hold_sample = -1;
    int  ports_seen_at = -1;
    int  clocks_stopped_at = -1;
    int  hold_left_at = -1;
    bit  hold_watched = 0;
    int  hold_entries_watched = 0;
    int  hold_stop_sample [$];
    int  hold_left_sample [$];
    int  hold_ports_sample [$];
    logic [2:0] state_before = 3'd0;
    logic clocks_running_before = 1'b0;

    function automatic int hold_condition_sample();
        if (ports_seen_at >= 0 && ports_seen_at + 1 < HOLD_PORT_TIMEOUT) return ports_seen_at + 1;
        return HOLD_PORT_TIMEOUT;
    endfunction

    // The time-out may count from either end of its first cycle, so it gets one cycle early.
    function automatic int hold_earliest_sample();
        return hold_condition_sample() - (ports_seen_at < 0 ? 1 : 0);
    endfunction

    always @(posedge clk_sys) begin
        if (reset_sequencer) begin
            hold_watched = 0;
        end else begin
            bit stop_any;
            bit stop_all;
            stop_any = eclk_stop || clkdiv_reset || hold_control;
            stop_all = eclk_stop && clkdiv_reset && hold_control;
            if (state == 3'd0 && state_before != 3'd0 && clocks_running_before) begin
                if (hold_watched) bench_error("HOLD entered again before clk125 was stopped");
                hold_watched = 1;
                hold_sample = 0;
                ports_seen_at = -1;
                clocks_stopped_at = -1;
                hold_left_at = -1;
                hold_entries_watched++;
            end else if (hold_watched)
                hold_sample++;
            if (hold_watched) begin
                // the unit resets may trail the state by the one cycle of a registered output
                if (hold_sample == 1)
                    `CHECK("unit resets requested at the entry to HOLD", {hold_main, hold_links}, 2'b11)
                if (state != 3'd0 && hold_left_at < 0) begin
                    hold_left_at = hold_sample;
                    if (hold_sample < hold_earliest_sample())
                        bench_error($sformatf("HOLD left in cycle %0d, ports seen in %0d, time-out %0d",
                                              hold_sample, ports_seen_at, HOLD_PORT_TIMEOUT));
                    else bench_passed++;
                end
                if (stop_any) begin
                    clocks_stopped_at = hold_sample;
                    if (hold_sample < hold_earliest_sample())
                        bench_error($sformatf("clk125 stopped in cycle %0d of HOLD, ports seen in %0d, time-out %0d",
                                              hold_sample, ports_seen_at, HOLD_PORT_TIMEOUT));
                    else bench_passed++;
                    `CHECK("ECLKSYNCB stop, CLKDIVF reset and clk125 control reset together", stop_all, 1'b1)
                    `CHECK("clk125 stopped by the first cycle after HOLD", hold_left_at < 0 || hold_left_at >= hold_sample, 1'b1)
                    hold_stop_sample.push_back(clocks_stopped_at);
                    hold_left_sample.push_back(hold_left_at);
                    hold_ports_sample.push_back(ports_seen_at);
                    hold_watched = 0;
                end else if (hold_sample > hold_condition_sample() + HOLD_SLACK) begin
                    bench_error($sformatf("clk125 still running in cycle %0d of HOLD, ports seen in %0d",
                                          hold_sample, ports_seen_at));
                    hold_watched = 0;
                end
                if (hold_watched && ports_held && ports_seen_at < 0 && state == 3'd0) ports_seen_at = hold_sample;
            end
            state_before = state;
            clocks_running_before = !(eclk_stop || clkdiv_reset);
        end
    end

    task automatic run_until(input logic [2:0] target, input int limit);
        int cycles;
        cycles = 0;
        while (state != target && cycles < limit) begin
            @(posedge clk_sys);
            cycles++;
        end
        `CHECK($sformatf("state %0d reached", target), state, target)
    endtask

    // loss events and forced recoveries from RUN with the ports held after 0 to 80 cycles, or never
    task automatic test_hold_order();
        int delays [$] = '{0, 1, 5, 12, 30, 61, 62, 63, 64, 65, 80, -1};
        $display("tb_ctrl: HOLD order against the register ports");
        foreach (delays[index]) begin
            for (int forced = 0; forced < 2; forced++) begin
                int stop;
                int left;
                int seen;
                int expected_stop;
                port_delay = delays[index];
                run_until(3'd7, 20000);
                #1.0;
                if (forced != 0) force_recovery = 1'b1;
                else sequencer_loss = 1'b1;
                @(posedge clk_sys);
                #1.0;
                force_recovery = 1'b0;
                sequencer_loss = 1'b0;
                run_until(3'd1, 2000);
                @(posedge clk_sys);
                #0.1;
                stop = hold_stop_sample.size() > 0 ? hold_stop_sample[$] : -1;
                left = hold_left_sample.size() > 0 ? hold_left_sample[$] : -1;
                seen = hold_ports_sample.size() > 0 ? hold_ports_sample[$] : -1;
                expected_stop = (seen >= 0 && seen + 1 < HOLD_PORT_TIMEOUT) ? seen + 1 : HOLD_PORT_TIMEOUT;
                $display("tb_ctrl: %s, ports after %0d cycles: seen in HOLD cycle %0d, clk125 stopped in %0d, HOLD left in %0d",
                         forced ? "CONTROL bit 0" : "loss event", port_delay, seen, stop, left);
                `CHECK($sformatf("port delay %0d: clk125 stopped within %0d cycles of its condition", port_delay, HOLD_SLACK),
                       stop >= expected_stop - 1 && stop <= expected_stop + HOLD_SLACK, 1'b1)
                `CHECK($sformatf("port delay %0d: HOLD left with the stop or after it", port_delay), left >= stop, 1'b1)
            end
        end
        port_delay = 12;
        run_until(3'd7, 20000);
    endtask

    task automatic test_sequencer();
        int order[$];
        int cycles;
        $display("tb_ctrl: recovery sequencer");
        repeat (3) @(posedge clk_sys);
        reset_sequencer = 1'b0;
        clock_present = 1'b1;
        cycles = 0;
        order.push_back(state);
        while (state != 3'd7 && cycles < 20000) begin
            @(posedge clk_sys);
            cycles++;
            if (state != order[$]) order.push_back(state);
        end
        `CHECK("states in order HOLD PLL ECLK PHASE TRAIN SYNC FLUSH RUN", order.size(), 8)
        for (int index = 0; index < order.size() && index < 8; index++)
            `CHECK("state order", order[index], index)
        `CHECK("one CLKDIVF retry", retries, 8'd1)
        `CHECK("phase checks started", checks_started, 2)
        `CHECK("phase checks after a clk125 control reset with clk125 running", checks_after_reset, 2)
        `CHECK("clk125 control reset released as the check starts", checks_still_held, 0)
        `CHECK("clk125 stopped with its control logic not held", stopped_not_held, 0)
        @(posedge clk_sys);
        #0.1;
        `CHECK("run outputs", {pll_reset, eclk_stop, clkdiv_reset, hold_control, hold_links,
                               hold_main, train_req, sync_req, sequence_armed},
               {8'b0000_0000, 1'b1})
        // drive between edges, so the sequencer samples the loss exactly once
        #1.0 sequencer_loss = 1'b1;
        @(posedge clk_sys);
        #1.0 sequencer_loss = 1'b0;
        `CHECK("loss event returns to HOLD", state, 3'd0)
        repeat (2) @(posedge clk_sys);
        #0.1;
        `CHECK("HOLD outputs at once", {hold_links, hold_main, train_req}, 3'b111)
        `CHECK("clk125 kept running until the ports are held", {eclk_stop, clkdiv_reset, hold_control}, 3'b000)
        repeat (port_delay + 4) @(posedge clk_sys);
        #0.1;
        `CHECK("HOLD outputs once the ports are held", {pll_reset, eclk_stop, clkdiv_reset, hold_control, hold_links,
                                                        hold_main, train_req},
               7'b111_1111)

        // a sync word lost: SYNC times out, the board retrains once and runs
        $display("tb_ctrl: sync lost");
        sync_lost = 1'b1;
        cycles = 0;
        while (state != 3'd5 && cycles < 20000) begin
            @(posedge clk_sys);
            cycles++;
        end
        `CHECK("sync lost: SYNC reached", state, 3'd5)
        cycles = 0;
        while (state == 3'd5 && cycles < 20000) begin
            @(posedge clk_sys);
            cycles++;
        end
        `CHECK("sync lost: cycles in SYNC", cycles, SYNC_TIMEOUT + 1)
        `CHECK("sync lost: recovery from HOLD", state, 3'd0)
        sync_lost = 1'b0;
        cycles = 0;
        while (state != 3'd7 && cycles < 20000) begin
            @(posedge clk_sys);
            cycles++;
        end
        `CHECK("sync after the recovery: run reached", state, 3'd7)
    endtask

    // ------------------------------------------------------------------
    initial begin
        test_phase_check();
        start_clk100();
        wait_cycles_first(5 * 40);
        drift_toggle();
        test_sync_and_run();
        check_clk100();
        test_monitor();
        test_sequencer();
        test_hold_order();
        `CHECK("HOLD entries from a running clk125 watched", hold_entries_watched >= 26, 1'b1)
        bench_finish();
    end

    initial begin
        #5ms;
        bench_error("time-out");
        bench_finish();
    end
endmodule

`default_nettype wire
