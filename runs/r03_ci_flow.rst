==================================================
r03: lane timing fix and the CI flow from a clone
==================================================

After placement with one lane the worst setup paths were in the lane's x
multipliers (-63.9 ps): the whitening coefficient ``w10`` went through Booth
coding, a digit select of fanout 32 and five full-adder levels in one cycle,
and a three-word gain sum ended another (-10.5 ps). The coefficients are held
for a whole CCE, so the lane now codes them and registers the Booth digits one
cycle early, each x multiplier gets its own copy of the sample, and the gain
sum keeps a carry-save pair. Results and cycle counts are unchanged, and the
lane's unit bench passes for one to three lanes.

The whole CI path then ran from a fresh clone with an empty HOME in 7 minutes
at 8 threads. Lines from its log:

.. code-block:: text

   42 passed, 1 xfailed in 4.44s
   33 case files, 0 problems
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        13 of 13 items passed, 43 s
   PASS  mutants      2 of 2 items passed, 204 s
   worst slack max -30.07
   tns max -390.95
   equivalence check: exit 0, a proof of equivalence
   PASS  utilization: 56.60% (9796 um2 of synthesized cells over 17308 um2 free of 204.34 x 127.71 um core; target 56.0% +- 1.0)
   PASS  scan: 14404 scan flops and 564 clock gates with SE on scan_en, 16 chains from scan_in to scan_out of 900 to 901 flops
   PASS  slots: 2878 slice registers, at most 0.00 um from their slots (limit 2.0)
   PASS  constrained  19 of 19 items passed, 112 s

.. list-table::
   :header-rows: 1

   * - figure
     - before (dc64e89)
     - after (2a91f87)
   * - WNS after detailed placement (ps)
     - -63.9
     - -30.1
   * - TNS (ps)
     - -190.5
     - -391.0
   * - target
     - -47
     - -47

The TNS grew while the WNS halved: more endpoints sit a few picoseconds short,
mostly on the z multipliers' first stage, which was not changed. Three
placements of nearly one netlist read -0.5, -17.9 and -63.9 ps before the fix,
so part of any single figure is placement noise. The mutant run of this
landing left three survivors (a byte-strobe merge bit of ``SERV``, the lane's
``sum_valid`` stuck at 1, and the lane control's metric-CCE load enable stuck
at 1); the bench then gained strobed writes to every register.
