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

Scan chains
===========

The 14,089 scan flops form 16 chains of 880 or 881 flops, stitched by
location after global placement. The scan ports pair up by chain along the
north edge, and each chain runs down its own strip of the core and back up.
SDFH has only an inverted output, so every link inverts and a pattern
alternates in polarity along a chain. Every clock gate opens on ``scan_en``,
including the 334 that synthesis added, whose test enables it ties low.
The ``scan_en`` tree is built by the design repair at global placement.

CI checks
=========

``make flow-check`` runs synthesis, the layout through scan stitching and
detailed placement, the flow checks, the equivalence check and the
floorplan check; ``make early`` runs the early sign-off on the stitched DEF.
From an empty build folder the whole path took 2 min 57 s at 8 threads, of
which the early sign-off took about 2 min and the equivalence check 25 s.
Each check was seen to fail once on a bad input, none of which is kept.

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - result
   * - ``flow-ci``
     - functional SDC without the output delays of ``fft_ready``
     - fails: 1 output port missing set_output_delay, 1 unconstrained endpoint
   * - ``flow-ci``
     - functional SDC with a false path from a port that does not exist
     - fails: the port is not found and the exception does nothing
   * - ``flow-ci``
     - raw 1 moved 5 um west onto raw 0 in the stitched database
     - fails: the macro overlap from the placement check
   * - ``flow-ci``
     - VDD of one solver register disconnected in the stitched database
     - fails: one open supply pin
   * - ``flow-ci``
     - one report deleted, or an unknown line added to one
     - fails: report missing, or the line is named
   * - ``equiv``
     - one AND2 of the stitched netlist made an OR2
     - fails: no proof within the budget (exit 2)
   * - ``equiv``
     - netlist synthesized before a change of the register file's RTL
     - fails: not equivalent (exit 1)
   * - ``early``
     - stitched DEF without its 614 inner taps
     - fails: placement (tap distance)
   * - ``check-floorplan``
     - detailed-placement DEF with the SI pin of one control register cut
     - fails: chain 4 ends after 869 flops, 12 flops on no chain, lengths
       869 to 881
