==========================
kokopo-pdcch specification
==========================

kokopo-pdcch is the PDCCH blind-decoding front end of one NR downlink carrier.
It takes the resource elements (REs) of one CORESET from the FFT, estimates the
serving-cell channel and the interference of every CCE, whitens and demodulates
every data RE into saturated 6-bit QPSK LLRs, ranks the configured candidates by
post-whitening SINR and hands the best 16 to the shared polar decoder. The block
is hardened flat on ASAP7 at 1.06 GHz with seven SRAM macros and about 52,000
standard cells. The modem carries four of them, one per carrier.

This document is the specification. Ports, registers and the rules at the
boundary are in the interface specification (doc/interface.rst), and the
clocking and power assumptions that chip integration must meet are in the
integration notes (doc/integration.rst). The reference model (model/) follows
this document bit for bit, and where the two disagree the document is right.

Units
=====

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
     - clock
   * - register file
     - ``pdcch_axi_regs``
     - AXI4-Lite slave, configuration, 44-entry candidate table, status
     - ``axi_clk``
   * - control
     - ``pdcch_ctrl``
     - start and done events, start acceptance, configuration copy, LLR bank allocation
     - ``clk``
   * - channel estimator
     - ``pdcch_chest``
     - input skid buffer, Gold sequences, pilot descrambling, REG average, REG-to-CCE map, raw-word writer
     - ``clk``
   * - interference estimator
     - ``pdcch_intf``
     - pilot residuals, covariance and neighbor correlation per CCE, CCE completion
     - ``clk``
   * - solver
     - ``pdcch_solver``
     - whitening matrix per CCE through the reciprocal-square-root table, neighbor flags, queue of solved CCEs
     - ``clk``
   * - demodulator lanes
     - ``pdcch_lane`` (``LANES`` copies) and ``pdcch_lane_ctrl``
     - x = W y and z = g^H x per RE, saturated LLRs, g = W h and \|g\|^2 per REG, CCE metrics
     - ``clk``
   * - ranker
     - ``pdcch_ranker``
     - CCE metrics to candidate scores, two sorted lists of 16, one-cycle select, header and LLR issue, decoder port
     - ``clk``
   * - wrappers
     - ``pdcch_sram_*``, ``pdcch_clock_gate``, ``pdcch_reset_sync``, ``pdcch_raw_arb``, ``pdcch_wht_arb``
     - SRAMs, clock gates, reset stages, macro arbiters
     -

``LANES`` in ``pdcch_pkg`` is 1. It may be set from 1 to 3, and demodulation
time scales inversely with it. The demodulation time, from the edge that takes
a CORESET's last RE to the edge at which its first header is valid with the
decoder port idle, is at most 1728 / LANES + 36 cycles.

Size
----

The first plan put the block at about 52,000 standard cells with two lanes.
The first synthesis gave 84,263 cells with two lanes, so ``LANES`` was set to
1, the count nearest the plan (runs/r01_first_synthesis.rst). With one lane
the planned size is about 65,000 synthesized and 75,000 placed cells, which is
what the block came to at RTL freeze (64,501 synthesized and 75,187 placed at
commit 41079ac, runs/r04_signoff.rst). The difference from synthesis to
placement is the scan swap, the clock tree, timing repair and the hold
buffers. The design was neither padded nor cut to reach a count.

The table gives each unit's cells from a synthesis that keeps the units apart
(runs/one_lane_layout.rst, ``make synth-units`` on the RTL at freeze, 68,530
cells in all, a little above the flat count) beside the first estimate.

.. list-table::
   :header-rows: 1

   * - unit
     - first estimate
     - at RTL freeze
     - main reason for the difference
   * - demodulator lane (one)
     - 11,000
     - 20,051
     - 18 Booth multipliers with a registered carry-save pair each, 640 bits
       of REG word buffers and four pipeline stages to meet 943 ps; the
       ASAP7 register has only an inverted output, so most of its 3,145
       registers bring an inverter
   * - ranker
     - 11,000
     - 16,325
     - two sorted lists of 16 entries (one per LLR bank) compared in parallel
       for the one-cycle select, the score slots and the 192-bit occupied
       masks, 4,422 registers in all
   * - interference estimator
     - 6,500
     - 7,816
     - the neighbor correlations are formed coherently with the serving bits
       at full width
   * - solver
     - 6,000
     - 7,674
     - normalization shifters around the two shared 17 x 17 multipliers and the
       reciprocal-square-root table
   * - channel estimator
     - 4,500
     - 4,761
     -
   * - register file and control
     - 4,000
     - 3,308
     -
   * - lane control
     - (in the lane)
     - 3,446
     - CCE metric sums and the REG schedule of the lanes
   * - SRAM wrappers, arbiters, LLR memory, reset stages, top level
     - 2,000
     - 5,149
     - registered read data and write holding registers at every macro,
       1,754 register bits

Operation
=========

Software writes the configuration and the candidate table and then raises
``coreset_start``. The start stays pending, visible in ``STATUS``, until the
control unit accepts it. A start is accepted only when all of these hold:

* the channel estimator is idle (no CORESET is entering),
* the lanes have demodulated every CCE of the previous CORESET,
* the LLR bank that the new CORESET will use has been completely issued and is free.

CORESETs use the two LLR banks in turn, bank 0 first after a core reset. On
acceptance the control unit copies the configuration into its own registers,
the ranker copies the candidate table for the bank, and the bank, the input
and the lanes read busy in ``STATUS``. The channel estimator then prepares its
scrambling sequences while the control unit derives the CORESET's sizes
(n_reg, the CCE and bundle counts and n_shift mod N_B, in 15 cycles), and it
raises ``fft_ready`` once both are done. After a start
the block discards every RE until one arrives with ``fft_first`` set, so REs
left over from an abandoned CORESET are never taken as the start of a new one.
From that RE on it takes exactly 12 n_rb n_sym REs. It checks that
``fft_last`` comes with the last of them, and otherwise sets the
``stream_error`` flag. The count, not ``fft_last``, ends the CORESET.

The REs arrive symbol by symbol, RB by RB, one per cycle at most. A full
CORESET has 192 REGs (n_rb 64, n_sym 3), 2,304 REs, 576 pilots and 1,728 data
REs. As each REG completes, the channel estimator writes its nine data REs and
its channel estimate to a raw macro and passes its pilots to the interference
estimator, which accumulates them into its CCE. When the sixth REG of a CCE has
been accumulated the solver turns the sums into a whitening matrix, and the
CCE joins the queue of solved CCEs. The lanes take CCEs from that queue in the
order in which they were solved and write one LLR word per REG into the
CORESET's LLR bank. Each demodulated CCE gives the ranker its metric, and a
candidate is scored as soon as its last CCE has been demodulated. When every CCE
has been demodulated the ranker's list for the bank is final and the bank
becomes ready to issue.

A CORESET without CCEs (fewer than six REGs) ends its demodulation two cycles
after ``go``. The next start can then be accepted while the ranker is still
scoring the CORESET before it, or while the estimators are still working on
this one's last REGs. So each unit keeps apart what belongs to which CORESET.
The ranker holds a ``go`` that comes during scoring, together with the
``demod_done`` that follows it, until the scoring ends. The interference
estimator keeps the CCE count that it took at ``go``, and the channel
estimator opens the input only on a REG map result that follows the
CORESET's own ``go``.

Issue serves one bank at a time, in CORESET order, and one candidate at a
time. The ranker picks the best unissued entry of the bank's sorted list whose
CCEs miss the bank's occupied mask, sends its header on ``dec_req`` and its LLR
words on ``dec_llr``, and waits for its result on ``dec_res``. A passing result
adds the candidate's CCEs to the occupied mask, so later candidates that
overlap it are dropped. When no entry is left to pick, the bank is free and the
CORESET's ``coreset_done`` is signalled.

Fixed-point conventions
=======================

All arithmetic is on two's-complement integers of the stated width. Two
operators are used everywhere a value loses bits:

``rnd(v, n)``
    round half up: ``(v + 2^(n-1)) >> n`` with an arithmetic shift, for n > 0;
    ``v`` for n = 0; ``v << -n`` for n < 0.

``sat(v, w)`` and ``usat(v, w)``
    saturate to the signed range ``[-2^(w-1), 2^(w-1) - 1]`` or the unsigned
    range ``[0, 2^w - 1]``.

Where both appear, rounding comes first (``sat(rnd(v, n), w)``). A complex
value is a pair (re, im) of the same width, and an operator on it acts on each
part.

Stream
======

RE number t counts from 0 at the RE that carried ``fft_first``. For a CORESET of
n_rb RBs and n_sym symbols:

* symbol ``sym = t / (12 n_rb)``, RB ``rb = (t / 12) mod n_rb``, subcarrier ``k = t mod 12``;
* subcarriers 1, 5 and 9 carry DMRS, pilot ``p = (k - 1) / 4``;
* the other nine carry data, numbered i = 0 to 8 in ascending k (k = 0, 2, 3, 4, 6, 7, 8, 10, 11).

``fft_data`` holds 16-bit signed samples: antenna 0 I in bits 15:0, antenna 0 Q
in 31:16, antenna 1 I in 47:32 and antenna 1 Q in 63:48. We write y_a for the
complex sample of antenna a.

REG to CCE map
==============

REGs are numbered time first (TS 38.211, section 7.3.2.2):
``reg = rb * n_sym + sym``. With bundle size L and n_reg = n_rb n_sym, bundle
``b = reg / L`` holds L consecutive REGs.

Without interleaving L is 6 and CCE ``c = b``. With interleaving, for
interleaver size R, N_B = n_reg / L bundles and C = N_B / R, the standard maps
x = c' R + r to bundle f(x) = (r C + c' + n_shift) mod N_B. The block inverts
this for each arriving REG:

* ``b2 = (b - n_shift) mod N_B``, ``r = b2 / C``, ``c' = b2 mod C``, ``x = c' R + r``;
* CCE ``c = x / (6 / L)``;
* position in the CCE ``j = (x mod (6 / L)) * L + (reg mod L)``.

Without interleaving ``j = reg mod 6``. The configuration must satisfy: n_rb
from 6 to 192 with n_rb n_sym a multiple of 6 and at most 192, L = 6 without
interleaving, and with interleaving L in {2, 6} for one symbol or {n_sym, 6}
otherwise, R in {2, 3, 6}, and N_B a multiple of R. The block does not check
these. Any other setting gives unspecified LLRs and scores and takes at most
12 n_rb n_sym REs, but the CORESET still completes. Its ``coreset_done`` may
then come before its last RE is taken, and the next start is accepted only
after that RE.

DMRS sequence
=============

The pilots follow TS 38.211, sections 5.2.1 and 7.4.1.3. The Gold sequence
c(n) uses x1 and x2 with Nc = 1600, x1 starting at 1, 0, ..., 0 and x2 at the
31 bits of

``c_init = (2^17 (14 n_s + l + 1)(2 N_ID + 1) + 2 N_ID) mod 2^31``

with l = first_sym + sym. The block restarts the sequence at each symbol.
Pilot p of RB rb has the index m = 3 (rb + n_ref) + p, and its bits are
``s0 = 1 - 2 c(2m)`` and ``s1 = 1 - 2 c(2m + 1)``. The reference symbol is
(s0 + j s1) / sqrt(2). The same rule with their own N_ID gives the two
neighbor sequences.

The offset n_ref places the reference point of TS 38.211, section 7.4.1.3.2.
For a CORESET configured by the PBCH or by controlResourceSetZero the index
counts from the CORESET's first RB, and software sets ``coreset_zero``, which
makes n_ref 0. For every other CORESET it counts from subcarrier 0 of common
resource block 0, and n_ref is ``start_crb``, the common RB index of the
CORESET's first RB. A UE-specific CORESET that starts at CRB 48 therefore
uses its pilots from m = 144 on, bit 288 of c(n). Software sets N_ID to the
scrambling identity.

The CORESET must lie in the carrier: ``start_crb + n_rb`` is at most 275, so
its last RB is at most CRB 274. The block does not check this, and a CORESET
beyond it gives unspecified pilots, LLRs, scores and neighbor flags, but still
completes. With ``coreset_zero`` set the block ignores ``start_crb``.

Frequency allocation
--------------------

From release 1.2 a CORESET's RBs may have gaps. frequencyDomainResources
(TS 38.331, ControlResourceSet) is a 45-bit string; each bit is one group of
6 RBs, the first (most significant) bit the group at the bitmap's origin, and
the CORESET's RBs are the groups whose bit is 1. The block holds it as
``fdr[44:0]``, bit 44 the first group (registers ``CORESET3`` and
``CORESET4``). Group g (0 to 44) is ``fdr[44 - g]``.

The REGs are numbered over the CORESET's own RBs (TS 38.211, section
7.3.2.2), so a gap changes neither the stream, nor the REG numbers, the
CCE-to-REG map, the interleaver or the candidate table: the FFT sends only the
CORESET's RBs, in increasing frequency, and ``rb`` above counts them from 0.
Only the pilot index sees the gap. The rules:

* ``start_crb`` is, as in release 1.1, the common RB of the CORESET's first
  RB, the first RB of the first set group f. Group g lies at common RB
  ``start_crb + 6 (g - f)``. Software that takes the bitmap's origin from the
  bandwidth part (6 ceil(N_BWP_start / 6), plus rb-Offset where that is
  configured) sets ``start_crb`` to that origin plus 6 f.
* Pilot p of the stream's RB rb, which lies in the set group g(rb), has the
  index ``m = 3 (start_crb + 6 (g(rb) - f) + rb mod 6) + p``. After a gap of
  z groups the index jumps by 18 z at that gap, in every symbol. The neighbor sequences follow
  the same index.
* The all-ones bitmap, the reset value, is the contiguous CORESET of release
  1.1: n_rb RBs from ``start_crb``, whatever n_rb is. With ``coreset_zero``
  set the bitmap is ignored likewise, since CORESET 0 is always contiguous.
* Any other bitmap is a gapped allocation and must have exactly n_rb / 6 set
  bits. If 6 times its number of set bits differs from n_rb, the block sets the
  ``map_error`` flag (``FLAGS`` bit 4) once for that CORESET and demodulates it
  as the contiguous CORESET of n_rb RBs from ``start_crb``, as it would with
  the all-ones bitmap. The CORESET still completes. The count is 6 bits and its
  product with 6 is compared in 9 bits, so counts of 43 to 45 never match. The
  flag's event leaves the channel estimator after the count, before the
  CORESET's first RE is taken, and reaches ``FLAGS`` like ``stream_error``: a
  core reset before then drops it, and an event owed during an AXI reset is
  given after it.
* The CORESET must lie in the carrier: its last RB, at ``start_crb + 6 (l - f)
  + 5`` for the last set group l, is at most CRB 274. The block does not check
  this, and a CORESET beyond it gives unspecified pilots, LLRs, scores and
  neighbor flags, but still completes.

The bitmap is copied with the rest of the configuration when the start is
accepted; a write while a CORESET is in flight acts from the next start.

The generator prepares the next symbol's states while the current one streams.
For each N_ID it forms c_init, multiplies x2 by the constant matrix of the
1600-step advance, and then advances x1 and the three x2 states together by
6 n_ref steps, in jumps of 96 steps (16 RBs) while at least 16 RBs remain and
then of 6 steps (one RB). The jumps are unrolled recurrences of the two
polynomials, so each costs a few XOR gates per bit. A legal n_ref (at most
269) takes at most 30 jump cycles, and no 9-bit value more than 46, so with the
5 cycles of c_init and the Nc advance a prepare ends within 51 cycles. A symbol
lasts at least 72 cycles (6 RBs of 12 REs, at most one RE per cycle), so the
states are ready at every symbol boundary. The first symbol's prepare starts
in the cycle after acceptance, and ``fft_ready`` waits for it and for the
sizes. The demodulation latency, measured from the last RE, and the turnaround
do not change.

At a gap the running registers jump, between two RBs and without a stall. A
gap load copies the prepared states into the running registers at the last RE
(subcarrier 11) of the last RB before the gap, as a symbol load does at a
symbol's end; no pilot steps in that cycle. The states for it are made from the
states of the previous load point, which the prepared registers still hold
after the load. The load point is the first set group of a symbol or the first
set group after a gap, g_load, and the next one is the first set group after
the next gap, g_next. The states advance by ``6 (g_next - g_load)`` RBs, which
counts the set groups of the run and the clear groups of the gap alike, in the
same 96- and 6-step jumps. A distance of d RBs takes floor(d / 16) + (d mod
16) cycles: 24 for the widest span (264 RBs), and at most 27 (222 and 252 RBs)
for any multiple of 6 below 270. After the last gap of a symbol the generator
prepares the next symbol from c_init as before (at most 51 cycles). Each task
starts one cycle after the load that ends the previous one. Every load point is
at least one set group, 72 REs and so 72 cycles, after the previous one, so
the states are always ready before they are needed and ``fft_ready`` never
drops for a gap.

The gap positions come from a walker that reads one bitmap group per cycle.
At each start of a gapped CORESET it first counts the set bits and finds f (45
cycles), compares the count with n_rb (one cycle), then walks from f to the
first gap of the symbol or to the end of its run (at most 45 cycles). A run
ends when its RBs reach n_rb, so clear groups after the last set group are
never taken for a gap. Only then, and once the first symbol's states are
prepared, does ``fft_ready`` rise: a gapped CORESET's first RE may be taken at
most 95 cycles after the start is accepted (94 for the longest first walk,
groups 0 and 44), against 23 to 37 for a contiguous one (23, or 7 plus the
prepare's jump cycles where that is more). Within a symbol the walker is always one gap ahead of the stream: when a
load takes the gap it found, it walks on to the next one (at most 45 cycles,
within the 72 of the set group in between), and at the end of a symbol's run
it restarts at f for the next symbol. A CORESET with the all-ones bitmap or
``coreset_zero`` never starts the walker. From its first RE on it keeps
release 1.1's stream timing to the cycle, and its first RE may be taken 30 to
44 cycles sooner after acceptance than in release 1.1, since the prepare and
the sizes now start at acceptance. A CORESET whose count disagrees with n_rb
runs contiguous after the count and the check, so its first RE comes up to 26
cycles later than with the all-ones bitmap.

Channel estimator
=================

Descrambling multiplies each pilot by sqrt(2) times the conjugate reference,
which is only sign changes and a swap:

``d_a,p = sat((y.re s0 + y.im s1, y.im s0 - y.re s1), 17)``

The saturation only acts when both parts of a sample are at -32768.

The REG estimate averages the three pilots. The factor 43/128 stands in for 1/3:

``h_a = sat(rnd(43 (d_a,0 + d_a,1 + d_a,2), 7), 16)``

so h is sqrt(2) times the channel. The REG's raw words (below) carry h, and its
record to the interference estimator carries d, h, c, j and the neighbor pilot
bits.

Interference estimator
======================

For each pilot the residual is scaled to 12 bits:

``e_a,p = sat(d_a,p - h_a, 16)``, ``q_a,p = sat(rnd(e_a,p, 4), 12)``

Each REG adds to its CCE's sums (all within 32 bits, never saturated):

* ``R00 += sum_p |q_0,p|^2``, ``R11 += sum_p |q_1,p|^2``;
* ``R10 += sum_p q_1,p conj(q_0,p)``, that is re ``q1.re q0.re + q1.im q0.im``
  and im ``q1.im q0.re - q1.re q0.im``.

The residual has been descrambled with the serving pilot, so a neighbor's pilot
shows in it as its own reference times the conjugate serving reference. For an
enabled neighbor n with pilot bits s0n and s1n, each pilot gets the rotation
``rho_p = (a_p, b_p)`` with ``a_p = (s0 s0n + s1 s1n) / 2`` and
``b_p = (s1 s0n - s0 s1n) / 2``. It is one of 1, j, -1 and -j, the serving
reference times the conjugate neighbor reference. Then:

* ``g_n,a = sum_p q_a,p rho_p = sum_p (q.re a_p - q.im b_p, q.re b_p + q.im a_p)`` over the REG's pilots;
* ``N_n += rnd(sum_a |g_n,a|^2, 2)``.

The chest passes the serving bits (``serv_sign``) and the neighbor bits
(``nbr_sign``) of each pilot with the REG.

A disabled neighbor adds 0. A REG whose CCE differs from the previous REG's
CCE starts from the sums stored in the whitening macro (zero for the CCE's
first REG); consecutive REGs of one CCE are summed in registers, so a read never
overtakes a pending write. The sixth REG of a CCE completes it: the sums go
straight to the solver and are not written back.

Solver
======

The reciprocal square root of an integer ``1 <= x < 2^64`` is a 16-bit
mantissa m and an exponent e with 1/sqrt(x) about m 2^-e:

* ``z`` = leading zeros of x as a 64-bit word, ``s = z`` rounded down to even;
* ``xn = x << s``, ``idx = xn >> 58`` (16 to 63);
* ``m = T[idx]``, ``e = 46 - s / 2`` (15 to 46, and at most 30 for x below 2^32).

``T[idx] = floor(2^17 / sqrt(idx + 0.5) + 0.5)``:

.. code-block:: text

   idx 16-23: 32268 31332 30474 29682 28949 28268 27632 27038
   idx 24-31: 26481 25956 25462 24994 24552 24132 23733 23354
   idx 32-39: 22992 22646 22315 21999 21695 21404 21124 20855
   idx 40-47: 20596 20346 20106 19873 19649 19431 19221 19018
   idx 48-55: 18821 18630 18444 18264 18090 17920 17755 17594
   idx 56-63: 17438 17285 17137 16992 16851 16714 16579 16448

The whitening matrix is W = L^-1 for the Cholesky factor R = L L^H of the
loaded covariance. With the determinant D = r00 r11 - \|R10\|^2 it is

``W = [[1, 0], [-R10 / sqrt(D), r00 / sqrt(D)]] / sqrt(r00)``

so its second row is the integer pair (-R10, r00) times one scale. The solver
forms D exactly and rounds only the scales. The direction of that row, which
is what cancels a strong interferer, then keeps its accuracy however close the
noise correlation ``|R10| / sqrt(r00 r11)`` comes to 1, while the 1.6% error
of a table root only scales a row. For a CCE:

#. ``r00 = max(R00 + load, 1)``, ``r11 = R11 + load``; ``(ma, ea) = rsqrt(r00)``.
#. ``D = max(r00 r11 - R10.re^2 - R10.im^2, 1)``, exact; ``(md, ed) = rsqrt(D)``.
#. ``L`` is the smallest number for which r00, R10.re and R10.im all lie in
   ``[-2^L, 2^L)``, and ``n = L - 15``; ``a = rnd(r00, n)`` and ``b = rnd(R10, n)``
   (17 bits, a left shift while n < 0).
#. ``y11 = rnd(a ma, 14)``, ``y10 = rnd(-b ma, 14)`` (17 bits); ``Ly`` is the
   smallest number for which y11, y10.re and y10.im all lie in ``[-2^Ly, 2^Ly)``.
#. ``F = ea + ed - L + 1``; ``E = min(max(F - Ly, 0), ea)``.
#. ``w00 = rnd(ma, ea - E)``; ``w11 = sat(rnd(y11 md, F - E), 16)``;
   ``w10 = sat(rnd(y10 md, F - E), 16)``.

The largest magnitude among a and b lies from 2^14 to 2^15, so Ly is 15 or 16,
F - E is never negative and E stays from 0 to 30. Since md is below 2^15, the shift F - Ly
brings the second row within 16 bits, with its largest part at least 2^13. The
exponent E is the largest that allows this and keeps w00 within 16 bits. Only a
nearly singular covariance with a large R10 pushes E to 0, where w10 and w11
saturate.

W is then ``[[w00, 0], [w10, w11]] 2^-E`` with real w00 and w11. A neighbor
flag is set when ``16 N_n > nbr_thr (R00 + R11)``. Flags of the CORESET's CCEs
form the ``NBR0_MASK`` and ``NBR1_MASK`` registers once its last CCE is solved.

The whitening error of a CCE is the largest magnitude among the entries of
W R W^H - I, with W scaled by 2^-E and R the loaded covariance. It stays below
0.15 for noise correlations up to 0.999, over sums whose larger diagonal term
is 10^3 to 10^8 and whose smaller one is within 10 dB of it. Most of it is the
table error, which is alike at every correlation.

The solver takes a CCE every 12 cycles, the shortest spacing of completed CCEs
(one REG every 12 REs). D takes six issues on each of the two shared 17 x 17
multipliers, each product of 32-bit terms split in two halves of 16 bits.
y takes three more issues on one multiplier and y md three on the other, so
18 of the 24 multiplier slots of a 12-cycle period are used. The matrix is
ready 15 cycles after the sums, so two CCEs overlap in the schedule.

Demodulator lanes
=================

For each REG a lane first whitens its channel estimate and then every data RE:

* ``g0 = sat(rnd(w00 h0, 15), 16)``;
* ``g1 = sat(rnd(w10 h0 + w11 h1, 15), 16)`` with the complex product
  ``w10 h0 = (w10.re h0.re - w10.im h0.im, w10.re h0.im + w10.im h0.re)``;
* x0 and x1 alike from y0 and y1;
* ``z = conj(g0) x0 + conj(g1) x1``, that is
  ``z.re = g0.re x0.re + g0.im x0.im + g1.re x1.re + g1.im x1.im`` and
  ``z.im = g0.re x0.im - g0.im x0.re + g1.re x1.im - g1.im x1.re``;
* ``LLR_I = sat(rnd(z.re, 2E + llr_shift - 32), 6)`` and ``LLR_Q`` alike from z.im.

A positive LLR favours bit 0, as QPSK maps bit b to 1 - 2b. The REG's metric is
``G = |g0|^2 + |g1|^2``. The CCE metric is
``usat(rnd(G_0 + ... + G_5, 2E - 34), 24)``, which is the post-whitening SINR
figure of the CCE (about 2^11 times its mean SINR per RE).

Each lane multiplies with 16 radix-4 modified-Booth multipliers of 16 x 16
bits, as in "Prototipação e análise de circuitos multiplicadores array de baixo
consumo", section 3.6, eight for x and eight for z. Two more are time-shared
over the nine cycles of a REG for g and G.

LLR word
========

One REG gives one 128-bit word. LLR j (0 to 17) is in bits 6j + 5 to 6j, with
LLR 2i the I bit and LLR 2i + 1 the Q bit of data RE i. Bits 127 to 108 are 0.

Ranker
======

Candidate i (0 to n_cand - 1, where n_cand above 44 counts as 44) has aggregation level ``L = 1 << al_code`` and
covers CCEs first_cce to first_cce + L - 1. An entry whose al_code is above 4,
whose first_cce is not a multiple of L, or whose last CCE is at or beyond
n_rb n_sym / 6 is skipped. The score of a candidate is the sum of its CCE
metrics (28 bits, never saturated). The list of a bank holds the 16 best
candidates, ordered by score, highest first, and for equal scores by candidate
index, lowest first.

Issue of a bank starts with an empty occupied mask. The select takes the first
list entry that has not been issued and whose CCEs miss the mask. The header
leaves, then the candidate's LLR words, in the order of TS 38.211, section
7.3.2.5: symbol by symbol, and within a symbol by ascending RB, every REG whose
CCE belongs to the candidate. The word count is 6L. When its result is accepted
with ``dec_res_pass`` set, the candidate's CCEs join the occupied mask. When
the select finds nothing the bank is done.

Timing of the select: in the cycle after a result is accepted the occupied
mask is updated, in the next the select picks the entry, and the header leaves
from a flop, so ``turnaround_cycles`` keeps to the count of the interface
specification (LLR words and result).

Memories
========

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - ``u_raw[0..3]``
     - ``fakeram_256x128``
     - REG data and channel estimates, five words per REG
   * - ``u_llr[0..1]``
     - ``fakeram_256x128``
     - LLR bank 0 and 1, one word per REG
   * - ``u_wht``
     - ``fakeram7_128x64``
     - CCE sums, then the whitening matrix, four words per CCE

Raw macros. A REG of CCE c at position j has ``q = j + 6 (c mod 2)``, lies in
macro ``q mod 4`` and uses words ``addr = ((c >> 1) * 3 + (q >> 2)) * 5 + w``
for w = 0 to 4. Every macro holds three REGs of each CCE pair (240 words). Word
w < 4 holds data RE 2w in bits 63:0 and RE 2w + 1 in 127:64, each as
``fft_data``; word 4 holds RE 8 in 63:0 and h in 127:64 (h0.re, h0.im, h1.re,
h1.im from the low bits). Lanes that work side by side on positions j, j + 1
and j + 2 of one CCE always use different macros.

LLR macros. Bank b is macro b. The word of the REG at (rb, sym) is at
``sym * n_rb + rb``. The lanes write only their CORESET's bank, each through a
holding register in a fixed slot of its nine-cycle REG period, and the issue
reads only the other bank.

Whitening macro. CCE c uses words 4c to 4c + 3: R00 (bits 31:0) and R11
(63:32); R10 re and im; N0 and N1; and after the solve, word 4c + 2 holds E
(bits 4:0) and the two neighbor flags (bits 8 and 9), and word 4c + 3 holds
w00, w11, w10 re and w10 im from the low bits, 16 bits each.

Every SRAM input comes from a flop and every read output goes into a flop.
The SRAM views are typical-only abstracts, so timing and power figures that
rest on them are estimates.

Internal interfaces
===================

The records are packed structs in ``pdcch_pkg``. A valid strobe is high for
one cycle per record unless a ready is named.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - rule
   * - ``pdcch_ctrl``
     - every core unit
     - ``accept``, ``accept_bank``, ``cfg`` (``cfg_t``), ``go``, ``bank``
     - ``accept`` pulses once per accepted start, in the cycle in which start pending falls; ``cfg`` holds the copy from the next cycle until the next ``accept``; ``go`` follows 15 cycles after ``accept``, once ``geom`` holds the sizes
   * - ``pdcch_chest``
     - ``pdcch_ctrl``
     - ``input_busy``
     - high from ``accept`` until the CORESET's last RE is taken
   * - ``pdcch_chest``
     - ``pdcch_raw_arb``
     - ``raw_wr_valid``, ``raw_wr_macro[1:0]``, ``raw_wr_addr[7:0]``, ``raw_wr_data[127:0]``
     - a write is always taken; at most one per cycle
   * - ``pdcch_chest``
     - ``pdcch_intf``
     - ``reg_valid``, ``reg_est`` (``reg_est_t``)
     - at most one per 12 cycles
   * - ``pdcch_intf``
     - ``pdcch_solver``
     - ``cov_valid``, ``cov`` (``cov_t``)
     - at most one per 12 cycles; the solver takes each at once
   * - ``pdcch_intf``, ``pdcch_solver``, ``pdcch_lane_ctrl``
     - ``pdcch_wht_arb``
     - ``req``, ``we``, ``addr[6:0]``, ``wdata[63:0]``, ``gnt``; ``rvalid``, ``rdata[63:0]``
     - a request is held until granted; priority intf, then solver, then lanes; read data three cycles after the grant
   * - ``pdcch_solver``
     - ``pdcch_lane_ctrl``
     - ``solved_valid``, ``solved_cce[4:0]``, ``solved_ready``
     - queue of solved CCEs, 32 deep
   * - ``pdcch_solver``
     - ``pdcch_ctrl``
     - ``nbr_mask_valid``, ``nbr0_mask[31:0]``, ``nbr1_mask[31:0]``
     - after the last CCE is solved
   * - ``pdcch_lane_ctrl``
     - ``pdcch_raw_arb``
     - per lane ``rd_req``, ``rd_macro[1:0]``, ``rd_addr[7:0]``, ``rd_gnt``; ``rd_valid``, ``rd_data[127:0]``
     - a request is held until granted; the writer goes first; data three cycles after the grant
   * - ``pdcch_lane_ctrl``
     - ``pdcch_llr_mem``
     - ``wr_valid``, ``wr_bank``, ``wr_addr[7:0]``, ``wr_data[127:0]``
     - at most one per cycle
   * - ``pdcch_lane_ctrl``
     - ``pdcch_ranker``, ``pdcch_ctrl``
     - ``metric_valid``, ``metric`` (``cce_metric_t``); ``demod_done``
     - ``demod_done`` pulses after the CORESET's last CCE metric, or two cycles after ``go`` for a CORESET without CCEs
   * - ``pdcch_ranker``
     - ``pdcch_llr_mem``
     - ``rd_valid``, ``rd_bank``, ``rd_addr[7:0]``; ``rd_data_valid``, ``rd_data[127:0]``
     - data three cycles after the request
   * - ``pdcch_ranker``
     - ``pdcch_ctrl``
     - ``bank_free[1:0]``, ``coreset_issued``
     - ``coreset_issued`` pulses when a bank's issue ends

Reset
=====

Each reset is registered once at its pin and then passes through two register
stages in each unit, so it acts three cycles of its own clock after the pin.
What each reset alone does, and its minimum length, is in the interface
specification. The decoder-port state (open candidate, word count, owed result,
generation bit) is cleared only while both resets are active, so a core reset
alone can finish the decoder's transaction cleanly.

Clocking
========

``clk`` is the only clock port. ``axi_clk`` is made inside by a clock gate on
the ``clk`` tree, enabled by the registered ``axi_clk_en``. Integration drives
``axi_clk_en`` so that the ``clk`` edge one before each edge of the outside AXI
clock samples it high and the others sample it low. The register then holds 1
through the ``clk`` cycle that ends at the AXI edge, the gate passes exactly
that edge, and the block's ``axi_clk`` is in phase with the AXI master's clock. Paths between the domains are
synchronous, share the tree up to the gate, and need no synchronizer. Events
between them are toggles or held levels, never one-cycle ``clk`` pulses.

Because the gate passes one ``clk`` pulse in two, ``axi_clk`` is high for half
a ``clk`` period and low for one and a half. The constraints declare exactly
that waveform (``-edges {1 2 5}`` on ``clk``), not a 50% divided clock. No
register or latch of the block acts on the falling edge of ``axi_clk``. The
clock gates that synthesis puts on ``axi_clk`` (54 in the netlist at RTL
freeze) hold their enable in a latch that is open while the clock is low, but
their timing model checks the enable against the rising edge only, so the
short high phase moves no timed edge.

Timing closure
==============

The layout is closed on the flow's own extraction, which differs a little
from sign-off's. We measured the difference on the release 1.0 layout with
``make correlation``, which times every endpoint on the flow's extraction at
each corner and compares it with the sign-off run of the same layout. Near
the limit the flow reads as follows:

.. list-table::
   :header-rows: 1

   * - check
     - endpoints
     - flow minus sign-off, mean
     - least
     - 99th percentile
     - most
   * - setup at SS, within 100 ps
     - 143
     - -10.4 ps
     - -18.6 ps
     - -2.7 ps
     - -2.6 ps
   * - hold at FF, within 30 ps
     - 10,674
     - +0.6 ps
     - -2.5 ps
     - +2.7 ps
     - +4.8 ps

So the flow is pessimistic on setup at every near-critical endpoint and
optimistic on hold by at most 4.8 ps. The routed ECO (``flow/route_eco.tcl``)
repairs hold to 5 ps on that extraction, the largest optimism rounded up, so
that sign-off reads every repaired endpoint at 0 ps or better. It keeps
5 ps of setup as well. Setup shows no optimism, but the same wire model
decides both checks, and an ECO changes the mix of nets on the worst paths,
so we keep the hold figure as the setup margin too. The sign-off target for
setup at SS is therefore at least 5 ps.

Hold repair at the tree and at global route keeps no margin
(``HOLD_MARGIN_PS`` = 0). It only has to leave routing with few hold misses,
because the ECO repairs the rest on extracted wires. At release 1.0 that
repair aimed 18 ps above the uncertainty on placement parasitics, and
sign-off then found 15.7 ps of hold slack.

The repairs price the power of the workload test (the bench's workload run,
whose port activity ``make workload-vcd`` writes). With a price of 2% of
area for 1% of power, placement also lines registers up along their clock,
which shortens the tree. The tree aims at a 60 ps slew at the registers, so a
leaf drives more registers. The SRAMs' clock hooks lead the registers' mean
arrival by 40 ps, which needs fewer hold buffers at their inputs than a
hook at or after the mean arrival (1,399 at a lead of 40 ps, 2,687 at 0 ps,
3,901 at -20 ps, on one netlist), while their read paths keep over 600 ps of
setup slack.

Floorplan
=========

Utilization is the standard-cell area of the synthesized netlist, without scan
flops, taps and fill, over the core area that the macro footprints leave free.
The first synthesis with one lane and clock gating gave 9,684 um2 of cells
(LEF area, before the scan swap) beside 8,788 um2 of macros. At 56% the core
holds 9,684 / 0.56 + 8,788 = 26,081 um2, which at 1.6:1 with the long side
east-west is 204.3 x 127.7 um. In whole sites (0.054 um) and rows (0.27 um)
the core is 3,784 sites by 473 rows, 204.336 x 127.71 um. Hold buffers, the
clock tree and repair must fit in the 44% that is left.

The outline was frozen at release 1.1, so a later layout on it (an ECO)
cannot steer its utilization. Such a layout reports the figure by the same
definition, beside the base's 56.76%, and must stay at or below 60%, which
leaves the rows room for the hold buffers and repair of a further ECO. Spare
cells and their tie cells are not synthesized logic: like taps and fill they
are left out of the figure and reported on their own line.

The die is 1.6:1 as well, 208.656 x 130.41 um (27,211 um2). The west, east
and south margins are 2.16 um (40 sites, 8 rows), because the macro row
stands on the core's south edge and the macros' M4 pins meet the routing
tracks only where they sit a whole multiple of 2.16 um above the die corner.
The north margin is two rows (0.54 um), which is enough for the pins on M5
along that edge.

The six 256x128 macros stand along the south edge in data-flow order, 84 um
tall, which leaves a north band of about 43 um. Their pins are on their west
edge (M4), so each pair stands back to back (R0 and MY) with both pin edges
facing a channel. From west to east the row is budgeted as follows (um):

.. list-table::
   :header-rows: 1

   * - item
     - width
   * - channel and interference estimators
     - 16.20
   * - pin channel of raw 0
     - 4.32
   * - raw 0 and raw 1
     - 33.44
   * - pin channels of raw 1 and raw 2
     - 8.64
   * - raw 2 and raw 3
     - 33.44
   * - pin channel of raw 3
     - 4.32
   * - lane and its slice columns
     - 51.95
   * - pin channel of LLR 0
     - 4.32
   * - LLR 0 and LLR 1
     - 33.44
   * - pin channel of LLR 1
     - 4.32
   * - decoder port registers
     - 9.95
   * - total
     - 204.34

The lane's gap holds twelve slice columns of 4.32 um, since two stages of 512
multiplier bits take two columns of the 473 rows each. At 56% it holds about
3,700 um2 of cells, for the lane (2,890 um2) and its control (520). A pin
channel holds the registers at the macro pins and about five hold buffers for
each macro input. The halo keeps rows 1.08 um off every macro edge. The
whitening macro, the solver and the register file sit in the north band, and
the ranker goes north-east over the LLR pair, next to the decoder pins.

Pins are placed by interface: the FFT stream on the west edge, the decoder
ports on the east edge, and AXI, ``coreset_*``, clock, resets and scan on the
north edge.

Power uses followpin rails on M1 and M2, straps on M5 over the macros for
their M4 pins, narrow M7 straps under the mesh, and a mesh on M8 and M9.
The M7 straps repeat every 10.8 um, with VSS 2.7 um and VDD 8.1 um in from the
west core edge. VDD gets one more M7 strap 1 um inside the west edge and VSS
one 1 um inside the east edge, because the rails there would otherwise be fed
from one end over 7 to 8 um.
Signals route on M2 to M7.

Scan
====

Mode ``shift`` runs at 200 MHz on ``clk``. ``scan_en`` drives the test enable
of every clock gate, so in shift every register sees every edge. There are 16
chains, stitched by location after placement. The scan ports stand in the RTL
with outputs tied low.

Spare cells
===========

From release 1.3 the layout carries spare cells, so that a late logic fix
changes only metal and via layers. They are grouped in 73 clusters. Each
cluster holds the cells below, with one ``TIEHIx1`` and one ``TIELOx1`` that
tie every spare input. Outputs are left open.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - inputs tied
   * - ``SDFHx1`` (scan flop)
     - 1
     - low, clock, scan enable and scan input included
   * - ``XOR2x1``
     - 1
     - low
   * - ``AOI21x1``
     - 1
     - high
   * - ``OAI21x1``
     - 1
     - low
   * - ``NAND2x1``
     - 2
     - low
   * - ``NOR2x1``
     - 2
     - high
   * - ``AND2x2``
     - 1
     - low
   * - ``OR2x2``
     - 1
     - high
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - low
   * - ``INVx1``
     - 2
     - low
   * - ``INVx4``
     - 1
     - low

The mix is a judgement, guided by what a late fix in this block has needed.
Of the 1,240 cells that the release 1.2 ECO added, 543 were inverters and
buffers, 252 AND, OR, NAND and NOR gates, 195 AND-OR and OR-AND gates, 176
scan flops, 32 XORs and XNORs, 20 clock gates, 14 full adders, 6 tie cells and
2 majority gates. Most of the buffers and many of the gates came from the
timing repair and from copying whole cones, which a metal-only fix does not
do, so a cluster holds few of each kind and leans on NAND, NOR, AOI and OAI
gates, which build any small function in two levels. Each gate's inputs take
the tie that turns off the network with the longest series stacks, so its
off transistors stand in stacks: low for NAND, AND and OAI, high for NOR, OR
and AOI. Every spare uses the threshold flavour of most of the logic within
20 um of its cluster, which is RVT everywhere in this layout. The ``x1`` and
``x2`` sizes are the smallest that synthesis may use, since the ``xp`` sizes
are excluded.

A cluster is 15 spares and two ties, 1.74 um2. The 73 clusters take
126.7 um2 (120.3 um2 of spares), 0.73% of the core that the macros leave
free, and their leakage is given in the spare base's run record. They are not
synthesized logic and stay out of the utilization figure (Floorplan).

Clusters stand over the whole standard-cell area, so that no logic cell lies
farther than 20 um from a cluster's centre, the mean place of its cells. They
are chosen on a 1 um grid to reach every logic cell within 16 um and every
register of the control unit, the register file, the channel estimator and
the ranker's select within 10 um, which leaves about 4 um for a cluster's
spread. They keep clear of the macros, their halos and their pin channels.
The one exception is the channel between raw 1 and raw 2, which is two pin
channels (8.64 um) wide with macros on both sides: its clusters keep to the
middle 4.3 um of it, at least 2.16 um from either pin edge, because no other
place reaches its cells. A spare takes the free site nearest its cluster's
centre at which every pin stays reachable: one of the row's six M2 tracks
crosses the pin's M1 with no signal wire on that track, and no via down to
M1, within 0.1 um of the landing. A cell with M2 of its own (the scan flop
and the XOR) also keeps that distance from every signal wire on the tracks
that its M2 meets and beside them. The slice registers' slots are occupied
by their registers, so no spare can take one.

Every spare and tie cell is named ``spare_<cluster>_<cell>_<n>`` (for
example ``spare_c05_nand2x1_1`` and ``spare_c05_tielox1_0``), and the tie
nets ``spare_<cluster>_one`` and ``spare_<cluster>_zero``, so
``get_cells spare_*`` finds them all. A spare is free while every input is on
its cluster's tie nets and its output is open. An ECO that uses one keeps its
name and lists it in its run record. Spares are placed as FIXED, and the flow
never sizes, moves or removes them.

The spare flop's clock, scan enable and scan input are tied low, so no spare
loads the clock tree or joins a scan chain, and the scan checks count spare
flops apart from the chained registers. A fix that uses a spare flop must
connect four pins beside its data: the clock from a leaf of the same clock
and the same clock-gate enable as the registers whose logic it joins, the
scan enable from the ``scan_en`` tree, and the scan input and output into
the nearest chain, between two flops of the same leaf where it can. That
fix signs off hold at every sink of the leaf and on both scan links again,
and its record gives the leaf's skew, delay and slew before and after.

A metal-only ECO takes the spares of the cluster nearest the change, cuts
their inputs from the tie nets and connects them. Only the nets that it
connects are routed again, with every other net's wiring held, and no cell is
added, removed, resized or moved. The clusters with their places and cells are
listed in the integration notes.

Speed grade
===========

Release 1.4 adds a second implementation of the release 1.3 function for the
modem's higher grade, ``kokopo_pdcch_1200``, which runs ``clk`` at 1.2 GHz.
Ports, macros, corners and the outline frozen at RTL freeze stay as they are.
The grade is laid out from RTL with its own constraints, build folder and
sign-off configuration, beside the 1.06 GHz tape-out base, which is built
unchanged from the same checkout.

Clocks and budgets
------------------

``clk`` has a period of 833 ps at SS (0.63 V, 100 C), and hold is checked at
FF. ``axi_clk`` is still made by the clock gate from one ``clk`` pulse in two,
so its period is 1,666 ps. Scan shift stays at 200 MHz. Uncertainty (28 ps
setup, 8 ps hold) and the 5% OCV derate are those of the base.

The neighbours of the block run at the same grade, so each port budget keeps
its share of the period. The external delay is counted, as in the base, from
the registers' mean clock arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - base
     - share
     - grade
   * - FFT stream (``fft_*``)
     - 380 of 943 ps
     - 40.3%
     - 336 of 833 ps
   * - decoder (``dec_*``)
     - 470 of 943 ps
     - 49.8%
     - 415 of 833 ps
   * - AXI4-Lite and ``coreset_*``, on ``axi_clk``
     - 850 of 1,887 ps
     - 45.0%
     - 750 of 1,666 ps
   * - ``axi_clk_en``, ``rst_n``, scan ports
     - 470 of 943 ps
     - 49.8%
     - 415 of 833 ps

A port budget leaves the block the rest of the period after the first
register's setup or before the last register's clock-to-output. At the FFT
input that is 833 - 336 - 28 = 469 ps for the input path and the setup time
of the capturing register (about 40 ps for ``SDFHx1`` at SS).

Power and goals
---------------

The SRAMs are read and written on the same cycles of a CORESET at either
grade, so their power scales with the clock: 4.00 mW x 1.2 / 1.06 = 4.53 mW
for each 256x128 macro and 2.27 mW for the 128x64. The standard-cell ceiling
of releases 1.2 and 1.3, 12.43 mW on release 1.1's workload at TT, scales the
same way to 14.07 mW. Static IR drop stays at 3% at most on the base's grid
(Floorplan), whose M7 straps repeat every 10.8 um under the M8 and M9 mesh,
with one more strap at each of the west and east core edges. Signals route
on M2 to M7. At the scaled power (about 43.5 mW with the standard cells at
their ceiling, against 38.4 mW for the base) the drop scales by 1.13, so a
base drop under 2.65% leaves the grade within 3%.

The cycle goals do not change with the clock: ``demod_fixed_cycles`` at most
36, the turnaround at most 4 cycles. The grade's RTL keeps every latency of
release 1.3, so its bench gives the same 1,430 demodulation cycles (-298 fixed
cycles) and a turnaround of 3 (run r19). The bench counts the turnaround in
edges after the one that takes the result, up to the first at which the next
header is valid, as the interface specification does (LLR words and result),
so the select's sequence in the Ranker section gives 3, and one stage more
anywhere in that sequence would reach the limit of 4. A stage added in a lane
costs one cycle of fill, which the demodulation goal can take many times over.
The die stays at 208.656 x 130.41 um (27,211 um2 against the 27,549 um2
goal), and utilization by the definition above is held to 60% on it with the
spare cells counted apart.

RTL of the grade
----------------

The grade's RTL is release 1.3's RTL with one patch on top,
``grade/rtl_1200.patch``. ``make`` applies the locked patches of releases 1.2
and 1.3 and then this one to a copy under ``build/g1200/src``, because
``rtl/`` must keep building the earlier releases exactly. A patch also shows
each change of the grade on one page.

At the first placement at 833 ps (run r19) the worst paths were the final
adds of the Booth multipliers, a 32-bit add of the carry-save pair that
synthesis had built as a chain of full adders. The patch adds the upper half
for both values of the carry and picks one by the lower half's carry out. The
product and its cycle are unchanged, so the function is bit-exact and no
latency moves. Placed WNS went from -63.8 ps to -5.1 ps.

Layout of the grade
-------------------

The grade runs the base flow's stage scripts with its own constraints
(``constraints/kokopo_pdcch_1200_func.sdc`` and ``_shift.sdc``) in
``build/g1200``, from ``grade/grade.mk``. The clock-tree stage is a script of
its own, ``grade/cts.tcl``. It runs the base stage, then places the spare
clusters, so that the spares stand in the layout before routing and every
later repair sees them.

The spare plan is the base's greedy cover (every logic cell within 16 um of a
cluster's centre, and the registers of the control, register, channel
estimator and ranker issue units within 10 um), which gives 75 clusters on the
grade's layout. At this stage the rows still have room beside each centre, so
a cluster's cells sit within 3.5 um of it, and every kind of spare lies within
17.4 um of every logic cell (run r24). The logic is
locked while the spares are legalized, the spares are then fixed, and the
repairs leave them and their tie nets alone. The spare flop's clock is tied
low like its other inputs, and it belongs to no scan chain.

Compact derivative
==================

Release 1.5 adds a third implementation of the release 1.3 function,
``kokopo_pdcch_compact``, for a modem that carries four instances of the
block and needs the die area back. Function, ``clk`` at 943 ps, ports, port
budgets, macros and corners are those of release 1.3, and so are the two
constraint files. The derivative is laid out from RTL on a 1.6:1 die of at
most 24,490 um2, 90% of the frozen outline's 27,211 um2, with its own
build folder and sign-off configuration. Releases 1.3 and 1.4 are built
unchanged from the same checkout.

Outline
-------

Release 1.3's RTL synthesizes to 9,949 um2 of cells (LEF area, before the
scan swap). Its placed layout carries 11,859 um2 of standard cells once the
scan flops, the clock tree, the hold buffers, the repairs and the spares are
in. At 1.6:1 in whole rows and sites, a die of k rows is 0.27k by 0.432k um,
and k = 458 is the largest that stays within the goal: 197.856 x 123.66 um,
24,466.9 um2.

The margins shrink as well. The macro row still stands on the core's south
edge 2.16 um above the die corner, because the macros' M4 pins meet the
tracks only at a whole multiple of 2.16 um, and no pins lie on that edge. The
west, east and north margins are 0.54 um (10 sites or 2 rows), which the pins
on M4 and M5 need. The core is then 3,644 sites by 448 rows, 196.776 x 120.96
um (23,802 um2). Its aspect is 1.627, because the margins differ, while the
die is exactly 1.6:1. With the base's 2.16 um on three sides the margins
would take another 392 um2, 2.6% of what is left for cells.

By the definition of the Floorplan section the utilization is 9,949 /
(23,802 - 8,788) = 66.3%, against 56.76% on the frozen outline, and the
floorplan check holds it to 66.3% +- 1 with the spare cells counted apart.
The 15,014 um2 that the macros leave free hold the 11,859 um2 of placed cells
at 79%, against 68.5% in the base. The hold buffers, the tree and the repairs
must fit in the 34% that synthesis leaves. This is where the specification's
known risk grows: the lane's multiplier rows and pipeline registers compete
with the macro channels for rows and tracks, and the outline cannot open.

The halos take 702 um2 more, so the rows hold 14,312 um2. The first layout
(run r27) shows how the placer shares them out. It spreads the logic over
every region, and the ranker and the estimators take rows above the lane's
columns, so no region stands far from the mean:

.. list-table::
   :header-rows: 1

   * - region
     - rows (um2)
     - after detailed placement
     - after the routed ECO
   * - west strip, with raw 0's channel
     - 1,378
     - 79.9%
     - 84.3%
   * - channel between raw 1 and raw 2
     - 550
     - 78.8%
     - 83.7%
   * - lane region, with both channels
     - 4,970
     - 81.2%
     - 83.6%
   * - east strip, with LLR 1's channel
     - 757
     - 81.5%
     - 84.4%
   * - north band, less the whitening macro
     - 6,657
     - 79.6%
     - 82.2%
   * - all rows
     - 14,312
     - 80.3%
     - 83.1%

The routed layout leaves 2,423 um2 of rows for fill, which is the room a
later fix on this outline would have. Placement runs as in the base, timing-
and routability-driven with no cell padding. A further 319 um2 of rows
could come from the south margin if the M4 tracks started 0.024 um higher,
since the macros would then meet them on a 0.54 um margin. The die already
meets its goal and the track pattern is the platform's, shared with the
other implementations, so the margin stays.

Macro row
---------

The row keeps the base's data-flow order and back-to-back pairs. The FFT
stream and the estimators sit on the west, the four raw macros feed the lane
between raw 3 and LLR 0, and the LLR pair and the ranker sit by the decoder
on the east. The channels and the lane keep their widths, and only the strips
at the two ends give way (um):

.. list-table::
   :header-rows: 1

   * - item
     - base
     - derivative
   * - channel and interference estimators
     - 16.20
     - 12.96
   * - pin channels (six of 4.32)
     - 25.92
     - 25.92
   * - six 256x128 macros
     - 100.32
     - 100.32
   * - lane and its slice columns
     - 51.95
     - 51.95
   * - decoder port registers
     - 9.95
     - 5.63
   * - core width
     - 204.34
     - 196.78

A pin channel keeps its 4.32 um: beside the halo it leaves 3.24 um of rows,
room for one register at a macro pin on each of the 311 rows along the macro,
and for the few hold buffers at the macro inputs (5 in the derivative's
released layout, run r27). The lane's twelve slice columns still hold its 2,258 slice
registers on 448 rows: the stages fill the same twelve columns at any height
from 430 to 473 rows, so the lane needs no more width. A narrower lane would
need a thinner column pitch, and with it less room for the logic between the
columns, so the base's slice stage serves unchanged. The estimators' strip and the decoder strip take
the 7.56 um of width that the core loses, and their logic moves into the
north band, which is 35.9 um tall against 43 um in the base. The whitening
macro stands against the north edge above raw 3, as before, with the solver
to its west.

Pins
----

The pins keep their edges: the FFT stream west, the decoder ports east, and
AXI, ``coreset_*``, clock, resets and scan north. The edges are 5% shorter,
and each still has far more tracks than pins:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - length
     - free length
     - tracks (0.048 um pitch)
   * - west, M4
     - 68
     - 123.66 um
     - 115.0 um
     - 2,395
   * - east, M4
     - 208
     - 123.66 um
     - 115.0 um
     - 2,395
   * - north, M5
     - 145
     - 197.86 um
     - 170.3 um
     - 3,548

The free length leaves out the 4.32 um at each corner and, on the north edge,
the whitening macro's span with its halo. The base's pin stage serves
unchanged, so the scan ports stand in chain order along the north edge.

Power grid
----------

The grid keeps the base's pattern (Floorplan): followpin rails on M1 and M2,
M7 straps every 10.8 um, the M8 and M9 mesh at the same pitch, one more M7
strap 1 um inside the west (VDD) and the east (VSS) core edge, and M5 straps
over the macros. The same power now falls on a core that is 8.8% smaller, so
the current density rises by about 10%. The assumed bumps keep their 50 um
lattice for each rail, centred on the die, with the VSS lattice offset by
half the pitch. On the derivative's die that is 12 VDD and 6 VSS bumps, whose
16 um pads cross 21 VDD and 8 VSS straps (168 and 64 feed points), against
18 and 12 crossings in the base. Fed from two thirds as many VSS crossings,
the VSS drop would rise by half over the base's 2.19% (release 1.3) if it
followed the current per feed point alone, to about 3.3%. Sign-off measured
2.54% on the derivative's first routed layout with the base's grid (run
r27), because the mesh spreads the current between the feed points, so the
grid stays as it is. The drop depends on where the chip's bumps fall against
the block's straps, so the integration notes give the feed points that the
figure assumes.

Spares and their pin access
---------------------------

The spares are those of the Spare cells section, placed by the grade's method:
the clock-tree stage places the clusters of the base's greedy cover on free
sites beside the logic they serve, before routing, with every kind of spare
within 20 um of every logic cell. The derivative also keeps each free spare
output reachable on M2 by the rule of that section. Right after the spares
are placed, ``compact/spare_access.tcl`` lays routing obstructions on M2,
each one track wide:

* over each open output and each tie output, one landing on one track, 0.1
  um on either side of the landing plus the wire's half width, on a track
  next to the rails where the cell's inputs leave it free,
* over the own M2 of each spare flop and XOR, on every track within 0.054 um
  of it and 0.1 um past its ends, as the rule asks,
* with holes where a tie must reach an input: one pitch past each end of an
  M2 input pin, for the tie's via2, and four pitches at one landing of the
  flop's M1-only clock pin, for a via1 with a via2 above it.

A pin of a neighbouring cell that the obstructions would close gets a via
hole of its own. The router keeps its spacing to every obstruction, so no
other net's wire or via comes within the rule's distance of a kept landing,
while the tie nets still reach every input. The obstructions stay until the
routed ECO ends and are then released, so the released layout carries none.
On the grade's placed layout this took the unreachable open outputs from 102
to 1 at the cost of 0.26% more wire (run r27). The one left was a flop whose
neighbour abuts it, so that the neighbour's own pin can only be reached
within 0.1 um of the flop's M2.

Timing
------

The derivative closes on the flow's extraction with the margins that ``make
correlation`` measures on its own layout against its sign-off run, in the
same way as the base (Timing closure). Hold repair before routing stops 1 ps
short of the uncertainty, as for the grade, because at 0 ps the repair at
global route also pads endpoints that already meet hold. The SRAM clock pins
lead the registers' mean arrival by 60 ps rather than 40 ps, and the repairs
price power at 3% of area for 1% of power, as for the grade. On the
derivative's first layout the base's settings left 2,011 hold buffers
against the target of 1,640, and these left 1,052 (run r27).

Release 1.6 to 1.8 layouts
==========================

Release 1.6 mends release 1.3's function as the Operation, Frequency
allocation and REG to CCE map sections now state, and every implementation
is laid out again from that RTL: the tape-out base and the speed grade on the
frozen outline, and the compact derivative on its own outline. The RTL and
bench changes are patches over release 1.3's (``release16/rtl_1_6.patch``
and ``release16/bench_1_6.patch``), and the grade's patch still applies on
top. Each layout has a build and a sign-off configuration of its own
(``release16/release16.mk``), and the builds of releases 1.1 to 1.5 are
unchanged.

All three place their spares in the clock-tree stage and keep the open pins
reachable on M2, by the derivative's method (Spares and their pin access).
The grade keeps its own constraints and settings. The base takes the
derivative's hold margin of -1 ps, SRAM clock lead of 60 ps and power price
of 3%, which left the fewest hold buffers at 1.06 GHz, on the frozen
outline.

In the derivative's full rows a spare flop could be legalized far from its
cluster's centre: on its first release 1.6 layout one landed 9.3 um away,
which left a logic cell 20.8 um from the nearest free spare flop. Its
clock-tree stage (``release16/compact_cts.tcl``) therefore places every spare
flop that lies more than 3.5 um from its centre on the nearest sites within
3.5 um that hold no other spare, tap or keep-out, locks it and legalizes the
logic around it. It also keeps two sites beside each spare flop and XOR free
of logic with placement blockages until routing is done, because on that
layout a repair after the tree put a cell against a spare flop, and that
cell's pin could then only be reached within 0.1 um of the flop's own M2.

Release 1.7 changes the ranker's scoring, the interference estimator and the
channel estimator so that a CORESET without CCEs completes among others
(Operation), as a patch over release 1.6's (``release17/rtl_1_7.patch``,
with ``release17/bench_1_7.patch``). Each implementation is laid out again
with release 1.6's settings and stage scripts in a build of its own
(``release17/release17.mk``), and release 1.6's builds are unchanged.

Release 1.8 keeps release 1.7's RTL and lays out the grade and the
derivative again (``release18/release18.mk``), for the grade's power ceiling
and the derivative's clock skew target. The grade's tree builder fills its
leaf clusters to 28 registers (``release18/grade_cts.tcl``), since on a
placement where register groups spread it otherwise chose clusters of 9 to
11 and the always-on part of the tree grew with them, and its placement and
repairs give setup slack beyond their aim to power (``SPEND_SLACK=1``).

Both end their routed ECO with a balancing step
(``release18/clock_balance.tcl``). It times every register clock pin at the
slow corner on the flow's extraction and groups the pins by the cell that
drives them. The cell of the earliest group then takes the next slower
threshold voltage (SLVT, LVT, RVT), or the cell of the latest group the next
faster, one cell a step and the two ends in turn, until the arrivals lie
within 38 ps. This window sits 2 ps inside the 40 ps target because the
flow's extraction put release 1.7's registers 2.0 ps (grade) and 2.9 ps
(derivative) further apart than the project's clock table on sign-off's
did. The variants share footprint and pins, so no cell moves and no wire
changes. The routed ECO runs once more if the step takes a worst slack below
its margins (``release18/balanced_route_eco.tcl``).

The grade keeps no placement blockages beside its spares, so a full row can
leave a logic cell against a spare flop or XOR, and the router can then land
that cell's pin within 0.1 um of the spare's own M2. Its routed ECO therefore
runs the spare access check first (``release18/spare_reroute.tcl``), moves
the cell of each net that it names to the nearest free place two sites clear
of every spare flop and XOR, and routes that cell's nets again under the
tree stage's obstructions, which are then taken off again.
