`default_nettype none
// Lane gearbox
//
// Function: cuts the 4-bit IDDRX2F groups of one lane into 20-bit words at bit offset
// 4 * coarse + fine: the word is taken in the cycle whose word-cycle count (0..4, free
// running) equals coarse, starting fine bits into the 24-bit window of the newest group
// and the five before it. Keeps the word before the newest (the 2-word delay line of lane
// grouping) and checks each new word against the training format of section 1.3: even
// parity, type 01, bits 3..0 the complement of bits 11..8, tag equal to bit LANE of the
// counter (word_training), and counter one above the previous word's (word_follows).
// Clock: lane clock (clk125, or clk125_r on right links).
// Latency: the word is registered in the cycle in which its last group is on bits (fine
// 1..3) or one cycle later (fine 0); word_valid marks the first cycle it is shown.
// Throughput one word per 5 cycles.
// Specification, sections 1.1, 1.3 and 3.1.
module lane_gearbox #(
    parameter LANE = 0                   // lane index k: the training tag is bit k of n
) (
    // clock and reset
    input  wire        clk,              // lane clock
    input  wire        rst,              // synchronous reset
    // serial lane
    input  wire [3:0]  bits,             // IDDRX2F group, bit 0 earliest
    // offset
    input  wire [2:0]  coarse,           // word cycle 0..4
    input  wire [1:0]  fine,             // first bit in the window 0..3
    // words
    output reg  [19:0] word,             // newest word, bit 19 first on the wire
    output reg  [19:0] word_previous,    // word before it
    output reg         word_valid,       // word is new in this cycle
    output reg         word_training,    // word passes the training-word check
    output reg         word_follows      // word's counter is the previous word's + 1
);

    localparam WORD_BITS = 20;
    localparam GROUP_BITS = 4;
    localparam HISTORY_BITS = WORD_BITS;
    localparam [2:0] WORD_CYCLE_LAST = 3'd4;
    localparam TYPE_TRAINING = 2'b01;

    reg  [HISTORY_BITS-1:0] history;
    reg  [2:0] word_cycle;
    wire [HISTORY_BITS+GROUP_BITS-1:0] stream = {bits, history};
    wire [WORD_BITS-1:0] window = stream[{3'b000, fine} +: WORD_BITS];
    reg  [WORD_BITS-1:0] window_msb_first;
    integer i;

    // earliest bit first on the wire
    always @(*) begin
        for (i = 0; i < WORD_BITS; i = i + 1)
            window_msb_first[WORD_BITS-1-i] = window[i];
    end

    always @(posedge clk) begin
        if (rst) begin
            history <= {HISTORY_BITS{1'b0}};
            word_cycle <= 3'd0;
            word_valid <= 1'b0;
        end else begin
            history <= stream[HISTORY_BITS+GROUP_BITS-1:GROUP_BITS];
            word_cycle <= (word_cycle == WORD_CYCLE_LAST) ? 3'd0 : word_cycle + 3'd1;
            word_valid <= (word_cycle == coarse);
        end
    end

    // training check of the word being taken
    wire [WORD_BITS-1:0] next = window_msb_first;
    wire next_training = (~^next) && (next[17:16] == TYPE_TRAINING)
                         && (next[3:0] == ~next[11:8]) && (next[19] == next[8 + LANE]);
    wire next_follows = (next[15:8] == word[15:8] + 8'd1);

    always @(posedge clk) begin
        if (word_cycle == coarse) begin
            word <= next;
            word_previous <= word;
            word_training <= next_training;
            word_follows <= next_follows;
        end
    end

endmodule
`default_nettype wire
