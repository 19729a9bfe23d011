`default_nettype none
// Lane alignment
module lane_align #(
    parameter LANES = 3                          // lanes of the link, 1..3
) (
    // clock and reset
    input  wire               clk,               // lane clock
    input  wire               rst,               // synchronous reset
    // control
    input  wire               train,             // acquire alignment
    input  wire [LANES-1:0]   down,              // lanes marked down, searched outside train
    // words from the lane gearboxes
    input  wire [LANES-1:0]   word_valid,        // new word per lane
    input  wire [LANES-1:0]   word_training,     // word passes the training check
    input  wire [LANES-1:0]   word_follows,      // counter follows the previous word
    // offsets to the lane gearboxes, lane k in [3k+2:3k] and [2k+1:2k]
    output reg  [3*LANES-1:0] coarse,            // word cycle
    output reg  [2*LANES-1:0] fine,              // first bit in the window
    // DELAYF control per lane
    output wire [LANES-1:0]   delay_loadn,       // load tap 0, active low
    output wire [LANES-1:0]   delay_move,        // step one tap up
    output wire [LANES-1:0]   delay_direction,   // always up
    // status
    output wire [LANES-1:0]   aligned            // offset and tap frozen per lane
);

    localparam [2:0] COARSE_LAST = 3'd4;       // word cycles 0..4
    localparam [1:0] FINE_LAST = 2'd3;         // fine offsets 0..3
    localparam [6:0] TAP_STEP = 7'd8;
    localparam [3:0] SCAN_LAST = 4'd15;        // taps 0, 8, .., 120
    localparam [3:0] SETTLE_LAST = 4'd15;      // 16 cycles after the tap is loaded
    localparam [3:0] ACQUIRE_LAST = 4'd2;      // three words per offset
    localparam [3:0] CONFIRM_LAST = 4'd7;      // eight words to call a tap good

    localparam [3:0] STATE_IDLE = 4'd0;
    localparam [3:0] STATE_MOVE = 4'd1;
    localparam [3:0] STATE_SETTLE = 4'd2;
    localparam [3:0] STATE_SEARCH = 4'd3;
    localparam [3:0] STATE_CONFIRM = 4'd4;
    localparam [3:0] STATE_EXTEND = 4'd5;
    localparam [3:0] STATE_BEST = 4'd6;
    localparam [3:0] STATE_CHOOSE = 4'd7;

    localparam SLOTS = 4;                      // lanes padded to the 2-bit lane index
    localparam PAD = SLOTS - LANES;

    assign delay_direction = {LANES{1'b0}};

    // Register the word flags on entry. The placer may put the gearboxes far from this unit,
    // and the lane select then meets them only after a register. The flags arrive a cycle
    // later; an offset change still reaches the gearbox before its next word.
    reg  [LANES-1:0] valid_held;
    reg  [LANES-1:0] training_held;
    reg  [LANES-1:0] follows_held;

    // per-lane signals padded to four lanes
    wire [SLOTS-1:0] valid_padded = {{PAD{1'b0}}, valid_held};
    wire [SLOTS-1:0] training_padded = {{PAD{1'b0}}, training_held};
    wire [SLOTS-1:0] follows_padded = {{PAD{1'b0}}, follows_held};
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [SLOTS-1:0] loadn_padded;
    reg  [SLOTS-1:0] move_padded;
    reg  [SLOTS-1:0] aligned_padded;
    /* verilator lint_on UNUSEDSIGNAL */

    assign delay_loadn = loadn_padded[LANES-1:0];
    assign delay_move = move_padded[LANES-1:0];
    assign aligned = aligned_padded[LANES-1:0];

    reg  [3:0] state;
    reg  [1:0] lane;
    reg        train_previous;
    reg        final_search;
    reg  [6:0] tap;
    reg  [3:0] target_index;
    reg        reload;
    reg        move_high;
    reg  [3:0] cycle_count;
    reg  [3:0] word_count;
    reg        words_good;
    reg        tap_good;
    reg  [3:0] scan_index;
    reg  [2:0] search_coarse;
    reg  [1:0] search_fine;
    reg  [3:0] run_start;
    reg  [4:0] run_length;
    reg  [4:0] run_offset;
    reg  [3:0] best_start;
    reg  [4:0] best_length;

    // the lane being scanned
    wire lane_valid = valid_padded[lane];
    wire lane_training = training_padded[lane];
    wire lane_follows = follows_padded[lane];
    wire word_good = lane_training && (word_count == 4'd0 || lane_follows);
    wire [4:0] offset = {search_coarse, search_fine};
    // the centre of a run inside scan steps 0..15 fits in four bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0] best_centre = {1'b0, best_start} + ((best_length - 5'd1) >> 1);
    /* verilator lint_on UNUSEDSIGNAL */
    wire [6:0] target_tap = {3'b000, target_index} * TAP_STEP;

    // Register the controls on entry, so that no logic follows their route from the top level
    reg              train_held;
    reg  [LANES-1:0] down_held;

    always @(posedge clk) begin
        if (rst) begin
            train_held <= 1'b0;
            down_held <= {LANES{1'b0}};
            valid_held <= {LANES{1'b0}};
            training_held <= {LANES{1'b0}};
            follows_held <= {LANES{1'b0}};
        end else begin
            train_held <= train;
            down_held <= down;
            valid_held <= word_valid;
            training_held <= word_training;
            follows_held <= word_follows;
        end
    end

    // Pick the next lane after the last one scanned, so that a dead lane cannot keep the
    // other lanes of its link from being scanned.
    wire [LANES-1:0] eligible = ~aligned & (train_held ? {LANES{1'b1}} : down_held);
    reg  [1:0] next_lane;
    integer k;
    /* verilator lint_off UNUSEDSIGNAL */
    integer position;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(*) begin
        next_lane = 2'd0;
        for (k = LANES; k >= 1; k = k - 1) begin
            position = {30'd0, lane} + k;
            if (position >= LANES)
                position = position - LANES;
            if (eligible[position])
                next_lane = position[1:0];
        end
    end

    wire rising = train_held && !train_previous;
    wire start = state == STATE_IDLE && (|eligible);

    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            lane <= 2'd0;
            train_previous <= 1'b0;
            aligned_padded <= {SLOTS{1'b0}};
            final_search <= 1'b0;
            tap <= 7'd0;
            target_index <= 4'd0;
            reload <= 1'b0;
            loadn_padded <= {SLOTS{1'b1}};
            move_padded <= {SLOTS{1'b0}};
            move_high <= 1'b0;
            cycle_count <= 4'd0;
            word_count <= 4'd0;
            words_good <= 1'b0;
            tap_good <= 1'b0;
            scan_index <= 4'd0;
            search_coarse <= 3'd0;
            search_fine <= 2'd0;
            coarse <= {3*LANES{1'b0}};
            fine <= {2*LANES{1'b0}};
            run_start <= 4'd0;
            run_length <= 5'd0;
            run_offset <= 5'd0;
            best_start <= 4'd0;
            best_length <= 5'd0;
        end else begin
            train_previous <= train_held;
            loadn_padded <= {SLOTS{1'b1}};

            // the scanned lane's gearbox follows the search offset
            coarse[3*lane +: 3] <= search_coarse;
            fine[2*lane +: 2] <= search_fine;

            if (rising) begin
                aligned_padded <= {SLOTS{1'b0}};
                move_padded <= {SLOTS{1'b0}};
                move_high <= 1'b0;
                state <= STATE_IDLE;
            end else if (start) begin
                // scan a lane from tap 0
                lane <= next_lane;
                loadn_padded[next_lane] <= 1'b0;
                tap <= 7'd0;
                target_index <= 4'd0;
                reload <= 1'b0;
                final_search <= 1'b0;
                scan_index <= 4'd0;
                run_length <= 5'd0;
                best_length <= 5'd0;
                state <= STATE_MOVE;
            end else begin
                case (state)
                    STATE_MOVE: begin
                        // step the DELAYF up to the target, from tap 0 after a reload
                        search_coarse <= 3'd0;
                        search_fine <= 2'd0;
                        cycle_count <= 4'd0;
                        if (move_high) begin
                            move_padded[lane] <= 1'b0;
                            move_high <= 1'b0;
                            tap <= tap + 7'd1;
                        end else if (reload) begin
                            loadn_padded[lane] <= 1'b0;
                            tap <= 7'd0;
                            reload <= 1'b0;
                        end else if (tap != target_tap) begin
                            move_padded[lane] <= 1'b1;
                            move_high <= 1'b1;
                        end else begin
                            state <= STATE_SETTLE;
                        end
                    end

                    STATE_SETTLE: begin
                        cycle_count <= cycle_count + 4'd1;
                        word_count <= 4'd0;
                        words_good <= 1'b1;
                        if (cycle_count == SETTLE_LAST)
                            state <= STATE_SEARCH;
                    end

                    STATE_SEARCH: begin
                        // three words per offset, offsets in order
                        if (lane_valid) begin
                            if (word_count == ACQUIRE_LAST) begin
                                word_count <= 4'd0;
                                words_good <= 1'b1;
                                if (words_good && word_good) begin
                                    if (final_search) begin
                                        aligned_padded[lane] <= 1'b1;
                                        state <= STATE_IDLE;
                                    end else begin
                                        state <= STATE_CONFIRM;
                                    end
                                end else if (search_fine != FINE_LAST) begin
                                    search_fine <= search_fine + 2'd1;
                                end else if (search_coarse != COARSE_LAST) begin
                                    search_fine <= 2'd0;
                                    search_coarse <= search_coarse + 3'd1;
                                end else if (final_search) begin
                                    state <= STATE_IDLE;
                                end else begin
                                    tap_good <= 1'b0;
                                    state <= STATE_EXTEND;
                                end
                            end else begin
                                word_count <= word_count + 4'd1;
                                words_good <= words_good && word_good;
                            end
                        end
                    end

                    STATE_CONFIRM: begin
                        // eight more words at the offset found
                        if (lane_valid) begin
                            word_count <= word_count + 4'd1;
                            words_good <= words_good && lane_training && lane_follows;
                            if (word_count == CONFIRM_LAST) begin
                                tap_good <= words_good && lane_training && lane_follows;
                                state <= STATE_EXTEND;
                            end
                        end
                    end

                    STATE_EXTEND: begin
                        // extend or restart the run of good taps
                        if (!tap_good)
                            run_length <= 5'd0;
                        else if (run_length != 5'd0 && run_offset == offset)
                            run_length <= run_length + 5'd1;
                        else begin
                            run_length <= 5'd1;
                            run_start <= scan_index;
                        end
                        run_offset <= offset;
                        state <= STATE_BEST;
                    end

                    STATE_BEST: begin
                        if (run_length > best_length) begin
                            best_length <= run_length;
                            best_start <= run_start;
                        end
                        if (scan_index == SCAN_LAST) begin
                            state <= STATE_CHOOSE;
                        end else begin
                            scan_index <= scan_index + 4'd1;
                            target_index <= target_index + 4'd1;
                            state <= STATE_MOVE;
                        end
                    end

                    STATE_CHOOSE: begin
                        if (best_length == 5'd0) begin
                            state <= STATE_IDLE;
                        end else begin
                            final_search <= 1'b1;
                            target_index <= best_centre[3:0];
                            reload <= 1'b1;
                            state <= STATE_MOVE;
                        end
                    end

                    default: begin
                        state <= STATE_IDLE;
                    end
                endcase
            end
        end
    end

endmodule
`default_nettype wire
