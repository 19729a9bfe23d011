// Hand-off clk125 to clk100
`default_nettype none

// The builder's control word (valid, event slot, page) is final from clk125 phase 0 and its
// inputs from phase 2, so the two groups cross two phases apart, and the engines can read
// their first weights one cycle before the inputs arrive. The upgrade's stereo occupancy is
// final only in phase 3 of the inputs' slot, so it crosses one slot later with the inputs'
// phases:
//
//   | group     | sender loads (clk125) | receiver loads (clk100) | setup at 8 ns | hold     |
//   |-----------|-----------------------|-------------------------|---------------|----------|
//   | control   | end of phase 0, 8 ns  | end of phase 1, T0 + 20 | >= 4 ns       | >= 18 ns |
//   | inputs    | end of phase 2, 24 ns | end of phase 3, T0 + 40 | >= 8 ns       | >= 14 ns |
//   | occupancy | end of phase 2, 24 ns | end of phase 3, T0 + 40 | >= 8 ns       | >= 14 ns |
//
// clk100 phase 0 begins at T0, 0 < T0 <= 10 ns after the slot edge. nextpnr does not time
// these nets, so each must stay a direct register-to-register connection with a routed delay
// under the 8 ns bound, read from the routed report. Under KRUMP_SIM the receiver sees the
// sender through a transport delay of HANDOFF_DELAY_PS (timescale 1ps/1ps).
`ifndef HANDOFF_DELAY_PS
`define HANDOFF_DELAY_PS 0
`endif
module handoff_125_100 #(
    parameter WIDTH = 18,
    parameter LATE_WIDTH = 120,
    parameter OCCUPANCY = 0,                   // 1: occupancy group (upgrade image)
    /* verilator lint_off UNUSEDPARAM */
    parameter integer HANDOFF_DELAY_PS = `HANDOFF_DELAY_PS
    /* verilator lint_on UNUSEDPARAM */
) (
    // sender (clk125)
    input  wire                  clk125,
    input  wire                  rst_clk125,
    input  wire [2:0]            phase_clk125,
    input  wire [WIDTH-1:0]      data_clk125,      // final from phase 0
    input  wire [LATE_WIDTH-1:0] late_clk125,      // final from phase 2
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [9:0]            occupancy_clk125, // x[12], final from phase 3 of the inputs' slot
    /* verilator lint_on UNUSEDSIGNAL */

    // receiver (clk100)
    input  wire                  clk100,
    input  wire                  rst_clk100,
    input  wire [1:0]            phase_clk100,
    output reg  [WIDTH-1:0]      data_clk100,      // from clk100 phase 2
    output reg  [LATE_WIDTH-1:0] late_clk100,      // from clk100 phase 0 of the next slot
    output reg  [9:0]            occupancy_clk100  // from clk100 phase 0 of the next slot
);

    localparam [2:0] SEND_PHASE = 3'd0;
    localparam [2:0] LATE_SEND_PHASE = 3'd2;
    localparam [1:0] CAPTURE_PHASE = 2'd1;
    localparam [1:0] LATE_CAPTURE_PHASE = 2'd3;

    reg [WIDTH-1:0]      held_clk125;
    reg [LATE_WIDTH-1:0] late_held_clk125;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [9:0]            occupancy_held_clk125;
    /* verilator lint_on UNUSEDSIGNAL */

    // sender
    always @(posedge clk125) begin
        if (rst_clk125) begin
            held_clk125 <= {WIDTH{1'b0}};
            late_held_clk125 <= {LATE_WIDTH{1'b0}};
        end else begin
            if (phase_clk125 == SEND_PHASE)
                held_clk125 <= data_clk125;
            if (phase_clk125 == LATE_SEND_PHASE)
                late_held_clk125 <= late_clk125;
        end
    end

    // routed nets
`ifdef KRUMP_SIM
    reg [WIDTH-1:0]      held_routed;
    reg [LATE_WIDTH-1:0] late_routed;
    always @(held_clk125)
        held_routed <= #(HANDOFF_DELAY_PS) held_clk125;
    always @(late_held_clk125)
        late_routed <= #(HANDOFF_DELAY_PS) late_held_clk125;
`else
    wire [WIDTH-1:0]      held_routed = held_clk125;
    wire [LATE_WIDTH-1:0] late_routed = late_held_clk125;
`endif

    // receiver
    always @(posedge clk100) begin
        if (rst_clk100) begin
            data_clk100 <= {WIDTH{1'b0}};
            late_clk100 <= {LATE_WIDTH{1'b0}};
        end else begin
            if (phase_clk100 == CAPTURE_PHASE)
                data_clk100 <= held_routed;
            if (phase_clk100 == LATE_CAPTURE_PHASE)
                late_clk100 <= late_routed;
        end
    end

    // occupancy group, upgrade image
    generate
        if (OCCUPANCY != 0) begin : occupancy_group
            always @(posedge clk125)
                if (rst_clk125)
                    occupancy_held_clk125 <= 10'd0;
                else if (phase_clk125 == LATE_SEND_PHASE)
                    occupancy_held_clk125 <= occupancy_clk125;

`ifdef KRUMP_SIM
            reg [9:0] occupancy_routed;
            always @(occupancy_held_clk125)
                occupancy_routed <= #(HANDOFF_DELAY_PS) occupancy_held_clk125;
`else
            wire [9:0] occupancy_routed = occupancy_held_clk125;
`endif

            always @(posedge clk100)
                if (rst_clk100)
                    occupancy_clk100 <= 10'd0;
                else if (phase_clk100 == LATE_CAPTURE_PHASE)
                    occupancy_clk100 <= occupancy_routed;
        end else begin : shipping
            always @(posedge clk125)
                occupancy_held_clk125 <= 10'd0;
            always @(posedge clk100)
                occupancy_clk100 <= 10'd0;
        end
    endgenerate

endmodule

`default_nettype wire
