// Time base restart at the PLL locks, with the lock registers updating one after the other.
`timescale 1ns / 1ps
`default_nettype none

module tb_time_restart;

    reg sys_clk = 1'b0;
    reg eng_clk = 1'b0;
    reg mgmt_rx_clk = 1'b0;
    always #4 sys_clk = !sys_clk;
    always #5.333 eng_clk = !eng_clk;
    always #4.01 mgmt_rx_clk = !mgmt_rx_clk;

    reg reset_n = 1'b0;
    reg locked = 1'b0;

    wire        time_hold;
    wire [37:0] time_now;
    wire        time_valid;
    wire [38:0] time_gray;

    restart_path path (
        .reset_n(reset_n), .locked(locked),
        .sys_clk(sys_clk), .eng_clk(eng_clk), .mgmt_rx_clk(mgmt_rx_clk),
        .time_hold(time_hold), .time_now(time_now), .time_valid(time_valid), .time_gray(time_gray));

    // Power-on and relock figures of the clock and reset plan
    localparam POWER_ON_VALID_EDGES = 20;
    localparam RELOCK_VALID_EDGES = 23;

    integer errors = 0;
    integer bad = 0;
    integer skewed = 0;                     // 0 none, then lock_last, lock_seen, lock_held, lock_before
    integer phase;

    task fail(input [8*100-1:0] message);
        begin
            errors = errors + 1;
            $display("FAIL %0t: %0s (skewed %0d, phase %0d)", $time, message, skewed, phase);
        end
    endtask

    // ROUTE SKEW
    // A register chosen by skewed arrives late at its loads. Each time its
    // value changes at an edge it is put back to the old value 1 ps after
    // the edge and given the new value SKEW later, so every register that
    // changes on the same edge is seen first.
    localparam real SKEW = 0.3;

    function [1:0] lock_register(input integer which);
        case (which)
            1: lock_register = path.resets.lock_last;
            2: lock_register = path.resets.lock_seen;
            3: lock_register = path.resets.lock_release.stage;
`ifndef NO_LOCK_BEFORE
            4: lock_register = path.resets.lock_before;
`endif
            default: lock_register = 2'd0;
        endcase
    endfunction

    task put_lock_register(input integer which, input [1:0] value);
        case (which)
            1: path.resets.lock_last = value[0];
            2: path.resets.lock_seen = value[0];
            3: path.resets.lock_release.stage = value;
`ifndef NO_LOCK_BEFORE
            4: path.resets.lock_before = value[0];
`endif
            default: ;
        endcase
    endtask

    always @(posedge sys_clk) if (skewed != 0) begin : late
        reg [1:0] previous, updated;
        previous = lock_register(skewed);
        #0.001 updated = lock_register(skewed);
        if (updated !== previous) begin
            put_lock_register(skewed, previous);
            #(SKEW) put_lock_register(skewed, updated);
        end
    end

    // PLANTED FAULTS
    // 1 a pulse on the restart at the first lock, 2 no restart at a relock,
    // 3 a second restart after a relock, 4 a restart one cycle longer
    reg fault_pulse = 1'b0;
    reg fault_quiet = 1'b0;

    always @(fault_pulse or fault_quiet)
        if (fault_pulse)
            force path.time_restart = 1'b1;
        else if (fault_quiet)
            force path.time_restart = 1'b0;
        else
            release path.time_restart;

    // RESTARTS
    // The restart is taken at the time base's asynchronous set, so every
    // rise of the hold after power-on is one restart, however short.
    integer restarts = 0;
    reg     powered = 1'b0;

    always @(posedge path.time_base.hold)
        if (powered)
            restarts = restarts + 1;

    always @(posedge sys_clk)
        if (powered && (^path.time_restart === 1'bx || ^time_hold === 1'bx || ^time_now === 1'bx))
            fail("unknown restart, hold or time after power-on");

    // PORT COPY
    // Modelled on the port's copy of the time: valid cleared by time_hold,
    // then taken from the Gray word. Counts the cycles after a relock in
    // which a port takes a time of the epoch from before the lock loss.
    reg       port_valid = 1'b0;
    reg [1:0] port_epoch = 2'd0;
    integer   stale_cycles = 0;
    integer   stale_most = 0;
    reg [1:0] lost_epoch = 2'd0;
    reg       relocking = 1'b0;

    always @(posedge sys_clk or posedge time_hold)
        if (time_hold)
            port_valid <= 1'b0;
        else
            port_valid <= time_gray[38];

    always @(posedge sys_clk) begin
        port_epoch <= time_gray[37:36];
        if (relocking && port_valid && port_epoch == lost_epoch)
            stale_cycles = stale_cycles + 1;
    end

    // SEQUENCES
    integer edges;
    reg [8*100-1:0] text;
    integer scenario;
    integer relock;

    task power_on;
        begin
            powered = 1'b0;
            reset_n = 1'b0;
            locked = 1'b0;
            #50;
            @(posedge sys_clk);
            #(0.7 + phase);
            reset_n = 1'b1;
            edges = 0;
            while (!time_valid && edges < 100) begin
                @(posedge sys_clk);
                edges = edges + 1;
                #0.01;
            end
            if (edges != POWER_ON_VALID_EDGES) begin
                $sformat(text, "time_valid rises %0d sys_clk edges after reset_n, not %0d", edges,
                         POWER_ON_VALID_EDGES);
                fail(text);
            end
            if (scenario == 0 && phase == 0)
                $display("time_valid rises %0d sys_clk edges after reset_n", edges);
            powered = 1'b1;
        end
    endtask

    task first_lock;
        begin
            restarts = 0;
            @(posedge sys_clk);
            #(0.7 + phase);
            if (bad == 1) begin
                @(posedge sys_clk);
                @(posedge sys_clk);
                @(posedge sys_clk);
                #0.1 fault_pulse = 1'b1;
                #0.3 fault_pulse = 1'b0;
            end
            locked = 1'b1;
            repeat (60) @(posedge sys_clk);
            #0.01;
            if (restarts != 0)
                fail("the first lock restarted the time base");
            if (time_now[37:36] !== 2'd0)
                fail("epoch not 0 after the first lock");
            if (!time_valid)
                fail("time_valid low after the first lock");
        end
    endtask

    task relock_once(input [1:0] epoch);
        begin
            @(posedge sys_clk);
            #(2.3 + phase);
            locked = 1'b0;
            lost_epoch = time_now[37:36];
            repeat (20) @(posedge sys_clk);
            #(0.7 + phase);
            restarts = 0;
            stale_cycles = 0;
            relocking = 1'b1;
            if (bad == 2)
                fault_quiet = 1'b1;
            locked = 1'b1;

            // Edges until time_valid rises again after its restart
            edges = 0;
            begin : valid_again
                reg fell;
                fell = 1'b0;
                while (edges < 100 && !(fell && time_valid)) begin
                    @(posedge sys_clk);
                    edges = edges + 1;
                    if (bad == 4 && path.time_restart === 1'b1 && !fault_pulse)
                        #0.1 fault_pulse = 1'b1;
                    else if (fault_pulse)
                        #0.1 fault_pulse = 1'b0;
                    #0.01;
                    if (!time_valid)
                        fell = 1'b1;
                end
            end
            if (edges != RELOCK_VALID_EDGES) begin
                $sformat(text, "time_valid rises %0d sys_clk edges after the relock, not %0d", edges,
                         RELOCK_VALID_EDGES);
                fail(text);
            end
            if (scenario == 0 && phase == 0 && epoch == 2'd1)
                $display("time_valid rises %0d sys_clk edges after the relock", edges);

            if (bad == 3) begin
                repeat (5) @(posedge sys_clk);
                #0.1 fault_pulse = 1'b1;
                #0.3 fault_pulse = 1'b0;
            end
            repeat (40) @(posedge sys_clk);
            #0.01;
            fault_quiet = 1'b0;
            relocking = 1'b0;
            if (stale_cycles > stale_most)
                stale_most = stale_cycles;
            if (restarts != 1)
                fail("not exactly one restart at the relock");
            if (time_now[37:36] !== epoch)
                fail("epoch did not move on at the relock");
            if (!time_valid)
                fail("time_valid low after the relock");
        end
    endtask

    initial begin
        if (!$value$plusargs("bad=%d", bad))
            bad = 0;

        for (scenario = 0; scenario < 5; scenario = scenario + 1) begin
            skewed = scenario;
`ifdef NO_LOCK_BEFORE
            if (scenario == 4)
                skewed = 0;
`endif
            for (phase = 0; phase < 7; phase = phase + 2) begin
                power_on;
                first_lock;
                for (relock = 1; relock <= 2; relock = relock + 1)
                    relock_once(relock);
            end
        end

        $display("a port took a time of the epoch before the lock loss in at most %0d sys_clk cycles after a relock",
                 stale_most);
        if (stale_most != 0)
            fail("a port took a time of the epoch before the lock loss after a relock");
        if (errors == 0)
            $display("PASS tb_time_restart");
        else
            $display("FAIL tb_time_restart: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
