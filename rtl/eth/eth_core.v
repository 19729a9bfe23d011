// Ethernet unit without its pins
`default_nettype none

module eth_core #(
    parameter integer RXC_LOST_CYCLES = 125
) (
    input  wire         clk_sys,
    input  wire         reset_sys,

    // byte streams at the pins
    output wire         tx_enable,
    output wire [7:0]   tx_byte,
    input  wire         clk_rx,
    output wire         reset_clk_rx,
    input  wire         rx_valid,
    input  wire         rx_error,
    input  wire [7:0]   rx_byte,

    // addresses
    input  wire [47:0]  mac_address,
    input  wire [31:0]  ip_address,

    // register bus master
    output wire         bus_request,
    output wire         bus_write,
    output wire [31:0]  bus_address,
    output wire [31:0]  bus_write_data,
    input  wire         bus_answer,
    input  wire [31:0]  bus_read_data,
    input  wire [1:0]   bus_status,

    // event stream
    input  wire         event_valid,
    input  wire [31:0]  event_data,
    input  wire         event_last,
    input  wire [9:0]   event_words,
    output wire         event_ready,

    // status
    output wire [383:0] counters,
    output wire [96:0]  event_destination,
    output wire         request_active,
    output wire         rx_clock_present
);

    // Receive reset, from clk_sys into clk_rx
    wire reset_writer_sys;
    reg [1:0] reset_writer_sync;
    always @(posedge clk_rx)
        reset_writer_sync <= {reset_writer_sync[0], reset_writer_sys};
    assign reset_clk_rx = reset_writer_sync[1];

    // RXC divider, never reset, so the monitor sees RXC during the reset
    reg [2:0] rx_divider;
    initial rx_divider = 3'd0;
    always @(posedge clk_rx)
        rx_divider <= rx_divider + 1'b1;

    // Receive MAC and FIFO
    wire       fifo_write;
    wire [7:0] fifo_write_data;
    wire       fifo_commit;
    wire       fifo_discard;
    wire       rx_in_frame;
    wire [3:0] bad_count_gray;
    wire [3:0] runt_count_gray;
    wire [3:0] overflow_count_gray;

    eth_rx_mac receive_mac (
        .clk_rx(clk_rx),
        .reset_clk_rx(reset_clk_rx),
        .rx_valid(rx_valid),
        .rx_error(rx_error),
        .rx_byte(rx_byte),
        .fifo_write(fifo_write),
        .fifo_write_data(fifo_write_data),
        .fifo_commit(fifo_commit),
        .fifo_discard(fifo_discard),
        .in_frame(rx_in_frame),
        .bad_count_gray(bad_count_gray),
        .runt_count_gray(runt_count_gray)
    );

    wire       reset_reader_monitor;
    wire       reset_reader = reset_sys || reset_reader_monitor;
    wire       fifo_freeze;
    wire       fifo_drained;
    wire       byte_valid;
    wire [7:0] byte_data;
    wire       byte_last;

    eth_rx_fifo receive_fifo (
        .clk_rx(clk_rx),
        .reset_clk_rx(reset_clk_rx),
        .write(fifo_write),
        .write_data(fifo_write_data),
        .commit(fifo_commit),
        .discard(fifo_discard),
        .overflow_count_gray(overflow_count_gray),
        .clk_sys(clk_sys),
        .reset_reader(reset_reader),
        .freeze(fifo_freeze),
        .drained(fifo_drained),
        .byte_valid(byte_valid),
        .byte_data(byte_data),
        .byte_last(byte_last)
    );

    // RXC monitor
    wire counts_hold;
    wire partial_frame;

    eth_rx_monitor #(
        .LOST_CYCLES(RXC_LOST_CYCLES)
    ) monitor (
        .clk_sys(clk_sys),
        .reset_sys(reset_sys),
        .rx_toggle(rx_divider[2]),
        .rx_in_frame(rx_in_frame),
        .fifo_drained(fifo_drained),
        .reset_writer(reset_writer_sys),
        .reset_reader(reset_reader_monitor),
        .freeze(fifo_freeze),
        .counts_hold(counts_hold),
        .partial_frame(partial_frame),
        .rx_clock_present(rx_clock_present)
    );

    wire [3:0] bad_increment;
    wire [3:0] runt_increment;
    wire [3:0] overflow_increment;

    eth_count_crossing bad_crossing (
        .clk_sys(clk_sys),
        .hold(counts_hold),
        .count_gray(bad_count_gray),
        .increment(bad_increment)
    );

    eth_count_crossing runt_crossing (
        .clk_sys(clk_sys),
        .hold(counts_hold),
        .count_gray(runt_count_gray),
        .increment(runt_increment)
    );

    eth_count_crossing overflow_crossing (
        .clk_sys(clk_sys),
        .hold(counts_hold),
        .count_gray(overflow_count_gray),
        .increment(overflow_increment)
    );

    // Parser
    wire         arp_pending;
    wire [47:0]  arp_mac;
    wire [31:0]  arp_ip;
    wire         arp_done;
    wire         icmp_pending;
    wire [47:0]  icmp_mac;
    wire [31:0]  icmp_ip;
    wire [10:0]  icmp_length;
    wire [15:0]  icmp_checksum;
    wire         icmp_done;
    wire [10:0]  icmp_read_address;
    wire [7:0]   icmp_read_data;
    wire         slot_free;
    wire         queue_write;
    wire [7:0]   queue_write_address;
    wire [31:0]  queue_write_data;
    wire         request_commit;
    wire [15:0]  arrived_seq;
    wire [7:0]   arrived_count;
    wire [7:0]   arrived_op;
    wire [47:0]  arrived_mac;
    wire [31:0]  arrived_ip;
    wire [15:0]  arrived_port;
    wire         count_good;
    wire         count_other;
    wire         count_udp_bad;
    wire         count_queue_full;

    eth_rx_parser parser (
        .clk_sys(clk_sys),
        .reset_sys(reset_sys),
        .reset_reader(reset_reader_monitor),
        .mac_address(mac_address),
        .ip_address(ip_address),
        .byte_valid(byte_valid),
        .byte_data(byte_data),
        .byte_last(byte_last),
        .arp_pending(arp_pending),
        .arp_mac(arp_mac),
        .arp_ip(arp_ip),
        .arp_done(arp_done),
        .icmp_pending(icmp_pending),
        .icmp_mac(icmp_mac),
        .icmp_ip(icmp_ip),
        .icmp_length(icmp_length),
        .icmp_checksum(icmp_checksum),
        .icmp_done(icmp_done),
        .icmp_read_address(icmp_read_address),
        .icmp_read_data(icmp_read_data),
        .slot_free(slot_free),
        .queue_write(queue_write),
        .queue_write_address(queue_write_address),
        .queue_write_data(queue_write_data),
        .request_commit(request_commit),
        .request_seq(arrived_seq),
        .request_count(arrived_count),
        .request_op(arrived_op),
        .request_mac(arrived_mac),
        .request_ip(arrived_ip),
        .request_port(arrived_port),
        .count_good(count_good),
        .count_other(count_other),
        .count_udp_bad(count_udp_bad),
        .count_queue_full(count_queue_full)
    );

    // Request queue
    wire         request_waiting;
    wire [15:0]  request_seq;
    wire [7:0]   request_count;
    wire [7:0]   request_op;
    wire [47:0]  request_mac;
    wire [31:0]  request_ip;
    wire [15:0]  request_port;
    wire [7:0]   request_read_address;
    wire [31:0]  request_read_data;
    wire         request_release;

    eth_request_queue queue (
        .clk_sys(clk_sys),
        .reset_sys(reset_sys),
        .slot_free(slot_free),
        .write(queue_write),
        .write_address(queue_write_address),
        .write_data(queue_write_data),
        .commit(request_commit),
        .commit_seq(arrived_seq),
        .commit_count(arrived_count),
        .commit_op(arrived_op),
        .commit_mac(arrived_mac),
        .commit_ip(arrived_ip),
        .commit_port(arrived_port),
        .waiting(request_waiting),
        .request_seq(request_seq),
        .request_count(request_count),
        .request_op(request_op),
        .request_mac(request_mac),
        .request_ip(request_ip),
        .request_port(request_port),
        .read_address(request_read_address),
        .read_data(request_read_data),
        .release_slot(request_release)
    );

    // Source table
    wire        check;
    wire        verdict;
    wire        verdict_resend;
    wire        verdict_execute;
    wire [2:0]  verdict_status;
    wire [15:0] verdict_expected;
    wire        reply_stored;

    eth_source_table sources (
        .clk_sys(clk_sys),
        .reset_sys(reset_sys),
        .check(check),
        .check_ip(request_ip),
        .check_port(request_port),
        .check_seq(request_seq),
        .verdict(verdict),
        .verdict_resend(verdict_resend),
        .verdict_execute(verdict_execute),
        .verdict_status(verdict_status),
        .verdict_expected(verdict_expected),
        .reply_stored(reply_stored)
    );

    // Register engine
    wire        reply_pending;
    wire [10:0] reply_bytes;
    wire        reply_done;
    wire [8:0]  reply_read_address;
    wire [31:0] reply_read_data;
    wire        count_refused;

    eth_register_engine engine (
        .clk_sys(clk_sys),
        .reset_sys(reset_sys),
        .request_waiting(request_waiting),
        .request_seq(request_seq),
        .request_count(request_count),
        .request_op(request_op),
        .request_mac(request_mac),
        .request_ip(request_ip),
        .request_port(request_port),
        .request_read_address(request_read_address),
        .request_read_data(request_read_data),
        .request_release(request_release),
        .check(check),
        .verdict(verdict),
        .verdict_resend(verdict_resend),
        .verdict_execute(verdict_execute),
        .verdict_status(verdict_status),
        .verdict_expected(verdict_expected),
        .reply_stored(reply_stored),
        .bus_request(bus_request),
        .bus_write(bus_write),
        .bus_address(bus_address),
        .bus_write_data(bus_write_data),
        .bus_answer(bus_answer),
        .bus_read_data(bus_read_data),
        .bus_status(bus_status),
        .reply_pending(reply_pending),
        .reply_bytes(reply_bytes),
        .reply_done(reply_done),
        .reply_read_address(reply_read_address),
        .reply_read_data(reply_read_data),
        .event_destination(event_destination),
        .request_active(request_active),
        .count_refused(count_refused)
    );

    // Transmitter
    wire count_frame;
    wire count_arp;
    wire count_icmp;
    wire count_event;
    wire count_nowhere;

    eth_tx transmit (
        .clk_sys(clk_sys),
        .reset_sys(reset_sys),
        .mac_address(mac_address),
        .ip_address(ip_address),
        .arp_pending(arp_pending),
        .arp_mac(arp_mac),
        .arp_ip(arp_ip),
        .arp_done(arp_done),
        .icmp_pending(icmp_pending),
        .icmp_mac(icmp_mac),
        .icmp_ip(icmp_ip),
        .icmp_length(icmp_length),
        .icmp_checksum(icmp_checksum),
        .icmp_done(icmp_done),
        .icmp_read_address(icmp_read_address),
        .icmp_read_data(icmp_read_data),
        .reply_pending(reply_pending),
        .reply_bytes(reply_bytes),
        .reply_done(reply_done),
        .reply_read_address(reply_read_address),
        .reply_read_data(reply_read_data),
        .reply_mac(request_mac),
        .reply_ip(request_ip),
        .reply_port(request_port),
        .event_destination(event_destination),
        .event_valid(event_valid),
        .event_data(event_data),
        .event_last(event_last),
        .event_words(event_words),
        .event_ready(event_ready),
        .tx_enable(tx_enable),
        .tx_byte(tx_byte),
        .count_frame(count_frame),
        .count_arp(count_arp),
        .count_icmp(count_icmp),
        .count_event(count_event),
        .count_nowhere(count_nowhere)
    );

    // Counters
    eth_counters counter_bank (
        .clk_sys(clk_sys),
        .reset_sys(reset_sys),
        .good(count_good),
        .bad_fcs(bad_increment),
        .partial(partial_frame),
        .runt(runt_increment),
        .other(count_other),
        .overflow(overflow_increment),
        .frames(count_frame),
        .udp_bad(count_udp_bad),
        .events(count_event),
        .nowhere(count_nowhere),
        .arp(count_arp),
        .icmp(count_icmp),
        .queue_full(count_queue_full),
        .refused(count_refused),
        .counters(counters)
    );

endmodule

`default_nettype wire
