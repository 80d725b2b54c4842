==================================================
r07: the flow's drop analysis against the sign-off
==================================================

The flow's own static drop (the analysis at the end of ``flow/filler.tcl``)
read 10.1% on VDD and 14.7% on VSS on the routed block of the full pass,
where the sign-off read 1.27% and 2.21%. We ran both analyses on the same
routed database, the baseline build (the block of the full pass's second
sign-off run, 499,367 um of wire, die 208.656 x 132.03 um), and brought the
flow's inputs to the sign-off's one at a time. The sign-off side is a run of
its power and ir checks (``make signoff-ir``, 17 minutes at 4 threads), which
reproduced the full pass exactly: 60.68 mW, 8.86 mV on VDD and 15.46 mV on
VSS. The flow side runs in the router's Tcl.

``make signoff-ir`` writes the sign-off's power report, and
``make ir-compare`` (``flow/ir_compare.tcl`` and ``flow/ir_compare.py``)
then takes its power per instance, adds the
specification's SRAM power from the configuration, writes the ``[power]``
feed points as source files, runs the analysis and prints the worst drop of
each rail from both. It was seen to fail on a missing power report, on a
power table that names an instance the database lacks, and on an unparsed
line in a voltage file.

What each analysis takes
========================

.. list-table::
   :header-rows: 1

   * - input
     - flow (``filler.tcl``)
     - sign-off
   * - power
     - vectorless, default activity, SS Liberty: 127 mW, of which 106 mW in
       standard cells and 21 mW in the SRAMs
     - simulated workload at TT: 60.7 mW, of which 13.7 mW in standard
       cells and 47.0 mW in the SRAMs (Liberty's 21 mW plus the
       specification's 4 mW per 256x128 and 2 mW for the 128x64)
   * - supply
     - 0.63 V (slow corner)
     - 0.70 V (typical corner)
   * - M1 to M7, V1 to V8
     - the platform's RC, 1.268 ohm/sq on M1 to 0.401 ohm/sq on M7
     - the same values
   * - M8, M9
     - 8.4 and 8.9 ohm/um, which is 0.336 and 0.356 ohm/sq at their
       0.04 um minimum width
     - 0.401 ohm/sq each, the value of M7
   * - feed points
     - 144 VDD and 96 VSS points from ``flow/bump_sources.py``, as 2 um
       squares
     - the same 240 points from ``[power]``, as 1.6 um boxes on M9
   * - grid
     - the routed database, every shape connected
     - the same, every shape connected

The sign-off's sheet resistances are the platform's per-length values times
each layer's minimum width, and the router's analysis converts them the same
way: setting the sign-off's sheet resistances directly on the technology
layers gave the same result to the last digit.

Step by step
============

Worst static drop, with its place, on the baseline database. The rows are
cumulative, each adding one of the sign-off's inputs to the flow's analysis.

.. list-table::
   :header-rows: 1

   * - analysis
     - VDD worst
     - VSS worst
   * - flow as built: vectorless SS power, 0.63 V
     - 63.4 mV, 10.07%, (4.37, 89.91)
     - 92.8 mV, 14.73%, (79.30, 108.54)
   * - the sign-off's power per instance and 0.70 V
     - 8.58 mV, 1.23%, (3.54, 49.95)
     - 15.43 mV, 2.20%, whitening SRAM pin (89.83, 118.42)
   * - M8 and M9 at 0.401 ohm/sq
     - 9.04 mV, 1.29%, (3.54, 49.95)
     - 16.48 mV, 2.36%, whitening SRAM pin
   * - feed points as 1.6 um squares (``make ir-compare``)
     - 9.10 mV, 1.30%, (3.54, 49.95)
     - 16.59 mV, 2.37%, whitening SRAM pin
   * - feed points as M9 pin boxes instead of a source file
     - 9.10 mV, 1.30%
     - 16.59 mV, 2.37%
   * - sign-off
     - 8.86 mV, 1.27%, (2.43, 49.95)
     - 15.46 mV, 2.21%, whitening SRAM pin

With M8 and M9 near zero resistance the flow as built read 39.9 mV (6.33%) on
VDD at (4.37, 89.91), and with the sign-off's power 6.73 mV (0.96%).

Cause
=====

The difference is the power. The vectorless analysis gives the standard cells
106 mW where the workload gives them 13.7 mW, and most of it lands in the
north band, the west channel and the lane's columns. In the 20 um square at
x 0 to 20 um and y 80 to 100 um the cells draw 8.4 mW in the flow and
0.46 mW in the workload.
Once the flow takes the sign-off's power and supply, its worst drop moves to
the sign-off's places and lies within 0.3 mV of the sign-off's on both rails.
The grid, the lower layers' resistances and the feed points are the same in
both.

Two smaller terms are left. The flow's M8 and M9 are 16% and 11% below the
sign-off's 0.401 ohm/sq, which lowers its drop by 5 to 7%. The other term lies
in the two solvers, since their inputs are then identical. Pin by pin over all
247,498 supply pins the two analyses agree within 2.0 mV on VDD and 3.7 mV on
VSS, the flow reading 0.2 and 0.3 mV lower on average and up to 3.7 mV higher
at the SRAM supply pins. That puts the flow's worst drop 2.8% above the
sign-off's on VDD and 7.3% above on VSS. Modelling the feed points as pin
boxes, as the sign-off does, changed nothing.

The 7% with M8 and M9 near zero came from the flow's power passing through the
rails at the west core edge. There the first VDD strap on M7 stood 8.1 um in
from the edge, so the rails west of it were fed from one end. Along the row at
y = 89.91 um that run's drop rose from 12.7 mV at x = 10 um, under the strap,
to 39.9 mV at x = 4.4 um. The same stretch is the worst VDD point in both
analyses at the sign-off's power, with 4 of the 8.6 mV along the last 8 um of
rail (row y = 49.95 um). VSS has the same gap on the east edge, with its last
strap 7.2 um in.

Fix
===

``flow/pdn.tcl`` now adds one M7 strap for VDD 1 um inside the west core edge
and one for VSS 1 um inside the east edge. The offsets follow the core area,
so the die outline does not enter. M8 then reaches the new straps through
the usual M7 to M8 vias.

Same placement
--------------

To see the grid alone, the grid of the baseline database was rebuilt in a
scratch session with the commands of ``flow/pdn.tcl`` before and after the
change, with the signal wiring left as it was (the drop analysis reads only
the supply nets). The rebuilt grid without the change gave the figures of
``make ir-compare`` exactly, and those of the flow as built within 0.01%.

.. list-table::
   :header-rows: 1

   * - analysis
     - grid
     - VDD worst
     - VSS worst
   * - flow with the sign-off's inputs
     - before
     - 9.10 mV, 1.30%, (3.54, 49.95)
     - 16.59 mV, 2.37%, whitening SRAM pin
   * - flow with the sign-off's inputs
     - after
     - 8.19 mV, 1.17%, SRAM pin of raw 1 (47.76, 44.06)
     - 16.59 mV, 2.37%, whitening SRAM pin
   * - flow as built (vectorless SS power)
     - before
     - 63.4 mV, 10.07%, (4.37, 89.91)
     - 92.8 mV, 14.74%, (79.30, 108.54)
   * - flow as built (vectorless SS power)
     - after
     - 51.5 mV, 8.18%, (26.73, 92.07)
     - 92.8 mV, 14.73%, (79.30, 108.54)

Rebuilt layout
--------------

The block was then built again from synthesis to GDS with the change
(``make gds``, 4 threads, 20 minutes on cores shared with the sign-off run).
The baseline was built at 8 threads, and the two placements differ, so this
table mixes the grid change with a different placement. The detailed route
ended with no violation, 164 gcell edges stay over the adjusted capacity (141
in the baseline) and every one has free tracks, and the flow's routed slack
is +20.2 ps setup and +12.5 ps hold (+15.4 and +11.2 in the baseline). The
sign-off's power, ir, grid, macros, routing and drc checks passed on it (22
minutes at 4 threads).

.. list-table::
   :header-rows: 1

   * - analysis
     - rail
     - baseline
     - rebuilt with the fix
   * - sign-off
     - VDD
     - 8.86 mV, 1.27%, (2.43, 49.95)
     - 8.16 mV, 1.17%, whitening SRAM pin (89.83, 118.80)
   * - sign-off
     - VSS
     - 15.46 mV, 2.21%, whitening SRAM pin
     - 15.46 mV, 2.21%, whitening SRAM pin
   * - flow with the sign-off's inputs
     - VDD
     - 9.10 mV, 1.30%, (3.54, 49.95)
     - 8.20 mV, 1.17%, SRAM pin of raw 1 (47.76, 44.06)
   * - flow with the sign-off's inputs
     - VSS
     - 16.59 mV, 2.37%, whitening SRAM pin
     - 16.62 mV, 2.38%, whitening SRAM pin
   * - flow as built (vectorless SS power)
     - VDD
     - 10.07%
     - 6.70%
   * - flow as built (vectorless SS power)
     - VSS
     - 14.73%
     - 10.71%

Power was 60.68 mW at sign-off before and 60.81 mW after (127 and 130 mW
vectorless in the flow), and the signal wire grew from 499,367 to
504,184 um. Along the row at y = 49.95 um the sign-off's drop at the west
edge is now at most 4.65 mV, where it was 8.86 mV. The flow's vectorless
figures moved more than in the same-placement test, so most of that change
comes from the new placement rather than the grid.

The DRC deck runs on 59 of the die's 294 windows of 10 um. By the marker
positions in its reports, two windows of that run lay on the new west strap.
A second drc run with ``--seed 2`` drew five more on the west strap and two
on the east strap, and passed as well. The rest of the two straps was not
seen by the deck, while the routing check covered their spacing to the
signal wires over the whole die.

What is left
============

* The worst VSS point at sign-off is the whitening SRAM's supply pin,
  15.5 mV (2.21% against the 3% limit). With M8 and M9 near zero it still
  reads 7.6 mV, so about half is in the mesh, which has no VSS feed row
  north of y = 91 um, and half in the M5 straps and their four-row stacks
  over the macro. A VSS strap on M7 beside the macro's west halo took the
  rows west of it from 13.9 mV to under 11.2 mV in the same-placement test
  but left the pin at 16.5 mV, so it was not added. In the flow as built
  that strip is the worst VSS point (92.8 mV at (79.30, 108.54)), since the
  M7 VSS straps at x = 80.46 and 91.26 um stop at the macro's halo and the
  rows west of the macro are fed from x = 69.66 um only.
* The grid stage warns that the VSS rail along the south side of the
  whitening macro has no via up from x = 69.93 to 101.79 um, because the M7
  straps at x = 80.46 and 91.26 um stop at the macro's halo. The cells on it
  read at most 4.4 mV at the sign-off's power.
* The flow's own figure in ``filler.tcl`` is still vectorless at the slow
  corner and reads five to eight times the sign-off's. It is only a relative
  figure; ``make ir-compare`` gives the comparable one.
* With identical inputs the flow reads up to 3% above the sign-off on VDD
  and 7 to 8% above on VSS, from the solvers. That was not traced further.
* OpenROAD's own ``analyze_power_grid``, given the same source files on a
  database read from the DEF, read 62% on VDD. That was not looked into. The
  sign-off feeds its points as pin boxes, and the router's analysis gave the
  same figure either way, so ``make ir-compare`` keeps the source files.
* On the rebuilt layout only the sign-off's power, ir, grid, macros, routing
  and drc checks ran. Timing, LVS, equivalence and the netlist simulations
  were not run on it, and its timing rests on the flow's own report.
* The layout was built on the outline of 208.656 x 132.03 um. The change takes
  its offsets from the core area, which the new die of 130.41 um height keeps.
  On that die (the present main with this change) the flow was run from
  synthesis to the grid stage only: both new straps are there and M8 reaches
  them, but the block was not placed or routed on it.
