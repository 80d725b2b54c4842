=========================================
Full pass: clock tree to GDS and sign-off
=========================================

The placed block with the lane timing fix (RTL of 8531ce9) was taken through
the clock tree, repair at both corners, global and detailed routing, fill and
the GDS stream, and then through one whole sign-off run in both modes. The
stages are ``flow/cts.tcl``, ``global_route.tcl``, ``detail_route.tcl`` and
``filler.tcl``, with ``stream_gds.py`` for the GDS; ``make signoff-run``
starts the sign-off. At 8 threads the layout took about 3 minutes from
synthesis to GDS and the sign-off 17 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis
     - 17 s
   * - floorplan to detailed placement (ten stages)
     - 16 s
   * - clock tree, SRAM clock pins, repair
     - 2 min 19 s
   * - global route and repair
     - 12 s
   * - detailed route
     - 8 s
   * - fill, extraction, timing and drop reports
     - 6 s
   * - GDS stream
     - 8 s
   * - sign-off, every check
     - 16 min 46 s

.. image:: ../doc/images/r04_layout.png
   :width: 480
   :alt: routed block

The routed block, drawn by the Tcl picture script of that time, which
``flow/layout_picture.py`` has since replaced.

Clock tree
==========

One tree is built from ``clk``, and ``axi_clk`` hangs behind
``u_axi_clk_gate``. The seven SRAM clock pins are taken off ``clk`` while the
tree is built and then each gets a BUFx12 of its own on the tree net that puts
its pin 40 ps ahead of the registers' mean arrival. That keeps their 50 ps
input hold from costing a chain of buffers at every input. The tree builder
reported its own latency and skew, and the timer the spread with derates:

.. code-block:: text

   [INFO CTS-0901]  Latency 253.3 - 279.6 ps, skew 26.3 ps, largest slew at a register 40.0 ps, wire 29546 um
   [WARNING CTS-0928] By the timer the registers of clk lie 64.9 ps apart, over all ways and edges, derates included. That passes -max_skew.
   registers of clk, mean arrival at the slow corner: 261.0 ps, SRAM aim 221.0 ps
   g_raw\[0\].u_raw.u_mem clock pin at 219.3 ps
   u_llr.g_bank\[0\].u_llr.u_mem clock pin at 226.9 ps

The tree has 1,159 buffers (622 BUFx4, 482 BUFx6f, 37 BUFx12, 12 BUFx8, 6
BUFx24) and the seven SRAM buffers. Hold repair added 5,054 buffers, 4,004
after the tree and 1,050 after the global route, most of them on scan links.
The scan paths only get that repair because the flow leaves ``scan_en`` free
after the tree and declares its own paths false: left under case analysis,
the links are untimed, and timed with its buffer tree the repair spent
4,158 buffers on a signal that is constant in both modes.

Routing
=======

The global route keeps back 0.4 of M2, 0.3 of M3, 0.2 of M4 and 0.1 of M5 to
M7. No gcell edge is over its real capacity. Near the first solver columns
(x 50 to 60 um, y 80 to 120 um) 141 edges stay over the adjusted capacity by
144 tracks in all (GRT-9010, every one with free tracks), and flatter
settings from 0.25 down to 0.05 only moved that count between 124 and 750.
The detailed route ended with no violation in its fifth iteration, at
499,367 um of wire and 716,286 vias.

Two faults were found on the way. The router stopped with DRT-0073 on 138
pins of the whitening macro, which stood 0.03 um off the M4 tracks, so
``flow/macros.tcl`` now puts it a whole number of 2.16 um above the macro
row. The first sign-off run then failed DRC on the macro grid, where the M5
to M8 via stacks left M6 pads 1.5 um tall:

.. code-block:: text

   fail rule/M6.W.2: 40 of 'Max. vertical width of M6 : 640nm' at (41.20, 85.86) in kokopo_pdcch, ...
   fail rule/V7.M7.EN.1: 3 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (53.20, 75.84) in kokopo_pdcch, ...

Those stacks now keep to four rows of cuts, which makes the pads 0.29 um
tall, and the second run passed DRC.

Power grid and drop
===================

The sign-off's ``[power]`` sources model bumps 50 um apart for each rail, as
16 um pads on the M9 straps: 12 VDD sites and 10 VSS sites, offset by half a
pitch in x and y, 144 and 96 points (``make power-sources`` writes them from
the placed DEF). At the workload's 60.7 mW (47.0 mW of it the macros' assumed
power) the drop was 1.27% on VDD and 2.21% on VSS, the latter at the
whitening macro. The fewer cuts of the macro stacks raised VSS from 1.71%.

The flow's own analysis at the slow corner reads 10.1% and 14.7%, on 127 mW
of vectorless power and with M8 and M9 set to 8.4e-3 and 8.9e-3. With both
set near zero VDD still read 7%, at the west edge of the solver band. It
disagrees with the sign-off by a factor of six to eight and has not been
explained, so it is only a relative figure for now.

Results
=======

Slack in ps, setup at SS and hold at FF. The flow's figures are over all
scenes before repair and by corner after it.

.. list-table::
   :header-rows: 1

   * - step
     - setup
     - hold
   * - detailed placement, ideal clocks
     - +7.5
     - not timed
   * - after the tree, before repair
     - -44.3
     - -71.0
   * - after the tree's repair
     - +16.6
     - +15.0
   * - global route, before repair
     - -2.3
     - +1.4
   * - global route, after repair
     - +7.3
     - +15.0
   * - routed and extracted (flow)
     - +15.4
     - +11.2
   * - sign-off, func and shift
     - +19.3
     - +11.6

The two whole sign-off runs, before and after the macro-grid fix:

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - verdict
     - FAIL: structure, drc, record
     - FAIL: record
   * - DRC markers (59 of 294 windows)
     - 43
     - 0
   * - router violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - setup slack, func SS (ps)
     - +25.7
     - +19.3
   * - hold slack, func FF (ps)
     - +11.1
     - +11.6
   * - clock latency, skew, port skew (ps)
     - 255, 36.6, 20.0
     - 253, 30.7, 18.3
   * - clock slew at TT (ps)
     - 28.4
     - 27.9
   * - placed cells, cell area (um2), utilization
     - 75,445, 11,777, 79.2%
     - 75,187, 11,790, 79.3%
   * - wire length (um)
     - 503,739
     - 499,367
   * - power at TT (mW)
     - 60.6
     - 60.7
   * - drop VDD, VSS
     - 1.19%, 1.71%
     - 1.27%, 2.21%

Structure passed in the second run because the AXI responses and address
offsets had meanwhile been listed as allowed. An earlier start on the RTL of
dc64e89 was stopped after its workload failed on the bench of that commit.

Open
====

* ``record`` fails until ``runs/signoff.csv`` holds a row for the block:
  run once with ``--record`` and commit the file.
* DRC ran on 59 of the 294 windows of 10 um. The others are unchecked, and a
  run with another ``--seed`` draws other windows.
* The flow's drop analysis disagrees with the sign-off's (see above).
* Setup, hold and skew at the SRAM pins rest on their typical-only views.
* The 5,054 hold buffers (3,684 BUFx2 and 1,370 BUFx4) take 408 um2, 3.5%
  of the cell area.
