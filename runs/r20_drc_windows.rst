==================================================
r20: DRC windows of the metal ECO, drawn by seed
==================================================

On ASAP7 the sign-off's drc check runs the deck on a draw of the die's
windows, not on the whole die. The die of the metal ECO (208.656 x
130.41 um) holds 21 x 14 = 294 windows of 9.94 x 9.32 um, and each run
checks 59 of them, a fifth, while ``--seed`` draws others. The tape-out
base, the release 1.3 metal ECO (``build/metal/final.gds``, sha256
4a94a05f019e...), had been checked on the release run's own draw only. This
run drew further windows on the same GDS, each draw in its own ``--out``
folder under ``build/drc_windows/metal``. Every run was made on the work
tree of commit ed904ad with the new files in place, within 6 cores and
16 GB for all runs at once.

The 30 draws below checked 264 of the 294 windows with no judged marker.
The other 30 windows lie over the SRAM macros and were not drawn by any of
the 64 seeds tried.

Placing the clips
=================

A drc run leaves the clip of every window it checked as
``drc/windowN.gds``: the die outline and every shape that touches the
window and a halo. Vias come within 0.63 um of the window, whole cells up
to 1.9 um, and long wires reach far beyond it. ``scripts/drc_windows.py``
placed a clip by the median centre of its layers' bounding boxes. Over an
SRAM macro a clip holds few cell shapes besides the cells of its halo, so
that median fell in the neighbouring window. In the draw of seed 5 the
clip of window (16, 8), over the macro at x = 158.76 um, was placed in
(15, 8) beside another clip, and the script stopped. On seeds 1 to 4 it
counted 150 windows where 153 were checked. The same error may have lowered
the count of 196 windows in ``r10_release.rst``.

The script now places a clip by its small shapes, those at most 1 um in
both directions (vias, cuts, short pieces of cells). For each window near
them it counts the small shapes outside the window grown by 2 um, and the
window that leaves out the fewest is the clip's. The clip fails with an
error unless that window leaves out at most 5% of them and the next best
leaves out five times as many and at least 100 more. The 5% allows for the
tap cell beyond the halo that some clips over the macros carry. Over the
3,776 clips of seeds 1 to 64 the closest case was a clip of 850 small
shapes, 32 outside its window and 461 outside the next.

With ``--markers`` the script also reads each run's ``report.json``: the
drc check's status, the judged and stock markers, the GDS digest, the
markers by rule in ``violations.txt`` and the note on the window count,
which must name the run's clips and the grid. It fails on a judged marker,
on a drc check that did not pass, on runs of different GDS files and, with
``--complete``, on a window left unchecked. ``--cover`` prints a greedy
cover of the runs and ``--cache`` keeps the windows of clips already
placed. Seen failing: a folder without clips ends it with exit code 2
(``ERROR: /tmp/empty_run: no window clips``), a clip holding only the die
outline likewise (``no shapes that place the window``), and seed 1 alone
with exit code 1 (``FAIL: 235 of 294 windows unchecked``). Called without the
new options it prints the lines of r10.

Seed search
===========

``make -f Makefile -f eco/drc_windows.mk drc-windows-search`` draws seeds
four at a time at ``-j 1``. A draw runs only until its clips are written,
about 90 s, and is then ended, so it checks nothing. Seeds 2 to 61 were
drawn by the same steps from a shell loop, and the target kept those draws
and drew seeds 1 and 62 to 64. In the loop's first draws (to about seed 25), ending the run left
its first deck process running on for about a minute, so the core budget
was exceeded for those minutes. The target stops the run first and
ends its children by id. Seed 1 draws the same 59 windows at ``-j 1``
and ``-j 2``.

.. list-table::
   :header-rows: 1

   * - seeds drawn
     - windows drawn
     - not drawn
   * - 1 to 4
     - 153
     - 141
   * - 1 to 12
     - 227
     - 67
   * - 1 to 24
     - 243
     - 51
   * - 1 to 48
     - 260
     - 34
   * - 1 to 64
     - 264
     - 30

The draws are far from uniform. A window with no macro in it was drawn 0.30
times a seed, a window wholly over a macro 0.011 times (56 such windows, 25
of them never). The greedy cover of the 64 draws is 30 seeds, which
``eco/drc_windows.mk`` lists for this layout::

   1 2 3 4 5 7 8 11 16 19 20 23 24 26 27 29 31 32 35 36 38 40 41 44 45 46 49 50 57 61

Full draws
==========

Seed 1 ran alone first: its drc check took 1,240 s (20 min 42 s in all,
192% CPU at ``-j 2``), with 2.6 GB in the sign-off process and 2.7 GB for
the run with its two deck processes. ``make -f Makefile -f
eco/drc_windows.mk drc-windows`` ran the other 29 seeds three at a time at
``-j 2``, at most 8.3 GB together. A draw took 1,009 to 1,320 s (1,181 s on
average) and 2.5 to 2.7 GB at most. The draws of the search filled the
disk during this run (0.6 GB of clips and 0.25 GB of database exports a
draw), and seeds 49, 57 and 61 failed to write their clips. The target now
removes a draw's clips once placed and the exports of every run, and the
three seeds ran again. From ``build/drc_windows/metal/windows.txt`` and the
draws' reports:

.. code-block:: text

   seed  new  in all  judged  stock   drc (s)
      1   59      59       0 71,274     1,240
      2   42     101       0 72,388     1,280
      3   30     131       0 65,978     1,151
      4   22     153       0 71,221     1,272
      5   18     171       0 67,898     1,116
      7   15     186       0 69,438     1,128
      8   10     196       0 66,454     1,132
     11   10     206       0 67,604     1,053
     16    8     214       0 70,441     1,167
     19    2     216       0 74,461     1,274
     20    8     224       0 68,681     1,150
     23    3     227       0 64,698     1,171
     24    2     229       0 71,479     1,151
     26    2     231       0 69,755     1,253
     27    5     236       0 68,227     1,093
     29    1     237       0 72,802     1,196
     31    4     241       0 68,541     1,138
     32    1     242       0 68,980     1,138
     35    1     243       0 72,151     1,186
     36    1     244       0 71,614     1,228
     38    4     248       0 65,642     1,126
     40    4     252       0 63,756     1,009
     41    2     254       0 70,134     1,232
     44    2     256       0 71,823     1,175
     45    2     258       0 70,827     1,167
     46    1     259       0 70,519     1,147
     49    1     260       0 68,794     1,271
     50    2     262       0 70,713     1,205
     57    1     263       0 71,958     1,320
     61    1     264       0 67,419     1,274

   distinct windows checked: 264 of 294 (89.8%), 30 unchecked
   no judged DRC marker in 30 runs
   FAIL: 30 of 294 windows unchecked

Every draw passed its drc check with no judged marker. The check counts
the markers of the rules that stock blocks break too and does not judge
them: 63,756 to 74,461 a draw, in the same 15 rules (V7.M8.AUX.2,
V6.M7.AUX.2, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, M1.S.2, LIG.S.4-5,
M5.W.2, M4.S.5, M5.S.5, LIG.LISD.S.7, V0.S.1, GATE.S.1, M4.S.3, M4.S.4).
The count is an own figure, kept in ``signoff/pending`` (drc_windows) and
not in ``runs/signoff.csv``, which holds sign-off's own figures.

Not checked
===========

30 of the 294 windows have not been checked by the deck on this layout,
all over the SRAM macros (column from 0 at the west edge, row from 0 at the
south edge)::

   (4,0) (7,0) (16,0) (7,1) (4,2) (18,2) (3,3) (7,3) (9,3) (18,3) (3,4) (7,4) (8,4) (16,4) (17,4)
   (18,4) (3,5) (16,5) (9,6) (16,6) (4,7) (7,7) (8,7) (16,7) (17,7) (18,7) (3,8) (4,8) (17,8) (18,8)

The macros are black boxes there, so these windows hold mostly the wires
and vias above them (V8 11,222 shapes, V4 7,127, M5 5,647, M4 4,335 in all
30 with a 0.6 um halo). A KLayout comparison finds them the same as the
spare base's on every layer, so the ECO's edit lies in checked windows.
At the observed rate, drawing all 30 would take about 340 more seeds and
some 25 more full draws, about seven hours on this budget. ``make
drc-windows`` therefore fails on this layout until ``make
drc-windows-search DRC_WINDOWS_LAST_SEED=N`` past seed 64 extends the list
(the listed seeds stay in the cover, and their full draws are kept). The
stock rules are not judged in any window.
