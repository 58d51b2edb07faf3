// Receive MAC: preamble, SFD timestamp, FCS and length checks.
`default_nettype none

module mac_rx (
    input  wire        clk,
    input  wire        reset,
    input  wire        rx_dv,
    input  wire        rx_er,
    input  wire [7:0]  rx_data,
    input  wire [37:0] time_now,           // {epoch, count}
    input  wire        time_valid,

    output reg         frame_start,
    output reg  [37:0] frame_time,         // SFD time, held until the next SFD
    output reg         frame_time_valid,
    output reg         data_valid,         // destination MAC through FCS
    output reg  [7:0]  data,
    output reg         frame_end,
    output reg         frame_good,
    output reg         error_rx_er,        // one cause per bad frame, with frame_end
    output reg         error_preamble,
    output reg         error_runt,
    output reg         error_oversize,
    output reg         error_fcs
);

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;      // register after a correct FCS
    localparam [10:0] MIN_LENGTH = 11'd64;
    localparam [10:0] MAX_LENGTH = 11'd1522;

    localparam WAIT_IDLE = 2'd0;
    localparam IDLE = 2'd1;
    localparam PREAMBLE = 2'd2;
    localparam FRAME = 2'd3;

    reg [1:0]  state;
    reg [31:0] crc;
    reg [10:0] length;                     // saturates above MAX_LENGTH
    reg        saw_er;
    reg        saw_bad_preamble;

    wire [31:0] crc_next;

    crc32_8 fcs (.crc(crc), .data(rx_data), .next(crc_next));

    // CHECKS AT FRAME END
    wire too_short = length < MIN_LENGTH;
    wire too_long = length > MAX_LENGTH;
    wire crc_good = crc == CRC_RESIDUE;
    wire ending = state == FRAME && !rx_dv;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            state <= WAIT_IDLE;
            crc <= 32'hFFFFFFFF;
            length <= 11'd0;
            saw_er <= 1'b0;
            saw_bad_preamble <= 1'b0;
            frame_start <= 1'b0;
            frame_time <= 38'd0;
            frame_time_valid <= 1'b0;
            data_valid <= 1'b0;
            data <= 8'd0;
            frame_end <= 1'b0;
            frame_good <= 1'b0;
            error_rx_er <= 1'b0;
            error_preamble <= 1'b0;
            error_runt <= 1'b0;
            error_oversize <= 1'b0;
            error_fcs <= 1'b0;
        end else begin
            frame_start <= 1'b0;
            data_valid <= 1'b0;
            data <= rx_data;
            frame_end <= ending;
            frame_good <= ending && !saw_er && !saw_bad_preamble && !too_short && !too_long && crc_good;
            error_rx_er <= ending && saw_er;
            error_preamble <= ending && !saw_er && saw_bad_preamble;
            error_runt <= ending && !saw_er && !saw_bad_preamble && too_short;
            error_oversize <= ending && !saw_er && !saw_bad_preamble && too_long;
            error_fcs <= ending && !saw_er && !saw_bad_preamble && !too_short && !too_long && !crc_good;

            case (state)
                WAIT_IDLE:
                    if (!rx_dv)
                        state <= IDLE;
                IDLE, PREAMBLE:
                    // A burst that ends without SFD counts as a malformed
                    // preamble.
                    if (!rx_dv) begin
                        state <= IDLE;
                        frame_end <= state == PREAMBLE;
                        error_preamble <= state == PREAMBLE;
                    end else begin
                        saw_er <= (state == PREAMBLE && saw_er) || rx_er;
                        if (rx_data == 8'hD5) begin
                            state <= FRAME;
                            frame_start <= 1'b1;
                            frame_time <= time_now;
                            frame_time_valid <= time_valid;
                            crc <= 32'hFFFFFFFF;
                            length <= 11'd0;
                            if (state == IDLE)
                                saw_bad_preamble <= 1'b0;
                        end else begin
                            state <= PREAMBLE;
                            saw_bad_preamble <= (state == PREAMBLE && saw_bad_preamble) || rx_data != 8'h55;
                        end
                    end
                default:
                    if (rx_dv) begin
                        data_valid <= 1'b1;
                        crc <= crc_next;
                        saw_er <= saw_er || rx_er;
                        if (!too_long)
                            length <= length + 11'd1;
                    end else begin
                        state <= IDLE;
                    end
            endcase
        end
    end

endmodule

`default_nettype wire
