// Front-end link emulator
`timescale 1ps/1ps
`default_nettype none
module front_end_emulator #(
    parameter integer LINK = 0,
    parameter integer N_LINKS = 8,
    parameter integer N_LANES = 3,
    parameter integer RUN_START_SLOT = 1024
) (
    input  wire        tick,            // changes after every slot edge
    input  wire [31:0] slot,            // slot counter of the experiment
    input  wire        train,           // training commanded
    output wire [N_LANES-1:0] lane_p    // serial lanes, P side
);
    import top_bench_pkg::*;

    localparam integer RECORD_BITS = 18;
    localparam integer IDLE_PAYLOAD = 0;

    logic [RECORD_BITS-1:0] records [$];
    integer dead_lane = -1;             // lane of this link that is dead, -1 none
    string dead_kind = "stuck_low";
    integer dead_return = -1;           // run data slot after which the front end comes back
    integer dead_seed;
    bit synced = 1'b0;                  // a sync has restarted the slot counter
    bit returned = 1'b0;                // back, training after its own reset
    bit train_seen = 1'b0;              // training commanded since it came back
    integer link_skew_ps;
    integer lane_skew_ps [0:N_LANES-1];
    integer n_vectors;
    bit repeat_records = 1'b0;          // +links_repeat: start again from the first line after the last

    genvar k;
    generate
        for (k = 0; k < N_LANES; k = k + 1) begin : lanes
            lane_serializer u_serializer (.lane(lane_p[k]));
        end
    endgenerate

    // load this link's records and draw the skews
    initial begin : setup
        string case_dir;
        string path;
        string line;
        integer file;
        integer seed;
        integer max_skew_ps;
        integer max_lane_skew_ps;
        integer jitter_ps;
        integer value;
        integer draw;
        integer column;
        integer offset;
        integer consumed;
        logic [RECORD_BITS-1:0] record;
        if (!$value$plusargs("case=%s", case_dir)) setup_failure($sformatf("front_end_emulator: +case=DIR missing"));
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        seed = seed * 7919 + LINK * 104729 + 17;
        if (!$value$plusargs("link_skew_max_ps=%d", max_skew_ps)) max_skew_ps = 2 * SLOT_PS - 2000;
        if (!$value$plusargs("lane_skew_max_ps=%d", max_lane_skew_ps)) max_lane_skew_ps = 400;
        if (!$value$plusargs("jitter_ps=%d", jitter_ps)) jitter_ps = 100;

        // skew of the whole link: bits plus a sub-bit part
        draw = $random(seed);
        if (draw < 0) draw = -draw;
        link_skew_ps = (max_skew_ps > 0) ? draw % (max_skew_ps + 1) : 0;
        if ($value$plusargs($sformatf("link%0d_skew_ps=%%d", LINK), value)) link_skew_ps = value;
        for (int lane_index = 0; lane_index < N_LANES; lane_index++) begin
            draw = $random(seed);
            if (draw < 0) draw = -draw;
            lane_skew_ps[lane_index] = (max_lane_skew_ps > 0) ? draw % (max_lane_skew_ps + 1) : 0;
        end
        lanes[0].u_serializer.jitter_ps = jitter_ps;
        lanes[0].u_serializer.seed = seed + 1;
        lanes[1].u_serializer.jitter_ps = jitter_ps;
        lanes[1].u_serializer.seed = seed + 2;
        lanes[2].u_serializer.jitter_ps = jitter_ps;
        lanes[2].u_serializer.seed = seed + 3;

        // a dead lane: +dead_lane=3l+k, +dead_kind=stuck_low|stuck_high|random, +dead_return=I
        if ($value$plusargs("dead_lane=%d", value) && value / N_LANES == LINK) begin
            dead_lane = value % N_LANES;
            if (!$value$plusargs("dead_kind=%s", dead_kind)) dead_kind = "stuck_low";
            if (dead_kind != "stuck_low" && dead_kind != "stuck_high" && dead_kind != "random")
                setup_failure($sformatf("front_end_emulator: unknown +dead_kind=%s", dead_kind));
            if (!$value$plusargs("dead_return=%d", dead_return)) dead_return = -1;
            dead_seed = seed + 4;
            $display("front end %0d: lane %0d dead (%s)%s", LINK, dead_lane, dead_kind,
                     dead_return < 0 ? "" : $sformatf(", back after run slot %0d", dead_return));
        end

        // records of this link: columns 3*LINK .. 3*LINK+2 of each line
        path = {case_dir, "/links.hex"};
        file = $fopen(path, "r");
        if (file == 0) setup_failure($sformatf("front_end_emulator: cannot open %s", path));
        while ($fgets(line, file) > 0) begin
            if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "/" || line.getc(0) == "\n")
                continue;
            offset = 0;
            for (column = 0; column < N_LINKS * N_LANES; column++) begin
                while (offset < line.len() && (line.getc(offset) == " " || line.getc(offset) == "\t"))
                    offset++;
                consumed = $sscanf(line.substr(offset, line.len() - 1), "%h", record);
                if (consumed != 1) setup_failure($sformatf("front_end_emulator: bad line in %s: %s", path, line));
                if (column / N_LANES == LINK) records.push_back(record);
                while (offset < line.len() && line.getc(offset) != " " && line.getc(offset) != "\t")
                    offset++;
            end
        end
        $fclose(file);
        n_vectors = records.size() / N_LANES;
        if ($value$plusargs("links_repeat=%d", value)) repeat_records = value != 0;
        $display("front end %0d: skew %0d ps, lanes +%0d/+%0d/+%0d ps, %0d slots%s", LINK, link_skew_ps,
                 lane_skew_ps[0], lane_skew_ps[1], lane_skew_ps[2], n_vectors, repeat_records ? ", repeated" : "");
    end

    // queue the words of this slot
    always @(posedge tick or negedge tick) begin : send
        longint unsigned edge_time;
        integer data_slot;
        logic [19:0] words [0:N_LANES-1];
        edge_time = $time;
        data_slot = integer'(slot) - RUN_START_SLOT;

        // Come back once, after the given slot of the first run; train until the next
        // training command has ended, as after a front-end reset.
        if (slot == 0) synced = 1'b1;
        if (dead_lane >= 0 && dead_return >= 0 && synced && !returned && data_slot > dead_return) begin
            returned = 1'b1;
            $display("front end %0d: back at %0t ps, sends training words", LINK, $time);
        end
        if (returned && train) train_seen = 1'b1;
        if (returned && train_seen && !train) begin
            dead_lane = -1;
            returned = 1'b0;
        end

        for (int lane_index = 0; lane_index < N_LANES; lane_index++) begin
            if (returned)
                words[lane_index] = training_word(lane_index, slot[7:0], 4'd0);
            else if (lane_index == dead_lane && dead_kind == "stuck_low")
                words[lane_index] = 20'h00000;
            else if (lane_index == dead_lane && dead_kind == "stuck_high")
                words[lane_index] = 20'hfffff;
            else if (lane_index == dead_lane)
                words[lane_index] = 20'($random(dead_seed));
            else if (train)
                words[lane_index] = training_word(lane_index, slot[7:0], 4'd0);
            else if (data_slot >= 0 && data_slot < n_vectors)
                words[lane_index] = lane_word(slot[lane_index], records[data_slot * N_LANES + lane_index]);
            else if (data_slot >= 0 && repeat_records && n_vectors > 0)
                words[lane_index] = lane_word(slot[lane_index], records[(data_slot % n_vectors) * N_LANES + lane_index]);
            else
                words[lane_index] = lane_word(slot[lane_index], IDLE_PAYLOAD);
        end
        lanes[0].u_serializer.push(edge_time + link_skew_ps + lane_skew_ps[0], words[0]);
        lanes[1].u_serializer.push(edge_time + link_skew_ps + lane_skew_ps[1], words[1]);
        lanes[2].u_serializer.push(edge_time + link_skew_ps + lane_skew_ps[2], words[2]);
    end
endmodule
`default_nettype wire
