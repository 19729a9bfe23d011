// UDP register protocol engine
`default_nettype none

module eth_register_engine (
    input  wire        clk_sys,
    input  wire        reset_sys,

    // oldest request in the queue
    input  wire        request_waiting,
    input  wire [15:0] request_seq,
    input  wire [7:0]  request_count,
    input  wire [7:0]  request_op,
    input  wire [47:0] request_mac,
    input  wire [31:0] request_ip,
    input  wire [15:0] request_port,
    output reg  [7:0]  request_read_address,
    input  wire [31:0] request_read_data,
    output reg         request_release,

    // source table
    output reg         check,
    input  wire        verdict,
    input  wire        verdict_resend,
    input  wire        verdict_execute,
    input  wire [2:0]  verdict_status,
    input  wire [15:0] verdict_expected,
    output reg         reply_stored,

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
    output wire [31:0] reply_read_data,

    // event destination {set, mac, ip, port}, execution in progress, refusals
    output reg  [96:0] event_destination,
    output reg         request_active,
    output reg         count_refused
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] TAKE = 3'd1;
    localparam [2:0] FETCH = 3'd2;
    localparam [2:0] ANSWER = 3'd3;
    localparam [2:0] RECORD = 3'd4;
    localparam [2:0] FINISH = 3'd5;
    localparam [2:0] SHORT = 3'd6;
    localparam [2:0] SEND = 3'd7;

    localparam [31:0] EVENT_DESTINATION_ADDRESS = 32'h00000028;
    localparam [8:0]  SHORT_WORDS = 9'h1FE;

    // Reply buffer, read only while no entry is written. The stored reply takes at most 361
    // words, and a short reply is written to the last two words, so it leaves the stored one whole.
    reg        reply_write;
    reg [8:0]  reply_write_address;
    reg [31:0] reply_write_data;
    reg        reply_short;

    wire [8:0] reply_memory_address = reply_short ? {SHORT_WORDS[8:1], reply_read_address[0]}
                                                  : reply_read_address;

    // Read through the block's output register, because the block RAM's own clock-to-out left
    // 3.7 ns of a clk_sys cycle for the route to the transmitter; the latency stays two cycles
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] reply_read_word;
    /* verilator lint_on UNUSEDSIGNAL */
    prim_dp16kd_wide reply_memory (
        .clock(clk_sys),
        .write_enable(reply_write),
        .write_address(reply_write_address),
        .write_data({4'd0, reply_write_data}),
        .read_enable(1'b1),
        .read_address(reply_memory_address),
        .read_data(reply_read_word)
    );
    assign reply_read_data = reply_read_word[31:0];

    reg [2:0]  state;
    reg [2:0]  step;
    reg [7:0]  entry;
    reg [7:0]  performed;
    reg [31:0] entry_address;
    reg [31:0] entry_data;
    reg [31:0] base_address;
    reg [1:0]  entry_status;
    reg        burst;
    reg        executed;
    reg [10:0] stored_bytes;

    wire [7:0]  entry_next = entry + 1'b1;
    reg         entries_done;
    wire [31:0] burst_address = base_address + {22'd0, entry, 2'b00};

    // Flag the last entry ahead of its answer
    always @(posedge clk_sys)
        entries_done <= (entry_next == request_count);

    // Flag a write of EVENT_DESTINATION. The register block answers a cycle after the request
    // at the earliest, so the flag is current for every answer.
    reg destination_access;
    always @(posedge clk_sys)
        destination_access <= bus_write && (bus_address == EVENT_DESTINATION_ADDRESS);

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
            executed <= 1'b0;
            stored_bytes <= 11'd0;
            request_read_address <= 8'd0;
            request_release <= 1'b0;
            check <= 1'b0;
            reply_stored <= 1'b0;
            bus_request <= 1'b0;
            bus_write <= 1'b0;
            bus_address <= 32'd0;
            bus_write_data <= 32'd0;
            reply_pending <= 1'b0;
            reply_bytes <= 11'd0;
            reply_write <= 1'b0;
            reply_write_address <= 9'd0;
            reply_write_data <= 32'd0;
            reply_short <= 1'b0;
            event_destination <= 97'd0;
            request_active <= 1'b0;
            count_refused <= 1'b0;
        end else begin
            bus_request <= 1'b0;
            reply_write <= 1'b0;
            request_release <= 1'b0;
            check <= 1'b0;
            reply_stored <= 1'b0;
            count_refused <= 1'b0;

            case (state)
                // Wait for a request, and for the queue to count the slot just given back
                IDLE: begin
                    entry <= 8'd0;
                    performed <= 8'd0;
                    step <= 3'd0;
                    if (request_waiting && !request_release)
                        state <= TAKE;
                end

                // Check the oldest request against the source table, once its header is read
                TAKE: begin
                    burst <= (request_op == 8'd3);
                    if (step == 3'd0) begin
                        step <= 3'd1;
                        check <= 1'b1;
                    end
                    if (verdict) begin
                        step <= 3'd0;
                        if (verdict_resend) begin
                            reply_short <= 1'b0;
                            reply_bytes <= stored_bytes;
                            state <= SEND;
                        end else if (verdict_execute) begin
                            executed <= 1'b1;
                            reply_short <= 1'b0;
                            reply_write <= 1'b1;
                            reply_write_address <= 9'd0;
                            reply_write_data <= {request_seq, request_count, request_op | 8'h80};
                            reply_bytes <= burst ? 11'd16
                                           : 11'd4 + {1'b0, request_count, 2'b00} + {request_count, 3'b000};
                            stored_bytes <= burst ? 11'd16
                                            : 11'd4 + {1'b0, request_count, 2'b00} + {request_count, 3'b000};
                            state <= FETCH;
                        end else begin
                            count_refused <= 1'b1;
                            reply_short <= 1'b1;
                            reply_write <= 1'b1;
                            reply_write_address <= SHORT_WORDS + 1'b1;
                            reply_write_data <= {13'd0, verdict_status, verdict_expected};
                            reply_bytes <= 11'd8;
                            state <= SHORT;
                        end
                    end
                end

                // Read the entry's address and data words, then issue the access
                FETCH: begin
                    step <= step + 1'b1;
                    case (step)
                        3'd0: request_read_address <= burst ? 8'd0 : {entry[6:0], 1'b0};
                        3'd1: request_read_address <= burst ? entry_next : {entry[6:0], 1'b1};
                        3'd4: begin
                            entry_address <= request_read_data;
                            if (entry == 8'd0)
                                base_address <= request_read_data;
                        end
                        3'd5: begin
                            entry_data <= request_read_data;
                            bus_request <= 1'b1;
                            bus_write <= burst || (request_op == 8'd2);
                            bus_address <= burst ? burst_address : entry_address;
                            bus_write_data <= request_read_data;
                            request_active <= 1'b1;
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
                        // Test the last answer here, not in a continuous assignment: Verilator
                        // 5.046 did not update such a net after a bench process drove bus_status.
                        if (entries_done || (burst && bus_status != 2'd0))
                            request_active <= 1'b0;
                        if (destination_access && bus_status == 2'd0)
                            event_destination <= bus_write_data[0] ? {1'b1, request_mac, request_ip, request_port}
                                                                   : 97'd0;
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
                            state <= FINISH;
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

                // Finish a burst reply
                FINISH: begin
                    step <= step + 1'b1;
                    reply_write <= 1'b1;
                    reply_write_address <= reply_write_address + 1'b1;
                    if (step == 3'd0) begin
                        reply_write_data <= {24'd0, performed};
                    end else begin
                        reply_write_data <= {30'd0, entry_status};
                        state <= SEND;
                    end
                end

                // Write the first word of a short reply
                SHORT: begin
                    reply_write <= 1'b1;
                    reply_write_address <= SHORT_WORDS;
                    reply_write_data <= {request_seq, 8'h00, request_op | 8'h80};
                    state <= SEND;
                end

                // Hand the reply to the transmitter, then give the slot back
                default: begin
                    reply_pending <= 1'b1;
                    if (reply_done) begin
                        state <= IDLE;
                        reply_pending <= 1'b0;
                        request_release <= 1'b1;
                        reply_stored <= executed;
                        executed <= 1'b0;
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
