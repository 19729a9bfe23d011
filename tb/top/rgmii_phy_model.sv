// RGMII PHY model
`timescale 1ps/1ps
`default_nettype none
module rgmii_phy_model #(
    parameter integer MAX_FRAME = 2048
) (
    input  wire       phy_reset_n,
    output reg        rxc,
    output reg        rx_ctl,
    output reg  [3:0] rxd,
    input  wire       txc,
    input  wire       tx_ctl,
    input  wire [3:0] txd,
    output reg        frame_toggle,      // changes when a transmitted frame has been decoded
    output integer    pin_errors         // setup, hold, preamble, TX_ER, gap and clock faults
);
    localparam integer PREAMBLE_BYTES = 7;
    localparam integer MIN_GAP_BYTES = 12;
    localparam integer MAX_REPORTS = 20;
    localparam real    NOMINAL_HALF_PS = 4000.0;

    // clock and skew settings
    integer ppm;
    integer rx_delay_ps;
    integer tx_delay_ps;
    integer setup_ps;
    integer hold_ps;
    integer txc_tolerance_ppm;
    integer wake_ns;
    integer network_ps;
    integer drift_ppm;
    integer drift_us;
    real half_ps;
    real drift_step;
    initial begin
        if (!$value$plusargs("phy_ppm=%d", ppm)) ppm = 0;
        if (!$value$plusargs("phy_drift_ppm=%d", drift_ppm)) drift_ppm = 0;
        if (!$value$plusargs("phy_drift_us=%d", drift_us)) drift_us = 100;
        if (!$value$plusargs("rgmii_rx_delay_ps=%d", rx_delay_ps)) rx_delay_ps = 2000;
        if (!$value$plusargs("rgmii_tx_delay_ps=%d", tx_delay_ps)) tx_delay_ps = 2000;
        if (!$value$plusargs("rgmii_setup_ps=%d", setup_ps)) setup_ps = 1000;
        if (!$value$plusargs("rgmii_hold_ps=%d", hold_ps)) hold_ps = 1000;
        if (!$value$plusargs("txc_tolerance_ppm=%d", txc_tolerance_ppm)) txc_tolerance_ppm = 300;
        if (!$value$plusargs("phy_wake_ns=%d", wake_ns)) wake_ns = 1000;
        if (!$value$plusargs("rgmii_rxc_network_ps=%d", network_ps)) network_ps = 900;
        half_ps = NOMINAL_HALF_PS / (1.0 + ppm * 1.0e-6);
        drift_step = 2.0 * 3.141592653589793 * half_ps / (drift_us * 1.0e6);
        $display("phy: RXC %0d ppm, RXC %0d ps after data plus %0d ps clock network, TX sampled %0d ps after TXC",
                 ppm, rx_delay_ps, network_ps, tx_delay_ps);
        if (drift_ppm != 0)
            $display("phy: RXC drifts by %0d ppm, sine of %0d us", drift_ppm, drift_us);
    end

    // Half period n of RXC is shorter by drift_ppm x sin(n x drift_step), to first order, so
    // edge n lies the sum of those terms ahead of the plain grid.
    function automatic real grid_offset(input integer n);
        real drift_sum;
        if (drift_ppm == 0) return n * half_ps;
        drift_sum = $sin(n * drift_step / 2.0) * $sin((n - 1) * drift_step / 2.0) / $sin(drift_step / 2.0);
        return half_ps * (n - drift_ppm * 1.0e-6 * drift_sum);
    endfunction

    integer reports = 0;
    task automatic pin_fault(input string message);
        pin_errors = pin_errors + 1;
        if (reports < MAX_REPORTS) $display("FAIL %0t ps: phy: %s", $time, message);
        reports = reports + 1;
    endtask

    // Receive direction: frames queued by the driver
    logic [7:0] send_bytes [$];
    integer send_lengths [$];
    integer send_error_at [$];          // byte index with RX_ER asserted, -1 none
    integer frames_sent = 0;
    integer frames_started = 0;
    longint unsigned last_send_start = 0;
    bit sending = 1'b0;

    // queue one frame (preamble and SFD are added here); a preamble byte may be made 0x5D
    task automatic queue_frame(input logic [7:0] frame [$], input integer error_at, input integer bad_preamble_at);
        integer i;
        for (i = 0; i < PREAMBLE_BYTES; i = i + 1) send_bytes.push_back(i == bad_preamble_at ? 8'h5D : 8'h55);
        send_bytes.push_back(8'hD5);
        for (i = 0; i < frame.size(); i = i + 1) send_bytes.push_back(frame[i]);
        send_lengths.push_back(frame.size() + PREAMBLE_BYTES + 1);
        send_error_at.push_back(error_at < 0 ? -1 : error_at + PREAMBLE_BYTES + 1);
    endtask

    function automatic bit idle();
        return send_lengths.size() == 0 && !sending;
    endfunction

    // RXC stop: the clock holds low and a frame in progress is cut off
    longint unsigned stop_until = 0;
    bit clock_stopped;
    task automatic stop_clock(input longint unsigned stop_ps);
        stop_until = $time + stop_ps;
        $display("phy: RXC stopped at %0t ps for %0d ps", $time, stop_ps);
    endtask

    // Edge n of RXC is at base + n half periods, plus the clock-network insertion that the
    // primitive models leave out; its nibble is driven rx_delay_ps before base + n half periods.
    // A stop or a PHY reset moves the base and restarts both at a rising edge.
    real base = 20000.0;
    integer generation = 0;
    bit next_rise;
    event data_due;
    initial begin : grid_control
        clock_stopped = 1'b0;
        forever begin
            wait (stop_until > $time || phy_reset_n !== 1'b1);
            clock_stopped = 1'b1;
            generation = generation + 1;
            if (phy_reset_n !== 1'b1) begin
                wait (phy_reset_n === 1'b1);
                #(longint'(wake_ns) * 1000);
                $display("phy: out of reset at %0t ps", $time);
            end
            if (stop_until > $time) #(stop_until - $time);
            base = $realtime + 2 * half_ps + (rx_delay_ps > 0 ? rx_delay_ps : 0);
            clock_stopped = 1'b0;
            generation = generation + 1;
        end
    end

    initial begin : clock_edges
        integer n;
        integer seen;
        real target;
        rxc = 1'b0;
        n = 0;
        seen = generation;
        forever begin
            if (clock_stopped) begin
                rxc = 1'b0;
                wait (!clock_stopped);
            end
            if (seen != generation) begin
                seen = generation;
                n = 0;
            end
            target = base + grid_offset(n) + network_ps;
            if (target > $realtime) #(target - $realtime);
            if (seen != generation || clock_stopped) continue;
            rxc = (n % 2 == 0);
            n = n + 1;
        end
    end

    initial begin : data_edges
        integer n;
        integer seen;
        real target;
        n = 0;
        seen = generation;
        forever begin
            if (clock_stopped) begin
                ->data_due;
                wait (!clock_stopped);
            end
            if (seen != generation) begin
                seen = generation;
                n = 0;
            end
            target = base + grid_offset(n) - rx_delay_ps;
            if (target > $realtime) #(target - $realtime);
            if (seen != generation) continue;
            next_rise = (n % 2 == 0);
            ->data_due;
            n = n + 1;
        end
    end

    // drive nibbles of queued frames
    integer byte_index = 0;
    integer bytes_popped = 0;
    integer frame_length = 0;
    integer frame_error_at = -1;
    integer gap_halves = 0;
    logic [7:0] current_byte;
    initial begin
        rx_ctl = 1'b0;
        rxd = 4'd0;
    end
    always @(data_due) begin
        if (clock_stopped || stop_until > $time || phy_reset_n !== 1'b1) begin
            if (sending) begin
                $display("phy: frame %0d cut off by the RXC stop after %0d bytes", frames_sent, byte_index);
                repeat (frame_length - bytes_popped) void'(send_bytes.pop_front());
                sending = 1'b0;
                frames_sent = frames_sent + 1;
            end
            rx_ctl = 1'b0;
            rxd = 4'd0;
        end else if (next_rise) begin
            if (!sending && send_lengths.size() > 0 && gap_halves >= 2 * MIN_GAP_BYTES) begin
                sending = 1'b1;
                frames_started = frames_started + 1;
                last_send_start = $time;
                frame_length = send_lengths.pop_front();
                frame_error_at = send_error_at.pop_front();
                byte_index = 0;
                bytes_popped = 0;
            end
            if (sending) begin
                current_byte = send_bytes.pop_front();
                bytes_popped = bytes_popped + 1;
                rx_ctl = 1'b1;
                rxd = current_byte[3:0];
                gap_halves = 0;
            end else begin
                rx_ctl = 1'b0;
                rxd = 4'd0;
                gap_halves = gap_halves + 1;
            end
        end else begin
            if (sending) begin
                rx_ctl = 1'b1 ^ (byte_index == frame_error_at);
                rxd = current_byte[7:4];
                byte_index = byte_index + 1;
                if (byte_index == frame_length) begin
                    sending = 1'b0;
                    frames_sent = frames_sent + 1;
                end
            end else begin
                rx_ctl = 1'b0;
                rxd = 4'd0;
                gap_halves = gap_halves + 1;
            end
        end
    end

    // Transmit direction: sample TXD and TX_CTL tx_delay_ps after each TXC edge
    longint unsigned data_change = 0;
    longint unsigned last_sample = 0;
    bit in_frame = 1'b0;                // TX_CTL high at the last sample or now
    always @(tx_ctl or txd) begin
        data_change = $time;
        if (in_frame && last_sample != 0 && $time - last_sample < hold_ps)
            pin_fault($sformatf("TXD or TX_CTL changed %0d ps after the sampling point (hold %0d ps)",
                                $time - last_sample, hold_ps));
    end

    // TXC period
    longint unsigned last_txc_rise = 0;
    integer txc_rises = 0;
    real txc_period_sum = 0.0;
    always @(posedge txc) begin
        real period;
        if (last_txc_rise != 0) begin
            period = $time - last_txc_rise;
            if (period < 2.0 * NOMINAL_HALF_PS * (1.0 - txc_tolerance_ppm * 1.0e-6) - 1.0 ||
                    period > 2.0 * NOMINAL_HALF_PS * (1.0 + txc_tolerance_ppm * 1.0e-6) + 1.0) begin
                if (period < 1.0e6) pin_fault($sformatf("TXC period %0.1f ps", period));
            end else begin
                txc_rises = txc_rises + 1;
                txc_period_sum = txc_period_sum + period;
            end
        end
        last_txc_rise = $time;
    end

    // decoded transmit frames
    logic [7:0] frame [0:MAX_FRAME-1];
    integer frame_bytes = 0;
    longint unsigned frame_start_time = 0;
    longint unsigned frame_end_time = 0;
    integer frames_received = 0;
    reg tx_en_rise = 1'b0;
    reg [3:0] low_nibble = 4'd0;
    integer gap_cycles = 0;
    logic [7:0] raw [$];

    initial begin
        frame_toggle = 1'b0;
        pin_errors = 0;
    end

    task automatic sample_edge(input bit rising);
        in_frame = tx_ctl || tx_en_rise;
        if (in_frame && data_change != 0 && $time - data_change < setup_ps)
            pin_fault($sformatf("TXD or TX_CTL changed %0d ps before the sampling point (setup %0d ps)",
                                $time - data_change, setup_ps));
        last_sample = $time;
        if (rising) begin
            tx_en_rise = tx_ctl;
            low_nibble = txd;
        end else begin
            if ((tx_ctl ^ tx_en_rise) && tx_en_rise) pin_fault("TX_ER asserted inside a frame");
            if (tx_en_rise) begin
                if (raw.size() == 0) begin
                    frame_start_time = $time;
                    if (frames_received > 0 && gap_cycles < MIN_GAP_BYTES)
                        pin_fault($sformatf("inter-frame gap of %0d bytes before frame %0d", gap_cycles,
                                            frames_received));
                end
                raw.push_back({txd, low_nibble});
            end else begin
                gap_cycles = gap_cycles + 1;
                if (raw.size() > 0) finish_frame();
            end
        end
    endtask

    task automatic finish_frame();
        integer i;
        bit preamble_ok;
        preamble_ok = raw.size() > PREAMBLE_BYTES + 1;
        for (i = 0; i < PREAMBLE_BYTES && preamble_ok; i = i + 1) preamble_ok = raw[i] == 8'h55;
        if (preamble_ok) preamble_ok = raw[PREAMBLE_BYTES] == 8'hD5;
        if (!preamble_ok) pin_fault($sformatf("frame %0d without 7 preamble bytes and SFD", frames_received));
        frame_bytes = 0;
        for (i = preamble_ok ? PREAMBLE_BYTES + 1 : 0; i < raw.size() && frame_bytes < MAX_FRAME; i = i + 1) begin
            frame[frame_bytes] = raw[i];
            frame_bytes = frame_bytes + 1;
        end
        raw.delete();
        frame_end_time = $time;
        frames_received = frames_received + 1;
        gap_cycles = 1;
        frame_toggle = ~frame_toggle;
    endtask

    always @(posedge txc) begin
        #(tx_delay_ps);
        sample_edge(1'b1);
    end
    always @(negedge txc) begin
        #(tx_delay_ps);
        sample_edge(1'b0);
    end

    function automatic real txc_mean_period();
        return txc_rises > 0 ? txc_period_sum / txc_rises : 0.0;
    endfunction
endmodule
`default_nettype wire
