// Area register
`default_nettype none

// A copy of a register for one area of the die. Synthesis keeps every instance because the
// module is its own hierarchy until the final flatten, so copies with the same input survive.
(* keep_hierarchy *)
module area_register #(
    parameter integer WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    always @(posedge clk)
        q <= d;

endmodule

`default_nettype wire
