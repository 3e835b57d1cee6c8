diff -ru a/tb/coua_eqa_ref_pkg.sv b/tb/coua_eqa_ref_pkg.sv
--- a/tb/coua_eqa_ref_pkg.sv
+++ b/tb/coua_eqa_ref_pkg.sv
@@ -91,6 +91,27 @@
     return count;
   endfunction
 
+  // Interrupt bits: [0] iteration_done, [1] commit_done, [2] clamp_hit
+  localparam logic [2:0] IRQ_FIELDS = 3'b111;
+  localparam logic [2:0] IRQ_ITERATION_DONE = 3'b001;
+  localparam logic [2:0] IRQ_COMMIT_DONE = 3'b010;
+  localparam logic [2:0] IRQ_CLAMP_HIT = 3'b100;
+
+  // Bits set on the clk_cfg edge that ends an iteration with this clamp count
+  function automatic logic [2:0] iteration_irq(input int clamped);
+    return (clamped != 0) ? IRQ_ITERATION_DONE | IRQ_CLAMP_HIT : IRQ_ITERATION_DONE;
+  endfunction
+
+  // Step IRQ_STATUS over one clk_cfg edge, on which a set wins over a write-one-to-clear
+  function automatic logic [2:0] irq_status_edge(input logic [2:0] status, input logic [2:0] set,
+                                                 input logic [2:0] clear);
+    return (status & ~clear) | set;
+  endfunction
+
+  function automatic logic irq_line(input logic [2:0] status, input logic [2:0] enable);
+    return |(status & enable);
+  endfunction
+
   // Accumulate CTLE energies and level statistics
   function automatic void ctle_statistics(output longint high,
                                           output longint low, output longint level_sum[4],
diff -ru a/tb/coua_eqa_tb.sv b/tb/coua_eqa_tb.sv
--- a/tb/coua_eqa_tb.sv
+++ b/tb/coua_eqa_tb.sv
@@ -665,6 +665,40 @@
   endtask
 
 
+  // Interrupt scoreboard. Bits that an iteration of unknown clamp count may have set are masked out of the
+  // comparison until software clears them.
+  logic [2:0] irq_status_model = '0;
+  logic [2:0] irq_status_known = IRQ_FIELDS;
+  logic [2:0] irq_enable_model = '0;
+  int iteration_clamp = -1;
+
+  function automatic void irq_model_set(input logic [2:0] set, input logic [2:0] unknown);
+    irq_status_model = irq_status_edge(irq_status_model, set, 3'b000);
+    irq_status_known = (irq_status_known | set) & ~(unknown & ~irq_status_model);
+  endfunction
+
+  function automatic void irq_model_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb);
+    if (!strb[0]) return;
+    if (addr == IRQ_STATUS) begin
+      irq_status_model = irq_status_edge(irq_status_model, 3'b000, data[2:0]);
+      irq_status_known |= data[2:0];
+    end
+    if (addr == IRQ_ENABLE) irq_enable_model = data[2:0] & IRQ_FIELDS;
+  endfunction
+
+  function automatic void irq_model_iteration(input int clamped);
+    if (clamped < 0) irq_model_set(IRQ_ITERATION_DONE, IRQ_CLAMP_HIT);
+    else irq_model_set(iteration_irq(clamped), 3'b000);
+  endfunction
+
+  always @(negedge core_rst_n) begin
+    if (test_mode !== 1'b1) begin
+      irq_status_model = '0;
+      irq_status_known = IRQ_FIELDS;
+      irq_enable_model = '0;
+    end
+  end
+
   // Serve transfers from one process, so that each call site stays small
   typedef enum int {AXI_WRITE, AXI_READ, AXI_WRITE_READ} axi_kind_t;
 
@@ -690,6 +724,8 @@
         default: master_write_read(request_write_addr, request_write_data, request_read_addr, result_data,
                                    result_read_resp, result_write_resp);
       endcase
+      if (request_kind != AXI_READ && result_write_resp == OKAY)
+        irq_model_write(request_write_addr, request_write_data, (request_kind == AXI_WRITE) ? request_strb : 4'hF);
       request_pending = 1'b0;
     end
   end
@@ -961,6 +997,8 @@
 
   task automatic finish_iteration(input string what);
     wait_irq(3000, what);
+    irq_model_iteration(iteration_clamp);
+    iteration_clamp = -1;
     clear_irq();
     wait_idle(what);
   endtask
@@ -1304,7 +1342,7 @@
     step_write(CTLE_TARGET, 32'hFFFF_FFFF);
     step_read(CTLE_TARGET, 32'h0FFF_0FFF, "CTLE_TARGET mask");
     step_write(IRQ_ENABLE, 32'hFFFF_FFFF);
-    step_read(IRQ_ENABLE, 32'h3, "IRQ_ENABLE mask");
+    step_read(IRQ_ENABLE, 32'(IRQ_FIELDS), "IRQ_ENABLE mask");
     step_write(IRQ_ENABLE, 32'h0);
     step_write(IRQ_STATUS, 32'hFFFF_FFFF);
     step_read(IRQ_STATUS, 32'h0, "IRQ_STATUS write 1 to clear bits");
@@ -2907,6 +2945,8 @@
   // Hold CLAMP_COUNT and the committed bank to the scoreboard after an iteration
   task automatic clamp_finish(input string what);
     int bank_after [TAPS];
+    iteration_clamp = clamp_count(clamp_bank, flat_corr, clamp_settings.step, clamp_settings.leak,
+                                  clamp_settings.clamp, clamp_settings.deadzone);
     finish_iteration(what);
     peak_watch = 1'b0;
     clamp_last = clamp_count(clamp_bank, flat_corr, clamp_settings.step, clamp_settings.leak, clamp_settings.clamp,
@@ -2986,8 +3026,9 @@
     `CHECK(write_resp == OKAY && resp == OKAY && data == 32'd34,
           $sformatf("CLAMP_COUNT read on the COMMAND.commit edge: response %0d, data %0d", resp, data));
     wait_irq(300, "commit");
+    irq_model_set(IRQ_COMMIT_DONE, 3'b000);
     wait_idle("commit");
-    expect_read(IRQ_STATUS, 32'h2, "commit_done after the commit");
+    expect_read(IRQ_STATUS, 32'(irq_status_model), "commit_done after the commit, beside the last clamp_hit");
     clear_irq();
     reg_write(IRQ_ENABLE, 32'h1);
     `CHECK(last_commit_coef === bank_bus(clamp_bank), "commit did not carry the working bank");
@@ -3226,12 +3267,596 @@
     `NOTE($sformatf("rx reset during the commit: CLAMP_COUNT %0d from the update before it", clamp_last));
   endtask
 
+  // Compare IRQ_STATUS, IRQ_ENABLE and cfg_irq with the interrupt scoreboard
+  task automatic expect_irq(input string what);
+    logic [31:0] status;
+    logic [31:0] enable;
+    logic expected_line;
+    reg_read(IRQ_STATUS, status);
+    reg_read(IRQ_ENABLE, enable);
+    `CHECK(status[31:3] == '0 && ((status[2:0] ^ irq_status_model) & irq_status_known) == '0,
+          $sformatf("%s: IRQ_STATUS 0x%08x, expected 0x%0x in bits %03b", what, status, irq_status_model,
+                    irq_status_known));
+    `CHECK(enable == 32'(irq_enable_model), $sformatf("%s: IRQ_ENABLE 0x%08x, expected 0x%0x", what, enable,
+                                                   irq_enable_model));
+    expected_line = irq_line(irq_status_model, irq_enable_model);
+    if (expected_line || (irq_enable_model & ~irq_status_known) == '0)
+      `CHECK(cfg_irq === expected_line, $sformatf("%s: cfg_irq %b with IRQ_STATUS 0x%0x and IRQ_ENABLE 0x%0x", what,
+                                                 cfg_irq, status[2:0], enable[2:0]));
+  endtask
+
+  // cfg_irq after each clk_core edge, so that it can be checked on the edge that accepted a write
+  logic irq_after_edge [64];
+
+  always @(posedge core_sample) irq_after_edge[core_edges % 64] = cfg_irq;
+
+  // Require cfg_irq to follow the scoreboard on the accepting edge of the last write, not an edge later
+  task automatic expect_irq_on_accept(input string what);
+    logic expected_line;
+    expected_line = irq_line(irq_status_model, irq_enable_model);
+    if (expected_line || (irq_enable_model & ~irq_status_known) == '0)
+      `CHECK(irq_after_edge[last_accept_core_edge % 64] === expected_line,
+            $sformatf("%s: cfg_irq %b on the accepting edge, expected %b", what,
+                      irq_after_edge[last_accept_core_edge % 64], expected_line));
+  endtask
+
+  // Start an iteration on the flat window with count taps past the clamp
+  task automatic irq_iteration_start(input int count);
+    fill_bank(count);
+    clamp_start(1'b1);
+    peak_watch = 1'b0;
+  endtask
+
+  // Wait for the iteration to end and hold its count, its commit and its interrupt bits to the scoreboard
+  task automatic irq_iteration_end(input string what);
+    int bank_after [TAPS];
+    wait_idle(what);
+    clamp_last = clamp_count(clamp_bank, flat_corr, clamp_settings.step, clamp_settings.leak, clamp_settings.clamp,
+                             clamp_settings.deadzone);
+    irq_model_iteration(clamp_last);
+    update_bank(clamp_bank, flat_corr, clamp_settings.step, clamp_settings.leak, clamp_settings.clamp,
+                clamp_settings.deadzone, bank_after);
+    `CHECK(last_commit_coef === bank_bus(bank_after), $sformatf("%s: dsp_coef does not carry the updated bank", what));
+    clamp_bank = bank_after;
+    expect_read(CLAMP_COUNT, 32'(clamp_last), {what, ": CLAMP_COUNT"});
+  endtask
+
+  task automatic irq_iteration(input int count, input string what);
+    irq_iteration_start(count);
+    irq_iteration_end(what);
+    `CHECK(clamp_last == count, $sformatf("%s: the bank gives a count of %0d, not %0d", what, clamp_last, count));
+  endtask
+
+  task automatic irq_commit(input string what);
+    reg_write(COMMAND, 32'h2);
+    wait_idle(what);
+    irq_model_set(IRQ_COMMIT_DONE, 3'b000);
+  endtask
+
+  task automatic irq_clear(input logic [2:0] bits);
+    reg_write(IRQ_STATUS, 32'(bits));
+    expect_irq_on_accept($sformatf("IRQ_STATUS written 0x%0x", bits));
+  endtask
+
+  // clamp_hit set by an iteration whose count is not 0, once, and by nothing else
+  task automatic test_clamp_irq();
+    int counts [] = '{0, 1, 0, 2, 4, 0, 8, 16, 32, 0, 34, 0, 1};
+    logic [31:0] data;
+    int rises = 0;
+
+    flat_window();
+    reg_write(IRQ_ENABLE, 32'(IRQ_CLAMP_HIT));
+    expect_irq("clamp_hit enabled alone");
+
+    // Walk a one through every bit of the count, with counts of 0 between
+    counts[counts.size() - 1] = pick_range(3, 33);
+    foreach (counts[i]) begin
+      irq_rise_edge = -1;
+      irq_watch = 1'b1;
+      irq_iteration(counts[i], $sformatf("iteration %0d", i));
+      wait_core_edges(4);
+      irq_watch = 1'b0;
+      expect_irq($sformatf("after an iteration with CLAMP_COUNT %0d", counts[i]));
+      `CHECK((irq_rise_edge >= 0) == (counts[i] != 0),
+            $sformatf("CLAMP_COUNT %0d: cfg_irq %s with clamp_hit enabled alone", counts[i],
+                      (irq_rise_edge >= 0) ? "rose" : "stayed low"));
+      if (irq_rise_edge >= 0) rises++;
+
+      // Clear clamp_hit alone and require it to stay clear while CLAMP_COUNT holds the count
+      if (counts[i] != 0) begin
+        irq_clear(IRQ_CLAMP_HIT);
+        expect_irq($sformatf("CLAMP_COUNT %0d, clamp_hit cleared alone", counts[i]));
+        wait_core_edges(pick_range(40, 200));
+        expect_read(CLAMP_COUNT, 32'(counts[i]), "CLAMP_COUNT after clamp_hit was cleared");
+        expect_irq($sformatf("CLAMP_COUNT %0d, clamp_hit not set again while idle", counts[i]));
+      end
+      irq_clear(IRQ_FIELDS);
+      `NOTE($sformatf("CLAMP_COUNT %0d: clamp_hit %0d", counts[i], counts[i] != 0));
+    end
+    `NOTE($sformatf("cfg_irq rose for %0d of %0d iterations, each with a count other than 0", rises, counts.size()));
+
+    // Leave clamp_hit alone through a commit, COEF writes and a readback, with CLAMP_COUNT not 0
+    irq_iteration(pick_range(1, 34), "count before the other events");
+    irq_clear(IRQ_CLAMP_HIT);
+    irq_commit("COMMAND.commit after a clamped iteration");
+    expect_irq("COMMAND.commit sets commit_done alone");
+    reg_write(COEF + 16'd20, 32'(clamp_bank[5]));
+    reg_write(CTRL, 32'h2);
+    reg_read(snapshot_addr(9, pick(row_count), 0), data);
+    reg_write(CTRL, 32'h0);
+    wait_core_edges(40);
+    expect_irq("after a COEF write and a readback");
+    irq_clear(IRQ_FIELDS);
+
+    // Iterations that leave iteration_done standing still set clamp_hit by their own count
+    irq_iteration(0, "count 0 with iteration_done left set");
+    irq_iteration(pick_range(1, 34), "clamped with iteration_done left set");
+    expect_irq("clamp_hit beside an older iteration_done");
+    irq_clear(IRQ_CLAMP_HIT);
+    irq_iteration(0, "count 0 after a clamped iteration");
+    expect_irq("no clamp_hit from an iteration with count 0 after a clamped one");
+    irq_clear(IRQ_FIELDS);
+    reg_write(IRQ_ENABLE, 32'h0);
+    `NOTE("clamp_hit set once for each iteration with a count other than 0, by nothing else");
+  endtask
+
+  // Each enable against each source alone and against all three
+  task automatic sweep_enables(input string what);
+    int values [8] = '{0, 1, 2, 3, 4, 5, 6, 7};
+    int j;
+    int value;
+    for (int i = 7; i > 0; i--) begin
+      j = pick(i + 1);
+      value = values[i];
+      values[i] = values[j];
+      values[j] = value;
+    end
+    foreach (values[i]) begin
+      reg_write(IRQ_ENABLE, 32'(values[i]));
+      expect_irq_on_accept($sformatf("%s, IRQ_ENABLE written 0x%0x", what, values[i]));
+      expect_irq($sformatf("%s, IRQ_ENABLE 0x%0x", what, values[i]));
+    end
+  endtask
+
+  task automatic test_clamp_irq_sources();
+    int order [3] = '{0, 1, 2};
+    int j;
+    int value;
+
+    flat_window();
+    reg_write(IRQ_ENABLE, 32'h0);
+
+    // iteration_done alone
+    irq_iteration(0, "iteration_done alone");
+    expect_irq("iteration_done alone");
+    sweep_enables("iteration_done alone");
+    reg_write(IRQ_ENABLE, 32'h0);
+    irq_clear(IRQ_FIELDS);
+
+    // commit_done alone
+    irq_commit("commit_done alone");
+    expect_irq("commit_done alone");
+    sweep_enables("commit_done alone");
+    reg_write(IRQ_ENABLE, 32'h0);
+    irq_clear(IRQ_FIELDS);
+
+    // clamp_hit alone
+    irq_iteration(pick_range(1, 34), "clamp_hit alone");
+    irq_clear(IRQ_ITERATION_DONE);
+    expect_irq("clamp_hit alone");
+    sweep_enables("clamp_hit alone");
+    reg_write(IRQ_ENABLE, 32'h0);
+    irq_clear(IRQ_FIELDS);
+    `NOTE("cfg_irq follows each source alone under all eight enables");
+
+    // All three together
+    irq_iteration(pick_range(1, 34), "all three sources");
+    irq_commit("all three sources");
+    expect_irq("all three sources");
+    sweep_enables("all three sources");
+
+    // Clear the sources one at a time in a random order with every enable set
+    reg_write(IRQ_ENABLE, 32'(IRQ_FIELDS));
+    for (int i = 2; i > 0; i--) begin
+      j = pick(i + 1);
+      value = order[i];
+      order[i] = order[j];
+      order[j] = value;
+    end
+    foreach (order[i]) begin
+      irq_clear(3'b001 << order[i]);
+      expect_irq($sformatf("IRQ_STATUS bit %0d cleared with every enable set", order[i]));
+    end
+    `CHECK(cfg_irq === 1'b0, "cfg_irq high with IRQ_STATUS clear");
+
+    // Enable clamp_hit ahead of a clamped iteration, which then raises cfg_irq, and then only the other two
+    reg_write(IRQ_ENABLE, 32'(IRQ_CLAMP_HIT));
+    irq_iteration_start(pick_range(1, 34));
+    wait_irq(3000, "clamped iteration with clamp_hit enabled");
+    irq_iteration_end("clamped iteration with clamp_hit enabled");
+    expect_irq("cfg_irq raised by clamp_hit");
+    irq_clear(IRQ_FIELDS);
+    reg_write(IRQ_ENABLE, 32'(IRQ_COMMIT_DONE | IRQ_ITERATION_DONE));
+    irq_iteration_start(pick_range(1, 34));
+    wait_irq(3000, "clamped iteration with clamp_hit disabled");
+    irq_iteration_end("clamped iteration with clamp_hit disabled");
+    irq_clear(IRQ_ITERATION_DONE);
+    expect_irq("clamp_hit disabled and set");
+    irq_clear(IRQ_FIELDS);
+    reg_write(IRQ_ENABLE, 32'h0);
+    `NOTE("cfg_irq follows all three sources together and each enable alone");
+  endtask
+
+  // Record the clk_cfg edge at which afe_ctle_peak changes, the anchor for aiming a clear at the set edge
+  longint peak_cfg_edge = -1;
+  logic [4:0] peak_previous = '0;
+
+  always @(posedge core_sample) begin
+    if (peak_watch && peak_cfg_edge < 0 && afe_ctle_peak !== peak_previous) peak_cfg_edge = cfg_edges;
+    peak_previous = afe_ctle_peak;
+  end
+
+  // clamp_hit and iteration_done set on one clk_cfg edge, and a clear on that edge loses to the set
+  task automatic test_clamp_irq_same_edge();
+    int nudges [] = '{0, 0, -1, 0, 1, 0, -2, 0, 0, 2, 0, -1, 0, 1, 0, -1};
+    int latency = 24;
+    int target;
+    int trial;
+    string watched;
+    int earlier [2] = '{0, 0};
+    int same [2] = '{0, 0};
+    int later [2] = '{0, 0};
+    int kind;
+    logic [2:0] clear_bits;
+    logic [2:0] expected;
+    longint clear_edge;
+    logic [31:0] data;
+    logic [1:0] resp;
+
+    flat_window();
+    irq_clear(IRQ_FIELDS);
+
+    // Watch clamp_hit through cfg_irq on even trials and iteration_done on odd ones
+    for (trial = 0; trial < 24; trial++) begin
+      if (trial >= 16 && same[0] > 0 && same[1] > 0 && earlier[0] + earlier[1] > 0 && later[0] + later[1] > 0)
+        break;
+      kind = trial % 2;
+      if (kind == 0) watched = "clamp_hit";
+      else watched = "iteration_done";
+      clear_bits = (kind == 0) ? IRQ_CLAMP_HIT : IRQ_CLAMP_HIT | IRQ_ITERATION_DONE;
+      reg_write(IRQ_ENABLE, (kind == 0) ? 32'(IRQ_CLAMP_HIT) : 32'(IRQ_ITERATION_DONE));
+      fill_bank(pick_range(1, 34));
+      `CHECK(cfg_irq === 1'b0, "cfg_irq high before the iteration");
+      peak_cfg_edge = -1;
+      clamp_start(1'b1);
+      irq_rise_edge = -1;
+      irq_watch = 1'b1;
+      wait_peak_change("clear aimed at the set edge");
+      peak_watch = 1'b0;
+
+      // Aim the write-one-to-clear at the edge on which the last trial's bits were set
+      target = latency + nudges[trial % $size(nudges)];
+      write_on_edge(IRQ_STATUS, 32'(clear_bits), peak_cfg_edge + target, clear_edge, resp);
+      `CHECK(resp == OKAY, "IRQ_STATUS write refused");
+      irq_model_write(IRQ_STATUS, 32'(clear_bits), 4'hF);
+      irq_iteration_end("clear aimed at the set edge");
+      wait_core_edges(8);
+      irq_watch = 1'b0;
+      reg_read(IRQ_STATUS, data);
+
+      if (irq_rise_edge < 0) begin
+        `FAIL($sformatf("trial %0d: cfg_irq never rose, IRQ_STATUS 0x%0x, cleared %0d edges after the peak change",
+                       trial, data, clear_edge - peak_cfg_edge));
+        irq_clear(IRQ_FIELDS);
+        continue;
+      end
+      latency = int'(irq_rise_edge - peak_cfg_edge);
+      if (clear_edge <= irq_rise_edge) begin
+        expected = IRQ_CLAMP_HIT | IRQ_ITERATION_DONE;
+        if (clear_edge < irq_rise_edge) earlier[kind]++;
+        else same[kind]++;
+      end else begin
+        expected = (IRQ_CLAMP_HIT | IRQ_ITERATION_DONE) & ~clear_bits;
+        later[kind]++;
+      end
+      `CHECK(data == 32'(expected),
+            $sformatf("trial %0d: IRQ_STATUS 0x%0x after clearing 0x%0x on clk_cfg edge %0d, set on %0d, not 0x%0x",
+                      trial, data, clear_bits, clear_edge - peak_cfg_edge, latency, expected));
+      `CHECK(cfg_irq === (clear_edge <= irq_rise_edge),
+            $sformatf("trial %0d: cfg_irq %b after a clear on clk_cfg edge %0d, set on %0d", trial, cfg_irq,
+                      clear_edge - peak_cfg_edge, latency));
+      `NOTE($sformatf("trial %0d: %s set on clk_cfg edge %0d after the peak change, 0x%0x cleared on %0d, reads 0x%0x",
+                     trial, watched, latency, clear_bits, clear_edge - peak_cfg_edge, data));
+      irq_status_model = data[2:0];
+      irq_clear(IRQ_FIELDS);
+    end
+
+    `NOTE($sformatf("clamp_hit watched: clears before the set %0d, on the same edge %0d, after it %0d", earlier[0],
+                   same[0], later[0]));
+    `NOTE($sformatf("iteration_done watched: clears before the set %0d, on the same edge %0d, after it %0d",
+                   earlier[1], same[1], later[1]));
+    `CHECK(same[0] > 0, "no trial cleared clamp_hit on the edge that set it");
+    `CHECK(same[1] > 0, "no trial cleared both bits on the edge that set iteration_done");
+    `CHECK(earlier[0] + earlier[1] > 0 && later[0] + later[1] > 0, "the clears did not straddle the set edge");
+    reg_write(IRQ_ENABLE, 32'h0);
+  endtask
+
+  // Count clk_core edges from a commit strobe to the cfg_irq rise
+  longint strobe_core_edge = -1;
+  longint irq_core_edge = -1;
+  logic irq_sampled = 1'b0;
+
+  always @(posedge rx_sample) begin
+    if (dsp_coef_commit === 1'b1) strobe_core_edge = core_edges;
+  end
+
+  always @(posedge core_sample) begin
+    if (cfg_irq === 1'b1 && irq_sampled !== 1'b1) irq_core_edge = core_edges;
+    irq_sampled = cfg_irq;
+  end
+
+  // Interrupt registers across core resets, also one asserted while the iteration's set is on its way
+  task automatic test_clamp_irq_core_reset();
+    logic [31:0] data;
+    logic [1:0] resp;
+    int ready_edge;
+    int distance;
+    int distance_min = 1000;
+    int distance_max = -1;
+    int offset;
+    int in_pulse = 0;
+    bit set_before;
+    longint strobe_before;
+
+    // Reset with every bit set and enabled, and a read of IRQ_STATUS held through it
+    flat_window();
+    reg_write(IRQ_ENABLE, 32'(IRQ_FIELDS));
+    irq_iteration(pick_range(1, 34), "bits set before a core reset");
+    irq_commit("bits set before a core reset");
+    expect_irq("every bit set and enabled");
+    core_reset_read(IRQ_STATUS, data, resp, ready_edge);
+    `CHECK(resp == OKAY && data == 32'h0,
+          $sformatf("IRQ_STATUS first read after core reset: response %0d, data 0x%08x", resp, data));
+    `CHECK(cfg_irq === 1'b0, "cfg_irq high after core reset");
+    expect_irq("after core reset");
+    expect_read(CLAMP_COUNT, 32'h0, "CLAMP_COUNT after core reset");
+    `NOTE($sformatf("IRQ_STATUS read 0 on clk_core edge %0d after core_rst_n rose", ready_edge));
+
+    // Measure the distance from the commit strobe to the edge that sets the bits
+    flat_window();
+    reg_write(IRQ_ENABLE, 32'(IRQ_CLAMP_HIT));
+    for (int i = 0; i < 3; i++) begin
+      strobe_before = strobe_core_edge;
+      irq_core_edge = -1;
+      irq_iteration_start(pick_range(1, 34));
+      wait_irq(3000, "strobe to set edge");
+      irq_iteration_end("strobe to set edge");
+      distance = int'(irq_core_edge - strobe_core_edge);
+      `CHECK(strobe_core_edge != strobe_before && distance > 0 && distance < 40,
+            $sformatf("cfg_irq rose %0d clk_core edges after the commit strobe", distance));
+      if (distance < distance_min) distance_min = distance;
+      if (distance > distance_max) distance_max = distance;
+      irq_clear(IRQ_FIELDS);
+    end
+    `NOTE($sformatf("bits set %0d to %0d clk_core edges after the commit strobe", distance_min, distance_max));
+
+    // Pull core_rst_n on the edges up to the set. iteration_event is high from one or two clk_core edges before
+    // the set edge, and a reset that falls a few edges earlier reaches the registers through its synchronizer
+    // while iteration_event is high.
+    for (int trial = 0; trial < 10; trial++) begin
+      if (trial >= 8) offset = distance_max - 1;
+      else if (trial % 2 == 0) offset = distance_min - 1;
+      else offset = distance_min - 2 - pick(4);
+      reg_write(IRQ_ENABLE, 32'(IRQ_FIELDS));
+      strobe_before = strobe_core_edge;
+      irq_iteration_start(pick_range(1, 34));
+      while (strobe_core_edge == strobe_before) @(posedge core_sample);
+      while (core_edges < strobe_core_edge + offset - 1) @(posedge core_sample);
+      offset = int'(core_edges + 1 - strobe_core_edge);
+      set_before = (cfg_irq === 1'b1);
+      if (!set_before && offset + 1 >= distance_min) in_pulse++;
+      core_reset_read(IRQ_STATUS, data, resp, ready_edge);
+      `CHECK(resp == OKAY && data == 32'h0,
+            $sformatf("trial %0d: core reset %0d edges after the strobe, IRQ_STATUS response %0d, data 0x%08x",
+                      trial, offset, resp, data));
+      expect_irq("after a core reset near the set edge");
+      expect_read(CLAMP_COUNT, 32'h0, "CLAMP_COUNT after a core reset near the set edge");
+      expect_read(ITERATIONS, 32'h0, "ITERATIONS after a core reset near the set edge");
+
+      // The next iteration sets its own bits and nothing left from the cut one
+      flat_window();
+      reg_write(IRQ_ENABLE, 32'(IRQ_FIELDS));
+      irq_iteration((trial % 2 == 0) ? 0 : pick_range(1, 34), "iteration after a core reset near the set edge");
+      expect_irq("iteration after a core reset near the set edge");
+      `NOTE($sformatf("trial %0d: core_rst_n fell after clk_core edge %0d from the strobe, %s, next count %0d",
+                     trial, offset, set_before ? "after the set" : "before the set", clamp_last));
+      irq_clear(IRQ_FIELDS);
+    end
+    `NOTE($sformatf("%0d of 10 resets fell within a clk_core edge of the set, before it", in_pulse));
+    `CHECK(in_pulse > 0, "no reset fell within a clk_core edge of the set, before it");
+    reg_write(IRQ_ENABLE, 32'h0);
+  endtask
+
+  // Interrupt registers across rx resets
+  task automatic test_clamp_irq_rx_reset();
+    logic [31:0] data;
+    logic [1:0] resp;
+    bit held;
+    int count;
+
+    // Reset while idle: bits and cfg_irq stay
+    flat_window();
+    reg_write(IRQ_ENABLE, 32'(IRQ_CLAMP_HIT));
+    irq_iteration(pick_range(1, 34), "clamp_hit before an rx reset");
+    expect_irq("clamp_hit set before an rx reset");
+    rx_rst_n = 1'b0;
+    held = 1'b1;
+    repeat (40) begin
+      @(posedge core_sample);
+      if (cfg_irq !== 1'b1) held = 1'b0;
+    end
+    `CHECK(held, "cfg_irq fell during an rx reset");
+    expect_irq("while the rx side is in reset");
+    rx_release_read(IRQ_STATUS, data, resp);
+    `CHECK(resp == OKAY && data == 32'(irq_status_model),
+          $sformatf("IRQ_STATUS on the first edge after rx_rst_n rose: response %0d, data 0x%08x", resp, data));
+    wait_status(STATUS_RX_IN_RESET, 32'h0, 20, "rx leaves reset");
+    irq_clear(IRQ_FIELDS);
+    `NOTE("rx reset while idle kept clamp_hit and cfg_irq");
+
+    // Reset during the capture: the iteration continues and sets clamp_hit by its own count
+    for (int trial = 0; trial < 2; trial++) begin
+      count = (trial == 0) ? 0 : pick_range(1, 34);
+      reg_write(CAPTURE, 32'd3);
+      irq_rise_edge = -1;
+      irq_watch = 1'b1;
+      irq_iteration_start(count);
+      wait_rx_edges(pick_range(40, 90));
+      rx_rst_n = 1'b0;
+      wait_status(STATUS_RX_IN_RESET, STATUS_RX_IN_RESET, 10, "rx_in_reset during the capture");
+      expect_irq("iteration waiting in rx reset");
+      wait_rx_edges(16);
+      rx_release_read(IRQ_STATUS, data, resp);
+      `CHECK(resp == OKAY && data == 32'h0,
+            $sformatf("IRQ_STATUS on the first edge after rx_rst_n rose: response %0d, data 0x%08x", resp, data));
+      irq_iteration_end("iteration continued after rx reset");
+      wait_core_edges(4);
+      irq_watch = 1'b0;
+      expect_irq("iteration continued after rx reset");
+      `CHECK((irq_rise_edge >= 0) == (count != 0),
+            $sformatf("count %0d after rx reset: cfg_irq %s", count, (irq_rise_edge >= 0) ? "rose" : "stayed low"));
+      `NOTE($sformatf("rx reset during the capture: CLAMP_COUNT %0d, IRQ_STATUS 0x%0x", clamp_last,
+                     irq_status_model));
+      irq_clear(IRQ_FIELDS);
+    end
+    reg_write(CAPTURE, 32'h0);
+    reg_write(IRQ_ENABLE, 32'h0);
+  endtask
+
+  // Firmware probe of release 1.4, masks and strobes of IRQ_ENABLE[2]
+  task automatic test_clamp_irq_probe();
+    logic [31:0] saved;
+    logic [31:0] data;
+    logic [1:0] resp;
+    logic [1:0] write_resp;
+    int ready_edge;
+
+    expect_irq("reset values");
+
+    // Probe as firmware does: set IRQ_ENABLE[2] beside the enables in use, read it back, restore
+    reg_write(IRQ_ENABLE, 32'(IRQ_COMMIT_DONE));
+    reg_read(IRQ_ENABLE, saved);
+    reg_write(IRQ_ENABLE, saved | 32'(IRQ_CLAMP_HIT));
+    reg_read(IRQ_ENABLE, data);
+    `CHECK(data[2] === 1'b1, $sformatf("probe: IRQ_ENABLE read 0x%08x after writing bit 2, so release 1.3", data));
+    `CHECK(data == (saved | 32'(IRQ_CLAMP_HIT)), $sformatf("probe: IRQ_ENABLE read 0x%08x", data));
+    reg_write(IRQ_ENABLE, saved);
+    expect_irq("IRQ_ENABLE restored after the probe");
+    `NOTE($sformatf("probe: IRQ_ENABLE[2] read back %0d, release 1.4", data[2]));
+
+    // Masks, reserved bits and the byte strobe of bit 2
+    step_write(IRQ_ENABLE, 32'hFFFF_FFFF);
+    step_read(IRQ_ENABLE, 32'h7, "IRQ_ENABLE written all ones");
+    step_write(IRQ_ENABLE, 32'hFFFF_FFF8);
+    step_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE written with reserved bits only");
+    step(STEP_WRITE, IRQ_ENABLE, 32'h0000_0004, 4'b1110, "");
+    step_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE[2] written without its byte strobe");
+    step(STEP_WRITE, IRQ_ENABLE, 32'hFFFF_FF04, 4'b0001, "");
+    step_read(IRQ_ENABLE, 32'h4, "IRQ_ENABLE[2] written with byte 0 strobed alone");
+    step_write(IRQ_ENABLE, 32'h1);
+    step_read(IRQ_ENABLE, 32'h1, "IRQ_ENABLE[0] alone");
+    step_write(IRQ_ENABLE, 32'h2);
+    step_read(IRQ_ENABLE, 32'h2, "IRQ_ENABLE[1] alone");
+    step_write(IRQ_ENABLE, 32'h4);
+    step_read(IRQ_ENABLE, 32'h4, "IRQ_ENABLE[2] alone");
+    step_write(IRQ_STATUS, 32'h4);
+    step_read(IRQ_STATUS, 32'h0, "IRQ_STATUS[2] written 1 with nothing set");
+    step_write(IRQ_STATUS, 32'hFFFF_FFFF);
+    step_read(IRQ_STATUS, 32'h0, "IRQ_STATUS written all ones with nothing set");
+    run_steps();
+    wait_core_edges(4);
+    expect_irq("clamp_hit enabled with nothing set");
+
+    // A read on the edge of a write returns the old IRQ_ENABLE
+    reg_write(IRQ_ENABLE, 32'h0);
+    axi_write_read_same_edge(IRQ_ENABLE, 32'h4, IRQ_ENABLE, data, resp, write_resp);
+    `CHECK(resp == OKAY && write_resp == OKAY && data == 32'h0,
+          $sformatf("IRQ_ENABLE read on its write's edge: response %0d and %0d, data 0x%08x", resp, write_resp, data));
+    expect_irq("IRQ_ENABLE after the same-edge write");
+
+    // Core reset clears IRQ_ENABLE[2], and a read held through it sees 0
+    core_reset_read(IRQ_ENABLE, data, resp, ready_edge);
+    `CHECK(resp == OKAY && data == 32'h0,
+          $sformatf("IRQ_ENABLE first read after core reset: response %0d, data 0x%08x", resp, data));
+    expect_irq("after core reset");
+    `NOTE("IRQ_ENABLE[2] read back, masked, strobed and reset");
+  endtask
+
+  // Firmware of release 1.3: IRQ_ENABLE written all ones, only bits 0 and 1 cleared
+  task automatic test_clamp_irq_firmware_1_3();
+    logic [31:0] data;
+    bit held;
+    int count;
+
+    flat_window();
+    reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_irq("IRQ_ENABLE written all ones");
+
+    // Nothing clamped: the interrupt behaves as on release 1.3
+    irq_iteration_start(0);
+    wait_irq(3000, "unclamped iteration");
+    irq_iteration_end("unclamped iteration");
+    expect_read(IRQ_STATUS, 32'h1, "IRQ_STATUS after an unclamped iteration");
+    clear_irq();
+    wait_core_edges(4);
+    expect_irq("unclamped iteration cleared by release 1.3 firmware");
+    `CHECK(cfg_irq === 1'b0, "cfg_irq high after clearing bits 0 and 1 of an unclamped iteration");
+
+    // A clamped iteration leaves clamp_hit, which holds cfg_irq after the old clear
+    count = pick_range(1, 34);
+    irq_iteration_start(count);
+    wait_irq(3000, "clamped iteration");
+    irq_iteration_end("clamped iteration");
+    expect_read(IRQ_STATUS, 32'h5, "IRQ_STATUS seen by release 1.3 firmware after a clamped iteration");
+    clear_irq();
+    expect_read(IRQ_STATUS, 32'h4, "IRQ_STATUS after release 1.3 firmware cleared bits 0 and 1");
+    held = 1'b1;
+    repeat (64) begin
+      cfg_wait();
+      if (cfg_irq !== 1'b1) held = 1'b0;
+    end
+    `CHECK(held, "cfg_irq fell with clamp_hit set and enabled");
+    expect_irq("cfg_irq held by clamp_hit");
+    `NOTE($sformatf("CLAMP_COUNT %0d: IRQ_STATUS 0x5, 0x4 after clearing bits 0 and 1, cfg_irq held high", count));
+
+    // The next interrupt wait of that firmware returns while the iteration still runs
+    irq_iteration_start(0);
+    reg_read(STATUS, data);
+    `CHECK(data[0] === 1'b1 && cfg_irq === 1'b1,
+          $sformatf("STATUS 0x%08x and cfg_irq %b after the next start", data, cfg_irq));
+    irq_iteration_end("iteration started under a held interrupt");
+    expect_read(IRQ_STATUS, 32'h5, "IRQ_STATUS after an unclamped iteration with clamp_hit left set");
+    clear_irq();
+    expect_irq("clamp_hit still set after release 1.3 firmware cleared bits 0 and 1");
+    `NOTE("an unclamped iteration after it finds cfg_irq already high");
+
+    // Clearing bit 2 as release 1.4 firmware does releases cfg_irq
+    irq_clear(IRQ_CLAMP_HIT);
+    wait_core_edges(4);
+    expect_irq("clamp_hit cleared");
+    `CHECK(cfg_irq === 1'b0, "cfg_irq high after clamp_hit was cleared");
+    reg_write(IRQ_ENABLE, 32'h0);
+    `NOTE("cfg_irq released by a clear of bit 2");
+  endtask
+
   // Run selection
 
   string test_names [] = '{"workload", "regs", "readback", "latency", "lms", "ctle", "settings",
                            "rx_reset_capture", "rx_reset_commit", "core_reset_axi", "core_reset_done",
                            "core_reset_commit", "core_reset_commit_drop", "irq_same_edge", "test_mode",
-                           "iterations_wrap", "clamp_count", "clamp_count_core_reset", "clamp_count_rx_reset"};
+                           "iterations_wrap", "clamp_count", "clamp_count_core_reset", "clamp_count_rx_reset",
+                           "clamp_irq", "clamp_irq_sources", "clamp_irq_same_edge", "clamp_irq_core_reset",
+                           "clamp_irq_rx_reset", "clamp_irq_probe", "clamp_irq_firmware_1_3"};
   int active_test = -1;
   bit test_finished = 1'b0;
 
@@ -3362,6 +3987,48 @@
     test_finished = 1'b1;
   end
 
+  initial begin
+    wait (active_test == 20);
+    test_clamp_irq();
+    test_finished = 1'b1;
+  end
+
+  initial begin
+    wait (active_test == 21);
+    test_clamp_irq_sources();
+    test_finished = 1'b1;
+  end
+
+  initial begin
+    wait (active_test == 22);
+    test_clamp_irq_same_edge();
+    test_finished = 1'b1;
+  end
+
+  initial begin
+    wait (active_test == 23);
+    test_clamp_irq_core_reset();
+    test_finished = 1'b1;
+  end
+
+  initial begin
+    wait (active_test == 24);
+    test_clamp_irq_rx_reset();
+    test_finished = 1'b1;
+  end
+
+  initial begin
+    wait (active_test == 25);
+    test_clamp_irq_probe();
+    test_finished = 1'b1;
+  end
+
+  initial begin
+    wait (active_test == 26);
+    test_clamp_irq_firmware_1_3();
+    test_finished = 1'b1;
+  end
+
   initial begin
     real rx_offset;
     real core_offset;
diff -ru a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -2,14 +2,14 @@
 # Sources: tb/coua_eqa_ref_pkg.sv then tb/coua_eqa_tb.sv, with tests/cases read at run time
 # +test=iterations_wrap +seed=16 takes about 15 minutes and runs only with make bench-wrap (tb/bench.mk)
 +test=workload +seed=1
-+test=regs +seed=2
++test=regs,clamp_irq_probe,clamp_irq_sources,clamp_irq_firmware_1_3 +seed=2
 +test=readback +seed=3
-+test=latency +seed=4
++test=latency,clamp_irq_core_reset +seed=4
 +test=lms,ctle +seed=5
 +test=settings,clamp_count +seed=7
-+test=rx_reset_capture,rx_reset_commit,clamp_count_rx_reset +seed=8
++test=rx_reset_capture,rx_reset_commit,clamp_count_rx_reset,clamp_irq_rx_reset +seed=8
 +test=core_reset_axi,core_reset_commit,clamp_count_core_reset +seed=10
 +test=core_reset_done +seed=11
 +test=core_reset_commit_drop +seed=13
-+test=irq_same_edge +seed=14
-+test=test_mode +seed=15
++test=irq_same_edge,clamp_irq +seed=14
++test=test_mode,clamp_irq_same_edge +seed=15
