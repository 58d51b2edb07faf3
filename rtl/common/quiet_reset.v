// Receive-domain reset that first holds off commits, then asserts.
`default_nettype none

module quiet_reset #(
    parameter SETTLE_CYCLES = 16
) (
    input  wire clk,
    input  wire power_on_reset,            // asynchronous
    input  wire reset_request,             // asynchronous level from sys_clk
    input  wire clock_stopped,             // asynchronous level from sys_clk

    output wire power_on_reset_sync,
    output wire block,                     // no commit, no counter update
    output reg  quiet,                     // acknowledge back to sys_clk
    output wire domain_reset
);

    localparam [4:0] SETTLED = SETTLE_CYCLES;

    // REQUEST
    // With the clock stopped nothing in this domain can move, so the
    // acknowledge and the reset are forced at once. These flops are set
    // rather than cleared, and each holds its set value as its input at the
    // release edge, so the release cannot upset them.
    wire force_quiet = power_on_reset | clock_stopped;

    (* keep *) reg request_meta;
    reg request_sync;
    reg [4:0] settle;

    always @(posedge clk or posedge force_quiet) begin
        if (force_quiet) begin
            request_meta <= 1'b1;
            request_sync <= 1'b1;
            settle <= SETTLED;
            quiet <= 1'b1;
        end else begin
            request_meta <= reset_request;
            request_sync <= request_meta;

            if (!request_sync)
                settle <= 5'd0;
            else if (settle != SETTLED)
                settle <= settle + 5'd1;

            quiet <= request_meta && request_sync && settle == SETTLED;
        end
    end

    assign block = request_sync;

    // RESETS
    reset_sync power_on_release (
        .clk(clk), .async_reset(power_on_reset), .reset(power_on_reset_sync));

    reset_sync domain_release (
        .clk(clk), .async_reset(force_quiet | (reset_request & quiet)), .reset(domain_reset));

endmodule

`default_nettype wire
