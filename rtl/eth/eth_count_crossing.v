// Gray count crossing into clk_sys
`default_nettype none

module eth_count_crossing (
    input  wire       clk_sys,
    input  wire       hold,
    input  wire [3:0] count_gray,      // asynchronous here
    output reg  [3:0] increment
);

    reg [3:0] gray_meta;
    reg [3:0] gray_sync;
    reg [3:0] last;

    wire [3:0] binary = {gray_sync[3],
                         gray_sync[3] ^ gray_sync[2],
                         gray_sync[3] ^ gray_sync[2] ^ gray_sync[1],
                         gray_sync[3] ^ gray_sync[2] ^ gray_sync[1] ^ gray_sync[0]};

    always @(posedge clk_sys) begin
        gray_meta <= count_gray;
        gray_sync <= gray_meta;
        if (hold) begin
            last <= 4'd0;
            increment <= 4'd0;
        end else begin
            last <= binary;
            increment <= binary - last;
        end
    end

endmodule

`default_nettype wire
