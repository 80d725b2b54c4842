# kokopo-pdcch

kokopo-pdcch is the interference-aware PDCCH blind-decoding front end of one NR
downlink carrier, hardened flat on ASAP7 at 1.06 GHz. It takes the REs of one
CORESET from the FFT, estimates the serving-cell channel and the interference
of every CCE, whitens and demodulates every data RE into 6-bit QPSK LLRs, ranks
up to 44 configured candidates by post-whitening SINR and hands the best 16 to
the shared polar decoder. The block has seven SRAM macros and about 65,000
standard cells with one demodulator lane.

![placement](doc/images/placement.png)

**Status: not signed off.** The RTL passes its bench; the flow runs through
detailed placement in CI. The open items are listed below and in
`signoff/pending`.

## Targets and results

FIGURES_TABLE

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

STATUS_LIST
