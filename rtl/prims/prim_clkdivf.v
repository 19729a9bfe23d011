// Edge clock divider wrapper

`default_nettype none

module prim_clkdivf (
    input  wire clk_in,  // edge clock
    input  wire reset,   // 1 holds the divider; its release picks one of two phases
    output wire clk_out  // edge clock / 2
);

    CLKDIVF #(
        .DIV("2.0"),
        .GSR("DISABLED")
    ) divider (
        .CLKI(clk_in),
        .RST(reset),
        .ALIGNWD(1'b0),
        .CDIVX(clk_out)
    );

endmodule

`default_nettype wire
