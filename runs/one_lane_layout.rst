=========================================
One lane: synthesis and layout to placement
=========================================

With one demodulator lane and the REG map in four stages, the block was
synthesized again with clock gating on its register banks, and the layout
was taken through detailed placement on a new outline. The tool steps and
their options are described in ``tools/README.rst``.

Synthesis
=========

Clock gating put 334 gates over 2,504 register bits, beside the 220 gates
that the RTL places itself. The netlist shrank from 67,563 to 64,891 cells
and its cell area (LEF, macros aside) from 9,868 to 9,684 um2. Synthesis ties
the test enable of the gates that it adds to 0, so the scan stage of the
layout ties every one to ``scan_en``.

The cell count of each unit comes from ``make synth-units``, which keeps the
units apart (so the sum is a little over the flat count). Areas are Liberty
areas without the macros.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - clock gates
     - area (um2)
   * - lane
     - 19,875
     - 3,145
     - 63
     - 2,892
   * - ranker
     - 16,239
     - 4,422
     - 95
     - 2,552
   * - interference estimator
     - 7,698
     - 799
     - 27
     - 986
   * - solver
     - 7,589
     - 1,020
     - 58
     - 1,000
   * - channel estimator
     - 4,754
     - 1,103
     - 23
     - 699
   * - lane control
     - 3,476
     - 927
     - 48
     - 520
   * - SRAM wrappers, 256x128 (six)
     - 3,294
     - 1,614
     - 18
     - 550
   * - register file
     - 1,995
     - 581
     - 159
     - 312
   * - control
     - 1,022
     - 298
     - 22
     - 150
   * - raw-memory arbiter
     - 856
     - 12
     - 0
     - 88
   * - top level
     - 440
     - 4
     - 1
     - 39
   * - SRAM wrapper, 128x64
     - 291
     - 140
     - 3
     - 48
   * - LLR memory
     - 155
     - 0
     - 0
     - 18
   * - whitening arbiter
     - 93
     - 6
     - 0
     - 12
   * - reset stages (seven)
     - 28
     - 14
     - 0
     - 5

Outline
=======

At 56% of the core area that the macros leave free, with the synthesized
cell area before the scan swap, the core is 204.336 x 127.71 um (3,784 sites
by 473 rows, 1.6:1). The floorplan check reads 56.01%. The lane's slice
columns set its gap in the macro row: with the full core height, the stages
of 512 multiplier bits take two columns each, and the lane needs twelve
columns of 4.32 um. The estimator strip went from 21.6 to 16.2 um and the
pin channels from 5.4 to 4.32 um to make room.

The lane's stage list was checked against the RTL's register names. Since
the lanes were shortened for 943 ps, the sums of the x products sit in
``x_sum`` between the products and ``x_value``, so they have a column of
their own, and ``y_value`` joins the multiplier operands in the third
column. The solver's names were unchanged.
