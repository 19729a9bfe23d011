`default_nettype none
// Right-link control synchronisers
//
// Function: the two level signals between clk125 and a right link's lane domain, each
// through two flip-flops: train into clk125_r and the link's grouped flag back into
// clk125. Both are quasi-static (they change once per acquisition), so a one-cycle
// uncertainty of either synchroniser has no effect on the data path.
// Clocks: clk125, clk125_r.
// Latency: 2 cycles of the destination clock (3 with metastability resolution).
// Specification, sections 3.1 and 6.3 crossing 1.
module link_sync (
    // main clock
    input  wire clk125,              // main fabric clock
    input  wire rst_clk125,          // main-side reset
    input  wire train_clk125,        // acquisition request
    output reg  grouped_clk125,      // link grouped, synchronised
    // right-side lane clock
    input  wire clk125_r,            // right-side fabric clock
    input  wire rst_clk125_r,        // lane-side reset
    input  wire grouped_clk125_r,    // link grouped
    output reg  train_clk125_r       // acquisition request, synchronised
);

    reg train_meta_clk125_r;
    reg grouped_meta_clk125;

    always @(posedge clk125_r) begin
        if (rst_clk125_r) begin
            train_meta_clk125_r <= 1'b0;
            train_clk125_r <= 1'b0;
        end else begin
            train_meta_clk125_r <= train_clk125;
            train_clk125_r <= train_meta_clk125_r;
        end
    end

    always @(posedge clk125) begin
        if (rst_clk125) begin
            grouped_meta_clk125 <= 1'b0;
            grouped_clk125 <= 1'b0;
        end else begin
            grouped_meta_clk125 <= grouped_clk125_r;
            grouped_clk125 <= grouped_meta_clk125;
        end
    end

endmodule
`default_nettype wire
