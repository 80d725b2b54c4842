=============
Design review
=============

The plan was reviewed twice before design work, by reviewers who saw only the
requirements and the plan and worked concrete cases through it by hand. Each
finding below gives the failing case, its severity, the fix that went into the
specification, and the bench run or flow run that covers it. Bench runs are
named by their plusargs (``+test=NAME``).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - LLR words left in CCE order. A 3-symbol non-interleaved CORESET with an AL-2 candidate on CCEs 0 and 1 sends all six REGs of CCE 0 first, so 10 of 12 words are misplaced and every CRC fails.
     - high
     - Words are stored by physical REG position and the issue walks a membership mask of the candidate's REGs in ascending position (symbol, then RB).
     - every run compares each ``dec_llr`` word with the model; ``small`` covers AL 1 to 16 on 1, 2 and 3 symbols, interleaved and not
   * - 2
     - One configuration copy and one ranker list served two overlapping CORESETs, so B's start overwrote A's table and B's candidates evicted A's.
     - high
     - A start stays pending until the input stage is free; the configuration is copied before ``fft_ready`` rises; the ranker keeps a list, an occupied mask and a table copy per LLR bank.
     - ``backpressure`` (back-to-back CORESETs, slow decoder), ``workload``
   * - 3
     - Demodulation took about 917 cycles with interleaving (L 6, R 2, shift 31) because lanes waited for CCEs in fixed order; the single-port whitening macro was saturated with three lanes; g = W h had no multiplier.
     - high
     - Lanes take CCEs in solve order; the completing REG's sums go straight to the solver; two time-shared multipliers per lane compute g; the limit is ``demod_cycles - 1728 / lanes <= 36``.
     - ``workload`` prints ``demod_cycles`` for every full CORESET; the worst interleaver settings are full cases
   * - 4
     - A registered ready on the decoder channels loses or repeats a word when the decoder toggles ready inside a 96-word candidate.
     - high
     - ``dec_req_ready`` and ``dec_llr_ready`` drive their output registers' enables directly, with those registers at the east edge.
     - ``backpressure`` (random ready on every decoder channel); placed timing of those paths
   * - 5
     - Three lanes in step wrote LLR macros (0, 1, 0), two requests on one single-port macro in one cycle.
     - medium
     - One bank per macro; each lane writes through a holding register in its own slot.
     - assertion in ``pdcch_llr_mem`` (no bank written and read in one cycle) in every run
   * - 6
     - A core reset mid-candidate left the decoder with a partial packet or a stale result.
     - high
     - The decoder port never withdraws a valid: an open candidate is finished with zero words, the owed result is taken and dropped, and a generation bit in the tag marks results from before the reset.
     - ``core_reset`` (reset during LLR words with ready low, and between the last word and the result)
   * - 7
     - Resets created a spurious start: an AXI reset cleared the start toggle, a core reset cleared the core's copy, and a start during a core reset was acted on afterwards.
     - high
     - While either reset is active each side loads its copy of the other's toggles; a start during a core reset is ignored and flagged.
     - ``core_reset``, ``axi_reset``, ``reset_len`` (resets in each cycle of a start and a done transfer)
   * - 8
     - Static IR drop over the macro row scaled to about 4.8% against 3% with feeds 50 um apart.
     - high
     - M8 and M9 straps sized for the macro row; feeds at assumed 50 um bump sites, stated in the integration notes.
     - sign-off ``ir`` with those sources: 2.21% worst rail (``runs/r04_signoff.rst``)
   * - 9
     - The outline did not hold the lanes: 0.143 um2 a cell underestimated the multiplier rows and scan flops.
     - medium
     - 0.18 um2 a cell; the carry-save pair is registered instead of every row; the macro-row width is budgeted; the outline comes from the first synthesis.
     - first synthesis and placement records in runs/ (``r01_first_synthesis.rst``, ``one_lane_layout.rst``)
   * - 10
     - Hold repair at the SRAM inputs was not budgeted: 901 inputs need 2 to 5 buffers each at FF.
     - medium
     - SRAM clock pins about 40 ps early; the remaining buffers counted in cells and channel widths.
     - clock tree and hold repair: SRAM clock pins 40 ps early, 5,054 hold buffers (``runs/full_pass.rst``)
   * - 11
     - Two clock ports gave the crossings no common path, so 5% OCV left about +1 ps of hold slack at FF.
     - medium
     - One clock port; ``axi_clk`` is made by a clock gate from ``clk``, enabled by the registered ``axi_clk_en``.
     - sign-off timing: hold at FF +11.6 ps on every path (``runs/r04_signoff.rst``)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - If ``axi_clk_en`` marks the AXI edges themselves, its register opens the gate one ``clk`` edge late, so the block's ``axi_clk`` rises half an AXI period after the master's clock and a write is taken twice.
     - high
     - ``axi_clk_en`` is sampled high by the ``clk`` edge one before each AXI edge, so the registered enable passes the AXI edge itself.
     - every run: the bench's AXI master runs on its own divided clock, not on the block's ``axi_clk``; ``axi``
   * - 2
     - Decoder-port state must survive ``rst_n`` alone, so nothing cleared it at power-up, and a random owed-result flag could hang issue for ever.
     - high
     - That state is cleared while both resets are active. Both resets are required together at power-up and whenever the decoder is reset.
     - ``reset_len`` (both resets together from a random start state)
   * - 3
     - A start waited only for the input stage, so a next CORESET could overwrite raw data and whitening matrices still being demodulated, or an LLR bank still being issued.
     - high
     - A start is accepted only when the lanes have finished the previous CORESET and the next bank is completely issued and free.
     - ``start_rules`` (a third CORESET waits while both banks hold candidates), ``backpressure``
   * - 4
     - After a core reset mid-CORESET, leftover REs held by the FFT were taken as the start of the next CORESET.
     - high
     - A stream flag ``fft_first``; after a start the block drops REs until one carries it.
     - ``fft_leftover`` (the FFT source is not reset)
   * - 5
     - A start pending across an AXI reset could run with reset-value configuration.
     - medium
     - An AXI reset cancels a start that has not been accepted, including the core's pending flag.
     - ``axi_reset`` (one CORESET active and another pending)

Checked and found sound: the raw-macro map (no lane conflict for 1 to 3 lanes,
240 of 256 words), the macro capacities, the four-cycle turnaround, the port
budgets against the mean clock arrival, the SRAM read and write setup paths and
the edge pin counts.

Implementation review
=====================

After the first sign-off at RTL freeze (commit 41079ac) the README, the run
records, the documents, the constraints, the flow scripts and the two layout
pictures were read again, without running the flow. Findings 5 and 6 changed
the RTL after the freeze, each in commits of its own that name the reason.
The closure and release runs that cover the rest are recorded in
``runs/r10_release.rst``. Findings 9 to 11 come from the workload power of
release 1.0 and put clock gates on register groups that hold in nearly every
cycle, one commit for each unit, with every register value unchanged
(``runs/r14_clock_gates.rst``). The Gold generator's ``product`` and
``product_id`` (30 bits, 36 uW) stay ungated, since no enable of a few gates
covers every cycle in which they change.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The core was 1.6:1 but the die, which integration sees, was 208.656 x 132.03 um (1.580:1), since the 2.16 um margin was equal on all four sides.
     - high
     - The north margin is two rows, so the die is 208.656 x 130.41 um, exactly 1.6:1 and 27,211 um2; the core, the macro row, the tracks and the grid are unchanged. The floorplan check measures the die's aspect ratio.
     - ``scripts/check_floorplan.py`` (failed on the old die at 1.580), r09, r10
   * - 2
     - Hold repair put 5,054 buffers into the block, 3,795 of them on scan links, because the chains were stitched by location and neighbours hung on different clock leaves.
     - medium
     - The chains are restitched after the tree by clock leaf, 16 chains of unchanged length; hold repair aims 18 ps above the hold uncertainty.
     - r09 (5,587 scan-link buffers fall to 1,165 on one netlist and margin), scan shift on the routed netlist, r10
   * - 3
     - The flow's drop analysis read 10.1% and 14.7% against the sign-off's 1.27% and 2.21%.
     - medium
     - The cause is the power and supply that the flow takes (vectorless at the slow corner, 127 mW at 0.63 V, against the workload's 60.7 mW at 0.70 V). On the sign-off's terms the two agree within 0.24 mV on VDD and 1.1 mV on VSS. The rails beyond the last M7 strap at the west and east core edges were fed from one end, so each edge got one more strap.
     - ``make ir-compare``, r07; sign-off ``ir`` in r10
   * - 4
     - Two control mutants survived: the metric-CCE load enable of the lane control and the lane's ``sum_valid``, both stuck at 1.
     - medium
     - None in the design. Neither mutant can change an output: the early metric loads repeat the values of the launch load, and the extra shifts of lane 0's LLR word come only after its write. A miter of the lane control proved the narrower form that sticks the ``metric_cce`` enable alone; the equivalence checker (600 s) and the miter (1,500 s) left both drawn mutants undecided, so they stay listed survivors. The closure run drew other control mutants and only ``sum_valid`` survived (19 of 20).
     - r06 (a probe over four bench runs, the proof attempts), ``make mutant-proofs``, ``make mutant-miters``; still open
   * - 5
     - The DMRS pilot index counted from the CORESET's first RB, which is right only for CORESET 0. A UE-specific CORESET at CRB 48 was descrambled with the wrong part of each sequence, serving and neighbor alike, and no N_ID or c_init set by software can shift it (TS 38.211, section 7.4.1.3.2).
     - high
     - ``CORESET2`` holds ``start_crb`` and ``coreset_zero``; the Gold generator advances its prepared states by 6 ``start_crb`` steps before each symbol. Frequency allocations with gaps stay unsupported, a listed limitation.
     - model tests against the standard's reference point; ``small`` and ``dmrs`` (CRB 48, last RB at CRB 274, a 255-RB jump over 6-RB symbols, CORESET 0 with ``start_crb`` 48)
   * - 6
     - Whitening lost its accuracy above a noise correlation of about 0.9, because t = r11 - \|u\|^2 was formed from a u rounded to the table root. The model's test of it was an expected failure.
     - high
     - The second row of W is formed from the exact determinant, D = r00 r11 - \|R10\|^2, on the shared multipliers. The worst whitening error at correlations 0.9, 0.98 and 0.999 fell from 0.599, 37.2 and 230,881 to 0.048, 0.046 and 0.049.
     - ``test_solver_whitens_strong_correlation`` (now strict) and ``test_solver_whitening_error_at_fixed_correlation``, the solver's unit bench, r05
   * - 7
     - The specification and the README still gave the first estimate of about 52,000 cells.
     - low
     - The specification's Units section gives the planned size with one lane, about 65,000 synthesized and 75,000 placed cells, and each unit against its first estimate with the reason.
     - ``doc/plan.rst``, README
   * - 8
     - ``axi_clk`` was declared as ``clk`` divided by two, with a 50% duty cycle, while the gate passes one ``clk`` pulse in two.
     - low
     - The functional constraints declare ``-edges {1 2 5}``, and the hand-off constraints are written from them. No register or latch acts on the falling edge of ``axi_clk``, as the specification's Clocking section states.
     - sign-off ``sdc``, ``clocks`` and ``slack`` in r10
   * - 9
     - Sign-off's workload power at TT on release 1.0: the control unit's ``cfg`` (134 bits, 168 uW) and ``count_accepted`` and ``status`` (14 bits, part of 24 uW) were clocked in nearly every cycle, with Q toggling on under 0.01% of clock edges.
     - low
     - ``cfg`` and ``count_accepted`` sit behind a clock gate that is open at reset or accept, ``status`` behind one that is open at reset or when its next value differs. The next-state logic is unchanged.
     - bench, coverage and mutants; the unit proved equal to release 1.0 at its ports after a reset (r14)
   * - 10
     - Sign-off's workload power at TT on release 1.0: the solver's ``nbr0_mask`` and ``nbr1_mask`` (64 bits, 78 uW) were clocked in nearly every cycle while they held.
     - low
     - One clock gate, open at reset, ``go`` and phase 10.
     - bench, coverage and mutants; the solver proved equal to release 1.0 at its ports after a reset (r14)
   * - 11
     - Sign-off's workload power at TT on release 1.0: the ranker's membership mask (192 bits, 244 uW), ``arrived`` and ``processed`` (64 bits, 76 uW), the lists' ``entry_valid`` (32 bits, 38 uW) and ``next_cce`` (5 bits) were clocked in nearly every cycle while they held.
     - low
     - Six clock gates, each open at reset and in the cycles in which its group can change. The next-state logic is unchanged.
     - bench, coverage and mutants; the issue, scoring and list modules each proved equal to release 1.0 after a reset, the whole ranker and the block undecided (r14)

Release review
==============

Release 1.0 (commit fdd6b68) was read as a chip integrator would receive it,
with one clean-clone ``make signoff`` of commit 5a824a6. Finding 5 opened the
power recovery of release 1.1 (``runs/r13_power_breakdown.rst``,
``runs/r15_power_recovery.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The abstract's M9 obstruction covered the block's own 38 supply straps, so a top's power router could not land a strap or a via on them.
     - high
     - M9 is obstructed only between the straps, with each strap's column free and 1 um clear. The test top of ``make handoff-check`` lays an M8/M9 grid that lands on every strap.
     - ``scripts/check_abstract.py`` (failed on the 1.0 abstract, 38 pins named), the test top's pin check (failed on the 1.0 abstract and on a grid with a strap left out), r11
   * - 2
     - In plain OpenSTA the shift-mode hand-off SDC gave a path to 154 of 840 port times. An ICG whose SE or ENA is held at 1 loses its rising edge there, since its unconditional arc is dropped once a conditional one holds.
     - medium
     - The shift-mode hand-off SDC declares the gates' test pins don't-care (``set_logic_dc``), and 822 port times have a path in both modes. The other 18 reach no endpoint or are tied.
     - ``make icg-case`` (the smallest case), the read-back check (failed on the 1.0 SDC), r12
   * - 3
     - The README said "tagged v1.0", but a clone of the repository holds no tags.
     - low
     - The README had a Releases table (from release 1.5 in doc/releases.rst) that names each release by its commit, and each release record names its commit.
     - doc/releases.rst, r10, r16
   * - 4
     - The design review named a run record that does not exist, and two records named a removed script.
     - low
     - The paths are corrected. ``make check`` fails on a named repository file that does not exist.
     - ``scripts/check_doc_paths.py`` (found these three)
   * - 5
     - The functional hold buffers rose from 1,249 to 2,430 and the register skew from 30.7 to 48.3 ps, untraced.
     - medium
     - Traced: the ungated registers alone spread over 44.7 ps, 1,000 functional buffers covered the SRAMs' 50 ps hold, and 235 same-leaf endpoints were padded only by the 18 ps margin. Hold repair before routing keeps no margin, a routed ECO repairs to 5 ps on extracted wires, the repairs price the workload power and the tree aims at a 60 ps slew.
     - r13, r15, r16
   * - 6
     - The control-mutant figure was 95% in the release run and 90% in a later one of the same RTL.
     - low
     - None in the design: the sign-off proves mutant 103 equivalent only when its short proof finishes within its time limit. The README and r10 give both figures with the reason. Mutant 103 stays a listed survivor.
     - r10 (section Control-mutant figure), a rerun of the mutants check

Release 1.1 review
==================

Release 1.1 (commit e5ced94) was read as a chip integrator would receive it,
and one clean-clone ``make signoff`` of commit 722442c (same RTL and flow)
repeated every figure of the release column. Its ``build/flow/final.def`` had
sha256 0ce8adc9...a595, which ``make`` rebuilds at release 1.2 (r17).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Sign-off's netlist-to-RTL proof rested 264 of 44,467 compare points on random cycles at release 1.1 (``u_chest.u_gold.product[10..12]`` and what they feed), where release 1.0 proved every point.
     - medium
     - Cause found, no flow step to avoid. The Gold generator's product logic in the 1.1 layout is the synthesized cone (252 cells) with two repair buffers; the layout's repair did not rebuild it. Flat synthesis gives this cone a different structure in each run of the same script (the 1.0 RTL synthesized again: 257 cells with 37 full adders; 1.1: 252 with 36), though ``pdcch_gold.sv``, the synthesis script and the constraints did not change from 1.0 to 1.1, so the proof's success on the product depends on the structure that synthesis happens to give. The ECO keeps the base layout's logic outside the patched registers' cones, so it can neither restore nor lose that proof. The ECO's ``equiv`` and ``rtl`` results name their unproved points in r17.
     - r17
   * - 2
     - The README's "Closed and open" said that the clock-gated RTL "has no layout yet", while release 1.1 is that layout.
     - low
     - Sentence removed.
     - README
   * - 3
     - The README and r16 called the release run a clean clone of e5ced94, while r16 also says the clone was made and built at 2fa2ed3 and fast-forwarded to e5ced94.
     - low
     - The README says exactly that, and names the clean-clone repeat of 722442c with equal figures.
     - README
   * - 4
     - The hold-buffer target of release 1.1 (1,640) stays missed at 2,125. The three attempts moved margins and tree settings; the cause the record names, the skew between clock-gate branches with 823 functional endpoints between them, was not attacked.
     - medium
     - None in release 1.2, which changes no clock-tree setting. The README lists the cause as named but not attacked; balancing the gate branches is later work.
     - README (open items)

ECO review
==========

The ECO plan of release 1.2 (``doc/eco.rst``, with the new text of
doc/plan.rst, "Frequency allocation") was reviewed before the RTL patch by a
reviewer who saw only the requirements, the plan and the ECO plan, and worked
the failing cases below through it by hand. The bench runs named in the last
column are parts of the bench patch's ``+test=gaps`` run (``+gap=NAME`` runs
one part), each with its case file in ``tests/cases/``, for example
``tests/cases/gap_reset.hex``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Gap distance. The plan's first text advanced the states by the clear groups of a gap alone, while the prepared states stand at the previous load point, so the jump must count the set groups of the run as well.
     - high
     - The specification gives the distance as ``6 (g_next - g_load)`` RBs, run and gap together, with the jump times of the widest span (264 RBs, 24 cycles).
     - gap_one, gap_alternate, gap_wide, gap_span
   * - 2
     - Bitmap reset. ``CORESET3`` and ``CORESET4`` sit behind a clock gate whose enable was only a committed write, so the reset value of all ones would never be clocked in.
     - high
     - The gate's enable includes the reset, as for every gated register group of release 1.1.
     - the register part of ``+test=gaps`` (reset values 0x1FFF and all ones, byte strobes, an AXI reset restoring all ones), the reset x-check on the patched RTL
   * - 3
     - Core reset during a jump. A walker or a jump counter left running after a core reset would load stale states into the next CORESET.
     - high
     - The walker, the gap buffer and the jump counters are reset with the core, and the walker starts only at an accepted start.
     - gap_reset: a core reset at 7 points from a jump's start to just after its end, each followed by an AXI write and read in the first cycle after the reset and a full rerun
   * - 4
     - ``map_error`` from the core to ``FLAGS``. A level set in the channel estimator would be lost or doubled across a core or AXI reset.
     - medium
     - The flag travels as a toggle with its own owed and wait stage in the control unit, like ``stream_error``, and the specification says when a reset drops it.
     - gap_map_error
   * - 5
     - Trailing clear groups. With the last group absent the walker would take the clear groups after the last set group for a gap and prepare a jump that no RB needs.
     - medium
     - A run ends when its RB count reaches n_rb; clear groups after it are never a gap.
     - gap_ends
   * - 6
     - Longest jump against the RE rate, at the widest span with ``start_crb`` near 274.
     - medium
     - None needed. A distance below 270 RBs takes at most 27 jump cycles, a c_init prepare at most 51, and load points lie at least 72 cycles apart, so ``fft_ready`` never drops for a gap. The first RE of a gapped CORESET may come up to 95 cycles after the accept (specified).
     - gap_span (groups 0 and 44, ending at CRB 274), the gapped sustained workload, and the bench's monitor that ``fft_ready`` never drops inside a CORESET
   * - 7
     - Bitmap written while a CORESET is in flight.
     - medium
     - The bitmap is part of the configuration record and is copied at accept, so a write acts from the next start.
     - gap_inflight (writes during the count and during the REs, and while the next start is pending)
   * - 8
     - CORESET 0 with a bitmap written.
     - low
     - ``coreset_zero`` ignores the bitmap, since CORESET 0 is always contiguous.
     - gap_coreset0
   * - 9
     - Neighbor sequences across a gap.
     - medium
     - The three x2 states of the generator advance together in every jump, so both neighbor sequences follow the serving cell's index.
     - gap_neighbors
   * - 10
     - Identification. Software cannot tell release 1.2 from 1.1 by ``ID``, which the locked bench reads as 0x4B50_0001.
     - low
     - ``ID`` stays, since the locked bench reads it. Software tells release 1.2 by ``CORESET3``, which reads 0x1FFF after reset where release 1.1 answers an unmapped address.
     - the register part of ``+test=gaps``
   * - 11
     - Room on the frozen layout beside the channel estimator and the register file.
     - low
     - None needed: placement utilization is 56.8%, and the ECO places its cells legally with every existing cell locked.
     - r17 (cells moved, largest displacement)
   * - 12
     - Synthesis of the whole patched RTL gives other logic in units the patch does not touch, because flat synthesis fills don't-care logic differently in each run.
     - medium
     - The ECO netlist is the base layout netlist with the cones of the patched units' registers from the new synthesis, and nothing else changes.
     - sign-off ``equiv`` and ``rtl`` on the ECO (r17)

Release 1.2 review
==================

Release 1.2 (commit 8058dad) was read as an integrator would receive it, and
a clean-clone ``make signoff`` of commit 2012336 repeated it: both sign-offs
passed, release 1.1's ``final.def`` had sha256 0ce8adc9...a595 and release
1.2's 16223026...a38d, which ``make`` rebuilds at release 1.3
(``eco/released_layouts.txt``). Run r18 is the release run of 1.3
(``runs/r18_release_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The ECO's changed logic was not proved against the patched RTL: ``equiv`` relates the ECO layout only to the netlist that the ECO built, and ``rtl`` is not a full proof. The project's own equivalence check was never run on an ECO netlist.
     - medium
     - ``make equiv-ecos`` runs it on the routed netlists of release 1.2, of the spare base (against 1.2's RTL) and of the metal ECO (against 1.3's), as part of ``make signoff``, and writes the points by unit with their causes. None is proved: the checker ends undecided (exit 2, "no relation between the registers was found"), because these netlists hold the logic of two synthesis runs (the base's in the units that the patch leaves alone, the ECO synthesis's in the patched cones) while the hints describe one run. 653 registers stay without partner, the first of them the split multiplier products of ``u_intf`` and of the lane. The ECO's synthesized netlist alone is proved in 28 s, and so is the base's routed netlist. The settings tried are listed in ``tools/README.rst`` (ECO netlists). On a copy with one gate's pins swapped the check also ends undecided, so on these netlists it cannot tell a fault from a missing proof. Open, listed in ``signoff/pending`` and the README.
     - ``make equiv-ecos`` (r18)
   * - 2
     - The Release 1.1 review's row 1 and the README explained the ``rtl`` check's undecided points by the Gold generator's product, which the first names of the check's note suggested.
     - medium
     - Corrected from the check's ``points.txt`` (release 1.2's configuration, 262 of 44,995 points): ``u_intf`` ``low_half`` 53, ``high_half`` 49, ``sum_x`` 11; the lane's ``z_re`` 26 and ``z_im`` 30; the solver's two multipliers 77; the REG map sums 8; the Gold ``product`` 8. Every group is a product or a sum of products, and 254 of the 262 have no cell of the ECO's cones in their inputs, so they are release 1.1's layout logic. The check stops at a fixed conflict limit: ``patience = 10`` gave the same 262 points, and ``[[retimed]]`` can only move points onto random runs, so no setting decides them and the 1.3 configurations keep release 1.2's. The figure varies from run to run (r17 490; 262 and 263 in runs alone; 490 in a run that shared the machine with another sign-off).
     - sign-off ``rtl`` of both 1.3 layouts (r18)
   * - 3
     - ``signoff run --release`` was not run on release 1.2.
     - low
     - Run on the released configuration of 1.3, the metal ECO's.
     - r18
   * - 4
     - Release 1.2 rerouted 2,898 nets, 3.7% against 3%, after two attempts.
     - medium
     - Third attempt, on release 1.3's stages: held-wire routing (``eco/held_route.tcl``), in which every other net's wiring is fixed special wiring. The spare base reroutes only its 146 tie nets, and the metal ECO 4 nets, with 0 other nets changed (``eco/held_check.py``). Release 1.2's figure stays as recorded.
     - ``make spares-own-checks`` and ``metal-own-checks``; sign-off ``[frozen]`` (r18)
   * - 5
     - The ECO's floorplan check failed its utilization item by design, since the requirement is a starting utilization on an outline that is now frozen.
     - low
     - The specification (Floorplan) now says that a layout on the frozen outline reports the figure beside the base's 56.76% and must stay at or below 60%, and that spare cells count apart. The floorplan check takes ``--frozen-outline``, and release 1.2's own check passes at 57.47%.
     - ``make eco-own-checks``, ``spares-own-checks``, ``metal-own-checks``
   * - 6
     - Register clock skew rose from 33.8 to 62.3 ps at release 1.2, and the record did not name the sinks.
     - low
     - With the clock arrivals of ``flow/clock_skew.tcl`` on the metal ECO's sign-off extraction at SS, the earliest register is the release 1.2 ECO's ``u_chest.next_distance[0]`` (241.9 ps), alone on ``eco_clockgate_220``, a copy of a new clock gate placed beside it, 10 ps ahead of every other register. The latest are the base register file's ``u_regs.coreset1_q`` bits behind ``clockgate$_92`` (up to 310.9 ps). Without that one ECO register the spread is 59.1 ps, between base registers. Release 1.3 changes no clock net: the tree is frozen and the spare flops are tied off it, so the figure stays at 62.2 ps. The same table was not made for release 1.1.
     - sign-off ``clocks`` and ``[frozen]`` clock_tree of both 1.3 layouts (r18)

Release 1.3 ECO review
======================

The spare plan (doc/plan.rst, "Spare cells") and the ECO plan of release 1.3
(``doc/eco_1_3.rst``) were reviewed together before the RTL patch by a
reviewer who saw only the requirements, the plan, the interface specification
and the ECO plan, and worked the cases below through them. The fixes went
into those documents before the patch. Run r18 is the release run of 1.3
(``runs/r18_release_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Polarity of the edit. The ECO plan gave ``net2919`` as ``fft_ready`` and the cone after the OA211 as non-inverting, which contradicts ``remaining_next > fft_ready``. If ``A2`` carried ``~fft_ready``, the AND2 would compute ``fft_valid & ~fft_ready``.
     - medium
     - The plan now traces the polarity from the netlist: ``net2919`` is the register's ``QN`` through an inverter, and the OA211 reaches the register through an inverter and ``B3`` of the OA331. Sign-off's ``rtl`` check proves the metal ECO's next state of ``u_chest.fft_ready`` against the patched RTL (it is not among the 263 points that rest on random cycles); the project's own check leaves the whole netlist undecided (Release 1.2 review, row 1).
     - sign-off ``rtl`` of the metal ECO; ``+test=ready_last`` on the RTL and in sign-off's gate-level runs (r18)
   * - 2
     - Hold of the new path. ``fft_valid`` becomes a new startpoint of the ``fft_ready`` register, and its hold depends on the minimum input delay, which the plan did not give.
     - medium
     - The ECO plan gives the minimum input delay (0 in both modes) and compares the new path with the existing one from ``fft_valid`` into the input register, which it contains. The run record gives this endpoint's slack at SS and FF in both modes.
     - the metal ECO's sign-off ``slack`` (r18)
   * - 3
     - A spare flop hung on the nearest leaf can land on a leaf behind another clock gate, or of ``axi_clk``, and the held routing of that leaf changes the delay of every sink on it.
     - medium
     - The specification requires a leaf of the same clock and clock-gate enable as the logic that the flop joins, and hold sign-off at every sink of that leaf, with the leaf's skew, delay and slew in the fix's record.
     - the later fix's sign-off; no fix of release 1.3 uses a spare flop
   * - 4
     - A spare flop linked into a chain with its scan enable still tied low captures D during shift and breaks the chain.
     - medium
     - The specification lists the four pins a fix must connect (clock, scan enable, scan input and output), and says the scan checks count a used spare flop as a chained register.
     - the scan shift run on the later fix's netlist
   * - 5
     - The centre line of the double channel between raw 1 and raw 2 was given as 2.16 um from either pin edge, which for an 8.64 um channel is not its centre.
     - low
     - The specification gives the band: the middle 4.3 um of the channel, at least 2.16 um from either pin edge. ``scripts/check_spares.py`` checks it.
     - ``make spares-check`` (r18)
   * - 6
     - The reach bar is on cluster centres, and nothing limits how far a spare lands from its centre.
     - low
     - ``scripts/check_spares.py`` also gives, for each spare kind, the farthest logic cell from a spare of that kind, and the largest spread of a cluster. The bar stays on the centres, and r18 gives both figures.
     - ``make spares-check`` (r18)
   * - 7
     - The tie rule chose the leakier tie for AOI21 and OAI21: tied low, the AOI21's B pull-down is a single off device.
     - low
     - Ties swapped: AOI21 inputs high and OAI21 inputs low, so every off path of both gates runs through two devices in series.
     - ``make spares-check`` checks each spare's tie
   * - 8
     - The classes of the release 1.2 ECO's cells covered 1,198 of 1,240, and the cluster mix does not follow their shares.
     - low
     - The specification lists all 1,240 by class and says that the mix is a judgement: most buffers and many gates came from timing repair and cone copies, which a metal-only fix does not make.
     - doc/plan.rst
   * - 9
     - The plan gave no cluster count, area or leakage, and left spares out of the utilization figure although the 60% cap keeps room in the rows.
     - low
     - The specification gives 73 clusters and 126.7 um2, and the floorplan check prints the spares' area and share beside the figure. Their leakage is in r18.
     - ``make spares-own-checks`` (r18)
   * - 10
     - A used spare keeps its name, so ``get_cells spare_*`` cannot tell it from a free one, and the tie names broke the naming pattern.
     - low
     - A spare is free exactly while its inputs are on its cluster's tie nets and its output is open; ``scripts/check_spares.py`` counts free and used spares by that rule and names the used ones. Ties are named ``spare_<cluster>_tiehix1_0`` and ``spare_<cluster>_tielox1_0``.
     - ``make metal-spares-check`` (r18)
   * - 11
     - The interface specification says every input is registered before it fans out, but after the edit ``fft_valid`` also reaches the ``fft_ready`` register through gates.
     - low
     - ``fft_valid`` joins the listed exceptions, with its budget.
     - doc/interface.rst
   * - 12
     - Release 1.2's ``fft_ready`` alternated low and high while the last RE was owed and not offered, not low for one cycle; and the new rule must name the core reset, which lowers ``fft_ready`` in mid-CORESET.
     - low
     - The interface specification describes both.
     - ``+test=ready_last``, with a core reset in mid-CORESET, and the same run failing on release 1.2's RTL
   * - 13
     - An irregular source alone does not make sure that the exact edge cases occur.
     - low
     - The bench run drives the edge cases directly beside the random patterns, and is recorded failing on release 1.2's RTL.
     - ``+test=ready_last`` (r18)

Checked and found sound: the new next state is exact for ``fft_valid`` low in
the cycle before the last RE, for the last RE offered late and for a source
that offers an RE in every cycle, which gives release 1.2's stream cycle for
cycle. In the 72-RE CORESET and the widest gapped one ``remaining_next`` never
reaches 1 before ``fft_first``. A pending start cannot be accepted until the
lanes have finished the previous CORESET, so the new term never meets a
start. A core reset at the last transfer or in the cycle after finds
``fft_ready`` already low. An extra RE is held by the sender until the next
start and then dropped, or taken as the first RE if it carries
``fft_first``. Setup of the new path at SS leaves about 530 ps for some
150 ps of path. One cell and four nets is the smallest edit, since the
transfer must be taken from the port in the same cycle. The double channel's
exception is needed, since its cells are at least 33 um from any other
standard-cell area. Not checked by the review: the tie nets' fanout against
a limit (neither Liberty nor the SDC limits fanout, as sign-off notes) and
how sign-off times the unclocked spare flops (r18).

Speed grade review
==================

The speed grade's plan (doc/plan.rst, "Speed grade") and its constraints
were reviewed before the grade's RTL change landed, by a reviewer who saw
only the requirements, the specification with that section, the grade's
limits and its constraints. The reviewer worked the cases below through them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The spares are placed before routing, so nothing reserves the M2 tracks over an open spare output. In a crowded region the router may cover every track over a spare NAND2's ``Y``, and a later metal fix could not reach it without rerouting another net.
     - medium
     - Open. ``scripts/check_spare_access.py`` applies the base's reachability rule (a free M2 track over each pin, clear of signal wires and vias) to a routed layout: on the grade 102 of 1,125 open outputs fail, 93 of them the scan flops' and XORs' outputs, most by their own-M2 clearance. No obstruction keeps a track free yet. Release 1.3 shows 36, each covered only by its own cluster's tie wiring. Listed in ``signoff/pending``.
     - ``make spare-access-check``
   * - 2
     - Setup closure was shown only at placement (-5.1 ps), while the target is at least 5 ps at SS after routing, and the tree's skew can cost up to its 40 ps limit on a pair of registers.
     - medium
     - The record gives the tree, routed and sign-off slack of the grade.
     - r23, r24
   * - 3
     - The Ranker section counts the select to the header as at most 4 cycles while the bench gives 3. By the section's count, one stage more would miss the goal.
     - low
     - The Speed grade section states the bench's count (from the cycle after the result is accepted) and that one more stage in that sequence reaches the limit of 4; the bench figures name their run.
     - r19 (``make grade-function``)
   * - 4
     - The section described the grid as signals on M1 to M7 and power on M8 and M9, while the grid also has M1 and M2 rails and M7 straps, on which the drop depends.
     - low
     - The section refers to the Floorplan's grid, with the M7 pitch and the edge straps, and gives the drop's scaling at the grade's power (1.13, so a base drop under 2.65% keeps the grade within 3%).
     - r24 (IR drop)

Checked and found sound: the carry-select keeps every cycle, so
demodulation stays at -298 fixed cycles against 36, and one stage more
anywhere between the result and the header would still meet the 4-cycle
turnaround while two would not. The candidate select is about 15 to 17
levels, some 660 ps at SS with clock-to-output, setup, uncertainty and
derate. The port budgets recompute from the shares to 336, 415 and 750 ps,
and the mean-arrival reference leaves at most about 35 ps of OCV and offset
against them. The SRAM clock lead's hold need (50 + 8 - 40 ps) does not
depend on the period, and read paths keep over 490 ps. The carry-select
shortens no path, since bit 0 stays one gate from the carry-save registers.
Utilization has 561 um2 left under 60% on the frozen outline. The 40 ps skew
target is 4.8% of the period.

Release 1.3 review
==================

Release 1.3 was reviewed after its release. The findings and what was done
about them:

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The tape-out base's GDS was checked by the DRC deck on its own draw of 59 of the die's 294 windows, and 98 windows had never been checked on any layout.
     - medium
     - ``make drc-windows`` runs seeded draws of the deck side by side and counts the windows that they checked (``scripts/drc_windows.py``, which now places a clip over a macro in its own window). On the metal ECO, 58 draws checked all 294 windows with no judged marker, and on the grade's GDS at its release 57 draws did the same. The windows over the SRAM macros, which the draws seldom pick, took a seed search of 694 distinct seeds over both layouts, each seed that found one on a layout tried on the other; ``make drc-windows`` passes on both. The macros are black boxes in the deck, so those windows check the wiring and pins over them.
     - r20, r25, r26
   * - 2
     - The own equivalence check leaves the routed netlists of release 1.2, the spare base and the metal ECO undecided, and every approach tried was a setting of the checker.
     - medium
     - Netlist against netlist in small steps (``make netlist-equiv``): the metal ECO against the spare base with the changed pin driven by the RTL's new term, the spare base against release 1.2, release 1.2's routed netlist against its ECO input, that against release 1.1's routed netlist outside the ECO's cones and against the ECO's synthesized netlist inside them, and both ends against their RTL. Every step is proved, and a seeded gate fault is found. Left: 30 gain-operand bits of the lane, which the two synthesis runs fill differently where the RTL's case leaves a choice, and the metal ECO's changed pin, for which no netlist of the 1.3 RTL is proved; the pending row keeps them.
     - r21
   * - 3
     - The metal ECO changed shapes on M1 to M7, because the changed nets were rerouted whole.
     - low
     - ``scripts/gds_layer_diff.py`` counts the changed masks from the two GDS files: 12 (M2 to M7, V1 to V6), with M1 unchanged in geometry; recorded in ``doc/eco_1_3.rst`` and the integration notes. Branch routing (``eco/branch_route.mk``) keeps a changed net's wiring and routes only its new pins; the 1.3 fix rebuilt that way changes M2, M3, V1 and V2 only.
     - r22 (``make metal-masks``, ``make metal-branch``)
   * - 4
     - Release 1.2's register clock skew of 62.2 ps stays in release 1.3, set by one ECO register on a clock-gate copy of its own.
     - low
     - The integration notes (Clocks) say what it costs and why it stays on the tape-out base. The speed grade's own tree has no such outlier.
     - doc/integration.rst, r23

Compact derivative review
=========================

The compact derivative's plan (doc/plan.rst, "Compact derivative") was
reviewed before its first layout landed, by a reviewer who saw only the
requirements, the specification with that section, the derivative's limits,
the constraints and the kit's macro and technology LEFs. The reviewer worked
the cases below through them with estimates of unit areas from cell counts.
Each row was then answered by a change to the specification or the flow, or
by a measurement on the derivative's layout.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The halos take 727 um2 of the 15,014 um2 free of macros, so the placed cells fill 83% of the rows rather than 79%. If the lane kept to its region, every other unit would sit at about 97%, and the strips' logic would not fit in the north band.
     - high
     - Measured on the first placement: the placer spreads the logic over every region, and the rows of the west strip, the lane region, the east strip, the middle channel and the north band stand at 79% to 82% after detailed placement. Global routing has no edge over its real capacity (74 gcell edges over the reserved share, all with free tracks) and placed WNS at SS is -9.7 ps. The section gives the measured figures.
     - r27 (first placement)
   * - 2
     - No target density or cell padding is set for a layout at 83%; any padding would overfill the rows.
     - high
     - The derivative runs the base's placement stages unchanged: timing- and routability-driven global placement with no cell padding. Padding is used only for the few logic cells beside a spare flop or XOR (row 13), at the clock tree. Every cell is placed legally by sign-off's placement check.
     - r27 (sign-off placement)
   * - 3
     - The utilization check restates a fixed ratio and cannot find a layout that does not fit, and the base's 60% ceiling for a later ECO has no counterpart.
     - medium
     - The floorplan check holds the utilization for which the outline was derived, 66.3% +- 1, and fails on another netlist or outline (seen once on the base's own target). A layout that does not fit shows at global route and in sign-off's placement check. No ECO is planned on the derivative, so no ceiling is set; the free rows left after the routed ECO are given in the run record.
     - r27
   * - 4
     - The ranker has about 2,185 um2 of rows over the LLR pair and in the decoder strip for about 2,825 um2 of placed cells, and its one-cycle select carries the 4-cycle turnaround.
     - medium
     - The placer lets the ranker spread west over the lane's upper rows, as the layout picture shows. The select path meets setup at SS in sign-off, and the bench's turnaround stays at 3 cycles.
     - r27 (sign-off timing, bench)
   * - 5
     - The macro blockages leave M6 as the only east-west layer over the macro row, and the raw read buses may cross raw 2 and raw 3, about 540 tracks or 41% of M6.
     - medium
     - The congestion map of the derivative's global route (``make compact-congestion``) shows the demand over the macro row well under the tracks; the edges over the reserved share lie in the channel north of raw 1 and raw 2, and all have free tracks.
     - r27 (congestion map)
   * - 6
     - The 4.32 um channel was justified by about five hold buffers for each of the 901 macro inputs, some 4,500 buffers against a target of 1,640.
     - medium
     - The section now derives the channel from one register a row beside the macro. The hold buffers are measured: 2,011 with the base's settings, 1,045 with the SRAM clocks 60 ps ahead of the registers and power priced at 3% of area (run r27).
     - r27 (hold buffers)
   * - 7
     - By the plan's own estimate the VSS drop would reach about 3.3%, yet the plan kept the base's grid and waited for a measurement.
     - high
     - Measured by sign-off on the first routed layout with the base's grid: 2.54%, because the mesh spreads the current between the feed points. The grid stays; the section gives the figure and the reason.
     - r27 (sign-off ir)
   * - 8
     - A 50 um lattice on this die holds at most 12 sites a rail, so "21 VDD and 8 VSS" cannot be bumps, and the count depends on the lattice's phase.
     - high
     - The counts were strap crossings. The section now gives 12 VDD and 6 VSS bumps, whose pads cross 21 and 8 straps (168 and 64 feed points), and the integration notes give the feed points. The phase of the chip's bumps against the block's straps is the chip's, so the integration notes say that a top must check the drop at its own bumps.
     - doc/integration.rst (Compact derivative)
   * - 9
     - The section does not say whether 3% at the assumed bumps is the whole IR budget or the block's share.
     - low
     - It is the block's share, with ideal supplies at the assumed bumps, as for the base (integration notes, Power hook-up).
     - doc/integration.rst
   * - 10
     - The 2.16 um south margin exists only for the M4 track phase; another track offset would let the row stand on 0.54 um and give 319 um2 more rows.
     - medium
     - Not taken. The die already meets the goal, and the platform's track pattern is shared with the base and the grade. The gain is noted in the section as a further option.
     - none
   * - 11
     - The claim that the stages fill twelve columns at 430 to 473 rows is not backed, and legalization could push slice registers off their slots in a denser region.
     - medium
     - The base's slice stage places the columns from the placed raw 3 and LLR 0 and stops with an error where they do not fit. The floorplan check finds all 2,899 slice registers 0.00 um from their slots on the routed layout.
     - r27 (own checks)
   * - 12
     - The grade's cluster spread of 3.5 um was measured at 60%; at up to 97% a cluster may not fit within 4 um of its centre.
     - medium
     - Measured: the largest spread is 6.3 um, and every kind of spare still lies within 18.1 um of every logic cell (limit 20).
     - r27 (own checks)
   * - 13
     - Blocking M2 over a whole output pin would cut most of a row's six tracks at about 1,100 places.
     - medium
     - Each obstruction is one track wide, over one landing of an output (0.1 um either side), or over the tracks that the rule keeps around a flop's or XOR's own M2, with holes for the ties. Global route keeps the same over-share edges with all tracks free, and wire length rises by 0.26% on the grade's trial. Logic cells beside a spare flop or XOR are padded by two sites, since a pin that abuts one cannot be reached outside its keep region. On the derivative 0 of 1,050 open outputs are unreachable, against 92 of 915 on its first layout without obstructions.
     - r27 (``make compact-own-checks``)
   * - 14
     - The margins "from make correlation on its own layout" cannot exist before the first routed derivative.
     - medium
     - The derivative starts from the base's 5 ps for setup and hold, and ``make compact-correlation`` on its signed-off layout measures the difference; the record gives it and whether the margins hold.
     - r27 (correlation)
   * - 15
     - Several targets name no check or baseline.
     - medium
     - The run record's targets table names the check or report behind each figure: sign-off for timing, power, IR and die, the project's clock table for skew, the routed ECO's count and the power breakdown for hold buffers, ``scripts/check_vt.py`` for SLVT, the floorplan check for slots and the die's aspect, and ``scripts/check_spare_access.py`` for spare access.
     - r27
   * - 16
     - Arithmetic: the die is 24,466.9 um2, not 24,467.9, and 392 um2 is 2.6%; several figures name no run.
     - low
     - Corrected; the figures name their runs.
     - doc/plan.rst

Checked and found sound: the outline, the core's 3,644 sites by 448 rows and
its aspect from a 1.6:1 die, the pin tracks on the shorter edges, the 0.54 um
margins for the pins, rails and taps, and the constraint files, whose budgets
match the limits.

Release 1.4 review
==================

Release 1.4 was reviewed after its release. The findings and what was done
about them:

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The README had grown to 443 lines with six target tables and the history of every release, where the specification's deliverable is a short README.
     - medium
     - The README keeps what the design is, one picture, one targets table with a column for each released implementation, status, the test command, tools, hand-off and contents. The releases' own tables and histories moved to doc/releases.rst.
     - README, doc/releases.rst
   * - 2
     - Spare outputs unreachable on M2: 102 of the grade's 1,125 open outputs, with no track kept free before routing.
     - medium
     - The compact derivative keeps the access by M2 obstructions from its clock-tree stage until its routed ECO ends, and pads the logic cells beside its spare flops and XORs: 0 of its 1,050 open outputs are unreachable. The grade's and release 1.3's layouts are released, so their rows stay listed with their figures.
     - r27, signoff/pending (spare_access)
   * - 3
     - Control mutant 106 (``sum_valid`` from ``&x_product_valid`` stuck at 1, in the lane) has survived every mutant run, listed as unproved.
     - low
     - No port or memory pin can see it: lane 0's LLR word reaches the LLR memory only through a register of the lane control that loads at a write slot, and the nine advances before each write carry the REG's own pairs in both designs, so every written word is the same. All 12 bench runs gave identical LLR memory pins and ports with and without the mutant, so no bench check could find it. It is proved equivalent instead, on a product model that keeps the lane control once and lane 0's back end twice (exact, since a cone check finds that the back end feeds only the LLR write data), with 78 invariants: PDR proves the model, and PDR and induction prove its substituted form. The same steps with ``sum_valid`` stuck at 0 fail, so the proof can fail. The sign-off's mutant draw still sets 106 aside by its own rule.
     - ``make mutant-proof-sum-valid`` (r06, Mutant 106 proved equivalent)
