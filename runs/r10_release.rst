=============================================
r10: closure at the 1.6:1 die and release 1.0
=============================================

This record has two parts. The closure runs took the block, with the RTL
changes of r05 (whitening) and the DMRS reference point, the die and scan
changes of r09 and the edge straps of r07, through the whole sign-off in the
working build. The release run repeated everything from a clean clone of the
release commit. Release 1.0 is commit fdd6b68; a tag ``v1.0`` named it in the
working repository only, since a clone of the landed repository holds no
tags.

.. image:: ../doc/images/r10_layout.png
   :width: 600
   :alt: routed block of the release run, cells by unit, macros, M9 straps and assumed bumps

The routed block of the closure and release runs (``make picture``), and its
detailed placement (``make placement-picture``):

.. image:: ../doc/images/placement.png
   :width: 480
   :alt: placed block of the release run, registers by unit

Closure runs
============

At commit ccc0054 (the grid change of r07 merged) the flow ran from synthesis
to GDS in 3 min 40 s at 8 threads, and ``signoff run
signoff/kokopo_pdcch.toml -j 8`` in 18.5 minutes. Every check passed but
``record``, whose figures were still those of r04::

   PASS  slack        36 of 36 items passed, 370 s
           note: paths that touch fakeram7_128x64, fakeram_256x128 are estimates: the timing views are typical only
   PASS  drc          3 of 3 items passed, 979 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1015 s
   PASS  mutants      2 of 2 items passed, 1102 s
           note: survivor 105 (control): rtl/pdcch_lane.sv:533: '&x_product_valid' stuck at 1, in the logic of u_lanes.g_lane[0].u_lane.sum_valid
   FAIL  record       16 of 18 items passed, 0 s
           fail setup_slack_ns: 0.041575, recorded as 0.019343 (within 0.0189)
           fail wire_length_um: 5.1105e+05, recorded as 4.9937e+05 (within 9.99e+03)
   SIGNOFF FAIL kokopo_pdcch (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

A run of the checks that give the recorded figures (``--only bench,size,
placement,routing,power,slack,exceptions,constrained,goals --record``) on the
same build wrote them to ``runs/signoff.csv``. ``make own-checks`` passed on
the same build: the four-state reset check, the floorplan check on the placed
and the routed layout, the SLVT share, the scan shift through all 16 chains on
the routed netlist and its seeded failure (a moved scan input fails one
chain).

.. list-table::
   :header-rows: 1

   * - figure
     - 41079ac (r04)
     - closure layout
   * - setup slack, SS (ps)
     - +19.3
     - +41.6
   * - hold slack, FF (ps)
     - +11.6
     - +15.7
   * - shift mode, setup / hold (ps)
     - +2,582 / +11.6
     - +2,553 / +15.8
   * - die (um)
     - 208.656 x 132.03 (1.580)
     - 208.656 x 130.41 (1.600)
   * - synthesized / placed cells
     - 64,501 / 75,187
     - 65,005 / 74,055
   * - hold buffers (scan link, SRAM input, functional)
     - 5,054 (3,795, 10, 1,249)
     - 3,283 (806, 47, 2,430)
   * - static IR drop, VDD / VSS
     - 1.27% / 2.21%
     - 1.38% / 2.22%
   * - power at TT, workload
     - 60.7 mW
     - 60.9 mW
   * - clock latency / skew (ps)
     - 253 / 30.7
     - 254 / 48.3
   * - port skew (ps)
     - 18.3
     - 20.6
   * - SLVT share
     - 7.64%
     - 13.70%
   * - utilization by the plan's definition
     - 56.60%
     - 56.85%
   * - coverage, lines / branches
     - 98.4% / 98.2%
     - 98.7% / 98.5%
   * - mutants, all / control
     - 100% / 90%
     - 100% / 95%

The hold buffers come from ``flow/hold_buffers.tcl`` on the routed database.
The scan-link buffers fell by four fifths; the functional ones rose, mostly on
paths into the ranker, which was not traced further. The clock skew of the
registers rose from 30.7 to 48.3 ps with the new netlist; the port skew, which
the sign-off bounds, stayed within its limits (20.6 ps of 47.2 ps).

DRC windows
===========

Each drc run checks 59 of the die's 294 windows. Eight more runs of the drc
check with ``--seed 1`` to ``--seed 8`` (each with its own ``--out``) ran on
the routed GDS of the closure layout. Its DEF is byte for byte the release
run's, and KLayout's layout comparison finds no difference between the two
GDS files, which differ only in their time stamps. Every run passed with no marker outside the stock
rules. ``scripts/drc_windows.py`` placed each run's clips in the window grid:

.. code-block:: text

   build/signoff/full2/drc: 59 windows, 59 not checked before, 59 in all
   build/signoff/drc_seed1/drc: 59 windows, 40 not checked before, 99 in all
   build/signoff/drc_seed2/drc: 59 windows, 30 not checked before, 129 in all
   build/signoff/drc_seed3/drc: 59 windows, 22 not checked before, 151 in all
   build/signoff/drc_seed4/drc: 59 windows, 13 not checked before, 164 in all
   build/signoff/drc_seed5/drc: 59 windows, 10 not checked before, 174 in all
   build/signoff/drc_seed6/drc: 59 windows, 11 not checked before, 185 in all
   build/signoff/drc_seed7/drc: 59 windows, 7 not checked before, 192 in all
   build/signoff/drc_seed8/drc: 59 windows, 4 not checked before, 196 in all
   distinct windows checked: 196 of 294 (66.7%), 98 unchecked

The draws are not uniform (uniform draws of 59 would have covered about 255
windows in nine runs), so further seeds add few windows. 98 windows have not
been checked by the deck.

Hand-off views on the closure layout
====================================

``make handoff`` and ``make handoff-check`` ran on the closure layout in the
working build, with no change for the new die, at 8 threads in about
11 minutes. Both passed.
The abstract has the new outline of 208.656 x 130.41 um with the same 421
signal pins and 19 M9 straps for each supply net. The parasitics leave out
202 outputs without a load (155 in r08). Both hand-off SDC files read back
with all 420 ports. A plain OpenSTA session finds a path for 822 of the 840
port times in function mode and for 154 in shift mode (168 in r08), and the
helper's own choice of reference register at FF moves them by up to 3.9 ps
(``scan_in[9]``, function mode). The GDS joined the hand-off views after this
run, so its folder holds none. The timing models against flat timing of the
test top:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS model
     - SS flat
     - SS difference
     - FF model
     - FF flat
     - FF difference
   * - input setup needed, worst
     - 217.4
     - 221.3
     - -3.9
     - 104.0
     - 107.8
     - -3.9
   * - input hold needed, worst
     - 140.2
     - 135.2
     - +5.0
     - 100.6
     - 97.8
     - +2.8
   * - clock-to-output, late, worst
     - 459.6
     - 453.8
     - +5.8
     - 241.9
     - 236.5
     - +5.4
   * - clock-to-output, early, worst
     - 298.1
     - 294.1
     - +4.0
     - 164.6
     - 160.6
     - +4.0
   * - clock latency, late
     - 253.9
     - 261.6
     - -7.7
     - 148.2
     - 150.7
     - -2.5
   * - clock latency, early
     - 133.3
     - 122.6
     - +10.6
     - 87.4
     - 79.1
     - +8.3

No single port differs by more than 6.1 ps (``scan_out[5]``, late
clock-to-output at SS), against 6.4 ps in r08, and the four tied outputs
are constants at the top with the model and flat. The model's late clock
latency at SS rose from 239.3 to 253.9 ps with the new tree, in step with
the flat figure (246.4 to 261.6 ps).

.. code-block:: text

   PASS  models within 10.0 ps of flat timing at every port, at both corners

Release run
===========

Commit fdd6b68 was cloned into an empty folder under /var/cache, and ``make
signoff`` ran there from nothing: synthesis and the flow to GDS (about 5
minutes, 3.5 of them in the tree stage), ``signoff run`` (20 minutes), the
own checks and the hand-off views with their check. It ended with exit 0
after 37 min 57 s at 8 threads.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 314 s
   PASS  drc          3 of 3 items passed, 1061 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1086 s
   PASS  mutants      2 of 2 items passed, 1201 s
           note: survivor 105 (control): rtl/pdcch_lane.sv:533: '&x_product_valid' stuck at 1, in the logic of u_lanes.g_lane[0].u_lane.sum_valid
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_demod_cycles=1430 bench_demod_lanes=1 bench_turnaround_cycles=3 synth_cells=65005 die_area_um2=27211 core_area_um2=26096 cell_area_um2=11769 wire_length_um=5.1105e+05 power_mw=60.936 period_ns=0.943 setup_slack_ns=0.041575 hold_slack_ns=0.015692 timed_endpoints=60876 exceptions=2 excepted_endpoints=0 demod_fixed_cycles=-298
   SIGNOFF PASS kokopo_pdcch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in that folder, since the locked files
lie beside the working repository only. Once they were made visible beside
the clone, ``signoff run --only lock`` passed (2 of 2). The own checks on the
same build:

.. code-block:: text

   RESET XCHECK PASS
   PASS  die outline: die 208.656 x 130.410 um, aspect 1.6000; ...
   PASS  scan: 14440 scan flops and 573 clock gates with SE on scan_en, 16 chains from scan_in to scan_out of 902 to 903 flops
   PASS  slots: 2899 slice registers, at most 0.00 um from their slots (limit 2.0)
   floorplan check passed
   PASS  vt_mix: SLVT 13.70% of 74055 logic cells (L 10587, R 53319, SL 10149, SRAM 0); limit 28.0%
   SCAN SHIFT PASS
   ERROR: tb/scan_shift_tb.sv:172: SCAN SHIFT FAIL: 1 of 16 chains        (the seeded fault, as it should)
   PASS  abstract: outline, 421 signal pins, supply pins and obstructions
   PASS  models within 10.0 ps of flat timing at every port, at both corners

The hand-off views, with the GDS, lie in the clone's ``build/flow/handoff/``,
and the model-against-flat table equals the one above to the last digit.
Every figure equals that of the closure runs, and the DEF is byte for byte
the same.

On the same build ``signoff run signoff/kokopo_pdcch.toml --release -j 8``
took 19 min 57 s and gave::

   SIGNOFF PASS kokopo_pdcch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was open for the release bars.

CI
==

``.ci/run`` on a fresh clone with an empty HOME passed in 8 min 7 s at
commit fd9da0c and in 7 min 27 s at commit 88a32cc, after the release
record.

Control-mutant figure
=====================

A later clean-clone ``make signoff`` of commit 5a824a6, the same RTL, found
18 of 20 control mutants caught (90%), with mutant 103 (the metric-CCE load
enable stuck at 1, ``rtl/pdcch_lane_ctrl.sv`` line 457) a survivor beside
105. This record gave 19 of 20 and said the release run drew only 105, which
was wrong: 103 was drawn in both runs. The release run's ``mutants.csv``
still holds the answer::

   103,control,equivalent,,"rtl/pdcch_lane_ctrl.sv:457: 'advance & phase[8]' stuck at 1 ..."
   105,control,survived,,"rtl/pdcch_lane.sv:533: '&x_product_valid' stuck at 1 ..."

The sign-off tries to prove each surviving mutant equivalent with a short
sequential proof under a CPU limit of 20 s, and leaves an equivalent mutant
out of the figure. The proof of 103 finished in the release run (12.3 s of
wall time between its command and its log) and again in a rerun of the check
alone on this machine (``--only mutants``, 8.4 s, 103 equivalent, 105
survived). The proof of 105 never finishes. Where the proof of 103 runs out
of time, as on the machine of the later run, 103 counts as a survivor.

The control figure is therefore 95% (19 of 20) where the proof of 103
finishes and 90% (18 of 20) where it does not; both are above the 70% limit.
Mutant 103 stays a listed survivor either way, since a finished proof under a
time limit on one machine does not close it: the equivalence checker's proof
of it (r06) is still undecided, and no bench run can show it.
