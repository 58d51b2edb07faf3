// Trace records of the sys_clk domain: link changes, epoch changes and domain resets.
`default_nettype none

module sys_events (
    input  wire        clk,                // sys_clk
    input  wire        power_on_reset,

    input  wire [7:0]  link_good,          // sys_clk levels from the port monitor
    input  wire [7:0]  clock_running,
    input  wire [7:0]  enabled,
    input  wire [1:0]  epoch,
    input  wire [10:0] reset_command,      // asynchronous levels, domain d at bit d

    output reg         trace_valid,
    output reg  [3:0]  trace_type,
    output reg  [21:0] trace_detail
);

    localparam [3:0] TRACE_LINK = 4'd2;
    localparam [3:0] TRACE_EPOCH = 4'd12;
    localparam [3:0] TRACE_RESET = 4'd14;

    // CHANGES
    // A reset is recorded when its command ends, as the domain restarts.
    (* keep *) reg [10:0] command_meta;
    reg [10:0] command_sync;
    reg [10:0] command_last;
    reg [23:0] link_last;
    reg [1:0]  epoch_last;

    reg [7:0]  link_pending;
    reg        epoch_pending;
    reg [10:0] reset_pending;

    wire [23:0] link_now = {enabled, clock_running, link_good};

    // CHOICE
    // The lowest pending bit wins: links, then the epoch, then resets. The
    // grant is registered and the record is formed from it a cycle later.
    // One record leaves every PACE cycles at most, because the trace unit's
    // sys queue holds four records and drains on eng_clk. A burst, such as
    // eight ports joining at once, then waits here instead of being lost.
    // The pace count starts from the OR of the open bits, not from the
    // grant, which comes through a carry chain.
    localparam [3:0] PACE = 4'd15;

    reg  [3:0]  pace_count;
    reg         pace_idle;           // pace_count == 0
    reg  [19:0] grant;
    wire [19:0] pending = {reset_pending, epoch_pending, link_pending};
    wire [19:0] open = pending & ~grant;
    wire        start = pace_idle && |open;
    wire [19:0] pick = pace_idle ? open & (~open + 20'd1) : 20'd0;

    wire [7:0]  link_grant = grant[7:0];
    wire [10:0] reset_grant = grant[19:9];
    wire [2:0]  link_index;
    wire [3:0]  reset_index;

    function [3:0] index_of;
        input [10:0] one_hot;
        integer n;
        begin
            index_of = 4'd0;
            for (n = 0; n < 11; n = n + 1)
                if (one_hot[n])
                    index_of = index_of | n[3:0];
        end
    endfunction

    assign link_index = {|link_grant[7:4], |{link_grant[7:6], link_grant[3:2]},
                         |{link_grant[7], link_grant[5], link_grant[3], link_grant[1]}};
    assign reset_index = index_of(reset_grant);

    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset) begin
            command_meta <= 11'd0;
            command_sync <= 11'd0;
            command_last <= 11'd0;
            link_last <= 24'd0;
            epoch_last <= 2'd0;
            link_pending <= 8'd0;
            epoch_pending <= 1'b0;
            reset_pending <= 11'd0;
            grant <= 20'd0;
            pace_count <= 4'd0;
            pace_idle <= 1'b1;
            trace_valid <= 1'b0;
            trace_type <= 4'd0;
            trace_detail <= 22'd0;
        end else begin
            command_meta <= reset_command;
            command_sync <= command_meta;
            command_last <= command_sync;
            link_last <= link_now;
            epoch_last <= epoch;
            grant <= pick;
            if (start) begin
                pace_count <= PACE;
                pace_idle <= 1'b0;
            end else if (!pace_idle) begin
                pace_count <= pace_count - 4'd1;
                pace_idle <= pace_count == 4'd1;
            end

            trace_valid <= |grant;
            if (|link_grant) begin
                trace_type <= TRACE_LINK;
                trace_detail <= {link_index, |(link_grant & link_good),
                                 |(link_grant & clock_running), |(link_grant & enabled), 16'd0};
            end else if (grant[8]) begin
                trace_type <= TRACE_EPOCH;
                trace_detail <= {20'd0, epoch};
            end else begin
                trace_type <= TRACE_RESET;
                trace_detail <= {18'd0, reset_index};
            end

            // A change seen while its record is formed raises it again
            link_pending <= (link_pending & ~link_grant)
                          | (link_now[7:0] ^ link_last[7:0]) | (link_now[15:8] ^ link_last[15:8])
                          | (link_now[23:16] ^ link_last[23:16]);
            epoch_pending <= (epoch_pending && !grant[8]) || epoch != epoch_last;
            reset_pending <= (reset_pending & ~reset_grant) | (command_last & ~command_sync);
        end
    end

endmodule

`default_nettype wire
