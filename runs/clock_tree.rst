Clock trunk
===========

The clock report splits the insertion delay of clk_core into the switch
(u_clk), the trunk and the gate and leaf, against the plan's stage budget of
115, 110 and 70 ps. On run 15 (commit 649d8e5) the tree builder's own tree
meets the insertion, skew and match targets and misses the trunk budget at
every corner, by more than 100 ps at SS. These runs start from run 15's
placed database and try scripted trunks in its place. Each is judged on the
clock tree database (``4_cts``) with::

   make cts CPUS=8-11 THREADS=4
   make clock-report CLOCK_STAGE=4_cts CLOCK_CORNERS=slow

and the two best are routed with ``make final`` and measured again at all
three corners. The tree builder's own tree is kept.

Where the time goes
-------------------

The switch sits at the south-west corner and the IFFT stores at the
north-east one, so the farthest sinks lie 400 to 500 um from the core select.
The tree builder reaches them over three buffers to the centre of the sinks
and the IFFT clock gate, which it moves among the gate's own sinks. These are
the late output arrivals at SS (ps, with the 5% derate, from the core select's
output) on run 15's clock tree database, read with ``report_arrival`` after
the loading steps of ``flow/load_layout.tcl``::

   clkbuf_0__2784_                                BUFx24_ASAP7_75t_SL  (   7.4,   1.4)   26.7  fo  1
   clkbuf_1_0__f__2784_                           BUFx12f_ASAP7_75t_SL (  92.3,  50.0)   68.8  fo  1
   clkbuf_leaf_0__2784_                           BUFx16f_ASAP7_75t_SL ( 146.7,  95.8)  114.3  fo  6
   u_ifft.u_gate.u_icg                            ICGx2_ASAP7_75t_SL   ( 258.2, 129.9)  164.5  fo  1
   clkbuf_0_u_ifft__02501_                        BUFx24_ASAP7_75t_SL  ( 258.1, 130.1)  193.4  fo  6
   clkbuf_3_4__f_u_ifft__02501_                   BUFx16f_ASAP7_75t_SL ( 259.3, 123.1)  228.0  fo 12
   u_ifft.g_bank[1].u_store.u_macro_clock_buffer  BUFx16f_ASAP7_75t_SL ( 276.2, 119.9)  265.4  fo  1

Every other branch is balanced to this one. The report's worst trunk (249.3
ps at the RE buffer bank 2 macro) lies only 30 um from the centre buffer, and
its three extra levels are the balance, not wire.

Two figures set the floor. An SLVT BUFx24 at SS takes 24 to 27 ps with a
light load (``report_dcalc``), and the estimate prices the clock layers at
11.9 to 12.5 ohm/um, so a repeated clock wire costs about 0.5 ps per um with
its repeaters (run 15's first 233 um take 114 ps). The 380 um to the IFFT
gate's clock pin alone take 141 ps, and the 3,809 sinks behind that gate need
two levels of buffers and a leaf. The trunk, as the report counts it, is unlikely to come
under 200 ps on this floorplan at SS. At FF it is still 167 ps.

Note that the estimates before routing do not see the wide rule. A trunk net
of 262 um on the 0.16 um rule of M6 and M7 is priced at 3.11 kohm on the clock
tree database, the least-width figure. Routed and extracted, a net of run 15
on that rule (``clknet_1_0__f__2784_``, about 99 um) comes to 416 ohm, or
4.2 ohm/um. Long trunk runs therefore gain on routing (C and D below gain 21.6
and 23.5 ps), while run 15's tree, whose upper nets get the same rule during
routing, went from 325.4 to 326.2 ps.

Trunk settings
--------------

``flow/clock_trunk.tcl`` is sourced at the end of ``flow/pre_cts.tcl`` when
``CLOCK_TRUNK`` is not ``none``. It sorts the loads of clk_core into groups by
unit, puts a tap at each group's centroid, runs BUFx24 repeaters to the taps,
gives every net of the runs the wide rule and hands the tree builder the tap
nets, the gated nets and the select outputs of aclk and clk_sleep
(``-clk_nets``). You set it in ``flow/config.mk`` or on the command line.

.. list-table::
   :header-rows: 1

   * - Setting
     - Values
     - Effect
   * - ``CLOCK_TRUNK``
     - ``none``, ``taps``, ``runs``
     - no trunk (kept), runs over a hub at the centroid of all sinks, or runs
       straight from the switch to each group
   * - ``CLOCK_TRUNK_SPAN``
     - um
     - distance between repeaters
   * - ``CLOCK_TRUNK_GATES``
     - 0 or 1
     - 1 moves each clock gate to the centroid of its sinks and feeds it from
       a run of its own
   * - ``CLOCK_TRUNK_DIRECT``
     - group names or ``all``
     - groups fed straight from the start of the runs, while the others hang
       behind one shared buffer there
   * - ``CLOCK_TRUNK_SWITCH``
     - group names
     - with ``taps``, groups whose run starts at the switch, not at the hub

The groups are ``re_buffer`` (u_re_buf), ``core`` (u_ctx and u_rot),
``ifft``, ``power`` (u_pwr and u_cmp) and ``registers`` (u_regs, u_drift and
u_sleep), and each moved gate is a group named by its instance. Note that the
Makefile's stamp for the clock tree covers ``flow/pre_cts.tcl`` and
``flow/post_cts.tcl`` only, so you must remove ``4_1_cts.odb`` yourself after
you change ``flow/clock_trunk.tcl``.

Attempts
--------

A, taps over a hub (``CLOCK_TRUNK=taps CLOCK_TRUNK_GATES=0
CLOCK_TRUNK_SPAN=120 CLOCK_TRUNK_DIRECT=all``). Three buffers take clk_core
to a hub at (164.7, 106.2) um, and two or three more to each of five taps. The clock gates stay on the
taps' trees, so each gated tree hangs below a whole register tree. The
rotator's sinks then arrive at 517 ps. The first run of this attempt also
left aclk and clk_sleep without a tree, because a net list replaces the
clock sources, and its timing was meaningless (-2001 ps). The script now lists
their select outputs, and the table gives the second run.

B, gates as taps (``CLOCK_TRUNK=taps CLOCK_TRUNK_SPAN=300
CLOCK_TRUNK_DIRECT=all``). Each gate moves to the centroid of its sinks and
is fed from the hub, and the spans are long for the wide rule. The root then
drives 262 um and eight hub buffers in one stage, 145 ps, and the RE buffer
group goes out to the hub and back 137 um.

C, runs from the switch (``CLOCK_TRUNK=runs CLOCK_TRUNK_SPAN=140
CLOCK_TRUNK_DIRECT=all``). Eight runs start at the switch and go straight to
their taps. The mean falls by 12 ps against run 15, but the core select now
drives eight buffers (39.5 ps in place of 26.7 for its first stage), and the
early groups (u_regs, u_drift, u_cmp at 250 to 270 ps) set the skew at 87.5
ps.

D, runs with the early groups delayed (``CLOCK_TRUNK=runs``, the settings in
``flow/config.mk``). The IFFT gate, the RE buffer group and the core group
start at the core select, and the other five hang behind one shared buffer at
the switch. The skew falls to 62.2 ps, and the IFFT gate branch sets the
insertion at 337.8 ps. Its run reaches the gate output within 7 ps of the
tree builder's, and the gated tree below has the same three levels.

E, a shared spine (``CLOCK_TRUNK=taps CLOCK_TRUNK_SPAN=140
CLOCK_TRUNK_DIRECT=all CLOCK_TRUNK_SWITCH="re_buffer core"``). The RE buffer
and core groups start at the switch, and the rest share the run to the hub, so
that they keep a common clock path. The last repeater of the spine drives six
hub buffers, 70 ps, and the IFFT sinks arrive at 355.9 ps, over the target.

A placement that pulls logic into the empty south-west quarter was not tried.
Every attempt and run 15 itself are set by the IFFT branch, whose sinks sit
between the IFFT stores in the north-east corner, so moving the groups that
already arrive early would only widen the skew.

These are the figures at the clock tree stage, at SS, as late arrivals with
the 5% derate in ps. The hold buffers and worst slacks are those after the
repair in ``flow/post_cts.tcl``.

.. list-table::
   :header-rows: 1

   * - Tree
     - Min
     - Mean
     - Max
     - Skew
     - u_clk
     - Trunk
     - Gate and leaf
     - Match
     - Hold buffers
     - Setup WNS
     - Hold WNS
   * - run 15 (tree builder)
     - 303.5
     - 316.0
     - 325.4
     - 21.9
     - 46.1
     - 249.3
     - 67.3
     - 0.7
     - 2,540
     - +14.0
     - +10.0
   * - A
     - 318.3
     - 421.7
     - 517.2
     - 198.9
     - 46.1
     - 404.1
     - 83.8
     - 0.7
     - 6,274
     - +14.0
     - -12.6
   * - B
     - 331.3
     - 374.4
     - 423.2
     - 91.9
     - 46.1
     - 345.5
     - 68.7
     - 0.7
     - 3,677
     - +13.9
     - +10.0
   * - C
     - 258.2
     - 303.6
     - 345.7
     - 87.5
     - 50.3
     - 243.6
     - 68.3
     - 0.7
     - 3,973
     - -0.7
     - +10.0
   * - D
     - 275.6
     - 306.8
     - 337.8
     - 62.2
     - 48.2
     - 247.3
     - 68.3
     - 0.7
     - 3,533
     - +13.9
     - +10.0
   * - E
     - 287.9
     - 327.3
     - 355.9
     - 68.0
     - 47.2
     - 255.5
     - 68.7
     - 0.7
     - 3,204
     - +14.0
     - +10.0

Routed
------

C and D were routed with ``make final``. Both route with no violation. The
worst slacks are the routed ECO's own report over the three modes and both
corners (``worst slack max`` and ``min`` in the log of ``5_2_route``), after
its hold repair.

.. list-table::
   :header-rows: 1

   * - Tree, SS
     - Min
     - Mean
     - Max
     - Skew
     - u_clk
     - Trunk
     - Gate and leaf
     - ECO hold buffers
     - Setup WNS
     - Hold WNS
   * - run 15
     - 290.7
     - 302.6
     - 326.2
     - 35.5
     - 45.7
     - 250.5
     - 69.2
     - 3,367
     - +17.2
     - +11.8
   * - C
     - 242.0
     - 285.1
     - 324.1
     - 82.1
     - 49.9
     - 230.1
     - 71.4
     - 2,476
     - +14.1
     - +12.1
   * - D
     - 259.2
     - 287.2
     - 314.3
     - 55.1
     - 47.8
     - 234.6
     - 70.8
     - 302
     - +4.0
     - +12.3

D at the other corners gives 240.6 ps of insertion with 41.6 ps of skew (TT)
and 202.0 ps with 34.4 ps (FF), with a trunk of 183.6 and 156.3 ps. The
clk_hi and clk_lo insertions agree within 0.5 ps in every case.

D lowers the routed insertion by 11.9 ps and the trunk by 15.9 ps, and misses
the gate and leaf budget by 0.8 ps at an IFFT register. It loses setup margin
in both core and bus paths. In the full mode at SS the flow's timer gives
these worst paths on the final parasitics:

.. list-table::
   :header-rows: 1

   * - Clock
     - run 15
     - D
   * - clk_core
     - +29.0 ps, ``u_rot.real_shifted[1][17]``
     - +8.4 ps, ``u_ifft.u_select.lanes[94]``
   * - aclk
     - +16.9 ps, ``u_regs.u_bus.w_data[4]``
     - +3.8 ps, ``u_regs.u_bus.w_data[11]``

The D path starts at ``u_ifft.u_bfp.shift[1]``, on the ``ifft`` tap behind
the shared buffer, and ends behind the IFFT gate. The two runs part at the
core select, so the path gets no credit for a common clock path (0.0 ps). In
run 15 the matching path from ``u_ifft.u_bfp.shift[0]`` shares the top of the
tree and gets 12.0 ps. The
aclk tree is also built anew once a net list is given (181 to 192 ps against
231 to 249 ps in run 15), and its capture registers now run 28 ps ahead of the
register that the bus inputs' budget counts from.

Result
------

The trunk misses 110 ps in every attempt. The best routed figure is D's
234.6 ps at SS (run 15: 250.5 ps), and the cause is the distance from the
switch to the north-east sinks together with a stage delay of 25 ps or more
for each buffer at SS. No scripted trunk lowers the insertion on the clock
tree database, and the one that lowers it after routing gives up 13 to 21 ps
of setup margin and 20 ps of skew for 12 ps of insertion, so the tree
builder's own tree stays (``CLOCK_TRUNK = none``). A budget that the trunk can
meet would have to count the levels below the trunk, or the switch would have
to sit nearer the IFFT stores.

Not done: no sign-off run on C or D, and E was not routed. The worst slacks
above are the flow's, not the sign-off's. The half and shift modes were
compared only through the routed ECO's worst slack over all three modes.

Gate and leaf behind the power unit's clock gate
------------------------------------------------

Run 20 missed the plan's gate-and-leaf budget of 70 ps at SS behind the
power unit's clock gate (78.4 ps at ``u_pwr.u_tap.im_part[0][15]``; 1,439 of
its 2,562 sinks over). The stage is the clock gate's own delay plus the last
cell before the sink with its net. The subtree was traced on run 22, whose
tree is run 20's, at SS with the routed wires:

.. list-table::
   :header-rows: 1

   * - Gate
     - Gate delay
     - Gate's load
     - Levels below
     - Leaves
     - Slowest leaf
   * - u_pwr
     - 31.5 ps
     - BUFx24 16.2 um away
     - 3
     - 32, BUFx8, fan-out 43 to 49
     - 46.9 ps (BUFx8, fan-out 47, 47 um)
   * - u_ifft
     - 23.1 ps
     - BUFx24 beside it (0.5 um)
     - 3
     - 96, mostly BUFx6f, fan-out 36
     - 40.1 ps (BUFx6f, fan-out 36, 36 um)
   * - u_rot
     - 29.5 ps
     - BUFx24 15.0 um away
     - 3
     - 32, BUFx12f and BUFx6f
     - 37.7 ps (BUFx6f, fan-out 36, 46 um)

Two causes add up behind the power unit's gate. The gates were x2, which
drives the subtree's root buffer slowly once the tree builder places it some
way off, and the tree builder gave this subtree BUFx8 leaves. BUFx8 has a
small first stage (0.85 fF of input): at SS its delay is 35.6 ps into 23 fF
and 48.6 ps into 46 fF, against BUFx6f's 32.3 and 49.1 ps and BUFx12f's 24.6
and 33.5 ps, so it is never the faster choice for a leaf. The gate's place
against its sinks is not the cause: the gate sits at (197.3, 71.0) um inside
its sinks' spread, and the subtree's first net spans 13 by 85 um like the
IFFT's.

The clock set-up now sizes the units' gates to x4 (the switch's gates stay
x2) and BUFx8 is out of the tree's cell list. The clock report at SS, from
run 22 to run 25 (the insertion figures with the corrected switch stage of
the clock pulse record):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 25
     - Limit
   * - gate and leaf
     - 78.4 ps
     - 65.1 ps
     - 70 ps (plan)
   * - insertion
     - 359.3 ps
     - 327.5 ps
     - 350 ps
   * - skew
     - 43.0 ps
     - 27.5 ps
     - 80 ps
   * - trunk
     - 252.8 ps
     - 220.9 ps
     - 110 ps (plan)
   * - clk_hi to clk_lo match
     - 0.5 ps
     - 0.5 ps
     - 20 ps

Run 23 had the clock change alone and gave the same clock figures within
1.5 ps. The worst gate-and-leaf sink is now behind the rotator's gate; at TT
and FF the stage is 48.2 and 39.2 ps. The trunk still misses the plan's
budget, for the cause given above.
