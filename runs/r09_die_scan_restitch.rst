=====================================================
r09: a 1.6:1 die and scan chains restitched by leaf
=====================================================

These runs took the layout of the frozen RTL (the flow of commit 150b6a9,
whose routed block equals that of r04) to the new die and to scan chains
that follow the clock tree. The RTL was unchanged, so the figures compare
the flow alone. Each run went from synthesis to GDS at 8 threads; the
sign-off figures come from ``signoff run --only slack`` (and for the first
new layout ``lock,placement,electrical,slack,grid,exceptions,constrained,
clocks,sdc,goals``) on the routed DEF.

Die
===

The core of r04 is 204.336 x 127.71 um (1.600), but the die had a 2.16 um
margin on all four sides and so was 208.656 x 132.03 um, 1.580:1. The west,
east and south margins stay, because the macro row stands on the core's
south edge and the macros' M4 pins meet the tracks only at multiples of
2.16 um above the die corner. The north margin is now two rows (0.54 um),
which the M5 pins on that edge need. The die is 208.656 x 130.41 um, exactly
1.6:1, 27,211 um2 against the goal of 27,549 um2. Core, rows, macros, grid
and straps are where they were; the assumed bump sites moved 0.81 um south
with the die centre (``make power-sources``).

``scripts/check_floorplan.py`` now measures the die's aspect ratio and
accepts it within one site of width or one row of height. On the layout of
150b6a9 it failed as it should::

   FAIL  die outline: die 208.656 x 132.030 um, aspect 1.5804; 1.6:1 would need
         2.592 um more or less width or 1.620 um height (one site 0.054, one row 0.27)

and on the new one::

   PASS  die outline: die 208.656 x 130.410 um, aspect 1.6000; ...

Hold buffers
============

The chains were stitched by location after global placement. Neighbours in
a chain then often hang on different leaves of the tree, so a link has no
common clock path and carries the whole on-chip variation of both branches.
At r04 hold repair put 5,054 buffers into the block, three quarters of them
on scan links. ``flow/scan_restitch.tcl`` now runs in the tree stage, right
after the tree is built. It hands the flops to the 16 chains a clock leaf at a
time, west to east in the order of the chains' ports, keeps every chain's
length, runs each chain through its leaves one after the other (down the half
nearer ``scan_in``, back up the other) and removes the buffers that repair
had put on the old links alone. 14,404 flops hang on 1,168 leaves, and 1,166
of the 14,388 links now cross from one leaf to another. ``flow/hold_buffers.tcl``
counts the buffers of hold repair by the pins they end on.

.. list-table::
   :header-rows: 1

   * - routed block
     - scan link
     - SRAM input
     - functional
     - total
     - area (um2)
     - sign-off setup / hold (ps)
   * - flow of 150b6a9, by location, margin 15 ps
     - 3,795
     - 10
     - 1,249
     - 5,054
     - 408.4
     - +19.3 / +11.6 (r04)
   * - by location, margin 18 ps
     - 5,587
     - 4
     - 1,647
     - 7,238
     - 566.4
     - not run
   * - by leaf, margin 15 ps (commit 6bab87e)
     - 781
     - 7
     - 2,033
     - 2,821
     - 221.7
     - +25.2 / +9.1
   * - by leaf, margin 18 ps (commit 1039155)
     - 1,165
     - 2
     - 2,003
     - 3,170
     - 249.7
     - +31.4 / +15.1

The last three rows share one synthesized netlist (62,915 cells), which
differs from that of r04 (64,508) because the new ``axi_clk`` waveform in the
constraints led synthesis to another of its builds. At the same margin and
netlist the restitch takes the scan-link buffers from 5,587 to 1,165 and the
total from 7,238 to 3,170. The functional buffers are a little higher with
the restitch (2,003 against 1,647); most of the difference lies on paths into
the ranker and was not traced further.

With a margin of 15 ps sign-off read +9.1 ps of hold at FF, below r04's
+11.6 ps. The worst path ran from a lane's data word to a register of a raw
SRAM wrapper. The flow's own estimate after fill was +11.7 ps, so the step
from the flow's parasitics to sign-off's extraction costs a few ps. The margin
is now 18 ps (``HOLD_MARGIN_PS`` in ``flow/flow.mk``), which gave +15.1 ps of
hold and +31.4 ps of setup at sign-off.

Scan shift and shift-mode hold
==============================

``make scan-shift`` on the routed netlist of the first restitched layout
passed: every one of the 16 chains (900 or 901 flops) shifted its pattern
through, 1,025 bits matched on each. Shift-mode hold at FF was +9.1 ps there
(the same path class as in function mode) and +16.0 ps with the 18 ps margin.

Layout
======

The routed block of the run with the 18 ps margin (commit 1039155), drawn by
``make picture PICTURE_DEF=... PICTURE_FILE=doc/images/r09_layout.png``:

.. image:: ../doc/images/r09_layout.png
   :width: 600
   :alt: routed block on the 1.6:1 die, cells by unit

Not run here
============

Power, IR drop, DRC and LVS were not run on these layouts; the whole
sign-off of the closure run covers them.
