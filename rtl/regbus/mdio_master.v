// Clause 22 MDIO frames with MDC at sys_clk / 64.
`default_nettype none

module mdio_master (
    input  wire        clk,                 // sys_clk
    input  wire        reset,

    input  wire        start,               // ignored while busy
    input  wire        read,
    input  wire [4:0]  phy,
    input  wire [4:0]  register,
    input  wire [15:0] write_data,
    output reg         busy,
    output reg  [15:0] read_data,

    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_enable,
    input  wire        mdio_in
);

    // FRAME
    // 64 bits: 32 preamble ones, start 01, opcode, PHY, register, turnaround
    // and 16 data bits. Each bit takes 64 sys_clk cycles, MDC low for the
    // first 32 and high for the last 32. The bit is driven as MDC falls.
    reg  [5:0]  phase;
    reg  [5:0]  bit_count;
    reg         reading;
    reg  [4:0]  frame_phy;
    reg  [4:0]  frame_register;
    reg  [15:0] frame_data;

    wire [63:0] frame = {32'hffffffff, 2'b01, reading ? 2'b10 : 2'b01, frame_phy, frame_register,
                         2'b10, frame_data};

    (* keep *) reg mdio_meta;
    reg mdio_sync;

    wire last_low = phase == 6'd31;
    wire last_high = phase == 6'd63;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            phase <= 6'd0;
            bit_count <= 6'd0;
            reading <= 1'b0;
            frame_phy <= 5'd0;
            frame_register <= 5'd0;
            frame_data <= 16'd0;
            busy <= 1'b0;
            read_data <= 16'd0;
            mdc <= 1'b0;
            mdio_out <= 1'b1;
            mdio_enable <= 1'b0;
            mdio_meta <= 1'b1;
            mdio_sync <= 1'b1;
        end else begin
            mdio_meta <= mdio_in;
            mdio_sync <= mdio_meta;

            if (!busy) begin
                mdc <= 1'b0;
                mdio_enable <= 1'b0;
                if (start) begin
                    busy <= 1'b1;
                    reading <= read;
                    phase <= 6'd0;
                    bit_count <= 6'd0;
                    frame_phy <= phy;
                    frame_register <= register;
                    frame_data <= write_data;
                end
            end else begin
                phase <= phase + 6'd1;

                if (phase == 6'd0) begin
                    mdio_out <= frame[6'd63 - bit_count];
                    mdio_enable <= !(reading && bit_count >= 6'd46);
                end

                // The PHY changes read data up to 300 ns after MDC rises, so
                // the input is taken in the last cycle before the next rise.
                if (last_low && reading && bit_count >= 6'd48)
                    read_data <= {read_data[14:0], mdio_sync};

                if (last_low)
                    mdc <= 1'b1;

                if (last_high) begin
                    mdc <= 1'b0;
                    bit_count <= bit_count + 6'd1;
                    if (bit_count == 6'd63) begin
                        busy <= 1'b0;
                        mdio_enable <= 1'b0;
                    end
                end
            end
        end
    end

endmodule

`default_nettype wire
