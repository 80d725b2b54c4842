=====================================================
r17: release 1.2, gapped CORESETs as an ECO on 1.1
=====================================================

Release 1.2 adds CORESETs whose frequencyDomainResources bitmap has gaps
(``doc/plan.rst``, Frequency allocation; ``doc/eco.rst``) as a functional ECO
on the routed release 1.1 database. ``make`` rebuilds the base exactly, and
the ECO's stages change only the logic of the RTL patch.

.. image:: ../doc/images/r17_layout.png
   :width: 600
   :alt: routed block of release 1.2, cells by unit, with the cells that the ECO added in magenta

The ECO layout by unit, with the 1,194 cells that the ECO added drawn in
magenta and a little larger than they are (``make eco-picture``). The new
logic lies along the north edge, beside the channel estimator, the register
file and the control unit. The scattered cells elsewhere are hold buffers and
the isolation buffers at base drivers.

Base database
=============

On this machine ``make`` rebuilt the release 1.1 layout from a clean build
folder in 9 min 51 s at 8 threads, and ``build/flow/final.def`` has sha256
0ce8adc91981451d7820b0f8a187af0513207975bbf9160ed83779b95751a595, the same
as the clean-clone repeat of release 1.1 (commit 722442c). The ECO starts
from ``build/flow/route_eco.odb``, the routed database before fill, and its
``[frozen]`` table compares with ``build/eco/base_route_eco.def``, written
from that database.

The ECO stages
==============

``make eco`` runs, after the base, in about 3 minutes:

1. ``eco-sources``: the RTL and bench patches applied to copies under
   ``build/eco/src``.
2. ``eco-synth``: the patched RTL synthesized by the base's script and
   settings.
3. ``eco/prepare_netlist.py``: the netlist that the layout is taken to. It is
   the base layout's own netlist, in which the registers and clock gates of the
   changed units (channel estimator and Gold generator, register file,
   control) take their input cones from the new synthesis, unless the base
   synthesis built the same cone, and the 176 new registers and 14 new gates
   join. Every other unit keeps its layout logic.
4. ``eco/eco_place.tcl``: the router's netlist update on the routed database,
   new flops made scan flops, new gates split and placed at their registers,
   every new clock pin on a leaf of the existing tree, new flops stitched into
   the nearest chains, buffers at base drivers whose new loads lie far away,
   legal places for the new cells with every base cell locked, incremental
   global routing.
5. ``eco/eco_route.tcl``: detailed routing of the changed nets, then the
   timing ECO on extracted wires with the 5 ps margins of ``doc/plan.rst``
   (Timing closure), with every base cell locked and not to be sized.
6. Fill and GDS by the base flow's own scripts, in ``build/eco``.

From the logs of the build that the sign-off runs below read::

   [INFO ECO-0023] Of 76779 cells 44 go and 883 come; 323 pins of cells that stay change nets; 1210 nets have other pins.
   new scan flops: 176
   new clock gates: 14, copies for their registers: 6
   new clock pins moved to a leaf: 69
   new flops stitched: 176 in 37 runs
   new loads of base cells behind a buffer: 100 nets
   [INFO RSZ-0032] Inserted 135 hold buffers.
   [INFO RCX-0911] Round 1 kept: setup slack 8.352, total 0.000, hold slack 8.795, pins at or over limits 0.

Closing the ECO
===============

The first ECO layout passed 26 checks of the sign-off and failed four, each
with a cause that the next build removed:

.. list-table::
   :header-rows: 1

   * - failure
     - cause
     - fix
   * - ``gatesim``, ``power``, ``rtl``, ``equiv``: the Gold generator's gated registers never loaded
     - the netlist preparation copied only register inputs, so the enables of the inferred clock gates kept their old logic
     - gate enables take their cones like register inputs, and gates pair by the registers they clock
   * - ``clocks``: 91 ps of slew at new registers (limit 60)
     - one new gate drove a whole register word from 50 um away
     - gates drive at most 12 registers within 20 um, split by position and placed at their registers' centre
   * - ``frozen``: base cells moved one site
     - the routed repair legalized its buffers by moving neighbours
     - base cells are locked through the repair
   * - ``clocks`` again: 80 ps at 37 registers of the configuration copy
     - the 45 new bitmap bits of the copy had all taken the leaf of one neighbour, a BUFx4
     - new clock pins are spread over the tree's leaves, at most four on a leaf or an even share

Two further causes showed in the flow's own timing. New registers hung on the
nearest sink of either kind were clocked up to 61 ps before the registers
around them at SS, and a base flip-flop
(``u_ctrl.go``) that now also drove the walker 40 um away lost 78 ps. New
gates and registers now take leaves of their own kind, and such far loads get
a buffer beside the base driver. New flops are stitched in runs, one run for
each clock net, so that only a run's ends cross a skew: the routed repair
then added 135 hold buffers, against 264 with one new flop at a time.

Incremental global routing with no layer adjustments (against 0.4 to 0.1 in
the base) was tried to reroute fewer neighbours. It took 18 minutes in
detailed routing and changed more nets (2,594 against 2,509), so the ECO
keeps the base's adjustments.

Validation sign-off
===================

``signoff run signoff/kokopo_pdcch_eco.toml -j 8 --record`` on the build
before the last clock fix (commit c1e7b7c, with the bench patch of that
commit) took 51 minutes and passed 28 checks; ``clocks`` failed at the
configuration copy as above, and ``record`` wrote the ECO's row of
``runs/signoff.csv``. On the final build, ``--only clocks,slack,frozen``
passed::

   PASS  frozen       7 of 7 items passed, 285 s
   PASS  slack        36 of 36 items passed, 441 s
   PASS  clocks       13 of 13 items passed, 1084 s
   figures: period_ns=0.943 setup_slack_ns=0.015463 hold_slack_ns=0.006952

Release run
===========

Release 1.2 is commit 8058dad. The release run is ``make signoff`` on a
clean clone of it, next to the locked files, at 8 threads, with an empty
build folder. It rebuilt the release 1.1 layout, whose ``final.def`` again
has sha256 0ce8adc9...a595, and the ECO on it. The base sign-off gave::

   PASS  rtl          7 of 7 items passed, 2064 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kokopo_pdcch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every figure of release 1.1 repeated (setup +15.481 ps at SS, hold
+9.861 ps at FF, 59.11 mW, standard cells 12.19 mW, 264 of 44,467 compare
points of ``rtl`` on random cycles). The own checks on the base passed as in
r16. The ECO's sign-off (``signoff/kokopo_pdcch_eco.toml``) gave, with the
checks that passed without a note left out::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 464 s
           note: placement: frozen.except allows 44 changes
           note: clock_tree: frozen.except allows 196 changes
   PASS  equiv        6 of 6 items passed, 491 s
           note: compared only with scan_en = 0
   PASS  bench        15 of 15 items passed, 575 s
   PASS  slack        36 of 36 items passed, 590 s
   PASS  clocks       13 of 13 items passed, 1210 s
   PASS  coverage     5 of 5 items passed, 1268 s
   PASS  power        3 of 3 items passed, 1777 s
   PASS  rtl          7 of 7 items passed, 2127 s
           note: not a full proof: 490 of 44995 compare points rest on 20000 random cycles (u_chest.estimate[0], u_chest.estimate[10], u_chest.estimate[11] and 487 more)
   PASS  drc          3 of 3 items passed, 2512 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 2587 s
   PASS  mutants      2 of 2 items passed, 2692 s
           note: survivor 104 (control): .../eco/src/rtl/pdcch_lane_ctrl.sv:457: 'advance & phase[8]' stuck at 1 in 'advance & phase[8] & set_data.valid', in the logic of u_lanes.metric_cce
           note: survivor 106 (control): .../eco/src/rtl/pdcch_lane.sv:533: '&x_product_valid' stuck at 1, in the logic of u_lanes.g_lane[0].u_lane.sum_valid
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kokopo_pdcch_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks on the ECO layout::

   RESET XCHECK PASS                      (patched RTL)
   FAIL  utilization: 57.47% (9946 um2 of synthesized cells over 17308 um2 free of 204.34 x 127.71 um core; target 56.0% +- 1.0)
   PASS  scan: 14616 scan flops and 602 clock gates with SE on scan_en, 16 chains from scan_in to scan_out of 913 to 914 flops
   PASS  slots: 2899 slice registers, at most 0.00 um from their slots (limit 2.0)
   PASS  vt_mix: SLVT 2.16% of 74042 logic cells (L 12891, R 59551, SL 1600, SRAM 0); limit 28.0%
   SCAN SHIFT PASS                        (16 chains of the ECO netlist)
   ERROR: tb/scan_shift_tb.sv:172: SCAN SHIFT FAIL: 1 of 16 chains     (the seeded fault, as it should)

Every other floorplan item passed. The utilization item is unmet: the outline
is frozen at release 1.1, and the patched synthesis has 121 um2 more cell
area than the base's (9,946 against 9,825 um2), which moves the plan's
figure from 56.76% to 57.47%. ``make eco-check-floorplan`` lets only that
item fail, and says so.

The hand-off views were written from the ECO layout (``build/eco/handoff``)
and checked::

   PASS  abstract: outline, 421 signal pins, supply pins clear of obstruction, obstructions
   build/eco/handoff/kokopo_pdcch_shift.sdc at slow: 420 ports with -max and -min delays read back unchanged, 822 of 840 port times with a path, ...
   PASS  models within 10.0 ps of flat timing at every port, at both corners
   PASS  power: 38 block supply pin shapes (19 VDD, 19 VSS) on the top grid of their net, 0 rule check markers

``make signoff`` took 113 min 43 s in all and ended with exit 0. A CI run of
``.ci/run`` on a fresh clone of 8058dad with an empty HOME, at low priority
beside the release run, passed in 18 min 13 s, and on a fresh clone of
commit 60f73d4, alone, in 20 min 26 s.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r16)
     - release 1.2
   * - setup slack, SS (ps)
     - +15.5
     - +26.8
   * - hold slack, FF (ps)
     - +9.9
     - +6.5
   * - shift setup / hold (ps)
     - +2,552 / +9.9
     - +2,519 / +6.5
   * - register clock skew / port skew (ps)
     - 33.8 / 20.1
     - 62.3 / 29.1
   * - standard-cell power, release 1.1 workload at TT (mW)
     - 12.19 (3.00 + 4.49 + 4.70)
     - 12.29 (3.05 + 4.52 + 4.73)
   * - whole block power (mW)
     - 59.1
     - 59.2
   * - registers / placed cells
     - 14,440 / 72,846
     - 14,616 / 74,042
   * - cell area (um2)
     - 11,570.7
     - 11,732.2
   * - SLVT share
     - 2.02%
     - 2.16%
   * - IR drop VSS
     - 2.19%
     - 2.19%
   * - coverage lines / branches
     - 98.7% / 98.5%
     - 98.7% / 98.6%
   * - mutants all / control
     - 100% / 90%
     - 100% / 90%
   * - demodulation cycles, worst / gapped workload; turnaround
     - 1,430; 3
     - 1,430 / 1,059; 3

``[frozen]``: 44 cells removed, 0 resized, 0 moved, 1,240 added (196 of them
registers and clock gates, which ``except`` names), and 2,898 nets rerouted,
3.7% of the 77,818 nets of the start layout. Ports, pins, pin order, outline,
placement and clock tree passed.

The ``synth_cells`` figure of the ECO configuration (78,235) counts the
netlist that the layout was taken to, which is the base layout's netlist
with the patch, buffers and tree included; the patched synthesis alone has
65,631 cells, against 65,107 for release 1.1.

Notes on the figures
====================

* Nets rerouted, 3.7% against a target of 3%, is missed. About 1,200 of them
  keep their pins and were rerouted by the router around the changed nets;
  the balanced scan stitching, which reconnects 50 links across all 16
  chains, raised the count from 2,509 to 2,898. Rerouting with no global
  layer adjustments made it worse (2,594 against 2,509).
* The register clock skew rose from 33.8 to 62.3 ps, because the new
  registers hang on existing leaves and behind new gates that the tree was
  not built for. Sign-off's ``clocks`` passes, and setup and hold keep their
  margins.
* ``rtl`` rests 490 of 44,995 compare points on random cycles: 98 in the
  channel estimator (55 ``estimate``, 26 Gold ``state_held``, 10 Gold
  ``product``, 6 of the REG map, 1 walker), and 392 in the interference
  estimator, the lane, the solver and the ranker, whose logic is the release
  1.1 layout's cell for cell. They are multiplier and accumulator registers
  whose proof the check leaves undecided within its time; 20,000 random
  cycles found no difference. ``equiv`` of the ECO layout against the netlist
  it was taken to proved every point.
* The two surviving control mutants are those of release 1.1, in units the
  ECO does not change (r06).

Not run
=======

No further DRC draws were made, so 59 of the 294 windows were checked. The
correlation of the flow's extraction with sign-off was not measured on the
ECO layout. ``signoff run --release`` was not run on release 1.2.
