// Output link transmitter
`default_nettype none

module out_link (
    // clock and reset
    input  wire        clk125,           // main fabric clock
    input  wire        rst,              // synchronous reset
    // slot timing
    input  wire        slot_start,       // phase 0
    input  wire [2:0]  phase,            // clk125 cycle in the slot, 0..4
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] slot,             // local slot counter, words use bits 7..0
    /* verilator lint_on UNUSEDSIGNAL */
    // frame
    input  wire [67:0] F,                // field vector of event slot e, phase 0 of e + 37
    input  wire        run,              // run state: data frames
    input  wire        train_req,        // training flag
    input  wire        sync_req,         // sync flag
    // clock stop
    input  wire        stop,             // end the word in progress, then lanes low
    output reg         quiet,            // lanes low from a word boundary on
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

    integer p;

    // pad of three slots, with the parity of each lane's data payload
    reg  [67:0] pad_newest;
    reg  [67:0] pad_middle;
    reg  [67:0] pad_oldest;
    reg  [LANES-1:0] pad_parity;

    always @(posedge clk125) begin
        if (rst) begin
            pad_newest <= 68'd0;
            pad_middle <= 68'd0;
            pad_oldest <= 68'd0;
            pad_parity <= {LANES{1'b1}};
        end else if (slot_start) begin
            pad_newest <= F;
            pad_middle <= pad_newest;
            pad_oldest <= pad_middle;
            for (p = 0; p < LANES; p = p + 1)
                pad_parity[p] <= ^{1'b1, pad_middle[FIELD_BITS*p +: FIELD_BITS]};
        end
    end

    // words of the next slot
    wire [7:0]  send_slot = slot[7:0] + 8'd1;
    wire [3:0]  flags = {2'b00, sync_req, train_req};
    wire [17:0] training_payload = {TYPE_TRAINING, send_slot, flags, ~send_slot[3:0]};
    reg  [WORD_BITS-1:0] next_word [0:LANES-1];
    reg  [17:0] payload;
    integer k;

    // Form the parity from the stored payload parity, or for training from send_slot[7:4]
    // alone, because the slot bits 3..0 appear twice in the training word.
    wire training_parity = ^{TYPE_TRAINING, send_slot[7:4], sync_req, train_req};

    always @(*) begin
        for (k = 0; k < LANES; k = k + 1) begin
            payload = run ? {1'b1, pad_oldest[FIELD_BITS*k +: FIELD_BITS]} : training_payload;
            next_word[k] = {send_slot[k], send_slot[k] ^ (run ? pad_parity[k] : training_parity), payload};
        end
    end

    // Load zeros in place of the next word while a stop is asked, so that the lanes are low when
    // eclk_l stops: the ODDRX2F cells keep the last bit sent.
    always @(posedge clk125) begin
        if (rst)
            quiet <= 1'b1;
        else if (phase == LOAD_PHASE)
            quiet <= stop;
    end

    // serialise, MSB first
    reg  [REST_BITS-1:0] rest [0:LANES-1];
    integer b;
    integer lane;

    always @(posedge clk125) begin
        if (rst) begin
            lane_bits <= 16'd0;
            for (lane = 0; lane < LANES; lane = lane + 1)
                rest[lane] <= {REST_BITS{1'b0}};
        end else begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (phase == LOAD_PHASE && stop) begin
                    lane_bits[GROUP_BITS*lane +: GROUP_BITS] <= {GROUP_BITS{1'b0}};
                    rest[lane] <= {REST_BITS{1'b0}};
                end else if (phase == LOAD_PHASE) begin
                    for (b = 0; b < GROUP_BITS; b = b + 1)
                        lane_bits[GROUP_BITS*lane+b] <= next_word[lane][WORD_BITS-1-b];
                    rest[lane] <= next_word[lane][REST_BITS-1:0];
                end else begin
                    for (b = 0; b < GROUP_BITS; b = b + 1)
                        lane_bits[GROUP_BITS*lane+b] <= rest[lane][REST_BITS-1-b];
                    rest[lane] <= {rest[lane][REST_BITS-GROUP_BITS-1:0], {GROUP_BITS{1'b0}}};
                end
            end
        end
    end

endmodule
`default_nettype wire
