Ibiza-PRS design plan
=====================

Ibiza-PRS measures positioning reference signals (PRS) of up to eight TRPs
during the idle-mode and inactive-mode DRX wake windows of a 5G NR handset
modem. It takes resource elements (REs) from the modem's FFT, descrambles each
TRP's comb, removes the predicted timing drift, turns the comb into a delay
profile with an inverse FFT, accumulates the profile power over the window,
reports the first arrival of each TRP and keeps a compressed copy of the
profiles that survives until the next wake.

The block is one flat layout, ``ibiza_prs``, in the ASAP7 kit with eight
fakeram macros. It runs at 1228.8 MHz at full rate (4096-point grid, 100 MHz
PRS) and at 614.4 MHz at half rate (2048-point grid, 50 MHz PRS). Both rates use
a subcarrier spacing of 30 kHz, so one symbol with its normal cyclic prefix
lasts 4,384 samples: 43,840 cycles of clk_core at full rate and 21,920 at half
rate. The ports and registers are specified in the interface document
(Ibiza-PRS interface); this document gives the internal structure and the
arithmetic that the reference model and the RTL both follow bit for bit.

In what follows N is the grid size (4096 or 2048), K the comb size of a TRP
(2, 4, 6 or 12) and a *tap* one sample of the delay profile (10 cycles of
clk_hi at full rate, 20 at half rate). The grid index k of an RE counts
subcarriers from the lower band edge, with the carrier centre (DC) at
k = N/2, so that a band that covers DC is contiguous.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
     - Memories
   * - u_re_buf
     - re_buf
     - RE capture, staging of eight REs into one word, ping-pong write, word
       reads for the context unit
     - RE buffer, 4 x fakeram7_256x256
   * - u_ctx
     - ctx
     - working set of eight TRPs, symbol scheduler, NR Gold sequence,
       descrambling
     - none
   * - u_rot
     - rot
     - phase ramp for the predicted drift
     - none
   * - u_ifft
     - ifft
     - memory-based radix-4 IFFT, 4096 or 2048 points, block floating point,
       three twiddle multipliers, window unload
     - IFFT store, 2 x fakeram7_256x256
   * - u_pwr
     - pwr
     - tap power, noncoherent accumulation, first arrival, report queue
     - accumulator, 1 x fakeram7_256x256
   * - u_cmp
     - cmp
     - compression of the accumulated profiles into the profile store
     - profile store, 1 x fakeram_256x128
   * - u_drift
     - drift
     - sleep-clock period measurement, drift prediction, rate correction
     - none
   * - u_sleep
     - sleep_cnt
     - free-running Gray-coded sleep counter and restart flag, in clk_sleep
     - none
   * - u_regs
     - axi_regs
     - AXI4-Lite slave, shadow and holding registers, status, profile-store
       read window, crossings to clk_core
     - none
   * - u_clk
     - clk_ctrl
     - glitch-free clk_hi/clk_lo switch, scan_clk test select, test selects of
       aclk and clk_sleep, core reset chain
     - none

Every macro and special cell sits behind a wrapper: ``sram_256x256``,
``sram_256x128``, ``clk_gate`` (ICG cell), ``sync_bits`` (two flip-flops,
three where stated), ``rst_sync`` (asynchronous assertion, synchronous release)
and ``clk_mux`` (the glitch-free switch). Flip-flops use synchronous reset,
because the ASAP7 scan flip-flops have no asynchronous reset; only
``rst_sync`` uses asynchronous reset, and it is not scanned.

The IFFT datapath has four lanes (the top parameter ``LANES`` is 4): one
radix-4 butterfly per cycle. Because every comb has K >= 2, the descrambler
and rotator handle two comb REs per cycle, and the power unit takes the window
at one tap per cycle or more. Two or three lanes cannot keep four TRPs in one
symbol (at two lanes a profile takes about 14,900 cycles), so four is the only
value used.

Memories
--------

fakeram is single-ported, reads one cycle after the address and has no write
mask. Every macro input comes from a register and every macro output is
registered before any logic. The kit's simulation model of fakeram ORs each
write into the old word, so the project keeps plain-write models of both
macros (``tb/models``), which are named as the macros' models for sign-off.
The kit gives fakeram a typical timing view only, so every figure on a path
through a macro carries the 10% derate of a typical-only view and is an
estimate.

.. list-table::
   :header-rows: 1

   * - Memory
     - Word
     - Addressing
   * - RE buffer, banks 0 to 3
     - eight REs, RE j of the word in bits 32j+31:32j, I in the low half
     - half A is banks 0 and 1, half B banks 2 and 3. Subcarrier k of a
       symbol is in bank k[11] of its half, word k[10:3], slot k[2:0]
   * - IFFT store, banks 0 and 1
     - eight complex points, point j in bits 32j+31:32j, real part low
     - one vector of 4096 points (2048 at half rate), layout set per pass by
       the address generator
   * - accumulator
     - eight taps of 32 bits, tap j in bits 32j+31:32j
     - {trp[2:0], tap[7:3]}
   * - profile store
     - one group of 16 taps (see Compression)
     - {region, trp[2:0], group[3:0]}

The RE buffer gathers the REs of one word in a staging register and writes
the word to its bank when an RE of another word is accepted or when the half
is closed. A cycle that does neither writes nothing, so each word of the half
being written is written at most once per symbol.

The profile store has two regions of 128 words. Window w writes region
w mod 2, so the store always holds the last two wake windows. It is never
reset and no reset writes it.

A macro draws its clock power on every clock edge, whether ce_in is high or
not. Each wrapper therefore gates its macro's clock with ce (``u_gate``, see
Scan and clock gating), so that the clock pin sees an edge only in the cycles
that access the macro. The accumulator's wrapper is built without the gate
(``GATED`` at 0), because its clock comes through the power unit's gate. The macro does nothing on an edge with ce_in low, so
the gate changes no function. The registers that drive the address and write
data also keep still while a macro is idle, where that costs no flip-flops.

.. list-table::
   :header-rows: 1

   * - Memory
     - Address
     - Write data
   * - RE buffer, banks 0 to 3
     - loaded only with the bank's access
     - one register for all four banks, loaded only with a write to one of
       them
   * - IFFT store, banks 0 and 1
     - loaded only with the bank's access
     - one register for both banks, loaded only for a load or butterfly
       write, which can fall a cycle before the write or go to the other
       bank
   * - accumulator
     - loaded only with an access
     - loaded when a group completes, one or two cycles before its write
   * - profile store
     - loaded only with an access
     - loaded only with a write

Processing schedule
-------------------

``re_sos`` starts a symbol and swaps the RE buffer halves. While symbol n is
written into one half, the scheduler processes symbol n-1 from the other half,
for each enabled TRP whose PRS occupies that symbol, in TRP order. A commit
that would put more than four TRPs into one symbol is refused.

One profile has these steps. The cycle counts are for full rate, with half
rate in brackets.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - pick of the TRP and Gold sequence initialisation (three cycles of
       pick, three of seed, 1,600 steps at eight steps a cycle, one to start
       the load)
     - 207 (207)
   * - load: RE buffer read, descrambling, rotation, write of 512 (256) words
       to the IFFT store, one half-word a cycle and 16 cycles of pipeline
     - 1,040 (528)
   * - six passes (half rate: one radix-2 pass and five radix-4 passes), each
       of 128 (64) groups of eight cycles and 10 cycles to the last write,
       with 12 cycles or fewer from first read to first write
     - 6 x 1,034 (6 x 522)
   * - unload of the 256-tap window to the power unit, one tap a cycle, with
       four cycles from the first address to the first tap
     - 260 (260)
   * - accumulator write-back tail
     - 8 (8)
   * - total
     - 7,719 (4,135)

The limits are 8,192 cycles (4,352) per profile, so four profiles take at most
32,768 of the 43,840 cycles of a symbol (17,408 of 21,920). The profile time
is measured from the scheduler's start of a TRP to the last accumulator write
of that TRP, and the testbench prints the longest as
``FIGURE profile_cycles_full`` and ``FIGURE profile_cycles_half``.

End of a window
~~~~~~~~~~~~~~~

A window ends on the END command or when the configured number of symbols
has been received. With a symbol count S, the window ends at the first of
these after the S-th ``re_sos``: the next ``re_sos``, or one symbol time
(43,840 or 21,920 cycles) after the S-th ``re_sos``. The FFT must therefore
deliver every RE of a symbol within one symbol time of its ``re_sos``. The end
is a final symbol boundary: it closes the half being written, as a ``re_sos``
would, and the scheduler processes that last symbol. REs after the end are
ignored.

The end-of-window steps start once the scheduler is idle and the last
accumulator write has completed:

1. For each TRP in order that accumulated at least one profile, u_pwr reads
   its 32 accumulator words twice: once to find the peak, once to find the
   first arrival. It puts one report into the queue, held back from rpt_valid.
2. The reports are released together, and u_drift takes the new period
   measurement and then applies the rate correction.
3. u_pwr reads the accumulator words of every TRP a third time, and u_cmp
   compresses the taps into the profile store. A TRP without a profile is
   written as zeros.
4. The window-done status is set, and the window count advances.

A clk_sel change aborts the window only up to the release. The abort drops the
held reports and the drops counted for them, so an aborted window leaves no
report, no profile-store word and no drift update. After the release nothing
in the steps depends on the rate, because u_drift keeps the rate the window
started with for its end steps. Step 3 takes 2,048 cycles and adds 256
cycles for each TRP with a profile to the end-of-window steps.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - clk_hi
     - port
     - 813.802 ps
     - full, half, shift
   * - clk_lo
     - port, asynchronous to clk_hi
     - 1627.604 ps
     - full, half, shift
   * - clk_core
     - generated on the output pin of u_clk's last cell. Master clk_hi in
       full, clk_lo in half, scan_clk in shift
     - as its master
     - full, half, shift
   * - aclk
     - port, asynchronous to clk_core
     - 1627.604 ps
     - full, half
   * - clk_sleep
     - port, asynchronous
     - 30517.578 ns
     - full, half
   * - scan_clk
     - port. It also reaches the aclk and clk_sleep registers through their
       test selects
     - 10 ns
     - shift

The modes are *full* (clk_sel = 0, test_mode = 0), *half* (clk_sel = 1,
test_mode = 0) and *shift* (test_mode = 1, scan_en = 1).

Clock switch
~~~~~~~~~~~~

``clk_sel`` is asynchronous. Each leg of the switch has an enable synchroniser
of two flip-flops on the falling edge of its own clock; the D input of the
first stage is ``want & other_leg_off & rst_core_n``, so ``rst_core_n`` is
data, never an asynchronous reset. The leg therefore turns off only at the end
of a high phase, and turns on only after the other leg is off. clk_core never
carries a pulse shorter than the high phase of clk_hi (407 ps). Both clocks
must run from a change of clk_sel, and from the assertion of rst_core_n, until
the switch has settled (four cycles of clk_lo), because the switch cannot
leave a stopped clock. At power-up both clocks must run while rst_core_n is
low, which flushes the enable flip-flops to 0.

While rst_core_n is low both legs are off and clk_core is stopped. When it
rises, the selected leg turns on after its synchroniser. ``test_mode`` selects
scan_clk after the switch.

The legs' clock gates are merged by a NOR2, and the core select is an AOI22,
so that the clock passes two inverting cells and keeps its polarity. Every
buffer of the tree delays its fall more than its rise, which shortens the
low phase at the sinks, and the inverting pair's own difference goes the
other way. scan_clk enters the select through a NAND2 with test_mode, which
holds the select's B1 input high outside test mode, so that each edge of the
functional clock has one delay through the select. The clock pulse record
gives the window that the tree leaves for the switch and the figures of the
layout.

Core reset chain
~~~~~~~~~~~~~~~~

rst_core_n reaches the clk_core logic through ``rst_sync`` (asynchronous
assertion, release after two clk_core edges) and then two plain clk_core
flip-flops. The synchronous resets of the core use only the output of these
two flip-flops, so an assertion of rst_core_n never reaches a flip-flop's D
input inside its setup window. Because clk_core stops during the reset, the
core sees the reset from the first or second edge after clk_core restarts
through the fourth, and the fifth edge is its first normal one. The core may
run up to two cycles of its old
operation after the restart; these continue the state that it had, so the
profile store is written only at addresses that the interrupted operation was
already writing. RE capture is gated directly by rst_core_n. u_pwr has its
own copy of the chain for the report port, so rpt_valid and the report
queue's pop are low from the assertion of rst_core_n through the fourth
clk_core edge after the restart.

aresetn and rst_sleep_n take the same path in their own domains: a
``rst_sync`` and two plain flip-flops on aclk and on clk_sleep. The AXI ready
and valid outputs drop with aresetn itself, so that they are low for the whole
reset. rst_sleep_n itself forces only the sleep counter's restart flag high
until the counter's own reset takes over, and that reset clears the Gray
count at a clk_sleep edge while the flag is high.

A core reset sets the units idle, empties both RE buffer halves and the
report queue, and returns u_drift to its reset state (period estimate
37,500 x 2^16, no previous start, no measurement, no reference peak). In
u_pwr the end-of-window sequencer returns to idle with its TRP and tap counters
at 0. The profile store and the working set keep their values.

Datapath arithmetic
-------------------

All values are two's complement. ``rshift(v, s)`` is ``(v + 2^(s-1)) >> s``
with an arithmetic shift, and ``v`` for s = 0. ``sat16`` clamps to
[-32768, 32767].

PRS sequence and comb
~~~~~~~~~~~~~~~~~~~~~

For TRP t the window counts symbols g = 14 * slot0 + l0 + i for the i-th
symbol of the window (i from 0), where slot0 and l0 are the window's start
slot and symbol. Then n_s = (g div 14) mod 20 and l = g mod 14. The Gold
sequence c(n) of TS 38.211 section 5.2.1 (N_C = 1600) is initialised with

  c_init = (2^22 * (n_ID div 1024) + 2^10 * (14 n_s + l + 1) * (2 (n_ID mod 1024) + 1) + (n_ID mod 1024)) mod 2^31

as in TS 38.211 section 7.4.1.7.2. The TRP occupies symbol g when
(l - l_start) mod 14 < L_PRS, where l_start and L_PRS (2, 4, 6 or 12) are its
configuration. Its symbol index within the PRS resource is
j = (l - l_start) mod 14, and the comb offset in that symbol is
k' = (k_offset + T_K[j mod K]) mod K, with T_2 = (0, 1),
T_4 = (0, 2, 1, 3), T_6 = (0, 3, 1, 4, 2, 5) and
T_12 = (0, 6, 3, 9, 1, 7, 4, 10, 2, 8, 5, 11).

Comb RE m (m = 0 .. M-1, M = 12 n_PRB / K) lies at grid index
k_m = k_start + m K + k'. Its sequence bits are a = 1 - 2c(2m) and
b = 1 - 2c(2m+1), and the descrambled RE is

  I_d = sat16(rshift(a I + b Q, 1)),  Q_d = sat16(rshift(a Q - b I, 1))

which is the RE times the conjugate of (a + jb) scaled by one half. A sum
of 65,535 or more, which needs a full-scale negative input, saturates.

Rotation
~~~~~~~~

u_drift gives a phase step Δφ (32 bits, in units of 2^-32 turn). For a comb
RE at grid index k, the signed index is k_s = k - N/2, the subcarrier's
offset from DC, and

  θ = (-k_s Δφ) mod 2^32,  ψ = θ >> 22

with the ten-bit ψ addressing the rotation table C(ψ) = round(32767
cos(2πψ/1024)), S(ψ) = round(32767 sin(2πψ/1024)). The rotated RE is

  I_r = sat16(rshift(I_d C - Q_d S, 15)),  Q_r = sat16(rshift(I_d S + Q_d C, 15))

The multiply is applied also when Δφ is 0.

IFFT input
~~~~~~~~~~

The IFFT input vector X has X[k_m] = (I_r, Q_r) for every comb RE of the
TRP in the symbol and 0 elsewhere. An RE that the FFT did not deliver in the
symbol reads as 0. A commit is refused when a TRP's band passes the end of
the full-rate grid (k_start + 12 n_PRB > 4096). At half rate the comb REs with
k_m >= 2048 are left out, so no two comb REs ever land on one index.

IFFT with block floating point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transform is an in-place decimation-in-frequency inverse FFT with the
radices (4, 4, 4, 4, 4, 4) for N = 4096 and (2, 4, 4, 4, 4, 4) for N = 2048.
Pass p works on blocks of length L_p (L_0 = N, L_(p+1) = L_p / r_p) with
stride D = L_p / r_p.

Before each pass a block shift s_p is chosen from the data that the pass
reads. With A = the bitwise OR over every real and imaginary part v of
(v if v >= 0 else -v - 1), s_p = max(0, bitlength(A) - 12) for a radix-4 pass
and max(0, bitlength(A) - 13) for radix 2. Each input part is then
rshift(v, s_p). The profile exponent is e = Σ s_p. With these shifts no
butterfly or twiddle output can exceed 16 bits, so nothing saturates.

For a block starting at b and j = 0 .. D-1, with inputs a_m = x[b + j + m D]
after the shift, a radix-4 pass computes

  y_0 = a_0 + a_1 + a_2 + a_3
  y_1 = a_0 + j a_1 - a_2 - j a_3
  y_2 = a_0 - a_1 + a_2 - a_3
  y_3 = a_0 - j a_1 - a_2 + j a_3

and radix 2 computes y_0 = a_0 + a_1, y_1 = a_0 - a_1. Outputs y_q with
q >= 1 are multiplied by the twiddle T(t), t = q j N / L_p, where T(t) =
(round(32767 cos(2πt/4096 · 4096/N)), round(32767 sin(2πt/4096 · 4096/N))),
that is the 4096-entry table read at t (full rate) or 2t (half rate):

  re = rshift(y_re c - y_im s, 15),  im = rshift(y_re s + y_im c, 15)

y_0 is never multiplied. The outputs go back to x[b + j + q D].

After the last pass, memory position i holds time sample n = rev(i), where
rev reverses the order of the radix digits (the digit of the first pass is the
most significant digit of i and the least significant of n). The unload
reads positions rev^-1(n) directly, so no separate reordering pass is needed.

Memory layout for 12 cycles read-to-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

fakeram has no write mask, so a word can be written only when all eight of its
points are known. The IFFT store therefore holds, after pass p, words that
contain the four outputs of two butterflies of pass p: all four values of the
pass-p digit and both values of one bit of the pass-(p-1) digit. Pass p+1 reads
four such words that together hold 32 points (eight butterflies), computes the
butterflies, and writes four words of the same kind for pass p+1 into the four
addresses that it has just read. The address generator follows this
permutation pass by pass. The load step writes words of eight consecutive grid
indices, which is the layout before pass 0. The first write of each pass
follows its first read by 12 cycles or fewer, which an assertion in u_ifft
checks.

Window unload and power
~~~~~~~~~~~~~~~~~~~~~~~

The window of TRP t is taps n = (w_0 + τ) mod N for τ = 0 .. 255, with w_0
from its configuration. The power of tap τ is P = re^2 + im^2 (unsigned, at
most 2^31). With the profile exponent e and the TRP's accumulator exponent
E (set to e by the TRP's first profile in the window), the contribution is

  c = min(2^32 - 1, (P << 2(e - E)) >> 4)  for e >= E
  c = P >> (4 + 2(E - e))                   for e < E (0 when the shift is 32 or more)

The first profile of a TRP in a window writes c; later ones write
min(2^32 - 1, A + c) over the old value A. The block shifts bound e to 13 at
full rate and 12 at half rate, and P to below 2^30.

First arrival and report
~~~~~~~~~~~~~~~~~~~~~~~~

The search covers τ = 0 .. W - 1 with W = min(256, floor(N / K)), which is
256 except for comb 12 at half rate (W = 170), where the profile repeats
every 170.7 taps. The peak P_max is the largest accumulated tap in that range
and τ_peak the first τ that holds it. The threshold is P_max >> thr_shift
(window configuration), and the first arrival τ_first is the smallest τ with
A(τ) >= threshold. The report layout is in the interface document.

Compression
~~~~~~~~~~~

For group g (taps 16g .. 16g+15) of TRP t, with G the largest tap of the
group, the shared exponent is x = max(0, bitlength(G) - 7) and each mantissa
is the tap >> x (truncated). The profile-store word is

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 111:0
     - mantissa of tap 16g+i in bits 7i+6:7i
   * - 116:112
     - exponent x
   * - 119:117
     - TRP t
   * - 123:120
     - group g
   * - 124
     - valid: the TRP accumulated at least one profile in the window
   * - 127:125
     - window count mod 8

A TRP without a profile in the window gets words with zero mantissas and
exponent and valid = 0 (TRP, group and window count filled in), so each
window rewrites its whole region. Window w, counted from 0 after the core
reset, writes region w mod 2 with window count w mod 8.

Drift predictor
~~~~~~~~~~~~~~~

Times in u_drift are in cycles of clk_hi (one tenth of a full-rate sample),
whatever the active rate, so that a change of rate between windows changes no
stored value. At half rate a clk_core cycle counts as two.

* **Period.** The sleep period estimate P_s is kept in clk_hi cycles with 16
  fractional bits, reset to 37,500 x 2^16. When measurement is enabled, u_drift
  counts clk_core cycles C from the first change of the synchronised sleep
  counter after the window starts to the 2^m-th change after that, and sets
  P_meas = (C x rate) << (16 - m), rate being 1 at full rate and 2 at half
  rate (m = 0 .. 6). At the end of the window P_s takes P_meas, when the
  measurement completed, before the rate correction below. A sleep reset
  during the window leaves P_s and PERIOD undefined until the next
  measurement completes.
* **Prediction.** At each window start, with Δs the sleep cycles since the
  previous window start (24 bits, modulo 2^24), the drift is
  d = Δs x (P_s - 37,500 x 2^16), 48 bits two's complement, in clk_hi cycles
  with 16 fractional bits. The phase step is Δφ = ((d x 52,429) >> 15) mod
  2^32, since one sample at either rate is 1/40,960 turn per subcarrier over
  N for a drift of one clk_hi cycle. The prediction is valid only when a
  previous window start was recorded, a period has been measured since the
  last sleep restart, and drift correction is enabled. Otherwise d = 0,
  Δφ = 0 and the prediction-invalid status is set. Every window start is
  recorded as the previous start for the next window.
* **Rate correction.** At the end of a window in which the prediction was
  valid and the reference TRP (drift configuration) reported, the peak
  position in clk_hi cycles is p = (w_0 + τ_peak) x (10 or 20), and the
  residual r = p - p_ref (20 bits signed) corrects the period:
  P_s = P_s - ((r << 16) >>> g) modulo 2^32, with g from the drift
  configuration. When P_s is below the true period, the rotation delays the
  profile by less than the true drift and the peak lands early (r < 0), so the
  residual is subtracted. The reference TRP has reported when it accumulated
  at least one profile in the window, also when its report was dropped. No
  correction is made before p_ref has a value. p_ref takes p whenever the
  reference TRP reported.
* **Sleep restart.** A reset of the sleep domain sets a sticky flag that the
  core reads at the next window start. The prediction of that window is
  invalid, the previous start is forgotten and P_s is kept but needs a new
  measurement before the next valid prediction. The core clears the flag by a
  synchronised request. A window start that takes the restart before the
  sleep reset has cleared the counter records zero as its start count when
  the clear arrives. The clear neither starts nor ends a period measurement,
  which waits for the counter's first step after the reset.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - clk_sel
     - clk_hi leg, clk_lo leg
     - two-flop synchroniser on each leg's falling edge, gated by the other
       leg's enable
   * - clk_sel
     - clk_core
     - synchroniser, for the abort of a window on a change
   * - each reset port
     - its domain
     - reset synchroniser
   * - aclk holding registers
     - clk_core working set
     - request toggle synchronised; data held until acknowledged (qualified)
   * - AXI command and profile-store read
     - clk_core
     - request level synchronised, address held. The verdict and read data
       return held, with a synchronised answer level and a due bit that
       rises two clk_core edges before the answer
   * - clk_core status
     - aclk
     - held words with a toggle, and a synchronised core-in-reset bit
   * - sleep counter
     - clk_core
     - Gray code through a two-flop synchroniser on each bit, then a stage
       that takes a value only when two samples agree. One bit changes at a
       clk_sleep edge, except at the clear of a sleep reset, which comes while
       the restart flag is high
   * - sleep restart flag
     - clk_core
     - synchroniser and one more stage, so that it reaches the core in step
       with the count, cleared by a synchronised request toggle from the core
   * - clk_core activity toggle
     - aclk
     - synchroniser

Every request and seen flip-flop of a handshake between aclk and clk_core is
reset by both resets, each synchronised into the other domain, and by the
stopped-clock detector, so that a reset of either side, or a stop of clk_core,
leaves no request that software did not make. The held status word is the
exception: it carries no request, so its handshake is reset by the core reset
and the stopped-clock detector only, and it keeps crossing while aresetn is
low. The stopped-clock detector itself is reset by the core reset only, so
that CORE_READY follows clk_core through an AXI reset. The core's answer is
kept through an AXI reset and the stopped-clock detector, and the AXI side's
answer and due synchronisers through a core reset and the stopped-clock
detector, so that a command that acted before a reset reached the core is
still answered from its verdict. A command whose due bit has risen when
clk_core stops is answered from its verdict and acts when clk_core restarts.
One stopped earlier is answered SLVERR and does not act.

Floorplan
---------

The outline is a rectangle, 1.5 times as wide as high, at 53% utilization,
with signals on M1 to M7. The north row holds, west to east, RE buffer banks 0
and 1 facing each other across a channel, banks 2 and 3 likewise, then the
IFFT store banks likewise, the east bank flush with the east edge. The west
macro of each pair is R180 and the east one MX, so the pins face the channel
and the clock and address pins are at the south end. The accumulator and the
profile store face each other across a channel at the south edge, east of
centre. Gaps between macros and edges are either zero or at least 14 um,
because narrower rows get no taps. Clock pins sit within 20 um of the
south-west corner.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen from commit b8e2001. After freeze an RTL change must name
its reason in its commit: a sign-off or run report, a review finding or a
failing test.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells of the scan netlist
     - 11,457 um2
   * - eight macros
     - 20,955 um2
   * - allowance for taps, clock tree and repair
     - 10% of the cells
   * - area at 53% utilization
     - 63,317 um2
   * - height and width at 1.5:1, rounded to row pairs
     - 205.20 x 308.18 um
   * - core, grown until the north banks' pins meet the M4 tracks
     - 309.42 x 206.28 um (63,827 um2)
   * - routed cells and taps (run 14)
     - 12,639 um2, 52.6% utilization with the macros

This outline is set in the flow's configuration and holds for every later
netlist, so that the pins, macro places, power grid and abstract stay those
of release 1.0. The floorplan still reports the core that a netlist would
size. Release 2.2's netlist, with 11,117 um2 of cells, would give 306.18 x
204.12 um.

Spare cells
~~~~~~~~~~~

The layout holds 300 spare cells for changes after release that touch only
metal. They go where a change is most likely: the control of the context,
register, report queue and drift units. After global placement each of these
units gets groups of spares at the centres of its placed cells (k-means over
the cell locations), 6 groups in the context unit, 6 in the registers, 3 in
the report queue and 5 in the drift unit.

.. list-table::
   :header-rows: 1

   * - Cell
     - In each group
     - In all
   * - INVx2
     - 2
     - 40
   * - NAND2x1, NOR2x1
     - 2 each
     - 80
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - 80
   * - AO22x1 (the kit has no 2:1 multiplexer; with a spare inverter on the
       select it serves as one)
     - 2
     - 40
   * - BUFx2
     - 1
     - 20
   * - SDFHx1 (LVT, as every flip-flop)
     - 2
     - 40

Each group covers 2.06 um2, 41 um2 in all, so the outline keeps its figures.
Every input is tied low by a TIELO cell. The gates and their tie cell are
kept from timing repair by dont_touch. The flip-flops, clock pin included,
take their own tie cell, which repair splits into one per pin, and carry no
dont_touch, because the tree builder stops on a dont_touch register. Spare
outputs stay unconnected, and no spare flip-flop is on a scan chain.

Scan and clock gating
---------------------

Full scan in 16 chains of equal length, ordered by placement, on scan_in[i]
and scan_out[i]. In test mode scan_clk drives clk_core through u_clk and the
aclk and clk_sleep registers through their test selects, and the reset
synchronisers are bypassed by their ports. Clock gates (``clk_gate``, ICG
with SE = scan_en) sit on the IFFT datapath, the rotator, the accumulator
logic, every macro but the accumulator's and the register groups that idle for long stretches. A
gate in scan mode is always open.

The enable of each register group's gate is exactly the group's load
condition, with the group's synchronous reset where it has one, so every
register takes the same value in every cycle as without the gate. The
enables come from flip-flops through a few gates and never from a port of
the block, because the gate's clock arrives earlier than the registers' and
leaves the enable less time. The gates of the IFFT's stores sit behind the
IFFT's own gate. The accumulator's macro has no gate of its own, because
the power unit's gate already stops its clock away from its accesses, and a
second gate in series shortened its clock's high phase at SS. No
register group behind the IFFT's gate has a gate of its own, and neither do
the report queue's entries: a second gate in series gave the tree its
deepest branch, to which every other sink was balanced, and a gate over 64
registers gave the shortest clk_core low phase at SS.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Enable
     - Gated flip-flops
   * - ``u_ifft.u_gate``
     - clk_core
     - IFFT busy or ld_valid
     - IFFT datapath
   * - ``u_rot.u_gate``
     - clk_core
     - ``hw_valid`` or a half-word in the rotator's pipeline
     - rotator datapath
   * - ``u_pwr.u_gate``
     - clk_core
     - tap, accumulator work or end-of-window step (``gate_en``)
     - accumulator logic
   * - ``u_re_buf.g_bank[b].u_sram.g_gate.u_gate``
     - clk_core
     - ``bank_ce[b]``
     - RE buffer macro b
   * - ``u_ifft.g_bank[b].u_store.g_gate.u_gate``
     - IFFT clock
     - ``bank_ce[b]``
     - IFFT store macro b
   * - ``u_cmp.u_store.u_gate``
     - clk_core
     - ``mem_ce``
     - profile store macro
   * - ``u_re_buf.g_out[b].u_gate``
     - clk_core
     - ``read_pending[1][b]``
     - ``bank_out[b]``, 256
   * - ``u_re_buf.g_written[h].u_gate``
     - clk_core
     - reset, swap that empties half h, or flush into half h
     - ``written[h]``, 512
   * - ``u_re_buf.u_stage_gate``
     - clk_core
     - ``item_valid``
     - ``stage_data``, 256
   * - ``u_re_buf.u_wdata_gate``
     - clk_core
     - ``flush``
     - ``bank_wdata``, 256
   * - ``u_cmp.u_wdata_gate``
     - clk_core
     - ``group_end``
     - ``mem_wdata``, 128
   * - ``u_cmp.u_read_gate``
     - clk_core
     - ``read_pipe[1]``
     - ``ps_rd_data``, 128
   * - ``u_ctx.u_load.u_word_gate``
     - clk_core
     - ``rd_valid``
     - ``word``, 256
   * - ``u_regs.u_core.u_config_gate``
     - clk_core
     - ``answer_raise`` with the COMMIT's verdict
     - ``trp_cfg`` and ``win_cfg``, 498
   * - ``u_regs.u_core.u_status_gate``
     - clk_core
     - core reset or ``status_sample``
     - ``status_held``, 153
   * - ``u_regs.u_bus.u_shadow_gate``
     - aclk
     - AXI reset or ``write_plain``
     - ``shadow_trp``, ``shadow_win`` and ``ps_region``, 499
   * - ``u_regs.u_bus.u_hold_gate``
     - aclk
     - COMMIT granted (``grant_write`` with command bit 0)
     - ``hold_trp`` and ``hold_win``, 498

The clock switch's own gates in ``clk_mux`` are described under the clock
switch.

The accumulator's gate is open only while u_pwr has work: a tap at its input
or in the power pipeline, an accumulator read or write still to be done, or an
end-of-window step. Outside the end-of-window steps it must be closed from the
12th cycle after the last tap.
