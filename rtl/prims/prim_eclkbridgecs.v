// Edge clock bridge wrapper

`default_nettype none

module prim_eclkbridgecs (
    input  wire clk_in,  // PLL CLKOP
    output wire clk_out  // to the bridge ECLKSYNCB
);

    // Both inputs carry the same clock: a constant on CLK1 cannot be routed
    ECLKBRIDGECS bridge (
        .CLK0(clk_in),
        .CLK1(clk_in),
        .SEL(1'b0),
        .ECSOUT(clk_out)
    );

endmodule

`default_nettype wire
