=============================================================
r19: speed grade, first placement at 833 ps and the adder fix
=============================================================

The release 1.3 RTL, unchanged, was placed at 833 ps with the grade's
constraints (``constraints/kokopo_pdcch_1200_func.sdc``): scan flops, clock
gates, OCV and uncertainty in, the base flow's stage scripts and settings, in
``build/g1200`` (``make grade-detail_place``, 36 s at 8 threads). Slack is
placed slack at SS on ideal clocks, from ``reports/detail_place_endpoints.txt``.

First placement
===============

WNS -63.8 ps, TNS -843.0 ps, 84 failing endpoints (base at 943 ps: +4.1 ps).

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - worst (ps)
     - TNS (ps)
     - cause
   * - Booth multipliers, final add (``u_mul.product``)
     - 27
     - -63.8
     - -569.5
     - logic depth
   * - channel estimator (``u_chest.u_map`` column select, pilot sums)
     - 6
     - -22.2
     - -57.1
     - logic depth
   * - interference estimator (``u_intf`` sums and halves)
     - 15
     - -12.4
     - -60.4
     - logic depth
   * - Booth multipliers, first stage (``stage1_sum``)
     - 9
     - -12.7
     - -42.8
     - logic depth
   * - lanes, other (metric sums, ``z_im``)
     - 10
     - -11.9
     - -46.2
     - logic depth
   * - solver (``det``, ``total``, multiplier halves)
     - 14
     - -8.2
     - -47.7
     - logic depth
   * - ranker (``u_words.count`` from ``dec_llr_ready``, issue map)
     - 3
     - -9.6
     - -19.5
     - port budget (415 ps), logic depth

No group was set by wire, fanout or macro access: the worst paths run
between neighbouring registers of one unit, with fanouts of one or two and
no SRAM pin on them.

The worst path is the 32-bit add of the multiplier's carry-save pair
(``g_x_mul[7].u_mul.stage1_carry[0]`` to ``product[31]``), which synthesis
had built as a chain of full adders::

    stage1_carry[0]$_DFF_P_/QN (SDFHx1)   118.1   118.1 ^
    rebuffer4821/Y (BUFx3)                  42.1   160.2 ^
    _072572_/CON (FAx1)                     19.7   208.3 v
    ...  18 more full adders, majority and AO gates ...
    _113542_/Y (XOR2x2)                     49.0   828.4 ^
    product[31]$_DFF_P_/D                          828.4
    data required time                             764.6
    slack (VIOLATED)                               -63.8

Fix
===

``grade/rtl_1200.patch`` changes only ``pdcch_booth_mul``: the upper 16 bits
are added for both carries and the lower half's carry picks one. The
product and its cycle are unchanged, so the function is bit-exact and no
latency moves. The bench on the grade's RTL (``make grade-function``, 15 of
15 items) gave 1,430 demodulation cycles (-298 fixed) and a turnaround of 3,
as release 1.3. Coverage (98.7% lines, 98.6% branches) and mutants (100%,
control 95%, the one survivor the known ``sum_valid`` control mutant) came
from ``make grade-mutants``.

.. list-table::
   :header-rows: 1

   * - placement at 833 ps
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - design area (um2)
   * - release 1.3 RTL
     - -63.8
     - -843.0
     - 84
     - 20,164
   * - with ``grade/rtl_1200.patch``
     - -5.1
     - -7.5
     - 6
     - 20,185

The six endpoints left lie in the ranker's issue map, the interference
estimator, the channel estimator's map and the solver, all within 5.1 ps,
well inside the 42 ps (5% of the period) aimed at before the full pass. No
further RTL change was made; the clock tree and its repair took them (r23).
