// ---------------------------------------------------------------------------
// tb_vpu_squarer.sv    Vector testbench of the squarer
// ---------------------------------------------------------------------------

module tb_vpu_squarer;

    logic [15:0] x = 16'd0;
    logic [15:0] square;
    logic [15:0] key;

    vpu_squarer dut (
        .x      (x),
        .square (square),
        .key    (key)
    );

    initial begin
        string       path;
        int          handle;
        int          count;
        int          errors;
        logic [15:0] next_x;
        logic [15:0] expected_square;
        logic [15:0] expected_key;

        if (!$value$plusargs("vectors=%s", path))
            $fatal(1, "no +vectors= file given");
        handle = $fopen(path, "r");
        if (handle == 0)
            $fatal(1, "cannot open %s", path);

        count = 0;
        errors = 0;
        while ($fscanf(handle, "%h %h %h", next_x, expected_square, expected_key) == 3) begin
            x = next_x;
            #1;
            if (square !== expected_square || key !== expected_key) begin
                errors++;
                if (errors <= 10)
                    $display("MISMATCH %0d: x %04h gave %04h key %04h, expected %04h key %04h", count, x, square, key, expected_square, expected_key);
            end
            count++;
        end

        if (count == 0)
            $fatal(1, "no vectors read from %s", path);
        if (errors != 0)
            $fatal(1, "FAIL vpu_squarer: %0d mismatches in %0d vectors", errors, count);
        $display("PASS vpu_squarer: %0d vectors", count);
        $finish;
    end

endmodule
