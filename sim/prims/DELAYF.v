// DELAYF model

`timescale 1ps/1ps
`default_nettype none
module DELAYF (A, LOADN, MOVE, DIRECTION, Z, CFLAG);
    /* verilator lint_off UNUSEDPARAM */
    parameter DEL_MODE = "USER_DEFINED";
    /* verilator lint_on UNUSEDPARAM */
    parameter DEL_VALUE = 0;
    parameter DELAY_STEP_PS = 25;
    parameter TAP_COUNT = 128;

    input  wire A;
    input  wire LOADN;
    input  wire MOVE;
    input  wire DIRECTION;
    output reg  Z;
    output wire CFLAG;

    localparam TAP_LAST = TAP_COUNT - 1;
    localparam QUEUE_BITS = 4;

    integer tap;

    initial tap = DEL_VALUE;

    // tap control
    always @(negedge LOADN or negedge MOVE) begin
        if (LOADN !== 1'b1)
            tap <= DEL_VALUE;
        else if (DIRECTION === 1'b0 && tap < TAP_LAST)
            tap <= tap + 1;
        else if (DIRECTION === 1'b1 && tap > 0)
            tap <= tap - 1;
    end

    assign CFLAG = (DIRECTION === 1'b1) ? (tap == 0) : (tap == TAP_LAST);

    // transport delay as a queue of pending edges
    reg [QUEUE_BITS-1:0] write_index;
    reg [QUEUE_BITS-1:0] read_index;
    reg  pending_value [0:(1<<QUEUE_BITS)-1];
    time pending_time  [0:(1<<QUEUE_BITS)-1];

    initial begin
        Z = 1'b0;
        write_index = {QUEUE_BITS{1'b0}};
        read_index = {QUEUE_BITS{1'b0}};
    end

    always @(A) begin
        pending_value[write_index] = A;
        pending_time[write_index] = $time + tap * DELAY_STEP_PS;
        write_index = write_index + 1'b1;
    end

    always begin
        wait (read_index != write_index);
        /* verilator lint_off ZERODLY */
        if (pending_time[read_index] > $time)
            #(pending_time[read_index] - $time);
        /* verilator lint_on ZERODLY */
        Z = pending_value[read_index];
        read_index = read_index + 1'b1;
    end

endmodule
`default_nettype wire
