First placements
================

These runs take the complete RTL through synthesis at the slow corner and the
layout flow through detailed placement (``make place``). Timing is read from
the placed database at SS with 5% derates, 3% setup uncertainty and ideal
clocks, in the full mode (``flow/report_place.tcl``). The figures of every
run are in ``runs.csv``, where the overflow column gives the global
placement's final overflow and, after the slash, the tracks over capacity in
a trial global route of the placed design.

Synthesis
---------

The netlist of runs 4 to 6 has 71,849 cells, 15,285 of them registers, and
30,999.96 um2 of area with the macros. Synthesis estimated the clock missed
by 67 ps on the report outputs (``u_pwr.u_queue.read_ptr`` to ``rpt_data``),
which placement then met. The cells by unit are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - u_ifft
     - 24,519
     - 4,008
   * - u_rot
     - 10,409
     - 1,492
   * - u_re_buf
     - 9,778
     - 2,749
   * - u_pwr
     - 8,361
     - 2,561
   * - u_regs
     - 7,898
     - 2,169
   * - u_ctx
     - 4,733
     - 989
   * - u_drift
     - 2,595
     - 658
   * - u_cmp
     - 1,921
     - 591
   * - top level
     - 1,429
     - 1
   * - u_sleep
     - 170
     - 52
   * - u_clk
     - 31
     - 12
   * - u_rate
     - 5
     - 3
   * - total
     - 71,849
     - 15,285

With taps, port buffers and repair the placed design has 82,798 instances,
against the 50,000 to 60,000 that the plan expected. The floorplan script
measured 11,474 um2 of cells with scan flip-flops and made a core of
308.61 x 205.74 um, 51.9% used after placement.

Scan paths across clocks
------------------------

Run 2 stitched the chains for the first time and reported
``u_sleep.count[23]/SI`` at -914,859.6 ps: a lockup latch on aclk fed a
clk_sleep register's SI, and no exception covered aclk to clk_sleep, so the
pair was timed as synchronous. Run 3 made SI false in the functional modes,
which the early sign-off check then refused, because a full false path takes
away the bound of a crossing::

   fail crossings/full: clk_core to aclk: no bound on the paths to u_regs.u_bus.ar_word[6]$_DFFE_PP_/SI ...

From run 4 the SI paths are timed, and the stitch orders each chain aclk,
clk_core, clk_sleep, so that every change of clock tree follows a crossing
that the constraints bound already. The scan ports got port delays in every
mode for the same check.

RE pins and congestion
----------------------

The trial global route of run 3 had 70 tracks over capacity, tightest at
(62.7, 198.4) um, the top of the first RE buffer channel. Run 4 moved the RE
pins over the channels and made it worse (125 tracks, tightest at
(66.1, 197.2) um): the overflowing edges were horizontal, beside bank 1's
pin edge, where the read data of the banks and the capture logic meet. Run 5
put the pins over the banks themselves, so that each RE net drops straight
down on M5 or M7, and the overflow fell to 43 tracks with 0.0% of the die
above capacity.

Long scan hops
--------------

Run 5 missed by 21.1 ps on ``u_rot.part_qs_low[0][7]`` to
``u_rot.real_low[0][25]``. The start flip-flop carried 20.1 fF at a 259 ps
slew, because its next chain neighbour, ``u_re_buf.port_data[13]``, stood
110 um away across the RE banks: a chain stripe jumps over the macros once.
The stitch now drives each hop longer than 20 um from a buffer beside the
flip-flop (24 buffers), and run 6 met with 1.9 ps to spare.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - 5
     - -21.1
     - -39.5
     - u_rot, 18 levels, 4 of them buffers
   * - 6
     - 1.9
     - 0.0
     - u_ifft twiddle multiplier, 22 levels, 1 buffer

What was not run
----------------

No run went past detailed placement, so clock tree, routing, DRC, hold at
the fast corner and the half and shift modes are unchecked. Figures on paths
through the fakeram macros rest on their typical-only view with a 10% derate
and are estimates.
