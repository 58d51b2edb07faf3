// Cumulative counter carried across unrelated clocks in Gray code.
`timescale 1ns / 1ps
`default_nettype none

module tb_gray_sync;

    reg source_clk = 1'b0;
    reg clk = 1'b0;
    always #4 source_clk = !source_clk;
    always #5.3331 clk = !clk;

    reg reset = 1'b1;
    reg [31:0] source_count = 32'hFFFF_F000;    // crosses the 2^32 wrap at the end
    wire [31:0] count;

    gray_sync #(.WIDTH(32)) crossing (
        .source_clk(source_clk), .source_reset(reset), .source_count(source_count),
        .clk(clk), .reset(reset), .count(count));

    integer errors = 0;
    integer fault = 0;
    integer seed = 1;
    reg [31:0] last = 32'd0;
    reg started = 1'b0;
    reg counting = 1'b1;

    always @(posedge source_clk) begin
        if (!reset && counting && ($random(seed) & 1))
            source_count <= source_count + 32'd1;
    end

    // The copy never runs backwards and never passes the source.
    always @(posedge clk) begin
        if (!reset && count != 32'd0) begin
            if (started && count - last > 32'd8) begin
                errors = errors + 1;
                if (errors < 5)
                    $display("FAIL %0t: step from %h to %h", $time, last, count);
            end
            if (source_count - count > 32'd16) begin
                errors = errors + 1;
                if (errors < 5)
                    $display("FAIL %0t: copy %h behind source %h", $time, count, source_count);
            end
            started = 1'b1;
            last = count;
        end
    end

    initial begin
        if (!$value$plusargs("fault=%d", fault))
            fault = 0;
        #50 reset = 1'b0;
        @(posedge source_clk);
        source_count <= 32'hFFFF_F000;
        if (fault == 1) begin
            #30000;
            force crossing.gray_stable[9] = 1'b1;
        end
        #90000;
        release crossing.gray_stable[9];
        counting = 1'b0;
        #200;
        if (count !== source_count)
            $display("FAIL: final copy %h, source %h", count, source_count);
        if (count !== source_count)
            errors = errors + 1;
        if (errors == 0) begin
            $display("PASS tb_gray_sync: counted to %h", count);
            $finish;
        end
        $fatal(1, "FAIL tb_gray_sync: %0d errors", errors);
    end

endmodule

`default_nettype wire
