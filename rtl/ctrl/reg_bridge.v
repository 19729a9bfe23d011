// Register bridge
`default_nettype none

module reg_bridge #(
    parameter integer ADDRESS_BITS = 10         // word address bits
) (
    // clk_sys side
    input  wire                    clk_sys,
    input  wire                    reset_sys,
    input  wire                    hold_sys,            // sequencer holds the unit
    input  wire                    request,
    input  wire                    write,
    input  wire [ADDRESS_BITS-1:0] address,
    input  wire [31:0]             write_data,
    output reg                     answer,
    output reg  [31:0]             read_data,
    output reg  [1:0]              answer_status,       // 0 ok, 1 clock absent, 2 refused
    output reg                     reset_request_sys,   // unit reset requested
    output wire                    in_reset_sys,        // unit seen in reset
    output wire                    held_sys,            // reset requested and seen

    // unit side
    input  wire                    clk_unit,
    output wire                    unit_reset,
    output wire                    access,              // one cycle per performed request
    output wire                    access_write,
    output wire [ADDRESS_BITS-1:0] access_address,
    output wire [31:0]             access_data,
    input  wire [31:0]             access_read_data,
    input  wire                    access_refused
);

    localparam [1:0] STATUS_OK = 2'd0;
    localparam [1:0] STATUS_ABSENT = 2'd1;
    localparam [1:0] STATUS_REFUSED = 2'd2;

    localparam [1:0] ACK_PERFORMED = 2'd0;
    localparam [1:0] ACK_REFUSED = 2'd2;
    localparam [1:0] ACK_ABSORBED = 2'd3;

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_START = 2'd1;
    localparam [1:0] STATE_WAIT = 2'd2;

    // Request bus, held while a toggle is in flight
    reg                    request_toggle;
    reg [1:0]              request_id;
    reg                    request_write;
    reg [ADDRESS_BITS-1:0] request_address;
    reg [31:0]             request_data;

    // Acknowledge bus, held until the next acknowledge
    reg        ack_toggle;
    reg [1:0]  ack_id;
    reg [1:0]  ack_status;
    reg [31:0] ack_data;

    // Power-up values. The toggles and buses have no reset, because a clk_sys reset that
    // cleared the request toggle would look like a new request to a running unit.
    initial begin
        request_toggle = 1'b0;
        request_id = 2'd0;
        request_write = 1'b0;
        request_address = {ADDRESS_BITS{1'b0}};
        request_data = 32'd0;
        ack_toggle = 1'b0;
        ack_id = 2'd0;
        ack_status = ACK_ABSORBED;
        ack_data = 32'd0;
        reset_request_sys = 1'b1;
    end

    // Unit reset, one stage longer than the request path
    wire reset_unit;
    sync_level #(.STAGES(3), .INITIAL(1'b1)) reset_to_unit (
        .clk(clk_unit),
        .data_in(reset_request_sys),
        .data_out(reset_unit)
    );

    wire request_seen;
    sync_level #(.STAGES(2)) request_to_unit (
        .clk(clk_unit),
        .data_in(request_toggle),
        .data_out(request_seen)
    );

    // Answers back into clk_sys
    wire ack_seen;
    sync_level #(.STAGES(2)) ack_to_sys (
        .clk(clk_sys),
        .data_in(ack_toggle),
        .data_out(ack_seen)
    );

    sync_level #(.STAGES(2), .INITIAL(1'b1)) in_reset_to_sys (
        .clk(clk_sys),
        .data_in(reset_unit),
        .data_out(in_reset_sys)
    );

    // Perform or absorb in the unit
    wire request_new = (request_seen != ack_toggle);

    assign unit_reset = reset_unit;
    assign access = request_new && !reset_unit;
    assign access_write = request_write;
    assign access_address = request_address;
    assign access_data = request_data;

    always @(posedge clk_unit) begin
        if (request_new) begin
            ack_toggle <= request_seen;
            if (reset_unit) begin
                ack_status <= ACK_ABSORBED;
            end else begin
                ack_id <= request_id;
                ack_status <= access_refused ? ACK_REFUSED : ACK_PERFORMED;
                ack_data <= access_read_data;
            end
        end
    end

    // Four-phase unit reset
    wire idle_link = (ack_seen == request_toggle);
    assign held_sys = reset_request_sys && in_reset_sys;

    always @(posedge clk_sys) begin
        if (!reset_request_sys && hold_sys && !in_reset_sys)
            reset_request_sys <= 1'b1;
        else if (reset_request_sys && !hold_sys && in_reset_sys && idle_link)
            reset_request_sys <= 1'b0;
    end

    // Issue and answer. A request that arrives while the unit is held or seen in reset is
    // answered absent without being sent, so no request waits on a clock that has gone.
    reg [1:0]              state;
    reg                    pending_write;
    reg [ADDRESS_BITS-1:0] pending_address;
    reg [31:0]             pending_data;

    wire ack_current = (ack_status != ACK_ABSORBED) && (ack_id == request_id);

    always @(posedge clk_sys) begin
        answer <= 1'b0;
        if (reset_sys) begin
            state <= STATE_IDLE;
            read_data <= 32'd0;
            answer_status <= STATUS_OK;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (request) begin
                        pending_write <= write;
                        pending_address <= address;
                        pending_data <= write_data;
                        if (in_reset_sys || hold_sys) begin
                            answer <= 1'b1;
                            read_data <= 32'd0;
                            answer_status <= STATUS_ABSENT;
                        end else if (idle_link) begin
                            request_toggle <= !request_toggle;
                            request_id <= request_id + 1'b1;
                            request_write <= write;
                            request_address <= address;
                            request_data <= write_data;
                            state <= STATE_WAIT;
                        end else begin
                            state <= STATE_START;
                        end
                    end
                end
                STATE_START: begin
                    if (in_reset_sys || hold_sys) begin
                        answer <= 1'b1;
                        read_data <= 32'd0;
                        answer_status <= STATUS_ABSENT;
                        state <= STATE_IDLE;
                    end else if (idle_link) begin
                        request_toggle <= !request_toggle;
                        request_id <= request_id + 1'b1;
                        request_write <= pending_write;
                        request_address <= pending_address;
                        request_data <= pending_data;
                        state <= STATE_WAIT;
                    end
                end
                default: begin
                    if (idle_link) begin
                        answer <= 1'b1;
                        read_data <= ack_current ? ack_data : 32'd0;
                        answer_status <= !ack_current ? STATUS_ABSENT
                                         : (ack_status == ACK_REFUSED) ? STATUS_REFUSED : STATUS_OK;
                        state <= STATE_IDLE;
                    end else if (reset_request_sys && in_reset_sys) begin
                        answer <= 1'b1;
                        read_data <= 32'd0;
                        answer_status <= STATUS_ABSENT;
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
