=================
Integration notes
=================

kokopo-pdcch is a flat hard block. The modem places four of them, one per
downlink carrier. This note lists what the chip must provide and which of the
block's figures rest on assumptions.

Clocking
========

``clk`` is the only clock port. The AXI4-Lite side runs at half the core rate
from the same source, and the block gets the phase of that clock through
``axi_clk_en``:

* drive ``axi_clk_en`` so that the ``clk`` edge one before each rising edge of
  the chip's AXI clock samples it high and every other ``clk`` edge samples it
  low; a copy of the AXI clock itself, high from each AXI edge to the next
  ``clk`` edge, does exactly that;
* the block registers it and opens a clock gate on its own ``clk`` tree, so its
  ``axi_clk`` rises on the same ``clk`` edges as the chip's AXI clock.

For example, with ``clk`` edges numbered 0, 1, 2 and AXI edges at 0, 2, 4,
``axi_clk_en`` is sampled high at edges 1, 3, 5. The register goes high after
edge 1 and the gate passes edge 2. A master that raises ``AWVALID`` after edge 0
sees ``AWREADY`` at edge 2, as on its own clock.

The AXI ports, ``coreset_start`` and ``coreset_done`` are timed against
``axi_clk``. Both clocks come from one tree, so paths between them are ordinary
synchronous paths with common-path pessimism removed, and the block contains no
synchronizer.

Resets
======

``rst_n`` (core) and ``axi_aresetn`` (AXI) are synchronous and active low. Hold
``rst_n`` low for at least 16 ``clk`` cycles and ``axi_aresetn`` for at least 8
``axi_clk`` cycles. Apply both together at power-up and whenever the polar
decoder is reset, because only both together clear the decoder-port state.
Either alone may be applied at any other time (doc/interface.rst, Resets).

Polar decoder
=============

The block issues one candidate at a time and waits for its result. The tag in
bits 7:0 of the header must come back on ``dec_res_tag``. The decoder port
outputs come from flops at the east edge, and the ready inputs go straight to
those flops' enables, so the decoder must meet the 470 ps input budget on
``dec_req_ready`` and ``dec_llr_ready``.

Power grid and IR drop
======================

The block's grid has followpin rails on M1 and M2, straps on M5 over the
macros for their M4 pins, and a mesh on M8 and M9. The chip feeds it from
bumps. The static IR-drop figure assumes bump sites 50 um apart for each rail,
each modelled as its pad area on the M9 straps. A chip whose bumps are further
apart must check the drop again. The drop limit of 3% is the block's own, so
the chip-level grid above the block must stay within its own share.

Figures that rest on the abstract SRAM model
============================================

The SRAM macros are typical-only abstracts, without a slow or fast timing
view of their own. These figures therefore are estimates:

* setup and hold slack on every path into or out of a macro,
* clock skew and insertion delay at the macro clock pins,
* macro power (4 mW for each 256x128 macro and 2 mW for the 128x64 macro are
  assumed) and the static IR drop that follows from it,
* the hold buffers at the macro inputs.
