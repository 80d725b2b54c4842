=====================================================================
r26: DRC on every window of the tape-out base and of the speed grade
=====================================================================

The ASAP7 sign-off runs its DRC deck on a draw of 59 of the die's 294
windows of 9.94 x 9.32 um, and ``--seed`` draws others. After r20 and r25
the tape-out base (the release 1.3 metal ECO) had been checked on 275 of
its windows and the speed grade (release 1.4) on 279, with no judged
marker; the windows over the SRAM macros that no seed had drawn, 19 and 15,
were left open. This run drew seeds until every window of both layouts was
drawn, and ran sign-off's ``drc`` in full for each new seed of the covers.
Both layouts are now checked on all 294 windows, with no judged marker in
any draw.

The GDS files are those of the working build, ``build/metal/final.gds``
and ``build/g1200/final.gds``, whose digests (``scripts/gds_digest.py``,
write times set to zero) are those of releases 1.3 and 1.4 in
``eco/released_layouts.txt``: 8464d64cce6d... and 1fd2643e1052.... Every run
was made on the work tree of commit 371a185, each draw in its own ``--out``
folder under ``build/drc_windows/metal`` or ``build/drc_windows/1200``.

.. image:: ../doc/images/r18_layout.png
   :width: 600
   :alt: routed block of release 1.3 by unit, with macros, M9 straps, assumed bumps, the spare clusters and the metal ECO's nets

.. image:: ../doc/images/r24_layout.png
   :width: 600
   :alt: routed speed grade by unit, with macros, M9 straps, assumed bumps and the spare clusters in magenta

The two layouts checked, the tape-out base (``make metal-picture``) and the
grade (``make grade-picture``): the windows that the draws reached last lie
over the SRAM macros, in columns 3 to 4, 7 to 9 and 16 to 18 of the grid
(about x = 30 to 50, 70 to 100 and 159 to 189 um).

Seed search
===========

``make drc-windows-search`` drew seven seeds at a time at ``-j 1`` for each
layout, side by side (14 draws at once): the metal ECO's from seed 125 and
the grade's from seed 161, with the draws of r20 and r25 kept. A search
draw runs only until its clips are written and checks nothing.

The windows over the macros come up far more seldom than the others, and
the last of them came up only after several hundred seeds:

.. list-table::
   :header-rows: 1

   * - layout
     - seeds drawn in the search
     - windows drawn
     - seeds that drew a new window (the window)
   * - metal ECO
     - 1 to 287, 1001 to 1185
     - 293 of 294
     - 138 145 155 171 180 183 195 199 217 238 259 274 275 (14 windows, to
       seed 287); 1052 (4,2), 1115 (8,4), 1154 (3,3), 1182 (18,2)
   * - grade
     - 1 to 509
     - 293 of 294
     - 165 171 180 183 195 199 238 259 274 275 (10 windows, to seed 306);
       315 (8,4), 321 (18,2), 377 (3,3), 474 (18,3)

By seed 287 on the metal ECO and seed 306 on the grade, the same five
windows were undrawn on both layouts: (4,2), (18,2), (3,3), (18,3) and
(8,4). The draw depends on the layout (r25), but a seed draws mostly the same
windows on both, so from then on the two searches went on over different
seeds, the metal ECO's from seed 1001 and the grade's onwards from 307, and
each seed that found one of the five windows on one layout was drawn on the
other by the same steps (clips only, in a folder of its own outside the
search's) and its clips placed with ``scripts/drc_windows.py``:

.. code-block:: text

   seed  found on   drawn on    window found   drawn there too
    315  grade      metal ECO   (8,4)          yes
    321  grade      metal ECO   (18,2)         yes
    377  grade      metal ECO   (3,3)          yes
   1052  metal ECO  grade       (4,2)          yes
    474  grade      metal ECO   (18,3)         yes

With these, the draws of each layout covered all 294 windows, and both
searches were stopped (metal ECO after seed 1185, grade after seed 509).
Of the 694 distinct seeds tried on either layout, only seed 474 drew
window (18,3). The metal ECO's own finds 1115, 1154 and 1182 repeat
windows that the grade's seeds give, and were not drawn in full.

Full draws
==========

Each new seed of the covers ran sign-off's ``drc`` in full, by the command
of ``make drc-windows`` (``signoff run ... --only drc --seed N -j 2 --out
build/drc_windows/LAYOUT/seedN``), started as the search found the seed:
three to five at a time beside the search at a lower priority (nice 10),
so that the 15 cores were oversubscribed while both ran, and seven at a
time (14 threads) once the search had stopped. Then ``make drc-windows``
with the new lists in ``eco/drc_windows.mk`` ran for each layout: it kept
every draw (each report newer than the configuration and the GDS, with a
drc verdict) and counted the windows and markers. Both ended with exit
code 0.

Metal ECO, the 18 new draws (the 40 of r20 and r25 were kept); the window
counts follow the list's order, from
``build/drc_windows/metal/windows.txt``:

.. code-block:: text

   seed  new  in all  judged   stock  drc (s)  peak (GB)
    138    1     276       0  69,926    1,705       2.52
    145    1     277       0  71,337    2,044       2.52
    155    1     278       0  71,846    2,082       2.52
    171    2     280       0  67,703    2,002       2.52
    180    1     281       0  69,677    1,682       2.52
    183    1     282       0  67,118    1,676       2.52
    195    1     283       0  70,238    1,726       2.52
    199    1     284       0  67,176    1,180       2.52
    217    1     285       0  70,838    1,945       2.52
    238    1     286       0  69,443    2,022       2.52
    259    1     287       0  67,943    2,044       2.52
    274    1     288       0  65,916    2,044       2.52
    275    1     289       0  67,169    1,380       2.52
    315    1     290       0  68,235    2,017       2.53
    321    1     291       0  66,730    1,843       2.53
    377    1     292       0  69,129    1,398       2.53
    474    1     293       0  72,762    1,184       2.61
   1052    1     294       0  73,171    2,000       2.52

   distinct windows checked: 294 of 294 (100.0%), 0 unchecked
   no judged DRC marker in 58 runs
   every window of the 21 x 14 grid checked

Grade, the 14 new draws (the 43 of r25 were kept), from
``build/drc_windows/1200/windows.txt``:

.. code-block:: text

   seed  new  in all  judged   stock  drc (s)  peak (GB)
    165    1     280       0  71,558    1,762       2.61
    171    1     281       0  67,582    1,666       2.61
    180    1     282       0  71,248    2,005       2.61
    183    1     283       0  68,165    1,154       2.63
    195    1     284       0  69,637    1,140       2.63
    199    1     285       0  66,204    1,091       2.63
    259    1     286       0  69,304    1,127       2.63
    274    1     287       0  68,244    1,136       2.63
    275    1     288       0  67,971    1,116       2.63
    315    1     289       0  69,600    1,146       2.63
    321    2     291       0  70,196    1,098       2.63
    377    1     292       0  68,144    1,082       2.63
    474    1     293       0  72,969    1,194       2.63
   1052    1     294       0  73,862    1,979       2.55

   distinct windows checked: 294 of 294 (100.0%), 0 unchecked
   no judged DRC marker in 57 runs
   every window of the 21 x 14 grid checked

Every draw's drc check passed with no judged marker. The stock markers,
which sign-off does not judge, come to 4,027,473 over the metal ECO's 58
draws and 3,976,883 over the grade's 57, in the same 15 rules as before
(V7.M8.AUX.2, V2.M3.AUX.2, V6.M7.AUX.2 and the other via enclosures first).
The SRAM macros are black boxes in the deck, taken as their LEF pins (a note
of every draw), so a window over a macro checks the wiring, vias and pins
over and around it, not the macro's own layout.

The drc-windows item of ``signoff/pending`` is closed: ``make drc-windows``
passes on both layouts.

Not run
=======

The metal ECO's seeds 1115, 1154 and 1182 and the grade's seed 238 were not
drawn in full: their windows come from other seeds of the covers. Releases
1.1, 1.2 and the spare base were not drawn beyond their release runs' own
draws.

CI
==

``.ci/run`` on a fresh clone of 933139e with an empty HOME passed in 800 s
(13 min 20 s), after the draws had ended. The commit after it changes only
this paragraph.
