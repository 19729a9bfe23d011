// Input builder unit bench

`timescale 1ns/1ps
`default_nettype none

module tb_builder #(parameter int UPGRADE = 0);
`include "unit_bench.svh"

    localparam int N_QUADRANTS = 4;
    localparam int N_STEREO = 4;
    localparam int SPAN = 15;              // ids k_c-7 .. k_c+7
    localparam int N_INPUTS = 12;
    localparam int RELEASE_SLOTS = 18;     // candidate at phase 0 of e+18
    localparam int OUTPUT_SLOTS = 21;      // inputs held in slot e+21
    localparam int SLOT_CYCLES = 5;
    localparam int FIELDS = 6 + 2 * N_STEREO * SPAN + N_INPUTS;
    localparam int MATCH_HALF_WINDOW = 256;  // 1.25 ns units
    localparam int STORE_SLOTS = 1024;
    localparam int OCCUPANCY_OFFSET = 240;   // x[12] = 8*m - 240
    localparam int OCCUPANCY_PHASE = 3;      // final from phase 3 of e+21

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
        logic [9:0]  occupancy;     // x[12] counted by the bench
    } candidate_t;

    candidate_t candidates [N_QUADRANTS][$];
    int first_event_slot;
    int total_candidates;
    int occupancy_histogram [61];

    // x[12] = 8*m - 240, m the matching records among the 60 lookups (Specification, section 4.5)
    function automatic logic [9:0] count_occupancy(input candidate_t c);
        int matching = 0;
        for (int i = 0; i < N_STEREO; i++)
            for (int j = 0; j < SPAN; j++) begin
                logic [17:0] entry;
                int slot_delta;
                int delta_t;
                entry = c.data[i][j];
                if (entry[2:1] == 2'b00) continue;
                slot_delta = int'(10'(entry[17:8] - c.t0[14:5]));
                if (slot_delta >= STORE_SLOTS / 2) slot_delta -= STORE_SLOTS;
                delta_t = 32 * slot_delta + int'(entry[7:3]) - int'(c.t0[4:0]);
                if (delta_t >= -MATCH_HALF_WINDOW && delta_t < MATCH_HALF_WINDOW) matching++;
            end
        return 10'(8 * matching - OCCUPANCY_OFFSET);
    endfunction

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
            if (fields.size() != FIELDS && fields.size() != FIELDS + 1) begin
                bench_error($sformatf("line %0d of %s has %0d fields, expected %0d or %0d", n, path,
                                      fields.size(), FIELDS, FIELDS + 1));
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
            c.occupancy = count_occupancy(c);
            occupancy_histogram[(int'($signed(c.occupancy)) + OCCUPANCY_OFFSET) / 8]++;
            // the file's own x[12] column must agree with the count
            if (fields.size() == FIELDS + 1)
                `CHECK($sformatf("line %0d x12 of the file against the bench's count", n),
                       10'(bench_hex(fields[k + N_INPUTS])), c.occupancy)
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

    // +phantoms=P: in P percent of the idle slots, present a selection ahead that is never
    // released, as the scheduler does for a selection that the admission then drops
    int phantom_percent = 0;
    initial if (!$value$plusargs("phantoms=%d", phantom_percent)) phantom_percent = 0;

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
        logic [9:0]  occupancy;

        input_builder #(.QUADRANT(q), .UPGRADE(UPGRADE)) dut (
            .clk125(clk125), .rst_clk125(rst125), .phase(phase),
            .next_valid(next_valid), .next_col(next_col), .next_row(next_row),
            .cand_valid(cand_valid), .cand_t0(cand_t0), .cand_e(cand_e), .cand_page(cand_page),
            .lk_en(lk_en), .lk_id(lk_id), .lk_data(lk_data),
            .lk_write(lk_write), .lk_write_id(lk_write_id), .lk_write_data(lk_write_data),
            .valid(valid), .x(x), .event_slot(event_slot), .page(page), .occupancy(occupancy));

        int next = 0;       // next candidate to present
        int active = -1;    // candidate whose lookups are running
        logic [15:0] phantom_slot = '0;
        bit phantom_due = 0;
        int phantoms = 0;
        int phantom_lookups = 0;

        // a phantom only while the builder is idle: from slot e+21 of the last candidate up to
        // slot e'+16 of the next one
        function automatic bit builder_idle(input logic [15:0] now);
            if (next >= candidates[q].size()) return 0;
            if (active >= 0 && slot_distance(now, 16'(candidates[q][active].event_slot + OUTPUT_SLOTS)) >= 16'h8000)
                return 0;
            if (slot_distance(16'(candidates[q][next].event_slot + RELEASE_SLOTS - 2), now) >= 16'h8000)
                return 0;
            return 1;
        endfunction

        // present the candidate ahead in phases 3 and 4 of e+17
        always @(posedge clk125) begin
            if (phase == 3'd2) begin
                next_valid <= 1'b0;
                if (!rst125 && next < candidates[q].size()
                        && 16'(slot + 16'd1) == 16'(candidates[q][next].event_slot + RELEASE_SLOTS)) begin
                    next_valid <= 1'b1;
                    next_col <= candidates[q][next].col;
                    next_row <= candidates[q][next].row;
                end else if (!rst125 && !after_reset && phantom_percent > 0 && builder_idle(slot)
                             && $urandom_range(99, 0) < phantom_percent) begin
                    next_valid <= 1'b1;
                    next_col <= 7'(32 * q + $urandom_range(31, 0));
                    next_row <= 4'($urandom_range(10, 0));
                    phantom_slot <= 16'(slot + 16'd1);
                    phantom_due <= 1;
                    phantoms++;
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
            if (!rst125 && !after_reset && phantom_due && slot == phantom_slot && phase <= 3'd1) begin
                // lookups 0 and 1 of a phantom: answer with records that match the event time
                // still held from the last candidate
                `CHECK($sformatf("q=%0d phantom lookup enables phase %0d", q, phase), lk_en, 4'hf)
                phantom_lookups++;
                for (int i = 0; i < N_STEREO; i++) begin
                    logic [14:0] t0;
                    t0 = (active >= 0) ? candidates[q][active].t0 : 15'($urandom);
                    lk_data[18 * i +: 18] <= {t0[14:5], t0[4:0], 2'(1 + $urandom_range(2, 0)), 1'b1};
                end
            end else if (!rst125 && !after_reset && lk_en != 4'd0) begin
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
        int held = -1;               // candidate whose x[12] must be on the output
        int occupancy_checks = 0;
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
                if (distance == OUTPUT_SLOTS && phase >= 3'(OCCUPANCY_PHASE)) held = active;
            end

            // x[12] from phase 3 of e+21 until the next candidate starts, phase 1 of its e+18
            if (held >= 0 && held + 1 < candidates[q].size()) begin
                int to_start;
                to_start = slot_distance(slot, 16'(candidates[q][held + 1].event_slot + RELEASE_SLOTS));
                if (to_start < 16'h8000 && !(to_start == 0 && phase == 3'd0)) held = -1;
            end
            if (!rst125 && !after_reset) begin
                if (UPGRADE == 0)
                    `CHECK($sformatf("q=%0d slot %h phase %0d occupancy in the shipping image", q, slot,
                                     phase), occupancy, 10'd0)
                else if (held >= 0) begin
                    `CHECK($sformatf("q=%0d e=%h slot %h phase %0d x12", q, candidates[q][held].event_slot,
                                     slot, phase), occupancy, candidates[q][held].occupancy)
                    occupancy_checks++;
                end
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
        begin
            int checks;
            int phantoms;
            int phantom_lookups;
            int values;
            checks = quadrant[0].occupancy_checks + quadrant[1].occupancy_checks
                     + quadrant[2].occupancy_checks + quadrant[3].occupancy_checks;
            phantoms = quadrant[0].phantoms + quadrant[1].phantoms + quadrant[2].phantoms
                       + quadrant[3].phantoms;
            phantom_lookups = quadrant[0].phantom_lookups + quadrant[1].phantom_lookups
                              + quadrant[2].phantom_lookups + quadrant[3].phantom_lookups;
            values = 0;
            foreach (occupancy_histogram[m]) if (occupancy_histogram[m] != 0) values++;
            $display("builder: x12 checked in %0d cycles, %0d distinct m, %0d phantom selections",
                     checks, values, phantoms);
            if (UPGRADE != 0 && !after_reset && checks == 0) bench_error("no x12 check ran");
            if (phantom_percent > 0 && phantoms == 0) bench_error("+phantoms given but none presented");
            `CHECK("phantom lookups, two per selection", phantom_lookups, 2 * phantoms)
        end
        bench_finish();
    end
endmodule

`default_nettype wire
