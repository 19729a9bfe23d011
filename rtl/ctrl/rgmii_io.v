// RGMII and MDIO pins
//
// Transmit pins idle (TX_CTL low, data zero, TXC forwarded from clk_sys); receive pins
// captured by IDDRX1F in clk_rx, with a toggle per received frame for STATUS; MDC low and
// MDIO released; PHY reset held for PHY_RESET_CYCLES after clk_sys starts. The Ethernet
// protocol engines are not in this image. Clock domains: clk_sys (transmit, PHY reset),
// clk_rx (receive). Latency: one cycle per DDR cell. Specification, section 8.2.
`default_nettype none

module rgmii_io #(
    parameter integer PHY_RESET_CYCLES = 1250000  // 10 ms at 125 MHz
) (
    // transmit side
    input  wire       clk_sys,
    input  wire       reset_sys,          // synchronous to clk_sys
    output wire       rgmii_txc,
    output wire       rgmii_tx_ctl,
    output wire [3:0] rgmii_txd,
    output wire       mdc,
    inout  wire       mdio,
    output reg        phy_reset_n,
    // receive side
    input  wire       clk_rx,             // RGMII RXC from its PCLK pin
    input  wire       reset_clk_rx,       // synchronous to clk_rx
    input  wire       rgmii_rx_ctl,
    input  wire [3:0] rgmii_rxd,
    output reg  [7:0] rx_byte_clk_rx,     // captured byte, low nibble on the rising edge
    output reg        rx_frame_toggle_clk_rx  // flips at every frame start
);

    localparam integer RESET_COUNT_BITS = 21;
    localparam [RESET_COUNT_BITS-1:0] RESET_COUNT_END = PHY_RESET_CYCLES[RESET_COUNT_BITS-1:0];

    genvar lane;

    // Transmit clock forwarded through an output DDR cell
    prim_oddrx1f transmit_clock (
        .clk(clk_sys),
        .reset(reset_sys),
        .data_rise(1'b1),
        .data_fall(1'b0),
        .pad(rgmii_txc)
    );

    // Idle transmit control and data
    prim_oddrx1f transmit_control (
        .clk(clk_sys),
        .reset(reset_sys),
        .data_rise(1'b0),
        .data_fall(1'b0),
        .pad(rgmii_tx_ctl)
    );

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : transmit_data
            prim_oddrx1f ddr (
                .clk(clk_sys),
                .reset(reset_sys),
                .data_rise(1'b0),
                .data_fall(1'b0),
                .pad(rgmii_txd[lane])
            );
        end
    endgenerate

    // Management idle
    assign mdc = 1'b0;
    assign mdio = 1'bz;

    // PHY reset after clk_sys starts
    reg [RESET_COUNT_BITS-1:0] reset_count;
    always @(posedge clk_sys) begin
        if (reset_sys) begin
            reset_count <= {RESET_COUNT_BITS{1'b0}};
            phy_reset_n <= 1'b0;
        end else if (reset_count != RESET_COUNT_END) begin
            reset_count <= reset_count + 1'b1;
        end else begin
            phy_reset_n <= 1'b1;
        end
    end

    // Receive cells
    wire [3:0] rx_rise;
    wire [3:0] rx_fall;
    wire       rx_valid_rise;
    wire       rx_error_fall;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : receive_data
            prim_iddrx1f ddr (
                .clk(clk_rx),
                .reset(reset_clk_rx),
                .pad(rgmii_rxd[lane]),
                .data_rise(rx_rise[lane]),
                .data_fall(rx_fall[lane])
            );
        end
    endgenerate

    prim_iddrx1f receive_control (
        .clk(clk_rx),
        .reset(reset_clk_rx),
        .pad(rgmii_rx_ctl),
        .data_rise(rx_valid_rise),
        .data_fall(rx_error_fall)
    );

    // Frame starts
    reg rx_valid_last;
    always @(posedge clk_rx) begin
        if (reset_clk_rx) begin
            rx_byte_clk_rx <= 8'd0;
            rx_valid_last <= 1'b0;
            rx_frame_toggle_clk_rx <= 1'b0;
        end else begin
            rx_byte_clk_rx <= {rx_fall, rx_rise};
            rx_valid_last <= rx_valid_rise;
            if (rx_valid_rise && !rx_valid_last && !rx_error_fall)
                rx_frame_toggle_clk_rx <= ~rx_frame_toggle_clk_rx;
        end
    end

endmodule

`default_nettype wire
