diff -ru a/model/coua_eqa_model.py b/model/coua_eqa_model.py
--- a/model/coua_eqa_model.py
+++ b/model/coua_eqa_model.py
@@ -110,6 +110,36 @@
     return count
 
 
+# Interrupts: IRQ_STATUS and IRQ_ENABLE bits [0] iteration_done, [1] commit_done, [2] clamp_hit
+
+IRQ_ITERATION_DONE = 0x1
+IRQ_COMMIT_DONE = 0x2
+IRQ_CLAMP_HIT = 0x4
+IRQ_FIELDS = 0x7
+
+
+def iteration_irq(clamped):
+    return IRQ_ITERATION_DONE | (IRQ_CLAMP_HIT if clamped else 0)
+
+
+class Interrupts:
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.status = 0
+        self.enable = 0
+        self.irq = 0
+
+    # One clk_cfg edge: register writes and event sets, where a set wins over a clear of the same bit
+    def edge(self, sets=0, clear=0, enable=None):
+        if enable is not None:
+            self.enable = enable & IRQ_FIELDS
+        self.status = (self.status & ~clear & IRQ_FIELDS) | sets
+        self.irq = int(self.status & self.enable != 0)
+        return self.irq
+
+
 # CTLE statistics
 
 def ctle_statistics(samples, decisions):
@@ -145,4 +175,5 @@
     stats = ctle_statistics(samples, decisions)
     new_peak = peak_step(peak, stats["hf"], stats["lf"], settings["target"],
                          settings["hysteresis"], settings["ctle_enable"])
-    return {"corr": corrs, "coef": new_coefs, "peak": new_peak, "clamp_count": clamped, **stats}
+    return {"corr": corrs, "coef": new_coefs, "peak": new_peak, "clamp_count": clamped,
+            "irq": iteration_irq(clamped), **stats}
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -189,3 +189,108 @@
     for name, count in expected.items():
         setup, coefs, corrs = read_case(name)
         assert model.clamp_count(coefs, corrs, **setup) == count, name
+
+
+def test_iteration_sets_clamp_hit_by_count():
+    assert model.iteration_irq(0) == model.IRQ_ITERATION_DONE
+    for count in (1, 2, 4, 8, 16, 32, 34):
+        assert model.iteration_irq(count) == model.IRQ_ITERATION_DONE | model.IRQ_CLAMP_HIT
+
+
+def test_case_iterations_set_clamp_hit():
+    for name, expected in (("lms_clamp", 0x5), ("lms_leak", 0x1), ("lms_wrap", 0x5), ("random", 0x1)):
+        setup, coefs, corrs = read_case(name)
+        assert model.iteration_irq(model.clamp_count(coefs, corrs, **setup)) == expected, name
+
+
+def test_iteration_reports_irq():
+    samples = [5] * model.SYMBOLS
+    planes = model.planes_from_symbols(samples, [2] * model.SYMBOLS, [1] * model.SYMBOLS)
+    coefs = [0] * model.TAPS
+    settings = {"step": 4, "leak": 0, "clamp": 507, "deadzone": 0, "target": 256, "hysteresis": 0,
+                "ctle_enable": 0}
+    assert model.iteration(planes, coefs, settings, 16)["irq"] == 0x1
+    # Step 4 takes c[5] from -510 to -514, past the clamp
+    coefs[5] = -510
+    assert model.iteration(planes, coefs, settings, 16)["irq"] == 0x5
+
+
+def test_clamp_hit_set_once():
+    irq = model.Interrupts()
+    irq.edge(enable=model.IRQ_CLAMP_HIT)
+    assert irq.edge(sets=model.iteration_irq(0)) == 0
+    assert irq.status == 0x1
+    assert irq.edge(sets=model.iteration_irq(3)) == 1
+    assert irq.status == 0x5
+    assert irq.edge(clear=model.IRQ_CLAMP_HIT) == 0
+    # Idle edges and a commit leave it clear
+    for _ in range(8):
+        irq.edge()
+    irq.edge(sets=model.IRQ_COMMIT_DONE)
+    assert irq.status == 0x3
+    assert irq.irq == 0
+
+
+def test_clear_on_set_edge_keeps_bit():
+    irq = model.Interrupts()
+    irq.edge(enable=model.IRQ_FIELDS)
+    assert irq.edge(sets=model.iteration_irq(5), clear=model.IRQ_CLAMP_HIT) == 1
+    assert irq.status == 0x5
+    irq.edge(clear=model.IRQ_FIELDS)
+    irq.edge(sets=model.iteration_irq(5), clear=model.IRQ_FIELDS)
+    assert irq.status == 0x5
+    # A clear one edge later does act
+    assert irq.edge(clear=model.IRQ_CLAMP_HIT | model.IRQ_ITERATION_DONE) == 0
+    assert irq.status == 0
+
+
+def test_enables_for_each_source():
+    for source in (model.IRQ_ITERATION_DONE, model.IRQ_COMMIT_DONE, model.IRQ_CLAMP_HIT):
+        irq = model.Interrupts()
+        irq.edge(sets=source)
+        for enable in range(8):
+            assert irq.edge(enable=enable) == int(enable & source != 0), (source, enable)
+    irq = model.Interrupts()
+    irq.edge(sets=model.iteration_irq(1) | model.IRQ_COMMIT_DONE)
+    for enable in range(8):
+        assert irq.edge(enable=enable) == int(enable != 0)
+    irq.edge(enable=model.IRQ_FIELDS)
+    assert irq.edge(clear=model.IRQ_ITERATION_DONE) == 1
+    assert irq.edge(clear=model.IRQ_COMMIT_DONE) == 1
+    assert irq.edge(clear=model.IRQ_CLAMP_HIT) == 0
+
+
+def test_core_reset_on_set_edge():
+    irq = model.Interrupts()
+    irq.edge(enable=model.IRQ_FIELDS)
+    irq.edge(sets=model.iteration_irq(7))
+    irq.reset()
+    assert (irq.status, irq.enable, irq.irq) == (0, 0, 0)
+    # The first iteration after the reset sets only its own bits
+    irq.edge(enable=model.IRQ_FIELDS)
+    irq.edge(sets=model.iteration_irq(0))
+    assert irq.status == 0x1
+
+
+def test_probe_reads_enable_bit_2():
+    irq = model.Interrupts()
+    irq.edge(enable=0xFFFFFFFF)
+    assert irq.enable == 0x7
+    irq.edge(enable=0xFFFFFFF8)
+    assert irq.enable == 0
+    irq.edge(enable=irq.enable | model.IRQ_CLAMP_HIT)
+    assert irq.enable & model.IRQ_CLAMP_HIT
+
+
+def test_release_1_3_firmware_held_by_clamp_hit():
+    irq = model.Interrupts()
+    irq.edge(enable=0xFFFFFFFF)
+    irq.edge(sets=model.iteration_irq(0))
+    assert irq.edge(clear=0x3) == 0
+    irq.edge(sets=model.iteration_irq(2))
+    assert irq.status == 0x5
+    assert irq.edge(clear=0x3) == 1
+    assert irq.status == 0x4
+    irq.edge(sets=model.iteration_irq(0))
+    assert irq.edge(clear=0x3) == 1
+    assert irq.edge(clear=model.IRQ_CLAMP_HIT) == 0
