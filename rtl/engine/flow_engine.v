// One read-modify-write operation per frame on a flow's SRAM slot.

`default_nettype none

module flow_engine #(
    parameter ENGINE = 0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         reset_request,      // stop issuing, a reset follows

    // DESCRIPTOR FIFOS
    input  wire [7:0]   fifo_head_valid,
    input  wire [303:0] fifo_head_time,     // FIFO k at [38k+37:38k]
    output wire [31:0]  fifo_rd_word,       // FIFO k at [4k+3:4k]
    input  wire [287:0] fifo_rd_data,       // FIFO k at [36k+35:36k]
    output wire [7:0]   fifo_pop,
    output wire [7:0]   fifo_flush,

    // PORTS AND TIME
    input  wire [303:0] port_loss_time,     // port k at [38k+37:38k]
    input  wire [7:0]   port_enabled,
    input  wire [37:0]  now,

    // CONFIGURATION
    input  wire [5:0]   cfg_idle_shift,
    input  wire [5:0]   cfg_linger_shift,
    input  wire         force_export,

    // RESULTS
    output wire         result_valid,
    output wire         result_engine,
    output wire [13:0]  result_slot,
    output wire [2:0]   result_port,
    output wire [2:0]   result_kind,
    output wire [35:0]  result_value,

    // EXPORT
    output wire         export_valid,
    output wire         export_first,
    output wire         export_last,
    output wire [4:0]   export_index,
    output wire [35:0]  export_word,
    input  wire         export_ready,
    input  wire         export_credit,
    input  wire         export_drained,     // record FIFO empty

    // TRACE
    output wire         trace_valid,
    output wire [3:0]   trace_type,
    output wire [59:0]  trace_data,

    // COUNTERS
    output wire [223:0] engine_counts,      // counter i at [32i+31:32i]

    // SRAM
    output wire         sram_clk,
    output wire [18:0]  sram_a,
    output wire         sram_cen_n,
    output wire         sram_ce_n,
    output wire         sram_we_n,
    output wire         sram_adv,
    output wire [3:0]   sram_bw_n,
    output wire         sram_oe_n,
    output wire [35:0]  sram_dq_out,
    output wire [35:0]  sram_dq_t,
    input  wire [35:0]  sram_dq_in
);


    localparam [1:0] KIND_EXPORT = 2'd2;

    // FRAME
    reg  [3:0] phase;
    reg        stopping;
    wire       engine_ready;

    always @(posedge clk) begin
        if (reset) begin
            phase <= 4'd0;
            stopping <= 1'b0;
        end else begin
            phase <= phase == 4'd9 ? 4'd0 : phase + 4'd1;
            stopping <= reset_request;
        end
    end

    wire boundary = phase == 4'd9;
    reg  [3:0] next_phase;              // phase + 1 modulo 10

    always @(posedge clk) begin
        if (reset)
            next_phase <= 4'd1;
        else
            next_phase <= next_phase == 4'd9 ? 4'd0 : next_phase + 4'd1;
    end

    // UNITS
    wire        index_command_valid;
    wire [1:0]  index_command;
    wire [12:0] index_bucket;
    wire [8:0]  index_fingerprint;
    wire        index_same_key;
    wire [21:0] index_key;
    wire [13:0] index_slot;
    wire [55:0] index_skip_slots;
    wire [3:0]  index_skip_valid;
    wire        index_ready;
    wire        index_idle;
    wire        index_done;
    wire        index_found;
    wire [13:0] index_found_slot;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0]  index_insert_level;     // levels are counted from the search pulses
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]  stash_used;
    wire        level_one_search;
    wire        level_two_search;

    flow_index index (
        .clk(clk),
        .reset(reset),
        .ready(index_ready),
        .command_valid(index_command_valid),
        .command(index_command),
        .command_bucket(index_bucket),
        .command_fingerprint(index_fingerprint),
        .command_same_key(index_same_key),
        .key(index_key),
        .command_slot(index_slot),
        .skip_slots(index_skip_slots),
        .skip_valid(index_skip_valid),
        .idle(index_idle),
        .done(index_done),
        .found(index_found),
        .found_slot(index_found_slot),
        .insert_level(index_insert_level),
        .stash_used(stash_used),
        .level_one_search(level_one_search),
        .level_two_search(level_two_search)
    );

    wire        allocator_ready;
    wire        slot_available;
    wire [13:0] slot_offered;
    wire        slot_take;
    wire        slot_release;
    wire [13:0] slot_released;
    wire [14:0] slots_used;
    wire        peek_request;
    wire [8:0]  peek_word;
    wire        peek_grant;
    wire        peek_valid;
    wire [31:0] peek_data;

    slot_alloc allocator (
        .clk(clk),
        .reset(reset),
        .ready(allocator_ready),
        .available(slot_available),
        .slot(slot_offered),
        .take(slot_take),
        .release_valid(slot_release),
        .release_slot(slot_released),
        .used_count(slots_used),
        .peek_request(peek_request),
        .peek_word(peek_word),
        .peek_grant(peek_grant),
        .peek_valid(peek_valid),
        .peek_data(peek_data)
    );

    wire        status_ready;
    wire [13:0] status_read_slot;
    wire [17:0] status_read;
    wire        status_write;
    wire [13:0] status_write_slot;
    wire [17:0] status_write_value;

    slot_status status_ram (
        .clk(clk),
        .reset(reset),
        .ready(status_ready),
        .read_slot(status_read_slot),
        .read_status(status_read),
        .read_used(phase == 4'd0 || phase == 4'd1),
        .write(status_write),
        .write_slot(status_write_slot),
        .write_status(status_write_value)
    );

    wire        command_valid;
    wire        command_write;
    wire [18:0] command_address;
    wire [35:0] command_data;
    wire        read_valid;
    wire [35:0] read_data;

    sram_ctrl sram (
        .clk(clk),
        .reset(reset),
        .command_valid(command_valid),
        .command_write(command_write),
        .command_address(command_address),
        .command_data(command_data),
        .read_valid(read_valid),
        .read_data(read_data),
        .sram_clk(sram_clk),
        .sram_a(sram_a),
        .sram_cen_n(sram_cen_n),
        .sram_ce_n(sram_ce_n),
        .sram_we_n(sram_we_n),
        .sram_adv(sram_adv),
        .sram_bw_n(sram_bw_n),
        .sram_oe_n(sram_oe_n),
        .sram_dq_out(sram_dq_out),
        .sram_dq_t(sram_dq_t),
        .sram_dq_in(sram_dq_in)
    );

    reg ready_all;

    always @(posedge clk)
        ready_all <= index_ready && allocator_ready && status_ready && !reset;

    assign engine_ready = ready_all;

    // SELECT AND FETCH
    wire [2:0]   fetch_fifo;
    wire [323:0] fetched_words;
    wire         fetch_has_key;
    wire         fetch_complete;
    wire [12:0]  fetch_bucket;
    wire [8:0]   fetch_fingerprint;
    wire         fetch_lookup_sent;
    wire         fetch_lookup_done;
    wire         fetch_found;
    wire [13:0]  fetch_found_slot;
    wire         fetch_fresh;
    wire         fetch_arriving;
    wire [35:0]  fetch_arriving_data;
    wire         fetch_late;
    wire         lookup_for_issue;
    wire         fire_fetch_lookup;
    wire [2:0]   issue_fifo;
    wire         reject;
    wire         accept;
    wire [2:0]   compute_fifo;
    wire [13:0]  compute_slot;
    wire         reject_untracked;

    // Fetch to issue stage at the boundary
    wire         issue_free;
    wire         export_continues;
    wire         internal_blocks;
    wire packet_enters = issue_free && !stopping && fetch_complete && !internal_blocks;

    engine_fetch fetch (
        .clk(clk),
        .reset(reset),
        .phase(phase),
        .boundary(boundary),
        .stopping(stopping),
        .engine_ready(engine_ready),
        .fifo_head_valid(fifo_head_valid),
        .fifo_head_time(fifo_head_time),
        .fifo_rd_word(fifo_rd_word),
        .fifo_rd_data(fifo_rd_data),
        .fifo_pop(fifo_pop),
        .fifo_flush(fifo_flush),
        .port_enabled(port_enabled),
        .fetch_fifo(fetch_fifo),
        .fetched_words(fetched_words),
        .fetch_has_key(fetch_has_key),
        .fetch_complete(fetch_complete),
        .fetch_bucket(fetch_bucket),
        .fetch_fingerprint(fetch_fingerprint),
        .fetch_lookup_sent(fetch_lookup_sent),
        .fetch_lookup_done(fetch_lookup_done),
        .fetch_found(fetch_found),
        .fetch_found_slot(fetch_found_slot),
        .fetch_fresh(fetch_fresh),
        .fetch_arriving(fetch_arriving),
        .fetch_arriving_data(fetch_arriving_data),
        .fetch_late(fetch_late),
        .index_done(index_done),
        .index_command(index_command),
        .index_slot(index_slot),
        .index_found(index_found),
        .index_found_slot(index_found_slot),
        .lookup_for_issue(lookup_for_issue),
        .fire_fetch_lookup(fire_fetch_lookup),
        .index_skip_slots(index_skip_slots),
        .index_skip_valid(index_skip_valid),
        .issue_fifo(issue_fifo),
        .packet_enters(packet_enters),
        .reject(reject),
        .accept(accept),
        .compute_fifo(compute_fifo),
        .compute_slot(compute_slot),
        .reject_untracked(reject_untracked)
    );

    // ISSUE, READ AND WRITE STAGES
    wire         check_waiting;
    wire [13:0]  check_slot;
    wire [2:0]   check_items;
    wire         export_may_start;
    wire [13:0]  export_slot;
    wire [1:0]   export_reason;
    wire         export_waiting;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         export_running;        // watched by the top-level testbench
    /* verilator lint_on UNUSEDSIGNAL */
    wire         visit_valid;
    wire [13:0]  visit_slot;
    wire [1:0]   visit_scan;
    wire [2:0]   packet_run;
    wire         internal_queues;
    wire         visit_skip;
    wire [12:0]  delete_bucket;
    wire [8:0]   delete_fingerprint;
    wire         export_stall_trace;

    wire         issue_valid;
    wire [1:0]   issue_kind;
    wire [13:0]  issue_slot;
    wire [1:0]   issue_scan;
    wire [1:0]   issue_export_frame;
    wire         issue_go_held;

    wire         read_op_valid;
    wire [1:0]   read_kind;
    wire [2:0]   read_fifo;
    wire [13:0]  read_slot;
    wire [1:0]   read_scan;
    wire [1:0]   read_export_frame;
    wire [1:0]   read_reason;
    wire [2:0]   read_class;
    wire [17:0]  read_status;
    wire [1:0]   read_group;
    wire [4:0]   read_pure_items;
    wire [2:0]   read_check_items;
    wire [2:0]   read_left_items;
    wire         read_export_drop;
    wire [17:0]  status_view;

    wire         descriptor_side;
    wire [2:0]   descriptor_port;
    wire [1:0]   descriptor_epoch;
    wire [35:0]  descriptor_time;
    wire [31:0]  descriptor_seq;
    wire [31:0]  descriptor_end;
    wire [31:0]  descriptor_ack;
    wire         descriptor_ack_flag;
    wire         descriptor_fin;
    wire         descriptor_syn;
    wire         descriptor_rst;
    wire [15:0]  descriptor_window;
    wire [11:0]  descriptor_payload;
    wire [12:0]  descriptor_bucket;
    wire [35:0]  new_tag;
    wire [35:0]  new_seq;
    wire [35:0]  new_ack;
    wire [35:0]  new_init;
    wire [35:0]  new_option;

    wire         returned;
    wire [35:0]  returned_word;
    wire [3:0]   returned_role;
    wire [4:0]   returned_index;

    wire         compute_valid;
    wire [17:0]  status_next;
    wire [3:0]   list_valid;
    wire [19:0]  list_words;
    wire [143:0] list_values;
    wire         write_op_valid;

    engine_issue issue (
        .clk(clk),
        .reset(reset),
        .phase(phase),
        .next_phase(next_phase),
        .boundary(boundary),
        .stopping(stopping),
        .engine_ready(engine_ready),
        .fetch_fifo(fetch_fifo),
        .fetched_words(fetched_words),
        .fetch_has_key(fetch_has_key),
        .fetch_bucket(fetch_bucket),
        .fetch_fingerprint(fetch_fingerprint),
        .fetch_lookup_sent(fetch_lookup_sent),
        .fetch_lookup_done(fetch_lookup_done),
        .fetch_found(fetch_found),
        .fetch_found_slot(fetch_found_slot),
        .fetch_fresh(fetch_fresh),
        .fetch_arriving(fetch_arriving),
        .fetch_arriving_data(fetch_arriving_data),
        .fetch_late(fetch_late),
        .lookup_for_issue(lookup_for_issue),
        .fire_fetch_lookup(fire_fetch_lookup),
        .packet_enters(packet_enters),
        .index_command_valid(index_command_valid),
        .index_command(index_command),
        .index_bucket(index_bucket),
        .index_fingerprint(index_fingerprint),
        .index_same_key(index_same_key),
        .index_key(index_key),
        .index_slot(index_slot),
        .index_idle(index_idle),
        .index_done(index_done),
        .index_found(index_found),
        .index_found_slot(index_found_slot),
        .stash_used(stash_used),
        .slot_available(slot_available),
        .slot_offered(slot_offered),
        .slot_take(slot_take),
        .slot_release(slot_release),
        .slot_released(slot_released),
        .slots_used(slots_used),
        .status_read_slot(status_read_slot),
        .status_read(status_read),
        .status_write(status_write),
        .status_write_slot(status_write_slot),
        .status_write_value(status_write_value),
        .command_valid(command_valid),
        .command_write(command_write),
        .command_address(command_address),
        .command_data(command_data),
        .read_valid(read_valid),
        .read_data(read_data),
        .check_waiting(check_waiting),
        .check_slot(check_slot),
        .check_items(check_items),
        .export_may_start(export_may_start),
        .export_slot(export_slot),
        .export_reason(export_reason),
        .visit_valid(visit_valid),
        .visit_slot(visit_slot),
        .visit_scan(visit_scan),
        .packet_run(packet_run),
        .internal_queues(internal_queues),
        .visit_skip(visit_skip),
        .delete_bucket(delete_bucket),
        .delete_fingerprint(delete_fingerprint),
        .issue_valid(issue_valid),
        .issue_kind(issue_kind),
        .issue_fifo(issue_fifo),
        .issue_slot(issue_slot),
        .issue_scan(issue_scan),
        .issue_export_frame(issue_export_frame),
        .issue_go_held(issue_go_held),
        .issue_free(issue_free),
        .export_continues(export_continues),
        .internal_blocks(internal_blocks),
        .read_op_valid(read_op_valid),
        .read_kind(read_kind),
        .read_fifo(read_fifo),
        .read_slot(read_slot),
        .read_scan(read_scan),
        .read_export_frame(read_export_frame),
        .read_reason(read_reason),
        .read_class(read_class),
        .read_status(read_status),
        .read_group(read_group),
        .read_pure_items(read_pure_items),
        .read_check_items(read_check_items),
        .read_left_items(read_left_items),
        .read_export_drop(read_export_drop),
        .status_view(status_view),
        .descriptor_side(descriptor_side),
        .descriptor_port(descriptor_port),
        .descriptor_epoch(descriptor_epoch),
        .descriptor_time(descriptor_time),
        .descriptor_seq(descriptor_seq),
        .descriptor_end(descriptor_end),
        .descriptor_ack(descriptor_ack),
        .descriptor_ack_flag(descriptor_ack_flag),
        .descriptor_fin(descriptor_fin),
        .descriptor_syn(descriptor_syn),
        .descriptor_rst(descriptor_rst),
        .descriptor_window(descriptor_window),
        .descriptor_payload(descriptor_payload),
        .descriptor_bucket(descriptor_bucket),
        .new_tag(new_tag),
        .new_seq(new_seq),
        .new_ack(new_ack),
        .new_init(new_init),
        .new_option(new_option),
        .returned(returned),
        .returned_word(returned_word),
        .returned_role(returned_role),
        .returned_index(returned_index),
        .reject(reject),
        .compute_valid(compute_valid),
        .status_next(status_next),
        .list_valid(list_valid),
        .list_words(list_words),
        .list_values(list_values),
        .write_op_valid(write_op_valid)
    );

    // COMPUTE
    wire [2:0]   compute_class;
    wire [1:0]   compute_kind;
    wire [2:0]   compute_port;
    wire [1:0]   compute_epoch;
    wire [35:0]  compute_time;
    wire [31:0]  compute_end;
    wire [31:0]  compute_ack;
    wire         compute_ack_flag;
    wire [11:0]  compute_payload;
    wire [17:0]  compute_status;
    wire [1:0]   compute_group;
    wire [4:0]   compute_items;
    wire [2:0]   compute_check;
    wire [1:0]   compute_scan;
    wire [35:0]  compute_new_seq;
    wire [35:0]  compute_new_ack;
    wire [35:0]  compute_new_init;
    wire [35:0]  compute_new_option;
    wire [12:0]  compute_bucket;
    wire [2:0]   compute_items_left;
    wire         compute_endpoint;
    wire         compute_endpoint_counted;
    wire [2:0]   compute_probe;
    wire         compute_closed;
    wire         compute_in_use;
    wire         compute_sack_above;
    wire         compute_sack_sent;
    wire         compute_dsack;
    wire [11:0]  compute_dsack_length;

    wire [35:0]  word_tag;
    wire [35:0]  word_ack_e;
    wire [35:0]  word_prs;
    wire [35:0]  word_prt;
    wire [35:0]  word_cnt_e;
    wire [35:0]  word_stall_e;
    wire [35:0]  word_stt_e;
    wire [35:0]  word_stall_p;
    wire [35:0]  word_stt_p;
    wire [35:0]  word_key0;
    wire [35:0]  word_key1;

    wire         outcome_new;
    wire [1:0]   outcome_event;
    wire [35:0]  seq_word_next;
    wire         checkpoint_was_old;
    wire [33:0]  stall_duration;
    wire         stall_epoch_differs;
    wire         final_drop_pending;
    wire         final_drop_stall_start;
    wire         final_drop_stall_end;
    wire         final_owner_cancel;
    wire         final_count_write;
    wire [1:0]   final_pending_applied;
    wire         final_probe_end;

    engine_compute compute (
        .clk(clk),
        .reset(reset),
        .phase(phase),
        .now(now),
        .read_op_valid(read_op_valid),
        .read_class(read_class),
        .read_kind(read_kind),
        .read_slot(read_slot),
        .read_fifo(read_fifo),
        .read_status(read_status),
        .read_group(read_group),
        .read_pure_items(read_pure_items),
        .read_check_items(read_check_items),
        .read_left_items(read_left_items),
        .read_scan(read_scan),
        .read_export_frame(read_export_frame),
        .descriptor_side(descriptor_side),
        .descriptor_port(descriptor_port),
        .descriptor_epoch(descriptor_epoch),
        .descriptor_time(descriptor_time),
        .descriptor_seq(descriptor_seq),
        .descriptor_end(descriptor_end),
        .descriptor_ack(descriptor_ack),
        .descriptor_ack_flag(descriptor_ack_flag),
        .descriptor_fin(descriptor_fin),
        .descriptor_syn(descriptor_syn),
        .descriptor_rst(descriptor_rst),
        .descriptor_window(descriptor_window),
        .descriptor_payload(descriptor_payload),
        .descriptor_bucket(descriptor_bucket),
        .new_tag(new_tag),
        .new_seq(new_seq),
        .new_ack(new_ack),
        .new_init(new_init),
        .new_option(new_option),
        .packet_enters(packet_enters),
        .fetch_sack({fetched_words[36 * 8 + 22 +: 12], fetched_words[36 * 4 + 32 +: 3], fetched_words[36 * 3 + 34 +: 2]}),
        .returned(returned),
        .returned_word(returned_word),
        .returned_role(returned_role),
        .compute_valid(compute_valid),
        .compute_class(compute_class),
        .compute_kind(compute_kind),
        .compute_slot(compute_slot),
        .compute_fifo(compute_fifo),
        .compute_port(compute_port),
        .compute_epoch(compute_epoch),
        .compute_time(compute_time),
        .compute_end(compute_end),
        .compute_ack(compute_ack),
        .compute_ack_flag(compute_ack_flag),
        .compute_payload(compute_payload),
        .compute_status(compute_status),
        .compute_group(compute_group),
        .compute_items(compute_items),
        .compute_check(compute_check),
        .compute_scan(compute_scan),
        .compute_new_seq(compute_new_seq),
        .compute_new_ack(compute_new_ack),
        .compute_new_init(compute_new_init),
        .compute_new_option(compute_new_option),
        .compute_bucket(compute_bucket),
        .compute_items_left(compute_items_left),
        .compute_endpoint(compute_endpoint),
        .compute_endpoint_counted(compute_endpoint_counted),
        .compute_probe(compute_probe),
        .compute_closed(compute_closed),
        .compute_in_use(compute_in_use),
        .compute_sack_above(compute_sack_above),
        .compute_sack_sent(compute_sack_sent),
        .compute_dsack(compute_dsack),
        .compute_dsack_length(compute_dsack_length),
        .word_tag(word_tag),
        .word_ack_e(word_ack_e),
        .word_prs(word_prs),
        .word_prt(word_prt),
        .word_cnt_e(word_cnt_e),
        .word_stall_e(word_stall_e),
        .word_stt_e(word_stt_e),
        .word_stall_p(word_stall_p),
        .word_stt_p(word_stt_p),
        .word_key0(word_key0),
        .word_key1(word_key1),
        .reject(reject),
        .accept(accept),
        .outcome_new(outcome_new),
        .outcome_event(outcome_event),
        .seq_word_next(seq_word_next),
        .checkpoint_was_old(checkpoint_was_old),
        .stall_duration(stall_duration),
        .stall_epoch_differs(stall_epoch_differs),
        .status_next(status_next),
        .final_drop_pending(final_drop_pending),
        .final_drop_stall_start(final_drop_stall_start),
        .final_drop_stall_end(final_drop_stall_end),
        .final_owner_cancel(final_owner_cancel),
        .final_count_write(final_count_write),
        .final_pending_applied(final_pending_applied),
        .final_probe_end(final_probe_end)
    );

    // WORDS OF THE WRITE FRAME
    wire [2:0]   probe_port;
    wire [34:0]  sample_held;
    wire         probe_epoch_differs;
    wire         probe_loss;

    engine_words words (
        .clk(clk),
        .phase(phase),
        .now(now),
        .port_loss_time(port_loss_time),
        .compute_class(compute_class),
        .compute_kind(compute_kind),
        .compute_port(compute_port),
        .compute_epoch(compute_epoch),
        .compute_time(compute_time),
        .compute_end(compute_end),
        .compute_ack(compute_ack),
        .compute_ack_flag(compute_ack_flag),
        .compute_status(compute_status),
        .compute_group(compute_group),
        .compute_items(compute_items),
        .compute_check(compute_check),
        .compute_new_seq(compute_new_seq),
        .compute_new_ack(compute_new_ack),
        .compute_new_init(compute_new_init),
        .compute_new_option(compute_new_option),
        .compute_endpoint(compute_endpoint),
        .compute_endpoint_counted(compute_endpoint_counted),
        .compute_sack_above(compute_sack_above),
        .compute_sack_sent(compute_sack_sent),
        .word_ack_e(word_ack_e),
        .word_prs(word_prs),
        .word_prt(word_prt),
        .word_cnt_e(word_cnt_e),
        .word_stall_e(word_stall_e),
        .word_stt_e(word_stt_e),
        .word_stall_p(word_stall_p),
        .word_stt_p(word_stt_p),
        .outcome_new(outcome_new),
        .outcome_event(outcome_event),
        .seq_word_next(seq_word_next),
        .stall_duration(stall_duration),
        .stall_epoch_differs(stall_epoch_differs),
        .final_count_write(final_count_write),
        .final_pending_applied(final_pending_applied),
        .list_valid(list_valid),
        .list_words(list_words),
        .list_values(list_values),
        .probe_port(probe_port),
        .sample_held(sample_held),
        .probe_epoch_differs(probe_epoch_differs),
        .probe_loss(probe_loss)
    );

    // RESULTS AND TRACE
    engine_results #(.ENGINE(ENGINE)) results (
        .clk(clk),
        .reset(reset),
        .phase(phase),
        .now(now),
        .compute_valid(compute_valid),
        .compute_class(compute_class),
        .compute_kind(compute_kind),
        .compute_slot(compute_slot),
        .compute_port(compute_port),
        .compute_epoch(compute_epoch),
        .compute_time(compute_time),
        .compute_payload(compute_payload),
        .compute_items(compute_items),
        .compute_check(compute_check),
        .compute_bucket(compute_bucket),
        .write_op_valid(write_op_valid),
        .reject_untracked(reject_untracked),
        .compute_endpoint(compute_endpoint),
        .compute_dsack(compute_dsack),
        .compute_dsack_length(compute_dsack_length),
        .outcome_event(outcome_event),
        .checkpoint_was_old(checkpoint_was_old),
        .stall_duration(stall_duration),
        .stall_epoch_differs(stall_epoch_differs),
        .final_drop_pending(final_drop_pending),
        .final_drop_stall_start(final_drop_stall_start),
        .final_drop_stall_end(final_drop_stall_end),
        .final_owner_cancel(final_owner_cancel),
        .final_probe_end(final_probe_end),
        .probe_port(probe_port),
        .sample_held(sample_held),
        .probe_epoch_differs(probe_epoch_differs),
        .probe_loss(probe_loss),
        .export_stall_trace(export_stall_trace),
        .result_valid(result_valid),
        .result_engine(result_engine),
        .result_slot(result_slot),
        .result_port(result_port),
        .result_kind(result_kind),
        .result_value(result_value),
        .trace_valid(trace_valid),
        .trace_type(trace_type),
        .trace_data(trace_data)
    );

    // INTERNAL WORK AND EXPORT
    engine_internal #(.ENGINE(ENGINE)) internal_work (
        .clk(clk),
        .reset(reset),
        .phase(phase),
        .boundary(boundary),
        .stopping(stopping),
        .now(now),
        .cfg_idle_shift(cfg_idle_shift),
        .cfg_linger_shift(cfg_linger_shift),
        .force_export(force_export),
        .peek_request(peek_request),
        .peek_word(peek_word),
        .peek_grant(peek_grant),
        .peek_valid(peek_valid),
        .peek_data(peek_data),
        .export_valid(export_valid),
        .export_first(export_first),
        .export_last(export_last),
        .export_index(export_index),
        .export_word(export_word),
        .export_ready(export_ready),
        .export_credit(export_credit),
        .export_drained(export_drained),
        .issue_valid(issue_valid),
        .issue_kind(issue_kind),
        .issue_slot(issue_slot),
        .issue_scan(issue_scan),
        .issue_export_frame(issue_export_frame),
        .issue_go(issue_go_held),
        .issue_free(issue_free),
        .export_continues(export_continues),
        .packet_enters(packet_enters),
        .read_op_valid(read_op_valid),
        .read_kind(read_kind),
        .read_slot(read_slot),
        .read_scan(read_scan),
        .read_export_frame(read_export_frame),
        .read_reason(read_reason),
        .read_export_drop(read_export_drop),
        .status_view(status_view),
        .returned(returned),
        .returned_word(returned_word),
        .returned_role(returned_role),
        .returned_index(returned_index),
        .compute_valid(compute_valid),
        .compute_class(compute_class),
        .compute_kind(compute_kind),
        .compute_slot(compute_slot),
        .compute_status(compute_status),
        .word_tag(word_tag),
        .word_key0(word_key0),
        .word_key1(word_key1),
        .compute_scan(compute_scan),
        .compute_items_left(compute_items_left),
        .compute_probe(compute_probe),
        .compute_closed(compute_closed),
        .compute_in_use(compute_in_use),
        .export_waiting(export_waiting),
        .export_slot(export_slot),
        .export_reason(export_reason),
        .export_running(export_running),
        .export_may_start(export_may_start),
        .check_waiting(check_waiting),
        .check_slot(check_slot),
        .check_items(check_items),
        .packet_run(packet_run),
        .visit_valid(visit_valid),
        .visit_slot(visit_slot),
        .visit_scan(visit_scan),
        .internal_queues(internal_queues),
        .visit_skip(visit_skip),
        .delete_bucket(delete_bucket),
        .delete_fingerprint(delete_fingerprint),
        .export_stall_trace(export_stall_trace)
    );

    // COUNTERS
    reg [31:0] count_level_one;
    reg [31:0] count_level_two;
    reg [31:0] count_retries;
    reg [31:0] count_exports;
    reg [31:0] count_export_waits;

    always @(posedge clk) begin
        if (reset) begin
            count_level_one <= 32'd0;
            count_level_two <= 32'd0;
            count_retries <= 32'd0;
            count_exports <= 32'd0;
            count_export_waits <= 32'd0;
        end else begin
            if (level_one_search)
                count_level_one <= count_level_one + 32'd1;
            if (level_two_search)
                count_level_two <= count_level_two + 32'd1;
            if (reject)
                count_retries <= count_retries + 32'd1;
            if (boundary && issue_go_held && issue_kind == KIND_EXPORT && issue_export_frame == 2'd1)
                count_exports <= count_exports + 32'd1;
            if (boundary && export_waiting && !export_credit)
                count_export_waits <= count_export_waits + 32'd1;
        end
    end

    assign engine_counts = {32'd0 | count_export_waits, count_exports, count_retries, count_level_two,
                            count_level_one, 28'd0, stash_used, 17'd0, slots_used};

`ifndef SYNTHESIS
    /* verilator lint_off BLKSEQ */
    // ACCESS LIMITS
    // Every operation stays within 6 accesses in its read cycles (reads, or
    // a creation's writes), 4 writes in its write cycles and 8 in all.
    // Cycles 0..5 count for the operation in the read stage, cycles 6..9 of
    // the next frame for the same operation.
    integer frame_reads, frame_writes, held_early;
    integer worst_reads, worst_writes, worst_accesses, operations_counted;

    initial begin
        frame_reads = 0;
        frame_writes = 0;
        held_early = 0;
        worst_reads = 0;
        worst_writes = 0;
        worst_accesses = 0;
        operations_counted = 0;
    end

    always @(posedge clk) begin
        if (!reset && command_valid) begin
            if (phase <= 4'd5)
                frame_reads = frame_reads + 1;
            else
                frame_writes = frame_writes + 1;
        end
        if (!reset && boundary) begin
            if (held_early + frame_writes > 0) begin
                operations_counted = operations_counted + 1;
                if (held_early > worst_reads) worst_reads = held_early;
                if (frame_writes > worst_writes) worst_writes = frame_writes;
                if (held_early + frame_writes > worst_accesses) worst_accesses = held_early + frame_writes;
                if (held_early > 6 || frame_writes > 4 || held_early + frame_writes > 8) begin
                    $display("%m: operation over the access limit, %0d in read cycles, %0d writes at %0t",
                             held_early, frame_writes, $time);
                    $fatal(1);
                end
            end
            held_early = frame_reads;
            frame_reads = 0;
            frame_writes = 0;
        end
    end
    /* verilator lint_on BLKSEQ */
`endif

endmodule

`default_nettype wire
