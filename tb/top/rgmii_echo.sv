// RGMII echo stand-in
`timescale 1ps/1ps
`default_nettype none
module rgmii_echo (
    input  wire       rxc,
    input  wire       rx_ctl,
    input  wire [3:0] rxd,
    output reg        txc,
    output reg        tx_ctl,
    output reg  [3:0] txd
);
    localparam integer PERIOD_PS = 8000;
    localparam integer GAP_BYTES = 12;
    localparam integer SETUP_FAULT_PS = 1500;

    // planted faults of the self-test: 1 byte flipped, 2 frame dropped, 3 FCS wrong,
    // 4 short gap, 5 data late against TXC, 6 frame sent twice
    integer fault;
    initial if (!$value$plusargs("echo_fault=%d", fault)) fault = 0;

    // Receive: a frame is kept when its SFD, FCS and RX_ER are good
    logic [7:0] received [$];
    logic [7:0] queue_bytes [$];
    integer queue_lengths [$];
    reg dv_rise = 1'b0;
    reg [3:0] low = 4'd0;
    bit error_seen = 1'b0;
    integer frames_in = 0;

    function automatic logic [31:0] crc32(input logic [7:0] data [$], input integer first, input integer count);
        logic [31:0] crc;
        integer i;
        integer b;
        crc = 32'hFFFFFFFF;
        for (i = first; i < first + count; i = i + 1) begin
            crc = crc ^ {24'd0, data[i]};
            for (b = 0; b < 8; b = b + 1) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
        end
        return ~crc;
    endfunction

    always @(posedge rxc) begin
        dv_rise <= rx_ctl;
        low <= rxd;
    end

    always @(negedge rxc) begin : receive
        integer start;
        integer length;
        logic [31:0] fcs;
        if (dv_rise) begin
            received.push_back({rxd, low});
            if (!rx_ctl) error_seen = 1'b1;
        end else if (received.size() > 0) begin
            start = 0;
            while (start < received.size() && received[start] == 8'h55) start = start + 1;
            length = received.size() - start - 1;
            if (start < received.size() && received[start] == 8'hD5 && length >= 4 && !error_seen) begin
                fcs = crc32(received, start + 1, length - 4);
                if ({received[start + length], received[start + length - 1], received[start + length - 2],
                     received[start + length - 3]} == fcs) begin
                    frames_in = frames_in + 1;
                    if (!(fault == 2 && frames_in == 2)) begin
                        repeat ((fault == 6 && frames_in == 2) ? 2 : 1) begin
                            for (int i = 0; i < 8; i = i + 1) queue_bytes.push_back(i == 7 ? 8'hD5 : 8'h55);
                            for (int i = 0; i < length; i = i + 1) begin
                                if (fault == 1 && frames_in == 3 && i == 20) queue_bytes.push_back(received[start + 1 + i] ^ 8'h10);
                                else if (fault == 3 && frames_in == 3 && i == length - 1) queue_bytes.push_back(received[start + 1 + i] ^ 8'h01);
                                else queue_bytes.push_back(received[start + 1 + i]);
                            end
                            queue_lengths.push_back(length + 8);
                        end
                    end
                end
            end
            received.delete();
            error_seen = 1'b0;
        end
    end

    // Transmit on an own 125 MHz clock, data changing with TXC as from an output DDR cell
    initial begin
        txc = 1'b0;
        #3333;
        forever begin
            txc = 1'b1;
            #(PERIOD_PS / 2);
            txc = 1'b0;
            #(PERIOD_PS / 2);
        end
    end

    initial begin : transmit
        integer length;
        integer gap;
        integer frames_out;
        logic [7:0] value;
        tx_ctl = 1'b0;
        txd = 4'd0;
        frames_out = 0;
        gap = GAP_BYTES;
        forever begin
            @(posedge txc);
            // fault 4 holds frame 2 back until frame 3 is queued behind it
            if (queue_lengths.size() > 0 && gap >= GAP_BYTES &&
                    !(fault == 4 && frames_out == 1 && queue_lengths.size() < 2)) begin
                length = queue_lengths.pop_front();
                frames_out = frames_out + 1;
                repeat (length) begin
                    value = queue_bytes.pop_front();
                    if (fault == 5 && frames_out == 2) #(SETUP_FAULT_PS);
                    tx_ctl = 1'b1;
                    txd = value[3:0];
                    @(negedge txc);
                    if (fault == 5 && frames_out == 2) #(SETUP_FAULT_PS);
                    txd = value[7:4];
                    @(posedge txc);
                end
                tx_ctl = 1'b0;
                txd = 4'd0;
                gap = (fault == 4 && frames_out == 2) ? GAP_BYTES - 4 : 1;
            end else begin
                gap = gap + 1;
            end
        end
    end
endmodule
`default_nettype wire
