`default_nettype none
// ODDRX2F wrapper
//
// Function: 4:1 output gearbox of one serial lane (ECP5 ODDRX2F).
// Clocks: eclk (250 MHz edge clock), sclk (125 MHz, CLKDIVF of eclk).
// Latency: a group held on d during sclk cycle c leaves q during cycle c + 2 in the
// project's simulation model, bit 0 first; throughput 4 bits per sclk cycle.
// Specification, section 4.10.
module prim_oddrx2f (
    // clocks and reset
    input  wire       eclk,   // edge clock
    input  wire       sclk,   // fabric clock
    input  wire       rst,    // gearbox reset
    // parallel input
    input  wire [3:0] d,      // bit 0 sent first
    // serial output
    output wire       q       // to the output buffer
);

    ODDRX2F oddr (
        .SCLK(sclk),
        .ECLK(eclk),
        .RST(rst),
        .D3(d[3]),
        .D2(d[2]),
        .D1(d[1]),
        .D0(d[0]),
        .Q(q)
    );

endmodule
`default_nettype wire
