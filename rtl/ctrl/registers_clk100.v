// Engine-clock register file
`default_nettype none

module registers_clk100 (
    input  wire        clk100,
    input  wire        reset,                 // the bridge's unit reset
    input  wire        slot_start100,
    input  wire [3:0]  fit_valid,             // per quadrant, held for a slot
    input  wire [15:0] phase_error_count,

    // bridge access
    input  wire        access_write,
    input  wire [9:0]  access_address,        // byte address bits 11..2
    output reg  [31:0] access_read_data,
    output reg         access_refused
);

    localparam [9:0] WORD_PHASE_ERRORS = 10'h140;
    localparam [9:0] WORD_FIT_COUNT = 10'h141;

    reg [15:0] fit_count;
    initial fit_count = 16'd0;

    // Count started candidates, saturating
    wire [2:0] started = {2'd0, fit_valid[0]} + {2'd0, fit_valid[1]}
                         + {2'd0, fit_valid[2]} + {2'd0, fit_valid[3]};
    wire [16:0] fit_sum = {1'b0, fit_count} + {14'd0, started};

    always @(posedge clk100) begin
        if (reset)
            fit_count <= 16'd0;
        else if (slot_start100)
            fit_count <= fit_sum[16] ? 16'hFFFF : fit_sum[15:0];
    end

    // Read only
    always @(*) begin
        access_read_data = 32'd0;
        access_refused = access_write;
        case (access_address)
            WORD_PHASE_ERRORS: access_read_data = {16'd0, phase_error_count};
            WORD_FIT_COUNT: access_read_data = {16'd0, fit_count};
            default: access_refused = 1'b1;
        endcase
    end

endmodule

`default_nettype wire
