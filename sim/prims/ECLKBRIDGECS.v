// ECP5 ECLKBRIDGECS behavioural model
//
// Simulation only. The bridge carries CLK0 (SEL = 0) or CLK1 (SEL = 1) to the edge clocks of the
// opposite bank; its routing delay is not modelled.
`timescale 1ps/1ps
`default_nettype none
module ECLKBRIDGECS (
    input  wire CLK0,
    input  wire CLK1,
    input  wire SEL,
    output wire ECSOUT
);
    assign ECSOUT = SEL ? CLK1 : CLK0;
endmodule
`default_nettype wire
