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
guide to the top-level testbench listed the same five details under "What this
bench does not check", until the bound checks below took three of them off.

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

Bound checks for three survivors
--------------------------------

Mutants 6, 103 and 110 each break a rule that the design means to keep,
although nothing of it reaches the ports: one write of each RE word into the
half being written, the core reset's clear of the end-of-window state in
``pwr``, and the accumulator's clock gate closed while ``pwr`` has no work.
The design plan now states the three rules (under Memories, Core reset chain
and Scan and clock gating), and ``tb/tb_unit_checks.sv`` binds a checker for
each into ``re_buf`` and ``pwr``. A failed check counts into the run's
verdict. The checks run in ``make bench-checks`` (the ten runs of the bench
on the RTL, in the project's simulator) and in the unit benches of
``re_buf`` and ``pwr``, but not in the sign-off's bench (see below).

Each mutant was written by hand into a copy of ``rtl/`` outside the
repository, with the change that ``mutants.csv`` gives for it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change in the copy
   * - 6
     - ``flush`` of ``re_buf`` with ``1'b1 & item_new_word`` in place of
       ``item_valid & item_new_word``
   * - 103
     - ``eow_trp`` of ``pwr`` taken out of the reset branch into a process
       of its own, which follows the state machine's next value whatever
       the reset
   * - 110
     - ``busy`` of ``pwr_tap`` as ``~|valid``

The bench was built from each copy in Verilator with the warning and start
options of the sign-off's build and run from zeros, and in the project's simulator from the unknown state.
Every run of the ten fails on mutants 6 and 110 in both simulators. Mutant
103 fails every run in the project's simulator, where ``eow_trp`` is still
unknown after the power-up reset, and only the axi run in Verilator, the one
run whose core reset follows a completed window. The first message of each,
in Verilator::

   [139448000] %Error: tb_unit_checks.sv:53: Assertion failed in tb_ibiza_prs.dut.u_re_buf.u_checks.one_write_per_word: RE buffer: bank write 0100 repeats a word already written in this symbol (addresses ff ff 00 ff)
   [113950000] %Error: tb_unit_checks.sv:117: Assertion failed in tb_ibiza_prs.dut.u_pwr.u_checks.eow_reset: power unit: end-of-window state 0, TRP 7, count 0 after a core reset
   [36000] %Error: tb_unit_checks.sv:108: Assertion failed in tb_ibiza_prs.dut.u_pwr.u_checks.gate_closed_when_idle: power unit: accumulator clock gate open with no tap for 12 cycles and no end-of-window step

The first and third come from the workload run (the third just after the
power-up reset), the second from the axi run. The project's simulator gives
the same three texts, and on mutant 103 ``TRP x`` at the power-up reset. On the
design every run passes with the checks in both simulators, and in Verilator
from three random starts as well (``+verilator+rand+reset+2``, seeds 1 to 3).
``make bench-checks CHECK_RTL=COPY`` fails all ten runs on each mutant copy
and passes all ten on ``rtl/``. In the unit regression ``make unit`` fails on
each mutant copy (``re_buf_tb`` on 6, ``pwr_tb`` on 103 and 110) and passes
on ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Assertion
     - Runs that fail, Verilator
     - Runs that fail, project's simulator
   * - 6
     - ``one_write_per_word`` (re_buf)
     - 10 of 10
     - 10 of 10
   * - 103
     - ``eow_reset`` (pwr)
     - 1 of 10 (axi)
     - 10 of 10
   * - 110
     - ``gate_closed_when_idle`` (pwr)
     - 10 of 10
     - 10 of 10

Mutant check with the bound checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks first went into the bench files of ``design.json``, and the
mutant check was run on that bench (commit 112bf19). It took 1229 s on two
CPUs and gave the same verdicts as before, with the same five survivors::

   PASS  mutants      2 of 2 items passed, 1229 s
           note: survivor 6 (all): rtl/re_buf.sv:114: u_re_buf.item_valid stuck at 1 in 'item_valid & item_new_word', in the logic of u_re_buf.flush
           note: survivor 103 (control): rtl/pwr.sv:361: u_clk.core_delay[1] stuck at 1 as the condition of 'if (rst) begin', in the logic of u_pwr.eow_trp
           note: survivor 110 (control): rtl/pwr_tap.sv:137: u_pwr.u_tap.busy inverted

The check builds its mutants into the RTL after Yosys has flattened it, so its
design under test is one module ``ibiza_prs`` (beside the module that picks
the mutant). The unit modules are still compiled from ``rtl/``, but nothing
instantiates them, so ``bind re_buf`` and ``bind pwr`` placed no checker in
the mutant bench. Its Verilator model held no instance of either checker, and
the last run of each of the three mutants ended with ``BENCH PASS``.

The sign-off's design check then failed on that bench::

   FAIL  design       13 of 14 items passed, 5 s
           fail bench/inside: 2 places where the bench reaches inside the design: tb/tb_unit_checks.sv:123 bind re_buf, tb/tb_unit_checks.sv:133 bind pwr

The sign-off allows its bench no reach into the design, so
``tb_unit_checks.sv`` left the bench files for ``make bench-checks``, and
design and bench pass again. A check that the flattened design could carry
would need that same reach, so no bound check can move the sign-off's counts.
The mutant check was run once more on the final bench (commit 2e083fe):

.. list-table::
   :header-rows: 1

   * - Draw
     - Before the bound checks
     - Checks in the bench files (112bf19)
     - Final bench (2e083fe)
     - Bar
   * - all
     - 28 of 30
     - 28 of 30
     - 28 of 30
     - 26
   * - control
     - 17 of 20
     - 17 of 20
     - 17 of 20
     - 14

Every mutant has the same verdict in both runs with the checks, and the same
five survive as before (6, 26, 102, 103 and 110). The final run took 1262 s
on two CPUs.

Mutants 26 and 102
~~~~~~~~~~~~~~~~~~

Neither the interface nor the design plan states a behaviour that these two
break, so they have no check. The interface says only that sticky bits lag
the core by up to 16 aclk cycles, and a second toggle one core cycle after the
first lands inside that lag. It gives no cycle for START and END after the
CMD write beyond their order (COMMIT, START, END), which mutant 102 keeps. The
reasons in the table above stand.

Not checked, and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off does not run the bound checks, so only ``make test`` (through
``make bench-checks`` and ``make unit``) sees a change that breaks one of the
three rules. ``make bench-checks`` runs in the project's simulator alone. The
Verilator runs above were made by hand.

``pwr_tb`` in ``make unit`` already failed on mutant 110 before the checks
(``acc_done missing for TRP 3``), because it sends taps with idle cycles
between them. The gate then closes with taps in the power pipeline, which
stalls. The reason given above for 110 holds only for the IFFT's unbroken
bursts, and the unit regression is not part of the sign-off's check.

Mutant 103 is seen in Verilator from zeros only because the axi run resets
the core after a completed window.

Started from all ones in Verilator (``+verilator+rand+reset+1``), every run
of the RTL bench failed at its first clk_core edge (1.48 ns, printed as 1 ns)
on the RTL's own assertion ``group_write_free`` in ``pwr``. With that
assertion disabled in a copy, every run failed on ``pair_spacing`` at 3 ns
instead. A monitor bound into the bench in a build outside the repository
(not kept) showed the cause. The two delay registers ``core_delay`` of the
core reset in ``clk_ctrl`` have no reset and start at 1, so ``rst`` of
``pwr`` reads 0 from time 0 until clk_core has shifted the reset input
through them. The bench asserts rst_core_n at 1 ns, and at the first edge
``add_valid``, ``add_tau`` and ``write_pending`` still hold their start value
of all ones. ``disable iff (rst !== 1'b0)`` therefore let both assertions
judge a state that no reset had reached yet. Those registers work as the
design plan intends, since the block is defined only after its power-up
reset, so no logic was changed. Both assertions are now also disabled while
rst_core_n is low or unknown. Synthesis of the RTL before and after the
change (``make synth``) wrote the same netlist, byte for byte.

The bench was then built in Verilator with the warning and start options of
the sign-off's build, from the design files and bench files of
``design.json``, once as they are and once with ``tb_unit_checks.sv``, and
each of the ten runs was started from five states. The runs were made by
hand on the bench of commit e077c52 with the changed assertions:

.. list-table::
   :header-rows: 1

   * - Start
     - Runs that pass, without the bound checks
     - Runs that pass, with the bound checks
   * - all ones (``+verilator+rand+reset+1``)
     - 10 of 10
     - 10 of 10
   * - zeros (``+verilator+rand+reset+0``)
     - 10 of 10
     - 10 of 10
   * - random, ``+verilator+rand+reset+2`` with ``+verilator+seed+1``, 2 and 3
     - 10 of 10 for each seed
     - 10 of 10 for each seed

The same fifty runs of each build were repeated on the bench of commit
9bf4483, which starts clk_sleep before the first release of rst_sleep_n and
adds the early sleep windows to rst_sleep, and all of them passed again.

Before the change, the same build with the bound checks failed all ten runs
from all ones on ``group_write_free``, and passed the workload and rst_sleep
runs from the three random starts. The other runs were not repeated from
random starts before the change. A copy of the RTL whose ``write_pending``
never clears still fails ``group_write_free`` in the workload run at 42 us,
from all ones and from zeros, so the assertion still judges the states after
the reset. It no longer judges the clk_core edges between a fall of
rst_core_n and the rise of ``rst``, two at most before the clock switch stops
clk_core. The sign-off's bench runs from zeros, and its gate simulations and
mutant runs carry no RTL assertions, so none of its checks saw the failure.

Release 2.3
-----------

The sign-off's mutant check on release 2.3's RTL draws new mutants, since
the RTL changed. In ``signoff run --only lock,design,bench,mutants,coverage``
on commit 1f57742 its survivors were 5, 26 and 27 of all modules and 103 and
108 of the control logic. In run 74, the whole sign-off of run 73's layout,
they were the same with 110 of the control logic added (27 of 30 and 17 of
20 caught), and the check passes on its counts. Survivors 5, 26 and 110 are
those of release 2.2 (see the release 2.2 record). The locked bench does not
reach the other three, so each was built by hand as a copy of ``rtl/`` (not
kept) and run through ``make unit CHECK_RTL=...``:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Copy
     - ``make unit``
   * - 27
     - ``ev_re_order`` never toggles (``rtl/ibiza_prs.sv``), so RE_ORDER is
       never set
     - the toggle replaced by 0
     - ``window_end_tb`` fails (24 passed, 1 failed: RE_ORDER not set by an
       RE that falls in its symbol)
   * - 103
     - ``u_pwr.eow_trp`` held in its reset
     - the step to the next TRP replaced by 0
     - ``pwr_tb``, ``pwr_vectors``, ``window_end_tb`` and ``link_block_tb``
       fail
   * - 108
     - ``lost_count`` in ``axi_regs_bus`` never counts, so a command lost
       with clk_core stopped is never answered
     - the count's condition replaced by 0
     - ``axi_regs_tb`` fails (1737 failed) and ``link_block_tb`` times out

The copy of survivor 103 approximates the mutation (the sign-off holds the
register's reset condition at 1, the copy holds its next value at 0), so
that row shows the benches' reach and not the sign-off's mutant itself.

Release 2.4
-----------

In run 79, the whole sign-off of run 78's layout, the mutant check caught 27
of 30 and 16 of 20 and passes on its counts. Its survivors were 5, 26 and 27
of all modules and 106, 107, 109 and 110 of the control logic. Survivors 5
and 26 are those of release 2.2 (see the release 2.2 record). The others
were built by hand as copies of ``rtl/`` (under the build folder, not kept)
and run through ``make unit CHECK_RTL=...`` with seed 1:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Copy
     - ``make unit``
   * - 27
     - ``ev_re_order`` never toggles (``rtl/ibiza_prs.sv``)
     - the toggle replaced by 0
     - ``window_end_tb`` fails (24 passed, 1 failed)
   * - 106
     - ``u_drift.window_half`` loads at every cycle but the window start
     - the load condition inverted
     - ``drift_tb`` and ``drift_vectors`` fail
   * - 107
     - ``lost_count`` in ``axi_regs_bus`` never counts
     - the count's condition replaced by 0
     - ``axi_regs_tb`` fails (1737 failed) and ``link_block_tb`` times out
   * - 109
     - ``u_pwr.eow_trp`` held in its reset
     - each step to the next TRP replaced by 0
     - ``window_end_tb``, ``pwr_vectors``, ``link_block_tb``,
       ``core_reset_tb`` and ``clk_abort_tb`` fail, ``pwr_tb`` times out
   * - 110
     - ``u_pwr.u_tap.busy`` inverted
     - the same
     - ``pwr_tb`` fails

As in release 2.3, the copy of survivor 109 approximates the mutation (the
sign-off holds the register's reset condition at 1, the copy holds its next
value at 0), so that row shows the benches' reach and not the sign-off's
mutant itself.

Release 2.5
-----------

In run 83, the whole sign-off of run 82's layout, the mutant check caught 27
of 30 and 16 of 20 and passes on its counts. It drew the same survivors as
in release 2.4: 5, 26 and 27 of all modules and 106, 107, 109 and 110 of the
control logic, survivor 107 now at line 473 of ``rtl/axi_regs_bus.sv``.
Survivors 27 to 110 were built again as copies of release 2.5's ``rtl/``
(under the build folder, not kept) with the changes of the release 2.4
table, and run through ``make unit CHECK_RTL=...`` with seed 1:

.. list-table::
   :header-rows: 1

   * - Survivor
     - ``make unit`` on the copy
   * - 27
     - ``window_end_tb`` fails (24 passed, 1 failed)
   * - 106
     - ``drift_tb`` and ``drift_vectors`` fail
   * - 107
     - ``axi_regs_tb`` fails (1737 failed) and ``link_block_tb`` times out
   * - 109
     - ``window_end_tb``, ``pwr_tb``, ``pwr_vectors``, ``link_block_tb``,
       ``core_reset_tb`` and ``clk_abort_tb`` fail (18 passed, 6 failed)
   * - 110
     - ``pwr_tb`` fails

Release 2.6
-----------

In run 88, the whole sign-off of run 87's layout, the mutant check caught 27
of 30 and 16 of 20 and passes on its counts. It drew the same survivors as
in release 2.5, survivor 107 still at line 473 of ``rtl/axi_regs_bus.sv``.
Survivors 27 to 110 were built again as copies of release 2.6's ``rtl/``
(under the build folder, not kept) with the changes of the release 2.4
table, and run through ``make unit CHECK_RTL=...`` with seed 1:

.. list-table::
   :header-rows: 1

   * - Survivor
     - ``make unit`` on the copy
   * - 27
     - ``window_end_tb`` fails (23 passed, 1 failed)
   * - 106
     - ``drift_tb`` and ``drift_vectors`` fail (22 passed, 2 failed)
   * - 107
     - ``axi_regs_tb`` fails (1737 failed) and ``link_block_tb`` times out
   * - 109
     - ``window_end_tb``, ``pwr_tb``, ``pwr_vectors``, ``link_block_tb``,
       ``core_reset_tb`` and ``clk_abort_tb`` fail (18 passed, 6 failed)
   * - 110
     - ``pwr_tb`` fails (23 passed, 1 failed)
