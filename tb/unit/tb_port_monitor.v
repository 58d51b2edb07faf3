// Port loss, stable time and rejoin of the port monitor on one port.
`timescale 1ns / 1ps
`default_nettype none

module tb_port_monitor;

    localparam SHIFT = 9;
    localparam JOIN_CYCLES = 16;

    reg sys_clk = 1'b0;
    always #4 sys_clk = !sys_clk;

    reg        reset = 1'b1;
    reg        clock_unsure = 1'b0;
    reg [7:0]  clock_alive = 8'd0;
    reg [7:0]  link_up = 8'd0;
    reg [7:0]  force_down = 8'd0;
    reg [7:0]  reset_command = 8'd0;
    reg [7:0]  quiet = 8'hff;
    wire [7:0] enable;
    wire [7:0] reset_request;
    wire [7:0] clock_stopped;
    wire [7:0] clock_running;
    wire [7:0] link_good;

    port_monitor #(.JOIN_CYCLES(JOIN_CYCLES)) monitor (
        .sys_clk(sys_clk), .reset(reset), .clock_unsure(clock_unsure), .rejoin_shift(SHIFT[5:0]),
        .clock_alive(clock_alive), .link_up(link_up), .quiet(quiet), .force_down(force_down),
        .reset_command(reset_command),
        .enable(enable), .reset_request(reset_request), .clock_stopped(clock_stopped),
        .clock_running(clock_running), .link_good(link_good));

    integer errors = 0;
    integer fault = 0;
    integer cycle = 0;
    reg     clock_on = 1'b1;

    // The receive clock divided by 16 toggles every 8 sys_clk cycles, and a
    // port's reset is taken two cycles after its request.
    reg [7:0] request_delayed;

    always @(posedge sys_clk) begin
        cycle <= cycle + 1;
        if (clock_on && cycle % 8 == 0)
            clock_alive <= ~clock_alive;
        request_delayed <= reset_request;
        quiet <= request_delayed;
    end

    task check;
        input condition;
        input [8*48-1:0] text;
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("FAIL %0t: %0s", $time, text);
            end
        end
    endtask

    // Cycles from now until enable[0] equals level
    task wait_enable;
        input level;
        input integer limit;
        output integer cycles;
        begin
            cycles = 0;
            while (enable[0] !== level && cycles < limit) begin
                @(posedge sys_clk);
                #1 cycles = cycles + 1;
            end
        end
    endtask

    integer taken;
    integer start;

    initial begin
        if (!$value$plusargs("fault=%d", fault))
            fault = 0;
        #20 reset = 1'b0;

        // CLOCK JUDGED BEFORE THE LINK COMES UP
        repeat (1200) @(posedge sys_clk);
        #1;
        check(clock_running[0] && !clock_stopped[0], "clock not judged running");
        check(!enable[0] && reset_request[0], "port enabled without link");

        // REJOIN AFTER THE STABLE TIME
        // The link takes two cycles to synchronize, the stable time counts
        // from the third, and the port is enabled 2^SHIFT cycles later.
        if (fault == 1)
            force monitor.below_shift = 32'h0000_00ff;
        @(negedge sys_clk);
        link_up = 8'hff;
        wait_enable(1'b1, 5000, taken);
        check(taken == (1 << SHIFT) + 3, "rejoin not after the stable time");
        if (taken != (1 << SHIFT) + 3)
            $display("    enabled after %0d cycles", taken);
        check(reset_request[0], "port reset released with the enable");
        start = cycle;
        while (reset_request[0] && cycle - start < 100)
            #8;
        check(cycle - start == JOIN_CYCLES, "port reset not released JOIN_CYCLES later");
        check(enable == 8'hff, "not every port enabled");

        // LINK LOSS
        repeat (50) @(posedge sys_clk);
        @(negedge sys_clk);
        link_up[0] = 1'b0;
        wait_enable(1'b0, 100, taken);
        check(taken == 3, "link loss not seen in three cycles");
        check(reset_request[0], "no reset request on link loss");
        check(enable[7:1] == 7'h7f, "another port disabled");

        // A link back for less than the stable time does not rejoin
        repeat (20) @(posedge sys_clk);
        @(negedge sys_clk);
        link_up[0] = 1'b1;
        repeat ((1 << SHIFT) - 20) @(posedge sys_clk);
        @(negedge sys_clk);
        link_up[0] = 1'b0;
        repeat (40) @(posedge sys_clk);
        #1;
        check(!enable[0], "rejoin before the stable time");
        @(negedge sys_clk);
        link_up[0] = 1'b1;
        wait_enable(1'b1, 5000, taken);
        check(taken == (1 << SHIFT) + 3, "second rejoin not after the stable time");
        release monitor.below_shift;

        // STOPPED CLOCK
        repeat (100) @(posedge sys_clk);
        clock_on = 1'b0;
        wait_enable(1'b0, 100, taken);
        check(taken <= 30, "stopped clock not seen");
        check(clock_stopped[0] && !clock_running[0], "clock not reported stopped");
        clock_on = 1'b1;
        wait_enable(1'b1, 5000, taken);
        check(enable[0], "no rejoin after the clock returned");

        // COMMANDED RESET
        // The port comes back as soon as the command ends and its reset is
        // seen, without the stable time.
        repeat (100) @(posedge sys_clk);
        @(negedge sys_clk);
        reset_command[0] = 1'b1;
        wait_enable(1'b0, 100, taken);
        check(taken == 3, "command not seen in three cycles");
        repeat (30) @(posedge sys_clk);
        @(negedge sys_clk);
        reset_command[0] = 1'b0;
        wait_enable(1'b1, 100, taken);
        check(taken == 3, "commanded reset did not rejoin at once");

        if (errors == 0) begin
            $display("PASS tb_port_monitor");
            $finish;
        end
        $fatal(1, "FAIL tb_port_monitor: %0d errors", errors);
    end

endmodule

`default_nettype wire
