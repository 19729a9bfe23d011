// Hough finder
//
// Vote array, peaks, hold and selection of one phi quadrant, with the same-slot boundary
// rule (Specification, section 4.3). Clock: clk125. The hit maps of find slot f are taken at
// phase 0 of local slot f+6; the selected cell of find slot f is presented from phase 0 to
// phase 4 of local slot f+9 (15 cycles), and ahead of that, in phases 2..4 of local slot f+8,
// to the track scheduler's lookup address registers. One find slot per local slot. The
// hold loop (hold of find slot f-1 to hold of find slot f, with the neighbours' edge columns
// and selections) closes in five cycles.
`default_nettype none

module hough_finder #(
    parameter integer QUADRANT = 0             // owns columns 32q .. 32q+31
) (
    input  wire          clk125,
    input  wire          rst125,

    // slot timing
    input  wire          slot_start,           // phase 0
    input  wire [2:0]    phase,                // 0..4
    input  wire [15:0]   slot,                 // local slot counter

    // control
    input  wire          clear,                // flush: hold and outputs cleared
    input  wire [2:0]    find_threshold,       // FIND_THRESHOLD, taken at phase 0 of f+6

    // hit maps of find slot f at phase 0 of local slot f+6
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0]  hitmap_sl0,           // each quadrant reads only its own id ranges
    input  wire [191:0]  hitmap_sl2,
    input  wire [255:0]  hitmap_sl4,
    input  wire [319:0]  hitmap_sl6,
    /* verilator lint_on UNUSEDSIGNAL */

    // neighbour exchange, find slot f-1 hold and find slot f selection
    output wire [10:0]   first_hold_out,       // hold of column 32q, to quadrant q-1
    output wire [10:0]   last_hold_out,        // hold of column 32q+31, to quadrant q+1
    input  wire [10:0]   left_hold_in,         // hold of column 32q-1, from quadrant q-1
    input  wire [10:0]   right_hold_in,        // hold of column 32q+32, from quadrant q+1
    output wire [11:0]   exchange_sel_out,     // {valid, column[6:0], row[3:0]} to both neighbours
    input  wire [11:0]   left_sel_in,          // exchange_sel_out of quadrant q-1
    input  wire [11:0]   right_sel_in,         // exchange_sel_out of quadrant q+1

    // selected cell of find slot f ahead of the output, phases 2 .. 4 of local slot f+8
    output wire          ahead_valid,
    output wire [6:0]    ahead_col,
    output wire [3:0]    ahead_row,

    // selected cell of find slot f, phase 0 .. 4 of local slot f+9
    output reg           sel_valid,
    output reg  [6:0]    sel_col,
    output reg  [3:0]    sel_row,
    output reg  [15:0]   sel_slot
);

    /* verilator lint_off UNUSEDPARAM */
`include "hough_patterns.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam integer N_COLUMNS = HOUGH_N_COLS;
    localparam integer N_ROWS = HOUGH_N_ROWS;
    localparam integer N_AXIAL = 4;
    localparam integer LO_WIDTH = 9;
    localparam integer WM1_WIDTH = 3;
    localparam integer MAP_WIDTH = HOUGH_N_SL6;            // widest axial superlayer
    localparam integer OWNED = N_COLUMNS / 4;              // 32 owned columns
    localparam integer LOCAL = OWNED + 2;                  // plus one guard column each side
    localparam integer FIRST_COLUMN = OWNED * QUADRANT;
    localparam integer OWNED_CELLS = OWNED * N_ROWS;
    localparam integer LOCAL_CELLS = LOCAL * N_ROWS;
    localparam integer HOLD_RADIUS = 2;                    // hold covers |dc| <= 2, |dw| <= 2
    localparam integer GROUP_SIZE = 4;                     // columns per selection group
    localparam integer N_GROUPS = OWNED / GROUP_SIZE;
    localparam integer MAX_VOTES = N_AXIAL;

    // Pipeline phases. The map of find slot f is valid in cycle 0 = phase 0 of f+6; stage
    // registers run every cycle, so stage k holds find slot f in cycles k .. k+4.
    localparam [2:0] PHASE_HOLD = 3'd3;      // cycle 8, phase 3 of f+7: hold of f loaded
    localparam [2:0] PHASE_KEEP = 3'd1;      // cycle 11, phase 1 of f+8: selection kept
    localparam [2:0] PHASE_OUTPUT = 3'd4;    // cycle 14, phase 4 of f+8: output loaded
    localparam [15:0] OUTPUT_SLOT_OFFSET = 16'd8;  // local slot f+8 when the output is loaded

    // index of the first set bit, lowest first
    function [3:0] first_row;
        input [N_ROWS-1:0] bits;
        integer r;
        begin
            first_row = 4'd0;
            for (r = N_ROWS - 1; r >= 0; r = r - 1)
                if (bits[r])
                    first_row = r[3:0];
        end
    endfunction

    function [1:0] first_of_four;
        input [GROUP_SIZE-2:0] bits;      // the last column is taken when the others are clear
        begin
            first_of_four = bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3;
        end
    endfunction

    // column distance within the hold radius, columns modulo 128; written as equalities so
    // that it maps to a small LUT tree instead of a carry chain
    function column_near;
        input [6:0] column;
        input [6:0] other;
        integer d;
        begin
            column_near = 1'b0;
            for (d = -HOLD_RADIUS; d <= HOLD_RADIUS; d = d + 1)
                if (other == column + d[6:0])
                    column_near = 1'b1;
        end
    endfunction

    function row_near;
        input [3:0] row;
        input [3:0] other;
        integer d;
        begin
            row_near = 1'b0;
            for (d = -HOLD_RADIUS; d <= HOLD_RADIUS; d = d + 1)
                if (other == row + d[3:0])
                    row_near = 1'b1;
        end
    endfunction

    // the same for two selections, both variable
    function rows_near;
        input [3:0] row;
        input [3:0] other;
        integer r;
        begin
            rows_near = 1'b0;
            for (r = 0; r < N_ROWS; r = r + 1)
                if (row == r[3:0] && row_near(r[3:0], other))
                    rows_near = 1'b1;
        end
    endfunction

    genvar j, w, k, g;

    // After a reset or flush the stages still hold earlier maps, so hold is first loaded for
    // the first find slot whose map arrived afterwards, and that slot is the first selection
    // let out: two and three slot starts later.
    localparam [1:0] WARM_HOLD = 2'd2;
    localparam [1:0] WARM_OUTPUT = 2'd3;
    reg [1:0] warm;

    always @(posedge clk125) begin
        if (rst125 || clear)
            warm <= 2'd0;
        else if (slot_start && warm != WARM_OUTPUT)
            warm <= warm + 1'b1;
    end

    wire hold_running = warm >= WARM_HOLD;
    wire output_running = warm == WARM_OUTPUT;

    // threshold of the slot, as one "votes >= THR" flag per vote count
    reg  [2:0]           threshold_q;
    reg  [MAX_VOTES:0]   votes_pass;

    always @(posedge clk125) begin
        if (rst125)
            threshold_q <= 3'd0;
        else if (slot_start)
            threshold_q <= find_threshold;
    end

    integer count;
    always @(posedge clk125) begin
        for (count = 0; count <= MAX_VOTES; count = count + 1)
            votes_pass[count] <= count[2:0] >= threshold_q;
    end

    // cycle 0: register the maps
    reg [N_AXIAL*MAP_WIDTH-1:0] map_q;     // axial index a in [320a+319:320a]

    always @(posedge clk125) begin
        map_q <= {hitmap_sl6,
                  {(MAP_WIDTH - HOUGH_N_SL4){1'b0}}, hitmap_sl4,
                  {(MAP_WIDTH - HOUGH_N_SL2){1'b0}}, hitmap_sl2,
                  {(MAP_WIDTH - HOUGH_N_SL0){1'b0}}, hitmap_sl0};
    end

    // cycle 1: one vote bit per cell and superlayer
    reg [N_AXIAL*LOCAL_CELLS-1:0] vote_q;
    // cycle 2: level flags (votes >= 3, votes = 4) and over threshold
    reg [LOCAL_CELLS-1:0] level1_q;
    reg [LOCAL_CELLS-1:0] level2_q;
    reg [OWNED_CELLS-1:0] over_q;
    // cycle 3: peaks
    reg [OWNED_CELLS-1:0] peak_q;
    reg [OWNED_CELLS-1:0] over_d;
    // cycle 4: unmasked peaks
    reg [OWNED_CELLS-1:0] unmasked_q;
    // hold of the previous find slot
    reg [OWNED_CELLS-1:0] hold;

    generate
        for (j = 0; j < LOCAL; j = j + 1) begin : vote_column
            localparam integer COLUMN = (FIRST_COLUMN - 1 + j + N_COLUMNS) % N_COLUMNS;
            for (w = 0; w < N_ROWS; w = w + 1) begin : vote_row
                localparam integer CELL = j * N_ROWS + w;
                localparam integer ENTRY = (COLUMN * N_ROWS + w) * N_AXIAL;
                wire [N_AXIAL-1:0] votes = vote_q[N_AXIAL*CELL +: N_AXIAL];
                wire at_least3 = (votes[0] & votes[1] & votes[2]) | (votes[0] & votes[1] & votes[3])
                               | (votes[0] & votes[2] & votes[3]) | (votes[1] & votes[2] & votes[3]);
                wire all4 = &votes;

                // cycle 1: pattern ORs (identical ranges of neighbouring cells are merged)
                for (k = 0; k < N_AXIAL; k = k + 1) begin : superlayer
                    localparam integer N = (k == 0) ? HOUGH_N_SL0 : (k == 1) ? HOUGH_N_SL2
                                         : (k == 2) ? HOUGH_N_SL4 : HOUGH_N_SL6;
                    localparam integer LO = {23'd0, HOUGH_PATTERN_LO[(ENTRY + k) * LO_WIDTH +: LO_WIDTH]};
                    localparam integer WM1 = {29'd0, HOUGH_PATTERN_WM1[(ENTRY + k) * WM1_WIDTH +: WM1_WIDTH]};
                    localparam integer ID0 = LO % N;
                    localparam integer ID1 = (LO + 1) % N;
                    localparam integer ID2 = (LO + 2) % N;
                    localparam integer ID3 = (LO + 3) % N;
                    localparam integer ID4 = (LO + 4) % N;
                    always @(posedge clk125) begin
                        vote_q[N_AXIAL*CELL + k] <= map_q[MAP_WIDTH*k + ID0]
                            | ((WM1 >= 1) && map_q[MAP_WIDTH*k + ID1])
                            | ((WM1 >= 2) && map_q[MAP_WIDTH*k + ID2])
                            | ((WM1 >= 3) && map_q[MAP_WIDTH*k + ID3])
                            | ((WM1 >= 4) && map_q[MAP_WIDTH*k + ID4]);
                    end
                end

                // cycle 2: levels
                always @(posedge clk125) begin
                    level1_q[CELL] <= at_least3;
                    level2_q[CELL] <= all4;
                end

                if (j >= 1 && j <= OWNED) begin : owned
                    localparam integer OWN = (j - 1) * N_ROWS + w;
                    wire at_least1 = |votes;
                    wire at_least2 = (votes[0] & votes[1]) | (votes[0] & votes[2])
                                   | (votes[0] & votes[3]) | (votes[1] & votes[2])
                                   | (votes[1] & votes[3]) | (votes[2] & votes[3]);
                    always @(posedge clk125) begin
                        over_q[OWN] <= votes_pass[0] | (votes_pass[1] & at_least1)
                                       | (votes_pass[2] & at_least2) | (votes_pass[3] & at_least3)
                                       | (votes_pass[4] & all4);
                    end
                end
            end
        end

        // cycle 3: peaks of the owned cells
        for (j = 1; j <= OWNED; j = j + 1) begin : peak_column
            for (w = 0; w < N_ROWS; w = w + 1) begin : peak_row
                localparam integer CELL = j * N_ROWS + w;
                localparam integer OWN = (j - 1) * N_ROWS + w;
                localparam [0:0] BELOW = (w > 0);
                localparam [0:0] ABOVE = (w < N_ROWS - 1);
                // neighbours before the cell: column j-1 rows w-1..w+1 and column j row w-1;
                // after it: column j row w+1 and column j+1 rows w-1..w+1
                wire before_level2 =
                    level2_q[CELL - N_ROWS] | (BELOW ? level2_q[CELL - N_ROWS - BELOW] : 1'b0)
                    | (ABOVE ? level2_q[CELL - N_ROWS + ABOVE] : 1'b0)
                    | (BELOW ? level2_q[CELL - BELOW] : 1'b0);
                wire before_level1 =
                    level1_q[CELL - N_ROWS] | (BELOW ? level1_q[CELL - N_ROWS - BELOW] : 1'b0)
                    | (ABOVE ? level1_q[CELL - N_ROWS + ABOVE] : 1'b0)
                    | (BELOW ? level1_q[CELL - BELOW] : 1'b0);
                wire after_level2 =
                    level2_q[CELL + N_ROWS] | (BELOW ? level2_q[CELL + N_ROWS - BELOW] : 1'b0)
                    | (ABOVE ? level2_q[CELL + N_ROWS + ABOVE] : 1'b0)
                    | (ABOVE ? level2_q[CELL + ABOVE] : 1'b0);

                // level 2 beats every earlier neighbour below 2; level 1 needs earlier
                // neighbours at 0 and later ones at 1 or less; level 0 is never a peak
                always @(posedge clk125) begin
                    peak_q[OWN] <= over_q[OWN] & level1_q[CELL] & ~before_level2
                                   & (level2_q[CELL] | (~before_level1 & ~after_level2));
                    over_d[OWN] <= over_q[OWN];
                end
            end
        end
    endgenerate

    // cycle 4: masking, with the neighbours' edge columns of find slot f-1
    wire [LOCAL_CELLS-1:0] hold_local = {right_hold_in, hold, left_hold_in};
    wire [LOCAL_CELLS-1:0] hold_rows;      // hold within one row, per column
    reg  [OWNED_CELLS-1:0] held_q;         // hold within one column and one row

    generate
        for (j = 0; j < LOCAL; j = j + 1) begin : spread_column
            for (w = 0; w < N_ROWS; w = w + 1) begin : spread_row
                localparam integer CELL = j * N_ROWS + w;
                localparam [0:0] BELOW = (w > 0);
                localparam [0:0] ABOVE = (w < N_ROWS - 1);
                assign hold_rows[CELL] = hold_local[CELL]
                    | (BELOW ? hold_local[CELL - BELOW] : 1'b0)
                    | (ABOVE ? hold_local[CELL + ABOVE] : 1'b0);
            end
        end

        for (j = 1; j <= OWNED; j = j + 1) begin : mask_column
            for (w = 0; w < N_ROWS; w = w + 1) begin : mask_row
                localparam integer CELL = j * N_ROWS + w;
                localparam integer OWN = (j - 1) * N_ROWS + w;
                wire held = hold_rows[CELL - N_ROWS] | hold_rows[CELL] | hold_rows[CELL + N_ROWS];

                always @(posedge clk125) begin
                    held_q[OWN] <= held;
                    unmasked_q[OWN] <= peak_q[OWN] & ~held;
                end
            end
        end
    endgenerate

    // cycle 5: first unmasked peak of each column
    reg [OWNED-1:0]   column_any;
    reg [4*OWNED-1:0] column_row;

    generate
        for (j = 0; j < OWNED; j = j + 1) begin : select_column
            wire [N_ROWS-1:0] bits = unmasked_q[j*N_ROWS +: N_ROWS];
            always @(posedge clk125) begin
                column_any[j] <= |bits;
                column_row[4*j +: 4] <= first_row(bits);
            end
        end
    endgenerate

    // cycle 6: first column of each group of four
    reg [N_GROUPS-1:0]   group_any;
    reg [2*N_GROUPS-1:0] group_column;
    reg [4*N_GROUPS-1:0] group_row;

    generate
        for (g = 0; g < N_GROUPS; g = g + 1) begin : select_group
            wire [GROUP_SIZE-1:0] any = column_any[GROUP_SIZE*g +: GROUP_SIZE];
            wire [1:0] first = first_of_four(any[GROUP_SIZE-2:0]);
            wire [4*GROUP_SIZE-1:0] rows = column_row[4*GROUP_SIZE*g +: 4*GROUP_SIZE];
            always @(posedge clk125) begin
                group_any[g] <= |any;
                group_column[2*g +: 2] <= first;
                group_row[4*g +: 4] <= rows[4*first +: 4];
            end
        end
    endgenerate

    // cycle 7: first group, the selected cell of the quadrant
    reg       selected;
    reg [4:0] selected_column;       // owned column 0..31
    reg [3:0] selected_row;
    integer group;

    always @(posedge clk125) begin
        if (rst125 || clear) begin
            selected <= 1'b0;
        end else begin
            selected <= |group_any;
        end
        selected_column <= 5'd0;
        selected_row <= 4'd0;
        for (group = N_GROUPS - 1; group >= 0; group = group - 1) begin
            if (group_any[group]) begin
                selected_column <= {group[2:0], group_column[2*group +: 2]};
                selected_row <= group_row[4*group +: 4];
            end
        end
    end

    wire [6:0] selected_global = {FIRST_COLUMN[6:5], selected_column};
    assign exchange_sel_out = {selected, selected_global, selected_row};

    // cycle 8: hold of find slot f, hold_in or over near the selection of this or a
    // neighbouring quadrant
    wire       left_valid = left_sel_in[11];
    wire [6:0] left_column = left_sel_in[10:4];
    wire [3:0] left_row = left_sel_in[3:0];
    wire       right_valid = right_sel_in[11];
    wire [6:0] right_column = right_sel_in[10:4];
    wire [3:0] right_row = right_sel_in[3:0];

    // rows within the hold radius of each selection
    wire [N_ROWS-1:0] own_rows;
    wire [N_ROWS-1:0] left_rows;
    wire [N_ROWS-1:0] right_rows;

    generate
        for (w = 0; w < N_ROWS; w = w + 1) begin : hold_band
            localparam [3:0] ROW = w;
            assign own_rows[w] = row_near(ROW, selected_row);
            assign left_rows[w] = row_near(ROW, left_row);
            assign right_rows[w] = row_near(ROW, right_row);
        end

        for (j = 0; j < OWNED; j = j + 1) begin : hold_column
            localparam integer GLOBAL = FIRST_COLUMN + j;
            localparam [6:0] LOCAL_COLUMN = j;
            wire own_column = selected && column_near(LOCAL_COLUMN, {2'b00, selected_column});
            wire left_near_column;
            wire right_near_column;
            if (j < HOLD_RADIUS) begin : left_edge
                assign left_near_column = left_valid && column_near(GLOBAL[6:0], left_column);
            end else begin : left_far
                assign left_near_column = 1'b0;
            end
            if (j >= OWNED - HOLD_RADIUS) begin : right_edge
                assign right_near_column = right_valid && column_near(GLOBAL[6:0], right_column);
            end else begin : right_far
                assign right_near_column = 1'b0;
            end

            for (w = 0; w < N_ROWS; w = w + 1) begin : hold_row
                localparam integer OWN = j * N_ROWS + w;
                wire near = (own_column && own_rows[w]) || (left_near_column && left_rows[w])
                            || (right_near_column && right_rows[w]);
                always @(posedge clk125) begin
                    if (rst125 || clear)
                        hold[OWN] <= 1'b0;
                    else if (phase == PHASE_HOLD && hold_running)
                        hold[OWN] <= over_d[OWN] & (held_q[OWN] | near);
                end
            end
        end
    endgenerate

    assign first_hold_out = hold[0 +: N_ROWS];
    assign last_hold_out = hold[OWNED_CELLS - N_ROWS +: N_ROWS];

    // A selection within the hold box of the left neighbour's selection of the same find slot
    // is dropped (same-slot boundary rule); its hold is still set.
    localparam integer LEFT_EDGE = (FIRST_COLUMN + N_COLUMNS - 1) % N_COLUMNS;
    localparam integer LEFT_NEXT = (FIRST_COLUMN + N_COLUMNS - 2) % N_COLUMNS;
    wire left_close = (selected_column == 5'd0 && (left_column == LEFT_EDGE[6:0]
                                                   || left_column == LEFT_NEXT[6:0]))
                      || (selected_column == 5'd1 && left_column == LEFT_EDGE[6:0]);
    wire yield_to_left = left_valid && left_close && rows_near(selected_row, left_row);

    // keep the selection until the output slot
    reg       kept;
    reg [6:0] kept_column;
    reg [3:0] kept_row;

    // The kept selection is also presented before the output registers load it, so the
    // scheduler can register its first lookup ids instead of forming them from sel_col in
    // phase 0. sel_valid equals ahead_valid of phase 4 unless a reset or flush comes between.
    assign ahead_valid = kept;
    assign ahead_col = kept_column;
    assign ahead_row = kept_row;

    always @(posedge clk125) begin
        if (rst125 || clear) begin
            kept <= 1'b0;
            sel_valid <= 1'b0;
        end else begin
            if (phase == PHASE_KEEP)
                kept <= selected && !yield_to_left && output_running;
            if (phase == PHASE_OUTPUT)
                sel_valid <= kept;
        end
        if (phase == PHASE_KEEP) begin
            kept_column <= selected_global;
            kept_row <= selected_row;
        end
        if (phase == PHASE_OUTPUT) begin
            sel_col <= kept_column;
            sel_row <= kept_row;
            sel_slot <= slot - OUTPUT_SLOT_OFFSET;
        end
    end

endmodule

`default_nettype wire
