// IDDRX2F model

`timescale 1ps/1ps
`default_nettype none
module IDDRX2F (D, SCLK, ECLK, RST, ALIGNWD, Q3, Q2, Q1, Q0);
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED";
    /* verilator lint_on UNUSEDPARAM */

    input  wire D;
    input  wire SCLK;
    input  wire ECLK;
    input  wire RST;
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire ALIGNWD;
    /* verilator lint_on UNUSEDSIGNAL */
    output wire Q3;
    output wire Q2;
    output wire Q1;
    output wire Q0;

    reg rise_early;
    reg rise_late;
    reg fall_early;
    reg [3:0] group;
    reg [3:0] q;

    initial begin
        rise_early = 1'b0;
        rise_late = 1'b0;
        fall_early = 1'b0;
        group = 4'b0;
        q = 4'b0;
    end

    // capture on both ECLK edges
    always @(posedge ECLK) begin
        rise_late <= D;
        rise_early <= rise_late;
    end

    // The last falling edge of an SCLK period is the one seen with SCLK low, which is
    // sampled away from any SCLK edge.
    always @(negedge ECLK) begin
        fall_early <= D;
        if (SCLK == 1'b0)
            group <= {D, rise_late, fall_early, rise_early};
    end

    // hand over on SCLK
    always @(posedge SCLK) begin
        if (RST)
            q <= 4'b0;
        else
            q <= group;
    end

    assign {Q3, Q2, Q1, Q0} = q;

endmodule
`default_nettype wire
