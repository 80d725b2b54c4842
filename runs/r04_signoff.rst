==================================================
r04: whole sign-off from a clean clone, RTL freeze
==================================================

The RTL and scripts of commit 41079ac were cloned into a fresh folder and
built from nothing: ``make gds`` (synthesis to GDS, about 4 minutes at 8
threads), then ``signoff run signoff/kokopo_pdcch.toml -j 8 --record`` (about
16 minutes) and ``make own-checks``. This is what ``make signoff`` runs, with
``--record`` added once to write ``runs/signoff.csv``.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 54 s
   PASS  slack        36 of 36 items passed, 200 s
           note: paths that touch fakeram7_128x64, fakeram_256x128 are estimates: the timing views are typical only
   PASS  lvs          7 of 7 items passed, 237 s
   PASS  equiv        6 of 6 items passed, 395 s
   PASS  coverage     3 of 3 items passed, 406 s
   PASS  routing      6 of 6 items passed, 574 s
   PASS  gatesim      20 of 20 items passed, 727 s
   PASS  ir           2 of 2 items passed, 727 s
   PASS  rtl          7 of 7 items passed, 749 s
   PASS  drc          3 of 3 items passed, 844 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 953 s
   SIGNOFF PASS kokopo_pdcch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same build:

.. code-block:: text

   RESET XCHECK PASS
   PASS  utilization: 56.60% (9796 um2 of synthesized cells over 17308 um2 free of 204.34 x 127.71 um core; target 56.0% +- 1.0)
   PASS  slots: 2878 slice registers, at most 0.00 um from their slots (limit 2.0)
   PASS  vt_mix: SLVT 7.64% of 75187 logic cells (L 11404, R 58041, SL 5742, SRAM 0); limit 28.0%
   SCAN SHIFT PASS (16 chains of 900 or 901 flops, every bit checked)

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - limit
   * - setup slack, SS (ps)
     - +19.3
     - 0
   * - hold slack, FF (ps)
     - +11.6
     - 0
   * - setup slack in shift, SS (ps)
     - +2,582
     - 0
   * - clock latency, skew, port skew (ps)
     - 253, 30.7, 18.3
     -
   * - clock slew at TT (ps)
     - 27.9
     - 60
   * - static IR drop (worst rail)
     - 2.21%
     - 3%
   * - power at TT, macros included (mW)
     - 60.7
     -
   * - DRC markers outside the stock rules
     - 0
     - 0
   * - lines, branches covered
     - 98.4%, 98.2%
     - 90%
   * - mutants caught, all and control
     - 100%, 90%
     - 85%, 70%

Each own check was seen to fail on a bad input: the reset check on the RTL
before ``dec_llr_last`` got its reset, the scan shift on a moved scan input
and on a wrong chain length (``make scan-shift-faults``), the floorplan check
on a turned macro, a moved pin and a cut scan input, and the SLVT check with a
limit of 1% and on a DEF without components.

Two control mutants survive: the lane control's load enable of the metric's
CCE number stuck at 1, and the lane's ``sum_valid`` stuck at 1. Both only add
loads of registers whose value is the same, or unused, when the enable is
low, and no bench run shows them. They are listed as open in the README.

.. image:: ../doc/images/r04_layout.png
   :width: 480
   :alt: routed block of commit 41079ac's flow

The routed block (picture from ``make layout-picture`` of that commit, whose
Tcl picture script ``flow/layout_picture.py`` has since replaced).

What went unchecked: the DRC deck ran on 59 of 294 windows; slack, skew and
power at the SRAM pins rest on typical-only abstract views; the drop assumes
bumps 50 um apart; glitch power is not counted.
