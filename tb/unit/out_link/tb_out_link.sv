// Output link unit bench

`timescale 1ns/1ps
`default_nettype none

module tb_out_link;
`include "unit_bench.svh"

    localparam int FIRST_SLOT = 65400;                  // first slot of the vectors
    localparam int LANES = 4;
    localparam int WORD_BITS = 20;
    localparam int GROUP_BITS = 4;
    localparam int SLOT_CYCLES = 5;
    localparam realtime BIT_NS = 2.0;
    localparam realtime SAMPLE_NS = 1.0;                // middle of the bit time

    logic clk125, rst125, slot_start;
    logic [2:0] phase;
    logic [15:0] slot;

    unit_slot_clock #(.FIRST_SLOT(FIRST_SLOT)) clock (
        .clk125(clk125), .rst125(rst125), .slot_start(slot_start), .phase(phase), .slot(slot));

    // edge clock, rising with clk125 (first clk125 rising edge at 4 ns)
    logic eclk = 1'b1;
    always #(BIT_NS) eclk = ~eclk;

    // Clocks of the link and its gearboxes, stopped and started between the last falling eclk
    // edge of a clk125 cycle and the next rising edge, as ECLKSYNCB and CLKDIVF do
    logic clocks_on = 1'b1;
    logic clock_next = 1'b1;
    always @(negedge eclk) if (!clk125) clocks_on <= clock_next;
    wire link_clk125 = clk125 && clocks_on;
    wire link_eclk = eclk && clocks_on;

    // DUT and gearboxes
    logic [67:0] F = '0;
    logic run = 1'b0;
    logic train_req = 1'b0;
    logic sync_req = 1'b0;
    logic stop = 1'b0;
    logic reset_asked = 1'b0;
    wire  link_reset = rst125 || reset_asked;
    wire  quiet;
    logic [15:0] lane_bits;
    wire  [LANES-1:0] lane_pins;

    out_link dut (
        .clk125(link_clk125), .rst(link_reset), .slot_start(slot_start), .phase(phase), .slot(slot),
        .F(F), .run(run), .train_req(train_req), .sync_req(sync_req), .stop(stop), .quiet(quiet),
        .lane_bits(lane_bits));

    genvar k;
    generate
        for (k = 0; k < LANES; k++) begin : gearbox
            prim_oddrx2f oddr (
                .eclk(link_eclk), .sclk(link_clk125), .rst(link_reset),
                .d(lane_bits[GROUP_BITS*k +: GROUP_BITS]), .q(lane_pins[k]));
        end
    endgenerate

    // vectors
    typedef struct {
        logic [15:0] slot;
        logic [67:0] f;
        logic run;
        logic train_req;
        logic sync_req;
        logic [19:0] words [LANES];
        logic check;
        logic [4:0] stop;
        logic [4:0] clock;
        logic [4:0] reset;
        logic [4:0] quiet;
    } line_t;
    line_t vectors [$];

    function automatic bit load(input string path);
        string lines[$];
        string fields[$];
        if (!bench_read_lines(path, lines)) return 0;
        foreach (lines[n]) begin
            line_t v;
            logic [511:0] wide;
            bench_split(lines[n], fields);
            if (fields.size() != 14) return 0;
            v.slot = 16'(bench_hex(fields[0]));
            if (!bench_hex_wide(fields[1], wide)) return 0;
            v.f = wide[67:0];
            v.run = 1'(bench_hex(fields[2]));
            v.train_req = 1'(bench_hex(fields[3]));
            v.sync_req = 1'(bench_hex(fields[4]));
            for (int lane = 0; lane < LANES; lane++) v.words[lane] = 20'(bench_hex(fields[5 + lane]));
            v.check = 1'(bench_hex(fields[9]));
            v.stop = 5'(bench_hex(fields[10]));
            v.clock = 5'(bench_hex(fields[11]));
            v.reset = 5'(bench_hex(fields[12]));
            v.quiet = 5'(bench_hex(fields[13]));
            if (v.slot != 16'(FIRST_SLOT + n)) return 0;
            vectors.push_back(v);
        end
        return vectors.size() > 0;
    endfunction

    // inputs of slot s, from its phase 0 (the first phase 0 after reset is FIRST_SLOT)
    always @(posedge clk125) begin
        if (phase == 3'd4 && vectors.size() > 0) begin
            int index;
            logic [15:0] offset;
            offset = slot + 16'd1 - 16'(FIRST_SLOT);
            index = int'(offset);
            if (index < vectors.size()) begin
                F <= vectors[index].f;
                run <= vectors[index].run;
                train_req <= vectors[index].train_req;
                sync_req <= vectors[index].sync_req;
            end
        end
    end

    // index of the line of the current slot, -1 before the vectors
    function automatic int line_index();
        int index;
        index = int'(16'(slot - 16'(FIRST_SLOT)));
        return (rst125 || index >= vectors.size()) ? -1 : index;
    endfunction

    // stop and link reset for the clk125 edge that ends this phase, and the clock for it
    always @(negedge clk125) begin
        int index;
        index = line_index();
        stop = index >= 0 && vectors[index].stop[phase];
        reset_asked = index >= 0 && vectors[index].reset[phase];
        clock_next = index < 0 || vectors[index].clock[phase];
    end

    // quiet in the middle of every cycle
    int quiet_checked = 0;
    always @(negedge clk125) begin
        int index;
        index = line_index();
        if (index >= 0 && vectors[index].check) begin
            `CHECK($sformatf("slot %04h phase %0d quiet", slot, phase), quiet, vectors[index].quiet[phase])
            quiet_checked++;
        end
    end

    // lanes sampled while the link's clocks are stopped
    int stopped_samples = 0;
    int stopped_high = 0;
    always @(posedge eclk or negedge eclk) begin
        if (!clocks_on && !rst125) begin
            #(SAMPLE_NS);
            stopped_samples++;
            if (lane_pins != '0) stopped_high++;
        end
    end

    // serial words as they leave the gearboxes, bit time b of a slot at 2b ns after its edge
    logic [19:0] received [LANES];
    int checked_slots = 0;
    int blank_slots = 0;

    initial begin
        string path;
        if (!$value$plusargs("vectors=%s", path)) path = "";
        if (!load(path)) begin
            bench_error("cannot read the output link vectors (+vectors=FILE)");
            bench_finish();
        end
        $display("out_link: %0d slots from local slot %0d", vectors.size(), FIRST_SLOT);
        forever begin
            logic [2:0] cycle_phase;
            logic [15:0] cycle_slot;
            @(posedge clk125);
            #(SAMPLE_NS);
            cycle_phase = phase;
            cycle_slot = slot;
            for (int b = 0; b < GROUP_BITS; b++) begin
                int position;
                position = GROUP_BITS * int'(cycle_phase) + b;
                for (int lane = 0; lane < LANES; lane++)
                    received[lane][WORD_BITS - 1 - position] = lane_pins[lane];
                if (b < GROUP_BITS - 1) #(BIT_NS);
            end
            if (!rst125 && cycle_phase == 3'd4) begin
                int index;
                index = int'(16'(cycle_slot - 16'(FIRST_SLOT)));
                if (index >= vectors.size() - 1) break;
                if (index > 0 && vectors[index].clock != 5'h1f && vectors[index - 1].clock == 5'h1f)
                    $display("out_link: clocks stopped in slot %04h at the end of phase %0d, lanes read %05h %05h %05h %05h",
                             cycle_slot, $clog2(int'(vectors[index].clock) + 1), received[0], received[1],
                             received[2], received[3]);
                if (vectors[index].check) begin
                    for (int lane = 0; lane < LANES; lane++) begin
                        logic [19:0] expected;
                        string where;
                        expected = vectors[index].words[lane];
                        where = $sformatf("slot %04h lane %0d", cycle_slot, lane);
                        `CHECK({where, " tag"}, received[lane][19], expected[19])
                        `CHECK({where, " parity even"}, ^received[lane], 1'b0)
                        `CHECK({where, " payload"}, received[lane][17:0], expected[17:0])
                        `CHECK({where, " word"}, received[lane], expected)
                    end
                    checked_slots++;
                    if (vectors[index].words[0] == '0) blank_slots++;
                end
            end
        end
        $display("out_link: %0d slots checked at the ODDRX2F outputs, %0d of them low on every lane", checked_slots,
                 blank_slots);
        $display("out_link: quiet checked in %0d cycles, lanes sampled %0d times with the clocks stopped, %0d high",
                 quiet_checked, stopped_samples, stopped_high);
        if (checked_slots < vectors.size() - 8) bench_error("fewer slots checked than the vectors hold");
        `CHECK("slots low on every lane after a stop", blank_slots > 100, 1'b1)
        `CHECK("lanes low while the clocks are stopped", stopped_samples > 0 && stopped_high == 0, 1'b1)
        bench_finish();
    end
endmodule

`default_nettype wire
