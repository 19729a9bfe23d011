// Output link stop model
`timescale 1ns/1ps
`default_nettype none

module out_link_stop_model #(
    parameter int SLOT_CYCLES = 5,
    parameter int LOAD_PHASE = 2,
    parameter int TAIL_CYCLES = 2      // clk125 cycles from a load to the next word at the pins
) (
    input  wire  clk125,               // free running; gated here as ECLKSYNCB and CLKDIVF do
    input  wire  clk_sys,
    input  wire  clock_alive,          // 0 when clk125 stops with the slot clock
    input  wire  pll_reset,
    input  wire  eclk_stop,
    input  wire  clkdiv_reset,
    input  wire  hold_control_sys,
    input  wire  link_stop_sys,
    output logic link_quiet_sys,
    output logic clock_running,
    output logic lanes_low,            // no word is leaving the pins
    output logic answered,             // zeros loaded or link reset since link_stop_sys rose
    output int   words_cut,            // clock stops and resets with a word leaving the pins
    output int   words_frozen,         // the same with clk125 stopped by the slot clock
    output int   stops_whole           // clock stops with the lanes low
);

    // gate clk125 while it is low
    initial clock_running = 1'b0;
    always @(negedge clk125)
        clock_running <= clock_alive && !(pll_reset || eclk_stop || clkdiv_reset);

    wire link_clock = clk125 && clock_running;

    // link side: stop and reset through two flip-flops, load at the word boundary
    logic [1:0] stop_stages = 2'b11;
    logic [1:0] hold_stages = 2'b11;
    logic       quiet = 1'b1;
    int         quiet_age = TAIL_CYCLES;
    int         phase;
    int         answers = 0;
    int         resets_cut = 0;
    int         frozen_cleared = 0;
    logic       reset_before = 1'b1;

    initial phase = $urandom_range(0, SLOT_CYCLES - 1);

    assign lanes_low = quiet && quiet_age >= TAIL_CYCLES;

    always @(posedge link_clock) begin
        stop_stages <= {stop_stages[0], link_stop_sys};
        hold_stages <= {hold_stages[0], hold_control_sys};
        phase <= (phase == SLOT_CYCLES - 1) ? 0 : phase + 1;
        reset_before <= hold_stages[1];
        if (hold_stages[1] || (phase == LOAD_PHASE && stop_stages[1])) begin
            // count a reset that cuts a word, but not one that clears a word frozen by a dead clk125
            if (hold_stages[1] && !reset_before && !lanes_low) begin
                if (words_frozen != frozen_cleared) begin
                    frozen_cleared = words_frozen;
                end else begin
                    resets_cut++;
                    $display("out_link_stop_model: link reset with a word leaving the pins at %0t", $time);
                end
            end
            quiet <= 1'b1;
            quiet_age <= quiet ? quiet_age + 1 : 0;
            answers++;
        end else if (phase == LOAD_PHASE) begin
            quiet <= 1'b0;
            quiet_age <= 0;
        end else if (quiet) begin
            quiet_age <= quiet_age + 1;
        end
    end

    // count every clock stop against the lanes
    logic running_before = 1'b0;
    int   stops_cut = 0;

    assign words_cut = stops_cut + resets_cut;

    initial begin
        words_frozen = 0;
        stops_whole = 0;
    end

    always @(posedge clk125) begin
        if (running_before && !clock_running) begin
            if (lanes_low) begin
                stops_whole++;
            end else if (clock_alive) begin
                stops_cut++;
                $display("out_link_stop_model: clock stopped with a word leaving the pins at %0t", $time);
            end else begin
                words_frozen++;
            end
        end
        running_before <= clock_running;
    end

    // quiet flag back into clk_sys, and the answer to the last request
    logic [1:0] quiet_stages = 2'b11;
    logic       stop_before = 1'b1;
    int         answers_at_request = 0;

    assign link_quiet_sys = quiet_stages[1];
    assign answered = answers != answers_at_request;

    always @(posedge clk_sys) begin
        quiet_stages <= {quiet_stages[0], quiet};
        stop_before <= link_stop_sys;
        if (link_stop_sys && !stop_before) answers_at_request <= answers;
    end

endmodule

`default_nettype wire
