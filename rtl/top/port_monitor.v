// Receive clock and link watch that takes a port out and brings it back.
`default_nettype none

module port_monitor #(
    parameter JOIN_CYCLES = 16
) (
    input  wire       sys_clk,
    input  wire       reset,             // power-on only
    input  wire       clock_unsure,      // PLL out of lock, released on sys_clk
    input  wire [5:0] rejoin_shift,      // stable time before rejoin, 2^n ticks

    input  wire [7:0] clock_alive,       // rx_clk / 16 square waves
    input  wire [7:0] link_up,           // rx_clk levels
    input  wire [7:0] quiet,             // rx_clk levels, port reset taken
    input  wire [7:0] force_down,        // asynchronous levels
    input  wire [7:0] reset_command,

    output wire [7:0] enable,            // port may feed the engines
    output wire [7:0] reset_request,     // asynchronous levels to the ports
    output wire [7:0] clock_stopped,
    output wire [7:0] clock_running,
    output wire [7:0] link_good
);

    // CLOCK WINDOW
    // The toggle moves every 8 rx_clk cycles, so a 256-cycle window of a
    // 125 MHz clock holds 32 edges. 30 to 34 is the same 6% margin as 60 to
    // 68 edges of a toggle twice as fast, and rejects the 25 MHz and 2.5 MHz
    // clocks of slower links. Sixteen cycles without an edge count as a
    // stopped clock.
    localparam [7:0] EDGES_LOW = 8'd30;
    localparam [7:0] EDGES_HIGH = 8'd34;
    localparam [4:0] QUIET_LIMIT = 5'd16;
    localparam [4:0] JOIN_LAST = JOIN_CYCLES - 1;

    // STABLE TIME LIMIT
    // The bits below the rejoin shift, registered here because the
    // register file sits far from the monitor. Shifts above 31 are taken
    // as 31.
    wire [4:0] shift = rejoin_shift[5] ? 5'd31 : rejoin_shift[4:0];
    reg [31:0] below_shift;

    always @(posedge sys_clk or posedge reset) begin
        if (reset)
            below_shift <= 32'd0;
        else
            below_shift <= ~(32'hffffffff << shift);
    end

    // WINDOW
    // A loss of lock leaves the ports running, and only sys_clk itself is in
    // doubt. The clock judgement is therefore frozen from the loss until two
    // whole windows after lock returns. The window end and the judgement
    // are registered a cycle ahead, because all eight ports use them.
    reg [7:0] window;
    reg [1:0] unsure_windows;
    reg       window_end;
    reg       judging;
    reg [1:0] unsure_next;

    always @(*) begin
        unsure_next = unsure_windows;
        if (clock_unsure)
            unsure_next = 2'd2;
        else if (window_end && unsure_windows != 2'd0)
            unsure_next = unsure_windows - 2'd1;
    end

    always @(posedge sys_clk or posedge reset) begin
        if (reset) begin
            window <= 8'd0;
            unsure_windows <= 2'd2;
            window_end <= 1'b0;
            judging <= 1'b0;
        end else begin
            window <= window + 8'd1;
            window_end <= window == 8'hfe;
            unsure_windows <= unsure_next;
            judging <= unsure_next == 2'd0;
        end
    end

    // PORT STATE
    localparam [1:0] UP = 2'd0;
    localparam [1:0] DOWN = 2'd1;
    localparam [1:0] JOIN = 2'd2;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : port
            (* keep *) reg alive_meta;
            (* keep *) reg link_meta;
            (* keep *) reg quiet_meta;
            (* keep *) reg force_meta;
            (* keep *) reg command_meta;
            reg alive_sync;
            reg alive_last;
            reg link_sync;
            reg quiet_sync;
            reg force_sync;
            reg command_sync;
            reg commanded;
            reg [7:0] edges;
            reg [4:0] silent;
            reg stopped;
            reg stopped_next;
            reg rate_good;
            reg rate_good_next;
            reg running;                 // rate_good && !stopped
            (* keep *) reg running_status;   // copy for the status register
            reg [1:0] state;
            reg [1:0] state_next;
            reg enabled;
            reg requested;
            reg [4:0] join_count;
            reg [31:0] stable_count;
            reg stable;

            wire toggled = alive_sync != alive_last;
            wire good = running && link_sync && !force_sync && !command_sync;

            // CLOCK WATCH
            // running is registered from the next values of rate_good and
            // stopped, which takes a level off the stable count's enable.
            always @(*) begin
                stopped_next = stopped;
                if (toggled || !judging)
                    stopped_next = 1'b0;
                else if (!stopped)
                    stopped_next = silent == QUIET_LIMIT - 5'd1;

                rate_good_next = rate_good;
                if (window_end && judging)
                    rate_good_next = edges >= EDGES_LOW && edges <= EDGES_HIGH;
            end

            wire restart = !good || !quiet_sync || state != DOWN;

            always @(*) begin
                state_next = state;
                case (state)
                    UP:
                        if (!good)
                            state_next = DOWN;
                    DOWN:
                        if (stable || (commanded && good && quiet_sync))
                            state_next = JOIN;
                    default:
                        if (!good)
                            state_next = DOWN;
                        else if (join_count == JOIN_LAST)
                            state_next = UP;
                endcase
            end

            always @(posedge sys_clk or posedge reset) begin
                if (reset) begin
                    alive_meta <= 1'b0;
                    alive_sync <= 1'b0;
                    alive_last <= 1'b0;
                    link_meta <= 1'b0;
                    link_sync <= 1'b0;
                    quiet_meta <= 1'b0;
                    quiet_sync <= 1'b0;
                    force_meta <= 1'b0;
                    force_sync <= 1'b0;
                    command_meta <= 1'b0;
                    command_sync <= 1'b0;
                    commanded <= 1'b0;
                    edges <= 8'd0;
                    silent <= QUIET_LIMIT;
                    stopped <= 1'b1;
                    rate_good <= 1'b0;
                    running <= 1'b0;
                    running_status <= 1'b0;
                    state <= DOWN;
                    enabled <= 1'b0;
                    requested <= 1'b1;
                    join_count <= 5'd0;
                    stable_count <= 32'd0;
                    stable <= 1'b0;
                end else begin
                    alive_meta <= clock_alive[k];
                    alive_sync <= alive_meta;
                    alive_last <= alive_sync;
                    link_meta <= link_up[k];
                    link_sync <= link_meta;
                    quiet_meta <= quiet[k];
                    quiet_sync <= quiet_meta;
                    force_meta <= force_down[k];
                    force_sync <= force_meta;
                    command_meta <= reset_command[k];
                    command_sync <= command_meta;

                    // silence count
                    if (toggled || !judging)
                        silent <= 5'd0;
                    else if (!stopped)
                        silent <= silent + 5'd1;
                    stopped <= stopped_next;
                    rate_good <= rate_good_next;
                    running <= rate_good_next && !stopped_next;
                    running_status <= rate_good_next && !stopped_next;

                    if (window_end) begin
                        edges <= {7'd0, toggled};
                    end else if (toggled && edges != 8'hff) begin
                        edges <= edges + 8'd1;
                    end

                    // Stable time, counted only once the port sits in reset.
                    // The count stops at 2^shift, and stable is set with the
                    // step that reaches it: the bits below the shift are all
                    // ones just before.
                    if (restart) begin
                        stable_count <= 32'd0;
                        stable <= 1'b0;
                    end else if (!stable) begin
                        stable_count <= stable_count + 32'd1;
                        stable <= &(stable_count | ~below_shift);
                    end

                    // A commanded reset of the port rejoins as soon as it ends,
                    // without the stable time that a loss needs.
                    if (state != DOWN)
                        commanded <= command_sync;
                    else if (command_sync)
                        commanded <= 1'b1;

                    state <= state_next;
                    enabled <= state_next != DOWN;
                    requested <= state_next != UP;
                    if (state == DOWN)
                        join_count <= 5'd0;
                    else if (state == JOIN)
                        join_count <= join_count + 5'd1;
                end
            end

            // OUTPUTS
            // Rejoin enables the engines' side first and releases the port
            // JOIN_CYCLES later, so the flush has ended before the port can
            // write again. The reset request is a register, because the
            // port takes it as an asynchronous reset.
            assign enable[k] = enabled;
            assign reset_request[k] = requested;
            assign clock_stopped[k] = stopped;
            // The status register sits far from the port's decision, so it
            // reads its own copy and the decision's route stays local.
            assign clock_running[k] = running_status;
            assign link_good[k] = link_sync;
        end
    endgenerate

endmodule

`default_nettype wire
