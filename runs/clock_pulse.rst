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
