===========================================
One lane: synthesis and layout to placement
===========================================

With one demodulator lane and the REG map in four stages, the block was
synthesized again with clock gating on its register banks, and the layout
was taken through detailed placement on a new outline. The tool steps and
their options are described in ``tools/README.rst``.

.. image:: ../doc/images/one_lane_placement.png
   :width: 480
   :alt: placed block with one lane, registers coloured by unit

Synthesis
=========

The clock-gating figures below and the outline come from the RTL before the
last change of the register file; the unit counts and the figures at the
end are those of the current RTL. Clock gating put 334 gates over 2,504 register
bits, beside the 220 gates that the RTL places itself. The netlist shrank from 67,563 to 64,891 cells
and its cell area (LEF, macros aside) from 9,868 to 9,684 um2. Synthesis ties
the test enable of the gates that it adds to 0, so the scan stage of the
layout ties every one to ``scan_en``.

The cell count of each unit comes from ``make synth-units`` on the current
RTL, which keeps the units apart, so the sum (68,530) is a little over the
flat count (65,391). Areas are Liberty areas without the macros.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - clock gates
     - area (um2)
   * - lane
     - 20,051
     - 3,145
     - 63
     - 2,898
   * - ranker
     - 16,325
     - 4,422
     - 96
     - 2,544
   * - interference estimator
     - 7,816
     - 799
     - 27
     - 998
   * - solver
     - 7,674
     - 1,020
     - 58
     - 1,006
   * - channel estimator
     - 4,761
     - 1,103
     - 23
     - 700
   * - lane control
     - 3,446
     - 927
     - 48
     - 519
   * - SRAM wrappers, 256x128 (six)
     - 3,294
     - 1,614
     - 18
     - 550
   * - register file
     - 2,283
     - 671
     - 159
     - 356
   * - control
     - 1,025
     - 298
     - 21
     - 150
   * - raw-memory arbiter
     - 855
     - 12
     - 0
     - 87
   * - top level
     - 438
     - 4
     - 1
     - 37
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
     - 92
     - 6
     - 0
     - 11
   * - reset stages (six)
     - 24
     - 12
     - 0
     - 4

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

The 14,179 scan flops form 16 chains of 886 or 887 flops, stitched by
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
From an empty build folder the whole path took 2 min 38 s to 2 min 57 s at 8 threads, of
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

Timing after detailed placement
===============================

At the slow corner with ideal clocks and placement parasitics, the worst
setup slack is -63.9 ps and the total -190.5 ps, against a goal of -47 ps.
Eight endpoints fail. Three earlier placements of nearly the same netlist
read -0.5, -17.9 and -63.9 ps, so a few tens of picoseconds here are
placement noise. The endpoints are grouped by register below, each with the
worst path into it (``build/flow/reports/detail_place_endpoints.txt`` lists
them all).

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - failing bits
     - from
     - to
   * - -63.9
     - 1
     - ``u_lanes.whiten_data``
     - ``u_lanes.g_lane[0].u_lane.g_x_mul[2].u_mul.stage1_carry``
   * - -45.7
     - 4
     - ``u_lanes.whiten_data``
     - ``u_lanes.g_lane[0].u_lane.g_x_mul[2].u_mul.stage1_sum``
   * - -11.9
     - 1
     - ``u_lanes.whiten_data``
     - ``u_lanes.g_lane[0].u_lane.g_x_mul[5].u_mul.stage1_sum``
   * - -10.5
     - 1
     - ``u_lanes.g_lane[0].u_lane.u_gain_mul0.product``
     - ``u_lanes.g_lane[0].u_lane.reg_gain``
   * - -3.4
     - 1
     - ``u_solver.mul_a0``
     - ``u_solver.u_mul0.high_half``
   * - 1.2
     - 0
     - ``u_lanes.g_lane[0].u_lane.g_z_mul[3].u_mul.product``
     - ``u_lanes.g_lane[0].u_lane.z_re``
   * - 2.8
     - 0
     - ``u_solver.scale``
     - ``u_solver.length_im``
   * - 3.1
     - 0
     - ``u_solver.scale``
     - ``u_solver.zeros_im``
   * - 3.7
     - 0
     - ``u_solver.mul_a1``
     - ``u_solver.u_mul1.low_half``
   * - 6.5
     - 0
     - ``u_intf.g``
     - ``u_intf.high_half``

The worst path starts at ``w10_re`` of the lane control's whitening register,
which is the Booth-coded operand of x multipliers 2 and 5. Its first stage
runs through the digit coding, a digit select that drives 32 partial-product
bits, and five full adders, about 930 ps from clock to the register's pin.
The operand stands still through a REG's data phase, so coding its digits a
cycle earlier and registering them would take the coding off this stage. The
gain sum into ``reg_gain`` adds three words in one cycle.

A setup repair tried on this placement (not part of the flow, which repairs
timing after the clock tree) reached +25 ps with 689 buffers and 26,174
resized cells, most of them threshold swaps, and raised the SLVT share from
5.0% to 6.2% of the cells.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells, registers
     - 65,391, 14,179
   * - placed cells (taps and macros aside)
     - 69,798
   * - utilization (synthesized cell area over the free core)
     - 56.5%
   * - SLVT share of placed cells
     - 5.0%
   * - scan chains
     - 16 of 886 or 887 flops
   * - worst and total setup slack after detailed placement
     - -63.9 ps, -190.5 ps

The RTL of the register file changed after the outline was derived, which
took utilization from 56.0% to 56.5%, within the floorplan check's 1%.
