// Lane word helpers of the pin bench

`default_nettype none
package top_bench_pkg;
    localparam integer SLOT_PS = 40000;
    localparam integer BIT_PS = 2000;
    localparam integer WORD_BITS = 20;
    localparam integer PAYLOAD_BITS = 18;
    localparam integer TRAINING_COUNTER_BITS = 8;

    // lane word with even parity over its 20 bits
    function automatic logic [19:0] lane_word(input logic tag, input logic [17:0] payload);
        return {tag, ^{tag, payload}, payload};
    endfunction

    // training word of lane k for sender counter n
    function automatic logic [19:0] training_word(input integer lane_index, input logic [7:0] counter,
                                                  input logic [3:0] flags);
        return lane_word(counter[lane_index], {2'b01, counter, flags, ~counter[3:0]});
    endfunction

    function automatic bit parity_ok(input logic [19:0] word);
        return ^word == 1'b0;
    endfunction

    function automatic bit is_training(input logic [19:0] word);
        return parity_ok(word) && word[17:16] == 2'b01 && word[3:0] == ~word[11:8];
    endfunction

    function automatic bit is_data(input logic [19:0] word);
        return parity_ok(word) && word[17];
    endfunction

    function automatic bit is_idle(input logic [19:0] word);
        return parity_ok(word) && word[17:16] == 2'b00;
    endfunction

    // acquisition check on three consecutive words, oldest first
    function automatic bit acquisition_ok(input integer lane_index, input logic [19:0] first,
                                          input logic [19:0] second, input logic [19:0] third);
        logic [7:0] counter;
        counter = first[15:8];
        return is_training(first) && is_training(second) && is_training(third)
            && second[15:8] == counter + 8'd1 && third[15:8] == counter + 8'd2
            && first[19] == first[8 + lane_index] && second[19] == second[8 + lane_index]
            && third[19] == third[8 + lane_index];
    endfunction

    // a vector file or argument the bench needs is missing: the run fails with its summary line
    task automatic setup_failure(input string message);
        $display("FAIL %s", message);
        $display("0 passed, 1 failed");
        $c("std::exit(1);");
    endtask
endpackage
`default_nettype wire
