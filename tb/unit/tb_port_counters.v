// Receive counter crossings extended to 32 bits, snapshot reads, reads cut off by an eng_clk reset, and the flush and drop trace records.
`timescale 1ns / 1ps
`default_nettype none

module tb_port_counters;

    reg clk = 1'b0;
    reg sys_clk = 1'b0;
    reg [7:0] rx_clk = 8'd0;
    always #5.333 clk = !clk;
    always #4 sys_clk = !sys_clk;

    // Receive clocks 100 ppm either side of 125 MHz, each with its own phase
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : rx
            initial begin
                #(1.1 * g + 0.37);
                forever #(4.0 * (1.0 + (g - 3.5) * 0.0000286)) rx_clk[g] = !rx_clk[g];
            end
        end
    endgenerate

    reg          reset = 1'b1;
    reg [37:0]   now = 38'd0;
    reg [7:0]    port_enabled = 8'hff;
    reg [15:0]   flush_done = 16'd0;
    reg [95:0]   flush_count = 96'd0;
    reg [447:0]  engine_counts = 448'd0;
    reg          snapshot_strobe = 1'b0;
    reg          read_request = 1'b0;
    reg [9:0]    read_address = 10'd0;
    wire         read_valid;
    wire [31:0]  read_data;
    reg [7:0]    drop_valid = 8'd0;
    reg [15:0]   drop_detail = 16'd0;
    wire [7:0]   drop_taken;
    reg          trace_reset = 1'b0;
    wire         trace_valid;
    wire [3:0]   trace_type;
    wire [21:0]  trace_detail;
    wire [3:0]   visit_counter;
    wire [63:0]  visit_live;
    wire [63:0]  visit_captured;

    port_counters counters (
        .clk(clk), .power_on_reset(reset), .now(now),
        .visit_counter(visit_counter), .visit_live(visit_live), .visit_captured(visit_captured),
        .port_enabled(port_enabled),
        .flush_done(flush_done), .flush_count(flush_count), .engine_counts(engine_counts),
        .snapshot_strobe(snapshot_strobe),
        .read_request(read_request), .read_address(read_address),
        .read_valid(read_valid), .read_data(read_data),
        .drop_valid(drop_valid), .drop_detail(drop_detail), .drop_taken(drop_taken),
        .trace_reset(trace_reset), .trace_valid(trace_valid), .trace_type(trace_type),
        .trace_detail(trace_detail));

    integer errors = 0;
    integer fault = 0;
    integer seed = 5;
    integer p;
    integer k;
    integer i;
    integer round;
    integer hold;
    integer cut;
    integer stale;
    integer cycle;
    reg [9:0] cut_address;
    integer reads = 0;
    integer visits = 0;
    integer snapshots = 0;
    integer longest_wait = 0;
    integer largest_step = 0;

    always @(posedge clk)
        now <= now + 38'd1;

    // RECEIVE COUNTERS
    // Each port keeps the full count of every counter beside the 8 bits
    // that cross. Counter 0 steps in every rx_clk cycle, the highest rate
    // the port can give, and the others at random rates. Fault 1 adds 300
    // at once, more than the crossing can carry between two visits.
    reg [31:0] full [0:71];              // port p counter i at 9p+i
    reg [31:0] full_late [0:71];         // as count_gray, one rx_clk later
    reg [31:0] full_meta [0:71];
    reg [31:0] full_stable [0:71];
    reg [31:0] full_captured [0:71];
    reg [31:0] full_visit [0:7];         // the value behind visit_live
    reg [3:0]  visit_model [0:7];        // index held in visit_hot
    reg        counting = 1'b0;
    reg        jump = 1'b0;

    generate
        for (g = 0; g < 8; g = g + 1) begin : port
            wire [71:0] low;
            integer     c;
            integer     port_seed;

            initial port_seed = 11 + g;

            genvar b;
            for (b = 0; b < 9; b = b + 1) begin : counter
                assign low[8*b +: 8] = full[9*g + b][7:0];
            end

            always @(posedge rx_clk[g] or posedge reset) begin
                if (reset) begin
                    for (c = 0; c < 9; c = c + 1) begin
                        full[9*g + c] <= 32'd0;
                        full_late[9*g + c] <= 32'd0;
                    end
                end else begin
                    for (c = 0; c < 9; c = c + 1) begin
                        if (jump && g == 2 && c == 3)
                            full[9*g + c] <= full[9*g + c] + 32'd300;
                        else if (counting && (c == 0 || ($random(port_seed) & ((1 << (c % 4)) - 1)) == 0))
                            full[9*g + c] <= full[9*g + c] + 32'd1;
                        full_late[9*g + c] <= full[9*g + c];
                    end
                end
            end

            always @(posedge clk or posedge reset) begin
                if (reset) begin
                    for (c = 0; c < 9; c = c + 1) begin
                        full_meta[9*g + c] <= 32'd0;
                        full_stable[9*g + c] <= 32'd0;
                        full_captured[9*g + c] <= 32'd0;
                    end
                    full_visit[g] <= 32'd0;
                    visit_model[g] <= 4'd0;
                end else begin
                    for (c = 0; c < 9; c = c + 1) begin
                        full_meta[9*g + c] <= full_late[9*g + c];
                        full_stable[9*g + c] <= full_meta[9*g + c];
                        if (snapshot_strobe)
                            full_captured[9*g + c] <= full_stable[9*g + c];
                    end
                    visit_model[g] <= crossing.visit_select;
                    full_visit[g] <= visit_model[g] < 4'd9
                                     ? full_stable[9*g + visit_model[g]] : 32'd0;
                end
            end

            // The rest of the crossing is tied off
            /* verilator lint_off PINCONNECTEMPTY */
            port_crossing #(.COUNTS(9)) crossing (
                .sys_clk(sys_clk), .time_hold(1'b0), .time_gray(39'd0), .enable(1'b1),
                .rx_clk(rx_clk[g]), .rx_power_on_reset(reset),
                .rx_time(), .rx_time_valid(),
                .counts(low), .loss_time(76'd0), .loss_toggle(2'b00),
                .drop_event(2'b00), .drop_toggle(1'b0),
                .eng_clk(clk), .eng_power_on_reset(reset), .eng_reset(reset),
                .eng_time(now), .loss_ack(), .port_enabled(), .port_loss_time(),
                .snapshot_strobe(snapshot_strobe), .visit_counter(visit_counter),
                .visit_live(visit_live[8*g +: 8]), .visit_captured(visit_captured[8*g +: 8]),
                .drop_ack(), .drop_valid(), .drop_detail(), .drop_taken(1'b0));
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

    // VISIT CHECK
    // Every total written must be the full count behind the visit's live
    // value, and a visit may see at most 255 steps since the last one.
    reg [31:0] visit_full [3:6];
    reg [31:0] last_total [0:71];
    integer    index;
    reg [31:0] step;

    always @(posedge clk) begin
        visit_full[3] <= full_visit[counters.address_stage[2][2:0]];
        visit_full[4] <= visit_full[3];
        visit_full[5] <= visit_full[4];
        visit_full[6] <= visit_full[5];
        if (!reset && counters.valid_stage[6]) begin
            index = 9 * counters.address_stage[6][2:0] + counters.address_stage[6][6:3];
            visits = visits + 1;
            step = visit_full[6] - (counters.clear_stage[6] ? 32'd0 : last_total[index]);
            if (step > largest_step)
                largest_step = step;
            if (step > 255) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("FAIL %0t: counter %0d stepped %0d times between visits", $time, index, step);
            end
            if (counters.total_next !== visit_full[6]) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("FAIL %0t: counter %0d total %0d, expected %0d", $time, index,
                             counters.total_next, visit_full[6]);
            end
            last_total[index] = visit_full[6];
        end
    end

    // STIMULUS VALUES
    reg [31:0] flushed [0:7];
    reg [31:0] engine_value [0:13];
    reg [37:0] snap_time;
    reg [31:0] snap_value [0:71];

    // READ CHECK
    // An idle read answers five cycles after its request, and the request
    // is held for one cycle only. A read in a snapshot pass waits for it.
    task read_check;
        input [9:0]  address;
        input [31:0] expected;
        input        idle;
        integer wait_cycles;
        begin
            @(negedge clk);
            read_request = 1'b1;
            read_address = address;
            @(negedge clk);
            read_request = 1'b0;
            read_address = $random(seed);
            wait_cycles = 1;
            while (!read_valid && wait_cycles < 200) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            reads = reads + 1;
            if (wait_cycles > longest_wait)
                longest_wait = wait_cycles;
            if (!read_valid || (idle && wait_cycles != 5) || wait_cycles > 83 || read_data !== expected) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("FAIL %0t: read %h gave %h after %0d cycles, expected %h", $time,
                             address, read_data, wait_cycles, expected);
            end
            @(negedge clk);
            if (read_valid) begin
                errors = errors + 1;
                $display("FAIL %0t: read_valid held for more than one cycle", $time);
            end
        end
    endtask

    task snapshot;
        begin
            @(negedge clk);
            snapshot_strobe = 1'b1;
            snap_time = now;
            @(posedge clk);
            #1;
            for (i = 0; i < 72; i = i + 1)
                snap_value[i] = full_captured[i];
            @(negedge clk);
            snapshot_strobe = 1'b0;
            snapshots = snapshots + 1;
        end
    endtask

    // A read in the strobe cycle itself waits longest, 83 cycles
    task snapshot_with_read;
        input [9:0] address;
        input integer index;
        integer wait_cycles;
        begin
            @(negedge clk);
            snapshot_strobe = 1'b1;
            read_request = 1'b1;
            read_address = address;
            snap_time = now;
            @(posedge clk);
            #1;
            for (i = 0; i < 72; i = i + 1)
                snap_value[i] = full_captured[i];
            @(negedge clk);
            snapshot_strobe = 1'b0;
            read_request = 1'b0;
            snapshots = snapshots + 1;
            wait_cycles = 1;
            while (!read_valid && wait_cycles < 200) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            reads = reads + 1;
            if (wait_cycles > longest_wait)
                longest_wait = wait_cycles;
            if (!read_valid || wait_cycles > 83 || read_data !== snap_value[index]) begin
                errors = errors + 1;
                $display("FAIL %0t: read %h in the strobe cycle gave %h after %0d cycles, expected %h",
                         $time, address, read_data, wait_cycles, snap_value[index]);
            end
        end
    endtask

    task read_ports;
        begin
            for (p = 0; p < 8; p = p + 1) begin
                for (i = 0; i < 9; i = i + 1)
                    read_check(10'h040 + 16 * p + i, snap_value[9*p + i], 1'b1);
                read_check(10'h049 + 16 * p, flushed[p], 1'b1);
                read_check(10'h04a + 16 * p + (p % 6), 32'd0, 1'b1);
            end
        end
    endtask

    // TRACE RECORDS
    // The trace's queues take a record only on an edge at which trace_reset
    // is low. Every flush record adds its count to its port's sum, which
    // must end equal to the flushed count.
    reg [25:0] records [0:255];          // {type, detail} in arrival order
    integer    record_count = 0;
    integer    record_mark = 0;
    reg [31:0] recorded [0:7];           // flush record counts by port

    initial
        for (k = 0; k < 8; k = k + 1)
            recorded[k] = 32'd0;

    always @(posedge clk) begin
        if (!reset && trace_valid && !trace_reset) begin
            if (record_count < 256)
                records[record_count] <= {trace_type, trace_detail};
            record_count <= record_count + 1;
            if (trace_type == 4'd3)
                recorded[trace_detail[21:19]] = recorded[trace_detail[21:19]] + trace_detail[5:0];
        end
    end

    // DROP CROSSING
    // Like the port's crossing, a report is held until taken, withdrawn
    // while trace_reset is high and offered again after it.
    reg [7:0] drop_raise = 8'd0;
    reg [15:0] drop_raise_detail = 16'd0;
    reg [7:0] taken_seen = 8'd0;
    reg [7:0] drop_owed = 8'd0;

    always @(posedge clk) begin
        for (k = 0; k < 8; k = k + 1) begin
            if (trace_reset) begin
                drop_valid[k] <= 1'b0;
            end else if (drop_valid[k]) begin
                if (drop_taken[k]) begin
                    drop_valid[k] <= 1'b0;
                    drop_owed[k] <= 1'b0;
                    if (taken_seen[k]) begin
                        errors = errors + 1;
                        $display("FAIL %0t: port %0d taken twice", $time, k);
                    end
                    taken_seen[k] <= 1'b1;
                end
            end else if (drop_owed[k]) begin
                drop_valid[k] <= 1'b1;
            end
            if (!drop_owed[k] && drop_raise[k]) begin
                drop_owed[k] <= 1'b1;
                drop_detail[2*k +: 2] <= drop_raise_detail[2*k +: 2];
            end
            if (drop_taken[k] && !drop_valid[k]) begin
                errors = errors + 1;
                $display("FAIL %0t: port %0d taken while not offered", $time, k);
            end
        end
        drop_raise <= 8'd0;
    end

    task expect_record;
        input integer index;
        input [25:0] expected;
        begin
            if (records[record_mark + index] !== expected) begin
                errors = errors + 1;
                $display("FAIL: trace record %0d is %h, expected %h", record_mark + index,
                         records[record_mark + index], expected);
            end
        end
    endtask

    task expect_records;
        input integer count;
        begin
            if (record_count - record_mark != count) begin
                errors = errors + 1;
                $display("FAIL %0t: %0d trace records, expected %0d", $time,
                         record_count - record_mark, count);
            end
        end
    endtask

    // One flush report of FIFO f (2p + e) in the next cycle
    task flush_one;
        input integer fifo;
        input [5:0]   count;
        begin
            @(negedge clk);
            flush_done = 16'd0;
            flush_done[fifo] = 1'b1;
            flush_count[6*fifo +: 6] = count;
            flushed[fifo / 2] = flushed[fifo / 2] + count;
            @(negedge clk);
            flush_done = 16'd0;
        end
    endtask

    initial begin
        if (!$value$plusargs("fault=%d", fault))
            fault = 0;

        for (i = 0; i < 14; i = i + 1) begin
            engine_value[i] = $random(seed);
            engine_counts[32*i +: 32] = engine_value[i];
        end
        for (p = 0; p < 8; p = p + 1)
            flushed[p] = 32'd0;

        #40 reset = 1'b0;
        repeat (4) @(negedge clk);
        counting = 1'b1;

        // Flushed counts, two FIFOs of one port in one cycle
        for (i = 0; i < 6; i = i + 1) begin
            flush_done = 16'd0;
            for (p = 0; p < 16; p = p + 1) begin
                if ((p + i) % 3 == 0) begin
                    flush_done[p] = 1'b1;
                    flush_count[6*p +: 6] = (p + 3 * i) % 8;
                    flushed[p / 2] = flushed[p / 2] + (p + 3 * i) % 8;
                end
            end
            @(negedge clk);
        end
        flush_done = 16'd0;

        // SNAPSHOT AND READS
        // The counters keep running, so later counts must not reach the
        // snapshot. The first snapshot meets the first round after reset.
        snapshot;
        engine_counts = ~engine_counts;

        // Fault 2 lets a read start in the pass
        if (fault == 2)
            force counters.busy = 1'b0;
        read_check(10'h040 + 16 * 5 + 4, snap_value[9*5 + 4], 1'b0);

        read_ports;
        for (i = 0; i < 7; i = i + 1) begin
            read_check(10'h200 + i, engine_value[i], 1'b1);
            read_check(10'h210 + i, engine_value[7 + i], 1'b1);
        end
        read_check(10'h207, 32'd0, 1'b1);
        read_check(10'h21f, 32'd0, 1'b1);
        read_check(10'h030, 32'd1, 1'b1);
        read_check(10'h031, snap_time[31:0], 1'b1);
        read_check(10'h032, {26'd0, snap_time[37:32]}, 1'b1);
        read_check(10'h033, 32'd0, 1'b1);
        read_check(10'h000, 32'd0, 1'b1);
        read_check(10'h0c0, 32'd0, 1'b1);
        read_check(10'h3ff, 32'd0, 1'b1);

        // Later snapshots at random points of the round, one read in the
        // pass each, and the counters past several wraps of the 8 bits
        for (round = 0; round < 6; round = round + 1) begin
            repeat ($random(seed) & 255) @(negedge clk);
            if (fault == 1 && round == 2) begin
                @(negedge rx_clk[2]);
                jump = 1'b1;
                @(negedge rx_clk[2]);
                jump = 1'b0;
            end
            snapshot;
            read_check(10'h040 + 16 * (round % 8) + round, snap_value[9*(round % 8) + round], 1'b0);
            read_ports;
        end

        snapshot_with_read(10'h040 + 16 * 6 + 2, 9 * 6 + 2);
        read_ports;

        // Back-to-back strobes restart the pass
        snapshot;
        repeat (30) @(negedge clk);
        snapshot;
        read_check(10'h040 + 16 * 7 + 8, snap_value[9*7 + 8], 1'b0);
        read_ports;
        release counters.busy;
        if (full[0] < 32'd2000) begin
            errors = errors + 1;
            $display("FAIL: counter 0 reached only %0d", full[0]);
        end

        // FLUSH AND DROP RECORDS
        // Drops on ports 6, 1 and 3 and a flush record of port 5 meet; the
        // flush record goes first, then the drops lowest port first.
        if (fault == 3)
            force counters.drop_stale = 1'b0;

        // The flushes above discarded descriptors with every port enabled,
        // and each record carries them
        repeat (20) @(negedge clk);
        if (record_count < 8) begin
            errors = errors + 1;
            $display("FAIL: %0d flush records of the flushes with every port enabled", record_count);
        end
        record_mark = record_count;

        @(negedge clk);
        port_enabled[5] = 1'b0;
        @(negedge clk);
        @(negedge clk);
        flush_done[10] = 1'b1;
        flush_count[60 +: 6] = 6'd17;
        flush_done[11] = 1'b1;
        flush_count[66 +: 6] = 6'd4;
        flushed[5] = flushed[5] + 21;
        drop_raise = 8'b0100_1010;
        drop_raise_detail = 16'b0000_0000_0000_0000 | (2'b01 << 2) | (2'b10 << 6) | (2'b11 << 12);
        @(negedge clk);
        flush_done = 16'd0;
        repeat (20) @(negedge clk);

        // A port granted again after its first record
        taken_seen[3] = 1'b0;
        drop_raise[3] = 1'b1;
        drop_raise_detail[7:6] = 2'b01;
        repeat (20) @(negedge clk);
        release counters.drop_stale;

        expect_records(5);
        expect_record(0, {4'd3, 3'd5, 13'd0, 6'd21});
        expect_record(1, {4'd4, 3'd1, 2'b10, 17'd0});
        expect_record(2, {4'd4, 3'd3, 2'b01, 17'd0});
        expect_record(3, {4'd4, 3'd6, 2'b11, 17'd0});
        expect_record(4, {4'd4, 3'd3, 2'b10, 17'd0});
        if (drop_valid != 8'd0) begin
            errors = errors + 1;
            $display("FAIL: drops left untaken %b", drop_valid);
        end

        // LATER FLUSHES
        // Port 2 is taken out. The first flushes of its two FIFOs write one
        // record, a repeated flush that discards nothing writes none, and
        // one that discards a descriptor writes its own. Two such flushes
        // while the trace is in reset share one record, which waits for
        // the release. Fault 4 loses the later flush of one FIFO.
        port_enabled[5] = 1'b1;
        repeat (4) @(negedge clk);
        record_mark = record_count;
        port_enabled[2] = 1'b0;
        repeat (3) @(negedge clk);
        flush_one(4, 6'd0);
        repeat (3) @(negedge clk);
        flush_one(5, 6'd0);
        repeat (3) @(negedge clk);
        flush_one(4, 6'd0);
        flush_one(5, 6'd0);
        repeat (3) @(negedge clk);
        if (fault == 4)
            force counters.record[2].count_1 = 6'd0;
        flush_one(5, 6'd1);
        repeat (6) @(negedge clk);
        trace_reset = 1'b1;
        flush_one(4, 6'd2);
        flush_one(5, 6'd3);
        repeat (8) @(negedge clk);
        trace_reset = 1'b0;
        repeat (6) @(negedge clk);
        port_enabled[2] = 1'b1;
        release counters.record[2].count_1;
        repeat (4) @(negedge clk);
        expect_records(3);
        expect_record(0, {4'd3, 3'd2, 13'd0, 6'd0});
        expect_record(1, {4'd3, 3'd2, 13'd0, 6'd1});
        expect_record(2, {4'd3, 3'd2, 13'd0, 6'd5});

        // ENG RESET
        // The engines see every port disabled while the trace is in reset
        // and flush at once. The eight records wait for the release, and a
        // drop report raised meanwhile follows them. Flushes at the release
        // that discard a descriptor write records of their own. Fault 5
        // offers records while the trace is in reset.
        if (fault == 5)
            force counters.offer_free = 1'b1;
        record_mark = record_count;
        taken_seen[4] = 1'b0;
        @(negedge clk);
        trace_reset = 1'b1;
        port_enabled = 8'h00;
        drop_raise[4] = 1'b1;
        drop_raise_detail[9:8] = 2'b01;
        repeat (3) @(negedge clk);
        flush_done = 16'hffff;
        flush_count = 96'd0;
        flush_count[78 +: 6] = 6'd2;
        flushed[6] = flushed[6] + 2;
        @(negedge clk);
        flush_done = 16'd0;
        repeat (8) @(negedge clk);
        trace_reset = 1'b0;
        repeat (3) @(negedge clk);
        port_enabled = 8'hff;
        repeat (20) @(negedge clk);
        flush_one(0, 6'd1);
        flush_one(15, 6'd1);
        repeat (10) @(negedge clk);
        release counters.offer_free;
        expect_records(11);
        for (p = 0; p < 8; p = p + 1)
            expect_record(p, {4'd3, p[2:0], 13'd0, p == 6 ? 6'd2 : 6'd0});
        expect_record(8, {4'd4, 3'd4, 2'b10, 17'd0});
        expect_record(9, {4'd3, 3'd0, 13'd0, 6'd1});
        expect_record(10, {4'd3, 3'd7, 13'd0, 6'd1});

        // A drop report withdrawn by a reset that meets its grant is
        // recorded once, after the release
        record_mark = record_count;
        for (round = 0; round < 6; round = round + 1) begin
            taken_seen[1] = 1'b0;
            @(negedge clk);
            drop_raise[1] = 1'b1;
            drop_raise_detail[3:2] = 2'b11;
            repeat (round) @(negedge clk);
            trace_reset = 1'b1;
            repeat (3) @(negedge clk);
            trace_reset = 1'b0;
            repeat (12) @(negedge clk);
        end
        expect_records(6);
        for (round = 0; round < 6; round = round + 1)
            expect_record(round, {4'd4, 3'd1, 2'b11, 17'd0});

        for (p = 0; p < 8; p = p + 1) begin
            if (recorded[p] !== flushed[p]) begin
                errors = errors + 1;
                $display("FAIL: flush records of port %0d hold %0d descriptors, %0d flushed",
                         p, recorded[p], flushed[p]);
            end
        end

        // RESETS AFTER A SNAPSHOT
        // An eng_clk reset leaves every snapshot register, and a power-on
        // reset clears them until the next snapshot.
        for (i = 0; i < 14; i = i + 1) begin
            engine_value[i] = $random(seed);
            engine_counts[32*i +: 32] = engine_value[i];
        end
        snapshot;
        @(negedge clk);
        trace_reset = 1'b1;
        repeat (6) @(negedge clk);
        trace_reset = 1'b0;
        repeat (100) @(negedge clk);
        read_check(10'h200, engine_value[0], 1'b1);
        read_check(10'h216, engine_value[13], 1'b1);
        read_check(10'h030, snapshots, 1'b1);
        read_check(10'h049 + 16 * 6, flushed[6], 1'b1);
        @(negedge clk);
        reset = 1'b1;
        repeat (3) @(negedge clk);
        reset = 1'b0;
        repeat (100) @(negedge clk);
        for (i = 0; i < 7; i = i + 1) begin
            read_check(10'h200 + i, 32'd0, 1'b1);
            read_check(10'h210 + i, 32'd0, 1'b1);
        end
        read_check(10'h030, 32'd0, 1'b1);
        read_check(10'h031, 32'd0, 1'b1);
        read_check(10'h032, 32'd0, 1'b1);
        read_check(10'h040, 32'd0, 1'b1);
        read_check(10'h049 + 16 * 6, 32'd0, 1'b1);

        // READS CUT OFF BY AN ENG RESET
        // A read waiting for the pass meets an eng_clk reset of 6 or 7
        // cycles, as a commanded one is, at points from its request to the
        // end of the pass, and one of 100 cycles. The register bridge that
        // asked is reset with it and would take a late answer as that of its
        // next request, so none may come after the release.
        for (round = 0; round < 17; round = round + 1) begin
            hold = round < 16 ? 6 + round % 2 : 100;
            cut = 2 + 10 * (round / 2);
            for (i = 0; i < 14; i = i + 1) begin
                engine_value[i] = $random(seed);
                engine_counts[32*i +: 32] = engine_value[i];
            end
            snapshot;
            cut_address = 10'h200 + round % 7;
            read_request = 1'b1;
            read_address = cut_address;
            @(negedge clk);
            read_request = 1'b0;
            repeat (cut) @(negedge clk);
            trace_reset = 1'b1;
            repeat (hold) @(negedge clk);
            trace_reset = 1'b0;
            stale = 0;
            repeat (120) begin
                @(negedge clk);
                if (read_valid)
                    stale = stale + 1;
            end
            if (stale != 0) begin
                errors = errors + 1;
                $display("FAIL %0t: read %h answered after the eng_clk reset that cut it off (%0d cycles in, reset of %0d)",
                         $time, cut_address, cut, hold);
            end
            read_check(10'h210 + round % 7, engine_value[7 + round % 7], 1'b1);
        end

        // A read in the first cycle after the release gets its own answer,
        // once, whether the pass is still running or not
        for (round = 0; round < 4; round = round + 1) begin
            cut = 2 + 25 * round;
            for (i = 0; i < 14; i = i + 1) begin
                engine_value[i] = $random(seed);
                engine_counts[32*i +: 32] = engine_value[i];
            end
            snapshot;
            read_request = 1'b1;
            read_address = 10'h203;
            @(negedge clk);
            read_request = 1'b0;
            repeat (cut) @(negedge clk);
            trace_reset = 1'b1;
            repeat (7) @(negedge clk);
            trace_reset = 1'b0;
            read_request = 1'b1;
            read_address = 10'h214;
            @(negedge clk);
            read_request = 1'b0;
            stale = 0;
            for (cycle = 1; cycle <= 120; cycle = cycle + 1) begin
                if (read_valid) begin
                    stale = stale + 1;
                    if (read_data !== engine_value[11] || cycle > 83) begin
                        errors = errors + 1;
                        $display("FAIL %0t: first read after an eng_clk reset gave %h after %0d cycles, expected %h",
                                 $time, read_data, cycle, engine_value[11]);
                    end
                end
                @(negedge clk);
            end
            if (stale != 1) begin
                errors = errors + 1;
                $display("FAIL %0t: first read after an eng_clk reset answered %0d times", $time, stale);
            end
        end

        if (errors == 0) begin
            $display("PASS tb_port_counters: %0d reads, %0d snapshots, %0d visits, longest wait %0d cycles, largest step %0d, %0d trace records",
                     reads, snapshots, visits, longest_wait, largest_step, record_count);
            $finish;
        end
        $fatal(1, "FAIL tb_port_counters: %0d errors", errors);
    end

endmodule

`default_nettype wire
