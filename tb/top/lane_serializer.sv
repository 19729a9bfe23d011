// Serial lane driver

`timescale 1ps/1ps
`default_nettype none
module lane_serializer #(
    parameter integer BIT_PS = 2000,
    parameter integer WORD_BITS = 20
) (
    output reg lane
);
    longint unsigned start_queue [$];
    logic [WORD_BITS-1:0] word_queue [$];
    event queued;
    integer jitter_ps = 0;
    integer seed = 1;

    initial lane = 1'b0;

    // queue one word
    task automatic push(input longint unsigned start_time, input logic [WORD_BITS-1:0] word);
        start_queue.push_back(start_time);
        word_queue.push_back(word);
        ->queued;
    endtask

    function automatic integer jitter_draw();
        integer value;
        if (jitter_ps <= 0) return 0;
        value = $random(seed);
        if (value < 0) value = -value;
        return value % (2 * jitter_ps + 1) - jitter_ps;
    endfunction

    // play queued words
    initial begin : player
        longint unsigned start_time;
        longint signed target;
        logic [WORD_BITS-1:0] word;
        integer bit_index;
        forever begin
            while (start_queue.size() == 0) @(queued);
            start_time = start_queue.pop_front();
            word = word_queue.pop_front();
            for (bit_index = WORD_BITS - 1; bit_index >= 0; bit_index = bit_index - 1) begin
                target = longint'(start_time) + (WORD_BITS - 1 - bit_index) * BIT_PS + jitter_draw();
                if (target > longint'($time)) #(target - longint'($time));
                lane = word[bit_index];
            end
        end
    end
endmodule
`default_nettype wire
