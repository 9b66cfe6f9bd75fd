// ---------------------------------------------------------------------------
// roraima_vpu_tb.sv    Self-checking top-level testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module roraima_vpu_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam int  MAX_DESC = 2048;
  localparam int  MAX_IN   = 16384;
  localparam int  MAX_OUT  = 16384;
  localparam int  MAX_SCAL = 8192;
  localparam int  MAX_OPS  = 32768;

  localparam real FABRIC_HALF_NS    = 1.25;
  localparam real FABRIC_PHASE_NS   = 0.37;
  localparam real CORE_SKEW_NS      = 0.1;
  localparam real FABRIC_SKEW_NS    = 0.2;
  localparam real CORE_RESET_NS     = 7.5;
  localparam real FABRIC_STRETCH_NS = 0.05;
  localparam real CORE_SETTLE_NS    = 20.0;

  localparam int  WATCHDOG_CYCLES   = 20000;
  localparam int  AHB_TIMEOUT       = 400;
  localparam int  IDLE_POLLS        = 400;
  localparam int  QUIET_CYCLES      = 64;
  localparam real MIN_RATE          = 7.9;
  localparam int  LOOP_ROW_LENGTH   = 4096;
  localparam int  LOOP_SPLIT_LENGTH = 2048;

  localparam logic [31:0] ID_VALUE      = 32'h5256_0108;
  localparam logic [31:0] EPSILON_RESET = 32'h0000_3728;

  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_STATUS  = 16'h0004;
  localparam logic [15:0] ADDR_EPSILON = 16'h0010;
  localparam logic [15:0] ADDR_SPARE   = 16'h37D0;

  localparam logic [7:0] OP_WRITE       = 8'h01;
  localparam logic [7:0] OP_READ        = 8'h02;
  localparam logic [7:0] OP_WRITE_ERROR = 8'h03;
  localparam logic [7:0] OP_READ_ERROR  = 8'h04;
  localparam logic [7:0] OP_READ_ANY    = 8'h05;
  localparam logic [7:0] OP_WRITE_HALF  = 8'h06;
  localparam logic [7:0] OP_IDLE        = 8'h07;
  localparam logic [7:0] OP_WAIT_IN     = 8'h10;
  localparam logic [7:0] OP_WAIT_OUT    = 8'h11;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h12;
  localparam logic [7:0] OP_WAIT_IDLE   = 8'h13;
  localparam logic [7:0] OP_PAUSE_IN    = 8'h14;
  localparam logic [7:0] OP_POWER_UP    = 8'h20;
  localparam logic [7:0] OP_RESET_PAIR  = 8'h21;

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_CUT   = 2;

  localparam int RESET_NONE   = 0;
  localparam int RESET_CORE   = 1;
  localparam int RESET_FABRIC = 2;

  localparam int LIST_PRE  = 0;
  localparam int LIST_MID  = 1;
  localparam int LIST_POST = 2;

  localparam logic [31:0]  SENTINEL32  = 32'hDEC0_ADED;
  localparam logic [63:0]  SENTINEL64  = 64'hDEC0_ADED_5EED_F00D;
  localparam logic [127:0] SENTINEL128 = 128'hDEC0_ADED_5EED_F00D_0BAD_CAFE_D15E_A5ED;

  // =========================================================================
  // Ports
  // =========================================================================

  logic         core_clk      = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         fabric_clk    = 1'b0;
  logic         in_valid      = 1'b0;
  wire          in_ready;
  logic [127:0] in_data       = '0;
  wire          out_valid;
  logic         out_ready     = 1'b0;
  wire  [127:0] out_data;
  wire          scal_valid;
  logic         scal_ready    = 1'b0;
  wire  [31:0]  scal_data;
  logic         desc_valid    = 1'b0;
  wire          desc_ready;
  logic [63:0]  desc_data     = '0;
  logic         ahb_hresetn   = 1'b0;
  logic         ahb_hsel      = 1'b0;
  logic [15:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'd2;
  logic [31:0]  ahb_hwdata    = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  wire  [15:0]  scan_out;

  // Single-slave bus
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

  // =========================================================================
  // Run settings
  // =========================================================================

  string test_name       = "";
  bit    failed          = 1'b0;
  int    seed            = 1;
  real   period_ns       = 1.0;
  int    in_stall_pct    = 0;
  int    desc_stall_pct  = 0;
  int    out_stall_pct   = 0;
  int    scal_stall_pct  = 0;
  int    out_hold_cycles = 0;
  int    out_hold_every  = 0;
  bit    loop_mode       = 1'b0;
  bit    split_timing    = 1'b0;
  int    fabric_stretch  = 0;
  string case_prefix     = "";

  // =========================================================================
  // Clocks
  // =========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock starts 0.37 ns late and never shares an edge with the
  // core clock. With +fabric_stretch, that share of its cycles is 50 ps
  // longer, so its phase against the core clock drifts as between two
  // free-running oscillators.
  logic [31:0] rng_fabric       = 32'h5;
  int          fabric_stretched = 0;

  initial begin
    #(FABRIC_PHASE_NS);
    forever begin
      #(FABRIC_HALF_NS);
      fabric_clk = 1'b1;
      #(FABRIC_HALF_NS);
      fabric_clk = 1'b0;
      rng_fabric = xorshift(rng_fabric);
      if ((rng_fabric % 100) < fabric_stretch) begin
        fabric_stretched = fabric_stretched + 1;
        #(FABRIC_STRETCH_NS);
      end
    end
  end

  // =========================================================================
  // Case storage
  // =========================================================================

  string        case_name = "";
  logic [31:0]  count_mem [0:7];
  logic [63:0]  desc_mem  [0:MAX_DESC-1];
  logic [127:0] in_mem    [0:MAX_IN-1];
  logic [127:0] out_mem   [0:MAX_OUT-1];
  logic [31:0]  scal_mem  [0:MAX_SCAL-1];
  logic [63:0]  pre_mem   [0:MAX_OPS-1];
  logic [63:0]  mid_mem   [0:MAX_OPS-1];
  logic [63:0]  post_mem  [0:MAX_OPS-1];

  // Per-beat tables derived from the descriptors
  logic [3:0]   in_kind   [0:MAX_IN-1];
  logic [3:0]   in_elems  [0:MAX_IN-1];
  logic         in_first  [0:MAX_IN-1];
  int           in_gap    [0:MAX_IN-1];
  logic [3:0]   out_kind  [0:MAX_OUT-1];
  logic [3:0]   out_elems [0:MAX_OUT-1];
  int           out_gate  [0:MAX_OUT-1];
  int           in_desc   [0:MAX_IN-1];
  int           beats_before [0:MAX_DESC];
  int           desc_first_cycle [0:MAX_DESC-1];

  int n_desc = 0;
  int n_in   = 0;
  int n_out  = 0;
  int n_scal = 0;
  int n_pre  = 0;
  int n_post = 0;
  int n_mid  = 0;
  bit more_phases = 1'b0;

  // =========================================================================
  // Core-side state
  // =========================================================================

  int   cycle          = 0;
  int   phase_cycle    = 0;
  int   desc_sent      = 0;
  int   in_sent        = 0;
  int   out_seen       = 0;
  int   scal_seen      = 0;
  bit   sinks_on       = 1'b0;
  bit   streams_on     = 1'b0;
  bit   restart_req    = 1'b0;
  bit   auto_restart   = 1'b0;
  int   low_edges      = 0;
  int   high_edges     = 0;
  bit   out_wait       = 1'b0;
  bit   scal_wait      = 1'b0;
  logic [127:0] out_wait_data = '0;
  logic [31:0]  scal_wait_data = '0;
  int   last_progress  = 0;
  int   out_hold_left  = 0;
  int   prev_in_cycle  = 0;
  int   in_pause_beat  = -1;
  int   in_pause_left  = 0;
  int   core_resets    = 0;

  logic [31:0] rng_in   = 32'h1;
  logic [31:0] rng_desc = 32'h2;
  logic [31:0] rng_out  = 32'h3;
  logic [31:0] rng_scal = 32'h4;

  // Stream measurements by opcode
  int in_first_cycle  [1:6];
  int in_last_cycle   [1:6];
  int in_elements     [1:6];
  int out_first_cycle [1:6];
  int out_last_cycle  [1:6];
  int out_elements    [1:6];

  // Loop streams, 0 the row and 1 the split
  int loop_desc       [2];
  int loop_in_begin   [2];
  int loop_in_end     [2];
  int loop_out_end    [2];
  int loop_in_first   [2];
  int loop_in_last    [2];
  int loop_out_last   [2];
  int loop_rises      = 0;

  // Fabric-side state
  bit ahb_active         = 1'b0;
  bit ahb_active_before  = 1'b0;
  bit fabric_monitor_on  = 1'b0;
  int fabric_reset_edges = 0;
  int transfer_edges     = 0;
  real core_reset_offset = 0.53;

  // Reset sequences of ahb.hex
  int    sequences         = 0;
  int    power_up_count    = 0;
  real   lead_least        = 1.0e9;
  real   lead_most         = 0.0;
  string reset_note        = "";

  // =========================================================================
  // Helpers
  // =========================================================================

  // The failing process stops here, because $finish takes effect only at
  // the end of the time step and a second report would follow.
  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s [%s, %t]", reason, case_name, $realtime);
    failed = 1'b1;
    $finish;
    forever @(posedge core_clk);
  endtask

  function automatic string response_name(input int resp);
    case (resp)
      RESP_OKAY:  return "OKAY";
      RESP_ERROR: return "ERROR";
      default:    return "no response";
    endcase
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic bit descriptor_bad(input logic [63:0] d);
    logic [12:0] length;
    length = d[16:4];
    case (d[3:0])
      4'd1, 4'd2: return length == 0 || length > 4096 || length[2:0] != 0;
      4'd3:       return length == 0 || length > 128 || length[0];
      4'd4:       return length == 0 || length > 4096;
      4'd5:       return 1'b0;
      4'd6:       return ({1'b0, d[31:24]} + {5'b0, d[35:32]} + 9'd1) > 9'd256;
      default:    return 1'b1;
    endcase
  endfunction

  function automatic string opcode_name(input int op);
    case (op)
      1:       return "RMSNORM";
      2:       return "LOAD_GAIN";
      3:       return "ROPE";
      4:       return "SOFTMAX";
      5:       return "ROPE_ADVANCE";
      6:       return "SOFTMAX_FINAL";
      default: return "BAD";
    endcase
  endfunction

  function automatic string loop_stream_name(input int stream);
    if (stream == 0)
      return $sformatf("RMSNORM row of %0d elements", LOOP_ROW_LENGTH);
    return $sformatf("SOFTMAX split of %0d scores", LOOP_SPLIT_LENGTH);
  endfunction

  // Integer part of a score, floor(s) with the saturation at 2^15
  function automatic int score_integer(input logic [15:0] score);
    int exponent;
    int significand;
    exponent = score[14:7];
    if (exponent == 0)
      return 0;
    if (exponent >= 142)
      return score[15] ? -32768 : 32767;
    significand = 128 + score[6:0];
    if (score[15])
      significand = -significand;
    if (exponent >= 134)
      return significand <<< (exponent - 134);
    if (exponent < 103)
      return score[15] ? -1 : 0;
    return significand >>> (134 - exponent);
  endfunction

  // Groups of a new split whose largest integer part exceeds the running
  // maximum that the groups before them left
  function automatic int split_rises(input int first_beat, input int beats, input int length);
    int valid;
    int value;
    int group_max;
    int maximum;
    int rises;
    rises   = 0;
    maximum = 0;
    for (int b = 0; b < beats; b++) begin
      valid     = (length - 8 * b >= 8) ? 8 : length - 8 * b;
      group_max = -32768;
      for (int lane = 0; lane < valid; lane++) begin
        value = score_integer(in_mem[first_beat + b][16 * lane +: 16]);
        if (value > group_max)
          group_max = value;
      end
      if (b > 0 && group_max > maximum)
        rises = rises + 1;
      if (b == 0 || group_max > maximum)
        maximum = group_max;
    end
    return rises;
  endfunction

  // =========================================================================
  // Case loading
  // =========================================================================

  task automatic check_length(input string file, input bit filled_last, input bit sentinel_next);
    if (!filled_last || !sentinel_next)
      fail($sformatf("tests/cases/%s/%s does not hold the number of items given in count.hex", case_name, file));
  endtask

  task automatic load_case(input string name);
    string dir;
    case_name = name;
    dir = {"tests/cases/", name, "/"};

    for (int i = 0; i < 8; i++)
      count_mem[i] = SENTINEL32;
    $readmemh({dir, "count.hex"}, count_mem);
    for (int i = 0; i < 8; i++)
      if (count_mem[i] === SENTINEL32 || (^count_mem[i]) === 1'bx)
        fail($sformatf("tests/cases/%s/count.hex is missing or short", name));

    n_desc      = count_mem[0];
    n_in        = count_mem[1];
    n_out       = count_mem[2];
    n_scal      = count_mem[3];
    n_pre       = count_mem[4];
    n_post      = count_mem[5];
    n_mid       = count_mem[6];
    more_phases = count_mem[7] != 0;
    if (n_desc >= MAX_DESC || n_in >= MAX_IN || n_out >= MAX_OUT || n_scal >= MAX_SCAL ||
        n_pre >= MAX_OPS || n_post >= MAX_OPS || n_mid >= MAX_OPS)
      fail($sformatf("case %s exceeds the testbench storage", name));

    for (int i = 0; i <= n_desc; i++) desc_mem[i] = SENTINEL64;
    for (int i = 0; i <= n_in; i++)   in_mem[i]   = SENTINEL128;
    for (int i = 0; i <= n_out; i++)  out_mem[i]  = SENTINEL128;
    for (int i = 0; i <= n_scal; i++) scal_mem[i] = SENTINEL32;
    for (int i = 0; i <= n_pre; i++)  pre_mem[i]  = SENTINEL64;
    for (int i = 0; i <= n_mid; i++)  mid_mem[i]  = SENTINEL64;
    for (int i = 0; i <= n_post; i++) post_mem[i] = SENTINEL64;

    $readmemh({dir, "desc.hex"}, desc_mem);
    $readmemh({dir, "in.hex"},   in_mem);
    $readmemh({dir, "out.hex"},  out_mem);
    $readmemh({dir, "scal.hex"}, scal_mem);
    $readmemh({dir, "ahb.hex"},  pre_mem);
    $readmemh({dir, "mid.hex"},  mid_mem);
    $readmemh({dir, "post.hex"}, post_mem);

    check_length("desc.hex", n_desc == 0 || desc_mem[n_desc-1] !== SENTINEL64, desc_mem[n_desc] === SENTINEL64);
    check_length("in.hex",   n_in == 0   || in_mem[n_in-1]     !== SENTINEL128, in_mem[n_in]     === SENTINEL128);
    check_length("out.hex",  n_out == 0  || out_mem[n_out-1]   !== SENTINEL128, out_mem[n_out]   === SENTINEL128);
    check_length("scal.hex", n_scal == 0 || scal_mem[n_scal-1] !== SENTINEL32, scal_mem[n_scal] === SENTINEL32);
    check_length("ahb.hex",  n_pre == 0  || pre_mem[n_pre-1]   !== SENTINEL64, pre_mem[n_pre]    === SENTINEL64);
    check_length("mid.hex",  n_mid == 0  || mid_mem[n_mid-1]   !== SENTINEL64, mid_mem[n_mid]    === SENTINEL64);
    check_length("post.hex", n_post == 0 || post_mem[n_post-1] !== SENTINEL64, post_mem[n_post]  === SENTINEL64);

    index_case();
  endtask

  // Beat tables and RESCALE gates follow the descriptor rules of the
  // interface. A case whose files disagree with them is refused here.
  task automatic index_case();
    int in_base;
    int out_base;
    int record;
    int beats;
    int length;
    int op;
    int count;
    logic [63:0] d;
    logic [63:0] earlier;
    logic [31:0] r;
    bit finished;
    int previous;
    int others;
    int advances;
    int advances_between;
    int gap;
    int softmax_seen;
    int stream;
    logic [7:0] softmax_entries [4];

    in_base          = 0;
    out_base         = 0;
    record           = 0;
    previous         = -1;
    others           = 0;
    advances         = 0;
    advances_between = 0;
    softmax_seen     = 0;
    for (int s = 0; s < 2; s++) begin
      loop_desc[s]     = -1;
      loop_in_begin[s] = -1;
      loop_in_end[s]   = -1;
      loop_out_end[s]  = -1;
    end
    for (int i = 0; i < n_desc; i++) begin
      d      = desc_mem[i];
      op     = d[3:0];
      length = d[16:4];
      beats_before[i] = in_base;
      if (descriptor_bad(d)) begin
        others = others + 1;
        continue;
      end
      beats = (length + 7) / 8;

      if (op == 5) begin
        advances         = advances + 1;
        advances_between = advances_between + 1;
      end else if (op == 6) begin
        others = others + 1;
      end

      if (op >= 1 && op <= 4) begin
        if (in_base + beats > n_in)
          fail($sformatf("case %s: in.hex is shorter than its descriptors", case_name));

        // Idle cycles allowed before the first beat in the loop run, or -1
        // for no limit. No gap is allowed where no ordering rule holds the
        // descriptor back, which is taken to be a ROPE head on the words of
        // the head before it, or a new SOFTMAX split on an entry that no
        // recent split used, past at most the only ROPE_ADVANCE of the case.
        gap = -1;
        earlier = (previous >= 0) ? desc_mem[previous] : '0;
        if (previous >= 0 && earlier[3:0] == op && others == 0) begin
          if (op == 3 && advances_between == 0 && d[23:20] == earlier[23:20] && length <= earlier[16:4])
            gap = 0;
          if (op == 4 && d[32] && earlier[32] && advances_between <= 1 && advances == advances_between) begin
            gap = 0;
            for (int k = 0; k < 4 && k < softmax_seen; k++)
              if (softmax_entries[k] == d[31:24])
                gap = -1;
          end
        end
        if (op == 4) begin
          softmax_entries[softmax_seen % 4] = d[31:24];
          softmax_seen = softmax_seen + 1;
        end
        previous         = i;
        others           = 0;
        advances_between = 0;

        for (int b = 0; b < beats; b++) begin
          in_kind[in_base + b]  = op;
          in_elems[in_base + b] = (length - 8 * b >= 8) ? 4'd8 : 4'(length - 8 * b);
          in_first[in_base + b] = (b == 0);
          in_desc[in_base + b]  = i;
          in_gap[in_base + b]   = (b == 0) ? gap : 0;
        end
        // The first full row and the first new full split are the loop
        // streams
        stream = -1;
        if (op == 1 && length == LOOP_ROW_LENGTH && loop_desc[0] < 0)
          stream = 0;
        if (op == 4 && length == LOOP_SPLIT_LENGTH && d[32] && loop_desc[1] < 0)
          stream = 1;
        if (stream >= 0) begin
          loop_desc[stream]     = i;
          loop_in_begin[stream] = in_base;
          loop_in_end[stream]   = in_base + beats;
          loop_out_end[stream]  = out_base + beats;
        end

        in_base = in_base + beats;
      end

      if (op == 1 || op == 3 || op == 4) begin
        if (out_base + beats > n_out)
          fail($sformatf("case %s: out.hex is shorter than its descriptors", case_name));
        for (int b = 0; b < beats; b++) begin
          out_kind[out_base + b]  = op;
          out_elems[out_base + b] = (length - 8 * b >= 8) ? 4'd8 : 4'(length - 8 * b);
          out_gate[out_base + b]  = 0;
        end
      end

      if (op == 4) begin
        finished = 1'b0;
        while (!finished) begin
          if (record >= n_scal)
            fail($sformatf("case %s: SOFTMAX descriptor %0d has no END record", case_name, i));
          r = scal_mem[record];
          if (r[31:28] == 4'd1) begin
            if (r[27:16] >= beats)
              fail($sformatf("case %s: RESCALE record %0d names group %0d of %0d", case_name, record, r[27:16], beats));
            out_gate[out_base + r[27:16]] = record + 1;
          end else if (r[31:28] == 4'd2) begin
            finished = 1'b1;
          end else begin
            fail($sformatf("case %s: record %0d is not RESCALE or END", case_name, record));
          end
          record = record + 1;
        end
      end

      if (op == 6) begin
        count = d[35:32];
        for (int j = 0; j <= count + 1; j++) begin
          if (record >= n_scal)
            fail($sformatf("case %s: SOFTMAX_FINAL descriptor %0d is short of records", case_name, i));
          r = scal_mem[record];
          if (r[31:28] != ((j <= count) ? 4'd3 : 4'd4))
            fail($sformatf("case %s: record %0d is out of SHIFT and RECIP order", case_name, record));
          record = record + 1;
        end
      end

      if (op == 1 || op == 3 || op == 4)
        out_base = out_base + beats;
    end

    beats_before[n_desc] = in_base;
    if (in_base != n_in || out_base != n_out || record != n_scal)
      fail($sformatf("case %s: descriptors give %0d/%0d/%0d beats in/out/records, files hold %0d/%0d/%0d",
                     case_name, in_base, out_base, record, n_in, n_out, n_scal));

    // Loop streams and the share of rising groups
    if (loop_mode) begin
      for (int s = 0; s < 2; s++)
        if (loop_desc[s] < 0)
          fail($sformatf("case %s has no %s for the loop run", case_name, loop_stream_name(s)));
      beats      = loop_in_end[1] - loop_in_begin[1];
      loop_rises = split_rises(loop_in_begin[1], beats, LOOP_SPLIT_LENGTH);
      if (4 * loop_rises < beats)
        fail($sformatf("the loop %s raises the running maximum in %0d of %0d groups (%0.1f%%), below a quarter",
                       loop_stream_name(1), loop_rises, beats, 100.0 * loop_rises / beats));
    end
  endtask

  // =========================================================================
  // Core side: sources, sinks and port checks
  // =========================================================================

  always @(posedge core_clk) begin : core_side
    bit in_fire;
    bit desc_fire;
    bit restart_now;
    int records_before;
    int kind;

    cycle       = cycle + 1;
    phase_cycle = phase_cycle + 1;
    in_fire     = 1'b0;
    desc_fire   = 1'b0;
    restart_now = 1'b0;

    // Reset window
    if (core_rst_n !== 1'b1) begin
      low_edges  = low_edges + 1;
      high_edges = 0;
    end else begin
      high_edges = high_edges + 1;
      if (high_edges > 2)
        low_edges = 0;
    end

    // The core enters and leaves reset two edges after the pin, and its
    // flops take the reset one edge later. Ports are judged from the fourth
    // edge after the fall to the second edge after the rise.
    if (low_edges >= 4) begin
      if (in_ready !== 1'b0 || desc_ready !== 1'b0 || out_valid !== 1'b0 || scal_valid !== 1'b0)
        fail($sformatf("core reset: in_ready %b desc_ready %b out_valid %b scal_valid %b, all must be low",
                       in_ready, desc_ready, out_valid, scal_valid));
    end else if (sinks_on && low_edges == 0) begin
      if ((^{in_ready, desc_ready, out_valid, scal_valid}) === 1'bx)
        fail($sformatf("unknown handshake: in_ready %b desc_ready %b out_valid %b scal_valid %b",
                       in_ready, desc_ready, out_valid, scal_valid));
    end
    if (low_edges > 0) begin
      out_wait  = 1'b0;
      scal_wait = 1'b0;
    end

    // Data out
    records_before = scal_seen;
    if (sinks_on) begin
      if (out_wait && (out_valid !== 1'b1 || out_data !== out_wait_data))
        fail($sformatf("data out beat %0d withdrawn or changed before its transfer", out_seen));
      if (out_valid === 1'b1) begin
        if (out_seen >= n_out)
          fail($sformatf("data out beat %0d offered, only %0d expected", out_seen, n_out));
        if (out_gate[out_seen] > records_before)
          fail($sformatf("data out beat %0d offered before its RESCALE record %0d was accepted (%0d accepted)",
                         out_seen, out_gate[out_seen] - 1, records_before));
        if (out_ready) begin
          if (out_data !== out_mem[out_seen])
            fail($sformatf("data out beat %0d: got %032h expected %032h", out_seen, out_data, out_mem[out_seen]));
          kind = out_kind[out_seen];
          if (out_first_cycle[kind] < 0)
            out_first_cycle[kind] = cycle;
          out_last_cycle[kind] = cycle;
          out_elements[kind]   = out_elements[kind] + out_elems[out_seen];
          for (int s = 0; s < 2; s++)
            if (out_seen == loop_out_end[s] - 1)
              loop_out_last[s] = cycle;
          out_seen      = out_seen + 1;
          last_progress = cycle;
        end
      end
      out_wait      = out_valid === 1'b1 && !out_ready && low_edges == 0;
      out_wait_data = out_data;
    end

    // Scalar out
    if (sinks_on) begin
      if (scal_wait && (scal_valid !== 1'b1 || scal_data !== scal_wait_data))
        fail($sformatf("scalar record %0d withdrawn or changed before its transfer", scal_seen));
      if (scal_valid === 1'b1) begin
        if (scal_seen >= n_scal)
          fail($sformatf("scalar record %0d (%08h) offered, only %0d expected", scal_seen, scal_data, n_scal));
        if (scal_ready) begin
          if (scal_data !== scal_mem[scal_seen])
            fail($sformatf("scalar record %0d: got %08h expected %08h", scal_seen, scal_data, scal_mem[scal_seen]));
          scal_seen     = scal_seen + 1;
          last_progress = cycle;
        end
      end
      scal_wait      = scal_valid === 1'b1 && !scal_ready && low_edges == 0;
      scal_wait_data = scal_data;
    end

    // Data in is ready only for a descriptor that still takes beats
    if (sinks_on && low_edges == 0 && in_ready === 1'b1 && in_sent >= beats_before[desc_sent])
      fail($sformatf("in_ready high with no descriptor waiting for beats (%0d descriptors, %0d beats taken)",
                     desc_sent, in_sent));

    // Once a loop stream has its first beat, both sides of data in stay
    // high until its last
    if (loop_mode && streams_on)
      for (int s = 0; s < 2; s++)
        if (in_sent > loop_in_begin[s] && in_sent < loop_in_end[s]) begin
          if (in_valid !== 1'b1)
            fail($sformatf("in_valid fell at group %0d of %0d of the loop %s", in_sent - loop_in_begin[s],
                           loop_in_end[s] - loop_in_begin[s], loop_stream_name(s)));
          if (in_ready !== 1'b1)
            fail($sformatf("in_ready fell at group %0d of %0d of the loop %s", in_sent - loop_in_begin[s],
                           loop_in_end[s] - loop_in_begin[s], loop_stream_name(s)));
        end

    // Descriptors and data in
    if (streams_on) begin
      if (desc_valid && desc_ready === 1'b1) begin
        desc_fire     = 1'b1;
        desc_sent     = desc_sent + 1;
        last_progress = cycle;
      end
      if (in_valid && in_ready === 1'b1) begin
        in_fire = 1'b1;
        if (loop_mode && in_gap[in_sent] >= 0 && cycle - prev_in_cycle - 1 > in_gap[in_sent])
          fail($sformatf("data in beat %0d waited %0d cycles %s", in_sent, cycle - prev_in_cycle - 1,
                         in_first[in_sent] ? "behind a descriptor of its kind" : "inside its descriptor"));
        prev_in_cycle = cycle;
        if (in_first[in_sent])
          desc_first_cycle[in_desc[in_sent]] = cycle;
        kind = in_kind[in_sent];
        if (in_first_cycle[kind] < 0)
          in_first_cycle[kind] = cycle;
        in_last_cycle[kind] = cycle;
        in_elements[kind]   = in_elements[kind] + in_elems[in_sent];
        for (int s = 0; s < 2; s++) begin
          if (in_sent == loop_in_begin[s])
            loop_in_first[s] = cycle;
          if (in_sent == loop_in_end[s] - 1)
            loop_in_last[s] = cycle;
        end
        in_sent       = in_sent + 1;
        last_progress = cycle;
      end
    end

    // Reload after a core reset. The fourth edge is inside the reset, and the
    // new phase's first descriptor and beat are offered from there through
    // the first cycle after it.
    if (auto_restart && low_edges == 4) begin
      load_case(case_name);
      restart_req = 1'b1;
    end

    if (restart_req) begin
      desc_sent   = 0;
      in_sent     = 0;
      out_seen    = 0;
      scal_seen   = 0;
      out_wait    = 1'b0;
      scal_wait   = 1'b0;
      phase_cycle = 0;
      for (int k = 1; k <= 6; k++) begin
        in_first_cycle[k]  = -1;
        in_last_cycle[k]   = -1;
        in_elements[k]     = 0;
        out_first_cycle[k] = -1;
        out_last_cycle[k]  = -1;
        out_elements[k]    = 0;
      end
      for (int s = 0; s < 2; s++) begin
        loop_in_first[s] = -1;
        loop_in_last[s]  = -1;
        loop_out_last[s] = -1;
      end
      for (int i = 0; i < n_desc; i++)
        desc_first_cycle[i] = -1;
      in_pause_beat = -1;
      in_pause_left = 0;
      streams_on    = 1'b1;
      restart_now   = 1'b1;
      restart_req   = 1'b0;
      last_progress = cycle;
    end

    // Watchdog
    if (cycle - last_progress > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no transfer for %0d cycles, descriptors %0d/%0d, in %0d/%0d, out %0d/%0d, records %0d/%0d",
                     WATCHDOG_CYCLES, desc_sent, n_desc, in_sent, n_in, out_seen, n_out, scal_seen, n_scal));

    #(CORE_SKEW_NS);

    // Descriptor source
    rng_desc = xorshift(rng_desc);
    if (!streams_on) begin
      desc_valid = 1'b0;
    end else if (restart_now || !desc_valid || desc_fire) begin
      if (desc_sent < n_desc && (restart_now || (rng_desc % 100) >= desc_stall_pct)) begin
        desc_valid = 1'b1;
        desc_data  = desc_mem[desc_sent];
      end else begin
        desc_valid = 1'b0;
      end
    end

    // Data in source
    rng_in = xorshift(rng_in);
    if (!streams_on) begin
      in_valid = 1'b0;
    end else if (restart_now || !in_valid || in_fire) begin
      if (in_sent == in_pause_beat && in_pause_left > 0) begin
        in_valid      = 1'b0;
        in_pause_left = in_pause_left - 1;
      end else if (in_sent < n_in && (restart_now || (rng_in % 100) >= in_stall_pct)) begin
        in_valid = 1'b1;
        in_data  = in_mem[in_sent];
      end else begin
        in_valid = 1'b0;
      end
    end

    // Data out sink
    rng_out = xorshift(rng_out);
    if (!sinks_on) begin
      out_ready = 1'b0;
    end else if (out_hold_left > 0) begin
      out_ready     = 1'b0;
      out_hold_left = out_hold_left - 1;
    end else begin
      if (out_hold_every > 0 && phase_cycle % out_hold_every == out_hold_every - 1)
        out_hold_left = out_hold_cycles;
      out_ready = (rng_out % 100) >= out_stall_pct;
    end

    // Scalar out sink
    rng_scal = xorshift(rng_scal);
    scal_ready = sinks_on && (rng_scal % 100) >= scal_stall_pct;
  end

  // =========================================================================
  // Fabric side: AHB-Lite master
  // =========================================================================

  task automatic fabric_step();
    @(posedge fabric_clk);
    #(FABRIC_SKEW_NS);
  endtask

  // Idle bus, in a fabric reset as well. The master clears ahb_active at the
  // edge of the last response cycle, and the bus counts as idle only when
  // the flag was also clear at the edge before.
  always @(posedge fabric_clk) begin : fabric_monitor
    if (ahb_hresetn !== 1'b1)
      fabric_reset_edges = fabric_reset_edges + 1;
    else
      fabric_reset_edges = 0;
    if (fabric_monitor_on && !ahb_active && !ahb_active_before &&
        (ahb_hresetn === 1'b1 || fabric_reset_edges >= 2)) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("idle AHB-Lite bus shows HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));
    end
    ahb_active_before = ahb_active;
  end

  task automatic assert_reset(input int kind);
    if (kind == RESET_FABRIC) begin
      ahb_hresetn = 1'b0;
      ahb_hsel    = 1'b0;
      ahb_htrans  = 2'b00;
      ahb_hwrite  = 1'b0;
    end else begin
      core_rst_n  = 1'b0;
      core_resets = core_resets + 1;
      fork
        begin
          #(CORE_RESET_NS);
          core_rst_n = 1'b1;
        end
      join_none
    end
  endtask

  task automatic pulse_fabric_reset();
    assert_reset(RESET_FABRIC);
    repeat (3) @(posedge fabric_clk);
    #(FABRIC_SKEW_NS);
    ahb_hresetn = 1'b1;
  endtask

  // One transfer, called and returning at a fabric edge plus the skew. With
  // reset_after >= 0 the given reset is asserted that many edges after the
  // address phase, whether or not the transfer has ended by then. A fabric
  // reset is held for three edges and released on return, and the caller's
  // next address phase then falls in the first cycle with HRESETn high.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input int reset_after, input int reset_kind,
                              output logic [31:0] rdata, output int resp);
    int edges;
    bit done;
    bit error_seen;
    int place;

    // Address phase
    ahb_active = 1'b1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
    @(posedge fabric_clk);
    if (ahb_hreadyout !== 1'b1)
      fail($sformatf("address phase at %04h met HREADY low", address));
    #(FABRIC_SKEW_NS);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;

    // Data phase, place 0 at edge plus skew, 1 at an edge, 2 elsewhere
    edges      = 0;
    place      = 0;
    done       = 1'b0;
    error_seen = 1'b0;
    resp       = RESP_OKAY;
    rdata      = '0;
    forever begin
      if (edges == reset_after) begin
        if (reset_kind == RESET_FABRIC) begin
          if (place == 1)
            #(FABRIC_SKEW_NS);
          assert_reset(RESET_FABRIC);
          if (!done)
            resp = RESP_CUT;
          done       = 1'b1;
          ahb_active = 1'b0;
          repeat (3) @(posedge fabric_clk);
          #(FABRIC_SKEW_NS);
          ahb_hresetn = 1'b1;
          place       = 0;
          break;
        end else begin
          #(core_reset_offset);
          assert_reset(RESET_CORE);
          place = 2;
        end
      end
      if (done && edges >= reset_after)
        break;

      @(posedge fabric_clk);
      place = 1;
      edges = edges + 1;
      if (!done) begin
        if (ahb_hresetn !== 1'b1) begin
          resp = RESP_CUT;
          done = 1'b1;
        end else if (ahb_hreadyout === 1'b1) begin
          if (ahb_hresp === 1'b1) begin
            if (!error_seen)
              fail($sformatf("transfer at %04h ended with a one-cycle ERROR", address));
            resp = RESP_ERROR;
          end else begin
            if (error_seen)
              fail($sformatf("transfer at %04h withdrew its ERROR response", address));
            resp  = RESP_OKAY;
            rdata = ahb_hrdata;
          end
          done           = 1'b1;
          transfer_edges = edges;
        end else if (ahb_hresp === 1'b1) begin
          error_seen = 1'b1;
        end else if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0) begin
          fail($sformatf("transfer at %04h: HREADYOUT %b HRESP %b", address, ahb_hreadyout, ahb_hresp));
        end else if (error_seen) begin
          fail($sformatf("transfer at %04h withdrew its ERROR response", address));
        end
        if (done)
          ahb_active = 1'b0;
        else if (edges > AHB_TIMEOUT)
          fail($sformatf("transfer at %04h not completed after %0d fabric cycles", address, edges));
      end
    end

    if (place == 1)
      #(FABRIC_SKEW_NS);
    else if (place == 2)
      fabric_step();
  endtask

  task automatic ahb_idle();
    ahb_active = 1'b1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b00;
    @(posedge fabric_clk);
    #(FABRIC_SKEW_NS);
    ahb_hsel = 1'b0;
    @(posedge fabric_clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("IDLE transfer answered HREADYOUT %b HRESP %b, expected a zero-wait OKAY",
                     ahb_hreadyout, ahb_hresp));
    ahb_active = 1'b0;
    #(FABRIC_SKEW_NS);
  endtask

  task automatic ahb_expect(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            input int expect_resp, input bit compare, input logic [31:0] expect_data,
                            input string what);
    logic [31:0] rdata;
    int resp;
    string direction;
    direction = "read";
    if (write)
      direction = "write";
    ahb_transfer(write, address, wdata, 3'd2, -1, RESET_NONE, rdata, resp);
    if (resp != expect_resp)
      fail($sformatf("%s: %s %04h answered %s, expected %s", what, direction, address,
                     response_name(resp), response_name(expect_resp)));
    if (compare && rdata !== expect_data)
      fail($sformatf("%s: read %04h gave %08h expected %08h", what, address, rdata, expect_data));
    last_progress = cycle;
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] rdata;
    int resp;
    for (int poll = 0; poll < IDLE_POLLS; poll++) begin
      ahb_transfer(1'b0, ADDR_STATUS, 32'h0, 3'd2, -1, RESET_NONE, rdata, resp);
      if (resp != RESP_OKAY)
        fail($sformatf("%s: STATUS read answered ERROR", what));
      last_progress = cycle;
      if (rdata[0] == 1'b0)
        return;
    end
    fail($sformatf("%s: STATUS BUSY still set after %0d reads", what, IDLE_POLLS));
  endtask

  // Both resets with core_rst_n released first. Its edges fall offset_ps
  // after a fabric edge, and HRESETn rises just after the fabric edge that
  // ends the spacing. The task returns the settle count of fabric cycles
  // after HRESETn rises, so the next address phase starts there.
  task automatic reset_sequence(input bit power_up, input int offset_ps, input logic [31:0] setting,
                                input string what);
    int  spacing;
    int  settle;
    int  hold;
    real offset;
    real released;
    real lead;
    string kind;

    spacing = setting[7:0];
    settle  = setting[15:8];
    hold    = setting[23:16];
    offset  = offset_ps / 1000.0;
    kind    = power_up ? "power-up" : "mid-run";
    if (offset_ps < 200 || offset_ps > 2450 || hold < 3 || (power_up && hold < 64))
      fail($sformatf("%s: reset sequence with offset %0d ps and hold %0d is outside the reset rules",
                     what, offset_ps, hold));

    ahb_hresetn = 1'b0;
    if (!power_up) begin
      repeat (2) @(posedge fabric_clk);
      #(offset);
    end
    core_rst_n  = 1'b0;
    core_resets = core_resets + 1;
    repeat (hold) @(posedge fabric_clk);
    #(offset);
    core_rst_n = 1'b1;
    released   = $realtime;

    repeat (spacing + 1) @(posedge fabric_clk);
    #(FABRIC_SKEW_NS);
    ahb_hresetn = 1'b1;
    lead        = $realtime - released;
    repeat (settle) fabric_step();

    // The next address phase is sampled at the coming edge
    if ($realtime - released + 2.0 * FABRIC_HALF_NS < CORE_SETTLE_NS)
      fail($sformatf("%s: the first access would start %0.2f ns after core_rst_n rises, under %0.1f ns",
                     what, $realtime - released + 2.0 * FABRIC_HALF_NS, CORE_SETTLE_NS));

    sequences = sequences + 1;
    if (power_up)
      power_up_count = power_up_count + 1;
    if (lead < lead_least)
      lead_least = lead;
    if (lead > lead_most)
      lead_most = lead;
    reset_note = $sformatf(" after %s sequence %0d (core_rst_n released %0.2f ns before HRESETn, first access %0d fabric cycles after HRESETn)",
                           kind, sequences, lead, settle);
  endtask

  task automatic run_ops(input int list);
    int count;
    logic [63:0] op;
    logic [7:0]  kind;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] rdata;
    int resp;
    string what;
    string list_name;

    count = (list == LIST_PRE) ? n_pre : (list == LIST_MID) ? n_mid : n_post;
    list_name = "post.hex";
    if (list == LIST_PRE)
      list_name = "ahb.hex";
    else if (list == LIST_MID)
      list_name = "mid.hex";
    for (int i = 0; i < count; i++) begin
      op      = (list == LIST_PRE) ? pre_mem[i] : (list == LIST_MID) ? mid_mem[i] : post_mem[i];
      kind    = op[63:56];
      address = op[47:32];
      data    = op[31:0];
      what    = $sformatf("%s operation %0d%s", list_name, i, reset_note);
      case (kind)
        OP_WRITE:       ahb_expect(1'b1, address, data, RESP_OKAY, 1'b0, '0, what);
        OP_READ:        ahb_expect(1'b0, address, '0, RESP_OKAY, 1'b1, data, what);
        OP_WRITE_ERROR: ahb_expect(1'b1, address, data, RESP_ERROR, 1'b0, '0, what);
        OP_READ_ERROR:  ahb_expect(1'b0, address, '0, RESP_ERROR, 1'b0, '0, what);
        OP_READ_ANY:    ahb_expect(1'b0, address, '0, RESP_OKAY, 1'b0, '0, what);
        OP_WRITE_HALF: begin
          ahb_transfer(1'b1, address, data, 3'd1, -1, RESET_NONE, rdata, resp);
          if (resp != RESP_ERROR)
            fail($sformatf("%s: halfword write %04h answered OKAY, expected ERROR", what, address));
        end
        OP_IDLE:        ahb_idle();
        OP_WAIT_IN: begin
          while (in_sent < data) fabric_step();
        end
        OP_WAIT_OUT: begin
          while (out_seen < data) fabric_step();
        end
        OP_WAIT_CYCLES: begin
          repeat (data) @(posedge core_clk);
          fabric_step();
        end
        OP_WAIT_IDLE:   wait_idle(what);
        OP_PAUSE_IN: begin
          in_pause_left = data;
          in_pause_beat = address;
        end
        OP_POWER_UP:    reset_sequence(1'b1, address, data, what);
        OP_RESET_PAIR:  reset_sequence(1'b0, address, data, what);
        default:        fail($sformatf("%s: unknown kind %02h", what, kind));
      endcase
    end
  endtask

  // =========================================================================
  // Phases
  // =========================================================================

  function automatic bit phase_done();
    return desc_sent == n_desc && in_sent == n_in && out_seen == n_out && scal_seen == n_scal;
  endfunction

  task automatic start_streams();
    restart_req = 1'b1;
    while (restart_req) @(posedge core_clk);
  endtask

  task automatic wait_phase_done();
    while (!phase_done()) @(posedge core_clk);
  endtask

  task automatic finish_phase();
    repeat (QUIET_CYCLES) @(posedge core_clk);
    fabric_step();
    run_ops(LIST_POST);
    $display("phase %s: %0d descriptors, %0d beats in, %0d beats out, %0d records, %0d+%0d+%0d AHB-Lite operations, ended at %t",
             case_name, n_desc, n_in, n_out, n_scal, n_pre, n_mid, n_post, $realtime);
    if (loop_mode)
      report_loop();
    if (split_timing)
      check_split_runs();
  endtask

  // The sources go quiet before the next case is loaded, because they would
  // otherwise offer its items from the previous case's counts.
  task automatic run_phase(input string name);
    streams_on = 1'b0;
    @(posedge core_clk);
    load_case(name);
    fabric_step();
    run_ops(LIST_PRE);
    start_streams();
    fork
      begin
        fabric_step();
        run_ops(LIST_MID);
      end
      wait_phase_done();
    join
    finish_phase();
  endtask

  task automatic run_phases(input string test);
    int k;
    k = 0;
    more_phases = 1'b1;
    while (more_phases) begin
      run_phase($sformatf("%s_%0d", test, k));
      k = k + 1;
    end
  endtask

  // =========================================================================
  // Stream rates
  // =========================================================================

  function automatic real stream_rate(input int elements, input int first, input int last);
    if (first < 0 || last < first)
      return 0.0;
    return elements * 1.0 / (last - first + 1);
  endfunction

  task automatic report_rates(input bit figure);
    real rate;
    real least;
    int  op;
    least = 1.0e9;
    for (int s = 0; s < 3; s++) begin
      op = (s == 0) ? 1 : (s == 1) ? 3 : 4;
      if (figure && (in_elements[op] == 0 || out_elements[op] == 0))
        fail($sformatf("workload has no %s stream", opcode_name(op)));
      if (in_elements[op] == 0)
        continue;
      rate = stream_rate(in_elements[op], in_first_cycle[op], in_last_cycle[op]);
      $display("%s data in, %0d elements in %0d cycles, %0.3f elements per cycle", opcode_name(op),
               in_elements[op], in_last_cycle[op] - in_first_cycle[op] + 1, rate);
      if (rate < least) least = rate;
      rate = stream_rate(out_elements[op], out_first_cycle[op], out_last_cycle[op]);
      $display("%s data out, %0d elements in %0d cycles, %0.3f elements per cycle", opcode_name(op),
               out_elements[op], out_last_cycle[op] - out_first_cycle[op] + 1, rate);
      if (rate < least) least = rate;
    end
    if (figure) begin
      $display("FIGURE elements_per_cycle %0.3f", least);
      if (least < MIN_RATE)
        fail($sformatf("least stream rate %0.3f elements per cycle is below %0.1f", least, MIN_RATE));
    end
  endtask

  // Cycles count both end beats, so a stream without a stall spans as many
  // input cycles as it has groups
  task automatic report_loop();
    int groups;
    int span;
    for (int s = 0; s < 2; s++) begin
      if (loop_in_first[s] < 0 || loop_in_last[s] < 0 || loop_out_last[s] < 0)
        fail($sformatf("the loop %s was not seen from its first input beat to its last output beat",
                       loop_stream_name(s)));
      groups = loop_in_end[s] - loop_in_begin[s];
      span   = loop_in_last[s] - loop_in_first[s] + 1;
      $display("loop %s: %0d groups fed, %0d cycles from the first to the last input beat, %0d to the last output beat, %0d input cycles missed",
               loop_stream_name(s), groups, span, loop_out_last[s] - loop_in_first[s] + 1, span - groups);
    end
    groups = loop_in_end[1] - loop_in_begin[1];
    $display("loop %s: %0d of %0d groups raise the running maximum (%0.1f%%), counted by the testbench from the scores",
             loop_stream_name(1), loop_rises, groups, 100.0 * loop_rises / groups);
  endtask

  // =========================================================================
  // Split timing
  // =========================================================================

  function automatic bit softmax_good(input logic [63:0] d);
    return d[3:0] == 4'd4 && !descriptor_bad(d);
  endfunction

  // A run is two or more good SOFTMAX descriptors in a row with the same
  // NEW_SPLIT and distinct entries. Each split must take its first beat in
  // the cycle after the last beat of the one before, or one cycle later
  // when it continues a split.
  task automatic check_split_runs();
    int first;
    int last;
    int expected;
    int span;
    bit distinct;
    logic [63:0] d;
    string kind;
    string mismatch;

    mismatch = "";
    first    = 0;
    while (first < n_desc) begin
      last     = first;
      expected = 0;
      if (softmax_good(desc_mem[first])) begin
        while (last + 1 < n_desc) begin
          d = desc_mem[last + 1];
          if (!softmax_good(d) || d[32] != desc_mem[first][32])
            break;
          distinct = 1'b1;
          for (int k = first; k <= last; k++)
            if (desc_mem[k][31:24] == d[31:24])
              distinct = 1'b0;
          if (!distinct)
            break;
          expected = expected + (desc_mem[last][16:4] + 7) / 8 + (d[32] ? 0 : 1);
          last     = last + 1;
        end
      end
      if (last > first) begin
        if (desc_first_cycle[first] < 0 || desc_first_cycle[last] < 0)
          fail($sformatf("SOFTMAX descriptors %0d to %0d were not all seen on data in", first, last));
        span = desc_first_cycle[last] - desc_first_cycle[first];
        kind = desc_mem[first][32] ? "new" : "continued";
        $display("%s SOFTMAX splits, descriptors %0d to %0d: %0d cycles from the first beat of the first to the first beat of the last, %0d expected",
                 kind, first, last, span, expected);
        if (span != expected && mismatch == "")
          mismatch = $sformatf("%s SOFTMAX splits, descriptors %0d to %0d: %0d cycles from the first beat of the first to the first beat of the last, expected exactly %0d",
                               kind, first, last, span, expected);
      end
      first = last + 1;
    end

    // Every run is reported before the first mismatch fails the phase
    if (mismatch != "")
      fail(mismatch);
  endtask

  // =========================================================================
  // Reset runs
  // =========================================================================

  // The first access after a core reset may still meet the core in reset,
  // so it may end with ERROR. Accesses from eight fabric cycles later on
  // must complete OKAY.
  task automatic check_after_core_reset(input string what);
    logic [31:0] rdata;
    int resp;

    ahb_transfer(1'b0, ADDR_ID, '0, 3'd2, -1, RESET_NONE, rdata, resp);
    if (resp == RESP_OKAY && rdata !== ID_VALUE)
      fail($sformatf("%s: first read of ID after the core reset gave %08h", what, rdata));
    repeat (8) fabric_step();
    ahb_expect(1'b0, ADDR_EPSILON, '0, RESP_OKAY, 1'b1, EPSILON_RESET, {what, ", EPSILON after core reset"});
    ahb_expect(1'b0, ADDR_ID, '0, RESP_OKAY, 1'b1, ID_VALUE, {what, ", ID after core reset"});
  endtask

  task automatic run_reset_core();
    string name;
    logic [31:0] rdata;
    int resp;
    int duration;
    int trigger;
    int points;
    int first_cycle;

    name = "reset_core_0";
    load_case(name);
    if (n_pre != 0 || n_mid != 0)
      fail("reset_core_0 must start on its first descriptor, without AHB-Lite operations");
    fabric_step();
    ahb_expect(1'b0, ADDR_ID, '0, RESP_OKAY, 1'b1, ID_VALUE, "reference transfer");
    duration = transfer_edges;
    $display("reset_core: an undisturbed transfer takes %0d fabric cycles", duration);
    auto_restart = 1'b1;
    start_streams();

    // Long reset with transfers inside it
    while (out_seen < 12) @(posedge core_clk);
    #(0.43);
    core_rst_n  = 1'b0;
    core_resets = core_resets + 1;
    repeat (8) fabric_step();
    ahb_expect(1'b1, ADDR_EPSILON, 32'h0000_3F80, RESP_ERROR, 1'b0, '0, "write during core reset");
    ahb_expect(1'b0, ADDR_ID, '0, RESP_ERROR, 1'b0, '0, "read during core reset");
    repeat (20) fabric_step();
    #(0.61);
    core_rst_n = 1'b1;
    fabric_step();
    first_cycle = 1;
    check_after_core_reset("long core reset");

    // Minimum-length resets swept across a transfer, twice, at two phases
    // of the core clock
    points = duration + 5;
    for (int i = 0; i < 2 * points; i++) begin
      int d;
      d = i % points;
      core_reset_offset = (i < points) ? 0.53 : 1.17;
      trigger = 1 + (i * 37) % (n_out - 4);
      while (out_seen < trigger) fabric_step();
      if ((d + i / points) % 2 == 0) begin
        ahb_transfer(1'b0, ADDR_ID, '0, 3'd2, d, RESET_CORE, rdata, resp);
        if (resp == RESP_OKAY && rdata !== ID_VALUE)
          fail($sformatf("reset offset %0d: read of ID cut by the core reset gave OKAY with %08h", d, rdata));
      end else begin
        ahb_transfer(1'b1, ADDR_EPSILON, 32'h0000_3F80, 3'd2, d, RESET_CORE, rdata, resp);
      end
      if (resp == RESP_CUT)
        fail($sformatf("reset offset %0d: transfer lost without a response", d));
      if (core_rst_n !== 1'b1) begin
        wait (core_rst_n === 1'b1);
        fabric_step();
        first_cycle = first_cycle + 1;
      end
      check_after_core_reset($sformatf("reset offset %0d", d));
    end

    // Resets of both domains in turn, each starting as the other ends
    while (out_seen < 20) fabric_step();
    #(0.4);
    assert_reset(RESET_CORE);
    wait (core_rst_n === 1'b1);
    fabric_step();
    pulse_fabric_reset();
    check_after_core_reset("fabric reset as a core reset ends");
    while (out_seen < 30) fabric_step();
    pulse_fabric_reset();
    #(0.4);
    assert_reset(RESET_CORE);
    check_after_core_reset("core reset as a fabric reset ends");

    $display("reset_core: %0d core resets, %0d with an AHB-Lite access in the first cycle after, the last phase runs to its end",
             core_resets, first_cycle);

    wait_phase_done();
    auto_restart = 1'b0;
    finish_phase();
  endtask

  task automatic run_reset_fabric();
    logic [31:0] rdata;
    logic [31:0] pattern;
    int resp;
    int duration;
    int points;
    int cut;

    load_case("reset_fabric_0");
    fabric_step();
    run_ops(LIST_PRE);
    ahb_expect(1'b0, ADDR_ID, '0, RESP_OKAY, 1'b1, ID_VALUE, "reference transfer");
    duration = transfer_edges;
    $display("reset_fabric: an undisturbed transfer takes %0d fabric cycles", duration);
    start_streams();
    while (out_seen < 4) fabric_step();

    // Each offset meets a write in one pass and a read in the other
    points = duration + 5;
    cut    = 0;
    for (int i = 0; i < 2 * points; i++) begin
      int d;
      d = i % points;
      if ((d + i / points) % 2 == 0) begin
        ahb_transfer(1'b1, ADDR_SPARE, 32'hA500_0000 | d, 3'd2, d, RESET_FABRIC, rdata, resp);
        if (resp == RESP_ERROR)
          fail($sformatf("reset offset %0d: write completed with ERROR before the reset", d));
      end else begin
        ahb_transfer(1'b0, ADDR_EPSILON, '0, 3'd2, d, RESET_FABRIC, rdata, resp);
        if (resp == RESP_ERROR || (resp == RESP_OKAY && rdata !== EPSILON_RESET))
          fail($sformatf("reset offset %0d: read of EPSILON before the reset gave %s %08h", d,
                         response_name(resp), rdata));
      end
      if (resp == RESP_CUT)
        cut = cut + 1;

      // First cycle with HRESETn high
      ahb_expect(1'b0, ADDR_ID, '0, RESP_OKAY, 1'b1, ID_VALUE, $sformatf("reset offset %0d, first access", d));
      pattern = 32'hC300_0000 | d;
      ahb_expect(1'b1, ADDR_SPARE, pattern, RESP_OKAY, 1'b0, '0, $sformatf("reset offset %0d", d));
      ahb_expect(1'b0, ADDR_SPARE, '0, RESP_OKAY, 1'b1, pattern, $sformatf("reset offset %0d", d));
      ahb_expect(1'b0, ADDR_EPSILON, '0, RESP_OKAY, 1'b1, EPSILON_RESET, $sformatf("reset offset %0d", d));
    end
    if (phase_done())
      fail("reset_fabric: the traffic ended before the last fabric reset");
    if (cut == 0)
      fail("reset_fabric: no fabric reset fell inside a transfer");
    $display("reset_fabric: %0d fabric resets, %0d of them inside a transfer, traffic at beat %0d of %0d",
             2 * points, cut, out_seen, n_out);

    wait_phase_done();
    finish_phase();
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================

  initial begin : main
    logic [31:0] rdata;
    int resp;

    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    void'($value$plusargs("seed=%d", seed));

    if (test_name == "stalls") begin
      in_stall_pct   = 25;
      desc_stall_pct = 25;
      out_stall_pct  = 25;
      scal_stall_pct = 25;
    end else if (test_name == "out_stall") begin
      out_stall_pct   = 50;
      out_hold_cycles = 700;
      out_hold_every  = 2500;
    end else if (test_name == "reset_fabric") begin
      in_stall_pct  = 10;
      out_stall_pct = 10;
    end
    void'($value$plusargs("in_stall=%d", in_stall_pct));
    void'($value$plusargs("desc_stall=%d", desc_stall_pct));
    void'($value$plusargs("out_stall=%d", out_stall_pct));
    void'($value$plusargs("scal_stall=%d", scal_stall_pct));
    void'($value$plusargs("out_hold=%d", out_hold_cycles));
    void'($value$plusargs("out_hold_every=%d", out_hold_every));
    loop_mode    = test_name == "loop";
    split_timing = test_name == "short_splits";
    if (test_name == "reset_order")
      fabric_stretch = 15;
    void'($value$plusargs("fabric_stretch=%d", fabric_stretch));
    case_prefix = test_name;
    void'($value$plusargs("cases=%s", case_prefix));
    if (test_name == "loop" || test_name == "workload" || test_name == "short_splits")
      if (in_stall_pct + desc_stall_pct + out_stall_pct + scal_stall_pct + out_hold_cycles != 0)
        fail("the loop, short_splits and workload runs take no stalls");

    rng_in     = xorshift(32'h9E37_79B9 ^ seed);
    rng_desc   = xorshift(32'h85EB_CA6B ^ (seed * 3));
    rng_out    = xorshift(32'hC2B2_AE35 ^ (seed * 5));
    rng_scal   = xorshift(32'h27D4_EB2F ^ (seed * 7));
    rng_fabric = xorshift(32'h1656_67B1 ^ (seed * 11));
    for (int k = 1; k <= 6; k++) begin
      in_first_cycle[k]  = -1;
      in_last_cycle[k]   = -1;
      in_elements[k]     = 0;
      out_first_cycle[k] = -1;
      out_last_cycle[k]  = -1;
      out_elements[k]    = 0;
    end
    $display("test %s, seed %0d, core period %0.3f ns, stalls in %0d%% desc %0d%% out %0d%% scal %0d%%, out hold %0d every %0d",
             test_name, seed, period_ns, in_stall_pct, desc_stall_pct, out_stall_pct, scal_stall_pct,
             out_hold_cycles, out_hold_every);
    if (fabric_stretch != 0)
      $display("fabric clock: %0d%% of cycles last %0.2f ns", fabric_stretch, 2.0 * FABRIC_HALF_NS + FABRIC_STRETCH_NS);
    if (case_prefix != test_name)
      $display("cases %s_0 onward, under the rules of run %s", case_prefix, test_name);

    // Power-on reset, held for the specified 64 fabric cycles
    repeat (64) fabric_step();
    #(0.31);
    core_rst_n = 1'b1;
    repeat (6) @(posedge core_clk);
    sinks_on = 1'b1;

    // Address phase in the first cycle with HRESETn high
    fabric_step();
    ahb_hresetn = 1'b1;
    fabric_monitor_on = 1'b1;
    ahb_expect(1'b0, ADDR_ID, '0, RESP_OKAY, 1'b1, ID_VALUE, "first access after HRESETn");

    if (test_name == "reset_core")
      run_reset_core();
    else if (test_name == "reset_fabric")
      run_reset_fabric();
    else
      run_phases(case_prefix);

    // Runs 3 and 9 end with the split timing and reset order cases
    if (test_name == "softmax" && case_prefix == "softmax") begin
      if (in_stall_pct + desc_stall_pct + out_stall_pct + scal_stall_pct + out_hold_cycles != 0)
        fail("the softmax run times its short splits and takes no stalls");
      split_timing = 1'b1;
      run_phase("short_splits_0");
    end
    if (test_name == "reset_core") begin
      if (!$value$plusargs("fabric_stretch=%d", fabric_stretch))
        fabric_stretch = 15;
      run_phase("reset_order_0");
    end

    if (sequences > 0)
      $display("reset sequences: %0d power-up and %0d mid-run, core_rst_n released %0.2f to %0.2f ns before HRESETn, %0d fabric cycles of %0.2f ns",
               power_up_count, sequences - power_up_count, lead_least, lead_most, fabric_stretched,
               2.0 * FABRIC_HALF_NS + FABRIC_STRETCH_NS);

    if (test_name == "workload")
      report_rates(1'b1);
    else if (test_name == "loop")
      report_rates(1'b0);

    repeat (QUIET_CYCLES) @(posedge core_clk);
    if (!phase_done())
      fail("items outstanding at the end");
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
