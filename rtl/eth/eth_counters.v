// Ethernet counters
`default_nettype none

module eth_counters (
    input  wire         clk_sys,
    input  wire         reset_sys,
    input  wire         good,
    input  wire [3:0]   bad_fcs,
    input  wire         partial,
    input  wire [3:0]   runt,
    input  wire         other,
    input  wire [3:0]   overflow,
    input  wire         frames,
    input  wire         udp_bad,
    input  wire         events,
    input  wire         nowhere,
    input  wire         arp,
    input  wire         icmp,
    input  wire         queue_full,
    input  wire         refused,
    output wire [383:0] counters
);

    // Add a gray count step, saturating
    function [31:0] add_saturating;
        input [31:0] value;
        input [4:0] amount;
        reg [32:0] sum;
        begin
            sum = {1'b0, value} + {28'd0, amount};
            add_saturating = sum[32] ? 32'hFFFFFFFF : sum[31:0];
        end
    endfunction

    reg [31:0] rx_good;
    reg [31:0] rx_bad_fcs;
    reg [31:0] rx_runt;
    reg [31:0] rx_other;
    reg [31:0] rx_overflow;
    reg [31:0] tx_frames;
    reg [31:0] udp_bad_count;
    reg [31:0] events_sent;
    reg [31:0] events_nowhere;
    reg [15:0] arp_sent;
    reg [15:0] icmp_sent;
    reg [31:0] queue_full_count;
    reg [31:0] refused_count;

    always @(posedge clk_sys) begin
        if (reset_sys) begin
            rx_good <= 32'd0;
            rx_bad_fcs <= 32'd0;
            rx_runt <= 32'd0;
            rx_other <= 32'd0;
            rx_overflow <= 32'd0;
            tx_frames <= 32'd0;
            udp_bad_count <= 32'd0;
            events_sent <= 32'd0;
            events_nowhere <= 32'd0;
            arp_sent <= 16'd0;
            icmp_sent <= 16'd0;
            queue_full_count <= 32'd0;
            refused_count <= 32'd0;
        end else begin
            if (good && rx_good != 32'hFFFFFFFF)
                rx_good <= rx_good + 1'b1;
            rx_bad_fcs <= add_saturating(rx_bad_fcs, {1'b0, bad_fcs} + {4'd0, partial});
            rx_runt <= add_saturating(rx_runt, {1'b0, runt});
            if (other && rx_other != 32'hFFFFFFFF)
                rx_other <= rx_other + 1'b1;
            rx_overflow <= add_saturating(rx_overflow, {1'b0, overflow});
            if (frames && tx_frames != 32'hFFFFFFFF)
                tx_frames <= tx_frames + 1'b1;
            if (udp_bad && udp_bad_count != 32'hFFFFFFFF)
                udp_bad_count <= udp_bad_count + 1'b1;
            if (events && events_sent != 32'hFFFFFFFF)
                events_sent <= events_sent + 1'b1;
            if (nowhere && events_nowhere != 32'hFFFFFFFF)
                events_nowhere <= events_nowhere + 1'b1;
            if (arp && arp_sent != 16'hFFFF)
                arp_sent <= arp_sent + 1'b1;
            if (icmp && icmp_sent != 16'hFFFF)
                icmp_sent <= icmp_sent + 1'b1;
            if (queue_full && queue_full_count != 32'hFFFFFFFF)
                queue_full_count <= queue_full_count + 1'b1;
            if (refused && refused_count != 32'hFFFFFFFF)
                refused_count <= refused_count + 1'b1;
        end
    end

    assign counters = {refused_count, queue_full_count, icmp_sent, arp_sent, events_nowhere, events_sent,
                       udp_bad_count, tx_frames, rx_overflow, rx_other, rx_runt, rx_bad_fcs, rx_good};

endmodule

`default_nettype wire
