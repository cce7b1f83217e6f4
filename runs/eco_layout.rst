Release 1.1 layout ECO
======================

Release 1.1 (STATUS bit 15, EMPTY_WINDOW) is made in metal on the final
layout of release 1.0 (run 25). The new logic is mapped by hand onto three of
the 20 spare groups, and only their connections change. No cell is added,
removed, resized or moved, so the base layers of run 25 stay as they are. The
ECO is ``flow/eco_1_1.tcl``, run by ``make eco-layout``. It reads run 25's
``6_final.odb``, rewires the spares, destroys the wires of every net it
touched, routes them again (incremental global route, then detailed route)
and writes the result as the fill stage (``6_1_fill.odb``) of the flow's
variant ``eco_1_1``. The flow's final stage and GDS step then write
``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds`` into
``build/flow/results/asap7/ibiza_prs/eco_1_1/``, as they do for release 1.0.

``make signoff`` runs every step in order. By hand::

   make final
   make eco-sources eco-synth
   make eco-layout ECO_BASE=<results folder of the release 1.0 layout>
   make eco-view-files
   make eco-timing eco-equivalence eco-gatesim

``ECO_BASE`` defaults to the flow's own results folder. Its files are copied
into ``build/eco/start/`` and never written.

Logic
-----

The patched RTL was synthesized with the project's script (``make
eco-synth``, 15,322 registers, as the record of the RTL change gives). Its cones of the three new
registers have the same form as the mapping below: an AO33 for
``sticky[7]``, a NOR of the reset-or-sample term with the event word for
``event_pending[6]``, and a mux of the held bit and the event word for
``status_held[152]``.

The existing signals were found by tracing the release 1.0 netlist. Every
register of the layout is an SDFH flip-flop with a QN output only, so the
polarity of each net was traced to its flip-flop. The ECO script checks that
each of these nets still has the driver below before it changes anything.

.. list-table:: Existing nets that the ECO reads
   :header-rows: 1

   * - Net
     - Driver
     - Signal
   * - ``u_pwr._01433_`` to ``u_pwr._01440_``
     - QN of ``u_pwr.has_profile[0]`` to ``[7]``
     - ``~has_profile[k]``
   * - ``u_regs.u_core._0062_``
     - XNOR2 of the two QNs of ``u_ctx.ev_window_done`` and
       ``event_toggle_last[0]``
     - ``~event_change[0]``
   * - ``net3159``
     - INVx4 after the OR of ``core_rst`` and ``status_sample``
     - ``~core_rst & ~status_sample``
   * - ``u_regs.u_core._0414_``
     - AND2 of ``status_sample`` and the inverted core reset
     - ``status_sample & ~core_rst``
   * - ``u_regs.u_bus._1530_``
     - AND2 of ``~status_ack`` and the status synchronizer
     - ``status_take``
   * - ``u_regs.u_bus._3033_``
     - AND3, the enable that clears ``sticky[6:0]``
     - ``write_plain & (aw_word == STATUS_CLR) & w_strb[1]``
   * - ``u_regs.u_bus._1606_``
     - INVx1 on the QN of ``w_data[15]``
     - ``w_data[15]``
   * - ``_0037_``
     - QN of ``u_clk.axi_delay[1]``
     - ``axi_rst``
   * - ``u_regs.u_bus._1297_``
     - AND2, the STATUS select that bits 10 to 14 of the read data use
     - STATUS read selected
   * - ``u_regs.u_bus._1895_``
     - OR3, the read terms of ``r_data[15]`` in release 1.0
     - ``read_data_next[15]`` of release 1.0
   * - ``clknet_leaf_15__2784_``
     - clk_core leaf buffer, 0.8 um from group ``regs_4``
     - clk_core
   * - ``clknet_leaf_46__2783_``
     - aclk leaf buffer, 2.6 um from group ``regs_3``
     - aclk

The empty level is built in group ``queue_1``, which lies 10 um from the
``has_profile`` registers. The two core registers are in group ``regs_4``,
beside the WINDOW_DONE logic, and the bus side is in group ``regs_3``, beside
the STATUS_CLR enable. An input left on its group's tie reads 0, so the
AOI21 and AOI22 of ``queue_1`` act as NAND2 gates, its OAI21 as a NAND2, and
an AO22 with one pair tied as an AND2. Each spare flop holds the value of its
RTL register, and its QN gives the complement. Scan enable and scan input of
the three flops stay tied, so they are on no chain.

.. list-table:: Spare cells used
   :header-rows: 1

   * - Cell
     - Kind
     - Inputs
     - Output net, function
   * - ``spare_queue_1_nand2x1_0``
     - NAND2x1
     - ``~has_profile[0]``, ``~has_profile[1]``
     - ``eco_profile_any_01``
   * - ``spare_queue_1_nand2x1_1``
     - NAND2x1
     - ``~has_profile[2]``, ``~has_profile[3]``
     - ``eco_profile_any_23``
   * - ``spare_queue_1_nor2x1_0``
     - NOR2x1
     - the two above
     - ``eco_profile_none_03``
   * - ``spare_queue_1_aoi21x1_0``
     - AOI21x1 (B tied)
     - ``~has_profile[4]``, ``~has_profile[5]``
     - ``eco_profile_any_45``
   * - ``spare_queue_1_aoi22x1_0``
     - AOI22x1 (B1, B2 tied)
     - ``~has_profile[6]``, ``~has_profile[7]``
     - ``eco_profile_any_67``
   * - ``spare_queue_1_nor2x1_1``
     - NOR2x1
     - the two above
     - ``eco_profile_none_47``
   * - ``spare_queue_1_oai21x1_0``
     - OAI21x1 (A2 tied)
     - ``eco_profile_none_03``, ``eco_profile_none_47``
     - ``eco_window_not_empty``, ``~window_empty``
   * - ``spare_regs_4_oai21x1_0``
     - OAI21x1
     - ``~event_change[0]``, ``~window_empty``, ``~event_pending[6]``
     - ``eco_event_word_6``, ``event_word[6]``
   * - ``spare_regs_4_ao22x1_0``
     - AO22x1 (B1, B2 tied)
     - ``net3159``, ``event_word[6]``
     - ``eco_pending_6_next``
   * - ``spare_regs_4_sdfhx1_0``
     - SDFHx1, clk_core
     - ``eco_pending_6_next``
     - ``u_regs.u_core.event_pending[6]``, QN ``eco_pending_6_n``
   * - ``spare_regs_4_invx2_0``
     - INVx2
     - ``eco_held_152_n``
     - ``eco_held_152``
   * - ``spare_regs_4_ao22x1_1``
     - AO22x1
     - ``net3159`` with the held bit, ``u_regs.u_core._0414_`` with
       ``event_word[6]``
     - ``eco_held_152_next``
   * - ``spare_regs_4_sdfhx1_1``
     - SDFHx1, clk_core
     - ``eco_held_152_next``
     - ``u_regs.u_core.status_held[152]``, QN ``eco_held_152_n``
   * - ``spare_regs_3_invx2_0``
     - INVx2
     - ``eco_sticky_7_n``
     - ``eco_sticky_7``
   * - ``spare_regs_3_invx2_1``
     - INVx2
     - ``eco_held_152_n``
     - ``eco_held_152_bus``, the held bit at aclk
   * - ``spare_regs_3_nand2x1_0``
     - NAND2x1
     - ``w_data[15]``, the STATUS_CLR enable
     - ``eco_clear_7_n``, ``~sticky_clear[7]``
   * - ``spare_regs_3_aoi22x1_0``
     - AOI22x1
     - ``sticky[7]`` with ``~sticky_clear[7]``, ``status_take`` with the
       held bit
     - ``eco_sticky_7_lost``
   * - ``spare_regs_3_nor2x1_0``
     - NOR2x1
     - ``axi_rst``, ``eco_sticky_7_lost``
     - ``eco_sticky_7_next``
   * - ``spare_regs_3_sdfhx1_0``
     - SDFHx1, aclk
     - ``eco_sticky_7_next``
     - ``u_regs.u_bus.sticky[7]``, QN ``eco_sticky_7_n``
   * - ``spare_regs_3_ao22x1_0``
     - AO22x1
     - ``sticky[7]`` with the STATUS select, the old read terms on both B
       pins
     - ``eco_read_data_15``, which replaces ``u_regs.u_bus._1895_`` on pins
       A2 and A3 of ``u_regs.u_bus._6549_``, the next-value AO32 of
       ``r_data[15]``

Twenty of the 72 gates and 3 of the 12 flip-flops in the three groups are
used. The 17 other spare groups are untouched.

Layout
------

``make eco-layout`` took 38 s on eight CPUs (laypnr 0.25.0), the flow's
final stage and GDS step included, in under 1 GB. The router started with 2
metal-spacing violations on M2 and ended with 0 after its second iteration.
``check_antennas`` found 0 net and 0 pin violations. No metal fill is needed:
the layout of run 25 has none, and fill cells stay where they were because no
cell moved. ``make eco-layout-check`` (``scripts/check_eco.py``) compares the
start and the ECO'd DEF::

   cells_added 0
   cells_removed 0
   cells_resized 0
   cells_moved 0
   special_nets same
   nets_new 20
   nets_removed 0
   nets_rewired 28
   nets_rerouted 49 (20 new, 1 not in the ECO)
   PASS  eco-layout-check: no cell added, removed, resized or moved; connections changed on the listed nets only

The 48 changed nets are the 20 new ``eco_*`` nets and 28 existing ones: the
17 signal nets of the table of existing nets (nine and the eight
``has_profile`` nets), the two clock leaves, and nine tie nets that lost
loads. The router also
rerouted one untouched neighbour, ``net5520``, whose connections are
unchanged. Six tie cells now drive nothing: the group tie cells
``spare_regs_3_flop_tie`` and ``spare_regs_4_flop_tie``, whose only load was
a clock pin, and the per-pin ties on the D pins of the three flops and on the
clock pin of ``spare_regs_4_sdfhx1_1``.

.. image:: eco_route.png
   :width: 480

The picture above (``make eco-image``, drawn from the ECO'd DEF of the
release build of commit 922fe79) frames the three spare groups with 15 um
around them. The 48 touched nets are drawn in green and the 20 cells that
drive the new nets in magenta, over the other cells. ``regs_3`` (upper
left) and ``regs_4`` (lower left) lie west of the profile store's macro
(``u_cmp.u_store``), and ``queue_1`` east of it.

Timing
------

``make eco-timing`` extracts each layout with the platform's rules and times
it in each mode (``constraints/MODE.sdc`` on the built tree, the SPEF read
before the constraints so that the port budgets follow the routed tree), one
mode and corner a session. The design's worst slack is the same before and
after, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS, run 25 (start)
     - Setup at SS, ECO'd
     - Hold at FF, run 25 (start)
     - Hold at FF, ECO'd
   * - full
     - 35.3
     - 35.3
     - 12.9
     - 12.9
   * - half
     - 198.2
     - 198.2
     - 12.9
     - 12.9
   * - shift
     - 211.9
     - 211.9
     - 12.9
     - 12.9

The sign-off's own timing of the ECO'd layout is in the sign-off section
below.

.. list-table:: Worst slack of the new paths in each mode, in ps (eco-timing)
   :header-rows: 1

   * - Endpoint
     - Setup at SS (full, half, shift)
     - Hold at FF (all three modes)
   * - ``event_pending[6]`` (``spare_regs_4_sdfhx1_0/D``)
     - 371.3, 1160.7, 9281.9
     - 41.1
   * - ``status_held[152]`` (``spare_regs_4_sdfhx1_1/D``)
     - 368.1, 1157.5, 9279.1
     - 40.8
   * - ``sticky[7]`` (``spare_regs_3_sdfhx1_0/D``)
     - 599.0 (clk_core to aclk bound), 862.6 (aclk), 8983.8 (scan_clk)
     - 38.7
   * - ``r_data[15]`` (``u_regs.u_bus.r_data[15]/D``)
     - 391.8 (clk_core to aclk bound), 494.4 (aclk), 8615.6 (scan_clk)
     - 70.4

No pin is over its slew or capacitance limit in either layout in any mode at
either corner. The longest new path runs from ``u_pwr.has_profile[0]``
through the empty level in ``queue_1`` to ``status_held[152]`` (365 ps of
data path at SS in the full mode).

Function
--------

``make eco-equivalence`` compares the ECO'd netlist with the 1.1 RTL in
functional mode, with the project's job (scan outputs off, ``scan_en`` and
``test_mode`` held at 0) and the stages of the 1.1 synthesis as hints. The
spare flops keep their instance names in the layout, so the check reads a
copy of the netlist in which the three flops carry the RTL register names
(``eco_registers.txt``, written by the ECO script, through
``scripts/rename_instances.py``). It ends in EQUIVALENT (exit 0) after 33 s
on eight threads.

The first version of the 1.1 RTL left the comb tables of ``ctx`` short:
``t6`` has six entries and ``t12`` twelve, and the 4-bit offset can read past
their ends, where the text gives x. Each synthesis fills such x as it likes.
Release 1.0's gates and the first 1.1 synthesis filled
``u_ctx.table_value[1:0]`` differently there, and with the stages of that
synthesis as hints the check ended without a proof on exactly those two bits
(INCONCLUSIVE, exit 2, 280 s). The values of release 1.0's gates were first
read from run 25's final netlist by a Yosys SAT query of the next value of
``table_value`` for every comb and offset with the scheduler in its
parameter state, which was not kept: ``t6[6]`` = 0, ``t6[7]`` = 7, and
``t12[12]`` to ``t12[15]`` = 3, 11, 4 and 10. Every entry within the tables
read as the text gives. The 1.1 RTL now writes the tables with 2^n entries
and these values, which no PRS of at most 12 symbols reads, so the text has
no x there and its synthesis agrees with the layout. The same query on the
first 1.1 synthesis read the same values for comb 6, and its values for comb
12 were not read to the end.

``make eco-table-values`` (``scripts/comb_table_values.py``) now reads the
same entries again and compares them with ``eco/rtl.patch``. It traces the
data pins of ``u_ctx.table_value`` back to register outputs in release 1.0's
final netlist, evaluates the cone for every value of those outputs with the
cells' functions from the kit's Liberty, finds the one state code in which
the register loads, and keeps the register polarities at which every entry
within the tables reads as the RTL gives. On the final netlist of the release
build of commit 922fe79 (the same layout as run 25) it printed::

   tables: 46 gates and 14 register outputs in the cone
   tables: loads with the state outputs at 1010
   tables: 1 of 1024 register polarities give the RTL's entries
   tables: netlist t6  = [0, 3, 1, 4, 2, 5, 0, 7]
   tables: netlist t12 = [0, 6, 3, 9, 1, 7, 4, 10, 2, 8, 5, 11, 3, 11, 4, 10]
   PASS  tables: eco/rtl.patch writes the entries that the netlist gives (26 s)

The state code is that of the parameter state (5) through the flip-flops'
inverted outputs. With ``t12[15]`` changed from 10 to 9 in a copy of the
patch it printed ``FAIL  tables: ... writes other table entries than the
netlist gives`` and exited with 1. The check is not part of ``make
signoff``.

``make eco-gatesim`` runs the patched bench on the ECO'd netlist in the
simulator, in the patched copy, with cell models that the script writes
from the kit's Liberty files. The runs ``empty_window`` (which now also
holds the clear within and after the status lag, formerly the run
``empty_clear``), ``reported`` and ``workload`` pass (107 s together). ``make
eco-gatesim ECO_NETLIST=build/eco/start/6_final.v`` runs the new runs on
the release 1.0 netlist, where they must fail; the results below are of the
first version of the runs, before ``empty_clear`` was folded into
``empty_window``.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO'd netlist
     - Release 1.0 netlist
   * - ``empty_window``
     - pass (36 s)
     - fail: ``88876 ns empty_window: ERROR empty: EMPTY_WINDOW is 0 after
       the status lag, expected 1 (STATUS 0000X00b)``
   * - ``reported``
     - pass (85 s)
     - fail: ``532937 ns reported: ERROR empty: EMPTY_WINDOW is 0 after the
       status lag, expected 1 (STATUS 0000X00b)``
   * - ``empty_clear``
     - pass (42 s)
     - fail: ``75107 ns empty_clear: ERROR window 1: EMPTY_WINDOW is 0 after
       the status lag, expected 1 (STATUS 0000X10b)``
   * - ``workload``
     - pass (60 s)
     - not run

The X in those STATUS words is bit 13, SLEEP_RESTART. A probe run of
``empty_window`` (a monitor of the read data added to the file list, not
kept) printed ``rdata 0000X00f`` from 36,789 ns on, on the release 1.0 and on
the ECO'd netlist alike, where the RTL reads 0. It is a property of the
release 1.0 gate netlist in a four-state start, not of the ECO, and the runs
compare bit 15 alone there.

A second probe (a monitor of eleven register outputs of the restart path
added to the file list of ``make eco-gatesim``, not kept) ran
``empty_window`` on the ECO'd netlist of the release build of commit
922fe79. The cause is the order of the bench's first reset. The sleep
domain's reset reaches ``sleep_cnt`` through the reset synchronizer and the
two delay registers ``sleep_delay``, which have no reset and are clocked by
clk_sleep alone. The bench releases rst_sleep_n at 20 ns but starts
clk_sleep only at 43 us, so ``sleep_delay`` and the restart flag stay
unknown until 73.5 us and 104 us. The first window starts at about 0.3 us
and samples the unknown restart flag. In the gates the unknown value passes
through the scheduler's mux into ``ev_sleep_restart``, and from there into
STATUS bit 13, until the bench's next reset at 108.8 us. The RTL's
``if (win_start && restart_seen)`` takes its else branch on an unknown
condition, so the RTL reads 0 there. After the second reset, which the bench
gives with clk_sleep running, every register of the path is known, and bit
13 is set by the restart as the interface specifies. The integration notes
already ask for rst_sleep_n to be released with clk_sleep running. After
power-up the restart flag has no defined value until the third clk_sleep
edge after rst_sleep_n falls, and the integration notes now say when the
first window may start.

Scan
----

The three spare flip-flops that the change uses keep ``SE`` and ``SI`` on
their tie cells, so they stay off the 16 chains. ``make
eco-scan-shift-final`` traces the chains of the ECO'd netlist and shifts
them in the simulator: 16 chains, 15,299 flip-flops, the 40 spare
flip-flops off the chains, and the three in use with their scan pins tied
(``--used`` names them; their D and clock pins may then be connected). What
this leaves untested by scan is in the integration notes, Test.

Sign-off
--------

Run 28 is ``signoff run signoff/ibiza_prs_1_1.toml --record`` on this
layout (eight jobs, 34 minutes)::

   SIGNOFF PASS ibiza_prs-1.1: 30 passed; not applicable: antenna, levels, faults, record

A run before it without ``--record`` and without the committed views had
passed every group but ``record``, which had no row for release 1.1 yet.

.. list-table:: Excerpts of run 28
   :header-rows: 1

   * - Group
     - Result
   * - frozen
     - 5 of 5 (ports, pins, pin order, outline, base layers against release
       1.0's final DEF); ``cells_added`` 0, ``cells_removed`` 0,
       ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 49
   * - slack
     - 66 of 66; setup +36.9 ps (full, SS), hold +6.9 ps (shift, FF)
   * - crossings
     - 16 of 16, with the entry for ``spare_regs_4_sdfhx1_1``
   * - equiv, rtl
     - 6 of 6 and 7 of 7
   * - bench, gatesim
     - 19 of 19 and 24 of 24, the twelve runs of the patched bench
   * - mutants
     - 28 of 30 caught (93.3%), 17 of 20 in control (85%)
   * - power, ir
     - 70.5 mW at TT; 0.85% static drop on VDD
   * - drc, lvs
     - 3 of 3 and 7 of 7
   * - rebuilt
     - 15 of 15, the views of ``views/1.1/``

The sign-off's hold figure fell from 7.06 ps (run 25) to 6.89 ps on the
same shift-mode path at FF, ``u_regs.u_bus.hold_trp[353]`` to
``u_regs.u_core.trp_cfg[353]``, whose data cells and wires did not change.
The two clock leaves that took the new flip-flops carry more load since;
whether this path's clocks pass through them was not traced.

Own checks on bad inputs
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``make eco-layout-check``
     - ECO'd DEF with ``spare_regs_2_invx2_0`` moved by 54 nm
     - ``cells_moved 1``, ``FAIL  eco-layout-check: 1 cells moved, first
       ['spare_regs_2_invx2_0']``
   * - ``make eco-layout-check``
     - net list without ``u_pwr._01433_``
     - ``FAIL  eco-layout-check: 1 nets changed that the ECO does not list,
       first ['u_pwr._01433_']``
   * - ``make eco-gatesim``
     - the release 1.0 netlist
     - the three new runs fail, as in the table above
   * - ``make eco-equivalence``
     - ECO'd netlist with pin A of ``spare_queue_1_nor2x1_1`` tied low
     - ``Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the
       registers was found``, about 6 minutes on eight threads; the target
       fails
   * - ``make eco-scan-shift-final``
     - ECO'd netlist with SE of ``spare_regs_3_sdfhx1_0`` on scan_en
     - ``scan: spares FAIL ... 3 of them in use with their scan pins tied
       low; not tied: spare_regs_3_sdfhx1_0``
   * - ``make eco-sources``
     - ``rtl/pwr.sv`` with the port ``report_drops`` renamed
     - ``Hunk #1 FAILED at 33`` in ``rtl/pwr.sv``, so the target fails
   * - ``make eco-table-values``
     - a copy of ``eco/rtl.patch`` with ``t12[15]`` = 9
     - ``FAIL  tables: ... writes other table entries than the netlist
       gives``, exit 1

The release run of the sign-off plants four of these again (see the record
of the own checks, Release 1.1).

Not run
-------

* No ATPG on either release; what the three non-scan registers leave
  untested is in the integration notes, Test.
* No picture of the whole ECO'd layout is kept: it differs from run 25's in
  49 nets alone.
* The spare flops carry spare names, while the sign-off's checks and the
  project's reports name registers by their RTL names. The equivalence check
  renames them in a copy only.
* ``make eco-timing`` is a report: it has no bar, and the sign-off judges
  timing.
* STATUS bit 13 reads X in the four-state gate runs of both netlists until
  the bench's second reset, because the bench of these runs started
  clk_sleep after its first release of rst_sleep_n (see Function). The bench
  now runs clk_sleep for two edges in the sleep reset before that release,
  and its rst_sleep run starts windows before the first clk_sleep edge after
  a release and just after the first three. The gate runs of this record were
  not repeated with that bench, so whether bit 13 is now known in them is not
  checked.
