Integration notes
=================

Ibiza-PRS is delivered as one hard block, ``ibiza_prs``, for the modem top.
This guide tells you how to place it, connect it, time it and test it. The
ports and registers are in the Ibiza-PRS interface, and the clocking and the
floorplan are in the Ibiza-PRS design plan. Unless a figure names another
run, it was measured on the layout of run 25 (commit cda8769), the layout of
release 1.0, whose constraints trace clk_core's latency through the clock
switch. The figures of later releases that differ are given under each
release's own section, the last of which is the current release.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the final
layout (``make view-files`` writes them from a layout that is already built).
The views that a top reads are also committed in ``views/``, so that you can
take them from the repository without building the layout. The layout, the
netlist and the parasitics are large and are only built:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - In ``views/``
   * - abstract
     - ibiza_prs.lef
     - yes
   * - timing model, one for each mode and corner
     - ibiza_prs_MODE_CORNER.lib (MODE full, half or shift, CORNER SS, TT
       or FF)
     - yes
   * - constraints, one file for each mode
     - full.sdc, half.sdc, shift.sdc
     - yes
   * - clock insertion, one file for each functional mode
     - insertion_full.rpt, insertion_half.rpt
     - yes
   * - layout
     - ibiza_prs.gds
     - no
   * - netlist
     - ibiza_prs.v
     - no
   * - parasitics, from the kit's one extraction rule set
     - ibiza_prs.spef
     - no

Each committed file begins with a line that names the make target and the
script that wrote it. The files hold no date or commit, so one layout always
gives the same files, and the sign-off's rebuilt check compares each
committed view with the one just built (the LEF, the constraints and the
reports exactly, the models' figures within 1%). ``make signoff`` writes the
views before the check runs. After a layout change, refresh the folder with
``make views copy-views`` and commit ``views/``. The views now in ``views/``
were written from the layout of run 73 (release 2.3).

The constraint files are written from the project's constraints on the
routed design. Each port budget counts from the clock arrival at one
register of the block, the one nearest the mean arrival of its clock at SS,
and that register's clock pin is named in the file as the budget's
reference pin. At TT and FF, and for scan_clk also at SS, the pin lies
within 2.3 ps of the mean arrival.
The files set ``clock_tree_built``, which selects the constraints' branches
for a built tree, and propagate the clocks. They need nothing but the views
and the kit's Liberty.

To time the block alone, for example in OpenSTA at the slow corner, read:

::

   read_liberty <each asap7sc7p5t_*_SS_nldm_* library of the kit>
   read_liberty fakeram7_256x256.lib
   read_liberty fakeram_256x128.lib
   read_verilog ibiza_prs.v
   link_design ibiza_prs
   read_spef ibiza_prs.spef
   read_sdc full.sdc

The netlist holds the fill, decap and tap cells, which have no Liberty, so
the timer warns that it makes them black boxes. ``make check-view-sdc`` reads
each constraint file this way and fails on any other warning or error.

At the top, read the LEF and the model of the mode and corner that you time.
Time the top with propagated clocks. Each model carries the block's clock
insertion as a clock tree path on its clock pins, and with ideal clocks the
timer leaves that insertion out of the clock-to-output arcs.

Timing models
-------------

Each model is written in a session with one corner's Liberty alone, so the
fast model has the fast corner's own clock-to-output times. The models are
written from the constraints without their driving cells, because your
cells drive the ports. Their setup and hold checks include the block's
on-chip variation derates (5%, and 10% on the macros). Their delay arcs do
not, so your timer derates them as it derates any cell.

Every mode holds test_mode by case analysis, and the full and half modes
hold scan_en at 0, so these pins have no arc in the models of those modes.
Hold them constant at the top in the same way. The unread AXI inputs
(s_axi_araddr[1:0], s_axi_awaddr[1:0] and s_axi_wdata[31:25]) have no arc in
any model. clk_sel and the three resets are asynchronous. Their arcs are
setup arcs against each clock whose registers they reach, the falling edges
of clk_hi and clk_lo included for the enable flip-flops of the clock switch,
and they have no hold arc, because the constraints give them no hold
relation. aresetn reaches the AXI ready and valid outputs through no
register, and rst_core_n reaches rpt_valid through the asynchronous clear of
a reset synchroniser. The models give both as delay arcs from the reset pin.

Shift mode
~~~~~~~~~~

Time scan shift and capture at the top with the shift models,
ibiza_prs_shift_SS.lib, _TT.lib and _FF.lib, with test_mode held at 1 and
the scan clock defined on the scan_clk pin. In the shift mode scan_clk clocks every
register of the block through the clock switch and the test selects, so
every port's arcs are against scan_clk, scan_en's included. clk_hi and clk_lo
still clock the switch's enable flip-flops, so clk_sel and rst_core_n keep
setup arcs against their falling edges, and aclk and clk_sleep have no arc.
scan_clk's insertion is its clock tree path. Values of the SS model at zero
slew and load, in ps (run 25), the largest setup and hold and the range from
the least early to the largest late clock-to-output time:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup
     - Hold
     - Clock to output
   * - scan_in[15:0]
     - -64.5
     - 185.1
     -
   * - scan_en
     - 1100.2
     - 171.5
     -
   * - scan_out[15:0]
     -
     -
     - 452.6 to 543.8
   * - re_*
     - -58.5
     - 217.3
     -
   * - rpt_ready
     - 21.4
     - 207.7
     -
   * - rpt_data, rpt_valid
     -
     -
     - 434.0 to 630.3
   * - s_axi_* inputs
     - 122.3
     - 162.6
     -
   * - s_axi_* outputs
     -
     -
     - 356.5 to 584.3

scan_en reaches every scan flip-flop and clock gate through its buffer tree,
so its setup is the largest of the block. A change of scan_en must therefore
reach the pin 1100 ps before the scan_clk edge at SS, which the 10 ns shift
period allows with room to spare.

Comparison with flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-abstract`` compares every port arc of every model (all three
modes at every corner) with flat timing of the views' netlist and SPEF, with
the mode's clocks defined at their pins. The arcs are setup and hold against
each clock and capture edge, clock-to-output times, delays from an input to
an output, and the least and largest clock tree latency of each clock. An
arc that only the model or only flat timing has fails, except the hold arcs
of the asynchronous inputs, which flat timing finds and the model leaves
out as said above. The minimum period and pulse width of each clock pin are
not compared. An arc may differ from flat timing by at most:

* 3 ps where the model is optimistic, because such an error hides a miss at
  the top. The router's timer, which writes the model, is at most 1.6 ps
  more optimistic than OpenSTA, and 3 ps uses less than half of the 8 ps
  hold uncertainty that the block keeps on every clock.
* 20 ps where the model is pessimistic, because such an error costs you
  margin only. The router's timer times the hold of the AXI inputs up to
  18.2 ps more pessimistically than OpenSTA (s_axi_wdata[20] at SS).

Both limits catch a model that leaves out the clock switch, which adds 69.0
ps to clk_core's insertion at SS and 40.6 ps at FF (the switch stage of the
insertion reports). Every model of run 25 passes:

.. list-table::
   :header-rows: 1

   * - Model
     - Arcs
     - Most optimistic
     - Most pessimistic
   * - full, SS
     - 1016
     - -1.6 ps (``scan_in[0]`` hold)
     - +18.2 ps (``s_axi_wdata[20]`` hold)
   * - full, TT
     - 1016
     - -0.8 ps (``re_data[21]`` hold)
     - +13.1 ps (``s_axi_wdata[20]`` hold)
   * - full, FF
     - 1016
     - -0.5 ps (``s_axi_wdata[6]`` hold)
     - +9.5 ps (``s_axi_wdata[20]`` hold)
   * - half, SS
     - 1016
     - -1.6 ps (``scan_in[0]`` hold)
     - +18.2 ps (``s_axi_wdata[20]`` hold)
   * - half, TT
     - 1016
     - -0.8 ps (``re_data[21]`` hold)
     - +13.1 ps (``s_axi_wdata[20]`` hold)
   * - half, FF
     - 1016
     - -0.5 ps (``s_axi_wdata[6]`` hold)
     - +9.5 ps (``s_axi_wdata[20]`` hold)
   * - shift, SS
     - 1012
     - -1.6 ps (``scan_en`` hold)
     - +18.1 ps (``s_axi_wdata[20]`` hold)
   * - shift, TT
     - 1012
     - -0.8 ps (``re_data[21]`` hold)
     - +13.0 ps (``s_axi_wdata[20]`` hold)
   * - shift, FF
     - 1012
     - -0.6 ps (``s_axi_wdata[6]`` hold)
     - +9.5 ps (``s_axi_wdata[20]`` hold)

Models written with the constraints of run 15 and earlier leave the switch
out of every clk_core arc, and those delivered with run 15 also hold no wire
delay, so discard them.

Placement and pins
------------------

The outline is 309.42 x 206.28 um, 1.5 times as wide as high. Place the
block with its south-west corner next to the modem's clock controller: every
clock, reset and clk_sel pin lies within 20 um of that corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - north
     - re_*
     - M5 and M7
   * - east
     - rpt_*, s_axi_*
     - M4, and M6 where a macro stands behind the pin
   * - south
     - clocks, test_mode, scan_en, scan_in, scan_out
     - M5 and M7
   * - west
     - clk_sel, rst_core_n, aresetn, rst_sleep_n
     - M4

The LEF closes M1 to M7 over the whole block, so route over it on M8 and M9
only. ``make check-lef`` found the LEF's size, pins and obstructions equal to
the final DEF, and the signal pins on the sides and layers above.

Clocks
------

Drive clk_hi and clk_lo with matched routes. The FFT budgets one insertion
figure for both, and the block holds its own clk_hi and clk_lo insertion to
each sink within 20 ps of each other. The insertion reports give, for each
corner, the least, mean and most insertion from the clock pin to the
registers and to the macros, the skew and the clk_hi to clk_lo difference.
Use them to balance the FFT's and the report consumer's clocks against
clk_core. In full mode, from clk_hi (ps, run 25):

.. list-table::
   :header-rows: 1

   * - Corner
     - Least
     - Mean
     - Most
     - Skew
     - clk_hi to clk_lo
   * - SS
     - 300.0
     - 317.9
     - 327.5
     - 27.5
     - 0.5
   * - TT
     - 227.6
     - 241.5
     - 248.9
     - 21.3
     - 0.4
   * - FF
     - 188.5
     - 200.4
     - 208.5
     - 20.0
     - 0.5

The half mode, from clk_lo, is within 0.5 ps of these figures. The insertion
reports of run 22 and earlier, those committed with run 22's views included,
were written by a clock report that read only part of the core select's
delay, so their figures are about 22 ps low at SS. Take your figures from
the reports now in ``views/``.

The block's own switch and tree distort clk_core's duty cycle, because their
cells delay the falling edge more than the rising one. From a 50% source,
the shortest low phase at a sink is 388.1 ps at SS, against the
specification's 400 ps. Around a change of source it is 387.6 ps. The miss
is open.

Port windows
------------

Each input delay is the time that the top may take after the clock edge at
the reference pin, and each output delay is the time that the top needs
before the next edge. Every minimum is 0 ps, so an input must hold until the
edge at the reference pin, and an output may change from that edge on.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Period
     - Input delay
     - Output delay
   * - full
     - re_*
     - clk_core from clk_hi
     - 813.802 ps
     - 366.2 ps (45%)
     -
   * - full
     - rpt_ready, rpt_data, rpt_valid, scan_in, scan_out
     - clk_core from clk_hi
     - 813.802 ps
     - 325.5 ps (40%)
     - 325.5 ps (40%)
   * - half
     - re_*
     - clk_core from clk_lo
     - 1627.604 ps
     - 732.4 ps (45%)
     -
   * - half
     - rpt_ready, rpt_data, rpt_valid, scan_in, scan_out
     - clk_core from clk_lo
     - 1627.604 ps
     - 651.0 ps (40%)
     - 651.0 ps (40%)
   * - full, half
     - s_axi_*
     - aclk
     - 1627.604 ps
     - 895 ps
     - 895 ps
   * - shift
     - scan_in, scan_out, rpt_ready, rpt_data, rpt_valid
     - clk_core from scan_clk
     - 10 ns
     - 4000 ps (40%)
     - 4000 ps (40%)
   * - shift
     - re_*
     - clk_core from scan_clk
     - 10 ns
     - 4500 ps (45%)
     -
   * - shift
     - s_axi_*
     - scan_clk
     - 10 ns
     - 895 ps
     - 895 ps

clk_sel and the three resets are asynchronous. They enter synchronisers, and
aresetn and rst_core_n also gate the AXI handshake and rpt_valid without a
register. In the functional modes
their delay is bounded by a clk_hi period (clk_sel, rst_sleep_n) or an aclk
period (aresetn, rst_core_n), and in shift by 10 ns.

Clock and reset procedures
--------------------------

At power-up, run clk_hi, clk_lo and aclk, and hold rst_core_n low for at
least four cycles of clk_lo. This flushes the enable flip-flops of the clock
switch, which cannot leave a stopped clock. Release rst_core_n, and clk_core
restarts within four cycles of the selected clock. The fifth edge of
clk_core is its first out of reset, and CORE_READY rises within 24 aclk
cycles after that. Release aresetn with aclk running. A beat presented from
the fifth rising edge of aclk after the release is accepted. Release
rst_sleep_n with clk_sleep running, which means at least two rising edges of
clk_sleep while rst_sleep_n is low, and the sleep counter becomes 1 at its
fifth clk_sleep edge. The sleep reset reaches the sleep domain through two
delay registers without a reset, and those two edges flush them. A window may
then start at any time, even before the release, and the first start raises
SLEEP_RESTART. If clk_sleep gives fewer edges during the reset, for example
because its oscillator starts only after the release at power-up, the delay
registers keep their earlier values, which are undefined after power-up. A
window that starts in the first clk_sleep edges after the release may or may
not raise SLEEP_RESTART then. The Ibiza-PRS interface gives both cases edge by
edge under First transfer after a reset, and the wait before the next sleep
reset under Integration rules.

To change the source, drive clk_sel (0 selects clk_hi, 1 selects clk_lo)
between wake windows only, and keep both clocks running from the change
until four cycles of clk_lo have passed. Hold clk_sel stable until the
active-source status bit follows it, because a pulse of a few nanoseconds on
clk_sel can turn both legs of the switch on together. A change during a
window, up to the release of its reports in the end-of-window steps, aborts
the window and sets CLK_ABORT. A later change lets the window complete. Keep
both clocks running for the same time after every assertion of rst_core_n.

Assert rst_core_n only with no window in progress. The core's synchronous
reset needs two clk_core edges, and the switch stops clk_core within one or
two edges of the assertion, so the core can run one or two cycles from its
state before the reset when clk_core restarts, before its reset takes hold.
With the core idle those cycles change nothing. After power-up the profile
store holds no defined profiles.

Each reset can be asserted alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_core_n
     - clk_core stops after its current high phase, the core units idle, the
       RE buffer and the report queue empty and rpt_valid is low. The
       profile store and the working set keep their values. Core register
       accesses answer SLVERR until CORE_READY is set.
   * - aresetn
     - The AXI ready and valid outputs are low, and the shadow registers and
       sticky bits return to their defaults. A window in progress completes
       unchanged.
   * - rst_sleep_n
     - The sleep counter returns to zero. The next window start raises
       SLEEP_RESTART, that window's drift prediction is invalid, and no
       rotation is applied until a new measurement has completed.

Test
----

Set test_mode to 1 for scan. scan_clk then drives every register: clk_core
through the clock switch, and the aclk and clk_sleep registers through their
test selects. The reset synchronisers are bypassed by their ports, so hold
rst_core_n, aresetn and rst_sleep_n high. The enable flip-flops of the clock
switch run on clk_hi and clk_lo and are not scanned.

Change test_mode only with clk_hi and clk_lo stopped low or rst_core_n low,
and hold scan_clk low while test_mode rises and high while it falls. The
switch's core select inverts, and a change of test_mode at another level of
scan_clk can put a runt pulse of 10 to 20 ps on clk_core.

To shift, set scan_en to 1 and clock scan_clk at up to 100 MHz. scan_en is
buffered inside the block and also enables the clock gates. To capture, keep
test_mode at 1, set scan_en to 0 and give the capture pulses on scan_clk.
The 16 chains run from scan_in[i] to scan_out[i]:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops
     - scan_out against scan_in
   * - 0 to 4, 6 to 9, 11 to 14
     - 956
     - same polarity
   * - 5, 10, 15
     - 957
     - inverted

The lengths and polarities were traced in the final netlist of run 25 with
the project's scan shift check. Twelve chains hold one to three lockup
latches, which add no shift cycle. The 40 spare flip-flops are on no chain.
Shift and capture are both timed in the shift mode's constraints, at
scan_clk, with scan_en in the scan ports' window. At the top, time them
with the shift models (see Timing models).

Release 1.1 holds its three new registers in spare flip-flops whose scan
pins stay tied low, so the chains, their lengths and their polarities are
those of release 1.0 (traced and shifted in the ECO'd netlist by the
project's scan shift check). Those three registers (``event_pending[6]``
and ``status_held[152]`` on clk_core, ``sticky[7]`` on aclk) cannot be
loaded or observed through the chains. In test_mode scan_clk still clocks
them, so they take their functional next value at every shift and capture
pulse. A scan pattern set that treats them as plain non-scan flip-flops
leaves untested the stuck-at faults of the three flip-flops and of the 19
spare gates around them (all the change's gates but the read-data AO22): the
empty level of the eight has_profile bits, the pending and held logic of the
core side, and the set, clear and output terms of sticky bit 15. The AO22 that now drives bit 15 of the read data is
tested only where sticky bit 15 reads 0, and its other terms, the read data
of release 1.0, then pass through it to ``r_data[15]``, a scan flip-flop.
The nets that the change reads keep their release 1.0 loads and stay
observed as before. No ATPG was run on either release.

Power
-----

The supply pins are VDD and VSS, the M7 straps of the block's grid, which
run over the full height at a pitch of 10.8 um for each rail. Land the top's
grid on them from M8. The M1 and M2 rails and the M5 and M6 straps also
reach the block's edge, because the core fills the die, but they are wires
of the grid and not pins. Keep the top's cell rows and their rails off the
block's edges, so that no rail of the other supply meets them.

The block's static IR drop limit is 3% of the supply on each rail. The
sign-off's IR check, with the power of the workload on the final netlist
(70.5 mW at TT, 44.4 mW of it in the macros), reads a drop of 0.85% on VDD
and 0.76% on VSS, with the grid fed over its M7 pins. The block therefore
uses 28% of the limit on VDD and 25% on VSS, and the top's drop to the M7
straps must stay within the remaining 2.15% and 2.24%. The project's own
``make ir-drop``, at SS with the macros at the specification's power (3.0 mW
in each 256x256 macro and 2.0 mW in the 256x128), gives a larger figure for
the same workload (1.00% on VDD and 0.89% on VSS), and is the safer one to
budget with.

Spare cells
-----------

The block holds 300 spare cells for changes that touch only metal, in 20
groups over the control logic of the context, register, report queue and
drift units (see the design plan, Spare cells). Each is named
``spare_UNIT_GROUP_CELL_N``, for example ``spare_regs_3_nand2x1_1``, and
each input is tied low by a TIELO cell, the flip-flops' clock pins too. To
use one, take its inputs off the tie nets and route the change in metal; the
spare flip-flops are on no scan chain, so a change that uses one leaves the
chains as they are. Release 1.1 used 20 gates and 3 flip-flops of the groups
``queue_1``, ``regs_3`` and ``regs_4`` (see the record of the release 1.1
layout ECO). In release 2.0 all 20 groups are unused.

Release 1.1
-----------

Release 1.1 adds STATUS bit 15, EMPTY_WINDOW (see the Ibiza-PRS interface).
Its layout is release 1.0's with metal and vias changed on three groups of
spare cells, so a top that holds release 1.0 changes nothing outside the
register map: the ports, the pins and their order, the outline, the
abstract, the supply straps and the clocking are those of release 1.0, as
the sign-off's frozen comparison confirms against release 1.0's final DEF.
Read the views of ``views/1.1/`` in place of ``views/``. Their LEF is the
same file; the timing models differ from release 1.0's in the last digits,
and the constraints count two port budgets from other reference pins of
the same clocks, because three registers joined the trees and moved the mean
arrival by less than 0.1 ps. The insertion reports give 327.5 ps at SS for
clk_hi, as in release 1.0. Software reads bit 15 with the other sticky bits
and clears it with STATUS_CLR bit 15.

Release 2.0
-----------

Release 2.0 is a new layout from synthesis on. It carries STATUS bit 15,
EMPTY_WINDOW, in its RTL, with its registers on the scan chains, and a clock
switch whose merge and core select invert (see the design plan, Clocks, and
the clock pulse record). The outline, the pins, their order and layers, the
macro places and the power grid are those of release 1.0: the abstract LEF in
``views/`` is the same file. A top that holds release 1.0 or 1.1 therefore
keeps its floorplan and routing to the block, and reads the new timing
models, constraints and insertion reports from ``views/``, since the tree,
the port budgets' reference arrivals and the arcs differ. The register map is
that of release 1.1. The test procedure gains one rule: change test_mode only
with clk_hi and clk_lo stopped low or rst_core_n low, with scan_clk low
while test_mode rises and high while it falls (see Test). Outside test mode
scan_clk no longer reaches the core select, so its level there does not
matter.

The figures of release 2.0 (run 38's layout, measured in run 39) that take
the place of release 1.0's above: clk_core's insertion in the full mode from
clk_hi, in ps, from ``views/insertion_full.rpt``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Least
     - Mean
     - Most
     - Skew
     - clk_hi to clk_lo
   * - SS
     - 294.4
     - 318.1
     - 329.7
     - 35.3
     - 0.8
   * - TT
     - 223.5
     - 241.0
     - 250.8
     - 27.3
     - 0.9
   * - FF
     - 186.1
     - 200.3
     - 209.7
     - 23.6
     - 0.8

The half mode, from clk_lo, is within 0.8 ps of these figures. The switch
stage is 60.7 ps at SS and 35.0 ps at FF. The 16 scan chains hold 15,305
flip-flops, the EMPTY_WINDOW registers among them:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops
     - scan_out against scan_in
   * - 0, 2, 4, 6, 9, 11, 13
     - 956
     - same polarity
   * - 1, 3, 5, 7, 8, 10, 12, 14, 15
     - 957
     - inverted

Ten chains hold one to three lockup latches, which add no shift cycle, and
the 40 spare flip-flops are on no chain (traced and shifted in the final
netlist by the project's scan shift check, run 39). The sign-off's IR check
reads 0.70% on VDD and 0.71% on VSS with the workload's power of 55.0 mW at
TT (37.7 mW in the macros), so the top's drop to the M7 straps must stay
within the remaining 2.30% and 2.29%. The project's own ``make ir-drop``,
at SS with the macros at the specification's power, gives 0.83% on VDD and
0.81% on VSS for the same workload, and is the safer one to budget with.

Release 2.1
-----------

Release 2.1 is a new layout from the clock tree on, with the same outline,
pins, macro places and power grid as releases 1.0 and 2.0, and the same LEF
file. Two things changed. Each mode's constraints disable the timing arcs of
the clock select inputs that the mode's case analysis holds, and the clock
switch's merge stays in LVT (see the design review, W10 and W11). Read the
new timing models, constraints and insertion reports from ``views/``.

If you time the block flat, from its netlist and SPEF with constraints of
your own, carry the same lines, because OpenSTA otherwise takes the selects'
output slews from the held inputs as well and delays the falling edge of
every clock of the block by up to 6 ps at SS. In the full and half modes:

.. code-block:: tcl

   set clock_selects [get_cells {u_clk.u_core_select u_clk.u_aclk_select u_clk.u_sleep_select}]
   set_disable_timing -from A2 -to Y $clock_selects
   set_disable_timing -from B1 -to Y $clock_selects
   set_disable_timing -from B2 -to Y $clock_selects

In the shift mode:

.. code-block:: tcl

   set_disable_timing -from A1 -to Y $clock_selects
   set_disable_timing -from A2 -to Y $clock_selects
   set_disable_timing -from B2 -to Y $clock_selects
   set_disable_timing -from B -to Y [get_cells u_clk.u_scan_invert]

These arcs cannot switch in their mode: test_mode holds A2 and B2, and the
NAND2 u_scan_invert holds the core select's B1 at 1 outside test mode. The
block's gate-level bench checks that these pins never change once the core
reset is released. The stand-alone constraints in ``views/`` carry the same
lines with the names found by query. The models' falling-edge tree latency
now agrees with flat timing:

.. list-table:: Largest clock tree latency, falling edge, SS, ps
   :header-rows: 1

   * - Clock
     - Release 2.0, model and flat
     - Release 2.1, model and flat
   * - clk_hi (full)
     - 298.6, 305.6
     - 311.9, 312.5
   * - clk_lo (half)
     - 7.1 apart
     - 310.9, 311.4
   * - scan_clk (shift)
     - 5.4 apart
     - 357.8, 358.3

The block's SPEF in ``views/`` comes from the router's extraction, which
gives the 56 clock trunk nets under the ``clock_trunk`` rule their drawn
width (0.160 um on M6 and M7). OpenROAD's ``extract_parasitics`` on the
block's DEF gives those nets the default width, with 1.7 times the
resistance for the median net (3.5 times on the root net) and about two
thirds of the capacitance, so a top that extracts the
block itself sees a slower trunk and, in OpenSTA, a clk_core pulse up to
about 5 ps shorter than the block's own figures. Use the block's SPEF for
its inside.

The insertion of clk_core in the full mode from clk_hi, in ps, from
``views/insertion_full.rpt`` (run 45's layout):

.. list-table::
   :header-rows: 1

   * - Corner
     - Least
     - Mean
     - Most
     - Skew
     - clk_hi to clk_lo
   * - SS
     - 321.5
     - 333.4
     - 342.1
     - 20.6
     - 1.1
   * - TT
     - 241.3
     - 251.2
     - 259.4
     - 18.1
     - 0.9
   * - FF
     - 198.1
     - 207.0
     - 215.6
     - 17.5
     - 0.9

The switch stage is 61.5 ps at SS and 34.9 ps at FF, and the half mode lies
within 1.1 ps of these figures. The insertion at SS is 12.4 ps larger than
in release 2.0 and the skew 14.7 ps smaller, so a top balanced to release
2.0's reports must take the new figures.

Release 2.2
-----------

Release 2.2 is a new layout from synthesis, with the outline, pins, macro
places and power grid of release 1.0 and the same LEF file, byte for byte.
Each macro's clock is now gated by its chip enable inside the block, and so
are the clocks of register groups that idle for long stretches. No port
changes its function, timing budget or reset behaviour. Read the new timing
models, constraints and insertion reports from ``views/``. The constraints
differ from release 2.1's only in the reference pins of their port budgets,
and the disabled select arcs of Release 2.1 still hold for flat timing.

The insertion of clk_core in the full mode from clk_hi, in ps, from
``views/insertion_full.rpt`` (run 60's layout):

.. list-table::
   :header-rows: 1

   * - Corner
     - Least
     - Mean
     - Most
     - Skew
     - clk_hi to clk_lo
   * - SS
     - 282.0
     - 327.4
     - 350.0
     - 68.0
     - 0.9
   * - TT
     - 212.8
     - 247.8
     - 262.9
     - 50.1
     - 0.9
   * - FF
     - 176.2
     - 205.6
     - 216.8
     - 40.6
     - 0.8

The mean at SS is 6.0 ps below release 2.1's and the most 7.9 ps above it.
The macros are now clocked ahead of the registers (282.0 to 321.6 ps at SS),
behind their gates, which is inside the block and needs nothing from the
top. A top balanced to release 2.1's reports must take the new figures.

Budget the block's power with the workload figure of the sign-off's power
check: 37.13 mW at TT, against 55.02 mW in release 2.1 (run 63). Of this,
25.38 mW is in the macros, which includes the specification's fixed figure
of 3.0 mW for each 256x256 macro and 2.0 mW for the 256x128 one (23.0 mW in
all), and 3.12 mW is in the clock network. The workload's energy is 9.81 uJ
(14.53 uJ in release 2.1). The sign-off's IR check reads a static drop of
0.28% on VDD and 0.30% on VSS with the grid fed over its M7 pins (run 63).
The project's own ``make ir-drop``, at SS with the macros at the
specification's power, reads 0.51% on VDD and 0.49% on VSS (run 64), and is
the safer one to budget with: the top's drop to the M7 straps must then stay
within 2.49% on VDD and 2.51% on VSS.

Release 2.3
-----------

Release 2.3 is a new layout from synthesis, with the outline, pins, macro
places and power grid of release 2.2 and the same LEF file, byte for byte. It
mends faults at the ports (see the Ibiza-PRS interface for the rules that
now hold), and the following matter at the top:

* rst_core_n reaches rpt_valid through the asynchronous clear of a reset
  synchroniser in the block, so the models' arc from rst_core_n to
  rpt_valid changes, and rpt_valid stays low through the fourth clk_core
  edge after the restart.
* A core access can take longer than 40 aclk cycles when clk_core stops
  during it or when it waits for an access of the other channel. The
  interface gives the answer time of each case.
* The drift predictor's rate correction now subtracts the scaled residual,
  so a driver that read PERIOD after a corrected window sees the estimate
  move toward the sleep clock's period.

Read the new timing models, constraints and insertion reports from
``views/``. The insertion of clk_core in the full mode from clk_hi, in ps,
from ``views/insertion_full.rpt`` (run 73's layout):

.. list-table::
   :header-rows: 1

   * - Corner
     - Least
     - Mean
     - Most
     - Skew
     - clk_hi to clk_lo
   * - SS
     - 280.0
     - 328.1
     - 342.7
     - 62.7
     - 0.8
   * - TT
     - 211.4
     - 247.6
     - 258.7
     - 47.3
     - 0.8
   * - FF
     - 175.2
     - 205.0
     - 215.5
     - 40.3
     - 0.8

Budget the block's power with the workload figure of the sign-off's power
check: 36.97 mW at TT (run 74), of which 25.38 mW is in the macros and 2.95
mW in the clock network. The workload's energy is 9.77 uJ. The sign-off's IR
check reads a static drop of 0.43% on VDD and 0.48% on VSS with the grid fed
over its M7 pins (run 74). The project's own ``make ir-drop``, at SS with the
macros at the specification's power, reads 0.77% on VDD and 0.84% on VSS (run
76), and is the safer one to budget with: the top's drop to the M7 straps
must then stay within 2.23% on VDD and 2.16% on VSS.

Release 2.4
-----------

Release 2.4 is a new layout from synthesis, with the outline, pins, macro
places and power grid of release 2.3 and the same LEF file. At the top it
changes the following:

* The reports of a window come out only after the report steps of every
  TRP have ended, all released at one clk_core edge, where they came out
  one by one before. The end-of-window steps take 256 clk_core cycles more
  for each TRP with a profile, so WINDOW_DONE is set later by as much.
* A clk_sel change aborts a window only until its reports are released. An
  aborted window gives no report and writes no profile-store word, and a
  change after the release lets the window complete.

Read the new timing models, constraints and insertion reports from
``views/``. The insertion of clk_core in the full mode from clk_hi, in ps,
from ``views/insertion_full.rpt`` (run 78's layout):

.. list-table::
   :header-rows: 1

   * - Corner
     - Least
     - Mean
     - Most
     - Skew
     - clk_hi to clk_lo
   * - SS
     - 288.4
     - 326.1
     - 341.0
     - 52.6
     - 0.9
   * - TT
     - 218.3
     - 245.8
     - 256.5
     - 38.2
     - 0.9
   * - FF
     - 181.4
     - 203.2
     - 214.5
     - 33.1
     - 0.8

Budget the block's power with the workload figure of the sign-off's power
check: 36.93 mW at TT (run 79), of which 25.39 mW is in the macros and 2.94
mW in the clock network. The workload's energy is 9.80 uJ. The sign-off's IR
check reads a static drop of 0.35% on VDD and 0.36% on VSS with the grid fed
over its M7 pins (run 79). The project's own ``make ir-drop``, at SS with the
macros at the specification's power, reads 0.51% on VDD and 0.50% on VSS (run
80), and is the safer one to budget with: the top's drop to the M7 straps
must then stay within 2.49% on VDD and 2.50% on VSS.

Release 2.5
-----------

Release 2.5 is a new layout from synthesis, with the outline, pins, macro
places and power grid of release 2.4 and the same LEF file. At the top, the
counters and live STATUS bits keep following the core while aresetn is low,
so a read from the first beat accepted after the release gives the core's
value within the usual lag of 16 aclk cycles.

Read the new timing models, constraints and insertion reports from
``views/``. The insertion of clk_core in the full mode from clk_hi, in ps,
from ``views/insertion_full.rpt`` (run 82's layout):

.. list-table::
   :header-rows: 1

   * - Corner
     - Least
     - Mean
     - Most
     - Skew
     - clk_hi to clk_lo
   * - SS
     - 291.3
     - 333.4
     - 349.9
     - 58.6
     - 0.8
   * - TT
     - 221.1
     - 252.0
     - 264.5
     - 43.4
     - 0.8
   * - FF
     - 182.5
     - 208.2
     - 218.5
     - 36.0
     - 0.8

Budget the block's power with the workload figure of the sign-off's power
check: 36.95 mW at TT (run 83), of which 25.39 mW is in the macros and 3.01
mW in the clock network. The workload's energy is 9.80 uJ. The sign-off's IR
check reads a static drop of 0.30% on VDD and 0.26% on VSS with the grid fed
over its M7 pins (run 83). The project's own ``make ir-drop``, at SS with the
macros at the specification's power, reads 0.53% on VDD and 0.49% on VSS (run
84), and is the safer one to budget with: the top's drop to the M7 straps
must then stay within 2.47% on VDD and 2.51% on VSS.

Release 2.6
-----------

Release 2.6 is a new layout from synthesis, with the outline, pins, macro
places and power grid of release 2.5 and the same LEF file. Its ports and
registers are those of release 2.5.

Read the new timing models, constraints and insertion reports from
``views/``. The insertion of clk_core in the full mode from clk_hi, in ps,
from ``views/insertion_full.rpt`` (run 87's layout):

.. list-table::
   :header-rows: 1

   * - Corner
     - Least
     - Mean
     - Most
     - Skew
     - clk_hi to clk_lo
   * - SS
     - 292.5
     - 328.5
     - 346.7
     - 54.2
     - 0.9
   * - TT
     - 219.9
     - 249.0
     - 261.6
     - 41.7
     - 0.9
   * - FF
     - 179.8
     - 206.4
     - 218.7
     - 38.9
     - 0.8

Budget the block's power with the workload figure of the sign-off's power
check: 37.04 mW at TT (run 88), of which 25.39 mW is in the macros and 3.02
mW in the clock network. The workload's energy is 9.82 uJ. The sign-off's IR
check reads a static drop of 0.44% on VDD and 0.49% on VSS with the grid fed
over its M7 pins (run 88). The project's own ``make ir-drop``, at SS with the
macros at the specification's power, reads 0.63% on VDD and 0.59% on VSS
(run 89), and is the safer one to budget with: the top's drop to the M7
straps must then stay within 2.37% on VDD and 2.41% on VSS.

Every timing model of run 87 passes the comparison with flat timing (``make
check-views`` in run 89). The models are at most 1.6 ps optimistic
(``scan_out[3]`` at SS) and 18.0 ps pessimistic (the hold of
``s_axi_awaddr[5]`` at SS, 12.3 ps at TT and 9.1 ps at FF).

Estimates from the macros' typical views
----------------------------------------

The fakeram macros have a typical timing view only. Every corner, the slow
and fast models and the sign-off included, takes the macros' typical delays
with a derate of 10% early and late, and their typical pin capacitance. The
paths into and out of the macros, the insertion at the macros' clock pins
and the macro power in the IR figure are therefore estimates. The port arcs
of the models were not traced for paths through the macros.
