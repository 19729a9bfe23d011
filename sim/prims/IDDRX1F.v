// IDDRX1F model

`timescale 1ps/1ps
`default_nettype none
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);
    reg rising_sample = 1'b0;
    reg falling_sample = 1'b0;

    initial begin
        Q0 = 1'b0;
        Q1 = 1'b0;
    end

    // sample both edges
    always @(negedge SCLK) falling_sample <= D;

    always @(posedge SCLK) begin
        rising_sample <= D;
        Q0 <= RST ? 1'b0 : rising_sample;
        Q1 <= RST ? 1'b0 : falling_sample;
    end
endmodule
`default_nettype wire
