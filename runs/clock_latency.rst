Latency of clk_core through the switch
======================================

The constraints define clk_core as a combinational generated clock on the
output of the core select, the last cell of the clock switch, and stop the
source clocks so that no core register is clocked twice. Up to run 17 the
stop sat on that output pin itself. The timer then found no path from the
master to the generated clock's pin (STA-1062), so clk_core started there with
no latency, and the switch's delay was missing from every clk_core path, from
the sign-off's latency figure and from any timing model written from the
constraints. In the shift mode clk_hi and clk_lo were not stopped at all, so
that core registers were also clocked by both functional sources.

Fix
---

After the tree is built (``clock_tree_built`` set, as in the flow after the
tree, in sign-off and in the views), the stop sits on the loads of the core
select's output, which are then the root buffers of the tree. Before the tree
it stays on the output pin: the loads are then the registers themselves,
which a stop on their clock pins leaves clocked by the source as well, and
ideal clocks carry no latency. A first trial with the stop on the loads in
every stage made the tree builder take the select's output for a net of
clk_hi's tree, which reached only the 7,367 registers without a clock gate and
needed 13,894 hold buffers after the tree; it was stopped before routing. The
shift mode now stops scan_clk, clk_hi and clk_lo alike, since the case
analysis of test_mode does not block clk_hi and clk_lo in the core select.

``make clock-paths`` reports the worst setup and hold path between clk_core
registers in each mode at SS on the final layout, and fails unless both clock
paths of each start at the mode's source port and pass the core select, on a
STA-1062 warning, or when any clk_core register takes a second clock. On run
18's layout it passes in all three modes; with the constraints of run 17 it
fails in all three (see the record of own checks). The sign-off's shift-mode
constraints of run 18 show the stops on the root buffer's input, for
example ``set_sense -type clock -stop_propagation -clock [get_clocks {clk_hi}]
[get_pins {clkbuf_0__2784_/A}]``, and its timing logs have no STA-1062.

Capture clock paths, run 18, SS
-------------------------------

Full mode, from clk_hi through the leg gate, the merge and the core select
(the switch takes 55.4 ps of the path)::

    813.8  813.8   clock clk_core (rise edge)
      0.0  813.8   clock source latency
      6.9  820.7 ^ clk_hi (in)
     13.3  834.0 ^ u_clk.u_mux.u_hi_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)
     15.3  849.3 ^ u_clk.u_mux.u_merge/Y (OR2x2_ASAP7_75t_SL)
     19.9  869.3 ^ u_clk.u_core_select/Y (AO22x2_ASAP7_75t_SL)
     24.5  893.8 ^ clkbuf_0__2784_/Y (BUFx24_ASAP7_75t_SL)
     27.2  921.0 ^ clkbuf_1_0__f__2784_/Y (BUFx12f_ASAP7_75t_SL)
     39.8  960.8 ^ clkbuf_leaf_0__2784_/Y (BUFx16f_ASAP7_75t_SL)
     38.1  998.9 ^ clkbuf_2_1_0__2784_/Y (BUFx12f_ASAP7_75t_SL)
     48.7 1047.6 ^ clkbuf_3_4__f__2784_/Y (BUFx8_ASAP7_75t_SL)
     47.9 1095.5 ^ clkbuf_leaf_93__2784_/Y (BUFx8_ASAP7_75t_SL)
      1.8 1097.3 ^ u_regs.u_core.trp_cfg[286]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

Half mode, from clk_lo::

   1627.6 1627.6   clock clk_core (rise edge)
      0.0 1627.6   clock source latency
      6.9 1634.5 ^ clk_lo (in)
     13.3 1647.8 ^ u_clk.u_mux.u_lo_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)
     14.6 1662.4 ^ u_clk.u_mux.u_merge/Y (OR2x2_ASAP7_75t_SL)
     19.9 1682.3 ^ u_clk.u_core_select/Y (AO22x2_ASAP7_75t_SL)
     24.5 1706.8 ^ clkbuf_0__2784_/Y (BUFx24_ASAP7_75t_SL)
     27.2 1734.0 ^ clkbuf_1_0__f__2784_/Y (BUFx12f_ASAP7_75t_SL)
     39.8 1773.8 ^ clkbuf_leaf_0__2784_/Y (BUFx16f_ASAP7_75t_SL)
     35.5 1809.3 ^ clkbuf_leaf_1__2784_/Y (BUFx12f_ASAP7_75t_SL)
     50.5 1859.8 ^ clkbuf_3_8__f__2784_/Y (BUFx8_ASAP7_75t_SL)
     45.1 1904.9 ^ clkbuf_leaf_139__2784_/Y (BUFx8_ASAP7_75t_SL)
      1.8 1906.7 ^ u_pwr.u_queue.count[3]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)

Shift mode, from scan_clk (a falling-edge capture)::

   5000.0 5000.0   clock clk_core (fall edge)
      0.0 5000.0   clock source latency
      1.3 5001.3 v scan_clk (in)
     30.3 5031.6 v input174/Y (BUFx2_ASAP7_75t_R)
     22.1 5053.7 v u_clk.u_core_select/Y (AO22x2_ASAP7_75t_SL)
     26.1 5079.7 v clkbuf_0__2784_/Y (BUFx24_ASAP7_75t_SL)
     28.6 5108.3 v clkbuf_1_0__f__2784_/Y (BUFx12f_ASAP7_75t_SL)
     38.3 5146.6 v clkbuf_leaf_0__2784_/Y (BUFx16f_ASAP7_75t_SL)
     41.8 5188.4 v clkbuf_2_2_0__2784_/Y (BUFx12f_ASAP7_75t_SL)
     46.9 5235.3 v clkbuf_3_6__f__2784_/Y (BUFx6f_ASAP7_75t_SL)
     25.5 5260.8 v clkbuf_4_3__f__2784_/Y (BUFx4f_ASAP7_75t_SL)
     14.9 5275.6 v clkbuf_leaf_187__2784_/Y (BUFx4f_ASAP7_75t_SL)
      0.1 5275.7 v scan_lockup_0/CLK (DLLx1_ASAP7_75t_L)

The layout did not change with the constraints up to global routing (the
databases of run 18 equal those of run 15 up to ``5_1_grt``), and the clock
report's figures are those of run 15: it always traced the clock from the
source port. The port budgets follow the mean clock arrival at the registers
and so move with the latency on both sides; ``signoff run --only
slack,electrical`` on run 18 gives setup +18.1 ps and hold +10.0 ps.
