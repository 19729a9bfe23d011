// PLL_LOCAL wrapper

`default_nettype none

module prim_pll_local (
    // reference
    input  wire clk_in,  // 25 MHz local oscillator
    input  wire reset,   // asynchronous PLL reset, tied low at the top
    // outputs
    output wire clk_sys, // CLKOP, 125 MHz, also the feedback
    output wire locked   // LOCK, asynchronous
);

    // VCO 500 MHz
    localparam integer INPUT_DIVIDE = 1;
    localparam integer FEEDBACK_DIVIDE = 5;
    localparam integer SYS_DIVIDE = 4;

    wire clk_feedback;

    (* BEL = "X125/Y4/EHXPLL_UR", FREQUENCY_PIN_CLKI = "25" *)
    EHXPLLL #(
        .CLKI_DIV(INPUT_DIVIDE),
        .CLKFB_DIV(FEEDBACK_DIVIDE),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(SYS_DIVIDE),
        .CLKOP_CPHASE(SYS_DIVIDE - 1),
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

    assign clk_sys = clk_feedback;

endmodule

`default_nettype wire
