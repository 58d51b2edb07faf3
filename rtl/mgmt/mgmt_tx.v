// Management transmit: ARP replies, register responses and UDP export frames of up to 22 records.

`default_nettype none

module mgmt_tx (
    input  wire        clk,                 // sys_clk
    input  wire        power_on_reset,
    input  wire        reset,

    // CONFIGURATION
    input  wire [47:0] device_mac,
    input  wire [31:0] device_ip,
    input  wire [47:0] collector_mac,
    input  wire [31:0] collector_ip,
    input  wire [15:0] export_source_port,
    input  wire [15:0] export_destination_port,
    input  wire [15:0] register_port,
    input  wire [5:0]  cfg_export_shift,    // oldest record waits 2^shift ticks

    // RECORDS
    input  wire [6:0]  record_count,
    output reg  [8:0]  record_offset,
    input  wire [31:0] record_data,         // two cycles after record_offset
    output reg         record_release,
    output reg  [4:0]  record_release_count,

    // ARP REPLY, WHOLE FRAME WITHOUT FCS
    input  wire        arp_valid,           // held until arp_done
    input  wire [10:0] arp_length,
    output reg  [10:0] arp_offset,
    input  wire [7:0]  arp_data,            // one cycle after arp_offset
    output reg         arp_done,

    // REGISTER RESPONSE, UDP PAYLOAD
    input  wire        response_valid,      // held until response_done
    input  wire [47:0] response_mac,
    input  wire [31:0] response_ip,
    input  wire [15:0] response_port,
    input  wire [10:0] response_length,     // 8..1032 bytes
    output reg  [10:0] response_offset,
    input  wire [7:0]  response_data,       // two cycles after response_offset
    output reg         response_done,
    output wire        response_sent,       // last FCS byte out of the pin registers

    // EXPORT HOLD
    input  wire        export_hold,
    output reg  [31:0] frame_sequence,
    output reg  [31:0] count_hold_cycles,   // an export frame was due but held

    // BYTE STREAM
    output reg         tx_enable,
    output reg  [7:0]  tx_data
);

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_CHECKSUM = 3'd1;
    localparam [2:0] STATE_PREAMBLE = 3'd2;
    localparam [2:0] STATE_HEADER = 3'd3;
    localparam [2:0] STATE_RECORDS = 3'd4;
    localparam [2:0] STATE_PAYLOAD = 3'd5;
    localparam [2:0] STATE_FCS = 3'd6;
    localparam [2:0] STATE_GAP = 3'd7;

    localparam [1:0] KIND_EXPORT = 2'd0;
    localparam [1:0] KIND_RESPONSE = 2'd1;
    localparam [1:0] KIND_ARP = 2'd2;

    localparam [7:0] EXPORT_VERSION = 8'd2;
    localparam [6:0] FULL_FRAME = 7'd22;

    reg  [2:0]   state;
    reg  [1:0]   kind;
    reg  [10:0]  index;
    reg  [10:0]  last_index;
    reg  [4:0]   frame_records;
    reg  [4:0]   in_flight;                 // records of the frame on the wire
    reg  [399:0] header;
    reg          header_load;               // next cycle loads the header
    reg          header_shift;              // next cycle sends a header byte
    reg  [31:0]  record_word;
    reg  [19:0]  checksum_sum;

    // FRAME FIELDS
    // Loaded in every idle cycle for the frame that would start there, and
    // held through the frame, so a configuration write takes effect with the
    // next frame. Loading them whether or not a frame starts keeps the start
    // decision off their enables.
    reg  [47:0] destination_mac;
    reg  [31:0] destination_ip;
    reg  [15:0] source_port;
    reg  [15:0] destination_port;
    reg  [15:0] identification;
    reg  [10:0] payload_length;             // UDP payload bytes
    reg  [15:0] ip_length;                  // payload_length + 28
    reg  [15:0] udp_length;                 // payload_length + 8

    // ARRIVAL TIMES
    // Each record is stamped with the tick count when it becomes visible
    // here, and the stamp of the oldest one decides the flush. A reset
    // stamps the records still queued afresh. The age check is pipelined
    // over five cycles and ignored for six cycles after a reset, a release
    // or the first arrival, while it still describes another record. The
    // flush condition is held until the oldest record leaves, so the 36-bit
    // age never wraps unseen. Shifts of 36 and above never flush on age.
    // Head and tail meet only while no stamp is queued, when the age is
    // ignored anyway, so the memory needs no read-during-write logic. After
    // a reset with records still queued the first stamp is written on the
    // edge that reads it, and the settle count keeps that age out.
    reg  [35:0] tick_count;
    reg  [6:0]  stamp_head;
    reg  [6:0]  stamp_tail;
    wire [35:0] oldest_stamp;
    reg  [35:0] oldest_age;
    reg  [35:0] age_mask;                   // bits at and above cfg_export_shift
    reg         age_over;
    reg  [2:0]  settle;
    reg         flush_due;

    wire arrival = stamp_tail != stamp_head + record_count;

    integer mask_bit;

    block_ram #(
        .WIDTH(36),
        .ADDRESS_WIDTH(6)
    ) stamps (
        .write_clock(clk),
        .write_enable(arrival),
        .write_address(stamp_tail[5:0]),
        .write_data(tick_count),
        .read_clock(clk),
        .read_address(stamp_head[5:0]),
        .read_data(oldest_stamp),
        .read_used(settle <= 3'd2 && record_count != 7'd0)
    );

    always @(posedge clk) begin
        oldest_age <= tick_count - oldest_stamp;
        age_over <= (oldest_age & age_mask) != 36'd0;
        for (mask_bit = 0; mask_bit < 36; mask_bit = mask_bit + 1)
            age_mask[mask_bit] <= mask_bit >= cfg_export_shift;
    end

    wire export_due = record_count >= FULL_FRAME || (record_count != 7'd0 && flush_due);
    wire export_start = state == STATE_IDLE && !arp_valid && !response_valid && in_flight == 5'd0
                        && export_due && !export_hold;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            tick_count <= 36'd0;
            stamp_head <= 7'd0;
            stamp_tail <= 7'd0;
            settle <= 3'd6;
            flush_due <= 1'b0;
        end else begin
            tick_count <= tick_count + 36'd1;
            if (arrival)
                stamp_tail <= stamp_tail + 7'd1;
            if (record_count == 7'd0)
                settle <= 3'd6;
            else if (settle != 3'd0)
                settle <= settle - 3'd1;

            if (record_release) begin
                stamp_head <= stamp_head + {2'd0, record_release_count};
                settle <= 3'd6;
                flush_due <= 1'b0;
            end else if (settle == 3'd0 && record_count != 7'd0 && age_over) begin
                flush_due <= 1'b1;
            end
        end
    end

    // RECORDS ON THE WIRE
    // Takes only the power-on reset. A reset during an export frame cuts the
    // frame short, and its records are released after the reset, so they
    // are lost rather than sent twice.
    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset)
            in_flight <= 5'd0;
        else if (record_release)
            in_flight <= 5'd0;
        else if (state == STATE_CHECKSUM && kind == KIND_EXPORT)
            in_flight <= frame_records;
    end

    // IPV4 CHECKSUM
    // Summed over two cycles in two halves, then folded into the header in
    // the third.
    reg  [19:0] sum_addresses;
    reg  [19:0] sum_lengths;
    wire [19:0] sum_constant = 20'h04500 + 20'h04000 + 20'h04011;
    wire [16:0] sum_folded = {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};
    wire [15:0] sum_final = sum_folded[15:0] + {15'd0, sum_folded[16]};
    wire [15:0] ip_checksum = ~sum_final;

    // PAYLOAD SOURCES
    // A frame shorter than 60 bytes before its FCS is padded with zeros.
    // Both offsets leave from registers, because the sources decode them
    // into wide byte selects. The ARP offset runs one byte ahead of the
    // payload index, and the response offset two bytes ahead, because the
    // response memory answers two cycles after its address.
    wire        sending_arp = kind == KIND_ARP;
    wire [10:0] arp_last = (arp_length < 11'd60) ? 11'd59 : arp_length - 11'd1;
    wire [10:0] response_last = (response_length < 11'd18) ? 11'd17 : response_length - 11'd1;
    wire [10:0] payload_end = sending_arp ? arp_length : payload_length;
    wire [7:0]  payload_byte = sending_arp ? arp_data : response_data;

    // FRAME SEQUENCER
    reg        s1_valid;
    reg  [7:0] s1_byte;
    reg        s1_crc;                      // byte is covered by the FCS
    reg        s1_fcs;
    reg  [1:0] s1_fcs_index;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            state <= STATE_IDLE;
            kind <= KIND_EXPORT;
            index <= 11'd0;
            last_index <= 11'd0;
            frame_records <= 5'd0;
            header_load <= 1'b0;
            header_shift <= 1'b0;
            record_word <= 32'd0;
            record_offset <= 9'd0;
            checksum_sum <= 20'd0;
            sum_addresses <= 20'd0;
            sum_lengths <= 20'd0;
            destination_mac <= 48'd0;
            destination_ip <= 32'd0;
            source_port <= 16'd0;
            destination_port <= 16'd0;
            identification <= 16'd0;
            payload_length <= 11'd0;
            ip_length <= 16'd28;
            udp_length <= 16'd8;
            record_release <= 1'b0;
            record_release_count <= 5'd0;
            arp_done <= 1'b0;
            response_done <= 1'b0;
            count_hold_cycles <= 32'd0;
            s1_valid <= 1'b0;
            s1_byte <= 8'd0;
            s1_crc <= 1'b0;
            s1_fcs <= 1'b0;
            s1_fcs_index <= 2'd0;
            arp_offset <= 11'd0;
            response_offset <= 11'd0;
        end else begin
            record_release <= 1'b0;
            arp_done <= 1'b0;
            response_done <= 1'b0;
            s1_valid <= 1'b0;
            s1_byte <= 8'd0;
            s1_crc <= 1'b0;
            s1_fcs <= 1'b0;
            arp_offset <= 11'd0;
            response_offset <= 11'd0;
            header_load <= 1'b0;
            header_shift <= 1'b0;
            index <= index + 11'd1;

            case (state)
                STATE_IDLE: begin
                    index <= 11'd0;
                    record_offset <= 9'd0;
                    frame_records <= (record_count >= FULL_FRAME) ? FULL_FRAME[4:0] : record_count[4:0];
                    if (response_valid) begin
                        destination_mac <= response_mac;
                        destination_ip <= response_ip;
                        source_port <= register_port;
                        destination_port <= response_port;
                        identification <= 16'd0;
                        payload_length <= response_length;
                        ip_length <= {5'd0, response_length} + 16'd28;
                        udp_length <= {5'd0, response_length} + 16'd8;
                    end else begin
                        destination_mac <= collector_mac;
                        destination_ip <= collector_ip;
                        source_port <= export_source_port;
                        destination_port <= export_destination_port;
                        identification <= frame_sequence[15:0];
                        payload_length <= (record_count >= FULL_FRAME) ? 11'd1416 : {record_count[4:0], 6'd0} + 11'd8;
                        ip_length <= (record_count >= FULL_FRAME) ? 16'd1444 : {5'd0, record_count[4:0], 6'd0} + 16'd36;
                        udp_length <= (record_count >= FULL_FRAME) ? 16'd1424 : {5'd0, record_count[4:0], 6'd0} + 16'd16;
                    end

                    if (in_flight != 5'd0) begin
                        record_release <= !record_release;
                        record_release_count <= in_flight;
                    end else if (arp_valid) begin
                        state <= STATE_PREAMBLE;
                        kind <= KIND_ARP;
                        last_index <= arp_last;
                    end else if (response_valid) begin
                        state <= STATE_CHECKSUM;
                        kind <= KIND_RESPONSE;
                        last_index <= response_last;
                    end else if (export_start) begin
                        state <= STATE_CHECKSUM;
                        kind <= KIND_EXPORT;
                    end
                    if (!arp_valid && !response_valid && export_due && export_hold)
                        count_hold_cycles <= count_hold_cycles + 32'd1;
                end

                STATE_CHECKSUM: begin
                    sum_addresses <= {4'd0, device_ip[31:16]} + {4'd0, device_ip[15:0]} + {4'd0, destination_ip[31:16]};
                    sum_lengths <= {4'd0, destination_ip[15:0]} + {4'd0, ip_length} + {4'd0, identification};
                    checksum_sum <= sum_addresses + sum_lengths + sum_constant;
                    if (kind == KIND_EXPORT)
                        last_index <= {frame_records, 6'd0} - 11'd1;
                    if (index == 11'd1)
                        header_load <= 1'b1;
                    if (index == 11'd2) begin
                        state <= STATE_PREAMBLE;
                        index <= 11'd0;
                    end
                end

                STATE_PREAMBLE: begin
                    s1_valid <= 1'b1;
                    s1_byte <= (index == 11'd7) ? 8'hd5 : 8'h55;
                    if (index == 11'd7) begin
                        state <= sending_arp ? STATE_PAYLOAD : STATE_HEADER;
                        index <= 11'd0;
                        if (sending_arp)
                            arp_offset <= 11'd1;
                        else
                            header_shift <= 1'b1;
                    end
                end

                // 50 header bytes for an export, 42 for a response.
                STATE_HEADER: begin
                    s1_valid <= 1'b1;
                    s1_crc <= 1'b1;
                    s1_byte <= header[399:392];
                    header_shift <= 1'b1;
                    if (kind == KIND_RESPONSE && index == 11'd40)
                        response_offset <= 11'd1;
                    if (kind == KIND_RESPONSE && index == 11'd41) begin
                        state <= STATE_PAYLOAD;
                        index <= 11'd0;
                        response_offset <= 11'd2;
                        header_shift <= 1'b0;
                    end
                    if (kind == KIND_EXPORT && index == 11'd49) begin
                        state <= STATE_RECORDS;
                        header_shift <= 1'b0;
                        index <= 11'd0;
                        record_word <= record_data;
                        record_offset <= record_offset + 9'd1;
                    end
                end

                STATE_RECORDS: begin
                    s1_valid <= 1'b1;
                    s1_crc <= 1'b1;
                    s1_byte <= record_word[31:24];
                    record_word <= {record_word[23:0], 8'd0};
                    if (index[1:0] == 2'd3) begin
                        record_word <= record_data;
                        record_offset <= record_offset + 9'd1;
                    end
                    if (index == last_index) begin
                        state <= STATE_FCS;
                        index <= 11'd0;
                    end
                end

                STATE_PAYLOAD: begin
                    s1_valid <= 1'b1;
                    s1_crc <= 1'b1;
                    s1_byte <= (index < payload_end) ? payload_byte : 8'd0;
                    if (index == last_index) begin
                        state <= STATE_FCS;
                        index <= 11'd0;
                    end else if (sending_arp) begin
                        arp_offset <= index + 11'd2;
                    end else begin
                        response_offset <= index + 11'd3;
                    end
                end

                STATE_FCS: begin
                    s1_valid <= 1'b1;
                    s1_fcs <= 1'b1;
                    s1_fcs_index <= index[1:0];
                    if (index == 11'd3) begin
                        state <= STATE_GAP;
                        index <= 11'd0;
                        arp_done <= kind == KIND_ARP;
                        response_done <= kind == KIND_RESPONSE;
                        if (kind == KIND_EXPORT) begin
                            record_release <= 1'b1;
                            record_release_count <= frame_records;
                        end
                    end
                end

                default: begin
                    if (index == 11'd11)
                        state <= STATE_IDLE;
                end
            endcase
        end
    end

    // HEADER
    // Loaded in the last checksum cycle and shifted out from the top byte.
    // The two enables are decoded a cycle early, because they reach all 400
    // flops.
    always @(posedge clk or posedge reset) begin
        if (reset)
            header <= 400'd0;
        else if (header_load)
            header <= {destination_mac, device_mac, 16'h0800,
                       16'h4500, ip_length, identification, 16'h4000, 8'd64, 8'd17, ip_checksum,
                       device_ip, destination_ip,
                       source_port, destination_port, udp_length, 16'd0,
                       EXPORT_VERSION, 3'd0, frame_records, 16'd0, frame_sequence};
        else if (header_shift)
            header <= {header[391:0], 8'd0};
    end

    // FRAME SEQUENCE NUMBER
    // Counts export frames sent whole and restarts with a reset.
    always @(posedge clk or posedge reset) begin
        if (reset)
            frame_sequence <= 32'd0;
        else if (state == STATE_FCS && index == 11'd3 && kind == KIND_EXPORT)
            frame_sequence <= frame_sequence + 32'd1;
    end

    // RESPONSE SENT
    // The last FCS byte passes s1, tx_data and the output DDR register
    // after response_done. A reset commanded by the response waits for this
    // copy, because the reset clears those registers with the bytes in them.
    reg [5:0] response_leaving;

    always @(posedge clk or posedge reset) begin
        if (reset)
            response_leaving <= 6'd0;
        else
            response_leaving <= {response_leaving[4:0], response_done};
    end

    assign response_sent = response_leaving[5];

    // FCS AND OUTPUT
    reg  [31:0] crc;
    wire [31:0] crc_next;

    crc32_8 crc_step (
        .crc(crc),
        .data(s1_byte),
        .next(crc_next)
    );

    wire [31:0] fcs = ~crc;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            crc <= 32'hffffffff;
            tx_enable <= 1'b0;
            tx_data <= 8'd0;
        end else begin
            if (s1_crc)
                crc <= crc_next;
            else if (!s1_fcs)
                crc <= 32'hffffffff;

            tx_enable <= s1_valid;
            tx_data <= s1_fcs ? fcs[8 * s1_fcs_index +: 8] : s1_byte;
        end
    end

endmodule

`default_nettype wire
