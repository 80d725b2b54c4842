====
Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) for setup and the fast corner (FF) for hold, in ps. Area
is the placed standard-cell area with macros, as the layout tool reports it.
The records beside this file give the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, two lanes
     - before 90cc9ca
     - detailed placement
     - -96.8
     - -8,700
     - not run
     - not run
     - not run
     - 21,165 (synthesis)
     - r01_first_synthesis.rst
   * - one lane, clock gating, scan chains
     - dc64e89
     - detailed placement
     - -63.9
     - -190.5
     - not run
     - not run
     - not run
     - 20,079
     - one_lane_layout.rst
   * - lane timing fix, CI flow
     - 2a91f87
     - detailed placement
     - -30.1
     - -391.0
     - not run
     - not run
     - not run
     - 20,079
     - r03_ci_flow.rst
   * - full pass, macro-grid DRC fix
     - 8531ce9
     - GDS, sign-off
     - +19.3
     - 0
     - +11.6
     - 0
     - 0
     - 20,578
     - full_pass.rst
   * - sign-off from a clean clone, RTL freeze
     - 41079ac
     - GDS, SIGNOFF PASS
     - +19.3
     - 0
     - +11.6
     - 0
     - 0
     - 20,578
     - r04_signoff.rst
   * - exact-determinant whitening
     - c11de62
     - synthesis, bench, mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - 18,366 (synthesis)
     - r05_whitening.rst
   * - drop analysis against the sign-off, edge straps
     - 41079ac
     - GDS, sign-off power, ir, grid, macros, routing, drc
     - +20.2
     - 0
     - +12.5
     - 0
     - 0
     - 20,742
     - r07_ir_compare.rst
   * - hand-off views against flat timing
     - 150b6a9 (routed block of r04)
     - hand-off views, test top
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r08_handoff_models.rst
   * - 1.6:1 die, chains restitched by clock leaf, hold margin 18 ps
     - 150b6a9 (RTL of r04)
     - GDS, sign-off slack
     - +31.4
     - 0
     - +15.1
     - 0
     - 0
     - 20,366
     - r09_die_scan_restitch.rst
   * - closure at the 1.6:1 die, DMRS and whitening RTL, edge straps
     - ccc0054
     - GDS, whole sign-off, own checks
     - +41.6
     - 0
     - +15.7
     - 0
     - 0
     - 20,671
     - r10_release.rst
   * - release 1.0 from a clean clone
     - fdd6b68 (release 1.0)
     - GDS, SIGNOFF PASS, release bars, own checks, hand-off
     - +41.6
     - 0
     - +15.7
     - 0
     - 0
     - 20,671
     - r10_release.rst
   * - supply pins free on M9, powered test top
     - fdd6b68 (release 1.0)
     - hand-off views, test top with power grid
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r11_abstract_power.rst
   * - shift-mode hand-off SDC, clock-gate test pins don't-care
     - fdd6b68 (release 1.0)
     - hand-off SDC of both modes, read back at SS and FF
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r12_shift_sdc.rst
   * - power breakdown of the release layout on the workload (TT)
     - fdd6b68 (release 1.0)
     - analysis of the release sign-off run: standard cells 13.98 mW
     - not run
     - not run
     - not run
     - not run
     - not run
     - 20,671
     - r13_power_breakdown.rst
   * - clock gates for held registers (release 1.1)
     - b89bc77
     - synthesis, equivalence with 1.0 by unit
     - not run
     - not run
     - not run
     - not run
     - not run
     - 18,424 (synthesis, Liberty)
     - r14_clock_gates.rst
   * - power recovery settings (runs x1 to x12, g0, y1 to y3)
     - 1.0 RTL; f8dd27f
     - GDS, sign-off power (g0 also slack, clocks, equivalence)
     - +17.9 (g0)
     - 0
     - +7.6 (g0)
     - 0
     - not run
     - 20,525 (g0)
     - r15_power_recovery.rst
   * - release 1.1 from a clean clone
     - e5ced94 (release 1.1)
     - GDS, SIGNOFF PASS, own checks, hand-off
     - +15.5
     - 0
     - +9.9
     - 0
     - 0
     - 20,473
     - r16_release_1_1.rst
   * - release 1.2, gapped-CORESET ECO on the 1.1 layout, from a clean clone
     - 8058dad (release 1.2; RTL by patch)
     - ECO to GDS, SIGNOFF PASS of base and ECO, own checks, hand-off
     - +26.8
     - 0
     - +6.5
     - 0
     - 0
     - 20,520
     - r17_release_1_2.rst
   * - release 1.3, spare base and metal ECO, validation sign-offs
     - 212317e (release 1.3 RTL by patch)
     - spare base SIGNOFF PASS; metal ECO 28 checks passed, ``design`` failed (13 bench runs)
     - +26.7
     - 0
     - +5.7, +7.4
     - 0
     - 0
     - 20,647
     - r18_release_1_3.rst
   * - release 1.3, spare base and metal ECO on 1.2, from a clean clone
     - 42db790 (RTL by patch)
     - both ECOs to GDS, SIGNOFF PASS of both, own checks, ``--release``; stopped at the own equivalence target
     - +26.7
     - 0
     - +7.4
     - 0
     - 0
     - 20,647
     - r18_release_1_3.rst
   * - release 1.3 from a clean clone
     - f47288a, then 201fccd (release 1.3; RTL by patch)
     - both ECOs to GDS, SIGNOFF PASS of both, own checks, own equivalence (undecided, listed), hand-off
     - +26.7
     - 0
     - +7.4
     - 0
     - 0
     - 20,647
     - r18_release_1_3.rst
   * - speed grade, release 1.3 RTL at 833 ps
     - 3f3bcde's parent (release 1.3 RTL by patch)
     - detailed placement
     - -63.8
     - -843.0
     - not run
     - not run
     - not run
     - 20,164
     - r19_grade_placement.rst
   * - speed grade, carry-select final add
     - 3f3bcde
     - detailed placement
     - -5.1
     - -7.5
     - not run
     - not run
     - not run
     - 20,185
     - r19_grade_placement.rst
   * - metal ECO masks, branch routing of the 1.3 fix
     - ed904ad
     - GDS of the branch-routed fix (not signed off)
     - not run
     - not run
     - not run
     - 0
     - 0
     - 20,647
     - r22_metal_masks.rst
   * - speed grade, hold margin 0 ps before routing (flow's figures)
     - 3f3bcde
     - GDS, 2,082 hold buffers
     - +10.9
     - 0
     - +7.6
     - 0
     - 0
     - not recorded
     - r23_grade_clock.rst
   * - speed grade, hold margin -1 ps before routing (flow's figures)
     - 39f1e3f
     - GDS, 727 hold buffers
     - +6.9
     - 0
     - +5.4
     - 0
     - 0
     - 20,647
     - r23_grade_clock.rst
   * - ECO netlists by netlist steps
     - bc42164
     - six netlist proofs and two RTL anchors (no layout)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r21_eco_equiv_steps.rst
   * - speed grade, first sign-off
     - 39f1e3f
     - whole sign-off, 28 checks passed, ``record`` without rows; standard-cell power 14.14 mW over 14.07
     - +10.8
     - 0
     - +3.4
     - 0
     - 0
     - 20,647
     - r24_grade_signoff.rst
   * - speed grade, power priced at 3% (release setting)
     - 2ac2dd1
     - SIGNOFF PASS (28 checks, ``--record``), standard cells 14.06 mW
     - +14.9
     - 0
     - +10.6
     - 0
     - 0
     - 20,632
     - r24_grade_signoff.rst
   * - DRC windows of the metal ECO by seed
     - ed904ad (release 1.3 layout)
     - drc only, 30 draws, 264 of 294 windows
     - not run
     - not run
     - not run
     - not run
     - 0 judged
     - not run
     - r20_drc_windows.rst
   * - release 1.4, clean-clone ``make signoff`` and ``--release`` of the grade
     - 41a7310
     - SIGNOFF PASS of the metal ECO (30 checks) and of the grade (29 checks), every own check, the equivalence checks and both hand-offs; ``--release`` of the grade passed
     - +14.9
     - 0
     - +10.6
     - 0
     - 0
     - 20,632
     - r25_release_1_4.rst
   * - DRC windows by seed, grade and metal ECO
     - 41a7310 (release 1.4 and 1.3 layouts)
     - drc only; grade 43 draws, 279 of 294 windows; metal ECO 40 draws, 275 of 294
     - not run
     - not run
     - not run
     - not run
     - 0 judged
     - not run
     - r25_release_1_4.rst
   * - DRC on every window, metal ECO and grade
     - 41a7310 (release 1.4 and 1.3 layouts)
     - drc only; metal ECO 58 draws and grade 57 draws, each 294 of 294 windows
     - not run
     - not run
     - not run
     - not run
     - 0 judged
     - not run
     - r26_drc_windows.rst
   * - compact derivative, first placement (base settings)
     - 201fccd RTL (release 1.3), layout at dc12f4d
     - global route, then routed and signed off (28 passed, record not yet written)
     - -9.7 placed, +8.1 sign-off
     - -16.1 placed
     - +9.4
     - 0 (98 edges over the kept-back share, all with free tracks)
     - 0
     - 20,707
     - r27_compact.rst
   * - compact derivative, SRAM lead 60 ps, power price 3%, spare access
     - 201fccd RTL (release 1.3), layout at bae918e
     - SIGNOFF PASS (28 checks, record written), every own check
     - +14.0
     - 0
     - +4.3
     - 0 (104 edges over the kept-back share, all with free tracks)
     - 0
     - 20,677
     - r27_compact.rst
   * - release 1.5, clean-clone ``make signoff`` and ``--release`` of the derivative
     - c3eb7ac
     - SIGNOFF PASS of the metal ECO (30 checks) and of the derivative (29 checks), every own check, the equivalence checks and both hand-offs; ``--release`` of the derivative passed
     - +14.0
     - 0
     - +4.3
     - 0
     - 0
     - 20,677
     - r28_release_1_5.rst
   * - release 1.6, tape-out base laid out afresh with the mend
     - a5b9679 RTL (release 1.6), layout at e3aa1d3
     - SIGNOFF PASS (28 checks, record written), every own check, equivalence and hand-off
     - +15.3
     - 0
     - +10.8
     - 0 (256 edges over the kept-back share, all with free tracks)
     - 0
     - 20,732
     - r29_release_1_6.rst
   * - release 1.6, 1.2 GHz grade laid out afresh with the mend
     - a5b9679 RTL (release 1.6) and the grade's patch, layout at e3aa1d3
     - SIGNOFF PASS (28 checks, record written), every own check, equivalence and hand-off; skew 51.5 ps against 40 ps
     - +17.9
     - 0
     - +5.4
     - 0 (296 edges over the kept-back share, all with free tracks)
     - 0
     - 20,465
     - r29_release_1_6.rst
   * - release 1.6, compact derivative laid out afresh with the mend, spare flops brought back
     - a5b9679 RTL (release 1.6), layout at 1910ff6
     - SIGNOFF PASS (28 checks, record written), every own check, equivalence and hand-off
     - +20.3
     - 0
     - +4.0
     - 0 (218 edges over the kept-back share, all with free tracks)
     - 0
     - 20,679
     - r29_release_1_6.rst
   * - release 1.6, ``--release`` of the three implementations
     - c553741
     - SIGNOFF PASS of each (29 checks, record within 2%); clean-clone rebuilds equal the sums
     - +15.3, +17.9, +20.3
     - 0
     - +10.8, +5.4, +4.0
     - 0
     - 0
     - 20,732, 20,465, 20,679
     - r29_release_1_6.rst
   * - release 1.7, tape-out base laid out afresh with the mend
     - 5d3cd96 RTL (release 1.7), layout at 69a0616
     - SIGNOFF PASS (28 checks, record written), every own check, equivalence and hand-off
     - +18.5
     - 0
     - +5.2
     - 0 (386 edges over the kept-back share, all with free tracks)
     - 0
     - 20,708
     - r30_release_1_7.rst
   * - release 1.7, 1.2 GHz grade laid out afresh with the mend
     - 5d3cd96 RTL (release 1.7) and the grade's patch, layout at 69a0616
     - SIGNOFF PASS (28 checks, record written), every own check, equivalence and hand-off; standard-cell power 14.16 mW against 14.07 mW
     - +16.9
     - 0
     - +5.1
     - 0 (262 edges over the kept-back share, all with free tracks)
     - 0
     - 20,737
     - r30_release_1_7.rst
   * - release 1.7, grade power trials: routed ECO recovery, slack spent on power, power price 4%
     - 5d3cd96, settings on the command line
     - layout; recovery gave the same layout, slack spending 14.09 mW with 1,846 hold buffers, price 4% 14.31 mW with 2,278 hold buffers (sign-off ``power`` runs)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r30_release_1_7.rst
   * - release 1.7, compact derivative, first layout
     - 5d3cd96 RTL (release 1.7), layout at 69a0616
     - routed; hand-off check failed, model 12.4 ps above flat at ``s_axi_rdata[23]``, whose output buffer the tree stage had moved 28.9 um from its pin; sign-off stopped
     - +22.4 (flow)
     - 0
     - not run
     - not run
     - 0
     - not kept
     - r30_release_1_7.rst
   * - release 1.7, compact derivative with its port buffers held through the tree stage
     - 5d3cd96 RTL (release 1.7), layout at 2bb420d
     - SIGNOFF PASS (28 checks, record written), every own check, equivalence and hand-off; register skew 41.0 ps against 40 ps
     - +17.4
     - 0
     - +7.2
     - 0 (193 edges over the kept-back share, all with free tracks)
     - 0
     - 20,728
     - r30_release_1_7.rst
   * - release 1.7, ``--release`` of the three implementations
     - 2888186
     - SIGNOFF PASS of each (29 checks, record within 2%); clean-clone rebuilds equal the sums
     - +18.5, +16.9, +17.4
     - 0
     - +5.2, +5.1, +7.2
     - 0
     - 0
     - 20,708, 20,737, 20,728
     - r30_release_1_7.rst
   * - release 1.8, grade trial: leaf clusters of 28 registers
     - 5d3cd96 RTL (release 1.7), tree stage of e9ad32b
     - layout; standard cells 14.16 mW (sign-off ``power`` run), tree 883 buffers, 1,536 hold buffers
     - +12.2 (flow)
     - 0
     - +9.3 (flow)
     - 0 (228 edges over the kept-back share, all with free tracks)
     - 0
     - 20,803
     - r31_release_1_8.rst
   * - release 1.8, grade trial: leaf clusters of 40 and the clock balancing step
     - 5d3cd96, cluster size in a copy of the tree stage
     - layout; tree skew 43.2 ps, 2,638 hold buffers against 1,640; stopped
     - +6.7 (flow)
     - 0
     - +8.5 (flow)
     - 0 (267 edges over the kept-back share, all with free tracks)
     - 0
     - 20,918
     - r31_release_1_8.rst
   * - release 1.8, grade trial: clusters of 28 and setup slack spent on power
     - 5d3cd96, settings on the command line
     - layout; standard cells 14.06 mW (sign-off ``power`` run), 1,089 hold buffers; one spare output unreachable
     - +12.3 (flow)
     - 0
     - +7.2 (flow)
     - 0 (235 edges over the kept-back share, all with free tracks)
     - 0
     - 20,782
     - r31_release_1_8.rst
   * - release 1.8, 1.2 GHz grade with the clock balancing step and the spare reroute
     - 5d3cd96 RTL (release 1.7) and the grade's patch, layout at 5dc0554
     - SIGNOFF PASS (28 checks, record written), every own check, equivalence and hand-off
     - +18.0
     - 0
     - +7.4
     - 0 (235 edges over the kept-back share, all with free tracks)
     - 0
     - 20,782
     - r31_release_1_8.rst
   * - release 1.8, compact derivative with the clock balancing step
     - 5d3cd96 RTL (release 1.7), layout at e9ad32b
     - SIGNOFF PASS (28 checks, record written), every own check, equivalence and hand-off; register skew 37.7 ps
     - +17.4
     - 0
     - +7.2
     - 0 (193 edges over the kept-back share, all with free tracks)
     - 0
     - 20,728
     - r31_release_1_8.rst
   * - release 1.8, ``--release`` of the grade and the derivative
     - db618a2
     - SIGNOFF PASS of each (29 checks, record within 2%); clean-clone rebuilds equal the sums
     - +18.0, +17.4
     - 0
     - +7.4, +7.2
     - 0
     - 0
     - 20,782, 20,728
     - r31_release_1_8.rst
