// ---------------------------------------------------------------------------
// vpu_accumulator.sv    Running maximum and fixed-point sum loops
// ---------------------------------------------------------------------------

module vpu_accumulator (
    input  logic        clk,
    input  logic        rst,

    input  logic        max_valid,
    input  logic        max_first,
    input  logic        max_load,
    input  logic [15:0] max_load_value,
    input  logic [15:0] max_group,
    output logic [15:0] max_running,
    output logic        max_raised,
    output logic [15:0] max_rise,

    input  logic        sum_valid,
    input  logic        sum_first,
    input  logic        sum_load,
    input  logic [31:0] sum_load_value,
    input  logic [15:0] sum_load_max,
    input  logic [23:0] sum_group,
    input  logic [15:0] sum_group_max,
    output logic [31:0] sum_value,
    output logic [15:0] sum_max,
    output logic        sum_saturated
);

    // -----------------------------------------------------------------------
    // Running maximum loop
    // -----------------------------------------------------------------------

    logic        max_greater;
    logic [15:0] max_difference;
    logic        max_take;

    assign max_greater = $signed(max_group) > $signed(max_running);
    assign max_take = max_first | max_greater;

    always_ff @(posedge clk) begin
        if (max_load)
            max_running <= max_load_value;
        else if (max_valid & max_take)
            max_running <= max_group;
    end

    // Rise report, outside the loop
    assign max_difference = max_group - max_running;

    always_ff @(posedge clk) begin
        if (rst | max_load)
            max_raised <= 1'b0;
        else if (max_valid)
            max_raised <= ~max_first & max_greater;
    end

    always_ff @(posedge clk) begin
        if (max_load)
            max_rise <= 16'd0;
        else if (max_valid)
            max_rise <= (~max_first & max_greater) ? max_difference : 16'd0;
    end

    // -----------------------------------------------------------------------
    // Sum loop
    // -----------------------------------------------------------------------

    logic        raise;
    logic [4:0]  rise;
    logic [4:0]  fall;
    logic [16:0] reach_high;
    logic [16:0] reach_low;
    logic        rise_far;
    logic        fall_far;
    logic        take_group;
    logic        shift_sum;
    logic        keep_sum;
    logic        shift_group;
    logic [31:0] sum_shifted;
    logic [23:0] group_shifted;
    logic [31:0] sum_operand;
    logic [23:0] group_operand;
    logic [32:0] total;

    // g - Ms and Ms - g in parallel, to the five bits that the shifters use
    assign rise = sum_group_max[4:0] - sum_max[4:0];
    assign fall = sum_max[4:0] - sum_group_max[4:0];
    assign raise = $signed(sum_group_max) > $signed(sum_max);

    assign sum_shifted = sum_value >> rise;
    assign group_shifted = sum_group >> fall;

    // Shifts of 32 or more are found by comparing g with Ms + 31 and Ms - 31,
    // which are registered beside Ms, so no subtract in the loop is wider
    // than the shift amount
    assign rise_far = $signed({sum_group_max[15], sum_group_max}) > $signed(reach_high);
    assign fall_far = $signed({sum_group_max[15], sum_group_max}) < $signed(reach_low);

    // A first group is taken as a rise too far for the old sum to survive
    assign take_group = sum_first | raise;
    assign shift_sum = ~sum_first & raise & ~rise_far;
    assign keep_sum = ~sum_first & ~raise;
    assign shift_group = ~take_group & ~fall_far;

    assign sum_operand = (sum_shifted & {32{shift_sum}}) | (sum_value & {32{keep_sum}});
    assign group_operand = (sum_group & {24{take_group}}) | (group_shifted & {24{shift_group}});

    assign total = {1'b0, sum_operand} + {9'd0, group_operand};

    always_ff @(posedge clk) begin
        if (sum_load)
            sum_value <= sum_load_value;
        else if (sum_valid)
            sum_value <= total[32] ? 32'hFFFF_FFFF : total[31:0];
    end

    always_ff @(posedge clk) begin
        if (sum_load) begin
            sum_max <= sum_load_max;
            reach_high <= {sum_load_max[15], sum_load_max} + 17'd31;
            reach_low <= {sum_load_max[15], sum_load_max} - 17'd31;
        end else if (sum_valid & take_group) begin
            sum_max <= sum_group_max;
            reach_high <= {sum_group_max[15], sum_group_max} + 17'd31;
            reach_low <= {sum_group_max[15], sum_group_max} - 17'd31;
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            sum_saturated <= 1'b0;
        else
            sum_saturated <= sum_valid & ~sum_load & total[32];
    end

endmodule
