diff -ru a/model/coua_eqa_model.py b/model/coua_eqa_model.py
--- a/model/coua_eqa_model.py
+++ b/model/coua_eqa_model.py
@@ -70,7 +70,7 @@
 
 # Leaky sign-sign update
 
-def update_tap(coef, corr, step, leak, clamp, deadzone):
+def leaky_step(coef, corr, step, leak, deadzone):
     value = wrap(coef, 12)
     if abs(corr) > deadzone:
         if corr > 0:
@@ -79,8 +79,11 @@
             value = wrap(value + step, 12)
 
     magnitude = max(abs(value) - leak, 0)
-    value = wrap(magnitude if value >= 0 else -magnitude, 12)
+    return wrap(magnitude if value >= 0 else -magnitude, 12)
+
 
+def update_tap(coef, corr, step, leak, clamp, deadzone):
+    value = leaky_step(coef, corr, step, leak, deadzone)
     value = max(-clamp, min(clamp, value))
     return wrap(value, 10)
 
@@ -95,6 +98,18 @@
     return result
 
 
+# Count the adapted taps that the clamp limits
+def clamp_count(coefs, corrs, step, leak, clamp, deadzone):
+    count = 0
+    for k, (coef, corr) in enumerate(zip(coefs, corrs)):
+        if k in PINNED_TAPS:
+            continue
+        value = leaky_step(coef, corr, step, leak, deadzone)
+        if value > clamp or value < -clamp:
+            count += 1
+    return count
+
+
 # CTLE statistics
 
 def ctle_statistics(samples, decisions):
@@ -125,7 +140,9 @@
     corrs = correlate(samples, errors)
     new_coefs = update_taps(coefs, corrs, settings["step"], settings["leak"],
                             settings["clamp"], settings["deadzone"])
+    clamped = clamp_count(coefs, corrs, settings["step"], settings["leak"],
+                          settings["clamp"], settings["deadzone"])
     stats = ctle_statistics(samples, decisions)
     new_peak = peak_step(peak, stats["hf"], stats["lf"], settings["target"],
                          settings["hysteresis"], settings["ctle_enable"])
-    return {"corr": corrs, "coef": new_coefs, "peak": new_peak, **stats}
+    return {"corr": corrs, "coef": new_coefs, "peak": new_peak, "clamp_count": clamped, **stats}
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,9 +1,12 @@
 # Reference model checks
 
+import os
 import random
 
 import coua_eqa_model as model
 
+CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
+
 
 def test_first_postcursor_polarity():
     # Positive errors after positive samples must give C[5] > 0 and pull c[5] down.
@@ -87,3 +90,102 @@
     planes = model.planes_from_symbols(samples, decisions, errors)
     assert (planes[6][0] >> 5) & 1 == model.sign_bit(samples[5])
     assert model.symbols_from_planes(planes) == (samples, decisions, errors)
+
+
+def test_clamp_count_none_some_all():
+    corrs = [0] * model.TAPS
+    coefs = [40 if k % 2 else -40 for k in range(model.TAPS)]
+    assert model.clamp_count(coefs, corrs, step=0, leak=0, clamp=40, deadzone=0) == 0
+    assert model.clamp_count(coefs, corrs, step=0, leak=0, clamp=39, deadzone=0) == 34
+    coefs[0] = 41
+    coefs[35] = -41
+    assert model.clamp_count(coefs, corrs, step=0, leak=0, clamp=40, deadzone=0) == 2
+
+
+def test_clamp_count_excludes_bounds():
+    corrs = [5000] * model.TAPS
+    coefs = [0] * model.TAPS
+    coefs[5] = 105
+    coefs[6] = 106
+    coefs[7] = -97
+    coefs[8] = -98
+    # Step 4 down, then leak 1 toward zero
+    assert model.update_taps(coefs, corrs, step=4, leak=1, clamp=100, deadzone=0)[5:9] == [100, 100, -100, -100]
+    assert model.clamp_count(coefs, corrs, step=4, leak=1, clamp=100, deadzone=0) == 2
+
+
+def test_clamp_count_skips_pinned_taps():
+    coefs = [0] * model.TAPS
+    coefs[3] = 511
+    coefs[4] = -512
+    corrs = [0] * model.TAPS
+    assert model.clamp_count(coefs, corrs, step=0, leak=0, clamp=10, deadzone=0) == 0
+    coefs[2] = 11
+    assert model.clamp_count(coefs, corrs, step=0, leak=0, clamp=10, deadzone=0) == 1
+
+
+def test_clamp_count_after_step_and_leak():
+    coefs = [0] * model.TAPS
+    coefs[10] = 50
+    corrs = [0] * model.TAPS
+    corrs[10] = -300
+    # The step pushes past the clamp, the deadzone or the leak keep the tap inside
+    assert model.clamp_count(coefs, corrs, step=3, leak=0, clamp=52, deadzone=0) == 1
+    assert model.clamp_count(coefs, corrs, step=3, leak=0, clamp=52, deadzone=300) == 0
+    assert model.clamp_count(coefs, corrs, step=3, leak=1, clamp=52, deadzone=0) == 0
+
+
+def test_clamp_count_zero_clamp():
+    coefs = [1, -1, 2, 9, 9, 0, 0] + [0] * (model.TAPS - 7)
+    corrs = [0] * model.TAPS
+    assert model.clamp_count(coefs, corrs, step=0, leak=1, clamp=0, deadzone=0) == 1
+    assert model.clamp_count(coefs, corrs, step=0, leak=0, clamp=0, deadzone=0) == 3
+
+
+def test_clamp_count_matches_update():
+    generator = random.Random(11)
+    for _ in range(200):
+        coefs = [generator.randint(-512, 511) for _ in range(model.TAPS)]
+        corrs = [generator.randint(-8192, 8192) for _ in range(model.TAPS)]
+        step = generator.randint(0, 63)
+        leak = generator.randint(0, 63)
+        clamp = generator.randint(0, 511)
+        deadzone = generator.randint(0, 8191)
+        result = model.update_taps(coefs, corrs, step, leak, clamp, deadzone)
+        changed = sum(1 for k in range(model.TAPS) if k not in model.PINNED_TAPS
+                      and result[k] != model.leaky_step(coefs[k], corrs[k], step, leak, deadzone))
+        assert model.clamp_count(coefs, corrs, step, leak, clamp, deadzone) == changed
+
+
+def test_iteration_reports_clamp_count():
+    samples = [5] * model.SYMBOLS
+    planes = model.planes_from_symbols(samples, [2] * model.SYMBOLS, [1] * model.SYMBOLS)
+    coefs = [0] * model.TAPS
+    coefs[3] = 300
+    coefs[5] = -510
+    coefs[6] = 511
+    settings = {"step": 4, "leak": 0, "clamp": 507, "deadzone": 0, "target": 256, "hysteresis": 0,
+                "ctle_enable": 0}
+    result = model.iteration(planes, coefs, settings, 16)
+    assert result["coef"][5] == -507
+    assert result["coef"][6] == 507
+    assert result["clamp_count"] == 1
+
+
+def read_case(name):
+    with open(os.path.join(CASE_DIR, name + ".hex")) as handle:
+        words = [int(line, 16) for line in handle if not line.startswith("//")]
+    signed = [word - (1 << 64) if word >> 63 else word for word in words]
+    corr_at = 2 + model.TAPS + model.PLANES * model.ROWS
+    setup = {"step": words[0] & 0x3F, "leak": (words[0] >> 8) & 0x3F, "clamp": (words[0] >> 16) & 0x1FF,
+             "deadzone": (words[0] >> 32) & 0x3FFF}
+    return setup, signed[2:2 + model.TAPS], signed[corr_at:corr_at + model.TAPS]
+
+
+def test_case_clamp_counts():
+    # The testbench holds its scoreboard to the same counts
+    expected = {"lms_clamp": 2, "lms_leak": 0, "lms_wrap": 2, "lms_deadzone": 2, "random": 0, "channel": 0,
+                "ctle_down": 0, "ctle_top": 0, "ctle_bottom": 0, "ctle_up": 0, "ctle_hold": 0}
+    for name, count in expected.items():
+        setup, coefs, corrs = read_case(name)
+        assert model.clamp_count(coefs, corrs, **setup) == count, name
