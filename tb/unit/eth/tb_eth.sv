// Ethernet unit bench
`timescale 1ns/1ps
`default_nettype none

module tb_eth;
    `include "unit_bench.svh"

    localparam realtime SYS_HALF = 4.0;
    localparam realtime RXC_HALF = 4.0004;     // RXC 100 ppm slower than clk_sys
    localparam int LATE_CYCLES = 4000;
    localparam int ABSENT_CYCLES = 300;

    // Clocks and reset
    logic clk_sys = 1'b0;
    logic clk_rx = 1'b0;
    logic rxc_run = 1'b1;
    logic reset_sys = 1'b1;

    always #(SYS_HALF) clk_sys = ~clk_sys;

    initial begin
        #1.3;
        forever begin
            if (rxc_run) begin
                clk_rx = 1'b1;
                #(RXC_HALF) clk_rx = 1'b0;
                #(RXC_HALF);
            end else begin
                #1.0;
            end
        end
    end

    // Unit
    wire        rgmii_txc;
    wire        rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    logic       rgmii_rx_ctl = 1'b0;
    logic [3:0] rgmii_rxd = 4'd0;
    wire        mdc;
    wire        mdio;
    wire        phy_reset_n;
    wire        bus_request;
    wire        bus_write;
    wire [31:0] bus_address;
    wire [31:0] bus_write_data;
    logic       bus_answer = 1'b0;
    logic [31:0] bus_read_data = 32'd0;
    logic [1:0] bus_status = 2'd0;
    logic       event_valid = 1'b0;
    logic [31:0] event_data = 32'd0;
    logic       event_last = 1'b0;
    logic [9:0] event_words = 10'd0;
    wire        event_ready;
    wire [383:0] counters;
    wire [96:0] event_destination;
    wire        request_active;
    wire        rx_clock_present;

    ethernet #(
        .PHY_RESET_CYCLES(100),
        .RXC_LOST_CYCLES(125)
    ) dut (
        .clk_sys(clk_sys),
        .reset_sys(reset_sys),
        .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd),
        .clk_rx(clk_rx),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd(rgmii_rxd),
        .mdc(mdc),
        .mdio(mdio),
        .phy_reset_n(phy_reset_n),
        .mac_address(48'h02004B524D50),
        .ip_address(32'hC0A80164),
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

    // Stub register slave: late answers for 0xD..., clock absent for 0xC..., refused 0xE...
    logic [31:0] memory [logic [31:0]];
    int unsigned bus_accesses = 0;
    bit          bus_pending = 1'b0;

    initial begin
        int delay;
        logic [31:0] address;
        logic [31:0] data;
        logic        write;
        logic [1:0]  status;
        forever begin
            @(posedge clk_sys);
            bus_answer <= 1'b0;
            if (bus_request) begin
                bus_accesses++;
                address = bus_address;
                data = bus_write_data;
                write = bus_write;
                status = (address[31:28] == 4'hE) ? 2'd2 : (address[31:28] == 4'hC) ? 2'd1 : 2'd0;
                delay = (address[31:28] == 4'hD) ? LATE_CYCLES
                        : (address[31:28] == 4'hC) ? ABSENT_CYCLES : 1 + int'(address[4:2]);
                for (int i = 1; i < delay && !reset_sys; i++) begin
                    @(posedge clk_sys);
                    if (bus_request) bench_error("bus request while one is pending");
                end
                @(posedge clk_sys);
                if (bus_request) bench_error("bus request while one is pending");
                // the slave shares reset_sys, so an answer due in the reset is never given
                if (reset_sys) continue;
                bus_answer <= 1'b1;
                bus_status <= status;
                if (status != 2'd0)
                    bus_read_data <= 32'd0;
                else if (write) begin
                    memory[address] = data;
                    bus_read_data <= 32'hDEADBEEF;
                end else
                    bus_read_data <= memory.exists(address) ? memory[address] : address ^ 32'h5A5A5A5A;
            end
        end
    end

    // Event source: an event is offered only when all its words are queued
    logic [31:0] event_queue [$];
    int          event_lengths [$];
    int          event_left = 0;

    always @(posedge clk_sys) begin
        if (event_valid && event_ready) begin
            void'(event_queue.pop_front());
            event_left = event_left - 1;
        end
        if (event_left == 0 && event_lengths.size() > 0)
            event_left = event_lengths.pop_front();
        event_valid <= (event_left > 0);
        event_data <= (event_left > 0) ? event_queue[0] : 32'd0;
        event_last <= (event_left == 1);
        if (event_left > 0 && !(event_valid && !event_ready))
            event_words <= (event_valid && event_ready) ? event_words : 10'(event_left);
    end

    // PHY transmit model
    task automatic phy_send(input byte data[$], input int error_at);
        for (int i = 0; i < data.size(); i++) begin
            @(negedge clk_rx);
            #2.0;
            rgmii_rxd = data[i][3:0];
            rgmii_rx_ctl = 1'b1;
            @(posedge clk_rx);
            #2.0;
            rgmii_rxd = data[i][7:4];
            rgmii_rx_ctl = (i == error_at) ? 1'b0 : 1'b1;
        end
        @(negedge clk_rx);
        #2.0;
        rgmii_rxd = 4'd0;
        rgmii_rx_ctl = 1'b0;
    endtask

    task automatic phy_idle(input int cycles);
        repeat (cycles) @(posedge clk_rx);
    endtask

    // PHY receive model
    byte         tx_current [$];
    byte         tx_frames [$][$];
    logic [3:0]  tx_low;
    logic        tx_enable_low = 1'b0;
    logic        tx_active = 1'b0;
    int unsigned tx_gap = 0;
    int unsigned tx_gap_least = 1000;

    always @(posedge rgmii_txc) begin
        #1.0;
        tx_low = rgmii_txd;
        tx_enable_low = rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin
        #1.0;
        if (tx_enable_low && rgmii_tx_ctl) begin
            if (!tx_active && tx_gap < 12)
                bench_error($sformatf("inter-frame gap of %0d bytes", tx_gap));
            if (!tx_active && tx_gap < tx_gap_least)
                tx_gap_least = tx_gap;
            tx_active = 1'b1;
            tx_current.push_back({rgmii_txd, tx_low});
        end else begin
            if (tx_active) begin
                tx_frames.push_back(tx_current);
                tx_current = {};
                tx_gap = 0;
            end
            tx_active = 1'b0;
            if (tx_gap < 1000) tx_gap++;
        end
    end

    // Compare captured frames with the expected ones in order
    string expected [$];
    int    frames_checked = 0;

    function automatic string hex_of(input byte data[$]);
        string text = "";
        foreach (data[i]) text = {text, $sformatf("%02x", data[i])};
        return text;
    endfunction

    always @(posedge clk_sys) begin
        while (tx_frames.size() > 0) begin
            byte   frame [$];
            string got;
            frame = tx_frames.pop_front();
            got = hex_of(frame);
            frames_checked++;
            if (expected.size() == 0) begin
                bench_error($sformatf("unexpected frame %s", got));
            end else begin
                string want;
                want = expected.pop_front();
                if (got == want) bench_passed++;
                else begin
                    bench_failed++;
                    $display("MISMATCH frame %0d\n  got      %s\n  expected %s", frames_checked, got, want);
                end
            end
        end
    end

    // Script
    function automatic void parse_bytes(input string text, ref byte data[$]);
        data = {};
        for (int i = 0; i + 1 < text.len(); i += 2)
            data.push_back(byte'(text.substr(i, i + 1).atohex()));
    endfunction

    initial begin
        string lines [$];
        string path;
        int    line_count;
        line_count = 0;

        if (!$value$plusargs("script=%s", path)) path = "script.txt";
        if (!bench_read_lines(path, lines)) begin
            bench_error({"cannot read ", path});
            lines = {};
        end

        repeat (20) @(posedge clk_sys);
        reset_sys <= 1'b0;
        wait (rx_clock_present);
        phy_idle(50);
        `CHECK("MDC low", mdc, 1'b0)
        `CHECK("MDIO released", mdio, 1'bz)
        `CHECK("PHY out of reset", phy_reset_n, 1'b1)

        foreach (lines[n]) begin
            string fields [$];
            string command;
            bench_split(lines[n], fields);
            if (fields.size() == 0) continue;
            line_count++;
            command = fields[0];

            if (command == "note" && fields.size() == 2) begin
                $display("[%0t ns] %s", $time / 1000, fields[1]);
            end else if (command == "send" && fields.size() == 4) begin
                byte data [$];
                parse_bytes(fields[3], data);
                phy_idle(fields[1].atoi());
                phy_send(data, fields[2].atoi());
            end else if (command == "cut" && fields.size() == 4) begin
                // send the first bytes, then stop RXC in mid-frame for the given ns
                byte data [$];
                byte part [$];
                parse_bytes(fields[3], data);
                for (int i = 0; i < fields[1].atoi(); i++) part.push_back(data[i]);
                phy_idle(16);
                phy_send(part, -1);
                rgmii_rx_ctl = 1'b1;
                @(posedge clk_rx);
                rxc_run = 1'b0;
                #(fields[2].atoi() * 1.0);
                `CHECK("RXC loss seen", rx_clock_present, 1'b0)
                rgmii_rx_ctl = 1'b0;
                rxc_run = 1'b1;
            end else if (command == "present" && fields.size() == 1) begin
                // wait for the end of the receive reset sequence, then go on at once
                wait (rx_clock_present);
            end else if (command == "sysreset" && fields.size() == 2) begin
                // pulse reset_sys for the given clk_sys cycles
                @(posedge clk_sys);
                reset_sys <= 1'b1;
                repeat (fields[1].atoi()) @(posedge clk_sys);
                reset_sys <= 1'b0;
                @(posedge clk_sys);
                `CHECK("no bus request after reset", bus_request, 1'b0)
                `CHECK("receive held after reset", rx_clock_present, 1'b0)
            end else if (command == "expect" && fields.size() == 2) begin
                expected.push_back(fields[1]);
            end else if (command == "wait" && fields.size() == 2) begin
                phy_idle(fields[1].atoi());
            end else if (command == "event" && fields.size() > 1) begin
                for (int i = 1; i < fields.size(); i++) event_queue.push_back(bench_hex(fields[i]));
                event_lengths.push_back(fields.size() - 1);
            end else if (command == "counters" && fields.size() == 13) begin
                for (int c = 0; c < 12; c++)
                    `CHECK($sformatf("counter %0d", c), counters[32 * c +: 32], bench_hex(fields[c + 1]))
            end else if (command == "accesses" && fields.size() == 2) begin
                `CHECK("bus accesses", bus_accesses, fields[1].atoi())
            end else begin
                bench_error({"bad script line: ", lines[n]});
            end
        end

        phy_idle(2000);
        if (expected.size() > 0)
            bench_error($sformatf("%0d expected frames never sent", expected.size()));
        if (line_count == 0)
            bench_error("no script lines");
        $display("%0d frames compared, least inter-frame gap %0d bytes", frames_checked, tx_gap_least);
        `CHECK("gap between frames sent back to back", tx_gap_least, 14)
        $display("%0d passed, %0d failed", bench_passed, bench_failed);
        if (bench_failed != 0) $fatal(1, "tb_eth failed");
        $finish;
    end

    // Time-out
    initial begin
        #20ms;
        bench_error("time-out");
        $display("%0d passed, %0d failed", bench_passed, bench_failed);
        $fatal(1, "tb_eth time-out");
    end

endmodule

`default_nettype wire
