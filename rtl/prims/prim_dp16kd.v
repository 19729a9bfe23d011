// Block RAM 4096 x 4 with output register
`default_nettype none

module prim_dp16kd (
    input  wire        write_clock,
    input  wire        write_enable,
    input  wire [11:0] write_address,
    input  wire [3:0]  write_data,
    input  wire        read_clock,
    input  wire        read_enable,
    input  wire [11:0] read_address,
    output wire [3:0]  read_data
);

    // The output register takes the read of the cycle before, so read_data follows the address
    // by two read_clock cycles. Inferred memories get no output register from synthesis.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] read_word;
    wire [17:0] write_side_word;
    /* verilator lint_on UNUSEDSIGNAL */
    assign read_data = read_word[3:0];

    DP16KD #(
        .DATA_WIDTH_A(4),
        .DATA_WIDTH_B(4),
        .REGMODE_A("NOREG"),
        .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"),
        .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"),
        .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"),
        .WRITEMODE_B("NORMAL"),
        .GSR("DISABLED")
    ) block (
        .CLKA(write_clock), .CEA(1'b1), .OCEA(1'b1), .WEA(write_enable), .RSTA(1'b0),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .ADA0(1'b0), .ADA1(1'b0), .ADA2(write_address[0]), .ADA3(write_address[1]),
        .ADA4(write_address[2]), .ADA5(write_address[3]), .ADA6(write_address[4]),
        .ADA7(write_address[5]), .ADA8(write_address[6]), .ADA9(write_address[7]),
        .ADA10(write_address[8]), .ADA11(write_address[9]), .ADA12(write_address[10]),
        .ADA13(write_address[11]),
        .DIA0(write_data[0]), .DIA1(write_data[1]), .DIA2(write_data[2]), .DIA3(write_data[3]),
        .DIA4(1'b0), .DIA5(1'b0), .DIA6(1'b0), .DIA7(1'b0), .DIA8(1'b0), .DIA9(1'b0),
        .DIA10(1'b0), .DIA11(1'b0), .DIA12(1'b0), .DIA13(1'b0), .DIA14(1'b0), .DIA15(1'b0),
        .DIA16(1'b0), .DIA17(1'b0),
        .DOA0(write_side_word[0]), .DOA1(write_side_word[1]), .DOA2(write_side_word[2]), .DOA3(write_side_word[3]), .DOA4(write_side_word[4]), .DOA5(write_side_word[5]), .DOA6(write_side_word[6]), .DOA7(write_side_word[7]), .DOA8(write_side_word[8]),
        .DOA9(write_side_word[9]), .DOA10(write_side_word[10]), .DOA11(write_side_word[11]), .DOA12(write_side_word[12]), .DOA13(write_side_word[13]), .DOA14(write_side_word[14]), .DOA15(write_side_word[15]), .DOA16(write_side_word[16]), .DOA17(write_side_word[17]),
        .CLKB(read_clock), .CEB(read_enable), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .ADB0(1'b0), .ADB1(1'b0), .ADB2(read_address[0]), .ADB3(read_address[1]),
        .ADB4(read_address[2]), .ADB5(read_address[3]), .ADB6(read_address[4]),
        .ADB7(read_address[5]), .ADB8(read_address[6]), .ADB9(read_address[7]),
        .ADB10(read_address[8]), .ADB11(read_address[9]), .ADB12(read_address[10]),
        .ADB13(read_address[11]),
        .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
        .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
        .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
        .DOB0(read_word[0]), .DOB1(read_word[1]), .DOB2(read_word[2]), .DOB3(read_word[3]),
        .DOB4(read_word[4]), .DOB5(read_word[5]), .DOB6(read_word[6]), .DOB7(read_word[7]),
        .DOB8(read_word[8]), .DOB9(read_word[9]), .DOB10(read_word[10]), .DOB11(read_word[11]),
        .DOB12(read_word[12]), .DOB13(read_word[13]), .DOB14(read_word[14]),
        .DOB15(read_word[15]), .DOB16(read_word[16]), .DOB17(read_word[17])
    );

endmodule

`default_nettype wire
