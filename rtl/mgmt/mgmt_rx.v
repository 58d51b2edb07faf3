// Management receive: RGMII MAC, frame FIFO to the system clock, frame byte stream and ARP replies.

`default_nettype none

module mgmt_rx (
    // RECEIVE SIDE
    input  wire        rx_clk,              // mgmt_rx_clk
    // The system side samples rx_power_on_reset through flops as well, to
    // read no frame while the receive side has not yet been reset.
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rx_power_on_reset,
    /* verilator lint_on SYNCASYNCNET */
    input  wire        rx_reset,
    input  wire        rx_block,            // reset announced, no commit and no count
    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,
    output wire        link_up,
    output reg  [31:0] count_dropped,       // frames for us that found the FIFO full

    // SYSTEM SIDE
    input  wire        sys_clk,
    input  wire        sys_power_on_reset,
    // The receive side also samples sys_reset through two flops, to refuse
    // frames while the reader is in reset.
    /* verilator lint_off SYNCASYNCNET */
    input  wire        sys_reset,
    /* verilator lint_on SYNCASYNCNET */
    input  wire [47:0] device_mac,
    input  wire [31:0] device_ip,

    // FRAME STREAM, DESTINATION MAC TO FCS
    output reg         frame_valid,
    output reg  [7:0]  frame_data,
    output reg  [10:0] frame_index,
    output reg         frame_last,
    input  wire        frame_ready,             // reader can take a whole frame

    // ARP REPLY TO MANAGEMENT TRANSMIT
    output reg         arp_valid,
    output wire [10:0] arp_length,
    input  wire [10:0] arp_offset,
    output reg  [7:0]  arp_data,
    input  wire        arp_done,
    output reg  [31:0] count_arp_replies
);

    // MAC
    wire       rx_dv;
    wire       rx_er;
    wire [7:0] rx_data;
    wire       mac_valid;
    wire [7:0] mac_data;
    wire       mac_end;
    wire       mac_good;

    rgmii_rx pins (
        .rx_clk(rx_clk),
        .power_on_reset(rx_power_on_reset),
        .rgmii_rxd(rgmii_rxd),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rx_dv(rx_dv),
        .rx_er(rx_er),
        .rx_data(rx_data),
        .link_up(link_up)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    mac_rx mac (
        .clk(rx_clk),
        .reset(rx_reset),
        .rx_dv(rx_dv),
        .rx_er(rx_er),
        .rx_data(rx_data),
        .time_now(38'd0),
        .time_valid(1'b1),
        .frame_start(),
        .frame_time(),
        .frame_time_valid(),
        .data_valid(mac_valid),
        .data(mac_data),
        .frame_end(mac_end),
        .frame_good(mac_good),
        .error_rx_er(),
        .error_preamble(),
        .error_runt(),
        .error_oversize(),
        .error_fcs()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // FRAME MEMORY
    // 4096 entries of {last, byte} in two banks of one block RAM each.
    // Frames are stored whole and published by count, so every crossing
    // pointer steps by one. The writer learns the free space from the count
    // of frames the reader has consumed and the start address kept for each
    // of up to 15 frames in flight. Each bank's output register comes
    // before the bank select.
    reg        write_enable;
    reg [11:0] write_address;
    reg [8:0]  write_word;

    // DESTINATION FILTER
    // The device MAC is quasi-static (it changes only by a register write)
    // and is sampled through two flops. Only frames to the device MAC or to
    // broadcast are kept. The address bytes are reversed and padded to
    // eight, so the byte number selects without arithmetic.
    (* keep *) reg [47:0] device_mac_meta;
    reg  [47:0] device_mac_rx;
    reg  [2:0]  byte_number;
    reg         to_device;
    reg         to_broadcast;
    wire [63:0] device_bytes = {16'd0, device_mac_rx[7:0], device_mac_rx[15:8], device_mac_rx[23:16],
                                device_mac_rx[31:24], device_mac_rx[39:32], device_mac_rx[47:40]};
    wire [7:0]  device_byte = device_bytes[{byte_number, 3'd0} +: 8];

    always @(posedge rx_clk) begin
        device_mac_meta <= device_mac;
        device_mac_rx <= device_mac_meta;
    end

    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            byte_number <= 3'd0;
            to_device <= 1'b1;
            to_broadcast <= 1'b1;
        end else if (mac_end) begin
            byte_number <= 3'd0;
            to_device <= 1'b1;
            to_broadcast <= 1'b1;
        end else if (mac_valid && byte_number != 3'd6) begin
            byte_number <= byte_number + 3'd1;
            to_device <= to_device && mac_data == device_byte;
            to_broadcast <= to_broadcast && mac_data == 8'hff;
        end
    end

    wire for_device = to_device || to_broadcast;

    // READER IN RESET
    // The FIFO reports full while its reader is in reset.
    (* keep *) reg reader_reset_meta;
    reg            reader_reset;

    always @(posedge rx_clk or posedge rx_power_on_reset) begin
        if (rx_power_on_reset) begin
            reader_reset_meta <= 1'b1;
            reader_reset <= 1'b1;
        end else begin
            reader_reset_meta <= sys_reset;
            reader_reset <= reader_reset_meta;
        end
    end

    // WRITE SIDE
    reg  [4:0]  committed;                  // frames published, power-on reset only
    reg  [11:0] base;                       // start of the frame being written
    reg  [11:0] frame_starts [0:15];
    reg  [11:0] shadow;                     // next byte address of the frame
    reg         held_valid;
    reg  [7:0]  held_byte;
    reg         frame_overflow;
    wire [4:0]  consumed_synced;
    wire [4:0]  committed_synced;

    // The space check takes two registered steps, so it lags the writes by
    // two cycles. It keeps three entries spare, which covers the bytes
    // written meanwhile, and frames are far more than two cycles apart for
    // the frame count.
    wire [4:0]  in_flight = committed - consumed_synced;
    reg  [11:0] limit;
    reg         frames_full;
    reg         room;
    // An announced reset stops byte writes and commits before it asserts,
    // because the pointers and frame starts take only the power-on reset and
    // the reset clears the write address of a frame in progress at once
    wire        commit = mac_end && mac_good && for_device && held_valid && !frame_overflow && room && !rx_block;

    always @(posedge rx_clk or posedge rx_power_on_reset) begin
        if (rx_power_on_reset) begin
            limit <= 12'd0;
            frames_full <= 1'b1;
            room <= 1'b0;
        end else begin
            limit <= (in_flight == 5'd0) ? base : frame_starts[consumed_synced[3:0]];
            frames_full <= in_flight >= 5'd15 || reader_reset;
            room <= shadow - limit < 12'hffc && !frames_full;
        end
    end

    // The last byte of a frame is known only at frame_end, so every byte is
    // written one byte late, and the held byte goes out with its flag at the
    // end of a good frame.
    always @(*) begin
        write_enable = 1'b0;
        write_address = shadow;
        write_word = {1'b0, held_byte};
        if (mac_valid && held_valid && !frame_overflow && room && !rx_block)
            write_enable = 1'b1;
        if (commit) begin
            write_enable = 1'b1;
            write_word = {1'b1, held_byte};
        end
    end

    always @(posedge rx_clk) begin
        if (commit)
            frame_starts[committed[3:0]] <= base;
    end

    always @(posedge rx_clk or posedge rx_power_on_reset) begin
        if (rx_power_on_reset) begin
            committed <= 5'd0;
            base <= 12'd0;
        end else if (commit) begin
            committed <= committed + 5'd1;
            base <= shadow + 12'd1;
        end
    end

    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            shadow <= 12'd0;
            held_valid <= 1'b0;
            held_byte <= 8'd0;
            frame_overflow <= 1'b0;
        end else begin
            if (mac_valid) begin
                held_valid <= 1'b1;
                held_byte <= mac_data;
                if (held_valid && !frame_overflow) begin
                    if (room)
                        shadow <= shadow + 12'd1;
                    else
                        frame_overflow <= 1'b1;
                end
            end

            if (mac_end) begin
                held_valid <= 1'b0;
                frame_overflow <= 1'b0;
                if (commit)
                    shadow <= shadow + 12'd1;
                else
                    shadow <= base;
            end

            // The shadow restarts from the published base after a reset.
            if (!held_valid && !mac_valid && !mac_end)
                shadow <= base;
        end
    end

    // Counted across resets of the receive side.
    always @(posedge rx_clk or posedge rx_power_on_reset) begin
        if (rx_power_on_reset)
            count_dropped <= 32'd0;
        else if (mac_end && mac_good && for_device && held_valid && !commit && !rx_block)
            count_dropped <= count_dropped + 32'd1;
    end

    gray_sync #(
        .WIDTH(5)
    ) committed_crossing (
        .source_clk(rx_clk),
        .source_reset(rx_power_on_reset),
        .source_count(committed),
        .clk(sys_clk),
        .reset(sys_power_on_reset),
        .count(committed_synced)
    );

    // READ SIDE
    // The frame base and the consumed count take only the power-on reset. A
    // reset of the reader while it is inside a frame reads that frame again
    // from its start.
    reg  [4:0]  consumed;
    reg  [11:0] read_base;
    reg  [11:0] read_offset;
    reg         reading;
    reg         read_issued;
    reg  [11:0] frame_length;
    reg         frame_done;
    reg         frame_long;                 // frame_index >= 45

    wire [11:0] read_address = read_base + read_offset;
    wire [8:0]  low_register;
    wire [8:0]  high_register;
    reg         high_read;
    reg         high_register_select;

    block_ram #(
        .WIDTH(9),
        .ADDRESS_WIDTH(11),
        .DUAL_CLOCK(1)
    ) bank_low (
        .write_clock(rx_clk),
        .write_enable(write_enable && !write_address[11]),
        .write_address(write_address[10:0]),
        .write_data(write_word),
        .read_clock(sys_clk),
        .read_address(read_address[10:0]),
        .read_data(low_register),
        .read_used(1'b1)
    );

    block_ram #(
        .WIDTH(9),
        .ADDRESS_WIDTH(11),
        .DUAL_CLOCK(1)
    ) bank_high (
        .write_clock(rx_clk),
        .write_enable(write_enable && write_address[11]),
        .write_address(write_address[10:0]),
        .write_data(write_word),
        .read_clock(sys_clk),
        .read_address(read_address[10:0]),
        .read_data(high_register),
        .read_used(1'b1)
    );

    always @(posedge sys_clk) begin
        high_read <= read_address[11];
        high_register_select <= high_read;
    end

    always @(posedge sys_clk or posedge sys_power_on_reset) begin
        if (sys_power_on_reset) begin
            consumed <= 5'd0;
            read_base <= 12'd0;
        end else if (frame_done) begin
            consumed <= consumed + 5'd1;
            read_base <= read_base + frame_length;
        end
    end

    gray_sync #(
        .WIDTH(5)
    ) consumed_crossing (
        .source_clk(sys_clk),
        .source_reset(sys_power_on_reset),
        .source_count(consumed),
        .clk(rx_clk),
        .reset(rx_power_on_reset),
        .count(consumed_synced)
    );

    // WRITER IN RESET
    // The frame count of a receive side whose clock has not yet run means
    // nothing, so no frame is read while its power-on reset is seen here.
    // The last three stages cover the four-cycle latency of the count
    // crossing, which starts from zero on the same receive edge.
    (* keep *) reg writer_reset_meta;
    reg [2:0]      writer_reset;

    always @(posedge sys_clk or posedge sys_power_on_reset) begin
        if (sys_power_on_reset) begin
            writer_reset_meta <= 1'b1;
            writer_reset <= 3'b111;
        end else begin
            writer_reset_meta <= rx_power_on_reset;
            writer_reset <= {writer_reset[1:0], writer_reset_meta};
        end
    end

    // A frame is read only while no ARP reply waits, so the reply fields
    // stay put, and only while the register protocol can take it, so a
    // request that arrives during execution waits here. A memory word comes
    // out two cycles after its address, so the reader issues two addresses
    // past the last byte and drops their words.
    wire frame_waiting = committed_synced != consumed && writer_reset == 3'b000;
    wire [8:0]  read_register = high_register_select ? high_register : low_register;
    reg  [11:0] offset_read;                // offset in the address registers
    reg  [11:0] offset_register;            // offset of read_register
    reg         register_valid;

    always @(posedge sys_clk or posedge sys_reset) begin
        if (sys_reset) begin
            reading <= 1'b0;
            read_issued <= 1'b0;
            read_offset <= 12'd0;
            offset_read <= 12'd0;
            offset_register <= 12'd0;
            register_valid <= 1'b0;
            frame_length <= 12'd0;
            frame_done <= 1'b0;
            frame_valid <= 1'b0;
            frame_data <= 8'd0;
            frame_index <= 11'd0;
            frame_long <= 1'b0;
            frame_last <= 1'b0;
        end else begin
            frame_done <= 1'b0;
            frame_valid <= 1'b0;
            frame_last <= 1'b0;
            read_issued <= reading;
            offset_read <= read_offset;
            register_valid <= read_issued;
            offset_register <= offset_read;

            if (!reading && !read_issued && !register_valid && !frame_done && frame_waiting && !arp_valid && frame_ready) begin
                reading <= 1'b1;
                read_offset <= 12'd0;
            end

            if (reading)
                read_offset <= read_offset + 12'd1;

            if (register_valid) begin
                frame_valid <= 1'b1;
                frame_data <= read_register[7:0];
                frame_index <= offset_register[10:0];
                frame_long <= offset_register[10:0] >= 11'd45;
                if (read_register[8]) begin
                    frame_last <= 1'b1;
                    frame_done <= 1'b1;
                    frame_length <= offset_register + 12'd1;
                    reading <= 1'b0;
                    read_issued <= 1'b0;
                    register_valid <= 1'b0;
                end
            end
        end
    end

    // ARP
    // A request (operation 1) for the device address gets a 42-byte reply,
    // which management transmit pads to 60.
    reg [79:0] fixed;                       // EtherType to operation
    reg [47:0] sender_mac;
    reg [31:0] sender_ip;
    reg [31:0] target_ip;

    always @(posedge sys_clk) begin
        if (frame_valid) begin
            if (frame_index >= 11'd12 && frame_index < 11'd22)
                fixed <= {fixed[71:0], frame_data};
            if (frame_index >= 11'd22 && frame_index < 11'd28)
                sender_mac <= {sender_mac[39:0], frame_data};
            if (frame_index >= 11'd28 && frame_index < 11'd32)
                sender_ip <= {sender_ip[23:0], frame_data};
            if (frame_index >= 11'd38 && frame_index < 11'd42)
                target_ip <= {target_ip[23:0], frame_data};
        end
    end

    // The operation bytes end at least 24 cycles before the frame does, so
    // the request compare is registered.
    reg request;

    always @(posedge sys_clk)
        request <= fixed == 80'h0806_0001_0800_06_04_0001;

    assign arp_length = 11'd42;

    wire [335:0] reply = {sender_mac, device_mac, 16'h0806, 16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002,
                          device_mac, device_ip, sender_mac, sender_ip};

    // The reply is padded to 64 bytes and byte-reversed, so the offset
    // selects its byte without arithmetic.
    wire [511:0] reply_bytes;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin : reply_byte
            if (byte_index < 42) begin : used
                assign reply_bytes[8 * byte_index +: 8] = reply[335 - 8 * byte_index -: 8];
            end else begin : padding
                assign reply_bytes[8 * byte_index +: 8] = 8'd0;
            end
        end
    endgenerate

    always @(posedge sys_clk) begin
        arp_data <= (arp_offset[10:6] == 5'd0) ? reply_bytes[{arp_offset[5:0], 3'd0} +: 8] : 8'd0;
    end

    always @(posedge sys_clk or posedge sys_reset) begin
        if (sys_reset) begin
            arp_valid <= 1'b0;
            count_arp_replies <= 32'd0;
        end else begin
            if (arp_done)
                arp_valid <= 1'b0;
            if (frame_done && frame_long && request && target_ip == device_ip) begin
                arp_valid <= 1'b1;
                count_arp_replies <= count_arp_replies + 32'd1;
            end
        end
    end

endmodule

`default_nettype wire
