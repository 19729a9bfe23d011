// Edge clock synchroniser wrapper

`default_nettype none

module prim_eclksyncb (
    input  wire clk_in,  // from the bridge
    input  wire stop,    // 1 stops the edge clock
    output wire clk_out  // edge clock of the side's IOLOGIC and CLKDIVF
);

    ECLKSYNCB sync (
        .ECLKI(clk_in),
        .STOP(stop),
        .ECLKO(clk_out)
    );

endmodule

`default_nettype wire
