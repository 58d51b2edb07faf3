// One tap receive port: RGMII, MAC, parser, hash, counters and loss time.
`default_nettype none

module port_unit #(
    parameter [2:0] PORT_NUMBER = 3'd0
) (
    input  wire         rx_clk,
    input  wire         power_on_reset,    // asynchronous
    input  wire         reset_request,     // asynchronous level from sys_clk
    input  wire         clock_stopped,     // asynchronous level from sys_clk
    output wire         quiet,             // request taken, no commit in flight
    output wire         rx_power_on_reset,
    output wire         rx_reset,

    input  wire [3:0]   rgmii_rxd,
    input  wire         rgmii_rx_ctl,

    input  wire [37:0]  time_now,          // rx_clk copy of the time base
    input  wire         time_valid,

    output reg          desc_valid,
    output wire         desc_engine,
    output wire [359:0] desc_data,
    output reg  [35:0]  desc_word,         // Wk in the (k+1)th cycle after desc_valid
    input  wire [1:0]   fifo_full,

    output reg  [7:0]   count_frames,
    output reg  [7:0]   count_bad,
    output reg  [7:0]   count_nontcp,
    output reg  [7:0]   count_drop,
    output reg  [7:0]   count_fcs,
    output reg  [7:0]   count_runt,
    output reg  [7:0]   count_oversize,
    output reg  [7:0]   count_rx_er,
    output reg  [7:0]   count_preamble,

    output wire [75:0]  loss_time,         // engine e at [38e +: 38]
    output wire [1:0]   loss_toggle,
    input  wire [1:0]   loss_ack,          // toggles from eng_clk

    output reg  [1:0]   drop_event,        // {time not valid, engine} of a run's first drop
    output reg          drop_toggle,
    input  wire         drop_ack,          // toggle from eng_clk
    input  wire [1:0]   fifo_reader_reset, // FIFO full because its reader is in reset

    output wire         link_up,
    output wire         clock_alive        // rx_clk / 16
);

    // RESET
    wire block;

    quiet_reset domain (
        .clk(rx_clk), .power_on_reset(power_on_reset),
        .reset_request(reset_request), .clock_stopped(clock_stopped),
        .power_on_reset_sync(rx_power_on_reset), .block(block),
        .quiet(quiet), .domain_reset(rx_reset));

    // RECEIVE
    wire       rx_dv;
    wire       rx_er;
    wire [7:0] rx_data;

    rgmii_rx rgmii (
        .rx_clk(rx_clk), .power_on_reset(rx_power_on_reset),
        .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
        .rx_dv(rx_dv), .rx_er(rx_er), .rx_data(rx_data), .link_up(link_up));

    wire        frame_start;
    wire [37:0] frame_time;
    wire        frame_time_valid;
    wire        data_valid;
    wire [7:0]  data;
    wire        frame_end;
    wire        frame_good;
    wire        error_rx_er;
    wire        error_preamble;
    wire        error_runt;
    wire        error_oversize;
    wire        error_fcs;

    mac_rx mac (
        .clk(rx_clk), .reset(rx_reset),
        .rx_dv(rx_dv), .rx_er(rx_er), .rx_data(rx_data),
        .time_now(time_now), .time_valid(time_valid),
        .frame_start(frame_start), .frame_time(frame_time),
        .frame_time_valid(frame_time_valid),
        .data_valid(data_valid), .data(data),
        .frame_end(frame_end), .frame_good(frame_good),
        .error_rx_er(error_rx_er), .error_preamble(error_preamble),
        .error_runt(error_runt), .error_oversize(error_oversize),
        .error_fcs(error_fcs));

    // PARSER AND HASH
    wire [31:0] ip_lo;
    wire [31:0] ip_hi;
    wire [15:0] port_lo;
    wire [15:0] port_hi;
    wire        dir;
    wire        vlan_present;
    wire [11:0] vlan_id;
    wire [31:0] seq;
    wire [31:0] ack;
    wire [7:0]  flags;
    wire [15:0] window;
    wire [11:0] payload_len;
    wire [15:0] mss;
    wire [3:0]  wscale;
    wire        wscale_present;
    wire        sack_permitted;
    wire        ts_present;
    wire [37:0] sfd_time;
    wire        sfd_time_valid;
    wire [2:0]  sack_blocks;
    wire        dsack;
    wire [11:0] dsack_len;
    wire        sack_above;
    wire        tcp_frame;
    wire        other_frame;

    tcp_parser parser (
        .clk(rx_clk), .reset(rx_reset),
        .frame_start(frame_start), .frame_time(frame_time),
        .frame_time_valid(frame_time_valid),
        .data_valid(data_valid), .data(data),
        .frame_end(frame_end), .frame_good(frame_good),
        .ip_lo(ip_lo), .ip_hi(ip_hi),
        .port_lo(port_lo), .port_hi(port_hi), .dir(dir),
        .vlan_present(vlan_present), .vlan_id(vlan_id),
        .seq(seq), .ack(ack), .flags(flags), .window(window),
        .payload_len(payload_len), .mss(mss), .wscale(wscale),
        .wscale_present(wscale_present), .sack_permitted(sack_permitted),
        .ts_present(ts_present), .sfd_time(sfd_time),
        .sfd_time_valid(sfd_time_valid),
        .sack_blocks(sack_blocks), .dsack(dsack), .dsack_len(dsack_len),
        .sack_above(sack_above),
        .tcp_frame(tcp_frame), .other_frame(other_frame));

    wire [12:0] bucket;
    wire [8:0]  fingerprint;

    flow_hash flow (
        .clk(rx_clk),
        .ip_lo(ip_lo), .ip_hi(ip_hi), .port_lo(port_lo), .port_hi(port_hi),
        .engine(desc_engine), .bucket(bucket),
        .fingerprint(fingerprint));

    // DESCRIPTOR
    assign desc_data = {
        36'd0,
        2'd0, dsack_len, fingerprint, bucket,
        8'd0, vlan_id, mss,
        sfd_time[35:0],
        payload_len, flags, window,
        1'b0, sack_blocks, ack,
        dsack, sack_above, sack_permitted, wscale_present, seq,
        wscale, port_hi, port_lo,
        ts_present, vlan_present, sfd_time[37:36], ip_hi,
        dir, PORT_NUMBER, ip_lo};

    // WORD STREAM
    // The two FIFOs of the port take the descriptor one word per cycle from
    // this one multiplexer. The parser keeps every field for 12 cycles
    // after the offer, past the last word.
    reg [3:0]  word;
    reg [35:0] next_word;

    always @(*) begin
        case (desc_valid ? 4'd0 : word)
            4'd0: next_word = desc_data[35:0];
            4'd1: next_word = desc_data[71:36];
            4'd2: next_word = desc_data[107:72];
            4'd3: next_word = desc_data[143:108];
            4'd4: next_word = desc_data[179:144];
            4'd5: next_word = desc_data[215:180];
            4'd6: next_word = desc_data[251:216];
            4'd7: next_word = desc_data[287:252];
            4'd8: next_word = desc_data[323:288];
            default: next_word = desc_data[359:324];
        endcase
    end

    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            word <= 4'd0;
            desc_word <= 36'd0;
        end else begin
            if (desc_valid)
                word <= 4'd1;
            else if (word != 4'd0)
                word <= word == 4'd9 ? 4'd0 : word + 4'd1;
            desc_word <= next_word;
        end
    end

    // FRAME BLOCK
    // A frame is judged once, with the block of its frame_end cycle. The
    // parser's verdict comes a cycle later, so the offer and the nontcp
    // count take this copy, and a frame counted as good always offers its
    // descriptor.
    reg frame_blocked;

    always @(posedge rx_clk or posedge rx_power_on_reset) begin
        if (rx_power_on_reset)
            frame_blocked <= 1'b1;
        else
            frame_blocked <= block;
    end

    // OFFER
    // A frame whose SFD fell while the time base was restarting has no
    // usable timestamp and is dropped as if its FIFO were full.
    reg time_drop;

    always @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            desc_valid <= 1'b0;
            time_drop <= 1'b0;
        end else begin
            desc_valid <= tcp_frame && sfd_time_valid && !frame_blocked;
            time_drop <= tcp_frame && !sfd_time_valid && !frame_blocked;
        end
    end

    // Drops are counted and timed one cycle later, by engine. The hash has
    // settled by the offer, so a drop for want of a timestamp has its engine
    // too.
    reg [1:0]  lost;
    reg [37:0] lost_time;

    wire [1:0] offer_engine = desc_engine ? 2'b10 : 2'b01;

    always @(posedge rx_clk or posedge rx_power_on_reset) begin
        if (rx_power_on_reset) begin
            lost <= 2'b00;
            lost_time <= 38'd0;
        end else begin
            lost <= ((desc_valid && fifo_full[desc_engine]) || time_drop) ? offer_engine : 2'b00;
            lost_time <= time_drop ? time_now : sfd_time;
        end
    end

    // COUNTERS
    // Cumulative and cleared only at power-on, so a port reset or a flush
    // loses none of them. A blocked domain does not count. Only the low
    // eight bits are kept here, and the eng side extends them to 32 bits.
    reg good_seen;
    reg other_seen;
    reg bad_rx_er;
    reg bad_preamble;
    reg bad_runt;
    reg bad_oversize;
    reg bad_fcs;

    always @(posedge rx_clk or posedge rx_power_on_reset) begin
        if (rx_power_on_reset) begin
            good_seen <= 1'b0;
            other_seen <= 1'b0;
            bad_rx_er <= 1'b0;
            bad_preamble <= 1'b0;
            bad_runt <= 1'b0;
            bad_oversize <= 1'b0;
            bad_fcs <= 1'b0;
        end else begin
            good_seen <= frame_end && frame_good && !block;
            other_seen <= other_frame && !frame_blocked;
            bad_rx_er <= error_rx_er && !block;
            bad_preamble <= error_preamble && !block;
            bad_runt <= error_runt && !block;
            bad_oversize <= error_oversize && !block;
            bad_fcs <= error_fcs && !block;
        end
    end

    always @(posedge rx_clk or posedge rx_power_on_reset) begin
        if (rx_power_on_reset) begin
            count_frames <= 8'd0;
            count_bad <= 8'd0;
            count_nontcp <= 8'd0;
            count_drop <= 8'd0;
            count_fcs <= 8'd0;
            count_runt <= 8'd0;
            count_oversize <= 8'd0;
            count_rx_er <= 8'd0;
            count_preamble <= 8'd0;
        end else begin
            if (good_seen)
                count_frames <= count_frames + 8'd1;
            if (bad_rx_er || bad_preamble || bad_runt || bad_oversize || bad_fcs)
                count_bad <= count_bad + 8'd1;
            if (other_seen)
                count_nontcp <= count_nontcp + 8'd1;
            if (lost != 2'b00)
                count_drop <= count_drop + 8'd1;
            if (bad_fcs)
                count_fcs <= count_fcs + 8'd1;
            if (bad_runt)
                count_runt <= count_runt + 8'd1;
            if (bad_oversize)
                count_oversize <= count_oversize + 8'd1;
            if (bad_rx_er)
                count_rx_er <= count_rx_er + 8'd1;
            if (bad_preamble)
                count_preamble <= count_preamble + 8'd1;
        end
    end

    // LOSS TIME
    // Each engine has its own handshake. Its loss_time holds until the
    // engine side echoes the toggle, and a newer loss meanwhile waits in one
    // register and replaces any older one there.
    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : engine
            (* keep *) reg loss_ack_meta;
            reg loss_ack_sync;
            reg toggle;
            reg [37:0] held_time;
            reg [37:0] waiting_time;
            reg waiting;

            wire idle = toggle == loss_ack_sync;

            always @(posedge rx_clk or posedge rx_power_on_reset) begin
                if (rx_power_on_reset) begin
                    loss_ack_meta <= 1'b0;
                    loss_ack_sync <= 1'b0;
                    held_time <= 38'd0;
                    toggle <= 1'b0;
                    waiting_time <= 38'd0;
                    waiting <= 1'b0;
                end else begin
                    loss_ack_meta <= loss_ack[e];
                    loss_ack_sync <= loss_ack_meta;

                    if (idle && (lost[e] || waiting)) begin
                        held_time <= lost[e] ? lost_time : waiting_time;
                        toggle <= !toggle;
                        waiting <= 1'b0;
                    end else if (lost[e]) begin
                        waiting_time <= lost_time;
                        waiting <= 1'b1;
                    end
                end
            end

            assign loss_time[38*e +: 38] = held_time;
            assign loss_toggle[e] = toggle;
        end
    endgenerate

    // DROP RUNS
    // A run of drops into one engine's FIFO ends at the next descriptor that
    // FIFO accepts, and only its first drop is reported. A run that begins
    // while the FIFO's reader is in reset is not reported, because the trace
    // ring is in reset with the reader and is cleared at the release.
    reg [1:0] dropping;
    reg [1:0] run_start;
    reg       run_time_drop;

    wire offer_full = desc_valid && fifo_full[desc_engine];
    wire run_first = (offer_full || time_drop) && !dropping[desc_engine];

    always @(posedge rx_clk or posedge rx_power_on_reset) begin
        if (rx_power_on_reset) begin
            dropping <= 2'b00;
            run_start <= 2'b00;
            run_time_drop <= 1'b0;
        end else begin
            run_start <= 2'b00;
            if (offer_full || time_drop)
                dropping[desc_engine] <= 1'b1;
            else if (desc_valid)
                dropping[desc_engine] <= 1'b0;
            if (run_first && !fifo_reader_reset[desc_engine]) begin
                run_start[desc_engine] <= 1'b1;
                run_time_drop <= time_drop;
            end
        end
    end

    // DROP HANDSHAKE
    // drop_event holds until the engine side echoes the toggle. A run that
    // begins meanwhile waits by engine, engine 0 first. Two runs into one
    // FIFO need an accepted descriptor between them, a whole frame, which
    // is far longer than the handshake.
    (* keep *) reg drop_ack_meta;
    reg drop_ack_sync;
    reg [1:0] drop_waiting;
    reg [1:0] drop_waiting_time;

    wire       drop_idle = drop_toggle == drop_ack_sync;
    wire       drop_pick = !drop_waiting[0];
    wire [1:0] drop_sent = drop_idle && drop_waiting != 2'b00 ? (drop_pick ? 2'b10 : 2'b01) : 2'b00;

    always @(posedge rx_clk or posedge rx_power_on_reset) begin
        if (rx_power_on_reset) begin
            drop_ack_meta <= 1'b0;
            drop_ack_sync <= 1'b0;
            drop_event <= 2'b00;
            drop_toggle <= 1'b0;
            drop_waiting <= 2'b00;
            drop_waiting_time <= 2'b00;
        end else begin
            drop_ack_meta <= drop_ack;
            drop_ack_sync <= drop_ack_meta;

            if (drop_sent != 2'b00) begin
                drop_event <= {drop_waiting_time[drop_pick], drop_pick};
                drop_toggle <= !drop_toggle;
            end

            drop_waiting <= (drop_waiting & ~drop_sent) | run_start;
            if (run_start[0])
                drop_waiting_time[0] <= run_time_drop;
            if (run_start[1])
                drop_waiting_time[1] <= run_time_drop;
        end
    end

    // CLOCK ACTIVITY
    reg [3:0] divider;

    always @(posedge rx_clk or posedge rx_power_on_reset) begin
        if (rx_power_on_reset)
            divider <= 4'd0;
        else
            divider <= divider + 4'd1;
    end

    assign clock_alive = divider[3];

endmodule

`default_nettype wire
