# kokopo-pdcch

kokopo-pdcch is the interference-aware PDCCH blind-decoding front end of one NR
downlink carrier, hardened flat on ASAP7 at 1.06 GHz. It takes the REs of one
CORESET from the FFT, estimates the serving-cell channel and the interference
of every CCE, whitens and demodulates every data RE into 6-bit QPSK LLRs, ranks
up to 44 configured candidates by post-whitening SINR and hands the best 16 to
the shared polar decoder. The block has seven SRAM macros and about 65,000
standard cells with one demodulator lane.

![routed layout](doc/images/layout.png)

**Status: SIGNOFF PASS** at commit 41079ac, from a clean clone (run record
`runs/r04_signoff.rst`), with the project's own checks passing on the same
build. The RTL is frozen at that commit (see below). `make signoff` rebuilds
everything from a clean checkout, runs the sign-off and the own checks, and
writes the hand-off views to `build/flow/handoff/`: abstract LEF, Liberty
timing models at SS and FF, netlist, SPEF and SDC, each read back and checked
(`make handoff`).

## Targets and results

Figures come from the sign-off run of commit 41079ac (`runs/r04_signoff.rst`,
figures also in `runs/signoff.csv`) unless the row names another run.

| target | limit | measured |
|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps, setup slack >= 0 | +19.3 ps |
| hold at FF | >= 0 | +11.6 ps |
| AXI clock, generated from `clk` | 1.887 ns | met in the same run |
| scan shift at 200 MHz | setup and hold >= 0 | +2,582 ps setup, +11.6 ps hold |
| uncertainty, OCV | 28 ps setup, 8 ps hold, 5% | in the SDC; sign-off `sdc` passes |
| port budgets (west 380, east 470, north 850 ps) | against the mean clock arrival | sign-off `sdc`, `clocks` pass; port skew 18.3 ps |
| static IR drop | <= 3% per rail | 2.21% (VSS), 1.27% (VDD), bumps assumed 50 um apart |
| SLVT share | <= 28% of cells | 7.64% (`scripts/check_vt.py`) |
| utilization by the plan's definition | 56% | 56.60% (`scripts/check_floorplan.py`) |
| outline | rectangle 1.6:1 | core 204.336 x 127.71 um, die 208.656 x 132.03 um |
| signal layers | M1 to M7, power M8 and M9 | sign-off `routing` passes |
| slice registers after placement and tree | within 2 um of slot | 0.00 um (2,878 registers) |
| turnaround, result to next header | <= 4 cycles | 3 cycles |
| `demod_cycles - 1728 / lanes` | <= 36 cycles | -298 (worst 1,430 cycles, one lane) |
| placed standard cells | about 52,000 planned | 75,187 placed (64,501 synthesized) |
| DRC, LVS | no class beyond a stock block | 0 markers outside the stock rules; LVS passes |
| coverage, mutants | 90% lines and branches; 85% and 70% | 98.4%, 98.2%; 100% and 90% |


## Test command

```
make check
```

This is what CI runs (`.ci/run`): the model's self-tests, a check that the
committed bench cases regenerate byte for byte, `signoff run` for lock, design
and bench, mutants, the four-state reset check, the flow through global
placement with its constraint, macro and supply checks, the equivalence check
of the placed netlist against the RTL, the floorplan and scan check, and
`signoff run --early` on the placed layout.

## Tools

The project needs the machine's `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst` with their versions and the steps each one runs, OpenROAD
(pictures), KLayout (GDS merge), Verilator, and Python 3 with NumPy and pytest.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes, design review, case-file format |
| `rtl/` | the RTL, one module per file |
| `model/` | bit-exact reference model and the generator of the bench cases |
| `tb/` | top-level testbench, unit benches, macro simulation models, four-state reset check |
| `tests/` | model self-tests and the generated bench cases |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one Tcl script per layout stage, driven by `flow/flow.mk` |
| `tools/` | the tool command lines, synthesis script and tool notes |
| `scripts/` | floorplan and scan check, generators |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table and records |

## Closed and open

RTL freeze: commit 41079ac, with the outline die 208.656 x 132.03 um
(27,549 um2), core 204.336 x 127.71 um, derived at 56% utilization by the
plan's definition (9,684 um2 of cells beside 8,788 um2 of macros; 56.60% on
the frozen RTL). From here on an RTL change needs a reason from a report, a
review or a failing test, and CI runs coverage with the mutants.

Closed:

- specification, interface, integration notes and design review in `doc/`;
- bit-exact model and 33 generated bench cases;
- RTL with one demodulator lane (the first synthesis, `runs/r01_first_synthesis.rst`,
  put two lanes at 84,000 cells and one nearest the planned 52,000);
- ten bench runs, mutants and coverage;
- flow from synthesis to GDS with scan chains, clock tree, routing and fill;
- the whole sign-off and the own checks (four-state reset check, scan shift
  through every chain on the routed netlist, utilization and floorplan, SLVT
  share, slot displacement).

Open:

- the placed cell count (75,187) is well above the plan's 52,000, mostly
  because each lane and the ranker are larger than estimated
  (`runs/one_lane_layout.rst`); the locked limit of 104,000 holds;
- two control mutants survive: the metric load enable of the lane control
  and the lane's `sum_valid`, both stuck at 1. By the reasoning of
  `runs/r06_mutants.rst` neither can change an output, but no proof has
  decided them yet (`make mutant-proofs`, `make mutant-miters`);
- the strong-correlation whitening test of the model is a listed expected
  failure: above a noise correlation of about 0.9 the integer Cholesky term
  loses accuracy (`tests/test_model.py`);
- the DMRS pilot index counts from the CORESET's first RB, so a CORESET that
  does not start at common RB 0 needs its own scrambling set-up
  (`doc/plan.rst`, DMRS sequence);
- figures at the SRAM pins, macro power and the IR drop rest on typical-only
  abstract SRAM views and assumed bump sites, so they are estimates
  (`doc/integration.rst`);
- the DRC deck ran on 59 of the die's 294 windows;
- in the hand-off Liberty the four constant AXI response outputs have no
  timing, the SDC copy needs the sign-off helper that it sources, and the
  models have not been compared with flat timing at a chip top;
- the figures above come from `make gds`, the sign-off run with `--record` and
  `make own-checks` on one clean clone; `make handoff` ran on a later clone
  of the same RTL.

