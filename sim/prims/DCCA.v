// DCCA model

`timescale 1ps/1ps
`default_nettype none
module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);
    reg enable = 1'b1;

    // sample the enable while the clock is low
    always @(negedge CLKI) enable <= CE;

    assign CLKO = CLKI & enable;
endmodule
`default_nettype wire
