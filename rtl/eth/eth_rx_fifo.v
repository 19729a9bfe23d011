// Receive frame FIFO
`default_nettype none

module eth_rx_fifo (
    // write side
    input  wire       clk_rx,
    input  wire       reset_clk_rx,
    input  wire       write,
    input  wire [7:0] write_data,
    input  wire       commit,
    input  wire       discard,
    output reg  [3:0] overflow_count_gray,

    // read side
    input  wire       clk_sys,
    input  wire       reset_reader,
    input  wire       freeze,
    output wire       drained,
    output reg        byte_valid,
    output reg  [7:0] byte_data,
    output reg        byte_last
);

    localparam integer ADDRESS_BITS = 11;
    localparam integer POINTER_BITS = ADDRESS_BITS + 1;
    localparam integer FRAME_BITS = 5;

    function [POINTER_BITS-1:0] to_gray;
        input [POINTER_BITS-1:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    function [POINTER_BITS-1:0] from_gray;
        input [POINTER_BITS-1:0] value;
        integer i;
        begin
            from_gray[POINTER_BITS-1] = value[POINTER_BITS-1];
            for (i = POINTER_BITS - 2; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ value[i];
        end
    endfunction

    function [FRAME_BITS:0] to_gray_frame;
        input [FRAME_BITS:0] value;
        to_gray_frame = value ^ (value >> 1);
    endfunction

    function [FRAME_BITS:0] from_gray_frame;
        input [FRAME_BITS:0] value;
        integer i;
        begin
            from_gray_frame[FRAME_BITS] = value[FRAME_BITS];
            for (i = FRAME_BITS - 1; i >= 0; i = i - 1)
                from_gray_frame[i] = from_gray_frame[i + 1] ^ value[i];
        end
    endfunction

    // Bytes in block RAM, frame lengths in distributed RAM
    reg [7:0]              memory [0:(1 << ADDRESS_BITS) - 1];
    reg [POINTER_BITS-1:0] lengths [0:(1 << FRAME_BITS) - 1];

    // Read pointers, also seen by the write side
    reg [POINTER_BITS-1:0] read_pointer;
    reg [POINTER_BITS-1:0] read_gray;
    reg [FRAME_BITS:0]     frame_read;
    reg [FRAME_BITS:0]     frame_read_gray;

    // Write side
    reg [POINTER_BITS-1:0] write_pointer;
    reg [POINTER_BITS-1:0] committed_pointer;
    reg [POINTER_BITS-1:0] read_gray_meta;
    reg [POINTER_BITS-1:0] read_gray_sync;
    reg [POINTER_BITS-1:0] read_pointer_sync;
    reg [FRAME_BITS:0]     frame_write;
    reg [FRAME_BITS:0]     frame_write_gray;
    reg [FRAME_BITS:0]     frame_read_gray_meta;
    reg [FRAME_BITS:0]     frame_read_gray_sync;
    reg [FRAME_BITS:0]     frame_read_sync;
    reg                    overflowed;
    reg [3:0]              overflow_count;

    // Full is registered one write early, and the last byte of a frame is written with its commit
    // after a gap cycle, so two bytes of the memory stay unused: a frame fits when it and the
    // bytes waiting come to at most 2,046
    reg  full;
    wire [POINTER_BITS-1:0] fill = write_pointer - read_pointer_sync;
    wire frames_full = (frame_write[FRAME_BITS] != frame_read_sync[FRAME_BITS])
                       && (frame_write[FRAME_BITS-1:0] == frame_read_sync[FRAME_BITS-1:0]);
    wire write_accept = write && !full;
    wire [POINTER_BITS-1:0] write_pointer_next = write_pointer + 1'b1;
    wire [POINTER_BITS-1:0] frame_length = write_pointer_next - committed_pointer;
    wire [FRAME_BITS:0] frame_write_next = frame_write + 1'b1;
    wire [3:0] overflow_count_next = overflow_count + 1'b1;
    wire commit_good = commit && !overflowed && !full && !frames_full;

    always @(posedge clk_rx) begin
        if (write_accept)
            memory[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
        if (commit_good)
            lengths[frame_write[FRAME_BITS-1:0]] <= frame_length;
    end

    always @(posedge clk_rx) begin
        if (reset_clk_rx) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            committed_pointer <= {POINTER_BITS{1'b0}};
            read_gray_meta <= {POINTER_BITS{1'b0}};
            read_gray_sync <= {POINTER_BITS{1'b0}};
            read_pointer_sync <= {POINTER_BITS{1'b0}};
            full <= 1'b0;
            frame_write <= {(FRAME_BITS + 1){1'b0}};
            frame_write_gray <= {(FRAME_BITS + 1){1'b0}};
            frame_read_gray_meta <= {(FRAME_BITS + 1){1'b0}};
            frame_read_gray_sync <= {(FRAME_BITS + 1){1'b0}};
            frame_read_sync <= {(FRAME_BITS + 1){1'b0}};
            overflowed <= 1'b0;
            overflow_count <= 4'd0;
            overflow_count_gray <= 4'd0;
        end else begin
            read_gray_meta <= read_gray;
            read_gray_sync <= read_gray_meta;
            read_pointer_sync <= from_gray(read_gray_sync);
            full <= (fill >= (1 << ADDRESS_BITS) - 2);
            frame_read_gray_meta <= frame_read_gray;
            frame_read_gray_sync <= frame_read_gray_meta;
            frame_read_sync <= from_gray_frame(frame_read_gray_sync);

            if (write_accept)
                write_pointer <= write_pointer_next;
            if (write && full)
                overflowed <= 1'b1;

            // Publish a whole frame, or roll it back
            if (commit_good) begin
                committed_pointer <= write_pointer_next;
                frame_write <= frame_write_next;
                frame_write_gray <= to_gray_frame(frame_write_next);
            end else if (commit) begin
                write_pointer <= committed_pointer;
                overflow_count <= overflow_count_next;
                overflow_count_gray <= overflow_count_next ^ (overflow_count_next >> 1);
            end else if (discard) begin
                write_pointer <= committed_pointer;
            end
            if (commit || discard)
                overflowed <= 1'b0;
        end
    end

    // Read side
    reg [FRAME_BITS:0]     frame_write_gray_meta;
    reg [FRAME_BITS:0]     frame_write_gray_sync;
    reg [FRAME_BITS:0]     frame_limit_gray;
    reg [POINTER_BITS-1:0] remaining;
    reg                    reading;
    reg [7:0]              read_word;
    reg                    read_word_valid;
    reg                    read_word_last;

    wire frame_available = (frame_read_gray != frame_limit_gray);
    wire [POINTER_BITS-1:0] length_next = lengths[frame_read[FRAME_BITS-1:0]];
    wire [POINTER_BITS-1:0] read_pointer_next = read_pointer + 1'b1;
    wire [FRAME_BITS:0] frame_read_next = frame_read + 1'b1;

    assign drained = !frame_available && !reading && !read_word_valid && !byte_valid;

    // Leave the byte out of the reader reset, which is wide and late. The flags qualify it.
    always @(posedge clk_sys) begin
        if (reading)
            read_word <= memory[read_pointer[ADDRESS_BITS-1:0]];
        byte_data <= read_word;
    end

    always @(posedge clk_sys) begin
        if (reset_reader) begin
            read_pointer <= {POINTER_BITS{1'b0}};
            read_gray <= {POINTER_BITS{1'b0}};
            frame_read <= {(FRAME_BITS + 1){1'b0}};
            frame_read_gray <= {(FRAME_BITS + 1){1'b0}};
            frame_write_gray_meta <= {(FRAME_BITS + 1){1'b0}};
            frame_write_gray_sync <= {(FRAME_BITS + 1){1'b0}};
            frame_limit_gray <= {(FRAME_BITS + 1){1'b0}};
            remaining <= {POINTER_BITS{1'b0}};
            reading <= 1'b0;
            read_word_valid <= 1'b0;
            read_word_last <= 1'b0;
            byte_valid <= 1'b0;
            byte_last <= 1'b0;
        end else begin
            frame_write_gray_meta <= frame_write_gray;
            frame_write_gray_sync <= frame_write_gray_meta;

            // Stop at the frames committed so far while frozen
            if (!freeze)
                frame_limit_gray <= frame_write_gray_sync;

            // Take the next frame length, then read its bytes. The flag follows the count, so the
            // drained test in the receive monitor sees no wide compare.
            if (reading) begin
                remaining <= remaining - 1'b1;
                reading <= (remaining != {{(POINTER_BITS - 1){1'b0}}, 1'b1});
                read_pointer <= read_pointer_next;
                read_gray <= to_gray(read_pointer_next);
            end else if (frame_available) begin
                remaining <= length_next;
                reading <= (length_next != {POINTER_BITS{1'b0}});
                frame_read <= frame_read_next;
                frame_read_gray <= to_gray_frame(frame_read_next);
            end

            read_word_valid <= reading;
            read_word_last <= reading && (remaining == {{(POINTER_BITS - 1){1'b0}}, 1'b1});
            byte_valid <= read_word_valid;
            byte_last <= read_word_last;
        end
    end

endmodule

`default_nettype wire
