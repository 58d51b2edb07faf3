// Engine scenarios for creation, probes, retransmission, stalls, retries, export cadence, aging, forced sweeps, reset and issue rate.

`timescale 1ns / 1ps
`default_nettype none

module tb_flow_engine;

    reg clk = 1'b0;
    always #5.333 clk = !clk;

    reg          reset;
    reg          reset_request;
    reg  [7:0]   fifo_head_valid;
    reg  [303:0] fifo_head_time;
    wire [31:0]  fifo_rd_word;
    reg  [287:0] fifo_rd_data;
    reg  [287:0] fifo_rd_word_data;
    wire [7:0]   fifo_pop;
    wire [7:0]   fifo_flush;
    reg  [303:0] port_loss_time;
    reg  [7:0]   port_enabled;
    reg  [37:0]  now;
    reg          force_export;
    reg          aging_mode;
    reg  [5:0]   idle_shift;
    reg  [5:0]   linger_shift;
    reg          export_ready;
    reg          export_credit;

    wire         result_valid;
    wire         result_engine;
    wire [13:0]  result_slot;
    wire [2:0]   result_port;
    wire [2:0]   result_kind;
    wire [35:0]  result_value;
    wire         export_valid, export_first, export_last;
    wire [4:0]   export_index;
    wire [35:0]  export_word;
    wire         trace_valid;
    wire [3:0]   trace_type;
    wire [59:0]  trace_data;
    wire [223:0] engine_counts;

    wire         sram_clk;
    wire [18:0]  sram_a;
    wire         sram_cen_n, sram_ce_n, sram_we_n, sram_adv, sram_oe_n;
    wire [3:0]   sram_bw_n;
    wire [35:0]  sram_dq_out, sram_dq_t, sram_dq;

    flow_engine #(.ENGINE(0)) dut (
        .clk(clk), .reset(reset), .reset_request(reset_request),
        .fifo_head_valid(fifo_head_valid), .fifo_head_time(fifo_head_time),
        .fifo_rd_word(fifo_rd_word), .fifo_rd_data(fifo_rd_data),
        .fifo_pop(fifo_pop), .fifo_flush(fifo_flush),
        .port_loss_time(port_loss_time), .port_enabled(port_enabled), .now(now),
        .cfg_idle_shift(idle_shift), .cfg_linger_shift(linger_shift), .force_export(force_export),
        .result_valid(result_valid), .result_engine(result_engine), .result_slot(result_slot),
        .result_port(result_port), .result_kind(result_kind), .result_value(result_value),
        .export_valid(export_valid), .export_first(export_first), .export_last(export_last),
        .export_index(export_index), .export_word(export_word),
        .export_ready(export_ready), .export_credit(export_credit), .export_drained(1'b1),
        .trace_valid(trace_valid), .trace_type(trace_type), .trace_data(trace_data),
        .engine_counts(engine_counts),
        .sram_clk(sram_clk), .sram_a(sram_a), .sram_cen_n(sram_cen_n), .sram_ce_n(sram_ce_n),
        .sram_we_n(sram_we_n), .sram_adv(sram_adv), .sram_bw_n(sram_bw_n), .sram_oe_n(sram_oe_n),
        .sram_dq_out(sram_dq_out), .sram_dq_t(sram_dq_t), .sram_dq_in(sram_dq)
    );

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin : pad
            assign sram_dq[bit_index] = sram_dq_t[bit_index] ? 1'bz : sram_dq_out[bit_index];
        end
    endgenerate

    nobl_sram sram (
        .clk(sram_clk), .a(sram_a), .cen_n(sram_cen_n), .ce_n(sram_ce_n), .we_n(sram_we_n),
        .adv(sram_adv), .bw_n(sram_bw_n), .oe_n(sram_oe_n), .dq(sram_dq)
    );

    // DESCRIPTOR FIFOS
    // Each port keeps up to 64 descriptors. A popped head is replaced after
    // three cycles, as the real FIFO refetches its head time.
    reg [359:0] queue [0:7][0:63];
    reg         hold_heads;             // heads withheld, as during a backlog
    reg  [7:0]  hold_port;              // heads of single ports withheld
    integer     queue_head [0:7];
    integer     queue_tail [0:7];
    integer     refill [0:7];
    integer     port_index, errors, cycle;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        // In the aging scenario time stands still until the engine is ready
        if (!aging_mode)
            now <= now + 38'd1;
        else if (dut.engine_ready === 1'b1)
            now <= now + 38'd2;
        for (port_index = 0; port_index < 8; port_index = port_index + 1) begin
            // Words return two cycles after rd_word, as from the FIFO's block RAM
            fifo_rd_word_data[36 * port_index +: 36] <= queue[port_index][queue_head[port_index] % 64][36 * fifo_rd_word[4 * port_index +: 4] +: 36];
            fifo_rd_data[36 * port_index +: 36] <= fifo_rd_word_data[36 * port_index +: 36];
            if (fifo_pop[port_index]) begin
                if (!fifo_head_valid[port_index]) begin
                    $display("FAIL pop of port %0d without a head", port_index);
                    errors = errors + 1;
                end
                queue_head[port_index] = queue_head[port_index] + 1;
                refill[port_index] = 3;
                fifo_head_valid[port_index] <= 1'b0;
            end else if (refill[port_index] > 0) begin
                refill[port_index] = refill[port_index] - 1;
            end else begin
                fifo_head_valid[port_index] <= queue_head[port_index] != queue_tail[port_index] && !hold_heads
                                               && !hold_port[port_index];
                fifo_head_time[38 * port_index +: 38] <= {queue[port_index][queue_head[port_index] % 64][69:68],
                                                           queue[port_index][queue_head[port_index] % 64][251:216]};
            end
        end
    end

    // FLOW HASH OF THE SPECIFICATION
    function [31:0] rotate_left;
        input [31:0] value;
        input integer amount;
        rotate_left = (value << amount) | (value >> (32 - amount));
    endfunction

    function [31:0] key_hash;
        input [31:0] ip_lo;
        input [31:0] ip_hi;
        input [15:0] port_lo;
        input [15:0] port_hi;
        reg   [31:0] x;
        begin
            x = ip_lo ^ rotate_left(ip_hi, 16) ^ {port_lo, port_hi};
            x = x ^ (x >> 15);
            x = x + (x << 7);
            x = x ^ (x >> 13);
            x = x + (x << 11);
            key_hash = x ^ (x >> 16);
        end
    endfunction

    localparam [7:0] FIN = 8'h01, SYN = 8'h02, RST = 8'h04, PSH = 8'h08, ACK = 8'h10;

    // SACK summary of the next descriptor, cleared by send
    reg        sack_above;
    reg        sack_dsack;
    reg [2:0]  sack_blocks;
    reg [11:0] sack_dsack_length;
    reg [37:0] sent_time;

    // Builds a descriptor from the sender's view and queues it on a port
    task send;
        input [2:0]  port;
        input [31:0] source_ip;
        input [15:0] source_port;
        input [31:0] destination_ip;
        input [15:0] destination_port;
        input [31:0] seq;
        input [31:0] ack;
        input [7:0]  flags;
        input [15:0] window;
        input [11:0] payload;
        reg   [359:0] d;
        reg   [31:0] ip_lo, ip_hi, hash;
        reg   [15:0] port_lo, port_hi;
        reg          side;
        begin
            if ({source_ip, source_port} <= {destination_ip, destination_port}) begin
                ip_lo = source_ip; port_lo = source_port; ip_hi = destination_ip; port_hi = destination_port; side = 1'b0;
            end else begin
                ip_lo = destination_ip; port_lo = destination_port; ip_hi = source_ip; port_hi = source_port; side = 1'b1;
            end
            hash = key_hash(ip_lo, ip_hi, port_lo, port_hi);
            d = 360'd0;
            d[35:0] = {side, port, ip_lo};
            d[71:36] = {1'b0, 1'b0, now[37:36], ip_hi};
            d[107:72] = {4'd0, port_hi, port_lo};
            d[143:108] = {4'd0, seq};
            d[179:144] = {4'd0, ack};
            d[215:180] = {payload, flags, window};
            d[251:216] = now[35:0];
            d[287:252] = {20'd0, 16'd1460};
            d[323:288] = {14'd0, (hash[9:1] == 9'd0 ? 9'd1 : hash[9:1]), 13'(hash[31:14] % 4608)};
            d[143:142] = {sack_dsack, sack_above};
            d[178:176] = sack_blocks;
            d[321:310] = sack_dsack_length;
            sent_time = now;
            sack_above = 1'b0;
            sack_dsack = 1'b0;
            sack_blocks = 3'd0;
            sack_dsack_length = 12'd0;
            queue[port][queue_tail[port] % 64] = d;
            queue_tail[port] = queue_tail[port] + 1;
        end
    endtask

    // OPERATION LOG
    // Every packet operation that is not retried is written with its
    // descriptor, and its results with its number, for the reference model.
    integer log_file, operations_logged, write_operation, word_number, loss_seed;
    reg     random_mode;
    reg     rate_mode;
    reg     order_mode;
    reg     marks_mode;
    reg     fifth_mode;
    reg     cadence_mode;
    reg     catchup_mode;
    reg     lag_mode;
    reg     resweep_mode;
    reg     full_mode;

    always @(posedge clk) begin
        if (random_mode && dut.phase == 4'd7 && dut.accept) begin
            $fwrite(log_file, "op %0d", operations_logged);
            for (word_number = 0; word_number < 9; word_number = word_number + 1)
                $fwrite(log_file, " %h", dut.issue.read_words[word_number]);
            $fwrite(log_file, "\n");
            operations_logged = operations_logged + 1;
        end
        // Losses change only in cycle 5, so each operation sees one set
        if (random_mode && dut.phase == 4'd5 && ($random(loss_seed) % 61) == 0) begin
            port_index = {$random(loss_seed)} % 8;
            port_loss_time[38 * port_index +: 38] <= now;
            $fwrite(log_file, "loss %0d %0d %0d\n", port_index, now[37:36], now[35:0]);
        end
        if (random_mode && result_valid)
            $fwrite(log_file, "result %0d %0d %0d %0d %0d\n", write_operation, result_slot, result_port, result_kind, result_value);
        // A D-SACK result leaves in cycle 0 of the frame after the write frame
        if (dut.phase == 4'd1)
            write_operation = operations_logged - 1;
    end

    // The SACK summary carried beside the issue stage must match the read
    // stage's descriptor words for every packet
    always @(posedge clk) begin
        if (dut.phase == 4'd4 && dut.read_op_valid && dut.read_kind == 2'd0
            && dut.compute.read_sack !== {dut.issue.read_words[8][33:22], dut.issue.read_words[4][34:32] != 3'd0,
                                          dut.issue.read_words[3][35:34]}) begin
            $display("FAIL SACK summary %h beside the read stage's words at %0t", dut.compute.read_sack, $time);
            errors = errors + 1;
        end
    end

    // RESULTS
    integer result_count [0:7];
    reg [35:0] last_value [0:7];
    reg [13:0] last_slot [0:7];
    integer export_words, checkpoints, stall_units;
    reg [2:0] exported_reasons;

    integer trace_count [0:15];
    reg [2:0]  latest_kind;
    reg [35:0] latest_value;
    reg [2:0]  latest_port;
    reg [59:0] latest_dsack_trace;
    reg [59:0] latest_untracked_trace;
    integer    index_inserts;

    always @(posedge clk) begin
        if (result_valid) begin
            latest_kind = result_kind;
            latest_value = result_value;
            latest_port = result_port;
        end
        if (trace_valid) begin
            trace_count[trace_type] = trace_count[trace_type] + 1;
            if (trace_type == 4'd15)
                latest_dsack_trace = trace_data;
            if (trace_type == 4'd5)
                latest_untracked_trace = trace_data;
        end
        if (!reset && dut.index_command_valid && dut.index_command == 2'd1)
            index_inserts = index_inserts + 1;
        if (result_valid) begin
            result_count[result_kind] = result_count[result_kind] + 1;
            last_value[result_kind] = result_value;
            last_slot[result_kind] = result_slot;
            if (!random_mode)
                $display("%0d result slot %0d port %0d kind %0d value %0d", cycle, result_slot, result_port, result_kind, result_value);
        end
        if (trace_valid && !random_mode)
            $display("%0d trace type %0d data %h", cycle, trace_type, trace_data);
        if (export_valid && export_ready && export_first)
            exported_reasons[export_word[34:33]] = 1'b1;
        if (export_valid && export_ready && export_index == 5'd17 && export_word != 36'd0)
            stall_units = export_word[27:0];
        if (dut.phase == 4'd7 && dut.compute_valid && dut.compute_kind == 2'd3)
            checkpoints = checkpoints + 1;
        if (export_valid && export_ready) begin
            export_words = export_words + 1;
            $display("%0d export first %b last %b index %0d word %h", cycle, export_first, export_last, export_index, export_word);
        end
    end

    // EXPORT WORDS
    // Every export sends its header and sixteen words in this order, the
    // last being ACK_B.
    function [4:0] export_order;
        input integer position;
        case (position)
            0: export_order = 5'd31;
            1: export_order = 5'd0;
            2: export_order = 5'd1;
            3: export_order = 5'd2;
            4: export_order = 5'd3;
            5: export_order = 5'd4;
            6: export_order = 5'd6;
            7: export_order = 5'd7;
            8: export_order = 5'd8;
            9: export_order = 5'd10;
            10: export_order = 5'd11;
            11: export_order = 5'd13;
            12: export_order = 5'd14;
            13: export_order = 5'd15;
            14: export_order = 5'd17;
            15: export_order = 5'd5;
            default: export_order = 5'd12;
        endcase
    endfunction

    integer export_position;

    always @(posedge clk)
        if (export_valid && export_ready) begin
            if (export_first)
                export_position = 0;
            if (export_index != export_order(export_position) || export_last != (export_position == 16)) begin
                $display("FAIL export word %0d has index %0d, last %b", export_position, export_index, export_last);
                errors = errors + 1;
            end
            export_position = export_position + 1;
        end

    // EXPORT CADENCE
    // An export is open from the issue of its frame 1 until its frame 3 has
    // issued, or until frame 1 drops it. At every frame boundary:
    // - no packet issues on the open export's slot, and no internal
    //   operation but the export's own frames issues;
    // - no packet decided on that slot stays in the issue stage across two
    //   boundaries, and the export ends within 40 frames;
    // - internal work enters the issue stage while a fetched packet waits
    //   only behind four packet entries.
    reg        open;
    reg [13:0] open_slot;
    reg [3:0]  entries;                 // last four entries, newest in bit 0, 1 = packet
    reg        entry_check;
    reg        waiting_at_entry;
    reg        held_last;
    integer    open_frames, parks, parks_in_export, between_first, between_second, frames_seen;
    integer    cadence_failures, exports_closed;
    integer    slot_between_first [0:63];
    integer    slot_between_second [0:63];
    integer    slot_parks [0:63];

    wire issue_is_held = dut.issue.issue_valid && dut.issue.issue_kind == 2'd0 && dut.issue.issue_decided
                      && !dut.issue.issue_new && !dut.issue.issue_untracked && dut.issue.issue_slot == open_slot;

    task cadence_failure;
        input [8*48-1:0] text;
        begin
            if (cadence_failures < 10)
                $display("FAIL cadence: %0s, slot %0d, cycle %0d", text, open_slot, cycle);
            cadence_failures = cadence_failures + 1;
            errors = errors + 1;
        end
    endtask

    always @(posedge clk) begin
        if (reset) begin
            open <= 1'b0;
            entries <= 4'd0;
            entry_check <= 1'b0;
            held_last <= 1'b0;
        end else begin
            entry_check <= dut.boundary && dut.issue_free;
            waiting_at_entry <= dut.fetch_complete && !dut.stopping;
            if (entry_check && dut.issue.issue_valid) begin
                if (dut.issue.issue_kind == 2'd0)
                    entries <= {entries[2:0], 1'b1};
                else begin
                    if (waiting_at_entry && entries != 4'b1111)
                        cadence_failure("internal work ahead of a waiting packet");
                    entries <= {entries[2:0], 1'b0};
                end
            end

            if (dut.boundary) begin
                if (open && dut.issue.read_export_drop && dut.issue.read_kind == 2'd2
                        && dut.issue.read_export_frame == 2'd1)
                    open <= 1'b0;
                else if (open) begin
                    open_frames = open_frames + 1;
                    if (open_frames == 40)
                        cadence_failure("export open for 40 frames");
                    held_last <= issue_is_held;
                    if (issue_is_held && held_last)
                        cadence_failure("a held packet stays in the issue stage");
                end

                if (dut.issue_go_held) begin
                    if (open && !(dut.issue.issue_kind == 2'd2 && dut.issue.issue_slot == open_slot)) begin
                        if (dut.issue.issue_kind != 2'd0)
                            cadence_failure("other internal work in an open export");
                        else if (!dut.issue.issue_untracked && dut.issue.issue_slot == open_slot)
                            cadence_failure("a packet on the exported slot");
                    end
                    if (open && dut.issue.issue_kind == 2'd0) begin
                        if (frames_seen == 1)
                            between_first = between_first + 1;
                        else
                            between_second = between_second + 1;
                    end
                    if (!dut.issue_free) begin
                        parks = parks + 1;
                        parks_in_export = parks_in_export + 1;
                        entries <= {entries[2:0], 1'b0};
                    end
                    if (dut.issue.issue_kind == 2'd2) begin
                        frames_seen = dut.issue.issue_export_frame;
                        if (dut.issue.issue_export_frame == 2'd1) begin
                            open <= 1'b1;
                            open_slot <= dut.issue.issue_slot;
                            open_frames = 0;
                            between_first = 0;
                            between_second = 0;
                            parks_in_export = 0;
                            held_last <= 1'b0;
                        end else if (dut.issue.issue_export_frame == 2'd3) begin
                            open <= 1'b0;
                            exports_closed = exports_closed + 1;
                            if (!random_mode)
                                $display("cadence: export of slot %0d, %0d and %0d packets between its frames, %0d held",
                                         dut.issue.issue_slot, between_first, between_second, parks_in_export);
                            if (dut.issue.issue_slot < 64) begin
                                slot_between_first[dut.issue.issue_slot] = between_first;
                                slot_between_second[dut.issue.issue_slot] = between_second;
                                slot_parks[dut.issue.issue_slot] = parks_in_export;
                            end
                        end
                    end
                end
            end
        end
    end

    // USED COUNT AT THE UNTRACKED DECISION
    // The issue stage tests for a full count when a current lookup finds no
    // candidate. The count steps down eight cycles after a release, one
    // more since the freed bit is registered. No such test may meet a full
    // count while a release is on its way into it, so the later count
    // decides the same.
    integer count_tests_full, count_tests_stale;

    wire release_on_way = dut.slot_release || dut.allocator.release_pending || dut.allocator.freed_used
                       || dut.allocator.state == 5'd18 || dut.allocator.state == 5'd19
                       || dut.allocator.state == 5'd20;

    always @(posedge clk)
        if (!reset && dut.issue.issue_valid && dut.issue.issue_kind == 2'd0 && !dut.issue.issue_decided
                && dut.issue.issue_lookup_current && !dut.issue.issue_found && dut.slots_used == 15'd16384) begin
            count_tests_full = count_tests_full + 1;
            if (release_on_way) begin
                if (count_tests_stale < 10)
                    $display("FAIL a full count is tested while a release is on its way, cycle %0d", cycle);
                count_tests_stale = count_tests_stale + 1;
                errors = errors + 1;
            end
        end

    task expect_count;
        input [2:0] kind;
        input integer count;
        begin
            if (result_count[kind] != count) begin
                $display("FAIL kind %0d: %0d results, expected %0d", kind, result_count[kind], count);
                errors = errors + 1;
            end
        end
    endtask

    task expect_word;
        input [13:0] slot;
        input [4:0]  word;
        input [35:0] value;
        begin
            if (sram.memory[{slot, word}] !== value) begin
                $display("FAIL slot %0d word %0d is %h, expected %h", slot, word, sram.memory[{slot, word}], value);
                errors = errors + 1;
            end
        end
    endtask

    // Status of a slot, from the status RAM's model
    function [17:0] status_of;
        input [13:0] slot;
        status_of = dut.status_ram.bits.contents[slot];
    endfunction

    task expect_status;
        input [13:0] slot;
        input [17:0] value;
        begin
            if (status_of(slot) !== value) begin
                $display("FAIL slot %0d status %h, expected %h", slot, status_of(slot), value);
                errors = errors + 1;
            end
        end
    endtask

    task expect_latest;
        input [2:0]  kind;
        input [35:0] value;
        input [2:0]  port;
        begin
            if (latest_kind !== kind || latest_value !== value || latest_port !== port) begin
                $display("FAIL latest result kind %0d value %h port %0d, expected kind %0d value %h port %0d",
                         latest_kind, latest_value, latest_port, kind, value, port);
                errors = errors + 1;
            end
        end
    endtask

    task expect_traces;
        input [3:0]  trace_kind;
        input integer count;
        begin
            if (trace_count[trace_kind] != count) begin
                $display("FAIL %0d trace records of type %0d, expected %0d", trace_count[trace_kind], trace_kind, count);
                errors = errors + 1;
            end
        end
    endtask

    // D-SACK trace: engine detail with the sender in code[0] and the SFD time
    task expect_dsack_trace;
        input [2:0]  port;
        input [13:0] slot;
        input        sender;
        begin
            if (latest_dsack_trace !== {sent_time, 1'b0, port, slot, 3'd0, sender}) begin
                $display("FAIL D-SACK trace %h, expected %h", latest_dsack_trace, {sent_time, 1'b0, port, slot, 3'd0, sender});
                errors = errors + 1;
            end
        end
    endtask

    task finish_run;
        begin
            if (errors == 0)
                $display("PASS");
            else
                $display("FAIL (%0d errors)", errors);
            $finish;
        end
    endtask

    task wait_idle;
        input integer cycles;
        begin
            repeat (cycles) @(posedge clk);
        end
    endtask

    localparam [31:0] CLIENT = 32'h0A000001;
    localparam [31:0] SERVER = 32'h0A000002;
    localparam [15:0] CLIENT_PORT = 16'd51000;
    localparam [15:0] SERVER_PORT = 16'd443;

    integer kind_index, slot0, rtt_start;
    reg     sack_mode;
    reg [35:0] count_a_before, count_b_before;
    reg [17:0] status_before;

    // RANDOM TRAFFIC
    // Flows between clients and servers on random port pairs. Segments are
    // new, repeated or out of order, acknowledgments cover, repeat or lag,
    // windows close and open, and some flows share bucket and fingerprint.
    localparam FLOWS = 48;
    reg [31:0] flow_client [0:FLOWS-1];
    reg [31:0] flow_server [0:FLOWS-1];
    reg [15:0] flow_client_port [0:FLOWS-1];
    reg [2:0]  flow_port_c [0:FLOWS-1];
    reg [2:0]  flow_port_s [0:FLOWS-1];
    reg [31:0] flow_next [0:FLOWS-1][0:1];
    reg [31:0] flow_acked [0:FLOWS-1][0:1];
    reg        flow_open [0:FLOWS-1][0:1];
    integer    flow, side, choice, gap, packets, seed, length, flows_used, summary_seed;
    reg [31:0] seq_now, ack_now;
    reg [7:0]  flags_now;
    reg [15:0] window_now;

    task random_traffic;
        begin
            for (flow = 0; flow < FLOWS; flow = flow + 1) begin
                if (flow % 8 == 7) begin
                    // same x0 as the flow before: same bucket and fingerprint
                    flow_client[flow] = flow_client[flow - 1] ^ 32'h00000001;
                    flow_server[flow] = flow_server[flow - 1] ^ 32'h00010000;
                    flow_client_port[flow] = flow_client_port[flow - 1];
                end else begin
                    flow_client[flow] = 32'h0A000000 | ($random(seed) & 32'h00FFFFFF);
                    flow_server[flow] = 32'hC0000000 | ($random(seed) & 32'h00FFFFFF);
                    flow_client_port[flow] = 16'd1024 + ($random(seed) & 16'h3FFF);
                end
                flow_port_c[flow] = $random(seed);
                flow_port_s[flow] = $random(seed);
                flow_next[flow][0] = $random(seed);
                flow_next[flow][1] = $random(seed);
                flow_acked[flow][0] = flow_next[flow][0];
                flow_acked[flow][1] = flow_next[flow][1];
                flow_open[flow][0] = 1'b1;
                flow_open[flow][1] = 1'b1;
            end
            if (!$value$plusargs("flows=%d", flows_used))
                flows_used = FLOWS;
            for (packets = 0; packets < 2400; packets = packets + 1) begin
                flow = {$random(seed)} % flows_used;
                side = {$random(seed)} % 2;
                choice = {$random(seed)} % 16;
                length = 1 + {$random(seed)} % 1400;
                seq_now = flow_next[flow][side];
                ack_now = flow_next[flow][1 - side];
                flags_now = ACK;
                window_now = 16'd8192;
                if (choice < 6) begin
                    flow_next[flow][side] = seq_now + length;
                end else if (choice < 8) begin
                    seq_now = seq_now - length;
                end else if (choice == 8) begin
                    seq_now = seq_now + length;
                    flow_next[flow][side] = seq_now + length;
                end else if (choice == 9) begin
                    length = 0;
                    window_now = 16'd0;
                end else if (choice == 10) begin
                    length = 0;
                    ack_now = flow_acked[flow][side];
                end else if (choice == 11) begin
                    length = 0;
                    flags_now = ACK | FIN;
                    flow_next[flow][side] = seq_now + 1;
                end else if (choice == 12 && packets % 97 == 0) begin
                    length = 0;
                    flags_now = RST | ACK;
                end else begin
                    length = 0;
                end
                if (packets < 2 * flows_used && choice < 12) begin
                    flags_now = flags_now | SYN;
                end
                flow_acked[flow][side] = ack_now;
                // A length without the D-SACK bit changes nothing in the
                // engine, but it runs the summary check on this traffic
                sack_dsack_length = $random(summary_seed);
                if (side == 0)
                    send(flow_port_c[flow], flow_client[flow], flow_client_port[flow], flow_server[flow], 16'd443,
                         seq_now, ack_now, flags_now, window_now, length[11:0]);
                else
                    send(flow_port_s[flow], flow_server[flow], 16'd443, flow_client[flow], flow_client_port[flow],
                         seq_now, ack_now, flags_now, window_now, length[11:0]);
                gap = {$random(seed)} % 24;
                repeat (gap) @(posedge clk);
                while (queue_tail[flow_port_c[flow]] - queue_head[flow_port_c[flow]] > 40
                       || queue_tail[flow_port_s[flow]] - queue_head[flow_port_s[flow]] > 40)
                    @(posedge clk);
            end
            // drain, then let the last operations write
            choice = 0;
            while (choice < 200000 && (queue_tail[0] != queue_head[0] || queue_tail[1] != queue_head[1]
                    || queue_tail[2] != queue_head[2] || queue_tail[3] != queue_head[3]
                    || queue_tail[4] != queue_head[4] || queue_tail[5] != queue_head[5]
                    || queue_tail[6] != queue_head[6] || queue_tail[7] != queue_head[7])) begin
                @(posedge clk);
                choice = choice + 1;
            end
            wait_idle(100);
            for (port_index = 0; port_index < 8; port_index = port_index + 1)
                if (queue_tail[port_index] != queue_head[port_index]) begin
                    $display("FAIL port %0d still holds %0d descriptors", port_index,
                             queue_tail[port_index] - queue_head[port_index]);
                    errors = errors + 1;
                end
            // final contents of every slot in use
            for (word_number = 0; word_number < 16384; word_number = word_number + 1)
                if (status_of(word_number[13:0]) != 18'd0) begin
                    $fwrite(log_file, "slot %0d %h", word_number, status_of(word_number[13:0]));
                    for (kind_index = 0; kind_index < 20; kind_index = kind_index + 1)
                        $fwrite(log_file, " %h", sram.memory[{word_number[13:0], kind_index[4:0]}]);
                    $fwrite(log_file, "\n");
                end
        end
    endtask

    // LOAD OF THE CADENCE SCENARIO
    // Ports 0..5 each keep two data segments of their own flow queued.
    reg        load_on;
    reg [31:0] load_seq [0:5];
    reg [63:0] frame_one_seen;          // frame 1 of an export of slots 0..63 has issued
    integer    load_port, retries_before, retries_after, new_before, new_after;
    integer    catchup_skips = 0;
    integer    forced_sweeps = 0;
    reg        forced_before = 1'b0;

    initial begin
        load_on = 1'b0;
        frame_one_seen = 64'd0;
        for (load_port = 0; load_port < 6; load_port = load_port + 1)
            load_seq[load_port] = 32'd1000;
    end

    always @(posedge clk) begin
        if (load_on && cycle % 4 == 0 && queue_tail[(cycle / 4) % 6] - queue_head[(cycle / 4) % 6] < 2) begin
            send((cycle / 4) % 6, 32'h0E000000 + (cycle / 4) % 6, 16'd5000, SERVER, SERVER_PORT,
                 load_seq[(cycle / 4) % 6], 32'd1, ACK, 16'd8192, 12'd100);
            load_seq[(cycle / 4) % 6] = load_seq[(cycle / 4) % 6] + 32'd100;
        end
        if (dut.phase == 4'd7 && dut.internal_work.visit_skip && dut.issue.read_op_valid && dut.issue.read_kind == 2'd1)
            catchup_skips = catchup_skips + 1;
        if (dut.internal_work.scans.forced_active === 1'b1 && !forced_before)
            forced_sweeps = forced_sweeps + 1;
        forced_before <= dut.internal_work.scans.forced_active === 1'b1;
        if (dut.boundary && dut.issue_go_held && dut.issue.issue_kind == 2'd2 && dut.issue.issue_export_frame == 2'd1
                && dut.issue.issue_slot < 64)
            frame_one_seen[dut.issue.issue_slot] = 1'b1;
    end

    // RATE TRAFFIC
    // Operations are counted from the first accepted packet to the last,
    // and the frames they took are compared with the count.
    integer rate_waited, rate_flows, rate_flow, rate_accepted, rate_first_cycle, rate_last_cycle, rate_frames;
    reg     rate_counting;

    always @(posedge clk)
        if (rate_counting && dut.accept) begin
            if (rate_accepted == 0)
                rate_first_cycle = cycle;
            rate_last_cycle = cycle;
            rate_accepted = rate_accepted + 1;
        end

    task rate_run;
        input integer expected;
        input [8*8-1:0] name;
        begin
            rate_accepted = 0;
            rate_counting = 1'b1;
            rate_waited = 0;
            while (rate_accepted < expected && rate_waited < 400000) begin
                @(posedge clk);
                rate_waited = rate_waited + 1;
            end
            rate_counting = 1'b0;
            rate_frames = (rate_last_cycle - rate_first_cycle + 5) / 10;
            $display("rate: %0s, %0d operations in %0d frames", name, rate_accepted, rate_frames);
            if (rate_accepted != expected || rate_frames > expected) begin
                $display("FAIL rate: %0s took %0d frames for %0d of %0d operations", name, rate_frames,
                         rate_accepted, expected);
                errors = errors + 1;
            end
        end
    endtask

    // Packets of the rate check carry varied SACK summaries, so that the
    // summary check above sees back-to-back packets
    task rate_summary;
        input integer number;
        begin
            sack_above = number[0];
            sack_dsack = number[1];
            sack_blocks = number[4:2] % 5;
            sack_dsack_length = number * 37;
        end
    endtask

    task rate_traffic;
        begin
            if (!$value$plusargs("flows=%d", rate_flows))
                rate_flows = 320;
            fork
                rate_run(160, "new");
                for (rate_flow = 0; rate_flow < 160; rate_flow = rate_flow + 1) begin
                    rate_summary(rate_flow);
                    send(rate_flow % 8, 32'h0C000000 + rate_flow, 16'd1000 + rate_flow[15:0], 32'hC0A80001, 16'd80,
                         32'd4096 * rate_flow, 32'd0, SYN, 16'd65535, 12'd0);
                    @(posedge clk);
                end
            join
            wait_idle(100);
            fork
                rate_run(2 * rate_flows - 320, "mixed");
                for (rate_flow = 160; rate_flow < rate_flows; rate_flow = rate_flow + 1) begin
                    while (queue_tail[rate_flow % 4] - queue_head[rate_flow % 4] > 40
                           || queue_tail[4 + rate_flow % 4] - queue_head[4 + rate_flow % 4] > 40)
                        @(posedge clk);
                    rate_summary(rate_flow);
                    send(rate_flow % 4, 32'h0C000000 + rate_flow, 16'd1000 + rate_flow[15:0], 32'hC0A80001, 16'd80,
                         32'd4096 * rate_flow, 32'd0, SYN, 16'd65535, 12'd0);
                    @(posedge clk);
                    rate_summary(rate_flow + 5);
                    send(4 + rate_flow % 4, 32'hC0A80001, 16'd80, 32'h0C000000 + rate_flow - 160,
                         16'd1000 + rate_flow[15:0] - 16'd160, 32'd8192 * rate_flow, 32'd4096 * (rate_flow - 160) + 1,
                         SYN | ACK, 16'd65535, 12'd0);
                    @(posedge clk);
                end
            join
            wait_idle(100);
            expect_count(7, rate_flows);
        end
    endtask

    // SACK
    // The ACK word {sack_hole, ack_seen, sack_sent, dupack, ack} under
    // each update rule, the old segment of A classified with B's dupack
    // and sack_hole, and D-SACK results on a flow creation, pure ACKs and
    // a spurious retransmission.
    integer sack_results [0:7];
    integer sack_traces [0:15];
    integer sack_slot;

    task expect_added;
        input [2:0]  kind;
        input integer count;
        begin
            if (result_count[kind] - sack_results[kind] != count) begin
                $display("FAIL kind %0d: %0d results in the SACK scenario, expected %0d", kind,
                         result_count[kind] - sack_results[kind], count);
                errors = errors + 1;
            end
        end
    endtask

    task expect_traces_added;
        input [3:0]  trace_kind;
        input integer count;
        begin
            if (trace_count[trace_kind] - sack_traces[trace_kind] != count) begin
                $display("FAIL %0d trace records of type %0d in the SACK scenario, expected %0d",
                         trace_count[trace_kind] - sack_traces[trace_kind], trace_kind, count);
                errors = errors + 1;
            end
        end
    endtask

    task sack_scenario;
        begin
            for (kind_index = 0; kind_index < 8; kind_index = kind_index + 1)
                sack_results[kind_index] = result_count[kind_index];
            for (kind_index = 0; kind_index < 16; kind_index = kind_index + 1)
                sack_traces[kind_index] = trace_count[kind_index];
            send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1000, 32'd5000, ACK, 16'd65535, 12'd0);
            wait_idle(100);
            sack_slot = last_slot[7];
            expect_word(sack_slot, 5'd5, {1'b0, 1'b1, 1'b0, 1'b0, 32'd5000});

            // first packet of B with a block above its ack
            sack_above = 1'b1;
            sack_blocks = 3'd1;
            send(1, SERVER, SERVER_PORT, CLIENT, CLIENT_PORT, 32'd5000, 32'd1000, ACK, 16'd65535, 12'd0);
            wait_idle(100);
            expect_word(sack_slot, 5'd12, {1'b1, 1'b1, 1'b1, 1'b0, 32'd1000});

            // A leaves a hole at 1100 and fills it: B's sack_hole makes it a retransmission
            send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1000, 32'd5000, ACK, 16'd65535, 12'd100);
            wait_idle(100);
            send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1200, 32'd5000, ACK, 16'd65535, 12'd100);
            wait_idle(100);
            send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1100, 32'd5000, ACK, 16'd65535, 12'd100);
            wait_idle(100);
            expect_added(1, 1);
            expect_added(3, 0);

            // a later ack clears sack_hole and keeps sack_sent
            send(1, SERVER, SERVER_PORT, CLIENT, CLIENT_PORT, 32'd5000, 32'd1300, ACK, 16'd65535, 12'd0);
            wait_idle(100);
            expect_word(sack_slot, 5'd12, {1'b0, 1'b1, 1'b1, 1'b0, 32'd1300});

            // a data packet from B that changes only sack_hole writes ACK_B
            send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1400, 32'd5000, ACK, 16'd65535, 12'd100);
            wait_idle(100);
            sack_above = 1'b1;
            sack_blocks = 3'd1;
            send(1, SERVER, SERVER_PORT, CLIENT, CLIENT_PORT, 32'd5000, 32'd1300, ACK, 16'd65535, 12'd10);
            wait_idle(100);
            expect_word(sack_slot, 5'd12, {1'b1, 1'b1, 1'b1, 1'b0, 32'd1300});
            send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1300, 32'd5000, ACK, 16'd65535, 12'd100);
            wait_idle(100);
            expect_added(1, 2);
            expect_added(3, 0);

            // a duplicate pure ACK sets dupack and clears sack_hole
            send(1, SERVER, SERVER_PORT, CLIENT, CLIENT_PORT, 32'd5010, 32'd1300, ACK, 16'd65535, 12'd0);
            wait_idle(100);
            expect_word(sack_slot, 5'd12, {1'b0, 1'b1, 1'b1, 1'b1, 32'd1300});
            send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1600, 32'd5000, ACK, 16'd65535, 12'd100);
            wait_idle(100);
            send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1500, 32'd5000, ACK, 16'd65535, 12'd100);
            wait_idle(100);
            expect_added(1, 3);
            expect_added(3, 0);

            // with dupack and sack_hole clear the same pattern is a reorder
            send(1, SERVER, SERVER_PORT, CLIENT, CLIENT_PORT, 32'd5010, 32'd1700, ACK, 16'd65535, 12'd0);
            wait_idle(100);
            expect_word(sack_slot, 5'd12, {1'b0, 1'b1, 1'b1, 1'b0, 32'd1700});
            send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1800, 32'd5000, ACK, 16'd65535, 12'd100);
            wait_idle(100);
            send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1700, 32'd5000, ACK, 16'd65535, 12'd100);
            wait_idle(100);
            expect_added(1, 3);
            expect_added(3, 1);

            // an older ack with blocks sets only sack_sent
            sack_above = 1'b1;
            sack_blocks = 3'd1;
            send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1900, 32'd4990, ACK, 16'd65535, 12'd0);
            wait_idle(100);
            expect_word(sack_slot, 5'd5, {1'b0, 1'b1, 1'b1, 1'b0, 32'd5000});

            // D-SACKs from A and B on pure ACKs leave counts and status alone
            count_a_before = sram.memory[{sack_slot[13:0], 5'd8}];
            count_b_before = sram.memory[{sack_slot[13:0], 5'd15}];
            status_before = status_of(sack_slot[13:0]);
            sack_dsack = 1'b1;
            sack_blocks = 3'd2;
            sack_dsack_length = 12'd10;
            send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1900, 32'd5010, ACK, 16'd65535, 12'd0);
            wait_idle(100);
            expect_latest(3'd2, 36'h1000A, 3'd0);
            expect_dsack_trace(3'd0, sack_slot[13:0], 1'b0);
            expect_word(sack_slot, 5'd5, {1'b0, 1'b1, 1'b1, 1'b0, 32'd5010});
            sack_dsack = 1'b1;
            sack_blocks = 3'd2;
            sack_dsack_length = 12'd4095;
            send(1, SERVER, SERVER_PORT, CLIENT, CLIENT_PORT, 32'd5010, 32'd1900, ACK, 16'd65535, 12'd0);
            wait_idle(100);
            expect_latest(3'd2, 36'h18FFF, 3'd1);
            expect_dsack_trace(3'd1, sack_slot[13:0], 1'b1);
            expect_word(sack_slot, 5'd8, count_a_before);
            expect_word(sack_slot, 5'd15, count_b_before);
            expect_status(sack_slot[13:0], status_before);

            // a spurious retransmission that carries a D-SACK reports both, the D-SACK last
            sack_dsack = 1'b1;
            sack_blocks = 3'd1;
            sack_dsack_length = 12'd100;
            send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1000, 32'd5010, ACK, 16'd65535, 12'd100);
            wait_idle(100);
            expect_latest(3'd2, 36'h10064, 3'd0);
            expect_added(2, 4);
            expect_traces_added(4'd7, 1);
            expect_traces_added(4'd15, 3);

            // a D-SACK on the packet that creates a flow follows its new-flow result
            sack_dsack = 1'b1;
            sack_blocks = 3'd1;
            sack_dsack_length = 12'd20;
            send(2, 32'h0F000001, 16'd7000, SERVER, SERVER_PORT, 32'd1, 32'd1, ACK, 16'd65535, 12'd0);
            wait_idle(100);
            expect_added(7, 2);
            expect_latest(3'd2, 36'h18014, 3'd2);
            expect_dsack_trace(3'd2, last_slot[7], 1'b1);
            expect_word(last_slot[7], 5'd12, {1'b0, 1'b1, 1'b1, 1'b0, 32'd1});
            expect_added(2, 5);
            expect_traces_added(4'd7, 1);
            expect_traces_added(4'd15, 4);
        end
    endtask

    initial begin
        errors = 0;
        cycle = 0;
        operations_logged = 0;
        write_operation = 0;
        random_mode = $test$plusargs("random");
        rate_mode = $test$plusargs("rate");
        order_mode = $test$plusargs("order");
        marks_mode = $test$plusargs("marks");
        fifth_mode = $test$plusargs("fifth");
        index_inserts = 0;
        sack_mode = $test$plusargs("sack");
        sack_above = 1'b0;
        sack_dsack = 1'b0;
        sack_blocks = 3'd0;
        sack_dsack_length = 12'd0;
        for (kind_index = 0; kind_index < 16; kind_index = kind_index + 1)
            trace_count[kind_index] = 0;
        hold_heads = 1'b0;
        hold_port = 8'd0;
        rate_counting = 1'b0;
        cadence_mode = $test$plusargs("cadence");
        catchup_mode = $test$plusargs("catchup");
        lag_mode = $test$plusargs("lag");
        resweep_mode = $test$plusargs("resweep");
        full_mode = $test$plusargs("full");
        aging_mode = $test$plusargs("aging");
        loss_seed = 17;
        summary_seed = 5;
        if (!$value$plusargs("seed=%d", seed))
            seed = 3;
        idle_shift = random_mode ? 6'd33 : aging_mode ? 6'd22 : catchup_mode || lag_mode ? 6'd14 : 6'd30;
        linger_shift = random_mode || catchup_mode || lag_mode ? 6'd33 : aging_mode ? 6'd22 : 6'd27;
        if (random_mode)
            log_file = $fopen("engine_random.log", "w");
        export_words = 0;
        export_position = 0;
        open_frames = 0;
        parks = 0;
        parks_in_export = 0;
        between_first = 0;
        between_second = 0;
        frames_seen = 0;
        cadence_failures = 0;
        exports_closed = 0;
        count_tests_full = 0;
        count_tests_stale = 0;
        checkpoints = 0;
        stall_units = 0;
        exported_reasons = 3'd0;
        for (port_index = 0; port_index < 8; port_index = port_index + 1) begin
            queue_head[port_index] = 0;
            queue_tail[port_index] = 0;
            refill[port_index] = 0;
        end
        for (kind_index = 0; kind_index < 8; kind_index = kind_index + 1)
            result_count[kind_index] = 0;
        fifo_head_valid = 8'd0;
        fifo_head_time = 304'd0;
        port_loss_time = 304'd0;
        port_enabled = 8'hFF;
        now = $test$plusargs("aging") ? 38'd4186304 : 38'd1000;
        force_export = 1'b0;
        export_ready = 1'b1;
        export_credit = 1'b1;
        reset_request = 1'b0;
        reset = 1'b1;
        repeat (5) @(posedge clk);
        reset <= 1'b0;
        wait (dut.engine_ready);
        repeat (20) @(posedge clk);

        // AGING
        // Time runs 2 ticks per cycle from the moment the engine is ready,
        // and starts so that both scans, with a period of 2^22 ticks, reach
        // slot 0 4,000 cycles later, however long the start-up takes. The
        // open flow with a zero window has its active bit cleared and its
        // stall checkpointed, the closed flow has its active bit cleared.
        // Exports follow one period later and are not waited for here.
        if (aging_mode) begin
            send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1000, 32'd0, SYN, 16'd65535, 12'd0);
            wait_idle(100);
            send(1, SERVER, SERVER_PORT, CLIENT, CLIENT_PORT, 32'd5000, 32'd1001, SYN | ACK, 16'd65535, 12'd0);
            wait_idle(100);
            send(1, SERVER, SERVER_PORT, CLIENT, CLIENT_PORT, 32'd5001, 32'd1001, ACK, 16'd0, 12'd0);
            wait_idle(100);
            send(2, 32'h0B000009, 16'd2000, 32'hC0000009, 16'd80, 32'd1, 32'd0, SYN, 16'd1000, 12'd0);
            wait_idle(100);
            send(2, 32'h0B000009, 16'd2000, 32'hC0000009, 16'd80, 32'd2, 32'd0, FIN | ACK, 16'd1000, 12'd0);
            wait_idle(100);
            send(3, 32'hC0000009, 16'd80, 32'h0B000009, 16'd2000, 32'd9, 32'd3, FIN | ACK, 16'd1000, 12'd0);
            wait_idle(12000);
            if (checkpoints != 1) begin
                $display("FAIL aging: %0d checkpoints, expected 1", checkpoints);
                errors = errors + 1;
            end
            if (status_of(14'd0) !== 18'h0100b || status_of(14'd1) !== 18'h06203) begin
                $display("FAIL aging: status %h and %h after the visits", status_of(14'd0), status_of(14'd1));
                errors = errors + 1;
            end
            if (sram.memory[{14'd0, 5'd17}] == 36'd0) begin
                $display("FAIL aging: no stall time checkpointed");
                errors = errors + 1;
            end
            $display("aging: %0d checkpoints, STT_B %h, %0d export words", checkpoints,
                     sram.memory[{14'd0, 5'd17}], export_words);
            finish_run;
        end

        // ORDER
        // The heads are held back while the client's acknowledgment and
        // data queue on port 0 and the server's acknowledgment of that data
        // on port 1, as after an engine reset. The server's acknowledgment
        // must not pass the data while the head before it is in flight.
        if (order_mode) begin
            send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1000, 32'd0, SYN, 16'd65535, 12'd0);
            wait_idle(100);
            send(1, SERVER, SERVER_PORT, CLIENT, CLIENT_PORT, 32'd5000, 32'd1001, SYN | ACK, 16'd65535, 12'd0);
            wait_idle(100);
            hold_heads = 1'b1;
            send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1001, 32'd5001, ACK, 16'd65535, 12'd0);
            wait_idle(100);
            send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1001, 32'd5001, ACK | PSH, 16'd65535, 12'd100);
            wait_idle(100);
            send(1, SERVER, SERVER_PORT, CLIENT, CLIENT_PORT, 32'd5001, 32'd1101, ACK, 16'd65535, 12'd0);
            wait_idle(10);
            // released before a head scan starts, so every head is seen
            wait (dut.phase == 4'd6);
            hold_heads = 1'b0;
            wait_idle(300);
            expect_count(2, 0);
            expect_count(0, 1);
            finish_run;
        end

        // MARKS DURING AN EXPORT
        // Thirty flows and then the first of two keys with one bucket and
        // fingerprint are created, and a forced export runs. The second key
        // arrives while the other flows leave, is rejected once at the
        // first key's slot and must create its flow at its next lookup,
        // because the deletes in between are of other slots.
        if (marks_mode) begin
            for (flow = 0; flow < 30; flow = flow + 1) begin
                send(flow % 2, 32'h0C000000 + flow, 16'd3000 + flow, SERVER, SERVER_PORT, 32'd1, 32'd0, SYN, 16'd1000, 12'd0);
                wait_idle(20);
            end
            send(2, 32'h0B000000, 16'd1000, 32'hC0000000, 16'd80, 32'd1, 32'd0, SYN, 16'd1000, 12'd0);
            wait_idle(200);
            expect_count(7, 31);
            if (engine_counts[4 * 32 +: 32] != 32'd0) begin
                $display("FAIL marks: %0d retries before the export", engine_counts[4 * 32 +: 32]);
                errors = errors + 1;
            end
            force_export <= 1'b1;
            @(posedge clk);
            force_export <= 1'b0;
            wait (export_words >= 60);
            send(3, 32'h0B000001, 16'd1000, 32'hC0010000, 16'd80, 32'd7, 32'd0, SYN, 16'd1000, 12'd0);
            rtt_start = cycle;
            wait (result_count[7] == 32 || cycle - rtt_start > 5000);
            $display("marks: created %0d cycles after arrival, %0d retries, %0d export words by then",
                     cycle - rtt_start, engine_counts[4 * 32 +: 32], export_words);
            if (result_count[7] != 32 || cycle - rtt_start > 300) begin
                $display("FAIL marks: the second key waited %0d cycles", cycle - rtt_start);
                errors = errors + 1;
            end
            if (engine_counts[4 * 32 +: 32] != 32'd1) begin
                $display("FAIL marks: %0d retries, expected 1", engine_counts[4 * 32 +: 32]);
                errors = errors + 1;
            end
            wait_idle(2000);
            finish_run;
        end

        // FIVE FALSE MATCHES
        // Six keys with one x0 share bucket and fingerprint and have six
        // checks. The first five create their flows, the fifth after four
        // retries that fill its FIFO's marks. The sixth head is rejected by
        // all five and leaves as untracked, writing nothing, and SYNs of two
        // other flows that arrive more than 128 ticks behind it are served.
        // A second packet of the sixth key starts again from empty marks.
        if (fifth_mode) begin
            for (flow = 0; flow < 5; flow = flow + 1) begin
                send(2, 32'h0B000000 ^ flow, 16'd1000, 32'hC0000000 ^ (flow << 16), 16'd80, 32'd1, 32'd0, SYN,
                     16'd1000, 12'd0);
                wait_idle(600);
            end
            expect_count(7, 5);
            if (engine_counts[4 * 32 +: 32] != 32'd10) begin
                $display("FAIL fifth: %0d retries while the five flows were created, expected 10",
                         engine_counts[4 * 32 +: 32]);
                errors = errors + 1;
            end
            retries_before = engine_counts[4 * 32 +: 32];
            new_before = sram.writes;
            new_after = index_inserts;

            send(3, 32'h0B000005, 16'd1000, 32'hC0050000, 16'd80, 32'd1, 32'd0, SYN, 16'd1000, 12'd0);
            rtt_start = cycle;
            wait_idle(150);
            send(4, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1000, 32'd0, SYN, 16'd65535, 12'd0);
            send(5, 32'h0A000007, 16'd4000, SERVER, 16'd80, 32'd1000, 32'd0, SYN, 16'd65535, 12'd0);
            wait (result_count[6] == 1 || cycle - rtt_start > 20000);
            $display("fifth: untracked %0d cycles after arrival, %0d retries", cycle - rtt_start,
                     engine_counts[4 * 32 +: 32] - retries_before);
            if (result_count[6] != 1 || cycle - rtt_start > 400) begin
                $display("FAIL fifth: the sixth head did not leave within 400 cycles");
                errors = errors + 1;
            end
            wait (result_count[7] == 7 || cycle - rtt_start > 20000);
            $display("fifth: the SYNs behind it created their flows %0d cycles after the sixth arrived",
                     cycle - rtt_start);
            if (result_count[7] != 7 || cycle - rtt_start > 700) begin
                $display("FAIL fifth: the SYNs of other ports were not served within 700 cycles");
                errors = errors + 1;
            end
            wait_idle(200);
            if (engine_counts[4 * 32 +: 32] != retries_before + 5) begin
                $display("FAIL fifth: %0d retries of the sixth head, expected 5", engine_counts[4 * 32 +: 32] - retries_before);
                errors = errors + 1;
            end
            if (trace_count[5] != 1 || latest_untracked_trace[21:0] !== {3'd3, 1'b0, 5'd0, queue[3][0][300:288]}) begin
                $display("FAIL fifth: %0d untracked records, the latest with detail %h", trace_count[5],
                         latest_untracked_trace[21:0]);
                errors = errors + 1;
            end
            // The two new flows write eight words each, and nothing else writes
            if (sram.writes - new_before != 16 || index_inserts - new_after != 2 || dut.slots_used != 15'd7) begin
                $display("FAIL fifth: %0d SRAM writes, %0d inserts and %0d slots used after the sixth head",
                         sram.writes - new_before, index_inserts - new_after, dut.slots_used);
                errors = errors + 1;
            end

            send(3, 32'h0B000005, 16'd1000, 32'hC0050000, 16'd80, 32'd2, 32'd0, ACK, 16'd1000, 12'd10);
            rtt_start = cycle;
            wait (result_count[6] == 2 || cycle - rtt_start > 20000);
            wait_idle(100);
            $display("fifth: the next packet untracked %0d cycles after arrival, %0d more retries",
                     cycle - rtt_start - 100, engine_counts[4 * 32 +: 32] - retries_before - 5);
            if (result_count[6] != 2 || engine_counts[4 * 32 +: 32] != retries_before + 10 || dut.slots_used != 15'd7) begin
                $display("FAIL fifth: the next packet of the sixth key was not tried again from empty marks");
                errors = errors + 1;
            end
            if (sram.errors != 0) begin
                $display("FAIL %0d SRAM protocol errors", sram.errors);
                errors = errors + 1;
            end
            finish_run;
        end

        if (sack_mode) begin
            sack_scenario;
            finish_run;
        end

        // CATCH-UP VISIT
        // The idle scan has a period of 2^14 ticks, one slot per tick. Flows
        // A (slot 0) and C (slot 1) are exported at their second visits,
        // but without credit A's export waits and holds the scan at its
        // offer of slot 1. Flow B is created in slot 2 meanwhile, after
        // slot 2 fell due. When credit returns the scan catches up, and its
        // visit of slot 2 must leave B alone. The visit of the next period
        // clears B's active bit.
        if (catchup_mode) begin
            send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1000, 32'd0, SYN, 16'd65535, 12'd0);
            wait_idle(100);
            send(2, 32'h0B000000, 16'd1000, 32'hC0000000, 16'd80, 32'd1, 32'd0, SYN, 16'd1000, 12'd0);
            wait_idle(100);
            export_credit = 1'b0;
            rtt_start = cycle;
            wait (dut.export_waiting || cycle - rtt_start > 50000);
            wait_idle(40);
            send(1, 32'h0B000009, 16'd2000, 32'hC0000009, 16'd80, 32'd1, 32'd0, SYN, 16'd1000, 12'd0);
            wait_idle(200);
            if (last_slot[7] != 14'd2 || status_of(14'd2) !== 18'h20001) begin
                $display("FAIL catch-up: B in slot %0d with status %h", last_slot[7], status_of(14'd2));
                errors = errors + 1;
            end
            export_credit = 1'b1;
            wait_idle(600);
            $display("catch-up: %0d visits left their flow alone, B's status %h after the catch-up", catchup_skips,
                     status_of(14'd2));
            if (catchup_skips == 0 || status_of(14'd2) !== 18'h20001) begin
                $display("FAIL catch-up: B was visited before the next period");
                errors = errors + 1;
            end
            rtt_start = cycle;
            wait (status_of(14'd2) !== 18'h20001 || cycle - rtt_start > 40000);
            $display("catch-up: B's status %h after %0d cycles", status_of(14'd2), cycle - rtt_start);
            if (status_of(14'd2) !== 18'h00001) begin
                $display("FAIL catch-up: the next period's visit did not clear B's active bit");
                errors = errors + 1;
            end
            finish_run;
        end

        // LAG OF MORE THAN HALF A PERIOD
        // The idle scan has a period of 2^14 ticks, one slot per tick.
        // Flows in slots 0, 1 and 2 are exported at their second visits,
        // but without credit the export of slot 0 waits and holds the scan
        // at its offer of slot 1 for 9,000 ticks. When credit returns, the
        // scan must catch up through slot 2 at once instead of waiting for
        // its due slot to come round.
        if (lag_mode) begin
            send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1000, 32'd0, SYN, 16'd65535, 12'd0);
            wait_idle(100);
            send(2, 32'h0B000000, 16'd1000, 32'hC0000000, 16'd80, 32'd1, 32'd0, SYN, 16'd1000, 12'd0);
            wait_idle(100);
            send(1, 32'h0B000009, 16'd2000, 32'hC0000009, 16'd80, 32'd1, 32'd0, SYN, 16'd1000, 12'd0);
            wait_idle(100);
            if (result_count[7] != 3 || last_slot[7] != 14'd2) begin
                $display("FAIL lag: %0d flows, the last in slot %0d", result_count[7], last_slot[7]);
                errors = errors + 1;
            end
            export_credit = 1'b0;
            rtt_start = cycle;
            wait (dut.export_waiting || cycle - rtt_start > 50000);
            wait_idle(9000);
            if (exports_closed != 0 || status_of(14'd2) !== 18'h00001) begin
                $display("FAIL lag: %0d exports and slot 2 status %h before credit returns", exports_closed,
                         status_of(14'd2));
                errors = errors + 1;
            end
            export_credit = 1'b1;
            rtt_start = cycle;
            wait (exports_closed == 3 || cycle - rtt_start > 20000);
            $display("lag: %0d exports %0d cycles after credit returned", exports_closed, cycle - rtt_start);
            if (exports_closed != 3 || cycle - rtt_start > 2000) begin
                $display("FAIL lag: the scan did not catch up through slot 2");
                errors = errors + 1;
            end
            wait_idle(100);
            for (flow = 0; flow < 3; flow = flow + 1)
                expect_status(flow[13:0], 18'h0);
            finish_run;
        end

        // FORCED EXPORT DURING A SWEEP
        // Three flows leave in a forced sweep, and three new flows take
        // their slots behind it. A second command while the sweep runs is
        // kept and sweeps again, and a third one merges into it.
        if (resweep_mode) begin
            for (flow = 0; flow < 3; flow = flow + 1) begin
                send(flow, 32'h0C000000 + flow, 16'd3000 + flow, SERVER, SERVER_PORT, 32'd1, 32'd0, SYN, 16'd1000, 12'd0);
                wait_idle(20);
            end
            wait_idle(200);
            force_export <= 1'b1;
            @(posedge clk);
            force_export <= 1'b0;
            rtt_start = cycle;
            wait (exports_closed == 3 || cycle - rtt_start > 20000);
            for (flow = 0; flow < 3; flow = flow + 1) begin
                send(flow, 32'h0C100000 + flow, 16'd4000 + flow, SERVER, SERVER_PORT, 32'd1, 32'd0, SYN, 16'd1000, 12'd0);
                wait_idle(20);
            end
            wait_idle(200);
            $display("resweep: new flows up to slot %0d, second command with the sweep at slot %0d", last_slot[7],
                     dut.internal_work.scans.forced_next);
            if (result_count[7] != 6 || !dut.internal_work.scans.forced_active
                    || last_slot[7] >= dut.internal_work.scans.forced_next) begin
                $display("FAIL resweep: the new flows are not behind a running sweep");
                errors = errors + 1;
            end
            force_export <= 1'b1;
            @(posedge clk);
            force_export <= 1'b0;
            wait_idle(100);
            force_export <= 1'b1;
            @(posedge clk);
            force_export <= 1'b0;
            rtt_start = cycle;
            wait (exports_closed == 6 || cycle - rtt_start > 40000);
            wait (!dut.internal_work.scans.forced_active || cycle - rtt_start > 40000);
            wait_idle(20000);
            $display("resweep: %0d exports in %0d sweeps", exports_closed, forced_sweeps);
            if (exports_closed != 6 || export_words != 102 || forced_sweeps != 2) begin
                $display("FAIL resweep: the command during the sweep was not kept for one more sweep");
                errors = errors + 1;
            end
            for (flow = 0; flow < 6; flow = flow + 1)
                expect_status(flow[13:0], 18'h0);
            finish_run;
        end

        // EXPORT CADENCE UNDER LOAD
        // Flow X takes slot 0, Y slot 1 and G, whose key has Y's bucket and
        // fingerprint, slot 2 after one retry. Ports 0..5 then keep a data
        // flow each busy, so a packet is ready in every frame, and a forced
        // export runs over the slots in order. X's next segment (port 7) is
        // let in when X's frame 1 issues and G's (port 6) when Y's does.
        // Both are held, X on its own entry and G on the false match with
        // Y's, so each export's last frames issue at once. G's export has
        // nothing held and takes four packets between its frames.
        if (cadence_mode) begin
            send(7, 32'h0A010001, 16'd4000, SERVER, SERVER_PORT, 32'd100, 32'd0, SYN, 16'd1000, 12'd0);
            wait_idle(100);
            send(6, 32'h0B000000, 16'd1000, 32'hC0000000, 16'd80, 32'd1, 32'd0, SYN, 16'd1000, 12'd0);
            wait_idle(100);
            send(6, 32'h0B000001, 16'd1000, 32'hC0010000, 16'd80, 32'd7, 32'd0, SYN, 16'd1000, 12'd0);
            wait_idle(200);
            expect_count(7, 3);
            expect_status(14'd2, 18'h20001);
            retries_before = engine_counts[4 * 32 +: 32];

            hold_port = 8'hC0;
            send(7, 32'h0A010001, 16'd4000, SERVER, SERVER_PORT, 32'd101, 32'd1, ACK, 16'd1000, 12'd50);
            send(6, 32'h0B000001, 16'd1000, 32'hC0010000, 16'd80, 32'd8, 32'd0, ACK, 16'd1000, 12'd10);
            load_on = 1'b1;
            wait_idle(400);
            new_before = result_count[7];
            force_export <= 1'b1;
            @(posedge clk);
            force_export <= 1'b0;

            rtt_start = cycle;
            wait (frame_one_seen[0] || cycle - rtt_start > 20000);
            queue[7][queue_head[7] % 64][251:216] = now[35:0] - 36'd100;
            hold_port[7] = 1'b0;
            wait (frame_one_seen[1] || cycle - rtt_start > 20000);
            queue[6][queue_head[6] % 64][251:216] = now[35:0] - 36'd100;
            hold_port[6] = 1'b0;
            wait (exports_closed >= 2 || cycle - rtt_start > 20000);
            wait_idle(100);
            new_after = result_count[7];
            retries_after = engine_counts[4 * 32 +: 32];
            wait (exports_closed >= 3 || cycle - rtt_start > 20000);
            load_on = 1'b0;
            wait_idle(3000);

            $display("cadence: held X %0d, held G %0d, G's export %0d and %0d packets between frames, %0d new flows, %0d retries",
                     slot_parks[0], slot_parks[1], slot_between_first[2], slot_between_second[2],
                     new_after - new_before, retries_after - retries_before);
            if (exports_closed < 3 || slot_parks[0] < 1 || slot_parks[1] < 1) begin
                $display("FAIL cadence: %0d exports, X held %0d times, G held %0d times", exports_closed,
                         slot_parks[0], slot_parks[1]);
                errors = errors + 1;
            end
            if (slot_between_first[2] != 4 || slot_between_second[2] != 4) begin
                $display("FAIL cadence: G's export did not take four packets between its frames");
                errors = errors + 1;
            end
            // X's segment starts its flow again, G's finds its own entry
            if (new_after != new_before + 1 || retries_after != retries_before) begin
                $display("FAIL cadence: %0d new flows and %0d retries by the held segments",
                         new_after - new_before, retries_after - retries_before);
                errors = errors + 1;
            end
            expect_word(14'd2, 5'd4, {1'b0, 1'b0, 1'b0, 1'b1, 32'd18});
            if (sram.errors != 0) begin
                $display("FAIL %0d SRAM protocol errors", sram.errors);
                errors = errors + 1;
            end
            finish_run;
        end

        // FULL ENGINE
        // 16,384 flows take every slot. A forced export then frees slots one
        // at a time while new flows keep arriving, so lookups without a
        // candidate test a full count next to the releases.
        if (full_mode) begin
            for (flow = 0; flow < 16384; flow = flow + 1) begin
                while (queue_tail[flow % 8] - queue_head[flow % 8] > 40)
                    @(posedge clk);
                send(flow % 8, 32'h0D000000 + flow * 7919, 16'd1024 + flow[13:0], 32'hC0A80002, 16'd80,
                     32'd1, 32'd0, SYN, 16'd1000, 12'd0);
                if (flow % 8 == 7)
                    @(posedge clk);
            end
            rtt_start = cycle;
            wait (result_count[7] + result_count[6] == 16384 || cycle - rtt_start > 400000);
            wait_idle(100);
            new_before = result_count[7];
            if (new_before != 16384 || dut.slots_used != 15'd16384) begin
                $display("FAIL full: %0d flows, %0d slots used", new_before, dut.slots_used);
                errors = errors + 1;
            end
            force_export <= 1'b1;
            @(posedge clk);
            force_export <= 1'b0;
            for (flow = 0; flow < 2000; flow = flow + 1) begin
                send(flow % 8, 32'h0E000000 + flow * 7919, 16'd2048 + flow[13:0], 32'hC0A80003, 16'd80,
                     32'd1, 32'd0, SYN, 16'd1000, 12'd0);
                repeat (11) @(posedge clk);
            end
            wait_idle(2000);
            $display("full: %0d tests of a full count, %0d with a release on its way, %0d untracked, %0d new flows, %0d exports",
                     count_tests_full, count_tests_stale, result_count[6], result_count[7] - new_before,
                     engine_counts[3 * 32 +: 32]);
            if (count_tests_full == 0 || result_count[6] == 0 || result_count[7] == new_before) begin
                $display("FAIL full: the count was not tested at full next to releases");
                errors = errors + 1;
            end
            finish_run;
        end

        // RATE
        // New flows on eight ports, then new flows on four ports mixed with
        // the first packets of the peers of earlier flows on the other four.
        // Every operation must issue in its own frame.
        if (rate_mode) begin
            rate_traffic;
            finish_run;
        end

        if (random_mode) begin
            random_traffic;
            $fclose(log_file);
            $display("engine: %0d operations counted, worst %0d reads %0d writes %0d accesses, %0d retries",
                     dut.operations_counted, dut.worst_reads, dut.worst_writes, dut.worst_accesses,
                     engine_counts[4 * 32 +: 32]);
            $display("random traffic done, %0d operations logged, %0d errors", operations_logged, errors);
            $finish;
        end

        // CREATION AND FIRST PACKET OF THE PEER
        // Client 10.0.0.1:51000 is endpoint A (lower), server 10.0.0.2:443 is B.
        send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1000, 32'd0, SYN, 16'd65535, 12'd0);
        wait_idle(100);
        expect_count(7, 1);
        slot0 = last_slot[7];
        if (sram.memory[{slot0[13:0], 5'd0}][31:0] !== {SERVER_PORT, CLIENT_PORT}) begin
            $display("FAIL tag %h", sram.memory[{slot0[13:0], 5'd0}]);
            errors = errors + 1;
        end
        expect_word(slot0, 5'd4, {1'b0, 1'b0, 1'b0, 1'b1, 32'd1001});
        expect_status(slot0, 18'h20001);

        send(1, SERVER, SERVER_PORT, CLIENT, CLIENT_PORT, 32'd5000, 32'd1001, SYN | ACK, 16'd65535, 12'd0);
        wait_idle(100);
        expect_word(slot0, 5'd11, {1'b0, 1'b0, 1'b0, 1'b1, 32'd5001});
        expect_word(slot0, 5'd12, {1'b0, 1'b1, 2'b00, 32'd1001});
        expect_status(slot0, 18'h20003);

        // PROBE: client data, server acknowledgment 300 ticks later
        send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1001, 32'd5001, ACK, 16'd65535, 12'd100);
        rtt_start = now;
        wait_idle(300);
        send(1, SERVER, SERVER_PORT, CLIENT, CLIENT_PORT, 32'd5001, 32'd1101, ACK, 16'd65535, 12'd0);
        wait_idle(100);
        expect_count(0, 1);
        $display("rtt sample %0d ticks", last_value[0]);
        if (last_value[0] < 300 || last_value[0] > 304) begin
            $display("FAIL rtt sample %0d", last_value[0]);
            errors = errors + 1;
        end

        // SPURIOUS: the same segment again, already acknowledged
        send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1001, 32'd5001, ACK, 16'd65535, 12'd100);
        wait_idle(100);
        expect_count(2, 1);

        // FORWARDING: the server's probe and its acknowledgment in consecutive frames
        send(1, SERVER, SERVER_PORT, CLIENT, CLIENT_PORT, 32'd5001, 32'd1101, ACK, 16'd65535, 12'd50);
        @(posedge clk);
        send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1101, 32'd5051, ACK, 16'd65535, 12'd0);
        wait_idle(200);
        expect_count(0, 2);
        if (last_value[0] > 3) begin
            $display("FAIL back-to-back rtt sample %0d", last_value[0]);
            errors = errors + 1;
        end

        // RETRANSMISSION: the client's probe is out and a segment is sent again
        send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1101, 32'd5051, ACK, 16'd65535, 12'd100);
        wait_idle(60);
        send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1201, 32'd5051, ACK, 16'd65535, 12'd100);
        wait_idle(60);
        send(0, CLIENT, CLIENT_PORT, SERVER, SERVER_PORT, 32'd1101, 32'd5051, ACK, 16'd65535, 12'd100);
        wait_idle(100);
        expect_count(1, 1);
        expect_count(5, 1);
        if (last_value[5] != 36'd4) begin
            $display("FAIL lost measurement code %0d, expected 4", last_value[5]);
            errors = errors + 1;
        end
        send(1, SERVER, SERVER_PORT, CLIENT, CLIENT_PORT, 32'd5051, 32'd1301, ACK, 16'd65535, 12'd0);
        wait_idle(100);

        // STALL: zero window from the server, reopened 2,000 ticks later
        send(1, SERVER, SERVER_PORT, CLIENT, CLIENT_PORT, 32'd5051, 32'd1301, ACK, 16'd0, 12'd0);
        wait_idle(2000);
        send(1, SERVER, SERVER_PORT, CLIENT, CLIENT_PORT, 32'd5051, 32'd1301, ACK, 16'd1000, 12'd0);
        wait_idle(100);
        expect_count(4, 1);
        $display("stall %0d ticks", last_value[4]);

        // TAG MISMATCH
        // Two keys with one x0 share bucket and fingerprint and differ in
        // their check. The second one's packets meet the first one's slot
        // first, are retried and create their own flow.
        send(2, 32'h0B000000, 16'd1000, 32'hC0000000, 16'd80, 32'd1, 32'd0, SYN, 16'd1000, 12'd0);
        wait_idle(100);
        send(3, 32'h0B000001, 16'd1000, 32'hC0010000, 16'd80, 32'd7, 32'd0, SYN, 16'd1000, 12'd0);
        wait_idle(200);
        expect_count(7, 3);
        send(3, 32'h0B000001, 16'd1000, 32'hC0010000, 16'd80, 32'd8, 32'd0, ACK, 16'd1000, 12'd10);
        wait_idle(200);
        if (engine_counts[4 * 32 +: 32] != 32'd2) begin
            $display("FAIL %0d retries, expected 2", engine_counts[4 * 32 +: 32]);
            errors = errors + 1;
        end
        expect_word(last_slot[7], 5'd4, {1'b0, 1'b0, 1'b0, 1'b1, 32'd18});

        // EXPORT
        force_export <= 1'b1;
        @(posedge clk);
        force_export <= 1'b0;
        wait_idle(200000);
        if (export_words != 51) begin
            $display("FAIL export of %0d words", export_words);
            errors = errors + 1;
        end
        expect_status(slot0, 18'h0);

        // SACK, on a flow created after the export
        sack_scenario;

        // ENGINE RESET IN MID-TRAFFIC
        // The reset is announced 32 cycles ahead, as the top does. Writes in
        // flight finish, the SRAM model flags any write without data, and
        // the engine works again from slot 0 afterwards.
        for (kind_index = 0; kind_index < 12; kind_index = kind_index + 1)
            send(kind_index % 2 ? 1 : 0, kind_index % 2 ? SERVER : CLIENT, kind_index % 2 ? SERVER_PORT : CLIENT_PORT,
                 kind_index % 2 ? CLIENT : SERVER, kind_index % 2 ? CLIENT_PORT : SERVER_PORT,
                 32'd1301 + kind_index, 32'd5051, ACK, 16'd1000, 12'd1);
        wait_idle(75);
        kind_index = sram.writes;
        reset_request <= 1'b1;
        wait_idle(32);
        $display("%0d SRAM writes between the reset request and the reset", sram.writes - kind_index);
        reset <= 1'b1;
        wait_idle(4);
        reset <= 1'b0;
        reset_request <= 1'b0;
        for (port_index = 0; port_index < 8; port_index = port_index + 1)
            queue_head[port_index] = queue_tail[port_index];
        wait (dut.engine_ready);
        wait_idle(20);
        kind_index = result_count[7];
        send(4, CLIENT, 16'd7, SERVER, 16'd8, 32'd1, 32'd0, SYN, 16'd1000, 12'd0);
        wait_idle(100);
        if (result_count[7] != kind_index + 1 || last_slot[7] != 14'd0) begin
            $display("FAIL no new flow at slot 0 after the engine reset");
            errors = errors + 1;
        end
        if (sram.errors != 0) begin
            $display("FAIL %0d SRAM protocol errors", sram.errors);
            errors = errors + 1;
        end

        $display("engine: %0d operations counted, worst %0d reads %0d writes %0d accesses",
                 dut.operations_counted, dut.worst_reads, dut.worst_writes, dut.worst_accesses);
        finish_run;
    end

endmodule

`default_nettype wire
