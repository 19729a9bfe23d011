// Register file of the control plane
`default_nettype none

module control_registers #(
    parameter integer UPGRADE = 0,
    parameter [23:0]  BUILD = 24'd1,
    parameter [31:0]  T_LOST_RESET = 32'd125,
    parameter [31:0]  T_STABLE_RESET = 32'd125000,
    parameter [31:0]  T_TRAIN_RESET = 32'd1250000
) (
    input  wire          clk_sys,
    input  wire          reset_sys,
    input  wire          clk125,
    input  wire          clk100,
    input  wire          hold_main_sys,        // slot-clocked units held by the sequencer
    output wire          slot_units_held_sys,  // both register ports seen in reset

    // register bus
    input  wire          bus_request,
    input  wire          bus_write,
    input  wire [31:0]   bus_address,
    input  wire [31:0]   bus_write_data,
    output wire          bus_answer,
    output wire [31:0]   bus_read_data,
    output wire [1:0]    bus_status,

    // clk_sys status
    input  wire [7:0]    status_bits,
    input  wire [2:0]    sequence_state,
    input  wire [7:0]    check_retries,
    input  wire [15:0]   loss_count,
    input  wire [24:0]   lane_down,
    input  wire [383:0]  ethernet_counters,
    input  wire [127:0]  readout_counters,
    input  wire [96:0]   event_destination,    // {set, mac, ip, port}
    input  wire          request_active,       // register engine busy: mirror frozen

    // clk_sys settings
    output wire          force_recovery,
    output wire [31:0]   t_lost,
    output wire [31:0]   t_stable,
    output wire [31:0]   t_train,
    output wire [47:0]   mac_address,
    output wire [31:0]   ip_address,

    // clk125 status and counters
    input  wire          slot_start,
    input  wire [15:0]   slot,
    input  wire [8:0]    link_lock,            // 8 the timing link
    input  wire [8:0]    link_aligned,
    input  wire [9*16-1:0] link_error_count,
    input  wire [4*16-1:0] drop_busy,
    input  wire [4*16-1:0] drop_late,
    input  wire [4*16-1:0] drop_no_t0,
    input  wire [3:0]    page_active,
    output wire [3:0]    drop_busy_clear,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]   low_conditions,       // upgrade image
    input  wire [31:0]   low_bits,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire          counter_reset,        // unit reset of the counters below
    input  wire [31:0]   run_slots,
    input  wire [3*32-1:0] bit_counts,         // BITS_k in [32k+31:32k]
    input  wire [4*32-1:0] admitted,           // ADMITTED_q in [32q+31:32q]

    // clk125 settings
    output wire [2:0]    find_threshold,
    output wire [15:0]   z_cut,
    output wire [8:0]    s_cut,
    output wire [3:0]    w_mult,
    output wire [9:0]    l_acc,
    output wire [15:0]   z_low,                // upgrade image
    output wire [8:0]    s_low,
    output wire [15:0]   low_prescale,
    output wire [15:0]   readout_window,
    output wire [16:0]   page_switch_slot,
    output wire          page_switch_load,

    // clk100 status
    input  wire          slot_start100,
    input  wire [3:0]    fit_valid_clk100,
    input  wire [15:0]   phase_error_count_clk100,

    // table writes (clk_sys)
    output wire          fitter_table_write_sys,
    output wire          classifier_table_write_sys,
    output wire [13:0]   table_address_sys,
    output wire [8:0]    table_data_sys
);

    // Clears of the clk125 counters, counted at the rising edge of their unit reset, so in the
    // cycle in which they clear. The count has no reset and powers up at 0. The edge flag is
    // loaded through an if, so that a four-state simulation, in which the reset is unknown
    // for the first cycles, still counts the first reset.
    reg [15:0] counter_clears;
    reg        counter_reset_before;

    initial begin
        counter_clears = 16'd0;
        counter_reset_before = 1'b0;
    end

    always @(posedge clk125) begin
        if (counter_reset)
            counter_reset_before <= 1'b1;
        else
            counter_reset_before <= 1'b0;
        if (counter_reset && !counter_reset_before)
            counter_clears <= counter_clears + 16'd1;
    end

    // Status mirror of the clk125 counters: LINK_STATUS, DROPS, DROPS_NO_T0 with the clears
    // in word 13, the low-threshold counters in the upgrade image, then the rate counters
    localparam integer RATE_BASE = (UPGRADE != 0) ? 19 : 17;
    localparam integer MIRROR_WORDS = RATE_BASE + 8;

    wire [MIRROR_WORDS*32-1:0] mirror_clk125;
    wire [MIRROR_WORDS*32-1:0] mirror_sys;

    genvar index;
    generate
        for (index = 0; index < 9; index = index + 1) begin : link_word
            assign mirror_clk125[32*index +: 32] = {14'd0, link_aligned[index], link_lock[index],
                                                    link_error_count[16*index +: 16]};
        end
        for (index = 0; index < 4; index = index + 1) begin : drop_word
            assign mirror_clk125[32*(9 + index) +: 32] = {drop_late[16*index +: 16],
                                                          drop_busy[16*index +: 16]};
            if (index == 0) begin : with_clears
                assign mirror_clk125[32*13 +: 32] = {counter_clears, drop_no_t0[15:0]};
            end else begin : without_clears
                assign mirror_clk125[32*(13 + index) +: 32] = {16'd0, drop_no_t0[16*index +: 16]};
            end
        end
        if (UPGRADE != 0) begin : low_words
            assign mirror_clk125[32*17 +: 64] = {low_bits, low_conditions};
        end
    endgenerate

    assign mirror_clk125[32*RATE_BASE +: 32*8] = {admitted, bit_counts, run_slots};

    status_mirror #(
        .WORDS(MIRROR_WORDS)
    ) mirror (
        .clk_sys(clk_sys),
        .clk125(clk125),
        .freeze(request_active),
        .words_clk125(mirror_clk125),
        .words_sys(mirror_sys)
    );

    // Register bridge into clk125
    wire        clk125_held_sys;
    wire        clk100_held_sys;
    assign slot_units_held_sys = clk125_held_sys && clk100_held_sys;

    wire        bridge_write;
    wire [9:0]  bridge_address;
    wire [31:0] bridge_write_data;
    wire        clk125_request;
    wire        clk125_answer;
    wire [31:0] clk125_read_data;
    wire [1:0]  clk125_status;
    wire        clk125_unit_reset;
    wire        clk125_access;
    wire        clk125_access_write;
    wire [9:0]  clk125_access_address;
    wire [31:0] clk125_access_data;
    wire [31:0] clk125_access_read_data;
    wire        clk125_access_refused;

    reg_bridge #(
        .ADDRESS_BITS(10)
    ) bridge125 (
        .clk_sys(clk_sys),
        .reset_sys(reset_sys),
        .hold_sys(hold_main_sys),
        .request(clk125_request),
        .write(bridge_write),
        .address(bridge_address),
        .write_data(bridge_write_data),
        .answer(clk125_answer),
        .read_data(clk125_read_data),
        .answer_status(clk125_status),
        .reset_request_sys(),
        .in_reset_sys(),
        .held_sys(clk125_held_sys),
        .clk_unit(clk125),
        .unit_reset(clk125_unit_reset),
        .access(clk125_access),
        .access_write(clk125_access_write),
        .access_address(clk125_access_address),
        .access_data(clk125_access_data),
        .access_read_data(clk125_access_read_data),
        .access_refused(clk125_access_refused)
    );

    wire [1:0] page_busy_clk125;

    registers_clk125 #(
        .UPGRADE(UPGRADE)
    ) slot_registers (
        .clk125(clk125),
        .reset(clk125_unit_reset),
        .slot_start(slot_start),
        .slot(slot),
        .access(clk125_access),
        .access_write(clk125_access_write),
        .access_address(clk125_access_address),
        .access_data(clk125_access_data),
        .access_read_data(clk125_access_read_data),
        .access_refused(clk125_access_refused),
        .drop_busy(drop_busy),
        .drop_late(drop_late),
        .link_error_count(link_error_count),
        .page_active(page_active),
        .drop_busy_clear(drop_busy_clear),
        .low_conditions(low_conditions),
        .low_bits(low_bits),
        .find_threshold(find_threshold),
        .z_cut(z_cut),
        .s_cut(s_cut),
        .w_mult(w_mult),
        .l_acc(l_acc),
        .z_low(z_low),
        .s_low(s_low),
        .low_prescale(low_prescale),
        .readout_window(readout_window),
        .page_switch_slot(page_switch_slot),
        .page_switch_load(page_switch_load),
        .page_busy(page_busy_clk125)
    );

    // Pages in use change one bit at a time, so each bit is synchronised on its own
    wire [1:0] page_busy_sys;
    sync_level #(.WIDTH(2), .INITIAL(2'b01)) pages_to_sys (
        .clk(clk_sys),
        .data_in(page_busy_clk125),
        .data_out(page_busy_sys)
    );

    // Register bridge into clk100
    wire        clk100_request;
    wire        clk100_answer;
    wire [31:0] clk100_read_data;
    wire [1:0]  clk100_status;
    wire        clk100_unit_reset;
    wire        clk100_access_write;
    wire [9:0]  clk100_access_address;
    wire [31:0] clk100_access_read_data;
    wire        clk100_access_refused;

    reg_bridge #(
        .ADDRESS_BITS(10)
    ) bridge100 (
        .clk_sys(clk_sys),
        .reset_sys(reset_sys),
        .hold_sys(hold_main_sys),
        .request(clk100_request),
        .write(bridge_write),
        .address(bridge_address),
        .write_data(bridge_write_data),
        .answer(clk100_answer),
        .read_data(clk100_read_data),
        .answer_status(clk100_status),
        .reset_request_sys(),
        .in_reset_sys(),
        .held_sys(clk100_held_sys),
        .clk_unit(clk100),
        .unit_reset(clk100_unit_reset),
        .access(),
        .access_write(clk100_access_write),
        .access_address(clk100_access_address),
        .access_data(),
        .access_read_data(clk100_access_read_data),
        .access_refused(clk100_access_refused)
    );

    registers_clk100 engine_registers (
        .clk100(clk100),
        .reset(clk100_unit_reset),
        .slot_start100(slot_start100),
        .fit_valid(fit_valid_clk100),
        .phase_error_count(phase_error_count_clk100),
        .access_write(clk100_access_write),
        .access_address(clk100_access_address),
        .access_read_data(clk100_access_read_data),
        .access_refused(clk100_access_refused)
    );

    // Register block
    reg_block #(
        .UPGRADE(UPGRADE),
        .MIRROR_WORDS(MIRROR_WORDS),
        .BUILD(BUILD),
        .T_LOST_RESET(T_LOST_RESET),
        .T_STABLE_RESET(T_STABLE_RESET),
        .T_TRAIN_RESET(T_TRAIN_RESET)
    ) block (
        .clk_sys(clk_sys),
        .reset(reset_sys),
        .bus_request(bus_request),
        .bus_write(bus_write),
        .bus_address(bus_address),
        .bus_write_data(bus_write_data),
        .bus_answer(bus_answer),
        .bus_read_data(bus_read_data),
        .bus_status(bus_status),
        .status_bits(status_bits),
        .sequence_state(sequence_state),
        .check_retries(check_retries),
        .loss_count(loss_count),
        .lane_down(lane_down),
        .ethernet_counters(ethernet_counters),
        .readout_counters(readout_counters),
        .event_destination(event_destination),
        .mirror_words(mirror_sys),
        .page_busy(page_busy_sys),
        .force_recovery(force_recovery),
        .t_lost(t_lost),
        .t_stable(t_stable),
        .t_train(t_train),
        .mac_address(mac_address),
        .ip_address(ip_address),
        .bridge_write(bridge_write),
        .bridge_address(bridge_address),
        .bridge_write_data(bridge_write_data),
        .clk125_request(clk125_request),
        .clk125_answer(clk125_answer),
        .clk125_read_data(clk125_read_data),
        .clk125_status(clk125_status),
        .clk100_request(clk100_request),
        .clk100_answer(clk100_answer),
        .clk100_read_data(clk100_read_data),
        .clk100_status(clk100_status),
        .fitter_table_write(fitter_table_write_sys),
        .classifier_table_write(classifier_table_write_sys),
        .table_address(table_address_sys),
        .table_data(table_data_sys)
    );

endmodule

`default_nettype wire
