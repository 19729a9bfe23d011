// Event FIFO into clk_sys
`default_nettype none

module event_fifo #(
    parameter integer ADDRESS_BITS = 12,             // fixed by prim_dp16kd
    parameter integer DESCRIPTOR_ADDRESS_BITS = 5
) (
    // writer (clk125)
    input  wire                             clk125,
    input  wire                             rst_clk125,
    output reg                              writer_reset,
    input  wire                             write,
    input  wire [31:0]                      write_data,
    input  wire                             commit,
    input  wire [9:0]                       commit_length,
    input  wire                             count_taken,
    input  wire                             count_full,
    output reg  [ADDRESS_BITS:0]            read_pointer_clk125,
    output reg  [DESCRIPTOR_ADDRESS_BITS:0] descriptor_read_clk125,

    // reader (clk_sys)
    input  wire                             clk_sys,
    input  wire                             rst_sys,
    input  wire                             stop_sys,
    output wire                             event_valid,
    output wire [31:0]                      event_data,
    output wire                             event_last,
    output reg  [9:0]                       event_words,
    input  wire                             event_ready,
    output reg  [31:0]                      accepts_seen_sys,
    output reg  [31:0]                      events_built_sys,
    output reg  [31:0]                      dropped_full_sys,
    output reg  [31:0]                      dropped_partial_sys
);

    localparam integer POINTER_BITS = ADDRESS_BITS + 1;
    localparam integer DESCRIPTOR_BITS = DESCRIPTOR_ADDRESS_BITS + 1;
    localparam integer COUNT_BITS = 16;
    localparam integer BUFFER_DEPTH = 8;

    localparam [1:0] READ_RUN = 2'd0;
    localparam [1:0] READ_DRAIN = 2'd1;
    localparam [1:0] READ_WAIT = 2'd2;
    localparam [1:0] READ_RESET = 2'd3;

    function [31:0] saturating_add;
        input [31:0] a;
        input [31:0] b;
        reg   [32:0] sum;
        begin
            sum = {1'b0, a} + {1'b0, b};
            saturating_add = sum[32] ? 32'hFFFFFFFF : sum[31:0];
        end
    endfunction

    // Give every bit its own XOR tree, so the conversion is two LUT levels deep, not a chain
    function [COUNT_BITS-1:0] gray_to_binary;
        input [COUNT_BITS-1:0] gray;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < COUNT_BITS; bit_index = bit_index + 1)
                gray_to_binary[bit_index] = ^(gray >> bit_index);
        end
    endfunction

    reg [11:0] descriptor_memory [0:(1<<DESCRIPTOR_ADDRESS_BITS)-1];

    // Writer reset follows the reader
    // The writer leaves reset only while the reader runs, so its pointers never move back while
    // the reader is looking at them.
    reg  running_sys;
    (* async_reg = "true" *) reg running_meta_clk125;
    (* async_reg = "true" *) reg running_sync_clk125;
    reg  reset_request_clk125;

    initial begin
        running_meta_clk125 = 1'b0;
        running_sync_clk125 = 1'b0;
        reset_request_clk125 = 1'b1;
        writer_reset = 1'b1;
    end

    always @(posedge clk125) begin
        running_meta_clk125 <= running_sys;
        running_sync_clk125 <= running_meta_clk125;
        reset_request_clk125 <= rst_clk125;
        writer_reset <= reset_request_clk125 || !running_sync_clk125;
    end

    // Write side
    reg [POINTER_BITS-1:0]    write_pointer;
    reg [DESCRIPTOR_BITS-1:0] descriptor_write;
    reg [DESCRIPTOR_BITS-1:0] descriptor_write_gray;
    reg [COUNT_BITS-1:0]      taken_count;
    reg [COUNT_BITS-1:0]      taken_gray;
    reg [COUNT_BITS-1:0]      full_count;
    reg [COUNT_BITS-1:0]      full_gray;

    wire [DESCRIPTOR_BITS-1:0] descriptor_write_next = descriptor_write + 1'b1;
    wire [COUNT_BITS-1:0]      taken_next = taken_count + 1'b1;
    wire [COUNT_BITS-1:0]      full_next = full_count + 1'b1;

    // Store each length with its zero and one flags, so the reader compares nothing
    always @(posedge clk125) begin
        if (commit)
            descriptor_memory[descriptor_write[DESCRIPTOR_ADDRESS_BITS-1:0]] <=
                {commit_length[9:1] != 9'd0, commit_length != 10'd0, commit_length};
    end

    always @(posedge clk125) begin
        if (writer_reset) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            descriptor_write <= {DESCRIPTOR_BITS{1'b0}};
            descriptor_write_gray <= {DESCRIPTOR_BITS{1'b0}};
            taken_count <= {COUNT_BITS{1'b0}};
            taken_gray <= {COUNT_BITS{1'b0}};
            full_count <= {COUNT_BITS{1'b0}};
            full_gray <= {COUNT_BITS{1'b0}};
        end else begin
            if (write)
                write_pointer <= write_pointer + 1'b1;
            if (commit) begin
                descriptor_write <= descriptor_write_next;
                descriptor_write_gray <= descriptor_write_next ^ (descriptor_write_next >> 1);
            end
            if (count_taken) begin
                taken_count <= taken_next;
                taken_gray <= taken_next ^ (taken_next >> 1);
            end
            if (count_full) begin
                full_count <= full_next;
                full_gray <= full_next ^ (full_next >> 1);
            end
        end
    end

    // Reader pointers into clk125
    reg [POINTER_BITS-1:0]    read_pointer_gray;
    reg [DESCRIPTOR_BITS-1:0] descriptor_read_gray;
    (* async_reg = "true" *) reg [POINTER_BITS-1:0]    read_gray_meta_clk125;
    (* async_reg = "true" *) reg [POINTER_BITS-1:0]    read_gray_sync_clk125;
    (* async_reg = "true" *) reg [DESCRIPTOR_BITS-1:0] descriptor_gray_meta_clk125;
    (* async_reg = "true" *) reg [DESCRIPTOR_BITS-1:0] descriptor_gray_sync_clk125;

    integer index125;
    always @(posedge clk125) begin
        if (writer_reset) begin
            read_gray_meta_clk125 <= {POINTER_BITS{1'b0}};
            read_gray_sync_clk125 <= {POINTER_BITS{1'b0}};
            descriptor_gray_meta_clk125 <= {DESCRIPTOR_BITS{1'b0}};
            descriptor_gray_sync_clk125 <= {DESCRIPTOR_BITS{1'b0}};
            read_pointer_clk125 <= {POINTER_BITS{1'b0}};
            descriptor_read_clk125 <= {DESCRIPTOR_BITS{1'b0}};
        end else begin
            read_gray_meta_clk125 <= read_pointer_gray;
            read_gray_sync_clk125 <= read_gray_meta_clk125;
            descriptor_gray_meta_clk125 <= descriptor_read_gray;
            descriptor_gray_sync_clk125 <= descriptor_gray_meta_clk125;
            read_pointer_clk125[POINTER_BITS-1] <= read_gray_sync_clk125[POINTER_BITS-1];
            for (index125 = POINTER_BITS - 2; index125 >= 0; index125 = index125 - 1)
                read_pointer_clk125[index125] <= ^(read_gray_sync_clk125 >> index125);
            descriptor_read_clk125[DESCRIPTOR_BITS-1] <= descriptor_gray_sync_clk125[DESCRIPTOR_BITS-1];
            for (index125 = DESCRIPTOR_BITS - 2; index125 >= 0; index125 = index125 - 1)
                descriptor_read_clk125[index125] <= ^(descriptor_gray_sync_clk125 >> index125);
        end
    end

    // Writer state into clk_sys
    (* async_reg = "true" *) reg writer_reset_meta_sys;
    (* async_reg = "true" *) reg writer_reset_sync_sys;
    (* async_reg = "true" *) reg [DESCRIPTOR_BITS-1:0] descriptor_gray_meta_sys;
    (* async_reg = "true" *) reg [DESCRIPTOR_BITS-1:0] descriptor_gray_sync_sys;
    (* async_reg = "true" *) reg [COUNT_BITS-1:0] taken_gray_meta_sys;
    (* async_reg = "true" *) reg [COUNT_BITS-1:0] taken_gray_sync_sys;
    (* async_reg = "true" *) reg [COUNT_BITS-1:0] full_gray_meta_sys;
    (* async_reg = "true" *) reg [COUNT_BITS-1:0] full_gray_sync_sys;

    reg [1:0] state;
    reg [1:0] settle;

    initial begin
        writer_reset_meta_sys = 1'b0;
        writer_reset_sync_sys = 1'b0;
    end
    wire      reading = (state == READ_RUN) || (state == READ_DRAIN);

    // Synchronisers freeze once the reader stops, so the writer's reset is never seen as a count
    always @(posedge clk_sys) begin
        writer_reset_meta_sys <= writer_reset;
        writer_reset_sync_sys <= writer_reset_meta_sys;
        if (rst_sys || state == READ_RESET) begin
            descriptor_gray_meta_sys <= {DESCRIPTOR_BITS{1'b0}};
            descriptor_gray_sync_sys <= {DESCRIPTOR_BITS{1'b0}};
            taken_gray_meta_sys <= {COUNT_BITS{1'b0}};
            taken_gray_sync_sys <= {COUNT_BITS{1'b0}};
            full_gray_meta_sys <= {COUNT_BITS{1'b0}};
            full_gray_sync_sys <= {COUNT_BITS{1'b0}};
        end else if (state == READ_RUN && !stop_sys) begin
            descriptor_gray_meta_sys <= descriptor_write_gray;
            descriptor_gray_sync_sys <= descriptor_gray_meta_sys;
            taken_gray_meta_sys <= taken_gray;
            taken_gray_sync_sys <= taken_gray_meta_sys;
            full_gray_meta_sys <= full_gray;
            full_gray_sync_sys <= full_gray_meta_sys;
        end
    end

    // Counters
    reg        push;
    reg [31:0] stage2_word;
    reg        stage2_number, stage2_flags;
    reg [COUNT_BITS-1:0] taken_binary, taken_last, taken_delta;
    reg [COUNT_BITS-1:0] full_binary, full_last, full_delta;
    reg [31:0] taken_episode, full_episode, built_episode;
    reg [31:0] open_episode, lost_episode;
    reg [31:0] number_base;
    reg [31:0] expected_stored;
    reg        first_flag;
    reg        start_event;

    always @(posedge clk_sys) begin
        if (rst_sys || state == READ_RESET) begin
            taken_binary <= {COUNT_BITS{1'b0}};
            taken_last <= {COUNT_BITS{1'b0}};
            taken_delta <= {COUNT_BITS{1'b0}};
            full_binary <= {COUNT_BITS{1'b0}};
            full_last <= {COUNT_BITS{1'b0}};
            full_delta <= {COUNT_BITS{1'b0}};
        end else begin
            taken_binary <= gray_to_binary(taken_gray_sync_sys);
            taken_delta <= taken_binary - taken_last;
            taken_last <= taken_binary;
            full_binary <= gray_to_binary(full_gray_sync_sys);
            full_delta <= full_binary - full_last;
            full_last <= full_binary;
        end
    end

    // Lost accepts of the episode, settled while the reader waits for the writer's reset
    always @(posedge clk_sys) begin
        open_episode <= taken_episode - full_episode;
        lost_episode <= open_episode - built_episode;
    end

    always @(posedge clk_sys) begin
        if (rst_sys) begin
            accepts_seen_sys <= 32'd0;
            events_built_sys <= 32'd0;
            dropped_full_sys <= 32'd0;
            dropped_partial_sys <= 32'd0;
            taken_episode <= 32'd0;
            full_episode <= 32'd0;
            built_episode <= 32'd0;
            number_base <= 32'd0;
            expected_stored <= 32'd0;
        end else if (state == READ_WAIT && writer_reset_sync_sys && settle == 2'd3) begin
            // close the episode: what was taken and neither built nor dropped was partial
            dropped_partial_sys <= saturating_add(dropped_partial_sys, lost_episode);
            number_base <= number_base + taken_episode;
            expected_stored <= expected_stored - taken_episode;
            taken_episode <= 32'd0;
            full_episode <= 32'd0;
            built_episode <= 32'd0;
        end else begin
            accepts_seen_sys <= saturating_add(accepts_seen_sys, {16'd0, taken_delta});
            dropped_full_sys <= saturating_add(dropped_full_sys, {16'd0, full_delta});
            taken_episode <= taken_episode + {16'd0, taken_delta};
            full_episode <= full_episode + {16'd0, full_delta};
            if (push && stage2_number)
                expected_stored <= stage2_word + 32'd1;
            if (start_event) begin
                events_built_sys <= saturating_add(events_built_sys, 32'd1);
                built_episode <= built_episode + 32'd1;
            end
        end
    end

    // Reader state: run, drain what is whole, wait for the writer's reset, reset
    reg in_event;
    reg [DESCRIPTOR_BITS-1:0] descriptor_read;

    // Read the head descriptor a cycle ahead. It is settled before it is taken, because a take
    // needs the last event gone and a new descriptor is seen two clk_sys cycles after its write.
    reg [9:0] descriptor_head;
    reg       head_nonzero;
    reg       head_above_one;

    always @(posedge clk_sys)
        {head_above_one, head_nonzero, descriptor_head} <=
            descriptor_memory[descriptor_read[DESCRIPTOR_ADDRESS_BITS-1:0]];
    wire descriptor_available = reading && (descriptor_read_gray != descriptor_gray_sync_sys);

    always @(posedge clk_sys) begin
        if (rst_sys) begin
            state <= READ_WAIT;
            settle <= 2'd0;
        end else begin
            case (state)
                READ_RUN:
                    if (stop_sys)
                        state <= READ_DRAIN;
                READ_DRAIN:
                    if (!in_event && !descriptor_available && !start_event) begin
                        state <= READ_WAIT;
                        settle <= 2'd0;
                    end
                READ_WAIT: begin
                    if (settle != 2'd3)
                        settle <= settle + 2'd1;
                    else if (writer_reset_sync_sys)
                        state <= READ_RESET;
                end
                default:
                    if (!stop_sys)
                        state <= READ_RUN;
            endcase
        end
        running_sys <= !rst_sys && state == READ_RUN;
    end

    // Fetch from the FIFO memory
    reg [POINTER_BITS-1:0] read_pointer;
    reg [9:0]  fetch_remaining;
    reg        remaining_nonzero;
    reg        remaining_above_one;
    reg        descriptor_waiting;
    reg [9:0]  fetch_index;
    reg [9:0]  event_length;
    reg [3:0]  credits;
    reg        stage1_valid, stage1b_valid, stage2_valid;
    reg [9:0]  stage1_index, stage1b_index;
    reg        stage1_last, stage1b_last, stage2_last;
    wire [31:0] stage1b_word;
    reg        gap_flag;

    reg  fetch;
    wire [POINTER_BITS-1:0] read_pointer_next = read_pointer + 1'b1;
    wire [DESCRIPTOR_BITS-1:0] descriptor_read_next = descriptor_read + 1'b1;

    // Output buffer
    reg [32:0] buffer [0:BUFFER_DEPTH-1];
    reg [2:0]  buffer_write;
    reg [2:0]  buffer_read;
    reg [3:0]  buffer_count;
    reg        buffer_filled;
    wire       pop = buffer_filled && event_ready;
    always @(*) push = stage2_valid;

    assign event_valid = buffer_filled;

    // Form the next counts both ways, so that the late ready only picks one
    wire [3:0] count_kept = buffer_count + {3'd0, push};
    wire [3:0] count_popped = count_kept - 4'd1;
    wire       filled_kept = push || buffer_count != 4'd0;
    wire       filled_popped = push || buffer_count[3:1] != 3'd0;
    wire [3:0] credits_kept = credits - {3'd0, fetch};
    wire [3:0] credits_popped = credits_kept + 4'd1;

    // Decide the next fetch a cycle ahead, so the block RAM enables come from a register. The
    // count of words left and the head descriptor carry their own zero and one flags, and the
    // count reaches zero only after the last word of the event, so in_event need not be tested.
    // A descriptor is taken a cycle after it is seen. The cycle after a take is blocked by
    // start_event, so the late flag never takes one twice.
    wire take = reading && !in_event && !start_event && descriptor_waiting;
    wire words_left = take ? head_nonzero
                    : fetch ? remaining_above_one
                    : remaining_nonzero;
    wire credit_left = pop || credits_kept != 4'd0;
    assign {event_last, event_data} = buffer[buffer_read];

    always @(posedge clk_sys) begin
        start_event <= 1'b0;
        if (rst_sys || state == READ_RESET) begin
            in_event <= 1'b0;
            read_pointer <= {POINTER_BITS{1'b0}};
            read_pointer_gray <= {POINTER_BITS{1'b0}};
            descriptor_read <= {DESCRIPTOR_BITS{1'b0}};
            descriptor_read_gray <= {DESCRIPTOR_BITS{1'b0}};
            fetch_remaining <= 10'd0;
            remaining_nonzero <= 1'b0;
            remaining_above_one <= 1'b0;
            descriptor_waiting <= 1'b0;
            fetch <= 1'b0;
            credits <= 4'd8;
            stage1_valid <= 1'b0;
            stage1b_valid <= 1'b0;
            stage2_valid <= 1'b0;
            buffer_write <= 3'd0;
            buffer_read <= 3'd0;
            buffer_count <= 4'd0;
            buffer_filled <= 1'b0;
            if (rst_sys)
                first_flag <= 1'b0;
            else
                first_flag <= 1'b1;
            if (rst_sys)
                event_words <= 10'd0;
        end else begin
            descriptor_waiting <= (descriptor_read_gray != descriptor_gray_sync_sys);

            // take the next whole event
            if (take) begin
                in_event <= 1'b1;
                start_event <= 1'b1;
                event_length <= descriptor_head;
                event_words <= descriptor_head;
                fetch_remaining <= descriptor_head;
                remaining_nonzero <= head_nonzero;
                remaining_above_one <= head_above_one;
                fetch_index <= 10'd0;
                descriptor_read <= descriptor_read_next;
                descriptor_read_gray <= descriptor_read_next ^ (descriptor_read_next >> 1);
            end

            // fetch
            fetch <= words_left && credit_left;
            if (fetch) begin
                read_pointer <= read_pointer_next;
                read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
                fetch_remaining <= fetch_remaining - 10'd1;
                remaining_nonzero <= remaining_above_one;
                remaining_above_one <= remaining_above_one && fetch_remaining != 10'd2;
                fetch_index <= fetch_index + 10'd1;
            end
            stage1_valid <= fetch;
            stage1_index <= fetch_index;
            stage1_last <= fetch_index == event_length - 10'd1;
            // the block's output register is the second stage
            stage1b_valid <= stage1_valid;
            stage1b_index <= stage1_index;
            stage1b_last <= stage1_last;
            stage2_valid <= stage1b_valid;
            // word-index flags a stage ahead of the buffer write
            stage2_number <= stage1b_index == 10'd1;
            stage2_flags <= stage1b_index == 10'd3;
            stage2_last <= stage1b_last;
            stage2_word <= stage1b_word;

            credits <= pop ? credits_popped : credits_kept;

            // number and flags
            if (push) begin
                if (stage2_number) begin
                    buffer[buffer_write] <= {stage2_last, stage2_word + number_base};
                    gap_flag <= stage2_word != expected_stored;
                end else if (stage2_flags) begin
                    buffer[buffer_write] <= {stage2_last, stage2_word[31:3], first_flag,
                                             stage2_word[1], gap_flag};
                    first_flag <= 1'b0;
                end else begin
                    buffer[buffer_write] <= {stage2_last, stage2_word};
                end
                buffer_write <= buffer_write + 3'd1;
            end
            if (pop)
                buffer_read <= buffer_read + 3'd1;
            buffer_count <= pop ? count_popped : count_kept;
            buffer_filled <= pop ? filled_popped : filled_kept;
            if (pop && event_last)
                in_event <= 1'b0;
        end
    end

    // Event memory, eight blocks of 4096 x 4 with their output registers
    genvar block;
    generate
        for (block = 0; block < 8; block = block + 1) begin : event_memory
            prim_dp16kd ram (
                .write_clock(clk125),
                .write_enable(write),
                .write_address(write_pointer[11:0]),
                .write_data(write_data[4*block +: 4]),
                .read_clock(clk_sys),
                .read_enable(fetch),
                .read_address(read_pointer[11:0]),
                .read_data(stage1b_word[4*block +: 4])
            );
        end
    endgenerate

endmodule

`default_nettype wire
