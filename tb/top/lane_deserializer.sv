// Serial lane receiver of the bench

`timescale 1ps/1ps
`default_nettype none
module lane_deserializer #(
    parameter integer LANE_INDEX = 0,
    parameter integer RESYNC_PS = 600,
    parameter integer BAD_WORDS = 2,
    parameter bit ALLOW_IDLE = 1'b1         // 0 for the output link, which sends no idle words
) (
    input  wire lane,
    input  wire restart,
    output reg  aligned,
    output reg  [19:0] word,
    output longint unsigned word_time,
    output integer word_count,
    output reg  word_toggle,            // changes with every word
    output integer grid_moves
);
    import top_bench_pkg::*;

    longint unsigned last_transition;
    bit seen_transition;
    logic [3*WORD_BITS-1:0] history;
    longint unsigned bit_times [0:WORD_BITS-1];
    integer bits_in_word;
    integer bad_words;

    initial begin
        aligned = 1'b0;
        word = '0;
        word_time = 0;
        word_count = 0;
        word_toggle = 1'b0;
        grid_moves = 0;
        seen_transition = 1'b0;
        history = '0;
        bits_in_word = 0;
        bad_words = 0;
    end

    always @(posedge lane or negedge lane) begin
        last_transition = $time;
        seen_transition = 1'b1;
    end

    always @(posedge restart) aligned = 1'b0;

    // take one bit into the word history
    task automatic take_bit(input logic value, input longint unsigned bit_start);
        integer k;
        history = {history[3*WORD_BITS-2:0], value};
        for (k = 0; k < WORD_BITS - 1; k = k + 1) bit_times[k] = bit_times[k + 1];
        bit_times[WORD_BITS-1] = bit_start;
        if (!aligned) begin
            if (acquisition_ok(LANE_INDEX, history[3*WORD_BITS-1:2*WORD_BITS],
                               history[2*WORD_BITS-1:WORD_BITS], history[WORD_BITS-1:0])) begin
                aligned = 1'b1;
                bad_words = 0;
                bits_in_word = 0;
                word = history[2*WORD_BITS-1:WORD_BITS];
                deliver();
            end
        end else begin
            bits_in_word = bits_in_word + 1;
            if (bits_in_word == WORD_BITS) begin
                bits_in_word = 0;
                deliver();
            end
        end
    endtask

    task automatic deliver();
        bit good;
        logic [19:0] previous;
        previous = word;
        word = history[WORD_BITS-1:0];
        word_time = bit_times[0];
        if (is_training(word))
            good = word[19] == word[8 + LANE_INDEX] &&
                   (!is_training(previous) || word[15:8] == previous[15:8] + 8'd1 || bad_words > 0);
        else
            good = is_data(word) || (ALLOW_IDLE && is_idle(word));
        if (good) bad_words = 0;
        else bad_words = bad_words + 1;
        if (bad_words >= BAD_WORDS) aligned = 1'b0;
        word_count = word_count + 1;
        word_toggle = ~word_toggle;
    endtask

    // sample in the middle of each bit
    initial begin : sampler
        longint unsigned next_sample;
        longint signed deviation;
        wait (seen_transition);
        next_sample = last_transition + BIT_PS / 2;
        forever begin
            #(next_sample - $time);
            deviation = longint'(last_transition) - longint'(next_sample - BIT_PS / 2);
            if (last_transition + BIT_PS > next_sample &&
                    (deviation > RESYNC_PS || deviation < -RESYNC_PS)) begin
                // move the grid onto the new transition and sample its bit next
                aligned = 1'b0;
                grid_moves = grid_moves + 1;
                next_sample = last_transition + BIT_PS / 2;
                if (next_sample <= $time) next_sample = next_sample + BIT_PS;
            end else begin
                // follow a transition within the jitter range, so the word time is that of its edge
                if (last_transition + BIT_PS > next_sample) next_sample = next_sample + deviation;
                take_bit(lane, next_sample - BIT_PS / 2);
                next_sample = next_sample + BIT_PS;
            end
        end
    end
endmodule
`default_nettype wire
