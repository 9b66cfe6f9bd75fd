// ---------------------------------------------------------------------------
// vpu_scalar_multiplier.sv    33 x 33 signed multiplier, three stages
// ---------------------------------------------------------------------------

module vpu_scalar_multiplier (
    input  logic        clk,
    input  logic [32:0] multiplicand,
    input  logic [32:0] multiplier,
    output logic [63:0] product
);

    // Every row carries its sign as an inverted bit, so the rows need no sign
    // extension. The sum of the -2^(34 + 2i) terms that this leaves is added
    // once as a constant, and the low 64 bits of the product are kept.
    localparam logic [63:0] SIGN_CONSTANT = 64'hAAAA_AAAC_0000_0000;

    // -----------------------------------------------------------------------
    // Operand registers
    // -----------------------------------------------------------------------

    logic [32:0] operand_a;
    logic [32:0] operand_b;

    always_ff @(posedge clk) begin
        operand_a <= multiplicand;
        operand_b <= multiplier;
    end

    // -----------------------------------------------------------------------
    // Stage 1: radix-4 Booth rows and four carry-save levels
    // -----------------------------------------------------------------------

    logic [34:0]       single_a;
    logic [34:0]       double_a;
    logic [34:0]       recoded_b;
    logic [16:0]       negate;
    logic [17:0][63:0] booth_rows;

    assign single_a  = {{2{operand_a[32]}}, operand_a};
    assign double_a  = {operand_a[32], operand_a, 1'b0};
    assign recoded_b = {operand_b[32], operand_b, 1'b0};

    for (genvar row = 0; row < 17; row++) begin : booth
        logic [2:0]  triplet;
        logic        select_single;
        logic        select_double;
        logic [34:0] magnitude;
        logic [34:0] partial;

        assign triplet       = recoded_b[2*row+2:2*row];
        assign select_single = triplet[1] ^ triplet[0];
        assign select_double = (triplet == 3'b100) | (triplet == 3'b011);
        assign negate[row]   = triplet[2];
        assign magnitude     = ({35{select_single}} & single_a) | ({35{select_double}} & double_a);
        assign partial       = magnitude ^ {35{negate[row]}};
        assign booth_rows[row] = {29'd0, ~partial[34], partial[33:0]} << (2 * row);
    end

    // Negation carries sit in the even columns below bit 34
    logic [63:0] carry_row;

    always_comb begin
        carry_row = SIGN_CONSTANT;
        for (int row = 0; row < 17; row++) begin
            carry_row[2*row] = negate[row];
        end
    end

    assign booth_rows[17] = carry_row;

    logic [11:0][63:0] level1_rows;
    logic [7:0][63:0]  level2_rows;
    logic [5:0][63:0]  level3_rows;
    logic [3:0][63:0]  level4_rows;

    for (genvar group = 0; group < 6; group++) begin : level1
        assign level1_rows[2*group]   = carry_save_sum(booth_rows[3*group], booth_rows[3*group+1], booth_rows[3*group+2]);
        assign level1_rows[2*group+1] = carry_save_carry(booth_rows[3*group], booth_rows[3*group+1], booth_rows[3*group+2]);
    end

    for (genvar group = 0; group < 4; group++) begin : level2
        assign level2_rows[2*group]   = carry_save_sum(level1_rows[3*group], level1_rows[3*group+1], level1_rows[3*group+2]);
        assign level2_rows[2*group+1] = carry_save_carry(level1_rows[3*group], level1_rows[3*group+1], level1_rows[3*group+2]);
    end

    for (genvar group = 0; group < 2; group++) begin : level3
        assign level3_rows[2*group]   = carry_save_sum(level2_rows[3*group], level2_rows[3*group+1], level2_rows[3*group+2]);
        assign level3_rows[2*group+1] = carry_save_carry(level2_rows[3*group], level2_rows[3*group+1], level2_rows[3*group+2]);
    end

    assign level3_rows[4] = level2_rows[6];
    assign level3_rows[5] = level2_rows[7];

    for (genvar group = 0; group < 2; group++) begin : level4
        assign level4_rows[2*group]   = carry_save_sum(level3_rows[3*group], level3_rows[3*group+1], level3_rows[3*group+2]);
        assign level4_rows[2*group+1] = carry_save_carry(level3_rows[3*group], level3_rows[3*group+1], level3_rows[3*group+2]);
    end

    logic [3:0][63:0] stage1_rows;

    always_ff @(posedge clk) begin
        stage1_rows <= level4_rows;
    end

    // -----------------------------------------------------------------------
    // Stage 2: two carry-save levels down to two rows
    // -----------------------------------------------------------------------

    logic [2:0][63:0] level5_rows;
    logic [63:0]      level6_sum;
    logic [63:0]      level6_carry;

    assign level5_rows[0] = carry_save_sum(stage1_rows[0], stage1_rows[1], stage1_rows[2]);
    assign level5_rows[1] = carry_save_carry(stage1_rows[0], stage1_rows[1], stage1_rows[2]);
    assign level5_rows[2] = stage1_rows[3];

    assign level6_sum   = carry_save_sum(level5_rows[0], level5_rows[1], level5_rows[2]);
    assign level6_carry = carry_save_carry(level5_rows[0], level5_rows[1], level5_rows[2]);

    logic [63:0] stage2_sum;
    logic [63:0] stage2_carry;

    always_ff @(posedge clk) begin
        stage2_sum   <= level6_sum;
        stage2_carry <= level6_carry;
    end

    // -----------------------------------------------------------------------
    // Stage 3: carry-propagate add
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        product <= stage2_sum + stage2_carry;
    end

    // -----------------------------------------------------------------------
    // Full-adder rows
    // -----------------------------------------------------------------------

    function automatic logic [63:0] carry_save_sum(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
        return x ^ y ^ z;
    endfunction

    function automatic logic [63:0] carry_save_carry(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
        return ((x & y) | (x & z) | (y & z)) << 1;
    endfunction

endmodule
