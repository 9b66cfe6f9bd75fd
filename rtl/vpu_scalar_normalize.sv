// ---------------------------------------------------------------------------
// vpu_scalar_normalize.sv    Leading-zero count and left normalization
// ---------------------------------------------------------------------------

module vpu_scalar_normalize #(
    parameter int WIDTH       = 64,
    parameter int COUNT_WIDTH = 6
) (
    input  logic [WIDTH-1:0]       value,
    output logic [WIDTH-1:0]       normalized,
    output logic [COUNT_WIDTH-1:0] leading_zeros,
    output logic                   zero
);

    // Binary tree over the bits, most significant first. Level l starts at
    // node 2 * WIDTH - (2 * WIDTH >> l), so the root is node 2 * WIDTH - 2.
    localparam int NODES = 2 * WIDTH - 1;

    logic                   node_valid [NODES];
    logic [COUNT_WIDTH-1:0] node_count [NODES];

    for (genvar leaf = 0; leaf < WIDTH; leaf++) begin : leaves
        assign node_valid[leaf] = value[WIDTH-1-leaf];
        assign node_count[leaf] = '0;
    end

    for (genvar level = 1; level <= COUNT_WIDTH; level++) begin : levels
        localparam int BELOW = 2 * WIDTH - ((2 * WIDTH) >> (level - 1));
        localparam int HERE  = 2 * WIDTH - ((2 * WIDTH) >> level);

        for (genvar node = 0; node < (WIDTH >> level); node++) begin : nodes
            localparam int UPPER = BELOW + 2 * node;
            localparam int LOWER = BELOW + 2 * node + 1;

            assign node_valid[HERE+node] = node_valid[UPPER] | node_valid[LOWER];
            assign node_count[HERE+node] = node_valid[UPPER] ? node_count[UPPER]
                                         : node_count[LOWER] | COUNT_WIDTH'(1 << (level - 1));
        end
    end

    assign leading_zeros = node_count[NODES-1];
    assign zero          = ~node_valid[NODES-1];
    assign normalized    = value << leading_zeros;

endmodule
