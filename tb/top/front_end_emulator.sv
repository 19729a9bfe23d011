// Front-end link emulator
//
// One front-end board: three lanes at 500 Mb/s (Specification, sections 1.2 and 1.3). In every
// slot it sends training words while the timing source commands training, else the records of
// its link for data slot i = slot - RUN_START_SLOT from links.hex, or idle words outside the vector
// range. Lane k carries tag bit k of the slot counter. The link is skewed by a whole number of bits
// plus a sub-bit part, each lane by a further few hundred ps, and every bit edge gets random jitter.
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
    integer link_skew_ps;
    integer lane_skew_ps [0:N_LANES-1];
    integer n_vectors;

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
        $display("front end %0d: skew %0d ps, lanes +%0d/+%0d/+%0d ps, %0d slots", LINK, link_skew_ps,
                 lane_skew_ps[0], lane_skew_ps[1], lane_skew_ps[2], n_vectors);
    end

    // queue the words of this slot
    always @(posedge tick or negedge tick) begin : send
        longint unsigned edge_time;
        integer data_slot;
        logic [19:0] words [0:N_LANES-1];
        edge_time = $time;
        data_slot = integer'(slot) - RUN_START_SLOT;
        for (int lane_index = 0; lane_index < N_LANES; lane_index++) begin
            if (train)
                words[lane_index] = training_word(lane_index, slot[7:0], 4'd0);
            else if (data_slot >= 0 && data_slot < n_vectors)
                words[lane_index] = lane_word(slot[lane_index], records[data_slot * N_LANES + lane_index]);
            else
                words[lane_index] = lane_word(slot[lane_index], IDLE_PAYLOAD);
        end
        lanes[0].u_serializer.push(edge_time + link_skew_ps + lane_skew_ps[0], words[0]);
        lanes[1].u_serializer.push(edge_time + link_skew_ps + lane_skew_ps[1], words[1]);
        lanes[2].u_serializer.push(edge_time + link_skew_ps + lane_skew_ps[2], words[2]);
    end
endmodule
`default_nettype wire
