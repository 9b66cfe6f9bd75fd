// ---------------------------------------------------------------------------
// vpu_exp2.sv    Base-2 exponential by table and interpolation
// ---------------------------------------------------------------------------

module vpu_exp2 (
    input  logic        clk,
    input  logic [31:0] fixed,
    input  logic [15:0] maximum,
    output logic [15:0] value,
    output logic [17:0] term
);

    // -----------------------------------------------------------------------
    // Table of round(2^15 * 2^(j/32)), j = 0 .. 32
    // -----------------------------------------------------------------------

    function automatic logic [16:0] table_entry(input logic [5:0] index);
        case (index)
            6'd0:    table_entry = 17'd32768;
            6'd1:    table_entry = 17'd33486;
            6'd2:    table_entry = 17'd34219;
            6'd3:    table_entry = 17'd34968;
            6'd4:    table_entry = 17'd35734;
            6'd5:    table_entry = 17'd36516;
            6'd6:    table_entry = 17'd37316;
            6'd7:    table_entry = 17'd38133;
            6'd8:    table_entry = 17'd38968;
            6'd9:    table_entry = 17'd39821;
            6'd10:   table_entry = 17'd40693;
            6'd11:   table_entry = 17'd41584;
            6'd12:   table_entry = 17'd42495;
            6'd13:   table_entry = 17'd43425;
            6'd14:   table_entry = 17'd44376;
            6'd15:   table_entry = 17'd45348;
            6'd16:   table_entry = 17'd46341;
            6'd17:   table_entry = 17'd47356;
            6'd18:   table_entry = 17'd48393;
            6'd19:   table_entry = 17'd49452;
            6'd20:   table_entry = 17'd50535;
            6'd21:   table_entry = 17'd51642;
            6'd22:   table_entry = 17'd52773;
            6'd23:   table_entry = 17'd53928;
            6'd24:   table_entry = 17'd55109;
            6'd25:   table_entry = 17'd56316;
            6'd26:   table_entry = 17'd57549;
            6'd27:   table_entry = 17'd58809;
            6'd28:   table_entry = 17'd60097;
            6'd29:   table_entry = 17'd61413;
            6'd30:   table_entry = 17'd62757;
            6'd31:   table_entry = 17'd64132;
            default: table_entry = 17'd65536;
        endcase
    endfunction

    // -----------------------------------------------------------------------
    // Stage 1: table
    // -----------------------------------------------------------------------

    logic [4:0]  index;
    logic [16:0] lower;
    logic [16:0] upper;
    logic [16:0] difference;
    logic [16:0] exponent_offset;
    logic [8:0]  exponent_base;

    logic [15:0] stage1_base;
    logic [10:0] stage1_step;
    logic [10:0] stage1_weight;
    logic [8:0]  stage1_exponent;

    assign index = fixed[15:11];
    assign lower = table_entry({1'b0, index});
    assign upper = table_entry({1'b0, index} + 6'd1);
    assign difference = upper - lower;

    // Biased exponent 127 + n with n = I - M. Any n at or below -128 flushes,
    // and it is clamped to -1 to fit nine bits.
    assign exponent_offset = {fixed[31], fixed[31:16]} - {maximum[15], maximum} + 17'd127;

    assign exponent_base = exponent_offset[16] ? 9'h1FF : exponent_offset[8:0];

    always_ff @(posedge clk) begin
        stage1_base <= lower[15:0];
        stage1_step <= difference[10:0];
        stage1_weight <= fixed[10:0];
        stage1_exponent <= exponent_base;
    end

    // -----------------------------------------------------------------------
    // Stage 2: interpolation
    // -----------------------------------------------------------------------

    // The product and the base are summed in carry-save form here, and the
    // carry-propagate add is left to stage 3 to balance the two stages.
    // Rows are in units of 2^-11 so that the truncated bits feed one carry.

    function automatic logic [26:0] carry_sum(
        input logic [26:0] first,
        input logic [26:0] second,
        input logic [26:0] third
    );
        carry_sum = first ^ second ^ third;
    endfunction

    function automatic logic [26:0] carry_out(
        input logic [26:0] first,
        input logic [26:0] second,
        input logic [26:0] third
    );
        carry_out = ((first & second) | (first & third) | (second & third)) << 1;
    endfunction

    logic [26:0] rows [12];
    logic [26:0] level1 [8];
    logic [26:0] level2 [6];
    logic [26:0] level3 [4];
    logic [26:0] level4 [3];
    logic [26:0] save_sum;
    logic [26:0] save_carry;
    logic [11:0] fraction_total;

    logic [15:0] stage2_sum;
    logic [15:0] stage2_carry;
    logic        stage2_carry_in;
    logic [8:0]  stage2_exponent;

    // Partial products and base
    always_comb begin
        rows[0] = {stage1_base, 11'd0};
        for (int row = 0; row < 11; row++) begin
            rows[row + 1] = stage1_weight[row] ? ({16'd0, stage1_step} << row) : 27'd0;
        end
    end

    // Twelve rows to two
    always_comb begin
        for (int group = 0; group < 4; group++) begin
            level1[2 * group] = carry_sum(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
            level1[2 * group + 1] = carry_out(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
        end
        for (int group = 0; group < 2; group++) begin
            level2[2 * group] = carry_sum(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
            level2[2 * group + 1] = carry_out(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
        end
        level2[4] = level1[6];
        level2[5] = level1[7];
        for (int group = 0; group < 2; group++) begin
            level3[2 * group] = carry_sum(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
            level3[2 * group + 1] = carry_out(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
        end
        level4[0] = carry_sum(level3[0], level3[1], level3[2]);
        level4[1] = carry_out(level3[0], level3[1], level3[2]);
        level4[2] = level3[3];
        save_sum = carry_sum(level4[0], level4[1], level4[2]);
        save_carry = carry_out(level4[0], level4[1], level4[2]);
    end

    // Carry out of the truncated fraction bits
    assign fraction_total = {1'b0, save_sum[10:0]} + {1'b0, save_carry[10:0]};

    always_ff @(posedge clk) begin
        stage2_sum <= save_sum[26:11];
        stage2_carry <= save_carry[26:11];
        stage2_carry_in <= fraction_total[11];
        stage2_exponent <= stage1_exponent;
    end

    // -----------------------------------------------------------------------
    // Stage 3: add, round and pack
    // -----------------------------------------------------------------------

    logic [15:0] interpolated;
    logic        round_up;
    logic [8:0]  rounded;
    logic [8:0]  exponent;
    logic [8:0]  term_shift;
    logic [18:0] term_shifted;

    assign interpolated = stage2_sum + stage2_carry + {15'd0, stage2_carry_in};
    assign round_up = interpolated[7] & ((|interpolated[6:0]) | interpolated[8]);
    assign rounded = {1'b0, interpolated[15:8]} + {8'd0, round_up};
    assign exponent = stage2_exponent + {8'd0, rounded[8]};

    // The term is the 9-bit rounded significand placed by the exponent before
    // the carry, so its shift does not wait for the rounding
    assign term_shift = 9'd128 - stage2_exponent;
    assign term_shifted = {rounded, 10'd0} >> term_shift[4:0];

    always_ff @(posedge clk) begin
        if (exponent[8] | (exponent == 9'd0))
            value <= 16'h0000;
        else
            value <= {1'b0, exponent[7:0], rounded[6:0]};
        if (term_shift > 9'd18)
            term <= 18'd0;
        else
            term <= term_shifted[17:0];
    end

endmodule
