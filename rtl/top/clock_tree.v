// Clock tree

`default_nettype none

module clock_tree (
    // reference clocks
    input  wire slot_clk,        // slot clock pin (ULC_GPLL0T_IN)
    input  wire osc_clk,         // local oscillator pin (URC_GPLL1T_IN)
    // control from the recovery sequencer
    input  wire pll_reset,       // PLL_SLOT and PLL_RIGHT reset
    input  wire eclk_stop,       // both ECLKSYNCB stopped
    input  wire clkdiv_reset,    // both CLKDIVF held
    // left side
    output wire eclk_l,          // 250 MHz edge clock, banks 6 and 7
    output wire clk125,          // eclk_l / 2
    output wire clk100,          // PLL_SLOT CLKOS
    output wire slot_ref,        // PLL_SLOT CLKOS2, 25 MHz at 90 degrees, a data input only
    output wire pll_slot_locked, // asynchronous
    // right side
    output wire eclk_r,          // 250 MHz edge clock, banks 2 and 3
    output wire clk125_r,        // eclk_r / 2
    output wire pll_right_locked,// asynchronous
    // local
    output wire clk_sys,         // PLL_LOCAL CLKOP, 125 MHz
    output wire pll_local_locked // asynchronous
);

    wire pll_slot_eclk;
    wire bridge_l;
    wire slot_clk_global;
    wire pll_right_eclk;
    wire bridge_r;

    // Left: PLL_SLOT, bridge over banks 6 and 7
    prim_pll_slot pll_slot (
        .clk_in(slot_clk),
        .reset(pll_reset),
        .clk_eclk(pll_slot_eclk),
        .clk_100(clk100),
        .clk_slot_ref(slot_ref),
        .locked(pll_slot_locked)
    );

    prim_eclkbridgecs bridge_left (
        .clk_in(pll_slot_eclk),
        .clk_out(bridge_l)
    );

    prim_eclksyncb sync_left (
        .clk_in(bridge_l),
        .stop(eclk_stop),
        .clk_out(eclk_l)
    );

    prim_clkdivf divider_left (
        .clk_in(eclk_l),
        .reset(clkdiv_reset),
        .clk_out(clk125)
    );

    // Right: slot clock over the primary network to PLL_RIGHT, bridge over banks 2 and 3
    prim_dcca slot_clock_buffer (
        .clk_in(slot_clk),
        .clk_out(slot_clk_global)
    );

    prim_pll_right pll_right (
        .clk_in(slot_clk_global),
        .reset(pll_reset),
        .clk_eclk(pll_right_eclk),
        .locked(pll_right_locked)
    );

    prim_eclkbridgecs bridge_right (
        .clk_in(pll_right_eclk),
        .clk_out(bridge_r)
    );

    prim_eclksyncb sync_right (
        .clk_in(bridge_r),
        .stop(eclk_stop),
        .clk_out(eclk_r)
    );

    prim_clkdivf divider_right (
        .clk_in(eclk_r),
        .reset(clkdiv_reset),
        .clk_out(clk125_r)
    );

    // Local: oscillator to clk_sys, never reset by the sequencer
    prim_pll_local pll_local (
        .clk_in(osc_clk),
        .reset(1'b0),
        .clk_sys(clk_sys),
        .locked(pll_local_locked)
    );

endmodule

`default_nettype wire
