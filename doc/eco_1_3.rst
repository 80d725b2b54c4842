===========================================================
Release 1.3: spare cells and a metal-only ``fft_ready`` fix
===========================================================

Release 1.3 puts spare cells into the routed release 1.2 layout and then
makes its first fix with them alone. The spare base is the tape-out base: once
its base layers are made, a later logic fix changes only metal and via layers.
The spare cells are specified in doc/plan.rst (Spare cells). This document is
the plan of both ECOs.

Spare base
==========

The spares go in as an ECO on release 1.2's routed database before fill, as
``make`` rebuilds it (``build/eco/route_eco.odb``):

1. ``eco/spare_plan.py`` chooses the cluster centres from the layout.
2. ``eco/spares_place.tcl`` creates each cluster's spares and tie cells on
   free sites near its centre, with every other cell kept where it is, and
   connects the spare inputs to the tie nets.
3. The tie nets are routed with every other net's wiring held (below).
4. Fill and GDS, as in the base flow.

The netlist changes only by the spares, the tie cells and the tie nets, so
the spare base's logic is release 1.2's. Its own sign-off configuration
(``signoff/kokopo_pdcch_spares.toml``) compares it with release 1.2's
database before fill, and names only the spares and ties under ``except``.

Held-wire routing
=================

Release 1.2's ECO rerouted 2,898 nets, 3.7% of the signal nets, because the
router rips up untouched neighbours to make room around changed ones. Both
ECOs of release 1.3 route with ``eco/held_route.tcl`` instead. In a scratch
session from the patched DEF, every net that is not to be routed becomes a
special net whose wires and vias are copied shape for shape into special
wiring, which the router treats as fixed. The listed nets are routed from
scratch. ``eco/held_route.py`` then copies their new routes, and any via
definitions that they need, into the patched DEF. Every other line of that
DEF is left as it was, so no other net's wiring can change.

The fix
=======

``fft_ready`` is registered, and until release 1.2 its next state held back
one RE for a transfer that might be on its way:

.. code-block:: systemverilog

   fft_ready <= state_next == COLLECT && remaining_next > 12'(fft_ready);

``remaining_next`` counts the REs still owed after the RE in the input
register. With an irregular source, ``fft_valid`` low in the cycle before the
last RE left ``remaining_next`` at 1 while no RE was on its way, so
``fft_ready`` dropped for one cycle and the FFT held the last RE a cycle longer
than needed. The transfer that is on its way is exactly ``fft_valid &
fft_ready``, so the patch (``eco/rtl_1_3.patch``) holds back only that:

.. code-block:: systemverilog

   fft_ready <= state_next == COLLECT && remaining_next > 12'(fft_valid & fft_ready);

``fft_ready`` now stays high until the last RE is accepted at the port and is
low in the cycle after, so no RE beyond the last is taken. With a source that
offers an RE in every cycle nothing changes. The leftover REs that the block
drops before ``fft_first`` never meet a ``remaining_next`` of 1, since a
CORESET has at least 72 REs. Nothing else at the ports changes.

The netlist edit
================

In release 1.2's netlist the next state of ``u_chest.fft_ready`` reads the
register's own output at one pin only: input ``A2`` of the ``OA211x2``
``_096052_``. Its net ``net2919`` carries ``fft_ready`` itself, since it is
the register's ``QN`` through the ``INVx1`` ``_083939_``. The OA211's output
reaches the register through the ``INVx1`` ``_096053_`` and input ``B3`` of
the ``OA331x1`` ``_107849_``, so the next state falls as ``fft_ready`` rises,
as ``remaining_next > fft_ready`` does. Every other input of the 54-gate cone
is independent of ``fft_ready``. Replacing that one input by
``fft_valid & fft_ready`` therefore gives exactly the patched next state,
whatever the polarity downstream, and the sign-off's ``rtl`` check compares the result with the patched RTL. ``fft_valid`` is available as ``net5316``, the
output of its input buffer.

The edit takes the ``AND2x2`` spare of the cluster nearest ``_096052_``
(cluster c09 of the plan, about 4 um away) and changes connections only:

.. list-table::
   :header-rows: 1

   * - pin
     - release 1.2 and the spare base
     - release 1.3
   * - spare ``AND2x2`` ``A``
     - the cluster's low tie
     - ``net5316`` (``fft_valid``)
   * - spare ``AND2x2`` ``B``
     - the cluster's low tie
     - ``net2919`` (``fft_ready``)
   * - spare ``AND2x2`` ``Y``
     - open
     - new net ``fft_take``
   * - ``_096052_`` ``A2``
     - ``net2919``
     - ``fft_take``

Four nets change: ``net5316`` and ``net2919`` each gain the spare's input
(``net2919`` also loses ``A2``), ``fft_take`` is new, and the cluster's low
tie net loses two loads. Only these four are routed again, and every other
net's wiring is held. The four keep the wires they have: the router adds the
new branches and takes away only the wire that now touches another net's
pin. No cell is added, removed, resized or moved, and the tie and fill cells
stay. ``net5316`` already runs on M7 from the west edge, and its new branch
to the spare, 70 um east, takes M2 to M7. Routed on M2 to M4 alone, the four
nets lose the wires that two of them have above M4, which changes those
layers just the same. So the change needs new masks for M2 to M7 and V1 to
V6 (section Masks of the metal ECO), and the sign-off's ``[frozen]`` table
holds V7, M8, V8 and M9.

The new path starts at the ``fft_valid`` port, whose budget is 380 ps of the
943 ps cycle (west edge), runs through the input buffer, about 70 um of wire
to the spare, the spare and the rest of the existing cone (``OA211x2``,
``INVx1``, ``OA331x1``) into the register. We estimate the wire and the
gates at about 150 ps at SS, which would leave over 300 ps. For hold the
port is a new startpoint of this register. Its minimum input delay is 0 in
both modes (``constraints/kokopo_pdcch_func.sdc``, FFT stream), as for the
path from ``fft_valid`` into the input register, which already meets hold,
and the new path has that path's start and over 70 um of wire and four gates
more, so it is the easier of the two. In shift mode the same SDC lines apply
and the register captures ``SI``. Timing is taken from the sign-off run of the
layout (``signoff/kokopo_pdcch_metal.toml``), with the 5 ps setup margin of
doc/plan.rst (Timing closure) and hold at 0 or better, and the run record
gives this endpoint's slack at SS and FF in both modes.

Proof
=====

Sign-off's ``equiv`` compares the metal ECO's routed netlist with the netlist
that the edit produced, and its ``rtl`` check compares it with the patched
RTL. The project's own equivalence check (``make equiv-ecos``) compares
that netlist with the patched RTL, and release 1.2's and the spare base's
netlists with release 1.2's RTL. It decides none of the three, because each
holds the logic of two synthesis runs (doc/design_review.rst, Release 1.2
review). The testbench patch
(``eco/bench_1_3.patch``) adds the run ``+test=ready_last``, in which an
irregular source drives CORESETs and a monitor checks, in every CORESET,
that ``fft_ready`` stays high until the last RE is accepted, that no RE
beyond it is taken, and that the LLRs match the model bit for bit.

Masks of the metal ECO
======================

A metal-only fix costs a new mask for every metal and via layer that carries
a changed shape. ``scripts/gds_layer_diff.py`` compares two GDS streams flat,
layer and datatype by layer and datatype, and names each layer from the
platform's KLayout layer properties. For each layer it counts the shapes that
are in one stream only and takes the XOR of the merged shapes, which is what
the mask is made from. ``make -f Makefile -f eco/branch_route.mk metal-masks``
writes the table for the released ECO against the spare base
(``build/metal/reports/masks.txt``). These are its changed layers (run record
r22, Masks of the metal ECO):

.. csv-table::
   :header: layer, shapes removed, shapes added, XOR polygons, XOR area (um2)

   M1, 4, 5, 0, 0
   V1, 4, 5, 9, 0.003
   M2, 16, 21, 10, 0.048
   V2, 5, 8, 13, 0.004
   M3, 17, 38, 16, 0.183
   V3, 5, 16, 21, 0.009
   M4, 28, 42, 22, 0.960
   V4, 12, 11, 23, 0.013
   M5, 48, 49, 24, 0.318
   V5, 12, 12, 24, 0.018
   M6, 18, 40, 19, 1.923
   V6, 0, 14, 14, 0.014
   M7, 0, 21, 7, 0.252

The M1 shapes that change are the first-metal landings of vias on cell pins,
which lie inside the pins, so the M1 mask stays as it is. The released fix
therefore needs 12 masks: M2 to M7 and V1 to V6. Every base layer and V7, M8,
V8 and M9 are unchanged, as the ``[frozen]`` table requires.

Branch routing
==============

Held-wire routing leaves the four nets' own wiring to the router, which
moves it where it needs room. In the released ECO it kept all 31 routing elements
of ``net5316``, but ``net2919`` kept 5 of 75 and the low tie net 145 of 159,
so the new shapes reach M7 although the new branches alone need far less.
Branch routing, the method for the next metal fix, keeps the wiring that still
serves each changed net and routes only the new connections, on the fewest
layers that route clean. ``make -f Makefile -f eco/branch_route.mk
metal-branch`` rebuilds the release 1.3 edit this way in
``build/metal_branch``:

1. ``eco/metal_edit.tcl`` makes the same edit on the spare base.
2. ``eco/branch_dump.tcl`` writes the pin shapes of every cell on the four
   nets and the shapes of every via, and ``eco/branch_route.py plan``
   compares each net's pins with the spare base's: pins kept, gained and
   lost.
3. Each net is cut back. The wiring that joins the kept pins is the union of
   the shortest ways, element by element, from the first kept pin to each
   other one. Any other piece that touches a lost pin is cut, with all that
   hangs on it, and a kept segment that ran on into a cut piece ends at its
   last neighbour. Pieces that touch no lost pin, such as patches, stay.
4. ``eco/branch_route.tcl`` holds every other net as in held-wire routing,
   and each changed net's kept wiring as fixed special wiring of that net. A
   net that gains pins has its old pins taken off it for the session and a
   block pin of wire width (the anchor) put on the point of its kept wiring
   nearest to the new pins, so the router joins only the anchor and the new
   pins. A new net is routed whole, and a net that only lost pins is held.
5. The layer ranges M2-M3, M2-M4 and so on up to M2-M7 are tried in turn, and
   the first whose session ends with no violation is taken.
6. ``eco/branch_route.py splice`` writes the kept wiring's own DEF lines and
   the new branches into the patched DEF, and fill and GDS follow as for the
   released ECO.
7. The target then runs the router's rule, wiring and antenna checks on the
   whole block, ``branch_route.py check`` (every pin of the four nets joined,
   no wire on a pin of another net, every kept element in place), the held
   check of every other net, and the mask comparison with the spare base.

The simpler ways were tried and fail (run record r22, Branch routing). With
the old pins still on the net, the router routes every pin anew beside the
kept wiring. With the kept wiring left to the router as the net's own wiring,
the router moves it, and a layer limit below the net's highest wire has the
net routed anew. The anchor sits
on a point of a path or via, because a branch that joins a patch or runs
along a wire touches it by overlap alone, which the router's wiring check
counts as an open.

For the ``fft_take`` edit the cut removes the stub of ``net2919`` to
``_096052_`` ``A2`` (five elements up to its M4 junction) and the two landings
of the low tie net on the AND2's inputs (four elements). The branches route on
M2 and M3 in 75 um of wire with 83 vias. Most of it is the branch of
``net5316``, 68 um and 68 vias in a staircase of short M2 and M3 pieces from
the via above the pin of ``_096004_`` to the spare, 52 um away. Against the
released ECO (run record r22, Branch routing):

.. list-table::
   :header-rows: 1

   * - figure
     - released metal ECO
     - branch routing
   * - changed layers
     - M2 to M7, V1 to V6
     - M2, M3, V1, V2
   * - masks
     - 12
     - 4
   * - wire and vias that the router drew
     - 181 um, 155 vias
     - 75 um, 83 vias
   * - rule check, wiring faults, antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - ``fft_valid`` to ``fft_ready``, setup at SS and hold at FF (ps)
     - 226.2, 53.1
     - 192.5, 72.9
   * - ``fft_ready`` to itself through the spare, setup and hold (ps)
     - 528.5, 126.4
     - 535.6, 124.0

The long branch on the two lowest routing layers costs 34 ps of setup slack
on the ``fft_valid`` path, which keeps far more than the 5 ps margin. The
branch layout's netlist is the released one, byte for byte. The layout has
not been through the sign-off, and the method has been run on this edit
alone.
