=====================================================
r08: hand-off views checked against the routed block
=====================================================

These runs wrote and checked the hand-off views of the routed block of
commit 150b6a9 (die 208.656 x 132.03 um), whose routed block equals that of
r04 (see r09). The constraints were those of main after ``axi_clk`` got its
``-edges {1 2 5}`` waveform. ``make handoff`` wrote the views and read them
back, and ``make handoff-check`` timed a test top with the timing models and
flat. Both ran at 4 threads, and again from an empty hand-off folder at 2
threads with two jobs (8 minutes, most of it in the constraints' read-back),
with the same figures.

Timing models against flat timing
=================================

``scripts/handoff_top.py`` writes a test top (``tests/cases/handoff_top.v``)
from the ports of the block's netlist. It puts the block in an instance
``u_block`` and gives every port a DFFHQNx1 register on ``clk``: 165 inputs
driven by registers and 255 outputs captured by registers. The AXI ports
are timed on ``clk`` as well, which is the tighter case, since ``axi_clk``
rises on every second ``clk`` edge. ``flow/handoff_models.tcl`` times this
top once with the block as its Liberty model and once flat, with the block's
netlist and its parasitics read under ``u_block`` (``read_spef -path``), at
SS with the slow model and at FF with the fast one, each in a session of its
own. The top takes the block's clock, uncertainty, case analysis and 5%
derates, and flat it also defines ``axi_clk`` inside the block as the
hand-off SDC does.

For each port we take the worst path through it. Setup needed at an input is
the period less the required time at the output of the launching register,
hold needed is the required time of the early path there, and clock-to-output
is the arrival at the capturing register. Times count from the ``clk`` edge
at the top's clock port, which has no driver.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS model
     - SS flat
     - SS difference
     - FF model
     - FF flat
     - FF difference
   * - input setup needed, worst
     - 187.2
     - 190.9
     - -3.7
     - 88.3
     - 91.9
     - -3.7
   * - input hold needed, worst
     - 149.8
     - 145.0
     - +4.8
     - 104.8
     - 101.0
     - +3.7
   * - clock-to-output, late, worst
     - 466.8
     - 461.3
     - +5.5
     - 247.0
     - 241.8
     - +5.2
   * - clock-to-output, early, worst
     - 298.9
     - 295.1
     - +3.9
     - 167.4
     - 163.5
     - +3.9
   * - clock latency, late
     - 239.3
     - 246.4
     - -7.1
     - 148.1
     - 150.8
     - -2.7
   * - clock latency, early
     - 134.8
     - 124.2
     - +10.6
     - 88.2
     - 80.0
     - +8.2

The model's clock latency is its ``max_clock_tree_path`` and
``min_clock_tree_path`` at zero input slew, without derate. The flat figure
is the latest and earliest arrival over the block's 14,411 registers (macros
aside), with the 5% derates. Scaled by 1.05 and 0.95, the model gives
251.2 and 128.0 ps at SS, 4.8 and 3.8 ps above the flat figures.

No single port differs by more than 6.4 ps (``s_axi_rdata[20]``, late
clock-to-output at SS), and the check passes at its limit of 10 ps.

.. code-block:: text

   slow corner (ps)
     figure                                          model     flat    diff  largest port difference
     input setup needed                              187.2    190.9    -3.7  -3.8 (dec_llr_ready)
     input hold needed                               149.8    145.0    +4.8  +4.8 (dec_llr_ready)
     clock-to-output, late                           466.8    461.3    +5.5  +6.4 (s_axi_rdata_20)
     clock-to-output, early                          298.9    295.1    +3.9  +4.9 (s_axi_rdata_20)
     ...
     constant at the top in both: s_axi_bresp_0, s_axi_bresp_1, s_axi_rresp_0, s_axi_rresp_1
   PASS  models within 10.0 ps of flat timing at every port, at both corners

The models carry no derate
--------------------------

The first model run gave the block's instance no derate, on the view that
the model had been written with the block's derates. Its outputs then came
11.2 to 16.7 ps earlier than flat at SS for the late arrival and 19.6 to
24.9 ps later for the early one, about 5% of a 330 ps clock-to-output each
way, while the inputs were as above. The writer leaves the derates out, so
the top must derate the block's instance like any cell, with the block's 5%
on cell delays. With that the differences fell to those of the table.

What is left
------------

The flat figures carry an error of their own. ``read_spef -path`` cannot join
the top's driver to the resistors of a net that crosses the block's edge, so
417 such nets, the clock among them, lose their wire delay (837 loads of
these nets are not joined to their drivers). The clock
reaches the root buffer (``clkbuf_0_clk``) 4.8 ps earlier flat than in the
block's own session at SS (25.85 ps from the pin to its output flat, 30.65
alone), and every buffer after it has the same delay in both. A clock that
early explains the sign of every difference: flat needs more setup and less
hold at the inputs, and its outputs come earlier. The model is thus likely
the nearer of the two, and the table is an upper bound on its error. We did
not build a flat netlist with the port nets joined, which would settle it.

Where the differences do not cancel, the model is optimistic by up to 3.8 ps
of input setup at either corner, and by up to 4.9 ps of hold at a top
register that captures an output. Note that this is the same size as the
4 to 6 ps by which hold inside a block reads worse flat than alone.

Seen to fail: with the ``function`` lines of the four tied outputs deleted
from the slow model, the check failed on each of them ("s_axi_bresp_0 max is
unconstrained at the top with the model"). ``scripts/handoff_top.py --check``,
which ``make handoff-check`` runs first, failed on a copy of the test top
without the register of ``fft_valid``.

Hand-off constraints
====================

The SDC of each mode is read on the routed block in OpenROAD, once for each
corner, with the sign-off helper resolving the port budgets. The slow
corner's session writes the plain SDC, in which every port delay names its
reference register (for ``clk`` in func mode
``u_chest.raw_wr_data[75]$_DFF_P_/CLK``). A plain ``sta`` session then reads
it with the netlist and parasitics at each corner. It passes when the file
has no ``source``, when all 420 ports keep a ``-max`` and a ``-min`` delay
after the read, and when every port has a path in both sessions or in
neither. At the slow corner every port time must also agree within 0.001 ps.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - port times with a path
     - largest difference (ps)
   * - func, SS
     - 822 of 840
     - 0.000
   * - func, FF
     - 822 of 840
     - +4.6 (``scan_in[9]``, ``fft_ready``)
   * - shift, SS
     - 168 of 840
     - 0.000
   * - shift, FF
     - 168 of 840
     - -2.5 (``scan_in[1]``, ``scan_out[6]``)

At FF the helper picks another reference register than the one the file
names, which the differences show.

The first version was written by the router, whose own resolution of the
helper took a reference register behind the clock gate
``u_ranker.u_words.g_entry[1].u_gate``. Read back in ``sta``, shift mode left
all 840 port times without a path, because OpenSTA passes no clock edge
through a clock gate whose test enable is held high. The router also read
output delays differently, from the early arrival at the reference register
plus common-path credit, where OpenSTA takes the late arrival: 34 ps apart
at SS in func mode. OpenROAD resolves the helper as sign-off does, so it
now writes the views.

The same limit of OpenSTA leaves 672 of the 840 shift-mode port times without
a path in any plain OpenSTA session: registers behind clock gates get no
clock with ``scan_en`` held high. The file itself is complete, as the
read-back shows.

Seen to fail: with the ``-max`` input delay of ``fft_valid`` changed from
380 to 300 ps, and with the ``-min`` output delay of ``fft_ready`` removed.

Abstract
========

``scripts/check_abstract.py`` reads the written LEF and the routed DEF.

.. code-block:: text

   outline: 208.656 x 132.03 um
   signal pins: 208 east on M4, 145 north on M5, 68 west on M4
   supply pin VDD: 19 shapes on M9
   supply pin VSS: 19 shapes on M9
   M8: obstructed over 100.0% of the outline
   M9: obstructed over 100.0% of the outline
   obstructions: M1, M2, M3, M4, M5, M6, M7 checked over the whole outline
   PASS  abstract: outline, 421 signal pins, supply pins and obstructions

It failed on an abstract without its M3 obstruction (27,548.852 um2 of the
outline open), with ``fft_valid`` moved 1 um inward, and with ``VDD`` on M8.
The abstract obstructs M8 and M9 over the whole outline as well, so a top
cannot route across the block on them. It reaches the supply pins from
above through V9, as the integration notes say.

Tied outputs
============

``s_axi_bresp`` and ``s_axi_rresp`` are driven by buffers from TIELO cells
(``s_axi_bresp[1]`` from a cell of its own, the other three from a shared
one). The model writer gives them no arc. The views now set each such
output's ``function`` to ``"0"``, found by tracing the netlist from the port
through buffers to a tie cell, and ``make handoff`` checks it in both models. That check failed, as it should,
on a fast model without the four ``function`` lines.
A top's timer then takes them as constants: in the model session the four
capturing registers have a constant 0 at D and are not unconstrained
endpoints.

Not checked
===========

- The views of the present main (die 208.656 x 130.41 um, new RTL). The
  targets rerun on it unchanged.
- Flat timing with the block's port nets joined to the top's drivers.
- Any timer other than the router and OpenSTA.
- A top's grid joined to the supply pins through the abstract, whose M9
  obstruction covers the pins.
- The models under a slew at ``clk`` other than zero. The top's clock port
  has no driver in both sessions.
