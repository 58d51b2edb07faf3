// Commanded management receive reset against frames ending around its request, at every phase.
`timescale 1ns / 1ps
`default_nettype none

module tb_mgmt_rx_reset;

    // The receive clock runs 0.5 per mille slow, so its phase against
    // sys_clk moves by about 1 ns from one trial to the next.
    reg sys_clk = 1'b0;
    reg eng_clk = 1'b0;
    reg rx_clk = 1'b0;
    always #4 sys_clk = !sys_clk;
    always #5.333 eng_clk = !eng_clk;
    always #4.002 rx_clk = !rx_clk;

    localparam real RX_PERIOD = 8.004;
    localparam BLOCK_EDGES = 16;            // rx_clk edges with commits stopped before the reset

    reg reset_n = 1'b0;
    reg mgmt_rx_command = 1'b0;
    reg [3:0] rgmii_rxd = 4'b1101;
    reg rgmii_rx_ctl = 1'b0;

    wire sys_power_on_reset;
    wire sys_reset;
    wire rx_power_on_reset;
    wire rx_reset;
    wire link_up;
    wire [31:0] count_dropped;
    wire frame_valid;
    wire [7:0] frame_data;
    wire [10:0] frame_index;
    wire frame_last;
    wire arp_valid;
    wire [10:0] arp_length;
    wire [7:0] arp_data;
    wire [31:0] count_arp_replies;

    // A receive side without the block input runs with it absent, and the
    // bench then takes the block as always low.
`ifdef NO_RX_BLOCK
    wire rx_block = 1'b0;
`else
    wire rx_block;
`endif

    /* verilator lint_off PINCONNECTEMPTY */
    reset_ctrl resets (
        .reset_n(reset_n), .locked(1'b1),
        .sys_clk(sys_clk), .eng_clk(eng_clk), .mgmt_rx_clk(rx_clk),
        .sys_command(1'b0), .eng_command(1'b0), .mgmt_rx_command(mgmt_rx_command),
        .power_on_reset(), .sys_power_on_reset(sys_power_on_reset), .sys_reset(sys_reset),
        .time_hold(), .time_restart(),
        .eng_power_on_reset(), .eng_reset_request(), .eng_reset(),
`ifndef NO_RX_BLOCK
        .mgmt_rx_block(rx_block),
`endif
        .mgmt_rx_power_on_reset(rx_power_on_reset), .mgmt_rx_reset(rx_reset));
    /* verilator lint_on PINCONNECTEMPTY */

    mgmt_rx dut (
        .rx_clk(rx_clk), .rx_power_on_reset(rx_power_on_reset), .rx_reset(rx_reset),
`ifndef NO_RX_BLOCK
        .rx_block(rx_block),
`endif
        .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
        .link_up(link_up), .count_dropped(count_dropped),
        .sys_clk(sys_clk), .sys_power_on_reset(sys_power_on_reset), .sys_reset(sys_reset),
        .device_mac(48'h025254540001), .device_ip(32'hC000020A),
        .frame_valid(frame_valid), .frame_data(frame_data), .frame_index(frame_index),
        .frame_last(frame_last), .frame_ready(1'b1),
        .arp_valid(arp_valid), .arp_length(arp_length), .arp_offset(11'd0), .arp_data(arp_data),
        .arp_done(1'b0), .count_arp_replies(count_arp_replies));

    integer errors = 0;
    integer bad = 0;

    task fail(input [8*100-1:0] message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL %0t: %0s", $time, message);
        end
    endtask

    // PLANTED FAULTS
    // 1 the receive side never sees the block, 2 the reset asserts as soon
    // as the block rises, 3 commits and 4 byte writes go on while blocked
    wire commit_unblocked = dut.mac_end && dut.mac_good && dut.for_device && dut.held_valid
                            && !dut.frame_overflow && dut.room;
    wire write_unblocked = dut.mac_valid && dut.held_valid && !dut.frame_overflow && dut.room
                           || commit_unblocked;

    initial begin
        if (!$value$plusargs("bad=%d", bad))
            bad = 0;
        case (bad)
`ifndef NO_RX_BLOCK
            1: force dut.rx_block = 1'b0;
            2: force resets.mgmt_rx_domain.quiet = resets.mgmt_rx_domain.request_sync;
`endif
            3: force dut.commit = commit_unblocked;
            4: force dut.write_enable = write_unblocked;
            default: ;
        endcase
    end

    // RECEIVE SIDE PROBES
    // The registers below take only the power-on reset. An asynchronous
    // reset that lands near an edge where one of them is enabled could
    // half-update it, so every enable must have been low for a whole
    // rx_clk period when the domain reset rises.
    wire drop_enable = dut.mac_end && dut.mac_good && dut.for_device && dut.held_valid && !dut.commit
                       && !rx_block;
    wire commit_enable = dut.commit || drop_enable;
    wire good_end = dut.mac_end && dut.mac_good && dut.for_device && dut.held_valid;

    reg      powered = 1'b0;
    realtime commit_low_since = 0.0;
    realtime write_low_since = 0.0;
    integer  block_run = 0;
    integer  resets_seen = 0;
    integer  resets_unblocked = 0;
    integer  resets_near_commit = 0;
    integer  resets_near_write = 0;
    integer  blocked_ends = 0;
    integer  commits = 0;
    integer  block_least = 1000;
    integer  block_most = 0;
    integer  reset_edges = 0;
    integer  reset_least = 1000;
    integer  reset_most = 0;

    always @(commit_enable)
        commit_low_since = commit_enable === 1'b0 ? $realtime : 1.0e12;

    always @(dut.write_enable)
        write_low_since = dut.write_enable === 1'b0 ? $realtime : 1.0e12;

    always @(posedge rx_reset) if (powered) begin
        // Let a reset that rises on an edge see that edge's block count
        #0.001;
        resets_seen = resets_seen + 1;
        if (block_run < block_least)
            block_least = block_run;
        if (block_run > block_most)
            block_most = block_run;
        if (block_run < BLOCK_EDGES) begin
            resets_unblocked = resets_unblocked + 1;
            fail("mgmt_rx reset asserted after too few blocked rx_clk edges");
        end
        if ($realtime - 0.001 - commit_low_since < RX_PERIOD) begin
            resets_near_commit = resets_near_commit + 1;
            fail("mgmt_rx reset asserted within a period of a commit or drop count");
        end
        if ($realtime - 0.001 - write_low_since < RX_PERIOD) begin
            resets_near_write = resets_near_write + 1;
            fail("mgmt_rx reset asserted within a period of a frame memory write");
        end
    end

    // WHILE BLOCKED
    // Values before the edge are taken at the edge, and the registers are
    // compared just after it.
    always @(posedge rx_clk) if (powered) begin : blocked
        reg       was_blocked;
        reg       was_commit;
        reg       was_write;
        reg [4:0] was_committed;
        reg [11:0] was_base;
        reg [31:0] was_dropped;
        reg [11:0] was_start;
        was_blocked = rx_block;
        was_commit = dut.commit;
        was_write = dut.write_enable;
        was_committed = dut.committed;
        was_base = dut.base;
        was_dropped = count_dropped;
        was_start = dut.frame_starts[was_committed[3:0]];
        block_run = was_blocked ? block_run + 1 : 0;
        if (rx_reset)
            reset_edges = reset_edges + 1;
        else if (reset_edges != 0) begin
            if (reset_edges < reset_least)
                reset_least = reset_edges;
            if (reset_edges > reset_most)
                reset_most = reset_edges;
            reset_edges = 0;
        end
        if (was_commit)
            commits = commits + 1;
        if (was_blocked && good_end)
            blocked_ends = blocked_ends + 1;
        #0.001;
        if (was_blocked) begin
            if (was_commit)
                fail("commit while blocked");
            if (was_write)
                fail("frame memory written while blocked");
            if (dut.committed !== was_committed)
                fail("committed changed while blocked");
            if (dut.base !== was_base)
                fail("base changed while blocked");
            if (count_dropped !== was_dropped)
                fail("count_dropped changed while blocked");
            if (dut.frame_starts[was_committed[3:0]] !== was_start)
                fail("frame start entry written while blocked");
        end
    end

    // ALIGNMENT
    // Where the trial frame ended, in rx_clk edges after the first edge
    // at which the block (or, without one, the reset) was high. Offsets
    // of 17 and more fall after the reset, which cuts the frame.
    integer edge_number = 0;
    integer request_edge = -1;
    integer end_edge = -1;
    reg     trial_open = 1'b0;
    integer offsets [-8:24];
    integer offset;

    always @(posedge rx_clk) if (trial_open) begin
        edge_number = edge_number + 1;
        if (request_edge < 0 && (rx_block === 1'b1 || rx_reset === 1'b1))
            request_edge = edge_number;
        if (good_end === 1'b1)
            end_edge = edge_number;
    end

    // FRAMES
    // Every frame is for the device and carries its number in byte 14, and
    // its bytes follow from that number.
    reg [7:0] frame [0:127];
    integer   frame_size;
    integer   lengths [0:255];
    integer   sent = 0;

    function [31:0] crc_step(input [31:0] crc, input [7:0] data);
        integer bit_index;
        begin
            crc_step = crc;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                crc_step = (crc_step >> 1) ^ ((crc_step[0] ^ data[bit_index]) ? 32'hEDB88320 : 32'd0);
        end
    endfunction

    function [7:0] payload(input [7:0] number, input integer position);
        payload = number * 8'd7 + position[7:0];
    endfunction

    task build(input integer length);
        integer position;
        reg [31:0] crc;
        reg [111:0] header;
        begin
            header = {48'h025254540001, 48'h020000000099, 16'h0800};
            for (position = 0; position < 14; position = position + 1)
                frame[position] = header[111 - 8 * position -: 8];
            frame[14] = sent[7:0];
            for (position = 15; position < length; position = position + 1)
                frame[position] = payload(sent[7:0], position);
            crc = 32'hffffffff;
            for (position = 0; position < length; position = position + 1)
                crc = crc_step(crc, frame[position]);
            crc = ~crc;
            {frame[length + 3], frame[length + 2], frame[length + 1], frame[length]} = crc;
            frame_size = length + 4;
            lengths[sent % 256] = length;
            sent = sent + 1;
        end
    endtask

    `include "rgmii_driver.vh"

    // STREAM
    // Every frame read out must be one that was sent, whole.
    integer read_frames = 0;
    integer read_length = 0;
    reg     read_bad = 1'b0;
    reg [7:0] read_number;

    always @(posedge sys_clk) if (frame_valid) begin
        if (frame_index == 11'd14)
            read_number = frame_data;
        if (frame_index >= 11'd15 && frame_index < lengths[read_number]
                && frame_data !== payload(read_number, frame_index))
            read_bad = 1'b1;
        read_length = frame_index + 1;
        if (frame_last) begin
            read_frames = read_frames + 1;
            if (read_bad || read_length != lengths[read_number] + 4)
                fail("a frame read out differs from the frame sent");
            read_bad = 1'b0;
        end
    end

    // COMMAND
    // COMMAND bit 4 as the register file drives it: a sys_clk register
    // high for 16 cycles.
    task command;
        begin
            @(posedge sys_clk);
            #0.1 mgmt_rx_command = 1'b1;
            repeat (16) @(posedge sys_clk);
            #0.1 mgmt_rx_command = 1'b0;
        end
    endtask

    integer trial;
    integer lead;

    initial begin
        for (offset = -8; offset <= 24; offset = offset + 1)
            offsets[offset] = 0;
        #100;
        reset_n = 1'b1;
        repeat (40) drive_byte(1'b0, 8'h00);
        powered = 1'b1;

        for (trial = 0; trial < 160; trial = trial + 1) begin
            // A frame that commits as usual
            build(60 + trial % 16);
            send_frame;

            // A frame whose end meets the request
            lead = trial % 32 - 24;
            build(60 + trial % 11);
            request_edge = -1;
            end_edge = -1;
            trial_open = 1'b1;
            fork
                send_frame;
                begin
                    repeat (8 + frame_size + lead) @(posedge rx_clk);
                    command;
                end
            join
            repeat (120) @(posedge rx_clk);
            trial_open = 1'b0;
            if (end_edge >= 0 && request_edge >= 0 && end_edge - request_edge >= -8
                    && end_edge - request_edge <= 24)
                offsets[end_edge - request_edge] = offsets[end_edge - request_edge] + 1;
            else if (end_edge < 0)
                offsets[24] = offsets[24] + 1;
        end
        repeat (400) @(posedge sys_clk);

        $write("trial frames by end offset from the request:");
        for (offset = -8; offset <= 24; offset = offset + 1)
            if (offsets[offset] != 0)
                $write(" %0d:%0d", offset, offsets[offset]);
        $display(" (24: cut by the reset)");
        $display("%0d commanded resets: %0d after fewer than %0d blocked edges, %0d within a period of a commit or drop count, %0d of a byte write",
                 resets_seen, resets_unblocked, BLOCK_EDGES, resets_near_commit, resets_near_write);
        $display("blocked for %0d to %0d edges when the reset rose, reset high at %0d to %0d edges",
                 block_least, block_most, reset_least, reset_most);
        $display("%0d good frame ends while blocked, %0d commits, %0d frames read, %0d dropped",
                 blocked_ends, commits, read_frames, count_dropped);

        if (resets_seen != 160)
            fail("not one reset per command");
        for (offset = -2; offset <= 2; offset = offset + 1)
            if (offsets[offset] == 0)
                fail("no trial frame ended at one of the offsets -2 to 2 from the request");
        if (blocked_ends < 20)
            fail("too few good frame ends while blocked");
        if (read_frames != commits)
            fail("frames read out differ from frames committed");
        if (read_frames < 160)
            fail("too few frames committed");

        if (errors == 0)
            $display("PASS tb_mgmt_rx_reset");
        else
            $display("FAIL tb_mgmt_rx_reset: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
