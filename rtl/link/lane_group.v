`default_nettype none
// Lane grouping
//
// Function: forms one 60-bit link word per slot from the three lanes of a front-end link.
// Each lane offers its newest word and the one before. Once all lanes are aligned, the
// first lane whose new word is a training word while every lane's newest word is a
// training word with the same counter or the next one becomes the emitting lane; each
// lane's delay (0 newest, 1 previous) is frozen with it. From then on a link word is
// emitted whenever the emitting lane has a new word. Counters are compared modulo 4, which
// is exact for lane-to-lane skew up to one slot. Grouping is dropped when any lane loses
// alignment.
// Clock: lane clock (clk125 or clk125_r).
// Latency: 0 cycles (the link word is combinational from the lane words, present in the
// cycle the emitting lane's word is new). Throughput one link word per 5 cycles.
// Specification, section 3.1 step 3.
module lane_group (
    // clock and reset
    input  wire        clk,            // lane clock
    input  wire        rst,            // synchronous reset
    // lanes, lane k in bits [20k+19:20k]
    input  wire [59:0] word,           // newest word per lane
    input  wire [59:0] word_previous,  // previous word per lane
    input  wire [2:0]  word_valid,     // newest word is new in this cycle
    input  wire [2:0]  word_training,  // newest word is a training word
    input  wire [2:0]  lane_aligned,   // lane alignment frozen
    // link word, lane k in bits [20k+19:20k]
    output reg  [59:0] link_word,      // grouped words of one slot
    output wire        link_valid,     // link word present in this cycle
    output reg         grouped         // delays frozen
);

    localparam LANES = 3;
    localparam WORD_BITS = 20;

    reg  [1:0] emit_lane;
    reg  [LANES-1:0] lane_delay;

    // delay of each lane if lane L emits: its newest counter is L's (0) or one above (1)
    reg  [LANES-1:0] candidate;
    reg  [LANES*LANES-1:0] candidate_delay;
    reg  [1:0] difference;
    integer lane;
    integer k;

    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            candidate[lane] = word_valid[lane];
            for (k = 0; k < LANES; k = k + 1) begin
                difference = word[WORD_BITS*k+8 +: 2] - word[WORD_BITS*lane+8 +: 2];
                candidate_delay[LANES*lane+k] = difference[0];
                if (!word_training[k] || difference[1])
                    candidate[lane] = 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst || !(&lane_aligned)) begin
            grouped <= 1'b0;
            emit_lane <= 2'd0;
            lane_delay <= {LANES{1'b0}};
        end else if (!grouped && candidate != {LANES{1'b0}}) begin
            grouped <= 1'b1;
            if (candidate[0]) begin
                emit_lane <= 2'd0;
                lane_delay <= candidate_delay[0 +: LANES];
            end else if (candidate[1]) begin
                emit_lane <= 2'd1;
                lane_delay <= candidate_delay[LANES +: LANES];
            end else begin
                emit_lane <= 2'd2;
                lane_delay <= candidate_delay[2*LANES +: LANES];
            end
        end
    end

    // select each lane's word of the slot
    always @(*) begin
        for (k = 0; k < LANES; k = k + 1)
            link_word[WORD_BITS*k +: WORD_BITS] = lane_delay[k]
                ? word_previous[WORD_BITS*k +: WORD_BITS] : word[WORD_BITS*k +: WORD_BITS];
    end

    assign link_valid = grouped && word_valid[emit_lane];

endmodule
`default_nettype wire
