// Ethernet request path bench
`timescale 1ns/1ps
`default_nettype none

module tb_eth_request;
    `include "unit_bench.svh"

    localparam realtime SYS_HALF = 4.0;
    localparam realtime RXC_HALF = 4.0004;     // RXC 100 ppm slower than clk_sys
    localparam int WAIT_LIMIT = 40000;         // clk_sys cycles for any one wait of the script
    localparam int FAILURE_LIMIT = 200;        // a run this broken stops early
    localparam int ACTIVE_SLACK = 2;           // request_active may lead or trail by this many cycles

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

    int unsigned sys_cycle = 0;
    always @(posedge clk_sys) sys_cycle++;

    // Unit
    wire         rgmii_txc;
    wire         rgmii_tx_ctl;
    wire [3:0]   rgmii_txd;
    logic        rgmii_rx_ctl = 1'b0;
    logic [3:0]  rgmii_rxd = 4'd0;
    wire         mdc;
    wire         mdio;
    wire         phy_reset_n;
    wire         bus_request;
    wire         bus_write;
    wire [31:0]  bus_address;
    wire [31:0]  bus_write_data;
    logic        bus_answer = 1'b0;
    logic [31:0] bus_read_data = 32'd0;
    logic [1:0]  bus_status = 2'd0;
    logic        event_valid = 1'b0;
    logic [31:0] event_data = 32'd0;
    logic        event_last = 1'b0;
    logic [9:0]  event_words = 10'd0;
    wire         event_ready;
    wire [383:0] counters;
    wire [96:0]  event_destination;
    wire         request_active;
    wire         rx_clock_present;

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

    // Accesses the script expects, in order
    typedef struct {
        bit          write;
        logic [31:0] address;
        logic [31:0] data;
        bit          last;
    } access_t;

    access_t     expected_accesses [$];
    int unsigned bus_accesses = 0;

    // Register-bus responder: clk_sys registers in a few cycles, slot-clocked ones in tens,
    // table windows in five; 0xC... clock absent, 0xE... and unmapped addresses refused.
    // Under a stall every answer is held until the script releases it.
    logic [31:0] memory [logic [31:0]];
    bit          stall_mode = 1'b0;
    bit          release_now = 1'b0;
    bit          holding = 1'b0;
    bit          responder_busy = 1'b0;
    bit          answer_last = 1'b0;

    function automatic int answer_delay(input logic [31:0] address);
        if (address[31:28] == 4'hC) return 40;
        if (address[31:28] == 4'hE) return 2;
        if (address < 32'h100) return 1 + int'(address[3:2]);
        if (address < 32'h600) return 20 + 8 * int'(address[4:2]);
        if (address >= 32'h10000 && address <= 32'h3FFFC) return 5;
        return 2;
    endfunction

    function automatic logic [1:0] answer_status(input bit write, input logic [31:0] address);
        if (address[31:28] == 4'hC) return 2'd1;
        if (address[31:28] == 4'hE) return 2'd2;
        if (address < 32'h100)
            return (write && (address == 32'h0 || address == 32'h2C || address == 32'hB8 || address == 32'hBC))
                   ? 2'd2 : 2'd0;
        if (address < 32'h600) return 2'd0;
        if (address >= 32'h10000 && address <= 32'h3FFFC) return write ? 2'd0 : 2'd2;
        return 2'd2;
    endfunction

    // read value as the register block gives it, the destination words from the unit's port
    function automatic logic [31:0] read_value(input logic [31:0] address);
        logic [31:0] value;
        case (address)
            32'h0000: return 32'h4B524D50;
            32'h0028: return {event_destination[15:0], 15'd0, event_destination[96]};
            32'h002C: return event_destination[47:16];
            32'h00B8: return {16'd0, event_destination[95:80]};
            32'h00BC: return event_destination[79:48];
            default: ;
        endcase
        if (address >= 32'h0200 && address <= 32'h020C) begin
            value = memory.exists(address) ? memory[address] : 32'd0;
            memory.delete(address);
            return value;
        end
        return memory.exists(address) ? memory[address] : address ^ 32'h5A5A5A5A;
    endfunction

    initial begin
        forever begin
            logic [31:0] address;
            logic [31:0] data;
            logic        write;
            logic [1:0]  status;
            bit          last;
            int          delay;
            @(posedge clk_sys);
            bus_answer <= 1'b0;
            answer_last <= 1'b0;
            if (bus_request) begin
                bus_accesses++;
                address = bus_address;
                data = bus_write_data;
                write = bus_write;
                last = 1'b1;
                if (expected_accesses.size() == 0) begin
                    bench_error($sformatf("unexpected bus access %0d, write %0d address %h data %h",
                                          bus_accesses, write, address, data));
                end else begin
                    access_t want;
                    want = expected_accesses.pop_front();
                    last = want.last;
                    if (write == want.write && address == want.address && (!write || data == want.data))
                        bench_passed++;
                    else begin
                        bench_failed++;
                        $display("MISMATCH bus access %0d: got write %0d %h %h, expected write %0d %h %h",
                                 bus_accesses, write, address, data, want.write, want.address, want.data);
                    end
                end
                responder_busy = 1'b1;
                if (stall_mode) begin
                    holding = 1'b1;
                    while (!release_now) begin
                        @(posedge clk_sys);
                        if (bus_request) bench_error("bus request while one is held");
                    end
                    release_now = 1'b0;
                    holding = 1'b0;
                end else begin
                    delay = answer_delay(address);
                    for (int i = 1; i < delay; i++) begin
                        @(posedge clk_sys);
                        if (bus_request) bench_error("bus request while one is pending");
                    end
                end
                @(posedge clk_sys);
                if (bus_request) bench_error("bus request while one is pending");
                status = answer_status(write, address);
                bus_answer <= 1'b1;
                answer_last <= last;
                bus_status <= status;
                if (write) begin
                    if (status == 2'd0) memory[address] = data;
                    bus_read_data <= data;
                end else
                    bus_read_data <= (status != 2'd0) ? 32'd0 : read_value(address);
                responder_busy = 1'b0;
            end
        end
    end

    // request_active from the first access of a request to the answer of its last
    bit          in_request = 1'b0;
    bit          executing_before = 1'b0;
    bit          active_low_seen = 1'b0;
    int          early_run = 0;
    bit          run_after_end = 1'b0;
    int unsigned active_checks = 0;

    always @(posedge clk_sys) begin
        bit executing;
        bit ending;
        // a reset drops the request being executed
        if (reset_sys) in_request = 1'b0;
        if (bus_request && !in_request) begin
            in_request = 1'b1;
            active_low_seen = 1'b0;
        end
        executing = in_request;
        ending = in_request && bus_answer && answer_last;

        if (reset_sys) begin
            early_run = 0;
        end else if (executing) begin
            if (early_run > ACTIVE_SLACK + (run_after_end ? ACTIVE_SLACK : 0))
                bench_error($sformatf("request_active high %0d cycles before the first access", early_run));
            early_run = 0;
            active_checks++;
            if (request_active !== 1'b1 && !active_low_seen) begin
                active_low_seen = 1'b1;
                if (bench_reported < BENCH_REPORT_LIMIT) begin
                    bench_reported++;
                    $display("MISMATCH request_active low in cycle %0d while a request executes (access %0d)",
                             sys_cycle, bus_accesses);
                end
            end
        end else if (request_active === 1'b1) begin
            if (early_run == 0) run_after_end = executing_before;
            early_run++;
        end else begin
            if (early_run > (run_after_end ? ACTIVE_SLACK : 0))
                bench_error($sformatf("request_active high %0d cycles with no request executing (cycle %0d)",
                                      early_run, sys_cycle));
            early_run = 0;
        end
        executing_before = executing;

        // one check per request
        if (ending) begin
            in_request = 1'b0;
            if (active_low_seen) bench_failed++;
            else bench_passed++;
        end
    end

    // Event source: an event is offered only when all its words are queued
    logic [31:0] event_queue [$];
    int          event_lengths [$];
    int          event_left = 0;
    int          event_length = 0;

    always @(posedge clk_sys) begin
        if (event_valid && event_ready) begin
            void'(event_queue.pop_front());
            event_left = event_left - 1;
        end
        if (event_left == 0 && event_lengths.size() > 0) begin
            event_left = event_lengths.pop_front();
            event_length = event_left;
        end
        event_valid <= (event_left > 0);
        event_data <= (event_left > 0) ? event_queue[0] : 32'd0;
        event_last <= (event_left == 1);
        event_words <= 10'(event_length);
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
    int unsigned frames_seen = 0;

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
            tx_active = 1'b1;
            tx_current.push_back({rgmii_txd, tx_low});
        end else begin
            if (tx_active) begin
                tx_frames.push_back(tx_current);
                tx_current = {};
                tx_gap = 0;
                frames_seen++;
            end
            tx_active = 1'b0;
            if (tx_gap < 1000) tx_gap++;
        end
    end

    // Compare each kind of frame with its own expected list, in order
    string expected [string][$];
    int    frames_checked = 0;

    function automatic string hex_of(input byte data[$]);
        string text = "";
        foreach (data[i]) text = {text, $sformatf("%02x", data[i])};
        return text;
    endfunction

    // preamble and SFD are bytes 0..7 of a captured frame
    function automatic string kind_of(input byte data[$]);
        if (data.size() < 8 + 42) return "short";
        if ({data[20], data[21]} == 16'h0806) return "arp";
        if ({data[20], data[21]} != 16'h0800) return "other";
        if (data[31] == 8'd1) return "echo";
        if (data[31] != 8'd17) return "other";
        if ({data[42], data[43]} == 16'h4B52) return "reply";
        if ({data[42], data[43]} == 16'h4B45) return "event";
        return "other";
    endfunction

    always @(posedge clk_sys) begin
        while (tx_frames.size() > 0) begin
            byte   frame [$];
            string got;
            string kind;
            frame = tx_frames.pop_front();
            got = hex_of(frame);
            kind = kind_of(frame);
            frames_checked++;
            if (!expected.exists(kind) || expected[kind].size() == 0) begin
                bench_error($sformatf("unexpected %s frame %0d: %s", kind, frames_checked, got));
            end else begin
                string want;
                want = expected[kind].pop_front();
                if (got == want) bench_passed++;
                else begin
                    bench_failed++;
                    $display("MISMATCH %s frame %0d\n  got      %s\n  expected %s", kind, frames_checked, got, want);
                end
            end
        end
    end

    // Waits of the script
    function automatic bit quiet();
        return !responder_busy && !bus_request && !bus_answer && !rgmii_tx_ctl && !tx_active
               && request_active !== 1'b1 && event_queue.size() == 0 && event_lengths.size() == 0
               && !event_valid;
    endfunction

    task automatic wait_idle(input int cycles);
        int run = 0;
        int waited = 0;
        while (run < cycles && waited < WAIT_LIMIT) begin
            @(posedge clk_sys);
            run = quiet() ? run + 1 : 0;
            waited++;
        end
        if (run < cycles) bench_error($sformatf("unit not idle for %0d cycles", cycles));
    endtask

    task automatic wait_frames(input int count);
        int waited = 0;
        while (frames_seen < count && waited < WAIT_LIMIT) begin
            @(posedge clk_sys);
            waited++;
        end
        if (frames_seen < count) bench_error($sformatf("%0d frames sent, %0d expected", frames_seen, count));
    endtask

    task automatic wait_accesses(input int count);
        int waited = 0;
        while (bus_accesses < count && waited < WAIT_LIMIT) begin
            @(posedge clk_sys);
            waited++;
        end
        if (bus_accesses < count) bench_error($sformatf("%0d bus accesses, %0d expected", bus_accesses, count));
    endtask

    task automatic release_held(input bit keep);
        int waited = 0;
        while (!holding && waited < WAIT_LIMIT) begin
            @(posedge clk_sys);
            waited++;
        end
        if (!holding) bench_error("release: no access held");
        stall_mode = keep;
        release_now = 1'b1;
        @(posedge clk_sys);
    endtask

    // Script
    function automatic void parse_bytes(input string text, ref byte data[$]);
        data = {};
        for (int i = 0; i + 1 < text.len(); i += 2)
            data.push_back(byte'(text.substr(i, i + 1).atohex()));
    endfunction

    function automatic logic [47:0] hex48(input string text);
        logic [511:0] wide;
        void'(bench_hex_wide(text, wide));
        return wide[47:0];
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

        foreach (lines[n]) begin
            string fields [$];
            string command;
            if (bench_failed > FAILURE_LIMIT) begin
                bench_error($sformatf("more than %0d failures, script stopped at line %0d", FAILURE_LIMIT, n));
                break;
            end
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
                wait (rx_clock_present);
            end else if (command == "sysreset" && fields.size() == 2) begin
                @(posedge clk_sys);
                reset_sys <= 1'b1;
                repeat (fields[1].atoi()) @(posedge clk_sys);
                reset_sys <= 1'b0;
                @(posedge clk_sys);
                `CHECK("no bus request after reset", bus_request, 1'b0)
                `CHECK("request_active low after reset", request_active, 1'b0)
            end else if (command == "expect" && fields.size() == 3) begin
                expected[fields[1]].push_back(fields[2]);
            end else if (command == "access" && fields.size() == 5) begin
                access_t access;
                access.write = fields[1].atoi() != 0;
                access.address = bench_hex(fields[2]);
                access.data = bench_hex(fields[3]);
                access.last = fields[4].atoi() != 0;
                expected_accesses.push_back(access);
            end else if (command == "stall" && fields.size() == 2) begin
                stall_mode = fields[1].atoi() != 0;
            end else if (command == "release" && fields.size() == 2) begin
                release_held(fields[1].atoi() != 0);
            end else if (command == "wait" && fields.size() == 2) begin
                phy_idle(fields[1].atoi());
            end else if (command == "waitidle" && fields.size() == 2) begin
                wait_idle(fields[1].atoi());
            end else if (command == "waitframes" && fields.size() == 2) begin
                wait_frames(fields[1].atoi());
            end else if (command == "waitaccess" && fields.size() == 2) begin
                wait_accesses(fields[1].atoi());
            end else if (command == "event" && fields.size() > 1) begin
                for (int i = 1; i < fields.size(); i++) event_queue.push_back(bench_hex(fields[i]));
                event_lengths.push_back(fields.size() - 1);
            end else if (command == "counters" && fields.size() == 13) begin
                for (int c = 0; c < 12; c++)
                    `CHECK($sformatf("line %0d counter %0d", n, c), counters[32 * c +: 32], bench_hex(fields[c + 1]))
            end else if (command == "destination" && fields.size() == 2 && fields[1] == "zero") begin
                `CHECK($sformatf("line %0d event_destination cleared", n), event_destination, 97'd0)
            end else if (command == "destination" && fields.size() == 2 && fields[1] == "0") begin
                `CHECK($sformatf("line %0d no event destination", n), event_destination[96], 1'b0)
            end else if (command == "destination" && fields.size() == 5 && fields[1] == "1") begin
                `CHECK($sformatf("line %0d event destination", n), event_destination,
                       {1'b1, hex48(fields[2]), bench_hex(fields[3]), 16'(bench_hex(fields[4]))})
            end else begin
                bench_error({"bad script line: ", lines[n]});
            end
        end

        phy_idle(2000);
        foreach (expected[kind])
            if (expected[kind].size() > 0)
                bench_error($sformatf("%0d expected %s frames never sent", expected[kind].size(), kind));
        if (expected_accesses.size() > 0)
            bench_error($sformatf("%0d expected bus accesses never made", expected_accesses.size()));
        if (line_count == 0) bench_error("no script lines");
        $display("%0d frames compared, %0d bus accesses, request_active checked in %0d cycles",
                 frames_checked, bus_accesses, active_checks);
        bench_finish();
    end

    // Time-out
    initial begin
        #200ms;
        bench_error("time-out");
        bench_finish();
    end

endmodule

`default_nettype wire
