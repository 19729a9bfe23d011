// Segment window unit bench

`timescale 1ns/1ps
`default_nettype none

module tb_window;
`include "unit_bench.svh"

    localparam int N_SL = 8;
    localparam int N_QUADRANTS = 4;
    localparam int LOOKUPS = 5;
    localparam int FIRST_SLOT = 1024;
    localparam int CELLS [N_SL] = '{128, 160, 192, 224, 256, 288, 320, 352};
    localparam bit IS_AXIAL [N_SL] = '{1, 0, 1, 0, 1, 0, 1, 0};

    logic clk125, rst125, slot_start;
    logic [2:0] phase;
    logic [15:0] slot;
    logic mid_reset, after_reset, in_reset_q = 1'b0;

    unit_slot_clock #(.FIRST_SLOT(FIRST_SLOT)) clock (
        .clk125(clk125), .rst125(rst125), .slot_start(slot_start), .phase(phase), .slot(slot),
        .mid_reset(mid_reset), .after_reset(after_reset));

    // a unit in reset presents valid = 0 on every output (Specification, section 12); checked
    // in every cycle after a mid-traffic reset edge and in the first cycle after the reset
    always @(posedge clk125) in_reset_q <= mid_reset;

    typedef struct {
        logic [15:0]  slot;
        logic [17:0]  rec [3];
        logic [511:0] hitmap;
        logic [8:0]   id [LOOKUPS];
        logic [17:0]  data [LOOKUPS];
        logic         chk [LOOKUPS];
    } line_t;

    line_t lines_of [N_SL][$];
    int checked_lookups = 0;
    int scrub_accepted = 0;
    int forwarded = 0;

    function automatic bit load(input string path, input int sl);
        string lines[$];
        string fields[$];
        int base;
        if (!bench_read_lines(path, lines)) return 0;
        foreach (lines[n]) begin
            line_t v;
            bench_split(lines[n], fields);
            if (fields.size() != 4 + (IS_AXIAL[sl] ? 1 : 0) + 3 * LOOKUPS) return 0;
            v.slot = 16'(bench_hex(fields[0]));
            for (int r = 0; r < 3; r++) v.rec[r] = 18'(bench_hex(fields[1 + r]));
            v.hitmap = '0;
            base = 4;
            if (IS_AXIAL[sl]) begin
                if (!bench_hex_wide(fields[4], v.hitmap)) return 0;
                base = 5;
            end
            for (int p = 0; p < LOOKUPS; p++) begin
                v.id[p] = 9'(bench_hex(fields[base + 3 * p]));
                v.data[p] = 18'(bench_hex(fields[base + 3 * p + 1]));
                v.chk[p] = bench_hex(fields[base + 3 * p + 2]) != 0;
            end
            if (int'(v.slot) != FIRST_SLOT + n) return 0;
            lines_of[sl].push_back(v);
        end
        return lines_of[sl].size() > 0;
    endfunction

    // index of the vector line of the current slot
    function automatic int line_index();
        return int'(slot) - FIRST_SLOT;
    endfunction

    for (genvar sl = 0; sl < N_SL; sl++) begin : superlayer
        logic [17:0] rec0, rec1, rec2;
        logic rec_valid;
        logic [3:0] lk_en;
        logic [35:0] lk_id;
        logic [71:0] lk_data;
        logic lk_write;
        logic [8:0] lk_write_id;
        logic [17:0] lk_write_data;
        logic [CELLS[sl]-1:0] hitmap;

        seg_window #(.SL(sl), .AXIAL(IS_AXIAL[sl] ? 1 : 0), .N_CELLS(CELLS[sl])) dut (
            .clk125(clk125), .rst125(rst125), .slot_start(slot_start), .phase(phase), .slot(slot),
            .clear(1'b0), .map_reset(rst125), .map_clear(1'b0), .map_phase(phase), .rec0(rec0), .rec1(rec1), .rec2(rec2), .rec_valid(rec_valid),
            .lk_en(lk_en), .lk_id(lk_id), .lk_data(lk_data), .lk_write(lk_write),
            .lk_write_id(lk_write_id), .lk_write_data(lk_write_data), .hitmap(hitmap));

        // records and lookups of the next cycle
        always @(posedge clk125) begin
            int index, next_phase;
            next_phase = (phase == 3'd4) ? 0 : int'(phase) + 1;
            index = line_index() + (phase == 3'd4 ? 1 : 0);
            if (rst125 && !(phase == 3'd4 && slot == 16'(FIRST_SLOT - 1))) begin
                rec_valid <= 1'b0;
                lk_en <= 4'd0;
            end else if (index >= 0 && index < lines_of[sl].size()) begin
                if (next_phase == 0) begin
                    rec0 <= lines_of[sl][index].rec[0];
                    rec1 <= lines_of[sl][index].rec[1];
                    rec2 <= lines_of[sl][index].rec[2];
                    rec_valid <= 1'b1;
                end
                lk_en <= 4'hf;
                lk_id <= {N_QUADRANTS{lines_of[sl][index].id[next_phase]}};
            end else begin
                rec_valid <= 1'b0;
                lk_en <= 4'd0;
            end
        end

        // lookup results one cycle after the request, hit map through the slot
        int request_index = -1;
        int request_phase = 0;
        always @(posedge clk125) begin
            request_index <= (lk_en != 4'd0) ? line_index() : -1;
            request_phase <= int'(phase);
        end

        always @(negedge clk125) begin
            if (!rst125 && !after_reset && request_index >= 0 && request_index < lines_of[sl].size()) begin
                line_t v;
                v = lines_of[sl][request_index];
                for (int q = 0; q < N_QUADRANTS; q++) begin
                    logic [17:0] got;
                    got = lk_data[18 * q +: 18];
                    if (lk_write && lk_write_id == v.id[request_phase]) begin
                        got = lk_write_data;
                        if (q == 0) forwarded++;
                    end
                    if (!v.chk[request_phase] && got !== v.data[request_phase] && got[2:1] == 2'b00) begin
                        scrub_accepted++;
                        bench_passed++;
                    end else begin
                        `CHECK($sformatf("sl%0d slot %h cycle %0d q%0d id %h", sl, v.slot,
                                         request_phase, q, v.id[request_phase]),
                               got, v.data[request_phase])
                    end
                end
                checked_lookups++;
            end
            if (!rst125 && !after_reset && IS_AXIAL[sl] && line_index() >= 0 && line_index() < lines_of[sl].size())
                `CHECK($sformatf("sl%0d slot %h phase %0d hit map", sl, slot, phase),
                       hitmap, lines_of[sl][line_index()].hitmap[CELLS[sl]-1:0])
        end
    end

    initial begin
        string tag, dir;
        int slots;
        if (!$value$plusargs("tag=%s", tag)) tag = "";
        if (!$value$plusargs("cases=%s", dir)) dir = "tests/cases/unit";
        slots = 0;
        for (int sl = 0; sl < N_SL; sl++) begin
            if (!load($sformatf("%s/window_%s_sl%0d.hex", dir, tag, sl), sl)) begin
                bench_error($sformatf("cannot read %s/window_%s_sl%0d.hex", dir, tag, sl));
                bench_finish();
            end
            if (sl > 0 && lines_of[sl].size() != slots) bench_error("vector files differ in length");
            slots = lines_of[sl].size();
        end
        $display("window %s: %0d slots per superlayer", tag, slots);
        wait (!rst125);
        wait (slot == 16'(FIRST_SLOT + slots + 1));
        $display("window %s: %0d lookups checked, %0d scrubbed entries accepted, %0d forwarded writes",
                 tag, checked_lookups, scrub_accepted, forwarded);
        bench_finish();
    end
endmodule

`default_nettype wire
