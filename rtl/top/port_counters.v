// Port and engine counters on eng_clk, their snapshot, and flush trace records.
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

    // FLUSH RECORDS
    output reg           trace_valid,
    output wire [3:0]    trace_type,
    output reg  [21:0]   trace_detail
);

    localparam [3:0] TRACE_FLUSH = 4'd3;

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
    // Four stages: decode, the addressed counter of every port, the port,
    // and the Gray to binary conversion. An index above the last counter
    // reads counter 0, and read_kind discards it.
    localparam [1:0] READ_ZERO = 2'd0;
    localparam [1:0] READ_INFO = 2'd1;
    localparam [1:0] READ_PORT = 2'd2;
    localparam [1:0] READ_ENGINE = 2'd3;

    reg [3:0]  read_stage;
    reg [1:0]  read_kind;
    reg [1:0]  read_kind_late;
    reg [1:0]  read_kind_last;
    reg [2:0]  read_port;
    reg [2:0]  read_port_late;
    reg [3:0]  read_index;
    reg [31:0] read_row [0:7];
    reg [31:0] read_other;
    reg [31:0] read_selected;

    wire [3:0] row_index = read_index > 4'd9 ? 4'd0 : read_index;
    wire [2:0] engine_index = read_index > 4'd6 ? 3'd0 : read_index[2:0];

    generate
        for (q = 0; q < 8; q = q + 1) begin : snapshot
            reg [31:0] counter [0:9];
            integer c;

            always @(posedge clk) begin
                if (snapshot_strobe) begin
                    for (c = 0; c < 9; c = c + 1)
                        counter[c] <= receive_counts[288*q + 32*c +: 32];
                    counter[9] <= flushed[q] ^ (flushed[q] >> 1);
                end
                read_row[q] <= counter[row_index];
            end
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

    always @(posedge clk) begin
        if (read_kind == READ_INFO)
            read_other <= read_index == 4'd0 ? snap_count
                        : read_index == 4'd1 ? snap_time[31:0]
                        : {26'd0, snap_time[37:36], snap_time[35:32]};
        else
            read_other <= read_port[0] ? engine[1].counter[engine_index] : engine[0].counter[engine_index];
    end

    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset) begin
            read_stage <= 4'd0;
            read_kind <= READ_ZERO;
            read_kind_late <= READ_ZERO;
            read_kind_last <= READ_ZERO;
            read_port <= 3'd0;
            read_port_late <= 3'd0;
            read_index <= 4'd0;
            read_selected <= 32'd0;
            read_valid <= 1'b0;
            read_data <= 32'd0;
        end else begin
            read_stage <= {read_stage[2:0], read_request};
            read_valid <= read_stage[3];

            if (read_request) begin
                read_port <= read_address[6:4] - 3'd4;
                read_index <= read_address[3:0];
                if (read_address >= 10'h030 && read_address <= 10'h032)
                    read_kind <= READ_INFO;
                else if (read_address >= 10'h040 && read_address <= 10'h0bf && read_address[3:0] < 4'd10)
                    read_kind <= READ_PORT;
                else if (read_address[9:5] == 5'b10000 && read_address[3:0] < 4'd7)
                    read_kind <= READ_ENGINE;
                else
                    read_kind <= READ_ZERO;
            end

            read_kind_late <= read_kind;
            read_port_late <= read_port;
            read_kind_last <= read_kind_late;
            read_selected <= read_kind_late == READ_PORT ? read_row[read_port_late] : read_other;

            case (read_kind_last)
                READ_PORT: read_data <= binary(read_selected);
                READ_ZERO: read_data <= 32'd0;
                default: read_data <= read_selected;
            endcase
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

    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset) begin
            trace_valid <= 1'b0;
            trace_detail <= 22'd0;
        end else begin
            trace_valid <= found;
            if (found)
                trace_detail <= {choice, 13'd0, discarded[choice]};
        end
    end

    assign trace_type = TRACE_FLUSH;

    function [31:0] binary;
        input [31:0] gray;
        integer j;
        begin
            binary[31] = gray[31];
            for (j = 30; j >= 0; j = j - 1)
                binary[j] = binary[j+1] ^ gray[j];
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
