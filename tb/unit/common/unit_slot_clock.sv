// Unit bench slot clock

`timescale 1ns/1ps
`default_nettype none

module unit_slot_clock #(
    parameter int FIRST_SLOT = 1024,
    parameter int RESET_CYCLES = 12,
    parameter realtime HALF_PERIOD = 4.0
) (
    output logic        clk125,
    output logic        rst125,       // unit reset: start-up and mid-traffic
    output logic        slot_start,
    output logic [2:0]  phase,
    output logic [15:0] slot,
    output logic        mid_reset,    // mid-traffic reset cycle
    output logic        after_reset   // from the first mid-traffic reset cycle on
);
    localparam logic [2:0] LAST_PHASE = 3'd4;
    localparam logic [2:0] RESET_PHASE = 3'd2;

    int reset_at = -1;
    int reset_cycles = 7;
    initial begin
        if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
        if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 7;
    end

    initial clk125 = 1'b0;
    always #(HALF_PERIOD) clk125 = ~clk125;

    logic start_reset = 1'b1;
    int cycles = 0;
    int mid_count = 0;
    always @(posedge clk125) begin
        cycles <= cycles + 1;
        start_reset <= cycles < RESET_CYCLES;
        if (cycles < RESET_CYCLES) begin
            phase <= LAST_PHASE;
            slot <= 16'(FIRST_SLOT - 1);
        end else begin
            phase <= (phase == LAST_PHASE) ? 3'd0 : phase + 3'd1;
            if (phase == LAST_PHASE) slot <= slot + 16'd1;
        end
        // mid-traffic reset from phase 2 of slot reset_at
        if (reset_at >= 0 && phase == RESET_PHASE - 3'd1 && slot == 16'(reset_at)) mid_count <= reset_cycles;
        else if (mid_count > 0) mid_count <= mid_count - 1;
    end

    initial begin
        phase = LAST_PHASE;
        slot = 16'(FIRST_SLOT - 1);
    end

    logic reset_seen = 1'b0;
    assign mid_reset = mid_count > 0;
    always @(posedge clk125) if (mid_reset) reset_seen <= 1'b1;
    assign after_reset = mid_reset | reset_seen;
    assign rst125 = start_reset | mid_reset;
    assign slot_start = (phase == 3'd0);
endmodule

`default_nettype wire
