// Leading zero counter

module ewu_fma_lzc (
    input  wire [77:0] value,
    output wire [6:0]  count
);

    // Pad to 128 leaves at the bottom, so an all-zero value counts 127.
    wire [127:0]     leaves;
    wire [125:0]     node_valid;
    wire [127*7-1:0] node_count;

    assign leaves = {value, 50'b0};

    // Level k holds 64 >> k nodes starting at node 128 - (128 >> k). A node count keeps
    // only its low k + 1 bits, the rest stay zero.
    genvar level;
    genvar node;
    generate
        for (node = 0; node < 64; node = node + 1) begin : pair
            assign node_valid[node] = leaves[2*node+1] | leaves[2*node];
            assign node_count[7*node +: 7] = {6'b0, ~leaves[2*node+1]};
        end

        for (level = 1; level < 7; level = level + 1) begin : merge
            localparam SOURCE = 128 - (128 >> (level - 1));
            localparam TARGET = 128 - (128 >> level);
            for (node = 0; node < (64 >> level); node = node + 1) begin : combine
                wire       high_valid;
                wire [6:0] high_count;
                wire [6:0] low_count;
                assign high_valid = node_valid[SOURCE + 2*node + 1];
                assign high_count = node_count[7*(SOURCE + 2*node + 1) +: 7];
                assign low_count = node_count[7*(SOURCE + 2*node) +: 7];
                if (level < 6) begin : pass
                    assign node_valid[TARGET + node] = high_valid | node_valid[SOURCE + 2*node];
                end
                assign node_count[7*(TARGET + node) +: 7] = high_valid ? high_count : (low_count | (7'd1 << level));
            end
        end
    endgenerate

    assign count = node_count[7*126 +: 7];

endmodule
