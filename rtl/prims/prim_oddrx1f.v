// Single-rate output DDR wrapper

`default_nettype none

module prim_oddrx1f (
    input  wire clk,        // transmit clock
    input  wire reset,      // synchronous to clk
    input  wire data_rise,  // bit for the rising edge
    input  wire data_fall,  // bit for the falling edge
    output wire pad         // to the pin
);

    ODDRX1F #(
        .GSR("DISABLED")
    ) ddr (
        .SCLK(clk),
        .RST(reset),
        .D0(data_rise),
        .D1(data_fall),
        .Q(pad)
    );

endmodule

`default_nettype wire
