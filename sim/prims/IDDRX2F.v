`timescale 1ps/1ps
`default_nettype none
// IDDRX2F behavioural model
//
// Simulation model of the ECP5 4:1 input gearbox, written from its documented behaviour
// for the project's benches. D is sampled on both edges of ECLK. The four samples taken in
// one SCLK period (the ECLK rising edge that coincides with the SCLK rising edge first)
// appear together on Q0..Q3 from the next SCLK rising edge, Q0 the earliest. ECLK must
// be twice SCLK with rising edges aligned, as CLKDIVF provides. ALIGNWD is not modelled
// (tie it low).
//
// Model latency: a bit sampled in SCLK period c is on Q during period c + 1.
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
