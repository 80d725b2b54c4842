===============================================================
r18: release 1.3, spare cells and a metal-only fft_ready fix
===============================================================

Release 1.3 puts 73 clusters of spare cells into the routed release 1.2
layout (the spare base) and then changes ``fft_ready`` with one of them,
metal and vias alone (``doc/eco_1_3.rst``; the specification's section Spare
cells in ``doc/plan.rst``). ``make`` rebuilds releases 1.1 and 1.2 exactly
and builds both new layouts on them.

.. image:: ../doc/images/r18_layout.png
   :width: 600
   :alt: routed block of release 1.3, cells by unit, spare clusters in magenta, the metal ECO's nets in black

The metal ECO's layout by unit, with the spare and tie cells in magenta,
drawn a little larger than they are, and the four nets of the metal ECO in
black, from their first cell to each other cell (``make metal-picture``).
The long net is ``fft_valid`` after its input buffer at the west edge, which
now also reaches the AND2 spare of cluster c09 beside the ``fft_ready``
register.

The stages
==========

After ``make eco`` (releases 1.1 and 1.2, about 5 minutes here), ``make
metal`` runs in about 4 minutes:

1. ``eco/spare_plan.py`` chooses 73 cluster centres on a 1 um grid from
   release 1.2's routed database before fill.
2. ``eco/spares_place.tcl`` puts each cluster's 15 spares and two ties on the
   free sites nearest its centre at which every pin stays reachable under
   the held wiring, and ties the inputs.
3. ``eco/held_route.tcl`` routes the 146 tie nets on M2 to M4 with every other
   net held as fixed special wiring, and ``eco/held_route.py`` splices their
   routes into the patched DEF. Then fill and GDS.
4. ``eco/metal_edit.tcl`` connects ``spare_c09_and2x2_0`` between ``net5316``
   (``fft_valid``), ``net2919`` (``fft_ready``) and input ``A2`` of
   ``_096052_``, and the same held routing routes the four changed nets, on M2
   to M7 so that they keep the wires they have. The rows are full, so the
   filler stage adds nothing, and writes the views and the GDS.

From the logs of the release build::

   signal shapes on M2 and V1 near the rows: 544532
   spare cells: 1095, tie cells: 146
   held nets: 78818 with 1483092 shapes
   connected spare_c09_and2x2_0: A net5316, B net2919, Y fft_take into _096052_/A2

Closing the stages
==================

The first spare placement took the nearest free site and stopped the router
with no access point for 16 spare pins, which held M2 wires covered. Keeping
every site clear of M2 sent spares up to 124 um from their centre. The
placement now checks each pin's access on the row's six M2 tracks, and the
scan flop's and the XOR's own M2 against the wires on their tracks and those
beside them; both stages then route with no marker. The largest spread of a
cluster is 23.1 um (the scan flop of c09, which found no clean site nearer),
and the mean of the largest spreads is 2.9 um.

The first spare base failed sign-off's ``grid`` with 330,894 supply pins on
no net, because a DEF carries no global connection rules; the DEF read now
sets them. The first metal ECO sign-off failed only ``design``, with 13
bench runs against the twelve that sign-off allows; ``ready_last`` now runs
after ``gaps`` in one run (``+test=gaps +then=ready_last``).

Restricted to M2 to M4, the router took away the wires that ``net5316`` and
``net2919`` have above M4, so the metal ECO routes on M2 to M7. Its new branch
of ``net5316`` runs on M5 to M7, and V7, M8, V8 and M9 keep every shape.

Release run
===========

Release 1.3 is commit 201fccd. Its release run is ``make signoff`` on a
clean clone of commit f47288a, next to the locked files, at 8 threads, with
an empty build folder, started at 08:24. In 3,988 s it rebuilt every layout,
compared releases 1.1 and 1.2 with their sums, gave SIGNOFF PASS of the spare
base (30 checks) and of the metal ECO (30 checks) with the same figures and
notes as the run of 42db790 below (262 and 263 ``rtl`` points on random
cycles), passed the own checks of both, and then stopped at
``equiv-ecos``: its three side-by-side makes rewrote the spare stage's
signature at once, and the metal job's make stopped before its job
(``mv: cannot stat 'build/spares/route.sig.new'``). The other two jobs ended
undecided as listed. Commit 201fccd makes those makes take the built
netlists as they are and changes nothing else. The clone was fast-forwarded
to it, and ``make released-layouts-check spares-own-checks metal-own-checks
equiv-ecos handoff handoff-check`` ran there in 1,588 s with exit 0: the sums of releases 1.1 and 1.2 again, every
own check of both layouts, the own equivalence check with all three
netlists undecided within the 900 s budget (listed), the hand-off views of
the metal ECO read back, the models within 10.0 ps of flat timing at every
port of the test top at both corners, and the test top's grid on all 38
supply pin shapes of the block. ``make signoff`` thus took 3,988 s and
1,588 s, about 93 minutes in all.

CI
==

``.ci/run`` on a fresh clone of 201fccd with an empty HOME passed in 622 s
(10 min 22 s), on commit 9929562 in 508 s, and on defc328, which adds only
records, README text and ``signoff/pending`` rows, in 521 s.

The layouts of 42db790, f47288a and 201fccd are the same files: the spare
base's ``final.def`` has sha256 bb13c5de...a272 and the metal ECO's
``final.def`` d4774ff7...172f and ``final.v`` e3f918b3...9715 in both clean
clones.

A first clean-clone run, of commit 42db790, stopped after 4,374 s with exit 2:
the ``signoff`` target still named ``eco-equiv``, the check of release 1.2's
netlist alone, which ends undecided, in place of ``equiv-ecos``. Commit
f47288a changes only that line. Everything before it had passed in that run.
It rebuilt releases 1.1 and 1.2 and compared them with their release's
sums::

   PASS  release-1.1 build/flow/final.def: 0ce8adc91981451d7820b0f8a187af0513207975bbf9160ed83779b95751a595
   PASS  release-1.1 build/flow/final.v: c0c91f80b05f98ace6a060d9c868c52eb3d516ebd6ff7cf0d8adc298413bc850
   PASS  release-1.1 build/flow/final.gds: d2f632e02438ba7b72dd932a13ec7ca82b61df888e9f236d0bfafabb616e396e
   PASS  release-1.2 build/eco/final.def: 162230260517ef3793eae861103c70988446480c2686c0ced5ad17d3d581a38d
   PASS  release-1.2 build/eco/final.v: 472c939f7954fdf558e0b0de2c05246005b54e3cec992789c882fe28b65393de
   PASS  release-1.2 build/eco/final.gds: 3bfb81608d3e1b87a09a4d39277e248795bce91df99e854c7401be9c8174be05

The sign-off of the spare base (``signoff/kokopo_pdcch_spares.toml``) gave,
with the checks that passed without a note left out::

   PASS  frozen       8 of 8 items passed, 245 s
           note: clock_tree: frozen.except allows 73 changes
   PASS  rtl          7 of 7 items passed, 932 s
           note: not a full proof: 262 of 44995 compare points rest on 20000 random cycles (u_chest.u_gold.product[10], u_chest.u_gold.product[11], u_chest.u_gold.product[12] and 259 more)
   PASS  mutants      2 of 2 items passed, 1413 s
           note: survivor 104 (control): ...pdcch_lane_ctrl.sv:457: 'advance & phase[8]' stuck at 1 in 'advance & phase[8] & set_data.valid', in the logic of u_lanes.metric_cce
           note: survivor 106 (control): ...pdcch_lane.sv:533: '&x_product_valid' stuck at 1, in the logic of u_lanes.g_lane[0].u_lane.sum_valid
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=59.206 period_ns=0.943 setup_slack_ns=0.026714 hold_slack_ns=0.005692 ...
   SIGNOFF PASS kokopo_pdcch_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its own checks passed (floorplan, scan and slots, SLVT, spares, held wiring,
scan shift and its seeded failures, the reset x-check of release 1.2's RTL).
The sign-off of the metal ECO (``signoff/kokopo_pdcch_metal.toml``) gave::

   PASS  frozen       11 of 11 items passed, 224 s
   PASS  bench        15 of 15 items passed, 340 s
   PASS  rtl          7 of 7 items passed, 998 s
           note: not a full proof: 263 of 44995 compare points rest on 20000 random cycles (u_chest.u_gold.product[10], u_chest.u_gold.product[11], u_chest.u_gold.product[12] and 260 more)
   PASS  drc          3 of 3 items passed, 1335 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 1471 s
   PASS  mutants      2 of 2 items passed, 1584 s
           note: control: set aside by rule, without proof, and redrawn: 106. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=59.206 period_ns=0.943 setup_slack_ns=0.026714 hold_slack_ns=0.007351 ...
   SIGNOFF PASS kokopo_pdcch_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its own checks passed as on the spare base, with the reset x-check of the 1.3
RTL and the committed table of spare clusters (``doc/spare_clusters.rst``)
matching the layout.

Beside that run, ``make metal`` was started in the same clone once the spare
base existed, so that ``signoff run signoff/kokopo_pdcch_metal.toml
--release -j 6`` could run next to the rest; ``make signoff`` then found the
metal ECO built and went on. The release bars took 2,004 s and gave::

   PASS  frozen       11 of 11 items passed, 234 s
   PASS  rtl          7 of 7 items passed, 1610 s
           note: not a full proof: 263 of 44995 compare points rest on 20000 random cycles (u_chest.u_gold.product[10], u_chest.u_gold.product[11], u_chest.u_gold.product[12] and 260 more)
   PASS  mutants      2 of 2 items passed, 1990 s
           note: control: set aside by rule, without proof, and redrawn: 106. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kokopo_pdcch_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r17)
     - spare base
     - metal ECO
   * - setup at SS (ps)
     - +26.8
     - +26.7
     - +26.7
   * - hold at FF (ps)
     - +6.5
     - +5.7
     - +7.4
   * - ``u_chest.fft_ready`` endpoint, setup at SS / hold at FF, mode func (ps)
     - -
     - +151.7 / +41.9
     - +151.6 / +41.9 (setup at FF +379 ps from ``fft_valid``)
   * - same, mode shift (ps)
     - -
     - +4,209 / +41.9
     - +2,665 / +41.9
   * - cells added, removed, resized, moved (``[frozen]``)
     - 1,240 (except), 44, 0, 0
     - 1,241 (1,095 spares, 146 ties), 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 2,898 (3.7%)
     - 146 tie nets, 0 others
     - 4
   * - layers held
     - -
     - -
     - V7, M8, V8, M9; ``base_layers`` passes
   * - register clock skew, port skew (ps)
     - 62.3, 29.1
     - 62.2, 29.0
     - 62.2, 29.0
   * - power, standard cells (mW)
     - 59.2, 12.29
     - 59.21, 12.29
     - 59.21, 12.29
   * - spares' leakage at TT
     - -
     - 0.12 uW
     - 0.12 uW
   * - ``rtl`` points on random cycles
     - 490 (r17)
     - 490
     - 263
   * - coverage lines, branches; mutants all, control
     - 98.7, 98.6; 100, 90
     - 98.7, 98.6; 100, 90
     - 98.7, 98.6; 100, 100
   * - utilization on the frozen outline
     - 57.47%
     - 57.47%, spares 126.7 um2 apart
     - 57.47%
   * - SLVT share
     - 2.16%
     - 2.13%
     - 2.13%

The spare base's hold moves from +6.5 to +5.7 ps because the tie nets'
wires add coupling beside existing nets; the metal ECO's four nets move it
again. The standard-cell power is the clock, register and logic power of the
workload at TT (3.05 + 4.52 + 4.73 mW); the spares draw only leakage.

The ``fft_ready`` endpoint's worst setup path at SS stays the one from
``u_chest.state[0]``; the new path from ``fft_valid`` is that endpoint's worst
at FF and in shift mode, with over 2.6 ns to spare there.

The spare reach (``make spares-own-checks``)::

   INFO  73 clusters, 1095 spare cells and 146 tie cells, 120.3 um2 of spares and 6.4 um2 of ties
   INFO  74042 logic cells, the farthest 16.3 um from a cluster's centre (load_slew5825)
   INFO  farthest logic cell from a free spare of each kind (um): SDFHx1 25.3, XOR2x1 18.0, AOI21x1 16.5, OAI21x1 16.5, NAND2x1 16.1, NOR2x1 16.5, AND2x2 16.6, OR2x2 17.3, BUFx4 17.3, BUFx2 17.2, INVx4 17.5, INVx1 16.2
   spare check passed

The check failed as it should on release 1.2's layout, which has no
spares (``FAIL  could not check: no spare cells in the layout``), and the
held-wire check failed on release 1.1's start against release 1.2's final
DEF, which reroutes 2,898 nets.

Equivalence
===========

``make equiv-ecos`` gave, on each of the three routed netlists (release 1.2,
the spare base against 1.2's RTL, the metal ECO against 1.3's) an undecided
end within the budget of 900 s: the search for a relation between the
registers used up its share at 760 to 762 s and found none, so no point is
proved and none differs. The summaries list every point by unit
(``build/*/equiv/summary.txt``), and ``signoff/pending`` holds the miss.

Sign-off's ``equiv`` proves each layout against the netlist that it was taken
to, and its ``rtl`` check proves the metal ECO's ``fft_ready`` next state
against the 1.3 RTL. Of its 263 points on random cycles (``points.txt``),
none lies in the channel estimator's control: 8 are Gold ``product`` bits and
255 products and sums of products of ``u_intf``, the lane, the solver and the
REG maps (``doc/design_review.rst``, Release 1.2 review).

Not run
=======

The sign-offs of releases 1.1 and 1.2 were not run in the release run: they
would have taken it past three hours. Their layouts were judged by the sums
of ``eco/released_layouts.txt`` (``make released-layouts-check``), and
``make signoff-1.1`` and ``make signoff-1.2`` run them. The DRC deck checked
its own draw of 59 of the 294 windows on each layout. A later fix that uses a
spare flop has not been tried.
