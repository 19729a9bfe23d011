// Recovery sequencer
`default_nettype none

module recovery_sequencer #(
    parameter integer PLL_RESET_CYCLES = 32,     // PLL reset pulse, clk_sys cycles
    parameter integer ECLK_STEP_CYCLES = 16,     // each step of the ECLKSYNCB/CLKDIVF sequence
    parameter integer STATE_TIMEOUT = 1250000,   // 10 ms in PLL, ECLK or PHASE before a retry
    parameter integer T_TRAIN_MINIMUM = 30000,   // 240 us, shortest TRAIN time-out taken
    parameter integer SYNC_TIMEOUT = 125000,     // 1 ms in SYNC before a new recovery
    parameter integer HOLD_PORT_TIMEOUT = 64,    // HOLD cycles before the clocks stop without both ports held
    parameter integer LINK_STOP_MINIMUM = 16,    // cycles of a link stop request before its quiet flag is read
    parameter integer TIMER_BITS = 24
) (
    input  wire       clk_sys,
    input  wire       reset,               // synchronous, enters HOLD
    // requests and monitor
    input  wire       force_recovery,      // CONTROL bit 0 written with 1
    input  wire       clock_present,       // slot clock regular for T_STABLE
    input  wire       loss_event,          // missing edge or lock loss
    // progress, synchronised into clk_sys
    input  wire       pll_locked_sys,      // PLL_SLOT and PLL_RIGHT locked
    input  wire       check_done_sys,      // CLKDIVF phase check finished
    input  wire       check_good_sys,      // and found the first phase
    input  wire       phase_found_sys,     // clk100 slot phase found
    input  wire       lanes_aligned_sys,   // all 25 input lanes aligned
    input  wire       sync_seen_sys,       // timing link sync loaded the slot counter
    input  wire       run_sys,             // clk125 run state reached at slot 1024
    input  wire       units_held_sys,      // both register ports show their reset seen
    input  wire       link_quiet_sys,      // output link lanes low from a word boundary
    // lanes
    input  wire [31:0] t_train,            // T_TRAIN, 0 turns the time-out off
    input  wire [24:0] lane_aligned_sys,   // lane 3l + k of link l, bit 24 the timing lane
    output reg  [24:0] lane_down_sys,      // LANE_DOWN
    // clock primitives, asynchronous at their pins
    output reg        pll_reset,
    output reg        eclk_stop,
    output reg        clkdiv_reset,
    output reg        link_stop_sys,       // output link: end the word, then lanes low
    // levels for the other domains
    output reg        hold_control_sys,    // clk125 control logic (slot timing, phase check) in reset
    output reg        hold_links_sys,      // receivers and output link in reset
    output reg        hold_main_sys,       // main path units in reset
    output reg        check_start_sys,     // run the CLKDIVF phase check
    output reg        find_phase_sys,      // find and keep the clk100 slot phase
    output reg        train_sys,           // receivers acquire alignment
    output reg        train_req_sys,       // output link flag train_req
    output reg        sync_req_sys,        // output link flag sync_req
    output reg        armed_sys,           // accept a sync and run from slot 1024
    // status
    output reg  [2:0] state,
    output reg        restart_monitor,     // one cycle on entry to HOLD
    output reg  [7:0] check_retries        // CLKDIVF releases that gave the second phase
);

    localparam [2:0] STATE_HOLD = 3'd0;
    localparam [2:0] STATE_PLL = 3'd1;
    localparam [2:0] STATE_ECLK = 3'd2;
    localparam [2:0] STATE_PHASE = 3'd3;
    localparam [2:0] STATE_TRAIN = 3'd4;
    localparam [2:0] STATE_SYNC = 3'd5;
    localparam [2:0] STATE_FLUSH = 3'd6;
    localparam [2:0] STATE_RUN = 3'd7;

    // ECLK steps: stop and reset, release divider, start edge clock, check
    localparam [1:0] STEP_STOP = 2'd0;
    localparam [1:0] STEP_RELEASE = 2'd1;
    localparam [1:0] STEP_START = 2'd2;
    localparam [1:0] STEP_CHECK = 2'd3;

    localparam [TIMER_BITS-1:0] RESET_TIME = PLL_RESET_CYCLES[TIMER_BITS-1:0];
    localparam [TIMER_BITS-1:0] STEP_TIME = ECLK_STEP_CYCLES[TIMER_BITS-1:0];
    localparam [TIMER_BITS-1:0] TIMEOUT = STATE_TIMEOUT[TIMER_BITS-1:0];
    localparam [TIMER_BITS-1:0] SYNC_TIME = SYNC_TIMEOUT[TIMER_BITS-1:0];
    localparam [31:0] TRAIN_MINIMUM = T_TRAIN_MINIMUM;
    localparam integer HOLD_WAIT_LAST_VALUE = HOLD_PORT_TIMEOUT - 1;
    localparam [6:0]  HOLD_WAIT_LAST = HOLD_WAIT_LAST_VALUE[6:0];

    reg [TIMER_BITS-1:0] timer;
    reg                  timer_restarted;
    reg [1:0]            step;
    reg [31:0]           train_timer;
    reg                  train_restarted;
    reg                  timed_out;

    // One-hot copy of the state, so the lane and train registers decode no state bits
    reg [7:0] in_state;

    task enter;
        input [2:0] next;
        begin
            state <= next;
            in_state <= 8'd1 << next;
        end
    endtask

    // Compare the timers a cycle ahead. Each timer either counts up by one or restarts from
    // zero, so a flag taken from the last value holds for the current one unless the timer
    // has just restarted.
    reg timer_step_seen;
    reg timer_timeout_seen;
    reg timer_sync_seen;
    reg timer_reset_seen;

    always @(posedge clk_sys) begin
        timer_step_seen <= (timer == STEP_TIME - 1'b1);
        timer_timeout_seen <= (timer == TIMEOUT - 1'b1);
        timer_sync_seen <= (timer == SYNC_TIME - 1'b1);
        timer_reset_seen <= (timer >= RESET_TIME) && (timer != {TIMER_BITS{1'b1}});
    end

    wire step_elapsed = timer_restarted ? (STEP_TIME == 0) : timer_step_seen;
    wire timeout_elapsed = timer_restarted ? (TIMEOUT == 0) : timer_timeout_seen;
    wire sync_elapsed = timer_restarted ? (SYNC_TIME == 0) : timer_sync_seen;
    wire reset_elapsed = !timer_restarted && timer_reset_seen;

    // Take a short T_TRAIN as the minimum, because one link scans its three lanes in turn and
    // a shorter time-out marks a healthy lane down while it waits for its scan. The time-out
    // is the later of the two, so each is compared on its own.
    reg [31:0] train_last;
    reg        train_enabled;
    reg        train_setting_seen;
    reg        train_minimum_seen;

    always @(posedge clk_sys) begin
        train_last <= t_train - 32'd1;
        train_enabled <= (t_train != 32'd0);
        train_setting_seen <= !train_enabled || (train_timer >= train_last);
        train_minimum_seen <= (train_timer >= TRAIN_MINIMUM - 32'd1) && !(&train_timer);
    end

    wire train_expired = !train_restarted && train_setting_seen && train_minimum_seen;

    // A down lane that finds the training sequence again starts one recovery, so that it
    // trains with every other lane and the front end's slot counter is set by the next sync.
    // The reduction over the lanes is registered, so the recovery starts a cycle later.
    reg  rejoin_seen;
    wire training_or_later = |in_state[7:4];

    always @(posedge clk_sys)
        rejoin_seen <= training_or_later && |(lane_down_sys[23:0] & lane_aligned_sys[23:0]);

    wire rejoin = rejoin_seen && training_or_later;

    // Register the forced and rejoin aborts, so that the register block and the lane
    // reduction reach the state, timer and lane logic through one flag. Those recoveries start
    // a cycle after their cause. A rejoin that meets an abort is dropped, because the state is
    // HOLD in the next cycle. The loss event stays direct, so a lost clock holds at once.
    reg  abort_requested;
    wire abort = abort_requested || (!in_state[STATE_HOLD] && loss_event);

    always @(posedge clk_sys) begin
        if (reset)
            abort_requested <= 1'b0;
        else
            abort_requested <= force_recovery || (!abort && rejoin);
    end

    // Let the output link end its word before an edge clock stops, because an ODDRX2F keeps the
    // level of the last bit it sent and a cut word reads as a data frame. The quiet flag is read
    // only after LINK_STOP_MINIMUM cycles of the request, once a flag left from before the request
    // has passed both synchronisers. The time-out covers a clk125 that has already stopped.
    reg [6:0] drain_wait;
    reg       link_drained;
    reg       retry_pending;

    localparam integer STOP_MINIMUM_LAST_VALUE = LINK_STOP_MINIMUM - 1;
    localparam [6:0]   STOP_MINIMUM_LAST = STOP_MINIMUM_LAST_VALUE[6:0];

    generate
        if (LINK_STOP_MINIMUM < 1 || LINK_STOP_MINIMUM > HOLD_PORT_TIMEOUT) begin : link_stop_out_of_range
            recovery_sequencer_link_stop_minimum_must_be_1_to_hold_port_timeout check ();
        end
    endgenerate

    initial begin
        drain_wait = 7'd0;
        link_drained = 1'b1;
        link_stop_sys = 1'b1;
        retry_pending = 1'b0;
    end

    always @(posedge clk_sys) begin
        if (!link_stop_sys) begin
            drain_wait <= 7'd0;
            link_drained <= 1'b0;
        end else if (!link_drained) begin
            drain_wait <= drain_wait + 7'd1;
            link_drained <= (link_quiet_sys && drain_wait >= STOP_MINIMUM_LAST)
                            || (drain_wait == HOLD_WAIT_LAST);
        end
    end

    wire ports_held_sys = units_held_sys && link_drained;

    // Keep the clocks running in HOLD until both register ports are held, so that a request
    // sent just before the hold is absorbed by the port's reset and not left pending for the
    // outage. The time-out covers a clock that has already stopped, with which a port is never
    // seen in reset. Outside HOLD the flag follows the ports, so that HOLD entered from a state
    // with the units held stops no clock late and restarts none that is stopped.
    reg [6:0] hold_wait;
    reg       hold_settled;

    generate
        if (HOLD_PORT_TIMEOUT < 1 || HOLD_PORT_TIMEOUT > 128) begin : hold_timeout_out_of_range
            recovery_sequencer_hold_port_timeout_must_be_1_to_128 check ();
        end
    endgenerate

    initial begin
        hold_wait = 7'd0;
        hold_settled = 1'b0;
    end

    always @(posedge clk_sys) begin
        if (!in_state[STATE_HOLD]) begin
            hold_wait <= 7'd0;
            hold_settled <= ports_held_sys;
        end else if (!hold_settled) begin
            hold_wait <= hold_wait + 7'd1;
            hold_settled <= ports_held_sys || (hold_wait == HOLD_WAIT_LAST);
        end
    end

    wire hold_done = hold_settled && clock_present;

    // Take the CLKDIVF verdict a cycle after done is first seen, because done and good cross
    // into clk_sys on separate synchroniser bits and good can arrive a cycle later
    reg check_done_seen;

    always @(posedge clk_sys)
        check_done_seen <= check_done_sys;

    wire check_decided = check_done_sys && check_done_seen && !retry_pending;
    wire retry_now = retry_pending && link_drained;

    // Restart the timer on every state or step change that needs a fresh count
    wire timer_restart = reset || abort
        || (in_state[STATE_HOLD] && hold_done)
        || (in_state[STATE_PLL] && reset_elapsed && pll_locked_sys)
        || (in_state[STATE_ECLK] && step != STEP_CHECK && step_elapsed)
        || (in_state[STATE_ECLK] && step == STEP_CHECK && (check_decided || retry_now))
        || (in_state[STATE_PHASE] && retry_now)
        || (in_state[STATE_TRAIN] && lanes_aligned_sys);

    always @(posedge clk_sys) begin
        timer_restarted <= timer_restart;
        if (timer_restart)
            timer <= {TIMER_BITS{1'b0}};
        else
            timer <= timer + 1'b1;
    end

    // State machine
    always @(posedge clk_sys) begin
        restart_monitor <= 1'b0;
        if (reset || abort) begin
            enter(STATE_HOLD);
            step <= STEP_STOP;
            retry_pending <= 1'b0;
            restart_monitor <= 1'b1;
            if (reset)
                check_retries <= 8'd0;
        end else begin
            case (state)
                STATE_HOLD: begin
                    if (hold_done) begin
                        enter(STATE_PLL);
                    end
                end
                STATE_PLL: begin
                    if (reset_elapsed && pll_locked_sys) begin
                        enter(STATE_ECLK);
                        step <= STEP_STOP;
                    end else if (timeout_elapsed) begin
                        enter(STATE_HOLD);
                        restart_monitor <= 1'b1;
                    end
                end
                STATE_ECLK: begin
                    case (step)
                        STEP_STOP, STEP_RELEASE, STEP_START: begin
                            if (step_elapsed) begin
                                step <= step + 1'b1;
                            end
                        end
                        default: begin
                            // stop the edge clocks once the output link is quiet
                            if (retry_now) begin
                                step <= STEP_STOP;
                                retry_pending <= 1'b0;
                            end else if (check_decided) begin
                                if (check_good_sys) begin
                                    enter(STATE_PHASE);
                                end else begin
                                    retry_pending <= 1'b1;
                                    if (check_retries != 8'hFF)
                                        check_retries <= check_retries + 1'b1;
                                end
                            end else if (!retry_pending && timeout_elapsed) begin
                                retry_pending <= 1'b1;
                            end
                        end
                    endcase
                end
                STATE_PHASE: begin
                    // stop the edge clocks once the output link is quiet
                    if (retry_pending) begin
                        if (link_drained) begin
                            enter(STATE_ECLK);
                            step <= STEP_STOP;
                            retry_pending <= 1'b0;
                        end
                    end else if (phase_found_sys) begin
                        enter(STATE_TRAIN);
                    end else if (timeout_elapsed) begin
                        retry_pending <= 1'b1;
                    end
                end
                STATE_TRAIN: begin
                    // A lane that aligned and then failed keeps its link from grouping. Retrain
                    // every lane once more, so that the next time-out finds it unaligned.
                    if (lanes_aligned_sys) begin
                        enter(STATE_SYNC);
                    end else if (timed_out && train_expired) begin
                        enter(STATE_HOLD);
                        restart_monitor <= 1'b1;
                    end
                end
                STATE_SYNC: begin
                    // retrain after a lost sync word
                    if (sync_seen_sys) begin
                        enter(STATE_FLUSH);
                    end else if (sync_elapsed) begin
                        enter(STATE_HOLD);
                        restart_monitor <= 1'b1;
                    end
                end
                STATE_FLUSH: begin
                    if (run_sys)
                        enter(STATE_RUN);
                end
                default: begin
                end
            endcase
        end
    end

    // Mark the lanes not aligned at the time-out, the timing lane's mark following it
    always @(posedge clk_sys) begin
        train_restarted <= 1'b0;
        if (reset || (!abort && in_state[STATE_PHASE] && phase_found_sys && !retry_pending)) begin
            lane_down_sys <= 25'd0;
            train_timer <= 32'd0;
            train_restarted <= 1'b1;
            timed_out <= 1'b0;
        end else if (!abort && in_state[STATE_TRAIN]) begin
            train_timer <= train_timer + 32'd1;
            if (!timed_out) begin
                if (train_enabled && train_expired) begin
                    lane_down_sys <= ~lane_aligned_sys;
                    timed_out <= 1'b1;
                    train_timer <= 32'd0;
                    train_restarted <= 1'b1;
                end
            end else begin
                lane_down_sys[24] <= !lane_aligned_sys[24];
                if (!lane_aligned_sys[24]) begin
                    train_timer <= 32'd0;
                    train_restarted <= 1'b1;
                end
            end
        end
    end

    // Outputs by state. The clk125 control reset lasts until the phase check, because clk125
    // runs only from STEP_START on and a reset applied while it is stopped never takes effect.
    wire clocks_stopped = (state == STATE_HOLD && hold_settled) || (state == STATE_PLL);

    always @(posedge clk_sys) begin
        pll_reset <= (state == STATE_HOLD && ports_held_sys) || (state == STATE_PLL && !reset_elapsed);
        eclk_stop <= clocks_stopped || (state == STATE_ECLK && step < STEP_START);
        clkdiv_reset <= clocks_stopped || (state == STATE_ECLK && step == STEP_STOP);
        hold_control_sys <= clocks_stopped || (state == STATE_ECLK && step != STEP_CHECK);
        hold_links_sys <= (state < STATE_TRAIN);
        hold_main_sys <= (state < STATE_FLUSH);
        check_start_sys <= (state == STATE_ECLK && step == STEP_CHECK && !check_done_sys && !retry_pending);
        find_phase_sys <= (state >= STATE_PHASE);
        train_sys <= (state == STATE_TRAIN);
        train_req_sys <= (state <= STATE_TRAIN);
        link_stop_sys <= (state <= STATE_ECLK && !(state == STATE_ECLK && step == STEP_CHECK)) || retry_pending;
        sync_req_sys <= (state == STATE_SYNC);
        armed_sys <= (state >= STATE_SYNC);
    end

endmodule

`default_nettype wire
