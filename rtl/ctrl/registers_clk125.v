// Slot-clocked register file
`default_nettype none

module registers_clk125 #(
    parameter integer UPGRADE = 0
) (
    input  wire          clk125,
    input  wire          reset,                // the bridge's unit reset
    input  wire          slot_start,
    input  wire [15:0]   slot,

    // bridge access
    input  wire          access,
    input  wire          access_write,
    input  wire [9:0]    access_address,       // byte address bits 11..2
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]   access_data,          // bits 31..17 unused
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0]   access_read_data,
    output reg           access_refused,

    // counters of the main path
    input  wire [4*16-1:0] drop_busy,
    input  wire [4*16-1:0] drop_late,
    input  wire [9*16-1:0] link_error_count,   // link l in 16l+15..16l, 8 the timing link
    input  wire [3:0]      page_active,        // per quadrant
    output wire [3:0]      drop_busy_clear,     // in the cycle of the read
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]     low_conditions,      // upgrade image
    input  wire [31:0]     low_bits,
    /* verilator lint_on UNUSEDSIGNAL */

    // settings in effect
    output reg  [2:0]    find_threshold,
    output reg  [15:0]   z_cut,
    output reg  [8:0]    s_cut,
    output reg  [3:0]    w_mult,
    output reg  [9:0]    l_acc,
    output reg  [15:0]   z_low,                // upgrade image
    output reg  [8:0]    s_low,
    output reg  [15:0]   low_prescale,
    output reg  [15:0]   readout_window,
    output reg  [16:0]   page_switch_slot,
    output reg           page_switch_load,
    output reg  [1:0]    page_busy             // pages the engines may read
);

    localparam [9:0] WORD_FIND_THRESHOLD = 10'h040;
    localparam [9:0] WORD_Z_CUT = 10'h041;
    localparam [9:0] WORD_S_CUT = 10'h042;
    localparam [9:0] WORD_W_MULT = 10'h043;
    localparam [9:0] WORD_L_ACC = 10'h044;
    localparam [9:0] WORD_APPLY_SLOT = 10'h045;
    localparam [9:0] WORD_READOUT_WINDOW = 10'h046;
    localparam [9:0] WORD_SLOT_NOW = 10'h047;
    localparam [9:0] WORD_Z_LOW = 10'h048;
    localparam [9:0] WORD_S_LOW = 10'h049;
    localparam [9:0] WORD_LOW_PRESCALE = 10'h04A;
    localparam [9:0] WORD_DROP_BUSY = 10'h080;     // 0x0200, four quadrants
    localparam [9:0] WORD_DROP_LATE = 10'h084;     // 0x0210
    localparam [9:0] WORD_LOW_CONDITIONS = 10'h088;
    localparam [9:0] WORD_LOW_BITS = 10'h089;
    localparam [9:0] WORD_LINK_ERR = 10'h0C0;      // 0x0300, nine links
    localparam [9:0] WORD_PAGE_SWITCH_SLOT = 10'h100;
    localparam [9:0] WORD_PAGE_ACTIVE = 10'h101;

    localparam [15:0] HALF_RANGE = 16'h8000;
    localparam [15:0] PAGE_FREE_SLOTS = 16'd48;

`include "reg_defaults.vh"

    localparam [8:0] S_CUT_RESET = (UPGRADE != 0) ? S_CUT_UPGRADE_DEFAULT : S_CUT_DEFAULT;
    localparam       LOW_REGISTERS = (UPGRADE != 0);

    // Staged thresholds, loaded into the settings at APPLY_SLOT
    reg [2:0]  staged_find_threshold;
    reg [15:0] staged_z_cut;
    reg [8:0]  staged_s_cut;
    reg [3:0]  staged_w_mult;
    reg [9:0]  staged_l_acc;
    reg [15:0] staged_z_low;
    reg [8:0]  staged_s_low;
    reg [15:0] staged_low_prescale;
    reg [15:0] apply_slot;
    reg        apply_armed;

    // Configuration values. The settings have no reset, so that a clock loss keeps what was
    // written; only the APPLY_SLOT arming and the page state follow the unit reset.
    initial begin
        staged_find_threshold = FIND_THRESHOLD_DEFAULT;
        staged_z_cut = Z_CUT_DEFAULT;
        staged_s_cut = S_CUT_RESET;
        staged_w_mult = W_MULT_DEFAULT;
        staged_l_acc = 10'd10;
        staged_z_low = Z_LOW_DEFAULT;
        staged_s_low = S_LOW_DEFAULT;
        staged_low_prescale = LOW_PRESCALE_DEFAULT;
        apply_slot = 16'd0;
        find_threshold = FIND_THRESHOLD_DEFAULT;
        z_cut = Z_CUT_DEFAULT;
        s_cut = S_CUT_RESET;
        w_mult = W_MULT_DEFAULT;
        l_acc = 10'd10;
        z_low = Z_LOW_DEFAULT;
        s_low = S_LOW_DEFAULT;
        low_prescale = LOW_PRESCALE_DEFAULT;
        readout_window = 16'h0702;
        page_switch_slot = 17'd0;
        page_switch_load = 1'b0;
        apply_armed = 1'b0;
        page_busy = 2'b01;
    end

    wire [15:0] since_apply = slot - apply_slot;
    wire        apply_reached = (since_apply < HALF_RANGE);

    // Decode
    wire [9:0] word = access_address;
    wire       drop_busy_word = (word[9:2] == WORD_DROP_BUSY[9:2]);
    wire       drop_late_word = (word[9:2] == WORD_DROP_LATE[9:2]);
    wire       link_err_word = (word >= WORD_LINK_ERR) && (word <= WORD_LINK_ERR + 10'd8);
    wire [3:0] link_index = word[3:0];
    wire [1:0] quadrant = word[1:0];

    always @(*) begin
        access_read_data = 32'd0;
        access_refused = 1'b0;
        case (word)
            WORD_FIND_THRESHOLD: access_read_data = {29'd0, staged_find_threshold};
            WORD_Z_CUT: access_read_data = {16'd0, staged_z_cut};
            WORD_S_CUT: access_read_data = {23'd0, staged_s_cut};
            WORD_W_MULT: access_read_data = {28'd0, staged_w_mult};
            WORD_L_ACC: access_read_data = {22'd0, staged_l_acc};
            WORD_APPLY_SLOT: access_read_data = {16'd0, apply_slot};
            WORD_READOUT_WINDOW: access_read_data = {16'd0, readout_window};
            WORD_SLOT_NOW: begin
                access_read_data = {16'd0, slot};
                access_refused = access_write;
            end
            WORD_Z_LOW: begin
                access_read_data = LOW_REGISTERS ? {16'd0, staged_z_low} : 32'd0;
                access_refused = !LOW_REGISTERS;
            end
            WORD_S_LOW: begin
                access_read_data = LOW_REGISTERS ? {23'd0, staged_s_low} : 32'd0;
                access_refused = !LOW_REGISTERS;
            end
            WORD_LOW_PRESCALE: begin
                access_read_data = LOW_REGISTERS ? {16'd0, staged_low_prescale} : 32'd0;
                access_refused = !LOW_REGISTERS;
            end
            WORD_LOW_CONDITIONS: begin
                access_read_data = LOW_REGISTERS ? low_conditions : 32'd0;
                access_refused = access_write || !LOW_REGISTERS;
            end
            WORD_LOW_BITS: begin
                access_read_data = LOW_REGISTERS ? low_bits : 32'd0;
                access_refused = access_write || !LOW_REGISTERS;
            end
            WORD_PAGE_SWITCH_SLOT: access_read_data = {15'd0, page_switch_slot};
            WORD_PAGE_ACTIVE: begin
                access_read_data = {28'd0, page_active};
                access_refused = access_write;
            end
            default: begin
                if (drop_busy_word)
                    access_read_data = {16'd0, drop_busy[16*quadrant +: 16]};
                else if (drop_late_word)
                    access_read_data = {16'd0, drop_late[16*quadrant +: 16]};
                else if (link_err_word)
                    access_read_data = {16'd0, link_error_count[16*link_index +: 16]};
                access_refused = access_write || !(drop_busy_word || drop_late_word || link_err_word);
            end
        endcase
    end

    // Writes, and clear on read in the cycle the value is taken
    wire write_now = access && access_write && !access_refused;

    assign drop_busy_clear = (access && !access_write && drop_busy_word) ? (4'd1 << quadrant) : 4'd0;

    always @(posedge clk125) begin
        page_switch_load <= 1'b0;
        if (write_now) begin
            case (word)
                WORD_FIND_THRESHOLD: staged_find_threshold <= access_data[2:0];
                WORD_Z_CUT: staged_z_cut <= access_data[15:0];
                WORD_S_CUT: staged_s_cut <= access_data[8:0];
                WORD_W_MULT: staged_w_mult <= access_data[3:0];
                WORD_L_ACC: staged_l_acc <= access_data[9:0];
                WORD_Z_LOW: if (LOW_REGISTERS) staged_z_low <= access_data[15:0];
                WORD_S_LOW: if (LOW_REGISTERS) staged_s_low <= access_data[8:0];
                WORD_LOW_PRESCALE: if (LOW_REGISTERS) staged_low_prescale <= access_data[15:0];
                WORD_APPLY_SLOT: apply_slot <= access_data[15:0];
                WORD_READOUT_WINDOW: readout_window <= {4'd0, access_data[11:8], 4'd0, access_data[3:0]};
                WORD_PAGE_SWITCH_SLOT: begin
                    page_switch_slot <= access_data[16:0];
                    page_switch_load <= 1'b1;
                end
                default: begin
                end
            endcase
        end
    end

    // Apply the staged thresholds
    always @(posedge clk125) begin
        if (reset) begin
            apply_armed <= 1'b0;
        end else if (write_now && word == WORD_APPLY_SLOT) begin
            apply_armed <= 1'b1;
        end else if (apply_armed && slot_start && apply_reached) begin
            apply_armed <= 1'b0;
            find_threshold <= staged_find_threshold;
            z_cut <= staged_z_cut;
            s_cut <= staged_s_cut;
            w_mult <= staged_w_mult;
            l_acc <= staged_l_acc;
            if (LOW_REGISTERS) begin
                z_low <= staged_z_low;
                s_low <= staged_s_low;
                low_prescale <= staged_low_prescale;
            end
        end
    end

    // Pages in use: the page before a switch stays busy until its last candidate has left
    reg        page_now;
    reg        page_next;
    reg        page_switching;
    reg [15:0] page_release_origin;
    wire [15:0] named_slot = access_data[15:0];
    wire        named_passed = ((slot - named_slot) < HALF_RANGE);
    wire [15:0] since_origin = slot - page_release_origin;

    always @(posedge clk125) begin
        if (reset) begin
            page_now <= 1'b0;
            page_next <= 1'b0;
            page_switching <= 1'b0;
            page_release_origin <= 16'd0;
            page_busy <= 2'b01;
        end else if (write_now && word == WORD_PAGE_SWITCH_SLOT) begin
            if (page_switching || access_data[16] != page_now) begin
                page_switching <= 1'b1;
                page_next <= access_data[16];
                page_release_origin <= named_passed ? slot : named_slot;
                page_busy <= 2'b11;
            end
        end else if (page_switching && since_origin < HALF_RANGE && since_origin >= PAGE_FREE_SLOTS) begin
            page_switching <= 1'b0;
            page_now <= page_next;
            page_busy <= page_next ? 2'b10 : 2'b01;
        end
    end

endmodule

`default_nettype wire
