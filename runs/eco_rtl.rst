EMPTY_WINDOW in release 1.1
===========================

Release 1.1 adds STATUS bit 15, EMPTY_WINDOW. A window sets it when it
completes its end-of-window steps with no report, because no TRP accumulated
a profile in it. The bit is sticky like bits 8 to 14, reaches aclk in the
same held status word and is cleared by STATUS_CLR bit 15 or aresetn. The
frozen RTL of release 1.0 is not touched. The change is ``eco/rtl.patch``,
with patches of the model, the bench and the cases beside it.

The change has no toggle of its own. ``pwr`` already holds ``has_profile``
for each TRP from the window start to the next, so its 8-input NOR is the
empty level, ``window_empty``. The core side of the registers takes that
level in the one cycle in which it sees the flip of ``ev_window_done``, which
comes at least two cycles before the next window start can clear
``has_profile``. From there the bit follows the six existing events: a
pending flag keeps it until the next status word is sampled, one more bit of
the held word carries it to aclk, and one more sticky bit keeps it there. A
new toggle would have cost two more registers (the toggle in ``pwr`` and its
last value in ``axi_regs_core``) and two XORs. The new field
``ev_empty_window`` is the first of ``core_status_t``, so that every field
of release 1.0 keeps its bit position and every register of release 1.0 its
name.

Registers and logic
-------------------

.. list-table:: New registers
   :header-rows: 1

   * - Register
     - Clock, reset
     - Next value
   * - ``u_regs.u_core.event_pending[6]``
     - clk_core, ``core_rst``
     - 0 while ``status_sample``, else ``event_word[6]``
   * - ``u_regs.u_core.status_held.ev_empty_window``
       (``status_held[152]``)
     - clk_core, ``core_rst``
     - ``event_word[6]`` while ``status_sample``, else held
   * - ``u_regs.u_bus.sticky[7]``
     - aclk, ``axi_rst``
     - ``(sticky[7] & ~sticky_clear[7]) | sticky_set[7]``

.. list-table:: New and changed logic
   :header-rows: 1

   * - Unit
     - Term
   * - ``u_pwr``
     - new output ``window_empty = ~|has_profile[7:0]``
   * - top
     - ``core_status.ev_empty_window = window_empty``
   * - ``u_regs.u_core``
     - ``event_word[6] = event_pending[6] | (event_change[0] &
       core_status.ev_empty_window)``, where ``event_change[0] =
       ev_window_done ^ event_toggle_last[0]`` is the existing XOR of the
       WINDOW_DONE event
   * - ``u_regs.u_bus``
     - ``sticky_set[7] = status_take & status_held.ev_empty_window``
   * - ``u_regs.u_bus``
     - ``sticky_clear[7] = write_plain & (aw_word == STATUS_CLR) &
       w_strb[1] & w_data[15]``, the existing enable of bits 14 to 8 with
       data bit 15
   * - ``u_regs.u_bus``
     - read data bit 15 of STATUS: ``sticky[7]`` in the read multiplexer,
       beside the bit-15 terms of the other registers

The patch also writes out the comb tables of ``ctx`` to 2^n entries
(``t6[6:7]`` = 0 and 7, ``t12[12:15]`` = 3, 11, 4 and 10), the values that
release 1.0's gates give where the text of release 1.0 reads past the
tables' ends and gives x. No PRS of at most 12 symbols reads them. Without
them a synthesis of the patched text may fill those x otherwise than
release 1.0's did, and the metal-only change of release 1.0's layout could
not be proved equal to the text (see the record of the release 1.1 layout
ECO, Function).

``status_copy`` grows by the same field, but nothing reads it, as nothing
reads its six event bits in release 1.0. Synthesis removes all seven. The
held word crosses to aclk under the existing crossing entry of
``u_regs.u_core.status_held``, and the clk_core to aclk constraints cover the
new path as they cover the other bits. Neither needs a change.

A synthesis of the patched copy with the project's script confirms the
registers: 15,322 against 15,317 for release 1.0, namely ``u_regs.u_bus.sticky[7]``,
``u_regs.u_core.event_pending[6]``, ``u_regs.u_core.status_held[152]`` and two
bits of ``u_ifft.u_select.words`` ([538] and [540]). Those two come from
synthesis itself, which keeps them for the patched RTL and removes them for
release 1.0, although the IFFT's RTL is the same. A second synthesis of release
1.0 gave the same 15,317 registers again. The cell count of a fresh synthesis
is no measure of the ECO: it went from 71,367 to 74,920, 1,877 of them in
``u_ifft``, and the worst path moved from -122.7 ps to -244.0 ps in the IFFT
twiddle ROMs (ideal clocks, before layout).

Runs
----

``make eco-sources`` applies every patch with no offset or fuzz. ``make
eco-test`` then ran in the copy, on CPUs 12 to 14:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 sources (``make test`` steps)
     - Patched copy (``make eco-test``)
   * - model tests
     - 67 passed
     - 69 passed (``test_empty_window``, case ``empty``)
   * - unit benches and their model records
     - 16 passed, 0 failed
     - 16 passed, 0 failed
   * - X check
     - 375,308 samples of 22 control outputs, 0 errors
     - 375,308 samples of 22 control outputs, 0 errors
   * - top-level bench with the bound checks
     - 10 of 10 runs pass
     - 13 of 13 runs pass

The same thirteen runs also pass when built with Verilator, as the sign-off
builds its bench, at seed 1. The three new runs pass there at seeds 2 to 9
as well. They take 0.5 s (``empty_window``), 3.2 s (``reported``) and
1.0 s (``empty_clear``).

The sign-off allows twelve runs, so ``empty_clear`` was then folded into
``empty_window``, which runs it after its own steps from a second power-up,
and the bench takes the case folder from ``+cases``, since the sign-off runs
it from the project's top. The figures above are of the thirteen runs. The
twelve runs pass in the sign-off of release 1.1 (run 28: bench 19 of 19,
gate simulation 24 of 24) and in ``make eco-test``.

``make eco-runs-1.0`` runs the three new runs against the frozen ``rtl/``.
Each ends in BENCH FAIL, and its first error is::

   88876 ns  empty_window: ERROR empty: EMPTY_WINDOW is 0 after the status lag, expected 1 (STATUS 0000000b)
   532937 ns  reported: ERROR empty: EMPTY_WINDOW is 0 after the status lag, expected 1 (STATUS 0000200b)
   75107 ns  empty_clear: ERROR window 1: EMPTY_WINDOW is 0 after the status lag, expected 1 (STATUS 0000010b)

The checks of ``reported`` that windows with reports leave the bit at 0
pass on release 1.0 by nature. The run fails there only at its empty window
and at the window after it, which must leave the bit set.

The W1C within the lag
~~~~~~~~~~~~~~~~~~~~~~

In ``empty_clear`` window 1 gives 2,087 core cycles from the window's end
to WINDOW_DONE at aclk. In window 2 the bench writes the W1C of bit 15 after
the end and stops aclk after the edge that takes it, for 5,174 core cycles.
A probe run (a monitor of ``u_regs`` added to the file list for one run, not
kept) printed, in ns::

   150129.5  empty event in the core
   155184.4  clear of bit 15: sticky 1, core pending 1
   155200.6  set of bit 15 at aclk

So the clear acted while window 2's set waited in the core, and wiped window
1's bit, and the set arrived ten aclk cycles later. The run reads bit 15 as 1
and WINDOW_DONE as 1 after the lag.

Faulty copies
-------------

The new runs were run on changed copies of the patched RTL (none kept):

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - every window sets EMPTY_WINDOW (the empty level left out)
     - ``reported`` fails: ``eight: EMPTY_WINDOW is 1 after the status lag,
       expected 0``
   * - STATUS_CLR clears bit 15 without byte 1 of the strobe
     - ``empty_window`` fails: ``after W1C of the other bits: EMPTY_WINDOW
       is 0 after the status lag, expected 1``
   * - no pending flag, so the bit reaches the held word only when the
       event falls in the sampling cycle
     - all three fail, ``empty_clear`` also with ``window 2: EMPTY_WINDOW
       lost to a W1C within the status lag``
   * - the empty level takes TRPs 0 to 6 only
     - ``reported`` fails: ``TRP 7 alone: EMPTY_WINDOW is 1 after the status
       lag, expected 0``

A first run of ``reported`` compared every sticky bit after a W1C of bit 15
and failed on SLEEP_RESTART, which the first window start after power-up
sets. The run now reads bit 15 alone there.

Not run
-------

* The layout side is in the record of the release 1.1 layout ECO, and the
  sign-off of the patched copy in its run 28.
* No run writes a W1C of bit 15 in the very aclk cycle in which the set
  arrives. The RTL keeps a set of that cycle, as for the other sticky bits,
  but only by reading.
* No run has a window with symbols in which an overrun abandons every
  TRP, so that it ends with no profile.
