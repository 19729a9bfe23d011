// Two clock domains for the legaliser probe
`default_nettype none
module two_clocks (
    input  wire       clka,
    input  wire       clkb,
    input  wire [7:0] din,
    output reg  [7:0] douta,
    output reg  [7:0] doutb
);
    reg [31:0] a;
    reg [31:0] b;

    always @(posedge clka) begin
        a <= {a[30:0], a[31] ^ a[21] ^ din[0]};
        douta <= a[7:0];
    end

    always @(posedge clkb) begin
        b <= {b[30:0], b[31] ^ b[11] ^ din[1]};
        doutb <= b[7:0];
    end
endmodule
`default_nettype wire
