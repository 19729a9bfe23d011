// ECLKSYNCB model

`timescale 1ps/1ps
`default_nettype none
module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);
    reg enable = 1'b0;

    // sample the stop request while the clock is low
    always @(negedge ECLKI) enable <= ~STOP;

    assign ECLKO = ECLKI & enable;
endmodule
`default_nettype wire
