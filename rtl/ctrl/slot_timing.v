// Slot timing
`default_nettype none

module slot_timing #(
    parameter integer PHASES = 5,           // clk125 cycles per slot
    parameter integer ALIGN_PHASE = 3,      // phase of the cycle in which the check sees slot_ref rise
    parameter integer RECEIVE_LATENCY = 5,  // L_RX, slots
    parameter integer RUN_SLOT = 1024,      // first slot of the run state after a sync
    parameter integer AREAS = 1,            // copies of phase, slot_start and reset
    parameter integer SLOT_AREAS = 1,       // areas 0 .. SLOT_AREAS-1 also get the slot counter
    parameter integer CLEAR_AREAS = 1       // areas 0 .. CLEAR_AREAS-1 also get clear
) (
    input  wire        clk125,
    input  wire        reset,            // synchronous, holds phase and slot at 0
    // alignment from the CLKDIVF phase check
    input  wire        align,            // this cycle is phase ALIGN_PHASE
    // timing receiver, held through local slot s
    input  wire        sync_load,        // timing word of slot s - L_RX carries the sync
    // sequencer
    input  wire        armed_clk125,     // sequencer in SYNC, FLUSH or RUN, synchronised
    input  wire        hold_main,        // main path reset, synchronised
    // slot timing of every clk125 unit
    output reg  [2:0]  phase,
    output wire        slot_start,       // phase 0
    output reg  [15:0] slot,
    output reg         slot_toggle,      // flips at every phase 0, read by the clk100 slot phase unit
    // start-up progress
    output reg         sync_seen,        // a sync loaded the slot counter since armed_clk125 rose
    output reg         run,              // run state, from phase 0 of RUN_SLOT
    // copies placed beside their users
    output wire [3*AREAS-1:0]       phase_area,
    output wire [AREAS-1:0]         slot_start_area,
    output wire [16*SLOT_AREAS-1:0] slot_area,
    output wire [AREAS-1:0]         reset_area,       // hold_main one cycle later
    output wire [CLEAR_AREAS-1:0]   clear_area        // armed and not run
);

    localparam integer PHASE_AFTER_ALIGN_VALUE = (ALIGN_PHASE + 1) % PHASES;
    localparam integer SLOT_AFTER_SYNC_VALUE = RECEIVE_LATENCY + 1;
    localparam integer LAST_PHASE_VALUE = PHASES - 1;
    localparam [2:0] LAST_PHASE = LAST_PHASE_VALUE[2:0];
    localparam [2:0] PHASE_AFTER_ALIGN = PHASE_AFTER_ALIGN_VALUE[2:0];
    localparam [15:0] SLOT_AFTER_SYNC = SLOT_AFTER_SYNC_VALUE[15:0];
    localparam [15:0] FIRST_RUN_SLOT = RUN_SLOT[15:0];

    reg sync_pending;

    assign slot_start = (phase == 3'd0);

    // Phase counter
    always @(posedge clk125) begin
        if (reset)
            phase <= 3'd0;
        else if (align)
            phase <= PHASE_AFTER_ALIGN;
        else if (phase == LAST_PHASE)
            phase <= 3'd0;
        else
            phase <= phase + 3'd1;
    end

    // Slot counter, reloaded one slot after the sync word so that it becomes slot 0
    always @(posedge clk125) begin
        if (reset) begin
            slot <= 16'd0;
            slot_toggle <= 1'b0;
            sync_pending <= 1'b0;
        end else begin
            if (slot_start && sync_load)
                sync_pending <= 1'b1;
            if (phase == LAST_PHASE) begin
                slot_toggle <= ~slot_toggle;
                sync_pending <= 1'b0;
                if (sync_pending)
                    slot <= SLOT_AFTER_SYNC;
                else
                    slot <= slot + 16'd1;
            end
        end
    end

    // Run from slot 1024 after the sync
    wire run_next = (reset || !armed_clk125) ? 1'b0 :
                    (phase == LAST_PHASE && sync_seen && slot == FIRST_RUN_SLOT - 16'd1) ? 1'b1 : run;

    always @(posedge clk125) begin
        run <= run_next;
        if (reset || !armed_clk125)
            sync_seen <= 1'b0;
        else if (phase == LAST_PHASE && sync_pending)
            sync_seen <= 1'b1;
    end

    // Area copies. Each copy counts on its own from the same reset and align, so it equals the
    // master in every cycle. The reset and clear copies, whose inputs are shared, are area
    // registers, because synthesis merges plain registers with one input despite keep.
    genvar area;
    generate
        for (area = 0; area < AREAS; area = area + 1) begin : copy
            (* keep *) reg [2:0] phase_copy;
            (* keep *) reg       slot_start_copy;
            wire      reset_copy;

            always @(posedge clk125) begin
                if (reset) begin
                    phase_copy <= 3'd0;
                    slot_start_copy <= 1'b1;
                end else if (align) begin
                    phase_copy <= PHASE_AFTER_ALIGN;
                    slot_start_copy <= PHASE_AFTER_ALIGN == 3'd0;
                end else begin
                    phase_copy <= (phase_copy == LAST_PHASE) ? 3'd0 : phase_copy + 3'd1;
                    slot_start_copy <= phase_copy == LAST_PHASE;
                end
            end

            area_register reset_register (
                .clk(clk125),
                .d(hold_main),
                .q(reset_copy)
            );

            assign phase_area[3*area +: 3] = phase_copy;
            assign slot_start_area[area] = slot_start_copy;
            assign reset_area[area] = reset_copy;

            if (area < SLOT_AREAS) begin : counter
                (* keep *) reg [15:0] slot_copy;

                always @(posedge clk125) begin
                    if (reset)
                        slot_copy <= 16'd0;
                    else if (phase_copy == LAST_PHASE)
                        slot_copy <= sync_pending ? SLOT_AFTER_SYNC : slot_copy + 16'd1;
                end

                assign slot_area[16*area +: 16] = slot_copy;
            end

            if (area < CLEAR_AREAS) begin : flush
                wire clear_copy;

                area_register clear_register (
                    .clk(clk125),
                    .d(armed_clk125 && !run_next),
                    .q(clear_copy)
                );

                assign clear_area[area] = clear_copy;
            end
        end
    endgenerate

endmodule

`default_nettype wire
