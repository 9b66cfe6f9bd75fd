// ---------------------------------------------------------------------------
// tb_vpu_exp2.sv    Vector testbench of the base-2 exponential
// ---------------------------------------------------------------------------

module tb_vpu_exp2;

    localparam int LATENCY = 3;
    localparam int DEPTH = 4;

    logic        clk;
    logic [31:0] fixed = 32'd0;
    logic [15:0] maximum = 16'd0;
    logic [15:0] value;
    logic [17:0] term;

    vpu_exp2 dut (
        .clk     (clk),
        .fixed   (fixed),
        .maximum (maximum),
        .value   (value),
        .term    (term)
    );

    initial clk = 1'b0;
    always #5 clk = ~clk;

    logic [31:0] sent_fixed [DEPTH];
    logic [15:0] sent_maximum [DEPTH];
    logic [15:0] expected_value [DEPTH];
    logic [17:0] expected_term [DEPTH];
    int          count = 0;
    int          errors = 0;

    task automatic check(input int index);
        int slot;
        slot = index % DEPTH;
        if (value !== expected_value[slot] || term !== expected_term[slot]) begin
            errors++;
            if (errors <= 10)
                $display("MISMATCH %0d: S %08h M %04h gave %04h %05h, expected %04h %05h", index, sent_fixed[slot], sent_maximum[slot], value, term, expected_value[slot], expected_term[slot]);
        end
    endtask

    initial begin
        string       path;
        int          handle;
        logic [31:0] next_fixed;
        logic [15:0] next_maximum;
        logic [15:0] next_value;
        logic [17:0] next_term;

        if (!$value$plusargs("vectors=%s", path))
            $fatal(1, "no +vectors= file given");
        handle = $fopen(path, "r");
        if (handle == 0)
            $fatal(1, "cannot open %s", path);

        while ($fscanf(handle, "%h %h %h %h", next_fixed, next_maximum, next_value, next_term) == 4) begin
            @(negedge clk);
            if (count >= LATENCY)
                check(count - LATENCY);
            fixed = next_fixed;
            maximum = next_maximum;
            sent_fixed[count % DEPTH] = next_fixed;
            sent_maximum[count % DEPTH] = next_maximum;
            expected_value[count % DEPTH] = next_value;
            expected_term[count % DEPTH] = next_term;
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
            $fatal(1, "FAIL vpu_exp2: %0d mismatches in %0d vectors", errors, count);
        $display("PASS vpu_exp2: %0d vectors", count);
        $finish;
    end

endmodule
