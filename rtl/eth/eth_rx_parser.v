// Receive frame parser
`default_nettype none

module eth_rx_parser (
    input  wire         clk_sys,
    input  wire         reset_sys,
    input  wire         reset_reader,
    input  wire [47:0]  mac_address,
    input  wire [31:0]  ip_address,

    // frames from the receive FIFO
    input  wire         byte_valid,
    input  wire [7:0]   byte_data,
    input  wire         byte_last,

    // ARP reply request
    output reg          arp_pending,
    output reg  [47:0]  arp_mac,
    output reg  [31:0]  arp_ip,
    input  wire         arp_done,

    // echo reply request and its buffer
    output reg          icmp_pending,
    output reg  [47:0]  icmp_mac,
    output reg  [31:0]  icmp_ip,
    output reg  [10:0]  icmp_length,
    output reg  [15:0]  icmp_checksum,
    input  wire         icmp_done,
    input  wire [10:0]  icmp_read_address,
    output reg  [7:0]   icmp_read_data,

    // register request into the queue
    input  wire         slot_free,
    output reg          queue_write,
    output reg  [7:0]   queue_write_address,
    output reg  [31:0]  queue_write_data,
    output reg          request_commit,
    output wire [15:0]  request_seq,
    output wire [7:0]   request_count,
    output wire [7:0]   request_op,
    output wire [47:0]  request_mac,
    output wire [31:0]  request_ip,
    output wire [15:0]  request_port,

    // counts
    output reg          count_good,
    output reg          count_other,
    output reg          count_udp_bad,
    output reg          count_queue_full
);

    localparam [15:0] ETHERTYPE_ARP = 16'h0806;
    localparam [15:0] ETHERTYPE_IP = 16'h0800;
    localparam [63:0] ARP_REQUEST_HEADER = 64'h0001_0800_0604_0001;
    localparam [15:0] REGISTER_PORT = 16'h4B52;
    localparam [7:0]  PROTOCOL_ICMP = 8'd1;
    localparam [7:0]  PROTOCOL_UDP = 8'd17;
    localparam [7:0]  MAX_ENTRIES = 8'd120;

    // Echo buffer. It is written only while its reader is idle, so the read port needs no
    // collision logic, which would otherwise sit behind the block RAM output.
    (* no_rw_check *)
    reg [7:0]  icmp_memory [0:2047];
    reg [7:0]  icmp_read_word;

    always @(posedge clk_sys) begin
        icmp_read_word <= icmp_memory[icmp_read_address];
        icmp_read_data <= icmp_read_word;
    end

    // Register the FIFO byte where it arrives, because the FIFO sits by its block RAM
    reg       arrived_valid;
    reg [7:0] arrived_data;
    reg       arrived_last;

    always @(posedge clk_sys) begin
        arrived_data <= byte_data;
        if (reset_sys || reset_reader) begin
            arrived_valid <= 1'b0;
            arrived_last <= 1'b0;
        end else begin
            arrived_valid <= byte_valid;
            arrived_last <= byte_last;
        end
    end

    // Compare the byte with the header constants a cycle ahead of its decode
    reg       in_valid;
    reg [7:0] in_data;
    reg       in_last;
    reg [7:0] arp_byte;
    reg       echo_type_high;
    reg       echo_type_low;
    reg       version_byte;
    reg       low_bits_set;
    reg       any_bits_set;

    integer byte_index;
    always @(posedge clk_sys) begin
        in_data <= arrived_data;
        for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
            arp_byte[byte_index] <= (arrived_data == ARP_REQUEST_HEADER[63 - 8 * byte_index -: 8]);
        echo_type_high <= (arrived_data == 8'h08);
        echo_type_low <= (arrived_data == 8'h00);
        version_byte <= (arrived_data == 8'h45);
        low_bits_set <= (arrived_data[5:0] != 6'd0);
        any_bits_set <= (arrived_data != 8'd0);
        if (reset_sys || reset_reader) begin
            in_valid <= 1'b0;
            in_last <= 1'b0;
        end else begin
            in_valid <= arrived_valid;
            in_last <= arrived_last;
        end
    end

    // Frame position and recent bytes
    reg [10:0] position;
    reg [23:0] recent;
    wire [31:0] window = {recent, in_data};

    // Decode the start of frame and the summed header words for the next byte, because the
    // position compare would otherwise sit in front of the checksum adder
    reg at_start;
    reg at_checksum_word;
    wire first = in_valid && at_start;

    // The IP header words start at the even positions 14 to 32. A table lookup keeps the test in
    // LUTs; as a range compare, synthesis merged it into the carry chains of the buffer offsets,
    // which the placer pulls towards the buffers' block RAMs.
    localparam [63:0] CHECKSUM_POSITIONS = 64'h0000_0001_5555_4000;

    // Flag the positions below 64, so the field decode compares six position bits
    reg position_low;
    wire [6:0] field_position = {!position_low, position[5:0]};

    always @(posedge clk_sys) begin
        if (reset_sys || reset_reader) begin
            position <= 11'd0;
            position_low <= 1'b1;
            recent <= 24'd0;
            at_start <= 1'b1;
            at_checksum_word <= 1'b0;
        end else if (in_valid) begin
            recent <= window[23:0];
            at_start <= in_last;
            at_checksum_word <= !in_last && position_low && CHECKSUM_POSITIONS[position[5:0]];
            if (in_last) begin
                position <= 11'd0;
                position_low <= 1'b1;
            end else if (position != 11'h7FF) begin
                position <= position + 1'b1;
                position_low <= position_low && position[5:0] != 6'd63;
            end
        end
    end

    // Field capture
    reg [47:0] destination_mac;
    reg [47:0] source_mac;
    reg [15:0] ethertype;
    reg        arp_header_ok;
    reg [47:0] arp_sender_mac;
    reg [31:0] arp_sender_ip;
    reg [31:0] arp_target_ip;
    reg        ip_version_ok;
    reg [15:0] ip_length;
    reg        ip_fragment;
    reg [7:0]  ip_protocol;
    reg [31:0] ip_source;
    reg [31:0] ip_destination;
    reg [19:0] checksum_sum;
    reg [16:0] checksum_fold;
    reg        checksum_ok;
    reg        icmp_echo;
    reg [15:0] icmp_checksum_in;
    reg [15:0] udp_source_port;
    reg [15:0] udp_destination_port;
    reg [15:0] udp_length;
    reg [15:0] payload_seq;
    reg [7:0]  payload_count;
    reg [7:0]  payload_op;
    reg        icmp_capture;
    reg        request_capture;

    // Compare the ARP header halves on every byte, to be taken one byte later. Each byte is
    // compared on arrival and joined to the run of matching bytes before it, which gives the
    // same flags as a compare of the whole window.
    reg       arp_header_high;
    reg       arp_header_low;
    reg [2:0] arp_high_run;
    reg [2:0] arp_low_run;
    reg       echo_run;
    reg       fragment_run;

    always @(posedge clk_sys) begin
        if (in_valid) begin
            arp_header_high <= arp_high_run[2] && arp_byte[3];
            arp_header_low <= arp_low_run[2] && arp_byte[7];
        end
    end

    // Start each run as the cleared recent bytes would
    always @(posedge clk_sys) begin
        if (reset_sys || reset_reader) begin
            arp_high_run <= 3'b001;
            arp_low_run <= 3'b000;
            echo_run <= 1'b0;
            fragment_run <= 1'b0;
        end else if (in_valid) begin
            arp_high_run <= {arp_high_run[1] && arp_byte[2], arp_high_run[0] && arp_byte[1], arp_byte[0]};
            arp_low_run <= {arp_low_run[1] && arp_byte[6], arp_low_run[0] && arp_byte[5], arp_byte[4]};
            echo_run <= echo_type_high;
            fragment_run <= low_bits_set;
        end
    end

    wire [15:0] checksum_fold_low = checksum_fold[15:0] + {15'd0, checksum_fold[16]};

    // Add each header word a cycle after it arrives
    reg        checksum_clear;
    reg        checksum_add;
    reg [15:0] checksum_word;

    always @(posedge clk_sys) begin
        checksum_clear <= first;
        checksum_add <= in_valid && at_checksum_word;
        checksum_word <= window[15:0];
        if (checksum_clear)
            checksum_sum <= 20'd0;
        else if (checksum_add)
            checksum_sum <= checksum_sum + {4'd0, checksum_word};
    end

    always @(posedge clk_sys) begin
        checksum_fold <= {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};
        checksum_ok <= (checksum_fold_low == 16'hFFFF);

        if (first) begin
            // The FIFO reader leaves one idle cycle between frames, which is just enough for the
            // previous frame's pending flags and queue commit to be current here. A frame
            // takes the free slot here and gives it back by not committing it.
            icmp_capture <= !icmp_pending;
            request_capture <= slot_free;
        end

        if (in_valid) begin
            case (field_position)
                7'd0, 7'd1, 7'd2, 7'd3, 7'd4, 7'd5:
                    destination_mac <= {destination_mac[39:0], in_data};
                7'd6, 7'd7, 7'd8, 7'd9, 7'd10, 7'd11:
                    source_mac <= {source_mac[39:0], in_data};
                7'd13: ethertype <= window[15:0];
                7'd14: ip_version_ok <= version_byte;
                7'd17: ip_length <= window[15:0];
                7'd21: ip_fragment <= fragment_run || any_bits_set;
                7'd22: arp_header_ok <= arp_header_low && arp_header_ok;
                7'd23: ip_protocol <= in_data;
                7'd25: arp_sender_mac[47:16] <= window;
                7'd27: arp_sender_mac[15:0] <= window[15:0];
                7'd29: ip_source <= window;
                7'd31: arp_sender_ip <= window;
                7'd33: ip_destination <= window;
                7'd35: begin
                    icmp_echo <= echo_run && echo_type_low;
                    udp_source_port <= window[15:0];
                end
                7'd37: begin
                    icmp_checksum_in <= window[15:0];
                    udp_destination_port <= window[15:0];
                end
                7'd39: udp_length <= window[15:0];
                7'd41: arp_target_ip <= window;
                7'd43: payload_seq <= window[15:0];
                7'd44: payload_count <= in_data;
                7'd45: payload_op <= in_data;
                default: ;
            endcase

            if (field_position == 7'd18)
                arp_header_ok <= arp_header_high;
        end
    end

    // Store the echo message, and the request payload in the queue slot taken
    wire [10:0] icmp_offset = position - 11'd34;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] request_offset = position - 11'd46;
    /* verilator lint_on UNUSEDSIGNAL */

    reg        icmp_write;
    reg [10:0] icmp_write_address;
    reg [7:0]  icmp_write_data;

    // Flag the bytes at positions 49 to 1069, whose words fit a queue slot, one byte ahead. As a
    // compare of the offset, the test took 11 logic levels in front of the queue's write port.
    reg in_request_words;
    always @(posedge clk_sys) begin
        if (reset_sys || reset_reader)
            in_request_words <= 1'b0;
        else if (in_valid) begin
            if (in_last)
                in_request_words <= 1'b0;
            else if (position == 11'd48)
                in_request_words <= 1'b1;
            else if (position == 11'd1069)
                in_request_words <= 1'b0;
        end
    end

    // Register the write ports, so the position compare does not meet the block RAM setup. A
    // slot holds 256 words, and the words after them (the FCS of a 255-word burst, or bytes
    // beyond the IP packet) are not written, because they would wrap onto the slot's first word.
    always @(posedge clk_sys) begin
        icmp_write <= in_valid && icmp_capture && field_position >= 7'd34;
        icmp_write_address <= icmp_offset;
        icmp_write_data <= in_data;
        queue_write <= in_valid && request_capture && in_request_words && position[1:0] == 2'd1;
        queue_write_address <= request_offset[9:2];
        queue_write_data <= window;
    end

    always @(posedge clk_sys) begin
        if (icmp_write)
            icmp_memory[icmp_write_address] <= icmp_write_data;
    end

    // Judge the fields as they arrive, so the last byte only combines flags
    wire [15:0] udp_expected_short = 16'd12 + {5'd0, payload_count, 3'd0};
    wire [15:0] udp_expected_burst = 16'd16 + {6'd0, payload_count, 2'd0};

    reg        dest_match;
    reg        arp_ok;
    reg        ip_ok;
    reg        icmp_ok;
    reg        udp_ours;
    reg        request_shape;
    reg [11:0] ip_fit_position;
    reg        ip_end_reached;

    // Compare in two stages. The last field arrives at byte 45 and a frame that reaches the
    // parser has at least 64 bytes, so both stages settle long before the verdict.
    reg [1:0] mac_ours;
    reg [1:0] mac_broadcast;
    reg       arp_type;
    reg       ip_type;
    reg       arp_target_ours;
    reg       ip_destination_ours;
    reg       ip_length_ok;
    reg       count_nonzero;
    reg       count_in_range;
    reg       op_short;
    reg       op_burst;
    reg       udp_length_ip;
    reg       udp_length_short;
    reg       udp_length_burst;

    always @(posedge clk_sys) begin
        mac_ours <= {destination_mac[47:24] == mac_address[47:24], destination_mac[23:0] == mac_address[23:0]};
        mac_broadcast <= {&destination_mac[47:24], &destination_mac[23:0]};
        arp_type <= (ethertype == ETHERTYPE_ARP);
        ip_type <= (ethertype == ETHERTYPE_IP);
        arp_target_ours <= (arp_target_ip == ip_address);
        ip_destination_ours <= (ip_destination == ip_address);
        ip_length_ok <= (ip_length >= 16'd28) && (ip_length[15:11] == 5'd0);
        count_nonzero <= (payload_count != 8'd0);
        count_in_range <= (payload_count <= MAX_ENTRIES);
        op_short <= (payload_op == 8'd1) || (payload_op == 8'd2);
        op_burst <= (payload_op == 8'd3);
        udp_length_ip <= (udp_length == ip_length - 16'd20);
        udp_length_short <= (udp_length == udp_expected_short);
        udp_length_burst <= (udp_length == udp_expected_burst);
    end

    always @(posedge clk_sys) begin
        dest_match <= (&mac_ours) || (&mac_broadcast);
        arp_ok <= arp_type && arp_header_ok && arp_target_ours;
        ip_ok <= ip_type && ip_version_ok && !ip_fragment && checksum_ok && ip_destination_ours
                 && ip_length_ok;
        icmp_ok <= (ip_protocol == PROTOCOL_ICMP) && icmp_echo && (ip_length <= 16'd1500);
        udp_ours <= (ip_protocol == PROTOCOL_UDP) && (udp_destination_port == REGISTER_PORT);
        request_shape <= count_nonzero && udp_length_ip
                         && ((op_short && count_in_range && udp_length_short)
                             || (op_burst && udp_length_burst));
        ip_fit_position <= {1'b0, ip_length[10:0]} + 12'd16;

        // The IP packet and the FCS fit when a byte follows position 16 + IP length
        if (first)
            ip_end_reached <= 1'b0;
        else if (in_valid && !in_last && {1'b0, position} == ip_fit_position)
            ip_end_reached <= 1'b1;
    end

    wire judge = in_valid && in_last;
    wire ip_taken = dest_match && ip_ok && ip_end_reached;
    wire judge_arp = judge && dest_match && arp_ok && !arp_pending;
    wire judge_icmp = judge && ip_taken && icmp_ok && icmp_capture;
    wire judge_register = judge && ip_taken && udp_ours;
    wire judge_request = judge_register && request_shape && request_capture;
    wire judge_full = judge_register && request_shape && !request_capture;
    wire judge_bad = judge_register && !request_shape;
    wire judge_other = judge && !(judge_arp || judge_icmp || judge_register);

    // Act on the verdict a cycle later, before the next frame's first byte changes the fields.
    // The commit moves the queue's write slot before that byte takes a slot.
    reg take_arp;
    reg take_icmp;
    always @(posedge clk_sys) begin
        take_arp <= judge_arp && !reset_sys;
        take_icmp <= judge_icmp && !reset_sys;
        request_commit <= judge_request && !reset_sys;
    end

    assign request_seq = payload_seq;
    assign request_count = payload_count;
    assign request_op = payload_op;
    assign request_mac = source_mac;
    assign request_ip = ip_source;
    assign request_port = udp_source_port;

    // Update the echo checksum for type 8 to 0 (RFC 1624, equation 3)
    reg [16:0] icmp_sum;
    reg [15:0] icmp_reply_checksum;
    always @(posedge clk_sys) begin
        icmp_sum <= {1'b0, ~icmp_checksum_in} + 17'h0F7FF;
        icmp_reply_checksum <= ~(icmp_sum[15:0] + {15'd0, icmp_sum[16]});
    end

    always @(posedge clk_sys) begin
        if (reset_sys) begin
            arp_pending <= 1'b0;
            arp_mac <= 48'd0;
            arp_ip <= 32'd0;
            icmp_pending <= 1'b0;
            icmp_mac <= 48'd0;
            icmp_ip <= 32'd0;
            icmp_length <= 11'd0;
            icmp_checksum <= 16'd0;
            count_good <= 1'b0;
            count_other <= 1'b0;
            count_udp_bad <= 1'b0;
            count_queue_full <= 1'b0;
        end else begin
            count_good <= judge && dest_match;
            count_other <= judge_other;
            count_udp_bad <= judge_bad;
            count_queue_full <= judge_full;

            if (arp_done)
                arp_pending <= 1'b0;
            if (take_arp) begin
                arp_pending <= 1'b1;
                arp_mac <= arp_sender_mac;
                arp_ip <= arp_sender_ip;
            end

            if (icmp_done)
                icmp_pending <= 1'b0;
            if (take_icmp) begin
                icmp_pending <= 1'b1;
                icmp_mac <= source_mac;
                icmp_ip <= ip_source;
                icmp_length <= ip_length[10:0] - 11'd20;
                icmp_checksum <= icmp_reply_checksum;
            end
        end
    end

endmodule

`default_nettype wire
