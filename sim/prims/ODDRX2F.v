// ODDRX2F model

`timescale 1ps/1ps
`default_nettype none
module ODDRX2F (SCLK, ECLK, RST, D3, D2, D1, D0, Q);
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED";
    /* verilator lint_on UNUSEDPARAM */

    input  wire SCLK;
    input  wire ECLK;
    input  wire RST;
    input  wire D3;
    input  wire D2;
    input  wire D1;
    input  wire D0;
    output wire Q;

    reg [3:0] hold;
    reg [3:0] group;
    reg second_half;
    reg q_rise;
    reg q_fall;

    initial begin
        hold = 4'b0;
        group = 4'b0;
        second_half = 1'b0;
        q_rise = 1'b0;
        q_fall = 1'b0;
    end

    // take the group on SCLK
    always @(posedge SCLK) begin
        if (RST)
            hold <= 4'b0;
        else
            hold <= {D3, D2, D1, D0};
    end

    // The falling ECLK edge seen with SCLK low is the last one of an SCLK period: send bit 3
    // and load the next group there.
    always @(negedge ECLK) begin
        if (SCLK == 1'b0) begin
            q_fall <= group[3];
            group <= hold;
            second_half <= 1'b0;
        end else begin
            q_fall <= group[1];
            second_half <= 1'b1;
        end
    end

    always @(posedge ECLK)
        q_rise <= second_half ? group[2] : group[0];

    assign Q = ECLK ? q_rise : q_fall;

endmodule
`default_nettype wire
