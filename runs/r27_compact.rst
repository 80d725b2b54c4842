=================================================
r27: compact derivative, floorplan to sign-off
=================================================

The compact derivative (doc/plan.rst, Compact derivative) was laid out from
release 1.3's RTL on its own floorplan, ``make compact`` in
``build/compact``, at 8 threads. From an empty build the layout takes about
4 minutes to GDS, most of it in the clock-tree stage. The first placement met
the goals of the plan without a change to the RTL, so the work went into the
clock tree's settings, which set the hold-buffer count, and into the spare
pin access. The final layout passes sign-off with ``record`` (SIGNOFF PASS,
28 checks) and every own check.

.. image:: ../doc/images/r27_layout.png
   :width: 600
   :alt: routed compact derivative by unit, with macros, M9 straps, assumed bumps and the spare clusters in magenta

The routed derivative by unit, with its 70 spare clusters in magenta
(``make compact-picture``). Twelve VDD and six VSS bumps are assumed.

First placement and global route
================================

The die is 197.856 x 123.66 um (24,466.9 um2) and the core 196.776 x 120.96
um. Utilization by the specification's definition is 66.26% (9,949 um2 of
synthesized cells over 15,014 um2 free of macros), which the floorplan check
holds to 66.3% +- 1.

With the base's settings, placed timing at SS after detailed placement was
WNS -9.7 ps and TNS -16.1 ps, and after the clock tree and its repairs the
setup slack was +18.0 ps. Global routing left 98 gcell edges over the
capacity that the flow keeps back by layer, all with free tracks, so there is
no overflow. Its timing was +9.5 ps setup at SS and +11.3 ps hold at FF.

The final settings (below) price power at 3% of area, as for the grade, and
placement then weighs power more against delay: after detailed placement 78
endpoints fail, with WNS -37.2 ps (3.9% of the period) and TNS -1,162 ps.

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst (ps)
     - cause
   * - ``u_intf``
     - 44
     - -37.2
     - logic depth: the sums of the covariance products (``sum_x``, ``g``)
   * - ``u_solver``
     - 13
     - -31.7
     - logic depth: the halves of the solver's multipliers
   * - ``u_lanes``
     - 10
     - -27.4
     - logic depth: the lane's x and z sums
   * - ``u_chest``
     - 6
     - -26.7
     - logic depth: the pilot sums
   * - ``u_ranker``
     - 5
     - -15.5
     - logic depth

None of them is a wire, fanout, macro-access or port-budget path. The
netlist is the synthesized one, not yet sized for the layout, and the repair
of the clock-tree stage closes them all: +30.4 ps of setup after routing on
the flow's extraction. No RTL change was needed. Global routing of the final
layout leaves 104 edges over the kept-back capacity, again all with free
tracks, with +9.6 ps setup and +4.2 ps hold.

.. image:: ../doc/images/r27_congestion.png
   :width: 700
   :alt: congestion map of the compact derivative's global route, horizontal and vertical layers

The congestion map (``make compact-congestion``): for each gcell, the nets
whose guides span more than one gcell over the tracks left after the kept-back
share, on the worst layer of each direction. The router's own edges over the
share (green) lie in the channel north of raw 1 and raw 2. The map's summary:

::

    build  guides  gcells  H >80%  H >90%  H >100%  V >80%  V >90%  V >100%  report gcells over (H/V)  tracks over
    runs    74952    7.5%    3.3%     1.2%   13.8%    6.4%     3.6%                 87 (80/7)          105

The demand over 100% on the map is the guides' count against the tracks
alone. The router keeps back 40% of M2, 30% of M3, 20% of M4 and 10% above,
so its own report finds 87 gcells over that share and none over the real
tracks. The vertical layers are busiest over the lane's columns.

The placed rows by region are in the specification (Compact derivative,
Outline): 78.8% to 81.5% after detailed placement, 82.2% to 84.4% after the
routed ECO, 83.1% over all rows, with 2,423 um2 of rows left for fill.

Hold buffers
============

The first routed layout (base settings, hold repair at 0 ps before routing)
ended with 2,363 hold buffers against the target of 1,640. Stopping the
repair 1 ps short of the uncertainty, as the grade does, gave 2,011. The
power breakdown of the first layout's sign-off run showed two groups: 980
endpoints between different clock-gate branches, and 535 on paths from SRAM
outputs. Four trials from the same netlist, each through the routed ECO:

.. list-table::
   :header-rows: 1

   * - trial
     - SRAM clock lead
     - power price
     - hold buffers at the tree
     - after the routed ECO
   * - base settings
     - 40 ps
     - 2%
     - 1,081
     - 2,011
   * - tree skew limit 20 ps
     - 40 ps
     - 2%
     - 1,013
     - 2,047
   * - SRAM lead 20 ps
     - 20 ps
     - 2%
     - 2,155
     - 2,388
   * - SRAM lead 60 ps
     - 60 ps
     - 2%
     - 489
     - 1,187
   * - power price 3%
     - 40 ps
     - 3%
     - 594
     - 1,358
   * - both (final)
     - 60 ps
     - 3%
     - 495
     - 1,052

The SRAM clock pins, aimed 40 ps ahead of the registers' mean, sat about
70 ps ahead at sign-off on the first layout. A lead of 20 ps more than
doubled the functional hold buffers at the tree and a lead of 60 ps more than
halved them, so the SRAM inputs' hold is what the lead trades against; the
read paths, which start at the earlier SRAM clock, still meet setup in
sign-off. With power priced at 3% the tree stage also needed about half the
hold buffers (594 against 1,081); we did not separate why. The final layout
has 1,045 hold buffers, 7 fewer than the trial after the spare padding below:
363 on scan links, 5 at SRAM inputs and 677 functional.

Spare pin access
================

Without obstructions, 92 of the first layout's 915 open spare outputs were
unreachable on M2 by the specification's rule (85 of them scan flops' and
XORs' outputs). ``compact/spare_access.tcl`` lays 2,270 one-track
obstructions on M2 at the end of the clock-tree stage and
``compact/spare_access_release.tcl`` removes them at the end of the routed
ECO. Tried on the grade's placed layout first, the obstructions took its
unreachable outputs from 102 to 1, with routing still at 0 DRC and 0.26% more
wire. The one left, and one on the derivative, was a spare flop with a logic
cell abutting it, whose own pin can only be landed within 0.1 um of the
flop's M2. The derivative's clock-tree stage (``compact/cts.tcl``) therefore
pads the 148 logic cells beside a spare flop or XOR by two sites and
legalizes them again before the obstructions are laid.

::

    INFO  pins checked: 2030 tied inputs, 1050 open outputs, 140 tie outputs
    INFO  unreachable: 1 tied inputs, 0 open outputs, 0 tie outputs; covered only by the clusters' tie wiring: 0, 0, 0
    spare access check passed

The one tied input left (an ``OAI21x1`` input) is not counted by the rule,
which asks only that outputs be reachable.

Sign-off
========

``signoff run signoff/kokopo_pdcch_compact.toml -j 8 --record`` on the
final layout:

::

    PASS  slack        36 of 36 items passed, 181 s
    PASS  routing      6 of 6 items passed, 623 s
    PASS  power        3 of 3 items passed, 877 s
    PASS  drc          3 of 3 items passed, 952 s
    PASS  ir           2 of 2 items passed, 982 s
    PASS  mutants      2 of 2 items passed, 1224 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kokopo_pdcch_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first whole run on the first routed layout had passed every check but
``record`` (no row yet), with +8.1 ps setup, +9.4 ps hold, 48.2 ps clock
skew by sign-off and 2.54% IR drop on the base's grid.

``make compact-correlation`` compared the flow's extraction with this run
near the limit. The flow is at most 2.4 ps optimistic on setup (1,772
endpoints within 100 ps) and 3.9 ps on hold (10,354 endpoints within 30 ps),
so the routed ECO's 5 ps margins for both hold.

::

    setup SS: flow minus sign-off near the limit: mean -9.82 ps, least -36.17, 99th percentile -1.27, most +2.38 ps
    hold FF: flow minus sign-off near the limit: mean +0.51 ps, least -7.71, 99th percentile +1.97, most +3.95 ps

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result
     - from
   * - die
     - 1.6:1, at most 24,490 um2
     - 197.856 x 123.66 um, 24,466.9 um2
     - sign-off ``goals``, floorplan check
   * - setup at SS, both modes
     - >= 0
     - +14.0 ps (shift +2,537 ps)
     - sign-off ``slack``
   * - hold at FF, both modes
     - >= 0
     - +7.8 ps function, +4.3 ps shift
     - sign-off ``slack``
   * - register clock skew at SS
     - at most 40 ps
     - 36.7 ps by the project's clock table (240.7 to 277.4 ps), 34.3 ps by sign-off
     - ``make compact-power-breakdown``
   * - hold buffers
     - at most 1,640
     - 1,045
     - ``make compact-power-breakdown``
   * - standard-cell power, workload at TT
     - at most 12.43 mW
     - 12.12 mW, block 59.05 mW with the SRAMs' 46.93 mW (estimate)
     - sign-off ``power``
   * - static IR drop
     - at most 3%
     - 2.39%
     - sign-off ``ir``
   * - SLVT share
     - at most 28%
     - 0.83% of 73,844 cells
     - ``scripts/check_vt.py``
   * - slice registers
     - within 2 um of slot
     - 0.00 um, 2,899 registers
     - floorplan check
   * - scan
     - full scan, shift through every chain
     - 16 chains of 913 to 914 flops, shift passes, both seeded failures caught
     - ``make compact-own-checks``
   * - spare cells
     - every kind within 20 um of every logic cell
     - 70 clusters, at most 18.1 um
     - ``scripts/check_spares.py``
   * - spare access
     - 0 unreachable open outputs
     - 0 of 1,050
     - ``scripts/check_spare_access.py``
   * - DRC, LVS
     - no judged marker, LVS passes
     - pass on sign-off's draw of 52 of 260 windows; every window in ``make drc-windows``, see below
     - sign-off ``drc``, ``lvs``
   * - own equivalence check
     - proved
     - 15,763 points proved, the 70 spare flops unread
     - ``make compact-equiv``
   * - turnaround, demodulation
     - at most 4 cycles, at most 36 fixed cycles
     - 3, -298
     - sign-off ``goals``

The hand-off views were written and checked (``make compact-handoff`` and
``make compact-handoff-check``), as the integration notes describe.

Not run or left open
====================

Sign-off's own DRC ran on its draw of 52 of the die's 260 windows; the
check of every window (``make drc-windows``) and the clean-clone release run
are recorded in r28. The power breakdown, the clock table and the
correlation were run on this run's layout in the working build, which the
release run rebuilds from the same files.
