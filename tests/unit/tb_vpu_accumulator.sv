// ---------------------------------------------------------------------------
// tb_vpu_accumulator.sv    Vector testbench of the accumulator loops
// ---------------------------------------------------------------------------

module tb_vpu_accumulator;

    logic        clk;
    logic        rst = 1'b1;
    logic        max_valid = 1'b0;
    logic        max_first = 1'b0;
    logic        max_load = 1'b0;
    logic [15:0] max_load_value = '0;
    logic [15:0] max_group = '0;
    logic [15:0] max_running;
    logic        max_raised;
    logic [15:0] max_rise;
    logic        sum_valid = 1'b0;
    logic        sum_first = 1'b0;
    logic        sum_load = 1'b0;
    logic [31:0] sum_load_value = '0;
    logic [15:0] sum_load_max = '0;
    logic [23:0] sum_group = '0;
    logic [15:0] sum_group_max = '0;
    logic [31:0] sum_value;
    logic [15:0] sum_max;
    logic        sum_saturated;

    vpu_accumulator dut (
        .clk            (clk),
        .rst            (rst),
        .max_valid      (max_valid),
        .max_first      (max_first),
        .max_load       (max_load),
        .max_load_value (max_load_value),
        .max_group      (max_group),
        .max_running    (max_running),
        .max_raised     (max_raised),
        .max_rise       (max_rise),
        .sum_valid      (sum_valid),
        .sum_first      (sum_first),
        .sum_load       (sum_load),
        .sum_load_value (sum_load_value),
        .sum_load_max   (sum_load_max),
        .sum_group      (sum_group),
        .sum_group_max  (sum_group_max),
        .sum_value      (sum_value),
        .sum_max        (sum_max),
        .sum_saturated  (sum_saturated)
    );

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // Expected registers after the edge that takes the last vector
    logic [15:0] expected_running;
    logic        expected_raised;
    logic [15:0] expected_rise;
    logic [31:0] expected_total;
    logic [15:0] expected_maximum;
    logic        expected_saturated;
    logic [1:0]  known;
    int          count = 0;
    int          errors = 0;
    int          raises = 0;
    int          saturations = 0;

    task automatic check(input int index);
        logic mismatch;
        mismatch = (max_raised !== expected_raised) || (sum_saturated !== expected_saturated);
        if (known[0])
            mismatch = mismatch || (max_running !== expected_running) || (max_rise !== expected_rise);
        if (known[1])
            mismatch = mismatch || (sum_value !== expected_total) || (sum_max !== expected_maximum);
        if (mismatch) begin
            errors++;
            if (errors <= 10)
                $display("MISMATCH %0d: max %04h raised %b rise %04h sum %08h under %04h saturated %b, expected %04h %b %04h %08h %04h %b", index, max_running, max_raised, max_rise, sum_value, sum_max, sum_saturated, expected_running, expected_raised, expected_rise, expected_total, expected_maximum, expected_saturated);
        end
        raises += int'(expected_raised);
        saturations += int'(expected_saturated);
    endtask

    initial begin
        string       path;
        int          handle;
        logic        next_max_valid;
        logic        next_max_first;
        logic        next_max_load;
        logic [15:0] next_max_load_value;
        logic [15:0] next_max_group;
        logic        next_sum_valid;
        logic        next_sum_first;
        logic        next_sum_load;
        logic [31:0] next_sum_load_value;
        logic [15:0] next_sum_load_max;
        logic [23:0] next_sum_group;
        logic [15:0] next_sum_group_max;
        logic [15:0] next_running;
        logic        next_raised;
        logic [15:0] next_rise;
        logic [31:0] next_total;
        logic [15:0] next_maximum;
        logic        next_saturated;
        logic [1:0]  next_known;

        if (!$value$plusargs("vectors=%s", path))
            $fatal(1, "no +vectors= file given");
        handle = $fopen(path, "r");
        if (handle == 0)
            $fatal(1, "cannot open %s", path);

        repeat (3) @(negedge clk);
        rst = 1'b0;

        // One vector per cycle, checked after the next edge
        while ($fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", next_max_valid, next_max_first, next_max_load, next_max_load_value, next_max_group, next_sum_valid, next_sum_first, next_sum_load, next_sum_load_value, next_sum_load_max, next_sum_group, next_sum_group_max, next_running, next_raised, next_rise, next_total, next_maximum, next_saturated, next_known) == 19) begin
            max_valid = next_max_valid;
            max_first = next_max_first;
            max_load = next_max_load;
            max_load_value = next_max_load_value;
            max_group = next_max_group;
            sum_valid = next_sum_valid;
            sum_first = next_sum_first;
            sum_load = next_sum_load;
            sum_load_value = next_sum_load_value;
            sum_load_max = next_sum_load_max;
            sum_group = next_sum_group;
            sum_group_max = next_sum_group_max;
            @(negedge clk);
            expected_running = next_running;
            expected_raised = next_raised;
            expected_rise = next_rise;
            expected_total = next_total;
            expected_maximum = next_maximum;
            expected_saturated = next_saturated;
            known = next_known;
            check(count);
            count++;
        end

        if (count == 0)
            $fatal(1, "no vectors read from %s", path);
        if (errors != 0)
            $fatal(1, "FAIL vpu_accumulator: %0d mismatches in %0d vectors", errors, count);
        $display("PASS vpu_accumulator: %0d vectors, %0d raises, %0d saturations", count, raises, saturations);
        $finish;
    end

endmodule
