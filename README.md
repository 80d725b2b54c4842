# kokopo-pdcch

kokopo-pdcch is the interference-aware PDCCH blind-decoding front end of one NR
downlink carrier, hardened flat on ASAP7 in two speed grades: 1.06 GHz, the
tape-out base of release 1.3, and 1.2 GHz, `kokopo_pdcch_1200` of release
1.4, laid out afresh from the same function on the same outline. It takes the REs of one
CORESET from the FFT, estimates the serving-cell channel and the interference
of every CCE, whitens and demodulates every data RE into 6-bit QPSK LLRs, ranks
up to 44 configured candidates by post-whitening SINR and hands the best 16 to
the shared polar decoder. CORESETs may have a gapped frequency allocation.
The block has seven SRAM macros and about 65,000 synthesized and 74,000
placed standard cells with one demodulator lane.

<img src="doc/images/r18_layout.png" width="500" alt="routed block of release 1.3 by unit, with macros, M9 straps, assumed bumps, the spare clusters and the metal ECO's nets">

The routed block of release 1.3, with cells coloured by their top-level
unit, the seven SRAM macros, the M9 supply straps, the bump pads assumed for
the drop analysis, in magenta the 73 clusters of spare and tie cells, and in
black the four nets of the metal-only ECO, drawn from their first cell to
each other one (`make metal-picture`).

**Status: 1.06 GHz, SIGNOFF PASS, release 1.3 (the tape-out base). 1.2 GHz,
SIGNOFF PASS, release 1.4 (`kokopo_pdcch_1200`, commit 41a7310): a
clean-clone `make signoff` of the release commit and `signoff run
signoff/kokopo_pdcch_1200.toml --release` in the same clone
(`runs/r25_release_1_4.rst`).** The speed grade's RTL is release 1.3's
with one patch (`grade/rtl_1200.patch`, a carry-select final add in the Booth
multipliers, same cycle and product), and its layout is built by the base's
stage scripts with its own constraints, settings and clock-tree stage, which
places the spare clusters before routing (`grade/grade.mk`, `doc/plan.rst`,
Speed grade). Release 1.3 stays as it is and builds from the same checkout.

Release 1.3 is the tape-out base.
It puts 73 clusters of spare cells into the routed release 1.2 layout as an
ECO (the spare base), and then makes a first metal-only fix with them:
`fft_ready` now stays high until a CORESET's last RE has been accepted, where
release 1.2 dropped it before the last RE with an irregular FFT source. The
fix changes connections and metal only, with no cell added, removed, resized
or moved. The release run is `make signoff` on a clean clone of commit
f47288a, fast-forwarded to the release commit 201fccd for its last targets
(`runs/r18_release_1_3.rst`). It rebuilt releases 1.1 and 1.2
with the same layouts as before, judged by the sums of their DEF, netlist and
GDS, and built the spare base and the metal ECO on them, with the whole
sign-off and the own checks of both and the hand-off views of the metal ECO.
Releases 1.1 (commit e5ced94) and 1.2 (commit 8058dad) stay buildable from
the same checkout: `rtl/`, `tb/`, the constraints and the stages of both are
unchanged, and the changes of 1.2 and 1.3 are patches and stages in `eco/`.
`make signoff-1.1` and `make signoff-1.2` sign them off again.

## Releases

| release | commit | date | run record | verdict |
|---|---|---|---|---|
| 1.0 | fdd6b68 | 2026-12-23 | `runs/r10_release.rst` | SIGNOFF PASS (28 checks; lock and `--release` in runs of their own) |
| 1.1 | e5ced94 | 2026-12-23 | `runs/r16_release_1_1.rst` | SIGNOFF PASS (29 checks, lock included), `--release` passed |
| 1.2 | 8058dad | 2026-12-23 | `runs/r17_release_1_2.rst` | SIGNOFF PASS of the base (29 checks) and of the ECO (30 checks, `[frozen]` included) |
| 1.3 | 201fccd | 2026-12-24 | `runs/r18_release_1_3.rst` | SIGNOFF PASS of the spare base and of the metal ECO (30 checks each, `[frozen]` and record included), `--release` passed |
| 1.4 (1.2 GHz grade) | 41a7310 | 2026-12-24 | `runs/r25_release_1_4.rst` | SIGNOFF PASS of `kokopo_pdcch_1200` (29 checks, record included) and of the metal ECO (30 checks) in a clean-clone `make signoff`, `--release` of the grade passed |

Release 1.1's release run was made on a clone built at commit 2fa2ed3 and
fast-forwarded to e5ced94, which adds only the recorded figures
(`runs/r16_release_1_1.rst`). A clean-clone `make signoff` of commit 722442c,
with the same RTL and flow, repeated every figure of release 1.1, and the
release 1.2 and 1.3 runs rebuilt its layout again with the same sums. The
release 1.3 run judged releases 1.1 and 1.2 by those sums alone, since their
two sign-offs would have taken the run past three hours
(`runs/r18_release_1_3.rst`).

Release 1.3's release run was a clean-clone `make signoff` of commit
f47288a. It rebuilt every layout, passed both sign-offs and every own check,
and stopped at the own equivalence target, whose three side-by-side makes
rewrote one stage signature at once. Commit 201fccd mends that target alone;
the clone was fast-forwarded to it and the targets from the own checks on
were run there. An earlier clean-clone run of commit 42db790, whose layouts
are the same files, stopped at a make target that f47288a renames, and
`signoff run --release` on the metal ECO ran beside it
(`runs/r18_release_1_3.rst`).

A release is named by its commit. Tags, where a working repository has them,
are a convenience only, since a clone holds none.

## Targets and results

Both grades side by side. The grade's figures come from its sign-off run
r24 and its own checks (`make grade-own-checks`), repeated unchanged by the
release run r25 on the same layout; release 1.3's from r18.

| target | 1.2 GHz grade limit | 1.2 GHz grade, release 1.4 (commit 41a7310, runs r24 and r25) | 1.06 GHz, release 1.3 (commit 201fccd, run r18) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 833 ps (943 for 1.3), setup >= 0 | +14.9 ps | +26.7 ps |
| hold at FF, both modes | >= 0 | +10.6 ps | +7.4 ps |
| scan shift at 200 MHz | setup and hold >= 0 | +2,541 ps setup, +10.6 ps hold | +2,519 ps |
| port budgets | 336, 415, 750 of 1,666 ps (380, 470, 850 for 1.3) | sign-off `sdc`, `clocks` pass; port skew 11.6 ps | 29.0 ps |
| register clock skew, project's clock table at SS | at most 40 ps (grade) | 34.5 ps (sign-off 32.5 ps) | 62.2 ps |
| hold buffers | at most 1,640 | 1,496 (341 scan link, 7 SRAM input, 1,148 functional) | 2,125 (release 1.1's layout) |
| standard-cell power, release 1.1 workload at TT | at most 14.07 mW (12.43 for 1.3) | 14.06 mW | 12.29 mW |
| whole block at TT | reported | 67.1 mW (SRAMs by the scaled estimates) | 59.2 mW |
| static IR drop | <= 3% | 2.48% | 2.19% |
| SLVT share | <= 28% of cells | 3.61% of 73,523 cells | 2.13% |
| utilization on the frozen outline | at most 60%, spares apart | 56.79% | 57.47% |
| die | at most 27,549 um2 | 208.656 x 130.41 um, 27,211 um2 | same |
| signal layers | M1 to M7, power M8 and M9 | sign-off `routing` passes | same |
| slice registers after placement and tree | within 2 um of slot | 0.00 um | 0.00 um |
| spare cells | the specification's mix, every kind within 20 um of every logic cell | 75 clusters placed before routing, every kind within 17.4 um | 73 clusters in the routed layout, spare flop 25.3 um |
| turnaround, demodulation | at most 4 cycles, `demod_fixed_cycles` at most 36 | 3, -298 | 3, -298 |
| coverage, mutants | 90%, 85% and 70% | 98.7%, 98.6%; 100% and 95% | 98.7%, 98.6%; 100% and 100% |
| own equivalence check, routed netlist | proved, or undecided points listed | proved, 15,763 points (`make grade-equiv`) | by netlist steps, 30 bits and one pin left (see Open) |
| DRC, LVS | no class beyond a stock block | 0 markers outside the stock rules; LVS passes | same |
| `signoff run --release` | passes | SIGNOFF PASS, 29 checks (r24, r25) | SIGNOFF PASS |

The release 1.3 tables below keep the base's own targets.

| target | limit | release 1.3, metal ECO (commit 201fccd, run r18) | release 1.2 (commit 8058dad, run r17) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps, setup slack >= 0 | +26.7 ps | +26.8 ps |
| hold at FF | >= 0 | +7.4 ps | +6.5 ps |
| AXI clock, `clk` gated one pulse in two | 1.887 ns | met in the same run | met |
| scan shift at 200 MHz | setup and hold >= 0 | +2,519 ps setup, +7.4 ps hold | +2,519 ps setup, +6.5 ps hold |
| uncertainty, OCV | 28 ps setup, 8 ps hold, 5% | in the SDC; sign-off `sdc` passes | same |
| port budgets (west 380, east 470, north 850 ps) | against the mean clock arrival | sign-off `sdc`, `clocks` pass; port skew 29.0 ps | 29.1 ps |
| static IR drop | <= 3% per rail | 2.19%, bumps assumed 50 um apart | 2.19% |
| SLVT share | <= 28% of cells | 2.13% of 75,283 cells, spares included (`scripts/check_vt.py`) | 2.16% |
| utilization by the plan's definition | 56% +- 1; on the frozen outline at most 60% | 57.47%, spares apart (126.7 um2, 0.73% of the free core) | 57.47% |
| die | 1.6:1, at most 27,549 um2 | 208.656 x 130.41 um, 1.6000, 27,211 um2 | same |
| signal layers | M1 to M7, power M8 and M9 | sign-off `routing` passes | same |
| slice registers after placement and tree | within 2 um of slot | 0.00 um (2,899 registers) | 0.00 um |
| turnaround, result to next header | <= 4 cycles | 3 cycles | 3 |
| `demod_cycles - 1728 / lanes` | <= 36 cycles | -298 (worst 1,430 cycles; gapped workload 1,059) | -298 |
| placed standard cells | about 65,000 synthesized, 75,000 placed (plan with one lane) | 74,042 placed and 1,241 spare and tie cells | 65,631 synthesized, 74,042 placed |
| DRC, LVS | no class beyond a stock block | 0 markers outside the stock rules; LVS passes | same |
| coverage, mutants | 90% lines and branches; 85% and 70% | 98.7%, 98.6%; 100% and 100% | 98.7%, 98.6%; 100% and 90% |
| power, workload at TT | reported | 59.2 mW, 46.9 mW of it in the SRAMs (estimate) | 59.2 mW, 46.9 mW |

Targets of release 1.3 itself (spare cells and the metal-only ECO):

| figure | 1.2 (8058dad, r17) | 1.3 target | 1.3 (201fccd, r18) |
|---|---|---|---|
| spare cells | none | the specification's mix and count; no logic cell farther than 20 um from a cluster | 73 clusters, 1,095 spares and 146 ties, 126.7 um2; farthest logic cell 16.3 um from a cluster's centre (`make spares-own-checks`) |
| spare base, `[frozen]` | - | ports, pins, pin order, outline, placement, clock tree and logic pass; `except` names only spares and ties | all pass; `except = ["spare_*"]`, 1,241 cells added, 0 removed, resized or moved |
| spare base, nets rerouted | - | the tie nets, and at most 0.5% of the other signal nets | the 146 tie nets, and 0 others |
| `fft_ready` before the last RE, irregular source | drops | stays high until the last RE is accepted; bench run passes, LLRs bit-exact | `+test=ready_last` passes on the RTL and in sign-off's gate-level runs, fails on release 1.2's RTL |
| metal ECO, cells | - | 0 added, removed, resized or moved; `base_layers` passes | 0, 0, 0, 0; `base_layers` passes; one spare `AND2x2` in use |
| metal ECO, layers | - | M8, M9 and every layer that the change does not need held (`layers`) | V7, M8, V8 and M9 held; the change needs M1 to M7 (see Open) |
| metal ECO, nets rerouted | - | only the nets that the patch connects, at most 20 | 4 |
| setup at SS, hold at FF, both modes, each layout | +26.8 ps, +6.5 ps | setup >= 5 ps, hold >= 0 | spare base +26.7 ps, +5.7 ps; metal ECO +26.7 ps, +7.4 ps |
| sign-off | base and ECO SIGNOFF PASS | SIGNOFF PASS of the spare base and of the metal ECO; every own check on both | both SIGNOFF PASS; every own check passes on both |
| earlier layouts | rebuilt | 1.1 and 1.2 `final.def` sha256 as before | both `final.def` and `final.v` sums and GDS digests equal (`make released-layouts-check`) |
| equivalence | `equiv` passes; `rtl` 490 on random cycles | `equiv` passes on both; the own equivalence check of 1.2's and 1.3's netlists; undecided points counted and explained | `equiv` passes on both layouts; the own check leaves all three ECO netlists undecided (see Open); `rtl` proves the metal ECO's `fft_ready` next state and rests 262 and 263 points on random cycles, described in the Release 1.2 review |
| release 1.1 locked bench, 1.2 gaps run | pass | pass unchanged on the 1.3 RTL and netlist | all 12 runs pass on both |
| coverage, mutants on the 1.3 RTL | 98.7/98.6%, 100/90% | the specification's bars | 98.7/98.6%, 100/100%: of the two survivors of 1.1, 104 was proved equivalent and 106 set aside by rule in that run |
| standard-cell power, release 1.1 workload at TT | 12.29 mW | at most 12.43 mW, spares' leakage included | 12.29 mW; the spares leak 0.12 uW |
| demodulation, turnaround | -298, 3 cycles | the locked goals | -298, 3 |
| `signoff run --release` | not run | passes on the released configuration | SIGNOFF PASS on `signoff/kokopo_pdcch_metal.toml` (30 checks) |

Targets of release 1.2 itself (the gapped-CORESET ECO):

| figure | 1.1 (e5ced94, r16) | 1.2 target | 1.2 (8058dad, r17) |
|---|---|---|---|
| gapped CORESETs | unsupported | every gapped run of the bench patch bit-exact; limitation removed | `+test=gaps` passes on the RTL and in sign-off's gate-level runs; limitation removed |
| release 1.1's locked bench | passes | passes unchanged on the ECO RTL and netlist | all 11 runs pass on both |
| sign-off | SIGNOFF PASS | base and ECO SIGNOFF PASS, every own check on the ECO layout | both SIGNOFF PASS; own checks pass except the utilization item (see Open) |
| base database | r16's | `final.def` sha256 0ce8adc9...a595 | rebuilt by `make`, same sha256 |
| `[frozen]` | - | ports, pins, pin order, outline, placement, clock tree pass | all pass; `except` names the 44 removed cells and the 196 added registers and gates |
| cells moved | - | 0 outside `except` | 0 |
| nets rerouted | - | at most 3% of the signal nets | 2,898, 3.7% of 77,818 nets, missed (see Open) |
| setup at SS, hold at FF | +15.5 ps, +9.9 ps | setup >= 5 ps, hold >= 0 | +26.8 ps, +6.5 ps |
| equivalence | `equiv` passes | `equiv` of the ECO netlist passes; `rtl` unproved points counted and explained | `equiv` proves every point; `rtl` rests 490 of 44,995 points on random cycles (r17) |
| coverage, mutants on the patched RTL | 98.7/98.5%, 100/90% | the specification's bars | 98.7/98.6%, 100/90%; the two survivors of 1.1 |
| standard-cell power, workload at TT | 12.19 mW | at most 12.43 mW | 12.29 mW |
| demodulation, turnaround | -298, 3 | the locked goals, gapped workload too | -298, 3; gapped workload 1,059 cycles, 3 |

Targets of release 1.1 (the power recovery), for reference:

| figure | 1.0 (fdd6b68, r10) | 1.1 target | 1.1 (e5ced94, r16) |
|---|---|---|---|
| standard-cell power on the workload at TT | 13.97 mW | at most 12.57 mW | 12.19 mW, met |
| hold buffers | 3,283 | at most 1,640, hold at FF >= 0 | 2,125, missed (see Open) |
| setup at SS | +41.6 ps | >= 5 ps | +15.5 ps |
| register clock skew | 48.3 ps | traced and reduced | 33.8 ps |

The DRC deck checks a sample of the die's 294 windows of about 10 um on each
run. On the release 1.0 layout eight further draws (`--seed`) checked
196 of the 294 windows with no marker outside the stock rules
(`runs/r10_release.rst`; that count placed clips over a macro in the
neighbouring window and may be low). On the release 1.3 metal ECO (the
tape-out base), 58 draws (`make drc-windows`) checked all 294 windows with
no judged marker, and so did 57 draws on the speed grade at its release; the
windows over the SRAM macros took a seed search of 694 distinct seeds over
both layouts (`runs/r20_drc_windows.rst`, `runs/r25_release_1_4.rst`,
`runs/r26_drc_windows.rst`). The 1.1 and 1.2 layouts were checked on the
release runs' own draws only.

## Test command

```
make check
```

This is what CI runs (`.ci/run`): a check that every repository file the
documents name exists, the model's self-tests, a check that the
committed bench cases regenerate byte for byte, `signoff run` for lock, design
and bench, mutants and coverage, the four-state reset check, the flow through
global placement with its constraint, macro and supply checks, the equivalence
check of the placed netlist against the RTL, the floorplan and scan check,
`signoff run --early` on the placed layout, the lock, design and bench of
the release 1.3 RTL (`make metal-function`), whose bench holds the runs of
releases 1.1 and 1.2, and for the speed grade (`make grade-check`) the lock,
design and bench of its RTL, its flow through global placement and scan
stitching with the same constraint, macro, supply and floorplan checks, the
stitched netlist proved against its RTL and `signoff run --early`. CI leaves
to `make signoff` every layout after global placement, the ECOs' and the
grade's mutants, coverage and gate-level runs, the own checks of the routed
layouts and the own equivalence checks of the routed netlists.

`make signoff` rebuilds everything from a clean checkout to GDS: the release
1.1 layout, the release 1.2 ECO on it (`make eco`), the spare base and the
metal ECO (`make metal`), and the speed grade (`make grade`). It compares
the layouts of releases 1.1, 1.2, the spare base, the metal ECO and the
grade with the sums of their release (`make released-layouts-check`), runs the whole sign-off of the metal ECO and then of the grade
(`signoff/kokopo_pdcch_metal.toml`, `signoff/kokopo_pdcch_1200.toml`; each
takes about 30 GB, so one after the other), the own checks on both
(four-state reset check of their RTL, floorplan, scan and slot checks on the
frozen outline, SLVT share, the spare rules, the held wiring of the metal ECO,
scan shift through every chain with its seeded failures), the own
equivalence checks (`make equiv-ecos`, `make netlist-equiv` and `make
grade-equiv`), and writes the hand-off views of both, then times a test top
with the models and flat and lays its power grid on the block's supply pins
(`make handoff-check`, `make grade-handoff-check`). On this machine the
release run took 1 h 47 min at 8 threads once the layouts were built, which
took about 15 minutes (`runs/r25_release_1_4.rst`). `make signoff-1.1`,
`make signoff-1.2` and `make signoff-spares` run the sign-off and own checks
of the earlier layouts, which together with the rest would take a run past
three hours. `make metal-masks` counts the masks of the metal ECO, and
`make spare-access-check` holds the spares' pins to the placement rule of
release 1.3. `make power-breakdown` splits a
sign-off run's workload power by part of the design, and `make correlation`
compares the flow's endpoint slacks with a sign-off run's.

## Tools

The project needs the machine's `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst` with their versions and the steps each one runs, OpenROAD
(placement picture, hand-off SDC, power breakdown), OpenSTA (`sta`, hand-off SDC read-back),
KLayout with its Python module (GDS merge, layout picture, DRC window count),
Yosys with ABC (mutant miter), Verilator, and Python 3 with NumPy and pytest.

## Hand-off

`make handoff` writes to `build/metal/handoff/` (the released layout; with
`HANDOFF_SOURCE=build/eco` or `build/flow` it writes release 1.2's or 1.1's):
the GDS that sign-off passed, an abstract LEF (pins on their edges, supply pins on M9, M1 to M8
obstructed and M9 only between the supply straps), Liberty timing models at
SS and FF, each written in a session of its own, the netlist and SPEF, and the SDC of both modes with the
port budgets written out as numbers. Each view is read back and checked
against the block's ports and nets. `doc/integration.rst` covers the ports
and their budgets, the clocks and the `axi_clk_en` phase, the resets, the
power hook-up, the `fft_ready` behaviour of release 1.3, the spare clusters
with their places for a later metal ECO, the views, the slice placement
script, and the figures that rest on the abstract SRAM views or the assumed
feed points (section "SRAM models and estimates").

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes, design review, case-file format |
| `rtl/` | the RTL, one module per file |
| `model/` | bit-exact reference model, the generator of the bench cases, the whitening-error survey |
| `tb/` | top-level testbench, unit benches, macro simulation models, four-state reset check, scan shift bench |
| `eco/` | the ECOs of releases 1.2 and 1.3: RTL and bench patches, stages, their make include and scripts; branch routing |
| `grade/` | the 1.2 GHz speed grade: make include, RTL patch, design file, clock-tree stage with the spares, clock-branch table |
| `tests/` | model self-tests and the generated bench cases |
| `constraints/` | SDC for the modes `func` and `shift`, of the base and of the speed grade |
| `flow/` | one Tcl script per layout stage, driven by `flow/flow.mk`, and the hand-off scripts |
| `tools/` | the tool command lines, synthesis script, mutant proof and tool notes |
| `scripts/` | floorplan, scan, abstract and DRC-window scripts, generators |
| `signoff/` | sign-off configurations of the base and each ECO, locked limits, the list of open items (`pending`) |
| `runs/` | run table and records |

## Closed and open

RTL freeze was declared at commit 41079ac with the outline, and the die was
then made 1.6:1 at 208.656 x 130.41 um. Two RTL changes followed with their
reasons: the DMRS reference point (TS 38.211, section 7.4.1.3.2) and the
exact-determinant whitening (a failing model test). After release 1.0, clock
gates were put on register groups that the workload power found clocked
while they hold, with every register value unchanged
(`runs/r14_clock_gates.rst`), and release 1.1 is their layout. All are listed
in `doc/design_review.rst`, section Implementation review. Release 1.2 adds
CORESETs with a gapped frequency allocation as a functional ECO on the
release 1.1 layout: the RTL and bench changes are patches in `eco/`, applied
to copies under `build/eco/`, and `rtl/` and `tb/` stay those of release 1.1
(`doc/eco.rst`, `runs/r17_release_1_2.rst`). Release 1.3 adds spare cells as
an ECO on the release 1.2 layout and a metal-only `fft_ready` fix on them,
with its RTL and bench patches stacked on release 1.2's (`doc/eco_1_3.rst`,
`runs/r18_release_1_3.rst`).

Closed:

- specification, interface, integration notes and design review in `doc/`;
- bit-exact model, 50 generated bench cases (37 of release 1.1, 13 for gapped
  CORESETs), 11 bench runs of release 1.1 and the ECO's `+test=gaps` run;
- RTL with one demodulator lane (`runs/r01_first_synthesis.rst`);
- the DMRS pilots count from common RB 0 (`start_crb` in CORESET2), or from
  the CORESET's first RB when `coreset_zero` is set for CORESET 0;
- whitening error at most 0.05 up to a noise correlation of 0.999
  (`runs/r05_whitening.rst`);
- a 1.6:1 die, and scan chains restitched by clock leaf after the tree, with
  3,283 hold buffers in the block against 5,054 at 41079ac (806 on scan links
  against 3,795; `runs/r09_die_scan_restitch.rst`);
- the flow's drop analysis agrees with the sign-off's on the same power,
  supply and feed points (`make ir-compare`, `runs/r07_ir_compare.rst`);
- hand-off views, with the timing models within 6.1 ps of flat timing at every
  port of a test top on the release layout (`runs/r10_release.rst`; first
  compared in `runs/r08_handoff_models.rst`);
- the whole sign-off, the release bars and the own checks, from a clean clone
  of the release commit (r10);
- release 1.1, the power recovery (`runs/r15_power_recovery.rst`,
  `runs/r16_release_1_1.rst`): the repairs price the workload's power, the
  clock tree aims at a 60 ps slew with a 40 ps skew limit, hold is repaired on
  extracted wires by a routed ECO with margins derived from the measured
  difference to sign-off (`make correlation`), and nine RTL clock gates hold
  505 register bits that the workload clocked while they held
  (`runs/r14_clock_gates.rst`), after a breakdown of the 1.0 layout's power
  (`make power-breakdown`, `runs/r13_power_breakdown.rst`);
- the abstract leaves the supply straps free on M9, and the test top of
  `make handoff-check` lands its grid on all 38 of them
  (`runs/r11_abstract_power.rst`);
- the shift-mode hand-off SDC times 822 of 840 port times in plain OpenSTA,
  the same as function mode (`runs/r12_shift_sdc.rst`).
- release 1.2, CORESETs with a gapped frequency allocation as a functional
  ECO on the release 1.1 layout (`doc/eco.rst`, `runs/r17_release_1_2.rst`):
  the specification in `doc/plan.rst` (Frequency allocation), registers
  `CORESET3` and `CORESET4` and the `map_error` flag in `doc/interface.rst`,
  a bench patch with every gapped case bit-exact against the model, both
  sign-offs passed from a clean clone, and the ECO reviewed before the patch
  (`doc/design_review.rst`, ECO review);
- release 1.3, the tape-out base (`doc/eco_1_3.rst`, `runs/r18_release_1_3.rst`):
  73 spare clusters within 16.3 um of every logic cell, the specification of
  spare cells and of the `fft_ready` rule, held-wire routing that reroutes no
  untouched net (146 tie nets in the spare base, 4 nets in the metal ECO
  against release 1.2's 2,898), a metal-only fix with no cell added, removed,
  resized or moved, the `+test=ready_last` run with the review's edge cases,
  both sign-offs passed from a clean clone, and the plans reviewed before the
  patch (`doc/design_review.rst`, Release 1.3 ECO review);
- the findings of the release 1.2 review (`doc/design_review.rst`, Release
  1.2 review): the `rtl` check's undecided points described from its
  `points.txt`, `--release` run on 1.3, the utilization rule for the frozen
  outline (release 1.2's 57.47% now passes the own check), and the sinks that
  set the register clock skew named.

- release 1.4, the 1.2 GHz speed grade (`doc/plan.rst`, Speed grade; runs
  r19, r23, r24, r25): the grade's constraints, configuration and design
  file, one RTL patch that took placed WNS at 833 ps from -63.8 to -5.1 ps,
  the grade's flow with spares placed before routing, 1,496 hold buffers
  against 1,640, its routed netlist proved equal to its RTL, the plan
  reviewed before the RTL change landed (`doc/design_review.rst`, Speed
  grade review), and the release run: a clean-clone `make signoff` of commit
  41a7310 with both sign-offs, every own check, the equivalence checks and
  both hand-offs passing, and `--release` of the grade (r25);
- the findings of the release 1.3 review (`doc/design_review.rst`, Release
  1.3 review): DRC on all 294 windows of the tape-out base and of the grade
  by seeded draws, with no judged marker (`make drc-windows`, r20, r25,
  r26), the metal ECO's masks counted from the GDS (12, M2 to M7 and V1
  to V6) and branch routing for the next metal fix (r22), the ECO netlists
  proved by netlist steps (r21), the 1.3 skew explained in the integration
  notes.

Open:

- the grade's standard-cell power, 14.06 mW, meets its 14.07 mW ceiling by
  0.01 mW only (r24); the SRAMs' share rests on the scaled estimates;
- spare outputs reachable on M2 by release 1.3's placement rule: 102 of the
  grade's 1,125 open outputs fail (93 of them on the scan flops and XORs,
  most by their own-M2 clearance), and 36 of release 1.3's, each behind its own cluster's tie
  wiring (`make spare-access-check`, `signoff/pending`);
- the own equivalence check leaves the routed netlists of release 1.2, the
  spare base and the metal ECO undecided against their RTL directly, since
  each holds the logic of two synthesis runs and the hints describe one. By
  netlist steps every link is proved (`make netlist-equiv`, r21), but 30
  gain-operand bits of the lane, which the two synthesis runs fill
  differently where the RTL's case leaves a choice, and the metal ECO's
  changed pin have no register-paired path back to their RTL. Sign-off's
  `rtl` check proves the metal ECO's `fft_ready` next state against the 1.3
  RTL (`signoff/pending`, `doc/design_review.rst`, Release 1.3 review);
- sign-off's `rtl` check rests 262 to 490 of 44,995 points on random cycles,
  varying from run to run: multiplier products and sums of products of
  `u_intf`, the lane, the solver and the REG maps, and 8 Gold `product` bits,
  254 of them release 1.1's layout logic; no configuration setting decides
  them (`doc/design_review.rst`, Release 1.2 review);
- the metal ECO holds V7, M8, V8 and M9 but needs 12 masks, M2 to M7 and V1
  to V6, counted from the two GDS files (r22): `fft_valid`'s net already ran
  on M7 and was rerouted whole. Branch routing, which keeps a net's wiring,
  would have changed M2, M3, V1 and V2 only; the released ECO stays as it is;
- a spare flop of cluster c09 found no pin-reachable site nearer than 23 um
  from its centre, so the farthest logic cell from a free spare flop is
  25.3 um away, against 16.1 to 18.0 um for the other kinds; the bar on
  cluster centres (16.3 um against 20) is met;
- release 1.2 rerouted 2,898 nets, 3.7% against 3%; release 1.3's stages,
  with held wiring, reroute none beyond the nets that they change, and 1.2's
  figure stays as recorded (`signoff/pending`);
- the register clock skew of release 1.2 stays at 62.2 ps in release 1.3: one
  register of the 1.2 ECO, behind a clock-gate copy of its own, is clocked
  10 ps before every other register, and the base registers span 59 ps by the
  project's own clock table (`doc/design_review.rst`, Release 1.2 review);
- the sign-offs of releases 1.1 and 1.2 were not run in the release 1.3 run;
  their layouts were judged by their sums, and `make signoff-1.1` and `make
  signoff-1.2` run them;
- the release 1.1 target of at most 1,640 hold buffers is missed: 1.1 has
  2,125. Three attempts were made (no early margin, a negative early margin
  with the routed ECO, and tree settings). The cause is named but not yet
  attacked: the skew between clock-gate branches, where 823 functional
  endpoints lie (`runs/r15_power_recovery.rst`). Balancing the gate branches
  is later work, and releases 1.2 and 1.3 change no tree setting
  (`signoff/pending`);
- the equivalence checker proves every changed module of 1.1 equal to 1.0's
  after a reset, but the whole block and the whole ranker stay undecided
  (`runs/r14_clock_gates.rst`); the Gold generator's product registers (30
  bits) stay ungated;
- two control mutants of the lane change no output by reasoning
  (`runs/r06_mutants.rst`) but are not proved so: the metric-CCE load enable
  and lane 0's `sum_valid`, both stuck at 1. The equivalence checker and a
  miter left both undecided. The sign-off's own short proof finds the first
  equivalent when it finishes within its time limit, as in the release run,
  so the control figure is 95% (19 of 20) or 90% (18 of 20) by machine
  (`runs/r10_release.rst`, Control-mutant figure);
- figures at the SRAM pins, the SRAM clock advance, macro power, the IR drop
  and the hold buffers at SRAM inputs rest on typical-only abstract SRAM views
  and assumed bump sites, so they are estimates (`doc/integration.rst`);
  the DRC deck takes the macros as black boxes, their LEF pins, so the
  windows over them check the wiring, vias and pins there, not a macro
  layout, which the block does not have (r26);
- the timing models carry no derate, so a top must derate the block's
  instance with the block's 5%; on the release layout they are optimistic by
  up to 3.9 ps of input setup and 4.9 ps of hold at a register that captures
  an output, part of which may be an error of the flat timing itself
  (`runs/r10_release.rst`, `runs/r08_handoff_models.rst`);
- a top that times the block flat in shift mode in plain OpenSTA must declare
  the clock gates' test pins don't-care, as the hand-off SDC does, or the gated
  registers lose their clock there (`runs/r12_shift_sdc.rst`);
- the top grid of the hand-off check passed the router's rule check only; no
  DRC deck, LVS or drop analysis has run on a top (`runs/r11_abstract_power.rst`).
