// Classifier engine
`default_nettype none

module classifier_engine #(
    parameter W0_FILE   = "rtl/gen/upgrade/cls_w0.mem",
    parameter W1_FILE   = "rtl/gen/upgrade/cls_w1.mem",
    parameter W2_FILE   = "rtl/gen/upgrade/cls_w2.mem",
    parameter ACT1_FILE = "rtl/gen/upgrade/cls_act1.mem",
    parameter ACT2_FILE = "rtl/gen/upgrade/cls_act2.mem"
) (
    // clock, reset and slot phase (clk100)
    input  wire         clk100,
    input  wire         rst_clk100,          // synchronous, active high
    input  wire [1:0]   phase_clk100,        // clk100 slot phase 0..3

    // candidate from the hand-off: control from phase 3 of e+21, inputs from phase 0 of e+22
    input  wire         valid_in,            // candidate present
    input  wire [119:0] x_in,                // input i in bits 10i+9..10i
    input  wire [15:0]  e_in,                // event slot
    input  wire         page_in,             // weight page
    input  wire [9:0]   x12_in,              // x[12] from the occupancy group, taken in cycle 12

    // results, to the return hand-off
    output reg          valid_out,           // set in cycles 47..50
    output reg  [7:0]   score,               // unsigned track-quality score
    output reg  [15:0]  e_out,               // event slot

    // table write port (clk_sys)
    input  wire         clk_sys,
    input  wire         table_write_sys,     // write one entry
    input  wire [13:0]  table_address_sys,   // {page, table[2:0], word[9:0]}
    input  wire [8:0]   table_data_sys       // signed 9-bit weight or entry
);

    // network formats
    localparam HIDDEN = 8;
    localparam INPUT_BITS = 10;
    localparam WEIGHT_BITS = 9;
    localparam WORD_BITS = 36;
    localparam PRODUCT_BITS = 19;
    localparam ACCUMULATOR_BITS = 24;
    localparam ADDRESS_BITS = 10;
    localparam SHIFT = 8;
    localparam [INPUT_BITS-1:0] BIAS_INPUT = 10'd256;
    localparam SCORE_OFFSET = 128;
    localparam SCORE_MAX = 255;

    // schedule
    localparam [1:0] START_PHASE = 2'd2;
    localparam [4:0] LAYER1_FIRST = 5'd0;
    localparam [4:0] OCCUPANCY_CYCLE = 5'd12;
    localparam [4:0] LAYER1_LAST = 5'd13;         // the bias
    localparam [4:0] LAYER2_FIRST = 5'd17;        // the bias, before h1[0] is ready
    localparam [4:0] LAYER2_LAST = 5'd25;
    localparam [3:0] LAYER3_LAST_STEP = 4'd8;     // step 8 is the bias
    localparam OUTPUT_DELAY = 5;                  // score of cycle 41 presented from cycle 47
    localparam [1:0] OUTPUT_HOLD_LAST = 2'd3;

    // write window tables
    localparam [2:0] TABLE_ACT1 = 3'd3;
    localparam [2:0] TABLE_ACT2 = 3'd4;

    // activation table index sat10(acc >>> 8) + 512
    function [ADDRESS_BITS-1:0] table_index;
        input signed [ACCUMULATOR_BITS-1:0] accumulator;
        reg signed [ACCUMULATOR_BITS-1:0] shifted;
        reg [ADDRESS_BITS-1:0] address;
        begin
            shifted = accumulator >>> SHIFT;
            if (shifted > 511)
                address = 10'h1ff;
            else if (shifted < -512)
                address = 10'h200;
            else
                address = shifted[ADDRESS_BITS-1:0];
            table_index = {~address[ADDRESS_BITS-1], address[ADDRESS_BITS-2:0]};
        end
    endfunction

    // clamp((acc >>> 8) + 128, 0, 255)
    function [7:0] score_of;
        input signed [ACCUMULATOR_BITS-1:0] accumulator;
        reg signed [ACCUMULATOR_BITS-1:0] offset;
        begin
            offset = (accumulator >>> SHIFT) + SCORE_OFFSET;
            if (offset < 0)
                score_of = 8'd0;
            else if (offset > SCORE_MAX)
                score_of = 8'd255;
            else
                score_of = offset[7:0];
        end
    endfunction

    // ------------------------------------------------------------------
    // Table writes (clk_sys)
    // ------------------------------------------------------------------

    wire       write_page_sys = table_address_sys[13];
    wire [2:0] write_table_sys = table_address_sys[12:10];
    wire [9:0] write_word_sys = table_address_sys[9:0];

    // ------------------------------------------------------------------
    // Issue: weight reads for multipliers 0..7
    // ------------------------------------------------------------------

    reg       issue_busy;
    reg [4:0] issue_count;
    reg       issue_page_held;

    wire       start = valid_in && phase_clk100 == START_PHASE && !issue_busy;
    wire [4:0] issue_cycle = start ? LAYER1_FIRST : issue_count;
    wire       issue_page = start ? page_in : issue_page_held;
    wire       issue_valid = start || issue_busy;

    always @(posedge clk100) begin
        if (rst_clk100)
            issue_busy <= 1'b0;
        else if (issue_valid)
            issue_busy <= issue_cycle != LAYER2_LAST;
        if (issue_valid) begin
            issue_count <= issue_cycle + 5'd1;
            issue_page_held <= issue_page;
        end
    end

    wire [8:0] hidden_read_address = {issue_page, 3'b000, issue_cycle};

    // candidate held for layers 1 and 2
    reg [119:0] x_shift;
    reg         take_inputs;                 // cycle 0, inputs captured from phase 0
    reg [15:0]  front_e;
    reg         front_page;

    // word of cycle c read in c - 2, in the halfway register in c - 1
    reg       read_valid;
    reg [4:0] read_cycle;
    reg       start_delayed;

    always @(posedge clk100) begin
        if (rst_clk100)
            read_valid <= 1'b0;
        else
            read_valid <= issue_valid;
        read_cycle <= issue_cycle;
    end

    // operand-stage control (schedule cycle c)
    reg op_work, op_hidden, op_bias, op_first, op_last, op_occupancy;

    always @(posedge clk100) begin
        if (rst_clk100)
            op_work <= 1'b0;
        else
            op_work <= read_valid &&
                       (read_cycle <= LAYER1_LAST || read_cycle >= LAYER2_FIRST);
        op_hidden <= read_cycle >= LAYER2_FIRST;
        op_bias <= read_cycle == LAYER1_LAST || read_cycle == LAYER2_FIRST;
        op_first <= read_cycle == LAYER1_FIRST || read_cycle == LAYER2_FIRST;
        op_last <= read_cycle == LAYER1_LAST || read_cycle == LAYER2_LAST;
        op_occupancy <= read_cycle == OCCUPANCY_CYCLE;
    end

    // take the candidate in cycle -2, its inputs in cycle 0
    always @(posedge clk100) begin
        start_delayed <= start && !rst_clk100;
        take_inputs <= start_delayed && !rst_clk100;
        if (start) begin
            front_e <= e_in;
            front_page <= page_in;
        end
        if (take_inputs)
            x_shift <= x_in >> INPUT_BITS;
        else if (op_work && !op_hidden)
            x_shift <= x_shift >> INPUT_BITS;
    end

    // ------------------------------------------------------------------
    // Weight blocks and activation tables
    // ------------------------------------------------------------------

    // lanes 1..3 of block 2 are not used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3*WORD_BITS-1:0] weight_data;

    // Register the weights halfway between the block RAM row and the multiplier row, twelve
    // rows apart; keep stops synthesis from moving the register into the block RAM.
    (* keep *) reg [3*WORD_BITS-1:0] weight_halfway;

    always @(posedge clk100)
        weight_halfway <= weight_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [8:0]             layer3_read_address;
    wire [10:0]            act1_read_address;
    wire [10:0]            act2_read_address;
    wire [8:0]             act1_data;
    wire [8:0]             act2_data;

    weight_memory #(.INIT_FILE(W0_FILE)) weight_block_0 (
        .clk_sys(clk_sys),
        .write_sys(table_write_sys && write_table_sys == 3'd0),
        .write_address_sys({write_page_sys, write_word_sys[9:2]}),
        .write_lane_sys(write_word_sys[1:0]),
        .write_data_sys(table_data_sys),
        .clk100(clk100),
        .read_address(hidden_read_address),
        .read_data(weight_data[0*WORD_BITS +: WORD_BITS])
    );

    weight_memory #(.INIT_FILE(W1_FILE)) weight_block_1 (
        .clk_sys(clk_sys),
        .write_sys(table_write_sys && write_table_sys == 3'd1),
        .write_address_sys({write_page_sys, write_word_sys[9:2]}),
        .write_lane_sys(write_word_sys[1:0]),
        .write_data_sys(table_data_sys),
        .clk100(clk100),
        .read_address(hidden_read_address),
        .read_data(weight_data[1*WORD_BITS +: WORD_BITS])
    );

    weight_memory #(.INIT_FILE(W2_FILE)) weight_block_2 (
        .clk_sys(clk_sys),
        .write_sys(table_write_sys && write_table_sys == 3'd2),
        .write_address_sys({write_page_sys, write_word_sys[9:2]}),
        .write_lane_sys(write_word_sys[1:0]),
        .write_data_sys(table_data_sys),
        .clk100(clk100),
        .read_address(layer3_read_address),
        .read_data(weight_data[2*WORD_BITS +: WORD_BITS])
    );

    activation_table #(.INIT_FILE(ACT1_FILE)) act1_table (
        .clk_sys(clk_sys),
        .write_sys(table_write_sys && write_table_sys == TABLE_ACT1),
        .write_address_sys({write_page_sys, write_word_sys}),
        .write_data_sys(table_data_sys),
        .clk100(clk100),
        .read_address(act1_read_address),
        .read_data(act1_data)
    );

    activation_table #(.INIT_FILE(ACT2_FILE)) act2_table (
        .clk_sys(clk_sys),
        .write_sys(table_write_sys && write_table_sys == TABLE_ACT2),
        .write_address_sys({write_page_sys, write_word_sys}),
        .write_data_sys(table_data_sys),
        .clk100(clk100),
        .read_address(act2_read_address),
        .read_data(act2_data)
    );

    // ------------------------------------------------------------------
    // Layers 1 and 2 on multipliers 0..7
    // ------------------------------------------------------------------

    reg mul_work, mul_hidden, mul_first, mul_last;
    reg acc_work, acc_hidden, acc_first, acc_last;
    reg layer1_done, layer2_done;
    wire layer2_ending = acc_work && acc_last && acc_hidden;

    // control follows the operands
    always @(posedge clk100) begin
        if (rst_clk100) begin
            mul_work <= 1'b0;
            acc_work <= 1'b0;
            layer1_done <= 1'b0;
            layer2_done <= 1'b0;
        end else begin
            mul_work <= op_work;
            acc_work <= mul_work;
            layer1_done <= acc_work && acc_last && !acc_hidden;
            layer2_done <= layer2_ending;
        end
        mul_hidden <= op_hidden;
        mul_first <= op_first;
        mul_last <= op_last;
        acc_hidden <= mul_hidden;
        acc_first <= mul_first;
        acc_last <= mul_last;
    end

    // candidate context for the activations and layer 3
    reg [15:0] middle_e;
    reg        middle_page;
    reg [15:0] back_e;
    reg        back_page;

    always @(posedge clk100) begin
        if (layer1_done) begin
            middle_e <= front_e;
            middle_page <= front_page;
        end
        if (layer2_done) begin
            back_e <= middle_e;
            back_page <= middle_page;
        end
    end

    // activation addresses, one chain per table
    wire [HIDDEN*ADDRESS_BITS-1:0] act1_chain;
    wire [HIDDEN*ADDRESS_BITS-1:0] act2_chain;

    genvar m;
    generate
        for (m = 0; m < HIDDEN; m = m + 1) begin : hidden_multiplier
            reg signed [WEIGHT_BITS-1:0]      weight_operand;
            reg signed [PRODUCT_BITS-1:0]     product;
            reg signed [ACCUMULATOR_BITS-1:0] accumulator;
            reg [ADDRESS_BITS-1:0]            act1_entry;
            reg [ADDRESS_BITS-1:0]            act2_entry;
            wire signed [ACCUMULATOR_BITS-1:0] product_extended =
                {{(ACCUMULATOR_BITS-PRODUCT_BITS){product[PRODUCT_BITS-1]}}, product};
            wire [ADDRESS_BITS-1:0] act1_next;
            wire [ADDRESS_BITS-1:0] act2_next;

            // Give every multiplier its own operand register, placed beside it, instead of one
            // register driving the whole row. It is an area register because synthesis merges
            // plain registers with one input despite keep.
            reg signed [INPUT_BITS-1:0]  hidden_operand_next;
            wire signed [INPUT_BITS-1:0] hidden_operand;

            // select input, occupancy, hidden value or bias
            always @* begin
                if (op_bias)
                    hidden_operand_next = BIAS_INPUT;
                else if (op_hidden)
                    hidden_operand_next = {act1_data[8], act1_data};
                else if (take_inputs)
                    hidden_operand_next = x_in[INPUT_BITS-1:0];
                else if (op_occupancy)
                    hidden_operand_next = x12_in;
                else
                    hidden_operand_next = x_shift[INPUT_BITS-1:0];
            end

            area_register #(
                .WIDTH(INPUT_BITS)
            ) operand_register (
                .clk(clk100),
                .d(hidden_operand_next),
                .q(hidden_operand)
            );

            // new weight every cycle
            always @(posedge clk100) begin
                weight_operand <= weight_halfway[(m / 4) * WORD_BITS + (m % 4) * WEIGHT_BITS +: WEIGHT_BITS];
                product <= weight_operand * hidden_operand;
                if (acc_work)
                    accumulator <= acc_first ? product_extended : accumulator + product_extended;
            end

            // last entry of each chain refills with zero
            if (m == HIDDEN - 1) begin : chain_end
                assign act1_next = {ADDRESS_BITS{1'b0}};
                assign act2_next = {ADDRESS_BITS{1'b0}};
            end else begin : chain_link
                assign act1_next = act1_chain[(m + 1) * ADDRESS_BITS +: ADDRESS_BITS];
                assign act2_next = act2_chain[(m + 1) * ADDRESS_BITS +: ADDRESS_BITS];
            end

            // load addresses when a layer ends, then shift towards the head
            always @(posedge clk100) begin
                act1_entry <= layer1_done ? table_index(accumulator) : act1_next;
                act2_entry <= layer2_done ? table_index(accumulator) : act2_next;
            end

            assign act1_chain[m * ADDRESS_BITS +: ADDRESS_BITS] = act1_entry;
            assign act2_chain[m * ADDRESS_BITS +: ADDRESS_BITS] = act2_entry;
        end
    endgenerate

    assign act1_read_address = {middle_page, act1_chain[0 +: ADDRESS_BITS]};
    assign act2_read_address = {back_page, act2_chain[0 +: ADDRESS_BITS]};

    // ------------------------------------------------------------------
    // Layer 3 on multiplier 8
    // ------------------------------------------------------------------

    reg       layer3_busy;
    reg [3:0] layer3_step;

    always @(posedge clk100) begin
        if (rst_clk100)
            layer3_busy <= 1'b0;
        else if (layer2_done)
            layer3_busy <= 1'b1;
        else if (layer3_step == LAYER3_LAST_STEP)
            layer3_busy <= 1'b0;
        if (layer2_done)
            layer3_step <= 4'd0;
        else if (layer3_busy)
            layer3_step <= layer3_step + 4'd1;
    end

    // layer 3 weights are read one cycle ahead of the step, from the cycle before layer2_done
    reg       layer3_read_busy;
    reg [3:0] layer3_read_step;
    reg       layer3_read_page;

    always @(posedge clk100) begin
        if (rst_clk100)
            layer3_read_busy <= 1'b0;
        else if (layer2_ending)
            layer3_read_busy <= 1'b1;
        else if (layer3_read_step == LAYER3_LAST_STEP)
            layer3_read_busy <= 1'b0;
        if (layer2_ending) begin
            layer3_read_step <= 4'd0;
            layer3_read_page <= middle_page;
        end else if (layer3_read_busy) begin
            layer3_read_step <= layer3_read_step + 4'd1;
        end
    end

    assign layer3_read_address = {layer3_read_page, 4'b0000, layer3_read_step};

    reg       layer3_op_work;
    reg [3:0] layer3_op_step;
    reg signed [INPUT_BITS-1:0]       layer3_operand;
    reg signed [WEIGHT_BITS-1:0]      layer3_weight;
    reg signed [PRODUCT_BITS-1:0]     layer3_product;
    reg signed [ACCUMULATOR_BITS-1:0] layer3_accumulator;
    reg layer3_mul_work, layer3_mul_first, layer3_mul_last;
    reg layer3_acc_work, layer3_acc_first, layer3_acc_last;
    reg layer3_done;

    wire signed [ACCUMULATOR_BITS-1:0] layer3_product_extended =
        {{(ACCUMULATOR_BITS-PRODUCT_BITS){layer3_product[PRODUCT_BITS-1]}}, layer3_product};

    always @(posedge clk100) begin
        if (rst_clk100) begin
            layer3_op_work <= 1'b0;
            layer3_mul_work <= 1'b0;
            layer3_acc_work <= 1'b0;
            layer3_done <= 1'b0;
        end else begin
            layer3_op_work <= layer3_busy;
            layer3_mul_work <= layer3_op_work;
            layer3_acc_work <= layer3_mul_work;
            layer3_done <= layer3_acc_work && layer3_acc_last;
        end
        layer3_op_step <= layer3_step;
        layer3_mul_first <= layer3_op_step == 4'd0;
        layer3_mul_last <= layer3_op_step == LAYER3_LAST_STEP;
        layer3_acc_first <= layer3_mul_first;
        layer3_acc_last <= layer3_mul_last;
    end

    // h2[k], then the bias
    always @(posedge clk100) begin
        layer3_weight <= weight_halfway[2 * WORD_BITS +: WEIGHT_BITS];
        if (layer3_op_step == LAYER3_LAST_STEP)
            layer3_operand <= BIAS_INPUT;
        else
            layer3_operand <= {act2_data[8], act2_data};
        layer3_product <= layer3_weight * layer3_operand;
        if (layer3_acc_work)
            layer3_accumulator <= layer3_acc_first ? layer3_product_extended
                                                   : layer3_accumulator + layer3_product_extended;
    end

    // ------------------------------------------------------------------
    // Outputs, aligned with the fitter
    // ------------------------------------------------------------------

    reg [7:0]              score_held;
    reg [15:0]             e_held;
    reg [OUTPUT_DELAY-1:0] output_delay;
    reg [1:0]              hold_count;

    always @(posedge clk100) begin
        if (rst_clk100)
            output_delay <= {OUTPUT_DELAY{1'b0}};
        else
            output_delay <= {output_delay[OUTPUT_DELAY-2:0], layer3_done};
        if (layer3_done) begin
            score_held <= score_of(layer3_accumulator);
            e_held <= back_e;
        end
    end

    always @(posedge clk100) begin
        if (rst_clk100) begin
            valid_out <= 1'b0;
        end else if (output_delay[OUTPUT_DELAY-1]) begin
            valid_out <= 1'b1;
            hold_count <= OUTPUT_HOLD_LAST;
        end else if (valid_out) begin
            valid_out <= hold_count != 2'd0;
            hold_count <= hold_count - 2'd1;
        end
        if (output_delay[OUTPUT_DELAY-1]) begin
            score <= score_held;
            e_out <= e_held;
        end
    end

endmodule
`default_nettype wire
