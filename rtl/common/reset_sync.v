// Reset asserted asynchronously and released on the second clean clock edge.
`default_nettype none

module reset_sync (
    input  wire clk,
    input  wire async_reset,
    output wire reset
);

    // Starts in reset, as the device's set-type flops do after configuration.
    // A clock that first runs after the asynchronous reset has gone away
    // therefore still gets its domain reset on its first two edges.
    /* verilator lint_off PROCASSINIT */
    (* keep *) reg [1:0] stage = 2'b11;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk or posedge async_reset) begin
        if (async_reset)
            stage <= 2'b11;
        else
            stage <= {stage[0], 1'b0};
    end

    assign reset = stage[1];

endmodule

`default_nettype wire
