// Reset asserted asynchronously and released on the second clean clock edge.
`default_nettype none

module reset_sync (
    input  wire clk,
    input  wire async_reset,
    output wire reset
);

    (* keep *) reg [1:0] stage;

    always @(posedge clk or posedge async_reset) begin
        if (async_reset)
            stage <= 2'b11;
        else
            stage <= {stage[0], 1'b0};
    end

    assign reset = stage[1];

endmodule

`default_nettype wire
