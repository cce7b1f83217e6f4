Scan capture timing
===================

In a scan test's capture cycle (test_mode 1, scan_en 0) scan_clk clocks the
clk_core, aclk and clk_sleep registers through three trees of different
insertion, and the functional paths between them (the AXI holding registers
into the core's working set, the sleep count into the drift unit, the status
words back) become paths of one clock. Up to run 17 the full and half modes
held scan_en at 0 and the shift mode held it at 1, so hold on these paths was
checked in no mode. A hold miss there fails stuck-at patterns on silicon.

Fix
---

The shift mode leaves scan_en free, so that shift and capture are timed
together at scan_clk with the specification's limits for that mode. The ECO
after detailed routing repairs hold in all three modes at SS and FF, and now
holds only test_mode in the shift mode. No exception was added.

Before and after
----------------

The worst capture paths from the aclk tree into the core, timed with the
shift constraints in a session of one corner on the flow's own extraction
(a scratch script, not committed; 20 endpoints missed hold at FF on run 15's
layout):

.. list-table::
   :header-rows: 1

   * - Layout
     - Corner
     - Worst capture endpoint
     - Hold slack
   * - run 15
     - FF
     - ``u_regs.u_core.u_check.first_occupied[6]`` from ``u_regs.u_bus.hold_trp[394]``
     - -10.0 ps
   * - run 15
     - SS
     - same endpoint
     - +7.5 ps
   * - run 18
     - FF
     - ``u_regs.u_core.u_check.failed``
     - +26.2 ps
   * - run 18
     - SS
     - same endpoint
     - +77.9 ps

Run 15's worst path at FF, in part::

   124.6 ^ u_regs.u_bus.hold_trp[394]$_DFFE_PP_/CLK   (aclk tree, from scan_clk)
   199.2 v u_regs.u_core.u_check.first_occupied[6]$_SDFF_PP0_/D
   209.2   data required time                         (clk_core tree)
   -10.0   slack (VIOLATED)

``signoff run --only slack,electrical`` on run 18 passes all 66 timing items
of the three modes, with hold +10.0 ps (FF) and setup +18.1 ps (SS) at worst;
the shift mode's worst hold at FF is +10.0 ps, into an RE buffer macro.
