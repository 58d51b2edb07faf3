// Free-running 8 ns time base with restart epoch, sent in Gray code.
`default_nettype none

module timebase (
    input  wire        clk,
    input  wire        power_on_reset,     // asynchronous
    input  wire        restart,            // one-cycle pulse after each relock, from a register

    output reg  [37:0] time_now,           // {epoch, count}
    output wire        time_valid,
    output reg  [38:0] time_gray           // {valid, epoch, gray(count)}
);

    localparam [4:0] SETTLED = 5'd16;

    // The restart sets the hold asynchronously, so it must come straight
    // from a register, never from a decode that can pulse.
    wire hold;

    reset_sync restart_release (.clk(clk), .async_reset(restart | power_on_reset), .reset(hold));

    // COUNT
    // time_valid stays low for 16 cycles after each start, so a receiver
    // never takes the multi-bit jump of the Gray count back to zero as a time.
    reg [35:0] count;
    reg [4:0]  settle;
    reg        running;

    always @(posedge clk or posedge hold) begin
        if (hold) begin
            count <= 36'd0;
            settle <= 5'd0;
            running <= 1'b0;
        end else begin
            count <= count + 36'd1;
            running <= 1'b1;
            if (settle != SETTLED)
                settle <= settle + 5'd1;
        end
    end

    assign time_valid = settle == SETTLED;

    // EPOCH
    // The epoch survives a restart and counts it, so a timestamp from before
    // a restart never pairs with one from after it.
    reg started;
    reg running_last;
    reg [1:0] epoch;

    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset) begin
            epoch <= 2'd0;
            started <= 1'b0;
            running_last <= 1'b0;
        end else begin
            running_last <= running;
            if (running && !running_last) begin
                started <= 1'b1;
                if (started)
                    epoch <= epoch + 2'd1;
            end
        end
    end

    // OUTPUTS
    always @(posedge clk) begin
        time_now <= {epoch, count};
        time_gray <= {time_valid, epoch, count ^ (count >> 1)};
    end

endmodule

`default_nettype wire
