// Register block
`default_nettype none

module reg_block #(
    parameter integer UPGRADE = 0,
    parameter [30:0]  BUILD = 31'd1,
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
    input  wire [319:0]   ethernet_counters,
    input  wire [127:0]   readout_counters,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [17*32-1:0] mirror_words,     // LINK_STATUS 0..8 bits 17..0, DROPS 0..3, DROPS_NO_T0 0..3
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
    localparam [31:0] VERSION_VALUE = {UPGRADE[0], BUILD};

    localparam [1:0] STATUS_OK = 2'd0;
    localparam [1:0] STATUS_REFUSED = 2'd2;

    localparam [11:0] ADDRESS_PAGE_SWITCH = 12'h400;
    localparam integer SWITCH_GUARD_CYCLES = 16;

    reg [31:0] control;
    reg [15:0] mac_high;
    reg [31:0] mac_low;
    assign mac_address = {mac_high, mac_low};

    // Address classes
    wire        low_page = (bus_address[31:12] == 20'd0);
    wire [11:0] low_address = bus_address[11:0];
    wire        to_clk125 = low_page && low_address >= 12'h100 && low_address < 12'h500;
    wire        to_clk100 = low_page && low_address >= 12'h500 && low_address < 12'h600;
    wire        to_sys = low_page && low_address < 12'h100;

    wire [17:2] table_offset = bus_address[17:2] - 16'h4000;
    wire        table_window = (bus_address[31:18] == 14'd0) && (bus_address[17:16] != 2'b00)
                               && !table_offset[16];
    wire        table_network = table_offset[17];
    wire        table_page = table_offset[15];
    wire [2:0]  table_index = table_offset[14:12];
    wire        table_exists = table_network ? (UPGRADE != 0 && table_index <= 3'd4)
                                             : (table_index <= 3'd6);

    // Page switch guard: table writes to either page wait until the new page state is seen
    reg       switch_pending;
    reg [4:0] switch_guard;
    wire      page_guard = switch_pending || (switch_guard != 5'd0);
    wire      table_refused = !bus_write || !table_exists || page_guard || page_busy[table_page];

    // clk_sys registers; every select is constant, because indexed selects map to large shifters
    reg [31:0] sys_value;
    reg        sys_known;

    always @(*) begin
        sys_value = 32'd0;
        sys_known = 1'b1;
        case (low_address)
            12'h000: sys_value = ID_VALUE;
            12'h004: sys_value = VERSION_VALUE;
            12'h008: sys_value = {24'd0, status_bits};
            12'h00C: sys_value = control;
            12'h010: sys_value = t_lost;
            12'h014: sys_value = t_stable;
            12'h018: sys_value = {16'd0, check_retries, 5'd0, sequence_state};
            12'h01C: sys_value = {16'd0, loss_count};
            12'h020: sys_value = {7'd0, lane_down};
            12'h024: sys_value = t_train;
            12'h030: sys_value = {16'd0, mac_high};
            12'h034: sys_value = mac_low;
            12'h038: sys_value = ip_address;
            12'h040: sys_value = ethernet_counters[31:0];
            12'h044: sys_value = ethernet_counters[63:32];
            12'h048: sys_value = ethernet_counters[95:64];
            12'h04C: sys_value = ethernet_counters[127:96];
            12'h050: sys_value = ethernet_counters[159:128];
            12'h054: sys_value = ethernet_counters[191:160];
            12'h058: sys_value = ethernet_counters[223:192];
            12'h05C: sys_value = ethernet_counters[255:224];
            12'h064: sys_value = ethernet_counters[287:256];
            12'h068: sys_value = ethernet_counters[319:288];
            12'h070: sys_value = readout_counters[31:0];
            12'h074: sys_value = readout_counters[63:32];
            12'h078: sys_value = readout_counters[95:64];
            12'h07C: sys_value = readout_counters[127:96];
            12'h080: sys_value = {11'd0, lane_down[2:0], mirror_words[17:0]};
            12'h084: sys_value = {11'd0, lane_down[5:3], mirror_words[49:32]};
            12'h088: sys_value = {11'd0, lane_down[8:6], mirror_words[81:64]};
            12'h08C: sys_value = {11'd0, lane_down[11:9], mirror_words[113:96]};
            12'h090: sys_value = {11'd0, lane_down[14:12], mirror_words[145:128]};
            12'h094: sys_value = {11'd0, lane_down[17:15], mirror_words[177:160]};
            12'h098: sys_value = {11'd0, lane_down[20:18], mirror_words[209:192]};
            12'h09C: sys_value = {11'd0, lane_down[23:21], mirror_words[241:224]};
            12'h0A0: sys_value = {11'd0, {2'd0, lane_down[24]}, mirror_words[273:256]};
            12'h0C0: sys_value = mirror_words[319:288];
            12'h0C4: sys_value = mirror_words[351:320];
            12'h0C8: sys_value = mirror_words[383:352];
            12'h0CC: sys_value = mirror_words[415:384];
            12'h0D0: sys_value = mirror_words[447:416];
            12'h0D4: sys_value = mirror_words[479:448];
            12'h0D8: sys_value = mirror_words[511:480];
            12'h0DC: sys_value = mirror_words[543:512];
            default: sys_known = 1'b0;
        endcase
    end

    wire sys_writable = (low_address == 12'h00C) || (low_address == 12'h010)
                        || (low_address == 12'h014) || (low_address == 12'h024)
                        || (low_address == 12'h030) || (low_address == 12'h034)
                        || (low_address == 12'h038);

    // Decode, perform and answer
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
        end else begin
            if (switch_guard != 5'd0)
                switch_guard <= switch_guard - 1'b1;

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
                end
            end

            // requests
            if (bus_request) begin
                bridge_write <= bus_write;
                bridge_address <= bus_address[11:2];
                bridge_write_data <= bus_write_data;
                if (to_clk125 || to_clk100) begin
                    clk125_request <= to_clk125;
                    clk100_request <= to_clk100;
                    bridge_busy <= 1'b1;
                    switch_pending <= to_clk125 && bus_write && low_address == ADDRESS_PAGE_SWITCH;
                end else begin
                    bus_answer <= 1'b1;
                    bus_read_data <= 32'd0;
                    bus_status <= STATUS_OK;
                    if (to_sys && sys_known) begin
                        bus_read_data <= sys_value;
                        if (bus_write && !sys_writable) begin
                            bus_status <= STATUS_REFUSED;
                        end else if (bus_write) begin
                            bus_read_data <= bus_write_data;
                            case (low_address)
                                12'h00C: begin
                                    control <= bus_write_data;
                                    force_recovery <= bus_write_data[0];
                                end
                                12'h010: t_lost <= bus_write_data;
                                12'h014: t_stable <= bus_write_data;
                                12'h024: t_train <= bus_write_data;
                                12'h030: mac_high <= bus_write_data[15:0];
                                12'h034: mac_low <= bus_write_data;
                                12'h038: ip_address <= bus_write_data;
                                default: begin
                                end
                            endcase
                        end
                    end else if (table_window && !table_refused) begin
                        bus_read_data <= bus_write_data;
                        fitter_table_write <= !table_network;
                        classifier_table_write <= table_network;
                        table_address <= table_offset[15:2];
                        table_data <= bus_write_data[8:0];
                    end else begin
                        bus_status <= STATUS_REFUSED;
                    end
                end
            end
        end
    end

endmodule

`default_nettype wire
