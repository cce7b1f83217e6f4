Release runs of release 1.1
===========================

Excerpts of the sign-off command's output, copied from the logs of the
runs named (the verdict lines of every group, and the errors).

Run 28: ``signoff run signoff/ibiza_prs_1_1.toml -j 8 --record`` on the
ECO'd layout (commit c7a09b5's files)
--------------------------------------------------------------------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  frozen       5 of 5 items passed, 170 s
   PASS  coverage     3 of 3 items passed, 171 s
   PASS  lvs          7 of 7 items passed, 324 s
   PASS  crossings    16 of 16 items passed, 335 s
   PASS  parasitics   3 of 3 items passed, 513 s
   PASS  electrical   19 of 19 items passed, 513 s
   PASS  slack        66 of 66 items passed, 516 s
   PASS  corners      14 of 14 items passed, 516 s
   PASS  macros       11 of 11 items passed, 723 s
   PASS  power        6 of 6 items passed, 760 s
   PASS  bench        19 of 19 items passed, 910 s
   PASS  ir           2 of 2 items passed, 1082 s
   PASS  constrained  26 of 26 items passed, 1211 s
   PASS  clocks       24 of 24 items passed, 1211 s
   PASS  exceptions   3 of 3 items passed, 1211 s
   PASS  sdc          33 of 33 items passed, 1211 s
   PASS  gatesim      24 of 24 items passed, 1261 s
   PASS  equiv        6 of 6 items passed, 1375 s
   PASS  routing      5 of 5 items passed, 1450 s
   PASS  drc          3 of 3 items passed, 1636 s
   PASS  rtl          7 of 7 items passed, 1858 s
   PASS  mutants      2 of 2 items passed, 1865 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       4 faults are planted only at a release; no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ibiza_prs-1.1: 30 passed; not applicable: antenna, levels, faults, record

Run 29: ``make signoff`` in a fresh clone of commit 87cd800
-----------------------------------------------------------

.. code-block:: text

   SIGNOFF PASS ibiza_prs-1.1: 31 passed; not applicable: antenna, levels, faults
   missed: eco-clock-report
   12 passed, 1 failed

The one miss among the project's own checks is the clock report, on the two
rows of ``signoff/pending``.

Run 29: ``signoff run signoff/ibiza_prs_1_1.toml --release -j 8`` on that build
-------------------------------------------------------------------------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 58 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  design       14 of 14 items passed, 183 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  frozen       5 of 5 items passed, 209 s
   PASS  crossings    16 of 16 items passed, 384 s
   PASS  lvs          7 of 7 items passed, 420 s
   PASS  parasitics   3 of 3 items passed, 436 s
   PASS  electrical   19 of 19 items passed, 437 s
   PASS  slack        66 of 66 items passed, 441 s
   PASS  corners      14 of 14 items passed, 441 s
   PASS  macros       11 of 11 items passed, 571 s
   PASS  power        6 of 6 items passed, 764 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 928 s
   PASS  bench        19 of 19 items passed, 959 s
   PASS  clocks       24 of 24 items passed, 964 s
   PASS  constrained  26 of 26 items passed, 964 s
   PASS  sdc          33 of 33 items passed, 964 s
   PASS  exceptions   3 of 3 items passed, 964 s
   PASS  equiv        6 of 6 items passed, 1160 s
   PASS  routing      5 of 5 items passed, 1243 s
   PASS  gatesim      24 of 24 items passed, 1253 s
   PASS  drc          3 of 3 items passed, 1607 s
   PASS  rtl          7 of 7 items passed, 1827 s
   PASS  mutants      2 of 2 items passed, 1842 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   ERROR faults       3 of 4 items passed, 348 s
           error eco_patch_drift: the command prints 'does not apply cleanly' without the fault too
           note: the project is over 3 GB, so its copies lack 121 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL ibiza_prs-1.1 (not signed off): 31 passed; failed: faults; not applicable: antenna, levels

Run 30: ``make signoff`` in a fresh clone of commit 922fe79
-----------------------------------------------------------

.. code-block:: text

   SIGNOFF PASS ibiza_prs-1.1: 31 passed; not applicable: antenna, levels, faults
   missed: eco-clock-report
   12 passed, 1 failed

The one miss among the project's own checks is again the clock report, on
the two rows of ``signoff/pending``.

Run 30: ``signoff run signoff/ibiza_prs_1_1.toml --release -j 8`` on that build
-------------------------------------------------------------------------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 64 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  grid         7 of 7 items passed, 94 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  frozen       5 of 5 items passed, 215 s
   PASS  coverage     3 of 3 items passed, 233 s
   PASS  lvs          7 of 7 items passed, 378 s
   PASS  macros       11 of 11 items passed, 439 s
   PASS  bench        19 of 19 items passed, 442 s
   PASS  parasitics   3 of 3 items passed, 452 s
   PASS  electrical   19 of 19 items passed, 453 s
   PASS  slack        66 of 66 items passed, 462 s
   PASS  corners      14 of 14 items passed, 464 s
   PASS  crossings    16 of 16 items passed, 473 s
   PASS  constrained  26 of 26 items passed, 1137 s
   PASS  clocks       24 of 24 items passed, 1138 s
   PASS  exceptions   3 of 3 items passed, 1138 s
   PASS  sdc          33 of 33 items passed, 1138 s
   PASS  routing      5 of 5 items passed, 1166 s
   PASS  power        6 of 6 items passed, 1501 s
   PASS  ir           2 of 2 items passed, 1804 s
   PASS  gatesim      24 of 24 items passed, 1884 s
   PASS  equiv        6 of 6 items passed, 1992 s
   PASS  drc          3 of 3 items passed, 2425 s
   PASS  mutants      2 of 2 items passed, 2728 s
   PASS  rtl          7 of 7 items passed, 2789 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 350 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ibiza_prs-1.1: 32 passed; not applicable: antenna, levels

Its figures line read ``setup_slack_ns=0.036889 hold_slack_ns=0.00689
power_mw=70.536 synth_cells=71720 cell_area_um2=12560``, the figures of run
28. Each of the four planted faults made its command print the quoted
failure line: ``FAIL  eco-sources: eco/rtl.patch does not apply cleanly``,
``FAIL  eco-layout-check: 1 cells moved``, the bench's ``ERROR empty:
EMPTY_WINDOW is 0 after the status lag`` and the equivalence check's
``Verdict: INCONCLUSIVE (exit 2)``.
