// Toggle level carried into another clock, one pulse per change.
`default_nettype none

module toggle_sync (
    input  wire clk,
    input  wire reset,
    input  wire toggle,
    output wire level,
    output wire pulse
);

    (* keep *) reg toggle_meta;
    reg toggle_stable;
    reg toggle_last;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            toggle_meta <= 1'b0;
            toggle_stable <= 1'b0;
            toggle_last <= 1'b0;
        end else begin
            toggle_meta <= toggle;
            toggle_stable <= toggle_meta;
            toggle_last <= toggle_stable;
        end
    end

    assign level = toggle_stable;
    assign pulse = toggle_stable != toggle_last;

endmodule

`default_nettype wire
