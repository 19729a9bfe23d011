`default_nettype none
// IDDRX2F wrapper
//
// Function: 4:1 input gearbox of one serial lane (ECP5 IDDRX2F), ALIGNWD tied low.
// Clocks: eclk (250 MHz edge clock, both edges sample), sclk (125 MHz, CLKDIVF of eclk).
// Latency: a bit sampled in sclk cycle c is on q in cycle c + 1 in the project's
// simulation model; throughput 4 bits per sclk cycle.
// Specification, section 3.1.
module prim_iddrx2f (
    // clocks and reset
    input  wire       eclk,   // edge clock
    input  wire       sclk,   // fabric clock
    input  wire       rst,    // gearbox reset
    // serial input
    input  wire       d,      // from DELAYF
    // parallel output
    output wire [3:0] q       // bit 0 earliest
);

    IDDRX2F iddr (
        .D(d),
        .SCLK(sclk),
        .ECLK(eclk),
        .RST(rst),
        .ALIGNWD(1'b0),
        .Q3(q[3]),
        .Q2(q[2]),
        .Q1(q[1]),
        .Q0(q[0])
    );

endmodule
`default_nettype wire
