// Lookup return stage
`default_nettype none

// Every quadrant registers the same window write, so the module keeps its own hierarchy until
// the final flatten. Synthesis would otherwise merge the four copies into one register that
// drives all quadrants across the die. For the same reason each copy keeps its own register of
// the value the receiver compares the entry with. The id of the window's write is compared
// where it arrives, so that the receiver selects the forwarded entry from one register.
(* keep_hierarchy *)
module lookup_entry #(
    parameter integer ID_WIDTH = 9,
    parameter integer DATA_WIDTH = 18,
    parameter integer REFERENCE_WIDTH = 1
) (
    input  wire                       clk125,

    // request of this cycle
    input  wire [ID_WIDTH-1:0]        request_id,

    // from the window, one cycle after the request
    input  wire [DATA_WIDTH-1:0]      memory_data,     // block RAM read port, unregistered
    input  wire                       write_strobe,    // port A write of the request cycle
    input  wire [ID_WIDTH-1:0]        write_id,
    input  wire [DATA_WIDTH-1:0]      write_data,

    // compare value of the receiver, loaded when reference_load is set
    input  wire                       reference_load,
    input  wire [REFERENCE_WIDTH-1:0] reference_next,
    output reg  [REFERENCE_WIDTH-1:0] reference,

    // two cycles after the request: the entry is write_entry when write_hit is set, else
    // memory_entry
    output reg  [DATA_WIDTH-1:0]      memory_entry,
    output reg                        write_hit,
    output reg  [DATA_WIDTH-1:0]      write_entry
);

    reg [ID_WIDTH-1:0] requested_id;

    // register on arrival, the write with its id compared
    always @(posedge clk125) begin
        requested_id <= request_id;
        memory_entry <= memory_data;
        write_hit <= write_strobe && write_id == requested_id;
        write_entry <= write_data;
    end

    always @(posedge clk125)
        if (reference_load)
            reference <= reference_next;

endmodule

`default_nettype wire
