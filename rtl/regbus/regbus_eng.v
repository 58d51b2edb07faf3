// Register bridge, eng_clk side: commands and reads of the statistics, trace and engine registers.
`default_nettype none

module regbus_eng (
    input  wire        clk,                 // eng_clk
    input  wire        reset,

    // BRIDGE FROM SYS_CLK
    // The request is a level. Address, kind and command are held by the sys
    // side from before it rises until the acknowledgment has been seen.
    input  wire        bridge_request,
    input  wire        bridge_write,        // command bits, else a read
    input  wire [9:0]  bridge_address,      // on a command, bit 0 takes a trace record
    input  wire [2:0]  bridge_command,      // snapshot, forced export, trace clear
    output reg         bridge_acknowledge,
    output reg  [31:0] bridge_read_data,
    output reg         bridge_no_answer,    // the unit did not answer in time
    output wire [1:0]  status_flags,        // {trace overflow, snapshot done}

    // COMMANDS
    output reg         snapshot,
    output reg         forced_export,
    output reg         trace_clear,
    input  wire        snapshot_done,
    input  wire        trace_overflow,

    // STATISTICS READ
    output reg         stats_read_request,
    output reg  [8:0]  stats_read_address,
    input  wire        stats_read_valid,
    input  wire [31:0] stats_read_data,

    // TRACE READ
    output reg         trace_read_request,
    output reg  [1:0]  trace_read_select,
    input  wire        trace_read_valid,
    input  wire [31:0] trace_read_data,

    // OTHER ENG REGISTERS
    // Snapshot count and time, port counters 0..9 and engine counters 0..6.
    output reg         other_read_request,
    output reg  [9:0]  other_read_address,
    input  wire        other_read_valid,
    input  wire [31:0] other_read_data
);

    localparam [9:0] TIMEOUT = 10'd1023;

    // REQUEST SYNCHRONIZER
    (* keep *) reg request_meta;
    reg request_sync;

    // SNAPSHOT DONE FLAG
    // Set by the end of a copy and cleared by the next snapshot command.
    reg snapshot_flag;

    assign status_flags = {trace_overflow, snapshot_flag};

    // ADDRESS DECODE
    wire [9:0] address = bridge_address;
    wire in_snapshot_info = address[9:2] == 8'h0c && address[1:0] != 2'd3;
    wire in_result_lost = address == 10'h033;
    wire in_sums = address[9:4] == 6'h03 && !in_snapshot_info && !in_result_lost;
    wire in_port_counters = address[9:8] == 2'b00 && (address[7:6] == 2'b01 || address[7:6] == 2'b10);
    wire in_results = address[9:8] == 2'b01;
    wire in_engine = address[9:5] == 5'b10000;
    wire in_trace = address[9:2] == 8'b11000000;
    wire in_taken = in_trace && address[1];

    wire to_other = in_snapshot_info || (in_port_counters && address[3:0] < 4'd10)
                    || (in_engine && address[3:0] < 4'd7);
    wire to_stats = in_result_lost || in_sums || in_results;

    // The sums at 0x034..0x03a are statistics words 0x100..0x106.
    wire [3:0] sum_index = address[3:0] - 4'd4;
    reg  [8:0] stats_address;

    always @(*) begin
        if (in_result_lost)
            stats_address = 9'h107;
        else if (in_sums)
            stats_address = {5'b10000, sum_index};
        else
            stats_address = {1'b0, address[7:0]};
    end

    // TAKEN TRACE RECORD
    // The trace command moves the oldest record out of the ring into these
    // words, which TRACE_HI and TRACE_LO then read, so a read never removes
    // a record and a repeated request reads the same one.
    reg [31:0] taken_high;
    reg [31:0] taken_low;

    // SEQUENCE
    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] WAIT = 3'd1;
    localparam [2:0] HOLD = 3'd2;
    localparam [2:0] TAKE_HIGH = 3'd3;
    localparam [2:0] TAKE_LOW = 3'd4;

    reg [2:0] state;
    reg [9:0] wait_count;

    // A sys reset drops the request while a unit may still be answering.
    // That answer is taken and then dropped without an acknowledgment, so
    // the next request cannot receive it.
    reg  withdrawn;
    wire answer_wanted = request_sync && !withdrawn;

    wire answer_valid = stats_read_valid || trace_read_valid || other_read_valid;
    wire [31:0] answer_data = stats_read_valid ? stats_read_data
                            : trace_read_valid ? trace_read_data : other_read_data;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            request_meta <= 1'b0;
            request_sync <= 1'b0;
            state <= IDLE;
            wait_count <= 10'd0;
            withdrawn <= 1'b0;
            bridge_acknowledge <= 1'b0;
            bridge_read_data <= 32'd0;
            bridge_no_answer <= 1'b0;
            snapshot <= 1'b0;
            forced_export <= 1'b0;
            trace_clear <= 1'b0;
            snapshot_flag <= 1'b0;
            stats_read_request <= 1'b0;
            stats_read_address <= 9'd0;
            trace_read_request <= 1'b0;
            trace_read_select <= 2'd0;
            other_read_request <= 1'b0;
            other_read_address <= 10'd0;
            taken_high <= 32'd0;
            taken_low <= 32'd0;
        end else begin
            request_meta <= bridge_request;
            request_sync <= request_meta;

            snapshot <= 1'b0;
            forced_export <= 1'b0;
            trace_clear <= 1'b0;
            stats_read_request <= 1'b0;
            trace_read_request <= 1'b0;
            other_read_request <= 1'b0;

            if (snapshot_done)
                snapshot_flag <= 1'b1;

            if (state == IDLE)
                withdrawn <= 1'b0;
            else if (!request_sync)
                withdrawn <= 1'b1;

            case (state)
                IDLE: begin
                    if (request_sync) begin
                        bridge_read_data <= 32'd0;
                        bridge_no_answer <= 1'b0;
                        wait_count <= 10'd0;
                        if (bridge_write) begin
                            snapshot <= bridge_command[0];
                            forced_export <= bridge_command[1];
                            trace_clear <= bridge_command[2];
                            if (bridge_command[0])
                                snapshot_flag <= 1'b0;
                            if (bridge_address[0]) begin
                                trace_read_request <= 1'b1;
                                trace_read_select <= 2'd2;
                                state <= TAKE_HIGH;
                            end else begin
                                bridge_acknowledge <= 1'b1;
                                state <= HOLD;
                            end
                        end else if (in_taken) begin
                            bridge_read_data <= address[0] ? taken_low : taken_high;
                            bridge_acknowledge <= 1'b1;
                            state <= HOLD;
                        end else if (to_stats) begin
                            stats_read_request <= 1'b1;
                            stats_read_address <= stats_address;
                            state <= WAIT;
                        end else if (in_trace) begin
                            trace_read_request <= 1'b1;
                            trace_read_select <= address[1:0];
                            state <= WAIT;
                        end else if (to_other) begin
                            other_read_request <= 1'b1;
                            other_read_address <= address;
                            state <= WAIT;
                        end else begin
                            bridge_acknowledge <= 1'b1;
                            state <= HOLD;
                        end
                    end
                end

                // A unit that does not answer within the timeout reads 0 and
                // the sys side reports no register, so the bus never hangs.
                WAIT: begin
                    wait_count <= wait_count + 10'd1;
                    if (answer_valid) begin
                        bridge_read_data <= answer_data;
                        bridge_acknowledge <= answer_wanted;
                        state <= answer_wanted ? HOLD : IDLE;
                    end else if (wait_count == TIMEOUT) begin
                        bridge_no_answer <= 1'b1;
                        bridge_acknowledge <= answer_wanted;
                        state <= answer_wanted ? HOLD : IDLE;
                    end
                end

                // Bits 63:32 of the oldest record without removing it, then
                // bits 31:0 of the same record with its removal. The trace
                // decides at the first read whether the ring holds a record,
                // and an empty ring gives zero in both words.
                TAKE_HIGH: begin
                    wait_count <= wait_count + 10'd1;
                    if (trace_read_valid) begin
                        taken_high <= trace_read_data;
                        trace_read_request <= 1'b1;
                        trace_read_select <= 2'd3;
                        state <= TAKE_LOW;
                    end else if (wait_count == TIMEOUT) begin
                        bridge_no_answer <= 1'b1;
                        bridge_acknowledge <= answer_wanted;
                        state <= answer_wanted ? HOLD : IDLE;
                    end
                end

                TAKE_LOW: begin
                    wait_count <= wait_count + 10'd1;
                    if (trace_read_valid) begin
                        taken_low <= trace_read_data;
                        bridge_acknowledge <= answer_wanted;
                        state <= answer_wanted ? HOLD : IDLE;
                    end else if (wait_count == TIMEOUT) begin
                        bridge_no_answer <= 1'b1;
                        bridge_acknowledge <= answer_wanted;
                        state <= answer_wanted ? HOLD : IDLE;
                    end
                end

                default: begin
                    if (!request_sync) begin
                        bridge_acknowledge <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
