=====================================================
r05: whitening accuracy where interference dominates
=====================================================

The model's test ``test_solver_whitens_strong_correlation`` was a listed
expected failure. The solver formed the Cholesky term ``t = r11 - |u|^2`` from
``u = R10 ma 2^-ea``, where ma is a table root up to 1.6% off. The error of
``|u|^2`` is then about 3% of ``rho^2 r11``, while t itself is
``r11 (1 - rho^2)``, so the relative error of t and the interferer that leaks
through w10 grow as ``1 / (1 - rho^2)``. A noise correlation of 0.9 is one
interferer about 10 dB above the noise at two antennas, the case the block
exists for. At 0.999 the term t clipped to 1 for 856 of the 2,000
covariances of the survey below.

The second row of ``W = L^-1`` is ``(-R10, r00) / sqrt(r00 D)`` with the
determinant ``D = r00 r11 - |R10|^2``. The solver now forms D exactly from
three 32 x 32 products on the two shared 17 x 17 multipliers, takes its root
with the table root widened to 64-bit inputs, and scales the pair
``(-R10, r00)``, normalized to 16 bits, by ma and then by md (specification,
section Solver). The direction of the row rests on integers and 16-bit roundings only.
The table error now only scales a row, which shows on the diagonal of
``W R W^H`` alike at every correlation. The 12-cycle CCE spacing holds. The
schedule uses 18 of the 24 multiplier slots of a period, and W is ready 15
cycles after the sums instead of 13 (17 to 20 cycles from ``cov_valid`` to
``solved_valid`` in the solver's unit bench).

Whitening error
===============

The whitening error is the largest entry of ``|W R W^H - I|``, as the
specification defines it. The figures come from ``python3
model/whitening_error.py``: 2,000 covariances for each correlation (seed 5), no
diagonal load, the larger diagonal sum from 10^3 to 10^8 and the other within
10 dB. The same script ran against the model of commit 150b6a9 for the
"before" columns and at commit e0b6b72 for "after". The model has not changed
since e0b6b72.

.. list-table::
   :header-rows: 1

   * - correlation
     - median before
     - worst before
     - median after
     - worst after
   * - 0.5
     - 0.0130
     - 0.0813
     - 0.0123
     - 0.0471
   * - 0.9
     - 0.0377
     - 0.599
     - 0.0126
     - 0.0476
   * - 0.98
     - 0.193
     - 37.2
     - 0.0123
     - 0.0459
   * - 0.999
     - 0.885
     - 230,881
     - 0.0125
     - 0.0486

``test_solver_whitens_strong_correlation`` now passes as a strict test, and
``test_solver_whitening_error_at_fixed_correlation`` checks 0.5, 0.9, 0.98 and
0.999 (1,000 covariances each, worst below 0.15, median below 0.02).
``test_solver_second_row_keeps_its_direction`` takes 3,000 covariances with
correlations up to 1 - 10^-6 and power ratios up to 40 dB and finds the row
equal to ``(-R10, r00)`` times one scale within three units of its last bit.
The model's tests went from 42 passed and 1 expected failure to 47 passed.
The bench cases were regenerated. ``small_low_exponent`` now reaches E = 14
rather than 12, so its ``llr_shift`` went from 7 to 3 to keep its LLR shift
(-1) and metric shift (-6) negative.

Area
====

Synthesis at 4 threads (``make synth``, and ``make synth-units`` for the
solver alone), before at 150b6a9 and after at c11de62:

.. code-block:: text

   before: Note: [FLOW-040] 64508 cells, 14404 of them registers, area 18395.9; the period comes to 895 ps under a clock of 943 ps
   after:  Note: [FLOW-040] 64511 cells, 14379 of them registers, area 18365.8; the period comes to 889 ps under a clock of 943 ps

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells, flat
     - 64,508
     - 64,511
   * - registers, flat
     - 14,404
     - 14,379
   * - cell area, flat (um2)
     - 18,395.9
     - 18,365.8
   * - estimated period (ps)
     - 895
     - 889
   * - solver cells, kept apart
     - 7,682
     - 6,459
   * - solver area, kept apart (um2)
     - 1,014.0
     - 884.2

The exact determinant costs a 66-bit accumulator and a wider root. The old
length and carry logic that fitted w10 into 16 bits, the t path and two
33-bit shifters for u are gone, so the solver came out smaller. Two earlier
versions of the new RTL gave 64,252 and 64,704 flat cells, so the flat count
moves by a few hundred cells with small changes elsewhere in the solver. No
solver path is among the 20 worst of synthesis's estimate before repair. In
the first version two solver paths, at -14 and -11 ps, were among them. They
went once the register of D took r00 at the start, so the root lost its input
select, and the shift of w00 was registered with E.

Verification
============

``signoff run signoff/kokopo_pdcch.toml --only lock,design,bench -j 4`` and
``--only mutants,coverage -j 4`` at c11de62:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed
   PASS  bench        13 of 13 items passed
   figures: bench_demod_cycles=1430 bench_demod_lanes=1 bench_turnaround_cycles=3
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 103 (control): rtl/pdcch_lane_ctrl.sv:457: 'advance & phase[8]' stuck at 1 in 'advance & phase[8] & set_data.valid', in the logic of u_lanes.metric_cce
           note: survivor 105 (control): rtl/pdcch_lane.sv:533: '&x_product_valid' stuck at 1, in the logic of u_lanes.g_lane[0].u_lane.sum_valid

.. list-table::
   :header-rows: 1

   * - figure
     - before (r04)
     - after
   * - line coverage
     - 98.4%
     - 98.7% (2,055 of 2,083)
   * - branch coverage
     - 98.2%
     - 98.5% (836 of 849)
   * - mutants caught, all
     - 100%
     - 100% (30 of 30)
   * - mutants caught, control
     - 90%
     - 90% (18 of 20)

Three of the drawn mutants sit in the solver, the root and the multipliers
(the clamp of E to ea, the second multiplier's accumulate, one bit of the
root's input), and the bench caught all three. The two survivors are the lane
mutants that the README already lists. A run at 1bf1644, before the shift
clamp went, drew other mutants and caught 19 of 20 control mutants. The
uncovered solver lines are the two clips named below. ``make reset-xcheck``
printed ``RESET XCHECK PASS``.

The solver's unit bench (``tb/unit/solver/run.sh``) passes for seeds 1 to 6,
with 618 to 701 solved CCEs each compared bit for bit, and fails as it must
with ``--corrupt 300``. It now drives covariances with correlations up to
1 - 10^-7 and corners for D at and below 0, D near 2^64 and r00 at 2^31. Seed 1
reaches D clamped to 1 in 90 CCEs, Ly = 16 in 327, a saturated row in 90, E
held at ea in 62 and E at 0 in 57. The bench's check that no solver write is
still pending when the next CCE's record is taken now looks at phase 12, where
the record is copied, and it passed. An assertion in the solver holds the row
shift below 32, a bound that follows from D being below ``r00 2^32``. It was
seen to fail on the unit bench with the bound lowered to 20.

Open
====

* Layout, the equivalence check, gate-level simulation, the rest of the
  sign-off and the own checks other than the reset check have not run on this
  RTL. The README's sign-off figures are still those of 41079ac.
* ``flow/slices.tcl`` still names the solver registers ``t_clip`` and
  ``mant_b``, which are gone. Its stage still finds ``mant_a``, so it only
  reports them, but the new ``det`` register has no column.
* The top-level bench never reaches the clips of r00 and r11 at 2^32 - 1,
  which the specification's sums cannot reach. Coverage lists both branches
  and the unit bench reaches them.
* Beyond 10 dB between the antennas the shared exponent leaves the smaller
  diagonal entry few bits (w00 = 1 at 35 dB in the direction test, a whitening
  error of about 1). The old arithmetic had the same limit and gave 7.9 on that
  covariance. The specification's limit covers 10 dB only.
