Release runs of release 2.0
===========================

Excerpts of the sign-off command's output, copied from the logs of the
runs named (the verdict lines of every group, and the errors).

Run 39: ``make signoff CPUS=0-7 THREADS=8`` in the working copy
----------------------------------------------------------------

The first sign-off of release 2.0, on the layout of run 38 with the views of
commit 540ee3e committed. Every check passed but the record, whose figures
were still release 1.0's:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  placement    4 of 4 items passed, 55 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  bench        19 of 19 items passed, 92 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  macros       11 of 11 items passed, 133 s
   PASS  crossings    15 of 15 items passed, 187 s
   PASS  coverage     3 of 3 items passed, 187 s
   PASS  parasitics   3 of 3 items passed, 276 s
   PASS  electrical   19 of 19 items passed, 276 s
   PASS  slack        66 of 66 items passed, 282 s
   PASS  corners      14 of 14 items passed, 288 s
   PASS  equiv        6 of 6 items passed, 324 s
   PASS  lvs          7 of 7 items passed, 406 s
   PASS  constrained  26 of 26 items passed, 743 s
   PASS  clocks       24 of 24 items passed, 743 s
   PASS  exceptions   3 of 3 items passed, 743 s
   PASS  sdc          33 of 33 items passed, 744 s
   PASS  power        6 of 6 items passed, 765 s
   PASS  gatesim      24 of 24 items passed, 815 s
   PASS  routing      5 of 5 items passed, 909 s
   PASS  ir           2 of 2 items passed, 1035 s
   PASS  drc          3 of 3 items passed, 1072 s
   PASS  mutants      2 of 2 items passed, 1215 s
   PASS  rtl          7 of 7 items passed, 1238 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       14 faults are planted only at a release; no [[fault]] is listed for this run
   FAIL  record       14 of 18 items passed, 0 s
           fail excepted_endpoints: 5386, recorded as 5398 (within 0.02)
           fail power_mw: 55.023, recorded as 70.53 (within 1.41)
           fail setup_slack_ns: 0.020318, recorded as 0.036887 (within 0.0163)
           fail synth_cells: 74954, recorded as 71359 (within 1.43e+03)
   SIGNOFF FAIL ibiza_prs (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The main figures: setup +20.3 ps (full, SS, into the IFFT's twiddle
multiplier), hold +2.7 ps (FF, into an RE buffer macro's write data), 74,954
cells after synthesis, 55.0 mW on the workload at TT (37.7 mW in the
macros), IR drop 0.70% on VDD and 0.71% on VSS, mutants 28 of 30 and 17 of
20, coverage 99.0% of lines and 98.9% of branches. The record was then
written from the same build with ``signoff run signoff/ibiza_prs.toml
--record`` (``SIGNOFF PASS ibiza_prs: 29 passed``, 16 figures written).

The project's own checks of this run gave 10 passed and 1 failed, the
clock report, on the trunk row alone (226.4 ps at SS); its pulse lines passed
at every corner. ``make ir-drop`` read 0.83% on VDD and 0.81% on VSS at SS,
the workload on the final netlist (``make gatesim``) and the scan shift of
the 16 chains passed, and the placed netlist was proved equivalent to the
RTL. ``make check-views``, run beside it before it joined ``make signoff``,
failed on the falling-edge clock tree latency of the models of all three
modes at SS and TT (scan_clk's by 5.4 and 3.5 ps in the shift mode), and
passed the view constraints, the FF models and the LEF::

   FAIL  abstract/full/SS: 1016 arcs of 247 ports, most optimistic -7.1 ps at clk_hi clk_hi tree_max fall (limit 3), most pessimistic +19.3 ps at s_axi_araddr[3] aclk hold_rising fall (limit 20)
   FAIL  abstract/full/TT: 1016 arcs of 247 ports, most optimistic -4.3 ps at clk_hi clk_hi tree_max fall (limit 3), most pessimistic +13.4 ps at s_axi_araddr[3] aclk hold_rising fall (limit 20)
   PASS  abstract/full/FF: 1016 arcs of 247 ports, most optimistic -2.9 ps at clk_hi clk_hi tree_max fall (limit 3), most pessimistic +9.7 ps at s_axi_araddr[3] aclk hold_rising fall (limit 20)

In flat timing (OpenSTA) the core select's falling output takes the slew of
its B1 input's arcs, 50.5 ps at SS, where the router's timer, which writes
the model, takes 22.9 ps from A1; B1 is held high by the NAND2 outside test
mode. The root buffer's fall delay then differs by 6.6 ps (36.0 against
29.4 ps). The row ``abstract_tree_fall`` of ``signoff/pending`` holds it.

Run 40: ``make signoff CPUS=0-7 THREADS=8`` in a fresh clone of commit f78bad6
-------------------------------------------------------------------------------

The clone's build folder was empty. It rebuilt run 38's layout exactly (66
minutes, with run 41 beside it for its last half hour):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  bench        19 of 19 items passed, 86 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 136 s
   PASS  crossings    15 of 15 items passed, 162 s
   PASS  macros       11 of 11 items passed, 172 s
   PASS  parasitics   3 of 3 items passed, 245 s
   PASS  electrical   19 of 19 items passed, 246 s
   PASS  slack        66 of 66 items passed, 254 s
   PASS  corners      14 of 14 items passed, 256 s
   PASS  lvs          7 of 7 items passed, 371 s
   PASS  equiv        6 of 6 items passed, 479 s
   PASS  power        6 of 6 items passed, 656 s
   PASS  constrained  26 of 26 items passed, 725 s
   PASS  clocks       24 of 24 items passed, 725 s
   PASS  exceptions   3 of 3 items passed, 725 s
   PASS  sdc          33 of 33 items passed, 726 s
   PASS  gatesim      24 of 24 items passed, 841 s
   PASS  routing      5 of 5 items passed, 916 s
   PASS  ir           2 of 2 items passed, 1055 s
   PASS  drc          3 of 3 items passed, 1070 s
   PASS  mutants      2 of 2 items passed, 1223 s
   PASS  rtl          7 of 7 items passed, 1284 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       14 faults are planted only at a release; no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ibiza_prs: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks:

.. code-block:: text

   === make clock-report FAILED after 42 s
   === make clock-paths passed in 17 s
   === make gatesim passed in 99 s
   === make scan-shift-final passed in 15 s
   === make xcheck passed in 1 s
   === make slvt-share passed in 2 s
   === make utilization passed in 2 s
   === make ir-drop passed in 687 s
   === make check-views FAILED after 1393 s
   === make check-floorplan passed in 6 s
   === make scan-shift passed in 11 s
   === make equivalence passed in 28 s
   missed: clock-report check-views
   10 passed, 2 failed

The clock report failed on the trunk budget alone, and its pulse lines
passed::

   PASS  pulse/bench/slow: the bench's 406.9 ps pulse through either leg or a change of leg gives a shortest high phase of 400.7 ps at u_clk.u_core_select/Y and a shortest low phase of 402.6 ps at u_rot.part_ic_high[0][12]$_DFF_P_/CLK, limit 400
   PASS  pulse/bench/typical: the bench's 406.9 ps pulse through either leg or a change of leg gives a shortest high phase of 401.9 ps at u_clk.u_core_select/Y and a shortest low phase of 402.0 ps at u_re_buf.g_bank[2].u_sram.u_macro/clk, limit 400
   PASS  pulse/bench/fast: the bench's 406.9 ps pulse through either leg or a change of leg gives a shortest high phase of 402.9 ps at u_clk.u_core_select/Y and a shortest low phase of 401.3 ps at u_re_buf.g_bank[2].u_sram.u_macro/clk, limit 400

The view checks failed as in run 39, on the falling-edge clock tree latency
at SS and TT (``abstract_tree_fall``). ``make ir-drop`` read 0.83% on VDD
and 0.81% on VSS. The lines of the clock report's clock tree stage that
``make ir-drop`` prints again when it checks the flow's stages rest on
placement estimates and are not judged.

Run 41: ``signoff run signoff/ibiza_prs.toml --release -j 6`` on run 40's build
--------------------------------------------------------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 55 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 97 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  lvs          7 of 7 items passed, 314 s
   PASS  equiv        6 of 6 items passed, 343 s
   PASS  bench        19 of 19 items passed, 376 s
   PASS  crossings    15 of 15 items passed, 559 s
   PASS  macros       11 of 11 items passed, 618 s
   PASS  parasitics   3 of 3 items passed, 729 s
   PASS  electrical   19 of 19 items passed, 730 s
   PASS  slack        66 of 66 items passed, 732 s
   PASS  corners      14 of 14 items passed, 732 s
   PASS  power        6 of 6 items passed, 763 s
   PASS  ir           2 of 2 items passed, 1054 s
   PASS  rtl          7 of 7 items passed, 1316 s
   PASS  constrained  26 of 26 items passed, 1600 s
   PASS  clocks       24 of 24 items passed, 1601 s
   PASS  sdc          33 of 33 items passed, 1601 s
   PASS  exceptions   3 of 3 items passed, 1601 s
   PASS  routing      5 of 5 items passed, 1694 s
   PASS  gatesim      24 of 24 items passed, 1700 s
   PASS  drc          3 of 3 items passed, 2182 s
   PASS  mutants      2 of 2 items passed, 2413 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   ERROR faults       13 of 14 items passed, 350 s
           error abstract_re_valid_setup_optimistic: the command fails without the fault: make: *** [Makefile:230: check-abstract-full-SS] Error 1; see /var/cache/ibiza_prs/rel20/signoff/ibiza_prs/faults/clean-1c58f3ff.log
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL ibiza_prs (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The fault ``abstract_re_valid_setup_optimistic`` ran ``make
check-abstract-full-SS``, which fails on the clean views of release 2.0 on
the listed falling-edge latency. Commit 93d1e74 moves it to the FF model,
whose check passes clean and fails on the damaged arc (``re_valid clk_hi
setup_rising rise: model -72.5 ps, flat -61.8 ps, -10.7 optimistic``, from
``make check-abstract-full-FF MODEL=...`` on a damaged copy of run 39's FF
model). The other thirteen faults were caught.

Run 42: ``signoff run signoff/ibiza_prs.toml --release -j 8`` on run 40's build at commit 93d1e74
--------------------------------------------------------------------------------------------------

The clone of run 40 was brought to commit 93d1e74, which changes no input of
the build, and the command ran once on the same build (41 minutes, with a CI
run beside it for its first 16 minutes):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  grid         7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  crossings    15 of 15 items passed, 365 s
   PASS  lvs          7 of 7 items passed, 398 s
   PASS  equiv        6 of 6 items passed, 469 s
   PASS  bench        19 of 19 items passed, 493 s
   PASS  parasitics   3 of 3 items passed, 504 s
   PASS  electrical   19 of 19 items passed, 505 s
   PASS  slack        66 of 66 items passed, 508 s
   PASS  corners      14 of 14 items passed, 508 s
   PASS  macros       11 of 11 items passed, 658 s
   PASS  power        6 of 6 items passed, 936 s
   PASS  constrained  26 of 26 items passed, 1298 s
   PASS  clocks       24 of 24 items passed, 1299 s
   PASS  sdc          33 of 33 items passed, 1299 s
   PASS  exceptions   3 of 3 items passed, 1299 s
   PASS  ir           2 of 2 items passed, 1370 s
   PASS  routing      5 of 5 items passed, 1434 s
   PASS  gatesim      24 of 24 items passed, 1510 s
   PASS  rtl          7 of 7 items passed, 1606 s
   PASS  drc          3 of 3 items passed, 1831 s
   PASS  mutants      2 of 2 items passed, 2075 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       14 of 14 items passed, 371 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ibiza_prs: 31 passed; not applicable: frozen, antenna, levels

All fourteen planted faults of the project's own checks were caught, and the
record matched run 39's figures.

