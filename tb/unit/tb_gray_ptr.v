// Gray pointer sequence: one bit per step, wrap included, and a clean decode.
`timescale 1ns / 1ps
`default_nettype none

module tb_gray_ptr;

    // BAD_WINDOW builds the plain 0..99 window, which the checks must reject.
`ifdef BAD_WINDOW
    localparam [6:0] FIRST = 7'd0;
    localparam [6:0] LAST = 7'd99;
`else
    localparam [6:0] FIRST = 7'd14;
    localparam [6:0] LAST = 7'd113;
`endif

    reg clk = 1'b0;
    always #5 clk = !clk;

    reg reset = 1'b1;
    reg step = 1'b0;
    wire [6:0] index;
    wire [6:0] gray;
    wire [6:0] decoded;

    gray_ptr #(.FIRST(FIRST), .LAST(LAST)) pointer (
        .clk(clk), .reset(reset), .step(step), .index(index), .gray(gray));

    gray_ptr_decode decode (.gray(gray), .index(decoded));

    integer errors = 0;
    integer steps = 0;
    integer i;
    reg [6:0] last_gray;
    reg [6:0] first_gray;
    reg [127:0] seen;

    function integer ones;
        input [6:0] value;
        integer b;
        begin
            ones = 0;
            for (b = 0; b < 7; b = b + 1)
                ones = ones + value[b];
        end
    endfunction

    initial begin
        #12 reset = 1'b0;
        @(negedge clk);
        first_gray = gray;
        last_gray = gray;
        seen = 128'd0;
        seen[gray] = 1'b1;

        // three laps, with idle cycles mixed in
        for (i = 0; i < 300; i = i + 1) begin
            step = (i % 7) != 3;
            @(negedge clk);
            if (step) begin
                steps = steps + 1;
                if (ones(gray ^ last_gray) != 1) begin
                    errors = errors + 1;
                    $display("FAIL step %0d: %b to %b flips %0d bits", steps, last_gray, gray, ones(gray ^ last_gray));
                end
                if (steps < 100 && seen[gray]) begin
                    errors = errors + 1;
                    $display("FAIL step %0d: code %b repeats within a lap", steps, gray);
                end
                if (steps == 100 && gray !== first_gray) begin
                    errors = errors + 1;
                    $display("FAIL: period is not 100");
                end
                seen[gray] = 1'b1;
            end else if (gray !== last_gray) begin
                errors = errors + 1;
                $display("FAIL: pointer moved without a step");
            end
            if (decoded !== index) begin
                errors = errors + 1;
                $display("FAIL: decode %0d, index %0d", decoded, index);
            end
            if (index < 7'd14 || index > 7'd113) begin
                errors = errors + 1;
                $display("FAIL: index %0d outside 14..113", index);
            end
            last_gray = gray;
        end

        if (errors == 0) begin
            $display("PASS tb_gray_ptr: %0d steps", steps);
            $finish;
        end
        $fatal(1, "FAIL tb_gray_ptr: %0d errors", errors);
    end

endmodule

`default_nettype wire
