// Transmit arbiter and frame builder
`default_nettype none

module eth_tx (
    input  wire         clk_sys,
    input  wire         reset_sys,
    input  wire [47:0]  mac_address,
    input  wire [31:0]  ip_address,

    // ARP reply
    input  wire         arp_pending,
    input  wire [47:0]  arp_mac,
    input  wire [31:0]  arp_ip,
    output reg          arp_done,

    // echo reply
    input  wire         icmp_pending,
    input  wire [47:0]  icmp_mac,
    input  wire [31:0]  icmp_ip,
    input  wire [10:0]  icmp_length,
    input  wire [15:0]  icmp_checksum,
    output reg          icmp_done,
    output wire [10:0]  icmp_read_address,
    input  wire [7:0]   icmp_read_data,

    // register reply to the request's source
    input  wire         reply_pending,
    input  wire [10:0]  reply_bytes,
    output reg          reply_done,
    output wire [8:0]   reply_read_address,
    input  wire [31:0]  reply_read_data,
    input  wire [47:0]  reply_mac,
    input  wire [31:0]  reply_ip,
    input  wire [15:0]  reply_port,

    // event stream and its destination {set, mac, ip, port}
    input  wire [96:0]  event_destination,
    input  wire         event_valid,
    input  wire [31:0]  event_data,
    input  wire         event_last,
    input  wire [9:0]   event_words,
    output wire         event_ready,

    // to the pins
    output reg          tx_enable,
    output reg  [7:0]   tx_byte,

    // counts
    output reg          count_frame,
    output reg          count_arp,
    output reg          count_icmp,
    output reg          count_event,
    output reg          count_nowhere
);

    localparam [1:0] KIND_ARP = 2'd0;
    localparam [1:0] KIND_ICMP = 2'd1;
    localparam [1:0] KIND_REPLY = 2'd2;
    localparam [1:0] KIND_EVENT = 2'd3;

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] PREAMBLE = 3'd1;
    localparam [2:0] FRAME = 3'd2;
    localparam [2:0] FCS = 3'd3;
    localparam [2:0] GAP = 3'd4;
    localparam [2:0] DISCARD = 3'd5;
    localparam [2:0] LOAD = 3'd6;

    localparam [15:0] REGISTER_PORT = 16'h4B52;
    localparam [15:0] EVENT_PORT = 16'h4B45;
    localparam [12:0] MIN_FRAME = 13'd60;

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

    reg [2:0]  phase;
    reg        choose_arp;
    reg        choose_icmp;
    reg        choose_reply;
    reg [12:0] position;
    reg [1:0]  kind;
    reg [47:0] frame_mac;
    reg [31:0] frame_ip;
    reg [15:0] source_port;
    reg [15:0] frame_port;
    reg [15:0] ip_total;
    reg [12:0] data_end;
    reg [15:0] icmp_sum;
    reg [9:0]  words_left;
    reg        words_empty;
    reg        event_open;
    reg [19:0] sum_total;
    reg [16:0] sum_fold;
    reg [15:0] ip_checksum;

    // Frame lengths of each source
    wire [15:0] icmp_total = 16'd20 + {5'd0, icmp_length};
    wire [15:0] reply_total = 16'd28 + {5'd0, reply_bytes};
    wire [15:0] event_total = 16'd28 + {4'd0, event_words, 2'b00};

    reg  [15:0] udp_length;

    wire        destination_valid = event_destination[96];
    wire [47:0] destination_mac = event_destination[95:48];
    wire [31:0] destination_ip = event_destination[47:16];
    wire [15:0] destination_port = event_destination[15:0];

    wire start_arp = arp_pending;
    wire start_icmp = !start_arp && icmp_pending;
    wire start_reply = !start_arp && !start_icmp && reply_pending;
    wire start_event = !start_arp && !start_icmp && !start_reply && event_valid
                       && destination_valid && !event_open;
    wire start_discard = !start_arp && !start_icmp && !start_reply && event_valid
                         && (!destination_valid || event_open);

    // Memory read addresses, registered, two bytes ahead
    // The reply word is addressed one byte further ahead, because a fabric register takes it
    // from the block RAM before the byte selection: the block's clock-to-out with the route to
    // the transmitter missed a clk_sys cycle.
    reg [10:0] icmp_address;
    reg [8:0]  reply_word;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] reply_offset = position[10:0] - 11'd39;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [31:0] reply_data_held;
    always @(posedge clk_sys) begin
        icmp_address <= position[10:0] - 11'd32;
        reply_word <= reply_offset[10:2];
        reply_data_held <= reply_read_data;
    end
    assign icmp_read_address = icmp_address;
    assign reply_read_address = reply_word;

    reg  in_payload;
    reg [12:0] data_last;
    wire [1:0] lane = position[1:0] + 2'd2;
    wire take_word = (kind == KIND_EVENT) && in_payload && (lane == 2'd0) && (!words_empty);

    assign event_ready = take_word || (phase == DISCARD);

    // Byte sources
    localparam [5:0] SELECT_ZERO = 6'd0;
    localparam [5:0] SELECT_08 = 6'd4;
    localparam [5:0] SELECT_06 = 6'd5;
    localparam [5:0] SELECT_01 = 6'd6;
    localparam [5:0] SELECT_02 = 6'd7;
    localparam [5:0] SELECT_04 = 6'd8;
    localparam [5:0] SELECT_45 = 6'd9;
    localparam [5:0] SELECT_40 = 6'd10;
    localparam [5:0] SELECT_11 = 6'd11;
    localparam [5:0] SELECT_55 = 6'd12;
    localparam [5:0] SELECT_D5 = 6'd13;
    localparam [5:0] SELECT_FRAME_MAC = 6'd16;   // 16..21
    localparam [5:0] SELECT_OUR_MAC = 6'd22;     // 22..27
    localparam [5:0] SELECT_OUR_IP = 6'd28;      // 28..31
    localparam [5:0] SELECT_FRAME_IP = 6'd32;    // 32..35
    localparam [5:0] SELECT_IP_TOTAL = 6'd36;
    localparam [5:0] SELECT_CHECKSUM = 6'd38;
    localparam [5:0] SELECT_SOURCE_PORT = 6'd40;
    localparam [5:0] SELECT_FRAME_PORT = 6'd42;
    localparam [5:0] SELECT_UDP_LENGTH = 6'd44;
    localparam [5:0] SELECT_ICMP_SUM = 6'd46;
    localparam [5:0] SELECT_ICMP_DATA = 6'd48;
    localparam [5:0] SELECT_REPLY = 6'd52;       // 52..55 by lane
    localparam [5:0] SELECT_EVENT = 6'd56;       // 56..59 by lane

    // Choose the source of each header byte a cycle ahead. The header position runs one byte
    // in front of the frame position and is zero outside FRAME, which a frame always enters at
    // position 0 from the last preamble byte.
    reg  [5:0] header_position;
    reg  [5:0] header_select;
    reg  [5:0] header_ahead;
    reg        in_header_ahead;

    always @(posedge clk_sys) begin
        if (phase == FRAME)
            header_position <= header_position + 6'd1;
        else if (phase == PREAMBLE && position[2:0] == 3'd7)
            header_position <= 6'd1;
        else
            header_position <= 6'd0;
        header_ahead <= header_select;
        in_header_ahead <= (phase != FRAME) || (position < 13'd41);
    end

    always @(*) begin
        header_select = SELECT_ZERO;
        if (header_position < 6'd6)
            header_select = SELECT_FRAME_MAC + {3'd0, header_position[2:0]};
        else if (header_position < 6'd12)
            header_select = SELECT_OUR_MAC + (header_position - 6'd6);
        else if (header_position == 6'd12)
            header_select = SELECT_08;
        else if (header_position == 6'd13)
            header_select = (kind == KIND_ARP) ? SELECT_06 : SELECT_ZERO;
        else if (kind == KIND_ARP) begin
            case (header_position)
                6'd15: header_select = SELECT_01;
                6'd16: header_select = SELECT_08;
                6'd18: header_select = SELECT_06;
                6'd19: header_select = SELECT_04;
                6'd21: header_select = SELECT_02;
                6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27:
                    header_select = SELECT_OUR_MAC + (header_position - 6'd22);
                6'd28, 6'd29, 6'd30, 6'd31:
                    header_select = SELECT_OUR_IP + {4'd0, header_position[1:0]};
                6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37:
                    header_select = SELECT_FRAME_MAC + (header_position - 6'd32);
                6'd38, 6'd39, 6'd40, 6'd41:
                    header_select = SELECT_FRAME_IP + {4'd0, header_position[1:0] - 2'd2};
                default: ;
            endcase
        end else begin
            case (header_position)
                6'd14: header_select = SELECT_45;
                6'd16: header_select = SELECT_IP_TOTAL;
                6'd17: header_select = SELECT_IP_TOTAL + 6'd1;
                6'd20: header_select = SELECT_40;
                6'd22: header_select = SELECT_40;
                6'd23: header_select = (kind == KIND_ICMP) ? SELECT_01 : SELECT_11;
                6'd24: header_select = SELECT_CHECKSUM;
                6'd25: header_select = SELECT_CHECKSUM + 6'd1;
                6'd26, 6'd27, 6'd28, 6'd29:
                    header_select = SELECT_OUR_IP + {4'd0, header_position[1:0] - 2'd2};
                6'd30, 6'd31, 6'd32, 6'd33:
                    header_select = SELECT_FRAME_IP + {4'd0, header_position[1:0] - 2'd2};
                6'd34: header_select = (kind == KIND_ICMP) ? SELECT_ZERO : SELECT_SOURCE_PORT;
                6'd35: header_select = (kind == KIND_ICMP) ? SELECT_ICMP_DATA : SELECT_SOURCE_PORT + 6'd1;
                6'd36: header_select = (kind == KIND_ICMP) ? SELECT_ICMP_SUM : SELECT_FRAME_PORT;
                6'd37: header_select = (kind == KIND_ICMP) ? SELECT_ICMP_SUM + 6'd1 : SELECT_FRAME_PORT + 6'd1;
                6'd38: header_select = (kind == KIND_ICMP) ? SELECT_ICMP_DATA : SELECT_UDP_LENGTH;
                6'd39: header_select = (kind == KIND_ICMP) ? SELECT_ICMP_DATA : SELECT_UDP_LENGTH + 6'd1;
                6'd40, 6'd41: header_select = (kind == KIND_ICMP) ? SELECT_ICMP_DATA : SELECT_ZERO;
                default: ;
            endcase
        end
    end

    reg [5:0] next_select;
    always @(*) begin
        if (phase == PREAMBLE)
            next_select = (position[2:0] == 3'd7) ? SELECT_D5 : SELECT_55;
        else if (in_header_ahead)
            next_select = header_ahead;
        else if (!in_payload)
            next_select = SELECT_ZERO;
        else if (kind == KIND_ICMP)
            next_select = SELECT_ICMP_DATA;
        else if (kind == KIND_REPLY)
            next_select = SELECT_REPLY + {4'd0, lane};
        else if (lane == 2'd0 && words_empty)
            next_select = SELECT_ZERO;
        else
            next_select = SELECT_EVENT + {4'd0, lane};
    end

    // Pick the byte in the next two cycles, a word by the upper select bits and its byte by the lower
    reg [5:0]  select;
    reg [31:0] event_word;
    reg [31:0] static_word;
    always @(*) begin
        case (select[5:2])
            4'd1: static_word = 32'h08060102;
            4'd2: static_word = 32'h04454011;
            4'd3: static_word = 32'h55D50000;
            4'd4: static_word = frame_mac[47:16];
            4'd5: static_word = {frame_mac[15:0], mac_address[47:32]};
            4'd6: static_word = mac_address[31:0];
            4'd7: static_word = ip_address;
            4'd8: static_word = frame_ip;
            4'd9: static_word = {ip_total, ip_checksum};
            4'd10: static_word = {source_port, frame_port};
            4'd11: static_word = {udp_length, icmp_sum};
            default: static_word = 32'd0;
        endcase
    end

    reg [31:0] dynamic_word;
    always @(*) begin
        case (select[3:2])
            2'd0: dynamic_word = {icmp_read_data, 24'd0};
            2'd1: dynamic_word = reply_data_held;
            default: dynamic_word = event_word;
        endcase
    end

    // Register the chosen words, then pick the byte
    reg [31:0] static_held;
    reg [31:0] dynamic_held;
    reg        use_dynamic;
    reg [1:0]  lane_held;
    always @(posedge clk_sys) begin
        static_held <= static_word;
        dynamic_held <= dynamic_word;
        use_dynamic <= (select[5:4] == 2'b11);
        lane_held <= select[1:0];
    end

    wire [31:0] held_word = use_dynamic ? dynamic_held : static_held;
    reg  [7:0]  frame_byte;
    always @(*) begin
        case (lane_held)
            2'd0: frame_byte = held_word[31:24];
            2'd1: frame_byte = held_word[23:16];
            2'd2: frame_byte = held_word[15:8];
            default: frame_byte = held_word[7:0];
        endcase
    end

    // Sequence a frame: preamble, bytes, FCS, gap. The position stays below 8 in PREAMBLE, 4 in
    // FCS and 12 in GAP, so those phases compare only its low bits.
    reg        pick_enable;
    reg        pick_data;
    reg        pick_fcs;
    reg [1:0]  pick_fcs_index;
    reg        join_enable;
    reg        join_data;
    reg        join_fcs;
    reg [1:0]  join_fcs_index;
    reg        stage_enable;
    reg        stage_data;
    reg        stage_fcs;
    reg [7:0]  stage_byte;
    reg [1:0]  stage_fcs_index;
    reg [12:0] frame_last;
    reg [12:0] frame_before_last;
    reg        frame_ending;

    always @(posedge clk_sys) begin
        if (reset_sys) begin
            phase <= IDLE;
            choose_arp <= 1'b0;
            choose_icmp <= 1'b0;
            choose_reply <= 1'b0;
            position <= 13'd0;
            kind <= KIND_ARP;
            frame_mac <= 48'd0;
            frame_ip <= 32'd0;
            source_port <= 16'd0;
            frame_port <= 16'd0;
            ip_total <= 16'd0;
            data_end <= 13'd0;
            data_last <= 13'd0;
            udp_length <= 16'd0;
            in_payload <= 1'b0;
            frame_last <= 13'd0;
            frame_before_last <= 13'd0;
            frame_ending <= 1'b0;
            icmp_sum <= 16'd0;
            words_left <= 10'd0;
            words_empty <= 1'b1;
            event_open <= 1'b0;
            event_word <= 32'd0;
            arp_done <= 1'b0;
            icmp_done <= 1'b0;
            reply_done <= 1'b0;
            count_frame <= 1'b0;
            count_arp <= 1'b0;
            count_icmp <= 1'b0;
            count_event <= 1'b0;
            count_nowhere <= 1'b0;
            select <= SELECT_ZERO;
            pick_enable <= 1'b0;
            pick_data <= 1'b0;
            pick_fcs <= 1'b0;
            pick_fcs_index <= 2'd0;
            join_enable <= 1'b0;
            join_data <= 1'b0;
            join_fcs <= 1'b0;
            join_fcs_index <= 2'd0;
            stage_enable <= 1'b0;
            stage_data <= 1'b0;
            stage_fcs <= 1'b0;
            stage_byte <= 8'd0;
            stage_fcs_index <= 2'd0;
        end else begin
            arp_done <= 1'b0;
            icmp_done <= 1'b0;
            reply_done <= 1'b0;
            count_frame <= 1'b0;
            count_arp <= 1'b0;
            count_icmp <= 1'b0;
            count_event <= 1'b0;
            count_nowhere <= 1'b0;
            select <= next_select;
            pick_enable <= 1'b0;
            pick_data <= 1'b0;
            pick_fcs <= 1'b0;
            join_enable <= pick_enable;
            join_data <= pick_data;
            join_fcs <= pick_fcs;
            join_fcs_index <= pick_fcs_index;
            stage_enable <= join_enable;
            stage_data <= join_data;
            stage_fcs <= join_fcs;
            stage_fcs_index <= join_fcs_index;
            stage_byte <= frame_byte;

            if (take_word) begin
                event_word <= event_data;
                words_left <= event_last ? 10'd0 : words_left - 1'b1;
                words_empty <= event_last || (words_left == 10'd1);
                event_open <= !event_last;
            end

            case (phase)
                // Choose a source, then load its fields in the next cycle
                IDLE: begin
                    position <= 13'd0;
                    choose_arp <= start_arp;
                    choose_icmp <= start_icmp;
                    choose_reply <= start_reply;
                    if (start_arp || start_icmp || start_reply || start_event) begin
                        phase <= LOAD;
                    end else if (start_discard) begin
                        phase <= DISCARD;
                        count_nowhere <= !event_open;
                    end
                end

                LOAD: begin
                    phase <= PREAMBLE;
                    if (choose_arp) begin
                        kind <= KIND_ARP;
                        frame_mac <= arp_mac;
                        frame_ip <= arp_ip;
                    end else if (choose_icmp) begin
                        kind <= KIND_ICMP;
                        frame_mac <= icmp_mac;
                        frame_ip <= icmp_ip;
                        ip_total <= icmp_total;
                        icmp_sum <= icmp_checksum;
                    end else begin
                        kind <= choose_reply ? KIND_REPLY : KIND_EVENT;
                        frame_mac <= choose_reply ? reply_mac : destination_mac;
                        frame_ip <= choose_reply ? reply_ip : destination_ip;
                        frame_port <= choose_reply ? reply_port : destination_port;
                        source_port <= choose_reply ? REGISTER_PORT : EVENT_PORT;
                        ip_total <= choose_reply ? reply_total : event_total;
                        words_left <= event_words;
                        words_empty <= (event_words == 10'd0);
                    end
                end

                // Derive the frame lengths while the preamble goes out
                PREAMBLE: begin
                    pick_enable <= 1'b1;
                    position <= position + 1'b1;
                    if (position[2:0] == 3'd1) begin
                        data_end <= (kind == KIND_ARP) ? 13'd42 : ip_total[12:0] + 13'd14;
                        udp_length <= ip_total - 16'd20;
                    end
                    if (position[2:0] == 3'd2) begin
                        frame_last <= ((data_end < MIN_FRAME) ? MIN_FRAME : data_end) - 1'b1;
                        data_last <= data_end - 1'b1;
                    end
                    if (position[2:0] == 3'd3)
                        frame_before_last <= frame_last - 1'b1;
                    if (position[2:0] == 3'd7) begin
                        phase <= FRAME;
                        position <= 13'd0;
                    end
                end

                // Flag the payload bytes one byte ahead
                FRAME: begin
                    pick_enable <= 1'b1;
                    pick_data <= 1'b1;
                    position <= position + 1'b1;
                    in_payload <= (position >= 13'd41) && (position < data_last);
                    frame_ending <= (position == frame_before_last);
                    if (frame_ending) begin
                        in_payload <= 1'b0;
                        phase <= FCS;
                        position <= 13'd0;
                    end
                end

                FCS: begin
                    pick_enable <= 1'b1;
                    pick_fcs <= 1'b1;
                    pick_fcs_index <= position[1:0];
                    position <= position + 1'b1;
                    if (position[1:0] == 2'd0) begin
                        count_frame <= 1'b1;
                        arp_done <= (kind == KIND_ARP);
                        icmp_done <= (kind == KIND_ICMP);
                        reply_done <= (kind == KIND_REPLY);
                        count_arp <= (kind == KIND_ARP);
                        count_icmp <= (kind == KIND_ICMP);
                        count_event <= (kind == KIND_EVENT);
                    end
                    if (position[1:0] == 2'd3) begin
                        phase <= GAP;
                        position <= 13'd0;
                    end
                end

                GAP: begin
                    position <= position + 1'b1;
                    if (position[3:0] == 4'd11)
                        phase <= IDLE;
                end

                default: begin
                    if (event_valid && event_last) begin
                        phase <= IDLE;
                        event_open <= 1'b0;
                    end
                end
            endcase
        end
    end

    // IP header checksum during the preamble
    wire [15:0] protocol_word = (kind == KIND_ICMP) ? 16'h4001 : 16'h4011;
    wire [15:0] sum_fold_low = sum_fold[15:0] + {15'd0, sum_fold[16]};

    reg [17:0] sum_header;
    reg [16:0] sum_source;
    reg [16:0] sum_destination;
    reg [18:0] sum_addresses;

    always @(posedge clk_sys) begin
        sum_header <= 18'h08500 + {2'd0, ip_total} + {2'd0, protocol_word};
        sum_source <= {1'b0, ip_address[31:16]} + {1'b0, ip_address[15:0]};
        sum_destination <= {1'b0, frame_ip[31:16]} + {1'b0, frame_ip[15:0]};
        sum_addresses <= {2'd0, sum_source} + {2'd0, sum_destination};
        sum_total <= {2'd0, sum_header} + {1'b0, sum_addresses};
        sum_fold <= {1'b0, sum_total[15:0]} + {13'd0, sum_total[19:16]};
        ip_checksum <= ~sum_fold_low;
    end

    // Append the FCS
    reg [31:0] crc;

    always @(posedge clk_sys) begin
        if (reset_sys) begin
            crc <= 32'hFFFFFFFF;
            tx_enable <= 1'b0;
            tx_byte <= 8'd0;
        end else begin
            tx_enable <= stage_enable;
            if (stage_data) begin
                crc <= crc_next(crc, stage_byte);
                tx_byte <= stage_byte;
            end else if (stage_fcs) begin
                case (stage_fcs_index)
                    2'd0: tx_byte <= ~crc[7:0];
                    2'd1: tx_byte <= ~crc[15:8];
                    2'd2: tx_byte <= ~crc[23:16];
                    default: tx_byte <= ~crc[31:24];
                endcase
            end else begin
                crc <= 32'hFFFFFFFF;
                tx_byte <= stage_enable ? stage_byte : 8'd0;
            end
        end
    end

endmodule

`default_nettype wire
