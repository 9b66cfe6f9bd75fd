// ---------------------------------------------------------------------------
// vpu_bridge_power_up_tb.sv    Host port transfers after random power-up states
// ---------------------------------------------------------------------------

module vpu_bridge_power_up_tb;

    localparam int CORE_PERIOD   = 1000;
    localparam int FABRIC_START  = 337;
    localparam int STRETCH       = 50;
    localparam int SKEW          = 200;
    localparam int DEPOSIT_DELAY = 100;

    localparam int SPACINGS      = 41;
    localparam int ORDERS        = 3;
    localparam int PATTERNS      = 8;
    localparam int TRANSFERS     = 6;
    localparam int SETTLE_CYCLES = 8;
    localparam int HANG_CYCLES   = 400;

    localparam logic [1:0] IDLE   = 2'b00;
    localparam logic [1:0] NONSEQ = 2'b10;

    localparam logic [1:0] PHASE_RUN     = 2'd0;
    localparam logic [1:0] PHASE_RESET   = 2'd1;
    localparam logic [1:0] PHASE_RELEASE = 2'd2;

    localparam logic [31:0] ID_VALUE      = 32'h5256_0108;
    localparam logic [31:0] EPSILON_RESET = 32'h0000_3728;

    localparam logic [15:0] ADDRESS_ID      = 16'h0000;
    localparam logic [15:0] ADDRESS_STATUS  = 16'h0004;
    localparam logic [15:0] ADDRESS_EPSILON = 16'h0010;
    localparam logic [15:0] BASE_TABLE      = 16'h1000;

    localparam logic [127:0] POISON = {4{32'hDEAD_BEEF}};

    // Release orders
    localparam int HRESETN_FIRST   = 0;
    localparam int CORE_FIRST      = 1;
    localparam int CORE_FIRST_LATE = 2;

    // =======================================================================
    // Clocks
    // =======================================================================

    int fabric_period = 2500;
    int stretch_percent = 15;
    int stretched_cycles = 0;
    int fabric_cycles = 0;

    logic clk = 1'b0;
    logic fabric_clk = 1'b0;

    always #(CORE_PERIOD / 2) clk = ~clk;

    // A stretched cycle is 50 ps longer, so the fabric edges drift through
    // every phase of core_clk as between two free-running oscillators
    initial begin
        #(FABRIC_START);
        forever begin
            int period;
            period = fabric_period;
            if ($urandom_range(99, 0) < stretch_percent) begin
                period += STRETCH;
                stretched_cycles++;
            end
            fabric_cycles++;
            fabric_clk = 1'b1;
            #(period / 2);
            fabric_clk = 1'b0;
            #(period - period / 2);
        end
    end

    // =======================================================================
    // Resets
    // =======================================================================

    // core_rst_n reaches vpu_host through two flops on core_clk, as in
    // roraima_vpu, so rst follows the pin two core edges late
    logic core_rst_n = 1'b0;
    logic ahb_hresetn = 1'b0;
    logic core_reset_released;
    logic rst;

    vpu_sync u_core_reset_sync (
        .clk      (clk),
        .data_in  (core_rst_n),
        .data_out (core_reset_released)
    );

    assign rst = ~core_reset_released;

    // =======================================================================
    // Device
    // =======================================================================

    logic         ahb_hsel = 1'b0;
    logic [15:0]  ahb_haddr = 16'd0;
    logic [1:0]   ahb_htrans = IDLE;
    logic         ahb_hwrite = 1'b0;
    logic [31:0]  ahb_hwdata = 32'd0;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [31:0]  ahb_hrdata;

    logic [15:0]  epsilon;
    logic         mem_req;
    logic [1:0]   mem_select;
    logic         mem_write;
    logic [8:0]   mem_addr;
    logic [127:0] mem_write_data;
    logic         mem_lock;
    logic         mem_grant;
    logic [127:0] mem_read_data;

    vpu_host u_dut (
        .fabric_clk            (fabric_clk),
        .ahb_hresetn           (ahb_hresetn),
        .ahb_hsel              (ahb_hsel),
        .ahb_haddr             (ahb_haddr),
        .ahb_htrans            (ahb_htrans),
        .ahb_hwrite            (ahb_hwrite),
        .ahb_hsize             (3'd2),
        .ahb_hwdata            (ahb_hwdata),
        .ahb_hready            (ahb_hreadyout),
        .ahb_hreadyout         (ahb_hreadyout),
        .ahb_hresp             (ahb_hresp),
        .ahb_hrdata            (ahb_hrdata),
        .clk                   (clk),
        .rst                   (rst),
        .status_busy           (1'b0),
        .bad_descriptor        (1'b0),
        .denominator_saturated (1'b0),
        .gain_write_blocked    (1'b0),
        .epsilon               (epsilon),
        .mem_req               (mem_req),
        .mem_req_store         (),
        .mem_select            (mem_select),
        .mem_write             (mem_write),
        .mem_addr              (mem_addr),
        .mem_write_data        (mem_write_data),
        .mem_lock              (mem_lock),
        .mem_grant             (mem_grant),
        .mem_read_data         (mem_read_data)
    );

    // =======================================================================
    // Memory port responder
    // =======================================================================

    // Every request is granted at once, and read data is valid two cycles
    // after the grant
    logic [127:0] memory [4][512];
    logic         read_valid_1 = 1'b0;
    logic         read_valid_2 = 1'b0;
    logic [127:0] read_word_1;
    logic [127:0] read_word_2;

    assign mem_grant = mem_req;
    assign mem_read_data = read_valid_2 ? read_word_2 : POISON;

    always @(posedge clk) begin
        if (mem_req && mem_write)
            memory[mem_select][mem_addr] <= mem_write_data;
        read_valid_1 <= mem_req & ~mem_write;
        read_word_1 <= memory[mem_select][mem_addr];
        read_valid_2 <= read_valid_1;
        read_word_2 <= read_word_1;
    end

    initial
        for (int select = 0; select < 4; select++)
            for (int word = 0; word < 512; word++)
                memory[select][word] = {4{32'(select << 16 | word)}} ^ 128'h1357_9BDF_0246_8ACE_FDB9_7531_ECA8_6420;

    // =======================================================================
    // Power-up state
    // =======================================================================

    // Pattern 0 forces nothing
    localparam int PATTERN_CORE_RELEASE    = 1;
    localparam int PATTERN_FABRIC_RELEASE  = 2;
    localparam int PATTERN_BOTH_RELEASE    = 3;
    localparam int PATTERN_CORE_WAITS      = 4;
    localparam int PATTERN_FABRIC_WAITS    = 5;
    localparam int PATTERN_COUNTERS        = 6;
    localparam int PATTERN_RELEASE_ALIGNED = 7;

    string pattern_names [PATTERNS] = '{"random", "core release with acknowledge", "fabric release",
                                        "both release", "core own episode", "fabric own episode",
                                        "watchdogs near 31", "core release, lines settled"};

    string state_text;

    function automatic logic [1:0] phase_other_than(input logic [1:0] phase);
        logic [1:0] value;
        value = 2'($urandom);
        while (value == phase)
            value = 2'($urandom);
        return value;
    endfunction

    // Every flop of the bridge, of its four synchronizers and of the core
    // reset synchronizer takes a random value, and the forced fields of the
    // pattern are written over it. The slave and CSR flops start at random
    // as well, since the joint reset clears them.
    task automatic deposit_state(input int pattern);
        u_dut.u_bridge.request            = 1'($urandom);
        u_dut.u_bridge.fabric_status      = 1'($urandom);
        u_dut.u_bridge.fabric_phase       = 2'($urandom);
        u_dut.u_bridge.fabric_own_reset   = 1'($urandom);
        u_dut.u_bridge.core_status_seen   = 1'($urandom);
        u_dut.u_bridge.core_down_previous = 1'($urandom);
        u_dut.u_bridge.release_count      = 5'($urandom);
        u_dut.u_bridge.write_data         = $urandom;
        u_dut.u_bridge.host_read_data     = $urandom;
        u_dut.u_bridge.host_error         = 1'($urandom);
        u_dut.u_bridge.host_done          = 1'($urandom);

        u_dut.u_bridge.acknowledge        = 1'($urandom);
        u_dut.u_bridge.core_status        = 1'($urandom);
        u_dut.u_bridge.response_error     = 1'($urandom);
        u_dut.u_bridge.core_phase         = 2'($urandom);
        u_dut.u_bridge.core_hold          = 3'($urandom);
        u_dut.u_bridge.core_own_reset     = 1'($urandom);
        u_dut.u_bridge.fabric_status_seen = 1'($urandom);
        u_dut.u_bridge.busy               = 1'($urandom);
        u_dut.u_bridge.core_release_count = 5'($urandom);
        u_dut.u_bridge.access_valid       = 1'($urandom);
        u_dut.u_bridge.access_write       = 1'($urandom);
        u_dut.u_bridge.access_address     = 14'($urandom);
        u_dut.u_bridge.access_write_data  = $urandom;

        u_dut.u_bridge.u_acknowledge_sync.first_stage    = 1'($urandom);
        u_dut.u_bridge.u_acknowledge_sync.second_stage   = 1'($urandom);
        u_dut.u_bridge.u_core_status_sync.first_stage    = 1'($urandom);
        u_dut.u_bridge.u_core_status_sync.second_stage   = 1'($urandom);
        u_dut.u_bridge.u_request_sync.first_stage        = 1'($urandom);
        u_dut.u_bridge.u_request_sync.second_stage       = 1'($urandom);
        u_dut.u_bridge.u_fabric_status_sync.first_stage  = 1'($urandom);
        u_dut.u_bridge.u_fabric_status_sync.second_stage = 1'($urandom);
        u_core_reset_sync.first_stage                    = 1'($urandom);
        u_core_reset_sync.second_stage                   = 1'($urandom);

        u_dut.u_slave.host_valid    = 1'($urandom);
        u_dut.u_slave.host_write    = 1'($urandom);
        u_dut.u_slave.host_address  = 14'($urandom);
        u_dut.u_slave.ahb_hreadyout = 1'($urandom);
        u_dut.u_slave.ahb_hresp     = 1'($urandom);

        u_dut.u_csr.step             = 3'($urandom);
        u_dut.u_csr.mem_lock         = 1'($urandom);
        u_dut.u_csr.access_done      = 1'($urandom);
        u_dut.u_csr.access_error     = 1'($urandom);
        u_dut.u_csr.access_read_data = $urandom;
        u_dut.u_csr.flags            = 3'($urandom);
        u_dut.u_csr.bad_count        = 16'($urandom);
        u_dut.u_csr.epsilon          = 16'($urandom);
        u_dut.u_csr.mem_req          = 1'($urandom);
        u_dut.u_csr.mem_req_store    = 4'($urandom);
        u_dut.u_csr.mem_select       = 2'($urandom);
        u_dut.u_csr.mem_addr         = 9'($urandom);
        u_dut.u_csr.mem_write        = 1'($urandom);
        u_dut.u_csr.lane_held        = 2'($urandom);
        u_dut.u_csr.mem_write_data   = {$urandom, $urandom, $urandom, $urandom};

        case (pattern)
            PATTERN_CORE_RELEASE: begin
                u_dut.u_bridge.core_phase  = PHASE_RELEASE;
                u_dut.u_bridge.acknowledge = 1'b1;
                u_dut.u_bridge.fabric_phase = phase_other_than(PHASE_RELEASE);
            end
            PATTERN_FABRIC_RELEASE: begin
                u_dut.u_bridge.fabric_phase = PHASE_RELEASE;
                u_dut.u_bridge.core_phase   = phase_other_than(PHASE_RELEASE);
            end
            PATTERN_BOTH_RELEASE: begin
                u_dut.u_bridge.core_phase   = PHASE_RELEASE;
                u_dut.u_bridge.fabric_phase = PHASE_RELEASE;
                u_dut.u_bridge.acknowledge  = 1'b1;
            end
            PATTERN_CORE_WAITS: begin
                u_dut.u_bridge.core_phase         = PHASE_RESET;
                u_dut.u_bridge.core_status        = 1'b1;
                u_dut.u_bridge.core_own_reset     = 1'b1;
                u_dut.u_bridge.fabric_status_seen = 1'b0;
                u_dut.u_bridge.fabric_phase       = PHASE_RELEASE;
            end
            PATTERN_FABRIC_WAITS: begin
                u_dut.u_bridge.fabric_phase     = PHASE_RESET;
                u_dut.u_bridge.fabric_status    = 1'b1;
                u_dut.u_bridge.fabric_own_reset = 1'b1;
                u_dut.u_bridge.core_status_seen = 1'b0;
                u_dut.u_bridge.core_phase       = PHASE_RELEASE;
            end
            PATTERN_COUNTERS: begin
                u_dut.u_bridge.release_count      = 5'($urandom_range(31, 29));
                u_dut.u_bridge.core_release_count = 5'($urandom_range(31, 29));
            end
            PATTERN_RELEASE_ALIGNED: begin
                // Reported state with every line already through its
                // synchronizer
                u_dut.u_bridge.core_phase    = PHASE_RELEASE;
                u_dut.u_bridge.core_status   = 1'b0;
                u_dut.u_bridge.acknowledge   = 1'b1;
                u_dut.u_bridge.fabric_phase  = PHASE_RESET;
                u_dut.u_bridge.fabric_status = 1'b1;
                u_dut.u_bridge.u_acknowledge_sync.first_stage    = 1'b1;
                u_dut.u_bridge.u_acknowledge_sync.second_stage   = 1'b1;
                u_dut.u_bridge.u_core_status_sync.first_stage    = 1'b0;
                u_dut.u_bridge.u_core_status_sync.second_stage   = 1'b0;
                u_dut.u_bridge.u_fabric_status_sync.first_stage  = 1'b1;
                u_dut.u_bridge.u_fabric_status_sync.second_stage = 1'b1;
            end
            default: begin
            end
        endcase

        state_text = $sformatf("fabric phase %0d status %0d own %0d seen %0d request %0d down_previous %0d release_count %0d host_done %0d host_error %0d",
                               u_dut.u_bridge.fabric_phase, u_dut.u_bridge.fabric_status,
                               u_dut.u_bridge.fabric_own_reset, u_dut.u_bridge.core_status_seen,
                               u_dut.u_bridge.request, u_dut.u_bridge.core_down_previous,
                               u_dut.u_bridge.release_count, u_dut.u_bridge.host_done, u_dut.u_bridge.host_error);
        state_text = {state_text, $sformatf(" | core phase %0d status %0d own %0d seen %0d acknowledge %0d busy %0d hold %0d release_count %0d response_error %0d access_valid %0d",
                                            u_dut.u_bridge.core_phase, u_dut.u_bridge.core_status,
                                            u_dut.u_bridge.core_own_reset, u_dut.u_bridge.fabric_status_seen,
                                            u_dut.u_bridge.acknowledge, u_dut.u_bridge.busy, u_dut.u_bridge.core_hold,
                                            u_dut.u_bridge.core_release_count, u_dut.u_bridge.response_error,
                                            u_dut.u_bridge.access_valid)};
        state_text = {state_text, $sformatf(" | synchronizer stages acknowledge %0d%0d core_status %0d%0d request %0d%0d fabric_status %0d%0d core_rst_n %0d%0d",
                                            u_dut.u_bridge.u_acknowledge_sync.first_stage,
                                            u_dut.u_bridge.u_acknowledge_sync.second_stage,
                                            u_dut.u_bridge.u_core_status_sync.first_stage,
                                            u_dut.u_bridge.u_core_status_sync.second_stage,
                                            u_dut.u_bridge.u_request_sync.first_stage,
                                            u_dut.u_bridge.u_request_sync.second_stage,
                                            u_dut.u_bridge.u_fabric_status_sync.first_stage,
                                            u_dut.u_bridge.u_fabric_status_sync.second_stage,
                                            u_core_reset_sync.first_stage, u_core_reset_sync.second_stage)};
    endtask

    // =======================================================================
    // AHB-Lite master
    // =======================================================================

    // Inputs are driven and outputs sampled 200 ps after the fabric edge,
    // where every output of the slave shows what the next edge will take.
    // Transfers are pipelined, so an address phase overlaps the data phase
    // of the transfer before it.
    logic        item_write    [TRANSFERS];
    logic [15:0] item_address  [TRANSFERS];
    logic [31:0] item_data     [TRANSFERS];
    logic [31:0] item_expected [TRANSFERS];
    bit          item_compare  [TRANSFERS];
    bit          item_error    [TRANSFERS];
    bit          item_hung     [TRANSFERS];
    logic [31:0] item_read     [TRANSFERS];

    task automatic fabric_step();
        @(posedge fabric_clk);
        #(SKEW);
    endtask

    task automatic present(input int item);
        if (item >= 0) begin
            ahb_hsel = 1'b1;
            ahb_htrans = NONSEQ;
            ahb_hwrite = item_write[item];
            ahb_haddr = item_address[item];
        end else begin
            ahb_hsel = 1'b0;
            ahb_htrans = IDLE;
        end
    endtask

    task automatic run_transfers();
        int next;
        int address_item;
        int data_item;
        int data_wait;
        bit accepted;
        next = 0;
        address_item = -1;
        data_item = -1;
        data_wait = 0;
        accepted = 1'b0;
        for (int item = 0; item < TRANSFERS; item++) begin
            item_error[item] = 1'b0;
            item_hung[item] = 1'b0;
        end

        // The caller returns just after the edge at which the first address
        // phase may be driven
        while (1) begin
            if (accepted) begin
                data_item = address_item;
                data_wait = 0;
                if (data_item >= 0)
                    ahb_hwdata = item_data[data_item];
                address_item = -1;
            end
            if (address_item < 0 && next < TRANSFERS) begin
                address_item = next;
                next++;
            end
            present(address_item);

            accepted = ahb_hreadyout;
            if (data_item >= 0) begin
                data_wait++;
                if (ahb_hreadyout) begin
                    item_error[data_item] = ahb_hresp;
                    item_read[data_item] = ahb_hrdata;
                    data_item = -1;
                end else if (data_wait > HANG_CYCLES) begin
                    for (int item = data_item; item < TRANSFERS; item++)
                        item_hung[item] = 1'b1;
                    present(-1);
                    return;
                end
            end
            if (next >= TRANSFERS && address_item < 0 && data_item < 0)
                break;
            fabric_step();
        end
        present(-1);
    endtask

    // ID, EPSILON and STATUS, a write and read-back of one TABLE lane, and
    // ID again, so that a response one transfer late shows as wrong data
    task automatic build_transfers();
        logic [15:0] table_address;
        logic [31:0] value;
        table_address = BASE_TABLE + 16'($urandom_range(1023, 0) * 4);
        value = $urandom;
        item_write = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
        item_address = '{ADDRESS_ID, ADDRESS_EPSILON, ADDRESS_STATUS, table_address, table_address, ADDRESS_ID};
        item_data = '{32'd0, 32'd0, 32'd0, value, 32'd0, 32'd0};
        item_expected = '{ID_VALUE, EPSILON_RESET, 32'd0, 32'd0, value, ID_VALUE};
        item_compare = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1};
    endtask

    // =======================================================================
    // Power-up sequence
    // =======================================================================

    int failed [ORDERS][SPACINGS];
    int tried [ORDERS][SPACINGS];
    int failed_by_pattern [PATTERNS];
    int failed_transfers = 0;
    int power_ups = 0;
    int details_printed = 0;
    int details_limit = 20;
    int fabric_release_kept = 0;
    int core_release_kept = 0;

    string order_names [ORDERS] = '{"HRESETn first", "core_rst_n first", "core_rst_n first, late start"};

    // A half still in PHASE_RELEASE under its own reset at the end of the
    // joint reset waits for a far line that the reset holds high, which is
    // a power-up state the bridge must have left by then
    task automatic check_reset_phases(input int order, input int spacing, input int hold, input int pattern);
        bit kept;
        kept = 1'b0;
        if (u_dut.u_bridge.fabric_phase == PHASE_RELEASE) begin
            fabric_release_kept++;
            kept = 1'b1;
        end
        if (u_dut.u_bridge.core_phase == PHASE_RELEASE) begin
            core_release_kept++;
            kept = 1'b1;
        end
        if (kept && details_printed < details_limit) begin
            details_printed++;
            $display("KEPT power-up %0d: %s, spacing %0d, hold %0d, fabric period %0d ps, pattern %s, fabric phase %0d, core phase %0d at the end of the joint reset",
                     power_ups + 1, order_names[order], spacing, hold, fabric_period, pattern_names[pattern],
                     u_dut.u_bridge.fabric_phase, u_dut.u_bridge.core_phase);
            $display("    state: %s", state_text);
        end
    endtask

    // Both resets fall just after a fabric edge, the power-up state is
    // written 100 ps after the next edge, and the first release comes 200 ps
    // after the edge that ends the hold, so the joint reset lasts at least
    // hold fabric cycles. HRESETn always changes 200 ps after a fabric edge.
    // core_rst_n is asynchronous, so when it is released second it rises at
    // a random point of the fabric cycle.
    task automatic power_up(input int order, input int spacing, input int pattern);
        int hold;
        time core_rise;
        time hresetn_rise;
        time start_after;
        bit failure;
        string transfer_text;

        // Joint reset and power-up state
        fabric_step();
        core_rst_n = 1'b0;
        ahb_hresetn = 1'b0;
        present(-1);

        @(posedge fabric_clk);
        #(DEPOSIT_DELAY);
        // Keep the writes clear of a core edge, where the flops would race
        // them
        if ($time % 64'(CORE_PERIOD / 2) == 0)
            #10;
        deposit_state(pattern);

        hold = $urandom_range(70, 64);
        repeat (hold)
            @(posedge fabric_clk);
        #(SKEW);
        check_reset_phases(order, spacing, hold, pattern);

        // Releases
        if (order == HRESETN_FIRST) begin
            ahb_hresetn = 1'b1;
            hresetn_rise = $time;
            repeat (spacing)
                @(posedge fabric_clk);
            if (spacing == 0) begin
                #($urandom_range(fabric_period - SKEW - 100, 1));
            end else begin
                #($urandom_range(fabric_period - 100, 100));
            end
            core_rst_n = 1'b1;
            core_rise = $time;
        end else begin
            core_rst_n = 1'b1;
            core_rise = $time;
            repeat (spacing)
                fabric_step();
            ahb_hresetn = 1'b1;
            hresetn_rise = $time;
        end

        // First address phase at the first edge that is at least eight
        // fabric periods after core_rst_n rises and after HRESETn rises, or
        // eight periods after HRESETn in the late start
        start_after = core_rise + 64'(SETTLE_CYCLES * fabric_period);
        if (order == CORE_FIRST_LATE && hresetn_rise + 64'(SETTLE_CYCLES * fabric_period) > start_after)
            start_after = hresetn_rise + 64'(SETTLE_CYCLES * fabric_period);
        if (start_after < hresetn_rise)
            start_after = hresetn_rise;
        while (1) begin
            if ($time + 64'(fabric_period - SKEW) >= start_after && ahb_hresetn)
                break;
            fabric_step();
        end

        build_transfers();
        run_transfers();

        // Outcome
        failure = 1'b0;
        transfer_text = "";
        for (int item = 0; item < TRANSFERS; item++) begin
            string outcome;
            if (item_hung[item])
                outcome = "hung";
            else if (item_error[item])
                outcome = "ERROR";
            else if (item_compare[item] && item_read[item] !== item_expected[item])
                outcome = $sformatf("data %h", item_read[item]);
            else
                continue;
            failed_transfers++;
            failure = 1'b1;
            transfer_text = {transfer_text, $sformatf(" %0d:%s %h %s", item, item_write[item] ? "write" : "read",
                                                      item_address[item], outcome)};
        end

        // Counts
        power_ups++;
        tried[order][spacing]++;
        if (failure) begin
            failed[order][spacing]++;
            failed_by_pattern[pattern]++;
            if (details_printed < details_limit) begin
                details_printed++;
                $display("FAILED power-up %0d: %s, spacing %0d, hold %0d, fabric period %0d ps, pattern %s, core_rst_n rose %0d ps after HRESETn",
                         power_ups, order_names[order], spacing, hold, fabric_period, pattern_names[pattern],
                         longint'(core_rise) - longint'(hresetn_rise));
                $display("    state: %s", state_text);
                $display("    transfers:%s", transfer_text);
            end
        end
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================

    initial begin
        int seed;
        int generator_seed;
        int rounds;
        time limit;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("rounds=%d", rounds))
            rounds = 100;
        if (!$value$plusargs("fabric_ps=%d", fabric_period))
            fabric_period = 2500;
        if (!$value$plusargs("stretch=%d", stretch_percent))
            stretch_percent = 15;
        if (!$value$plusargs("details=%d", details_limit))
            details_limit = 20;
        // Icarus writes the generator state back into the argument
        generator_seed = seed;
        void'($urandom(generator_seed));

        // Watchdog, with room for a hung transfer in one power-up of three
        limit = 64'(rounds) * ORDERS * SPACINGS * 1_500_000 + 10_000_000;
        fork
            begin
                #(limit);
                $fatal(1, "FAIL: simulation time limit of %0t ps reached", limit);
            end
        join_none

        // Power-ups
        for (int round = 0; round < rounds; round++)
            for (int order = 0; order < ORDERS; order++)
                for (int spacing = 0; spacing < SPACINGS; spacing++)
                    power_up(order, spacing, (round + spacing) % PATTERNS);

        // Summary
        for (int order = 0; order < ORDERS; order++) begin
            string counts;
            int total;
            int runs;
            counts = "";
            total = 0;
            runs = 0;
            for (int spacing = 0; spacing < SPACINGS; spacing++) begin
                counts = {counts, $sformatf(" %0d", failed[order][spacing])};
                total += failed[order][spacing];
                runs += tried[order][spacing];
            end
            $display("failed power-ups, %s, spacing 0 to %0d:%s (%0d of %0d)", order_names[order], SPACINGS - 1,
                     counts, total, runs);
        end
        for (int pattern = 0; pattern < PATTERNS; pattern++)
            $display("failed power-ups, pattern %s: %0d", pattern_names[pattern], failed_by_pattern[pattern]);
        $display("halves in PHASE_RELEASE as the joint reset ended: fabric %0d, core %0d", fabric_release_kept,
                 core_release_kept);
        $display("%0d power-ups (%0d per spacing and order), fabric period %0d ps with %0d of %0d cycles stretched by %0d ps, %0d transfers failed, seed %0d",
                 power_ups, rounds, fabric_period, stretched_cycles, fabric_cycles, STRETCH, failed_transfers, seed);

        if (fabric_release_kept + core_release_kept != 0)
            $display("FAIL: a half stayed in PHASE_RELEASE through the joint reset (fabric %0d, core %0d times)",
                     fabric_release_kept, core_release_kept);
        if (failed_transfers != 0)
            $display("FAIL: %0d transfers failed", failed_transfers);
        if (failed_transfers + fabric_release_kept + core_release_kept != 0)
            $fatal(1, "FAIL");
        $display("PASS");
        $finish;
    end

endmodule
