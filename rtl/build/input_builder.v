`default_nettype none
// Input builder
//
// Function: builds the 12 network inputs of one candidate of quadrant
//   QUADRANT. For each stereo superlayer (index i = 0..3 for SL 1, 3, 5, 7)
//   it looks up the ids k_c-H .. k_c+H (modulo N, H = BUILDER_HALF_SPAN) in
//   the quadrant's copy of the segment store, keeps the match nearest to
//   k_c (ties to the smaller k - k_c) and forms drift time, wire position
//   and crossing angle.
// Clock: clk125.
// Latency: candidate at phase 0 of local slot e+18. Lookup j is requested
//   in cycle j (phase j mod 5 of slot e+18 + j div 5) and its data returns
//   in cycle j+1, so with H = 7 the last data arrives in phase 0 of e+21.
//   The inputs are registers, final from phase 1 of e+21 and held until the
//   next candidate; valid is set in phases 1..4 of e+21.
// Throughput: one candidate per 4 slots; the scheduler sends at most one per
//   8 event slots.
// Specification, sections 4.5 (lookups, match window, inputs) and 12.
//
// k_c - H is formed arithmetically for the first lookup, which must leave in
// the cycle the candidate arrives: with S = col_local*N/16 + ROW_TERM(w, i),
// k_c - H = (S >>> 3) mod N. ROW_TERM is derived at elaboration from
// BUILDER_KC and the decomposition is checked there against every entry of
// the quadrant's 32 columns; a table that does not decompose stops the
// elaboration, and so does a span that the 4-bit offset cannot hold.
module input_builder #(
    parameter QUADRANT = 0
) (
    // clock, reset and slot timing (clk125)
    input  wire         clk125,
    input  wire         rst_clk125,          // synchronous, active high
    input  wire         slot_start,          // 1 in phase 0

    // candidate from the scheduler, at phase 0 of e+18
    input  wire         cand_valid,          // candidate released
    input  wire [6:0]   cand_col,            // global Hough column
    input  wire [3:0]   cand_row,            // Hough row 0..10
    input  wire [14:0]  cand_t0,             // {slot[9:0], fine[4:0]}
    input  wire [15:0]  cand_e,              // event slot
    input  wire         cand_page,           // weight page

    // lookups into the stereo windows' store copy QUADRANT
    output wire [3:0]   lk_en,               // one per stereo superlayer
    output wire [35:0]  lk_id,               // id of superlayer index i in bits 9i+8..9i
    input  wire [71:0]  lk_data,             // entry of index i in bits 18i+17..18i

    // built inputs, final from phase 1 of e+21
    output reg          valid,               // set in phases 1..4 of e+21
    output wire [119:0] x,                   // input i in bits 10i+9..10i
    output reg  [15:0]  event_slot,          // e
    output reg          page                 // weight page
);

`include "builder_tables.vh"

    localparam STEREO = 4;
    localparam ROWS = 11;
    localparam COLUMNS_PER_QUADRANT = 32;
    localparam [4:0] HALF_SPAN = BUILDER_HALF_SPAN[4:0];
    localparam [4:0] LAST_REQUEST = 2 * HALF_SPAN;          // phase 4 of e+20
    localparam [4:0] LAST_RESPONSE = LAST_REQUEST + 5'd1;   // phase 0 of e+21
    localparam [1:0] OUTPUT_HOLD_LAST = 2'd3;               // valid in phases 1..4 of e+21
    localparam ID_BITS = 9;
    localparam RECORD_BITS = 18;
    localparam TIME_BITS = 15;
    localparam INPUT_BITS = 10;
    localparam KC_BITS = 9;
    localparam ALPHA_BITS = 10;
    localparam SUM_BITS = 14;
    localparam ENTRY_BITS = 16;                   // table stride, a power of two
    localparam ROW_ENTRIES = 16;
    localparam FINE_PER_UNIT = 8;                 // S is in eighths of a cell
    localparam INVALID_TERM = 32'h7fffffff;

    // cells of stereo superlayer index i
    function integer stereo_cells;
        input integer i;
        begin
            case (i)
                0: stereo_cells = BUILDER_N_SL1;
                1: stereo_cells = BUILDER_N_SL3;
                2: stereo_cells = BUILDER_N_SL5;
                default: stereo_cells = BUILDER_N_SL7;
            endcase
        end
    endfunction

    // k_c of global column c, row w, stereo index i
    function integer kc_entry;
        input integer c;
        input integer w;
        input integer i;
        begin
            kc_entry = {23'd0, BUILDER_KC[(((c * ROWS) + w) * STEREO + i) * KC_BITS +: KC_BITS]};
        end
    endfunction

    // cell centre in eighths, first column of the quadrant
    function integer column_base;
        input integer i;
        begin
            column_base = (2 * COLUMNS_PER_QUADRANT * QUADRANT + 1) * stereo_cells(i) / 32;
        end
    endfunction

    // ROW_TERM(w, i) such that (S >>> 3) mod N = k_c - H on every owned column
    function integer row_term;
        input integer w;
        input integer i;
        integer n, c, a, k, low, high;
        begin
            n = stereo_cells(i);
            low = -INVALID_TERM;
            high = INVALID_TERM;
            for (c = 0; c < COLUMNS_PER_QUADRANT; c = c + 1) begin
                a = column_base(i) + c * n / 16;
                k = kc_entry(COLUMNS_PER_QUADRANT * QUADRANT + c, w, i);
                // undo the modulo: the true id lies within half a ring of a/8
                if (FINE_PER_UNIT * k - a > 4 * n)
                    k = k - n;
                else if (a - FINE_PER_UNIT * k > 4 * n)
                    k = k + n;
                // floor((a + b)/8) = k for b in [8k - a, 8k - a + 7]
                if (FINE_PER_UNIT * k - a > low)
                    low = FINE_PER_UNIT * k - a;
                if (FINE_PER_UNIT * k - a + FINE_PER_UNIT - 1 < high)
                    high = FINE_PER_UNIT * k - a + FINE_PER_UNIT - 1;
            end
            if (low > high)
                row_term = INVALID_TERM;
            else
                row_term = column_base(i) + low - FINE_PER_UNIT * HALF_SPAN;
        end
    endfunction

    // a wire position 64*(k - k_c) + 16*lrs must fit 10 bits
    generate
        if (BUILDER_HALF_SPAN > 7) begin : span_check
            builder_half_span_too_large check_builder_span ();
        end
    endgenerate

    // ------------------------------------------------------------------
    // First lookup id, k_c - H, from the arriving candidate
    // ------------------------------------------------------------------

    // the scheduler sends only this quadrant's columns
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0] column_quadrant = cand_col[6:5];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [4:0] column_local = cand_col[4:0];
    wire [STEREO*ID_BITS-1:0] first_id;

    // elaboration constants are integers; the sums below fit SUM_BITS
    /* verilator lint_off WIDTH */
    genvar i, w;
    generate
        for (i = 0; i < STEREO; i = i + 1) begin : first_lookup
            localparam integer N = stereo_cells(i);
            localparam integer COLUMN_STEP = N / 16;
            localparam integer WRAP = FINE_PER_UNIT * N;

            // row terms, checked at elaboration; entries are ENTRY_BITS wide so that a
            // register index selects by shifting, which maps to one LUT level
            wire [ENTRY_BITS*ROW_ENTRIES-1:0] terms;
            wire [ENTRY_BITS*ROW_ENTRIES-1:0] terms_up;
            wire [ENTRY_BITS*ROW_ENTRIES-1:0] terms_down;
            for (w = 0; w < ROW_ENTRIES; w = w + 1) begin : row
                localparam integer TERM = (w < ROWS) ? row_term(w, i) : 0;
                if (TERM == INVALID_TERM) begin : decomposition
                    builder_table_does_not_decompose check_builder_tables ();
                end
                assign terms[w * ENTRY_BITS +: ENTRY_BITS] = TERM;
                assign terms_up[w * ENTRY_BITS +: ENTRY_BITS] = TERM + WRAP;
                assign terms_down[w * ENTRY_BITS +: ENTRY_BITS] = TERM - WRAP;
            end

            // column term from a 32-entry table, so that no multiplier is inferred
            wire [ENTRY_BITS*COLUMNS_PER_QUADRANT-1:0] column_terms;
            for (w = 0; w < COLUMNS_PER_QUADRANT; w = w + 1) begin : column
                assign column_terms[w * ENTRY_BITS +: ENTRY_BITS] = w * COLUMN_STEP;
            end

            wire [8:0] row_shift = {cand_row, 4'b0000};
            wire [8:0] column_shift = {column_local, 4'b0000};
            wire signed [SUM_BITS-1:0] column_term = column_terms >> column_shift;
            wire signed [SUM_BITS-1:0] term = terms >> row_shift;
            wire signed [SUM_BITS-1:0] term_up = terms_up >> row_shift;
            wire signed [SUM_BITS-1:0] term_down = terms_down >> row_shift;

            // three sums so that the wrap is a select, not a second add
            wire signed [SUM_BITS-1:0] sum = column_term + term;
            wire signed [SUM_BITS-1:0] sum_up = column_term + term_up;
            wire signed [SUM_BITS-1:0] sum_down = column_term + term_down;
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [SUM_BITS-1:0] chosen = sum[SUM_BITS-1] ? sum_up :
                                                !sum_down[SUM_BITS-1] ? sum_down : sum;
            /* verilator lint_on UNUSEDSIGNAL */

            assign first_id[i * ID_BITS +: ID_BITS] = chosen[3 +: ID_BITS];
        end
    endgenerate
    /* verilator lint_on WIDTH */

    // ------------------------------------------------------------------
    // Requests: lookup j in cycle j
    // ------------------------------------------------------------------

    reg        running;
    reg [4:0]  step;
    reg [14:0] held_t0;
    reg [STEREO*ID_BITS-1:0] next_id;

    wire       start = cand_valid && slot_start && !running;
    wire       requesting = start || (running && step <= LAST_REQUEST);
    wire [4:0] request_index = start ? 5'd0 : step;
    wire [STEREO*ID_BITS-1:0] request_id = start ? first_id : next_id;

    assign lk_en = {STEREO{requesting}};
    assign lk_id = request_id;

    always @(posedge clk125) begin
        if (rst_clk125)
            running <= 1'b0;
        else if (start)
            running <= 1'b1;
        else if (step == LAST_RESPONSE)
            running <= 1'b0;
        step <= start ? 5'd1 : step + 5'd1;
        if (start) begin
            held_t0 <= cand_t0;
            event_slot <= cand_e;
            page <= cand_page;
        end
    end

    // ids wrap modulo N
    generate
        for (i = 0; i < STEREO; i = i + 1) begin : next_lookup
            /* verilator lint_off WIDTH */
            localparam [ID_BITS-1:0] LAST_ID = stereo_cells(i) - 1;
            /* verilator lint_on WIDTH */
            wire [ID_BITS-1:0] id = request_id[i * ID_BITS +: ID_BITS];
            always @(posedge clk125)
                next_id[i * ID_BITS +: ID_BITS] <= (id == LAST_ID) ? {ID_BITS{1'b0}} : id + 1'b1;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Responses: lookup data one cycle after the request
    // ------------------------------------------------------------------

    // rank 0 for k = k_c, then -1, +1, -2, +2, ...
    wire       request_below = request_index < HALF_SPAN;
    wire [3:0] request_distance = request_below ? HALF_SPAN[3:0] - request_index[3:0]
                                                : request_index[3:0] - HALF_SPAN[3:0];

    reg       response_valid;
    reg [4:0] response_rank;
    reg [3:0] response_offset;                    // k - k_c

    always @(posedge clk125) begin
        if (rst_clk125)
            response_valid <= 1'b0;
        else
            response_valid <= requesting;
        response_rank <= {request_distance, 1'b0} - {4'd0, request_below};
        response_offset <= request_index[3:0] - HALF_SPAN[3:0];
    end

    generate
        for (i = 0; i < STEREO; i = i + 1) begin : superlayer
            // the priority flag (bit 0) is not used by the main path
            /* verilator lint_off UNUSEDSIGNAL */
            wire [RECORD_BITS-1:0] record = lk_data[i * RECORD_BITS +: RECORD_BITS];
            /* verilator lint_on UNUSEDSIGNAL */
            wire [1:0]           record_lr = record[2:1];
            wire [TIME_BITS-1:0] record_time = record[17:3];
            wire [TIME_BITS-1:0] difference = record_time - held_t0;
            // -256 <= t - t0 < 256 means bits 14..8 are a sign extension
            wire in_window = difference[TIME_BITS-1:8] == {(TIME_BITS-8){1'b0}} ||
                             difference[TIME_BITS-1:8] == {(TIME_BITS-8){1'b1}};
            wire match = response_valid && record_lr != 2'b00 && in_window;

            // drift time 2*(t - t0), wire position 64*(k - k_c) + 16*lrs
            wire signed [INPUT_BITS-1:0] drift = {difference[8:0], 1'b0};
            wire signed [INPUT_BITS-1:0] side = (record_lr == 2'b10) ? 10'sd16 :
                                                (record_lr == 2'b01) ? -10'sd16 : 10'sd0;
            wire signed [INPUT_BITS-1:0] offset = {response_offset[3:0], 6'b000000};
            wire signed [INPUT_BITS-1:0] position = offset + side;

            reg                  found;
            reg [4:0]            best_rank;
            reg [INPUT_BITS-1:0] best_drift;
            reg [INPUT_BITS-1:0] best_position;
            reg [ALPHA_BITS-1:0] alpha;

            // keep the nearest match; inputs stay zero without one
            always @(posedge clk125) begin
                if (start) begin
                    found <= 1'b0;
                    best_drift <= {INPUT_BITS{1'b0}};
                    best_position <= {INPUT_BITS{1'b0}};
                end else if (match && (!found || response_rank < best_rank)) begin
                    found <= 1'b1;
                    best_drift <= drift;
                    best_position <= position;
                end
                if (match && (!found || response_rank < best_rank))
                    best_rank <= response_rank;
            end

            // crossing angle of the row, from a table with power-of-two stride
            wire [ENTRY_BITS*ROW_ENTRIES-1:0] alphas;
            for (w = 0; w < ROW_ENTRIES; w = w + 1) begin : alpha_row
                if (w < ROWS) begin : used
                    assign alphas[w * ENTRY_BITS +: ENTRY_BITS] =
                        {{(ENTRY_BITS-ALPHA_BITS){1'b0}}, BUILDER_ALPHA[(w * STEREO + i) * ALPHA_BITS +: ALPHA_BITS]};
                end else begin : unused
                    assign alphas[w * ENTRY_BITS +: ENTRY_BITS] = {ENTRY_BITS{1'b0}};
                end
            end
            /* verilator lint_off WIDTH */
            wire [ALPHA_BITS-1:0] row_alpha = alphas >> {cand_row, 4'b0000};
            /* verilator lint_on WIDTH */

            always @(posedge clk125)
                if (start)
                    alpha <= row_alpha;

            assign x[(3 * i) * INPUT_BITS +: INPUT_BITS] = best_drift;
            assign x[(3 * i + 1) * INPUT_BITS +: INPUT_BITS] = best_position;
            assign x[(3 * i + 2) * INPUT_BITS +: INPUT_BITS] = alpha;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Valid for phases 1..4 of e+21
    // ------------------------------------------------------------------

    reg [1:0] hold_count;

    always @(posedge clk125) begin
        if (rst_clk125) begin
            valid <= 1'b0;
        end else if (running && step == LAST_RESPONSE) begin
            valid <= 1'b1;
            hold_count <= OUTPUT_HOLD_LAST;
        end else if (valid) begin
            valid <= hold_count != 2'd0;
            hold_count <= hold_count - 2'd1;
        end
    end

endmodule
`default_nettype wire
