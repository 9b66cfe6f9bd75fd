// ---------------------------------------------------------------------------
// scan_shift_tb.sv    Scan shift through every chain of the netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS          = 16;
    localparam int  PATTERN_BITS    = 256;
    localparam real HALF_NS         = 5.0;
    localparam real FABRIC_PHASE_NS = 2.5;
    localparam int  REPORT_LIMIT    = 5;

    // One word a chain: bit 31 inverted, bit 30 fabric_clk, bits 23:0 length
    logic [31:0] chain_info [0:CHAINS-1];
    int          length     [0:CHAINS-1];
    bit          inverted   [0:CHAINS-1];
    bit          on_fabric  [0:CHAINS-1];
    int          compared   [0:CHAINS-1];
    int          mismatched [0:CHAINS-1];
    int          unknown    [0:CHAINS-1];
    int          cycles;

    // =======================================================================
    // Design
    // =======================================================================

    logic         core_clk   = 1'b0;
    logic         fabric_clk = 1'b0;
    logic [15:0]  scan_in    = '0;
    wire  [15:0]  scan_out;

    wire          in_ready;
    wire          out_valid;
    wire  [127:0] out_data;
    wire          scal_valid;
    wire  [31:0]  scal_data;
    wire          desc_ready;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire  [31:0]  ahb_hrdata;

    // Functional inputs are held, with both resets released
    roraima_vpu dut (
        .core_clk      (core_clk),
        .core_rst_n    (1'b1),
        .fabric_clk    (fabric_clk),
        .in_valid      (1'b0),
        .in_ready      (in_ready),
        .in_data       (128'd0),
        .out_valid     (out_valid),
        .out_ready     (1'b0),
        .out_data      (out_data),
        .scal_valid    (scal_valid),
        .scal_ready    (1'b0),
        .scal_data     (scal_data),
        .desc_valid    (1'b0),
        .desc_ready    (desc_ready),
        .desc_data     (64'd0),
        .ahb_hresetn   (1'b1),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (16'd0),
        .ahb_htrans    (2'b00),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Both clocks at the shift period, the fabric clock a quarter period late
    initial forever #(HALF_NS) core_clk = ~core_clk;

    initial begin
        #(FABRIC_PHASE_NS);
        forever #(HALF_NS) fabric_clk = ~fabric_clk;
    end

    // =======================================================================
    // Pattern
    // =======================================================================

    // A hash of chain and bit index, so every chain carries its own sequence
    function automatic logic pattern(input int chain, input int index);
        logic [31:0] mixed;
        mixed = 32'(index) * 32'h9E37_79B1 + 32'(chain) * 32'h85EB_CA6B + 32'h2545_F491;
        mixed = mixed ^ (mixed >> 15);
        mixed = mixed * 32'h2C1B_3C6D;
        mixed = mixed ^ (mixed >> 12);
        return mixed[16];
    endfunction

    // =======================================================================
    // Shift
    // =======================================================================

    int core_edges   = 0;
    int fabric_edges = 0;

    always @(posedge core_clk) core_edges = core_edges + 1;
    always @(posedge fabric_clk) fabric_edges = fabric_edges + 1;

    // After edge p the last flop of a chain of length L holds bit p - L. The
    // output is sampled mid-cycle, and the next bit is driven after it.
    task automatic shift_step(input bit fabric, input int edges);
        logic expected;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (on_fabric[chain] == fabric) begin
                if (edges >= length[chain] && edges < length[chain] + PATTERN_BITS) begin
                    expected = pattern(chain, edges - length[chain]) ^ inverted[chain];
                    compared[chain] = compared[chain] + 1;
                    if ($isunknown(scan_out[chain])) begin
                        unknown[chain] = unknown[chain] + 1;
                    end else if (scan_out[chain] !== expected) begin
                        mismatched[chain] = mismatched[chain] + 1;
                        if (mismatched[chain] <= REPORT_LIMIT)
                            $display("MISMATCH chain %0d bit %0d: scan_out %b, expected %b",
                                     chain, edges - length[chain], scan_out[chain], expected);
                    end
                end
                scan_in[chain] = pattern(chain, edges);
            end
        end
    endtask

    always @(negedge core_clk) shift_step(1'b0, core_edges);
    always @(negedge fabric_clk) shift_step(1'b1, fabric_edges);

    // =======================================================================
    // Sequence
    // =======================================================================

    initial begin : main
        string chains_file;
        bit    passed;

        if (!$value$plusargs("chains=%s", chains_file)) begin
            $display("SCAN SHIFT FAIL no +chains=FILE given");
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++)
            chain_info[chain] = 'x;
        $readmemh(chains_file, chain_info);

        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($isunknown(chain_info[chain]) || chain_info[chain][23:0] == 0) begin
                $display("SCAN SHIFT FAIL %s has no length for chain %0d", chains_file, chain);
                $finish;
            end
            length[chain]     = chain_info[chain][23:0];
            inverted[chain]   = chain_info[chain][31];
            on_fabric[chain]  = chain_info[chain][30];
            compared[chain]   = 0;
            mismatched[chain] = 0;
            unknown[chain]    = 0;
            scan_in[chain]    = pattern(chain, 0);
            if (length[chain] + PATTERN_BITS > cycles)
                cycles = length[chain] + PATTERN_BITS;
        end

        wait (core_edges > cycles && fabric_edges > cycles);
        @(negedge fabric_clk);
        @(negedge core_clk);

        passed = 1'b1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("CHAIN %0d clock %s length %0d inverted %0d compared %0d mismatched %0d unknown %0d",
                     chain, on_fabric[chain] ? "fabric_clk" : "core_clk", length[chain], inverted[chain],
                     compared[chain], mismatched[chain], unknown[chain]);
            if (compared[chain] != PATTERN_BITS || mismatched[chain] != 0 || unknown[chain] != 0)
                passed = 1'b0;
        end
        if (passed)
            $display("SCAN SHIFT PASS");
        else
            $display("SCAN SHIFT FAIL");
        $finish;
    end

endmodule
