=====================================
Release 1.2: gapped CORESETs as an ECO
=====================================

Release 1.2 adds CORESETs whose frequencyDomainResources bitmap has gaps
(TS 38.331, ControlResourceSet) to release 1.1 as a functional ECO on the
release 1.1 routed layout. The function is specified in doc/plan.rst (DMRS
sequence, "Frequency allocation", and the generator paragraphs after it) and
doc/interface.rst (``CORESET3``, ``CORESET4``, ``FLAGS`` bit 4). This
document is the plan of the change: what the RTL patch changes, how the
generator jumps, what it adds to the layout and where.

Register change
===============

* Two words in the register file: ``CORESET3`` (0x044, 13 bits) and
  ``CORESET4`` (0x048, 32 bits), reset to all ones, byte-writable like the
  other configuration words, read back as written. Their registers are
  written only on a committed write to the word or at reset, and synthesis
  puts them behind clock gates whose enable includes the reset. 45 flops.
* ``fdr[44:0]`` joins the configuration record (``cfg_t``) and is copied with
  the rest of it when a start is accepted, behind the existing clock gate of
  the configuration copy in the control unit. 45 flops.
* ``FLAGS`` bit 4, ``map_error``: set by a toggle from the core like
  ``stream_error``, with its own owed/wait stage in the control unit and its
  seen-copy in the register file. About 6 flops.

Generator jump
==============

The Gold generator keeps its running registers (x1 and the three x2 states,
124 flops) and its prepared registers. One input is added: ``advance`` with
a distance ``advance_rb`` (9 bits). It loads the existing jump counters with
the distance and starts the existing 96- and 6-step jumps from the prepared
states as they stand, without c_init. The prepared registers still hold the
states of the last load point, because a load copies them and does not clear
them. No new jump matrix is needed; the patch adds only a few gates to the
counter and flag logic of the generator.

At every load (the first symbol's start, each symbol end and each gap) the
channel estimator either advances the prepared states to the next gap of the
same symbol, or prepares the next symbol from c_init as in release 1.1 when
no gap is left. A gap load happens at subcarrier 11 of the last RB before the
gap and replaces the two-step advance that no pilot asks for there.

Timing against the RE rate (doc/plan.rst gives the rule): the longest
advance, 264 RBs, takes 24 jump cycles, at most 27 for any multiple of 6
below 270; a c_init prepare takes at most 51. The next load is at least one
set group, 72 cycles, later. No stall is needed.

Walker
======

A walker in the channel estimator reads ``fdr`` one group per cycle through a
45-to-1 multiplexer:

1. At a start with a gapped bitmap (not all ones, ``coreset_zero`` clear) it
   counts the set bits and notes the first set group f (45 cycles). If 6
   times the count differs from n_rb it raises ``map_error`` and the CORESET
   runs contiguous.
2. Otherwise it walks from f over the set groups of the run (RB count + 6
   each) and the clear groups of a gap (distance + 6 each) to the next set
   group, and holds that gap (its first RB in the stream and its distance) in
   a one-entry buffer. When a load takes the buffer, the estimator remembers
   the RB at which the gap load falls, and the walker walks on. At the end of
   the symbol's run it holds "end of symbol", and when that is taken it
   restarts at f for the next symbol.

``fft_ready`` rises only when the first symbol's states are prepared and the
walker holds the first symbol's first entry. The walker's registers (group
pointer, first group, count, RB count, distance, buffer, the current gap's
RB, mode, about 60 flops) sit behind one new clock gate whose enable is high
only while a gapped CORESET is in the estimator, so the contiguous workload
of release 1.1 does not clock them.

Cells and place
===============

The estimate before the patch was about 150 flops and 400 to 500 logic cells
(the 45-to-1 multiplexer, comparators of 8 and 9 bits, the count and
distance adders, the register file's write merge and read multiplexer, and
the control unit's copy), under 1% of the 72,846 placed cells. On the
release 1.1 floorplan the Gold generator lies at the west end of the north
edge (x 2 to 38 um, y 86 to 130 um), the register file along the north edge
(x 28 to 151 um, y 107 to 130 um) and the control unit between them (x 24 to
114 um). The walker goes beside the generator, the bitmap words beside the
register file and the copy beside the control unit. Placement utilization is
56.8%, so the rows there have room between the existing cells; the ECO
places the new cells legally with every existing cell locked, and fill moves
only where a new cell needs room.

The ECO as built adds 176 registers and 14 clock gates, with 6 copies of
gates that drive more than 12 registers or registers more than 20 um apart,
and the netlist update keeps all but 44 of the 76,779 cells of the routed
database. With the cone logic, the isolation buffers at base drivers and the
repair's buffers, 1,194 cells are added in all (``runs/r17_release_1_2.rst``).

The ECO
=======

* ``eco/rtl.patch`` changes ``pdcch_pkg``, ``pdcch_axi_regs``,
  ``pdcch_ctrl``, ``pdcch_chest`` and ``pdcch_gold``; ``eco/bench.patch``
  adds the gapped runs to the bench. ``make`` applies both to copies under
  ``build/eco/`` and never to ``rtl/`` or ``tb/``.
* The patched RTL is synthesized by the same script as the base. The netlist
  that the layout is taken to is the base layout's own netlist, in which the
  registers and gates of the patched units take their cones from the new
  synthesis (``eco/prepare_netlist.py``). The router's netlist update takes the
  release 1.1 routed database to it, keeping every cell that still serves,
  and places the new cells. New flops are made scan flops and stitched into
  the nearest chains in runs by clock, with the chains kept balanced; their
  clocks come from the nearest leaf of their kind on the existing tree, at
  most four new pins on a leaf, through the new gates. Then legal placement with all other cells locked, incremental global
  and detailed routing of the touched nets, the timing ECO on extracted
  wires with the margins of doc/plan.rst (Timing closure), fill and GDS.
* Its own sign-off configuration compares the result with the release 1.1
  database (``[frozen]``).
