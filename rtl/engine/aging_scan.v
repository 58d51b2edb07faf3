// Idle, linger and forced scans over the slots, one visit at a time.

`default_nettype none

module aging_scan (
    input  wire        clk,
    input  wire        reset,
    input  wire [32:0] now_time,        // time bits that place the scans
    input  wire [5:0]  cfg_idle_shift,
    input  wire [5:0]  cfg_linger_shift,
    input  wire        force_export,
    input  wire        hold,                // an export or checkpoint is waiting

    // FREE-SLOT BITMAP
    output reg         peek_request,
    output reg  [8:0]  peek_word,
    input  wire        peek_grant,
    input  wire        peek_valid,
    input  wire [31:0] peek_data,           // 1 = slot in use

    output wire        visit_valid,
    output wire [13:0] visit_slot,
    output wire [1:0]  visit_scan,          // 0 idle, 1 linger, 2 forced
    input  wire        visit_taken,         // a cycle after the visit was offered

    // A visit taken but dropped before it issued, to be offered again
    input  wire        revisit,
    input  wire [1:0]  revisit_scan,
    input  wire [13:0] revisit_slot
);

    localparam IDLE_SCAN = 2'd0;
    localparam LINGER_SCAN = 2'd1;
    localparam FORCED_SCAN = 2'd2;

    // DUE SLOT
    // The slot due in a scan of period 2^shift is time[shift-1:shift-14].
    // Shifts below 14 are taken as 14, where slots are one tick apart, and
    // above 33 as 33. The register limit of 22 is applied at the top.
    function [4:0] due_base;
        input [5:0] shift;
        begin
            if (shift <= 6'd14)
                due_base = 5'd0;
            else if (shift >= 6'd33)
                due_base = 5'd19;
            else
                due_base = shift[4:0] - 5'd14;
        end
    endfunction

    // The two scans take turns at one selector. The selector's offset is
    // registered a cycle ahead of its turn, so the turn flag drives no
    // shifter input.
    reg [13:0] idle_due;
    reg [13:0] linger_due;
    reg        linger_turn;
    reg [4:0]  idle_base;
    reg [4:0]  linger_base;
    reg [4:0]  turn_base;

    wire [13:0] due_now = now_time[{1'b0, turn_base} +: 14];

    always @(posedge clk) begin
        idle_base <= due_base(cfg_idle_shift);
        linger_base <= due_base(cfg_linger_shift);
        turn_base <= linger_turn || reset ? idle_base : linger_base;

        linger_turn <= !linger_turn && !reset;
        if (linger_turn)
            linger_due <= due_now;
        else
            idle_due <= due_now;
    end

    // POINTERS
    // A scan is behind unless its next slot is the one after its due slot,
    // however long ago the next slot fell due. The flags are registered.
    // Between moves they compare the pointers of the cycle before, and a
    // move sets them itself, because it knows whether it reached the due
    // slot taken in FIND. A due slot that moves on meanwhile is seen a
    // cycle later.
    reg [13:0] idle_next;
    reg [13:0] linger_next;
    reg [13:0] forced_next;
    reg        forced_active;
    reg        forced_pending;              // a command taken during a sweep
    reg        forced_restarted;            // no forced visit taken since the sweep started
    reg        started;
    reg        reset_cycles;
    reg        idle_behind;
    reg        linger_behind;

    // The idle and linger scans take turns at every word read when both
    // are behind, since a scan that passes free slots is behind again
    // almost at once
    reg  linger_first;
    wire idle_pick = idle_behind && (!linger_behind || !linger_first);

    // SKIP SEQUENCER
    // One scan at a time reads the bitmap word of its next slot. Free slots
    // up to the due slot are passed without a visit, and the first slot in
    // use that is due is offered. A slot taken while its word is being read
    // may be passed once, which costs it one visit of this period only.
    localparam LOOK   = 3'd0;
    localparam WAIT   = 3'd1;
    localparam FIND   = 3'd2;
    localparam DECIDE = 3'd3;
    localparam OFFER  = 3'd4;

    reg [2:0]  state;
    reg [1:0]  scan;                        // scan being advanced

    // REWIND
    // A dropped visit moves its scan back to the slot. The move waits for
    // a state in which no word read is under way, and an offer held
    // meanwhile is withdrawn, since its scan has not moved past it.
    reg        rewind;
    reg [1:0]  rewind_scan;
    reg [13:0] rewind_slot;

    reg [13:0] position;                    // its next slot
    reg [31:0] from_position;               // bits at or after the position
    reg [31:0] word_used;                   // slots in use from the position on
    reg        found_any;
    reg [4:0]  found_index;
    reg [13:0] offer_slot;
    reg        word_done;                   // the due slot is past the word's last slot
    reg        offer_at_due;                // the slot offered is the due slot
    reg [4:0]  due_index;                   // due slot within the word, when it is not done
    reg [13:0] due_after;                   // the slot after the due slot

    always @(posedge clk)
        from_position <= ~((32'd1 << position[4:0]) - 32'd1);

    // Lowest slot in use, isolated by x & -x and then encoded
    wire [31:0] lowest_used = word_used & (~word_used + 32'd1);
    reg  [4:0]  lowest_index;
    integer     bit_index;

    always @(*) begin
        lowest_index = 5'd0;
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
            if (lowest_used[bit_index])
                lowest_index = lowest_index | bit_index[4:0];
    end

    wire [13:0] scan_due = scan == LINGER_SCAN ? linger_due : idle_due;
    wire [13:0] found_slot = {position[13:5], found_index};

    // The scan reads a word only while behind, so the due slot is at or
    // after the position. A due slot that is not in the word from the
    // position on is past it, and a slot found there is due when its
    // index is not above the due slot's. The due slot is taken in FIND, a
    // cycle before it is used, which keeps its compares off the pointers.
    wire        found_due = found_any && (word_done || found_index <= due_index);

    assign visit_valid = state == OFFER && !hold && !rewind;
    assign visit_scan = scan;
    assign visit_slot = offer_slot;

    always @(posedge clk) begin
        if (reset) begin
            state <= LOOK;
            rewind <= 1'b0;
            peek_request <= 1'b0;
            linger_first <= 1'b0;
            started <= 1'b0;
            reset_cycles <= 1'b0;
            forced_active <= 1'b0;
            forced_pending <= 1'b0;
            forced_restarted <= 1'b1;
            forced_next <= 14'd0;
            idle_behind <= 1'b0;
            linger_behind <= 1'b0;
        end else begin
            idle_behind <= started && idle_next != idle_due + 14'd1;
            linger_behind <= started && linger_next != linger_due + 14'd1;

            // Scans start level with the time, so nothing is due at once
            // both due slots are fresh after two cycles
            if (!started && !linger_turn && reset_cycles) begin
                idle_next <= idle_due + 14'd1;
                linger_next <= linger_due + 14'd1;
                idle_behind <= 1'b0;
                linger_behind <= 1'b0;
                started <= 1'b1;
            end
            reset_cycles <= 1'b1;

            // A command during a sweep is kept for one more sweep, and
            // later ones merge into it. A waiting rewind goes first, since
            // it may take the sweep before back to a dropped visit.
            if ((force_export || forced_pending) && !forced_active && !rewind) begin
                forced_active <= 1'b1;
                forced_next <= 14'd0;
                forced_pending <= 1'b0;
                forced_restarted <= 1'b1;
            end else if (force_export) begin
                forced_pending <= 1'b1;
            end

            if (revisit) begin
                rewind <= 1'b1;
                rewind_scan <= revisit_scan;
                rewind_slot <= revisit_slot;
            end

            case (state)
                LOOK: begin
                    if (rewind) begin
                        rewind <= 1'b0;
                        // A sweep that started after the dropped visit was
                        // taken covers its slot from the beginning
                        case (rewind_scan)
                            FORCED_SCAN: begin
                                if (!forced_restarted) begin
                                    forced_next <= rewind_slot;
                                    forced_active <= 1'b1;
                                end
                            end
                            IDLE_SCAN: begin
                                idle_next <= rewind_slot;
                                idle_behind <= 1'b1;
                            end
                            default: begin
                                linger_next <= rewind_slot;
                                linger_behind <= 1'b1;
                            end
                        endcase
                    end else if (forced_active || idle_behind || linger_behind) begin
                        scan <= forced_active ? FORCED_SCAN : idle_pick ? IDLE_SCAN : LINGER_SCAN;
                        position <= forced_active ? forced_next : idle_pick ? idle_next : linger_next;
                        peek_word <= forced_active ? forced_next[13:5] : idle_pick ? idle_next[13:5] : linger_next[13:5];
                        peek_request <= 1'b1;
                        if (!forced_active)
                            linger_first <= idle_pick;
                        state <= WAIT;
                    end
                end

                WAIT: begin
                    if (peek_grant)
                        peek_request <= 1'b0;
                    if (peek_valid && !peek_request) begin
                        word_used <= peek_data & from_position;
                        state <= FIND;
                    end
                end

                FIND: begin
                    found_any <= word_used != 32'd0;
                    found_index <= lowest_index;
                    word_done <= scan == FORCED_SCAN || scan_due[13:5] != position[13:5]
                                 || scan_due[4:0] < position[4:0];
                    due_index <= scan_due[4:0];
                    due_after <= scan_due + 14'd1;
                    state <= DECIDE;
                end

                // The scan moves to the slot offered, past the free slots
                // of its word, or just past its due slot
                DECIDE: begin
                    if (found_due) begin
                        offer_slot <= found_slot;
                        offer_at_due <= !word_done && found_index == due_index;
                        state <= OFFER;
                    end else begin
                        state <= LOOK;
                        case (scan)
                            FORCED_SCAN: begin
                                forced_next <= {position[13:5] + 9'd1, 5'd0};
                                if (position[13:5] == 9'd511)
                                    forced_active <= 1'b0;
                            end
                            IDLE_SCAN: begin
                                idle_next <= word_done ? {position[13:5] + 9'd1, 5'd0} : due_after;
                                idle_behind <= word_done;
                            end
                            default: begin
                                linger_next <= word_done ? {position[13:5] + 9'd1, 5'd0} : due_after;
                                linger_behind <= word_done;
                            end
                        endcase
                    end
                end

                default: begin
                    if (rewind) begin
                        state <= LOOK;
                    end else if (visit_taken) begin
                        state <= LOOK;
                        case (scan)
                            FORCED_SCAN: begin
                                forced_next <= offer_slot + 14'd1;
                                forced_restarted <= 1'b0;
                                if (offer_slot == 14'd16383)
                                    forced_active <= 1'b0;
                            end
                            IDLE_SCAN: begin
                                idle_next <= offer_slot + 14'd1;
                                idle_behind <= !offer_at_due;
                            end
                            default: begin
                                linger_next <= offer_slot + 14'd1;
                                linger_behind <= !offer_at_due;
                            end
                        endcase
                    end
                end
            endcase
        end
    end

`ifndef SYNTHESIS
    // The found slot's test agrees with the full compare of its distance
    // from the position against that of the due slot taken in FIND
    reg  [13:0] due_in_find;
    wire [13:0] found_distance = found_slot - position;
    wire [13:0] due_distance = due_in_find - position;

    always @(posedge clk) begin
        if (state == FIND)
            due_in_find <= scan_due;
        if (!reset && state == DECIDE
                && found_due !== (found_any && (scan == FORCED_SCAN || found_distance <= due_distance))) begin
            $display("%m: due test of slot %0d disagrees with the due slot %0d at %0t", found_slot, due_in_find, $time);
            $fatal(1);
        end
    end

    // A scan that does not count as behind has its next slot just after
    // its due slot, but for the cycle or two the flag takes to see the due
    // slot move
    integer idle_waits;
    integer linger_waits;

    always @(posedge clk) begin
        idle_waits <= reset || !started || idle_behind || idle_next == idle_due + 14'd1 ? 0 : idle_waits + 1;
        linger_waits <= reset || !started || linger_behind || linger_next == linger_due + 14'd1 ? 0 : linger_waits + 1;
        if (idle_waits > 3 || linger_waits > 3) begin
            $display("%m: a scan waits with its next slot %0d behind its due slot %0d at %0t",
                     idle_waits > 3 ? idle_next : linger_next, idle_waits > 3 ? idle_due : linger_due, $time);
            $fatal(1);
        end
    end
`endif

endmodule

`default_nettype wire
