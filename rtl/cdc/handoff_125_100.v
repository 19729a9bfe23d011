`default_nettype none
// Hand-off clk125 to clk100
//
// Function: carries one builder output per slot from clk125 to clk100
//   (crossing 2). The sender register loads at the end of clk125 phase 1 of
//   local slot e+21 (the builder output is final from phase 1) and holds for
//   a slot; the receiver register loads at the end of clk100 slot phase 2
//   and holds for a slot, so the fitter and classifier see the candidate
//   from clk100 phase 3 of e+21.
// Clocks: clk125 (sender), clk100 (receiver).
// Latency: the builder output of phase 1 of slot s is seen in clk100 from
//   phase 3 of slot s.
// Throughput: one word per slot.
// Specification, sections 4.6, 6.3 (crossing 2) and 12; design review
// DR-10, DR-12.
//
// Timing. clk125 phase 0 begins at the slot edge (t = 0). The clk100 phase
// unit numbers its cycles so that clk100 phase 0 begins at T0 with
// 0 < T0 <= 10 ns, for either synchroniser outcome (the slot toggle changes
// at the clk125 edge that begins phase 0, and the cycle that first sees it
// in the second synchroniser flop is phase 1). With a routed delay d on the
// sender-to-receiver net:
//
//   | event                           | time (ns)           |
//   |---------------------------------|---------------------|
//   | sender changes                  | 16 + d              |
//   | receiver samples                | T0 + 30, in (30,40] |
//   | sender changes again            | 56 + d              |
//   | setup margin at d = 8 ns        | >= 6                |
//   | hold margin                     | >= 16               |
//
// nextpnr does not time this net. It must stay a direct register-to-register
// connection (nothing may be placed between the two registers) and its
// routed delay must stay below the 8 ns bound, which is read from the routed
// report. Under KRUMP_SIM the receiver sees the sender through a transport
// delay of HANDOFF_DELAY_PS (simulation timescale 1ps/1ps), so the pin bench
// can model a routed delay of 0 and of the bound.
`ifndef HANDOFF_DELAY_PS
`define HANDOFF_DELAY_PS 0
`endif
module handoff_125_100 #(
    parameter WIDTH = 138,
    // used only under KRUMP_SIM
    /* verilator lint_off UNUSEDPARAM */
    parameter integer HANDOFF_DELAY_PS = `HANDOFF_DELAY_PS
    /* verilator lint_on UNUSEDPARAM */
) (
    // sender (clk125)
    input  wire             clk125,
    input  wire             rst_clk125,       // synchronous, active high
    input  wire [2:0]       phase_clk125,     // slot phase 0..4
    input  wire [WIDTH-1:0] data_clk125,      // builder output, held through the slot

    // receiver (clk100)
    input  wire             clk100,
    input  wire             rst_clk100,       // synchronous, active high
    input  wire [1:0]       phase_clk100,     // clk100 slot phase 0..3
    output reg  [WIDTH-1:0] data_clk100       // captured word, held for a slot
);

    localparam [2:0] SEND_PHASE = 3'd1;
    localparam [1:0] CAPTURE_PHASE = 2'd2;

    reg [WIDTH-1:0] held_clk125;

    // sender
    always @(posedge clk125) begin
        if (rst_clk125)
            held_clk125 <= {WIDTH{1'b0}};
        else if (phase_clk125 == SEND_PHASE)
            held_clk125 <= data_clk125;
    end

    // routed net
`ifdef KRUMP_SIM
    reg [WIDTH-1:0] held_routed;
    always @(held_clk125)
        held_routed <= #(HANDOFF_DELAY_PS) held_clk125;
`else
    wire [WIDTH-1:0] held_routed = held_clk125;
`endif

    // receiver
    always @(posedge clk100) begin
        if (rst_clk100)
            data_clk100 <= {WIDTH{1'b0}};
        else if (phase_clk100 == CAPTURE_PHASE)
            data_clk100 <= held_routed;
    end

endmodule
`default_nettype wire
