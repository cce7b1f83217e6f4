Power breakdown of release 2.1
==============================

Release 2.1 draws 55.02 mW at TT over the sign-off's workload run (run 46,
SIGNOFF PASS). Of this, 23.0 mW is the specification's fixed SRAM figure
(3.0 mW for each of the seven fakeram7_256x256 and 2.0 mW for the one
fakeram_256x128), which the sign-off adds to the Liberty power of the
layout. The remaining 32.02 mW is what the layout's cells and SRAMs draw by
their Liberty models at the workload's activity, and it is the only part
that a design change can move. The fixed figure stays at 23.0 mW whatever
the design does, so the 41.0 mW goal asks for 14.0 mW of the 32.0 mW.

The breakdown below is a project report beside the sign-off's power check.
It judges no limit.

Making the breakdown
--------------------

``make power-report`` reads a sign-off output folder, by default
``build/signoff_full``. For release 2.1 you point it at the record of run
46::

    make power-report POWER_RUN=/var/cache/ibiza_prs/build/signoff_record

.. list-table::
   :header-rows: 1

   * - Input
     - Default under ``POWER_RUN``
   * - final database (``POWER_DB``)
     - ``layout/final.odb``
   * - TT parasitics (``POWER_SPEF``)
     - ``parasitics/TT.spef``
   * - workload activity (``POWER_ACTIVITY``)
     - ``activity/activity.tcl``
   * - SRAM Liberty (``POWER_MACRO_LIBS``)
     - ``power/macro0.lib``, ``power/macro1.lib``
   * - sign-off figures (``POWER_SIGNOFF``)
     - ``report.json``

The cell Liberty is the kit's TT NLDM set of all three threshold voltages.
Every port is driven by BUFx2_ASAP7_75t_R and loaded with 5 fF, as the
specification's port table says. The SRAM Liberty is taken from the sign-off
folder because it declares the read arc combinational. With the kit's own
files, whose read arc is a rising-edge arc, OpenSTA replaces the workload's
activity on the read-data pins with its own, and switching power came out
0.022 mW low.

``scripts/power_report.tcl`` runs in OpenROAD's OpenSTA and writes these
tables to ``build/power``:

.. list-table::
   :header-rows: 1

   * - Table
     - Contents
   * - ``instances.tsv``
     - internal, switching and leakage power of every instance
   * - ``clock_tree.tsv``
     - every cell on a clock net, traced from the clock ports, with the
       clock gate or port that it lies below
   * - ``register_clock.tsv``
     - the clock-pin part of each register's internal power
   * - ``macro_pins.tsv``
     - each SRAM's internal power and transition density by pin group
   * - ``pins.txt``, ``unannotated.txt``
     - pin count and the pins whose power used no workload activity

The clock-pin part of a register is found in a second pass. Every pin of
every register except CLK is set to zero transitions at its own duty, and
the register's internal power is taken again, so what remains is the power
of the clock pin alone. Each pin carries its own annotation from the
workload, so the change propagates nowhere. The SRAM pin groups are split
the same way, one group after another (read data, write data, address,
write enable, chip enable, clock), and each part is the drop that its group
gives, so the parts add up to the instance's internal power exactly.

``scripts/power_report.py`` groups the tables, prints them to
``build/power/power.rpt`` and compares the totals with the sign-off. It
fails on a missing input or table, an unparsed line, more than 5% of the
pins without workload activity, or a total that differs from the sign-off by
more than 0.5%. On two CPUs the target takes about 13 minutes, half of it in
the SRAM pin split, because each group's change makes the timer propagate all
activities again.

The share of cycles in which each SRAM is enabled comes from ``make
macro-activity``. It runs the top-level testbench with ``+test=workload`` on
the RTL, with a probe bound into both SRAM wrappers and into the top's
clk_core net, and writes the counts to ``build/checks/macro_activity``. The
sign-off sets no power window, so its figures average the whole workload
run (0 to 264,153.797 ns), and the probe counts over the same span.

Totals
------

Every total agrees with run 46's figures to better than 0.001%::

    figure                  this report  sign-off  difference  relative
    power_mw                     55.023    55.023     +0.0000   +0.000%
    internal_power_mw            26.505    26.505     +0.0000   +0.000%
    switching_power_mw            4.372     4.372     +0.0000   +0.000%
    leakage_power_mw              1.146     1.146     +0.0000   +0.000%
    clock_power_mw                4.548     4.548     +0.0000   +0.000%
    sequential_power_mw          11.057    11.057     -0.0000   -0.000%
    combinational_power_mw        1.717     1.717     -0.0000   -0.000%
    macro_power_mw               37.702    37.702     +0.0000   +0.000%
    Fixed macro figures: 7 x fakeram7_256x256 at 3.0 mW, 1 x fakeram_256x128 at 2.0 mW = 23.0 mW, added to the Liberty power of 14.702 mW

All 360,621 pins carry workload activity. The sign-off's SRAM figure of
37.70 mW is the SRAMs' Liberty power (14.70 mW) plus the fixed 23.0 mW, and
the per-instance table sums to 32.02 mW, which confirms the addition.

.. list-table:: Workload energy, run 46 (264,153.797 ns)
   :header-rows: 1

   * - Group
     - Average power (mW)
     - Energy (uJ)
   * - SRAMs, Liberty
     - 14.702
     - 3.884
   * - registers
     - 11.057
     - 2.921
   * - clock tree and clock gates
     - 4.548
     - 1.201
   * - combinational logic
     - 1.717
     - 0.454
   * - fixed SRAM figures
     - 23.000
     - 6.076
   * - all
     - 55.023
     - 14.535

The run starts with two clk_sleep periods (61 us) of sleep reset before the
other clocks start, so the average power is lower than that of the active
part. The energy is the figure to compare between releases.

SRAMs
-----

Nearly all of the SRAMs' Liberty power is the clock pin, at 1.345 pJ per
clock transition. The timer gives the address, write-data and read-data pins
no internal power, although the Liberty lists 0.013 pJ per transition for
each, so these pins reach the figures only through the switching power of
the nets that drive them.

.. list-table:: SRAM power, run 46 (mW)
   :header-rows: 1

   * - Instance
     - Clock
     - ce, we
     - Leakage
     - Liberty total
     - Fixed
     - Enabled edges (probe)
   * - ``u_re_buf.g_bank[0..3].u_sram``, each
     - 2.223
     - 0.000
     - 0.129
     - 2.352
     - 3.0
     - 2,560 of 218,272 (1.2%)
   * - ``u_cmp.u_store`` (profile store)
     - 2.223
     - 0.000
     - 0.129
     - 2.352
     - 2.0
     - 640 of 218,272 (0.3%)
   * - ``u_ifft.g_bank[0..1].u_store``, each
     - 1.222
     - 0.005
     - 0.129
     - 1.365
     - 3.0
     - 55,296 of 120,035 (46.1%)
   * - ``u_pwr.u_acc`` (accumulator)
     - 0.078
     - 0.000
     - 0.129
     - 0.207
     - 3.0
     - 1,184 of 7,662 (15.5%)

The RE buffer SRAMs and the profile store are clocked by clk_core on every
cycle. The IFFT stores and the accumulator lie below their units' clock
gates. The probe saw 218,272 clk_core cycles in the run, and the
transition density on the SRAM clock pins in the sign-off's activity gives
218,269 rising edges, so the RTL run and the netlist run agree to 0.002%.
The address was never seen to change while ce was low. Write data changed in
idle cycles (1.48 million bit changes on each IFFT store and about 185,000
on each RE buffer SRAM).

Clock network and registers
---------------------------

The clock network costs 4.55 mW in its buffers and gates, and the registers'
clock pins a further 10.41 mW of the registers' 11.06 mW. The registers'
data pins, outputs and leakage together take 0.65 mW, so most registers hold
their value in most cycles and still take every clock edge.

::

    gate or root                 tree  tree mW  gate mW  registers  clock pins  macros   total
    u_clk.u_mux.u_hi_gate.u_icg   148    3.182    0.002       7367       7.463       5  10.647
    u_ifft.u_gate.u_icg            75    0.894    0.003       3812       2.125       2   3.022
    aclk                           49    0.375    0.000       1298       0.658       0   1.034
    u_rot.u_gate.u_icg             50    0.061    0.001       1358       0.107       0   0.169
    u_pwr.u_gate.u_icg             41    0.027    0.001       1439       0.051       1   0.079

The clk_hi leg gate of the clock switch is the root of the whole clk_core
tree in the full mode, so its row is every clk_core sink that no unit gate
covers. The trace reaches no clock pin of the 40 spare flip-flops, which
have no clock-pin power.

.. list-table:: Registers by unit, run 46 (mW)
   :header-rows: 1

   * - Unit
     - Registers
     - Clock pin
     - Rest
     - Total
   * - ``u_ifft``
     - 4,011
     - 2.324
     - 0.510
     - 2.834
   * - ``u_re_buf``
     - 2,749
     - 2.683
     - 0.032
     - 2.715
   * - ``u_regs``
     - 2,177
     - 1.576
     - 0.013
     - 1.589
   * - ``u_pwr``
     - 2,561
     - 1.223
     - 0.016
     - 1.239
   * - ``u_ctx``
     - 1,001
     - 1.013
     - 0.037
     - 1.050
   * - ``u_drift``
     - 658
     - 0.691
     - 0.002
     - 0.693
   * - ``u_cmp``
     - 591
     - 0.620
     - 0.002
     - 0.622
   * - ``u_rot``
     - 1,503
     - 0.259
     - 0.037
     - 0.296

The largest register groups by name::

    group                      bits  clock pin   rest  total  clock share
    u_re_buf.bank_out          1024      1.017  0.014  1.031          99%
    u_re_buf.written           1024      0.978  0.003  0.981         100%
    u_ifft.u_select.words       995      0.555  0.023  0.577          96%
    u_pwr.u_queue.entries       512      0.536  0.001  0.537         100%
    u_regs.u_core.trp_cfg       464      0.478  0.001  0.479         100%
    u_ifft.read_data            512      0.280  0.031  0.311          90%
    u_ctx.u_load.word           256      0.252  0.010  0.262          96%
    u_re_buf.stage_data         256      0.251  0.004  0.256          98%
    u_re_buf.bank_wdata         256      0.250  0.003  0.254          99%
    u_regs.u_bus.shadow_trp     464      0.236  0.001  0.237          99%
    u_regs.u_bus.hold_trp       464      0.236  0.001  0.237          99%

Combinational logic and leakage
-------------------------------

Combinational logic takes 1.72 mW, of which the IFFT datapath takes 1.08
mW, the router's rebuffers 0.36 mW and the 7,837 hold buffers 0.10 mW.

.. list-table:: Leakage by threshold voltage, run 46
   :header-rows: 1

   * - Cells
     - Count
     - Leakage (mW)
     - Per cell (nW)
   * - SRAMs
     - 8
     - 1.031
     - 128,900
   * - SLVT
     - 3,942
     - 0.057
     - 14.4
   * - LVT
     - 24,485
     - 0.053
     - 2.2
   * - RVT
     - 59,585
     - 0.006
     - 0.1

Savings
-------

Each saving below is sized from run 46's figures and the probe's counts. None
of them has been built or measured.

.. list-table::
   :header-rows: 1

   * - Change
     - Expected saving (mW)
   * - clock gate in each SRAM wrapper, enabled by ce: four RE buffer SRAMs
     - 8.79
   * - the same in the profile store
     - 2.22
   * - the same in the two IFFT stores
     - 1.32
   * - the same in the accumulator
     - 0.07
   * - clock gates on the configuration registers of ``u_regs``
       (``trp_cfg``, ``shadow_trp``, ``hold_trp``, ``status_held``)
     - up to 1.11
   * - clock gates on the RE buffer's register groups (``bank_out``,
       ``written``, ``stage_data``, ``bank_wdata``)
     - up to 2.50
   * - clock gates on ``u_pwr.u_queue.entries``, ``u_ctx.u_load.word`` and
       the profile store's data registers in ``u_cmp``
     - up to 1.06
   * - address and write data held while ce is low
     - under 0.02
   * - SLVT cells exchanged for LVT
     - under 0.05

An SRAM gate saves the clock-pin power of the edges on which ce is low, that
is the clock power times one less the enabled share. The four SRAM rows add
up to 12.39 mW, less about 0.02 mW for the eight gates themselves. Note that
the gate's latch must see ce before the clock rises, so ce becomes a clock
gate enable path in timing.

A register-group gate saves the group's clock-pin power in the cycles in
which the group does not load. The probe counts the SRAMs only, so the load
share of the register groups was not measured, and their rows are upper
bounds. The data-pin power of these groups is about 1% of their clock-pin
power, so they load rarely. Where the leaf buffers of the tree are placed
below the new gates, they stop too. The clk_core root's 148 tree cells take
3.18 mW for 7,367 sinks, about 0.43 uW per sink, which would add up to about
2 mW for the 5,129 bits above.

The address is already held while ce is low. Holding the write data saves
only switching power on the nets to the SRAMs, which is at most 0.014 mW for
the IFFT stores' shared write data by the ``u_ifft.write_data`` group's own
figures. By the Liberty's 0.013 pJ per transition, which the timer leaves
out, the idle write-data changes would add about 0.15 mW.

Leakage of the logic is 0.12 mW in all. The SRAMs' 1.03 mW of leakage
moves only with the number of SRAMs.

The SRAM gates and the gates on the configuration registers together give
about 13.5 mW. The rest of the 14.0 mW must come from the RE buffer's
register groups, which needs their load share measured first.

Failure on a bad input
----------------------

An activity file cut after 180,000 of its 361,192 lines ends before the loop
that applies the activity, so no pin receives any, and the report fails::

    make power-report POWER_RUN=/var/cache/ibiza_prs/build/signoff_record POWER_ACTIVITY=build/power_bad/activity.tcl POWER_DIR=build/power_bad/out
    Power report: 360621 pins, 360621 without workload activity
    Activity: 360621 pins, 360621 without workload activity (100.00%)
    FAIL  power-report: 100.00% of the pins have no workload activity, over 5%

With a parasitics file that does not exist, the Tcl stops before it reads
anything and the target fails::

    make power-report POWER_RUN=/var/cache/ibiza_prs/build/signoff_record POWER_SPEF=build/no_such.spef POWER_DIR=build/power_missing
    Error: power_report.tcl, 23 Power report: missing or empty input /work/wt_power/build/no_such.spef
    FAIL  power-report: see build/power_missing/power.log

Unchecked and failed
--------------------

* The clock trace follows every cell on a clock net. It found 375 tree
  cells, 5 clock gates, 15,335 register clock pins and 8 SRAM clock pins,
  and it matches the sign-off's clock group to 0.0001 mW, but it is not
  checked against the constraints' clock definitions.
* Glitch power is not counted, because the workload's activity comes from a
  run without cell delays.
* The SRAM power is only what the Liberty and the specification's fixed
  figures state.
