// Track scheduler unit bench

`timescale 1ns/1ps
`default_nettype none

module tb_scheduler;
`include "unit_bench.svh"
    /* verilator lint_off UNUSEDPARAM */
`include "hough_patterns.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam int N_QUADRANTS = 4;
    localparam int N_AXIAL = 4;
    localparam int WIDTH_MAX = 5;
    localparam int SELECT_SLOTS = 9;       // selection at f+9
    localparam int DROP_SLOTS = 10;        // busy drop counted at the end of phase 4 of f+10
    localparam int COUNT_SLOTS = 11;       // drop counters read at phase 0 of f+11
    localparam int RELEASE_SLOTS = 18;     // candidate in slot e+18
    localparam int FIRST_SLOT = 1024;
    localparam int STATUS_ADMITTED = 0;
    localparam int STATUS_BUSY = 1;
    localparam int READ_NONE = 0, READ_AT_DROP = 1, READ_BEFORE = 2, READ_AFTER = 3;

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
        logic [15:0] find_slot;
        int          quadrant;
        logic [6:0]  col;
        logic [3:0]  row;
        logic [8:0]  id [N_AXIAL][WIDTH_MAX];
        logic [17:0] data [N_AXIAL][WIDTH_MAX];
        int          status;
        logic [14:0] t0;
        logic [15:0] event_slot;
        logic        page;
        int          drops [3];     // cumulative busy, late, no_t0 of the quadrant after this one
    } selection_t;

    selection_t selections [N_QUADRANTS][$];
    int total = 0;
    int last_find_slot = 0;

    function automatic int pattern_width(input int col, input int row, input int a);
        return int'(HOUGH_PATTERN_WM1[((col * HOUGH_N_ROWS + row) * N_AXIAL + a) * 3 +: 3]) + 1;
    endfunction

    function automatic bit load(input string path);
        string lines[$];
        string fields[$];
        int drops [N_QUADRANTS][3];
        if (!bench_read_lines(path, lines)) return 0;
        foreach (drops[q, k]) drops[q][k] = 0;
        foreach (lines[n]) begin
            selection_t s;
            int k;
            bench_split(lines[n], fields);
            if (fields.size() != 4 + 2 * N_AXIAL * WIDTH_MAX + 4) begin
                bench_error($sformatf("line %0d of %s has %0d fields", n, path, fields.size()));
                return 0;
            end
            s.find_slot = 16'(bench_hex(fields[0]));
            s.quadrant = int'(bench_hex(fields[1]));
            s.col = 7'(bench_hex(fields[2]));
            s.row = 4'(bench_hex(fields[3]));
            k = 4;
            for (int a = 0; a < N_AXIAL; a++)
                for (int j = 0; j < WIDTH_MAX; j++) begin
                    s.id[a][j] = 9'(bench_hex(fields[k]));
                    s.data[a][j] = 18'(bench_hex(fields[k + 1]));
                    k += 2;
                end
            s.status = int'(bench_hex(fields[k]));
            s.t0 = 15'(bench_hex(fields[k + 1]));
            s.event_slot = 16'(bench_hex(fields[k + 2]));
            s.page = bench_hex(fields[k + 3]) != 0;
            if (s.quadrant < 0 || s.quadrant >= N_QUADRANTS || s.status < 0 || s.status > 3) begin
                bench_error($sformatf("bad line %0d of %s", n, path));
                return 0;
            end
            if (s.status != STATUS_ADMITTED) drops[s.quadrant][s.status - 1]++;
            for (int c = 0; c < 3; c++) s.drops[c] = drops[s.quadrant][c];
            selections[s.quadrant].push_back(s);
            if (int'(s.find_slot) > last_find_slot) last_find_slot = int'(s.find_slot);
            total++;
        end
        return total > 0;
    endfunction

    int released [N_QUADRANTS];

    // PAGE_SWITCH_SLOT write
    int page_switch = -1;
    logic [16:0] page_switch_slot = '0;
    logic page_switch_load = 1'b0;

    function automatic logic expected_page(input selection_t s);
        if (page_switch < 0) return s.page;
        return 16'(s.event_slot - 16'(page_switch)) < 16'h8000;
    endfunction

    for (genvar q = 0; q < N_QUADRANTS; q++) begin : quadrant
        logic sel_valid = 1'b0;
        logic [6:0] sel_col = '0;
        logic [3:0] sel_row = '0;
        logic [15:0] sel_slot = '0;
        logic ahead_valid = 1'b0;
        logic [6:0] ahead_col = '0;
        logic [3:0] ahead_row = '0;
        logic [3:0] lk_en;
        logic [35:0] lk_id;
        logic [71:0] lk_data = '0;
        logic cand_valid, cand_page, page_active;
        logic next_valid;
        logic [6:0] next_col;
        logic [3:0] next_row;
        logic [6:0] cand_col;
        logic [3:0] cand_row;
        logic [14:0] cand_t0;
        logic [15:0] cand_e;
        logic [15:0] drop_busy, drop_late, drop_no_t0;
        logic [31:0] admitted;
        logic drop_busy_clear = 1'b0;

        track_scheduler #(.QUADRANT(q)) dut (
            .clk125(clk125), .rst125(rst125), .slot_start(slot_start), .phase(phase), .slot(slot),
            .clear(1'b0), .page_switch_slot(page_switch_slot), .page_switch_load(page_switch_load),
            .page_active(page_active),
            .sel_valid(sel_valid), .sel_col(sel_col), .sel_row(sel_row), .sel_slot(sel_slot),
            .ahead_valid(ahead_valid), .ahead_col(ahead_col), .ahead_row(ahead_row),
            .lk_en(lk_en), .lk_id(lk_id), .lk_data(lk_data),
            .lk_write(4'd0), .lk_write_id(36'd0), .lk_write_data(72'd0),
            .next_valid(next_valid), .next_col(next_col), .next_row(next_row),
            .cand_valid(cand_valid), .cand_col(cand_col), .cand_row(cand_row), .cand_t0(cand_t0),
            .cand_e(cand_e), .cand_page(cand_page),
            .drop_busy_clear(drop_busy_clear), .drop_busy(drop_busy), .drop_late(drop_late),
            .drop_no_t0(drop_no_t0), .admitted(admitted));

        int next = 0;          // next selection to present
        int current = -1;      // selection of the current slot

        // present the selection of f in phases 0..4 of f+9
        always @(posedge clk125) begin
            if (phase == 3'd4) begin
                sel_valid <= 1'b0;
                current <= -1;
                if (!rst125 && next < selections[q].size()
                        && 16'(slot + 16'd1) == 16'(selections[q][next].find_slot + SELECT_SLOTS)) begin
                    sel_valid <= 1'b1;
                    sel_col <= selections[q][next].col;
                    sel_row <= selections[q][next].row;
                    sel_slot <= selections[q][next].find_slot;
                    current <= next;
                    next <= next + 1;
                end
            end
        end

        // present the same selection ahead, in phases 2..4 of f+8
        always @(posedge clk125) begin
            if (phase == 3'd1) begin
                ahead_valid <= 1'b0;
                if (!rst125 && next < selections[q].size()
                        && 16'(slot + 16'd1) == 16'(selections[q][next].find_slot + SELECT_SLOTS)) begin
                    ahead_valid <= 1'b1;
                    ahead_col <= selections[q][next].col;
                    ahead_row <= selections[q][next].row;
                end
            end
        end

        // answer the lookups of cycle j in cycle j+1
        always @(posedge clk125) begin
            lk_data <= '0;
            if (!rst125 && !after_reset && current >= 0) begin
                selection_t s;
                int j;
                s = selections[q][current];
                j = int'(phase);
                for (int a = 0; a < N_AXIAL; a++) begin
                    if (j < pattern_width(s.col, s.row, a)) begin
                        `CHECK($sformatf("f=%h q=%0d lookup enable a%0d j%0d", s.find_slot, q, a, j),
                               lk_en[a], 1'b1)
                        `CHECK($sformatf("f=%h q=%0d lookup id a%0d j%0d", s.find_slot, q, a, j),
                               lk_id[9 * a +: 9], s.id[a][j])
                        lk_data[18 * a +: 18] <= s.data[a][j];
                    end
                end
            end
        end

        // ADMITTED_q (8.5): the edge of its count is not fixed, so at phase 0 of every slot it must
        // lie between the candidates released (phase 0 of e+18) and those admitted (slot f+10)
        // so far, step by one, reach the total, and wrap; it is set near 2^32 once in the run,
        // in a slot with no admission in flight
        int          admitted_finds [$];
        int          admitted_events [$];
        int          decided_count = 0;
        int          released_count = 0;
        logic [31:0] admitted_base = '0;
        logic [31:0] admitted_before = '0;
        bit          admitted_deposited = 0;
        int          admitted_after_deposit = 0;
        initial begin
            wait (total > 0);
            foreach (selections[q][n])
                if (selections[q][n].status == STATUS_ADMITTED) begin
                    admitted_finds.push_back(int'(selections[q][n].find_slot));
                    admitted_events.push_back(int'(selections[q][n].event_slot));
                end
            admitted_events.sort();
        end

        always @(negedge clk125) begin
            if (in_reset_q) begin
                `CHECK($sformatf("q=%0d slot %h phase %0d ADMITTED in reset", q, slot, phase), admitted, 32'd0)
                admitted_before = '0;
            end
            if (!rst125 && !after_reset && phase == 3'd0) begin
                logic [31:0] counted;
                while (decided_count < admitted_finds.size() && admitted_finds[decided_count] + 10 <= int'(slot))
                    decided_count++;
                while (released_count < admitted_events.size()
                       && admitted_events[released_count] + RELEASE_SLOTS + 1 <= int'(slot))
                    released_count++;
                counted = admitted - admitted_base;
                `CHECK($sformatf("q=%0d slot %h ADMITTED %0d between %0d released and %0d admitted", q, slot,
                                 counted, released_count, decided_count),
                       int'(counted) >= released_count && int'(counted) <= decided_count, 1'b1)
                `CHECK($sformatf("q=%0d slot %h ADMITTED steps by at most one", q, slot),
                       admitted - admitted_before <= 32'd1, 1'b1)
                if (admitted_deposited && admitted != admitted_before) admitted_after_deposit++;
                admitted_before = admitted;
                if (!admitted_deposited && int'(slot) >= FIRST_SLOT + 400 && released_count == decided_count
                        && released_count < admitted_events.size() - 4) begin
                    dut.admitted = 32'hFFFF_FFFE;
                    admitted_base = 32'hFFFF_FFFE - 32'(released_count);
                    admitted_before = 32'hFFFF_FFFE;
                    admitted_deposited = 1;
                end
            end
        end

        // DROP_BUSY reads (8.1) around the busy drops of the vectors: none, in the clk125 cycle of
        // the drop, a cycle before it and a cycle after it, in turn. The values read and the
        // counter together must count every drop.
        int read_kind [int];             // by {slot, phase}
        int read_kind_now = READ_NONE;
        int read_kind_last = READ_NONE;
        int busy_read = 0;               // sum of the values read
        int reads [4];
        int reads_met_drop = 0;

        function automatic int read_key(input logic [15:0] at_slot, input logic [2:0] at_phase);
            return int'({at_slot, at_phase});
        endfunction

        initial begin
            int busy;
            wait (total > 0);
            busy = 0;
            foreach (reads[kind]) reads[kind] = 0;
            foreach (selections[q][n])
                if (selections[q][n].status == STATUS_BUSY) begin
                    logic [15:0] drop_slot;
                    drop_slot = 16'(selections[q][n].find_slot + DROP_SLOTS);
                    case (busy % 4)
                        READ_AT_DROP: read_kind[read_key(drop_slot, 3'd4)] = READ_AT_DROP;
                        READ_BEFORE: read_kind[read_key(drop_slot, 3'd3)] = READ_BEFORE;
                        READ_AFTER: read_kind[read_key(16'(drop_slot + 16'd1), 3'd0)] = READ_AFTER;
                        default: ;
                    endcase
                    busy++;
                end
        end

        // raise the clear for the whole cycle of the read
        always @(negedge clk125) begin
            int key;
            key = read_key(slot, phase);
            read_kind_now = (!rst125 && !after_reset && read_kind.exists(key)) ? read_kind[key] : READ_NONE;
            drop_busy_clear = read_kind_now != READ_NONE;
        end

        // take the value in the cycle of the read, as the register port does
        always @(posedge clk125) begin
            if (drop_busy_clear) begin
                busy_read += int'(drop_busy);
                reads[read_kind_now]++;
                if (read_kind_now == READ_AT_DROP && dut.busy_drop) reads_met_drop++;
            end
            read_kind_last <= drop_busy_clear ? read_kind_now : READ_NONE;
        end

        always @(negedge clk125)
            if (read_kind_last != READ_NONE && !rst125 && !after_reset)
                `CHECK($sformatf("q=%0d slot %h DROP_BUSY after a read %s", q, slot,
                                 read_kind_last == READ_AT_DROP ? "in the cycle of a drop" : "beside a drop"),
                       int'(drop_busy), read_kind_last == READ_AT_DROP ? 1 : 0)

        initial begin
            wait (total > 0);
            wait (slot == 16'(last_find_slot + RELEASE_SLOTS + 8));
            if (!after_reset) begin
                $display("scheduler: q=%0d DROP_BUSY read %0d times in the cycle of a busy drop, %0d a cycle before, %0d a cycle after, %0d drops read",
                         q, reads[READ_AT_DROP], reads[READ_BEFORE], reads[READ_AFTER], busy_read);
                `CHECK($sformatf("q=%0d DROP_BUSY reads in the cycle of a busy drop, each meeting one", q),
                       reads[READ_AT_DROP] > 0 && reads_met_drop == reads[READ_AT_DROP], 1'b1)
                `CHECK($sformatf("q=%0d DROP_BUSY reads beside a busy drop", q),
                       reads[READ_BEFORE] > 0 && reads[READ_AFTER] > 0, 1'b1)
            end
        end

        // candidates in slot e+18, drop counters at phase 0 of f+11
        int release_next = 0;
        always @(negedge clk125) begin
            if (in_reset_q) begin
                `CHECK($sformatf("q=%0d slot %h phase %0d cand_valid in reset", q, slot, phase),
                       cand_valid, 1'b0)
                bench_reset_checks++;
            end
            if (!rst125 && !after_reset) begin
                int expected;
                expected = -1;
                for (int n = 0; n < selections[q].size(); n++)
                    if (selections[q][n].status == STATUS_ADMITTED
                            && slot == 16'(selections[q][n].event_slot + RELEASE_SLOTS))
                        expected = n;
                `CHECK($sformatf("q=%0d slot %h phase %0d cand_valid", q, slot, phase),
                       cand_valid, expected >= 0)
                if (expected >= 0 && cand_valid) begin
                    selection_t s;
                    s = selections[q][expected];
                    `CHECK($sformatf("q=%0d e=%h col", q, s.event_slot), cand_col, s.col)
                    `CHECK($sformatf("q=%0d e=%h row", q, s.event_slot), cand_row, s.row)
                    `CHECK($sformatf("q=%0d e=%h t0", q, s.event_slot), cand_t0, s.t0)
                    `CHECK($sformatf("q=%0d e=%h e", q, s.event_slot), cand_e, s.event_slot)
                    `CHECK($sformatf("q=%0d e=%h page", q, s.event_slot), cand_page, expected_page(s))
                    if (phase == 3'd0) released[q]++;
                end
                // the candidate ahead, in phases 3 and 4 of e+17
                if ((phase == 3'd3 || phase == 3'd4) && !after_reset)
                    for (int n = 0; n < selections[q].size(); n++)
                        if (selections[q][n].status == STATUS_ADMITTED
                                && 16'(slot + 16'd1) == 16'(selections[q][n].event_slot + RELEASE_SLOTS)) begin
                            `CHECK($sformatf("q=%0d e=%h next_valid phase %0d", q, selections[q][n].event_slot, phase),
                                   next_valid, 1'b1)
                            `CHECK($sformatf("q=%0d e=%h next_col", q, selections[q][n].event_slot),
                                   next_col, selections[q][n].col)
                            `CHECK($sformatf("q=%0d e=%h next_row", q, selections[q][n].event_slot),
                                   next_row, selections[q][n].row)
                        end
                if (phase == 3'd0)
                    for (int n = 0; n < selections[q].size(); n++)
                        if (slot == 16'(selections[q][n].find_slot + COUNT_SLOTS)) begin
                            `CHECK($sformatf("q=%0d f=%h busy drops, %0d of them read", q,
                                             selections[q][n].find_slot, busy_read),
                                   int'(drop_busy), selections[q][n].drops[0] - busy_read)
                            `CHECK($sformatf("q=%0d f=%h late drops", q, selections[q][n].find_slot),
                                   int'(drop_late), selections[q][n].drops[1])
                            `CHECK($sformatf("q=%0d f=%h no_t0 drops", q, selections[q][n].find_slot),
                                   int'(drop_no_t0), selections[q][n].drops[2])
                            if (selections[q][n].status == STATUS_ADMITTED)
                                `CHECK($sformatf("q=%0d f=%h PAGE_ACTIVE", q, selections[q][n].find_slot),
                                       page_active, expected_page(selections[q][n]))
                        end
            end
        end
    end

    initial begin
        string path;
        int admitted;
        if (!$value$plusargs("vectors=%s", path)) path = "";
        if (!load(path)) begin
            bench_error("cannot read the vectors (+vectors=FILE)");
            bench_finish();
        end
        admitted = 0;
        for (int q = 0; q < N_QUADRANTS; q++) begin
            released[q] = 0;
            foreach (selections[q][n]) if (selections[q][n].status == STATUS_ADMITTED) admitted++;
        end
        $display("scheduler: %0d selections, %0d admitted", total, admitted);
        wait (slot == 16'(FIRST_SLOT) && !rst125);
        if ($value$plusargs("page_switch=%d", page_switch)) begin
            @(posedge clk125);
            page_switch_slot <= {1'b1, 16'(page_switch)};
            page_switch_load <= 1'b1;
            @(posedge clk125);
            page_switch_load <= 1'b0;
            $display("scheduler: PAGE_SWITCH_SLOT written with page 1, slot %0d", page_switch);
        end
        wait (slot == 16'(last_find_slot + RELEASE_SLOTS + 12));
        if (!after_reset) begin
            `CHECK("candidates released", released[0] + released[1] + released[2] + released[3], admitted)
            `CHECK("q=0 ADMITTED total", quadrant[0].admitted - quadrant[0].admitted_base, 32'(quadrant[0].admitted_events.size()))
            `CHECK("q=1 ADMITTED total", quadrant[1].admitted - quadrant[1].admitted_base, 32'(quadrant[1].admitted_events.size()))
            `CHECK("q=2 ADMITTED total", quadrant[2].admitted - quadrant[2].admitted_base, 32'(quadrant[2].admitted_events.size()))
            `CHECK("q=3 ADMITTED total", quadrant[3].admitted - quadrant[3].admitted_base, 32'(quadrant[3].admitted_events.size()))
            for (int q = 0; q < N_QUADRANTS; q++) begin
                int counted_after;
                bit deposited;
                case (q)
                    0: begin counted_after = quadrant[0].admitted_after_deposit; deposited = quadrant[0].admitted_deposited; end
                    1: begin counted_after = quadrant[1].admitted_after_deposit; deposited = quadrant[1].admitted_deposited; end
                    2: begin counted_after = quadrant[2].admitted_after_deposit; deposited = quadrant[2].admitted_deposited; end
                    default: begin counted_after = quadrant[3].admitted_after_deposit; deposited = quadrant[3].admitted_deposited; end
                endcase
                `CHECK($sformatf("q=%0d ADMITTED set near 2^32 and counted across the wrap", q),
                       deposited && counted_after >= 2, 1'b1)
            end
        end
        bench_finish();
    end
endmodule

`default_nettype wire
