Mutant survivors
================

The sign-off's mutant check on the RTL of run 15 caught 28 of the 30 mutants
drawn over all modules and 17 of the 20 drawn in control logic, against bars
of 26 and 14. Five survived. Each was traced through the RTL, and each was
run again with the bench on its own, from the mutant build of that sign-off
(``+signoff_mutant=N``). None of the five changes what the block shows at its
ports within the interface's limits, so no bench run can catch it, and no
test was added for them. The design and the draw are left as they are.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run catches it
   * - 6 (all)
     - ``item_valid`` stuck at 1 in the flush condition of ``re_buf``
     - A port cycle that is not accepted but names another word (an idle
       cycle, a dropped RE) writes the staging word into the half being
       written once more. That word is written again in full before the
       half is swapped, and the IFFT reads only the other half, so every
       word that the IFFT reads is the same. The extra write shows only on
       the macro's pins.
   * - 26 (all)
     - ``ev_re_order`` reads as 0 while no order error is present, so the
       RE_ORDER toggle becomes a pulse
     - An RE_ORDER event then reaches STATUS as two toggles in two core
       cycles instead of one. Both land within the status lag of 16 aclk
       cycles, and two errors in a row (as in the limits run) give the same
       two toggles in both designs. A STATUS_CLR written within the lag may
       see the bit set again, which the interface allows.
   * - 102 (control)
     - ``settle_count`` starts at 1 after START, so the command sequencer
       settles for one cycle instead of two
     - With START set, ``started`` decides whether END is taken, and ctx
       takes ``cmd_start`` at once. END then reaches ctx two core cycles
       after START instead of three, both inside the running window. The
       interface gives no cycle for START and END after the AXI write, so
       no expected value exists for a window that one cycle shortens.
   * - 103 (control)
     - the core reset no longer clears ``eow_trp`` in ``pwr``
     - The end-of-window sequence sets ``eow_trp`` to 0 at ``eow_start``,
       and every reader of it (report, accumulator read address, token side
       band) is qualified by a state or token valid that the reset does
       clear. A core reset in the middle of a sequence therefore leaves
       nothing behind.
   * - 110 (control)
     - ``busy`` of ``pwr_tap`` inverted
     - The accumulator's clock gate then stays on while the tap pipeline is
       empty, which only costs power. While the pipeline holds taps the gate
       is kept on by ``add_valid``, because the IFFT always sends a
       profile's taps as one burst of more than five. A run of the half case
       with this mutant in a copy of the RTL and a bound monitor (neither
       kept) counted no cycle with the gate closed and a tap in the
       pipeline.

Mutant 110 and the mutants 6, 102 and 103 were run on the workload and half
cases, and mutant 26 on the limits run. All passed, with the same profile
cycles as the design itself (7719 at full rate and 4135 at half rate). The
guide to the top-level testbench lists the same five details under "What this
bench does not check".

Counts after the change of the bench inputs
-------------------------------------------

The bench now writes the block's inputs from processes of its modules (see
the gate simulation record, under Fix). The mutant check was run again with
that bench on the same RTL, with the same draw.

.. list-table::
   :header-rows: 1

   * - Draw
     - Run 15
     - This bench
     - Bar
   * - all
     - 28 of 30
     - 28 of 30
     - 26
   * - control
     - 17 of 20
     - 17 of 20
     - 14

Every mutant has the same verdict as in run 15, and the same five survive.
The check took 1083 s on two CPUs.
