// Clock monitor
`default_nettype none

module clock_monitor #(
    parameter integer MISSING_CYCLES = 4,   // longest legal level, clk_sys cycles
    parameter integer COUNT_BITS = 32
) (
    input  wire                  clk_sys,
    input  wire                  reset,              // synchronous
    input  wire                  restart_sys,        // recovery entered HOLD: count regular edges afresh
    input  wire                  recovering_sys,     // sequencer out of HOLD
    // slot clock and lock indications
    input  wire                  slot_clk,           // slot clock pin, asynchronous
    input  wire                  pll_locked_sys,     // both slot PLLs locked, synchronised
    input  wire                  expect_lock_sys,    // sequencer past the PLL state
    input  wire                  timing_lock_sys,    // timing lane locked, synchronised
    input  wire                  expect_timing_sys,  // sequencer in the run state
    // register settings
    input  wire [COUNT_BITS-1:0] t_lost,             // T_LOST, clk_sys cycles
    input  wire [COUNT_BITS-1:0] t_stable,           // T_STABLE, clk_sys cycles
    // state
    output reg                   present,            // edges regular for t_stable
    output reg                   loss_event,         // one cycle: missing edge or lock loss
    output reg  [15:0]           loss_count          // LOSS_COUNT, saturating
);

    localparam integer LEVEL_BITS = 4;
    localparam [LEVEL_BITS-1:0] MISSING_LIMIT = MISSING_CYCLES[LEVEL_BITS-1:0];

    reg                  sample_meta;
    reg                  sample;
    reg                  sample_last;
    reg [LEVEL_BITS-1:0] level_cycles;
    reg [COUNT_BITS-1:0] missing_cycles;
    reg [COUNT_BITS-1:0] regular_cycles;
    reg                  edge_missing;

    wire slot_edge = sample ^ sample_last;

    // Sample the pin
    always @(posedge clk_sys) begin
        sample_meta <= slot_clk;
        sample <= sample_meta;
        sample_last <= sample;
    end

    // Measure each level
    always @(posedge clk_sys) begin
        if (reset || slot_edge) begin
            level_cycles <= {LEVEL_BITS{1'b0}};
            edge_missing <= 1'b0;
        end else if (level_cycles != MISSING_LIMIT) begin
            level_cycles <= level_cycles + 1'b1;
        end else begin
            edge_missing <= 1'b1;
        end
    end

    // Lost and present
    always @(posedge clk_sys) begin
        if (reset) begin
            missing_cycles <= {COUNT_BITS{1'b0}};
            regular_cycles <= {COUNT_BITS{1'b0}};
            present <= 1'b0;
        end else if (edge_missing || restart_sys) begin
            regular_cycles <= {COUNT_BITS{1'b0}};
            if (restart_sys)
                present <= 1'b0;
            if (missing_cycles >= t_lost)
                present <= 1'b0;
            else if (edge_missing)
                missing_cycles <= missing_cycles + 1'b1;
        end else begin
            missing_cycles <= {COUNT_BITS{1'b0}};
            if (regular_cycles >= t_stable)
                present <= 1'b1;
            else
                regular_cycles <= regular_cycles + 1'b1;
        end
    end

    // Loss events
    always @(posedge clk_sys) begin
        if (reset)
            loss_event <= 1'b0;
        else
            loss_event <= (level_cycles == MISSING_LIMIT && !edge_missing)
                          || (expect_lock_sys && !pll_locked_sys)
                          || (expect_timing_sys && !timing_lock_sys);
    end

    // Count recoveries started by a loss event
    always @(posedge clk_sys) begin
        if (reset)
            loss_count <= 16'd0;
        else if (loss_event && recovering_sys && loss_count != 16'hFFFF)
            loss_count <= loss_count + 1'b1;
    end

endmodule

`default_nettype wire
