Release runs of release 2.1
===========================

Excerpts of the sign-off command's output, copied from the logs of the
runs named (the verdict lines of every group, and the errors).

Run 46: ``signoff run --record`` in the working copy
----------------------------------------------------

The first sign-off of release 2.1, on the layout of run 45 (rebuilt at
commit 9141dd5) with its views committed (commit 35249ed). Every check
passed, and the moved figures were written to ``runs/signoff.csv``:

.. code-block:: text

   N/A   faults       14 faults are planted only at a release; no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ibiza_prs: 29 passed; not applicable: frozen, antenna, levels, faults, record

The moved figures: setup +28.4 ps (was +20.3 ps), hold +9.1 ps (+2.7 ps),
cell area 12,726.7 um2 (12,788.3), wire length 633,765 um (618,436),
timed endpoints 113,561 (113,555), 60 exceptions with 5,402 excepted
endpoints (50 and 5,386: the ten new lines disable the held select arcs),
power 55.02 mW (55.02).

Run 47: ``make signoff CPUS=0-7 THREADS=8`` in a fresh clone
------------------------------------------------------------

A fresh clone of commit 3d4f7fb with an empty build folder. It rebuilt run
45's layout (the clock report's figures are run 45's to the digit) and the
record matched in full:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  bench        19 of 19 items passed, 106 s
   PASS  coverage     3 of 3 items passed, 167 s
   PASS  parasitics   3 of 3 items passed, 306 s
   PASS  electrical   19 of 19 items passed, 308 s
   PASS  slack        66 of 66 items passed, 326 s
   PASS  corners      14 of 14 items passed, 332 s
   PASS  crossings    15 of 15 items passed, 369 s
   PASS  equiv        6 of 6 items passed, 452 s
   PASS  lvs          7 of 7 items passed, 466 s
   PASS  macros       11 of 11 items passed, 586 s
   PASS  exceptions   3 of 3 items passed, 799 s
   PASS  constrained  26 of 26 items passed, 800 s
   PASS  clocks       24 of 24 items passed, 800 s
   PASS  sdc          33 of 33 items passed, 800 s
   PASS  gatesim      24 of 24 items passed, 929 s
   PASS  routing      5 of 5 items passed, 1058 s
   PASS  power        6 of 6 items passed, 1153 s
   PASS  drc          3 of 3 items passed, 1176 s
   PASS  ir           2 of 2 items passed, 1340 s
   PASS  mutants      2 of 2 items passed, 1361 s
   PASS  rtl          7 of 7 items passed, 1574 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       14 faults are planted only at a release; no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_profile_cycles_full=7719 bench_profile_cycles_half=4135 synth_cells=74954 die_area_um2=63827 core_area_um2=63827 cell_area_um2=12727 wire_length_um=6.3376e+05 power_mw=55.017 period_ns=0.8138 setup_slack_ns=0.028444 hold_slack_ns=0.009133 timed_endpoints=1.1356e+05 exceptions=60 excepted_endpoints=5402 max_delays_ns=12.441 outline_aspect=1.5
   SIGNOFF PASS ibiza_prs: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks that followed (``scripts/run_checks.sh``) ended::

   missed: clock-report clock-report-sta clock-report-sta-routes
   11 passed, 3 failed

The three misses are the rows of ``signoff/pending``: the router's clock
report fails the trunk budget (240.1 ps at SS) and passes every pulse line
(bench pulse 401.5 ps at SS, 402.5 ps at TT, 403.0 ps at FF, shift mode
4984.0 ps), ``make clock-report-sta`` misses the low phase with the
sign-off's parasitics (395.0 ps at SS, 397.0 at TT, 397.8 at FF) and
``make clock-report-sta-routes`` misses it by 0.04 ps at SS with the
router's SPEF. Among the passes: ``make check-views`` (every arc of the nine
models within -2.3 and +18.0 ps; the falling-edge tree latency within 0.6
ps), ``make gatesim`` with the held-input check of the clock selects,
the scan shift of 15,305 flip-flops through the 16 chains of the final
netlist with the shift mode's held pins, ``make ir-drop`` (0.62% on VDD,
0.59% on VSS at SS), the SLVT share (3.3% of 86,913 cells) and the
utilization (53.1%).

Run 48: ``signoff run --release`` started too early
---------------------------------------------------

Run 48 was started on run 47's build while run 47's own checks were still
running, before they had written the placed DEF and the placed netlist that
four planted faults damage:

.. code-block:: text

   ERROR faults       10 of 14 items passed, 357 s
           error floorplan_re_valid_south: the command fails without the fault: FileNotFoundError: [Errno 2] No such file or directory: 'build/flow/results/asap7/ibiza_prs/base/3_place.def'
           error scan_chain_si_tied: the fault's build failed, which is no catch (...): damage: build/checks/place/ibiza_prs.v not found
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL ibiza_prs (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

Every other check passed. The release run must follow a finished ``make
signoff``.

Run 49: ``signoff run --release`` on run 47's build
----------------------------------------------------

Started once run 47 had ended, with the clone brought to commit a11e381,
which adds only the layout picture to 3d4f7fb:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  bench        19 of 19 items passed, 76 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  macros       11 of 11 items passed, 183 s
   PASS  crossings    15 of 15 items passed, 261 s
   PASS  parasitics   3 of 3 items passed, 262 s
   PASS  electrical   19 of 19 items passed, 264 s
   PASS  corners      14 of 14 items passed, 277 s
   PASS  slack        66 of 66 items passed, 278 s
   PASS  lvs          7 of 7 items passed, 386 s
   PASS  equiv        6 of 6 items passed, 460 s
   PASS  constrained  26 of 26 items passed, 705 s
   PASS  clocks       24 of 24 items passed, 705 s
   PASS  exceptions   3 of 3 items passed, 705 s
   PASS  sdc          33 of 33 items passed, 705 s
   PASS  power        6 of 6 items passed, 808 s
   PASS  gatesim      24 of 24 items passed, 810 s
   PASS  routing      5 of 5 items passed, 911 s
   PASS  drc          3 of 3 items passed, 1004 s
   PASS  ir           2 of 2 items passed, 1007 s
   PASS  mutants      2 of 2 items passed, 1157 s
   PASS  rtl          7 of 7 items passed, 1298 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       14 of 14 items passed, 361 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ibiza_prs: 31 passed; not applicable: frozen, antenna, levels
