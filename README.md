# kokopo-pdcch

kokopo-pdcch is the interference-aware PDCCH blind-decoding front end of one NR
downlink carrier, hardened flat on ASAP7. It takes the REs of one CORESET from
the FFT, estimates the serving-cell channel and the interference of every CCE,
whitens and demodulates every data RE into 6-bit QPSK LLRs, ranks up to 44
configured candidates by post-whitening SINR and hands the best 16 to the
shared polar decoder. CORESETs may have a gapped frequency allocation. The
block has seven SRAM macros and about 67,000 synthesized and 75,000 placed
standard cells with one demodulator lane.

The function has three implementations, which build from one checkout:

- the tape-out base `kokopo_pdcch`, at 1.06 GHz on a die of 208.656 x 130.41 um
  (release 1.7's layout, which release 1.8 keeps),
- the speed grade `kokopo_pdcch_1200`, at 1.2 GHz on the same outline
  (release 1.8),
- the compact derivative `kokopo_pdcch_compact`, at 1.06 GHz on a die of
  197.856 x 123.66 um (24,466.9 um2, 90% of the base's) (release 1.8).

Release 1.8 is release 1.7's function with new layouts of the grade and the
derivative, which meet the grade's power ceiling and the derivative's clock
skew target again. The grade builds its clock tree from fuller leaf clusters
and gives setup slack beyond its aim to power, and both end their routed ECO
by stepping the threshold voltage of the clock cells at the two ends of the
tree (`release18/`). Release 1.7 (commit 2888186) has the same function and
its grade and derivative miss those two targets. Release 1.6 (commit
c553741) carries a fault that release 1.7 mended: a CORESET without CCEs
(fewer than six REGs) could hang the block when it was accepted while the
CORESET before it was still being scored, and could spoil or hang the legal
CORESET that followed it. Releases 1.3 (the base), 1.4 (the grade) and 1.5
(the derivative) carry it and the two faults that release 1.6 mended: what
the documents tie to the acceptance of a start happened about 44 cycles
later, and some illegal settings hung the block. They still rebuild and sign
off from this checkout (`make released-layouts-check`, `make signoff-1.3` to
`signoff-1.7`) but are not offered for hand-off, and the scripts and patches
of their ECOs stay in `eco/`, `release16/` and `release17/`, where the later
builds reuse their stages. `doc/releases.rst` gives each release's commit,
history and own targets.

<img src="doc/images/r31_grade.png" width="500" alt="routed 1.2 GHz grade of release 1.8 by unit, with macros, M9 straps, assumed bumps and the spare clusters">

The 1.2 GHz grade of release 1.8 by unit, with the SRAM macros, the M9
straps, the bumps assumed for the drop analysis and the 76 spare clusters in
magenta (`make release18-pictures`, which also draws the derivative; `make
release17-pictures` draws the base).

## Status

Each implementation is SIGNOFF PASS from its sign-off run with `--record`
on the working build and from `signoff run --release` after the records
were committed: the base in `runs/r30_release_1_7.rst`, the grade and the
derivative in `runs/r31_release_1_8.rst`. Every target of the table is met.

| target | limit | tape-out base, release 1.7 (commit 2888186, run r30) | 1.2 GHz grade, release 1.8 (commit db618a2, run r31) | compact derivative, release 1.8 (commit db618a2, run r31) |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps (base, compact), 833 ps (grade), setup >= 0 | +18.5 ps | +18.0 ps | +17.4 ps |
| hold at FF, both modes | >= 0 | +6.3 ps (function), +5.2 ps (shift) | +7.8 ps (function), +7.4 ps (shift) | +7.2 ps (both modes) |
| scan shift at 200 MHz | setup and hold >= 0 | +2,538 ps setup | +2,512 ps setup | +2,516 ps setup |
| port budgets (west, east, north) | 380, 470, 850 ps (base, compact); 336, 415, 750 of 1,666 ps (grade) | sign-off `sdc`, `clocks` pass; port skew 20.4 ps | pass; port skew 20.5 ps | pass; port skew 15.1 ps |
| register clock skew, project's clock table at SS | at most 40 ps (grade, compact) | 47.4 ps (sign-off 43.5 ps) | 38.0 ps (sign-off 36.8 ps) | 37.7 ps (sign-off 36.9 ps) |
| hold buffers | at most 1,640 | 703 (171 scan link, 532 functional) | 1,089 (224 scan link, 7 SRAM input, 858 functional) | 783 (228 scan link, 555 functional) |
| standard-cell power, release 1.1 workload at TT | at most 12.43 mW (base, compact), 14.07 mW (grade) | 12.27 mW | 14.06 mW | 12.26 mW |
| whole block at TT | reported | 59.20 mW, 46.93 mW of it in the SRAMs (estimate) | 67.07 mW, 53.01 mW in the SRAMs | 59.19 mW, 46.94 mW in the SRAMs |
| static IR drop | <= 3% per rail | 2.19% | 2.48% | 2.39% |
| SLVT share | <= 28% of cells | 1.33% of 73,412 cells | 3.70% of 75,395 cells | 1.29% of 73,648 cells |
| utilization, spares apart | at most 60% on the frozen outline; the compact outline's own 66.3% +- 1 | 57.57% | 57.63% | 66.36% |
| die | 1.6:1, at most 27,549 um2 (compact 24,490 um2) | 208.656 x 130.41 um, 27,211 um2 | same | 197.856 x 123.66 um, 24,466.9 um2 |
| signal layers | M1 to M7, power M8 and M9 | sign-off `routing` passes | same | same |
| slice registers after placement and tree | within 2 um of slot | 0.00 um | 0.00 um | 0.00 um |
| spare cells | the specification's mix, every kind within 20 um of every logic cell, open outputs reachable on M2 | 70 clusters, every kind within 18.3 um, 0 of 1,050 open outputs unreachable | 76 clusters, 17.5 um, 0 of 1,140 | 69 clusters, 18.1 um, 0 of 1,035 |
| turnaround, demodulation | at most 4 cycles, `demod_fixed_cycles` at most 36 | 3, -298 | 3, -298 | 3, -298 |
| acceptance, illegal settings, CORESETs without CCEs | the interface's and specification's rules | the release 1.6 runs and `queued_empty` pass; each fails on the release it mends | same | same |
| coverage, mutants | 90% lines and branches; 85% and 70% | 99.6%, 99.5%; 100% and 95% | 99.6%, 99.5%; 100% and 95% | 99.6%, 99.5%; 100% and 95% |
| own equivalence check, routed netlist | proved | 15,759 points proved | 15,759 points proved | 15,759 points proved |
| hand-off models | within 10 ps of flat timing | within 8.3 ps | within 8.2 ps | within 7.7 ps |
| DRC, LVS | no class beyond a stock block | sign-off's draw of 59 of 294 windows passes, every window not run; LVS passes | same, 59 of 294 | same, 52 of 260 windows |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks |
| `signoff run --release` | passes | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |

Closed in release 1.8: the grade's standard-cell power, 14.06 mW
against 14.07 mW, and the derivative's register clock skew, 37.7 ps against
40 ps, each at its cause (r31); the spare pin that the new grade's router
took is restored in its routed ECO.

Open, each with its figure in `signoff/pending` where a target is unmet;
`doc/releases.rst` (Open items) gives each in full:

- The grade's standard-cell power is within 0.01 mW of its ceiling, so any
  change of its layout must be judged against it again.
- DRC on every window (`make drc-windows`) has not run on the layouts of
  releases 1.6 to 1.8, and covers 198 of release 1.5's 260.
- The bench's settings before a test's first wait race with its models at
  time 0, and `backpressure` never holds the decoder off.
- No clean-clone `make signoff` of release 1.8 has run; the release runs
  judged the working build, whose layouts a clean clone rebuilt to the same
  sums (r31).
- Sign-off's `rtl` check rests about 275 of 44,983 points on random cycles.
- Control mutant 104 (the metric-CCE load enable stuck at 1) changes no
  output by reasoning and is not proved; mutant 106 (`sum_valid`) is proved
  equivalent on the lane, which release 1.8 does not change (`make
  mutant-proof-sum-valid`).
- Estimates: the SRAM views are typical-only abstracts, the bumps are
  assumed, and the DRC deck takes the macros as black boxes.
- The timing models carry no derate; flat shift-mode timing in plain
  OpenSTA needs the hand-off SDC's don't-care test pins; the hand-off check's
  top grid has had no DRC, LVS or drop analysis.
- The superseded releases keep their misses as recorded: release 1.1's hold
  buffers, release 1.2's rerouted nets, the ECO netlists' equivalence, the
  unreachable spare outputs of releases 1.3 and 1.4, release 1.6's grade
  skew, and release 1.7's grade power and derivative skew.

## Test command

```
make check
```

CI runs this (`.ci/run`) after installing pytest and NumPy: the document
paths, the model and bench cases, and for the release 1.7 RTL, which
release 1.8 keeps, sign-off's lock, design, bench, mutants and coverage and
the reset x-check, the bench of the grade's RTL, each release 1.6 bench run
failing on release 1.3's RTL (`make release16-before`), the release 1.7 test
failing on release 1.6's RTL and passing at two and three lanes (`make
release17-before`), and for each implementation the flow through global
placement with its own checks, the placed netlist's proof and `signoff run
--early` (`make base17-check`, `grade18-check`, `compact18-check`). `make
signoff` does the rest from a clean checkout: it builds the three layouts and
signs each off with its own checks, equivalence check and hand-off views.
The earlier releases have targets of their own (`make signoff-1.1` to
`signoff-1.7`, `make released-layouts-check`).

## Tools

The project needs the machine's `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` lists with their versions and steps, OpenROAD (pictures,
hand-off SDC, power breakdown), OpenSTA (`sta`, hand-off SDC read-back),
KLayout with its Python module (GDS merge, pictures, DRC window count), Yosys
with ABC (mutant miter and the proof of mutant 106), Verilator, and Python 3 with NumPy and pytest.

## Hand-off

`make base17-handoff`, `make grade18-handoff` and `make compact18-handoff`
write the GDS, abstract LEF, Liberty models at SS and FF, netlist, SPEF and
the SDC of both modes of the tape-out base, the grade and the derivative to
`build/base17/handoff/`, `build/grade18/handoff/` and
`build/compact18/handoff/`, and read every view back against the block's
ports and nets. The matching `-check` targets time a test top with the
models and flat, and lay its grid on the block's supply pins. The
integration notes (`doc/integration.rst`) describe the views, ports, clocks,
resets, power hook-up, spare clusters and the figures that rest on
estimates, with a section for each implementation.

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
| `release16/` | release 1.6: RTL and bench patches, the three implementations' make include and design files, the derivative's clock-tree and routed-ECO stages |
| `release17/` | release 1.7: RTL and bench patches, the three implementations' make include and design files, the derivative's detailed-placement and clock-tree stages |
| `release18/` | release 1.8: the grade's and the derivative's make include, design files, the grade's clock-tree stage, the routed-ECO stages with the clock balancing step and the grade's spare pin reroute |
| `tests/` | model self-tests and the generated bench cases |
| `constraints/` | SDC for the modes `func` and `shift`, of the base (also used by the compact derivative) and of the speed grade |
| `flow/` | one Tcl script per layout stage, driven by `flow/flow.mk`, the make template of an implementation, and the hand-off scripts |
| `tools/` | the tool command lines, synthesis script, mutant proof and tool notes |
| `scripts/` | floorplan, scan, abstract and DRC-window scripts, generators |
| `signoff/` | sign-off configurations of each release and implementation, locked limits, the list of open items (`pending`) |
| `runs/` | run table and records |
