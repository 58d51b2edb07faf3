// Counter snapshot reads and the flush and drop trace records of the port counters.
`timescale 1ns / 1ps
`default_nettype none

module tb_port_counters;

    reg clk = 1'b0;
    always #5.333 clk = !clk;

    reg          reset = 1'b1;
    reg [37:0]   now = 38'd0;
    reg [2303:0] receive_counts = 2304'd0;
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
    wire         trace_valid;
    wire [3:0]   trace_type;
    wire [21:0]  trace_detail;

    port_counters counters (
        .clk(clk), .power_on_reset(reset), .now(now),
        .receive_counts(receive_counts), .port_enabled(port_enabled),
        .flush_done(flush_done), .flush_count(flush_count), .engine_counts(engine_counts),
        .snapshot_strobe(snapshot_strobe),
        .read_request(read_request), .read_address(read_address),
        .read_valid(read_valid), .read_data(read_data),
        .drop_valid(drop_valid), .drop_detail(drop_detail), .drop_taken(drop_taken),
        .trace_valid(trace_valid), .trace_type(trace_type), .trace_detail(trace_detail));

    integer errors = 0;
    integer fault = 0;
    integer seed = 5;
    integer p;
    integer k;
    integer i;
    integer reads = 0;

    always @(posedge clk)
        now <= now + 38'd1;

    // STIMULUS VALUES
    reg [31:0] port_value [0:71];        // binary, port p counter i at 9p+i
    reg [31:0] flushed [0:7];
    reg [31:0] engine_value [0:13];
    reg [37:0] snap_time;

    function [31:0] gray;
        input [31:0] value;
        gray = value ^ (value >> 1);
    endfunction

    // READ CHECK
    // A read answers five cycles after its request, and the request is held
    // for one cycle only.
    task read_check;
        input [9:0]  address;
        input [31:0] expected;
        integer wait_cycles;
        begin
            @(negedge clk);
            read_request = 1'b1;
            read_address = address;
            @(negedge clk);
            read_request = 1'b0;
            read_address = $random(seed);
            wait_cycles = 1;
            while (!read_valid && wait_cycles < 20) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            reads = reads + 1;
            if (!read_valid || wait_cycles != 5 || read_data !== expected) begin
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

    // TRACE RECORDS
    reg [25:0] records [0:63];           // {type, detail} in arrival order
    integer    record_count = 0;

    always @(posedge clk) begin
        if (!reset && trace_valid) begin
            if (record_count < 64)
                records[record_count] <= {trace_type, trace_detail};
            record_count <= record_count + 1;
        end
    end

    // DROP CROSSING
    // Like the port's crossing, a flag is held until taken
    reg [7:0] drop_raise = 8'd0;
    reg [15:0] drop_raise_detail = 16'd0;
    reg [7:0] taken_seen = 8'd0;

    always @(posedge clk) begin
        for (k = 0; k < 8; k = k + 1) begin
            if (drop_valid[k] && drop_taken[k]) begin
                drop_valid[k] <= 1'b0;
                if (taken_seen[k]) begin
                    errors = errors + 1;
                    $display("FAIL %0t: port %0d taken twice", $time, k);
                end
                taken_seen[k] <= 1'b1;
            end else if (!drop_valid[k] && drop_raise[k]) begin
                drop_valid[k] <= 1'b1;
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
            if (records[index] !== expected) begin
                errors = errors + 1;
                $display("FAIL: trace record %0d is %h, expected %h", index, records[index], expected);
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("fault=%d", fault))
            fault = 0;

        // SNAPSHOT AND READS
        for (i = 0; i < 72; i = i + 1) begin
            port_value[i] = $random(seed);
            receive_counts[32*i +: 32] = gray(port_value[i]);
        end
        for (i = 0; i < 14; i = i + 1) begin
            engine_value[i] = $random(seed);
            engine_counts[32*i +: 32] = engine_value[i];
        end
        for (p = 0; p < 8; p = p + 1)
            flushed[p] = 32'd0;

        #40 reset = 1'b0;
        repeat (4) @(negedge clk);

        // Flushed counts, two FIFOs of one port in one cycle
        for (i = 0; i < 6; i = i + 1) begin
            flush_done = 16'd0;
            for (p = 0; p < 16; p = p + 1) begin
                if ((p + i) % 3 == 0) begin
                    flush_done[p] = 1'b1;
                    flush_count[6*p +: 6] = p + 3 * i;
                    flushed[p / 2] = flushed[p / 2] + p + 3 * i;
                end
            end
            @(negedge clk);
        end
        flush_done = 16'd0;

        @(negedge clk);
        snapshot_strobe = 1'b1;
        snap_time = now;
        @(negedge clk);
        snapshot_strobe = 1'b0;

        // Later values must not reach the snapshot
        for (i = 0; i < 72; i = i + 1)
            receive_counts[32*i +: 32] = ~receive_counts[32*i +: 32];
        engine_counts = ~engine_counts;

        if (fault == 1)
            force counters.convert[2] = 1'b0;

        for (p = 0; p < 8; p = p + 1) begin
            for (i = 0; i < 9; i = i + 1)
                read_check(10'h040 + 16 * p + i, port_value[9*p + i]);
            read_check(10'h049 + 16 * p, flushed[p]);
            read_check(10'h04a + 16 * p + (p % 6), 32'd0);
        end
        for (i = 0; i < 7; i = i + 1) begin
            read_check(10'h200 + i, engine_value[i]);
            read_check(10'h210 + i, engine_value[7 + i]);
        end
        read_check(10'h207, 32'd0);
        read_check(10'h21f, 32'd0);
        read_check(10'h030, 32'd1);
        read_check(10'h031, snap_time[31:0]);
        read_check(10'h032, {26'd0, snap_time[37:32]});
        read_check(10'h033, 32'd0);
        read_check(10'h000, 32'd0);
        read_check(10'h0c0, 32'd0);
        read_check(10'h3ff, 32'd0);
        release counters.convert[2];

        // FLUSH AND DROP RECORDS
        // Drops on ports 6, 1 and 3 and a flush record of port 5 meet; the
        // flush record goes first, then the drops lowest port first.
        if (fault == 2)
            force counters.drop_stale = 1'b0;

        @(negedge clk);
        port_enabled[5] = 1'b0;
        @(negedge clk);
        @(negedge clk);
        flush_done[10] = 1'b1;
        flush_count[60 +: 6] = 6'd17;
        flush_done[11] = 1'b1;
        flush_count[66 +: 6] = 6'd4;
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

        if (record_count != 5) begin
            errors = errors + 1;
            $display("FAIL: %0d trace records, expected 5", record_count);
        end
        expect_record(0, {4'd3, 3'd5, 13'd0, 6'd21});
        expect_record(1, {4'd4, 3'd1, 2'b10, 17'd0});
        expect_record(2, {4'd4, 3'd3, 2'b01, 17'd0});
        expect_record(3, {4'd4, 3'd6, 2'b11, 17'd0});
        expect_record(4, {4'd4, 3'd3, 2'b10, 17'd0});
        if (drop_valid != 8'd0) begin
            errors = errors + 1;
            $display("FAIL: drops left untaken %b", drop_valid);
        end

        if (errors == 0) begin
            $display("PASS tb_port_counters: %0d reads, %0d trace records", reads, record_count);
            $finish;
        end
        $fatal(1, "FAIL tb_port_counters: %0d errors", errors);
    end

endmodule

`default_nettype wire
