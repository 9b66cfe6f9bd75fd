// ---------------------------------------------------------------------------
// tb_vpu_bf16_mul.sv    Vector testbench of the BF16 multiplier
// ---------------------------------------------------------------------------

module tb_vpu_bf16_mul;

    localparam int LATENCY = 2;
    localparam int DEPTH = 4;

    logic        clk;
    logic [15:0] a = 16'd0;
    logic [15:0] b = 16'd0;
    logic [15:0] product;

    vpu_bf16_mul dut (
        .clk     (clk),
        .a       (a),
        .b       (b),
        .product (product)
    );

    initial clk = 1'b0;
    always #5 clk = ~clk;

    logic [15:0] sent_a [DEPTH];
    logic [15:0] sent_b [DEPTH];
    logic [15:0] expected [DEPTH];
    int          count = 0;
    int          errors = 0;

    task automatic check(input int index);
        int slot;
        slot = index % DEPTH;
        if (product !== expected[slot]) begin
            errors++;
            if (errors <= 10)
                $display("MISMATCH %0d: %04h * %04h gave %04h, expected %04h", index, sent_a[slot], sent_b[slot], product, expected[slot]);
        end
    endtask

    initial begin
        string       path;
        int          handle;
        logic [15:0] next_a;
        logic [15:0] next_b;
        logic [15:0] next_expected;

        if (!$value$plusargs("vectors=%s", path))
            $fatal(1, "no +vectors= file given");
        handle = $fopen(path, "r");
        if (handle == 0)
            $fatal(1, "cannot open %s", path);

        // Stream one vector per cycle and check each one LATENCY cycles later
        while ($fscanf(handle, "%h %h %h", next_a, next_b, next_expected) == 3) begin
            @(negedge clk);
            if (count >= LATENCY)
                check(count - LATENCY);
            a = next_a;
            b = next_b;
            sent_a[count % DEPTH] = next_a;
            sent_b[count % DEPTH] = next_b;
            expected[count % DEPTH] = next_expected;
            count++;
        end
        for (int index = count - LATENCY; index < count; index++) begin
            @(negedge clk);
            if (index >= 0)
                check(index);
        end

        if (count == 0)
            $fatal(1, "no vectors read from %s", path);
        if (errors != 0)
            $fatal(1, "FAIL vpu_bf16_mul: %0d mismatches in %0d vectors", errors, count);
        $display("PASS vpu_bf16_mul: %0d vectors", count);
        $finish;
    end

endmodule
