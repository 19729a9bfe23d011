// Trigger decision
`default_nettype none

module decision #(
    parameter UPGRADE = 0                         // 1: classifier score gates the decision
) (
    // clock, reset and slot timing (clk125)
    input  wire         clk125,
    input  wire         rst_clk125,               // synchronous, active high
    input  wire         slot_start,               // 1 in phase 0
    input  wire [2:0]   phase,                    // slot phase 0..4
    input  wire [15:0]  slot,                     // local slot counter
    input  wire         run,                      // run state of the slot

    // registers, changed only at slot boundaries
    input  wire [15:0]  z_cut,                    // Z_CUT, 0.25 cm
    input  wire [8:0]   s_cut,                    // S_CUT (upgrade image)
    input  wire [3:0]   w_mult,                   // W_MULT, slots
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  z_low,                    // Z_LOW, 0.25 cm (upgrade image)
    input  wire [8:0]   s_low,                    // S_LOW (upgrade image)
    input  wire [15:0]  low_prescale,             // LOW_PRESCALE, 0 turns bit 3 off (upgrade image)
    /* verilator lint_on UNUSEDSIGNAL */

    // quadrant results from the return hand-offs, quadrant q in field q
    input  wire [3:0]   result_valid,             // result present
    input  wire [63:0]  result_e,                 // event slot, 16 bits each
    input  wire [39:0]  result_z0,                // signed, 10 bits each
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [39:0]  result_theta,             // signed, 10 bits each; F carries theta >>> 7
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  result_score,             // unsigned, 8 bits each

    // output frame field vector
    output reg  [67:0]  F,                        // for event slot slot - 37
    output reg          F_valid,                  // 0 in reset and until the first full frame

    // low-threshold counters, wrapping (upgrade image)
    output wire [31:0]  low_conditions,           // event slots with the low condition in run
    output wire [31:0]  low_bits,                 // bit 3 set

    // rate counters, wrapping
    output reg  [31:0]  run_slots,                // frames formed in run
    output reg  [3*32-1:0] bit_counts             // frames with F bit k set, in [32k+31:32k]
);

    localparam QUADRANTS = 4;
    localparam SUMMARY_BITS = 13;
    localparam FIELD_BITS = 11;                   // score, theta and z0 fields of a summary
    localparam SUMMARY_BASE = 16;
    localparam HISTORY = 16;                      // event slots e, e-1, ..., e-15
    localparam [15:0] RESULT_DELAY = 16'd34;      // results of e arrive in slot e+34
    localparam [2:0] LAST_PHASE = 3'd4;
    localparam [2:0] WINDOW_PHASE = 3'd2;
    localparam [2:0] OUTPUT_PHASE = 3'd4;
    localparam [2:0] PRESCALE_PHASE = 3'd1;
    localparam VERTEX_BIT = 0;
    localparam TWO_TRACK_BIT = 1;
    localparam UNGATED_BIT = 2;
    localparam LOW_BIT = 3;
    localparam RUN_BIT = 8;
    localparam IMAGE_BIT = 9;
    localparam EVENT_SHIFT = 12;
    localparam Z0_SHIFT = 3;
    localparam THETA_SHIFT = 7;
    localparam SCORE_SHIFT = 6;

    // ------------------------------------------------------------------
    // Cuts and summaries, phase 0 of e+35
    // ------------------------------------------------------------------

    // event slot whose results are cut at the next phase 0, formed in phase 4 of e+34
    reg [15:0] cut_event;
    reg        cut_event_formed;

    always @(posedge clk125)
        if (rst_clk125) begin
            cut_event <= 16'd0;
            cut_event_formed <= 1'b0;
        end else if (phase == LAST_PHASE) begin
            cut_event <= slot - RESULT_DELAY;
            cut_event_formed <= 1'b1;
        end

    // Register the terms of each cut apart and combine them in the next stage, so that the
    // event-slot compare and the z0 and score compares end in flip-flops of their own.
    reg [QUADRANTS-1:0]            cut_present;
    reg [QUADRANTS-1:0]            cut_within;
    reg [QUADRANTS-1:0]            cut_score;
    reg [QUADRANTS*FIELD_BITS-1:0] cut_fields;
    reg [3:0]                      cut_e;          // e mod 16

    // Register the results where they arrive; the return hand-offs hold them from phase 3 of
    // e+34, so the copy of phase 4 is the one cut at phase 0 of e+35.
    reg [3:0]  arrived_valid;
    reg [63:0] arrived_e;
    reg [39:0] arrived_z0;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [39:0] arrived_theta;                     // F carries theta >>> 7
    /* verilator lint_on UNUSEDSIGNAL */
    reg [31:0] arrived_score;

    always @(posedge clk125) begin
        arrived_valid <= result_valid;
        arrived_e <= result_e;
        arrived_z0 <= result_z0;
        arrived_theta <= result_theta;
        arrived_score <= result_score;
    end

    genvar q;
    generate
        for (q = 0; q < QUADRANTS; q = q + 1) begin : quadrant
            wire signed [9:0] z0 = arrived_z0[q * 10 +: 10];
            wire [7:0]        score = arrived_score[q * 8 +: 8];
            wire              present = arrived_valid[q] && arrived_e[q * 16 +: 16] == cut_event;

            // |z0| <= Z_CUT, as ~z0 < Z_CUT for negative z0 so that no negation is needed
            wire [9:0]  z0_inverted = ~z0;
            wire        within_below = {6'd0, z0_inverted} < z_cut;
            wire        within_above = {6'd0, z0} <= z_cut;
            // score >= S_CUT
            wire        score_passes = (UPGRADE == 0) || {1'b0, score} >= s_cut;

            // z0 >>> 3 saturated to 6 bits, theta >>> 7 fits 3 bits
            wire signed [6:0] z0_coarse = z0[9:Z0_SHIFT];
            wire [5:0] z0_field = (z0_coarse > 7'sd31) ? 6'h1f :
                                  (z0_coarse < -7'sd32) ? 6'h20 : z0_coarse[5:0];
            wire [2:0] theta_field = arrived_theta[q * 10 + THETA_SHIFT +: 10 - THETA_SHIFT];
            wire [1:0] score_field = (UPGRADE != 0) ? score[7:SCORE_SHIFT] : 2'd0;

            always @(posedge clk125) begin
                if (rst_clk125) begin
                    cut_present[q] <= 1'b0;
                end else if (slot_start) begin
                    cut_present[q] <= present;
                    cut_within[q] <= z0[9] ? within_below : within_above;
                    cut_score[q] <= score_passes;
                    cut_fields[q * FIELD_BITS +: FIELD_BITS] <= {score_field, theta_field, z0_field};
                end
            end
        end
    endgenerate

    reg cut_loaded;

    always @(posedge clk125) begin
        if (rst_clk125) begin
            cut_loaded <= 1'b0;
            cut_e <= 4'd0;
        end else if (slot_start) begin
            cut_loaded <= cut_event_formed;
            cut_e <= cut_event[3:0];
        end
    end

    wire [QUADRANTS-1:0] cut_ungated = cut_present & cut_within;
    wire [QUADRANTS-1:0] cut_pass = cut_ungated & cut_score;
    reg  [QUADRANTS*SUMMARY_BITS-1:0] cut_summary;
    integer k;

    always @(*)
        for (k = 0; k < QUADRANTS; k = k + 1)
            cut_summary[k * SUMMARY_BITS +: SUMMARY_BITS] =
                cut_present[k] ? {cut_fields[k * FIELD_BITS +: FIELD_BITS], cut_pass[k], 1'b1}
                               : {SUMMARY_BITS{1'b0}};

    // ------------------------------------------------------------------
    // Low-threshold bit, phase 0 and 1 of e+35 (upgrade image)
    // ------------------------------------------------------------------

    wire low_flag;                                // bit 3 of the frame being formed

    generate
        if (UPGRADE != 0) begin : low_threshold
            reg [QUADRANTS-1:0] cut_low;

            // |z0| <= Z_LOW and score >= S_LOW, taken with the cuts
            for (q = 0; q < QUADRANTS; q = q + 1) begin : quadrant
                wire signed [9:0] z0 = arrived_z0[q * 10 +: 10];
                wire [7:0]        score = arrived_score[q * 8 +: 8];
                wire [9:0]        z0_inverted = ~z0;
                wire              within_below = {6'd0, z0_inverted} < z_low;
                wire              within_above = {6'd0, z0} <= z_low;
                wire              score_passes = {1'b0, score} >= s_low;

                always @(posedge clk125)
                    if (slot_start)
                        cut_low[q] <= (z0[9] ? within_below : within_above) && score_passes;
            end

            wire low_now = |(cut_present & cut_low);

            reg [15:0] count;
            reg [15:0] count_next;                // count + 1, settled long before phase 1
            reg [15:0] prescale_before;           // LOW_PRESCALE taken for the event slot before
            reg        low_bit;
            reg [31:0] condition_total;
            reg [31:0] bit_total;

            // A LOW_PRESCALE that differs from the one of the event slot before restarts the
            // count from 0. LOW_PRESCALE changes at the end of phase 0, so it is compared here
            // in phase 1 itself and not a cycle ahead.
            wire        restart = (low_prescale != prescale_before);
            wire        prescale_off = (low_prescale == 16'd0);
            wire        reached = restart ? (low_prescale == 16'd1) : (count_next == low_prescale);
            wire [15:0] count_kept = restart ? 16'd0 : count;
            wire [15:0] count_counted = reached ? 16'd0 : restart ? 16'd1 : count_next;

            always @(posedge clk125) begin
                if (rst_clk125)
                    count_next <= 16'd1;
                else
                    count_next <= count + 16'd1;
            end

            // Update the count, the bit and the totals at the end of phase 1
            always @(posedge clk125) begin
                if (rst_clk125) begin
                    count <= 16'd0;
                    prescale_before <= 16'd0;
                    low_bit <= 1'b0;
                    condition_total <= 32'd0;
                    bit_total <= 32'd0;
                end else if (phase == PRESCALE_PHASE) begin
                    prescale_before <= low_prescale;
                    low_bit <= 1'b0;
                    if (!run || prescale_off) begin
                        count <= 16'd0;
                    end else if (low_now) begin
                        count <= count_counted;
                        low_bit <= reached;
                    end else begin
                        count <= count_kept;
                    end
                    if (run && low_now)
                        condition_total <= condition_total + 32'd1;
                    if (run && low_now && !prescale_off && reached)
                        bit_total <= bit_total + 32'd1;
                end
            end

            reg frame_low;

            always @(posedge clk125) begin
                if (rst_clk125)
                    frame_low <= 1'b0;
                else if (slot_start)
                    frame_low <= low_bit;
            end

            assign low_flag = frame_low;
            assign low_conditions = condition_total;
            assign low_bits = bit_total;
        end else begin : no_low_threshold
            assign low_flag = 1'b0;
            assign low_conditions = 32'd0;
            assign low_bits = 32'd0;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Multiplicity over event slots, slot e+36
    // ------------------------------------------------------------------

    // one or more, two or more passing candidates in this event slot
    wire any_pass = |cut_pass;
    wire two_pass = (cut_pass[0] && (cut_pass[1] || cut_pass[2] || cut_pass[3])) ||
                    (cut_pass[1] && (cut_pass[2] || cut_pass[3])) || (cut_pass[2] && cut_pass[3]);

    // Keep the window test for every width w instead of the histories: bit w of one_within
    // is set when a candidate of e-w .. e passed, bit w of two_within when two did.
    reg [HISTORY-2:0]                one_within;
    reg [HISTORY-1:0]                two_within;
    reg                              frame_vertex;
    reg                              frame_ungated;
    reg [QUADRANTS*SUMMARY_BITS-1:0] frame_summary;
    reg [3:0]                        frame_e;
    reg                              frame_two_tracks;
    reg                              frame_loaded;

    always @(posedge clk125) begin
        if (rst_clk125) begin
            one_within <= {HISTORY-1{1'b0}};
            two_within <= {HISTORY{1'b0}};
            frame_vertex <= 1'b0;
            frame_ungated <= 1'b0;
            frame_summary <= {QUADRANTS*SUMMARY_BITS{1'b0}};
            frame_loaded <= 1'b0;
            frame_e <= 4'd0;
        end else if (slot_start) begin
            frame_e <= cut_e;
            frame_loaded <= cut_loaded;
            one_within <= {one_within[HISTORY-3:0], 1'b0} | {HISTORY-1{any_pass}};
            two_within <= {two_within[HISTORY-2:0] | (one_within & {HISTORY-1{any_pass}}), 1'b0}
                          | {HISTORY{two_pass}};
            frame_vertex <= any_pass;
            frame_ungated <= |cut_ungated;
            frame_summary <= cut_summary;
        end
    end

    // two or more passing candidates in event slots e-W_MULT .. e
    always @(posedge clk125) begin
        if (rst_clk125)
            frame_two_tracks <= 1'b0;
        else if (phase == WINDOW_PHASE)
            frame_two_tracks <= frame_vertex && two_within[w_mult];
    end

    // ------------------------------------------------------------------
    // Field vector for phase 0 of e+37
    // ------------------------------------------------------------------

    reg [67:0] frame;

    always @(*) begin
        frame = 68'd0;
        frame[VERTEX_BIT] = frame_vertex;
        frame[TWO_TRACK_BIT] = frame_two_tracks;
        frame[UNGATED_BIT] = frame_ungated;
        frame[LOW_BIT] = low_flag;
        frame[RUN_BIT] = 1'b1;
        frame[IMAGE_BIT] = (UPGRADE != 0);
        frame[EVENT_SHIFT +: 4] = frame_e;
        frame[SUMMARY_BASE +: QUADRANTS*SUMMARY_BITS] = frame_summary;
    end

    always @(posedge clk125) begin
        if (rst_clk125) begin
            F <= 68'd0;
            F_valid <= 1'b0;
        end else if (phase == OUTPUT_PHASE) begin
            F <= frame;
            F_valid <= frame_loaded;
        end
    end

    // Count the frames of the run and their trigger bits 0..2 with the load of F
    integer bit_index;

    always @(posedge clk125) begin
        if (rst_clk125) begin
            run_slots <= 32'd0;
            bit_counts <= {3*32{1'b0}};
        end else if (phase == OUTPUT_PHASE && run) begin
            run_slots <= run_slots + 32'd1;
            for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1)
                if (frame[bit_index])
                    bit_counts[32*bit_index +: 32] <= bit_counts[32*bit_index +: 32] + 32'd1;
        end
    end

endmodule
`default_nettype wire
