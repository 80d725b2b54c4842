=========================================
r15: power recovery runs for release 1.1
=========================================

These runs took the standard-cell power on the workload at TT (sign-off's
clock, sequential and combinational power) from 13.98 mW at release 1.0 to
12.19 mW, at the same clock, outline and limits. Each run is the whole flow
from synthesis to GDS at 8 threads in a build of its own, followed by the
sign-off's ``power`` check alone (``--only power``, each with its own
``--out``). The x runs use the 1.0 RTL at commits 23aeee8 to 80352c6, whose
flow differs from 1.0's only by the settings named. Runs g0 and y1 to y3
carry the clock gates of r14 (commit f8dd27f, settings on the make command
line). Setup and hold are the flow's own figures on its extraction at the
end of the flow (SS and FF), in ps. r13 decided where to look.

.. image:: ../doc/images/r16_layout.png
   :width: 600
   :alt: routed block of run y2, the release 1.1 layout

The routed block of run y2 (``make picture``), whose DEF is byte for byte
that of the release run in r16.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tree buffers
     - hold buffers
     - setup / hold
     - standard cells (mW)
     - clock
     - sequential
     - combinational
   * - 1.0 (r10)
     - release settings
     - 1,136
     - 3,283
     - 33.5 / 15.2
     - 13.976
     - 3.670
     - 5.134
     - 5.172
   * - x1
     - hold margin 5 ps before routing
     - 1,136
     - 2,791
     - 25.1 / 8.5
     - 13.660
     - 3.671
     - 5.077
     - 4.912
   * - x2
     - workload power price, 1%
     - 1,026
     - 2,465
     - 17.3 / 15.9
     - 13.123
     - 3.295
     - 5.051
     - 4.776
   * - x3
     - tree slew aim 60 ps
     - 861
     - 3,072
     - 16.1 / 14.1
     - 13.394
     - 3.340
     - 5.062
     - 4.991
   * - x4
     - x2 + x3 + hold margin 5 ps
     - 796
     - 2,653
     - 14.5 / 8.4
     - 12.917
     - 3.112
     - 5.049
     - 4.757
   * - x5
     - x4, power price 2%
     - 816
     - 1,512
     - 11.9 / 7.9
     - 12.892
     - 3.159
     - 5.049
     - 4.684
   * - x7
     - x5, hold margin 0 before routing
     - 816
     - 1,399
     - 13.7 / 7.8
     - 12.893
     - 3.157
     - 5.043
     - 4.693
   * - x8
     - x5, power price 3%
     - 1,546
     - 1,990
     - 10.8 / 10.6
     - 14.120
     - 4.346
     - 5.061
     - 4.713
   * - x9
     - x5, tree slew aim 80 ps
     - 1,427
     - 2,402
     - 8.0 / 7.0
     - 13.710
     - 3.942
     - 5.073
     - 4.695
   * - x10
     - x7, slack given to area and power
     - 808
     - 1,605
     - -0.4 / 7.0
     - 12.854
     - 3.140
     - 5.049
     - 4.665
   * - x11
     - x7, SRAM clock lead 0 ps
     - 816
     - 2,687
     - 16.0 / 8.0
     - 12.894
     - 3.152
     - 5.059
     - 4.683
   * - x12
     - x7, SRAM clock lead -20 ps
     - 816
     - 3,901
     - 12.4 / 8.1
     - 12.920
     - 3.158
     - 5.045
     - 4.717
   * - g0
     - x7 settings, new clock gates
     - 978
     - 2,266
     - 2.9 / 9.2
     - 12.578
     - 3.312
     - 4.484
     - 4.782
   * - y1
     - g0, hold margin -5 ps before routing
     - 978
     - 1,815
     - 11.7 / 10.7
     - 12.504
     - 3.316
     - 4.492
     - 4.696
   * - y2
     - g0, tree skew limit 40 ps
     - 837
     - 2,125
     - 8.8 / 10.4
     - 12.191
     - 2.995
     - 4.492
     - 4.704
   * - y3
     - g0, tree slew aim 50 ps
     - 920
     - 2,417
     - 15.9 / 7.5
     - 12.417
     - 3.193
     - 4.491
     - 4.733

What each change did
====================

Pricing the workload's power in placement and repair (``POWER_VCD``,
``AREA_PER_POWER``, x2) was the largest single gain, 0.85 mW. The repairs
chose RVT and LVT where 1.0 had used SLVT (1,162 SLVT cells in x5 against
10,149), and placement lined registers up along their clock, which cut the
tree's wire from 29,443 to 25,959 um. At a price of 2% of area for 1% of
power (x5) the hold buffers halved, because registers that share a leaf
also share their clock arrival. A price of 3% (x8) made the tree builder
put in 1,546 buffers, and a slew aim of 80 ps (x9) 1,427: both lost.

A slew aim of 60 ps at the registers (x3) lets a leaf drive more registers
and took a quarter of the tree's buffers out. Hold repair with no margin
before routing (x7), and the routed ECO of ``flow/route_eco.tcl`` with its
5 ps aim, gave the same power as the 18 ps margin with fewer hold buffers.
Only in y1 did the ECO find endpoints under its aims. Giving
setup slack to area and power (x10) saved 0.04 mW and left the flow's setup
negative, so it was dropped. Moving the SRAM clock hooks later (x11, x12)
doubled and tripled the hold buffers at SRAM inputs, whose 50 ps hold time
the 40 ps lead covers, so the lead stays.

The clock gates of r14 took 0.56 mW out of the registers' clock pins (g0
against x7). With them the tree builder, at its 30 ps skew limit, put in 978
buffers. A limit of 40 ps (y2) left it room for 837 and gave 12.19 mW, the
release setting. The hold buffers rose with the gates, to 2,125 in y2: the
new gate groups are further branches, and 823 functional endpoints sit
between branches (``make power-breakdown`` on g0). A negative early margin
(y1) left 735 hold buffers before routing and 1,815 after the ECO, so the
count is set by the skew between branches and not by the margin.

Sign-off figures of the chosen settings
=======================================

On g0, ``signoff run --only power,slack,clocks,electrical,equiv,rtl,structure``
passed every check, with setup +17.9 ps at SS, hold +7.6 ps at FF and a
register clock skew of 30.6 ps (48.3 ps at 1.0). x7 gave +18.4 and +9.0 ps and
43.8 ps of skew, x5 +26.5 and +7.5 ps and 47.8 ps. The release run of these
settings is r16.

Not run
=======

The x and y runs had no DRC, LVS, IR or bench runs; the release run has
them. One run of each setting was made, so the spread between tree builds
that differ only slightly (x8, x9) was not measured with seeds.
