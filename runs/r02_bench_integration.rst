======================================
r02: first bench runs on the whole RTL
======================================

The top-level bench was written from the interface specification and run in
Verilator on the integrated RTL (``LANES = 1``). Every LLR word, header and
neighbor mask matched the model in the first runs. Three faults showed at the
boundary between the clock domains and in the register file.

.. list-table::
   :header-rows: 1

   * - failing lines
     - cause
     - fix
   * - ``no RVALID two edges after the read address`` from the first AXI read
     - The specification said ``axi_clk_en`` is high in the ``clk`` cycle
       before each AXI edge, which the bench read as sampled by the AXI edge.
       The pin register then opened the gate one edge late, so the block's
       ``axi_clk`` ran half an AXI period behind the master's clock.
     - The specification now names the sampling edge (the ``clk`` edge one
       before each AXI edge), and the bench drives it so.
   * - ``start refused (outcome 2) where it must become pending``
     - A STATUS read taken at the edge of a start returned the start's own
       pending bit, because the read data was formed one edge later.
     - STATUS, FLAGS, COUNT and the masks are read as they stood at the edge
       that took the address.
   * - ``core reset -18 cycles after a start: a CORESET ran from a start that
       had to be dropped``
     - The core's status bit for reset stays set one cycle after the reset;
       a start in that cycle was reported as ignored but was taken.
     - The register file judges a start by the same bit that STATUS shows.

After the fixes all ten runs pass, and the first sign-off of the function
group passed lock, design and bench:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        13 of 13 items passed, 59 s
   figures: bench_demod_cycles=1067 bench_demod_lanes=1 bench_turnaround_cycles=3

With one lane the worst full CORESET took 1,430 cycles from its last RE to
its first header (``demod_fixed_cycles`` = 1,430 - 1,728 < 0 against a limit
of 36), and the worst turnaround was 3 cycles against 4.
