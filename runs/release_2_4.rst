Release 2.4: end-of-window release
==================================

Release 2.3 mended nine faults of release 2.2, two of them in part. A clk_sel
change during the end-of-window steps stopped the steps, but the reports
already queued and the profile-store groups already written by the aborted
window stayed. The sleep count's stage that takes a count only when two
samples agree, which keeps the one multi-bit step of the Gray bus (the clear
of a sleep reset) out of the core, was exercised by no bench. Release 2.4
mends the first in the RTL and adds a bench for the second. The layout is
built again from synthesis with the flow of release 2.3, and run 78's layout
is release 2.4.

The abort in the end-of-window steps
------------------------------------

Stopping the steps could not undo what they had done, and the profile store
has no spare region to write a window into first. The steps are therefore
split at one clk_core edge, the release (see the plan, End of a window):

* u_pwr finds the peak and first arrival of every TRP with a profile and
  pushes its report into the queue behind a commit pointer, so rpt_valid
  does not see it. A TRP without a profile is skipped in one cycle.
* At the release the commit pointer takes the write pointer, the window's
  dropped reports are counted, and ctx starts the drift update.
* The taps of every TRP are then read a third time for the compression into
  the profile store, zeros for a TRP without a profile.

ctx aborts a window on a clk_sel change only before the release. The abort
sets the write pointer back to the commit pointer and drops the held
reports' drops, so an aborted window leaves no report, no profile-store word
and no drift update. After the release nothing in the steps depends on the
rate, except the drift unit's end steps, which read n_half two edges after
the window end to convert the peak position. They now use the rate kept at
the window start. That race existed in release 2.3 too, for a change right
after a window (the design review's row E2).

The steps take 256 more cycles for each TRP with a profile, and the first
report of a window comes after the report steps of every TRP instead of the
first (2,117 cycles after the steps start for four TRPs in
``clk_abort_tb``).

.. list-table::
   :header-rows: 1

   * - Bench
     - Release 2.3's RTL
     - Release 2.4's RTL
   * - ``clk_abort_tb``: aborts early, in the middle and late in the steps,
       changes after the release, and a sweep of six edges up to the release
     - 26878 passed, 20 failed (``late abort to full rate: 128
       profile-store words differ``)
     - 27843 passed (seed 1), 27836 passed (seed 2); in the sweep of seed
       1 four changes aborted and two completed, none in part
   * - ``drift_tb``: n_half changed 0 to 3 cycles after the window end
     - 6 errors (``period 8de48000, want 91368000``)
     - pass
   * - ``pwr_tb`` and ``ctx_tb``: held reports, aborts in each state before
       the release, drops at the release, no abort after it
     - cannot be built (no release port); each check fails on a changed
       copy (see the record of the own checks)
     - pass

The sleep count's agreeing samples
----------------------------------

``sleep_agree_tb`` runs clk_ctrl, sleep_cnt and drift at their real clock
periods and puts a corrupted sample at the core's synchroniser input at the
first clk_core edge after every change of the count: a bitwise mix of the
old count and 0 at the clear, other bits flipped at an ordinary step. The
core's count must only take values that the sleep domain held, step by one
or go to 0 at a clear, and no measurement or window start may take a
corrupted value. The bench passes on the RTL (856 passed) and fails on a copy
whose count stage loads at every cycle (558 passed, 807 failed: ``core sleep
count went from 20 to 16``). The Gray bus itself still changes several bits
at the clear, because the counter restarts at zero, and the clear comes only
while the restart flag is up.

Layout
------

Run 78 built the layout from synthesis with the flow unchanged. The
router's timing after the route stage was +21.7 ps setup and +12.1 ps hold,
and ``make clock-report`` passed every pulse line:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run 73 (release 2.3)
     - Run 78 (release 2.4)
   * - insertion
     - 342.7 ps
     - 341.0 ps
   * - skew
     - 62.7 ps
     - 52.6 ps
   * - trunk stage (budget 110 ps)
     - 267.1 ps
     - 247.3 ps
   * - gate and leaf stage (budget 70 ps)
     - 86.1 ps
     - 71.8 ps (``u_re_buf.g_out[0].data[237]``)
   * - bench pulse, high and low
     - 400.5 and 401.7 ps
     - 400.6 ps (at the switch) and 402.5 ps
   * - bench pulse at TT and FF
     - 401.9 and 401.3 ps, 402.9 and 400.4 ps
     - 401.9 and 401.6 ps, 402.9 and 401.0 ps

The hand-off views were written again from run 78, and the LEF is the same
file.

Sign-off
--------

Run 79, ``signoff run --record`` on run 78's build with its views
committed, ended in SIGNOFF PASS with 29 passed:

.. code-block:: text

   PASS  crossings    16 of 16 items passed, 412 s
   PASS  slack        66 of 66 items passed, 469 s
   PASS  bench        19 of 19 items passed, 629 s
   PASS  power        6 of 6 items passed, 986 s
   PASS  gatesim      24 of 24 items passed, 2155 s
   PASS  mutants      2 of 2 items passed, 2779 s
   SIGNOFF PASS ibiza_prs: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 74 (release 2.3)
     - Run 79 (release 2.4)
   * - setup, SS
     - +17.0 ps
     - +27.8 ps (full, in the IFFT's twiddle multiplier)
   * - hold, FF
     - +9.6 ps
     - +6.8 ps (a scan path into the RE buffer's output registers)
   * - power, workload at TT
     - 36.97 mW
     - 36.93 mW (9.80 uJ)
   * - IR drop, VDD and VSS
     - 0.43% and 0.48%
     - 0.35% and 0.36%
   * - max slew, SS
     - 249.3 ps
     - 257.4 ps
   * - coverage, lines and branches
     - 98.8% and 98.6%
     - 98.7% and 98.6%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 16 of 20
   * - synthesised cells, cell area
     - 67,068, 12,298 um2
     - 66,817, 12,242 um2

The mutant check's new survivors fail the unit benches when built as copies
(see the mutant record).

Release runs
------------

Run 80 is ``make signoff CPUS=7-14 THREADS=8`` in a fresh clone of commit
fcee181 with an empty build folder. It rebuilt run 78's layout with the same
clock figures, and every figure of its sign-off run equals run 79's. The
sign-off run failed only the record, which was committed after the clone.
The project's own checks gave 11 passed and 3 failed:

.. code-block:: text

   FAIL  stage/full/slow/trunk: 247.3 ps at u_ctx.u_load.pick_re[0][13]$_DFF_P_/CLK, limit 110
   FAIL  stage/full/slow/gate and leaf: 71.8 ps at u_re_buf.g_out[0].data[237]$_DFF_P_/CLK, limit 70
   FAIL  pulse_timers/bench/slow/all/low: router 402.5 ps at u_ctx.u_load.word[170]$_DFF_P_/CLK, OpenSTA 394.4 ps at u_ctx.u_load.word[182]$_DFF_P_/CLK; lowest 394.4 ps, limit 400
   FAIL  abstract/shift/SS: 1012 arcs of 247 ports, most optimistic -0.7 ps at scan_en scan_clk setup_rising fall (limit 3), most pessimistic -20.6 ps at rpt_valid rst_core_n combinational_early rise (limit 20)
   11 passed, 3 failed

The first three are the rows ``clock_stage_trunk``,
``clock_stage_gate_leaf`` and ``clock_pulse`` of ``signoff/pending``. The
last is the row ``abstract_pessimism``, whose item changed: release 2.3's
models missed the limit on the hold of an AXI address input at SS by 1.1 ps,
which now lies within it (+18.6 ps at ``s_axi_wdata[13]``), and the shift
model at SS now gives the early arc from rst_core_n to rpt_valid 380.0 ps
where flat timing gives 400.7 ps. The arc passes the report port's reset
synchroniser, which release 2.3 added and the test mode bypasses. Its cause
in the model writer was not traced.

The other own checks passed: OpenSTA with the router's extraction (bench
pulse 400.6 and 402.5 ps at SS), the clock paths, the bench on the final
netlist, the scan shift of the final netlist (16 chains of 957 or 958
flip-flops, 15,326 in all), the X check, the SLVT share (8.8%), the
utilization (52.3%), ``make ir-drop`` (0.51% on VDD and 0.50% on VSS), the
floorplan check, and the scan shift and equivalence of the placed netlist.
The sign-off's extraction of the clock trunk was measured again on run 79's
parasitics: the root net ``clknet_0__2802_`` has 1,775.6 ohm and 12.8 fF at
SS, against 489.1 ohm and 20.9 fF in the router's extraction, so the
``tool:`` row stays.

The two planted faults of the report queue no longer found their text in
the queue of release 2.4, which has no count register. They now damage the
commit pointer's test and reset (see the record of the own checks, Planted
faults), and both were run on damaged copies before the release run.

Run 81 is ``signoff run signoff/ibiza_prs.toml --release`` once on run 80's
build, with the clone brought to commit e38b73a:

.. code-block:: text

   PASS  faults       14 of 14 items passed, 421 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ibiza_prs: 31 passed; not applicable: frozen, antenna, levels

Release 2.4 is commit e38b73a. Four rows of ``signoff/pending`` stay open:
the trunk and the gate and leaf stage against the plan's budgets, the
clk_core pulse in OpenSTA with the sign-off's parasitics (``tool:``), and
the shift model's early arc from rst_core_n to rpt_valid.

