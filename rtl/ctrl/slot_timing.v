// Slot timing
//
// Local slot phase (0..4) and 16-bit slot counter in clk125, aligned once by the CLKDIVF
// phase check, loaded by the timing link's sync, and the start of the run state at slot 1024.
// Clock domain: clk125. Latency: phase and slot are registered; align and sync act on the
// next cycle and the next slot start. Specification, sections 3.2, 4.1, 6.2, 7.2.
`default_nettype none

module slot_timing #(
    parameter integer PHASES = 5,           // clk125 cycles per slot
    parameter integer ALIGN_PHASE = 3,      // phase of the cycle in which the check sees slot_ref rise
    parameter integer RECEIVE_LATENCY = 5,  // L_RX, slots
    parameter integer RUN_SLOT = 1024       // first slot of the run state after a sync
) (
    input  wire        clk125,
    input  wire        reset,            // synchronous, holds phase and slot at 0
    // alignment from the CLKDIVF phase check
    input  wire        align,            // this cycle is phase ALIGN_PHASE
    // timing receiver, held through local slot s
    input  wire        sync_load,        // timing word of slot s - L_RX carries the sync
    // sequencer
    input  wire        armed_clk125,     // sequencer in SYNC, FLUSH or RUN, synchronised
    // slot timing of every clk125 unit
    output reg  [2:0]  phase,
    output wire        slot_start,       // phase 0
    output reg  [15:0] slot,
    output reg         slot_toggle,      // flips at every phase 0, read by the clk100 slot phase unit
    // start-up progress
    output reg         sync_seen,        // a sync loaded the slot counter since armed_clk125 rose
    output reg         run               // run state, from phase 0 of RUN_SLOT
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
    always @(posedge clk125) begin
        if (reset || !armed_clk125) begin
            sync_seen <= 1'b0;
            run <= 1'b0;
        end else begin
            if (phase == LAST_PHASE && sync_pending)
                sync_seen <= 1'b1;
            if (phase == LAST_PHASE && sync_seen && slot == FIRST_RUN_SLOT - 16'd1)
                run <= 1'b1;
        end
    end

endmodule

`default_nettype wire
