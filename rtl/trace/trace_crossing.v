// Four-record queue of sys_clk trace events read in eng_clk.
`default_nettype none

module trace_crossing (
    // SYS SIDE
    input  wire        sys_clk,
    input  wire        sys_power_on_reset,
    input  wire        event_valid,
    input  wire [25:0] event_record,      // {type, detail}

    // ENG SIDE
    input  wire        clk,
    input  wire        power_on_reset,
    output wire        head_valid,
    output wire [25:0] head_record,
    input  wire        pop,
    output reg  [3:0]  lost                 // records lost on the sys side, this cycle
);

    // Pointers count modulo 8 for four entries. Both sides take only the
    // power-on reset, so a reset of either domain alone never replays or
    // loses an entry.
    reg [25:0] entries [0:3];
    reg  [2:0] read_gray;                   // eng side, sent back for the full test

    // SYS WRITE SIDE
    reg  [2:0] write_pointer;
    reg  [2:0] write_gray;
    reg  [3:0] lost_count;
    reg  [3:0] lost_gray;
    (* keep *) reg [2:0] read_gray_meta;
    reg  [2:0] read_gray_sync;

    wire [2:0] read_synced = {read_gray_sync[2],
                              read_gray_sync[2] ^ read_gray_sync[1],
                              read_gray_sync[2] ^ read_gray_sync[1] ^ read_gray_sync[0]};
    wire       full = (write_pointer - read_synced) == 3'd4;
    wire [2:0] write_next = write_pointer + 3'd1;
    wire [3:0] lost_next = lost_count + 4'd1;

    always @(posedge sys_clk) begin
        if (event_valid && !full)
            entries[write_pointer[1:0]] <= event_record;
    end

    always @(posedge sys_clk or posedge sys_power_on_reset) begin
        if (sys_power_on_reset) begin
            write_pointer <= 3'd0;
            write_gray <= 3'd0;
            lost_count <= 4'd0;
            lost_gray <= 4'd0;
            read_gray_meta <= 3'd0;
            read_gray_sync <= 3'd0;
        end else begin
            read_gray_meta <= read_gray;
            read_gray_sync <= read_gray_meta;

            if (event_valid && !full) begin
                write_pointer <= write_next;
                write_gray <= write_next ^ (write_next >> 1);
            end

            if (event_valid && full) begin
                lost_count <= lost_next;
                lost_gray <= lost_next ^ (lost_next >> 1);
            end
        end
    end

    // ENG READ SIDE
    // The sys loss count moves by one per sys_clk cycle at most, so between
    // two eng_clk samples it moves by two, and four bits never wrap unseen.
    reg  [2:0] read_pointer;
    (* keep *) reg [2:0] write_gray_meta;
    reg  [2:0] write_gray_sync;
    (* keep *) reg [3:0] lost_gray_meta;
    reg  [3:0] lost_gray_sync;
    reg  [3:0] lost_seen;

    wire [2:0] write_synced = {write_gray_sync[2],
                               write_gray_sync[2] ^ write_gray_sync[1],
                               write_gray_sync[2] ^ write_gray_sync[1] ^ write_gray_sync[0]};
    wire [3:0] lost_synced = {lost_gray_sync[3],
                              lost_gray_sync[3] ^ lost_gray_sync[2],
                              lost_gray_sync[3] ^ lost_gray_sync[2] ^ lost_gray_sync[1],
                              lost_gray_sync[3] ^ lost_gray_sync[2] ^ lost_gray_sync[1] ^ lost_gray_sync[0]};
    wire [2:0] read_next = read_pointer + 3'd1;

    assign head_valid = read_pointer != write_synced;
    assign head_record = entries[read_pointer[1:0]];

    always @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset) begin
            read_pointer <= 3'd0;
            read_gray <= 3'd0;
            write_gray_meta <= 3'd0;
            write_gray_sync <= 3'd0;
            lost_gray_meta <= 4'd0;
            lost_gray_sync <= 4'd0;
            lost_seen <= 4'd0;
            lost <= 4'd0;
        end else begin
            write_gray_meta <= write_gray;
            write_gray_sync <= write_gray_meta;
            lost_gray_meta <= lost_gray;
            lost_gray_sync <= lost_gray_meta;

            lost_seen <= lost_synced;
            lost <= lost_synced - lost_seen;

            if (pop && head_valid) begin
                read_pointer <= read_next;
                read_gray <= read_next ^ (read_next >> 1);
            end
        end
    end

endmodule

`default_nettype wire
