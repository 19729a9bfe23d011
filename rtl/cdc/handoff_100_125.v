`default_nettype none
// Hand-off clk100 to clk125
//
// Function: carries one engine result per slot from clk100 to clk125
//   (crossing 2). The sender register loads at the end of clk100 phase 3, so
//   it shows the result from clk100 phase 0 of local slot e+34, and holds for
//   a slot; the receiver register loads at the end of clk125 phase 2 of that
//   slot and holds for a slot.
// Clocks: clk100 (sender), clk125 (receiver).
// Latency: the engine result of clk100 phase 3 of slot s-1 is seen in clk125
//   from phase 3 of slot s.
// Throughput: one word per slot.
// Specification, sections 4.9, 6.3 (crossing 2) and 12; design review
// DR-10, DR-12.
//
// Timing, with the clk100 phase numbering of handoff_125_100 (clk100 phase 0
// begins at T0, 0 < T0 <= 10 ns after the slot edge) and a routed delay d:
//
//   | event                           | time (ns)         |
//   |---------------------------------|-------------------|
//   | sender changes                  | T0 + d, <= 10 + d |
//   | receiver samples                | 24                |
//   | sender changes again            | T0 + 40 + d       |
//   | setup margin at d = 8 ns        | >= 6              |
//   | hold margin                     | >= 16             |
//
// nextpnr does not time this net. It must stay a direct register-to-register
// connection and its routed delay must stay below the 8 ns bound, read from
// the routed report. Under KRUMP_SIM the receiver sees the sender through a
// transport delay of HANDOFF_DELAY_PS (simulation timescale 1ps/1ps).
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
