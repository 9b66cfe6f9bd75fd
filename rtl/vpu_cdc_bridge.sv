// ---------------------------------------------------------------------------
// vpu_cdc_bridge.sv    Four-phase request and acknowledge crossing
// ---------------------------------------------------------------------------

module vpu_cdc_bridge (
    input  logic        fabric_clk,
    input  logic        ahb_hresetn,
    input  logic        host_valid,
    input  logic        host_write,
    input  logic [13:0] host_address,
    input  logic [31:0] host_write_data,
    output logic        host_done,
    output logic        host_error,
    output logic [31:0] host_read_data,

    input  logic        clk,
    input  logic        rst,
    output logic        access_valid,
    output logic        access_write,
    output logic [13:0] access_address,
    output logic [31:0] access_write_data,
    input  logic        access_ready,
    input  logic        access_done,
    input  logic        access_error,
    input  logic [31:0] access_read_data
);

    // Each half runs a reset episode in two phases. In PHASE_RESET its status
    // line is high. A half that started the episode from its own domain reset
    // drops the line once it has seen the far status high, then waits in
    // PHASE_RELEASE for the far status to fall. A half that answers the far
    // status keeps its line high until the far status falls. A domain reset
    // that arrives in PHASE_RELEASE starts a new episode only after the far
    // status has fallen, so no status edge is ever taken as an answer to a
    // different episode, or once the far status has stayed high for 32
    // cycles, which only a far half held in its own episode does. Only a real
    // domain reset starts an episode.
    localparam logic [1:0] PHASE_RUN     = 2'd0;
    localparam logic [1:0] PHASE_RESET   = 2'd1;
    localparam logic [1:0] PHASE_RELEASE = 2'd2;

    logic        request;
    logic        acknowledge;
    logic        fabric_status;
    logic        core_status;
    logic        response_error;
    logic [31:0] write_data;

    // =======================================================================
    // Fabric half
    // =======================================================================

    logic       fabric_rst;
    logic [1:0] fabric_phase;
    logic       fabric_own_reset;
    logic       core_status_seen;
    logic       acknowledge_sync;
    logic       core_status_sync;
    logic       core_down_previous;
    logic       core_down;
    logic       fabric_start;
    logic       fabric_capture;
    logic       fabric_refuse;
    logic [4:0] release_count;
    logic       release_stuck;

    assign fabric_rst = ~ahb_hresetn;

    vpu_sync u_acknowledge_sync (
        .clk      (fabric_clk),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    vpu_sync u_core_status_sync (
        .clk      (fabric_clk),
        .data_in  (core_status),
        .data_out (core_status_sync)
    );

    // -----------------------------------------------------------------------
    // Core reset detection
    // -----------------------------------------------------------------------

    // The core holds its acknowledge high through a reset of its own and low
    // while it answers a fabric reset. When it answers, the acknowledge can
    // fall one cycle after the status rises, so both must be high for two
    // cycles before the fabric half takes the core to be in reset. A core
    // line without the acknowledge is an answer, and the fabric half never
    // answers an answer.
    always_ff @(posedge fabric_clk)
        core_down_previous <= core_status_sync & acknowledge_sync;

    assign core_down = core_status_sync & acknowledge_sync & core_down_previous;

    // -----------------------------------------------------------------------
    // Release watchdog
    // -----------------------------------------------------------------------

    // Power-up can leave the fabric half in its own episode, waiting for the
    // core line to rise, while the core half waits in PHASE_RELEASE for the
    // fabric line to fall. A core line that stays low for 32 fabric cycles of
    // that wait is taken as the answer; in PHASE_RESET the watchdog only marks
    // the core line as seen.
    //
    // Power-up can also leave the fabric half in PHASE_RELEASE under its own
    // reset while the core half, held in its reset, keeps its line and the
    // acknowledge high. A fabric half in that state that sees either high for
    // 32 fabric cycles starts its own episode, so it leaves every power-up
    // state within the joint power-up reset.
    always_ff @(posedge fabric_clk)
        if (~release_stuck
            & (((fabric_phase == PHASE_RESET) & fabric_own_reset & ~core_status_seen & ~core_status_sync)
               | ((fabric_phase == PHASE_RELEASE) & fabric_rst & (core_status_sync | acknowledge_sync))))
            release_count <= release_count + 5'd1;
        else
            release_count <= 5'd0;

    assign release_stuck = (release_count == 5'd31);

    // -----------------------------------------------------------------------
    // Transfer control
    // -----------------------------------------------------------------------

    assign fabric_start = ~fabric_rst & (fabric_phase == PHASE_RUN) & ~request & host_valid & ~host_done
                        & ~acknowledge_sync & ~core_status_sync;
    assign fabric_capture = request & acknowledge_sync;
    assign fabric_refuse = ~fabric_rst & host_valid & ~host_done & ~fabric_capture & core_down;

    // The status line follows the phase, so that a power-up state in which
    // they disagree is left after one cycle. Changes of phase set it below.
    always_ff @(posedge fabric_clk) begin
        fabric_status <= (fabric_phase == PHASE_RESET);
        if (fabric_rst) begin
            request <= 1'b0;
            case (fabric_phase)
                PHASE_RESET: begin
                    fabric_own_reset <= 1'b1;
                    core_status_seen <= core_status_seen | core_status_sync | release_stuck;
                end
                PHASE_RELEASE: begin
                    if (~core_status_sync & ~acknowledge_sync) begin
                        fabric_phase <= PHASE_RESET;
                        fabric_status <= 1'b1;
                        fabric_own_reset <= 1'b1;
                        core_status_seen <= 1'b0;
                    end else if (release_stuck) begin
                        fabric_phase <= PHASE_RESET;
                        fabric_status <= 1'b1;
                        fabric_own_reset <= 1'b1;
                        core_status_seen <= core_status_sync;
                    end
                end
                default: begin
                    fabric_phase <= PHASE_RESET;
                    fabric_status <= 1'b1;
                    fabric_own_reset <= 1'b1;
                    core_status_seen <= core_status_sync;
                end
            endcase
        end else begin
            case (fabric_phase)
                PHASE_RESET: begin
                    core_status_seen <= core_status_seen | core_status_sync | release_stuck;
                    if (fabric_own_reset & (core_status_seen | core_status_sync | release_stuck)) begin
                        fabric_phase <= PHASE_RELEASE;
                        fabric_status <= 1'b0;
                    end else if (~fabric_own_reset & ~core_status_sync & ~acknowledge_sync) begin
                        fabric_phase <= PHASE_RUN;
                        fabric_status <= 1'b0;
                    end
                end
                PHASE_RELEASE: begin
                    if (~core_status_sync & ~acknowledge_sync)
                        fabric_phase <= PHASE_RUN;
                end
                default: begin
                    if (fabric_capture) begin
                        request <= 1'b0;
                    end else if (core_down) begin
                        request <= 1'b0;
                        fabric_phase <= PHASE_RESET;
                        fabric_status <= 1'b1;
                        fabric_own_reset <= 1'b0;
                        core_status_seen <= 1'b1;
                    end else if (fabric_start) begin
                        request <= 1'b1;
                    end
                end
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Held write data and response
    // -----------------------------------------------------------------------

    always_ff @(posedge fabric_clk)
        if (fabric_start)
            write_data <= host_write_data;

    always_ff @(posedge fabric_clk)
        if (fabric_capture)
            host_read_data <= access_read_data;

    always_ff @(posedge fabric_clk)
        if (fabric_capture | fabric_refuse)
            host_error <= ~fabric_capture | response_error;

    always_ff @(posedge fabric_clk) begin
        if (fabric_rst)
            host_done <= 1'b0;
        else
            host_done <= fabric_capture | fabric_refuse;
    end

    // =======================================================================
    // Core half
    // =======================================================================

    logic [1:0] core_phase;
    logic [2:0] core_hold;
    logic       core_own_reset;
    logic       fabric_status_seen;
    logic       busy;
    logic       request_sync;
    logic       fabric_status_sync;
    logic       core_start;
    logic       core_leave;
    logic [4:0] core_release_count;
    logic       core_release_stuck;

    vpu_sync u_request_sync (
        .clk      (clk),
        .data_in  (request),
        .data_out (request_sync)
    );

    vpu_sync u_fabric_status_sync (
        .clk      (clk),
        .data_in  (fabric_status),
        .data_out (fabric_status_sync)
    );

    // -----------------------------------------------------------------------
    // Release watchdog
    // -----------------------------------------------------------------------

    // The same power-up deadlock can hold the core half in its own episode
    // against a fabric half in PHASE_RELEASE. A fabric line that stays low for
    // 32 core cycles of the wait is taken as the answer. A fabric half that
    // can answer does so within four fabric cycles.
    //
    // A fabric clock that stops or starts during an episode can leave both
    // halves answering each other, each waiting for the other line to fall.
    // A core half that answers and sees the fabric line high for 32 cycles
    // therefore takes the episode as its own and leaves it.
    //
    // Power-up can leave the core half in PHASE_RELEASE under its own reset
    // while the fabric half, held in its reset, keeps its line high. A core
    // half in that state that sees the fabric line high for 32 cycles starts
    // its own episode, so it leaves every power-up state within the joint
    // power-up reset.
    always_ff @(posedge clk)
        if (~core_release_stuck
            & (((core_phase == PHASE_RESET)
                & (core_own_reset ? (~fabric_status_seen & ~fabric_status_sync) : fabric_status_sync))
               | ((core_phase == PHASE_RELEASE) & rst & fabric_status_sync)))
            core_release_count <= core_release_count + 5'd1;
        else
            core_release_count <= 5'd0;

    assign core_release_stuck = (core_release_count == 5'd31);

    // -----------------------------------------------------------------------
    // Transfer control
    // -----------------------------------------------------------------------

    // An access already passed to the CSR block when the fabric resets still
    // runs to its end there. Its response is dropped, and the core half
    // leaves reset only when the CSR block is idle again.
    assign core_start = ~rst & (core_phase == PHASE_RUN) & ~fabric_status_sync & ~acknowledge & ~busy & request_sync;
    assign core_leave = (core_hold == 3'd0) & ~request_sync & access_ready
                      & (core_own_reset ? (fabric_status_seen | fabric_status_sync | core_release_stuck)
                                        : ~fabric_status_sync);

    // Every level of the core status lasts at least eight cycles, longer than
    // three fabric cycles, so the fabric half sees each change of it even
    // when a core reset follows straight on an episode. The response error
    // changes only as the acknowledge rises, so it is stable whenever the
    // fabric half samples it.
    always_ff @(posedge clk) begin
        core_status <= (core_phase == PHASE_RESET);
        if (core_hold != 3'd0)
            core_hold <= core_hold - 3'd1;

        if (rst) begin
            busy <= 1'b0;
            case (core_phase)
                PHASE_RESET: begin
                    core_own_reset <= 1'b1;
                    fabric_status_seen <= fabric_status_seen | fabric_status_sync | core_release_stuck;
                    acknowledge <= 1'b1;
                    if (~acknowledge)
                        response_error <= 1'b1;
                end
                PHASE_RELEASE: begin
                    if (~fabric_status_sync) begin
                        core_phase <= PHASE_RUN;
                    end else if (core_release_stuck) begin
                        core_phase <= PHASE_RESET;
                        core_hold <= 3'd7;
                        core_status <= 1'b1;
                        core_own_reset <= 1'b1;
                        fabric_status_seen <= 1'b1;
                        acknowledge <= 1'b1;
                        if (~acknowledge)
                            response_error <= 1'b1;
                    end
                end
                default: begin
                    if (core_hold != 3'd0) begin
                        core_phase <= PHASE_RUN;
                    end else begin
                        core_phase <= PHASE_RESET;
                        core_hold <= 3'd7;
                        core_status <= 1'b1;
                        core_own_reset <= 1'b1;
                        fabric_status_seen <= fabric_status_sync;
                        acknowledge <= 1'b1;
                        if (~acknowledge)
                            response_error <= 1'b1;
                    end
                end
            endcase
        end else begin
            case (core_phase)
                PHASE_RESET: begin
                    fabric_status_seen <= fabric_status_seen | fabric_status_sync | core_release_stuck;
                    if (core_release_stuck)
                        core_own_reset <= 1'b1;
                    if (core_leave) begin
                        core_phase <= core_own_reset ? PHASE_RELEASE : PHASE_RUN;
                        core_hold <= 3'd7;
                        core_status <= 1'b0;
                        acknowledge <= 1'b0;
                    end
                end
                PHASE_RELEASE: begin
                    if (~fabric_status_sync)
                        core_phase <= PHASE_RUN;
                end
                default: begin
                    if (fabric_status_sync) begin
                        busy <= 1'b0;
                        acknowledge <= 1'b0;
                        if (core_hold == 3'd0) begin
                            core_phase <= PHASE_RESET;
                            core_hold <= 3'd7;
                            core_status <= 1'b1;
                            core_own_reset <= 1'b0;
                            fabric_status_seen <= 1'b1;
                        end
                    end else if (acknowledge) begin
                        if (~request_sync)
                            acknowledge <= 1'b0;
                    end else if (busy) begin
                        if (access_done) begin
                            busy <= 1'b0;
                            acknowledge <= 1'b1;
                            response_error <= access_error;
                        end
                    end else if (request_sync) begin
                        busy <= 1'b1;
                    end
                end
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Held request fields
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (core_start) begin
            access_write <= host_write;
            access_address <= host_address;
            access_write_data <= write_data;
        end
    end

    always_ff @(posedge clk)
        access_valid <= core_start;

endmodule
