// Symmetric flow hash of the canonical key, engine, bucket and fingerprint.
`default_nettype none

module flow_hash (
    input  wire        clk,
    input  wire [31:0] ip_lo,              // canonical key, held while it settles
    input  wire [31:0] ip_hi,
    input  wire [15:0] port_lo,
    input  wire [15:0] port_hi,

    output wire        engine,             // 5 cycles after the key
    output reg  [12:0] bucket,             // 7 cycles after the key
    output reg  [8:0]  fingerprint         // 6 cycles after the key
);

    // MIX
    // One pipeline stage per step of H. The key is stable for far longer
    // than the pipeline, so no stage needs an enable.
    wire [31:0] folded = ip_lo ^ {ip_hi[15:0], ip_hi[31:16]} ^ {port_lo, port_hi};

    reg [31:0] step_one;
    reg [31:0] step_two;
    reg [31:0] step_three;
    reg [31:0] step_four;

    always @(posedge clk) begin
        step_one <= folded ^ (folded >> 15);
        step_two <= step_one + (step_one << 7);
        step_three <= step_two ^ (step_two >> 13);
        step_four <= step_three + (step_three << 11);
    end

    // Bits 13:10 of the hash are used by nothing.
    /* verilator lint_off UNUSEDSIGNAL */
    reg [31:0] hash;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk)
        hash <= step_four ^ (step_four >> 16);

    assign engine = hash[0];

    // BUCKET
    // bucket = (hash[31:23] mod 9) * 512 + hash[22:14]. With 64 = 1 and
    // 8 = -1 (mod 9), the octal digits of hash[31:23] give a sum from 2 to
    // 23 congruent to it, and one or two subtractions of 9 finish the job.
    reg [4:0] digit_sum;
    reg [8:0] low_bits;

    always @(posedge clk) begin
        digit_sum <= {2'd0, hash[31:29]} + {2'd0, hash[25:23]} + 5'd9 - {2'd0, hash[28:26]};
        low_bits <= hash[22:14];
        fingerprint <= hash[9:1] == 9'd0 ? 9'd1 : hash[9:1];
    end

    wire [3:0] less_nine = digit_sum[3:0] - 4'd9;
    wire [3:0] less_eighteen = digit_sum[3:0] - 4'd2;    // 18 = 16 + 2
    reg  [3:0] remainder;

    always @(*) begin
        if (digit_sum >= 5'd18)
            remainder = less_eighteen;
        else if (digit_sum >= 5'd9)
            remainder = less_nine;
        else
            remainder = digit_sum[3:0];
    end

    always @(posedge clk)
        bucket <= {remainder, low_bits};

endmodule

`default_nettype wire
