// CLKDIVF model

`timescale 1ps/1ps
`default_nettype none
module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX
);
    localparam integer RATIO = (DIV == "4.0") ? 4 : 2;
    localparam integer RANDOM_PHASE = -1;

    integer forced_phase;
    integer seed;
    integer start_phase;
    integer releases;
    integer edge_count;
    integer draw;

    initial begin
        CDIVX = 1'b0;
        releases = 0;
        edge_count = 0;
        if (!$value$plusargs("clkdivf_phase=%d", forced_phase)) forced_phase = RANDOM_PHASE;
        if (!$value$plusargs("clkdivf_seed=%d", seed)) seed = 1;
        start_phase = 0;
    end

    // choose the start phase of each release
    always @(negedge RST) begin
        if (forced_phase == RANDOM_PHASE) begin
            draw = $random(seed);
            if (draw < 0) draw = -draw;
            start_phase = draw % RATIO;
        end else begin
            start_phase = (forced_phase + releases) % RATIO;
        end
        releases = releases + 1;
        edge_count = 0;
    end

    // divide
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            CDIVX <= 1'b0;
        end else begin
            if (edge_count >= start_phase &&
                    (edge_count - start_phase) % (RATIO / 2) == 0)
                CDIVX <= ~CDIVX;
            edge_count = edge_count + 1;
        end
    end
endmodule
`default_nettype wire
