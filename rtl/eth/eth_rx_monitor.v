// RXC monitor and receive reset order
`default_nettype none

module eth_rx_monitor #(
    parameter integer LOST_CYCLES = 125,
    parameter integer RETURN_TOGGLES = 16
) (
    input  wire clk_sys,
    input  wire reset_sys,
    input  wire rx_toggle,          // clk_rx divider bit, asynchronous here
    input  wire rx_in_frame,        // clk_rx level, asynchronous here
    input  wire fifo_drained,
    output reg  reset_writer,       // to the clk_rx synchroniser
    output reg  reset_reader,
    output reg  freeze,
    output reg  counts_hold,        // clk_rx counts are being cleared
    output reg  partial_frame,      // one cycle per frame cut by the loss
    output reg  rx_clock_present
);

    localparam [1:0] RUN = 2'd0;
    localparam [1:0] DRAIN = 2'd1;
    localparam [1:0] WRITER = 2'd2;
    localparam [1:0] READER = 2'd3;

    localparam integer SILENT_BITS = 16;
    localparam [SILENT_BITS-1:0] SILENT_LIMIT = LOST_CYCLES[SILENT_BITS-1:0];
    localparam [4:0] TOGGLE_LIMIT = RETURN_TOGGLES[4:0];

    // Synchronise the RXC toggle and the frame level
    reg [2:0] toggle_sync;
    reg [1:0] frame_sync;
    always @(posedge clk_sys) begin
        toggle_sync <= {toggle_sync[1:0], rx_toggle};
        frame_sync <= {frame_sync[0], rx_in_frame};
    end
    wire toggle_seen = toggle_sync[2] ^ toggle_sync[1];

    reg [1:0]             state;
    reg [SILENT_BITS-1:0] silent;
    reg [4:0]             toggles;

    wire lost = (silent == SILENT_LIMIT);

    always @(posedge clk_sys) begin
        if (reset_sys) begin
            state <= WRITER;
            silent <= {SILENT_BITS{1'b0}};
            toggles <= 5'd0;
            reset_writer <= 1'b1;
            reset_reader <= 1'b1;
            freeze <= 1'b1;
            counts_hold <= 1'b1;
            partial_frame <= 1'b0;
            rx_clock_present <= 1'b0;
        end else begin
            partial_frame <= 1'b0;
            reset_reader <= 1'b0;

            // Count clk_sys cycles without an RXC toggle
            if (toggle_seen)
                silent <= {SILENT_BITS{1'b0}};
            else if (!lost)
                silent <= silent + 1'b1;

            case (state)
                RUN: begin
                    if (lost) begin
                        state <= DRAIN;
                        freeze <= 1'b1;
                        counts_hold <= 1'b1;
                        rx_clock_present <= 1'b0;
                        partial_frame <= frame_sync[1];
                    end
                end

                // Stop the reader after the frames already committed
                DRAIN: begin
                    if (fifo_drained) begin
                        state <= WRITER;
                        reset_writer <= 1'b1;
                        toggles <= 5'd0;
                    end
                end

                // Hold the writer in reset until RXC has run for a while
                WRITER: begin
                    if (lost)
                        toggles <= 5'd0;
                    else if (toggle_seen && toggles != TOGGLE_LIMIT)
                        toggles <= toggles + 1'b1;
                    if (toggles == TOGGLE_LIMIT) begin
                        state <= READER;
                        reset_reader <= 1'b1;
                    end
                end

                // Reset the reader, then release the writer
                default: begin
                    state <= RUN;
                    reset_writer <= 1'b0;
                    freeze <= 1'b0;
                    counts_hold <= 1'b0;
                    rx_clock_present <= 1'b1;
                end
            endcase
        end
    end

endmodule

`default_nettype wire
