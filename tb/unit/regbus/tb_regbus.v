// Register protocol testbench: sequence numbers, repeats, malformed requests, eng registers and resets.
`timescale 1ns / 1ps
`default_nettype none

module tb_regbus;

    // CLOCKS AND RESETS
    reg sys_clk = 1'b0;
    reg eng_clk = 1'b0;
    reg power_on_reset = 1'b1;
    reg sys_reset = 1'b1;
    reg eng_reset = 1'b1;

    // The commands act on the domain resets as the reset controller does,
    // the eng one after an announcement of 32 eng_clk cycles.
    wire sys_reset_command;
    wire eng_reset_command;
    wire sys_reset_line = sys_reset | sys_reset_command;
    reg  eng_reset_commanded = 1'b0;
    wire eng_reset_line = eng_reset | eng_reset_commanded;
    integer eng_announce = 0;

    integer eng_commanded_resets = 0;

    always @(posedge eng_clk) begin
        eng_announce = eng_reset_command ? eng_announce + 1 : 0;
        eng_reset_commanded <= eng_announce > 32;
        if (eng_announce == 33)
            eng_commanded_resets = eng_commanded_resets + 1;
    end

    always #4 sys_clk = ~sys_clk;
    always #5.333 eng_clk = ~eng_clk;

    integer bad = 0;
    integer failures = 0;
    integer checks = 0;

    // DEVICE UNDER TEST
    reg         frame_valid = 1'b0;
    reg  [7:0]  frame_data = 8'd0;
    reg         frame_last = 1'b0;
    wire        frame_ready;
    wire        response_valid;
    wire [47:0] response_mac;
    wire [31:0] response_ip;
    wire [15:0] response_port;
    wire [10:0] response_length;
    reg  [10:0] response_offset = 11'd0;
    wire [7:0]  response_data;
    reg         response_done = 1'b0;
    reg  [5:0]  response_leaving = 6'd0;
    wire        response_sent = response_leaving[5];

    // The transmitter's output stages, six cycles from done to the pins
    always @(posedge sys_clk)
        response_leaving <= {response_leaving[4:0], response_done};

    wire [47:0] device_mac;
    wire [31:0] device_ip;
    wire [47:0] collector_mac;
    wire [31:0] collector_ip;
    wire [15:0] export_source_port;
    wire [15:0] export_destination_port;
    wire [15:0] register_port;
    wire [5:0]  cfg_idle_shift;
    wire [5:0]  cfg_linger_shift;
    wire [5:0]  cfg_export_shift;
    wire [5:0]  cfg_rejoin_shift;
    wire [7:0]  port_force;
    wire        mgmt_rx_reset_command;
    wire        bridge_request;
    wire        bridge_write;
    wire [9:0]  bridge_address;
    wire [2:0]  bridge_command;
    wire        bridge_acknowledge;
    wire [31:0] bridge_read_data;
    wire        bridge_no_answer;
    wire [1:0]  status_flags;
    wire        mdc;
    wire        mdio_out;
    wire        mdio_enable;
    reg         phy_enable = 1'b0;
    reg         phy_bit = 1'b1;
    wire        mdio_line = mdio_enable ? mdio_out : (phy_enable ? phy_bit : 1'b1);

    // The time starts a little below 2^32, so the start number taken at the
    // first frame lies just below the wrap of the sequence numbers.
    reg  [37:0] time_now = 38'h00ffffffc0;

    always @(posedge sys_clk)
        time_now <= time_now + 38'd1;

    reg        start_seen = 1'b0;
    reg [31:0] start_time = 32'd0;

    always @(posedge sys_clk)
        if (frame_valid && frame_ready && !start_seen) begin
            start_seen <= 1'b1;
            start_time <= time_now[31:0];
        end

    regbus dut (
        .clk(sys_clk),
        .power_on_reset(power_on_reset),
        .reset(sys_reset_line),
        .frame_valid(frame_valid),
        .frame_data(frame_data),
        .frame_last(frame_last),
        .frame_ready(frame_ready),
        .response_valid(response_valid),
        .response_mac(response_mac),
        .response_ip(response_ip),
        .response_port(response_port),
        .response_length(response_length),
        .response_offset(response_offset),
        .response_data(response_data),
        .response_done(response_done),
        .response_sent(response_sent),
        .device_mac(device_mac),
        .device_ip(device_ip),
        .collector_mac(collector_mac),
        .collector_ip(collector_ip),
        .export_source_port(export_source_port),
        .export_destination_port(export_destination_port),
        .register_port(register_port),
        .cfg_idle_shift(cfg_idle_shift),
        .cfg_linger_shift(cfg_linger_shift),
        .cfg_export_shift(cfg_export_shift),
        .cfg_rejoin_shift(cfg_rejoin_shift),
        .port_force(port_force),
        .pll_locked(1'b1),
        .time_now(time_now),
        .port_enabled(8'h0f),
        .link_up(8'h3f),
        .clock_alive(8'hff),
        .mgmt_dropped(32'd9),
        .eng_reset(eng_reset_line),
        .eng_reset_command(eng_reset_command),
        .mgmt_rx_reset_command(mgmt_rx_reset_command),
        .sys_reset_command(sys_reset_command),
        .bridge_request(bridge_request),
        .bridge_write(bridge_write),
        .bridge_address(bridge_address),
        .bridge_command(bridge_command),
        .bridge_acknowledge(bridge_acknowledge),
        .bridge_read_data(bridge_read_data),
        .bridge_no_answer(bridge_no_answer),
        .status_flags(status_flags),
        .mdc(mdc),
        .mdio_out(mdio_out),
        .mdio_enable(mdio_enable),
        .mdio_in(mdio_line)
    );

    // REGISTER FILE ACCESSES
    // Every access_done answers exactly one access_start of the protocol
    // sequence. The two share one reset, and a done left over from before a
    // reset, or raised by the reset, would complete an access that has not
    // started.
    reg access_open = 1'b0;
    integer access_errors = 0;

    always @(posedge sys_clk) begin
        if (dut.protocol_reset) begin
            access_open <= 1'b0;
        end else begin
            if (dut.access_start)
                access_open <= 1'b1;
            if (dut.access_done) begin
                if (!access_open) begin
                    access_errors = access_errors + 1;
                    $display("FAIL %0t: access_done with no access started", $time);
                end
                access_open <= 1'b0;
            end
        end
    end

    // MDIO PHY
    // Samples the line at every MDC rise. In a read frame it drives the
    // turnaround zero and the data, each 100 ns after the MDC rise before
    // its bit, as a clause 22 PHY may.
    reg  [63:0] mdio_seen = 64'd0;
    integer     mdio_rises = 0;
    reg  [15:0] phy_value = 16'h1357;
    reg         phy_reading = 1'b0;

    always @(posedge mdc) begin
        mdio_seen = {mdio_seen[62:0], mdio_line};
        mdio_rises = mdio_rises + 1;
        if (mdio_rises == 46)
            phy_reading = mdio_seen[11:10] == 2'b10;
        if (phy_reading && mdio_rises >= 47 && mdio_rises < 64) begin
            #100;
            phy_enable <= 1'b1;
            phy_bit <= (mdio_rises == 47) ? 1'b0 : phy_value[((bad == 4) ? 64 : 63) - mdio_rises];
        end else if (mdio_rises >= 64) begin
            #100;
            phy_enable <= 1'b0;
            phy_reading = 1'b0;
        end
    end

    // ENG SIDE
    wire        snapshot;
    wire        forced_export;
    wire        trace_clear;
    wire        stats_read_request;
    wire [8:0]  stats_read_address;
    reg         stats_read_valid = 1'b0;
    reg  [31:0] stats_read_data = 32'd0;
    wire        trace_read_request;
    wire [1:0]  trace_read_select;
    wire        trace_read_valid;
    wire [31:0] trace_read_data;
    wire        other_read_request;
    wire [9:0]  other_read_address;
    reg         other_read_valid = 1'b0;
    reg  [31:0] other_read_data = 32'd0;
    reg         snapshot_done = 1'b0;
    wire        trace_overflow;

    regbus_eng bridge (
        .clk(eng_clk),
        .reset(eng_reset_line),
        .bridge_request(bridge_request),
        .bridge_write(bridge_write),
        .bridge_address(bridge_address),
        .bridge_command(bridge_command),
        .bridge_acknowledge(bridge_acknowledge),
        .bridge_read_data(bridge_read_data),
        .bridge_no_answer(bridge_no_answer),
        .status_flags(status_flags),
        .snapshot(snapshot),
        .forced_export(forced_export),
        .trace_clear(trace_clear),
        .snapshot_done(snapshot_done),
        .trace_overflow(trace_overflow),
        .stats_read_request(stats_read_request),
        .stats_read_address(stats_read_address),
        .stats_read_valid(stats_read_valid),
        .stats_read_data(stats_read_data),
        .trace_read_request(trace_read_request),
        .trace_read_select(trace_read_select),
        .trace_read_valid(trace_read_valid),
        .trace_read_data(trace_read_data),
        .other_read_request(other_read_request),
        .other_read_address(other_read_address),
        .other_read_valid(other_read_valid),
        .other_read_data(other_read_data)
    );

    reg         sys_event_valid = 1'b0;
    reg  [1:0]  engine_record_valid = 2'b00;
    reg  [21:0] engine_record_detail = 22'd0;

    // Engine 0 writes type 7 records with a fixed time.
    event_trace trace (
        .clk(eng_clk),
        .power_on_reset(power_on_reset),
        .reset(eng_reset_line),
        .now(38'h0123456789),
        .engine_valid(engine_record_valid),
        .engine_type(8'h07),
        .engine_data({60'd0, 2'd0, 36'h123456789, engine_record_detail}),
        .unit_valid(1'b0),
        .unit_type(4'd0),
        .unit_detail(22'd0),
        .sys_clk(sys_clk),
        .sys_power_on_reset(power_on_reset),
        .sys_valid(sys_event_valid),
        .sys_type(4'd2),
        .sys_detail(22'h2a5a5a),
        .clear(trace_clear),
        .read_request(trace_read_request),
        .read_select(trace_read_select),
        .read_valid(trace_read_valid),
        .read_data(trace_read_data),
        .overflow(trace_overflow)
    );

    // Statistics answer four cycles later with a value naming the address.
    // The other eng registers answer except at 0x031, which tests the
    // bridge timeout.
    integer snapshots = 0;
    integer forced_exports = 0;
    reg [3:0] stats_delay = 4'd0;

    reg [9:0] copy_delay = 10'd0;

    always @(posedge eng_clk) begin
        stats_read_valid <= 1'b0;
        other_read_valid <= 1'b0;
        snapshot_done <= copy_delay == 10'd1 && bad != 8;
        if (copy_delay != 10'd0)
            copy_delay <= copy_delay - 10'd1;
        if (snapshot) begin
            snapshots = snapshots + 1;
            copy_delay <= 10'd500;
        end
        if (forced_export)
            forced_exports = forced_exports + 1;
        if (stats_read_request)
            stats_delay <= 4'd4;
        else if (stats_delay != 4'd0)
            stats_delay <= stats_delay - 4'd1;
        if (stats_delay == 4'd1) begin
            stats_read_valid <= 1'b1;
            stats_read_data <= 32'h5a000000 | (stats_read_address ^ ((bad == 5) ? 9'h001 : 9'h000));
        end
        if (other_read_request && other_read_address != 10'h031) begin
            other_read_valid <= 1'b1;
            other_read_data <= 32'h6b000000 | other_read_address;
        end
    end

    // FRAMES
    reg [7:0]  request [0:2047];
    integer    request_bytes;
    reg [7:0]  response [0:2047];
    integer    response_bytes;
    reg [15:0] udp_length_override;
    integer    cut_bytes;
    reg        wrong_port = 1'b0;

    task start_request;
        input [7:0]  version;
        input [7:0]  kind;
        input [15:0] count;
        input [31:0] sequence_number;
        begin
            request_bytes = 50;
            request[42] = version;
            request[43] = kind;
            request[44] = count[15:8];
            request[45] = count[7:0];
            request[46] = sequence_number[31:24];
            request[47] = sequence_number[23:16];
            request[48] = sequence_number[15:8];
            request[49] = sequence_number[7:0];
            udp_length_override = 16'd0;
            cut_bytes = 0;
        end
    endtask

    task add_command;
        input [7:0]  operation;
        input [15:0] address;
        input [31:0] data;
        begin
            request[request_bytes + 0] = operation;
            request[request_bytes + 1] = 8'd0;
            request[request_bytes + 2] = address[15:8];
            request[request_bytes + 3] = address[7:0];
            request[request_bytes + 4] = data[31:24];
            request[request_bytes + 5] = data[23:16];
            request[request_bytes + 6] = data[15:8];
            request[request_bytes + 7] = data[7:0];
            request_bytes = request_bytes + 8;
        end
    endtask

    // Ethernet, IPv4 and UDP headers from a host at 192.0.2.1 port 50000,
    // padding to 60 bytes and four FCS bytes (not checked here).
    task send_request;
        integer i;
        integer ip_total;
        integer udp_total;
        integer frame_bytes;
        begin
            udp_total = request_bytes - 34;
            if (udp_length_override != 16'd0)
                udp_total = udp_length_override;
            ip_total = request_bytes - 14;
            request[0] = 8'h02; request[1] = 8'h52; request[2] = 8'h54;
            request[3] = 8'h54; request[4] = 8'h00; request[5] = 8'h01;
            request[6] = 8'h0a; request[7] = 8'h11; request[8] = 8'h22;
            request[9] = 8'h33; request[10] = 8'h44; request[11] = 8'h55;
            request[12] = 8'h08; request[13] = 8'h00;
            request[14] = 8'h45; request[15] = 8'h00;
            request[16] = ip_total[15:8]; request[17] = ip_total[7:0];
            request[18] = 8'h12; request[19] = 8'h34;
            request[20] = 8'h40; request[21] = 8'h00;
            request[22] = 8'd64; request[23] = 8'd17;
            request[24] = 8'h00; request[25] = 8'h00;
            request[26] = 8'd192; request[27] = 8'd0; request[28] = 8'd2; request[29] = 8'd1;
            request[30] = 8'd192; request[31] = 8'd0; request[32] = 8'd2; request[33] = 8'd10;
            request[34] = 8'hc3; request[35] = 8'h50;
            request[36] = 8'hb7; request[37] = wrong_port ? 8'h9a : 8'h99;
            request[38] = udp_total[15:8]; request[39] = udp_total[7:0];
            request[40] = 8'h00; request[41] = 8'h00;
            frame_bytes = request_bytes - cut_bytes;
            for (i = frame_bytes; i < 60; i = i + 1)
                request[i] = 8'h00;
            if (frame_bytes < 60)
                frame_bytes = 60;
            for (i = 0; i < 4; i = i + 1)
                request[frame_bytes + i] = 8'hc5;
            frame_bytes = frame_bytes + 4;

            @(posedge sys_clk);
            while (!frame_ready)
                @(posedge sys_clk);
            for (i = 0; i < frame_bytes; i = i + 1) begin
                frame_valid <= 1'b1;
                frame_data <= request[i];
                frame_last <= i == frame_bytes - 1;
                @(posedge sys_clk);
            end
            frame_valid <= 1'b0;
            frame_last <= 1'b0;
        end
    endtask

    // Reads the payload as management transmit does, one byte per cycle,
    // and puts it behind the 42 header bytes that transmit would build from
    // the response's address fields, so offsets match the frame.
    task take_reply;
        input integer timeout;
        integer i;
        integer waited;
        reg [15:0] ip_total;
        reg [15:0] udp_total;
        begin
            waited = 0;
            response_bytes = 0;
            while (!response_valid && waited < timeout) begin
                @(posedge sys_clk);
                waited = waited + 1;
            end
            if (response_valid) begin
                response_bytes = 42 + response_length;
                ip_total = 28 + response_length;
                udp_total = 8 + response_length;
                {response[0], response[1], response[2], response[3], response[4], response[5]} = response_mac;
                {response[6], response[7], response[8], response[9], response[10], response[11]} = device_mac;
                {response[12], response[13], response[14], response[15]} = 32'h08004500;
                {response[16], response[17], response[18], response[19]} = {ip_total, 16'd0};
                {response[20], response[21], response[22], response[23]} = 32'h40004011;
                {response[24], response[25]} = 16'd0;
                {response[26], response[27], response[28], response[29]} = device_ip;
                {response[30], response[31], response[32], response[33]} = response_ip;
                {response[34], response[35], response[36], response[37]} = {register_port, response_port};
                {response[38], response[39], response[40], response[41]} = {udp_total, 16'd0};
                // Each byte follows its offset by two cycles.
                for (i = 0; i <= response_length + 1; i = i + 1) begin
                    response_offset <= i;
                    @(posedge sys_clk);
                    if (i > 1)
                        response[42 + i - 2] = response_data;
                end
                response_done <= 1'b1;
                @(posedge sys_clk);
                response_done <= 1'b0;
                @(posedge sys_clk);
            end
        end
    endtask

    task check;
        input         condition;
        input [511:0] message;
        begin
            checks = checks + 1;
            if (!condition) begin
                failures = failures + 1;
                $display("FAIL %0s", message);
            end
        end
    endtask

    function [31:0] response_word;
        input integer offset;
        begin
            response_word = {response[offset], response[offset + 1], response[offset + 2], response[offset + 3]};
        end
    endfunction

    // The response's length and the sender's MAC, address and port, which
    // transmit puts into the headers.
    task check_headers;
        input integer payload;
        begin
            check(response_bytes == 42 + payload, "response length");
            check(response_mac == 48'h0a1122334455, "response destination MAC");
            check(response_ip == 32'hc0000201, "response destination address");
            check(response_port == 16'd50000, "response destination port");
        end
    endtask

    // Command k of the response: status and data.
    function [7:0] command_status;
        input integer k;
        begin
            command_status = response[51 + 8 * k];
        end
    endfunction

    function [31:0] command_data;
        input integer k;
        begin
            command_data = response_word(54 + 8 * k);
        end
    endfunction

    // One-command read request, answered and checked for its header.
    reg [31:0] read_value;
    reg [7:0]  read_status;
    reg [31:0] sequence_counter;

    task read_register;
        input [15:0] address;
        begin
            sequence_counter = sequence_counter + 1;
            start_request(8'd1, 8'd0, 16'd1, sequence_counter);
            add_command(8'd1, address, 32'hdeadbeef);
            send_request;
            take_reply(4000);
            check_headers(16);
            read_status = command_status(0);
            read_value = command_data(0);
        end
    endtask

    // A request with a write carries the successor of the kept number.
    reg [31:0] next_write;

    task write_register;
        input [15:0] address;
        input [31:0] data;
        begin
            start_request(8'd1, 8'd0, 16'd1, next_write);
            next_write = next_write + 1;
            add_command(8'd2, address, data);
            send_request;
            take_reply(4000);
            check_headers(16);
            read_status = command_status(0);
        end
    endtask

    // One snapshot command, which the eng side counts, under a given number.
    task snapshot_request;
        input [31:0] number;
        begin
            start_request(8'd1, 8'd0, 16'd1, number);
            add_command(8'd2, 16'h0002, 32'h00000001);
            send_request;
        end
    endtask

    // One trace command with reads of the taken record, the status and the
    // lost count.
    reg [31:0] pop_high;
    reg [31:0] pop_low;
    reg [31:0] pop_status;
    reg [31:0] pop_lost;

    task trace_command;
        begin
            start_request(8'd1, 8'd0, 16'd5, next_write);
            next_write = next_write + 1;
            add_command(8'd2, 16'h0002, 32'h00000040);
            add_command(8'd1, 16'h0302, 32'h0);
            add_command(8'd1, 16'h0303, 32'h0);
            add_command(8'd1, 16'h0300, 32'h0);
            add_command(8'd1, 16'h0301, 32'h0);
            send_request;
            take_reply(8000);
            check(response_bytes == 42 + 8 + 40 && command_status(0) == 8'd0, "trace command answered");
            pop_high = command_data(1);
            pop_low = command_data(2);
            pop_status = command_data(3);
            pop_lost = command_data(4);
        end
    endtask

    task expect_read;
        input [15:0]  address;
        input [31:0]  value;
        input [7:0]   status;
        input [511:0] name;
        begin
            read_register(address);
            if (read_value !== value || read_status !== status)
                $display("     %0s: read %h status %0d, expected %h status %0d", name, read_value, read_status,
                         value, status);
            check(read_value === value && read_status === status, name);
        end
    endtask

    // SEQUENCE
    reg [7:0]  kept [0:2047];
    integer    kept_bytes;
    integer    i;
    integer    snapshots_before;
    reg [31:0] repeat_sequence;
    reg        same;
    reg [31:0] first;
    reg [31:0] late_before;
    reg [31:0] time_first;
    reg [31:0] time_second;
    integer    lead;
    integer    pop_whole;
    integer    pop_left;
    integer    pop_errors;
    reg [63:0] pop_expected;

    initial begin
        if (!$value$plusargs("bad=%d", bad))
            bad = 0;
        sequence_counter = 32'h100;

        #100;
        power_on_reset = 1'b0;
        #40;
        sys_reset = 1'b0;
        eng_reset = 1'b0;
        #200;

        // START NUMBER (tb_reg_start_number)
        // Power-on keeps the time of the first received byte as a start
        // number. A read-only request shows it. A request with a write and a
        // number from before the power-on is a late copy, and a repeat of the
        // start number gets its header back with type 0x82 and executes
        // nothing. A bad run sends the copy as the start number's successor,
        // which executes.
        sequence_counter = sequence_counter + 1;
        start_request(8'd1, 8'd0, 16'd3, sequence_counter);
        add_command(8'd1, 16'h0001, 32'h0);
        add_command(8'd1, 16'h0006, 32'h0);
        add_command(8'd1, 16'h0007, 32'h0);
        send_request;
        take_reply(4000);
        first = command_data(1);
        check(response_bytes == 42 + 8 + 24 && command_data(0) & 32'h20, "STATUS bit 5 set by the first frame");
        check(first == start_time && command_data(2) == 32'd0, "KEPT_SEQUENCE is the time of the first byte");
        check(first[31:8] == 24'hffffff, "start number lies below the wrap");

        snapshots_before = snapshots;
        snapshot_request((bad == 15) ? first + 1 : 32'd7);
        take_reply(2000);
        #2000;
        check(response_bytes == 0 && snapshots == snapshots_before, "copy from before the power-on ignored");
        expect_read(16'h0007, 32'd1, 8'd0, "LATE_REQUESTS counts the copy from before the power-on");

        start_request(8'd1, 8'd0, 16'd2, first);
        add_command(8'd2, 16'h0002, 32'h00000001);
        add_command(8'd1, 16'h0000, 32'h0);
        send_request;
        take_reply(4000);
        #2000;
        check_headers(8);
        check(response[42] == 8'd1 && response[43] == 8'h82 && {response[44], response[45]} == 16'd2
              && response_word(46) == first && snapshots == snapshots_before,
              "repeat of the start number answered with type 0x82");
        expect_read(16'h0006, first, 8'd0, "KEPT_SEQUENCE unchanged by the start number's repeat");

        // SEQUENCE NUMBER WRAP (tb_reg_wrap)
        // Numbers follow the start number across the wrap, and a late copy
        // of 0xfffffffe must then be neither executed nor answered. A bad
        // run sends 1 in place of 0, which is not the successor.
        repeat_sequence = first + 1;
        while (repeat_sequence != 32'd2) begin
            snapshots_before = snapshots;
            snapshot_request((bad == 9 && repeat_sequence == 32'd0) ? 32'd1 : repeat_sequence);
            take_reply(4000);
            if (response_bytes != 58 || snapshots != snapshots_before + 1)
                $display("     wrap: request %h not executed", repeat_sequence);
            check(response_bytes == 58 && snapshots == snapshots_before + 1, "wrap: successor executes");
            repeat_sequence = repeat_sequence + 1;
        end
        snapshots_before = snapshots;
        snapshot_request(32'hfffffffe);
        take_reply(2000);
        #2000;
        check(response_bytes == 0 && snapshots == snapshots_before, "wrap: late copy of 0xfffffffe ignored");
        next_write = 32'd2;

        // RESET VALUES
        // A bad run changes AGING first, so its reset-value check must fail.
        if (bad == 3)
            write_register(16'h0018, 32'h00001111);
        expect_read(16'h0000, 32'h52545402, 8'd0, "ID");
        expect_read(16'h0002, 32'h00000000, 8'd0, "COMMAND reads 0");
        expect_read(16'h0003, 32'h00000000, 8'd0, "PORT_FORCE reset value");
        expect_read(16'h0004, 32'h00000000, 8'd0, "MDIO reset value");
        expect_read(16'h0005, 32'd9, 8'd0, "MGMT_DROPPED");
        expect_read(16'h0010, 32'h00000252, 8'd0, "DEVICE_MAC_HI reset value");
        expect_read(16'h0011, 32'h54540001, 8'd0, "DEVICE_MAC_LO reset value");
        expect_read(16'h0012, 32'hc000020a, 8'd0, "DEVICE_IP reset value");
        expect_read(16'h0013, 32'h0000ffff, 8'd0, "COLLECT_MAC_HI reset value");
        expect_read(16'h0014, 32'hffffffff, 8'd0, "COLLECT_MAC_LO reset value");
        expect_read(16'h0015, 32'hc0000201, 8'd0, "COLLECT_IP reset value");
        expect_read(16'h0016, 32'hb798b798, 8'd0, "EXPORT_PORTS reset value");
        expect_read(16'h0017, 32'h0000b799, 8'd0, "REGISTER_PORT reset value");
        expect_read(16'h0018, 32'h00141b1e, 8'd0, "AGING reset value");
        expect_read(16'h0019, 32'h00000014, 8'd0, "REJOIN reset value");
        check(cfg_idle_shift == 6'd30 && cfg_linger_shift == 6'd27 && cfg_export_shift == 6'd20
              && cfg_rejoin_shift == 6'd20, "configuration outputs at reset");
        check(device_mac == 48'h025254540001 && collector_mac == 48'hffffffffffff
              && export_source_port == 16'd47000 && export_destination_port == 16'd47000,
              "address outputs at reset");

        // STATUS AND TIME
        read_register(16'h0001);
        check(read_value[0] == 1'b1 && read_value[15:8] == 8'h0f && read_value[23:16] == 8'h3f
              && read_value[31:24] == 8'hff && read_value[7:6] == 2'd0 && read_value[5] == 1'b1,
              "STATUS fields with a number kept");

        // TIME_LO and TIME_HI give the request's start time, so reading one
        // changes nothing. A bad run takes the second TIME_LO from a later
        // request.
        sequence_counter = sequence_counter + 1;
        start_request(8'd1, 8'd0, 16'd3, sequence_counter);
        add_command(8'd1, 16'h0020, 32'h0);
        add_command(8'd1, 16'h0021, 32'h0);
        add_command(8'd1, 16'h0020, 32'h0);
        send_request;
        take_reply(4000);
        time_first = command_data(0);
        check(command_status(0) == 8'd0 && time_first != 32'd0 && command_data(1) == 32'd1, "TIME_LO and TIME_HI");
        time_second = command_data(2);
        if (bad == 14) begin
            read_register(16'h0020);
            time_second = read_value;
        end
        check(time_second == time_first, "two TIME_LO reads in one request agree");

        // ADDRESSES WITHOUT REGISTERS AND READ-ONLY WRITES
        // DSACK starts at 0x01F8 and the three bins above 116 stay unlisted.
        // A bad run swaps 0x01F7 and 0x01F8.
        expect_read(16'h0008, 32'd0, 8'd1, "unlisted address 0x0008");
        expect_read(16'h01f5, 32'd0, 8'd1, "unlisted address 0x01f5");
        expect_read(16'h01f6, 32'd0, 8'd1, "unlisted address 0x01f6");
        expect_read((bad == 18) ? 16'h01f8 : 16'h01f7, 32'd0, 8'd1, "unlisted address 0x01f7");
        expect_read(16'h0304, 32'd0, 8'd1, "address past the map");
        expect_read(16'h8000, 32'd0, 8'd1, "address 0x8000");
        write_register(16'h0000, 32'h12345678);
        check(read_status == 8'd2, "write to ID is read-only");
        write_register(16'h0100, 32'h12345678);
        check(read_status == 8'd2, "write to an eng counter is read-only");
        write_register(16'h0020, 32'd1);
        check(read_status == 8'd2, "write to TIME_LO is read-only");

        // ENG REGISTERS THROUGH THE BRIDGE
        expect_read(16'h0033, 32'h5a000107, 8'd0, "RESULT_LOST maps to statistics 0x107");
        expect_read(16'h0034, 32'h5a000100, 8'd0, "RTT_COUNT low maps to statistics 0x100");
        expect_read(16'h003a, 32'h5a000106, 8'd0, "RTT_SQUARES high maps to statistics 0x106");
        expect_read(16'h0100, 32'h5a000000, 8'd0, "RESULTS first");
        expect_read(16'h017f, 32'h5a00007f, 8'd0, "LOST last");
        expect_read(16'h01f4, 32'h5a0000f4, 8'd0, "RTT bin 116");
        expect_read((bad == 18) ? 16'h01f7 : 16'h01f8, 32'h5a0000f8, 8'd0, "DSACK port 0");
        expect_read(16'h01ff, 32'h5a0000ff, 8'd0, "DSACK port 7");
        expect_read(16'h0030, 32'h6b000030, 8'd0, "SNAP_COUNT from the other registers");
        expect_read(16'h0049, 32'h6b000049, 8'd0, "port 0 flushed counter");
        expect_read(16'h004a, 32'h00000000, 8'd0, "port counter 10 reads 0");
        expect_read(16'h0216, 32'h6b000216, 8'd0, "engine 1 export waits");
        expect_read(16'h0217, 32'h00000000, 8'd0, "engine counter 7 reads 0");
        expect_read(16'h0031, 32'h00000000, 8'd1, "eng unit that never answers");
        expect_read(16'h0300, 32'h00000000, 8'd0, "TRACE_STATUS empty");
        expect_read(16'h0303, 32'h00000000, 8'd0, "TRACE_LO of an empty ring");

        // A sys event crosses into the ring. Reads leave it there, and the
        // trace command moves it to TRACE_HI and TRACE_LO. A bad run writes
        // the command without its trace bit.
        @(posedge sys_clk);
        sys_event_valid <= 1'b1;
        @(posedge sys_clk);
        sys_event_valid <= 1'b0;
        #200;
        expect_read(16'h0300, 32'h00000001, 8'd0, "TRACE_STATUS one record");
        expect_read(16'h0303, 32'h00000000, 8'd0, "TRACE_LO before the trace command");
        expect_read(16'h0300, 32'h00000001, 8'd0, "TRACE_STATUS unchanged by reads");
        start_request(8'd1, 8'd0, 16'd4, next_write);
        next_write = next_write + 1;
        add_command(8'd2, 16'h0002, (bad == 13) ? 32'h0 : 32'h00000040);
        add_command(8'd1, 16'h0302, 32'h0);
        add_command(8'd1, 16'h0303, 32'h0);
        add_command(8'd1, 16'h0300, 32'h0);
        send_request;
        take_reply(8000);
        check(command_status(0) == 8'd0 && command_data(1) == {4'd2, 2'b00, 26'h048d159}
              && command_data(2) == {10'h389, 22'h2a5a5a}, "trace command takes the sys record");
        check(command_data(3) == 32'h00000000, "TRACE_STATUS after the trace command");
        expect_read(16'h0303, {10'h389, 22'h2a5a5a}, 8'd0, "TRACE_LO read again");

        // TRACE COMMAND AGAINST A STORE (tb_reg_trace_store)
        // On an empty ring an engine record is stored at each of fifteen
        // offsets from the bridge request of a trace command, so some land
        // before its first ring read, some between its two reads and some
        // after. The command takes the whole record, or gives two zero words
        // and leaves the record in the ring for the next command. A bad run
        // stores a second record.
        pop_whole = 0;
        pop_left = 0;
        pop_errors = 0;
        for (lead = 0; lead < 15; lead = lead + 1) begin
            pop_expected = {4'd7, 2'd0, 36'h123456789, 22'h000100 + lead[21:0]};
            fork
                trace_command;
                begin
                    @(posedge bridge_request);
                    repeat (lead) @(posedge eng_clk);
                    engine_record_detail <= 22'h000100 + lead[21:0];
                    engine_record_valid <= 2'b01;
                    @(posedge eng_clk);
                    if (bad == 19)
                        @(posedge eng_clk);
                    engine_record_valid <= 2'b00;
                end
            join
            if (pop_high == 32'd0 && pop_low == 32'd0) begin
                pop_left = pop_left + 1;
                if (pop_status != 32'd1 || pop_lost != 32'd0)
                    pop_errors = pop_errors + 1;
                trace_command;
            end else begin
                pop_whole = pop_whole + 1;
            end
            if ({pop_high, pop_low} !== pop_expected || pop_status != 32'd0 || pop_lost != 32'd0) begin
                pop_errors = pop_errors + 1;
                $display("     trace store at %0d: TRACE_HI %h TRACE_LO %h, TRACE_STATUS %h, TRACE_LOST %h",
                         lead, pop_high, pop_low, pop_status, pop_lost);
            end
        end
        check(pop_errors == 0, "trace command takes a stored record whole or leaves it");
        check(pop_whole > 0 && pop_left > 0, "trace stores fell before and after the command's first read");

        // LOST RESPONSE (tb_reg_lost_response)
        // The snapshot command counts executions. The response is taken as
        // lost and the request sent again, which must return the kept
        // response byte for byte and execute nothing. A bad run sends the
        // retransmission with the next number, so it executes again.
        repeat_sequence = next_write;
        next_write = next_write + 1;
        snapshots_before = snapshots;
        start_request(8'd1, 8'd0, 16'd5, repeat_sequence);
        add_command(8'd2, 16'h0002, 32'h00000001);
        add_command(8'd2, 16'h0003, 32'h000000a5);
        add_command(8'd1, 16'h0003, 32'h0);
        add_command(8'd2, 16'h0016, 32'h12345678);
        add_command(8'd1, 16'h0016, 32'h0);
        send_request;
        take_reply(8000);
        check_headers(48);
        check(response[43] == 8'h80, "executed request type 0x80");
        check({response[44], response[45]} == 16'd5 && response_word(46) == repeat_sequence,
              "executed request header echo");
        check(command_status(0) == 0 && command_status(1) == 0 && command_status(3) == 0,
              "write statuses");
        check(command_data(2) == 32'h000000a5 && command_data(4) == 32'h12345678, "reads after writes");
        check(port_force == 8'ha5 && export_source_port == 16'h1234, "writes reached their registers");
        check(snapshots == snapshots_before + 1, "snapshot command executed once");
        kept_bytes = response_bytes;
        for (i = 0; i < response_bytes; i = i + 1)
            kept[i] = response[i];

        #2000;
        start_request(8'd1, 8'd0, 16'd5, (bad == 1) ? repeat_sequence + 1 : repeat_sequence);
        add_command(8'd2, 16'h0002, 32'h00000001);
        add_command(8'd2, 16'h0003, 32'h000000a5);
        add_command(8'd1, 16'h0003, 32'h0);
        add_command(8'd2, 16'h0016, 32'h12345678);
        add_command(8'd1, 16'h0016, 32'h0);
        send_request;
        take_reply(8000);
        #2000;
        check(snapshots == snapshots_before + 1, "repeat did not execute the write again");
        same = response_bytes == kept_bytes;
        for (i = 0; i < response_bytes; i = i + 1)
            if (response[i] !== kept[i])
                same = 1'b0;
        check(same, "repeat returned the kept response");

        // LATE COPY (tb_reg_late_copy)
        // Request n is duplicated in the network, n + 1 executes, and then
        // the late copy of n arrives. It must be neither executed nor
        // answered, and it is counted. A bad run sends the copy as n + 2.
        read_register(16'h0007);
        late_before = read_value;
        first = next_write;
        snapshot_request(first);
        take_reply(4000);
        snapshot_request(first + 1);
        take_reply(4000);
        snapshots_before = snapshots;
        snapshot_request((bad == 10) ? first + 2 : first);
        take_reply(2000);
        #2000;
        check(response_bytes == 0 && snapshots == snapshots_before, "late copy of n after n + 1 ignored");
        expect_read(16'h0007, late_before + 1, 8'd0, "LATE_REQUESTS counts the late copy");
        expect_read(16'h0006, first + 1, 8'd0, "KEPT_SEQUENCE after the late copy");
        next_write = first + 2;

        // READ-ONLY REQUESTS (tb_reg_read_only)
        // A request with only reads executes whatever its number, here an
        // arbitrary one and then the kept one, and leaves the kept number
        // and response alone. A bad run adds a write, which turns the first
        // into a late copy.
        start_request(8'd1, 8'd0, (bad == 11) ? 16'd3 : 16'd2, 32'h5eed0000);
        add_command(8'd1, 16'h0006, 32'h0);
        add_command(8'd1, 16'h0012, 32'h0);
        if (bad == 11)
            add_command(8'd2, 16'h0003, 32'h000000a5);
        send_request;
        take_reply(4000);
        check(response_bytes == 42 + 8 + 16 && response[43] == 8'h80 && command_data(0) == first + 1
              && command_data(1) == 32'hc000020a, "read-only request with an arbitrary number executes");
        start_request(8'd1, 8'd0, 16'd1, first + 1);
        add_command(8'd1, 16'h0012, 32'h0);
        send_request;
        take_reply(4000);
        check(response_bytes == 58 && command_data(0) == 32'hc000020a, "read-only request with the kept number executes");
        snapshots_before = snapshots;
        snapshot_request(first + 1);
        take_reply(4000);
        #2000;
        check(response_bytes == 58 && snapshots == snapshots_before && command_status(0) == 8'd0,
              "kept response unchanged by read-only requests");
        expect_read(16'h0006, first + 1, 8'd0, "KEPT_SEQUENCE unchanged by read-only requests");

        // MALFORMED REQUESTS
        // None executes its write, none replaces the kept response. A bad
        // run sends the first one well formed.
        start_request((bad == 2) ? 8'd1 : 8'd2, 8'd0, 16'd1, 32'h1000);
        add_command(8'd2, 16'h0003, 32'h00000011);
        send_request;
        take_reply(4000);
        check_headers(8);
        check(response[43] == 8'h81 && response[42] == ((bad == 2) ? 8'd1 : 8'd2), "wrong version is malformed");
        check(port_force == 8'ha5, "malformed request executed nothing");

        start_request(8'd1, 8'd1, 16'd1, 32'h1001);
        add_command(8'd2, 16'h0003, 32'h00000012);
        send_request;
        take_reply(4000);
        check(response[43] == 8'h81 && port_force == 8'ha5, "wrong type is malformed");

        start_request(8'd1, 8'd0, 16'd0, 32'h1002);
        send_request;
        take_reply(4000);
        check(response[43] == 8'h81 && response_bytes == 50, "zero commands is malformed");

        start_request(8'd1, 8'd0, 16'd129, 32'h1003);
        for (i = 0; i < 129; i = i + 1)
            add_command(8'd1, 16'h0000, 32'h0);
        send_request;
        take_reply(4000);
        check(response[43] == 8'h81 && {response[44], response[45]} == 16'd129, "129 commands is malformed");

        start_request(8'd1, 8'd0, 16'd2, 32'h1004);
        add_command(8'd2, 16'h0003, 32'h00000013);
        add_command(8'd3, 16'h0003, 32'h0);
        send_request;
        take_reply(4000);
        check(response[43] == 8'h81 && port_force == 8'ha5, "operation 3 is malformed");

        start_request(8'd1, 8'd0, 16'd2, 32'h1005);
        add_command(8'd2, 16'h0003, 32'h00000014);
        add_command(8'd1, 16'h0003, 32'h0);
        udp_length_override = 16'd8 + 16'd8 + 16'd15;
        send_request;
        take_reply(4000);
        check(response[43] == 8'h81 && port_force == 8'ha5, "UDP payload shorter than 8 + 8n is malformed");

        start_request(8'd1, 8'd0, 16'd8, 32'h1006);
        for (i = 0; i < 8; i = i + 1)
            add_command(8'd2, 16'h0003, 32'h00000015);
        cut_bytes = 5;
        send_request;
        take_reply(4000);
        check(response[43] == 8'h81 && port_force == 8'ha5, "frame shorter than its commands is malformed");

        // The kept response survives malformed requests.
        snapshots_before = snapshots;
        snapshot_request(first + 1);
        take_reply(4000);
        #2000;
        check(response_bytes == 58 && snapshots == snapshots_before, "kept response unchanged by malformed requests");

        // SNAPSHOT DONE
        // The flag is set at the end of a copy and cleared by the next
        // snapshot command.
        read_register(16'h0001);
        check(read_value[3] == 1'b1, "STATUS snapshot done after the copy");
        write_register(16'h0002, 32'h00000001);
        read_register(16'h0001);
        check(read_value[3] == 1'b0, "STATUS snapshot done cleared by the command");
        #6000;
        read_register(16'h0001);
        check(read_value[3] == 1'b1, "STATUS snapshot done after the second copy");

        // FRAMES THAT ARE NOT REQUESTS
        start_request(8'd1, 8'd0, 16'd1, 32'h2000);
        add_command(8'd2, 16'h0003, 32'h00000016);
        wrong_port = 1'b1;
        send_request;
        wrong_port = 1'b0;
        take_reply(1000);
        check(response_bytes == 0 && port_force == 8'ha5, "other UDP port is ignored");

        // MULTI-COMMAND REQUEST AT THE LIMIT
        start_request(8'd1, 8'd0, 16'd128, 32'h3000);
        for (i = 0; i < 128; i = i + 1)
            add_command(8'd1, (i % 2) ? 16'h0012 : 16'h0000, 32'h0);
        send_request;
        take_reply(100000);
        check_headers(8 + 8 * 128);
        same = 1'b1;
        for (i = 0; i < 128; i = i + 1)
            if (command_data(i) !== ((i % 2) ? 32'hc000020a : 32'h52545402) || command_status(i) !== 8'd0)
                same = 1'b0;
        check(same, "128 reads in one request");

        // MDIO
        // A write frame goes out bit for bit. A read frame returns the PHY's
        // data in bits 15:0, with busy set until it ends.
        mdio_rises = 0;
        write_register(16'h0004, {3'd0, 1'b0, 2'd0, 5'd3, 5'd9, 16'ha5c3});
        check(read_status == 8'd0, "MDIO write accepted");
        read_register(16'h0004);
        check(read_value[31] == 1'b1, "MDIO busy during a frame");

        // A second write while the frame runs has no effect and returns
        // status 4 (tb_reg_mdio_busy). A bad run waits for the frame to end.
        if (bad == 16)
            wait (mdio_rises == 64);
        write_register(16'h0004, {3'd0, 1'b1, 2'd0, 5'd7, 5'd7, 16'h0000});
        check(read_status == 8'd4, "MDIO write during a frame returns status 4");
        wait (mdio_rises == 64);
        #1000;
        check(mdio_seen == {32'hffffffff, 2'b01, 2'b01, 5'd3, 5'd9, 2'b10, 16'ha5c3}, "MDIO write frame");
        #40000;
        check(mdio_rises == 64, "MDIO write during a frame started none");

        mdio_rises = 0;
        write_register(16'h0004, {3'd0, 1'b1, 2'd0, 5'd1, 5'd2, 16'h0000});
        wait (mdio_rises == 64);
        #2000;
        check(mdio_seen[63:18] == {32'hffffffff, 2'b01, 2'b10, 5'd1, 5'd2}, "MDIO read frame header");
        expect_read(16'h0004, {16'd0, phy_value}, 8'd0, "MDIO read data");
        check(!mdc, "MDC low when idle");

        // Bits 15:0 keep the last read frame's data while the next read
        // frame shifts in (tb_reg_mdio_held). A bad run reads them after
        // that frame has ended.
        phy_value = 16'hc0de;
        mdio_rises = 0;
        write_register(16'h0004, {3'd0, 1'b1, 2'd0, 5'd1, 5'd3, 16'h0000});
        wait (mdio_rises == 56);
        if (bad == 17) begin
            wait (mdio_rises == 64);
            #2000;
        end
        expect_read(16'h0004, {16'h8000, 16'h1357}, 8'd0, "MDIO data held during a read frame");
        wait (mdio_rises == 64);
        #2000;
        expect_read(16'h0004, {16'd0, 16'hc0de}, 8'd0, "MDIO data of the new read frame");

        // ENG DOMAIN IN RESET
        eng_reset <= bad != 7;
        #200;
        expect_read(16'h0100, 32'd0, 8'd3, "eng register while eng is in reset");
        write_register(16'h0002, 32'h00000001);
        check(read_status == 8'd3, "eng command while eng is in reset");
        write_register(16'h0002, 32'h00000040);
        check(read_status == 8'd3, "trace command while eng is in reset");
        expect_read(16'h0012, 32'hc000020a, 8'd0, "sys register while eng is in reset");
        eng_reset <= 1'b0;
        #200;
        expect_read(16'h0101, 32'h5a000001, 8'd0, "eng register after the eng reset");

        // RESET COMMANDS
        write_register(16'h0002, 32'h00000010);
        check(read_status == 8'd0, "mgmt_rx reset command");
        write_register(16'h0002, 32'h00000008);
        check(read_status == 8'd0 && eng_commanded_resets == 1, "eng reset command resets the eng domain");
        #1000;
        check(!eng_reset_line && !eng_reset_command, "eng reset command released");
        expect_read(16'h0102, 32'h5a000002, 8'd0, "eng register after the commanded eng reset");

        // SYS RESET BETWEEN A REQUEST AND ITS COPIES (tb_reg_sys_reset_copy)
        // Request n executes and the sys domain is reset. A copy of n then
        // gets the kept response and a late copy of n - 1 is ignored, and
        // neither executes. Configuration keeps its value. A bad run pulses
        // the power-on reset instead, which forgets the kept number.
        first = next_write;
        snapshot_request(first);
        take_reply(4000);
        next_write = first + 1;
        if (bad == 6)
            power_on_reset <= 1'b1;
        else
            sys_reset <= 1'b1;
        #100;
        power_on_reset <= 1'b0;
        sys_reset <= 1'b0;
        #200;
        snapshots_before = snapshots;
        snapshot_request(first);
        take_reply(4000);
        #2000;
        check(response_bytes == 58 && snapshots == snapshots_before, "copy after a sys reset gets the kept response");
        snapshot_request(first - 1);
        take_reply(2000);
        #2000;
        check(response_bytes == 0 && snapshots == snapshots_before, "late copy after a sys reset ignored");
        check(port_force == 8'ha5 && export_source_port == 16'h1234, "configuration kept across a sys reset");

        // The first request after the reset release is answered too.
        sys_reset <= 1'b1;
        #100;
        @(posedge sys_clk);
        sys_reset <= 1'b0;
        start_request(8'd1, 8'd0, 16'd1, 32'h4000);
        add_command(8'd1, 16'h0000, 32'h0);
        send_request;
        take_reply(4000);
        check(response_bytes == 58 && command_data(0) == 32'h52545402, "request right after a sys reset");

        // SYS RESET DURING A BRIDGE READ
        // The reset cuts a read that the eng side is still waiting on, here
        // at the unit that never answers. The next eng read must get its own
        // answer, not the timeout of the one that was cut.
        sequence_counter = sequence_counter + 1;
        start_request(8'd1, 8'd0, 16'd1, sequence_counter);
        add_command(8'd1, 16'h0031, 32'h0);
        send_request;
        wait (bridge_request);
        #400;
        sys_reset <= 1'b1;
        #100;
        @(posedge sys_clk);
        sys_reset <= 1'b0;
        take_reply(200);
        check(response_bytes == 0, "read cut by a sys reset is not answered");
        expect_read(16'h0103, 32'h5a000003, 8'd0, "eng register read after a sys reset cut a bridge read");
        #12000;
        expect_read(16'h0104, 32'h5a000004, 8'd0, "eng register read once the cut read has timed out");

        // The sys reset command acts after its response has been sent. Its
        // retransmission after the reset gets the kept response and must not
        // reset the domain again. A bad run sends it with the next number.
        write_register(16'h0002, 32'h00000020);
        check(read_status == 8'd0, "sys reset command answered");
        check(!sys_reset_command, "sys reset command waits for the response to leave the pins");
        wait (response_sent);
        repeat (2) @(posedge sys_clk);
        check(sys_reset_command, "sys reset command raised after the response has left the pins");
        wait (!sys_reset_command);
        #200;
        start_request(8'd1, 8'd0, 16'd1, (bad == 12) ? next_write : next_write - 1);
        add_command(8'd2, 16'h0002, 32'h00000020);
        send_request;
        take_reply(4000);
        same = 1'b0;
        repeat (40) begin
            @(posedge sys_clk);
            if (sys_reset_command)
                same = 1'b1;
        end
        check(response_bytes == 58 && !same, "retransmitted sys reset command does not reset again");

        check(access_errors == 0, "register file accesses");

        if (failures == 0)
            $display("PASS tb_regbus (%0d checks)", checks);
        else
            $display("FAIL tb_regbus: %0d of %0d checks failed", failures, checks);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL tb_regbus: timeout");
        $finish;
    end

endmodule

`default_nettype wire
