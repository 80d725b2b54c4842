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
