// Event trace: typed records from the engines, eng and sys events into a 4096-record ring.
`default_nettype none

module event_trace (
    input  wire         clk,                // eng_clk
    input  wire         power_on_reset,
    // Released on clk, and also steers the loss count
    /* verilator lint_off SYNCASYNCNET */
    input  wire         reset,
    /* verilator lint_on SYNCASYNCNET */
    input  wire [37:0]  now,

    // ENGINE RECORDS, ENGINE e AT [w*e +: w]
    input  wire [1:0]   engine_valid,
    input  wire [7:0]   engine_type,
    input  wire [119:0] engine_data,        // {epoch, time, detail}

    // ENG EVENTS, STAMPED ON ENTRY
    input  wire         unit_valid,
    input  wire [3:0]   unit_type,
    input  wire [21:0]  unit_detail,

    // SYS EVENTS, STAMPED WHEN TAKEN
    input  wire         sys_clk,
    input  wire         sys_power_on_reset,
    input  wire         sys_valid,
    input  wire [3:0]   sys_type,
    input  wire [21:0]  sys_detail,

    // CONTROL AND READ
    input  wire         clear,              // overflow flag and lost count
    input  wire         read_request,       // one cycle
    input  wire [1:0]   read_select,        // 0 status, 1 lost, 2 high, 3 low of that record and remove
    output reg          read_valid,
    output reg  [31:0]  read_data,
    output reg          overflow
);

    localparam [3:0] TYPE_MARKER = 4'd1;
    localparam [12:0] RING_SIZE = 13'd4096;

    // QUEUES
    // Queue 0 and 1 hold engine records, queue 2 the eng events. Each holds
    // four. A record that finds its queue holding four at the start of the
    // cycle is lost, even if the queue is served in that cycle.
    wire [2:0]   push;
    wire [191:0] push_record;
    wire [2:0]   queue_valid;
    wire [191:0] queue_head;
    wire [2:0]   queue_full;
    reg  [2:0]   queue_pop;

    assign push = {unit_valid, engine_valid};
    assign push_record = {unit_type, now, unit_detail,
                          engine_type[7:4], engine_data[119:60],
                          engine_type[3:0], engine_data[59:0]};

    genvar queue_index;
    generate
        for (queue_index = 0; queue_index < 3; queue_index = queue_index + 1) begin : queue
            reg [63:0] entries [0:3];
            reg [2:0]  write_pointer;
            reg [2:0]  read_pointer;

            assign queue_full[queue_index] = (write_pointer - read_pointer) == 3'd4;
            assign queue_valid[queue_index] = write_pointer != read_pointer;
            assign queue_head[64 * queue_index +: 64] = entries[read_pointer[1:0]];

            always @(posedge clk) begin
                if (push[queue_index] && !queue_full[queue_index])
                    entries[write_pointer[1:0]] <= push_record[64 * queue_index +: 64];
            end

            always @(posedge clk or posedge reset) begin
                if (reset) begin
                    write_pointer <= 3'd0;
                    read_pointer <= 3'd0;
                end else begin
                    if (push[queue_index] && !queue_full[queue_index])
                        write_pointer <= write_pointer + 3'd1;
                    if (queue_pop[queue_index])
                        read_pointer <= read_pointer + 3'd1;
                end
            end
        end
    endgenerate

    // SYS EVENTS
    // The crossing is the sys queue of four records and counts its own
    // losses. It takes only the power-on reset and is not popped while the
    // trace is in reset, so a record that arrives meanwhile waits in it and
    // is taken and stamped after the release. Its head is first offered in
    // the second cycle after the release, when the losses counted during
    // the reset have reached the marker count, so their marker leads.
    wire        sys_head_valid;
    wire [25:0] sys_head;
    reg         sys_pop;
    wire [3:0]  sys_lost;
    reg         sys_open;                   // out of reset for a cycle

    trace_crossing crossing (
        .sys_clk(sys_clk),
        .sys_power_on_reset(sys_power_on_reset),
        .event_valid(sys_valid),
        .event_record({sys_type, sys_detail}),
        .clk(clk),
        .power_on_reset(power_on_reset),
        .head_valid(sys_head_valid),
        .head_record(sys_head),
        .pop(sys_pop),
        .lost(sys_lost)
    );

    // MERGE
    // One record per cycle, engine 0 first, then engine 1, the eng events
    // and the sys events. Pending losses put a marker ahead of the next
    // record as soon as the ring has room. A record taken while the ring is
    // full is dropped.
    reg  [12:0] count;                      // records stored or being written
    reg  [21:0] pending;
    reg  [31:0] lost_count;
    reg         write_enable;
    reg  [11:0] write_address;
    reg  [63:0] write_record;

    wire        room = count != RING_SIZE;
    wire        marker = room && pending != 22'd0;
    wire        sys_ready = sys_head_valid && sys_open;
    wire        any_head = |queue_valid || sys_ready;
    wire        take = !marker && any_head;
    reg  [63:0] head_record;

    always @(*) begin
        queue_pop = 3'b000;
        sys_pop = 1'b0;
        head_record = {sys_head[25:22], now, sys_head[21:0]};
        if (queue_valid[0]) begin
            head_record = queue_head[63:0];
            queue_pop[0] = take;
        end else if (queue_valid[1]) begin
            head_record = queue_head[127:64];
            queue_pop[1] = take;
        end else if (queue_valid[2]) begin
            head_record = queue_head[191:128];
            queue_pop[2] = take;
        end else begin
            sys_pop = take;
        end
    end

    wire        dropped = take && !room;
    wire [2:0]  queue_lost = {2'b00, push[0] & queue_full[0]} + {2'b00, push[1] & queue_full[1]}
                           + {2'b00, push[2] & queue_full[2]};
    wire [4:0]  lost_now = {2'b00, queue_lost} + {1'b0, sys_lost} + {4'd0, dropped};

    // Losses are added one cycle after they happen, which keeps the loss
    // adder and the saturating counts in separate cycles. The crossing
    // counts its losses through an eng_clk reset, so lost_late takes only
    // the power-on reset and collects them until the release. During the
    // reset the queues are empty and the ring has room, so only the
    // crossing can lose a record.
    reg  [21:0] lost_late;
    wire [22:0] lost_held = {1'b0, lost_late} + {19'd0, sys_lost};
    wire [22:0] pending_base = marker ? 23'd0 : {1'b0, pending};
    wire [22:0] pending_sum = pending_base + {1'b0, lost_late};
    wire [31:0] lost_base = clear ? 32'd0 : lost_count;
    wire [32:0] lost_sum = {1'b0, lost_base} + {11'd0, lost_late};

    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset)
            lost_late <= 22'd0;
        else if (reset)
            lost_late <= lost_held[22] ? 22'h3fffff : lost_held[21:0];
        else
            lost_late <= {17'd0, lost_now};
    end

    // READ SIDE STATE
    reg  [11:0] read_pointer;
    wire        remove;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            count <= 13'd0;
            sys_open <= 1'b0;
            pending <= 22'd0;
            lost_count <= 32'd0;
            overflow <= 1'b0;
            write_enable <= 1'b0;
            write_address <= 12'd0;
            write_record <= 64'd0;
        end else begin
            sys_open <= 1'b1;
            write_enable <= marker || (take && room);
            if (marker)
                write_record <= {TYPE_MARKER, now, pending};
            else
                write_record <= head_record;
            if (write_enable)
                write_address <= write_address + 12'd1;

            count <= count + {12'd0, marker || (take && room)} - {12'd0, remove};

            pending <= pending_sum[22] ? 22'h3fffff : pending_sum[21:0];
            lost_count <= lost_sum[32] ? 32'hffffffff : lost_sum[31:0];
            overflow <= (overflow && !clear) || lost_late != 22'd0;
        end
    end

    // RING
    // The ring output is read continuously at the read pointer and comes out
    // of the output register two cycles later. A record is counted one cycle
    // before its write lands, and a read answers three cycles after its
    // request, which puts the read edge after every write that the count at
    // the request includes. The read of an empty ring meets the write of
    // its first record and is not used, because the count was zero.
    //
    // A pop reads the high word and then the low word. Only the high read
    // tests the count, and the low read follows its decision, so a record
    // stored between the two reads of a pop on an empty ring stays in the
    // ring and both words read zero. A second low read reads zero.
    wire [63:0] ring_head;
    reg  [2:0]  read_stage;
    reg  [1:0]  read_latched;
    reg         read_filled;
    reg         pop_filled;                 // the last high read found a record

    block_ram #(
        .WIDTH(64),
        .ADDRESS_WIDTH(12)
    ) ring (
        .write_clock(clk),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data(write_record),
        .read_clock(clk),
        .read_address(read_pointer),
        .read_data(ring_head),
        .read_used(read_stage[2] && read_filled && read_latched[1])
    );

    assign remove = read_stage[2] && read_latched == 2'd3 && read_filled;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            read_pointer <= 12'd0;
            read_stage <= 3'd0;
            read_latched <= 2'd0;
            read_filled <= 1'b0;
            pop_filled <= 1'b0;
            read_valid <= 1'b0;
            read_data <= 32'd0;
        end else begin
            read_valid <= 1'b0;
            read_stage <= {read_stage[1:0], 1'b0};

            if (read_request && read_stage == 3'd0) begin
                read_stage <= 3'd1;
                read_latched <= read_select;
                read_filled <= (read_select == 2'd3) ? pop_filled : count != 13'd0;
                if (read_select[1])
                    pop_filled <= read_select == 2'd2 && count != 13'd0;
            end

            if (read_stage[2]) begin
                read_valid <= 1'b1;
                case (read_latched)
                    2'd0: read_data <= {15'd0, overflow, 3'd0, count};
                    2'd1: read_data <= lost_count;
                    2'd2: read_data <= read_filled ? ring_head[63:32] : 32'd0;
                    default: read_data <= read_filled ? ring_head[31:0] : 32'd0;
                endcase
                if (remove)
                    read_pointer <= read_pointer + 12'd1;
            end
        end
    end

endmodule

`default_nettype wire
