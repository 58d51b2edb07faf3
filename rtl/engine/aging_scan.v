// Idle, linger and forced scans over the slots, one visit at a time.

`default_nettype none

module aging_scan (
    input  wire        clk,
    input  wire        reset,
    input  wire [32:8] now_time,        // time bits that place the scans
    input  wire [5:0]  cfg_idle_shift,
    input  wire [5:0]  cfg_linger_shift,
    input  wire        force_export,
    input  wire        hold,                // an export or checkpoint is waiting

    output wire        visit_valid,
    output wire [13:0] visit_slot,
    output wire [1:0]  visit_scan,          // 0 idle, 1 linger, 2 forced
    input  wire        visit_taken,         // a cycle after the visit was offered
    input  wire [1:0]  taken_scan
);

    localparam IDLE_SCAN = 2'd0;
    localparam LINGER_SCAN = 2'd1;
    localparam FORCED_SCAN = 2'd2;

    // DUE SLOT
    // The slot due in a scan of period 2^shift is time[shift-1:shift-14],
    // with the shift held to 22..33.
    function [13:0] due_slot;
        input [32:8] time_now;
        input [5:0]  shift;
        begin
            if (shift <= 6'd22)
                due_slot = time_now[21:8];
            else if (shift >= 6'd33)
                due_slot = time_now[32:19];
            else
                case (shift)
                    6'd23: due_slot = time_now[22:9];
                    6'd24: due_slot = time_now[23:10];
                    6'd25: due_slot = time_now[24:11];
                    6'd26: due_slot = time_now[25:12];
                    6'd27: due_slot = time_now[26:13];
                    6'd28: due_slot = time_now[27:14];
                    6'd29: due_slot = time_now[28:15];
                    6'd30: due_slot = time_now[29:16];
                    6'd31: due_slot = time_now[30:17];
                    default: due_slot = time_now[31:18];
                endcase
        end
    endfunction

    function behind;
        input [13:0] due;
        input [13:0] next;
        behind = due - next < 14'h2000;
    endfunction

    // The two scans take turns at one selector
    reg [13:0] idle_due;
    reg [13:0] linger_due;
    reg        linger_turn;

    wire [13:0] due_now = due_slot(now_time, linger_turn ? cfg_linger_shift : cfg_idle_shift);

    always @(posedge clk) begin
        linger_turn <= !linger_turn && !reset;
        if (linger_turn)
            linger_due <= due_now;
        else
            idle_due <= due_now;
    end

    // POINTERS
    // A scan is behind while its next slot is at or before the due slot.
    reg [13:0] idle_next;
    reg [13:0] linger_next;
    reg [13:0] forced_next;
    reg        forced_active;
    reg        started;
    reg        reset_cycles;

    wire        idle_behind = started && behind(idle_due, idle_next);
    wire        linger_behind = started && behind(linger_due, linger_next);

    // The idle and linger scans take turns when both are behind
    reg  linger_first;
    wire idle_pick = idle_behind && (!linger_behind || !linger_first);

    // Offers are registered; a visit taken holds the scans for longer than
    // the offer is late.
    reg        offer_valid;
    reg [1:0]  offer_scan;
    reg [13:0] offer_slot;

    always @(posedge clk) begin
        offer_valid <= !hold && !visit_taken && (forced_active || idle_behind || linger_behind) && !reset;
        offer_scan <= forced_active ? FORCED_SCAN : idle_pick ? IDLE_SCAN : LINGER_SCAN;
        offer_slot <= forced_active ? forced_next : idle_pick ? idle_next : linger_next;
    end

    assign visit_valid = offer_valid && !hold;
    assign visit_scan = offer_scan;
    assign visit_slot = offer_slot;

    always @(posedge clk) begin
        if (reset) begin
            linger_first <= 1'b0;
            started <= 1'b0;
            reset_cycles <= 1'b0;
            forced_active <= 1'b0;
            forced_next <= 14'd0;
        end else begin
            // Scans start level with the time, so nothing is due at once
            // both due slots are fresh after two cycles
            if (!started && !linger_turn && reset_cycles) begin
                idle_next <= idle_due + 14'd1;
                linger_next <= linger_due + 14'd1;
                started <= 1'b1;
            end
            reset_cycles <= 1'b1;

            if (force_export && !forced_active) begin
                forced_active <= 1'b1;
                forced_next <= 14'd0;
            end

            if (visit_taken) begin
                linger_first <= taken_scan == IDLE_SCAN;
                case (taken_scan)
                    FORCED_SCAN: begin
                        forced_next <= forced_next + 14'd1;
                        if (forced_next == 14'd16383)
                            forced_active <= 1'b0;
                    end
                    IDLE_SCAN:
                        idle_next <= idle_next + 14'd1;
                    default:
                        linger_next <= linger_next + 14'd1;
                endcase
            end
        end
    end

endmodule

`default_nettype wire
