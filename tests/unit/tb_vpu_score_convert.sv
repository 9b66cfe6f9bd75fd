// ---------------------------------------------------------------------------
// tb_vpu_score_convert.sv    Vector testbench of the score conversion
// ---------------------------------------------------------------------------

module tb_vpu_score_convert;

    logic [15:0] score = 16'd0;
    logic [31:0] fixed;
    logic [15:0] integer_part;

    vpu_score_convert dut (
        .score        (score),
        .fixed        (fixed),
        .integer_part (integer_part)
    );

    initial begin
        string       path;
        int          handle;
        int          count;
        int          errors;
        logic [15:0] next_score;
        logic [31:0] expected_fixed;
        logic [15:0] expected_integer;

        if (!$value$plusargs("vectors=%s", path))
            $fatal(1, "no +vectors= file given");
        handle = $fopen(path, "r");
        if (handle == 0)
            $fatal(1, "cannot open %s", path);

        count = 0;
        errors = 0;
        while ($fscanf(handle, "%h %h %h", next_score, expected_fixed, expected_integer) == 3) begin
            score = next_score;
            #1;
            if (fixed !== expected_fixed || integer_part !== expected_integer) begin
                errors++;
                if (errors <= 10)
                    $display("MISMATCH %0d: score %04h gave %08h %04h, expected %08h %04h", count, score, fixed, integer_part, expected_fixed, expected_integer);
            end
            count++;
        end

        if (count == 0)
            $fatal(1, "no vectors read from %s", path);
        if (errors != 0)
            $fatal(1, "FAIL vpu_score_convert: %0d mismatches in %0d vectors", errors, count);
        $display("PASS vpu_score_convert: %0d vectors", count);
        $finish;
    end

endmodule
