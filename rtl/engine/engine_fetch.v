// Chooses a FIFO head each frame and fetches its descriptor words.

`default_nettype none

module engine_fetch (
    input  wire         clk,
    input  wire         reset,
    input  wire [3:0]   phase,
    input  wire         boundary,
    input  wire         stopping,
    input  wire         engine_ready,

    // DESCRIPTOR FIFOS
    input  wire [7:0]   fifo_head_valid,
    input  wire [303:0] fifo_head_time,
    output wire [31:0]  fifo_rd_word,
    input  wire [287:0] fifo_rd_data,
    output reg  [7:0]   fifo_pop,
    output wire [7:0]   fifo_flush,
    input  wire [7:0]   port_enabled,

    // FETCHED DESCRIPTOR
    output reg  [2:0]   fetch_fifo,
    output wire [323:0] fetched_words,      // word k at [36k+35:36k]
    output wire         fetch_has_key,
    output wire         fetch_complete,
    output wire [12:0]  fetch_bucket,
    output wire [8:0]   fetch_fingerprint,
    output reg          fetch_lookup_sent,
    output reg          fetch_lookup_done,
    output reg          fetch_found,
    output reg  [13:0]  fetch_found_slot,
    output reg          fetch_fresh,
    output reg          fetch_arriving,
    output wire [35:0]  fetch_arriving_data,
    output reg          fetch_late,

    // INDEX
    input  wire         index_done,
    input  wire [1:0]   index_command,
    input  wire [13:0]  index_slot,
    input  wire         index_found,
    input  wire [13:0]  index_found_slot,
    input  wire         lookup_for_issue,
    input  wire         fire_fetch_lookup,
    output wire [55:0]  index_skip_slots,
    output wire [3:0]   index_skip_valid,

    // ISSUE STAGE AND TAG CHECK
    input  wire [2:0]   issue_fifo,
    input  wire         packet_enters,
    input  wire         reject,
    input  wire         accept,
    input  wire [2:0]   compute_fifo,
    input  wire [13:0]  compute_slot,
    output reg          reject_untracked    // from cycle 8 to cycle 7 of the write frame
);

    // FIFO SELECT AND FETCH
    // A FIFO whose head is in flight is not chosen again until the head is
    // popped (its TAG matched) or rejected (its TAG did not match).
    reg  [7:0] in_flight;
    reg  [7:0] in_flight_done;          // popped or rejected, free after the frame
    wire       select_done;
    wire       select_found;
    wire [2:0] select_choice;
    wire       select_too_young;
    reg        choice_valid;
    reg  [2:0] choice;

    // The scan starts in cycle 9 and applies the allowed mask from cycle 0,
    // after the FIFO chosen last has been marked in flight.
    fifo_select select (
        .clk(clk),
        .reset(reset),
        .start(phase == 4'd9),
        .head_valid(fifo_head_valid),
        .head_time(fifo_head_time),
        .allowed(port_enabled & ~in_flight),
        .waiting(in_flight),
        .done(select_done),
        .found(select_found),
        .choice(select_choice),
        .too_young(select_too_young)
    );

    always @(posedge clk) begin
        if (reset)
            choice_valid <= 1'b0;
        else if (select_done) begin
            choice_valid <= select_found;
            choice <= select_choice;
        end else if (boundary)
            choice_valid <= 1'b0;
    end

    assign fifo_flush = ~port_enabled & ~in_flight;

    // Words are read in the order W8, W0 .. W7, so the lookup starts early
    reg        fetch_valid;
    reg        fetch_reading;
    reg [3:0]  fetch_step;
    reg [35:0] fetch_words [0:8];

    wire [3:0] fetch_order = fetch_step == 4'd0 ? 4'd8 : fetch_step - 4'd1;

    // The word select drives sixteen FIFOs across the die, so it leaves a
    // register that is loaded with the order of the next step
    reg  [3:0] word_select;

    assign fifo_rd_word = {8{word_select}};

    // A word returns two cycles after its rd_word, so the last two words
    // of a fetch arrive at and after the boundary at which the descriptor
    // may enter the issue stage, and the next fetch may already have
    // changed fetch_fifo.
    reg        fetch_asked;
    reg [3:0]  fetch_asked_word;
    reg [2:0]  fetch_asked_fifo;
    reg [3:0]  fetch_arriving_word;
    reg [2:0]  fetch_arriving_fifo;

    assign fetch_arriving_data = fifo_rd_data[36 * fetch_arriving_fifo +: 36];

    always @(posedge clk) begin
        fetch_asked <= fetch_reading;
        fetch_asked_word <= fetch_order;
        fetch_asked_fifo <= fetch_fifo;
        fetch_arriving <= fetch_asked;
        fetch_arriving_word <= fetch_asked_word;
        fetch_arriving_fifo <= fetch_asked_fifo;
        if (fetch_arriving)
            fetch_words[fetch_arriving_word] <= fetch_arriving_data;
    end

    assign fetch_bucket = fetch_words[8][12:0];
    assign fetch_fingerprint = fetch_words[8][21:13];
    assign fetch_has_key = fetch_valid && (!fetch_reading || fetch_step >= 4'd3);
    assign fetch_complete = fetch_valid && !fetch_reading;

    genvar word_number;

    generate
        for (word_number = 0; word_number < 9; word_number = word_number + 1) begin : fetched
            assign fetched_words[36 * word_number +: 36] = fetch_words[word_number];
        end
    endgenerate

    // MARKS
    // Marks: slots whose TAG did not match the head of each FIFO, one small
    // RAM per mark position
    reg [13:0] mark_first [0:7];
    reg [13:0] mark_second [0:7];
    reg [13:0] mark_third [0:7];
    reg [13:0] mark_fourth [0:7];
    reg [3:0]  mark_valid [0:7];

    wire [2:0] lookup_fifo = lookup_for_issue ? issue_fifo : fetch_fifo;

    assign index_skip_slots = {mark_fourth[lookup_fifo], mark_third[lookup_fifo],
                               mark_second[lookup_fifo], mark_first[lookup_fifo]};
    assign index_skip_valid = mark_valid[lookup_fifo];

    // A delete clears only the marks that hold its slot. Each mark has a
    // flip-flop copy for this compare, so the RAMs keep their one read port.
    // The compare is registered a cycle ahead of the delete's result, which
    // is exact because index_slot holds from the command until done.
    reg  [13:0] mark_copy [0:31];       // mark k of FIFO f at 4f + k
    reg  [31:0] mark_deleted;
    reg         reject_deleted;

    // The free mark and the full test are registered from the marks as the
    // edge leaves them, a delete of this cycle included, so in cycle 7 they
    // are exact and the rejection only adds a gate behind its register.
    wire       delete_done = index_done && index_command == 2'd2;
    wire [3:0] valid_marks = delete_done ? mark_valid[compute_fifo] & ~mark_deleted[4 * compute_fifo +: 4]
                                         : mark_valid[compute_fifo];
    reg  [1:0] mark_free;
    reg        marks_full;

    always @(posedge clk) begin
        mark_free <= !valid_marks[0] ? 2'd0 : !valid_marks[1] ? 2'd1 : !valid_marks[2] ? 2'd2 : 2'd3;
        marks_full <= &valid_marks;
    end

    // A rejection that finds every mark valid pops its head as untracked
    wire head_pops = accept || (reject && marks_full);
    wire head_marks = reject && !marks_full;

    wire reject_matches = compute_slot == index_slot;

    integer mark_index;

    always @(posedge clk) begin
        reject_deleted <= reject_matches;
        for (mark_index = 0; mark_index < 32; mark_index = mark_index + 1)
            if (head_marks && compute_fifo == mark_index[4:2] && mark_free == mark_index[1:0]) begin
                mark_copy[mark_index] <= compute_slot;
                mark_deleted[mark_index] <= reject_matches;
            end else
                mark_deleted[mark_index] <= mark_copy[mark_index] == index_slot;
    end

    // Marks that survive a delete
    reg [31:0] marks_kept;
    integer    fifo_index;

    always @(*)
        for (fifo_index = 0; fifo_index < 8; fifo_index = fifo_index + 1) begin
            marks_kept[4 * fifo_index +: 4] = mark_valid[fifo_index] & ~mark_deleted[4 * fifo_index +: 4];
            if (head_pops && compute_fifo == fifo_index[2:0])
                marks_kept[4 * fifo_index +: 4] = 4'd0;
            else if (head_marks && compute_fifo == fifo_index[2:0])
                marks_kept[{fifo_index[2:0], mark_free}] = !reject_deleted;
        end

    // FETCH, POP AND IN FLIGHT
    integer word_index;

    always @(posedge clk) begin
        fifo_pop <= 8'd0;

        fetch_late <= 1'b0;
        word_select <= 4'd0;
        if (fetch_reading) begin
            fetch_step <= fetch_step + 4'd1;
            word_select <= fetch_step == 4'd8 ? 4'd0 : fetch_step;
            if (fetch_step == 4'd8)
                fetch_reading <= 1'b0;
        end

        // Lookup results
        if (index_done) begin
            if (index_command == 2'd0) begin
                if (!lookup_for_issue) begin
                    fetch_lookup_done <= 1'b1;
                    fetch_found <= index_found;
                    fetch_found_slot <= index_found_slot;
                    fetch_fresh <= 1'b1;
                end
            end else
                fetch_fresh <= 1'b0;
        end

        if (fire_fetch_lookup)
            fetch_lookup_sent <= 1'b1;

        // TAG CHECK AND POP, CYCLE 7
        // A packet passes (and pops its head) or is rejected (and marks the
        // slot for its FIFO), decided in cycle 6 and done in cycle 7. A
        // rejection with all four marks valid pops the head as untracked.
        if (head_marks) begin
            in_flight_done[compute_fifo] <= 1'b1;
            case (mark_free)
                2'd0: mark_first[compute_fifo] <= compute_slot;
                2'd1: mark_second[compute_fifo] <= compute_slot;
                2'd2: mark_third[compute_fifo] <= compute_slot;
                default: mark_fourth[compute_fifo] <= compute_slot;
            endcase
            mark_valid[compute_fifo][mark_free] <= 1'b1;
        end
        if (head_pops) begin
            fifo_pop[compute_fifo] <= 1'b1;
            in_flight_done[compute_fifo] <= 1'b1;
            mark_valid[compute_fifo] <= 4'd0;
        end
        if (phase == 4'd7)
            reject_untracked <= reject && marks_full;

        // FRAME BOUNDARY
        if (boundary) begin
            in_flight <= in_flight & ~in_flight_done;
            in_flight_done <= 8'd0;

            // The descriptor moves to the issue stage
            if (packet_enters) begin
                fetch_late <= fetch_asked;
                fetch_valid <= 1'b0;
            end

            // Next fetch
            if (!stopping && engine_ready && choice_valid && !select_too_young && (!fetch_valid || packet_enters)) begin
                fetch_valid <= 1'b1;
                fetch_reading <= 1'b1;
                fetch_step <= 4'd0;
                word_select <= 4'd8;
                fetch_fifo <= choice;
                fetch_lookup_sent <= 1'b0;
                fetch_lookup_done <= 1'b0;
                fetch_fresh <= 1'b0;
                in_flight[choice] <= 1'b1;
                in_flight_done[choice] <= 1'b0;
            end
        end

        // A slot gets another flow only through a delete and a new insert,
        // so the marks of the deleted slot go and the others stay. A reject
        // or pop in the same cycle is applied first.
        if (index_done && index_command == 2'd2)
            for (word_index = 0; word_index < 8; word_index = word_index + 1)
                mark_valid[word_index] <= marks_kept[4 * word_index +: 4];

        if (reset) begin
            in_flight <= 8'd0;
            in_flight_done <= 8'd0;
            fetch_valid <= 1'b0;
            fetch_reading <= 1'b0;
            word_select <= 4'd0;
            fetch_late <= 1'b0;
            fetch_lookup_sent <= 1'b0;
            fetch_lookup_done <= 1'b0;
            fetch_fresh <= 1'b0;
            reject_untracked <= 1'b0;
            for (word_index = 0; word_index < 8; word_index = word_index + 1)
                mark_valid[word_index] <= 4'd0;
        end
    end

`ifndef SYNTHESIS
    // Mark checks
    // A mark outlives every delete but its own slot's, so a rejection must
    // never mark a slot that was deleted and has not been inserted again.
    reg        deleted_last;
    reg [13:0] deleted_slot;
    reg        slot_gone [0:16383];
    reg        reset_last;
    integer    check_index;

    initial begin
        reset_last = 1'b0;
        for (check_index = 0; check_index < 16384; check_index = check_index + 1)
            slot_gone[check_index] = 1'b0;
    end

    always @(posedge clk) begin
        reset_last <= reset;
        if (reset && !reset_last)
            for (check_index = 0; check_index < 16384; check_index = check_index + 1)
                slot_gone[check_index] <= 1'b0;
        else if (index_done && index_command == 2'd2)
            slot_gone[index_slot] <= 1'b1;
        else if (index_done && index_command == 2'd1)
            slot_gone[index_slot] <= 1'b0;
        if (!reset && reject && slot_gone[compute_slot] === 1'b1) begin
            $display("%m: a rejection marks slot %0d after its delete at %0t", compute_slot, $time);
            $fatal(1);
        end

        // A rejection marks the first free mark and never overwrites one,
        // and pops only when all four are valid
        if (!reset && reject && (marks_full !== &mark_valid[compute_fifo]
                || (!marks_full && ({1'b0, mark_valid[compute_fifo]} & ((5'd2 << mark_free) - 5'd1))
                                   !== (5'd1 << mark_free) - 5'd1))) begin
            $display("%m: rejection with marks %b took mark %0d, full %b at %0t", mark_valid[compute_fifo],
                     mark_free, marks_full, $time);
            $fatal(1);
        end

        deleted_last <= !reset && index_done && index_command == 2'd2;
        deleted_slot <= index_slot;
        if (!reset && index_done && index_command == 2'd2) begin
            for (check_index = 0; check_index < 32; check_index = check_index + 1)
                if (mark_valid[check_index / 4][check_index % 4]
                        && mark_deleted[check_index] !== (mark_copy[check_index] == index_slot)) begin
                    $display("%m: stale compare of mark %0d at %0t", check_index, $time);
                    $fatal(1);
                end
            if (reject && reject_deleted !== reject_matches) begin
                $display("%m: stale compare of the rejected slot at %0t", $time);
                $fatal(1);
            end
        end
        if (deleted_last)
            for (check_index = 0; check_index < 32; check_index = check_index + 1)
                if (mark_valid[check_index / 4][check_index % 4] && mark_copy[check_index] == deleted_slot) begin
                    $display("%m: mark %0d holds the deleted slot %0d at %0t", check_index, deleted_slot, $time);
                    $fatal(1);
                end
        for (check_index = 0; check_index < 8; check_index = check_index + 1)
            if ((mark_valid[check_index][0] && mark_copy[4 * check_index] !== mark_first[check_index])
                    || (mark_valid[check_index][1] && mark_copy[4 * check_index + 1] !== mark_second[check_index])
                    || (mark_valid[check_index][2] && mark_copy[4 * check_index + 2] !== mark_third[check_index])
                    || (mark_valid[check_index][3] && mark_copy[4 * check_index + 3] !== mark_fourth[check_index])) begin
                $display("%m: mark copy of FIFO %0d differs from its RAM at %0t", check_index, $time);
                $fatal(1);
            end
    end

    always @(posedge clk) begin
        if (!reset && word_select !== (fetch_reading ? fetch_order : 4'd0)) begin
            $display("%m: word select %0d at step %0d at %0t", word_select, fetch_step, $time);
            $fatal(1);
        end
    end
`endif

endmodule

`default_nettype wire
