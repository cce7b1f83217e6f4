Release 2.3: faults at the ports and in the crossings
=====================================================

Release 2.3 mends nine faults of release 2.2's RTL that tests at the ports
and a reading of the clock-domain crossings showed, rewrites the crossing
entries of the sign-off configuration to say what the mended netlist does,
and corrects the interface and the plan where a reader had to guess. The
layout is built again from synthesis with release 2.2's outline, pins, macro
places and power grid, and the LEF is release 2.2's byte for byte. Run 73's
layout is release 2.3.

The mends
---------

Each fault has a bench that fails on release 2.2's RTL and passes on the
mended RTL (see the record of the own checks, Release 2.3, for the failing
lines). The benches run in ``make unit``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause and mend
     - Bench, before and after
   * - rpt_valid high with stale reports after a core reset
     - rpt_valid was gated by the raw rst_core_n only, and the queue was
       cleared from the first to fourth clk_core edge after the restart.
       u_pwr has its own reset synchroniser and two plain stages for the
       report port, which close rpt_valid and the pop from the assertion
       through the fourth edge after the restart.
     - ``core_reset_tb``: 146 passed and 9 failed, then 155 passed
   * - the ending re_sos did not end RE capture
     - ctx cleared capture_en two cycles after re_buf took the ending
       re_sos. re_buf now reports the re_sos that it takes in the same
       cycle, and ctx closes capture before the next RE.
     - ``window_end_tb``: 11 passed and 14 failed, then 25 passed;
       ``ctx_tb`` fails, then passes
   * - core-fed registers read reset values after aresetn
     - the AXI side's copy of the core status was cleared by aresetn. Only a
       core reset clears it now.
     - ``link_block_tb``: 4 wrong reads, then none
   * - the rate correction moved the estimate away from the sleep clock
     - the sign of the correction in the plan, the model and u_drift. The
       correction is now subtracted.
     - ``drift_rate_tb``: error -40 to -122.5 clk_hi cycles a period, then
       between -40 and -10; the locked bench's drift run fails, then passes
   * - a clk_sel change in the end-of-window steps still gave reports and
       compression
     - the end-of-window sequencer had no abort. It stops at the window
       abort, with its tap stream and the report push.
     - ``clk_abort_tb``: 3207 passed and 8 failed, then 3215 passed;
       ``pwr_tb`` aborts the sequencer in each state
   * - a command racing a stop of clk_core acted and was answered SLVERR
     - the working set loaded and START pulsed before the answer rose. The
       verdict and a due bit now cross two clk_core edges before the answer,
       the command acts at the answer's edge, and a command whose due bit
       was seen when the stop was declared is answered from its verdict.
     - ``link_block_tb``: 5 of 112 answered SLVERR with their effect, then
       none
   * - a profile-store read racing a core reset returned 0 with OKAY
     - the link reset cleared the answer word while the AXI side still took
       it, and the AXI side weighed the answer before CORE_READY. The answer
       registers have no reset now, and the read step takes CORE_READY
       first.
     - ``link_block_tb``: 3 of 64 reads OKAY with 0, then none
   * - the link's reset synchronisers had no plain stages
     - every reset synchroniser of the link (rst_core_n, aresetn and the
       cancel on clk_core, rst_core_n on aclk) now has two plain stages, and
       the configuration gate's enable comes from registers alone (the
       design review's row G3).
     - ``link_reset_tb``: 54 passed and 89 failed, then 143 passed
   * - the sleep count reached the core out of step, and its reset was not
       Gray-coded
     - rst_sleep_n forced the Gray bus to zero at any time. It now forces
       only the restart flag, the sleep reset clears the count at a
       clk_sleep edge, and the count and flag take the same number of
       stages into the core, the count's last stage taking a value only
       when two samples agree.
     - ``sleep_crossing_tb``: 3735 passed and 39 failed, then 3842 passed

The first mend of the register link (commit d0f47ac) could leave a command
unanswered for good: with clk_core stopped a few edges before the answer and
restarted while CORE_READY was low, the wait after the loss started again
when CORE_READY returned, and the core's sequencer had been reset. An added
sweep of ``link_block_tb`` showed it (``write to 004 not answered``), and
commit 8df51f5 lets the wait run to its end and takes the due bit when the
stop is declared. The sweep restarts clk_core 0 to 20 aclk cycles after
CORE_READY falls, after each of the last edges before the answer of a COMMIT
and a START, at both rates: every command is answered, OKAY with its effect
or SLVERR without it (462 rounds).

The answer times of core accesses are now given by case in the interface,
since a command caught by a stop of clk_core waits out that loss. Their
bounds were derived from the link's steps with coincident edges and late
synchronisers allowed for, and ``link_block_tb`` and ``axi_regs_tb`` hold
every access to them. The largest times seen are 14 and 23 aclk cycles with
clk_core running, and 41 and 49 with clk_core stopped, at full and half rate.

With the mended RTL, ``make unit`` passes 46 of 46 (seeds 1 and 2), every
run of ``make bench-checks`` passes (12 of 12, the drift run included),
``make xcheck`` passes, and the model's tests pass (70).

Crossing entries
----------------

The crossing entries of release 2.2 passed the sign-off's check with reasons
that held only in part. The reset entry claimed two plain stages for every
reset synchroniser, the qualified answer entry claimed a still answer word
under a core reset, and the sleep entries called the count Gray-coded
through a reset. Run 70, the first layout of the mended RTL, failed the
check on four items:

::

   fail unlisted/full: 1 crossings with no [[crossing]] entry: u_regs.u_core.answer_due (clk_hi) to u_regs.u_bus.u_due_sync.stage[0] (aclk)
   fail reset/rst_core_n: rst_core_n to u_pwr.u_queue.count[0]: stage 1 of 2 (u_pwr.u_queue.count[0]) must feed one flip-flop of its own clock and nothing else
   fail synchroniser/u_regs.u_bus.request: ... logic between stage 1 (u_regs.u_core.u_request_sync.stage[0]) and u_regs.u_core.u_request_sync.stage[1] takes u_regs.u_core.u_run_sync.g_stages.stage[1] (a clear or an enable goes under gated_by)

The entries now list the due bit, name the cancel's plain stage as a clear of
the link's synchronisers, and give the report port's synchroniser into the
report queue an entry of its own (scheme other, to ``u_pwr.u_queue``): it
closes the pop from the assertion of rst_core_n on, clk_core stops while the
reset is low, and the core reset that follows clears the queue before
rpt_valid opens. Each reason states what the netlist does. The check passes
on runs 71 and 73 (15 items).

Layouts
-------

Each run is ``make final`` from synthesis and ``make clock-report`` at SS,
TT and FF on the router's extraction. Setup and hold are the route stage's
last report in the router's timer.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, hold (ps)
     - Insertion, skew at SS (ps)
     - Gate and leaf at SS (ps)
     - Bench pulse high/low at SS, TT, FF (ps)
   * - 70
     - mended RTL before commit 8df51f5
     - +9.7, +12.3
     - 340.8, 62.8
     - 79.4
     - 400.7/401.0 at SS, passing at TT and FF
   * - 71
     - release 2.3's RTL
     - +14.1, +12.3
     - 346.4, 62.9
     - 72.3
     - 400.6/398.8, 401.9/399.1, 402.9/398.7
   * - 72
     - the status gate as ICGx5p33DC
     - -2.4, +11.8
     - 342.7, 62.7
     - 86.1
     - 400.5/401.7, 401.9/401.3, 402.9/400.3
   * - 73
     - as 72, with 10 ps of setup margin in the route stage's repair
     - +12.4, +11.2
     - 342.7, 62.7
     - 86.1
     - 400.5/401.7, 401.9/401.3, 402.9/400.3

Run 71 missed the bench pulse's low phase by up to 1.3 ps, at the RE buffer's
output registers at SS and at a scan lockup latch at FF, while its high phase
at the switch's output was 400.6 ps, so moving the switch could not help. The
tree's fall-less-rise grows on many sinks at once (123 sinks within 1.5 ps of
the worst at SS, behind six leaf buffers), and it differs by about 2 ps
between runs 70 and 71, whose netlists differ in a few gates of the register
link. The status gate as ICGx5p33DC, the change that run 68 tried on release
2.2 for the gate and leaf stage, gave run 72's tree, on which every pulse line
passes with 0.3 to 0.5 ps of room. That tree is kept because it passes, and
not because its cause was found: the pulse room stays within a fraction of a
picosecond, and the next netlist change needs the clock report again.

Run 72 ended the route stage at -2.4 ps of setup, and the sign-off read -7.3
ps at SS on five endpoints of the core reset (``u_clk.core_delay[1]`` into
``u_regs.u_core.op_cmd[2]``). The route stage's setup repair now keeps 10 ps
of margin, and run 73, which restarts from run 72's clock tree, ends it at
+12.4 ps, with its clock report equal to run 72's.

The gate and leaf stage moved to the RE buffer's write data in runs 72 and
73 (86.1 ps behind the RE buffer's write group gate, four leaves of 64
sinks), and the trunk to a scan lockup latch (267.1 ps). Both are plan
budgets that release 2.2 also missed, and stay open.

Sign-off and release runs
-------------------------

Run 74 is ``signoff run --record`` on run 73's build with its views
committed: SIGNOFF PASS (29 passed), 16 figures written to
``runs/signoff.csv``. Run 75, ``--release`` on the same build, failed the
planted faults (6 of 14) and passed every other check with the record 18 of
18: that build had not run the project's own checks, so six faults found no
placed DEF or netlist to damage, and two entries no longer fitted the
release (see the record of the own checks, Release 2.3).

Run 76 is ``make signoff CPUS=0-7 THREADS=8`` in a fresh clone of commit
c60c164 with an empty build folder. It rebuilt run 73's layout: the clock
report, the views and every figure of the sign-off equal runs 73 and 74. Its
sign-off run failed only the record, which was committed after the clone
(``fail excepted_endpoints: 3732, recorded as 4424``). Its own checks gave 11
passed and 3 failed, each miss on a row of ``signoff/pending``:

::

   FAIL  stage/full/slow/trunk: 267.1 ps at scan_lockup_1/CLK, limit 110
   FAIL  stage/full/slow/gate and leaf: 86.1 ps at u_re_buf.bank_wdata[109]$_DFF_P_/CLK, limit 70
   FAIL  pulse_timers/bench/slow/all/low: router 401.7 ps at u_re_buf.g_out[3].data[147]$_DFF_P_/CLK, OpenSTA 393.1 ps at u_re_buf.g_out[3].data[228]$_DFF_P_/CLK; lowest 393.1 ps, limit 400
   FAIL  abstract/full/SS: 1018 arcs of 247 ports, most optimistic +1.8 ps at scan_out[5] clk_hi early_rising fall (limit 3), most pessimistic +21.1 ps at s_axi_araddr[6] aclk hold_rising fall (limit 20)

The gate simulation, the scan shift of the final netlist (16 chains of 957
or 958 flip-flops, 15,319 in all), the X check, the clock paths, the SLVT
share (8.7%), the utilization (52.4%), ``make ir-drop`` (0.77% on VDD and
0.84% on VSS), the OpenSTA pulse lines with the router's extraction, the
floorplan check, and the scan shift and equivalence of the placed netlist
pass.

Run 77 is ``signoff run signoff/ibiza_prs.toml --release`` once on run
76's build with the clone brought to commit fca1002, after run 76's own
checks had ended:

::

   PASS  faults       14 of 14 items passed, 413 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ibiza_prs: 31 passed; not applicable: frozen, antenna, levels

Release 2.3 is commit fca1002.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3 (runs 74 and 76)
     - Release 2.2 (runs 63 and 66)
   * - power at TT on the workload
     - 36.97 mW (9.77 uJ)
     - 37.13 mW (9.81 uJ)
   * - setup, hold
     - +17.0 ps, +9.6 ps
     - +22.4 ps, +9.8 ps
   * - insertion, skew at SS
     - 342.7 ps, 62.7 ps
     - 350.0 ps, 68.0 ps
   * - bench pulse, router, SS
     - 400.5 ps high, 401.7 ps low
     - 400.6 ps high, 401.5 ps low
   * - IR drop, sign-off and ``make ir-drop``
     - 0.43/0.48%, 0.77/0.84%
     - 0.28/0.30%, 0.51/0.49%
   * - cell area, placed cells
     - 12,298 um2, 80,821
     - 12,319 um2, 81,448
   * - coverage, lines and branches
     - 98.8%, 98.6%
     - 99.0%, 98.9%
   * - mutants caught
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

Not checked
-----------

The benches of release 2.3 run on the RTL only, with hierarchical probes, so
they cannot run on the netlist. No bench simulates a metastable or late
synchroniser, the sleep count's agreeing-samples stage, or an access
overlapped by one of the other channel across a stop of clk_core. ``make
signoff`` was run once, in a fresh clone of a commit before the record; the
release run then read the committed record on that build.
