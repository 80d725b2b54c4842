=========================================================
r30: release 1.7, CORESETs without CCEs among others
=========================================================

Release 1.6's RTL, and so its tape-out base, 1.2 GHz grade and compact
derivative, could hang on a CORESET without CCEs (fewer than six REGs, or
n_rb or n_sym 0, which includes a start with the registers at their reset
values) that was accepted while the CORESET before it was still scoring, and
could give a legal CORESET wrong scores and LLRs, or hang, when it followed
such a CORESET closely. The cause is common to all three faults: the lanes
end a CORESET without CCEs two cycles after its ``go``, so the next start can
be accepted while the units still hold work of the CORESET before, and three
units let that work reach the wrong CORESET.

Release 1.7 mends the three units in one RTL patch and lays out each
implementation afresh. This record covers the patch, its test, the layouts
and their sign-off runs on the working build; the ``--release`` runs are in
the last section.

Faults
======

Ranker scoring (``pdcch_ranker_score``)
   A ``go`` that arrives while the previous CORESET is still being scored is
   queued. The queued CORESET's ``demod_done``, two cycles after its ``go``,
   was taken as the open CORESET's, which already had its own, and was lost.
   The queued CORESET then opened without it, never closed, and its bank never
   became ready: no header, no ``coreset_done``, ``STATUS`` 0x08 until a core
   reset. In the reported case (CORESET A 0x0026_1310 with a full table, B
   0x0066_0103 started while A's REs enter) A's ``demod_done`` came at S+923,
   B's ``go`` at S+939 was queued, B's ``demod_done`` at S+941 was lost and A
   closed at S+944.

Interference estimator (``pdcch_intf``)
   For a CORESET B with REGs but no CCE every REG is dropped, and the flush
   of incomplete CCEs starts 24 cycles after B's last REG. It read the live
   n_cce, which the control unit sets for the next CORESET C four cycles
   after C's acceptance, while only C's ``go`` clears the flush. With C
   accepted 11 to 21 cycles after B's input ended, the flush sent a CCE 0 of
   zero sums to the solver before C's ``go``; the lanes demodulated it as C's
   CCE 0 and counted one metric too many. The block hung with ``STATUS``
   0x14, or, for a one-CCE C followed by D, C's header left early with a
   saturated score and C's LLRs went into D's bank.

Channel estimator (``pdcch_chest``)
   The REG map restarts at each ``go`` and gives its first result six cycles
   later. For an empty CORESET B (no REG) that result came after the next
   CORESET C had been accepted at B's ``go`` + 3, and set ``map_ready`` for C.
   A contiguous C with a short Gold prepare then opened its input before its
   own map result, and its REG 0 took B's mapping: for an interleaved C of 24
   RBs (L 2, R 2, shift 3) REG 0 became CCE 0 position 0 instead of CCE 2
   position 2, CCE 2 was flushed with zero sums, and four scores changed, two
   of them to the saturated 16,777,215. Its first RE also came 18 cycles
   after acceptance, against the specified 23.

The first fault was reported with its case. The other two were found by
working every unit through CORESETs without CCEs placed before, after and
between others, and each was shown in a directed simulation before the mend.

Mend
====

``release17/rtl_1_7.patch`` applies after release 1.6's patch, and the
grade's patch still applies on top.

* The scoring unit keeps a ``demod_done`` that comes while a ``go`` is queued
  and opens the queued CORESET with it (also when both come in the same
  cycle). A ``demod_done`` belongs to the open CORESET until it has one. An
  assertion fails any ``demod_done`` that neither the open CORESET nor a
  queued one waits for.
* The interference estimator takes n_cce at ``go`` into a register of its
  own and never reads the control unit's sizes otherwise.
* The channel estimator counts a REG map result only after the CORESET's own
  ``go`` (a flag set at ``go`` and cleared at acceptance).

Eight registers are added. LLRs, scores and cycle counts of every legal
CORESET are unchanged: the ``workload``, ``full``, ``small`` and
``gaps``/``ready_last`` runs print the same lines on release 1.6's and 1.7's
RTL in the event simulator, ``demod_fixed_cycles`` stays -298 and the
turnaround 3, and the first RE still comes 23 to 37 cycles after acceptance
for a contiguous CORESET and at most 94 for a gapped one.

Bench
=====

``release17/bench_1_7.patch`` adds the test ``queued_empty``, written from
the specification's rule that any setting completes and from the
interface's rule of one ``coreset_done`` per accepted CORESET in the order of
acceptance. Sign-off allows a bench at most 12 runs, so it follows ``dmrs``
(``+test=dmrs +then=queued_empty``). It has 25 trials, and a trial that
hangs is cleared with a core reset, so that the rest still count:

.. list-table::
   :header-rows: 1

   * - trials
     - what
     - release 1.6's RTL
   * - 4
     - the reported case: A 0x0026_1310 with 44 entries on the four blocks
       that hold its last CCE, and B started while A's REs enter, with B of
       n_rb 3 and one symbol, n_rb 0, n_sym 0, and every setting word at its
       reset value; both must give ``coreset_done`` in order, ``STATUS`` must
       read 0 again, and a legal CORESET must then run exactly
     - 4 of 4 hang
   * - 4
     - seeded draws of the same, with a random legal A whose 44 entries lean
       to large blocks, and B of one to five RBs
     - pass with seed 1 (8 of 40 draws hang with ``+queued=40``)
   * - 8
     - each of the four legal cases started at once after an empty CORESET
       (n_rb 0 or n_sym 0, so that it is accepted at the empty one's ``go`` +
       3), checked exactly
     - the 4 with interleaving fail (wrong scores and LLRs)
   * - 9
     - an interleaved legal case started 4 to 28 cycles (in steps of 3) after
       the last RE of a three-REG CORESET, checked exactly
     - 4 of 9 hang (10, 13, 16 and 19 cycles)

Each of the three mends is needed: with only the scoring mend, 8 trials
fail; with the scoring and estimator mends, the 4 interleaved trials after
an empty CORESET fail; with the scoring and channel estimator mends, the 4
delayed starts hang. ``make release17-before`` (in CI) runs the test on
release 1.6's RTL at one, two and three lanes, where it fails 12 of 25
trials each time, and on release 1.7's at two and three lanes, where it
passes; sign-off runs the one-lane block. The mended RTL also passes all 12
runs in the event simulator and in sign-off's, and no run trips the new
assertion.

Layouts
=======

Each implementation has a build of its own (``release17/release17.mk``)
with release 1.6's settings and stage scripts: the base and the grade on the
frozen outline, the derivative on its own, all three with their spares
placed in the clock-tree stage and their open pins reachable on M2.

The derivative's first layout failed its hand-off check. The timing model's
clock-to-output of ``s_axi_rdata[23]`` was 12.4 ps (slow) and 11.1 ps (fast)
above flat timing, against 10 ps. Its output buffer stood 28.9 um from its
pin, and three more ``s_axi_rdata`` buffers 25.0 to 35.1 um from theirs,
where release 1.6's derivative had none farther than 14.2 um. Detailed
placement had put them beside their pins; the setup repair of the tree
stage, which places the cells again to relieve its fullest tracks
(113% of the tracks), moved them west::

   output buffer   after detailed placement   after the tree stage
   s_axi_rdata[30]     x 68.96 um                 x 35.15 um
   s_axi_rdata[26]     x 69.12 um                 x 39.42 um
   s_axi_rdata[23]     x 70.09 um                 x 43.15 um
   s_axi_rdata[31]     x 69.66 um                 x 45.90 um

In the flat view of the test top the block's port nets carry their
capacitance but are not joined to their drivers by resistance, while the
model's arcs include the port wire's delay, so a long port wire shows as a
model error.
The derivative's detailed placement stage now holds the port buffers
(``release17/compact_detail_place.tcl``, 379 of them) and its tree stage frees
them again at its end (``release17/compact_cts.tcl``). On the second layout
no port buffer lies farther than 15.6 um from its pin, and the models are
within 7.7 ps of flat timing. The base and the grade, whose buffers lie
within 11.0 and 9.5 um of their pins, keep release 1.6's stages.

.. image:: ../doc/images/r30_base.png
   :width: 600
   :alt: routed tape-out base of release 1.7 by unit, with macros, M9 straps, assumed bumps and the spare clusters in magenta

.. image:: ../doc/images/r30_grade.png
   :width: 600
   :alt: routed 1.2 GHz grade of release 1.7 by unit, with macros, M9 straps, assumed bumps and the spare clusters in magenta

.. image:: ../doc/images/r30_compact.png
   :width: 600
   :alt: routed compact derivative of release 1.7 (second layout) by unit, with macros, M9 straps, assumed bumps and the spare clusters in magenta

Figures, from each implementation's sign-off run with ``--record``, its own
checks and ``make <name>-power-breakdown``:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - grade
     - compact
   * - setup at SS
     - +18.5 ps
     - +16.9 ps
     - +17.4 ps
   * - hold at FF, function / shift
     - +6.3 / +5.2 ps
     - +5.9 / +5.1 ps
     - +7.2 / +7.2 ps
   * - scan shift setup at SS
     - +2,538 ps
     - +2,560 ps
     - +2,515 ps
   * - port skew (sign-off)
     - 20.4 ps
     - 17.2 ps
     - 19.7 ps
   * - register clock skew at SS, project's table (sign-off)
     - 47.4 ps (43.5 ps)
     - 38.3 ps (37.2 ps)
     - 41.0 ps (36.9 ps), target 40 ps unmet
   * - hold buffers (scan link, SRAM input, functional)
     - 703 (171, 0, 532)
     - 805 (153, 5, 647)
     - 783 (228, 0, 555)
   * - standard-cell power at TT (ceiling)
     - 12.27 mW (12.43)
     - 14.16 mW (14.07), unmet
     - 12.26 mW (12.43)
   * - whole block at TT, SRAMs by estimate
     - 59.20 mW, 46.93 mW
     - 67.17 mW, 53.01 mW
     - 59.20 mW, 46.94 mW
   * - static IR drop
     - 2.19%
     - 2.48%
     - 2.39%
   * - SLVT share
     - 1.33% of 73,412
     - 2.42% of 74,760
     - 1.28% of 73,648
   * - utilization, spares apart
     - 57.57%
     - 57.63%
     - 66.36%
   * - spare clusters, farthest logic cell from each kind, unreachable open outputs
     - 70, 18.3 um, 0 of 1,050
     - 76, 17.3 um, 0 of 1,140
     - 69, 18.1 um, 0 of 1,035
   * - coverage lines / branches, mutants / control
     - 99.6 / 99.5%, 100 / 95%
     - 99.6 / 99.5%, 100 / 95%
     - 99.6 / 99.5%, 100 / 95%
   * - own equivalence check of the routed netlist
     - 15,759 of 15,829 points proved, 70 unread
     - 15,759 of 15,835, 76 unread
     - 15,759 of 15,828, 69 unread
   * - hand-off models against flat timing
     - within 8.3 ps
     - within 4.9 ps
     - within 7.7 ps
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
   PASS  slack        36 of 36 items passed, 917 s
   PASS  bench        15 of 15 items passed, 1156 s
   PASS  coverage     5 of 5 items passed, 1438 s
   PASS  power        3 of 3 items passed, 1505 s
   PASS  rtl          7 of 7 items passed, 1665 s
   PASS  ir           2 of 2 items passed, 1712 s
   PASS  drc          3 of 3 items passed, 1909 s
   PASS  gatesim      24 of 24 items passed, 1983 s
   PASS  mutants      2 of 2 items passed, 2148 s
   SIGNOFF PASS kokopo_pdcch_1_7: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   grade:
   PASS  slack        36 of 36 items passed, 289 s
   PASS  bench        15 of 15 items passed, 779 s
   PASS  rtl          7 of 7 items passed, 1198 s
   PASS  coverage     5 of 5 items passed, 1244 s
   PASS  power        3 of 3 items passed, 1605 s
   PASS  drc          3 of 3 items passed, 1626 s
   PASS  ir           2 of 2 items passed, 1750 s
   PASS  gatesim      24 of 24 items passed, 1803 s
   PASS  mutants      2 of 2 items passed, 1921 s
   SIGNOFF PASS kokopo_pdcch_1200_1_7: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   compact (second layout):
   PASS  slack        36 of 36 items passed, 298 s
   PASS  bench        15 of 15 items passed, 1214 s
   PASS  coverage     5 of 5 items passed, 1418 s
   PASS  power        3 of 3 items passed, 1533 s
   PASS  drc          3 of 3 items passed, 1578 s
   PASS  ir           2 of 2 items passed, 1685 s
   PASS  gatesim      24 of 24 items passed, 1822 s
   PASS  mutants      2 of 2 items passed, 1952 s
   PASS  rtl          7 of 7 items passed, 2035 s
   SIGNOFF PASS kokopo_pdcch_compact_1_7: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

In every run the control mutants are as in release 1.6: 104 (the
metric-CCE load enable stuck at 1) set aside by the sign-off's rule and
unproved, and 106 (``sum_valid`` stuck at 1) the survivor, proved equivalent
on the lane, which release 1.7 does not change, by ``make
mutant-proof-sum-valid``. No mutant of the sign-off's draw fell in the
mended lines. The ``rtl`` check rests 273 to 278 of 44,983 points on random
cycles, Gold products among them, as in earlier releases.

Own checks (``make base17-own-checks`` and so on): floorplan, scan and slots,
SLVT share, spare rules and pin access, reset x-check and scan shift with its
seeded failures pass on all three. The own equivalence check proves 15,759
points of each routed netlist against its RTL; the points it reads nothing
from are of the top level. The hand-off views pass their read-back and
test-top checks.

Grade power
===========

The grade's standard cells draw 14.16 mW on the workload at TT against the
14.07 mW ceiling of its specification. ``make grade17-power-breakdown`` puts
the difference from release 1.6's grade (13.97 mW) in the clock tree: 925
buffers and 2.84 mW against 715 and 2.62 mW, more of them at every level
(62 driving buffers ahead of the gates against 49, 64 leaf buffers of
ungated registers against 19, 705 behind the gates against 565). The same
tree settings gave this tree its 38.3 ps of register skew, where release
1.6's gave 51.5 ps. Three changes of the layout alone were tried, each a
whole layout in a build of its own and, where it got that far, a sign-off
``power`` run:

.. list-table::
   :header-rows: 1

   * - change
     - standard cells
     - hold buffers
   * - none (release layout)
     - 14.16 mW
     - 805
   * - routed ECO gives setup slack beyond its aim to power (``ECO_RECOVER``)
     - the same layout, byte for byte
     - 805
   * - setup slack beyond the aim goes to power in placement and repair (``SPEND_SLACK``)
     - 14.09 mW
     - 1,846
   * - power priced at 4% of area for 1% (``AREA_PER_POWER``), against 3%
     - 14.31 mW
     - 2,278

None keeps both the ceiling and the 1,640 hold-buffer target, so the release
layout stays and the miss stays open (``signoff/pending``, power_1200_1_7).

Derivative skew
===============

By the project's clock table on sign-off's extraction at SS the
derivative's registers are clocked from 244.5 to 285.5 ps, 41.0 ps apart
against its 40 ps target (sign-off's own figure is 36.9 ps). The earliest
are ungated registers, whose branch spreads 37.8 ps on its own, and the
latest lie in the interference estimator. Release 1.6's derivative gave
37.1 ps with the same tree settings. No balancing step was tried, and the
item stays open (``signoff/pending``, skew_compact_1_7).

Not run
=======

DRC on every window of the three GDS files (``make drc-windows``); sign-off's
own draws checked 59, 59 and 52 windows with no judged marker. A clean-clone
``make signoff``; the layouts' sums are in ``eco/released_layouts.txt``, and
the release runs below judged the working build.

Release runs
============

After the records were committed (2888186), ``signoff run CONFIG --release``
ran on each layout, one after the other, at 8 threads, with the CI run and
the clean-clone rebuild below beside them:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - record
   * - ``signoff/kokopo_pdcch_1_7.toml``
     - SIGNOFF PASS, 29 checks
     - 18 of 18 figures within 2%
   * - ``signoff/kokopo_pdcch_1200_1_7.toml``
     - SIGNOFF PASS, 29 checks
     - 18 of 18
   * - ``signoff/kokopo_pdcch_compact_1_7.toml``
     - SIGNOFF PASS, 29 checks
     - 18 of 18

A clean clone of 65e908b passed ``.ci/run`` with an empty HOME in 2,109 s,
beside the grade's release run. In the same clone ``make base17 grade17
compact17`` then rebuilt the three layouts, and ``scripts/check_released.py``
found all nine sums of release 1.7 in ``eco/released_layouts.txt`` equal
(DEF, netlist and GDS of each). The release runs judged the working build,
whose layouts are those sums. After that, ``make -j2 released-layouts-check``
in a clean clone of 358a1ee rebuilt every released layout, releases 1.1 to
1.7, and passed all 36 sums in 1,210 s.
