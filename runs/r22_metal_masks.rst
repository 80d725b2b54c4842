==============================================
r22: masks of the metal ECO, branch routing
==============================================

The metal ECO of release 1.3 changes the layers that its routing touched,
and until now those were inferred from the router's layer range (M1 to M7,
in the release 1.3 plan, section The netlist edit). This run counts them from the GDS
streams of the spare base and the metal ECO, and tries branch routing, a way
for the next metal fix to change only the layers that its new branches need
(release 1.3 plan, section Branch routing). Every run below was made on the work
tree of commit ed904ad with the new files in place, at 4 threads, from the
layouts that the r18 build left in ``build/``.

Masks of the metal ECO
======================

``make -f Makefile -f eco/branch_route.mk -o build/spares/final.gds -o
build/metal/final.gds metal-masks`` compared the two streams flat in 95 s,
with 4 processes and 1.6 GB at most. From ``build/metal/reports/masks.txt``::

     layer name                  base   changed  removed    added  texts    xor    xor_um2
     19/0   M1 drawing         1495695   1495696        4        5      0      0     0.0000
     20/0   M2 drawing          983940    983945       16       21      0     10     0.0475
     70/0   M7 drawing           29891     29912        0       21      0      7     0.2517
     75/0   V7 drawing           50596     50596        0        0      0      0     0.0000
   layers changed: 12: M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0), V6 drawing (65/0), M7 drawing (70/0)
   shape lists differ, same geometry: M1 drawing (19/0)

The released fix thus needs 12 masks, M2 to M7 and V1 to V6. M1 carries
four shapes fewer and five more, but they are via landings inside cell
pins, and its merged geometry is the spare base's. All 42 layers and
datatypes of the two streams were compared, the base layers included.
``runs/signoff.csv`` had gained the row ``kokopo_pdcch_metal,changed_masks,12``,
and a run of ``signoff run signoff/kokopo_pdcch_metal.toml --only
placement,record`` passed with it (record 4 of 4 items). The whole sign-off
of the release run (r25) then failed its record check on that row (``1
recorded figures were not measured: changed_masks``), since sign-off does
not measure masks; the row was removed, and the mask count stands in this
record, ``doc/eco_1_3.rst`` and the integration notes.

Branch routing
==============

The plain ``make -f Makefile -f eco/branch_route.mk metal-branch`` would
rebuild everything from the floorplan in this work tree, because every
source file is newer than ``build/`` although no signature changed. The run
therefore took the spare base and the bump files as built, as
``equiv-ecos`` does::

   make -f Makefile -f eco/branch_route.mk TOOL_THREADS=4 -o build/spares/final.odb \
       -o build/spares/final.def -o build/spares/final.gds -o build/flow/VDD.vsrc \
       -o build/flow/VSS.vsrc metal-branch

From an empty ``build/metal_branch`` it ran in 144 s, at most 1.6 GB:

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - netlist edit (``eco/metal_edit.tcl``)
     - 2
   * - geometry dump and plan
     - 4
   * - router session on M2-M3, the first range tried
     - 9
   * - splice, read, fill, routed timing and GDS
     - 23
   * - rule, wiring and antenna checks, connections, held check
     - 7
   * - mask comparison with the spare base
     - 99

The edit to the GDS takes 38 s, about what the released metal stage took in
the r18 build. From the plan and the checks::

   net5316: 3 pins (1 new), 0 removed, 31 elements
     branch from M3 at (25569 117531), 52.396 um from the nearest new pin
   net2919: 3 pins (1 new), 1 removed, 80 elements
     branch from M2 at (74871 119385), 2.068 um from the nearest new pin
     kept 75 elements, cut 5
   spare_c09_zero: 19 pins (0 new), 2 removed, 163 elements
     kept 159 elements, cut 4
   branches routed on M2-M3
   wiring faults: 0
   antenna nets: 0
   PASS   net5316: 3 pins, 173 elements
   held check passed: every other net keeps its wiring
   layers changed: 4: M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0)

The router's rule check of the whole block (``drt::check_drc``) wrote an
empty report, as it does on the released layout. ``make -f Makefile -f
eco/branch_route.mk metal-fix-timing`` timed the paths through the spare in
both layouts on the flow's extraction, in functional mode:

.. list-table::
   :header-rows: 1

   * - path
     - released, setup SS / hold FF (ps)
     - branch, setup SS / hold FF (ps)
   * - ``fft_valid`` to ``fft_ready`` (spare ``A``)
     - 226.16 / 53.10
     - 192.51 / 72.87
   * - ``fft_ready`` to itself (spare ``B``)
     - 528.49 / 126.39
     - 535.56 / 124.02

The branch layout's ``final.v`` is the released one (sha256
e3f918b3...9715), its ``final.def`` has sha256 bf16202c...5e48 and its GDS
digest is 6d0a630e...8408. Checked against the released layout, the same
kept elements are mostly gone there: ``net2919`` kept 5 of 75 and the low tie
net 145 of 159, while ``net5316`` kept all 31.

What failed first
=================

With each net's kept wiring as special wiring and its old pins still on it
(also with those pins marked special), the router routed ``net5316`` anew
from all three pins, 102 um on M2 to M4 beside the kept wiring. Taking the
old pins off the net for the session and giving it a block pin on its kept
wiring made the router route only the new pin.

The first full build placed that block pin on the nearest kept shape. It
passed the rule check, but ``branch_route.py check`` found ``net5316`` and
``net2919`` open: the plan had left the old pins' own landing vias out of the
kept wiring as well as out of the session. With those restored, the rule
check still passed and the router's wiring check found 155 faults. The
branch of ``net5316`` met a patch by overlap, so the check took the spare's
pin for open and every point of the branch for a dead end, and the branch of
``net2919`` ran along the kept M2 wire to its far end. The block pin is now a
square of wire width on a point of a path or via, and the check finds none.

Checks seen to fail
===================

* ``scripts/gds_layer_diff.py`` on a GDS cut off at 5 MB, on a missing file
  and on a text file: exit 1 each time, for example ``gds_layer_diff: cannot
  read /tmp/truncated.gds: Unexpected end-of-file (position=5000000, record
  number=459970, cell=kokopo_pdcch)``.
* ``eco/branch_route.py check`` on the patched DEF before routing: exit 1
  with 6 faults (the three new pins open, the stub of ``net2919`` on
  ``_096052_`` ``A2``, the tie net on both AND2 inputs).
* The router's checks of ``eco/branch_dump.tcl`` on the patched DEF: 11
  wiring faults and 6 rule violations (3 shorts, 3 minimum areas), which fail
  the target's tests.

Not checked
===========

* The branch layout has not been through the sign-off. It is no release, and
  a whole run exceeds this run's share of the machine.
* The fix's paths were timed in functional mode only, on the flow's
  extraction, not in shift mode or on the sign-off's.
* The method has run on this one edit. The layer ranges above M2-M3, the
  trim of a segment that runs on past a cut and the plan's refusal of a lost
  pin on the joining wiring were never reached. The plan also refuses a net
  that gains pins while a block pin is among its old ones, since a block pin
  cannot be taken off the net for the session.
