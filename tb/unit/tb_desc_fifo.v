// Descriptor FIFO across two unrelated clocks with random offers, pops, flushes and resets, and short reader resets against a full queue.
`timescale 1ns / 1ps
`default_nettype none

module tb_desc_fifo;

    // CLOCKS
    // Periods come from plusargs in picoseconds and drift slowly, so every
    // phase between the two clocks occurs.
    integer write_period = 8000;
    integer read_period = 10667;
    integer seed = 1;
    integer fault = 0;
    integer offers = 3000;

    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;

    initial begin
        #1;
        forever begin
            #(write_period / 2000.0) wr_clk = 1'b1;
            #(write_period / 2000.0) wr_clk = 1'b0;
        end
    end

    initial begin
        #3.3;
        forever begin
            #(read_period / 2000.0) rd_clk = 1'b1;
            #((read_period + ($random(seed) & 7)) / 2000.0) rd_clk = 1'b0;
        end
    end

    // DUT
    reg          wr_power_on_reset = 1'b1;
    reg          wr_reset = 1'b1;
    reg          wr_valid = 1'b0;
    reg          wr_select = 1'b0;
    reg  [359:0] wr_data = 360'd0;
    reg  [35:0]  wr_word = 36'd0;
    wire         wr_full;
    wire         wr_reader_reset;
    reg          rd_power_on_reset = 1'b1;
    reg          rd_reset = 1'b1;
    wire         head_valid;
    wire [37:0]  head_time;
    reg  [3:0]   rd_word = 4'd0;
    wire [35:0]  rd_data;
    reg          pop = 1'b0;
    reg          flush = 1'b0;
    wire [5:0]   flush_count;
    wire         flush_done;

    desc_fifo dut (
        .wr_clk(wr_clk), .wr_power_on_reset(wr_power_on_reset), .wr_reset(wr_reset),
        .wr_valid(wr_valid), .wr_select(wr_select), .wr_word(wr_word), .wr_full(wr_full),
        .wr_reader_reset(wr_reader_reset),
        .rd_clk(rd_clk), .rd_power_on_reset(rd_power_on_reset), .rd_reset(rd_reset),
        .head_valid(head_valid), .head_time(head_time), .rd_word(rd_word),
        .rd_data(rd_data), .pop(pop), .flush(flush), .flush_count(flush_count),
        .flush_done(flush_done));

    integer errors = 0;

    `include "fail_task.vh"

    // DESCRIPTOR CONTENTS
    // Every word carries the sequence number, so a stale, repeated or torn
    // descriptor shows in any word read.
    function [35:0] word_of;
        input [31:0] sequence_number;
        input [3:0]  word;
        reg   [31:0] mixed;
        begin
            mixed = sequence_number * 32'h9E3779B1 + {28'd0, word} * 32'h85EBCA77;
            word_of = {word, sequence_number[15:0], mixed[15:0]};
        end
    endfunction

    function [359:0] descriptor_of;
        input [31:0] sequence_number;
        integer w;
        begin
            for (w = 0; w < 10; w = w + 1)
                descriptor_of[36 * w +: 36] = word_of(sequence_number, w[3:0]);
        end
    endfunction

    // Published descriptors in order, as the writer side knows them.
    reg [31:0] published [0:65535];
    integer    published_count = 0;
    integer    offered = 0;
    integer    refused = 0;
    integer    aborted = 0;

    // WORD STREAM
    // Word k follows in the (k+1)th cycle after the offer, as from the port.
    integer stream_word = 10;

    always @(posedge wr_clk) begin
        if (wr_valid)
            stream_word <= 0;
        else if (stream_word < 10)
            stream_word <= stream_word + 1;
    end

    always @(*) begin
        if (stream_word < 10)
            wr_word = wr_data[36 * stream_word +: 36];
        else
            wr_word = 36'bx;
    end

    // WRITER
    // Offers follow the port's rule of one per 12 or more cycles, and the
    // writer reset comes only between copies except once, mid-copy.
    integer    next_sequence = 0;
    reg        writer_done = 1'b0;
    integer    i;
    integer    spacing;

    // Two power-on releases come first, with the reader held in reset. Both
    // writer resets fall together, as from the port's reset synchronizers,
    // and the offer comes in the first cycle after the release, then in the
    // second, when the reader reset flops have taken their first clock.
    integer    release_delay;
    reg        writer_started = 1'b0;

    initial begin
        for (release_delay = 0; release_delay < 2; release_delay = release_delay + 1) begin
            repeat (3) @(posedge wr_clk);
            #1 wr_power_on_reset = 1'b0;
            wr_reset = 1'b0;
            repeat (release_delay) @(posedge wr_clk);
            #1;

            wr_valid = 1'b1;
            wr_select = 1'b1;
            wr_data = descriptor_of(next_sequence);
            offered = offered + 1;
            if (!wr_full)
                fail("offer accepted after power-on with the reader in reset");
            refused = refused + 1;
            next_sequence = next_sequence + 1;
            @(posedge wr_clk);
            #1 wr_valid = 1'b0;
            repeat (11) @(posedge wr_clk);
            #1 wr_data = {360{1'bx}};
            wr_power_on_reset = 1'b1;
            wr_reset = 1'b1;
        end

        repeat (3) @(posedge wr_clk);
        #1 wr_power_on_reset = 1'b0;
        repeat (2) @(posedge wr_clk);
        #1 wr_reset = 1'b0;
        writer_started = 1'b1;

        for (i = 0; i < offers; i = i + 1) begin
            spacing = 12 + ($random(seed) & 31);
            if (i % 700 < 200)
                spacing = 12;                  // bursts fill the FIFO
            repeat (spacing) @(posedge wr_clk);
            #1;
            if (i == offers / 2)
                while (wr_full) begin
                    @(posedge wr_clk);
                    #1;
                end
            wr_valid = 1'b1;
            wr_select = ($random(seed) & 7) != 0 || i == offers / 2;
            wr_data = descriptor_of(next_sequence);
            offered = offered + 1;
            if (wr_select && !wr_full) begin
                published[published_count] = next_sequence;
                published_count = published_count + 1;
            end else if (wr_select) begin
                refused = refused + 1;
            end
            next_sequence = next_sequence + 1;
            @(posedge wr_clk);
            #1 wr_valid = 1'b0;

            if (i == offers / 2) begin
                // a copy cut short by a writer reset is never published
                if (wr_select && published_count > 0 &&
                    published[published_count - 1] == next_sequence - 1) begin
                    repeat (4) @(posedge wr_clk);
                    #1 wr_reset = 1'b1;
                    published_count = published_count - 1;
                    aborted = aborted + 1;
                    repeat (3) @(posedge wr_clk);
                    #1 wr_reset = 1'b0;
                end
            end else begin
                repeat (11) @(posedge wr_clk);
                #1 wr_data = {360{1'bx}};
                if (($random(seed) & 255) == 0) begin
                    #1 wr_reset = 1'b1;
                    repeat (3) @(posedge wr_clk);
                    #1 wr_reset = 1'b0;
                end
            end
            wr_data = {360{1'bx}};
        end
        writer_done = 1'b1;
    end

    // READER
    // The reader takes descriptors in published order. A flush or reader
    // reset skips exactly the count it reports.
    integer    expected_index = 0;           // into published
    integer    popped = 0;
    integer    discarded = 0;
    integer    flushes = 0;
    integer    reader_resets = 0;
    integer    word;
    integer    wait_cycles;
    reg [31:0] head_sequence;
    reg [35:0] word_one;
    reg        draining = 1'b0;
    real       drain_end = 1.0e18;
    integer    reset_at = 300;
    integer    trial_queue;
    integer    trial_hold;
    integer    trial_lateness;

    always @(posedge rd_clk) begin
        if (flush_done) begin
            discarded = discarded + flush_count;
            expected_index = expected_index + flush_count;
        end
    end

    task read_head;
        begin
            head_sequence = published[expected_index];
            if (expected_index >= published_count)
                fail("head with nothing published");
            word_one = word_of(head_sequence, 4'd1);
            if (head_time !== {word_one[33:32], word_of(head_sequence, 4'd6)})
                fail("head time");
            // One word a cycle, each returned two cycles after its rd_word
            for (word = 0; word <= 10; word = word + 1) begin
                #1 rd_word = word == 10 ? 4'd0 : word;
                @(posedge rd_clk);
                #1;
                if (!head_valid)
                    word = 11;
                else if (word > 0 && rd_data !== word_of(head_sequence, word - 1)) begin
                    fail("word mismatch");
                    if (errors < 4)
                        $display("  sequence %0d word %0d got %h expected %h",
                            head_sequence, word - 1, rd_data, word_of(head_sequence, word - 1));
                end
            end
        end
    endtask

    // RELEASE FLUSH TRIALS
    // The engines' copy of the port enable falls with the reader reset and
    // rises three cycles after the release, and flush follows it. One
    // descriptor is offered just before the reset, so that it publishes
    // after the flush it starts has taken its target. With a reset as short
    // as a commanded eng_clk reset and a long queue, that flush still runs
    // at the release. Every descriptor published before the release must
    // then be counted as flushed and none may reach the head.
    reg        watching = 1'b0;          // from a trial's release to its end
    reg        head_after_release = 1'b0;
    integer    trials = 0;
    integer    late_trials = 0;          // a publish while the reset was held
    reg        late_publish = 1'b0;

    always @(posedge wr_clk) begin
        if (dut.publish && rd_reset)
            late_publish <= 1'b1;
        if (dut.publish && watching)
            fail("release trial published after its release");
    end

    always @(posedge rd_clk)
        if (watching && head_valid)
            head_after_release <= 1'b1;

    task offer_one;
        begin
            @(posedge wr_clk);
            #1 wr_valid = 1'b1;
            wr_select = 1'b1;
            wr_data = descriptor_of(next_sequence);
            offered = offered + 1;
            if (wr_full) begin
                fail("offer refused in a release trial");
                refused = refused + 1;
            end else begin
                published[published_count] = next_sequence;
                published_count = published_count + 1;
            end
            next_sequence = next_sequence + 1;
            @(posedge wr_clk);
            #1 wr_valid = 1'b0;
            repeat (11) @(posedge wr_clk);
            #1 wr_data = {360{1'bx}};
        end
    endtask

    task release_trial;
        input integer queued;
        input integer hold;
        input integer lateness;            // wr_clk cycles from the offer to the reset
        integer d;
        integer start_index;
        integer start_count;
        integer flushed_in_trial;
        integer left;
        integer wait_cycles;
        begin
            start_index = expected_index;
            start_count = published_count;
            late_publish = 1'b0;
            head_after_release = 1'b0;
            for (d = 0; d < queued; d = d + 1)
                offer_one;
            repeat (20) @(posedge rd_clk);

            fork
                offer_one;
                begin
                    @(posedge wr_clk);
                    repeat (lateness) @(posedge wr_clk);
                    @(posedge rd_clk);
                    #1 rd_reset = 1'b1;
                    flush = 1'b1;
                    reader_resets = reader_resets + 1;
                    repeat (hold) @(posedge rd_clk);
                    #1 rd_reset = 1'b0;
                    watching = 1'b1;
                    repeat (3) @(posedge rd_clk);
                    #1 flush = 1'b0;
                end
            join
            repeat (150) @(posedge rd_clk);
            #1 watching = 1'b0;
            trials = trials + 1;
            if (late_publish && queued >= 12 && hold < 10)
                late_trials = late_trials + 1;

            flushed_in_trial = expected_index - start_index;

            // What reached the head is taken off, so the next trial starts empty
            left = 0;
            while (head_valid && left < 50) begin
                pop = 1'b1;
                expected_index = expected_index + 1;
                popped = popped + 1;
                left = left + 1;
                @(posedge rd_clk);
                #1 pop = 1'b0;
                repeat (8) @(posedge rd_clk);
                #1;
            end

            if (head_after_release)
                fail("descriptor published before a reader reset reached the head after its release");
            if (flushed_in_trial != published_count - start_count)
                fail("release flushes missed descriptors published before the release");
            if (head_after_release || flushed_in_trial != published_count - start_count)
                $display("  %0d queued, reset held %0d cycles, offer %0d cycles ahead: %0d of %0d counted as flushed, %0d served",
                    queued, hold, lateness, flushed_in_trial, published_count - start_count, left);

            // A descriptor published after the release is served as usual
            offer_one;
            wait_cycles = 0;
            while (!head_valid && wait_cycles < 40) begin
                @(posedge rd_clk);
                #1 wait_cycles = wait_cycles + 1;
            end
            if (!head_valid) begin
                fail("descriptor published after a release not served");
            end else begin
                read_head;
                #1 pop = 1'b1;
                expected_index = expected_index + 1;
                popped = popped + 1;
                @(posedge rd_clk);
                #1 pop = 1'b0;
            end
            repeat (10) @(posedge rd_clk);
        end
    endtask

    initial begin
        wait (writer_started);
        repeat (3) @(posedge rd_clk);
        #1 rd_power_on_reset = 1'b0;
        repeat (2) @(posedge rd_clk);
        #1 rd_reset = 1'b0;

        // After the last offer the reader goes on for a fixed time, long
        // enough to empty a full FIFO, and then the books must balance.
        while (!writer_done || $realtime < drain_end) begin
            @(posedge rd_clk);
            #1;
            if (writer_done && !draining) begin
                draining = 1'b1;
                drain_end = $realtime + 20000.0;
            end else if (head_valid && ($random(seed) & 3) != 0) begin
                read_head;
                #1;
                if (head_valid) begin
                    if (($random(seed) & 63) == 0) begin
                        // flush with the head still in place, sometimes held
                        flush = 1'b1;
                        pop = ($random(seed) & 1);
                        if (pop) begin
                            expected_index = expected_index + 1;
                            popped = popped + 1;
                        end
                        flushes = flushes + 1;
                        @(posedge rd_clk);
                        #1 pop = 1'b0;
                        repeat ($random(seed) & 3) @(posedge rd_clk);
                        #1 flush = 1'b0;
                    end else begin
                        pop = 1'b1;
                        expected_index = expected_index + 1;
                        popped = popped + 1;
                        @(posedge rd_clk);
                        #1 pop = 1'b0;
                    end
                end
            end else if (($random(seed) & 255) == 0 && !draining) begin
                // engine busy elsewhere, the FIFO fills
                repeat (4000) @(posedge rd_clk);
            end else if (($random(seed) & 1023) == 0 || popped == reset_at) begin
                reset_at = reset_at + 400;
                #1 rd_reset = 1'b1;
                reader_resets = reader_resets + 1;
                repeat (2 + ($random(seed) & 7)) @(posedge rd_clk);
                #1 rd_reset = 1'b0;
            end else if (!head_valid) begin
                wait_cycles = $random(seed) & 15;
                repeat (wait_cycles) @(posedge rd_clk);
            end
        end

        repeat (50) @(posedge rd_clk);
        if (head_valid)
            fail("descriptor left after the drain");
        if (expected_index != published_count) begin
            fail("accounting");
            $display("  published %0d taken %0d", published_count, expected_index);
        end
        if (popped + discarded != published_count)
            fail("popped plus discarded differs from published");
        if (refused == 0 || discarded == 0 || reader_resets == 0)
            fail("a case was not reached");

        // Queues from empty to nearly full, resets of 6 and 7 cycles as
        // commanded and one of 100, and the last offer 6 to 12 cycles
        // ahead of the reset, so its publish meets the flush in every phase
        for (trial_hold = 6; trial_hold <= 100; trial_hold = trial_hold == 7 ? 100 : trial_hold + 1)
            for (trial_queue = 0; trial_queue <= 45;
                    trial_queue = trial_queue + (trial_queue < 12 ? 6 : trial_queue < 30 ? 18 : 15))
                for (trial_lateness = 6; trial_lateness <= 12; trial_lateness = trial_lateness + 2)
                    release_trial(trial_queue, trial_hold, trial_lateness);
        if (late_trials == 0) begin
            fail("no short reset met a long queue and a late publish");
            $display("  no trial of a short reset and a long queue published while the reset was held");
        end
        if (expected_index != published_count || popped + discarded != published_count)
            fail("accounting after the release trials");

        $display("offered %0d published %0d refused %0d aborted %0d popped %0d discarded %0d flushes %0d reader resets %0d release trials %0d",
            offered, published_count, refused, aborted, popped, discarded, flushes, reader_resets, trials);
        if (errors == 0) begin
            $display("PASS tb_desc_fifo");
            $finish;
        end
        $fatal(1, "FAIL tb_desc_fifo: %0d errors", errors);
    end

    // TIMEOUT
    initial begin
        #(20000000.0);
        $display("offered %0d published %0d refused %0d popped %0d discarded %0d taken %0d",
            offered, published_count, refused, popped, discarded, expected_index);
        $fatal(1, "FAIL tb_desc_fifo: timeout");
    end

    // READER RESET SEEN AS FULL
    // A reader reset that starts in mid-traffic is seen after the
    // synchronizer. One held since the writer's power-on reset is seen from
    // the first write cycle on.
    integer reset_age = 0;
    integer release_age = 0;
    reg     reset_since_power_on = 1'b1;

    always @(posedge wr_clk) begin
        reset_age <= rd_reset ? reset_age + 1 : 0;
        release_age <= rd_reset ? 0 : release_age + 1;
        if (reset_age > 4 && wr_reader_reset !== 1'b1 && !wr_power_on_reset)
            fail("reader reset not reported");
        if (release_age > 4 && wr_reader_reset !== 1'b0 && !wr_power_on_reset)
            fail("reader reset reported after its release");
        if (!rd_reset)
            reset_since_power_on <= 1'b0;
        else if (wr_power_on_reset)
            reset_since_power_on <= 1'b1;
        if (reset_age > 4 && !wr_full && !wr_power_on_reset)
            fail("not full while the reader is in reset");
        if (reset_since_power_on && !wr_full && !wr_power_on_reset)
            fail("not full after power-on with the reader in reset");
    end

    // FAULTS
    initial begin
        if (!$value$plusargs("fault=%d", fault))
            fault = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if ($value$plusargs("write_period=%d", write_period))
            ;
        if ($value$plusargs("read_period=%d", read_period))
            ;
        if (fault == 1)
            force dut.flush_count = 6'd0;
        if (fault == 2)
            force dut.wr_full = 1'b0;
        if (fault == 5)
            force dut.wr_reader_reset = 1'b0;
        if (fault == 4) begin
            wait (next_sequence == offers - 2);
            force dut.publish = 1'b0;
        end
        if (fault == 3) begin
            wait (popped == 100);
            @(posedge rd_clk);
            force dut.read_step = 1'b1;
            @(posedge rd_clk);
            release dut.read_step;
        end
    end

endmodule

`default_nettype wire
