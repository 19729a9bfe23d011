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
    wire        link_stop;
    wire        link_quiet;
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
    localparam int STATE_TIMEOUT = 5000;
    localparam int HOLD_PORT_TIMEOUT = 64;
    localparam int LINK_STOP_MINIMUM = 16;
    localparam int HOLD_SLACK = 2;          // cycles the clock stop may trail its condition
    localparam logic [2:0] HOLD = 3'd0, PLL = 3'd1, ECLK = 3'd2, PHASE = 3'd3, TRAIN = 3'd4, RUN = 3'd7;

    // register ports: both show their reset seen port_delay cycles after the hold, or never
    int  port_delay = 12;
    int  held_for = 0;
    logic ports_held = 1'b0;
    always @(posedge clk_sys) begin
        held_for <= hold_main ? held_for + 1 : 0;
        ports_held <= hold_main && port_delay >= 0 && held_for >= port_delay;
    end

    recovery_sequencer #(.PLL_RESET_CYCLES(8), .ECLK_STEP_CYCLES(ECLK_STEP), .STATE_TIMEOUT(STATE_TIMEOUT),
                         .SYNC_TIMEOUT(SYNC_TIMEOUT), .HOLD_PORT_TIMEOUT(HOLD_PORT_TIMEOUT),
                         .LINK_STOP_MINIMUM(LINK_STOP_MINIMUM)) sequencer (
        .clk_sys(clk_sys), .reset(reset_sequencer), .force_recovery(force_recovery),
        .units_held_sys(ports_held), .link_quiet_sys(link_quiet),
        .clock_present(clock_present), .loss_event(sequencer_loss),
        .pll_locked_sys(pll_locked), .check_done_sys(check_done), .check_good_sys(check_good),
        .phase_found_sys(phase_found), .lanes_aligned_sys(lanes_aligned),
        .sync_seen_sys(sync_seen), .run_sys(run_reached),
        .pll_reset(pll_reset), .eclk_stop(eclk_stop), .clkdiv_reset(clkdiv_reset), .link_stop_sys(link_stop),
        .hold_control_sys(hold_control), .hold_links_sys(hold_links), .hold_main_sys(hold_main),
        .check_start_sys(check_start), .find_phase_sys(find_phase), .train_sys(train),
        .train_req_sys(train_req), .sync_req_sys(sync_req), .armed_sys(sequence_armed),
        .state(state), .restart_monitor(restart), .check_retries(retries));

    // Output link on a clk125 of its own, gated by the clock stops. link_alive = 0 stands for a
    // clk125 that stopped with the slot clock, so the link cannot answer. A half period of 5 ns
    // is clk125 with the VCO of PLL_SLOT at 400 MHz, the bottom of its range.
    logic link_alive = 1'b1;
    realtime link_half_period = 4.0;
    logic link_clk125 = 1'b0;
    always #(link_half_period) link_clk125 = ~link_clk125;
    wire  link_running, link_lanes_low, link_answered;
    int   link_words_cut, link_words_frozen, link_stops_whole;

    out_link_stop_model link (
        .clk125(link_clk125), .clk_sys(clk_sys), .clock_alive(link_alive),
        .pll_reset(pll_reset), .eclk_stop(eclk_stop), .clkdiv_reset(clkdiv_reset),
        .hold_control_sys(hold_control), .link_stop_sys(link_stop), .link_quiet_sys(link_quiet),
        .clock_running(link_running), .lanes_low(link_lanes_low), .answered(link_answered),
        .words_cut(link_words_cut), .words_frozen(link_words_frozen), .stops_whole(link_stops_whole));

    // environment: every answer comes some cycles after its request; first phase check fails
    int  check_attempts = 0;
    int  lock_delay = 0;
    int  verdict_delays [$];         // cycles from the check start to the verdict, per attempt
    bit  verdicts [$];               // good of the next attempts
    int  good_lag = 0;               // cycles good reaches clk_sys after done, -1 one before
    int  checks_unanswered = 0;      // next attempts without a verdict: the ECLK time-out
    int  checks_link_silent = 0;     // next attempts in which clk125 of the link stops
    int  phases_unfound = 0;         // next PHASE entries without a clk100 phase: the PHASE time-out
    bit  verdict_withheld = 0;
    bit  phase_withheld = 0;
    bit  link_silence = 0;
    bit  link_revive = 0;
    int  verdict_age = 0;
    int  verdict_delay = 0;
    bit  verdict_good = 0;
    logic [2:0] state_seen = 3'd0;
    always @(posedge clk_sys) begin
        int done_at;
        int good_at;
        lock_delay <= pll_reset ? 0 : lock_delay + 1;
        pll_locked <= !pll_reset && lock_delay > 30;
        if (!check_start) begin
            check_done <= 1'b0;
            check_good <= 1'b0;
            verdict_age <= 0;
        end else begin
            if (verdict_age == 0) begin
                verdict_delay = verdict_delays.size() > 0 ? verdict_delays.pop_front() : 0;
                verdict_withheld = checks_unanswered > 0;
                if (verdict_withheld) checks_unanswered--;
                else begin
                    verdict_good = verdicts.size() > 0 ? verdicts.pop_front() : check_attempts > 0;
                    check_attempts <= check_attempts + 1;
                end
                if (checks_link_silent > 0) begin
                    checks_link_silent--;
                    link_silence = 1'b1;
                end
            end
            done_at = verdict_delay + (good_lag < 0 ? -good_lag : 0);
            good_at = verdict_delay + (good_lag > 0 ? good_lag : 0);
            if (!verdict_withheld && verdict_age == done_at) check_done <= 1'b1;
            if (!verdict_withheld && verdict_age == good_at) check_good <= verdict_good;
            verdict_age <= verdict_age + 1;
        end
        // stop the link's clk125 once it sends, so that its quiet flag stays 0
        if (link_silence && !link_quiet) begin
            link_alive = 1'b0;
            link_silence = 1'b0;
            link_revive = 1'b1;
        end
        if (link_revive && state == ECLK && clkdiv_reset) begin
            link_alive = 1'b1;
            link_revive = 1'b0;
        end
        if (state == PHASE && state_seen != PHASE) begin
            phase_withheld = phases_unfound > 0;
            if (phase_withheld) phases_unfound--;
        end
        state_seen = state;
        phase_found <= find_phase && !(state == PHASE && phase_withheld);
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

    // Clock stops against the output link (7.2). Each of PLL reset, ECLKSYNCB stop, CLKDIVF
    // reset and clk125 control reset rises only while link_stop is asked, once the link has
    // answered this request with its lanes low, and no earlier than LINK_STOP_MINIMUM cycles
    // into it. A link that cannot answer is given up after HOLD_PORT_TIMEOUT cycles.
    int  link_stop_age = 0;          // cycles link_stop was high before the sampled one
    bit  link_alive_at_request = 1;
    bit  quiet_in_request = 0;
    int  stops_flag_stuck = 0;
    bit  stop_checks_armed = 0;
    int  stale_requests = 0;         // requests met by a quiet flag left from a word in flight
    int  stops_answered = 0;
    int  stops_timed_out = 0;
    logic [3:0] clocks_before = 4'b1111;

    always @(posedge clk_sys) link_stop_age <= link_stop ? link_stop_age + 1 : 0;

    task automatic check_stop_rise(input string name);
        `CHECK($sformatf("%s rises with the link stop asked, state %0d", name, state), link_stop, 1'b1)
        if (link_stop && link_alive_at_request && link_alive) begin
            `CHECK($sformatf("%s after the link answered quiet, state %0d", name, state),
                   link_answered && link_lanes_low, 1'b1)
            `CHECK($sformatf("%s no earlier than %0d cycles into the stop request, state %0d (%0d)",
                             name, LINK_STOP_MINIMUM, state, link_stop_age),
                   link_stop_age >= LINK_STOP_MINIMUM, 1'b1)
            stops_answered++;
        end else if (link_stop && quiet_in_request) begin
            // clk125 stopped with the flag at 1, which the sequencer may take as an answer
            `CHECK($sformatf("%s no earlier than %0d cycles into the stop request, clk125 stopped, state %0d (%0d)",
                             name, LINK_STOP_MINIMUM, state, link_stop_age),
                   link_stop_age >= LINK_STOP_MINIMUM, 1'b1)
            stops_flag_stuck++;
        end else if (link_stop) begin
            `CHECK($sformatf("%s at the %0d-cycle time-out without an answer, state %0d (%0d)",
                             name, HOLD_PORT_TIMEOUT, state, link_stop_age),
                   link_stop_age >= HOLD_PORT_TIMEOUT - 1 && link_stop_age <= HOLD_PORT_TIMEOUT + HOLD_SLACK, 1'b1)
            stops_timed_out++;
        end
    endtask

    always @(posedge clk_sys) begin
        logic [3:0] clocks;
        logic [3:0] rising;
        clocks = {pll_reset, eclk_stop, clkdiv_reset, hold_control};
        rising = clocks & ~clocks_before;
        if (reset_sequencer) stop_checks_armed = 0;
        else if (!link_stop) stop_checks_armed = 1;
        if (stop_checks_armed) begin
            if (link_stop && link_stop_age == 0) begin
                link_alive_at_request = link_alive;
                quiet_in_request = 0;
                if (link_quiet && !link_lanes_low) stale_requests++;
            end
            if (link_stop && link_quiet && link_stop_age >= LINK_STOP_MINIMUM - 1) quiet_in_request = 1;
            if (rising[3]) check_stop_rise("PLL reset");
            if (rising[2]) check_stop_rise("ECLKSYNCB stop");
            if (rising[1]) check_stop_rise("CLKDIVF reset");
            if (rising[0]) check_stop_rise("clk125 control reset");
        end
        clocks_before = clocks;
    end

    // A stop step after a retry runs in full: CLKDIVF reset for the stop step and ECLKSYNCB
    // stopped for the stop and release steps. A step lasts ECLK_STEP_CYCLES + 1 cycles, because
    // its timer starts from 0 in the step's first cycle.
    localparam int STEP_LENGTH = ECLK_STEP + 1;
    int  clkdiv_run = -1;
    int  eclk_run = -1;
    int  retry_stops = 0;
    logic clkdiv_before = 1'b1;
    logic eclk_before = 1'b1;
    always @(posedge clk_sys) begin
        if (reset_sequencer || state == HOLD || state == PLL) begin
            clkdiv_run = -1;
            eclk_run = -1;
        end else begin
            if (clkdiv_reset && !clkdiv_before) clkdiv_run = 0;
            if (eclk_stop && !eclk_before) eclk_run = 0;
            if (clkdiv_run >= 0) begin
                if (clkdiv_reset) clkdiv_run++;
                else begin
                    `CHECK("CLKDIVF reset of a retry lasts the stop step", clkdiv_run, STEP_LENGTH)
                    retry_stops++;
                    clkdiv_run = -1;
                end
            end
            if (eclk_run >= 0) begin
                if (eclk_stop) eclk_run++;
                else begin
                    `CHECK("ECLKSYNCB stop of a retry lasts the stop and release steps", eclk_run, 2 * STEP_LENGTH)
                    eclk_run = -1;
                end
            end
        end
        clkdiv_before = clkdiv_reset;
        eclk_before = eclk_stop;
    end

    // HOLD order (7.2): from an entry with clk125 running, ECLKSYNCB stop, CLKDIVF reset and the
    // clk125 control reset wait until both ports show their reset seen and the link shows quiet
    // LINK_STOP_MINIMUM cycles into its stop request, or HOLD_PORT_TIMEOUT cycles in HOLD, and
    // HOLD is left no earlier. Sample n is the n-th cycle since the entry; the sequencer can
    // answer a level seen in sample n from sample n + 1 on.
    int  hold_sample = -1;
    int  ports_seen_at = -1;
    int  link_seen_at = -1;
    int  clocks_stopped_at = -1;
    int  hold_left_at = -1;
    bit  hold_watched = 0;
    int  hold_entries_watched = 0;
    int  hold_stop_sample [$];
    int  hold_left_sample [$];
    int  hold_ports_sample [$];
    int  hold_link_sample [$];
    logic [2:0] state_before = 3'd0;
    logic clocks_running_before = 1'b0;

    function automatic int hold_condition_sample();
        int ports;
        int link;
        ports = ports_seen_at >= 0 ? ports_seen_at + 1 : HOLD_PORT_TIMEOUT;
        link = link_seen_at >= 0 ? link_seen_at + 1 : HOLD_PORT_TIMEOUT;
        if (ports < link) ports = link;
        return ports < HOLD_PORT_TIMEOUT ? ports : HOLD_PORT_TIMEOUT;
    endfunction

    // The time-out may count from either end of its first cycle, so it gets one cycle early.
    function automatic int hold_earliest_sample();
        int condition;
        condition = hold_condition_sample();
        return condition - (condition == HOLD_PORT_TIMEOUT ? 1 : 0);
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
                link_seen_at = -1;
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
                        bench_error($sformatf("HOLD left in cycle %0d, ports seen in %0d, link in %0d, time-out %0d",
                                              hold_sample, ports_seen_at, link_seen_at, HOLD_PORT_TIMEOUT));
                    else bench_passed++;
                end
                if (stop_any) begin
                    clocks_stopped_at = hold_sample;
                    if (hold_sample < hold_earliest_sample())
                        bench_error($sformatf("clk125 stopped in cycle %0d of HOLD, ports seen in %0d, link in %0d, time-out %0d",
                                              hold_sample, ports_seen_at, link_seen_at, HOLD_PORT_TIMEOUT));
                    else bench_passed++;
                    `CHECK("ECLKSYNCB stop, CLKDIVF reset and clk125 control reset together", stop_all, 1'b1)
                    `CHECK("clk125 stopped by the first cycle after HOLD", hold_left_at < 0 || hold_left_at >= hold_sample, 1'b1)
                    hold_stop_sample.push_back(clocks_stopped_at);
                    hold_left_sample.push_back(hold_left_at);
                    hold_ports_sample.push_back(ports_seen_at);
                    hold_link_sample.push_back(link_seen_at);
                    hold_watched = 0;
                end else if (hold_sample > hold_condition_sample() + HOLD_SLACK) begin
                    bench_error($sformatf("clk125 still running in cycle %0d of HOLD, ports seen in %0d, link in %0d",
                                          hold_sample, ports_seen_at, link_seen_at));
                    hold_watched = 0;
                end
                if (hold_watched && ports_held && ports_seen_at < 0 && state == 3'd0) ports_seen_at = hold_sample;
                if (hold_watched && link_quiet && link_stop && link_stop_age >= LINK_STOP_MINIMUM - 1
                        && link_seen_at < 0 && state == 3'd0)
                    link_seen_at = hold_sample;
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

    // one request from between two edges, so the sequencer samples it exactly once
    task automatic pulse_recovery(input bit forced);
        #1.0;
        if (forced) force_recovery = 1'b1;
        else sequencer_loss = 1'b1;
        @(posedge clk_sys);
        #1.0;
        force_recovery = 1'b0;
        sequencer_loss = 1'b0;
    endtask

    // loss events and forced recoveries from RUN with the ports held after 0 to 80 cycles, or never
    task automatic hold_order(input int delays [$], input realtime half_period);
        foreach (delays[index]) begin
            for (int forced = 0; forced < 2; forced++) begin
                int stop;
                int left;
                int seen;
                int link_seen;
                int expected_stop;
                port_delay = delays[index];
                run_until(RUN, 20000);
                link_half_period = half_period;
                pulse_recovery(forced != 0);
                run_until(PLL, 2000);
                link_half_period = 4.0;
                @(posedge clk_sys);
                #0.1;
                stop = hold_stop_sample.size() > 0 ? hold_stop_sample[$] : -1;
                left = hold_left_sample.size() > 0 ? hold_left_sample[$] : -1;
                seen = hold_ports_sample.size() > 0 ? hold_ports_sample[$] : -1;
                link_seen = hold_link_sample.size() > 0 ? hold_link_sample[$] : -1;
                expected_stop = (seen >= 0 && seen + 1 < HOLD_PORT_TIMEOUT) ? seen + 1 : HOLD_PORT_TIMEOUT;
                if (link_seen < 0 || link_seen + 1 >= HOLD_PORT_TIMEOUT) expected_stop = HOLD_PORT_TIMEOUT;
                else if (link_seen + 1 > expected_stop) expected_stop = link_seen + 1;
                $display("tb_ctrl: %s, ports after %0d cycles: seen in HOLD cycle %0d, link quiet taken from %0d, clk125 stopped in %0d, HOLD left in %0d",
                         forced ? "CONTROL bit 0" : "loss event", port_delay, seen, link_seen, stop, left);
                `CHECK($sformatf("port delay %0d: clk125 stopped within %0d cycles of its condition", port_delay, HOLD_SLACK),
                       stop >= expected_stop - 1 && stop <= expected_stop + HOLD_SLACK, 1'b1)
                `CHECK($sformatf("port delay %0d: HOLD left with the stop or after it", port_delay), left >= stop, 1'b1)
            end
        end
        port_delay = 12;
        run_until(RUN, 20000);
    endtask

    task automatic test_hold_order();
        $display("tb_ctrl: HOLD order against the register ports and the output link");
        hold_order('{0, 1, 5, 12, 30, 61, 62, 63, 64, 65, 80, -1}, 4.0);
        $display("tb_ctrl: HOLD order with clk125 at 100 MHz");
        hold_order('{0, 12, 40}, 5.0);
    endtask

    // a loss with clk125 already stopped: no port and no link answer, so HOLD waits for its time-out
    task automatic test_hold_without_link();
        $display("tb_ctrl: HOLD with the output link silent");
        for (int held = 0; held < 2; held++) begin
            int stop;
            int timed_out;
            string ports;
            if (held != 0) ports = "ports held after 12 cycles";
            else ports = "ports never held";
            port_delay = held != 0 ? 12 : -1;
            timed_out = stops_timed_out;
            run_until(RUN, 20000);
            #1.0 link_alive = 1'b0;
            pulse_recovery(0);
            run_until(PLL, 2000);
            link_alive = 1'b1;
            @(posedge clk_sys);
            stop = hold_stop_sample.size() > 0 ? hold_stop_sample[$] : -1;
            $display("tb_ctrl: link silent, %s: clk125 stopped in HOLD cycle %0d", ports, stop);
            `CHECK({"link silent, ", ports, ": clk125 stopped at the time-out"},
                   stop >= HOLD_PORT_TIMEOUT - 1 && stop <= HOLD_PORT_TIMEOUT + HOLD_SLACK, 1'b1)
            `CHECK({"link silent, ", ports, ": clock stops taken at the time-out"}, stops_timed_out > timed_out, 1'b1)
        end
        port_delay = 12;
        run_until(RUN, 20000);
    endtask

    // follow a forced recovery to RUN, counting the PHASE entries and the retries
    task automatic recover(input string name, output int phase_entries, output int retried, output int checks);
        int retries_before;
        int checks_before;
        int cycles;
        bit left_run;
        logic [2:0] last;
        retries_before = int'(retries);
        checks_before = checks_started;
        run_until(RUN, 20000);
        pulse_recovery(1);
        phase_entries = 0;
        last = state;
        left_run = 0;
        cycles = 0;
        while (!(state == RUN && left_run) && cycles < 40000) begin
            @(posedge clk_sys);
            if (state == PHASE && last != PHASE) phase_entries++;
            if (state != RUN) left_run = 1;
            last = state;
            cycles++;
        end
        `CHECK($sformatf("%s: run reached", name), state, RUN)
        retried = int'(retries) - int'(retries_before);
        checks = checks_started - checks_before;
        $display("tb_ctrl: %s: %0d phase checks, %0d CLKDIVF retries counted, PHASE entered %0d times, run after %0d cycles",
                 name, checks, retried, phase_entries, cycles);
    endtask

    // CLKDIVF retries, the ECLK and PHASE time-outs and the verdict crossing
    task automatic test_retries();
        int phase_entries;
        int retried;
        int checks;
        int stops_before;
        int stale_before;
        int timed_out_before;
        $display("tb_ctrl: clock stops of the CLKDIVF retries and the PHASE time-out");

        // Wrong phases with verdicts 0 to 3 cycles after the check start, and four later ones. A
        // fast verdict asks the stop while the quiet flag of the link's first word is on its way.
        stops_before = retry_stops;
        stale_before = stale_requests;
        for (int attempt = 0; attempt < 28; attempt++) begin
            verdict_delays.push_back(attempt < 24 ? attempt % 4 : 3 * attempt - 66);
            verdicts.push_back(1'b0);
        end
        verdict_delays.push_back(0);
        verdicts.push_back(1'b1);
        recover("28 wrong phases, fast verdicts", phase_entries, retried, checks);
        `CHECK("28 wrong phases: retries counted", retried, 28)
        `CHECK("28 wrong phases: stop steps run", retry_stops - stops_before, 28)
        `CHECK("28 wrong phases: PHASE entered once", phase_entries, 1)
        $display("tb_ctrl: %0d stop requests met a quiet flag left from before a word in flight",
                 stale_requests - stale_before);
        `CHECK("a stop request met a quiet flag left from before the link's last word", stale_requests > stale_before, 1'b1)

        // no verdict: the ECLK time-out retries, uncounted
        stops_before = retry_stops;
        checks_unanswered = 1;
        recover("no verdict", phase_entries, retried, checks);
        `CHECK("no verdict: no retry counted", retried, 0)
        `CHECK("no verdict: two checks", checks, 2)
        `CHECK("no verdict: one stop step run", retry_stops - stops_before, 1)

        // no clk100 phase: the PHASE time-out goes back to ECLK
        stops_before = retry_stops;
        phases_unfound = 1;
        recover("PHASE time-out", phase_entries, retried, checks);
        `CHECK("PHASE time-out: PHASE entered twice", phase_entries, 2)
        `CHECK("PHASE time-out: no retry counted", retried, 0)
        `CHECK("PHASE time-out: one stop step run", retry_stops - stops_before, 1)

        // wrong phase with the link silent: the stop waits for the time-out
        stops_before = retry_stops;
        timed_out_before = stops_timed_out;
        verdict_delays.push_back(3);
        verdicts.push_back(1'b0);
        verdicts.push_back(1'b1);
        checks_link_silent = 1;
        recover("wrong phase, link silent", phase_entries, retried, checks);
        `CHECK("wrong phase, link silent: retry counted", retried, 1)
        `CHECK("wrong phase, link silent: clock stops at the time-out", stops_timed_out > timed_out_before, 1'b1)
        `CHECK("wrong phase, link silent: link running again", link_alive, 1'b1)

        // wrong phases with clk125 at 100 MHz
        stops_before = retry_stops;
        for (int delay = 0; delay < 6; delay++) begin
            verdict_delays.push_back(2 * delay);
            verdicts.push_back(1'b0);
        end
        verdicts.push_back(1'b1);
        run_until(RUN, 20000);
        link_half_period = 5.0;
        recover("6 wrong phases, clk125 at 100 MHz", phase_entries, retried, checks);
        link_half_period = 4.0;
        `CHECK("6 wrong phases, clk125 at 100 MHz: retries counted", retried, 6)
        `CHECK("6 wrong phases, clk125 at 100 MHz: stop steps run", retry_stops - stops_before, 6)

        // good one cycle after done, and one before, at the first phase
        $display("tb_ctrl: CLKDIVF verdict with good and done a cycle apart");
        for (int lag = -1; lag <= 1; lag += 2) begin
            string order;
            if (lag < 0) order = "good a cycle before done";
            else order = "good a cycle after done";
            good_lag = lag;
            stops_before = retry_stops;
            verdicts.push_back(1'b1);
            recover({order, ", first phase"}, phase_entries, retried, checks);
            `CHECK({order, ", first phase: no retry counted"}, retried, 0)
            `CHECK({order, ", first phase: one check"}, checks, 1)
            `CHECK({order, ", first phase: no stop step"}, retry_stops - stops_before, 0)
            verdicts.push_back(1'b0);
            verdicts.push_back(1'b1);
            recover({order, ", second phase first"}, phase_entries, retried, checks);
            `CHECK({order, ", second phase first: one retry counted"}, retried, 1)
            `CHECK({order, ", second phase first: two checks"}, checks, 2)
        end
        good_lag = 0;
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
        `CHECK("run outputs", {pll_reset, eclk_stop, clkdiv_reset, link_stop, hold_control, hold_links,
                               hold_main, train_req, sync_req, sequence_armed},
               {9'b0_0000_0000, 1'b1})
        // drive between edges, so the sequencer samples the loss exactly once
        #1.0 sequencer_loss = 1'b1;
        @(posedge clk_sys);
        #1.0 sequencer_loss = 1'b0;
        `CHECK("loss event returns to HOLD", state, 3'd0)
        repeat (2) @(posedge clk_sys);
        #0.1;
        `CHECK("HOLD outputs at once", {hold_links, hold_main, train_req, link_stop}, 4'b1111)
        `CHECK("clk125 kept running until the ports are held and the link is quiet", {eclk_stop, clkdiv_reset, hold_control}, 3'b000)
        repeat ((port_delay > LINK_STOP_MINIMUM ? port_delay : LINK_STOP_MINIMUM) + 4) @(posedge clk_sys);
        #0.1;
        `CHECK("HOLD outputs once the ports are held and the link is quiet",
               {pll_reset, eclk_stop, clkdiv_reset, hold_control, hold_links, hold_main, train_req},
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
        test_hold_without_link();
        test_retries();
        `CHECK("HOLD entries from a running clk125 watched", hold_entries_watched >= 26, 1'b1)
        $display("tb_ctrl: output link: %0d clock stops with the lanes low, %0d cut, %0d frozen by a dead clk125; %0d rises after an answer, %0d at the time-out",
                 link_stops_whole, link_words_cut, link_words_frozen, stops_answered, stops_timed_out);
        `CHECK("no word cut by a clock stop or a link reset", link_words_cut, 0)
        `CHECK("clock stops with the lanes low", link_stops_whole > 30, 1'b1)
        bench_finish();
    end

    initial begin
        #5ms;
        bench_error("time-out");
        bench_finish();
    end
endmodule

`default_nettype wire
