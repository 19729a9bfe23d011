// Level synchroniser
`default_nettype none

// Each bit resolves on its own, so a bus must be quasi-static while it is read.
module sync_level #(
    parameter integer WIDTH = 1,          // bits, each synchronised on its own
    parameter integer STAGES = 2,         // flip-flops in series
    parameter [WIDTH-1:0] INITIAL = {WIDTH{1'b0}}  // power-up value
) (
    input  wire             clk,       // destination clock
    input  wire [WIDTH-1:0] data_in,   // source-domain level
    output wire [WIDTH-1:0] data_out   // destination-domain level
);

    reg [WIDTH-1:0] stage [0:STAGES-1];

    integer index;
    initial begin
        for (index = 0; index < STAGES; index = index + 1)
            stage[index] = INITIAL;
    end

    // Shift through the chain
    always @(posedge clk) begin
        stage[0] <= data_in;
        for (index = 1; index < STAGES; index = index + 1)
            stage[index] <= stage[index - 1];
    end

    assign data_out = stage[STAGES-1];

endmodule

`default_nettype wire
