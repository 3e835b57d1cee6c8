// Equalizer adaptation engine

module coua_eqa #(
    parameter int LANES = 64
) (
    input  logic         clk_rx,
    input  logic         rx_rst_n,
    input  logic [447:0] dsp_sample,
    input  logic [127:0] dsp_decision,
    input  logic [63:0]  dsp_error,
    output logic [359:0] dsp_coef,
    output logic         dsp_coef_commit,

    input  logic         clk_core,
    input  logic         core_rst_n,
    output logic [4:0]   afe_ctle_peak,

    input  logic         cfg_awvalid,
    output logic         cfg_awready,
    input  logic [15:0]  cfg_awaddr,
    input  logic         cfg_wvalid,
    output logic         cfg_wready,
    input  logic [31:0]  cfg_wdata,
    input  logic [3:0]   cfg_wstrb,
    output logic         cfg_bvalid,
    input  logic         cfg_bready,
    output logic [1:0]   cfg_bresp,
    input  logic         cfg_arvalid,
    output logic         cfg_arready,
    input  logic [15:0]  cfg_araddr,
    output logic         cfg_rvalid,
    input  logic         cfg_rready,
    output logic [31:0]  cfg_rdata,
    output logic [1:0]   cfg_rresp,
    output logic         cfg_phase,
    output logic         cfg_irq,

    input  logic         scan_clk,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Clock roots
    logic rx_clk;
    logic core_clk;
    logic cfg_clk;
    logic cfg_edge;

    clock_mux u_rx_clock_mux (
        .clk_func (clk_rx),
        .clk_scan (scan_clk),
        .select   (test_mode),
        .clk_out  (rx_clk)
    );

    clock_mux u_core_clock_mux (
        .clk_func (clk_core),
        .clk_scan (scan_clk),
        .select   (test_mode),
        .clk_out  (core_clk)
    );

    // Resets
    logic rx_async_rst_n;
    logic rx_rst_sync_n;
    logic rx_delayed_rst_n;
    logic core_async_rst_n;
    logic divider_rst_n;
    logic core_logic_rst_n;

    reset_sync #(
        .RELEASE_DELAY (0)
    ) u_rx_reset_sync (
        .clk           (rx_clk),
        .port_rst_n    (rx_rst_n),
        .test_mode     (test_mode),
        .async_rst_n   (rx_async_rst_n),
        .rst_n         (rx_rst_sync_n),
        .delayed_rst_n (rx_delayed_rst_n)
    );

    reset_sync #(
        .RELEASE_DELAY (4)
    ) u_core_reset_sync (
        .clk           (core_clk),
        .port_rst_n    (core_rst_n),
        .test_mode     (test_mode),
        .async_rst_n   (core_async_rst_n),
        .rst_n         (divider_rst_n),
        .delayed_rst_n (core_logic_rst_n)
    );

    clock_divider u_divider (
        .clk       (core_clk),
        .rst_n     (divider_rst_n),
        .test_mode (test_mode),
        .clk_cfg   (cfg_clk),
        .cfg_edge  (cfg_edge),
        .phase     (cfg_phase)
    );

    // Scan chains are stitched in the layout
    assign scan_out = 8'd0;

    // Capture and snapshot memory
    logic         arm;
    logic         done;
    logic         trigger_level;
    logic [15:0]  holdoff;
    logic         trigger_mode;
    logic         ram_write_enable;
    logic [6:0]   ram_write_address;
    logic [639:0] ram_write_data;
    logic         ram_read_enable;
    logic [6:0]   ram_read_address;
    logic [639:0] ram_read_data;

    capture u_capture (
        .clk               (rx_clk),
        .rst_n             (rx_delayed_rst_n),
        .scan_en           (scan_en),
        .dsp_sample        (dsp_sample),
        .dsp_decision      (dsp_decision),
        .dsp_error         (dsp_error),
        .arm               (arm),
        .trigger_level     (trigger_level),
        .holdoff           (holdoff),
        .trigger_mode      (trigger_mode),
        .done              (done),
        .ram_write_enable  (ram_write_enable),
        .ram_write_address (ram_write_address),
        .ram_write_data    (ram_write_data)
    );

    snapshot_mem u_snapshot_mem (
        .write_clk     (rx_clk),
        .read_clk      (core_clk),
        .scan_en       (scan_en),
        .write_enable  (ram_write_enable),
        .write_address (ram_write_address),
        .write_data    (ram_write_data),
        .read_enable   (ram_read_enable),
        .read_address  (ram_read_address),
        .read_data     (ram_read_data)
    );

    // Row reader
    logic                 reader_start;
    logic                 reader_busy;
    logic                 read_first;
    logic                 beat_valid;
    logic                 beat_first;
    logic                 beat_last;
    logic [LANES-1:0]     beat_error;
    logic [LANES+34:0]    beat_sign;
    logic [LANES+34:0]    beat_sign_valid;
    logic [7*LANES-1:0]   beat_sample;
    logic [2*LANES-1:0]   beat_decision;
    logic [6:0]           beat_prev_sample;
    logic                 beat_prev_valid;
    logic                 rb_request;
    logic [3:0]           rb_plane;
    logic [6:0]           rb_row;
    logic [63:0]          rb_data;
    logic                 rb_done;

    row_reader #(
        .LANES (LANES)
    ) u_row_reader (
        .clk              (core_clk),
        .rst_n            (core_logic_rst_n),
        .start            (reader_start),
        .busy             (reader_busy),
        .read_first       (read_first),
        .ram_ren          (ram_read_enable),
        .ram_raddr        (ram_read_address),
        .ram_rdata        (ram_read_data),
        .beat_valid       (beat_valid),
        .beat_first       (beat_first),
        .beat_last        (beat_last),
        .beat_error       (beat_error),
        .beat_sign        (beat_sign),
        .beat_sign_valid  (beat_sign_valid),
        .beat_sample      (beat_sample),
        .beat_decision    (beat_decision),
        .beat_prev_sample (beat_prev_sample),
        .beat_prev_valid  (beat_prev_valid),
        .rb_request       (rb_request),
        .rb_plane         (rb_plane),
        .rb_row           (rb_row),
        .rb_data          (rb_data),
        .rb_done          (rb_done)
    );

    // Correlation and tap update
    logic [539:0] corr_total;
    logic         corr_valid;
    logic         update_start;
    logic         update_done;
    logic [5:0]   step;
    logic [5:0]   leak;
    logic [8:0]   clamp;
    logic [13:0]  deadzone;
    logic         coef_write;
    logic [5:0]   coef_index;
    logic [9:0]   coef_value;
    logic [359:0] working_bank;
    logic         commit_start;
    logic         commit_request;
    logic         commit_ack;
    logic [359:0] commit_bank;
    logic         commit_done;
    logic         commit_idle;

    correlator #(
        .LANES (LANES)
    ) u_correlator (
        .clk             (core_clk),
        .rst_n           (core_logic_rst_n),
        .scan_en         (scan_en),
        .beat_valid      (beat_valid),
        .beat_first      (beat_first),
        .beat_last       (beat_last),
        .beat_error      (beat_error),
        .beat_sign       (beat_sign),
        .beat_sign_valid (beat_sign_valid),
        .corr_total      (corr_total),
        .corr_valid      (corr_valid)
    );

    tap_update u_tap_update (
        .clk            (core_clk),
        .rst_n          (core_logic_rst_n),
        .scan_en        (scan_en),
        .corr_total     (corr_total),
        .update_start   (update_start),
        .update_done    (update_done),
        .step           (step),
        .leak           (leak),
        .clamp          (clamp),
        .deadzone       (deadzone),
        .coef_write     (coef_write),
        .coef_index     (coef_index),
        .coef_value     (coef_value),
        .working_bank   (working_bank),
        .commit_start   (commit_start),
        .commit_request (commit_request),
        .commit_ack     (commit_ack),
        .commit_bank    (commit_bank),
        .commit_done    (commit_done),
        .commit_idle    (commit_idle)
    );

    coef_port u_coef_port (
        .clk             (rx_clk),
        .rst_n           (rx_delayed_rst_n),
        .scan_en         (scan_en),
        .commit_request  (commit_request),
        .commit_bank     (commit_bank),
        .commit_ack      (commit_ack),
        .dsp_coef        (dsp_coef),
        .dsp_coef_commit (dsp_coef_commit)
    );

    // CTLE statistics
    logic         ctle_enable;
    logic [11:0]  target;
    logic [11:0]  hysteresis;
    logic         peak_write;
    logic [4:0]   peak_value;
    logic [19:0]  hf_energy;
    logic [19:0]  lf_energy;
    logic [79:0]  level_sum;
    logic [55:0]  level_count;
    logic         stats_done;

    ctle_stats #(
        .LANES (LANES)
    ) u_ctle_stats (
        .clk              (core_clk),
        .rst_n            (core_logic_rst_n),
        .scan_en          (scan_en),
        .beat_valid       (beat_valid),
        .beat_first       (beat_first),
        .beat_last        (beat_last),
        .beat_sample      (beat_sample),
        .beat_decision    (beat_decision),
        .beat_prev_sample (beat_prev_sample),
        .beat_prev_valid  (beat_prev_valid),
        .ctle_enable      (ctle_enable),
        .target           (target),
        .hysteresis       (hysteresis),
        .peak_write       (peak_write),
        .peak_value       (peak_value),
        .hf_energy        (hf_energy),
        .lf_energy        (lf_energy),
        .level_sum        (level_sum),
        .level_count      (level_count),
        .stats_done       (stats_done),
        .afe_ctle_peak    (afe_ctle_peak)
    );

    // Adaptation sequence
    logic         ctrl_enable;
    logic         ctrl_hold;
    logic         start_command;
    logic         commit_command;
    logic         coef_command;
    logic         peak_command;
    logic         readback_pending;
    logic [15:0]  capture_holdoff;
    logic         capture_trigger_mode;
    logic [5:0]   update_step;
    logic [5:0]   update_leak;
    logic [8:0]   update_clamp;
    logic [13:0]  update_deadzone;
    logic [11:0]  ctle_target;
    logic [11:0]  ctle_hysteresis;
    logic         ctle_enable_setting;
    logic         busy;
    logic         snapshot_valid;
    logic         readback_ready;
    logic         readback_complete;
    logic         rx_in_reset;
    logic [2:0]   state;
    logic [15:0]  iterations;
    logic [15:0]  corr_cycles;
    logic         iteration_event;
    logic         commit_event;
    logic         trigger_clear;

    adapt_ctrl u_adapt_ctrl (
        .clk                  (core_clk),
        .rst_n                (core_logic_rst_n),
        .scan_en              (scan_en),
        .cfg_edge             (cfg_edge),
        .ctrl_enable          (ctrl_enable),
        .ctrl_hold            (ctrl_hold),
        .start_command        (start_command),
        .commit_command       (commit_command),
        .coef_command         (coef_command),
        .peak_command         (peak_command),
        .readback_pending     (readback_pending),
        .coef_write           (coef_write),
        .peak_write           (peak_write),
        .capture_holdoff      (capture_holdoff),
        .capture_trigger_mode (capture_trigger_mode),
        .update_step          (update_step),
        .update_leak          (update_leak),
        .update_clamp         (update_clamp),
        .update_deadzone      (update_deadzone),
        .ctle_target          (ctle_target),
        .ctle_hysteresis      (ctle_hysteresis),
        .ctle_enable          (ctle_enable_setting),
        .holdoff              (holdoff),
        .trigger_mode         (trigger_mode),
        .step                 (step),
        .leak                 (leak),
        .clamp                (clamp),
        .deadzone             (deadzone),
        .target               (target),
        .hysteresis           (hysteresis),
        .shadow_ctle_enable   (ctle_enable),
        .arm                  (arm),
        .done                 (done),
        .rx_ready             (rx_rst_sync_n),
        .reader_start         (reader_start),
        .reader_busy          (reader_busy),
        .read_first           (read_first),
        .corr_valid           (corr_valid),
        .stats_done           (stats_done),
        .update_start         (update_start),
        .update_done          (update_done),
        .commit_start         (commit_start),
        .commit_done          (commit_done),
        .commit_idle          (commit_idle),
        .rb_request           (rb_request),
        .rb_done              (rb_done),
        .busy                 (busy),
        .snapshot_valid       (snapshot_valid),
        .readback_ready       (readback_ready),
        .readback_complete    (readback_complete),
        .rx_in_reset          (rx_in_reset),
        .state                (state),
        .iterations           (iterations),
        .corr_cycles          (corr_cycles),
        .iteration_event      (iteration_event),
        .commit_event         (commit_event),
        .trigger_clear        (trigger_clear)
    );

    // Configuration slave and registers
    logic         write_fire;
    logic [15:0]  write_address;
    logic [31:0]  write_data;
    logic [3:0]   write_strobe;
    logic         write_error;
    logic         read_fire;
    logic [15:0]  read_address;
    logic [31:0]  read_value;
    logic         read_error;
    logic         read_deferred;
    logic         snapshot_ready;
    logic [31:0]  snapshot_word;
    logic         irq;

    cfg_axi u_cfg_axi (
        .clk            (cfg_clk),
        .rst_n          (core_logic_rst_n),
        .async_rst_n    (core_async_rst_n),
        .cfg_awvalid    (cfg_awvalid),
        .cfg_awready    (cfg_awready),
        .cfg_awaddr     (cfg_awaddr),
        .cfg_wvalid     (cfg_wvalid),
        .cfg_wready     (cfg_wready),
        .cfg_wdata      (cfg_wdata),
        .cfg_wstrb      (cfg_wstrb),
        .cfg_bvalid     (cfg_bvalid),
        .cfg_bready     (cfg_bready),
        .cfg_bresp      (cfg_bresp),
        .cfg_arvalid    (cfg_arvalid),
        .cfg_arready    (cfg_arready),
        .cfg_araddr     (cfg_araddr),
        .cfg_rvalid     (cfg_rvalid),
        .cfg_rready     (cfg_rready),
        .cfg_rdata      (cfg_rdata),
        .cfg_rresp      (cfg_rresp),
        .cfg_irq        (cfg_irq),
        .write_fire     (write_fire),
        .write_address  (write_address),
        .write_data     (write_data),
        .write_strobe   (write_strobe),
        .write_error    (write_error),
        .read_fire      (read_fire),
        .read_address   (read_address),
        .read_value     (read_value),
        .read_error     (read_error),
        .read_deferred  (read_deferred),
        .snapshot_ready (snapshot_ready),
        .snapshot_word  (snapshot_word),
        .irq            (irq)
    );

    cfg_regs u_cfg_regs (
        .clk                  (cfg_clk),
        .rst_n                (core_logic_rst_n),
        .write_fire           (write_fire),
        .write_address        (write_address),
        .write_data           (write_data),
        .write_strobe         (write_strobe),
        .write_error          (write_error),
        .read_fire            (read_fire),
        .read_address         (read_address),
        .read_value           (read_value),
        .read_error           (read_error),
        .read_deferred        (read_deferred),
        .snapshot_ready       (snapshot_ready),
        .snapshot_word        (snapshot_word),
        .irq                  (irq),
        .ctrl_enable          (ctrl_enable),
        .ctrl_hold            (ctrl_hold),
        .start_command        (start_command),
        .commit_command       (commit_command),
        .coef_command         (coef_command),
        .coef_index           (coef_index),
        .coef_value           (coef_value),
        .peak_command         (peak_command),
        .peak_value           (peak_value),
        .trigger_level        (trigger_level),
        .capture_holdoff      (capture_holdoff),
        .capture_trigger_mode (capture_trigger_mode),
        .update_step          (update_step),
        .update_leak          (update_leak),
        .update_clamp         (update_clamp),
        .update_deadzone      (update_deadzone),
        .ctle_target          (ctle_target),
        .ctle_hysteresis      (ctle_hysteresis),
        .ctle_enable          (ctle_enable_setting),
        .readback_pending     (readback_pending),
        .rb_plane             (rb_plane),
        .rb_row               (rb_row),
        .busy                 (busy),
        .snapshot_valid       (snapshot_valid),
        .readback_ready       (readback_ready),
        .readback_complete    (readback_complete),
        .rx_in_reset          (rx_in_reset),
        .state                (state),
        .iterations           (iterations),
        .corr_cycles          (corr_cycles),
        .iteration_event      (iteration_event),
        .commit_event         (commit_event),
        .trigger_clear        (trigger_clear),
        .rb_data              (rb_data),
        .working_bank         (working_bank),
        .corr_total           (corr_total),
        .hf_energy            (hf_energy),
        .lf_energy            (lf_energy),
        .level_sum            (level_sum),
        .level_count          (level_count),
        .ctle_peak            (afe_ctle_peak)
    );

endmodule
