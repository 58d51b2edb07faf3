// Port and engine counters on eng_clk, their snapshot, and flush and drop trace records.
`default_nettype none

module port_counters (
    input  wire          clk,                // eng_clk
    input  wire          power_on_reset,
    input  wire [37:0]   now,

    // LIVE COUNTERS
    input  wire [2303:0] receive_counts,     // Gray code, port p counter i at [288p+32i +: 32], i = 0..8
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
    output reg           trace_valid,
    output reg  [3:0]    trace_type,
    output reg  [21:0]   trace_detail
);

    localparam [3:0] TRACE_FLUSH = 4'd3;
    localparam [3:0] TRACE_DROP = 4'd4;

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
                        + (flush_done[2*q] ? {26'd0, flush_count[12*q +: 6]} : 32'd0)
                        + (flush_done[2*q+1] ? {26'd0, flush_count[12*q+6 +: 6]} : 32'd0);
            end
        end
    endgenerate

    // SNAPSHOT
    // Port counters are kept in Gray code, the flushed count too, and the
    // read turns the one it returns into binary.
    reg [31:0] snap_count;
    reg [37:0] snap_time;

    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset) begin
            snap_count <= 32'd0;
            snap_time <= 38'd0;
        end else if (snapshot_strobe) begin
            snap_count <= snap_count + 32'd1;
            snap_time <= now;
        end
    end

    // READ
    // Five stages: decode into one-hot selects, the addressed counter of
    // every port and the other sources, the port, and the Gray to binary
    // conversion in two halves. Every select is a register, and each port
    // has its own copy of the row select because the ports' snapshot
    // counters are spread over the die.
    localparam ROWS = 10;
    localparam OTHERS = 17;              // engine 0 counters 0..6, engine 1, info 0..2

    wire [3:0] address_index = read_address[3:0];
    wire       address_port = read_address >= 10'h040 && read_address <= 10'h0bf && address_index < 4'd10;
    wire       address_info = read_address >= 10'h030 && read_address <= 10'h032;
    wire       address_engine = read_address[9:5] == 5'b10000 && address_index < 4'd7;

    reg [3:0]        read_stage;
    reg [8:0]        source_hot;         // port p at bit p, the other sources at bit 8
    reg [8:0]        source_late;
    reg [OTHERS-1:0] other_hot;
    reg [2:0]        convert;            // a port counter, per stage from source select
    wire [255:0]     read_row;           // port p at [32p +: 32]
    reg [31:0]       read_other;
    reg [31:0]       read_selected;
    reg [31:0]       read_partial;
    reg [31:0]       other_next;
    reg [31:0]       selected_next;

    integer i;
    integer n;

    generate
        for (q = 0; q < 8; q = q + 1) begin : snapshot
            reg [31:0] counter [0:ROWS-1];
            integer c;

            always @(posedge clk) begin
                if (snapshot_strobe) begin
                    for (c = 0; c < 9; c = c + 1)
                        counter[c] <= receive_counts[288*q + 32*c +: 32];
                    counter[9] <= flushed[q] ^ (flushed[q] >> 1);
                end
            end

            reg [ROWS-1:0] row_hot;
            reg [31:0]     row_next;
            reg [31:0]     row;

            integer h;
            integer r;

            (* keep *)
            always @(posedge clk or posedge power_on_reset) begin
                if (power_on_reset)
                    row_hot <= {ROWS{1'b0}};
                else if (read_request)
                    for (h = 0; h < ROWS; h = h + 1)
                        row_hot[h] <= address_port && address_index == h[3:0];
            end

            always @(*) begin
                row_next = 32'd0;
                for (r = 0; r < ROWS; r = r + 1)
                    if (row_hot[r])
                        row_next = row_next | counter[r];
            end

            always @(posedge clk)
                row <= row_next;

            assign read_row[32*q +: 32] = row;
        end

        for (q = 0; q < 2; q = q + 1) begin : engine
            reg [31:0] counter [0:6];
            integer c;

            always @(posedge clk) begin
                if (snapshot_strobe)
                    for (c = 0; c < 7; c = c + 1)
                        counter[c] <= engine_counts[224*q + 32*c +: 32];
            end
        end
    endgenerate

    wire [32*OTHERS-1:0] other_value;    // other source s at [32s +: 32]

    genvar o;
    generate
        for (o = 0; o < 7; o = o + 1) begin : other
            assign other_value[32*o +: 32] = engine[0].counter[o];
            assign other_value[32*(7+o) +: 32] = engine[1].counter[o];
        end
    endgenerate

    assign other_value[32*14 +: 96] = {26'd0, snap_time[37:36], snap_time[35:32], snap_time[31:0], snap_count};

    always @(*) begin
        other_next = 32'd0;
        for (i = 0; i < OTHERS; i = i + 1)
            if (other_hot[i])
                other_next = other_next | other_value[32*i +: 32];

        selected_next = source_late[8] ? read_other : 32'd0;
        for (i = 0; i < 8; i = i + 1)
            if (source_late[i])
                selected_next = selected_next | read_row[32*i +: 32];
    end

    always @(posedge clk) begin
        read_other <= other_next;
        read_selected <= selected_next;
        read_partial <= convert[1] ? gray_to_binary_low(read_selected) : read_selected;
    end

    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset) begin
            read_stage <= 4'd0;
            source_hot <= 9'd0;
            source_late <= 9'd0;
            other_hot <= {OTHERS{1'b0}};
            convert <= 3'd0;
            read_valid <= 1'b0;
            read_data <= 32'd0;
        end else begin
            read_stage <= {read_stage[2:0], read_request};
            read_valid <= read_stage[3];

            // An address that names no counter reads zero, with no select set
            if (read_request) begin
                for (n = 0; n < 8; n = n + 1)
                    source_hot[n] <= address_port && read_address[7:4] == n[3:0] + 4'd4;
                source_hot[8] <= address_info || address_engine;
                for (n = 0; n < 7; n = n + 1) begin
                    other_hot[n] <= address_engine && !read_address[4] && address_index == n[3:0];
                    other_hot[7+n] <= address_engine && read_address[4] && address_index == n[3:0];
                end
                for (n = 0; n < 3; n = n + 1)
                    other_hot[14+n] <= address_info && address_index == n[3:0];
            end

            source_late <= source_hot;
            convert <= {convert[1:0], |source_hot[7:0]};

            read_data <= convert[2] ? gray_to_binary_high(read_partial) : read_partial;
        end
    end

    // FLUSH RECORDS
    // One record per outage, carrying what the first flush of each of the
    // port's two FIFOs discarded. Later flushes of the same outage are
    // counted but not traced.
    reg [7:0] enabled_last;
    reg [1:0] armed [0:7];
    reg [7:0] ready;
    reg [7:0] taken;
    reg [5:0] discarded [0:7];
    reg [2:0] choice;
    reg       found;
    integer   p;

    always @(*) begin
        found = 1'b0;
        choice = 3'd0;
        for (p = 7; p >= 0; p = p - 1) begin
            if (ready[p]) begin
                found = 1'b1;
                choice = p[2:0];
            end
        end
        taken = found ? 8'd1 << choice : 8'd0;
    end

    generate
        for (q = 0; q < 8; q = q + 1) begin : record
            wire [1:0] first = flush_done[2*q +: 2] & armed[q];

            always @(posedge clk or posedge power_on_reset) begin
                if (power_on_reset) begin
                    enabled_last[q] <= 1'b0;
                    armed[q] <= 2'b00;
                    discarded[q] <= 6'd0;
                    ready[q] <= 1'b0;
                end else begin
                    enabled_last[q] <= port_enabled[q];
                    if (enabled_last[q] && !port_enabled[q]) begin
                        armed[q] <= 2'b11;
                        discarded[q] <= 6'd0;
                    end else begin
                        armed[q] <= armed[q] & ~first;
                        discarded[q] <= saturate(discarded[q],
                            first[0] ? flush_count[12*q +: 6] : 6'd0,
                            first[1] ? flush_count[12*q+6 +: 6] : 6'd0);
                    end

                    if (armed[q] != 2'b00 && (armed[q] & ~first) == 2'b00)
                        ready[q] <= 1'b1;
                    else if (taken[q])
                        ready[q] <= 1'b0;
                end
            end
        end
    endgenerate

    // DROP RECORDS
    // One port at a time, lowest first. The grant is a register that drives
    // drop_taken directly, because the crossings sit beside their ports.
    // The record waits in the held stage for its detail and for a cycle in
    // which no flush record leaves.
    reg [7:0] drop_grant;
    reg       drop_held;
    reg       drop_ready;
    reg [2:0] drop_port;
    reg       drop_engine;
    reg       drop_stale;                // time not valid
    wire [7:0] drop_pick = drop_valid & (~drop_valid + 8'd1);

    // A port may be granted in the cycle the held record leaves
    wire drop_free = !drop_held || (drop_ready && !found);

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
            drop_grant <= drop_free ? drop_pick : 8'd0;
            if (drop_free)
                drop_held <= drop_pick != 8'd0;

            if (drop_grant != 8'd0) begin
                drop_ready <= 1'b1;
                drop_port <= {|drop_grant[7:4], |{drop_grant[7:6], drop_grant[3:2]},
                              |{drop_grant[7], drop_grant[5], drop_grant[3], drop_grant[1]}};
                drop_engine <= |(drop_grant & even_bits(drop_detail));
                drop_stale <= |(drop_grant & odd_bits(drop_detail));
            end else if (!found) begin
                drop_ready <= 1'b0;
            end
        end
    end

    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset) begin
            trace_valid <= 1'b0;
            trace_type <= TRACE_FLUSH;
            trace_detail <= 22'd0;
        end else begin
            trace_valid <= found || drop_ready;
            if (found) begin
                trace_type <= TRACE_FLUSH;
                trace_detail <= {choice, 13'd0, discarded[choice]};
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

    // GRAY TO BINARY
    // Bit j of the binary value is the XOR of Gray bits j..31. The first
    // half takes the XOR within each byte, the second adds the whole bytes
    // above, which are bit 0 of each higher byte of the first half.
    function [31:0] gray_to_binary_low;
        input [31:0] gray;
        integer j;
        begin
            for (j = 31; j >= 0; j = j - 1)
                gray_to_binary_low[j] = j % 8 == 7 ? gray[j] : gray_to_binary_low[j+1] ^ gray[j];
        end
    endfunction

    function [31:0] gray_to_binary_high;
        input [31:0] partial;
        integer j;
        integer b;
        begin
            for (j = 0; j < 32; j = j + 1) begin
                gray_to_binary_high[j] = partial[j];
                for (b = j / 8 + 1; b < 4; b = b + 1)
                    gray_to_binary_high[j] = gray_to_binary_high[j] ^ partial[8*b];
            end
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
