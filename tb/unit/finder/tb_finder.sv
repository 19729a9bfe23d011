// Hough finder unit bench

`timescale 1ns/1ps
`default_nettype none

module tb_finder;
`include "unit_bench.svh"

    localparam int N_QUADRANTS = 4;
    localparam int MAP_SLOTS = 6;         // map of find slot f at local slot f+6
    localparam int SELECT_SLOTS = 9;      // selection of f at local slot f+9
    localparam int HOLD_CHECK_SLOTS = 8;  // edge hold of f checked at local slot f+8
    localparam int FIRST_SLOT = 1024;
    localparam int DRIFT_SLOTS = 8;
    localparam int FIND_THRESHOLD = 3;
    localparam int EDGE_SLOTS = 8000;     // boundary slots after the DR-6 sweep
    localparam int EDGE_CASES_MINIMUM = 20;

    logic clk125, rst125, slot_start;
    logic [2:0] phase;
    logic [15:0] slot;
    logic mid_reset, after_reset, in_reset_q = 1'b0;

    unit_slot_clock #(.FIRST_SLOT(FIRST_SLOT)) clock (
        .clk125(clk125), .rst125(rst125), .slot_start(slot_start), .phase(phase), .slot(slot),
        .mid_reset(mid_reset), .after_reset(after_reset));

    // a unit in reset presents valid = 0 on every output (Specification, section 12); checked
    // in every cycle after a mid-traffic reset edge and in the first cycle after the reset
    always @(posedge clk125) in_reset_q <= mid_reset;

    // expected values per find slot, indexed by f - first find slot
    typedef struct {
        logic [127:0] map0;
        logic [191:0] map2;
        logic [255:0] map4;
        logic [319:0] map6;
        logic [3:0]   valid;
        logic [6:0]   col [N_QUADRANTS];
        logic [3:0]   row [N_QUADRANTS];
        logic [10:0]  hold_first [N_QUADRANTS];
        logic [10:0]  hold_last [N_QUADRANTS];
    } find_slot_t;

    find_slot_t vectors [$];
    int first_find_slot;
    bit per_slot_expected;

    // DUT
    logic [127:0] hitmap_sl0;
    logic [191:0] hitmap_sl2;
    logic [255:0] hitmap_sl4;
    logic [319:0] hitmap_sl6;
    logic [10:0] first_hold [N_QUADRANTS];
    logic [10:0] last_hold [N_QUADRANTS];
    logic [11:0] exchange_sel [N_QUADRANTS];
    logic sel_valid [N_QUADRANTS];
    logic [6:0] sel_col [N_QUADRANTS];
    logic [3:0] sel_row [N_QUADRANTS];
    logic [15:0] sel_slot [N_QUADRANTS];
    logic ahead_valid [N_QUADRANTS];
    logic [6:0] ahead_col [N_QUADRANTS];
    logic [3:0] ahead_row [N_QUADRANTS];

    for (genvar q = 0; q < N_QUADRANTS; q++) begin : quadrant
        hough_finder #(.QUADRANT(q)) dut (
            .clk125(clk125), .rst125(rst125),
            .slot_start(slot_start), .phase(phase), .slot(slot),
            .clear(1'b0), .find_threshold(3'(FIND_THRESHOLD)),
            .hitmap_sl0(hitmap_sl0), .hitmap_sl2(hitmap_sl2),
            .hitmap_sl4(hitmap_sl4), .hitmap_sl6(hitmap_sl6),
            .first_hold_out(first_hold[q]), .last_hold_out(last_hold[q]),
            .left_hold_in(last_hold[(q + N_QUADRANTS - 1) % N_QUADRANTS]),
            .right_hold_in(first_hold[(q + 1) % N_QUADRANTS]),
            .exchange_sel_out(exchange_sel[q]),
            .left_sel_in(exchange_sel[(q + N_QUADRANTS - 1) % N_QUADRANTS]),
            .right_sel_in(exchange_sel[(q + 1) % N_QUADRANTS]),
            .ahead_valid(ahead_valid[q]), .ahead_col(ahead_col[q]), .ahead_row(ahead_row[q]),
            .sel_valid(sel_valid[q]), .sel_col(sel_col[q]), .sel_row(sel_row[q]),
            .sel_slot(sel_slot[q]));
    end

    // read finder_<tag>.hex
    function automatic bit load_finder(input string path);
        string lines[$];
        if (!bench_read_lines(path, lines)) return 0;
        foreach (lines[n]) begin
            find_slot_t v;
            int f, count;
            logic [3:0] valid [N_QUADRANTS];
            count = $sscanf(lines[n],
                "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                f, v.map0, v.map2, v.map4, v.map6,
                valid[0], v.col[0], v.row[0], v.hold_first[0], v.hold_last[0],
                valid[1], v.col[1], v.row[1], v.hold_first[1], v.hold_last[1],
                valid[2], v.col[2], v.row[2], v.hold_first[2], v.hold_last[2],
                valid[3], v.col[3], v.row[3], v.hold_first[3], v.hold_last[3]);
            if (count != 25) begin
                bench_error($sformatf("bad line %0d of %s", n, path));
                return 0;
            end
            for (int q = 0; q < N_QUADRANTS; q++) v.valid[q] = valid[q][0];
            if (n == 0) first_find_slot = f;
            else if (f != first_find_slot + n) begin
                bench_error($sformatf("find slot %h out of order in %s", f, path));
                return 0;
            end
            vectors.push_back(v);
        end
        return vectors.size() > 0;
    endfunction

    // DR-6 sweep: maps from the axial links of links.hex, expected cells from tracks.txt
    typedef struct {
        int event_slot;
        int selections;
        string cells;
    } sweep_track_t;
    sweep_track_t sweep_tracks [$];
    int sweep_spacing;

    function automatic bit load_sweep(input string dir);
        string lines[$];
        logic [17:0] records [$][24];
        if (!bench_read_lines({dir, "/links.hex"}, lines)) return 0;
        foreach (lines[n]) begin
            logic [17:0] r [24];
            int count;
            count = $sscanf(lines[n], "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                r[0], r[1], r[2], r[3], r[4], r[5], r[6], r[7], r[8], r[9], r[10], r[11],
                r[12], r[13], r[14], r[15], r[16], r[17], r[18], r[19], r[20], r[21], r[22], r[23]);
            if (count != 24) begin
                bench_error($sformatf("bad line %0d of links.hex", n));
                return 0;
            end
            records.push_back(r);
        end
        first_find_slot = FIRST_SLOT;
        // hit map of find slot f: ids with a valid record in data slots f-D+1 .. f (section 4.2)
        for (int f = 0; f < records.size(); f++) begin
            find_slot_t v;
            v.map0 = '0; v.map2 = '0; v.map4 = '0; v.map6 = '0; v.valid = '0;
            for (int s = (f - DRIFT_SLOTS + 1 < 0 ? 0 : f - DRIFT_SLOTS + 1); s <= f; s++)
                for (int link = 0; link < 4; link++)
                    for (int lane = 0; lane < 3; lane++) begin
                        logic [17:0] rec;
                        rec = records[s][3 * link + lane];
                        if (rec[17])
                            case (link)
                                0: v.map0[rec[16:8]] = 1'b1;
                                1: v.map2[rec[16:8]] = 1'b1;
                                2: v.map4[rec[16:8]] = 1'b1;
                                default: v.map6[rec[16:8]] = 1'b1;
                            endcase
                    end
            vectors.push_back(v);
        end
        lines.delete();
        if (!bench_read_lines({dir, "/tracks.txt"}, lines)) return 0;
        foreach (lines[n]) begin
            sweep_track_t t;
            real phi0, omega;
            int column, row, admitted, offset;
            if ($sscanf(lines[n], "%h %f %f %d %d %d %d", t.event_slot, phi0, omega, column, row,
                        t.selections, admitted) != 7) begin
                bench_error($sformatf("bad line %0d of tracks.txt", n));
                return 0;
            end
            // the cells are the fields after the seventh
            offset = 0;
            for (int field = 0, i = 0; i < lines[n].len(); i++)
                if (lines[n][i] == " ") begin
                    field++;
                    if (field == 7) offset = i + 1;
                end
            t.cells = lines[n].substr(offset, lines[n].len() - 1);
            while (t.cells.len() > 0 && (t.cells[t.cells.len() - 1] == "\n"
                                         || t.cells[t.cells.len() - 1] == " "))
                t.cells = t.cells.substr(0, t.cells.len() - 2);
            sweep_tracks.push_back(t);
        end
        sweep_spacing = sweep_tracks.size() > 1 ? sweep_tracks[1].event_slot - sweep_tracks[0].event_slot : 16;
        return 1;
    endfunction

    // reference of the vote, peak, hold and edge-exchange rules
    `include "hough_patterns.vh"
    localparam int N_COLUMNS = 128;
    localparam int N_ROWS = 11;
    localparam int OWNED_COLUMNS = 32;
    localparam int HOLD_RADIUS = 2;
    localparam int LEVEL_OFFSET = 2;

    bit reference_hold [N_COLUMNS][N_ROWS];
    int column1_to_left;                  // column-1 selections holding the left neighbour's column 31
    int column1_from_left;                // column-31 selections holding the right neighbour's column 1

    // votes of one cell from the hit maps unpacked into bits, lowest id first
    function automatic int cell_votes(ref bit hits [4][HOUGH_N_SL6], input int column, input int row);
        int sizes [4] = '{HOUGH_N_SL0, HOUGH_N_SL2, HOUGH_N_SL4, HOUGH_N_SL6};
        int votes = 0;
        for (int superlayer = 0; superlayer < 4; superlayer++) begin
            int entry, low, last;
            bit hit = 0;
            entry = (column * N_ROWS + row) * 4 + superlayer;
            low = int'(HOUGH_PATTERN_LO[9 * entry +: 9]);
            last = int'(HOUGH_PATTERN_WM1[3 * entry +: 3]);
            for (int k = 0; k <= last; k++) hit |= hits[superlayer][(low + k) % sizes[superlayer]];
            votes += int'(hit);
        end
        return votes;
    endfunction

    function automatic int column_distance(input int a, input int b);
        int d;
        d = (a - b + N_COLUMNS) % N_COLUMNS;
        return d > N_COLUMNS / 2 ? N_COLUMNS - d : d;
    endfunction

    // one find slot: selections and edge hold columns into v, hold kept for the next slot
    function automatic void reference_step(ref find_slot_t v);
        int level [N_COLUMNS][N_ROWS];
        bit over [N_COLUMNS][N_ROWS];
        bit peak [N_COLUMNS][N_ROWS];
        bit hold_in [N_COLUMNS][N_ROWS];
        bit hold [N_COLUMNS][N_ROWS];
        bit raw_valid [N_QUADRANTS];
        int raw_column [N_QUADRANTS];
        int raw_row [N_QUADRANTS];
        bit hits [4][HOUGH_N_SL6];

        // votes, threshold, level
        for (int id = 0; id < HOUGH_N_SL6; id++) begin
            hits[0][id] = id < HOUGH_N_SL0 && v.map0[id % HOUGH_N_SL0];
            hits[1][id] = id < HOUGH_N_SL2 && v.map2[id % HOUGH_N_SL2];
            hits[2][id] = id < HOUGH_N_SL4 && v.map4[id % HOUGH_N_SL4];
            hits[3][id] = v.map6[id];
        end
        for (int c = 0; c < N_COLUMNS; c++)
            for (int w = 0; w < N_ROWS; w++) begin
                int votes;
                votes = cell_votes(hits, c, w);
                over[c][w] = votes >= FIND_THRESHOLD;
                level[c][w] = votes > LEVEL_OFFSET ? votes - LEVEL_OFFSET : 0;
            end

        // peaks: above the neighbours before, not below those after
        for (int c = 0; c < N_COLUMNS; c++)
            for (int w = 0; w < N_ROWS; w++) begin
                peak[c][w] = over[c][w];
                for (int dc = -1; dc <= 1; dc++)
                    for (int dw = -1; dw <= 1; dw++) begin
                        int nc, nw;
                        nc = (c + dc + N_COLUMNS) % N_COLUMNS;
                        nw = w + dw;
                        if ((dc == 0 && dw == 0) || nw < 0 || nw >= N_ROWS) continue;
                        if (dc < 0 || (dc == 0 && dw < 0)) peak[c][w] &= level[c][w] > level[nc][nw];
                        else peak[c][w] &= level[c][w] >= level[nc][nw];
                    end
            end

        // hold_in from the hold of the previous find slot
        for (int c = 0; c < N_COLUMNS; c++)
            for (int w = 0; w < N_ROWS; w++) begin
                bit near = 0;
                for (int dc = -1; dc <= 1; dc++)
                    for (int dw = -1; dw <= 1; dw++)
                        if (w + dw >= 0 && w + dw < N_ROWS)
                            near |= reference_hold[(c + dc + N_COLUMNS) % N_COLUMNS][w + dw];
                hold_in[c][w] = over[c][w] && near;
                hold[c][w] = hold_in[c][w];
            end

        // first unmasked peak of each quadrant's own columns
        for (int q = 0; q < N_QUADRANTS; q++) begin
            raw_valid[q] = 0;
            raw_column[q] = 0;
            raw_row[q] = 0;
            for (int c = OWNED_COLUMNS * q; c < OWNED_COLUMNS * (q + 1) && !raw_valid[q]; c++)
                for (int w = 0; w < N_ROWS && !raw_valid[q]; w++)
                    if (peak[c][w] && !hold[c][w]) begin
                        raw_valid[q] = 1;
                        raw_column[q] = c;
                        raw_row[q] = w;
                    end
        end

        // hold around every selection, the dropped ones included
        for (int q = 0; q < N_QUADRANTS; q++)
            if (raw_valid[q]) begin
                int column1_left, column1_right;
                bit to_left = 0, to_right = 0;
                column1_left = (raw_column[q] + N_COLUMNS - 2) % N_COLUMNS;
                column1_right = (raw_column[q] + 2) % N_COLUMNS;
                for (int dc = -HOLD_RADIUS; dc <= HOLD_RADIUS; dc++)
                    for (int w = raw_row[q] - HOLD_RADIUS; w <= raw_row[q] + HOLD_RADIUS; w++) begin
                        int c;
                        c = (raw_column[q] + dc + N_COLUMNS) % N_COLUMNS;
                        if (w < 0 || w >= N_ROWS || !over[c][w]) continue;
                        if (!hold_in[c][w] && raw_column[q] % OWNED_COLUMNS == 1 && c == column1_left)
                            to_left = 1;
                        if (!hold_in[c][w] && raw_column[q] % OWNED_COLUMNS == OWNED_COLUMNS - 1
                            && c == column1_right)
                            to_right = 1;
                        hold[c][w] = 1;
                    end
                if (to_left) column1_to_left++;
                if (to_right) column1_from_left++;
            end

        // same-slot boundary rule: a quadrant yields to the one before it
        for (int q = 0; q < N_QUADRANTS; q++) begin
            int previous;
            previous = (q + N_QUADRANTS - 1) % N_QUADRANTS;
            v.valid[q] = raw_valid[q];
            if (raw_valid[q] && raw_valid[previous]
                && column_distance(raw_column[q], raw_column[previous]) <= HOLD_RADIUS
                && (raw_row[q] - raw_row[previous] <= HOLD_RADIUS
                    && raw_row[previous] - raw_row[q] <= HOLD_RADIUS))
                v.valid[q] = 0;
            v.col[q] = 7'(raw_column[q]);
            v.row[q] = 4'(raw_row[q]);
            for (int w = 0; w < N_ROWS; w++) begin
                v.hold_first[q][w] = hold[OWNED_COLUMNS * q][w];
                v.hold_last[q][w] = hold[OWNED_COLUMNS * q + OWNED_COLUMNS - 1][w];
            end
        end
        reference_hold = hold;
    endfunction

    // run the reference over every find slot; fill or compare the expected values
    function automatic void reference_run(input bit fill);
        int differences = 0;
        foreach (reference_hold[c, w]) reference_hold[c][w] = 0;
        foreach (vectors[n]) begin
            find_slot_t v;
            v = vectors[n];
            reference_step(v);
            if (fill) vectors[n] = v;
            else for (int q = 0; q < N_QUADRANTS; q++) begin
                bit same;
                same = v.valid[q] == vectors[n].valid[q] && v.hold_first[q] == vectors[n].hold_first[q]
                       && v.hold_last[q] == vectors[n].hold_last[q]
                       && (!v.valid[q] || (v.col[q] == vectors[n].col[q] && v.row[q] == vectors[n].row[q]));
                if (!same) differences++;
            end
        end
        if (!fill) `CHECK("reference against the vectors, quadrant slots differing", differences, 0)
        $display("finder: reference, %0d column-1 selections hold column 31 on the left, %0d column-31 selections hold column 1 on the right",
                 column1_to_left, column1_from_left);
    endfunction

    // set one hit in the pattern of a cell on most superlayers
    function automatic void add_cluster(ref find_slot_t v, input int column, input int row);
        for (int superlayer = 0; superlayer < 4; superlayer++) begin
            int entry, id;
            if ($urandom_range(5) == 0) continue;
            entry = (column * N_ROWS + row) * 4 + superlayer;
            id = int'(HOUGH_PATTERN_LO[9 * entry +: 9])
                 + int'($urandom_range(int'(HOUGH_PATTERN_WM1[3 * entry +: 3])));
            case (superlayer)
                0: v.map0[id % HOUGH_N_SL0] = 1'b1;
                1: v.map2[id % HOUGH_N_SL2] = 1'b1;
                2: v.map4[id % HOUGH_N_SL4] = 1'b1;
                default: v.map6[id % HOUGH_N_SL6] = 1'b1;
            endcase
        end
    endfunction

    // Boundary clusters within three columns of a quadrant edge. An inner cluster in half of the
    // quadrants takes their selection, so that over cells at their edges stay unselected and
    // unheld. Maps are kept four slots so that hold carries, and every 16th slot is empty.
    function automatic void add_edge_slots(input int count, input int seed);
        find_slot_t v;
        int unused;
        unused = $urandom(seed);
        v.map0 = '0; v.map2 = '0; v.map4 = '0; v.map6 = '0; v.valid = '0;
        for (int n = 0; n < count; n++) begin
            if (n % 16 == 15) begin
                v.map0 = '0; v.map2 = '0; v.map4 = '0; v.map6 = '0;
            end else if (n % 4 == 0) begin
                v.map0 = '0; v.map2 = '0; v.map4 = '0; v.map6 = '0;
                for (int q = 0; q < N_QUADRANTS; q++)
                    if ($urandom_range(1) == 0)
                        add_cluster(v, OWNED_COLUMNS * q + 6 + int'($urandom_range(19)),
                                    int'($urandom_range(N_ROWS - 1)));
                for (int cluster = 0; cluster < 1 + int'($urandom_range(3)); cluster++)
                    add_cluster(v, (OWNED_COLUMNS * int'($urandom_range(N_QUADRANTS - 1)) + N_COLUMNS - 3
                                    + int'($urandom_range(5))) % N_COLUMNS,
                                int'($urandom_range(N_ROWS - 1)));
            end
            vectors.push_back(v);
        end
    endfunction

    // drive the map of find slot slot-6 from phase 0 of each slot
    always @(posedge clk125) begin
        int index;
        if (phase == 3'd4) begin
            index = int'(slot) + 1 - MAP_SLOTS - first_find_slot;
            if (index >= 0 && index < vectors.size()) begin
                hitmap_sl0 <= vectors[index].map0;
                hitmap_sl2 <= vectors[index].map2;
                hitmap_sl4 <= vectors[index].map4;
                hitmap_sl6 <= vectors[index].map6;
            end else begin
                hitmap_sl0 <= '0; hitmap_sl2 <= '0; hitmap_sl4 <= '0; hitmap_sl6 <= '0;
            end
        end
    end

    // selections seen by the bench, for the DR-6 sweep
    string seen_cells [int];
    int seen_count [int];

    // check in the middle of each cycle
    always @(negedge clk125) begin
        int index;
        if (in_reset_q) begin
            for (int q = 0; q < N_QUADRANTS; q++)
                `CHECK($sformatf("slot %h phase %0d q=%0d sel_valid in reset", slot, phase, q),
                       sel_valid[q], 1'b0)
            bench_reset_checks++;
        end
        if (!rst125 && !after_reset && vectors.size() > 0) begin
            // selection of f at phase 0..4 of f+9
            index = int'(slot) - SELECT_SLOTS - first_find_slot;
            if (index >= 0 && index < vectors.size()) begin
                for (int q = 0; q < N_QUADRANTS; q++) begin
                    if (per_slot_expected) begin
                    `CHECK($sformatf("f=%h q=%0d phase %0d valid", first_find_slot + index, q, phase),
                           sel_valid[q], vectors[index].valid[q])
                    if (vectors[index].valid[q] && sel_valid[q]) begin
                        `CHECK($sformatf("f=%h q=%0d col", first_find_slot + index, q),
                               sel_col[q], vectors[index].col[q])
                        `CHECK($sformatf("f=%h q=%0d row", first_find_slot + index, q),
                               sel_row[q], vectors[index].row[q])
                        `CHECK($sformatf("f=%h q=%0d slot", first_find_slot + index, q),
                               sel_slot[q], 16'(first_find_slot + index))
                    end
                    end
                    if (phase == 3'd0 && sel_valid[q]) begin
                        int track;
                        track = (first_find_slot + index - FIRST_SLOT) / sweep_spacing;
                        seen_cells[track] = {seen_cells.exists(track) ? {seen_cells[track], " "} : "",
                                             $sformatf("%0d:%0d:%0d", q, sel_col[q], sel_row[q])};
                        seen_count[track] = seen_count.exists(track) ? seen_count[track] + 1 : 1;
                    end
                end
            end
            // the same selection ahead, in phases 2..4 of f+8
            index = int'(slot) + 1 - SELECT_SLOTS - first_find_slot;
            if (per_slot_expected && phase >= 3'd2 && index >= 0 && index < vectors.size())
                for (int q = 0; q < N_QUADRANTS; q++) begin
                    `CHECK($sformatf("f=%h q=%0d ahead valid", first_find_slot + index, q),
                           ahead_valid[q], vectors[index].valid[q])
                    if (vectors[index].valid[q] && ahead_valid[q]) begin
                        `CHECK($sformatf("f=%h q=%0d ahead col", first_find_slot + index, q),
                               ahead_col[q], vectors[index].col[q])
                        `CHECK($sformatf("f=%h q=%0d ahead row", first_find_slot + index, q),
                               ahead_row[q], vectors[index].row[q])
                    end
                end
            // hold of f at phase 0 of f+8
            index = int'(slot) - HOLD_CHECK_SLOTS - first_find_slot;
            if (per_slot_expected && phase == 3'd0 && index >= 0 && index < vectors.size())
                for (int q = 0; q < N_QUADRANTS; q++) begin
                    `CHECK($sformatf("f=%h q=%0d hold first column", first_find_slot + index, q),
                           first_hold[q], vectors[index].hold_first[q])
                    `CHECK($sformatf("f=%h q=%0d hold last column", first_find_slot + index, q),
                           last_hold[q], vectors[index].hold_last[q])
                end
        end
    end

    initial begin
        string path, dir;
        bit loaded;
        hitmap_sl0 = '0; hitmap_sl2 = '0; hitmap_sl4 = '0; hitmap_sl6 = '0;
        per_slot_expected = 1;
        if ($value$plusargs("dr6=%s", dir)) loaded = load_sweep(dir);
        else begin
            if (!$value$plusargs("vectors=%s", path)) path = "";
            loaded = load_finder(path);
        end
        if (!loaded) begin
            bench_error("cannot read the vectors (+vectors=FILE or +dr6=DIR)");
            bench_finish();
        end

        // check the reference on the model's vectors; the sweep and the boundary slots after
        // it take their expected values from it
        if (sweep_tracks.size() > 0) begin
            add_edge_slots(EDGE_SLOTS, 1);
            reference_run(1);
            `CHECK("column-1 selections holding column 31 on the left, at least the minimum",
                   column1_to_left >= EDGE_CASES_MINIMUM, 1'b1)
            `CHECK("column-31 selections holding column 1 on the right, at least the minimum",
                   column1_from_left >= EDGE_CASES_MINIMUM, 1'b1)
        end else reference_run(0);
        $display("finder: %0d find slots from %h", vectors.size(), first_find_slot);
        wait (!rst125);
        repeat ((vectors.size() + SELECT_SLOTS + 2) * 5) @(posedge clk125);
        if (sweep_tracks.size() > 0 && !after_reset) begin
            int without_one = 0;
            foreach (sweep_tracks[k]) begin
                int track;
                string cells;
                track = (sweep_tracks[k].event_slot - FIRST_SLOT) / sweep_spacing;
                cells = seen_cells.exists(track) ? seen_cells[track] : "";
                `CHECK($sformatf("DR-6 track %0d selections", k),
                       seen_count.exists(track) ? seen_count[track] : 0, sweep_tracks[k].selections)
                if (cells != sweep_tracks[k].cells) begin
                    bench_failed++;
                    $display("MISMATCH DR-6 track %0d cells: got '%s' expected '%s'", k, cells,
                             sweep_tracks[k].cells);
                end else bench_passed++;
                if ((seen_count.exists(track) ? seen_count[track] : 0) != 1) without_one++;
            end
            $display("finder: DR-6 sweep, %0d tracks, %0d without exactly one selection",
                     sweep_tracks.size(), without_one);
        end
        bench_finish();
    end
endmodule

`default_nettype wire
