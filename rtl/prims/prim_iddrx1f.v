// Single-rate input DDR wrapper

`default_nettype none

module prim_iddrx1f (
    input  wire clk,        // receive clock
    input  wire reset,      // synchronous to clk
    input  wire pad,        // from the pin
    output wire data_rise,  // rising-edge bit
    output wire data_fall   // falling-edge bit
);

    // Kept while no logic reads the receive data, so the pins keep their input cells
    (* keep *)
    IDDRX1F #(
        .GSR("DISABLED")
    ) ddr (
        .D(pad),
        .SCLK(clk),
        .RST(reset),
        .Q0(data_rise),
        .Q1(data_fall)
    );

endmodule

`default_nettype wire
