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

    // The hit map's own copy of the reset, flush and phase, equal to the ones above in every
    // cycle, so that the small store schedule and the wide map each have their copy nearby.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                    map_reset,    // not used by a stereo window
    input  wire                    map_clear,
    input  wire [2:0]              map_phase,
    /* verilator lint_on UNUSEDSIGNAL */

    // records of data slot n at phase 0 of local slot n+5
    input  wire [17:0]             rec0,
    input  wire [17:0]             rec1,
    input  wire [17:0]             rec2,
    input  wire                    rec_valid,

    // lookups, quadrant q in bits [q]
    input  wire [3:0]              lk_en,        // one lookup request
    input  wire [4*9-1:0]          lk_id,        // id of quadrant q in [9q+8:9q]
    output wire [4*18-1:0]         lk_data,      // block RAM read data of quadrant q in [18q+17:18q]
    output reg                     lk_write,     // block RAM port A write of the cycle before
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
    localparam integer PHASES = 5;
    localparam integer PHASE_RECORD1 = 1;
    localparam integer PHASE_RECORD2 = 2;
    localparam integer PHASE_SCRUB_READ = 3;
    localparam integer PHASE_SCRUB_WRITE = 4;
    localparam integer PHASE_SCRUB_LOAD = 1;       // read data of phase 3, two cycles late
    localparam integer PHASE_LAST = 4;

    // record fields
    localparam integer VALID_BIT = 17;
    localparam integer ID_LSB = 8;
    localparam integer FIELDS_WIDTH = 8;           // fine, lr, prio, stored below the slot tag
    localparam integer LR_LSB = 1;

    // Decode every phase one cycle ahead, so in_phase[k] is a flip-flop equal to phase == k.
    // The slot timing moves the phase only deep inside a reset (rst125 held from the cycle
    // before the move to two cycles after it). A flag is then wrong for one reset cycle, in
    // which it can only misplace a port A read, and that read is replaced before the scrubber
    // loads it unless a clear starts at once and ends at phase 4.
    reg [PHASES-1:0] in_phase;

    always @(posedge clk125) begin
        in_phase[0] <= phase == 3'd4;
        in_phase[1] <= phase == 3'd0;
        in_phase[2] <= phase == 3'd1;
        in_phase[3] <= phase == 3'd2;
        in_phase[4] <= phase == 3'd3;
    end

    wire restart = rst125 || clear;

    // capture the last record of the slot
    reg [RECORD_WIDTH-1:0] record2_q;
    reg                    records_valid_q;

    always @(posedge clk125) begin
        if (rst125) begin
            records_valid_q <= 1'b0;
        end else if (slot_start) begin
            records_valid_q <= rec_valid && !clear;
        end
        if (slot_start)
            record2_q <= rec2;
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
    // counts, so the one-slot delay is not visible. The read reaches the block RAM in phase 4
    // and its data, registered beside the block, in phase 1 of the next slot.
    reg  [ID_WIDTH-1:0]       scrub_read_id;
    reg  [ID_WIDTH-1:0]       scrub_write_id;
    reg  [SLOT_TAG_WIDTH-1:0] scrub_tag;
    reg  [1:0]                scrub_lr;
    reg                       scrub_entry_loaded;
    reg                       scrub_cancel;
    reg                       scrub_expired;
    wire [SLOT_TAG_WIDTH-1:0] scrub_read_tag;
    wire [1:0]                scrub_read_lr;
    reg  [SLOT_TAG_WIDTH-1:0] scrub_now_tag;
    wire [SLOT_TAG_WIDTH-1:0] scrub_age = scrub_now_tag - scrub_tag;

    // Test the age in two register stages ahead of phase 3, since the slot holds from phase 0
    // and the loaded tag from phase 2 to phase 3.
    always @(posedge clk125) begin
        scrub_now_tag <= data_slot_tag;
        scrub_expired <= scrub_age >= SCRUB_AGE;
    end

    // port A schedule of the cycle before
    reg                    write_q;
    reg [ID_WIDTH-1:0]     write_id_q;
    reg [RECORD_WIDTH-1:0] write_data_q;

    // The write of the cycle before is tested, from its registers, so the test covers the
    // record writes of phases 0..2 in phases 1..3.
    wire scrub_collision = write_q && write_id_q == scrub_write_id;

    always @(posedge clk125)
        if (in_phase[PHASE_SCRUB_LOAD]) begin
            scrub_tag <= scrub_read_tag;
            scrub_lr <= scrub_read_lr;
        end

    always @(posedge clk125) begin
        if (restart) begin
            scrub_read_id <= {ID_WIDTH{1'b0}};
            scrub_write_id <= {ID_WIDTH{1'b0}};
            scrub_entry_loaded <= 1'b0;
            scrub_cancel <= 1'b0;
        end else if (in_phase[PHASE_SCRUB_WRITE]) begin
            scrub_entry_loaded <= 1'b1;
            scrub_write_id <= scrub_read_id;
            scrub_read_id <= (scrub_read_id == LAST_ID[ID_WIDTH-1:0]) ? {ID_WIDTH{1'b0}} : scrub_read_id + 1'b1;
            scrub_cancel <= 1'b0;
        end else if (!slot_start && scrub_collision) begin
            scrub_cancel <= 1'b1;
        end
    end

    // port A of the next cycle for phases 1 to 4
    reg [ID_WIDTH-1:0]     next_id;
    reg [FIELDS_WIDTH-1:0] next_fields;
    reg                    next_record_write;
    reg                    next_scrub_write;
    reg                    record2_collision;

    always @(posedge clk125) begin
        next_id <= {ID_WIDTH{slot_start}} & rec1[ID_LSB +: ID_WIDTH]
                   | {ID_WIDTH{in_phase[PHASE_RECORD1]}} & record2_q[ID_LSB +: ID_WIDTH]
                   | {ID_WIDTH{in_phase[PHASE_RECORD2] && !restart}} & scrub_read_id
                   | {ID_WIDTH{in_phase[PHASE_SCRUB_READ] && !restart}} & scrub_write_id;
        next_fields <= {FIELDS_WIDTH{slot_start}} & rec1[FIELDS_WIDTH-1:0]
                       | {FIELDS_WIDTH{in_phase[PHASE_RECORD1]}} & record2_q[FIELDS_WIDTH-1:0];
        next_record_write <= !rst125
                             && (slot_start && rec_valid && !clear && rec1[VALID_BIT]
                                 || in_phase[PHASE_RECORD1] && records_valid_q && record2_q[VALID_BIT]);
        next_scrub_write <= in_phase[PHASE_SCRUB_READ] && !restart && scrub_entry_loaded
                            && scrub_lr != 2'b00 && scrub_expired && !scrub_cancel && !record2_collision;
    end

    // The record write of phase 2 is issued from next_id, so its collision with the entry is
    // tested a cycle ahead from registers; a flush in phase 2 leaves no entry loaded.
    always @(posedge clk125)
        record2_collision <= next_record_write && next_id == scrub_write_id;

    // port A schedule
    wire                    store_write = clear || next_scrub_write
                                          || (!rst125 && (next_record_write
                                                          || slot_start && rec_valid && rec0[VALID_BIT]));
    wire [ID_WIDTH-1:0]     store_id = clear ? clear_id :
                                       slot_start ? rec0[ID_LSB +: ID_WIDTH] : next_id;
    wire                    store_blank = clear || in_phase[PHASE_SCRUB_WRITE];
    wire [RECORD_WIDTH-1:0] store_data = {RECORD_WIDTH{!store_blank}}
                                         & {data_slot_tag, slot_start ? rec0[FIELDS_WIDTH-1:0] : next_fields};

    // The block RAM takes each access one cycle after this schedule, so the receivers' forward
    // path carries the schedule two cycles late: the write that meets their read.
    always @(posedge clk125) begin
        if (rst125) begin
            write_q <= 1'b0;
            lk_write <= 1'b0;
        end else begin
            write_q <= store_write;
            lk_write <= write_q;
        end
        write_id_q <= store_id;
        write_data_q <= store_data;
        lk_write_id <= write_id_q;
        lk_write_data <= write_data_q;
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
            localparam integer HIGH_BITS = ID_WIDTH - LOW_BITS;

            reg  [LOW_VALUES-1:0]  low1;
            reg  [LOW_VALUES-1:0]  low2;
            reg  [HIGH_VALUES-1:0] high1;
            reg  [HIGH_VALUES-1:0] high2;
            reg  [LOW_VALUES-1:0]  id_low;
            reg  [HIGH_VALUES-1:0] id_high;
            reg  [N_CELLS-1:0]     hit;
            reg  [N_CELLS-1:0]     map_q;
            reg  [COUNT_WIDTH*N_CELLS-1:0] remaining;
            reg  [PHASES-1:0]      map_in_phase;
            integer v;
            integer u;
            genvar k;

            // phase flags one cycle ahead, as in_phase
            always @(posedge clk125) begin
                map_in_phase[0] <= map_phase == 3'd4;
                map_in_phase[1] <= map_phase == 3'd0;
                map_in_phase[2] <= map_phase == 3'd1;
                map_in_phase[3] <= map_phase == 3'd2;
                map_in_phase[4] <= map_phase == 3'd3;
            end

            wire map_restart = map_reset || map_clear;

            // predecode records 1 and 2 into low and high one-hot groups at phase 0
            always @(posedge clk125)
                if (map_in_phase[0]) begin
                    for (v = 0; v < LOW_VALUES; v = v + 1) begin
                        low1[v] <= rec1[ID_LSB +: LOW_BITS] == v[LOW_BITS-1:0];
                        low2[v] <= rec2[ID_LSB +: LOW_BITS] == v[LOW_BITS-1:0];
                    end
                    for (v = 0; v < HIGH_VALUES; v = v + 1) begin
                        high1[v] <= rec1[VALID_BIT] && rec1[ID_LSB + LOW_BITS +: HIGH_BITS] == v[HIGH_BITS-1:0];
                        high2[v] <= rec2[VALID_BIT] && rec2[ID_LSB + LOW_BITS +: HIGH_BITS] == v[HIGH_BITS-1:0];
                    end
                end

            // One record per cycle, record r in phase r, record 0 decoded where it arrives. A
            // clear resets id_high only in phase 0, since the later records are dropped through
            // records_valid_q and the hit reset.
            wire record0_valid = map_in_phase[0] && rec_valid && rec0[VALID_BIT];

            always @(posedge clk125) begin
                for (u = 0; u < LOW_VALUES; u = u + 1)
                    id_low[u] <= map_in_phase[0] ? rec0[ID_LSB +: LOW_BITS] == u[LOW_BITS-1:0] :
                                 map_in_phase[1] ? low1[u] : low2[u];
                if (map_reset || map_clear && map_in_phase[0])
                    id_high <= {HIGH_VALUES{1'b0}};
                else
                    for (u = 0; u < HIGH_VALUES; u = u + 1)
                        id_high[u] <= record0_valid && rec0[ID_LSB + LOW_BITS +: HIGH_BITS] == u[HIGH_BITS-1:0]
                                      || records_valid_q && (map_in_phase[1] && high1[u] || map_in_phase[2] && high2[u]);
            end

            for (k = 0; k < N_CELLS; k = k + 1) begin : id_bit
                wire match = id_high[k / LOW_VALUES] && id_low[k % LOW_VALUES];

                // gather the three records of phases 1 to 3
                always @(posedge clk125) begin
                    if (map_restart)
                        hit[k] <= 1'b0;
                    else if (map_in_phase[PHASE_RECORD1])
                        hit[k] <= match;
                    else
                        hit[k] <= hit[k] || match;
                end

                // a hit counts for its find slot and D-1 more
                wire [COUNT_WIDTH-1:0] count = remaining[COUNT_WIDTH*k +: COUNT_WIDTH];

                always @(posedge clk125) begin
                    if (map_restart) begin
                        remaining[COUNT_WIDTH*k +: COUNT_WIDTH] <= {COUNT_WIDTH{1'b0}};
                        map_q[k] <= 1'b0;
                    end else if (map_in_phase[PHASE_LAST]) begin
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
