// Port and engine counters on eng_clk, their snapshot, and flush and drop trace records.
`default_nettype none

module port_counters #(
    parameter COUNT_WIDTH = 8
) (
    input  wire          clk,                // eng_clk
    input  wire          power_on_reset,
    input  wire [37:0]   now,

    // RECEIVE COUNTER VISITS
    output wire [3:0]    visit_counter,      // to every port
    input  wire [8*COUNT_WIDTH-1:0] visit_live,     // port p at [COUNT_WIDTH*p +: COUNT_WIDTH]
    input  wire [8*COUNT_WIDTH-1:0] visit_captured,

    // LIVE COUNTERS
    input  wire [7:0]    port_enabled,
    input  wire [15:0]   flush_done,         // FIFO of port p and engine e at 2p+e
    input  wire [95:0]   flush_count,
    input  wire [447:0]  engine_counts,      // engine g counter i at [224g+32i +: 32], i = 0..6

    // SNAPSHOT AND READ
    input  wire          snapshot_strobe,
    input  wire          read_request,
    input  wire [9:0]    read_address,
    output reg           read_valid,
    output reg  [31:0]   read_data,

    // DROP RUNS
    input  wire [7:0]    drop_valid,         // held until taken
    input  wire [15:0]   drop_detail,        // port p {time not valid, engine} at [2p +: 2]
    output wire [7:0]    drop_taken,

    // FLUSH AND DROP RECORDS
    input  wire          trace_reset,        // eng_reset, no record or read answer is taken while high
    output reg           trace_valid,
    output reg  [3:0]    trace_type,
    output reg  [21:0]   trace_detail
);

    localparam [3:0] TRACE_FLUSH = 4'd3;
    localparam [3:0] TRACE_DROP = 4'd4;

    // FLUSH LANDING
    // The FIFOs and crossings sit beside their ports across the die, so
    // their flush reports and enables land in plain registers first.
    reg [15:0] flush_done_late;
    reg [95:0] flush_count_late;
    reg [7:0]  enabled_late;

    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset) begin
            flush_done_late <= 16'd0;
            flush_count_late <= 96'd0;
            enabled_late <= 8'd0;
        end else begin
            flush_done_late <= flush_done;
            flush_count_late <= flush_count;
            enabled_late <= port_enabled;
        end
    end

    // FLUSHED COUNTS
    // Power-on reset only, like the receive counters beside them.
    reg [31:0] flushed [0:7];

    genvar q;
    generate
        for (q = 0; q < 8; q = q + 1) begin : port
            always @(posedge clk or posedge power_on_reset) begin
                if (power_on_reset)
                    flushed[q] <= 32'd0;
                else
                    flushed[q] <= flushed[q]
                        + (flush_done_late[2*q] ? {26'd0, flush_count_late[12*q +: 6]} : 32'd0)
                        + (flush_done_late[2*q+1] ? {26'd0, flush_count_late[12*q+6 +: 6]} : 32'd0);
            end
        end
    endgenerate

    // RECEIVE COUNTER VISITS
    // The 72 receive counters are visited in turn, one per cycle, counter
    // index in the upper bits and port in the lower. A visit reads the
    // counter's 32-bit total, whose low bits are those of its last visit,
    // and adds the steps since then modulo 2^COUNT_WIDTH. A counter steps
    // at most once per rx_clk cycle, so a visit every 72 eng_clk cycles
    // sees at most 98 steps.
    reg  [3:0] visit_index;
    reg  [2:0] visit_port;
    reg  [3:0] lead_index;               // the visit of the next cycle
    reg  [2:0] lead_port;

    // The index leaves one cycle ahead of its visit, because every port
    // registers it once more before it decodes it.
    assign visit_counter = lead_index;

    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset) begin
            lead_index <= 4'd0;
            lead_port <= 3'd1;
            visit_index <= 4'd0;
            visit_port <= 3'd0;
        end else begin
            lead_port <= lead_port + 3'd1;
            if (lead_port == 3'd7)
                lead_index <= lead_index == 4'd8 ? 4'd0 : lead_index + 4'd1;
            visit_index <= lead_index;
            visit_port <= lead_port;
        end
    end

    // The port registers its Gray values at stage 2 and they land here
    // unchanged at stage 3, because the route crosses the die. Stage 4
    // converts the visited port's values to binary beside the total, read
    // at stage 1. Stage 5 forms the differences and stage 6 the sums, which
    // are written on the next edge, long before the next visit of the same
    // counter.
    reg  [6:0]  address_stage [1:6];
    reg  [6:1]  valid_stage;
    reg  [6:1]  clear_stage;             // first round after power-on
    reg  [6:2]  pass_stage;              // visit belongs to the snapshot pass
    reg  [6:0]  clear_left;

    reg  [COUNT_WIDTH-1:0] live_gray [0:7];
    reg  [COUNT_WIDTH-1:0] captured_gray [0:7];
    reg  [7:0]             port_hot;     // visited port at stage 3
    reg  [COUNT_WIDTH-1:0] live_pick;
    reg  [COUNT_WIDTH-1:0] captured_pick;
    reg  [COUNT_WIDTH-1:0] live_value;
    reg  [COUNT_WIDTH-1:0] captured_value;
    reg  [31:0]            total_value;
    reg  [COUNT_WIDTH-1:0] live_step;
    reg  [COUNT_WIDTH-1:0] captured_step;
    reg  [31:0]            total_base;
    reg  [31:0]            total_next;
    reg  [31:0]            snapshot_next;
    wire [31:0]            total_read;

    integer s;

    // SNAPSHOT PASS
    // Each port captures its counts on the strobe edge, and the pass is
    // the 72 visits whose port values are registered on the 72 edges after
    // it. Such a visit reads the total of the visit before the strobe and
    // adds the steps up to the captured value.
    reg        strobe_late;
    reg  [6:0] pass_left;
    wire       pass_now = strobe_late || pass_left != 7'd0;

    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset) begin
            strobe_late <= 1'b0;
            pass_left <= 7'd0;
            clear_left <= 7'd72;
            valid_stage <= 6'd0;
            clear_stage <= 6'd0;
            pass_stage <= 5'd0;
            for (s = 1; s <= 6; s = s + 1)
                address_stage[s] <= 7'd0;
        end else begin
            strobe_late <= snapshot_strobe;
            if (strobe_late)
                pass_left <= 7'd71;
            else if (pass_left != 7'd0)
                pass_left <= pass_left - 7'd1;

            if (clear_left != 7'd0)
                clear_left <= clear_left - 7'd1;

            valid_stage <= {valid_stage[5:1], 1'b1};
            clear_stage <= {clear_stage[5:1], clear_left != 7'd0};
            pass_stage <= {pass_stage[5:2], pass_now};
            address_stage[1] <= {visit_index, visit_port};
            for (s = 2; s <= 6; s = s + 1)
                address_stage[s] <= address_stage[s-1];
        end
    end

    // VISIT ARITHMETIC
    integer v;

    always @(*) begin
        live_pick = {COUNT_WIDTH{1'b0}};
        captured_pick = {COUNT_WIDTH{1'b0}};
        for (v = 0; v < 8; v = v + 1) begin
            live_pick = live_pick | (live_gray[v] & {COUNT_WIDTH{port_hot[v]}});
            captured_pick = captured_pick | (captured_gray[v] & {COUNT_WIDTH{port_hot[v]}});
        end
    end

    integer w;

    always @(posedge clk) begin
        for (w = 0; w < 8; w = w + 1) begin
            live_gray[w] <= visit_live[COUNT_WIDTH*w +: COUNT_WIDTH];
            captured_gray[w] <= visit_captured[COUNT_WIDTH*w +: COUNT_WIDTH];
            port_hot[w] <= address_stage[2][2:0] == w[2:0];
        end

        live_value <= gray_to_binary(live_pick);
        captured_value <= gray_to_binary(captured_pick);
        total_value <= total_read;

        // The first round after power-on starts every total from zero
        total_base <= clear_stage[4] ? 32'd0 : total_value;
        live_step <= live_value - (clear_stage[4] ? {COUNT_WIDTH{1'b0}} : total_value[COUNT_WIDTH-1:0]);
        captured_step <= captured_value - (clear_stage[4] ? {COUNT_WIDTH{1'b0}} : total_value[COUNT_WIDTH-1:0]);

        total_next <= total_base + {{32-COUNT_WIDTH{1'b0}}, live_step};
        snapshot_next <= pass_stage[5] ? total_base + {{32-COUNT_WIDTH{1'b0}}, captured_step} : 32'd0;
    end

    function [COUNT_WIDTH-1:0] gray_to_binary;
        input [COUNT_WIDTH-1:0] gray;
        integer b;
        begin
            gray_to_binary[COUNT_WIDTH-1] = gray[COUNT_WIDTH-1];
            for (b = COUNT_WIDTH - 2; b >= 0; b = b - 1)
                gray_to_binary[b] = gray_to_binary[b+1] ^ gray[b];
        end
    endfunction

    // TOTALS AND SNAPSHOT MEMORIES
    block_ram #(
        .WIDTH(32),
        .ADDRESS_WIDTH(7)
    ) totals (
        .write_clock(clk),
        .write_enable(valid_stage[6]),
        .write_address(address_stage[6]),
        .write_data(total_next),
        .read_clock(clk),
        .read_address(address_stage[1]),
        .read_data(total_read),
        .read_used(valid_stage[3] && !clear_stage[3]));

    // The first round after power-on also clears the snapshot. The row of
    // the last request is read again in every cycle, so the pass writes
    // meet it, and only the read that a request takes is used.
    wire [31:0] snapshot_read;
    reg  [6:0]  read_row;
    reg  [3:0]  read_stage;
    reg         from_memory;

    block_ram #(
        .WIDTH(32),
        .ADDRESS_WIDTH(7)
    ) snapshots (
        .write_clock(clk),
        .write_enable(valid_stage[6] && (pass_stage[6] || clear_stage[6])),
        .write_address(address_stage[6]),
        .write_data(snapshot_next),
        .read_clock(clk),
        .read_address(read_row),
        .read_data(snapshot_read),
        .read_used(read_stage[2] && from_memory));

    // A read waits while the pass or the first round may still write
    wire busy = snapshot_strobe || pass_now || pass_stage != 5'd0 || clear_left != 7'd0
                || clear_stage != 6'd0;

    // SNAPSHOT REGISTERS
    reg [31:0] snap_count;
    reg [37:0] snap_time;
    reg [31:0] flushed_snapshot [0:7];

    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset) begin
            snap_count <= 32'd0;
            snap_time <= 38'd0;
        end else if (snapshot_strobe) begin
            snap_count <= snap_count + 32'd1;
            snap_time <= now;
        end
    end

    integer f;

    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset) begin
            for (f = 0; f < 8; f = f + 1)
                flushed_snapshot[f] <= 32'd0;
        end else if (snapshot_strobe) begin
            for (f = 0; f < 8; f = f + 1)
                flushed_snapshot[f] <= flushed[f];
        end
    end

    generate
        for (q = 0; q < 2; q = q + 1) begin : engine
            reg [31:0] counter [0:6];
            integer c;

            always @(posedge clk or posedge power_on_reset) begin
                if (power_on_reset) begin
                    for (c = 0; c < 7; c = c + 1)
                        counter[c] <= 32'd0;
                end else if (snapshot_strobe) begin
                    for (c = 0; c < 7; c = c + 1)
                        counter[c] <= engine_counts[224*q + 32*c +: 32];
                end
            end
        end
    endgenerate

    // READ
    // A request taken while busy waits for the pass to end, and answers
    // at most 82 cycles after a request in the strobe cycle. An idle
    // request answers five cycles later. Receive counters come from the
    // snapshot memory, every other word from registers.
    localparam OTHERS = 25;              // engine 0 counters 0..6, engine 1, info 0..2, flushed 0..7

    reg        waiting;
    reg  [9:0] waiting_address;
    wire [9:0] held_address = waiting ? waiting_address : read_address;
    wire       start = (read_request || waiting) && !busy;

    wire [3:0] address_index = held_address[3:0];
    wire [2:0] address_port = {!held_address[6], held_address[5:4]};
    wire       in_ports = held_address >= 10'h040 && held_address <= 10'h0bf;
    wire       address_receive = in_ports && address_index < 4'd9;
    wire       address_flushed = in_ports && address_index == 4'd9;
    wire       address_info = held_address >= 10'h030 && held_address <= 10'h032;
    wire       address_engine = held_address[9:5] == 5'b10000 && address_index < 4'd7;

    reg  [OTHERS-1:0] other_hot;
    reg  [31:0]       other_next;
    reg  [31:0]       other_value;
    reg  [31:0]       other_late;
    reg  [31:0]       memory_value;
    wire [32*OTHERS-1:0] others;         // other source s at [32s +: 32]

    integer n;
    integer i;

    genvar o;
    generate
        for (o = 0; o < 7; o = o + 1) begin : other
            assign others[32*o +: 32] = engine[0].counter[o];
            assign others[32*(7+o) +: 32] = engine[1].counter[o];
        end
        for (o = 0; o < 8; o = o + 1) begin : flushed_other
            assign others[32*(17+o) +: 32] = flushed_snapshot[o];
        end
    endgenerate

    assign others[32*14 +: 96] = {26'd0, snap_time[37:36], snap_time[35:32], snap_time[31:0], snap_count};

    always @(*) begin
        other_next = 32'd0;
        for (i = 0; i < OTHERS; i = i + 1)
            if (other_hot[i])
                other_next = other_next | others[32*i +: 32];
    end

    always @(posedge clk) begin
        other_value <= other_next;
        other_late <= other_value;
        memory_value <= snapshot_read;
    end

    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset) begin
            waiting <= 1'b0;
            waiting_address <= 10'd0;
            read_stage <= 4'd0;
            read_row <= 7'd0;
            from_memory <= 1'b0;
            other_hot <= {OTHERS{1'b0}};
            read_valid <= 1'b0;
            read_data <= 32'd0;
        end else if (trace_reset) begin
            // The bridge is in reset and takes no answer, and a late one
            // would answer its next read
            waiting <= 1'b0;
            read_stage <= 4'd0;
            read_valid <= 1'b0;
        end else begin
            if (read_request && busy) begin
                waiting <= 1'b1;
                waiting_address <= read_address;
            end else if (start) begin
                waiting <= 1'b0;
            end

            read_stage <= {read_stage[2:0], start};
            read_valid <= read_stage[3];

            // An address that names no counter reads zero, with no select set
            if (start) begin
                read_row <= {address_index, address_port};
                from_memory <= address_receive;
                for (n = 0; n < 7; n = n + 1) begin
                    other_hot[n] <= address_engine && !held_address[4] && address_index == n[3:0];
                    other_hot[7+n] <= address_engine && held_address[4] && address_index == n[3:0];
                end
                for (n = 0; n < 3; n = n + 1)
                    other_hot[14+n] <= address_info && address_index == n[3:0];
                for (n = 0; n < 8; n = n + 1)
                    other_hot[17+n] <= address_flushed && address_port == n[2:0];
            end

            if (read_stage[3])
                read_data <= from_memory ? memory_value : other_late;
        end
    end

    // FLUSH RECORDS
    // The first flushes of the port's two FIFOs after a disable write one
    // record together, even when they discard nothing. Any other flush that
    // discards a descriptor writes a record of its own, and discards that
    // arrive while a record of the port waits are added to it, so each
    // discarded descriptor is in one record.
    reg  [7:0] enabled_last;
    reg  [1:0] armed [0:7];              // first flush of each FIFO still due
    reg  [7:0] pending;                  // a record is being collected or waits
    reg  [5:0] discarded [0:7];
    wire [7:0] ready;
    wire [7:0] taken;
    reg  [7:0] grant;                    // one port, a cycle after its choice
    reg  [2:0] grant_port;
    reg  [2:0] choice;
    reg        found;
    integer    p;

    // OUTPUT STAGE
    // The trace's input queues are reset with eng_reset and drop whatever
    // they are offered on the edge on which it falls. While eng_reset is
    // high the output registers therefore hold, and records wait in their
    // ports, where later discards still add to them.
    wire offer_free = !trace_reset;

    // The choice is registered, so a record's own adder sees only its
    // grant register and not the priority chain over the eight ports
    always @(*) begin
        found = 1'b0;
        choice = 3'd0;
        for (p = 7; p >= 0; p = p - 1) begin
            if (ready[p] && !grant[p]) begin
                found = 1'b1;
                choice = p[2:0];
            end
        end
    end

    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset) begin
            grant <= 8'd0;
            grant_port <= 3'd0;
        end else begin
            grant <= found && offer_free ? 8'd1 << choice : 8'd0;
            grant_port <= choice;
        end
    end

    assign taken = grant & ready & {8{offer_free}};
    wire flush_leaves = taken != 8'd0;

    generate
        for (q = 0; q < 8; q = q + 1) begin : record
            wire [1:0] done = flush_done_late[2*q +: 2];
            wire [1:0] first = done & armed[q];
            wire [5:0] count_0 = done[0] ? flush_count_late[12*q +: 6] : 6'd0;
            wire [5:0] count_1 = done[1] ? flush_count_late[12*q+6 +: 6] : 6'd0;
            wire       adds = first != 2'b00 || count_0 != 6'd0 || count_1 != 6'd0;
            wire [5:0] base = pending[q] && !taken[q] ? discarded[q] : 6'd0;

            assign ready[q] = pending[q] && armed[q] == 2'b00;

            always @(posedge clk or posedge power_on_reset) begin
                if (power_on_reset) begin
                    enabled_last[q] <= 1'b0;
                    armed[q] <= 2'b00;
                    pending[q] <= 1'b0;
                    discarded[q] <= 6'd0;
                end else begin
                    enabled_last[q] <= enabled_late[q];
                    if (enabled_last[q] && !enabled_late[q])
                        armed[q] <= 2'b11;
                    else
                        armed[q] <= armed[q] & ~first;

                    if (adds) begin
                        pending[q] <= 1'b1;
                        discarded[q] <= saturate(base, count_0, count_1);
                    end else if (taken[q]) begin
                        pending[q] <= 1'b0;
                        discarded[q] <= 6'd0;
                    end
                end
            end
        end
    endgenerate

    // DROP RECORDS
    // One port at a time, lowest first. The grant is a register that drives
    // drop_taken directly, because the crossings sit beside their ports.
    // The record waits in the held stage for its detail and for a cycle in
    // which no flush record leaves. A crossing withdraws its report while
    // eng_reset is high and offers it again after the release, so no grant
    // is given or taken then.
    reg [7:0] drop_grant;
    reg       drop_held;
    reg       drop_ready;
    reg [2:0] drop_port;
    reg       drop_engine;
    reg       drop_stale;                // time not valid
    wire [7:0] drop_pick = drop_valid & (~drop_valid + 8'd1);
    wire       drop_leaves = drop_ready && !flush_leaves && offer_free;

    // A port may be granted in the cycle the held record leaves
    wire drop_free = !drop_held || drop_leaves;

    assign drop_taken = drop_grant;

    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset) begin
            drop_grant <= 8'd0;
            drop_held <= 1'b0;
            drop_ready <= 1'b0;
            drop_port <= 3'd0;
            drop_engine <= 1'b0;
            drop_stale <= 1'b0;
        end else begin
            drop_grant <= drop_free && !trace_reset ? drop_pick : 8'd0;
            if (drop_grant != 8'd0 && trace_reset)
                drop_held <= 1'b0;
            else if (drop_free)
                drop_held <= drop_pick != 8'd0 && !trace_reset;

            if (drop_grant != 8'd0 && !trace_reset) begin
                drop_ready <= 1'b1;
                drop_port <= {|drop_grant[7:4], |{drop_grant[7:6], drop_grant[3:2]},
                              |{drop_grant[7], drop_grant[5], drop_grant[3], drop_grant[1]}};
                drop_engine <= |(drop_grant & even_bits(drop_detail));
                drop_stale <= |(drop_grant & odd_bits(drop_detail));
            end else if (drop_leaves) begin
                drop_ready <= 1'b0;
            end
        end
    end

    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset) begin
            trace_valid <= 1'b0;
            trace_type <= TRACE_FLUSH;
            trace_detail <= 22'd0;
        end else if (offer_free) begin
            trace_valid <= flush_leaves || drop_ready;
            if (flush_leaves) begin
                trace_type <= TRACE_FLUSH;
                trace_detail <= {grant_port, 13'd0, discarded[grant_port]};
            end else if (drop_ready) begin
                trace_type <= TRACE_DROP;
                trace_detail <= {drop_port, drop_engine, drop_stale, 17'd0};
            end
        end
    end

    function [7:0] even_bits;
        input [15:0] pairs;
        integer j;
        begin
            for (j = 0; j < 8; j = j + 1)
                even_bits[j] = pairs[2*j];
        end
    endfunction

    function [7:0] odd_bits;
        input [15:0] pairs;
        integer j;
        begin
            for (j = 0; j < 8; j = j + 1)
                odd_bits[j] = pairs[2*j+1];
        end
    endfunction

    function [5:0] saturate;
        input [5:0] total;
        input [5:0] first;
        input [5:0] second;
        reg   [7:0] sum;
        begin
            sum = {2'b00, total} + {2'b00, first} + {2'b00, second};
            saturate = sum > 8'd63 ? 6'd63 : sum[5:0];
        end
    endfunction

endmodule

`default_nettype wire
