// Segment store copy
`default_nettype none

module seg_window_store #(
    parameter integer DATA_WIDTH = 18,
    parameter integer ADDRESS_WIDTH = 10
) (
    input  wire                     clk125,

    // port A: record writes, flush and scrubber
    input  wire [ADDRESS_WIDTH-1:0] a_address,
    input  wire                     a_write,
    input  wire [DATA_WIDTH-1:0]    a_write_data,
    output reg  [DATA_WIDTH-1:0]    a_read_data,

    // port B: lookups of one quadrant
    input  wire                     b_enable,
    input  wire [ADDRESS_WIDTH-1:0] b_address,
    output reg  [DATA_WIDTH-1:0]    b_read_data
);

    localparam integer DEPTH = 1 << ADDRESS_WIDTH;

    // A lookup that meets a port A write on the same address is answered by the receiver from
    // the window's registered write, so the block RAM's collision result is never used. The
    // read data leaves the block with no logic after it.
    (* no_rw_check *)
    reg [DATA_WIDTH-1:0] memory [0:DEPTH-1];

    // empty after configuration
    integer index;
    initial begin
        for (index = 0; index < DEPTH; index = index + 1)
            memory[index] = {DATA_WIDTH{1'b0}};
    end

    // port A, reads only in cycles without a write
    always @(posedge clk125) begin
        if (a_write)
            memory[a_address] <= a_write_data;
        else
            a_read_data <= memory[a_address];
    end

    // port B
    always @(posedge clk125) begin
        if (b_enable)
            b_read_data <= memory[b_address];
    end

endmodule

`default_nettype wire
