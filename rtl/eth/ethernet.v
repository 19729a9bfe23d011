// Ethernet unit
`default_nettype none

module ethernet #(
    parameter integer PHY_RESET_CYCLES = 1250000,
    parameter integer RXC_LOST_CYCLES = 125,
    parameter integer RX_DELAY_TAPS = 36
) (
    input  wire         clk_sys,
    input  wire         reset_sys,

    // RGMII and management pins
    output wire         rgmii_txc,
    output wire         rgmii_tx_ctl,
    output wire [3:0]   rgmii_txd,
    input  wire         clk_rx,
    input  wire         rgmii_rx_ctl,
    input  wire [3:0]   rgmii_rxd,
    output wire         mdc,
    inout  wire         mdio,
    output wire         phy_reset_n,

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

    // Pins
    wire       tx_enable;
    wire [7:0] tx_byte;
    wire       reset_clk_rx;
    wire       rx_valid;
    wire       rx_error;
    wire [7:0] rx_byte;

    eth_pins #(
        .PHY_RESET_CYCLES(PHY_RESET_CYCLES),
        .RX_DELAY_TAPS(RX_DELAY_TAPS)
    ) pins (
        .clk_sys(clk_sys),
        .reset_sys(reset_sys),
        .tx_enable(tx_enable),
        .tx_byte(tx_byte),
        .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd),
        .mdc(mdc),
        .mdio(mdio),
        .phy_reset_n(phy_reset_n),
        .clk_rx(clk_rx),
        .reset_clk_rx(reset_clk_rx),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd(rgmii_rxd),
        .rx_valid(rx_valid),
        .rx_error(rx_error),
        .rx_byte(rx_byte)
    );

    eth_core #(
        .RXC_LOST_CYCLES(RXC_LOST_CYCLES)
    ) core (
        .clk_sys(clk_sys),
        .reset_sys(reset_sys),
        .tx_enable(tx_enable),
        .tx_byte(tx_byte),
        .clk_rx(clk_rx),
        .reset_clk_rx(reset_clk_rx),
        .rx_valid(rx_valid),
        .rx_error(rx_error),
        .rx_byte(rx_byte),
        .mac_address(mac_address),
        .ip_address(ip_address),
        .bus_request(bus_request),
        .bus_write(bus_write),
        .bus_address(bus_address),
        .bus_write_data(bus_write_data),
        .bus_answer(bus_answer),
        .bus_read_data(bus_read_data),
        .bus_status(bus_status),
        .event_valid(event_valid),
        .event_data(event_data),
        .event_last(event_last),
        .event_words(event_words),
        .event_ready(event_ready),
        .counters(counters),
        .event_destination(event_destination),
        .request_active(request_active),
        .rx_clock_present(rx_clock_present)
    );

endmodule

`default_nettype wire
