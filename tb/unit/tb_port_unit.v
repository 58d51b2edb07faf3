// Receive port test with frames built here, checked descriptor by descriptor.
`timescale 1ns / 1ps
`default_nettype none

// DDR input flop as the ECP5 presents it: both halves of one rx_clk cycle
// appear together after the next rising edge.
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rise_data;
    reg fall_data;

    always @(posedge SCLK) begin
        rise_data <= D;
        Q0 <= rise_data;
        Q1 <= fall_data;
    end

    always @(negedge SCLK)
        fall_data <= D;

    wire unused = RST;

endmodule

module tb_port_unit;

    localparam [2:0] PORT_NUMBER = 3'd5;
    localparam SFD_LATENCY = 3;            // time taken 2 cycles after the edge sampling the SFD
    localparam HOLD_CYCLES = 12;            // cycles the fields stay after desc_valid

    // CLOCK AND TIME
    reg rx_clk = 1'b0;
    always #4 rx_clk = !rx_clk;

    reg [35:0] tick = 36'd1000;
    reg [1:0]  epoch = 2'd2;
    reg        time_valid = 1'b1;

    always @(posedge rx_clk)
        tick <= tick + 36'd1;

    // DUT
    reg        power_on_reset = 1'b1;
    reg        reset_request = 1'b0;
    reg        clock_stopped = 1'b0;
    reg [3:0]  rgmii_rxd = 4'd0;
    reg        rgmii_rx_ctl = 1'b0;
    reg [1:0]  fifo_full = 2'b00;
    reg  [1:0] loss_ack = 2'b00;
    reg        drop_ack = 1'b0;
    reg [1:0]  fifo_reader_reset = 2'b00;
    wire [1:0] reader_reset_pins = fifo_reader_reset;

    wire         quiet;
    wire         rx_power_on_reset;
    wire         rx_reset;
    wire         desc_valid;
    wire         desc_engine;
    wire [359:0] desc_data;
    wire [35:0]  desc_word;
    wire [7:0]   count_frames;
    wire [7:0]   count_bad;
    wire [7:0]   count_nontcp;
    wire [7:0]   count_drop;
    wire [7:0]   count_fcs;
    wire [7:0]   count_runt;
    wire [7:0]   count_oversize;
    wire [7:0]   count_rx_er;
    wire [7:0]   count_preamble;
    wire [75:0]  loss_time;
    wire [1:0]   loss_toggle;
    wire [1:0]   drop_event;
    wire         drop_toggle;
    wire         link_up;
    wire         clock_alive;

    port_unit #(.PORT_NUMBER(PORT_NUMBER)) dut (
        .rx_clk(rx_clk), .power_on_reset(power_on_reset),
        .reset_request(reset_request), .clock_stopped(clock_stopped),
        .quiet(quiet), .rx_power_on_reset(rx_power_on_reset), .rx_reset(rx_reset),
        .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
        .time_now({epoch, tick}), .time_valid(time_valid),
        .desc_valid(desc_valid), .desc_engine(desc_engine), .desc_data(desc_data), .desc_word(desc_word),
        .fifo_full(fifo_full),
        .count_frames(count_frames), .count_bad(count_bad),
        .count_nontcp(count_nontcp), .count_drop(count_drop),
        .count_fcs(count_fcs), .count_runt(count_runt),
        .count_oversize(count_oversize), .count_rx_er(count_rx_er),
        .count_preamble(count_preamble),
        .loss_time(loss_time), .loss_toggle(loss_toggle), .loss_ack(loss_ack),
        .drop_event(drop_event), .drop_toggle(drop_toggle), .drop_ack(drop_ack),
        .fifo_reader_reset(reader_reset_pins),
        .link_up(link_up), .clock_alive(clock_alive));

    integer errors = 0;
    integer checked = 0;
    integer fault = 0;
    integer seed = 1;

    `include "fail_task.vh"

    // CRC AND HASH REFERENCES
    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  value;
        integer i;
        begin
            crc_byte = crc;
            for (i = 0; i < 8; i = i + 1)
                crc_byte = (crc_byte >> 1) ^ (((crc_byte[0] ^ value[i]) == 1'b1) ? 32'hEDB88320 : 32'd0);
        end
    endfunction

    function [31:0] rotl;
        input [31:0] value;
        input integer amount;
        begin
            rotl = (value << amount) | (value >> (32 - amount));
        end
    endfunction

    function [31:0] key_hash;
        input [31:0] ip_lo;
        input [31:0] ip_hi;
        input [15:0] port_lo;
        input [15:0] port_hi;
        reg [31:0] x;
        begin
            x = ip_lo ^ rotl(ip_hi, 16) ^ {port_lo, port_hi};
            x = x ^ (x >> 15);
            x = x + (x << 7);
            x = x ^ (x >> 13);
            x = x + (x << 11);
            key_hash = x ^ (x >> 16);
        end
    endfunction

    // Test vectors of the specification: key, h, engine, bucket, fp.
    task hash_vector;
        input [31:0] ip_lo;
        input [15:0] port_lo;
        input [31:0] ip_hi;
        input [15:0] port_hi;
        input [31:0] h;
        input [12:0] bucket;
        input [8:0]  fingerprint;
        reg   [31:0] value;
        begin
            value = key_hash(ip_lo, ip_hi, port_lo, port_hi);
            if (value !== h || value[31:14] % 4608 !== bucket ||
                (value[9:1] == 9'd0 ? 9'd1 : value[9:1]) !== fingerprint)
                fail("hash reference differs from the specification");
        end
    endtask

    // FRAME BUILDER
    reg [7:0] frame [0:2047];
    integer   length;

    // frame description
    reg [31:0] f_src_ip;
    reg [31:0] f_dst_ip;
    reg [15:0] f_src_port;
    reg [15:0] f_dst_port;
    reg [31:0] f_seq;
    reg [31:0] f_ack;
    reg [7:0]  f_flags;
    reg [15:0] f_window;
    integer    f_payload;                  // bytes actually carried
    integer    f_total_adjust;             // added to the IPv4 total length
    reg        f_vlan;
    reg [15:0] f_tci;
    integer    f_ip_options;               // 32-bit words
    reg [7:0]  f_options [0:39];
    integer    f_options_length;           // multiple of 4
    reg [15:0] f_ethertype;
    reg [3:0]  f_version;
    reg [3:0]  f_ihl_override;             // 0: use the real one
    reg [15:0] f_fragment;
    reg [7:0]  f_protocol;
    reg [3:0]  f_doff_override;
    integer    f_pad_to;                   // without FCS
    integer    f_truncate;                 // bytes cut before the FCS, 0 none
    // expected option results
    reg [15:0] e_mss;
    reg [3:0]  e_wscale;
    reg        e_wscale_present;
    reg        e_sack;
    reg        e_ts;
    reg [2:0]  e_sack_blocks;
    reg        e_dsack;
    reg [11:0] e_dsack_len;
    reg        e_sack_above;
    // SACK blocks for sack_option
    reg [31:0] s_left [0:3];
    reg [31:0] s_right [0:3];

    task frame_defaults;
        begin
            f_src_ip = 32'h0A000001;
            f_dst_ip = 32'hC0A80102;
            f_src_port = 16'd1234;
            f_dst_port = 16'd80;
            f_seq = 32'h11223344;
            f_ack = 32'h55667788;
            f_flags = 8'h18;
            f_window = 16'hFAF0;
            f_payload = 0;
            f_total_adjust = 0;
            f_vlan = 1'b0;
            f_tci = 16'd0;
            f_ip_options = 0;
            f_options_length = 0;
            f_ethertype = 16'h0800;
            f_version = 4'd4;
            f_ihl_override = 4'd0;
            f_fragment = 16'h4000;
            f_protocol = 8'd6;
            f_doff_override = 4'd0;
            f_pad_to = 60;
            f_truncate = 0;
            e_mss = 16'd0;
            e_wscale = 4'd0;
            e_wscale_present = 1'b0;
            e_sack = 1'b0;
            e_ts = 1'b0;
            e_sack_blocks = 3'd0;
            e_dsack = 1'b0;
            e_dsack_len = 12'd0;
            e_sack_above = 1'b0;
        end
    endtask

    task put;
        input [7:0] value;
        begin
            frame[length] = value;
            length = length + 1;
        end
    endtask

    task option_byte;
        input [7:0] value;
        begin
            f_options[f_options_length] = value;
            f_options_length = f_options_length + 1;
        end
    endtask

    // kind 5 with count blocks from s_left and s_right, length byte given
    task sack_option;
        input integer count;
        input [7:0]   length_byte;
        integer b;
        integer q;
        begin
            option_byte(5);
            option_byte(length_byte);
            for (b = 0; b < count; b = b + 1) begin
                for (q = 3; q >= 0; q = q - 1)
                    option_byte(s_left[b] >> (8 * q));
                for (q = 3; q >= 0; q = q - 1)
                    option_byte(s_right[b] >> (8 * q));
            end
        end
    endtask

    task sack_expect;
        input [2:0]  blocks;
        input        dsack;
        input [11:0] dsack_len;
        input        above;
        begin
            e_sack_blocks = blocks;
            e_dsack = dsack;
            e_dsack_len = dsack_len;
            e_sack_above = above;
        end
    endtask

    task options_pad;
        begin
            while (f_options_length % 4 != 0)
                option_byte(8'd0);
        end
    endtask

    task build_frame;
        integer i;
        integer ihl;
        integer doff;
        integer total;
        reg [31:0] crc;
        begin
            length = 0;
            for (i = 0; i < 6; i = i + 1)
                put(8'h02 + i);
            for (i = 0; i < 6; i = i + 1)
                put(8'h12 + i);
            if (f_vlan) begin
                put(8'h81);
                put(8'h00);
                put(f_tci[15:8]);
                put(f_tci[7:0]);
            end
            put(f_ethertype[15:8]);
            put(f_ethertype[7:0]);
            ihl = 5 + f_ip_options;
            doff = 5 + f_options_length / 4;
            total = 4 * ihl + 4 * doff + f_payload + f_total_adjust;
            put({f_version, f_ihl_override != 0 ? f_ihl_override : ihl[3:0]});
            put(8'h00);
            put(total[15:8]);
            put(total[7:0]);
            put(8'h12);
            put(8'h34);
            put(f_fragment[15:8]);
            put(f_fragment[7:0]);
            put(8'd64);
            put(f_protocol);
            put(8'h00);
            put(8'h00);
            put(f_src_ip[31:24]);
            put(f_src_ip[23:16]);
            put(f_src_ip[15:8]);
            put(f_src_ip[7:0]);
            put(f_dst_ip[31:24]);
            put(f_dst_ip[23:16]);
            put(f_dst_ip[15:8]);
            put(f_dst_ip[7:0]);
            for (i = 0; i < 4 * f_ip_options; i = i + 1)
                put(i == 0 ? 8'h94 : 8'h01);
            put(f_src_port[15:8]);
            put(f_src_port[7:0]);
            put(f_dst_port[15:8]);
            put(f_dst_port[7:0]);
            put(f_seq[31:24]);
            put(f_seq[23:16]);
            put(f_seq[15:8]);
            put(f_seq[7:0]);
            put(f_ack[31:24]);
            put(f_ack[23:16]);
            put(f_ack[15:8]);
            put(f_ack[7:0]);
            put({f_doff_override != 0 ? f_doff_override : doff[3:0], 4'd0});
            put(f_flags);
            put(f_window[15:8]);
            put(f_window[7:0]);
            put(8'hAB);
            put(8'hCD);
            put(8'h00);
            put(8'h00);
            for (i = 0; i < f_options_length; i = i + 1)
                put(f_options[i]);
            for (i = 0; i < f_payload; i = i + 1)
                put($random(seed));
            while (length < f_pad_to)
                put(8'h00);
            if (f_truncate > 0)
                length = length - f_truncate;
            crc = 32'hFFFFFFFF;
            for (i = 0; i < length; i = i + 1)
                crc = crc_byte(crc, frame[i]);
            crc = ~crc;
            put(crc[7:0]);
            put(crc[15:8]);
            put(crc[23:16]);
            put(crc[31:24]);
        end
    endtask

    function frame_engine;
        input dummy;
        reg dir;
        reg [31:0] hash;
        begin
            dir = {f_src_ip, f_src_port} > {f_dst_ip, f_dst_port};
            hash = dir ? key_hash(f_dst_ip, f_src_ip, f_dst_port, f_src_port)
                       : key_hash(f_src_ip, f_dst_ip, f_src_port, f_dst_port);
            frame_engine = hash[0];
        end
    endfunction

    // EXPECTED DESCRIPTORS
    reg [359:0] expected [0:4095];
    reg         expected_engine [0:4095];
    reg         expected_drop [0:4095];
    integer     expected_in = 0;
    integer     expected_out = 0;

    integer expect_frames = 0;
    integer expect_bad = 0;
    integer expect_nontcp = 0;
    integer expect_drop = 0;
    integer expect_fcs = 0;
    integer expect_runt = 0;
    integer expect_oversize = 0;
    integer expect_rx_er = 0;
    integer expect_preamble = 0;

    reg last_drop;
    reg last_engine;

    task expect_descriptor;
        input [37:0] sfd_time;
        reg   [31:0] ip_lo;
        reg   [31:0] ip_hi;
        reg   [15:0] port_lo;
        reg   [15:0] port_hi;
        reg          dir;
        reg   [31:0] hash;
        reg   [12:0] bucket;
        reg   [8:0]  fingerprint;
        integer      total;
        integer      payload;
        begin
            dir = {f_src_ip, f_src_port} > {f_dst_ip, f_dst_port};
            ip_lo = dir ? f_dst_ip : f_src_ip;
            ip_hi = dir ? f_src_ip : f_dst_ip;
            port_lo = dir ? f_dst_port : f_src_port;
            port_hi = dir ? f_src_port : f_dst_port;
            hash = key_hash(ip_lo, ip_hi, port_lo, port_hi);
            bucket = hash[31:14] % 4608;
            fingerprint = hash[9:1] == 9'd0 ? 9'd1 : hash[9:1];
            total = 20 + 4 * f_ip_options + 20 + f_options_length + f_payload + f_total_adjust;
            payload = (total & 16'hFFFF) - 20 - 4 * f_ip_options - 20 - f_options_length;
            if (payload < 0)
                payload = 0;
            if (payload > 4095)
                payload = 4095;
            expected[expected_in] = {
                36'd0,
                2'd0, e_dsack_len, fingerprint, bucket,
                8'd0, f_vlan ? f_tci[11:0] : 12'd0, e_mss,
                sfd_time[35:0],
                payload[11:0], f_flags, f_window,
                1'b0, e_sack_blocks, f_ack,
                e_dsack, e_sack_above, e_sack, e_wscale_present, f_seq,
                e_wscale, port_hi, port_lo,
                e_ts, f_vlan, sfd_time[37:36], ip_hi,
                dir, PORT_NUMBER, ip_lo};
            expected_engine[expected_in] = hash[0];
            last_drop = fifo_full[hash[0]];
            last_engine = hash[0];
            expect_run(hash[0], last_drop, 1'b0);
            expected_drop[expected_in] = last_drop;
            expected_in = expected_in + 1;
        end
    endtask

    // RGMII DRIVER
    // Low nibble and RX_DV are set up for the rising edge, high nibble and
    // RX_DV xor RX_ER for the falling edge, as with a PHY-delayed RXC.

    task drive_byte;
        input [7:0] value;
        input       dv;
        input       er;
        begin
            @(negedge rx_clk);
            #2;
            rgmii_rxd = value[3:0];
            rgmii_rx_ctl = dv;
            @(posedge rx_clk);
            #2;
            rgmii_rxd = value[7:4];
            rgmii_rx_ctl = dv ^ er;
        end
    endtask

    task idle;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1)
                drive_byte(8'hDD, 1'b0, 1'b0);     // link up, 1000 Mb/s, full duplex
        end
    endtask

    // err_at: byte index with RX_ER, -1 none. preamble: 0x55 bytes before SFD.
    task send_frame;
        input integer preamble;
        input integer err_at;
        input integer gap;
        integer i;
        begin
            for (i = 0; i < preamble; i = i + 1)
                drive_byte(8'h55, 1'b1, 1'b0);
            drive_byte(8'hD5, 1'b1, 1'b0);
            for (i = 0; i < length; i = i + 1)
                drive_byte(frame[i], 1'b1, i == err_at);
            idle(gap);
        end
    endtask

    task nontcp_frame;
        input integer gap;
        begin
            build_frame;
            expect_frames = expect_frames + 1;
            expect_nontcp = expect_nontcp + 1;
            send_frame(7, -1, gap);
        end
    endtask

    // OFFER MONITOR
    integer     j;
    reg [359:0] held_data;
    integer     hold_left = 0;

    // fault 9 overwrites a field while the FIFO still copies the descriptor
    always @(posedge rx_clk) begin
        if (fault == 9 && hold_left == 4) begin
            force dut.parser.window = 16'h5A5A;
            @(posedge rx_clk);
            release dut.parser.window;
        end
    end

    // While frames are judged against a reset request the offers are only
    // counted, because whether a frame is taken depends on the cycle.
    reg     judging = 1'b0;
    integer judged_offers = 0;

    always @(posedge rx_clk) begin
        if (hold_left > 0) begin
            hold_left <= hold_left - 1;
            if (desc_data !== held_data)
                fail("descriptor changed while the FIFO copies it");
            if (HOLD_CYCLES - hold_left < 10 &&
                desc_word !== held_data[36 * (HOLD_CYCLES - hold_left) +: 36])
                fail("word stream out of order");
        end
        if (desc_valid && judging) begin
            judged_offers = judged_offers + 1;
        end else if (desc_valid) begin
            held_data <= desc_data;
            hold_left <= HOLD_CYCLES;
            if (expected_out >= expected_in) begin
                fail("descriptor with none expected");
            end else begin
                checked = checked + 1;
                if (desc_data !== expected[expected_out]) begin
                    fail("descriptor mismatch");
                    if (errors <= 5) begin
                        for (j = 0; j < 10; j = j + 1)
                            if (desc_data[36 * j +: 36] !== expected[expected_out][36 * j +: 36])
                                $display("  W%0d got %h expected %h", j, desc_data[36 * j +: 36],
                                    expected[expected_out][36 * j +: 36]);
                    end
                end
                if (desc_engine !== expected_engine[expected_out])
                    fail("engine mismatch");
                if (fifo_full[desc_engine] !== expected_drop[expected_out])
                    fail("drop decision mismatch");
                expected_out = expected_out + 1;
            end
        end
    end

    integer alive_changes = 0;
    reg     alive_last = 1'b0;

    always @(posedge rx_clk) begin
        alive_last <= clock_alive;
        if (clock_alive !== alive_last)
            alive_changes = alive_changes + 1;
    end

    // DROP RUNS
    // The first drop into a FIFO after a descriptor it accepted is reported
    // once, unless the FIFO is full because its reader is in reset. The
    // engine side echoes the toggle after drop_ack_delay.
    reg [1:0] expected_run [0:255];
    integer   run_in = 0;
    integer   run_seen = 0;
    integer   drop_ack_delay = 100;
    reg [1:0] tb_dropping = 2'b00;
    reg       last_drop_toggle = 1'b0;

    task expect_run;
        input engine;
        input dropped;
        input time_drop;
        begin
            if (dropped && !tb_dropping[engine] && !fifo_reader_reset[engine]) begin
                expected_run[run_in] = {time_drop, engine};
                run_in = run_in + 1;
            end
            tb_dropping[engine] = dropped;
        end
    endtask

    always @(posedge rx_clk) begin
        if ((drop_toggle === 1'b0 || drop_toggle === 1'b1) && drop_toggle !== last_drop_toggle) begin
            last_drop_toggle <= drop_toggle;
            if (run_seen >= run_in)
                fail("drop record with none expected");
            else if (drop_event !== expected_run[run_seen])
                fail("drop record engine or cause");
            run_seen = run_seen + 1;
            drop_ack <= #(drop_ack_delay) drop_toggle;
        end
    end

    // LOSS HANDSHAKE
    // Each engine's side echoes its toggle after ack_delay. Each new loss
    // time of an engine must be a loss of that engine newer than the one
    // before, and its last one the latest.
    reg [37:0] expected_loss [0:511];      // engine e at [256e + n]
    reg        expected_loss_any [0:511];  // time base restarting, value unknown
    integer    loss_in [0:1];
    integer    loss_matched [0:1];
    integer    loss_seen [0:1];
    integer    ack_delay = 200;

    initial begin
        loss_in[0] = 0; loss_in[1] = 0;
        loss_matched[0] = 0; loss_matched[1] = 0;
        loss_seen[0] = 0; loss_seen[1] = 0;
    end

    task expect_loss;
        input        engine;
        input [37:0] value;
        input        any;
        begin
            expected_loss[256 * engine + loss_in[engine]] = value;
            expected_loss_any[256 * engine + loss_in[engine]] = any;
            loss_in[engine] = loss_in[engine] + 1;
        end
    endtask

    // The toggle is unknown until the power-on reset reaches it, and that
    // first change is no loss.
    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : loss_check
            reg     last_toggle = 1'b0;
            reg     found;
            integer n;

            always @(posedge rx_clk) begin
                if ((loss_toggle[g] === 1'b0 || loss_toggle[g] === 1'b1) && loss_toggle[g] !== last_toggle) begin
                    last_toggle <= loss_toggle[g];
                    loss_seen[g] = loss_seen[g] + 1;
                    found = 1'b0;
                    for (n = loss_matched[g]; n < loss_in[g]; n = n + 1) begin
                        if (!found && (expected_loss[256 * g + n] === loss_time[38 * g +: 38]
                                       || expected_loss_any[256 * g + n])) begin
                            found = 1'b1;
                            loss_matched[g] = n + 1;
                        end
                    end
                    if (!found)
                        fail(g == 0 ? "engine 0 loss time is no newer loss of engine 0"
                                    : "engine 1 loss time is no newer loss of engine 1");
                    loss_ack[g] <= #(ack_delay) loss_toggle[g];
                end
            end
        end
    endgenerate

    // TIMEOUT
    initial begin
        #(2000000.0);
        $fatal(1, "FAIL tb_port_unit: timeout");
    end

    // SCENARIOS
    integer i;
    integer k;
    integer gap;
    reg [37:0] t;
    integer frames_before;
    integer nontcp_before;
    integer offers_before;
    integer judged_frames;
    integer judged_nontcp;
    integer judge_counted;
    integer judge_blocked;

    initial begin
        if (!$value$plusargs("fault=%d", fault))
            fault = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (fault == 2)
            force dut.parser.dir = 1'b0;
        if (fault == 3)
            force dut.flow.hash[20] = 1'b1;
        if (fault == 4)
            force dut.bad_fcs = 1'b0;
        if (fault == 5)
            force dut.word = 4'd3;
        if (fault == 6)
            force dut.lost_time[5] = 1'b1;
        if (fault == 7)
            force dut.rgmii.link_up = 1'b1;
        if (fault == 8)
            force dut.rx_reset = 1'b0;
        if (fault == 10)
            force dut.dropping = 2'b00;
        if (fault == 11)
            force dut.run_time_drop = 1'b0;
        if (fault == 12)
            force reader_reset_pins = 2'b00;
        if (fault == 13)
            force dut.offer_engine = 2'b11;
        if (fault == 14)
            force dut.offer_engine = {!dut.desc_engine, dut.desc_engine};
        if (fault == 15)
            force dut.parser.sack.contained = 1'b0;
        if (fault == 16)
            force dut.parser.sack.ack_equal = 1'b0;
        if (fault == 17)
            force dut.parser.sack_fits = 1'b1;
        if (fault == 18)
            force dut.parser.sack_seen = 1'b0;
        if (fault == 19)
            force dut.frame_blocked = dut.block;

        hash_vector(32'h0A000001, 16'd443, 32'h0A000002, 16'd51000, 32'hF6755408, 13'd3541, 9'd4);
        hash_vector(32'h0A010203, 16'd80, 32'hC0A80105, 16'd40000, 32'hA38D618D, 13'd1589, 9'd198);
        hash_vector(32'h00000000, 16'd0, 32'h00000000, 16'd0, 32'h00000000, 13'd0, 9'd1);
        hash_vector(32'hFFFFFFFE, 16'd65535, 32'hFFFFFFFF, 16'd65535, 32'hCEB5B1C4, 13'd4310, 9'd226);

        idle(4);
        #100;
        power_on_reset = 1'b0;
        idle(20);
        if (link_up !== 1'b1)
            fail("link not up from in-band status");

        // SINGLE FRAMES
        frame_defaults;
        good(12);

        frame_defaults;
        f_src_ip = 32'hC0A80102;
        f_dst_ip = 32'h0A000001;
        f_vlan = 1'b1;
        f_tci = 16'hE123;
        f_payload = 100;
        option_byte(2); option_byte(4); option_byte(8'h05); option_byte(8'hB4);
        option_byte(4); option_byte(2);
        option_byte(1); option_byte(1);
        option_byte(8); option_byte(10);
        for (k = 0; k < 8; k = k + 1) option_byte(k);
        option_byte(1); option_byte(3); option_byte(3); option_byte(7);
        options_pad;
        e_mss = 16'h05B4; e_sack = 1'b1; e_ts = 1'b1; e_wscale = 4'd7; e_wscale_present = 1'b1;
        good(12);

        // equal addresses, order from the ports; IP options; odd options
        frame_defaults;
        f_dst_ip = f_src_ip;
        f_src_port = 16'd9000;
        f_dst_port = 16'd8999;
        f_ip_options = 2;
        option_byte(30); option_byte(4); option_byte(2); option_byte(4);
        option_byte(3); option_byte(3); option_byte(20);
        option_byte(0); option_byte(2); option_byte(4); option_byte(1); option_byte(1);
        e_wscale = 4'd14; e_wscale_present = 1'b1;
        good(12);

        // malformed option length ends option parsing
        frame_defaults;
        option_byte(4); option_byte(1); option_byte(2); option_byte(4); option_byte(1); option_byte(2);
        options_pad;
        good(12);

        // option running past the header is ignored
        frame_defaults;
        option_byte(1); option_byte(1); option_byte(2); option_byte(4); option_byte(1); option_byte(4);
        option_byte(2); option_byte(4);
        e_mss = 16'h0104;
        good(12);

        // SACK SUMMARY
        // f_ack is 0x55667788 throughout. One block above the ack after two
        // NOPs.
        frame_defaults;
        s_left[0] = 32'h556677EC; s_right[0] = 32'h55667850;
        option_byte(1); option_byte(1); sack_option(1, 10);
        options_pad;
        sack_expect(3'd1, 1'b0, 12'd0, 1'b1);
        good(12);

        // D-SACK below the ack, after the timestamps option
        frame_defaults;
        s_left[0] = 32'h556673A0; s_right[0] = 32'h55667594;
        option_byte(8); option_byte(10);
        for (k = 0; k < 8; k = k + 1) option_byte(k);
        option_byte(1); option_byte(1); sack_option(1, 10);
        options_pad;
        e_ts = 1'b1;
        sack_expect(3'd1, 1'b1, 12'd500, 1'b0);
        good(12);

        // first block within the second, the second above the ack
        frame_defaults;
        s_left[0] = 32'h55668340; s_right[0] = 32'h55668534;
        s_left[1] = 32'h55667F58; s_right[1] = 32'h55668B10;
        option_byte(1); option_byte(1); sack_option(2, 18);
        options_pad;
        sack_expect(3'd2, 1'b1, 12'd500, 1'b1);
        good(12);

        // first block reaching past the second's right edge
        frame_defaults;
        s_left[0] = 32'h55668340; s_right[0] = 32'h55668B11;
        s_left[1] = 32'h55667F58; s_right[1] = 32'h55668B10;
        option_byte(1); option_byte(1); sack_option(2, 18);
        options_pad;
        sack_expect(3'd2, 1'b0, 12'd0, 1'b1);
        good(12);

        // two equal blocks at the ack
        frame_defaults;
        s_left[0] = 32'h55667788; s_right[0] = 32'h55667792;
        s_left[1] = 32'h55667788; s_right[1] = 32'h55667792;
        option_byte(1); option_byte(1); sack_option(2, 18);
        options_pad;
        sack_expect(3'd2, 1'b1, 12'd10, 1'b0);
        good(12);

        // long D-SACK clamped, only the third block above the ack
        frame_defaults;
        s_left[0] = 32'h554FF0E8; s_right[0] = 32'h5566777E;
        s_left[1] = 32'h55667788; s_right[1] = 32'h55667800;
        s_left[2] = 32'h55667789; s_right[2] = 32'h55667900;
        option_byte(1); option_byte(1); sack_option(3, 26);
        options_pad;
        sack_expect(3'd3, 1'b1, 12'd4095, 1'b1);
        good(12);

        // four blocks, first at the far half (below), no block above:
        // 2^31 past the ack counts as below, 2^31 - 1 past it as above
        frame_defaults;
        s_left[0] = 32'hD5667788; s_right[0] = 32'hD5668787;
        s_left[1] = 32'h55667783; s_right[1] = 32'h55667790;
        s_left[2] = 32'h55667788; s_right[2] = 32'h55667790;
        s_left[3] = 32'hD5667788; s_right[3] = 32'hD5667790;
        option_byte(1); option_byte(1); sack_option(4, 34);
        options_pad;
        sack_expect(3'd4, 1'b1, 12'd4095, 1'b0);
        good(12);
        frame_defaults;
        s_left[0] = 32'hD5667787; s_right[0] = 32'hD5667790;
        option_byte(1); option_byte(1); sack_option(1, 10);
        options_pad;
        sack_expect(3'd1, 1'b0, 12'd0, 1'b1);
        good(12);

        // only the first SACK option counts
        frame_defaults;
        s_left[0] = 32'h55667792; s_right[0] = 32'h557788AA;
        sack_option(1, 10);
        s_left[0] = 32'h55667700; s_right[0] = 32'h55667710;
        sack_option(1, 10);
        options_pad;
        sack_expect(3'd1, 1'b0, 12'd0, 1'b1);
        good(12);

        // a later SACK option of a bad length ends parsing, the first stays
        frame_defaults;
        s_left[0] = 32'h55667700; s_right[0] = 32'h55667710;
        sack_option(1, 10);
        sack_option(0, 11);
        for (k = 0; k < 9; k = k + 1) option_byte(1);
        option_byte(3); option_byte(3); option_byte(2);
        options_pad;
        sack_expect(3'd1, 1'b1, 12'd16, 1'b0);
        good(12);

        // bad lengths and options past the data offset give no blocks and
        // end option parsing, earlier options stay
        frame_defaults;
        s_left[0] = 32'h55667700; s_right[0] = 32'h55667710;
        option_byte(2); option_byte(4); option_byte(2); option_byte(0);
        sack_option(1, 12);
        option_byte(1); option_byte(1); option_byte(4); option_byte(2);
        e_mss = 16'h0200;
        good(12);
        frame_defaults;
        sack_option(0, 2);
        option_byte(4); option_byte(2);
        good(12);
        frame_defaults;
        s_left[0] = 32'h55667700; s_right[0] = 32'h55667710;
        s_left[1] = 32'h55667800; s_right[1] = 32'h55667810;
        option_byte(2); option_byte(4); option_byte(2); option_byte(0);
        sack_option(2, 18);
        f_options_length = f_options_length - 2;
        e_mss = 16'h0200;
        good(12);
        frame_defaults;
        for (k = 0; k < 4; k = k + 1) begin
            s_left[k] = 32'h55667790 + k; s_right[k] = 32'h55667800;
        end
        option_byte(8); option_byte(10);
        for (k = 0; k < 8; k = k + 1) option_byte(k);
        sack_option(4, 34);
        f_options_length = 40;
        e_ts = 1'b1;
        good(12);

        // exactly at the data offset
        frame_defaults;
        s_left[0] = 32'h55667700; s_right[0] = 32'h55667710;
        option_byte(1); option_byte(1); sack_option(1, 10);
        sack_expect(3'd1, 1'b1, 12'd16, 1'b0);
        good(12);

        // no ACK flag, and RST with ACK
        frame_defaults;
        f_flags = 8'h02;
        s_left[0] = 32'h55667700; s_right[0] = 32'h55667710;
        option_byte(1); option_byte(1); sack_option(1, 10);
        good(12);
        frame_defaults;
        f_flags = 8'h14;
        option_byte(1); option_byte(1); sack_option(1, 10);
        good(12);

        // total length beyond 4095 of payload, and short of the headers
        frame_defaults;
        f_total_adjust = 6000;
        good(12);
        frame_defaults;
        f_total_adjust = -30;
        good(12);

        // tightest hash budget: long IPv4 header, no TCP options, no padding
        frame_defaults;
        f_ip_options = 10;
        f_pad_to = 0;
        good(12);

        // largest headers, header ends 4 bytes before the end
        frame_defaults;
        f_ip_options = 10;
        for (k = 0; k < 40; k = k + 1) option_byte(1);
        f_pad_to = 0;
        good(12);

        // NOT TCP
        frame_defaults; f_protocol = 8'd17; nontcp_frame(12);
        frame_defaults; f_ethertype = 16'h0806; nontcp_frame(12);
        frame_defaults; f_ethertype = 16'h86DD; nontcp_frame(12);
        frame_defaults; f_fragment = 16'h2000; nontcp_frame(12);
        frame_defaults; f_fragment = 16'h0001; nontcp_frame(12);
        frame_defaults; f_version = 4'd6; nontcp_frame(12);
        frame_defaults; f_ihl_override = 4'd4; nontcp_frame(12);
        frame_defaults; f_doff_override = 4'd4; nontcp_frame(12);
        frame_defaults; f_vlan = 1'b1; f_tci = 16'h0005; f_ethertype = 16'h8100; nontcp_frame(12);
        // TCP header reaching into the FCS
        frame_defaults; f_ip_options = 10; f_pad_to = 0; f_truncate = 1; nontcp_frame(12);
        frame_defaults; f_doff_override = 4'd15; nontcp_frame(12);

        // BAD FRAMES
        frame_defaults;
        build_frame;
        frame[length - 2] = frame[length - 2] ^ 8'h40;
        expect_bad = expect_bad + 1; expect_fcs = expect_fcs + 1;
        send_frame(7, -1, 12);

        frame_defaults;
        f_pad_to = 59;
        build_frame;
        expect_bad = expect_bad + 1; expect_runt = expect_runt + 1;
        send_frame(7, -1, 12);

        frame_defaults;
        f_pad_to = 1519;
        build_frame;
        expect_bad = expect_bad + 1; expect_oversize = expect_oversize + 1;
        send_frame(7, -1, 12);

        frame_defaults;
        f_pad_to = 1518;
        good(12);

        frame_defaults;
        build_frame;
        expect_bad = expect_bad + 1; expect_rx_er = expect_rx_er + 1;
        send_frame(7, 30, 12);

        frame_defaults;
        build_frame;
        expect_bad = expect_bad + 1; expect_preamble = expect_preamble + 1;
        drive_byte(8'h55, 1'b1, 1'b0);
        drive_byte(8'h57, 1'b1, 1'b0);
        send_frame(5, -1, 12);

        // a burst without SFD counts as a malformed preamble
        for (k = 0; k < 6; k = k + 1) drive_byte(8'h55, 1'b1, 1'b0);
        expect_bad = expect_bad + 1; expect_preamble = expect_preamble + 1;
        idle(12);

        // short preamble
        frame_defaults;
        good_preamble(1, 12);

        // DROPS
        // The acknowledge is slow here, so later losses wait and the middle
        // one is overwritten, and a run on the second engine waits too.
        ack_delay = 3000;
        drop_ack_delay = 3000;
        fifo_full = 2'b11;
        for (k = 0; k < 3; k = k + 1) begin
            frame_defaults;
            f_src_port = k == 1 ? 16'd4003 : 16'd4000 + k;
            good(12);
        end
        fifo_full = 2'b00;
        idle(800);
        ack_delay = 200;
        drop_ack_delay = 100;
        frame_defaults;
        fifo_full = 2'b01;
        f_src_port = 16'd4100;
        good(12);
        fifo_full = 2'b00;
        idle(100);
        frame_defaults;
        good(12);

        // A full FIFO of one engine drops only that engine's descriptors and
        // sets only that engine's loss time.
        for (k = 0; k < 8; k = k + 1) begin
            frame_defaults;
            f_src_port = 16'd4300 + k;
            fifo_full = k < 4 ? 2'b01 : 2'b10;
            good(12);
            idle(100);
        end
        fifo_full = 2'b00;

        // SFD while the time base restarts
        frame_defaults;
        build_frame;
        expect_frames = expect_frames + 1;
        expect_drop = expect_drop + 1;
        expect_loss(frame_engine(1'b0), 38'd0, 1'b1);
        expect_run(frame_engine(1'b0), 1'b1, 1'b1);
        fork
            send_frame(7, -1, 12);
            begin
                repeat (4) @(posedge rx_clk);
                time_valid = 1'b0;
                repeat (8) @(posedge rx_clk);
                epoch = epoch + 2'd1;
                tick = 36'd0;
                repeat (8) @(posedge rx_clk);
                time_valid = 1'b1;
            end
        join
        idle(200);

        // Drops while the reader is in reset start an unreported run, which
        // goes on after the release until the FIFO accepts a descriptor.
        for (k = 0; k < 5; k = k + 1) begin
            frame_defaults;
            f_src_port = 16'd4200;
            fifo_full = k == 0 || k == 3 ? 2'b00 : 2'b11;
            fifo_reader_reset = k == 1 ? 2'b11 : 2'b00;
            good(12);
        end
        fifo_full = 2'b00;
        fifo_reader_reset = 2'b00;
        idle(100);

        // BACK TO BACK
        for (i = 0; i < 400; i = i + 1) begin
            frame_defaults;
            random_frame;
            gap = 1 + ($random(seed) & 15);
            good(gap);
        end
        idle(50);

        // COUNTERS
        if (count_frames !== expect_frames[7:0]) begin fail("count_frames"); $display("  %0d expected %0d", count_frames, expect_frames); end
        if (count_bad !== expect_bad[7:0]) begin fail("count_bad"); $display("  %0d expected %0d", count_bad, expect_bad); end
        if (count_nontcp !== expect_nontcp[7:0]) begin fail("count_nontcp"); $display("  %0d expected %0d", count_nontcp, expect_nontcp); end
        if (count_drop !== expect_drop[7:0]) begin fail("count_drop"); $display("  %0d expected %0d", count_drop, expect_drop); end
        if (count_fcs !== expect_fcs[7:0]) begin fail("count_fcs"); $display("  %0d expected %0d", count_fcs, expect_fcs); end
        if (count_runt !== expect_runt[7:0]) begin fail("count_runt"); $display("  %0d expected %0d", count_runt, expect_runt); end
        if (count_oversize !== expect_oversize[7:0]) begin fail("count_oversize"); $display("  %0d expected %0d", count_oversize, expect_oversize); end
        if (count_rx_er !== expect_rx_er[7:0]) begin fail("count_rx_er"); $display("  %0d expected %0d", count_rx_er, expect_rx_er); end
        if (count_preamble !== expect_preamble[7:0]) begin fail("count_preamble"); $display("  %0d expected %0d", count_preamble, expect_preamble); end
        if (expected_out !== expected_in)
            fail("descriptors missing");
        if (loss_matched[0] !== loss_in[0] || loss_matched[1] !== loss_in[1])
            fail("latest loss not delivered");
        if (loss_seen[0] < 2 || loss_seen[1] < 2)
            fail("loss handshake of an engine did not run");
        if (run_seen !== run_in)
            fail("drop record missing");
        if (run_in < 4)
            fail("too few drop runs");
        $display("frames %0d bad %0d nontcp %0d drop %0d, %0d descriptors checked, %0d and %0d losses, %0d drop runs",
            count_frames, count_bad, count_nontcp, count_drop, checked, loss_seen[0], loss_seen[1], run_seen);

        // DOMAIN RESET IN MID-FRAME
        frame_defaults;
        build_frame;
        fork
            send_frame(7, -1, 12);
            begin
                repeat (40) @(posedge rx_clk);
                reset_request = 1'b1;
            end
        join
        wait (quiet);
        if (!rx_reset)
            fail("quiet without the domain reset");
        repeat (5) @(posedge rx_clk);
        reset_request = 1'b0;
        repeat (6) @(posedge rx_clk);
        if (rx_reset || quiet)
            fail("domain reset not released");
        if (count_frames !== expect_frames[7:0])
            fail("frame counted while blocked");
        frame_defaults;
        good(12);
        idle(40);

        // clock stopped: reset and acknowledge without a clock edge
        clock_stopped = 1'b1;
        #1;
        if (!quiet || !rx_reset)
            fail("stopped clock not forced into reset");
        repeat (4) @(posedge rx_clk);
        clock_stopped = 1'b0;
        repeat (6) @(posedge rx_clk);
        if (rx_reset)
            fail("reset held after the clock returned");
        idle(4);

        // release in mid-frame: that frame is lost uncounted
        reset_request = 1'b1;
        wait (quiet);
        frame_defaults;
        build_frame;
        fork
            send_frame(7, -1, 12);
            begin
                repeat (30) @(posedge rx_clk);
                reset_request = 1'b0;
            end
        join

        // a frame starting in the first cycle after the release
        reset_request = 1'b1;
        wait (quiet);
        repeat (3) @(posedge rx_clk);
        reset_request = 1'b0;
        @(negedge rx_reset);
        frame_defaults;
        f_vlan = 1'b1;
        f_tci = 16'h0FFF;
        good(12);
        idle(40);
        if (count_frames !== expect_frames[7:0]) begin fail("count_frames after reset"); $display("  %0d expected %0d", count_frames, expect_frames); end
        if (count_bad !== expect_bad[7:0]) fail("count_bad after reset");
        if (expected_out !== expected_in) fail("descriptors after reset");

        // FRAMES AGAINST A RESET REQUEST
        // The request arrives at every cycle around the end of a frame. A
        // TCP frame counted as good must offer its descriptor and one that
        // is not counted must offer none, and a frame that is not TCP is
        // counted as nontcp exactly when it is counted as good. Fault 19
        // judges the offer with the block of the cycle after frame_end.
        judging = 1'b1;
        judge_counted = 0;
        judge_blocked = 0;
        for (k = 0; k < 2; k = k + 1) begin
            for (i = 0; i <= 8; i = i + 1) begin
                frame_defaults;
                if (k == 1)
                    f_protocol = 8'd17;
                build_frame;
                frames_before = count_frames;
                nontcp_before = count_nontcp;
                offers_before = judged_offers;
                fork
                    send_frame(7, -1, 24);
                    begin
                        repeat (8 + length + i) @(negedge rx_clk);
                        #1;
                        reset_request = 1'b1;
                    end
                join
                wait (quiet);
                repeat (3) @(posedge rx_clk);
                reset_request = 1'b0;
                @(negedge rx_reset);
                idle(4);
                judged_frames = (count_frames - frames_before) & 8'hff;
                judged_nontcp = (count_nontcp - nontcp_before) & 8'hff;
                if (judged_frames > 1)
                    fail("frame counted twice");
                if (judged_frames == 1)
                    judge_counted = judge_counted + 1;
                else
                    judge_blocked = judge_blocked + 1;
                if (k == 0 && judged_offers - offers_before != judged_frames) begin
                    fail("good frame and its descriptor judged apart");
                    $display("  offset %0d: counted %0d, offered %0d", i, judged_frames,
                             judged_offers - offers_before);
                end
                if (k == 1 && (judged_nontcp != judged_frames || judged_offers != offers_before)) begin
                    fail("nontcp frame judged apart from its good count");
                    $display("  offset %0d: counted %0d, nontcp %0d", i, judged_frames, judged_nontcp);
                end
            end
        end
        judging = 1'b0;
        if (judge_counted == 0 || judge_blocked == 0)
            fail("reset request sweep missed the frame end");
        $display("frames against a reset request: %0d counted, %0d blocked", judge_counted, judge_blocked);

        // LINK STATUS
        idle(4);
        for (k = 0; k < 4; k = k + 1)
            drive_byte(8'hCC, 1'b0, 1'b0);
        if (link_up !== 1'b0)
            fail("link up with the link bit clear");
        for (k = 0; k < 4; k = k + 1)
            drive_byte(8'hBB, 1'b0, 1'b0);
        if (link_up !== 1'b0)
            fail("link up at 100 Mb/s");
        idle(4);
        if (link_up !== 1'b1)
            fail("link not back up");
        if (alive_changes < 100)
            fail("clock_alive not toggling");

        if (errors == 0) begin
            $display("PASS tb_port_unit: %0d descriptors", checked);
            $finish;
        end
        $fatal(1, "FAIL tb_port_unit: %0d errors", errors);
    end

    // Sends one good TCP frame described by f_* and e_*. The expectation is
    // entered when the SFD has been sent, which is when its time is known.
    task good;
        input integer gap;
        begin
            good_preamble(7, gap);
        end
    endtask

    task good_preamble;
        input integer preamble;
        input integer gap;
        integer i;
        begin
            build_frame;
            if (fault == 1 && expected_in == 3)
                frame[length - 1] = frame[length - 1] ^ 8'h01;
            expect_frames = expect_frames + 1;
            for (i = 0; i < preamble; i = i + 1)
                drive_byte(8'h55, 1'b1, 1'b0);
            drive_byte(8'hD5, 1'b1, 1'b0);
            t = {epoch, tick - 36'd1 + SFD_LATENCY};
            expect_descriptor(t);
            if (last_drop) begin
                expect_drop = expect_drop + 1;
                expect_loss(last_engine, t, 1'b0);
            end
            for (i = 0; i < length; i = i + 1)
                drive_byte(frame[i], 1'b1, 1'b0);
            idle(gap);
        end
    endtask

    task random_frame;
        integer choice;
        begin
            f_src_ip = $random(seed);
            f_dst_ip = ($random(seed) & 3) == 0 ? f_src_ip : $random(seed);
            f_src_port = $random(seed);
            f_dst_port = $random(seed);
            f_seq = $random(seed);
            f_ack = $random(seed);
            f_flags = $random(seed);
            f_window = $random(seed);
            f_vlan = $random(seed);
            f_tci = $random(seed);
            f_ip_options = ($random(seed) & 7) == 0 ? ($random(seed) & 7) : 0;
            f_payload = ($random(seed) & 3) == 0 ? ($random(seed) & 255) : 0;
            choice = $random(seed) & 15;
            if (choice[0]) begin
                option_byte(2); option_byte(4); option_byte(choice); option_byte(8'h10);
                e_mss = {choice[7:0], 8'h10};
            end
            if (choice[1]) begin
                option_byte(1); option_byte(1); option_byte(4); option_byte(2);
                e_sack = 1'b1;
            end
            if (choice[2]) begin
                option_byte(1); option_byte(1); option_byte(8); option_byte(10);
                for (k = 0; k < 8; k = k + 1) option_byte($random(seed));
                e_ts = 1'b1;
            end
            if (choice[3]) begin
                option_byte(1); option_byte(3); option_byte(3); option_byte(choice * 3);
                e_wscale = choice * 3 > 14 ? 4'd14 : choice * 3;
                e_wscale_present = 1'b1;
            end
            options_pad;
        end
    endtask

endmodule

`default_nettype wire
