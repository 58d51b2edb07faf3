// Domain resets for the sys, eng and mgmt_rx clocks, and the time base restart.
`default_nettype none

module reset_ctrl #(
    parameter ENG_REQUEST_CYCLES = 32
) (
    input  wire reset_n,                 // board power-on reset
    input  wire locked,

    input  wire sys_clk,
    input  wire eng_clk,
    input  wire mgmt_rx_clk,

    input  wire sys_command,             // asynchronous levels
    input  wire eng_command,
    input  wire mgmt_rx_command,

    output wire power_on_reset,          // asynchronous
    output wire sys_power_on_reset,
    output wire sys_reset,
    output reg  time_hold,               // out of lock, released on sys_clk
    output reg  time_restart,            // one sys_clk cycle after each relock
    output wire eng_power_on_reset,
    output wire eng_reset_request,
    output wire eng_reset,
    output wire mgmt_rx_power_on_reset,
    output wire mgmt_rx_block,           // no commit, no counter update
    output wire mgmt_rx_reset
);

    assign power_on_reset = ~reset_n;

    // SYS DOMAIN
    reset_sync sys_power_on_release (
        .clk(sys_clk), .async_reset(power_on_reset), .reset(sys_power_on_reset));

    reset_sync sys_release (
        .clk(sys_clk), .async_reset(power_on_reset | ~locked | sys_command), .reset(sys_reset));

    // TIME BASE RESTART
    // The first lock after power-on is no restart. Each later lock restarts
    // the count and moves the epoch on.
    //
    // lock_held is released on sys_clk, and is sampled on sys_clk only to
    // find that release.
    //
    // The restart sets the time base hold asynchronously, so it leaves a
    // register, decoded from registers only. lock_before and lock_seen rise
    // on one edge at the first lock, and a decode of them taken straight to
    // the set could pulse for the skew between their routes.
    /* verilator lint_off SYNCASYNCNET */
    wire lock_held;
    /* verilator lint_on SYNCASYNCNET */
    reg  lock_last;                      // locked at the last edge
    reg  lock_before;
    reg  lock_seen;

    reset_sync lock_release (
        .clk(sys_clk), .async_reset(power_on_reset | ~locked), .reset(lock_held));

    always @(posedge sys_clk or posedge sys_power_on_reset) begin
        if (sys_power_on_reset) begin
            lock_last <= 1'b0;
            lock_before <= 1'b0;
            lock_seen <= 1'b0;
            time_restart <= 1'b0;
        end else begin
            lock_last <= !lock_held;
            lock_before <= lock_last;
            if (lock_last)
                lock_seen <= 1'b1;
            time_restart <= lock_last && !lock_before && lock_seen;
        end
    end

    // The hold of the ports' time copies asserts at once with lock_held and
    // releases on the edge after lock_before rises, which is after the
    // restart has cleared time_valid, so no port takes a time of the old
    // epoch after a relock. It leaves a register, since it clears the
    // copies asynchronously.
    always @(posedge sys_clk or posedge lock_held) begin
        if (lock_held)
            time_hold <= 1'b1;
        else
            time_hold <= !lock_before;
    end

    // ENG DOMAIN
    // A commanded engine reset is announced for ENG_REQUEST_CYCLES first, so
    // the engines can finish the write slots of the frame in flight. Loss of
    // lock stops eng_clk, so that case asserts at once.
    localparam [5:0] REQUEST_LAST = ENG_REQUEST_CYCLES;

    reset_sync eng_power_on_release (
        .clk(eng_clk), .async_reset(power_on_reset), .reset(eng_power_on_reset));

    (* keep *) reg eng_command_meta;
    reg eng_command_sync;
    reg [5:0] eng_request_count;
    reg eng_command_late;

    always @(posedge eng_clk or posedge eng_power_on_reset) begin
        if (eng_power_on_reset) begin
            eng_command_meta <= 1'b0;
            eng_command_sync <= 1'b0;
            eng_request_count <= 6'd0;
            eng_command_late <= 1'b0;
        end else begin
            eng_command_meta <= eng_command;
            eng_command_sync <= eng_command_meta;

            if (!eng_command_sync)
                eng_request_count <= 6'd0;
            else if (eng_request_count != REQUEST_LAST)
                eng_request_count <= eng_request_count + 6'd1;

            eng_command_late <= eng_command_sync && eng_request_count == REQUEST_LAST;
        end
    end

    assign eng_reset_request = eng_command_sync;

    reset_sync eng_release (
        .clk(eng_clk), .async_reset(power_on_reset | ~locked | eng_command_late), .reset(eng_reset));

    // MGMT RX DOMAIN
    // A commanded reset is announced as for a tap port. The request stops
    // commits to the frame FIFO at once, and the domain asserts its reset
    // only once quiet. The request is held until the command has ended and
    // quiet has been seen here for 16 cycles. A later command waits until
    // the quiet of the last one has fallen, so each request is acknowledged
    // afresh.
    wire mgmt_rx_quiet;
    (* keep *) reg mgmt_rx_quiet_meta;
    reg mgmt_rx_quiet_sync;
    reg mgmt_rx_command_last;
    reg mgmt_rx_pending;
    reg mgmt_rx_request;
    reg [3:0] mgmt_rx_hold;

    always @(posedge sys_clk or posedge sys_power_on_reset) begin
        if (sys_power_on_reset) begin
            mgmt_rx_quiet_meta <= 1'b0;
            mgmt_rx_quiet_sync <= 1'b0;
            mgmt_rx_command_last <= 1'b0;
            mgmt_rx_pending <= 1'b0;
            mgmt_rx_request <= 1'b0;
            mgmt_rx_hold <= 4'd0;
        end else begin
            mgmt_rx_quiet_meta <= mgmt_rx_quiet;
            mgmt_rx_quiet_sync <= mgmt_rx_quiet_meta;
            mgmt_rx_command_last <= mgmt_rx_command;

            if (!mgmt_rx_request) begin
                mgmt_rx_hold <= 4'd0;
                if (mgmt_rx_pending && !mgmt_rx_quiet_sync) begin
                    mgmt_rx_request <= 1'b1;
                    mgmt_rx_pending <= 1'b0;
                end
            end else if (mgmt_rx_command || !mgmt_rx_quiet_sync) begin
                mgmt_rx_hold <= 4'd0;
            end else begin
                mgmt_rx_hold <= mgmt_rx_hold + 4'd1;
                if (mgmt_rx_hold == 4'd15)
                    mgmt_rx_request <= 1'b0;
            end

            if (mgmt_rx_command && !mgmt_rx_command_last)
                mgmt_rx_pending <= 1'b1;
        end
    end

    // The management PHY's clock is not watched, so a stopped clock takes
    // the reset when it runs again.
    /* verilator lint_off PINCONNECTEMPTY */
    quiet_reset mgmt_rx_domain (
        .clk(mgmt_rx_clk), .power_on_reset(power_on_reset),
        .reset_request(mgmt_rx_request), .clock_stopped(1'b0),
        .power_on_reset_sync(mgmt_rx_power_on_reset), .block(mgmt_rx_block),
        .quiet(mgmt_rx_quiet), .domain_reset(mgmt_rx_reset));
    /* verilator lint_on PINCONNECTEMPTY */

endmodule

`default_nettype wire
