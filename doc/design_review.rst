Design review
=============

The plan was reviewed before any RTL was written, against the requirements
alone, by working concrete cases through it. A second round of cases followed
later, a layout review of the constraints, run records and layout picture
after the first complete sign-off runs, a release review before release
1.0 was cut again, a review of the clock switch revision of release 2.0, a review of the
clock gates of release 2.2, and a review of the end-of-window release of
release 2.4. Each entry below gives the failing case,
its severity, what changed in the plan, and the test or run that covers it.
Where that test does not exist yet, the entry says so.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Choosing the IFFT lanes by cell count picks two lanes. A profile then
       takes 2,048 + 6 x 2,060 + 512 = 14,920 cycles, and four TRPs need
       59,680 of the 43,840 cycles in a symbol. Three lanes exceed 8,192
       cycles in the passes alone.
     - serious
     - Four lanes, the only value that keeps four TRPs in a symbol at both
       rates. The cell estimate follows the first synthesis.
     - workload and half runs (profile_cycles_full, profile_cycles_half);
       cell counts per unit in the run records
   * - R2
     - The last symbol of a window is never processed, because nothing
       follows its ``re_sos``. The end-of-window steps could also read the
       accumulator while its last writes are still pending.
     - serious
     - The end of a window is a final symbol boundary. End-of-window steps
       wait for an idle scheduler and the last accumulator write.
     - last_symbol case, run in the axi, clkswitch, rst_core and rst_axi
       runs
   * - R3
     - An asynchronous reset of the switch's enables shortly after a clk_lo
       edge cuts a clk_core pulse to about 140 ps.
     - serious
     - rst_core_n enters each leg's enable synchroniser as data, so a leg
       turns off only after a whole high phase. clk_core stops during reset.
     - clock-switch unit bench in ``make unit`` (pulse widths with
       random-phase resets); rst_core run
   * - R4
     - A reset of one side of a toggle handshake leaves a phantom request:
       after aresetn alone the core commits default settings in mid-window.
     - serious
     - Four-phase handshakes whose flip-flops are reset by both resets. SLVERR
       while either side is in reset.
     - rst_axi and rst_core runs
   * - R5
     - An access that needs the core hangs while clk_core is stopped between
       windows, and stalls the bus.
     - serious
     - A clk_core activity toggle, watched in aclk, declares the clock stopped
       after 16 aclk cycles. Such accesses get SLVERR.
     - axi run (profile-store read with both core clocks stopped)
   * - R6
     - A sleep-domain reset during sleep makes the elapsed time look short,
       and the drift is mispredicted by about 1,900 samples.
     - serious
     - A sticky restart flag marks the next prediction invalid. No rotation
       is applied until a new measurement.
     - rst_sleep run
   * - R7
     - Clock insertion delay has no margin: about 357 ps against 350 ps from
       the south-west entry.
     - serious
     - SLVT clock cells, an M7 trunk toward the north-east sinks, corner sinks
       tapped near the root, and a stage budget.
     - clock report after each tree (``make clock-report``): insertion,
       skew and the clk_hi and clk_lo match are met, the trunk stage is
       over its budget (open item)
   * - R8
     - With a plain in-place layout a strided pass writes its first word about
       17 cycles after its first read, because fakeram has no write mask.
     - minor
     - Words hold the outputs of two butterflies, and the address generator
       follows the permutation.
     - assertion in the IFFT on the first write of each pass
   * - R9
     - Comb 12 at half rate repeats every 170.7 taps, so an earlier alias of
       a late path is reported.
     - minor
     - The search covers the first floor(N/K) taps of the window.
     - half case (comb 12, path beyond tap 171)
   * - R10
     - A phase ramp on the unsigned subcarrier index splits the peak at a
       drift of half a sample.
     - minor
     - The ramp uses the signed index.
     - model test with a fractional drift; drift run
   * - R11
     - The rotator and power unit were sized for four samples a cycle, twice
       what the combs and the store banks can supply.
     - minor
     - Two comb REs a cycle in the descrambler and rotator.
     - cell counts per unit in the run records
   * - R12
     - The kit's fakeram model ORs each write into the old word.
     - minor
     - Plain-write models of both macros, named as the macros' models.
     - every simulation on RTL and netlists
   * - R13
     - East-edge pins on vertical layers cannot be routed.
     - minor
     - East and west pins on M4 (M6 behind a macro), north and south on M5
       and M7.
     - floorplan check in CI
   * - R14
     - The switch cannot leave a stopped clock, the core cannot see a clk_sel
       change, and scan_en is unconstrained in the functional modes.
     - minor
     - Both clocks run during a switch, a clk_sel synchroniser into the core
       aborts a window, clk_core is a combinational generated clock on the
       switch's output pin, and scan_en and test_mode are held by case
       analysis.
     - limits run (clk_sel change in a window); early sign-off in CI
   * - R15
     - The drift run would take hundreds of millions of cycles with the core
       clock running through a paging gap.
     - minor
     - The bench stops the core clocks between windows, and the measurement
       spans 2^m sleep periods.
     - drift run

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An asynchronously reset enable cuts a clk_core pulse to about 150 ps
       when rst_core_n falls 100 ps into a clk_hi high phase.
     - serious
     - As R3: rst_core_n is data in each leg's synchroniser, and both clocks
       must run during the power-up reset.
     - clock-switch unit bench in ``make unit``, with resets at random
       phase
   * - S2
     - A profile-store read issued just after clk_core stops is left pending
       and is served at the next wake, answering a later read with the wrong
       word.
     - serious
     - Four-phase handshakes. A declared stop answers SLVERR, clears the
       request and holds the core side of the handshake in reset until
       clk_core runs again.
     - axi run (read five aclk cycles after the stop, then a read after the
       restart)
   * - S3
     - The asynchronous assertion of the core reset reaches synchronous-reset
       flip-flops inside their setup window, and a mixed address can
       overwrite a profile-store word.
     - serious
     - Two plain clk_core flip-flops after the reset synchroniser feed every
       synchronous reset, and the reset lasts four edges after the restart.
     - not shown by simulation (zero-delay); the reset chain is in the plan
       and the crossings check holds its structure
   * - S4
     - A change between full and half rate between windows doubles the
       predicted interval and fakes a 50-tap shift.
     - serious
     - Every drift quantity is kept in clk_hi cycles, whatever the rate.
     - drift run with a full-to-half window pair
   * - S5
     - With a configured symbol count, the last symbol has no defined end:
       either it is cut short or the window waits for a ``re_sos`` that never
       comes.
     - serious
     - The window ends one symbol time after the last counted ``re_sos``, or
       at the next ``re_sos`` if earlier.
     - last_symbol case
   * - S6
     - An aresetn during a commit changes the shadow registers under the
       core's load, giving a mixed working set.
     - serious
     - The crossing is driven from holding registers that aresetn does not
       reset and that load only at a new commit.
     - rst_axi run (reset in mid-commit)
   * - S7
     - With DC at grid index 0, a PRS band that covers the carrier centre
       wraps past N and cannot be configured, and the signed index jumps at
       N/2 in the middle of such a band.
     - serious
     - The grid index has DC at N/2, so every band is contiguous, and the
       rotation uses k - N/2. The descrambler output saturates to 16 bits.
     - model test with a fractional drift over a band across DC; workload
       case (band across DC)
   * - S8
     - The AXI and sleep resets still reached their registers' D inputs
       directly from the synchroniser's asynchronous assertion, so an
       aresetn could change a holding register's load enable inside its
       setup window. Found by the sign-off crossings check on the first
       full layout.
     - serious
     - aresetn and rst_sleep_n get the core reset's two plain stages. The
       AXI ports and the sleep counter's outputs drop with the reset input
       itself, so both are still quiet for the whole reset.
     - clk_ctrl and axi_regs unit benches (assertion at the second edge,
       release at the fifth); rst_axi run (first transfer at the fifth
       edge); crossings check

Layout review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The constraints stopped clk_hi and clk_lo on the core select's output,
       the pin on which clk_core is generated. The timer then found no path
       from the master to that pin (STA-1062), so clk_core started there
       with no latency: the switch's 55 ps at SS was missing from every
       clk_core path, from the sign-off's latency figure and from the timing
       models. In the shift mode clk_hi and clk_lo also clocked the core
       registers.
     - serious
     - Once the tree is built, the sources stop on the loads of the core
       select's output (the tree's root buffer); before it, on the pin. The
       shift mode stops clk_hi and clk_lo as well.
     - ``make clock-paths`` in every mode (runs/clock_latency.rst); run 18
       onward
   * - L2
     - Scan capture (test_mode 1, scan_en 0) was timed in no mode: the
       functional modes hold scan_en at 0 and the shift mode held it at 1.
       Paths between the core, AXI and sleep trees missed hold by up to
       10.0 ps at FF on run 15's layout.
     - serious
     - scan_en is free in the shift mode, so shift and capture are timed
       together at scan_clk; the ECO repairs hold there.
     - sign-off slack in the shift mode (runs/capture.rst); run 18 onward
   * - L3
     - The clock trunk took 250.5 ps of the 326.2 ps insertion at SS (run
       15) against the plan's 110 ps, leaving the 350 ps target 24 ps of
       margin under about 250 ps of uncommon tree. The south-west quarter
       held no cells while the trunk crossed it.
     - moderate
     - Five scripted trunks tried on the placed design (repeater runs on
       the wide rule to a hub or straight to the sink groups, clock gates as
       taps). The best cut insertion to 314.3 ps but lost 13 to 21 ps of
       setup and 20 ps of skew, so the tree builder's tree is kept and the
       budget miss is listed with its cause.
     - clock report; the clock tree record; ``clock_stage_trunk`` in the
       pending list
   * - L4
     - The sign-off's gate simulation of the routed netlist failed every
       run: the bench wrote the block's inputs from class methods, and the
       simulator did not evaluate again a gate read by two cells after such a
       write, so the first RE of every symbol was lost.
     - serious
     - The inputs are copied to the block by processes of the bench modules;
       no check or input timing changed.
     - sign-off gatesim, power and ir (the gate simulation record)
   * - L5
     - Two of 30 and three of 20 mutants survived.
     - minor
     - Each was traced in the RTL and run alone: none leaves a trace at the
       ports within the interface's limits, so each is listed with its
       reason. Mutants 6, 103 and 110 break rules that the design plan now
       states, and checks bound into ``re_buf`` and ``pwr`` catch them in
       ``make bench-checks`` and the unit benches. The sign-off keeps its
       bench at the ports and runs without these checks, so all five still
       survive its mutant check.
     - the mutants record


Release review
--------------

The run records, constraints, timing reports and layout picture of release
1.0's first cut (run 20) were read once more before the release was cut
again.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The worst setup path at SS was an AXI input through four HB4xp67 and
       one HB2xp67 (523 ps of its 684 ps), while the AXI inputs held +183 ps
       of hold slack at FF. The routed-design ECO read the shift mode's
       constraints before the shift scenes existed, so the AXI budgets there
       counted from a scan_clk with no latency.
     - serious
     - The ECO defines each mode's scenes before reading its constraints.
       The data inputs are buffered again after each timing repair, which
       had joined logic straight to ten AXI inputs once the padding was
       gone, and the ECO's slew repair aims 5% under the limit.
     - ``make port-slack`` (the port group record); sign-off slack and
       electrical; runs 22 to 25
   * - P2
     - clk_core's shortest pulse came from the RTL bench alone, where the
       switch adds no delay. In the layout every cell of the switch and the
       tree delays the fall more than the rise, by 18.8 ps at SS at the
       worst sink, so the bench's 406.9 ps becomes 387.6 ps. The clock
       report also read only the first digit of the core select's delay,
       which put every insertion figure about 22 ps low.
     - serious
     - The clock report measures both edges at the switch output and at
       every sink and judges the shortest phase against 400 ps; the switch
       stage reads the whole delay. Cell swaps in the switch, LVT and RVT
       trees and a tree of inverters were tried and none meets 400 ps; an
       inverting switch would change the frozen RTL. Listed with its
       figure.
     - clock report (the clock pulse record); ``clock_pulse`` in the
       pending list
   * - P3
     - The gate-and-leaf stage behind the power unit's clock gate was 78.4
       ps at SS against the plan's 70 ps and had not been traced.
     - moderate
     - Traced to the x2 gate driving its subtree's root 16 um away and to
       BUFx8 leaves, which are slower than BUFx6f at every leaf load. The
       units' gates are x4 and BUFx8 is out of the tree's cells: 65.1 ps,
       with insertion, skew and the match improved.
     - clock report (the clock tree record); run 25
   * - P4
     - The views had no timing model of the shift mode, in which the top
       times scan shift, and the model check compared the re\_, rpt\_ and
       s_axi\_ ports only.
     - moderate
     - The shift mode's model is written at SS, TT and FF, and
       ``make check-views`` compares every port arc of all nine models,
       scan, select and reset ports included.
     - ``make check-views`` (the hand-off views record); run 25
   * - P5
     - No view was committed, so the hand-off could not be taken from the
       release commit and the sign-off's rebuilt check had nothing to
       compare.
     - moderate
     - The LEF, the nine models, the three stand-alone constraint files and
       the insertion reports are committed in ``views/``, and the sign-off
       compares them with the views that ``make signoff`` writes.
     - sign-off rebuilt
   * - P6
     - Mutants 6, 103 and 110 change behaviour that the design intends but
       the plan did not state, and no test looked at it.
     - minor
     - The plan states the three rules, and checks bound into ``re_buf`` and
       ``pwr`` fail on each mutant in ``make bench-checks`` and the unit
       benches. The sign-off's mutant check runs its bench on the flattened
       RTL at the ports, so its count stays 28 of 30 and 17 of 20.
     - ``make bench-checks``; the mutants record
   * - P7
     - Each of the project's own checks had been seen failing on a bad input
       once, by hand, and no run planted the faults again.
     - minor
     - Fourteen own checks are entered as faults of the sign-off
       configuration, each planted by ``tests/faults/damage.py`` and run at
       every release. The clock report, which fails on the clean layout's
       listed budgets, and the IR drop, whose workload dump would go into
       every fault's copy, stay manual.
     - sign-off faults at the release run; the own checks record

Switch revision review
----------------------

Release 2.0 changes the clock switch: the leg merge is a NOR2, the core
select an AOI22, and scan_clk enters the select through a NAND2 with
test_mode. This change was reviewed against the requirements, the plan and
the change alone, by working the switch, the reset and the mode changes
through cycle by cycle, in four-state simulations of the switch with one
rise and one fall delay per cell from the kit's SS and TT tables, and in
static timing of the switch with a lumped tree in its place. Release 2.1's
changes (W10 and W11) were worked through with the timer's own reports of
the selects and on the routed trees of runs 43 to 45. The cases:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - clk_core must keep the selected source's polarity. With test_mode
       low the select gives NOT(NOR(legs)), the OR of the gated legs; with
       test_mode high it gives NOT(NAND(scan_clk, 1)), scan_clk. With both
       legs off clk_core rests low, as before.
     - none
     - None needed.
     - ``clk_ctrl_tb`` in ``make unit``; the bench's runs in all three modes
   * - W2
     - 200 switches and 200 core resets at random phase, both rates. Zero
       delay gives 406.9 ps high and low. With SS cell delays the switch
       output's shortest phase is 401.8 ps high, and 398.6 ps low after a
       lumped seven-buffer tree with the timer's pulse width check and 5%
       OCV.
     - none
     - The layout's clock report judges the phases at every sink with the
       real tree: 400.7 ps at SS (run 38). The timer's OCV pairing is not
       judged (see the clock pulse record).
     - ``clk_ctrl_tb``; ``make clock-report``
   * - W3
     - Leaving test mode with the legs off or the functional clocks stopped
       low, and scan_clk low: test_mode turns the select's B term off at once
       and its A term on only after the test_mode inverter (about 15 ps at
       SS), so the AOI22 drives clk_core high for about 9 ps. The old AO22
       select rested low in this state.
     - serious
     - Integration rule: change test_mode only with clk_hi and clk_lo
       stopped low or rst_core_n low, with scan_clk held high while test_mode
       falls and low while it rises. An OAI22 select has no such hazard but
       gives back about 5 ps of the pulse, which the layout does not have.
     - none: the project's simulations have no cell delays, and the bench
       never leaves test mode
   * - W4
     - Entering test mode with a leg high and scan_clk high turns the B term
       on before the A term is off, a low runt of about 18 ps at SS.
     - minor
     - The rule of W3.
     - none
   * - W5
     - scan_clk toggling while test_mode is low must not reach clk_core. The
       NAND2 holds B1 high and B2 is low, so it cannot.
     - none
     - None needed.
     - case analysis of test_mode in the full and half constraints
   * - W6
     - Core reset. ``core_delay`` has no reset, so core_rst rises only after
       two clk_core edges. After rst_core_n falls the switch gives one or two
       more rising edges, none in the gap of a source change. In about half
       of 200 random-phase resets core_rst was still low when clk_core
       stopped, and the core then runs one or two cycles from its old state
       after the restart before core_rst rises. This holds since the two
       plain stages of S8, in releases 1.0 and 1.1 too, and the design plan
       states it under Core reset chain.
     - serious
     - Not changed in release 2.0: a reset of ``core_delay`` from the port
       would put the reset's assertion on the D inputs of the core's
       registers again, which S8 removed. Integration rule: assert
       rst_core_n only with no window in progress, so that the core is idle
       in those cycles, and treat the profile store as undefined after
       power-up.
     - none: listed as a known weakness
   * - W7
     - clk_sel pulses of 1 to 4 ns can turn both leg enables on together.
       This is not new.
     - minor
     - Integration rule: hold clk_sel stable until the active-source status
       bit follows it.
     - none
   * - W8
     - clk_core is generated on the select's output through two inverting
       cells in each functional mode and through the NAND2 and the select in
       shift. The sense is positive in all three, so no ``-invert`` is
       needed.
     - none
     - None needed.
     - ``make clock-paths``
   * - W9
     - The select's rising delay from A1 differs by up to 5 ps over the
       conditions of its other inputs. With scan_clk free at B1 the timer
       took the worst and the best condition for the late and early edges.
     - moderate
     - scan_clk enters through the NAND2, so B1 is held high in the
       functional modes and each edge has one delay.
     - clock pulse record, the select's conditions
   * - W10
     - The timer takes each select's output slew from every input arc, also
       from the inputs that the case analysis holds. In the full mode B2
       (test_mode, 94 ps at SS) gives the core select's output a late slew
       of 49.6 ps, where the clock's own arc from A1 gives 24.4 ps, and the
       falling edge of clk_core reaches the sinks 6 to 7 ps later in OpenSTA
       than in the router's timer, which writes the timing models.
     - moderate
     - Release 2.1: each mode's constraints disable the arcs of the select
       inputs that its case analysis holds, and name the logic that holds
       them.
     - ``make select-arcs``; ``make check-views``; the held-input check of
       the gate-level bench (``tb/tb_held_pins.sv``)
   * - W11
     - With those arcs disabled the flow builds another tree. Its share of
       fall less rise at SS spans -0.7 to +9.8 ps, and with the merge in SLVT
       the switch (-6.2 ps late) sits at the lower end of the window that
       this leaves (-6.2 to -2.9 ps): one sink's high phase is 399.9 ps
       (run 43).
     - serious
     - Release 2.1: the merge keeps the LVT flavour that the RTL names,
       which moves the switch to -5.3 ps late and -3.2 ps early at SS, inside
       its window with 2.1 ps to spare (run 45).
     - ``make clock-report``; ``make clock-report-sta-routes``

Clock gates of release 2.2
--------------------------

Release 2.2 adds a clock gate in each SRAM wrapper, enabled by the macro's
chip enable, and clock gates on the register groups that idle for long
stretches (the table of gates is in the plan, Scan and clock gating). The
cases below were worked through the RTL cycle by cycle and, for timing, on
the first routed layout of the change (run 52).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - First access after each reset. Only the written maps, the shadow
       registers and the held status have a synchronous reset, and each of
       their gates opens on it. Every other enable comes from flip-flops that
       reset to 0. After rst_core_n rises the first RE is taken at the fifth
       clk_core edge and the macro's gate passes the edge after the flush, as
       before the change. No fault found.
     - none
     - none
     - ``make unit``; ``make xcheck``; ``make bench-checks`` (rst_core,
       rst_axi)
   * - G2
     - Back-to-back RE writes at full rate and a ping-pong swap. At a
       symbol start the swap and the last flush fall in one cycle, and the
       last word's mark goes to the old half while the new half's map clears,
       each through its own gate. No fault found.
     - none
     - none
     - ``re_buf_tb`` with the bound checks ``edge_per_access`` and
       ``address_held``; the workload run
   * - G3
     - Clock switch while a gate is open. clk_core stops low, so each
       latch is transparent and holds an enable from flip-flops that do not
       move while the clock is stopped. The configuration gate's enable
       includes run_n, which the AXI side's cancel asserts asynchronously
       after rst_core_n falls, while the selected leg may still run. A load
       in that cycle can make the latch metastable. The same race reached the
       working-set registers' inputs before the change.
     - low
     - The configuration gate's enable comes from the link sequencer's
       registers alone, and run_n reaches the link only through its reset
       synchroniser and two plain stages.
     - ``link_reset_tb``
   * - G4
     - Shift and capture. scan_en opens every new gate, also the two levels
       under the IFFT's gate. In capture a group takes its edge only when its
       enable is high. During shift the macros take writes of chain data, as
       before the change. No fault found.
     - none
     - none
     - ``make scan-shift`` on the placed netlist of run 52 (16 chains)
   * - G5
     - Timing at SS. The enable of the gate that feeds the north-east RE
       buffer macro meets setup with 443 ps to spare. Hold at the macro pins
       is met after repair, but the gate takes about 48 ps where the macro
       buffer took 31.5, and the tree stage needed 4,699 hold buffers where
       release 2.1 needed 2,584. Insertion reaches 367.2 ps at the profile
       store's macro (limit 350) and the gate and leaf stage 79.0 ps (budget
       70). The macro gates delay their rising output 2.2 to 4.6 ps more than
       the falling one, and the cascaded gates under the IFFT's gate lengthen
       the low phase by up to 5.5 ps, so the shortest high phase is 399.1 ps
       at the accumulator's macro (run 52).
     - serious
     - Each macro gate is fed one stage higher in the tree (run 53). No
       register group below the IFFT's gate and no report queue entry has a
       gate (runs 54 and 55), and the accumulator's macro has none of its own
       (run 56). The switch's merge takes SLVT (run 57). On release 1.0's
       outline, which runs 52 to 57 had lost, the macro gates are ICGx8DC,
       which rise and fall alike into the macro pin, and BUFx24 is kept to
       the tree's root (run 60). Insertion is then 350.0 ps at SS and every
       pulse line passes at SS, TT and FF in the router, with 0.6 ps of room
       at the switch's output. Open: the gate and leaf stage (71.3 ps at SS),
       see the release 2.2 record.
     - ``make clock-report`` at SS, TT and FF (runs 52 to 60)
   * - G6
     - The clock report's router branch had lost its wire extraction, so a
       router run timed the tree with no wires and passed run 52's insertion
       at 251.5 ps.
     - serious
     - The branch is restored. On release 2.1's layout the report gives its
       recorded 342.1 ps and 401.5 ps again.
     - ``make clock-report``

End-of-window release of release 2.4
------------------------------------

Release 2.4 holds a window's reports in the queue until every TRP's report
is found, releases them at one clk_core edge, and only then reads the taps a
third time for the compression, so that a clk_sel change can abort the window
only before the release (see the plan, End of a window). The cases below
were worked through the RTL of the power, context and drift units cycle by
cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A clk_sel change reaches the context unit in the release cycle. The
       context unit takes the abort ahead of the release, and the power unit
       returns to idle, so the queue discards the held reports, keeps its
       commit pointer and clears the held drops in the same edge. No fault
       found.
     - none
     - none
     - ``ctx_tb`` and ``pwr_tb`` (aborts in the release cycle),
       ``clk_abort_tb`` (sweep up to the release)
   * - E2
     - A change one cycle after the release does not abort the window, but
       the drift unit's end steps read n_half two edges after the release to
       convert the peak position, so the correction took the new rate. The
       same race existed in release 2.3 for a change right after a window.
     - serious
     - The drift unit keeps the rate of the window start for its end steps.
     - ``drift_tb`` (n_half changed 0 to 3 cycles after the release)
   * - E3
     - START during the compression. WINDOW_ACTIVE stays set until the
       compression ends, so START is refused, and the accumulator is not
       written before the next window starts. No fault found.
     - none
     - none
     - ``clk_abort_tb`` (window after a change in the compression)
   * - E4
     - Queue full. The held reports take places in the queue, a pop of a
       released report frees one for a later push, and a report that finds
       the queue full is dropped as before. The drops are counted at the
       release, and not at all for an aborted window.
     - none
     - none
     - ``pwr_tb`` (full and nearly full queue, with and without an abort)
   * - E5
     - Report latency. The first report of a window now waits for the report
       steps of every TRP, up to 4,300 clk_core cycles after the steps start,
       where it came after the first TRP's steps before. No limit of the
       requirements is affected, and the interface states the order.
     - minor
     - none
     - none
