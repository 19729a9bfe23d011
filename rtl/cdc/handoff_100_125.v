// Hand-off clk100 to clk125
`default_nettype none

// The sender loads at the end of clk100 phase 3 and the receiver at the end of clk125 phase 2
// (24 ns), which leaves at least 6 ns of setup and 16 ns of hold at the 8 ns routed bound.
// nextpnr does not time this net, so it must stay a direct register-to-register connection
// whose routed delay is read from the report. Under KRUMP_SIM the receiver sees the sender
// through a transport delay of HANDOFF_DELAY_PS (timescale 1ps/1ps).
`ifndef HANDOFF_DELAY_PS
`define HANDOFF_DELAY_PS 0
`endif
module handoff_100_125 #(
    parameter WIDTH = 45,
    // used only under KRUMP_SIM
    /* verilator lint_off UNUSEDPARAM */
    parameter integer HANDOFF_DELAY_PS = `HANDOFF_DELAY_PS
    /* verilator lint_on UNUSEDPARAM */
) (
    // sender (clk100)
    input  wire             clk100,
    input  wire             rst_clk100,       // synchronous, active high
    input  wire [1:0]       phase_clk100,     // clk100 slot phase 0..3
    input  wire [WIDTH-1:0] data_clk100,      // engine result

    // receiver (clk125)
    input  wire             clk125,
    input  wire             rst_clk125,       // synchronous, active high
    input  wire [2:0]       phase_clk125,     // slot phase 0..4
    output reg  [WIDTH-1:0] data_clk125       // captured word, held for a slot
);

    localparam [1:0] SEND_PHASE = 2'd3;
    localparam [2:0] CAPTURE_PHASE = 3'd2;

    reg [WIDTH-1:0] held_clk100;

    // sender
    always @(posedge clk100) begin
        if (rst_clk100)
            held_clk100 <= {WIDTH{1'b0}};
        else if (phase_clk100 == SEND_PHASE)
            held_clk100 <= data_clk100;
    end

    // routed net
`ifdef KRUMP_SIM
    reg [WIDTH-1:0] held_routed;
    always @(held_clk100)
        held_routed <= #(HANDOFF_DELAY_PS) held_clk100;
`else
    wire [WIDTH-1:0] held_routed = held_clk100;
`endif

    // receiver
    always @(posedge clk125) begin
        if (rst_clk125)
            data_clk125 <= {WIDTH{1'b0}};
        else if (phase_clk125 == CAPTURE_PHASE)
            data_clk125 <= held_routed;
    end

endmodule
`default_nettype wire
