// Control register bench
`timescale 1ns/1ps
`default_nettype none

module tb_registers #(parameter int UPGRADE = 0);
    `include "unit_bench.svh"
    `include "reg_defaults.vh"

    localparam int LIMIT = 4000;
    localparam logic [31:0] VERSION_SHIPPING = 32'h0000_0001;
    localparam logic [31:0] VERSION_UPGRADE = 32'h8100_0001;     // image 1, weight layout 1, build 1
    localparam logic [8:0] S_CUT_RESET = (UPGRADE != 0) ? S_CUT_UPGRADE_DEFAULT : S_CUT_DEFAULT;

    // Clocks; the slot clocks can stop
    logic clk_sys = 1'b0;
    always #4.0 clk_sys = !clk_sys;

    bit   clk125_running = 1'b1;
    bit   clk100_running = 1'b1;
    logic clk125 = 1'b0;
    logic clk100 = 1'b0;
    initial forever begin
        #4.05;
        if (clk125_running) clk125 = !clk125;
    end
    initial forever begin
        #5.0;
        if (clk100_running) clk100 = !clk100;
    end

    // Slot timing stand-ins
    logic [2:0]  phase = '0;
    logic [15:0] slot = 16'd1000;
    wire         slot_start = (phase == 3'd0);
    always @(posedge clk125) begin
        phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
        if (phase == 3'd4) slot <= slot + 16'd1;
    end
    logic [1:0] phase100 = '0;
    wire        slot_start100 = (phase100 == 2'd0);
    always @(posedge clk100) phase100 <= phase100 + 2'd1;

    // Inputs from the rest of the board
    logic          reset_sys = 1'b1;
    logic          hold_main_sys = 1'b1;
    logic [8:0]    link_lock = 9'h1A5;
    logic [8:0]    link_aligned = 9'h0F3;
    logic [9*16-1:0] link_error_count;
    logic [4*16-1:0] drop_busy;
    logic [4*16-1:0] drop_late;
    logic [4*16-1:0] drop_no_t0;
    logic [3:0]    page_active = 4'b0110;
    logic [3:0]    fit_valid = '0;
    logic [15:0]   phase_error_count = 16'd7;
    logic [24:0]   lane_down = 25'h1000005;
    logic [383:0]  ethernet_counters;
    logic [127:0]  readout_counters;
    logic [96:0]   event_destination = '0;
    logic          request_active = 1'b0;
    logic [31:0]   low_conditions_count = 32'hC0DE_0001;
    logic [31:0]   low_bits_count = 32'h0B17_0002;
    initial begin
        for (int i = 0; i < 9; i++) link_error_count[16*i +: 16] = 16'(16'h0100 + i);
        for (int q = 0; q < 4; q++) begin
            drop_busy[16*q +: 16] = 16'(16'h0200 + q);
            drop_late[16*q +: 16] = 16'(16'h0300 + q);
            drop_no_t0[16*q +: 16] = 16'(16'h0400 + q);
        end
        for (int i = 0; i < 12; i++) ethernet_counters[32*i +: 32] = 32'(32'h0E000000 + i);
        for (int i = 0; i < 4; i++) readout_counters[32*i +: 32] = 32'(32'h0D000000 + i);
    end

    // Rate counters in clk125: the unit reset follows the hold through two flip-flops and
    // clears them, as the decision and the schedulers do; each rise of it is one clear
    logic [1:0]  counter_reset_sync = '0;
    wire         counter_reset = counter_reset_sync[1];
    logic [31:0] run_slots_count = '0;
    logic [3*32-1:0] bit_counts = '0;
    logic [4*32-1:0] admitted_counts = '0;
    bit          rates_running = 1'b0;     // every counter moves in every clk125 cycle
    bit          rate_load = 1'b0;
    logic [31:0] rate_load_value [8];
    int unsigned clears_seen = 0;
    always @(posedge clk125) begin
        counter_reset_sync <= {counter_reset_sync[0], hold_main_sys};
        if (counter_reset_sync[0] && !counter_reset_sync[1]) clears_seen++;
        if (counter_reset_sync[0]) begin
            run_slots_count <= '0;
            bit_counts <= '0;
            admitted_counts <= '0;
        end else if (rate_load) begin
            run_slots_count <= rate_load_value[0];
            for (int k = 0; k < 3; k++) bit_counts[32*k +: 32] <= rate_load_value[1 + k];
            for (int q = 0; q < 4; q++) admitted_counts[32*q +: 32] <= rate_load_value[4 + q];
        end else if (rates_running) begin
            run_slots_count <= run_slots_count + 32'd1;
            for (int k = 0; k < 3; k++) bit_counts[32*k +: 32] <= bit_counts[32*k +: 32] + 32'd1;
            for (int q = 0; q < 4; q++) admitted_counts[32*q +: 32] <= admitted_counts[32*q +: 32] + 32'd1;
        end
    end

    // value of rate word w (RUN_SLOTS, BITS_0..2, ADMITTED_0..3) as the bench drives it
    function automatic logic [31:0] rate_input(input int word);
        if (word == 0) return run_slots_count;
        if (word < 4) return bit_counts[32*(word - 1) +: 32];
        return admitted_counts[32*(word - 4) +: 32];
    endfunction

    task automatic load_rates(input logic [31:0] values [8]);
        rate_load_value = values;
        rate_load = 1'b1;
        repeat (2) @(posedge clk125);
        rate_load = 1'b0;
    endtask

    function automatic logic [31:0] rate_address(input int word);
        if (word < 4) return 32'(32'h00A4 + 4 * word);
        return 32'(32'h00E8 + 4 * (word - 4));
    endfunction

    // Bus
    logic        bus_request = 1'b0;
    logic        bus_write = 1'b0;
    logic [31:0] bus_address = '0;
    logic [31:0] bus_write_data = '0;
    wire         bus_answer;
    wire  [31:0] bus_read_data;
    wire  [1:0]  bus_status;

    wire         force_recovery;
    wire  [31:0] t_lost;
    wire  [31:0] t_stable;
    wire  [31:0] t_train;
    wire  [47:0] mac_address;
    wire  [31:0] ip_address;
    wire  [3:0]  drop_busy_clear;
    wire  [2:0]  find_threshold;
    wire  [15:0] z_cut;
    wire  [8:0]  s_cut;
    wire  [3:0]  w_mult;
    wire  [9:0]  l_acc;
    wire  [15:0] z_low;
    wire  [8:0]  s_low;
    wire  [15:0] low_prescale;
    wire  [15:0] readout_window;
    wire  [16:0] page_switch_slot;
    wire         page_switch_load;
    wire         fitter_table_write;
    wire         classifier_table_write;
    wire  [13:0] table_address;
    wire  [8:0]  table_data;

    wire slot_units_held;

    control_registers #(.UPGRADE(UPGRADE)) registers (
        .clk_sys(clk_sys), .reset_sys(reset_sys), .clk125(clk125), .clk100(clk100),
        .hold_main_sys(hold_main_sys), .slot_units_held_sys(slot_units_held),
        .bus_request(bus_request), .bus_write(bus_write), .bus_address(bus_address),
        .bus_write_data(bus_write_data), .bus_answer(bus_answer), .bus_read_data(bus_read_data),
        .bus_status(bus_status),
        .status_bits(8'h5A), .sequence_state(3'd7), .check_retries(8'd2), .loss_count(16'd3),
        .lane_down(lane_down), .ethernet_counters(ethernet_counters),
        .readout_counters(readout_counters), .event_destination(event_destination),
        .request_active(request_active),
        .force_recovery(force_recovery), .t_lost(t_lost), .t_stable(t_stable), .t_train(t_train),
        .mac_address(mac_address), .ip_address(ip_address),
        .slot_start(slot_start), .slot(slot), .link_lock(link_lock), .link_aligned(link_aligned),
        .link_error_count(link_error_count), .drop_busy(drop_busy), .drop_late(drop_late),
        .drop_no_t0(drop_no_t0), .page_active(page_active), .drop_busy_clear(drop_busy_clear),
        .low_conditions(low_conditions_count), .low_bits(low_bits_count),
        .counter_reset(counter_reset), .run_slots(run_slots_count), .bit_counts(bit_counts),
        .admitted(admitted_counts),
        .find_threshold(find_threshold), .z_cut(z_cut), .s_cut(s_cut), .w_mult(w_mult),
        .l_acc(l_acc), .z_low(z_low), .s_low(s_low), .low_prescale(low_prescale),
        .readout_window(readout_window), .page_switch_slot(page_switch_slot),
        .page_switch_load(page_switch_load),
        .slot_start100(slot_start100), .fit_valid_clk100(fit_valid),
        .phase_error_count_clk100(phase_error_count),
        .fitter_table_write_sys(fitter_table_write),
        .classifier_table_write_sys(classifier_table_write),
        .table_address_sys(table_address), .table_data_sys(table_data));

    // Count clk_sys cycles
    int unsigned sys_cycle = 0;
    always @(posedge clk_sys) sys_cycle++;

    // Record strobes
    int unsigned force_pulses = 0;
    int unsigned fitter_writes = 0;
    int unsigned classifier_writes = 0;
    logic [13:0] last_table_address;
    logic [8:0]  last_table_data;
    logic        last_table_classifier;
    always @(posedge clk_sys) begin
        if (force_recovery) force_pulses++;
        if (fitter_table_write) fitter_writes++;
        if (classifier_table_write) classifier_writes++;
        if (fitter_table_write || classifier_table_write) begin
            last_table_address <= table_address;
            last_table_data <= table_data;
            last_table_classifier <= classifier_table_write;
        end
    end
    int unsigned busy_clears [4] = '{0, 0, 0, 0};
    always @(posedge clk125)
        for (int q = 0; q < 4; q++) if (drop_busy_clear[q]) busy_clears[q]++;

    // One bus access, inputs driven at the falling edge
    int          last_status;
    logic [31:0] last_data;
    int unsigned last_answer_cycle;
    task automatic access(input bit is_write, input logic [31:0] address, input logic [31:0] data);
        @(negedge clk_sys);
        request(is_write, address, data);
    endtask

    // Request in a given clk_sys cycle; the earliest a master can follow an answer is the next one
    task automatic access_in_cycle(input int unsigned cycle, input bit is_write, input logic [31:0] address,
                                   input logic [31:0] data);
        if (sys_cycle >= cycle) bench_error($sformatf("cycle %0d already passed at %0d", cycle, sys_cycle));
        while (sys_cycle < cycle) @(negedge clk_sys);
        request(is_write, address, data);
    endtask

    task automatic request(input bit is_write, input logic [31:0] address, input logic [31:0] data);
        int waited = 0;
        bus_request = 1'b1;
        bus_write = is_write;
        bus_address = address;
        bus_write_data = data;
        @(negedge clk_sys);
        bus_request = 1'b0;
        while (!bus_answer && waited < LIMIT) begin
            @(negedge clk_sys);
            waited++;
        end
        if (!bus_answer) begin
            bench_error($sformatf("no answer to %h", address));
            last_status = -1;
            last_data = 'x;
        end else begin
            last_status = int'(bus_status);
            last_data = bus_read_data;
            last_answer_cycle = sys_cycle;
        end
    endtask

    task automatic expect_read(input string name, input logic [31:0] address, input logic [31:0] value);
        access(1'b0, address, 32'd0);
        `CHECK({name, " status"}, last_status, 0)
        `CHECK({name, " value"}, last_data, value)
    endtask

    task automatic expect_status(input string name, input bit is_write, input logic [31:0] address,
                                 input int status);
        access(is_write, address, 32'h00010000 | address);
        `CHECK({name, " status"}, last_status, status)
    endtask

    task automatic cycles(input int count);
        repeat (count) @(negedge clk_sys);
    endtask

    task automatic release_hold();
        hold_main_sys = 1'b0;
        cycles(40);
    endtask

    // every word of LINK_STATUS, DROPS and DROPS_NO_T0 against the inputs
    task automatic read_mirrors(input string label);
        for (int i = 0; i < 9; i++) begin
            logic [2:0] down;
            down = (i == 8) ? {2'b00, lane_down[24]} : lane_down[3*i +: 3];
            expect_read($sformatf("%s LINK_STATUS_%0d", label, i), 32'(32'h0080 + 4 * i),
                        {11'd0, down, link_aligned[i], link_lock[i], link_error_count[16*i +: 16]});
        end
        for (int q = 0; q < 4; q++) begin
            expect_read($sformatf("%s DROPS_%0d", label, q), 32'(32'h00C0 + 4 * q),
                        {drop_late[16*q +: 16], drop_busy[16*q +: 16]});
            expect_read($sformatf("%s DROPS_NO_T0_%0d", label, q), 32'(32'h00D0 + 4 * q),
                        {16'd0, drop_no_t0[16*q +: 16]});
        end
        if (UPGRADE != 0) begin
            expect_read($sformatf("%s LOW_CONDITIONS_MIRROR", label), 32'h00E0, low_conditions_count);
            expect_read($sformatf("%s LOW_BITS_MIRROR", label), 32'h00E4, low_bits_count);
        end
        for (int word = 0; word < 8; word++)
            expect_read($sformatf("%s rate word %0d", label, word), rate_address(word), rate_input(word));
        expect_read($sformatf("%s COUNTER_CLEARS", label), 32'h00B4, {16'd0, 16'(clears_seen)});
    endtask

    // Words of one request come from one copy: while the counters move in every clk125 cycle,
    // every rate word read between the request's first access and its last answer must be equal
    task automatic request_of_reads(input int reads, input int spacing, input bit active);
        logic [31:0] first_value;
        bit differ;
        differ = 0;
        @(negedge clk_sys);
        for (int n = 0; n < reads; n++) begin
            if (n == 0 && active) request_active = 1'b1;
            if (n > 0) cycles(spacing);
            request(1'b0, rate_address((n * 3) % 8), 32'd0);
            `CHECK("rate word read status", last_status, 0)
            if (n == 0) first_value = last_data;
            else if (last_data != first_value) differ = 1;
        end
        request_active = 1'b0;
        if (active) begin
            `CHECK($sformatf("%0d reads %0d cycles apart from one copy", reads, spacing), differ, 1'b0)
        end else begin
            `CHECK($sformatf("%0d reads %0d cycles apart without request_active see new copies", reads, spacing),
                   differ, 1'b1)
        end
    endtask

    // Watch the low-threshold outputs: slot and phase of their last change
    logic [15:0] low_change_slot [3];
    logic [2:0]  low_change_phase [3];
    logic [15:0] z_low_before = '0;
    logic [8:0]  s_low_before = '0;
    logic [15:0] low_prescale_before = '0;
    always @(posedge clk125) begin
        z_low_before <= z_low;
        s_low_before <= s_low;
        low_prescale_before <= low_prescale;
    end
    always @(negedge clk125) begin
        if (z_low != z_low_before) begin low_change_slot[0] = slot; low_change_phase[0] = phase; end
        if (s_low != s_low_before) begin low_change_slot[1] = slot; low_change_phase[1] = phase; end
        if (low_prescale != low_prescale_before) begin low_change_slot[2] = slot; low_change_phase[2] = phase; end
    end

    // Addresses of the release-1.1 registers, none of which the shipping image has
    localparam int NEW_SLOT_ADDRESSES = 5;
    localparam logic [31:0] NEW_SLOT_ADDRESS [NEW_SLOT_ADDRESSES] = '{32'h0120, 32'h0124, 32'h0128, 32'h0220, 32'h0224};
    localparam logic [31:0] NEW_SYS_ADDRESS [2] = '{32'h00E0, 32'h00E4};

    task automatic shipping_has_no_low_rows(input string label, input int slot_status);
        foreach (NEW_SLOT_ADDRESS[i]) begin
            expect_status($sformatf("%s read %h", label, NEW_SLOT_ADDRESS[i]), 1'b0, NEW_SLOT_ADDRESS[i], slot_status);
            expect_status($sformatf("%s write %h", label, NEW_SLOT_ADDRESS[i]), 1'b1, NEW_SLOT_ADDRESS[i], slot_status);
        end
        foreach (NEW_SYS_ADDRESS[i]) begin
            expect_status($sformatf("%s read %h", label, NEW_SYS_ADDRESS[i]), 1'b0, NEW_SYS_ADDRESS[i], 2);
            expect_status($sformatf("%s write %h", label, NEW_SYS_ADDRESS[i]), 1'b1, NEW_SYS_ADDRESS[i], 2);
        end
    endtask

    logic [31:0] table_page0 = 32'h10000 + 32'h0000 + 4 * 5;
    logic [31:0] table_page1 = 32'h10000 + 32'h8000 + 32'h1000 * 2 + 4 * 9;

    int unsigned absent_answers;

    // Page-switch guard
    localparam int GUARD_CYCLES = 16;
    localparam int SWEEP_CYCLES = GUARD_CYCLES + 8;
    localparam logic [31:0] PAGE_SWITCH_SLOT = 32'h0400;
    bit guard_edges_seen [2] = '{0, 0};
    int unsigned guard_writes_taken = 0;
    int unsigned first_free_request = 0;

    function automatic string network_name(input bit classifier);
        return classifier ? "classifier" : "fitter";
    endfunction

    function automatic logic [31:0] table_window(input bit classifier, input bit page, input int table_number,
                                                 input int word);
        return 32'h10000 + (classifier ? 32'h20000 : 32'h0) + (page ? 32'h8000 : 32'h0)
               + 32'(32'h1000 * table_number) + 32'(4 * word);
    endfunction

    // Write one table word at once and check its status and the strobe it leaves
    task automatic table_write(input string name, input bit classifier, input bit page, input int number,
                               input bit taken);
        int unsigned fitter_before = fitter_writes;
        int unsigned classifier_before = classifier_writes;
        int table_number = 1 + number % 3;
        int word = 4 * number + 2;
        logic [8:0] data = 9'(37 * number + 256 * page + 5);

        access(1'b1, table_window(classifier, page, table_number, word), {23'd0, data});
        table_outcome(name, classifier, page, table_number, word, data, fitter_before, classifier_before, taken);
    endtask

    task automatic table_outcome(input string name, input bit classifier, input bit page, input int table_number,
                                 input int word, input logic [8:0] data, input int unsigned fitter_before,
                                 input int unsigned classifier_before, input bit taken);
        cycles(4);
        `CHECK({name, " status"}, last_status, taken ? 0 : 2)
        `CHECK({name, " fitter strobes"}, fitter_writes - fitter_before, (taken && !classifier) ? 1 : 0)
        `CHECK({name, " classifier strobes"}, classifier_writes - classifier_before, (taken && classifier) ? 1 : 0)
        if (taken) begin
            `CHECK({name, " address"}, last_table_address, {page, 3'(table_number), 10'(word)})
            `CHECK({name, " data"}, last_table_data, data)
            `CHECK({name, " network"}, last_table_classifier, classifier)
        end
    endtask

    // Request a table write a number of cycles after the last answer, which must be the answer to
    // a PAGE_SWITCH_SLOT write. The guard is judged on the table write's own answer: refused when
    // that answer comes at most 16 cycles after the switch's, so the request offset at the edge
    // depends on the register block's latency and is not fixed here.
    task automatic table_write_after(input string label, input int offset, input bit classifier, input bit page,
                                     input bit page_idle);
        int unsigned switch_answer = last_answer_cycle;
        int unsigned fitter_before = fitter_writes;
        int unsigned classifier_before = classifier_writes;
        int table_number = 1 + offset % 3;
        int word = 4 * offset + 2;
        logic [8:0] data = 9'(37 * offset + 256 * page + 5);
        int unsigned answer_offset;
        bit taken;

        access_in_cycle(switch_answer + offset, 1'b1, table_window(classifier, page, table_number, word),
                        {23'd0, data});
        answer_offset = last_answer_cycle - switch_answer;
        if (answer_offset == GUARD_CYCLES) guard_edges_seen[0] = 1'b1;
        if (answer_offset == GUARD_CYCLES + 1) guard_edges_seen[1] = 1'b1;
        taken = page_idle && answer_offset > GUARD_CYCLES;
        if (taken && first_free_request == 0) first_free_request = offset;
        if (taken) guard_writes_taken++;
        table_outcome($sformatf("%s, %s page %0d, requested %0d and answered %0d cycles after the switch", label,
                                network_name(classifier), page, offset, answer_offset),
                      classifier, page, table_number, word, data, fitter_before, classifier_before, taken);
    endtask

    initial begin
        logic [15:0] slot_now;
        cycles(10);
        reset_sys = 1'b0;
        cycles(4);

        $display("clk_sys registers, slot units held");
        expect_read("ID", 32'h0000, 32'h4B524D50);
        expect_read("VERSION", 32'h0004, (UPGRADE != 0) ? VERSION_UPGRADE : VERSION_SHIPPING);
        expect_read("STATUS", 32'h0008, 32'h5A);
        expect_read("SEQUENCE", 32'h0018, 32'h0207);
        expect_read("LOSS_COUNT", 32'h001C, 32'd3);
        expect_read("LANE_DOWN", 32'h0020, 32'h1000005);
        expect_read("T_LOST", 32'h0010, 32'd125);
        expect_read("T_STABLE", 32'h0014, 32'd125000);
        expect_read("T_TRAIN", 32'h0024, 32'd1250000);
        expect_read("MAC_HIGH", 32'h0030, 32'h00000200);
        expect_read("MAC_LOW", 32'h0034, 32'h4B524D50);
        expect_read("IP_ADDRESS", 32'h0038, 32'hC0A80164);
        expect_read("RX_GOOD", 32'h0040, 32'h0E000000);
        expect_read("EVENTS_SENT", 32'h005C, 32'h0E000007);
        expect_read("EVENTS_NOWHERE", 32'h0064, 32'h0E000008);
        expect_read("ARP_ICMP", 32'h0068, 32'h0E000009);
        expect_read("QUEUE_FULL", 32'h0060, 32'h0E00000A);
        expect_read("REQUESTS_REFUSED", 32'h006C, 32'h0E00000B);
        expect_read("READOUT 0x7C", 32'h007C, 32'h0D000003);
        expect_status("write ID refused", 1'b1, 32'h0000, 2);
        expect_status("QUEUE_FULL write refused", 1'b1, 32'h0060, 2);
        expect_status("unknown 0x00F8", 1'b0, 32'h00F8, 2);
        expect_status("unknown 0x00FC", 1'b0, 32'h00FC, 2);
        expect_status("unknown 0x0600", 1'b0, 32'h0600, 2);
        expect_status("unknown 0x1000", 1'b0, 32'h1000, 2);
        $display("event destination words from the Ethernet unit");
        expect_read("EVENT_DESTINATION none", 32'h0028, 32'h0);
        expect_read("EVENT_DESTINATION_IP none", 32'h002C, 32'h0);
        expect_read("EVENT_DESTINATION_MAC_HIGH none", 32'h00B8, 32'h0);
        expect_read("EVENT_DESTINATION_MAC_LOW none", 32'h00BC, 32'h0);
        event_destination = {1'b1, 48'hAA01_0203_0405, 32'hC0A8_010A, 16'hC350};
        expect_read("EVENT_DESTINATION", 32'h0028, 32'hC350_0001);
        expect_read("EVENT_DESTINATION_IP", 32'h002C, 32'hC0A8_010A);
        expect_read("EVENT_DESTINATION_MAC_HIGH", 32'h00B8, 32'h0000_AA01);
        expect_read("EVENT_DESTINATION_MAC_LOW", 32'h00BC, 32'h0203_0405);
        access(1'b1, 32'h0028, 32'h0000_0003);
        `CHECK("EVENT_DESTINATION write", last_status, 0)
        `CHECK("EVENT_DESTINATION write echo", last_data, 32'h0000_0003)
        expect_read("EVENT_DESTINATION read from the unit, not the write", 32'h0028, 32'hC350_0001);
        expect_status("EVENT_DESTINATION_IP write refused", 1'b1, 32'h002C, 2);
        expect_status("EVENT_DESTINATION_MAC_HIGH write refused", 1'b1, 32'h00B8, 2);
        expect_status("EVENT_DESTINATION_MAC_LOW write refused", 1'b1, 32'h00BC, 2);
        event_destination[96] = 1'b0;
        access(1'b0, 32'h0028, 32'd0);
        `CHECK("EVENT_DESTINATION bit 0 follows the unit", last_data[0], 1'b0)
        expect_status("RUN_SLOTS write refused", 1'b1, 32'h00A4, 2);
        expect_status("COUNTER_CLEARS write refused", 1'b1, 32'h00B4, 2);
        expect_status("ADMITTED_3 write refused", 1'b1, 32'h00F4, 2);

        access(1'b1, 32'h0010, 32'd77);
        `CHECK("T_LOST write", last_status, 0)
        `CHECK("T_LOST echo", last_data, 32'd77)
        `CHECK("T_LOST output", t_lost, 32'd77)
        access(1'b1, 32'h000C, 32'd1);
        cycles(2);
        `CHECK("CONTROL bit 0 pulse", force_pulses, 1)
        expect_status("FIND_THRESHOLD held", 1'b0, 32'h0100, 1);
        expect_status("PHASE_ERRORS held", 1'b0, 32'h0500, 1);
        expect_status("PAGE_SWITCH_SLOT held", 1'b1, 32'h0400, 1);
        if (UPGRADE == 0) shipping_has_no_low_rows("shipping, held", 1);
        else begin
            expect_status("Z_LOW held", 1'b0, 32'h0120, 1);
            expect_status("LOW_PRESCALE write held", 1'b1, 32'h0128, 1);
            expect_status("LOW_BITS held", 1'b0, 32'h0224, 1);
            expect_status("LOW_CONDITIONS_MIRROR write refused", 1'b1, 32'h00E0, 2);
        end

        $display("slot clocks stopped");
        clk125_running = 1'b0;
        clk100_running = 1'b0;
        expect_read("ID without slot clock", 32'h0000, 32'h4B524D50);
        expect_status("Z_CUT without slot clock", 1'b0, 32'h0104, 1);
        clk125_running = 1'b1;
        clk100_running = 1'b1;

        $display("slot registers");
        `CHECK("ports seen held at start-up", slot_units_held, 1'b1)
        release_hold();
        `CHECK("ports not held after the release", slot_units_held, 1'b0)
        expect_read("FIND_THRESHOLD", 32'h0100, 32'd3);
        expect_read("Z_CUT", 32'h0104, 32'd60);
        expect_read("S_CUT", 32'h0108, {23'd0, S_CUT_RESET});
        `CHECK("S_CUT output at reset", s_cut, S_CUT_RESET)
        if (UPGRADE == 0) `CHECK("S_CUT reset of the shipping image", S_CUT_RESET, 9'd93)
        expect_read("W_MULT", 32'h010C, 32'd3);
        expect_read("L_ACC", 32'h0110, 32'd10);
        expect_read("READOUT_WINDOW", 32'h0118, 32'h0702);
        access(1'b0, 32'h011C, 32'd0);
        `CHECK("SLOT_NOW status", last_status, 0)
        `CHECK("SLOT_NOW near slot", (slot - last_data[15:0]) < 16'd4, 1'b1)
        expect_status("SLOT_NOW write refused", 1'b1, 32'h011C, 2);
        if (UPGRADE == 0) shipping_has_no_low_rows("shipping", 2);
        else begin
            expect_read("Z_LOW", 32'h0120, 32'd120);
            expect_read("S_LOW", 32'h0124, 32'd32);
            expect_read("LOW_PRESCALE", 32'h0128, 32'd8);
            `CHECK("Z_LOW output at reset", z_low, 16'd120)
            `CHECK("S_LOW output at reset", s_low, 9'd32)
            `CHECK("LOW_PRESCALE output at reset", low_prescale, 16'd8)
            `CHECK("Z_LOW reset against the generated default", Z_LOW_DEFAULT, 16'd120)
            `CHECK("S_LOW reset against the generated default", S_LOW_DEFAULT, 9'd32)
            `CHECK("LOW_PRESCALE reset against the generated default", LOW_PRESCALE_DEFAULT, 16'd8)
            expect_read("LOW_CONDITIONS", 32'h0220, low_conditions_count);
            expect_read("LOW_BITS", 32'h0224, low_bits_count);
            expect_status("LOW_CONDITIONS write refused", 1'b1, 32'h0220, 2);
            expect_status("LOW_BITS write refused", 1'b1, 32'h0224, 2);
            expect_status("0x012C refused", 1'b0, 32'h012C, 2);
            expect_status("0x0228 refused", 1'b0, 32'h0228, 2);
        end
        expect_read("DROP_LATE_2", 32'h0218, 32'h0302);
        expect_read("LINK_ERR_8", 32'h0320, 32'h0108);
        expect_read("PAGE_ACTIVE", 32'h0404, 32'h6);
        expect_read("PHASE_ERRORS", 32'h0500, 32'd7);
        expect_status("PHASE_ERRORS write refused", 1'b1, 32'h0500, 2);
        expect_read("DROP_BUSY_1", 32'h0204, 32'h0201);
        `CHECK("DROP_BUSY_1 clear pulse", busy_clears[1], 1)
        `CHECK("other quadrants not cleared", busy_clears[0] + busy_clears[2] + busy_clears[3], 0)

        $display("FIT_COUNT");
        expect_read("FIT_COUNT before", 32'h0504, 32'd0);
        fit_valid = 4'b1011;
        repeat (5) @(posedge slot_start100);
        @(negedge clk100);
        fit_valid = 4'b0000;
        access(1'b0, 32'h0504, 32'd0);
        `CHECK("FIT_COUNT 3 per slot", last_data % 3, 0)
        `CHECK("FIT_COUNT counted", last_data >= 12 && last_data <= 18, 1'b1)

        $display("APPLY_SLOT");
        access(1'b1, 32'h0104, 32'd77);
        `CHECK("Z_CUT staged", last_status, 0)
        expect_read("Z_CUT reads staged", 32'h0104, 32'd77);
        `CHECK("Z_CUT not yet in effect", z_cut, 16'd60)
        slot_now = slot;
        access(1'b1, 32'h0114, 32'(slot_now + 16'd30));
        begin
            logic [15:0] applied_slot;
            int waited = 0;
            while (z_cut != 16'd77 && waited < 2000) begin
                @(posedge clk125);
                waited++;
            end
            applied_slot = slot;
            `CHECK("Z_CUT in effect at APPLY_SLOT", applied_slot, 16'(slot_now + 16'd30))
            `CHECK("Z_CUT applied in phase 1", phase, 3'd1)
        end
        access(1'b1, 32'h0108, 32'd50);
        access(1'b1, 32'h0114, 32'(slot - 16'd100));
        cycles(20);
        `CHECK("passed APPLY_SLOT takes effect at once", s_cut, 9'd50)

        if (UPGRADE != 0) begin
            $display("Z_LOW, S_LOW and LOW_PRESCALE through APPLY_SLOT");
            access(1'b1, 32'h0120, 32'd301);
            `CHECK("Z_LOW write", last_status, 0)
            `CHECK("Z_LOW write echo", last_data, 32'd301)
            access(1'b1, 32'h0124, 32'd256);
            `CHECK("S_LOW write", last_status, 0)
            access(1'b1, 32'h0128, 32'd65535);
            `CHECK("LOW_PRESCALE write", last_status, 0)
            expect_read("Z_LOW reads staged", 32'h0120, 32'd301);
            expect_read("S_LOW reads staged", 32'h0124, 32'd256);
            expect_read("LOW_PRESCALE reads staged", 32'h0128, 32'd65535);
            cycles(200);
            `CHECK("Z_LOW not yet in effect", z_low, 16'd120)
            `CHECK("S_LOW not yet in effect", s_low, 9'd32)
            `CHECK("LOW_PRESCALE not yet in effect", low_prescale, 16'd8)
            slot_now = slot;
            access(1'b1, 32'h0114, 32'(slot_now + 16'd30));
            while (16'(slot - slot_now) < 16'd40) @(negedge clk_sys);
            `CHECK("Z_LOW in effect", z_low, 16'd301)
            `CHECK("S_LOW in effect", s_low, 9'd256)
            `CHECK("LOW_PRESCALE in effect", low_prescale, 16'd65535)
            for (int i = 0; i < 3; i++) begin
                `CHECK($sformatf("low register %0d in effect at APPLY_SLOT", i), low_change_slot[i],
                       16'(slot_now + 16'd30))
                `CHECK($sformatf("low register %0d applied in phase 1", i), low_change_phase[i], 3'd1)
            end

            // a passed slot takes effect at the next phase 0
            access(1'b1, 32'h0128, 32'd3);
            access(1'b1, 32'h0114, 32'(slot - 16'd100));
            cycles(20);
            `CHECK("passed APPLY_SLOT, LOW_PRESCALE at once", low_prescale, 16'd3)

            // a clk125 reset drops an armed load and keeps the staged and effective values
            access(1'b1, 32'h0120, 32'd55);
            slot_now = slot;
            access(1'b1, 32'h0114, 32'(slot_now + 16'd60));
            hold_main_sys = 1'b1;
            cycles(40);
            release_hold();
            while (16'(slot - slot_now) < 16'd70) @(negedge clk_sys);
            `CHECK("armed load dropped by the clk125 reset", z_low, 16'd301)
            `CHECK("LOW_PRESCALE kept by the clk125 reset", low_prescale, 16'd3)
            expect_read("Z_LOW staged kept by the clk125 reset", 32'h0120, 32'd55);
            access(1'b1, 32'h0114, 32'(slot + 16'd10));
            while (z_low != 16'd55 && 16'(slot - slot_now) < 16'd200) @(negedge clk_sys);
            `CHECK("Z_LOW applied again", z_low, 16'd55)

            $display("low-threshold counters");
            low_conditions_count = 32'hFFFF_FFFF;
            low_bits_count = 32'h8000_0000;
            cycles(4);
            expect_read("LOW_CONDITIONS", 32'h0220, 32'hFFFF_FFFF);
            expect_read("LOW_BITS", 32'h0224, 32'h8000_0000);
            low_conditions_count = 32'h0000_0000;
            low_bits_count = 32'h0000_0001;
            cycles(4);
            expect_read("LOW_CONDITIONS after its wrap", 32'h0220, 32'h0000_0000);
            expect_read("LOW_BITS after a change", 32'h0224, 32'h0000_0001);
            low_conditions_count = 32'h1357_9BDF;
            low_bits_count = 32'h0246_8ACE;
        end

        $display("rate counters and COUNTER_CLEARS");
        `CHECK("clears of the bench before the rate section", clears_seen, 1 + UPGRADE)
        cycles(400);
        read_mirrors("rates cleared");
        load_rates('{32'hFFFF_FFFF, 32'h0000_0001, 32'h8000_0000, 32'h7FFF_FFFF,
                     32'h1234_5678, 32'h9ABC_DEF0, 32'h0F0F_0F0F, 32'hF0F0_F0F0});
        cycles(400);
        read_mirrors("rates loaded");
        expect_read("DROPS_NO_T0_0 reads COUNTER_CLEARS bits as 0", 32'h00D0, {16'd0, drop_no_t0[15:0]});

        $display("mirror words of one request come from one copy");
        load_rates('{default: 32'hFFFF_FF00});
        rates_running = 1'b1;
        request_of_reads(4, 10, 1'b0);
        for (int n = 0; n < 60; n++)
            request_of_reads(2 + n % 5, n % 23, 1'b1);
        request_of_reads(3, 12, 1'b0);
        rates_running = 1'b0;
        cycles(400);
        read_mirrors("rates stopped");

        $display("mirrors");
        cycles(400);
        read_mirrors("mirror");

        // change one input group at a time: each change must show in its own words only, so
        // that a word with a second driver shows when the other driver's inputs move
        link_error_count[16*4 +: 16] = 16'h0555;
        cycles(400);
        read_mirrors("after a link error");
        link_lock = 9'h05A;
        link_aligned = 9'h1CC;
        cycles(400);
        read_mirrors("after lock changes");
        drop_busy[16*1 +: 16] = 16'h0666;
        drop_no_t0[16*0 +: 16] = 16'h0777;
        cycles(400);
        read_mirrors("after drops");
        if (UPGRADE != 0) begin
            low_conditions_count = 32'hFFFF_FFFE;
            low_bits_count = 32'h7FFF_FFFF;
            cycles(400);
            read_mirrors("after low-threshold counts");
        end
        clk125_running = 1'b0;
        drop_late[16*2 +: 16] = 16'h0999;
        cycles(400);
        if (UPGRADE != 0) low_conditions_count = 32'h0000_0005;
        expect_read("DROPS_2 holds without clk125", 32'h00C8, 32'h03020202);
        if (UPGRADE != 0) expect_read("LOW_CONDITIONS_MIRROR holds without clk125", 32'h00E0, 32'hFFFF_FFFE);
        clk125_running = 1'b1;
        cycles(400);
        expect_read("DROPS_2 refreshed", 32'h00C8, 32'h09990202);
        if (UPGRADE != 0) expect_read("LOW_CONDITIONS_MIRROR refreshed", 32'h00E0, 32'h0000_0005);

        $display("table windows");
        expect_status("page 0 in use refused", 1'b1, table_page0, 2);
        access(1'b1, table_page1, 32'h1FF);
        `CHECK("page 1 write ok", last_status, 0)
        cycles(2);
        `CHECK("fitter strobe", fitter_writes, 1)
        `CHECK("table address", last_table_address, {1'b1, 3'd2, 10'd9})
        `CHECK("table data", last_table_data, 9'h1FF)
        expect_status("table read refused", 1'b0, table_page1, 2);
        expect_status("fitter table 7 refused", 1'b1, 32'h10000 + 32'h8000 + 32'h7000, 2);
        expect_status("gap 0x20000 refused", 1'b1, 32'h20000 + 32'h8000, 2);
        expect_status("classifier in shipping refused", 1'b1, 32'h30000 + 32'h8000, UPGRADE ? 0 : 2);
        slot_now = slot;
        access(1'b1, 32'h0400, {15'd0, 1'b1, 16'(slot_now + 16'd20)});
        `CHECK("PAGE_SWITCH_SLOT write", last_status, 0)
        expect_status("page 1 refused while switching", 1'b1, table_page1, 2);
        expect_status("page 0 refused while switching", 1'b1, table_page0, 2);
        while (16'(slot - slot_now) < 16'd72) @(negedge clk_sys);
        cycles(10);
        expect_status("page 0 free after the switch", 1'b1, table_page0, 0);
        expect_status("page 1 in use after the switch", 1'b1, table_page1, 2);

        // A write naming the page in use changes no page, so only the guard refuses the idle page.
        $display("page-switch guard, switch naming the page in use");
        begin
            int unsigned fitter_start;
            int unsigned classifier_start;
            fitter_start = fitter_writes;
            classifier_start = classifier_writes;
            guard_writes_taken = 0;
            for (int network = 0; network <= UPGRADE; network++) begin
                guard_edges_seen = '{0, 0};
                first_free_request = 0;
                for (int offset = 1; offset <= SWEEP_CYCLES; offset++) begin
                    access(1'b1, PAGE_SWITCH_SLOT, {15'd0, 1'b1, 16'(slot + 16'd20)});
                    `CHECK("PAGE_SWITCH_SLOT naming page 1", last_status, 0)
                    table_write_after("guard", offset, network[0], 1'b0, 1'b1);

                    access(1'b1, PAGE_SWITCH_SLOT, {15'd0, 1'b1, 16'(slot + 16'd20)});
                    `CHECK("PAGE_SWITCH_SLOT naming page 1", last_status, 0)
                    table_write_after("guard", offset, network[0], 1'b1, 1'b0);
                end
                `CHECK("guard sweep answered in the last refused cycle", guard_edges_seen[0], 1'b1)
                `CHECK("guard sweep answered in the first free cycle", guard_edges_seen[1], 1'b1)
                $display("%s: first idle-page write expected free was requested %0d cycles after the switch",
                         network_name(network[0]), first_free_request);
            end

            // check that no refused write is performed later
            cycles(40);
            `CHECK("guard sweep, strobes against writes answered ok",
                   fitter_writes + classifier_writes - fitter_start - classifier_start, guard_writes_taken)
        end

        // Variables of the static initial block are set once, so each is assigned in the loop.
        $display("page-switch guard, switch to the idle page");
        begin
            bit page_in_use;
            page_in_use = 1'b1;
            for (int offset = 1; offset <= SWEEP_CYCLES; offset++) begin
                bit new_page;
                bit classifier;
                logic [15:0] write_slot;
                logic [15:0] named;
                logic [15:0] in_use_from;
                new_page = !page_in_use;
                classifier = (UPGRADE != 0) && (offset % 3 == 0);
                write_slot = slot;
                named = (offset % 2 == 0) ? 16'(write_slot + 16'd8) : 16'(write_slot - 16'd100);
                in_use_from = (offset % 2 == 0) ? named : write_slot;

                access(1'b1, PAGE_SWITCH_SLOT, {15'd0, new_page, named});
                `CHECK("PAGE_SWITCH_SLOT naming the idle page", last_status, 0)
                table_write_after("switch", offset, classifier, new_page, 1'b0);

                // both pages stay in use until 48 slots after the named slot, or after the write if passed
                while (16'(slot - in_use_from) < 16'd40) @(negedge clk_sys);
                table_write("40 slots into the switch, old page", classifier, page_in_use, offset, 1'b0);
                table_write("40 slots into the switch, new page", classifier, new_page, offset, 1'b0);
                while (16'(slot - in_use_from) < 16'd56) @(negedge clk_sys);
                table_write("56 slots after the switch, old page", classifier, page_in_use, offset, 1'b1);
                table_write("56 slots after the switch, new page", classifier, new_page, offset, 1'b0);
                page_in_use = new_page;
            end
        end

        $display("clk125 and clk100 reset alone, in mid-traffic");
        absent_answers = 0;
        for (int round = 0; round < 24; round++) begin
            fork
                begin
                    cycles(round);
                    hold_main_sys = 1'b1;
                    cycles(30 + round);
                    `CHECK("ports seen held before the clocks may stop", slot_units_held, 1'b1)
                    if (round % 2 == 1) begin
                        clk125_running = 1'b0;
                        clk100_running = 1'b0;
                        cycles(50);
                        clk125_running = 1'b1;
                        clk100_running = 1'b1;
                    end
                    hold_main_sys = 1'b0;
                end
                begin
                    for (int n = 0; n < 40; n++) begin
                        access(1'b0, (n % 2 == 0) ? 32'h0104 : 32'h0500, 32'd0);
                        if (last_status == 0)
                            `CHECK("read during reset", last_data, (n % 2 == 0) ? 32'd77 : 32'd7)
                        else begin
                            `CHECK("absent during reset", last_status, 1)
                            absent_answers++;
                        end
                        bench_reset_checks++;
                    end
                end
            join
            // first access once the reset has ended
            access(1'b0, 32'h0104, 32'd0);
            if (last_status == 0) `CHECK("first read after reset", last_data, 32'd77)
            else `CHECK("first read after reset absent", last_status, 1)
            cycles(40);
            expect_read("read after reset", 32'h0104, 32'd77);
        end

        `CHECK("some reads answered absent", absent_answers > 100, 1'b1)
        cycles(400);
        `CHECK("clears of the bench after the resets", clears_seen, 25 + UPGRADE)
        read_mirrors("after the resets");
        if (UPGRADE != 0) begin
            expect_read("Z_LOW kept through the resets", 32'h0120, 32'd55);
            expect_read("S_LOW kept through the resets", 32'h0124, 32'd256);
            expect_read("LOW_PRESCALE kept through the resets", 32'h0128, 32'd3);
            `CHECK("Z_LOW in effect kept through the resets", z_low, 16'd55)
        end else
            shipping_has_no_low_rows("shipping after the resets", 2);

        $display("clk_sys reset alone, in mid-traffic");
        @(negedge clk_sys);
        bus_request = 1'b1;
        bus_write = 1'b0;
        bus_address = 32'h0104;
        @(negedge clk_sys);
        bus_request = 1'b0;
        cycles(2);
        reset_sys = 1'b1;
        cycles(5);
        // first access in the first cycle after the reset
        reset_sys = 1'b0;
        bus_request = 1'b1;
        bus_address = 32'h0000;
        @(negedge clk_sys);
        bus_request = 1'b0;
        begin
            int waited;
            waited = 0;
            while (!bus_answer && waited < LIMIT) begin
                @(negedge clk_sys);
                waited++;
            end
            `CHECK("first access after clk_sys reset answered", bus_answer, 1'b1)
            `CHECK("first access after clk_sys reset status", bus_status, 2'd0)
            `CHECK("first access after clk_sys reset value", bus_read_data, 32'h4B524D50)
        end
        expect_read("T_LOST back to reset value", 32'h0010, 32'd125);
        cycles(40);
        expect_read("COUNTER_CLEARS kept by a clk_sys reset", 32'h00B4, {16'd0, 16'(clears_seen)});
        expect_read("DROPS_NO_T0_0 after a clk_sys reset", 32'h00D0, {16'd0, drop_no_t0[15:0]});
        expect_read("slot register kept", 32'h0104, 32'd77);

        bench_finish();
    end

endmodule

`default_nettype wire
