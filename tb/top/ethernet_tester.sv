// Ethernet test driver and checker
`timescale 1ps/1ps
`default_nettype none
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
    input  wire [2:0]  resets,             // 0 clk_sys, 1 clk_rx, 2 clk125 (board nets)
    output reg         osc_stop_toggle,    // the bench stops the oscillator for osc_stop_ps
    output integer     osc_stop_ps,
    output integer     recoveries,         // recoveries the list causes without a slot-clock stop
    output integer     recoveries_planned,
    output reg         enabled,
    output reg         done,
    output integer     passed,
    output integer     failed
);
    localparam integer STREAMS = 2;
    localparam integer STREAM_REPLY = 0;
    localparam integer STREAM_EVENT = 1;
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
                if ($sscanf(line, "%s %s %s", stream, flag, text) != 3 || !parse_hex(text, bytes, mask) ||
                        !(stream == "reply" || stream == "event") || !(flag inside {"req", "opt", "alt"}) ||
                        (flag == "alt" && expect_length.size() == 0))
                    load_failure($sformatf("%s line %0d: 'reply|event req|opt|alt HEX' expected", path, line_number));
                expect_offset.push_back(expect_bytes.size());
                expect_length.push_back(bytes.size());
                expect_stream.push_back(stream == "event" ? STREAM_EVENT : STREAM_REPLY);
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
                    frames_queued = frames_queued + 1;
                end
            end
            wait (phy.idle());
            requests_done = 1'b1;
            $display("ethernet: %0d requests sent at %0t ps", requests.size(), $time);
        end
    end

    // time of the last slot edge
    longint unsigned edge_time = 0;
    always @(slot) edge_time = $time;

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
                target = edge_time + longint'(sync_edges_left) * top_bench_pkg::SLOT_PS - longint'(request.second) * 1000;
                if (target > $time) #(target - $time);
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
        for (r = 0; r < 3; r = r + 1) begin : reset_log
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
