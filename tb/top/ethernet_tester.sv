// Ethernet test driver and checker
`timescale 1ps/1ps
`default_nettype none

// Register bus and sequencer state of krump_top, for the probe at HOLD entry
`ifndef TOPBENCH_BUS
`define TOPBENCH_BUS tb_top.dut.control
`endif
`ifndef TOPBENCH_SEQUENCER_STATE
`define TOPBENCH_SEQUENCER_STATE tb_top.dut.control.sequencer.state
`endif
`ifndef TOPBENCH_HOLD_MAIN_SYS
`define TOPBENCH_HOLD_MAIN_SYS tb_top.dut.hold_main_sys
`endif

module ethernet_tester #(
    parameter integer RUN_START_SLOT = 1024
) (
    output wire        rxc,
    output wire        rx_ctl,
    output wire [3:0]  rxd,
    input  wire        txc,
    input  wire        tx_ctl,
    input  wire [3:0]  txd,
    input  wire        phy_reset_n,
    input  wire [31:0] slot,               // bench timing slot
    input  wire [31:0] syncs,
    input  integer     sync_edges_left,    // slot edges until the timing source's pending sync
    input  wire [31:0] clock_stops,        // slot-clock stops so far
    input  longint unsigned stop_time,     // time of the last slot-clock stop
    input  wire [3:0]  resets,             // 0 clk_sys, 1 clk_rx, 2 clk125, 3 clk_rx reset request (board nets)
    output reg         osc_stop_toggle,    // the bench stops the oscillator for osc_stop_ps
    output integer     osc_stop_ps,
    output integer     recoveries,         // recoveries the list causes without a slot-clock stop
    output integer     recoveries_planned,
    output reg         enabled,
    output reg         done,
    output integer     passed,
    output integer     failed
);
    localparam integer STREAMS = 4;
    localparam integer STREAM_REPLY = 0;
    localparam integer STREAM_EVENT = 1;
    localparam integer STREAM_ARP = 2;
    localparam integer STREAM_ECHO = 3;
    localparam integer EVENT_PORT = 16'h4B45;
    localparam integer MIN_FRAME = 64;
    localparam integer MAX_REPORTS = 30;
    localparam integer PROGRESS_FRAMES = 50;
    localparam longint CUT_WINDOW_PS = 200000;

    wire frame_toggle;
    integer pin_errors;

    rgmii_phy_model phy (
        .phy_reset_n(phy_reset_n),
        .rxc(rxc), .rx_ctl(rx_ctl), .rxd(rxd), .txc(txc), .tx_ctl(tx_ctl), .txd(txd),
        .frame_toggle(frame_toggle), .pin_errors(pin_errors)
    );

    integer reports = 0;
    task automatic fail(input string message);
        failed = failed + 1;
        if (reports < MAX_REPORTS) $display("FAIL %0t ps: ethernet: %s", $time, message);
        reports = reports + 1;
    endtask

    // CRC-32 of IEEE 802.3, reflected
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

    // ones' complement sum over big-endian 16-bit words
    function automatic logic [15:0] checksum(input logic [7:0] data [$], input integer first, input integer count,
                                             input logic [31:0] start);
        logic [31:0] sum;
        integer i;
        sum = start;
        for (i = 0; i < count; i = i + 2)
            sum = sum + {data[first + i], (i + 1 < count) ? data[first + i + 1] : 8'd0};
        while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
        return ~sum[15:0];
    endfunction

    function automatic integer hex_digit(input byte c);
        if (c >= "0" && c <= "9") return c - "0";
        if (c >= "a" && c <= "f") return c - "a" + 10;
        if (c >= "A" && c <= "F") return c - "A" + 10;
        return -1;
    endfunction

    // Request list
    typedef struct {
        string when;
        integer first;
        integer second;
        string action;
        integer value;
        integer offset;
        integer length;
        integer line;
    } request_t;
    request_t requests [$];
    logic [7:0] request_bytes [$];

    // Expected frames, in one list; each stream keeps its own cursor
    integer expect_offset [$];
    integer expect_length [$];
    integer expect_stream [$];
    bit expect_optional [$];
    bit expect_alternative [$];         // may stand in for the entry before it
    integer expect_line [$];
    string expect_delay_kind [$];       // tag delay:KIND:LINE, "" without
    integer expect_delay_line [$];
    bit expect_rates [$];               // tag rates
    integer expect_equal [$];           // tag equal:LINE, the eth_expect.txt line of an earlier frame
    bit icmp_streams = 1'b0;            // ARP and echo replies in streams of their own

    // frames that a later entry must equal byte for byte (a repeat answered from the stored reply)
    bit referenced [int];
    typedef logic [7:0] frame_t [$];
    frame_t matched_frames [int];

    // the end of each request frame at the pins (its last FCS nibble), by request line
    integer queued_lines [$];
    longint unsigned request_end [int];
    logic [7:0] expect_bytes [$];
    bit expect_mask [$];
    integer cursor [0:STREAMS-1];
    integer received [0:STREAMS-1];
    integer required_left;
    bit requests_done = 1'b0;
    integer frames_queued = 0;

    function automatic bit parse_hex(input string text, output logic [7:0] bytes [$], output bit mask [$]);
        integer i;
        integer high;
        integer low;
        bytes.delete();
        mask.delete();
        if (text.len() % 2 != 0) return 1'b0;
        for (i = 0; i < text.len(); i = i + 2) begin
            if (text.getc(i) == "x" && text.getc(i + 1) == "x") begin
                bytes.push_back(8'd0);
                mask.push_back(1'b0);
            end else begin
                high = hex_digit(text.getc(i));
                low = hex_digit(text.getc(i + 1));
                if (high < 0 || low < 0) return 1'b0;
                bytes.push_back(8'(high * 16 + low));
                mask.push_back(1'b1);
            end
        end
        return 1'b1;
    endfunction

    // Tags of an expected frame, comma-separated: delay:KIND:LINE, rates, equal:LINE
    function automatic bit parse_tags(input string tags, output string kind, output integer delay_line,
                                      output bit rates, output integer equal_line);
        string item;
        integer start;
        integer colon;
        kind = "";
        delay_line = 0;
        rates = 1'b0;
        equal_line = 0;
        start = 0;
        for (int i = 0; i <= tags.len(); i++) begin
            if (i < tags.len() && tags.getc(i) != ",") continue;
            item = tags.substr(start, i - 1);
            start = i + 1;
            colon = -1;
            for (int j = item.len() - 1; j >= 0 && colon < 0; j--) if (item.getc(j) == ":") colon = j;
            if (item.len() == 0) continue;
            if (item == "rates") rates = 1'b1;
            else if (item.len() > 8 && item.substr(0, 5) == "delay:" && colon > 6) begin
                kind = item.substr(6, colon - 1);
                delay_line = item.substr(colon + 1, item.len() - 1).atoi();
                if (delay_line <= 0) return 1'b0;
            end else if (item.len() > 6 && item.substr(0, 5) == "equal:") begin
                equal_line = item.substr(6, item.len() - 1).atoi();
                if (equal_line <= 0) return 1'b0;
            end else return 1'b0;
        end
        return 1'b1;
    endfunction

    task automatic load_failure(input string message);
        $display("FAIL ethernet: %s", message);
        $display("0 passed, 1 failed");
        $c("std::exit(1);");
    endtask

    // load both lists
    initial begin : setup
        string case_dir;
        string path;
        string line;
        string when;
        string action;
        string stream;
        string flag;
        string text;
        string tags;
        string delay_kind;
        integer delay_line;
        integer equal_line;
        integer fields;
        bit rates;
        integer file;
        integer line_number;
        integer first;
        integer second;
        integer value;
        integer i;
        logic [7:0] bytes [$];
        bit mask [$];
        request_t request;
        enabled = 1'b0;
        done = 1'b1;
        passed = 0;
        failed = 0;
        osc_stop_toggle = 1'b0;
        osc_stop_ps = 0;
        recoveries = 0;
        recoveries_planned = 0;
        required_left = 0;
        for (i = 0; i < STREAMS; i = i + 1) begin
            cursor[i] = 0;
            received[i] = 0;
        end
        if ($value$plusargs("eth_case=%s", case_dir)) begin
            enabled = 1'b1;
            done = 1'b0;
            path = {case_dir, "/eth_requests.txt"};
            file = $fopen(path, "r");
            if (file == 0) load_failure($sformatf("cannot open %s", path));
            line_number = 0;
            while ($fgets(line, file) > 0) begin
                line_number = line_number + 1;
                if (line.len() < 2 || line.getc(0) == "#") continue;
                if ($sscanf(line, "%s %d %d %s %d %s", when, first, second, action, value, text) != 6)
                    load_failure($sformatf("%s line %0d: six fields expected", path, line_number));
                request.when = when;
                request.first = first;
                request.second = second;
                request.action = action;
                request.value = value;
                request.offset = request_bytes.size();
                request.length = 0;
                request.line = line_number;
                if (text != "-") begin
                    if (!parse_hex(text, bytes, mask))
                        load_failure($sformatf("%s line %0d: bad hex", path, line_number));
                    foreach (bytes[j]) request_bytes.push_back(bytes[j]);
                    request.length = bytes.size();
                end
                requests.push_back(request);
                if (action == "recovery") recoveries_planned = recoveries_planned + 1;
            end
            $fclose(file);

            path = {case_dir, "/eth_expect.txt"};
            file = $fopen(path, "r");
            if (file == 0) load_failure($sformatf("cannot open %s", path));
            line_number = 0;
            while ($fgets(line, file) > 0) begin
                line_number = line_number + 1;
                if (line.len() < 2 || line.getc(0) == "#") continue;
                // $sscanf gives -1 in this simulator when a line ends before the last conversion
                tags = "";
                fields = $sscanf(line, "%s %s %s", stream, flag, text);
                if (fields == 3 && $sscanf(line, "%s %s %s %s", stream, flag, text, tags) != 4) tags = "";
                if (fields != 3 || !parse_hex(text, bytes, mask) ||
                        !(stream inside {"reply", "event", "arp", "echo"}) || !(flag inside {"req", "opt", "alt"}) ||
                        (flag == "alt" && expect_length.size() == 0) ||
                        !parse_tags(tags, delay_kind, delay_line, rates, equal_line))
                    load_failure($sformatf("%s line %0d: 'reply|event|arp|echo req|opt|alt HEX [TAGS]' expected", path,
                                           line_number));
                if (stream inside {"arp", "echo"}) icmp_streams = 1'b1;
                expect_offset.push_back(expect_bytes.size());
                expect_length.push_back(bytes.size());
                expect_stream.push_back(stream == "event" ? STREAM_EVENT : stream == "arp" ? STREAM_ARP :
                                        stream == "echo" ? STREAM_ECHO : STREAM_REPLY);
                expect_delay_kind.push_back(delay_kind);
                expect_delay_line.push_back(delay_line);
                expect_rates.push_back(rates);
                expect_equal.push_back(equal_line);
                if (equal_line > 0) referenced[equal_line] = 1'b1;
                expect_optional.push_back(flag == "opt");
                expect_alternative.push_back(flag == "alt");
                expect_line.push_back(line_number);
                foreach (bytes[j]) begin
                    expect_bytes.push_back(bytes[j]);
                    expect_mask.push_back(mask[j]);
                end
                if (flag == "req") required_left = required_left + 1;
            end
            $fclose(file);
            $display("ethernet: %0d requests, %0d expected frames (%0d required) from %s", requests.size(),
                     expect_length.size(), required_left, case_dir);
        end
    end

    // Driver
    initial begin : driver
        integer index;
        integer i;
        logic [7:0] frame [$];
        logic [31:0] fcs;
        request_t request;
        #1;
        if (enabled) begin
            for (index = 0; index < requests.size(); index = index + 1) begin
                request = requests[index];
                wait_for(request);
                if (request.action == "rxc_stop") begin
                    phy.stop_clock(longint'(request.value) * 1000);
                end else if (request.action == "osc_stop") begin
                    osc_stop_ps = request.value * 1000;
                    osc_stop_toggle = ~osc_stop_toggle;
                end else if (request.action == "recovery") begin
                    recoveries = recoveries + 1;
                end else if (request.action == "wait") begin
                    $display("ethernet: line %0d reached at %0t ps, slot %0d of run %0d", request.line, $time, slot,
                             syncs);
                end else begin
                    frame.delete();
                    for (i = 0; i < request.length; i = i + 1) frame.push_back(request_bytes[request.offset + i]);
                    fcs = crc32(frame, 0, frame.size());
                    if (request.action == "badfcs") fcs = fcs ^ 32'h00000100;
                    if (request.action != "nofcs")
                        for (i = 0; i < 4; i = i + 1) frame.push_back(fcs[8 * i +: 8]);
                    if (!(request.action inside {"send", "badfcs", "rxer", "nofcs", "badpreamble"}))
                        load_failure($sformatf("eth_requests.txt line %0d: unknown action %s", request.line,
                                               request.action));
                    phy.queue_frame(frame, request.action == "rxer" ? request.value : -1,
                                    request.action == "badpreamble" ? request.value : -1);
                    queued_lines.push_back(request.line);
                    frames_queued = frames_queued + 1;
                end
            end
            wait (phy.idle());
            requests_done = 1'b1;
            $display("ethernet: %0d requests sent at %0t ps", requests.size(), $time);
        end
    end

    // Time of the last slot edge. The edge count keeps the simulator from taking the block for
    // combinational logic, which never ran it. A condition that wakes on a slot change can run
    // before this block in the same time step, so last_edge() then takes the present time.
    longint unsigned edge_time = 0;
    logic [31:0] edge_slot = 0;
    integer slot_edges = 0;
    always @(slot) begin
        edge_time = $time;
        edge_slot = slot;
        slot_edges = slot_edges + 1;
    end

    function automatic longint unsigned last_edge();
        return (edge_slot == slot) ? edge_time : $time;
    endfunction

    // request lines by the end of their frames
    always @(phy.frames_sent)
        if (phy.frames_sent > 0 && phy.frames_sent <= queued_lines.size())
            request_end[queued_lines[phy.frames_sent - 1]] = $time;

    // slot-clock stops as tb_top plans them: after local slot RUN_START_SLOT + loss_at of each run
    integer loss_at;
    integer slot_period_ps;
    initial begin
        if (!$value$plusargs("loss_at=%d", loss_at)) loss_at = 0;
        if (!$value$plusargs("slot_period_ps=%d", slot_period_ps)) slot_period_ps = top_bench_pkg::SLOT_PS;
    end

    // wait for the condition of one request
    task automatic wait_for(input request_t request);
        longint unsigned target;
        case (request.when)
            "now": ;
            "gap": begin
                wait (phy.idle());
                if (request.first > 0) #(longint'(request.first) * 1000);
            end
            "slot": wait (syncs > request.first ||
                          (syncs == request.first && slot >= RUN_START_SLOT + request.second));
            "started": begin
                wait (phy.frames_started >= frames_queued);
                target = phy.last_send_start + longint'(request.first) * 1000;
                if (target > $time) #(target - $time);
            end
            "sync_ahead": begin
                // the last slot edge at least N ns before the edge that sends sync number `first`
                wait (syncs + 1 == request.first && sync_edges_left > 0);
                while (longint'(sync_edges_left - 1) * top_bench_pkg::SLOT_PS >= longint'(request.second) * 1000) @(slot);
                target = last_edge() + longint'(sync_edges_left) * top_bench_pkg::SLOT_PS - longint'(request.second) * 1000;
                if (target > $time) #(target - $time);
                $display("ethernet: line %0d sent at %0t ps, %0d slot edges before sync %0d", request.line, $time,
                         sync_edges_left, request.first);
            end
            "stop_edge": begin
                // N ns (signed) from the first missing slot-clock edge of the stop in run `first`
                wait (syncs == request.first && slot + 2 + (request.second < 0 ? (-request.second) * 1000 / slot_period_ps : 0)
                      >= RUN_START_SLOT + loss_at);
                target = last_edge() + longint'(RUN_START_SLOT + loss_at + 1 - slot) * slot_period_ps;
                target = target + longint'(request.second) * 1000;
                if (target > $time) #(target - $time);
                else fail($sformatf("eth_requests.txt line %0d: stop_edge %0d %0d already passed", request.line,
                                    request.first, request.second));
            end
            "replies": wait (received[STREAM_REPLY] >= request.first);
            "events": wait (received[STREAM_EVENT] >= request.first);
            "stopped": begin
                wait (clock_stops >= request.first);
                target = stop_time + longint'(request.second) * 1000;
                if (target > $time) #(target - $time);
            end
            "reset_start": begin
                @(posedge resets[request.first]);
                if (request.second > 0) #(longint'(request.second) * 1000);
            end
            "reset_end": begin
                @(negedge resets[request.first]);
                if (request.second > 0) #(longint'(request.second) * 1000);
            end
            "time": begin
                target = longint'(request.first) * 1000;
                if (target > $time) #(target - $time);
            end
            default: load_failure($sformatf("eth_requests.txt line %0d: unknown condition %s", request.line,
                                            request.when));
        endcase
    endtask

    // Checker
    logic [7:0] frame [$];
    integer frames_checked = 0;

    function automatic string hex_of(input logic [7:0] data [$], input integer first, input integer count);
        string text;
        integer i;
        text = "";
        for (i = first; i < first + count && i < data.size(); i = i + 1) text = {text, $sformatf("%02x", data[i])};
        return text;
    endfunction

    // frame-level checks: length, FCS, IPv4, ICMP and UDP checksums
    task automatic check_format(input logic [7:0] data [$]);
        logic [31:0] fcs;
        integer length;
        integer header;
        integer total;
        integer protocol;
        integer udp_length;
        logic [31:0] pseudo;
        length = data.size();
        if (length < MIN_FRAME) begin
            fail($sformatf("frame %0d of %0d bytes, shorter than 64", frames_checked, length));
            return;
        end
        fcs = crc32(data, 0, length - 4);
        if ({data[length - 1], data[length - 2], data[length - 3], data[length - 4]} != fcs)
            fail($sformatf("frame %0d: FCS %02x%02x%02x%02x, expected %08x", frames_checked, data[length - 4],
                           data[length - 3], data[length - 2], data[length - 1], {fcs[7:0], fcs[15:8], fcs[23:16],
                           fcs[31:24]}));
        if (data[12] != 8'h08 || data[13] != 8'h00) return;
        header = 4 * data[14][3:0];
        total = {data[16], data[17]};
        if (data[14][7:4] != 4 || header < 20 || 14 + total > length - 4) begin
            fail($sformatf("frame %0d: bad IPv4 header", frames_checked));
            return;
        end
        if (checksum(data, 14, header, 0) != 0) fail($sformatf("frame %0d: IPv4 header checksum", frames_checked));
        protocol = data[23];
        if (protocol == 1 && checksum(data, 14 + header, total - header, 0) != 0)
            fail($sformatf("frame %0d: ICMP checksum", frames_checked));
        if (protocol == 17 && {data[14 + header + 6], data[14 + header + 7]} != 0) begin
            udp_length = {data[14 + header + 4], data[14 + header + 5]};
            pseudo = {data[26], data[27]} + {data[28], data[29]} + {data[30], data[31]} + {data[32], data[33]} + 17
                     + udp_length;
            if (checksum(data, 14 + header, udp_length, pseudo) != 0)
                fail($sformatf("frame %0d: UDP checksum", frames_checked));
        end
    endtask

    function automatic integer stream_of(input logic [7:0] data [$]);
        integer header;
        if (icmp_streams && data.size() >= 14 && data[12] == 8'h08 && data[13] == 8'h06) return STREAM_ARP;
        if (icmp_streams && data.size() >= 24 && data[12] == 8'h08 && data[13] == 8'h00 && data[23] == 1)
            return STREAM_ECHO;
        if (data.size() < 42 || data[12] != 8'h08 || data[13] != 8'h00 || data[23] != 17) return STREAM_REPLY;
        header = 4 * data[14][3:0];
        if (data.size() < 14 + header + 8) return STREAM_REPLY;
        return {data[14 + header], data[15 + header]} == EVENT_PORT ? STREAM_EVENT : STREAM_REPLY;
    endfunction

    // first differing byte against an expected frame, -1 when equal
    function automatic integer difference(input logic [7:0] data [$], input integer entry);
        integer i;
        integer length;
        length = expect_length[entry];
        if (data.size() - 4 != length) return data.size() - 4 < length ? data.size() - 4 : length;
        for (i = 0; i < length; i = i + 1)
            if (expect_mask[expect_offset[entry] + i] && data[i] != expect_bytes[expect_offset[entry] + i]) return i;
        return -1;
    endfunction

    // next entry of a stream that is not an alternative
    function automatic integer next_entry(input integer stream, input integer from);
        integer i;
        for (i = from; i < expect_length.size(); i = i + 1)
            if (expect_stream[i] == stream && !expect_alternative[i]) return i;
        return -1;
    endfunction

    // the entry or one of its alternatives that equals the frame, -1 if none
    function automatic integer match_group(input logic [7:0] data [$], input integer entry);
        integer i;
        if (difference(data, entry) < 0) return entry;
        for (i = entry + 1; i < expect_length.size() && expect_alternative[i]; i = i + 1)
            if (difference(data, i) < 0) return i;
        return -1;
    endfunction

    function automatic integer group_end(input integer entry);
        integer i;
        for (i = entry + 1; i < expect_length.size() && expect_alternative[i]; i = i + 1);
        return i;
    endfunction

    // Reply delays: the end of the request at the pins to the end of the frame that answers it,
    // checked against +bound_KIND_ns and summed up per kind
    integer delay_count [string];
    longint delay_min [string];
    longint delay_max [string];
    integer delay_bound [string];

    task automatic check_delay(input integer entry);
        string kind;
        integer line;
        integer bound;
        longint delay;
        kind = expect_delay_kind[entry];
        line = expect_delay_line[entry];
        if (!request_end.exists(line)) begin
            fail($sformatf("eth_expect.txt line %0d: request line %0d has not been sent", expect_line[entry], line));
            return;
        end
        if (!$value$plusargs({"bound_", kind, "_ns=%d"}, bound)) begin
            fail($sformatf("no +bound_%s_ns for the delay of eth_expect.txt line %0d", kind, expect_line[entry]));
            return;
        end
        delay = longint'(phy.frame_end_time) - longint'(request_end[line]);
        if (!delay_count.exists(kind)) begin
            delay_count[kind] = 0;
            delay_min[kind] = delay;
            delay_max[kind] = delay;
        end
        delay_count[kind] = delay_count[kind] + 1;
        if (delay < delay_min[kind]) delay_min[kind] = delay;
        if (delay > delay_max[kind]) delay_max[kind] = delay;
        delay_bound[kind] = bound;
        $display("ethernet: %s answered %0d ns after request line %0d ended (bound %0d ns), at %0t ps", kind,
                 delay / 1000, line, bound, $time);
        if (delay > longint'(bound) * 1000)
            fail($sformatf("%s reply to request line %0d came %0d ns after it, bound %0d ns", kind, line, delay / 1000,
                           bound));
        else passed = passed + 1;
    endtask


    task automatic check_equal(input integer entry, input logic [7:0] data [$]);
        integer line;
        line = expect_equal[entry];
        if (!matched_frames.exists(line)) begin
            fail($sformatf("eth_expect.txt line %0d: the frame of line %0d never came", expect_line[entry], line));
            return;
        end
        if (matched_frames[line] == data) passed = passed + 1;
        else fail($sformatf("reply of eth_expect.txt line %0d differs from the one of line %0d", expect_line[entry],
                            line));
    endtask

    // Rate counters (design review DR-23). A read tagged "rates" holds RUN_SLOTS, BITS_0..2,
    // ADMITTED_0..3 and COUNTER_CLEARS. With R = RUN_SLOTS, BITS_k must equal the frames with F bit
    // k among the R frames of the expected file from its first counted frame on, and ADMITTED_q
    // the model's admissions of quadrant q before model slot R + offset, because both count at the
    // same clock edge of their slots. The model's figures come from the case's +rates file
    // (default rates.txt) and the expected frames.
    localparam integer RUN_SLOTS = 32'h00A4;
    localparam integer BITS_0 = 32'h00A8;
    localparam integer COUNTER_CLEARS = 32'h00B4;
    localparam integer ADMITTED_0 = 32'h00E8;
    localparam integer QUADRANTS = 4;
    localparam real SLOT_RATE_KHZ = 25000.0;
    bit rates_loaded = 1'b0;
    bit rates_bad = 1'b0;
    integer rate_first_frame = 0;
    integer rate_offset = 0;
    logic [95:0] bit_prefix [$];          // frames with F bit k set before each frame, k in bits 32k+31..32k
    integer admissions [0:QUADRANTS-1][$];
    bit rate_previous = 1'b0;
    longint unsigned previous_words [0:8];
    longint previous_model [0:7];
    integer rate_reads = 0;

    task automatic load_rates();
        string case_dir;
        string name;
        string line;
        string word;
        integer file;
        integer a;
        integer b;
        logic [67:0] field;
        rates_loaded = 1'b1;
        void'($value$plusargs("case=%s", case_dir));
        if (!$value$plusargs("rates=%s", name)) name = "rates.txt";
        file = $fopen({case_dir, "/", name}, "r");
        if (file == 0) begin
            rates_bad = 1'b1;
            fail($sformatf("cannot open %s/%s", case_dir, name));
            return;
        end
        while ($fgets(line, file) > 0) begin
            if (line.len() < 2 || line.getc(0) == "#") continue;
            if ($sscanf(line, "first_frame %d", a) == 1) rate_first_frame = a;
            else if ($sscanf(line, "admit_offset %d", a) == 1) rate_offset = a;
            else if ($sscanf(line, "admission %d %d", a, b) == 2 && a >= 0 && a < QUADRANTS) admissions[a].push_back(b);
            else begin
                rates_bad = 1'b1;
                fail($sformatf("bad line in %s: %s", name, line));
            end
        end
        $fclose(file);
        if (!$value$plusargs("expect=%s", name)) name = "expect_F.hex";
        file = $fopen({case_dir, "/", name}, "r");
        if (file == 0) begin
            rates_bad = 1'b1;
            fail($sformatf("cannot open %s/%s", case_dir, name));
            return;
        end
        bit_prefix.push_back(96'd0);
        while ($fgets(line, file) > 0) begin
            if (line.len() < 2 || line.getc(0) == "#") continue;
            if ($sscanf(line, "%h", field) != 1) begin
                rates_bad = 1'b1;
                fail($sformatf("bad line in %s: %s", name, line));
                break;
            end
            bit_prefix.push_back(bit_prefix[$] + {31'd0, field[2], 31'd0, field[1], 31'd0, field[0]});
        end
        $fclose(file);
        $display("ethernet: rate model from %s: %0d frames, first counted frame %0d, admissions %0d %0d %0d %0d",
                 name, bit_prefix.size() - 1, rate_first_frame, admissions[0].size(), admissions[1].size(),
                 admissions[2].size(), admissions[3].size());
    endtask

    function automatic integer admitted_before(input integer quadrant, input longint slot);
        integer count;
        count = 0;
        foreach (admissions[quadrant][i]) if (admissions[quadrant][i] < slot) count = count + 1;
        return count;
    endfunction

    // the value of the entry with this address in a read reply, -1 when the read has none
    function automatic longint reply_value(input logic [7:0] data [$], input integer address);
        integer entries;
        integer at;
        entries = data[44];
        for (int n = 0; n < entries; n++) begin
            at = 46 + 12 * n;
            if ({data[at], data[at + 1], data[at + 2], data[at + 3]} == address)
                return {data[at + 4], data[at + 5], data[at + 6], data[at + 7]};
        end
        return -1;
    endfunction

    task automatic check_rates(input integer entry, input logic [7:0] data [$]);
        longint unsigned words [0:8];       // RUN_SLOTS, BITS_0..2, ADMITTED_0..3, COUNTER_CLEARS
        longint model [0:7];
        longint run_slots;
        integer first;
        bit cleared;
        bit good;
        string clear_text;
        real rate;
        real model_rate;
        string text;
        if (!rates_loaded) load_rates();
        if (rates_bad) return;
        words[0] = reply_value(data, RUN_SLOTS);
        for (int k = 0; k < 3; k++) words[1 + k] = reply_value(data, BITS_0 + 4 * k);
        for (int q = 0; q < QUADRANTS; q++) words[4 + q] = reply_value(data, ADMITTED_0 + 4 * q);
        words[8] = reply_value(data, COUNTER_CLEARS);
        foreach (words[i]) if (words[i] > 32'hFFFFFFFF) begin
            fail($sformatf("eth_expect.txt line %0d: the rate read lacks a counter", expect_line[entry]));
            return;
        end
        run_slots = words[0];
        first = rate_first_frame;
        if (first + run_slots >= bit_prefix.size()) begin
            fail($sformatf("RUN_SLOTS %0d is past the %0d expected frames", run_slots, bit_prefix.size() - 1));
            return;
        end
        good = 1'b1;
        text = "";
        for (int k = 0; k < 3; k++) begin
            model[1 + k] = bit_prefix[first + run_slots][32 * k +: 32] - bit_prefix[first][32 * k +: 32];
            if (words[1 + k] != model[1 + k]) good = 1'b0;
            text = {text, $sformatf(", BITS_%0d %0d (model %0d)", k, words[1 + k], model[1 + k])};
        end
        for (int q = 0; q < QUADRANTS; q++) begin
            model[4 + q] = admitted_before(q, run_slots + rate_offset);
            if (words[4 + q] != model[4 + q]) good = 1'b0;
            text = {text, $sformatf(", ADMITTED_%0d %0d (model %0d)", q, words[4 + q], model[4 + q])};
        end
        rate_reads = rate_reads + 1;
        $display("ethernet: rate read %0d (eth_expect.txt line %0d): RUN_SLOTS %0d, COUNTER_CLEARS %0d%s", rate_reads,
                 expect_line[entry], run_slots, words[8], text);
        if (good) passed = passed + 1;
        else fail($sformatf("rate read of eth_expect.txt line %0d differs from the model", expect_line[entry]));

        // rates against the previous read, or since the clear between them
        if (rate_previous) begin
            cleared = words[8] != previous_words[8];
            text = "";
            for (int i = 1; i < 8; i++) begin
                if (cleared) begin
                    rate = (run_slots == 0) ? 0.0 : SLOT_RATE_KHZ * words[i] / run_slots;
                    model_rate = (run_slots == 0) ? 0.0 : SLOT_RATE_KHZ * model[i] / run_slots;
                end else begin
                    rate = SLOT_RATE_KHZ * ((words[i] - previous_words[i]) & 32'hFFFFFFFF)
                           / ((words[0] - previous_words[0]) & 32'hFFFFFFFF);
                    model_rate = SLOT_RATE_KHZ * ((model[i] - previous_model[i]) & 32'hFFFFFFFF)
                                 / ((words[0] - previous_words[0]) & 32'hFFFFFFFF);
                end
                text = {text, $sformatf(" %s %0.3f kHz (model %0.3f)", i < 4 ? $sformatf("BITS_%0d", i - 1)
                                        : $sformatf("ADMITTED_%0d", i - 4), rate, model_rate)};
            end
            if (cleared) clear_text = "counters cleared between them (COUNTER_CLEARS changed)";
            else clear_text = "no clear";
            $display("ethernet: rates from read %0d to read %0d, %s:%s", rate_reads - 1, rate_reads, clear_text, text);
        end
        rate_previous = 1'b1;
        for (int i = 0; i < 9; i++) previous_words[i] = words[i];
        for (int i = 1; i < 8; i++) previous_model[i] = model[i];
    endtask

    task automatic take_matched(input integer entry, input logic [7:0] data [$]);
        if (expect_delay_kind[entry] != "") check_delay(entry);
        if (expect_equal[entry] > 0) check_equal(entry, data);
        if (expect_rates[entry]) check_rates(entry, data);
        if (referenced.exists(expect_line[entry])) matched_frames[expect_line[entry]] = data;
    endtask

    // compare one frame with the next expected frame of its stream; optional entries may be skipped
    task automatic compare(input logic [7:0] data [$]);
        integer stream;
        integer entry;
        integer first_entry;
        integer offset;
        stream = stream_of(data);
        received[stream] = received[stream] + 1;
        first_entry = next_entry(stream, cursor[stream]);
        entry = first_entry;
        while (entry >= 0 && match_group(data, entry) < 0 && expect_optional[entry])
            entry = next_entry(stream, group_end(entry));
        if (entry >= 0 && match_group(data, entry) >= 0) begin
            passed = passed + 1;
            take_matched(match_group(data, entry), data);
            if (!expect_optional[entry]) required_left = required_left - 1;
            cursor[stream] = group_end(entry);
        end else if (first_entry < 0) begin
            fail($sformatf("unexpected %s frame %0d: %s", stream == STREAM_EVENT ? "event" : "reply",
                           frames_checked, hex_of(data, 0, 64)));
        end else begin
            entry = first_entry;
            while (entry >= 0 && expect_optional[entry]) entry = next_entry(stream, group_end(entry));
            if (entry < 0) entry = first_entry;
            offset = difference(data, entry);
            fail($sformatf("%s frame %0d differs from eth_expect.txt line %0d at byte %0d (%0d bytes, %0d expected)",
                           stream == STREAM_EVENT ? "event" : "reply", frames_checked, expect_line[entry], offset,
                           data.size() - 4, expect_length[entry]));
            if (reports <= MAX_REPORTS) begin
                $display("  received %s", hex_of(data, offset - offset % 16, 48));
                $display("  expected %s", hex_of(expect_bytes, expect_offset[entry] + offset - offset % 16, 48));
            end
            if (!expect_optional[entry]) required_left = required_left - 1;
            cursor[stream] = group_end(entry);
        end
    endtask

    // A clk_sys reset cuts the frame on the wire, and TXC stops until the reset ends, so the
    // PHY sees the end of that frame only then. Such a frame is reported and not compared.
    longint unsigned sys_reset_time = 0;
    integer frames_cut = 0;
    always @(posedge resets[0]) sys_reset_time = $time;

    // board reset edges, for the log
    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : reset_log
            always @(resets[r])
                if (enabled && $time > 0)
                    $display("ethernet: board reset %0d %s at %0t ps", r, resets[r] ? "rises" : "falls", $time);
        end
    endgenerate

    function automatic bit cut_by_reset(input logic [7:0] data [$]);
        logic [31:0] fcs;
        if (sys_reset_time == 0 || phy.frame_end_time < sys_reset_time ||
                phy.frame_start_time > sys_reset_time + CUT_WINDOW_PS)
            return 1'b0;
        if (data.size() < 4) return 1'b1;
        fcs = crc32(data, 0, data.size() - 4);
        return {data[data.size() - 1], data[data.size() - 2], data[data.size() - 3], data[data.size() - 4]} != fcs;
    endfunction

    always @(frame_toggle) begin : take_frame
        integer i;
        if (phy.frames_received == frames_checked) disable take_frame;
        frame.delete();
        for (i = 0; i < phy.frame_bytes; i = i + 1) frame.push_back(phy.frame[i]);
        if (enabled && cut_by_reset(frame)) begin
            frames_cut = frames_cut + 1;
            $display("ethernet: frame %0d of %0d bytes cut by the clk_sys reset at %0t ps", frames_checked,
                     frame.size(), sys_reset_time);
        end else if (enabled) begin
            check_format(frame);
            compare(frame);
        end
        frames_checked = frames_checked + 1;
        if (enabled && frames_checked % PROGRESS_FRAMES == 0)
            $display("ethernet: %0d frames received (%0d replies, %0d events), %0d passed, %0d failed, %0t ps",
                     frames_checked, received[STREAM_REPLY], received[STREAM_EVENT], passed, failed, $time);
    end

    always @* if (enabled && requests_done && required_left <= 0) done = 1'b1;

`ifndef TOPBENCH_LOOPBACK
`ifndef TOPBENCH_NETLIST
    // Slot-clocked accesses near the entry to HOLD (design review DR-22): for every entry, the
    // clk_sys cycles from the last access to 0x0100..0x05FC before it, and when and how that
    // access was answered.
    localparam integer HOLD_NEAR_CYCLES = 64;
    localparam integer SEQUENCE_HOLD = 0;
    integer sys_cycle = 0;
    integer slot_access_cycle = -1000000;
    longint unsigned slot_access_time = 0;
    logic [31:0] slot_access_address = 0;
    bit slot_access_open = 1'b0;
    bit slot_access_watched = 1'b0;
    logic [2:0] state_before = 3'd0;
    integer hold_entries = 0;
    // the address of the first access after each clk125 reset, for aiming a request at it
    bit hold_before = 1'b0;
    integer release_cycle = -1;
    always @(posedge `TOPBENCH_BUS.clk_sys) begin
        sys_cycle = sys_cycle + 1;
        if (hold_before && !`TOPBENCH_HOLD_MAIN_SYS) release_cycle = sys_cycle;
        hold_before = `TOPBENCH_HOLD_MAIN_SYS;
        if (release_cycle >= 0 && `TOPBENCH_BUS.bus_request) begin
            $display("ethernet: first access after the clk125 reset to %04h, %0d clk_sys cycles after it ended",
                     `TOPBENCH_BUS.bus_address, sys_cycle - release_cycle);
            release_cycle = -1;
        end
        if (`TOPBENCH_BUS.bus_answer && slot_access_open) begin
            slot_access_open = 1'b0;
            if (slot_access_watched)
                $display("ethernet: that access answered with status %0d, %0d clk_sys cycles (%0d ns) after it",
                         `TOPBENCH_BUS.bus_status, sys_cycle - slot_access_cycle, ($time - slot_access_time) / 1000);
            slot_access_watched = 1'b0;
        end
        if (`TOPBENCH_BUS.bus_request && `TOPBENCH_BUS.bus_address >= 32'h0100 && `TOPBENCH_BUS.bus_address < 32'h0600)
        begin
            slot_access_cycle = sys_cycle;
            slot_access_time = $time;
            slot_access_address = `TOPBENCH_BUS.bus_address;
            slot_access_open = 1'b1;
            slot_access_watched = 1'b0;
        end
        if (`TOPBENCH_SEQUENCER_STATE == SEQUENCE_HOLD && state_before != SEQUENCE_HOLD && $time > 0) begin
            hold_entries = hold_entries + 1;
            if (sys_cycle - slot_access_cycle <= HOLD_NEAR_CYCLES) begin
                $display("ethernet: HOLD entry %0d at %0t ps, %0d clk_sys cycles after a slot-clocked access to %04h (%s)",
                         hold_entries, $time, sys_cycle - slot_access_cycle, slot_access_address,
                         slot_access_open ? "pending" : "answered");
                slot_access_watched = slot_access_open;
            end else
                $display("ethernet: HOLD entry %0d at %0t ps, no slot-clocked access in the %0d clk_sys cycles before",
                         hold_entries, $time, HOLD_NEAR_CYCLES);
        end
        state_before = `TOPBENCH_SEQUENCER_STATE;
    end
`endif
`endif

    // final accounting: missing frames and pin faults
    function automatic string close_run();
        integer entry;
        integer missing;
        missing = 0;
        if (!enabled) return "ethernet: not used";
        for (entry = 0; entry < expect_length.size(); entry = entry + 1) begin
            if (!expect_optional[entry] && !expect_alternative[entry] && entry >= cursor[expect_stream[entry]]) begin
                missing = missing + 1;
                if (missing <= 5) $display("FAIL ethernet: expected frame of eth_expect.txt line %0d never came",
                                           expect_line[entry]);
            end
        end
        foreach (delay_count[kind])
            $display("ethernet: %s delays: %0d replies, %0d..%0d ns, bound %0d ns", kind, delay_count[kind],
                     delay_min[kind] / 1000, delay_max[kind] / 1000, delay_bound[kind]);
        failed = failed + missing + pin_errors;
        if (!requests_done) begin
            $display("FAIL ethernet: requests not all sent");
            failed = failed + 1;
        end
        // One format literal: Verilator prints a concatenated format as a number
        return $sformatf("ethernet: %0d frames received (%0d replies, %0d events), %0d cut by a reset, %0d missing, %0d pin faults, TXC %0.2f ps",
                         frames_checked, received[STREAM_REPLY],
                         received[STREAM_EVENT], frames_cut, missing, pin_errors, phy.txc_mean_period());
    endfunction
endmodule
`default_nettype wire
