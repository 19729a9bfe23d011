`default_nettype none
// Engine activation table
//
// Function: 2048 x 9 activation table, two pages of 1024 signed 9-bit
//   entries (address 1024*page + addr + 512). Inferred as a simple dual-port
//   RAM so that synthesis maps it to one DP16KD.
// Clocks: write on clk_sys, read on clk100.
// Latency: read data one clk100 cycle after the address.
// Throughput: one entry per clk100 cycle.
// Specification, sections 4.7, 4.8 and 8.3.
module activation_table #(
    parameter INIT_FILE = "rtl/gen/fit_act1.mem"
) (
    // table write port (clk_sys)
    input  wire        clk_sys,
    input  wire        write_sys,          // write one entry
    input  wire [10:0] write_address_sys,  // 1024*page + addr + 512
    input  wire [8:0]  write_data_sys,     // signed 9-bit entry

    // engine read port (clk100)
    input  wire        clk100,
    input  wire [10:0] read_address,       // 1024*page + addr + 512
    output reg  [8:0]  read_data           // signed 9-bit entry
);

    localparam ENTRIES = 2048;
    localparam ENTRY_BITS = 9;

    reg [ENTRY_BITS-1:0] memory [0:ENTRIES-1];

    initial $readmemh(INIT_FILE, memory);

    always @(posedge clk_sys)
        if (write_sys)
            memory[write_address_sys] <= write_data_sys;

    always @(posedge clk100)
        read_data <= memory[read_address];

endmodule
`default_nettype wire
