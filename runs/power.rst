Power breakdown of release 2.1
==============================

Release 2.1 draws 55.017 mW at TT over the sign-off's workload run (run 47,
``make signoff`` in a fresh clone of release 2.1, SIGNOFF PASS). Of this,
23.0 mW is the specification's fixed SRAM figure (3.0 mW for each of the
seven fakeram7_256x256 and 2.0 mW for the one fakeram_256x128), which the
sign-off adds to the Liberty power of the layout. The remaining 32.017 mW is
what the layout's cells and SRAMs draw by their Liberty models at the
workload's activity, and it is the only part that a design change can move.
The fixed figure stays at 23.0 mW whatever the design does, so the 41.0 mW
goal asks for 14.0 mW of the 32.0 mW.

The breakdown below is a project report beside the sign-off's power check.
It judges no limit.

Making the breakdown
--------------------

``make power-report`` reads a sign-off output folder, by default
``build/signoff_full``. For a release, point POWER_RUN at the sign-off
folder of the release's run (run 47 for release 2.1)::

    make power-report POWER_RUN=<sign-off folder of run 47>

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
activity on the read-data pins with its own, and the switching power comes
out low.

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

Every total agrees with run 47's figures to better than 0.001%::

    figure                  this report  sign-off  difference  relative
    power_mw                     55.017    55.017     -0.0000   -0.000%
    internal_power_mw            26.498    26.498     +0.0000   +0.000%
    switching_power_mw            4.382     4.382     -0.0000   -0.000%
    leakage_power_mw              1.136     1.136     +0.0000   +0.000%
    clock_power_mw                4.565     4.565     +0.0000   +0.000%
    sequential_power_mw          11.044    11.044     -0.0000   -0.000%
    combinational_power_mw        1.706     1.706     -0.0000   -0.000%
    macro_power_mw               37.702    37.702     +0.0000   +0.000%
    Fixed macro figures: 7 x fakeram7_256x256 at 3.0 mW, 1 x fakeram_256x128 at 2.0 mW = 23.0 mW, added to the Liberty power of 14.702 mW
    Liberty power of the block: 32.017 mW

All 358,507 pins carry workload activity. The sign-off's SRAM figure of
37.702 mW is the SRAMs' Liberty power (14.702 mW) plus the fixed 23.0 mW,
and the per-instance table sums to 32.017 mW, which confirms the addition.

.. list-table:: Workload energy, run 47 (264,153.797 ns)
   :header-rows: 1

   * - Group
     - Average power (mW)
     - Energy (uJ)
   * - SRAMs, Liberty
     - 14.702
     - 3.8836
   * - registers
     - 11.044
     - 2.9172
   * - clock tree and clock gates
     - 4.565
     - 1.2058
   * - combinational logic
     - 1.706
     - 0.4507
   * - fixed SRAM figures
     - 23.000
     - 6.0755
   * - all
     - 55.017
     - 14.5329

The sign-off's own workload energy is also 14.5329 uJ.

The run starts with two clk_sleep periods (61 us) of sleep reset before the
other clocks start, so the average power is lower than that of the active
part. The energy is the figure to compare between releases.

SRAMs
-----

Nearly all of the SRAMs' Liberty power is the clock pin (13.636 of
14.702 mW), at 1.345 pJ per clock transition. The timer gives the address,
write-data and read-data pins no internal power, although the Liberty lists
0.013 pJ per transition for each, so these pins reach the figures only
through the switching power of the nets that drive them.

.. list-table:: SRAM power, run 47 (mW)
   :header-rows: 1

   * - Instance
     - Clock
     - ce, we
     - Read-data switching
     - Leakage
     - Liberty total
     - Fixed
     - Enabled edges (probe)
   * - ``u_re_buf.g_bank[0..3].u_sram``, each
     - 2.223
     - 0.000
     - 0.000 to 0.003
     - 0.129
     - 2.352 to 2.355
     - 3.0
     - 2,560 of 218,272 (1.2%)
   * - ``u_cmp.u_store`` (profile store)
     - 2.223
     - 0.000
     - 0.000
     - 0.129
     - 2.352
     - 2.0
     - 640 of 218,272 (0.3%)
   * - ``u_ifft.g_bank[0..1].u_store``, each
     - 1.222
     - 0.005
     - 0.008
     - 0.129
     - 1.365
     - 3.0
     - 55,296 of 120,035 (46.1%)
   * - ``u_pwr.u_acc`` (accumulator)
     - 0.078
     - 0.000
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

The clock network costs 4.565 mW in its buffers (4.559 mW) and gates
(0.006 mW), and the registers' clock pins a further 10.406 mW of the
registers' 11.044 mW. The registers' data pins (0.401 mW), outputs' switching
(0.194 mW) and leakage (0.043 mW) take the rest, so most registers hold their
value in most cycles and still take every clock edge.

::

    gate or root                 tree  tree mW  gate mW  registers  clock pins  macros   total
    u_clk.u_mux.u_hi_gate.u_icg   156    3.242    0.002       7367       7.457       5  10.701
    u_ifft.u_gate.u_icg            75    0.900    0.002       3812       2.122       2   3.023
    aclk                           37    0.340    0.000       1300       0.665       0   1.006
    u_rot.u_gate.u_icg             44    0.047    0.001       1358       0.108       0   0.156
    u_pwr.u_gate.u_icg             38    0.026    0.001       1439       0.051       1   0.078

The clk_hi leg gate of the clock switch is the root of the whole clk_core
tree in the full mode, so its row is every clk_core sink that no unit gate
covers. The trace reaches no clock pin of the 40 spare flip-flops, which
have no clock-pin power.

.. list-table:: Registers by unit, run 47 (mW)
   :header-rows: 1

   * - Unit
     - Registers
     - Clock pin
     - Data pins
     - Switching
     - Leakage
     - Total
   * - ``u_ifft``
     - 4,011
     - 2.320
     - 0.333
     - 0.160
     - 0.011
     - 2.823
   * - ``u_re_buf``
     - 2,749
     - 2.686
     - 0.015
     - 0.009
     - 0.007
     - 2.718
   * - ``u_regs``
     - 2,177
     - 1.583
     - 0.005
     - 0.002
     - 0.006
     - 1.596
   * - ``u_pwr``
     - 2,561
     - 1.224
     - 0.006
     - 0.003
     - 0.007
     - 1.240
   * - ``u_ctx``
     - 1,001
     - 1.004
     - 0.019
     - 0.011
     - 0.003
     - 1.037
   * - ``u_drift``
     - 658
     - 0.691
     - 0.000
     - 0.000
     - 0.002
     - 0.692
   * - ``u_cmp``
     - 591
     - 0.619
     - 0.001
     - 0.000
     - 0.002
     - 0.622
   * - ``u_rot``
     - 1,503
     - 0.260
     - 0.022
     - 0.010
     - 0.004
     - 0.296

The largest register groups by name (15 of 602)::

    group                      bits  clock pin   rest  total  clock share
    u_re_buf.bank_out          1024      1.019  0.013  1.032          99%
    u_re_buf.written           1024      0.978  0.003  0.981         100%
    u_ifft.u_select.words       995      0.555  0.023  0.578          96%
    u_pwr.u_queue.entries       512      0.536  0.001  0.537         100%
    u_regs.u_core.trp_cfg       464      0.478  0.001  0.479         100%
    u_ifft.read_data            512      0.280  0.031  0.311          90%
    u_ctx.u_load.word           256      0.252  0.010  0.262          96%
    u_re_buf.stage_data         256      0.252  0.004  0.256          98%
    u_re_buf.bank_wdata         256      0.250  0.003  0.254          99%
    u_regs.u_bus.shadow_trp     464      0.238  0.001  0.239          99%
    u_regs.u_bus.hold_trp       464      0.238  0.001  0.239          99%
    u_ifft.write_data           256      0.140  0.034  0.175          80%
    u_regs.u_core.status_held   153      0.159  0.000  0.160         100%
    u_cmp.mem_wdata             128      0.134  0.000  0.135         100%
    u_cmp.ps_rd_data            128      0.134  0.000  0.134         100%

Combinational logic and leakage
-------------------------------

Combinational logic takes 1.706 mW, of which the IFFT datapath takes
1.075 mW, the router's rebuffers 0.359 mW and the 6,344 hold buffers
0.091 mW.

.. list-table:: Leakage by threshold voltage, run 47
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
     - 2,840
     - 0.047
     - 16.5
   * - LVT
     - 24,398
     - 0.052
     - 2.2
   * - RVT
     - 59,675
     - 0.006
     - 0.1

Savings
-------

Each saving below is sized from run 47's figures and the probe's counts. None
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
below the new gates, they stop too. The clk_core root's 156 tree cells take
3.242 mW for 7,367 sinks, about 0.44 uW per sink, which would add up to about
2 mW for the 5,129 bits above.

The address is already held while ce is low. Holding the write data saves
only switching power on the nets to the SRAMs, which is 0.010 mW for the
IFFT stores' shared write data by the switching power of the 256 registers
of the ``u_ifft.write_data`` group. By the Liberty's 0.013 pJ per transition, which the timer leaves
out, the idle write-data changes would add about 0.15 mW.

Leakage of the logic is 0.047 mW in SLVT cells, 0.052 mW in LVT cells and
0.006 mW in RVT cells. The SRAMs' 1.031 mW of leakage moves only with the number of SRAMs.

The SRAM gates and the gates on the configuration registers together give
about 13.5 mW. The rest of the 14.0 mW must come from the RE buffer's
register groups, which needs their load share measured first.

Failure on a bad input
----------------------

Both checks below were made on an earlier sign-off folder, which holds
release 2.0's layout, so their pin and line counts are that layout's. They
test the scripts, not the layout.

An activity file cut after 180,000 of its 361,192 lines ends before the loop
that applies the activity, so no pin receives any, and the report fails::

    make power-report POWER_RUN=<sign-off folder> POWER_ACTIVITY=build/power_bad/activity.tcl POWER_DIR=build/power_bad/out
    Power report: 360621 pins, 360621 without workload activity
    Activity: 360621 pins, 360621 without workload activity (100.00%)
    FAIL  power-report: 100.00% of the pins have no workload activity, over 5%

With a parasitics file that does not exist, the Tcl stops before it reads
anything and the target fails::

    make power-report POWER_RUN=<sign-off folder> POWER_SPEF=build/no_such.spef POWER_DIR=build/power_missing
    Error: power_report.tcl, 23 Power report: missing or empty input /work/wt_power/build/no_such.spef
    FAIL  power-report: see build/power_missing/power.log

Unchecked and failed
--------------------

* The clock trace follows every cell on a clock net. It found 362 tree
  cells, 5 clock gates, 15,337 register clock pins and 8 SRAM clock pins,
  and it matches the sign-off's clock group to 0.0001 mW, but it is not
  checked against the constraints' clock definitions.
* Glitch power is not counted, because the workload's activity comes from a
  run without cell delays.
* The SRAM power is only what the Liberty and the specification's fixed
  figures state.

Release 2.2, first layout (run 52)
----------------------------------

Run 52 is the first routed layout of release 2.2's RTL, which adds a clock
gate in each SRAM wrapper, enabled by ce, and clock gates on 28 register
groups. The sign-off's own power check on it (``signoff run --only power``)
gave 35.169 mW at TT and a workload energy of 9.2900 uJ. The breakdown was
made with the same scripts. Every total agrees with the sign-off's figures
to better than 0.001%, and all 327,910 pins carry workload activity.

.. list-table:: Release 2.1 (run 47) against release 2.2 (run 52), TT
   :header-rows: 1

   * - Figure
     - Run 47
     - Run 52
   * - total (mW)
     - 55.017
     - 35.169
   * - SRAMs, Liberty (mW)
     - 14.702
     - 2.302
   * - sequential (mW)
     - 11.044
     - 5.570
   * - clock (mW)
     - 4.565
     - 2.771
   * - combinational (mW)
     - 1.706
     - 1.526
   * - leakage (mW)
     - 1.136
     - 1.167
   * - fixed SRAM figures (mW)
     - 23.000
     - 23.000
   * - energy (uJ)
     - 14.5329
     - 9.2900

The SRAMs' clock-pin power falls from 13.636 mW to 1.249 mW. Leakage rises
because the layout has 4,296 SLVT cells against 2,840 in run 47.

Release 2.2 (run 63)
--------------------

Run 63 is the sign-off with ``--record`` on run 60's layout, the layout of
release 2.2. ``make power-report POWER_RUN=build/signoff_rec`` broke its
power down with the same scripts. Every total agrees with the sign-off's
figures to better than 0.001%, and all 334,503 pins carry workload activity.

.. list-table:: Release 2.1 (run 47), the first gated layout (run 52) and release 2.2 (run 63), TT
   :header-rows: 1

   * - Figure
     - Run 47
     - Run 52
     - Run 63
   * - total (mW)
     - 55.017
     - 35.169
     - 37.127
   * - SRAMs, Liberty (mW)
     - 14.702
     - 2.302
     - 2.379
   * - sequential (mW)
     - 11.044
     - 5.570
     - 6.940
   * - clock (mW)
     - 4.565
     - 2.771
     - 3.117
   * - combinational (mW)
     - 1.706
     - 1.526
     - 1.691
   * - leakage (mW)
     - 1.136
     - 1.167
     - 1.184
   * - fixed SRAM figures (mW)
     - 23.000
     - 23.000
     - 23.000
   * - energy (uJ)
     - 14.5329
     - 9.2900
     - 9.8072

Sequential power is 1.37 mW above run 52's. In run 52 the registers behind
the IFFT's gate and the report queue's entries had gates of their own, which
runs 54 and 55 took out. The IFFT's registers now draw 2.348 mW at their
clock pins and the report queue's entries 0.533 mW. The accumulator's macro,
clocked behind the power unit's gate alone, draws 0.078 mW at its clock pin.
The two IFFT store macros have the largest Liberty power of the macros
(0.563 mW each at the clock pin, 0.419 clock transitions per ns over the
workload), and the RE buffer's four macros draw 0.026 mW each. Leakage is
87% in the macros' Liberty figure, and the 6,238 SLVT cells give 8% of it.
