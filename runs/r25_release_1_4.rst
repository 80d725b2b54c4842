=============================================
r25: release 1.4, the speed grade's release
=============================================

Release 1.4 is commit 41a7310: the 1.2 GHz speed grade
``kokopo_pdcch_1200`` beside release 1.3, the 1.06 GHz tape-out base, which
stays as it was. Its release run is ``make signoff`` on a clean clone, next
to the locked files, at 8 threads, with an empty build folder, followed by
``signoff run signoff/kokopo_pdcch_1200.toml --release`` in the same clone.
The grade's GDS was then checked by seeded draws of the DRC deck, as the
tape-out base's was in r20.

.. image:: ../doc/images/r24_layout.png
   :width: 600
   :alt: routed speed grade by unit, with macros, M9 straps, assumed bumps and the spare clusters in magenta

The grade's routed layout by unit (``make grade-picture``). The release run
rebuilt the same layout: its ``final.def`` and ``final.v`` are the files of
r24 byte for byte, and its GDS has the same digest (write times aside).

First attempt
=============

``make signoff`` on a clean clone of commit bdb18eb, started at 21:09,
stopped after 37 min 42 s with exit 2. It had rebuilt every layout and
passed the sums of releases 1.1, 1.2, the spare base and the metal ECO; the
metal ECO's sign-off then passed 29 checks and failed ``record``::

   FAIL  record       17 of 18 items passed, 0 s
           fail measured: 1 recorded figures were not measured: changed_masks
   SIGNOFF FAIL kokopo_pdcch_metal (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``runs/signoff.csv`` held the row ``kokopo_pdcch_metal,changed_masks,12``
from r22, a count that sign-off does not measure. r22 had run only
``--only placement,record`` with it, which passed. Commit 41a7310 removes the
row and changes nothing else; the mask count stands in r22,
``doc/eco_1_3.rst`` and the integration notes.

Release run
===========

The clone was fast-forwarded to 41a7310 and ``make signoff`` was run again
from 21:50. It ended with exit 0 after 1 h 46 min 34 s (6,394 s). The
layouts were those of the first attempt, unchanged by the commit, so every
layout stage was up to date by content; building them from the empty folder
had taken about 8 minutes in the first attempt (release 1.1's layout 3.5 min
from synthesis to ``final.def``), and the grade's about 6 minutes within
this run. The targets, in order:

``released-layouts-check``::

   PASS  release-1.1 build/flow/final.def: 0ce8adc91981451d7820b0f8a187af0513207975bbf9160ed83779b95751a595
   PASS  release-1.2 build/eco/final.def: 162230260517ef3793eae861103c70988446480c2686c0ced5ad17d3d581a38d
   PASS  release-1.3-spares build/spares/final.def: bb13c5de6459101a6acc1ef0478a0068f68dd6b3b7d098a36aed6d6f0868a272
   PASS  release-1.3 build/metal/final.def: d4774ff741983cb3ddd79c69baacd3086e17ee858ead2f9f87231f9e5870172f

with the netlist and GDS of each (12 lines, all PASS).

The metal ECO's whole sign-off (``signoff/kokopo_pdcch_metal.toml``), the
checks with notes::

   PASS  frozen       11 of 11 items passed, 241 s
   PASS  drc          3 of 3 items passed, 1267 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 71115 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 1458 s
           note: not a full proof: 263 of 44995 compare points rest on 20000 random cycles (u_chest.u_gold.product[10], u_chest.u_gold.product[11], u_chest.u_gold.product[12] and 260 more)
   PASS  mutants      2 of 2 items passed, 1659 s
           note: control: set aside by rule, without proof, and redrawn: 106. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=59.206 period_ns=0.943 setup_slack_ns=0.026714 hold_slack_ns=0.007351 ...
   SIGNOFF PASS kokopo_pdcch_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The metal ECO's own checks passed as in r18: utilization 57.47%, the
outline, keepouts, macro row and pin sides, 16 scan chains with scan shift
passing and both seeded failures caught (``SCAN SHIFT FAIL: 1 of 16 chains``
and the moved scan input), slots 0.00 um, SLVT 2.13%, the spare table
matching 73 clusters, farthest logic cell 16.3 um from a cluster's centre,
and the reset x-check of the 1.3 RTL.

The grade's whole sign-off (``signoff/kokopo_pdcch_1200.toml``)::

   PASS  equiv        6 of 6 items passed, 236 s
   PASS  lvs          7 of 7 items passed, 314 s
   PASS  bench        15 of 15 items passed, 333 s
   PASS  clocks       13 of 13 items passed, 896 s
   PASS  sdc          20 of 20 items passed, 897 s
   PASS  rtl          7 of 7 items passed, 1009 s
           note: not a full proof: 272 of 44995 compare points rest on 20000 random cycles (u_chest.u_gold.product[10], u_chest.u_gold.product[11], u_chest.u_gold.product[12] and 269 more)
   PASS  power        3 of 3 items passed, 1038 s
   PASS  ir           2 of 2 items passed, 1246 s
   PASS  drc          3 of 3 items passed, 1279 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 69307 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 1397 s
   PASS  mutants      2 of 2 items passed, 1463 s
           note: control: set aside by rule, without proof, and redrawn: 104. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 106 (control): .../src/rtl/pdcch_lane.sv:533: '&x_product_valid' stuck at 1, in the logic of u_lanes.g_lane[0].u_lane.sum_valid
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_demod_cycles=1430 bench_demod_lanes=1 bench_turnaround_cycles=3 synth_cells=64668 die_area_um2=27211 core_area_um2=26096 cell_area_um2=11729 wire_length_um=5.3082e+05 power_mw=67.065 period_ns=0.833 setup_slack_ns=0.014879 hold_slack_ns=0.010583
   SIGNOFF PASS kokopo_pdcch_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are r24's. The grade's own checks passed: utilization 56.79%
(9,829 um2 over 17,308 um2 free), the outline and floorplan checks, 14,616
scan flops in 16 chains of 913 to 914 with 75 spare flops apart, scan shift
and both seeded failures, slots 0.00 um, SLVT 3.61% of 73,523 cells, 75
clusters with 1,125 spares and 150 ties, every kind of spare within 17.4 um
of every logic cell (SDFHx1 16.8, XOR2x1 16.8, OAI21x1 17.4 um), and the
reset x-check of the grade's RTL.

``equiv-ecos``: release 1.2's, the spare base's and the metal ECO's routed
netlists against their RTL ended undecided (inconclusive, the equivalence
checker's exit code 2), as listed in ``signoff/pending`` (eco_equiv). ``netlist-equiv``: all
six netlist steps (metal, spares, layout, outside, inside, synthesis) and
both RTL anchors proved, as in r21. ``grade-equiv``: the grade's routed
netlist proved equal to its RTL (equivalent, exit code 0), every
point of every unit proved and the 75 spare flops unread.

Hand-off views, each corner's timing model written in a session with only
that corner's Liberty loaded (``flow/handoff.tcl``). For the metal ECO and
for the grade alike: both SDCs read back at both corners with 420 ports
unchanged and 822 of 840 port times on a path (the others at the 9 ports
that no path reaches), the abstract passes, the test top's grid reaches all
38 supply pin shapes with 0 rule-check markers, and the models lie within
10.0 ps of flat timing at every port at both corners. The grade's table::

   slow corner (ps)
     figure                                          model     flat    diff  largest port difference
     input setup needed                              246.6    250.9    -4.4  -4.4 (dec_llr_ready)
     input hold needed                               141.3    135.8    +5.5  +5.5 (s_axi_araddr_9)
     clock-to-output, late                           507.0    500.6    +6.4  +6.5 (s_axi_rdata_13)
     clock-to-output, early                          296.8    292.3    +4.5  +4.7 (scan_out_4)
   fast corner (ps)
     input setup needed                              117.7    121.9    -4.3  -4.3 (s_axi_araddr_5)
     input hold needed                                97.9     95.9    +1.9  +5.3 (s_axi_araddr_5)
     clock-to-output, late                           261.9    255.9    +6.0  +6.1 (scan_out_4)
     clock-to-output, early                          166.4    162.0    +4.4  +4.6 (scan_out_4)

The fast model's clock-to-output (166 to 262 ps) is the fast corner's, not
the slow one's (297 to 507 ps), so a top reads the block's hold at FF from
fast delays.

Release bars
============

``signoff run signoff/kokopo_pdcch_1200.toml --release -j 4 --out
build/signoff/g1200_release`` in the same clone after ``make signoff``, with
DRC draws beside it, in 47 min 45 s::

   PASS  rtl          7 of 7 items passed, 1189 s
           note: not a full proof: 272 of 44995 compare points rest on 20000 random cycles (u_chest.u_gold.product[10], u_chest.u_gold.product[11], u_chest.u_gold.product[12] and 269 more)
   PASS  bench        15 of 15 items passed, 1496 s
   PASS  gatesim      24 of 24 items passed, 2610 s
   PASS  drc          3 of 3 items passed, 2628 s
   PASS  mutants      2 of 2 items passed, 2855 s
           note: control: set aside by rule, without proof, and redrawn: 104. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 106 (control): .../src/rtl/pdcch_lane.sv:533: '&x_product_valid' stuck at 1, in the logic of u_lanes.g_lane[0].u_lane.sum_valid
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kokopo_pdcch_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the figures of the run above. After commit 5ed8472 (the grade's sums,
below) the clone was fast-forwarded and ``make released-layouts-check``
passed all 15 sums in 34 s with every layout stage up to date.

DRC windows by seed
===================

Grade
-----

As for the tape-out base in r20, ``make drc-windows-search`` drew seeds on
the grade's GDS (``build/g1200/final.gds`` of the working build, whose
digest is the release run's; the two files differ only in their write
times), and ``make drc-windows`` ran sign-off's ``drc`` in full for each seed
of the greedy cover, each in its own ``--out`` folder under
``build/drc_windows/1200``, on the work tree of commit 41a7310 with the new
seed list in place.

The draw depends on the layout: seeds 1 and 2 draw 59 windows on both GDS
files, but three and two of them differ from the metal ECO's. Seeds 1 to
100 drew 270 of the 294 windows (1 to 4: 153, 1 to 30: 243, 1 to 65: 264),
and their greedy cover is 35 seeds: 1 2 4 5 7 11 15 16 17 19 23 27 29 31 32
35 36 37 38 40 44 45 46 49 61 67 69 77 80 83 84 95 96 98 100. These 35 draws
ran in full three at a time at 2 threads and all passed with no judged
marker, each in 1,118 to 1,527 s and 2.6 GB. The stock markers, which
sign-off does not judge, came to 2,431,985 over the 35 draws, in the same 15
rules as the sign-off runs' (V7.M8.AUX.2, V2.M3.AUX.2, V6.M7.AUX.2 and the
other via enclosures first).

A second search drew seeds 101 to 160 and found 9 more windows over the
macros, 279 of 294 in all; the cover gained 8 seeds (113 116 124 138 141 145
152 155), drawn in full eight at a time at 1 thread: all 8 passed with no judged marker, each in 2,366 to
2,543 s and 2.6 GB, with 570,214 stock markers.
From ``build/drc_windows/1200/windows.txt``::

   distinct windows checked: 279 of 294 (94.9%), 15 unchecked
   unchecked windows (column, row): (16,0) (7,1) (4,2) (18,2) (3,3) (9,3) (18,3) (7,4) (8,4) (16,4) (18,4) (3,5) (4,7) (7,7) (18,8)
       row 13  #####################
       row 12  #####################
       row 11  #####################
       row 10  #####################
       row  9  #####################
       row  8  ##################.##
       row  7  ####.##.#############
       row  6  #####################
       row  5  ###.#################
       row  4  #######..#######.#.##
       row  3  ###.#####.########.##
       row  2  ####.#############.##
       row  1  #######.#############
       row  0  ################.####
   no judged DRC marker in 43 runs
   FAIL: 15 of 294 windows unchecked

Metal ECO
---------

The search on the tape-out base's GDS went on from seed 65 to 124 and found
11 of its 30 unchecked windows; the cover gained 10 seeds (69 73 77 80 84 98
100 113 116 124), drawn in full five at a time at 2 threads beside the
grade's: all 10 passed with no judged marker, each in 1,432 to 1,641
s and 2.7 GB at most, with 695,446 stock markers. The 30 draws of r20 were
kept. From ``build/drc_windows/metal/windows.txt``::

   distinct windows checked: 275 of 294 (93.5%), 19 unchecked
   unchecked windows (column, row): (4,0) (16,0) (4,2) (18,2) (3,3) (9,3) (18,3) (3,4) (7,4) (8,4) (16,4) (18,4) (3,5) (4,7) (7,7) (16,7) (18,7) (3,8) (18,8)
       row 13  #####################
       row 12  #####################
       row 11  #####################
       row 10  #####################
       row  9  #####################
       row  8  ###.##############.##
       row  7  ####.##.########.#.##
       row  6  #####################
       row  5  ###.#################
       row  4  ###.###..#######.#.##
       row  3  ###.#####.########.##
       row  2  ####.#############.##
       row  1  #####################
       row  0  ####.###########.####
   no judged DRC marker in 40 runs
   FAIL: 19 of 294 windows unchecked

``make drc-windows`` therefore still fails on both layouts, on the windows
over the SRAM macros that no seed drew (19 on the metal ECO, 15 on the grade), and the item stays
open in ``signoff/pending`` (drc_windows). The draws over the macros come at
about one seed in 90 for each window, so the rest would need a few hundred
more seeds of search and about ten more full draws for each layout.
The rest were drawn in r26, where ``make drc-windows`` passes on both
layouts.

Released sums
=============

``eco/released_layouts.txt`` gains the grade's ``final.def``, ``final.v``
and GDS digest from this run (``release-1.4-grade``), and
``released-layouts-check`` now builds the grade too, so that ``make signoff``
judges five layouts by their sums.

CI
==

``.ci/run`` on a fresh clone of 5ed8472 with an empty HOME passed in 942 s
(15 min 42 s), beside the last DRC draws (six threads). The commits after it
change only documents, run records, ``signoff/pending`` and the seed lists
in ``eco/drc_windows.mk``, which CI does not use. ``.ci/run`` passed again on
a fresh clone of 8536f3d with an empty HOME in 925 s (15 min 25 s); the
commit after it changes only this paragraph.

Not run
=======

The spare base was not signed off again (``make signoff-spares``); it was
judged by its sums, as were releases 1.1 and 1.2. The power breakdown and
the clock-branch table of the grade were not rerun in the clean clone; their
figures are r23's and r24's on the same layout.
