// Loss time handshakes of one port crossing, per engine, and the disable rule.
`timescale 1ns / 1ps
`default_nettype none

module tb_port_crossing;

    reg eng_clk = 1'b0;
    reg sys_clk = 1'b0;
    reg rx_clk = 1'b0;
    always #5.333 eng_clk = !eng_clk;
    always #4 sys_clk = !sys_clk;
    initial begin
        #1.7;
        forever #4.0001 rx_clk = !rx_clk;
    end

    reg         reset = 1'b1;
    reg         enable = 1'b1;
    reg  [37:0] now = {2'd1, 36'd5000};
    reg  [75:0] loss_time = 76'd0;
    reg  [1:0]  loss_toggle = 2'b00;
    wire [1:0]  loss_ack;
    wire        port_enabled;
    wire [75:0] port_loss_time;

    always @(posedge eng_clk)
        now <= now + 38'd1;

    // DUT
    /* verilator lint_off PINCONNECTEMPTY */
    port_crossing #(.COUNTS(9)) dut (
        .sys_clk(sys_clk), .time_hold(1'b0), .time_gray(39'd0), .enable(enable),
        .rx_clk(rx_clk), .rx_power_on_reset(reset),
        .rx_time(), .rx_time_valid(),
        .counts(72'd0), .loss_time(loss_time), .loss_toggle(loss_toggle),
        .drop_event(2'b00), .drop_toggle(1'b0),
        .eng_clk(eng_clk), .eng_power_on_reset(reset), .eng_reset(reset),
        .eng_time(now), .loss_ack(loss_ack), .port_enabled(port_enabled),
        .port_loss_time(port_loss_time),
        .snapshot_strobe(1'b0), .visit_counter(4'd0),
        .visit_live(), .visit_captured(),
        .drop_ack(), .drop_valid(), .drop_detail(), .drop_taken(1'b0));
    /* verilator lint_on PINCONNECTEMPTY */

    integer errors = 0;

    `include "fail_task.vh"

    // PORT SIDE
    // A report waits for the engine side to echo the engine's previous
    // toggle, as the port does, and then holds its time until the echo.
    reg [37:0] expected_time [0:127];      // engine e at [64e + n]
    integer    reported_at [0:127];
    integer    queue_in [0:1];
    integer    queue_out [0:1];
    reg [1:0]  expected_ignored = 2'b00;    // reported while the port is out
    integer    longest = 0;
    integer    cycle = 0;

    always @(posedge eng_clk)
        cycle <= cycle + 1;

    task automatic report;
        input        engine;
        input [37:0] value;
        begin
            while (loss_ack[engine] !== loss_toggle[engine])
                @(posedge rx_clk);
            @(posedge rx_clk);
            #0.5;
            loss_time[38 * engine +: 38] = value;
            loss_toggle[engine] = !loss_toggle[engine];
            if (port_enabled) begin
                expected_time[64 * engine + queue_in[engine]] = value;
                reported_at[64 * engine + queue_in[engine]] = cycle;
                queue_in[engine] = queue_in[engine] + 1;
            end else begin
                expected_ignored[engine] = 1'b1;
            end
        end
    endtask

    // ENGINE SIDE CHECK
    // An engine's loss time may change only to its own next report, or to
    // the time of a disable, which both engines take in the same cycle.
    reg [75:0] last_seen = 76'd0;
    reg        disable_seen = 1'b0;
    reg [37:0] disable_time = 38'd0;
    reg        last_enabled = 1'b0;
    integer    e;

    always @(posedge eng_clk) begin
        #1;
        if (!reset) begin
            if (last_enabled && !port_enabled && !disable_seen) begin
                if (port_loss_time[37:0] !== port_loss_time[75:38]
                        || port_loss_time[37:0] + 38'd3 < now || port_loss_time[37:0] > now)
                    fail("disable did not set both engines' loss times to its time");
                disable_seen = 1'b1;
                disable_time = port_loss_time[37:0];
                last_seen = port_loss_time;
            end
            for (e = 0; e < 2; e = e + 1) begin
                if (port_loss_time[38 * e +: 38] !== last_seen[38 * e +: 38]) begin
                    if (queue_out[e] < queue_in[e]
                            && port_loss_time[38 * e +: 38] === expected_time[64 * e + queue_out[e]]) begin
                        if (cycle - reported_at[64 * e + queue_out[e]] > longest)
                            longest = cycle - reported_at[64 * e + queue_out[e]];
                        queue_out[e] = queue_out[e] + 1;
                    end else begin
                        fail(e == 0 ? "engine 0 loss time changed without a loss of engine 0"
                                    : "engine 1 loss time changed without a loss of engine 1");
                    end
                end
            end
            last_seen = port_loss_time;
            last_enabled = port_enabled;
        end
    end

    task settle;
        begin
            repeat (30) @(posedge eng_clk);
            if (queue_out[0] != queue_in[0] || queue_out[1] != queue_in[1])
                fail("reported loss time not delivered within 30 eng_clk cycles");
        end
    endtask

    // SCENARIOS
    integer k;

    initial begin
        queue_in[0] = 0;
        queue_in[1] = 0;
        queue_out[0] = 0;
        queue_out[1] = 0;
        #100;
        reset = 1'b0;
        repeat (10) @(posedge eng_clk);
        if (!port_enabled)
            fail("port not enabled");

        // One engine at a time
        report(1'b0, {2'd1, 36'd1000});
        settle;
        report(1'b1, {2'd1, 36'd2000});
        settle;
        report(1'b0, {2'd1, 36'd3000});
        settle;

        // Both engines at once and back to back
        for (k = 0; k < 6; k = k + 1) begin
            fork
                report(1'b0, {2'd1, 36'd10000} + k);
                report(1'b1, {2'd1, 36'd20000} + 7 * k);
            join
        end
        settle;
        for (k = 0; k < 6; k = k + 1)
            report(k % 3 == 0, {2'd2, 36'd300} + k);
        settle;
        if (port_loss_time !== {2'd2, 36'd303, 2'd2, 36'd305})
            fail("latest loss times not held");

        // DISABLE
        // The disable stands as the latest loss of both engines, and a loss
        // reported while the port is out is older than it.
        enable = 1'b0;
        repeat (10) @(posedge eng_clk);
        if (port_enabled || !disable_seen)
            fail("disable not taken");
        report(1'b0, {2'd2, 36'd400});
        report(1'b1, {2'd2, 36'd401});
        repeat (20) @(posedge eng_clk);
        if (port_loss_time !== {disable_time, disable_time})
            fail("loss reported while disabled replaced the disable time");
        enable = 1'b1;
        repeat (10) @(posedge eng_clk);
        if (!port_enabled)
            fail("port not enabled again");
        report(1'b1, {2'd2, 36'd500});
        settle;
        if (port_loss_time !== {2'd2, 36'd500, disable_time})
            fail("engine 1 loss after the rejoin");

        if (queue_out[0] < 8 || queue_out[1] < 8)
            fail("too few losses delivered");
        if (expected_ignored != 2'b11)
            fail("no loss reported while disabled");
        $display("delivered %0d and %0d loss times, longest %0d eng_clk cycles from the toggle",
                 queue_out[0], queue_out[1], longest);
        if (errors == 0) begin
            $display("PASS tb_port_crossing");
            $finish;
        end
        $fatal(1, "FAIL tb_port_crossing: %0d errors", errors);
    end

    initial begin
        #200000;
        $fatal(1, "FAIL tb_port_crossing: timeout");
    end

endmodule

`default_nettype wire
