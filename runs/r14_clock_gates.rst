=====================================
r14: clock gates for held registers
=====================================

Sign-off's workload power at TT on release 1.0 (its ``power`` check, with
the activity of the bench's workload run) found register groups that were
clocked in nearly every cycle while they held their value. We put each group
that has a cheap exact enable behind a ``pdcch_clock_gate`` whose test input
is the unit's ``test_en`` (``scan_en`` at the top), and kept the group's
next-state logic as it was. Each enable is true at reset and in every cycle
in which a register of the group can change, so a closed gate only skips an
edge that would have loaded the same value. Every register then holds the
value of release 1.0 in every cycle, from any start state. The control unit
and the ranker's issue unit had no ``test_en`` and take it now.

Gates
=====

The bit counts are the registers of each group in the synthesized netlist
(``make synth`` on commit b89bc77). The power figures are those of the
release 1.0 layout, per group.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - bits
     - 1.0 power, Q/clk
     - enable
   * - ``u_ctrl.u_accept_gate``
     - ``cfg``, ``count_accepted``
     - 142
     - 168 uW (cfg), 0.0000
     - ``!rst_n || accept``
   * - ``u_ctrl.u_status_gate``
     - ``status``
     - 6
     - part of 24 uW, 0.0001
     - ``!rst_n || (status_next != status)``
   * - ``u_solver.u_mask_gate``
     - ``nbr0_mask``, ``nbr1_mask``
     - 64
     - 78 uW, 0.0001
     - ``!rst_n || go || phase[10]``
   * - ``u_ranker.u_issue.u_mask_gate``
     - ``mask``
     - 192
     - 244 uW, 0.0006
     - ``!rst_n || map_valid || read_issue``
   * - ``u_ranker.u_score.u_arrived_gate``
     - ``arrived``
     - 32
     - 76 uW with ``processed``, 0.0002
     - ``!rst_n || start_coreset || metric_valid``
   * - ``u_ranker.u_score.u_processed_gate``
     - ``processed``
     - 32
     - (above)
     - ``!rst_n || start_coreset || load || take_metric``
   * - ``u_ranker.u_score.u_next_gate``
     - ``next_cce``
     - 5
     - part of 24 uW, 0.0001
     - ``!rst_n || (pending_cce != next_cce)``
   * - ``u_ranker.u_list.g_bank[b].u_valid_gate``, two
     - ``entry_valid`` of bank b
     - 16 each
     - 38 uW for both, 0.0001
     - ``!rst_n || clear[b] || (ins_valid && ins_bank == b)``

That is 9 new gates for 505 bits. ``status`` and ``next_cce`` load a value
that is computed every cycle, so their enables compare it with the register
(six and five XOR gates and an OR). The netlist holds 239 gates of the RTL
and 343 that synthesis inferred for 2,563 bits, 65,114 cells, 14,440
registers and 18,424 um2 of Liberty area, with 253 ps of estimated slack.
Release 1.0 was not synthesized again beside it, so the change in cells is
not given.

The Gold generator's ``product`` and ``product_id`` (30 bits, 36 uW, Q/clk
0.001) were not gated. They load every cycle from ``symbol_term`` and the
scrambling ID that ``sequence_index`` selects, and that ID comes from the
configuration copy, which changes at accept and at reset without a signal in
the generator. An exact enable needs delayed copies of ``prepare`` and
``running`` and a sign of a changed configuration, which means new registers
or a new port. Gating them with ``running`` alone would leave other values in
them while the product is unused, which the register-for-register proof
against 1.0 does not allow.

Bench, coverage and mutants
===========================

The figures of this section come from runs on commit e16dcfd, the RTL of
b89bc77 with the coverage exclusions below. ``make signoff-function`` (lock,
design and bench, 4 jobs) passed with 14 of 14 bench items, ``bench_demod_cycles`` 1,430 and a turnaround of 3 cycles, as
in 1.0. The ranker, solver and register unit benches passed too. The
register bench leaves the control unit's new ``test_en`` unconnected, which
the simulator reads as 0.

``make signoff-mutants`` first gave lines 98.7% and branches 98.2%, against
98.5% in 1.0. The three new uncovered branches were the hold arms of
``else if (accept)`` for ``cfg`` and ``count_accepted`` and of
``else if (phase[10])`` for the neighbor masks. Those blocks now see a clock
edge only when the condition or the reset holds, so in functional mode the
arms can never run. They are excluded in the sign-off configuration with
that reason (4 points in ``pdcch_ctrl``, and 4 in ``pdcch_solver``, where the
text also matches the covered ``mul_a1`` select of phase 10, which
lowers the figure). With the exclusions the figures are those of the table. Of the 20 control
mutants, 18 were caught, and 4 more were proved equivalent and replaced.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - this change
   * - lines
     - 98.7%
     - 98.7% (2,108 of 2,136)
   * - branches
     - 98.5%
     - 98.5% (855 of 868)
   * - mutants, all
     - 100%
     - 100%
   * - mutants, control
     - 95% or 90%
     - 90% (18 of 20)

Mutant 107 of the new draw sticks the solver gate's ``phase[10]`` at 1, and
the sign-off proved it changes no output, so it was replaced. The control
survivors are 103 and 105 of 1.0. The short proof of 103 did not finish in
this run, so it counts as a survivor, as the release record describes.

Equivalence
===========

.. list-table::
   :header-rows: 1

   * - proof
     - command
     - verdict
   * - synthesized netlist against the new RTL
     - ``make equiv-synth``
     - exit 0, equivalent, 20 s
   * - new RTL against 1.0, whole block, no reset named
     - ``make equiv-release`` with the first form of the target (the
       project's equivalence job on the synthesized netlist and the 1.0
       files)
     - exit 2, undecided at the 300 s budget
   * - new RTL against 1.0, whole block, reset named
     - ``make equiv-release``
     - exit 2, undecided at the 900 s budget (713 s of search)
   * - ``pdcch_solver`` against 1.0
     - ``make equiv-release RELEASE_TOPS=pdcch_solver``
     - exit 0, equivalent
   * - ``pdcch_ranker`` against 1.0
     - ``make equiv-release RELEASE_TOPS=pdcch_ranker``
     - exit 2, undecided at a 400 s budget (351 s of search, no differing run
       found)
   * - ``pdcch_ranker_issue``, ``pdcch_ranker_score`` and
       ``pdcch_ranker_list`` against 1.0, one proof each
     - ``make equiv-release RELEASE_TOPS="..."``, 400 s budget
     - exit 0, equivalent, each within 20 s
   * - ``pdcch_ctrl`` against 1.0
     - ``make equiv-release RELEASE_TOPS=pdcch_ctrl``, 400 s budget
     - exit 3 in the first run (refused, see below), then exit 0, equivalent
   * - ``pdcch_ctrl`` against a copy of 1.0 whose ``count_accepted`` adds 2
     - the same job on that copy
     - exit 1, not equivalent (the check seen to fail)

Every proof against 1.0 names the reset for 8 cycles and holds the test
input at 0, so each one covers functional mode after a reset. The
whole-block proof found no relation between the registers in its budget,
with 10,007 registers of the golden left unknown, and the proof of the whole
ranker ran out of time too. Each changed module was therefore proved on its
own. The ranker's top module changed only by wiring ``test_en`` to the issue
unit, so the ranker equals 1.0 at its ports because its three changed
modules do. This is an argument from the proofs, not a proof of the ranker
as a whole, and the block as a whole stays undecided. In the first run of
the control unit the checker refused the candidate, because 1.0's unit has
no ``test_en`` (exit 3). The proof script now ties that input low inside a
copy of the netlist, where 1.0's unit lacks it (control and issue).

Not run
=======

* ``signoff run --only rtl,structure,equiv --out build/signoff/rtl`` was
  started on the synthesized netlist and could not run. Each check stopped
  with ``files.def: there is no file build/flow/final.def``, because these
  checks compare the final netlist of a layout, and no layout was built for
  this change.
* Layout, timing and the workload power of the gated design. The enables of
  ``next_cce`` and the issue mask add a compare or the mask's OR tree in
  front of a gate's enable, so their setup at the layout is unchecked, and
  the power saved is not measured.
* Gate-level simulation, the four-state reset check and the scan shift
  bench.
