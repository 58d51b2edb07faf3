// Four-state check that no control output of rtt_top is unknown after reset.

`timescale 1ps / 1ps
`default_nettype none

module xcheck_tb;

    localparam integer CHECK_FROM_PS = 3000000;
    localparam integer CHECK_UNTIL_PS = 60000000;

    reg        clk_osc = 1'b0;
    reg        reset_n = 1'b0;
    reg  [7:0] tap_rxc = 8'd0;
    reg        mgmt_rxc = 1'b0;

    wire        mgmt_txc;
    wire        mgmt_txctl;
    wire [3:0]  mgmt_txd;
    wire        mgmt_mdc;
    wire        mgmt_mdio;
    wire        sram0_clk, sram1_clk;
    wire [18:0] sram0_a, sram1_a;
    wire [35:0] sram0_dq, sram1_dq;
    wire        sram0_cen_n, sram1_cen_n;
    wire        sram0_ce_n, sram1_ce_n;
    wire        sram0_we_n, sram1_we_n;
    wire        sram0_adv, sram1_adv;
    wire [3:0]  sram0_bw_n, sram1_bw_n;
    wire        sram0_oe_n, sram1_oe_n;
    wire [3:0]  led;

    // Management data line pulled up on the board
    pullup (mgmt_mdio);

    rtt_top dut (
        .clk_osc(clk_osc),
        .reset_n(reset_n),
        .tap_rxc(tap_rxc),
        .tap_rxctl(8'd0),
        .tap_rxd({8{4'hD}}),
        .mgmt_rxc(mgmt_rxc),
        .mgmt_rxctl(1'b0),
        .mgmt_rxd(4'hD),
        .mgmt_txc(mgmt_txc),
        .mgmt_txctl(mgmt_txctl),
        .mgmt_txd(mgmt_txd),
        .mgmt_mdc(mgmt_mdc),
        .mgmt_mdio(mgmt_mdio),
        .sram0_clk(sram0_clk),
        .sram0_a(sram0_a),
        .sram0_dq(sram0_dq),
        .sram0_cen_n(sram0_cen_n),
        .sram0_ce_n(sram0_ce_n),
        .sram0_we_n(sram0_we_n),
        .sram0_adv(sram0_adv),
        .sram0_bw_n(sram0_bw_n),
        .sram0_oe_n(sram0_oe_n),
        .sram1_clk(sram1_clk),
        .sram1_a(sram1_a),
        .sram1_dq(sram1_dq),
        .sram1_cen_n(sram1_cen_n),
        .sram1_ce_n(sram1_ce_n),
        .sram1_we_n(sram1_we_n),
        .sram1_adv(sram1_adv),
        .sram1_bw_n(sram1_bw_n),
        .sram1_oe_n(sram1_oe_n),
        .led(led)
    );

    // CLOCKS
    always #20000 clk_osc = ~clk_osc;

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : tap_clock
            initial begin
                #(100000 + 977 * port);
                forever #4000 tap_rxc[port] = ~tap_rxc[port];
            end
        end
    endgenerate

    initial begin
        #103571;
        forever #4000 mgmt_rxc = ~mgmt_rxc;
    end

    // CONTROL OUTPUTS
    wire [26:0] control = {sram0_clk, sram0_cen_n, sram0_ce_n, sram0_we_n, sram0_adv, sram0_bw_n, sram0_oe_n,
                           sram1_clk, sram1_cen_n, sram1_ce_n, sram1_we_n, sram1_adv, sram1_bw_n, sram1_oe_n,
                           mgmt_txc, mgmt_txctl, mgmt_mdc, led};

    integer samples = 0;
    integer unknown = 0;
    integer sram_clock_edges = 0;
    integer txc_edges = 0;

    // A stopped clock would leave the outputs trivially known, so both must run
    always @(posedge sram0_clk) if ($time >= CHECK_FROM_PS) sram_clock_edges = sram_clock_edges + 1;
    always @(posedge mgmt_txc) if ($time >= CHECK_FROM_PS) txc_edges = txc_edges + 1;

    always begin
        #2000;
        if ($time >= CHECK_FROM_PS) begin
            samples = samples + 1;
            if (^control === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 10)
                    $display("FAIL %0t ps unknown control output %b", $time, control);
            end
        end
    end

    initial begin
        #2000000 reset_n = 1'b1;
        #(CHECK_UNTIL_PS - 2000000);
        if (samples == 0 || sram_clock_edges == 0 || txc_edges == 0) begin
            $display("FAIL no samples or no clock: %0d samples, %0d SRAM clock and %0d TXC edges",
                     samples, sram_clock_edges, txc_edges);
            unknown = unknown + 1;
        end
        $display("xcheck: %0d samples, %0d with an unknown control output, %0d SRAM clock and %0d TXC edges",
                 samples, unknown, sram_clock_edges, txc_edges);
        if (unknown != 0)
            $fatal(1, "xcheck failed");
        $finish;
    end

endmodule

`default_nettype wire
