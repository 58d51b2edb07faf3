// Passive TCP round-trip and loss analyzer on eight RGMII tap ports.
`default_nettype none

module rtt_top #(
    // Simulation only: a nonzero value replaces the register's setting
    parameter REJOIN_SHIFT = 0,
    parameter AGING_SHIFT = 0,
    parameter LINGER_SHIFT = 0,
    parameter EXPORT_SHIFT = 0
) (
    input  wire        clk_osc,
    input  wire        reset_n,

    // TAP PORTS
    input  wire [7:0]  tap_rxc,
    input  wire [7:0]  tap_rxctl,
    input  wire [31:0] tap_rxd,

    // MANAGEMENT PORT
    input  wire        mgmt_rxc,
    input  wire        mgmt_rxctl,
    input  wire [3:0]  mgmt_rxd,
    output wire        mgmt_txc,
    output wire        mgmt_txctl,
    output wire [3:0]  mgmt_txd,
    output wire        mgmt_mdc,
    inout  wire        mgmt_mdio,

    // SRAM 0
    output wire        sram0_clk,
    output wire [18:0] sram0_a,
    inout  wire [35:0] sram0_dq,
    output wire        sram0_cen_n,
    output wire        sram0_ce_n,
    output wire        sram0_we_n,
    output wire        sram0_adv,
    output wire [3:0]  sram0_bw_n,
    output wire        sram0_oe_n,

    // SRAM 1
    output wire        sram1_clk,
    output wire [18:0] sram1_a,
    inout  wire [35:0] sram1_dq,
    output wire        sram1_cen_n,
    output wire        sram1_ce_n,
    output wire        sram1_we_n,
    output wire        sram1_adv,
    output wire [3:0]  sram1_bw_n,
    output wire        sram1_oe_n,

    output wire [3:0]  led
);

    // TEST HOOKS
    // The testbench writes these over VPI to reset one domain alone or to
    // hold off management transmit. Nothing drives them in the device, so
    // they stay zero there.
    reg sim_reset_sys = 1'b0;
    reg sim_reset_eng = 1'b0;
    reg sim_reset_mgmt_rx = 1'b0;
    reg sim_reset_rx0 = 1'b0;
    reg sim_reset_rx1 = 1'b0;
    reg sim_reset_rx2 = 1'b0;
    reg sim_reset_rx3 = 1'b0;
    reg sim_reset_rx4 = 1'b0;
    reg sim_reset_rx5 = 1'b0;
    reg sim_reset_rx6 = 1'b0;
    reg sim_reset_rx7 = 1'b0;
    reg sim_export_stall = 1'b0;

    wire [7:0] sim_reset_rx = {sim_reset_rx7, sim_reset_rx6, sim_reset_rx5, sim_reset_rx4,
                               sim_reset_rx3, sim_reset_rx2, sim_reset_rx1, sim_reset_rx0};

    // CLOCKS
    wire sys_clk;
    wire eng_clk;
    wire locked;

    clocks clocks (
        .clk_osc(clk_osc), .sys_clk(sys_clk), .eng_clk(eng_clk), .locked(locked));

    // RESETS
    wire power_on_reset;
    wire sys_power_on_reset;
    wire sys_reset;
    wire time_hold;
    wire time_restart;
    wire eng_power_on_reset;
    wire eng_reset_request;
    // Domain resets are released on their own clock, so a unit may take one
    // as an asynchronous or a synchronous reset.
    /* verilator lint_off SYNCASYNCNET */
    wire eng_reset;
    /* verilator lint_on SYNCASYNCNET */
    wire mgmt_rx_power_on_reset;
    wire mgmt_rx_reset;
    wire mgmt_rx_block;

    wire sys_reset_command;
    wire eng_reset_command;
    wire mgmt_rx_reset_command;

    reset_ctrl resets (
        .reset_n(reset_n), .locked(locked),
        .sys_clk(sys_clk), .eng_clk(eng_clk), .mgmt_rx_clk(mgmt_rxc),
        .sys_command(sys_reset_command | sim_reset_sys),
        .eng_command(eng_reset_command | sim_reset_eng),
        .mgmt_rx_command(mgmt_rx_reset_command | sim_reset_mgmt_rx),
        .power_on_reset(power_on_reset),
        .sys_power_on_reset(sys_power_on_reset), .sys_reset(sys_reset),
        .time_hold(time_hold), .time_restart(time_restart),
        .eng_power_on_reset(eng_power_on_reset), .eng_reset_request(eng_reset_request),
        .eng_reset(eng_reset),
        .mgmt_rx_power_on_reset(mgmt_rx_power_on_reset), .mgmt_rx_block(mgmt_rx_block),
        .mgmt_rx_reset(mgmt_rx_reset));

    // TIME BASE
    wire [37:0] sys_time;
    wire [38:0] time_gray;

    // Every receiver takes validity from the Gray copy, not from time_valid
    /* verilator lint_off PINCONNECTEMPTY */
    timebase time_base (
        .clk(sys_clk), .power_on_reset(sys_power_on_reset), .restart(time_restart),
        .time_now(sys_time), .time_valid(), .time_gray(time_gray));
    /* verilator lint_on PINCONNECTEMPTY */

    // The engines' copy, taken like the ports' copies. The engines compare
    // epochs and take no validity.
    reg [37:0] eng_time_copy;
    wire [37:0] now;

    (* keep *)
    always @(posedge sys_clk)
        eng_time_copy <= time_gray[37:0];

    /* verilator lint_off PINCONNECTEMPTY */
    time_rx eng_time (
        .clk(eng_clk), .time_gray({1'b0, eng_time_copy}), .time_now(now), .time_valid());
    /* verilator lint_on PINCONNECTEMPTY */

    // CONFIGURATION
    wire [47:0] device_mac;
    wire [31:0] device_ip;
    wire [47:0] collector_mac;
    wire [31:0] collector_ip;
    wire [15:0] export_source_port;
    wire [15:0] export_destination_port;
    wire [5:0]  register_idle_shift;
    wire [5:0]  register_linger_shift;
    wire [5:0]  register_export_shift;
    wire [5:0]  register_rejoin_shift;
    wire [7:0]  port_force;

    // Register values are held to 22..33. A test parameter may set a
    // shorter period, which the engines take down to 14.
    function [5:0] register_limit;
        input [5:0] shift;
        register_limit = shift < 6'd22 ? 6'd22 : shift > 6'd33 ? 6'd33 : shift;
    endfunction

    wire [5:0] idle_shift = AGING_SHIFT != 0 ? AGING_SHIFT[5:0] : register_limit(register_idle_shift);
    wire [5:0] linger_shift = LINGER_SHIFT != 0 ? LINGER_SHIFT[5:0] : register_limit(register_linger_shift);
    wire [5:0] cfg_export_shift = EXPORT_SHIFT != 0 ? EXPORT_SHIFT[5:0] : register_export_shift;
    wire [5:0] cfg_rejoin_shift = REJOIN_SHIFT != 0 ? REJOIN_SHIFT[5:0] : register_rejoin_shift;

    // The aging shifts cross to the engines as a bus. They change only on a
    // register write, so a new value is taken once two samples agree.
    (* keep *) reg [11:0] cfg_shift_meta;
    reg [11:0] cfg_shift_sync;
    reg [11:0] cfg_shift_eng;
    wire [5:0] cfg_idle_shift = cfg_shift_eng[5:0];
    wire [5:0] cfg_linger_shift = cfg_shift_eng[11:6];

    always @(posedge eng_clk) begin
        cfg_shift_meta <= {linger_shift, idle_shift};
        cfg_shift_sync <= cfg_shift_meta;
        if (cfg_shift_sync == cfg_shift_meta)
            cfg_shift_eng <= cfg_shift_sync;
    end

    // PORT MONITOR
    wire [7:0] clock_alive;
    wire [7:0] link_up;
    wire [7:0] quiet;
    wire [7:0] enable;
    wire [7:0] reset_request;
    wire [7:0] clock_stopped;
    wire [7:0] clock_running;
    wire [7:0] link_good;

    port_monitor monitor (
        .sys_clk(sys_clk), .reset(sys_power_on_reset), .clock_unsure(time_hold),
        .rejoin_shift(cfg_rejoin_shift),
        .clock_alive(clock_alive), .link_up(link_up), .quiet(quiet),
        .force_down(port_force), .reset_command(sim_reset_rx),
        .enable(enable), .reset_request(reset_request), .clock_stopped(clock_stopped),
        .clock_running(clock_running), .link_good(link_good));

    // TAP PORTS
    wire [7:0]    port_enabled;
    wire [7:0]    head_valid [0:1];
    wire [303:0]  head_time [0:1];
    wire [7:0]    pop [0:1];
    wire [31:0]   read_word [0:1];       // rd_word of port p at [4p +: 4]
    wire [287:0]  read_data [0:1];       // rd_data of port p at [36p +: 36]
    wire [7:0]    flush [0:1];
    wire [15:0]   flush_done;
    wire [95:0]   flush_count;
    wire [303:0]  port_loss_time [0:1];  // port p at [38p +: 38]
    wire [3:0]    visit_counter;
    wire [63:0]   visit_live;            // port p at [8p +: 8]
    wire [63:0]   visit_captured;
    wire          snapshot_strobe;
    wire [7:0]    drop_valid;
    wire [15:0]   drop_detail;
    wire [7:0]    drop_taken;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : port
            wire         rx_power_on_reset;
            wire         rx_reset;
            wire [37:0]  rx_time;
            wire         rx_time_valid;
            wire         desc_valid;
            wire         desc_engine;
            wire [35:0]  desc_word;
            wire [1:0]   fifo_full;
            wire [71:0]  counts;
            wire [75:0]  loss_time;
            wire [1:0]   loss_toggle;
            wire [1:0]   loss_ack;
            wire [75:0]  loss_latest;
            wire [1:0]   drop_event;
            wire         drop_toggle;
            wire         drop_ack;
            wire [1:0]   fifo_reader_reset;

            // The FIFOs take the descriptor word by word, so the port's
            // whole-descriptor bus is left open.
            /* verilator lint_off PINCONNECTEMPTY */
            port_unit #(.PORT_NUMBER(k)) unit (
                .rx_clk(tap_rxc[k]), .power_on_reset(power_on_reset),
                .reset_request(reset_request[k]), .clock_stopped(clock_stopped[k]),
                .quiet(quiet[k]), .rx_power_on_reset(rx_power_on_reset), .rx_reset(rx_reset),
                .rgmii_rxd(tap_rxd[4*k +: 4]), .rgmii_rx_ctl(tap_rxctl[k]),
                .time_now(rx_time), .time_valid(rx_time_valid),
                .desc_valid(desc_valid), .desc_engine(desc_engine), .desc_data(), .desc_word(desc_word),
                .fifo_full(fifo_full),
                .count_frames(counts[7:0]), .count_bad(counts[15:8]),
                .count_fcs(counts[23:16]), .count_runt(counts[31:24]),
                .count_oversize(counts[39:32]), .count_rx_er(counts[47:40]),
                .count_preamble(counts[55:48]), .count_nontcp(counts[63:56]),
                .count_drop(counts[71:64]),
                .loss_time(loss_time), .loss_toggle(loss_toggle), .loss_ack(loss_ack),
                .drop_event(drop_event), .drop_toggle(drop_toggle), .drop_ack(drop_ack),
                .fifo_reader_reset(fifo_reader_reset),
                .link_up(link_up[k]), .clock_alive(clock_alive[k]));
            /* verilator lint_on PINCONNECTEMPTY */

            port_crossing #(.COUNTS(9)) crossing (
                .sys_clk(sys_clk), .time_hold(time_hold), .time_gray(time_gray), .enable(enable[k]),
                .rx_clk(tap_rxc[k]), .rx_power_on_reset(rx_power_on_reset),
                .rx_time(rx_time), .rx_time_valid(rx_time_valid),
                .counts(counts), .loss_time(loss_time), .loss_toggle(loss_toggle),
                .eng_clk(eng_clk), .eng_power_on_reset(eng_power_on_reset), .eng_reset(eng_reset),
                .eng_time(now), .loss_ack(loss_ack), .port_enabled(port_enabled[k]),
                .port_loss_time(loss_latest),
                .snapshot_strobe(snapshot_strobe), .visit_counter(visit_counter),
                .visit_live(visit_live[8*k +: 8]), .visit_captured(visit_captured[8*k +: 8]),
                .drop_event(drop_event), .drop_toggle(drop_toggle), .drop_ack(drop_ack),
                .drop_valid(drop_valid[k]), .drop_detail(drop_detail[2*k +: 2]),
                .drop_taken(drop_taken[k]));

            assign port_loss_time[0][38*k +: 38] = loss_latest[37:0];
            assign port_loss_time[1][38*k +: 38] = loss_latest[75:38];

            genvar e;
            for (e = 0; e < 2; e = e + 1) begin : fifo
                desc_fifo queue (
                    .wr_clk(tap_rxc[k]), .wr_power_on_reset(rx_power_on_reset), .wr_reset(rx_reset),
                    .wr_valid(desc_valid), .wr_select(e == 0 ? !desc_engine : desc_engine), .wr_word(desc_word),
                    .wr_full(fifo_full[e]), .wr_reader_reset(fifo_reader_reset[e]),
                    .rd_clk(eng_clk), .rd_power_on_reset(eng_power_on_reset), .rd_reset(eng_reset),
                    .head_valid(head_valid[e][k]), .head_time(head_time[e][38*k +: 38]),
                    .rd_word(read_word[e][4*k +: 4]), .rd_data(read_data[e][36*k +: 36]),
                    .pop(pop[e][k]), .flush(flush[e][k]),
                    .flush_count(flush_count[12*k+6*e +: 6]), .flush_done(flush_done[2*k+e]));
            end
        end
    endgenerate

    // ENGINES
    wire [1:0]   result_valid;
    wire [1:0]   result_engine;
    wire [27:0]  result_slot;
    wire [5:0]   result_port;
    wire [5:0]   result_kind;
    wire [71:0]  result_value;
    wire [1:0]   export_valid;
    wire [1:0]   export_first;
    wire [1:0]   export_last;
    wire [9:0]   export_index;
    wire [71:0]  export_word;
    wire [1:0]   export_ready;
    wire [1:0]   export_credit;
    wire         export_drained;
    wire [1:0]   engine_trace_valid;
    wire [7:0]   engine_trace_type;
    wire [119:0] engine_trace_data;
    wire [447:0] engine_counts;
    wire         forced_export;

    wire [35:0] sram0_dq_out;
    wire [35:0] sram0_dq_t;
    wire [35:0] sram0_dq_in;
    wire [35:0] sram1_dq_out;
    wire [35:0] sram1_dq_t;
    wire [35:0] sram1_dq_in;

    flow_engine #(.ENGINE(0)) engine0 (
        .clk(eng_clk), .reset(eng_reset), .reset_request(eng_reset_request),
        .fifo_head_valid(head_valid[0]), .fifo_head_time(head_time[0]),
        .fifo_rd_word(read_word[0]), .fifo_rd_data(read_data[0]),
        .fifo_pop(pop[0]), .fifo_flush(flush[0]),
        .port_loss_time(port_loss_time[0]), .port_enabled(port_enabled), .now(now),
        .cfg_idle_shift(cfg_idle_shift), .cfg_linger_shift(cfg_linger_shift),
        .force_export(forced_export),
        .result_valid(result_valid[0]), .result_engine(result_engine[0]), .result_slot(result_slot[13:0]),
        .result_port(result_port[2:0]), .result_kind(result_kind[2:0]), .result_value(result_value[35:0]),
        .export_valid(export_valid[0]), .export_first(export_first[0]), .export_last(export_last[0]),
        .export_index(export_index[4:0]), .export_word(export_word[35:0]),
        .export_ready(export_ready[0]), .export_credit(export_credit[0]), .export_drained(export_drained),
        .trace_valid(engine_trace_valid[0]), .trace_type(engine_trace_type[3:0]),
        .trace_data(engine_trace_data[59:0]),
        .engine_counts(engine_counts[223:0]),
        .sram_clk(sram0_clk), .sram_a(sram0_a), .sram_cen_n(sram0_cen_n), .sram_ce_n(sram0_ce_n),
        .sram_we_n(sram0_we_n), .sram_adv(sram0_adv), .sram_bw_n(sram0_bw_n), .sram_oe_n(sram0_oe_n),
        .sram_dq_out(sram0_dq_out), .sram_dq_t(sram0_dq_t), .sram_dq_in(sram0_dq_in));

    flow_engine #(.ENGINE(1)) engine1 (
        .clk(eng_clk), .reset(eng_reset), .reset_request(eng_reset_request),
        .fifo_head_valid(head_valid[1]), .fifo_head_time(head_time[1]),
        .fifo_rd_word(read_word[1]), .fifo_rd_data(read_data[1]),
        .fifo_pop(pop[1]), .fifo_flush(flush[1]),
        .port_loss_time(port_loss_time[1]), .port_enabled(port_enabled), .now(now),
        .cfg_idle_shift(cfg_idle_shift), .cfg_linger_shift(cfg_linger_shift),
        .force_export(forced_export),
        .result_valid(result_valid[1]), .result_engine(result_engine[1]), .result_slot(result_slot[27:14]),
        .result_port(result_port[5:3]), .result_kind(result_kind[5:3]), .result_value(result_value[71:36]),
        .export_valid(export_valid[1]), .export_first(export_first[1]), .export_last(export_last[1]),
        .export_index(export_index[9:5]), .export_word(export_word[71:36]),
        .export_ready(export_ready[1]), .export_credit(export_credit[1]), .export_drained(export_drained),
        .trace_valid(engine_trace_valid[1]), .trace_type(engine_trace_type[7:4]),
        .trace_data(engine_trace_data[119:60]),
        .engine_counts(engine_counts[447:224]),
        .sram_clk(sram1_clk), .sram_a(sram1_a), .sram_cen_n(sram1_cen_n), .sram_ce_n(sram1_ce_n),
        .sram_we_n(sram1_we_n), .sram_adv(sram1_adv), .sram_bw_n(sram1_bw_n), .sram_oe_n(sram1_oe_n),
        .sram_dq_out(sram1_dq_out), .sram_dq_t(sram1_dq_t), .sram_dq_in(sram1_dq_in));

    // SRAM DATA PADS
    genvar b;
    generate
        for (b = 0; b < 36; b = b + 1) begin : dq
            BB pad0 (.I(sram0_dq_out[b]), .T(sram0_dq_t[b]), .O(sram0_dq_in[b]), .B(sram0_dq[b]));
            BB pad1 (.I(sram1_dq_out[b]), .T(sram1_dq_t[b]), .O(sram1_dq_in[b]), .B(sram1_dq[b]));
        end
    endgenerate

    // PORT COUNTERS
    wire        other_read_request;
    wire [9:0]  other_read_address;
    wire        other_read_valid;
    wire [31:0] other_read_data;
    wire        port_trace_valid;
    wire [3:0]  port_trace_type;
    wire [21:0] port_trace_detail;

    port_counters counters (
        .clk(eng_clk), .power_on_reset(eng_power_on_reset), .now(now),
        .visit_counter(visit_counter), .visit_live(visit_live), .visit_captured(visit_captured),
        .port_enabled(port_enabled),
        .flush_done(flush_done), .flush_count(flush_count), .engine_counts(engine_counts),
        .drop_valid(drop_valid), .drop_detail(drop_detail), .drop_taken(drop_taken),
        .snapshot_strobe(snapshot_strobe),
        .read_request(other_read_request), .read_address(other_read_address),
        .read_valid(other_read_valid), .read_data(other_read_data),
        .trace_reset(eng_reset), .trace_valid(port_trace_valid), .trace_type(port_trace_type),
        .trace_detail(port_trace_detail));

    // STATISTICS AND EXPORT
    wire        snapshot;
    wire        snapshot_done;
    wire        stats_read_request;
    wire [8:0]  stats_read_address;
    wire        stats_read_valid;
    wire [31:0] stats_read_data;
    wire [6:0]  record_count;
    wire [8:0]  record_offset;
    wire [31:0] record_data;
    wire        record_release;
    wire [4:0]  record_release_count;

    /* verilator lint_off PINCONNECTEMPTY */
    stats_export statistics (
        .eng_clk(eng_clk), .eng_power_on_reset(eng_power_on_reset), .eng_reset(eng_reset), .now(now),
        .result_valid(result_valid), .result_engine(result_engine), .result_slot(result_slot),
        .result_port(result_port), .result_kind(result_kind), .result_value(result_value),
        .export_valid(export_valid), .export_first(export_first), .export_last(export_last),
        .export_index(export_index), .export_word(export_word),
        .export_ready(export_ready), .export_credit(export_credit), .export_drained(export_drained),
        .snapshot(snapshot), .snapshot_strobe(snapshot_strobe), .snapshot_done(snapshot_done),
        .read_request(stats_read_request), .read_address({1'b0, stats_read_address}),
        .read_valid(stats_read_valid), .read_data(stats_read_data),
        .sys_clk(sys_clk), .sys_power_on_reset(sys_power_on_reset), .sys_reset(sys_reset),
        .record_count(record_count), .record_offset(record_offset), .record_data(record_data),
        .record_release(record_release), .record_release_count(record_release_count));
    /* verilator lint_on PINCONNECTEMPTY */

    // EVENT TRACE
    wire        trace_clear;
    wire        trace_read_request;
    wire [1:0]  trace_read_select;
    wire        trace_read_valid;
    wire [31:0] trace_read_data;
    wire        trace_overflow;
    wire        sys_trace_valid;
    wire [3:0]  sys_trace_type;
    wire [21:0] sys_trace_detail;

    sys_events events (
        .clk(sys_clk), .power_on_reset(sys_power_on_reset),
        .link_good(link_good), .clock_running(clock_running), .enabled(enable),
        .epoch(sys_time[37:36]),
        .reset_command({mgmt_rx_reset_command | sim_reset_mgmt_rx, sim_reset_rx,
                        eng_reset_command | sim_reset_eng, sys_reset_command | sim_reset_sys}),
        .trace_valid(sys_trace_valid), .trace_type(sys_trace_type), .trace_detail(sys_trace_detail));

    event_trace trace (
        .clk(eng_clk), .power_on_reset(eng_power_on_reset), .reset(eng_reset), .now(now),
        .engine_valid(engine_trace_valid), .engine_type(engine_trace_type), .engine_data(engine_trace_data),
        .unit_valid(port_trace_valid), .unit_type(port_trace_type), .unit_detail(port_trace_detail),
        .sys_clk(sys_clk), .sys_power_on_reset(sys_power_on_reset),
        .sys_valid(sys_trace_valid), .sys_type(sys_trace_type), .sys_detail(sys_trace_detail),
        .clear(trace_clear), .read_request(trace_read_request), .read_select(trace_read_select),
        .read_valid(trace_read_valid), .read_data(trace_read_data), .overflow(trace_overflow));

    // MANAGEMENT RECEIVE
    wire        mgmt_link_up;
    wire [31:0] mgmt_dropped_rx;
    wire [31:0] mgmt_dropped;
    wire        frame_valid;
    wire [7:0]  frame_data;
    wire        frame_last;
    wire        frame_ready;
    wire        arp_valid;
    wire [10:0] arp_length;
    wire [10:0] arp_offset;
    wire [7:0]  arp_data;
    wire        arp_done;

    /* verilator lint_off PINCONNECTEMPTY */
    mgmt_rx management_receive (
        .rx_clk(mgmt_rxc), .rx_power_on_reset(mgmt_rx_power_on_reset), .rx_reset(mgmt_rx_reset),
        .rx_block(mgmt_rx_block),
        .rgmii_rxd(mgmt_rxd), .rgmii_rx_ctl(mgmt_rxctl),
        .link_up(mgmt_link_up), .count_dropped(mgmt_dropped_rx),
        .sys_clk(sys_clk), .sys_power_on_reset(sys_power_on_reset), .sys_reset(sys_reset),
        .device_mac(device_mac), .device_ip(device_ip),
        .frame_valid(frame_valid), .frame_data(frame_data), .frame_index(), .frame_last(frame_last),
        .frame_ready(frame_ready),
        .arp_valid(arp_valid), .arp_length(arp_length), .arp_offset(arp_offset),
        .arp_data(arp_data), .arp_done(arp_done), .count_arp_replies());
    /* verilator lint_on PINCONNECTEMPTY */

    gray_sync #(.WIDTH(32)) mgmt_dropped_cross (
        .source_clk(mgmt_rxc), .source_reset(mgmt_rx_power_on_reset), .source_count(mgmt_dropped_rx),
        .clk(sys_clk), .reset(sys_power_on_reset), .count(mgmt_dropped));

    // REGISTER BUS
    wire [15:0] register_port;
    wire        response_valid;
    wire [47:0] response_mac;
    wire [31:0] response_ip;
    wire [15:0] response_port;
    wire [10:0] response_length;
    wire [10:0] response_offset;
    wire [7:0]  response_data;
    wire        response_done;
    wire        response_sent;
    wire        bridge_request;
    wire        bridge_write;
    wire [9:0]  bridge_address;
    wire [2:0]  bridge_command;
    wire        bridge_acknowledge;
    wire [31:0] bridge_read_data;
    wire        bridge_no_answer;
    wire [1:0]  status_flags;
    wire        mdio_out;
    wire        mdio_enable;
    wire        mdio_in;

    /* verilator lint_off PINCONNECTEMPTY */
    regbus registers (
        .clk(sys_clk), .power_on_reset(sys_power_on_reset), .reset(sys_reset),
        .frame_valid(frame_valid), .frame_data(frame_data), .frame_last(frame_last), .frame_ready(frame_ready),
        .response_valid(response_valid), .response_mac(response_mac), .response_ip(response_ip),
        .response_port(response_port), .response_length(response_length),
        .response_offset(response_offset), .response_data(response_data),
        .response_done(response_done), .response_sent(response_sent),
        .device_mac(device_mac), .device_ip(device_ip),
        .collector_mac(collector_mac), .collector_ip(collector_ip),
        .export_source_port(export_source_port), .export_destination_port(export_destination_port),
        .register_port(register_port),
        .cfg_idle_shift(register_idle_shift), .cfg_linger_shift(register_linger_shift),
        .cfg_export_shift(register_export_shift), .cfg_rejoin_shift(register_rejoin_shift),
        .port_force(port_force),
        .pll_locked(locked), .time_now(sys_time), .port_enabled(enable), .link_up(link_up),
        .clock_alive(clock_running), .mgmt_dropped(mgmt_dropped),
        .eng_reset(eng_reset), .eng_reset_command(eng_reset_command),
        .mgmt_rx_reset_command(mgmt_rx_reset_command), .sys_reset_command(sys_reset_command),
        .bridge_request(bridge_request), .bridge_write(bridge_write),
        .bridge_address(bridge_address), .bridge_command(bridge_command),
        .bridge_acknowledge(bridge_acknowledge), .bridge_read_data(bridge_read_data),
        .bridge_no_answer(bridge_no_answer), .status_flags(status_flags),
        .mdc(mgmt_mdc), .mdio_out(mdio_out), .mdio_enable(mdio_enable), .mdio_in(mdio_in));
    /* verilator lint_on PINCONNECTEMPTY */

    BB mdio_pad (.I(mdio_out), .T(~mdio_enable), .O(mdio_in), .B(mgmt_mdio));

    /* verilator lint_off PINCONNECTEMPTY */
    regbus_eng engine_registers (
        .clk(eng_clk), .reset(eng_reset),
        .bridge_request(bridge_request), .bridge_write(bridge_write),
        .bridge_address(bridge_address), .bridge_command(bridge_command),
        .bridge_acknowledge(bridge_acknowledge), .bridge_read_data(bridge_read_data),
        .bridge_no_answer(bridge_no_answer), .status_flags(status_flags),
        .snapshot(snapshot), .forced_export(forced_export), .trace_clear(trace_clear),
        .snapshot_done(snapshot_done), .trace_overflow(trace_overflow),
        .stats_read_request(stats_read_request), .stats_read_address(stats_read_address),
        .stats_read_valid(stats_read_valid), .stats_read_data(stats_read_data),
        .trace_read_request(trace_read_request), .trace_read_select(trace_read_select),
        .trace_read_valid(trace_read_valid), .trace_read_data(trace_read_data),
        .other_read_request(other_read_request), .other_read_address(other_read_address),
        .other_read_valid(other_read_valid), .other_read_data(other_read_data));
    /* verilator lint_on PINCONNECTEMPTY */

    // MANAGEMENT TRANSMIT
    wire       tx_enable;
    wire [7:0] tx_data;

    /* verilator lint_off PINCONNECTEMPTY */
    mgmt_tx management_transmit (
        .clk(sys_clk), .power_on_reset(sys_power_on_reset), .reset(sys_reset),
        .device_mac(device_mac), .device_ip(device_ip),
        .collector_mac(collector_mac), .collector_ip(collector_ip),
        .export_source_port(export_source_port), .export_destination_port(export_destination_port),
        .register_port(register_port), .cfg_export_shift(cfg_export_shift),
        .record_count(record_count), .record_offset(record_offset), .record_data(record_data),
        .record_release(record_release), .record_release_count(record_release_count),
        .arp_valid(arp_valid), .arp_length(arp_length), .arp_offset(arp_offset),
        .arp_data(arp_data), .arp_done(arp_done),
        .response_valid(response_valid), .response_mac(response_mac), .response_ip(response_ip),
        .response_port(response_port), .response_length(response_length),
        .response_offset(response_offset), .response_data(response_data),
        .response_done(response_done), .response_sent(response_sent),
        .export_hold(sim_export_stall), .frame_sequence(), .count_hold_cycles(),
        .tx_enable(tx_enable), .tx_data(tx_data));
    /* verilator lint_on PINCONNECTEMPTY */

    rgmii_tx management_rgmii (
        .clk(sys_clk), .reset(sys_reset), .tx_enable(tx_enable), .tx_error(1'b0), .tx_data(tx_data),
        .txc(mgmt_txc), .txctl(mgmt_txctl), .txd(mgmt_txd));

    // LEDS
    // PLL locked, any tap port enabled, management link up, trace overflow
    (* keep *) reg [1:0] led_meta;
    reg [1:0] led_sync;
    reg [3:0] led_drive;

    always @(posedge sys_clk or posedge sys_power_on_reset) begin
        if (sys_power_on_reset) begin
            led_meta <= 2'b00;
            led_sync <= 2'b00;
            led_drive <= 4'd0;
        end else begin
            led_meta <= {trace_overflow, mgmt_link_up};
            led_sync <= led_meta;
            led_drive <= {led_sync, |enable, locked};
        end
    end

    assign led = led_drive;

endmodule

`default_nettype wire
