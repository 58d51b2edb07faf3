// Descriptor FIFO of 50 ten-word descriptors from a receive port to an engine.
`default_nettype none

module desc_fifo (
    // WRITE SIDE
    input  wire         wr_clk,
    input  wire         wr_power_on_reset,
    input  wire         wr_reset,
    input  wire         wr_valid,          // descriptor offered by the port
    input  wire         wr_select,         // offered to this FIFO
    input  wire [35:0]  wr_word,           // Wk in the (k+1)th cycle after wr_valid
    output wire         wr_full,
    output wire         wr_reader_reset,   // full because the reader is in reset

    // READ SIDE
    input  wire         rd_clk,
    input  wire         rd_power_on_reset,
    input  wire         rd_reset,
    output reg          head_valid,
    output reg  [37:0]  head_time,         // {epoch, time}
    input  wire [3:0]   rd_word,
    output wire [35:0]  rd_data,           // two cycles after rd_word
    input  wire         pop,
    input  wire         flush,
    output reg  [5:0]   flush_count,
    output reg          flush_done
);

    localparam DEPTH = 7'd50;
    localparam [5:0] LAST_SLOT = 6'd49;

    // Pointers count descriptors modulo 100 as indices 14..113.
    function [6:0] distance;
        input [6:0] ahead;
        input [6:0] behind;
        reg   [7:0] difference;
        begin
            difference = {1'b0, ahead} - {1'b0, behind};
            distance = difference[7] ? difference[6:0] + 7'd100 : difference[6:0];
        end
    endfunction

    // MEMORY
    // The wrapper builds no 36-bit shape with two clocks, so the FIFO has a
    // 1K x 36 memory of two block RAMs. Descriptor slot d takes words 16 d
    // to 16 d + 9, so a word address is the slot and word side by side and
    // the engine's word select reaches the address without an adder.
    reg        write_enable;
    reg [9:0]  write_address;
    reg [9:0]  read_address;

    block_ram #(
        .WIDTH(36),
        .ADDRESS_WIDTH(10),
        .DUAL_CLOCK(1)
    ) memory (
        .write_clock(wr_clk),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data(wr_word),
        .read_clock(rd_clk),
        .read_address(read_address),
        .read_data(rd_data),
        .read_used(1'b1)
    );

    // WRITE POINTER
    wire [6:0] write_index;
    wire [6:0] write_gray;
    reg        publish;

    gray_ptr write_pointer (
        .clk(wr_clk), .reset(wr_power_on_reset), .step(publish),
        .index(write_index), .gray(write_gray));

    reg [5:0] write_slot;

    always @(posedge wr_clk or posedge wr_power_on_reset) begin
        if (wr_power_on_reset)
            write_slot <= 6'd0;
        else if (publish)
            write_slot <= write_slot == LAST_SLOT ? 6'd0 : write_slot + 6'd1;
    end

    // READ POINTER INTO WRITE CLOCK
    wire [6:0] read_gray;
    (* keep *) reg [6:0] read_gray_meta;
    reg [6:0]  read_gray_sync;
    wire [6:0] read_index_decoded;
    reg [6:0]  read_index_seen;

    gray_ptr_decode read_decode (.gray(read_gray_sync), .index(read_index_decoded));

    always @(posedge wr_clk or posedge wr_power_on_reset) begin
        if (wr_power_on_reset) begin
            read_gray_meta <= 7'd9;
            read_gray_sync <= 7'd9;
            read_index_seen <= 7'd14;
        end else begin
            read_gray_meta <= read_gray;
            read_gray_sync <= read_gray_meta;
            read_index_seen <= read_index_decoded;
        end
    end

    // READER RESET INTO WRITE CLOCK
    // While the reader is in reset the FIFO reports full, so the port drops
    // and counts what it offers.
    (* keep *) reg reader_reset_meta;
    reg reader_reset_seen;

    always @(posedge wr_clk or posedge wr_power_on_reset) begin
        if (wr_power_on_reset) begin
            reader_reset_meta <= 1'b1;
            reader_reset_seen <= 1'b1;
        end else begin
            reader_reset_meta <= rd_reset;
            reader_reset_seen <= reader_reset_meta;
        end
    end

    // WRITE SEQUENCE
    // A writer reset drops only the descriptor being written, which was
    // never published.
    reg       busy;
    reg       selected;
    reg [3:0] word;

    // The occupancy compare is registered. publish_last covers the cycle in
    // which it still reflects the pointer before the latest publish.
    reg publish_last;
    reg at_depth;

    always @(posedge wr_clk or posedge wr_power_on_reset) begin
        if (wr_power_on_reset)
            at_depth <= 1'b0;
        else
            at_depth <= distance(write_index, read_index_seen) == DEPTH;
    end

    assign wr_full = busy || publish || publish_last || reader_reset_seen || at_depth;
    assign wr_reader_reset = reader_reset_seen;

    always @(posedge wr_clk or posedge wr_reset) begin
        if (wr_reset) begin
            busy <= 1'b0;
            selected <= 1'b0;
            word <= 4'd0;
            write_enable <= 1'b0;
            write_address <= 10'd0;
            publish <= 1'b0;
            publish_last <= 1'b0;
        end else begin
            publish <= 1'b0;
            publish_last <= publish;
            if (!busy) begin
                if (wr_valid) begin
                    busy <= 1'b1;
                    selected <= wr_select && !wr_full;
                    write_enable <= wr_select && !wr_full;
                    write_address <= {write_slot, 4'd0};
                    word <= 4'd0;
                end
            end else begin
                word <= word + 4'd1;
                write_address <= write_address + 10'd1;
                if (word == 4'd9) begin
                    busy <= 1'b0;
                    write_enable <= 1'b0;
                    publish <= selected;
                end
            end
        end
    end

    // WRITE POINTER INTO READ CLOCK
    (* keep *) reg [6:0] write_gray_meta;
    reg [6:0]  write_gray_sync;
    wire [6:0] write_index_decoded;
    reg [6:0]  write_index_seen;

    gray_ptr_decode write_decode (.gray(write_gray_sync), .index(write_index_decoded));

    (* keep *) reg reset_meta;
    reg reset_seen;
    reg reset_last;

    always @(posedge rd_clk or posedge rd_power_on_reset) begin
        if (rd_power_on_reset) begin
            write_gray_meta <= 7'd9;
            write_gray_sync <= 7'd9;
            write_index_seen <= 7'd14;
            reset_meta <= 1'b1;
            reset_seen <= 1'b1;
            reset_last <= 1'b1;
        end else begin
            write_gray_meta <= write_gray;
            write_gray_sync <= write_gray_meta;
            write_index_seen <= write_index_decoded;
            reset_meta <= rd_reset;
            reset_seen <= reset_meta;
            reset_last <= reset_seen;
        end
    end

    // READ POINTER
    wire [6:0] read_index;
    reg        read_step;

    gray_ptr read_pointer (
        .clk(rd_clk), .reset(rd_power_on_reset), .step(read_step),
        .index(read_index), .gray(read_gray));

    reg [5:0] read_slot;
    reg [5:0] next_slot;                // the descriptor after the head

    always @(posedge rd_clk or posedge rd_power_on_reset) begin
        if (rd_power_on_reset) begin
            read_slot <= 6'd0;
            next_slot <= 6'd1;
        end else if (read_step) begin
            read_slot <= next_slot;
            next_slot <= next_slot == LAST_SLOT ? 6'd0 : next_slot + 6'd1;
        end
    end

    // HEAD AND FLUSH
    // The release of a reader reset starts a flush, so the descriptors
    // written before it are counted, by a reader out of reset, and dropped
    // rather than read a second time.
    localparam IDLE = 3'd0;
    localparam FETCH_TIME = 3'd1;
    localparam FETCH_EPOCH = 3'd2;
    localparam HEAD = 3'd3;
    localparam FLUSH = 3'd4;

    reg [2:0] state;
    reg [6:0] flush_target;
    reg [5:0] discarded;

    // The head's W6 address must have been presented a cycle before the
    // head is taken, because a word is read two cycles after its address.
    // W6 is presented while idle, while flushing and with the pop.
    reg primed;
    reg presenting_time;

    // A release that meets the flush begun at the reset's assertion is kept
    // until that flush ends, since the release pulse lasts one cycle and a
    // descriptor may have been published behind the first flush's target.
    reg  release_due;
    wire release_edge = reset_last && !reset_seen;
    wire flush_request = flush || release_edge || release_due;
    wire popped = state == HEAD && pop;
    wire arrived = write_index_seen != read_index;
    wire take_head = arrived && primed;

    always @(*) begin
        read_step = 1'b0;
        if (state == FLUSH)
            read_step = read_index != flush_target;
        else if (popped)
            read_step = 1'b1;
    end

    always @(*) begin
        presenting_time = 1'b0;
        case (state)
            IDLE: begin
                read_address = {read_slot, take_head ? 4'd1 : 4'd6};
                presenting_time = !take_head;
            end
            HEAD: begin
                read_address = pop ? {next_slot, 4'd6} : {read_slot, rd_word};
                presenting_time = pop;
            end
            FLUSH: begin
                read_address = {read_slot, 4'd6};
                presenting_time = !read_step;
            end
            default: read_address = {read_slot, rd_word};
        endcase
    end

    always @(posedge rd_clk or posedge rd_power_on_reset) begin
        if (rd_power_on_reset) begin
            state <= IDLE;
            head_valid <= 1'b0;
            head_time <= 38'd0;
            flush_target <= 7'd14;
            discarded <= 6'd0;
            flush_count <= 6'd0;
            flush_done <= 1'b0;
            primed <= 1'b0;
            release_due <= 1'b0;
        end else begin
            flush_done <= 1'b0;
            primed <= presenting_time;
            if (state == FLUSH)
                release_due <= release_due || release_edge;
            else if (!reset_seen)
                release_due <= 1'b0;

            if (reset_seen && state != FLUSH) begin
                state <= IDLE;
                head_valid <= 1'b0;
            end else if (state != FLUSH && flush_request) begin
                state <= FLUSH;
                head_valid <= 1'b0;
                flush_target <= write_index_seen;
                discarded <= 6'd0;
            end else begin
                case (state)
                    IDLE:
                        if (take_head)
                            state <= FETCH_TIME;
                    FETCH_TIME: begin
                        head_time[35:0] <= rd_data;
                        state <= FETCH_EPOCH;
                    end
                    FETCH_EPOCH: begin
                        head_time[37:36] <= rd_data[33:32];
                        head_valid <= 1'b1;
                        state <= HEAD;
                    end
                    HEAD:
                        if (pop) begin
                            head_valid <= 1'b0;
                            state <= IDLE;
                        end
                    default:
                        if (read_step) begin
                            discarded <= discarded + 6'd1;
                        end else begin
                            flush_count <= discarded;
                            flush_done <= 1'b1;
                            state <= IDLE;
                        end
                endcase
            end
        end
    end

endmodule

`default_nettype wire
