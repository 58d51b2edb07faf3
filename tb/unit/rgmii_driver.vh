    // RGMII DRIVER
    // The low nibble is set up for the rising edge and the high nibble for
    // the falling edge. Between frames the pins carry link up, 1000 Mb/s and
    // full duplex. A frame is frame[0..frame_size-1], FCS included, after
    // the preamble and SFD and before a gap of 12 bytes.
    task drive_byte(input valid, input [7:0] data);
        begin
            @(negedge rx_clk);
            #1;
            rgmii_rxd = valid ? data[3:0] : 4'b1101;
            rgmii_rx_ctl = valid;
            @(posedge rx_clk);
            #1;
            rgmii_rxd = valid ? data[7:4] : 4'b1101;
            rgmii_rx_ctl = valid;
        end
    endtask

    task send_frame;
        integer position;
        begin
            for (position = 0; position < 7; position = position + 1)
                drive_byte(1'b1, 8'h55);
            drive_byte(1'b1, 8'hD5);
            for (position = 0; position < frame_size; position = position + 1)
                drive_byte(1'b1, frame[position]);
            for (position = 0; position < 12; position = position + 1)
                drive_byte(1'b0, 8'h00);
        end
    endtask
