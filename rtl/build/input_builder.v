// Input builder
`default_nettype none

// The first lookup id is formed arithmetically: with S = col_local*N/16 + ROW_TERM(w, i),
// k_c - H = (S >>> 3) mod N. ROW_TERM is derived at elaboration from BUILDER_KC and checked
// there against every entry of the quadrant's 32 columns; a table that does not decompose
// stops the elaboration, and so does a span that the 4-bit offset cannot hold.
module input_builder #(
    parameter QUADRANT = 0,
    parameter UPGRADE = 0                      // 1: stereo occupancy x[12]
) (
    // clock, reset and slot timing (clk125)
    input  wire         clk125,
    input  wire         rst_clk125,          // synchronous, active high
    input  wire [2:0]   phase,               // slot phase 0..4

    // next candidate ahead, phases 3 and 4 of e+17
    input  wire         next_valid,
    input  wire [6:0]   next_col,            // global Hough column
    input  wire [3:0]   next_row,            // Hough row 0..10

    // candidate from the scheduler, phase 0 of e+18
    input  wire         cand_valid,
    input  wire [14:0]  cand_t0,             // {slot[9:0], fine[4:0]}
    input  wire [15:0]  cand_e,              // event slot
    input  wire         cand_page,           // weight page

    // lookups into the stereo windows' store copy QUADRANT
    output reg  [3:0]   lk_en,               // one per stereo superlayer
    output reg  [35:0]  lk_id,               // id of superlayer index i in bits 9i+8..9i
    input  wire [71:0]  lk_data,             // read data of index i in bits 18i+17..18i
    input  wire [3:0]   lk_write,            // port A write of each stereo window
    input  wire [35:0]  lk_write_id,
    input  wire [71:0]  lk_write_data,

    // built inputs
    output reg          valid,               // phases 0..4 of e+21
    output wire [119:0] x,                   // input i in bits 10i+9..10i, final from phase 2 of e+21
    output reg  [15:0]  event_slot,          // e
    output reg          page,                // weight page
    output wire [9:0]   occupancy            // x[12] = 8*m - 240, final from phase 3 of e+21
);

`include "builder_tables.vh"

    localparam STEREO = 4;
    localparam ROWS = 11;
    localparam COLUMNS_PER_QUADRANT = 32;
    localparam [4:0] HALF_SPAN = BUILDER_HALF_SPAN[4:0];
    localparam [4:0] LAST_REQUEST = 2 * HALF_SPAN;          // phase 4 of e+20
    localparam [4:0] LAST_COMPARE = LAST_REQUEST + 5'd2;    // phase 1 of e+21
    localparam [4:0] VALID_CYCLE = LAST_COMPARE - 5'd2;     // valid from phase 0 of e+21
    localparam [2:0] OUTPUT_HOLD_LAST = 3'd4;               // valid in phases 0..4 of e+21
    localparam [2:0] PHASE_FIRST = 3'd4;                    // first id registered, phase 4 of e+17
    localparam [4:0] DECIDE_INDEX = 5'd1;                   // candidate known, phase 1 of e+18
    localparam ID_BITS = 9;
    localparam RECORD_BITS = 18;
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
    // Candidate registered where it arrives
    // ------------------------------------------------------------------

    // One flag per phase, decoded a cycle ahead. The slot timing moves phase only while the
    // unit is held in reset, so every flag equals its decode in each cycle out of reset.
    reg [4:0] at_phase;

    always @(posedge clk125)
        at_phase <= {phase == 3'd3, phase == 3'd2, phase == 3'd1, phase == 3'd0, phase == 3'd4};

    reg        next_valid_q;
    reg [6:0]  next_col_q;
    reg [3:0]  next_row_q;
    reg        cand_valid_q;
    reg [14:0] cand_t0_q;
    reg [15:0] cand_e_q;
    reg        cand_page_q;

    always @(posedge clk125) begin
        if (rst_clk125) begin
            next_valid_q <= 1'b0;
            cand_valid_q <= 1'b0;
        end else begin
            next_valid_q <= next_valid;
            cand_valid_q <= cand_valid && at_phase[0];
        end
        next_col_q <= next_col;
        next_row_q <= next_row;
        cand_t0_q <= cand_t0;
        cand_e_q <= cand_e;
        cand_page_q <= cand_page;
    end

    // ------------------------------------------------------------------
    // First lookup id, k_c - H, from the candidate ahead
    // ------------------------------------------------------------------

    // the scheduler sends only this quadrant's columns
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0] column_quadrant = next_col_q[6:5];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [4:0] column_local = next_col_q[4:0];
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

            wire [8:0] row_shift = {next_row_q, 4'b0000};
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
    // Requests: lookup j in cycle j, from registers
    // ------------------------------------------------------------------

    // Lookups 0 and 1 leave before the candidate is known, so they are made for the
    // candidate ahead and dropped in cycle 1 when no candidate came.
    reg        running;
    reg [4:0]  step;
    reg [4:0]  request_index;
    reg        start_ready;

    // the start conditions other than the candidate, registered in the cycle before
    wire       start = start_ready && cand_valid_q;
    wire       first = !running && at_phase[PHASE_FIRST];

    always @(posedge clk125)
        start_ready <= !rst_clk125 && !first && lk_en[0] && request_index == DECIDE_INDEX - 5'd1
                       && request_index != LAST_REQUEST && !(running && step != LAST_COMPARE);

    always @(posedge clk125) begin
        if (rst_clk125) begin
            running <= 1'b0;
            lk_en <= 4'd0;
        end else begin
            if (start)
                running <= 1'b1;
            else if (step == LAST_COMPARE)
                running <= 1'b0;

            if (first)
                lk_en <= {STEREO{next_valid_q}};
            else if (lk_en[0] && request_index == DECIDE_INDEX && !start)
                lk_en <= 4'd0;
            else if (lk_en[0])
                lk_en <= {STEREO{request_index != LAST_REQUEST}};
        end

        if (first)
            request_index <= 5'd0;
        else
            request_index <= request_index + 5'd1;

        step <= start ? DECIDE_INDEX + 5'd1 : step + 5'd1;
        if (start) begin
            event_slot <= cand_e_q;
            page <= cand_page_q;
        end
    end

    // Time window of the candidate, kept by every lookup return stage: t0 - 256 in its low nine
    // bits, and the high bits of t that give t - t0 + 256 below 512 without and with a borrow
    // out of bit 8.
    wire [20:0] window_next = {cand_t0_q[14:9] + {5'd0, cand_t0_q[8]},
                               cand_t0_q[14:9] - {5'd0, ~cand_t0_q[8]},
                               ~cand_t0_q[8], cand_t0_q[7:0]};

    // ids wrap modulo N
    generate
        for (i = 0; i < STEREO; i = i + 1) begin : next_lookup
            /* verilator lint_off WIDTH */
            localparam [ID_BITS-1:0] LAST_ID = stereo_cells(i) - 1;
            /* verilator lint_on WIDTH */
            wire [ID_BITS-1:0] id = lk_id[i * ID_BITS +: ID_BITS];
            always @(posedge clk125)
                if (first)
                    lk_id[i * ID_BITS +: ID_BITS] <= first_id[i * ID_BITS +: ID_BITS];
                else
                    lk_id[i * ID_BITS +: ID_BITS] <= (id == LAST_ID) ? {ID_BITS{1'b0}} : id + 1'b1;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Responses: read data registered where it arrives, compared two cycles after the request
    // ------------------------------------------------------------------

    reg       read_valid;
    reg [3:0] read_offset;
    reg [3:0] read_offset_below;
    reg       response_valid;
    reg [3:0] response_offset;                    // k - k_c
    reg [3:0] response_offset_below;              // k - k_c - 1
    reg       previous_upper;                     // entry before at k_c or above

    always @(posedge clk125) begin
        if (rst_clk125) begin
            read_valid <= 1'b0;
            response_valid <= 1'b0;
        end else begin
            read_valid <= lk_en[0];
            response_valid <= read_valid && (running || start);
        end
        read_offset <= request_index[3:0] - HALF_SPAN[3:0];
        read_offset_below <= request_index[3:0] - HALF_SPAN[3:0] - 4'd1;
        response_offset <= read_offset;
        response_offset_below <= read_offset_below;
        previous_upper <= !response_offset[3];
    end

    // 64*(k - k_c) + 16*lrs, formed without an adder from k - k_c and k - k_c - 1
    function [INPUT_BITS-1:0] position_of;
        input [1:0] lr;
        begin
            case (lr)
                2'b10: position_of = {response_offset, 6'b010000};
                2'b01: position_of = {response_offset_below, 6'b110000};
                default: position_of = {response_offset, 6'b000000};
            endcase
        end
    endfunction

    // match of each superlayer's previous compare, for the occupancy count
    /* verilator lint_off UNUSEDSIGNAL */
    /* verilator lint_off UNDRIVEN */
    wire [STEREO-1:0] previous_matches;
    /* verilator lint_on UNDRIVEN */
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (i = 0; i < STEREO; i = i + 1) begin : superlayer
            // the priority flag (bit 0) is not used by the main path
            /* verilator lint_off UNUSEDSIGNAL */
            wire [RECORD_BITS-1:0] memory_record;
            wire [RECORD_BITS-1:0] write_record;
            /* verilator lint_on UNUSEDSIGNAL */
            wire                   write_hit;
            wire [20:0]            window;
            wire [8:0]             window_low = window[8:0];
            wire [5:0]             window_high = window[14:9];
            wire [5:0]             window_high_borrow = window[20:15];

            lookup_entry #(
                .ID_WIDTH(ID_BITS),
                .DATA_WIDTH(RECORD_BITS),
                .REFERENCE_WIDTH(21)
            ) arrival (
                .clk125(clk125),
                .reference_load(start),
                .reference_next(window_next),
                .reference(window),
                .request_id(lk_id[i * ID_BITS +: ID_BITS]),
                .memory_data(lk_data[i * RECORD_BITS +: RECORD_BITS]),
                .write_strobe(lk_write[i]),
                .write_id(lk_write_id[i * ID_BITS +: ID_BITS]),
                .write_data(lk_write_data[i * RECORD_BITS +: RECORD_BITS]),
                .memory_entry(memory_record),
                .write_hit(write_hit),
                .write_entry(write_record)
            );

            // forward a write that met the read
            (* keep *) wire hit = write_hit;

            // Both the read and the forwarded entry are tested and the forward selects at the
            // end, so the id compare is not in series with the window test.
            // sum = t - (t0 - 256), so -256 <= t - t0 < 256 is sum < 512. Only the low nine
            // bits are subtracted; the high bits of t are compared with the two values that give
            // a sum below 512, chosen by the borrow out of bit 8. The kept wires fix the LUT
            // boundaries, so the borrow passes two LUTs to the enables. Without them synthesis
            // maps the test as one cone and puts the borrow at its bottom.
            wire [9:0] memory_low = {1'b0, memory_record[11:3]} - {1'b0, window_low};
            wire [9:0] write_low = {1'b0, write_record[11:3]} - {1'b0, window_low};
            (* keep *) wire memory_side = response_valid && memory_record[2:1] != 2'b00;
            (* keep *) wire write_side = response_valid && write_record[2:1] != 2'b00;
            (* keep *) wire memory_near = memory_record[17:12] == window_high;
            (* keep *) wire memory_near_borrow = memory_record[17:12] == window_high_borrow;
            (* keep *) wire write_near = write_record[17:12] == window_high;
            (* keep *) wire write_near_borrow = write_record[17:12] == window_high_borrow;
            (* keep *) wire memory_match = memory_side && (memory_low[9] ? memory_near_borrow : memory_near);
            (* keep *) wire write_match = write_side && (write_low[9] ? write_near_borrow : write_near);

            // drift time 2*(t - t0), wire position 64*(k - k_c) + 16*lrs
            wire [INPUT_BITS-1:0] memory_drift = {memory_low[8:0] ^ 9'h100, 1'b0};
            wire [INPUT_BITS-1:0] write_drift = {write_low[8:0] ^ 9'h100, 1'b0};
            wire [INPUT_BITS-1:0] memory_position = position_of(memory_record[2:1]);
            wire [INPUT_BITS-1:0] write_position = position_of(write_record[2:1]);
            wire [INPUT_BITS-1:0] drift = hit ? write_drift : memory_drift;
            wire [INPUT_BITS-1:0] position = hit ? write_position : memory_position;

            // Nearest match by arrival order instead of a distance compare. Below k_c the ids
            // arrive nearest last, so every match there replaces the one held. From k_c up the
            // nearest arrive first, and id k_c + d loses exactly to a match in k_c - d to
            // k_c + d - 1. The matches below k_c are pushed on a stack and popped in reverse
            // from k_c on, so blocked collects that range. The stack and blocked run one entry
            // behind and open adds the entry before from registers. Its match is kept as the
            // three terms, so that no shared select puts a third LUT on the enables.
            // eight places: up to seven ids below k_c and the empty entry of the cycle after start
            reg [7:0]            below_matches;
            reg                  previous_hit;
            reg                  previous_memory_match;
            reg                  previous_write_match;
            reg                  blocked;
            reg [INPUT_BITS-1:0] best_drift;
            reg [INPUT_BITS-1:0] best_position;
            reg [ALPHA_BITS-1:0] alpha;

            wire previous_match = previous_hit ? previous_write_match : previous_memory_match;
            if (UPGRADE != 0) begin : occupancy_flag
                assign previous_matches[i] = previous_match;
            end
            (* keep *) wire open = !(blocked || previous_upper && (previous_match || below_matches[0]));

            always @(posedge clk125) begin
                if (start) begin
                    below_matches <= 8'd0;
                    previous_hit <= 1'b0;
                    previous_memory_match <= 1'b0;
                    previous_write_match <= 1'b0;
                    blocked <= 1'b0;
                end else begin
                    previous_hit <= hit;
                    previous_memory_match <= memory_match;
                    previous_write_match <= write_match;
                    if (!previous_upper) begin
                        below_matches <= {below_matches[6:0], previous_match};
                    end else begin
                        below_matches <= {1'b0, below_matches[7:1]};
                        blocked <= blocked || previous_match || below_matches[0];
                    end
                end
            end

            // keep the nearest match; inputs stay zero without one
            always @(posedge clk125) begin
                if (start) begin
                    best_drift <= {INPUT_BITS{1'b0}};
                    best_position <= {INPUT_BITS{1'b0}};
                end else if (hit ? write_match && open : memory_match && open) begin
                    best_drift <= drift;
                    best_position <= position;
                end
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
            wire [ALPHA_BITS-1:0] row_alpha = alphas >> {next_row_q, 4'b0000};
            /* verilator lint_on WIDTH */
            reg  [ALPHA_BITS-1:0] alpha_ahead;

            always @(posedge clk125) begin
                if (first)
                    alpha_ahead <= row_alpha;
                if (start)
                    alpha <= alpha_ahead;
            end

            assign x[(3 * i) * INPUT_BITS +: INPUT_BITS] = best_drift;
            assign x[(3 * i + 1) * INPUT_BITS +: INPUT_BITS] = best_position;
            assign x[(3 * i + 2) * INPUT_BITS +: INPUT_BITS] = alpha;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Stereo occupancy x[12], upgrade image
    // ------------------------------------------------------------------

    // The match registers of the nearest-match search are zero outside the candidate's
    // compares, so the count adds them in every cycle and holds between candidates.
    generate
        if (UPGRADE != 0) begin : stereo_occupancy
            localparam [5:0] COUNT_START = 6'd34;            // -30, the count holds m - 30
            reg  [5:0] count;
            wire [2:0] match_count = {2'b00, previous_matches[0]} + {2'b00, previous_matches[1]}
                                     + {2'b00, previous_matches[2]} + {2'b00, previous_matches[3]};

            always @(posedge clk125)
                if (rst_clk125 || start)
                    count <= COUNT_START;
                else
                    count <= count + {3'b000, match_count};

            assign occupancy = {count[5], count, 3'b000};
        end else begin : shipping
            assign occupancy = 10'd0;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Valid for phases 0..4 of e+21
    // ------------------------------------------------------------------

    reg [2:0] hold_count;

    always @(posedge clk125) begin
        if (rst_clk125) begin
            valid <= 1'b0;
        end else if (running && step == VALID_CYCLE) begin
            valid <= 1'b1;
            hold_count <= OUTPUT_HOLD_LAST;
        end else if (valid) begin
            valid <= hold_count != 3'd0;
            hold_count <= hold_count - 3'd1;
        end
    end

endmodule
`default_nettype wire
