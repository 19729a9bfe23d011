// Loopback stand-in for the board

`timescale 1ps/1ps
`default_nettype none
module loopback_board #(
    parameter integer N_LINKS = 8,
    parameter integer N_LANES = 3,
    parameter integer N_OUT_LANES = 4
) (
    input  wire        slot_clk_p,
    input  wire        osc_clk,
    input  wire        timing_rx_p,
    input  wire [N_LINKS*N_LANES-1:0] link_rx_p,
    output reg  [N_OUT_LANES-1:0] out_link_p,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_reset_n,
    output wire [3:0]  led
);
    import top_bench_pkg::*;

    localparam integer SLOT_PHASES = 5;
    localparam integer CLK125_PS = 8000;
    localparam integer L_RX = 5;
    localparam integer TAG_SLOTS = 8;
    localparam integer RUN_START_SLOT = 1024;
    localparam integer LATENCY_SLOTS = 40;
    localparam integer F_RING = 64;
    localparam integer F_BITS = 68;
    localparam integer MISSING_EDGE_CYCLES = 4;
    localparam integer PHASE_CHECK_SLOTS = 32;
    localparam integer FAULT_NONE = 0;
    localparam integer FAULT_F_BIT = 1;        // one F bit flipped in local slot 1500
    localparam integer FAULT_LATE_BIT = 2;     // output one bit time late from local slot 2000 on
    localparam integer FAULT_EARLY_DATA = 3;   // data frames already during the flush
    localparam integer FAULT_SLOT_SHIFT = 4;   // frames of event slot e - 1 from local slot 1800 on
    localparam integer FAULT_NO_RECOVERY = 5;  // a lost clock is not followed by recovery

    assign rgmii_txc = 1'b0;
    assign rgmii_tx_ctl = 1'b0;
    assign rgmii_txd = 4'd0;
    assign mdc = 1'b0;
    assign mdio = 1'bz;
    assign phy_reset_n = 1'b1;

    integer fault;
    integer stable_cycles;
    initial begin
        if (!$value$plusargs("loopback_fault=%d", fault)) fault = FAULT_NONE;
        if (!$value$plusargs("loopback_stable_cycles=%d", stable_cycles)) stable_cycles = 250;
    end

    // clocks
    wire pll_slot_op;
    wire clk100;
    wire slot_ref;
    wire pll_slot_lock;
    wire clk_sys;
    wire pll_local_lock;
    wire eclk;
    wire clk125;
    reg  pll_rst = 1'b1;
    reg  eclk_stop = 1'b1;
    reg  cdiv_rst = 1'b1;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(10), .CLKOP_DIV(2), .CLKOP_CPHASE(1),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(4),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(20), .CLKOS2_CPHASE(24)
    ) u_pll_slot (
        .CLKI(slot_clk_p), .CLKFB(pll_slot_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_rst),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(pll_slot_op), .CLKOS(clk100), .CLKOS2(slot_ref), .CLKOS3(), .LOCK(pll_slot_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(4), .CLKOP_CPHASE(3)
    ) u_pll_local (
        .CLKI(osc_clk), .CLKFB(clk_sys), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_sys), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(pll_local_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    ECLKSYNCB u_eclk_sync (.ECLKI(pll_slot_op), .STOP(eclk_stop), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) u_clkdiv (.CLKI(eclk), .RST(cdiv_rst), .ALIGNWD(1'b0), .CDIVX(clk125));

    // clock monitor (clk_sys)
    reg [2:0] slot_sample = 3'd0;
    integer cycles_since_change = 0;
    integer regular_cycles = 0;
    reg clock_lost = 1'b1;
    always @(posedge clk_sys) begin
        slot_sample <= {slot_sample[1:0], slot_clk_p};
        if (slot_sample[2] != slot_sample[1]) cycles_since_change <= 0;
        else cycles_since_change <= cycles_since_change + 1;
        if (cycles_since_change > MISSING_EDGE_CYCLES) begin
            if (fault != FAULT_NO_RECOVERY) clock_lost <= 1'b1;
            regular_cycles <= 0;
        end else begin
            regular_cycles <= regular_cycles + 1;
            if (regular_cycles >= stable_cycles) clock_lost <= 1'b0;
        end
    end

    // slot timing (clk125)
    localparam integer STATE_HOLD = 0, STATE_PLL = 1, STATE_ECLK = 2, STATE_TRAIN = 4, STATE_SYNC = 5,
                       STATE_FLUSH = 6, STATE_RUN = 7;
    integer state = STATE_HOLD;
    reg [1:0] ref_sample = 2'd0;
    reg ref_previous = 1'b0;
    integer phase = 0;
    reg [15:0] local_slot = 16'd0;
    integer high_count = 0;
    integer sampled_cycles = 0;
    reg phase_found = 1'b0;
    reg sync_seen = 1'b0;

    always @(posedge clk125) begin
        ref_sample <= {ref_sample[0], slot_ref};
        ref_previous <= ref_sample[1];
        if (sampled_cycles < PHASE_CHECK_SLOTS * SLOT_PHASES) begin
            sampled_cycles <= sampled_cycles + 1;
            high_count <= high_count + ref_sample[1];
        end
        if (ref_sample[1] && !ref_previous && !phase_found) begin
            phase <= SLOT_PHASES - 1;
            phase_found <= 1'b1;
        end else begin
            phase <= (phase + 1) % SLOT_PHASES;
        end
    end

    // receivers
    wire [N_LINKS*N_LANES-1:0] lane_aligned;
    wire [19:0] rx_word [0:N_LINKS*N_LANES-1];
    longint unsigned lane_time [0:N_LINKS*N_LANES-1];
    integer lane_count [0:N_LINKS*N_LANES-1];
    wire [N_LINKS*N_LANES-1:0] lane_toggle;
    wire timing_toggle;
    wire timing_aligned;
    wire [19:0] timing_word;
    longint unsigned timing_time;
    integer timing_count;
    reg receiver_restart = 1'b0;

    genvar lane_index, link;
    generate
        for (lane_index = 0; lane_index < N_LINKS * N_LANES; lane_index = lane_index + 1) begin : rx
            lane_deserializer #(.LANE_INDEX(lane_index % N_LANES)) u_rx (
                .lane(link_rx_p[lane_index]), .restart(receiver_restart), .aligned(lane_aligned[lane_index]),
                .word(rx_word[lane_index]), .word_time(lane_time[lane_index]),
                .word_count(lane_count[lane_index]),
                .word_toggle(lane_toggle[lane_index]), .grid_moves()
            );
        end
    endgenerate

    lane_deserializer #(.LANE_INDEX(0)) u_timing_rx (
        .lane(timing_rx_p), .restart(receiver_restart), .aligned(timing_aligned), .word(timing_word),
        .word_time(timing_time), .word_count(timing_count), .word_toggle(timing_toggle), .grid_moves()
    );

    // tag-keyed alignment buffers
    reg [3*18-1:0] link_buffer [0:N_LINKS-1][0:TAG_SLOTS-1];

    generate
        for (link = 0; link < N_LINKS; link = link + 1) begin : group
            integer used [0:N_LANES-1];
            initial for (int k = 0; k < N_LANES; k++) used[k] = 0;
            always @(posedge lane_toggle[N_LANES*link] or negedge lane_toggle[N_LANES*link] or
                     posedge lane_toggle[N_LANES*link+1] or negedge lane_toggle[N_LANES*link+1] or
                     posedge lane_toggle[N_LANES*link+2] or negedge lane_toggle[N_LANES*link+2]) begin
                if (lane_count[N_LANES*link] > used[0] && lane_count[N_LANES*link+1] > used[1] &&
                        lane_count[N_LANES*link+2] > used[2]) begin
                    for (int k = 0; k < N_LANES; k++) used[k] = lane_count[N_LANES*link+k];
                    if (lane_aligned[N_LANES*link +: N_LANES] == {N_LANES{1'b1}} &&
                            !is_training(rx_word[N_LANES*link]))
                        link_buffer[link][{rx_word[N_LANES*link+2][19], rx_word[N_LANES*link+1][19],
                                           rx_word[N_LANES*link][19]}] =
                            {rx_word[N_LANES*link+2][17:0], rx_word[N_LANES*link+1][17:0],
                             rx_word[N_LANES*link][17:0]};
                end
            end
        end
    endgenerate

    // The timing word is filed by the local slot in which its first bit arrived, which assumes a
    // timing-lane skew below one slot; its sync moves that slot to 0.
    localparam integer EDGE_HISTORY = 16;
    longint unsigned slot_edge_time [0:EDGE_HISTORY-1];
    reg [15:0] slot_edge_number [0:EDGE_HISTORY-1];
    reg [17:0] timing_by_slot [0:TAG_SLOTS-1];
    integer slot_adjust = 0;

    function automatic logic [15:0] arrival_slot(input longint unsigned first_bit_time);
        for (int back = 0; back < EDGE_HISTORY - 1; back++) begin
            logic [15:0] candidate;
            candidate = local_slot - back;
            if (slot_edge_time[candidate % EDGE_HISTORY] <= first_bit_time) return candidate;
        end
        return local_slot;
    endfunction

    always @(posedge timing_toggle or negedge timing_toggle) begin : timing_word_in
        logic [15:0] arrival;
        if (timing_aligned && !is_training(timing_word)) begin
            arrival = arrival_slot(timing_time);
            timing_by_slot[arrival % TAG_SLOTS] = timing_word[17:0];
            if (state == STATE_SYNC && timing_word[17] && timing_word[15]) begin
                slot_adjust = -integer'(arrival);
                sync_seen = 1'b1;
            end
        end
    end

    // loopback field vector of event slot e
    function automatic logic [17:0] rotate(input logic [17:0] value, input integer amount);
        return (value << amount) | (value >> (18 - amount));
    endfunction

    reg [F_BITS-1:0] f_ring [0:F_RING-1];
    reg [19:0] out_shift [0:N_OUT_LANES-1];
    reg out_load = 1'b0;
    always @(posedge clk125) begin : slot_work
        logic [17:0] folded [0:N_LANES-1];
        logic [17:0] timing_payload;
        logic [F_BITS-1:0] field;
        logic [15:0] current;
        logic [15:0] event_slot;
        logic [3:0] flags;
        if (phase == 0) begin
            // slot number, moved by a sync
            current = local_slot + 1 + slot_adjust;
            slot_adjust = 0;
            local_slot <= current;
            slot_edge_time[current % EDGE_HISTORY] = $time - CLK125_PS;
            if (state == STATE_FLUSH && current == RUN_START_SLOT) state = STATE_RUN;

            // field vector of event slot current - L_RX
            event_slot = current - L_RX;
            timing_payload = timing_by_slot[event_slot % TAG_SLOTS];
            for (int k = 0; k < N_LANES; k++) begin
                folded[k] = '0;
                for (int l = 0; l < N_LINKS; l++)
                    folded[k] = folded[k] ^ rotate(link_buffer[l][event_slot[2:0]][18*k +: 18], l);
            end
            field = '0;
            field[16 +: 18] = folded[0];
            field[34 +: 18] = folded[1];
            field[52 +: 16] = folded[2][15:0];
            field[0] = folded[2][16];
            field[1] = folded[2][17];
            field[2] = timing_payload[17] & timing_payload[16];
            field[8] = 1'b1;
            field[15:12] = event_slot[3:0];
            if (state != STATE_RUN && state != STATE_FLUSH) field = '0;
            f_ring[event_slot % F_RING] = field;

            // frame of event slot current - 40
            event_slot = current - LATENCY_SLOTS;
            if (fault == FAULT_SLOT_SHIFT && current >= 1800 && state == STATE_RUN) event_slot = event_slot - 1;
            field = f_ring[event_slot % F_RING];
            if (fault == FAULT_F_BIT && current == 1500) field[20] = ~field[20];
            flags = {2'b00, state == STATE_SYNC, state <= STATE_TRAIN};
            for (int k = 0; k < N_OUT_LANES; k++) begin
                if (state == STATE_RUN || (fault == FAULT_EARLY_DATA && state == STATE_FLUSH))
                    out_shift[k] <= lane_word(current[k], {1'b1, field[17*k +: 17]});
                else
                    out_shift[k] <= training_word(k, current[7:0], flags);
            end
            out_load <= ~out_load;
        end
    end

    reg out_loaded = 1'b0;
    integer out_bit = 20;
    reg [N_OUT_LANES-1:0] out_bits = '0;
    always @(posedge eclk or negedge eclk) begin : serialise
        // the late-bit fault sends every bit one edge later
        if (fault == FAULT_LATE_BIT && local_slot >= 2000 && state == STATE_RUN) out_link_p <= out_bits;
        if (out_load != out_loaded) begin
            out_loaded = out_load;
            out_bit = 0;
        end
        if (out_bit < 20) begin
            for (int k = 0; k < N_OUT_LANES; k++) out_bits[k] = out_shift[k][19 - out_bit];
            out_bit = out_bit + 1;
        end
        if (!(fault == FAULT_LATE_BIT && local_slot >= 2000 && state == STATE_RUN)) out_link_p <= out_bits;
    end

    // start-up and recovery sequence (Specification, section 7.2)
    initial begin : sequencer
        out_link_p = '0;
        forever begin
            state = STATE_HOLD;
            wait (!clock_lost);
            state = STATE_PLL;
            pll_rst = 1'b1;
            eclk_stop = 1'b1;
            cdiv_rst = 1'b1;
            repeat (8) @(posedge clk_sys);
            pll_rst = 1'b0;
            wait (pll_slot_lock || clock_lost);
            if (clock_lost) continue;

            // CLKDIVF release until clk125 rises with the slot edge
            state = STATE_ECLK;
            eclk_stop = 1'b0;
            do begin
                cdiv_rst = 1'b1;
                repeat (8) @(posedge clk_sys);
                cdiv_rst = 1'b0;
                repeat (4) @(posedge clk125);
                sampled_cycles = 0;
                high_count = 0;
                phase_found = 1'b0;
                wait (sampled_cycles == PHASE_CHECK_SLOTS * SLOT_PHASES || clock_lost);
            end while (!clock_lost && high_count > PHASE_CHECK_SLOTS * 2);
            if (clock_lost) continue;

            // training on every lane
            state = STATE_TRAIN;
            receiver_restart = 1'b1;
            #1 receiver_restart = 1'b0;
            wait ((&lane_aligned && timing_aligned) || clock_lost);
            if (clock_lost) continue;
            repeat (4 * SLOT_PHASES) @(posedge clk125);

            // sync, flush, run
            state = STATE_SYNC;
            sync_seen = 1'b0;
            wait (sync_seen || clock_lost);
            if (clock_lost) continue;
            state = STATE_FLUSH;
            wait (state == STATE_RUN || clock_lost);
            if (clock_lost) continue;
            wait (clock_lost);
        end
    end

    always @(state) if (trace) $display("loopback board: state %0d at %0t ps", state, $time);
    integer trace;
    initial if (!$value$plusargs("loopback_trace=%d", trace)) trace = 0;

    // same order as krump_top: phase error seen, PLLs locked, slot clock present, run
    assign led = {1'b0, pll_slot_lock & pll_local_lock, !clock_lost, state == STATE_RUN};
endmodule
`default_nettype wire
