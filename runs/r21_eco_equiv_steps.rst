=======================================================
r21: the ECO netlists in steps, netlist against netlist
=======================================================

Each routed ECO netlist holds the logic of two synthesis runs, so the own
equivalence check against the patched RTL (``make equiv-ecos``, r18) ends
undecided on all three. This run takes the chain back in small steps
instead: every routed netlist against the netlist that it was made from,
register by register, and the two ends of the chain against their RTL. ``make
-f Makefile -f tools/netlist_equiv.mk netlist-equiv`` runs it on the layouts
of the release 1.3 build (metal ECO ``final.v`` e3f918b3...9715, release 1.2
``final.v`` 472c939f...93de, as in r18), one job after another at 4 threads,
each with a wall budget of 600 s and a memory budget of 10 GB.

How the netlists are compared
=============================

The equivalence checker reads a routed netlist directly as the reference,
with the kit's Liberty for the cells and the seven macros compared at their
pins, so no reference is written from RTL. A netlist holds no x, so the
steps claim the strict relation: registers paired by name, every pin of a
pair equal, ``scan_en`` held at 0 and ``scan_out`` taken off both copies as
a wire. With ``scan_en`` held, the scan input is not compared (a trial copy
with one scan input moved passed). A register that only one side has stays
unpaired, and a compared pin that reads one stops the check (seen in a
trial before the ECO's new flops had their data pins cut). The
checker refuses the spare-register setting and the x-as-don't-care setting
beside this claim, so neither is used.

``scripts/netlist_prepare.py`` writes the copies. It moves wire declarations
ahead of the cells (the ECO input declares its added nets after their first
use, which the checker refuses), names the ECO synthesis's 354 inferred clock
gates after the ECO input's gates that clock the same flops (each run numbers
them anew), cuts listed data pins (register ``D``, gate ``ENA``, macro data
inputs) onto the same new input on both copies, and drives one pin of the
golden from an expression.

Steps
=====

.. list-table::
   :header-rows: 1

   * - step
     - golden
     - candidate
     - cut or changed
     - compare points (registers paired)
     - time (s)
   * - metal
     - spare base, ``_096052_/A2`` on ``fft_valid & fft_ready``
     - metal ECO
     - the changed pin
     - 61,709 (15,291)
     - 2.6
   * - spares
     - release 1.2 routed
     - spare base
     - none, 73 spare flops unpaired and unread
     - 61,417 (15,218)
     - 2.6
   * - layout
     - ECO input (``eco_input.v``)
     - release 1.2 routed
     - none, 6 gate copies
     - 61,047 (15,212)
     - 1.9
   * - outside
     - release 1.1 routed
     - ECO input
     - the 1,354 data pins that the ECO changed
     - 60,653 (15,022)
     - 2.2
   * - inside
     - ECO synthesis
     - ECO input
     - the other 13,886 data pins, outputs off
     - 31,928 (15,212)
     - 2.0
   * - synthesis
     - ECO synthesis
     - ECO input
     - the 30 fill bits below
     - 32,167 (15,212)
     - 4.8
   * - anchor 1.2
     - release 1.2 RTL
     - ECO synthesis
     - the job of ``tools/equiv.sh``
     - 1,864
     - 24.1
   * - anchor 1.1
     - release 1.1 RTL
     - release 1.1 routed
     - the job of ``tools/equiv.sh``
     - 1,864
     - 28.1

Every step is proved. The target took 120 s in all, most of it in writing
the copies; each job stayed under 0.9 GB, the anchors under 2.3 GB. In the
project's points (register bits, output bits and macro input bits, 15,763 for
release 1.2) the chain reads:

* the metal ECO's 15,836 points (73 of them unread spare flops) equal the
  spare base with the changed pin on release 1.3's new term, written from the
  block's ports, which are the channel estimator's own;
* the spare base's 15,763 read points equal release 1.2's routed netlist;
* release 1.2's 15,763 points equal the ECO input; 15,733 of them equal the
  ECO synthesis, which is proved against the 1.2 RTL, and all but the
  ECO's own pins, the 30 fill bits among them, equal release 1.1's routed
  netlist, which is proved against the 1.1 RTL.

Run by hand without the new term, the metal step differs at exactly one
point, the next state of ``u_chest.fft_ready``, with the changed OA211 and
the spare AND2 named as sure suspects (2.5 s).

What is left
============

.. list-table::
   :header-rows: 1

   * - unit
     - points
     - cause
   * - ``u_lanes`` (``g_lane[0].u_lane``: ``gain_a0`` and ``gain_b0`` bits 4 to 7, 9, 10, 12; ``gain_a1`` and ``gain_b1`` bits 0, 1, 4, 5, 9, 10, 14, 15)
     - 30
     - The lane loads its gain operands in a ``unique case`` on six load
       conditions. Where more than one holds, release 1.1's synthesis and
       the ECO synthesis build other values, and the ECO input keeps release
       1.1's. These bits reach the 1.2 RTL only through release 1.1's
       netlist, whose proof against the 1.1 RTL pairs no registers one to
       one, so the chain is not register by register there.
   * - ``u_chest`` (``fft_ready``)
     - 1
     - The metal step proves the changed pin against the RTL's new term,
       but no netlist of the 1.3 RTL is proved, and the spare base's proof
       reaches the 1.2 RTL with registers unpaired. Sign-off's ``rtl`` check
       proves this register's next state against the 1.3 RTL (r18).

The whole ECO input against the whole ECO synthesis differs at exactly these
30 bits (the list of differences was complete). The same pair with registers
left free and no hints ended undecided after 57 s at the first fill bit,
which differs under the pairing that the checker guessed. Hints that
describe both synthesis runs were not tried.

The checker's guard against pulses on clocks and resets stopped two steps
against a netlist without scan, although ``scan_en`` is held: in the layout
step at the data of a new flop of ``u_chest`` beside its scan mux, and in the
inside step at a ``u_lanes`` register that only a scan input reads. A trial
copy of the ECO input whose 176 new flops carried a scan mux on ``scan_en``
passed the layout step with the guard on. The layout, inside and synthesis
steps therefore run without it, so pulses go unchecked there; the metal,
spares and outside steps keep it. The layout step also lets the six copies
of new clock gates in release 1.2's layout stand for their originals.

Failure seen
============

``make -f Makefile -f tools/netlist_equiv.mk netlist-equiv-fault`` makes the
OA211 ``_096052_`` of a copy of the spare base an AO211 and runs the metal and
spares steps on it. Both end with a difference and the target passes only
for that reason (32 s)::

   metal: different at 1 point (first u_chest.fft_ready$_DFF_P_:data); 61,709 points compared; 239 outputs, 908 macro pins; 3.7 s FAIL
   spares: different at 1 point (first u_chest.fft_ready$_DFF_P_:data); 61,417 points compared; 239 outputs, 908 macro pins; 3.5 s FAIL

With a budget of 1 s the spares step ended undecided and failed the target,
and with ``NETLIST_EQUIV_KNOWN=spares`` it was printed as a known miss and
the target passed. A missing netlist stops the target before any job.

Not run
=======

The target is not in CI or in ``make signoff``. The pending row of the own
check keeps its figure: its check against the RTL is unchanged, and the chain
above leaves the 30 fill bits and the metal ECO's pin without a
register-by-register path to the RTL of their release. The new row of
``runs/signoff.csv`` (30 points without such a path) was not read by a
sign-off run, since ``--only record`` gives no figures and a whole sign-off
is beyond this run's memory budget.
