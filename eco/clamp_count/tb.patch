diff -ru a/tb/coua_eqa_ref_pkg.sv b/tb/coua_eqa_ref_pkg.sv
--- a/tb/coua_eqa_ref_pkg.sv
+++ b/tb/coua_eqa_ref_pkg.sv
@@ -46,9 +46,9 @@
     end
   endfunction
 
-  // Apply one leaky sign-sign step to a tap
-  function automatic int update_tap(input int coef, input int corr, input int step, input int leak,
-                                    input int clamp, input int deadzone);
+  // Apply one leaky sign-sign step to a tap, ahead of the clamp
+  function automatic int leaky_step(input int coef, input int corr, input int step, input int leak,
+                                    input int deadzone);
     int value;
     int magnitude;
     value = coef;
@@ -56,8 +56,13 @@
 
     magnitude = (value < 0) ? -value : value;
     magnitude = (magnitude > leak) ? magnitude - leak : 0;
-    value = (value < 0) ? -magnitude : magnitude;
+    return (value < 0) ? -magnitude : magnitude;
+  endfunction
 
+  function automatic int update_tap(input int coef, input int corr, input int step, input int leak,
+                                    input int clamp, input int deadzone);
+    int value;
+    value = leaky_step(coef, corr, step, leak, deadzone);
     if (value > clamp) value = clamp;
     if (value < -clamp) value = -clamp;
     return sign_extend(longint'(value), 10);
@@ -72,6 +77,20 @@
     end
   endfunction
 
+  // Count the adapted taps that the clamp limits
+  function automatic int clamp_count(input int coef_in[TAPS], input int corr[TAPS], input int step, input int leak,
+                                     input int clamp, input int deadzone);
+    int count;
+    int value;
+    count = 0;
+    for (int k = 0; k < tap_limit; k++) begin
+      if (k == 3 || k == 4) continue;
+      value = leaky_step(coef_in[k], corr[k], step, leak, deadzone);
+      if (value > clamp || value < -clamp) count++;
+    end
+    return count;
+  endfunction
+
   // Accumulate CTLE energies and level statistics
   function automatic void ctle_statistics(output longint high,
                                           output longint low, output longint level_sum[4],
diff -ru a/tb/coua_eqa_tb.sv b/tb/coua_eqa_tb.sv
--- a/tb/coua_eqa_tb.sv
+++ b/tb/coua_eqa_tb.sv
@@ -20,6 +20,7 @@
   localparam logic [15:0] DEADZONE = 16'h002C;
   localparam logic [15:0] CTLE_TARGET = 16'h0030;
   localparam logic [15:0] CTLE_CTRL = 16'h0034;
+  localparam logic [15:0] CLAMP_COUNT = 16'h0038;
   localparam logic [15:0] HF_ENERGY = 16'h0040;
   localparam logic [15:0] LF_ENERGY = 16'h0044;
   localparam logic [15:0] LEVEL_SUM = 16'h0050;
@@ -1020,6 +1021,8 @@
   endfunction
 
   // Compare every result register with the scoreboard for one window
+  int clamp_expected;
+
   task automatic check_results(input int bank_before [TAPS],
                                input settings_t s, input int peak_before, output int bank_after [TAPS],
                                output int peak_after, input string what);
@@ -1033,6 +1036,7 @@
 
     correlate(corr);
     update_bank(bank_before, corr, s.step, s.leak, s.clamp, s.deadzone, bank_after);
+    clamp_expected = clamp_count(bank_before, corr, s.step, s.leak, s.clamp, s.deadzone);
     ctle_statistics(high, low, level_sum, level_count);
     peak_after = peak_step(peak_before, high, low, s.target, s.hysteresis, s.ctle_enable[0]);
 
@@ -1056,6 +1060,7 @@
                                                      what, afe_ctle_peak, peak_after, high, low));
     reg_read(CTLE_CTRL, data);
     `CHECK(data[12:8] == 5'(peak_after), $sformatf("%s: CTLE_CTRL.peak %0d, expected %0d", what, data[12:8], peak_after));
+    expect_read(CLAMP_COUNT, 32'(clamp_expected), {what, ": CLAMP_COUNT"});
   endtask
 
   // Check windows from one process, so that the scoreboard is built once
@@ -1111,8 +1116,14 @@
   string case_names [11] = '{"lms_clamp", "lms_leak", "lms_wrap", "lms_deadzone", "random", "channel",
                              "ctle_down", "ctle_top", "ctle_bottom", "ctle_up", "ctle_hold"};
 
+  // Clamp counts of the cases from the reference model, whose unit tests hold the same figures
+  int case_clamp_counts [11] = '{2, 0, 2, 2, 0, 0, 0, 0, 0, 0, 0};
+  int case_clamp_count;
+
   task automatic load_case(input string name);
     int index;
+    case_clamp_count = -1;
+    foreach (case_names[c]) if (case_names[c] == name) case_clamp_count = case_clamp_counts[c];
     for (int i = 0; i < case_word_count; i++) case_words[i] = '1;
     $readmemh({"tests/cases/", name, ".hex"}, case_words);
     if (case_words[CASE_WORDS - 1] == '1) begin
@@ -1149,12 +1160,17 @@
     longint level_sum [4];
     longint level_count [4];
     int peak;
+    int clamped;
     for (int c = 0; c < case_count; c++) begin
       load_case(case_names[c]);
       window_from_case();
       correlate(corr);
       update_bank(case_coef_in, corr, case_settings.step, case_settings.leak, case_settings.clamp,
                   case_settings.deadzone, bank);
+      clamped = clamp_count(case_coef_in, corr, case_settings.step, case_settings.leak, case_settings.clamp,
+                            case_settings.deadzone);
+      `CHECK(clamped == case_clamp_count, $sformatf("scoreboard %s: clamp count %0d, model %0d", case_names[c],
+                                                   clamped, case_clamp_count));
       ctle_statistics(high, low, level_sum, level_count);
       peak = peak_step(case_peak_in, high, low, case_settings.target, case_settings.hysteresis,
                        case_settings.ctle_enable[0]);
@@ -1209,6 +1225,8 @@
       reg_read(CORR + 16'd20, data);
       `CHECK(int'(data) == case_corr[5], $sformatf("%s: CORR[5] %0d, model %0d", name, int'(data), case_corr[5]));
     end
+    if (rotation_free || (start - case_base) % ROWS == 0)
+      expect_read(CLAMP_COUNT, 32'(case_clamp_count), {name, ": CLAMP_COUNT against the model"});
     `NOTE($sformatf("case %s: window starts at cycle %0d, c[5] %0d -> %0d, peak %0d -> %0d", name, start,
                    case_coef_in[5], bank_after[5], case_peak_in, peak_after));
   endtask
@@ -1222,7 +1240,7 @@
     logic [1:0] write_resp;
     int values [TAPS];
     logic [15:0] addr;
-    logic [15:0] unmapped [] = '{16'h0038, 16'h003C, 16'h0048, 16'h004C, 16'h0070, 16'h0090, 16'h00FC,
+    logic [15:0] unmapped [] = '{16'h003C, 16'h0048, 16'h004C, 16'h0070, 16'h0090, 16'h00FC,
                                  16'h0190, 16'h01FC, 16'h0290, 16'h0300, 16'h1000, 16'h7FFC,
                                  16'hA800, 16'hBFFC, 16'hFFFC};
 
@@ -1235,6 +1253,7 @@
     wait_axi_ready("reset values");
     step_read(ID, ID_VALUE, "ID");
     step_read(STATUS, 32'h8, "STATUS with rx in reset");
+    step_read(CLAMP_COUNT, 32'h0, "CLAMP_COUNT with rx in reset");
     step(STEP_WRITE_ERROR, TRIGGER, 32'h1, 4'hF, "TRIGGER while rx_in_reset");
     step_read(TRIGGER, 32'h0, "TRIGGER after a refused write");
     step(STEP_WRITE_ERROR, COMMAND, 32'h1, 4'hF, "COMMAND.start while rx_in_reset");
@@ -1256,6 +1275,7 @@
     step_read(DEADZONE, 32'h0, "DEADZONE reset");
     step_read(CTLE_TARGET, 32'h00000100, "CTLE_TARGET reset");
     step_read(CTLE_CTRL, 32'h00001000, "CTLE_CTRL reset");
+    step_read(CLAMP_COUNT, 32'h0, "CLAMP_COUNT reset");
     step_read(HF_ENERGY, 32'h0, "HF_ENERGY reset");
     step_read(LF_ENERGY, 32'h0, "LF_ENERGY reset");
     for (int d = 0; d < levels; d++) begin
@@ -1306,6 +1326,8 @@
     step_read(COEF + 16'd8, 32'hFFFF_FFFF, "COEF upper bits ignored");
     step_write(ID, 32'h0);
     step_read(ID, ID_VALUE, "ID after a write");
+    step_write(CLAMP_COUNT, 32'hFFFF_FFFF);
+    step_read(CLAMP_COUNT, 32'h0, "CLAMP_COUNT after a write");
     run_steps();
     `NOTE("field masks checked");
 
@@ -1479,6 +1501,7 @@
     expect_read_error(LF_ENERGY, "LF_ENERGY read while busy");
     expect_read_error(LEVEL_SUM + 16'd4, "LEVEL_SUM[1] read while busy");
     expect_read_error(LEVEL_COUNT + 16'd8, "LEVEL_COUNT[2] read while busy");
+    expect_read_error(CLAMP_COUNT, "CLAMP_COUNT read while busy");
     expect_write_error(COEF + 16'd20, 32'h55, 4'hF, "COEF write while busy");
     expect_read(COEF + 16'd20, 32'(bank[5]), "COEF after a refused write");
     expect_write_error(CTLE_CTRL, 32'h0000_0700, 4'b0010, "CTLE_CTRL.peak write while busy");
@@ -2714,12 +2737,501 @@
     `NOTE($sformatf("c[5] converged to %0d against a postcursor of 16/64 of the main cursor", bank[5]));
   endtask
 
+  // Record the clk_core edge on which afe_ctle_peak changes
+  bit peak_watch = 1'b0;
+  longint peak_edge = -1;
+  logic [4:0] peak_seen = '0;
+
+  // Number of the last clk_core edge that was also a clk_cfg edge
+  longint cfg_core_edge = 0;
+
+  always @(posedge core_sample) begin
+    if (peak_watch && peak_edge < 0 && afe_ctle_peak !== peak_seen) peak_edge = core_edges;
+    peak_seen = afe_ctle_peak;
+    if (cfg_next) cfg_core_edge = core_edges + 1;
+  end
+
+  task automatic wait_peak_change(input string what);
+    int guard = 0;
+    while (peak_edge < 0 && guard < 4000) begin
+      @(posedge core_sample);
+      guard++;
+    end
+    `CHECK(peak_edge >= 0, $sformatf("%s: afe_ctle_peak did not change within 4000 clk_core cycles", what));
+  endtask
+
+  // Read so that the address is accepted on the first clk_cfg edge at or after clk_core edge target
+  task automatic read_at_edge(input logic [15:0] addr, input longint target, output longint accept,
+                              output logic [31:0] data, output logic [1:0] resp);
+    int guard = 0;
+    cfg_wait();
+    while (core_edges + 3 < target) cfg_wait();
+    drive_point();
+    cfg_arvalid = 1'b1;
+    cfg_araddr = addr;
+    cfg_rready = 1'b1;
+    do begin
+      cfg_wait();
+      guard++;
+    end while (cfg_arready !== 1'b1 && guard < 100);
+    accept = core_edges + 1;
+    drive_point();
+    cfg_arvalid = 1'b0;
+    do begin
+      cfg_wait();
+      guard++;
+    end while (cfg_rvalid !== 1'b1 && guard < 200);
+    `CHECK(guard < 200, $sformatf("read of 0x%04x aimed at clk_core edge %0d not answered", addr, target));
+    data = cfg_rdata;
+    resp = cfg_rresp;
+    drive_point();
+    cfg_rready = 1'b0;
+  endtask
+
+  // Pulse core_rst_n with a read held valid through it, which the slave takes on its first edge back
+  task automatic core_reset_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
+                                 output int ready_edge);
+    longint rise_edge;
+    longint accept;
+    drive_point();
+    cfg_arvalid = 1'b1;
+    cfg_araddr = addr;
+    #0.1;
+    core_rst_n = 1'b0;
+    wait_core_edges(6);
+    core_rst_n = 1'b1;
+    rise_edge = core_edges;
+    do cfg_wait(); while (cfg_arready !== 1'b1 && core_edges - rise_edge < 40);
+    ready_edge = int'(core_edges - rise_edge);
+    `CHECK(ready_edge >= 9 && ready_edge <= 12,
+          $sformatf("read held through core reset taken on clk_core edge %0d after the rise, expected 9 to 12",
+                    ready_edge));
+    accept = cfg_edges + 1;
+    drive_point();
+    cfg_arvalid = 1'b0;
+    wait_read_response(accept, addr, data, resp);
+  endtask
+
+  // Release rx_rst_n with a read taken on the next clk_cfg edge
+  task automatic rx_release_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
+    longint accept;
+    cfg_wait();
+    drive_point();
+    rx_rst_n = 1'b1;
+    cfg_arvalid = 1'b1;
+    cfg_araddr = addr;
+    cfg_wait();
+    `CHECK(cfg_arready === 1'b1, "read not taken on the first clk_cfg edge after rx_rst_n rose");
+    accept = cfg_edges + 1;
+    drive_point();
+    cfg_arvalid = 1'b0;
+    wait_read_response(accept, addr, data, resp);
+  endtask
+
+  // Iterations on the constant window of lms_clamp, in which every correlation is positive
+  settings_t clamp_settings;
+  int flat_corr [TAPS];
+  int clamp_bank [TAPS];
+  int clamp_last;
+  longint clamp_start_edge;
+
+  task automatic flat_window();
+    load_case("lms_clamp");
+    window_from_case();
+    correlate(flat_corr);
+    case_base = rx_edges + 1;
+    drive_mode = DRIVE_CASE;
+    for (int k = 0; k < tap_count; k++) clamp_bank[k] = 0;
+    clamp_settings = '{step: 4, leak: 1, clamp: 200, deadzone: 0, target: 4095, hysteresis: 0, ctle_enable: 1};
+    reg_write(IRQ_ENABLE, 32'h1);
+  endtask
+
+  function automatic bit past_clamp(input int k, input int value);
+    int before_clamp;
+    before_clamp = leaky_step(value, flat_corr[k], clamp_settings.step, clamp_settings.leak, clamp_settings.deadzone);
+    return before_clamp > clamp_settings.clamp || before_clamp < -clamp_settings.clamp;
+  endfunction
+
+  // Find the coefficient that step and leak take to exactly target
+  function automatic int coef_reaching(input int k, input int target);
+    for (int value = -512; value < 512; value++)
+      if (leaky_step(value, flat_corr[k], clamp_settings.step, clamp_settings.leak, clamp_settings.deadzone) == target)
+        return value;
+    return 0;
+  endfunction
+
+  function automatic int pick_coef(input int k, input bit past);
+    int value;
+    for (int tries = 0; tries < 200; tries++) begin
+      value = pick_range(-512, 511);
+      if (past_clamp(k, value) == past) return value;
+    end
+    return coef_reaching(k, past ? clamp_settings.clamp + 1 : 0);
+  endfunction
+
+  // Put exactly count adapted taps past the clamp, a few of them one past it, and others exactly on it
+  function automatic void fill_bank(input int count);
+    int taps [$];
+    int k;
+    int j;
+    int limit;
+    for (int t = 0; t < tap_count; t++) if (t != 3 && t != 4) taps.push_back(t);
+    for (int i = taps.size() - 1; i > 0; i--) begin
+      j = pick(i + 1);
+      k = taps[i];
+      taps[i] = taps[j];
+      taps[j] = k;
+    end
+    limit = clamp_settings.clamp;
+    for (int i = 0; i < taps.size(); i++) begin
+      k = taps[i];
+      clamp_bank[k] = pick_coef(k, i < count);
+      if (i == 0 && count > 0) clamp_bank[k] = coef_reaching(k, limit + 1);
+      if (i == 1 && count > 1) clamp_bank[k] = coef_reaching(k, -limit - 1);
+      if (i == count && count < 34) clamp_bank[k] = coef_reaching(k, limit);
+      if (i == count + 1 && count < 33) clamp_bank[k] = coef_reaching(k, -limit);
+    end
+    clamp_bank[3] = pick(2) ? 511 : -512;
+    clamp_bank[4] = pick(2) ? pick_range(limit + 10, 511) : pick_range(-512, -limit - 10);
+  endfunction
+
+  task automatic clamp_start(input bit write_all);
+    write_settings(clamp_settings);
+    write_peak(16, 1);
+    if (write_all) write_bank(clamp_bank);
+    peak_edge = -1;
+    peak_watch = 1'b1;
+    start_iteration(clamp_start_edge);
+  endtask
+
+  // Hold CLAMP_COUNT and the committed bank to the scoreboard after an iteration
+  task automatic clamp_finish(input string what);
+    int bank_after [TAPS];
+    finish_iteration(what);
+    peak_watch = 1'b0;
+    clamp_last = clamp_count(clamp_bank, flat_corr, clamp_settings.step, clamp_settings.leak, clamp_settings.clamp,
+                             clamp_settings.deadzone);
+    update_bank(clamp_bank, flat_corr, clamp_settings.step, clamp_settings.leak, clamp_settings.clamp,
+                clamp_settings.deadzone, bank_after);
+    expect_read(CLAMP_COUNT, 32'(clamp_last), {what, ": CLAMP_COUNT"});
+    `CHECK(last_commit_coef === bank_bus(bank_after), $sformatf("%s: dsp_coef does not carry the updated bank", what));
+    clamp_bank = bank_after;
+  endtask
+
+  task automatic clamp_case(input int count, input string what);
+    fill_bank(count);
+    clamp_start(1'b1);
+    clamp_finish(what);
+    `CHECK(clamp_last == count, $sformatf("%s: the bank gives a count of %0d, not %0d", what, clamp_last, count));
+    `NOTE($sformatf("%s: CLAMP_COUNT %0d with clamp %0d, step %0d, leak %0d", what, clamp_last,
+                   clamp_settings.clamp, clamp_settings.step, clamp_settings.leak));
+  endtask
+
+  // Sort a STATUS read by whether the update had ended on its edge
+  function automatic void place_state(input int offset, input logic [31:0] data, inout int last_update,
+                                       inout int first_commit);
+    case (data[6:4])
+      3'd2, 3'd3: begin
+        if (offset >= first_commit)
+          `FAIL($sformatf("STATUS.state %0d at %0d edges after the peak change, 4 was read at %0d", data[6:4], offset,
+                         first_commit));
+        if (offset > last_update) last_update = offset;
+      end
+      3'd4, 3'd0: begin
+        if (offset <= last_update)
+          `FAIL($sformatf("STATUS.state %0d at %0d edges after the peak change, 3 was read at %0d", data[6:4], offset,
+                         last_update));
+        if (offset < first_commit) first_commit = offset;
+      end
+      default: `FAIL($sformatf("STATUS.state %0d after the peak change", data[6:4]));
+    endcase
+  endfunction
+
+  // CLAMP_COUNT through the update, commit, readback and register accesses
+  task automatic test_clamp_count();
+    logic [31:0] data;
+    logic [1:0] resp;
+    logic [1:0] write_resp;
+    longint accept;
+    int last_update = 0;
+    int first_commit = 1000;
+    int offset;
+    int first_after = 0;
+    int at_change = 0;
+    int iterations;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    int value;
+
+    flat_window();
+
+    // Limit none, some and all of the adapted taps
+    clamp_case(0, "no tap limited");
+    clamp_case(pick_range(2, 32), "some taps limited");
+    clamp_case(34, "every adapted tap limited");
+
+    // Keep the count through writes, COEF, a commit and a readback
+    step_write(CLAMP_COUNT, 32'h0);
+    step_read(CLAMP_COUNT, 32'd34, "CLAMP_COUNT after writing 0");
+    step_write(CLAMP_COUNT, 32'hFFFF_FFFF);
+    step_read(CLAMP_COUNT, 32'd34, "CLAMP_COUNT after writing ones");
+    value = (clamp_bank[10] == 7) ? 8 : 7;
+    clamp_bank[10] = value;
+    step_write(COEF + 16'd40, 32'(value));
+    step_read(COEF + 16'd40, 32'(value), "COEF[10] written while idle");
+    step_read(CLAMP_COUNT, 32'd34, "CLAMP_COUNT after a COEF write");
+    run_steps();
+    reg_write(IRQ_ENABLE, 32'h3);
+    axi_write_read_same_edge(COMMAND, 32'h2, CLAMP_COUNT, data, resp, write_resp);
+    `CHECK(write_resp == OKAY && resp == OKAY && data == 32'd34,
+          $sformatf("CLAMP_COUNT read on the COMMAND.commit edge: response %0d, data %0d", resp, data));
+    wait_irq(300, "commit");
+    wait_idle("commit");
+    expect_read(IRQ_STATUS, 32'h2, "commit_done after the commit");
+    clear_irq();
+    reg_write(IRQ_ENABLE, 32'h1);
+    `CHECK(last_commit_coef === bank_bus(clamp_bank), "commit did not carry the working bank");
+    expect_read(CLAMP_COUNT, 32'd34, "CLAMP_COUNT after COMMAND.commit");
+    reg_write(CTRL, 32'h2);
+    for (int p = 0; p < plane_count; p += 3) begin
+      reg_read(snapshot_addr(p, pick(row_count), 1), data);
+      `CHECK(data == case_planes[p][0][63:32], $sformatf("snapshot plane %0d read 0x%08x", p, data));
+    end
+    expect_read(CLAMP_COUNT, 32'd34, "CLAMP_COUNT after a snapshot readback");
+    reg_write(CTRL, 32'h0);
+    `NOTE("CLAMP_COUNT kept through its own writes, a COEF write, COMMAND.commit and a readback");
+
+    // Count with clamp 0, where taps that leak to 0 stay inside
+    clamp_settings = '{step: 0, leak: 2, clamp: 0, deadzone: 0, target: 4095, hysteresis: 0, ctle_enable: 1};
+    for (int k = 0; k < tap_count; k++) clamp_bank[k] = pick_range(-5, 5);
+    clamp_start(1'b1);
+    clamp_finish("clamp 0");
+    `CHECK(clamp_last > 0 && clamp_last < 34, $sformatf("clamp 0: count %0d, not between 1 and 33", clamp_last));
+    `NOTE($sformatf("clamp 0: CLAMP_COUNT %0d", clamp_last));
+
+    // Refuse the count while waiting for the trigger and while correlating
+    clamp_settings = '{step: 4, leak: 1, clamp: 200, deadzone: 0, target: 4095, hysteresis: 0, ctle_enable: 1};
+    fill_bank(pick_range(1, 33));
+    reg_write(CAPTURE, 32'h0001_0000);
+    clamp_start(1'b1);
+    expect_read(STATUS, 32'h11, "STATUS waiting for the trigger");
+    expect_read_error(CLAMP_COUNT, "CLAMP_COUNT while waiting for the trigger");
+    reg_write(TRIGGER, 32'h1);
+    value = 0;
+    do begin
+      reg_read(STATUS, data);
+      value++;
+    end while (data[6:4] != 3'd2 && value < 100);
+    expect_read_error(CLAMP_COUNT, "CLAMP_COUNT while correlating");
+    clamp_finish("triggered iteration");
+    reg_write(CAPTURE, 32'h0);
+    `NOTE("CLAMP_COUNT refused while waiting for the trigger and while correlating");
+
+    // Find the clk_core edge, counted from the peak change, on which STATUS.state turns from 3 to 4.
+    // The update follows the last row by a fixed number of clk_core cycles, so that edge does too.
+    // A random holdoff and start delay move the peak change between the two clk_core phases.
+    for (int trial = 0; trial < 16 && first_commit - last_update > 1; trial++) begin
+      reg_write(CAPTURE, 32'(pick(8)));
+      wait_core_edges(pick(8));
+      clamp_start(1'b0);
+      wait_peak_change("update end search");
+      if (first_commit > 999) begin
+        for (offset = 8; offset <= 96 && first_commit > 999; offset += 8) begin
+          read_at_edge(STATUS, peak_edge + offset, accept, data, resp);
+          place_state(int'(accept - peak_edge), data, last_update, first_commit);
+        end
+      end else begin
+        read_at_edge(STATUS, peak_edge + (last_update + first_commit + 1) / 2, accept, data, resp);
+        place_state(int'(accept - peak_edge), data, last_update, first_commit);
+      end
+      clamp_finish("update end search");
+    end
+    `CHECK(first_commit == last_update + 1,
+          $sformatf("state change not pinned: state 3 read %0d, 4 read %0d edges after the peak change", last_update,
+                    first_commit));
+    `NOTE($sformatf("STATUS.state turns from 3 to 4 on clk_core edge %0d after afe_ctle_peak changes", last_update));
+
+    // Read the count on the first clk_cfg edge after that edge and on the last one up to it
+    for (int trial = 0; trial < 12 && (first_after == 0 || at_change == 0); trial++) begin
+      reg_write(CAPTURE, 32'(pick(8)));
+      wait_core_edges(pick(8));
+      clamp_start(1'b0);
+      wait_peak_change("count read on its edge");
+      if (at_change == 0 && ((peak_edge + last_update - cfg_core_edge) & 1) == 0) offset = last_update;
+      else offset = last_update + 1;
+      read_at_edge(CLAMP_COUNT, peak_edge + offset, accept, data, resp);
+      offset = int'(accept - peak_edge);
+      `CHECK(resp == SLVERR && data == 32'h0,
+            $sformatf("CLAMP_COUNT read %0d edges after the peak change: response %0d, data %0d", offset, resp, data));
+      if (offset == last_update + 1 || offset == last_update + 2) first_after++;
+      if (offset == last_update) at_change++;
+      `NOTE($sformatf("CLAMP_COUNT read on clk_core edge %0d after the peak change refused, state change on %0d",
+                     offset, last_update));
+      read_at_edge(CLAMP_COUNT, accept + 8, accept, data, resp);
+      `CHECK(resp == SLVERR && data == 32'h0, "CLAMP_COUNT read while committing not refused");
+      clamp_finish("count read on its edge");
+    end
+    `CHECK(first_after > 0, "no CLAMP_COUNT read on the first clk_cfg edge after the state change");
+    `CHECK(at_change > 0, "no CLAMP_COUNT read on the clk_cfg edge of the state change");
+    reg_write(CAPTURE, 32'h0);
+
+    // Loop with CTRL.enable and stop with CTRL.hold
+    reg_read(ITERATIONS, count_before);
+    write_peak(16, 1);
+    reg_write(CTRL, 32'h1);
+    wait_status(STATUS_BUSY, STATUS_BUSY, 20, "loop");
+    expect_read_error(CLAMP_COUNT, "CLAMP_COUNT with CTRL.enable set");
+    wait_core_edges(pick_range(600, 1500));
+    reg_write(CTRL, 32'h3);
+    wait_idle("loop stopped by hold");
+    reg_read(ITERATIONS, count_after);
+    iterations = int'(count_after - count_before);
+    `CHECK(iterations >= 2, $sformatf("%0d iterations in the loop", iterations));
+    for (int i = 0; i < iterations; i++) begin
+      int bank_after [TAPS];
+      clamp_last = clamp_count(clamp_bank, flat_corr, clamp_settings.step, clamp_settings.leak, clamp_settings.clamp,
+                               clamp_settings.deadzone);
+      update_bank(clamp_bank, flat_corr, clamp_settings.step, clamp_settings.leak, clamp_settings.clamp,
+                  clamp_settings.deadzone, bank_after);
+      clamp_bank = bank_after;
+    end
+    expect_read(CLAMP_COUNT, 32'(clamp_last), "CLAMP_COUNT after the loop");
+    `CHECK(last_commit_coef === bank_bus(clamp_bank), "dsp_coef after the loop does not carry the updated bank");
+    reg_write(CTRL, 32'h0);
+    clear_irq();
+    `NOTE($sformatf("CLAMP_COUNT %0d after a loop of %0d iterations stopped by hold", clamp_last, iterations));
+  endtask
+
+  // CLAMP_COUNT across core resets
+  task automatic test_clamp_count_core_reset();
+    logic [31:0] data;
+    logic [1:0] resp;
+    int ready_edge;
+    int count_before;
+    logic [359:0] coef_before;
+    longint accept;
+
+    // Reset while idle, with a read held through it
+    flat_window();
+    clamp_case(pick_range(1, 33), "count before a core reset");
+    core_reset_read(CLAMP_COUNT, data, resp, ready_edge);
+    `CHECK(resp == OKAY && data == 32'h0, $sformatf("CLAMP_COUNT first read after core reset: response %0d, data %0d",
+                                                  resp, data));
+    `NOTE($sformatf("CLAMP_COUNT read 0 on clk_core edge %0d after core_rst_n rose", ready_edge));
+
+    // Reset in the middle of an update
+    flat_window();
+    clamp_case(pick_range(1, 33), "count before a reset during the update");
+    clamp_start(1'b0);
+    wait_peak_change("core reset during the update");
+    read_at_edge(STATUS, peak_edge + 8, accept, data, resp);
+    `CHECK(data[6:4] == 3'd3, $sformatf("STATUS 0x%02x 8 clk_core edges after the peak change, not updating", data));
+    count_before = commit_total;
+    coef_before = dsp_coef;
+    core_reset_read(CLAMP_COUNT, data, resp, ready_edge);
+    peak_watch = 1'b0;
+    `CHECK(resp == OKAY && data == 32'h0,
+          $sformatf("CLAMP_COUNT after core reset during the update: response %0d, data %0d", resp, data));
+    expect_read(STATUS, 32'h0, "STATUS after core reset during the update");
+    expect_read(ITERATIONS, 32'h0, "ITERATIONS after core reset during the update");
+    expect_read(COEF + 16'd140, 32'h0, "COEF[35] after core reset during the update");
+    wait_rx_edges(30);
+    `CHECK(commit_total == count_before && dsp_coef === coef_before, "iteration cut by core reset still committed");
+    `NOTE("core reset during the update: iteration abandoned, CLAMP_COUNT 0");
+
+    // Reset while the iteration waits for its capture
+    flat_window();
+    clamp_case(pick_range(1, 33), "count before a reset during the capture");
+    reg_write(CAPTURE, 32'h0001_0000);
+    clamp_start(1'b1);
+    peak_watch = 1'b0;
+    expect_read_error(CLAMP_COUNT, "CLAMP_COUNT while waiting for the trigger");
+    core_reset_read(CLAMP_COUNT, data, resp, ready_edge);
+    `CHECK(resp == OKAY && data == 32'h0,
+          $sformatf("CLAMP_COUNT after core reset during the capture: response %0d, data %0d", resp, data));
+    `NOTE("core reset during the capture: CLAMP_COUNT 0");
+
+    // Count again after the resets
+    flat_window();
+    clamp_case(pick_range(1, 33), "iteration after the core resets");
+  endtask
+
+  // CLAMP_COUNT across rx resets
+  task automatic test_clamp_count_rx_reset();
+    logic [31:0] data;
+    logic [1:0] resp;
+    longint accept;
+    int last_update = 0;
+    int first_commit = 1000;
+    int count_before;
+
+    // Reset while idle: the count stays
+    flat_window();
+    clamp_case(pick_range(1, 33), "count before an rx reset");
+    rx_rst_n = 1'b0;
+    wait_status(STATUS_RX_IN_RESET, STATUS_RX_IN_RESET, 10, "rx_in_reset");
+    expect_read(CLAMP_COUNT, 32'(clamp_last), "CLAMP_COUNT while the rx side is in reset");
+    wait_rx_edges(12);
+    rx_release_read(CLAMP_COUNT, data, resp);
+    `CHECK(resp == OKAY && data == 32'(clamp_last),
+          $sformatf("CLAMP_COUNT on the first edge after rx_rst_n rose: response %0d, data %0d", resp, data));
+    while (rx_high_edges < 4) @(posedge rx_sample);
+    expect_read(CLAMP_COUNT, 32'(clamp_last), "CLAMP_COUNT once the rx logic left reset");
+    wait_status(STATUS_RX_IN_RESET, 32'h0, 20, "rx leaves reset");
+    `NOTE($sformatf("rx reset while idle kept CLAMP_COUNT at %0d", clamp_last));
+
+    // Reset during the capture: the iteration continues and writes its own count
+    count_before = clamp_last;
+    fill_bank((count_before == 34) ? 20 : count_before + 1);
+    reg_write(CAPTURE, 32'd3);
+    clamp_start(1'b1);
+    peak_watch = 1'b0;
+    wait_rx_edges(pick_range(40, 90));
+    rx_rst_n = 1'b0;
+    wait_status(STATUS_RX_IN_RESET, STATUS_RX_IN_RESET, 10, "rx_in_reset during the capture");
+    expect_read_error(CLAMP_COUNT, "CLAMP_COUNT while the iteration waits in rx reset");
+    wait_rx_edges(16);
+    rx_release_read(CLAMP_COUNT, data, resp);
+    `CHECK(resp == SLVERR && data == 32'h0, "CLAMP_COUNT read after rx reset while the iteration waits not refused");
+    clamp_finish("iteration continued after rx reset");
+    `CHECK(clamp_last != count_before, "continued iteration gives the same count as before, so it shows nothing");
+    reg_write(CAPTURE, 32'h0);
+    `NOTE($sformatf("rx reset during the capture: CLAMP_COUNT %0d before, %0d from the continued iteration",
+                   count_before, clamp_last));
+
+    // Reset after the update, while the iteration commits
+    clamp_start(1'b0);
+    wait_peak_change("commit search");
+    for (int offset = 8; offset <= 96 && first_commit > 999; offset += 8) begin
+      read_at_edge(STATUS, peak_edge + offset, accept, data, resp);
+      place_state(int'(accept - peak_edge), data, last_update, first_commit);
+    end
+    clamp_finish("commit search");
+    count_before = clamp_last;
+    fill_bank((count_before == 34) ? 21 : count_before + 1);
+    clamp_start(1'b1);
+    wait_peak_change("rx reset during the commit");
+    while (core_edges < peak_edge + first_commit - 1) @(posedge core_sample);
+    rx_rst_n = 1'b0;
+    axi_read(STATUS, data, resp);
+    `CHECK(data[6:4] == 3'd4, $sformatf("STATUS 0x%02x after rx_rst_n fell, the iteration is not committing", data));
+    `NOTE($sformatf("rx_rst_n fell %0d clk_core edges after the peak change, STATUS 0x%02x", first_commit - 1, data));
+    wait_rx_edges(12);
+    count_before = clamp_count(clamp_bank, flat_corr, clamp_settings.step, clamp_settings.leak, clamp_settings.clamp,
+                               clamp_settings.deadzone);
+    rx_release_read(CLAMP_COUNT, data, resp);
+    `CHECK((resp == SLVERR && data == 32'h0) || (resp == OKAY && data == 32'(count_before)),
+          $sformatf("CLAMP_COUNT on the first edge after rx_rst_n rose: response %0d, data %0d", resp, data));
+    clamp_finish("iteration whose commit met an rx reset");
+    `NOTE($sformatf("rx reset during the commit: CLAMP_COUNT %0d from the update before it", clamp_last));
+  endtask
+
   // Run selection
 
   string test_names [] = '{"workload", "regs", "readback", "latency", "lms", "ctle", "settings",
                            "rx_reset_capture", "rx_reset_commit", "core_reset_axi", "core_reset_done",
                            "core_reset_commit", "core_reset_commit_drop", "irq_same_edge", "test_mode",
-                           "iterations_wrap"};
+                           "iterations_wrap", "clamp_count", "clamp_count_core_reset", "clamp_count_rx_reset"};
   int active_test = -1;
   bit test_finished = 1'b0;
 
@@ -2832,6 +3344,24 @@
     test_finished = 1'b1;
   end
 
+  initial begin
+    wait (active_test == 17);
+    test_clamp_count();
+    test_finished = 1'b1;
+  end
+
+  initial begin
+    wait (active_test == 18);
+    test_clamp_count_core_reset();
+    test_finished = 1'b1;
+  end
+
+  initial begin
+    wait (active_test == 19);
+    test_clamp_count_rx_reset();
+    test_finished = 1'b1;
+  end
+
   initial begin
     real rx_offset;
     real core_offset;
diff -ru a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -6,9 +6,9 @@
 +test=readback +seed=3
 +test=latency +seed=4
 +test=lms,ctle +seed=5
-+test=settings +seed=7
-+test=rx_reset_capture,rx_reset_commit +seed=8
-+test=core_reset_axi,core_reset_commit +seed=10
++test=settings,clamp_count +seed=7
++test=rx_reset_capture,rx_reset_commit,clamp_count_rx_reset +seed=8
++test=core_reset_axi,core_reset_commit,clamp_count_core_reset +seed=10
 +test=core_reset_done +seed=11
 +test=core_reset_commit_drop +seed=13
 +test=irq_same_edge +seed=14
