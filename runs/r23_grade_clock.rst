==================================================
r23: speed grade, clock structure and hold buffers
==================================================

The grade keeps the base's clock tree settings (60 ps slew aim, 40 ps skew
limit, SRAM hooks 40 ps ahead of the registers' mean arrival) and builds its
own tree on its own placement. Release 1.1 missed its hold-buffer target
with 2,125 buffers, which r15 put down to the skew between clock-gate
branches. This record measures the branches of both trees and traces the
grade's hold buffers to their cause.

Branches of the tree
====================

``grade/clock_branches.tcl`` assigns every register to the clock gate that its
clock passes last, or to the plain tree, and gives its arrival at SS;
``scripts/clock_branches.py`` summarizes the table. Both layouts below were
read with the same placement estimate of the wires, so they compare like with
like. The grade's column is its layout with the hold setting below and the
base's power price; sign-off's extraction of the released grade layout is in
r24 (248.0 to 282.5 ps over the registers).

.. list-table::
   :header-rows: 1

   * - figure (SS, ps)
     - release 1.3, metal ECO
     - grade
   * - registers, gate branches
     - 14,616, 550
     - 14,616, 544
   * - spread over all registers
     - 49.7 (273.5 to 323.2)
     - 32.7 (254.9 to 287.6)
   * - plain tree, 576 registers, mean
     - 304.9
     - 269.6
   * - gated registers, mean
     - 302.8
     - 270.2
   * - branch means
     - 273.5 to 321.2
     - 256.3 to 287.4
   * - earliest branch
     - ``eco_clockgate_220``, 1 register
     - ``clockgate$_139``, 14 registers
   * - latest branch
     - ``clockgate$_307``, 7 registers
     - ``clockgate$_305``, 13 registers

On both trees the gated registers arrive within about 2 ps of the plain
leaves on average, so the tree builder does balance the gate branches
against the plain tree. What spreads is the branches among themselves. The
grade's branches span 31 ps against the base's 48 ps. The base's earliest
register is the release 1.2 ECO's copy of a clock gate, and its latest the
interference estimator's halves gate of 172 registers; the grade has neither
outlier, so no further balancing step was added to its tree.

Hold buffers
============

The first full pass of the grade (hold repair before routing at 0 ps, as for
the base) ended with 2,082 hold buffers. 811 came from the repair after the
tree (126 on scan links, 25 at SRAM inputs, 660 functional). The other 1,271
came at global route, where the repair reported no hold violation at all
but padded 1,293 endpoints that met hold "too narrowly for coupling and
variation". That padding is not needed here: the routed ECO repairs hold to
5 ps on extracted wires, the measured optimism of the flow (doc/plan.rst,
Timing closure). With the early repairs aimed 1 ps short of the hold
uncertainty (``GRADE_HOLD_MARGIN_PS`` = -1 in ``grade/grade.mk``) the padding
is left out.

.. list-table::
   :header-rows: 1

   * - hold margin before routing
     - after the tree
     - at global route
     - routed ECO
     - total
     - flow's setup / hold (ps)
   * - 0 ps
     - 811 (126 scan, 25 SRAM, 660 functional)
     - 1,271
     - 0
     - 2,082
     - +10.9 / +7.6
   * - -1 ps
     - 727 (112 scan, 25 SRAM, 590 functional)
     - 0
     - 0
     - 727
     - +6.9 / +5.4
   * - -1 ps, power priced at 3% of area (release setting)
     - 571 (82 scan, 5 SRAM, 484 functional)
     - 0
     - 925
     - 1,496
     - +8.8 / +10.7

In the first two runs the routed ECO found no endpoint under its 5 ps hold
aim. The release setting also prices the workload's power higher in
placement and repair (r24, for the power target). The repair after the tree
then left more endpoints close to the uncertainty, global route repaired
none (its worst hold -0.1 ps, inside the 1 ps allowance), and the routed ECO
put 925 buffers in to bring them to 5 ps on extracted wires. The total stays
under the 1,640 target. The grade's hold and skew figures at sign-off are in
r24.

Not run: seeds of the tree builder, and a tree with a smaller skew limit.
The same padding is likely behind part of release 1.1's 2,125 buffers, but
release 1.1's layout is frozen and was not rebuilt with the setting.
