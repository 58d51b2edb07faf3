// Pipelined NoBL synchronous SRAM port, one 36-bit word access per cycle.

`default_nettype none

module sram_ctrl (
    input  wire        clk,
    input  wire        reset,               // frame-aligned engine reset

    // COMMANDS
    input  wire        command_valid,
    input  wire        command_write,
    input  wire [18:0] command_address,
    input  wire [35:0] command_data,
    output wire        read_valid,          // five cycles after the command
    output wire [35:0] read_data,

    // PINS
    output wire        sram_clk,
    output wire [18:0] sram_a,
    output wire        sram_cen_n,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_adv,
    output wire [3:0]  sram_bw_n,
    output wire        sram_oe_n,
    output wire [35:0] sram_dq_out,
    output wire [35:0] sram_dq_t,           // 1 releases the pin
    input  wire [35:0] sram_dq_in
);

    // RESET GUARD
    // Chip enable stays high during reset and two cycles after it.
    reg [1:0] guard;

    always @(posedge clk) begin
        if (reset)
            guard <= 2'b11;
        else
            guard <= {guard[0], 1'b0};
    end

    wire enable = command_valid && !reset && guard == 2'b00;

    // OUTPUT REGISTERS
    // These sit in the I/O cells and take no reset. A command presented in
    // cycle c reaches the pins after edge c+1 and the SRAM takes it at c+2.
    // Every pin register is an I/O-cell primitive. Inferred registers were
    // merged across the two controllers, and with engine pipeline registers
    // of equal input, into one flop that no single I/O cell can hold.
    wire [21:0] control_next = {reset || guard != 2'b00, !(enable && command_write), !enable, command_address};
    wire [21:0] control_pin;

    genvar control_index;
    generate
        for (control_index = 0; control_index < 22; control_index = control_index + 1) begin : control_cell
            OFS1P3DX control_register (
                .SCLK(clk),
                .SP(1'b1),
                .CD(1'b0),
                .D(control_next[control_index]),
                .Q(control_pin[control_index])
            );
        end
    endgenerate

    wire [18:0] address_pin = control_pin[18:0];
    wire        ce_pin = control_pin[19];
    wire        we_pin = control_pin[20];
    wire        oe_pin = control_pin[21];

    // WRITE DATA
    // The SRAM takes write data two clocks after the address, so the data
    // and its drive enable leave the I/O cells after edge c+3.
    reg [35:0] write_data_1;
    reg [35:0] write_data_2;
    reg        write_1;
    reg        write_2;

    always @(posedge clk) begin
        write_data_1 <= command_data;
        write_data_2 <= write_data_1;
        write_1 <= enable && command_write;
        write_2 <= write_1;
    end

    wire [35:0] data_pin;
    wire [35:0] release_pin;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin : data_cell
            OFS1P3DX data_register (
                .SCLK(clk),
                .SP(1'b1),
                .CD(1'b0),
                .D(write_data_2[bit_index]),
                .Q(data_pin[bit_index])
            );

            OFS1P3DX release_register (
                .SCLK(clk),
                .SP(1'b1),
                .CD(1'b0),
                .D(!write_2),
                .Q(release_pin[bit_index])
            );
        end
    endgenerate

    // READ DATA
    // Captured in the input registers at edge c+4, three clocks after the
    // SRAM took the address, and registered once more in the fabric.
    wire [35:0] capture_pin;
    reg  [35:0] read_data_q;
    reg  [4:0]  read_pending;

    generate
        for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin : capture_cell
            IFS1P3DX capture_register (
                .SCLK(clk),
                .SP(1'b1),
                .CD(1'b0),
                .D(sram_dq_in[bit_index]),
                .Q(capture_pin[bit_index])
            );
        end
    endgenerate

    always @(posedge clk)
        read_data_q <= capture_pin;

    always @(posedge clk) begin
        if (reset)
            read_pending <= 5'd0;
        else
            read_pending <= {read_pending[3:0], enable && !command_write};
    end

    assign read_valid = read_pending[4];
    assign read_data = read_data_q;

    // FORWARDED CLOCK
    // Launched from the same edge as the output registers, so the SRAM
    // samples each command one clock after it leaves the I/O cell.
    ODDRX1F clock_out (
        .D0(1'b1),
        .D1(1'b0),
        .SCLK(clk),
        .RST(1'b0),
        .Q(sram_clk)
    );

    assign sram_a = address_pin;
    assign sram_cen_n = 1'b0;
    assign sram_ce_n = ce_pin;
    assign sram_we_n = we_pin;
    assign sram_adv = 1'b0;
    assign sram_bw_n = 4'b0000;
    assign sram_oe_n = oe_pin;
    assign sram_dq_out = data_pin;
    assign sram_dq_t = release_pin;

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (command_valid && !reset && guard != 2'b00) begin
            $display("%m: command within two cycles of reset at %0t", $time);
            $fatal(1);
        end
    end
`endif

endmodule

`default_nettype wire
