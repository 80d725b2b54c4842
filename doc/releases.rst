========
Releases
========

Every release of kokopo-pdcch is a layout of the same block, and each later
one is built on or beside the ones before it, so all of them build from one
checkout. A release is named by its commit. Tags, where a working repository
has them, are a convenience only, since a clone holds none.

.. csv-table::
   :header: release, commit, date, run record, verdict

   1.0, fdd6b68, 2026-12-23, ``runs/r10_release.rst``, "SIGNOFF PASS (28 checks; lock and ``--release`` in runs of their own)"
   1.1, e5ced94, 2026-12-23, ``runs/r16_release_1_1.rst``, "SIGNOFF PASS (29 checks, lock included), ``--release`` passed"
   1.2, 8058dad, 2026-12-23, ``runs/r17_release_1_2.rst``, "SIGNOFF PASS of the base (29 checks) and of the ECO (30 checks, ``[frozen]`` included)"
   1.3, 201fccd, 2026-12-24, ``runs/r18_release_1_3.rst``, "SIGNOFF PASS of the spare base and of the metal ECO (30 checks each, ``[frozen]`` and record included), ``--release`` passed"
   1.4 (1.2 GHz grade), 41a7310, 2026-12-24, ``runs/r25_release_1_4.rst``, "SIGNOFF PASS of ``kokopo_pdcch_1200`` (29 checks, record included) and of the metal ECO (30 checks) in a clean-clone ``make signoff``, ``--release`` of the grade passed"
   1.5 (compact derivative), c3eb7ac, 2026-12-25, ``runs/r28_release_1_5.rst``, "SIGNOFF PASS of ``kokopo_pdcch_compact`` (29 checks, record included) and of the metal ECO (30 checks) in a clean-clone ``make signoff``, ``--release`` of the derivative passed"
   1.6 (base, grade and compact derivative), c553741, 2026-12-26, ``runs/r29_release_1_6.rst``, "SIGNOFF PASS of the base, the grade and the derivative (28 checks each, record written); ``--release`` of each SIGNOFF PASS (29 checks)"
   1.7 (base, grade and compact derivative), 2888186, 2026-12-26, ``runs/r30_release_1_7.rst``, "SIGNOFF PASS of the base, the grade and the derivative (28 checks each, record written); ``--release`` of each SIGNOFF PASS (29 checks)"
   1.8 (grade and compact derivative; the base is 1.7's), db618a2, 2026-12-26, ``runs/r31_release_1_8.rst``, "SIGNOFF PASS of the grade and the derivative (28 checks each, record written); ``--release`` of each SIGNOFF PASS (29 checks)"


Releases 1.0 and 1.1
====================

RTL freeze was declared at commit 41079ac with the outline, and the die was
then made 1.6:1 at 208.656 x 130.41 um. Two RTL changes followed, each with
its reason: the DMRS reference point (TS 38.211, section 7.4.1.3.2) and the
exact-determinant whitening (a failing model test). Release 1.0 is the
layout of that RTL (``runs/r10_release.rst``). After it, clock gates were put
on register groups that the workload power found clocked while they hold,
with every register value unchanged (``runs/r14_clock_gates.rst``), and
release 1.1 is their layout. All of these changes are listed in the design
review (``doc/design_review.rst``, Implementation review).

Release 1.1's release run was made on a clone built at commit 2fa2ed3 and
fast-forwarded to e5ced94, which adds only the recorded figures
(``runs/r16_release_1_1.rst``). A clean-clone ``make signoff`` of commit
722442c, with the same RTL and flow, repeated every figure of release 1.1,
and the release 1.2 and 1.3 runs rebuilt its layout again with the same sums.

Targets of release 1.1 (the power recovery):

.. csv-table::
   :header: figure, "1.0 (fdd6b68, r10)", 1.1 target, "1.1 (e5ced94, r16)"

   standard-cell power on the workload at TT, 13.97 mW, at most 12.57 mW, "12.19 mW, met"
   hold buffers, "3,283", "at most 1,640, hold at FF >= 0", "2,125, missed (see below)"
   setup at SS, +41.6 ps, >= 5 ps, +15.5 ps
   register clock skew, 48.3 ps, traced and reduced, 33.8 ps

The hold-buffer target is missed after three attempts: no early margin, a
negative early margin with the routed ECO, and tree settings. The cause is
named but not yet attacked. It is the skew between clock-gate branches,
where 823 functional endpoints lie (``runs/r15_power_recovery.rst``).
Balancing the gate branches is later work, and releases 1.2 and 1.3 change
no tree setting. The equivalence checker proves every changed module of 1.1
equal to 1.0's after a reset, but the whole block and the whole ranker stay
undecided (``runs/r14_clock_gates.rst``). The Gold generator's product
registers (30 bits) stay ungated.

Closed in these releases:

- the specification, interface, integration notes and design review in
  ``doc/``, the bit-exact model, and the 37 bench cases and 11 bench runs of
  release 1.1;
- RTL with one demodulator lane (``runs/r01_first_synthesis.rst``);
- the DMRS pilots count from common RB 0 (``start_crb`` in CORESET2), or from
  the CORESET's first RB when ``coreset_zero`` is set for CORESET 0;
- whitening error at most 0.05 up to a noise correlation of 0.999
  (``runs/r05_whitening.rst``);
- a 1.6:1 die, and scan chains restitched by clock leaf after the tree, with
  3,283 hold buffers in the block against 5,054 at 41079ac (806 on scan links
  against 3,795; ``runs/r09_die_scan_restitch.rst``);
- the flow's drop analysis agrees with the sign-off's on the same power,
  supply and feed points (``make ir-compare``, ``runs/r07_ir_compare.rst``);
- hand-off views, with the timing models within 6.1 ps of flat timing at every
  port of a test top on the release layout (``runs/r10_release.rst``; first
  compared in ``runs/r08_handoff_models.rst``);
- the whole sign-off, the release bars and the own checks, from a clean clone
  of the release commit (r10);
- the power recovery of release 1.1 (``runs/r15_power_recovery.rst``,
  ``runs/r16_release_1_1.rst``). The repairs price the workload's power, the
  clock tree aims at a 60 ps slew with a 40 ps skew limit, hold is repaired on
  extracted wires by a routed ECO with margins derived from the measured
  difference to sign-off (``make correlation``), and nine RTL clock gates hold
  505 register bits that the workload clocked while they held
  (``runs/r14_clock_gates.rst``), after a breakdown of the 1.0 layout's power
  (``make power-breakdown``, ``runs/r13_power_breakdown.rst``);
- the abstract leaves the supply straps free on M9, and the test top of
  ``make handoff-check`` lands its grid on all 38 of them
  (``runs/r11_abstract_power.rst``);
- the shift-mode hand-off SDC times 822 of 840 port times in plain OpenSTA,
  the same as function mode (``runs/r12_shift_sdc.rst``).

``make power-breakdown`` splits a sign-off run's workload power by part of
the design, and ``make correlation`` compares the flow's endpoint slacks with
a sign-off run's.

Release 1.2
===========

Release 1.2 adds CORESETs with a gapped frequency allocation as a functional
ECO on the release 1.1 layout. The RTL and bench changes are patches in
``eco/``, applied to copies under ``build/eco/``, so ``rtl/`` and ``tb/`` stay
those of release 1.1 (``doc/eco.rst``, ``runs/r17_release_1_2.rst``). The
specification is in ``doc/plan.rst`` (Frequency allocation), and the
registers ``CORESET3`` and ``CORESET4`` and the ``map_error`` flag are in
``doc/interface.rst``. A bench patch adds 13 generated cases for gapped
CORESETs, 50 in all, and the ``+test=gaps`` run, with every gapped case
bit-exact against the model. Both sign-offs passed from a clean clone, and
the ECO was reviewed before the patch (``doc/design_review.rst``, ECO
review).

Targets of release 1.2 (the gapped-CORESET ECO):

.. csv-table::
   :header: figure, "1.1 (e5ced94, r16)", 1.2 target, "1.2 (8058dad, r17)"

   gapped CORESETs, unsupported, every gapped run of the bench patch bit-exact; limitation removed, ``+test=gaps`` passes on the RTL and in sign-off's gate-level runs; limitation removed
   release 1.1's locked bench, passes, passes unchanged on the ECO RTL and netlist, all 11 runs pass on both
   sign-off, SIGNOFF PASS, "base and ECO SIGNOFF PASS, every own check on the ECO layout", both SIGNOFF PASS; own checks pass except the utilization item (closed by the release 1.2 review)
   base database, r16's, ``final.def`` sha256 0ce8adc9...a595, "rebuilt by ``make``, same sha256"
   ``[frozen]``, \-, "ports, pins, pin order, outline, placement, clock tree pass", all pass; ``except`` names the 44 removed cells and the 196 added registers and gates
   cells moved, \-, 0 outside ``except``, 0
   nets rerouted, \-, at most 3% of the signal nets, "2,898, 3.7% of 77,818 nets, missed (see below)"
   "setup at SS, hold at FF", "+15.5 ps, +9.9 ps", "setup >= 5 ps, hold >= 0", "+26.8 ps, +6.5 ps"
   equivalence, ``equiv`` passes, ``equiv`` of the ECO netlist passes; ``rtl`` unproved points counted and explained, "``equiv`` proves every point; ``rtl`` rests 490 of 44,995 points on random cycles (r17)"
   "coverage, mutants on the patched RTL", "98.7/98.5%, 100/90%", the specification's bars, "98.7/98.6%, 100/90%; the two survivors of 1.1"
   "standard-cell power, workload at TT", 12.19 mW, at most 12.43 mW, 12.29 mW
   "demodulation, turnaround", "-298, 3", "the locked goals, gapped workload too", "-298, 3; gapped workload 1,059 cycles, 3"

The register clock skew of release 1.2, 62.2 ps, stays in release 1.3. One
register of the 1.2 ECO, behind a clock-gate copy of its own, is clocked
10 ps before every other register, and the base registers span 59 ps by the
project's own clock table (``doc/design_review.rst``, Release 1.2 review).

The rerouted nets were missed after two attempts in release 1.2. The third,
held-wire routing in release 1.3's stages, reroutes no net beyond the ones
that a stage changes, and 1.2's figure stays as recorded
(``signoff/pending``).

The findings of the release 1.2 review (``doc/design_review.rst``, Release
1.2 review) are closed: the ``rtl`` check's undecided points are described
from its ``points.txt``, ``--release`` was run on 1.3, the utilization rule
for the frozen outline was set (release 1.2's 57.47% now passes the own
check), and the sinks that set the register clock skew are named.

Release 1.3, the tape-out base
==============================

Release 1.3 puts 73 clusters of spare cells into the routed release 1.2
layout as an ECO (the spare base), and then makes a first metal-only fix with
them. ``fft_ready`` now stays high until a CORESET's last RE has been
accepted, where release 1.2 dropped it before the last RE with an irregular
FFT source. The fix changes connections and metal only, with no cell added,
removed, resized or moved. Its RTL and bench patches are stacked on release
1.2's (``doc/eco_1_3.rst``, ``runs/r18_release_1_3.rst``). Releases 1.1 and
1.2 stay buildable from the same checkout, since ``rtl/``, ``tb/``, the
constraints and the stages of both are unchanged and the changes of 1.2 and
1.3 are patches and stages in ``eco/``. ``make signoff-1.1`` and ``make
signoff-1.2`` sign them off again.

The release run was a clean-clone ``make signoff`` of commit f47288a. It
rebuilt every layout, passed both sign-offs and every own check, and stopped
at the own equivalence target, whose three side-by-side makes rewrote one
stage signature at once. Commit 201fccd mends that target alone. The clone
was fast-forwarded to it and the targets from the own checks on were run
there. The run rebuilt releases 1.1 and 1.2 with the same layouts as before,
judged by the sums of their DEF, netlist and GDS, and built the spare base
and the metal ECO on them, with the whole sign-off and the own checks of
both and the hand-off views of the metal ECO. It judged releases 1.1 and 1.2
by those sums alone, since their two sign-offs would have taken the run past
three hours. An earlier clean-clone run of commit 42db790, whose layouts are
the same files, stopped at a make target that f47288a renames, and ``signoff
run --release`` on the metal ECO ran beside it (``runs/r18_release_1_3.rst``).

The block's own targets, met by release 1.3 and by release 1.2 before it:

.. csv-table::
   :header: target, limit, "release 1.3, metal ECO (commit 201fccd, run r18)", "release 1.2 (commit 8058dad, run r17)"

   "core clock at SS, 0.63 V, 100 C", "943 ps, setup slack >= 0", +26.7 ps, +26.8 ps
   hold at FF, >= 0, +7.4 ps, +6.5 ps
   "AXI clock, ``clk`` gated one pulse in two", 1.887 ns, met in the same run, met
   scan shift at 200 MHz, setup and hold >= 0, "+2,519 ps setup, +7.4 ps hold", "+2,519 ps setup, +6.5 ps hold"
   "uncertainty, OCV", "28 ps setup, 8 ps hold, 5%", in the SDC; sign-off ``sdc`` passes, same
   "port budgets (west 380, east 470, north 850 ps)", against the mean clock arrival, "sign-off ``sdc``, ``clocks`` pass; port skew 29.0 ps", 29.1 ps
   static IR drop, <= 3% per rail, "2.19%, bumps assumed 50 um apart", 2.19%
   SLVT share, <= 28% of cells, "2.13% of 75,283 cells, spares included (``scripts/check_vt.py``)", 2.16%
   utilization by the plan's definition, 56% +- 1; on the frozen outline at most 60%, "57.47%, spares apart (126.7 um2, 0.73% of the free core)", 57.47%
   die, "1.6:1, at most 27,549 um2", "208.656 x 130.41 um, 1.6000, 27,211 um2", same
   signal layers, "M1 to M7, power M8 and M9", sign-off ``routing`` passes, same
   slice registers after placement and tree, within 2 um of slot, "0.00 um (2,899 registers)", 0.00 um
   "turnaround, result to next header", <= 4 cycles, 3 cycles, 3
   ``demod_cycles - 1728 / lanes``, <= 36 cycles, "-298 (worst 1,430 cycles; gapped workload 1,059)", -298
   placed standard cells, "about 65,000 synthesized, 75,000 placed (plan with one lane)", "74,042 placed and 1,241 spare and tie cells", "65,631 synthesized, 74,042 placed"
   "DRC, LVS", no class beyond a stock block, 0 markers outside the stock rules; LVS passes, same
   "coverage, mutants", "90% lines and branches; 85% and 70%", "98.7%, 98.6%; 100% and 100%", "98.7%, 98.6%; 100% and 90%"
   "power, workload at TT", reported, "59.2 mW, 46.9 mW of it in the SRAMs (estimate)", "59.2 mW, 46.9 mW"

Targets of release 1.3 itself (spare cells and the metal-only ECO):

.. csv-table::
   :header: figure, "1.2 (8058dad, r17)", 1.3 target, "1.3 (201fccd, r18)"

   spare cells, none, the specification's mix and count; no logic cell farther than 20 um from a cluster, "73 clusters, 1,095 spares and 146 ties, 126.7 um2; farthest logic cell 16.3 um from a cluster's centre (``make spares-own-checks``)"
   "spare base, ``[frozen]``", \-, "ports, pins, pin order, outline, placement, clock tree and logic pass; ``except`` names only spares and ties", "all pass; ``except = [""spare_*""]``, 1,241 cells added, 0 removed, resized or moved"
   "spare base, nets rerouted", \-, "the tie nets, and at most 0.5% of the other signal nets", "the 146 tie nets, and 0 others"
   "``fft_ready`` before the last RE, irregular source", drops, "stays high until the last RE is accepted; bench run passes, LLRs bit-exact", "``+test=ready_last`` passes on the RTL and in sign-off's gate-level runs, fails on release 1.2's RTL"
   "metal ECO, cells", \-, "0 added, removed, resized or moved; ``base_layers`` passes", "0, 0, 0, 0; ``base_layers`` passes; one spare ``AND2x2`` in use"
   "metal ECO, layers", \-, "M8, M9 and every layer that the change does not need held (``layers``)", "V7, M8, V8 and M9 held; the change needs M1 to M7 (README, Open)"
   "metal ECO, nets rerouted", \-, "only the nets that the patch connects, at most 20", 4
   "setup at SS, hold at FF, both modes, each layout", "+26.8 ps, +6.5 ps", "setup >= 5 ps, hold >= 0", "spare base +26.7 ps, +5.7 ps; metal ECO +26.7 ps, +7.4 ps"
   sign-off, base and ECO SIGNOFF PASS, SIGNOFF PASS of the spare base and of the metal ECO; every own check on both, both SIGNOFF PASS; every own check passes on both
   earlier layouts, rebuilt, 1.1 and 1.2 ``final.def`` sha256 as before, "both ``final.def`` and ``final.v`` sums and GDS digests equal (``make released-layouts-check``)"
   equivalence, "``equiv`` passes; ``rtl`` 490 on random cycles", "``equiv`` passes on both; the own equivalence check of 1.2's and 1.3's netlists; undecided points counted and explained", "``equiv`` passes on both layouts; the own check leaves all three ECO netlists undecided (README, Open); ``rtl`` proves the metal ECO's ``fft_ready`` next state and rests 262 and 263 points on random cycles, described in the Release 1.2 review"
   "release 1.1 locked bench, 1.2 gaps run", pass, pass unchanged on the 1.3 RTL and netlist, all 12 runs pass on both
   "coverage, mutants on the 1.3 RTL", "98.7/98.6%, 100/90%", the specification's bars, "98.7/98.6%, 100/100%: of the two survivors of 1.1, 104 was proved equivalent and 106 set aside by rule in that run"
   "standard-cell power, release 1.1 workload at TT", 12.29 mW, "at most 12.43 mW, spares' leakage included", 12.29 mW; the spares leak 0.12 uW
   "demodulation, turnaround", "-298, 3 cycles", the locked goals, "-298, 3"
   ``signoff run --release``, not run, passes on the released configuration, "SIGNOFF PASS on ``signoff/kokopo_pdcch_metal.toml`` (30 checks)"

Closed in release 1.3 (``doc/eco_1_3.rst``, ``runs/r18_release_1_3.rst``):
73 spare clusters within 16.3 um of every logic cell, the specification of
spare cells and of the ``fft_ready`` rule, held-wire routing that reroutes no
untouched net (146 tie nets in the spare base, 4 nets in the metal ECO
against release 1.2's 2,898), a metal-only fix with no cell added, removed,
resized or moved, the ``+test=ready_last`` run with the review's edge cases,
both sign-offs passed from a clean clone, and the plans reviewed before the
patch (``doc/design_review.rst``, Release 1.3 ECO review).

The findings of the release 1.3 review (``doc/design_review.rst``, Release
1.3 review) are closed: DRC on all 294 windows of the tape-out base and of
the grade by seeded draws with no judged marker (``make drc-windows``, r20,
r25, r26), the metal ECO's masks counted from the GDS (12, M2 to M7 and V1
to V6, ``make metal-masks``) and branch routing for the next metal fix
(r22), the ECO netlists proved by netlist steps (r21), and the 1.3 skew
explained in the integration notes. ``make spare-access-check`` holds the
spares' pins to the placement rule of release 1.3.

Release 1.4, the 1.2 GHz speed grade
====================================

Release 1.4 is ``kokopo_pdcch_1200``, laid out afresh at 1.2 GHz from release
1.3's function on the same outline. Its RTL is release 1.3's with one patch
(``grade/rtl_1200.patch``, a carry-select final add in the Booth
multipliers, same cycle and product), which took placed WNS at 833 ps from
-63.8 to -5.1 ps. Its layout is built by the base's stage scripts with its
own constraints, settings and clock-tree stage, which places the spare
clusters before routing (``grade/grade.mk``, ``doc/plan.rst``, Speed grade).
Release 1.3 stays as it is and builds from the same checkout.

Closed in release 1.4 (runs r19, r23, r24 and r25): the grade's
constraints, configuration and design file, the RTL patch, the grade's flow
with spares placed before routing, 1,496 hold buffers against 1,640, its
routed netlist proved equal to its RTL, and the plan reviewed before the RTL
change landed (``doc/design_review.rst``, Speed grade review). The release
run was a clean-clone ``make signoff`` of commit 41a7310 with both
sign-offs, every own check, the equivalence checks and both hand-offs
passing, followed by ``signoff run signoff/kokopo_pdcch_1200.toml
--release`` in the same clone (``runs/r25_release_1_4.rst``).

The table below sets the grade's targets beside release 1.3's. Its figures
come from its sign-off run r24 and its own checks (``make grade-own-checks``),
repeated unchanged by the release run r25 on the same layout, and release
1.3's from r18.

.. csv-table::
   :header: target, 1.2 GHz grade limit, "1.2 GHz grade, release 1.4 (commit 41a7310, runs r24 and r25)", "1.06 GHz, release 1.3 (commit 201fccd, run r18)"

   "core clock at SS, 0.63 V, 100 C", "833 ps (943 for 1.3), setup >= 0", +14.9 ps, +26.7 ps
   "hold at FF, both modes", >= 0, +10.6 ps, +7.4 ps
   scan shift at 200 MHz, setup and hold >= 0, "+2,541 ps setup, +10.6 ps hold", "+2,519 ps"
   port budgets, "336, 415, 750 of 1,666 ps (380, 470, 850 for 1.3)", "sign-off ``sdc``, ``clocks`` pass; port skew 11.6 ps", 29.0 ps
   "register clock skew, project's clock table at SS", at most 40 ps (grade), 34.5 ps (sign-off 32.5 ps), 62.2 ps
   hold buffers, "at most 1,640", "1,496 (341 scan link, 7 SRAM input, 1,148 functional)", "2,125 (release 1.1's layout)"
   "standard-cell power, release 1.1 workload at TT", at most 14.07 mW (12.43 for 1.3), 14.06 mW, 12.29 mW
   whole block at TT, reported, 67.1 mW (SRAMs by the scaled estimates), 59.2 mW
   static IR drop, <= 3%, 2.48%, 2.19%
   SLVT share, <= 28% of cells, "3.61% of 73,523 cells", 2.13%
   utilization on the frozen outline, "at most 60%, spares apart", 56.79%, 57.47%
   die, "at most 27,549 um2", "208.656 x 130.41 um, 27,211 um2", same
   signal layers, "M1 to M7, power M8 and M9", sign-off ``routing`` passes, same
   slice registers after placement and tree, within 2 um of slot, 0.00 um, 0.00 um
   spare cells, "the specification's mix, every kind within 20 um of every logic cell", "75 clusters placed before routing, every kind within 17.4 um", "73 clusters in the routed layout, spare flop 25.3 um"
   "turnaround, demodulation", "at most 4 cycles, ``demod_fixed_cycles`` at most 36", "3, -298", "3, -298"
   "coverage, mutants", "90%, 85% and 70%", "98.7%, 98.6%; 100% and 95%", "98.7%, 98.6%; 100% and 100%"
   "own equivalence check, routed netlist", "proved, or undecided points listed", "proved, 15,763 points (``make grade-equiv``)", "by netlist steps, 30 bits and one pin left (README, Open)"
   "DRC, LVS", no class beyond a stock block, 0 markers outside the stock rules; LVS passes, same
   ``signoff run --release``, passes, "SIGNOFF PASS, 29 checks (r24, r25)", SIGNOFF PASS

DRC windows
===========

The DRC deck checks a sample of the die's 294 windows of about 10 um on each
run. On the release 1.0 layout eight further draws (``--seed``) checked 196
of the 294 windows with no marker outside the stock rules
(``runs/r10_release.rst``). That count placed clips over a macro in the
neighbouring window and may be low. On the release 1.3 metal ECO (the
tape-out base), 58 draws (``make drc-windows``) checked all 294 windows with
no judged marker, and so did 57 draws on the speed grade at its release. The
windows over the SRAM macros took a seed search of 694 distinct seeds over
both layouts (``runs/r20_drc_windows.rst``, ``runs/r25_release_1_4.rst``,
``runs/r26_drc_windows.rst``). The 1.1 and 1.2 layouts were checked on the
release runs' own draws only.


Release 1.5, the compact derivative
===================================

Release 1.5 is ``kokopo_pdcch_compact``, the release 1.3 function at
1.06 GHz on a die of 197.856 x 123.66 um, 24,466.9 um2 against a goal of
24,490 um2 (90% of the frozen outline), for a modem that carries four
instances. Its RTL, bench and constraints are release 1.3's. Its floorplan
keeps the base's data-flow order on a narrower core, with 0.54 um margins on
three sides (doc/plan.rst, Compact derivative). The first placement met the
plan's goals with no RTL change; the SRAM clock lead and the power price of
placement took the hold buffers from 2,011 to 1,045, and M2 obstructions
with padding beside the spare flops and XORs keep every open spare output
reachable (``runs/r27_compact.rst``). Releases 1.3 and 1.4 are rebuilt
unchanged, and from this release ``make signoff`` judges the grade by its
sums (``make signoff-1.4`` signs it off).

Targets of the compact derivative, from r27 and repeated by r28:

.. csv-table::
   :header: figure, target, "1.5 (c3eb7ac, r27, r28)"

   die, "1.6:1, at most 24,490 um2", "197.856 x 123.66 um, 24,466.9 um2"
   setup at SS / hold at FF, ">= 0, both modes", "+14.0 ps / +4.3 ps"
   register clock skew at SS, at most 40 ps by the project's clock table, "36.7 ps (34.3 ps by sign-off)"
   hold buffers, "at most 1,640", "1,045"
   standard-cell power at TT, at most 12.43 mW, 12.12 mW
   static IR drop, at most 3%, 2.39%
   SLVT share, at most 28%, 0.83%
   slice registers, within 2 um of their slots, 0.00 um
   spare cells, "every kind within 20 um of every logic cell, open outputs reachable on M2", "18.1 um; 0 of 1,050 unreachable"
   DRC and LVS, "every window, no judged marker; LVS passes", "sign-off's draw of 52 of 260 windows passes, every-window check open; LVS passes"
   own equivalence check, proved, "15,763 points proved"
   sign-off, "SIGNOFF PASS, ``--release`` passes", "SIGNOFF PASS (29 checks), ``--release`` passed"

The release 1.4 review's findings were answered in this release
(``doc/design_review.rst``, Release 1.4 review): this document took the
releases' tables and histories out of the README, the derivative keeps its
spare outputs reachable, and control mutant 106 is proved equivalent
(``make mutant-proof-sum-valid``, ``runs/r06_mutants.rst``).

Release 1.6, acceptance and illegal settings mended
===================================================

Release 1.6 mends two faults of release 1.3's function in every
implementation: what the documents tie to the acceptance of a start (the
candidate table's copy, the busy bits of ``STATUS`` and the channel
estimator's prepare) happened about 44 cycles later, and some illegal
settings hung the block until a core reset. The mend is an RTL patch and a
bench patch over release 1.3's (``release16/``), with eight new bench runs
that each fail on release 1.3's RTL. The tape-out base, the 1.2 GHz grade and
the compact derivative are each laid out afresh from it, with their spares
placed before routing and their open pins reachable on M2
(``runs/r29_release_1_6.rst``). The layouts of releases 1.1 to 1.5 still
rebuild unchanged with ``make released-layouts-check`` and sign off with
their own targets; they carry the faults and are not offered for hand-off.

Targets of release 1.6, from r29:

.. csv-table::
   :header: figure, base, grade, compact

   "setup at SS", "+15.3 ps", "+17.9 ps", "+20.3 ps"
   "hold at FF, function / shift", "+10.8 / +10.8 ps", "+10.0 / +5.4 ps", "+4.0 / +5.4 ps"
   "scan shift setup at SS", "+2,523 ps", "+2,569 ps", "+2,547 ps"
   "register clock skew at SS, project's table (sign-off)", "53.2 ps (49.8 ps)", "51.5 ps (46.2 ps), target 40 ps unmet", "37.1 ps (34.7 ps)"
   "hold buffers (scan link, SRAM input, functional)", "1,567 (400, 0, 1,167)", "1,103 (312, 8, 783)", "1,276 (415, 9, 852)"
   "standard-cell power at TT (ceiling)", "12.23 mW (12.43)", "13.97 mW (14.07)", "12.27 mW (12.43)"
   "whole block at TT, SRAMs by estimate", "59.15 mW, 46.92 mW", "66.98 mW, 53.01 mW", "59.21 mW, 46.94 mW"
   "static IR drop", "2.20%", "2.47%", "2.39%"
   "SLVT share", "0.58% of 75,583", "4.17% of 72,822", "0.90% of 75,136"
   "utilization, spares apart", "58.02%", "56.55%", "66.89%"
   "spare clusters, farthest logic cell from each kind, unreachable open outputs", "73, 17.7 um, 0 of 1,095", "73, 17.2 um, 0 of 1,095", "70, 17.6 um, 0 of 1,050"
   "coverage lines / branches, mutants / control", "99.5 / 99.2%, 100 / 90%", "99.5 / 99.2%, 100 / 95%", "99.5 / 99.2%, 100 / 90%"
   "own equivalence check of the routed netlist", "15,751 points proved", "15,751 proved", "15,751 proved"
   "hand-off models against flat timing", "within 5.8 ps", "within 7.8 ps", "within 5.5 ps"
   "DRC windows of sign-off's draw", "59 of 294", "59 of 294", "52 of 260"
   "sign-off", "SIGNOFF PASS, 28 checks", "SIGNOFF PASS, 28 checks", "SIGNOFF PASS, 28 checks"

Release 1.7, CORESETs without CCEs among others
===============================================

Release 1.7 mends a fault of release 1.6's function in every implementation.
The lanes end a CORESET without CCEs two cycles after its ``go``, so the next
start can be accepted while the units still hold work of the CORESET before.
The ranker's scoring lost such a CORESET's ``demod_done`` when its start was
queued behind the previous CORESET's scoring, and the block hung; the
interference estimator's flush of such a CORESET read the next CORESET's
sizes and sent a false CCE into it; and the channel estimator took an empty
CORESET's REG map result as the next one's. The mend is an RTL patch and a
bench patch over release 1.6's (``release17/``), with the bench test
``queued_empty`` that fails on release 1.6's RTL. The three implementations
are laid out afresh with release 1.6's settings, and the derivative's port
buffers are held through its tree stage (``runs/r30_release_1_7.rst``).
Release 1.6's layouts still rebuild unchanged and sign off with ``make
signoff-1.6``; they carry the fault and are not offered for hand-off.

Targets of release 1.7, from r30:

.. csv-table::
   :header: figure, base, grade, compact

   "setup at SS", "+18.5 ps", "+16.9 ps", "+17.4 ps"
   "hold at FF, function / shift", "+6.3 / +5.2 ps", "+5.9 / +5.1 ps", "+7.2 / +7.2 ps"
   "scan shift setup at SS", "+2,538 ps", "+2,560 ps", "+2,515 ps"
   "register clock skew at SS, project's table (sign-off)", "47.4 ps (43.5 ps)", "38.3 ps (37.2 ps)", "41.0 ps (36.9 ps), target 40 ps unmet"
   "hold buffers (scan link, SRAM input, functional)", "703 (171, 0, 532)", "805 (153, 5, 647)", "783 (228, 0, 555)"
   "standard-cell power at TT (ceiling)", "12.27 mW (12.43)", "14.16 mW (14.07), unmet", "12.26 mW (12.43)"
   "whole block at TT, SRAMs by estimate", "59.20 mW, 46.93 mW", "67.17 mW, 53.01 mW", "59.20 mW, 46.94 mW"
   "static IR drop", "2.19%", "2.48%", "2.39%"
   "SLVT share", "1.33% of 73,412", "2.42% of 74,760", "1.28% of 73,648"
   "utilization, spares apart", "57.57%", "57.63%", "66.36%"
   "spare clusters, farthest logic cell from each kind, unreachable open outputs", "70, 18.3 um, 0 of 1,050", "76, 17.3 um, 0 of 1,140", "69, 18.1 um, 0 of 1,035"
   "coverage lines / branches, mutants / control", "99.6 / 99.5%, 100 / 95%", "99.6 / 99.5%, 100 / 95%", "99.6 / 99.5%, 100 / 95%"
   "own equivalence check of the routed netlist", "15,759 points proved", "15,759 proved", "15,759 proved"
   "hand-off models against flat timing", "within 8.3 ps", "within 4.9 ps", "within 7.7 ps"
   "DRC windows of sign-off's draw", "59 of 294", "59 of 294", "52 of 260"
   "sign-off", "SIGNOFF PASS, 28 checks", "SIGNOFF PASS, 28 checks", "SIGNOFF PASS, 28 checks"

Release 1.8, grade power and derivative skew
============================================

Release 1.8 keeps release 1.7's function, RTL and bench and lays out the
1.2 GHz grade and the compact derivative again, so that each meets the
target that release 1.7's layout missed (``runs/r31_release_1_8.rst``). The
grade builds its clock tree from leaf clusters of 28 registers and gives
setup slack beyond its aim to power in placement and repair. Both end their
routed ECO with a balancing step that steps the threshold voltage of the
clock cells that drive the earliest and the latest registers until the
arrivals lie within 38 ps on the flow's extraction, with no cell moved and
no wire changed. The derivative is release 1.7's layout up to that step. The
grade's routed ECO also moves a logic cell that its router had left within
reach of a spare flop's own M2 and routes its nets again. The tape-out base
is release 1.7's layout. Release 1.7's grade and derivative still rebuild
unchanged and sign off with ``make signoff-1.7``.

Targets of release 1.8, from r31 (the base is release 1.7's, above):

.. csv-table::
   :header: figure, grade, compact

   "setup at SS", "+18.0 ps", "+17.4 ps"
   "hold at FF, function / shift", "+7.8 / +7.4 ps", "+7.2 / +7.2 ps"
   "scan shift setup at SS", "+2,512 ps", "+2,516 ps"
   "port skew (sign-off)", "20.5 ps", "15.1 ps"
   "register clock skew at SS, project's table (sign-off)", "38.0 ps (36.8 ps)", "37.7 ps (36.9 ps)"
   "hold buffers (scan link, SRAM input, functional)", "1,089 (224, 7, 858)", "783 (228, 0, 555)"
   "standard-cell power at TT (ceiling)", "14.06 mW (14.07)", "12.26 mW (12.43)"
   "whole block at TT, SRAMs by estimate", "67.07 mW, 53.01 mW", "59.19 mW, 46.94 mW"
   "static IR drop", "2.48%", "2.39%"
   "SLVT share", "3.70% of 75,395", "1.29% of 73,648"
   "utilization, spares apart", "57.63%", "66.36%"
   "spare clusters, farthest logic cell from each kind, unreachable open outputs", "76, 17.5 um, 0 of 1,140", "69, 18.1 um, 0 of 1,035"
   "coverage lines / branches, mutants / control", "99.6 / 99.5%, 100 / 95%", "99.6 / 99.5%, 100 / 95%"
   "own equivalence check of the routed netlist", "15,759 of 15,835 points proved, 76 unread", "15,759 of 15,828, 69 unread"
   "hand-off models against flat timing", "within 8.2 ps", "within 7.7 ps"
   "DRC windows of sign-off's draw", "59 of 294", "52 of 260"
   "sign-off", "SIGNOFF PASS, 28 checks", "SIGNOFF PASS, 28 checks"

Open items
==========

The items that the README lists as open, in full. Unmet targets are also in
``signoff/pending``.


Release 1.8:

- The grade's standard-cell power, 14.06 mW, is within 0.01 mW of its
  14.07 mW ceiling, so any change of its layout must be judged against it
  again (r31).
- DRC on every window (``make drc-windows``) has not run on the GDS files of
  releases 1.6, 1.7 and 1.8; sign-off's own draws checked 59 and 52 windows
  of release 1.8's with no judged marker. Of release 1.5's 260 windows, full
  draws of 10 seeds checked 198 (r28).
- The bench's settings written before a test's first wait race with its
  models at time 0, so that in the event simulator ``start_rules`` runs with
  a decoder delay of 8 instead of 400 and ``backpressure`` with no FFT gaps or
  delays, and ``power_up`` sets the decoder back to always ready, so
  ``backpressure`` never holds the decoder off in either simulator (r29).
- For an illegal setting above 192 REGs or with no CCE, ``coreset_done`` may
  come before the CORESET's last RE; the specification allows it.
- No clean-clone ``make signoff`` of release 1.8 was run; a clean clone
  rebuilt the two layouts to the same sums, and the ``--release`` runs judged
  the working build's (r31).

Release 1.7's grade missed its 14.07 mW power ceiling with 14.16 mW and its
derivative its 40 ps register clock skew target with 41.0 ps (r30); release
1.8's meet both. Release 1.6's grade missed its 40 ps register clock skew
target with 51.5 ps (r29).

Items of the earlier releases, kept as recorded, and items that carry over to
release 1.8:

- Release 1.4's grade met its 14.07 mW power ceiling by 0.01 mW only (r24);
  release 1.6's grade drew 13.97 mW and release 1.7's 14.16 mW.
- By release 1.3's placement rule, 102 of the grade's 1,125 open spare
  outputs cannot be reached on M2 (93 of them on the scan flops and XORs,
  most by their own-M2 clearance), and 36 of release 1.3's only through
  their own cluster's tie wiring (``make spare-access-check``).
- The own equivalence check leaves the routed netlists of release 1.2, the
  spare base and the metal ECO undecided against their RTL, since each holds
  the logic of two synthesis runs and the hints describe one. Netlist steps
  prove every link (``make netlist-equiv``, r21), but 30 gain-operand bits of
  the lane, which the two runs fill differently where the RTL's case leaves
  a choice, and the metal ECO's changed pin have no register-paired path to
  their RTL. Sign-off's ``rtl`` check proves the metal ECO's ``fft_ready`` next
  state against the 1.3 RTL (``doc/design_review.rst``, Release 1.3 review).
- Sign-off's ``rtl`` check rests 262 to 490 of 44,995 points on random cycles,
  varying from run to run: multiplier products and sums of products of
  ``u_intf``, the lane, the solver and the REG maps, and 8 Gold ``product`` bits.
  254 of them are release 1.1's layout logic, and no configuration setting
  decides them (``doc/design_review.rst``, Release 1.2 review).
- The metal ECO holds V7, M8, V8 and M9 but needs 12 masks, M2 to M7 and V1
  to V6, counted from the two GDS files (r22), because ``fft_valid``'s net
  already ran on M7 and was rerouted whole. Branch routing, which keeps a
  net's wiring, would have changed M2, M3, V1 and V2 only. The released ECO
  stays as it is.
- A spare flop of cluster c09 found no pin-reachable site within 23 um of its
  centre, so the farthest logic cell from a free spare flop is 25.3 um away
  (16.1 to 18.0 um for the other kinds). The bar on cluster centres is met
  (16.3 um against 20).
- The base's register clock skew, 62.2 ps, is release 1.2's, set by one
  register of its ECO that is clocked 10 ps before every other one.
- Release 1.1's target of at most 1,640 hold buffers is missed (2,125). The
  cause, skew between clock-gate branches, is named but not attacked.
- Release 1.2 rerouted 2,898 nets, 3.7% against 3%, and the figure stays.
- The release 1.3 run judged the layouts of releases 1.1 and 1.2 by their
  sums without their sign-offs, which ``make signoff-1.1`` and ``make
  signoff-1.2`` run.
- The equivalence checker leaves the whole block and the whole ranker of 1.1
  undecided against 1.0, and the Gold product registers (30 bits) are ungated.
- Two control mutants of the lane (the metric-CCE load enable and lane 0's
  ``sum_valid``, both stuck at 1) change no output by reasoning
  (``runs/r06_mutants.rst``). The equivalence checker and a miter left both
  undecided; from release 1.5 ``make mutant-proof-sum-valid`` proves the
  second (mutant 106) equivalent on a product model, and the first stays
  unproved. The sign-off's short proof finds
  the first equivalent when it finishes within its time limit, as it did in
  the release run, so the control figure is 95% (19 of 20) or 90% (18 of 20)
  by machine (``runs/r10_release.rst``, Control-mutant figure).
- Figures at the SRAM pins, the SRAM clock advance, macro power, the IR drop
  and the hold buffers at SRAM inputs are estimates, resting on typical-only
  abstract SRAM views and assumed bump sites (``doc/integration.rst``). The
  DRC deck takes the macros as black boxes with their LEF pins, so the
  windows over them check wiring, vias and pins, not a macro layout, which
  the block does not have (r26).
- The timing models carry no derate, so a top must derate the block's
  instance by 5%. On the release layout they are optimistic by up to 3.9 ps
  of input setup and 4.9 ps of hold at a register that captures an output,
  part of which may be an error of the flat timing (r08, r10).
- A top that times the block flat in shift mode in plain OpenSTA must declare
  the clock gates' test pins don't-care, as the hand-off SDC does, or the
  gated registers lose their clock (``runs/r12_shift_sdc.rst``).
- The top grid of the hand-off check passed the router's rule check only, and
  no DRC deck, LVS or drop analysis has run on a top (r11).
