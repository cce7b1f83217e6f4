Release 2.2: clock gates for power
==================================

Release 2.2 recovers power on the workload without a change of function.
Release 2.1 draws 55.02 mW at TT (run 47), of which 23.0 mW is the
specification's fixed figure for the eight macros and 14.7 mW the macros'
clock pins, charged on every clk_core edge whether the macro is accessed or
not (see the power record). Each SRAM wrapper now has a clock gate enabled
by the macro's chip enable, and register groups that idle for long stretches
have gates enabled by their load conditions. The goal is at most 41.0 mW at
TT with every target of release 2.1 kept. Runs 52 to 57 reached the power
goal on a core that the smaller netlist had shrunk. Run 58 restored release
1.0's outline, and runs 59 and 60 brought the clk_core pulse back within its
400 ps at SS on it. Run 60's layout is release 2.2: 37.13 mW at TT (run 63).

Layouts
-------

.. image:: release_2_2.png
   :width: 360

Run 60's routed layout (``make image``), with the outline, pins and macro
places of release 2.1.

Each run is ``make final`` and ``make clock-report`` at SS, TT and FF on the
router's extraction. Setup and hold are the layout flow's final report in the
full mode. Power is ``signoff run --only power`` at TT on the workload.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Power (mW)
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Gate and leaf at SS (ps)
     - Bench pulse high/low at SS (ps)
     - at TT
     - at FF
   * - 47
     - release 2.1
     - 55.02
     - 342.1
     - 20.6
     - 67.6
     - 401.5
     - 402.5
     - 403.0
   * - 52
     - 8 macro gates, 28 register group gates
     - 35.17
     - 367.2
     - 36.8
     - 79.0
     - 399.1 / 399.5
     - not run
     - not run
   * - 53
     - macro gates fed one stage higher
     - not run
     - 358.1
     - 38.9
     - 76.9
     - 399.9 / 399.3
     - 402.5 / 399.8
     - 403.3 / 400.6
   * - 54
     - no gates below the IFFT's own gate
     - not run
     - 344.8
     - 49.2
     - 83.2
     - 401.0 / 397.9
     - 402.4 / 400.5
     - 403.2 / 400.0
   * - 55
     - no gates on the report queue's entries
     - 36.88
     - 347.3
     - 47.9
     - 87.0
     - 398.9 / 398.2
     - 402.5 / 401.3
     - 403.3 / 401.3
   * - 56
     - no gate of its own at the accumulator's macro
     - 36.98
     - 345.5
     - 37.1
     - 80.0
     - 401.1 / 399.3
     - 402.5 / 401.2
     - 403.3 / 401.5
   * - 57
     - the switch's merge in SLVT
     - 36.98
     - 343.2
     - 36.4
     - 80.5
     - 400.1 / 400.5
     - 401.9 / 401.6
     - 402.9 / 401.9
   * - 58
     - the outline of release 1.0
     - not run
     - 346.2
     - 35.6
     - 82.3
     - 398.7 / 399.9
     - 401.9 / 401.9
     - 402.9 / 402.5
   * - 59
     - macro gates as ICGx8DC
     - not run
     - 347.6
     - 56.7
     - 82.4
     - 400.7 / 399.9
     - 401.9 / 402.0
     - 402.9 / 402.7
   * - 60
     - BUFx24 at the clock root only
     - see the release runs
     - 350.0
     - 68.0
     - 71.3
     - 400.6 / 401.5
     - 401.9 / 401.9
     - 402.9 / 401.2

Setup and hold met in the router's final report of every run (run 52
+23.1/+12.7 ps, run 53 +7.9/+12.9, run 54 +14.3/+12.4, run 55 +16.7/+6.5,
run 56 +10.8/+12.5, run 57 +24.6/+12.3, run 58 +15.6/+12.2, run 59
+20.6/+12.3, run 60 +14.0/+12.4). The first row is release 2.1's, whose bench
pulse is given as its shortest phase. The sign-off's timing, DRC, LVS and IR
checks were not run on runs 52 to 59.

Run 52
------

The macro gates took the place of the buffer that hangs each macro clock pin
on the register tree, fed from the nearest leaf buffer's input. A gate takes
about 48 ps at SS where the buffer took 31.5, so the eight macros came out at
354 to 367 ps of insertion. The gates also delay their rising output 2.2 to
4.6 ps more than the falling one, which shortens the high phase at the
macros, and the gates in series under the IFFT's gate lengthened the low
phase by up to 5.5 ps. The clock report first passed this layout at 251.5 ps
of insertion, because its router branch had lost the wire extraction; the
figures above are from the restored report.

Power fell from 55.02 to 35.17 mW (energy over the workload from 14.533 to
9.290 uJ). The macros' Liberty power fell from 14.70 to 2.30 mW, registers
from 11.04 to 5.57 mW and the clock tree from 4.57 to 2.77 mW.

Runs 53 to 55
-------------

Run 53 feeds each macro gate from the input of the leaf buffer's driver,
which brings the macros within the registers' insertion. The tree builder
then balanced every sink to the deepest branch, the registers behind two
gates in series in the IFFT (358.1 ps at SS). Run 54 takes the register
gates out from under the IFFT's gate, and insertion passes at 344.8 ps. The
shortest low phase moved to the report queue's entries, whose eight gates of
64 registers each have small subtrees with the longest gate and leaf stage
(83.2 ps). Run 55 takes those gates out.

In run 55 the bench pulse misses at SS on both phases: the high phase at the
accumulator's macro, whose gate sits behind the power unit's own gate (fall
less rise -7.9 ps in all), and the low phase at the rotator's registers
(+6.0 ps), which sit behind the rotator's gate as in release 2.1. The other
macros lie between -3.3 and -5.9 ps. The spread of fall less rise across
the sinks is now about 14 ps, where the two phases leave 13.8 ps, so the tree
has no place for the switch that passes both. The gate and leaf stage misses
its 70 ps budget at SS in every run.

Run 56
------

The accumulator's macro already sits behind the power unit's gate, which is
open only near its accesses, so its own gate saved under 0.1 mW (0.078 mW of
clock power in release 2.1). Its wrapper is now built without the gate, and
every sink line of the pulse passes at SS (shortest high 401.2 ps at an RE
buffer macro, shortest low 400.9 ps). The bench pulse, which adds the change
of leg, still misses its low phase by 0.7 ps at SS, at the registers behind
the context unit's word gate (``u_ctx.u_load.word``). The spread of fall
less rise in the bench pulse is now -5.8 to +7.6 ps, 13.4 ps of the
13.8 ps that the two phases leave, with its middle 0.9 ps toward the low
phase.

Run 57
------

With the spread centred 0.9 ps toward the low phase, the switch's place in
the window is moved the other way. The merge of the clock switch takes SLVT
in the clock set-up, as in run 43, which moves its fall less rise from -5.3
to -6.2 ps late at SS. Every pulse line now passes at SS, TT and FF in the
router's timer (bench pulse 400.1 ps high at an RE buffer macro and 400.5 ps
low at ``u_ctx.u_load.word`` at SS), and insertion is 343.2 ps at SS with
36.4 ps of skew and 0.8 ps between clk_hi and clk_lo. The workload draws
36.98 mW at TT (9.768 uJ), 18.04 mW below release 2.1. The room on each
phase is under 1 ps, less than the 1.5 ps that release 2.1 had.

OpenSTA on run 57's routed DEF with the router's extraction (``make
clock-report-sta-routes``, with the core select's held arcs disabled as
timing edges) passes every pulse line as well and agrees with the router's
timer within 0.1 ps at SS::

    PASS  pulse/bench/slow: the bench's 406.9 ps pulse through either leg or a change of leg gives a
          shortest high phase of 400.1 ps at u_re_buf.g_bank[2].u_sram.u_macro/clk and a shortest low
          phase of 400.5 ps at u_ctx.u_load.word[78]$_DFF_P_/CLK, limit 400
    Clock pulse lines: all passed
    PASS  pulse_timers/full/slow/sinks/low: router 401.9 ps at u_ctx.u_load.word[78]$_DFF_P_/CLK,
          OpenSTA 401.8 ps at u_ctx.u_load.word[110]$_DFF_P_/CLK; lowest 401.8 ps, limit 400

Run 58: the outline of release 1.0
-----------------------------------

The floorplan sized the core from the netlist's cell area. Release 2.2's
netlist is smaller (11,117 um2 of cells against release 1.0's 11,457), so
runs 52 to 57 had a core of 306.18 x 204.12 um, and the abstract written from
run 57 moved every pin and the outline against release 2.1's LEF::

    <   SIZE 309.42 BY 206.28 ;
    >   SIZE 306.18 BY 204.12 ;

The outline is now set in the flow's configuration as release 1.0's, 309.42 x
206.28 um, and the floorplan still reports the size that the netlist would
give (52.0% of the frozen core for the netlist's macros and cells, with the
allowance for taps and the tree). The LEF written from this outline equals
release 2.1's byte for byte. On the larger core the pulse missed at SS. The
two IFFT store macros had a high phase of 398.7 ps, with fall less rise of
-8.2 ps at their pins (the switch -6.2 ps, the tree -1.9 ps). Their ICGx4
gates, each driving one macro pin, fall 2.9 ps faster than they rise. The low
phase was 399.9 ps at the RE buffer's output registers
(``u_re_buf.item_data``), below five lightly loaded BUFx16f and BUFx24 stages
that each fall 2.1 to 2.8 ps slower than they rise.

Run 59: macro gates as ICGx8DC
------------------------------

Each macro gate was swapped in a timing session on run 58's routed database,
with the router's extraction, and the macro pin's phases read at SS:

.. list-table::
   :header-rows: 1

   * - Gate at ``u_ifft.g_bank[0]``
     - High phase, late (ps)
     - High phase, early (ps)
   * - ICGx4 (SLVT, runs 52 to 58)
     - 398.72
     - 399.66
   * - ICGx5
     - 399.98
     - 400.14
   * - ICGx6p67DC
     - 401.42
     - 403.29
   * - ICGx8DC
     - 402.11
     - 403.94
   * - ICGx8DC in LVT
     - 400.15
     - 402.23

The flow now puts ICGx8DC in SLVT at every macro gate. In run 59 the macros'
fall less rise lies between -1.9 and -4.9 ps at SS. The gate is about 18 ps
faster, so the macros are clocked earlier and skew rose to 56.7 ps. The
shortest low phase stayed at the RE buffer's output registers.

Run 60: BUFx24 at the clock root only
-------------------------------------

Swapping single buffers of that branch in the same way on run 59's database
showed the cause: the last two stages as BUFx12f in the place of BUFx24 cut
the registers' fall less rise by 2.3 and 1.7 ps at SS, and their arrival by
4 ps. BUFx24 is now the root buffer only, and the tree builder takes BUFx16f,
BUFx12f and BUFx6f below it. The tree's share of fall less rise across the sinks
spread over 12.5 ps late at SS in run 58 and 10.2 ps in run 59, and over
7.4 ps now, and every pulse line passes at SS, TT
and FF in the router's timer::

    PASS  pulse/bench/slow: the bench's 406.9 ps pulse through either leg or a change of leg gives a
          shortest high phase of 400.6 ps at u_clk.u_core_select/Y and a shortest low phase of 401.5 ps
          at u_cmp.ps_rd_data[105]$_DFF_P_/CLK, limit 400
    late: the switch's own distortion must lie in -8.4 to -2.0 ps

The switch itself now gives the shortest high phase, and the window left for
it is 6.4 ps wide where run 58 left 1.3 ps. The price is insertion, which is
350.0 ps at SS at ``u_drift.correction[10]``, with no room under the 350 ps
target, and skew of 68.0 ps. The gate and leaf stage fell to 71.3 ps at SS.
Rebuilt from commit a6132c4 with the settings committed, the flow gave the
same final DEF.

Run 62, not kept: lightly loaded buffers sized down
----------------------------------------------------

To win back insertion, BUFx24 went back into the tree builder's list, and
after the tree each BUFx24 or BUFx16f below the root that drives at most four
buffers or 32 sinks was swapped to BUFx12f (19 buffers). Insertion fell to
348.5 ps at SS and skew to 56.9 ps, but the gate and leaf stage rose to
82.0 ps and setup to +11.1 ps, and the bench pulse stayed where run 60 has
it (400.7 ps high at the switch, 401.6 ps low). In both layouts the shortest
high phase is the switch's own output, which the tree cannot move. The
merge in LVT would centre the switch in its window (+1.0 ps of fall less
rise at SS, measured by a swap on run 59's database), but its switch
stage was 61.5 ps at SS in release 2.1 against 59.4 ps now, and neither
layout has 2 ps of insertion to spare. Run 60 is kept.

Release runs
------------

Run 63: ``signoff run --record`` in the working copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first sign-off of release 2.2, on run 60's layout with its views
committed (commit 0d80fff). Every check passed, and the moved figures were
written to ``runs/signoff.csv``::

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ibiza_prs: 29 passed; not applicable: frozen, antenna, levels, faults, record

The moved figures: power 37.13 mW (was 55.02 mW), setup +22.4 ps (+28.4),
hold +9.8 ps (+9.1), cell area 12,319 um2 (12,727), wire length 591,697 um
(633,765), 67,909 cells after synthesis (74,954), 113,637 timed endpoints
(113,561) and 4,424 excepted endpoints (5,402). The die area and outline are
release 2.1's.

Run 64: ``make signoff CPUS=0-7 THREADS=8`` in a fresh clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of commit e144364 with an empty build folder (96 minutes, CI
beside it for 12 of them). It rebuilt run 60's layout (the same final DEF, and
the clock report's figures to the digit), and the record matched in full:

.. code-block:: text

   PASS  rebuilt      15 of 15 items passed, 3 s
   PASS  bench        19 of 19 items passed, 96 s
   PASS  slack        66 of 66 items passed, 304 s
   PASS  equiv        6 of 6 items passed, 446 s
   PASS  lvs          7 of 7 items passed, 448 s
   PASS  gatesim      24 of 24 items passed, 909 s
   PASS  power        6 of 6 items passed, 992 s
   PASS  drc          3 of 3 items passed, 1172 s
   PASS  ir           2 of 2 items passed, 1214 s
   PASS  mutants      2 of 2 items passed, 1312 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ibiza_prs: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks that followed ended::

   missed: clock-report clock-report-sta
   12 passed, 2 failed

Both misses are rows of ``signoff/pending``. The router's clock report fails
the trunk budget (255.2 ps at SS) and the gate and leaf budget (71.3 ps),
and passes every pulse line (bench pulse 400.6 ps high and 401.5 ps low at
SS). ``make clock-report-sta`` misses the low phase with the sign-off's
parasitics (394.3 ps at SS), and ``make clock-report-sta-routes`` passes
every line. ``make ir-drop`` read 0.51% on VDD and 0.49% on VSS at SS, and
``make check-views`` passed every model (most optimistic -1.5 ps, most
pessimistic +17.4 ps).

The release faults were read against this build before ``--release``. The
utilization fault expected ``utilization: 42.``, which release 2.1's 53.1%
gave on a die 25% wider. Release 2.2's 52.4% gives 41.9%, so the fault now
expects the check's failure line (``FAIL  utilization:``), which the damaged
DEF was seen to print.

Run 65: ``--release``, cut off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ibiza_prs.toml --release`` started on run 64's build
with the clone brought to commit 0b685b0. The machine was shut down while it
ran, so it ended with no verdict, and run 64's build went with the machine.

Run 66: ``make signoff CPUS=0-7 THREADS=8`` in a fresh clone, on a new machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of commit 0b685b0 with an empty build folder on the machine
that replaced run 64's. Synthesis and the layout stages took 8 minutes, the
views and the sign-off 58 (with continuous integration beside it for 20 of
them) and the project's own checks    missed: clock-report clock-report-sta
   12 passed, 2 failed_MINUTES. It rebuilt run 60's layout: the record matched in
full, and the clock report gave run 60's figures to the digit (insertion
350.0 ps, skew 68.0 ps, match 0.9 ps, trunk 255.2 ps, gate and leaf 71.3 ps,
bench pulse 400.6 ps high and 401.5 ps low at SS).

.. code-block:: text

   PASS  rebuilt      15 of 15 items passed, 5 s
   PASS  bench        19 of 19 items passed, 176 s
   PASS  slack        66 of 66 items passed, 772 s
   PASS  lvs          7 of 7 items passed, 975 s
   PASS  equiv        6 of 6 items passed, 1178 s
   PASS  gatesim      24 of 24 items passed, 1890 s
   PASS  power        6 of 6 items passed, 1907 s
   PASS  ir           2 of 2 items passed, 2676 s
   PASS  drc          3 of 3 items passed, 2946 s
   PASS  mutants      2 of 2 items passed, 3038 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ibiza_prs: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks that followed ended::

   missed: clock-report clock-report-sta
   12 passed, 2 failed

The misses are the rows of ``signoff/pending``, as in run 64, with the same
figures: the trunk and the gate and leaf budgets in the router's clock
report, and the low phase at 394.3 ps at SS in OpenSTA with the sign-off's
parasitics. ``make ir-drop`` read 0.51% on VDD and 0.49% on VSS, and ``make
check-views`` passed every model (most optimistic -1.5 ps, most pessimistic
+17.4 ps). The mutant survivors were run 64's: 5, 25 and 26 of all, and 102,
104 and 110 of control. Before routing,
at the clock tree stage, the gate and leaf stage was 68.7 ps, at
``u_pwr.acc_word[92]``. ``make gate-size-probe`` on this layout swapped the
status registers' gate cell in place on the routes and timed the late
arrival at ``u_regs.u_core.status_held[33]`` at SS: -0.7 ps with ICGx5,
-4.6 ps with ICGx5p33DC and -7.6 ps with ICGx8DC, against ICGx4. The probe
neither places nor routes the new cell, and its skew and pulse lines were
not measured. No layout was built with it, since every release run would
then be needed again.

Run 67: ``signoff run signoff/ibiza_prs.toml --release`` on run 66's build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 66's build with the clone brought to commit 493433e (68 minutes), after
the project's own checks of run 66 had ended. The commits after 0b685b0 add
the bound check of the gates' test enables to ``make bench-checks``, the
virtual environment of continuous integration, ``make gate-size-probe`` and
the gate and leaf row's new text; none changes the RTL, the constraints, the
flow, the sign-off's bench or the views. Every planted fault was caught, and
the record matched in full:

.. code-block:: text

   PASS  rebuilt      15 of 15 items passed, 6 s
   PASS  lvs          7 of 7 items passed, 605 s
   PASS  bench        19 of 19 items passed, 883 s
   PASS  equiv        6 of 6 items passed, 898 s
   PASS  slack        66 of 66 items passed, 927 s
   PASS  power        6 of 6 items passed, 1392 s
   PASS  ir           2 of 2 items passed, 1774 s
   PASS  gatesim      24 of 24 items passed, 2541 s
   PASS  drc          3 of 3 items passed, 3193 s
   PASS  mutants      2 of 2 items passed, 3482 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       14 of 14 items passed, 547 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=37.127 ...
   SIGNOFF PASS ibiza_prs: 31 passed; not applicable: frozen, antenna, levels

Release 2.2 is commit 493433e.

Continuous integration on the new machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the machine of run 66, ``.ci/run`` stopped before ``make test``: with the
system's PATH, ``python3`` is a Python that its distribution manages, and pip
refuses to install beside it. The run now installs pytest and NumPy into a
virtual environment of its own and puts it first on PATH. With an empty HOME
and the system's PATH it gave ``9 passed, 0 failed`` in a fresh clone of
commit 4565765 with the changed file, and again in one of 493433e (20
minutes each, beside run 66).

Runs 68 and 69, after the release: larger register-group gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two layouts built from synthesis on commit 5af23fb with one line of
``flow/pre_cts.tcl`` changed, where the clock set-up sizes the units' gates,
to judge the gate and leaf row. Neither change is committed, because the
views and the record of release 2.2 belong to run 60's layout, and a new
layout needs the views, the record and the release runs again. ``make final``
and ``make clock-report``, 8 minutes each, in clones with
``CPUS=0-6 THREADS=7`` and ``CPUS=7-13 THREADS=7`` side by side.

.. list-table::
   :header-rows: 1

   * - Figure at SS, routed (router)
     - Run 60, release 2.2
     - Run 68: status gate ICGx5p33DC
     - Run 69: every unit and group gate ICGx5p33DC
   * - insertion, full mode
     - 350.0 ps
     - 342.1 ps
     - 342.5 ps
   * - skew
     - 68.0 ps
     - 59.9 ps
     - 71.4 ps
   * - clk_hi and clk_lo match
     - 0.9 ps
     - 0.8 ps
     - 0.8 ps
   * - trunk (budget 110 ps)
     - 255.2 ps
     - 244.9 ps
     - 247.3 ps
   * - gate and leaf (budget 70 ps)
     - 71.3 ps
     - 68.9 ps, at ``u_pwr.mem_wdata[11]``
     - 71.5 ps, at ``u_re_buf.g_out[1].data[130]``
   * - bench pulse, high and low
     - 400.6 and 401.5 ps
     - 400.7 and 401.2 ps
     - 400.5 and 401.4 ps
   * - setup and hold at the router's last report
     - +14.0 and +12.4 ps
     - +10.6 and +13.1 ps
     - +19.7 and +12.2 ps
   * - cell area
     - 33,467 um2
     - 33,431 um2
     - 33,518 um2

Run 68 passes every line of the clock report at SS, TT and FF but the trunk
budget (TT: bench pulse 401.9 and 401.2 ps; FF: 402.9 and 401.2 ps; the
shift mode's shortest phase 4993.6 ps at SS), with no DRC violation after
detailed routing. Its clock report at the clock tree stage, before routing,
missed insertion (360.6 ps) and the bench pulse's low phase (394.4 ps), which
the routed layout meets, as run 66's clock tree stage missed them too
(362.1 ps and 393.8 ps) with the routed layout meeting both. Run
69 misses the gate and leaf budget at the RE buffer's output registers. The
change of run 68 is, in the loop that gives the units' gates their size::

   fast_flavour $inst [expr {[string match u_clk.* [$inst getName]] ? "x2" :
       [string match u_regs.u_core.u_status_gate.* [$inst getName]] ? "x5p33DC" : "x4"}]

Run 68 is the candidate for the next layout of this RTL. The sign-off, the
views, OpenSTA's pulse lines, the IR drop and the power of run 68 were not
run.

Open
----

- The gate and leaf stage budget at SS (71.3 ps against 70, runs 64 and 66),
  at the status registers behind their gate. Run 68, not released, meets it
  with a larger status gate.
- The trunk stage budget, as in release 2.1 (255.2 ps at SS, run 64).
- The pulse in OpenSTA with the sign-off's parasitics (394.3 ps at SS, run
  64), a ``tool:`` row.
- Insertion at SS is 350.0 ps with no room, and the pulse has 0.6 ps of room
  at the switch's output in the router's timer.
- Two kinds of clock gate mutant survive the sign-off's mutant check, since
  the gate then stays open, which changes power and not function. A gate's
  enable held at 1 (the earlier run's survivor) is caught by the bound edge
  check of ``make bench-checks``. The IFFT gate's test enable held at 1
  (survivor 25 of runs 63 and 64) was applied to a copy of the RTL and
  passed ``make bench-checks`` too, because the bound edge check is disabled
  while the gate's own test enable is high. A bound check of every gate's
  test enable against the block's scan_en (``tb/tb_gate_test_enable.sv``)
  now fails all runs of ``make bench-checks`` on that copy and passes them
  on the release's RTL; the sign-off's mutant count does not include it.
