// Time base carried into an unrelated receive clock, across a restart.
`timescale 1ns / 1ps
`default_nettype none

module tb_time_rx;

    reg sys_clk = 1'b0;
    reg rx_clk = 1'b0;
    always #4 sys_clk = !sys_clk;
    always #4.0009 rx_clk = !rx_clk;            // about 110 ppm slow

    reg power_on_reset = 1'b1;
    reg restart = 1'b0;

    wire [37:0] sys_time;
    wire        sys_valid;
    wire [38:0] time_gray;
    reg  [38:0] local_copy;
    wire [37:0] rx_time;
    wire        rx_valid;

    timebase base (
        .clk(sys_clk), .power_on_reset(power_on_reset), .restart(restart),
        .time_now(sys_time), .time_valid(sys_valid), .time_gray(time_gray));

    always @(posedge sys_clk)
        local_copy <= time_gray;

    time_rx receive (.clk(rx_clk), .time_gray(local_copy), .time_now(rx_time), .time_valid(rx_valid));

    integer errors = 0;
    integer fault = 0;
    integer samples = 0;
    integer lag;
    integer lag_low = 1000;
    integer lag_high = -1000;
    integer restarts_seen = 0;
    reg [37:0] last_time;
    reg        last_valid = 1'b0;

    `include "fail_task.vh"

    // Every valid sample follows the last one by 0 to 2 ticks in the same
    // epoch and lags the sys_clk count by a fixed amount within one tick.
    always @(posedge rx_clk) begin
        if (rx_valid === 1'b1) begin
            samples = samples + 1;
            if (last_valid) begin
                if (rx_time[37:36] !== last_time[37:36])
                    fail("epoch changed while valid");
                if (rx_time[35:0] - last_time[35:0] > 36'd2)
                    fail("time jumped");
            end
            if (sys_valid && sys_time[37:36] == rx_time[37:36]) begin
                lag = sys_time[35:0] - rx_time[35:0];
                if (lag < lag_low) lag_low = lag;
                if (lag > lag_high) lag_high = lag;
            end
        end
        if (rx_valid === 1'b1 && !last_valid && samples > 1 && rx_time[37:36] != 2'd0)
            restarts_seen = restarts_seen + 1;
        last_valid <= rx_valid === 1'b1;
        last_time <= rx_time;
    end

    integer k;

    initial begin
        if (!$value$plusargs("fault=%d", fault))
            fault = 0;
        if (fault == 1)
            force receive.time_valid = 1'b1;
        if (fault == 2)
            force receive.partial[5] = 1'b1;

        #100 power_on_reset = 1'b0;
        for (k = 0; k < 3; k = k + 1) begin
            #(20000 + 1000 * k);
            restart = 1'b1;
            #(300 + 17 * k);
            restart = 1'b0;
        end
        #20000;

        if (rx_time[37:36] !== 2'd3)
            fail("epoch did not count three restarts");
        if (lag_high - lag_low > 1)
            fail("lag not fixed within one tick");
        if (restarts_seen != 3)
            fail("restarts not seen");
        $display("lag %0d..%0d ticks after the sys_clk count, %0d samples", lag_low, lag_high, samples);
        if (errors == 0) begin
            $display("PASS tb_time_rx");
            $finish;
        end
        $fatal(1, "FAIL tb_time_rx: %0d errors", errors);
    end

endmodule

`default_nettype wire
