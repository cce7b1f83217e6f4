Release 2.5: status word across an AXI reset
============================================

Release 2.3 made the core-fed registers keep their copy through an AXI
reset, so that aresetn alone no longer cleared them. The copy still stopped
following the core while aresetn was low: the held status word's request,
acknowledge and their synchronisers were reset by aresetn on both sides, so
no word crossed until the first four-phase transfer after the release had
ended. A value that the core changed while aresetn was low (a window that
ended, a period measurement, dropped reports) read stale at the first beat
that the interface accepts, the fifth aclk edge after the release. Release
2.5 mends that in the RTL, and the layout is built again from synthesis with
the flow of release 2.4. Run 82's layout is release 2.5.

The status handshake
--------------------

The status word carries no request of software, so the rule that every
handshake between aclk and clk_core is reset by both resets is not needed
for it. Its request, acknowledge and synchronisers are now reset by the core
reset and by the cancel of a stopped clk_core only, on both sides, and the
word keeps crossing while aresetn is low. The sticky bits stay in reset
while aresetn is low, so an event whose word is taken then sets none. The
other handshakes keep both resets.

``link_block_tb`` gained a last part that resets the core and runs twelve
windows at both rates, drops aresetn after each window's reports are
released and holds it low until 200 to 2,000 aclk cycles after the core's
window count has stepped. The first read after the release must be accepted
at the fifth aclk edge and return the core's value, and so must every later
read of the seven core-fed fields:

.. list-table::
   :header-rows: 1

   * - Bench
     - Release 2.4's RTL
     - Release 2.5's RTL
   * - ``link_block_tb``, seeds 1 and 2
     - 10730 and 10731 passed, 12 failed each (``window 1 (half rate):
       WINDOW_COUNT accepted at edge 5 after aresetn answered 00 with
       00000000, core 00000001``)
     - 10742 and 10743 passed, 0 failed

The answer time of a core access across a stop of clk_core is unchanged.
Release 2.2's interface stated 40 aclk cycles for it, and since release 2.3
the interface gives 46 at full rate and 57 at half rate. The unit benches
reach 41 and 49 aclk cycles on release 2.5's RTL (``make unit`` with seeds 1
and 2), so the README lists release 2.2's figure as a miss.

Layout
------

Run 82 built the layout from synthesis with the flow unchanged. The
router's timing after the route stage was +18.5 ps setup and +12.4 ps hold,
and ``make clock-report`` passed every pulse line and failed the trunk and
the gate and leaf stage, as in release 2.4:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run 78 (release 2.4)
     - Run 82 (release 2.5)
   * - insertion (plan 350 ps)
     - 341.0 ps
     - 349.9 ps
   * - skew
     - 52.6 ps
     - 58.6 ps
   * - trunk stage (budget 110 ps)
     - 247.3 ps
     - 269.0 ps (``scan_lockup_1``)
   * - gate and leaf stage (budget 70 ps)
     - 71.8 ps
     - 80.9 ps (``u_re_buf.bank_wdata[230]``)
   * - bench pulse, high and low
     - 400.6 and 402.5 ps
     - 400.7 ps (at the switch) and 400.7 ps
   * - bench pulse at TT and FF
     - 401.9 and 401.6 ps, 402.9 and 401.0 ps
     - 401.9 and 402.1 ps, 402.9 and 402.5 ps

The tree moves with the netlist, as in releases 2.3 and 2.4, and this one
lies further from the stage budgets than run 78's. The insertion keeps 0.1
ps within the plan's 350 ps. The hand-off views were written again from run
82, and the LEF is the same file.

Sign-off
--------

Run 83, ``signoff run --record`` on run 82's build with its views
committed, ended in SIGNOFF PASS with 29 passed:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 500 s
   PASS  power        6 of 6 items passed, 966 s
   PASS  ir           2 of 2 items passed, 1200 s
   PASS  gatesim      24 of 24 items passed, 1382 s
   PASS  drc          3 of 3 items passed, 1922 s
   PASS  mutants      2 of 2 items passed, 2153 s
   SIGNOFF PASS ibiza_prs: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 79 (release 2.4)
     - Run 83 (release 2.5)
   * - setup, SS
     - +27.8 ps
     - +22.6 ps (full, in the rotator's sine table)
   * - hold, FF
     - +6.8 ps
     - +9.5 ps (IFFT write data into a store macro)
   * - power, workload at TT
     - 36.93 mW
     - 36.95 mW (9.80 uJ)
   * - IR drop, VDD and VSS
     - 0.35% and 0.36%
     - 0.30% and 0.26%
   * - max slew, SS
     - 257.4 ps
     - 257.5 ps
   * - coverage, lines and branches
     - 98.7% and 98.6%
     - 98.7% and 98.6%
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - synthesised cells, cell area
     - 66,817, 12,242 um2
     - 66,748, 12,217 um2

The mutant check drew the survivors of release 2.4, and each of the five
that the unit benches can reach fails them when built as a copy of release
2.5's RTL (see the mutant record).

Release runs
------------

Run 84 is ``make signoff CPUS=7-14 THREADS=8`` in a fresh clone of commit
106566f with an empty build folder. It rebuilt run 82's layout with the same
clock figures, and every figure of its sign-off run equals run 83's. Its
sign-off run ended in SIGNOFF PASS with 30 passed, the record included. The
project's own checks gave 11 passed and 3 failed:

.. code-block:: text

   FAIL  stage/full/slow/trunk: 269.0 ps at scan_lockup_1/CLK, limit 110
   FAIL  stage/full/slow/gate and leaf: 80.9 ps at u_re_buf.bank_wdata[230]$_DFF_P_/CLK, limit 70
   FAIL  pulse_timers/bench/slow/all/low: router 400.7 ps at u_re_buf.g_out[2].data[116]$_DFF_P_/CLK, OpenSTA 394.9 ps at u_re_buf.g_out[2].data[116]$_DFF_P_/CLK; lowest 394.9 ps, limit 400
   FAIL  abstract/full/SS: 1018 arcs of 247 ports, most optimistic +1.6 ps at scan_out[0] clk_hi early_rising fall (limit 3), most pessimistic +22.1 ps at s_axi_araddr[5] aclk hold_rising fall (limit 20)
   FAIL  abstract/shift/SS: 1012 arcs of 247 ports, most optimistic -0.4 ps at scan_clk scan_clk tree_max fall (limit 3), most pessimistic -25.8 ps at rpt_valid rst_core_n combinational_early fall (limit 20)
   11 passed, 3 failed

The first three are the rows ``clock_stage_trunk``,
``clock_stage_gate_leaf`` and ``clock_pulse`` of ``signoff/pending``. The
last two, with the half model at SS that equals the full one, are the row
``abstract_pessimism``, which now holds the AXI input holds of the full and
half models as well (22.1 ps, where release 2.4 had 18.6 ps) and the shift
model's early arc from rst_core_n to rpt_valid (25.8 ps, where release 2.4
had 20.6 ps). The models at TT and FF stay within the limit.

The other own checks passed: OpenSTA with the router's extraction (bench
pulse 400.7 and 400.7 ps at SS), the clock paths, the bench on the final
netlist, the scan shift of the final netlist, the X check, the SLVT share
(4.9%), the utilization (52.3%), ``make ir-drop`` (0.53% on VDD and 0.49% on
VSS), the floorplan check, and the scan shift and equivalence of the placed
netlist. The sign-off's extraction of the clock trunk was measured again on
run 83's parasitics: the root net ``clknet_0__2802_`` has 1,694.0 ohm and
12.1 fF at SS, against 471.9 ohm and 19.6 fF in the router's extraction, so
the ``tool:`` row stays.

Run 85 is ``signoff run signoff/ibiza_prs.toml --release`` once on run 84's
build, with the clone brought to commit 5587557:

.. code-block:: text

   PASS  faults       14 of 14 items passed, 344 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ibiza_prs: 31 passed; not applicable: frozen, antenna, levels

Release 2.5 is commit 5587557. Four rows of ``signoff/pending`` stay open:
the trunk and the gate and leaf stage against the plan's budgets, the
clk_core pulse in OpenSTA with the sign-off's parasitics (``tool:``), and
the SS timing models' pessimism on the AXI address hold and the shift mode's
early arc from rst_core_n to rpt_valid. The answer time of a core access
across a stop of clk_core stays a listed miss against release 2.2's 40 aclk
cycles, and no bench simulates a late synchroniser on the status handshake.
