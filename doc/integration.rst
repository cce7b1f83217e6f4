Integration notes
=================

Ibiza-PRS is delivered as one hard block, ``ibiza_prs``, for the modem top.
This page lists what you need to place it, connect it and time it at the top.
The ports and registers are in the Ibiza-PRS interface; the clocking and the
floorplan are in the Ibiza-PRS design plan.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the final
layout:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ibiza_prs.gds
   * - abstract
     - ibiza_prs.lef
   * - timing model, one file a corner and functional mode
     - ibiza_prs_MODE_CORNER.lib
   * - netlist
     - ibiza_prs.v
   * - parasitics, from the kit's one extraction rule set
     - ibiza_prs.spef
   * - constraints, one file a mode
     - full.sdc, half.sdc, shift.sdc
   * - clock insertion, one file a functional mode
     - insertion_full.rpt, insertion_half.rpt

Each timing model is written in a session with one corner loaded and from
constraints without driving cells, so that the clock-to-output times of the
fast view are the fast corner's own. The constraints source the sign-off
command's helper for the port budgets, so read them where that helper is
installed.

Placement and pins
------------------

The outline is a rectangle 1.5 times as wide as high. Place the block with
its south-west corner next to the modem's clock controller: every clock,
reset and clk_sel pin lies within 20 um of that corner. The RE input is on
the north edge (M5 and M7), the report and AXI ports on the east edge (M4,
and M6 where a macro stands behind the pin), and the scan ports on the south
edge (M5 and M7). Signals use M1 to M7. The supply pins are the M7 straps of
the block's grid, where the top grid lands.

Clocks
------

Drive clk_hi and clk_lo with matched routes: the FFT budgets one insertion
figure for both, and the block holds its own clk_hi and clk_lo insertion to
each sink within 20 ps of each other. The insertion reports give the delay
from each clock pin to the block's registers in each functional mode, to
balance the FFT's and the report consumer's clocks against clk_core.

Keep both clk_hi and clk_lo running from a change of clk_sel, and from an
assertion of rst_core_n, until four cycles of clk_lo have passed. Change
clk_sel only between wake windows. At power-up, hold rst_core_n low for at
least four cycles of clk_lo with both clocks running.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget inside the block
   * - RE input
     - clk_core
     - the input arrives 45% of the period after the clock edge
   * - report
     - clk_core
     - output valid 40% of the period before the next edge; rpt_ready
       arrives 40% after the edge
   * - AXI4-Lite
     - aclk
     - 895 ps in and out
   * - clock and reset controls
     - asynchronous
     - synchronised inside; bounded by set_max_delay

Power
-----

The static IR drop limit of the block is 3% of the supply on each rail, with
3.0 mW in each 256x256 macro and 2.0 mW in the 256x128. The top's own drop
adds to this figure, so the top must budget its grid for the remainder.

Test
----

In test mode (test_mode = 1) scan_clk drives every register: clk_core
through the clock switch, and the aclk and clk_sleep registers through their
test selects. The reset synchronisers are bypassed by their ports, so hold
rst_core_n, aresetn and rst_sleep_n high during shift. The block has 16 scan
chains on scan_in[i] and scan_out[i]; scan_en is buffered inside.
