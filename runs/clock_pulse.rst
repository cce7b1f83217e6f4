Shortest clk_core pulse
=======================

The specification allows no clk_core pulse under 400 ps over 200 source
switches at random phase. The clk_ctrl unit bench measures it on the RTL,
where the switch adds no delay to either edge: its shortest high and low
pulse are both 406.9 ps, the high phase of clk_hi. In the layout each edge
of clk_core has its own delay through the switch (the leg's clock gate, the
merge and the core select) and through the tree, so that a phase at the
switch output or at a sink is the source's phase plus the fall delay less
the rise delay. A difference of 6.9 ps in the direction that shortens a
phase takes the bench's 406.9 ps under 400 ps.

Measurement
-----------

``make clock-report`` now reads both edges of clk_core, early and late, at
the core select's output and at every sink, with the routed wires extracted
as for the insertion. The fall delay is counted from the source's falling
edge and the rise delay from its rising edge, and the source's waveform is
read at its port, so the figures follow the constraints (clk_hi 813.802 ps,
clk_lo 1627.604 ps, both at 50%). The report judges, against 400 ps:

* each leg's shortest high and low phase from the source, at the switch
  output (``pulse/MODE/CORNER/switch``) and over the sinks (``sinks``)
* the bench's 406.9 ps pulse less the worst distortion of either leg, and
  for a low phase also the bench's pulse plus one leg's rise delay less the
  other leg's fall delay, which is the low phase across a change of leg
  (``pulse/bench/CORNER``)

Both edges of a phase are taken late, or both early, and the shorter result
is kept. The two edges of one pulse pass the same cells and wires a few
hundred picoseconds apart, and the simulation in which the specification
sets the bar gives each edge of each cell one delay. Pairing a late rise with
an early fall, as an OCV bound, would count the constraints' 5% derates of
the whole insertion (about 35 ps at SS) as distortion of one path against
itself. That pairing is written to ``pulse.rpt`` (OCV columns) and is not
judged. The timer's own pulse width check, run once in a separate session
with ``set_min_pulse_width 400`` on clk_core, lies between the two (373.6
ps at SS, 382.5 ps at TT and 387.4 ps at FF, with 29.0, 22.4 and 20.1 ps of
reconvergence credit). For the sink with the largest late distortion the
report also traces the path back to the source port
(``pulse_path.MODE.CORNER.csv``) and lists the largest steps in
``pulse.rpt``.

Results, run 22
---------------

The layout misses 400 ps at every corner. Every one of the 13,980 sinks has
its fall more than 6.9 ps later than its rise at SS late, so the miss is not
one sink. The worst sink is the lockup latch ``scan_lockup_0``, and the worst
flip-flop or macro is within 0.6 ps of it (the IFFT bank 0 store macro at
14.3 ps, SS). Distortion is the fall delay less the rise delay in ps, late
and early. High and low are the shortest phases from the source at the switch
output and over the sinks.

.. list-table::
   :header-rows: 1

   * - Corner
     - Leg
     - Switch output, late, early
     - Worst sink, late, early
     - Switch output, high, low
     - Sinks, high, low
   * - SS
     - clk_hi
     - +7.7, +3.5
     - +14.9, +9.4
     - 410.4, 399.2
     - 410.0, 392.0
   * - SS
     - clk_lo
     - +8.2, +4.0
     - +15.3, +9.9
     - 817.8, 805.6
     - 817.3, 798.5
   * - TT
     - clk_hi
     - +3.9, +1.1
     - +12.4, +8.0
     - 408.0, 403.0
     - 412.1, 394.5
   * - TT
     - clk_lo
     - +4.3, +1.5
     - +12.8, +8.4
     - 815.3, 809.5
     - 819.4, 801.0
   * - FF
     - clk_hi
     - +2.3, +0.3
     - +10.8, +7.0
     - 407.2, 404.6
     - 411.0, 396.1
   * - FF
     - clk_lo
     - +2.8, +0.7
     - +11.3, +7.5
     - 814.5, 811.0
     - 818.3, 802.5

With the bench's pulse, and with the OCV pairing that is not judged:

.. list-table::
   :header-rows: 1

   * - Corner
     - Bench pulse through the layout, high, low
     - OCV pairing, clk_hi at the switch output, high, low
     - OCV pairing, clk_hi over the sinks, high, low
   * - SS
     - 410.0, 391.6
     - 397.9, 386.6
     - 360.1, 344.5
   * - TT
     - 408.0, 394.0
     - 399.2, 394.2
     - 376.1, 360.0
   * - FF
     - 407.2, 395.6
     - 400.3, 397.7
     - 383.4, 367.3

From the report::

   FAIL  pulse/full/slow/switch: fall less rise +7.7 ps late and +3.5 ps early; from clk_hi at 406.9 ps high and 406.9 ps low, shortest high 410.4 ps at u_clk.u_core_select/Y, shortest low 399.2 ps at u_clk.u_core_select/Y, limit 400
   FAIL  pulse/full/slow/sinks: fall less rise +14.9 ps late and +9.4 ps early at scan_lockup_0/CLK; from clk_hi at 406.9 ps high and 406.9 ps low, shortest high 410.0 ps at u_cmp.man_tau[7]$_DFF_P_/CLK, shortest low 392.0 ps at scan_lockup_0/CLK, limit 400
   FAIL  pulse/bench/slow: the bench's 406.9 ps pulse through either leg or a change of leg gives a shortest high phase of 410.0 ps at u_cmp.man_tau[7]$_DFF_P_/CLK and a shortest low phase of 391.6 ps at scan_lockup_0/CLK, limit 400
   PASS  pulse/full/typical/switch: fall less rise +3.9 ps late and +1.1 ps early; from clk_hi at 406.9 ps high and 406.9 ps low, shortest high 408.0 ps at u_clk.u_core_select/Y, shortest low 403.0 ps at u_clk.u_core_select/Y, limit 400

The clk_lo leg's own phases pass with 400 ps of room. It matters only
through the bench line, where its 15.3 ps at SS sets the 391.6 ps.

Cause
-----

Every cell of the path delays the fall more than the rise, and nothing on
the path inverts, so the differences add. The path to ``scan_lockup_0`` in
the full mode, late (``pulse_path.full.*.csv``):

.. list-table::
   :header-rows: 1

   * - Cell
     - Type
     - SS
     - TT
     - FF
   * - port to leg gate (driving cell of the constraints)
     -
     - -1.0
     - -0.7
     - -0.2
   * - ``u_clk.u_mux.u_hi_gate.u_icg``
     - ICGx2_ASAP7_75t_SL
     - +1.5
     - +0.8
     - +0.5
   * - ``u_clk.u_mux.u_merge``
     - OR2x2_ASAP7_75t_SL
     - +3.1
     - +1.5
     - +0.7
   * - ``u_clk.u_core_select``
     - AO22x2_ASAP7_75t_SL
     - +4.1
     - +2.3
     - +1.4
   * - switch output
     -
     - +7.7
     - +3.9
     - +2.3
   * - ``clkbuf_0__2784_`` (root)
     - BUFx24_ASAP7_75t_SL
     - +2.2
     - +0.9
     - +0.3
   * - ``clkbuf_2_0_0__2784_``
     - BUFx16f_ASAP7_75t_SL
     - +4.0
     - +4.0
     - +3.6
   * - ``clkbuf_4_0__f__2784_``
     - BUFx12f_ASAP7_75t_SL
     - +3.6
     - +3.3
     - +2.9
   * - four other buffers and the wires
     -
     - -2.6
     - +0.3
     - +1.7
   * - sink
     -
     - +14.9
     - +12.4
     - +10.8

The switch's share falls with the corner, while the tree's stays at 7 to 9
ps, which alone is more than the 6.9 ps of room, so that a perfect switch
would still miss at every corner. The two largest tree steps follow the two
most loaded nets of the path: ``clkbuf_2_0_0__2784_`` takes an 84 ps rise
and a 71 ps fall at SS from a buffer that drives five branches, and
``clkbuf_4_0__f__2784_`` 68 and 58 ps from one with 26 loads. In the kit's
SLVT tables at SS a BUFx24 or BUFx16f delays its fall 1.2 to 2.0 ps more than
its rise at a 10 ps input slew and 5.6 to 6.0 ps more at 80 ps (loads of 5
and 20 fF). Over the 368 buffers and gates of clk_core's tree at SS every
type adds on average: BUFx24 +2.3 ps, BUFx16f +2.0, BUFx4f +1.8, BUFx8 +1.2,
BUFx12f +0.6, BUFx6f +0.4 and the three clock gates +3.3.

Trials
------

These cells were swapped one at a time in a separate session on run 22's
routed database with its extracted wires, which move the edges but not the
routes. None is kept.

.. list-table::
   :header-rows: 1

   * - Change, SS, full mode
     - Switch output, late, early
     - Worst sink, late
   * - none
     - +7.7, +3.5
     - +14.9
   * - core select AO22x1_ASAP7_75t_SL
     - +6.4, +2.6
     - +13.0
   * - merge OR2x6, OR2x4 or OR2x2 in SLVT, LVT or RVT
     - +9.2 to +14.5
     - +16.3 to +21.6
   * - clk_hi leg gate ICGx1, x3, x4 or x5 in SLVT, ICGx2 in LVT
     - +6.9 to +7.5
     - +14.0 to +14.7
   * - every tree buffer in LVT
     - +7.7
     - +13.1, insertion 420.8 ps
   * - every tree buffer in RVT
     - +7.7
     - +15.3, insertion 534.3 ps
   * - every tree buffer with an output slew over 40 ps as BUFx24
     - +7.7
     - +25.1
   * - merge NOR2x2 and core select AOI22x1, both SLVT
     - -9.4, -2.0
     - -12.6 to +4.0

The last trial makes the merge and select an inverting pair (the select then
needs scan_clk inverted, which the functional modes do not see). It turns
the switch's distortion round, to -9.4 ps at SS late, -6.7 at TT and -5.2 at
FF. With the present tree the switch output and the sinks then meet 400 ps
at TT (shortest high 400.2 ps at the switch output, shortest low 401.0 ps)
and at FF (401.7 and 400.5 ps), and miss at SS on the high phase (394.3 ps
at a sink).

Proposed fix
------------

The fix belongs in the cell choice of the tree first, because its share is
the larger one at TT and FF and does not fall with the corner. A tree of
inverters undoes each stage's difference in the next, where a buffer's two
internal stages do not, so the tree builder should be allowed inverters
(``-no_inverters`` leaves ``CTS_ARGS`` in ``flow/config.mk``, with SLVT
inverters of x8 to x13 beside or in place of ``CLOCK_BUFFERS``). The switch
can then take AO22x1_ASAP7_75t_SL as the core select in ``flow/pre_cts.tcl``
(1.4 ps less), or the inverting pair above, which changes ``clk_mux`` and
``clk_ctrl`` under the freeze and would go in as an ECO. Neither was built
or routed here, and the pulse check must be run again on the result.

Run 25 and a tree of inverters
------------------------------

Run 25's tree (x4 clock gates in the units, no BUFx8, see the clock tree
record) distorts slightly more than run 22's at the sinks, and the switch is
unchanged:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_hi, switch output, late, early
     - clk_hi, worst sink, late, early
     - Bench pulse through the layout, high, low
   * - SS
     - +7.7, +3.5
     - +18.8, +13.1
     - 410.4, 387.6
   * - TT
     - +3.9, +1.1
     - +13.3, +8.7
     - 408.0, 393.1
   * - FF
     - +2.3, +0.3
     - +11.5, +7.5
     - 407.2, 394.9

The proposed tree was then tried on run 25's placement. With inverters
allowed beside the buffers (``-no_inverters`` left out, SLVT INVx6 to INVx13
in the list), the tree builder picked none, and the tree came out as before.
With SLVT INVx6 to INVx13 alone below the root buffer, the tree holds 756
inverters, and the clock report at the clock tree stage (placement
estimates, SS) gives insertion 393.1 ps (over 350), trunk 297.0 ps, skew
27.5 ps, gate and leaf 57.2 ps, and a worst sink distortion of +22.2 ps late
and +14.6 ps early, worse than the buffer tree's. The inverters' own rise and
fall differ with their load and input slew, which differ from stage to stage,
so the alternation does not cancel them, and the tree was not routed. That
trial needed the macro clock set-up, the trunk rule and the clock report to
follow inverters; none of those changes was kept.

The pulse therefore stays open with run 25's figure (shortest low phase
387.6 ps at SS) and its cause, in the pending list. The inverting switch of
the trials above, which would change the frozen RTL, met 400 ps at TT and FF
only.

Clock report switch stage
-------------------------

While this check was added, the switch stage of the clock report was found
to read only the first digit of the core select's delay from
``report_dcalc`` (2 of 24.4 ps at SS), because a lazy quantifier in a Tcl
expression makes the whole expression lazy. The stage and every insertion
figure of the report were therefore low by the rest of that delay. With the
fix, run 22 gives 69.2 ps for the switch and 359.3 ps of insertion at SS,
over the 350 ps target (268.4 ps at TT, 219.0 ps at FF). The figures of
earlier runs in these records and in the integration notes were read with
the old script.

Not checked
-----------

The layout of run 22 was measured as built, with no change kept, and no
sign-off was run. The cell trials and the timer's pulse width check ran in
separate sessions and are not part of ``make clock-report``. The inverter
tree and the inverting switch were not built. The bench's 406.9 ps is taken
from the unit bench on the RTL, which was run once with seed 1 (200
switches, 5125 pulses, shortest high and low 406.9 ps). The shift mode
(scan_clk) is not covered.

Window of the switch on release 1.0's tree (run 32)
---------------------------------------------------

Run 32 rebuilt release 1.0's layout (``make final`` of commit e077c52, the
same figures as run 25) and ran ``make clock-report`` with two additions:
``tree.MODE.CORNER.csv`` gives both edges at the input and output of every
tree cell, and ``distortion.rpt`` (``scripts/clock_distortion.py``) splits
each sink's fall less rise into the switch's part and the tree's share, and
states the range of switch distortion for which every sink stays inside
400 ps. A sink's phase is 406.9 ps plus or minus its fall less rise, so every
sink must lie within -6.9 to +6.9 ps.

.. list-table:: Tree share and the switch's window, full mode, ps
   :header-rows: 1

   * - Corner
     - Edges
     - Switch as built
     - Tree share, min to max
     - Switch window
   * - SS
     - late
     - +7.7
     - +1.2 to +11.1
     - -8.1 to -4.2
   * - SS
     - early
     - +3.5
     - +1.0 to +9.6
     - -7.9 to -2.6
   * - TT
     - late
     - +3.9
     - +6.0 to +9.5
     - -12.9 to -2.6
   * - TT
     - early
     - +1.1
     - +4.8 to +7.6
     - -11.7 to -0.7
   * - FF
     - late
     - +2.3
     - +5.2 to +9.2
     - -12.2 to -2.2
   * - FF
     - early
     - +0.3
     - +3.8 to +7.2
     - -10.7 to -0.3

A window exists at every corner, because the tree's spread (9.9 ps at SS,
3.5 to 4.0 ps at TT and FF) is below the 13.8 ps that the bar leaves. The
tree needs no narrowing. The switch as built lies 8 to 12 ps above its
window at SS, and 4 to 6 ps above it at TT and FF.

By stage count at SS late, the six-stage paths (7,313 sinks) take +1.2 to
+9.1 ps, the seven-stage paths through a unit's clock gate (5,227) +7.5 to
+11.1 ps, and the eight-stage paths (1,440) +8.2 to +9.3 ps. At TT and FF the
groups overlap within 3 ps. Each cell type's own step, input to output, is
on average +0.9 to +2.3 ps late at SS (BUFx6f +0.9, BUFx12f +1.5, BUFx16f
+1.6, BUFx4f +1.6, the clock gates +2.0, BUFx24 +2.3), with single cells from
-2.4 to +4.1 ps. The wires add nothing (-0.3 to 0.0 ps).

The select's conditions
-----------------------

The switch's late and early figures differ by 4.2 ps at SS, far more than
the 5% derates give on a few picoseconds. The core select's arcs carry
conditions on its other inputs, and scan_clk at B1 is free in the functional
modes, so the timer took the worst condition for the late edges and the best
for the early ones. With scan_clk held by case analysis in the same session
on run 32, the switch gives +3.0 ps late and +2.8 ps early at SS with B1 low,
and +7.0 and +6.4 ps with B1 high. The revision therefore holds B1 at a
fixed level outside test mode (scan_clk through a NAND2 with test_mode), so
that each edge of the functional clock has one delay.

Trials on release 1.0's routed tree
-----------------------------------

Switch cells were swapped in a separate session on run 32's routed database,
with its parasitics read back from the final SPEF and B1 held by case
analysis. The inverting merge and select invert the clock twice, so clk_core
keeps its polarity. Shortest high and low phase of the bench's pulse through
either leg or a change of leg, ps:

.. list-table::
   :header-rows: 1

   * - Merge, select, B1
     - SS
     - TT
     - FF
   * - NOR2x1 SLVT, AOI22x1 SLVT, high
     - 399.1, 401.8
     - 401.6, 402.0
     - 402.7, 401.4
   * - NOR2x1 LVT, AOI22x1 SLVT, high
     - 400.1, 400.8
     - 402.2, 401.4
     - 403.1, 401.1
   * - NOR2x1 RVT, AOI22x1 SLVT, high
     - 400.7, 399.6
     - 402.8, 400.9
     - 403.3, 400.8
   * - NOR2xp67 LVT, AOI22x1 SLVT, high
     - 400.5, 399.8
     - 402.0, 401.1
     - 402.6, 401.1
   * - NOR2x2 SLVT, AOI22x1 SLVT, high
     - 397.7, 402.5
     - 401.3, 402.1
     - 402.7, 401.3
   * - NOR2x1 SLVT, AOI22xp5 SLVT, high
     - 397.5, 403.8
     - 400.8, 402.5
     - 402.8, 400.7
   * - NOR2x1 SLVT, AOI22xp5 SLVT, low
     - 404.2, 396.4
     - 405.5, 396.2
     - 406.5, 395.7
   * - release 1.0 as built
     - 410.4, 387.6
     - 408.0, 393.1
     - 407.2, 394.9

The inverting pair with B1 high turns the switch's distortion round
(NOR2x1 and AOI22x1 in SLVT: -6.7 ps late at SS, -5.2 at TT, -4.2 at FF), and
meets 400 ps at TT and FF on the old tree. B1 low gives only -2.7 ps at SS.
At SS the room is about 1 ps, so the result depends on the tree that the
revision's own clock tree stage builds.

Release 2.0's switch and tree (runs 33 to 38)
---------------------------------------------

Each run below is the whole flow from synthesis with the inverting switch
and the EMPTY_WINDOW registers, routed, then ``make clock-report``. The clock
tree stage's figures rest on placement estimates, which put the worst sink
near +28 ps at SS for release 1.0 against +18.8 ps once routed (run 32), so
every idea was routed: the flow takes about 4 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Merge, clock buffers, threads
     - Bench pulse SS, TT, FF (high, low)
     - Other clock misses
   * - 33
     - NOR2x1 LVT, with BUFx4f, 8
     - 401.5, 399.6; 402.5, 399.8; 403.3, 399.6
     - trunk
   * - 34
     - NOR2x1 SLVT, with BUFx4f, 4
     - 400.7, 400.5; 401.9, 402.5; 402.9, 402.5
     - trunk
   * - 35
     - NOR2x1 SLVT, without BUFx4f, 4
     - 400.7, 402.6; 401.9, 402.0; 402.9, 401.3
     - trunk
   * - 36
     - as 35 with the RTL naming the RVT cell, 8
     - 400.7, 400.9; 401.9, 400.3; 402.9, 400.5
     - trunk, gate and leaf 70.8 ps at SS
   * - 37
     - as 36, tree slew limit 45 ps, 8
     - 400.7, 400.1; 401.9, 401.5; 402.9, 402.2
     - trunk 253.6 ps at SS
   * - 38
     - as 35, 8
     - 400.7, 402.6; 401.9, 402.0; 402.9, 401.3
     - trunk

In run 33 every leg's own phases passed, and the change of leg missed by up
to 0.4 ps: the tree builder made 241 leaves BUFx4f, and the sinks behind them
took up to +9.9 ps at FF. Run 34 moved the merge to SLVT, which adds about
-1 ps at SS, and passed. Run 35 also left BUFx4f out of the tree builder's
list, which narrowed the tree's share to +2.8 to +8.7 ps at SS (9.9 ps wide
in run 33). Runs 36 and 37 show the spread of placement: the same cells with
another netlist text give another tree, and both still pass the pulse.
Release 2.0 takes run 38's configuration (the SLVT merge named in the RTL,
no BUFx4f), which gave the same layout as run 35.

.. list-table:: Run 38, full mode, ps
   :header-rows: 1

   * - Corner
     - Switch, late, early
     - Tree share, late
     - Worst sink, late, early
     - Bench pulse, high, low
   * - SS
     - -6.2, -3.9
     - +2.8 to +8.7
     - -3.4, -0.9
     - 400.7, 402.6
   * - TT
     - -5.0, -3.1
     - +6.2 to +8.4
     - +3.2, +3.7
     - 401.9, 402.0
   * - FF
     - -4.0, -2.5
     - +5.7 to +8.3
     - +4.3, +4.4
     - 402.9, 401.3

From run 38's report::

   PASS  pulse/bench/slow: the bench's 406.9 ps pulse through either leg or a change of leg gives a shortest high phase of 400.7 ps at u_clk.u_core_select/Y and a shortest low phase of 402.6 ps at u_rot.part_ic_high[0][12]$_DFF_P_/CLK, limit 400
   PASS  pulse/bench/typical: ... shortest high phase of 401.9 ps at u_clk.u_core_select/Y and a shortest low phase of 402.0 ps at u_re_buf.g_bank[2].u_sram.u_macro/clk, limit 400
   PASS  pulse/bench/fast: ... shortest high phase of 402.9 ps at u_clk.u_core_select/Y and a shortest low phase of 401.3 ps at u_re_buf.g_bank[2].u_sram.u_macro/clk, limit 400

At the clock tree stage, with placement estimates, run 38's tree gives a
shortest phase of 400.6 ps high and 394.9 ps low at SS for the bench's pulse
(the ``cts`` step of run 39). Release 1.0's tree gave 410.4 and 378.2 ps
there and 410.4 and 387.6 ps routed, so routing added 9.4 ps to the low
phase, and run 38's tree, which misses by 5.1 ps at that stage, passes with
that room.

The shortest phase is now at the switch output (the high phase at SS, 0.7 ps
of room), where the inverting pair's own distortion is largest. The OCV
pairing that ``pulse.rpt`` writes and does not judge stays low (355 ps at an
SS sink), as it was for release 1.0, since it counts the derates of the
whole insertion as distortion.

The clock report runs in the router's timer. OpenSTA, which times the
hand-off views flat, takes the core select's falling output slew from its B1
input as well (50.5 ps at SS against 22.9 ps from A1), although the NAND2
holds B1 high in the functional modes, so that the root buffer's fall delay
grows by 6.6 ps and the falling edge reaches the sinks up to 7.1 ps later at
SS (``make check-views``, run 39). B1 cannot switch there, so the router's
timer's figure is the physical one. The clock report was not run under
OpenSTA.

Not checked
~~~~~~~~~~~

The trials on run 32 kept release 1.0's routes for the swapped cells. The
pulse is judged on the layout's own edges at each corner with one derate
side at a time, not with the timer's pulse width check. The shift mode's
clk_core pulse is not covered. The margin at SS is 0.7 ps, so a later
change of the tree or the placement can take it under 400 ps again, and the
clock report must be run after every layout change.

Both timers and the shift mode
------------------------------

The clock report runs in either timer. ``make clock-report`` times the
routed database in the router with its own extraction, as before. ``make
clock-report-sta`` times the final DEF in OpenSTA, the sign-off's timer,
with the sign-off's parasitics of each corner (``SS.spef``, ``TT.spef`` and
``FF.spef`` in the ``parasitics`` folder of the sign-off's output), and
fails when one of them is missing. Both now also time the shift mode, whose
pulse lines come from scan_clk's waveform (10,000 ps, 5,000 ps high)
through u_scan_invert and B1 of the core select. The shift mode has pulse
lines only, and the bench pulse stays a line of the functional modes. The
OpenSTA target judges the pulse lines alone, writes its other clock figures
as notes, and ends with ``pulse_timers.rpt``, which sets every line of both
timers side by side with its room against 400 ps and fails on any miss.

Both targets were run on release 2.0's routed layout (commit 93d1e74) and
the outputs of its last sign-off run, with the working constraints, whose
lines for the held inputs of the clock selects are not committed yet. The
router's nine sessions and the reports took 1 min 50 s (``CPUS=8-11
THREADS=4``).
The nine OpenSTA sessions ran two at a time on the same CPUs with two
threads each (``make -j2``) and took 8 min 14 s, about 1 min 40 s and 1.7
GB each.

.. list-table:: Shortest clk_core phases, ps, high and low
   :header-rows: 1

   * - Mode
     - Corner
     - Point
     - Router
     - OpenSTA
     - Lower, room
   * - full
     - SS
     - switch output
     - 400.7, 410.8
     - 400.7, 410.8
     - 400.7, +0.7
   * - full
     - SS
     - worst sink
     - 403.5, 404.0
     - 411.2, 395.8
     - 395.8, -4.2
   * - half
     - SS
     - switch output
     - 807.8, 817.6
     - 807.9, 817.5
     - 807.8, +407.8
   * - half
     - SS
     - worst sink
     - 810.6, 810.7
     - 818.4, 802.5
     - 802.5, +402.5
   * - shift
     - SS
     - switch output
     - 5004.4, 4993.7
     - 5004.4, 4993.7
     - 4993.7, +4593.7
   * - shift
     - SS
     - worst sink
     - 5008.8, 4984.4
     - 5016.8, 4977.0
     - 4977.0, +4577.0
   * - bench pulse
     - SS
     - change of leg
     - 400.7, 402.6
     - 400.7, 394.3
     - 394.3, -5.7
   * - full
     - TT
     - switch output
     - 401.9, 410.0
     - 402.0, 409.9
     - 401.9, +1.9
   * - full
     - TT
     - worst sink
     - 408.1, 403.2
     - 413.6, 397.3
     - 397.3, -2.7
   * - half
     - TT
     - switch output
     - 809.3, 816.5
     - 809.3, 816.5
     - 809.3, +409.3
   * - half
     - TT
     - worst sink
     - 815.5, 809.8
     - 820.8, 803.7
     - 803.7, +403.7
   * - shift
     - TT
     - switch output
     - 5002.4, 4996.3
     - 5002.4, 4996.3
     - 4996.3, +4596.3
   * - shift
     - TT
     - worst sink
     - 5009.5, 4988.0
     - 5014.0, 4982.0
     - 4982.0, +4582.0
   * - bench pulse
     - TT
     - change of leg
     - 401.9, 402.0
     - 402.0, 396.0
     - 396.0, -4.0
   * - full
     - FF
     - switch output
     - 402.9, 409.4
     - 402.9, 409.3
     - 402.9, +2.9
   * - full
     - FF
     - worst sink
     - 408.4, 402.5
     - 412.4, 396.9
     - 396.9, -3.1
   * - half
     - FF
     - switch output
     - 810.4, 815.8
     - 810.4, 815.8
     - 810.4, +410.4
   * - half
     - FF
     - worst sink
     - 815.8, 808.9
     - 819.7, 803.3
     - 803.3, +403.3
   * - shift
     - FF
     - switch output
     - 5002.0, 4997.2
     - 5001.9, 4997.2
     - 4997.2, +4597.2
   * - shift
     - FF
     - worst sink
     - 5007.9, 4988.9
     - 5011.0, 4983.3
     - 4983.3, +4583.3
   * - bench pulse
     - FF
     - change of leg
     - 402.9, 401.3
     - 402.9, 396.1
     - 396.1, -3.9

Every line of the router passes, and its functional-mode figures are those
of run 39. In OpenSTA the worst sink's low phase in the full mode misses
400 ps at every corner (395.8 ps at SS, 397.3 ps at TT, 396.9 ps at FF), and
so does the bench pulse across a change of leg (394.3, 396.0 and 396.1 ps).
At the switch output the two timers agree within 0.1 ps. The shift mode
passes in both with more than 4,500 ps of room. From ``make
clock-report-sta``::

   FAIL  pulse_timers/full/slow/sinks/low: router 404.0 ps at u_rot.part_ic_high[0][23]$_DFF_P_/CLK, OpenSTA 395.8 ps at u_rot.lane_pipe[5][0][0]$_DFF_P_/CLK; lowest 395.8 ps, limit 400
   FAIL  pulse_timers/bench/slow/all/low: router 402.6 ps at u_rot.part_ic_high[0][12]$_DFF_P_/CLK, OpenSTA 394.3 ps at u_rot.addr_pipe[6][2]$_DFF_P_/CLK; lowest 394.3 ps, limit 400
   Pulse in both timers: 6 failed

What differs between the timers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The miss comes from the parasitics rather than the timer. In a separate run
OpenSTA timed the same DEF with the router's own SPEF of the final stage
(``6_final.spef`` in the flow's results) in the full mode at SS and FF. It
then agrees with the router within 0.12 ps on every sink's late fall less
rise at SS (0.3 ps at FF):

.. list-table:: Worst sink, full mode, ps
   :header-rows: 1

   * - Timer and parasitics
     - Late fall less rise over the sinks, SS
     - High, low at SS
     - High, low at FF
   * - router, its own extraction
     - -3.4 to +2.5
     - 403.5, 404.0
     - 408.4, 402.5
   * - OpenSTA, the router's SPEF
     - -3.5 to +2.4
     - 403.4, 402.6
     - 408.8, 401.9
   * - OpenSTA, the sign-off's SPEF
     - +4.3 to +10.6
     - 411.2, 395.8
     - 412.4, 396.9

The two extractions differ on the 56 clock nets that are routed under the
non-default rule ``clock_trunk`` (0.16 um on M6 and M7). The sign-off's SPEF
gives them a median of 1.73 times the router's resistance (up to 3.48
times, 1,697 against 494 ohm on the root buffer's output net) and 0.65 times
its capacitance. The other 323 clock nets agree within 3% in resistance
and have 0.86 times the capacitance. On the path to
``u_re_buf.bank_out[3][231]$_DFFE_PP_`` the rising edge takes 12.2 ps from
the root buffer to the next one in OpenSTA against 6.0 ps in the router, and
25.7 against 14.8 ps into ``clkbuf_2_0_0__2792_``. With slower input edges
each buffer delays its fall more than its rise (see Cause), so that the
tree's share at SS late grows from +2.8 to +8.7 ps in the router to +10.5
to +16.8 ps in OpenSTA, and the switch's window (``distortion.rpt``) moves
from -9.7 to -1.8 ps to -17.4 to -9.9 ps, against the switch's -6.2 ps. The
ratios suggest that the sign-off's extraction does not apply the rule's
width to these nets, which was not checked. Its three SPEF files hold one
extraction and are the same byte for byte.

The timers themselves differ at the core select. OpenSTA takes the select's
output slew from every arc of A1, also from the two conditional arcs that
the held inputs disable, and ``set_disable_timing -from A1`` cannot keep
those apart from the timed arc. With the router's SPEF the rise slew at
``u_clk.u_core_select/Y`` is 21.9 to 36.7 ps (early to late) in OpenSTA
against 28.8 to 34.8 ps in the router, so the root buffer's early rise comes
1.4 ps sooner at SS (0.7 ps at FF) and its late edges 0.4 ps later. That
moves the early phases at the sinks by 1.4 ps at SS, which accounts for the
difference between the first two rows above.

The select's delay in the switch stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core select has four arcs from each input, one for each condition on
the other inputs, and ``report_dcalc`` lists all four. The script took the
first, which neither timer times in the functional modes (20.6 ps late at
SS, against 19.4 ps for the timed arc). It now takes the largest of the arcs
that ``report_edges`` shows as timed, and stops when the switch's sum differs
from the timer's own start of clk_core. The pulse lines do not use this
delay. The switch stage and every insertion fall by 1.3 ps at SS (60.7 to
59.4 ps and 329.7 to 328.4 ps in the full mode) and by 0.9 to 1.0 ps at TT
and FF, and the trunk, leaf, skew and match are unchanged. The insertion
reports in ``views/`` and the integration notes hold the old figures, so
the views written by the next ``make views`` differ from the committed ones
by that amount until they are copied and committed.

OpenSTA with the sign-off's parasitics gives, in the full mode at SS, an
insertion of 328.5 ps (router 328.4 ps), a skew of 31.1 ps (35.3 ps), a
trunk of 223.9 ps (226.4 ps) and a gate and leaf stage of 65.3 ps (67.0 ps).
Its insertion at TT and FF is 259.6 and 224.1 ps, 9.8 and 15.3 ps over the
router's. The target notes these figures and does not judge them, because
``make clock-report`` judges those targets.

Measuring in OpenSTA
~~~~~~~~~~~~~~~~~~~~

Three behaviours of OpenSTA shape the script:

* Its ``with_output_to_variable`` runs the body in a scope of its own and
  drops any error, so a report of a local variable came back empty. Every
  report now goes through a helper that substitutes the arguments and raises
  the error again.
* The master's arrivals also hold OpenSTA's search for clk_core's source
  latency, which starts the falling edge at 0, so the master's early fall
  above the select is not the clock's (30.5 ps in place of 437.4 ps at A1,
  full mode, SS). The source's edges are read late at the port, and the
  traced path leaves that early fall empty.
* The sign-off's SPEF leaves 481 drivers unannotated, none of them with a
  load (unused outputs of spare cells and half adders, unused AXI input
  ports). A loaded one fails the run.

In the shift mode the RVT NAND2 ``u_scan_invert`` adds +7.7 ps of fall less
rise at SS and the select takes 5.2 ps of it back, so the switch output
carries +4.5 ps and the worst sink +23.0 ps late in OpenSTA (+14.7 ps in the
router).

Not checked
~~~~~~~~~~~

Which extraction is right was not checked against a reference. No sign-off
was run on these figures. The OCV pairing is written to ``pulse.rpt`` and
not judged. The shift lines take scan_clk's waveform from the constraints,
since the tester's own duty cycle is not given. ``make clock-report-sta``
fails on the clean layout, so it cannot be entered as a planted fault yet,
and the miss has no row in ``signoff/pending``. The figures depend on the
working constraints, which are not committed.

Release 2.1's trees (runs 43 to 45)
-----------------------------------

With the held select arcs disabled in every mode's constraints (commit
e6ba25a), the flow builds another placement and tree from global placement
on, so each idea below was routed and measured with ``make clock-report``.
Runs 44 and 45 share their netlist and placement, and differ only in the
merge's flavour, which the flow's clock set-up sets before the tree is
built.

.. list-table:: Router's timer, SS unless named, ps
   :header-rows: 1

   * - Run
     - Merge
     - Switch, late and early
     - Tree share at SS, late
     - Bench pulse SS, TT, FF (high, low)
   * - 43
     - NOR2x1 SLVT
     - -6.2, -3.9
     - -0.7 to +9.8
     - 399.9, 401.6; 401.9, 401.1; 402.9, 400.6
   * - 44
     - NOR2x1 SLVT, the RTL naming the LVT cell
     - -6.2, -3.9
     - +0.5 to +8.1
     - 400.7, 402.4; 401.9, 403.3; 402.9, 403.1
   * - 45
     - NOR2x1 LVT
     - -5.3, -3.2
     - +0.5 to +8.2
     - 401.5, 401.5; 402.5, 402.8; 403.3, 403.0

Run 43 missed at one SS sink (399.9 ps high), since the switch sat at the
lower end of the window that its tree leaves (-6.2 to -2.9 ps late). In run
44 the RTL named the LVT merge and the flow still swapped it to SLVT, so the
cells are run 43's, and the new netlist text alone gave a tree that passed
with 0.7 ps of room. Keeping the merge in LVT (run 45) moves the switch by
+0.9 ps late and +0.7 ps early at SS on the same tree, into the middle of
its window (late -7.4 to -1.2 ps, early -7.8 to -0.1 ps), with 1.5 ps of room
on both phases of the bench pulse. Run 45's insertion at SS is 342.1 ps, its
skew 20.6 ps and its clk_hi to clk_lo match 1.1 ps.

Release 2.1 in both timers
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 45's layout was timed with ``make clock-report`` (router),
``make clock-report-sta`` (OpenSTA with the parasitics of the sign-off run
46) and ``make clock-report-sta-routes`` (OpenSTA with the router's SPEF of
the final stage), three OpenSTA sessions on three CPUs at a time, about 20
minutes for each OpenSTA target. Shortest phases, high and low, ps:

.. list-table::
   :header-rows: 1

   * - Line
     - Corner
     - Router
     - OpenSTA, sign-off parasitics
     - OpenSTA, router's SPEF
   * - full, switch output
     - SS
     - 401.6, 410.1
     - 401.7, 410.0
     - 401.6, 410.1
   * - full, worst sink
     - SS
     - 402.1, 403.0
     - 408.7, 396.6
     - 402.2, 401.5
   * - bench pulse, change of leg
     - SS
     - 401.6, 401.5
     - 401.6, 395.0
     - 401.6, 400.0
   * - bench pulse, change of leg
     - TT
     - 402.5, 402.8
     - 402.5, 397.0
     - 402.5, 401.9
   * - bench pulse, change of leg
     - FF
     - 403.3, 403.0
     - 403.3, 397.8
     - 403.3, 402.4
   * - shift, worst sink
     - SS
     - 5006.6, 4984.0
     - 5013.5, 4979.1
     - 5006.9, 4984.0

The half mode's phases come from clk_lo's 813.8 ps and the shift mode's from
scan_clk's 5,000 ps, so those lines pass by more than 400 ps in every timer.
The router passes every line at SS, TT and FF. OpenSTA with the sign-off's
parasitics misses the low phase at the sinks by up to 5.0 ps, and OpenSTA
with the router's SPEF misses only the bench pulse's low phase at SS, by
0.04 ps (399.96 ps).

The extraction of the trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk nets are routed under the non-default rule ``clock_trunk``, whose
width on M6 and M7 is 0.160 um (the DEF's NONDEFAULTRULES). A KLayout query
of run 45's GDS finds the root net's M7 segment 0.160 um wide (x 90.624 to
90.784 um, y 1.472 to 43.488 um), so the layout holds the rule's width. The
root net has 474 ohm and 19.6 fF in the router's SPEF, 1,681 ohm and 12.3 fF
in the sign-off's, and 1,520 ohm and 12.3 fF from OpenROAD's own
``extract_parasitics`` on the final DEF with the same rules file (the
sign-off adds its via resistances). The sign-off's extraction therefore gives
these nets the default width, with more resistance and less capacitance than
the drawn wires, and the slower trunk edges lengthen each buffer's fall more
than its rise. The row ``clock_pulse`` of ``signoff/pending`` holds it as a
fault of the tool.

The 0.04 ps that remain with the router's SPEF come from the core select.
Its A1 arcs carry conditions on B1 and B2, and OpenSTA times only the arc
whose condition the held inputs meet, but takes the output's early slew also
from the other two, which are faster. ``set_disable_timing`` names pins, not
conditions, so the constraints cannot remove them without removing the
timed arc. The root buffer's early edges then come 1.4 ps sooner than in the
router, which shortens the early-paired low phase by as much.

Not checked
~~~~~~~~~~~

No reference extraction of the trunk was run, beyond the width in the GDS.
Disabling the select's unused conditional arcs one by one, as timing edges,
was not tried, since it would change what the flow's timer and the
sign-off's exception check read. The OCV pairing is written to ``pulse.rpt``
and not judged.

The select's held arcs in OpenSTA (runs 50 and 51)
--------------------------------------------------

The core select (AOI22x1_ASAP7_75t_SL) has four arcs from A1 to Y in the
kit's Liberty: three with a ``when`` condition on A2, B1 and B2, and a
default arc without one. In the functional modes the case values hold A2 and
B1 at 1 and B2 at 0, so only the arc ``when (A2*B1)*!B2`` applies. OpenSTA
finds this itself. ``report_disabled_edges`` lists the other three as
disabled by constant, and ``report_edges`` times only that arc. Its delay
calculation, however, still computes the three held arcs and merges their
output slews into the select's output. In run 38's layout at SS with the
router's SPEF, the early rise slew (21.9 ps) comes from ``when (A2*!B1)*!B2``
and the late one (36.7 ps) from the default arc and ``when (A2*!B1)*B2``.
The timed arc alone gives 28.8 and 34.8 ps, as in the router's timer. Only
an edge that is disabled by a constraint is left out of the slews, which is
why the constraints disable the held pins.

OpenSTA offers two means:

* ``set_disable_timing`` takes timing edges from ``get_timing_edges -from
  PIN -to PIN``. Each Liberty timing group is one edge, so each conditional
  arc can be disabled alone, and ``$edge cond`` gives its condition.
* The variable ``sta_cond_default_arcs_enabled`` (1 by default) turns off
  every default arc that has conditional arcs beside it, in the whole design.

Tries
~~~~~

Each try was made in one OpenSTA session on run 38's layout (release 2.0,
the layout of the build that these runs read), full mode at SS, with the
release 2.1 constraints. Slews at the select's output and the root buffer's
(``clkbuf_0__2792_``, BUFx24) delays, rise and fall, early and late, ps:

.. list-table::
   :header-rows: 1

   * - Try
     - Parasitics
     - Select slew, rise, fall
     - Root buffer delay, rise, fall
   * - as constrained
     - router
     - 21.90:36.66, 18.91:24.47
     - 26.48:29.70, 28.26:29.78
   * - ``sta_cond_default_arcs_enabled 0``
     - router
     - 21.66:36.33, 18.91:24.47
     - 26.43:29.63, 28.26:29.78
   * - false conditional arcs disabled
     - router
     - 28.80:36.66, 18.91:22.89
     - 27.95:29.70, 28.26:29.37
   * - the same with ``sta_cond_default_arcs_enabled 0``
     - router
     - 28.64:34.45, 18.91:22.86
     - 27.92:29.23, 28.26:29.36
   * - false conditional arcs and the default arc disabled
     - router
     - 28.80:34.79, 18.91:22.86
     - 27.95:29.30, 28.26:29.36
   * - as constrained
     - sign-off
     - 21.82:36.56, 18.84:24.39
     - 24.26:27.46, 26.30:27.78
   * - ``sta_cond_default_arcs_enabled 0``
     - sign-off
     - 21.59:36.24, 18.84:24.39
     - 24.21:27.39, 26.30:27.78
   * - false conditional arcs disabled
     - sign-off
     - 28.71:36.56, 18.84:22.82
     - 25.75:27.46, 26.30:27.37
   * - false conditional arcs and the default arc disabled
     - sign-off
     - 28.71:34.69, 18.84:22.79
     - 25.75:27.06, 26.30:27.36

The variable is not usable. It disables 270,165 default arcs over the
design, some of them on the path of clk_hi to the select, so that clk_core's
rising edge starts at 0 ps at the select's output. It also leaves the early
slew of the false conditional arc. Disabling the two false conditional arcs
moves the early rise slew to the timed arc's 28.8 ps, and disabling the
default arc as well moves the late one to 34.8 ps. The select's timed delay
and clk_core's start are unchanged in every try that keeps the variable at 1.

The pulse lines of the last two tries and of the constrained timing come
from ``make clock-report-sta`` and ``make clock-report-sta-routes`` on run
38's layout (run 50), shortest phase high and low, ps:

.. list-table::
   :header-rows: 1

   * - Line
     - Router's SPEF, as constrained
     - Router's SPEF, false arcs
     - Router's SPEF, false and default arcs
     - Sign-off SPEF, as constrained
     - Sign-off SPEF, false arcs
     - Sign-off SPEF, false and default arcs
   * - full, worst sink, SS
     - 403.4, 402.6
     - 403.0, 404.1
     - 403.4, 404.1
     - 411.2, 395.8
     - 410.7, 396.8
     - 411.2, 396.4
   * - bench pulse, SS
     - 400.7, 401.2
     - 400.7, 402.7
     - 400.7, 402.7
     - 400.7, 394.3
     - 400.7, 395.8
     - 400.7, 395.5
   * - bench pulse, TT
     - 401.9, 401.0
     - 401.9, 402.0
     - 401.9, 402.0
     - 402.0, 396.0
     - 402.0, 396.8
     - 402.0, 396.5
   * - bench pulse, FF
     - 402.9, 400.8
     - 402.9, 401.4
     - 402.9, 401.4
     - 402.9, 396.1
     - 402.9, 396.4
     - 402.9, 396.3

The variable's tries were not run through the clock report, since the
report stops when clk_core's start differs from the switch's sum.

The step in the clock report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The OpenSTA mode of ``scripts/clock_report.tcl`` now disables the core
select's held arcs as timing edges, after the parasitics are read. It takes
every input that the constraints leave on, and every edge from it that
OpenSTA holds by constant. It evaluates each edge's own condition against
the case values of the select's inputs, over both values of every input
that is not held. A conditional arc is disabled only if its condition is
false for every such value, and the default arc only if a conditional arc
beside it is true. Any other held edge stops the run, and so does a mode in
which no edge is found. The constraints are unchanged, so the flow's timer
and the sign-off read the arcs as before. Each log lists the edges:

.. list-table::
   :header-rows: 1

   * - Mode
     - Case values at the select
     - Disabled edges
   * - full, half
     - A2=1, B1=1, B2=0
     - A1 to Y: the default arc, ``when (A2*!B1)*!B2``, ``when (A2*!B1)*B2``
   * - shift
     - A2=0, B2=1
     - B1 to Y: ``when (!A1*A2)*B2``

In the shift mode A1 carries the functional clock, so the other two B1
arcs and the default arc stay. With test_mode left free the step finds no
held edge and stops the run (``no held arc of u_clk.u_core_select to
disable``).

Release 2.1 (run 51)
~~~~~~~~~~~~~~~~~~~~

Run 51 is ``make clock-report-sta`` and ``make clock-report-sta-routes`` of
commit dfabfb7 on run 45's layout, with the sign-off's parasitics of run 46.
The select's output slews at SS are now 29.0 to 35.0 ps for the rise with
the router's SPEF (28.9 to 34.9 ps with the sign-off's). Shortest phases,
high and low, ps, before (the OpenSTA tables of run 45) and after:

.. list-table::
   :header-rows: 1

   * - Line
     - Router's SPEF, before
     - Router's SPEF, after
     - Sign-off SPEF, before
     - Sign-off SPEF, after
   * - full, worst sink, SS
     - 402.2, 401.5
     - 402.1, 403.0
     - 408.7, 396.6
     - 408.7, 397.9
   * - full, worst sink, TT
     - 406.9, 403.3
     - 406.7, 404.2
     - 410.9, 398.2
     - 410.7, 398.3
   * - full, worst sink, FF
     - 407.7, 403.6
     - 407.5, 404.2
     - 411.1, 398.7
     - 410.4, 398.9
   * - bench pulse, SS
     - 401.6, 399.99
     - 401.6, 401.45
     - 401.6, 395.0
     - 401.6, 396.45
   * - bench pulse, TT
     - 402.5, 401.9
     - 402.5, 402.9
     - 402.5, 397.0
     - 402.5, 397.3
   * - bench pulse, FF
     - 403.3, 402.4
     - 403.3, 403.0
     - 403.3, 397.8
     - 403.3, 398.0

With the router's SPEF every pulse line now passes at SS, TT and FF::

   PASS  pulse/bench/slow: ... shortest high phase of 401.5 ps at u_clk.u_core_select/Y and a shortest low phase of 401.5 ps at u_rot.addr_pipe[5][9]$_DFF_P_/CLK, limit 400
   Clock pulse lines: all passed

The table of run 45 holds 399.99 ps for the bench pulse's low phase at SS,
where the text above gives 399.96 ps. With the sign-off's parasitics six
lines still miss (396.45 ps at SS, 397.3 ps at TT and 398.0 ps at FF for the
bench pulse). The step gains only 0.1 to 1.5 ps there, because the root
buffer's early edge was not the main cause. What remains is the sign-off's
extraction of the 56 trunk nets under the ``clock_trunk`` rule, which gives
them the default wire width. The project cannot set that, and no setting of
the timer mends it.

Not checked
~~~~~~~~~~~

The build that these runs read as release 2.1's layout holds run 38's
layout (its merge is NOR2x1_ASAP7_75t_SL, and its CTS stamp names the clock
set-up before the merge was kept in LVT), so the tries ran there and run 51
read run 45's own build. ``make clock-pulse-timers`` failed in both targets
of run 51, since the router's tables in run 45's build were last written at
the clock tree stage and at SS only, and the router was not run again. The
step was seen to fail on a bad input only in a separate session with
test_mode left free, not through ``make``. No sign-off was run. The step
covers the core select only; the AXI and sleep selects keep their held arcs
in the slews, and they do not drive clk_core.

Release 2.2 (runs 60, 63 and 64)
--------------------------------

Release 2.2 adds clock gates in front of seven macros and sixteen register
groups, which changes the spread of fall less rise across the sinks (see the
release 2.2 record for runs 52 to 62). On run 60's layout the three timers
give, for the bench pulse at SS:

.. list-table::
   :header-rows: 1

   * - Timer and parasitics
     - High phase (ps)
     - Low phase (ps)
   * - router, own extraction (``make clock-report``)
     - 400.6 at u_clk.u_core_select/Y
     - 401.5
   * - OpenSTA, router's extraction (``make clock-report-sta-routes``)
     - 400.7
     - 401.6
   * - OpenSTA, sign-off's parasitics (``make clock-report-sta``, run 63's
       SPEF)
     - 400.7
     - 394.3

The sign-off command of version 1.6d was tried again on this layout. Its
extraction still gives the trunk nets under the ``clock_trunk`` rule (96 of
them in release 2.2) the default wire width: the root net
``clknet_0__2792_`` has 1,821.6 ohm and 13.2 fF in its SPEF at SS, against
502.3 ohm and 21.3 fF in the router's extraction. The low phase with its
parasitics is 2.2 ps shorter than release 2.1's (396.45 ps), because the
tree has more trunk nets under the rule.

Release 2.3 (runs 70 to 73 and 76)
----------------------------------

Release 2.3 changes the RTL in a few places, and the tree built on each new
netlist moves the bench pulse's low phase by about 2 ps (see the release 2.3
record). Run 71's tree missed the low phase at every corner in the router's
timer (398.8 ps at SS), and run 72's, built with the status gate as
ICGx5p33DC, passes every line. Run 73 is run 72's tree with a setup margin in
the route stage's repair. On run 73's layout, rebuilt in a fresh clone in run
76, the three timers give for the bench pulse:

.. list-table::
   :header-rows: 1

   * - Timer and parasitics
     - SS high/low (ps)
     - TT high/low (ps)
     - FF high/low (ps)
   * - router, own extraction (``make clock-report``)
     - 400.5 / 401.7
     - 401.9 / 401.3
     - 402.9 / 400.4
   * - OpenSTA, router's extraction (``make clock-report-sta-routes``)
     - 400.3 / 401.8
     - 401.9 / 401.4
     - 402.9 / 400.3
   * - OpenSTA, sign-off's parasitics (``make clock-report-sta``)
     - 400.7 / 393.1
     - 402.0 / 391.4
     - 402.9 / 391.2

The sign-off command of version 1.6d was tried again on this layout. Its
extraction still gives the trunk nets under the ``clock_trunk`` rule the
default wire width: the root net ``clknet_0__2797_`` has 1,759.8 ohm and
12.5 fF in its SPEF at SS, against 484.1 ohm and 20.5 fF in the router's
extraction. The low phase with its parasitics is 1.2 ps shorter at SS than
release 2.2's (394.3 ps).

Release 2.4 (runs 78 and 80)
----------------------------

Release 2.4 changes the power, context and drift units, and the tree built
on its netlist by the unchanged flow passes every pulse line in the router.
On run 78's layout, rebuilt in a fresh clone in run 80, the three timers
give for the bench pulse:

.. list-table::
   :header-rows: 1

   * - Timer and parasitics
     - SS high/low (ps)
     - TT high/low (ps)
     - FF high/low (ps)
   * - router, own extraction (``make clock-report``)
     - 400.6 / 402.5
     - 401.9 / 401.6
     - 402.9 / 401.0
   * - OpenSTA, router's extraction (``make clock-report-sta-routes``)
     - 400.6 / 402.5
     - 401.9 / 401.7
     - 402.9 / 401.1
   * - OpenSTA, sign-off's parasitics (``make clock-report-sta``)
     - 400.7 / 394.4
     - 402.0 / 394.9
     - 402.9 / 395.0

The high phase's 0.6 ps of room at SS is at the switch's output, as in
release 2.2. The sign-off command of version 1.6d still gives the trunk nets
under the ``clock_trunk`` rule the default wire width: the root net
``clknet_0__2802_`` has 1,775.6 ohm and 12.8 fF in its SPEF at SS (run 79),
against 489.1 ohm and 20.9 fF in the router's extraction, summed over the
net's resistors and taken from its total capacitance.
