===============================================
r28: release 1.5, the compact derivative
===============================================

Release 1.5 is commit c3eb7ac: the compact derivative
``kokopo_pdcch_compact`` beside releases 1.3 and 1.4, which stay as they
were. Its release run is ``make signoff`` on a clean clone, next to the
locked files, at 8 threads, with an empty build folder, followed by
``signoff run signoff/kokopo_pdcch_compact.toml --release`` in the same
clone. The derivative's layout is r27's: the release run rebuilt
``final.def`` and ``final.v`` byte for byte, and a GDS of the same digest
(write times aside).

.. image:: ../doc/images/r27_layout.png
   :width: 600
   :alt: routed compact derivative by unit, with macros, M9 straps, assumed bumps and the spare clusters in magenta

Release run
===========

``make signoff`` ran from 09:29 and ended with exit 0 after 2 h 0 min 27 s,
with 9.5 GB of resident memory at most in one process. A DRC seed search and
a CI run on a fresh clone ran beside it at a lower priority. From this
release on, ``make signoff`` judges the grade by its sums, as release 1.3
judged releases 1.1 and 1.2, since the grade's sign-off, own checks,
equivalence check and hand-off would take the run well past three hours;
``make signoff-1.4`` runs them. The targets, in order:

``released-layouts-check`` rebuilt every layout from the empty folder and
passed all 15 sums of releases 1.1 to 1.4::

   PASS  release-1.1 build/flow/final.def: 0ce8adc91981451d7820b0f8a187af0513207975bbf9160ed83779b95751a595
   PASS  release-1.2 build/eco/final.def: 162230260517ef3793eae861103c70988446480c2686c0ced5ad17d3d581a38d
   PASS  release-1.3-spares build/spares/final.def: bb13c5de6459101a6acc1ef0478a0068f68dd6b3b7d098a36aed6d6f0868a272
   PASS  release-1.3 build/metal/final.def: d4774ff741983cb3ddd79c69baacd3086e17ee858ead2f9f87231f9e5870172f
   PASS  release-1.4-grade build/g1200/final.def: 6c9bf8627446fb8c6379683658f705c938127f0db10cc6a40dcd88b783617f61

with the netlist and GDS of each.

The metal ECO's whole sign-off passed as in r25, and its own checks
passed::

   SIGNOFF PASS kokopo_pdcch_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The derivative's whole sign-off, on the layout that ``make compact``
rebuilt in the clone::

   PASS  lvs          7 of 7 items passed, 258 s
   PASS  bench        15 of 15 items passed, 408 s
   PASS  slack        36 of 36 items passed, 450 s
   PASS  coverage     5 of 5 items passed, 514 s
   PASS  routing      6 of 6 items passed, 803 s
   PASS  power        3 of 3 items passed, 966 s
   PASS  rtl          7 of 7 items passed, 1011 s
   PASS  ir           2 of 2 items passed, 1093 s
   PASS  drc          3 of 3 items passed, 1094 s
           note: the deck ran on 52 of the die's 260 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 1306 s
   PASS  mutants      2 of 2 items passed, 1374 s
           note: control: set aside by rule, without proof, and redrawn: 106. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kokopo_pdcch_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are r27's: setup +14.0 ps at SS, hold +4.3 ps at FF (shift
mode), clock skew 34.3 ps by sign-off, 59.05 mW for the block on the
workload at TT (12.12 mW of standard cells), IR drop 2.39%, die 24,466.9
um2. Coverage was 98.7% of lines and 98.6% of branches, and the mutants
100% and 100% (30 of 30, and 20 of 20 control).

The derivative's own checks (``make compact-own-checks``) passed: the
floorplan check on its outline (utilization 66.26%, die 1.6:1, keepouts,
macro row, pin sides, 16 scan chains of 913 to 914 flops, signal layers,
2,899 slice registers 0.00 um from their slots), SLVT 0.83%, the spare
rules, spare access (0 of 1,050 open outputs unreachable), scan shift with
both seeded failures caught, and the reset x-check of its RTL.

The own equivalence checks gave what r21 and r25 gave for the ECO netlists
(``make equiv-ecos`` inconclusive on the three ECO netlists, ``make
netlist-equiv`` proving every step and both anchors), and ``make
compact-equiv`` proved the derivative's routed netlist equal to its RTL
(15,763 points, the 70 spare flops unread).

The hand-off views of the tape-out base and of the derivative were written
and read back. The derivative's timing models agree with flat timing of the
test top within 4.4 ps at every port at SS and FF (``make
compact-handoff-check``)::

   slow corner (ps)
     figure                                          model     flat    diff  largest port difference
     input setup needed                              238.0    240.7    -2.7  -2.8 (fft_data_16)
     input hold needed                               152.7    149.2    +3.5  +3.6 (fft_data_16)
     clock-to-output, late                           545.8    541.4    +4.4  +4.4 (fft_ready)
     clock-to-output, early                          304.2    301.4    +2.8  +2.9 (scan_out_7)
   PASS  models within 10.0 ps of flat timing at every port, at both corners
   PASS  power: 36 block supply pin shapes (18 VDD, 18 VSS) on the top grid of their net, 0 rule check markers

Release bars
============

``signoff run signoff/kokopo_pdcch_compact.toml --release -j 4 --out
build/signoff/compact_release`` in the same clone, started while the last
hand-off targets of ``make signoff`` ran, in 42 min 40 s (2,560 s)::

   PASS  bench        15 of 15 items passed, 1774 s
   PASS  rtl          7 of 7 items passed, 2070 s
   PASS  drc          3 of 3 items passed, 2115 s
   PASS  gatesim      24 of 24 items passed, 2332 s
   PASS  mutants      2 of 2 items passed, 2551 s
           note: control: set aside by rule, without proof, and redrawn: 106. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kokopo_pdcch_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

After the run, the derivative's sums joined ``eco/released_layouts.txt``
(commit 9dfb7ae). With the clone fast-forwarded to 4a9051d, ``make
released-layouts-check`` passed all 18 sums of the six layouts in 29 s, every
layout stage up to date by content.

DRC windows by seed
===================

The derivative's die holds 20 x 13 = 260 windows of 9.89 x 9.51 um, and
sign-off's own draw checks 52 of them (``DRC_WINDOWS_GRID`` in
``eco/drc_windows.mk`` now follows the configuration). ``make
drc-windows-search`` drew seeds on the derivative's GDS in the working
build, whose digest is the release run's, while the release run and its
``--release`` ran: from seed 1, four at a time, and from 11:35 a second
search from seed 1001, six at a time, in a folder of its own. The search
draws only write their clips and check nothing. At 12:22::

   seeds 1 to 296:     distinct windows checked: 254 of 260 (97.7%), 6 unchecked
                       unchecked windows (column, row): (4,2) (18,2) (3,3) (3,4) (7,4) (8,4)
   seeds 1001 to 1120: distinct windows checked: 232 of 260 (89.2%), 28 unchecked

Every window left lies over an SRAM macro, as on the other two layouts.
Together the two searches reach 258 of the 260 windows; (18,2) and (3,3)
were drawn by no seed so far. No full draw of a cover has run, so ``make
drc-windows`` has no seed list for the derivative yet and fails on it with
that message; the item is open in ``signoff/pending`` (drc_windows). At the
rate of the earlier layouts (r25, r26) the full draws of a cover of about 50
seeds take about five hours at 2 threads, three at a time.

From 12:22, when the searches were stopped, the first ten seeds of the first
search's cover (1 27 11 141 278 230 81 44 38 84) ran sign-off's ``drc`` in
full, ten at a time at 1 thread, each in its own ``--out`` folder under
``build/drc_windows/compact``. All ten passed with no judged marker, each in
1,870 to 1,955 s and 2.4 GB. ``scripts/drc_windows.py`` on the ten::

   distinct windows checked: 198 of 260 (76.2%), 62 unchecked
   no judged DRC marker in 10 runs

The 62 windows left lie over the SRAM macros and their channels, which the
rest of the cover reaches.

CI
==

``.ci/run`` on a fresh clone of c3eb7ac with an empty HOME passed in
1,473 s, beside the release run, and on a fresh clone of 4a9051d in 1,150 s,
beside the seed searches.

Not run or left open
====================

- ``make signoff-1.4`` (the grade's sign-off, own checks, equivalence check
  and hand-off) was not run in this release run; the grade was judged by its
  sums. Its figures stand in r24 and r25.
- ``make mutant-proof-sum-valid`` (commit 684b342, after the release
  commit) proved mutant 106 equivalent in the working tree (r06); it is not
  part of ``make signoff``.
