Release 1.1 case guide: the key empty_window and the case empty.

The guide of the testbench cases names the new key of case.txt, the step
that checks it and the new case. The case files themselves are in
eco/cases.patch.
Apply with patch -p1 from the top of the repository.

--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -40,9 +40,10 @@
    the symbol after the counted ones when the file has one (its REs must be
    ignored), or one symbol time after the last counted ``re_sos`` when it does
    not.
-4. Wait for WINDOW_DONE, which must be set by ``done_by_cycle``. Take the
-   reports with ``rpt_ready`` high and compare them, in order, with
-   ``rpt.hex``.
+4. Wait for WINDOW_DONE, which must be set by ``done_by_cycle``. Once the
+   status lag has passed after it, EMPTY_WINDOW must read ``empty_window``.
+   Take the reports with ``rpt_ready`` high and compare them, in order,
+   with ``rpt.hex``.
 5. Set PS_REGION to ``ps_region`` and read the 128 words of ``ps.hex``
    through PS_WINDOW.
 
@@ -120,6 +121,9 @@
      - window number that the expected files assume, and its region
    * - reports, profiles
      - number of reports, and of profiles computed in the window
+   * - empty_window
+     - 1 when no TRP accumulated a profile, so that the window sets
+       EMPTY_WINDOW, and 0 otherwise
    * - trps_per_symbol
      - TRPs that each symbol of the window schedules
    * - figure, figure_plan, figure_limit
@@ -171,6 +175,13 @@
    * - drift
      - half
      - Two windows with drift prediction and rate correction, see Drift
+   * - empty
+     - half
+     - Two counted symbols of noise on subcarriers 0 to 479, ended by the
+       one-symbol timer. TRPs 0 and 3 are enabled but occupy neither symbol,
+       and TRP 6 (``disabled_trp``), which would occupy both, is disabled.
+       The window gives no report and invalid store words, and sets
+       EMPTY_WINDOW
    * - refuse_fifth
      - full
      - Five enabled TRPs share one symbol (``symbol``, ``trps``)
