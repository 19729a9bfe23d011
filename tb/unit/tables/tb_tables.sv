// Engine table and weight-page bench

`timescale 1ns/1ps
`default_nettype none

module tb_tables;
`include "unit_bench.svh"

    // image: TABLES_UPGRADE builds the 13-input fitter and the classifier
`ifdef TABLES_UPGRADE
    localparam bit UPGRADE = 1'b1;
    localparam int N_INPUTS = 13;
    localparam string WEIGHT_DIR = "rtl/gen/upgrade/";
`else
    localparam bit UPGRADE = 1'b0;
    localparam int N_INPUTS = 12;
    localparam string WEIGHT_DIR = "rtl/gen/";
`endif

    localparam int SLOT_CYCLES = 4;          // clk100 cycles per slot
    localparam int HANDOFF_SLOTS = 21;       // hand-off holds the candidate in slot e+21
    localparam int OCCUPANCY_SLOTS = 22;     // occupancy receiver loads at the end of phase 3 of e+22
    localparam int RELEASE_SLOTS = 18;       // the builder starts the next count in e'+18
    localparam int START_SLOTS = 22;         // schedule cycle 0 at phase 0 of e+22
    localparam int RESULT_FIRST = 47;        // results registered by cycle 47
    localparam int RESULT_LAST = 50;
    localparam int RESULT_SLOTS = 34;        // last slot of a candidate in flight
    localparam int FIRST_SLOT = 1024;
    localparam int RESET_CYCLES = 10;
    localparam int LOADS = 2;
    localparam int SETTLE_CYCLES = 4;        // clk_sys cycles from the last write to the memory check

    // table windows (section 8.1)
    localparam logic [31:0] WINDOW_BASE = 32'h0001_0000;
    localparam logic [31:0] WINDOW_LAST = 32'h0003_fffc;
    localparam int NETWORK_BIT = 17;
    localparam int HOLE_BIT = 16;
    localparam int PAGE_BIT = 15;

    // engine tables
    localparam int FIT_BLOCKS = 5;
    localparam int CLS_BLOCKS = 3;
    localparam int FIT_ACT1 = 5;
    localparam int FIT_ACT2 = 6;
    localparam int CLS_ACT1 = 3;
    localparam int CLS_ACT2 = 4;
    localparam int BLOCK_WORDS = 512;
    localparam int PAGE_WORDS = 256;
    localparam int TABLE_ENTRIES = 2048;
    localparam int TABLE_PAGE = 1024;
    localparam int LANE_BITS = 9;

    typedef struct {
        logic [15:0]  event_slot;
        logic         page;
        logic [119:0] x;
        logic [9:0]   x12;
        logic [9:0]   z0;
        logic [9:0]   theta;
        logic [7:0]   score;
    } candidate_t;

    typedef struct {
        logic [31:0] address;
        logic [31:0] data;
    } write_t;

    candidate_t candidates [$];
    write_t     load_entries [LOADS][$];
    string      load_names [LOADS];
    int         load_first_slot [LOADS];

    // ------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------

    // read candidates.hex
    function automatic bit load_candidates(input string path);
        string lines[$];
        string fields[$];
        if (!bench_read_lines(path, lines)) return 0;
        foreach (lines[n]) begin
            candidate_t c;
            bench_split(lines[n], fields);
            if (fields.size() != 2 + N_INPUTS + 3) begin
                bench_error($sformatf("line %0d of %s has %0d fields", n, path, fields.size()));
                return 0;
            end
            c.event_slot = 16'(bench_hex(fields[0]));
            c.page = bench_hex(fields[1]) != 0;
            for (int i = 0; i < 12; i++) c.x[10 * i +: 10] = 10'(bench_hex(fields[2 + i]));
            c.x12 = UPGRADE ? 10'(bench_hex(fields[14])) : 10'd0;
            c.z0 = 10'(bench_hex(fields[2 + N_INPUTS]));
            c.theta = 10'(bench_hex(fields[3 + N_INPUTS]));
            c.score = 8'(bench_hex(fields[4 + N_INPUTS]));
            if (candidates.size() > 0 && int'(c.event_slot) < int'(candidates[$].event_slot) + 8) begin
                bench_error($sformatf("line %0d of %s: candidates closer than 8 slots", n, path));
                return 0;
            end
            candidates.push_back(c);
        end
        return candidates.size() > 0;
    endfunction

    // read one register-load list: 'address data' per line, '//' comments
    function automatic bit load_writes(input string path, input int index);
        string lines[$];
        string fields[$];
        if (!bench_read_lines(path, lines)) return 0;
        foreach (lines[n]) begin
            write_t w;
            if (lines[n].len() >= 2 && lines[n].substr(0, 1) == "//") continue;
            bench_split(lines[n], fields);
            if (fields.size() == 0) continue;
            if (fields.size() != 2) begin
                bench_error($sformatf("line %0d of %s has %0d fields", n, path, fields.size()));
                return 0;
            end
            w.address = bench_hex(fields[0]);
            w.data = bench_hex(fields[1]);
            load_entries[index].push_back(w);
        end
        return load_entries[index].size() > 0;
    endfunction

    // read plan.txt and the load lists it names
    function automatic bit load_plan(input string directory);
        string lines[$];
        string fields[$];
        int count = 0;
        if (!bench_read_lines({directory, "/plan.txt"}, lines)) return 0;
        foreach (lines[n]) begin
            bench_split(lines[n], fields);
            if (fields.size() == 0) continue;
            if (fields.size() != 2 || count == LOADS) begin
                bench_error($sformatf("plan.txt line %0d: expected two loads of two fields", n));
                return 0;
            end
            load_names[count] = fields[0];
            load_first_slot[count] = fields[1].atoi();
            if (!load_writes({directory, "/", fields[0]}, count)) begin
                bench_error($sformatf("cannot read %s/%s", directory, fields[0]));
                return 0;
            end
            count++;
        end
        return count == LOADS;
    endfunction

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    // clk100 and its slot phase
    logic clk100 = 1'b0;
    always #5 clk100 = ~clk100;
    logic rst_clk100 = 1'b1;
    logic [1:0] phase_clk100 = 2'd3;
    logic [15:0] slot = 16'(FIRST_SLOT - 1);
    int cycle = 0;
    always @(posedge clk100) begin
        if (cycle >= RESET_CYCLES) begin
            phase_clk100 <= phase_clk100 + 2'd1;
            if (phase_clk100 == 2'd3) slot <= slot + 16'd1;
        end
        cycle <= cycle + 1;
        rst_clk100 <= cycle < RESET_CYCLES - 1;
    end

    // clk_sys 125 MHz, edges away from the clk100 edges
    logic clk_sys = 1'b0;
    initial begin
        #1.3;
        forever #4 clk_sys = ~clk_sys;
    end

    // ------------------------------------------------------------------
    // Engines
    // ------------------------------------------------------------------

    logic valid_in = 1'b0;
    logic [119:0] x_in = '0;
    logic [9:0] x12_in = '0;
    logic [15:0] e_in = '0;
    logic page_in = 1'b0;

    logic fit_valid, cls_valid;
    logic [9:0] fit_z0, fit_theta;
    logic [15:0] fit_e, cls_e;
    logic [7:0] cls_score;

    logic fit_write_sys = 1'b0;
    logic cls_write_sys = 1'b0;
    logic [13:0] table_address_sys = '0;
    logic [8:0] table_data_sys = '0;

    fitter_engine #(
        .INPUTS(N_INPUTS),
        .W0_FILE({WEIGHT_DIR, "fit_w0.mem"}), .W1_FILE({WEIGHT_DIR, "fit_w1.mem"}),
        .W2_FILE({WEIGHT_DIR, "fit_w2.mem"}), .W3_FILE({WEIGHT_DIR, "fit_w3.mem"}),
        .W4_FILE({WEIGHT_DIR, "fit_w4.mem"}), .ACT1_FILE({WEIGHT_DIR, "fit_act1.mem"}),
        .ACT2_FILE({WEIGHT_DIR, "fit_act2.mem"})
    ) dut_fit (
        .clk100(clk100), .rst_clk100(rst_clk100), .phase_clk100(phase_clk100),
        .valid_in(valid_in), .x_in(x_in), .x12_in(x12_in), .e_in(e_in), .page_in(page_in),
        .valid_out(fit_valid), .z0(fit_z0), .theta(fit_theta), .e_out(fit_e),
        .clk_sys(clk_sys), .table_write_sys(fit_write_sys),
        .table_address_sys(table_address_sys), .table_data_sys(table_data_sys));

    // the classifier exists only in the upgrade image
`ifdef TABLES_UPGRADE
    classifier_engine #(
        .W0_FILE({WEIGHT_DIR, "cls_w0.mem"}), .W1_FILE({WEIGHT_DIR, "cls_w1.mem"}),
        .W2_FILE({WEIGHT_DIR, "cls_w2.mem"}), .ACT1_FILE({WEIGHT_DIR, "cls_act1.mem"}),
        .ACT2_FILE({WEIGHT_DIR, "cls_act2.mem"})
    ) dut_cls (
        .clk100(clk100), .rst_clk100(rst_clk100), .phase_clk100(phase_clk100),
        .valid_in(valid_in), .x_in(x_in), .x12_in(x12_in), .e_in(e_in), .page_in(page_in),
        .valid_out(cls_valid), .score(cls_score), .e_out(cls_e),
        .clk_sys(clk_sys), .table_write_sys(cls_write_sys),
        .table_address_sys(table_address_sys), .table_data_sys(table_data_sys));
`else
    assign cls_valid = 1'b0;
    assign cls_score = '0;
    assign cls_e = '0;
`endif

    // ------------------------------------------------------------------
    // Candidates and results (clk100)
    // ------------------------------------------------------------------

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
                e_in <= candidates[next].event_slot;
                page_in <= candidates[next].page;
                late_index <= next;
                next <= next + 1;
            end
        end
        if (phase_clk100 == 2'd3 && late_index >= 0) begin
            x_in <= candidates[late_index].x;
            late_index <= -1;
        end
    end

    // Drive x12_in as the occupancy receiver does. It holds x[12] of e from the end of phase 3
    // of e+22 until the builder starts the next count in e'+18 and carries a random value in
    // the other slots. The 12-input fitter gets a random value in every cycle and must ignore it.
    int occupancy_next = 0;
    int occupancy_owner = -1;
    always @(posedge clk100) begin
        if (!UPGRADE) begin
            x12_in <= 10'($urandom);
        end else if (phase_clk100 == 2'd3) begin
            if (occupancy_next < candidates.size()
                    && slot == 16'(candidates[occupancy_next].event_slot + RELEASE_SLOTS))
                occupancy_owner = -1;
            if (occupancy_next < candidates.size()
                    && slot == 16'(candidates[occupancy_next].event_slot + OCCUPANCY_SLOTS)) begin
                occupancy_owner = occupancy_next;
                occupancy_next++;
            end
            x12_in <= (occupancy_owner >= 0) ? candidates[occupancy_owner].x12 : 10'($urandom);
        end
    end

    function automatic int schedule_cycle(input candidate_t c);
        return (int'(slot) - int'(c.event_slot) - START_SLOTS) * SLOT_CYCLES + int'(phase_clk100);
    endfunction

    // compare in the middle of each cycle; count pages in flight for the write guard
    int results_checked = 0;
    int spurious_valid = 0;
    int in_flight [2] = '{0, 0};
    always @(negedge clk100) begin
        if (!rst_clk100) begin
            bit result_due;
            int flight [2];
            result_due = 0;
            flight = '{0, 0};
            foreach (candidates[n]) begin
                int c;
                string name;
                if (int'(slot) >= int'(candidates[n].event_slot) + HANDOFF_SLOTS
                        && int'(slot) <= int'(candidates[n].event_slot) + RESULT_SLOTS)
                    flight[candidates[n].page]++;
                c = schedule_cycle(candidates[n]);
                if (c < RESULT_FIRST - 1 || c > RESULT_LAST) continue;
                name = $sformatf("e=%h page %0d", candidates[n].event_slot, candidates[n].page);
                if (c == RESULT_FIRST - 1) begin
                    `CHECK({name, " fitter valid before cycle 47"}, fit_valid, 1'b0)
                    if (UPGRADE) begin
                        `CHECK({name, " classifier valid before cycle 47"}, cls_valid, 1'b0)
                    end
                    continue;
                end
                result_due = 1;
                `CHECK($sformatf("%s fitter valid in cycle %0d", name, c), fit_valid, 1'b1)
                `CHECK({name, " z0"}, fit_z0, candidates[n].z0)
                `CHECK({name, " theta"}, fit_theta, candidates[n].theta)
                `CHECK({name, " fitter e"}, fit_e, candidates[n].event_slot)
                if (UPGRADE) begin
                    `CHECK($sformatf("%s classifier valid in cycle %0d", name, c), cls_valid, 1'b1)
                    `CHECK({name, " score"}, cls_score, candidates[n].score)
                    `CHECK({name, " classifier e"}, cls_e, candidates[n].event_slot)
                end
                if (c == RESULT_FIRST) results_checked++;
            end
            if (!result_due && (fit_valid || cls_valid)) begin
                if (spurious_valid == 0) $display("MISMATCH valid output in slot %0d phase %0d",
                                                  slot, phase_clk100);
                spurious_valid++;
            end
            in_flight = flight;
        end
    end

    // ------------------------------------------------------------------
    // Expected table contents
    // ------------------------------------------------------------------

    logic [35:0] fit_block_image [FIT_BLOCKS][BLOCK_WORDS];
    logic [35:0] cls_block_image [CLS_BLOCKS][BLOCK_WORDS];
    logic [8:0]  fit_act1_image [TABLE_ENTRIES];
    logic [8:0]  fit_act2_image [TABLE_ENTRIES];
    logic [8:0]  cls_act1_image [TABLE_ENTRIES];
    logic [8:0]  cls_act2_image [TABLE_ENTRIES];
    int          entries_changed [2][8];     // per network and table, in the current load

    // start from the engines' initial contents (rtl/gen images)
    task automatic take_initial_images();
        for (int i = 0; i < BLOCK_WORDS; i++) begin
            fit_block_image[0][i] = dut_fit.weight_block_0.memory[i];
            fit_block_image[1][i] = dut_fit.weight_block_1.memory[i];
            fit_block_image[2][i] = dut_fit.weight_block_2.memory[i];
            fit_block_image[3][i] = dut_fit.weight_block_3.memory[i];
            fit_block_image[4][i] = dut_fit.weight_block_4.memory[i];
`ifdef TABLES_UPGRADE
            cls_block_image[0][i] = dut_cls.weight_block_0.memory[i];
            cls_block_image[1][i] = dut_cls.weight_block_1.memory[i];
            cls_block_image[2][i] = dut_cls.weight_block_2.memory[i];
`endif
        end
        for (int i = 0; i < TABLE_ENTRIES; i++) begin
            fit_act1_image[i] = dut_fit.act1_table.memory[i];
            fit_act2_image[i] = dut_fit.act2_low_table.memory[i];
`ifdef TABLES_UPGRADE
            cls_act1_image[i] = dut_cls.act1_table.memory[i];
            cls_act2_image[i] = dut_cls.act2_table.memory[i];
`endif
        end
    endtask

    // apply one window write to the images (sections 4.7, 4.8 and 8.1)
    function automatic void apply_write(input bit network, input bit page, input int table_number,
                                        input int word, input logic [8:0] data);
        int row = word / 4;
        int lane = word % 4;
        int index = PAGE_WORDS * int'(page) + row;
        int entry = TABLE_PAGE * int'(page) + word;
        logic [8:0] previous;
        if (!network && table_number < FIT_BLOCKS) begin
            previous = fit_block_image[table_number][index][LANE_BITS * lane +: LANE_BITS];
            fit_block_image[table_number][index][LANE_BITS * lane +: LANE_BITS] = data;
        end else if (!network && table_number == FIT_ACT1) begin
            previous = fit_act1_image[entry];
            fit_act1_image[entry] = data;
        end else if (!network && table_number == FIT_ACT2) begin
            previous = fit_act2_image[entry];
            fit_act2_image[entry] = data;
        end else if (network && table_number < CLS_BLOCKS) begin
            previous = cls_block_image[table_number][index][LANE_BITS * lane +: LANE_BITS];
            cls_block_image[table_number][index][LANE_BITS * lane +: LANE_BITS] = data;
        end else if (network && table_number == CLS_ACT1) begin
            previous = cls_act1_image[entry];
            cls_act1_image[entry] = data;
        end else if (network && table_number == CLS_ACT2) begin
            previous = cls_act2_image[entry];
            cls_act2_image[entry] = data;
        end else begin
            bench_error($sformatf("write to network %0d table %0d, which does not exist",
                                  network, table_number));
            return;
        end
        if (previous != data) entries_changed[network][table_number]++;
    endfunction

    // compare one page of a weight block
    function automatic int block_mismatches(input logic [35:0] got [BLOCK_WORDS],
                                            input logic [35:0] expected [BLOCK_WORDS],
                                            input int page);
        int count = 0;
        for (int i = PAGE_WORDS * page; i < PAGE_WORDS * (page + 1); i++)
            if (got[i] !== expected[i]) count++;
        return count;
    endfunction

    // compare one page of an activation table
    function automatic int table_mismatches(input logic [8:0] got [TABLE_ENTRIES],
                                            input logic [8:0] expected [TABLE_ENTRIES],
                                            input int page);
        int count = 0;
        for (int i = TABLE_PAGE * page; i < TABLE_PAGE * (page + 1); i++)
            if (got[i] !== expected[i]) count++;
        return count;
    endfunction

    // every word of every table of both engines against the images
    task automatic check_tables(input string after);
        for (int page = 0; page < 2; page++) begin
            string where = $sformatf("after %s, page %0d:", after, page);
            `CHECK({where, " fitter block 0 words wrong"},
                   block_mismatches(dut_fit.weight_block_0.memory, fit_block_image[0], page), 0)
            `CHECK({where, " fitter block 1 words wrong"},
                   block_mismatches(dut_fit.weight_block_1.memory, fit_block_image[1], page), 0)
            `CHECK({where, " fitter block 2 words wrong"},
                   block_mismatches(dut_fit.weight_block_2.memory, fit_block_image[2], page), 0)
            `CHECK({where, " fitter block 3 words wrong"},
                   block_mismatches(dut_fit.weight_block_3.memory, fit_block_image[3], page), 0)
            `CHECK({where, " fitter block 4 words wrong"},
                   block_mismatches(dut_fit.weight_block_4.memory, fit_block_image[4], page), 0)
            `CHECK({where, " fitter ACT1 entries wrong"},
                   table_mismatches(dut_fit.act1_table.memory, fit_act1_image, page), 0)
            `CHECK({where, " fitter ACT2 low copy entries wrong"},
                   table_mismatches(dut_fit.act2_low_table.memory, fit_act2_image, page), 0)
            `CHECK({where, " fitter ACT2 high copy entries wrong"},
                   table_mismatches(dut_fit.act2_high_table.memory, fit_act2_image, page), 0)
`ifdef TABLES_UPGRADE
            `CHECK({where, " classifier block 0 words wrong"},
                   block_mismatches(dut_cls.weight_block_0.memory, cls_block_image[0], page), 0)
            `CHECK({where, " classifier block 1 words wrong"},
                   block_mismatches(dut_cls.weight_block_1.memory, cls_block_image[1], page), 0)
            `CHECK({where, " classifier block 2 words wrong"},
                   block_mismatches(dut_cls.weight_block_2.memory, cls_block_image[2], page), 0)
            `CHECK({where, " classifier CACT1 entries wrong"},
                   table_mismatches(dut_cls.act1_table.memory, cls_act1_image, page), 0)
            `CHECK({where, " classifier CACT2 entries wrong"},
                   table_mismatches(dut_cls.act2_table.memory, cls_act2_image, page), 0)
`endif
        end
    endtask

    // ------------------------------------------------------------------
    // Table writes (clk_sys)
    // ------------------------------------------------------------------

    int loads_done = 0;
    int guard_violations = 0;

    task automatic play_load(input int index);
        int left_out = 0;
        for (int n = 0; n < 2; n++)
            for (int t = 0; t < 8; t++) entries_changed[n][t] = 0;
        $display("tables: %s, %0d writes from slot %0d", load_names[index],
                 load_entries[index].size(), slot);
        // drive each write at the falling edge, taken at the next rising edge
        foreach (load_entries[index][k]) begin
            write_t w = load_entries[index][k];
            logic [31:0] offset = w.address - WINDOW_BASE;
            bit network = offset[NETWORK_BIT];
            bit page = offset[PAGE_BIT];
            if (w.address < WINDOW_BASE || w.address > WINDOW_LAST || w.address[1:0] != 2'b00
                    || offset[HOLE_BIT] || w.data > 32'h1ff) begin
                bench_error($sformatf("%s: bad window write %h %h", load_names[index],
                                      w.address, w.data));
                continue;
            end

            // leave out classifier writes in the shipping image, as the model's loader does
            if (network && !UPGRADE) begin
                left_out++;
                continue;
            end

            @(negedge clk_sys);
            fit_write_sys = 1'b0;
            cls_write_sys = 1'b0;
            // section 8.3: the idle page only
            if (in_flight[page] != 0) begin
                if (guard_violations == 0)
                    $display("ERROR %s writes page %0d in slot %0d while a candidate uses it",
                             load_names[index], page, slot);
                guard_violations++;
            end
            fit_write_sys = !network;
            cls_write_sys = network;
            table_address_sys = offset[15:2];
            table_data_sys = w.data[8:0];
            apply_write(network, page, int'(offset[14:12]), int'(offset[11:2]), w.data[8:0]);
        end
        @(negedge clk_sys);
        fit_write_sys = 1'b0;
        cls_write_sys = 1'b0;
        repeat (SETTLE_CYCLES) @(posedge clk_sys);
        $display("tables: %s done in slot %0d", load_names[index], slot);
        if (!UPGRADE)
            $display("tables: %0d classifier writes of %s left out, the shipping image has no classifier",
                     left_out, load_names[index]);

        // every table of the loaded page changed
        for (int t = 0; t <= FIT_ACT2; t++)
            `CHECK($sformatf("%s changes fitter table %0d", load_names[index], t),
                   entries_changed[0][t] > 0, 1'b1)
        if (UPGRADE)
            for (int t = 0; t <= CLS_ACT2; t++)
                `CHECK($sformatf("%s changes classifier table %0d", load_names[index], t),
                       entries_changed[1][t] > 0, 1'b1)
        check_tables(load_names[index]);
        loads_done++;
    endtask

    initial begin
        @(negedge rst_clk100);
        take_initial_images();
        for (int index = 0; index < LOADS; index++) begin
            while (int'(slot) < load_first_slot[index]) @(posedge clk_sys);
            play_load(index);
        end
    end

    // ------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------

    initial begin
        string directory;
        int switches;
        int end_slot;
        if (!$value$plusargs("cases=%s", directory)) directory = "";
        if (!load_candidates({directory, "/candidates.hex"})) begin
            bench_error("cannot read the candidates (+cases=DIR)");
            bench_finish();
        end
        if (!load_plan(directory)) begin
            bench_error("cannot read the plan and load lists (+cases=DIR)");
            bench_finish();
        end
        if (int'(candidates[0].event_slot) + HANDOFF_SLOTS < FIRST_SLOT + 1)
            bench_error("first candidate before the bench starts");
        switches = 0;
        for (int n = 1; n < candidates.size(); n++)
            if (candidates[n].page != candidates[n - 1].page
                    && candidates[n].event_slot == candidates[n - 1].event_slot + 8) switches++;
        if (UPGRADE)
            $display("tables: upgrade image, 13-input fitter and classifier, x[12] from the occupancy receiver");
        else
            $display("tables: shipping image, 12-input fitter; the image has no classifier, so no score is checked");
        $display("tables: %0d candidates, %0d page changes 8 slots apart", candidates.size(), switches);
        end_slot = int'(candidates[$].event_slot) + START_SLOTS + RESULT_LAST / SLOT_CYCLES + 2;
        while (int'(slot) < end_slot) @(posedge clk100);
        `CHECK("candidates with results checked", results_checked, candidates.size())
        `CHECK("loads completed", loads_done, LOADS)
        `CHECK("cycles with a valid output and no result due", spurious_valid, 0)
        `CHECK("writes to a page in use", guard_violations, 0)
        bench_finish();
    end
endmodule

`default_nettype wire
