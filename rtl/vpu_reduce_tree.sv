// ---------------------------------------------------------------------------
// vpu_reduce_tree.sv    Group maximum, alignment and sum of eight lanes
// ---------------------------------------------------------------------------

module vpu_reduce_tree (
    input  logic         clk,
    input  logic [127:0] key_in,
    input  logic [7:0]   key_valid,
    output logic [15:0]  group_max,
    input  logic         align,
    input  logic [159:0] value_in,
    input  logic [7:0]   value_valid,
    input  logic [127:0] value_key,
    input  logic [15:0]  value_max,
    output logic [23:0]  group_sum
);

    localparam int GROUP = 8;

    function automatic logic [15:0] larger(input logic [15:0] left, input logic [15:0] right);
        if ($signed(left) > $signed(right))
            larger = left;
        else
            larger = right;
    endfunction

    // -----------------------------------------------------------------------
    // Maximum of eight keys
    // -----------------------------------------------------------------------

    logic [15:0] keys [GROUP];
    logic [15:0] pairs [4];
    logic [3:0]  ahead [4];
    logic [3:0]  chosen;
    logic [15:0] maximum;

    // Pairs first, then all six comparisons of the four winners at once and
    // a one-hot select, which is one compare shorter than a three-level tree
    always_comb begin
        for (int lane = 0; lane < GROUP; lane++) begin
            keys[lane] = key_valid[lane] ? key_in[16 * lane +: 16] : 16'h8000;
        end
        for (int pair = 0; pair < 4; pair++) begin
            pairs[pair] = larger(keys[2 * pair], keys[2 * pair + 1]);
        end
        for (int first = 0; first < 4; first++) begin
            ahead[first][first] = 1'b1;
            for (int second = 0; second < 4; second++) begin
                if (second > first) begin
                    ahead[first][second] = $signed(pairs[first]) >= $signed(pairs[second]);
                    ahead[second][first] = ~ahead[first][second];
                end
            end
        end
        maximum = 16'd0;
        for (int pair = 0; pair < 4; pair++) begin
            chosen[pair] = &ahead[pair];
            maximum = maximum | (pairs[pair] & {16{chosen[pair]}});
        end
    end

    always_ff @(posedge clk) begin
        group_max <= maximum;
    end

    // -----------------------------------------------------------------------
    // Align stage
    // -----------------------------------------------------------------------

    function automatic logic [19:0] aligned_value(
        input logic [19:0] value,
        input logic        valid,
        input logic [15:0] key,
        input logic [15:0] reference,
        input logic        shift_enable
    );
        logic [16:0] distance;
        distance = {reference[15], reference} - {key[15], key};
        if (~valid)
            aligned_value = 20'd0;
        else if (~shift_enable)
            aligned_value = value;
        else if (distance >= 17'd20)
            aligned_value = 20'd0;
        else
            aligned_value = value >> distance[4:0];
    endfunction

    logic [19:0] stage1_aligned [GROUP];

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < GROUP; lane++) begin
            stage1_aligned[lane] <= aligned_value(value_in[20 * lane +: 20], value_valid[lane], value_key[16 * lane +: 16], value_max, align);
        end
    end

    // -----------------------------------------------------------------------
    // Add stage
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        group_sum <= 24'(stage1_aligned[0]) + 24'(stage1_aligned[1]) + 24'(stage1_aligned[2]) + 24'(stage1_aligned[3])
                   + 24'(stage1_aligned[4]) + 24'(stage1_aligned[5]) + 24'(stage1_aligned[6]) + 24'(stage1_aligned[7]);
    end

endmodule
