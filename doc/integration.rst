=================
Integration notes
=================

kokopo-pdcch is a flat hard block of 208.656 x 130.41 um on ASAP7. The modem
places four of them, one per downlink carrier. Each takes one clock, two
synchronous resets and one supply pair, and shows its FFT stream on the west
edge, the polar decoder ports on the east edge and the AXI4-Lite slave,
clock, resets and scan on the north edge. Signals route on M2 to M7 inside
the block, and its supply mesh takes M8 and M9. This note gives what the chip
top must provide and marks the figures that rest on assumed SRAM models or
assumed bumps.

Release 1.8 is the one offered for hand-off, as three implementations: the
tape-out base (release 1.7's layout, which release 1.8 keeps), the 1.2 GHz
grade and the compact derivative, each with release 1.7's mended function. A
top takes their views from ``build/base17/handoff/``,
``build/grade18/handoff/`` and ``build/compact18/handoff/`` (``make
base17-handoff`` and so on, each checked by its ``-check`` target). Ports,
pin places, outlines, macros, supply pins and mesh, constraints and the clock
and reset schemes are those of releases 1.3 to 1.7, so a top that holds one
of them takes release 1.8 with new views and no change of its floorplan.
What a top sees differently from releases 1.3 to 1.5: the first RE of a
CORESET may be taken sooner after acceptance (Gapped CORESETs), an illegal
setting no longer hangs the block, a CORESET without CCEs completes wherever
it stands among others, and the spare clusters lie where each layout placed
them. The sections below keep the figures of the layouts that they name; the
base's own figures (slack, clock arrival and skew, hold buffers, power, IR
drop, hand-off model errors) are in ``runs/r30_release_1_7.rst``, and those
of the grade and the derivative in ``runs/r31_release_1_8.rst``.

Figures name the run that made them. Most come from the whole sign-off run of
the closure layout at commit ccc0054 (``runs/r10_release.rst``, Closure
runs), called r10 below. Per-pin and per-instance figures were read from the
reports of that run and from the flow's reports and routed DEF of the same
layout. The few figures that still come from earlier layouts name their
run.

Clocks
======

``clk`` is the only clock port, with a period of 943 ps (1.06 GHz). The
AXI4-Lite side runs on ``axi_clk``, which the block makes itself from
``clk``. A clock gate (``u_axi_clk_gate``, an ICGx2 cell) on the ``clk``
tree passes one ``clk`` pulse in two, so ``axi_clk`` has a period of 1,886 ps
and is high for half a ``clk`` period in each of its cycles. The gate is
enabled by ``axi_clk_en``, registered once on ``clk``.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ps)
     - uncertainty, setup and hold (ps)
   * - ``clk``
     - port ``clk``
     - 943
     - 28, 8
   * - ``axi_clk``
     - clock gate on the ``clk`` tree, enabled every second cycle
     - 1,886
     - 28, 8

On-chip variation is modelled by a derate of 5% each way on cell and net
delays.

The chip must drive ``axi_clk_en`` so that the ``clk`` edge one before each
rising edge of its own AXI clock samples it high, and every other ``clk``
edge samples it low. The register then holds 1 through the ``clk`` cycle
that ends at the AXI edge, the gate passes exactly that edge, and the
block's ``axi_clk`` rises together with the AXI master's clock. For example,
with ``clk`` edges numbered 0, 1, 2 and so on and AXI edges at 0, 2 and 4,
``axi_clk_en`` must be sampled high at edges 1, 3 and 5. The enable register
goes high after edge 1 and the gate passes edge 2. A master that raises
``AWVALID`` after edge 0 sees ``AWREADY`` at edge 2, as on its own clock.

The output of the register that divides ``clk`` by two for the chip's AXI
clock has this phase, because it is high from each AXI edge to the next
``clk`` edge. It can drive ``axi_clk_en`` as an ordinary data signal on ``clk``
within the 470 ps input budget below. Note that an enable that marks the AXI
edges themselves is one ``clk`` cycle late, so the block's ``axi_clk`` would
run half an AXI period behind the master and a write would be taken twice.

The AXI ports, ``coreset_start``, ``coreset_done`` and ``axi_aresetn`` are
timed on ``axi_clk``. Both clocks come from one tree, so paths between them
are synchronous paths with common-path pessimism removed, and the block
contains no synchronizer.

The constraints declare ``axi_clk`` with its real waveform, rising on every
second ``clk`` rising edge and high for half a ``clk`` period
(``-edges {1 2 5}`` on ``clk``). No register or latch of the block acts on
its falling edge, so a top that declares it as ``clk`` divided by two times
the same paths.

Clock insertion delay inside the block, as the mean arrival at the
registers from the ``clk`` pin (r10):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` (ps)
     - ``axi_clk`` (ps)
   * - SS, 0.63 V, 100 C
     - 246.7
     - 254.0
   * - TT
     - 181.0
     - 184.9
   * - FF
     - 143.8
     - 145.9

The skew over all registers is 48.3 ps at SS (r10). The registers at the
ports lie within 20.6 ps of their clock's mean on ``clk`` and within
10.0 ps on ``axi_clk`` (r10, SS).

In releases 1.2 and 1.3 the register clock skew is 62.2 ps at SS (r17,
r18). It is set by one register of the release 1.2 ECO,
``u_chest.next_distance[0]``, which sits behind a copy of a clock gate of its
own (``eco_clockgate_220``) and is the earliest register of the tree; the
latest are the ``u_regs.coreset1_q`` bits of the base. The skew costs margin
only on that register's own paths, and those meet setup and hold in the
release 1.3 sign-off (+26.7 ps at SS, +7.4 ps at FF over the whole block).
No port register is involved, so the port timing that a top sees is that of
r10. It stays on the tape-out base because moving that register's clock means
a new clock-tree branch, which a metal-only release cannot add and release
1.3's frozen clock tree forbids. The speed grade, laid out afresh, does not
have it (see Speed grade below).

Resets
======

Both resets are synchronous and active low, and no register in the block
has an asynchronous reset. Each reset is registered once at its pin and then
passes two register stages in each unit (``pdcch_reset_sync``), so it acts
three cycles of its own clock after the pin samples it.

.. list-table::
   :header-rows: 1

   * - reset
     - sampled by
     - acts after
     - minimum low time
   * - ``rst_n`` (core)
     - ``clk``
     - 3 ``clk`` cycles
     - 16 ``clk`` cycles
   * - ``axi_aresetn`` (AXI)
     - ``axi_clk``
     - 3 ``axi_clk`` cycles
     - 8 ``axi_clk`` cycles
   * - decoder-port state
     - ``clk``, while both pin registers are low
     - 3 ``clk`` cycles after both pin registers are low
     - both resets together

``axi_aresetn`` is only seen at ``axi_clk`` edges, so ``clk`` must run and
``axi_clk_en`` must alternate during an AXI reset. What each reset does,
alone or with the other, is given in the interface specification (Resets).

At power-up we need:

1. ``clk`` running and ``axi_clk_en`` alternating before the resets are
   expected to act.
2. ``rst_n`` and ``axi_aresetn`` low together for at least 16 ``clk``
   cycles, because only both together clear the decoder-port state (the
   open candidate, word count, owed result and generation bit).
3. Release in either order, each within its input budget below.

The same rule holds whenever the polar decoder is reset. At any other time
either reset may be applied alone. The core has left reset when bit 5 of
``STATUS`` reads 0, and the AXI ready signals rise in the first ``axi_clk``
cycle after the reset has passed its register stages.

The four-state reset check (``make reset-xcheck``, passed in r04 and again on
the closure build of r10) starts from unknown register contents, holds both
resets low for 40 ``clk`` cycles and then finds no unknown control output.
Every bench run also begins with 40 ``clk`` cycles of both resets, and the
bench test ``reset_len`` applies both for the minimum 16 ``clk`` cycles at
many points of a running CORESET. A power-up reset of only 16 cycles from
unknown contents has not been simulated.

``scan_en`` must be held low in functional mode. It opens every clock gate,
``u_axi_clk_gate`` included.

Port budgets
============

Input and output delays count from the mean clock arrival at the block's
registers (the table above), not from the ``clk`` pin. An input delay of
380 ps means that the chip may take 380 ps after that edge to bring a
signal to the pin, and an output delay of 470 ps leaves the chip 470 ps
before the next edge. Every minimum delay is 0, so the chip must hold its
inputs until the block's edge and must take outputs that change right after
it. Every input is modelled as driven by a BUFx2_ASAP7_75t_L.

.. list-table::
   :header-rows: 1

   * - interface, edge
     - clock
     - inputs
     - outputs
     - input delay, max and min (ps)
     - output delay, max and min (ps)
     - output load (fF)
   * - FFT stream, west
     - ``clk``
     - ``fft_valid``, ``fft_data``, ``fft_first``, ``fft_last``
     - ``fft_ready``
     - 380, 0
     - 380, 0
     - 10
   * - polar decoder, east
     - ``clk``
     - ``dec_req_ready``, ``dec_llr_ready``, ``dec_res_valid``, ``dec_res_pass``, ``dec_res_tag``
     - ``dec_req_valid``, ``dec_req_data``, ``dec_llr_valid``, ``dec_llr_data``, ``dec_llr_last``, ``dec_res_ready``
     - 470, 0
     - 470, 0
     - 20
   * - AXI4-Lite and CORESET control, north
     - ``axi_clk``
     - ``s_axi_awvalid``, ``s_axi_awaddr``, ``s_axi_wvalid``, ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_araddr``, ``s_axi_rready``, ``coreset_start``, ``axi_aresetn``
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bresp``, ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rdata``, ``s_axi_rresp``, ``coreset_done``
     - 850, 0
     - 850, 0
     - 10
   * - clock enable, core reset and scan, north
     - ``clk``
     - ``axi_clk_en``, ``rst_n``, ``scan_en``, ``scan_in``
     - ``scan_out``
     - 470, 0
     - 470, 0
     - 10

Every output comes straight from a flop. The worst output slack by
interface, setup at SS and hold at FF (r10):

.. list-table::
   :header-rows: 1

   * - interface
     - setup (ps)
     - hold (ps)
   * - FFT stream (``fft_ready``)
     - +277.5
     - +91.8
   * - polar decoder (``dec_req_data``)
     - +191.5
     - +69.3
   * - AXI4-Lite (``s_axi_rdata``)
     - +785.8
     - +54.8
   * - scan (``scan_out``)
     - +226.7
     - +45.7

Polar decoder
=============

The block issues one candidate at a time and waits for its result. The tag
in bits 7:0 of the header must come back on ``dec_res_tag``. The decoder
port outputs come from flops at the east edge, and the ready inputs go
straight to those flops' enables, so the decoder must meet the 470 ps input
budget on ``dec_req_ready`` and ``dec_llr_ready``.

Gapped CORESETs
===============

From release 1.2 a CORESET may have gaps between its 6-RB groups. Software
writes the CORESET's frequencyDomainResources bitmap to ``CORESET3`` (0x044,
its first 13 bits) and ``CORESET4`` (0x048, the other 32) before the start,
and ``start_crb`` as the common RB of the first set group. n_rb stays the
CORESET's RB count, 6 times the number of set bits, and the FFT sends only
the CORESET's REs, as before. doc/interface.rst gives the fields and
doc/plan.rst (Frequency allocation) the rules.

Both words reset to all ones, which is the contiguous CORESET of release
1.1, so software that never writes them sees release 1.1's behaviour, and from
each CORESET's first RE on its stream timing to the cycle. From release 1.6
that first RE may be taken 30 to 44 cycles sooner after acceptance than in
release 1.1. Software that writes a gapped bitmap for one CORESET must write all
ones again for a later contiguous one, because the bitmap is kept, not
cleared, after a CORESET. A bitmap whose set bits disagree with n_rb raises
``map_error`` (``FLAGS`` bit 4), and the CORESET then runs as the contiguous
one of n_rb RBs. ``ID`` is unchanged; a driver tells release 1.2 from 1.1 by
``CORESET3``, which reads 0x1FFF after reset where release 1.1 reads 0.

The first RE of a gapped CORESET may be taken up to 95 cycles after the start
is accepted, against 23 to 37 for a contiguous one, while the block counts
and walks the bitmap; ``fft_ready`` then stays high through the gaps. Ports,
pins, outline, supply straps and clock tree are those of release 1.1, so a
top that holds release 1.1 takes release 1.2 with new views and no change of
its floorplan.

FFT flow control
================

From release 1.3 ``fft_ready`` stays high until a CORESET's last RE has been
accepted and is low in the cycle after that transfer, whatever the pattern of
``fft_valid``. An FFT that pauses just before the last RE now finds
``fft_ready`` still high, where releases up to 1.2 lowered it every other
cycle while the last RE was owed and not offered, and so held that RE a
cycle longer than the block needed. An FFT that offers an RE in every cycle
sees no change. ``fft_valid`` now also reaches the ``fft_ready`` register
through a few gates, within its 380 ps input budget, so the FFT side must
meet that budget on ``fft_valid`` as it already does on the data. Ports,
pins, outline, supply straps and clock tree are release 1.2's, so a top that
holds release 1.2 takes release 1.3 with new views and no change of its
floorplan.

Spare cells
===========

Release 1.3 is the tape-out base, with 73 clusters of spare cells for later
metal-only fixes (doc/plan.rst, Spare cells). Each holds one ``SDFHx1``, one
``XOR2x1``, one ``AOI21x1``, one ``OAI21x1``, two ``NAND2x1``, two
``NOR2x1``, one ``AND2x2``, one ``OR2x2``, one ``BUFx2``, one ``BUFx4``, two
``INVx1`` and one ``INVx4``, all RVT, with their inputs on the cluster's
``TIEHIx1`` and ``TIELOx1``. ``get_cells spare_*`` finds them, and a spare is
free while its inputs are on its cluster's tie nets
(``spare_<cluster>_one`` and ``_zero``). The table gives each cluster's
centre, the largest distance of one of its cells from that centre, and the
spares that an ECO has used. It is written from the released layout by
``make spare-table``.

.. include:: spare_clusters.rst

The metal-only fix of release 1.3 changes shapes on M2 to M7 and V1 to V6,
so it needs 12 new masks. Every base layer, M1 and V7 to M9 are those of the
spare base. The count comes from a flat per-layer comparison of the two GDS
files (``make metal-masks``, r22), not from the router's layer range; the M1
shapes that differ are via landings inside cell pins and leave the M1 mask
unchanged. A later metal fix can use branch routing (``make metal-branch``),
which keeps each changed net's wiring and routes only its new pins. Rebuilt
that way, the release 1.3 fix would change only M2, M3, V1 and V2. The
released metal ECO stays the release 1.3 hand-off.

Power hook-up
=============

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal (TT).
Its supply pins are its M9 straps. The chip joins its ``VDD`` and ``VSS`` to
them with M9 straps of its own grid laid along them, or from above through
V9 from bumps on the pad layer. The abstract leaves each strap free on M9
(Hand-off views, Abstract).

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - straps
     - positions (um, k counts from 0)
   * - M9 (supply pins)
     - vertical, y 2.151 to 129.879
     - 1.6
     - 19 of each net
     - ``VSS`` at x = 4.86 + 10.8 k, ``VDD`` at x = 10.26 + 10.8 k
   * - M8
     - horizontal
     - 1.6
     - 12 of each net
     - ``VSS`` at y = 4.86 + 10.8 k, ``VDD`` at y = 10.26 + 10.8 k

Each net thus has a strap every 10.8 um on M9, and the two nets alternate
5.4 um apart (routed DEF of r10). Below the mesh the block has narrow M7
straps at the same pitch, M5 straps every 2.4 um over the macros for their M4
supply pins, and followpin rails on M1 and M2. Two more M7 straps feed the
ends of the rails at the core's edges, one for ``VDD`` 1 um inside the west
edge (x = 3.16 um) and one for ``VSS`` 1 um inside the east edge
(x = 205.496 um), as ``runs/r07_ir_compare.rst`` explains. None of these is
a pin.

The sign-off's static drop analysis needs feed points, and the chip's bumps
were not known, so we assumed them. Each rail has bump sites on a square
lattice 50 um apart, laid from the die centre, with the ``VDD`` lattice
shifted by 25 um in x and the ``VSS`` lattice by 25 um in y so that the two
fill the die evenly. A bump is a 16 um pad, modelled as points every 2 um
along the M9 straps of its net under the pad. ``flow/bump_sources.py``
writes these points from the routed DEF (``make power-sources``) into the
``[power]`` table of the sign-off configuration, and the flow's own analysis
uses the same points. The sites below are those of the closure layout,
0.81 um south of those of the earlier die, because they follow the die
centre.

.. list-table::
   :header-rows: 1

   * - rail
     - sites
     - x (um)
     - y (um)
     - feed points
   * - ``VDD``
     - 12
     - 29.328, 79.328, 129.328, 179.328
     - 15.205, 65.205, 115.205
     - 144
   * - ``VSS``
     - 10
     - 4.328, 54.328, 104.328, 154.328, 204.328
     - 40.205, 90.205
     - 96

.. image:: images/layout.png
   :width: 700
   :alt: routed block with its units, macros, M9 straps and assumed bumps

The routed block drawn by ``make picture`` from the closure layout (r10).
Cells are coloured by their top-level unit, and a cell that synthesis or
repair named anew takes the unit of the nearest register it feeds. The
outlined squares are the assumed bump pads.

With these feeds the drop is 1.38% on ``VDD`` and 2.22% on ``VSS``, against
the block's limit of 3% (r10).

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - place (um)
   * - ``VDD``
     - 9.63 mV, 1.38%
     - the clock buffer of raw SRAM 1 (``g_raw[1].u_raw.u_mem_clock_hook``),
       at (99.846, 51.03)
   * - ``VSS``
     - 15.6 mV, 2.22%
     - the supply pin of the whitening SRAM (``u_wht.u_mem``), at
       (89.826, 118.416)

A chip whose bumps are further apart or shifted from these sites must
repeat the analysis. The 3% covers the block's own grid from the M9 straps
down, so the package and the chip grid above need a share of their own.

SRAM models and estimates
=========================

The seven SRAM macros (six ``fakeram_256x128`` and one ``fakeram7_128x64``)
have abstract views from the kit's platform with one typical Liberty view
(0.7 V, 25 C) and no slow or fast view. Its tables are flat, one value for
every slew and load, and sign-off uses the same view at SS, TT and FF. Every
figure in the table below rests on that view or on the assumed feed points,
and is an estimate until the chip team times and analyses the block with
real memory views and its own bump map.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - rests on
     - source
   * - SRAM input setup and hold (``addr_in``, ``wd_in``, ``we_in``, ``ce_in``)
     - 50 ps and 50 ps
     - typical abstract Liberty
     - the macros' Liberty
   * - clock to read data (``rd_out``)
     - 218 ps, derated by 10% each way in the constraints
     - typical abstract Liberty
     - the macros' Liberty
   * - SRAM clock advance
     - clock pins 15 to 41 ps ahead of the registers' mean arrival (aim 40 ps)
     - the 50 ps hold above
     - clock-tree report of the closure layout (r10)
   * - worst slack into SRAM inputs
     - setup +493.4 ps (SS), hold +19.3 ps (FF)
     - typical abstract Liberty
     - r10
   * - worst slack from SRAM read data
     - setup +668.9 ps (SS), hold +76.1 ps (SS)
     - typical abstract Liberty
     - r10
   * - hold buffers at SRAM inputs
     - 47, on 44 of the 901 SRAM input pins
     - the 50 ps hold and the clock advance
     - routed DEF of the closure layout (r10)
   * - macro power at TT
     - 47.0 mW of the block's 60.9 mW
     - specification's allowance and typical abstract Liberty
     - r10
   * - static IR drop
     - 1.38% ``VDD``, 2.22% ``VSS``
     - assumed bumps and macro power
     - r10

The SRAM clock pins are taken off ``clk`` while the tree is built and then
each gets a BUFx12 of its own on the tree net that brings its pin nearest
40 ps ahead of the registers' mean arrival (``flow/cts.tcl``). Without that
advance, the 50 ps hold at the SRAM inputs would cost a chain of hold buffers
on most of the 901 inputs. The advance takes 40 ps from the setup margin into
the macros and gives 40 ps to the read paths, and both keep hundreds of
picoseconds. On the closure layout the pins arrive at 213.5 to 238.8 ps
against a register mean of 254.2 ps, at the slow corner as the flow estimates
it after the tree. Five of the seven pins are 34 to 41 ps ahead, the pin of
LLR bank 1 is 28.1 ps ahead and that of raw SRAM 1 only 15.4 ps. Why those
two fell short was not traced. In release 1.0 hold repair at the fast corner
kept a margin of 18 ps. Release 1.1 keeps the same 40 ps lead, repairs hold
with no margin before routing and to 5 ps on extracted wires after it
(``doc/plan.rst``, Timing closure); the figures of this section are release
1.0's. Of its 3,283 hold buffers 47 sit at SRAM inputs, by
``flow/hold_buffers.tcl`` on the routed database. Tracing each SRAM input
back through its buffers in the routed DEF gives the same 47, on 44 of the
901 pins. If the real memories need more hold at FF than the 50 ps of the
abstract view, the 19.3 ps margin into the SRAM inputs is the first to go.

Sign-off adds the specification's allowance of 4 mW for each 256x128 macro
and 2 mW for the 128x64 macro to each macro's own Liberty power. We checked
this in the sign-off run of the closure layout (r10). Its power table gives
each macro about 3.0 mW from its Liberty (almost all of it the clock pin's
energy at 1.06 GHz), and its drop analysis loads each 256x128 macro with
7.0 mW and the 128x64 macro with 5.0 mW, so the drop counts both parts.

.. list-table::
   :header-rows: 1

   * - power at TT on the bench workload
     - mW
   * - standard cells
     - 14.0
   * - macros, their own Liberty power
     - 21.0
   * - macros, the specification's allowance (6 x 4 + 2)
     - 26.0
   * - total (r10)
     - 60.9

Activity comes from a simulation without cell delays, so glitch power is
left out. The flow's own drop analysis at the slow corner, on 158 mW of
vectorless power, reads 9.96% on ``VDD`` and 8.48% on ``VSS`` on the closure
layout. The difference from the sign-off's lies in the power, as
``runs/r07_ir_compare.rst`` shows. The vectorless analysis gives the
standard cells 137 mW where the workload gives them 14.0 mW, and it runs at
0.63 V where the sign-off runs at 0.70 V. Given the sign-off's power per
instance and supply on the layout of r07, the flow's analysis read within 3%
of the sign-off's worst drop on ``VDD`` and within 8% on ``VSS``. We
therefore use the flow's own figure only as a relative one.

Hand-off views
==============

``make handoff`` writes the views of the released layout, from release 1.3
the metal ECO's, to ``build/metal/handoff/`` and reads each one back
(``HANDOFF_SOURCE=build/eco`` or ``build/flow`` writes those of release 1.2
or 1.1). ``make handoff-check`` then
times a test top with the timing models and again flat, and powers the same
top through the block's supply pins. Both were first run on the routed
block of commit 150b6a9, whose die is 208.656 x 132.03 um
(``runs/r08_handoff_models.rst``), and then unchanged on the closure layout
of r10 (``runs/r10_release.rst``, Hand-off views on the closure layout),
where both passed. The free M9 columns of the abstract and the powered test
top followed on the release layout, where both targets passed again
(``runs/r11_abstract_power.rst``, called r11 below). They read every name
from the layout, so a later layout needs no change to them. Figures below
name the layout they come from.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
     - checked by
   * - layout
     - ``kokopo_pdcch.gds``
     - the GDS that sign-off read, with the kit's cells merged; the SRAM
       macros are empty cells, since the kit has no layout for them
     - compared byte for byte with the sign-off's GDS in ``make handoff``
   * - abstract
     - ``kokopo_pdcch.lef``
     - outline, 421 signal pins (68 west and 208 east on M4, 145 north on
       M5), ``VDD`` and ``VSS`` as their 19 M9 straps each, obstructions on
       M1 to M8 over the whole outline and on M9 between the straps
     - ``scripts/check_abstract.py`` against the routed DEF, and the
       powered test top in ``make handoff-check``
   * - timing models
     - ``kokopo_pdcch_slow.lib`` (SS), ``kokopo_pdcch_fast.lib`` (FF)
     - one cell: setup and hold at each input and clock-to-output at each
       output, all against ``clk``, the clock tree delay, pin loads and limits
     - port list, arcs and tied outputs in ``make handoff``, flat timing in
       ``make handoff-check``
   * - netlist
     - ``kokopo_pdcch.v``
     - the routed netlist
     - its module in ``make handoff``
   * - parasitics
     - ``kokopo_pdcch.spef``
     - one extraction with the platform's rules, for every corner
     - every driver with a load annotated (202 outputs without a load are
       left out on the closure layout, 155 in r08)
   * - constraints
     - ``kokopo_pdcch_func.sdc``, ``kokopo_pdcch_shift.sdc``
     - plain SDC of each mode with the port budgets resolved
     - read back in ``sta`` at SS and FF, where every port that a path can
       reach must have one

Abstract
--------

Nothing up to M8 is open to a router above the block. On M9 the
obstruction stands only between the supply straps. Each strap lies in a free
column 3.6 um wide, its own 1.6 um with 1.0 um on either side, which runs
over the whole height of the block and so past the straps' ends at
y = 2.151 and 129.879 um. The 1.0 um is the spacing that the technology's M9
spacing table asks between a strap of this width and a wide shape beside
it. Between two neighbouring straps 1.8 um stay obstructed, and M9 is
obstructed over 34.4% of the outline (r11). A top can thus lay an M9 strap
of the same net and width along each column, across the block from edge to
edge, or drop V9 onto the straps from above. A signal of the top cannot
cross the block, since each column holds a supply pin. The writer
(``flow/handoff.tcl``) stops if the block has any M9 shape outside its
supply pins, because the columns would hide it.

For example, the test top of ``make handoff-check`` places the block from
its abstract at (21.6, 21.6) um, two strap pitches inside a die of
251.856 x 173.61 um. Its grid has M8 and M9 straps 1.6 um wide at the
block's pitch of 10.8 um, ``VSS`` first and ``VDD`` 5.4 um beside it, lined
up with the block's straps, and M8 to M9 vias outside the block. The grid
generator stops every strap at the block, so the session joins each cut M9
strap across the block where the strap keeps 1.0 um from the block's M9
obstruction. In r11 this joined 38 straps, one on each supply strap of the
block, and left the two straps beside the block's west and east edges cut.
The check then requires every supply pin shape of the block to lie under a
shape of its own net's top grid, joined to the rest of that grid by metal
or vias, and the router's rule check of the whole top to report nothing.
It passed with all 38 pin shapes and no fault. With the abstract of
release 1.0, whose M9 obstruction covered the whole outline, no strap could
be joined across the block and the check named all 38 pin shapes. V9 from
a pad layer has not been tried.

Every signal pin is a 0.084 um stub at the outline on the layer of its
edge, under the obstruction of that layer. ``scripts/check_abstract.py``
compares the outline and each pin with the routed DEF, requires the supply
pins on M9, requires each supply pin shape to keep its layer's spacing from
every obstruction on that layer, and measures the obstructed area of each
layer from M1 to M7. It failed, as it should, on an abstract without its M3
obstruction, with one pin moved 1 um inward, with ``VDD`` on M8, with the
M9 obstruction 0.5 um from one strap, and on the abstract of release 1.0,
where it named each of the 38 supply straps under the M9 obstruction.

Timing models
-------------

Each model is written in a session of its own corner, from the functional
constraints without their driving cells, because the clock port's driver
would otherwise be counted into every arc. Use exactly one model in each
timing session of the top.

The models carry no on-chip variation. Derate the block's instance like any
cell at the top, with the block's 5% early and late on cell delays. Left
underated, a top reads the block's outputs about 5% early for setup and
5% late for hold (up to 17 ps and 25 ps at SS in r08).

The clock tree arcs give the block's insertion delay, which the top's tree
must balance against its own registers. At zero slew at ``clk`` and without
derate, they are the model's clock latency in the table below, from the
earliest to the latest register.

``s_axi_bresp`` and ``s_axi_rresp`` are tied to OKAY (0) by tie cells
through output buffers, so no path reaches them and the model has no arc.
Each of the four pins carries ``function : "0"`` instead, and a timer takes
it as a constant. ``make handoff`` finds the tied outputs by tracing the
netlist and checks the function in both models.

The models agreed with flat timing of the test top within 6.4 ps at every
port at both corners in r08, and within 6.1 ps on the closure layout
(``scan_out[5]``, late clock-to-output at SS). The worst figures over all
ports are as follows, counted from the ``clk`` edge at the top's clock port.
The clock latency is the model's clock tree arc against the latest and
earliest arrival over the block's registers flat, with the 5% derates.

.. list-table::
   :header-rows: 1

   * - figure (ps), model / flat
     - SS, closure layout
     - SS, r08
     - FF, closure layout
     - FF, r08
   * - input setup needed
     - 217.4 / 221.3
     - 187.2 / 190.9
     - 104.0 / 107.8
     - 88.3 / 91.9
   * - input hold needed
     - 140.2 / 135.2
     - 149.8 / 145.0
     - 100.6 / 97.8
     - 104.8 / 101.0
   * - clock-to-output, late
     - 459.6 / 453.8
     - 466.8 / 461.3
     - 241.9 / 236.5
     - 247.0 / 241.8
   * - clock-to-output, early
     - 298.1 / 294.1
     - 298.9 / 295.1
     - 164.6 / 160.6
     - 167.4 / 163.5
   * - clock latency, late
     - 253.9 / 261.6
     - 239.3 / 246.4
     - 148.2 / 150.7
     - 148.1 / 150.8
   * - clock latency, early
     - 133.3 / 122.6
     - 134.8 / 124.2
     - 87.4 / 79.1
     - 88.2 / 80.0

On the closure layout the model is optimistic by up to 3.9 ps of input
setup (``rst_n`` at SS, ``s_axi_wdata[3]`` at FF) and by up to 4.3 ps of hold
at a top register that captures an output (``scan_out[5]``), where r08 gave
3.8 and 4.9 ps. A top should keep 5 ps of margin for both. The flat figures
have an error of their own of the same size, since the parasitics read under
the block's instance lose the wire of each net that crosses the block's edge,
the clock included.

Constraints
-----------

The hand-off SDC is written from the routed block by OpenROAD, which
resolves the sign-off helper as sign-off does, and needs no other file. Each
port delay names the register whose clock pin it counts from, the one
nearest the mean clock arrival at SS, so the budget follows the clock tree
at every corner. At FF the helper itself would pick another register, which
moves the port times by up to 3.9 ps on the closure layout (``scan_in[9]``
and ``scan_out[9]`` in function mode) and by up to 4.6 ps in r08.

A timer must honour ``-reference_pin``. Timers differ in the clock arrival
they take at the reference pin for an output delay. OpenSTA, as used by
sign-off, takes the late arrival for a setup check, while the router takes
the early one and adds common-path credit, which at SS in r08 made its output
budgets 34 ps tighter.

In shift mode ``scan_en`` holds the test pin (SE) of every clock gate at 1,
so each gate passes every ``clk`` edge and all registers run on ``clk``.
OpenSTA needs help to see this. In the kit's ICG cells the rising edge from
``CLK`` to ``GCLK`` lies only in an arc without a condition, beside two
falling arcs with ``when`` conditions, and OpenSTA drops the unconditional
arc as soon as one of those conditions holds. With SE or ENA at 1, the
registers behind a gate then get no rising edge. The shift SDC therefore
declares the test pins of the block's 573 gates don't-care
(``set_logic_dc``) beside ``set_case_analysis 1`` on ``scan_en``. The
timer then keeps every arc of the gates, and it warns once for each of
these pins that the constraint differs from the propagated 1.

With these lines a plain OpenSTA session gives every register the same
rising-edge arrival as in function mode at SS, and it times 822 of the 840
port times of either mode at SS and FF (``runs/r12_shift_sdc.rst``, on the
closure layout). The other 18 belong to nine ports that no path can reach.
These are ``scan_en``, which is held by case analysis, the two low address
bits of each AXI address channel (``s_axi_awaddr[1:0]`` and
``s_axi_araddr[1:0]``), which the block does not use, and the tied
``s_axi_bresp`` and ``s_axi_rresp``. Before the change the shift SDC gave
only 154 port times a path (168 in r08).

The lines hold only for the block's own instances. A top that times the
block flat in shift mode with OpenSTA must apply them under the block's
instance path, and it loses the rising edge in the same way at any gate of
its own whose test or enable pin it holds at 1. A generated clock on
``GCLK`` is no substitute, because OpenSTA then finds the path without the
clock insertion delay up to the gate. The timing models are written in
function mode and are not affected.

Placement script
================

``flow/slices.tcl`` places the pipeline registers of the lanes and of the
solver in bit-sliced columns before global placement. Each register of at
least 8 bits becomes a column with bit 0 at the bottom, one site-aligned
cell a row, and the columns stand 4.32 um apart in the order of the data
flow, west to east. The space between two columns holds the logic of that
stage. A register taller than its region continues in the next column, and
so does a stage whose next register would not fit above the last one. The
cells are set FIRM, so global and detailed placement keep them, and their
slots go to ``build/flow/reports/slots.tsv``.

.. list-table::
   :header-rows: 1

   * - group
     - region
     - stages, west to east
   * - each lane
     - the gap between raw macro 3 and LLR macro 0, clear of both pin
       channels (4.32 um), from the core's south edge to its north edge, one
       equal share of the rows a lane
     - 10, from the gain multipliers to the LLR word
   * - solver
     - the north band, from 1.08 um above the macro row to the core's top,
       its last column starting 1.5 um west of the whitening macro's halo
     - 6, from the covariance terms to W

For example, the lane's two 512-bit multiplier stages take two columns each,
and the twelve columns of a lane fill about 52 um of the gap.

The script reads the scan stage's database and finds everything by query:
registers by their names, the lanes by ``u_lanes.g_lane[N].u_lane``, the
macros by ``u_raw``, ``u_llr`` and ``u_wht`` in their instance names, and
the cells already placed (taps and end caps) that a slot must avoid. It is a
stage of the flow (``make slices``), and ``make check-floorplan`` holds every
register within 2 um of its slot after detailed placement.

On a derivative the stage lists at the top of the script are what changes.
Each stage is a list of patterns of register names, as synthesis keeps them
(``name[bit]``, with any suffix after ``$`` dropped). A pattern that finds
no register is reported as a warning, and a stage that finds none stops the
script, so a renamed register shows there. On the closure layout the RTL
gives two such warnings, for ``*reg_gain`` in the lanes and ``*y_value`` in
the solver. The number of lanes comes from the instance
names. Each lane first measures the width its columns need, so a lane that
would reach the LLR pin channel stops the script before its cells move.

The script assumes rows 0.27 um tall and sites 0.054 um wide, with row
boundaries on multiples of 0.27 um from the die's origin, so that a row is
found from its y alone. It assumes that the macro row stands on the core's
south edge with the lanes' gap between raw 3 and LLR 0, and that the
solver's band lies above it. A slot is searched to the east within one
column pitch, and a column with no free slot there stops the script.

Speed grade
===========

``kokopo_pdcch_1200`` is the same block for the modem's 1.2 GHz grade: the
same function, ports, pin places, macros, outline, supply pins and power
mesh, laid out afresh with its own constraints (doc/plan.rst, Speed grade).
A top uses the grade's views exactly as the base's, from
``build/g1200/handoff/`` (``make grade-handoff``, checked by ``make
grade-handoff-check``), with the grade's SDC of both modes
(``kokopo_pdcch_1200_func.sdc``, ``kokopo_pdcch_1200_shift.sdc``). Figures
below come from the grade's sign-off run, called r24.

Clocks
------

``clk`` runs at 833 ps, and ``axi_clk`` is still made inside from one ``clk``
pulse in two, so the top drives ``axi_clk_en`` at the same phase as for the
base (Clocks). The block's insertion delay is shorter than the base's,
because its tree is its own:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` (ps)
     - ``axi_clk`` (ps)
   * - SS, 0.63 V, 100 C
     - 245.8
     - 247.0
   * - TT
     - 180.1
     - 179.1
   * - FF
     - 142.5
     - 140.4

The register clock skew is 32.5 ps at SS by sign-off and 34.5 ps by the
project's clock table on sign-off's extraction (248.0 to 282.5 ps), and the
port registers lie within 11.6 ps of their clock's mean.

Port budgets
------------

Each budget keeps its share of the period, so the neighbours see the same
shares as at 1.06 GHz:

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block, of the period
   * - ``fft_*``
     - 336 of 833 ps
   * - ``dec_*``
     - 415 of 833 ps
   * - ``s_axi_*``, ``coreset_*``, ``axi_aresetn``, on ``axi_clk``
     - 750 of 1,666 ps
   * - ``axi_clk_en``, ``rst_n``, scan
     - 415 of 833 ps

As for the base, the budgets count from the registers' mean clock arrival,
and the hand-off SDC gives them as numbers on the grade's own tree.

Power
-----

On release 1.1's workload at TT the standard cells draw 14.06 mW, the SRAMs
are taken at 4.53 mW each for the 256x128 macros and 2.27 mW for the 128x64
(estimates, scaled from the base with the clock), and the block draws
67.1 mW in all (r24). The clock network is 6.6 mW of the standard cells'
share. The static IR drop is 2.48% on the same assumed bumps as the base
(Power hook-up), so a top feeds the grade exactly as the base. The grade
carries 75 spare clusters of the same mix as the base, placed before
routing (Spare cells); their table is not written for the grade.

Compact derivative
==================

``kokopo_pdcch_compact`` is the same block at 1.06 GHz on a smaller die:
the same function, ports, port budgets, constraints, macros and supply
scheme as the tape-out base, laid out afresh on its own floorplan
(doc/plan.rst, Compact derivative). A top uses its views from
``build/compact/handoff/`` (``make compact-handoff``, checked by ``make
compact-handoff-check``), with the base's SDC of both modes
(``kokopo_pdcch_func.sdc``, ``kokopo_pdcch_shift.sdc``) resolved on the
derivative's tree. Figures below come from the derivative's sign-off run,
called r27.

Outline and pins
----------------

The die is 197.856 x 123.66 um (24,466.9 um2), 1.6:1 with the long side
east-west, against the base's 208.656 x 130.41 um. The core keeps 0.54 um
from the west, east and north edges and 2.16 um from the south edge. The pins
keep their edges: the FFT stream (68 pins, M4) on the west, the decoder ports
(208, M4) on the east, and AXI, ``coreset_*``, clock, resets and scan (145,
M5) on the north, with the scan ports in chain order. No pin stands within
4.32 um of a corner or over the whitening macro, which sits against the
north edge from x = 75.5 to 94.4 um with its halo. The places differ from
the base's, so a top reads them from the derivative's LEF abstract.

Clocks
------

``clk`` runs at 943 ps and ``axi_clk`` is made inside from one ``clk`` pulse
in two, so the top drives ``axi_clk_en`` as for the base (Clocks). At SS the
14,616 registers see the clock from 240.7 to 277.4 ps after the ``clk`` pin,
255.5 ps on average, on sign-off's extraction (the project's clock table,
r27). The register clock skew is 36.7 ps by that table and 34.3 ps by
sign-off. The SRAM clock pins lead the registers by about 60 ps (144.0 to
180.2 ps), 20 ps more than in the base. The timing models carry the tree as
clock arcs, as for the base (Timing models).

Power and IR drop
-----------------

On release 1.1's workload at TT the standard cells draw 12.12 mW, the SRAMs
are taken at the base's estimates, 46.93 mW in sign-off's power, and the
block draws 59.05 mW (r27). The supply pins are the M9 straps, at the base's
pitch of 10.8 um, and the M8 and M9 mesh has the same pattern as the base's
(Power hook-up).

The static drop of 2.39% (limit 3%, the block's share with ideal supplies at
its feed points) assumes bumps on the same 50 um lattice as for the base,
centred on the derivative's die: 12 VDD sites at x = 23.9, 73.9, 123.9 and
173.9 um and y = 11.8, 61.8 and 111.8 um, and 6 VSS sites at x = 48.9,
98.9 and 148.9 um and y = 36.8 and 86.8 um. Each 16 um pad feeds the M9
straps of its net that it crosses, 21 VDD and 8 VSS crossings in all (the
``[power]`` sources of ``signoff/kokopo_pdcch_compact.toml``, written by
``make compact-power-sources``). VSS has fewer feed points than on the base's
die (12 crossings), so a chip whose bumps fall elsewhere against the block's
straps must check the drop at its own bumps.

Spare cells
-----------

The derivative carries 70 spare clusters of the base's mix, placed before
routing. Every open spare output keeps an M2 track free by the rule of the
Spare cells section, which the base and the grade do not. Their table is not
written for the derivative; ``get_cells spare_*`` finds them.
