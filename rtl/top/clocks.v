// System and engine clocks from the board oscillator.
`default_nettype none

module clocks (
    input  wire clk_osc,   // 25 MHz
    output wire sys_clk,   // 125 MHz
    output wire eng_clk,   // 93.75 MHz
    output wire locked
);

    // The VCO runs at 750 MHz, inside the 400 to 800 MHz range of the ECP5
    // PLL. With feedback from CLKOP, f_vco = 25 MHz / CLKI_DIV * CLKFB_DIV *
    // CLKOP_DIV = 25 * 5 * 6, so CLKOP = 750 / 6 = 125 MHz and CLKOS =
    // 750 / 8 = 93.75 MHz. The phase detector runs at 25 MHz. CPHASE = DIV - 1
    // gives zero phase on each output.
    // The unused outputs of the PLL are left open on purpose.
    /* verilator lint_off PINCONNECTEMPTY */
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "93.75" *)
    (* ICP_CURRENT = "12" *)
    (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *)
    (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(6),
        .CLKOP_CPHASE(5),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(8),
        .CLKOS_CPHASE(7),
        .CLKOS_FPHASE(0)
    ) pll (
        .CLKI(clk_osc),
        .CLKFB(sys_clk),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(sys_clk),
        .CLKOS(eng_clk),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule

`default_nettype wire
