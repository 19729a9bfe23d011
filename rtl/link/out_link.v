`default_nettype none
// Output link transmitter
//
// Function: the four lanes to the global trigger. F of event slot e, presented in phase 0
// of local slot e + 37, passes a 3-slot pad and is sent in local slot e + 40. In run, lane
// k carries payload {1'b1, F[17k+16:17k]}; otherwise every lane sends training words with
// counter n = local slot [7:0] and flags {0, 0, sync_req, train_req}. The tag of lane k is
// bit k of the local slot counter of the slot the word is sent in, parity is even over the
// 20 bits. Words leave MSB first as five 4-bit groups per slot, group bit 0 first. run,
// train_req and sync_req are taken in phase 2 of the slot before the one sent.
// Clock: clk125 (ODDRX2F on eclk_l/clk125, no crossing).
// Latency: F in phase 0 of slot e + 37 to the first bit at the ODDRX2F output at the start
// of slot e + 40, 15 cycles: 12 cycles of pad (F held from e + 37 to e + 39), the first
// group registered at the end of phase 2 of slot e + 39, 2 cycles through ODDRX2F
// (simulation model). Throughput one 80-bit frame per slot.
//
//   phase of slot s - 1     2         3         4         0 (slot s)   1      2
//   lane_bits holds         -         group 0   group 1   group 2     group 3  group 4
//   ODDRX2F sends           -         -         -         group 0     group 1  group 2 ..
//
// Specification, sections 1.3, 1.5, 4.10 and 12.
module out_link (
    // clock and reset
    input  wire        clk125,           // main fabric clock
    input  wire        rst,              // synchronous reset
    // slot timing
    input  wire        slot_start,       // phase 0
    input  wire [2:0]  phase,            // clk125 cycle in the slot, 0..4
    input  wire [15:0] slot,             // local slot counter
    // frame
    input  wire [67:0] F,                // field vector of event slot e, phase 0 of e + 37
    input  wire        run,              // run state: data frames
    input  wire        train_req,        // training flag
    input  wire        sync_req,         // sync flag
    // lanes to ODDRX2F
    output reg  [15:0] lane_bits         // lane k in [4k+3:4k], bit 4k sent first
);

    localparam LANES = 4;
    localparam WORD_BITS = 20;
    localparam GROUP_BITS = 4;
    localparam FIELD_BITS = 17;
    localparam REST_BITS = WORD_BITS - GROUP_BITS;
    localparam [2:0] LOAD_PHASE = 3'd2;
    localparam TYPE_TRAINING = 2'b01;

    // pad of three slots
    reg  [67:0] pad_newest;
    reg  [67:0] pad_middle;
    reg  [67:0] pad_oldest;

    always @(posedge clk125) begin
        if (rst) begin
            pad_newest <= 68'd0;
            pad_middle <= 68'd0;
            pad_oldest <= 68'd0;
        end else if (slot_start) begin
            pad_newest <= F;
            pad_middle <= pad_newest;
            pad_oldest <= pad_middle;
        end
    end

    // words of the next slot
    wire [15:0] send_slot = slot + 16'd1;
    wire [3:0]  flags = {2'b00, sync_req, train_req};
    wire [17:0] training_payload = {TYPE_TRAINING, send_slot[7:0], flags, ~send_slot[3:0]};
    reg  [WORD_BITS-1:0] next_word [0:LANES-1];
    reg  [17:0] payload;
    integer k;

    always @(*) begin
        for (k = 0; k < LANES; k = k + 1) begin
            payload = run ? {1'b1, pad_oldest[FIELD_BITS*k +: FIELD_BITS]} : training_payload;
            next_word[k] = {send_slot[k], ^{send_slot[k], payload}, payload};
        end
    end

    // serialise, MSB first
    reg  [REST_BITS-1:0] rest [0:LANES-1];
    integer b;

    always @(posedge clk125) begin
        if (rst) begin
            lane_bits <= 16'd0;
            for (k = 0; k < LANES; k = k + 1)
                rest[k] <= {REST_BITS{1'b0}};
        end else begin
            for (k = 0; k < LANES; k = k + 1) begin
                if (phase == LOAD_PHASE) begin
                    for (b = 0; b < GROUP_BITS; b = b + 1)
                        lane_bits[GROUP_BITS*k+b] <= next_word[k][WORD_BITS-1-b];
                    rest[k] <= next_word[k][REST_BITS-1:0];
                end else begin
                    for (b = 0; b < GROUP_BITS; b = b + 1)
                        lane_bits[GROUP_BITS*k+b] <= rest[k][REST_BITS-1-b];
                    rest[k] <= {rest[k][REST_BITS-GROUP_BITS-1:0], {GROUP_BITS{1'b0}}};
                end
            end
        end
    end

endmodule
`default_nettype wire
