// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;

  logic scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  logic [7:0] pattern [MAX_CYCLES];
  int cycles;
  int response;
  string pattern_file;
  string response_file;

  // Hold shift mode with the functional clocks stopped and the resets released
  coua_eqa dut (
    .clk_core        (1'b0),
    .clk_rx          (1'b0),
    .scan_clk        (scan_clk),
    .core_rst_n      (1'b1),
    .rx_rst_n        (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .dsp_sample      ('0),
    .dsp_decision    ('0),
    .dsp_error       ('0),
    .dsp_coef        (),
    .dsp_coef_commit (),
    .afe_ctle_peak   (),
    .cfg_phase       (),
    .cfg_irq         (),
    .cfg_awvalid     (1'b0),
    .cfg_awaddr      ('0),
    .cfg_awready     (),
    .cfg_wvalid      (1'b0),
    .cfg_wdata       ('0),
    .cfg_wstrb       ('0),
    .cfg_wready      (),
    .cfg_bvalid      (),
    .cfg_bready      (1'b0),
    .cfg_bresp       (),
    .cfg_arvalid     (1'b0),
    .cfg_araddr      ('0),
    .cfg_arready     (),
    .cfg_rvalid      (),
    .cfg_rready      (1'b0),
    .cfg_rdata       (),
    .cfg_rresp       ()
  );

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: FAIL, needs +pattern=FILE +response=FILE +cycles=N (at most %0d)", MAX_CYCLES);
      $fatal(1);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    response = $fopen(response_file, "w");

    // Apply each word with the clock low, pulse it and strobe after the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #2.5 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;
      #2.0 $fwrite(response, "%02h\n", scan_out);
      #0.5;
      if (cycle % 1000 == 999)
        $display("scan_shift_tb: %0d of %0d shift cycles", cycle + 1, cycles);
    end

    $fclose(response);
    $display("scan_shift_tb: done after %0d shift cycles", cycles);
    $finish;
  end

endmodule
