// Output link checker
`timescale 1ps/1ps
`default_nettype none
module output_checker #(
    parameter integer N_LANES = 4,
    parameter integer RUN_START_SLOT = 1024,
    parameter integer LATENCY_SLOTS = 40,
    parameter integer F_BITS = 68
) (
    input  wire        tick,            // changes after every slot edge
    input  wire [31:0] slot,
    input  wire [31:0] run,             // syncs sent so far
    input  wire        run_toggle,      // changes with every sync
    input  wire [31:0] clock_stops,     // slot-clock stops so far
    input  wire [31:0] runs_planned,    // the run in which the check ends
    input  wire [31:0] hold_entries,    // entries to HOLD of the board's sequencer, 0 where not visible
    input  wire [N_LANES-1:0] lane_level,   // output pins
    input  wire [N_LANES-1:0] lane_aligned,
    input  wire [N_LANES*20-1:0] lane_word,
    input  longint unsigned lane_time [0:N_LANES-1],
    input  wire [N_LANES-1:0] lane_toggle,
    output reg         done,            // the last frame of the last run was checked
    output integer     passed,
    output integer     failed
);
    import top_bench_pkg::*;

    localparam integer EDGE_HISTORY = 1024;
    localparam integer PAYLOAD_PER_LANE = 17;
    localparam integer MAX_REPORTS = 20;
    // No legal word sequence holds a lane high this long
    localparam integer HIGH_LIMIT_PS = 3 * WORD_BITS * BIT_PS;
    localparam integer STALE_PS = 2 * SLOT_PS;
    localparam integer QUIET_PS = WORD_BITS * BIT_PS;

    logic [F_BITS-1:0] expected [$];
    logic [F_BITS-1:0] expected_first [$];  // the first run's frames, when they differ
    longint unsigned edge_time [0:EDGE_HISTORY-1];
    integer edge_run [0:EDGE_HISTORY-1];
    integer edge_slot [0:EDGE_HISTORY-1];

    integer latency_offset_ps;
    integer latency_tolerance_ps;
    integer slots_to_check;
    bit calibrate;

    // state of the current run
    integer run_checked;                // frames checked in this run
    integer next_index;                 // next expected vector index
    integer stops_at_run_start;
    logic [19:0] pending_word [int][0:N_LANES-1];
    longint unsigned pending_time [int][0:N_LANES-1];
    logic [N_LANES-1:0] pending_mask [int];

    integer reports;
    integer frames_total;
    integer bit_errors [0:F_BITS-1];     // frames in which each F bit differed
    integer not_data_frames;
    integer frame_failures;             // frames whose F check failed
    integer stop_index;                 // vector index after which the bench stops the clock
    longint signed latency_min;
    longint signed latency_max;

    // stop window, from a clock stop, a listed recovery or a HOLD entry to the next sync
    bit cut_exempt;
    bit window_open;
    integer holds_at_run_start;
    integer run_started;                // the run whose start the checker has taken
    integer windows_closed;
    integer windows_faulty;
    integer window_faults_total;
    integer window_run;
    string window_cause;
    longint unsigned window_start;
    integer window_faults;
    integer window_frames;
    integer window_training;
    integer window_last_slot;
    logic [F_BITS-1:0] window_last_frame;
    bit window_quiet;
    integer window_quiet_periods;
    longint unsigned window_quiet_time;
    longint unsigned window_training_time;
    bit [N_LANES-1:0] held_reported;
    bit [N_LANES-1:0] ones_reported;
    longint unsigned level_time [0:N_LANES-1];

    task automatic fail(input string message);
        failed = failed + 1;
        if (reports < MAX_REPORTS) $display("FAIL %0t ps: %s", $time, message);
        reports = reports + 1;
    endtask

    initial begin : setup
        string case_dir;
        string expect_name;
        string path;
        string line;
        integer file;
        logic [F_BITS-1:0] value;
        done = 1'b0;
        passed = 0;
        failed = 0;
        reports = 0;
        frames_total = 0;
        not_data_frames = 0;
        frame_failures = 0;
        for (int b = 0; b < F_BITS; b++) bit_errors[b] = 0;
        run_checked = 0;
        next_index = 0;
        stops_at_run_start = 0;
        holds_at_run_start = 0;
        run_started = 0;
        windows_closed = 0;
        windows_faulty = 0;
        window_faults_total = 0;
        window_open = 1'b0;
        cut_exempt = $test$plusargs("link_cut_exempt");
        if (!$value$plusargs("loss_at=%d", stop_index)) stop_index = 0;
        latency_min = 64'sh7fffffffffffffff;
        latency_max = -64'sh7fffffffffffffff;
        calibrate = 1'b0;
        if (!$value$plusargs("latency_offset_ps=%d", latency_offset_ps)) begin
            latency_offset_ps = 0;
            calibrate = 1'b1;
        end
        if (!$value$plusargs("latency_tolerance_ps=%d", latency_tolerance_ps)) latency_tolerance_ps = 100;
        if (!$value$plusargs("case=%s", case_dir)) setup_failure($sformatf("output_checker: +case=DIR missing"));
        if (!$value$plusargs("expect=%s", expect_name)) expect_name = "expect_F.hex";
        path = {case_dir, "/", expect_name};
        file = $fopen(path, "r");
        if (file == 0) setup_failure($sformatf("output_checker: cannot open %s", path));
        while ($fgets(line, file) > 0) begin
            if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "/" || line.getc(0) == "\n")
                continue;
            if ($sscanf(line, "%h", value) != 1) setup_failure($sformatf("output_checker: bad line %s", line));
            expected.push_back(value);
        end
        $fclose(file);
        if (expected.size() == 0) setup_failure($sformatf("output_checker: %s holds no frames", path));
        if ($value$plusargs("expect_first=%s", expect_name)) begin
            path = {case_dir, "/", expect_name};
            file = $fopen(path, "r");
            if (file == 0) setup_failure($sformatf("output_checker: cannot open %s", path));
            while ($fgets(line, file) > 0) begin
                if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "/" || line.getc(0) == "\n")
                    continue;
                if ($sscanf(line, "%h", value) != 1) setup_failure($sformatf("output_checker: bad line %s", line));
                expected_first.push_back(value);
            end
            $fclose(file);
            if (expected_first.size() != expected.size())
                setup_failure($sformatf("output_checker: %s and the expected frames differ in length", path));
        end
        if (!$value$plusargs("slots=%d", slots_to_check)) slots_to_check = expected.size();
        if (slots_to_check > expected.size()) begin
            fail($sformatf("+slots=%0d but expect_F.hex has %0d lines", slots_to_check, expected.size()));
            slots_to_check = expected.size();
        end
        if (calibrate) fail("no +latency_offset_ps given: the offset is measured and reported only");
        if (cut_exempt)
            $display("output checker: +link_cut_exempt: cut words at a clock stop are reported, not failed");
        $display("output checker: %0d expected frames, checking %0d per run", expected.size(),
                 slots_to_check);
    end

    // remember every slot edge of the experiment
    always @(posedge tick or negedge tick) begin
        edge_time[slot % EDGE_HISTORY] = $time;
        edge_run[slot % EDGE_HISTORY] = run;
        edge_slot[slot % EDGE_HISTORY] = slot;
    end

    // a new run starts: close the previous one
    always @(posedge run_toggle or negedge run_toggle) begin
        close_window();
        if (run > 1) close_run(1'b0);
        run_checked = 0;
        next_index = 0;
        stops_at_run_start = clock_stops;
        holds_at_run_start = hold_entries;
        run_started = run;
        pending_word.delete();
        pending_time.delete();
        pending_mask.delete();
    end

    // end of a run: every frame of the checked part must have been seen
    task automatic close_run(input bit final_run);
        integer stop_slot_limit;
        if (final_run) begin
            close_window();
            if (next_index < slots_to_check)
                fail($sformatf("run %0d ended after %0d of %0d frames", run, next_index, slots_to_check));
        end else begin
            // a stopped run needs its frames up to two slots before the stop
            stop_slot_limit = stop_index - 2;
            if (stop_slot_limit > slots_to_check) stop_slot_limit = slots_to_check;
            if (next_index < stop_slot_limit)
                fail($sformatf("run %0d stopped with %0d of %0d frames seen", run - 1, next_index,
                               stop_slot_limit));
        end
    endtask

    // The experiment slot whose edge is nearest to a word's nominal start. While the slot clock
    // is stopped and the board's clocks run on, the slots are counted on from its last edge.
    function automatic integer slot_of(input longint unsigned start_time, input bit extrapolate, output bit found);
        longint signed nominal;
        longint signed distance;
        integer candidate;
        found = 1'b0;
        nominal = longint'(start_time) - latency_offset_ps;
        distance = nominal - longint'(edge_time[slot % EDGE_HISTORY]);
        if (extrapolate && edge_run[slot % EDGE_HISTORY] == run && edge_slot[slot % EDGE_HISTORY] == slot
                && distance > SLOT_PS / 2) begin
            found = 1'b1;
            return integer'(slot) + integer'((distance + SLOT_PS / 2 - 1) / SLOT_PS);
        end
        for (int back = 0; back < 16; back++) begin
            candidate = integer'(slot) - back;
            if (candidate < 0) break;
            if (edge_run[candidate % EDGE_HISTORY] != run || edge_slot[candidate % EDGE_HISTORY] != candidate)
                break;
            distance = nominal - longint'(edge_time[candidate % EDGE_HISTORY]);
            if (distance > -SLOT_PS / 2 && distance <= SLOT_PS / 2) begin
                found = 1'b1;
                return candidate;
            end
        end
        return 0;
    endfunction

    // collect the words of one lane
    genvar k;
    generate
        for (k = 0; k < N_LANES; k = k + 1) begin : lanes
            always @(negedge lane_aligned[k]) begin
                if (run > 0 && !window_open && next_index > 0 && next_index < slots_to_check)
                    fail($sformatf("run %0d: output lane %0d lost word alignment after %0d frames", run, k,
                                   next_index));
            end

            always @(posedge lane_level[k] or negedge lane_level[k]) level_time[k] = $time;

            always @(posedge lane_toggle[k] or negedge lane_toggle[k]) begin : take
                integer frame_slot;
                bit found;
                open_window();
                if (lane_aligned[k] && run > 0 && window_open) begin
                    frame_slot = slot_of(lane_time[k], 1'b1, found);
                    take_window_word(k, frame_slot, found);
                end else if (lane_aligned[k] && run > 0) begin
                    frame_slot = slot_of(lane_time[k], 1'b0, found);
                    if (found) begin
                        if (!pending_mask.exists(frame_slot)) pending_mask[frame_slot] = '0;
                        pending_word[frame_slot][k] = lane_word[20*k +: 20];
                        pending_time[frame_slot][k] = lane_time[k];
                        pending_mask[frame_slot][k] = 1'b1;
                        if (&pending_mask[frame_slot]) check_frame(frame_slot);
                    end
                end
            end
        end
    endgenerate

    // check one complete frame
    task automatic check_frame(input integer frame_slot);
        logic [19:0] words [0:N_LANES-1];
        logic [F_BITS-1:0] frame;
        logic [F_BITS-1:0] want;
        bit data;
        bit training;
        bit tags_ok;
        integer index;
        longint signed latency;
        longint unsigned times [0:N_LANES-1];
        for (int lane_index = 0; lane_index < N_LANES; lane_index++) begin
            words[lane_index] = pending_word[frame_slot][lane_index];
            times[lane_index] = pending_time[frame_slot][lane_index];
        end
        data = 1'b1;
        training = 1'b1;
        tags_ok = 1'b1;
        for (int lane_index = 0; lane_index < N_LANES; lane_index++) begin
            data &= is_data(words[lane_index]);
            training &= is_training(words[lane_index]);
            if (words[lane_index][19] != frame_slot[lane_index]) tags_ok = 1'b0;
        end
        index = frame_slot - RUN_START_SLOT;
        pending_word.delete(frame_slot);
        pending_time.delete(frame_slot);
        pending_mask.delete(frame_slot);

        // no data frame before the run state
        if (index < 0) begin
            if (!training) fail($sformatf("run %0d slot %0d: not a training frame before the run state (%h %h %h %h)",
                                          run, frame_slot, words[0], words[1], words[2], words[3]));
            return;
        end
        if (index >= slots_to_check) return;
        frames_total = frames_total + 1;

        // frame order
        if (index != next_index)
            fail($sformatf("run %0d: frame for local slot %0d arrived, expected slot %0d", run, frame_slot,
                           RUN_START_SLOT + next_index));
        next_index = index + 1;

        // F bit for bit
        for (int lane_index = 0; lane_index < N_LANES; lane_index++)
            frame[PAYLOAD_PER_LANE*lane_index +: PAYLOAD_PER_LANE] = words[lane_index][PAYLOAD_PER_LANE-1:0];
        want = (run == 1 && expected_first.size() > 0) ? expected_first[index] : expected[index];
        if (data && tags_ok && frame == want) begin
            passed = passed + 1;
        end else begin
            frame_failures = frame_failures + 1;
            if (!data) not_data_frames = not_data_frames + 1;
            else for (int b = 0; b < F_BITS; b++) if (frame[b] != want[b]) bit_errors[b]++;
            fail($sformatf("run %0d slot %0d (event slot %0d): F %h expected %h%s%s", run, frame_slot,
                           frame_slot - LATENCY_SLOTS, frame, want, data ? "" : ", not a data frame",
                           tags_ok ? "" : ", wrong tags"));
        end

        // pin-to-pin latency of every lane
        latency = 0;
        for (int lane_index = 0; lane_index < N_LANES; lane_index++) begin
            latency = longint'(times[lane_index]) - longint'(edge_time[frame_slot % EDGE_HISTORY]);
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (latency - latency_offset_ps > latency_tolerance_ps ||
                    latency_offset_ps - latency > latency_tolerance_ps)
                break;
        end
        if (latency - latency_offset_ps <= latency_tolerance_ps &&
                latency_offset_ps - latency <= latency_tolerance_ps)
            passed = passed + 1;
        else
            fail($sformatf("run %0d slot %0d: first bit %0d ps after the edge of local slot %0d, expected %0d +- %0d ps",
                           run, frame_slot, latency, frame_slot, latency_offset_ps, latency_tolerance_ps));
        run_checked = run_checked + 1;
        if (run_checked == slots_to_check && run == runs_planned) done = 1'b1;
    endtask

    // The window opens at the first clock stop, listed recovery or HOLD entry of a run and stays
    // open until the next sync. Every word the lanes send in it must belong to a whole data frame
    // equal to the model's frame of its slot, or be a whole training word, or the lanes must be
    // low, because an ODDRX2F keeps the level of the last bit it sent and a cut word can read as a
    // data frame at the global trigger.
    always @(clock_stops or hold_entries) open_window();

    task automatic open_window();
        if (window_open || run == 0 || run != run_started) return;
        if (clock_stops == stops_at_run_start && hold_entries == holds_at_run_start) return;
        window_open = 1'b1;
        window_run = run;
        window_cause = (clock_stops != stops_at_run_start) ? "a clock stop or listed recovery" : "a HOLD entry";
        window_start = $time;
        window_faults = 0;
        window_frames = 0;
        window_training = 0;
        window_last_slot = -1;
        window_last_frame = '0;
        window_quiet = 1'b0;
        window_quiet_periods = 0;
        window_quiet_time = 0;
        window_training_time = 0;
        held_reported = '0;
        ones_reported = '0;
        $display("output checker: run %0d: stop window opened at %0t ps by %s after %0d frames", run, $time,
                 window_cause, next_index);
    endtask

    task automatic window_fault(input string message);
        window_faults = window_faults + 1;
        window_faults_total = window_faults_total + 1;
        if (!cut_exempt) fail({"stop window: ", message});
        else if (window_faults <= MAX_REPORTS) $display("output checker: exempt: stop window: %s", message);
    endtask

    // lanes of a frame as hex words, a lane without a word as -----
    function automatic string window_lanes(input integer frame_slot);
        string text;
        text = "";
        for (int lane_index = 0; lane_index < N_LANES; lane_index++) begin
            if (pending_mask[frame_slot][lane_index])
                text = {text, $sformatf("%05h", pending_word[frame_slot][lane_index])};
            else
                text = {text, "-----"};
            if (lane_index < N_LANES - 1) text = {text, " "};
        end
        return text;
    endfunction

    // one word of a lane in the stop window
    task automatic take_window_word(input integer lane_index, input integer frame_slot, input bit found);
        logic [19:0] word;
        word = lane_word[20*lane_index +: 20];
        if (word == 20'hFFFFF) begin
            if (ones_reported[lane_index]) return;
            ones_reported[lane_index] = 1'b1;
            window_fault($sformatf("run %0d slot %0d: lane %0d sent an all-ones word, a lane held high after a cut word",
                                   run, frame_slot, lane_index));
            return;
        end
        if (is_training(word) && word[19] == word[8 + lane_index]) begin
            window_training = window_training + 1;
            if (window_quiet_periods > 0 && window_training_time == 0) window_training_time = lane_time[lane_index];
            return;
        end
        if (!found) begin
            if (word != 20'h00000)
                window_fault($sformatf("run %0d: lane %0d sent %05h at %0t ps, in no slot", run, lane_index, word,
                                       lane_time[lane_index]));
            return;
        end
        if (!pending_mask.exists(frame_slot)) pending_mask[frame_slot] = '0;
        pending_word[frame_slot][lane_index] = word;
        pending_time[frame_slot][lane_index] = lane_time[lane_index];
        pending_mask[frame_slot][lane_index] = 1'b1;
        if (&pending_mask[frame_slot]) check_window_frame(frame_slot);
    endtask

    // A frame of the window with anything but low lanes must be a whole data frame with the
    // model's F of its slot
    task automatic check_window_frame(input integer frame_slot);
        logic [F_BITS-1:0] frame;
        logic [F_BITS-1:0] want;
        logic [19:0] word;
        integer sending;
        integer index;
        string lanes;
        string reasons;
        sending = 0;
        reasons = "";
        frame = '0;
        for (int lane_index = 0; lane_index < N_LANES; lane_index++) begin
            word = pending_word[frame_slot][lane_index];
            if (!pending_mask[frame_slot][lane_index]) begin
                reasons = {reasons, $sformatf(", lane %0d sent no word", lane_index)};
                continue;
            end
            if (word == 20'h00000) begin
                reasons = {reasons, $sformatf(", lane %0d low", lane_index)};
                continue;
            end
            sending = sending + 1;
            frame[PAYLOAD_PER_LANE*lane_index +: PAYLOAD_PER_LANE] = word[PAYLOAD_PER_LANE-1:0];
            if (!is_data(word)) reasons = {reasons, $sformatf(", lane %0d sent a partial word", lane_index)};
            else if (word[19] != frame_slot[lane_index])
                reasons = {reasons, $sformatf(", lane %0d has the wrong tag", lane_index)};
        end
        lanes = window_lanes(frame_slot);
        index = frame_slot - RUN_START_SLOT;
        pending_word.delete(frame_slot);
        pending_time.delete(frame_slot);
        pending_mask.delete(frame_slot);
        if (sending == 0) return;
        if (reasons != "") begin
            window_fault($sformatf("run %0d slot %0d (event slot %0d): lanes %s are not a whole data frame (%s), F %h",
                                   run, frame_slot, frame_slot - LATENCY_SLOTS, lanes,
                                   reasons.substr(2, reasons.len() - 1), frame));
            return;
        end
        if (index < 0 || index >= expected.size()) begin
            window_fault($sformatf("run %0d slot %0d (event slot %0d): lanes %s carry F %h where the model has no frame",
                                   run, frame_slot, frame_slot - LATENCY_SLOTS, lanes, frame));
            return;
        end
        want = (run == 1 && expected_first.size() > 0) ? expected_first[index] : expected[index];
        if (frame != want) begin
            window_fault($sformatf("run %0d slot %0d (event slot %0d): lanes %s carry F %h, the model's frame is %h, a frame the decision never formed",
                                   run, frame_slot, frame_slot - LATENCY_SLOTS, lanes, frame, want));
            return;
        end
        window_frames = window_frames + 1;
        window_last_slot = frame_slot;
        window_last_frame = frame;
    endtask

    // frames left incomplete, lanes held high, and the lanes going low
    task automatic watch_window(input bit closing);
        integer stale [$];
        longint unsigned first_time;
        bit all_low;
        longint unsigned last_transition;
        foreach (pending_mask[frame_slot]) begin
            first_time = 64'hFFFFFFFFFFFFFFFF;
            for (int lane_index = 0; lane_index < N_LANES; lane_index++)
                if (pending_mask[frame_slot][lane_index] && pending_time[frame_slot][lane_index] < first_time)
                    first_time = pending_time[frame_slot][lane_index];
            if (closing || first_time + STALE_PS < $time) stale.push_back(frame_slot);
        end
        foreach (stale[i]) check_window_frame(stale[i]);

        all_low = 1'b1;
        last_transition = 0;
        for (int lane_index = 0; lane_index < N_LANES; lane_index++) begin
            if (lane_level[lane_index] !== 1'b0) all_low = 1'b0;
            if (level_time[lane_index] > last_transition) last_transition = level_time[lane_index];
            if (lane_level[lane_index] === 1'b1 && !held_reported[lane_index]
                    && level_time[lane_index] + HIGH_LIMIT_PS < $time) begin
                held_reported[lane_index] = 1'b1;
                window_fault($sformatf("run %0d: output lane %0d held high from %0t ps, a cut word", run, lane_index,
                                       level_time[lane_index]));
            end
        end
        if (all_low && !window_quiet && last_transition + QUIET_PS < $time) begin
            window_quiet = 1'b1;
            window_quiet_periods = window_quiet_periods + 1;
            if (window_quiet_periods == 1) window_quiet_time = last_transition;
            $display("output checker: run %0d: lanes low from %0t ps", run, last_transition);
        end else if (window_quiet && (!all_low || last_transition + QUIET_PS >= $time)) begin
            window_quiet = 1'b0;
            $display("output checker: run %0d: lanes active again at %0t ps", run, last_transition);
        end
    endtask

    initial begin : window_watch
        forever begin
            #(SLOT_PS / 2);
            if (window_open) watch_window(1'b0);
        end
    end

    task automatic close_window();
        if (!window_open) return;
        watch_window(1'b1);
        window_open = 1'b0;
        windows_closed = windows_closed + 1;
        if (window_faults == 0) passed = passed + 1;
        else windows_faulty = windows_faulty + 1;
        $display("output checker: run %0d: stop window from %0t ps (%s): %0d data frames equal to the model, the last in slot %0d (F %h), lanes low from %0t ps (%0d low periods), %0d training words, the first after the lanes were low at %0t ps, %0d faults%s",
                 window_run, window_start, window_cause, window_frames, window_last_slot, window_last_frame,
                 window_quiet_time, window_quiet_periods, window_training, window_training_time, window_faults,
                 (cut_exempt && window_faults > 0) ? " (exempt, +link_cut_exempt)" : "");
    endtask


    function automatic string window_summary();
        return $sformatf("%0d stop windows checked, %0d with faults, %0d faults%s", windows_closed, windows_faulty,
                         window_faults_total, cut_exempt ? " (exempt, +link_cut_exempt)" : "");
    endfunction

    // which F bits differed, for the summary
    function automatic string bit_error_summary();
        string text;
        text = $sformatf("F wrong in %0d frames, %0d of them not data frames", frame_failures, not_data_frames);
        for (int b = 0; b < F_BITS; b++)
            if (bit_errors[b] > 0) text = {text, $sformatf(", F[%0d] wrong in %0d", b, bit_errors[b])};
        return text;
    endfunction
endmodule
`default_nettype wire
