Own checks on bad inputs
========================

Each of the project's own checks was run once on an input with a known
fault, to see that it fails. The inputs were changed copies of ``rtl/``, of
the placed and final DEF of run 14, and of the final netlist of a layout
built between runs 13 and 14 (the same RTL, with an earlier scan stitch).
None of them is kept in the repository. The faults that the sign-off
plants again are described under Planted faults. The clock report was shown failing on a changed tree in
run 8 (see the clock tree and routing record).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``make unit``
     - ``pwr_queue`` reports itself non-empty only from two entries
       (``count > 1``)
     - ``unit: failed: pwr_tb seed 1, pwr_vectors seed 1``, 14 passed and
       2 failed
   * - ``make xcheck``
     - ``pwr_queue`` count left out of the reset
     - ``375308 samples of 22 control outputs, 375320 errors``
       (``rpt_valid=x`` from the first edge after release)
   * - ``make scan-shift``
     - final netlist with the SI pin of
       ``u_ctx.u_load.pick_re[1][17]`` (end of chain 6) tied low
     - chain 6 trace, stitch and shift fail: ``not in a chain:
       u_ctx.u_load.pick_re[1][17]``, ``scan_out[6] never follows
       scan_in[6]``, 30 passed and 3 failed
   * - ``make gatesim``
     - final netlist with the D pin of ``u_re_buf.item_data[23]`` tied low
     - ``workload FAIL``, report 0 power ``0079619e`` expected, ``00796ded``
       read
   * - ``make equivalence``
     - placed netlist with the D pin of ``u_pwr.acc_read_addr[0]`` tied
       low
     - no proof (``INCONCLUSIVE``, exit 2: no relation between the
       registers was found), so the target fails; the checker gave no
       counterexample
   * - ``make check-floorplan``
     - placed DEF with ``re_valid`` moved to the south edge
     - ``FAIL  pin sides and layers of 261 pins: re_valid on the south
       edge on M7``
   * - ``make slvt-share``
     - final DEF with every LVT and RVT cell renamed to its SLVT twin
     - ``FAIL  slvt_share: 100.0% of 83239 cells, limit 28%``
   * - ``make utilization``
     - final DEF with the die 25% wider
     - ``FAIL  utilization: 42.1% against 53% +- 3``
   * - ``make ir-drop``
     - final layout of run 15 with the VDD straps on M5 and M6 removed
       (97 shapes)
     - the grid's connectivity check stops the script (``PSM-0069``, 236,986
       cells cut off from VDD), exit 1
   * - ``make ir-drop``
     - a workload dump cut after its header, so that it holds no activity
     - ``IR drop: 0 of 17252 register outputs take their activity from
       header_only.vcd``, ``FAIL  ir: register outputs without activity from
       the workload``
   * - ``make check-view-sdc``
     - run 15's full.sdc, which sources the sign-off command's SDC procedures, beside the
       views' netlist and SPEF
     - ``FAIL  view_sdc/full``: ``Error: full.sdc sources
       /opt/signoff/sdc.tcl, which is not one of the views``
   * - ``make check-abstract``
     - full SS model of the run 15 layout, written with the constraints of
       commit 61521c2 (within the limits as written), with the first setup
       entry of ``re_valid`` lowered by 10 ps
     - ``FAIL  abstract/full/SS``: ``re_valid clk_hi setup rise: model
       -106.9 ps, flat -97.0 ps, -9.9 optimistic``
   * - ``make check-abstract`` on every port arc
     - shift SS model of run 22 with the hold group of ``scan_en`` removed,
       the first setup entry of ``scan_in[3]`` lowered by 10 ps and the
       late clock-to-output group of ``scan_out[1]`` related to clk_hi in
       place of scan_clk (``make check-abstract-shift-SS MODEL=...``)
     - ``FAIL  abstract/shift/SS``: ``scan_en scan_clk hold_rising rise:
       flat 168.0 ps, no arc in the model``, ``scan_in[3] scan_clk
       setup_rising rise: model -134.7 ps, flat -124.7 ps, -10.0
       optimistic``, ``scan_out[1] clk_hi late_rising rise: model 481.1 ps,
       no flat path`` and ``scan_out[1] scan_clk late_rising rise: flat
       481.2 ps, no arc in the model``, 7 failures in all
   * - ``make check-lef``
     - the views' LEF with the ``re_valid`` pin moved from M7 to M6
     - ``FAIL  pin shapes of 263 pins: re_valid differs`` and ``FAIL  pin
       sides and layers of 261 pins: re_valid on the north edge on M6``
   * - ``make clock-paths``
     - final layout of run 18 with the constraints of run 17, whose stop sits
       on the core select's output pin
     - ``FAIL  full: STA-1062``, and in each mode ``a clk_core clock path
       misses the clk_hi port`` (clk_lo, scan_clk); in the shift mode also
       ``ev_re_order$_SDFFE_PP0P_ is clocked by clk_hi as well as clk_core``
   * - ``make clock-report``, shortest pulse
     - final database of run 22 with ``u_clk.u_mux.u_merge`` swapped for
       OR2x4_ASAP7_75t_L
     - ``FAIL  pulse/full/typical/switch``: ``fall less rise +7.2 ps late``,
       ``shortest low 399.7 ps`` (403.0 ps and a pass on run 22), and +14.5
       ps at the switch output at SS
   * - ``make clock-report``, shortest pulse
     - run 22 with a copy of the half-mode constraints that gives clk_lo
       395 ps high (``-waveform {0 395}``)
     - ``FAIL  pulse/half/slow/switch``: ``from clk_lo at 395.0 ps high``,
       ``shortest high 399.0 ps``, and five of the six half-mode pulse lines
       fail
   * - ``make clock-report``, shortest pulse
     - run 22's sink tables with the late fall of one sink left empty
     - ``FAIL  pulse/full/typical: edge figures missing or unreadable at
       u_regs.u_core.u_axi_sync.second$_DFF_PN0_/CLK`` and ``FAIL
       pulse/bench/typical: needs the edge figures of both legs``
   * - ``make clock-report``, shortest pulse, inverting switch
     - final database of run 33 (release 2.0's RTL with the NOR2x1 LVT merge
       and BUFx4f in the tree)
     - ``FAIL  pulse/bench/slow``: ``shortest low phase of 399.6 ps at
       u_pwr.group_word[176]$_DFFE_PP_/CLK``, and the same line at TT
       (399.8 ps) and FF (399.6 ps); every leg's own lines pass
   * - ``make clock-report-sta``
     - release 2.0's layout with ``CLOCK_SPEF_DIR`` set to a folder that
       holds the sign-off's ``SS.spef`` and ``TT.spef`` but no ``FF.spef``,
       at the fast corner
     - ``FAIL  clock-sta/full/fast: no parasitics in
       .../FF.spef``, the same for the half and shift modes, ``FAIL
       pulse/full/fast: no table`` and ``FAIL  pulse_timers/sta:
       .../pulse.csv was written by the timer ''``, after 3 s
   * - ``make clock-pulse-timers``
     - the router's tables of release 2.0 with the late fall at the switch
       output 1.0 ps earlier in ``switch.full.slow.txt``, and
       ``scripts/clock_report.py`` run again on them
     - ``FAIL  pulse_timers/full/slow/switch/high: router 399.7 ps at
       u_clk.u_core_select/Y, OpenSTA 400.7 ps``, the same for the bench's
       high phase, 8 failed against 6 on the unchanged tables
   * - ``make clock-report-sta``, shift mode
     - OpenSTA's tables of release 2.0 with scan_clk 395 ps high in
       ``switch.shift.slow.txt``
     - ``FAIL  pulse/shift/slow/switch``: ``from scan_clk at 395.0 ps high``,
       ``shortest high 399.4 ps``, and ``FAIL
       pulse_timers/shift/slow/switch/high: router 5004.4 ps ..., OpenSTA
       399.4 ps``
   * - ``make clock-pulse-timers``
     - OpenSTA's ``pulse.csv`` of release 2.0 with an earlier date for its
       database
     - ``FAIL  pulse_timers/sta/database: .../6_final.def dated 1798000000
       in the table and 1798070052 now``
   * - ``make scan-shift-final``
     - final netlist of run 20 with spare flip-flop ``spare_ctx_0_sdfhx1_0``'s
       SI on scan_en in place of its tie cell
     - ``scan: spares FAIL  40 spare flip-flops off the chains with their
       inputs tied low; not tied: spare_ctx_0_sdfhx1_0``
   * - ``make check-floorplan``
     - placed DEF of commit 21fb6ff with the tie cell taken off the SI net of
       ``spare_ctx_0_sdfhx1_0``
     - ``FAIL  spare flip-flops tied off (40): spare_ctx_0_sdfhx1_0``
   * - ``make bench-checks``, ``one_write_per_word``
     - copy of ``rtl/`` with mutant 6 (``flush`` of ``re_buf`` on every new
       word index, accepted or not)
     - every run fails: ``RE buffer: bank write 0100 repeats a word already
       written in this symbol``; ``make unit`` fails ``re_buf_tb``
   * - ``make bench-checks``, ``eow_reset``
     - copy of ``rtl/`` with mutant 103 (``eow_trp`` of ``pwr`` not cleared
       by the core reset)
     - every run fails: ``power unit: end-of-window state 0, TRP x, count 0
       after a core reset``; ``make unit`` fails ``pwr_tb``
   * - ``make bench-checks``, ``gate_closed_when_idle``
     - copy of ``rtl/`` with mutant 110 (``busy`` of ``pwr_tap`` inverted)
     - every run fails: ``power unit: accumulator clock gate open with no tap
       for 12 cycles and no end-of-window step``; ``make unit`` fails
       ``pwr_tb``
   * - ``make gatesim``, held inputs of the clock selects
     - final netlist of the release 2.0 database with B2 of
       ``u_clk.u_aclk_select`` on ``clknet_0_aclk`` in place of test_mode,
       which leaves the select's output alone while scan_clk is low
       (``GATE_TESTS=axi``)
     - ``axi FAIL  exit 1``: ``held pin u_clk.u_aclk_select B2 reads 1 at
       86524.783 ns, held at 0 in the functional modes``, then ``changed
       from 1 to 0 at 86525.235 ns``. The bench's own checks pass, and the
       run ends with ``140422 failures of the checks bound into the units``
       and BENCH FAIL
   * - ``make scan-shift-final``, held inputs of the clock selects
     - final netlist of the release 2.0 database with A2 of
       ``u_clk.u_aclk_select`` on ``scan_in[0]`` in place of the inverted
       test_mode, which leaves the select's output alone while aclk is low
     - ``scan: held pins FAIL``: ``held pin u_clk.u_aclk_select A2 changed
       from 0 to 1 at 11.000 ns, held at 0 in shift mode``, and the
       simulation exits with 1. All 16 chains shift as traced, 34 passed
       and 2 failed
   * - ``make bench-checks``, held inputs of the clock selects
     - copy of ``rtl/`` with B2 of ``u_aclk_select`` on aclk
       (``BENCH_TESTS="axi test_clock"``)
     - both runs fail: ``held pin u_clk.u_aclk_select B2 reads 1 at
       86524.783 ns, held at 0 in the functional modes`` in axi, ``reads 0
       at 22.300 ns, held at 1 in shift mode`` in test_clock. Verilator,
       with the same copy, stops both runs at that first message

The other checks pass on their unchanged inputs and on the layouts of runs 14
and 15 (``make clock-paths`` on run 18). The view checks ran on the run 15
layout first: ``make check-view-sdc`` passed there, ``make check-lef`` failed
on the supply pins, which also held the M1 and M2 rail ends, and ``make
check-abstract`` passed on the models written with the constraints of commit
61521c2 and failed on those written with the constraints of run 15, which
miss the clock switch's latency (see the hand-off views record). On run 20,
whose supply pins are the M7 straps alone, ``make check-views`` passes in
full, and so it does on run 22 with the shift models and every port arc
compared. The shortest-pulse lines of ``make clock-report`` fail on run 22
itself at every corner (see the record of the shortest clk_core pulse). Note
that the equivalence checker ends a faulty netlist with
no proof rather than a counterexample, which still fails the target but
does not point at the fault. The check of the clock selects' held inputs
passes on the unchanged netlists of the release 2.0 database in ``make
gatesim`` (workload, half, axi and limits), ``make scan-shift-final``,
``make scan-shift`` and, on the RTL, ``make bench-checks``. It is not among
the planted faults.

Planted faults
--------------

The checks that finish in minutes on a built layout are planted again by
every release run of the sign-off. Each is a ``[[fault]]`` entry of the
sign-off configuration. Its build step damages one file of the sign-off's
copy of the project with ``tests/faults/damage.py``, and its command runs
the check's own target or script, none of which redoes a stage of the flow.
A fault counts when the command passes on the clean copy and fails on the
damaged one with the quoted message. The sign-off copies a built file of
over 1 MB only when a fault lists it under ``needs``, so every such file
that a command reads is listed there.

The damage script stops with an error when the text, pin, instance or
table that it changes is not found exactly once. It writes a new file and
renames it over the old one, so that a copy whose files are hard links to
another build leaves that build alone.

The times were taken on one CPU, on a copy of the build of run 22: its
placed and final layout, with the placed DEF and the netlists of the checks
written again from its databases, and the hand-off views of run 20.

.. list-table::
   :header-rows: 1

   * - Fault
     - Command
     - Damage
     - Message
     - Clean, damaged
   * - ``unit_queue_nonempty_late``
     - ``make unit``
     - ``pwr_queue`` non-empty only from two released entries (from
       release 2.4; from two entries before)
     - ``unit: failed: window_end_tb seed 1, pwr_tb seed 1, pwr_vectors
       seed 1, core_reset_tb seed 1, clk_abort_tb seed 1`` (release 2.4;
       the entry quotes ``pwr_tb seed 1, pwr_vectors seed 1``)
     - 4.8 s, 4.8 s
   * - ``xcheck_queue_commit_unreset``
     - ``make xcheck``
     - ``pwr_queue`` commit pointer left out of the reset (from release
       2.4; the count, named ``xcheck_queue_count_unreset``, before)
     - ``375308 samples of 22 control outputs, 375320 errors``
     - 0.7 s, 1.3 s
   * - ``scan_chain_si_tied``
     - ``make scan-shift``
     - placed netlist, SI of ``u_ctx.u_load.pick_re[1][17]`` tied low
     - ``not in a chain: \u_ctx.u_load.pick_re[1][17]$_DFF_P_``, chain 6
       trace, stitch and shift fail
     - 12.6 s, 12.0 s
   * - ``scan_spare_si_on_scan_en``
     - ``make scan-shift-final``
     - final netlist, SI of ``spare_ctx_0_sdfhx1_0`` on scan_en
     - ``not tied: spare_ctx_0_sdfhx1_0``
     - 20.2 s, 15.8 s
   * - ``gatesim_item_data_stuck``
     - ``make gatesim GATE_TESTS=workload``
     - final netlist, D of ``u_re_buf.item_data[23]`` tied low
     - ``ERROR workload: report 0 is 0917170200796ded``, expected
       ``091717020079619e``
     - 79 s, 72 s
   * - ``equivalence_read_address_stuck``
     - ``make equivalence``
     - placed netlist, D of ``u_pwr.acc_read_addr[0]`` tied low
     - ``Verdict: INCONCLUSIVE (exit 2)``, no relation between the registers
     - 53 s, 415 s
   * - ``floorplan_re_valid_south``
     - ``scripts/check_floorplan.py`` on the placed DEF
     - ``re_valid`` moved to the south edge
     - ``re_valid on the south edge on M7``
     - 2.3 s, 2.8 s
   * - ``floorplan_spare_untied``
     - ``scripts/check_floorplan.py`` on the placed DEF
     - tie cell taken off the SI net of ``spare_ctx_0_sdfhx1_0``
     - ``spare flip-flops tied off (40): spare_ctx_0_sdfhx1_0``
     - 2.3 s, 3.4 s
   * - ``slvt_share_all_slvt``
     - ``make slvt-share``
     - final DEF, every LVT and RVT cell renamed to its SLVT twin
     - ``slvt_share: 100.0% of 84518 cells, limit 28%``
     - 1.7 s, 1.8 s
   * - ``utilization_wider_die``
     - ``make utilization``
     - final DEF, die 25% wider
     - ``utilization: 42.3% against 53% +- 3``
     - 1.6 s, 1.7 s
   * - ``view_sdc_outside_source``
     - ``make check-view-sdc``
     - the views' full.sdc sources the sign-off command's SDC procedures
     - ``full.sdc sources /opt/signoff/sdc.tcl, which is not one of the
       views``
     - 44 s, 62 s
   * - ``abstract_re_valid_setup_optimistic``
     - ``make check-abstract-full-FF`` (``-SS`` up to release 1.1)
     - full FF model, first setup entry of ``re_valid`` 10 ps lower
     - ``most optimistic -10.7 ps at re_valid clk_hi setup_rising rise
       (limit 3)``
     - 180 s (damaged, run 39's views, seven CPUs); 157 s at SS on run 25
   * - ``lef_re_valid_on_m6``
     - ``make check-lef``
     - the views' LEF with ``re_valid`` on M6
     - ``re_valid differs`` and ``re_valid on the north edge on M6``
     - 7.0 s, 7.5 s
   * - ``clock_paths_stop_on_select``
     - ``make clock-paths``
     - full.sdc stops the sources on the select's output pin
     - ``full: STA-1062`` and ``a clk_core clock path misses the clk_hi
       port``
     - 45 s, 53 s

The gate simulation fault runs the workload alone, and the abstract fault
the full mode's slow-corner model alone, to keep the release run short. The
abstract fault was entered against the earlier comparison, and its command
and message were set again for the comparison of every port arc, which was
run on the damaged model of run 25 by hand; the sign-off run of the faults
below used the earlier entry. The equivalence fault
is caught by the checker's failure to find a proof, not by a
counterexample, as in the run by hand above, so its entry shows that a
faulty netlist is refused but not that the checker points at the fault.

Checks that stay manual
-----------------------

``make clock-report`` fails on the clean layout of run 22 (trunk stage
252.8 ps against 110 ps and gate and leaf stage 78.4 ps against 70 ps at
the slow corner, in both modes), so no fault can turn a pass into a fail.
It takes 34 s at the slow corner and can be entered once the tree meets its
stage budgets.

``make clock-report-sta`` fails on the clean layouts of release 2.0 and
release 2.1, where OpenSTA's low phases at the sinks miss 400 ps with the
sign-off's parasitics (395.0 ps at SS in release 2.1, see the record of the
shortest clk_core pulse), and ``make clock-report-sta-routes`` fails on
release 2.1's clean layout by 0.04 ps at SS, so neither is entered. Each
takes 8 to 20 minutes with two or three OpenSTA sessions at a time. The
changed tables above were copies in the build folder and are not kept.

``make ir-drop`` builds the final layout and a workload dump of 3.6 GB,
which takes a gate simulation of 571 s. The drop alone on a layout and dump
that are built runs as ``make ir-analysis``. It passed on the clean copy in
409 s (``ir/VDD`` 0.99%, ``ir/VSS`` 0.95%, 4.5 GB of memory) and failed on
a dump cut after its header in 7.6 s (``IR drop: 0 of 17292 register
outputs take their activity from workload.vcd``, ``FAIL  ir: register
outputs without activity from the workload``). It is not entered, because
the sign-off puts the files that any fault needs into the copy of every
fault: with the dump listed, each copy held 4.2 GB, of which the dump was
3.4 GB. The fault with the VDD straps removed needs an edited layout
database and ends in the grid's connectivity error rather than in the
check's own verdict, so it stays manual too.

Sign-off run of the faults
--------------------------

The sign-off refuses ``--only`` together with ``--release`` (``SIGNOFF
ERROR: a release runs every check: drop --only``), and ``--only faults``
without ``--release`` plants none of them (``N/A faults: 15 faults are
planted only at a release``, from a run that still listed the IR fault).
The faults were therefore run from a copy of the configuration without the
``release`` keys, which was not committed, on three CPUs with one job:

.. code-block:: text

   signoff run signoff/ibiza_prs_faults_run.toml --only faults -j 1 --out build/signoff_faults

.. code-block:: text

   PASS  faults       14 of 14 items passed, 1462 s
   note: the project is over 3 GB, so its copies lack 66 built files of over 1 MB; a fault's needs = [paths] adds some
   SIGNOFF PARTIAL ibiza_prs (not signed off): 1 passed; not run: lock, design, bench, ...

Each item reads ``the command exited with 2 and printed`` the message of
its entry (exit 1 for the two floorplan faults). A folder under ``needs``
is not copied: with ``build/synth/stages`` the copy held only the hint
file, and the clean equivalence run was still searching after 120 s when
it was stopped. The pattern ``build/synth/stages/*`` brings every stage.

A full release run with these faults was not tried, and the times above
come from a single CPU. Each ``says`` text quotes the check's present
message, so a check whose message changes needs its entry changed too.

Release runs
------------

The first release run of the sign-off (run 26, ``--release`` on the build of
``make signoff`` in a fresh clone) planted all fourteen faults. Ten were
caught, and four could not run, because ``make signoff`` had not written the
files that they damage: the placed DEF (``floorplan_re_valid_south``,
``floorplan_spare_untied``) and the placed netlist
(``scan_chain_si_tied``, ``equivalence_read_address_stuck``). ``make
signoff`` now writes both and runs the floorplan check, the scan shift of the
placed netlist and its equivalence with the other own checks, and the next
release run (run 27) planted the faults again and caught all fourteen (``PASS  faults  14 of 14 items passed``).
In release 2.0 the SS check of the timing models fails on the clean views
(``abstract_tree_fall`` in ``signoff/pending``), so the first release run
stopped on ``abstract_re_valid_setup_optimistic`` (run 41), and the fault
damaged the FF model. Run 42 caught all fourteen. In release 2.1 the SS
models pass clean, since the held select arcs are disabled, and the fault
damages the SS model again.

Release 1.1
-----------

The checks of release 1.1 and the changed copies that they failed on (none
kept) are in the record of the release 1.1 layout ECO, Own checks on bad
inputs, and the record of EMPTY_WINDOW in release 1.1, Faulty copies. The
release configuration ``signoff/ibiza_prs_1_1.toml`` plants four of them
again:

.. list-table::
   :header-rows: 1

   * - Fault
     - Command
     - Damage
     - Message
   * - ``eco_patch_drift``
     - ``make eco-sources``
     - ``rtl/pwr.sv`` with the port ``report_drops`` renamed, so that the
       RTL patch no longer applies exactly
     - ``does not apply cleanly``
   * - ``eco_layout_cell_moved``
     - ``make eco-layout-check``
     - ECO'd DEF with ``spare_regs_2_invx2_0`` moved by 54 nm
       (``damage.py def-move``)
     - ``1 cells moved``
   * - ``eco_gatesim_sticky_stuck``
     - ``make eco-gatesim ECO_GATE_TESTS=empty_window``
     - ECO'd netlist with D of ``spare_regs_3_sdfhx1_0`` (``sticky[7]``)
       tied low
     - ``ERROR``
   * - ``eco_equivalence_empty_gate_stuck``
     - ``make eco-equivalence``
     - ECO'd netlist with pin A of ``spare_queue_1_nor2x1_1`` (in the empty
       level) tied low
     - ``Verdict: INCONCLUSIVE``

In run 29 (``--release`` on the build of ``make signoff`` of commit
87cd800) three of them were caught: ``eco_layout_cell_moved``,
``eco_gatesim_sticky_stuck`` and ``eco_equivalence_empty_gate_stuck`` each
read ``the command exited with 2 and printed`` its message, the four in 348
s. ``eco_patch_drift`` failed as an entry: ``the command prints 'does not
apply cleanly' without the fault too``, because make prints the recipe of
``eco-sources``, whose echo holds that text. The entry now quotes ``FAIL
eco-sources: eco/rtl.patch does not apply cleanly``, which the target prints
only when the RTL patch fails; the damaged copy printed ``Hunk #1 FAILED at
33`` when the patch was tried on it by hand. In run 30 (``--release`` on the
build of ``make signoff`` of commit 922fe79) all four were caught (``PASS
faults 4 of 4 items passed, 350 s``).

Release 2.3
-----------

Each bench that release 2.3 adds, and each check added to an older bench,
was run on the RTL of release 2.2 (``git archive`` of commit af70c4e into a
build folder), which holds the faults that they test for, and then on the
mended RTL. The answer-time checks were shown failing with their bounds set
one cycle below the largest answer seen, in copies that were not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``core_reset_tb``
     - release 2.2's ``pwr``
     - 146 passed, 9 failed (``rpt_valid 1 with no report queued``,
       ``report queue pop 1`` at the first clk_core edge after the restart)
   * - ``window_end_tb``
     - release 2.2's ``ctx`` and ``re_buf``
     - 11 passed, 14 failed (``STATUS.RE_ORDER set``, ``report 0 is
       0000000100000000``)
   * - ``ctx_tb``, ``order_error`` pulse check
     - release 2.2's ``ctx`` and ``re_buf``
     - FAIL (``order_error pulsed 2 times``)
   * - ``clk_abort_tb``
     - release 2.2's ``pwr`` and ``ctx``
     - 3207 passed, 8 failed (``4 reports of the aborted window``, ``128
       profile-store words written by the aborted window``)
   * - ``pwr_tb``, abort in each end-of-window state
     - release 2.2's ``pwr``
     - FAIL, 4890 errors
   * - ``drift_rate_tb``
     - release 2.2's ``drift``
     - 2 passed, 5 failed (estimate error -40, -70, -92.5, -110, -122.5
       clk_hi cycles a period)
   * - ``model/tests/test_drift.py``
     - release 2.2's model
     - 3 failed (error -40.0 to -70.0 after the slowdown)
   * - ``sleep_crossing_tb``
     - release 2.2's ``sleep_cnt`` and ``drift``
     - 3735 passed, 39 failed (``sleep count changed from 00003a to 000000
       1008 units after a clk_sleep edge``, a prediction over about 2^24
       sleep cycles)
   * - ``link_reset_tb``
     - release 2.2's ``axi_regs_core`` and ``axi_regs_bus``
     - 54 passed, 89 failed (``aresetn reached registers on clk_core before
       its two plain stages``)
   * - ``link_block_tb``
     - release 2.2's register link
     - PS_WINDOW answered OKAY with 00000000 (3 of 64), COMMIT_REFUSED set
       by a valid COMMIT (1 of 48), commands answered SLVERR with their
       effect (5 of 112), core-fed registers read wrong after aresetn (4)
   * - ``link_block_tb``, early restarts
     - the register link of commit d0f47ac (the first mend of the link)
     - ``write to 004 not answered``, every later access stalled, and the
       run timed out
   * - ``link_block_tb``, answer times
     - bounds one cycle below the largest answer seen
     - 153 failures at half rate (``CMD write 00000001 answered after 23
       aclk cycles (half rate, clk_core running)``), and likewise at full
       rate
   * - ``axi_regs_tb``, answer times
     - bounds one cycle below the largest answer seen
     - 3 failures (``CMD write 00000003 answered after 48 aclk cycles
       (half rate, clk_core stopped)``)

The full-rate running bound of ``axi_regs_tb`` set one below 21 did not
fail, because that bench's largest full-rate command time is below it.

Run 75, ``signoff run --release`` on run 73's build before the project's own
checks had written their netlists there, failed on the faults (6 of 14): six
entries found no placed DEF or netlist to damage, and two failed on the
release's changes. ``make unit`` now lists more failing benches ahead of
``pwr_tb``, so the line read ``unit: failed: window_end_tb seed 1, pwr_tb seed
1, ...`` and the entry's text no longer matched; the entry now quotes
``pwr_tb seed 1, pwr_vectors seed 1``. The SS check of the full mode's
timing model fails clean on the open row of its pessimism (see signoff
pending), so ``abstract_re_valid_setup_optimistic`` moves to FF, as it did in
release 2.0: on run 73's views the clean FF check passes (most optimistic
+0.9 ps, most pessimistic +10.5 ps) and the damaged one fails (``most
optimistic -10.7 ps at re_valid clk_hi setup_rising rise``).

Release 2.4
-----------

The benches that release 2.4 changes were run on the RTL of release 2.3
(``git archive`` of commit fca1002 into a build folder) and then on the RTL
of commit 9ed34e4. ``pwr_tb`` and ``ctx_tb`` drive the new release input of
the context unit and the new output of the power unit, so they cannot be
built on release 2.3's RTL. Each of their new checks was instead run on a
changed copy of the mended RTL (not kept), one change per copy, with seed 1.
``sleep_agree_tb`` checks a stage that release 2.3 already had, so it was
run on a copy of ``rtl/`` whose count stage loads at every cycle.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``clk_abort_tb``
     - release 2.3's RTL
     - 26878 passed, 20 failed (``middle abort to half rate: 2 reports
       taken, expected 0``, ``59 profile-store words differ``, ``late abort
       to full rate: 128 profile-store words differ``)
   * - ``drift_tb``, rate changed after the window end
     - release 2.3's ``drift``
     - 717 checks, 6 errors (``period 8de48000, want 91368000`` with n_half
       changed at the window end); ``drift_vectors`` 4 differences
   * - ``pwr_tb``, reports held until the release
     - reports visible before the release
     - ``before the release: ... rpt_valid 1``
   * - ``pwr_tb``, abort before the release
     - the abort keeps the held reports
     - ``after the abort: ... rpt_valid 1``
   * - ``pwr_tb``, drops counted at the release
     - drops counted when pushed
     - ``report_drops 1 (was 0)``
   * - ``pwr_tb``, drops of an aborted window
     - held drops kept through an abort
     - ``one cycle after the release: report_drops 6 ev 0, want 4 and 0``
   * - ``pwr_tb``, compression after the release
     - first-arrival taps sent to the compression
     - ``cmp stream 0: ... has 0``
   * - ``ctx_tb``, no abort after the release
     - the context unit aborts after the release too
     - ``in the first cycle after the release: window_count 6, expected 7``
   * - ``ctx_tb``, drift update at the release
     - ``win_end`` at the end of the compression
     - ``win_end not one cycle after eow_commit``
   * - ``ctx_tb``, abort before the release
     - no abort in the end-of-window steps
     - ``clk_sel change before the release did not abort the window``
   * - ``sleep_agree_tb``
     - the core's sleep count loads at every cycle
     - 558 passed, 807 failed (``core sleep count went from 20 to 16``,
       ``start took 16, a value that the sleep domain did not hold``)

On the RTL of release 2.4, ``make unit`` passes 24 of 24 with seed 1 and
``UNIT_SEEDS="1 2"`` 48 of 48 (``clk_abort_tb`` 27843 and 27836 passed,
``sleep_agree_tb`` 856 passed with each seed), and ``make bench-checks`` passes 12 of 12.

Release 2.5
-----------

The new last part of ``link_block_tb`` drops aresetn after each of twelve
windows' reports are released and holds it low until well after the core's
window count has stepped. It was run on the RTL of release 2.4 (``git
archive`` of commit e509bd2 into a build folder) and then on the RTL of
commit ca1284b, with seeds 1 and 2:

.. list-table::
   :header-rows: 1

   * - RTL
     - Seed 1
     - Seed 2
   * - release 2.4
     - 10730 passed, 12 failed (``window 1 (half rate): WINDOW_COUNT
       accepted at edge 5 after aresetn answered 00 with 00000000, core
       00000001``)
     - 10731 passed, 12 failed
   * - release 2.5
     - 10742 passed, 0 failed
     - 10743 passed, 0 failed

On release 2.4 the first read after every release fails, and PERIOD,
REPORT_DROPS, MAX_PROFILE and STATUS read stale in the windows that read
them first. On the RTL of release 2.5, ``make unit`` passes 24 of 24 with
seed 1 and ``UNIT_SEEDS="1 2"`` 48 of 48, ``make bench-checks`` passes 12
of 12, and the model's tests pass (70).

Release 2.6
-----------

The new last part of ``link_block_tb`` stops clk_core between windows and
pulses aresetn while it is stopped, long after the stop or inside the
detection time, and reads STATUS from the release on. It was run on the RTL
of release 2.5 (``git archive`` of commit 4d74c2a into a build folder) and
then on the RTL of commit c0b740f, with seeds 1 and 2:

.. list-table::
   :header-rows: 1

   * - RTL
     - Seed 1
     - Seed 2
   * - release 2.5
     - 16,865 passed, 197 failed (``full rate, long case 1: STATUS read
       accepted 394.4 aclk cycles after the last clk_core edge, 4.7 after
       the release answered 00 with CORE_READY 1``)
     - 16,668 passed, 186 failed
   * - release 2.6
     - 17,062 passed, 0 failed
     - 16,854 passed, 0 failed

On release 2.5 every one of the 36 cases fails, the long ones at their first
six reads after the release. On the RTL of release 2.6, ``make unit`` with
``UNIT_SEEDS="1 2"`` passes 48 of 48, ``make bench-checks`` passes 12 of 12,
``make xcheck`` passes, and the model's tests pass (70).
