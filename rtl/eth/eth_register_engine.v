// UDP register protocol engine
`default_nettype none

module eth_register_engine (
    input  wire        clk_sys,
    input  wire        reset_sys,

    // requests from the parser
    input  wire        request_start,
    input  wire        request_resend,
    input  wire [15:0] request_seq,
    input  wire [7:0]  request_count,
    input  wire [7:0]  request_op,
    output reg  [8:0]  request_read_address,
    input  wire [31:0] request_read_data,
    output reg         engine_busy,
    output reg         engine_reply_stored,

    // register bus master
    output reg         bus_request,
    output reg         bus_write,
    output reg  [31:0] bus_address,
    output reg  [31:0] bus_write_data,
    input  wire        bus_answer,
    input  wire [31:0] bus_read_data,
    input  wire [1:0]  bus_status,

    // reply to the transmitter
    output reg         reply_pending,
    output reg  [10:0] reply_bytes,
    input  wire        reply_done,
    input  wire [8:0]  reply_read_address,
    output reg  [31:0] reply_read_data
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] FETCH = 3'd1;
    localparam [2:0] ANSWER = 3'd2;
    localparam [2:0] RECORD = 3'd3;
    localparam [2:0] SEND = 3'd4;

    // Reply buffer, read only while no entry is written
    (* no_rw_check *)
    reg [31:0] reply_memory [0:511];
    reg [31:0] reply_read_word;
    reg        reply_write;
    reg [8:0]  reply_write_address;
    reg [31:0] reply_write_data;

    always @(posedge clk_sys) begin
        if (reply_write)
            reply_memory[reply_write_address] <= reply_write_data;
        reply_read_word <= reply_memory[reply_read_address];
        reply_read_data <= reply_read_word;
    end

    reg [2:0]  state;
    reg [2:0]  step;
    reg [7:0]  entry;
    reg [7:0]  performed;
    reg [31:0] entry_address;
    reg [31:0] entry_data;
    reg [31:0] base_address;
    reg [1:0]  entry_status;
    reg        burst;

    wire [7:0]  entry_next = entry + 1'b1;
    reg         entries_done;
    wire [31:0] burst_address = base_address + {22'd0, entry, 2'b00};

    // Flag the last entry ahead of its answer
    always @(posedge clk_sys)
        entries_done <= (entry_next == request_count);

    always @(posedge clk_sys) begin
        if (reset_sys) begin
            state <= IDLE;
            step <= 3'd0;
            entry <= 8'd0;
            performed <= 8'd0;
            entry_address <= 32'd0;
            entry_data <= 32'd0;
            base_address <= 32'd0;
            entry_status <= 2'd0;
            burst <= 1'b0;
            request_read_address <= 9'd0;
            engine_busy <= 1'b0;
            engine_reply_stored <= 1'b0;
            bus_request <= 1'b0;
            bus_write <= 1'b0;
            bus_address <= 32'd0;
            bus_write_data <= 32'd0;
            reply_pending <= 1'b0;
            reply_bytes <= 11'd0;
            reply_write <= 1'b0;
            reply_write_address <= 9'd0;
            reply_write_data <= 32'd0;
        end else begin
            bus_request <= 1'b0;
            reply_write <= 1'b0;

            case (state)
                IDLE: begin
                    entry <= 8'd0;
                    performed <= 8'd0;
                    step <= 3'd0;
                    burst <= (request_op == 8'd3);
                    if (request_resend) begin
                        state <= SEND;
                        engine_busy <= 1'b1;
                        reply_pending <= 1'b1;
                    end else if (request_start) begin
                        state <= FETCH;
                        engine_busy <= 1'b1;
                        engine_reply_stored <= 1'b0;
                        reply_write <= 1'b1;
                        reply_write_address <= 9'd0;
                        reply_write_data <= {request_seq, request_count, request_op | 8'h80};
                        reply_bytes <= (request_op == 8'd3) ? 11'd16
                                       : 11'd4 + {1'b0, request_count, 2'b00} + {request_count, 3'b000};
                    end
                end

                // Read the entry's address and data words, then issue the access
                FETCH: begin
                    step <= step + 1'b1;
                    case (step)
                        3'd0: request_read_address <= burst ? 9'd0 : {entry, 1'b0};
                        3'd1: request_read_address <= burst ? {1'b0, entry_next} : {entry, 1'b1};
                        3'd3: begin
                            entry_address <= request_read_data;
                            if (entry == 8'd0)
                                base_address <= request_read_data;
                        end
                        3'd4: begin
                            entry_data <= request_read_data;
                            bus_request <= 1'b1;
                            bus_write <= burst || (request_op == 8'd2);
                            bus_address <= burst ? burst_address : entry_address;
                            bus_write_data <= request_read_data;
                            state <= ANSWER;
                        end
                        default: ;
                    endcase
                end

                // Wait for the answer, however late
                ANSWER: begin
                    step <= 3'd0;
                    if (bus_answer) begin
                        state <= RECORD;
                        entry_status <= bus_status;
                        if (!bus_write)
                            entry_data <= bus_read_data;
                    end
                end

                // Write the reply entry
                RECORD: begin
                    step <= step + 1'b1;
                    if (burst) begin
                        if (entry_status == 2'd0)
                            performed <= performed + 1'b1;
                        if (entry_status == 2'd0 && !entries_done) begin
                            entry <= entry_next;
                            step <= 3'd0;
                            state <= FETCH;
                        end else begin
                            // burst ends: write address, words performed, status
                            step <= 3'd0;
                            state <= SEND;
                            reply_write <= 1'b1;
                            reply_write_address <= 9'd1;
                            reply_write_data <= base_address;
                        end
                    end else begin
                        reply_write <= 1'b1;
                        case (step)
                            3'd0: begin
                                reply_write_address <= {entry, 1'b0} + {1'b0, entry} + 9'd1;
                                reply_write_data <= entry_address;
                            end
                            3'd1: begin
                                reply_write_address <= reply_write_address + 1'b1;
                                reply_write_data <= entry_data;
                            end
                            default: begin
                                reply_write_address <= reply_write_address + 1'b1;
                                reply_write_data <= {30'd0, entry_status};
                                step <= 3'd0;
                                entry <= entry_next;
                                state <= entries_done ? SEND : FETCH;
                            end
                        endcase
                    end
                end

                // Finish a burst reply, then hand the reply to the transmitter
                default: begin
                    if (burst && !engine_reply_stored && step != 3'd3) begin
                        step <= step + 1'b1;
                        reply_write <= (step != 3'd2);
                        reply_write_address <= reply_write_address + 1'b1;
                        reply_write_data <= (step == 3'd0) ? {24'd0, performed} : {30'd0, entry_status};
                    end else begin
                        reply_pending <= 1'b1;
                    end
                    if (reply_done) begin
                        state <= IDLE;
                        reply_pending <= 1'b0;
                        engine_busy <= 1'b0;
                        engine_reply_stored <= 1'b1;
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
