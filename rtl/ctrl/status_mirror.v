// Status mirror
`default_nettype none

module status_mirror #(
    parameter integer WORDS = 25
) (
    input  wire                clk_sys,
    input  wire                clk125,
    input  wire                freeze,           // clk_sys: keep the copy, no new handshake
    input  wire [WORDS*32-1:0] words_clk125,     // counters
    output reg  [WORDS*32-1:0] words_sys         // copy taken in one clk125 cycle
);

    // Power-up values. Nothing here is reset, so a reset on one side never looks like a
    // request or an answer to the other, and the copy keeps its last words.
    reg                  request_toggle;
    reg                  ack_toggle;
    reg [WORDS*32-1:0]   held_words;
    initial begin
        request_toggle = 1'b0;
        ack_toggle = 1'b0;
        held_words = {WORDS*32{1'b0}};
        words_sys = {WORDS*32{1'b0}};
    end

    // Take every word at once in clk125
    wire request_seen;
    sync_level #(.STAGES(2)) request_to_clk125 (
        .clk(clk125),
        .data_in(request_toggle),
        .data_out(request_seen)
    );

    always @(posedge clk125) begin
        if (request_seen != ack_toggle) begin
            held_words <= words_clk125;
            ack_toggle <= request_seen;
        end
    end

    // Copy them into clk_sys and ask again. A freeze holds the answer that has arrived until
    // it ends, so the words read while it lasts all come from one copy.
    wire ack_seen;
    sync_level #(.STAGES(2)) ack_to_sys (
        .clk(clk_sys),
        .data_in(ack_toggle),
        .data_out(ack_seen)
    );

    always @(posedge clk_sys) begin
        if (ack_seen == request_toggle && !freeze) begin
            words_sys <= held_words;
            request_toggle <= !request_toggle;
        end
    end

endmodule

`default_nettype wire
