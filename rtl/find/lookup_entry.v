// Lookup return stage
`default_nettype none

module lookup_entry #(
    parameter integer ID_WIDTH = 9,
    parameter integer DATA_WIDTH = 18
) (
    input  wire                  clk125,

    // request of this cycle
    input  wire [ID_WIDTH-1:0]   request_id,

    // from the window, one cycle after the request
    input  wire [DATA_WIDTH-1:0] memory_data,     // block RAM read port, unregistered
    input  wire                  write_strobe,    // port A write of the request cycle
    input  wire [ID_WIDTH-1:0]   write_id,
    input  wire [DATA_WIDTH-1:0] write_data,

    // two cycles after the request: the entry is write_entry when hit is set, else memory_entry
    output wire [DATA_WIDTH-1:0] entry,
    output wire [DATA_WIDTH-1:0] memory_entry,
    output wire [DATA_WIDTH-1:0] write_entry,
    output wire                  hit
);

    reg [ID_WIDTH-1:0]   requested_id;
    reg [ID_WIDTH-1:0]   arrived_id;
    reg [DATA_WIDTH-1:0] memory_arrived;
    reg                  write_arrived;
    reg [ID_WIDTH-1:0]   write_id_arrived;
    reg [DATA_WIDTH-1:0] write_data_arrived;

    // register everything on arrival
    always @(posedge clk125) begin
        requested_id <= request_id;
        arrived_id <= requested_id;
        memory_arrived <= memory_data;
        write_arrived <= write_strobe;
        write_id_arrived <= write_id;
        write_data_arrived <= write_data;
    end

    // forward a write that met the read; receivers on a tight path evaluate both entries and
    // select with hit at the end
    assign hit = write_arrived && write_id_arrived == arrived_id;
    assign memory_entry = memory_arrived;
    assign write_entry = write_data_arrived;
    assign entry = hit ? write_entry : memory_entry;

endmodule

`default_nettype wire
