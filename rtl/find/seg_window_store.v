// Segment store copy
//
// One quadrant's copy of a superlayer's segment store (Specification, section 4.2).
// Clock: clk125. Port A writes and reads (scrubber) with read data one cycle later; port B
// serves one lookup per cycle with data one cycle later. Throughput: one access per port per
// cycle. Inferred as one DP16KD in 1024 x 18 mode.
`default_nettype none

module seg_window_store #(
    parameter integer DATA_WIDTH = 18,
    parameter integer ADDRESS_WIDTH = 10
) (
    input  wire                     clk125,
    input  wire                     rst125,

    // port A: record writes, flush and scrubber
    input  wire [ADDRESS_WIDTH-1:0] a_address,
    input  wire                     a_write,
    input  wire [DATA_WIDTH-1:0]    a_write_data,
    output reg  [DATA_WIDTH-1:0]    a_read_data,     // entry at a_address of the previous cycle without write

    // port B: lookups of one quadrant
    input  wire                     b_enable,
    input  wire [ADDRESS_WIDTH-1:0] b_address,
    output wire [DATA_WIDTH-1:0]    b_read_data      // zero when the previous cycle had no lookup
);

    localparam integer DEPTH = 1 << ADDRESS_WIDTH;

    // A lookup that meets a write on the same address is answered by the forward path below,
    // so the block RAM's collision result is never used.
    (* no_rw_check *)
    reg [DATA_WIDTH-1:0] memory [0:DEPTH-1];
    reg [DATA_WIDTH-1:0] b_memory_data;
    reg [DATA_WIDTH-1:0] forward_data;
    reg                  forward;
    reg                  b_valid;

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
            b_memory_data <= memory[b_address];
    end

    // The block RAM gives no defined result for a read that meets a write of the other port on
    // the same address, so the written word is forwarded instead (lookup visibility). The
    // address compare is made on registered copies, in parallel with the block RAM read, to
    // keep it off the lookup address path.
    reg [ADDRESS_WIDTH-1:0] a_address_q;
    reg [ADDRESS_WIDTH-1:0] b_address_q;
    reg                     a_write_q;

    always @(posedge clk125) begin
        if (rst125) begin
            b_valid   <= 1'b0;
            a_write_q <= 1'b0;
        end else begin
            b_valid   <= b_enable;
            a_write_q <= a_write;
        end
        a_address_q  <= a_address;
        b_address_q  <= b_address;
        forward_data <= a_write_data;
    end

    always @* forward = a_write_q && (a_address_q == b_address_q);

    assign b_read_data = !b_valid ? {DATA_WIDTH{1'b0}} :
                         forward  ? forward_data : b_memory_data;

endmodule

`default_nettype wire
