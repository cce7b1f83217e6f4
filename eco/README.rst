Release 1.1 patches
===================

Release 1.1 adds STATUS bit 15, EMPTY_WINDOW. The RTL, bench, model and
cases of release 1.0 stay frozen as they are, and the change is kept here as
patches that the Makefile applies to a copy of them. The interface document
is edited in place and marks bit 15 as present from release 1.1.

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``rtl.patch``
     - ``ibiza_pkg``, ``pwr``, ``ibiza_prs``, ``axi_regs_core`` and
       ``axi_regs_bus``: the empty level, one more pending flag and held
       bit on the core side, sticky bit 15 on the aclk side; ``ctx``: the
       comb tables' entries past the comb size, written out with the values
       of release 1.0's gates
   * - ``model.patch``
     - the model's empty rule, the key ``empty_window`` and the case
       ``empty`` in the case generator, and their tests
   * - ``tb.patch``
     - the top-level runs ``empty_window`` and ``reported`` (listed in
       ``design.json``, twelve runs in all), bit 15 in the bench's sticky
       mask, the plusarg ``+cases`` for the folder of the case files, the
       unit benches of the registers and of ``pwr``, and the bench guide
   * - ``cases.patch``
     - the case files that the patched generator writes, made by ``make
       eco-cases``
   * - ``cases_guide.patch``
     - the guide of the testbench cases

Each patch starts with a few lines on what it changes and applies with
``patch -p1`` from the top of the repository.

Building and checking
---------------------

``make eco-sources`` copies ``rtl/``, ``tb/``, ``model/``, ``tests/``,
``design.json`` and the unit-bench runner into ``build/eco/src/`` and applies
the patches there in the order of the table. A patch that needs an offset or
fuzz fails the target, so a patch that has drifted from the frozen sources is
seen at once.

``make eco-test`` then runs, in the copy, the model's tests, the unit
benches, the X check and the top-level bench with the checks bound into the
units, with the project's own targets (``model-test``, ``unit``,
``xcheck``, ``bench-checks``). Their logs are in ``build/eco/checks/``.

``make eco-runs-1.0`` runs the two new runs of the patched bench against
the frozen ``rtl/``. It passes only when each of them ends in BENCH FAIL
with an error on EMPTY_WINDOW, and prints the first such error.

After a change to ``model.patch``, run ``make eco-cases`` to write
``cases.patch`` again, and commit both.

The run record EMPTY_WINDOW in release 1.1 gives the registers and logic
that the change adds and the results of these targets.

Layout
------

The layout of release 1.1 is release 1.0's final layout with the new logic
wired from its spare cells, so that only metal and vias change.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make eco-synth``
     - synthesizes the patched copy into ``build/eco/synth/``, the
       reference for the mapping and the hints of the equivalence check
   * - ``make eco-layout``
     - copies ``6_final.odb``, ``.def``, ``.v`` and ``.sdc`` from
       ``ECO_BASE`` (the flow's results by default) into
       ``build/eco/start/``, runs ``flow/eco_1_1.tcl``, which writes the
       fill stage of the flow's variant ``eco_1_1``, lets the flow's final
       stage and GDS step write the final database, DEF, netlist, SPEF and
       GDS there, then runs ``eco-layout-check``
   * - ``make eco-layout-check``
     - compares the two DEFs: no cell added, removed, resized or moved, the
       same power grid, and connections changed only on the nets that the
       ECO script lists
   * - ``make eco-timing``
     - extracts and times the start and the ECO'd layout at SS and FF in
       each mode, a report without a bar (the sign-off judges timing)
   * - ``make eco-equivalence``
     - compares the ECO'd netlist, with the used spare flops renamed to
       their RTL registers in a copy, with the patched RTL
   * - ``make eco-gatesim``
     - runs the new runs and the workload on the ECO'd netlist in the
       patched copy
   * - ``make eco-view-files``, ``make eco-copy-views``
     - write the hand-off views of the ECO'd layout into
       ``build/eco/views/`` and copy the committed ones into ``views/1.1/``
   * - ``make eco-scan-shift-final``, ``eco-clock-report``,
       ``eco-clock-paths``, ``eco-slvt-share``, ``eco-utilization``,
       ``eco-ir-drop``, ``eco-check-views``
     - release 1.0's checks of the final layout, run on the ECO'd layout
       with their results under ``build/eco/``
   * - ``make signoff``
     - all of the above in order, then the sign-off command with
       ``signoff/ibiza_prs_1_1.toml``, whose design file
       ``build/eco/design.json`` (written by ``make eco-sources``) names the
       patched copy

The record of the release 1.1 layout ECO gives the mapping onto the spares
and the results.
