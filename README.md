# kokopo-pdcch

kokopo-pdcch is the interference-aware PDCCH blind-decoding front end of one NR
downlink carrier, hardened flat on ASAP7. It takes the REs of one CORESET from
the FFT, estimates the serving-cell channel and the interference of every CCE,
whitens and demodulates every data RE into 6-bit QPSK LLRs, ranks up to 44
configured candidates by post-whitening SINR and hands the best 16 to the
shared polar decoder. CORESETs may have a gapped frequency allocation. The
block has seven SRAM macros and about 65,000 synthesized and 74,000 placed
standard cells with one demodulator lane.

The function has three implementations, which build from one checkout:

- the tape-out base, release 1.3, at 1.06 GHz on a die of 208.656 x 130.41 um,
- the speed grade `kokopo_pdcch_1200`, release 1.4, at 1.2 GHz on the same
  outline,
- the compact derivative `kokopo_pdcch_compact`, release 1.5, at 1.06 GHz on
  a die of 197.856 x 123.66 um (24,466.9 um2, 90% of the base's).

`doc/releases.rst` gives each release's commit, history and own targets.

<img src="doc/images/r18_layout.png" width="500" alt="routed block of release 1.3 by unit, with macros, M9 straps, assumed bumps, the spare clusters and the metal ECO's nets">

The tape-out base by unit, with the SRAM macros, the M9 straps, the bumps
assumed for the drop analysis, the 73 spare clusters in magenta and the metal
ECO's four nets in black (`make metal-picture`).

## Status

Releases 1.3, 1.4 and 1.5 are SIGNOFF PASS from clean-clone `make signoff`
runs (release 1.3's fast-forwarded to 201fccd for its last targets), and
`signoff run --release` passed on each (`runs/r18_release_1_3.rst`,
`runs/r25_release_1_4.rst`, `runs/r28_release_1_5.rst`). The grade's figures
come from its sign-off run r24 and `make grade-own-checks`, repeated by r25,
and the derivative's from r27, repeated by r28.

| target | limit | tape-out base, release 1.3 (commit 201fccd, run r18) | 1.2 GHz grade, release 1.4 (commit 41a7310, runs r24, r25) | compact derivative, release 1.5 (commit c3eb7ac, runs r27, r28) |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps (base), 833 ps (grade), setup >= 0 | +26.7 ps | +14.9 ps | +14.0 ps |
| hold at FF, both modes | >= 0 | +7.4 ps | +10.6 ps | +4.3 ps (shift), +7.8 ps (function) |
| scan shift at 200 MHz | setup and hold >= 0 | +2,519 ps setup, +7.4 ps hold | +2,541 ps setup, +10.6 ps hold | +2,537 ps setup, +4.3 ps hold |
| port budgets (west, east, north) | 380, 470, 850 ps (base); 336, 415, 750 of 1,666 ps (grade) | sign-off `sdc`, `clocks` pass; port skew 29.0 ps | sign-off `sdc`, `clocks` pass; port skew 11.6 ps | sign-off `sdc`, `clocks` pass; port skew 20.8 ps |
| register clock skew, project's clock table at SS | at most 40 ps (grade, compact) | 62.2 ps | 34.5 ps (sign-off 32.5 ps) | 36.7 ps (sign-off 34.3 ps) |
| hold buffers | at most 1,640 | 2,125 (release 1.1's layout) | 1,496 (341 scan link, 7 SRAM input, 1,148 functional) | 1,045 (363 scan link, 5 SRAM input, 677 functional) |
| standard-cell power, release 1.1 workload at TT | at most 12.43 mW (base), 14.07 mW (grade) | 12.29 mW | 14.06 mW | 12.12 mW |
| whole block at TT | reported | 59.2 mW, 46.9 mW of it in the SRAMs (estimate) | 67.1 mW (SRAMs by the scaled estimates) | 59.05 mW, 46.93 mW of it in the SRAMs (estimate) |
| static IR drop | <= 3% per rail | 2.19%, bumps assumed 50 um apart | 2.48% | 2.39%, 12 VDD and 6 VSS bumps assumed |
| SLVT share | <= 28% of cells | 2.13% of 75,283 cells, spares included | 3.61% of 73,523 cells | 0.83% of 73,844 cells |
| utilization, spares apart | at most 60% on the frozen outline; the compact outline's own 66.3% +- 1 | 57.47% | 56.79% | 66.26% |
| die | 1.6:1, at most 27,549 um2 (compact 24,490 um2) | 208.656 x 130.41 um, 27,211 um2 | same | 197.856 x 123.66 um, 24,466.9 um2 (goal at most 24,490) |
| signal layers | M1 to M7, power M8 and M9 | sign-off `routing` passes | same | same |
| slice registers after placement and tree | within 2 um of slot | 0.00 um | 0.00 um | 0.00 um |
| spare cells | the specification's mix, every kind within 20 um of every logic cell; open outputs reachable on M2 (compact) | 73 clusters in the routed layout, spare flop 25.3 um | 75 clusters placed before routing, every kind within 17.4 um | 70 clusters placed before routing, every kind within 18.1 um; 0 of 1,050 open outputs unreachable on M2 |
| turnaround, demodulation | at most 4 cycles, `demod_fixed_cycles` at most 36 | 3, -298 | 3, -298 | 3, -298 |
| coverage, mutants | 90% lines and branches; 85% and 70% | 98.7%, 98.6%; 100% and 100% | 98.7%, 98.6%; 100% and 95% | 98.7%, 98.6%; 100% and 100% (106 set aside by rule) |
| own equivalence check, routed netlist | proved, or undecided points listed | by netlist steps, 30 bits and one pin left | proved, 15,763 points (`make grade-equiv`) | proved, 15,763 points (`make compact-equiv`) |
| DRC, LVS | no class beyond a stock block | 0 markers outside the stock rules, all 294 windows in 58 draws (r20, r26); LVS passes | same, all 294 windows in 57 draws (r25, r26) | 0 markers outside the stock rules, 198 of 260 windows in 10 draws (r28), the rest open; LVS passes |
| sign-off | SIGNOFF PASS | SIGNOFF PASS of the spare base and of the metal ECO, 30 checks each | SIGNOFF PASS, 29 checks, record included | SIGNOFF PASS, 29 checks, record included (r28) |
| `signoff run --release` | passes | SIGNOFF PASS (`signoff/kokopo_pdcch_metal.toml`, 30 checks) | SIGNOFF PASS, 29 checks (r24, r25) | SIGNOFF PASS, 29 checks (r28) |

Closed in release 1.5 (r27, r28): the derivative's die, timing, skew, hold
buffers, power, IR drop, spares and own checks as in the table; every open
spare output reachable on M2 on the derivative; control mutant 106 proved
equivalent (`make mutant-proof-sum-valid`, r06); one targets table here,
with the releases' histories in `doc/releases.rst`. Closed in earlier
releases: see `doc/releases.rst`.

Open, each with its figure in `signoff/pending` where a target is unmet;
`doc/releases.rst` (Open items) gives each in full:

- Compact derivative: DRC on every window (`make drc-windows`) is not
  complete. Full draws of 10 seeds checked 198 of its 260 windows with no
  judged marker; the seed searches reached 258, the rest over the macros
  (r28).
- The grade meets its 14.07 mW power ceiling by 0.01 mW only (r24).
- Spare outputs unreachable on M2: 102 of the grade's 1,125 and 36 of
  release 1.3's 1,095, whose layouts are released (`make spare-access-check`).
- The own equivalence check of the ECO netlists: 30 gain-operand bits of the
  lane and the metal ECO's changed pin have no register-paired path to their
  RTL (`make netlist-equiv`, r21).
- Sign-off's `rtl` check rests 262 to 490 of 44,995 points on random cycles.
- The metal ECO changes 12 masks (M2 to M7, V1 to V6) where branch routing
  would change four (r22).
- Release 1.3: the farthest logic cell from a free spare flop is 25.3 um;
  the register clock skew is 62.2 ps.
- Release 1.1's hold buffers (2,125 against 1,640) and release 1.2's
  rerouted nets (3.7% against 3%) stay as recorded.
- The earlier layouts are judged by their sums in the release runs; `make
  signoff-1.1`, `signoff-1.2`, `signoff-spares` and `signoff-1.4` sign them
  off apart.
- Release 1.1 against 1.0: the whole block and ranker undecided; the Gold
  product registers (30 bits) are ungated.
- Control mutant 103 (the metric-CCE load enable stuck at 1) changes no
  output by reasoning but is proved only when the sign-off's short proof
  finishes in time; mutant 106 (`sum_valid`) is proved equivalent by `make
  mutant-proof-sum-valid` (r06), outside the sign-off's draw.
- Estimates: the SRAM views are typical-only abstracts, the bumps are
  assumed, and the DRC deck takes the macros as black boxes.
- The timing models carry no derate and are optimistic by up to 4.9 ps;
  flat shift-mode timing in plain OpenSTA needs the hand-off SDC's
  don't-care test pins; the hand-off check's top grid has had no DRC, LVS
  or drop analysis.

## Test command

```
make check
```

CI runs this (`.ci/run`) after installing pytest and NumPy: the document
paths, the model and bench cases, sign-off's lock, design, bench, mutants and
coverage, the reset x-check, and the flow through global placement with its
own checks, the placed netlist's proof and `signoff run --early`, for the
base, the release 1.3 RTL (`make metal-function`), the grade (`make
grade-check`) and the compact derivative (`make compact-check`). `make
signoff` does the rest from a clean checkout in about two hours (r28): it
rebuilds every layout, checks the released sums, signs off the metal ECO and
the derivative with their own checks, equivalence checks and hand-offs.
`make signoff-1.1`, `signoff-1.2`, `signoff-spares` and `signoff-1.4` sign
off the earlier layouts apart.

## Tools

The project needs the machine's `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` lists with their versions and steps, OpenROAD (pictures,
hand-off SDC, power breakdown), OpenSTA (`sta`, hand-off SDC read-back),
KLayout with its Python module (GDS merge, pictures, DRC window count), Yosys
with ABC (mutant miter and the proof of mutant 106), Verilator, and Python 3 with NumPy and pytest.

## Hand-off

`make handoff`, `make grade-handoff` and `make compact-handoff` write the
GDS, abstract LEF, Liberty models at SS and FF, netlist, SPEF and the SDC of
both modes of the tape-out base, the grade and the derivative to
`build/metal/handoff/`, `build/g1200/handoff/` and `build/compact/handoff/`,
and read every view back against the block's ports and nets. The matching
`-check` targets time a test top with the models and flat, and lay its grid
on the block's supply pins. The integration notes (`doc/integration.rst`)
describe the views, ports, clocks, resets, power hook-up, spare clusters and
the figures that rest on estimates, with a section for each implementation.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes, design review, releases, case-file format |
| `rtl/` | the RTL, one module per file |
| `model/` | bit-exact reference model, the generator of the bench cases, the whitening-error survey |
| `tb/` | top-level testbench, unit benches, macro simulation models, four-state reset check, scan shift bench |
| `eco/` | the ECOs of releases 1.2 and 1.3: RTL and bench patches, stages, their make include and scripts; branch routing |
| `grade/` | the 1.2 GHz speed grade: make include, RTL patch, design file, clock-tree stage with the spares, clock-branch table |
| `compact/` | the compact derivative: make include, design file, floorplan, macro row, clock-tree and routed-ECO stages, spare pin access |
| `tests/` | model self-tests and the generated bench cases |
| `constraints/` | SDC for the modes `func` and `shift`, of the base (also used by the compact derivative) and of the speed grade |
| `flow/` | one Tcl script per layout stage, driven by `flow/flow.mk`, and the hand-off scripts |
| `tools/` | the tool command lines, synthesis script, mutant proof and tool notes |
| `scripts/` | floorplan, scan, abstract and DRC-window scripts, generators |
| `signoff/` | sign-off configurations of the base and each ECO, locked limits, the list of open items (`pending`) |
| `runs/` | run table and records |
