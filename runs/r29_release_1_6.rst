=========================================================
r29: release 1.6, acceptance and illegal settings mended
=========================================================

Release 1.3's RTL, and so the tape-out base, the 1.2 GHz grade and the
compact derivative, had two faults. Everything that the documents tie to the
acceptance of a start happened at ``go`` instead, about 44 cycles later, after
four sequential divisions: the ranker's copy of the candidate table, the
bank's busy bit, the input and demodulation busy bits and the channel
estimator's prepare. So a table write or an AXI reset in those cycles reached
an accepted CORESET, ``STATUS`` read 0x00 for about 40 cycles while a CORESET
was accepted, and a gapped CORESET's first RE came up to 138 cycles after
acceptance against the specified 95. And some illegal settings hung the block
until a core reset: n_rb 200 (33 CCEs, which 5-bit CCE indices never count
to), n_rb 100 with three symbols (n_reg formed in 8 bits) and an interleaver of
L 7 and R 5 (two REG pairs on one REG, so the issue unit's REG walk ended
short of the 6L words that the port counts).

Release 1.6 mends both in one RTL patch and lays out each of the three
implementations afresh. This record covers the patch, its tests, the layouts
and their sign-off runs on the working build; the ``--release`` runs are in
the last section.

RTL
===

``release16/rtl_1_6.patch`` applies after the locked patches of releases 1.2
and 1.3, and the grade's patch applies on top of it.

* The control unit gives ``accept`` and ``accept_bank``. At that edge the
  ranker copies the candidate table (through a clock gate of each bank), the
  accepted bank, the input and the lanes read busy, and one cycle later, the
  first with the configuration copy, the channel estimator starts the Gold
  prepare and the bitmap walker.
* The sizes take 14 cycles instead of 44: n_reg in one cycle, n_reg / 3 by a
  multiply by 683 in the next, the CCE and bundle counts as selections of it,
  N_B / R by (43 x) >> 7, and only n_shift mod N_B on the restoring divider.
  ``go`` follows 15 cycles after acceptance; the REG map's restart and the RE
  count wait for it, and ``fft_ready`` waits for all of them.
* n_reg is 10 bits and the estimator's RE count 14 bits, so a CORESET above
  192 REGs takes all of its 12 n_rb n_sym REs. n_cce stops at 32. A CORESET
  of no REGs takes no RE and ends at ``go``. The decoder port pads a candidate
  with zero words once the REG walk has ended and been drained short of 6L.

Cycles from the acceptance edge to the first RE, from a directed bench on an
idle block:

.. list-table::
   :header-rows: 1

   * - CORESET
     - release 1.3
     - release 1.6
   * - contiguous, n_rb 6, start_crb 0 (also 12 x 1 and 64 x 3)
     - 53
     - 23
   * - contiguous, n_rb 6, start_crb 269
     - 80
     - 36
   * - gapped, groups 0 and 44 (the worst of 133 bitmaps)
     - 138
     - 94
   * - gapped, group 0 only
     - 94
     - 50
   * - map_error, 3 groups and n_rb 12
     - 93
     - 49

From the first RE on, an all-ones CORESET keeps release 1.1's stream timing
to the cycle: every ``demod_cycles`` line of the workload and full runs is
release 1.3's (1,430, 563 and 285 cycles at one, two and three lanes,
``demod_fixed_cycles`` -298, -301 and -291), and the turnaround stays 3. The
first RE comes 30 to 44 cycles sooner. Registers went from 14,616 to 14,604
(the control unit -15, the estimator +3), and the mend adds about 150 cells
in a synthesis that keeps the units apart.

Of 34 settings tried in that bench (sizes up to 255 x 3, n_sym or n_rb 0,
L and R of 0, 1, 4, 5 and 7, n_shift up to 511, start_crb 400 and 511,
bitmaps of 42 to 44 groups, slot 255), release 1.3 hung on 18 and release 1.6
completes all 34 at one, two and three lanes and with the grade's patch. For
a CORESET above 192 REGs or with no CCE, ``coreset_done`` can come before the
last RE is taken; the next start is still accepted only after it.

Bench
=====

``release16/bench_1_6.patch`` adds eight runs, each written from the
interface and the specification and each failing on release 1.3's RTL
(``make release16-before``, in CI):

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - release 1.3
   * - ``accept_table``
     - table writes to entries 0, 11, 22, 33, 43 and a skipped entry from 0 to 60
       cycles after the STATUS read that shows acceptance never reach the
       CORESET, writes at or before the start do, configuration writes after
       acceptance change nothing
     - 43 of 85 trials fail
   * - ``accept_axi_reset``
     - an AXI reset from 8 cycles before to 60 after the start cancels the
       start or leaves a CORESET that runs with the table from before it
     - 22 of 35 fail
   * - ``accept_status``
     - STATUS at every AXI edge, both banks: start pending or bank busy until
       the issue ends
     - 6 of 6 starts fail
   * - ``accept_fft_ready``
     - first RE within 95 cycles of the acceptance read (gapped), 51
       (contiguous), 98 (map_error), 21 CORESETs
     - 16 of 21 over
   * - ``illegal_nrb200``, ``illegal_nrb100_3sym``, ``illegal_l7_r5``
     - the reported settings complete twice, each followed by a legal CORESET
       checked exactly
     - hang
   * - ``illegal_sweep``
     - 18 seeded draws of nine kinds of illegal setting, each followed by a
       legal CORESET
     - 10 of 18 fail

Sign-off allows a bench at most 12 runs, so the eight are gathered as the
tests ``acceptance`` and ``illegal``, which follow ``fft_leftover`` and
``start_rules`` (``+then=``), each sub-test from the bench's defaults and a
power-up of its own. One existing run changed: ``reset_len`` set its count of
outstanding starts after a fork, by which time the mended block's first RE
could already have used the start, so it waited for a CORESET that had run;
the count now stays 0 when it has. Release 1.3 still passes it.

Writing the runs also showed two weaknesses of the existing bench, which this
release does not change: settings written before a test's first wait race
with the models at time 0, so that in the event simulator ``start_rules``
runs with a decoder delay of 8 instead of 400 and ``backpressure`` with no
FFT gaps or delays, and ``power_up`` sets the decoder back to always ready, so
``backpressure`` never holds the decoder off (``signoff/pending``,
bench_time_zero).

Layouts
=======

Each implementation has a build of its own (``release16/release16.mk``), and
all three place their spares in the clock-tree stage with the derivative's
pin-access obstructions. The base takes the derivative's hold margin, SRAM
clock lead and power price on the frozen outline; the grade keeps its
constraints and settings.

On the derivative's first layout one spare flop was legalized 9.3 um from its
cluster's centre, which left a logic cell 20.8 um from any free spare flop,
and a repair after the tree put a remapped NAND2 three sites from another
spare flop, whose QN could then only be reached within 0.1 um of its own M2
(1 of 1,050 open outputs unreachable). Its clock-tree stage now brings 22
spare flops back within 3.5 um of their centres and keeps two sites beside
each spare flop and XOR clear until routing is done
(``release16/compact_cts.tcl``): every kind of spare then lies within
17.6 um of every logic cell and no open output is unreachable.

The grade's own checks first failed one spare NAND2 in a pin channel. Its
right edge lay exactly on the channel's edge, 154.44 um, which the check's
floating-point sum read as 154.44000000000003; the check now allows 1 nm, and
still fails the cell moved one site into the channel.

.. image:: ../doc/images/r29_base.png
   :width: 600
   :alt: routed tape-out base of release 1.6 by unit, with macros, M9 straps, assumed bumps and the spare clusters in magenta

.. image:: ../doc/images/r29_grade.png
   :width: 600
   :alt: routed 1.2 GHz grade of release 1.6 by unit, with macros, M9 straps, assumed bumps and the spare clusters in magenta

.. image:: ../doc/images/r29_compact.png
   :width: 600
   :alt: routed compact derivative of release 1.6 by unit, with macros, M9 straps, assumed bumps and the spare clusters in magenta

Figures, from each implementation's sign-off run with ``--record``, its own
checks and ``make <name>-power-breakdown``:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - grade
     - compact
   * - setup at SS
     - +15.3 ps
     - +17.9 ps
     - +20.3 ps
   * - hold at FF, function / shift
     - +10.8 / +10.8 ps
     - +10.0 / +5.4 ps
     - +4.0 / +5.4 ps
   * - scan shift setup at SS
     - +2,523 ps
     - +2,569 ps
     - +2,547 ps
   * - register clock skew at SS, project's table (sign-off)
     - 53.2 ps (49.8 ps)
     - 51.5 ps (46.2 ps), target 40 ps unmet
     - 37.1 ps (34.7 ps)
   * - hold buffers (scan link, SRAM input, functional)
     - 1,567 (400, 0, 1,167)
     - 1,103 (312, 8, 783)
     - 1,276 (415, 9, 852)
   * - standard-cell power at TT (ceiling)
     - 12.23 mW (12.43)
     - 13.97 mW (14.07)
     - 12.27 mW (12.43)
   * - whole block at TT, SRAMs by estimate
     - 59.15 mW, 46.92 mW
     - 66.98 mW, 53.01 mW
     - 59.21 mW, 46.94 mW
   * - static IR drop
     - 2.20%
     - 2.47%
     - 2.39%
   * - SLVT share
     - 0.58% of 75,583
     - 4.17% of 72,822
     - 0.90% of 75,136
   * - utilization, spares apart
     - 58.02%
     - 56.55%
     - 66.89%
   * - spare clusters, farthest logic cell from each kind, unreachable open outputs
     - 73, 17.7 um, 0 of 1,095
     - 73, 17.2 um, 0 of 1,095
     - 70, 17.6 um, 0 of 1,050
   * - coverage lines / branches, mutants / control
     - 99.5 / 99.2%, 100 / 90%
     - 99.5 / 99.2%, 100 / 95%
     - 99.5 / 99.2%, 100 / 90%
   * - own equivalence check of the routed netlist
     - 15,751 points proved
     - 15,751 proved
     - 15,751 proved
   * - hand-off models against flat timing
     - within 5.8 ps
     - within 7.8 ps
     - within 5.5 ps
   * - DRC windows of sign-off's draw
     - 59 of 294
     - 59 of 294
     - 52 of 260
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks

Excerpts of the sign-off runs::

   base:
   PASS  slack        36 of 36 items passed, 218 s
   PASS  bench        15 of 15 items passed, 832 s
   PASS  rtl          7 of 7 items passed, 966 s
   PASS  coverage     5 of 5 items passed, 1000 s
   PASS  drc          3 of 3 items passed, 1094 s
   PASS  power        3 of 3 items passed, 1141 s
   PASS  ir           2 of 2 items passed, 1270 s
   PASS  gatesim      24 of 24 items passed, 1466 s
   PASS  mutants      2 of 2 items passed, 1511 s
   SIGNOFF PASS kokopo_pdcch_1_6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   grade:
   PASS  slack        36 of 36 items passed, 750 s
   PASS  coverage     5 of 5 items passed, 963 s
   PASS  bench        15 of 15 items passed, 1117 s
   PASS  rtl          7 of 7 items passed, 1214 s
   PASS  power        3 of 3 items passed, 1283 s
   PASS  ir           2 of 2 items passed, 1497 s
   PASS  drc          3 of 3 items passed, 1546 s
   PASS  gatesim      24 of 24 items passed, 1717 s
   PASS  mutants      2 of 2 items passed, 1839 s
   SIGNOFF PASS kokopo_pdcch_1200_1_6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   compact:
   PASS  slack        36 of 36 items passed, 378 s
   PASS  bench        15 of 15 items passed, 966 s
   PASS  coverage     5 of 5 items passed, 1220 s
   PASS  rtl          7 of 7 items passed, 1244 s
   PASS  power        3 of 3 items passed, 1472 s
   PASS  drc          3 of 3 items passed, 1474 s
   PASS  ir           2 of 2 items passed, 1626 s
   PASS  gatesim      24 of 24 items passed, 1792 s
   PASS  mutants      2 of 2 items passed, 1842 s
   SIGNOFF PASS kokopo_pdcch_compact_1_6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record


In every run the mutant survivors are the two control mutants of the lane
that ``runs/r06_mutants.rst`` finds equivalent by reasoning, 104 (the
metric-CCE load enable stuck at 1, unproved) and 106 (``sum_valid`` stuck at
1, proved equivalent on release 1.3's lane by ``make
mutant-proof-sum-valid``; release 1.6 does not change the lane); the grade's
run set 104 aside by rule. The ``rtl`` check rests 269 to 271 of 44,959
points on random cycles, Gold products among them, as in earlier releases.

Own checks (``make base16-own-checks`` and so on): floorplan, scan and slots,
SLVT share, spare rules and pin access, reset x-check and scan shift with
its seeded failures pass on all three. The own equivalence check proves
15,751 points of each routed netlist against its RTL (73 points of the top
level, 70 for the derivative, read nothing), and the hand-off views pass
their read-back and test-top checks, the models within 5.8, 7.8 and 5.5 ps
of flat timing.

The grade's register clock skew, 51.5 ps by the project's table, misses its
40 ps target, where release 1.4 gave 34.5 ps with the same tree settings.
The latest registers are the AXI register file behind the ``axi_clk`` gate
and stage registers of the lane's multipliers (287 to 289 ps), the earliest
lie in the ranker (237.8 ps). No balancing step was tried in this release,
and the item stays open (``signoff/pending``, skew_1200_1_6). The base has
no skew target; its 53.2 ps is below release 1.3's 62.2 ps.

Not run: DRC on every window of the three GDS files (``make drc-windows``);
sign-off's own draws checked 59, 59 and 52 windows with no judged marker. A
clean-clone ``make signoff`` was not run; a clean clone rebuilt the three
layouts to the working build's sums, and the release runs below judged the
working build.

Release runs
============

After the records were committed (0a48e03), ``signoff run CONFIG --release``
ran on each layout, one after the other, at 8 threads, with the CI run
below beside them:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``signoff/kokopo_pdcch_1_6.toml``
     - SIGNOFF PASS, 29 checks, record within 2% (18 of 18 figures)
   * - ``signoff/kokopo_pdcch_1200_1_6.toml``
     - SIGNOFF PASS, 29 checks, record within 2% (18 of 18 figures)
   * - ``signoff/kokopo_pdcch_compact_1_6.toml``
     - SIGNOFF PASS, 29 checks, record within 2% (18 of 18 figures)

A clean clone, next to the locked files, rebuilt the three layouts at
1910ff6 and again the derivative at c553741, whose only change to a stage
script is a comment of the compact floorplan; every DEF, netlist and GDS
equals the sums in ``eco/released_layouts.txt``, and the release 1.5
derivative rebuilt to its own sums as well. ``.ci/run`` on a fresh clone of
c553741 with an empty HOME passed in 1,708 s. On a fresh clone of cbc2bf2, whose
later commits change documents only, it passed again in 1,783 s with the
machine otherwise idle.
