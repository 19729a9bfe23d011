// DP16KD model

`timescale 1ps/1ps
`default_nettype none
module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter GSR = "ENABLED"
) (
    input wire DIA0,
    input wire DIA1,
    input wire DIA2,
    input wire DIA3,
    input wire DIA4,
    input wire DIA5,
    input wire DIA6,
    input wire DIA7,
    input wire DIA8,
    input wire DIA9,
    input wire DIA10,
    input wire DIA11,
    input wire DIA12,
    input wire DIA13,
    input wire DIA14,
    input wire DIA15,
    input wire DIA16,
    input wire DIA17,
    input wire ADA0,
    input wire ADA1,
    input wire ADA2,
    input wire ADA3,
    input wire ADA4,
    input wire ADA5,
    input wire ADA6,
    input wire ADA7,
    input wire ADA8,
    input wire ADA9,
    input wire ADA10,
    input wire ADA11,
    input wire ADA12,
    input wire ADA13,
    input wire CEA,
    input wire OCEA,
    input wire CLKA,
    input wire WEA,
    input wire CSA0,
    input wire CSA1,
    input wire CSA2,
    input wire RSTA,
    output wire DOA0,
    output wire DOA1,
    output wire DOA2,
    output wire DOA3,
    output wire DOA4,
    output wire DOA5,
    output wire DOA6,
    output wire DOA7,
    output wire DOA8,
    output wire DOA9,
    output wire DOA10,
    output wire DOA11,
    output wire DOA12,
    output wire DOA13,
    output wire DOA14,
    output wire DOA15,
    output wire DOA16,
    output wire DOA17,
    input wire DIB0,
    input wire DIB1,
    input wire DIB2,
    input wire DIB3,
    input wire DIB4,
    input wire DIB5,
    input wire DIB6,
    input wire DIB7,
    input wire DIB8,
    input wire DIB9,
    input wire DIB10,
    input wire DIB11,
    input wire DIB12,
    input wire DIB13,
    input wire DIB14,
    input wire DIB15,
    input wire DIB16,
    input wire DIB17,
    input wire ADB0,
    input wire ADB1,
    input wire ADB2,
    input wire ADB3,
    input wire ADB4,
    input wire ADB5,
    input wire ADB6,
    input wire ADB7,
    input wire ADB8,
    input wire ADB9,
    input wire ADB10,
    input wire ADB11,
    input wire ADB12,
    input wire ADB13,
    input wire CEB,
    input wire OCEB,
    input wire CLKB,
    input wire WEB,
    input wire CSB0,
    input wire CSB1,
    input wire CSB2,
    input wire RSTB,
    output wire DOB0,
    output wire DOB1,
    output wire DOB2,
    output wire DOB3,
    output wire DOB4,
    output wire DOB5,
    output wire DOB6,
    output wire DOB7,
    output wire DOB8,
    output wire DOB9,
    output wire DOB10,
    output wire DOB11,
    output wire DOB12,
    output wire DOB13,
    output wire DOB14,
    output wire DOB15,
    output wire DOB16,
    output wire DOB17
);
    localparam BITS = 18432;
    reg memory [0:BITS-1];

    wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    reg  [17:0] latch_a, latch_b, output_a, output_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = REGMODE_A == "OUTREG" ? output_a : latch_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = REGMODE_B == "OUTREG" ? output_b : latch_b;

    integer index, index_a, index_b;
    initial begin
        for (index = 0; index < BITS; index = index + 1) memory[index] = 1'b0;
        latch_a = 18'd0;
        latch_b = 18'd0;
        output_a = 18'd0;
        output_b = 18'd0;
        if (!((DATA_WIDTH_A <= 4 && DATA_WIDTH_B <= 4) || (DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36)))
            $display("ERROR DP16KD model: only data widths 1, 2, 4 and 36 (write A, read B) are modelled");
        if (DATA_WIDTH_B == 36 && REGMODE_A != REGMODE_B)
            $display("ERROR DP16KD model: the 36-bit mode needs REGMODE_A equal to REGMODE_B");
    end

    // widths 1, 2 and 4: the word address is AD[13:log2(width)], bits in the word consecutive
    function automatic integer first_bit(input [13:0] address, input integer width);
        first_bit = (address >> (width == 4 ? 2 : width == 2 ? 1 : 0)) * width;
    endfunction

    // 36-bit mode: write on A with byte enables ADA[3:0], word address AD[13:5], high half on B
    wire [35:0] data_in_wide = {data_in_b, data_in_a};

    always @(posedge CLKA) begin
        if (DATA_WIDTH_A == 36) begin
            if (CEA && WEA)
                for (index_a = 0; index_a < 36; index_a = index_a + 1)
                    if (address_a[index_a / 9])
                        memory[36 * address_a[13:5] + index_a] <= data_in_wide[index_a];
        end else begin
            if (CEA) begin
                if (WEA)
                    for (index_a = 0; index_a < DATA_WIDTH_A; index_a = index_a + 1)
                        memory[first_bit(address_a, DATA_WIDTH_A) + index_a] <= data_in_a[index_a];
                for (index_a = 0; index_a < DATA_WIDTH_A; index_a = index_a + 1)
                    latch_a[index_a] <= memory[first_bit(address_a, DATA_WIDTH_A) + index_a];
            end
            if (OCEA) output_a <= latch_a;
            if (RSTA) begin
                latch_a <= 18'd0;
                output_a <= 18'd0;
            end
        end
    end

    always @(posedge CLKB) begin
        if (DATA_WIDTH_B == 36) begin
            if (CEB)
                for (index_b = 0; index_b < 36; index_b = index_b + 1)
                    if (index_b < 18) latch_a[index_b] <= memory[36 * address_b[13:5] + index_b];
                    else latch_b[index_b - 18] <= memory[36 * address_b[13:5] + index_b];
            if (OCEB) begin
                output_a <= latch_a;
                output_b <= latch_b;
            end
            if (RSTB) begin
                latch_a <= 18'd0;
                latch_b <= 18'd0;
                output_a <= 18'd0;
                output_b <= 18'd0;
            end
        end else begin
            if (CEB) begin
                if (WEB)
                    for (index_b = 0; index_b < DATA_WIDTH_B; index_b = index_b + 1)
                        memory[first_bit(address_b, DATA_WIDTH_B) + index_b] <= data_in_b[index_b];
                for (index_b = 0; index_b < DATA_WIDTH_B; index_b = index_b + 1)
                    latch_b[index_b] <= memory[first_bit(address_b, DATA_WIDTH_B) + index_b];
            end
            if (OCEB) output_b <= latch_b;
            if (RSTB) begin
                latch_b <= 18'd0;
                output_b <= 18'd0;
            end
        end
    end
endmodule
`default_nettype wire
