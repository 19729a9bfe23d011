// Classifier engine unit bench

`timescale 1ns/1ps
`default_nettype none

module tb_classifier #(parameter WEIGHT_DIR = "rtl/gen/upgrade/");
`include "unit_bench.svh"

    localparam int N_INPUTS = 13;
    localparam int X12_SLOTS = 22;           // occupancy receiver loads at the end of phase 3 of e+22
    localparam int X12_CYCLE = 12;
    localparam int SLOT_CYCLES = 4;          // clk100 cycles per slot
    localparam int HANDOFF_SLOTS = 21;       // hand-off holds the candidate in slot e+21
    localparam int START_SLOTS = 22;         // schedule cycle 0 at phase 0 of e+22
    localparam int RELEASE_SLOTS = 18;       // the builder starts the next count in e'+18
    localparam int RESULT_FIRST = 47;        // results registered by cycle 47
    localparam int RESULT_LAST = 50;
    localparam int LAYER1_LAST = 13;         // x[12] in cycle 12, the bias in 13
    localparam int LAYER2_FIRST = 17;
    localparam int LAYER2_LAST = 25;
    localparam int LAYER3_FIRST = 30;
    localparam int LAYER3_LAST = 38;
    localparam int FIRST_SLOT = 1024;
    localparam int RESET_CYCLES = 10;

    typedef struct {
        logic [15:0] event_slot;
        logic        page;
        logic [119:0] x;
        logic [9:0]  x12;
        logic [7:0]  score;
    } candidate_t;

    candidate_t candidates [$];

    function automatic bit load(input string path);
        string lines[$];
        string fields[$];
        if (!bench_read_lines(path, lines)) return 0;
        foreach (lines[n]) begin
            candidate_t c;
            bench_split(lines[n], fields);
            if (fields.size() != 3 + N_INPUTS + 2) begin
                bench_error($sformatf("line %0d of %s has %0d fields", n, path, fields.size()));
                return 0;
            end
            c.event_slot = 16'(bench_hex(fields[0]));
            c.page = bench_hex(fields[1]) != 0;
            for (int i = 0; i < 12; i++) c.x[10 * i +: 10] = 10'(bench_hex(fields[2 + i]));
            c.x12 = 10'(bench_hex(fields[14]));
            c.score = 8'(bench_hex(fields[4 + N_INPUTS]));
            if (candidates.size() > 0 && int'(c.event_slot) < int'(candidates[$].event_slot) + 8) begin
                bench_error($sformatf("line %0d: candidates closer than 8 slots", n));
                return 0;
            end
            candidates.push_back(c);
        end
        return candidates.size() > 0;
    endfunction

    // clk100 and its slot phase
    logic clk100 = 1'b0;
    always #5 clk100 = ~clk100;
    logic rst_clk100 = 1'b1;
    logic [1:0] phase_clk100 = 2'd3;
    logic [15:0] slot = 16'(FIRST_SLOT - 1);
    int cycle = 0;                    // clk100 cycles since reset; cycle = 4*(slot-FIRST_SLOT)+phase
    // +reset_at=S: the engine reset is raised again from phase 1 of local slot S for
    // +reset_cycles=N cycles; comparisons stop there and valid_out must stay low
    int reset_at = -1;
    int reset_cycles = 7;
    int mid_count = 0;
    bit after_reset = 0;
    logic in_reset_q = 1'b0;
    initial begin
        if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
        if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 7;
    end
    always @(posedge clk100) begin
        if (cycle >= RESET_CYCLES) begin
            phase_clk100 <= phase_clk100 + 2'd1;
            if (phase_clk100 == 2'd3) slot <= slot + 16'd1;
        end
        cycle <= cycle + 1;
        if (reset_at >= 0 && phase_clk100 == 2'd0 && slot == 16'(reset_at)) mid_count <= reset_cycles;
        else if (mid_count > 0) mid_count <= mid_count - 1;
        rst_clk100 <= cycle < RESET_CYCLES - 1
                      || (reset_at >= 0 && phase_clk100 == 2'd0 && slot == 16'(reset_at))
                      || mid_count > 1;
        in_reset_q <= rst_clk100 && cycle >= RESET_CYCLES;
        if (rst_clk100 && cycle >= RESET_CYCLES) after_reset <= 1;
    end

    // DUT
    logic valid_in = 1'b0;
    logic [119:0] x_in = '0;
    logic [15:0] e_in = '0;
    logic page_in = 1'b0;
    logic valid_out;
    logic [7:0] score;
    logic [15:0] e_out;

    logic [9:0] x12_in = '0;

    classifier_engine #(
        .W0_FILE({WEIGHT_DIR, "cls_w0.mem"}), .W1_FILE({WEIGHT_DIR, "cls_w1.mem"}),
        .W2_FILE({WEIGHT_DIR, "cls_w2.mem"}), .ACT1_FILE({WEIGHT_DIR, "cls_act1.mem"}),
        .ACT2_FILE({WEIGHT_DIR, "cls_act2.mem"})
    ) dut (
        .clk100(clk100), .rst_clk100(rst_clk100), .phase_clk100(phase_clk100),
        .valid_in(valid_in), .x_in(x_in), .x12_in(x12_in), .e_in(e_in), .page_in(page_in),
        .valid_out(valid_out), .score(score), .e_out(e_out),
        .clk_sys(clk_sys), .table_write_sys(table_write_sys),
        .table_address_sys(table_address_sys), .table_data_sys(table_data_sys));

    // table writes on clk_sys, asynchronous to clk100
    logic clk_sys = 1'b0;
    initial begin
        #1.3;
        forever #4 clk_sys = ~clk_sys;
    end
    logic table_write_sys = 1'b0;
    logic [13:0] table_address_sys = '0;
    logic [8:0] table_data_sys = '0;
    bit load_done = 0;

    task automatic load_tables(input string path);
        string lines[$];
        string fields[$];
        if (!bench_read_lines(path, lines) || lines.size() == 0) begin
            bench_error($sformatf("cannot read the table load %s", path));
            return;
        end
        foreach (lines[n]) begin
            bench_split(lines[n], fields);
            if (fields.size() != 2) begin
                bench_error($sformatf("bad line %0d of %s", n, path));
                return;
            end
            @(posedge clk_sys);
            table_write_sys <= 1'b1;
            table_address_sys <= 14'(bench_hex(fields[0]));
            table_data_sys <= 9'(bench_hex(fields[1]));
        end
        @(posedge clk_sys);
        table_write_sys <= 1'b0;
        $display("%0d table writes", lines.size());
    endtask

    // hand-off registers: control loaded at the end of phase 1 of e+21, inputs at the end of
    // phase 3, each held one slot
    int next = 0;
    int late_index = -1;
    always @(posedge clk100) begin
        if (phase_clk100 == 2'd1) begin
            valid_in <= 1'b0;
            if (next < candidates.size()
                    && slot == 16'(candidates[next].event_slot + HANDOFF_SLOTS)) begin
                valid_in <= 1'b1;
                x_in <= {$urandom, $urandom, $urandom, $urandom};
                e_in <= candidates[next].event_slot;
                page_in <= candidates[next].page;
                late_index <= next;
                next <= next + 1;
            end
        end
        // the inputs cross one clk100 cycle after the control word
        if (phase_clk100 == 2'd3 && late_index >= 0) begin
            x_in <= candidates[late_index].x;
            late_index <= -1;
        end
    end

    // schedule cycle of a candidate at the current clk100 cycle
    function automatic int schedule_cycle(input candidate_t c);
        return (int'(slot) - int'(c.event_slot) - START_SLOTS) * SLOT_CYCLES + int'(phase_clk100);
    endfunction

    // Drive x12_in as the occupancy receiver does, which holds x[12] of e from phase 0 of e+23
    // until the builder starts the next count in e'+18. +x12_window=cycle leaves it there in
    // schedule cycle 12 only.
    bit x12_cycle_only = 0;
    int x12_owner = -1;
    initial begin
        string window;
        if ($value$plusargs("x12_window=%s", window)) x12_cycle_only = (window == "cycle");
    end
    always @(posedge clk100) begin
        if (x12_cycle_only) begin
            x12_in <= 10'($urandom);
            foreach (candidates[n])
                if (schedule_cycle(candidates[n]) == X12_CYCLE - 1) x12_in <= candidates[n].x12;
        end else if (phase_clk100 == 2'd3) begin
            if (x12_owner >= 0 && x12_owner + 1 < candidates.size()
                    && slot == 16'(candidates[x12_owner + 1].event_slot + RELEASE_SLOTS))
                x12_owner = -1;
            foreach (candidates[n])
                if (slot == 16'(candidates[n].event_slot + X12_SLOTS)) x12_owner = n;
            x12_in <= (x12_owner >= 0) ? candidates[x12_owner].x12 : 10'($urandom);
        end
    end

    // checks in the middle of each cycle
    int results_checked = 0;
    int reads_checked = 0;
    always @(negedge clk100) begin
        if (in_reset_q) begin
            `CHECK($sformatf("slot %h phase %0d valid_out in reset", slot, phase_clk100), valid_out, 1'b0)
            bench_reset_checks++;
        end
        if (!rst_clk100 && !after_reset) begin
            foreach (candidates[n]) begin
                int c;
                c = schedule_cycle(candidates[n]);
                if (c < -2 || c > RESULT_LAST) continue;
                // results
                if (c >= RESULT_FIRST && c <= RESULT_LAST) begin
                    `CHECK($sformatf("e=%h valid in cycle %0d", candidates[n].event_slot, c), valid_out, 1'b1)
                    `CHECK($sformatf("e=%h score", candidates[n].event_slot), score, candidates[n].score)
                    `CHECK($sformatf("e=%h e", candidates[n].event_slot), e_out, candidates[n].event_slot)
                    if (c == RESULT_FIRST + 1) results_checked++;
                end
                if (c == RESULT_FIRST - 1)
                    `CHECK($sformatf("e=%h valid before cycle 47", candidates[n].event_slot), valid_out, 1'b0)
                // DR-1: a new weight word per cycle for every working multiplier
                if ((c + 2 <= LAYER1_LAST) || (c + 2 >= LAYER2_FIRST && c + 2 <= LAYER2_LAST)) begin
                    `CHECK($sformatf("e=%h block 0 read for cycle %0d", candidates[n].event_slot, c + 2),
                           dut.weight_block_0.read_address, {candidates[n].page, 8'(c + 2)})
                    `CHECK($sformatf("e=%h block 1 read for cycle %0d", candidates[n].event_slot, c + 2),
                           dut.weight_block_1.read_address, {candidates[n].page, 8'(c + 2)})
                    reads_checked++;
                end
                if (c + 2 >= LAYER3_FIRST && c + 2 <= LAYER3_LAST) begin
                    `CHECK($sformatf("e=%h block 2 read for cycle %0d", candidates[n].event_slot, c + 2),
                           dut.weight_block_2.read_address, {candidates[n].page, 8'(c + 2 - LAYER3_FIRST)})
                    reads_checked++;
                end
            end
        end
    end

    initial begin
        string path;
        string load_path;
        int back_to_back;
        if (!$value$plusargs("vectors=%s", path)) path = "";
        if (!load(path)) begin
            bench_error("cannot read the vectors (+vectors=FILE)");
            bench_finish();
        end
        back_to_back = 0;
        for (int n = 1; n < candidates.size(); n++)
            if (candidates[n].event_slot == candidates[n - 1].event_slot + 8) back_to_back++;
        if (int'(candidates[0].event_slot) + HANDOFF_SLOTS < FIRST_SLOT + 1)
            bench_error("first candidate before the bench starts");
        $display("classifier: %0d inputs, %0d candidates, %0d of them 8 slots after the previous one",
                 N_INPUTS, candidates.size(), back_to_back);
        if ($value$plusargs("load=%s", load_path)) begin
            load_tables(load_path);
            if (int'(slot) >= int'(candidates[0].event_slot) + HANDOFF_SLOTS)
                bench_error("table load not finished before the first candidate");
        end
        wait (slot == 16'(candidates[$].event_slot + START_SLOTS + RESULT_LAST / SLOT_CYCLES + 2));
        if (!after_reset) `CHECK("candidates with results checked", results_checked, candidates.size())
        $display("classifier: %0d weight-read cycles checked", reads_checked);
        bench_finish();
    end
endmodule

`default_nettype wire
