// ---------------------------------------------------------------------------
// tb_vpu_reduce_tree.sv    Vector testbench of the reduction tree
// ---------------------------------------------------------------------------

module tb_vpu_reduce_tree;

    localparam int MAX_LATENCY = 1;
    localparam int SUM_LATENCY = 2;
    localparam int DEPTH = 4;

    logic         clk;
    logic [127:0] key_in = '0;
    logic [7:0]   key_valid = '0;
    logic [15:0]  group_max;
    logic         align = 1'b0;
    logic [159:0] value_in = '0;
    logic [7:0]   value_valid = '0;
    logic [127:0] value_key = '0;
    logic [15:0]  value_max = '0;
    logic [23:0]  group_sum;

    vpu_reduce_tree dut (
        .clk         (clk),
        .key_in      (key_in),
        .key_valid   (key_valid),
        .group_max   (group_max),
        .align       (align),
        .value_in    (value_in),
        .value_valid (value_valid),
        .value_key   (value_key),
        .value_max   (value_max),
        .group_sum   (group_sum)
    );

    initial clk = 1'b0;
    always #5 clk = ~clk;

    logic [15:0] expected_max [DEPTH];
    logic [23:0] expected_sum [DEPTH];
    int          count = 0;
    int          errors = 0;

    task automatic check_max(input int index);
        if (group_max !== expected_max[index % DEPTH]) begin
            errors++;
            if (errors <= 10)
                $display("MISMATCH %0d: group maximum %04h, expected %04h", index, group_max, expected_max[index % DEPTH]);
        end
    endtask

    task automatic check_sum(input int index);
        if (group_sum !== expected_sum[index % DEPTH]) begin
            errors++;
            if (errors <= 10)
                $display("MISMATCH %0d: group sum %06h, expected %06h", index, group_sum, expected_sum[index % DEPTH]);
        end
    endtask

    initial begin
        string        path;
        int           handle;
        logic [127:0] next_keys;
        logic [7:0]   next_key_valid;
        logic [15:0]  next_max;
        logic         next_align;
        logic [159:0] next_values;
        logic [7:0]   next_value_valid;
        logic [127:0] next_value_keys;
        logic [15:0]  next_value_max;
        logic [23:0]  next_sum;

        if (!$value$plusargs("vectors=%s", path))
            $fatal(1, "no +vectors= file given");
        handle = $fopen(path, "r");
        if (handle == 0)
            $fatal(1, "cannot open %s", path);

        // Keys and values of one group go in together, and each result is
        // checked at its own latency
        while ($fscanf(handle, "%h %h %h %h %h %h %h %h %h", next_keys, next_key_valid, next_max, next_align, next_values, next_value_valid, next_value_keys, next_value_max, next_sum) == 9) begin
            @(negedge clk);
            if (count >= MAX_LATENCY)
                check_max(count - MAX_LATENCY);
            if (count >= SUM_LATENCY)
                check_sum(count - SUM_LATENCY);
            key_in = next_keys;
            key_valid = next_key_valid;
            align = next_align;
            value_in = next_values;
            value_valid = next_value_valid;
            value_key = next_value_keys;
            value_max = next_value_max;
            expected_max[count % DEPTH] = next_max;
            expected_sum[count % DEPTH] = next_sum;
            count++;
        end
        for (int index = count; index < count + SUM_LATENCY; index++) begin
            @(negedge clk);
            if (index - MAX_LATENCY < count)
                check_max(index - MAX_LATENCY);
            check_sum(index - SUM_LATENCY);
        end

        if (count == 0)
            $fatal(1, "no vectors read from %s", path);
        if (errors != 0)
            $fatal(1, "FAIL vpu_reduce_tree: %0d mismatches in %0d vectors", errors, count);
        $display("PASS vpu_reduce_tree: %0d vectors", count);
        $finish;
    end

endmodule
