// ODDRX1F model

`timescale 1ps/1ps
`default_nettype none
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output reg  Q
);
    reg second_half = 1'b0;

    initial Q = 1'b0;

    // first half
    always @(posedge SCLK) begin
        Q <= RST ? 1'b0 : D0;
        second_half <= RST ? 1'b0 : D1;
    end

    // second half
    always @(negedge SCLK) Q <= second_half;
endmodule
`default_nettype wire
