// Register request source table
`default_nettype none

module eth_source_table (
    input  wire        clk_sys,
    input  wire        reset_sys,

    // request the engine takes, held from check to verdict
    input  wire        check,
    input  wire [31:0] check_ip,
    input  wire [15:0] check_port,
    input  wire [15:0] check_seq,

    // verdict three cycles after check
    output reg         verdict,
    output reg         verdict_resend,
    output reg         verdict_execute,
    output reg  [2:0]  verdict_status,
    output reg  [15:0] verdict_expected,

    // reply of the executed request complete
    input  wire        reply_stored
);

    localparam integer ENTRIES = 4;

    // Entries and their order of execution (rank 3 newest)
    reg [ENTRIES-1:0] valid;
    reg [31:0]        entry_ip [0:ENTRIES-1];
    reg [15:0]        entry_port [0:ENTRIES-1];
    reg [15:0]        newest [0:ENTRIES-1];
    reg [15:0]        expected [0:ENTRIES-1];
    reg [1:0]         rank [0:ENTRIES-1];

    // Identity of the stored reply
    reg        stored_valid;
    reg [31:0] stored_ip;
    reg [15:0] stored_port;
    reg [15:0] stored_seq;

    integer i;

    // Compare the request with every entry and with the stored reply, in 16-bit parts
    reg [1:0]         stage;
    reg [ENTRIES-1:0] ip_high_equal;
    reg [ENTRIES-1:0] ip_low_equal;
    reg [ENTRIES-1:0] port_equal;
    reg [ENTRIES-1:0] seq_newest;
    reg [ENTRIES-1:0] seq_expected;
    reg [3:0]         stored_equal;
    reg               seq_zero;
    reg [15:0]        seq_next;

    always @(posedge clk_sys) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            ip_high_equal[i] <= (check_ip[31:16] == entry_ip[i][31:16]);
            ip_low_equal[i] <= (check_ip[15:0] == entry_ip[i][15:0]);
            port_equal[i] <= (check_port == entry_port[i]);
            seq_newest[i] <= (check_seq == newest[i]);
            seq_expected[i] <= (check_seq == expected[i]);
        end
        stored_equal <= {check_ip[31:16] == stored_ip[31:16], check_ip[15:0] == stored_ip[15:0],
                         check_port == stored_port, check_seq == stored_seq};
        seq_zero <= (check_seq == 16'd0);
        seq_next <= check_seq + 1'b1;
    end

    // Join the parts per entry
    reg [ENTRIES-1:0] hit;
    reg [ENTRIES-1:0] hit_newest;
    reg [ENTRIES-1:0] hit_expected;
    reg               stored_match;
    reg               restart;

    always @(posedge clk_sys) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            hit[i] <= valid[i] && ip_high_equal[i] && ip_low_equal[i] && port_equal[i];
            hit_newest[i] <= valid[i] && ip_high_equal[i] && ip_low_equal[i] && port_equal[i] && seq_newest[i];
            hit_expected[i] <= valid[i] && ip_high_equal[i] && ip_low_equal[i] && port_equal[i]
                               && seq_expected[i];
        end
        stored_match <= stored_valid && (&stored_equal);
        restart <= seq_zero;
    end

    // Entry for a new source: the first free one, else the one executed longest ago. The table
    // changes only at a verdict, so this is current long before the next check.
    reg [ENTRIES-1:0] victim;
    reg [ENTRIES-1:0] oldest;
    reg [ENTRIES-1:0] first_free;

    always @(*) begin
        for (i = 0; i < ENTRIES; i = i + 1)
            oldest[i] = (rank[i] == 2'd0);
        first_free = ~valid & (valid + 1'b1);
    end

    always @(posedge clk_sys)
        victim <= (&valid) ? oldest : first_free;

    // Decide: the rows of the rule in order
    reg               repeat_request;
    reg [15:0]        expected_hit;
    reg [ENTRIES-1:0] target;
    reg [1:0]         target_rank;
    reg [ENTRIES-1:0] chosen;

    always @(*) begin
        repeat_request = |hit_newest;
        expected_hit = 16'd0;
        chosen = (|hit) ? hit : victim;
        for (i = 0; i < ENTRIES; i = i + 1)
            if (hit[i])
                expected_hit = expected_hit | expected[i];
    end

    always @(posedge clk_sys) begin
        if (reset_sys) begin
            stage <= 2'd0;
            verdict <= 1'b0;
        end else begin
            stage <= {stage[0], check};
            verdict <= stage[1];
        end
        verdict_resend <= repeat_request && stored_match;
        verdict_execute <= !repeat_request && ((|hit_expected) || restart);
        verdict_status <= repeat_request ? 3'd4 : 3'd3;
        verdict_expected <= expected_hit;
        target <= chosen;
        target_rank <= 2'd0;
        for (i = 0; i < ENTRIES; i = i + 1)
            if (chosen[i])
                target_rank <= rank[i];
    end

    // Update the entry of an executed request, in the cycle after the verdict
    always @(posedge clk_sys) begin
        if (reset_sys) begin
            valid <= {ENTRIES{1'b0}};
            for (i = 0; i < ENTRIES; i = i + 1)
                rank[i] <= i[1:0];
            stored_valid <= 1'b0;
        end else begin
            if (verdict && verdict_execute) begin
                for (i = 0; i < ENTRIES; i = i + 1) begin
                    if (target[i]) begin
                        valid[i] <= 1'b1;
                        entry_ip[i] <= check_ip;
                        entry_port[i] <= check_port;
                        newest[i] <= check_seq;
                        expected[i] <= seq_next;
                        rank[i] <= 2'd3;
                    end else if (rank[i] > target_rank) begin
                        rank[i] <= rank[i] - 1'b1;
                    end
                end
                stored_valid <= 1'b0;
                stored_ip <= check_ip;
                stored_port <= check_port;
                stored_seq <= check_seq;
            end else if (reply_stored) begin
                stored_valid <= 1'b1;
            end
        end
    end

endmodule

`default_nettype wire
