// PLL_RIGHT wrapper

`default_nettype none

module prim_pll_right (
    // reference
    input  wire clk_in,   // 25 MHz slot clock from a DCCA
    input  wire reset,    // asynchronous PLL reset from the recovery sequencer
    // outputs
    output wire clk_eclk, // CLKOP, 250 MHz, also the feedback
    output wire locked    // LOCK, asynchronous
);

    // VCO 500 MHz
    localparam integer INPUT_DIVIDE = 1;
    localparam integer FEEDBACK_DIVIDE = 10;
    localparam integer ECLK_DIVIDE = 2;

    wire clk_feedback;

    // nextpnr takes the first free PLL when no site is given, which is the lower-left one
    (* BEL = "X124/Y94/EHXPLL_LR", FREQUENCY_PIN_CLKI = "25" *)
    EHXPLLL #(
        .CLKI_DIV(INPUT_DIVIDE),
        .CLKFB_DIV(FEEDBACK_DIVIDE),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(ECLK_DIVIDE),
        .CLKOP_CPHASE(ECLK_DIVIDE - 1),
        .CLKOP_FPHASE(0),
        .PLLRST_ENA("ENABLED")
    ) pll (
        .CLKI(clk_in),
        .CLKFB(clk_feedback),
        .RST(reset),
        .STDBY(1'b0),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(clk_feedback),
        .CLKOS(),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    assign clk_eclk = clk_feedback;

endmodule

`default_nettype wire
