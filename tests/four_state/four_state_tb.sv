// ---------------------------------------------------------------------------
// four_state_tb.sv    Unknown control outputs after reset, Icarus
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

    // =======================================================================
    // Constants
    // =======================================================================

    localparam real CORE_HALF_NS    = 0.5;
    localparam real FABRIC_HALF_NS  = 1.25;
    localparam real FABRIC_PHASE_NS = 0.37;
    localparam real SKEW_NS         = 0.1;
    localparam real CORE_RESET_NS   = 8.0;

    // The core enters reset two edges after core_rst_n falls, so its
    // registers take their reset values at the third edge.
    localparam int  CORE_RESET_EDGES   = 3;
    localparam int  FABRIC_RESET_EDGES = 1;

    localparam int  DESC_TIMEOUT   = 4000;
    localparam int  AHB_TIMEOUT    = 400;
    localparam int  DRAIN_CYCLES   = 3000;
    localparam real WATCHDOG_NS    = 20000.0;
    localparam int  REPORT_LIMIT   = 20;

    // Least traffic that makes the run worth judging
    localparam int  MIN_OUT_BEATS   = 24;
    localparam int  MIN_RECORDS     = 3;
    localparam int  MIN_AHB_OKAY    = 4;
    localparam int  MIN_AHB_ERROR   = 1;

    localparam logic [3:0] OP_RMSNORM   = 4'd1;
    localparam logic [3:0] OP_LOAD_GAIN = 4'd2;
    localparam logic [3:0] OP_ROPE      = 4'd3;
    localparam logic [3:0] OP_SOFTMAX   = 4'd4;
    localparam logic [3:0] OP_FINAL     = 4'd6;

    localparam logic [15:0] ADDR_ID        = 16'h0000;
    localparam logic [15:0] ADDR_STATUS    = 16'h0004;
    localparam logic [15:0] ADDR_FLAGS     = 16'h0008;
    localparam logic [15:0] ADDR_EPSILON   = 16'h0010;
    localparam logic [15:0] ADDR_STATS     = 16'h3000;
    localparam logic [15:0] ADDR_UNALIGNED = 16'h0002;

    // =======================================================================
    // Ports
    // =======================================================================

    logic         core_clk    = 1'b0;
    logic         core_rst_n  = 1'b0;
    logic         fabric_clk  = 1'b0;
    logic         in_valid    = 1'b0;
    wire          in_ready;
    logic [127:0] in_data     = '0;
    wire          out_valid;
    logic         out_ready   = 1'b0;
    wire  [127:0] out_data;
    wire          scal_valid;
    logic         scal_ready  = 1'b0;
    wire  [31:0]  scal_data;
    logic         desc_valid  = 1'b0;
    wire          desc_ready;
    logic [63:0]  desc_data   = '0;
    logic         ahb_hresetn = 1'b0;
    logic         ahb_hsel    = 1'b0;
    logic [15:0]  ahb_haddr   = '0;
    logic [1:0]   ahb_htrans  = 2'b00;
    logic         ahb_hwrite  = 1'b0;
    logic [2:0]   ahb_hsize   = 3'd2;
    logic [31:0]  ahb_hwdata  = '0;
    wire          ahb_hready;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire  [31:0]  ahb_hrdata;
    logic         scan_en     = 1'b0;
    logic [15:0]  scan_in     = '0;
    wire  [15:0]  scan_out;

    assign ahb_hready = ahb_hreadyout;

    roraima_vpu dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .fabric_clk    (fabric_clk),
        .in_valid      (in_valid),
        .in_ready      (in_ready),
        .in_data       (in_data),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .out_data      (out_data),
        .scal_valid    (scal_valid),
        .scal_ready    (scal_ready),
        .scal_data     (scal_data),
        .desc_valid    (desc_valid),
        .desc_ready    (desc_ready),
        .desc_data     (desc_data),
        .ahb_hresetn   (ahb_hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // =======================================================================
    // Clocks
    // =======================================================================

    initial forever #(CORE_HALF_NS) core_clk = ~core_clk;

    initial begin
        #(FABRIC_PHASE_NS);
        forever #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;
    end

    // =======================================================================
    // Unknown outputs
    // =======================================================================

    int  unknown_count = 0;
    int  core_reset_edges = 0;
    int  fabric_reset_edges = 0;
    bit  core_armed = 1'b0;
    bit  fabric_armed = 1'b0;

    task automatic report_unknown(input string name, input logic value);
        unknown_count = unknown_count + 1;
        $display("UNKNOWN %s = %b at %0.3f ns", name, value, $realtime);
        if (unknown_count >= REPORT_LIMIT)
            fail($sformatf("%0d samples of an unknown control output", unknown_count));
    endtask

    // Each domain is armed once its reset has acted and stays armed, because
    // a later reset drives the outputs to their reset values.
    always @(posedge core_clk) begin
        if (core_rst_n !== 1'b1)
            core_reset_edges = core_reset_edges + 1;
        if (core_reset_edges >= CORE_RESET_EDGES)
            core_armed = 1'b1;
    end

    always @(posedge fabric_clk) begin
        if (ahb_hresetn !== 1'b1)
            fabric_reset_edges = fabric_reset_edges + 1;
        if (fabric_reset_edges >= FABRIC_RESET_EDGES)
            fabric_armed = 1'b1;
    end

    // Sampled mid-cycle, where every output of its domain has settled
    always @(negedge core_clk) begin
        if (core_armed) begin
            if ($isunknown(in_ready))   report_unknown("in_ready", in_ready);
            if ($isunknown(desc_ready)) report_unknown("desc_ready", desc_ready);
            if ($isunknown(out_valid))  report_unknown("out_valid", out_valid);
            if ($isunknown(scal_valid)) report_unknown("scal_valid", scal_valid);
        end
    end

    always @(negedge fabric_clk) begin
        if (fabric_armed) begin
            if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", ahb_hreadyout);
            if ($isunknown(ahb_hresp))     report_unknown("ahb_hresp", ahb_hresp);
        end
    end

    // =======================================================================
    // Failure
    // =======================================================================

    task automatic fail(input string reason);
        $display("FOUR-STATE FAIL %s at %0.3f ns", reason, $realtime);
        $finish;
    endtask

    initial begin
        #(WATCHDOG_NS);
        fail("watchdog");
    end

    // =======================================================================
    // Data in
    // =======================================================================

    // Beats owed for accepted streamed descriptors. A core reset drops the
    // queue and every beat with it, so the count is cleared at that point.
    int          beats_owed = 0;
    int          beats_sent = 0;
    logic [15:0] element_base = 16'h3F80;

    function automatic logic [127:0] beat_word(input int index, input logic [15:0] base);
        logic [127:0] word;
        for (int lane = 0; lane < 8; lane++)
            word[16 * lane +: 16] = base + 16'((index * 8 + lane) % 29);
        return word;
    endfunction

    always @(posedge core_clk) begin
        if (in_valid && in_ready === 1'b1) begin
            beats_owed = beats_owed - 1;
            beats_sent = beats_sent + 1;
        end
        if (core_reset_edges >= CORE_RESET_EDGES && core_rst_n !== 1'b1)
            beats_owed = 0;
        #(SKEW_NS);
        in_valid = beats_owed > 0;
        in_data  = beat_word(beats_sent, element_base);
    end

    // =======================================================================
    // Sinks
    // =======================================================================

    int out_beats = 0;
    int records = 0;
    int sink_cycle = 0;

    // Both sinks stall one cycle in four, out of step with each other
    always @(posedge core_clk) begin
        if (out_valid === 1'b1 && out_ready)
            out_beats = out_beats + 1;
        if (scal_valid === 1'b1 && scal_ready)
            records = records + 1;
        sink_cycle = sink_cycle + 1;
        #(SKEW_NS);
        out_ready  = (sink_cycle % 4) != 3;
        scal_ready = (sink_cycle % 4) != 1;
    end

    // =======================================================================
    // Descriptors
    // =======================================================================

    function automatic logic [63:0] descriptor(input logic [3:0] opcode, input int length,
                                               input int entry, input logic [31:0] upper);
        logic [63:0] word;
        word        = '0;
        word[3:0]   = opcode;
        word[16:4]  = 13'(length);
        word[31:24] = 8'(entry);
        word[63:32] = upper;
        return word;
    endfunction

    function automatic int beats_of(input logic [63:0] word);
        case (word[3:0])
            OP_RMSNORM, OP_LOAD_GAIN, OP_ROPE, OP_SOFTMAX: return (int'(word[16:4]) + 7) / 8;
            default:                                       return 0;
        endcase
    endfunction

    task automatic send_descriptor(input logic [63:0] word);
        int waited;
        @(posedge core_clk);
        #(SKEW_NS);
        desc_valid = 1'b1;
        desc_data  = word;
        waited     = 0;
        @(posedge core_clk);
        while (desc_ready !== 1'b1) begin
            waited = waited + 1;
            if (waited > DESC_TIMEOUT)
                fail($sformatf("descriptor %016h not taken", word));
            @(posedge core_clk);
        end
        beats_owed = beats_owed + beats_of(word);
        #(SKEW_NS);
        desc_valid = 1'b0;
    endtask

    function automatic logic [31:0] rmsnorm_upper(input int length);
        return 32'((64'd1 << 32) / length);
    endfunction

    // =======================================================================
    // AHB-Lite master
    // =======================================================================

    int ahb_okay = 0;
    int ahb_error = 0;
    int ahb_cut = 0;

    task automatic fabric_step();
        @(posedge fabric_clk);
        #(SKEW_NS);
    endtask

    // One transfer from a fabric edge plus skew. A fabric reset from
    // another process ends the wait.
    task automatic ahb_transfer(input bit write, input logic [15:0] address,
                                input logic [31:0] wdata, input logic [2:0] size);
        int edges;
        bit done;
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = address;
        ahb_hwrite = write;
        ahb_hsize  = size;
        @(posedge fabric_clk);
        #(SKEW_NS);
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = wdata;
        edges      = 0;
        done       = 1'b0;
        while (!done) begin
            @(posedge fabric_clk);
            edges = edges + 1;
            if (ahb_hresetn !== 1'b1) begin
                ahb_cut = ahb_cut + 1;
                done    = 1'b1;
            end else if (ahb_hreadyout === 1'b1) begin
                if (ahb_hresp === 1'b1)
                    ahb_error = ahb_error + 1;
                else
                    ahb_okay = ahb_okay + 1;
                done = 1'b1;
            end else if (edges > AHB_TIMEOUT) begin
                fail($sformatf("AHB-Lite transfer at %04h not completed", address));
            end
        end
        #(SKEW_NS);
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================

    initial begin : main
        int row_start;

        $timeformat(-9, 3, " ns", 12);

        // Power-on reset of both domains
        repeat (4) fabric_step();
        core_rst_n = 1'b1;
        repeat (4) @(posedge core_clk);

        // Access in the first cycle with HRESETn high
        fabric_step();
        ahb_hresetn = 1'b1;
        ahb_transfer(1'b0, ADDR_ID, '0, 3'd2);
        ahb_transfer(1'b1, ADDR_EPSILON, 32'h0000_3728, 3'd2);
        ahb_transfer(1'b0, ADDR_EPSILON, '0, 3'd2);
        ahb_transfer(1'b0, ADDR_STATUS, '0, 3'd1);

        // Streamed and scalar operations with a bad descriptor between them
        element_base = 16'h3F80;
        send_descriptor(descriptor(OP_LOAD_GAIN, 64, 0, '0));
        send_descriptor(descriptor(OP_RMSNORM, 64, 0, rmsnorm_upper(64)));
        send_descriptor(descriptor(4'd0, 8, 0, '0));
        send_descriptor(descriptor(OP_SOFTMAX, 20, 3, 32'h1));
        send_descriptor(descriptor(OP_FINAL, 0, 3, 32'h0));
        fork
            ahb_transfer(1'b0, ADDR_STATS, '0, 3'd2);
            ahb_transfer(1'b0, ADDR_FLAGS, '0, 3'd2);
        join
        repeat (200) @(posedge core_clk);

        // Core reset in the middle of a long row
        row_start = beats_sent;
        send_descriptor(descriptor(OP_RMSNORM, 512, 0, rmsnorm_upper(512)));
        wait (beats_sent >= row_start + 24);
        #(0.23);
        core_rst_n = 1'b0;
        fork
            begin
                fabric_step();
                ahb_transfer(1'b0, ADDR_ID, '0, 3'd2);
            end
        join_none
        #(CORE_RESET_NS);

        // Descriptor offered in the first core cycle out of reset, which
        // follows the second edge after core_rst_n rises
        core_rst_n = 1'b1;
        @(posedge core_clk);
        send_descriptor(descriptor(OP_RMSNORM, 64, 0, rmsnorm_upper(64)));
        wait fork;

        // Fabric reset during a transfer, then an access in the first cycle
        // with HRESETn high
        fork
            ahb_transfer(1'b0, ADDR_STATUS, '0, 3'd2);
            begin
                repeat (2) @(posedge fabric_clk);
                #(SKEW_NS);
                ahb_hresetn = 1'b0;
                repeat (3) @(posedge fabric_clk);
                #(SKEW_NS);
            end
        join
        ahb_hresetn = 1'b1;
        ahb_transfer(1'b0, ADDR_ID, '0, 3'd2);
        ahb_transfer(1'b0, ADDR_UNALIGNED, '0, 3'd2);

        // Softmax after both resets
        element_base = 16'h4000;
        send_descriptor(descriptor(OP_SOFTMAX, 40, 5, 32'h1));
        ahb_transfer(1'b0, ADDR_STATUS, '0, 3'd2);

        // Drain
        repeat (DRAIN_CYCLES) @(posedge core_clk);

        $display("core reset edges %0d, fabric reset edges %0d", core_reset_edges, fabric_reset_edges);
        $display("data in beats %0d, data out beats %0d, scalar records %0d", beats_sent, out_beats, records);
        $display("AHB-Lite OKAY %0d, ERROR %0d, cut by reset %0d", ahb_okay, ahb_error, ahb_cut);
        $display("unknown control output samples %0d", unknown_count);

        if (out_beats < MIN_OUT_BEATS || records < MIN_RECORDS || ahb_okay < MIN_AHB_OKAY ||
            ahb_error < MIN_AHB_ERROR)
            fail("too little traffic to judge the outputs");
        if (unknown_count != 0)
            fail($sformatf("%0d samples of an unknown control output", unknown_count));
        $display("FOUR-STATE PASS");
        $finish;
    end

endmodule
