=====================================================
r31: release 1.8, grade power and derivative skew
=====================================================

Release 1.7's layouts missed two of the project's own targets that release
1.6's layouts met: the 1.2 GHz grade drew 14.16 mW of standard-cell power
against its 14.07 mW ceiling, and the compact derivative's registers were
clocked 41.0 ps apart against 40 ps by the project's clock table. Release 1.8
keeps release 1.7's function, RTL and bench, and lays out the grade and the
derivative again (``release18/release18.mk``). The tape-out base stays
release 1.7's layout. This record covers the causes, the attempts, the new
layouts and their sign-off runs with ``--record``; the ``--release`` runs
are in the last section.

Derivative skew
===============

By the project's table on r30's sign-off extraction the derivative's
registers were clocked from 244.5 to 285.5 ps. The earliest twenty sat on one
leaf buffer of the ungated registers, ``clkbuf_leaf_61_clk`` (244.5 to
248.3 ps), and the latest on two small clock gates of the interference
estimator, ``clockgate$_335`` and ``clockgate$_341`` (285.5 and 284.2 ps,
against 283.9 ps for the next group). The tree settings were release 1.6's, so the fix goes to the
ends of the tree rather than to its settings.

The routed ECO of release 1.8 now ends with a balancing step
(``release18/clock_balance.tcl``). It times every register clock pin at the
slow corner on the flow's extraction, groups the pins by the cell that
drives them, and in turn steps the threshold voltage of the cell that drives
the earliest group one place slower (SLVT, LVT, RVT) or that of the cell
that drives the latest one place faster, until the arrivals lie within
38 ps. The variants of a cell share their footprint and pins, so no cell
moves and no wire changes. The flow's extraction put release 1.7's
registers 2.9 ps further apart than the table on sign-off's did, so the
window is 2 ps inside the target. The step then runs the routed ECO once
more only if an end fell below its margins, which did not happen here.

On the derivative, which is release 1.7's layout up to this step, four
cells changed::

   clock balance: 14612 register clock pins on 1134 cells, 237.6 to 281.5 ps, 43.9 ps apart
   clock balance step 1: clkbuf_leaf_61_clk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, registers from 237.6 ps
   clock balance step 2: clockgate$_335 ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL, registers from 281.5 ps
   clock balance step 3: clkbuf_leaf_41_clk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, registers from 241.1 ps
   clock balance step 4: clockgate$_341 ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL, registers from 280.1 ps
   clock balance: 4 cells changed, registers 241.4 to 278.5 ps, 37.0 ps apart against a window of 38.0 ps

By the project's table on the new sign-off run the registers are clocked
from 246.2 ps (``u_ranker``) to 283.9 ps (``u_chest``), 37.7 ps apart, and
the ungated branch spreads 25.0 ps where it spread 37.8 ps. The worst setup
and hold slack are release 1.7's, and the port skew fell from 19.7 to
15.1 ps.

Grade power
===========

``make grade17-power-breakdown`` (r30) put the grade's extra power in its
clock tree, 925 buffers and 2.84 mW against release 1.6's 715 and 2.62 mW.
Both trees were built with the same settings, so the difference lies in the
placement, on which the tree builder chose small clusters: by the tree
stage's fanout count 283 tree cells drive 9 to 11 sinks, against 68 in
release 1.6's tree. A second difference lies before the tree: release 1.7's
synthesis came out 2,177 cells and 187 um2 (1.0%) larger than release 1.6's
for the eight added registers, since a small change of the text draws the
netlist anew, and its combinational logic drew 5.32 mW against 5.25 mW.

Four layouts and a synthesis trial were made, each in a build of its own
(``make grade18 GRADE18_BUILD=... GRADE18_SETTINGS=...``, the cluster size
of 40 in a copy of the tree stage script), with the power from a sign-off
``power`` run and the split from ``make grade18-power-breakdown`` on it:

.. list-table::
   :header-rows: 1

   * - change from release 1.7's grade
     - tree buffers, power
     - combinational, clock gates
     - hold buffers
     - standard cells
   * - none (r30)
     - 925, 2.84 mW
     - 5.32, 0.59 mW
     - 805
     - 14.16 mW
   * - leaf clusters filled to 28 registers (``release18/grade_cts.tcl``)
     - 883, 2.62 mW
     - 5.41, 0.66 mW
     - 1,536
     - 14.16 mW
   * - leaf clusters of 40 and the balancing step
     - 763
     - not run
     - 2,638
     - not run
   * - the 28-register clusters, and setup slack beyond the aim spent on
       power in placement and repair (``SPEND_SLACK=1``)
     - 915, 2.60 mW
     - 5.36, 0.66 mW
     - 1,089
     - 14.06 mW
   * - the same with the spare reroute and the balancing step (release 1.8)
     - 915, 2.60 mW
     - 5.36, 0.66 mW
     - 1,089
     - 14.06 mW

The fuller clusters alone took the tree back to release 1.6's power, but the
repairs after it gave the gain back in the logic (0.09 mW) and the clock
gates (0.08 mW), and the routed ECO added 925 hold buffers. Leaf clusters of
40 took 120 buffers more off the tree, but the tree builder then
left 43.2 ps of skew, the registers lay 59.7 ps apart after routing, and hold
repair took 2,638 buffers, far over the 1,640 target; that layout went no
further. Synthesis kept its netlist as the best of four draws, and a price on
power in synthesis gave 1.5% more cells, so neither was laid out. Spending
setup slack on power had given 14.09 mW with 1,846 hold buffers on release
1.7's tree (r30); with the fuller clusters it gives 14.06 mW with 1,089, and
release 1.8 takes it.

The grade's layout then needed the balancing step too: its registers lay
43.5 ps apart on the flow's extraction, and 13 clock cells changed: seven
gates of the earliest groups, six of them the ranker's score gates, a step
slower, and six cells of the latest groups a step faster (registers 36.8 ps
apart). By the project's table on the sign-off run its registers are clocked
from 251.7 to 289.7 ps, 38.0 ps apart. Its power is within 0.01 mW of the
ceiling, so a change of its layout must be judged against it again.

Grade spare access
==================

The new grade's own spare-access check failed once. In cluster c74, on the
bottom row, the OA332 cell ``_103755_`` stood between a spare inverter and
the spare flop, abutting both, since the tree stage's two-site padding found
no room in the full row. Its pin ``C1`` lies at the flop's edge, and the
router landed it on M2 that put ``net3040`` within 0.1 um of the flop's own
M2, so the flop's ``QN`` could not be reached. The routed ECO now
checks spare access after the base ECO (``release18/spare_reroute.tcl``),
moves the cell of each such net that stands beside the spare to the nearest
free place two sites clear of every spare flop and XOR, and routes its nets
again under the tree stage's obstructions::

   spare reroute: 1 spare pins within reach of other nets
   spare reroute: spare_c74_sdfhx1_0/QN, net net3040: _103755_ from 58.482 3.510 to 57.726 3.510
   spare reroute: 7 nets routed again

The router's check found no violation, the access check then passes, and
the worst slack did not change. A first try that only obstructed the gap and
routed ``net3040`` again could not close, since ``C1`` has no landing outside
it.

Layouts
=======

.. image:: ../doc/images/r31_grade.png
   :width: 600
   :alt: routed 1.2 GHz grade of release 1.8 by unit, with macros, M9 straps, assumed bumps and the spare clusters in magenta

.. image:: ../doc/images/r31_compact.png
   :width: 600
   :alt: routed compact derivative of release 1.8 by unit, with macros, M9 straps, assumed bumps and the spare clusters in magenta

Figures, from each implementation's sign-off run with ``--record``, its own
checks and ``make <name>-power-breakdown`` (the base's are in r30):

.. list-table::
   :header-rows: 1

   * - figure
     - grade
     - compact
   * - setup at SS
     - +18.0 ps
     - +17.4 ps
   * - hold at FF, function / shift
     - +7.8 / +7.4 ps
     - +7.2 / +7.2 ps
   * - scan shift setup at SS
     - +2,512 ps
     - +2,516 ps
   * - port skew (sign-off)
     - 20.5 ps
     - 15.1 ps
   * - register clock skew at SS, project's table (sign-off)
     - 38.0 ps (36.8 ps)
     - 37.7 ps (36.9 ps)
   * - hold buffers (scan link, SRAM input, functional)
     - 1,089 (224, 7, 858)
     - 783 (228, 0, 555)
   * - standard-cell power at TT (ceiling)
     - 14.06 mW (14.07)
     - 12.26 mW (12.43)
   * - whole block at TT, SRAMs by estimate
     - 67.07 mW, 53.01 mW
     - 59.19 mW, 46.94 mW
   * - static IR drop
     - 2.48%
     - 2.39%
   * - SLVT share
     - 3.70% of 75,395
     - 1.29% of 73,648
   * - utilization, spares apart
     - 57.63%
     - 66.36%
   * - spare clusters, farthest logic cell from each kind, unreachable open outputs
     - 76, 17.5 um, 0 of 1,140
     - 69, 18.1 um, 0 of 1,035
   * - coverage lines / branches, mutants / control
     - 99.6 / 99.5%, 100 / 95%
     - 99.6 / 99.5%, 100 / 95%
   * - own equivalence check of the routed netlist
     - 15,759 of 15,835 points proved, 76 unread
     - 15,759 of 15,828, 69 unread
   * - hand-off models against flat timing
     - within 8.2 ps
     - within 7.7 ps
   * - DRC windows of sign-off's draw
     - 59 of 294
     - 52 of 260
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks

Excerpts of the sign-off runs::

   grade:
   PASS  slack        36 of 36 items passed, 261 s
   PASS  bench        15 of 15 items passed, 800 s
   PASS  rtl          7 of 7 items passed, 1044 s
   PASS  coverage     5 of 5 items passed, 1054 s
   PASS  drc          3 of 3 items passed, 1536 s
   PASS  power        3 of 3 items passed, 1611 s
   PASS  gatesim      24 of 24 items passed, 1613 s
   PASS  ir           2 of 2 items passed, 1724 s
   PASS  mutants      2 of 2 items passed, 1737 s
   SIGNOFF PASS kokopo_pdcch_1200_1_8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   compact:
   PASS  slack        36 of 36 items passed, 221 s
   PASS  power        3 of 3 items passed, 1025 s
   PASS  bench        15 of 15 items passed, 1065 s
   PASS  coverage     5 of 5 items passed, 1111 s
   PASS  drc          3 of 3 items passed, 1203 s
   PASS  rtl          7 of 7 items passed, 1258 s
   PASS  ir           2 of 2 items passed, 1276 s
   PASS  gatesim      24 of 24 items passed, 1457 s
   PASS  mutants      2 of 2 items passed, 1564 s
   SIGNOFF PASS kokopo_pdcch_compact_1_8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

In both runs the control mutants are as in release 1.7: 104 set aside by
the sign-off's rule and unproved, and 106 the survivor, proved equivalent on
the lane by ``make mutant-proof-sum-valid``. The ``rtl`` check rests 269
(grade) and 273 (derivative) of 14,612 register next states on random
cycles, as in earlier releases.

Own checks (``make grade18-own-checks`` and ``make compact18-own-checks``):
floorplan, scan and slots, SLVT share, spare rules and pin access, reset
x-check and scan shift with its seeded failures pass on both. The own
equivalence check proves 15,759 points of each routed netlist against its
RTL; the points it reads nothing from are of the top level. The hand-off
views pass their read-back and test-top checks.

Not run
=======

DRC on every window of the two GDS files (``make drc-windows``); sign-off's
own draws checked 59 and 52 windows with no judged marker.

Release runs
============

After each record was committed, ``signoff run CONFIG --release`` ran on its
layout at 8 threads, the derivative's after 31f5e30 and the grade's after
db618a2, one after the other:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - record
   * - ``signoff/kokopo_pdcch_1200_1_8.toml``
     - SIGNOFF PASS, 29 checks
     - 18 of 18 figures within 2%
   * - ``signoff/kokopo_pdcch_compact_1_8.toml``
     - SIGNOFF PASS, 29 checks
     - 18 of 18 figures within 2%

A clean clone of 5dc0554 passed ``.ci/run`` with an empty HOME in 1,859 s,
beside the grade's sign-off runs. In the same clone ``make grade18
compact18`` then rebuilt the two layouts, and ``scripts/check_released.py``
found the six sums of release 1.8 in ``eco/released_layouts.txt`` equal (DEF,
netlist and GDS of each). The release runs judged the working build, whose
layouts are those sums. ``make released-layouts-check`` of the earlier
releases was not run again, since no stage script or setting of theirs
changed.
