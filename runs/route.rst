Clock tree and routing
======================

These runs take the placed design through the clock tree, global and detailed
routing, fill and GDS (``make final``), measure the tree with the project's
own script (``make clock-report``) and run the sign-off. Runs 7, 8 and 10
start from the RTL of their day, so their netlists differ by the RTL changes
of the front-end units.

.. image:: route.png
   :width: 480

Clock tree
----------

The clock switch is placed by ``flow/pre_cts.tcl`` before the tree is built.
Its two legs are mirror images about the axis halfway between the clk_hi and
clk_lo pins, so both sources reach their clock gate over equal wires, and the
merge and the core select sit on that axis above them. Every switch cell
lies within 2.6 um of the clock pins. The switch, the clock gates and the
tree buffers are SLVT. The enable flip-flops of each leg hang on a buffer of
their own, because sign-off refuses a clock port that drives two registers
with no tree between.

The macros' clock pins are taken off the net before the tree is built and
hung on the register tree afterwards (``flow/post_cts.tcl``). Each macro gets
a BUFx16f of its own beside its pin, fed from the input of the nearest leaf
buffer, so it sits at the depth of the registers. In the first try of run 8
the nearest "leaf" of two RE buffer banks was the buffer in front of a clock
gate, four levels higher in the tree, and those banks were clocked 150 ps
early:

::

   FAIL  skew/full/slow: 171.6 ps over 13979 sinks, limit 80
   u_re_buf.g_bank[2].u_sram.u_macro/clk,macro,152.3,167.0,46.1,85.3,35.6

Nets that feed only clock gates no longer count as leaves, and the skew fell
to 23.9 ps at the same stage.

The tree's nets above the leaves get a rule of 0.16 um width on M6 and M7
(``flow/pre_route.tcl``). Three times the least width, as the plan asks, is
not in the width table of either layer, so run 7's rule was drawn at the least
width (``DRT-9973``). Run 8 draws 0.16 um, the next width of the table.

The clock report (``scripts/clock_report.tcl`` for each mode and corner, then
``scripts/clock_report.py``) splits each sink's insertion into the switch (the
clk_hi or clk_lo port to the core select's output), the gate and leaf (the
last cell before the sink with its net, and the clock gate's own delay where
there is one) and the trunk between them. On a copy of run 8's tree with the
clk_lo gate moved 60 um from its pin, the script failed as it should::

   FAIL  stage/half/slow/u_clk: 155.4 ps at u_clk.u_core_sync.first$_DFF_PN0_/CLK, limit 115
   FAIL  switch_place/half/slow: switch cells within 83.2 um of the clock pins, limit 20
   FAIL  match/slow: clk_hi and clk_lo insertion 76.0 ps apart at u_rot.g_table[1].u_rom.cos_q[14]$_DFF_P_/CLK, limit 20

Routed figures of run 10, late arrivals with the 5% derate (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Insertion, max
     - Skew
     - u_clk
     - Trunk, max
     - Gate and leaf, max
   * - full
     - SS
     - 331.1
     - 24.6
     - 45.7
     - 257.8
     - 61.4
   * - full
     - TT
     - 245.3
     - 16.2
     - 32.7
     - 192.9
     - 46.1
   * - full
     - FF
     - 204.1
     - 16.8
     - 26.0
     - 157.9
     - 37.8
   * - half
     - SS
     - 330.7
     - 24.7
     - 45.2
     - 257.8
     - 61.4
   * - half
     - TT
     - 244.9
     - 16.2
     - 32.3
     - 192.9
     - 46.1
   * - half
     - FF
     - 203.6
     - 16.8
     - 25.6
     - 157.9
     - 37.8

clk_hi and clk_lo reach every sink within 0.5 ps of each other at all three
corners. Insertion, skew, the switch's budget and the gate and leaf budget are
met (run 8 missed the last by 3.5 ps at one rotator register). The trunk is not:
for 14,000 sinks the tree builder puts four to six buffer levels of about
30 ps each between the switch and the last cell, and the plan's budget
counts one gate and one leaf after a trunk of repeaters. Three settings were
tried on the placed design at SS before routing, with no gain in the trunk:

.. list-table::
   :header-rows: 1

   * - Tree settings
     - Insertion, max
     - Skew
     - Trunk, max
   * - SLVT buffers BUFx4f to BUFx24, slew 50 ps (kept)
     - 331.1
     - 39.0
     - 238.5
   * - the same with a slew of 70 ps
     - 348.5
     - 181.4
     - 255.6
   * - BUFx16f and BUFx24 only, slew 60 ps
     - 330.4
     - 159.4
     - 241.7
   * - the same as the first, wires estimated on M7
     - 331.1
     - 39.0
     - 238.5

Note that sign-off's clock latency figure (``clock_latency_ns`` 0.239 in
run 7) starts at the core select's output: the constraints stop clk_hi and
clk_lo there with ``set_sense``, and the timer then finds no way from the
master to the generated clock's pin (``STA-1062``), so clk_core gets no
source latency. The switch's 46 ps at SS is missing from that figure and from
every clk_core path report, and the project's script adds it back.

Routing
-------

Run 7 stopped in global routing: ``[ERROR DRT-0073] No access point for
PIN/re_data[29]``. Two RE pins lay on M7 supply straps. ``flow/pre_route.tcl``
now moves any M5 or M7 edge pin that lies on or beside a strap of its own
layer to the nearest clear track (11 pins by 0.05 to 0.7 um).

Run 8's smaller netlist shrank the core by one row pair, and global routing
stopped again, on 3,138 pins of the north banks that missed the M4 tracks.
The north banks are flush with the top edge, so the core height sets where
their pins fall. The floorplan now grows the height by row pairs until a
mirrored bank's pins meet the M4 tracks (206.28 um, as in run 7).

Detailed routing ends with no violation in both runs. Global routing ends
with no overflow against the real capacity; 19 (run 7), 32 (run 8) and 63
(run 10) gcell edges exceed the capacity that the 0.25 layer adjustment
leaves.

Sign-off of run 7
-----------------

``signoff run signoff/ibiza_prs.toml -j 8 --out build/signoff_full`` took 40
minutes. Note that synthesis of run 8 rewrote ``build/synth/ibiza_prs.v``
while this run was going, which accounts for the ``rtl`` failure (12 registers
of ``u_regs.u_bus.sticky``, changed in the RTL after the netlist was made).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, size, design, coverage, grid, lvs, parasitics,
       corners, bench, equiv, macros, routing, exceptions, clocks,
       constrained, sdc, drc, goals
     - pass (drc: 0 markers beyond the stock ones, on 131 of 651 windows)
   * - slack
     - full and half met at SS, TT and FF; shift misses hold by 67.6 ps
   * - electrical
     - 10 data inputs without a port buffer
   * - gatesim
     - synthesized netlist passes every test, routed netlist fails every test
   * - power, ir
     - not run: the workload fails on the routed netlist
   * - structure, crossings, mutants
     - configuration and RTL matters, listed as pending
   * - record
     - no row in ``runs/signoff.csv`` yet

Worst paths of run 7 (ns)::

   setup/full/SS  0.028316  u_ifft.g_twiddle[1].u_rom.cos_booth[9]$_DFF_P_/QN to u_ifft.g_twiddle[1].u_cmul.re_cos_low[12]$_DFF_P_/D
   setup/half/SS  0.18378   u_clk.u_mux.hi_enable$_DFF_N_/QN to u_clk.u_mux.u_hi_gate.u_icg/ENA
   hold/full/FF   0.005058  u_re_buf.bank_wdata[245]$_DFFE_PP_/QN to u_re_buf.g_bank[2].u_sram.u_macro/wd_in[245]
   hold/half/FF   0.005058  u_re_buf.bank_wdata[245]$_DFFE_PP_/QN to u_re_buf.g_bank[2].u_sram.u_macro/wd_in[245]
   hold/shift/FF  -0.067637 u_sleep.gray_count[9]$_DFF_P_/QN to u_drift.u_gray_sync.stage[9]$_SDFF_PP0_/D; 180 of 32612 endpoints miss

The flow repairs the full mode only. In the shift mode scan_clk also clocks the
AXI and sleep registers, so the crossings into the core become hold checks
there.

Run 8
-----

Run 8 buffers every data input that meets logic directly (18 ports, kept by
``set_dont_touch``), and adds a routed-design ECO after detailed routing
(``flow/eco.tcl``). Its first version repaired hold in the shift mode alone:
hold in the shift mode went from -65.1 to +12.7 ps with 2,973 buffers, but
the buffers at the synchroniser inputs took the full mode's bound from
``rst_sleep_n`` and the core reset::

   fail setup/full/SS: -0.050523 ns (at least 0), rst_sleep_n to u_drift.u_gray_sync.stage[20]$_SDFF_PP0_/D; 23 of 32595 endpoints miss

The ECO now times the three modes together at both corners (``set_mode``
and ``define_scene`` for half and shift), and repairs slew with a 10% margin,
hold with 10 ps and then setup in one session before it routes the changes
again. In run 9 the worst hold over all modes went from -122.6 to +12.0 ps and
the worst setup stayed at +14.1 ps, by the flow's own extraction.

Sign-off of run 10
------------------

Run 10 takes the RTL of its day through the whole flow with the ECO of run 9.
``signoff run signoff/ibiza_prs.toml -j 8 --out build/signoff_full`` took 30
minutes.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 7
     - Run 8 (slack, electrical)
     - Run 10
   * - setup, full and half SS (ps)
     - +28.3
     - -50.5
     - +11.8
   * - hold, full and half FF (ps)
     - +5.1
     - +1.2
     - +3.2
   * - hold, shift FF (ps)
     - -67.6
     - +1.2
     - +3.2
   * - ports without a buffer
     - 10
     - 0
     - 0
   * - clock pins over the slew limit at SS
     - 0
     - 11 (325 ps, limit 320)
     - 0
   * - router and DRC markers
     - 0 and 0
     -
     - 0 and 0

slack, electrical, clocks, routing, drc, lvs, equiv, rtl and the rest of the
layout checks pass. What fails is listed in the pending list: the testbench's
test_clock run on the RTL (and with it coverage and mutants), the gate-level
simulation of the routed netlist (and with it power and IR drop), and the
structure, crossings and record entries of the configuration.

Worst paths of run 10 (ns)::

   setup/full/SS  0.011816  s_axi_awaddr[3] to u_regs.u_bus.aw_word[1]$_SDFFE_PP0P_/D
   setup/half/FF  0.27587   u_clk.u_mux.hi_enable$_DFF_N_/QN to u_clk.u_mux.u_hi_gate.u_icg/ENA
   hold/full/SS   0.031067  u_drift.period_estimate[3]$_SDFFE_PP0P_/QN to u_drift.correction[5]$_DFF_P_/SI
   hold/full/FF   0.003188  u_re_buf.bank_wdata[159]$_DFFE_PP_/QN to u_re_buf.g_bank[3].u_sram.u_macro/wd_in[159]
   hold/shift/SS  0.025062  scan_in[3] to u_regs.u_bus.hold_win[18]$_DFFE_PP_/SI

The routed design has 82,107 placed cells, 4.8% of them SLVT
(``scripts/slvt_share.py``), and 52.6% utilization (``scripts/utilization.py``).

What was not checked
--------------------

The routed netlist fails every test of the gate-level simulation while the
synthesized one passes and the two are proved equal register by register, so
power and IR drop have no activity. A sign-off of the gate-level simulation
alone on the placed design (``3_place``, before the clock tree) fails in the
same way, so the cause lies before this stage. The clock trunk misses its
budget. Figures on paths through the fakeram macros rest on their typical-only
view with a 10% derate and are estimates.

Run 12
------

Run 12 rebuilds the layout of commit d73eb7c from a clean checkout on a new
machine (``make final``, 4 minutes 27 seconds on 8 threads) and runs
``signoff run signoff/ibiza_prs.toml -j 8 --out build/signoff_full``. Its
figures equal those recorded in ``runs/signoff.csv``. The sign-off ends in
SIGNOFF FAIL::

   FAIL  electrical   16 of 19 items passed
           fail slew/full/SS: 11 pins over; worst rebuffer476/A 0.3252 ns (at most 0.32)
   OPEN  crossings    6 of 13 items passed
           fail reset/rst_core_n: aresetn to u_regs.u_bus.activity_last: stage 1 of 2
           (u_regs.u_bus.activity_last) must feed one flip-flop of its own clock and nothing else ...
   OPEN  gatesim      10 of 20 items passed
   OPEN  power, ir    no activity from the gate-level workload
   SIGNOFF FAIL ibiza_prs (not signed off): 23 passed; failed: electrical, record;
   open: gatesim, crossings, power, ir

The 11 slew pins are inverters of one tree that setup repair built from an
INVx1, 5 ps over the limit after extraction. The crossings check showed a
design fault: the AXI and sleep reset synchronisers fed their domains'
synchronous resets directly, so the asynchronous assertion of aresetn or
rst_sleep_n reached the D input of every aclk and clk_sleep register (1,283
and 54 of them). The core reset already had two plain stages after its
synchroniser. Commit b8e2001 gives both resets the same stages, and drives the
AXI ready and valid outputs and the sleep counter's outputs from the reset
inputs themselves, so both stay quiet for the whole reset. The bench, the
unit benches and the X check pass with it. The ECO now repairs slew a second
time after its setup repair.

The sign-off's gate simulation of the routed netlist still fails every run
in the command's own simulator, as in runs 7 to 10, and the synthesized
netlist passes every run.

Run 13
------

Run 13 takes the reset change of commit b8e2001 and the second slew repair of
the ECO through the whole flow and the sign-off. The reset structure now
passes the crossings check. Slack, clocks, DRC, LVS, equivalence, the RTL
comparison, coverage and mutants pass::

   OPEN  crossings    9 of 13 items passed
           fail synchroniser/u_sleep.gray_count: u_drift.restart_clear to u_sleep.u_clear_sync.stage[0]:
           stage 1 of 2 (u_sleep.u_clear_sync.stage[0]) must feed one flip-flop of its own clock and
           nothing else, and feeds scan_out[4], u_sleep.u_clear_sync.stage[1]
   OPEN  electrical   13 of 19 items passed
           fail slew/full/SS: 1 pins over; worst u_re_buf.item_data[23]$_DFF_P_/D 0.3857 ns (at most 0.32)
   FAIL  record       excepted_endpoints 5398, recorded as 12162
   SIGNOFF FAIL ibiza_prs (not signed off): 23 passed; failed: record;
   open: gatesim, crossings, power, ir, electrical

Worst setup slack is +14.9 ps (full and half, SS), worst hold +8.8 ps (FF).
The second slew repair cleared run 12's inverter tree, but one net into the
RE buffer is over the limit once the ECO has routed its changes. The scan
stitch ended chain 4 on the first stage of the sleep clear synchroniser; it
must keep synchroniser first stages off chain ends. The clock report of the
final layout (``make views``) gives 313.5 ps of insertion, 38.8 ps of skew,
0.5 ps between clk_hi and clk_lo, and a trunk of 218.3 ps against the plan's
110 ps. ``make views`` wrote every hand-off view of this layout in 2 minutes
43 seconds.

Run 14
------

Run 14 keeps the RTL of run 13 and changes the scan stitch and the ECO. The
stitch had matched synchroniser first stages by the database's names, whose
brackets are escaped, so the rule never applied. With the names matched
without the escapes, the next layout ended chain 4 on
``u_sleep.gray_count[2]``, the source of the sleep count's synchroniser, and
then put a lockup latch behind ``u_sleep.u_clear_sync.stage[0]``. Both fail
the crossings check, since scan_out is timed on clk_core and a first stage
must feed its second stage alone. A chain now ends on a clk_core register
whose fanout stays in clk_core, and a first stage never sits in front of a
lockup latch. The ECO extracts its routes after routing its repairs and
repairs slew again, for up to three rounds, while any pin is over the
limit.

The sign-off ran with ``--record`` and wrote the figures of this run into
``runs/signoff.csv``::

   PASS  crossings    13 of 13 items passed
   FAIL  electrical   16 of 19 items passed
           fail slew/full/SS: 1 pins over; worst rebuffer5890/A 0.321 ns (at most 0.32)
   OPEN  gatesim      10 of 20 items passed
   SIGNOFF FAIL ibiza_prs (not signed off): 24 passed; failed: electrical;
   open: gatesim, power, ir

Setup slack is +17.6 ps (full and half, SS) and hold slack +10.4 ps (FF).
The one pin over the slew limit is on the scan_en tree, 1 ps over. The flow's
own timing gives it 135 ps, because the modes hold scan_en at a constant and
the timer then gives its net no transition; with scan_en and test_mode
free, the flow's timer reads 321 ps on the sign-off's parasitics, as the
sign-off does. The ECO now repairs and counts slew with the test ports free.

The project's own checks on this layout: the scan shift through the 16
chains of the final netlist (33 passed), the bench on the final netlist
(workload, half, axi and limits pass), the X check, the SLVT share (4.2%)
and the utilization (52.6%) pass. The clock report gives 326.2 ps of
insertion at SS, 35.5 ps of skew, 0.5 ps between clk_hi and clk_lo, and a
trunk of 250.6 ps at the RE buffer bank 2 macro's clock pin against the
plan's 110 ps. The sign-off's gate simulation of the routed netlist fails
every run as before.

Run 15
------

Run 15 rebuilds from the routing stage with the ECO that judges slew with
scan_en and test_mode free. Its first extraction shows the scan_en pin at
326.9 ps, the repair puts two buffers on the tree, and after the ECO no pin
is over the limit in either the flow's timing or the sign-off's. The sign-off
ran with ``--record``::

   PASS  crossings    13 of 13 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        66 of 66 items passed
   PASS  drc          3 of 3 items passed
   OPEN  gatesim      10 of 20 items passed
   OPEN  power        0 of 1 items passed
   OPEN  ir           0 of 1 items passed
   SIGNOFF OPEN ibiza_prs (not signed off): 25 passed; open: gatesim, power, ir

Worst paths from the sign-off's timing reports (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Slack
     - Path
   * - full, SS
     - setup, clk_core
     - +35.4
     - ``u_rot.real_high[1][1]`` to ``u_rot.real_shifted[1][17]``
   * - full and half, SS
     - setup, every group
     - +17.6
     - ``s_axi_wdata[4]`` to ``u_regs.u_bus.w_data[4]`` (aclk)
   * - half, SS
     - setup, clk_core
     - +540.9
     - ``rpt_ready`` to ``u_pwr.u_queue.count[3]``
   * - shift, SS
     - setup
     - +202.3
     - ``u_clk.u_mux.hi_enable`` to the clk_hi leg's clock gate
   * - full and half, FF
     - hold
     - +10.4
     - ``u_regs.u_bus.hold_trp[146]`` to ``u_regs.u_bus.hold_trp[88]`` (aclk)
   * - shift, FF
     - hold
     - +10.4
     - ``u_re_buf.bank_wdata[219]`` to RE buffer bank 3

The project's own checks on this layout (``make signoff`` runs the same
list): the scan shift through every chain of the final netlist (33 passed),
the bench on the final netlist (workload, half, axi and limits pass), the X
check, the SLVT share (4.2% of 83,240 cells) and the utilization (52.6%)
pass. The clock report passes insertion (326.2 ps at SS), skew (35.5 ps) and
the clk_hi to clk_lo match (0.5 ps), and misses the trunk budget with
250.5 ps against 110 ps at the clock pin of RE buffer bank 2. Power and IR
drop were not judged by the command (see the pending list). ``make ir-drop``
stands in. Its first form put the logic at the timer's default activity and
gave 60.0 mW at SS with a worst drop of 0.47% on VDD. It now reads the
activity of the workload on the final netlist from a dump of the project's
simulator (3.6 GB, 563 s of simulation and about 7 minutes to read), which
gives less power but a higher drop, since the activity gathers in the
datapath::

   IR drop: 17252 of 17252 register outputs take their activity from workload.vcd
   IR drop: 8 macros at the specification's power, logic at the workload's activity
   Total power      : 4.46e-02 W
   PASS  ir/VDD: 1.35% (8.48 mV) worst over 238276 pins, limit 3%
   PASS  ir/VSS: 1.25% (7.87 mV) worst over 238276 pins, limit 3%

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
     - Run 15
   * - setup slack, SS
     - +14.9 ps
     - +17.6 ps
     - +17.6 ps
   * - hold slack, FF
     - +8.8 ps
     - +10.4 ps
     - +10.4 ps
   * - pins over the slew limit
     - 1 (385.7 ps)
     - 1 (321.0 ps)
     - 0
   * - crossings items failed
     - 4
     - 0
     - 0
   * - sign-off verdict
     - FAIL
     - FAIL
     - OPEN

Run 16, the release run
-----------------------

Run 16 is ``make signoff`` in a fresh clone of commit b51b7a5 with an empty
build folder, at 8 threads on cores 0 to 7. It rebuilt synthesis to GDS, ran
the sign-off command and the project's own checks in 32 minutes 49 seconds.
The layout repeats run 15 exactly (the same slack, areas and wire length),
and the record check compares it with run 15's record::

   PASS  record       16 of 16 items passed
   SIGNOFF OPEN ibiza_prs (not signed off): 25 passed; open: gatesim, power, ir;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults
   === make ir-drop passed in 30 s
   missed: clock-report
   6 passed, 1 failed

The lock check has nothing to compare outside the project's own working
copy. The one own check that fails is the clock report's trunk budget
(250.5 ps against 110 ps), which stands in the pending list, so the target
ends with an error, as it should while an item is open.

Run 17, the release run on the final commit
-------------------------------------------

Run 17 repeats run 16 on commit 1f4b13c, whose ``make ir-drop`` takes the
workload's activity. ``make signoff`` in a fresh clone took 38 minutes 20
seconds at 8 threads, rebuilt the same layout as runs 15 and 16, and gave::

   PASS  record       16 of 16 items passed
   SIGNOFF OPEN ibiza_prs (not signed off): 25 passed; open: gatesim, power, ir;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  ir/VDD: 1.35% (8.48 mV) worst over 238276 pins, limit 3%
   PASS  ir/VSS: 1.25% (7.87 mV) worst over 238276 pins, limit 3%
   === make ir-drop passed in 544 s
   missed: clock-report
   6 passed, 1 failed

As in run 16, the clock report fails only on the trunk budget, which stands
in the pending list.

Run 18, clk_core's latency and scan capture
-------------------------------------------

Run 18 keeps the RTL, the netlist and every database of run 15 up to global
routing (their hashes are equal) and changes the constraints and the ECO: the
source clocks stop on the loads of the core select once the tree is built, so
that clk_core's latency includes the switch, and the shift mode leaves scan_en
free, so that capture is timed (see the latency and capture records). Only
the ECO's result changed. ``signoff run --only slack,electrical``::

   PASS  electrical   19 of 19 items passed, 576 s
   PASS  slack        66 of 66 items passed, 577 s
   figures: period_ns=0.8138 setup_slack_ns=0.018149 hold_slack_ns=0.009979

A first try with the stop on the loads before the tree as well made the tree
builder build no clk_core tree (13,894 hold buffers after the tree); it was
stopped at the clock tree stage and is not counted as a run.

Run 19, spare cells
-------------------

Run 19 adds 300 spare cells in 20 groups after global placement (see the
plan, Spare cells), on the constraints of run 18. The full sign-off::

   PASS  structure    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    15 of 15 items passed
   PASS  slack        66 of 66 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  constrained  24 of 26 items passed
         fail input_delay/shift: 1 inputs have no set_input_delay: scan_en
         fail endpoints/shift: 15302 endpoints are unconstrained: ev_re_order$_SDFFE_PP0P_/SE, ...
   OPEN  gatesim      10 of 20 items passed
   OPEN  power        0 of 1 items passed
   OPEN  ir           0 of 1 items passed

Every check that reads the layout accepts the spare cells of every kind:
structure, LVS, equivalence, the RTL comparison, DRC and timing. The one new
failure is the shift mode's scan_en, which run 18 left free without a port
budget, so that the scan enable pins of every flip-flop were timed in no
mode. The shift mode now gives scan_en the scan ports' budget (0 to 40% of
the scan clock period), under which the run 19 layout holds +52.4 ps of hold
at FF and 4.5 ns of setup at SS on the scan_en tree (a scratch session on the
flow's extraction). The gate simulation still ran the bench of run 15.

Run 20, the layout of release 1.0
---------------------------------

Run 20 is the layout of commit c0902d9: the constraints of run 18, scan_en's
budget in the shift mode, the spare cells of run 19, the supply pins on the
M7 straps alone and the bench that writes the block's inputs from module
processes (see the gate simulation record). The flow took 3 minutes 53
seconds at 8 threads, and the full sign-off with ``--record`` 33 minutes::

   PASS  constrained  26 of 26 items passed
   PASS  slack        66 of 66 items passed
   PASS  crossings    15 of 15 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  goals        3 of 4 items passed
         error outline_aspect: this run measured no figure width_um; ...
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ibiza_prs (not signed off): 27 passed; open: goals

Every check of the command passes but one goal of the locked limits,
outline_aspect, whose formula names figures (width_um, height_um) that the
command does not measure; it measures die_width_um and die_height_um, 309.42
and 206.28 um, a ratio of 1.50 within 1.47 to 1.53. The item stands in the
pending list. The gate simulation, power and IR drop pass for the first time:
70.1 mW at TT on the workload, 0.84% drop on VDD and 0.81% on VSS.

Worst paths from the sign-off's timing reports (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Slack
     - Path
   * - full and half, SS
     - setup
     - +13.6
     - ``s_axi_wdata[6]`` to ``u_regs.u_bus.w_data[6]`` (aclk)
   * - shift, SS
     - setup
     - +207.5
     - ``u_clk.u_mux.hi_enable`` to the clk_hi leg's clock gate
   * - full, half and shift, FF
     - hold
     - +7.5
     - ``u_ctx.u_gold.part[2][5]`` to ``u_ctx.u_gold.part[2][10]``
   * - full, half and shift, SS
     - hold
     - +32.8
     - ``u_pwr.token_trp[0][1]`` to ``u_pwr.cmp_trp[0]``

The clock report passes insertion (335.7 ps at SS), skew (43.0 ps) and the
clk_hi to clk_lo match (0.5 ps) at every corner, and misses two stage
budgets of the plan at SS: the trunk (252.9 ps against 110) and, for the
first time, gate and leaf (78.4 ps against 70, behind the power unit's clock
gate; 57.0 ps at TT). Both stand in the pending list. ``make clock-paths``
passes in all three modes, and ``make check-views`` passes on the views
written from this layout.

Run 21, the release run of release 1.0
--------------------------------------

Run 21 is ``make signoff`` in a fresh clone of commit ff5f558 with an empty
build folder, at 8 threads. It took 42 minutes 10 seconds and rebuilt run
20's layout exactly (every stage's database hash equal to run 20's). The
command gave::

   PASS  record       17 of 17 items passed
   SIGNOFF OPEN ibiza_prs (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

and the project's own checks::

   === make clock-report FAILED after 35 s
   === make clock-paths passed in 14 s
   === make gatesim passed in 114 s
   === make scan-shift-final passed in 12 s
   === make xcheck passed in 1 s
   === make ir-drop passed in 676 s
   missed: clock-report
   7 passed, 1 failed

The clock report fails only on the two stage budgets in the pending list
(trunk 252.9 ps, gate and leaf 78.4 ps at SS). ``make ir-drop`` reads 0.99%
on VDD and 0.95% on VSS at SS with 44.8 mW. ``make view-files`` and ``make
check-views`` in the same clone wrote the views and passed every view check.

Then ``signoff run signoff/ibiza_prs.toml --release`` ran once on the same
build (40 minutes 37 seconds). The release bars allow nothing open, so the
goal that the command cannot measure fails it::

   ERROR goals        3 of 4 items passed, 0 s
         error outline_aspect: this run measured no figure width_um; ...
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL ibiza_prs (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults


Runs 22 to 25, the AXI hold padding and the power unit's clock gate
-------------------------------------------------------------------

Run 22 is run 20's flow with the routed-design ECO reading each mode's
constraints after defining that mode's scenes (see the port group record).
The AXI inputs lost their surplus delay cells: the final netlist holds 4,612
HB delay cells against 5,227, and the AXI inputs' worst setup slack at SS
went from +17.7 to +280.4 ps in the project's port slack report. The sign-off
(``--only slack,electrical``) then failed ``port_buffers`` on ten AXI inputs,
to which the repair on the built tree had joined logic directly, and passed
timing at +18.3 ps setup and +10.0 ps hold.

Run 23 sized the units' clock gates to x4 and took BUFx8 out of the clock
tree's cells (see the clock tree record). Run 24 buffered the data inputs
again after each timing repair, which passed ``port_buffers`` but left one
pin at 326.8 ps against the 320 ps slew limit at SS, on an 80 um net into
``u_ctx.u_load`` that the ECO's own extraction read at 312.4 ps. Run 25 aims
the ECO's slew repair at 304 ps. The flow took 4 minutes 37 seconds at 8
threads and rebuilt the same layout in the project's build folder.

Run 25 is the layout of commit cda8769. The full sign-off with ``--record``
took 34 minutes at 8 jobs::

   PASS  electrical   19 of 19 items passed
   PASS  slack        66 of 66 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ibiza_prs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths from the sign-off's timing reports (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Slack
     - Path
   * - full, SS
     - setup
     - +36.9
     - ``u_rot.real_high[1][1]`` to ``u_rot.real_shifted[1][17]``
   * - half and shift, SS
     - setup
     - +202.1
     - ``rst_sleep_n`` to the sleep restart synchroniser (half)
   * - shift, FF
     - hold
     - +7.1
     - ``u_regs.u_bus.hold_trp[353]`` to ``u_regs.u_core.trp_cfg[353]``
   * - full and half, FF
     - hold
     - +10.8
     - ``u_regs.u_core.trp_cfg[25]`` to ``u_regs.u_core.trp_cfg[83]``

Power on the workload is 70.5 mW at TT, IR drop 0.85%, 84,591 placed cells
and 52.8% utilization. The clock report meets insertion (327.5 ps at SS),
skew (27.5 ps), the match (0.5 ps) and, for the first time since run 15, the
gate-and-leaf budget (65.1 ps); it misses the trunk budget (220.9 ps) and the
shortest pulse (387.6 ps at SS, see the clock pulse record). Both stand in
the pending list.

Run 26, a first release run of release 1.0
------------------------------------------

Run 26 is ``make signoff`` in a fresh clone of commit f5d418b with an empty
build folder, at 8 threads (47 minutes 40 seconds). It rebuilt run 25's
layout and views exactly, and the command printed::

   PASS  rebuilt      15 of 15 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ibiza_prs: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks gave 7 passed and 1 failed: the clock report, on
the trunk budget and the shortest pulse in the pending list. ``make
ir-drop`` read 1.00% on VDD and 0.89% on VSS.

``signoff run signoff/ibiza_prs.toml --release`` on the same build (26
minutes) then failed on four of its fourteen faults::

   ERROR faults       10 of 14 items passed
         error floorplan_re_valid_south: the command fails without the fault: FileNotFoundError: ... 3_place.def
         error floorplan_spare_untied: the command fails without the fault: FileNotFoundError: ... 3_place.def
         error scan_chain_si_tied: the fault's build failed, ...: damage: build/checks/place/ibiza_prs.v not found
         error equivalence_read_address_stuck: the fault's build failed, ...: damage: build/checks/place/ibiza_prs.v not found
   SIGNOFF FAIL ibiza_prs (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

Those four damage the placed DEF or the placed netlist, which only the
targets of ``make test`` wrote, and the faults had been tried on a build
that held them. ``make signoff`` now writes the placed DEF and runs the
floorplan check, the scan shift of the placed netlist and its equivalence
after the sign-off (commit 0519653).

Run 27, the release run of release 1.0
--------------------------------------

Run 27 is ``make signoff`` in a fresh clone of commit 0519653 with an empty
build folder, at 8 threads (41 minutes 14 seconds). It rebuilt run 25's
layout and views exactly, and the command printed::

   PASS  rebuilt      15 of 15 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ibiza_prs: 30 passed; not applicable: frozen, antenna, levels, faults

and the project's own checks::

   === make clock-report FAILED after 28 s
   === make clock-paths passed in 14 s
   === make gatesim passed in 93 s
   === make scan-shift-final passed in 13 s
   === make ir-drop passed in 510 s
   === make check-floorplan passed in 4 s
   === make scan-shift passed in 12 s
   === make equivalence passed in 34 s
   missed: clock-report
   10 passed, 1 failed

The clock report fails only on the trunk budget (220.9 ps at SS) and the
shortest pulse (387.6 ps at SS), both in the pending list. Then ``signoff
run signoff/ibiza_prs.toml --release`` ran once on the same build (26
minutes 51 seconds)::

   PASS  faults       14 of 14 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ibiza_prs: 31 passed; not applicable: frozen, antenna, levels

Run 31, release 1.0 after the shared settings moved
---------------------------------------------------

The settings that releases 1.0 and 1.1 share moved from
``signoff/ibiza_prs.toml`` into ``signoff/ibiza_prs.common.toml``, which both
configurations include. Run 31 is ``make signoff-1.0`` on the build of
release 1.1's release run (run 30, a fresh clone of commit 922fe79), which
reused that build's release 1.0 layout and wrote the views again. The
command printed::

   PASS  rebuilt      15 of 15 items passed, 3 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ibiza_prs: 30 passed; not applicable: frozen, antenna, levels, faults

with ``setup_slack_ns=0.036887 hold_slack_ns=0.007057 power_mw=70.53``, and
the project's own checks::

   === make clock-report FAILED after 36 s
   === make clock-paths passed in 14 s
   === make gatesim passed in 66 s
   === make scan-shift-final passed in 14 s
   === make xcheck passed in 1 s
   === make slvt-share passed in 2 s
   === make utilization passed in 1 s
   === make ir-drop passed in 1590 s
   === make check-floorplan passed in 5 s
   === make scan-shift passed in 13 s
   === make equivalence passed in 24 s
   missed: clock-report
   10 passed, 1 failed

The clock report fails on the same two listed figures (220.9 ps of trunk
and 387.6 ps of pulse at SS). The IR drop took longer than in run 27
because other runs shared the machine. No ``--release`` run of release 1.0
was made on this commit.
