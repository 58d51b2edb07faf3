// Management receive from RGMII pins: frame stream, FCS rejection, FIFO overflow and ARP replies.

`timescale 1ns / 1ps
`default_nettype none

module tb_mgmt_rx;

    reg rx_clk = 1'b0;
    reg sys_clk = 1'b0;
    always #4.02 rx_clk = !rx_clk;
    always #4 sys_clk = !sys_clk;

    reg         rx_power_on_reset;
    reg         rx_reset;
    reg         sys_power_on_reset;
    reg         sys_reset;
    reg  [3:0]  rgmii_rxd;
    reg         rgmii_rx_ctl;
    reg  [31:0] device_ip;
    reg  [10:0] reply_offset;
    reg         reply_done;

    wire        link_up;
    wire [31:0] count_dropped;
    wire        frame_valid;
    wire [7:0]  frame_data;
    wire [10:0] frame_index;
    wire        frame_last;
    wire        reply_valid;
    wire [10:0] reply_length;
    wire [7:0]  reply_data;
    wire [31:0] count_arp_replies;

    mgmt_rx dut (
        .rx_clk(rx_clk),
        .rx_power_on_reset(rx_power_on_reset),
        .rx_reset(rx_reset),
        .rx_block(1'b0),
        .rgmii_rxd(rgmii_rxd),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .link_up(link_up),
        .count_dropped(count_dropped),
        .sys_clk(sys_clk),
        .sys_power_on_reset(sys_power_on_reset),
        .sys_reset(sys_reset),
        .device_mac(48'h025254540001),
        .device_ip(device_ip),
        .frame_valid(frame_valid),
        .frame_data(frame_data),
        .frame_index(frame_index),
        .frame_last(frame_last),
        .frame_ready(1'b1),
        .arp_valid(reply_valid),
        .arp_length(reply_length),
        .arp_offset(reply_offset),
        .arp_data(reply_data),
        .arp_done(reply_done),
        .count_arp_replies(count_arp_replies)
    );

    integer errors, bad, index;

    // FRAME BUILDER
    // Bytes from destination MAC to end of payload, the FCS is appended here
    // with an independent bit-serial CRC-32.
    reg [7:0] frame [0:2047];
    integer   frame_size;

    function [31:0] crc_bits(input [31:0] crc, input [7:0] data);
        integer bit_index;
        reg feedback;
        begin
            crc_bits = crc;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                feedback = crc_bits[0] ^ data[bit_index];
                crc_bits = crc_bits >> 1;
                if (feedback)
                    crc_bits = crc_bits ^ 32'hEDB88320;
            end
        end
    endfunction

    task add_fcs(input corrupt);
        reg [31:0] crc;
        integer position;
        begin
            crc = 32'hffffffff;
            for (position = 0; position < frame_size; position = position + 1)
                crc = crc_bits(crc, frame[position]);
            crc = ~crc;
            if (corrupt)
                crc = crc ^ 32'h00010000;
            frame[frame_size] = crc[7:0];
            frame[frame_size + 1] = crc[15:8];
            frame[frame_size + 2] = crc[23:16];
            frame[frame_size + 3] = crc[31:24];
            frame_size = frame_size + 4;
        end
    endtask

    task put_bytes(input integer position, input integer count, input [8*42-1:0] bytes);
        integer offset;
        begin
            for (offset = 0; offset < count; offset = offset + 1)
                frame[position + offset] = bytes[8 * (count - 1 - offset) +: 8];
        end
    endtask

    // ARP request from 02:00:00:00:00:99 at 192.0.2.1 for target, padded to 60.
    task arp_request(input [31:0] target);
        integer position;
        begin
            put_bytes(0, 42, {48'hffffffffffff, 48'h020000000099, 16'h0806, 16'h0001, 16'h0800,
                              8'd6, 8'd4, 16'h0001, 48'h020000000099, 32'hC0000201, 48'h000000000000, target});
            for (position = 42; position < 60; position = position + 1)
                frame[position] = 8'h00;
            frame_size = 60;
        end
    endtask

    task udp_frame(input integer length, input [7:0] seed);
        integer position;
        begin
            for (position = 0; position < length; position = position + 1)
                frame[position] = seed + position[7:0];
            put_bytes(0, 14, {48'h025254540001, 48'h020000000099, 16'h0800});
            frame_size = length;
        end
    endtask

    `include "rgmii_driver.vh"

    // STREAM MONITOR
    reg [7:0] seen [0:2047];
    integer   seen_frames;
    integer   seen_size;
    integer   stream_errors;

    initial begin
        seen_frames = 0;
        stream_errors = 0;
    end

    always @(posedge sys_clk) begin
        if (frame_valid) begin
            seen[frame_index] <= frame_data;
            if (frame_last) begin
                seen_size <= frame_index + 1;
                seen_frames <= seen_frames + 1;
            end
        end
    end

    task expect_stream(input integer frames, input [8*16-1:0] name);
        integer position;
        begin
            repeat (frame_size + 100) @(posedge sys_clk);
            if (seen_frames != frames) begin
                $display("FAIL %0s: %0d frames on the stream, expected %0d", name, seen_frames, frames);
                errors = errors + 1;
            end else begin
                if (seen_size != frame_size) begin
                    $display("FAIL %0s: length %0d, expected %0d", name, seen_size, frame_size);
                    errors = errors + 1;
                end
                for (position = 0; position < frame_size; position = position + 1)
                    if (seen[position] !== frame[position]) begin
                        $display("FAIL %0s byte %0d: got %h, expected %h", name, position, seen[position], frame[position]);
                        errors = errors + 1;
                    end
            end
        end
    endtask

    // REPLY READER
    // Acts as management transmit: reads the reply by offset and ends it.
    reg [7:0] reply [0:63];

    task take_reply;
        integer position;
        begin
            for (position = 0; position < 43; position = position + 1) begin
                @(posedge sys_clk);
                reply_offset <= position[10:0];
                if (position > 1)
                    reply[position - 2] = reply_data;
            end
            @(posedge sys_clk);
            reply[41] = reply_data;
            reply_done <= 1'b1;
            @(posedge sys_clk);
            reply_done <= 1'b0;
        end
    endtask

    // Worked out by hand: to the requester, from the device, operation 2.
    localparam [335:0] ARP_REPLY = {
        48'h020000000099, 48'h025254540001, 16'h0806, 16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002,
        48'h025254540001, 32'hC000020A, 48'h020000000099, 32'hC0000201};

    task expect_reply;
        integer position;
        begin
            if (reply_length != 11'd42) begin
                $display("FAIL reply length %0d", reply_length);
                errors = errors + 1;
            end
            for (position = 0; position < 42; position = position + 1)
                if (reply[position] !== ARP_REPLY[335 - 8 * position -: 8]) begin
                    $display("FAIL reply byte %0d: got %h, expected %h", position, reply[position],
                             ARP_REPLY[335 - 8 * position -: 8]);
                    errors = errors + 1;
                end
        end
    endtask

    initial begin
        errors = 0;
        if (!$value$plusargs("bad=%d", bad))
            bad = 0;
        device_ip = (bad == 2) ? 32'hC000020B : 32'hC000020A;
        rgmii_rxd = 4'b1101;
        rgmii_rx_ctl = 1'b0;
        reply_offset = 11'd0;
        reply_done = 1'b0;
        rx_power_on_reset = 1'b1;
        sys_power_on_reset = 1'b1;
        rx_reset = 1'b1;
        sys_reset = 1'b1;
        #40;
        rx_power_on_reset = 1'b0;
        sys_power_on_reset = 1'b0;
        #40;
        rx_reset = 1'b0;
        sys_reset = 1'b0;
        repeat (10) drive_byte(1'b0, 8'h00);
        if (!link_up) begin
            $display("FAIL link not up from in-band status");
            errors = errors + 1;
        end

        // ARP REQUEST FOR THE DEVICE
        arp_request(32'hC000020A);
        add_fcs(bad == 1);
        send_frame;
        expect_stream(1, "arp frame");
        if (!reply_valid) begin
            $display("FAIL no ARP reply");
            errors = errors + 1;
        end else begin
            take_reply;
            expect_reply;
        end

        // NOT FOR US, BAD FCS
        // A request for another address gets no reply and a frame with a
        // bad FCS never reaches the stream.
        arp_request(32'hC0000263);
        add_fcs(1'b0);
        send_frame;
        expect_stream(2, "other arp");
        udp_frame(100, 8'h40);
        add_fcs(1'b1);
        send_frame;
        repeat (100) @(posedge sys_clk);
        if (seen_frames != 2 || reply_valid) begin
            $display("FAIL bad FCS: %0d frames, reply %b", seen_frames, reply_valid);
            errors = errors + 1;
        end

        // A frame to another unicast address is discarded.
        udp_frame(100, 8'h50);
        frame[5] = 8'h02;
        add_fcs(1'b0);
        send_frame;
        repeat (300) @(posedge sys_clk);
        if (seen_frames != 2) begin
            $display("FAIL a frame to another address reached the stream");
            errors = errors + 1;
        end

        // ORDINARY FRAME
        udp_frame(300, 8'h20);
        add_fcs(1'b0);
        send_frame;
        if (bad == 3)
            frame[150] = frame[150] ^ 8'h80;
        expect_stream(3, "udp frame");

        // FRAMES WAIT BEHIND A REPLY
        // While a reply waits, frames stay queued. Four 1000-byte frames fit
        // in 4096 bytes, the fifth is dropped and counted, and the four
        // stream out once the reply has been taken.
        arp_request(32'hC000020A);
        add_fcs(1'b0);
        send_frame;
        repeat (100) @(posedge sys_clk);
        for (index = 0; index < 5; index = index + 1) begin
            udp_frame(1000, 8'h60);
            add_fcs(1'b0);
            send_frame;
        end
        repeat (100) @(posedge sys_clk);
        if (seen_frames != 4 || count_dropped != 32'd1) begin
            $display("FAIL held frames: %0d on the stream, %0d dropped", seen_frames, count_dropped);
            errors = errors + 1;
        end
        take_reply;
        expect_reply;
        repeat (6000) @(posedge sys_clk);
        if (seen_frames != 8 || count_arp_replies != 32'd2) begin
            $display("FAIL after the reply: %0d frames, %0d replies", seen_frames, count_arp_replies);
            errors = errors + 1;
        end
        expect_stream(8, "last held frame");

        // READER IN RESET
        // Frames that arrive while the system side is in reset are dropped
        // and counted, and the stream resumes after it.
        @(posedge sys_clk);
        sys_reset <= 1'b1;
        udp_frame(200, 8'h70);
        add_fcs(1'b0);
        send_frame;
        @(posedge sys_clk);
        sys_reset <= 1'b0;
        repeat (300) @(posedge sys_clk);
        if (seen_frames != 8 || count_dropped != 32'd2) begin
            $display("FAIL reader reset: %0d frames, %0d dropped", seen_frames, count_dropped);
            errors = errors + 1;
        end
        udp_frame(200, 8'h78);
        add_fcs(1'b0);
        send_frame;
        expect_stream(9, "after reader reset");

        // ARP REPLY FOR THE DEVICE
        // Only a request (operation 1) is answered. The reply count restarted
        // with the reader reset.
        arp_request(32'hC000020A);
        frame[21] = 8'h02;
        add_fcs(1'b0);
        send_frame;
        expect_stream(10, "arp operation 2");
        repeat (20) @(posedge sys_clk);
        if (reply_valid || count_arp_replies != 32'd0) begin
            $display("FAIL operation 2 answered: reply %b, %0d replies", reply_valid, count_arp_replies);
            errors = errors + 1;
        end

        if (errors == 0)
            $display("PASS tb_mgmt_rx");
        else
            $display("FAIL tb_mgmt_rx: %0d errors", errors);
        $finish;
    end

    initial begin
        #3_000_000;
        $display("FAIL tb_mgmt_rx: timeout");
        $finish;
    end

endmodule

`default_nettype wire
