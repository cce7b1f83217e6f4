Own checks on bad inputs
========================

Each of the project's own checks was run once on an input with a known
fault, to see that it fails. The inputs were changed copies of ``rtl/``, of
the placed and final DEF of run 14, and of the final netlist of a layout
built between runs 13 and 14 (the same RTL, with an earlier scan stitch).
None of them is kept in the repository. The clock report was shown failing on a changed tree in
run 8 (see the clock tree and routing record).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``make unit``
     - ``pwr_queue`` reports itself non-empty only from two entries
       (``count > 1``)
     - ``unit: failed: pwr_tb seed 1, pwr_vectors seed 1``, 14 passed and
       2 failed
   * - ``make xcheck``
     - ``pwr_queue`` count left out of the reset
     - ``375308 samples of 22 control outputs, 375320 errors``
       (``rpt_valid=x`` from the first edge after release)
   * - ``make scan-shift``
     - final netlist with the SI pin of
       ``u_ctx.u_load.pick_re[1][17]`` (end of chain 6) tied low
     - chain 6 trace, stitch and shift fail: ``not in a chain:
       u_ctx.u_load.pick_re[1][17]``, ``scan_out[6] never follows
       scan_in[6]``, 30 passed and 3 failed
   * - ``make gatesim``
     - final netlist with the D pin of ``u_re_buf.item_data[23]`` tied low
     - ``workload FAIL``, report 0 power ``0079619e`` expected, ``00796ded``
       read
   * - ``make equivalence``
     - placed netlist with the D pin of ``u_pwr.acc_read_addr[0]`` tied
       low
     - no proof (``INCONCLUSIVE``, exit 2: no relation between the
       registers was found), so the target fails; the checker gave no
       counterexample
   * - ``make check-floorplan``
     - placed DEF with ``re_valid`` moved to the south edge
     - ``FAIL  pin sides and layers of 261 pins: re_valid on the south
       edge on M7``
   * - ``make slvt-share``
     - final DEF with every LVT and RVT cell renamed to its SLVT twin
     - ``FAIL  slvt_share: 100.0% of 83239 cells, limit 28%``
   * - ``make utilization``
     - final DEF with the die 25% wider
     - ``FAIL  utilization: 42.1% against 53% +- 3``
   * - ``make ir-drop``
     - final layout of run 15 with the VDD straps on M5 and M6 removed
       (97 shapes)
     - the grid's connectivity check stops the script (``PSM-0069``, 236,986
       cells cut off from VDD), exit 1
   * - ``make ir-drop``
     - a workload dump cut after its header, so that it holds no activity
     - ``IR drop: 0 of 17252 register outputs take their activity from
       header_only.vcd``, ``FAIL  ir: register outputs without activity from
       the workload``
   * - ``make check-view-sdc``
     - run 15's full.sdc, which sources the sign-off command's SDC procedures, beside the
       views' netlist and SPEF
     - ``FAIL  view_sdc/full``: ``Error: full.sdc sources
       /opt/signoff/sdc.tcl, which is not one of the views``
   * - ``make check-abstract``
     - full SS model of the run 15 layout, written with the constraints of
       commit 61521c2 (within the limits as written), with the first setup
       entry of ``re_valid`` lowered by 10 ps
     - ``FAIL  abstract/full/SS``: ``re_valid clk_hi setup rise: model
       -106.9 ps, flat -97.0 ps, -9.9 optimistic``
   * - ``make check-abstract`` on every port arc
     - shift SS model of run 22 with the hold group of ``scan_en`` removed,
       the first setup entry of ``scan_in[3]`` lowered by 10 ps and the
       late clock-to-output group of ``scan_out[1]`` related to clk_hi in
       place of scan_clk (``make check-abstract-shift-SS MODEL=...``)
     - ``FAIL  abstract/shift/SS``: ``scan_en scan_clk hold_rising rise:
       flat 168.0 ps, no arc in the model``, ``scan_in[3] scan_clk
       setup_rising rise: model -134.7 ps, flat -124.7 ps, -10.0
       optimistic``, ``scan_out[1] clk_hi late_rising rise: model 481.1 ps,
       no flat path`` and ``scan_out[1] scan_clk late_rising rise: flat
       481.2 ps, no arc in the model``, 7 failures in all
   * - ``make check-lef``
     - the views' LEF with the ``re_valid`` pin moved from M7 to M6
     - ``FAIL  pin shapes of 263 pins: re_valid differs`` and ``FAIL  pin
       sides and layers of 261 pins: re_valid on the north edge on M6``
   * - ``make clock-paths``
     - final layout of run 18 with the constraints of run 17, whose stop sits
       on the core select's output pin
     - ``FAIL  full: STA-1062``, and in each mode ``a clk_core clock path
       misses the clk_hi port`` (clk_lo, scan_clk); in the shift mode also
       ``ev_re_order$_SDFFE_PP0P_ is clocked by clk_hi as well as clk_core``
   * - ``make clock-report``, shortest pulse
     - final database of run 22 with ``u_clk.u_mux.u_merge`` swapped for
       OR2x4_ASAP7_75t_L
     - ``FAIL  pulse/full/typical/switch``: ``fall less rise +7.2 ps late``,
       ``shortest low 399.7 ps`` (403.0 ps and a pass on run 22), and +14.5
       ps at the switch output at SS
   * - ``make clock-report``, shortest pulse
     - run 22 with a copy of the half-mode constraints that gives clk_lo
       395 ps high (``-waveform {0 395}``)
     - ``FAIL  pulse/half/slow/switch``: ``from clk_lo at 395.0 ps high``,
       ``shortest high 399.0 ps``, and five of the six half-mode pulse lines
       fail
   * - ``make clock-report``, shortest pulse
     - run 22's sink tables with the late fall of one sink left empty
     - ``FAIL  pulse/full/typical: edge figures missing or unreadable at
       u_regs.u_core.u_axi_sync.second$_DFF_PN0_/CLK`` and ``FAIL
       pulse/bench/typical: needs the edge figures of both legs``
   * - ``make scan-shift-final``
     - final netlist of run 20 with spare flip-flop ``spare_ctx_0_sdfhx1_0``'s
       SI on scan_en in place of its tie cell
     - ``scan: spares FAIL  40 spare flip-flops off the chains with their
       inputs tied low; not tied: spare_ctx_0_sdfhx1_0``
   * - ``make check-floorplan``
     - placed DEF of commit 21fb6ff with the tie cell taken off the SI net of
       ``spare_ctx_0_sdfhx1_0``
     - ``FAIL  spare flip-flops tied off (40): spare_ctx_0_sdfhx1_0``
   * - ``make bench-checks``, ``one_write_per_word``
     - copy of ``rtl/`` with mutant 6 (``flush`` of ``re_buf`` on every new
       word index, accepted or not)
     - every run fails: ``RE buffer: bank write 0100 repeats a word already
       written in this symbol``; ``make unit`` fails ``re_buf_tb``
   * - ``make bench-checks``, ``eow_reset``
     - copy of ``rtl/`` with mutant 103 (``eow_trp`` of ``pwr`` not cleared
       by the core reset)
     - every run fails: ``power unit: end-of-window state 0, TRP x, count 0
       after a core reset``; ``make unit`` fails ``pwr_tb``
   * - ``make bench-checks``, ``gate_closed_when_idle``
     - copy of ``rtl/`` with mutant 110 (``busy`` of ``pwr_tap`` inverted)
     - every run fails: ``power unit: accumulator clock gate open with no tap
       for 12 cycles and no end-of-window step``; ``make unit`` fails
       ``pwr_tb``

The other checks pass on their unchanged inputs and on the layouts of runs 14
and 15 (``make clock-paths`` on run 18). The view checks ran on the run 15
layout first: ``make check-view-sdc`` passed there, ``make check-lef`` failed
on the supply pins, which also held the M1 and M2 rail ends, and ``make
check-abstract`` passed on the models written with the constraints of commit
61521c2 and failed on those written with the constraints of run 15, which
miss the clock switch's latency (see the hand-off views record). On run 20,
whose supply pins are the M7 straps alone, ``make check-views`` passes in
full, and so it does on run 22 with the shift models and every port arc
compared. The shortest-pulse lines of ``make clock-report`` fail on run 22
itself at every corner (see the record of the shortest clk_core pulse). Note
that the equivalence checker ends a faulty netlist with
no proof rather than a counterexample, which still fails the target but
does not point at the fault.
