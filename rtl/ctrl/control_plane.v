// Control plane
`default_nettype none

module control_plane #(
    parameter integer UPGRADE = 0,
    parameter [23:0]  BUILD = 24'd1,
    parameter [31:0]  T_LOST_RESET = 32'd125,
    parameter [31:0]  T_STABLE_RESET = 32'd125000,
    parameter [31:0]  T_TRAIN_RESET = 32'd1250000,
    parameter integer STATE_TIMEOUT = 1250000,
    parameter integer PHY_RESET_CYCLES = 1250000
) (
    // clocks and resets
    input  wire          clk_sys,
    input  wire          reset_sys,
    input  wire          clk125,
    input  wire          clk100,
    input  wire          clk_rx,
    input  wire          slot_clk,             // slot clock pin, asynchronous

    // progress levels from the other domains, unsynchronised
    input  wire          pll_slot_locked,
    input  wire          pll_right_locked,
    input  wire          check_done_clk125,
    input  wire          check_good_clk125,
    input  wire          phase_found_clk100,
    input  wire          lanes_aligned_clk125,
    input  wire [24:0]   lane_aligned_clk125,  // lane 3l + k, bit 24 the timing lane
    input  wire          sync_seen_clk125,
    input  wire          run_clk125,
    input  wire          timing_lock,
    input  wire          phase_error_seen_clk100,
    input  wire          link_quiet_clk125,    // output link lanes low

    // sequencer outputs
    output wire          pll_reset,
    output wire          eclk_stop,
    output wire          clkdiv_reset,
    output wire          link_stop_sys,
    output wire          hold_control_sys,
    output wire          hold_links_sys,
    output wire          hold_main_sys,
    output wire          check_start_sys,
    output wire          find_phase_sys,
    output wire          train_sys,
    output wire          train_req_sys,
    output wire          sync_req_sys,
    output wire          armed_sys,
    output wire [24:0]   lane_down_sys,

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
    input  wire [31:0]   low_conditions,       // upgrade image
    input  wire [31:0]   low_bits,
    input  wire          counter_reset,        // unit reset of the rate and drop counters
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
    output wire [8:0]    table_data_sys,

    // event stream and readout counters (clk_sys)
    input  wire          event_valid,
    input  wire [31:0]   event_data,
    input  wire          event_last,
    input  wire [9:0]    event_words,
    output wire          event_ready,
    input  wire [127:0]  readout_counters,

    // Ethernet PHY pins
    output wire          rgmii_txc,
    output wire          rgmii_tx_ctl,
    output wire [3:0]    rgmii_txd,
    input  wire          rgmii_rx_ctl,
    input  wire [3:0]    rgmii_rxd,
    output wire          mdc,
    inout  wire          mdio,
    output wire          phy_reset_n,

    // status LEDs
    output wire [3:0]    led
);

    localparam [2:0] SEQUENCE_HOLD = 3'd0;
    localparam [2:0] SEQUENCE_ECLK = 3'd2;
    localparam [2:0] SEQUENCE_RUN = 3'd7;

    // Progress and status into clk_sys
    wire        pll_locked_sys;
    wire        pll_slot_locked_sys;
    wire        pll_right_locked_sys;
    wire        check_done_sys;
    wire        check_good_sys;
    wire        phase_found_sys;
    wire        lanes_aligned_sys;
    wire        sync_seen_sys;
    wire        run_sys;
    wire        timing_lock_sys;
    wire        phase_error_seen_sys;
    wire        link_quiet_sys;
    wire [24:0] lane_aligned_sys;

    sync_level #(.WIDTH(9), .INITIAL(9'b0000_0000_1)) status_to_sys (
        .clk(clk_sys),
        .data_in({pll_slot_locked, pll_right_locked, phase_found_clk100, lanes_aligned_clk125,
                  sync_seen_clk125, run_clk125, timing_lock, phase_error_seen_clk100,
                  link_quiet_clk125}),
        .data_out({pll_slot_locked_sys, pll_right_locked_sys, phase_found_sys, lanes_aligned_sys,
                   sync_seen_sys, run_sys, timing_lock_sys, phase_error_seen_sys,
                   link_quiet_sys})
    );

    // The sequencer reads good a cycle after it first sees done, as the bits resolve on their own
    sync_level #(.WIDTH(2)) verdict_to_sys (
        .clk(clk_sys),
        .data_in({check_done_clk125, check_good_clk125}),
        .data_out({check_done_sys, check_good_sys})
    );
    assign pll_locked_sys = pll_slot_locked_sys && pll_right_locked_sys;

    sync_level #(.WIDTH(25)) lanes_to_sys (
        .clk(clk_sys),
        .data_in(lane_aligned_clk125),
        .data_out(lane_aligned_sys)
    );

    // Clock monitor and sequencer
    wire [31:0] t_lost;
    wire [31:0] t_stable;
    wire [31:0] t_train;
    wire        clock_present;
    wire        loss_event;
    wire [15:0] loss_count;
    wire        force_recovery;
    wire [2:0]  sequence_state_sys;
    wire [7:0]  check_retries_sys;
    wire        restart_monitor_sys;

    clock_monitor monitor (
        .clk_sys(clk_sys),
        .reset(reset_sys),
        .restart_sys(restart_monitor_sys),
        .recovering_sys(sequence_state_sys != SEQUENCE_HOLD),
        .slot_clk(slot_clk),
        .pll_locked_sys(pll_locked_sys),
        .expect_lock_sys(sequence_state_sys >= SEQUENCE_ECLK),
        .timing_lock_sys(timing_lock_sys),
        .expect_timing_sys(sequence_state_sys == SEQUENCE_RUN),
        .t_lost(t_lost),
        .t_stable(t_stable),
        .present(clock_present),
        .loss_event(loss_event),
        .loss_count(loss_count)
    );

    // Register the PLL reset once more. The sequencer holds it in HOLD until both register ports
    // are seen in reset and the output link is quiet.
    wire sequencer_pll_reset;
    wire slot_units_held_sys;
    reg  pll_reset_registered;
    initial pll_reset_registered = 1'b1;
    always @(posedge clk_sys)
        pll_reset_registered <= sequencer_pll_reset;
    assign pll_reset = pll_reset_registered;

    recovery_sequencer #(
        .STATE_TIMEOUT(STATE_TIMEOUT)
    ) sequencer (
        .clk_sys(clk_sys),
        .reset(reset_sys),
        .force_recovery(force_recovery),
        .clock_present(clock_present),
        .loss_event(loss_event),
        .pll_locked_sys(pll_locked_sys),
        .check_done_sys(check_done_sys),
        .check_good_sys(check_good_sys),
        .phase_found_sys(phase_found_sys),
        .lanes_aligned_sys(lanes_aligned_sys),
        .sync_seen_sys(sync_seen_sys),
        .run_sys(run_sys),
        .units_held_sys(slot_units_held_sys),
        .link_quiet_sys(link_quiet_sys),
        .t_train(t_train),
        .lane_aligned_sys(lane_aligned_sys),
        .lane_down_sys(lane_down_sys),
        .pll_reset(sequencer_pll_reset),
        .eclk_stop(eclk_stop),
        .clkdiv_reset(clkdiv_reset),
        .link_stop_sys(link_stop_sys),
        .hold_control_sys(hold_control_sys),
        .hold_links_sys(hold_links_sys),
        .hold_main_sys(hold_main_sys),
        .check_start_sys(check_start_sys),
        .find_phase_sys(find_phase_sys),
        .train_sys(train_sys),
        .train_req_sys(train_req_sys),
        .sync_req_sys(sync_req_sys),
        .armed_sys(armed_sys),
        .state(sequence_state_sys),
        .restart_monitor(restart_monitor_sys),
        .check_retries(check_retries_sys)
    );

    // Register bus between the Ethernet register engine and the register block
    wire        bus_request;
    wire        bus_write;
    wire [31:0] bus_address;
    wire [31:0] bus_write_data;
    wire        bus_answer;
    wire [31:0] bus_read_data;
    wire [1:0]  bus_status;

    // Ethernet
    wire [47:0]  mac_address;
    wire [31:0]  ip_address;
    wire [383:0] ethernet_counters;
    wire [96:0]  event_destination;
    wire         request_active;
    wire         rx_clock_present;

    ethernet #(
        .PHY_RESET_CYCLES(PHY_RESET_CYCLES)
    ) network (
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
        .counters(ethernet_counters),
        .event_destination(event_destination),
        .request_active(request_active),
        .rx_clock_present(rx_clock_present)
    );

    // Registers
    wire run_state_sys = (sequence_state_sys == SEQUENCE_RUN);

    control_registers #(
        .UPGRADE(UPGRADE),
        .BUILD(BUILD),
        .T_LOST_RESET(T_LOST_RESET),
        .T_STABLE_RESET(T_STABLE_RESET),
        .T_TRAIN_RESET(T_TRAIN_RESET)
    ) registers (
        .clk_sys(clk_sys),
        .reset_sys(reset_sys),
        .clk125(clk125),
        .clk100(clk100),
        .hold_main_sys(hold_main_sys),
        .slot_units_held_sys(slot_units_held_sys),
        .bus_request(bus_request),
        .bus_write(bus_write),
        .bus_address(bus_address),
        .bus_write_data(bus_write_data),
        .bus_answer(bus_answer),
        .bus_read_data(bus_read_data),
        .bus_status(bus_status),
        .status_bits({rx_clock_present, phase_error_seen_sys, pll_right_locked_sys,
                      pll_slot_locked_sys, clock_present, sync_req_sys, train_req_sys,
                      run_state_sys}),
        .sequence_state(sequence_state_sys),
        .check_retries(check_retries_sys),
        .loss_count(loss_count),
        .lane_down(lane_down_sys),
        .ethernet_counters(ethernet_counters),
        .readout_counters(readout_counters),
        .event_destination(event_destination),
        .request_active(request_active),
        .force_recovery(force_recovery),
        .t_lost(t_lost),
        .t_stable(t_stable),
        .t_train(t_train),
        .mac_address(mac_address),
        .ip_address(ip_address),
        .slot_start(slot_start),
        .slot(slot),
        .link_lock(link_lock),
        .link_aligned(link_aligned),
        .link_error_count(link_error_count),
        .drop_busy(drop_busy),
        .drop_late(drop_late),
        .drop_no_t0(drop_no_t0),
        .page_active(page_active),
        .drop_busy_clear(drop_busy_clear),
        .low_conditions(low_conditions),
        .low_bits(low_bits),
        .counter_reset(counter_reset),
        .run_slots(run_slots),
        .bit_counts(bit_counts),
        .admitted(admitted),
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
        .slot_start100(slot_start100),
        .fit_valid_clk100(fit_valid_clk100),
        .phase_error_count_clk100(phase_error_count_clk100),
        .fitter_table_write_sys(fitter_table_write_sys),
        .classifier_table_write_sys(classifier_table_write_sys),
        .table_address_sys(table_address_sys),
        .table_data_sys(table_data_sys)
    );

    // Status LEDs
    assign led = {phase_error_seen_sys, pll_locked_sys, clock_present, run_state_sys};

endmodule

`default_nettype wire
