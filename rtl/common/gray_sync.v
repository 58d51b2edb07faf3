// Binary counter carried across clocks in Gray code.
`default_nettype none

module gray_sync #(
    parameter WIDTH = 32
) (
    input  wire             source_clk,
    input  wire             source_reset,      // power-on only
    input  wire [WIDTH-1:0] source_count,      // steps by at most one per cycle

    input  wire             clk,
    input  wire             reset,             // power-on only
    output reg  [WIDTH-1:0] count
);

    reg [WIDTH-1:0] source_gray;

    always @(posedge source_clk or posedge source_reset) begin
        if (source_reset)
            source_gray <= {WIDTH{1'b0}};
        else
            source_gray <= source_count ^ (source_count >> 1);
    end

    // SYNCHRONIZER
    (* keep *) reg [WIDTH-1:0] gray_meta;
    reg [WIDTH-1:0] gray_stable;

    // GRAY TO BINARY
    // Two stages: groups of GROUP bits resolve locally, then each group
    // takes the parity of the groups above it.
    localparam GROUP = 8;
    localparam GROUPS = (WIDTH + GROUP - 1) / GROUP;

    reg [WIDTH-1:0]  local_binary;
    reg [GROUPS-1:0] local_parity;
    reg [WIDTH-1:0]  partial;
    reg [GROUPS-1:0] parity;
    reg [WIDTH-1:0]  binary;
    reg              above;
    integer group;
    integer i;

    always @(*) begin
        local_parity = {GROUPS{1'b0}};
        for (i = WIDTH - 1; i >= 0; i = i - 1) begin
            if (i == WIDTH - 1 || i % GROUP == GROUP - 1)
                local_binary[i] = gray_stable[i];
            else
                local_binary[i] = local_binary[i + 1] ^ gray_stable[i];
            if (i % GROUP == 0)
                local_parity[i / GROUP] = local_binary[i];
        end
    end

    always @(*) begin
        above = 1'b0;
        for (group = GROUPS - 1; group >= 0; group = group - 1) begin
            for (i = 0; i < GROUP; i = i + 1)
                if (group * GROUP + i < WIDTH)
                    binary[group * GROUP + i] = partial[group * GROUP + i] ^ above;
            above = above ^ parity[group];
        end
    end

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            gray_meta <= {WIDTH{1'b0}};
            gray_stable <= {WIDTH{1'b0}};
            partial <= {WIDTH{1'b0}};
            parity <= {GROUPS{1'b0}};
            count <= {WIDTH{1'b0}};
        end else begin
            gray_meta <= source_gray;
            gray_stable <= gray_meta;
            partial <= local_binary;
            parity <= local_parity;
            count <= binary;
        end
    end

endmodule

`default_nettype wire
