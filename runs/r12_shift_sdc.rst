=======================================================
r12: shift-mode hand-off SDC with a path at every port
=======================================================

The release's shift-mode hand-off SDC timed only 154 of its 840 port times
when read back in plain OpenSTA on the closure layout, although every clock
gate passes ``clk`` while ``scan_en`` is 1. These runs found the cause with a
small gate-level case, changed how ``flow/handoff_sdc.tcl`` writes the shift
SDC, and made the read-back fail on a port time without a path. All runs
used the release 1.0 layout in the build cache, at 4 threads.

Cause
=====

The kit's ICG cells (``ICGx2_ASAP7_75t_L`` and the other sizes) have three
arcs from ``CLK`` to ``GCLK``. One has no condition and carries both the
rising and the falling edge. The other two are ``combinational_fall`` arcs
with ``when : "(ENA) + (!ENA * SE)"`` and ``when : "(!ENA * !SE)"``, and
carry only the falling edge. OpenSTA disables the unconditional arc as soon
as the condition of one of the others evaluates to 1 under the constants.
With SE held at 1, by case analysis or by a tie cell, or with ENA at 1,
``ENA + !ENA*SE`` is 1, so the only rising arc goes. The falling edge still
reaches the register, and a register clocked on the rising edge gets no
clock edge, which leaves every path into and out of it untimed. The gate
itself is not seen as constant (``GCLK`` stays X in the timer), so this is
how the timer reads the cell's arcs and not a constant reaching its latch.

The lead that an ICG whose ENA or SE is held at 1 passes no rising edge in
OpenSTA is therefore confirmed for both pins. That sign-off times these
registers was not checked here.

The cell's clock-gating attributes play no part. A copy of the kit's
sequential cells in which the gate lacks ``clock_gating_integrated_cell``
(``latch_posedge_precontrol``) and the ``clock_gate_*_pin`` attributes of
its pins loses the edge in the same way. A copy without the ``when`` and
``sdf_cond`` lines of the gate's ``GCLK`` pin keeps it.

The smallest case
=================

``make icg-case`` times one register behind an ``ICGx2_ASAP7_75t_L`` in plain
``sta`` (``tests/cases/icg_case.v``, ``icg_case.sdc``, ``icg_case.tcl``),
with a BUFx4 ahead of the gate, a port into the register and a port out of
it, at SS with a 1 ns clock. Each variant runs in a session of its own and
prints the gate's arcs as the timer holds them, the clock edges at the
register's clock pin (early:late, ps) and the worst slack of each port
path. The two variants with a changed cell read a copy of the kit's
sequential Liberty that the script writes to ``build/icg_case/``. The
output of the last run, without the Liberty warnings:

.. code-block:: text

   se0: SE=0 ENA=X GCLK=X
     CLK -> GCLK no when          rise,fall  enabled
     CLK -> GCLK !ENA*!SE         fall       enabled
     CLK -> GCLK ENA+(!ENA*SE)    fall       enabled
     u_reg/CLK (clk ^) r 43.34:45.18 f ---:---
     u_reg/CLK (clk v) r ---:--- f 548.60:550.55
     d -> u_reg: max slack 928.21, min slack 43.69
     u_reg -> q: max slack 769.49, min slack 220.81
   se1: SE=1 ENA=X GCLK=X
     CLK -> GCLK no when          rise,fall  disabled by constant
     CLK -> GCLK !ENA*!SE         fall       disabled by constant
     CLK -> GCLK ENA+(!ENA*SE)    fall       enabled
     u_reg/CLK (clk v) r ---:--- f 548.60:550.37
     d -> u_reg: max none, min none
     u_reg -> q: max none, min none
   se1_tie: SE=1 ENA=X GCLK=X
     (arcs, clock edges and paths as se1)
   ena1: SE=0 ENA=1 GCLK=X
     (arcs, clock edges and paths as se1)
   se1_no_gating_attributes: SE=1 ENA=X GCLK=X
     (arcs, clock edges and paths as se1)
   se1_no_when: SE=1 ENA=X GCLK=X
     CLK -> GCLK no when          rise,fall  enabled
     CLK -> GCLK no when          fall       enabled
     CLK -> GCLK no when          fall       enabled
     u_reg/CLK (clk ^) r 43.34:45.18 f ---:---
     u_reg/CLK (clk v) r ---:--- f 548.60:550.37
     d -> u_reg: max slack 928.21, min slack 43.69
     u_reg -> q: max slack 769.49, min slack 220.81
   se1_generated_clock: SE=1 ENA=X GCLK=X
     (arcs as se1)
     u_reg/CLK (gclk ^) r 0.00:0.00 f ---:---
     u_reg/CLK (gclk v) r ---:--- f 548.60:550.37
     d -> u_reg: max slack 884.87, min slack 88.87
     u_reg -> q: max slack 814.67, min slack 177.47
   se1_logic_dc: SE=X ENA=X GCLK=X
     CLK -> GCLK no when          rise,fall  enabled
     CLK -> GCLK !ENA*!SE         fall       enabled
     CLK -> GCLK ENA+(!ENA*SE)    fall       enabled
     u_reg/CLK (clk ^) r 43.34:45.18 f ---:---
     u_reg/CLK (clk v) r ---:--- f 548.60:550.55
     d -> u_reg: max slack 928.21, min slack 43.69
     u_reg -> q: max slack 769.49, min slack 220.81

The rows shortened here were printed in full and match se1 line for line.

Fix
===

Two SDC constructs were tried on the case. A generated clock on ``GCLK``
(``-combinational -source [get_ports clk]``) gives both paths, but its
rising edge reaches the register at 0 ps instead of 45.18 ps, because the
timer finds its source latency through the same disabled arc. The clock
insertion delay up to the gate is lost, so we rejected it. With ``-source``
on the gate's own ``CLK`` pin, ``sta`` did not finish within a minute, with
SE at 1 and at 0 (variant ``se1_generated_clock_at_gate`` of the script, run
by hand under ``timeout 60``).

``set_logic_dc`` on the gate's SE pin, beside the case analysis on the
port, gives the register the same rising edge and the same slacks as SE at
0. The timer then keeps all three arcs. It warns that the propagated 1
differs from the constraint (Warning 1521). Only the falling edge at
``GCLK`` can change, since the worst of three falling arcs now counts
(550.55 against 550.37 ps), and no register of the block acts on that edge.

``flow/handoff_sdc.tcl`` therefore puts ``set_logic_dc`` on the SE pin of
every clock gate (573 on the closure layout) in shift mode, before it reads
the constraints, so that the helper picks the reference registers with
every register clocked. ``write_sdc`` writes these lines into the shift SDC
next to ``set_case_analysis 1`` on ``scan_en``. After reading, the session
fails if the SE or ENA pin of any gate is still at 1. The function-mode SDC
is unchanged.

``flow/handoff_sdc_check.tcl`` now fails on a port time without a path,
unless the port reaches no timing endpoint (an input) or only a constant
drives it (an output). In either mode that leaves the same nine ports:
``scan_en`` (case analysis), ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``
(no load) and ``s_axi_bresp`` and ``s_axi_rresp`` (tie cells).

Checks seen to fail
===================

The new read-back check, run on the release's shift SDC and port times at
SS, failed as follows::

   handoff sdc: 334 ports reach a timing endpoint but have a port time without a path (axi_aresetn, coreset_done, coreset_start, dec_llr_data[0], dec_llr_data[100], ...)

On the release's function SDC it passed with the nine ports above. The
session's new guard, run at SS with the ``set_logic_dc`` step switched off
in a copy of the script, failed with::

   handoff sdc: 573 test or enable pins of clock gates held at 1, where OpenSTA passes no rising edge (clockgate$_1/SE, ...)

Before and after
================

The hand-off SDC of both modes was written and read back with
``make -o build/flow/final.def -o build/flow/handoff/kokopo_pdcch.spef
-o build/flow/handoff/kokopo_pdcch.v TOOL_THREADS=4
build/flow/handoff/kokopo_pdcch_shift.sdc build/flow/handoff/kokopo_pdcch_func.sdc``
at commit 44de688 (shift mode, 5 min 24 s). Function mode was last run on
the same script before a comment in it was reworded (5 min 55 s), and its
SDC and port times were byte for byte those of the release.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - after
   * - shift port times with a path, SS and FF
     - 154 of 840
     - 822 of 840
   * - function port times with a path, SS and FF
     - 822 of 840
     - 822 of 840
   * - register clock pins with a rising edge, shift, plain ``sta`` at SS
     - 1,070 of 14,447
     - 14,447 of 14,447
   * - shift reference register
     - ``u_ranker.u_issue.mask[105]$_DFFE_PP_``
     - ``u_solver.queue_cce[26][4]$_DFFE_PP_``
   * - largest shift read-back difference at FF
     - -1.524 ps (``rst_n`` max)
     - +0.520 ps (``scan_in[9]`` max)
   * - shift SDC
     - 178,644 bytes
     - 209,197 bytes, 573 ``set_logic_dc`` lines
   * - worst slack in shift mode, plain ``sta`` at SS, setup and hold
     - +2,633.28 ps, +41.75 ps (ungated registers only)
     - +2,547.02 ps, +37.26 ps

The helper now takes the mean over all registers, so the reference register
changed and the 154 port times timed before moved by -5.056 to +0.764 ps at
SS and by +0.277 to +0.338 ps at FF.

Three plain ``sta`` sessions at SS with the netlist and parasitics of the
hand-off backed this up. They were run by hand and their script is not
part of the project. With the release's shift SDC and ``set_logic_dc`` on
the gates' SE pins, the 154 port times were the same as without it, to the
0.001 ps that they are written with, and the 1,070 register clock pins that
had been clocked kept their arrivals. With the new shift SDC, the early and
late rising-edge arrival at each of the 14,447 register clock pins equalled
that of the release's function SDC to 0.001 ps (13,763 on ``clk`` and 684 on
``axi_clk`` in function mode).

Not run
=======

A plain ``make`` at 4 threads would have redone every stage from synthesis
on, because the release build's signatures record the default of 8
threads. The SDC targets were therefore made with ``-o`` on the routed DEF,
the parasitics and the netlist, and no layout stage ran.

``make handoff``, ``make handoff-check`` and sign-off were not run. Sign-off
reads the project's shift constraints, which did not change, and its
timing of the gated registers was not compared with the flat figures
above. The register arrivals were compared at SS only. The slack figures
come from plain ``sta`` and are not sign-off figures. How a timer other
than OpenSTA reads the cell's conditional arcs was not tried.
