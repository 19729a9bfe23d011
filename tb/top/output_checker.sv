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
        if (run > 1) close_run(1'b0);
        run_checked = 0;
        next_index = 0;
        stops_at_run_start = clock_stops;
        pending_word.delete();
        pending_time.delete();
        pending_mask.delete();
    end

    // end of a run: every frame of the checked part must have been seen
    task automatic close_run(input bit final_run);
        integer stop_slot_limit;
        if (final_run) begin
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

    // the experiment slot whose edge is nearest to a word's nominal start
    function automatic integer slot_of(input longint unsigned start_time, output bit found);
        longint signed nominal;
        longint signed distance;
        integer candidate;
        found = 1'b0;
        nominal = longint'(start_time) - latency_offset_ps;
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
                if (run > 0 && clock_stops == stops_at_run_start && next_index > 0 && next_index < slots_to_check)
                    fail($sformatf("run %0d: output lane %0d lost word alignment after %0d frames", run, k,
                                   next_index));
            end

            always @(posedge lane_toggle[k] or negedge lane_toggle[k]) begin : take
                integer frame_slot;
                bit found;
                if (lane_aligned[k] && run > 0 && clock_stops == stops_at_run_start) begin
                    frame_slot = slot_of(lane_time[k], found);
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
