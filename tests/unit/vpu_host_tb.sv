// ---------------------------------------------------------------------------
// vpu_host_tb.sv    Unit testbench of the AHB-Lite host port
// ---------------------------------------------------------------------------

module vpu_host_tb;

    // The fabric period is 3 ps longer than 2.5 ns, so the fabric edges walk
    // through every phase of the core clock about every 170 fabric cycles.
    localparam int CORE_PERIOD      = 1000;
    localparam int FABRIC_HIGH      = 1251;
    localparam int FABRIC_LOW       = 1252;
    localparam int FABRIC_START     = 337;

    localparam int ITEMS            = 65536;
    localparam int HANG_CYCLES      = 400;

    localparam logic [1:0] IDLE     = 2'b00;
    localparam logic [1:0] BUSY     = 2'b01;
    localparam logic [1:0] NONSEQ   = 2'b10;
    localparam logic [1:0] SEQ      = 2'b11;

    localparam logic [31:0] ID_VALUE      = 32'h5256_0108;
    localparam logic [31:0] EPSILON_RESET = 32'h0000_3728;

    localparam logic [15:0] ADDRESS_ID       = 16'h0000;
    localparam logic [15:0] ADDRESS_STATUS   = 16'h0004;
    localparam logic [15:0] ADDRESS_FLAGS    = 16'h0008;
    localparam logic [15:0] ADDRESS_BADCOUNT = 16'h000C;
    localparam logic [15:0] ADDRESS_EPSILON  = 16'h0010;
    localparam logic [15:0] BASE_TABLE       = 16'h1000;
    localparam logic [15:0] BASE_STATE       = 16'h2000;
    localparam logic [15:0] BASE_STATS       = 16'h3000;
    localparam logic [15:0] BASE_GAIN        = 16'h8000;

    localparam logic [127:0] POISON = {4{32'hDEAD_BEEF}};

    int errors = 0;

    // =======================================================================
    // Clocks and device
    // =======================================================================

    logic clk = 1'b0;
    logic fabric_clk = 1'b0;

    always #(CORE_PERIOD / 2) clk = ~clk;

    initial begin
        #(FABRIC_START);
        forever begin
            fabric_clk = 1'b1;
            #(FABRIC_HIGH);
            fabric_clk = 1'b0;
            #(FABRIC_LOW);
        end
    end

    logic         ahb_hresetn = 1'b0;
    logic         ahb_hsel = 1'b0;
    logic [15:0]  ahb_haddr = 16'd0;
    logic [1:0]   ahb_htrans = IDLE;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize = 3'd2;
    logic [31:0]  ahb_hwdata = 32'd0;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [31:0]  ahb_hrdata;

    logic         rst = 1'b1;
    logic         status_busy = 1'b0;
    logic         bad_descriptor = 1'b0;
    logic         denominator_saturated = 1'b0;
    logic         gain_write_blocked = 1'b0;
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
        .ahb_hsize             (ahb_hsize),
        .ahb_hwdata            (ahb_hwdata),
        .ahb_hready            (ahb_hreadyout),
        .ahb_hreadyout         (ahb_hreadyout),
        .ahb_hresp             (ahb_hresp),
        .ahb_hrdata            (ahb_hrdata),
        .clk                   (clk),
        .rst                   (rst),
        .status_busy           (status_busy),
        .bad_descriptor        (bad_descriptor),
        .denominator_saturated (denominator_saturated),
        .gain_write_blocked    (gain_write_blocked),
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

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t ps: %s", $time, message);
    endtask

    // =======================================================================
    // Memory model on the arbiter port
    // =======================================================================

    logic [127:0] gain_memory [0:511];
    logic [127:0] table_memory [0:255];
    logic [63:0]  state_memory [0:127];
    logic [63:0]  stats_memory [0:255];

    int           grant_delay_max = 0;
    bit           write_hold = 1'b0;
    int           grant_wait = 0;
    int           memory_reads = 0;
    int           memory_writes = 0;

    logic         read_valid_1 = 1'b0;
    logic         read_valid_2 = 1'b0;
    logic [127:0] read_word_1;
    logic [127:0] read_word_2;

    logic         lock_open = 1'b0;
    logic [1:0]   lock_select;
    logic [8:0]   lock_addr;

    logic         waiting = 1'b0;
    logic [1:0]   waiting_select;
    logic         waiting_write;
    logic [8:0]   waiting_addr;
    logic [127:0] waiting_data;
    logic         waiting_lock;

    assign mem_grant = mem_req & (grant_wait == 0) & ~(write_hold & mem_write);
    assign mem_read_data = read_valid_2 ? read_word_2 : POISON;

    function automatic logic [127:0] memory_word(input logic [1:0] select, input logic [8:0] address);
        case (select)
            2'd0:    return gain_memory[address];
            2'd1:    return table_memory[address[7:0]];
            2'd2:    return {64'd0, state_memory[address[6:0]]};
            default: return {64'd0, stats_memory[address[7:0]]};
        endcase
    endfunction

    function automatic bit address_in_range(input logic [1:0] select, input logic [8:0] address);
        case (select)
            2'd0:    return 1'b1;
            2'd1:    return address < 256;
            2'd2:    return address < 128;
            default: return address < 256;
        endcase
    endfunction

    always @(posedge clk) begin
        // Request fields held until the grant
        if (waiting && !rst) begin
            if (!mem_req)
                fail("mem_req dropped before its grant");
            else if ({mem_select, mem_write, mem_addr, mem_lock} != {waiting_select, waiting_write, waiting_addr, waiting_lock})
                fail("memory request fields changed before the grant");
            else if (mem_write && mem_write_data != waiting_data)
                fail("memory write data changed before the grant");
        end
        waiting <= mem_req & ~mem_grant;
        waiting_select <= mem_select;
        waiting_write <= mem_write;
        waiting_addr <= mem_addr;
        waiting_data <= mem_write_data;
        waiting_lock <= mem_lock;

        // Merge lock, held from the locked read to the write grant
        if (lock_open && !mem_lock && !rst)
            fail("mem_lock fell between the read and the write of a merge");
        if (mem_req && mem_grant && !address_in_range(mem_select, mem_addr))
            fail($sformatf("memory address %0d out of range for select %0d", mem_addr, mem_select));

        if (mem_req && mem_grant && !mem_write) begin
            memory_reads++;
            if (lock_open)
                fail("second read inside a merge");
            if (mem_lock) begin
                lock_open <= 1'b1;
                lock_select <= mem_select;
                lock_addr <= mem_addr;
            end
        end

        if (mem_req && mem_grant && mem_write) begin
            memory_writes++;
            if (!lock_open || !mem_lock)
                fail("memory write without a locked read before it");
            else if (lock_select != mem_select || lock_addr != mem_addr)
                fail("merge write to a word other than the one read");
            lock_open <= 1'b0;
            case (mem_select)
                2'd0:    gain_memory[mem_addr] <= mem_write_data;
                2'd1:    table_memory[mem_addr[7:0]] <= mem_write_data;
                2'd2:    state_memory[mem_addr[6:0]] <= mem_write_data[63:0];
                default: stats_memory[mem_addr[7:0]] <= mem_write_data[63:0];
            endcase
        end

        // Read data valid exactly two cycles after the grant
        read_valid_1 <= mem_req & mem_grant & ~mem_write;
        read_word_1 <= memory_word(mem_select, mem_addr);
        read_valid_2 <= read_valid_1;
        read_word_2 <= read_word_1;

        // Random grant delay
        if (mem_req && mem_grant)
            grant_wait <= (grant_delay_max == 0) ? 0 : $urandom_range(grant_delay_max, 0);
        else if (mem_req && grant_wait > 0)
            grant_wait <= grant_wait - 1;

        // A core reset ends any merge in the CSR block
        if (rst)
            lock_open <= 1'b0;
    end

    // =======================================================================
    // AHB-Lite master
    // =======================================================================

    // Items are presented in order, pipelined as AHB-Lite allows: the address
    // phase of an item overlaps the data phase of the one before. Inputs are
    // driven and outputs sampled at the falling edge, where every output of
    // the slave is stable.
    logic [1:0]  item_trans   [ITEMS];
    logic        item_select  [ITEMS];
    logic        item_write   [ITEMS];
    logic [15:0] item_address [ITEMS];
    logic [2:0]  item_size    [ITEMS];
    logic [31:0] item_data    [ITEMS];
    bit          item_done    [ITEMS];
    bit          item_aborted [ITEMS];
    bit          item_error   [ITEMS];
    logic [31:0] item_read    [ITEMS];
    int          item_cycles  [ITEMS];
    time         item_presented [ITEMS];
    logic [31:0] item_expected  [ITEMS];

    int pushed = 0;
    int next_present = 0;
    int present_item = -1;
    int data_item = -1;
    bit accept_pending = 1'b0;
    int reset_hold = 0;
    bit last_ready = 1'b1;
    bit last_resp = 1'b0;
    int data_wait = 0;
    time release_time = 0;

    task automatic present_next();
        if (next_present < pushed) begin
            present_item = next_present;
            next_present++;
            item_presented[present_item] = $time;
            ahb_hsel = item_select[present_item];
            ahb_htrans = item_trans[present_item];
            ahb_hwrite = item_write[present_item];
            ahb_haddr = item_address[present_item];
            ahb_hsize = item_size[present_item];
        end else begin
            present_item = -1;
            ahb_hsel = 1'b0;
            ahb_htrans = IDLE;
        end
    endtask

    always @(negedge fabric_clk) begin
        if (reset_hold > 0) begin
            ahb_hresetn = 1'b0;
            reset_hold--;
            if (present_item >= 0)
                item_aborted[present_item] = 1'b1;
            if (data_item >= 0)
                item_aborted[data_item] = 1'b1;
            present_item = -1;
            data_item = -1;
            accept_pending = 1'b0;
            ahb_hsel = 1'b0;
            ahb_htrans = IDLE;
        end else begin
            if (!ahb_hresetn)
                release_time = $time;
            ahb_hresetn = 1'b1;
            if (accept_pending) begin
                data_item = present_item;
                data_wait = 0;
                last_ready = 1'b1;
                last_resp = 1'b0;
                if (data_item >= 0)
                    ahb_hwdata = item_data[data_item];
                accept_pending = 1'b0;
                present_next();
            end else if (present_item < 0) begin
                present_next();
            end

            // Outputs as the next rising edge will see them
            if (data_item >= 0) begin
                data_wait++;
                if (ahb_hreadyout) begin
                    if (ahb_hresp && !(!last_ready && last_resp))
                        fail($sformatf("item %0d: ERROR response without its first cycle", data_item));
                    item_done[data_item] = 1'b1;
                    item_error[data_item] = ahb_hresp;
                    item_read[data_item] = ahb_hrdata;
                    item_cycles[data_item] = data_wait;
                    data_item = -1;
                end else if (ahb_hresp && !last_ready && last_resp) begin
                    fail($sformatf("item %0d: ERROR first cycle longer than one cycle", data_item));
                end else if (data_wait > HANG_CYCLES) begin
                    fail($sformatf("item %0d: no response after %0d fabric cycles", data_item, data_wait));
                    $display("fabric phase %0d status %0d request %0d ack_sync %0d core_status_sync %0d own %0d seen %0d",
                             u_dut.u_bridge.fabric_phase, u_dut.u_bridge.fabric_status, u_dut.u_bridge.request,
                             u_dut.u_bridge.acknowledge_sync, u_dut.u_bridge.core_status_sync,
                             u_dut.u_bridge.fabric_own_reset, u_dut.u_bridge.core_status_seen);
                    $display("core phase %0d status %0d ack %0d busy %0d request_sync %0d fabric_status_sync %0d own %0d seen %0d ready %0d rst %0d",
                             u_dut.u_bridge.core_phase, u_dut.u_bridge.core_status, u_dut.u_bridge.acknowledge,
                             u_dut.u_bridge.busy, u_dut.u_bridge.request_sync, u_dut.u_bridge.fabric_status_sync,
                             u_dut.u_bridge.core_own_reset, u_dut.u_bridge.fabric_status_seen, u_dut.u_csr.access_ready, rst);
                    $fatal(1, "bridge hang");
                end
                last_ready = ahb_hreadyout;
                last_resp = ahb_hresp;
            end else if (!ahb_hreadyout || ahb_hresp) begin
                fail("HREADYOUT low or HRESP high with no transfer in its data phase");
            end
            if (ahb_hreadyout && present_item >= 0)
                accept_pending = 1'b1;
        end
    end

    // State of the core half when the fabric half first sees HRESETn low
    logic previous_hresetn = 1'b0;
    int   resets_with_acknowledge = 0;
    int   resets_with_core_busy = 0;

    always @(posedge fabric_clk) begin
        if (previous_hresetn && !ahb_hresetn) begin
            if (u_dut.u_bridge.acknowledge)
                resets_with_acknowledge++;
            if (u_dut.u_bridge.busy || !u_dut.u_csr.access_ready)
                resets_with_core_busy++;
        end
        previous_hresetn <= ahb_hresetn;
    end

    // Reset values of the slave after a rising edge with HRESETn low
    logic slave_in_reset = 1'b1;

    always @(posedge fabric_clk)
        slave_in_reset <= ~ahb_hresetn;

    always @(negedge fabric_clk)
        if (slave_in_reset && (!ahb_hreadyout || ahb_hresp))
            fail("slave not idle while HRESETn is low");

    function automatic int push(input logic [1:0] trans, input logic write, input logic [15:0] address,
                                input logic [2:0] size, input logic [31:0] data);
        int id;
        id = pushed;
        if (id >= ITEMS)
            $fatal(1, "item table full");
        item_trans[id] = trans;
        item_select[id] = 1'b1;
        item_write[id] = write;
        item_address[id] = address;
        item_size[id] = size;
        item_data[id] = data;
        item_done[id] = 1'b0;
        item_aborted[id] = 1'b0;
        pushed++;
        return id;
    endfunction

    task automatic wait_item(input int id);
        while (!item_done[id] && !item_aborted[id])
            @(negedge fabric_clk);
    endtask

    task automatic wait_all();
        if (pushed > 0)
            wait_item(pushed - 1);
        repeat (2)
            @(negedge fabric_clk);
    endtask

    task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output bit error, output logic [31:0] read_data, output int cycles);
        int id;
        id = push(NONSEQ, write, address, 3'd2, data);
        wait_item(id);
        if (item_aborted[id])
            fail($sformatf("access to %h aborted", address));
        error = item_error[id];
        read_data = item_read[id];
        cycles = item_cycles[id];
    endtask

    task automatic write_okay(input logic [15:0] address, input logic [31:0] data);
        bit error;
        logic [31:0] read_data;
        int cycles;
        access(1'b1, address, data, error, read_data, cycles);
        if (error)
            fail($sformatf("write to %h ended with ERROR", address));
    endtask

    task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
        bit error;
        logic [31:0] read_data;
        int cycles;
        access(1'b0, address, 32'd0, error, read_data, cycles);
        if (error)
            fail($sformatf("read of %h ended with ERROR", address));
        else if (read_data !== expected)
            fail($sformatf("read of %h gave %h, expected %h", address, read_data, expected));
    endtask

    task automatic error_expect(input logic write, input logic [15:0] address, input logic [2:0] size);
        int id;
        int reads;
        int writes;
        reads = memory_reads;
        writes = memory_writes;
        id = push(NONSEQ, write, address, size, 32'hFFFF_FFFF);
        wait_item(id);
        if (!item_error[id])
            fail($sformatf("%s of %h size %0d ended with OKAY", write ? "write" : "read", address, size));
        if (memory_writes != writes || memory_reads != reads)
            fail($sformatf("refused access to %h reached the memory", address));
    endtask

    // =======================================================================
    // Reset control
    // =======================================================================

    // HRESETn falls at the next falling edge and is held low for the given
    // number of cycles. An item pushed meanwhile is presented in the first
    // cycle with HRESETn high.
    task automatic fabric_reset(input int cycles);
        @(negedge fabric_clk);
        reset_hold = cycles;
    endtask

    task automatic check_first_cycle(input int id, input string context_name);
        if (item_presented[id] != release_time)
            fail($sformatf("%s: access not presented in the first cycle after HRESETn rose", context_name));
    endtask

    // Core inputs change at the falling edge, so rst is seen high at
    // exactly the given number of rising edges
    task automatic core_reset(input int cycles);
        @(negedge clk);
        rst = 1'b1;
        repeat (cycles)
            @(negedge clk);
        rst = 1'b0;
    endtask

    // =======================================================================
    // Expected contents
    // =======================================================================

    function automatic logic [31:0] pattern(input logic [15:0] address);
        return {address, ~address} ^ 32'h1357_9BDF;
    endfunction

    function automatic logic [31:0] backdoor(input logic [15:0] address);
        logic [127:0] word;
        int offset;
        int lane;
        if (address >= BASE_GAIN) begin
            offset = int'(address) - int'(BASE_GAIN);
            word = gain_memory[offset / 16];
            lane = (offset / 4) % 4;
        end else if (address >= BASE_STATS) begin
            offset = int'(address) - int'(BASE_STATS);
            word = {64'd0, stats_memory[offset / 8]};
            lane = (offset / 4) % 2;
        end else if (address >= BASE_STATE) begin
            offset = int'(address) - int'(BASE_STATE);
            word = {64'd0, state_memory[offset / 8]};
            lane = (offset / 4) % 2;
        end else begin
            offset = int'(address) - int'(BASE_TABLE);
            word = table_memory[offset / 16];
            lane = (offset / 4) % 4;
        end
        return word[32*lane +: 32];
    endfunction

    task automatic preload();
        for (int word = 0; word < 512; word++)
            for (int lane = 0; lane < 4; lane++)
                gain_memory[word][32*lane +: 32] = pattern(BASE_GAIN + 16'(16 * word + 4 * lane));
        for (int word = 0; word < 256; word++)
            for (int lane = 0; lane < 4; lane++)
                table_memory[word][32*lane +: 32] = pattern(BASE_TABLE + 16'(16 * word + 4 * lane));
        for (int word = 0; word < 128; word++)
            for (int lane = 0; lane < 2; lane++)
                state_memory[word][32*lane +: 32] = pattern(BASE_STATE + 16'(8 * word + 4 * lane));
        for (int word = 0; word < 256; word++)
            for (int lane = 0; lane < 2; lane++)
                stats_memory[word][32*lane +: 32] = pattern(BASE_STATS + 16'(8 * word + 4 * lane));
    endtask

    function automatic logic [15:0] random_memory_address();
        case ($urandom_range(3, 0))
            0:       return BASE_GAIN + 16'($urandom_range(2047, 0) * 4);
            1:       return BASE_TABLE + 16'($urandom_range(1023, 0) * 4);
            2:       return BASE_STATE + 16'($urandom_range(255, 0) * 4);
            default: return BASE_STATS + 16'($urandom_range(511, 0) * 4);
        endcase
    endfunction

    // =======================================================================
    // Tests
    // =======================================================================

    int min_cycles [4];
    int max_cycles [4];

    task automatic note_latency(input int kind, input int cycles);
        if (cycles < min_cycles[kind])
            min_cycles[kind] = cycles;
        if (cycles > max_cycles[kind])
            max_cycles[kind] = cycles;
    endtask

    // -----------------------------------------------------------------------
    // First cycle after HRESETn rises, at power-up
    // -----------------------------------------------------------------------

    task automatic test_power_up();
        int id;
        reset_hold = 1000;
        repeat (4)
            @(negedge fabric_clk);
        core_reset(2);
        repeat (6)
            @(negedge fabric_clk);
        if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp) || $isunknown(mem_req) || $isunknown(mem_lock)
            || $isunknown(epsilon))
            fail("host output unknown after reset");
        reset_hold = 1;
        id = push(NONSEQ, 1'b0, ADDRESS_ID, 3'd2, 32'd0);
        wait_item(id);
        check_first_cycle(id, "power-up");
        if (item_error[id] || item_read[id] !== ID_VALUE)
            fail($sformatf("first transfer after HRESETn: error %0d data %h", item_error[id], item_read[id]));
        $display("power-up: read of ID in the first cycle after HRESETn rose took %0d data-phase cycles", item_cycles[id]);
    endtask

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    task automatic test_registers();
        int id;
        bit error;
        logic [31:0] read_data;
        int cycles;

        read_expect(ADDRESS_ID, ID_VALUE);
        read_expect(ADDRESS_STATUS, 32'd0);
        read_expect(ADDRESS_FLAGS, 32'd0);
        read_expect(ADDRESS_BADCOUNT, 32'd0);
        read_expect(ADDRESS_EPSILON, EPSILON_RESET);
        if (epsilon !== EPSILON_RESET[15:0])
            fail("epsilon port not at its reset value");

        status_busy = 1'b1;
        read_expect(ADDRESS_STATUS, 32'd1);
        status_busy = 1'b0;
        read_expect(ADDRESS_STATUS, 32'd0);

        write_okay(ADDRESS_EPSILON, 32'hFFFF_3C00);
        read_expect(ADDRESS_EPSILON, 32'h0000_3C00);
        if (epsilon !== 16'h3C00)
            fail("epsilon port does not follow the register");

        // Flags and count from core pulses
        @(negedge clk);
        bad_descriptor = 1'b1;
        @(negedge clk);
        bad_descriptor = 1'b0;
        denominator_saturated = 1'b1;
        @(negedge clk);
        denominator_saturated = 1'b0;
        @(negedge clk);
        bad_descriptor = 1'b1;
        repeat (4)
            @(negedge clk);
        bad_descriptor = 1'b0;
        read_expect(ADDRESS_FLAGS, 32'd3);
        read_expect(ADDRESS_BADCOUNT, 32'd5);
        write_okay(ADDRESS_FLAGS, 32'hFFFF_FFFE);
        read_expect(ADDRESS_FLAGS, 32'd1);
        write_okay(ADDRESS_FLAGS, 32'h0000_0001);
        read_expect(ADDRESS_FLAGS, 32'd0);
        write_okay(ADDRESS_BADCOUNT, 32'd0);
        read_expect(ADDRESS_BADCOUNT, 32'd0);

        // A flag set in the cycle of its clearing write stays set, and a
        // count in the cycle of a clearing write is lost
        @(negedge clk);
        bad_descriptor = 1'b1;
        @(negedge clk);
        bad_descriptor = 1'b0;
        read_expect(ADDRESS_BADCOUNT, 32'd1);
        // access_valid is high in the cycle in which the CSR block acts, so
        // the pulse is driven from the falling edge of that cycle
        fork
            begin
                while (1) begin
                    @(negedge clk);
                    if (u_dut.u_csr.access_valid) begin
                        bad_descriptor = 1'b1;
                        @(negedge clk);
                        bad_descriptor = 1'b0;
                        break;
                    end
                end
            end
        join_none
        write_okay(ADDRESS_FLAGS, 32'd1);
        read_expect(ADDRESS_FLAGS, 32'd1);
        read_expect(ADDRESS_BADCOUNT, 32'd2);
        fork
            begin
                while (1) begin
                    @(negedge clk);
                    if (u_dut.u_csr.access_valid) begin
                        bad_descriptor = 1'b1;
                        @(negedge clk);
                        bad_descriptor = 1'b0;
                        break;
                    end
                end
            end
        join_none
        write_okay(ADDRESS_BADCOUNT, 32'd0);
        read_expect(ADDRESS_BADCOUNT, 32'd0);
        read_expect(ADDRESS_FLAGS, 32'd1);
        write_okay(ADDRESS_FLAGS, 32'd7);

        // Saturation of the count
        @(negedge clk);
        bad_descriptor = 1'b1;
        repeat (65540)
            @(negedge clk);
        bad_descriptor = 1'b0;
        read_expect(ADDRESS_BADCOUNT, 32'h0000_FFFF);
        write_okay(ADDRESS_BADCOUNT, 32'd0);
        read_expect(ADDRESS_BADCOUNT, 32'd0);
        write_okay(ADDRESS_FLAGS, 32'd7);
        read_expect(ADDRESS_FLAGS, 32'd0);

        // Back-to-back reads, pipelined
        begin
            time started;
            started = $time;
            for (int round = 0; round < 100; round++)
                id = push(NONSEQ, 1'b0, (round % 2 == 0) ? ADDRESS_ID : ADDRESS_EPSILON, 3'd2, 32'd0);
            wait_item(id);
            $display("back-to-back register reads: %0.1f fabric cycles each",
                     real'($time - started) / real'(FABRIC_HIGH + FABRIC_LOW) / 100.0);
            for (int check = id - 99; check <= id; check++)
                if (item_error[check] || item_read[check] !== ((item_address[check] == ADDRESS_ID) ? ID_VALUE : 32'h0000_3C00))
                    fail($sformatf("back-to-back read %0d of %h gave %h", check, item_address[check], item_read[check]));
        end

        // Latency of register transfers
        for (int round = 0; round < 50; round++) begin
            access(1'b0, ADDRESS_ID, 32'd0, error, read_data, cycles);
            note_latency(0, cycles);
            access(1'b1, ADDRESS_EPSILON, 32'(round), error, read_data, cycles);
            note_latency(1, cycles);
        end
        write_okay(ADDRESS_EPSILON, EPSILON_RESET);
    endtask

    // -----------------------------------------------------------------------
    // ERROR cases and zero-wait transfers
    // -----------------------------------------------------------------------

    task automatic test_errors();
        int id;
        logic [15:0] unmapped [12] = '{16'h0014, 16'h0018, 16'h0FFC, 16'h0100, 16'h2400, 16'h2FFC,
                                       16'h3800, 16'h3FFC, 16'h4000, 16'h7FFC, 16'hA000, 16'hFFFC};

        for (int size = 0; size < 8; size++)
            if (size != 2) begin
                error_expect(1'b0, ADDRESS_ID, 3'(size));
                error_expect(1'b1, BASE_GAIN, 3'(size));
            end
        for (int offset = 1; offset < 4; offset++) begin
            error_expect(1'b0, 16'(ADDRESS_EPSILON + offset), 3'd2);
            error_expect(1'b1, 16'(BASE_TABLE + offset), 3'd2);
        end
        foreach (unmapped[index]) begin
            error_expect(1'b0, unmapped[index], 3'd2);
            error_expect(1'b1, unmapped[index], 3'd2);
        end
        error_expect(1'b1, ADDRESS_ID, 3'd2);
        error_expect(1'b1, ADDRESS_STATUS, 3'd2);
        read_expect(ADDRESS_ID, ID_VALUE);
        read_expect(ADDRESS_EPSILON, EPSILON_RESET);

        // Refused gain write: ERROR, no effect, GAIN_REFUSED set
        gain_write_blocked = 1'b1;
        error_expect(1'b1, BASE_GAIN + 16'h0124, 3'd2);
        read_expect(BASE_GAIN + 16'h0124, pattern(BASE_GAIN + 16'h0124));
        write_okay(BASE_TABLE + 16'h0124, 32'h0BAD_F00D);
        read_expect(BASE_TABLE + 16'h0124, 32'h0BAD_F00D);
        read_expect(ADDRESS_FLAGS, 32'd4);
        gain_write_blocked = 1'b0;
        write_okay(ADDRESS_FLAGS, 32'd4);
        read_expect(ADDRESS_FLAGS, 32'd0);
        write_okay(BASE_GAIN + 16'h0124, 32'hC0DE_0124);
        read_expect(BASE_GAIN + 16'h0124, 32'hC0DE_0124);

        // IDLE and BUSY, selected and not, pipelined with real transfers
        id = push(IDLE, 1'b0, ADDRESS_ID, 3'd2, 32'd0);
        id = push(NONSEQ, 1'b0, ADDRESS_ID, 3'd2, 32'd0);
        id = push(BUSY, 1'b0, ADDRESS_EPSILON, 3'd2, 32'd0);
        id = push(SEQ, 1'b0, ADDRESS_EPSILON, 3'd2, 32'd0);
        id = push(NONSEQ, 1'b1, 16'h0020, 3'd2, 32'd0);
        id = push(NONSEQ, 1'b0, ADDRESS_ID, 3'd0, 32'd0);
        id = push(IDLE, 1'b0, ADDRESS_ID, 3'd2, 32'd0);
        id = push(NONSEQ, 1'b0, ADDRESS_ID, 3'd2, 32'd0);
        item_select[id] = 1'b0;
        id = push(BUSY, 1'b0, ADDRESS_ID, 3'd2, 32'd0);
        wait_all();
        for (int check = id - 8; check <= id; check++) begin
            logic zero_wait;
            logic expect_error;
            zero_wait = !item_select[check] || item_trans[check] == IDLE || item_trans[check] == BUSY;
            expect_error = item_select[check] && item_trans[check][1] &&
                           (item_size[check] != 3'd2 || item_address[check] == 16'h0020);
            if (zero_wait && (item_cycles[check] != 1 || item_error[check]))
                fail($sformatf("item %0d: IDLE, BUSY or unselected transfer took %0d cycles, error %0d",
                               check, item_cycles[check], item_error[check]));
            if (!zero_wait && item_error[check] != expect_error)
                fail($sformatf("item %0d: error %0d, expected %0d", check, item_error[check], expect_error));
            if (!zero_wait && !expect_error && item_read[check] !== ((item_address[check] == ADDRESS_ID) ? ID_VALUE : EPSILON_RESET))
                fail($sformatf("item %0d: pipelined read gave %h", check, item_read[check]));
        end
    endtask

    // -----------------------------------------------------------------------
    // Memory windows and merges
    // -----------------------------------------------------------------------

    task automatic test_memories();
        logic [15:0] bases [4] = '{BASE_TABLE, BASE_STATE, BASE_STATS, BASE_GAIN};
        int          words [4] = '{256, 128, 256, 512};
        int          widths [4] = '{16, 8, 8, 16};
        bit error;
        logic [31:0] read_data;
        int cycles;

        for (int window = 0; window < 4; window++) begin
            for (int pick = 0; pick < 3; pick++) begin
                int word;
                logic [15:0] word_base;
                word = (pick == 0) ? 0 : (pick == 1) ? words[window] - 1 : 37;
                word_base = bases[window] + 16'(word * widths[window]);

                // Lanes read back, then each lane merged alone
                for (int lane = 0; lane < widths[window] / 4; lane++)
                    read_expect(word_base + 16'(4 * lane), pattern(word_base + 16'(4 * lane)));
                for (int lane = 0; lane < widths[window] / 4; lane++) begin
                    logic [31:0] value;
                    value = 32'hA500_0000 | 32'(window << 16) | 32'(word << 4) | 32'(lane);
                    access(1'b1, word_base + 16'(4 * lane), value, error, read_data, cycles);
                    note_latency(3, cycles);
                    if (error)
                        fail($sformatf("merge write to %h ended with ERROR", word_base + 16'(4 * lane)));
                    for (int other = 0; other < widths[window] / 4; other++) begin
                        logic [31:0] expected;
                        expected = (other <= lane) ? (32'hA500_0000 | 32'(window << 16) | 32'(word << 4) | 32'(other))
                                                   : pattern(word_base + 16'(4 * other));
                        if (backdoor(word_base + 16'(4 * other)) !== expected)
                            fail($sformatf("merge into %h disturbed lane %0d", word_base + 16'(4 * lane), other));
                    end
                end
                for (int lane = 0; lane < widths[window] / 4; lane++) begin
                    access(1'b0, word_base + 16'(4 * lane), 32'd0, error, read_data, cycles);
                    note_latency(2, cycles);
                    if (error || read_data !== backdoor(word_base + 16'(4 * lane)))
                        fail($sformatf("read back of %h gave %h", word_base + 16'(4 * lane), read_data));
                end
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Random traffic with random grant delays
    // -----------------------------------------------------------------------

    // Items go out in bursts of up to six, so transfers follow each other
    // with no gap. Expected values come from a shadow of the words, updated
    // in issue order.
    logic [31:0] shadow [16384];
    bit          shadow_known [16384];

    function automatic logic [31:0] shadow_value(input logic [15:0] address);
        if (!shadow_known[address[15:2]]) begin
            shadow_known[address[15:2]] = 1'b1;
            shadow[address[15:2]] = (address == ADDRESS_EPSILON) ? EPSILON_RESET
                                  : (address == ADDRESS_ID) ? ID_VALUE : backdoor(address);
        end
        return shadow[address[15:2]];
    endfunction

    task automatic test_random(input int count);
        int issued;
        int first;
        for (int word = 0; word < 16384; word++)
            shadow_known[word] = 1'b0;
        grant_delay_max = 3;
        issued = 0;
        first = pushed;
        while (issued < count) begin
            int burst;
            int id;
            burst = $urandom_range(6, 1);
            for (int index = 0; index < burst; index++) begin
                int choice;
                logic [15:0] address;
                logic [31:0] data;
                choice = $urandom_range(9, 0);
                data = $urandom;
                address = (choice < 7) ? random_memory_address() : (choice == 7) ? ADDRESS_EPSILON : ADDRESS_ID;
                if (choice == 8) begin
                    id = push(($urandom_range(1, 0) == 1) ? IDLE : BUSY, 1'b0, address, 3'd2, 32'd0);
                end else if ((choice >= 4 && choice < 7) || (choice == 7 && data[31])) begin
                    id = push(NONSEQ, 1'b1, address, 3'd2, data);
                    void'(shadow_value(address));
                    shadow[address[15:2]] = (address == ADDRESS_EPSILON) ? {16'd0, data[15:0]} : data;
                end else begin
                    id = push(NONSEQ, 1'b0, address, 3'd2, 32'd0);
                    item_expected[id] = shadow_value(address);
                end
            end
            issued += burst;
            wait_item(id);
        end
        for (int id = first; id < pushed; id++) begin
            if (!item_trans[id][1])
                continue;
            if (item_error[id])
                fail($sformatf("random item %0d to %h ended with ERROR", id, item_address[id]));
            else if (!item_write[id] && item_read[id] !== item_expected[id])
                fail($sformatf("random read %0d of %h gave %h, expected %h", id, item_address[id], item_read[id],
                               item_expected[id]));
        end
        for (int word = int'(BASE_TABLE) / 4; word < 16384; word++)
            if (shadow_known[word] && backdoor(16'(4 * word)) !== shadow[word])
                fail($sformatf("random writes left %h at %h, expected %h", backdoor(16'(4 * word)), 4 * word, shadow[word]));
        grant_delay_max = 0;
        write_okay(ADDRESS_EPSILON, EPSILON_RESET);
    endtask

    // -----------------------------------------------------------------------
    // Fabric reset of minimum length while the acknowledge is high
    // -----------------------------------------------------------------------

    task automatic test_fabric_reset_acknowledge(input int round);
        int id;
        logic [15:0] address;
        address = BASE_STATS + 16'(8 * round);
        write_okay(ADDRESS_EPSILON, 32'(16'h4000 + round));
        id = push(NONSEQ, 1'b0, ADDRESS_ID, 3'd2, 32'd0);
        wait (u_dut.u_bridge.acknowledge);
        // Delay by up to a few core cycles to vary where in the return to
        // zero the reset lands
        repeat (round % 4)
            @(posedge clk);
        fabric_reset(3);
        id = push(NONSEQ, 1'b0, ADDRESS_EPSILON, 3'd2, 32'd0);
        wait_item(id);
        check_first_cycle(id, "fabric reset");
        if (item_error[id] || item_read[id] !== 32'(16'h4000 + round))
            fail($sformatf("fabric reset round %0d: first access gave error %0d data %h", round, item_error[id],
                           item_read[id]));
        read_expect(address, backdoor(address));
        write_okay(address, 32'(round));
        read_expect(address, 32'(round));
        if (round == 0)
            $display("fabric reset: first access after release took %0d data-phase cycles", item_cycles[id]);
    endtask

    // -----------------------------------------------------------------------
    // Fabric reset while the CSR block is in a merge
    // -----------------------------------------------------------------------

    task automatic test_fabric_reset_busy();
        int id;
        logic [15:0] address;
        address = BASE_GAIN + 16'h0208;
        write_hold = 1'b1;
        id = push(NONSEQ, 1'b1, address, 3'd2, 32'h600D_CAFE);
        wait (mem_req && mem_write);
        fabric_reset(3);
        id = push(NONSEQ, 1'b0, ADDRESS_ID, 3'd2, 32'd0);
        wait (u_dut.u_bridge.core_status);
        repeat (40)
            @(posedge clk);
        write_hold = 1'b0;
        wait_item(id);
        check_first_cycle(id, "fabric reset during a merge");
        if (item_error[id] || item_read[id] !== ID_VALUE)
            fail("first access after a fabric reset during a merge");
        if (backdoor(address) !== 32'h600D_CAFE)
            fail("merge under way at a fabric reset did not finish");
        read_expect(address, 32'h600D_CAFE);
    endtask

    // -----------------------------------------------------------------------
    // Core reset of minimum length in mid-transfer
    // -----------------------------------------------------------------------

    int core_first_okay = 0;
    int core_first_error = 0;

    task automatic test_core_reset_transfer(input int round);
        int id;
        int next;
        logic [15:0] address;
        address = BASE_TABLE + 16'(16 * round);
        write_okay(ADDRESS_EPSILON, 32'h0000_1234);
        id = push(NONSEQ, 1'b1, address, 3'd2, 32'hCAFE_0000 | 32'(round));
        wait (u_dut.u_bridge.busy);
        repeat (round % 3)
            @(posedge clk);
        core_reset(7);

        // Access presented at the first falling edge after the reset ends
        next = push(NONSEQ, 1'b1, ADDRESS_EPSILON, 3'd2, 32'h0000_5678);
        wait_item(id);
        wait_item(next);
        if (!item_error[id])
            fail($sformatf("core reset round %0d: cut transfer ended with OKAY", round));
        if (item_error[next]) begin
            core_first_error++;
            read_expect(ADDRESS_EPSILON, EPSILON_RESET);
        end else begin
            core_first_okay++;
            read_expect(ADDRESS_EPSILON, 32'h0000_5678);
        end
        read_expect(ADDRESS_FLAGS, 32'd0);
        read_expect(address, backdoor(address));
        write_okay(address, 32'(round));
        read_expect(address, 32'(round));
    endtask

    // -----------------------------------------------------------------------
    // Core held in reset: every transfer ends with ERROR at once
    // -----------------------------------------------------------------------

    task automatic test_core_held(input bit with_fabric_reset);
        int id;
        int worst;
        worst = 0;
        fork
            core_reset(400);
        join_none
        if (with_fabric_reset) begin
            @(posedge clk);
            fabric_reset(5);
        end
        repeat (12)
            @(negedge fabric_clk);
        for (int index = 0; index < 20; index++) begin
            id = push(NONSEQ, index[0], (index % 3 == 0) ? BASE_GAIN : ADDRESS_EPSILON, 3'd2, 32'hFFFF_0000);
            wait_item(id);
            if (!item_error[id])
                fail("transfer during a core reset ended with OKAY");
            if (item_cycles[id] > worst)
                worst = item_cycles[id];
        end
        if (worst > 4)
            fail($sformatf("ERROR during a core reset took %0d data-phase cycles", worst));
        // The bridge needs a few fabric cycles to see the core leave reset
        wait (!rst);
        repeat (6)
            @(negedge fabric_clk);
        read_expect(ADDRESS_EPSILON, EPSILON_RESET);
        read_expect(BASE_GAIN, backdoor(BASE_GAIN));
        if (with_fabric_reset)
            $display("core held in reset across a fabric reset: ERROR within %0d data-phase cycles", worst);
        else
            $display("core held in reset: ERROR within %0d data-phase cycles", worst);
    endtask

    // -----------------------------------------------------------------------
    // Random resets of either domain under read traffic
    // -----------------------------------------------------------------------

    // Only reads of known words are issued, so a response that belongs to
    // another transfer shows up as wrong data.
    task automatic test_reset_storm(input int count);
        int okay;
        int refused;
        int aborted;
        int first;
        okay = 0;
        refused = 0;
        aborted = 0;
        grant_delay_max = 2;
        first = pushed;
        fork
            begin
                for (int index = 0; index < count; index++) begin
                    repeat ($urandom_range(120, 0))
                        @(posedge clk);
                    case ($urandom_range(2, 0))
                        0:
                            core_reset($urandom_range(12, 7));
                        1:
                            fabric_reset($urandom_range(5, 3));
                        default: begin
                            fork
                                core_reset($urandom_range(12, 7));
                                begin
                                    repeat ($urandom_range(12, 0))
                                        @(posedge clk);
                                    fabric_reset($urandom_range(5, 3));
                                end
                            join
                        end
                    endcase
                end
            end
            begin
                for (int index = 0; index < count * 30; ) begin
                    int burst;
                    int id;
                    burst = $urandom_range(4, 1);
                    for (int step = 0; step < burst; step++) begin
                        logic [15:0] address;
                        address = ($urandom_range(3, 0) == 0) ? ADDRESS_ID : random_memory_address();
                        id = push(NONSEQ, 1'b0, address, 3'd2, 32'd0);
                        item_expected[id] = (address == ADDRESS_ID) ? ID_VALUE : backdoor(address);
                    end
                    index += burst;
                    wait_item(id);
                end
            end
        join
        wait (reset_hold == 0);
        for (int id = first; id < pushed; id++) begin
            if (item_aborted[id]) begin
                aborted++;
            end else if (item_error[id]) begin
                refused++;
            end else begin
                okay++;
                if (item_read[id] !== item_expected[id])
                    fail($sformatf("reset storm: read of %h gave %h", item_address[id], item_read[id]));
            end
        end
        grant_delay_max = 0;
        repeat (12)
            @(negedge fabric_clk);
        read_expect(ADDRESS_ID, ID_VALUE);
        $display("reset storm: %0d resets, %0d reads OKAY, %0d ERROR, %0d cut by a fabric reset",
                 count, okay, refused, aborted);
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================

    initial begin
        int seed;
        int storm;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("storm=%d", storm))
            storm = 60;
        void'($urandom(seed));
        for (int kind = 0; kind < 4; kind++) begin
            min_cycles[kind] = 1000;
            max_cycles[kind] = 0;
        end
        preload();

        // Nothing may wait without end
        fork
            begin
                repeat (400 + 4 * storm)
                    #1_000_000;
                $fatal(1, "FAIL: simulation time limit reached");
            end
        join_none

        test_power_up();
        test_registers();
        test_errors();
        test_memories();
        test_random(3000);
        for (int round = 0; round < 16; round++)
            test_fabric_reset_acknowledge(round);
        $display("fabric reset: %0d of 16 minimum-length resets fell while the acknowledge was high",
                 resets_with_acknowledge);
        if (resets_with_acknowledge < 8)
            fail("too few fabric resets while the acknowledge was high");
        resets_with_core_busy = 0;
        test_fabric_reset_busy();
        if (resets_with_core_busy != 1)
            fail("fabric reset did not fall during a merge");
        for (int round = 0; round < 12; round++)
            test_core_reset_transfer(round);
        test_core_held(1'b0);
        test_core_held(1'b1);
        test_reset_storm(storm);
        read_expect(ADDRESS_ID, ID_VALUE);

        $display("latency in data-phase fabric cycles (min to max): register read %0d to %0d, register write %0d to %0d",
                 min_cycles[0], max_cycles[0], min_cycles[1], max_cycles[1]);
        $display("latency in data-phase fabric cycles (min to max): memory read %0d to %0d, memory write %0d to %0d",
                 min_cycles[2], max_cycles[2], min_cycles[3], max_cycles[3]);
        $display("core reset: access in the first cycle after it ended: %0d OKAY, %0d ERROR",
                 core_first_okay, core_first_error);
        if (errors != 0)
            $fatal(1, "FAIL: %0d errors", errors);
        $display("PASS");
        $finish;
    end

endmodule

`ifdef SYNC_JITTER

// ---------------------------------------------------------------------------
// Synchronizer with random resolution
// ---------------------------------------------------------------------------

// Stands in for vpu_sync. When the input has changed, the first stage takes
// the new value at this edge or, at random, one edge later, as a flop that
// went metastable can resolve either way. Each crossing then takes two or
// three cycles, and two lines launched together can arrive a cycle apart.
module vpu_sync (
    input  logic clk,
    input  logic data_in,
    output logic data_out
);

    logic first_stage = 1'b0;
    logic second_stage = 1'b0;
    logic late = 1'b0;

    always @(posedge clk) begin
        if (data_in != first_stage && !late && $urandom_range(1, 0) == 1) begin
            late <= 1'b1;
        end else begin
            first_stage <= data_in;
            late <= 1'b0;
        end
        second_stage <= first_stage;
    end

    assign data_out = second_stage;

endmodule

`endif
