// Coua-EQA top-level testbench

`timescale 1ns/1ps

module coua_eqa_tb;
  import coua_eqa_ref_pkg::*;

  // Register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] COMMAND = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000C;
  localparam logic [15:0] IRQ_STATUS = 16'h0010;
  localparam logic [15:0] IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] ITERATIONS = 16'h0018;
  localparam logic [15:0] CORR_CYCLES = 16'h001C;
  localparam logic [15:0] CAPTURE = 16'h0020;
  localparam logic [15:0] TRIGGER = 16'h0024;
  localparam logic [15:0] UPDATE = 16'h0028;
  localparam logic [15:0] DEADZONE = 16'h002C;
  localparam logic [15:0] CTLE_TARGET = 16'h0030;
  localparam logic [15:0] CTLE_CTRL = 16'h0034;
  localparam logic [15:0] HF_ENERGY = 16'h0040;
  localparam logic [15:0] LF_ENERGY = 16'h0044;
  localparam logic [15:0] LEVEL_SUM = 16'h0050;
  localparam logic [15:0] LEVEL_COUNT = 16'h0060;
  localparam logic [15:0] COEF = 16'h0100;
  localparam logic [15:0] CORR = 16'h0200;
  localparam logic [15:0] SNAPSHOT = 16'h8000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_RX_IN_RESET = 32'h8;

  localparam int RING = 32768;
  localparam int ID_VALUE = 32'h45514131;

  // Capture start bounds in clk_rx cycles after the first clk_rx edge that follows the request
  localparam int TRIGGER_LATENCY_MAX = 4;
  localparam int START_LATENCY_MAX = 12;

  // Commit latency limit in clk_rx edges after the copy edge
  localparam int COMMIT_EDGES_MAX = 4;

  typedef struct packed {
    int step;
    int leak;
    int clamp;
    int deadzone;
    int target;
    int hysteresis;
    int ctle_enable;
  } settings_t;

  typedef struct {
    longint rx_edge;
    logic [359:0] coef;
    logic [4:0] peak;
  } commit_t;

  // Loop bounds as variables, because unrolled loops of bus transfers make the simulator build far too large
  int tap_count = TAPS;
  int row_count = ROWS;
  int plane_count = PLANES;
  int lane_count = 64;
  int levels = 4;
  int case_word_count = 1401;
  int case_count = 11;
  int latency_trials = 24;
  int trigger_trials = 3;
  int core_reset_axi_trials = 3;
  int core_reset_done_trials = 12;
  int core_reset_commit_trials = 10;
  int commit_drop_trials = 16;
  int irq_edge_trials = 14;

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 0.9411;
  real rx_period = 1.2044;
  int failures = 0;
  int checks = 0;

  // Clocks and edge bookkeeping
  logic clk_rx = 1'b0;
  logic clk_core = 1'b0;
  logic rx_sample = 1'b0;
  logic core_sample = 1'b0;
  longint rx_edges = 0;
  longint core_edges = 0;
  longint cfg_edges = 0;
  bit cfg_next = 1'b0;
  realtime rx_edge_time [RING];
  realtime core_edge_time [RING];
  int rx_high_edges = 0;
  int rx_low_edges = 0;
  int core_high_edges = 0;

  // Clock switches for the test_mode run
  bit rx_clock_on = 1'b1;
  bit core_clock_on = 1'b1;
  bit scan_clock_on = 1'b0;
  bit scan_clocking = 1'b0;
  real scan_period = 10.0;
  logic scan_sample = 1'b0;

  // DUT inputs
  logic rx_rst_n = 1'b1;
  logic core_rst_n = 1'b1;
  logic [447:0] dsp_sample = '0;
  logic [127:0] dsp_decision = '0;
  logic [63:0] dsp_error = '0;
  logic cfg_awvalid = 1'b0;
  logic [15:0] cfg_awaddr = '0;
  logic cfg_wvalid = 1'b0;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  logic cfg_bready = 1'b0;
  logic cfg_arvalid = 1'b0;
  logic [15:0] cfg_araddr = '0;
  logic cfg_rready = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  // DUT outputs
  wire [359:0] dsp_coef;
  wire dsp_coef_commit;
  wire [4:0] afe_ctle_peak;
  wire cfg_awready;
  wire cfg_wready;
  wire cfg_bvalid;
  wire [1:0] cfg_bresp;
  wire cfg_arready;
  wire cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;
  wire cfg_phase;
  wire cfg_irq;
  wire [7:0] scan_out;

  wire [40:0] cfg_outputs = {cfg_awready, cfg_wready, cfg_bvalid, cfg_bresp, cfg_arready, cfg_rvalid,
                             cfg_rdata, cfg_rresp, cfg_irq};
  wire cfg_any_active = cfg_awready | cfg_wready | cfg_bvalid | cfg_arready | cfg_rvalid | cfg_irq;

  coua_eqa dut (
    .clk_rx          (clk_rx),
    .rx_rst_n        (rx_rst_n),
    .dsp_sample      (dsp_sample),
    .dsp_decision    (dsp_decision),
    .dsp_error       (dsp_error),
    .dsp_coef        (dsp_coef),
    .dsp_coef_commit (dsp_coef_commit),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .afe_ctle_peak   (afe_ctle_peak),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_bresp       (cfg_bresp),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_arready     (cfg_arready),
    .cfg_araddr      (cfg_araddr),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (cfg_rready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .cfg_phase       (cfg_phase),
    .cfg_irq         (cfg_irq),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Reporting, as macros so that no check adds a string to the simulator model

`define FAIL(message) \
  do begin \
    failures++; \
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message); \
    $error("bench check failed"); \
  end while (1'b0)

`define CHECK(condition, message) \
  do begin \
    checks++; \
    if (!(condition)) `FAIL(message); \
  end while (1'b0)

`define NOTE(message) $display("[%0.3f ns] %s: %s", $realtime, test_name, message)

  // Bench random numbers, separate from the data stream

  longint unsigned bench_state = 64'h243F6A8885A308D3;
  longint unsigned data_state = 64'h13198A2E03707344;

  function automatic longint unsigned next_random(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int pick(input int span);
    return int'(next_random(bench_state) % longint'(span));
  endfunction

  function automatic int pick_range(input int low, input int high);
    return low + pick(high - low + 1);
  endfunction

  // Clock generators with a sampling point 10 ps ahead of each rising edge

  task automatic run_rx_clock(input real offset);
    #(offset);
    forever begin
      #(rx_period / 2.0 - 0.010);
      if (rx_clock_on) begin
        rx_sample = 1'b1;
        #0.010;
        rx_sample = 1'b0;
        rx_edges++;
        rx_edge_time[rx_edges % RING] = $realtime;
        if (rx_rst_n === 1'b1) begin
          rx_high_edges++;
          rx_low_edges = 0;
        end else begin
          rx_high_edges = 0;
          rx_low_edges++;
        end
        clk_rx = 1'b1;
      end else begin
        #0.010;
      end
      #(rx_period / 2.0);
      clk_rx = 1'b0;
    end
  endtask

  task automatic run_core_clock(input real offset);
    #(offset);
    forever begin
      #(core_period / 2.0 - 0.010);
      if (core_clock_on) begin
        cfg_next = (cfg_phase === 1'b1);
        core_sample = 1'b1;
        #0.010;
        core_sample = 1'b0;
        core_edges++;
        core_edge_time[core_edges % RING] = $realtime;
        if (cfg_next) cfg_edges++;
        if (core_rst_n === 1'b1) core_high_edges++;
        else core_high_edges = 0;
        clk_core = 1'b1;
      end else begin
        #0.010;
      end
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  endtask

  // Scan clock, whose every edge is a clk_cfg edge in test mode
  initial begin
    forever begin
      wait (scan_clock_on);
      #(scan_period / 2.0 - 0.010);
      scan_sample = 1'b1;
      #0.010;
      scan_sample = 1'b0;
      if (scan_clocking) cfg_edges++;
      scan_clk = 1'b1;
      #(scan_period / 2.0);
      scan_clk = 1'b0;
    end
  end

  always @(negedge rx_rst_n) begin
    rx_high_edges = 0;
  end

  always @(negedge core_rst_n) begin
    core_high_edges = 0;
    #0.005;
    if ($realtime > 1.0 && test_mode !== 1'b1 && cfg_any_active !== 1'b0)
      `FAIL("AXI ready, valid or cfg_irq not low at once on core_rst_n");
  end

  // Port protocol assertions

  a_commit_single: assert property (@(posedge rx_sample) disable iff (rx_high_edges < 6)
      dsp_coef_commit |=> !dsp_coef_commit)
    else `FAIL("dsp_coef_commit high for more than one clk_rx cycle");

  a_coef_with_commit: assert property (@(posedge rx_sample) disable iff (rx_high_edges < 6)
      !$stable(dsp_coef) |-> dsp_coef_commit)
    else `FAIL("dsp_coef changed in a cycle without dsp_coef_commit");

  a_coef_clear_in_reset: assert property (@(posedge rx_sample) (rx_low_edges >= 3) |->
      (dsp_coef_commit === 1'b0 && dsp_coef === '0))
    else `FAIL("dsp_coef not zero or dsp_coef_commit not low while rx logic is in reset");

  a_rx_known: assert property (@(posedge rx_sample) disable iff (rx_high_edges < 6)
      !$isunknown({dsp_coef_commit, dsp_coef}))
    else `FAIL("unknown value on dsp_coef or dsp_coef_commit");

  a_phase_toggles: assert property (@(posedge core_sample) disable iff (core_high_edges < 12)
      cfg_phase != $past(cfg_phase))
    else `FAIL("cfg_phase did not toggle on a clk_core edge");

  a_cfg_outputs_on_cfg_edges: assert property (@(posedge core_sample) disable iff (core_high_edges < 2)
      !cfg_phase |=> $stable(cfg_outputs))
    else `FAIL("clk_cfg output changed after a clk_core edge without cfg_phase");

  a_bvalid_held: assert property (@(posedge core_sample) disable iff (core_high_edges < 2)
      (cfg_phase && cfg_bvalid && !cfg_bready) |=> (cfg_bvalid && $stable(cfg_bresp)))
    else `FAIL("cfg_bvalid or cfg_bresp changed before cfg_bready");

  a_rvalid_held: assert property (@(posedge core_sample) disable iff (core_high_edges < 2)
      (cfg_phase && cfg_rvalid && !cfg_rready) |=> (cfg_rvalid && $stable({cfg_rdata, cfg_rresp})))
    else `FAIL("cfg_rvalid, cfg_rdata or cfg_rresp changed before cfg_rready");

  // Skip the power-up reset. From a random start the synchronizer's async_rst_n can already be low, so it
  // never falls and the AXI output enable keeps its start value until a clk_cfg edge, where a real flop
  // would be cleared by the level.
  bit powered_up = 1'b0;

  a_quiet_in_reset: assert property (@(posedge core_sample) disable iff (!powered_up)
      !core_rst_n |-> !cfg_any_active)
    else `FAIL("AXI ready, valid or cfg_irq high while core_rst_n is low");

  a_core_known: assert property (@(posedge core_sample) disable iff (core_high_edges < 12)
      !$isunknown({cfg_outputs, cfg_phase, afe_ctle_peak}))
    else `FAIL("unknown value on an AXI output, cfg_phase, cfg_irq or afe_ctle_peak");

  // DSP stream

  typedef enum int {DRIVE_ZERO, DRIVE_RANDOM, DRIVE_CASE, DRIVE_CHANNEL} drive_mode_t;

  drive_mode_t drive_mode = DRIVE_ZERO;
  word_t ring [RING][PLANES];
  word_t case_planes [PLANES][ROWS];
  longint case_base = 0;

  // PAM4 at a level spacing of 14 through 1 + 16/64 z^-1 + 6/64 z^-2, with noise within +-3
  localparam int CHANNEL_GAIN = 14;
  int ffe [TAPS];
  int channel_symbols [128];
  int channel_samples [192];

  function automatic int channel_symbol();
    case (next_random(data_state) % 4)
      0: return -3;
      1: return -1;
      2: return 1;
      default: return 3;
    endcase
  endfunction

  function automatic void channel_advance();
    int value;
    int noise;
    for (int i = 0; i < lane_count; i++) channel_symbols[i] = channel_symbols[64 + i];
    for (int i = 0; i < lane_count; i++) channel_symbols[64 + i] = channel_symbol();
    for (int i = 0; i < 128; i++) channel_samples[i] = channel_samples[64 + i];
    for (int i = 0; i < lane_count; i++) begin
      noise = int'(next_random(data_state) % 7) - 3;
      value = 64 * channel_symbols[64 + i] + 16 * channel_symbols[63 + i] + 6 * channel_symbols[62 + i];
      value = (CHANNEL_GAIN * value + 32) >>> 6;
      value = value + noise;
      if (value > 63) value = 63;
      if (value < -64) value = -64;
      channel_samples[128 + i] = value;
    end
  endfunction

  function automatic void channel_cycle(output word_t planes [PLANES]);
    int sum;
    int level;
    int decision;
    logic [6:0] code;
    channel_advance();
    for (int p = 0; p < plane_count; p++) planes[p] = '0;
    for (int i = 0; i < lane_count; i++) begin
      sum = 0;
      for (int k = 0; k < tap_count; k++) begin
        if (ffe[k] != 0) sum += ffe[k] * channel_samples[64 + i + 4 - k];
      end
      sum = sum >>> 8;
      if (sum < -2 * CHANNEL_GAIN) decision = 0;
      else if (sum < 0) decision = 1;
      else if (sum < 2 * CHANNEL_GAIN) decision = 2;
      else decision = 3;
      level = CHANNEL_GAIN * (2 * decision - 3);
      code = channel_samples[64 + i][6:0];
      for (int b = 0; b < 7; b++) planes[b][i] = code[b];
      planes[7][i] = decision[0];
      planes[8][i] = decision[1];
      planes[9][i] = (sum > level);
    end
  endfunction

  task automatic drive_cycle(input longint cycle);
    word_t planes [PLANES];
    int row;
    case (drive_mode)
      DRIVE_RANDOM: begin
        for (int p = 0; p < plane_count; p++) planes[p] = next_random(data_state);
        for (int i = 0; i < 16; i++) begin
          planes[7][i] = cycle[2 * i];
          planes[8][i] = cycle[2 * i + 1];
        end
      end
      DRIVE_CASE: begin
        row = int'((cycle - case_base) % ROWS);
        for (int p = 0; p < plane_count; p++) planes[p] = case_planes[p][row];
      end
      DRIVE_CHANNEL: channel_cycle(planes);
      default: for (int p = 0; p < plane_count; p++) planes[p] = '0;
    endcase

    for (int p = 0; p < plane_count; p++) ring[cycle % RING][p] = planes[p];
    for (int i = 0; i < lane_count; i++) begin
      for (int b = 0; b < 7; b++) dsp_sample[7 * i + b] = planes[b][i];
      dsp_decision[2 * i] = planes[7][i];
      dsp_decision[2 * i + 1] = planes[8][i];
      dsp_error[i] = planes[9][i];
    end
  endtask

  // Present cycle n after rx edge n, so the port registers sample it on edge n + 1
  always @(posedge clk_rx) begin
    #0.05;
    drive_cycle(rx_edges);
  end

  // Commit monitor and FFE load

  commit_t commits [$];
  int commit_total = 0;
  logic [359:0] last_commit_coef = '0;

  always @(posedge rx_sample) begin
    commit_t entry;
    if (dsp_coef_commit === 1'b1 && (rx_high_edges >= 4 || (rx_rst_n === 1'b0 && rx_low_edges <= 2))) begin
      entry.rx_edge = rx_edges;
      entry.coef = dsp_coef;
      entry.peak = afe_ctle_peak;
      commits.push_back(entry);
      commit_total++;
      last_commit_coef = dsp_coef;
      for (int k = 0; k < tap_count; k++) ffe[k] = sign_extend(longint'(dsp_coef[10 * k +: 10]), 10);
    end
  end

  function automatic int coef_of(input logic [359:0] bus, input int k);
    return sign_extend(longint'(bus[10 * k +: 10]), 10);
  endfunction

  // AXI4-Lite master clocked by clk_core edges that cfg_phase enables

  longint last_accept_core_edge;
  realtime last_accept_time;
  int read_latency_max = 0;
  int write_latency_max = 0;

  task automatic cfg_wait();
    int guard = 0;
    if (scan_clocking) begin
      @(posedge scan_sample);
      return;
    end
    do begin
      @(posedge core_sample);
      guard++;
      if (guard > 2000) begin
        `FAIL("cfg_phase stayed low for 2000 clk_core cycles");
        guard = 0;
      end
    end while (!cfg_next);
  endtask

  task automatic drive_point();
    if (scan_clocking) @(posedge scan_clk);
    else @(posedge clk_core);
    #0.05;
  endtask

  task automatic wait_write_response(input longint accept, output logic [1:0] resp);
    int delay;
    longint first_seen;
    int guard;
    delay = pick(3);
    first_seen = -1;
    guard = 0;
    if (delay == 0) cfg_bready = 1'b1;
    forever begin
      cfg_wait();
      if (cfg_bvalid === 1'b1 && first_seen < 0) first_seen = cfg_edges + 1;
      if (cfg_bvalid === 1'b1 && cfg_bready) break;
      guard++;
      if (guard == delay) begin
        drive_point();
        cfg_bready = 1'b1;
      end
      if (guard > 500) begin
        `FAIL("no write response");
        return;
      end
    end
    resp = cfg_bresp;
    if (first_seen - accept < 1 || first_seen - accept > 2)
      `FAIL($sformatf("cfg_bvalid seen %0d clk_cfg edges after the write was accepted", first_seen - accept));
    if (first_seen - accept > write_latency_max) write_latency_max = int'(first_seen - accept);
    drive_point();
    cfg_bready = 1'b0;
  endtask

  task automatic wait_read_response(input longint accept, input logic [15:0] addr, output logic [31:0] data,
                                    output logic [1:0] resp);
    int delay;
    longint first_seen;
    int guard;
    int limit;
    delay = pick(3);
    first_seen = -1;
    guard = 0;
    if (delay == 0) cfg_rready = 1'b1;
    forever begin
      cfg_wait();
      if (cfg_rvalid === 1'b1 && first_seen < 0) first_seen = cfg_edges + 1;
      if (cfg_rvalid === 1'b1 && cfg_rready) break;
      guard++;
      if (guard == delay) begin
        drive_point();
        cfg_rready = 1'b1;
      end
      if (guard > 500) begin
        `FAIL($sformatf("no read response for 0x%04x", addr));
        return;
      end
    end
    data = cfg_rdata;
    resp = cfg_rresp;
    limit = (addr >= SNAPSHOT) ? 8 : 2;
    if (first_seen - accept < 1 || first_seen - accept > limit)
      `FAIL($sformatf("cfg_rvalid for 0x%04x seen %0d clk_cfg edges after the address was accepted",
                     addr, first_seen - accept));
    if (first_seen - accept > read_latency_max) read_latency_max = int'(first_seen - accept);
    drive_point();
    cfg_rready = 1'b0;
  endtask

  task automatic master_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                   input int address_delay, input int data_delay, output logic [1:0] resp);
    bit address_pending;
    bit data_pending;
    bit address_hit;
    bit data_hit;
    longint accept;
    int cycle;
    address_pending = 1'b1;
    data_pending = 1'b1;
    cycle = 0;
    cfg_wait();
    drive_point();
    while (address_pending || data_pending) begin
      if (address_pending && cycle >= address_delay) begin
        cfg_awvalid = 1'b1;
        cfg_awaddr = addr;
      end
      if (data_pending && cycle >= data_delay) begin
        cfg_wvalid = 1'b1;
        cfg_wdata = data;
        cfg_wstrb = strb;
      end
      cfg_wait();
      address_hit = cfg_awvalid && cfg_awready === 1'b1;
      data_hit = cfg_wvalid && cfg_wready === 1'b1;
      if (address_hit) address_pending = 1'b0;
      if (data_hit) data_pending = 1'b0;
      if (!address_pending && !data_pending) begin
        accept = cfg_edges + 1;
        last_accept_core_edge = core_edges + 1;
      end
      drive_point();
      if (address_hit) cfg_awvalid = 1'b0;
      if (data_hit) cfg_wvalid = 1'b0;
      cycle++;
      if (cycle > 500) begin
        `FAIL($sformatf("write to 0x%04x not accepted", addr));
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        return;
      end
    end
    last_accept_time = core_edge_time[last_accept_core_edge % RING];
    wait_write_response(accept, resp);
  endtask

  task automatic master_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    longint accept;
    int cycle;
    cycle = 0;
    cfg_wait();
    drive_point();
    cfg_arvalid = 1'b1;
    cfg_araddr = addr;
    forever begin
      cfg_wait();
      if (cfg_arready === 1'b1) break;
      drive_point();
      cycle++;
      if (cycle > 500) begin
        `FAIL($sformatf("read of 0x%04x not accepted", addr));
        cfg_arvalid = 1'b0;
        return;
      end
    end
    accept = cfg_edges + 1;
    drive_point();
    cfg_arvalid = 1'b0;
    wait_read_response(accept, addr, data, resp);
  endtask

  // Drive a write and a read together and require both on one clk_cfg edge
  task automatic master_write_read(input logic [15:0] write_addr, input logic [31:0] write_data,
                                          input logic [15:0] read_addr, output logic [31:0] read_data,
                                          output logic [1:0] read_resp, output logic [1:0] write_resp);
    longint accept;
    cfg_wait();
    drive_point();
    cfg_awvalid = 1'b1;
    cfg_awaddr = write_addr;
    cfg_wvalid = 1'b1;
    cfg_wdata = write_data;
    cfg_wstrb = 4'hF;
    cfg_arvalid = 1'b1;
    cfg_araddr = read_addr;
    cfg_wait();
    `CHECK(cfg_awready === 1'b1 && cfg_wready === 1'b1 && cfg_arready === 1'b1,
          "write and read channels not all ready on the same edge while idle");
    accept = cfg_edges + 1;
    drive_point();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    fork
      wait_write_response(accept, write_resp);
      wait_read_response(accept, read_addr, read_data, read_resp);
    join
  endtask


  // Serve transfers from one process, so that each call site stays small
  typedef enum int {AXI_WRITE, AXI_READ, AXI_WRITE_READ} axi_kind_t;

  axi_kind_t request_kind;
  logic [15:0] request_write_addr;
  logic [31:0] request_write_data;
  logic [3:0] request_strb;
  int request_address_delay;
  int request_data_delay;
  logic [15:0] request_read_addr;
  bit request_pending = 1'b0;
  logic [31:0] result_data;
  logic [1:0] result_read_resp;
  logic [1:0] result_write_resp;

  initial begin
    forever begin
      wait (request_pending);
      case (request_kind)
        AXI_WRITE: master_write(request_write_addr, request_write_data, request_strb, request_address_delay,
                                request_data_delay, result_write_resp);
        AXI_READ: master_read(request_read_addr, result_data, result_read_resp);
        default: master_write_read(request_write_addr, request_write_data, request_read_addr, result_data,
                                   result_read_resp, result_write_resp);
      endcase
      request_pending = 1'b0;
    end
  end

  task automatic axi_transfer();
    if (request_pending) `FAIL("bench error: two bus requests at once");
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic axi_write_ordered(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                   input int address_delay, input int data_delay, output logic [1:0] resp);
    request_kind = AXI_WRITE;
    request_write_addr = addr;
    request_write_data = data;
    request_strb = strb;
    request_address_delay = address_delay;
    request_data_delay = data_delay;
    axi_transfer();
    resp = result_write_resp;
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    axi_write_ordered(addr, data, strb, 0, 0, resp);
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    request_kind = AXI_READ;
    request_read_addr = addr;
    axi_transfer();
    data = result_data;
    resp = result_read_resp;
  endtask

  task automatic axi_write_read_same_edge(input logic [15:0] write_addr, input logic [31:0] write_data,
                                          input logic [15:0] read_addr, output logic [31:0] read_data,
                                          output logic [1:0] read_resp, output logic [1:0] write_resp);
    request_kind = AXI_WRITE_READ;
    request_write_addr = write_addr;
    request_write_data = write_data;
    request_read_addr = read_addr;
    axi_transfer();
    read_data = result_data;
    read_resp = result_read_resp;
    write_resp = result_write_resp;
  endtask

  // Register access tasks

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    `CHECK(resp == OKAY, $sformatf("write of 0x%08x to 0x%04x answered %0d", data, addr, resp));
  endtask

  task automatic reg_write_strobed(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    `CHECK(resp == OKAY, $sformatf("write of 0x%08x to 0x%04x with strobes %b answered %0d", data, addr, strb, resp));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    `CHECK(resp == OKAY, $sformatf("read of 0x%04x answered %0d", addr, resp));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    `CHECK(data === expected, $sformatf("%s: 0x%04x read 0x%08x, expected 0x%08x", what, addr, data, expected));
  endtask

  task automatic expect_write_error(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                    input string what);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    `CHECK(resp == SLVERR, $sformatf("%s: write to 0x%04x answered %0d, expected SLVERR", what, addr, resp));
  endtask

  task automatic expect_read_error(input logic [15:0] addr, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    `CHECK(resp == SLVERR, $sformatf("%s: read of 0x%04x answered %0d, expected SLVERR", what, addr, resp));
    `CHECK(data === 32'h0, $sformatf("%s: refused read of 0x%04x returned data 0x%08x", what, addr, data));
  endtask

  function automatic logic [15:0] snapshot_addr(input int plane, input int row, input int half);
    return SNAPSHOT + 16'(plane * 'h400 + row * 8 + half * 4);
  endfunction

  // Register steps run from a list, so that long sequences cost one call site

  typedef enum int {STEP_WRITE, STEP_READ, STEP_WRITE_ERROR, STEP_READ_ERROR} step_kind_t;

  typedef struct {
    step_kind_t kind;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    string what;
  } step_t;

  step_t steps [$];

  function automatic void step(input step_kind_t kind, input logic [15:0] addr, input logic [31:0] data,
                               input logic [3:0] strb, input string what);
    step_t entry;
    entry.kind = kind;
    entry.addr = addr;
    entry.data = data;
    entry.strb = strb;
    entry.what = what;
    steps.push_back(entry);
  endfunction

  function automatic void step_write(input logic [15:0] addr, input logic [31:0] data);
    step(STEP_WRITE, addr, data, 4'hF, "");
  endfunction

  function automatic void step_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    step(STEP_READ, addr, expected, 4'hF, what);
  endfunction

  bit steps_pending = 1'b0;

  initial begin
    step_t entry;
    forever begin
      wait (steps_pending);
      while (steps.size() > 0) begin
        entry = steps.pop_front();
        case (entry.kind)
          STEP_WRITE: reg_write_strobed(entry.addr, entry.data, entry.strb);
          STEP_READ: expect_read(entry.addr, entry.data, entry.what);
          STEP_WRITE_ERROR: expect_write_error(entry.addr, entry.data, entry.strb, entry.what);
          default: expect_read_error(entry.addr, entry.what);
        endcase
      end
      steps_pending = 1'b0;
    end
  end

  task automatic run_steps();
    steps_pending = 1'b1;
    wait (!steps_pending);
  endtask

  // Common sequences

  task automatic wait_core_edges(input int count);
    repeat (count) @(posedge core_sample);
  endtask

  task automatic wait_rx_edges(input int count);
    repeat (count) @(posedge rx_sample);
  endtask

  task automatic wait_axi_ready(input string what);
    int guard = 0;
    while (!(cfg_awready === 1'b1 && cfg_wready === 1'b1 && cfg_arready === 1'b1)) begin
      @(posedge core_sample);
      guard++;
      if (guard > 200) begin
        `FAIL($sformatf("%s: AXI readies did not rise", what));
        return;
      end
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] data;
    int guard = 0;
    forever begin
      reg_read(STATUS, data);
      if ((data & mask) == value) return;
      guard++;
      if (guard > limit) begin
        `FAIL($sformatf("%s: STATUS 0x%08x never matched 0x%08x under mask 0x%08x", what, data, value, mask));
        return;
      end
    end
  endtask

  task automatic wait_idle(input string what);
    wait_status(STATUS_BUSY, 32'h0, 400, what);
  endtask

  task automatic bring_up();
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    wait_core_edges(12);
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core_edges(4);
    wait_axi_ready("bring-up");
    wait_status(32'hFF, 32'h0, 50, "bring-up");
  endtask

  task automatic wait_irq(input int limit_ns, input string what);
    realtime start;
    start = $realtime;
    while (cfg_irq !== 1'b1) begin
      @(posedge core_sample);
      if ($realtime - start > limit_ns) begin
        `FAIL($sformatf("%s: cfg_irq did not rise within %0d ns", what, limit_ns));
        return;
      end
    end
  endtask

  task automatic clear_irq();
    reg_write(IRQ_STATUS, 32'h3);
  endtask

  function automatic logic [31:0] update_word(input settings_t s);
    return 32'(s.step) | (32'(s.leak) << 8) | (32'(s.clamp) << 16);
  endfunction

  task automatic write_settings(input settings_t s);
    step_write(UPDATE, update_word(s));
    step_write(DEADZONE, 32'(s.deadzone));
    step_write(CTLE_TARGET, 32'(s.target) | (32'(s.hysteresis) << 16));
    step(STEP_WRITE, CTLE_CTRL, 32'(s.ctle_enable), 4'b0001, "");
    run_steps();
  endtask

  task automatic write_peak(input int peak, input int enable);
    reg_write(CTLE_CTRL, 32'(enable) | (32'(peak) << 8));
    `CHECK(afe_ctle_peak == 5'(peak), $sformatf("afe_ctle_peak %0d after writing %0d", afe_ctle_peak, peak));
  endtask

  task automatic write_bank(input int bank [TAPS]);
    for (int k = 0; k < tap_count; k++) step_write(COEF + 16'(4 * k), 32'(bank[k]));
    run_steps();
  endtask

  task automatic read_bank(output int bank [TAPS]);
    logic [31:0] data;
    for (int k = 0; k < tap_count; k++) begin
      reg_read(COEF + 16'(4 * k), data);
      bank[k] = int'(data);
      `CHECK(data == 32'(sign_extend(longint'(data[9:0]), 10)),
            $sformatf("COEF[%0d] read 0x%08x, not a sign-extended 10-bit value", k, data));
    end
  endtask

  function automatic logic [359:0] bank_bus(input int bank [TAPS]);
    logic [359:0] bus;
    for (int k = 0; k < tap_count; k++) bus[10 * k +: 10] = bank[k][9:0];
    return bus;
  endfunction

  // Start an iteration and wait for its commit
  task automatic start_iteration(output longint start_edge);
    reg_write(COMMAND, 32'h1);
    start_edge = first_rx_edge_after(last_accept_time);
  endtask

  function automatic longint first_rx_edge_after(input realtime moment);
    longint found;
    found = rx_edges;
    for (longint e = rx_edges; e > rx_edges - 64; e--)
      if (rx_edge_time[e % RING] > moment) found = e;
    return found;
  endfunction

  task automatic finish_iteration(input string what);
    wait_irq(3000, what);
    clear_irq();
    wait_idle(what);
  endtask

  // Find the cycle that row 0 holds and compare further rows with the stream
  task automatic find_window(input longint earliest, input int rows_to_check [], output longint start);
    word_t row_planes [PLANES];
    logic [31:0] low;
    logic [31:0] high;
    longint cycle;
    bit match;
    start = -1;
    for (int p = 0; p < plane_count; p++) begin
      reg_read(snapshot_addr(p, 0, 0), low);
      reg_read(snapshot_addr(p, 0, 1), high);
      row_planes[p] = {high, low};
    end
    if (earliest < rx_edges - RING + 200) earliest = rx_edges - RING + 200;
    for (cycle = earliest; cycle <= rx_edges - ROWS; cycle++) begin
      match = 1'b1;
      for (int p = 0; p < plane_count; p++) if (ring[cycle % RING][p] !== row_planes[p]) match = 1'b0;
      if (match) begin
        start = cycle;
        break;
      end
    end
    if (start < 0) begin
      for (cycle = rx_edges - RING + 200; cycle <= rx_edges - ROWS; cycle++) begin
        match = 1'b1;
        for (int p = 0; p < plane_count; p++) if (ring[cycle % RING][p] !== row_planes[p]) match = 1'b0;
        if (match) break;
      end
      if (match)
        `FAIL($sformatf("snapshot row 0 holds cycle %0d, %0d cycles before the earliest allowed cycle %0d", cycle,
                       earliest - cycle, earliest));
      else `FAIL($sformatf("snapshot row 0 matches no DSP cycle from %0d on", earliest));
      return;
    end
    foreach (rows_to_check[i]) begin
      for (int p = 0; p < plane_count; p++) begin
        reg_read(snapshot_addr(p, rows_to_check[i], 0), low);
        reg_read(snapshot_addr(p, rows_to_check[i], 1), high);
        `CHECK({high, low} === ring[(start + rows_to_check[i]) % RING][p],
              $sformatf("snapshot plane %0d row %0d read 0x%016x, cycle %0d drove 0x%016x", p, rows_to_check[i],
                        {high, low}, start + rows_to_check[i], ring[(start + rows_to_check[i]) % RING][p]));
      end
    end
  endtask

  function automatic void window_from_ring(input longint start);
    for (int r = 0; r < row_count; r++)
      for (int p = 0; p < plane_count; p++) window[p][r] = ring[(start + r) % RING][p];
  endfunction

  function automatic void window_from_case();
    for (int r = 0; r < row_count; r++)
      for (int p = 0; p < plane_count; p++) window[p][r] = case_planes[p][r];
  endfunction

  // Compare every result register with the scoreboard for one window
  task automatic check_results(input int bank_before [TAPS],
                               input settings_t s, input int peak_before, output int bank_after [TAPS],
                               output int peak_after, input string what);
    int corr [TAPS];
    longint high;
    longint low;
    longint level_sum [4];
    longint level_count [4];
    logic [31:0] data;
    int bank_read [TAPS];

    correlate(corr);
    update_bank(bank_before, corr, s.step, s.leak, s.clamp, s.deadzone, bank_after);
    ctle_statistics(high, low, level_sum, level_count);
    peak_after = peak_step(peak_before, high, low, s.target, s.hysteresis, s.ctle_enable[0]);

    for (int k = 0; k < tap_count; k++) begin
      reg_read(CORR + 16'(4 * k), data);
      `CHECK(data == 32'(corr[k]), $sformatf("%s: CORR[%0d] read %0d, expected %0d", what, k, int'(data), corr[k]));
    end
    expect_read(HF_ENERGY, 32'(high), {what, ": HF_ENERGY"});
    expect_read(LF_ENERGY, 32'(low), {what, ": LF_ENERGY"});
    for (int d = 0; d < levels; d++) begin
      expect_read(LEVEL_SUM + 16'(4 * d), 32'(level_sum[d]), $sformatf("%s: LEVEL_SUM[%0d]", what, d));
      expect_read(LEVEL_COUNT + 16'(4 * d), 32'(level_count[d]), $sformatf("%s: LEVEL_COUNT[%0d]", what, d));
    end
    read_bank(bank_read);
    for (int k = 0; k < tap_count; k++)
      `CHECK(bank_read[k] == bank_after[k], $sformatf("%s: COEF[%0d] read %0d, expected %0d from C %0d and %0d",
                                                     what, k, bank_read[k], bank_after[k], corr[k], bank_before[k]));
    `CHECK(last_commit_coef === bank_bus(bank_after),
            $sformatf("%s: dsp_coef after the commit does not carry the updated bank", what));
    `CHECK(afe_ctle_peak == 5'(peak_after), $sformatf("%s: afe_ctle_peak %0d, expected %0d (HF %0d, LF %0d)",
                                                     what, afe_ctle_peak, peak_after, high, low));
    reg_read(CTLE_CTRL, data);
    `CHECK(data[12:8] == 5'(peak_after), $sformatf("%s: CTLE_CTRL.peak %0d, expected %0d", what, data[12:8], peak_after));
  endtask

  // Check windows from one process, so that the scoreboard is built once
  bit check_pending = 1'b0;
  longint check_start;
  int check_bank_before [TAPS];
  int check_bank_after [TAPS];
  settings_t check_settings;
  int check_peak_before;
  int check_peak_after;
  string check_what;

  initial begin
    forever begin
      wait (check_pending);
      window_from_ring(check_start);
      check_results(check_bank_before, check_settings, check_peak_before, check_bank_after,
                    check_peak_after, check_what);
      check_pending = 1'b0;
    end
  end

  task automatic check_window(input longint start, input int bank_before [TAPS], input settings_t s,
                              input int peak_before, output int bank_after [TAPS], output int peak_after,
                              input string what);
    wait (!check_pending);
    check_start = start;
    check_bank_before = bank_before;
    check_settings = s;
    check_peak_before = peak_before;
    check_what = what;
    check_pending = 1'b1;
    wait (!check_pending);
    bank_after = check_bank_after;
    peak_after = check_peak_after;
  endtask

  // Case files from the reference model

  localparam int CASE_WORDS = 1401;
  logic [63:0] case_words [CASE_WORDS];
  settings_t case_settings;
  int case_peak_in;
  int case_coef_in [TAPS];
  int case_corr [TAPS];
  int case_coef_out [TAPS];
  longint case_hf;
  longint case_lf;
  longint case_level_sum [4];
  longint case_level_count [4];
  int case_peak_out;

  string case_names [11] = '{"lms_clamp", "lms_leak", "lms_wrap", "lms_deadzone", "random", "channel",
                             "ctle_down", "ctle_top", "ctle_bottom", "ctle_up", "ctle_hold"};

  task automatic load_case(input string name);
    int index;
    for (int i = 0; i < case_word_count; i++) case_words[i] = '1;
    $readmemh({"tests/cases/", name, ".hex"}, case_words);
    if (case_words[CASE_WORDS - 1] == '1) begin
      `FAIL({"case file tests/cases/", name, ".hex is missing or short"});
      return;
    end
    case_settings.step = int'(case_words[0][5:0]);
    case_settings.leak = int'(case_words[0][13:8]);
    case_settings.clamp = int'(case_words[0][24:16]);
    case_settings.deadzone = int'(case_words[0][45:32]);
    case_settings.target = int'(case_words[1][11:0]);
    case_settings.hysteresis = int'(case_words[1][27:16]);
    case_settings.ctle_enable = int'(case_words[1][32]);
    case_peak_in = int'(case_words[1][44:40]);
    index = 2;
    for (int k = 0; k < tap_count; k++) case_coef_in[k] = int'(case_words[index++]);
    for (int p = 0; p < plane_count; p++)
      for (int r = 0; r < row_count; r++) case_planes[p][r] = case_words[index++];
    for (int k = 0; k < tap_count; k++) case_corr[k] = int'(case_words[index++]);
    for (int k = 0; k < tap_count; k++) case_coef_out[k] = int'(case_words[index++]);
    case_hf = longint'(case_words[index++]);
    case_lf = longint'(case_words[index++]);
    for (int d = 0; d < levels; d++) case_level_sum[d] = longint'(case_words[index++]);
    for (int d = 0; d < levels; d++) case_level_count[d] = longint'(case_words[index++]);
    case_peak_out = int'(case_words[index++]);
  endtask

  // Hold the scoreboard to the reference model's results
  task automatic check_scoreboard();
    int corr [TAPS];
    int bank [TAPS];
    longint high;
    longint low;
    longint level_sum [4];
    longint level_count [4];
    int peak;
    for (int c = 0; c < case_count; c++) begin
      load_case(case_names[c]);
      window_from_case();
      correlate(corr);
      update_bank(case_coef_in, corr, case_settings.step, case_settings.leak, case_settings.clamp,
                  case_settings.deadzone, bank);
      ctle_statistics(high, low, level_sum, level_count);
      peak = peak_step(case_peak_in, high, low, case_settings.target, case_settings.hysteresis,
                       case_settings.ctle_enable[0]);
      for (int k = 0; k < tap_count; k++) begin
        `CHECK(corr[k] == case_corr[k], $sformatf("scoreboard %s: C[%0d] %0d, model %0d", case_names[c], k,
                                                 corr[k], case_corr[k]));
        `CHECK(bank[k] == case_coef_out[k], $sformatf("scoreboard %s: c[%0d] %0d, model %0d", case_names[c], k,
                                                     bank[k], case_coef_out[k]));
      end
      `CHECK(high == case_hf && low == case_lf, $sformatf("scoreboard %s: energies differ from the model", case_names[c]));
      for (int d = 0; d < levels; d++)
        `CHECK(level_sum[d] == case_level_sum[d] && level_count[d] == case_level_count[d],
              $sformatf("scoreboard %s: level %0d differs from the model", case_names[c], d));
      `CHECK(peak == case_peak_out, $sformatf("scoreboard %s: peak %0d, model %0d", case_names[c], peak, case_peak_out));
    end
    `NOTE($sformatf("scoreboard agrees with the reference model on %0d cases", $size(case_names)));
  endtask

  // Run a case window through the block and compare with the model's figures
  task automatic run_case(input string name, input bit rotation_free);
    longint start_edge;
    longint start;
    int bank_after [TAPS];
    int peak_after;
    int rows [] = '{1, 64, 127};
    logic [31:0] data;

    load_case(name);
    reg_write(CTRL, 32'h0);
    write_settings(case_settings);
    write_peak(case_peak_in, case_settings.ctle_enable);
    write_bank(case_coef_in);
    case_base = rx_edges + 1;
    drive_mode = DRIVE_CASE;
    reg_write(IRQ_ENABLE, 32'h1);
    wait_rx_edges(4);
    clear_irq();
    start_iteration(start_edge);
    finish_iteration(name);

    reg_write(CTRL, 32'h2);
    find_window(start_edge, rows, start);
    check_window(start, case_coef_in, case_settings, case_peak_in, bank_after, peak_after, name);

    if (rotation_free || (start - case_base) % ROWS == 0) begin
      for (int k = 0; k < tap_count; k++)
        `CHECK(bank_after[k] == case_coef_out[k], $sformatf("%s: c[%0d] %0d, model %0d", name, k, bank_after[k],
                                                           case_coef_out[k]));
      `CHECK(peak_after == case_peak_out, $sformatf("%s: peak %0d, model %0d", name, peak_after, case_peak_out));
    end
    if ((start - case_base) % ROWS == 0 || name.substr(0, 3) == "lms_") begin
      reg_read(CORR + 16'd20, data);
      `CHECK(int'(data) == case_corr[5], $sformatf("%s: CORR[5] %0d, model %0d", name, int'(data), case_corr[5]));
    end
    `NOTE($sformatf("case %s: window starts at cycle %0d, c[5] %0d -> %0d, peak %0d -> %0d", name, start,
                   case_coef_in[5], bank_after[5], case_peak_in, peak_after));
  endtask

  // Tests

  task automatic test_regs();
    int count;
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] write_resp;
    int values [TAPS];
    logic [15:0] addr;
    logic [15:0] unmapped [] = '{16'h0038, 16'h003C, 16'h0048, 16'h004C, 16'h0070, 16'h0090, 16'h00FC,
                                 16'h0190, 16'h01FC, 16'h0290, 16'h0300, 16'h1000, 16'h7FFC,
                                 16'hA800, 16'hBFFC, 16'hFFFC};

    // Check reset values with the rx side held in reset
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    wait_core_edges(12);
    core_rst_n = 1'b1;
    wait_core_edges(4);
    wait_axi_ready("reset values");
    step_read(ID, ID_VALUE, "ID");
    step_read(STATUS, 32'h8, "STATUS with rx in reset");
    step(STEP_WRITE_ERROR, TRIGGER, 32'h1, 4'hF, "TRIGGER while rx_in_reset");
    step_read(TRIGGER, 32'h0, "TRIGGER after a refused write");
    step(STEP_WRITE_ERROR, COMMAND, 32'h1, 4'hF, "COMMAND.start while rx_in_reset");
    step(STEP_WRITE_ERROR, COMMAND, 32'h2, 4'hF, "COMMAND.commit while rx_in_reset");
    run_steps();
    rx_rst_n = 1'b1;
    wait_status(32'hFF, 32'h0, 20, "rx leaves reset");
    `NOTE("reset values with rx in reset checked");

    step_read(CTRL, 32'h0, "CTRL reset");
    step_read(COMMAND, 32'h0, "COMMAND reads 0");
    step_read(IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    step_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    step_read(ITERATIONS, 32'h0, "ITERATIONS reset");
    step_read(CORR_CYCLES, 32'h0, "CORR_CYCLES reset");
    step_read(CAPTURE, 32'h0, "CAPTURE reset");
    step_read(TRIGGER, 32'h0, "TRIGGER reset");
    step_read(UPDATE, 32'h01FF0000, "UPDATE reset");
    step_read(DEADZONE, 32'h0, "DEADZONE reset");
    step_read(CTLE_TARGET, 32'h00000100, "CTLE_TARGET reset");
    step_read(CTLE_CTRL, 32'h00001000, "CTLE_CTRL reset");
    step_read(HF_ENERGY, 32'h0, "HF_ENERGY reset");
    step_read(LF_ENERGY, 32'h0, "LF_ENERGY reset");
    for (int d = 0; d < levels; d++) begin
      step_read(LEVEL_SUM + 16'(4 * d), 32'h0, "LEVEL_SUM reset");
      step_read(LEVEL_COUNT + 16'(4 * d), 32'h0, "LEVEL_COUNT reset");
    end
    for (int k = 0; k < tap_count; k++) begin
      step_read(COEF + 16'(4 * k), 32'h0, "COEF reset");
      step_read(CORR + 16'(4 * k), 32'h0, "CORR reset");
    end
    `CHECK(afe_ctle_peak == 5'd16, $sformatf("afe_ctle_peak %0d after reset, expected 16", afe_ctle_peak));
    run_steps();
    `NOTE("reset values checked");

    // Check field masks and reserved bits
    step_write(CTRL, 32'hFFFF_FFFE);
    step_read(CTRL, 32'h2, "CTRL mask");
    step_write(CTRL, 32'h0);
    step_write(CAPTURE, 32'hFFFF_FFFF);
    step_read(CAPTURE, 32'h0001_FFFF, "CAPTURE mask");
    step_write(CAPTURE, 32'h0);
    step_write(UPDATE, 32'hFFFF_FFFF);
    step_read(UPDATE, 32'h01FF_3F3F, "UPDATE mask");
    step_write(DEADZONE, 32'hFFFF_FFFF);
    step_read(DEADZONE, 32'h0000_3FFF, "DEADZONE mask");
    step_write(CTLE_TARGET, 32'hFFFF_FFFF);
    step_read(CTLE_TARGET, 32'h0FFF_0FFF, "CTLE_TARGET mask");
    step_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    step_read(IRQ_ENABLE, 32'h3, "IRQ_ENABLE mask");
    step_write(IRQ_ENABLE, 32'h0);
    step_write(IRQ_STATUS, 32'hFFFF_FFFF);
    step_read(IRQ_STATUS, 32'h0, "IRQ_STATUS write 1 to clear bits");
    step_write(TRIGGER, 32'hFFFF_FFFF);
    step_read(TRIGGER, 32'h1, "TRIGGER mask");
    step_write(TRIGGER, 32'h0);
    step_read(TRIGGER, 32'h0, "TRIGGER cleared");
    step_write(CTLE_CTRL, 32'hFFFF_FFFF);
    step_read(CTLE_CTRL, 32'h0000_1F01, "CTLE_CTRL mask");
    run_steps();
    `CHECK(afe_ctle_peak == 5'd31, "afe_ctle_peak does not follow a CTLE_CTRL.peak write while idle");
    reg_write(CTLE_CTRL, 32'h0000_0300);
    `CHECK(afe_ctle_peak == 5'd3, "afe_ctle_peak does not follow a CTLE_CTRL.peak write while idle");
    step_write(COEF + 16'd8, 32'hFFFF_FE00);
    step_read(COEF + 16'd8, 32'hFFFF_FE00, "COEF sign extension");
    step_write(COEF + 16'd8, 32'h0000_01FF);
    step_read(COEF + 16'd8, 32'h0000_01FF, "COEF positive limit");
    step_write(COEF + 16'd8, 32'hABCD_E3FF);
    step_read(COEF + 16'd8, 32'hFFFF_FFFF, "COEF upper bits ignored");
    step_write(ID, 32'h0);
    step_read(ID, ID_VALUE, "ID after a write");
    run_steps();
    `NOTE("field masks checked");

    // Check byte strobes
    step_write(UPDATE, 32'h0);
    step(STEP_WRITE, UPDATE, 32'hFFFF_FFFF, 4'b0100, "");
    step_read(UPDATE, 32'h00FF_0000, "UPDATE byte 2 strobe");
    step(STEP_WRITE, UPDATE, 32'hFFFF_FFFF, 4'b1000, "");
    step_read(UPDATE, 32'h01FF_0000, "UPDATE byte 3 strobe");
    step(STEP_WRITE, UPDATE, 32'h1234_5605, 4'b0001, "");
    step_read(UPDATE, 32'h01FF_0005, "UPDATE byte 0 strobe");
    step(STEP_WRITE, UPDATE, 32'h1234_2A05, 4'b0010, "");
    step_read(UPDATE, 32'h01FF_2A05, "UPDATE byte 1 strobe");
    step(STEP_WRITE, COEF + 16'd12, 32'h0000_0155, 4'b0001, "");
    step_read(COEF + 16'd12, 32'h0000_0055, "COEF low byte strobe");
    step(STEP_WRITE, COMMAND, 32'h0000_0001, 4'b1110, "");
    step(STEP_WRITE, TRIGGER, 32'h0000_0001, 4'b0000, "");
    step_read(TRIGGER, 32'h0, "TRIGGER without strobe");
    step_read(STATUS, 32'h0, "COMMAND.start without strobe starts nothing");
    step_write(UPDATE, 32'h01FF_0000);
    step_write(COEF + 16'd12, 32'h0);
    run_steps();
    `NOTE("byte strobes checked");

    // Check unaligned and unmapped addresses
    step_write(CTRL, 32'h0);
    for (int offset = 1; offset < levels; offset++) begin
      step(STEP_WRITE_ERROR, CTRL + 16'(offset), 32'hFFFF_FFFF, 4'hF, "unaligned write");
      step(STEP_READ_ERROR, ID + 16'(offset), 0, 0, "unaligned read");
      step(STEP_READ_ERROR, SNAPSHOT + 16'(offset), 0, 0, "unaligned snapshot read");
    end
    step_read(CTRL, 32'h0, "CTRL after unaligned writes");
    foreach (unmapped[i]) begin
      step(STEP_READ_ERROR, unmapped[i], 0, 0, "unmapped read");
      step(STEP_WRITE_ERROR, unmapped[i], 32'hFFFF_FFFF, 4'hF, "unmapped write");
    end
    step_read(DEADZONE, 32'h0000_3FFF, "DEADZONE after unmapped writes");
    run_steps();
    `NOTE("unaligned and unmapped addresses checked");

    // Check that a read on the write's edge returns the old value
    reg_write(DEADZONE, 32'h0000_0123);
    axi_write_read_same_edge(DEADZONE, 32'h0000_0456, DEADZONE, data, resp, write_resp);
    `CHECK(resp == OKAY && write_resp == OKAY, "same-edge read and write not both OKAY");
    `CHECK(data == 32'h0000_0123, $sformatf("same-edge read of DEADZONE returned 0x%08x, expected the old 0x123", data));
    expect_read(DEADZONE, 32'h0000_0456, "DEADZONE after the same-edge write");
    reg_write(COEF + 16'd40, 32'h0000_0011);
    axi_write_read_same_edge(COEF + 16'd40, 32'h0000_03F0, COEF + 16'd40, data, resp, write_resp);
    `CHECK(data == 32'h0000_0011, $sformatf("same-edge read of COEF[10] returned 0x%08x, expected 0x11", data));
    expect_read(COEF + 16'd40, 32'hFFFF_FFF0, "COEF[10] after the same-edge write");
    axi_write_read_same_edge(CTRL, 32'h2, CTRL, data, resp, write_resp);
    `CHECK(data == 32'h0, $sformatf("same-edge read of CTRL returned 0x%08x, expected 0", data));
    expect_read(CTRL, 32'h2, "CTRL after the same-edge write");
    reg_write(CTRL, 32'h0);
    `NOTE("same-edge read and write checked");

    // Check both orders of write address and data
    axi_write_ordered(DEADZONE, 32'h0000_0777, 4'hF, 2, 0, resp);
    `CHECK(resp == OKAY, "write with data ahead of address not OKAY");
    expect_read(DEADZONE, 32'h0000_0777, "write with data ahead of address");
    axi_write_ordered(DEADZONE, 32'h0000_0888, 4'hF, 0, 3, resp);
    `CHECK(resp == OKAY, "write with address ahead of data not OKAY");
    expect_read(DEADZONE, 32'h0000_0888, "write with address ahead of data");

    // Check partial strobes with data ahead of address and behind it.
    // Complementary strobes in each order catch a held strobe that is stale or constant.
    reg_write(UPDATE, 32'h0);
    axi_write_ordered(UPDATE, 32'hFFFF_FFFF, 4'b0101, 2, 0, resp);
    `CHECK(resp == OKAY, "strobed write with data ahead of address not OKAY");
    expect_read(UPDATE, 32'h00FF_003F, "strobes 0101 with data ahead of address");
    axi_write_ordered(UPDATE, 32'h0000_0000, 4'b1010, 3, 0, resp);
    `CHECK(resp == OKAY, "strobed write with data ahead of address not OKAY");
    expect_read(UPDATE, 32'h00FF_003F, "strobes 1010 with data ahead of address");
    axi_write_ordered(UPDATE, 32'hFFFF_FFFF, 4'b1010, 2, 0, resp);
    expect_read(UPDATE, 32'h01FF_3F3F, "strobes 1010 with data ahead of address");
    axi_write_ordered(UPDATE, 32'h0000_0000, 4'b0101, 2, 0, resp);
    expect_read(UPDATE, 32'h0100_3F00, "strobes 0101 with data ahead of address");
    axi_write_ordered(UPDATE, 32'hFFFF_FFFF, 4'b0100, 0, 2, resp);
    `CHECK(resp == OKAY, "strobed write with address ahead of data not OKAY");
    expect_read(UPDATE, 32'h01FF_3F00, "strobe 0100 with address ahead of data");
    axi_write_ordered(UPDATE, 32'h0000_0000, 4'b1011, 0, 3, resp);
    expect_read(UPDATE, 32'h00FF_0000, "strobes 1011 with address ahead of data");
    reg_write(UPDATE, 32'h01FF_0000);
    `NOTE("partial strobes checked in both orders of address and data");

    // Write from random clk_core offsets and lose nothing
    for (int k = 0; k < tap_count; k++) begin
      values[k] = pick_range(-512, 511);
      wait_core_edges(pick(4));
      if (pick(2) == 0) axi_write_ordered(COEF + 16'(4 * k), 32'(values[k]), 4'hF, pick(3), pick(3), resp);
      else axi_write(COEF + 16'(4 * k), 32'(values[k]), 4'hF, resp);
      `CHECK(resp == OKAY, "random-offset write not OKAY");
    end
    for (int k = 0; k < tap_count; k++) begin
      wait_core_edges(pick(4));
      expect_read(COEF + 16'(4 * k), 32'(values[k]), "write from a random clk_core offset");
    end
    `NOTE("36 writes from random clk_core offsets all arrived");

    // Check the interrupt with a software commit
    reg_write(IRQ_ENABLE, 32'h0);
    reg_write(COMMAND, 32'h2);
    wait_status(STATUS_BUSY, 32'h0, 50, "software commit");
    expect_read(IRQ_STATUS, 32'h2, "commit_done after a software commit");
    `CHECK(last_commit_coef === bank_bus(values), "dsp_coef after the software commit is not the working bank");
    wait_core_edges(4);
    `CHECK(cfg_irq === 1'b0, "cfg_irq high with IRQ_ENABLE clear");
    reg_write(IRQ_ENABLE, 32'h2);
    wait_core_edges(4);
    `CHECK(cfg_irq === 1'b1, "cfg_irq low with commit_done set and enabled");
    reg_write(IRQ_STATUS, 32'h1);
    expect_read(IRQ_STATUS, 32'h2, "IRQ_STATUS after clearing the other bit");
    reg_write(IRQ_STATUS, 32'h2);
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS after write 1 to clear");
    wait_core_edges(4);
    `CHECK(cfg_irq === 1'b0, "cfg_irq still high after clearing commit_done");
    `NOTE("interrupt checked");

    // Refuse start and commit together while idle
    count = commit_total;
    expect_write_error(COMMAND, 32'h3, 4'hF, "COMMAND with start and commit while idle");
    wait_rx_edges(12);
    expect_read(STATUS, 32'h0, "STATUS after a refused COMMAND");
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS after a refused COMMAND");
    `CHECK(commit_total == count, "refused COMMAND with start and commit still committed");
    `NOTE($sformatf("write response up to %0d, read data up to %0d clk_cfg edges after acceptance", write_latency_max,
                   read_latency_max));
  endtask

  task automatic test_readback();
    settings_t s;
    longint start_edge;
    longint start;
    int bank [TAPS];
    int bank_after [TAPS];
    int peak_after;
    int rows [] = '{127};
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] resp;
    logic [1:0] write_resp;
    int mismatches = 0;
    longint loop_edge;
    longint first_done_edge;
    int loop_rows [] = '{1, 2, 63, 64, 126, 127};
    int corr [TAPS];
    logic [31:0] count_before;

    s = '{step: 3, leak: 1, clamp: 400, deadzone: 100, target: 300, hysteresis: 40, ctle_enable: 1};
    write_settings(s);
    for (int k = 0; k < tap_count; k++) bank[k] = pick_range(-300, 300);
    write_bank(bank);
    reg_write(IRQ_ENABLE, 32'h1);
    drive_mode = DRIVE_RANDOM;

    // Refuse readback before any capture
    reg_write(CTRL, 32'h2);
    expect_read(STATUS, 32'h0, "STATUS held without a snapshot");
    expect_read_error(snapshot_addr(0, 0, 0), "SNAPSHOT read without a snapshot");
    reg_write(CTRL, 32'h0);

    // Refuse results and coefficient writes while busy
    reg_write(CAPTURE, 32'h0001_0000);
    start_iteration(start_edge);
    expect_read(STATUS, 32'h11, "STATUS waiting for a software trigger");
    expect_read_error(snapshot_addr(9, 3, 1), "SNAPSHOT read while busy");
    expect_read_error(CORR, "CORR[0] read while busy");
    expect_read_error(CORR + 16'd140, "CORR[35] read while busy");
    expect_read_error(HF_ENERGY, "HF_ENERGY read while busy");
    expect_read_error(LF_ENERGY, "LF_ENERGY read while busy");
    expect_read_error(LEVEL_SUM + 16'd4, "LEVEL_SUM[1] read while busy");
    expect_read_error(LEVEL_COUNT + 16'd8, "LEVEL_COUNT[2] read while busy");
    expect_write_error(COEF + 16'd20, 32'h55, 4'hF, "COEF write while busy");
    expect_read(COEF + 16'd20, 32'(bank[5]), "COEF after a refused write");
    expect_write_error(CTLE_CTRL, 32'h0000_0700, 4'b0010, "CTLE_CTRL.peak write while busy");
    expect_read(CTLE_CTRL, 32'h0000_1001, "CTLE_CTRL after a refused peak write");
    reg_write(TRIGGER, 32'h1);
    finish_iteration("readback capture");
    expect_read(TRIGGER, 32'h0, "TRIGGER.level after done");
    expect_read(STATUS, 32'h2, "STATUS after an iteration");
    expect_read(ITERATIONS, 32'h1, "ITERATIONS after one iteration");

    // Read the whole snapshot and compare it bit by bit
    reg_write(CTRL, 32'h2);
    expect_read(STATUS, 32'h6, "STATUS held with a snapshot");
    find_window(start_edge, rows, start);
    for (int p = 0; p < plane_count; p++) begin
      for (int r = 0; r < row_count; r++) begin
        reg_read(snapshot_addr(p, r, 0), low);
        reg_read(snapshot_addr(p, r, 1), high);
        if ({high, low} !== ring[(start + r) % RING][p]) begin
          mismatches++;
          if (mismatches < 8)
            `FAIL($sformatf("snapshot plane %0d row %0d read 0x%016x, cycle %0d drove 0x%016x", p, r, {high, low},
                           start + r, ring[(start + r) % RING][p]));
        end
      end
    end
    `CHECK(mismatches == 0, $sformatf("%0d snapshot rows differ from the driven cycles", mismatches));
    expect_read_error(snapshot_addr(10, 0, 0), "SNAPSHOT plane 10");
    expect_read_error(snapshot_addr(15, 127, 1), "SNAPSHOT plane 15");
    `NOTE($sformatf("2560 snapshot words match DSP cycles %0d to %0d, read latency up to %0d clk_cfg cycles",
                   start, start + 127, read_latency_max));

    check_window(start, bank, s, 16, bank_after, peak_after, "readback");
    reg_read(CORR_CYCLES, data);
    `CHECK(data >= 128 && data <= 320, $sformatf("CORR_CYCLES %0d outside 128 to 320", data));

    // Clear hold on the edge that takes a snapshot read
    reg_write(CAPTURE, 32'h0);
    reg_write(CTRL, 32'h3);
    axi_write_read_same_edge(CTRL, 32'h1, snapshot_addr(9, 77, 1), data, resp, write_resp);
    `CHECK(resp == OKAY && write_resp == OKAY, "snapshot read with hold cleared on its edge not OKAY");
    `CHECK(data == ring[(start + 77) % RING][9][63:32],
          $sformatf("snapshot read with hold cleared on its edge returned 0x%08x", data));
    wait_status(STATUS_BUSY, STATUS_BUSY, 20, "iterations after hold cleared");
    expect_read_error(snapshot_addr(2, 5, 0), "SNAPSHOT read while running");
    wait_irq(3000, "iteration after hold cleared");
    reg_write(CTRL, 32'h0);
    wait_idle("stop");
    clear_irq();
    `NOTE("readback during iterations refused, hold release during a read served");

    // Stop a running loop with hold during its second correlation
    reg_read(ITERATIONS, count_before);
    loop_edge = rx_edges;
    reg_write(CTRL, 32'h1);
    wait_irq(3000, "first iteration of the loop");
    first_done_edge = rx_edges;
    clear_irq();
    wait_status(32'h70, 32'h20, 400, "second correlation of the loop");
    wait_core_edges(40);
    reg_write(CTRL, 32'h3);
    wait_idle("loop stopped by hold");
    expect_read(STATUS, 32'h6, "STATUS after hold stopped the loop");
    expect_read(ITERATIONS, count_before + 32'd2, "ITERATIONS after hold stopped the loop");

    // Read the last window back and match the correlation totals to it
    find_window(loop_edge, loop_rows, start);

    // The first window ends a correlation and a commit before its interrupt, the second starts after it
    `CHECK(start > first_done_edge - 64, $sformatf("held snapshot starts at cycle %0d, the first iteration ended at %0d",
                                                 start, first_done_edge));
    if (start >= 0) begin
      window_from_ring(start);
      correlate(corr);
      for (int k = 0; k < tap_count; k++) begin
        reg_read(CORR + 16'(4 * k), data);
        `CHECK(data == 32'(corr[k]), $sformatf("loop stopped by hold: CORR[%0d] read %0d, the window gives %0d", k,
                                              int'(data), corr[k]));
      end
    end
    expect_read(STATUS, 32'h6, "STATUS after reading the held snapshot");
    reg_write(CTRL, 32'h0);
    clear_irq();
    `NOTE($sformatf("hold stopped the loop with a readable snapshot of DSP cycles %0d to %0d", start, start + 127));
  endtask

  task automatic test_latency();
    int bank [TAPS];
    longint copy_edge;
    realtime copy_time;
    int edges;
    int edges_max = 0;
    int edges_min = 99;
    int count;
    longint start_edge;
    longint start;
    longint trigger_edge;
    int rows [] = '{1, 127};
    int offsets [2];
    int holdoffs [] = '{0, 150};
    logic [1:0] resp;

    // Measure commit latency over random phases
    reg_write(IRQ_ENABLE, 32'h2);
    for (int k = 0; k < tap_count; k++) bank[k] = 0;
    for (int trial = 0; trial < latency_trials; trial++) begin
      for (int k = 0; k < 3; k++) begin
        bank[(trial * 3 + k) % TAPS] = pick_range(-512, 511);
        reg_write(COEF + 16'(4 * ((trial * 3 + k) % TAPS)), 32'(bank[(trial * 3 + k) % TAPS]));
      end
      wait_core_edges(pick(9));
      count = commit_total;
      reg_write(COMMAND, 32'h2);
      copy_edge = last_accept_core_edge + 1;
      copy_time = core_edge_time[copy_edge % RING];
      wait_irq(200, "software commit");
      clear_irq();
      `CHECK(commit_total == count + 1, $sformatf("%0d strobes for one software commit", commit_total - count));
      if (commits.size() == 0) continue;
      edges = 0;
      for (longint e = commits[$].rx_edge; e > commits[$].rx_edge - 20; e--) begin
        if (rx_edge_time[e % RING] > copy_time) edges++;
      end
      `CHECK(edges <= COMMIT_EDGES_MAX, $sformatf("dsp_coef_commit rose on clk_rx edge %0d after the copy edge at %0.3f ns",
                                                 edges, copy_time));
      `CHECK(edges >= 1, "dsp_coef_commit rose before the copy edge");
      `CHECK(commits[$].coef === bank_bus(bank), "dsp_coef after a software commit is not the working bank");
      if (edges > edges_max) edges_max = edges;
      if (edges < edges_min) edges_min = edges;
      commits.delete();
    end
    `NOTE($sformatf("software commit reached dsp_coef on clk_rx edge %0d to %0d after the copy", edges_min, edges_max));
    $display("FIGURE commit_edges_max %0d", edges_max);

    // Refuse commands while an iteration waits for its trigger
    drive_mode = DRIVE_RANDOM;
    reg_write(IRQ_ENABLE, 32'h1);
    reg_write(CAPTURE, 32'h0001_0000);
    start_iteration(start_edge);
    expect_write_error(COMMAND, 32'h2, 4'hF, "COMMAND.commit during an iteration");
    expect_write_error(COMMAND, 32'h1, 4'hF, "COMMAND.start while busy");
    expect_write_error(COMMAND, 32'h3, 4'hF, "COMMAND with start and commit");

    // Find row 0 after a software trigger
    for (int trial = 0; trial < trigger_trials; trial++) begin
      if (trial > 0) begin
        reg_write(CTRL, 32'h0);
        start_iteration(start_edge);
      end
      wait_core_edges(pick_range(20, 80));
      reg_write(TRIGGER, 32'h1);
      trigger_edge = first_rx_edge_after(last_accept_time);
      finish_iteration("triggered capture");
      expect_read(TRIGGER, 32'h0, "TRIGGER.level after done");
      reg_write(CTRL, 32'h2);
      find_window(start_edge, rows, start);
      `CHECK(start >= trigger_edge && start <= trigger_edge + TRIGGER_LATENCY_MAX,
            $sformatf("row 0 is cycle %0d, the first clk_rx edge after the trigger is %0d", start, trigger_edge));
      `NOTE($sformatf("software trigger: row 0 is the cycle presented %0d clk_rx edges after the trigger",
                     start - trigger_edge));
      $display("FIGURE trigger_to_row0_cycles %0d", start - trigger_edge);
    end

    // Compare holdoff 0 and 150 with trigger_mode 0
    foreach (holdoffs[i]) begin
      reg_write(CTRL, 32'h0);
      reg_write(CAPTURE, 32'(holdoffs[i]));
      wait_core_edges(pick(5));
      reg_write(COMMAND, 32'h1);
      trigger_edge = first_rx_edge_after(last_accept_time);
      finish_iteration("holdoff capture");
      reg_write(CTRL, 32'h2);
      find_window(trigger_edge - 4, rows, start);
      offsets[i] = int'(start - trigger_edge);
      `CHECK(offsets[i] >= holdoffs[i] && offsets[i] <= holdoffs[i] + START_LATENCY_MAX,
            $sformatf("holdoff %0d: row 0 is %0d cycles after the start", holdoffs[i], offsets[i]));
    end
    `CHECK(offsets[1] - offsets[0] >= 147 && offsets[1] - offsets[0] <= 153,
          $sformatf("holdoff 150 moved row 0 by %0d cycles", offsets[1] - offsets[0]));
    `NOTE($sformatf("row 0 at %0d cycles after start with holdoff 0, %0d with holdoff 150", offsets[0], offsets[1]));
    reg_write(CTRL, 32'h0);
  endtask

  task automatic test_lms();
    string names [] = '{"lms_clamp", "lms_leak", "lms_wrap", "lms_deadzone", "channel"};
    foreach (names[i]) begin
      run_case(names[i], names[i] != "channel");
      if (names[i] == "lms_clamp")
        `CHECK(case_coef_out[5] == -511, "lms_clamp: c[5] from -510 with step 4 and clamp 511 must be -511");
      if (names[i] == "lms_leak") `CHECK(case_coef_out[5] == 0, "lms_leak: c[5] from +1 with leak 2 must be 0");
      if (names[i] == "channel") `CHECK(case_coef_out[5] < 0, "channel: c[5] must fall against a positive postcursor");
    end
    `NOTE("LMS limit cases checked");
  endtask

  task automatic test_ctle();
    string names [] = '{"ctle_down", "ctle_top", "ctle_bottom", "ctle_up", "ctle_hold", "random"};
    bit rotation_free [] = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
    foreach (names[i]) run_case(names[i], rotation_free[i]);
    `NOTE("CTLE cases checked");
  endtask

  // Settings written during an iteration apply from the next capture
  task automatic test_settings();
    settings_t first;
    settings_t second;
    settings_t third;
    int bank [TAPS];
    int bank_after [TAPS];
    int peak;
    int peak_after;
    longint start_edge;
    longint trigger_edge;
    longint start;
    int rows [] = '{127};
    logic [1:0] resp;

    first = '{step: 8, leak: 0, clamp: 511, deadzone: 0, target: 4095, hysteresis: 0, ctle_enable: 1};
    second = '{step: 2, leak: 1, clamp: 300, deadzone: 50, target: 0, hysteresis: 0, ctle_enable: 1};
    third = '{step: 5, leak: 1, clamp: 300, deadzone: 50, target: 0, hysteresis: 0, ctle_enable: 0};
    drive_mode = DRIVE_RANDOM;
    reg_write(IRQ_ENABLE, 32'h1);
    write_settings(first);
    write_peak(20, 1);
    peak = 20;
    for (int k = 0; k < tap_count; k++) bank[k] = pick_range(-400, 400);
    write_bank(bank);
    reg_write(CAPTURE, 32'h0001_0000);

    // Start, then change everything while the capture waits for its trigger
    start_iteration(start_edge);
    expect_read(STATUS, 32'h11, "STATUS waiting for the trigger");
    reg_write(CAPTURE, 32'd200);
    reg_write(UPDATE, update_word(second));
    reg_write(DEADZONE, 32'(second.deadzone));
    reg_write(CTLE_TARGET, 32'(second.target));
    reg_write_strobed(CTLE_CTRL, 32'h1, 4'b0001);
    expect_write_error(COEF + 16'd24, 32'h1, 4'hF, "COEF write while waiting");
    expect_write_error(CTLE_CTRL, 32'h0000_0500, 4'b0011, "CTLE_CTRL.peak write while waiting");
    expect_read(CTLE_CTRL, 32'h0000_1401, "CTLE_CTRL after the refused write");
    wait_rx_edges(300);
    expect_read(STATUS, 32'h11, "STATUS still waiting for the trigger after CAPTURE changed");
    reg_write(TRIGGER, 32'h1);
    trigger_edge = first_rx_edge_after(last_accept_time);
    finish_iteration("first iteration");
    reg_write(CTRL, 32'h2);
    find_window(start_edge, rows, start);
    `CHECK(start >= trigger_edge && start <= trigger_edge + TRIGGER_LATENCY_MAX,
          $sformatf("first iteration did not wait for its trigger: row 0 is cycle %0d, trigger at %0d", start, trigger_edge));
    check_window(start, bank, first, peak, bank_after, peak_after, "settings of the first capture");
    bank = bank_after;
    peak = peak_after;
    `NOTE("first iteration used the settings from its start");

    // Second iteration: new settings, and change ctle_enable and step again during it
    reg_write(CTRL, 32'h0);
    reg_write(COMMAND, 32'h1);
    trigger_edge = first_rx_edge_after(last_accept_time);
    start_edge = trigger_edge;
    reg_write_strobed(CTLE_CTRL, 32'h0, 4'b0001);
    reg_write(UPDATE, update_word(third));
    finish_iteration("second iteration");
    reg_write(CTRL, 32'h2);
    find_window(start_edge, rows, start);
    `CHECK(start >= trigger_edge + 200 && start <= trigger_edge + 200 + START_LATENCY_MAX,
          $sformatf("second iteration: row 0 is %0d cycles after the start, holdoff 200 expected", start - trigger_edge));
    check_window(start, bank, second, peak, bank_after, peak_after, "settings of the second capture");
    bank = bank_after;
    peak = peak_after;

    // Third iteration with ctle_enable 0
    reg_write(CTRL, 32'h0);
    reg_write(CAPTURE, 32'h0);
    start_iteration(start_edge);
    finish_iteration("third iteration");
    reg_write(CTRL, 32'h2);
    find_window(start_edge, rows, start);
    check_window(start, bank, third, peak, bank_after, peak_after, "settings of the third capture");
    `CHECK(peak_after == peak, "peak moved with ctle_enable 0");
    reg_write(CTRL, 32'h0);
    `NOTE("settings written during an iteration took effect at the next capture");
  endtask

  // rx reset in the middle of a capture
  task automatic test_rx_reset_capture();
    settings_t s;
    int bank [TAPS];
    int bank_after [TAPS];
    int peak_after;
    longint start_edge;
    longint release_edge;
    longint start;
    int rows [] = '{1, 63, 64, 126, 127};
    logic [31:0] data;
    logic [1:0] resp;

    s = '{step: 6, leak: 1, clamp: 450, deadzone: 150, target: 250, hysteresis: 20, ctle_enable: 1};
    write_settings(s);
    for (int k = 0; k < tap_count; k++) bank[k] = pick_range(-300, 300);
    write_bank(bank);
    reg_write(IRQ_ENABLE, 32'h1);
    reg_write(CAPTURE, 32'd3);
    drive_mode = DRIVE_RANDOM;
    start_iteration(start_edge);
    wait_rx_edges(pick_range(60, 100));

    rx_rst_n = 1'b0;
    `NOTE("rx_rst_n asserted during the capture");
    wait_status(STATUS_RX_IN_RESET, STATUS_RX_IN_RESET, 10, "rx_in_reset");
    expect_read(STATUS, 32'h19, "STATUS with rx in reset during a capture");
    expect_write_error(TRIGGER, 32'h1, 4'hF, "TRIGGER while rx_in_reset");
    expect_read(TRIGGER, 32'h0, "TRIGGER.level after the refused write");
    expect_write_error(COMMAND, 32'h2, 4'hF, "COMMAND.commit while rx_in_reset");
    wait_rx_edges(20);

    // Release and access on the first clk_cfg edge after
    rx_rst_n = 1'b1;
    release_edge = rx_edges;
    axi_read(STATUS, data, resp);
    `CHECK(resp == OKAY, "STATUS read on the first edge after rx reset not OKAY");
    `CHECK((data & 32'h71) == 32'h11, $sformatf("STATUS 0x%08x after rx reset, iteration must still wait", data));
    finish_iteration("capture after rx reset");
    reg_write(CTRL, 32'h2);
    find_window(start_edge, rows, start);
    `CHECK(start >= release_edge + 3 + 3,
          $sformatf("row 0 is cycle %0d, rx left reset after edge %0d with holdoff 3", start, release_edge + 4));
    `CHECK(start <= release_edge + 4 + 3 + START_LATENCY_MAX,
          $sformatf("row 0 is cycle %0d, too late after rx reset ended at edge %0d", start, release_edge));
    check_window(start, bank, s, 16, bank_after, peak_after, "capture after rx reset");
    `NOTE($sformatf("fresh capture started %0d cycles after rx_rst_n rose", start - release_edge));
    reg_write(CTRL, 32'h0);
  endtask

  // rx reset while a software commit is in flight, at several offsets
  task automatic test_rx_reset_commit();
    int bank [TAPS];
    real offsets [] = '{-1.2, -0.8, -0.4, 0.2, 1.0, 2.0, 3.5, 6.0};
    realtime edge_time;
    int count_before;
    int count_reset;
    longint release_edge;
    logic [31:0] data;
    logic [1:0] resp;
    int in_flight = 0;

    reg_write(IRQ_ENABLE, 32'h2);
    foreach (offsets[i]) begin
      for (int k = 0; k < tap_count; k++) bank[k] = pick_range(-512, 511);
      write_bank(bank);
      count_before = commit_total;

      // Drive COMMAND.commit and pull rx_rst_n relative to the accepting edge
      cfg_wait();
      drive_point();
      edge_time = $realtime - 0.05 + 2.0 * core_period;
      fork
        begin
          #(edge_time + offsets[i] - $realtime);
          rx_rst_n = 1'b0;
        end
        begin
          cfg_awvalid = 1'b1;
          cfg_awaddr = COMMAND;
          cfg_wvalid = 1'b1;
          cfg_wdata = 32'h2;
          cfg_wstrb = 4'hF;
          cfg_wait();
          `CHECK(cfg_awready === 1'b1 && cfg_wready === 1'b1, "COMMAND write not taken on the first edge");
          drive_point();
          cfg_awvalid = 1'b0;
          cfg_wvalid = 1'b0;
          wait_write_response(cfg_edges, resp);
        end
      join

      wait_rx_edges(4);
      count_reset = commit_total;
      if (count_reset == count_before)
        expect_read(STATUS, 32'h49, "STATUS with a commit waiting for the rx side");
      wait_rx_edges(16);
      `CHECK(commit_total == count_reset, "dsp_coef_commit during rx reset");
      rx_rst_n = 1'b1;
      release_edge = rx_edges;
      axi_read(STATUS, data, resp);
      `CHECK(resp == OKAY, "STATUS read on the first edge after rx reset not OKAY");

      if (count_reset == count_before) begin
        wait_irq(300, "commit after rx reset");
        `CHECK(commit_total == count_before + 1,
              $sformatf("offset %0.1f ns: %0d strobes after rx reset", offsets[i], commit_total - count_before));
        if (commits.size() > 0)
          `CHECK(commits[$].rx_edge <= release_edge + 4 + COMMIT_EDGES_MAX,
                $sformatf("pending commit loaded on clk_rx edge %0d after rx_rst_n rose", commits[$].rx_edge - release_edge));
        `CHECK(last_commit_coef === bank_bus(bank), "commit after rx reset does not carry the whole commit bank");
        in_flight++;
      end else begin
        wait_rx_edges(40);
        `CHECK(commit_total <= count_reset + 1, "more than one load after rx reset");
        if (commit_total == count_reset) `CHECK(dsp_coef === '0, "dsp_coef not zero after rx reset without a new commit");
        else `CHECK(last_commit_coef === bank_bus(bank), "load after rx reset does not carry the whole commit bank");
      end
      wait_idle("after rx reset during a commit");
      reg_read(IRQ_STATUS, data);
      clear_irq();
      `NOTE($sformatf("rx reset %0.1f ns from the COMMAND edge: response %0d, %0d strobes before the reset, %0d in all",
                     offsets[i], resp, count_reset - count_before, commit_total - count_before));
    end
    `CHECK(in_flight > 0, "no trial caught the commit in flight");

    // A commit after all of it carries the new bank
    for (int k = 0; k < tap_count; k++) bank[k] = pick_range(-512, 511);
    write_bank(bank);
    reg_write(COMMAND, 32'h2);
    wait_irq(300, "final commit");
    clear_irq();
    `CHECK(last_commit_coef === bank_bus(bank), "final commit does not carry the working bank");
  endtask

  // core reset during a write handshake, with a read and the write held through it
  task automatic test_core_reset_axi();
    int bank [TAPS];
    int rise_edge;
    int ready_edge;
    longint accept;
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] write_resp;
    logic [359:0] coef_before;

    for (int trial = 0; trial < core_reset_axi_trials; trial++) begin
      for (int k = 0; k < tap_count; k++) bank[k] = pick_range(-512, 511);
      write_bank(bank);
      reg_write(IRQ_ENABLE, 32'h2);
      reg_write(COMMAND, 32'h2);
      wait_irq(300, "commit before core reset");
      reg_write(UPDATE, 32'h0033_0A07);
      reg_write(DEADZONE, 32'h0000_0ABC);
      reg_write(CTRL, 32'h2);
      write_peak(7, 1);
      coef_before = dsp_coef;
      `CHECK(coef_before === bank_bus(bank), "dsp_coef before core reset");

      // Assert core_rst_n with write and read valid, ahead of the accepting edge
      cfg_wait();
      drive_point();
      cfg_awvalid = 1'b1;
      cfg_awaddr = DEADZONE;
      cfg_wvalid = 1'b1;
      cfg_wdata = 32'h0000_1234;
      cfg_wstrb = 4'hF;
      cfg_arvalid = 1'b1;
      cfg_araddr = DEADZONE;
      #(0.1 + 0.2 * trial);
      core_rst_n = 1'b0;
      wait_core_edges(6 + trial);
      `CHECK(cfg_irq === 1'b0 && cfg_awready === 1'b0, "AXI outputs not low during core reset");
      core_rst_n = 1'b1;
      rise_edge = int'(core_edges);

      // The held transfers must be taken on the first edge the slave is back
      forever begin
        cfg_wait();
        if (cfg_awready === 1'b1 || cfg_wready === 1'b1 || cfg_arready === 1'b1) break;
        if (core_edges - rise_edge > 40) begin
          `FAIL("AXI readies did not return after core reset");
          break;
        end
      end
      ready_edge = int'(core_edges - rise_edge);
      `CHECK(ready_edge >= 9 && ready_edge <= 12,
            $sformatf("AXI readies first seen on clk_core edge %0d after core_rst_n rose, expected 9 to 12", ready_edge));
      `CHECK(cfg_awready === 1'b1 && cfg_wready === 1'b1 && cfg_arready === 1'b1,
            "write and read not taken together after core reset");
      accept = cfg_edges + 1;
      drive_point();
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      cfg_arvalid = 1'b0;
      fork
        wait_write_response(accept, write_resp);
        wait_read_response(accept, DEADZONE, data, resp);
      join
      `CHECK(write_resp == OKAY && resp == OKAY, "held transfers after core reset not OKAY");
      `CHECK(data == 32'h0, $sformatf("read taken with the write after core reset returned 0x%08x, expected reset value 0", data));
      `NOTE($sformatf("core reset %0d: readies back on clk_core edge %0d after release", trial, ready_edge));

      expect_read(DEADZONE, 32'h0000_1234, "write held through core reset");
      expect_read(UPDATE, 32'h01FF_0000, "UPDATE after core reset");
      expect_read(CTRL, 32'h0, "CTRL after core reset");
      expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS after core reset");
      expect_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after core reset");
      expect_read(CTLE_CTRL, 32'h0000_1000, "CTLE_CTRL after core reset");
      `CHECK(afe_ctle_peak == 5'd16, "afe_ctle_peak not 16 after core reset");
      expect_read(COEF + 16'd20, 32'h0, "COEF[5] after core reset");
      `CHECK(dsp_coef === coef_before, "dsp_coef changed by core reset");
      `CHECK(cfg_irq === 1'b0, "cfg_irq high after core reset");
      wait_status(32'hFF, 32'h0, 20, "STATUS after core reset");
    end

    // The engine still runs an iteration
    reg_write(IRQ_ENABLE, 32'h1);
    drive_mode = DRIVE_RANDOM;
    reg_write(COMMAND, 32'h1);
    finish_iteration("iteration after core reset");
  endtask

  // core reset around the cycle arm falls after done
  task automatic test_core_reset_done();
    settings_t s;
    int bank [TAPS];
    int bank_after [TAPS];
    int peak_after;
    longint start_edge;
    longint start;
    int rows [] = '{1, 127};
    realtime trigger_time;
    real offset;

    s = '{step: 4, leak: 0, clamp: 511, deadzone: 80, target: 280, hysteresis: 10, ctle_enable: 1};
    drive_mode = DRIVE_RANDOM;
    for (int trial = 0; trial < core_reset_done_trials; trial++) begin
      write_settings(s);
      reg_write(CAPTURE, 32'h0001_0000);
      for (int k = 0; k < tap_count; k++) bank[k] = pick_range(-300, 300);
      write_bank(bank);
      reg_write(COMMAND, 32'h1);
      wait_core_edges(pick_range(4, 40));
      reg_write(TRIGGER, 32'h1);
      trigger_time = last_accept_time;

      // Sweep the reset across the end of the capture
      offset = 128.0 * rx_period + 0.75 * real'(trial) + real'(pick(40)) / 100.0;
      #(trigger_time + offset - $realtime);
      core_rst_n = 1'b0;
      wait_core_edges(5);
      core_rst_n = 1'b1;
      wait_axi_ready("core reset near done");
      `NOTE($sformatf("core_rst_n pulsed %0.2f ns after the trigger", offset));

      // The next iteration must take a fresh window and commit new coefficients
      reg_write(IRQ_ENABLE, 32'h1);
      write_settings(s);
      for (int k = 0; k < tap_count; k++) bank[k] = pick_range(-300, 300);
      write_bank(bank);
      start_iteration(start_edge);
      finish_iteration("iteration after core reset near done");
      expect_read(ITERATIONS, 32'h1, "ITERATIONS after core reset and one iteration");
      reg_write(CTRL, 32'h2);
      find_window(start_edge, rows, start);
      `CHECK(start >= start_edge, $sformatf("window from cycle %0d is older than the start at %0d", start, start_edge));
      check_window(start, bank, s, 16, bank_after, peak_after, "iteration after core reset near done");
      reg_write(CTRL, 32'h0);
    end
  endtask

  // core reset while a software commit is in flight
  task automatic test_core_reset_commit();
    settings_t s;
    int bank [TAPS];
    int bank_after [TAPS];
    int peak_after;
    int count_before;
    logic [359:0] coef_before;
    realtime accept_time;
    real offset;
    longint start_edge;
    longint start;
    int rows [] = '{127};
    int completed = 0;
    int dropped = 0;

    s = '{step: 7, leak: 2, clamp: 480, deadzone: 120, target: 256, hysteresis: 16, ctle_enable: 1};
    drive_mode = DRIVE_RANDOM;
    for (int trial = 0; trial < core_reset_commit_trials; trial++) begin
      for (int k = 0; k < tap_count; k++) bank[k] = pick_range(-512, 511);
      write_bank(bank);
      coef_before = dsp_coef;
      count_before = commit_total;

      // Take COMMAND.commit, then assert core_rst_n a set time after the accepting edge
      cfg_wait();
      drive_point();
      cfg_awvalid = 1'b1;
      cfg_awaddr = COMMAND;
      cfg_wvalid = 1'b1;
      cfg_wdata = 32'h2;
      cfg_wstrb = 4'hF;
      cfg_wait();
      `CHECK(cfg_awready === 1'b1 && cfg_wready === 1'b1, "COMMAND write not taken on the first edge");
      accept_time = $realtime + 0.010;
      drive_point();
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      if (trial < 4) offset = 0.05 + 0.2 * real'(trial) + real'(pick(20)) / 100.0;
      else offset = 1.0 + 1.4 * real'(trial - 4) + real'(pick(50)) / 100.0;
      #(accept_time + offset - $realtime);
      core_rst_n = 1'b0;
      wait_core_edges(5);
      core_rst_n = 1'b1;
      wait_axi_ready("core reset during a commit");
      wait_rx_edges(20);
      `CHECK(commit_total - count_before <= 1, "more than one strobe for one commit");
      if (commit_total == count_before + 1) begin
        `CHECK(last_commit_coef === bank_bus(bank), "commit cut by core reset does not carry the whole bank");
        completed++;
      end else begin
        `CHECK(dsp_coef === coef_before, "dsp_coef changed without a strobe");
        dropped++;
      end
      `NOTE($sformatf("core reset %0.2f ns after the COMMAND edge: %0d strobes", offset, commit_total - count_before));

      // The next commit must carry new coefficients
      for (int k = 0; k < tap_count; k++) bank[k] = pick_range(-512, 511);
      write_bank(bank);
      reg_write(IRQ_ENABLE, 32'h3);
      if (trial % 2 == 0) begin
        reg_write(COMMAND, 32'h2);
        wait_irq(300, "commit after core reset");
        clear_irq();
        `CHECK(last_commit_coef === bank_bus(bank), "commit after core reset does not carry the new bank");
      end else begin
        write_settings(s);
        start_iteration(start_edge);
        finish_iteration("iteration after core reset during a commit");
        reg_write(CTRL, 32'h2);
        find_window(start_edge, rows, start);
        check_window(start, bank, s, 16, bank_after, peak_after, "iteration after core reset in a commit");
        reg_write(CTRL, 32'h0);
      end
    end
    `NOTE($sformatf("commits cut by core reset: %0d completed whole, %0d dropped", completed, dropped));
  endtask

  // Write to a working bank that the bench tracks, a few taps at a time
  int tracked_bank [TAPS];

  task automatic change_taps(input int count);
    int k;
    for (int i = 0; i < count; i++) begin
      k = pick(tap_count);
      tracked_bank[k] = pick_range(-512, 511);
      step_write(COEF + 16'(4 * k), 32'(tracked_bank[k]));
    end
    run_steps();
  endtask

  // Drive one write so that it is accepted on clk_cfg edge number target, or on the first ready edge after it
  task automatic write_on_edge(input logic [15:0] addr, input logic [31:0] data, input longint target,
                               output longint accept, output logic [1:0] resp);
    int guard = 0;
    cfg_wait();
    while (cfg_edges + 2 < target) cfg_wait();
    drive_point();
    cfg_awvalid = 1'b1;
    cfg_awaddr = addr;
    cfg_wvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    do begin
      cfg_wait();
      guard++;
    end while (!(cfg_awready === 1'b1 && cfg_wready === 1'b1) && guard < 200);
    `CHECK(guard < 200, $sformatf("write to 0x%04x not accepted", addr));
    accept = cfg_edges + 1;
    drive_point();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    wait_write_response(accept, resp);
  endtask

  // core reset in the window in which the rx side may never see the commit request
  task automatic test_core_reset_commit_drop();
    logic [359:0] coef_before;
    logic [359:0] expected;
    int count_before;
    realtime accept_time;
    real offset;
    int completed = 0;
    int dropped = 0;

    // At the timed clk_rx period the request stays high for at least two core cycles after the reset,
    // which always spans a clk_rx edge, so only a synchronizer that loses that edge to metastability drops
    // the commit. Stretch clk_rx to 3 ns so that the request can fall between two rx edges instead.
    rx_period = 3.0;
    wait_rx_edges(8);
    drive_mode = DRIVE_RANDOM;
    for (int k = 0; k < tap_count; k++) tracked_bank[k] = 0;

    for (int trial = 0; trial < commit_drop_trials; trial++) begin
      change_taps(6);
      expected = bank_bus(tracked_bank);
      if (expected === dsp_coef) begin
        tracked_bank[0] = (tracked_bank[0] == 1) ? 2 : 1;
        reg_write(COEF, 32'(tracked_bank[0]));
        expected = bank_bus(tracked_bank);
      end
      coef_before = dsp_coef;
      count_before = commit_total;

      // Take COMMAND.commit, then pull core_rst_n within the core cycle that ends on the copy edge
      cfg_wait();
      drive_point();
      cfg_awvalid = 1'b1;
      cfg_awaddr = COMMAND;
      cfg_wvalid = 1'b1;
      cfg_wdata = 32'h2;
      cfg_wstrb = 4'hF;
      cfg_wait();
      `CHECK(cfg_awready === 1'b1 && cfg_wready === 1'b1, "COMMAND write not taken on the first edge");
      accept_time = $realtime + 0.010;
      drive_point();
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      offset = 0.06 + 0.11 * real'(trial % 8) + real'(pick(8)) / 100.0;
      #(accept_time + offset - $realtime);
      core_rst_n = 1'b0;
      wait_core_edges(5);
      core_rst_n = 1'b1;
      wait_axi_ready("core reset during a commit");
      wait_rx_edges(16);

      // The commit either arrives whole or leaves the port as it was
      `CHECK(commit_total - count_before <= 1, "more than one strobe for one commit");
      if (commit_total == count_before + 1) begin
        `CHECK(last_commit_coef === expected, "commit cut by core reset does not carry the whole bank");
        completed++;
      end else begin
        `CHECK(dsp_coef === coef_before, "dsp_coef changed without a strobe");
        dropped++;
      end
      step_read(STATUS, 32'h0, "STATUS after core reset during a commit");
      step_read(IRQ_STATUS, 32'h0, "IRQ_STATUS after core reset during a commit");
      run_steps();
      if (commit_total > count_before)
        `NOTE($sformatf("trial %0d: core reset %0.2f ns after the COMMAND edge, commit completed", trial, offset));
      else
        `NOTE($sformatf("trial %0d: core reset %0.2f ns after the COMMAND edge, commit did not happen", trial,
                       offset));

      // The next commit must carry the bank written after the reset
      for (int k = 0; k < tap_count; k++) tracked_bank[k] = 0;
      change_taps(6);
      expected = bank_bus(tracked_bank);
      count_before = commit_total;
      reg_write(IRQ_ENABLE, 32'h2);
      reg_write(COMMAND, 32'h2);
      wait_irq(400, "commit after core reset");
      clear_irq();
      `CHECK(commit_total == count_before + 1, $sformatf("%0d strobes for the commit after core reset",
                                                       commit_total - count_before));
      `CHECK(last_commit_coef === expected, "commit after core reset does not carry the new bank");
    end

    `NOTE($sformatf("outcomes of %0d commits cut by core reset: %0d completed whole, %0d did not happen",
                   commit_drop_trials, completed, dropped));
    `CHECK(dropped > 0, "no trial reached the outcome in which the commit does not happen");
    `CHECK(completed > 0, "no trial reached the outcome in which the commit completes");
  endtask

  // Record the clk_cfg edge on which cfg_irq rises
  bit irq_watch = 1'b0;
  longint irq_rise_edge = -1;

  always @(posedge core_sample) begin
    if (irq_watch && cfg_next && irq_rise_edge < 0 && cfg_irq === 1'b1) irq_rise_edge = cfg_edges;
  end

  // commit_done set by a commit and cleared by software on the same clk_cfg edge
  task automatic test_irq_same_edge();
    int nudges [] = '{0, 0, -1, 0, 1, 0, -2, 0, 0, 2, 0, -1, 0, 1};
    int latency = 7;
    int target;
    int earlier = 0;
    int same = 0;
    int later = 0;
    longint command_edge;
    longint clear_edge;
    logic [31:0] data;
    logic [1:0] resp;

    for (int k = 0; k < tap_count; k++) tracked_bank[k] = 0;
    reg_write(IRQ_ENABLE, 32'h2);
    for (int trial = 0; trial < irq_edge_trials; trial++) begin
      change_taps(2);
      clear_irq();
      wait_core_edges(pick(4));
      `CHECK(cfg_irq === 1'b0, "cfg_irq high before the commit");
      irq_rise_edge = -1;
      irq_watch = 1'b1;

      // Aim the write-one-to-clear at the edge on which the last commit set its bit
      write_on_edge(COMMAND, 32'h2, 0, command_edge, resp);
      `CHECK(resp == OKAY, "COMMAND.commit refused");
      target = latency + nudges[trial % $size(nudges)];
      if (target < 3) target = 3;
      write_on_edge(IRQ_STATUS, 32'h2, command_edge + target, clear_edge, resp);
      `CHECK(resp == OKAY, "IRQ_STATUS write refused");
      wait_status(STATUS_BUSY, 32'h0, 50, "commit");
      wait_core_edges(8);
      irq_watch = 1'b0;
      reg_read(IRQ_STATUS, data);

      if (irq_rise_edge < 0) begin
        `FAIL($sformatf("trial %0d: commit_done never set, IRQ_STATUS cleared on clk_cfg edge %0d after the command",
                       trial, clear_edge - command_edge));
        continue;
      end
      latency = int'(irq_rise_edge - command_edge);
      if (clear_edge < irq_rise_edge) begin
        earlier++;
        `CHECK(data[1] === 1'b1 && cfg_irq === 1'b1, "commit_done lost after a clear on an earlier edge");
      end else if (clear_edge == irq_rise_edge) begin
        same++;
        `CHECK(data[1] === 1'b1, "commit_done set and cleared on the same edge did not stay set");
        `CHECK(cfg_irq === 1'b1, "cfg_irq low after commit_done was set and cleared on the same edge");
      end else begin
        later++;
        `CHECK(data[1] === 1'b0 && cfg_irq === 1'b0, "commit_done not cleared by a write after it was set");
      end
      `NOTE($sformatf("trial %0d: commit_done set on clk_cfg edge %0d after the command, cleared on %0d, reads %0d",
                     trial, latency, clear_edge - command_edge, data[1]));
    end

    `NOTE($sformatf("clears before the set %0d, on the same edge %0d, after it %0d", earlier, same, later));
    `CHECK(same > 0, "no trial cleared commit_done on the edge that set it");
    `CHECK(earlier > 0 && later > 0, "the clears did not straddle the set edge");
    clear_irq();
  endtask

  // ITERATIONS counts modulo 2^16
  task automatic test_iterations_wrap();
    logic [31:0] count;
    logic [31:0] previous;
    logic [31:0] data;
    longint start_edge;
    int report_at = 4096;
    bit wrapped = 1'b0;

    drive_mode = DRIVE_ZERO;
    reg_write(CAPTURE, 32'h0);
    reg_write(IRQ_ENABLE, 32'h0);
    reg_write(CTRL, 32'h1);

    // Run freely to just short of the wrap, polling faster near it
    previous = 0;
    forever begin
      wait_core_edges((previous > 65000) ? 1000 : 20000);
      reg_read(ITERATIONS, count);
      `CHECK(count >= previous && count < 32'h10000,
            $sformatf("ITERATIONS went from %0d to %0d before the wrap", previous, count));
      if (count < previous) return;
      previous = count;
      if (count >= report_at) begin
        `NOTE($sformatf("ITERATIONS %0d", count));
        report_at += 4096;
      end
      if (count >= 65536 - 20) break;
    end
    reg_write(CTRL, 32'h0);
    wait_idle("stop before the wrap");
    reg_read(ITERATIONS, previous);
    `NOTE($sformatf("stopped at ITERATIONS %0d", previous));

    // Step single iterations through the wrap
    clear_irq();
    for (int i = 0; i < 40 && !(wrapped && previous == 32'h1); i++) begin
      start_iteration(start_edge);
      wait_idle("iteration at the wrap");
      reg_read(ITERATIONS, count);
      `CHECK(count == ((previous + 32'h1) & 32'hFFFF), $sformatf("ITERATIONS went from %0d to %0d", previous, count));
      reg_read(IRQ_STATUS, data);
      `CHECK(data == 32'h1, $sformatf("IRQ_STATUS 0x%08x after the iteration to ITERATIONS %0d", data, count));
      clear_irq();
      if (count == 32'h0) begin
        wrapped = 1'b1;
        `NOTE($sformatf("ITERATIONS wrapped from %0d to 0", previous));
      end
      previous = count;
    end
    `CHECK(wrapped && previous == 32'h1, $sformatf("ITERATIONS ended at %0d without passing 65535 to 0", previous));
  endtask

  // Stop the functional clocks low and hand every register to scan_clk
  task automatic enter_test_mode();
    rx_clock_on = 1'b0;
    core_clock_on = 1'b0;
    wait (clk_rx === 1'b0 && clk_core === 1'b0);
    #1.0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    #1.0;
    scan_clocking = 1'b1;
    scan_clock_on = 1'b1;
  endtask

  // Write so that the edge after the accepting one leaves cfg_phase at the given level
  task automatic write_at_phase(input logic [15:0] addr, input logic [31:0] data, input bit phase_after,
                                output logic [1:0] resp);
    longint accept;
    cfg_wait();
    do begin
      drive_point();
      if (cfg_phase === !phase_after) break;
      cfg_wait();
    end while (1'b1);
    cfg_awvalid = 1'b1;
    cfg_awaddr = addr;
    cfg_wvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_wait();
    `CHECK(cfg_awready === 1'b1 && cfg_wready === 1'b1, $sformatf("write to 0x%04x not taken on its edge", addr));
    accept = cfg_edges + 1;
    drive_point();
    `CHECK(cfg_phase === phase_after, "cfg_phase after the accepting scan_clk edge");
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    wait_write_response(accept, resp);
  endtask

  // Count dsp_coef_commit strobes on scan_clk edges
  int scan_strobes = 0;

  always @(posedge scan_sample) begin
    if (dsp_coef_commit === 1'b1) scan_strobes++;
  end

  // test_mode at 1 with scan_en at 0
  task automatic test_test_mode();
    int bank [TAPS];
    logic [359:0] coef_func;
    logic [31:0] data;
    logic [1:0] resp;
    logic previous_phase;
    int toggles;
    int strobes;
    int value;
    int peak;
    bit quiet;

    // Commit a known bank in func mode
    for (int k = 0; k < tap_count; k++) bank[k] = pick_range(-512, 511);
    write_bank(bank);
    reg_write(IRQ_ENABLE, 32'h2);
    reg_write(COMMAND, 32'h2);
    wait_irq(300, "commit before test mode");
    clear_irq();
    reg_write(DEADZONE, 32'h0000_1234);
    reg_write(CTRL, 32'h2);
    coef_func = dsp_coef;
    `CHECK(coef_func === bank_bus(bank), "dsp_coef before test mode");

    enter_test_mode();
    `NOTE("test_mode 1, scan_en 0, clk_rx and clk_core stopped, scan_clk running");

    // Run the divider and the register file on every scan_clk edge
    toggles = 0;
    @(posedge scan_sample);
    previous_phase = cfg_phase;
    repeat (8) begin
      @(posedge scan_sample);
      if (cfg_phase !== previous_phase) toggles++;
      previous_phase = cfg_phase;
    end
    `CHECK(toggles == 8, $sformatf("cfg_phase toggled on %0d of 8 scan_clk edges", toggles));
    step_read(ID, ID_VALUE, "ID in test mode");
    step_read(DEADZONE, 32'h0000_1234, "DEADZONE in test mode");
    step_read(CTRL, 32'h2, "CTRL in test mode");
    step_read(STATUS, 32'h0, "STATUS in test mode");
    step_write(DEADZONE, 32'h0000_0567);
    step_read(DEADZONE, 32'h0000_0567, "DEADZONE written in test mode");
    run_steps();
    `NOTE("register file served on every scan_clk edge");

    // Pulse both resets, which must not act
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    quiet = 1'b1;
    repeat (10) begin
      @(posedge scan_sample);
      if (cfg_awready !== 1'b1 || cfg_arready !== 1'b1 || dsp_coef !== coef_func) quiet = 1'b0;
    end
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    `CHECK(quiet, "a reset acted while test_mode was 1");
    step_read(DEADZONE, 32'h0000_0567, "DEADZONE after resets in test mode");
    step_read(CTRL, 32'h2, "CTRL after resets in test mode");
    step_read(COEF + 16'd20, 32'(bank[5]), "COEF[5] after resets in test mode");
    run_steps();
    `CHECK(dsp_coef === coef_func, "dsp_coef changed by rx_rst_n in test mode");
    `NOTE("core_rst_n and rx_rst_n ignored");

    // Take COEF and CTLE_CTRL.peak writes only when cfg_phase is low after their edge
    value = (bank[0] == 100) ? 101 : 100;
    write_at_phase(COEF, 32'(value), 1'b1, resp);
    `CHECK(resp == OKAY, "COEF write in test mode not OKAY");
    expect_read(COEF, 32'(bank[0]), "COEF[0] after a write accepted with cfg_phase high after its edge");
    write_at_phase(COEF, 32'(value), 1'b0, resp);
    expect_read(COEF, 32'(value), "COEF[0] after a write accepted with cfg_phase low after its edge");
    bank[0] = value;
    peak = int'(afe_ctle_peak);
    value = (peak == 9) ? 10 : 9;
    write_at_phase(CTLE_CTRL, 32'(value) << 8, 1'b1, resp);
    `CHECK(afe_ctle_peak == 5'(peak),
          "afe_ctle_peak moved by a peak write accepted with cfg_phase high after its edge");
    write_at_phase(CTLE_CTRL, 32'(value) << 8, 1'b0, resp);
    `CHECK(afe_ctle_peak == 5'(value),
          "afe_ctle_peak missed a peak write accepted with cfg_phase low after its edge");

    // Drop or take COMMAND.commit the same way, and strobe the port on scan_clk
    strobes = scan_strobes;
    write_at_phase(COMMAND, 32'h2, 1'b1, resp);
    `CHECK(resp == OKAY, "COMMAND.commit in test mode not OKAY");
    repeat (40) @(posedge scan_sample);
    strobes = scan_strobes - strobes;
    `CHECK(strobes == 0, $sformatf("%0d strobes for a command accepted with cfg_phase high after its edge", strobes));
    expect_read(STATUS, 32'h0, "STATUS after a dropped command");
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS after a dropped command");
    strobes = scan_strobes;
    write_at_phase(COMMAND, 32'h2, 1'b0, resp);
    repeat (40) @(posedge scan_sample);
    strobes = scan_strobes - strobes;
    `CHECK(strobes == 1, $sformatf("%0d strobes for a commit in test mode", strobes));
    `CHECK(dsp_coef === bank_bus(bank), "dsp_coef after a commit on scan_clk");
    expect_read(STATUS, 32'h0, "STATUS after a commit on scan_clk");
    expect_read(IRQ_STATUS, 32'h2, "IRQ_STATUS after a commit on scan_clk");
    `NOTE("commands taken on edges that leave cfg_phase low, commit strobed on scan_clk");
    coef_func = dsp_coef;

    // Hold a read while only clk_rx and clk_core run
    scan_clock_on = 1'b0;
    wait (scan_clk === 1'b0);
    #1.0;
    previous_phase = cfg_phase;
    cfg_araddr = ID;
    cfg_arvalid = 1'b1;
    cfg_rready = 1'b1;
    quiet = 1'b1;
    repeat (40) begin
      #0.47 clk_core = 1'b1;
      #0.3 clk_rx = 1'b1;
      #0.17 clk_core = 1'b0;
      #0.3 clk_rx = 1'b0;
      if (cfg_phase !== previous_phase || cfg_rvalid !== 1'b0 || dsp_coef_commit !== 1'b0 || dsp_coef !== coef_func)
        quiet = 1'b0;
    end
    `CHECK(quiet, "clk_core or clk_rx clocked a register while test_mode was 1");
    scan_clock_on = 1'b1;
    do @(posedge scan_sample); while (cfg_arready !== 1'b1);
    @(posedge scan_clk);
    #0.05;
    cfg_arvalid = 1'b0;
    do @(posedge scan_sample); while (cfg_rvalid !== 1'b1);
    `CHECK(cfg_rdata == ID_VALUE && cfg_rresp == OKAY,
          $sformatf("ID read 0x%08x after the functional clocks ran", cfg_rdata));
    @(posedge scan_clk);
    #0.05;
    cfg_rready = 1'b0;
    `NOTE("clk_core and clk_rx edges ignored");

    // Back to func through both resets
    scan_clock_on = 1'b0;
    wait (scan_clk === 1'b0);
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #1.0;
    scan_clocking = 1'b0;
    test_mode = 1'b0;
    #1.0;
    rx_clock_on = 1'b1;
    core_clock_on = 1'b1;
    bring_up();
    for (int k = 0; k < tap_count; k++) bank[k] = pick_range(-512, 511);
    write_bank(bank);
    reg_write(IRQ_ENABLE, 32'h2);
    reg_write(COMMAND, 32'h2);
    wait_irq(300, "commit after test mode");
    clear_irq();
    `CHECK(last_commit_coef === bank_bus(bank), "commit after test mode does not carry the working bank");
    expect_read(DEADZONE, 32'h0, "DEADZONE reset after test mode");
    `NOTE("func mode restored after test mode and both resets");
  endtask

  // Follow STATUS.state through the iteration sequence
  bit polling = 1'b0;
  bit poll_running = 1'b0;
  bit [7:0] states_seen = '0;
  int state_reads = 0;

  // Order the states as one iteration passes them: waiting, correlating, updating, committing, idle
  function automatic int state_position(input int state);
    return (state == 0) ? 4 : state - 1;
  endfunction

  task automatic poll_states();
    logic [31:0] data;
    int state;
    int previous;
    poll_running = 1'b1;
    previous = -1;
    while (polling) begin
      reg_read(STATUS, data);
      state = int'(data[6:4]);
      state_reads++;
      states_seen[state] = 1'b1;
      `CHECK(state <= 4, $sformatf("STATUS.state %0d is not a defined state", state));
      `CHECK(data[0] == (state != 0), $sformatf("STATUS 0x%08x: busy does not match state", data));
      `CHECK(data[2] == 1'b0, $sformatf("STATUS 0x%08x: readback_ready while adapting", data));
      if (previous >= 0 && state != previous && state <= 4)
        `CHECK((state_position(state) - state_position(previous) + 5) % 5 <= 2,
              $sformatf("STATUS.state went from %0d to %0d", previous, state));
      previous = state;
    end
    poll_running = 1'b0;
  endtask

  // Sustained adaptation on a channel with an uncorrected first postcursor
  task automatic test_workload();
    settings_t s;
    int bank [TAPS];
    int candidate [TAPS];
    int corr [TAPS];
    longint high;
    longint low;
    longint level_sum [4];
    longint level_count [4];
    commit_t entry;
    longint lower;
    int peak;
    int candidate_peak;
    int last_offset = 4;
    int offset;
    int offset_min = 999;
    int offset_max = -1;
    bit matched;
    int iterations = 16;
    int c5_history [$];
    logic [31:0] data;
    realtime started;

    s = '{step: 8, leak: 2, clamp: 511, deadzone: 400, target: 270, hysteresis: 24, ctle_enable: 1};
    write_settings(s);
    write_peak(16, 1);
    peak = 16;
    for (int k = 0; k < tap_count; k++) bank[k] = 0;
    bank[4] = 256;
    write_bank(bank);
    reg_write(COMMAND, 32'h2);
    wait_status(STATUS_BUSY, 32'h0, 50, "initial commit");
    wait_rx_edges(8);
    commits.delete();
    drive_mode = DRIVE_CHANNEL;
    wait_rx_edges(8);
    reg_write(IRQ_STATUS, 32'h3);

    reg_write(CTRL, 32'h1);
    lower = first_rx_edge_after(last_accept_time);
    started = $realtime;
    polling = 1'b1;
    fork
      poll_states();
    join_none

    for (int i = 0; i < iterations; i++) begin
      while (commits.size() == 0) begin
        @(posedge rx_sample);
        if ($realtime - started > 3000.0 * real'(i + 1)) begin
          `FAIL($sformatf("no commit for iteration %0d", i));
          return;
        end
      end
      entry = commits.pop_front();

      // Try windows starting after the previous commit, nearest the last match first
      matched = 1'b0;
      for (int d = 0; d < 96 && !matched; d++) begin
        offset = (d % 2 == 0) ? last_offset + d / 2 : last_offset - (d + 1) / 2;
        if (offset < 0 || offset > 48) continue;
        if (lower + offset + ROWS > entry.rx_edge) continue;
        window_from_ring(lower + offset);
        correlate(corr);
        update_bank(bank, corr, s.step, s.leak, s.clamp, s.deadzone, candidate);
        ctle_statistics(high, low, level_sum, level_count);
        candidate_peak = peak_step(peak, high, low, s.target, s.hysteresis, 1'b1);
        if (bank_bus(candidate) === entry.coef && candidate_peak == int'(entry.peak)) matched = 1'b1;
      end
      if (!matched) begin
        window_from_ring(lower + last_offset);
        correlate(corr);
        update_bank(bank, corr, s.step, s.leak, s.clamp, s.deadzone, candidate);
        for (int k = 0; k < tap_count; k++)
          if (coef_of(entry.coef, k) != candidate[k])
            `FAIL($sformatf("iteration %0d: committed c[%0d] %0d, model %0d from C %0d (window at cycle %0d)", i, k,
                           coef_of(entry.coef, k), candidate[k], corr[k], lower + last_offset));
        `FAIL($sformatf("iteration %0d: commit at clk_rx edge %0d matches no window starting %0d to %0d cycles after %0d",
                       i, entry.rx_edge, 0, 48, lower));
        return;
      end
      checks++;
      bank = candidate;
      peak = candidate_peak;
      last_offset = offset;
      if (offset < offset_min) offset_min = offset;
      if (offset > offset_max) offset_max = offset;
      c5_history.push_back(bank[5]);
      `NOTE($sformatf("iteration %0d: window %0d cycles after the previous commit, C[5] %0d, c[5] %0d, c[6] %0d, peak %0d",
                     i, offset, corr[5], bank[5], bank[6], peak));
      lower = entry.rx_edge;
    end

    polling = 1'b0;
    wait (!poll_running);
    `CHECK(states_seen[1] && states_seen[2] && states_seen[4],
          $sformatf("STATUS.state never read as 1, 2 and 4 during adaptation (%b)", states_seen));
    `NOTE($sformatf("STATUS.state values read during adaptation: %b, in %0d reads", states_seen, state_reads));
    reg_write(CTRL, 32'h0);
    wait_idle("stop adaptation");
    wait_rx_edges(8);
    reg_read(ITERATIONS, data);
    `CHECK(int'(data) == iterations + commits.size(),
          $sformatf("ITERATIONS %0d, %0d commits seen", data, iterations + commits.size()));
    reg_read(CORR_CYCLES, data);
    `CHECK(data >= 128 && data <= 320, $sformatf("CORR_CYCLES %0d outside 128 to 320", data));
    $display("FIGURE snapshot_cycles %0d", data);
    $display("FIGURE cycles %0d", data);
    $display("FIGURE iterations %0d", iterations);
    `NOTE($sformatf("windows started %0d to %0d clk_rx cycles after the previous commit", offset_min, offset_max));

    // The first postcursor must converge toward the value that cancels it
    `CHECK(c5_history[0] < 0 && c5_history[1] < c5_history[0] && c5_history[2] < c5_history[1],
          $sformatf("c[5] does not move negative at first: %0d %0d %0d", c5_history[0], c5_history[1], c5_history[2]));
    `CHECK(bank[5] >= -84 && bank[5] <= -44, $sformatf("c[5] ended at %0d, expected near -64", bank[5]));
    `NOTE($sformatf("c[5] converged to %0d against a postcursor of 16/64 of the main cursor", bank[5]));
  endtask

  // Run selection

  string test_names [] = '{"workload", "regs", "readback", "latency", "lms", "ctle", "settings",
                           "rx_reset_capture", "rx_reset_commit", "core_reset_axi", "core_reset_done",
                           "core_reset_commit", "core_reset_commit_drop", "irq_same_edge", "test_mode",
                           "iterations_wrap"};
  int active_test = -1;
  bit test_finished = 1'b0;

  // Take a run's tests from a comma-separated list, so that short tests can share one of the twelve runs
  function automatic void split_tests(input string list, output string names [$]);
    int first = 0;
    names.delete();
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > first) names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  // Give each run its own process, which keeps the simulator build small
  initial begin
    wait (active_test == 1);
    test_workload();
    test_finished = 1'b1;
  end

  initial begin
    wait (active_test == 2);
    test_regs();
    test_finished = 1'b1;
  end

  initial begin
    wait (active_test == 3);
    test_readback();
    test_finished = 1'b1;
  end

  initial begin
    wait (active_test == 4);
    test_latency();
    test_finished = 1'b1;
  end

  initial begin
    wait (active_test == 5);
    test_lms();
    test_finished = 1'b1;
  end

  initial begin
    wait (active_test == 6);
    test_ctle();
    test_finished = 1'b1;
  end

  initial begin
    wait (active_test == 7);
    test_settings();
    test_finished = 1'b1;
  end

  initial begin
    wait (active_test == 8);
    test_rx_reset_capture();
    test_finished = 1'b1;
  end

  initial begin
    wait (active_test == 9);
    test_rx_reset_commit();
    test_finished = 1'b1;
  end

  initial begin
    wait (active_test == 10);
    test_core_reset_axi();
    test_finished = 1'b1;
  end

  initial begin
    wait (active_test == 11);
    test_core_reset_done();
    test_finished = 1'b1;
  end

  initial begin
    wait (active_test == 12);
    test_core_reset_commit();
    test_finished = 1'b1;
  end

  initial begin
    wait (active_test == 13);
    test_core_reset_commit_drop();
    test_finished = 1'b1;
  end

  initial begin
    wait (active_test == 14);
    test_irq_same_edge();
    test_finished = 1'b1;
  end

  initial begin
    wait (active_test == 15);
    test_test_mode();
    test_finished = 1'b1;
  end

  initial begin
    wait (active_test == 16);
    test_iterations_wrap();
    test_finished = 1'b1;
  end

  initial begin
    real rx_offset;
    real core_offset;
    int watchdog_us;
    string run_tests [$];
    int index;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    bench_state ^= 64'(seed) * 64'h9E3779B97F4A7C15;
    data_state ^= 64'(seed) * 64'hBF58476D1CE4E5B9;
    void'(next_random(bench_state));
    void'(next_random(data_state));
    for (int k = 0; k < tap_count; k++) ffe[k] = 0;
    ffe[4] = 256;
    for (int i = 0; i < 192; i++) channel_samples[i] = 0;
    for (int i = 0; i < 128; i++) channel_symbols[i] = 1;

    rx_offset = 0.1 + real'(pick(1000)) / 1000.0 * rx_period;
    core_offset = 0.1 + real'(pick(1000)) / 1000.0 * core_period;
    `NOTE($sformatf("seed %0d, clk_core %0.4f ns, clk_rx %0.4f ns, phases %0.3f and %0.3f ns", seed, core_period,
                   rx_period, core_offset, rx_offset));

    // The wrap takes 65,536 iterations of about 0.35 us each
    watchdog_us = (test_name == "iterations_wrap") ? 30000 : 60;
    fork
      run_rx_clock(rx_offset);
      run_core_clock(core_offset);
      begin
        #(watchdog_us * 1000.0);
        `FAIL($sformatf("watchdog: run did not end within %0d us", watchdog_us));
        $finish;
      end
    join_none

    // Assert both resets with a real falling edge, so that asynchronous clears act
    #0.02;
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;

    check_scoreboard();
    bring_up();
    `NOTE("out of reset");
    powered_up = 1'b1;

    // Run each listed test from its own bring-up
    split_tests(test_name, run_tests);
    foreach (run_tests[i]) begin
      index = 0;
      foreach (test_names[j]) if (test_names[j] == run_tests[i]) index = j + 1;
      if (index == 0) begin
        `FAIL({"unknown test ", run_tests[i]});
        break;
      end
      if (i > 0) begin
        drive_mode = DRIVE_ZERO;
        bring_up();
        `NOTE($sformatf("out of reset for %s", run_tests[i]));
      end
      test_finished = 1'b0;
      active_test = index;
      wait (test_finished);
    end

    wait_core_edges(20);
    if (failures == 0) begin
      $display("%s: %0d checks passed", test_name, checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d of %0d checks failed", test_name, failures, checks);
      $error("%0d checks failed", failures);
    end
    $finish;
  end

endmodule
