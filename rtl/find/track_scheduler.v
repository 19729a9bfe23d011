// Track scheduler
`default_nettype none

module track_scheduler #(
    parameter integer QUADRANT = 0,            // owns columns 32q .. 32q+31
    parameter integer COUNT_WIDTH = 16         // drop counters, saturating
) (
    input  wire                   clk125,
    input  wire                   rst125,

    // slot timing
    input  wire                   slot_start,         // phase 0
    input  wire [2:0]             phase,              // 0..4
    input  wire [15:0]            slot,               // local slot counter

    // control
    input  wire                   clear,              // flush: pipeline, queue and history cleared
    input  wire [16:0]            page_switch_slot,   // PAGE_SWITCH_SLOT {page, event slot}
    input  wire                   page_switch_load,   // one cycle per register write
    output reg                    page_active,        // PAGE_ACTIVE, page of the newest admission

    // selection of find slot f, phase 0 of local slot f+9
    input  wire                   sel_valid,
    input  wire [6:0]             sel_col,
    input  wire [3:0]             sel_row,
    input  wire [15:0]            sel_slot,

    // the same selection ahead: cell in phases 3 and 4, valid in phase 4 of local slot f+8
    input  wire                   ahead_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [6:0]             ahead_col,          // owned column in bits 4..0
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [3:0]             ahead_row,

    // lookups in copy q of the axial windows, axial index a (SL 2a) in bits [a]
    output wire [3:0]             lk_en,
    output wire [4*9-1:0]         lk_id,              // id of axial index a in [9a+8:9a]
    input  wire [4*18-1:0]        lk_data,            // read data of axial index a in [18a+17:18a]
    input  wire [3:0]             lk_write,           // port A write of each axial window
    input  wire [4*9-1:0]         lk_write_id,
    input  wire [4*18-1:0]        lk_write_data,

    // candidate of the next release, phases 3 and 4 of local slot e+17; valid may be set for a
    // candidate that the admission then drops
    output reg                    next_valid,
    output reg  [6:0]             next_col,
    output reg  [3:0]             next_row,

    // candidate, phase 0 .. 4 of local slot e+18
    output reg                    cand_valid,
    output reg  [6:0]             cand_col,
    output reg  [3:0]             cand_row,
    output reg  [14:0]            cand_t0,            // {slot[9:0], fine}
    output reg  [15:0]            cand_e,
    output reg                    cand_page,

    // drop counters
    input  wire                   drop_busy_clear,    // DROP_BUSY read (clear on read)
    output reg  [COUNT_WIDTH-1:0] drop_busy,
    output reg  [COUNT_WIDTH-1:0] drop_late,
    output reg  [COUNT_WIDTH-1:0] drop_no_t0,

    // admissions, wrapping
    output reg  [31:0]            admitted
);

    /* verilator lint_off UNUSEDPARAM */
`include "hough_patterns.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam integer N_AXIAL = 4;
    localparam integer N_ROWS = HOUGH_N_ROWS;
    localparam integer LO_WIDTH = 9;
    localparam integer WM1_WIDTH = 3;
    localparam integer ID_WIDTH = 9;
    localparam integer ENTRY_WIDTH = 18;
    localparam integer OWNED = HOUGH_N_COLS / 4;
    localparam integer FIRST_COLUMN = OWNED * QUADRANT;
    localparam integer TABLE_ENTRIES = 32;                  // {column parity, row}
    localparam integer ROWS_PER_PARITY = 16;
    localparam integer PAIRS = OWNED / 2;                   // column pairs of the quadrant
    localparam integer DRIFT_SLOTS = 8;                     // D
    localparam integer ENGINE_SPACING = 8;                  // |e - e'| < 8 is busy
    localparam integer BUILD_DELAY = 18;                    // B, release at e+18
    localparam integer ADMIT_DELAY = 10;                    // admission in f+10
    localparam integer HISTORY = 4;                         // admitted event slots kept
    localparam integer QUEUE = 2;                           // admitted candidates waiting
    localparam integer REL_WIDTH = 8;                       // time after slot f-7, 1.25 ns

    localparam integer EARLIEST = DRIFT_SLOTS - 1;          // e >= f-7
    localparam integer RELEASE = BUILD_DELAY - 1;           // output loaded in e+17
    localparam integer COUNTED_BITS = 3;                    // D = 8 slots f-7 .. f
    localparam [15:0] EARLIEST_EVENT = EARLIEST[15:0];
    localparam [15:0] RELEASE_LOAD = RELEASE[15:0];
    localparam integer AGE_BITS = 5;                        // admissions 32 slots old never matter
    localparam integer SETTLE_BITS = 5;                     // 32 slots on, every later e is past the switch
    localparam [15:0] HALF_RANGE = 16'h8000;
    localparam [2:0] PHASE_AHEAD_CELL = 3'd3;               // table values of the ahead cell taken
    localparam [2:0] PHASE_AHEAD = 3'd4;                    // id lo loaded from the ahead cell
    localparam [2:0] PHASE_COUNT_SLOT = 3'd1;               // f taken for the counted test
    localparam [2:0] PHASE_TRANSFER = 3'd4;                 // lookup stage to admission stage
    localparam [2:0] PHASE_FIRST_COUNT = 3'd3;              // first counted entry of a selection
    localparam [2:0] PHASE_MIN = 3'd3;                      // cycle 8: minimum, admission flags
    localparam [2:0] PHASE_RELEASE = 3'd4;                  // output loaded for the next slot
    localparam [2:0] PHASE_NEXT = 3'd2;                     // next release presented ahead
    localparam [2:0] PHASE_EXPIRE = 3'd1;                   // old admissions expired
    localparam [COUNT_WIDTH-1:0] COUNT_MAX = {COUNT_WIDTH{1'b1}};

    // A candidate is late when its release slot e+B is not after the admission slot f+10. With
    // e = f-7+b and b >= 0 this never happens; the flag is kept so the counter follows the
    // rule if the delays change.
    function late_for;
        input [2:0] offset;
        begin
            late_for = ({29'd0, offset} + BUILD_DELAY) <= (ADMIT_DELAY + DRIFT_SLOTS - 1);
        end
    endfunction

    // patterns of the owned columns: lo(c, w) = lo(c mod 2, w) + (c div 2) * N/64 modulo N,
    // checked below for every owned cell
    function integer patterns_periodic;
        input integer quadrant;
        integer a, j, w, n, step, first, entry, base_entry, lo, base_lo;
        begin
            patterns_periodic = 1;
            first = OWNED * quadrant;
            for (a = 0; a < N_AXIAL; a = a + 1) begin
                n = (a == 0) ? HOUGH_N_SL0 : (a == 1) ? HOUGH_N_SL2
                  : (a == 2) ? HOUGH_N_SL4 : HOUGH_N_SL6;
                step = 2 * n / HOUGH_N_COLS;
                if (step * HOUGH_N_COLS != 2 * n)
                    patterns_periodic = 0;
                for (j = 0; j < OWNED; j = j + 1) begin
                    for (w = 0; w < N_ROWS; w = w + 1) begin
                        entry = ((first + j) * N_ROWS + w) * N_AXIAL + a;
                        base_entry = ((first + j % 2) * N_ROWS + w) * N_AXIAL + a;
                        lo = {23'd0, HOUGH_PATTERN_LO[entry * LO_WIDTH +: LO_WIDTH]};
                        base_lo = {23'd0, HOUGH_PATTERN_LO[base_entry * LO_WIDTH +: LO_WIDTH]};
                        if (lo != (base_lo + (j / 2) * step) % n)
                            patterns_periodic = 0;
                        if (HOUGH_PATTERN_WM1[entry * WM1_WIDTH +: WM1_WIDTH]
                            != HOUGH_PATTERN_WM1[base_entry * WM1_WIDTH +: WM1_WIDTH])
                            patterns_periodic = 0;
                    end
                end
            end
        end
    endfunction

    localparam integer PERIODIC = patterns_periodic(QUADRANT);

    // bit b of the two-column table of lo (or of lo - N when wrapped), one bit per entry
    // {column parity, row}
    function [TABLE_ENTRIES-1:0] base_bits;
        input integer axial;
        input integer b;
        input integer wrapped;
        integer t, n, index, value;
        begin
            base_bits = {TABLE_ENTRIES{1'b0}};
            n = (axial == 0) ? HOUGH_N_SL0 : (axial == 1) ? HOUGH_N_SL2
              : (axial == 2) ? HOUGH_N_SL4 : HOUGH_N_SL6;
            for (t = 0; t < TABLE_ENTRIES; t = t + 1) begin
                index = ((FIRST_COLUMN + t / ROWS_PER_PARITY) * N_ROWS
                         + ((t % ROWS_PER_PARITY) < N_ROWS ? t % ROWS_PER_PARITY : 0)) * N_AXIAL + axial;
                value = {23'd0, HOUGH_PATTERN_LO[index * LO_WIDTH +: LO_WIDTH]} - wrapped * n;
                base_bits[t] = ((value >>> b) % 2) != 0;
            end
        end
    endfunction

    // bit b of the width table (hi - lo) of the same entries
    function [TABLE_ENTRIES-1:0] width_bits;
        input integer axial;
        input integer b;
        integer t, index;
        begin
            width_bits = {TABLE_ENTRIES{1'b0}};
            for (t = 0; t < TABLE_ENTRIES; t = t + 1) begin
                index = ((FIRST_COLUMN + t / ROWS_PER_PARITY) * N_ROWS
                         + ((t % ROWS_PER_PARITY) < N_ROWS ? t % ROWS_PER_PARITY : 0)) * N_AXIAL + axial;
                width_bits[t] = HOUGH_PATTERN_WM1[index * WM1_WIDTH + b];
            end
        end
    endfunction

    // bit b of pair * step for the column pairs of the quadrant
    function [PAIRS-1:0] offset_bits;
        input integer step;
        input integer b;
        integer t, value;
        begin
            for (t = 0; t < PAIRS; t = t + 1) begin
                value = t * step;
                offset_bits[t] = ((value >>> b) % 2) != 0;
            end
        end
    endfunction

    genvar a, position;

    // The ahead cell is registered where it arrives in phase 2 of local slot f+8, its table
    // values in phase 3 and the first lookup ids in phase 4, so neither the route from the
    // finder nor the route to the stores shares a cycle with the table or the id arithmetic.
    // The table is reduced to two columns and an adder, and every table is indexed one bit at
    // a time so that synthesis infers no multiplier for the index.
    generate
        if (PERIODIC == 0) begin : pattern_check
            hough_pattern_table_is_not_periodic_in_columns failed ();
        end
        if ((1 << COUNTED_BITS) != DRIFT_SLOTS) begin : drift_check
            counted_bits_do_not_match_drift_slots failed ();
        end
    endgenerate

    // One flag per phase, decoded a cycle ahead. The slot timing moves phase only while the
    // unit is held in reset, so every flag equals its decode in each cycle out of reset.
    reg [4:0] at_phase;

    always @(posedge clk125)
        at_phase <= {phase == 3'd3, phase == 3'd2, phase == 3'd1, phase == 3'd0, phase == 3'd4};

    // ahead cell, registered where it arrives; it is cleared with the finder's reset, so the
    // register is cleared too
    reg        ahead_valid_q;
    reg [4:0]  ahead_column_q;
    reg [3:0]  ahead_row_q;

    always @(posedge clk125) begin
        ahead_valid_q <= ahead_valid && !rst125 && !clear;
        ahead_column_q <= ahead_col[4:0];
        ahead_row_q <= ahead_row;
    end

    // ahead cell (phases 3 and 4 of f+8) and lookup stage (local slot f+9)
    wire        column_odd = ahead_column_q[0];
    wire [3:0]  column_pair = ahead_column_q[4:1];
    wire [4:0]  table_index = {column_odd, ahead_row_q};
    reg         lookup_valid;
    reg  [15:0] lookup_slot;
    reg  [6:0]  lookup_col;
    reg  [3:0]  lookup_row;

    always @(posedge clk125) begin
        if (rst125 || clear) begin
            lookup_valid <= 1'b0;
        end else if (slot_start) begin
            lookup_valid <= sel_valid;
        end
        if (slot_start) begin
            lookup_slot <= sel_slot;
            lookup_col <= sel_col;
            lookup_row <= sel_row;
        end
    end

    generate
        for (a = 0; a < N_AXIAL; a = a + 1) begin : axial
            localparam integer N = (a == 0) ? HOUGH_N_SL0 : (a == 1) ? HOUGH_N_SL2
                                 : (a == 2) ? HOUGH_N_SL4 : HOUGH_N_SL6;
            localparam integer STEP = 2 * N / HOUGH_N_COLS;
            localparam integer LAST = N - 1;
            localparam [ID_WIDTH-1:0] LAST_ID = LAST[ID_WIDTH-1:0];

            // tables of lo, lo - N, pair * STEP and hi - lo
            wire [ID_WIDTH-1:0]  base_value;
            wire [LO_WIDTH:0]    wrapped_value;
            wire [LO_WIDTH:0]    pair_offset;
            wire [WM1_WIDTH-1:0] width_value;
            for (position = 0; position <= LO_WIDTH; position = position + 1) begin : table_bit
                localparam [TABLE_ENTRIES-1:0] WRAPPED = base_bits(a, position, 1);
                localparam [PAIRS-1:0] OFFSET = offset_bits(STEP, position);
                if (position < ID_WIDTH) begin : base
                    localparam [TABLE_ENTRIES-1:0] BASE = base_bits(a, position, 0);
                    assign base_value[position] = BASE[table_index];
                end
                assign wrapped_value[position] = WRAPPED[table_index];
                assign pair_offset[position] = OFFSET[column_pair];
            end
            for (position = 0; position < WM1_WIDTH; position = position + 1) begin : width_bit
                localparam [TABLE_ENTRIES-1:0] WIDTH = width_bits(a, position);
                assign width_value[position] = WIDTH[table_index];
            end

            // phase 3 of f+8: table values
            reg  [ID_WIDTH-1:0]  base_q;
            reg  [LO_WIDTH:0]    wrapped_q;
            reg  [LO_WIDTH:0]    offset_q;
            reg  [WM1_WIDTH-1:0] width_q;

            always @(posedge clk125) begin
                if (at_phase[PHASE_AHEAD_CELL]) begin
                    base_q <= base_value;
                    wrapped_q <= wrapped_value;
                    offset_q <= pair_offset;
                    width_q <= width_value;
                end
            end

            // phase 4 of f+8: lo = (base + pair * STEP) mod N, both sums formed in parallel
            wire [ID_WIDTH-1:0] sum = base_q + offset_q[ID_WIDTH-1:0];
            wire [LO_WIDTH:0]   sum_wrapped = wrapped_q + offset_q;
            wire [ID_WIDTH-1:0] first_id = sum_wrapped[LO_WIDTH] ? sum : sum_wrapped[ID_WIDTH-1:0];

            // request of the next cycle: id lo in cycle 0, then the next id modulo N while the
            // pattern lasts
            reg  [ID_WIDTH-1:0]  request_id;
            reg                  request_enable;
            reg  [WM1_WIDTH-1:0] width_minus1;
            wire [ID_WIDTH-1:0]  next_id = (request_id == LAST_ID) ? {ID_WIDTH{1'b0}}
                                                                   : request_id + 1'b1;

            always @(posedge clk125) begin
                if (at_phase[PHASE_AHEAD]) begin
                    request_id <= first_id;
                    width_minus1 <= width_q;
                end else begin
                    request_id <= next_id;
                end
                if (rst125 || clear)
                    request_enable <= 1'b0;
                else if (at_phase[PHASE_AHEAD])
                    request_enable <= ahead_valid_q;
                else
                    request_enable <= request_enable && phase < width_minus1;
            end

            assign lk_id[ID_WIDTH*a +: ID_WIDTH] = request_id;
            assign lk_en[a] = request_enable && !rst125 && !clear;
        end
    endgenerate

    // counted records: slot in [f-7, f], time relative to the start of slot f-7
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4*ENTRY_WIDTH-1:0] entry_q;       // forwarded write; prio is not used
    wire [4*ENTRY_WIDTH-1:0] memory_q;      // block RAM read
    /* verilator lint_on UNUSEDSIGNAL */
    (* keep *) wire [3:0]    entry_hit;
    reg  [3:0]               entry_requested;
    reg  [3:0]               entry_read;
    wire [4*17-1:0]          count_reference;    // per superlayer {group of f less one, f mod 1024}
    reg  [3:0]               counted;
    reg  [4*REL_WIDTH-1:0]   relative;

    always @(posedge clk125) begin
        if (rst125 || clear) begin
            entry_requested <= 4'd0;
            entry_read <= 4'd0;
        end else begin
            entry_requested <= lk_en;
            entry_read <= entry_requested;
        end
    end

    // register the read data where it arrives
    generate
        for (a = 0; a < N_AXIAL; a = a + 1) begin : arrival
            wire                write_hit;

            lookup_entry #(
                .ID_WIDTH(ID_WIDTH),
                .DATA_WIDTH(ENTRY_WIDTH),
                .REFERENCE_WIDTH(17)
            ) stage (
                .clk125(clk125),
                .reference_load(at_phase[PHASE_COUNT_SLOT]),
                .reference_next({lookup_slot[9:3] - 7'd1, lookup_slot[9:0]}),
                .reference(count_reference[17*a +: 17]),
                .request_id(lk_id[ID_WIDTH*a +: ID_WIDTH]),
                .memory_data(lk_data[ENTRY_WIDTH*a +: ENTRY_WIDTH]),
                .write_strobe(lk_write[a]),
                .write_id(lk_write_id[ID_WIDTH*a +: ID_WIDTH]),
                .write_data(lk_write_data[ENTRY_WIDTH*a +: ENTRY_WIDTH]),
                .memory_entry(memory_q[ENTRY_WIDTH*a +: ENTRY_WIDTH]),
                .write_hit(write_hit),
                .write_entry(entry_q[ENTRY_WIDTH*a +: ENTRY_WIDTH])
            );

            // forward a write that met the read
            assign entry_hit[a] = write_hit;
        end
    endgenerate

    // slot s within the D slots up to f: s = f - age with age 0..7, so s lies in the group of
    // eight slots of f at or below f, or in the group before above f; tested without a carry
    function recent;
        input [9:0] record_slot;
        input [9:0] find_slot;
        input [6:0] group_before;
        begin
            recent = (record_slot[9:3] == find_slot[9:3] && !above(record_slot[2:0], find_slot[2:0]))
                     || (record_slot[9:3] == group_before && above(record_slot[2:0], find_slot[2:0]));
        end
    endfunction

    function above;
        input [2:0] x;
        input [2:0] y;
        begin
            above = (x[2] & ~y[2]) | ((x[2] ~^ y[2]) & ((x[1] & ~y[1]) | ((x[1] ~^ y[1]) & x[0] & ~y[0])));
        end
    endfunction

    // (f - s) modulo 8 from the low bits alone
    function [2:0] age_of;
        input [2:0] record_low;
        input [2:0] find_low;
        reg borrow0, borrow1;
        begin
            borrow0 = ~find_low[0] & record_low[0];
            borrow1 = (~find_low[1] & record_low[1]) | ((find_low[1] ~^ record_low[1]) & borrow0);
            age_of = {find_low[2] ^ record_low[2] ^ borrow1, find_low[1] ^ record_low[1] ^ borrow0,
                      find_low[0] ^ record_low[0]};
        end
    endfunction

    // Both entries are tested and the forward selects at the end. The kept wires fix the LUT
    // boundaries, so that the id compare and both tests meet in one LUT; without them
    // synthesis maps the stage as one cone and puts the id compare at its bottom.
    generate
        for (a = 0; a < N_AXIAL; a = a + 1) begin : count
            // entry {slot[9:0], fine[4:0], lr[1:0], prio}
            wire [9:0] count_slot = count_reference[17*a +: 10];
            wire [6:0] count_group_before = count_reference[17*a + 10 +: 7];
            wire [9:0] memory_slot = memory_q[ENTRY_WIDTH*a + 8 +: 10];
            wire [9:0] write_slot = entry_q[ENTRY_WIDTH*a + 8 +: 10];
            (* keep *) wire memory_counted = memory_q[ENTRY_WIDTH*a + 1 +: 2] != 2'b00
                                             && recent(memory_slot, count_slot, count_group_before);
            (* keep *) wire write_counted = entry_q[ENTRY_WIDTH*a + 1 +: 2] != 2'b00
                                            && recent(write_slot, count_slot, count_group_before);
            (* keep *) wire [2:0] memory_age = age_of(memory_slot[2:0], count_slot[2:0]);
            (* keep *) wire [2:0] write_age = age_of(write_slot[2:0], count_slot[2:0]);
            wire [2:0] age = entry_hit[a] ? write_age : memory_age;
            wire [4:0] entry_fine = entry_hit[a] ? entry_q[ENTRY_WIDTH*a + 3 +: 5]
                                                 : memory_q[ENTRY_WIDTH*a + 3 +: 5];
            always @(posedge clk125) begin
                counted[a] <= entry_read[a] && (entry_hit[a] ? write_counted : memory_counted);
                relative[REL_WIDTH*a +: REL_WIDTH] <= {~age, entry_fine};
            end
        end
    endgenerate

    // Earliest counted record per pair of superlayers (0 and 1, 2 and 3), cycles 3..7. Only
    // the earliest of all is used, so each cycle folds the two new records of a pair into its
    // minimum, and cycle 8 compares the two pairs.
    reg [1:0]             have;
    reg [2*REL_WIDTH-1:0] best;

    generate
        for (a = 0; a < N_AXIAL / 2; a = a + 1) begin : earliest
            wire [REL_WIDTH-1:0] low = relative[REL_WIDTH*(2*a) +: REL_WIDTH];
            wire [REL_WIDTH-1:0] high = relative[REL_WIDTH*(2*a+1) +: REL_WIDTH];
            wire [REL_WIDTH-1:0] current = best[REL_WIDTH*a +: REL_WIDTH];
            wire                 previous = have[a] && !at_phase[PHASE_FIRST_COUNT];
            wire                 take_low = counted[2*a] && (!previous || low < current)
                                            && (!counted[2*a+1] || !(high < low));
            wire                 take_high = counted[2*a+1] && (!previous || high < current)
                                             && (!counted[2*a] || high < low);

            always @(posedge clk125) begin
                if (rst125 || clear)
                    have[a] <= 1'b0;
                else
                    have[a] <= previous || counted[2*a] || counted[2*a+1];
                if (take_low)
                    best[REL_WIDTH*a +: REL_WIDTH] <= low;
                else if (take_high)
                    best[REL_WIDTH*a +: REL_WIDTH] <= high;
            end
        end
    endgenerate

    // admission stage (local slot f+10)
    reg         admit_valid;
    reg  [15:0] admit_origin;      // f-7, event slot of relative time 0
    reg  [6:0]  admit_col;
    reg  [3:0]  admit_row;

    always @(posedge clk125) begin
        if (rst125 || clear) begin
            admit_valid <= 1'b0;
        end else if (at_phase[PHASE_TRANSFER]) begin
            admit_valid <= lookup_valid;
        end
        if (at_phase[PHASE_TRANSFER]) begin
            admit_origin <= lookup_slot - EARLIEST_EVENT;
            admit_col <= lookup_col;
            admit_row <= lookup_row;
        end
    end

    // cycle 8: earliest of the two pairs
    reg  [REL_WIDTH-1:0] t0_relative;
    wire [REL_WIDTH-1:0] pair_low = best[0 +: REL_WIDTH];
    wire [REL_WIDTH-1:0] pair_high = best[REL_WIDTH +: REL_WIDTH];
    wire                 high_first = have[1] && (!have[0] || pair_high < pair_low);
    wire [REL_WIDTH-1:0] earliest_value = high_first ? pair_high : pair_low;

    always @(posedge clk125) begin
        if (at_phase[PHASE_MIN])
            t0_relative <= earliest_value;
    end

    integer i, b, waiting, entry_index;

    // admitted event slots of this quadrant, newest first
    reg [HISTORY-1:0]    history_valid;
    reg [16*HISTORY-1:0] history_event;
    reg [HISTORY-1:0]    history_old;        // 2^AGE_BITS slots or more before this one

    // admitted candidates waiting for release
    reg  [QUEUE-1:0]    queue_valid;
    wire                queue_full = &queue_valid;

    // cycles 5..7: busy and page for each possible event slot f-7+b, b = 0..7
    reg [16*HISTORY-1:0]          distance;      // f-7 - e' modulo 2^16
    reg [DRIFT_SLOTS*HISTORY-1:0] close;         // [HISTORY*b + k]: |f-7+b - e'| < 8, admission k
    reg [15:0]                    page_distance; // f-7 - S modulo 2^16
    reg [DRIFT_SLOTS-1:0]         page_for;
    reg [DRIFT_SLOTS-1:0]         allow_for;     // cycle 8: not busy, not late, room to wait
    reg [DRIFT_SLOTS-1:0]         refuse_for;    // cycle 8: busy, or no room to wait
    wire [DRIFT_SLOTS-1:0]        late_next;

    // weight page state (section 8.3)
    reg        page_before;                  // page of event slots before the switch
    reg        switch_armed;
    reg        switch_page;
    reg [15:0] switch_slot;
    reg        switch_settled;
    wire [15:0] since_switch = slot - switch_slot;
    wire       switch_reached = since_switch < HALF_RANGE;

    // |d + b| < 8 for a distance d of -16..15, as a set of equalities
    function spacing_close;
        input [4:0] near;
        input integer offset;
        integer v;
        begin
            spacing_close = 1'b0;
            for (v = -16; v < 16; v = v + 1)
                if (v + offset > -ENGINE_SPACING && v + offset < ENGINE_SPACING && near == v[4:0])
                    spacing_close = 1'b1;
        end
    endfunction

    // (d + b) mod 2^16 < 2^15 for b = 0..7: the sum flips bit 15 only by a carry out of bit 14
    function new_half;
        input [15:0] d;
        input [2:0] offset;
        begin
            new_half = !(d[15] ^ ((&d[14:3]) && ({1'b0, d[2:0]} + {1'b0, offset} > 4'd7)));
        end
    endfunction

    // one flag per admitted event slot and candidate offset, reduced a cycle later
    always @(posedge clk125) begin
        for (i = 0; i < HISTORY; i = i + 1) begin
            distance[16*i +: 16] <= admit_origin - history_event[16*i +: 16];
            for (b = 0; b < DRIFT_SLOTS; b = b + 1)
                close[HISTORY*b + i] <= history_valid[i]
                                        && (distance[16*i+4 +: 12] == 12'h000 || distance[16*i+4 +: 12] == 12'hfff)
                                        && spacing_close(distance[16*i +: 5], b);
        end
        // The queue changes only at phase 4 and in a reset or flush, which also drops the
        // selection, so these equal in cycle 8 what they would be if formed there.
        for (b = 0; b < DRIFT_SLOTS; b = b + 1) begin
            allow_for[b] <= !(|close[HISTORY*b +: HISTORY]) && !late_for(b[2:0]) && (b == 0 || !queue_full);
            refuse_for[b] <= |close[HISTORY*b +: HISTORY] || (queue_full && b != 0);
        end
        page_distance <= admit_origin - switch_slot;
        for (b = 0; b < DRIFT_SLOTS; b = b + 1)
            page_for[b] <= (switch_armed && new_half(page_distance, b[2:0])) ? switch_page : page_before;
    end

    // admission queue occupancy, kept in cycle 9

    // constant per offset, as wires so that every simulator evaluates them
    genvar late_index;
    generate
        for (late_index = 0; late_index < DRIFT_SLOTS; late_index = late_index + 1) begin : late_offset
            localparam [2:0] OFFSET = late_index;
            assign late_next[late_index] = late_for(OFFSET);
        end
    endgenerate

    // cycle 9: admission and release
    reg  [7*QUEUE-1:0]  queue_col;
    reg  [4*QUEUE-1:0]  queue_row;
    reg  [15*QUEUE-1:0] queue_t0;
    reg  [16*QUEUE-1:0] queue_event;
    reg  [QUEUE-1:0]    queue_page;
    reg  [15:0]         release_event;        // event slot released at the end of this slot
    reg                 release_waiting;      // a waiting entry is released in this slot
    reg                 release_index;

    // The admission of cycle 9 is decided in cycle 8 from the offsets of both pairs, each
    // looked up while the pairs are compared: admitted, released at once (e+17 is this slot)
    // or into the free queue entry, dropped as busy or late, or without an event time.
    wire [2:0]  low_offset = pair_low[REL_WIDTH-1 -: 3];
    wire [2:0]  high_offset = pair_high[REL_WIDTH-1 -: 3];
    wire        deciding = at_phase[PHASE_MIN] && admit_valid && |have && !rst125 && !clear;
    wire        allow_chosen = high_first ? allow_for[high_offset] : allow_for[low_offset];
    wire        refuse_chosen = high_first ? refuse_for[high_offset] : refuse_for[low_offset];
    wire        late_chosen = high_first ? late_next[high_offset] : late_next[low_offset];
    wire        zero_chosen = high_first ? high_offset == 3'd0 : low_offset == 3'd0;
    reg         admit;
    reg         release_now;
    reg [QUEUE-1:0] admit_into;
    reg         busy_drop;
    reg         late_drop;
    reg         empty_drop;

    always @(posedge clk125) begin
        admit <= deciding && allow_chosen;
        release_now <= deciding && allow_chosen && zero_chosen;
        admit_into <= {QUEUE{deciding && allow_chosen && !zero_chosen}} & {queue_valid[0], !queue_valid[0]};
        busy_drop <= deciding && refuse_chosen;
        late_drop <= deciding && !refuse_chosen && late_chosen;
        empty_drop <= at_phase[PHASE_MIN] && admit_valid && !(|have) && !rst125 && !clear;
    end

    // the admitted candidate
    wire [2:0]  event_offset = t0_relative[REL_WIDTH-1 -: 3];
    wire [15:0] event_slot = admit_origin + {13'd0, event_offset};
    wire [14:0] event_t0 = {event_slot[9:0], t0_relative[4:0]};
    wire        event_page = page_for[event_offset];

    // the entry released in this slot, ready by phase 3
    always @(posedge clk125) begin
        if (slot_start)
            release_event <= slot - RELEASE_LOAD;
        release_waiting <= 1'b0;
        release_index <= 1'b0;
        for (waiting = 0; waiting < QUEUE; waiting = waiting + 1)
            if (queue_valid[waiting] && queue_event[16*waiting +: 16] == release_event) begin
                release_waiting <= 1'b1;
                release_index <= waiting[0];
            end
    end

    // next release ahead: a waiting entry, else the selection decided in this slot
    always @(posedge clk125) begin
        if (rst125 || clear)
            next_valid <= 1'b0;
        else if (at_phase[PHASE_NEXT])
            next_valid <= release_waiting || admit_valid;
        if (at_phase[PHASE_NEXT]) begin
            next_col <= release_waiting ? queue_col[7*release_index +: 7] : admit_col;
            next_row <= release_waiting ? queue_row[4*release_index +: 4] : admit_row;
        end
    end

    // Admissions too old to matter are expired before the slot counter can alias them. The
    // test of phase 0 takes effect in phase 1, which no busy test can tell apart, because an
    // admission that old is at least 15 slots from every candidate event slot.
    genvar admission;
    generate
        for (admission = 0; admission < HISTORY; admission = admission + 1) begin : expiry
            /* verilator lint_off UNUSEDSIGNAL */
            wire [15:0] age = slot - history_event[16*admission +: 16];
            /* verilator lint_on UNUSEDSIGNAL */
            always @(posedge clk125)
                history_old[admission] <= |age[15:AGE_BITS];
        end
    endgenerate

    always @(posedge clk125) begin
        if (rst125 || clear) begin
            queue_valid <= {QUEUE{1'b0}};
            history_valid <= {HISTORY{1'b0}};
            cand_valid <= 1'b0;
            page_active <= 1'b0;
        end else begin
            if (at_phase[PHASE_EXPIRE])
                history_valid <= history_valid & ~history_old;

            if (admit) begin
                history_valid <= {history_valid[HISTORY-2:0], 1'b1};
                page_active <= event_page;
            end

            // release at the end of slot e+17, so the candidate is seen from phase 0 of e+18
            if (at_phase[PHASE_RELEASE]) begin
                cand_valid <= release_now || release_waiting;
                if (release_waiting)
                    queue_valid[release_index] <= 1'b0;
                for (entry_index = 0; entry_index < QUEUE; entry_index = entry_index + 1)
                    if (admit_into[entry_index])
                        queue_valid[entry_index] <= 1'b1;
            end
        end

        if (admit) begin
            history_event <= {history_event[16*(HISTORY-1)-1:0], event_slot};
        end

        for (entry_index = 0; entry_index < QUEUE; entry_index = entry_index + 1)
            if (admit_into[entry_index]) begin
                queue_col[7*entry_index +: 7] <= admit_col;
                queue_row[4*entry_index +: 4] <= admit_row;
                queue_t0[15*entry_index +: 15] <= event_t0;
                queue_event[16*entry_index +: 16] <= event_slot;
                queue_page[entry_index] <= event_page;
            end

        // Fields are loaded in every slot and matter only with cand_valid. A waiting entry and
        // an admission released at once would be busy with each other, so the release of a
        // waiting entry selects the fields and the admission is taken otherwise.
        if (at_phase[PHASE_RELEASE]) begin
            cand_col <= release_waiting ? queue_col[7*release_index +: 7] : admit_col;
            cand_row <= release_waiting ? queue_row[4*release_index +: 4] : admit_row;
            cand_t0 <= release_waiting ? queue_t0[15*release_index +: 15] : event_t0;
            cand_e <= release_waiting ? queue_event[16*release_index +: 16] : event_slot;
            cand_page <= release_waiting ? queue_page[release_index] : event_page;
        end
    end

    // Weight page switch: a write keeps the page in use for earlier event slots; once every
    // later event slot is past the named one the new page becomes the page in use. The settled
    // test is registered and voided for the cycle after a write; taking the new page a cycle
    // later changes no page, since every event slot admitted by then is past the named one.
    always @(posedge clk125)
        switch_settled <= !page_switch_load && !since_switch[15] && |since_switch[14:SETTLE_BITS];

    always @(posedge clk125) begin
        if (rst125) begin
            page_before <= 1'b0;
            switch_armed <= 1'b0;
            switch_page <= 1'b0;
            switch_slot <= 16'd0;
        end else if (page_switch_load) begin
            page_before <= (switch_armed && switch_reached) ? switch_page : page_before;
            switch_armed <= 1'b1;
            switch_page <= page_switch_slot[16];
            switch_slot <= page_switch_slot[15:0];
        end else if (switch_armed && switch_settled) begin
            page_before <= switch_page;
            switch_armed <= 1'b0;
        end
    end

    // drop counters
    always @(posedge clk125) begin
        if (rst125) begin
            drop_busy <= {COUNT_WIDTH{1'b0}};
            drop_late <= {COUNT_WIDTH{1'b0}};
            drop_no_t0 <= {COUNT_WIDTH{1'b0}};
        end else begin
            // A drop in the cycle of the read is counted after the clear
            if (drop_busy_clear)
                drop_busy <= {{(COUNT_WIDTH-1){1'b0}}, busy_drop};
            else if (busy_drop && drop_busy != COUNT_MAX)
                drop_busy <= drop_busy + 1'b1;
            if (late_drop && drop_late != COUNT_MAX)
                drop_late <= drop_late + 1'b1;
            if (empty_drop && drop_no_t0 != COUNT_MAX)
                drop_no_t0 <= drop_no_t0 + 1'b1;
        end
    end

    // admission counter
    always @(posedge clk125) begin
        if (rst125)
            admitted <= 32'd0;
        else if (admit)
            admitted <= admitted + 32'd1;
    end

endmodule

`default_nettype wire
