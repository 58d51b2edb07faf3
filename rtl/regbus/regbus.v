// Register protocol on sys_clk: request frames in, responses out, the kept response for repeats.
`default_nettype none

module regbus #(
    parameter FCS_BYTES = 4                 // trailing bytes of a received frame after the payload
) (
    input  wire        clk,                 // sys_clk
    input  wire        power_on_reset,
    input  wire        reset,

    // RECEIVED FRAMES, DESTINATION MAC TO FCS
    // Only good frames to the device or broadcast arrive. A frame starts only
    // while frame_ready is high and then comes whole, one byte per cycle.
    input  wire        frame_valid,
    input  wire [7:0]  frame_data,
    input  wire        frame_last,
    output wire        frame_ready,

    // RESPONSE TO MANAGEMENT TRANSMIT, UDP PAYLOAD
    // Address, port and length hold from response_valid to response_done.
    output reg         response_valid,
    output reg  [47:0] response_mac,
    output reg  [31:0] response_ip,
    output reg  [15:0] response_port,
    output reg  [10:0] response_length,     // 8..1032 bytes
    input  wire [10:0] response_offset,
    output wire [7:0]  response_data,       // two cycles after response_offset
    input  wire        response_done,
    input  wire        response_sent,       // last byte on the pins, a few cycles later

    // CONFIGURATION
    output wire [47:0] device_mac,
    output wire [31:0] device_ip,
    output wire [47:0] collector_mac,
    output wire [31:0] collector_ip,
    output wire [15:0] export_source_port,
    output wire [15:0] export_destination_port,
    output wire [15:0] register_port,
    output wire [5:0]  cfg_idle_shift,
    output wire [5:0]  cfg_linger_shift,
    output wire [5:0]  cfg_export_shift,
    output wire [5:0]  cfg_rejoin_shift,
    output wire [7:0]  port_force,

    // STATUS
    input  wire        pll_locked,
    input  wire [37:0] time_now,
    input  wire [7:0]  port_enabled,
    input  wire [7:0]  link_up,
    input  wire [7:0]  clock_alive,
    input  wire [31:0] mgmt_dropped,

    // RESET COMMANDS
    input  wire        eng_reset,
    output wire        eng_reset_command,
    output wire        mgmt_rx_reset_command,
    output wire        sys_reset_command,

    // BRIDGE TO ENG_CLK
    output wire        bridge_request,
    output wire        bridge_write,
    output wire [9:0]  bridge_address,
    output wire [2:0]  bridge_command,
    input  wire        bridge_acknowledge,
    input  wire [31:0] bridge_read_data,
    input  wire        bridge_no_answer,
    input  wire [1:0]  status_flags,

    // MDIO
    output wire        mdc,
    output wire        mdio_out,
    output wire        mdio_enable,
    input  wire        mdio_in
);

    localparam [10:0] HEADER_BYTES = 11'd42;
    localparam [11:0] TRAILER = FCS_BYTES;

    // PROTOCOL RESET
    // The domain reset passes through one flop, so it asserts on a clock
    // edge. Asserted asynchronously near an edge, it could cut the commit
    // pulse while the kept state, which takes only the power-on reset,
    // loads, and leave that state half updated.
    reg protocol_reset;

    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset)
            protocol_reset <= 1'b1;
        else
            protocol_reset <= reset;
    end

    // KEPT REQUEST
    // Number, response and length of the last executed request that wrote
    // anything. Power-on reset only, so a sys_clk reset never lets a copy of
    // an executed request run again.
    //
    // The first byte received after power-on loads the low time bits as a
    // start number with no request behind it. The collector cannot predict
    // that number, so a copy of a request sent before the power-on finds no
    // successor to match, where an empty kept state would execute it.
    reg         kept_valid;
    reg         kept_start;                 // kept number is the start number
    reg  [31:0] kept_sequence;
    reg  [31:0] kept_next;                  // kept_sequence + 1
    reg  [10:0] kept_length;
    reg         kept_half;
    reg  [31:0] late_requests;
    reg         commit;
    reg         late;
    reg  [31:0] request_sequence;
    reg  [10:0] payload_length;
    wire        working_half = ~kept_half;

    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset) begin
            kept_valid <= 1'b0;
            kept_start <= 1'b0;
            kept_sequence <= 32'd0;
            kept_next <= 32'd0;
            kept_length <= 11'd0;
            kept_half <= 1'b1;
            late_requests <= 32'd0;
        end else begin
            if (frame_valid && frame_ready && !kept_valid) begin
                kept_valid <= 1'b1;
                kept_start <= 1'b1;
                kept_sequence <= time_now[31:0];
                kept_next <= time_now[31:0] + 32'd1;
            end
            if (commit) begin
                kept_valid <= 1'b1;
                kept_start <= 1'b0;
                kept_sequence <= request_sequence;
                kept_next <= request_sequence + 32'd1;
                kept_length <= payload_length;
                kept_half <= working_half;
            end
            if (late)
                late_requests <= late_requests + 32'd1;
        end
    end

    // REGISTER FILE
    reg         access_start;
    wire        access_done;
    wire [2:0]  access_status;
    wire [31:0] access_read_data;
    reg  [49:0] command;                    // {operation[1:0], address, data}

    // STATES
    localparam [3:0] RECEIVE = 4'd0;
    localparam [3:0] DECIDE = 4'd1;
    localparam [3:0] WEIGH = 4'd2;
    localparam [3:0] DISPATCH = 4'd3;
    localparam [3:0] FETCH = 4'd4;
    localparam [3:0] ACCESS = 4'd5;
    localparam [3:0] WRITEBACK = 4'd6;
    localparam [3:0] FINISH = 4'd7;
    localparam [3:0] SEND = 4'd8;

    reg  [3:0]  state;

    register_file registers (
        .clk(clk),
        .power_on_reset(power_on_reset),
        .reset(protocol_reset),
        .request_start(state == DISPATCH),
        .kept_valid(kept_valid),
        .kept_sequence(kept_sequence),
        .late_requests(late_requests),
        .access_start(access_start),
        .access_write(command[49]),
        .access_address(command[47:32]),
        .access_data(command[31:0]),
        .access_done(access_done),
        .access_status(access_status),
        .access_read_data(access_read_data),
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
        .pll_locked(pll_locked),
        .time_now(time_now),
        .port_enabled(port_enabled),
        .link_up(link_up),
        .clock_alive(clock_alive),
        .mgmt_dropped(mgmt_dropped),
        .reply_sent(response_sent),
        .eng_reset(eng_reset),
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
        .mdio_in(mdio_in)
    );

    assign frame_ready = state == RECEIVE && !protocol_reset;

    // RESPONSE MEMORY
    // Two halves of 2048 bytes, each holding the UDP payload of one request
    // from offset 0. A response is built in the working half over its
    // request, so each command's bytes are rewritten in place. The kept
    // response stays in the other half until an executed request with a
    // write replaces it, and the halves then swap. The frame bytes before
    // the payload wrap to the top of the half, which no payload reaches.
    reg         send_half;
    reg  [7:0]  command_slot;               // payload offset of the command, divided by 8
    reg  [2:0]  command_byte;
    reg         write_enable;
    reg  [11:0] write_address;
    reg  [7:0]  write_data;
    reg         receive_write;
    reg  [11:0] receive_address;
    reg  [7:0]  receive_data;
    reg  [3:0]  step;

    wire [11:0] read_address = (state == SEND) ? {send_half, response_offset}
                             : {working_half, command_slot, command_byte};

    block_ram #(
        .WIDTH(8),
        .ADDRESS_WIDTH(12)
    ) memory (
        .write_clock(clk),
        .write_enable(receive_write || write_enable),
        .write_address(receive_write ? receive_address : write_address),
        .write_data(receive_write ? receive_data : write_data),
        .read_clock(clk),
        .read_address(read_address),
        .read_data(response_data),
        .read_used(state == SEND || (state == FETCH && step >= 4'd2 && step != 4'd3))
    );

    // FRAME FIELDS
    // Constant fields are checked as they pass. The request must be IPv4
    // without options or fragments and UDP, to the device address and the
    // register port. The sender's MAC, address and port are kept for the
    // response.
    wire        accept = frame_valid && frame_ready;
    reg  [10:0] index;                      // byte number within the frame
    reg         request_ok;
    reg  [31:0] own_ip;
    reg  [15:0] own_port;
    reg  [15:0] udp_length;
    reg         version_ok;
    reg         type_ok;
    reg  [15:0] count;
    reg  [11:0] command_end;                // 8 + 8 n
    reg         operations_ok;
    reg         writes_seen;

    wire        in_head = index[10:6] == 5'd0;
    wire [5:0]  head = index[5:0];
    wire [10:0] payload_index = index - HEADER_BYTES;
    reg         check;
    reg  [7:0]  expected;

    always @(*) begin
        check = in_head;
        expected = 8'h00;
        case (head)
            6'd12: expected = 8'h08;
            6'd14: expected = 8'h45;
            6'd23: expected = 8'd17;
            6'd13, 6'd20, 6'd21: expected = 8'h00;
            default: check = 1'b0;
        endcase
    end

    // Byte 20 carries DF, MF and the top of the fragment offset. DF is free.
    wire [7:0]  checked_data = (head == 6'd20) ? {2'b00, frame_data[5:0]} : frame_data;
    wire        in_commands = index >= HEADER_BYTES + 11'd8 && {1'b0, payload_index} < command_end;

    always @(posedge clk) begin
        if (accept && in_head && head >= 6'd6 && head <= 6'd11)
            response_mac <= {response_mac[39:0], frame_data};
        if (accept && in_head && head >= 6'd26 && head <= 6'd29)
            response_ip <= {response_ip[23:0], frame_data};
        if (accept && in_head && head >= 6'd30 && head <= 6'd33)
            own_ip <= {own_ip[23:0], frame_data};
        if (accept && in_head && (head == 6'd34 || head == 6'd35))
            response_port <= {response_port[7:0], frame_data};
        if (accept && in_head && (head == 6'd36 || head == 6'd37))
            own_port <= {own_port[7:0], frame_data};
    end

    // Received bytes are written one cycle late, from registers, to keep the
    // offset arithmetic out of the memory address path.
    always @(posedge clk or posedge protocol_reset) begin
        if (protocol_reset) begin
            receive_write <= 1'b0;
            receive_address <= 12'd0;
            receive_data <= 8'd0;
        end else begin
            receive_write <= accept;
            receive_address <= {working_half, payload_index};
            receive_data <= frame_data;
        end
    end

    always @(posedge clk or posedge protocol_reset) begin
        if (protocol_reset) begin
            index <= 11'd0;
            request_ok <= 1'b0;
            udp_length <= 16'd0;
            version_ok <= 1'b0;
            type_ok <= 1'b0;
            count <= 16'd0;
            request_sequence <= 32'd0;
            command_end <= 12'd0;
            operations_ok <= 1'b0;
            writes_seen <= 1'b0;
        end else if (accept) begin
            if (index != 11'h7ff)
                index <= index + 11'd1;
            if (frame_last)
                index <= 11'd0;

            if (index == 11'd0) begin
                request_ok <= 1'b1;
                operations_ok <= 1'b1;
                writes_seen <= 1'b0;
                udp_length <= 16'd0;
                version_ok <= 1'b0;
                type_ok <= 1'b0;
                count <= 16'd0;
                request_sequence <= 32'd0;
                command_end <= 12'd0;
            end

            if (check && checked_data != expected)
                request_ok <= 1'b0;

            if (in_head && (head == 6'd38 || head == 6'd39))
                udp_length <= {udp_length[7:0], frame_data};

            // REQUEST HEADER AND OPERATIONS
            if (in_head && head == 6'd42)
                version_ok <= frame_data == 8'd1;
            if (in_head && head == 6'd43)
                type_ok <= frame_data == 8'd0;
            if (in_head && head == 6'd44)
                count[15:8] <= frame_data;
            if (in_head && head == 6'd45) begin
                count[7:0] <= frame_data;
                command_end <= {1'b0, frame_data, 3'd0} + 12'd8;
            end
            if (in_head && head >= 6'd46 && head <= 6'd49)
                request_sequence <= {request_sequence[23:0], frame_data};

            if (in_commands && payload_index[2:0] == 3'd0 && frame_data != 8'd1 && frame_data != 8'd2)
                operations_ok <= 1'b0;
            if (in_commands && payload_index[2:0] == 3'd0 && frame_data == 8'd2)
                writes_seen <= 1'b1;
        end
    end

    // FRAME END
    reg [10:0] frame_bytes;

    always @(posedge clk or posedge protocol_reset) begin
        if (protocol_reset)
            frame_bytes <= 11'd0;
        else if (accept && frame_last)
            frame_bytes <= (index == 11'h7ff) ? index : index + 11'd1;
    end

    // DECISION
    // The tests take two register stages, through DECIDE and WEIGH, and are
    // acted on in DISPATCH. The lengths that the commands need follow
    // command_end one cycle after it is set, long before the end of any
    // frame.
    reg  [11:0] udp_needed;                 // 16 + 8 n
    reg  [11:0] frame_needed;               // 50 + 8 n + FCS

    always @(posedge clk) begin
        udp_needed <= command_end + 12'd8;
        frame_needed <= command_end + {1'b0, HEADER_BYTES} + TRAILER;
    end

    wire count_ok = count != 16'd0 && count <= 16'd128;
    wire length_ok = udp_length >= {4'd0, udp_needed} && {1'b0, frame_bytes} >= frame_needed;

    // A request with only reads executes whatever its number. One with a
    // write executes only as the successor of the kept number, which the
    // first byte of the frame has already set. Every other number is a late
    // copy.
    reg  [6:0] terms;
    reg        is_request;
    reg        is_well_formed;
    reg        is_read_only;
    reg        is_repeat;
    reg        is_next;

    always @(posedge clk or posedge protocol_reset) begin
        if (protocol_reset) begin
            terms <= 7'd0;
            is_request <= 1'b0;
            is_well_formed <= 1'b0;
            is_read_only <= 1'b0;
            is_repeat <= 1'b0;
            is_next <= 1'b0;
        end else begin
            terms <= {frame_bytes >= HEADER_BYTES, own_ip == device_ip, own_port == register_port,
                      count_ok, length_ok, request_sequence == kept_sequence, request_sequence == kept_next};
            is_request <= request_ok && terms[6] && terms[5] && terms[4];
            is_well_formed <= version_ok && type_ok && operations_ok && terms[3] && terms[2];
            is_read_only <= !writes_seen;
            is_repeat <= terms[1];
            is_next <= terms[0];
        end
    end

    // COMMAND RESULTS
    // Status, then the read data from its top byte down. The register file
    // holds both until the next access.
    reg         malformed;
    reg         start_repeat;
    reg         keep;
    reg  [7:0]  commands_left;
    reg  [7:0]  read_byte;

    wire        command_read = command[48];

    always @(*) begin
        case (step[2:0])
            3'd0: read_byte = {5'd0, access_status};
            3'd1: read_byte = access_read_data[31:24];
            3'd2: read_byte = access_read_data[23:16];
            3'd3: read_byte = access_read_data[15:8];
            default: read_byte = access_read_data[7:0];
        endcase
    end

    // SEQUENCE
    always @(posedge clk or posedge protocol_reset) begin
        if (protocol_reset) begin
            state <= RECEIVE;
            send_half <= 1'b0;
            command_slot <= 8'd0;
            command_byte <= 3'd0;
            write_enable <= 1'b0;
            write_address <= 12'd0;
            write_data <= 8'd0;
            response_valid <= 1'b0;
            response_length <= 11'd0;
            malformed <= 1'b0;
            start_repeat <= 1'b0;
            keep <= 1'b0;
            payload_length <= 11'd0;
            commands_left <= 8'd0;
            step <= 4'd0;
            command <= 50'd0;
            access_start <= 1'b0;
            commit <= 1'b0;
            late <= 1'b0;
        end else begin
            write_enable <= 1'b0;
            access_start <= 1'b0;
            commit <= 1'b0;
            late <= 1'b0;

            case (state)
                RECEIVE: begin
                    if (accept && frame_last)
                        state <= DECIDE;
                end

                DECIDE: begin
                    step <= 4'd0;
                    send_half <= working_half;
                    state <= WEIGH;
                end

                WEIGH: begin
                    state <= DISPATCH;
                end

                DISPATCH: begin
                    malformed <= !is_well_formed;
                    start_repeat <= 1'b0;
                    keep <= is_well_formed && !is_read_only;
                    commands_left <= count[7:0];
                    command_slot <= 8'd1;
                    command_byte <= 3'd0;
                    if (!is_request) begin
                        state <= RECEIVE;
                    end else if (!is_well_formed) begin
                        payload_length <= 11'd8;
                        state <= FINISH;
                    end else if (is_read_only || is_next) begin
                        payload_length <= command_end[10:0];
                        state <= FETCH;
                    end else if (is_repeat && kept_start) begin
                        start_repeat <= 1'b1;
                        keep <= 1'b0;
                        payload_length <= 11'd8;
                        state <= FINISH;
                    end else if (is_repeat) begin
                        send_half <= kept_half;
                        payload_length <= kept_length;
                        state <= SEND;
                    end else begin
                        late <= 1'b1;
                        state <= RECEIVE;
                    end
                end

                // The command bytes except the status byte, each taken two
                // cycles after its address from the memory's output register.
                FETCH: begin
                    step <= step + 4'd1;
                    if (step >= 4'd2 && step != 4'd3)
                        command <= {command[41:0], response_data};
                    if (step < 4'd7)
                        command_byte <= command_byte + 3'd1;
                    if (step == 4'd9) begin
                        step <= 4'd0;
                        command_byte <= 3'd1;
                        access_start <= 1'b1;
                        state <= ACCESS;
                    end
                end

                ACCESS: begin
                    if (access_done)
                        state <= WRITEBACK;
                end

                // Status byte at offset 1, then the four data bytes of a read
                // at offsets 4..7.
                WRITEBACK: begin
                    step <= step + 4'd1;
                    write_enable <= 1'b1;
                    write_address <= {working_half, command_slot, command_byte};
                    write_data <= read_byte;
                    command_byte <= (step == 4'd0) ? 3'd4 : command_byte + 3'd1;
                    if (step == 4'd4 || (step == 4'd0 && !command_read)) begin
                        step <= 4'd0;
                        commands_left <= commands_left - 8'd1;
                        command_byte <= 3'd0;
                        command_slot <= command_slot + 8'd1;
                        state <= (commands_left == 8'd1) ? FINISH : FETCH;
                    end
                end

                // The request's header is still in place at offsets 0..7, so
                // only the type byte changes. A repeat of the start number
                // is answered with that header alone. The commit comes in
                // the cycle of that byte's memory write, so a reset stops
                // both or neither.
                FINISH: begin
                    write_enable <= 1'b1;
                    write_address <= {working_half, 11'd1};
                    write_data <= malformed ? 8'h81 : start_repeat ? 8'h82 : 8'h80;
                    commit <= keep;
                    state <= SEND;
                end

                // The last write lands before transmit reads its first byte.
                default: begin
                    response_valid <= 1'b1;
                    response_length <= payload_length;
                    if (response_done) begin
                        response_valid <= 1'b0;
                        state <= RECEIVE;
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
