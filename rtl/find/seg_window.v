// Segment window
`default_nettype none

module seg_window #(
    /* verilator lint_off UNUSEDPARAM */
    parameter integer SL = 0,                  // superlayer index 0..7, names the instance
    /* verilator lint_on UNUSEDPARAM */
    parameter integer AXIAL = 1,               // 1: also build the hit map
    parameter integer N_CELLS = 128            // cells (segment ids) of the superlayer
) (
    input  wire                    clk125,
    input  wire                    rst125,

    // slot timing
    input  wire                    slot_start,   // phase 0
    input  wire [2:0]              phase,        // 0..4
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]             slot,         // local slot counter, tags use bits 9..0
    /* verilator lint_on UNUSEDSIGNAL */

    // flush
    input  wire                    clear,        // empty the store and the hit map

    // records of data slot n at phase 0 of local slot n+5
    input  wire [17:0]             rec0,
    input  wire [17:0]             rec1,
    input  wire [17:0]             rec2,
    input  wire                    rec_valid,

    // lookups, quadrant q in bits [q]
    input  wire [3:0]              lk_en,        // one lookup request
    input  wire [4*9-1:0]          lk_id,        // id of quadrant q in [9q+8:9q]
    output wire [4*18-1:0]         lk_data,      // block RAM read data of quadrant q in [18q+17:18q]
    output reg                     lk_write,     // port A write of the cycle before
    output reg  [8:0]              lk_write_id,
    output reg  [17:0]             lk_write_data,

    // hit map of find slot f, phase 0 .. 4 of local slot f+6 (zero for stereo)
    output wire [N_CELLS-1:0]      hitmap
);

    localparam integer N_QUADRANTS = 4;
    localparam integer ID_WIDTH = 9;
    localparam integer RECORD_WIDTH = 18;
    localparam integer STORE_ADDRESS_WIDTH = 10;  // 1024 x 18 store
    localparam integer SLOT_TAG_WIDTH = 10;
    localparam [SLOT_TAG_WIDTH-1:0] L_RX = 10'd5;  // data slot n arrives in local slot n+5
    localparam [SLOT_TAG_WIDTH-1:0] SCRUB_AGE = 10'd64;  // age at which an entry is emptied
    localparam integer DRIFT_SLOTS = 8;            // D
    localparam integer COUNT_WIDTH = 3;            // remaining find slots of a hit, 0..D-1
    localparam integer COUNT_START = DRIFT_SLOTS - 1;
    localparam integer LAST_ID = N_CELLS - 1;
    localparam [2:0] PHASE_RECORD0 = 3'd0;
    localparam [2:0] PHASE_RECORD1 = 3'd1;
    localparam [2:0] PHASE_RECORD2 = 3'd2;
    localparam [2:0] PHASE_SCRUB_READ = 3'd3;
    localparam [2:0] PHASE_SCRUB_WRITE = 3'd4;
    localparam [2:0] PHASE_LAST = 3'd4;

    // record fields
    localparam integer VALID_BIT = 17;
    localparam integer ID_LSB = 8;
    localparam integer FIELDS_WIDTH = 8;           // fine, lr, prio, stored below the slot tag
    localparam integer LR_LSB = 1;

    // capture the records of the slot
    reg [RECORD_WIDTH-1:0] record1_q;
    reg [RECORD_WIDTH-1:0] record2_q;
    reg                    records_valid_q;

    always @(posedge clk125) begin
        if (rst125) begin
            records_valid_q <= 1'b0;
        end else if (slot_start) begin
            records_valid_q <= rec_valid && !clear;
        end
        if (slot_start) begin
            record1_q <= rec1;
            record2_q <= rec2;
        end
    end

    // slot tag of the data slot being written
    wire [SLOT_TAG_WIDTH-1:0] data_slot_tag = slot[SLOT_TAG_WIDTH-1:0] - L_RX;

    // flush walk
    reg [ID_WIDTH-1:0] clear_id;

    always @(posedge clk125) begin
        if (rst125 || !clear)
            clear_id <= {ID_WIDTH{1'b0}};
        else
            clear_id <= clear_id + 1'b1;
    end

    // The scrubber reads id k at phase 3 and empties it at phase 4 of the next slot, unless a
    // record was written to it in between, so that the age test runs from a register and not
    // from the block RAM output. The entry is then at least 64 slots old, which no lookup
    // counts, so the one-slot delay is not visible.
    reg  [ID_WIDTH-1:0]       scrub_read_id;
    reg  [ID_WIDTH-1:0]       scrub_write_id;
    reg  [SLOT_TAG_WIDTH-1:0] scrub_tag;
    reg  [1:0]                scrub_lr;
    reg                       scrub_entry_loaded;
    reg                       scrub_old;
    reg                       scrub_cancel;
    wire [SLOT_TAG_WIDTH-1:0] scrub_read_tag;
    wire [1:0]                scrub_read_lr;
    wire [SLOT_TAG_WIDTH-1:0] scrub_age = data_slot_tag - scrub_tag;

    // port A schedule
    reg                            store_write;
    reg [ID_WIDTH-1:0]             store_id;
    reg [RECORD_WIDTH-1:0]         store_data;

    always @* begin
        store_write = 1'b0;
        store_id = scrub_read_id;
        store_data = {RECORD_WIDTH{1'b0}};
        if (clear) begin
            store_write = 1'b1;
            store_id = clear_id;
        end else begin
            case (phase)
                PHASE_RECORD0: begin
                    store_write = rec_valid && rec0[VALID_BIT] && !rst125;
                    store_id = rec0[ID_LSB +: ID_WIDTH];
                    store_data = {data_slot_tag, rec0[FIELDS_WIDTH-1:0]};
                end
                PHASE_RECORD1: begin
                    store_write = records_valid_q && record1_q[VALID_BIT] && !rst125;
                    store_id = record1_q[ID_LSB +: ID_WIDTH];
                    store_data = {data_slot_tag, record1_q[FIELDS_WIDTH-1:0]};
                end
                PHASE_RECORD2: begin
                    store_write = records_valid_q && record2_q[VALID_BIT] && !rst125;
                    store_id = record2_q[ID_LSB +: ID_WIDTH];
                    store_data = {data_slot_tag, record2_q[FIELDS_WIDTH-1:0]};
                end
                PHASE_SCRUB_WRITE: begin
                    store_write = scrub_old && !scrub_cancel;
                    store_id = scrub_write_id;
                end
                PHASE_SCRUB_READ: begin
                    store_id = scrub_read_id;
                end
                default: begin
                    store_id = scrub_read_id;
                end
            endcase
        end
    end

    always @(posedge clk125) begin
        if (rst125 || clear) begin
            scrub_read_id <= {ID_WIDTH{1'b0}};
            scrub_write_id <= {ID_WIDTH{1'b0}};
            scrub_entry_loaded <= 1'b0;
            scrub_old <= 1'b0;
            scrub_cancel <= 1'b0;
        end else begin
            if (phase == PHASE_SCRUB_WRITE) begin
                scrub_tag <= scrub_read_tag;
                scrub_lr <= scrub_read_lr;
                scrub_entry_loaded <= 1'b1;
                scrub_write_id <= scrub_read_id;
                scrub_read_id <= (scrub_read_id == LAST_ID[ID_WIDTH-1:0]) ? {ID_WIDTH{1'b0}} : scrub_read_id + 1'b1;
                scrub_cancel <= 1'b0;
                scrub_old <= 1'b0;
            end else begin
                // The write of the cycle before is tested, from its registers, so the test
                // covers the record writes of phases 0..2 in phases 1..3.
                if (phase != PHASE_RECORD0 && lk_write && lk_write_id == scrub_write_id)
                    scrub_cancel <= 1'b1;
                scrub_old <= scrub_entry_loaded && (scrub_lr != 2'b00)
                             && (scrub_age >= SCRUB_AGE);
            end
        end
    end

    // port A write for the receivers' forward path
    always @(posedge clk125) begin
        if (rst125)
            lk_write <= 1'b0;
        else
            lk_write <= store_write;
        lk_write_id <= store_id;
        lk_write_data <= store_data;
    end

    // four identical copies, port B of copy q serves quadrant q
    genvar q;
    generate
        for (q = 0; q < N_QUADRANTS; q = q + 1) begin : copy
            // only copy 0 feeds the scrubber
            /* verilator lint_off UNUSEDSIGNAL */
            wire [RECORD_WIDTH-1:0] port_a_data;
            /* verilator lint_on UNUSEDSIGNAL */

            seg_window_store #(
                .DATA_WIDTH(RECORD_WIDTH),
                .ADDRESS_WIDTH(STORE_ADDRESS_WIDTH)
            ) store (
                .clk125(clk125),
                .a_address({1'b0, store_id}),
                .a_write(store_write),
                .a_write_data(store_data),
                .a_read_data(port_a_data),
                .b_enable(lk_en[q]),
                .b_address({1'b0, lk_id[ID_WIDTH*q +: ID_WIDTH]}),
                .b_read_data(lk_data[RECORD_WIDTH*q +: RECORD_WIDTH])
            );

            if (q == 0) begin : scrub_source
                assign scrub_read_tag = port_a_data[FIELDS_WIDTH +: SLOT_TAG_WIDTH];
                assign scrub_read_lr = port_a_data[LR_LSB +: 2];
            end
        end
    endgenerate

    // hit map
    generate
        if (AXIAL != 0) begin : map
            localparam integer LOW_BITS = 3;
            localparam integer LOW_VALUES = 1 << LOW_BITS;
            localparam integer HIGH_VALUES = (N_CELLS + LOW_VALUES - 1) / LOW_VALUES;

            reg  [LOW_VALUES-1:0]  id_low;
            reg  [HIGH_VALUES-1:0] id_high;
            reg  [N_CELLS-1:0]     hit;
            reg  [N_CELLS-1:0]     map_q;
            reg  [COUNT_WIDTH*N_CELLS-1:0] remaining;
            reg  [RECORD_WIDTH-1:0] record;
            reg                    record_valid;
            integer v;
            genvar k;

            // one record per cycle, record r in phase r
            always @* begin
                case (phase)
                    PHASE_RECORD0: begin
                        record = rec0;
                        record_valid = rec_valid && !clear && !rst125;
                    end
                    PHASE_RECORD1: begin
                        record = record1_q;
                        record_valid = records_valid_q && !rst125;
                    end
                    PHASE_RECORD2: begin
                        record = record2_q;
                        record_valid = records_valid_q && !rst125;
                    end
                    default: begin
                        record = record2_q;
                        record_valid = 1'b0;
                    end
                endcase
            end

            // predecode the id into low and high one-hot groups
            always @(posedge clk125) begin
                for (v = 0; v < LOW_VALUES; v = v + 1)
                    id_low[v] <= record[ID_LSB +: LOW_BITS] == v[LOW_BITS-1:0];
                for (v = 0; v < HIGH_VALUES; v = v + 1)
                    id_high[v] <= record_valid && record[VALID_BIT]
                                  && record[ID_LSB + LOW_BITS +: ID_WIDTH - LOW_BITS] == v[ID_WIDTH-LOW_BITS-1:0];
            end

            for (k = 0; k < N_CELLS; k = k + 1) begin : id_bit
                wire match = id_high[k / LOW_VALUES] && id_low[k % LOW_VALUES];

                // gather the three records of phases 1 to 3
                always @(posedge clk125) begin
                    if (rst125 || clear)
                        hit[k] <= 1'b0;
                    else if (phase == PHASE_RECORD1)
                        hit[k] <= match;
                    else
                        hit[k] <= hit[k] || match;
                end

                // a hit counts for its find slot and D-1 more
                wire [COUNT_WIDTH-1:0] count = remaining[COUNT_WIDTH*k +: COUNT_WIDTH];

                always @(posedge clk125) begin
                    if (rst125 || clear) begin
                        remaining[COUNT_WIDTH*k +: COUNT_WIDTH] <= {COUNT_WIDTH{1'b0}};
                        map_q[k] <= 1'b0;
                    end else if (phase == PHASE_LAST) begin
                        map_q[k] <= hit[k] || (count != 0);
                        remaining[COUNT_WIDTH*k +: COUNT_WIDTH] <=
                            hit[k] ? COUNT_START[COUNT_WIDTH-1:0] :
                            (count != 0) ? count - 1'b1 : count;
                    end
                end
            end

            assign hitmap = map_q;
        end else begin : no_map
            assign hitmap = {N_CELLS{1'b0}};
        end
    endgenerate

endmodule

`default_nettype wire
