// Sends the results and trace records of the operation in its write frame.

`default_nettype none

module engine_results #(
    parameter ENGINE = 0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire [3:0]   phase,
    input  wire [37:0]  now,

    // OPERATION IN COMPUTE
    input  wire         compute_valid,
    input  wire [2:0]   compute_class,
    input  wire [1:0]   compute_kind,
    input  wire [13:0]  compute_slot,
    input  wire [2:0]   compute_port,
    input  wire [1:0]   compute_epoch,
    input  wire [35:0]  compute_time,
    input  wire [11:0]  compute_payload,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [4:0]   compute_items,      // only the stall items are used here
    input  wire [2:0]   compute_check,      // and only the probe age
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [12:0]  compute_bucket,
    input  wire         write_op_valid,
    input  wire         reject_untracked,   // the TAG rejection popped its head
    input  wire         compute_endpoint,
    input  wire         compute_dsack,
    input  wire [11:0]  compute_dsack_length,

    // OUTCOME
    input  wire [1:0]   outcome_event,
    input  wire         checkpoint_was_old,
    input  wire [33:0]  stall_duration,
    input  wire         stall_epoch_differs,
    input  wire         final_drop_pending,
    input  wire         final_drop_stall_start,
    input  wire         final_drop_stall_end,
    input  wire         final_owner_cancel,
    input  wire         final_probe_end,
    input  wire [2:0]   probe_port,
    input  wire [34:0]  sample_held,
    input  wire         probe_epoch_differs,
    input  wire         probe_loss,
    input  wire         export_stall_trace,

    // RESULTS
    output reg          result_valid,
    output wire         result_engine,
    output reg  [13:0]  result_slot,
    output reg  [2:0]   result_port,
    output reg  [2:0]   result_kind,
    output reg  [35:0]  result_value,

    // TRACE
    output reg          trace_valid,
    output reg  [3:0]   trace_type,
    output reg  [59:0]  trace_data
);

    // CONSTANTS
    localparam [1:0] KIND_PACKET     = 2'd0;
    localparam [1:0] KIND_CHECKPOINT = 2'd3;

    localparam [2:0] CLASS_NEW        = 3'd1;
    localparam [2:0] CLASS_UNTRACKED  = 3'd2;
    localparam [2:0] CLASS_DATA       = 3'd4;
    localparam [2:0] CLASS_PURE       = 3'd5;
    localparam [2:0] CLASS_INTERNAL   = 3'd6;

    // RESULTS AND TRACE, CYCLE 4 OF THE WRITE FRAME
    // Entries: outcome, probe, stall, dropped pending event. Each carries
    // {result, trace, kind, trace type, value}.
    reg [3:0]  entry_result;
    reg [3:0]  entry_trace;
    reg [2:0]  entry_kind [0:3];
    reg [3:0]  entry_type [0:3];
    reg [35:0] entry_value [0:3];
    reg [2:0]  entry_port [0:3];
    integer    message_place;

    localparam [3:0] TRACE_UNTRACKED = 4'd5;
    localparam [3:0] TRACE_RETRANSMISSION = 4'd6;
    localparam [3:0] TRACE_STALL_START = 4'd9;
    localparam [3:0] TRACE_STALL_END = 4'd10;
    localparam [3:0] TRACE_EXPORT_STALL = 4'd11;
    localparam [3:0] TRACE_LOST = 4'd13;
    localparam [3:0] TRACE_DSACK = 4'd15;

    always @(*) begin
        entry_result = 4'd0;
        entry_trace = 4'd0;
        for (message_place = 0; message_place < 4; message_place = message_place + 1) begin
            entry_kind[message_place] = 3'd0;
            entry_type[message_place] = 4'd0;
            entry_value[message_place] = 36'd0;
            entry_port[message_place] = compute_port;
        end

        // Outcome
        if (compute_class == CLASS_NEW) begin
            entry_result[0] = 1'b1;
            entry_kind[0] = 3'd7;
        end else if (compute_class == CLASS_UNTRACKED || reject_untracked) begin
            entry_result[0] = 1'b1;
            entry_trace[0] = 1'b1;
            entry_kind[0] = 3'd6;
            entry_type[0] = TRACE_UNTRACKED;
        end else if (compute_class == CLASS_DATA && outcome_event != 2'd0) begin
            entry_result[0] = 1'b1;
            entry_trace[0] = 1'b1;
            entry_kind[0] = {1'b0, outcome_event};
            entry_type[0] = TRACE_RETRANSMISSION + {2'd0, outcome_event} - 4'd1;
            entry_value[0] = {24'd0, compute_payload};
        end

        // Probe end, Karn cancellation or probe age
        if (final_probe_end) begin
            entry_result[1] = 1'b1;
            if (probe_epoch_differs || probe_loss || sample_held[34]) begin
                entry_trace[1] = 1'b1;
                entry_kind[1] = 3'd5;
                entry_type[1] = TRACE_LOST;
                entry_value[1] = probe_epoch_differs ? 36'd6 : probe_loss ? 36'd5 : 36'd7;
            end else begin
                entry_kind[1] = 3'd0;
                entry_value[1] = sample_held[34:30] != 5'd0 ? 36'h040000000 : {6'd0, sample_held[29:0]};
            end
        end else if (final_owner_cancel) begin
            entry_result[1] = 1'b1;
            entry_trace[1] = 1'b1;
            entry_kind[1] = 3'd5;
            entry_type[1] = TRACE_LOST;
            entry_value[1] = 36'd4;
        end else if (compute_class == CLASS_INTERNAL && compute_kind == KIND_CHECKPOINT
                     && compute_check[0] && checkpoint_was_old) begin
            entry_result[1] = 1'b1;
            entry_trace[1] = 1'b1;
            entry_kind[1] = 3'd5;
            entry_type[1] = TRACE_LOST;
            entry_value[1] = 36'd7;
            entry_port[1] = probe_port;
        end

        // Stall
        if (final_drop_stall_start || final_drop_stall_end) begin
            entry_result[2] = 1'b1;
            entry_trace[2] = 1'b1;
            entry_kind[2] = 3'd5;
            entry_type[2] = TRACE_LOST;
            entry_value[2] = final_drop_stall_start ? 36'd1 : 36'd2;
        end else if (compute_class == CLASS_PURE && compute_items[2]) begin
            entry_result[2] = 1'b1;
            entry_trace[2] = 1'b1;
            if (stall_epoch_differs) begin
                entry_kind[2] = 3'd5;
                entry_type[2] = TRACE_LOST;
                entry_value[2] = 36'd3;
            end else begin
                entry_kind[2] = 3'd4;
                entry_type[2] = TRACE_STALL_END;
                entry_value[2] = {2'd0, stall_duration};
            end
        end else if (compute_class == CLASS_PURE && compute_items[1]) begin
            entry_trace[2] = 1'b1;
            entry_type[2] = TRACE_STALL_START;
        end

        // Event dropped for a pending one
        if (final_drop_pending) begin
            entry_result[3] = 1'b1;
            entry_trace[3] = 1'b1;
            entry_kind[3] = 3'd5;
            entry_type[3] = TRACE_LOST;
            entry_value[3] = 36'd0;
        end
    end

    // MESSAGES
    reg [3:0]  message_result;
    reg [3:0]  message_trace;
    reg [2:0]  message_kind [0:3];
    reg [3:0]  message_type [0:3];
    reg [35:0] message_value [0:3];
    reg [2:0]  message_port [0:3];
    reg [13:0] message_slot;
    reg [35:0] message_time;
    reg [1:0]  message_epoch;
    reg [12:0] message_bucket;
    reg        message_dsack;
    reg [16:0] message_dsack_value;     // marker, sender, length
    reg [1:0]  message_index;
    reg        message_slot_phase;
    reg        dsack_leaves;

    integer    copy_index;

    // A D-SACK is reported by every packet operation that is not cancelled
    // and not untracked, after its other results
    wire dsack_now = compute_dsack && compute_kind == KIND_PACKET && compute_class != CLASS_UNTRACKED;

    always @(posedge clk) begin
        if (phase == 4'd4) begin
            for (copy_index = 0; copy_index < 4; copy_index = copy_index + 1) begin
                message_kind[copy_index] <= entry_kind[copy_index];
                message_type[copy_index] <= entry_type[copy_index];
                message_value[copy_index] <= entry_value[copy_index];
                message_port[copy_index] <= entry_port[copy_index];
            end
            // A rejection writes nothing, and one that pops its head sends
            // only the untracked result and record
            message_result <= reject_untracked ? 4'b0001 : entry_result & {4{compute_valid && write_op_valid}};
            message_trace <= reject_untracked ? 4'b0001 : entry_trace & {4{compute_valid && write_op_valid}};
            message_slot <= compute_slot;
            message_bucket <= compute_bucket;
            message_time <= compute_kind == KIND_PACKET ? compute_time : now[35:0];
            message_epoch <= compute_kind == KIND_PACKET ? compute_epoch : now[37:36];
            message_dsack <= dsack_now && compute_valid && write_op_valid;
            message_dsack_value <= {1'b1, compute_endpoint, 3'd0, compute_dsack_length};
        end

        if (message_slot_phase) begin
            message_result[message_index] <= 1'b0;
            message_trace[message_index] <= 1'b0;
        end
        if (reset) begin
            message_result <= 4'd0;
            message_trace <= 4'd0;
            message_dsack <= 1'b0;
        end
    end

    // Messages leave in cycles 5..8, entry 0 first, a D-SACK in cycle 9
    // and an export stall record in cycle 0. The entry of each cycle is
    // chosen a cycle ahead.
    always @(posedge clk) begin
        message_index <= phase[1:0];
        message_slot_phase <= phase >= 4'd4 && phase <= 4'd7;
        dsack_leaves <= phase == 4'd8 && message_dsack && !reset;
    end

    always @(posedge clk) begin
        result_valid <= message_slot_phase && message_result[message_index];
        result_slot <= message_slot;
        result_port <= message_port[message_index];
        result_kind <= message_kind[message_index];
        result_value <= message_value[message_index];
        trace_valid <= message_slot_phase && message_trace[message_index];
        trace_type <= message_type[message_index];
        if (message_type[message_index] == TRACE_UNTRACKED)
            trace_data <= {message_epoch, message_time,
                           message_port[message_index], ENGINE[0] ? 1'b1 : 1'b0, 5'd0, message_bucket};
        else
            trace_data <= {message_epoch, message_time,
                           ENGINE[0] ? 1'b1 : 1'b0, message_port[message_index], message_slot,
                           message_type[message_index] == TRACE_LOST ? message_value[message_index][3:0] : 4'd0};
        // In cycle 9 the index is 0, so port and slot are already those of
        // the packet, and an untracked packet has no D-SACK. Only the code
        // of the engine detail is set here.
        if (dsack_leaves) begin
            result_valid <= 1'b1;
            result_kind <= 3'd2;
            result_value <= {19'd0, message_dsack_value};
            trace_valid <= 1'b1;
            trace_type <= TRACE_DSACK;
            trace_data[3:0] <= {3'd0, message_dsack_value[15]};
        end
        if (export_stall_trace) begin
            trace_valid <= 1'b1;
            trace_type <= TRACE_EXPORT_STALL;
            trace_data <= {now, ENGINE[0] ? 1'b1 : 1'b0, 21'd0};
        end
        if (reset) begin
            result_valid <= 1'b0;
            trace_valid <= 1'b0;
        end
    end

    assign result_engine = ENGINE[0] ? 1'b1 : 1'b0;

endmodule

`default_nettype wire
