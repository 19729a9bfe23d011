// Segment store copy
`default_nettype none

// Each copy registers port A beside its block RAM, so the window's one write schedule reaches the
// four copies through a route with no logic, wherever the placer puts them. The module keeps its
// own hierarchy until the final flatten, so that synthesis does not merge the four copies' port
// A registers into one.
(* keep_hierarchy *)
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

    // port A one cycle after the window's schedule
    reg [ADDRESS_WIDTH-1:0] a_address_q;
    reg                     a_write_q;
    reg [DATA_WIDTH-1:0]    a_write_data_q;
    reg [DATA_WIDTH-1:0]    a_read_raw;

    always @(posedge clk125) begin
        a_address_q <= a_address;
        a_write_q <= a_write;
        a_write_data_q <= a_write_data;
    end

    // reads only in cycles without a write, read data registered beside the block
    always @(posedge clk125) begin
        if (a_write_q)
            memory[a_address_q] <= a_write_data_q;
        else
            a_read_raw <= memory[a_address_q];
    end

    always @(posedge clk125)
        a_read_data <= a_read_raw;

    // port B
    always @(posedge clk125) begin
        if (b_enable)
            b_read_data <= memory[b_address];
    end

endmodule

`default_nettype wire
