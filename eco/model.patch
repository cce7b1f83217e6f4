Release 1.1 reference model: EMPTY_WINDOW.

A window result is empty when no TRP accumulated a profile. The case
generator writes it into case.txt as empty_window and gains the case empty, a
window whose enabled TRPs occupy none of its symbols. The case test compares
empty_window with the model, and a window test covers the rule.
Apply with patch -p1 from the top of the repository.

--- a/model/window.py
+++ b/model/window.py
@@ -58,6 +58,11 @@
     accumulators: list
     profiles: list
 
+    # STATUS.EMPTY_WINDOW, from release 1.1
+    @property
+    def empty(self):
+        return all(accumulator.profiles == 0 for accumulator in self.accumulators)
+
 
 # Register encoding
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -151,6 +151,7 @@
         "ps_region=0",
         f"reports={len(result.reports)}",
         f"profiles={len(result.profiles)}",
+        f"empty_window={int(result.empty)}",
         f"trps_per_symbol={','.join(str(count) for count in per_symbol)}",
         f"figure=profile_cycles_{'half' if case.half else 'full'}",
         f"figure_plan={PROFILE_PLAN[case.half]}",
@@ -283,6 +284,19 @@
                 extra={"silent_trp": 6})
 
 
+# TRPs 0 and 3 lie outside symbols 0 and 1, and TRP 6, which would occupy them, is disabled
+def empty():
+    cfg = WindowConfig(symbols=2, threshold_shift=3, slot0=8, l0=0)
+    cfg.trps[0] = TrpConfig(True, comb=2, comb_offset=1, l_start=2, l_prs=2, n_id=77,
+                            k_start=0, n_prb=40, w0=30)
+    cfg.trps[3] = TrpConfig(True, comb=4, comb_offset=0, l_start=12, l_prs=2, n_id=78,
+                            k_start=0, n_prb=40, w0=30)
+    cfg.trps[6] = TrpConfig(False, comb=2, comb_offset=0, l_start=0, l_prs=2, n_id=79,
+                            k_start=0, n_prb=40, w0=30)
+    return Case("empty", True, cfg, symbols=2, end="count", band=(0, 480), seed=66,
+                extra={"disabled_trp": 6})
+
+
 # The drift run detunes clk_sleep by 100 ppm, so one sleep period lasts 37,503.75 clk_hi cycles.
 SLEEP_PERIOD = 37503.75
 CLK_HI_FS = 813802
@@ -398,7 +412,7 @@
 
 
 def all_cases():
-    return [workload(), half(), last_symbol(), eight(), drift_case()] + refusals()
+    return [workload(), half(), last_symbol(), eight(), drift_case(), empty()] + refusals()
 
 
 def main():
--- a/model/tests/test_cases.py
+++ b/model/tests/test_cases.py
@@ -49,6 +49,7 @@
     assert result.reports == reports
     assert result.store == store
     assert len(result.profiles) == int(settings["profiles"])
+    assert int(result.empty) == int(settings["empty_window"])
 
 
 def test_drift_second_window():
--- a/model/tests/test_window.py
+++ b/model/tests/test_window.py
@@ -118,6 +118,21 @@
     assert wrapped[40] < 0.6 * taps[40]
 
 
+def test_empty_window():
+    cfg = one_trp(2)
+    cfg.trps[0].l_start = 9
+    cfg.trps[1] = TrpConfig(False, comb=2, l_start=2, l_prs=2, n_id=5, k_start=0, n_prb=50)
+    grids = [quantised(prs_grid(cfg, 1, i, False, [(80, 1.0)], 3000)) for i in range(2)]
+    silent = window.run_window(cfg, grids, False)
+    cfg.trps[0].l_start = 3
+    one = window.run_window(cfg, grids, False)
+    print(f"TRP 0 outside the window: {len(silent.reports)} reports, empty {silent.empty}; "
+          f"TRP 0 in symbol 3: {len(one.reports)} reports, empty {one.empty}")
+    assert silent.empty and silent.reports == [] and len(silent.store) == 128
+    assert window.run_window(cfg, [], False).empty
+    assert not one.empty and len(one.reports) == 1
+
+
 def test_symbol_schedule():
     cfg = WindowConfig(slot0=19, l0=12)
     positions = [window.symbol_position(cfg, i) for i in range(4)]
