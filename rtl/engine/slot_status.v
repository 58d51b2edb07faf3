// Eighteen status bits per slot, cleared after reset.

`default_nettype none

module slot_status (
    input  wire        clk,
    input  wire        reset,
    output wire        ready,

    input  wire [13:0] read_slot,
    output reg  [17:0] read_status,         // two cycles after read_slot

    input  wire        write,
    input  wire [13:0] write_slot,
    input  wire [17:0] write_status
);

    reg [17:0] status_port;
    reg [14:0] clear_count;

    wire        clearing = !clear_count[14];
    wire        write_enable = clearing || write;
    wire [13:0] write_address = clearing ? clear_count[13:0] : write_slot;
    wire [17:0] write_data = clearing ? 18'd0 : write_status;

    // One block RAM of 16K x 1 per bit, so no read multiplexer follows
    // the block RAM outputs
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 18; bit_index = bit_index + 1) begin : status_bit
            reg bits [0:16383];

            always @(posedge clk) begin
                if (write_enable)
                    bits[write_address] <= write_data[bit_index];
                status_port[bit_index] <= bits[read_slot];
            end
        end
    endgenerate

    always @(posedge clk)
        read_status <= status_port;

    always @(posedge clk) begin
        if (reset)
            clear_count <= 15'd0;
        else if (clearing)
            clear_count <= clear_count + 15'd1;
    end

    assign ready = !clearing;

endmodule

`default_nettype wire
