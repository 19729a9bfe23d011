// Register block
`default_nettype none

module reg_block #(
    parameter integer UPGRADE = 0,
    parameter integer MIRROR_WORDS = (UPGRADE != 0) ? 27 : 25,
    parameter [23:0]  BUILD = 24'd1,
    parameter [31:0]  T_LOST_RESET = 32'd125,
    parameter [31:0]  T_STABLE_RESET = 32'd125000,
    parameter [31:0]  T_TRAIN_RESET = 32'd1250000
) (
    input  wire           clk_sys,
    input  wire           reset,

    // register bus
    input  wire           bus_request,
    input  wire           bus_write,
    input  wire [31:0]    bus_address,
    input  wire [31:0]    bus_write_data,
    output reg            bus_answer,
    output reg  [31:0]    bus_read_data,
    output reg  [1:0]     bus_status,

    // status, all in clk_sys
    input  wire [7:0]     status_bits,
    input  wire [2:0]     sequence_state,
    input  wire [7:0]     check_retries,
    input  wire [15:0]    loss_count,
    input  wire [24:0]    lane_down,
    input  wire [383:0]   ethernet_counters,
    input  wire [127:0]   readout_counters,
    input  wire [96:0]    event_destination,   // {set, mac, ip, port}
    // LINK_STATUS 0..8 bits 17..0, DROPS 0..3, DROPS_NO_T0 0..3 (COUNTER_CLEARS in bits 31..16
    // of the first), LOW_CONDITIONS and LOW_BITS in the upgrade image, RUN_SLOTS, BITS_0..2,
    // ADMITTED_0..3
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [MIRROR_WORDS*32-1:0] mirror_words,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [1:0]     page_busy,          // synchronised from clk125

    // settings
    output reg            force_recovery,
    output reg  [31:0]    t_lost,
    output reg  [31:0]    t_stable,
    output reg  [31:0]    t_train,
    output wire [47:0]    mac_address,
    output reg  [31:0]    ip_address,

    // slot-clocked registers through the bridges
    output reg            bridge_write,
    output reg  [9:0]     bridge_address,
    output reg  [31:0]    bridge_write_data,
    output reg            clk125_request,
    input  wire           clk125_answer,
    input  wire [31:0]    clk125_read_data,
    input  wire [1:0]     clk125_status,
    output reg            clk100_request,
    input  wire           clk100_answer,
    input  wire [31:0]    clk100_read_data,
    input  wire [1:0]     clk100_status,

    // table writes
    output reg            fitter_table_write,
    output reg            classifier_table_write,
    output reg  [13:0]    table_address,       // {page, table, word}
    output reg  [8:0]     table_data
);

    localparam [31:0] ID_VALUE = 32'h4B524D50;
    localparam [3:0]  LAYOUT = (UPGRADE != 0) ? 4'd1 : 4'd0;
    localparam [31:0] VERSION_VALUE = {UPGRADE[0], 3'd0, LAYOUT, BUILD};

    localparam [1:0] STATUS_OK = 2'd0;
    localparam [1:0] STATUS_REFUSED = 2'd2;

    localparam [11:0] ADDRESS_PAGE_SWITCH = 12'h400;
    localparam integer SWITCH_GUARD_CYCLES = 16;

    // Word indices of the clk_sys registers at 0x000..0x0FC
    localparam integer WORDS = 64;
    localparam integer GROUPS = 8;
    localparam integer GROUP_WORDS = WORDS / GROUPS;

    localparam integer INDEX_CONTROL = 3;
    localparam integer INDEX_T_LOST = 4;
    localparam integer INDEX_T_STABLE = 5;
    localparam integer INDEX_T_TRAIN = 9;
    localparam integer INDEX_EVENT_DESTINATION = 10;
    localparam integer INDEX_MAC_HIGH = 12;
    localparam integer INDEX_MAC_LOW = 13;
    localparam integer INDEX_IP_ADDRESS = 14;

    localparam [WORDS-1:0] LOW_WORDS = 64'h0300_0000_0000_0000;     // 0x0E0 and 0x0E4, upgrade image
    localparam [WORDS-1:0] KNOWN_WORDS = 64'h3CFF_FFFF_FFFF_7FFF | ((UPGRADE != 0) ? LOW_WORDS : 64'd0);
    // EVENT_DESTINATION is taken by the Ethernet unit, so its write only echoes the value here
    localparam [WORDS-1:0] WRITABLE_WORDS = (64'd1 << INDEX_CONTROL) | (64'd1 << INDEX_T_LOST)
        | (64'd1 << INDEX_T_STABLE) | (64'd1 << INDEX_T_TRAIN) | (64'd1 << INDEX_EVENT_DESTINATION)
        | (64'd1 << INDEX_MAC_HIGH) | (64'd1 << INDEX_MAC_LOW) | (64'd1 << INDEX_IP_ADDRESS);

    // Mirror words
    localparam integer MIRROR_DROPS_NO_T0 = 13;
    localparam integer MIRROR_RATES = MIRROR_WORDS - 8;

    // Fields of the event destination
    wire        destination_set = event_destination[96];
    wire [47:0] destination_mac = event_destination[95:48];
    wire [31:0] destination_ip = event_destination[47:16];
    wire [15:0] destination_port = event_destination[15:0];

    reg [31:0] control;
    reg [15:0] mac_high;
    reg [31:0] mac_low;
    assign mac_address = {mac_high, mac_low};

    // Read words by index
    reg [32*WORDS-1:0] words;
    integer counter;
    integer link;

    always @(*) begin
        words = {32*WORDS{1'b0}};
        words[32*0 +: 32] = ID_VALUE;
        words[32*1 +: 32] = VERSION_VALUE;
        words[32*2 +: 32] = {24'd0, status_bits};
        words[32*INDEX_CONTROL +: 32] = control;
        words[32*INDEX_T_LOST +: 32] = t_lost;
        words[32*INDEX_T_STABLE +: 32] = t_stable;
        words[32*6 +: 32] = {16'd0, check_retries, 5'd0, sequence_state};
        words[32*7 +: 32] = {16'd0, loss_count};
        words[32*8 +: 32] = {7'd0, lane_down};
        words[32*INDEX_T_TRAIN +: 32] = t_train;
        words[32*INDEX_EVENT_DESTINATION +: 32] = {destination_port, 15'd0, destination_set};
        words[32*11 +: 32] = destination_ip;
        words[32*INDEX_MAC_HIGH +: 32] = {16'd0, mac_high};
        words[32*INDEX_MAC_LOW +: 32] = mac_low;
        words[32*INDEX_IP_ADDRESS +: 32] = ip_address;

        // Ethernet counters at 0x040..0x06C, readout counters at 0x070
        for (counter = 0; counter < 8; counter = counter + 1)
            words[32*(16 + counter) +: 32] = ethernet_counters[32*counter +: 32];
        words[32*24 +: 32] = ethernet_counters[32*10 +: 32];
        words[32*25 +: 32] = ethernet_counters[32*8 +: 32];
        words[32*26 +: 32] = ethernet_counters[32*9 +: 32];
        words[32*27 +: 32] = ethernet_counters[32*11 +: 32];
        for (counter = 0; counter < 4; counter = counter + 1)
            words[32*(28 + counter) +: 32] = readout_counters[32*counter +: 32];

        // LINK_STATUS from the mirror
        for (link = 0; link < 8; link = link + 1)
            words[32*(32 + link) +: 32] = {11'd0, lane_down[3*link +: 3], mirror_words[32*link +: 18]};
        words[32*40 +: 32] = {11'd0, 2'd0, lane_down[24], mirror_words[32*8 +: 18]};

        // RUN_SLOTS, BITS_0..2, COUNTER_CLEARS and the event destination's MAC address
        for (counter = 0; counter < 4; counter = counter + 1)
            words[32*(41 + counter) +: 32] = mirror_words[32*(MIRROR_RATES + counter) +: 32];
        words[32*45 +: 32] = {16'd0, mirror_words[32*MIRROR_DROPS_NO_T0 + 16 +: 16]};
        words[32*46 +: 32] = {16'd0, destination_mac[47:32]};
        words[32*47 +: 32] = destination_mac[31:0];

        // DROPS and DROPS_NO_T0, the clears masked out, and the low-threshold counters
        for (counter = 9; counter < MIRROR_RATES; counter = counter + 1)
            words[32*(39 + counter) +: 32] = mirror_words[32*counter +: 32];
        words[32*(39 + MIRROR_DROPS_NO_T0) + 16 +: 16] = 16'd0;

        // ADMITTED_0..3
        for (counter = 0; counter < 4; counter = counter + 1)
            words[32*(58 + counter) +: 32] = mirror_words[32*(MIRROR_RATES + 4 + counter) +: 32];
    end

    // A request passes five stages: capture, decode, gather, combine, perform. The master waits
    // for each answer, so the stages never hold two requests.

    // Capture
    reg        request_1;
    reg        write_1;
    reg [31:0] address_1;
    reg [31:0] data_1;
    reg        low_page_1;
    reg        sys_word_1;
    reg        known_1;
    reg        writable_1;

    always @(posedge clk_sys) begin
        if (reset)
            request_1 <= 1'b0;
        else
            request_1 <= bus_request;
        if (bus_request) begin
            write_1 <= bus_write;
            address_1 <= bus_address;
            data_1 <= bus_write_data;
            low_page_1 <= (bus_address[31:12] == 20'd0);
            sys_word_1 <= (bus_address[31:8] == 24'd0) && (bus_address[1:0] == 2'd0);
            known_1 <= KNOWN_WORDS[bus_address[7:2]];
            writable_1 <= WRITABLE_WORDS[bus_address[7:2]];
        end
    end

    // Decode the address classes
    wire        low_page = low_page_1;
    wire [11:0] low_address = address_1[11:0];

    wire [17:2] table_offset = address_1[17:2] - 16'h4000;
    wire        table_window = (address_1[31:18] == 14'd0) && (address_1[17:16] != 2'b00)
                               && !table_offset[16];
    wire        table_network = table_offset[17];
    wire [2:0]  table_index = table_offset[14:12];
    wire        table_exists = table_network ? (UPGRADE != 0 && table_index <= 3'd4)
                                             : (table_index <= 3'd6);

    reg             request_2;
    reg             write_2;
    reg  [31:0]     data_2;
    reg  [9:0]      word_address_2;
    reg             to_clk125_2;
    reg             to_clk100_2;
    reg             page_switch_2;
    reg             sys_known_2;
    reg             sys_writable_2;
    reg  [WORDS-1:0] select_2;
    reg             table_2;
    reg             table_network_2;
    reg  [13:0]     table_address_2;

    always @(posedge clk_sys) begin
        if (reset)
            request_2 <= 1'b0;
        else
            request_2 <= request_1;
        write_2 <= write_1;
        data_2 <= data_1;
        word_address_2 <= address_1[11:2];
        to_clk125_2 <= low_page && low_address >= 12'h100 && low_address < 12'h500;
        to_clk100_2 <= low_page && low_address >= 12'h500 && low_address < 12'h600;
        page_switch_2 <= low_page && low_address == ADDRESS_PAGE_SWITCH;
        sys_known_2 <= sys_word_1 && known_1;
        sys_writable_2 <= writable_1;
        // Leave the page out of the select, because only a known low word uses it
        select_2 <= KNOWN_WORDS & ({{(WORDS-1){1'b0}}, 1'b1} << address_1[7:2]);
        table_2 <= table_window && table_exists;
        table_network_2 <= table_network;
        table_address_2 <= table_offset[15:2];
    end

    // Gather the read word in groups of eight, ORing the words under the one-hot select
    reg              request_3;
    reg              write_3;
    reg  [31:0]      data_3;
    reg  [9:0]       word_address_3;
    reg              to_clk125_3;
    reg              to_clk100_3;
    reg              page_switch_3;
    reg              sys_known_3;
    reg              sys_writable_3;
    reg  [WORDS-1:0] select_3;
    reg              table_3;
    reg              table_network_3;
    reg  [13:0]      table_address_3;
    reg  [32*GROUPS-1:0] group_value_3;
    reg  [32*GROUPS-1:0] group_value;

    integer group;
    integer member;

    always @(*) begin
        group_value = {32*GROUPS{1'b0}};
        for (group = 0; group < GROUPS; group = group + 1)
            for (member = 0; member < GROUP_WORDS; member = member + 1)
                group_value[32*group +: 32] = group_value[32*group +: 32]
                    | ({32{select_2[GROUP_WORDS*group + member]}}
                       & words[32*(GROUP_WORDS*group + member) +: 32]);
    end

    always @(posedge clk_sys) begin
        if (reset)
            request_3 <= 1'b0;
        else
            request_3 <= request_2;
        write_3 <= write_2;
        data_3 <= data_2;
        word_address_3 <= word_address_2;
        to_clk125_3 <= to_clk125_2;
        to_clk100_3 <= to_clk100_2;
        page_switch_3 <= page_switch_2;
        sys_known_3 <= sys_known_2;
        sys_writable_3 <= sys_writable_2;
        select_3 <= select_2;
        table_3 <= table_2;
        table_network_3 <= table_network_2;
        table_address_3 <= table_address_2;
        group_value_3 <= group_value;
    end

    // Combine the groups
    reg             request_4;
    reg             write_4;
    reg  [31:0]     data_4;
    reg  [9:0]      word_address_4;
    reg             to_clk125_4;
    reg             to_clk100_4;
    reg             page_switch_4;
    reg             sys_known_4;
    reg  [6:0]      write_select_4;
    reg             table_network_4;
    reg  [13:0]     table_address_4;
    reg  [31:0]     read_value;
    reg             table_write_4;
    reg             sys_refused_4;
    reg  [31:0]     local_value_4;

    always @(*) begin
        read_value = 32'd0;
        for (group = 0; group < GROUPS; group = group + 1)
            read_value = read_value | group_value_3[32*group +: 32];
    end

    always @(posedge clk_sys) begin
        if (reset)
            request_4 <= 1'b0;
        else
            request_4 <= request_3;
        write_4 <= write_3;
        data_4 <= data_3;
        word_address_4 <= word_address_3;
        to_clk125_4 <= to_clk125_3;
        to_clk100_4 <= to_clk100_3;
        page_switch_4 <= page_switch_3;
        sys_known_4 <= sys_known_3;
        write_select_4 <= {select_3[INDEX_IP_ADDRESS], select_3[INDEX_MAC_LOW],
                           select_3[INDEX_MAC_HIGH], select_3[INDEX_T_TRAIN],
                           select_3[INDEX_T_STABLE], select_3[INDEX_T_LOST],
                           select_3[INDEX_CONTROL]};
        table_network_4 <= table_network_3;
        table_address_4 <= table_address_3;

        // Choose the local answer a stage ahead
        table_write_4 <= write_3 && table_3;
        sys_refused_4 <= write_3 && !sys_writable_3;
        local_value_4 <= (sys_known_3 && !(write_3 && sys_writable_3)) ? read_value : data_3;
    end

    // Page switch guard: table writes to either page wait until the new page state is seen
    reg       switch_pending;
    reg [4:0] switch_guard;
    reg       guard_active;
    wire      page_guard = switch_pending || guard_active;
    wire      table_page = table_address_4[13];
    wire      table_refused = !table_write_4 || page_guard || page_busy[table_page];

    // Perform and answer
    reg bridge_busy;

    always @(posedge clk_sys) begin
        bus_answer <= 1'b0;
        force_recovery <= 1'b0;
        clk125_request <= 1'b0;
        clk100_request <= 1'b0;
        fitter_table_write <= 1'b0;
        classifier_table_write <= 1'b0;
        if (reset) begin
            control <= 32'd0;
            t_lost <= T_LOST_RESET;
            t_stable <= T_STABLE_RESET;
            t_train <= T_TRAIN_RESET;
            mac_high <= 16'h0200;
            mac_low <= 32'h4B524D50;
            ip_address <= 32'hC0A80164;
            bus_read_data <= 32'd0;
            bus_status <= STATUS_OK;
            bridge_busy <= 1'b0;
            bridge_write <= 1'b0;
            bridge_address <= 10'd0;
            bridge_write_data <= 32'd0;
            table_address <= 14'd0;
            table_data <= 9'd0;
            switch_pending <= 1'b0;
            switch_guard <= 5'd0;
            guard_active <= 1'b0;
        end else begin
            if (guard_active) begin
                switch_guard <= switch_guard - 1'b1;
                guard_active <= (switch_guard != 5'd1);
            end

            // answers of the bridges
            if (bridge_busy && (clk125_answer || clk100_answer)) begin
                bridge_busy <= 1'b0;
                bus_answer <= 1'b1;
                bus_read_data <= bridge_write ? bridge_write_data
                                 : clk125_answer ? clk125_read_data : clk100_read_data;
                bus_status <= clk125_answer ? clk125_status : clk100_status;
                if (switch_pending) begin
                    switch_pending <= 1'b0;
                    switch_guard <= SWITCH_GUARD_CYCLES[4:0];
                    guard_active <= (SWITCH_GUARD_CYCLES != 0);
                end
            end

            // requests
            if (request_4) begin
                bridge_write <= write_4;
                bridge_address <= word_address_4;
                bridge_write_data <= data_4;
                if (to_clk125_4 || to_clk100_4) begin
                    clk125_request <= to_clk125_4;
                    clk100_request <= to_clk100_4;
                    bridge_busy <= 1'b1;
                    switch_pending <= page_switch_4 && write_4;
                end else begin
                    bus_answer <= 1'b1;
                    bus_read_data <= 32'd0;
                    bus_status <= STATUS_OK;
                    if (sys_known_4) begin
                        bus_read_data <= local_value_4;
                        if (sys_refused_4) begin
                            bus_status <= STATUS_REFUSED;
                        end else if (write_4) begin
                            if (write_select_4[0]) begin
                                control <= data_4;
                                force_recovery <= data_4[0];
                            end
                            if (write_select_4[1])
                                t_lost <= data_4;
                            if (write_select_4[2])
                                t_stable <= data_4;
                            if (write_select_4[3])
                                t_train <= data_4;
                            if (write_select_4[4])
                                mac_high <= data_4[15:0];
                            if (write_select_4[5])
                                mac_low <= data_4;
                            if (write_select_4[6])
                                ip_address <= data_4;
                        end
                    end else if (!table_refused) begin
                        bus_read_data <= local_value_4;
                        fitter_table_write <= !table_network_4;
                        classifier_table_write <= table_network_4;
                        table_address <= table_address_4;
                        table_data <= data_4[8:0];
                    end else begin
                        bus_status <= STATUS_REFUSED;
                    end
                end
            end
        end
    end

endmodule

`default_nettype wire
