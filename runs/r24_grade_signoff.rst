======================================
r24: speed grade, sign-off and closure
======================================

The grade's layout (``make grade``, about 5 minutes at 8 threads from an
empty build) was signed off with ``signoff/kokopo_pdcch_1200.toml``. The
first whole run found one target missed, standard-cell power, which the
power price of placement and repair then closed. ``make grade`` rebuilt
from an empty folder gives the same ``final.def`` byte for byte, at the same
thread count.

.. image:: ../doc/images/r24_layout.png
   :width: 600
   :alt: routed speed grade by unit, with macros, M9 straps, assumed bumps and the spare clusters in magenta

The grade's routed layout by unit, with its 75 spare clusters in magenta
(``make grade-picture``).

First sign-off
==============

The first whole run (``--release``) passed 28 checks and failed ``record``,
since ``runs/signoff.csv`` had no row for the grade yet. Its figures: setup
+10.8 ps at SS, hold +3.4 ps at FF (shift mode; +3.6 ps in function mode),
IR drop 2.48%, register clock skew 32.2 ps, and 67.14 mW for the block on
the workload at TT, of which 53.01 mW is the SRAMs' scaled estimate. That
leaves 14.14 mW for the standard cells against the 14.07 mW ceiling.

``make correlation`` on that run measured the flow's extraction against
sign-off's at the endpoints near the limit: on setup the flow reads 8.5 ps
worse on average and is at most 3.9 ps optimistic, on hold it is at most
4.2 ps optimistic (11,251 endpoints within 30 ps). The routed ECO's 5 ps
aims for setup and hold cover both, so the grade keeps the base's margins.

Standard-cell power
===================

``make grade-power-breakdown`` split the 14.14 mW: the clock network 6.63 mW
(tree buffers 2.84, register clock pins 3.03, clock gates 0.58, SRAM hooks
0.17), combinational logic 5.34 mW, the registers' other power 2.02 mW, hold
buffers 0.09 mW and leakage 0.06 mW. Three changes of the layout alone were
tried, each a whole layout and a sign-off ``power`` run:

.. list-table::
   :header-rows: 1

   * - change
     - standard cells (mW)
     - clock (mW)
     - hold buffers
     - flow's setup / hold (ps)
   * - none (first sign-off)
     - 14.135
     - 3.606
     - 727
     - +6.9 / +5.4
   * - routed ECO gives setup slack beyond its aim to power (``ECO_RECOVER``)
     - same layout, byte for byte
     - -
     - 727
     - +6.9 / +5.4
   * - tree slew aim 70 ps
     - 14.220
     - 3.691
     - 2,094
     - +6.1 / +8.9
   * - power priced at 3% of area for 1% (``AREA_PER_POWER``), release setting
     - 14.057
     - 3.563
     - 1,496
     - +8.8 / +10.7

The routed ECO had no setup slack to give where the layout was already
close, and a slower tree aim cost more hold buffers than it saved in the
tree. A higher price of power in placement and repair took 0.08 mW out of
the standard cells, mostly in the clock tree, and stays under the
hold-buffer target. (The clock figures are sign-off's clock-tree power,
``clock_power_mw``.)

Release figures
===============

With the release setting, ``signoff run signoff/kokopo_pdcch_1200.toml
--record`` (the run whose figures ``runs/signoff.csv`` holds) gave SIGNOFF
PASS, 28 checks passed and the rest not applicable (``frozen``, ``antenna``,
``rebuilt``, ``levels``, ``faults``, and ``record`` in its own recording run).
From its ``report.json`` and ``make grade-power-breakdown`` on it::

    setup_slack_func_SS_ns  0.014879     hold_slack_func_FF_ns   0.010583
    setup_slack_shift_SS_ns 2.540933     hold_slack_shift_FF_ns  0.010583
    ir_drop_pct 2.48   clock_skew_ns 0.0325   port_skew_ns 0.0116
    power_mw 67.065    macro_power_mw 53.008  drc_violations 0

    standard cells                            14.057 mW
    clock network 6.587 mW, registers without clock pins 2.039 mW

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - first sign-off
     - release setting
   * - setup at SS, both modes (ps)
     - >= 0
     - +10.8
     - +14.9
   * - hold at FF, both modes (ps)
     - >= 0
     - +3.4
     - +10.6
   * - register clock skew at SS, project's clock table (ps)
     - <= 40
     - 37.0
     - 34.5
   * - hold buffers
     - <= 1,640
     - 727
     - 1,496
   * - standard-cell power at TT (mW)
     - <= 14.07
     - 14.135
     - 14.057
   * - IR drop
     - <= 3%
     - 2.48%
     - 2.48%
   * - SLVT share
     - <= 28%
     - 3.81%
     - 3.61%

The hold buffers of the release setting by kind of path (``make
grade-power-breakdown``): 341 on scan links, 7 at SRAM inputs and 1,148
functional; of the functional ones 506 sit between different gate branches,
359 on paths from ports and 282 on paths from SRAM outputs. The register
clock arrival by branch on sign-off's extraction (``make
grade-clock-branches``): 14,616 registers from 248.0 to 282.5 ps, the plain
tree's 576 at a mean of 262.0 ps and the 544 gate branches' means from 248.0
to 279.6 ps (265.8 ps over all gated registers).

The own checks (``make grade-own-checks``) passed on the same layout:
utilization 56.79% on the frozen outline, spares apart (1,275 spare and tie
cells, 130.1 um2), slice registers 0.00 um from their slots, 16 chains of 913
to 914 flops with scan shift passing and both seeded failures caught, SLVT
3.61%, 75 spare clusters with every kind of spare within 17.4 um of every
logic cell, and the reset x-check of the grade's RTL. ``make grade-equiv``
proved the routed netlist equal to the RTL (15,763 points, the 75 spare flops
unread). ``make spare-access-check`` fails on the grade: 102 of 1,125 open
spare outputs are not reachable on M2 by release 1.3's placement rule (listed
in ``signoff/pending``).

``signoff run signoff/kokopo_pdcch_1200.toml --release`` on the same layout,
after the figures were committed (2ac2dd1): SIGNOFF PASS, 29 checks with
``record`` (18 of 18 figures within 2% of the committed rows), the same
figures as the recording run, in 27 minutes at 8 threads (22 for the
recording run).

The hand-off views of the grade were written and checked on the same layout
(``make grade-handoff grade-handoff-check``, 31 minutes beside other jobs):
the abstract matches the DEF, both SDCs read back with 822 of 840 port times
on a path, the timing models lie within 6.5 ps of flat timing at every port
of the test top at both corners, and the test top's grid reaches all 38
supply pin shapes with no rule-check marker.

CI (``.ci/run``, with the grade's lock, design, bench, flow through global
placement, equivalence and early sign-off) passed on a fresh clone of 2ac2dd1
with an empty HOME in 20 minutes 52 seconds, beside a sign-off run and the
hand-off, which share the machine's cores.

Not run
=======

No clean-clone ``make signoff`` of the release commit was made; every run
above used the working build, which ``make grade`` rebuilds byte for byte.
The DRC deck checked its own draw of windows in each run, not every window of
the grade's die. The power trials ran sign-off's ``power`` check alone on
their layouts, with no other check.
