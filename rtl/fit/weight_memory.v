`default_nettype none
// Engine weight memory
//
// Function: 512 x 36 weight block of a network engine, four signed 9-bit
//   weights per word (lane j in bits 9j+8..9j). Written one lane at a time
//   from the table windows, read one whole word per cycle. Inferred as a
//   simple dual-port RAM so that synthesis maps it to one PDPW16KD.
// Clocks: write on clk_sys, read on clk100 (no logic crosses; the idle page
//   is written while the engines read the other page).
// Latency: read data one clk100 cycle after the address.
// Throughput: one 36-bit word per clk100 cycle.
// Specification, sections 4.7, 4.8 and 8.3.
module weight_memory #(
    parameter INIT_FILE = "rtl/gen/fit_w0.mem"
) (
    // table write port (clk_sys)
    input  wire        clk_sys,
    input  wire        write_sys,          // write one lane
    input  wire [8:0]  write_address_sys,  // 256*page + row
    input  wire [1:0]  write_lane_sys,     // lane within the word
    input  wire [8:0]  write_data_sys,     // signed 9-bit weight

    // engine read port (clk100)
    input  wire        clk100,
    input  wire [8:0]  read_address,       // 256*page + row
    output reg  [35:0] read_data           // lane j in bits 9j+8..9j
);

    localparam WORDS = 512;
    localparam LANES = 4;
    localparam LANE_BITS = 9;

    reg [LANES*LANE_BITS-1:0] memory [0:WORDS-1];

    initial $readmemh(INIT_FILE, memory);

    // write one lane
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_write
            always @(posedge clk_sys)
                if (write_sys && write_lane_sys == lane)
                    memory[write_address_sys][lane*LANE_BITS +: LANE_BITS] <= write_data_sys;
        end
    endgenerate

    // read one word
    always @(posedge clk100)
        read_data <= memory[read_address];

endmodule
`default_nettype wire
