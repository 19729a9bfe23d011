// Primary clock buffer wrapper

`default_nettype none

module prim_dcca (
    input  wire clk_in,  // clock from a pin or PLL
    output wire clk_out  // primary network
);

    DCCA buffer (
        .CLKI(clk_in),
        .CE(1'b1),
        .CLKO(clk_out)
    );

endmodule

`default_nettype wire
