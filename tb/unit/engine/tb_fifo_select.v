// Oldest-head choice against a reference over random heads, epochs and ties.

`timescale 1ns / 1ps
`default_nettype none

module tb_fifo_select;

    reg clk = 1'b0;
    always #5 clk = !clk;

    reg          reset;
    reg          start;
    reg  [7:0]   head_valid;
    reg  [303:0] head_time;
    reg  [7:0]   allowed;
    wire         done;
    wire         found;
    wire [2:0]   choice;

    fifo_select dut (
        .clk(clk),
        .reset(reset),
        .start(start),
        .head_valid(head_valid),
        .head_time(head_time),
        .allowed(allowed),
        .waiting(8'd0),
        .done(done),
        .found(found),
        .choice(choice),
        .too_young()
    );

    function later;
        input [37:0] a;
        input [37:0] b;
        reg   [35:0] difference;
        reg   [1:0]  epochs;
        begin
            difference = a[35:0] - b[35:0];
            epochs = a[37:36] - b[37:36];
            if (epochs == 2'd0)
                later = difference != 36'd0 && difference < 36'h800000000;
            else
                later = epochs == 2'd1 || epochs == 2'd2;
        end
    endfunction

    integer scan, port, best, errors, latency, seed, flip;
    reg [37:0] base;

    initial begin
        if (!$value$plusargs("flip=%d", flip))
            flip = 0;
        seed = 11;
        errors = 0;
        reset = 1'b1;
        start = 1'b0;
        repeat (2) @(posedge clk);
        reset <= 1'b0;
        for (scan = 0; scan < 20000; scan = scan + 1) begin
            @(posedge clk);
            base = {$random(seed), $random(seed)};
            for (port = 0; port < 8; port = port + 1) begin
                head_valid[port] <= ($random(seed) & 3) != 0;
                allowed[port] <= ($random(seed) & 7) != 0;
                // near times, wrapped times, equal times and epoch steps
                case ($random(seed) & 3)
                    0: head_time[38 * port +: 38] <= base + ($random(seed) & 15);
                    1: head_time[38 * port +: 38] <= {base[37:36], base[35:0] + {{20{1'b0}}, 16'($random(seed))}};
                    2: head_time[38 * port +: 38] <= base;
                    default: head_time[38 * port +: 38] <= {base[37:36] + 2'($random(seed) % 2), 36'($random(seed))};
                endcase
            end
            @(posedge clk);
            start <= 1'b1;
            @(posedge clk);
            start <= 1'b0;
            latency = 0;
            while (!done) begin
                @(posedge clk);
                latency = latency + 1;
            end
            best = -1;
            for (port = 0; port < 8; port = port + 1)
                if (head_valid[port] && allowed[port])
                    if (best < 0 || later(head_time[38 * best +: 38], head_time[38 * port +: 38]))
                        best = port;
            if (flip != 0 && best > 0)
                best = best - 1;
            if (latency != 9 || found != (best >= 0) || (best >= 0 && choice != best)) begin
                $display("FAIL scan %0d: choice %0d found %b latency %0d, expected %0d", scan, choice, found, latency, best);
                errors = errors + 1;
            end
        end
        $display("fifo_select: 20000 scans, %0d errors", errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule

`default_nettype wire
