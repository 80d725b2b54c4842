==================================================
r06: the two control mutants that the bench leaves
==================================================

The mutants check at commit 150b6a9 (``signoff run signoff/kokopo_pdcch.toml
--only mutants -j 4``) caught 30 of 30 mutants over all modules and 18 of 20 in
control logic. It named the two survivors as follows.

.. code-block:: text

   note: survivor 103 (control): rtl/pdcch_lane_ctrl.sv:457: 'advance & phase[8]' stuck at 1 in 'advance & phase[8] & set_data.valid', in the logic of u_lanes.metric_cce
   note: survivor 105 (control): rtl/pdcch_lane.sv:533: '&x_product_valid' stuck at 1, in the logic of u_lanes.g_lane[0].u_lane.sum_valid

Cause
=====

We read both modules and found that neither mutant can change an output of
the block, so no bench run can catch them.

Mutant 103 sits on the enable that loads both ``metric_scaled`` and
``metric_cce`` (in the mutated netlist one net drives both registers). The
original loads them at the launch that moves a CCE's last REG set out of its
data period. With the stuck-at they load on every cycle that the last set
stands in the data period. The final load is still the one at the launch, and
``set_data`` changes only at a launch, so both registers hold the original's
values when they are read (``metric_low`` in the next phase 0 and
``metric.cce`` in phase 1). The values that they lose early belong to the
previous CCE, whose metric was read at least five launches before with one
lane. The set that enters
the data period at the launch is a first set or is not valid, so nothing loads
before those reads. A stall, a lost whitening or raw arbitration, or a CCE
right behind the last one only stretches the time in which both designs hold
the same values.

Mutant 105 keeps ``sum_valid`` of lane 0 at 1 from the first advance after a
reset. The x register of the lane then reloads on every advance, and
``x_valid``, the z products, the LLR pair and the lane's LLR word move on every
advance as well, not only for the nine data REs of a REG. Each word is written
to the LLR bank at the advance that follows its ninth pair, because the next
REG's first pair enters at that same advance when REGs run back to back. The
extra shifts therefore land only after a write, and each write takes the
original's nine pairs. The gate and the valid bit only save power.

Probe
=====

To see that the runs do reach both situations, we ran four bench runs on a
copy of the RTL that carried both mutations and counters beside them
(Verilator, with its assertions switched off, because the copy's unique-case
check in the lane fired on the random start state at time 0). This copy had
the stuck-at on ``metric_cce``'s enable alone. Every run still ended in BENCH
PASS, which checks every LLR word and header against the model.

.. list-table::
   :header-rows: 1

   * - run
     - early loads that changed ``metric_cce``
     - metric reads
     - reads that differ from the original
     - extra openings of the x gate
   * - ``test=full``
     - 318
     - 321
     - 0
     - 764
   * - ``test=workload``
     - 127
     - 129
     - 0
     - 107
   * - ``test=backpressure``
     - 159
     - 161
     - 0
     - 134
   * - ``test=small``
     - 146
     - 149
     - 0
     - 863

The x register changed value at only one of those openings in each run (the
first after reset), since ``x_sum`` holds between REs. The probe and its copy
are not committed.

No bench run was added. The full runs already stream CCEs back to back through
the lane with stalls on both macros, as the counts show, and a new run at the
ports can only repeat them without reaching either mutant.

Proofs
======

The equivalence checker first proved the mutant's netlist equal to the mutated
RTL in about 20 s, but against the original RTL it found no relation between
the registers and gave no answer within 600 s, at the ports of the block or of
the lane control (``tools/README.rst``). A miter of the lane control in Yosys
and ABC then stands in (``scripts/mutant_miter.py``, ``make mutant-miters``).
It reads the original and the mutated lane control and lanes side by side,
with every input free and a start of zeros, and treats each RTL clock gate as
the enable of its registers, which it is while ``test_en`` is low. Signal
correspondence merges what the copies share, and a property-directed search
then decides whether the miter's output can rise.

.. list-table::
   :header-rows: 1

   * - mutation
     - flops before and after merging
     - result
   * - ``metric_cce`` enable alone stuck
     - 7,919 and 100
     - proved (invariant of 645 clauses at frame 19, 5 s)
   * - ``metric_cce`` loads its CCE plus one, a fault the ports show
     - 7,919 and 100
     - output asserted in frame 169 (230 s)
   * - shared enable stuck, mutant 103
     - 7,919 and 1,065
     - undecided at 900 s and again at 1,500 s
   * - ``sum_valid`` stuck, mutant 105
     - 7,919, and 5,503 after the faster merge (``&scorr``)
     - the script's merge unfinished after 17 minutes; by hand with the faster merge, undecided at 600 s (frame 13)

.. code-block:: text

   Invariant F[19] : 645 clauses with 0 flops (out of 100) (cex = 0, ave = 32.68)
   Property proved.  Time =     5.04 sec
   MITER PROOF PASS metric_cce_enable: no output of pdcch_lane_ctrl differs from the original
   Output 0 of miter "/work/wt_mut/build/miter/metric_cce_plus_one/miter" was asserted in frame 169.  Time =   229.60 sec
   MITER PROOF FAIL metric_cce_plus_one

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - before (150b6a9)
     - after
   * - mutants caught, all modules
     - 30 of 30, 100%
     - 30 of 30, 100%
   * - mutants caught, control logic
     - 18 of 20, 90%
     - 18 of 20, 90%
   * - survivors proved to change no output
     - none
     - none (the narrower ``metric_cce`` mutation is proved)
   * - bench runs
     - 10
     - 10

Lines from the checks after this work (RTL and bench unchanged):

.. code-block:: text

   PASS  bench        13 of 13 items passed, 65 s
   mutants all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   mutants control pass 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)
   coverage lines pass 98.365 % (at least 90), 2045 of 2079 covered
   coverage branches pass 98.212 % (at least 90), 824 of 839 covered

The sign-off still counts both mutants as survivors, and both of its bars
pass.

Open
====

Both mutants stay listed as survivors. The proof for the metric enable covers
the stuck-at on ``metric_cce`` alone, not the drawn mutant that also loads
``metric_scaled``. For mutant 105 and the shared enable the reasoning above
stands, but no tool has decided them. A longer search, or an abstraction that
drops the lane's datapath, was not tried.
