Gate simulation
===============

The sign-off's gate simulation runs every run of the top-level bench in
Verilator on the synthesized netlist and on its own flattened copy of the
final netlist, from three random starts and from all ones. Its power and IR
checks take their activity from the workload run on the final netlist. Up to
run 17 every run on the final netlist failed, while every run on the
synthesized netlist passed. This record gives the cause and the change to the
bench that mends it.

Cause
-----

The first RE of every symbol was lost on the final netlist, so no window
closed. Run 15's sign-off logs::

   114019 ns  half: ERROR half: 0 reports after 2000 cycles, expected 5
   185733 ns  workload: ERROR workload: no WINDOW_DONE within 56800 core cycles (STATUS 0000200d)

The command files beside those logs rebuild the same bench binary, and the
half run fails in it the same way. In the flattened final netlist the D input
of ``u_re_buf.port_valid`` is a gate, re_valid AND the synchronized core
reset, read twice by the scan flip-flop's multiplexer::

   assign n_so14213 = (~n_so17464 & n_so9);  // u_re_buf._15649_

The bench drives re_valid from ``drive_re``, a method of its class of bench
procedures. Verilator does not order the logic that reads a variable after a
write made in a class method, so it computes this gate only in the function
of clk_core's rising edge, after that edge's registers
(``_nba_sequent__TOP__tb_ibiza_prs__49`` under the trigger ``@(posedge
tb_ibiza_prs.dut.n_so2428)``). The net then keeps its old value until the
edge after the one that should have sampled it. In the synthesized netlist
the same gate has a single reader, and Verilator folds it into the flip-flop's
next value, which reads re_valid at the edge. That is why only the final
netlist failed.

A small bench (not kept) of a flip-flop behind an AND gate, driven from a
class method at the falling edge, shows the same in Verilator 5.046: 107 of
200 samples are wrong with a blocking write, 107 with a nonblocking write,
and 107 when the method calls a module task. The same bench with the write in
a process of the module, or copied to the gate by such a process, gives 0. A
copy in an ``always @(x)`` block gives 107 again, because Verilator takes that
block for combinational logic. A fixed offset after the rising edge was not
tried. By the generated code it would not help, because the gate is computed
only at the next edge whatever the time of the write.

Fix
---

The block's inputs that the class methods write (clk_sel, the three resets,
the RE inputs and test_mode) now reach the block through a process of the
bench module, which copies each change in the same time step. The bench's
own rate choice reaches core_clock the same way. The AXI master already ran
its transfers in processes of its own, and now does so as well for the
transfers presented at the aresetn release, which the bench called from a
class method. The timing of every input and every check of every run is
unchanged.

Results
-------

Both columns are the sign-off command on run 15's layout, with the bench of
commit 649d8e5 in the first and this bench in the second.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 15
     - This bench
   * - gatesim, synthesized netlist
     - 10 of 10 runs
     - 10 of 10 runs
   * - gatesim, final netlist
     - 0 of 10 runs
     - 10 of 10 runs
   * - power (workload, full mode, TT)
     - error, the workload fails
     - 69.85 mW, 44.36 mW of it in the macros
   * - IR drop, VDD and VSS
     - error, no power
     - 1.008 % and 0.870 % (limit 3 %)

::

   PASS  power        6 of 6 items passed, 866 s
   PASS  ir           2 of 2 items passed, 1231 s
   PASS  gatesim      20 of 20 items passed, 1684 s

The worst drop lies at ``clkbuf_leaf_149__2784_`` on both nets. The bench
still passes all ten runs on the RTL, in Verilator (the sign-off's bench
check, with the same profile cycles as before: 7719 at full rate and 4135 at
half rate) and in the project's simulator. The project's own gate-level
runs on the final netlist (``make gatesim``: workload, half, axi and limits in
the project's simulator) pass as well. ``make ir-drop``, which dumps the
workload from the same bench, was not run.

Not checked
-----------

The command's power and IR drop are estimates without glitch power, with the
macros at the figures that Liberty and the specification give, and with
ideal supplies at the pins. The whole sign-off was not run with this bench.
