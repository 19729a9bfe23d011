// krump-l1t top level

`default_nettype none

module krump_top #(
    parameter integer UPGRADE = 0,                  // 0 shipping, 1 upgrade
    parameter [23:0]  BUILD = 24'd1,                // VERSION bits 23..0
    parameter [31:0]  T_LOST_RESET = 32'd125,       // 1 us of missing slot clock edges
    parameter [31:0]  T_STABLE_RESET = 32'd125000,  // 1 ms of regular edges
    parameter [31:0]  T_TRAIN_RESET = 32'd1250000,  // 10 ms in TRAIN before lanes are marked down
    parameter integer STATE_TIMEOUT = 1250000,      // sequencer retry, clk_sys cycles
    parameter integer PHY_RESET_CYCLES = 1250000    // PHY reset after clk_sys starts
) (
    // slot clock and front-end links (LVDS, banks 2, 3, 6, 7)
    input  wire        slot_clk_p,     // 25 MHz slot clock
    input  wire        timing_rx_p,    // timing link lane
    input  wire [23:0] link_rx_p,      // link l lane k at 3l + k
    output wire [3:0]  out_link_p,     // output link lanes
    // local oscillator
    input  wire        osc_clk,        // 25 MHz
    // Ethernet PHY
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_reset_n,
    // status
    output wire [3:0]  led             // run, slot clock present, PLLs locked, error seen
);

    localparam integer LINKS = 8;
    localparam integer LEFT_LINKS = 4;
    localparam integer QUADRANTS = 4;
    localparam integer OUTPUT_LANES = 4;
    localparam integer INPUT_WIDTH = 120;        // 12 inputs of 10 bits
    localparam integer TO_FIT_WIDTH = 1 + 16 + 1;
    localparam integer FROM_FIT_WIDTH = 1 + 10 + 10 + 8 + 16;
    localparam integer FIT_INPUTS = (UPGRADE != 0) ? 13 : 12;

    // Default tables: the upgrade image's pages are of weight layout 1. A shorter name is padded
    // with leading NUL characters by the conditional, which the tools drop from a file name.
    localparam FIT_TABLES = (UPGRADE != 0) ? "rtl/gen/upgrade/fit_" : "rtl/gen/fit_";
    localparam CLASSIFIER_TABLES = "rtl/gen/upgrade/cls_";

    // Timing outputs that nothing reads
    /* verilator lint_off UNUSEDSIGNAL */
    wire                timing_sync;
    wire [2:0]          timing_command;
    /* verilator lint_on UNUSEDSIGNAL */
    wire                timing_accept;
    wire                timing_valid;
    wire [9:0]          l_acc;
    wire                slot_start100;
    wire [15:0]         phase_error_count_clk100;
    wire [LINKS-1:0]    link_lock;

    // Clocks
    wire eclk_l;
    wire clk125;
    wire clk100;
    wire slot_ref;
    wire eclk_r;
    wire clk125_r;
    wire clk_sys;
    wire clk_rx;
    wire pll_slot_locked;
    wire pll_right_locked;
    wire pll_local_locked;

    wire pll_reset;
    wire eclk_stop;
    wire clkdiv_reset;

    clock_tree clocks (
        .slot_clk(slot_clk_p),
        .osc_clk(osc_clk),
        .pll_reset(pll_reset),
        .eclk_stop(eclk_stop),
        .clkdiv_reset(clkdiv_reset),
        .eclk_l(eclk_l),
        .clk125(clk125),
        .clk100(clk100),
        .slot_ref(slot_ref),
        .pll_slot_locked(pll_slot_locked),
        .eclk_r(eclk_r),
        .clk125_r(clk125_r),
        .pll_right_locked(pll_right_locked),
        .clk_sys(clk_sys),
        .pll_local_locked(pll_local_locked)
    );

    assign clk_rx = rgmii_rxc;

    // clk_sys reset until PLL_LOCAL locks
    wire locked_local_sys;
    sync_level #(.INITIAL(1'b0)) local_lock_sync (
        .clk(clk_sys),
        .data_in(pll_local_locked),
        .data_out(locked_local_sys)
    );
    wire reset_sys = !locked_local_sys;

    // Recovery sequencer outputs
    wire       hold_control_sys;
    wire       hold_links_sys;
    wire       hold_main_sys;
    wire       check_start_sys;
    wire       find_phase_sys;
    wire       train_sys;
    wire       train_req_sys;
    wire       sync_req_sys;
    wire       armed_sys;
    wire       link_stop_sys;

    // clk125 control levels
    wire hold_control_clk125;
    wire hold_links_clk125;
    wire hold_main_clk125;
    wire check_start_clk125;
    wire train_clk125;
    wire train_req_clk125;
    wire sync_req_clk125;
    wire armed_clk125;
    wire link_stop_clk125;

    // Power up as the sequencer's HOLD state drives them
    sync_level #(.WIDTH(9), .INITIAL(9'b1110_0100_1)) control_to_clk125 (
        .clk(clk125),
        .data_in({hold_control_sys, hold_links_sys, hold_main_sys, check_start_sys,
                  train_sys, train_req_sys, sync_req_sys, armed_sys, link_stop_sys}),
        .data_out({hold_control_clk125, hold_links_clk125, hold_main_clk125, check_start_clk125,
                   train_clk125, train_req_clk125, sync_req_clk125, armed_clk125, link_stop_clk125})
    );

    wire hold_links_clk125_r;
    sync_level #(.INITIAL(1'b1)) control_to_clk125_r (
        .clk(clk125_r),
        .data_in(hold_links_sys),
        .data_out(hold_links_clk125_r)
    );

    // Copy the right links' hold for each right receiver, because one register driving the
    // receivers and gearboxes of both right banks took 5.5 ns of route to the far receivers
    wire [LINKS-1:0] hold_right_clk125_r;
    genvar right_link;
    generate
        for (right_link = 0; right_link < LINKS; right_link = right_link + 1) begin : right_hold
            if (right_link >= LEFT_LINKS) begin : copy
                area_register hold_copy (
                    .clk(clk125_r),
                    .d(hold_links_clk125_r),
                    .q(hold_right_clk125_r[right_link])
                );
            end else begin : unused
                assign hold_right_clk125_r[right_link] = 1'b1;
            end
        end
    endgenerate

    wire hold_control_clk100;
    wire hold_main_clk100;
    wire find_phase_clk100;
    sync_level #(.WIDTH(3), .INITIAL(3'b110)) control_to_clk100 (
        .clk(clk100),
        .data_in({hold_control_sys, hold_main_sys, find_phase_sys}),
        .data_out({hold_control_clk100, hold_main_clk100, find_phase_clk100})
    );

    // Slot timing and CLKDIVF phase check (clk125)
    wire        slot_toggle_clk125;
    wire        sync_seen_clk125;
    wire        run_clk125;
    wire        align;
    wire        check_done_clk125;
    wire        check_good_clk125;
    wire        timing_sync_load;

    // Every clk125 user below takes a copy of the slot timing from this bus
    wire [4:0]  timing_bus;

    slot_timing timing (
        .clk125(clk125),
        .reset(hold_control_clk125),
        .align(align),
        .sync_load(timing_sync_load),
        .armed_clk125(armed_clk125),
        .hold_main(hold_main_clk125),
        .phase(),
        .slot_start(),
        .slot(),
        .slot_toggle(slot_toggle_clk125),
        .sync_seen(sync_seen_clk125),
        .run(run_clk125),
        .timing_bus(timing_bus)
    );

    clkdiv_phase_check phase_check (
        .clk125(clk125),
        .reset(hold_control_clk125),
        .slot_ref(slot_ref),
        .start_clk125(check_start_clk125),
        .align(align),
        .done_clk125(check_done_clk125),
        .good_clk125(check_good_clk125)
    );

    // clk100 slot phase
    wire [2*QUADRANTS-1:0] phase100_engine;
    wire        phase_found_clk100;
    wire        phase_error_seen_clk100;

    clk100_slot_phase phase100_unit (
        .clk100(clk100),
        .reset(hold_control_clk100),
        .slot_toggle_clk125(slot_toggle_clk125),
        .find_clk100(find_phase_clk100),
        .phase100(),
        .phase100_copy(phase100_engine),
        .slot_start100(slot_start100),
        .found_clk100(phase_found_clk100),
        .error_count(phase_error_count_clk100),
        .error_seen(phase_error_seen_clk100)
    );

    // Link error counters, read by the registers
    wire [9*16-1:0] link_error_count;      // link l in 16l+15..16l, 8 the timing link

    // Input lane I/O cells
    wire [LINKS*3-1:0] delay_loadn;
    wire [LINKS*3-1:0] delay_move;
    wire [LINKS*3-1:0] delay_direction;
    wire [LINKS*12-1:0] lane_bits;
    wire timing_delay_loadn;
    wire timing_delay_move;
    wire timing_delay_direction;
    wire [3:0] timing_lane_bits;

    genvar lane;
    genvar link;
    genvar quadrant;
    genvar superlayer;

    generate
        for (lane = 0; lane < LINKS * 3; lane = lane + 1) begin : input_lane
            wire delayed;
            prim_delayf delay (
                .a(link_rx_p[lane]),
                .z(delayed),
                .loadn(delay_loadn[lane]),
                .move(delay_move[lane]),
                .direction(delay_direction[lane]),
                .cflag()
            );
            if (lane < LEFT_LINKS * 3) begin : left
                prim_iddrx2f gearbox (
                    .eclk(eclk_l),
                    .sclk(clk125),
                    .rst(hold_links_clk125),
                    .d(delayed),
                    .q(lane_bits[4*lane+3:4*lane])
                );
            end else begin : right
                prim_iddrx2f gearbox (
                    .eclk(eclk_r),
                    .sclk(clk125_r),
                    .rst(hold_right_clk125_r[lane / 3]),
                    .d(delayed),
                    .q(lane_bits[4*lane+3:4*lane])
                );
            end
        end
    endgenerate

    wire timing_delayed;
    prim_delayf timing_delay (
        .a(timing_rx_p),
        .z(timing_delayed),
        .loadn(timing_delay_loadn),
        .move(timing_delay_move),
        .direction(timing_delay_direction),
        .cflag()
    );

    prim_iddrx2f timing_gearbox (
        .eclk(eclk_l),
        .sclk(clk125),
        .rst(hold_links_clk125),
        .d(timing_delayed),
        .q(timing_lane_bits)
    );

    // Link receivers
    wire [LINKS*18-1:0] rec0;
    wire [LINKS*18-1:0] rec1;
    wire [LINKS*18-1:0] rec2;
    wire [LINKS-1:0]    rec_valid;
    wire [LINKS-1:0]    link_aligned;

    // Lanes marked down by the sequencer, bit 3l + k; bit 24 (timing) stays in clk_sys
    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0]         lane_down_sys;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [24:0]         lane_aligned_clk125;
    wire [LINKS*3-1:0]  lane_down_clk125;

    sync_level #(.WIDTH(LINKS * 3)) lane_down_to_clk125 (
        .clk(clk125),
        .data_in(lane_down_sys[LINKS*3-1:0]),
        .data_out(lane_down_clk125)
    );

    generate
        for (link = 0; link < LINKS; link = link + 1) begin : receiver
            wire [2:0]  phase;
            wire        slot_start;
            wire [15:0] slot;
            wire        run;
            wire        hold_copy;
            wire        train_copy;
            wire [2:0]  lane_down_copy;

            // Copy the link controls for this receiver alone
            area_register #(
                .WIDTH(5)
            ) control_copy (
                .clk(clk125),
                .d({hold_links_clk125, train_clk125, lane_down_clk125[3*link+2:3*link]}),
                .q({hold_copy, train_copy, lane_down_copy})
            );

            slot_timing_copy #(
                .SLOT_COUNTER(1)
            ) timing (
                .clk125(clk125),
                .timing_bus(timing_bus),
                .phase(phase),
                .slot_start(slot_start),
                .slot(slot),
                .unit_reset(),
                .sync_seen(),
                .run(run),
                .run_soon(),
                .clear()
            );

            link_rx #(
                .RIGHT_SIDE(link >= LEFT_LINKS ? 1 : 0)
            ) unit (
                .clk125(clk125),
                .rst(hold_copy),
                .clk125_r(clk125_r),
                .rst_r(hold_right_clk125_r[link]),
                .slot_start(slot_start),
                .phase(phase),
                .slot(slot),
                .train(train_copy),
                .run(run),
                .lane_down(lane_down_copy),
                .lane_bits(lane_bits[12*link+11:12*link]),
                .delay_loadn(delay_loadn[3*link+2:3*link]),
                .delay_move(delay_move[3*link+2:3*link]),
                .delay_direction(delay_direction[3*link+2:3*link]),
                .rec0(rec0[18*link+17:18*link]),
                .rec1(rec1[18*link+17:18*link]),
                .rec2(rec2[18*link+17:18*link]),
                .rec_valid(rec_valid[link]),
                .aligned(link_aligned[link]),
                .lane_aligned(lane_aligned_clk125[3*link+2:3*link]),
                .lock(link_lock[link]),
                .error_count(link_error_count[16*link+15:16*link])
            );
        end
    endgenerate

    // Timing receiver
    wire       timing_aligned;
    wire       timing_lock;
    wire [2:0]  timing_receiver_phase;
    wire        timing_receiver_slot_start;
    wire [15:0] timing_receiver_slot;
    wire        timing_receiver_run;
    wire        timing_receiver_hold;
    wire        timing_receiver_train;

    // Copy the link controls for the timing receiver alone
    area_register #(
        .WIDTH(2)
    ) timing_receiver_control (
        .clk(clk125),
        .d({hold_links_clk125, train_clk125}),
        .q({timing_receiver_hold, timing_receiver_train})
    );

    slot_timing_copy #(
        .SLOT_COUNTER(1)
    ) timing_receiver_timing (
        .clk125(clk125),
        .timing_bus(timing_bus),
        .phase(timing_receiver_phase),
        .slot_start(timing_receiver_slot_start),
        .slot(timing_receiver_slot),
        .unit_reset(),
        .sync_seen(),
        .run(timing_receiver_run),
        .run_soon(),
        .clear()
    );

    timing_rx timing_receiver (
        .clk125(clk125),
        .rst(timing_receiver_hold),
        .slot_start(timing_receiver_slot_start),
        .phase(timing_receiver_phase),
        .slot(timing_receiver_slot),
        .train(timing_receiver_train),
        .run(timing_receiver_run),
        .lane_bits(timing_lane_bits),
        .delay_loadn(timing_delay_loadn),
        .delay_move(timing_delay_move),
        .delay_direction(timing_delay_direction),
        .accept(timing_accept),
        .sync(timing_sync),
        .cmd(timing_command),
        .valid(timing_valid),
        .sync_load(timing_sync_load),
        .aligned(timing_aligned),
        .lock(timing_lock),
        .error_count(link_error_count[16*8+15:16*8])
    );

    assign lane_aligned_clk125[24] = timing_aligned;

    // Register block and its slot-clocked settings
    wire [2:0]  find_threshold;
    wire [15:0] z_cut;
    wire [8:0]  s_cut;
    wire [3:0]  w_mult;
    wire [15:0] z_low;
    wire [8:0]  s_low;
    wire [15:0] low_prescale;
    wire [15:0] readout_window;
    wire [16:0] page_switch_slot;
    wire        page_switch_load;

    // Counters read by the registers
    wire [QUADRANTS*16-1:0] drop_busy;
    wire [QUADRANTS*16-1:0] drop_late;
    wire [QUADRANTS*16-1:0] drop_no_t0;
    wire [QUADRANTS-1:0]    drop_busy_clear;
    wire [QUADRANTS-1:0]    page_active;
    wire [QUADRANTS-1:0]    fit_valid_clk100;
    wire [31:0]             low_conditions;
    wire [31:0]             low_bits;
    wire [31:0]             run_slots;
    wire [3*32-1:0]         bit_counts;
    wire [QUADRANTS*32-1:0] admitted;

    // Table writes from the registers (clk_sys); the shipping image has no classifier
    /* verilator lint_off UNUSEDSIGNAL */
    wire        classifier_table_write_sys;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        fitter_table_write_sys;
    wire [13:0] table_address_sys;
    wire [8:0]  table_data_sys;

    // Segment windows: superlayer s on link s/2 (axial) or 4 + s/2 (stereo)
    wire [4*QUADRANTS-1:0]    axial_lookup_enable;   // window a, quadrant q at [4a + q]
    wire [4*QUADRANTS*9-1:0]  axial_lookup_id;       // window a, quadrant q at [36a + 9q +: 9]
    wire [4*QUADRANTS*18-1:0] axial_lookup_data;     // window a, quadrant q at [72a + 18q +: 18]
    wire [4*QUADRANTS-1:0]    stereo_lookup_enable;
    wire [4*QUADRANTS*9-1:0]  stereo_lookup_id;
    wire [4*QUADRANTS*18-1:0] stereo_lookup_data;
    wire [3:0]                axial_write;           // port A write of window a at [a]
    wire [4*9-1:0]            axial_write_id;
    wire [4*18-1:0]           axial_write_data;
    wire [3:0]                stereo_write;
    wire [4*9-1:0]            stereo_write_id;
    wire [4*18-1:0]           stereo_write_data;

    wire [127:0] hitmap_sl0;
    wire [191:0] hitmap_sl2;
    wire [255:0] hitmap_sl4;
    wire [319:0] hitmap_sl6;

    generate
        for (superlayer = 0; superlayer < 8; superlayer = superlayer + 1) begin : window
            localparam integer AXIAL = (superlayer % 2 == 0) ? 1 : 0;
            localparam integer LINK = (AXIAL != 0) ? superlayer / 2 : LEFT_LINKS + superlayer / 2;
            localparam integer CELLS = 128 + 32 * superlayer;
            localparam integer INDEX = superlayer / 2;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [CELLS-1:0] hitmap;    // zero on stereo superlayers
            /* verilator lint_on UNUSEDSIGNAL */
            wire [2:0]  phase;
            wire        slot_start;
            wire [15:0] slot;
            wire        reset;
            wire        clear;

            slot_timing_copy #(
                .SLOT_COUNTER(1)
            ) timing (
                .clk125(clk125),
                .timing_bus(timing_bus),
                .phase(phase),
                .slot_start(slot_start),
                .slot(slot),
                .unit_reset(reset),
                .sync_seen(),
                .run(),
                .run_soon(),
                .clear(clear)
            );

            if (AXIAL != 0) begin : axial
                wire [2:0] map_phase;
                wire       map_reset;
                wire       map_clear;

                // the hit map's copy
                slot_timing_copy #(
                    .SLOT_COUNTER(1)
                ) map_timing (
                    .clk125(clk125),
                    .timing_bus(timing_bus),
                    .phase(map_phase),
                    .slot_start(),
                    .slot(),
                    .unit_reset(map_reset),
                    .sync_seen(),
                    .run(),
                    .run_soon(),
                    .clear(map_clear)
                );

                seg_window #(
                    .SL(superlayer),
                    .AXIAL(1),
                    .N_CELLS(CELLS)
                ) unit (
                    .clk125(clk125),
                    .rst125(reset),
                    .slot_start(slot_start),
                    .phase(phase),
                    .slot(slot),
                    .clear(clear),
                    .map_reset(map_reset),
                    .map_clear(map_clear),
                    .map_phase(map_phase),
                    .rec0(rec0[18*LINK+17:18*LINK]),
                    .rec1(rec1[18*LINK+17:18*LINK]),
                    .rec2(rec2[18*LINK+17:18*LINK]),
                    .rec_valid(rec_valid[LINK]),
                    .lk_en(axial_lookup_enable[4*INDEX+3:4*INDEX]),
                    .lk_id(axial_lookup_id[36*INDEX+35:36*INDEX]),
                    .lk_data(axial_lookup_data[72*INDEX+71:72*INDEX]),
                    .lk_write(axial_write[INDEX]),
                    .lk_write_id(axial_write_id[9*INDEX +: 9]),
                    .lk_write_data(axial_write_data[18*INDEX +: 18]),
                    .hitmap(hitmap)
                );
            end else begin : stereo
                seg_window #(
                    .SL(superlayer),
                    .AXIAL(0),
                    .N_CELLS(CELLS)
                ) unit (
                    .clk125(clk125),
                    .rst125(reset),
                    .slot_start(slot_start),
                    .phase(phase),
                    .slot(slot),
                    .clear(clear),
                    .map_reset(reset),
                    .map_clear(clear),
                    .map_phase(phase),
                    .rec0(rec0[18*LINK+17:18*LINK]),
                    .rec1(rec1[18*LINK+17:18*LINK]),
                    .rec2(rec2[18*LINK+17:18*LINK]),
                    .rec_valid(rec_valid[LINK]),
                    .lk_en(stereo_lookup_enable[4*INDEX+3:4*INDEX]),
                    .lk_id(stereo_lookup_id[36*INDEX+35:36*INDEX]),
                    .lk_data(stereo_lookup_data[72*INDEX+71:72*INDEX]),
                    .lk_write(stereo_write[INDEX]),
                    .lk_write_id(stereo_write_id[9*INDEX +: 9]),
                    .lk_write_data(stereo_write_data[18*INDEX +: 18]),
                    .hitmap(hitmap)
                );
            end
        end
    endgenerate

    assign hitmap_sl0 = window[0].hitmap;
    assign hitmap_sl2 = window[2].hitmap;
    assign hitmap_sl4 = window[4].hitmap;
    assign hitmap_sl6 = window[6].hitmap;

    // Quadrant engines
    wire [QUADRANTS*11-1:0] hold_low_edge;      // hold of column 32q
    wire [QUADRANTS*11-1:0] hold_high_edge;     // hold of column 32q + 31
    wire [QUADRANTS*12-1:0] selection;          // {valid, column, row} of find slot f
    wire [QUADRANTS-1:0]    sel_valid;
    wire [QUADRANTS*7-1:0]  sel_col;
    wire [QUADRANTS*4-1:0]  sel_row;
    wire [QUADRANTS*16-1:0] sel_slot;

    wire [QUADRANTS-1:0]    result_valid;
    wire [QUADRANTS*10-1:0] result_z0;
    wire [QUADRANTS*10-1:0] result_theta;
    wire [QUADRANTS*8-1:0]  result_score;
    wire [QUADRANTS*16-1:0] result_event;

    generate
        for (quadrant = 0; quadrant < QUADRANTS; quadrant = quadrant + 1) begin : engine
            localparam integer LOWER = (quadrant + QUADRANTS - 1) % QUADRANTS;
            localparam integer UPPER = (quadrant + 1) % QUADRANTS;

            // Hough finder; the selection also one cycle ahead for the scheduler's lookups
            wire       ahead_valid;
            wire [6:0] ahead_col;
            wire [3:0] ahead_row;
            wire [2:0]  finder_phase;
            wire        finder_slot_start;
            wire [15:0] finder_slot;
            wire        finder_reset;
            wire        finder_clear;

            slot_timing_copy #(
                .SLOT_COUNTER(1)
            ) finder_timing (
                .clk125(clk125),
                .timing_bus(timing_bus),
                .phase(finder_phase),
                .slot_start(finder_slot_start),
                .slot(finder_slot),
                .unit_reset(finder_reset),
                .sync_seen(),
                .run(),
                .run_soon(),
                .clear(finder_clear)
            );

            hough_finder #(
                .QUADRANT(quadrant)
            ) finder (
                .clk125(clk125),
                .rst125(finder_reset),
                .slot_start(finder_slot_start),
                .phase(finder_phase),
                .slot(finder_slot),
                .clear(finder_clear),
                .find_threshold(find_threshold),
                .hitmap_sl0(hitmap_sl0),
                .hitmap_sl2(hitmap_sl2),
                .hitmap_sl4(hitmap_sl4),
                .hitmap_sl6(hitmap_sl6),
                .first_hold_out(hold_low_edge[11*quadrant+10:11*quadrant]),
                .last_hold_out(hold_high_edge[11*quadrant+10:11*quadrant]),
                .left_hold_in(hold_high_edge[11*LOWER+10:11*LOWER]),
                .right_hold_in(hold_low_edge[11*UPPER+10:11*UPPER]),
                .exchange_sel_out(selection[12*quadrant+11:12*quadrant]),
                .left_sel_in(selection[12*LOWER+11:12*LOWER]),
                .right_sel_in(selection[12*UPPER+11:12*UPPER]),
                .sel_valid(sel_valid[quadrant]),
                .sel_col(sel_col[7*quadrant+6:7*quadrant]),
                .sel_row(sel_row[4*quadrant+3:4*quadrant]),
                .sel_slot(sel_slot[16*quadrant+15:16*quadrant]),
                .ahead_valid(ahead_valid),
                .ahead_col(ahead_col),
                .ahead_row(ahead_row)
            );

            // Scheduler: event time from the axial windows' copy of this quadrant
            wire        next_valid;
            wire [6:0]  next_col;
            wire [3:0]  next_row;
            wire        cand_valid;
            wire [14:0] cand_t0;
            wire [15:0] cand_event;
            wire        cand_page;
            wire [3:0]  axial_enable;
            wire [35:0] axial_id;
            wire [71:0] axial_data;
            wire [2:0]  scheduler_phase;
            wire        scheduler_slot_start;
            wire [15:0] scheduler_slot;
            wire        scheduler_reset;
            wire        scheduler_clear;

            slot_timing_copy #(
                .SLOT_COUNTER(1)
            ) scheduler_timing (
                .clk125(clk125),
                .timing_bus(timing_bus),
                .phase(scheduler_phase),
                .slot_start(scheduler_slot_start),
                .slot(scheduler_slot),
                .unit_reset(scheduler_reset),
                .sync_seen(),
                .run(),
                .run_soon(),
                .clear(scheduler_clear)
            );

            track_scheduler #(
                .QUADRANT(quadrant)
            ) scheduler (
                .clk125(clk125),
                .rst125(scheduler_reset),
                .slot_start(scheduler_slot_start),
                .phase(scheduler_phase),
                .slot(scheduler_slot),
                .clear(scheduler_clear),
                .page_switch_slot(page_switch_slot),
                .page_switch_load(page_switch_load),
                .page_active(page_active[quadrant]),
                .sel_valid(sel_valid[quadrant]),
                .sel_col(sel_col[7*quadrant+6:7*quadrant]),
                .sel_row(sel_row[4*quadrant+3:4*quadrant]),
                .sel_slot(sel_slot[16*quadrant+15:16*quadrant]),
                .ahead_valid(ahead_valid),
                .ahead_col(ahead_col),
                .ahead_row(ahead_row),
                .lk_en(axial_enable),
                .lk_id(axial_id),
                .lk_data(axial_data),
                .lk_write(axial_write),
                .lk_write_id(axial_write_id),
                .lk_write_data(axial_write_data),
                .next_valid(next_valid),
                .next_col(next_col),
                .next_row(next_row),
                .cand_valid(cand_valid),
                .cand_col(),
                .cand_row(),
                .cand_t0(cand_t0),
                .cand_e(cand_event),
                .cand_page(cand_page),
                .drop_busy_clear(drop_busy_clear[quadrant]),
                .drop_busy(drop_busy[16*quadrant+15:16*quadrant]),
                .drop_late(drop_late[16*quadrant+15:16*quadrant]),
                .drop_no_t0(drop_no_t0[16*quadrant+15:16*quadrant]),
                .admitted(admitted[32*quadrant +: 32])
            );

            // Builder: inputs from the stereo windows' copy of this quadrant
            wire                   built_valid;
            wire [INPUT_WIDTH-1:0] built_inputs;
            wire [9:0]             built_occupancy;
            wire [15:0]            built_event;
            wire                   built_page;
            wire [3:0]             stereo_enable;
            wire [35:0]            stereo_id;
            wire [71:0]            stereo_data;
            wire [2:0]             builder_phase;
            wire                   builder_reset;

            slot_timing_copy #(
                .SLOT_COUNTER(0)
            ) builder_timing (
                .clk125(clk125),
                .timing_bus(timing_bus),
                .phase(builder_phase),
                .slot_start(),
                .slot(),
                .unit_reset(builder_reset),
                .sync_seen(),
                .run(),
                .run_soon(),
                .clear()
            );

            input_builder #(
                .QUADRANT(quadrant),
                .UPGRADE(UPGRADE)
            ) builder (
                .clk125(clk125),
                .rst_clk125(builder_reset),
                .phase(builder_phase),
                .next_valid(next_valid),
                .next_col(next_col),
                .next_row(next_row),
                .cand_valid(cand_valid),
                .cand_t0(cand_t0),
                .cand_e(cand_event),
                .cand_page(cand_page),
                .lk_en(stereo_enable),
                .lk_id(stereo_id),
                .lk_data(stereo_data),
                .lk_write(stereo_write),
                .lk_write_id(stereo_write_id),
                .lk_write_data(stereo_write_data),
                .valid(built_valid),
                .x(built_inputs),
                .event_slot(built_event),
                .page(built_page),
                .occupancy(built_occupancy)
            );

            // Lookup ports of the windows
            genvar window_index;
            for (window_index = 0; window_index < 4; window_index = window_index + 1) begin : lookup
                assign axial_lookup_enable[4*window_index+quadrant] = axial_enable[window_index];
                assign axial_lookup_id[36*window_index+9*quadrant+8:36*window_index+9*quadrant]
                    = axial_id[9*window_index+8:9*window_index];
                assign axial_data[18*window_index+17:18*window_index]
                    = axial_lookup_data[72*window_index+18*quadrant+17:72*window_index+18*quadrant];
                assign stereo_lookup_enable[4*window_index+quadrant] = stereo_enable[window_index];
                assign stereo_lookup_id[36*window_index+9*quadrant+8:36*window_index+9*quadrant]
                    = stereo_id[9*window_index+8:9*window_index];
                assign stereo_data[18*window_index+17:18*window_index]
                    = stereo_lookup_data[72*window_index+18*quadrant+17:72*window_index+18*quadrant];
            end

            // Engine reset, one copy per quadrant
            wire reset_engine_clk100;
            area_register engine_reset_register (
                .clk(clk100),
                .d(hold_main_clk100),
                .q(reset_engine_clk100)
            );

            // Hand-off to clk100, the inputs two phases after the control word and x[12] a
            // slot after the inputs
            wire [TO_FIT_WIDTH-1:0] to_fit_clk100;
            wire [INPUT_WIDTH-1:0]  fit_inputs;
            wire [9:0]              fit_occupancy;
            wire [2:0]              to_fit_phase;
            wire                    to_fit_reset;

            slot_timing_copy #(
                .SLOT_COUNTER(0)
            ) to_fit_timing (
                .clk125(clk125),
                .timing_bus(timing_bus),
                .phase(to_fit_phase),
                .slot_start(),
                .slot(),
                .unit_reset(to_fit_reset),
                .sync_seen(),
                .run(),
                .run_soon(),
                .clear()
            );

            handoff_125_100 #(
                .WIDTH(TO_FIT_WIDTH),
                .LATE_WIDTH(INPUT_WIDTH),
                .OCCUPANCY(UPGRADE)
            ) to_fit (
                .clk125(clk125),
                .rst_clk125(to_fit_reset),
                .phase_clk125(to_fit_phase),
                .clk100(clk100),
                .rst_clk100(reset_engine_clk100),
                .phase_clk100(phase100_engine[2*quadrant+1:2*quadrant]),
                .data_clk125({built_valid, built_event, built_page}),
                .late_clk125(built_inputs),
                .occupancy_clk125(built_occupancy),
                .data_clk100(to_fit_clk100),
                .late_clk100(fit_inputs),
                .occupancy_clk100(fit_occupancy)
            );

            wire                   fit_valid_in = to_fit_clk100[TO_FIT_WIDTH-1];
            assign fit_valid_clk100[quadrant] = fit_valid_in;
            wire [15:0]            fit_event_in = to_fit_clk100[16:1];
            wire                   fit_page = to_fit_clk100[0];

            // Fitter
            wire        fit_valid;
            wire [9:0]  fit_z0;
            wire [9:0]  fit_theta;
            wire [15:0] fit_event;

            fitter_engine #(
                .W0_FILE({FIT_TABLES, "w0.mem"}),
                .W1_FILE({FIT_TABLES, "w1.mem"}),
                .W2_FILE({FIT_TABLES, "w2.mem"}),
                .W3_FILE({FIT_TABLES, "w3.mem"}),
                .W4_FILE({FIT_TABLES, "w4.mem"}),
                .ACT1_FILE({FIT_TABLES, "act1.mem"}),
                .ACT2_FILE({FIT_TABLES, "act2.mem"}),
                .INPUTS(FIT_INPUTS)
            ) fitter (
                .clk100(clk100),
                .rst_clk100(reset_engine_clk100),
                .phase_clk100(phase100_engine[2*quadrant+1:2*quadrant]),
                .valid_in(fit_valid_in),
                .x_in(fit_inputs),
                .e_in(fit_event_in),
                .page_in(fit_page),
                .x12_in(fit_occupancy),
                .valid_out(fit_valid),
                .z0(fit_z0),
                .theta(fit_theta),
                .e_out(fit_event),
                .clk_sys(clk_sys),
                .table_write_sys(fitter_table_write_sys),
                .table_address_sys(table_address_sys),
                .table_data_sys(table_data_sys)
            );

            // Classifier in the upgrade image
            wire [7:0] score;
            if (UPGRADE != 0) begin : classify
                classifier_engine #(
                    .W0_FILE({CLASSIFIER_TABLES, "w0.mem"}),
                    .W1_FILE({CLASSIFIER_TABLES, "w1.mem"}),
                    .W2_FILE({CLASSIFIER_TABLES, "w2.mem"}),
                    .ACT1_FILE({CLASSIFIER_TABLES, "act1.mem"}),
                    .ACT2_FILE({CLASSIFIER_TABLES, "act2.mem"})
                ) classifier (
                    .clk100(clk100),
                    .rst_clk100(reset_engine_clk100),
                    .phase_clk100(phase100_engine[2*quadrant+1:2*quadrant]),
                    .valid_in(fit_valid_in),
                    .x_in(fit_inputs),
                    .e_in(fit_event_in),
                    .page_in(fit_page),
                    .x12_in(fit_occupancy),
                    .valid_out(),
                    .score(score),
                    .e_out(),
                    .clk_sys(clk_sys),
                    .table_write_sys(classifier_table_write_sys),
                    .table_address_sys(table_address_sys),
                    .table_data_sys(table_data_sys)
                );
            end else begin : no_classify
                assign score = 8'd0;
            end

            // Hand-off back to clk125
            wire [FROM_FIT_WIDTH-1:0] from_fit_clk125;
            wire [2:0]                from_fit_phase;
            wire                      from_fit_reset;

            slot_timing_copy #(
                .SLOT_COUNTER(0)
            ) from_fit_timing (
                .clk125(clk125),
                .timing_bus(timing_bus),
                .phase(from_fit_phase),
                .slot_start(),
                .slot(),
                .unit_reset(from_fit_reset),
                .sync_seen(),
                .run(),
                .run_soon(),
                .clear()
            );

            handoff_100_125 #(
                .WIDTH(FROM_FIT_WIDTH)
            ) from_fit (
                .clk100(clk100),
                .rst_clk100(reset_engine_clk100),
                .phase_clk100(phase100_engine[2*quadrant+1:2*quadrant]),
                .data_clk100({fit_valid, fit_z0, fit_theta, score, fit_event}),
                .clk125(clk125),
                .rst_clk125(from_fit_reset),
                .phase_clk125(from_fit_phase),
                .data_clk125(from_fit_clk125)
            );

            assign result_valid[quadrant] = from_fit_clk125[FROM_FIT_WIDTH-1];
            assign result_z0[10*quadrant+9:10*quadrant] = from_fit_clk125[43:34];
            assign result_theta[10*quadrant+9:10*quadrant] = from_fit_clk125[33:24];
            assign result_score[8*quadrant+7:8*quadrant] = from_fit_clk125[23:16];
            assign result_event[16*quadrant+15:16*quadrant] = from_fit_clk125[15:0];
        end
    endgenerate

    // Decision and output link
    wire [67:0] field_vector;
    wire [4*OUTPUT_LANES-1:0] output_groups;
    wire [2:0]  decide_phase;
    wire        decide_slot_start;
    wire [15:0] decide_slot;
    wire        decide_reset;
    wire        decide_run;

    slot_timing_copy #(
        .SLOT_COUNTER(1)
    ) decide_timing (
        .clk125(clk125),
        .timing_bus(timing_bus),
        .phase(decide_phase),
        .slot_start(decide_slot_start),
        .slot(decide_slot),
        .unit_reset(decide_reset),
        .sync_seen(),
        .run(decide_run),
        .run_soon(),
        .clear()
    );

    decision #(
        .UPGRADE(UPGRADE)
    ) decide (
        .clk125(clk125),
        .rst_clk125(decide_reset),
        .slot_start(decide_slot_start),
        .phase(decide_phase),
        .slot(decide_slot),
        .run(decide_run),
        .result_valid(result_valid),
        .result_z0(result_z0),
        .result_theta(result_theta),
        .result_score(result_score),
        .result_e(result_event),
        .z_cut(z_cut),
        .s_cut(s_cut),
        .w_mult(w_mult),
        .z_low(z_low),
        .s_low(s_low),
        .low_prescale(low_prescale),
        .F(field_vector),
        .F_valid(),
        .low_conditions(low_conditions),
        .low_bits(low_bits),
        .run_slots(run_slots),
        .bit_counts(bit_counts)
    );

    // The output link forms the word of slot s in phase 2 of slot s - 1, so it is given the
    // run state of the next slot: the first word of the run, in slot 1024, is a data frame.
    wire [2:0]  sender_phase;
    wire        sender_slot_start;
    wire [15:0] sender_slot;
    wire        sender_run_soon;

    slot_timing_copy #(
        .SLOT_COUNTER(1)
    ) sender_timing (
        .clk125(clk125),
        .timing_bus(timing_bus),
        .phase(sender_phase),
        .slot_start(sender_slot_start),
        .slot(sender_slot),
        .unit_reset(),
        .sync_seen(),
        .run(),
        .run_soon(sender_run_soon),
        .clear()
    );

    wire link_quiet_clk125;

    out_link sender (
        .clk125(clk125),
        .rst(hold_control_clk125),
        .slot_start(sender_slot_start),
        .phase(sender_phase),
        .slot(sender_slot),
        .F(field_vector),
        .run(sender_run_soon),
        .train_req(train_req_clk125),
        .sync_req(sync_req_clk125),
        .stop(link_stop_clk125),
        .quiet(link_quiet_clk125),
        .lane_bits(output_groups)
    );

    generate
        for (lane = 0; lane < OUTPUT_LANES; lane = lane + 1) begin : output_lane
            prim_oddrx2f gearbox (
                .eclk(eclk_l),
                .sclk(clk125),
                .rst(hold_control_clk125),
                .d(output_groups[4*lane+3:4*lane]),
                .q(out_link_p[lane])
            );
        end
    endgenerate

    // Readout: ring and event builder in clk125, event FIFO read in clk_sys
    wire         event_valid;
    wire [31:0]  event_data;
    wire         event_last;
    wire [9:0]   event_words;
    wire         event_ready;
    wire [127:0] readout_counters;
    wire         readout_slot_start;
    wire [15:0]  readout_slot;

    slot_timing_copy #(
        .SLOT_COUNTER(1)
    ) event_builder_timing (
        .clk125(clk125),
        .timing_bus(timing_bus),
        .phase(),
        .slot_start(readout_slot_start),
        .slot(readout_slot),
        .unit_reset(),
        .sync_seen(),
        .run(),
        .run_soon(),
        .clear()
    );

    // The readout takes the clk_sys reset one cycle later from a register of its own, so that
    // the reset does not run from the flip-flop beside PLL_LOCAL to the event FIFO in one cycle.
    reg reset_sys_readout;

    initial
        reset_sys_readout = 1'b1;

    always @(posedge clk_sys)
        reset_sys_readout <= reset_sys;

    readout event_builder (
        .clk125(clk125),
        .rst_clk125(hold_main_clk125),
        .slot_start(readout_slot_start),
        .slot(readout_slot),
        .rec0(rec0),
        .rec1(rec1),
        .rec2(rec2),
        .rec_valid(rec_valid),
        .F(field_vector),
        .accept(timing_accept),
        .accept_valid(timing_valid),
        .l_acc(l_acc),
        .readout_window(readout_window),
        .clk_sys(clk_sys),
        .rst_sys(reset_sys_readout),
        .stop_sys(hold_main_sys),
        .event_valid(event_valid),
        .event_data(event_data),
        .event_last(event_last),
        .event_words(event_words),
        .event_ready(event_ready),
        .accepts_seen_sys(readout_counters[31:0]),
        .events_built_sys(readout_counters[63:32]),
        .dropped_full_sys(readout_counters[95:64]),
        .dropped_partial_sys(readout_counters[127:96])
    );

    // Control plane: clock monitor, sequencer, registers, Ethernet
    // Register the lane AND before its synchroniser, so that a link grouping while another drops
    // cannot show clk_sys a one-cycle pulse
    reg lanes_aligned_clk125;

    always @(posedge clk125)
        lanes_aligned_clk125 <= (&link_aligned) && timing_aligned;

    wire        control_slot_start;
    wire [15:0] control_slot;
    wire        counter_reset;

    slot_timing_copy #(
        .SLOT_COUNTER(1)
    ) control_timing (
        .clk125(clk125),
        .timing_bus(timing_bus),
        .phase(),
        .slot_start(control_slot_start),
        .slot(control_slot),
        .unit_reset(counter_reset),
        .sync_seen(),
        .run(),
        .run_soon(),
        .clear()
    );

    control_plane #(
        .UPGRADE(UPGRADE),
        .BUILD(BUILD),
        .T_LOST_RESET(T_LOST_RESET),
        .T_STABLE_RESET(T_STABLE_RESET),
        .T_TRAIN_RESET(T_TRAIN_RESET),
        .STATE_TIMEOUT(STATE_TIMEOUT),
        .PHY_RESET_CYCLES(PHY_RESET_CYCLES)
    ) control (
        .clk_sys(clk_sys),
        .reset_sys(reset_sys),
        .clk125(clk125),
        .clk100(clk100),
        .clk_rx(clk_rx),
        .slot_clk(slot_clk_p),
        .pll_slot_locked(pll_slot_locked),
        .pll_right_locked(pll_right_locked),
        .check_done_clk125(check_done_clk125),
        .check_good_clk125(check_good_clk125),
        .phase_found_clk100(phase_found_clk100),
        .lanes_aligned_clk125(lanes_aligned_clk125),
        .lane_aligned_clk125(lane_aligned_clk125),
        .sync_seen_clk125(sync_seen_clk125),
        .run_clk125(run_clk125),
        .timing_lock(timing_lock),
        .phase_error_seen_clk100(phase_error_seen_clk100),
        .link_quiet_clk125(link_quiet_clk125),
        .pll_reset(pll_reset),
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
        .lane_down_sys(lane_down_sys),
        .slot_start(control_slot_start),
        .slot(control_slot),
        .link_lock({timing_lock, link_lock}),
        .link_aligned({timing_aligned, link_aligned}),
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
        .table_data_sys(table_data_sys),
        .event_valid(event_valid),
        .event_data(event_data),
        .event_last(event_last),
        .event_words(event_words),
        .event_ready(event_ready),
        .readout_counters(readout_counters),
        .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd(rgmii_rxd),
        .mdc(mdc),
        .mdio(mdio),
        .phy_reset_n(phy_reset_n),
        .led(led)
    );

endmodule

`default_nettype wire
