// Four-state reset testbench

`timescale 1ns/1ps

module reset_tb;

  localparam realtime CORE_PERIOD = 0.9411;
  localparam realtime RX_PERIOD = 1.2044;
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] STATUS = 16'h000C;
  localparam logic [15:0] IRQ_ENABLE = 16'h0014;
  localparam logic [31:0] ID_VALUE = 32'h45514131;
  localparam int TIMEOUT_EDGES = 200;

  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  logic core_rst_n;
  logic rx_rst_n;

  logic [447:0] dsp_sample = '0;
  logic [127:0] dsp_decision = '0;
  logic [63:0] dsp_error = '0;
  wire [359:0] dsp_coef;
  wire dsp_coef_commit;
  wire [4:0] afe_ctle_peak;

  logic cfg_awvalid = 1'b0;
  logic [15:0] cfg_awaddr = '0;
  logic cfg_wvalid = 1'b0;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  logic cfg_bready = 1'b0;
  logic cfg_arvalid = 1'b0;
  logic [15:0] cfg_araddr = '0;
  logic cfg_rready = 1'b0;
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
    .scan_clk        (1'b0),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // Clocks
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(RX_PERIOD / 2) clk_rx = ~clk_rx;

  // Changing data on the DSP port
  always @(posedge clk_rx) begin
    dsp_sample <= #0.1 {14{$urandom}};
    dsp_decision <= #0.1 {4{$urandom}};
    dsp_error <= #0.1 {2{$urandom}};
  end

  int errors = 0;
  int core_samples = 0;
  int rx_samples = 0;
  int gated_samples = 0;

  // Output groups and when each must be known
  bit core_known = 1'b0;
  bit response_known = 1'b0;
  bit rx_known = 1'b0;
  bit gated_held = 1'b0;

  wire [5:0] gated = {cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq};

  task automatic report(input string message);
    errors++;
    if (errors <= 20)
      $error("reset_tb: %.3f ns: %s", $realtime, message);
  endtask

  task automatic check_gated(input string when);
    gated_samples++;
    if (gated !== 6'b0)
      report($sformatf("AXI ready, valid and cfg_irq are %b %s, not 0", gated, when));
  endtask

  // Sample the core outputs between core edges
  always @(negedge clk_core) begin
    if (core_known) begin
      core_samples++;
      if ($isunknown({cfg_phase, afe_ctle_peak, gated}))
        report($sformatf("core output unknown: cfg_phase %b afe_ctle_peak %b ready, valid, irq %b",
                         cfg_phase, afe_ctle_peak, gated));
    end
    if (response_known && $isunknown({cfg_bresp, cfg_rresp}))
      report($sformatf("AXI response unknown: cfg_bresp %b cfg_rresp %b", cfg_bresp, cfg_rresp));
  end

  // Sample the rx outputs between rx edges
  always @(negedge clk_rx) begin
    if (rx_known) begin
      rx_samples++;
      if ($isunknown({dsp_coef_commit, dsp_coef}))
        report($sformatf("rx output unknown: dsp_coef_commit %b, %0d unknown dsp_coef bits", dsp_coef_commit,
                         count_unknown(dsp_coef)));
    end
  end

  function automatic int count_unknown(input logic [359:0] value);
    int count = 0;
    for (int index = 0; index < 360; index++)
      count += $isunknown(value[index]);
    return count;
  endfunction

  // Poll the gated outputs while the core reset is held
  always #0.05 begin
    if (gated_held)
      check_gated("in core reset");
  end

  task automatic core_edges(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic rx_edges(input int count);
    repeat (count) @(posedge clk_rx);
  endtask

  // AXI master on clk_cfg edges, which follow a core cycle with cfg_phase high
  logic phase_seen = 1'b0;

  always @(negedge clk_core)
    phase_seen <= cfg_phase;

  task automatic cfg_edge();
    int waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (phase_seen !== 1'b1 && waited < TIMEOUT_EDGES);
    if (waited >= TIMEOUT_EDGES)
      report("no clk_cfg edge within the time-out");
    #0.1;
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (cfg_awready !== 1'b1 || cfg_arready !== 1'b1) begin
      core_edges(1);
      if (++waited > TIMEOUT_EDGES) begin
        report("the AXI ready outputs did not return after reset");
        return;
      end
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int waited = 0;
    cfg_awaddr = address;
    cfg_awvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_wvalid = 1'b1;
    cfg_bready = 1'b1;
    while (!(address_done && data_done) && waited++ < TIMEOUT_EDGES) begin
      logic address_fire = cfg_awvalid & cfg_awready;
      logic data_fire = cfg_wvalid & cfg_wready;
      cfg_edge();
      if (address_fire) begin
        address_done = 1'b1;
        cfg_awvalid = 1'b0;
      end
      if (data_fire) begin
        data_done = 1'b1;
        cfg_wvalid = 1'b0;
      end
    end
    waited = 0;
    while (cfg_bvalid !== 1'b1 && waited++ < TIMEOUT_EDGES)
      cfg_edge();
    if (cfg_bvalid !== 1'b1)
      report($sformatf("no write response for 0x%04h", address));
    else if (cfg_bresp !== 2'b00)
      report($sformatf("write of 0x%04h answered %b", address, cfg_bresp));
    cfg_edge();
    cfg_bready = 1'b0;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int waited = 0;
    cfg_araddr = address;
    cfg_arvalid = 1'b1;
    cfg_rready = 1'b1;
    while (cfg_arvalid && waited++ < TIMEOUT_EDGES) begin
      logic address_fire = cfg_arvalid & cfg_arready;
      cfg_edge();
      if (address_fire)
        cfg_arvalid = 1'b0;
    end
    waited = 0;
    while (cfg_rvalid !== 1'b1 && waited++ < TIMEOUT_EDGES)
      cfg_edge();
    data = cfg_rdata;
    if (cfg_rvalid !== 1'b1)
      report($sformatf("no read response for 0x%04h", address));
    else if (cfg_rresp !== 2'b00)
      report($sformatf("read of 0x%04h answered %b", address, cfg_rresp));
    cfg_edge();
    cfg_rready = 1'b0;
  endtask

  task automatic traffic(input string phase);
    logic [31:0] identifier;
    logic [31:0] status;
    wait_ready();
    write_register(IRQ_ENABLE, 32'h3);
    read_register(ID, identifier);
    if (identifier !== ID_VALUE)
      report($sformatf("ID reads 0x%08h, not 0x%08h", identifier, ID_VALUE));
    read_register(STATUS, status);
    $display("reset_tb: %s, ID 0x%08h, STATUS 0x%08h", phase, identifier, status);
  endtask

  task automatic assert_core_reset();
    #(0.3 * CORE_PERIOD);
    core_rst_n = 1'b0;
    #0.001;
    check_gated("1 ps after core_rst_n falls");
    gated_held = 1'b1;
  endtask

  task automatic release_core_reset();
    #(0.4 * CORE_PERIOD);
    gated_held = 1'b0;
    core_rst_n = 1'b1;
  endtask

  initial begin
    $display("reset_tb: every register starts unknown");

    // Power-on reset from unknown
    #0.2;
    if (!$isunknown(afe_ctle_peak))
      report("afe_ctle_peak is known before any reset, so the run did not start from unknown");
    rx_rst_n = 1'b0;
    assert_core_reset();
    fork
      begin
        core_edges(4);
        core_known = 1'b1;
      end
      begin
        rx_edges(4);
        rx_known = 1'b1;
      end
    join
    core_edges(12);
    $display("reset_tb: releasing rx_rst_n, then core_rst_n");
    #(0.35 * RX_PERIOD);
    rx_rst_n = 1'b1;
    rx_edges(3);
    release_core_reset();
    core_edges(12);
    response_known = 1'b1;
    traffic("after power-on reset");

    // Core reset alone in mid-traffic
    $display("reset_tb: core_rst_n alone during a read");
    fork
      begin
        logic [31:0] value;
        read_register(STATUS, value);
      end
      begin
        core_edges(3);
        assert_core_reset();
      end
    join_any
    disable fork;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
    core_edges(20);
    release_core_reset();
    traffic("after core reset");

    // Rx reset alone
    $display("reset_tb: rx_rst_n alone");
    #(0.45 * RX_PERIOD);
    rx_rst_n = 1'b0;
    rx_edges(16);
    #(0.45 * RX_PERIOD);
    rx_rst_n = 1'b1;
    rx_edges(8);
    traffic("after rx reset");

    $display("reset_tb: %0d core, %0d rx and %0d in-reset samples checked", core_samples, rx_samples,
             gated_samples);
    if (errors == 0 && core_samples > 0 && rx_samples > 0 && gated_samples > 0) begin
      $display("reset_tb: PASS");
      $finish;
    end
    $display("reset_tb: FAIL, %0d checks failed", errors);
    $fatal(1);
  end

  // Stop a hung run
  initial begin
    #2000;
    $display("reset_tb: FAIL, time-out");
    $fatal(1);
  end

endmodule
