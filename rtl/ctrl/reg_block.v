// Register block
//
// The clk_sys registers of the register map with their reset values, and the reset values
// of the slot-clocked registers. A request is answered in the next cycle. Accesses to the
// slot-clocked addresses answer "clock absent" while those domains are held, and "bad
// address" otherwise until their crossing is built. Clock domain: clk_sys. Latency: one
// cycle. Throughput: one access per cycle. Specification, section 8.1.
`default_nettype none

module reg_block #(
    parameter integer UPGRADE = 0,             // image: 0 shipping, 1 upgrade
    parameter [30:0]  BUILD = 31'd1,           // VERSION bits 30..0
    parameter [31:0]  T_LOST_RESET = 32'd125,
    parameter [31:0]  T_STABLE_RESET = 32'd125000,
    parameter [31:0]  S_CUT_RESET = 32'd0      // score cut override; 0 takes the tuned default
) (
    input  wire        clk_sys,
    input  wire        reset,              // synchronous
    // register bus
    input  wire        request,            // one cycle per access
    input  wire        write,              // 1 write, 0 read
    input  wire [31:0] address,            // byte address
    input  wire [31:0] write_data,
    output reg         answer,             // one cycle, the cycle after request
    output reg  [31:0] read_data,
    output reg  [1:0]  answer_status,      // 0 ok, 1 clock absent, 2 bad address
    // status inputs, synchronised
    input  wire [7:0]  status_bits,        // STATUS bits 7..0
    input  wire        slot_domain_held,   // clk125 and clk100 units in reset
    // clk_sys settings
    output reg         force_recovery,     // one cycle on a CONTROL write with bit 0 set
    output reg  [31:0] t_lost,
    output reg  [31:0] t_stable,
    // slot-clocked settings, reset values until the register crossing is built
    output wire [2:0]  find_threshold,
    output wire [15:0] z_cut,
    output wire [8:0]  s_cut,
    output wire [3:0]  w_mult,
    output wire [9:0]  l_acc,
    output wire [15:0] apply_slot,
    output wire [16:0] page_switch_slot,   // {page, event slot}
    output wire        page_switch_load    // one cycle per PAGE_SWITCH_SLOT write
);

    localparam [31:0] ADDRESS_ID = 32'h0000;
    localparam [31:0] ADDRESS_VERSION = 32'h0004;
    localparam [31:0] ADDRESS_STATUS = 32'h0008;
    localparam [31:0] ADDRESS_CONTROL = 32'h000C;
    localparam [31:0] ADDRESS_T_LOST = 32'h0010;
    localparam [31:0] ADDRESS_T_STABLE = 32'h0014;
    localparam [31:0] SLOT_REGISTERS_FIRST = 32'h0100;
    localparam [31:0] SLOT_REGISTERS_LAST = 32'h0404;

    localparam [31:0] ID_VALUE = 32'h4B524D50;
    localparam [31:0] VERSION_VALUE = {UPGRADE[0], BUILD};

    localparam [1:0] STATUS_OK = 2'd0;
    localparam [1:0] STATUS_ABSENT = 2'd1;
    localparam [1:0] STATUS_BAD_ADDRESS = 2'd2;

    // Slot-clocked reset values, generated from the model and the cut tuning
`include "reg_defaults.vh"
    assign find_threshold = FIND_THRESHOLD_DEFAULT;
    assign z_cut = Z_CUT_DEFAULT;
    assign s_cut = (S_CUT_RESET != 32'd0) ? S_CUT_RESET[8:0] : S_CUT_DEFAULT;
    assign w_mult = W_MULT_DEFAULT;
    assign l_acc = 10'd10;
    assign apply_slot = 16'd0;
    assign page_switch_slot = 17'd0;
    assign page_switch_load = 1'b0;

    reg [31:0] control;

    // Decode and answer
    always @(posedge clk_sys) begin
        answer <= 1'b0;
        force_recovery <= 1'b0;
        if (reset) begin
            control <= 32'd0;
            t_lost <= T_LOST_RESET;
            t_stable <= T_STABLE_RESET;
            read_data <= 32'd0;
            answer_status <= STATUS_OK;
        end else if (request) begin
            answer <= 1'b1;
            read_data <= 32'd0;
            answer_status <= STATUS_OK;
            case (address)
                ADDRESS_ID: read_data <= ID_VALUE;
                ADDRESS_VERSION: read_data <= VERSION_VALUE;
                ADDRESS_STATUS: read_data <= {24'd0, status_bits};
                ADDRESS_CONTROL: begin
                    read_data <= control;
                    if (write) begin
                        control <= write_data;
                        force_recovery <= write_data[0];
                    end
                end
                ADDRESS_T_LOST: begin
                    read_data <= t_lost;
                    if (write)
                        t_lost <= write_data;
                end
                ADDRESS_T_STABLE: begin
                    read_data <= t_stable;
                    if (write)
                        t_stable <= write_data;
                end
                default: begin
                    if (address >= SLOT_REGISTERS_FIRST && address <= SLOT_REGISTERS_LAST
                            && slot_domain_held)
                        answer_status <= STATUS_ABSENT;
                    else
                        answer_status <= STATUS_BAD_ADDRESS;
                end
            endcase
        end
    end

endmodule

`default_nettype wire
