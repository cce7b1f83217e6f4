Releases
========

Ibiza-PRS is released as a line of commits, one for each release. Every
earlier release is built and signed off from its own commit, in a fresh
clone with an empty build folder, where COMMIT is the release's commit from
the table below::

    git clone REPOSITORY ibiza_prs-RELEASE && cd ibiza_prs-RELEASE && git checkout COMMIT
    make signoff CPUS=0-7 THREADS=8

Release 1.1 is commit 922fe79, where ``make signoff`` builds release 1.0's
layout, the patched sources and the metal-only change, and signs off release
1.1 with ``signoff/ibiza_prs_1_1.toml``. The records of every release stay in
``runs/``, and their views in their commits.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Change
     - Release runs
   * - 2.6
     - 132654e
     - CORE_READY follows clk_core through an AXI reset, because the
       stopped-clock detector is reset by the core reset alone, with the
       layout built again from synthesis
     - 89 (``make signoff`` in a fresh clone of 3ed40ad) and 90
       (``--release``)
   * - 2.5
     - 5587557
     - The held status word keeps crossing while aresetn is low, so the
       core-fed registers read the core's values from the first beat after
       an AXI reset, with the layout built again from synthesis
     - 84 (``make signoff`` in a fresh clone of 106566f) and 85
       (``--release``)
   * - 2.4
     - e38b73a
     - The end-of-window steps release a window's reports together before
       the compression, so that a clk_sel change aborts a window only with
       no report, store word or drift update, with the layout built again
       from synthesis
     - 80 (``make signoff`` in a fresh clone of fcee181) and 81
       (``--release``)
   * - 2.3
     - fca1002
     - Nine faults at the ports and in the crossings mended in the RTL, the
       crossing entries and the documents made true of the design, with the
       layout built again from synthesis
     - 76 (``make signoff`` in a fresh clone of c60c164) and 77
       (``--release``)
   * - 2.2
     - 493433e
     - Clock gates on each macro and on the register groups that idle for
       long stretches, for power, with no change of function
     - 66 (``make signoff`` in a fresh clone of 0b685b0) and 67
       (``--release``)
   * - 2.1
     - a11e381
     - Held clock select arcs disabled in each mode's constraints and the
       switch's merge kept LVT, with the layout built again from the clock
       tree on
     - 47 (``make signoff`` in a fresh clone of 3d4f7fb) and 49
       (``--release``)
   * - 2.0
     - 93d1e74
     - Inverting clock switch and STATUS bit 15 in the RTL, with the layout
       built again from synthesis
     - 40 (``make signoff`` in a fresh clone of f78bad6) and 42
       (``--release``)
   * - 1.1
     - 922fe79
     - STATUS bit 15, EMPTY_WINDOW, as a metal-only change of release 1.0's
       layout
     - 30 (``make signoff`` and ``--release``)
   * - 1.0
     - 0519653
     - First release, the layout of run 25
     - 27 (``make signoff`` and ``--release``)

Release 2.6
-----------

Release 2.6 changes the RTL, so its layout is built again from synthesis,
with release 2.5's outline, pins, macro places and power grid and the same
LEF file:

* The AXI side's stopped-clock detector and its cancel are reset by the
  core reset alone, so CORE_READY reads 0 from the first beat after an AXI
  reset while clk_core is stopped, and a stop is declared within 21 aclk
  cycles of the last edge whether or not aresetn was pulsed.
* ``link_block_tb`` pulses aresetn while clk_core is stopped and reads
  STATUS from the release on.
* Once the clock tree stands, each of its buffers of the smallest size that
  drives three or more buffers is made a BUFx12f, which brought the
  insertion from 356.2 to 346.7 ps at SS.

The record of release 2.6 gives the bench, the layout and the runs. The
workload draws 37.04 mW at TT (run 88). Run 89, ``make signoff`` in a
fresh clone of 3ed40ad, rebuilt run 87's layout with the same figures, and
run 90, ``--release`` on its build with the clone at 132654e, ended in
SIGNOFF PASS. Two rows of ``signoff/pending`` stay open (see the README).

Release 2.5
-----------

Release 2.5 changes the RTL, so its layout is built again from synthesis,
with release 2.4's flow, outline, pins, macro places and power grid and the
same LEF file:

* The held status word's request, acknowledge and synchronisers are reset
  by the core reset and the cancel of a stopped clk_core only, so the word
  keeps crossing while aresetn is low.
* ``link_block_tb`` runs windows whose end falls while aresetn is low and
  reads the core-fed registers from the first beat after the release.

The record of release 2.5 gives the bench, the layout and the runs. The
workload draws 36.95 mW at TT (run 83). Run 84, ``make signoff`` in a
fresh clone of 106566f, rebuilt run 82's layout with the same figures, and
run 85, ``--release`` on its build with the clone at 5587557, ended in
SIGNOFF PASS.
Four rows of ``signoff/pending`` stay open (see the README).

Release 2.4
-----------

Release 2.4 changes the RTL, so its layout is built again from synthesis,
with release 2.3's flow, outline, pins, macro places and power grid and the
same LEF file:

* The end-of-window steps find every TRP's report first and hold it in the
  queue, release the window's reports together at one clk_core edge, and
  then read the taps a third time for the compression. A clk_sel change
  aborts a window only before the release, and the abort discards the held
  reports and their drops.
* The drift unit's end steps use the rate of the window start.
* A bench feeds corrupted samples to the sleep count's stage that takes a
  count only when two samples agree.

The record of release 2.4 gives the benches, the layout and the runs. The
workload draws 36.93 mW at TT (run 79). Run 80, ``make signoff`` in a
fresh clone of fcee181, rebuilt run 78's layout with the same figures, and
run 81, ``--release`` on its build with the clone at e38b73a, ended in
SIGNOFF PASS. Four rows of ``signoff/pending`` stay open (see the README).

Release 2.3
-----------

Release 2.3 changes the RTL, so its layout is built again from synthesis,
with the outline, pins, macro places and power grid of release 2.2 and the
same LEF file:

* The report port closes from a core reset's assertion through the fourth
  clk_core edge after the restart, the re_sos that ends a window ends RE
  capture at once, and a window abort stops the end-of-window steps.
* The register link keeps the core-fed registers through an AXI reset,
  answers a command either OKAY with its effect or SLVERR without it across
  a stop of clk_core or a core reset, and has two plain stages after each of
  its reset synchronisers.
* The rate correction subtracts the scaled residual from the period
  estimate, in the plan, the reference model and the RTL.
* The sleep count stays Gray-coded except at the clear of a sleep reset, and
  reaches the core in step with the restart flag.
* The status registers' clock gate is ICGx5p33DC, and the route stage's
  setup repair keeps 10 ps of margin.

The faults, their benches, the layouts and the runs that did not reach the
targets are in the record of release 2.3. The workload draws 36.97 mW at TT
(run 74). Run 76, ``make signoff`` in a fresh clone of c60c164, rebuilt run
73's layout with the same figures, and run 77, ``--release`` on its build
with the clone at fca1002, ended in SIGNOFF PASS. Four rows of
``signoff/pending`` stay open (see the README).

Release 2.2
-----------

Release 2.2 changes the RTL, so its layout is built again from synthesis,
with the outline, pins, macro places and power grid of release 1.0 and the
same LEF file:

* Each SRAM wrapper has a clock gate enabled by the macro's chip enable, and
  the profile store's write data is held while the macro is idle. The
  accumulator's macro has no gate of its own, because the power unit's gate
  already stops its clock away from its accesses.
* Register groups that idle for long stretches have clock gates enabled by
  their load conditions: the RE buffer's output, written maps, staging and
  write data, the profile store's data, the context unit's word, and the
  configuration, status, AXI shadow and hold registers.
* The outline is set in the flow's configuration, because the smaller
  netlist would otherwise size a smaller core. The macro gates are ICGx8DC,
  and BUFx24 is kept to the clock tree's root, so that the clk_core pulse
  keeps its 400 ps at SS on the gated tree.

The workload draws 37.13 mW at TT against release 2.1's 55.02 mW (run 63).
The layouts, the figures and the runs that did not reach the targets are in
the record of release 2.2, the power breakdown in the power record, and the
design review of the gates in the design review, Clock gates of release 2.2.
Run 64, ``make signoff`` in a fresh clone of e144364, gave the same figures,
but its ``--release`` run (run 65) was cut off with its machine; runs 66 and
67 are the release runs on the machine that replaced it.

Release 2.1
-----------

Release 2.1 changes the constraints and one cell flavour of the clock switch,
so its layout is built again from the clock tree on:

* In release 2.0, OpenSTA took each clock select's output slew from every
  input arc, also from the inputs that the mode's case analysis holds. At SS
  in the full mode, B2 (test_mode, held at 0) gave the core select a late
  output slew of 49.6 ps where the clock's own arc from A1 gives 24.4 ps, and
  the root buffer's falling output came 6.3 ps late (``make select-arcs``;
  the held input is B2, not B1 as release 2.0's row said). The timing models,
  written by the router, gave the falling-edge tree latency 7.1 ps below
  flat timing. Each mode's constraints now disable the select arcs from the
  held inputs (A2, B1 and B2 in full and half; A1, A2, B2 and the NAND2's B
  in shift), each line naming the logic that holds the pin. The bench on the
  netlists checks that these pins never change once the core reset is
  released (``tb/tb_held_pins.sv``).
* The flow then builds another tree. With the merge in SLVT one SS sink had
  a 399.9 ps high phase (run 43). The merge now keeps the LVT flavour that
  the RTL names, which moves the switch's fall less rise by +0.9 ps to the
  middle of its window (runs 44 and 45, see the clock pulse record).
* ``make clock-report`` now also times the shift mode, and ``make
  clock-report-sta`` and ``make clock-report-sta-routes`` time the same
  pulse lines in OpenSTA with the sign-off's parasitics and with the
  router's, and write every line of both timers side by side.

The LEF in ``views/`` is release 1.0's and 2.0's file, byte for byte. A top
reads the new timing models, constraints and insertion reports, and a top
that times the block flat must carry the same disabled arcs (see the
integration notes, Release 2.1).

.. list-table:: Falling-edge clock tree latency, model against flat timing, SS
   :header-rows: 1

   * - Clock
     - Release 2.0 (run 39)
     - Release 2.1 (run 45)
   * - clk_hi, full mode
     - -7.1 ps
     - -0.6 ps
   * - clk_lo, half mode
     - -7.1 ps
     - -0.6 ps
   * - scan_clk, shift mode
     - -5.4 ps
     - -0.5 ps

.. list-table:: Shortest clk_core phase, bench pulse through either leg or a change of leg
   :header-rows: 1

   * - Corner
     - Release 2.0, router (run 39)
     - Release 2.0, OpenSTA, sign-off parasitics
     - Release 2.1, router (run 47)
     - Release 2.1, OpenSTA, sign-off parasitics
     - Release 2.1, OpenSTA, router's extraction
   * - SS
     - 400.7 ps
     - 394.3 ps
     - 401.5 ps
     - 395.0 ps
     - 399.96 ps
   * - TT
     - 401.9 ps
     - 396.0 ps
     - 402.5 ps
     - 397.0 ps
     - 401.9 ps
   * - FF
     - 401.3 ps
     - 396.1 ps
     - 403.0 ps
     - 397.8 ps
     - 402.4 ps

Release 2.0's OpenSTA figures were measured on its layout with the
constraints of commit e6ba25a. The sign-off's extraction gives the 56 trunk
nets under the ``clock_trunk`` rule the default width: the root net has
1,681 ohm and 12.3 fF there, where the GDS holds the rule's 0.160 um on M7
and the router's extraction gives 474 ohm and 19.6 fF. The slower trunk
edges lengthen each buffer's fall more than its rise, which shortens the low
phase at the sinks by 5 to 6 ps. With the router's extraction OpenSTA still
takes the core select's early slew from two A1 arcs whose conditions the
held inputs rule out, which costs the low phase 1.4 ps at SS.

Release 2.1 is commit a11e381. The release run (run 47) is ``make signoff
CPUS=0-7 THREADS=8`` in a fresh clone of commit 3d4f7fb with an empty build
folder (107 minutes, run 48 beside it for most of that). It rebuilt run
45's layout exactly (record 18 of 18 against run 46's figures) and printed::

   SIGNOFF PASS ibiza_prs: 30 passed; not applicable: frozen, antenna, levels, faults

Its own checks gave 11 passed and 3 failed, all three on rows of
``signoff/pending``: the router's clock report on the trunk budget (its
pulse lines pass), and the two OpenSTA clock reports on the pulse. ``make
ir-drop`` read 0.62% on VDD and 0.59% on VSS at SS, and ``make check-views``
passed every model. A first ``--release`` on the same build (run 48) was
started before run 47's own checks had written the placed DEF and netlist,
so four planted faults had no file to damage. ``--release`` once run 47 had
ended (run 49), with the clone at commit a11e381, which adds only the layout
picture to commit 3d4f7fb, printed::

   PASS  faults       14 of 14 items passed, 361 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ibiza_prs: 31 passed; not applicable: frozen, antenna, levels

The release runs are recorded in the record of release 2.1's release runs.

The open rows of ``signoff/pending`` are items of the project's own checks,
which the sign-off command does not judge:

.. list-table::
   :header-rows: 1

   * - Item
     - Best figure
     - Cause
   * - ``clock_stage_trunk``
     - 240.1 ps at SS against the plan's 110 ps (run 47; 226.4 ps in
       release 2.0)
     - the far sinks lie 400 to 500 um from the switch, and every branch is
       balanced to the latest gated subtree; a scripted trunk cost setup and
       skew (see the clock tree record)
   * - ``clock_pulse``
     - router 401.5 ps at SS; OpenSTA 395.0 ps with the sign-off's
       parasitics and 399.96 ps with the router's extraction (run 47)
     - ``tool:`` the sign-off's extraction gives the trunk's wide wires the
       default width; OpenSTA merges the early slew of the select's A1 arcs
       that the held inputs rule out. ``make clock-report`` stands in

``abstract_tree_fall`` left the list: every arc of the nine models lies
within the view check's limits. Known weaknesses, besides the two rows: the
pulse has 1.5 ps of room at SS in the router's timer, so every layout change
needs the clock report in both timers again; the select's conditional arcs
could be disabled one by one as timing edges, which was not tried; no ATPG
was run; a second sleep reset asserted before the first one's restart has
been seen by the core is not reported (an integration rule, see the
interface); the runts of W3 and W4 are not simulated with cell delays by the
project's own benches, which have none; the held-pin check of the bench
shows zero-delay constancy only, and the block's reset before the first
release of rst_core_n is not watched.

Targets of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

The figures are of release 2.1, from run 47 (``make signoff`` in a fresh
clone of commit 3d4f7fb) unless another run is named. Where the router and
OpenSTA both time a figure, the lower one is given.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - setup slack, every mode, SS
     - 0 ps or more
     - +28.4 ps (full, u_rot)
     - 47
   * - hold slack, every mode and corner, scan capture included
     - 0 ps or more
     - +9.1 ps (FF, into an RE buffer macro)
     - 47
   * - longest profile, full rate
     - 8192 clk_core cycles
     - 7719
     - 47 (bench)
   * - longest profile, half rate
     - 4352 clk_core cycles
     - 4135
     - 47 (bench)
   * - clock insertion, SS
     - 350 ps
     - 342.1 ps
     - 47 (clock report)
   * - clock skew, SS
     - 80 ps
     - 20.6 ps
     - 47 (clock report)
   * - clk_hi and clk_lo insertion match
     - 20 ps
     - 1.1 ps
     - 47 (clock report)
   * - clock trunk stage, SS (plan budget)
     - 110 ps
     - 240.1 ps (open)
     - 47 (clock report)
   * - gate and leaf stage, SS (plan budget)
     - 70 ps
     - 67.6 ps
     - 47 (clock report)
   * - clk_core clock paths from the source port through the switch
     - every mode
     - full, half and shift
     - 47 (clock paths)
   * - shortest clk_core pulse over 200 switches
     - 400 ps
     - 406.9 ps on the RTL. Through the layout's switch and tree, router:
       401.5 ps at SS, 402.5 ps at TT, 403.0 ps at FF; OpenSTA with the
       sign-off's parasitics: 395.0, 397.0 and 397.8 ps (open, tool);
       OpenSTA with the router's extraction: 399.96, 401.9 and 402.4 ps
     - clk_ctrl unit bench; 47 (clock report in both timers)
   * - shortest clk_core pulse in the shift mode, SS
     - 400 ps
     - 4979.1 ps (scan_clk at 100 MHz)
     - 47 (clock report in both timers)
   * - max slew, SS
     - 320 ps
     - 250.0 ps, no pin over
     - 47
   * - static IR drop per rail
     - 3%
     - 0.49% (VDD), 0.45% (VSS)
     - 47
   * - power, workload at TT
     - none given
     - 55.0 mW
     - 47
   * - placed cells
     - 100,000
     - 86,913
     - 47 (slvt-share)
   * - die area
     - 64,000 um2
     - 63,827 um2 (309.42 x 206.28 um)
     - 47
   * - outline aspect, width over height
     - 1.47 to 1.53
     - 1.50
     - 47
   * - utilization
     - outline at 53%
     - 53.1%
     - 47
   * - SLVT share of cells
     - 28%
     - 3.3%
     - 47 (slvt-share)
   * - scan chains shifted in the final netlist
     - 16
     - 16 of 956 or 957 flip-flops (15,305 in all), and 40 spare
       flip-flops off the chains
     - 47 (scan shift)
   * - timing models against flat timing, every port arc of all three modes
     - 3 ps optimistic, 20 ps pessimistic
     - -2.3 ps (clk_sleep tree latency at FF), +18.0 ps (an AXI
       address hold at SS); the falling-edge tree latency of clk_hi,
       clk_lo and scan_clk within 0.6 ps
     - 47 (check-views)
   * - DRC and LVS
     - clean
     - 0 violations, LVS pass
     - 47
   * - RTL line and branch coverage
     - 90%
     - 99.0% and 98.9%
     - 47
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 28 of 30, 17 of 20
     - 47

The run numbers refer to the table of runs in ``runs/``, beside the records.
The power is the average over the workload run, which since release 2.0
starts with two clk_sleep periods (61 us) of the sleep reset before the
other clocks start, so it is lower than release 1.0's 70.5 mW for a longer
run, not for less energy.

The plan counted about 50,000 placed instances. Measured, the four IFFT
lanes that the throughput needs give 74,954 cells after synthesis and
86,913 placed cells (300 spare cells and their ties among them), within the
specification's ceiling of 100,000.

Release 2.0
-----------

Release 2.0 changes the RTL, so its layout is built again from synthesis:

* The clock switch's merge is a NOR2 and its core select an AOI22, both
  SLVT, and scan_clk enters the select through a NAND2 with test_mode. Every
  buffer of the tree delays its fall more than its rise, and the inverting
  pair's own difference takes that back off (see the clock pulse record).
  The tree builder no longer uses BUFx4f.
* STATUS bit 15, EMPTY_WINDOW, stands in the RTL, the model, the cases and
  the bench (the runs ``empty_window`` and ``reported``, twelve in all). Its
  registers are ordinary scan flip-flops, so the block is full scan again:
  15,305 flip-flops in the 16 chains. The comb tables' entries past the comb
  size hold zero.
* The bench starts clk_sleep two edges before its first release of
  rst_sleep_n, as the integration notes ask of a top, and ``rst_sleep``
  starts windows before and at the first three clk_sleep edges after a
  release; the interface states SLEEP_RESTART for each. The assertions of
  ``pwr`` are also disabled while rst_core_n is low or unknown, so the RTL
  bench runs from all ones and from random starts (see the mutants record).
* The switch change was reviewed against the requirements and the plan
  (the design review, W1 to W9). Two cases are met by integration rules
  rather than logic: a change of test_mode at the wrong level of scan_clk
  can put a runt on clk_core (W3, W4), and the core may run one or two cycles
  from its old state after a core reset (W6, as in releases 1.0 and 1.1).

The outline, pins, pin order, macro places and power grid are release
1.0's; the LEF in ``views/`` equals release 1.0's file byte for byte. A top
reads the new timing models, constraints and insertion reports (see the
integration notes, Release 2.0).

.. list-table:: Shortest clk_core phase through the layout's switch and tree (bench pulse, either leg or a change of leg)
   :header-rows: 1

   * - Corner
     - Release 1.0 and 1.1 (run 25)
     - Release 2.0 (run 39)
   * - SS
     - 387.6 ps
     - 400.7 ps
   * - TT
     - 393.1 ps
     - 401.9 ps
   * - FF
     - 394.9 ps
     - 401.3 ps

Release 2.0 is commit 93d1e74. The release run (run 40) is ``make signoff
CPUS=0-7 THREADS=8`` in a fresh clone of commit f78bad6 with an empty build
folder (66 minutes). It rebuilt run 38's layout exactly (record 18 of 18
against run 39's figures) and printed::

   SIGNOFF PASS ibiza_prs: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/ibiza_prs.toml --release`` on the same build (run 41)
stopped on one planted fault: ``abstract_re_valid_setup_optimistic`` ran
``make check-abstract-full-SS``, which fails on the clean views of release
2.0 on the listed falling-edge latency. Commit 93d1e74 plants that fault in
the FF model, whose check passes clean. With the clone brought to that
commit, ``--release`` on the same build (run 42) printed::

   PASS  faults       14 of 14 items passed, 371 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ibiza_prs: 31 passed; not applicable: frozen, antenna, levels

The project's own checks of run 40 gave 10 passed and 2 failed, both on
rows of ``signoff/pending``: the clock report on the trunk budget (its pulse
lines pass at SS, TT and FF), and the view checks on the models'
falling-edge clock tree latency. ``make ir-drop`` read 0.83% on VDD and
0.81% on VSS at SS. The commits after f78bad6 hold records, documents, the
wording of the open rows and the fault entry above. The release runs are
recorded in the record of release 2.0's release runs.

The open rows of ``signoff/pending`` are items of the project's own checks,
which the sign-off command does not judge:

.. list-table::
   :header-rows: 1

   * - Item
     - Best figure
     - Cause
   * - ``clock_stage_trunk``
     - 226.4 ps at SS against the plan's 110 ps (run 39; 220.9 ps in
       release 1.0)
     - the far sinks lie 400 to 500 um from the switch, and every branch is
       balanced to the latest gated subtree; a scripted trunk cost setup and
       skew (see the clock tree record)
   * - ``abstract_tree_fall``
     - the models' falling-edge clock tree latency is 7.1 ps under flat
       timing at SS for clk_hi and clk_lo, 5.4 ps for scan_clk, and 3.5 to
       4.3 ps at TT (run 39), against 3 ps
     - the flat timing (OpenSTA) takes the core select's falling output
       slew from its B1 input, which the NAND2 holds high in the functional
       modes (50.5 ps at SS), and the router's timer, which writes the
       model, from A1 alone (22.9 ps); the model is the physical one, and
       the rising edge, which clocks every core register, agrees within
       2.4 ps

``clock_pulse`` left the list: every corner, sink and leg passes in the
routed layout. Known weaknesses, besides the two rows: the margin of the
pulse at SS is 0.7 ps, at the switch output, so every layout change needs
the clock report again; the shift mode's clk_core pulse is not covered; no
ATPG was run; a second sleep reset asserted before the first one's restart
has been seen by the core is not reported (an integration rule, see the
interface); the runts of W3 and W4 are not simulated with cell delays by the
project's own benches, which have none.

Release 1.1
-----------

The make targets and files named here are those of release 1.1's commit.
Release 1.1 adds STATUS bit 15, EMPTY_WINDOW, which a window sets when it
completes with no report because no TRP accumulated a profile in it. It is
release 1.0's layout changed in metal and vias alone. The RTL, bench, model
and cases of release 1.0 stay frozen in ``rtl/``, ``tb/``, ``model/`` and
``tests/``, from which ``make signoff-1.0`` builds release 1.0 as its own
commit does. Release 1.1's
sources are patches in ``eco/`` that ``make eco-sources`` applies to a copy in
``build/eco/src/`` (see the guide of the release 1.1 patches): the empty
level in ``pwr``, one pending flag and one held bit in the core side of the
registers, sticky bit 15 on the aclk side, and the comb tables of ``ctx``
written out to 2^n entries with the values that release 1.0's gates give
past the comb size, so that the text has no x and its synthesis agrees with
the layout. The bench gains the runs ``empty_window`` (an empty window,
W1C of bit 15 within and after the status lag, aborted and symbol-less
windows) and ``reported`` (windows that all report).

.. image:: ../runs/eco_route.png
   :width: 360

The picture shows the change around the three spare groups that it uses:
the touched nets in green and the cells that drive the new nets in magenta.

The ECO (``flow/eco_1_1.tcl``) starts from release 1.0's routed database,
which ``make signoff`` rebuilds from the committed files, wires 20 spare gates
and 3 spare flip-flops of the groups ``queue_1``, ``regs_3`` and ``regs_4``,
reroutes the touched nets and hands the result to the flow's final stage and
GDS step as the variant ``eco_1_1``. The sign-off configuration
``signoff/ibiza_prs_1_1.toml`` keeps ports, pins, pin order, outline and base
layers frozen against release 1.0's final DEF; no item needed an exception.
The record of the release 1.1 layout ECO lists the spares, the nets and the
new paths.

The figures of run 28 (``signoff run signoff/ibiza_prs_1_1.toml --record``
on the ECO'd layout of commit c7a09b5, SIGNOFF PASS, 30 passed):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 25)
     - Release 1.1 (run 28)
   * - cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0
   * - nets rerouted
     - -
     - 49 (20 new, 28 rewired, 1 neighbour)
   * - setup slack, SS
     - +36.9 ps (full)
     - +36.9 ps (full)
   * - hold slack, every mode and corner
     - +7.1 ps (shift, FF)
     - +6.9 ps (shift, FF)
   * - worst new path, setup at SS
     - -
     - +368.1 ps into ``status_held[152]`` (full)
   * - worst new path, hold at FF
     - -
     - +38.7 ps into ``sticky[7]`` (eco-timing)
   * - power, workload at TT
     - 70.5 mW
     - 70.5 mW
   * - static IR drop, VDD
     - 0.85%
     - 0.85%
   * - DRC, LVS, crossings, equivalence, RTL comparison
     - pass
     - pass
   * - mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - shortest clk_core pulse, SS; clock trunk, SS
     - 387.6 ps; 220.9 ps (open)
     - 387.6 ps; 221.0 ps (open)

Release 1.1 is commit 922fe79. Its release run (run 30) is ``make
signoff`` in a fresh clone of that commit with an empty build folder, at 8
threads (112 minutes, with the release run and a CI run beside it for part
of the time). It rebuilt run 25's layout and the ECO'd layout, with the
figures of run 28, and printed::

   SIGNOFF PASS ibiza_prs-1.1: 31 passed; not applicable: antenna, levels, faults

``signoff run signoff/ibiza_prs_1_1.toml --release``, run once on the same
build (52 minutes), printed::

   PASS  faults       4 of 4 items passed, 350 s
   SIGNOFF PASS ibiza_prs-1.1: 32 passed; not applicable: antenna, levels

The release run planted the four faults of release 1.1's own checks, and
each was caught. The first release run (run 29, commit 87cd800) had failed
on the fault entry ``eco_patch_drift`` alone, whose quoted text also stood
in the recipe that make prints; commit 6e5847d quotes the failure line
instead. The commits after 922fe79 hold records, documents, the picture of
the change (``make eco-image``) and ``make eco-table-values``, which reads
the comb table entries past the comb size from release 1.0's final netlist
and compares them with the RTL patch; they change no step of the release
1.1 build.

The project's own checks of ``make signoff`` in run 30 gave 12 passed and 1
failed: the clock report, on the two rows of ``signoff/pending``, whose
figures are those of release 1.0 (387.6 ps and 221.0 ps). ``make eco-ir-drop`` read
1.00% on VDD and 0.89% on VSS at SS.

The project's own checks of the ECO'd layout (``make signoff`` runs them
after the command) are the checks of release 1.0 on the variant: the
equivalence of the ECO'd netlist with the 1.1 RTL (EQUIVALENT, 25 s in run
30), the
new runs and the workload on the ECO'd netlist, the scan shift of every chain
(the three spares in use keep their scan pins tied and stay off the chains),
the clock report, the clock paths, the SLVT share, the utilization, the IR
drop, the view checks, the layout comparison with the start (no cell added,
removed, resized or moved) and the timing of the three modes before and
after. The clock report fails on the same two listed rows as in release 1.0.
What a top must change is in the integration notes, Release 1.1: nothing
outside the register map.

Release 1.0
-----------

The make targets named here are those of release 1.0's commit.
Release 1.0 is commit 0519653, the layout of run 25. The release run (run
27) is ``make signoff`` in a fresh clone of that commit with an empty build
folder, at 8 threads. It rebuilt run 25's layout exactly and printed::

   SIGNOFF PASS ibiza_prs: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/ibiza_prs.toml --release``, run once on the same
build, printed::

   SIGNOFF PASS ibiza_prs: 31 passed; not applicable: frozen, antenna, levels

The release run planted all fourteen faults of the project's own checks,
and each was caught. The project's own checks of ``make signoff`` gave 10
passed and 1 failed: the clock report, on the two figures listed below.
``make ir-drop`` read 1.00% on VDD and 0.89% on VSS at SS. The commits
after 0519653 hold records, documents, the release 1.1 layout ECO, and the
move of the settings that both releases share into
``signoff/ibiza_prs.common.toml``; none changes a step of the release 1.0
build. ``make signoff-1.0`` on the release build of commit 922fe79 (run 31,
which reused that build's release 1.0 layout) printed::

   SIGNOFF PASS ibiza_prs: 30 passed; not applicable: frozen, antenna, levels, faults

with the figures of run 25 (setup +36.9 ps, hold +7.1 ps), and its own
checks gave 10 passed and 1 failed, again the clock report on the two
figures below. No ``--release`` run of release 1.0 was made on that
commit.

The open rows of ``signoff/pending`` are items of the project's own clock
report, which the sign-off command does not judge:

.. list-table::
   :header-rows: 1

   * - Item
     - Best figure
     - Cause
   * - ``clock_pulse``
     - shortest clk_core low phase 387.6 ps at SS (run 25) against 400 ps;
       406.9 ps in the unit bench on the RTL
     - every cell of the switch and the clock tree delays the fall more than
       the rise, and nothing inverts, so 11.5 to 19.3 ps of distortion add up
       at the sinks; switch cell swaps, LVT and RVT trees and a tree of
       inverters did not meet 400 ps, and an inverting switch would change
       the frozen RTL
   * - ``clock_stage_trunk``
     - 220.9 ps at SS against the plan's 110 ps (234.6 ps with a scripted
       trunk on run 15's placement, not kept)
     - the far sinks lie 400 to 500 um from the switch, and every branch is
       balanced to the latest gated subtree; a scripted trunk cost setup and
       skew

The first cut of release 1.0 (commit ff5f558, run 20) ended in SIGNOFF OPEN
and, with ``--release``, SIGNOFF FAIL on the outline goal, whose locked
formula then named figures that the command does not measure. The release
review in the design review lists what changed since (P1 to P7).
