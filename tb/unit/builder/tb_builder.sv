// Input builder unit bench

`timescale 1ns/1ps
`default_nettype none

module tb_builder;
`include "unit_bench.svh"

    localparam int N_QUADRANTS = 4;
    localparam int N_STEREO = 4;
    localparam int SPAN = 15;              // ids k_c-7 .. k_c+7
    localparam int N_INPUTS = 12;
    localparam int RELEASE_SLOTS = 18;     // candidate at phase 0 of e+18
    localparam int OUTPUT_SLOTS = 21;      // inputs held in slot e+21
    localparam int SLOT_CYCLES = 5;
    localparam int FIELDS = 6 + 2 * N_STEREO * SPAN + N_INPUTS;

    logic clk125, rst125, slot_start;
    logic [2:0] phase;
    logic [15:0] slot;
    logic mid_reset, after_reset, in_reset_q = 1'b0;

    typedef struct {
        int          quadrant;
        logic [15:0] event_slot;
        logic [6:0]  col;
        logic [3:0]  row;
        logic [14:0] t0;
        logic        page;
        logic [8:0]  id [N_STEREO][SPAN];
        logic [17:0] data [N_STEREO][SPAN];
        logic [9:0]  x [N_INPUTS];
    } candidate_t;

    candidate_t candidates [N_QUADRANTS][$];
    int first_event_slot;
    int total_candidates;

    // vectors
    function automatic bit load(input string path);
        string lines[$];
        string fields[$];
        first_event_slot = 32'h7fffffff;
        if (!bench_read_lines(path, lines)) return 0;
        foreach (lines[n]) begin
            candidate_t c;
            int k;
            bench_split(lines[n], fields);
            if (fields.size() != FIELDS) begin
                bench_error($sformatf("line %0d of %s has %0d fields, expected %0d", n, path,
                                      fields.size(), FIELDS));
                return 0;
            end
            c.quadrant = int'(bench_hex(fields[0]));
            c.event_slot = 16'(bench_hex(fields[1]));
            c.col = 7'(bench_hex(fields[2]));
            c.row = 4'(bench_hex(fields[3]));
            c.t0 = 15'(bench_hex(fields[4]));
            c.page = bench_hex(fields[5]) != 0;
            k = 6;
            for (int i = 0; i < N_STEREO; i++)
                for (int j = 0; j < SPAN; j++) begin
                    c.id[i][j] = 9'(bench_hex(fields[k]));
                    c.data[i][j] = 18'(bench_hex(fields[k + 1]));
                    k += 2;
                end
            for (int i = 0; i < N_INPUTS; i++) c.x[i] = 10'(bench_hex(fields[k + i]));
            if (c.quadrant < 0 || c.quadrant >= N_QUADRANTS) begin
                bench_error($sformatf("bad quadrant on line %0d", n));
                return 0;
            end
            candidates[c.quadrant].push_back(c);
            if (int'(c.event_slot) < first_event_slot) first_event_slot = int'(c.event_slot);
            total_candidates++;
        end
        return total_candidates > 0;
    endfunction

    // a local slot number relative to the run, allowing for the 16-bit wrap
    function automatic int slot_distance(input logic [15:0] now, input logic [15:0] base);
        return int'(16'(now - base));
    endfunction

    unit_slot_clock #(.FIRST_SLOT(1024)) clock (
        .clk125(clk125), .rst125(rst125), .slot_start(slot_start), .phase(phase), .slot(slot),
        .mid_reset(mid_reset), .after_reset(after_reset));

    // a unit in reset presents valid = 0 on every output (Specification, section 12); checked
    // in every cycle after a mid-traffic reset edge and in the first cycle after the reset
    always @(posedge clk125) in_reset_q <= mid_reset;

    for (genvar q = 0; q < N_QUADRANTS; q++) begin : quadrant
        logic        next_valid = 1'b0;
        logic [6:0]  next_col = '0;
        logic [3:0]  next_row = '0;
        logic [3:0]  lk_write;
        logic [35:0] lk_write_id;
        logic [71:0] lk_write_data;
        logic        cand_valid;
        logic [6:0]  cand_col;
        logic [3:0]  cand_row;
        logic [14:0] cand_t0;
        logic [15:0] cand_e;
        logic        cand_page;
        logic [3:0]  lk_en;
        logic [35:0] lk_id;
        logic [71:0] lk_data;
        logic        valid;
        logic [119:0] x;
        logic [15:0] event_slot;
        logic        page;

        input_builder #(.QUADRANT(q)) dut (
            .clk125(clk125), .rst_clk125(rst125), .phase(phase),
            .next_valid(next_valid), .next_col(next_col), .next_row(next_row),
            .cand_valid(cand_valid), .cand_t0(cand_t0), .cand_e(cand_e), .cand_page(cand_page),
            .lk_en(lk_en), .lk_id(lk_id), .lk_data(lk_data),
            .lk_write(lk_write), .lk_write_id(lk_write_id), .lk_write_data(lk_write_data),
            .valid(valid), .x(x), .event_slot(event_slot), .page(page));

        int next = 0;       // next candidate to present
        int active = -1;    // candidate whose lookups are running
        int output_index = -1;

        // present the candidate ahead in phases 3 and 4 of e+17
        always @(posedge clk125) begin
            if (phase == 3'd2) begin
                next_valid <= 1'b0;
                if (!rst125 && next < candidates[q].size()
                        && 16'(slot + 16'd1) == 16'(candidates[q][next].event_slot + RELEASE_SLOTS)) begin
                    next_valid <= 1'b1;
                    next_col <= candidates[q][next].col;
                    next_row <= candidates[q][next].row;
                end
            end
        end

        // present candidates at phase 0 of e+18
        always @(posedge clk125) begin
            cand_valid <= 1'b0;
            if (!rst125 && phase == 3'd4 && next < candidates[q].size()
                    && 16'(slot + 16'd1) == 16'(candidates[q][next].event_slot + RELEASE_SLOTS)) begin
                cand_valid <= 1'b1;
                cand_col <= candidates[q][next].col;
                cand_row <= candidates[q][next].row;
                cand_t0 <= candidates[q][next].t0;
                cand_e <= candidates[q][next].event_slot;
                cand_page <= candidates[q][next].page;
                active <= next;
                next <= next + 1;
            end
        end

        // answer lookups one cycle after the request
        always @(posedge clk125) begin
            int cycle;
            lk_data <= '0;
            lk_write <= '0;
            lk_write_id <= '0;
            lk_write_data <= '0;
            if (!rst125 && !after_reset && lk_en != 4'd0) begin
                if (active < 0) begin
                    bench_error($sformatf("q=%0d lookup without a candidate in slot %h", q, slot));
                end else begin
                    candidate_t c;
                    c = candidates[q][active];
                    cycle = slot_distance(slot, 16'(c.event_slot + RELEASE_SLOTS)) * SLOT_CYCLES
                            + int'(phase);
                    if (cycle < 0 || cycle >= SPAN) begin
                        bench_error($sformatf("q=%0d e=%h lookup in cycle %0d", q, c.event_slot,
                                              cycle));
                    end else begin
                        `CHECK($sformatf("q=%0d e=%h lookup enables cycle %0d", q, c.event_slot, cycle),
                               lk_en, 4'hf)
                        for (int i = 0; i < N_STEREO; i++) begin
                            `CHECK($sformatf("q=%0d e=%h id %0d_%0d", q, c.event_slot, i, cycle),
                                   lk_id[9 * i +: 9], c.id[i][cycle])
                            case ($urandom_range(7, 0))
                                0: begin
                                    lk_data[18 * i +: 18] <= 18'($urandom);
                                    lk_write[i] <= 1'b1;
                                    lk_write_id[9 * i +: 9] <= c.id[i][cycle];
                                    lk_write_data[18 * i +: 18] <= c.data[i][cycle];
                                end
                                1: begin
                                    lk_data[18 * i +: 18] <= c.data[i][cycle];
                                    lk_write[i] <= 1'b1;
                                    lk_write_id[9 * i +: 9] <= c.id[i][cycle] ^ 9'd1;
                                    lk_write_data[18 * i +: 18] <= 18'($urandom);
                                end
                                default: lk_data[18 * i +: 18] <= c.data[i][cycle];
                            endcase
                        end
                    end
                end
            end
        end

        // outputs in slot e+21
        always @(negedge clk125) begin
            if (in_reset_q) begin
                `CHECK($sformatf("q=%0d slot %h phase %0d valid in reset", q, slot, phase), valid, 1'b0)
                bench_reset_checks++;
            end
            if (!rst125 && !after_reset && active >= 0) begin
                candidate_t c;
                int distance;
                c = candidates[q][active];
                distance = slot_distance(slot, c.event_slot);
                if (distance == OUTPUT_SLOTS) begin
                    `CHECK($sformatf("q=%0d e=%h valid phase %0d", q, c.event_slot, phase), valid, 1'b1)
                    `CHECK($sformatf("q=%0d e=%h event slot", q, c.event_slot), event_slot, c.event_slot)
                    `CHECK($sformatf("q=%0d e=%h page", q, c.event_slot), page, c.page)
                end
                if (distance == OUTPUT_SLOTS && phase >= 3'd2) begin
                    for (int i = 0; i < N_INPUTS; i++)
                        `CHECK($sformatf("q=%0d e=%h t0=%h x%0d", q, c.event_slot, c.t0, i),
                               x[10 * i +: 10], c.x[i])
                end
                if (distance == OUTPUT_SLOTS + 1 && phase == 3'd0)
                    `CHECK($sformatf("q=%0d e=%h valid outside the output slot", q, c.event_slot),
                           valid, 1'b0)
            end
        end
    end

    initial begin
        string path;
        int last_event_slot;
        if (!$value$plusargs("vectors=%s", path)) path = "";
        if (!load(path)) begin
            bench_error("cannot read the vectors (+vectors=FILE)");
            bench_finish();
        end
        last_event_slot = 0;
        for (int q = 0; q < N_QUADRANTS; q++)
            foreach (candidates[q][n])
                if (int'(candidates[q][n].event_slot) > last_event_slot)
                    last_event_slot = int'(candidates[q][n].event_slot);
        if (first_event_slot + RELEASE_SLOTS < 1024 + 1)
            bench_error("first candidate released before the bench starts");
        $display("builder: %0d candidates, event slots %h .. %h", total_candidates,
                 first_event_slot, last_event_slot);
        wait (!rst125);
        wait (slot == 16'(last_event_slot + OUTPUT_SLOTS + 2));
        for (int q = 0; q < N_QUADRANTS; q++) begin
            int presented;
            case (q)
                0: presented = quadrant[0].next;
                1: presented = quadrant[1].next;
                2: presented = quadrant[2].next;
                default: presented = quadrant[3].next;
            endcase
            `CHECK($sformatf("q=%0d candidates presented", q), presented, candidates[q].size())
        end
        bench_finish();
    end
endmodule

`default_nettype wire
