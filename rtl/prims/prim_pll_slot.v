// PLL_SLOT wrapper

`default_nettype none

module prim_pll_slot (
    // reference
    input  wire clk_in,       // 25 MHz slot clock from the pin
    input  wire reset,        // asynchronous PLL reset from the recovery sequencer
    // outputs
    output wire clk_eclk,     // CLKOP, 250 MHz, also the feedback
    output wire clk_100,      // CLKOS, 100 MHz
    output wire clk_slot_ref, // CLKOS2, 25 MHz, 90 degrees and 1.5 ns after the slot edge
    output wire locked        // LOCK, asynchronous
);

    // VCO 500 MHz = 25 MHz x 10 x CLKOP_DIV
    localparam integer INPUT_DIVIDE = 1;
    localparam integer FEEDBACK_DIVIDE = 10;
    localparam integer ECLK_DIVIDE = 2;
    localparam integer CLK100_DIVIDE = 5;
    localparam integer SLOT_REF_DIVIDE = 20;

    // Coarse phase counts VCO cycles on top of DIV - 1, the zero-phase setting.
    // 90 degrees of the 40 ns slot_ref period is 10 ns = 5 VCO cycles.
    localparam integer SLOT_REF_SHIFT = 5;

    // Delay slot_ref by six eighths of a VCO cycle (1.5 ns) more, because its sampler is held
    // beside the PLL and its short route would leave slot_ref early against the clk125 insertion
    localparam integer SLOT_REF_FINE = 6;

    wire clk_feedback;

    (* BEL = "X1/Y4/EHXPLL_UL", FREQUENCY_PIN_CLKI = "25" *)
    EHXPLLL #(
        .CLKI_DIV(INPUT_DIVIDE),
        .CLKFB_DIV(FEEDBACK_DIVIDE),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(ECLK_DIVIDE),
        .CLKOP_CPHASE(ECLK_DIVIDE - 1),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(CLK100_DIVIDE),
        .CLKOS_CPHASE(CLK100_DIVIDE - 1),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(SLOT_REF_DIVIDE),
        .CLKOS2_CPHASE(SLOT_REF_DIVIDE - 1 + SLOT_REF_SHIFT),
        .CLKOS2_FPHASE(SLOT_REF_FINE),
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
        .CLKOS(clk_100),
        .CLKOS2(clk_slot_ref),
        .CLKOS3(),
        .LOCK(locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    assign clk_eclk = clk_feedback;

endmodule

`default_nettype wire
