===========================
r16: release 1.1 (e5ced94)
===========================

Release 1.1 is commit e5ced94: the power recovery of r15 with the clock gates
of r14, the free M9 columns of the abstract (r11) and the shift-mode hand-off
SDC (r12). The release run is ``make signoff`` on a clean clone of the
repository, next to the locked files, at 8 threads.

.. image:: ../doc/images/r16_layout.png
   :width: 600
   :alt: routed block of release 1.1, cells by unit, macros, M9 straps and assumed bumps

The routed block of the release run (``make picture``).

Release run
===========

The clone was made at commit 2fa2ed3, whose ``make gds`` built the layout in
4 min 19 s. The release commit e5ced94 adds only ``runs/signoff.csv``, the
recorded figures of the same layout, which an earlier build of the same flow
content gave (run y2 of r15, whose DEF and netlist are byte for byte the
release run's). The clone was fast-forwarded to e5ced94 and ``make signoff``
then found every layout stage up to date by content. The sign-off, with every
check and the lock, took 16 min 20 s of that run::

   PASS  power        3 of 3 items passed, 574 s
   PASS  coverage     5 of 5 items passed, 665 s
           note: 4 of 1192 points left out, in pdcch_ctrl: cfg and count_accepted are clocked only at reset or accept, so the arm without accept is never taken
           note: 4 of 1192 points left out, in pdcch_solver: the neighbor masks are clocked only at reset, go or phase 10, so the arm without phase 10 is never taken
   PASS  ir           2 of 2 items passed, 668 s
   PASS  rtl          7 of 7 items passed, 863 s
           note: not a full proof: 264 of 44467 compare points rest on 20000 random cycles (u_chest.u_gold.product[10], u_chest.u_gold.product[11], u_chest.u_gold.product[12] and 261 more)
   PASS  drc          3 of 3 items passed, 866 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 980 s
           note: survivor 103 (control): rtl/pdcch_lane_ctrl.sv:457: 'advance & phase[8]' stuck at 1 in 'advance & phase[8] & set_data.valid', in the logic of u_lanes.metric_cce
           note: survivor 105 (control): rtl/pdcch_lane.sv:533: '&x_product_valid' stuck at 1, in the logic of u_lanes.g_lane[0].u_lane.sum_valid
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kokopo_pdcch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed on the same build::

   RESET XCHECK PASS
   PASS  utilization: 56.76% (9825 um2 of synthesized cells over 17308 um2 free of 204.34 x 127.71 um core; target 56.0% +- 1.0)
   PASS  die outline: die 208.656 x 130.410 um, aspect 1.6000; ...
   PASS  scan: 14440 scan flops and 582 clock gates with SE on scan_en, 16 chains from scan_in to scan_out of 902 to 903 flops
   PASS  slots: 2899 slice registers, at most 0.00 um from their slots (limit 2.0)
   PASS  vt_mix: SLVT 2.02% of 72846 logic cells (L 12853, R 58524, SL 1469, SRAM 0); limit 28.0%
   SCAN SHIFT PASS
   ERROR: tb/scan_shift_tb.sv:172: SCAN SHIFT FAIL: 1 of 16 chains        (the seeded fault, as it should)
   PASS  abstract: outline, 421 signal pins, supply pins clear of obstruction, obstructions
   build/flow/handoff/kokopo_pdcch_shift.sdc at slow: 420 ports with -max and -min delays read back unchanged, 822 of 840 port times with a path, ...
   PASS  models within 10.0 ps of flat timing at every port, at both corners
   PASS  power: 38 block supply pin shapes (19 VDD, 19 VSS) on the top grid of their net, 0 rule check markers

``make signoff`` took 27 min 26 s in all, with the own checks, ``make
handoff`` and ``make handoff-check``, and ended with exit 0. The M9
obstruction of the abstract covers 34.4% of the outline, and every supply
strap is 1.0 um clear of it.

On the same build ``signoff run signoff/kokopo_pdcch.toml --release -j 8``
took 14 min 57 s and gave::

   SIGNOFF PASS kokopo_pdcch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI
==

``.ci/run`` on a fresh clone of commit b997c09 (the record's first draft)
with an empty HOME passed in 6 min 30 s, and on commit c378532, after the
README and record changes, in 6 min 39 s.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r10)
     - release 1.1
   * - setup slack, SS (ps)
     - +41.6
     - +15.5
   * - hold slack, FF (ps)
     - +15.7
     - +9.9
   * - shift setup / hold (ps)
     - +2,553 / +15.8
     - +2,552 / +9.9
   * - register clock skew / port skew (ps)
     - 48.3 / 20.6
     - 33.8 / 20.1
   * - standard-cell power, workload at TT (mW)
     - 13.98 (3.67 + 5.13 + 5.17)
     - 12.19 (3.00 + 4.49 + 4.70)
   * - whole block power (mW)
     - 60.9
     - 59.1
   * - hold buffers
     - 3,283
     - 2,125
   * - synthesized / placed cells
     - 65,005 / 74,055
     - 65,107 / 72,846
   * - cell area (um2)
     - 11,768.5
     - 11,570.7
   * - SLVT share
     - 13.70%
     - 2.02%
   * - IR drop VSS / VDD
     - 2.22% / 1.38%
     - 2.19% / 1.09%
   * - coverage lines / branches
     - 98.7% / 98.5%
     - 98.7% / 98.5%
   * - mutants all / control
     - 100% / 95%
     - 100% / 90%

Setup at SS keeps 15.5 ps, above the 5 ps margin of ``doc/plan.rst``
(Timing closure). The routed ECO found no endpoint under its 5 ps aims, so
the 2,125 hold buffers all come from the repair before routing, which keeps
no margin. The release target of at most 1,640 is missed. The control-mutant
figure is 90% because the sign-off's short proof of mutant 103 did not finish
in this run (r10, section Control-mutant figure). The ``rtl`` check rests 264
compare points on random cycles, the Gold generator's product registers and
what they feed; that was 253 in the g0 run of r15 and none at release 1.0,
and the check passes with it. The equivalence check of the netlist against
the RTL (``equiv``) passed.

Not run
=======

No further DRC draws
were made on the 1.1 layout, so 59 of its 294 windows were checked by the
deck. The correlation of the flow's extraction with sign-off was not
measured again on the 1.1 layout.
