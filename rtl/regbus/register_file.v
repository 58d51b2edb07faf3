// Register file on sys_clk, with the bridge to the eng_clk registers and the reset commands.
`default_nettype none

module register_file (
    input  wire        clk,                 // sys_clk
    input  wire        power_on_reset,
    input  wire        reset,

    // REQUEST STATE
    input  wire        request_start,       // a request starts to execute
    input  wire        kept_valid,
    input  wire [31:0] kept_sequence,
    input  wire [31:0] late_requests,

    // ACCESS, ONE AT A TIME
    input  wire        access_start,
    input  wire        access_write,
    input  wire [15:0] access_address,
    input  wire [31:0] access_data,
    output reg         access_done,
    output reg  [2:0]  access_status,
    output reg  [31:0] access_read_data,

    // CONFIGURATION
    output reg  [47:0] device_mac,
    output reg  [31:0] device_ip,
    output reg  [47:0] collector_mac,
    output reg  [31:0] collector_ip,
    output reg  [15:0] export_source_port,
    output reg  [15:0] export_destination_port,
    output reg  [15:0] register_port,
    output reg  [5:0]  cfg_idle_shift,
    output reg  [5:0]  cfg_linger_shift,
    output reg  [5:0]  cfg_export_shift,
    output reg  [5:0]  cfg_rejoin_shift,
    output reg  [7:0]  port_force,

    // STATUS, ASYNCHRONOUS LEVELS EXCEPT THE TIME AND MGMT_DROPPED
    input  wire        pll_locked,
    input  wire [37:0] time_now,
    input  wire [7:0]  port_enabled,
    input  wire [7:0]  link_up,
    input  wire [7:0]  clock_alive,
    input  wire [31:0] mgmt_dropped,

    // RESET COMMANDS
    input  wire        reply_sent,           // the response's last byte has left the pins
    input  wire        eng_reset,           // asynchronous level
    output reg         eng_reset_command,
    output reg         mgmt_rx_reset_command,
    output reg         sys_reset_command,

    // BRIDGE TO ENG_CLK
    output reg         bridge_request,
    output reg         bridge_write,
    output reg  [9:0]  bridge_address,      // on a command, bit 0 takes a trace record
    output reg  [2:0]  bridge_command,
    input  wire        bridge_acknowledge,  // asynchronous level
    input  wire [31:0] bridge_read_data,    // stable while acknowledged
    input  wire        bridge_no_answer,
    input  wire [1:0]  status_flags,        // asynchronous {trace overflow, snapshot done}

    // MDIO
    output wire        mdc,
    output wire        mdio_out,
    output wire        mdio_enable,
    input  wire        mdio_in
);

    localparam [31:0] DESIGN_ID = 32'h52545402;

    // Configuration at power-on, as read at 0x0010..0x0019
    localparam [31:0] RESET_DEVICE_MAC_HI = 32'h00000252;
    localparam [31:0] RESET_DEVICE_MAC_LO = 32'h54540001;
    localparam [31:0] RESET_DEVICE_IP = 32'hc000020a;
    localparam [31:0] RESET_COLLECT_MAC_HI = 32'h0000ffff;
    localparam [31:0] RESET_COLLECT_MAC_LO = 32'hffffffff;
    localparam [31:0] RESET_COLLECT_IP = 32'hc0000201;
    localparam [31:0] RESET_EXPORT_PORTS = 32'hb798b798;
    localparam [31:0] RESET_REGISTER_PORT = 32'h0000b799;
    localparam [31:0] RESET_AGING = 32'h00141b1e;
    localparam [31:0] RESET_REJOIN = 32'h00000014;

    localparam [2:0] STATUS_DONE = 3'd0;
    localparam [2:0] STATUS_NO_REGISTER = 3'd1;
    localparam [2:0] STATUS_READ_ONLY = 3'd2;
    localparam [2:0] STATUS_IN_RESET = 3'd3;
    localparam [2:0] STATUS_BUSY = 3'd4;

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] BRIDGE_START = 3'd1;
    localparam [2:0] BRIDGE_WAIT = 3'd2;
    localparam [2:0] COMMAND_LOCAL = 3'd3;
    localparam [2:0] ENG_RESET_WAIT = 3'd4;
    localparam [2:0] DECODE = 3'd5;
    localparam [2:0] EXECUTE = 3'd6;

    reg [2:0] state;

    // SYNCHRONIZERS
    (* keep *) reg [26:0] status_meta;
    reg [26:0] status_sync;
    (* keep *) reg eng_reset_meta;
    reg eng_in_reset;
    (* keep *) reg acknowledge_meta;
    reg acknowledge_sync;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            status_meta <= 27'd0;
            status_sync <= 27'd0;
            eng_reset_meta <= 1'b1;
            eng_in_reset <= 1'b1;
            acknowledge_meta <= 1'b0;
            acknowledge_sync <= 1'b0;
        end else begin
            status_meta <= {clock_alive, link_up, port_enabled, status_flags, pll_locked};
            status_sync <= status_meta;
            eng_reset_meta <= eng_reset;
            eng_in_reset <= eng_reset_meta;
            acknowledge_meta <= bridge_acknowledge;
            acknowledge_sync <= acknowledge_meta;
        end
    end

    wire [31:0] status_word = {status_sync[26:3], 2'b00, kept_valid, status_sync[2:1], time_now[37:36],
                               status_sync[0]};

    // ADDRESS DECODE
    wire [15:0] address = access_address;
    wire high_zero = address[15:10] == 6'd0;
    wire sys_low = address[15:3] == 13'd0;
    wire sys_config = address[15:4] == 12'h001 && address[3:0] <= 4'h9;
    wire sys_time = address[15:1] == 15'h0010;
    wire [9:0] low = address[9:0];
    wire eng_register = high_zero && ((low[9:4] == 6'h03 && low[3:0] <= 4'ha)
                                      || (low[9:8] == 2'b00 && (low[7:6] == 2'b01 || low[7:6] == 2'b10))
                                      || (low[9:8] == 2'b01 && (low[7:0] <= 8'hf4 || low[7:3] == 5'b11111))
                                      || low[9:5] == 5'b10000
                                      || low[9:2] == 8'b11000000);
    wire writable = address == 16'h0002 || address == 16'h0003 || address == 16'h0004 || sys_config;

    // The address ranges are registered in the cycle of access_start, when
    // the address is already steady, and combined in DECODE. The decode is
    // registered in DECODE and used in EXECUTE.
    reg range_missing;
    reg range_writable;
    reg range_eng;
    reg range_config;
    reg range_shadow;

    always @(posedge clk) begin
        range_missing <= !high_zero || !(sys_low || sys_config || sys_time || eng_register);
        range_writable <= writable;
        range_eng <= eng_register;
        range_config <= high_zero && (sys_config || address == 16'h0003);
        range_shadow <= sys_config;
    end

    reg is_missing;
    reg is_read_only;
    reg is_eng;
    reg is_command;
    reg is_config_write;
    reg is_mdio_write;

    // MDIO
    wire        mdio_busy;
    wire [15:0] mdio_read_data;
    wire        mdio_start = state == EXECUTE && is_mdio_write;

    mdio_master mdio (
        .clk(clk),
        .reset(reset),
        .start(mdio_start),
        .read(access_data[28]),
        .phy(access_data[25:21]),
        .register(access_data[20:16]),
        .write_data(access_data[15:0]),
        .busy(mdio_busy),
        .read_data(mdio_read_data),
        .mdc(mdc),
        .mdio_out(mdio_out),
        .mdio_enable(mdio_enable),
        .mdio_in(mdio_in)
    );

    // The master shifts read data into its output bit by bit, so the data
    // is copied only while no frame runs. Busy is read one cycle longer,
    // which covers the copy after the last bit.
    reg        mdio_was_busy;
    reg [15:0] mdio_data;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            mdio_was_busy <= 1'b0;
            mdio_data <= 16'd0;
        end else begin
            mdio_was_busy <= mdio_busy;
            if (!mdio_busy)
                mdio_data <= mdio_read_data;
        end
    end

    // CONFIGURATION SHADOW
    // Reads of 0x0010..0x0019 come from a 16-word distributed RAM that every
    // configuration write also updates, which is much smaller than a read
    // multiplexer over the output registers. The RAM has no reset, so it is
    // loaded with the power-on values in the ten cycles after power-on
    // reset, long before the first request can arrive.
    reg  [31:0] shadow [0:15];
    reg  [3:0]  load_index;
    reg         loading;
    reg  [31:0] load_value;
    reg  [31:0] write_mask;

    always @(*) begin
        case (load_index)
            4'd0: load_value = RESET_DEVICE_MAC_HI;
            4'd1: load_value = RESET_DEVICE_MAC_LO;
            4'd2: load_value = RESET_DEVICE_IP;
            4'd3: load_value = RESET_COLLECT_MAC_HI;
            4'd4: load_value = RESET_COLLECT_MAC_LO;
            4'd5: load_value = RESET_COLLECT_IP;
            4'd6: load_value = RESET_EXPORT_PORTS;
            4'd7: load_value = RESET_REGISTER_PORT;
            4'd8: load_value = RESET_AGING;
            default: load_value = RESET_REJOIN;
        endcase
        case (address[3:0])
            4'h0, 4'h3, 4'h7: write_mask = 32'h0000ffff;
            4'h8: write_mask = 32'h003f3f3f;
            4'h9: write_mask = 32'h0000003f;
            default: write_mask = 32'hffffffff;
        endcase
    end

    // The masked access data follows one cycle later and is written in
    // EXECUTE.
    reg  [31:0] shadow_value;
    reg         is_shadow_write;

    always @(posedge clk) begin
        shadow_value <= access_data & write_mask;
        if (loading)
            shadow[load_index] <= load_value;
        else if (state == EXECUTE && is_shadow_write)
            shadow[address[3:0]] <= shadow_value;
    end

    // The address is steady from access_start on, so the word read one
    // cycle later is ready for DECODE.
    reg [31:0] shadow_word;

    always @(posedge clk)
        shadow_word <= shadow[address[3:0]];

    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset) begin
            loading <= 1'b1;
            load_index <= 4'd0;
        end else if (loading) begin
            load_index <= load_index + 4'd1;
            if (load_index == 4'd9)
                loading <= 1'b0;
        end
    end

    // SYS REGISTER READ
    // The word is registered in the cycle of access_start like the ranges.
    // TIME_LO and TIME_HI give the time at which the request started, so no
    // read has a side effect and both words of one request agree.
    reg [37:0] request_time;
    reg [31:0] sys_read;
    reg [31:0] sys_word;

    always @(posedge clk) begin
        sys_word <= sys_read;
        if (request_start)
            request_time <= time_now;
    end

    always @(*) begin
        case (address[5:0])
            6'h00: sys_read = DESIGN_ID;
            6'h01: sys_read = status_word;
            6'h02: sys_read = 32'd0;
            6'h03: sys_read = {24'd0, port_force};
            6'h04: sys_read = {mdio_busy || mdio_was_busy, 15'd0, mdio_data};
            6'h05: sys_read = mgmt_dropped;
            6'h06: sys_read = kept_sequence;
            6'h07: sys_read = late_requests;
            6'h20: sys_read = request_time[31:0];
            6'h21: sys_read = {26'd0, request_time[37:32]};
            default: sys_read = 32'd0;
        endcase
    end

    // CONFIGURATION
    // Configuration and PORT_FORCE take only the power-on reset.
    wire config_write = state == EXECUTE && is_config_write;

    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset) begin
            device_mac <= {RESET_DEVICE_MAC_HI[15:0], RESET_DEVICE_MAC_LO};
            device_ip <= RESET_DEVICE_IP;
            collector_mac <= {RESET_COLLECT_MAC_HI[15:0], RESET_COLLECT_MAC_LO};
            collector_ip <= RESET_COLLECT_IP;
            {export_source_port, export_destination_port} <= RESET_EXPORT_PORTS;
            register_port <= RESET_REGISTER_PORT[15:0];
            cfg_idle_shift <= RESET_AGING[5:0];
            cfg_linger_shift <= RESET_AGING[13:8];
            cfg_export_shift <= RESET_AGING[21:16];
            cfg_rejoin_shift <= RESET_REJOIN[5:0];
            port_force <= 8'd0;
        end else if (config_write) begin
            case (address[5:0])
                6'h03: port_force <= access_data[7:0];
                6'h10: device_mac[47:32] <= access_data[15:0];
                6'h11: device_mac[31:0] <= access_data;
                6'h12: device_ip <= access_data;
                6'h13: collector_mac[47:32] <= access_data[15:0];
                6'h14: collector_mac[31:0] <= access_data;
                6'h15: collector_ip <= access_data;
                6'h16: {export_source_port, export_destination_port} <= access_data;
                6'h17: register_port <= access_data[15:0];
                6'h18: begin
                    cfg_idle_shift <= access_data[5:0];
                    cfg_linger_shift <= access_data[13:8];
                    cfg_export_shift <= access_data[21:16];
                end
                6'h19: cfg_rejoin_shift <= access_data[5:0];
                default: ;
            endcase
        end
    end

    // SYS RESET COMMAND
    // The command resets this domain, so its register and counter take only
    // the power-on reset and hold the level for 16 cycles whatever the domain
    // reset does to the rest of the file.
    reg       sys_reset_pending;
    reg [3:0] sys_reset_count;

    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset) begin
            sys_reset_command <= 1'b0;
            sys_reset_count <= 4'd0;
        end else if (sys_reset_command) begin
            sys_reset_count <= sys_reset_count + 4'd1;
            if (sys_reset_count == 4'd15)
                sys_reset_command <= 1'b0;
        end else if (sys_reset_pending && reply_sent) begin
            sys_reset_command <= 1'b1;
            sys_reset_count <= 4'd0;
        end
    end

    // ACCESS SEQUENCE
    reg [5:3]  command_bits;
    reg [4:0]  mgmt_rx_count;
    reg [9:0]  wait_count;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            state <= IDLE;
            access_done <= 1'b0;
            access_status <= STATUS_DONE;
            access_read_data <= 32'd0;
            command_bits <= 3'd0;
            bridge_request <= 1'b0;
            bridge_write <= 1'b0;
            bridge_address <= 10'd0;
            bridge_command <= 3'd0;
            eng_reset_command <= 1'b0;
            mgmt_rx_reset_command <= 1'b0;
            mgmt_rx_count <= 5'd0;
            sys_reset_pending <= 1'b0;
            wait_count <= 10'd0;
            is_missing <= 1'b0;
            is_read_only <= 1'b0;
            is_eng <= 1'b0;
            is_command <= 1'b0;
            is_config_write <= 1'b0;
            is_shadow_write <= 1'b0;
            is_mdio_write <= 1'b0;
        end else begin
            access_done <= 1'b0;

            if (eng_in_reset)
                eng_reset_command <= 1'b0;

            if (mgmt_rx_count != 5'd0)
                mgmt_rx_count <= mgmt_rx_count - 5'd1;
            mgmt_rx_reset_command <= mgmt_rx_count != 5'd0;

            case (state)
                IDLE: begin
                    if (access_start)
                        state <= DECODE;
                end

                DECODE: begin
                    is_missing <= range_missing;
                    is_read_only <= access_write && !range_writable;
                    is_eng <= range_eng;
                    is_command <= access_write && address == 16'h0002;
                    is_config_write <= access_write && range_config;
                    is_shadow_write <= access_write && sys_config;
                    is_mdio_write <= access_write && address == 16'h0004;
                    access_read_data <= (access_write || range_missing || range_eng) ? 32'd0
                                      : range_shadow ? shadow_word : sys_word;
                    command_bits <= access_data[5:3];
                    bridge_write <= access_write;
                    bridge_address <= access_write ? {9'd0, access_data[6]} : address[9:0];
                    bridge_command <= access_data[2:0];
                    state <= EXECUTE;
                end

                EXECUTE: begin
                    access_status <= STATUS_DONE;
                    state <= IDLE;
                    if (is_missing) begin
                        access_status <= STATUS_NO_REGISTER;
                        access_done <= 1'b1;
                    end else if (is_read_only) begin
                        access_status <= STATUS_READ_ONLY;
                        access_done <= 1'b1;
                    end else if (is_eng) begin
                        state <= BRIDGE_START;
                    end else if (is_command) begin
                        state <= (bridge_command != 3'd0 || bridge_address[0]) ? BRIDGE_START : COMMAND_LOCAL;
                    end else if (is_mdio_write && mdio_busy) begin
                        access_status <= STATUS_BUSY;
                        access_done <= 1'b1;
                    end else begin
                        access_done <= 1'b1;
                    end
                end

                // The previous acknowledgment must have fallen before a new
                // request rises, so every request is seen once.
                BRIDGE_START: begin
                    if (eng_in_reset) begin
                        access_status <= STATUS_IN_RESET;
                        state <= bridge_write ? COMMAND_LOCAL : IDLE;
                        access_done <= !bridge_write;
                    end else if (!acknowledge_sync) begin
                        bridge_request <= 1'b1;
                        state <= BRIDGE_WAIT;
                    end
                end

                BRIDGE_WAIT: begin
                    if (eng_in_reset) begin
                        bridge_request <= 1'b0;
                        access_status <= STATUS_IN_RESET;
                        state <= bridge_write ? COMMAND_LOCAL : IDLE;
                        access_done <= !bridge_write;
                    end else if (acknowledge_sync) begin
                        bridge_request <= 1'b0;
                        if (bridge_no_answer)
                            access_status <= STATUS_NO_REGISTER;
                        else
                            access_read_data <= bridge_read_data;
                        state <= bridge_write ? COMMAND_LOCAL : IDLE;
                        access_done <= !bridge_write;
                    end
                end

                COMMAND_LOCAL: begin
                    if (command_bits[4])
                        mgmt_rx_count <= 5'd16;
                    if (command_bits[5])
                        sys_reset_pending <= 1'b1;
                    wait_count <= 10'd0;
                    if (command_bits[3] && !eng_in_reset) begin
                        eng_reset_command <= 1'b1;
                        state <= ENG_RESET_WAIT;
                    end else begin
                        access_done <= 1'b1;
                        state <= IDLE;
                    end
                end

                // The command completes once the eng domain is seen in reset.
                // The release follows five eng_clk edges after the command
                // drops, so a later command of the request may find the
                // domain in reset (status 3) or released.
                default: begin
                    wait_count <= wait_count + 10'd1;
                    if (eng_in_reset || wait_count == 10'd1023) begin
                        access_done <= 1'b1;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
