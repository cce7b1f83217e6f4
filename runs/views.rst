Hand-off views
==============

The views of the run 15 layout were written again with ``make view-files``,
which reads the final database and does not rebuild the layout, and checked
with ``make check-views``, first with the constraints of run 15 and then
with those of commit 61521c2, which trace clk_core's latency through the
clock switch. The figures below are from the second pass unless they name
the first. Every session ran on one thread. The views are the netlist, the
SPEF, the LEF, the GDS, one timing model for each functional mode and
corner, one constraint file for each mode and the insertion reports. How the
top reads them is in the integration notes.

Constraints
-----------

The constraint files of run 15 were copies of ``constraints/``, so they
sourced the sign-off command's SDC procedures for the port budgets, which
the top does not have. ``flow/write_views.tcl`` now reads the constraints on
the routed design and writes each mode's file again, with every call of a
budget procedure replaced by the register that it chose on the built tree at
SS and with the ``source`` line left out:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Reference pin of the budgets
   * - full, half
     - clk_core
     - ``u_re_buf.bank_out[2][16]$_DFFE_PP_/CLK``
   * - shift
     - clk_core
     - ``u_drift.mul_multiplier[6]$_DFFE_PP_/CLK``
   * - full, half
     - aclk
     - ``u_regs.u_bus.hold_trp[142]$_DFFE_PP_/CLK``
   * - shift
     - scan_clk
     - ``u_regs.u_bus.w_strb[1]$_DFFE_PP_/CLK``

The constraints of commit 61521c2 move the stop of the source clocks onto
the switch's loads only when ``clock_tree_built`` is set, and the budget
procedure propagated the clocks as a side effect of its first budget. The written
files therefore set ``clock_tree_built`` and propagate the clocks before the
first budget, since a fresh session has neither. The pins are chosen at SS,
and each model session reports how far the pin lies from the mean arrival
at its corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - clk_core (full)
     - 288.6 ps, mean
     - 216.9 ps, 2.5 ps early
     - 178.3 ps, 4.2 ps early
   * - aclk
     - 200.5 ps, mean
     - 154.6 ps, 0.1 ps early
     - 130.2 ps, 0.1 ps early

``make check-view-sdc`` reads each file in a fresh OpenSTA session that has
only the views' netlist and SPEF and the kit's slow Liberty. It fails on a
warning or an error other than the kit's own Liberty warnings and the fill,
decap and tap cells that have no Liberty, on any file that the constraints
source from outside the views, on a clock left ideal, and on a session that
does not reach its end::

   PASS  view_sdc/full: read full.sdc with 5 clocks
   PASS  view_sdc/half: read half.sdc with 5 clocks
   PASS  view_sdc/shift: read shift.sdc with 4 clocks

The check only reads the constraints. The slack of the views is not
reported by it.

Timing models
-------------

The model sessions extracted the routed wires but never handed them to the
timer, which takes an extraction only through ``write_spef`` and
``read_spef`` (``LPN-0014`` in each log of run 15). The run 15 models
therefore hold no wire delay at all, clock tree included. The session now
reads the SPEF back before the constraints and the model.

``make check-abstract`` times the views' netlist and SPEF flat in OpenSTA at
each corner (SS and FF in the first pass). Only the mode's source (clk_hi in
full, clk_lo in half) and aclk are defined, at the block's pins, so that
every latency runs through the clock switch whatever the constraints say
about clk_core. Each port is given a delay of zero against its clock and no
driver, so that it switches with zero slew, as in the model sessions, which
read the constraints without ``set_driving_cell``. The outputs carry no
load. The model's setup and hold checks include the constraints' derates and
its clock-to-output arcs do not. On the aclk arcs the checks agree with flat
timing only with the derates and the clock-to-output arcs only without them,
so the flat session measures them that way. Each setup, hold and
clock-to-output arc of ``re_*``, ``rpt_*`` and ``s_axi_*`` is then compared
with the first entry of its table in the model (zero slew, no load beyond
the output's own net). The limits and their reasons are in the integration
notes: 3 ps where the model is optimistic, 20 ps where it is pessimistic.

Largest difference of each model, model less flat, in ps (828 arcs in each
case). The first two columns are from the first pass:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Run 15 models as delivered
     - With the wires, run 15 constraints
     - With the wires, constraints of 61521c2
   * - full, SS
     - -280.2 (``rpt_data[8]`` late rise)
     - -54.4 (``re_data[21]`` hold rise)
     - -1.7 (``re_data[21]`` hold rise), +17.6 (``s_axi_araddr[5]`` hold fall)
   * - full, FF
     - -163.0 (``rpt_data[8]`` late fall)
     - -33.6 (``rpt_ready`` hold rise)
     - -0.6 (``rpt_ready`` hold rise), +9.2 (``s_axi_araddr[5]`` hold fall)
   * - half, SS
     - -279.9 (``rpt_data[8]`` late rise)
     - -54.1 (``re_data[21]`` hold rise)
     - -1.6 (``re_data[21]`` hold rise), +17.6 (``s_axi_araddr[5]`` hold fall)
   * - half, FF
     - -162.6 (``rpt_data[8]`` late fall)
     - -33.2 (``rpt_ready`` hold rise)
     - -0.6 (``rpt_ready`` hold rise), +9.2 (``s_axi_araddr[5]`` hold fall)

In the first pass, with the wires, every aclk arc was within the limits and
every clk_core arc missed by the clock switch's latency: setup +45.0 ps,
hold -54.3 ps, late clock-to-output -51.3 ps on average at SS. The
constraints of run 15 stop clk_hi and clk_lo on the switch's output pin,
where clk_core is generated, so the timer finds no way from the master to
that pin (``STA-1062``) and gives clk_core no source latency. The model then
counts the clk_core arcs from the switch output, not from the clk_hi or
clk_lo pin. With the constraints of commit 61521c2 every model passes::

   PASS  abstract/full/SS: 828 arcs, most optimistic -1.7 ps at re_data[21] clk_hi hold rise (limit 3), most pessimistic +17.6 ps at s_axi_araddr[5] aclk hold fall (limit 20)
   PASS  abstract/full/FF: 828 arcs, most optimistic -0.6 ps at rpt_ready clk_hi hold rise (limit 3), most pessimistic +9.2 ps at s_axi_araddr[5] aclk hold fall (limit 20)
   PASS  abstract/half/SS: 828 arcs, most optimistic -1.6 ps at re_data[21] clk_lo hold rise (limit 3), most pessimistic +17.6 ps at s_axi_araddr[5] aclk hold fall (limit 20)
   PASS  abstract/half/FF: 828 arcs, most optimistic -0.6 ps at rpt_ready clk_lo hold rise (limit 3), most pessimistic +9.2 ps at s_axi_araddr[5] aclk hold fall (limit 20)
   PASS  abstract/full/TT: 828 arcs, most optimistic -0.9 ps at re_data[21] clk_hi hold rise (limit 3), most pessimistic +12.3 ps at s_axi_araddr[5] aclk hold fall (limit 20)
   PASS  abstract/half/TT: 828 arcs, most optimistic -0.9 ps at re_data[21] clk_lo hold rise (limit 3), most pessimistic +12.3 ps at s_axi_araddr[5] aclk hold fall (limit 20)

On the clk_core arcs alone the most pessimistic difference is +8.5 ps at SS
(``rpt_data[4]`` late fall), +6.5 ps at TT and +5.3 ps at FF. The TT models
were compared after the SS and FF ones, in a run of their own.

The pessimistic +17.6 ps (``s_axi_araddr[5]`` hold, falling) is a difference
between the router's timer, which wrote the model, and OpenSTA. On the same
path, read from the same SPEF, the router's own flat timing gives the
model's -250.96 ps exactly, while OpenSTA times the AO32x1 gate
``u_regs.u_bus._5204_`` with its input wire 18.9 ps slower and the clock 1.3
ps later. The sign-off times with OpenSTA, so the model is pessimistic there
for a top timed in OpenSTA.

Clock insertion
---------------

The insertion reports now cover the three corners, with the registers and
the macros apart and the clk_hi to clk_lo difference. The constraints of
commit 61521c2 change them by 0.1 ps at most, since the clock report always
traced the clock from the source pin. Full mode, from
``insertion_full.rpt`` (late arrivals in ps, with the constraints'
derates)::

   corner   source  sinks       count   least    mean    most    skew   u_clk   trunk    leaf   hi-lo
   slow     clk_hi  all         13980   290.7   302.6   326.2    35.5    45.7   250.5    69.1     0.5
   typical  clk_hi  all         13980   215.3   227.7   240.6    25.3    32.7   185.4    50.9     0.5
   fast     clk_hi  all         13980   175.2   188.1   194.8    19.6    26.0   150.1    41.5     0.5

The half mode reads within 0.5 ps of these figures from clk_lo. The
clock report's trunk budget fails at every corner, as in run 15.

Abstract
--------

``make check-lef`` compares the LEF with the final DEF and the floorplan::

   pass  size: LEF 309.420 x 206.280 um, DEF die 309.420 x 206.280 um from (0.000, 0.000)
   pass  outline aspect: 1.500, plan 1.5
   pass  pin shapes of 263 pins: every layer and rectangle as in the DEF
   pass  pin sides and layers of 261 pins
         east M4/M6, north M5/M7, south M5/M7, west M4
   FAIL  supply pins: VDD 27 full-height straps on M7, 446 pieces on M1, 446 pieces on M2, 67 pieces on M6; VSS 26 full-height straps on M7, 446 pieces on M1, 446 pieces on M2, 47 pieces on M5, 76 pieces on M6
   pass  obstructions: M1/M2/M3/M4/M5/M6/M7 used in the layout, each closed over the die; free for the top: M8/M9/Pad

The supply pins hold, beside the M7 straps that the plan names, the ends of
the M1 and M2 rails and of some M5 and M6 straps where they meet the die
edge. The DEF has the same shapes, so the LEF is true to the layout, but
the plan's statement that the supply pins are the M7 straps is not met. The
check stays failed until the plan or the grid changes.

Run 20
------

The views of run 20, the layout of release 1.0, were written with ``make
view-files VIEW_RUN="run 20"`` and checked with ``make check-views``, which
passes in full. Run 20 makes its supply pins again from the M7 straps alone
(``flow/post_pdn.tcl``), so the supply pin check above now passes::

   PASS  view_sdc/full: read full.sdc with 5 clocks
   PASS  view_sdc/half: read half.sdc with 5 clocks
   PASS  view_sdc/shift: read shift.sdc with 4 clocks
   PASS  abstract/full/SS: 828 arcs, most optimistic -0.8 ps at re_data[21] clk_hi hold rise (limit 3), most pessimistic +17.9 ps at s_axi_araddr[5] aclk hold fall (limit 20)
   PASS  abstract/full/TT: 828 arcs, most optimistic -0.4 ps at s_axi_wdata[22] aclk hold fall (limit 3), most pessimistic +12.6 ps at s_axi_araddr[5] aclk hold fall (limit 20)
   PASS  abstract/full/FF: 828 arcs, most optimistic -0.3 ps at s_axi_wstrb[1] aclk hold rise (limit 3), most pessimistic +9.2 ps at s_axi_araddr[5] aclk hold fall (limit 20)
   PASS  abstract/half/SS: 828 arcs, most optimistic -0.8 ps at re_data[21] clk_lo hold rise (limit 3), most pessimistic +17.9 ps at s_axi_araddr[5] aclk hold fall (limit 20)
   PASS  abstract/half/TT: 828 arcs, most optimistic -0.4 ps at s_axi_wdata[22] aclk hold fall (limit 3), most pessimistic +12.6 ps at s_axi_araddr[5] aclk hold fall (limit 20)
   PASS  abstract/half/FF: 828 arcs, most optimistic -0.3 ps at s_axi_wstrb[1] aclk hold rise (limit 3), most pessimistic +9.2 ps at s_axi_araddr[5] aclk hold fall (limit 20)
   pass  size: LEF 309.420 x 206.280 um, DEF die 309.420 x 206.280 um from (0.000, 0.000)
   pass  pin shapes of 263 pins: every layer and rectangle as in the DEF
   pass  pin sides and layers of 261 pins
   pass  supply pins: VDD 27 full-height straps on M7; VSS 26 full-height straps on M7

Its insertion reports, full mode at SS, TT and FF: most 335.7, 250.2 and
204.3 ps, skew 43.0, 30.6 and 23.7 ps, clk_hi to clk_lo 0.5, 0.4 and 0.5 ps.

Run 22
------

The views of run 22's layout were written with ``make view-files`` from a
copy of its results in the build folder, without rebuilding the layout, and
checked with ``make -j3 check-views``. Every session was pinned to four
cores. Writing took 2 minutes 46 seconds, and the nine flat comparisons
took 10 minutes, three at a time.

Shift models
~~~~~~~~~~~~

The shift mode had constraints and no model. It now gets a one-corner
session at SS, TT and FF like the functional modes, from
``constraints/shift.sdc`` without its driving cells. In that mode scan_clk
clocks every register through the clock switch and the test selects, so
every port's arcs are against scan_clk: setup and hold of scan_in, scan_en,
re_*, rpt_ready and the AXI inputs, clock-to-output times of scan_out,
rpt_data, rpt_valid and the AXI outputs. clk_sel and rst_core_n also keep
setup arcs against the falling edges of clk_hi and clk_lo, which still clock
the switch's enable flip-flops. test_mode, held at 1 by case analysis, has no
arc, nor have aclk and clk_sleep, which the test selects leave unused.

Every port arc
~~~~~~~~~~~~~~

Up to run 20 the comparison took only the setup, hold and clock-to-output
arcs of ``re_*``, ``rpt_*`` and ``s_axi_*`` against their own clock, and
dropped the rest of the model unread. ``scripts/compare_abstract.py`` now
reads every timing group, fails on a timing type or table it does not know,
and takes recovery and removal as setup and hold.
``scripts/flat_port_timing.tcl`` defines every clock of the mode at its pin,
stops the clocks other than the switch's source at the switch's loads as the
constraints do, and measures:

* setup and hold of each data input at every register it reaches, for each
  capture edge. The inputs are launched from a virtual clock, and each arc
  is taken from the path's own arrival, the capture clock's latency and the
  check's margin, so the pairing of clock cycles does not enter.
* the clock-to-output times of every clock and launch edge, early and late.
* the delays from each input to each output through no register.
* the least and largest latency of each clock to the clock pins of every
  register and macro, which the model gives as clock tree paths.

An arc that only one side has fails, unless the comparison script gives a
reason. One reason is given: the asynchronous inputs (clk_sel, rst_core_n,
aresetn, rst_sleep_n) have hold paths in flat timing and no hold arc in the
model, because the constraints give them no hold relation. Their setup arcs
are ordinary setup arcs against each clock, not the constraints' max-delay
bound, and they lie within -0.9 and +6.7 ps of flat timing. The first pass
of the new flat script took 7 minutes a model, with one search for each
port, clock and edge. Launching the inputs from one virtual clock cut it to
under 3 minutes.

::

   PASS  abstract/full/SS: 1016 arcs of 247 ports, most optimistic -0.8 ps at re_data[21] clk_hi hold_rising rise (limit 3), most pessimistic +17.9 ps at s_axi_araddr[5] aclk hold_rising fall (limit 20)
   PASS  abstract/shift/SS: 1012 arcs of 247 ports, most optimistic -0.9 ps at aresetn scan_clk setup_rising fall (limit 3), most pessimistic +17.8 ps at s_axi_araddr[5] scan_clk hold_rising fall (limit 20)
         not compared, 16 arcs of aresetn, clk_sel, rst_core_n, rst_sleep_n: asynchronous input: the constraints give it no hold relation to any clock (set_false_path -hold), so the model has no hold arc
         no arc on either side, 14 ports: aclk, clk_sleep, s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wdata[25], s_axi_wdata[26], s_axi_wdata[27], s_axi_wdata[28], s_axi_wdata[29], s_axi_wdata[30], s_axi_wdata[31], test_mode
         not compared, 3 min_pulse_width groups on clock pins: limits on the clock, not port arcs

Compared arcs and largest differences, model less flat, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Run 20, re_*, rpt_* and s_axi_* against their own clock
     - Run 22, every port arc
     - Scan ports
     - clk_sel and resets
     - Clock trees
   * - full, SS
     - 828, -0.8 / +17.9
     - 1016, -0.8 / +17.9
     - -0.7 / +0.4
     - +0.1 / +6.7
     - -0.6 / -1.9
   * - full, TT
     - 828, -0.4 / +12.6
     - 1016, -0.4 / +12.6
     - -0.4 / +0.3
     - -0.0 / +4.6
     - -0.3 / -3.5
   * - full, FF
     - 828, -0.3 / +9.2
     - 1016, -0.3 / +9.2
     - -0.3 / +0.5
     - -0.1 / +3.6
     - -0.2 / -3.6
   * - half, SS
     - 828, -0.8 / +17.9
     - 1016, -0.8 / +17.9
     - -0.7 / +0.3
     - +0.1 / +6.7
     - -0.6 / -1.9
   * - half, TT
     - 828, -0.4 / +12.6
     - 1016, -0.4 / +12.6
     - -0.4 / +0.3
     - -0.0 / +4.6
     - -0.3 / -3.5
   * - half, FF
     - 828, -0.3 / +9.2
     - 1016, -0.3 / +9.2
     - -0.3 / +0.5
     - -0.1 / +3.6
     - -0.2 / -3.6
   * - shift, SS
     - no model
     - 1012, -0.9 / +17.8
     - -0.8 / +0.4
     - -0.9 / +6.4
     - -0.7 / +0.0
   * - shift, TT
     - no model
     - 1012, -0.6 / +12.5
     - -0.5 / +0.4
     - -0.6 / +4.2
     - -0.3 / -0.0
   * - shift, FF
     - no model
     - 1012, -0.6 / +9.1
     - -0.4 / +0.4
     - -0.6 / +3.3
     - -0.1 / +0.1

Each pair gives the most optimistic and the most pessimistic difference. A
tree's least latency is pessimistic when the model's is smaller, so the
clock tree column can hold two negative figures. The extremes of the
functional modes equal those of run 20, and in each of them the most
pessimistic arc is the same AXI address hold. ``make check-lef`` and ``make
check-view-sdc`` passed as in run 20. The failing run on an edited shift
model is in the record of own checks on bad inputs.

Committed views
~~~~~~~~~~~~~~~

The LEF and Liberty writers begin their files with a line naming the tool
and its build, and the insertion reports named the commit of the layout.
``flow/write_views.tcl`` now replaces the writers' line with one naming
``make view-files`` and the script, and the clock report names ``make
clock-report`` and its scripts and leaves out the layout when the views
call it. Two runs of ``make view-files`` gave the same files byte for byte,
the netlist and SPEF included, and no file holds a path of the build folder.
``make copy-views`` copied the LEF, the nine models, the three constraint
files and the two insertion reports into ``views/``, and ``signoff run
signoff/ibiza_prs.toml --only rebuilt`` compared them with ``build/views``::

   PASS  rebuilt      15 of 15 items passed, 2 s

The committed views are those of run 22 and are to be replaced with the
final layout's by ``make views copy-views``.

Release 2.1: held select inputs
-------------------------------

Release 2.0's models gave clk_hi's falling-edge tree latency 7.1 ps below
flat timing at SS (298.6 ps against 305.6 ps, full mode), clk_lo's the same
in the half mode, and scan_clk's 5.4 ps below in the shift mode, against the
3 ps that ``make check-views`` allows for an optimistic arc. The row
``abstract_tree_fall`` held it. ``make select-arcs`` (``scripts/select_arcs.tcl``)
reports the clock selects in the sign-off timer, OpenROAD's OpenSTA, with each
mode's constraints, the final DEF and the sign-off's parasitics at SS. It was
first run on release 2.0's layout (run 39's build) with the constraints of
commit e6ba25a, which reports the arcs as constrained and then again with
the new disabled arcs taken away, as release 2.0 timed them.

In the full mode the case analysis of test_mode at 0 gives u_scan_invert's B
the value 0 and its output, the core select's B1, the value 1; A2 is 1 and B2
is 0, and A1, the merged clock, is the only input that switches.
``report_disabled_edges`` lists every arc from A2, B1 and B2 to Y as
disabled by the constants, so no path runs through them. The delay
calculation still takes the output slew from each of them. The held pins
carry the slews of the test_mode net (B2 94.4 ps rising at SS, A2 64.8 ps,
B1 47.6 ps), and ``report_dcalc`` of each arc gives Y these output slews:

.. list-table:: Core select at SS, full mode, release 2.0's layout, ps
   :header-rows: 1

   * - Arc to Y
     - Y falling, delay and slew
     - Y rising, delay and slew
   * - A1 (the clock)
     - 13.1, 22.8 to 24.4
     - 15.8 to 20.6, 26.8 to 36.6
   * - A2 (held at 1)
     - 20.2 to 21.1, 36.1 to 38.1
     - 22.7 to 28.5, 36.8 to 45.3
   * - B1 (held at 1)
     - 16.2 to 17.1, 32.4 to 34.0
     - 20.7 to 24.1, 34.6 to 41.6
   * - B2 (held at 0)
     - 24.1 to 25.6, 47.5 to 49.6
     - 23.1 to 26.5, 41.1 to 47.4

The ranges are over the arcs' conditions. The late slew at Y is the largest
of all arcs, 49.6 ps falling and 47.4 ps rising, both from B2, where A1 alone
gives 24.4 and 36.6 ps. The held input whose slew enters is therefore B2
(test_mode itself), not B1 as the row stated, with A2 and B1 above A1 as
well. The root buffer (``clkbuf_0__2792_``, BUFx24) then takes 33.8 ps for
the fall instead of 27.8 ps, and its late falling output arrives 6.3 ps later
(495.6 ps against 489.3 ps) and its rising output 1.8 ps later. The early
slews, and so the early arrivals, are A1's in both cases.

In the shift mode test_mode at 1 holds A2 at 0, B2 at 1 and u_scan_invert's B
at 1. scan_clk passes the NAND2 and B1, and A1 still carries the switch's
clock, which A2 blocks. Without the disabled arcs the NAND2's late output
slew is 47.6 ps rising and 41.5 ps falling (from its B), against 38.6 and
24.5 ps from scan_clk, and the select's output slew is B2's again. The root
buffer's late falling output arrives 4.9 ps later (5124.1 ps against
5119.2 ps) and its rising output 4.3 ps later.

Each mode's constraints now disable, beside the case analysis, the arcs of
the inputs that it holds: A2, B1 and B2 to Y of the three selects in full and
half, and A1, A2 and B2 to Y of the selects and B to Y of u_scan_invert in
shift. Each line names the value that holds the pin and the cell that gives
it. The flat timing of ``make check-views`` takes the same block from the
views' constraints. The router's timer, which writes the models and the clock
report, had timed the select from A1 alone.

On release 2.1's layout (run 45, sign-off parasitics of ``signoff run --only
parasitics``) the core select's late output slew is 36.8 ps rising and 24.8 ps
falling as constrained, and 44.9 and 44.0 ps with the arcs taken away, and the
root buffer's late falling output arrives 5.0 ps apart. ``make check-views``
on run 45's views:

.. list-table:: Tree latency of the model against flat timing, late, ps
   :header-rows: 1

   * - Mode, corner
     - Release 2.0, falling edge
     - Release 2.1, rising edge
     - Release 2.1, falling edge
   * - full (clk_hi), SS
     - 298.6 / 305.6 (-7.1)
     - 311.4 / 311.9 (-0.5)
     - 311.9 / 312.5 (-0.6)
   * - full, TT
     - -4.3
     - 237.4 / 237.7 (-0.3)
     - 239.4 / 239.8 (-0.4)
   * - full, FF
     - within -2.9
     - 198.5 / 198.6 (-0.2)
     - 200.4 / 200.7 (-0.3)
   * - half (clk_lo), SS
     - -7.1
     - 310.4 / 310.9 (-0.5)
     - 310.9 / 311.4 (-0.6)
   * - shift (scan_clk), SS
     - -5.4
     - 345.7 / 345.8 (-0.1)
     - 357.8 / 358.3 (-0.5)
   * - shift, TT
     - -3.5
     - 258.5 / 258.6 (-0.1)
     - 268.5 / 268.7 (-0.3)

Every arc of the nine models now lies within the limits::

   PASS  abstract/full/SS: 1016 arcs of 247 ports, most optimistic +1.7 ps at scan_out[1] clk_hi early_rising rise (limit 3), most pessimistic +18.0 ps at s_axi_araddr[9] aclk hold_rising fall (limit 20)
   PASS  abstract/full/FF: 1016 arcs of 247 ports, most optimistic -2.3 ps at clk_sleep clk_sleep tree_max fall (limit 3), most pessimistic +9.2 ps at s_axi_araddr[9] aclk hold_rising fall (limit 20)
   PASS  abstract/shift/SS: 1012 arcs of 247 ports, most optimistic -1.0 ps at rst_core_n scan_clk setup_rising rise (limit 3), most pessimistic +17.9 ps at s_axi_araddr[9] scan_clk hold_rising fall (limit 20)

The half mode gives the full mode's extremes, and TT lies between SS and
FF. The row ``abstract_tree_fall`` left the pending list. The release
figures of these checks are those of the release runs in the release 2.1
record.

Not checked
-----------

* The minimum period and minimum pulse width on the models' clock pins are
  counted and not compared with flat timing.
* The flat session takes the mode's clock periods and case values from a
  table of its own, not from the constraints, so a change of either must be
  made in both.
* Flat timing reads the same netlist and SPEF as the model, so an error of
  the extraction is in both and is not seen.
* The model writer warns that it leaves out path exceptions with
  ``-through`` or ``-to``. Those of the constraints are between clocks.
  Flat timing, which has no exception at all, finds the same port arcs as
  the model but for the hold arcs of the asynchronous inputs, so none of
  them changes a port arc.
