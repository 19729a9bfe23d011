// Decision unit bench

`timescale 1ns/1ps
`default_nettype none

module tb_decision;
`include "unit_bench.svh"

    localparam int N_QUADRANTS = 4;
    localparam int RESULT_SLOTS = 34;
    localparam int FRAME_SLOTS = 37;
    localparam int FIRST_SLOT = 1024;
    logic [15:0] z_cut = '0;
    logic [8:0] s_cut = '0;
    logic [3:0] w_mult = '0;

    // registers from the header line: "... (Z_CUT z S_CUT s W_MULT w)"
    function automatic bit load_registers(input string path);
        int file, z, sc, w;
        string line;
        file = $fopen(path, "r");
        if (file == 0) return 0;
        void'($fgets(line, file));
        $fclose(file);
        for (int i = 0; i + 6 < line.len(); i++)
            if (line.substr(i, i + 5) == "(Z_CUT") begin
                if ($sscanf(line.substr(i, line.len() - 1), "(Z_CUT %d S_CUT %d W_MULT %d)", z, sc, w) != 3)
                    return 0;
                z_cut = 16'(z);
                s_cut = 9'(sc);
                w_mult = 4'(w);
                return 1;
            end
        return 0;
    endfunction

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
        logic [15:0] event_slot;
        logic [3:0]  valid;
        logic [9:0]  z0 [N_QUADRANTS];
        logic [9:0]  theta [N_QUADRANTS];
        logic [7:0]  score [N_QUADRANTS];
        logic [67:0] f_shipping;
        logic [67:0] f_upgrade;
    } event_t;

    event_t events [$];
    int first_event;

    function automatic bit load(input string path);
        string lines[$];
        string fields[$];
        if (!bench_read_lines(path, lines)) return 0;
        foreach (lines[n]) begin
            event_t v;
            logic [511:0] wide;
            bench_split(lines[n], fields);
            if (fields.size() != 1 + 4 * N_QUADRANTS + 2) return 0;
            v.event_slot = 16'(bench_hex(fields[0]));
            for (int q = 0; q < N_QUADRANTS; q++) begin
                v.valid[q] = bench_hex(fields[1 + 4 * q]) != 0;
                v.z0[q] = 10'(bench_hex(fields[2 + 4 * q]));
                v.theta[q] = 10'(bench_hex(fields[3 + 4 * q]));
                v.score[q] = 8'(bench_hex(fields[4 + 4 * q]));
            end
            if (!bench_hex_wide(fields[17], wide)) return 0;
            v.f_shipping = wide[67:0];
            if (!bench_hex_wide(fields[18], wide)) return 0;
            v.f_upgrade = wide[67:0];
            if (n == 0) first_event = int'(v.event_slot);
            else if (int'(v.event_slot) != first_event + n) return 0;
            events.push_back(v);
        end
        return events.size() > 0;
    endfunction

    logic [3:0] result_valid = '0;
    logic [63:0] result_e = '0;
    logic [39:0] result_z0 = '0;
    logic [39:0] result_theta = '0;
    logic [31:0] result_score = '0;
    logic [67:0] f_shipping, f_upgrade;
    logic f_valid_shipping, f_valid_upgrade;

    decision #(.UPGRADE(0)) shipping (
        .clk125(clk125), .rst_clk125(rst125), .slot_start(slot_start), .phase(phase), .slot(slot),
        .z_cut(z_cut), .s_cut(s_cut), .w_mult(w_mult),
        .result_valid(result_valid), .result_e(result_e), .result_z0(result_z0),
        .result_theta(result_theta), .result_score(result_score),
        .F(f_shipping), .F_valid(f_valid_shipping));

    decision #(.UPGRADE(1)) upgrade (
        .clk125(clk125), .rst_clk125(rst125), .slot_start(slot_start), .phase(phase), .slot(slot),
        .z_cut(z_cut), .s_cut(s_cut), .w_mult(w_mult),
        .result_valid(result_valid), .result_e(result_e), .result_z0(result_z0),
        .result_theta(result_theta), .result_score(result_score),
        .F(f_upgrade), .F_valid(f_valid_upgrade));

    // return hand-off: results of e loaded at the end of phase 2 of e+34
    always @(posedge clk125) begin
        if (phase == 3'd2) begin
            int index;
            index = int'(slot) - RESULT_SLOTS - first_event;
            result_valid <= '0;
            if (!rst125 && index >= 0 && index < events.size())
                for (int q = 0; q < N_QUADRANTS; q++) begin
                    result_valid[q] <= events[index].valid[q];
                    result_e[16 * q +: 16] <= events[index].event_slot;
                    result_z0[10 * q +: 10] <= events[index].z0[q];
                    result_theta[10 * q +: 10] <= events[index].theta[q];
                    result_score[8 * q +: 8] <= events[index].score[q];
                end
        end
    end

    int frames_checked = 0;
    always @(negedge clk125) begin
        int index;
        index = int'(slot) - FRAME_SLOTS - first_event;
        if (in_reset_q) begin
            `CHECK($sformatf("slot %h phase %0d F_valid shipping in reset", slot, phase), f_valid_shipping, 1'b0)
            `CHECK($sformatf("slot %h phase %0d F_valid upgrade in reset", slot, phase), f_valid_upgrade, 1'b0)
            bench_reset_checks++;
        end
        if (!rst125 && !after_reset && index >= 0 && index < events.size()) begin
            `CHECK($sformatf("e=%h phase %0d F_valid shipping", events[index].event_slot, phase),
                   f_valid_shipping, 1'b1)
            `CHECK($sformatf("e=%h phase %0d F_valid upgrade", events[index].event_slot, phase),
                   f_valid_upgrade, 1'b1)
            `CHECK($sformatf("e=%h phase %0d F shipping", events[index].event_slot, phase),
                   f_shipping, events[index].f_shipping)
            `CHECK($sformatf("e=%h phase %0d F upgrade", events[index].event_slot, phase),
                   f_upgrade, events[index].f_upgrade)
            if (phase == 3'd0) frames_checked++;
        end
    end

    initial begin
        string path;
        if (!$value$plusargs("vectors=%s", path)) path = "";
        if (!load(path) || !load_registers(path)) begin
            bench_error("cannot read the vectors or their register line (+vectors=FILE)");
            bench_finish();
        end
        if (first_event + RESULT_SLOTS < FIRST_SLOT + 1) bench_error("first event before the bench starts");
        $display("decision: %0d event slots from %h, Z_CUT %0d S_CUT %0d W_MULT %0d", events.size(),
                 first_event, z_cut, s_cut, w_mult);
        wait (!rst125);
        wait (slot == 16'(first_event + events.size() + FRAME_SLOTS + 1));
        if (!after_reset) `CHECK("frames checked", frames_checked, events.size())
        bench_finish();
    end
endmodule

`default_nettype wire
