// Descriptor pointer stepping through the middle of the reflected Gray sequence.
`default_nettype none

module gray_ptr #(
    parameter [6:0] FIRST = 7'd14,
    parameter [6:0] LAST = 7'd113
) (
    input  wire       clk,
    input  wire       reset,               // power-on only
    input  wire       step,
    output reg  [6:0] index,               // FIRST..LAST, binary
    output reg  [6:0] gray                 // register for the other clock
);

    // The window FIRST..LAST sits symmetric about the middle of the 7-bit
    // sequence, so the wrap from LAST to FIRST flips one bit like any step.
    wire [6:0] next = index == LAST ? FIRST : index + 7'd1;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            index <= FIRST;
            gray <= FIRST ^ (FIRST >> 1);
        end else if (step) begin
            index <= next;
            gray <= next ^ (next >> 1);
        end
    end

endmodule

`default_nettype wire
