// Adaptation sequencer

module adapt_ctrl (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         cfg_edge,

    input  logic         ctrl_enable,
    input  logic         ctrl_hold,
    input  logic         start_command,
    input  logic         commit_command,
    input  logic         coef_command,
    input  logic         peak_command,
    input  logic         readback_pending,
    output logic         coef_write,
    output logic         peak_write,

    input  logic [15:0]  capture_holdoff,
    input  logic         capture_trigger_mode,
    input  logic [5:0]   update_step,
    input  logic [5:0]   update_leak,
    input  logic [8:0]   update_clamp,
    input  logic [13:0]  update_deadzone,
    input  logic [11:0]  ctle_target,
    input  logic [11:0]  ctle_hysteresis,
    input  logic         ctle_enable,

    output logic [15:0]  holdoff,
    output logic         trigger_mode,
    output logic [5:0]   step,
    output logic [5:0]   leak,
    output logic [8:0]   clamp,
    output logic [13:0]  deadzone,
    output logic [11:0]  target,
    output logic [11:0]  hysteresis,
    output logic         shadow_ctle_enable,

    output logic         arm,
    input  logic         done,
    input  logic         rx_ready,

    output logic         reader_start,
    input  logic         reader_busy,
    input  logic         read_first,
    input  logic         corr_valid,
    input  logic         stats_done,
    output logic         update_start,
    input  logic         update_done,
    output logic         commit_start,
    input  logic         commit_done,
    input  logic         commit_idle,
    output logic         rb_request,
    input  logic         rb_done,

    output logic         busy,
    output logic         snapshot_valid,
    output logic         readback_ready,
    output logic         readback_complete,
    output logic         rx_in_reset,
    output logic [2:0]   state,
    output logic [15:0]  iterations,
    output logic [15:0]  corr_cycles,
    output logic         iteration_event,
    output logic         commit_event,
    output logic         trigger_clear
);

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] CAPTURE = 3'd1;
    localparam logic [2:0] CORRELATE = 3'd2;
    localparam logic [2:0] UPDATE = 3'd3;
    localparam logic [2:0] COMMIT = 3'd4;

    logic [2:0]  state_next;
    logic        done_synced;
    logic        rx_ready_synced;
    logic        act;
    logic        idle;
    logic        commit_accept;
    logic        start_allowed;
    logic        start_pending;
    logic        start_now;
    logic        capture_seen;
    logic        corr_seen;
    logic        stats_seen;
    logic        results_ready;
    logic        commit_issued;
    logic        software_commit;
    logic        commit_finished;
    logic        counting;
    logic [15:0] cycle_count;
    logic        rb_issued;
    logic        shadow_clk;
    logic        snapshot_valid_next;

    // Synchronize the rx status
    bit_sync #(
        .RESET_VALUE (1'b1)
    ) u_done_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (done),
        .q     (done_synced)
    );

    bit_sync #(
        .RESET_VALUE (1'b0)
    ) u_rx_ready_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rx_ready),
        .q     (rx_ready_synced)
    );

    assign rx_in_reset = ~rx_ready_synced;

    // Act on register commands only in the core cycle after a cfg edge.
    // The engine also leaves idle only on those edges, so the status that
    // the register file checked still holds when a command arrives.
    assign act = ~cfg_edge;
    assign idle = state == IDLE;

    assign coef_write = coef_command & act;
    assign peak_write = peak_command & act;

    // Decide the start of a commit or an iteration
    assign commit_accept = idle & act & commit_command;
    assign start_allowed = idle & act & ~commit_command & ~ctrl_hold & ~rx_in_reset
                         & ~readback_pending & ~done_synced;
    assign start_now = start_allowed & (ctrl_enable | start_pending | start_command);

    always_ff @(posedge clk) begin
        if (!rst_n)
            start_pending <= 1'b0;
        else if (start_now)
            start_pending <= 1'b0;
        else if (act & start_command)
            start_pending <= 1'b1;
    end

    // Step through capture, correlation, update and commit
    assign capture_seen = state == CAPTURE && done_synced;
    assign results_ready = (corr_seen | corr_valid) & (stats_seen | stats_done);
    assign commit_finished = state == COMMIT && commit_done;
    assign snapshot_valid_next = capture_seen | (snapshot_valid & ~start_now);

    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (commit_accept)
                    state_next = COMMIT;
                else if (start_now)
                    state_next = CAPTURE;
            end
            CAPTURE: begin
                if (done_synced)
                    state_next = CORRELATE;
            end
            CORRELATE: begin
                if (results_ready)
                    state_next = UPDATE;
            end
            UPDATE: begin
                if (update_done)
                    state_next = COMMIT;
            end
            COMMIT: begin
                if (commit_done)
                    state_next = IDLE;
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            arm <= 1'b0;
            reader_start <= 1'b0;
            update_start <= 1'b0;
            corr_seen <= 1'b0;
            stats_seen <= 1'b0;
            snapshot_valid <= 1'b0;
        end else begin
            state <= state_next;
            arm <= state_next == CAPTURE;
            reader_start <= capture_seen;
            update_start <= state == CORRELATE && results_ready;
            corr_seen <= state_next == CORRELATE && (corr_seen | corr_valid);
            stats_seen <= state_next == CORRELATE && (stats_seen | stats_done);
            snapshot_valid <= snapshot_valid_next;
        end
    end

    // Register the status that the register file checks, from the next state,
    // so that it crosses into clk_cfg from flops. ctrl_hold changes only on a
    // cfg edge and is taken up on the core edge after it, before the next cfg edge.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            readback_ready <= 1'b0;
        end else begin
            busy <= state_next != IDLE;
            readback_ready <= state_next == IDLE && ctrl_hold && snapshot_valid_next;
        end
    end

    // Copy the settings when arm rises
    clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (start_now),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
        holdoff <= capture_holdoff;
        trigger_mode <= capture_trigger_mode;
        step <= update_step;
        leak <= update_leak;
        clamp <= update_clamp;
        deadzone <= update_deadzone;
        target <= ctle_target;
        hysteresis <= ctle_hysteresis;
        shadow_ctle_enable <= ctle_enable;
    end

    // Issue the commit once the last handshake has ended
    assign commit_start = (commit_accept | (state == COMMIT & ~commit_issued))
                        & commit_idle & ~rx_in_reset;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            commit_issued <= 1'b0;
            software_commit <= 1'b0;
        end else begin
            if (commit_finished)
                commit_issued <= 1'b0;
            else if (commit_start)
                commit_issued <= 1'b1;
            if (commit_accept)
                software_commit <= 1'b1;
            else if (commit_finished)
                software_commit <= 1'b0;
        end
    end

    // Count iterations
    always_ff @(posedge clk) begin
        if (!rst_n)
            iterations <= 16'd0;
        else if (commit_finished & ~software_commit)
            iterations <= iterations + 16'd1;
    end

    // Measure the correlation from the first read to the totals
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            counting <= 1'b0;
            cycle_count <= 16'd0;
            corr_cycles <= 16'd0;
        end else begin
            if (state == CORRELATE && read_first) begin
                counting <= 1'b1;
                cycle_count <= 16'd1;
            end else if (counting && corr_valid) begin
                counting <= 1'b0;
                corr_cycles <= cycle_count;
            end else if (counting) begin
                cycle_count <= cycle_count + 16'd1;
            end
        end
    end

    // Hold each event until the next cfg edge has taken it
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            iteration_event <= 1'b0;
            commit_event <= 1'b0;
            trigger_clear <= 1'b0;
        end else begin
            iteration_event <= (commit_finished & ~software_commit) | (iteration_event & ~cfg_edge);
            commit_event <= (commit_finished & software_commit) | (commit_event & ~cfg_edge);
            trigger_clear <= capture_seen | (trigger_clear & ~cfg_edge);
        end
    end

    // Serve one snapshot word per register file request
    assign rb_request = readback_pending & ~rb_issued & idle & ~reader_busy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rb_issued <= 1'b0;
            readback_complete <= 1'b0;
        end else begin
            rb_issued <= readback_pending & (rb_issued | rb_request);
            readback_complete <= readback_pending & (readback_complete | rb_done);
        end
    end

endmodule
