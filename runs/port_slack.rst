Port groups: setup against hold
================================

In the sign-off of run 20 the worst setup path at SS was an AXI input:
``s_axi_wdata[6]`` to ``u_regs.u_bus.w_data[6]`` passed four HB4xp67 and one
HB2xp67 delay cells, 523 ps of its 684 ps budget, at +13.6 ps. The same
inputs held +183 ps of hold slack at FF, where the RE inputs, repaired by the
same flow, held +16 ps.

Cause
-----

The delay cells came from the routed-design ECO, which repairs hold in all
three modes at once (``flow/eco.tcl``). It read each mode's constraints
before defining that mode's scenes. The port budgets count from the mean
clock arrival, which the constraints measure in the scenes that exist while
they are read. scan_clk exists in the shift mode alone, so when the shift
constraints were read no scene knew it, and the AXI budgets of the shift mode
counted from a clock with no latency. The ECO's view of the shift mode::

   0.0    0.0   clock scan_clk (rise edge)
   0.0    0.0   clock network delay (propagated)
   0.0    0.0 v input external delay
  ...
 148.4  148.4   clock network delay (propagated)      (capture at r_valid)
        56.9   slack (MET)                             (after the ECO's padding)

With the scenes defined first, the same session gives 130.9 ps of network
delay at the launch, as the sign-off does. The clk_core budgets were not
affected, because clk_core also exists in the full mode's scenes.

Fix
---

The ECO now defines each mode's scenes before reading its constraints, and
the layout was rebuilt from the routing stage (run 22), then from the clock
tree stage with the clock gate changes of the clock tree record (run 23).
Without the padding, timing repair on the built tree had joined logic
straight to ten AXI inputs, which the sign-off's ``port_buffers`` item failed
on run 22. The port buffering of the clock set-up now runs again after the
repair on the built tree and in the ECO (run 24: 27 inputs buffered before
the tree, 7 after its repair, none in the ECO). Run 25 adds a 5% slew margin
to the ECO and has the same port figures.

Before and after
----------------

``make port-slack`` times each mode and corner in a session of its own on
the final layout's parasitics and gives, for each port group, the worst
setup slack at SS and the worst hold slack at FF (ps). Its extraction is the
flow's, so its figures lie a few ps from the sign-off's (run 20's AXI setup:
+17.7 here, +13.6 in the sign-off).

.. list-table::
   :header-rows: 1

   * - Mode
     - Group
     - Run 20 setup SS
     - Run 20 hold FF
     - Run 22 setup SS
     - Run 22 hold FF
     - Run 25 setup SS
     - Run 25 hold FF
   * - full
     - re\_ in
     - 78.3
     - 22.6
     - 78.3
     - 22.5
     - 128.6
     - 23.7
   * - full
     - rpt\_ in
     - 66.4
     - 33.5
     - 66.4
     - 33.5
     - 114.4
     - 28.4
   * - full
     - rpt\_ out
     - 55.5
     - 74.5
     - 55.5
     - 74.6
     - 67.7
     - 70.7
   * - full
     - s_axi\_ in
     - 17.7
     - 179.5
     - 280.4
     - 19.9
     - 281.9
     - 20.1
   * - full
     - s_axi\_ out
     - 305.5
     - 63.7
     - 305.5
     - 63.7
     - 271.2
     - 60.5
   * - full
     - scan_in
     - 29.8
     - 22.3
     - 29.9
     - 22.3
     - 55.1
     - 23.1
   * - full
     - scan_out
     - 190.8
     - 63.6
     - 190.2
     - 63.6
     - 155.6
     - 78.8
   * - half
     - re\_ in
     - 501.1
     - 22.4
     - 501.1
     - 22.3
     - 551.4
     - 23.4
   * - half
     - s_axi\_ in
     - 17.7
     - 179.5
     - 280.4
     - 19.9
     - 281.9
     - 20.1
   * - shift
     - re\_ in
     - 4858.5
     - 24.9
     - 4858.5
     - 24.9
     - 4908.8
     - 26.0
   * - shift
     - s_axi\_ in
     - 8140.9
     - 182.6
     - 8403.7
     - 20.5
     - 8404.9
     - 21.1
   * - shift
     - scan_in
     - 5460.6
     - 24.6
     - 5460.5
     - 24.6
     - 5456.9
     - 25.4
   * - shift
     - scan_en
     - 4470.3
     - 58.2
     - 4470.4
     - 58.2
     - 4252.1
     - 46.3

scan_en is held at 0 in the full and half modes, so it has no timed path
there. The half mode's other groups follow the full mode's hold figures, and
the shift mode's outputs those of the other modes. The full tables of each
run are in ``build/ports/port_slack.csv`` of ``make port-slack``.

Every input group now ends with 20 to 30 ps of hold slack at FF, the
repair's margin of 10 ps and the corner's spread, and scan_en with 46 ps,
which its buffer tree gives. The outputs hold 60 to 79 ps, which is their own
clock-to-output and output buffer delay: the final netlist has no delay cell
on the paths to ``rpt_valid``, ``rpt_data[0]``, ``rpt_data[17]``,
``s_axi_rdata[3]`` or ``scan_out[2]``, which were traced. No group has both a
large hold slack and a small setup slack. The other output paths were not
traced.
