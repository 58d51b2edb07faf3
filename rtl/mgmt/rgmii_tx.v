// RGMII transmit: one byte per clock onto four data pins and TX_CTL through DDR output cells.

`default_nettype none

module rgmii_tx (
    input  wire       clk,                  // sys_clk
    input  wire       reset,
    input  wire       tx_enable,
    input  wire       tx_error,
    input  wire [7:0] tx_data,

    output wire       txc,
    output wire       txctl,
    output wire [3:0] txd
);

    // The low nibble and TX_EN go out while the clock is high, the high
    // nibble and TX_EN xor TX_ER while it is low. The PHY delays TXC
    // internally (RGMII-ID), so clock and data leave edge aligned.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : data_pin
            ODDRX1F data_ddr (
                .SCLK(clk),
                .RST(reset),
                .D0(tx_data[bit_index]),
                .D1(tx_data[bit_index + 4]),
                .Q(txd[bit_index])
            );
        end
    endgenerate

    ODDRX1F control_ddr (
        .SCLK(clk),
        .RST(reset),
        .D0(tx_enable),
        .D1(tx_enable ^ tx_error),
        .Q(txctl)
    );

    // The forwarded clock keeps running through a reset.
    ODDRX1F clock_ddr (
        .SCLK(clk),
        .RST(1'b0),
        .D0(1'b1),
        .D1(1'b0),
        .Q(txc)
    );

endmodule

`default_nettype wire
