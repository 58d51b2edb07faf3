// Clock crossings between one receive port and the sys and eng domains.
`default_nettype none

module port_crossing #(
    parameter COUNTS = 9,
    parameter COUNT_WIDTH = 8
) (
    // SYS SIDE
    input  wire                 sys_clk,
    // Released on sys_clk, where reset_ctrl also samples it to find the release
    /* verilator lint_off SYNCASYNCNET */
    input  wire                 time_hold,       // PLL out of lock
    /* verilator lint_on SYNCASYNCNET */
    input  wire [38:0]          time_gray,       // {valid, epoch, gray(count)}
    input  wire                 enable,          // from the port monitor

    // RX SIDE
    input  wire                 rx_clk,
    input  wire                 rx_power_on_reset,
    output wire [37:0]          rx_time,
    output wire                 rx_time_valid,
    input  wire [COUNTS*COUNT_WIDTH-1:0] counts,   // low bits of each binary count
    input  wire [75:0]          loss_time,       // by engine, held until acknowledged
    input  wire [1:0]           loss_toggle,
    input  wire [1:0]           drop_event,      // held until acknowledged
    input  wire                 drop_toggle,

    // ENG SIDE
    input  wire                 eng_clk,
    input  wire                 eng_power_on_reset,
    /* verilator lint_off SYNCASYNCNET */
    input  wire                 eng_reset,       // released on eng_clk
    /* verilator lint_on SYNCASYNCNET */
    input  wire [37:0]          eng_time,
    output wire [1:0]           loss_ack,
    output reg                  port_enabled,
    output wire [75:0]          port_loss_time,  // engine e at [38e +: 38]
    input  wire                 snapshot_strobe,
    input  wire [3:0]           visit_counter,
    output reg  [COUNT_WIDTH-1:0] visit_live,    // Gray, three cycles after visit_counter
    output reg  [COUNT_WIDTH-1:0] visit_captured,
    output reg                  drop_ack,
    output reg                  drop_valid,      // held until taken
    output reg  [1:0]           drop_detail,     // {time not valid, engine}
    input  wire                 drop_taken
);

    // TIME BASE
    // A copy per port keeps the last sys_clk route short and alike for all
    // eight ports. The attribute on the process stops synthesis from merging
    // the eight copies into one. The valid bit drops at once when the PLL
    // loses lock, since sys_clk may stop with it.
    reg [37:0] time_copy;
    reg        time_copy_valid;

    (* keep *)
    always @(posedge sys_clk)
        time_copy <= time_gray[37:0];

    (* keep *)
    always @(posedge sys_clk or posedge time_hold) begin
        if (time_hold)
            time_copy_valid <= 1'b0;
        else
            time_copy_valid <= time_gray[38];
    end

    time_rx receive (
        .clk(rx_clk),
        .time_gray({time_copy_valid, time_copy}),
        .time_now(rx_time),
        .time_valid(rx_time_valid));

    // COUNTERS
    // Each counter steps by at most one per rx_clk cycle, so its Gray code
    // changes one bit at a time and crosses with two flops. Only the low
    // bits cross, and port_counters visits every counter often enough to
    // extend them to 32 bits.
    localparam BITS = COUNTS * COUNT_WIDTH;

    reg [BITS-1:0] count_gray;
    integer n;

    always @(posedge rx_clk or posedge rx_power_on_reset) begin
        if (rx_power_on_reset)
            count_gray <= {BITS{1'b0}};
        else
            for (n = 0; n < COUNTS; n = n + 1)
                count_gray[COUNT_WIDTH*n +: COUNT_WIDTH] <= counts[COUNT_WIDTH*n +: COUNT_WIDTH]
                    ^ (counts[COUNT_WIDTH*n +: COUNT_WIDTH] >> 1);
    end

    (* keep *) reg [BITS-1:0] count_meta;
    reg [BITS-1:0] count_stable;
    reg [BITS-1:0] count_captured;

    always @(posedge eng_clk or posedge eng_power_on_reset) begin
        if (eng_power_on_reset) begin
            count_meta <= {BITS{1'b0}};
            count_stable <= {BITS{1'b0}};
            count_captured <= {BITS{1'b0}};
        end else begin
            count_meta <= count_gray;
            count_stable <= count_meta;
            if (snapshot_strobe)
                count_captured <= count_stable;
        end
    end

    // VISIT
    // port_counters names each counter one cycle ahead of its visit. The
    // port registers the index as it arrives, decodes it into a one-hot
    // select and answers with the live and captured Gray values, so the
    // routes to and from port_counters run register to register. The
    // attribute on the select process keeps both registers in every port,
    // where synthesis would merge the eight copies. Placed on the
    // declarations, the attribute does not stop the merge.
    reg [3:0]        visit_select;
    reg [COUNTS-1:0] visit_hot;
    integer h;

    (* keep *)
    always @(posedge eng_clk or posedge eng_power_on_reset) begin
        if (eng_power_on_reset) begin
            visit_select <= 4'd0;
            visit_hot <= {{COUNTS-1{1'b0}}, 1'b1};
        end else begin
            visit_select <= visit_counter;
            for (h = 0; h < COUNTS; h = h + 1)
                visit_hot[h] <= visit_select == h[3:0];
        end
    end

    always @(posedge eng_clk or posedge eng_power_on_reset) begin
        if (eng_power_on_reset) begin
            visit_live <= {COUNT_WIDTH{1'b0}};
            visit_captured <= {COUNT_WIDTH{1'b0}};
        end else begin
            visit_live <= pick(count_stable, visit_hot);
            visit_captured <= pick(count_captured, visit_hot);
        end
    end

    function [COUNT_WIDTH-1:0] pick;
        input [BITS-1:0]   counters;
        input [COUNTS-1:0] hot;
        integer c;
        begin
            pick = {COUNT_WIDTH{1'b0}};
            for (c = 0; c < COUNTS; c = c + 1)
                pick = pick | (counters[COUNT_WIDTH*c +: COUNT_WIDTH] & {COUNT_WIDTH{hot[c]}});
        end
    endfunction

    // ENABLE
    // A disable also records a loss of both engines at the current time, so
    // every probe that spans the outage is cancelled.
    (* keep *) reg enable_meta;
    reg enable_sync;

    always @(posedge eng_clk or posedge eng_reset) begin
        if (eng_reset) begin
            enable_meta <= 1'b0;
            enable_sync <= 1'b0;
            port_enabled <= 1'b0;
        end else begin
            enable_meta <= enable;
            enable_sync <= enable_meta;
            port_enabled <= enable_sync;
        end
    end

    // LOSS TIME HANDSHAKE
    // One handshake per engine. The port holds each loss time steady from
    // its toggle until the acknowledgment, so it is captured straight into
    // loss_captured. The loss times and both handshakes take only the
    // power-on reset, so an eng_clk reset neither repeats nor loses a report
    // in flight.
    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : engine
            (* keep *) reg loss_toggle_meta;
            reg loss_toggle_sync;
            reg loss_acknowledged;
            reg loss_new;
            reg [37:0] loss_captured;
            reg [37:0] latest_loss;

            always @(posedge eng_clk or posedge eng_power_on_reset) begin
                if (eng_power_on_reset) begin
                    loss_toggle_meta <= 1'b0;
                    loss_toggle_sync <= 1'b0;
                    loss_acknowledged <= 1'b0;
                    loss_new <= 1'b0;
                    loss_captured <= 38'd0;
                    latest_loss <= 38'd0;
                end else begin
                    loss_toggle_meta <= loss_toggle[e];
                    loss_toggle_sync <= loss_toggle_meta;
                    loss_acknowledged <= loss_toggle_sync;
                    loss_new <= loss_toggle_sync != loss_acknowledged;
                    if (loss_toggle_sync != loss_acknowledged)
                        loss_captured <= loss_time[38*e +: 38];

                    // A disable flushes both FIFOs, so it stands as the
                    // latest loss of both engines. A loss reported while the
                    // port is disabled is older than the disable.
                    if (port_enabled && !enable_sync)
                        latest_loss <= eng_time;
                    else if (loss_new && port_enabled)
                        latest_loss <= loss_captured;
                end
            end

            assign loss_ack[e] = loss_acknowledged;
            assign port_loss_time[38*e +: 38] = latest_loss;
        end
    endgenerate

    // DROP RECORD HANDSHAKE
    // The port holds drop_event from its toggle until the acknowledgment,
    // which is sent once the trace record is taken. A report that arrives
    // during an eng_clk reset waits for the release, because the trace
    // unit accepts nothing before it.
    (* keep *) reg drop_toggle_meta;
    reg drop_toggle_sync;

    always @(posedge eng_clk or posedge eng_power_on_reset) begin
        if (eng_power_on_reset) begin
            drop_toggle_meta <= 1'b0;
            drop_toggle_sync <= 1'b0;
            drop_ack <= 1'b0;
            drop_valid <= 1'b0;
            drop_detail <= 2'b00;
        end else begin
            drop_toggle_meta <= drop_toggle;
            drop_toggle_sync <= drop_toggle_meta;

            if (eng_reset) begin
                drop_valid <= 1'b0;
            end else if (drop_valid) begin
                if (drop_taken) begin
                    drop_valid <= 1'b0;
                    drop_ack <= !drop_ack;
                end
            end else if (drop_toggle_sync != drop_ack) begin
                drop_valid <= 1'b1;
                drop_detail <= drop_event;
            end
        end
    end

endmodule

`default_nettype wire
