// Register request queue
`default_nettype none

module eth_request_queue (
    input  wire         clk_sys,
    input  wire         reset_sys,

    // parser side
    output wire         slot_free,
    input  wire         write,
    input  wire [7:0]   write_address,
    input  wire [31:0]  write_data,
    input  wire         commit,
    input  wire [15:0]  commit_seq,
    input  wire [7:0]   commit_count,
    input  wire [7:0]   commit_op,
    input  wire [47:0]  commit_mac,
    input  wire [31:0]  commit_ip,
    input  wire [15:0]  commit_port,

    // engine side, the oldest request
    output wire         waiting,
    output wire [15:0]  request_seq,
    output wire [7:0]   request_count,
    output wire [7:0]   request_op,
    output wire [47:0]  request_mac,
    output wire [31:0]  request_ip,
    output wire [15:0]  request_port,
    input  wire [7:0]   read_address,
    output reg  [31:0]  read_data,
    input  wire         release_slot
);

    // Four slots of 256 words, used in turn. The parser writes only the slot after the held
    // ones and the engine reads only the oldest held slot, so the ports never meet.
    (* no_rw_check *)
    reg [31:0]  memory [0:1023];
    reg [127:0] headers [0:3];
    reg [31:0]  read_word;
    reg [31:0]  read_near;
    reg [127:0] header;

    reg [1:0] write_slot;
    reg [1:0] read_slot;
    reg [2:0] held;

    always @(posedge clk_sys) begin
        if (write)
            memory[{write_slot, write_address}] <= write_data;
        read_word <= memory[{read_slot, read_address}];

        // Register the block's output once more, so that a register can sit by the block; the
        // read crossed the die from the block RAM's own output in closure round 10 (8.98 ns)
        read_near <= read_word;
        read_data <= read_near;
    end

    always @(posedge clk_sys) begin
        if (commit)
            headers[write_slot] <= {commit_seq, commit_count, commit_op, commit_mac, commit_ip, commit_port};
        header <= headers[read_slot];
    end

    // Count the held slots, the one being served included
    always @(posedge clk_sys) begin
        if (reset_sys) begin
            write_slot <= 2'd0;
            read_slot <= 2'd0;
            held <= 3'd0;
        end else begin
            if (commit)
                write_slot <= write_slot + 1'b1;
            if (release_slot)
                read_slot <= read_slot + 1'b1;
            held <= held + {2'd0, commit} - {2'd0, release_slot};
        end
    end

    assign slot_free = !held[2];
    assign waiting = (held != 3'd0);
    assign {request_seq, request_count, request_op, request_mac, request_ip, request_port} = header;

endmodule

`default_nettype wire
