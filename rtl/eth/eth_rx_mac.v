// Receive MAC
`default_nettype none

module eth_rx_mac (
    input  wire       clk_rx,
    input  wire       reset_clk_rx,
    input  wire       rx_valid,
    input  wire       rx_error,
    input  wire [7:0] rx_byte,

    // frame store
    output reg        fifo_write,
    output reg  [7:0] fifo_write_data,
    output reg        fifo_commit,
    output reg        fifo_discard,

    // status
    output reg        in_frame,
    output reg  [3:0] bad_count_gray,
    output reg  [3:0] runt_count_gray
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] PREAMBLE = 3'd1;
    localparam [2:0] DATA = 3'd2;
    localparam [2:0] JUDGE = 3'd3;
    localparam [2:0] DROP = 3'd4;

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;
    localparam [7:0] PREAMBLE_BYTE = 8'h55;
    localparam [7:0] SFD_BYTE = 8'hD5;

    function [31:0] crc_next;
        input [31:0] crc;
        input [7:0] data;
        integer i;
        reg [31:0] value;
        begin
            value = crc;
            for (i = 0; i < 8; i = i + 1)
                value = (value[0] ^ data[i]) ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
            crc_next = value;
        end
    endfunction

    reg [2:0]  state;
    reg        crc_good;
    reg [31:0] crc;
    reg [6:0]  length;
    reg        error_seen;
    reg [7:0]  held_byte;
    reg        held_valid;
    reg [3:0]  bad_count;
    reg [3:0]  runt_count;

    wire [3:0] bad_count_next = bad_count + 1'b1;
    wire [3:0] runt_count_next = runt_count + 1'b1;
    wire       frame_runt = !length[6];
    wire       frame_bad = error_seen || !crc_good;

    always @(posedge clk_rx) begin
        if (reset_clk_rx) begin
            state <= IDLE;
            crc_good <= 1'b0;
            crc <= 32'hFFFFFFFF;
            length <= 7'd0;
            error_seen <= 1'b0;
            held_byte <= 8'd0;
            held_valid <= 1'b0;
            fifo_write <= 1'b0;
            fifo_write_data <= 8'd0;
            fifo_commit <= 1'b0;
            fifo_discard <= 1'b0;
            in_frame <= 1'b0;
            bad_count <= 4'd0;
            bad_count_gray <= 4'd0;
            runt_count <= 4'd0;
            runt_count_gray <= 4'd0;
        end else begin
            fifo_write <= 1'b0;
            fifo_commit <= 1'b0;
            fifo_discard <= 1'b0;

            case (state)
                IDLE: begin
                    crc <= 32'hFFFFFFFF;
                    length <= 7'd0;
                    error_seen <= 1'b0;
                    held_valid <= 1'b0;
                    if (rx_valid) begin
                        in_frame <= 1'b1;
                        if (rx_error || (rx_byte != PREAMBLE_BYTE && rx_byte != SFD_BYTE)) begin
                            state <= DROP;
                            bad_count <= bad_count_next;
                            bad_count_gray <= bad_count_next ^ (bad_count_next >> 1);
                        end else if (rx_byte == SFD_BYTE) begin
                            state <= DATA;
                        end else begin
                            state <= PREAMBLE;
                        end
                    end
                end

                PREAMBLE: begin
                    if (!rx_valid || rx_error || (rx_byte != PREAMBLE_BYTE && rx_byte != SFD_BYTE)) begin
                        state <= rx_valid ? DROP : IDLE;
                        in_frame <= rx_valid;
                        bad_count <= bad_count_next;
                        bad_count_gray <= bad_count_next ^ (bad_count_next >> 1);
                    end else if (rx_byte == SFD_BYTE) begin
                        state <= DATA;
                    end
                end

                DATA: begin
                    if (rx_valid) begin
                        crc <= crc_next(crc, rx_byte);
                        if (!length[6])
                            length <= length + 1'b1;
                        if (rx_error)
                            error_seen <= 1'b1;
                        held_byte <= rx_byte;
                        held_valid <= 1'b1;
                        fifo_write <= held_valid;
                        fifo_write_data <= held_byte;
                    end else begin
                        state <= JUDGE;
                        crc_good <= (crc == CRC_RESIDUE);
                    end
                end

                // Judge the frame a cycle after its end, runts first
                JUDGE: begin
                    state <= IDLE;
                    in_frame <= 1'b0;
                    if (frame_runt) begin
                        fifo_discard <= 1'b1;
                        runt_count <= runt_count_next;
                        runt_count_gray <= runt_count_next ^ (runt_count_next >> 1);
                    end else if (frame_bad) begin
                        fifo_discard <= 1'b1;
                        bad_count <= bad_count_next;
                        bad_count_gray <= bad_count_next ^ (bad_count_next >> 1);
                    end else begin
                        fifo_write <= 1'b1;
                        fifo_write_data <= held_byte;
                        fifo_commit <= 1'b1;
                    end
                end

                default: begin
                    if (!rx_valid) begin
                        state <= IDLE;
                        in_frame <= 1'b0;
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
