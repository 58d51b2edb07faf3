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

    // Shifts above 31 are taken as 31
    wire [4:0] shift = rejoin_shift[5] ? 5'd31 : rejoin_shift[4:0];

    // A loss of lock leaves the ports running, and only sys_clk itself is in
    // doubt. The clock judgement is therefore frozen from the loss until two
    // whole windows after lock returns.
    reg [7:0] window;
    reg [1:0] unsure_windows;

    always @(posedge sys_clk or posedge reset) begin
        if (reset) begin
            window <= 8'd0;
            unsure_windows <= 2'd2;
        end else begin
            window <= window + 8'd1;
            if (clock_unsure)
                unsure_windows <= 2'd2;
            else if (window == 8'hff && unsure_windows != 2'd0)
                unsure_windows <= unsure_windows - 2'd1;
        end
    end

    wire window_end = window == 8'hff;
    wire judging = unsure_windows == 2'd0;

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
            reg rate_good;
            reg [1:0] state;
            reg [4:0] join_count;
            reg [31:0] stable_count;

            wire toggled = alive_sync != alive_last;
            wire stopped = silent == QUIET_LIMIT;
            wire good = rate_good && !stopped && link_sync && !force_sync && !command_sync;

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
                    rate_good <= 1'b0;
                    state <= DOWN;
                    join_count <= 5'd0;
                    stable_count <= 32'd0;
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

                    // clock watch
                    if (toggled || !judging)
                        silent <= 5'd0;
                    else if (!stopped)
                        silent <= silent + 5'd1;

                    if (window_end) begin
                        if (judging)
                            rate_good <= edges >= EDGES_LOW && edges <= EDGES_HIGH;
                        edges <= {7'd0, toggled};
                    end else if (toggled && edges != 8'hff) begin
                        edges <= edges + 8'd1;
                    end

                    // stable time, counted only once the port sits in reset
                    if (!good || !quiet_sync || state != DOWN)
                        stable_count <= 32'd0;
                    else if (!stable_count[shift])
                        stable_count <= stable_count + 32'd1;

                    // A commanded reset of the port rejoins as soon as it ends,
                    // without the stable time that a loss needs.
                    if (state != DOWN)
                        commanded <= command_sync;
                    else if (command_sync)
                        commanded <= 1'b1;

                    case (state)
                        UP: begin
                            if (!good)
                                state <= DOWN;
                        end
                        DOWN: begin
                            join_count <= 5'd0;
                            if (stable_count[shift] || (commanded && good && quiet_sync))
                                state <= JOIN;
                        end
                        default: begin
                            join_count <= join_count + 5'd1;
                            if (!good)
                                state <= DOWN;
                            else if (join_count == JOIN_LAST)
                                state <= UP;
                        end
                    endcase
                end
            end

            // OUTPUTS
            // Rejoin enables the engines' side first and releases the port
            // JOIN_CYCLES later, so the flush has ended before the port can
            // write again.
            assign enable[k] = state == UP || state == JOIN;
            assign reset_request[k] = state != UP;
            assign clock_stopped[k] = stopped;
            assign clock_running[k] = rate_good && !stopped;
            assign link_good[k] = link_sync;
        end
    endgenerate

endmodule

`default_nettype wire
