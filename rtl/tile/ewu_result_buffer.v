// Lane result buffer

module ewu_result_buffer (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        write_valid,
    input  wire [4:0]  write_index,
    input  wire [31:0] write_data,
    input  wire [4:0]  read_index,
    output reg  [31:0] read_data,
    input  wire [4:0]  chain_index,
    output wire [7:0]  chain_exponent,
    output wire        chain_nan
);

    localparam ENTRIES = 20;

    wire [32*ENTRIES-1:0] entry_flat;

    // gate each entry on its own
    genvar k;

    generate
        for (k = 0; k < ENTRIES; k = k + 1) begin : entry
            wire entry_clk;
            reg [31:0] data;

            ewu_clock_gate u_gate (
                .clk_in      (clk),
                .enable      (write_valid && write_index == k),
                .test_enable (test_enable),
                .clk_out     (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= write_data;
            end

            assign entry_flat[32*k+31:32*k] = data;
        end
    endgenerate

    // read for the requantizer
    integer i;

    always @* begin
        read_data = 32'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (read_index == i[4:0]) begin
                read_data = read_data | entry_flat[32*i+:32];
            end
        end
    end

    // read the exponent and quiet bit for the chain
    reg [8:0] chain_data;

    always @* begin
        chain_data = 9'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (chain_index == i[4:0]) begin
                chain_data = chain_data | entry_flat[32*i+22+:9];
            end
        end
    end

    // The FMA returns only the quiet NaN 0x7FC00000, so the exponent and bit 22
    // are enough to tell NaN from Inf.
    assign chain_exponent = chain_data[8:1];
    assign chain_nan = (&chain_data[8:1]) & chain_data[0];

endmodule
