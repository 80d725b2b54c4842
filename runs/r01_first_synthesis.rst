===============================================
r01: first synthesis and the number of lanes
===============================================

The first synthesis of the whole RTL, with ``LANES = 2`` and the flow's
speed goal at 943 ps, gave 84,263 cells, of which 17,167 are registers, and
21,165 um2 of Liberty area with the seven macros. The plan estimated 52,000
cells. A second run that keeps the units apart gave the split below (86,282
cells in all, since kept boundaries stop some optimization).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - two lanes
     - 38,033
     - 22,000
   * - lane control
     - 4,629
     -
   * - ranker
     - 16,743
     - 11,000
   * - solver
     - 7,058
     - 6,000
   * - interference estimator
     - 6,684
     - 6,500
   * - channel estimator
     - 4,585
     - 4,500
   * - register file and control
     - 3,421
     - 4,000
   * - SRAM wrappers, arbiters, resets
     - 5,129
     - 2,000

The lanes are the main difference. Each lane has 18 Booth multipliers with a
registered carry-save pair, 640 bits of REG word buffers and the g/G
multipliers, and the ASAP7 register has only an inverted output, so most
registers bring an inverter. The ranker keeps a 16-entry list per bank, the
score slots and a 192-bit membership mask.

Decision
========

``LANES`` is set to 1. With one lane the count is about 65,000, against
84,000 with two, so one lane comes nearest the planned 52,000 placed cells.
The demodulation limit scales with the lane count
(``demod_cycles - 1728 / lanes <= 36``), so one lane keeps it with margin.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area with macros (um2)
     - synthesis slack estimate (ps)
   * - 2
     - 84,263
     - 17,167
     - 21,165
     - -251
   * - 1
     - 65,011
     - 14,089
     - 18,293
     - -63

The second row is the synthesis with one lane, the four-stage REG map and
clock gates inferred on register banks with shared enables. Its standard-cell
area is about 9,500 um2, close to the plan's 9,400 um2, because the cells are
smaller on average than the plan assumed.
