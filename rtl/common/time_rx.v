// Time base sampled into a receive clock and turned back into binary.
`default_nettype none

module time_rx (
    input  wire        clk,
    input  wire [38:0] time_gray,          // {valid, epoch, gray(count)} from sys_clk
    output reg  [37:0] time_now,           // {epoch, count}
    output reg         time_valid
);

    // SYNCHRONIZER
    // One bit of the Gray count moves per sys_clk cycle, so each sample is
    // one of two adjacent counts as long as every bit arrives within one
    // sys_clk period of the others.
    (* keep *) reg [38:0] time_meta;
    reg [38:0] time_sync;

    always @(posedge clk) begin
        time_meta <= time_gray;
        time_sync <= time_meta;
    end

    // GRAY TO BINARY
    // Two stages: six groups of six bits resolve locally, then each group
    // takes the parity of the groups above it.
    reg [35:0] local_binary;
    reg [5:0]  local_parity;
    reg [35:0] partial;
    reg [5:0]  parity;
    reg [2:0]  upper;                      // {valid, epoch}
    integer group;
    integer i;

    always @(*) begin
        for (group = 0; group < 6; group = group + 1) begin
            local_binary[6 * group + 5] = time_sync[6 * group + 5];
            for (i = 4; i >= 0; i = i - 1)
                local_binary[6 * group + i] = local_binary[6 * group + i + 1] ^ time_sync[6 * group + i];
            local_parity[group] = local_binary[6 * group];
        end
    end

    always @(posedge clk) begin
        partial <= local_binary;
        parity <= local_parity;
        upper <= time_sync[38:36];
    end

    reg [35:0] binary;
    reg        above;

    always @(*) begin
        above = 1'b0;
        for (group = 5; group >= 0; group = group - 1) begin
            for (i = 0; i < 6; i = i + 1)
                binary[6 * group + i] = partial[6 * group + i] ^ above;
            above = above ^ parity[group];
        end
    end

    always @(posedge clk) begin
        time_now <= {upper[1:0], binary};
        time_valid <= upper[2];
    end

endmodule

`default_nettype wire
