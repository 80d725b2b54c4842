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

Mutant 106 proved equivalent (release 1.5)
==========================================

Mutant 105 of this record is drawn as control mutant 106 from release 1.2 on,
and no mutants check has caught it since. It is now proved, on the RTL of
release 1.3 that release 1.5 also uses (``build/eco13/src``), with
``scripts/mutant_sum_valid_proof.py`` and ``make mutant-proof-sum-valid``.

The two copies in the miter above can differ only in lane 0's back end, from
the x register to the LLR word, so we build a product model that keeps the
lane control once and only that back end twice, the original beside the
mutant. ``x_sum`` stays shared, since its enable reads only
``x_product_valid``. A forward-cone check in Yosys shows that the model is
exact. The 35 flops that ``sum_valid`` reaches all lie in that back end or in
the ``llr_wr_data`` register, and ``llr_wr_data`` is the only output it
reaches. A wrapper compares the two ``llr_wr_data`` registers in every cycle
and adds 78 invariants. Each valid bit of the original back end is a fixed
function of the phase and the valid bits of the three REG sets, and each valid
bit of the mutant is set wherever the original's is. Where the original's
stage is valid, the two stages hold the same data. The newest k pairs of the
two LLR words are equal, with k set by the phase and the set valid bits, and k
is 9 at every write.

ABC's property-directed search (PDR) proves the comparison and the invariants
on this model. A second, substituted form lets each stage of the mutant take
the original's next value wherever an invariant makes their inputs equal. That
changes no reachable state, because the invariants hold in every one, and it
spares the solver the equivalence of the two rows of multipliers. PDR and a
Yosys induction of length 1 then decide it in about a minute. So for every
input sequence the mutant's LLR write data equal the original's in every
cycle, and the mutant changes no output of the lane control or of the block.

The proof assumes ``test_en`` low (scan off), with each clock gate read as the
enable of its registers as in ``scripts/mutant_miter.py``. Both back ends start
in the same state (zeros for PDR), reset is held in the first cycle, and every
other input is free. The induction step holds from any state that meets the
invariants, so that proof also covers any start in which the two back ends
agree. The model needs one lane (``LANES = 1``), and the script stops if
there are more.

The same steps with ``sum_valid`` stuck at 0, which stops lane 0's pairs, must
fail, and they do. A bounded search of the comparison alone finds
``llr_wr_data`` differing in frame 29. The target fails unless every proof is
proved and every one of these steps fails, and an undecided step, a time-out
(1,500 s for each step) or a tool that cannot run fails it too.

.. list-table::
   :header-rows: 1

   * - sum_valid
     - form
     - step
     - result
     - time (s)
   * - stuck at 1 (mutant 106)
     - plain
     - PDR
     - proved (invariant of 5,515 clauses at frame 28)
     - 260
   * - stuck at 1
     - substituted
     - PDR
     - proved
     - 53
   * - stuck at 1
     - substituted
     - Yosys induction
     - proved at length 1
     - 55
   * - stuck at 0
     - plain
     - bounded search of ``llr_wr_data``
     - differs in frame 29
     - 338
   * - stuck at 0
     - plain
     - PDR
     - invariants broken in frame 16
     - 4
   * - stuck at 0
     - substituted
     - PDR
     - invariants broken in frame 15
     - 4
   * - stuck at 0
     - substituted
     - Yosys induction
     - refuted at lengths 1 and 2
     - 64

The target ran in 362 s with 4 jobs on the working tree at 27b0517, of which
building the four models took 24 s (392 s in an earlier run). It is not in CI.

.. code-block:: text

   forward cone of sum_valid: 35 flops, all in lane 0's back end or llr_wr_data; output reached: llr_wr_data
   product models built in 24 s, 78 invariants
   product                       : i/o =  420/    1  lat = 4590  and =  89548  lev = 95
   Invariant F[28] : 5515 clauses with 0 flops (out of 4590) (cex = 0, ave = 3.72)
   Property proved.  Time =   259.28 sec
   ok   stuck at 1, plain form, PDR: proved in 260 s (Property proved.  Time =   259.28 sec)
   ok   stuck at 1, substituted form, PDR: proved in 53 s (Property proved.  Time =    52.68 sec)
   ok   stuck at 1, substituted form, Yosys induction: proved in 55 s (Induction step proven: SUCCESS!)
   ok   stuck at 0 (must fail), plain form, bounded search for differing llr_wr_data: failed in 338 s (Output 0 of miter "differ" was asserted in frame 29. Time =   337.54 sec)
   ok   stuck at 0 (must fail), plain form, PDR: failed in 4 s (Output 0 of miter "product" was asserted in frame 16.  Time =     3.79 sec)
   ok   stuck at 0 (must fail), substituted form, PDR: failed in 4 s (Output 0 of miter "product" was asserted in frame 15.  Time =     3.51 sec)
   ok   stuck at 0 (must fail), substituted form, Yosys induction: failed in 64 s (Reached maximum number of time steps -> proof failed.)
   SUM_VALID PROOF PASS: lane 0's sum_valid stuck at 1 changes no LLR write data, and stuck at 0 is caught, 362 s

To see the target fail, we made the invariant on the newest pairs one pair too
strong (4 + phase pairs instead of 3 + phase). Both PDR runs then stopped
undecided at the limit (frame 20), the induction was refuted in 123 s, and
the target failed after 1,525 s with "3 of 7 steps not as expected". The
forward-cone check failed likewise on a copy of the lane control in which
``llr_wr_valid`` read lane 0's word.

ABC's ``ind -F 2`` also proves the inductive step of the substituted form
(5 s, run by hand), but it checks no base case, so it is not in the target.
The sign-off's mutants check was not rerun, and this target does not change
its count.
