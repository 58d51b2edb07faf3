// Behaviour of the ECP5 DP16KD block RAM in the shapes that block_ram uses.
`timescale 1ns / 10ps

module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter INITVAL_00 = 320'd0;
    parameter INITVAL_01 = 320'd0;
    parameter INITVAL_02 = 320'd0;
    parameter INITVAL_03 = 320'd0;
    parameter INITVAL_04 = 320'd0;
    parameter INITVAL_05 = 320'd0;
    parameter INITVAL_06 = 320'd0;
    parameter INITVAL_07 = 320'd0;
    parameter INITVAL_08 = 320'd0;
    parameter INITVAL_09 = 320'd0;
    parameter INITVAL_0A = 320'd0;
    parameter INITVAL_0B = 320'd0;
    parameter INITVAL_0C = 320'd0;
    parameter INITVAL_0D = 320'd0;
    parameter INITVAL_0E = 320'd0;
    parameter INITVAL_0F = 320'd0;
    parameter INITVAL_10 = 320'd0;
    parameter INITVAL_11 = 320'd0;
    parameter INITVAL_12 = 320'd0;
    parameter INITVAL_13 = 320'd0;
    parameter INITVAL_14 = 320'd0;
    parameter INITVAL_15 = 320'd0;
    parameter INITVAL_16 = 320'd0;
    parameter INITVAL_17 = 320'd0;
    parameter INITVAL_18 = 320'd0;
    parameter INITVAL_19 = 320'd0;
    parameter INITVAL_1A = 320'd0;
    parameter INITVAL_1B = 320'd0;
    parameter INITVAL_1C = 320'd0;
    parameter INITVAL_1D = 320'd0;
    parameter INITVAL_1E = 320'd0;
    parameter INITVAL_1F = 320'd0;
    parameter INITVAL_20 = 320'd0;
    parameter INITVAL_21 = 320'd0;
    parameter INITVAL_22 = 320'd0;
    parameter INITVAL_23 = 320'd0;
    parameter INITVAL_24 = 320'd0;
    parameter INITVAL_25 = 320'd0;
    parameter INITVAL_26 = 320'd0;
    parameter INITVAL_27 = 320'd0;
    parameter INITVAL_28 = 320'd0;
    parameter INITVAL_29 = 320'd0;
    parameter INITVAL_2A = 320'd0;
    parameter INITVAL_2B = 320'd0;
    parameter INITVAL_2C = 320'd0;
    parameter INITVAL_2D = 320'd0;
    parameter INITVAL_2E = 320'd0;
    parameter INITVAL_2F = 320'd0;
    parameter INITVAL_30 = 320'd0;
    parameter INITVAL_31 = 320'd0;
    parameter INITVAL_32 = 320'd0;
    parameter INITVAL_33 = 320'd0;
    parameter INITVAL_34 = 320'd0;
    parameter INITVAL_35 = 320'd0;
    parameter INITVAL_36 = 320'd0;
    parameter INITVAL_37 = 320'd0;
    parameter INITVAL_38 = 320'd0;
    parameter INITVAL_39 = 320'd0;
    parameter INITVAL_3A = 320'd0;
    parameter INITVAL_3B = 320'd0;
    parameter INITVAL_3C = 320'd0;
    parameter INITVAL_3D = 320'd0;
    parameter INITVAL_3E = 320'd0;
    parameter INITVAL_3F = 320'd0;

    // Only what block_ram drives is modelled: one width on both ports, port A
    // writing, port B reading (x36 reads its low half on DOA), chip select
    // decode 0b000 and no output reset. Anything else stops the run. Port A
    // reads nothing outside x36, so its write mode does not matter. The array
    // starts at zero, as the INITVAL parameters are never set.
    localparam WIDTH = DATA_WIDTH_A;
    localparam WORDS = (WIDTH == 36) ? 512 : (WIDTH == 18) ? 1024 : (WIDTH == 9) ? 2048 :
                       (WIDTH == 4) ? 4096 : (WIDTH == 2) ? 8192 : 16384;
    localparam SHIFT = (WIDTH == 36) ? 5 : (WIDTH == 18) ? 4 : (WIDTH == 9) ? 3 :
                       (WIDTH == 4) ? 2 : (WIDTH == 2) ? 1 : 0;

    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    reg  [35:0] memory [0:WORDS-1];
    reg  [35:0] latch;                      // array output, NOREG data
    reg  [35:0] output_register;            // OUTREG data
    wire [35:0] read_out_a = (REGMODE_A == "OUTREG") ? output_register : latch;
    wire [35:0] read_out_b = (REGMODE_B == "OUTREG") ? output_register : latch;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
        (WIDTH == 36) ? read_out_a[17:0] : 18'd0;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
        (WIDTH == 36) ? read_out_b[35:18] : read_out_b[17:0];

    integer word;

    initial begin
        if (DATA_WIDTH_A != DATA_WIDTH_B || CSDECODE_A != "0b000" || CSDECODE_B != "0b000"
                || (WIDTH == 36 && REGMODE_A != REGMODE_B) || CLKAMUX != "CLKA" || CLKBMUX != "CLKB") begin
            $display("FAIL DP16KD %m: configuration not modelled");
            $finish;
        end
        for (word = 0; word < WORDS; word = word + 1)
            memory[word] = 36'd0;
        latch = 36'd0;
        output_register = 36'd0;
    end

    // COLLISIONS
    // A read of the word written on the same edge gives X, whichever port's
    // edge is seen first.
    realtime write_time = -1.0;
    realtime read_time = -1.0;
    integer  write_word = -1;
    integer  read_word = -1;

    // WRITE PORT
    wire [3:0]  write_bytes = (WIDTH == 36) ? ada[3:0] : (WIDTH == 18) ? {2'b00, ada[1:0]} : 4'b0001;
    wire [35:0] write_in = (WIDTH == 36) ? {dib, dia} : {18'd0, dia};
    wire [35:0] write_mask = (WIDTH == 36) ? {{9{write_bytes[3]}}, {9{write_bytes[2]}}, {9{write_bytes[1]}}, {9{write_bytes[0]}}} :
                             (WIDTH == 18) ? {18'd0, {9{write_bytes[1]}}, {9{write_bytes[0]}}} :
                             (36'hfffffffff >> (36 - WIDTH));

    always @(posedge CLKA) begin
        if (CSA2 !== 1'b0 || CSA1 !== 1'b0 || CSA0 !== 1'b0 || RSTA !== 1'b0) begin
            $display("FAIL DP16KD %m: chip select or reset on port A");
            $finish;
        end
        if (CEA && WEA && write_bytes != 4'd0) begin
            word = ada >> SHIFT;
            memory[word] = (memory[word] & ~write_mask) | (write_in & write_mask);
            write_time = $realtime;
            write_word = word;
            if (read_time == $realtime && read_word == word)
                latch <= 36'bx;
        end
    end

    // READ PORT
    // The output register loads the array output of the previous edge.
    always @(posedge CLKB) begin
        if (CSB2 !== 1'b0 || CSB1 !== 1'b0 || CSB0 !== 1'b0 || RSTB !== 1'b0 || WEB !== 1'b0) begin
            $display("FAIL DP16KD %m: chip select, reset or write on port B");
            $finish;
        end
        if (OCEB)
            output_register <= latch;
        if (CEB) begin
            read_time = $realtime;
            read_word = adb >> SHIFT;
            if (write_time == $realtime && write_word == read_word)
                latch <= 36'bx;
            else
                latch <= memory[read_word] & ((WIDTH >= 18) ? 36'hfffffffff : (36'hfffffffff >> (36 - WIDTH)));
        end
    end

endmodule
