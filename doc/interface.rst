Ibiza-PRS interface
===================

This document gives what you see at the ports and registers of
``ibiza_prs``, fully enough to drive and check the block. The structure and the
arithmetic behind it are in the Ibiza-PRS design plan.

Ports
-----

Every input is driven by a BUFx2_ASAP7_75t_R and every output sees 5 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_hi
     - in
     - 1
     -
     - main PLL clock, 1228.8 MHz
   * - clk_lo
     - in
     - 1
     -
     - low-power PLL clock, 614.4 MHz
   * - clk_sel
     - in
     - 1
     - async
     - 0 selects clk_hi (full rate), 1 selects clk_lo (half rate)
   * - aclk
     - in
     - 1
     -
     - AXI clock, 614.4 MHz
   * - clk_sleep
     - in
     - 1
     -
     - sleep oscillator, 32.768 kHz
   * - scan_clk
     - in
     - 1
     -
     - test clock, 100 MHz
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - aresetn
     - in
     - 1
     - async
     - AXI reset, active low
   * - rst_sleep_n
     - in
     - 1
     - async
     - sleep-domain reset, active low
   * - re_data
     - in
     - 32
     - clk_core
     - RE, I in bits 15:0 and Q in bits 31:16
   * - re_valid
     - in
     - 1
     - clk_core
     - re_data, re_index and re_sos are valid
   * - re_index
     - in
     - 12
     - clk_core
     - grid index k of the RE, 0 .. N-1, DC at N/2
   * - re_sos
     - in
     - 1
     - clk_core
     - with re_valid: this RE is the first of a new symbol
   * - rpt_data
     - out
     - 64
     - clk_core
     - report
   * - rpt_valid
     - out
     - 1
     - clk_core
     - rpt_data is valid
   * - rpt_ready
     - in
     - 1
     - clk_core
     - the report is taken when rpt_valid and rpt_ready are both high
   * - s_axi_*
     - 
     - 
     - aclk
     - AXI4-Lite slave, 12-bit address, 32-bit data, no protection signals
   * - scan_in
     - in
     - 16
     - scan_clk
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - scan_clk
     - scan chain outputs, low until the chains are stitched
   * - scan_en
     - in
     - 1
     - scan_clk
     - shift enable
   * - test_mode
     - in
     - 1
     - static
     - test mode: scan_clk drives every register

clk_core is clk_hi (full rate) or clk_lo (half rate), switched inside the
block. The RE and report ports are timed to clk_core because the FFT and the
report consumer switch with it.

RE input
~~~~~~~~

At most one RE arrives per cycle, and there is no backpressure. An RE with
re_sos high starts a new symbol. Within a symbol re_index must rise strictly;
an RE whose index is not above that of the last RE taken in its symbol is
dropped and sets RE_ORDER in STATUS. REs are taken only while a window is
active, from its first re_sos on, and never while the core is in reset. An RE
that the FFT does not deliver reads as 0. The grid index counts subcarriers
from the lower edge of the grid, with DC at N/2.

Report output
~~~~~~~~~~~~~

A report is presented with rpt_valid high and held until rpt_ready is high at
a rising edge of clk_core. Reports come out in TRP order after the end of each
window, one for each TRP that accumulated at least one profile. A window in
which no TRP did gives no report, and from release 1.1 it sets EMPTY_WINDOW
in STATUS. The end-of-window steps find the report of every TRP first and
release them together, so rpt_valid rises only after the last one is found.
The profile store is written after the release.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:61
     - TRP
   * - 60
     - drift prediction valid for the window
   * - 59:56
     - accumulator exponent E
   * - 55:48
     - first arrival τ_first
   * - 47:40
     - peak τ_peak
   * - 39:32
     - number of profiles accumulated (saturates at 255)
   * - 31:0
     - peak power P_max

The queue holds eight reports, the one on rpt_data and those not yet
released included. A report that finds the queue full is dropped, and the
window's drops are counted in REPORT_DROPS at the release.

Registers
---------

Addresses are byte addresses. Accesses must be 32 bits wide and aligned;
s_axi_wstrb selects the bytes written. Unmapped addresses read as 0, ignore
writes and answer OKAY. Bits that the tables do not list read as 0, and
writes to them are ignored. A write to an RO register, PS_WINDOW included, is
ignored and answers OKAY, also while the core is unavailable. STATUS_CLR reads
as 0. Registers marked *core* need clk_core: every access to CMD and every
read of PS_WINDOW answers SLVERR while the core is in reset, while aresetn is
low, while clk_core is stopped, or while the block recovers from a stopped
clock (STATUS.CORE_READY low). When clk_core stops, CORE_READY falls within
21 aclk cycles after its last rising edge. A read that is still waiting then
is answered one aclk cycle later, and a write to CMD within nine. A core
access answered SLVERR because the core is unavailable sets no sticky bit.

A core access is answered within 20 aclk cycles of its acceptance at full
rate and 32 at half rate while clk_core runs, and within 54 when it waits for
an access of the other channel. An access during which clk_core stops or the
core is reset is answered within 46 aclk cycles at full rate and 57 at half
rate, and within 78 behind an access of the other channel.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x49505253
     - block identifier
   * - 0x004
     - CMD
     - WO, core
     - 0
     - bit 0 COMMIT, bit 1 START, bit 2 END. Reads return 0
   * - 0x008
     - STATUS
     - RO
     - see below
     - live and sticky status
   * - 0x00C
     - STATUS_CLR
     - W1C
     -
     - writing 1 clears the sticky bit of the same position in STATUS
   * - 0x010
     - WINDOW_CFG
     - RW
     - 0
     - 7:0 symbol count S (0: until END), 11:8 threshold shift, 16:12 start
       slot slot0 (0 .. 19), 23:20 start symbol l0 (0 .. 13)
   * - 0x014
     - DRIFT_CFG
     - RW
     - 0
     - bit 0 drift correction enable, bit 1 measurement enable, 4:2 m
       (2^m sleep periods, 0 .. 6, and 7 must not be written), 9:5 gain
       shift g, 14:12 reference TRP
   * - 0x018
     - PS_REGION
     - RW
     - 0
     - bit 0: region of the profile store seen in the read window
   * - 0x01C
     - REPORT_DROPS
     - RO
     - 0
     - reports dropped (16 bits, saturating), cleared by a core reset
   * - 0x020
     - WINDOW_COUNT
     - RO
     - 0
     - windows completed (16 bits), cleared by a core reset
   * - 0x024
     - PERIOD
     - RO
     - 0x927C0000
     - sleep period estimate P_s, clk_hi cycles with 16 fractional bits
   * - 0x028
     - PHASE_STEP
     - RO
     - 0
     - Δφ of the current or last window
   * - 0x02C
     - DRIFT
     - RO
     - 0
     - bits 47:16 of the predicted drift d of the current or last window
   * - 0x030
     - MAX_PROFILE
     - RO
     - 0
     - longest profile in clk_core cycles since the core reset. It reads
       7,719 once a full-rate profile has completed, 4,135 while only
       half-rate profiles have, and 0 before the first
   * - 0x100 + 16t
     - TRP_CTRL(t)
     - RW
     - 0
     - bit 0 enable, 2:1 comb (0: 2, 1: 4, 2: 6, 3: 12), 7:4 comb offset,
       11:8 l_start, 13:12 L_PRS (0: 2, 1: 4, 2: 6, 3: 12)
   * - 0x104 + 16t
     - TRP_SEQ(t)
     - RW
     - 0
     - 11:0 sequence identity n_ID
   * - 0x108 + 16t
     - TRP_BAND(t)
     - RW
     - 0
     - 11:0 first subcarrier k_start, 24:16 n_PRB (1 .. 272 in NR, and a
       larger value is accepted when k_start + 12 n_PRB <= 4096)
   * - 0x10C + 16t
     - TRP_WIN(t)
     - RW
     - 0
     - 11:0 window start w_0
   * - 0x800 .. 0xFFF
     - PS_WINDOW
     - RO, core
     -
     - profile-store word {PS_REGION, a[10:4]}, bits 32 a[3:2] + 31 .. 32 a[3:2]

STATUS:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Kind
     - Meaning
   * - 0
     - CORE_READY
     - live
     - the core is out of reset, clk_core runs, and core accesses are served
   * - 1
     - CLK_LO_ACTIVE
     - live
     - clk_core is taken from clk_lo
   * - 2
     - WINDOW_ACTIVE
     - live
     - a window is in progress, from its START until its end-of-window steps
       are done or it is aborted
   * - 3
     - PREDICTION_INVALID
     - live
     - the current or last window had no valid drift prediction. It reads
       1 after a core reset until the first window start
   * - 8
     - WINDOW_DONE
     - sticky
     - a window completed its end-of-window steps
   * - 9
     - COMMIT_REFUSED
     - sticky
     - a commit was refused
   * - 10
     - OVERRUN
     - sticky
     - a symbol boundary came before every TRP of the previous symbol had
       passed its load step
   * - 11
     - RE_ORDER
     - sticky
     - an RE was dropped for its index
   * - 12
     - CLK_ABORT
     - sticky
     - clk_sel changed during a window before its reports were released,
       and the window was aborted
   * - 13
     - SLEEP_RESTART
     - sticky
     - the sleep domain was reset since the last window start
   * - 14
     - REPORT_DROP
     - sticky
     - a report was dropped
   * - 15
     - EMPTY_WINDOW
     - sticky
     - a window completed its end-of-window steps with no report, because
       no TRP accumulated a profile in it. Present from release 1.1.
       Release 1.0 reads it as 0

The live and sticky core bits and the RO core counters reach aclk through a
held status word, so they lag the core by up to 16 aclk cycles. The word
keeps crossing while aresetn is low, so the same lag holds from the first
beat accepted after the release. DRIFT and
PHASE_STEP of a window read their new values within 120 aclk cycles after
its START is answered. Sticky bits
are held in the aclk domain and cleared by STATUS_CLR or aresetn, and an
event that reaches aclk while aresetn is low sets none.

Commands
~~~~~~~~

A write to CMD is answered after the core has decided on it. BRESP is OKAY
when every command bit that was set was accepted, and SLVERR otherwise.
Commands act in the order COMMIT, START, END, at the edge that raises the
answer and the two edges after it. A command whose decision was taken when
clk_core stopped is answered from that decision and acts when clk_core
restarts. Otherwise a command answered SLVERR has no effect.

* COMMIT copies the shadow registers (WINDOW_CFG, DRIFT_CFG and the TRP
  registers) into holding registers in aclk, then into the working set in
  clk_core. It is refused, and the working set is kept, while a window is
  active, when slot0 > 19 or l0 > 13, when more than four enabled TRPs occupy
  one symbol of the slot, or when an enabled TRP has k_start + 12 n_PRB >
  4096, n_PRB = 0, l_start > 13, or a comb offset not below its comb size.
* START starts a window with the working set. It is refused while a window is
  active, or when no commit has been accepted since the core reset.
* END ends the active window at a final symbol boundary. It is refused when
  no window is active. END after the window's last symbol boundary, while its
  last symbol and end-of-window steps run, is accepted and does nothing. END
  before the window's first re_sos ends it with no symbol, so the window is
  empty.

Profile-store reads
~~~~~~~~~~~~~~~~~~~

A read of PS_WINDOW is answered after the core has read the macro, with
RRESP OKAY, or with SLVERR when the core is unavailable.
End-of-window compression has priority over these reads. A read of a word
that the compression is writing returns either the old or the new word: the
order is free, so read after WINDOW_DONE.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write and read of one register accepted at the same edge
     - the read returns the value before the write
   * - COMMIT during a window
     - refused, COMMIT_REFUSED set, the window continues unchanged
   * - a fifth TRP in one symbol
     - the commit is refused
   * - profile-store read during compression
     - old or new word, order free
   * - report queue full
     - the report is dropped and counted
   * - RE index not above that of the last RE taken in its symbol
     - the RE is dropped, RE_ORDER set
   * - symbol boundary before every TRP of the previous symbol has passed
       its load step
     - the TRP in its Gold initialisation or load step is abandoned, the
       TRPs not yet started are skipped, a TRP past its load step completes,
       and OVERRUN is set. A boundary that finds only a TRP past its load
       step lets it complete and sets nothing. A boundary that comes before
       the scheduler has started on the previous symbol sets OVERRUN also
       when that symbol holds no TRP
   * - END and a re_sos at about the same time
     - order free. The re_sos either starts a last symbol that END then ends
       at once, as a boundary before the previous symbol has been processed,
       or it comes after the end and is ignored
   * - clk_sel change during a window
     - before the window's reports are released, the window is aborted at
       once and CLK_ABORT is set. It gives no report, writes no profile-store
       word and does not update the drift predictor. From the release on, the
       change does not abort the window: the compression completes at the new
       rate and WINDOW_DONE is set. clk_sel is synchronised to clk_core, so a
       change in the last three clk_core cycles before the release may let
       the window complete
   * - START during a window, END outside one
     - refused

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What a reset of this domain alone does
   * - rst_core_n
     - clk_core stops after its current high phase. Core units idle, RE
       buffer halves and report queue empty, rpt_valid low, RE input ignored.
       The drift predictor returns to its reset state, so PERIOD, PHASE_STEP
       and DRIFT read their reset values. The profile store and
       the working set keep their values. Accesses that need the core answer SLVERR until CORE_READY is
       set
   * - aresetn
     - AXI ready and valid outputs low, shadow registers and sticky bits to
       their defaults. The holding registers and the core's working set keep
       their values, so a window in progress completes unchanged
   * - rst_sleep_n
     - sleep counter to zero, and SLEEP_RESTART is raised at the next window
       start, also when that window starts while rst_sleep_n is low or within
       the first clk_sleep edges after the release (see First transfer after
       a reset). That window's drift prediction is invalid, and no rotation
       is applied until a new measurement has completed

First transfer after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* aresetn: s_axi_awready, s_axi_wready and s_axi_arready are low while
  aresetn is low and stay low at the first four rising edges of aclk after it
  rises. A beat presented from then on is accepted at the fifth rising edge
  after the release.
* rst_core_n: clk_core restarts within four cycles of the selected clock
  after the release, and the fifth edge of clk_core is the first out of reset.
  CORE_READY rises within 24 aclk cycles after that; until then a core access
  answers SLVERR. rpt_valid stays low until a report is queued, and REs are
  taken only after a START has been accepted.
* rst_sleep_n: the sleep counter becomes 1 at the fifth clk_sleep edge after
  the release. SLEEP_RESTART follows the table below.

The sleep reset reaches the sleep domain through a synchroniser and two delay
registers without a reset, all clocked by clk_sleep, and rst_sleep_n holds the
restart pending directly while it is low. Clock edges below are rising edges
of clk_sleep, counted from the release. With clk_sleep running, that is with
at least two edges while rst_sleep_n is low, the restart is pending from the
assertion on, and the synchronised reset holds it until the fourth edge. The
first window start from the assertion on raises SLEEP_RESTART and requests a
clear. The sleep domain takes that request from the fifth edge on, so the
restart ends at the seventh edge, or at the third edge after that start if the
start is later. The core sees the end in its next four clk_core cycles. A
window that starts within four clk_core cycles of the assertion may not raise
SLEEP_RESTART, and the next start then raises it. No
other window start raises SLEEP_RESTART before the next assertion of
rst_sleep_n, except that a core reset before a raised restart has ended can
leave it pending, so the next window start may raise SLEEP_RESTART again.

.. list-table::
   :header-rows: 1

   * - Window start, with clk_sleep running
     - SLEEP_RESTART at the start
     - Restart ends at
   * - while rst_sleep_n is low
     - raised
     - the seventh edge
   * - after the release, before the first edge
     - raised
     - the seventh edge
   * - after the first, second or third edge, before the fourth
     - raised
     - the seventh edge
   * - from the fourth edge on, the first start since the assertion
     - raised
     - the third edge after the start
   * - any further start before the next assertion, with no core reset
       before the restart ended
     - not raised
     -

A start within a setup time of an edge can move the end one edge later.

With fewer than two edges while rst_sleep_n is low, the delay registers keep
their earlier values, which are undefined after power-up. A window that starts
while rst_sleep_n is low still raises SLEEP_RESTART. After the release the
restart is defined only from the second edge when clk_sleep gave no edge
during the reset, and from the first edge when it gave one. A window that
starts earlier may or may not raise SLEEP_RESTART. The first start after that
edge raises it if no earlier start since the assertion has, and may raise it
a second time if one has.

Integration rules
-----------------

* Keep both clk_hi and clk_lo running from a change of clk_sel, and from the
  assertion of rst_core_n, until four cycles of clk_lo have passed. Change
  clk_sel only between windows. Stop clk_core only between windows.
* Hold rst_core_n low for at least four cycles of clk_lo with both clocks
  running at power-up.
* Hold aresetn low for at least two rising edges of aclk.
* Deliver every RE of a symbol within one symbol time of its re_sos.
* Read the profile store after WINDOW_DONE.
* After a window start has raised SLEEP_RESTART, keep rst_sleep_n high until
  the restart has ended (see First transfer after a reset) and clk_core has
  run for four cycles after that edge. A sleep reset asserted earlier is not
  reported. No later window start raises SLEEP_RESTART for it, and a later
  window can take a drift prediction across it.
