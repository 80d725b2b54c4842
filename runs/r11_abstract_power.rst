==================================================
r11: supply pins free on M9 and a powered test top
==================================================

The abstract of release 1.0 obstructed M9 over the whole outline, the
block's own supply straps included, so a top could land neither a strap nor
V9 on them. These runs cut the M9 obstruction back to the space between the
straps and gave the test top of ``make handoff-check`` a power grid that
must reach every supply pin of the block. They used the routed block of the
release run (r10, commit fdd6b68), which was not changed, at 4 threads from commit
c0993e6.

Reusing the release layout
==========================

Every layout stage signs its scripts and settings, the thread count among
them, and the release build was made at 8 threads. ``make -n handoff
handoff-check TOOL_THREADS=4`` therefore listed synthesis and every layout
stage again. We ran both targets with make's ``-o`` for ``final.odb``,
``final.def``, ``final.v`` and ``final.gds``, so that make took the routed
block as it was. The hand-off views were all written again, because the
writer had changed and the views were older than the checkout (10 min 11 s,
most of it in the read-back of the constraints). The table of the timing
models against flat timing came out equal to r10's in every figure.

The check on the 1.0 abstract
=============================

``scripts/check_abstract.py`` now requires each supply pin shape to keep the
spacing of its layer from every obstruction on that layer. It takes the
value of the layer's spacing table for the wider of the two shapes and their
parallel run, 1.0 um for the 1.6 um straps on M9. On a copy of the release
abstract it failed with one line for each of the 38 straps::

   supply pin VDD: 19 shapes on M9
   supply pin VSS: 19 shapes on M9
   supply pins on M9: 38 shapes, nearest obstruction of the layer: none clear of them
   M8: obstructed over 100.0% of the outline
   M9: obstructed over 100.0% of the outline
   obstructions: M1, M2, M3, M4, M5, M6, M7 checked over the whole outline
   FAIL  VDD shape 203.86 2.151 205.46 129.879 and obstruction 0 0 208.656 130.41 on M9 overlap
   ...
   FAIL  VSS shape 4.06 2.151 5.66 129.879 and obstruction 0 0 208.656 130.41 on M9 overlap

``make handoff`` with the release abstract in the hand-off folder stopped at
the same lines. The check also failed on the new abstract with one
obstruction edge moved to 0.5 um from a strap (``are 0.500 um apart,
1.000 um needed``), and still failed on an abstract without its M3
obstruction, with one pin moved inward and with ``VDD`` on M8.

The fix
=======

The writer (``flow/handoff.tcl``) still obstructs every occupied layer over
the outline, and then replaces the M9 obstruction with rectangles between
free columns. Each column is a supply strap widened on both sides by the
spacing that the technology gives for the strap's width and length, and it
runs over the whole height of the block, so that a top strap can enter it
from outside. A column thus also opens M9 for 2.151 um below the straps and
0.531 um above them, where the block has no metal. The writer stops if the
block has any M9 shape outside its supply pins, and it did so on a database
with one such shape of ``VDD`` added. On the release layout it wrote 39
rectangles::

   supply pins on M9: 38 shapes, nearest obstruction of the layer: 1.000 um
   M8: obstructed over 100.0% of the outline
   M9: obstructed over 34.4% of the outline
   obstructions: M1, M2, M3, M4, M5, M6, M7 checked over the whole outline
   PASS  abstract: outline, 421 signal pins, supply pins clear of obstruction, obstructions

The powered test top
====================

The power session of ``flow/handoff_models.tcl`` reads the test top with
the block's abstract and slow model and makes a die of 251.856 x 173.61 um
with the block at (21.6, 21.6) um. Its grid has M8 and M9 straps 1.6 um
wide at a pitch of 10.8 um, ``VSS`` first and ``VDD`` 5.4 um beside it, at
the offset of the block's straps, with M8 to M9 vias at a cut pitch of
0.114 um as in the block. The grid generator stops every strap at the block
whatever the abstract leaves open (``tools/README.rst``), so the session
joins each M9 strap cut there across the block, but only where the joined
strap keeps the M9 spacing from every obstruction of the block. The check
then requires that

* every supply pin shape of the block lies under a shape of the same net's
  top grid on its layer, the grid being the largest set of that net's
  shapes joined by metal or vias, and
* the router's rule check over the whole top, which takes in the block's
  pins and obstructions, reports no fault.

The test top netlist was not changed, since rules of the session join the
supply pins of every instance to ``VDD`` and ``VSS``. Its 420 registers are
not placed. ``make handoff-check`` gave::

   PASS  models within 10.0 ps of flat timing at every port, at both corners
   power grid: 2 M9 straps left cut at the block, whose obstruction stands in their column or within spacing of it (x in um): VDD 20.26-21.86, VSS 230.86-232.46
   power grid VDD: 200 shapes, 200 joined in the grid, parts: 1
   power grid VSS: 218 shapes, 218 joined in the grid, parts: 1
   PASS  power: 38 block supply pin shapes (19 VDD, 19 VSS) on the top grid of their net, 0 rule check markers

The two straps left cut lie beside the block's west and east edges, where
the obstruction west of the first strap and east of the last one reaches
them. With the release abstract in the hand-off folder (and make's ``-o``
on it) the same target failed and named every pin::

   power grid: 40 M9 straps left cut at the block, whose obstruction stands in their column or within spacing of it (x in um): VDD 225.46-227.06, ...
   power grid VDD: 181 shapes, 181 joined in the grid, parts: 1
   power grid VSS: 199 shapes, 199 joined in the grid, parts: 1
   FAIL  VDD pin shape 225.46 23.751 227.06 151.479 on M9: no shape of the top's VDD grid on it
   ...
   FAIL  VSS pin shape 25.66 23.751 27.26 151.479 on M9: no shape of the top's VSS grid on it

Three more bad inputs ran in copies of the session script outside the
repository. With one joined ``VSS`` strap removed the check named that one
pin shape (x = 220.06 um). With the grid's pieces and vias of the same strap
removed outside the block, its joined part still lay on the pin but formed
a part of its own, and the check named the pin again, beside two rule check
markers at the die edge. With every cut strap joined without the spacing
test, on the release abstract, the rule check reported 40 markers: 39
shorts where a strap crosses the block's M9 obstruction and one spacing
fault where the ``VSS`` strap at x = 230.86 um passes 0.6 um from it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 abstract
     - new abstract
   * - M9 obstruction
     - 1 rectangle, 100.0% of the outline
     - 39 rectangles, 34.4% of the outline
   * - supply pin shapes clear of it
     - 0 of 38
     - 38 of 38, by 1.000 um
   * - ``scripts/check_abstract.py``
     - FAIL, 38 lines
     - PASS
   * - test top M9 straps joined across the block
     - 0, 40 left cut
     - 38, 2 left cut
   * - block supply pin shapes on the top's grid
     - 0 of 38
     - 38 of 38
   * - rule check markers of the test top
     - 0
     - 0
   * - models against flat timing
     - within 6.1 ps at every port (r10)
     - the same figures

Not run or not checked
======================

* No sign-off run, since the layout and its GDS did not change.
* V9 from a pad layer onto the straps was not tried. The test top joins
  the pins with M9 straps alone.
* The top's grid was checked by the router's rule check only, not by the
  kit's DRC deck, and no drop analysis ran through it.
* Signal pins still lie under the obstruction of their own layer (M4 and
  M5), as in release 1.0. The new check looks at supply pins only, and no
  top has routed to the signal pins through this abstract.
* The columns leave M9 open below and above the straps' ends. A top's
  router must keep its own spacing from the pins there, which the abstract
  does not enforce by an obstruction.
