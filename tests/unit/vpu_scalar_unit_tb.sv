// ---------------------------------------------------------------------------
// vpu_scalar_unit_tb.sv    Scalar unit testbench on model vectors
// ---------------------------------------------------------------------------

module vpu_scalar_unit_tb;

    timeunit 1ps;
    timeprecision 1ps;

    localparam int MAX_REQUESTS = 16384;
    localparam int MAX_FINALS   = 1024;
    localparam int MAX_RECORDS  = 16384;
    localparam int MAX_ADVANCES = 64;
    localparam int CYCLE_LIMIT  = 2000000;

    // -----------------------------------------------------------------------
    // Clock, reset and unit
    // -----------------------------------------------------------------------

    logic clk;
    logic rst;

    initial clk = 1'b0;
    always #500 clk = ~clk;

    logic         rsqrt_valid;
    logic         rsqrt_ready;
    logic [31:0]  rsqrt_sum;
    logic [15:0]  rsqrt_max;
    logic [31:0]  rsqrt_inv_length;
    logic [15:0]  rsqrt_epsilon;
    logic         scale_valid;
    logic [15:0]  scale;
    logic         final_valid;
    logic         final_ready;
    logic [7:0]   final_entry;
    logic [3:0]   final_count_minus_one;
    logic         final_done;
    logic         stats_req;
    logic [7:0]   stats_addr;
    logic         stats_grant;
    logic [63:0]  stats_read_data;
    logic         record_valid;
    logic         record_ready;
    logic [31:0]  record_data;
    logic         advance_valid;
    logic         advance_ready;
    logic [3:0]   advance_slot;
    logic         advance_done;
    logic         state_req;
    logic         state_write;
    logic [6:0]   state_addr;
    logic [63:0]  state_write_data;
    logic         state_grant;
    logic [63:0]  state_read_data;
    logic         table_req;
    logic [7:0]   table_addr;
    logic [127:0] table_write_data;
    logic         table_grant;

    vpu_scalar_unit u_dut (
        .clk                   (clk),
        .rst                   (rst),
        .rsqrt_valid           (rsqrt_valid),
        .rsqrt_ready           (rsqrt_ready),
        .rsqrt_sum             (rsqrt_sum),
        .rsqrt_max             (rsqrt_max),
        .rsqrt_inv_length      (rsqrt_inv_length),
        .rsqrt_epsilon         (rsqrt_epsilon),
        .scale_valid           (scale_valid),
        .scale                 (scale),
        .final_valid           (final_valid),
        .final_ready           (final_ready),
        .final_entry           (final_entry),
        .final_count_minus_one (final_count_minus_one),
        .final_done            (final_done),
        .stats_req             (stats_req),
        .stats_addr            (stats_addr),
        .stats_grant           (stats_grant),
        .stats_read_data       (stats_read_data),
        .record_valid          (record_valid),
        .record_ready          (record_ready),
        .record_data           (record_data),
        .advance_valid         (advance_valid),
        .advance_ready         (advance_ready),
        .advance_slot          (advance_slot),
        .advance_done          (advance_done),
        .state_req             (state_req),
        .state_write           (state_write),
        .state_addr            (state_addr),
        .state_write_data      (state_write_data),
        .state_grant           (state_grant),
        .state_read_data       (state_read_data),
        .table_req             (table_req),
        .table_addr            (table_addr),
        .table_write_data      (table_write_data),
        .table_grant           (table_grant)
    );

    // -----------------------------------------------------------------------
    // Vectors
    // -----------------------------------------------------------------------

    logic [111:0] rsqrt_requests [MAX_REQUESTS];
    logic [15:0]  rsqrt_scales   [MAX_REQUESTS];
    logic [63:0]  stats_memory   [256];
    logic [31:0]  finals         [MAX_FINALS];
    logic [31:0]  records        [MAX_RECORDS];
    logic [63:0]  state_memory   [128];
    logic [63:0]  state_expected [128];
    logic [127:0] table_memory   [256];
    logic [127:0] table_expected [256];
    logic [7:0]   advances       [MAX_ADVANCES];
    logic [31:0]  counts         [7];

    string vector_directory;
    int    request_count;
    int    mix_first_request;
    int    back_to_back_end;
    int    final_count;
    int    mix_first_final;
    int    record_count;
    int    advance_count;

    function automatic string vector_path(input string name);
        int handle;
        string path;
        path = {vector_directory, "/", name};
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $fatal(1, "vector file %s is missing", path);
        end
        $fclose(handle);
        return path;
    endfunction

    task automatic load_vectors();
        if (!$value$plusargs("vectors=%s", vector_directory)) begin
            $fatal(1, "no +vectors=<directory> given");
        end
        $readmemh(vector_path("counts.hex"), counts);
        $readmemh(vector_path("rsqrt_requests.hex"), rsqrt_requests);
        $readmemh(vector_path("rsqrt_scales.hex"), rsqrt_scales);
        $readmemh(vector_path("stats.hex"), stats_memory);
        $readmemh(vector_path("finals.hex"), finals);
        $readmemh(vector_path("records.hex"), records);
        $readmemh(vector_path("state_initial.hex"), state_memory);
        $readmemh(vector_path("state_final.hex"), state_expected);
        $readmemh(vector_path("table_initial.hex"), table_memory);
        $readmemh(vector_path("table_final.hex"), table_expected);
        $readmemh(vector_path("advances.hex"), advances);
        request_count     = int'(counts[0]);
        mix_first_request = int'(counts[1]);
        back_to_back_end  = int'(counts[2]);
        final_count       = int'(counts[3]);
        mix_first_final   = int'(counts[4]);
        record_count      = int'(counts[5]);
        advance_count     = int'(counts[6]);
        if (request_count < 4 || request_count > MAX_REQUESTS || final_count < 3 || final_count > MAX_FINALS
                || record_count > MAX_RECORDS || advance_count < 3 || advance_count > MAX_ADVANCES
                || ^rsqrt_scales[request_count-1] === 1'bx || ^records[record_count-1] === 1'bx
                || ^state_expected[127] === 1'bx || ^table_expected[255] === 1'bx || ^stats_memory[255] === 1'bx) begin
            $fatal(1, "vector files in %s are incomplete", vector_directory);
        end
    endtask

    // -----------------------------------------------------------------------
    // Cycle count, errors and random handshakes
    // -----------------------------------------------------------------------

    int cycle;
    int errors;
    int scale_index;
    int record_index;
    int grant_percent;
    int ready_percent;
    bit stats_chance;
    bit state_chance;
    bit table_chance;
    bit record_chance;

    initial begin
        cycle  = 0;
        errors = 0;
    end

    // Besides the random stalls, each port can be held off for 40 cycles at
    // a time, on periods that drift against each other
    bit long_stalls;

    always @(posedge clk) begin
        cycle         <= cycle + 1;
        stats_chance  <= $urandom_range(99) < grant_percent && !(long_stalls && cycle % 200 < 40);
        state_chance  <= $urandom_range(99) < grant_percent && !(long_stalls && (cycle + 50) % 190 < 40);
        table_chance  <= $urandom_range(99) < grant_percent && !(long_stalls && (cycle + 100) % 170 < 40);
        record_chance <= $urandom_range(99) < ready_percent && !(long_stalls && (cycle + 150) % 230 < 40);
        if (cycle > CYCLE_LIMIT) begin
            $fatal(1, "cycle limit reached: %0d scales, %0d records seen", scale_index, record_index);
        end
    end

    function automatic void fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endfunction

    // -----------------------------------------------------------------------
    // Statistics store, read only
    // -----------------------------------------------------------------------

    // Read data is random outside its one valid cycle, since a read by
    // another client of the memory can change it

    logic [1:0]  stats_pipe;
    logic [63:0] stats_pipe_data [2];
    logic [63:0] stats_noise;

    assign stats_grant     = stats_req & stats_chance;
    assign stats_read_data = stats_pipe[1] ? stats_pipe_data[1] : stats_noise;

    always @(posedge clk) begin
        stats_pipe         <= {stats_pipe[0], stats_req & stats_grant};
        stats_pipe_data[0] <= stats_memory[stats_addr];
        stats_pipe_data[1] <= stats_pipe_data[0];
        stats_noise        <= {$urandom, $urandom};
    end

    // -----------------------------------------------------------------------
    // Recurrence store and cos/sin table
    // -----------------------------------------------------------------------

    logic [1:0]  state_pipe;
    logic [63:0] state_pipe_data [2];
    logic [63:0] state_noise;
    int          table_writes;
    int          last_table_write;

    assign state_grant     = state_req & state_chance;
    assign table_grant     = table_req & table_chance;
    assign state_read_data = state_pipe[1] ? state_pipe_data[1] : state_noise;

    always @(posedge clk) begin
        state_pipe         <= {state_pipe[0], state_req & state_grant & ~state_write};
        state_pipe_data[0] <= state_memory[state_addr];
        state_pipe_data[1] <= state_pipe_data[0];
        state_noise        <= {$urandom, $urandom};
        if (state_req && state_grant && state_write) begin
            state_memory[state_addr] <= state_write_data;
        end
        if (table_req && table_grant) begin
            table_memory[table_addr] <= table_write_data;
            table_writes             <= table_writes + 1;
            last_table_write         <= cycle;
        end
    end

    // -----------------------------------------------------------------------
    // Held requests and records
    // -----------------------------------------------------------------------

    logic         stats_waiting;
    logic [7:0]   stats_waiting_addr;
    logic         state_waiting;
    logic [71:0]  state_waiting_fields;
    logic         table_waiting;
    logic [135:0] table_waiting_fields;
    logic         record_waiting;
    logic [31:0]  record_waiting_data;

    assign record_ready = record_chance;

    always @(posedge clk) begin
        if (rst) begin
            stats_waiting  <= 1'b0;
            state_waiting  <= 1'b0;
            table_waiting  <= 1'b0;
            record_waiting <= 1'b0;
        end else begin
            if (stats_waiting && !(stats_req && stats_addr == stats_waiting_addr)) begin
                fail("statistics request dropped or changed before its grant");
            end
            if (state_waiting && !(state_req && {state_write, state_addr} == state_waiting_fields[71:64]
                                   && (!state_write || state_write_data == state_waiting_fields[63:0]))) begin
                fail("recurrence store request dropped or changed before its grant");
            end
            if (table_waiting && !(table_req && {table_addr, table_write_data} == table_waiting_fields)) begin
                fail("table request dropped or changed before its grant");
            end
            if (record_waiting && !(record_valid && record_data == record_waiting_data)) begin
                fail("record dropped or changed before it was accepted");
            end
            stats_waiting        <= stats_req & ~stats_grant;
            stats_waiting_addr   <= stats_addr;
            state_waiting        <= state_req & ~state_grant;
            state_waiting_fields <= {state_write, state_addr, state_write_data};
            table_waiting        <= table_req & ~table_grant;
            table_waiting_fields <= {table_addr, table_write_data};
            record_waiting       <= record_valid & ~record_ready;
            record_waiting_data  <= record_data;
        end
    end

    // -----------------------------------------------------------------------
    // Scale checker
    // -----------------------------------------------------------------------

    bit scale_check;
    int accept_cycle [MAX_REQUESTS];
    int latency_expected;
    int latency_largest;

    always @(posedge clk) begin
        if (scale_valid && scale_check) begin
            if (scale_index >= request_count) begin
                fail($sformatf("scale %h with no request left", scale));
            end else begin
                if (scale !== rsqrt_scales[scale_index]) begin
                    fail($sformatf("request %0d (%h): scale %h, expected %h", scale_index,
                                   rsqrt_requests[scale_index][95:0], scale, rsqrt_scales[scale_index]));
                end
                if (latency_expected != 0 && cycle - accept_cycle[scale_index] != latency_expected) begin
                    fail($sformatf("request %0d took %0d cycles, not %0d", scale_index,
                                   cycle - accept_cycle[scale_index], latency_expected));
                end
                if (cycle - accept_cycle[scale_index] > latency_largest) begin
                    latency_largest = cycle - accept_cycle[scale_index];
                end
            end
            scale_index++;
        end
    end

    // -----------------------------------------------------------------------
    // Record checker
    // -----------------------------------------------------------------------

    bit record_check;
    int recip_accepted;
    int finals_done;
    int advances_done;
    int advance_writes;

    always @(posedge clk) begin
        if (record_valid && record_ready && record_check) begin
            if (record_index >= record_count) begin
                fail($sformatf("record %h with none expected", record_data));
            end else if (record_data !== records[record_index]) begin
                fail($sformatf("record %0d: %h, expected %h", record_index, record_data, records[record_index]));
            end
            record_index++;
        end
        if (record_valid && record_ready && record_data[31:28] == 4'd4) begin
            recip_accepted <= cycle;
        end
        if (final_done) begin
            finals_done++;
            if (record_check && recip_accepted != cycle - 1) begin
                fail("final_done does not follow the accepted RECIP record");
            end
        end
        if (advance_done) begin
            advances_done++;
            if (record_check && (table_writes - advance_writes != 16 || last_table_write != cycle - 1)) begin
                fail($sformatf("advance_done after %0d table writes", table_writes - advance_writes));
            end
            advance_writes = table_writes;
        end
    end

    // -----------------------------------------------------------------------
    // Request drivers
    // -----------------------------------------------------------------------

    // Drivers change inputs at the falling edge and leave valid high after a
    // transfer, so the next request can follow in the next cycle
    task automatic send_rsqrt(input int index);
        logic [111:0] line;
        line = rsqrt_requests[index];
        if (line[111:96] != 16'd0) begin
            rsqrt_valid = 1'b0;
            repeat (int'(line[111:96])) @(negedge clk);
        end
        rsqrt_valid      = 1'b1;
        rsqrt_sum        = line[95:64];
        rsqrt_max        = line[63:48];
        rsqrt_inv_length = line[47:16];
        rsqrt_epsilon    = line[15:0];
        #1;
        while (!rsqrt_ready) begin
            @(negedge clk);
            #1;
        end
        accept_cycle[index] = cycle;
        @(negedge clk);
    endtask

    task automatic send_final(input int index);
        logic [31:0] line;
        line = finals[index];
        if (line[31:16] != 16'd0) begin
            final_valid = 1'b0;
            repeat (int'(line[31:16])) @(negedge clk);
        end
        final_valid           = 1'b1;
        final_entry           = line[15:8];
        final_count_minus_one = line[3:0];
        #1;
        while (!final_ready) begin
            @(negedge clk);
            #1;
        end
        @(negedge clk);
        final_valid = 1'b0;
    endtask

    task automatic send_advance(input logic [3:0] slot);
        advance_valid = 1'b1;
        advance_slot  = slot;
        #1;
        while (!advance_ready) begin
            @(negedge clk);
            #1;
        end
        @(negedge clk);
        advance_valid = 1'b0;
    endtask

    function automatic int records_before(input int index);
        int total;
        total = 0;
        for (int final_index = 0; final_index < index; final_index++) begin
            total += int'(finals[final_index][3:0]) + 2;
        end
        return total;
    endfunction

    // -----------------------------------------------------------------------
    // Reset checks
    // -----------------------------------------------------------------------

    bit reset_check;
    bit reset_previous;

    // Registered outputs may still be active in the first cycle of a reset
    always @(posedge clk) begin
        reset_previous <= rst;
        if (reset_check && rst && reset_previous) begin
            if (rsqrt_ready || final_ready || advance_ready) begin
                fail("a ready is high in reset");
            end
            if (scale_valid || record_valid || final_done || advance_done || stats_req || state_req || table_req) begin
                fail("an output is active in reset");
            end
        end
    end

    // -----------------------------------------------------------------------
    // Phases
    // -----------------------------------------------------------------------

    int start;
    int final_latency;
    int advance_alone;
    int advance_mixed;
    int interval;
    int seed;

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        load_vectors();

        rst              = 1'b1;
        rsqrt_valid      = 1'b0;
        final_valid      = 1'b0;
        advance_valid    = 1'b0;
        grant_percent    = 100;
        ready_percent    = 100;
        long_stalls      = 1'b0;
        scale_index      = 0;
        scale_check      = 1'b1;
        record_index     = 0;
        record_check     = 1'b1;
        latency_expected = 0;
        latency_largest  = 0;
        finals_done      = 0;
        advances_done    = 0;
        table_writes     = 0;
        advance_writes   = 0;
        reset_check      = 1'b1;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (2) @(negedge clk);

        // Latency of each operation alone
        send_rsqrt(0);
        rsqrt_valid = 1'b0;
        wait (scale_index == 1);
        @(negedge clk);
        latency_expected = latency_largest;
        $display("rsqrt latency alone: %0d cycles", latency_expected);

        send_final(0);
        start = cycle;
        wait (finals_done == 1);
        @(negedge clk);
        final_latency = cycle - start;
        $display("SOFTMAX_FINAL of %0d entries alone: %0d cycles", int'(finals[0][3:0]) + 1, final_latency);

        send_advance(advances[0][3:0]);
        start = cycle;
        wait (advances_done == 1);
        @(negedge clk);
        advance_alone = cycle - start;
        $display("ROPE_ADVANCE alone: %0d cycles", advance_alone);

        // Inverse square root stream, back to back and then with gaps
        grant_percent = 70;
        ready_percent = 60;
        long_stalls   = 1'b1;
        start = cycle;
        for (int index = 1; index < mix_first_request; index++) begin
            send_rsqrt(index);
        end
        rsqrt_valid = 1'b0;
        interval = accept_cycle[back_to_back_end - 1] - accept_cycle[1];
        $display("rsqrt back to back: %0d requests in %0d cycles", back_to_back_end - 2, interval);
        if (interval > 8 * (back_to_back_end - 2)) begin
            fail("back-to-back requests are accepted less often than one in eight cycles");
        end
        wait (scale_index == mix_first_request);
        @(negedge clk);

        // Reciprocals, and an advance without inverse square roots
        grant_percent = 50;
        fork
            begin
                for (int index = 1; index < mix_first_final; index++) begin
                    send_final(index);
                end
            end
            send_advance(advances[1][3:0]);
        join
        wait (finals_done == mix_first_final && advances_done == 2);
        @(negedge clk);
        grant_percent = 70;

        // All three clients at once
        fork
            begin
                for (int index = 2; index < advance_count; index++) begin
                    send_advance(advances[index][3:0]);
                    start = cycle;
                    wait (advances_done == index + 1);
                    @(negedge clk);
                    if (index == 2) begin
                        advance_mixed = cycle - start;
                    end
                end
            end
            begin
                for (int index = mix_first_request; index < request_count - 1; index++) begin
                    send_rsqrt(index);
                end
                rsqrt_valid = 1'b0;
            end
            begin
                for (int index = mix_first_final; index < final_count - 1; index++) begin
                    send_final(index);
                end
            end
        join
        wait (scale_index == request_count - 1 && finals_done == final_count - 1);
        @(negedge clk);
        $display("ROPE_ADVANCE under rsqrt load: %0d cycles", advance_mixed);
        if (record_index != records_before(final_count - 1)) begin
            fail($sformatf("%0d records seen before the reset test", record_index));
        end
        for (int address = 0; address < 128; address++) begin
            if (state_memory[address] !== state_expected[address]) begin
                fail($sformatf("recurrence word %0d: %h, expected %h", address, state_memory[address], state_expected[address]));
            end
        end
        for (int address = 0; address < 256; address++) begin
            if (table_memory[address] !== table_expected[address]) begin
                fail($sformatf("table word %0d: %h, expected %h", address, table_memory[address], table_expected[address]));
            end
        end

        // Reset in mid-traffic, then a request of each kind in its first cycle
        long_stalls  = 1'b0;
        scale_check  = 1'b0;
        record_check = 1'b0;
        fork
            begin
                for (int index = mix_first_request; index < request_count - 1; index++) begin
                    send_rsqrt(index);
                end
            end
            send_final(mix_first_final);
            send_advance(4'd7);
        join_none
        repeat (150) @(negedge clk);
        disable fork;
        rst           = 1'b1;
        rsqrt_valid   = 1'b0;
        final_valid   = 1'b0;
        advance_valid = 1'b0;
        repeat (3) @(negedge clk);
        scale_index   = request_count - 1;
        record_index  = records_before(final_count - 1);
        finals_done   = 0;
        advances_done = 0;
        advance_writes = table_writes;
        @(negedge clk);
        rst          = 1'b0;
        scale_check  = 1'b1;
        record_check = 1'b1;
        start = cycle;
        fork
            send_rsqrt(request_count - 1);
            send_final(final_count - 1);
            send_advance(4'd7);
        join
        rsqrt_valid = 1'b0;
        if (accept_cycle[request_count - 1] != start) begin
            fail("rsqrt request not accepted in the first cycle after reset");
        end
        wait (scale_index == request_count && finals_done == 1 && advances_done == 1);
        @(negedge clk);
        if (record_index != record_count) begin
            fail($sformatf("%0d of %0d records seen", record_index, record_count));
        end
        repeat (50) @(negedge clk);

        $display("%0d scales, %0d records, %0d advances checked", scale_index, record_index, advance_count + 1);
        if (errors != 0) begin
            $fatal(1, "FAIL: %0d errors", errors);
        end
        $display("PASS");
        $finish;
    end

endmodule
