// ECP5 CLKDIVF behavioural model
//
// Simulation only. DIV = "2.0" or "4.0". RST holds CDIVX low. After RST falls, CDIVX rises on the
// CLKI rising edge number START (0 = the first one), so the divided clock can start in any of its
// DIV phases relative to CLKI. ALIGNWD is not modelled.
//
// Plusargs (every instance):
//   +clkdivf_phase=P     start phase of the first release (0..DIV-1); later releases take the
//                        next phase, so a sequencer that retries always reaches the other phase
//   +clkdivf_phase=-1    every release takes a random phase (default)
//   +clkdivf_seed=N      seed of the random phase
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
