// Reset control and time base wired as in rtt_top, for the restart bench and its netlist check.
`default_nettype none

module restart_path (
    input  wire        reset_n,
    input  wire        locked,
    input  wire        sys_clk,
    input  wire        eng_clk,
    input  wire        mgmt_rx_clk,
    output wire        time_hold,
    output wire [37:0] time_now,
    output wire        time_valid,
    output wire [38:0] time_gray
);

    wire sys_power_on_reset;
    wire time_restart;

    /* verilator lint_off PINCONNECTEMPTY */
    reset_ctrl resets (
        .reset_n(reset_n), .locked(locked),
        .sys_clk(sys_clk), .eng_clk(eng_clk), .mgmt_rx_clk(mgmt_rx_clk),
        .sys_command(1'b0), .eng_command(1'b0), .mgmt_rx_command(1'b0),
        .power_on_reset(), .sys_power_on_reset(sys_power_on_reset), .sys_reset(),
        .time_hold(time_hold), .time_restart(time_restart),
        .eng_power_on_reset(), .eng_reset_request(), .eng_reset(),
        .mgmt_rx_power_on_reset(), .mgmt_rx_reset());
    /* verilator lint_on PINCONNECTEMPTY */

    timebase time_base (
        .clk(sys_clk), .power_on_reset(sys_power_on_reset), .restart(time_restart),
        .time_now(time_now), .time_valid(time_valid), .time_gray(time_gray));

endmodule

`default_nettype wire
