// Event trace testbench: merge order, pops against stores, ring overflow with marker and lost count, queue losses, sys events.
`timescale 1ns / 1ps
`default_nettype none

module tb_event_trace;

    reg clk = 1'b0;
    reg sys_clk = 1'b0;
    reg power_on_reset = 1'b1;
    reg reset = 1'b1;

    always #5.333 clk = ~clk;
    always #4 sys_clk = ~sys_clk;

    integer bad = 0;
    integer failures = 0;
    integer checks = 0;

    reg  [37:0]  now = 38'd0;
    reg  [1:0]   engine_valid = 2'b00;
    reg  [7:0]   engine_type = 8'd0;
    reg  [119:0] engine_data = 120'd0;
    reg          unit_valid = 1'b0;
    reg  [3:0]   unit_type = 4'd0;
    reg  [21:0]  unit_detail = 22'd0;
    reg          sys_valid = 1'b0;
    reg  [3:0]   sys_type = 4'd0;
    reg  [21:0]  sys_detail = 22'd0;
    reg          clear = 1'b0;
    reg          read_request = 1'b0;
    reg  [1:0]   read_select = 2'd0;
    wire         read_valid;
    wire [31:0]  read_data;
    wire         overflow;

    always @(posedge clk)
        now <= now + 38'd1;

    event_trace dut (
        .clk(clk),
        .power_on_reset(power_on_reset),
        .reset(reset),
        .now(now),
        .engine_valid(engine_valid),
        .engine_type(engine_type),
        .engine_data(engine_data),
        .unit_valid(unit_valid),
        .unit_type(unit_type),
        .unit_detail(unit_detail),
        .sys_clk(sys_clk),
        .sys_power_on_reset(power_on_reset),
        .sys_valid(sys_valid),
        .sys_type(sys_type),
        .sys_detail(sys_detail),
        .clear(clear),
        .read_request(read_request),
        .read_select(read_select),
        .read_valid(read_valid),
        .read_data(read_data),
        .overflow(overflow)
    );

    task check;
        input         condition;
        input [511:0] message;
        begin
            checks = checks + 1;
            if (!condition) begin
                failures = failures + 1;
                $display("FAIL %0s", message);
            end
        end
    endtask

    // REGISTER READS
    reg [31:0] value;

    task read_register;
        input [1:0] select;
        begin
            @(posedge clk);
            read_request <= 1'b1;
            read_select <= select;
            @(posedge clk);
            read_request <= 1'b0;
            while (!read_valid)
                @(posedge clk);
            value = read_data;
            @(posedge clk);
        end
    endtask

    // The oldest record, high word first, then removed.
    reg [63:0] record;

    task pop_record;
        begin
            read_register(2'd2);
            record[63:32] = value;
            read_register(2'd3);
            record[31:0] = value;
        end
    endtask

    // A pop as the register bridge makes it. The low word is requested on
    // the edge that sees the high word's answer.
    task bridge_pop;
        begin
            @(posedge clk);
            read_request <= 1'b1;
            read_select <= 2'd2;
            @(posedge clk);
            read_request <= 1'b0;
            while (!read_valid)
                @(posedge clk);
            record[63:32] = read_data;
            read_request <= 1'b1;
            read_select <= 2'd3;
            @(posedge clk);
            read_request <= 1'b0;
            while (!read_valid)
                @(posedge clk);
            record[31:0] = read_data;
            @(posedge clk);
        end
    endtask

    // ENGINE RECORDS
    // Engine e writes type 6 with the record number in the detail and its
    // own time in the time field.
    task engine_records;
        input [1:0]  engines;
        input [21:0] number;
        begin
            engine_valid <= engines;
            engine_type <= {4'd7, 4'd6};
            engine_data <= {2'd1, 36'h111111111, number, 2'd0, 36'h000000000, number};
            @(posedge clk);
            engine_valid <= 2'b00;
        end
    endtask

    // SYS EVENTS AS SYS_EVENTS SENDS THEM
    // One record for a sys_clk cycle, then fifteen idle cycles.
    task sys_event;
        input [3:0]  kind;
        input [21:0] detail;
        begin
            @(posedge sys_clk);
            sys_valid <= 1'b1;
            sys_type <= kind;
            sys_detail <= detail;
            @(posedge sys_clk);
            sys_valid <= 1'b0;
            repeat (14) @(posedge sys_clk);
        end
    endtask

    integer i;
    integer stored;
    integer marker_total;
    integer engine_zero_count;
    integer engine_one_count;
    integer lost;
    integer last_engine_one;
    reg     in_order;
    reg [12:0] high_word;
    integer lead;
    integer pop_whole;
    integer pop_left;
    integer pop_errors;
    reg [63:0] expected;
    reg [37:0] released;
    integer sys_sent;
    integer sys_kept;
    integer marker_place;
    reg     stamped;

    initial begin
        if (!$value$plusargs("bad=%d", bad))
            bad = 0;

        #50;
        power_on_reset = 1'b0;
        #30;
        @(posedge clk);
        reset <= 1'b0;
        repeat (4) @(posedge clk);

        // TWO WRITERS IN ONE CYCLE
        // Engine 0, engine 1 and an eng event in the same cycle, and a sys
        // event at about the same time, are stored in that order. A bad run
        // presents engine 1 one cycle early.
        if (bad == 2) begin
            engine_records(2'b10, 22'd1);
            engine_records(2'b01, 22'd0);
        end else begin
            engine_valid <= 2'b11;
            engine_type <= {4'd7, 4'd6};
            engine_data <= {2'd1, 36'h111111111, 22'd1, 2'd0, 36'h000000000, 22'd0};
            unit_valid <= 1'b1;
            unit_type <= 4'd3;
            unit_detail <= {3'd5, 13'd0, 6'd7};
            @(posedge clk);
            engine_valid <= 2'b00;
            unit_valid <= 1'b0;
        end
        @(posedge sys_clk);
        sys_valid <= 1'b1;
        sys_type <= 4'd2;
        sys_detail <= {3'd6, 1'b1, 1'b1, 1'b0, 16'd0};
        @(posedge sys_clk);
        sys_valid <= 1'b0;
        repeat (20) @(posedge clk);

        read_register(2'd0);
        check(value == ((bad == 2) ? 32'd3 : 32'd4), "four records stored");
        pop_record;
        check(record[63:60] == 4'd6 && record[21:0] == 22'd0 && record[57:22] == 36'h0, "engine 0 first");
        pop_record;
        check(record[63:60] == 4'd7 && record[21:0] == 22'd1 && record[59:58] == 2'd1
              && record[57:22] == 36'h111111111, "engine 1 second, with its own time");
        pop_record;
        check(record[63:60] == 4'd3 && record[21:0] == {3'd5, 13'd0, 6'd7}, "eng event third");
        pop_record;
        check(record[63:60] == 4'd2 && record[21:19] == 3'd6 && record[57:22] > 36'd4, "sys event last, stamped");
        read_register(2'd0);
        check(value == 32'd0, "ring empty after the reads");
        read_register(2'd3);
        check(value == 32'd0, "empty ring reads zero");

        // POP AGAINST A STORE
        // On an empty ring an engine record is offered 0 to 12 cycles after
        // the start of a wait of four cycles and a pop, so it is stored
        // before the pop's first read, between its two reads or after them.
        // The pop takes the whole record, or reads two zero words and leaves
        // the record for the next pop. A bad run offers a second record.
        pop_whole = 0;
        pop_left = 0;
        pop_errors = 0;
        for (lead = 0; lead <= 12; lead = lead + 1) begin
            expected = {4'd6, 2'd0, 36'h000000000, 22'h2a0000 + lead[21:0]};
            fork
                begin
                    repeat (4) @(posedge clk);
                    bridge_pop;
                end
                begin
                    repeat (lead) @(posedge clk);
                    engine_records(2'b01, 22'h2a0000 + lead[21:0]);
                    if (bad == 7)
                        engine_records(2'b01, 22'h2a0000 + lead[21:0]);
                end
            join
            repeat (6) @(posedge clk);
            read_register(2'd0);
            if (record == 64'd0) begin
                pop_left = pop_left + 1;
                if (value != 32'd1)
                    pop_errors = pop_errors + 1;
                bridge_pop;
                read_register(2'd0);
            end else begin
                pop_whole = pop_whole + 1;
            end
            if (record != expected || value != 32'd0) begin
                pop_errors = pop_errors + 1;
                $display("     store at %0d: record %h, then TRACE_STATUS %h", lead, record, value);
            end
        end
        read_register(2'd1);
        check(pop_errors == 0 && value == 32'd0, "pop against a store takes the whole record or leaves it");
        check(pop_whole > 0 && pop_left > 0, "stores fell before and after the pop's first read");

        // RING OVERFLOW
        // 4096 records fill the ring. The five after them are lost. A bad
        // run stops one short, so nothing is lost; another loses six.
        for (i = 0; i < 4096 - ((bad == 1) ? 1 : 0); i = i + 1)
            engine_records(2'b01, i);
        repeat (10) @(posedge clk);
        read_register(2'd0);
        check(value == ((bad == 1) ? 32'd4095 : 32'd4096), "ring full without loss");
        check(!overflow, "no overflow while every record fits");
        for (i = 0; i < ((bad == 3) ? 6 : 5); i = i + 1)
            engine_records(2'b01, 22'h3f0000 + i);
        repeat (10) @(posedge clk);
        read_register(2'd0);
        check(value == {15'd0, 1'b1, 3'd0, 13'd4096}, "TRACE_STATUS full with the overflow flag");
        check(overflow, "overflow flag set");
        read_register(2'd1);
        check(value == 32'd5, "lost count of five");

        // HI does not remove. Removing one record makes room for the marker.
        read_register(2'd2);
        high_word = value[12:0];
        read_register(2'd2);
        check(value[12:0] == high_word, "TRACE_HI has no side effect");
        pop_record;
        check(record[63:60] == 4'd6 && record[21:0] == 22'd0, "oldest record first");
        repeat (5) @(posedge clk);
        read_register(2'd0);
        check(value[12:0] == 13'd4096, "marker stored in the freed place");
        in_order = 1'b1;
        for (i = 1; i < 4096; i = i + 1) begin
            pop_record;
            if (record[63:60] != 4'd6 || record[21:0] != i)
                in_order = 1'b0;
        end
        check(in_order, "records 1..4095 in order");
        pop_record;
        check(record[63:60] == 4'd1 && record[21:0] == 22'd5, "overflow marker counts the five");
        read_register(2'd0);
        check(value == {15'd0, 1'b1, 16'd0}, "ring empty, flag still set");

        // CLEAR
        @(posedge clk);
        clear <= 1'b1;
        @(posedge clk);
        clear <= 1'b0;
        read_register(2'd1);
        check(value == 32'd0 && !overflow, "clear resets the flag and the lost count");

        // QUEUE LOSSES
        // Both engines write for ten cycles. Engine 1's queue fills at four
        // and a marker takes a store cycle from engine 0, so both lose
        // records. Every record is stored or counted in a marker.
        for (i = 0; i < 10; i = i + 1)
            engine_records((bad == 4 && i == 9) ? 2'b01 : 2'b11, i);
        repeat (40) @(posedge clk);
        read_register(2'd1);
        lost = value;
        read_register(2'd0);
        stored = value[12:0];
        marker_total = 0;
        engine_zero_count = 0;
        engine_one_count = 0;
        last_engine_one = -1;
        in_order = 1'b1;
        for (i = 0; i < stored; i = i + 1) begin
            pop_record;
            if (record[63:60] == 4'd1)
                marker_total = marker_total + record[21:0];
            if (record[63:60] == 4'd6)
                engine_zero_count = engine_zero_count + 1;
            if (record[63:60] == 4'd7) begin
                engine_one_count = engine_one_count + 1;
                if (record[21:0] != last_engine_one + 1)
                    in_order = 1'b0;
                last_engine_one = record[21:0];
            end
        end
        check(lost >= 6 && marker_total == lost, "markers carry every queue loss");
        check(engine_zero_count + engine_one_count + lost == 20, "queued records stored or lost");
        check(engine_one_count == 4 && in_order, "engine 1 kept its first four records");

        // SYS LOSSES
        // A burst on sys_clk overruns the four-record crossing while engine 0
        // holds the ring. The losses are counted on the eng side.
        @(posedge clk);
        clear <= 1'b1;
        @(posedge clk);
        clear <= 1'b0;
        fork
            begin
                for (i = 0; i < 20; i = i + 1)
                    engine_records(2'b01, i);
            end
            begin
                @(posedge sys_clk);
                sys_valid <= 1'b1;
                sys_type <= 4'd12;
                repeat ((bad == 5) ? 13 : 12) @(posedge sys_clk);
                sys_valid <= 1'b0;
            end
        join
        repeat (40) @(posedge clk);
        read_register(2'd1);
        lost = value;
        read_register(2'd0);
        stored = value[12:0];
        marker_total = 0;
        engine_zero_count = 0;
        engine_one_count = 0;
        for (i = 0; i < stored; i = i + 1) begin
            pop_record;
            if (record[63:60] == 4'd1)
                marker_total = marker_total + record[21:0];
            if (record[63:60] == 4'd6)
                engine_zero_count = engine_zero_count + 1;
            if (record[63:60] == 4'd12)
                engine_one_count = engine_one_count + 1;
        end
        check(marker_total == lost && engine_zero_count + engine_one_count + lost == 32,
              "sys events stored or counted lost");
        check(engine_one_count >= 4 && engine_one_count < 12, "sys crossing held four and lost the rest");

        // RESET
        engine_records(2'b01, 22'd1);
        repeat (5) @(posedge clk);
        reset <= bad != 6;
        repeat (3) @(posedge clk);
        reset <= 1'b0;
        read_register(2'd0);
        check(value == 32'd0, "eng reset clears the ring");

        // SYS EVENTS THROUGH A LONG RESET
        // Nine link changes reach the crossing while the trace is held in
        // reset for 12 us. The crossing keeps the first four for the ring
        // after the release, stamped when taken, and the other five are
        // counted lost with a marker ahead of the four. A bad run sends
        // eight.
        @(posedge clk);
        clear <= 1'b1;
        @(posedge clk);
        clear <= 1'b0;
        @(posedge clk);
        reset <= 1'b1;
        repeat (20) @(posedge clk);
        sys_sent = (bad == 8) ? 8 : 9;
        for (i = 0; i < sys_sent; i = i + 1)
            sys_event(4'd2, {3'd3, 3'd0, 16'h5a00 + i[15:0]});
        repeat (1000) @(posedge clk);
        @(posedge clk);
        reset <= 1'b0;
        released = now;
        repeat (40) @(posedge clk);
        read_register(2'd0);
        check(value == {15'd0, 1'b1, 3'd0, 13'd5}, "long reset: marker and four records stored, overflow flag");
        check(overflow, "long reset: overflow flag set");
        read_register(2'd1);
        check(value == 32'd5, "long reset: lost count of five");
        marker_total = 0;
        marker_place = -1;
        sys_kept = 0;
        stamped = 1'b1;
        for (i = 0; i < 5; i = i + 1) begin
            pop_record;
            if (record[63:60] == 4'd1) begin
                marker_total = marker_total + record[21:0];
                marker_place = i;
            end else begin
                if (record[63:60] == 4'd2 && record[21:0] == {3'd3, 3'd0, 16'h5a00 + sys_kept[15:0]})
                    sys_kept = sys_kept + 1;
                if (record[57:22] < released[35:0])
                    stamped = 1'b0;
            end
        end
        check(marker_total == 5, "long reset: one marker carries the five lost");
        check(marker_place == 0, "long reset: marker ahead of the waiting records");
        check(sys_kept == 4, "long reset: first four sys events kept in order");
        check(stamped, "long reset: kept records stamped after the release");

        // The next sys event after the marker is stored normally
        sys_event(4'd12, 22'd2);
        repeat (20) @(posedge clk);
        read_register(2'd0);
        check(value == {15'd0, 1'b1, 3'd0, 13'd1}, "sys event after the release stored");
        pop_record;
        check(record[63:60] == 4'd12 && record[21:0] == 22'd2, "sys event after the marker is the epoch change");
        @(posedge clk);
        clear <= 1'b1;
        @(posedge clk);
        clear <= 1'b0;

        // SYS EVENT IN A SHORT RESET
        // One link change crosses while the trace is in reset for six
        // cycles and enters the ring after the release. A bad run sends it
        // before the reset, so the reset clears it with the ring.
        repeat (10) @(posedge clk);
        if (bad == 9) begin
            sys_event(4'd2, {3'd4, 3'd0, 16'h0e0f});
            repeat (10) @(posedge clk);
        end
        @(posedge clk);
        reset <= 1'b1;
        fork
            begin
                repeat (6) @(posedge clk);
                reset <= 1'b0;
                released = now;
            end
            begin
                if (bad != 9)
                    sys_event(4'd2, {3'd4, 3'd0, 16'h0e0f});
            end
        join
        repeat (20) @(posedge clk);
        read_register(2'd0);
        check(value == 32'd1, "short reset: the sys event is in the ring, no overflow");
        read_register(2'd1);
        check(value == 32'd0, "short reset: nothing lost");
        pop_record;
        check(record[63:60] == 4'd2 && record[21:0] == {3'd4, 3'd0, 16'h0e0f} && record[57:22] >= released[35:0],
              "short reset: link change stamped after the release");

        if (failures == 0)
            $display("PASS tb_event_trace (%0d checks)", checks);
        else
            $display("FAIL tb_event_trace: %0d of %0d checks failed", failures, checks);
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL tb_event_trace: timeout");
        $finish;
    end

endmodule

`default_nettype wire
