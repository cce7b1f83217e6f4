Release 2.6: CORE_READY across an AXI reset
===========================================

Release 2.5 made the held status word keep crossing while aresetn is low,
but CORE_READY does not come from that word. It comes from the AXI side's
stopped-clock detector, and the detector was still reset by the synchronised
aresetn: the activity synchroniser, the last sample, the warm-up count, the
quiet count, the first-change flag and the cancel itself. With clk_core
stopped, an AXI reset therefore cleared the cancel, and CORE_READY read 1
from the first beat after the release until the quiet count had run out
again, about 20 aclk cycles later. A core access in that time was still
answered SLVERR once the stop was declared again, because the link sends
nothing before clk_core has run. Release
2.6 resets the detector and its cancel by the synchronised core reset alone,
which already set the cancel, and the layout is built again from synthesis.
Run 87's layout is release 2.6.

The detector
------------

CORE_READY now reads 0 from the first beat after an AXI reset while
clk_core stays stopped, and a stop is declared within the interface's 21
aclk cycles of the last clk_core edge whether or not aresetn was pulsed in
between. CORE_READY still reads 0 while aresetn itself is low. The AXI
side's answer and due synchronisers keep their AXI reset: they refill within
two aclk cycles of the release, before the link's three-cycle warm-up ends,
and only a write or read step reads them, which the AXI reset ends.

``link_block_tb`` gained a last part that stops clk_core low between
windows, the selected clock alone or both clk_hi and clk_lo, and pulses
aresetn either 100 to 1,100 aclk cycles after the last clk_core edge (12
cases at each rate) or 1 to 15 cycles after it, inside the detection time
(6 cases at each rate). STATUS is read from the release to 60 aclk cycles
after it, and every read accepted more than 21 aclk cycles after the last
edge must give CORE_READY 0. A START presented at the release must answer
SLVERR, and after the restart a COMMIT and a PS_WINDOW read must answer
OKAY with no sticky bit set:

.. list-table::
   :header-rows: 1

   * - Bench
     - Release 2.5's RTL
     - Release 2.6's RTL
   * - ``link_block_tb``, seed 1
     - 16,865 passed, 197 failed (``full rate, long case 1: STATUS read
       accepted 394.4 aclk cycles after the last clk_core edge, 4.7 after
       the release answered 00 with CORE_READY 1``)
     - 17,062 passed, 0 failed
   * - ``link_block_tb``, seed 2
     - 16,668 passed, 186 failed
     - 16,854 passed, 0 failed

On release 2.5's RTL all 36 cases fail. Every long case reads CORE_READY 1
at its first six reads after the release, and the 24 STARTs answer SLVERR on
both RTLs. The latest fall of CORE_READY was 19.9 aclk cycles after the last
clk_core edge with seeds 1 and 2. ``make unit`` with seeds 1 and 2 gave 48
passed, 0 failed on release 2.6's RTL, and 46 passed, 2 failed (the two
``link_block_tb`` runs) on release 2.5's.

Layout
------

Run 86 built the layout from synthesis with release 2.5's flow. Its router
timing was +23.7 ps setup and +12.1 ps hold, and every pulse line passed,
but the insertion of clk_core came to 356.2 ps at SS against the plan's 350
ps. The 149 sinks over the limit all hung below one branch of the tree:

.. code-block:: text

   clkbuf_leaf_3__2802_   BUFx16f  in 190.1  out 226.9   9 buffers below
   clkbuf_4_5_0__2802_    BUFx6f   in 233.4  out 268.3   3 buffers below
   clkbuf_5_5__f__2802_   BUFx6f   in 270.1  out 313.2   6 buffers below
   clkbuf_leaf_69__2802_  BUFx6f   in 317.7  out 354.0   leaf

The tree builder had made two branch points of that path BUFx6f, each
driving three or six buffers and taking 35.0 and 43.0 ps. Because the tree
is balanced to its latest branch, those two stages set the insertion of the
whole tree. The flow now makes every tree buffer of the smallest size that
drives three or more buffers a BUFx12f once the tree stands, ahead of the
timing repair (twelve buffers, in clk_core's tree and aclk's). Leaves and
padding stages, which drive fewer buffers, keep their size. Run 87 is the
same flow with that step, and its placed database equals run 86's:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run 82 (release 2.5)
     - Run 86
     - Run 87 (release 2.6)
   * - insertion (plan 350 ps)
     - 349.9 ps
     - 356.2 ps
     - 346.7 ps
   * - skew
     - 58.6 ps
     - 64.7 ps
     - 54.2 ps
   * - trunk stage (budget 110 ps)
     - 269.0 ps
     - 258.4 ps
     - 252.8 ps (``u_regs.u_core.u_run_sync.first``)
   * - gate and leaf stage (budget 70 ps)
     - 80.9 ps
     - 69.6 ps
     - 69.0 ps (``u_re_buf.g_out[3].data[245]``)
   * - bench pulse, high and low
     - 400.7 and 400.7 ps
     - 400.6 and 400.5 ps
     - 400.7 and 400.7 ps
   * - bench pulse at TT and FF
     - 401.9 and 402.1 ps, 402.9 and 402.5 ps
     - 401.9 and 401.8 ps, 402.9 and 402.6 ps
     - 401.9 and 402.0 ps, 402.9 and 402.9 ps
   * - router setup and hold after the route
     - +18.5 and +12.4 ps
     - +23.7 and +12.1 ps
     - +20.8 and +12.3 ps

The gate and leaf stage is within its budget again, so its row of
``signoff/pending`` is closed. The trunk stays open. The hand-off views were
written again from run 87, and the LEF is the same file.

Sign-off
--------

Run 88, ``signoff run --record`` on run 87's build with its views
committed, ended in SIGNOFF PASS with 29 passed:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 498 s
   PASS  power        6 of 6 items passed, 1213 s
   PASS  ir           2 of 2 items passed, 1561 s
   PASS  gatesim      24 of 24 items passed, 1578 s
   PASS  drc          3 of 3 items passed, 2169 s
   PASS  mutants      2 of 2 items passed, 2398 s
   SIGNOFF PASS ibiza_prs: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 83 (release 2.5)
     - Run 88 (release 2.6)
   * - setup, SS
     - +22.6 ps
     - +28.2 ps (full, in the register link's commit checker)
   * - hold, FF
     - +9.5 ps
     - +10.7 ps (from the context loader into the rotator's pipeline)
   * - power, workload at TT
     - 36.95 mW (9.80 uJ)
     - 37.04 mW (9.82 uJ), 25.39 mW in the macros, 3.02 mW in the clock
   * - IR drop, VDD and VSS
     - 0.30% and 0.26%
     - 0.44% and 0.49% (at ``clkbuf_6_3__f__2802_``)
   * - max slew, SS
     - 257.5 ps
     - 291.0 ps (``load_slew15214/A``, limit 320 ps)
   * - coverage, lines and branches
     - 98.7% and 98.6%
     - 98.7% and 98.6%
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - synthesised cells, cell area
     - 66,748, 12,217 um2
     - 66,745, 12,253 um2

The mutant check drew the survivors of release 2.5, and each of the five
that the unit benches can reach fails them when built as a copy of release
2.6's RTL (see the mutant record). The power breakdown is ``make
power-report`` on run 88's output, within 0.5% of the sign-off's total.

Release runs
------------

Run 89 is ``make signoff CPUS=7-14 THREADS=8`` in a fresh clone of commit
3ed40ad with an empty build folder. Its databases after placement, the tree,
the route and the fill carry the same hashes as run 87's, and every figure
of its sign-off run equals run 88's. Its sign-off run ended in SIGNOFF PASS
with 30 passed, the record included. The project's own checks gave 12
passed and 2 failed:

.. code-block:: text

   FAIL  stage/full/slow/trunk: 252.8 ps at u_regs.u_core.u_run_sync.first$_DFF_PP0_/CLK, limit 110
   FAIL  pulse_timers/bench/slow/all/low: router 400.6 ps at u_pwr.u_acc.u_macro/clk, OpenSTA 395.6 ps at u_re_buf.g_out[2].data[228]$_DFF_P_/CLK; lowest 395.6 ps, limit 400
   PASS  abstract/full/SS: 1018 arcs of 247 ports, most optimistic +1.6 ps at scan_out[3] clk_hi early_rising rise (limit 3), most pessimistic +18.0 ps at s_axi_awaddr[5] aclk hold_rising fall (limit 20)
   PASS  abstract/shift/SS: 1012 arcs of 247 ports, most optimistic -0.5 ps at scan_clk scan_clk tree_max fall (limit 3), most pessimistic +18.0 ps at s_axi_awaddr[5] scan_clk hold_rising fall (limit 20)
   12 passed, 2 failed

The two misses are the rows ``clock_stage_trunk`` and ``clock_pulse`` of
``signoff/pending``. The gate and leaf stage (69.0 ps) and every timing
model (at most 18.0 ps pessimistic, where release 2.5's SS models had 22.1
and 25.8 ps) are within their limits, so those two rows are closed. The
cause of release 2.5's larger model errors was not traced, so a later
layout can bring them back.

The other own checks passed: OpenSTA with the router's extraction (bench
pulse 400.7 and 400.6 ps at SS), the clock paths, the bench on the final
netlist, the scan shift of the final netlist, the X check, the SLVT share
(8.5% of 80,159 cells), the utilization (52.3%), ``make ir-drop`` (0.63% on
VDD and 0.59% on VSS), the floorplan check, and the scan shift and
equivalence of the placed netlist. The sign-off's extraction of the clock
trunk was measured again on run 88's parasitics: the root net
``clknet_0__2802_`` has 1,747.4 ohm and 13.0 fF at SS, against 494.5 ohm
and 21.9 fF in the router's extraction of the final layout, so the
``tool:`` row stays.

Run 90 is ``signoff run signoff/ibiza_prs.toml --release`` once on run 89's
build, with the clone brought to commit 132654e:

.. code-block:: text

   PASS  faults       14 of 14 items passed, 331 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ibiza_prs: 31 passed; not applicable: frozen, antenna, levels

Release 2.6 is commit 132654e. Two rows of ``signoff/pending`` stay open:
the trunk against the plan's budget and the clk_core pulse in OpenSTA with
the sign-off's parasitics (``tool:``). The answer time of a core access
across a stop of clk_core stays a listed miss against release 2.2's 40 aclk
cycles.
