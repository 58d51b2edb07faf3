// Gray pointer back to its binary index.
`default_nettype none

module gray_ptr_decode (
    input  wire [6:0] gray,
    output reg  [6:0] index
);

    integer i;

    always @(*) begin
        index[6] = gray[6];
        for (i = 5; i >= 0; i = i - 1)
            index[i] = index[i + 1] ^ gray[i];
    end

endmodule

`default_nettype wire
