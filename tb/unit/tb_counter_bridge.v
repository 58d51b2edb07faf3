// Port counter reads through the eng_clk register bridge, cut off by eng_clk resets.
`timescale 1ns / 1ps
`default_nettype none

module tb_counter_bridge;

    reg sys_clk = 1'b0;
    reg eng_clk = 1'b0;
    always #4 sys_clk = !sys_clk;
    always #5.333 eng_clk = !eng_clk;

    reg power_on_reset = 1'b1;
    reg eng_reset = 1'b1;

    integer errors = 0;

    `include "fail_task.vh"

    // BRIDGE AND PORT COUNTERS
    reg          bridge_request = 1'b0;
    reg          bridge_write = 1'b0;
    reg  [9:0]   bridge_address = 10'd0;
    reg  [2:0]   bridge_command = 3'd0;
    wire         bridge_acknowledge;
    wire [31:0]  bridge_read_data;
    wire         bridge_no_answer;
    wire [1:0]   status_flags;
    wire         snapshot;
    wire         forced_export;
    wire         trace_clear;
    wire         stats_read_request;
    wire [8:0]   stats_read_address;
    reg          stats_read_valid = 1'b0;
    reg  [31:0]  stats_read_data = 32'd0;
    wire         trace_read_request;
    wire [1:0]   trace_read_select;
    wire         other_read_request;
    wire [9:0]   other_read_address;
    wire         other_read_valid;
    wire [31:0]  other_read_data;

    regbus_eng bridge (
        .clk(eng_clk), .reset(eng_reset),
        .bridge_request(bridge_request), .bridge_write(bridge_write),
        .bridge_address(bridge_address), .bridge_command(bridge_command),
        .bridge_acknowledge(bridge_acknowledge), .bridge_read_data(bridge_read_data),
        .bridge_no_answer(bridge_no_answer), .status_flags(status_flags),
        .snapshot(snapshot), .forced_export(forced_export), .trace_clear(trace_clear),
        .snapshot_done(1'b0), .trace_overflow(1'b0),
        .stats_read_request(stats_read_request), .stats_read_address(stats_read_address),
        .stats_read_valid(stats_read_valid), .stats_read_data(stats_read_data),
        .trace_read_request(trace_read_request), .trace_read_select(trace_read_select),
        .trace_read_valid(1'b0), .trace_read_data(32'd0),
        .other_read_request(other_read_request), .other_read_address(other_read_address),
        .other_read_valid(other_read_valid), .other_read_data(other_read_data));

    reg  [37:0]  now = 38'd0;
    reg  [447:0] engine_counts = 448'd0;
    reg          snapshot_strobe = 1'b0;
    wire [3:0]   visit_counter;
    wire [7:0]   drop_taken;
    wire         trace_valid;
    wire [3:0]   trace_type;
    wire [21:0]  trace_detail;

    always @(posedge eng_clk)
        now <= now + 38'd1;

    port_counters counters (
        .clk(eng_clk), .power_on_reset(power_on_reset), .now(now),
        .visit_counter(visit_counter), .visit_live(64'd0), .visit_captured(64'd0),
        .port_enabled(8'hff), .flush_done(16'd0), .flush_count(96'd0),
        .engine_counts(engine_counts),
        .snapshot_strobe(snapshot_strobe),
        .read_request(other_read_request), .read_address(other_read_address),
        .read_valid(other_read_valid), .read_data(other_read_data),
        .drop_valid(8'd0), .drop_detail(16'd0), .drop_taken(drop_taken),
        .trace_reset(eng_reset), .trace_valid(trace_valid), .trace_type(trace_type),
        .trace_detail(trace_detail));

    // STATISTICS UNIT STAND-IN
    // The strobe follows the snapshot command a few cycles later, at the
    // end of the unit's round. A read is answered after stats_delay cycles
    // with 5a in the top byte and the address below, so an answer of
    // port_counters (6b in the top byte) is told apart.
    integer stats_delay = 100;
    integer stats_wait = -1;
    reg [8:0] stats_address = 9'd0;
    reg [3:0] strobe_delay = 4'd0;

    always @(posedge eng_clk or posedge eng_reset) begin
        if (eng_reset) begin
            stats_read_valid <= 1'b0;
            stats_wait <= -1;
            strobe_delay <= 4'd0;
            snapshot_strobe <= 1'b0;
        end else begin
            stats_read_valid <= 1'b0;
            if (stats_read_request) begin
                stats_wait <= stats_delay;
                stats_address <= stats_read_address;
            end else if (stats_wait > 0) begin
                stats_wait <= stats_wait - 1;
            end else if (stats_wait == 0) begin
                stats_read_valid <= 1'b1;
                stats_read_data <= {8'h5a, 15'd0, stats_address};
                stats_wait <= -1;
            end
            strobe_delay <= {strobe_delay[2:0], snapshot};
            snapshot_strobe <= strobe_delay[3];
        end
    end

    // PORT COUNTER ANSWERS
    // Each answer must belong to a request made since the last eng_clk
    // reset. An answer given while the reset is high reaches no bridge.
    integer live_reads = 0;
    integer eng_cycle = 0;
    integer strobe_cycle = 0;
    integer request_cycle = 0;

    always @(posedge eng_clk) begin
        eng_cycle = eng_cycle + 1;
        if (snapshot_strobe)
            strobe_cycle = eng_cycle;
        if (eng_reset) begin
            live_reads = 0;
        end else begin
            if (other_read_valid) begin
                if (live_reads == 0) begin
                    fail("port_counters answered a read that an eng_clk reset cut off");
                    $display("  answer %h", other_read_data);
                end else begin
                    live_reads = live_reads - 1;
                end
            end
            if (other_read_request) begin
                live_reads = live_reads + 1;
                request_cycle = eng_cycle;
            end
        end
    end

    // SYS SIDE
    // As the register file does: a request rises only after the previous
    // acknowledgment has fallen, and an eng_clk domain seen in reset ends
    // the access with status 3, dropping a request already raised.
    (* keep *) reg acknowledge_meta = 1'b0;
    reg acknowledge_sync = 1'b0;
    reg eng_reset_meta = 1'b1;
    reg eng_in_reset = 1'b1;

    always @(posedge sys_clk) begin
        acknowledge_meta <= bridge_acknowledge;
        acknowledge_sync <= acknowledge_meta;
        eng_reset_meta <= eng_reset;
        eng_in_reset <= eng_reset_meta;
    end

    reg  [2:0]  status;
    reg  [31:0] data;
    reg         finished;

    task access;
        input        write;
        input [9:0]  address;
        input [2:0]  command;
        begin
            @(posedge sys_clk);
            #1 bridge_write = write;
            bridge_address = address;
            bridge_command = command;
            @(posedge sys_clk);
            while (acknowledge_sync && !eng_in_reset)
                @(posedge sys_clk);
            if (eng_in_reset) begin
                status = 3'd3;
                data = 32'd0;
            end else begin
                #1 bridge_request = 1'b1;
                finished = 1'b0;
                while (!finished) begin
                    @(posedge sys_clk);
                    if (eng_in_reset) begin
                        status = 3'd3;
                        data = 32'd0;
                        finished = 1'b1;
                    end else if (acknowledge_sync) begin
                        status = bridge_no_answer ? 3'd1 : 3'd0;
                        data = bridge_read_data;
                        finished = 1'b1;
                    end
                end
                #1 bridge_request = 1'b0;
            end
        end
    endtask

    function [31:0] statistics_word;
        input [9:0] address;
        statistics_word = {8'h5a, 15'd0, 1'b0, address[7:0]};
    endfunction

    task read_expect;
        input [9:0]  address;
        input [31:0] expected;
        input [8*40-1:0] when;
        begin
            access(1'b0, address, 3'd0);
            if (status != 3'd0 || data !== expected) begin
                fail("read answered with another register's value or status");
                $display("  %0s: read %h gave %h status %0d, expected %h status 0", when, address,
                         data, status, expected);
            end
        end
    endtask

    // CUT OFF READS
    // A snapshot command starts the pass, a read of an engine counter waits
    // behind it, and an eng_clk reset of hold cycles asserts cut cycles
    // after the read reached port_counters. The sys side sees the release
    // and reads at once, a statistics word that answers late or another
    // engine counter, and then a statistics word again.
    reg  [31:0] engine_value [0:13];
    integer     trials = 0;
    integer     in_pass = 0;
    integer     i;
    integer     hold;
    integer     cut;
    integer     other;
    integer     register;

    task cut_trial;
        input integer cut_cycles;
        input integer hold_cycles;
        input integer next_other;          // the next read goes to port_counters
        begin
            register = trials % 7;
            for (i = 0; i < 14; i = i + 1) begin
                engine_value[i] = {8'h6b, 8'd0, trials[7:0], i[7:0]};
                engine_counts[32*i +: 32] = engine_value[i];
            end

            access(1'b1, 10'd0, 3'b001);
            if (status != 3'd0)
                fail("snapshot command not done");

            fork
                access(1'b0, 10'h200 + register, 3'd0);
                begin
                    @(posedge eng_clk);
                    while (!other_read_request)
                        @(posedge eng_clk);
                    repeat (cut_cycles) @(posedge eng_clk);
                    #1 eng_reset = 1'b1;
                    repeat (hold_cycles) @(posedge eng_clk);
                    #1 eng_reset = 1'b0;
                end
            join
            if (status != 3'd3) begin
                fail("read cut off by an eng_clk reset did not end with status 3");
                $display("  read %h status %0d", 10'h200 + register, status);
            end
            if (request_cycle > strobe_cycle && request_cycle - strobe_cycle < 50)
                in_pass = in_pass + 1;

            while (eng_in_reset)
                @(posedge sys_clk);
            if (next_other)
                read_expect(10'h210 + register, engine_value[7 + register], "next read, port_counters");
            else
                read_expect(10'h100 + register, statistics_word(10'h100 + register), "next read, statistics");
            read_expect(10'h108, statistics_word(10'h108), "read after");
            trials = trials + 1;
        end
    endtask

    initial begin
        #40 power_on_reset = 1'b0;
        repeat (4) @(posedge eng_clk);
        #1 eng_reset = 1'b0;

        // First round after power-on, then plain reads
        repeat (150) @(posedge eng_clk);
        for (i = 0; i < 14; i = i + 1) begin
            engine_value[i] = {8'h6b, 16'hffff, i[7:0]};
            engine_counts[32*i +: 32] = engine_value[i];
        end
        access(1'b1, 10'd0, 3'b001);
        repeat (120) @(posedge eng_clk);
        read_expect(10'h203, engine_value[3], "plain read, port_counters");
        read_expect(10'h105, statistics_word(10'h105), "plain read, statistics");

        // Resets of 6 and 7 cycles, as a commanded one, from the request to
        // past the end of the pass, and one of 100 cycles
        for (cut = 2; cut <= 72; cut = cut + 10)
            for (hold = 6; hold <= 7; hold = hold + 1)
                for (other = 0; other <= 1; other = other + 1)
                    cut_trial(cut, hold, other);
        cut_trial(2, 100, 0);
        cut_trial(2, 100, 1);

        if (in_pass != trials) begin
            fail("a read cut off by the reset did not wait for the snapshot pass");
            $display("  %0d of %0d cut off reads waited", in_pass, trials);
        end

        if (errors == 0) begin
            $display("PASS tb_counter_bridge: %0d trials, %0d reads in the pass", trials, in_pass);
            $finish;
        end
        $fatal(1, "FAIL tb_counter_bridge: %0d errors", errors);
    end

    // TIMEOUT
    initial begin
        #(2000000.0);
        $fatal(1, "FAIL tb_counter_bridge: timeout");
    end

endmodule

`default_nettype wire
