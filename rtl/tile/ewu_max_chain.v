// Block maximum chain stage

module ewu_max_chain #(
    parameter LANES = 2
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               test_enable,
    input  wire               chain_end,
    input  wire               start_valid,
    input  wire [4:0]         start_index,
    input  wire [8*LANES-1:0] start_exponent,
    input  wire [LANES-1:0]   start_nan,
    input  wire [14:0]        south_max,
    input  wire [8*LANES-1:0] buffer_exponent,
    input  wire [LANES-1:0]   buffer_nan,
    output wire [4:0]         buffer_index,
    output wire [14:0]        north_max
);

    // unpack the chain from below
    wire       south_valid = south_max[0];
    wire [4:0] south_index = south_max[5:1];
    wire [7:0] south_exponent = south_max[13:6];
    wire       south_nan = south_max[14];

    assign buffer_index = south_index;

    // Row 7 starts the block from its FMA outputs, every other row extends the
    // block named by the row below from its own buffer entry.
    wire       incoming_valid = chain_end ? start_valid : south_valid;
    wire [4:0] incoming_index = chain_end ? start_index : south_index;
    wire [8*LANES-1:0] lane_exponent = chain_end ? start_exponent : buffer_exponent;
    wire [LANES-1:0]   lane_nan = chain_end ? start_nan : buffer_nan;

    // Compare every pair of candidates in parallel, so that only one comparator
    // follows the buffer read.
    localparam CANDIDATES = LANES + 1;

    wire [8*CANDIDATES-1:0] candidate = {lane_exponent, chain_end ? 8'd0 : south_exponent};

    reg [CANDIDATES-1:0] winner;
    reg [7:0]            largest;
    reg                  any_nan;
    integer              i;
    integer              j;

    always @* begin
        for (i = 0; i < CANDIDATES; i = i + 1) begin
            winner[i] = 1'b1;
            for (j = 0; j < CANDIDATES; j = j + 1) begin
                if (j < i && candidate[8*j+:8] >= candidate[8*i+:8]) begin
                    winner[i] = 1'b0;
                end
                if (j > i && candidate[8*j+:8] > candidate[8*i+:8]) begin
                    winner[i] = 1'b0;
                end
            end
        end
    end

    // select the winner and merge the NaN flags
    always @* begin
        largest = 8'd0;
        for (i = 0; i < CANDIDATES; i = i + 1) begin
            largest = largest | (candidate[8*i+:8] & {8{winner[i]}});
        end
        any_nan = (~chain_end & south_nan) | (|lane_nan);
    end

    // load the chain register
    wire chain_clk;

    ewu_clock_gate u_gate (
        .clk_in      (clk),
        .enable      (incoming_valid),
        .test_enable (test_enable),
        .clk_out     (chain_clk)
    );

    reg       chain_valid;
    reg [4:0] chain_index;
    reg [7:0] chain_exponent;
    reg       chain_nan;

    always @(posedge clk) begin
        chain_valid <= incoming_valid & ~rst;
    end

    always @(posedge chain_clk) begin
        chain_index <= incoming_index;
        chain_exponent <= largest;
        chain_nan <= any_nan;
    end

    assign north_max = {chain_nan, chain_exponent, chain_index, chain_valid};

endmodule
