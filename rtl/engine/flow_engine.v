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
    output reg  [7:0]   fifo_pop,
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
    output reg          result_valid,
    output wire         result_engine,
    output reg  [13:0]  result_slot,
    output reg  [2:0]   result_port,
    output reg  [2:0]   result_kind,
    output reg  [35:0]  result_value,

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
    output reg          trace_valid,
    output reg  [3:0]   trace_type,
    output reg  [59:0]  trace_data,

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

    // CONSTANTS
    localparam [4:0] TAG_WORD   = 5'd0;
    localparam [4:0] KEY0_WORD  = 5'd1;
    localparam [4:0] KEY1_WORD  = 5'd2;
    localparam [4:0] FIRST_WORD = 5'd3;
    localparam [4:0] PRS_WORD   = 5'd18;
    localparam [4:0] PRT_WORD   = 5'd19;

    localparam [2:0] SEQ_OFFSET   = 3'd0;
    localparam [2:0] ACK_OFFSET   = 3'd1;
    localparam [2:0] INIT_OFFSET  = 3'd2;
    localparam [2:0] OPT_OFFSET   = 3'd3;
    localparam [2:0] CNT_OFFSET   = 3'd4;
    localparam [2:0] STALL_OFFSET = 3'd5;
    localparam [2:0] STT_OFFSET   = 3'd6;

    localparam [1:0] KIND_PACKET     = 2'd0;
    localparam [1:0] KIND_VISIT      = 2'd1;
    localparam [1:0] KIND_EXPORT     = 2'd2;
    localparam [1:0] KIND_CHECKPOINT = 2'd3;

    localparam [2:0] CLASS_NONE       = 3'd0;
    localparam [2:0] CLASS_NEW        = 3'd1;
    localparam [2:0] CLASS_UNTRACKED  = 3'd2;
    localparam [2:0] CLASS_FIRST      = 3'd3;
    localparam [2:0] CLASS_DATA       = 3'd4;
    localparam [2:0] CLASS_PURE       = 3'd5;
    localparam [2:0] CLASS_INTERNAL   = 3'd6;

    localparam [3:0] ROLE_NONE     = 4'd0;
    localparam [3:0] ROLE_TAG      = 4'd1;
    localparam [3:0] ROLE_SEQ_E    = 4'd2;
    localparam [3:0] ROLE_ACK_P    = 4'd3;
    localparam [3:0] ROLE_ACK_E    = 4'd4;
    localparam [3:0] ROLE_PRS      = 4'd5;
    localparam [3:0] ROLE_PRT      = 4'd6;
    localparam [3:0] ROLE_CNT_E    = 4'd7;
    localparam [3:0] ROLE_STALL_E  = 4'd8;
    localparam [3:0] ROLE_STT_E    = 4'd9;
    localparam [3:0] ROLE_STALL_P  = 4'd10;
    localparam [3:0] ROLE_STT_P    = 4'd11;
    localparam [3:0] ROLE_EXPORT   = 4'd12;
    localparam [3:0] ROLE_KEY0     = 4'd13;
    localparam [3:0] ROLE_KEY1     = 4'd14;
    localparam [3:0] ROLE_EXPORT_TAG = 4'd15;

    localparam [1:0] GROUP_A = 2'd0;
    localparam [1:0] GROUP_B = 2'd1;
    localparam [1:0] GROUP_C = 2'd2;

    localparam [1:0] SCAN_IDLE   = 2'd0;
    localparam [1:0] SCAN_LINGER = 2'd1;

    // HELPERS
    function [4:0] endpoint_word;
        input       side;
        input [2:0] offset;
        endpoint_word = (side ? 5'd11 : 5'd4) + {2'd0, offset};
    endfunction

    // x >= y modulo 2^32
    function at_or_after;
        input [31:0] x;
        input [31:0] y;
        at_or_after = x - y < 32'h80000000;
    endfunction

    // later(a, b) of the specification
    function later;
        input [37:0] a;
        input [37:0] b;
        reg   [35:0] difference;
        reg   [1:0]  epochs;
        begin
            difference = a[35:0] - b[35:0];
            epochs = a[37:36] - b[37:36];
            if (epochs == 2'd0)
                later = difference != 36'd0 && !difference[35];
            else
                later = epochs == 2'd1 || epochs == 2'd2;
        end
    endfunction

    // Adds one event (1 retransmission, 2 spurious, 3 reorder) to a CNT word
    function [35:0] count_event;
        input [35:0] count;
        input [1:0]  event_code;
        begin
            count_event = count;
            case (event_code)
                2'd1: if (count[13:0] != 14'h3FFF) count_event[13:0] = count[13:0] + 14'd1;
                2'd2: if (count[23:14] != 10'h3FF) count_event[23:14] = count[23:14] + 10'd1;
                2'd3: if (count[35:24] != 12'hFFF) count_event[35:24] = count[35:24] + 12'd1;
                default: count_event = count;
            endcase
        end
    endfunction

    // Adds a duration in ticks to a STT word, optionally counting a stall
    function [35:0] stall_total;
        input [35:0] total;
        input [25:0] units;             // ticks divided by 256
        input        count_stall;
        reg   [28:0] sum;
        begin
            sum = {1'b0, total[27:0]} + {3'd0, units};
            stall_total[27:0] = sum[28] ? 28'hFFFFFFF : sum[27:0];
            stall_total[35:28] = count_stall && total[35:28] != 8'hFF ? total[35:28] + 8'd1 : total[35:28];
        end
    endfunction

    // 4-bit key check stored in TAG
    function [3:0] key_check;
        input [31:0] ip_lo;
        input [31:0] ip_hi;
        reg   [31:0] folded;
        integer bit_index;
        begin
            folded = ip_lo ^ {ip_hi[26:0], ip_hi[31:27]};
            key_check = 4'd0;
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
                key_check[bit_index % 4] = key_check[bit_index % 4] ^ folded[bit_index];
        end
    endfunction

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
    reg         index_command_valid;
    reg  [1:0]  index_command;
    reg  [12:0] index_bucket;
    reg  [8:0]  index_fingerprint;
    reg         index_same_key;
    wire [21:0] index_key;
    reg  [13:0] index_slot;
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
    reg         slot_take;
    reg         slot_release;
    reg  [13:0] slot_released;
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
    reg  [13:0] status_read_slot;
    wire [17:0] status_read;
    reg         status_write;
    reg  [13:0] status_write_slot;
    reg  [17:0] status_write_value;

    slot_status status_ram (
        .clk(clk),
        .reset(reset),
        .ready(status_ready),
        .read_slot(status_read_slot),
        .read_status(status_read),
        .write(status_write),
        .write_slot(status_write_slot),
        .write_status(status_write_value)
    );

    reg         command_valid;
    reg         command_write;
    reg  [18:0] command_address;
    reg  [35:0] command_data;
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

    // FIFO SELECT AND FETCH
    // A FIFO whose head is in flight is not chosen again until the head is
    // popped (its TAG matched) or rejected (its TAG did not match).
    reg  [7:0] in_flight;
    reg  [7:0] in_flight_done;          // popped or rejected, free after the frame
    wire       select_done;
    wire       select_found;
    wire [2:0] select_choice;
    wire       select_too_young;
    reg        choice_valid;
    reg  [2:0] choice;

    // The scan starts in cycle 9 and applies the allowed mask from cycle 0,
    // after the FIFO chosen last has been marked in flight.
    fifo_select select (
        .clk(clk),
        .reset(reset),
        .start(phase == 4'd9),
        .head_valid(fifo_head_valid),
        .head_time(fifo_head_time),
        .allowed(port_enabled & ~in_flight),
        .waiting(in_flight),
        .done(select_done),
        .found(select_found),
        .choice(select_choice),
        .too_young(select_too_young)
    );

    always @(posedge clk) begin
        if (reset)
            choice_valid <= 1'b0;
        else if (select_done) begin
            choice_valid <= select_found;
            choice <= select_choice;
        end else if (boundary)
            choice_valid <= 1'b0;
    end

    assign fifo_flush = ~port_enabled & ~in_flight;

    // Words are read in the order W8, W0 .. W7, so the lookup starts early
    reg        fetch_valid;
    reg        fetch_reading;
    reg [2:0]  fetch_fifo;
    reg [3:0]  fetch_step;
    reg [35:0] fetch_words [0:8];
    reg        fetch_lookup_sent;
    reg        fetch_lookup_done;
    reg        fetch_found;
    reg [13:0] fetch_found_slot;
    reg        fetch_fresh;             // no index write since the lookup

    wire [3:0] fetch_order = fetch_step == 4'd0 ? 4'd8 : fetch_step - 4'd1;
    wire [3:0] word_select = fetch_reading ? fetch_order : 4'd0;

    assign fifo_rd_word = {8{word_select}};

    // A word returns two cycles after its rd_word, so the last two words
    // of a fetch arrive at and after the boundary at which the descriptor
    // may enter the issue stage, and the next fetch may already have
    // changed fetch_fifo.
    reg        fetch_asked;
    reg [3:0]  fetch_asked_word;
    reg [2:0]  fetch_asked_fifo;
    reg        fetch_arriving;
    reg [3:0]  fetch_arriving_word;
    reg [2:0]  fetch_arriving_fifo;
    reg        fetch_late;              // the arriving word belongs to the issue stage too

    wire [35:0] fetch_arriving_data = fifo_rd_data[36 * fetch_arriving_fifo +: 36];

    always @(posedge clk) begin
        fetch_asked <= fetch_reading;
        fetch_asked_word <= fetch_order;
        fetch_asked_fifo <= fetch_fifo;
        fetch_arriving <= fetch_asked;
        fetch_arriving_word <= fetch_asked_word;
        fetch_arriving_fifo <= fetch_asked_fifo;
        if (fetch_arriving)
            fetch_words[fetch_arriving_word] <= fetch_arriving_data;
    end

    wire [12:0] fetch_bucket = fetch_words[8][12:0];
    wire [8:0]  fetch_fingerprint = fetch_words[8][21:13];
    wire        fetch_has_key = fetch_valid && (!fetch_reading || fetch_step >= 4'd3);

    // ISSUE STAGE REGISTERS
    reg        issue_valid;
    reg [1:0]  issue_kind;
    reg [2:0]  issue_fifo;
    reg [35:0] issue_words [0:8];
    reg        issue_lookup_sent;
    reg        issue_lookup_done;
    reg        issue_found;
    reg [13:0] issue_found_slot;
    reg        issue_fresh;
    reg        issue_decided;
    reg        issue_new;
    reg        issue_untracked;
    reg        issue_inserting;
    reg [13:0] issue_slot;
    reg        issue_status_read;
    reg [1:0]  issue_scan;
    reg [1:0]  issue_export_frame;      // 1..3
    reg [1:0]  issue_reason;
    reg [2:0]  issue_items;             // checkpoint: probe age, stall A, stall B
    reg        issue_delete_sent;


    // Marks: slots whose TAG did not match the head of each FIFO, one small
    // RAM per mark position
    reg [13:0] mark_first [0:7];
    reg [13:0] mark_second [0:7];
    reg [13:0] mark_third [0:7];
    reg [13:0] mark_fourth [0:7];
    reg [3:0]  mark_valid [0:7];

    reg        lookup_for_issue;
    wire [2:0] lookup_fifo = lookup_for_issue ? issue_fifo : fetch_fifo;

    assign index_skip_slots = {mark_fourth[lookup_fifo], mark_third[lookup_fifo],
                               mark_second[lookup_fifo], mark_first[lookup_fifo]};
    assign index_skip_valid = mark_valid[lookup_fifo];

    // READ STAGE REGISTERS
    reg        read_op_valid;
    reg [1:0]  read_kind;
    reg [2:0]  read_fifo;
    reg [35:0] read_words [0:8];
    reg        read_new;
    reg        read_untracked;
    reg [13:0] read_slot;
    reg        read_near;
    reg        read_far;
    reg [1:0]  read_scan;
    reg [1:0]  read_export_frame;
    reg [1:0]  read_reason;
    reg [2:0]  read_items;
    reg [2:0]  read_class;
    reg [17:0] read_status;
    reg [1:0]  read_group;
    reg        read_cancel;
    reg [4:0]  read_pure_items;         // probe end, stall start, stall end, pending, merged
    reg [2:0]  read_check_items;        // checkpoint items done by this operation
    reg [2:0]  read_left_items;
    reg        read_export_drop;

    // WRITE STAGE AND THE ONE BEFORE IT
    reg        write_op_valid;
    reg [13:0] write_slot;
    reg        write_has_slot;
    reg [3:0]  write_list_valid;
    reg [4:0]  write_list_word [0:3];
    reg [35:0] write_list_data [0:3];
    reg [17:0] write_status_final;
    reg [1:0]  write_seen_after;
    reg        write_status_write;

    reg [3:0]  last_list_valid;
    reg [4:0]  last_list_word [0:3];
    reg [35:0] last_list_data [0:3];
    reg [17:0] last_status_final;

    // DESCRIPTOR FIELDS OF THE READ STAGE
    wire [31:0] d_ip_lo = read_words[0][31:0];
    wire [2:0]  d_port = read_words[0][34:32];
    wire        d_side = read_words[0][35];
    wire [31:0] d_ip_hi = read_words[1][31:0];
    wire [1:0]  d_epoch = read_words[1][33:32];
    wire        d_vlan_present = read_words[1][34];
    wire        d_ts_present = read_words[1][35];
    wire [15:0] d_port_lo = read_words[2][15:0];
    wire [15:0] d_port_hi = read_words[2][31:16];
    wire [3:0]  d_wscale = read_words[2][35:32];
    wire [31:0] d_seq = read_words[3][31:0];
    wire        d_wscale_present = read_words[3][32];
    wire        d_sack_permitted = read_words[3][33];
    wire [31:0] d_ack = read_words[4][31:0];
    wire [15:0] d_window = read_words[5][15:0];
    wire        d_fin = read_words[5][16];
    wire        d_syn = read_words[5][17];
    wire        d_rst = read_words[5][18];
    wire [11:0] d_payload = read_words[5][35:24];
    wire [35:0] d_time = read_words[6];
    wire [15:0] d_mss = read_words[7][15:0];
    wire [11:0] d_vlan = read_words[7][27:16];

    // Taken from the issue stage's words at the boundary, so the class is
    // ready early in cycle 0
    reg         d_data_packet;          // data-bearing and not a RST
    reg         d_window_zero;
    // A RST is not data-bearing, so its segment ends where it starts
    wire [31:0] d_end = d_rst ? d_seq : d_seq + {20'd0, d_payload} + {31'd0, d_syn} + {31'd0, d_fin};

    // New-flow and first-packet words, written without reading
    wire [35:0] new_tag = {key_check(d_ip_lo, d_ip_hi), d_port_hi, d_port_lo};
    wire [35:0] new_key0 = {d_vlan[3:0], d_ip_lo};
    wire [35:0] new_key1 = {d_vlan[7:4], d_ip_hi};
    wire [35:0] new_first = d_time;
    wire [35:0] new_init = {d_vlan[11:8], d_seq};
    wire [35:0] new_seq = {1'b0, 1'b0, d_fin, d_syn, d_end};
    wire [35:0] new_ack = {1'b0, read_words[5][20], 2'b00, d_ack};

    function [35:0] option_word;
        input [1:0]  epoch;
        input        creator;
        input        vlan_present;
        input [2:0]  port;
        input        ts_ok;
        input        sack_ok;
        input        ws_present;
        input [3:0]  wscale;
        input [15:0] mss;
        option_word = {epoch, creator, vlan_present, 3'd0, port, ts_ok, sack_ok, ws_present, wscale, 3'd0, mss};
    endfunction

    wire [35:0] new_option = option_word(d_epoch, read_new, d_vlan_present, d_port, d_ts_present,
                                         d_sack_permitted, d_wscale_present, d_wscale, d_mss);

    // STATUS VIEW
    // At issue the slot was compared with the two operations ahead. The
    // newer one's status wins over the older one's and over the RAM.
    // The RAM's output register shows the read of cycle 7's slot in cycles
    // 0 and 1, because its address holds from cycle 8 and no status write
    // lands before the end of cycle 0. The seen bits are taken from it in
    // both cycles. The other bits are first used in cycle 1 and are
    // registered at the end of cycle 0, which keeps the block RAM routes
    // short.
    reg  [17:2] ram_status;

    always @(posedge clk)
        if (phase == 4'd0)
            ram_status <= status_read[17:2];

    wire [17:0] status_view = read_near ? write_status_final : read_far ? last_status_final
                            : {ram_status, status_read[1:0]};
    wire [1:0]  seen_view = read_near ? write_seen_after : read_far ? last_status_final[1:0] : status_read[1:0];

`ifndef SYNTHESIS
    reg [17:0] status_in_cycle_zero;

    always @(posedge clk) begin
        status_in_cycle_zero <= status_read;
        if (!reset && phase == 4'd1 && read_op_valid && (read_kind != KIND_PACKET || !read_untracked)
                && !read_near && !read_far && (status_read !== status_in_cycle_zero || ^status_read === 1'bx)) begin
            $display("%m: status read changed between cycles 0 and 1 at %0t", $time);
            $fatal(1);
        end
    end
`endif

    function [2:0] probe_out_by;
        input side;
        probe_out_by = side ? 3'd4 : 3'd3;
    endfunction

    function [2:0] probe_reserved_for;
        input side;
        probe_reserved_for = side ? 3'd2 : 3'd1;
    endfunction

    function [1:0] pend_of;
        input [7:4] pending;
        input       side;
        pend_of = side ? pending[7:6] : pending[5:4];
    endfunction

    function bit_of_side;
        input [1:0] pair;
        input       side;
        bit_of_side = side ? pair[1] : pair[0];
    endfunction

    // PLAN
    // The class and the read of cycle 1 follow from the seen bits in cycle
    // 0. Reads from cycle 2 on are chosen in cycle 1 from the full status,
    // which includes the outcome of the operation of the previous frame.
    reg [2:0]  class_now;

    always @(*) begin
        class_now = CLASS_NONE;
        if (read_op_valid) begin
            if (read_kind != KIND_PACKET)
                class_now = CLASS_INTERNAL;
            else if (read_untracked)
                class_now = CLASS_UNTRACKED;
            else if (read_new)
                class_now = CLASS_NEW;
            else if (!bit_of_side(seen_view, d_side))
                class_now = CLASS_FIRST;
            else if (d_data_packet)
                class_now = CLASS_DATA;
            else
                class_now = CLASS_PURE;
        end
    end

    // New flows need no status, so their write data skips the status view
    wire class_new_now = read_op_valid && read_kind == KIND_PACKET && !read_untracked && read_new;

    wire       e_side = d_side;
    wire       p_side = !d_side;
    wire [2:0] view_probe = status_view[10:8];
    wire       view_seen_p = bit_of_side(status_view[1:0], p_side);
    wire       view_cnt_e = bit_of_side(status_view[3:2], e_side);
    wire       view_cnt_a = status_view[2];
    wire       view_cnt_b = status_view[3];
    wire [1:0] view_pend_e = pend_of(status_view[7:4], e_side);
    wire       view_stall_e = bit_of_side(status_view[12:11], e_side);
    wire       peer_probe_out = view_probe == probe_out_by(p_side);

    reg [1:0]  plan_group;
    reg [4:0]  plan_items;
    reg [2:0]  plan_check;
    reg [2:0]  plan_left;               // checkpoint items for another operation
    reg [3:0]  plan_read;
    reg [4:0]  plan_word [0:3];
    reg [3:0]  plan_role [0:3];
    reg [3:1]  plan_zero;               // export words sent as zero
    reg item_probe, item_start, item_end, item_pending, item_merged;
    reg check_probe, check_a, check_b;
    integer position;

    always @(*) begin
        plan_group = GROUP_C;
        plan_items = 5'd0;
        plan_check = 3'd0;
        plan_left = 3'd0;
        plan_read = 4'd0;
        plan_zero = 3'd0;
        for (position = 0; position < 4; position = position + 1) begin
            plan_word[position] = 5'd0;
            plan_role[position] = ROLE_NONE;
        end
        item_probe = 1'b0;
        item_start = 1'b0;
        item_end = 1'b0;
        item_pending = 1'b0;
        item_merged = 1'b0;
        check_probe = 1'b0;
        check_a = 1'b0;
        check_b = 1'b0;

        case (read_class)
            CLASS_DATA: begin
                if (view_seen_p) begin
                    plan_read[0] = 1'b1;
                    plan_word[0] = endpoint_word(p_side, ACK_OFFSET);
                    plan_role[0] = ROLE_ACK_P;
                end
                plan_read[1] = 1'b1;
                plan_word[1] = endpoint_word(e_side, ACK_OFFSET);
                plan_role[1] = ROLE_ACK_E;
                if (peer_probe_out) begin
                    plan_group = GROUP_A;
                    plan_read[2] = 1'b1;
                    plan_word[2] = PRS_WORD;
                    plan_role[2] = ROLE_PRS;
                    plan_read[3] = 1'b1;
                    plan_word[3] = PRT_WORD;
                    plan_role[3] = ROLE_PRT;
                end else if (view_probe <= 3'd2 && view_probe != probe_reserved_for(p_side) && view_pend_e == 2'd0) begin
                    plan_group = GROUP_B;
                end else begin
                    plan_group = GROUP_C;
                    if (view_cnt_e) begin
                        plan_read[2] = 1'b1;
                        plan_word[2] = endpoint_word(e_side, CNT_OFFSET);
                        plan_role[2] = ROLE_CNT_E;
                    end
                end
            end

            CLASS_PURE: begin
                // Probe end, stall start and stall end always fit. A pending
                // event is merged into a stall end that initializes the
                // counts, and only probe end with stall end at cnt_E = 1
                // leaves no room for it.
                item_probe = peer_probe_out;
                item_start = !d_rst && !view_stall_e && d_window_zero;
                item_end = !d_rst && view_stall_e && !d_window_zero;
                item_merged = view_pend_e != 2'd0 && item_end && !view_cnt_e;
                item_pending = view_pend_e != 2'd0 && !(item_end && !view_cnt_e) && !(item_probe && item_end);
                plan_items = {item_merged, item_pending, item_end, item_start, item_probe};

                // Reads of cycles 2..5 in the order PRS, PRT, STALL_E, STT_E, CNT_E
                if (item_probe) begin
                    plan_read[1:0] = 2'b11;
                    plan_word[0] = PRS_WORD;
                    plan_role[0] = ROLE_PRS;
                    plan_word[1] = PRT_WORD;
                    plan_role[1] = ROLE_PRT;
                end
                if (item_end) begin
                    plan_read[item_probe ? 2 : 0] = 1'b1;
                    plan_word[item_probe ? 2 : 0] = endpoint_word(e_side, STALL_OFFSET);
                    plan_role[item_probe ? 2 : 0] = ROLE_STALL_E;
                    if (view_cnt_e) begin
                        plan_read[item_probe ? 3 : 1] = 1'b1;
                        plan_word[item_probe ? 3 : 1] = endpoint_word(e_side, STT_OFFSET);
                        plan_role[item_probe ? 3 : 1] = ROLE_STT_E;
                    end
                end
                if (item_pending && view_cnt_e) begin
                    plan_read[item_probe ? 2 : item_end ? 2 : 0] = 1'b1;
                    plan_word[item_probe ? 2 : item_end ? 2 : 0] = endpoint_word(e_side, CNT_OFFSET);
                    plan_role[item_probe ? 2 : item_end ? 2 : 0] = ROLE_CNT_E;
                end
            end

            CLASS_FIRST: begin
                if (peer_probe_out) begin
                    plan_read[0] = 1'b1;
                    plan_word[0] = PRS_WORD;
                    plan_role[0] = ROLE_PRS;
                    plan_read[1] = 1'b1;
                    plan_word[1] = PRT_WORD;
                    plan_role[1] = ROLE_PRT;
                end
            end

            CLASS_INTERNAL: begin
                if (read_kind == KIND_EXPORT) begin
                    // Frame 1 reads SEQ_A and INIT_A here, frames 2 and 3 were
                    // planned with the status held from frame 1.
                    if (read_export_frame == 2'd1) begin
                        plan_word[2] = endpoint_word(1'b0, SEQ_OFFSET);
                        plan_word[3] = endpoint_word(1'b0, INIT_OFFSET);
                        plan_role[2] = ROLE_EXPORT;
                        plan_role[3] = ROLE_EXPORT;
                        plan_read[2] = status_view[0];
                        plan_read[3] = status_view[0];
                        plan_zero[2] = !status_view[0];
                        plan_zero[3] = !status_view[0];
                    end
                end else if (read_kind == KIND_CHECKPOINT) begin
                    // Probe age, stall A and stall B, packed while they fit
                    check_probe = read_items[0] && view_probe >= 3'd3;
                    check_a = read_items[1] && status_view[11];
                    check_b = read_items[2] && status_view[12]
                           && (check_probe ? !check_a : !check_a || (view_cnt_a && view_cnt_b));
                    plan_check = {check_b, check_a, check_probe};
                    plan_left = {read_items[2] && status_view[12] && !check_b,
                                 read_items[1] && status_view[11] && !check_a,
                                 read_items[0] && view_probe >= 3'd3 && !check_probe};
                    if (check_probe) begin
                        plan_read[1:0] = 2'b11;
                        plan_word[0] = PRS_WORD;
                        plan_role[0] = ROLE_PRS;
                        plan_word[1] = PRT_WORD;
                        plan_role[1] = ROLE_PRT;
                    end
                    if (check_a) begin
                        plan_read[check_probe ? 2 : 0] = 1'b1;
                        plan_word[check_probe ? 2 : 0] = endpoint_word(1'b0, STALL_OFFSET);
                        plan_role[check_probe ? 2 : 0] = ROLE_STALL_E;
                        if (view_cnt_a) begin
                            plan_read[check_probe ? 3 : 1] = 1'b1;
                            plan_word[check_probe ? 3 : 1] = endpoint_word(1'b0, STT_OFFSET);
                            plan_role[check_probe ? 3 : 1] = ROLE_STT_E;
                        end
                    end
                    if (check_b) begin
                        plan_read[check_probe || check_a ? 2 : 0] = 1'b1;
                        plan_word[check_probe || check_a ? 2 : 0] = endpoint_word(1'b1, STALL_OFFSET);
                        plan_role[check_probe || check_a ? 2 : 0] = ROLE_STALL_P;
                        if (view_cnt_b) begin
                            plan_read[check_probe || check_a ? 3 : 1] = 1'b1;
                            plan_word[check_probe || check_a ? 3 : 1] = endpoint_word(1'b1, STT_OFFSET);
                            plan_role[check_probe || check_a ? 3 : 1] = ROLE_STT_P;
                        end
                    end
                end
            end

            default: begin
            end
        endcase
    end

    // Plan registers for cycles 3..5; cycle 2 goes straight to the command
    reg [2:0]  plan_read_held;
    reg [2:0]  plan_zero_held;
    wire [1:0] held_index = next_phase[1:0] + 2'd1;     // cycles 3..5 to 0..2
    wire [1:0] list_index = next_phase[1:0] + 2'd2;     // cycles 6..9 to 0..3
    reg [4:0]  plan_word_held [0:2];
    reg [3:0]  plan_role_held [0:2];

    // Export frames 2 and 3 read fixed words, present or zero
    reg [5:0]  export_read;             // of OPT_A CNT_A STT_A SEQ_B INIT_B OPT_B, or CNT_B STT_B
    reg        export_cnt_b;

    // READ AND WRITE COMMANDS
    // The command for cycle c is registered in cycle c-1. Reads are tracked
    // through the controller's five cycles with their role.
    reg        track_valid [0:5];
    reg        track_zero [0:5];
    reg [3:0]  track_role [0:5];
    reg [4:0]  track_word [0:5];

    reg        next_valid;
    reg        next_write;
    reg [4:0]  next_word;
    reg [13:0] next_slot;
    reg [35:0] next_data;
    reg [3:0]  next_role;
    reg        next_zero;


    // Writes of the new flow in its own read cycles
    reg [35:0] new_word_data;
    reg [4:0]  new_word_index;

    always @(*) begin
        case (next_phase)
            4'd1: begin new_word_index = KEY0_WORD; new_word_data = new_key0; end
            4'd2: begin new_word_index = KEY1_WORD; new_word_data = new_key1; end
            4'd3: begin new_word_index = FIRST_WORD; new_word_data = new_first; end
            4'd4: begin new_word_index = endpoint_word(e_side, INIT_OFFSET); new_word_data = new_init; end
            default: begin new_word_index = endpoint_word(e_side, OPT_OFFSET); new_word_data = new_option; end
        endcase
    end

    wire issue_go;
    wire [35:0] issue_tag = {key_check(issue_words[0][31:0], issue_words[1][31:0]), issue_words[2][31:0]};

    always @(*) begin
        next_valid = 1'b0;
        next_write = 1'b0;
        next_word = 5'd0;
        next_slot = read_slot;
        next_data = 36'd0;
        next_role = ROLE_NONE;
        next_zero = 1'b0;

        case (next_phase)
            // Cycle 0 belongs to the operation that issues at this boundary
            4'd0: begin
                next_slot = issue_slot;
                if (issue_go) begin
                    if (issue_kind == KIND_PACKET && issue_new) begin
                        next_valid = 1'b1;
                        next_write = 1'b1;
                        next_word = TAG_WORD;
                        next_data = issue_tag;
                    end else if (issue_kind == KIND_PACKET && !issue_untracked) begin
                        next_valid = 1'b1;
                        next_word = TAG_WORD;
                        next_role = ROLE_TAG;
                    end else if (issue_kind == KIND_EXPORT) begin
                        next_valid = issue_export_frame != 2'd3 || export_read[0];
                        next_zero = !next_valid;
                        next_word = issue_export_frame == 2'd1 ? TAG_WORD
                                  : issue_export_frame == 2'd2 ? endpoint_word(1'b0, OPT_OFFSET)
                                  : endpoint_word(1'b1, CNT_OFFSET);
                        next_role = issue_export_frame == 2'd1 ? ROLE_EXPORT_TAG : ROLE_EXPORT;
                        if (issue_export_frame == 2'd2) begin
                            next_valid = export_read[0];
                            next_zero = !export_read[0];
                        end
                    end
                end
            end

            4'd1: begin
                if (class_new_now) begin
                    next_valid = 1'b1;
                    next_write = 1'b1;
                    next_word = new_word_index;
                    next_data = new_word_data;
                end else if (class_now == CLASS_DATA) begin
                    next_valid = 1'b1;
                    next_word = endpoint_word(e_side, SEQ_OFFSET);
                    next_role = ROLE_SEQ_E;
                end else if (class_now == CLASS_PURE) begin
                    next_valid = 1'b1;
                    next_word = endpoint_word(e_side, ACK_OFFSET);
                    next_role = ROLE_ACK_E;
                end else if (class_now == CLASS_INTERNAL && read_kind == KIND_EXPORT && !read_export_drop) begin
                    next_word = read_export_frame == 2'd1 ? KEY0_WORD
                              : read_export_frame == 2'd2 ? endpoint_word(1'b0, CNT_OFFSET)
                              : endpoint_word(1'b1, STT_OFFSET);
                    next_role = read_export_frame == 2'd1 ? ROLE_KEY0 : ROLE_EXPORT;
                    next_valid = read_export_frame == 2'd1 || export_read[1];
                    next_zero = !next_valid;
                end
            end

            4'd2: begin
                if (read_class == CLASS_NEW) begin
                    next_valid = 1'b1;
                    next_write = 1'b1;
                    next_word = new_word_index;
                    next_data = new_word_data;
                end else if (read_class == CLASS_INTERNAL && read_kind == KIND_EXPORT) begin
                    if (read_export_frame == 2'd1) begin
                        next_valid = 1'b1;
                        next_word = KEY1_WORD;
                        next_role = ROLE_KEY1;
                    end else if (read_export_frame == 2'd2) begin
                        next_valid = export_read[2];
                        next_zero = !export_read[2];
                        next_word = endpoint_word(1'b0, STT_OFFSET);
                        next_role = ROLE_EXPORT;
                    end
                end else begin
                    next_valid = plan_read[0];
                    next_word = plan_word[0];
                    next_role = plan_role[0];
                end
            end

            4'd3, 4'd4, 4'd5: begin
                if (read_class == CLASS_NEW) begin
                    next_valid = 1'b1;
                    next_write = 1'b1;
                    next_word = new_word_index;
                    next_data = new_word_data;
                end else if (read_class == CLASS_INTERNAL && read_kind == KIND_EXPORT) begin
                    if (read_export_frame == 2'd1 && next_phase == 4'd3) begin
                        next_valid = 1'b1;
                        next_word = FIRST_WORD;
                        next_role = ROLE_EXPORT;
                    end else if (read_export_frame == 2'd1) begin
                        next_valid = plan_read_held[held_index];
                        next_zero = plan_zero_held[held_index];
                        next_word = plan_word_held[held_index];
                        next_role = ROLE_EXPORT;
                    end else if (read_export_frame == 2'd2) begin
                        next_valid = export_read[next_phase[2:0]];
                        next_zero = !export_read[next_phase[2:0]];
                        next_word = next_phase == 4'd3 ? endpoint_word(1'b1, SEQ_OFFSET)
                                  : next_phase == 4'd4 ? endpoint_word(1'b1, INIT_OFFSET)
                                  : endpoint_word(1'b1, OPT_OFFSET);
                        next_role = ROLE_EXPORT;
                    end
                end else begin
                    next_valid = plan_read_held[held_index];
                    next_word = plan_word_held[held_index];
                    next_role = plan_role_held[held_index];
                end
            end

            // Cycles 6..9 carry the writes of the operation ahead
            default: begin
                next_slot = write_slot;
                next_valid = write_op_valid && write_list_valid[list_index];
                next_write = 1'b1;
                next_word = write_list_word[list_index];
                next_data = write_list_data[list_index];
            end
        endcase

        if (read_export_drop && next_phase != 4'd0 && next_phase <= 4'd5) begin
            next_valid = 1'b0;
            next_zero = 1'b0;
        end
    end

    always @(posedge clk) begin
        command_valid <= next_valid && !reset;
        command_write <= next_write;
        command_address <= {next_slot, next_word};
        command_data <= next_data;
    end

    // Tracking starts with the command and ends when its data returns
    integer stage;

    always @(posedge clk) begin
        track_valid[0] <= (next_valid && !next_write) || next_zero;
        track_zero[0] <= next_zero;
        track_role[0] <= next_role;
        track_word[0] <= next_word;
        for (stage = 1; stage < 6; stage = stage + 1) begin
            track_valid[stage] <= track_valid[stage - 1];
            track_zero[stage] <= track_zero[stage - 1];
            track_role[stage] <= track_role[stage - 1];
            track_word[stage] <= track_word[stage - 1];
        end
        if (reset)
            for (stage = 0; stage < 6; stage = stage + 1)
                track_valid[stage] <= 1'b0;
    end

    // FORWARDING
    // One cycle before a word returns, the newest write of it by the two
    // operations ahead is found and registered, so the returning word only
    // passes a two-way choice.
    reg        forward_hit;
    reg [35:0] forward_data;
    reg        near_hit;
    reg        far_hit;
    reg [35:0] near_data;
    reg [35:0] far_data;
    integer    entry;

    // The list of the operation two ahead holds still through the read
    // frame, so its word compare is made a cycle early.
    reg [3:0]  far_match;
    integer    far_entry;

    always @(posedge clk)
        for (far_entry = 0; far_entry < 4; far_entry = far_entry + 1)
            far_match[far_entry] <= read_far && last_list_valid[far_entry]
                                    && last_list_word[far_entry] == track_word[3];

    always @(*) begin
        near_hit = 1'b0;
        far_hit = 1'b0;
        near_data = 36'd0;
        far_data = 36'd0;
        for (entry = 0; entry < 4; entry = entry + 1) begin
            if (read_near && write_list_valid[entry] && write_list_word[entry] == track_word[4]) begin
                near_hit = 1'b1;
                near_data = write_list_data[entry];
            end
            if (far_match[entry]) begin
                far_hit = 1'b1;
                far_data = last_list_data[entry];
            end
        end
    end

    always @(posedge clk) begin
        forward_hit <= near_hit || far_hit;
        forward_data <= near_hit ? near_data : far_data;
    end

    wire        returned = track_valid[5];
    wire [35:0] returned_word = track_zero[5] ? 36'd0 : forward_hit ? forward_data : read_data;
    wire [3:0]  returned_role = track_role[5];
    wire [4:0]  returned_index = track_word[5];

    // WORDS OF THE OPERATION IN COMPUTE
    // Spare bits and the VLAN bits of the key words are not used here.
    /* verilator lint_off UNUSEDSIGNAL */
    reg [35:0] word_tag, word_seq_e, word_ack_p, word_ack_e, word_prs, word_prt;
    reg [35:0] word_cnt_e, word_stall_e, word_stt_e, word_stall_p, word_stt_p;
    reg [35:0] word_key0, word_key1;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (returned) begin
            case (returned_role)
                ROLE_TAG:     word_tag <= returned_word;
                ROLE_SEQ_E:   word_seq_e <= returned_word;
                ROLE_ACK_P:   word_ack_p <= returned_word;
                ROLE_ACK_E:   word_ack_e <= returned_word;
                ROLE_PRS:     word_prs <= returned_word;
                ROLE_PRT:     word_prt <= returned_word;
                ROLE_CNT_E:   word_cnt_e <= returned_word;
                ROLE_STALL_E: word_stall_e <= returned_word;
                ROLE_STT_E:   word_stt_e <= returned_word;
                ROLE_STALL_P: word_stall_p <= returned_word;
                ROLE_STT_P:   word_stt_p <= returned_word;
                ROLE_EXPORT_TAG: word_tag <= returned_word;
                ROLE_KEY0:    word_key0 <= returned_word;
                ROLE_KEY1:    word_key1 <= returned_word;
                default: begin
                end
            endcase
        end
    end

    // EXPORT BUFFER
    // Holds one record's words in bus order, the header first.
    reg  [42:0] export_entries [0:15];  // {first, last, index, word}
    reg  [3:0]  export_write_pointer;
    reg  [3:0]  export_read_pointer;
    reg  [4:0]  export_count;
    reg         export_push;
    reg  [42:0] export_push_entry;

    wire export_returned = returned && (returned_role == ROLE_EXPORT || returned_role == ROLE_KEY0
                                        || returned_role == ROLE_KEY1 || returned_role == ROLE_EXPORT_TAG);

    assign export_valid = export_count != 5'd0;
    assign export_first = export_entries[export_read_pointer][42];
    assign export_last = export_entries[export_read_pointer][41];
    assign export_index = export_entries[export_read_pointer][40:36];
    assign export_word = export_entries[export_read_pointer][35:0];

    wire export_pop = export_valid && export_ready;

    always @(posedge clk) begin
        if (export_push)
            export_entries[export_write_pointer] <= export_push_entry;
        if (reset) begin
            export_write_pointer <= 4'd0;
            export_read_pointer <= 4'd0;
            export_count <= 5'd0;
        end else begin
            if (export_push)
                export_write_pointer <= export_write_pointer + 4'd1;
            if (export_pop)
                export_read_pointer <= export_read_pointer + 4'd1;
            export_count <= export_count + {4'd0, export_push} - {4'd0, export_pop};
        end
    end

    // KEY HASH FOR DELETION
    // An export recomputes b1 and fp from TAG, KEY0 and KEY1.
    reg [31:0] hash_x0, hash_x2, hash_x4;
    reg [12:0] delete_bucket;
    reg [8:0]  delete_fingerprint;

    wire [31:0] hash_x1 = hash_x0 ^ (hash_x0 >> 15);
    wire [31:0] hash_x3 = hash_x2 ^ (hash_x2 >> 13);
    // Hash bits 13:10 and the engine bit 0 are not needed here
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] hash_h = hash_x4 ^ (hash_x4 >> 16);
    /* verilator lint_on UNUSEDSIGNAL */
    wire [4:0]  hash_digits = {2'd0, hash_h[31:29]} + {2'd0, hash_h[25:23]} + 5'd9 - {2'd0, hash_h[28:26]};
    wire [3:0]  hash_residue = hash_digits >= 5'd18 ? hash_digits[3:0] - 4'd2
                             : hash_digits >= 5'd9 ? hash_digits[3:0] - 4'd9 : hash_digits[3:0];

    always @(posedge clk) begin
        hash_x0 <= word_key0[31:0] ^ {word_key1[15:0], word_key1[31:16]} ^ {word_tag[15:0], word_tag[31:16]};
        hash_x2 <= hash_x1 + (hash_x1 << 7);
        hash_x4 <= hash_x3 + (hash_x3 << 11);
        delete_bucket <= {hash_residue, hash_h[22:14]};
        delete_fingerprint <= hash_h[9:1] == 9'd0 ? 9'd1 : hash_h[9:1];
    end

    // COMPUTE
    // The operation read in frame k is computed from cycle 5 of frame k to
    // cycle 4 of frame k+1, from a copy of its inputs taken at cycle 4.
    reg        compute_valid;
    reg [2:0]  compute_class;
    reg [1:0]  compute_kind;
    reg [13:0] compute_slot;
    reg [2:0]  compute_fifo;
    reg        compute_side;
    reg [2:0]  compute_port;
    reg [1:0]  compute_epoch;
    reg [35:0] compute_time;
    reg [31:0] compute_seq;
    reg [31:0] compute_end;
    reg [31:0] compute_ack;
    reg        compute_ack_flag;
    reg        compute_fin;
    reg        compute_syn;
    reg        compute_rst;
    reg [15:0] compute_window;
    reg [11:0] compute_payload;
    reg [17:0] compute_status;
    reg [1:0]  compute_group;
    reg [4:0]  compute_items;
    reg [2:0]  compute_check;
    reg [1:0]  compute_scan;
    reg [1:0]  compute_export_frame;
    reg [35:0] compute_tag;
    reg [35:0] compute_new_seq;
    reg [35:0] compute_new_ack;
    reg [35:0] compute_new_init;
    reg [35:0] compute_new_option;
    reg [12:0] compute_bucket;
    reg [2:0]  compute_items_left;

    always @(posedge clk) begin
        if (phase == 4'd4) begin
            compute_valid <= read_op_valid;
            compute_class <= read_class;
            compute_kind <= read_kind;
            compute_slot <= read_slot;
            compute_fifo <= read_fifo;
            compute_side <= d_side;
            compute_port <= d_port;
            compute_epoch <= d_epoch;
            compute_time <= d_time;
            compute_seq <= d_seq;
            compute_end <= d_end;
            compute_ack <= d_ack;
            compute_ack_flag <= read_words[5][20];
            compute_fin <= d_fin;
            compute_syn <= d_syn;
            compute_rst <= d_rst;
            compute_window <= d_window;
            compute_payload <= d_payload;
            compute_status <= read_status;
            compute_group <= read_group;
            compute_items <= read_pure_items;
            compute_check <= read_check_items;
            compute_scan <= read_scan;
            compute_export_frame <= read_export_frame;
            compute_tag <= new_tag;
            compute_new_seq <= new_seq;
            compute_new_ack <= new_ack;
            compute_new_init <= new_init;
            compute_new_option <= new_option;
            compute_bucket <= read_words[8][12:0];
            compute_items_left <= read_left_items;
        end
    end

    wire       c_e = compute_side;
    wire       c_p = !compute_side;
    wire [2:0] c_probe = compute_status[10:8];
    wire       c_seen_p = bit_of_side(compute_status[1:0], c_p);
    wire       c_cnt_e = bit_of_side(compute_status[3:2], c_e);
    wire [1:0] c_pend_e = pend_of(compute_status[7:4], c_e);
    wire       c_stall_e = bit_of_side(compute_status[12:11], c_e);
    wire       c_closed = (compute_status[13] && compute_status[14]) || compute_status[15];
    wire       c_in_use = compute_status[0] || compute_status[1];

    // Tag check in cycle 6 of the read frame
    // Tag compared in cycle 6, acted on in cycle 7
    wire tag_checked = compute_class == CLASS_DATA || compute_class == CLASS_PURE || compute_class == CLASS_FIRST;
    wire [2:0] valid_marks = mark_valid[compute_fifo][2:0];
    reg  reject;
    reg  accept;
    reg  [1:0] mark_free;

    always @(posedge clk) begin
        reject <= phase == 4'd6 && compute_valid && compute_kind == KIND_PACKET && tag_checked
                  && word_tag != compute_tag && !reset;
        accept <= phase == 4'd6 && compute_valid && compute_kind == KIND_PACKET
                  && (!tag_checked || word_tag == compute_tag) && !reset;
        mark_free <= !valid_marks[0] ? 2'd0 : !valid_marks[1] ? 2'd1 : !valid_marks[2] ? 2'd2 : 2'd3;
    end

    // CLASSIFICATION, CYCLE 9 OF THE READ FRAME
    wire [31:0] seq_high = word_seq_e[31:0];
    wire        seq_hole = word_seq_e[34];
    wire        peer_ack_seen = c_seen_p && word_ack_p[34];
    wire [31:0] peer_ack = word_ack_p[31:0];
    wire [1:0]  peer_dupacks = c_seen_p ? word_ack_p[33:32] : 2'd0;

    wire spurious_now = compute_payload != 12'd0 && peer_ack_seen && at_or_after(peer_ack, compute_end);
    wire new_now = !spurious_now && at_or_after(compute_seq, seq_high);
    wire hole_now = new_now && compute_seq != seq_high;
    wire reorder_now = !spurious_now && !new_now && seq_hole && peer_dupacks == 2'd0;
    wire end_after = at_or_after(compute_end, seq_high);
    wire takes_end = !spurious_now && (new_now || end_after);
    wire [31:0] seq_high_next = takes_end ? compute_end : seq_high;
    wire covered_high = at_or_after(peer_ack, seq_high);
    wire covered_end = at_or_after(peer_ack, compute_end);
    wire covered_next = peer_ack_seen && (takes_end ? covered_end : covered_high);
    wire hole_next = (seq_hole || hole_now) && !covered_next;

    reg        outcome_new;
    reg [1:0]  outcome_event;           // 0 none, 1 retransmission, 2 spurious, 3 reorder
    reg [35:0] seq_word_next;

    always @(posedge clk) begin
        if (phase == 4'd9) begin
            outcome_new <= new_now;
            outcome_event <= spurious_now ? 2'd2 : new_now ? 2'd0 : reorder_now ? 2'd3 : 2'd1;
            seq_word_next <= {1'b0, hole_next, word_seq_e[33] | compute_fin, word_seq_e[32] | compute_syn, seq_high_next};
        end
    end

    // Checkpoints compare with the time base, packets with their SFD time
    // PRT of a checkpoint is in place by cycle 9, the age is registered
    // then and used from cycle 0
    reg         checkpoint_old;
    reg         checkpoint_was_old;     // as in cycle 0, for the messages

    always @(posedge clk) begin
        checkpoint_old <= now[34:0] - word_prt[34:0] >= 35'h400000000 || word_prs[33:32] != now[37:36];
        if (phase == 4'd0)
            checkpoint_was_old <= checkpoint_old;
    end

    // STATUS, CYCLE 0 OF THE WRITE FRAME
    wire probe_covered = at_or_after(compute_ack, word_prs[31:0]);
    wire probe_peer_out = c_probe == probe_out_by(c_p);
    wire probe_end_now = probe_peer_out && compute_ack_flag && probe_covered
                      && (compute_class == CLASS_FIRST || (compute_class == CLASS_DATA && compute_group == GROUP_A)
                          || (compute_class == CLASS_PURE && compute_items[0]));

    // Registered, since they feed the sums of cycle 4
    reg  [33:0] stall_duration;

    always @(posedge clk)
        stall_duration <= compute_time[33:0] - word_stall_e[33:0];
    wire        stall_epoch_differs = word_stall_e[35:34] != compute_epoch;

    reg [17:0] status_next;
    reg        drop_pending;            // code 0
    reg        drop_stall_start;        // code 1
    reg        drop_stall_end;          // code 2
    reg        owner_cancel;            // code 4
    reg        count_write;
    reg [1:0]  pend_applied;

    always @(*) begin
        status_next = compute_status;
        drop_pending = 1'b0;
        drop_stall_start = 1'b0;
        drop_stall_end = 1'b0;
        owner_cancel = 1'b0;
        count_write = 1'b0;
        pend_applied = 2'd0;

        case (compute_class)
            CLASS_NEW: begin
                status_next = 18'd0;
                status_next[{4'd0, c_e}] = 1'b1;
                status_next[13 + c_e] = compute_fin;
                status_next[15] = compute_rst;
                status_next[17] = 1'b1;
            end

            CLASS_FIRST: begin
                status_next[{4'd0, c_e}] = 1'b1;
                status_next[13 + c_e] = compute_status[13 + c_e] | compute_fin;
                status_next[15] = compute_status[15] | compute_rst;
                status_next[17] = 1'b1;
                if (probe_end_now)
                    status_next[10:8] = probe_reserved_for(c_e);
            end

            CLASS_DATA: begin
                status_next[13 + c_e] = compute_status[13 + c_e] | compute_fin;
                status_next[17] = 1'b1;
                case (compute_group)
                    GROUP_A: begin
                        if (probe_end_now)
                            status_next[10:8] = probe_reserved_for(c_e);
                        if (outcome_event != 2'd0) begin
                            if (c_pend_e == 2'd0) begin
                                if (c_e) status_next[7:6] = outcome_event; else status_next[5:4] = outcome_event;
                            end else begin
                                drop_pending = 1'b1;
                                status_next[16] = 1'b1;
                            end
                        end
                    end
                    GROUP_B: begin
                        if (outcome_new)
                            status_next[10:8] = probe_out_by(c_e);
                        else begin
                            if (c_e) status_next[7:6] = outcome_event; else status_next[5:4] = outcome_event;
                            if (c_probe == probe_reserved_for(c_e))
                                status_next[10:8] = 3'd0;
                        end
                    end
                    default: begin
                        pend_applied = c_pend_e;
                        if (c_pend_e != 2'd0 || outcome_event != 2'd0) begin
                            count_write = 1'b1;
                            status_next[2 + c_e] = 1'b1;
                        end
                        if (c_e) status_next[7:6] = 2'd0; else status_next[5:4] = 2'd0;
                        if (c_probe == probe_out_by(c_e) && !outcome_new) begin
                            owner_cancel = 1'b1;
                            status_next[10:8] = 3'd0;
                        end
                        if (c_probe == probe_reserved_for(c_e) && !outcome_new)
                            status_next[10:8] = 3'd0;
                    end
                endcase
                if (!c_stall_e && compute_window == 16'd0)
                    drop_stall_start = 1'b1;
                if (c_stall_e && compute_window != 16'd0) begin
                    drop_stall_end = 1'b1;
                    status_next[11 + c_e] = 1'b0;
                    status_next[16] = 1'b1;
                end
            end

            CLASS_PURE: begin
                status_next[13 + c_e] = compute_status[13 + c_e] | compute_fin;
                status_next[15] = compute_status[15] | compute_rst;
                status_next[17] = 1'b1;
                if (probe_end_now)
                    status_next[10:8] = probe_reserved_for(c_e);
                else if (c_probe == probe_reserved_for(c_e))
                    status_next[10:8] = 3'd0;
                if (compute_items[1])
                    status_next[11 + c_e] = 1'b1;
                if (compute_items[2]) begin
                    status_next[11 + c_e] = 1'b0;
                    status_next[2 + c_e] = 1'b1;
                    if (stall_epoch_differs)
                        status_next[16] = 1'b1;
                end
                if (compute_items[3] || compute_items[4]) begin
                    pend_applied = c_pend_e;
                    if (c_e) status_next[7:6] = 2'd0; else status_next[5:4] = 2'd0;
                    status_next[2 + c_e] = 1'b1;
                end
            end

            CLASS_INTERNAL: begin
                if (compute_kind == KIND_VISIT) begin
                    if (compute_scan == SCAN_IDLE && !c_closed)
                        status_next[17] = 1'b0;
                    if (compute_scan == SCAN_LINGER && c_closed)
                        status_next[17] = 1'b0;
                end else if (compute_kind == KIND_EXPORT) begin
                    if (compute_export_frame == 2'd3)
                        status_next = 18'd0;
                end else begin
                    if (compute_check[0] && checkpoint_old)
                        status_next[10:8] = 3'd0;
                    if (compute_check[1]) begin
                        status_next[2] = 1'b1;
                        if (word_stall_e[35:34] != compute_epoch)
                            status_next[16] = 1'b1;
                    end
                    if (compute_check[2]) begin
                        status_next[3] = 1'b1;
                        if (word_stall_p[35:34] != compute_epoch)
                            status_next[16] = 1'b1;
                    end
                end
            end

            default: begin
            end
        endcase
    end


    reg        final_drop_pending, final_drop_stall_start, final_drop_stall_end, final_owner_cancel;
    reg        final_count_write;
    reg [1:0]  final_pend_applied;
    reg        final_probe_end;

    always @(posedge clk) begin
        if (phase == 4'd0) begin
            final_drop_pending <= drop_pending;
            final_drop_stall_start <= drop_stall_start;
            final_drop_stall_end <= drop_stall_end;
            final_owner_cancel <= owner_cancel;
            final_count_write <= count_write;
            final_pend_applied <= pend_applied;
            final_probe_end <= probe_end_now;
        end
    end

    // WORDS, CYCLES 1..3 OF THE WRITE FRAME
    wire ack_newer = !word_ack_e[34] || (at_or_after(compute_ack, word_ack_e[31:0]) && compute_ack != word_ack_e[31:0]);
    wire ack_equal = word_ack_e[34] && compute_ack == word_ack_e[31:0];
    reg [35:0] ack_word_next;

    always @(*) begin
        ack_word_next = word_ack_e;
        if (compute_ack_flag) begin
            if (ack_newer)
                ack_word_next = {1'b0, 1'b1, 2'b00, compute_ack};
            else if (ack_equal && compute_class == CLASS_PURE && word_ack_e[33:32] != 2'd3)
                ack_word_next[33:32] = word_ack_e[33:32] + 2'd1;
        end
    end

    // The words below are registered every cycle; they are complete from
    // cycle 3 and the write list takes them in cycle 4.
    wire [35:0] count_base = c_cnt_e ? word_cnt_e : 36'd0;
    wire [35:0] stt_base = c_cnt_e ? word_stt_e : 36'd0;
    reg  [35:0] count_next;
    reg  [35:0] stt_next;
    reg  [35:0] ack_word_held;
    reg         ack_changed;

    always @(posedge clk) begin
        count_next <= count_event(count_event(count_base, final_pend_applied),
                                  compute_class == CLASS_DATA ? outcome_event : 2'd0);
        stt_next <= stall_epoch_differs ? stt_base : stall_total(stt_base, stall_duration[33:8], 1'b1);
        ack_word_held <= ack_word_next;
        ack_changed <= ack_word_next != word_ack_e;
    end
    wire [35:0] stall_start_word = {compute_epoch, compute_time[33:0]};
    wire [35:0] probe_start_prs = {compute_port[1:0], compute_epoch, compute_end};
    wire [35:0] probe_start_prt = {compute_port[2], compute_time[34:0]};

    // Checkpoint stall words: elapsed time added, no stall counted
    // The low eight bits are below one unit of stall time
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [33:0] elapsed_a;
    reg  [33:0] elapsed_b;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        elapsed_a <= now[33:0] - word_stall_e[33:0];
        elapsed_b <= now[33:0] - word_stall_p[33:0];
    end
    wire [35:0] stt_a_base = compute_status[2] ? word_stt_e : 36'd0;
    wire [35:0] stt_b_base = compute_status[3] ? word_stt_p : 36'd0;
    reg  [35:0] stt_a_next;
    reg  [35:0] stt_b_next;

    always @(posedge clk) begin
        stt_a_next <= word_stall_e[35:34] != now[37:36] ? stt_a_base : stall_total(stt_a_base, elapsed_a[33:8], 1'b0);
        stt_b_next <= word_stall_p[35:34] != now[37:36] ? stt_b_base : stall_total(stt_b_base, elapsed_b[33:8], 1'b0);
    end
    wire [35:0] now_stall_word = {now[37:36], now[33:0]};

    reg [3:0]  list_valid;
    reg [4:0]  list_word [0:3];
    reg [35:0] list_data [0:3];
    integer    list_place;

    // List places of the optional writes. A pure ACK writes ACK_E first,
    // then a stall start, a stall end and a pending event in that order.
    // A checkpoint writes stall A, then stall B.
    wire [2:0] place_start = 3'd1;
    wire [2:0] place_end = 3'd1 + {2'd0, compute_items[1]};
    wire [2:0] place_pending = place_end + (compute_items[2] ? (c_cnt_e ? 3'd1 : 3'd2) : 3'd0);
    wire [2:0] place_check_b = compute_check[1] ? (compute_status[2] ? 3'd2 : 3'd3) : 3'd0;

    always @(*) begin
        list_valid = 4'd0;
        for (list_place = 0; list_place < 4; list_place = list_place + 1) begin
            list_word[list_place] = 5'd0;
            list_data[list_place] = 36'd0;
        end

        case (compute_class)
            CLASS_NEW: begin
                list_valid = 4'b0011;
                list_word[0] = endpoint_word(c_e, SEQ_OFFSET);
                list_data[0] = compute_new_seq;
                list_word[1] = endpoint_word(c_e, ACK_OFFSET);
                list_data[1] = compute_new_ack;
            end

            CLASS_FIRST: begin
                list_valid = 4'b1111;
                list_word[0] = endpoint_word(c_e, SEQ_OFFSET);
                list_data[0] = compute_new_seq;
                list_word[1] = endpoint_word(c_e, ACK_OFFSET);
                list_data[1] = compute_new_ack;
                list_word[2] = endpoint_word(c_e, INIT_OFFSET);
                list_data[2] = compute_new_init;
                list_word[3] = endpoint_word(c_e, OPT_OFFSET);
                list_data[3] = compute_new_option;
            end

            CLASS_DATA: begin
                list_valid[0] = 1'b1;
                list_word[0] = endpoint_word(c_e, SEQ_OFFSET);
                list_data[0] = seq_word_next;
                list_valid[1] = ack_changed;
                list_word[1] = endpoint_word(c_e, ACK_OFFSET);
                list_data[1] = ack_word_held;
                if (compute_group == GROUP_B && outcome_new) begin
                    list_valid[3:2] = 2'b11;
                    list_word[2] = PRS_WORD;
                    list_data[2] = probe_start_prs;
                    list_word[3] = PRT_WORD;
                    list_data[3] = probe_start_prt;
                end
                if (compute_group == GROUP_C && final_count_write) begin
                    list_valid[2] = 1'b1;
                    list_word[2] = endpoint_word(c_e, CNT_OFFSET);
                    list_data[2] = count_next;
                    if (!c_cnt_e) begin
                        list_valid[3] = 1'b1;
                        list_word[3] = endpoint_word(c_e, STT_OFFSET);
                        list_data[3] = 36'd0;
                    end
                end
            end

            CLASS_PURE: begin
                list_valid[0] = 1'b1;
                list_word[0] = endpoint_word(c_e, ACK_OFFSET);
                list_data[0] = ack_word_held;
                for (list_place = 1; list_place < 4; list_place = list_place + 1) begin
                    if (compute_items[1] && place_start == list_place[2:0]) begin
                        list_valid[list_place] = 1'b1;
                        list_word[list_place] = endpoint_word(c_e, STALL_OFFSET);
                        list_data[list_place] = stall_start_word;
                    end
                    if (compute_items[2] && place_end == list_place[2:0]) begin
                        list_valid[list_place] = 1'b1;
                        list_word[list_place] = endpoint_word(c_e, STT_OFFSET);
                        list_data[list_place] = stt_next;
                    end
                    if (compute_items[2] && !c_cnt_e && place_end + 3'd1 == list_place[2:0]) begin
                        list_valid[list_place] = 1'b1;
                        list_word[list_place] = endpoint_word(c_e, CNT_OFFSET);
                        list_data[list_place] = count_next;
                    end
                    if (compute_items[3] && place_pending == list_place[2:0]) begin
                        list_valid[list_place] = 1'b1;
                        list_word[list_place] = endpoint_word(c_e, CNT_OFFSET);
                        list_data[list_place] = count_next;
                    end
                    if (compute_items[3] && !c_cnt_e && place_pending + 3'd1 == list_place[2:0]) begin
                        list_valid[list_place] = 1'b1;
                        list_word[list_place] = endpoint_word(c_e, STT_OFFSET);
                        list_data[list_place] = 36'd0;
                    end
                end
            end

            CLASS_INTERNAL: begin
                if (compute_kind == KIND_CHECKPOINT) begin
                    if (compute_check[1]) begin
                        list_valid[1:0] = 2'b11;
                        list_word[0] = endpoint_word(1'b0, STT_OFFSET);
                        list_data[0] = stt_a_next;
                        list_word[1] = endpoint_word(1'b0, STALL_OFFSET);
                        list_data[1] = now_stall_word;
                        if (!compute_status[2]) begin
                            list_valid[2] = 1'b1;
                            list_word[2] = endpoint_word(1'b0, CNT_OFFSET);
                            list_data[2] = 36'd0;
                        end
                    end
                    for (list_place = 0; list_place < 4; list_place = list_place + 1) begin
                        if (compute_check[2] && place_check_b == list_place[2:0]) begin
                            list_valid[list_place] = 1'b1;
                            list_word[list_place] = endpoint_word(1'b1, STT_OFFSET);
                            list_data[list_place] = stt_b_next;
                        end
                        if (compute_check[2] && place_check_b + 3'd1 == list_place[2:0]) begin
                            list_valid[list_place] = 1'b1;
                            list_word[list_place] = endpoint_word(1'b1, STALL_OFFSET);
                            list_data[list_place] = now_stall_word;
                        end
                        if (compute_check[2] && !compute_status[3] && place_check_b + 3'd2 == list_place[2:0]) begin
                            list_valid[list_place] = 1'b1;
                            list_word[list_place] = endpoint_word(1'b1, CNT_OFFSET);
                            list_data[list_place] = 36'd0;
                        end
                    end
                end
            end

            default: begin
            end
        endcase
    end

    // PROBE SAMPLE, CYCLES 1..3 OF THE WRITE FRAME
    wire [34:0] sample = compute_time[34:0] - word_prt[34:0];
    wire [35:0] probe_start_time = compute_time - {1'b0, sample};
    wire [2:0]  probe_port = {word_prt[35], word_prs[35:34]};
    wire [37:0] probe_start = {word_prs[33:32], probe_start_time};

    reg  [37:0] loss_data_port;
    reg  [37:0] loss_ack_port;
    wire [2:0]  loss_port = phase == 4'd0 ? compute_port : probe_port;
    reg  [37:0] loss_selected;
    reg         later_ack;
    reg         later_data;
    reg  [34:0] sample_held;
    reg  [37:0] probe_start_held;
    reg         probe_epoch_differs;

    // The loss times come from port logic on both sides of the die, so the
    // bus is registered here before the port select. That makes each loss
    // time one cycle older where it is used.
    reg  [303:0] port_loss_held;

    always @(posedge clk) begin
        // The ack port's loss time is taken in cycle 0, the data port's in
        // cycle 1, and each is compared with the probe start a cycle later.
        port_loss_held <= port_loss_time;
        loss_selected <= port_loss_held[38 * loss_port +: 38];
        if (phase == 4'd1)
            loss_ack_port <= loss_selected;
        if (phase == 4'd2)
            loss_data_port <= loss_selected;
        later_ack <= later(loss_ack_port, probe_start_held);
        later_data <= later(loss_data_port, probe_start_held);
        sample_held <= sample;
        probe_start_held <= probe_start;
        probe_epoch_differs <= word_prs[33:32] != compute_epoch;
    end

    wire probe_loss = later_data || later_ack;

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
        end else if (compute_class == CLASS_UNTRACKED) begin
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

    // WRITE STAGE LISTS AND MESSAGES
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

    integer    copy_index;

    always @(posedge clk) begin
        if (phase == 4'd4) begin
            write_list_valid <= list_valid & {4{compute_valid && write_op_valid}};
            for (copy_index = 0; copy_index < 4; copy_index = copy_index + 1) begin
                write_list_word[copy_index] <= list_word[copy_index];
                write_list_data[copy_index] <= list_data[copy_index];
                message_kind[copy_index] <= entry_kind[copy_index];
                message_type[copy_index] <= entry_type[copy_index];
                message_value[copy_index] <= entry_value[copy_index];
                message_port[copy_index] <= entry_port[copy_index];
            end
            message_result <= entry_result & {4{compute_valid && write_op_valid}};
            message_trace <= entry_trace & {4{compute_valid && write_op_valid}};
            message_slot <= compute_slot;
            message_bucket <= compute_bucket;
            message_time <= compute_kind == KIND_PACKET ? compute_time : now[35:0];
            message_epoch <= compute_kind == KIND_PACKET ? compute_epoch : now[37:36];
        end else if (phase == 4'd9) begin
            write_list_valid <= 4'd0;
        end

        if (phase >= 4'd5 && phase <= 4'd8) begin
            message_result[phase[1:0] - 2'd1] <= 1'b0;
            message_trace[phase[1:0] - 2'd1] <= 1'b0;
        end
        if (reset) begin
            message_result <= 4'd0;
            message_trace <= 4'd0;
            write_list_valid <= 4'd0;
        end
    end

    // Messages leave in cycles 5..8, entry 0 first, and an export stall
    // record in cycle 0
    wire [1:0] message_index = phase[1:0] - 2'd1;
    wire       message_slot_phase = phase >= 4'd5 && phase <= 4'd8;
    reg        export_stall_trace;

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

    // INTERNAL WORK
    reg        export_waiting;
    reg [13:0] export_slot;
    reg [1:0]  export_reason;
    reg        export_running;          // frames 2 and 3 follow frame 1
    reg        check_waiting;
    reg [13:0] check_slot;
    reg [2:0]  check_items;
    reg [2:0]  packet_run;              // packet operations in a row
    reg        revisit;                 // a visit dropped from the issue stage
    reg [1:0]  revisit_scan;
    reg [13:0] revisit_slot;

    wire       visit_valid;
    wire [13:0] visit_slot;
    wire [1:0] visit_scan;
    reg        visit_taken;

    // A visit is offered while an export runs and issues behind its last
    // frame, since export frames go first. Visits issue back to back, and a
    // visit still in the issue stage when the one ahead queues an export
    // or checkpoint is dropped and visited again later.
    aging_scan scans (
        .clk(clk),
        .reset(reset),
        .now_time(now[32:0]),
        .cfg_idle_shift(cfg_idle_shift),
        .cfg_linger_shift(cfg_linger_shift),
        .force_export(force_export),
        .hold(export_waiting || check_waiting),
        .peek_request(peek_request),
        .peek_word(peek_word),
        .peek_grant(peek_grant),
        .peek_valid(peek_valid),
        .peek_data(peek_data),
        .visit_valid(visit_valid),
        .visit_slot(visit_slot),
        .visit_scan(visit_scan),
        .visit_taken(visit_taken),
        .revisit(revisit),
        .revisit_scan(revisit_scan),
        .revisit_slot(revisit_slot)
    );

    wire export_may_start = export_waiting && !export_running && export_credit && export_count == 5'd0;

    wire fetch_complete = fetch_valid && !fetch_reading;

    // An internal operation in compute that queues an export or checkpoint
    wire visit_exports = compute_kind == KIND_VISIT && c_in_use
                      && ((compute_scan == SCAN_IDLE && !c_closed && !compute_status[17])
                          || (compute_scan == SCAN_LINGER && c_closed && !compute_status[17])
                          || compute_scan == 2'd2);
    wire visit_checks = compute_kind == KIND_VISIT && c_in_use && compute_scan == SCAN_IDLE && !c_closed
                     && (compute_status[11] || compute_status[12] || c_probe >= 3'd3);
    wire internal_queues = compute_valid && compute_class == CLASS_INTERNAL
                        && (visit_exports || visit_checks
                            || (compute_kind == KIND_CHECKPOINT && compute_items_left != 3'd0));

    // ISSUE DECISION
    // A packet issues once its lookup is current and its slot is known by
    // cycle 7. Internal operations issue after their status read.
    wire issue_lookup_current = issue_lookup_done && issue_fresh;

    // The issue stage's own lookup ends in this cycle
    wire issue_lookup_ends = index_done && index_command == 2'd0 && lookup_for_issue;
    wire issue_lookup_missed = issue_lookup_ends && !index_found;

    // Decided in cycle 8 and valid in cycle 9, when the stages move. The
    // terms that decide what enters the issue stage at the boundary are
    // formed in cycle 8 as well, since their inputs do not change at the
    // end of cycle 8. Pending internal work is one cycle old there, which
    // only moves an internal operation by a frame.
    wire issue_go_next = phase == 4'd8 && issue_valid && issue_decided && issue_status_read
                      && !stopping && engine_ready && !reset;
    reg  issue_go_held;
    reg  issue_free;                    // at the boundary
    reg  export_continues;              // at the boundary
    reg  internal_blocks;               // internal work waits behind four packets

    always @(posedge clk) begin
        issue_go_held <= issue_go_next;
        issue_free <= issue_go_next || !issue_valid;
        export_continues <= issue_go_next && issue_kind == KIND_EXPORT && issue_export_frame != 2'd3;
        internal_blocks <= (check_waiting || export_may_start || visit_valid) && packet_run >= 3'd4;
    end

    assign issue_go = issue_go_held;

    wire packet_enters = issue_free && !export_continues && !stopping && fetch_complete && !internal_blocks;

`ifndef SYNTHESIS
    reg internal_pending;

    always @(posedge clk) begin
        internal_pending <= check_waiting || export_may_start || visit_valid;
        if (!reset && boundary && (issue_free !== (issue_go || !issue_valid)
                || export_continues !== (issue_go && issue_kind == KIND_EXPORT && issue_export_frame != 2'd3)
                || internal_blocks !== (internal_pending && packet_run >= 3'd4))) begin
            $display("%m: boundary terms formed in cycle 8 are stale at %0t", $time);
            $fatal(1);
        end
    end
`endif

    // Slot compare at issue, against the operations that will be one and
    // two frames ahead
    wire read_has_slot = read_kind != KIND_PACKET || !read_untracked;
    wire near_at_issue = read_op_valid && !read_cancel && read_has_slot && read_slot == issue_slot;
    wire far_at_issue = write_op_valid && write_has_slot && write_slot == issue_slot;

    // INDEX COMMANDS
    // The four commands exclude one another by their terms, a lookup for
    // the issue stage before its insert, so no priority chain is needed.
    reg insert_phase;                   // cycles 0..6
    reg delete_phase;                   // cycles 3..9

    always @(posedge clk) begin
        insert_phase <= reset || next_phase <= 4'd6;
        delete_phase <= !reset && next_phase >= 4'd3;
    end

    wire command_free = index_idle && !index_command_valid;
    wire command_allowed = command_free && engine_ready;
    wire issue_packet_open = issue_valid && issue_kind == KIND_PACKET && !issue_decided;
    wire issue_delete_open = issue_valid && issue_kind == KIND_EXPORT && issue_export_frame == 2'd3
                          && !issue_delete_sent;
    wire want_lookup = issue_packet_open && !issue_lookup_sent && !issue_lookup_current;
    wire want_insert = issue_packet_open && slot_available && insert_phase
                    && ((issue_lookup_current && !issue_found) || issue_lookup_missed);
    wire fire_lookup = command_allowed && want_lookup;
    wire fire_insert = command_allowed && want_insert && !want_lookup;
    wire fire_delete = command_allowed && issue_delete_open && delete_phase;
    wire fire_fetch_lookup = command_allowed && fetch_has_key && !fetch_lookup_sent && !boundary
                          && !issue_packet_open && !issue_delete_open;

    // The index takes a direct insert only behind a lookup of the same key,
    // and the compare with the key it holds is made here as the command is
    // loaded.
    wire [21:0] command_key = issue_packet_open ? {issue_words[8][12:0], issue_words[8][21:13]}
                            : issue_delete_open ? {delete_bucket, delete_fingerprint}
                            : {fetch_bucket, fetch_fingerprint};

    integer word_index;

    always @(posedge clk) begin
        slot_take <= 1'b0;
        slot_release <= 1'b0;
        status_write <= 1'b0;
        visit_taken <= 1'b0;
        revisit <= 1'b0;
        fifo_pop <= 8'd0;
        export_push <= 1'b0;

        // FETCH
        fetch_late <= 1'b0;
        if (fetch_late)
            issue_words[7] <= fetch_arriving_data;
        if (fetch_reading) begin
            fetch_step <= fetch_step + 4'd1;
            if (fetch_step == 4'd8)
                fetch_reading <= 1'b0;
        end

        // LOOKUPS
        // The issue stage's index command goes first, then a lookup for the
        // descriptor being fetched. No fetch lookup starts at a boundary,
        // where the descriptor may move to the issue stage and the result
        // would land on the next fetch.
        if (index_done) begin
            if (index_command == 2'd0) begin
                if (lookup_for_issue) begin
                    issue_lookup_done <= 1'b1;
                    issue_found <= index_found;
                    issue_found_slot <= index_found_slot;
                    issue_fresh <= 1'b1;
                end else begin
                    fetch_lookup_done <= 1'b1;
                    fetch_found <= index_found;
                    fetch_found_slot <= index_found_slot;
                    fetch_fresh <= 1'b1;
                end
            end else begin
                issue_fresh <= 1'b0;
                fetch_fresh <= 1'b0;
                if (index_command == 2'd1) begin
                    issue_inserting <= 1'b0;
                    if (!index_found) begin
                        slot_release <= 1'b1;
                        slot_released <= index_slot;
                        issue_untracked <= 1'b1;
                        issue_new <= 1'b0;
                    end
                end
            end
        end

        // A command may follow in the cycle of the last one's result. Its
        // own result and the stage it belongs to are only read later. The
        // command fields load in every free cycle, because they are read
        // only with done.
        if (command_free) begin
            index_command <= issue_packet_open ? (want_lookup ? 2'd0 : 2'd1) : issue_delete_open ? 2'd2 : 2'd0;
            index_bucket <= command_key[21:9];
            index_fingerprint <= command_key[8:0];
            index_same_key <= command_key == index_key;
            index_slot <= issue_packet_open ? slot_offered : issue_slot;
        end
        index_command_valid <= fire_lookup || fire_insert || fire_delete || fire_fetch_lookup;

        if (fire_lookup) begin
            lookup_for_issue <= 1'b1;
            issue_lookup_sent <= 1'b1;
            issue_lookup_done <= 1'b0;
        end

        // New flow: the slot is taken now and inserted behind it. The slot
        // of an undecided packet is not used, so it follows the offer
        // without waiting for the index to be free.
        if (want_insert && !want_lookup)
            issue_slot <= slot_offered;
        if (fire_insert) begin
            slot_take <= 1'b1;
            issue_new <= 1'b1;
            issue_inserting <= stash_used == 4'd8;
            issue_decided <= 1'b1;
        end

        if (fire_delete) begin
            issue_delete_sent <= 1'b1;
            slot_release <= 1'b1;
            slot_released <= issue_slot;
        end

        if (fire_fetch_lookup) begin
            lookup_for_issue <= 1'b0;
            fetch_lookup_sent <= 1'b1;
        end
        if (index_done && index_command == 2'd0)
            if (lookup_for_issue)
                issue_lookup_sent <= 1'b0;

        // ISSUE DECISIONS
        if (issue_valid && issue_kind == KIND_PACKET && !issue_decided && issue_lookup_ends && index_found) begin
            issue_slot <= index_found_slot;
            issue_decided <= 1'b1;
        end
        if (issue_valid && issue_kind == KIND_PACKET && !issue_decided && issue_lookup_current) begin
            if (issue_found) begin
                issue_slot <= issue_found_slot;
                issue_decided <= 1'b1;
            end else if (slots_used == 15'd16384) begin
                issue_untracked <= 1'b1;
                issue_decided <= 1'b1;
            end
        end

        // Status of the slot is read in cycle 7 of the frame before issue
        // and arrives in cycle 0 of the read frame
        if (phase == 4'd7) begin
            status_read_slot <= issue_slot;
            issue_status_read <= issue_valid && (issue_decided || issue_kind != KIND_PACKET) && !issue_inserting;
        end

        // STATUS WRITE, CYCLE 9 OF THE WRITE FRAME
        if (phase == 4'd9 && write_op_valid && write_has_slot && write_status_write) begin
            status_write <= 1'b1;
            status_write_slot <= write_slot;
            status_write_value <= write_status_final;
        end

        // READ STAGE, CYCLES 0..4
        if (phase == 4'd0) begin
            read_class <= class_now;
            read_cancel <= 1'b0;
        end
        if (phase == 4'd1) begin
            read_status <= status_view;
            read_group <= plan_group;
            read_pure_items <= plan_items;
            read_check_items <= plan_check;
            read_left_items <= plan_left;
            plan_read_held <= plan_read[3:1];
            plan_zero_held <= plan_zero;
            for (word_index = 0; word_index < 3; word_index = word_index + 1) begin
                plan_word_held[word_index] <= plan_word[word_index + 1];
                plan_role_held[word_index] <= plan_role[word_index + 1];
            end

            // Export: a packet made the flow active since the visit
            if (read_op_valid && read_kind == KIND_EXPORT && read_export_frame == 2'd1) begin
                export_cnt_b <= status_view[3];
                export_read <= {status_view[1], status_view[1], status_view[1], status_view[2], status_view[2], status_view[0]};
                if (status_view[17] && read_reason != 2'd2) begin
                    read_export_drop <= 1'b1;
                    export_running <= 1'b0;
                    export_waiting <= 1'b0;
                    if (issue_kind == KIND_EXPORT)
                        issue_valid <= 1'b0;
                end else begin
                    export_push <= 1'b1;
                    export_push_entry <= {1'b1, 1'b0, 5'd31, 1'b0, read_reason, ENGINE[0] ? 1'b1 : 1'b0, read_slot, status_view};
                end
            end
            if (read_op_valid && read_kind == KIND_EXPORT && read_export_frame == 2'd2)
                export_read <= {export_read[5:2], export_cnt_b, export_cnt_b};
        end

        // Returning export words in bus order
        if (export_returned && !read_export_drop) begin
            export_push <= 1'b1;
            export_push_entry <= {1'b0, returned_index == 5'd17, returned_index, returned_word};
        end

        // TAG CHECK AND POP, CYCLE 7
        // A packet passes (and pops its head) or is rejected (and marks the
        // slot for its FIFO), decided in cycle 6 and done in cycle 7.
        if (reject) begin
            read_cancel <= 1'b1;
            in_flight_done[compute_fifo] <= 1'b1;
            case (mark_free)
                2'd0: mark_first[compute_fifo] <= compute_slot;
                2'd1: mark_second[compute_fifo] <= compute_slot;
                2'd2: mark_third[compute_fifo] <= compute_slot;
                default: mark_fourth[compute_fifo] <= compute_slot;
            endcase
            mark_valid[compute_fifo][mark_free] <= 1'b1;
        end
        if (accept) begin
            fifo_pop[compute_fifo] <= 1'b1;
            in_flight_done[compute_fifo] <= 1'b1;
            mark_valid[compute_fifo] <= 4'd0;
        end

        // VISIT OUTCOME, CYCLE 5 OF THE READ FRAME
        if (phase == 4'd5 && internal_queues && issue_valid && issue_kind == KIND_VISIT) begin
            issue_valid <= 1'b0;
            revisit <= 1'b1;
            revisit_scan <= issue_scan;
            revisit_slot <= issue_slot;
        end
        if (phase == 4'd5 && compute_valid && compute_class == CLASS_INTERNAL) begin
            if (visit_exports) begin
                export_waiting <= 1'b1;
                export_slot <= compute_slot;
                export_reason <= compute_scan == 2'd2 ? 2'd2 : compute_scan == SCAN_LINGER ? 2'd1 : 2'd0;
            end else if (visit_checks) begin
                check_waiting <= 1'b1;
                check_slot <= compute_slot;
                check_items <= 3'b111;
            end
            if (compute_kind == KIND_CHECKPOINT && compute_items_left != 3'd0) begin
                check_waiting <= 1'b1;
                check_slot <= compute_slot;
                check_items <= compute_items_left;
            end
        end

        // FRAME BOUNDARY
        if (boundary) begin
            // Operation two ahead leaves, its writes stay visible one more frame
            last_list_valid <= write_op_valid ? write_list_valid : 4'd0;
            for (word_index = 0; word_index < 4; word_index = word_index + 1) begin
                last_list_word[word_index] <= write_list_word[word_index];
                last_list_data[word_index] <= write_list_data[word_index];
            end
            last_status_final <= write_status_final;

            // Read stage to write stage
            write_op_valid <= read_op_valid && !read_cancel && !read_export_drop;
            write_slot <= read_slot;
            write_has_slot <= read_has_slot;
            write_status_write <= read_op_valid && read_has_slot && !read_cancel
                               && !(read_kind == KIND_EXPORT && read_export_frame != 2'd3);

            // Issue stage to read stage
            read_op_valid <= issue_go;
            read_kind <= issue_kind;
            read_fifo <= issue_fifo;
            for (word_index = 0; word_index < 9; word_index = word_index + 1)
                read_words[word_index] <= issue_words[word_index];
            read_new <= issue_new;
            read_untracked <= issue_untracked;
            read_slot <= issue_slot;
            read_near <= near_at_issue;
            d_data_packet <= (issue_words[5][35:24] != 12'd0 || issue_words[5][17] || issue_words[5][16])
                             && !issue_words[5][18];
            d_window_zero <= issue_words[5][15:0] == 16'd0;
            read_far <= far_at_issue;
            read_scan <= issue_scan;
            read_export_frame <= issue_export_frame;
            read_reason <= issue_reason;
            read_items <= issue_items;
            read_export_drop <= 1'b0;

            // Next into the issue stage
            in_flight <= in_flight & ~in_flight_done;
            in_flight_done <= 8'd0;
            if (issue_free) begin
                issue_valid <= 1'b0;
                issue_lookup_sent <= 1'b0;
                issue_lookup_done <= 1'b0;
                issue_decided <= 1'b0;
                issue_new <= 1'b0;
                issue_untracked <= 1'b0;
                issue_inserting <= 1'b0;
                issue_delete_sent <= 1'b0;
                issue_status_read <= 1'b0;

                if (export_continues) begin
                    issue_valid <= 1'b1;
                    issue_kind <= KIND_EXPORT;
                    issue_export_frame <= issue_export_frame + 2'd1;
                    issue_decided <= 1'b1;
                end else if (packet_enters) begin
                    issue_valid <= 1'b1;
                    issue_kind <= KIND_PACKET;
                    issue_fifo <= fetch_fifo;
                    // W6 and W7 are read last. When the fetch began at the
                    // boundary before, W6 arrives on this very edge and W7
                    // on the next, and both are taken from the FIFO. Other
                    // words come from the fetch registers, because a fetch
                    // can wait a frame or more behind a busy issue stage.
                    for (word_index = 0; word_index < 9; word_index = word_index + 1)
                        issue_words[word_index] <= fetch_words[word_index];
                    if (fetch_arriving)
                        issue_words[6] <= fetch_arriving_data;
                    fetch_late <= fetch_asked;
                    issue_lookup_done <= fetch_lookup_done || (index_done && index_command == 2'd0 && !lookup_for_issue);
                    issue_found <= index_done && !lookup_for_issue ? index_found : fetch_found;
                    issue_found_slot <= index_done && !lookup_for_issue ? index_found_slot : fetch_found_slot;
                    issue_lookup_sent <= fetch_lookup_sent && !fetch_lookup_done
                                      && !(index_done && index_command == 2'd0 && !lookup_for_issue);
                    issue_fresh <= (fetch_fresh && !(index_done && index_command != 2'd0))
                                || (index_done && index_command == 2'd0 && !lookup_for_issue);
                    if (fetch_lookup_sent && !fetch_lookup_done)
                        lookup_for_issue <= 1'b1;
                    fetch_valid <= 1'b0;
                    packet_run <= packet_run == 3'd4 ? 3'd4 : packet_run + 3'd1;
                end else if (!stopping && check_waiting) begin
                    issue_valid <= 1'b1;
                    issue_kind <= KIND_CHECKPOINT;
                    issue_slot <= check_slot;
                    issue_items <= check_items;
                    issue_decided <= 1'b1;
                    check_waiting <= 1'b0;
                    packet_run <= 3'd0;
                end else if (!stopping && export_may_start) begin
                    issue_valid <= 1'b1;
                    issue_kind <= KIND_EXPORT;
                    issue_slot <= export_slot;
                    issue_reason <= export_reason;
                    issue_export_frame <= 2'd1;
                    issue_decided <= 1'b1;
                    export_running <= 1'b1;
                    export_waiting <= 1'b0;
                    packet_run <= 3'd0;
                end else if (!stopping && visit_valid) begin
                    issue_valid <= 1'b1;
                    issue_kind <= KIND_VISIT;
                    issue_slot <= visit_slot;
                    issue_scan <= visit_scan;
                    issue_decided <= 1'b1;
                    visit_taken <= 1'b1;
                    packet_run <= 3'd0;
                end
                if (issue_go && issue_kind == KIND_EXPORT && issue_export_frame == 2'd3)
                    export_running <= 1'b0;
            end

            // Next fetch
            if (!stopping && engine_ready && choice_valid && !select_too_young && (!fetch_valid || packet_enters)) begin
                fetch_valid <= 1'b1;
                fetch_reading <= 1'b1;
                fetch_step <= 4'd0;
                fetch_fifo <= choice;
                fetch_lookup_sent <= 1'b0;
                fetch_lookup_done <= 1'b0;
                fetch_fresh <= 1'b0;
                in_flight[choice] <= 1'b1;
                in_flight_done[choice] <= 1'b0;
            end
        end

        // Marks lose their meaning when an entry is deleted
        if (index_done && index_command == 2'd2)
            for (word_index = 0; word_index < 8; word_index = word_index + 1)
                mark_valid[word_index] <= 4'd0;

        if (reset) begin
            in_flight <= 8'd0;
            in_flight_done <= 8'd0;
            fetch_valid <= 1'b0;
            fetch_reading <= 1'b0;
            fetch_late <= 1'b0;
            fetch_lookup_sent <= 1'b0;
            fetch_lookup_done <= 1'b0;
            issue_valid <= 1'b0;
            issue_lookup_sent <= 1'b0;
            issue_lookup_done <= 1'b0;
            issue_decided <= 1'b0;
            issue_inserting <= 1'b0;
            issue_status_read <= 1'b0;
            read_op_valid <= 1'b0;
            read_cancel <= 1'b0;
            read_export_drop <= 1'b0;
            write_op_valid <= 1'b0;
            write_status_write <= 1'b0;
            last_list_valid <= 4'd0;
            issue_fresh <= 1'b0;
            fetch_fresh <= 1'b0;
            export_waiting <= 1'b0;
            export_running <= 1'b0;
            check_waiting <= 1'b0;
            packet_run <= 3'd0;
            export_push <= 1'b0;
            lookup_for_issue <= 1'b0;
            for (word_index = 0; word_index < 8; word_index = word_index + 1)
                mark_valid[word_index] <= 4'd0;
        end
    end

    // Status and seen bits ahead of the next operation
    always @(posedge clk) begin
        if (phase == 4'd0 && compute_valid)
            write_status_final <= status_next;
        if (phase == 4'd1)
            write_seen_after <= class_now == CLASS_NEW ? (e_side ? 2'b10 : 2'b01)
                              : class_now == CLASS_FIRST ? seen_view | (e_side ? 2'b10 : 2'b01) : seen_view;
    end

    // EXPORT STALL TRACE
    // One record when an export starts to wait for credit, and none more
    // until the record FIFO has drained, so a long backlog writes one record
    reg export_stall_open;
    reg export_stall_reported;

    always @(posedge clk) begin
        export_stall_trace <= boundary && export_waiting && !export_running && !export_credit
                              && !export_stall_open && !export_stall_reported && !reset;
        if (reset || !export_waiting)
            export_stall_open <= 1'b0;
        else if (boundary && !export_running && !export_credit)
            export_stall_open <= 1'b1;
        if (reset || export_drained)
            export_stall_reported <= 1'b0;
        else if (export_stall_trace)
            export_stall_reported <= 1'b1;
    end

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
            if (boundary && issue_go && issue_kind == KIND_EXPORT && issue_export_frame == 2'd1)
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

        // Tracking agrees with the controller
        if (!reset && (track_valid[5] && !track_zero[5]) != read_valid) begin
            $display("%m: read tracking lost step with the SRAM controller at %0t", $time);
            $fatal(1);
        end
    end
    /* verilator lint_on BLKSEQ */
`endif

endmodule

`default_nettype wire
