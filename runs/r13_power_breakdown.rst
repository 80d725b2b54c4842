========================================================
r13: where the release layout's standard-cell power goes
========================================================

We split the 13.97 mW that the sign-off gives the standard cells of the
release 1.0 layout (commit fdd6b68, the sign-off run of r10) on the workload at
TT. ``make power-breakdown`` reads a whole sign-off run and the layout folder
(``BREAKDOWN_SIGNOFF``, default ``build/signoff/full``, and
``BREAKDOWN_LAYOUT``, default ``build/flow``), so it can be rerun unchanged on
a later layout. Here it ran with ``BREAKDOWN_SIGNOFF`` set to the release run
at commit e77a244, in 3 min 2 s at 4 threads and 2.0 GB.

.. image:: ../doc/images/r10_layout.png
   :width: 600
   :alt: routed block of release 1.0, cells by unit, macros, M9 straps and assumed bumps

The release 1.0 layout that this breakdown reads (``make picture`` on the
release run's DEF).

Method
======

Every instance keeps the power of the sign-off's own power table. To find
the registers' clock-pin share, a second OpenROAD session reads the same TT
libraries, database, TT parasitics, port loads and annotation as the
sign-off's power step, then sets the transition density of every register
pin except CLK to zero. Each pin keeps its duty, so the state-dependent CLK
tables are weighted as before. The internal power that is left is the clock
pin's; the rest of the internal power and all of the output switching are
"registers, rest". Switching power of a clock net belongs to its driver, so
the register clock-pin load is already in the tree buffers and gates. Off the
registers the second session gives every instance exactly the table's power,
and the register outputs stop switching, which shows the new densities were
applied.

The clock tree is traced from port ``clk``. Buffers carry the clock on, a
gate carries it from CLK to GCLK, and registers and SRAMs end a branch. That
finds 1,136 tree buffers, 7 SRAM clock hooks, 573 gates, 14,440 registers and
7 SRAMs, and nothing else on the clock. Hold buffers are the ``hold<N>``
instances. They are classed by the rule of the clock-tree stage's own report.
The split adds up to the table's 13.975884 mW. An instance that fits no part,
a sequential cell off the tree, a netlist that differs from the table or a
sum that misses stops the report.

Where the power goes
====================

::

   part                 instances  internal  switching   total   share
   clock tree buffers        1136     1.151      1.787   2.938   21.0%
   SRAM clock hooks             7     0.042      0.116   0.158    1.1%
   clock gates                573     0.334      0.226   0.560    4.0%
   register clock pins      14440     3.251      0.000   3.251   23.3%
   registers, rest          14440     1.245      0.621   1.866   13.4%
   combinational logic      54616     1.859      3.051   4.909   35.1%
   hold buffers              3283     0.124      0.036   0.160    1.1%
   leakage LVT                                           0.014    0.1%
   leakage RVT                                           0.008    0.1%
   leakage SLVT                                          0.112    0.8%
   standard cells          246511                       13.976  100.0%
   clock network 6.907 mW, registers without clock pins 1.866 mW

The sign-off's three groups come back from these rows. Its clock network
(3.67 mW) is the tree buffers, hooks and gates with their leakage, its
sequential group (5.13 mW) is both register rows with theirs, and its
combinational group (5.17 mW) holds the logic and the hold buffers. Once the
register clock pins join the clock network, the network is 6.91 mW, half of
the standard-cell power.

The buffers ahead of the gates see every clock edge:

==========================================  =======  ==========
place                                       buffers  power (mW)
==========================================  =======  ==========
ahead of the gates, driving buffers             118       0.966
ahead of the gates, leaf of gates only           90       0.694
ahead of the gates, leaf of registers only       88       0.563
behind a gate                                   840       0.715
SRAM clock hooks                                  7       0.158
==========================================  =======  ==========

Clock gating
============

13,377 of the 14,440 registers (92.6%) sit behind a gate, but they draw only
58.8% of the register clock-pin power. The other 1,063 are clocked on every
cycle, at 1.34 mW of clock pins and the 0.56 mW of the 88 leaf buffers that
drive them. The enabled share is GCLK's transitions against the clock
port's, so a gate behind the AXI clock gate counts at most half the cycles.

========  =====  =========  ==========  ==========  ==============
passes    gates  registers  gates (mW)  clock pins  registers rest
========  =====  =========  ==========  ==========  ==============
under 1%    361      4,789       0.103       0.013           0.025
1-10%       131      5,064       0.130       0.300           0.447
10-50%       79      3,507       0.321       1.587           1.274
50-100%       2         17       0.007       0.012           0.005
========  =====  =========  ==========  ==========  ==============

By the unit of their registers (share of cycles weighted by registers,
power in mW):

==============  =====  =========  =======  =========  =====  ==========  =====
unit            gates  registers  enabled  range      gates  clock pins  rest
==============  =====  =========  =======  =========  =====  ==========  =====
u_lanes           125      4,175    25.0%  0.4-44.6%  0.309       1.265  1.105
u_intf             58        773    23.0%  0.4-38.8%  0.042       0.226  0.229
u_chest            27        955    10.2%  0.0-58.2%  0.041       0.115  0.165
g_raw[*].u_raw     12      1,056     6.2%  6.1-12.1%  0.018       0.077  0.117
u_regs            114        684    12.3%  0.1-50.0%  0.019       0.104  0.002
u_ranker          103      4,032     1.0%  0.0-12.6%  0.081       0.050  0.052
u_solver           60        907     2.9%   0.0-7.3%  0.013       0.032  0.036
u_llr               6        528     4.3%   2.4-9.0%  0.009       0.027  0.025
u_wht               3        135     8.7%  8.3-16.6%  0.003       0.014  0.021
u_ctrl             13        132     0.4%   0.1-1.0%  0.006       0.001  0.000
gates of gates     52          0        -  0.1-43.6%  0.019           -      -
==============  =====  =========  =======  =========  =====  ==========  =====

Most ungated registers hold their value. Their output changes in under 0.1%
of the cycles for 486 of them (0.604 mW of clock pins), in 0.1-1% for 292
(0.362 mW), in 1-10% for 198 (0.263 mW) and in 10-50% for 86 (0.109 mW). The
one that changes in nearly every cycle is ``axi_clk_en_q``, which makes the
AXI clock enable. The largest groups:

=====================================  =====  ==========  ==========
ungated registers                      count  clock pins  Q changes
=====================================  =====  ==========  ==========
``u_ranker.u_issue.mask[*]``             192       0.243       0.13%
``u_ctrl.cfg[*]``                        134       0.168       0.01%
``u_chest.in_data[*]``                    64       0.082       37.2%
``u_solver.nbr0_mask``, ``nbr1_mask``     64       0.078       0.02%
``u_ranker`` bank and score flags         96       0.114  0.02-0.04%
``u_solver.phase``, ``u_intf.phase``      27       0.037  1.6%, 9.7%
reset synchronizers                       16       0.021       0.01%
=====================================  =====  ==========  ==========

The report lists every gate with its registers and every ungated register
group, by unit and by name.

Hold buffers
============

The clock-tree stage classed 2,291 buffers (683 scan link, 47 SRAM input,
1,561 functional). The repair after global routing added more, and the final
netlist has 3,283: 806 scan link, 47 SRAM input and 2,430 functional, at
0.161 mW with leakage. A functional buffer is counted against the endpoints
whose worst hold path at SS runs through it, and a scan link or SRAM buffer
against the pins at the end of its chain.

==========  ======================  =======  =========  ==========
class       launch and capture      buffers  endpoints  power (mW)
==========  ======================  =======  =========  ==========
functional  into an SRAM              1,000          7       0.022
functional  from an input port          412        151       0.088
functional  different branches          989        884       0.020
functional  both ungated                 28         16       0.002
functional  same leaf buffer              8          8       0.000
scan link   different branches          495        431       0.010
scan link   same leaf buffer            227        227       0.016
scan link   other                       127         55       0.004
SRAM input  chain ends on the SRAM       47          7       0.002
==========  ======================  =======  =========  ==========

A buffer on several paths counts in each of their rows. Two groups stand
out. The 202 functional buffers from the FFT input ports into ``u_chest``
draw 0.071 mW, because they switch with the stream. The 624 buffers on the
paths from the configuration registers of ``u_regs`` into ``u_ranker`` draw
nothing, because those registers change only when software writes them.

Clock skew at the slow corner
=============================

The slow corner reads the sign-off's own SS extraction and the functional
constraints with propagated clocks. Latest arrival at the clock pins, in ps:

====================  ========  =====  ========  ======  ======  =====
branch                branches  pins   earliest  latest  spread  range
====================  ========  =====  ========  ======  ======  =====
ungated registers            1  1,063     251.8   296.5    44.7   44.7
u_lanes gates              125  4,175     247.5   297.7    16.5   50.1
u_chest gates               27    955     247.7   288.1    16.5   40.4
u_ctrl gates                13    132     249.2   289.0     1.2   39.9
u_ranker gates             103  4,032     250.8   281.1     8.6   30.3
g_raw[*].u_raw gates        12  1,056     250.8   273.3    18.4   22.5
u_regs gates               114    684     264.1   282.1    12.9   18.0
u_solver gates              60    907     256.0   271.5     5.6   15.5
u_intf gates                58    773     253.5   268.4     3.2   14.9
u_llr gates                  6    528     253.0   267.0    11.2   14.0
u_wht gates                  3    135     259.3   261.8     2.3    2.5
SRAM clock pins              1      7     173.3   196.9    23.5   23.5
====================  ========  =====  ========  ======  ======  =====

Spread is the latest minus the earliest arrival in one branch, where a gate
group is one branch. Range runs across all branches of the unit. All
register, gate and SRAM clock pins lie within 173.3 to 297.7 ps, with the
SRAM clocks about 75 ps ahead of the registers.

On the worst hold paths through the functional buffers, capture minus launch
arrival is at most 45.3 ps. The worst pairs are all on different branches,
from ``u_lanes.set_fetch[*]`` to ``set_data[*]`` (41.7 to 44.2 ps) and from
``u_ctrl.quotient[*]`` to ``remainder`` and ``geom`` (37.7 to 39.7 ps):

==================  =========  =====  =====  ==========
launch and capture  endpoints  mean   worst  over 20 ps
==================  =========  =====  =====  ==========
different branches      1,349   -0.4   45.3          90
both ungated               24   16.5   37.2          11
same gate group             6   -0.4    0.9           0
same leaf buffer          235    0.0    0.7           0
into an SRAM              686  -74.3  -64.8           0
==================  =========  =====  =====  ==========

Of the 2,467 endpoints, 167 have a port at one end and are not in the table.
The SRAMs are clocked about 74 ps before their launch registers, so those
buffers meet the SRAMs' own 50 ps hold time rather than skew.

Reading
=======

The clock network is the largest item at 6.91 mW. Of it, 3.25 mW is the
register clock pins, and 2.22 mW is the 296 buffers ahead of the gates,
which see every edge. The datapath gates pass 25 to 44% of the cycles in
``u_lanes`` and ``u_intf``, and their 3,507 registers take 1.59 mW of clock
pins. Logic is 4.91 mW, three fifths of it net switching. Hold buffers
(0.16 mW) and leakage (0.13 mW) are small.

What could be recovered, as estimates from this run's figures:

- The ungated registers that change in under 1% of the cycles (778
  registers, 0.97 mW of clock pins) could go behind gates of their own load
  enables, mostly ``u_ranker.u_issue.mask``, ``u_ctrl.cfg``, the solver's
  neighbour masks and the ranker's bank flags. The 88 leaf buffers that
  drive only ungated registers (0.56 mW) would then toggle with the gates.
  If those buffers shrink with the share of their registers, that is about
  1.4 mW at most, 10% of the standard cells, less the new gates at about
  1 uW each.
- The trunk ahead of the gates (2.22 mW) drives 320 gates and the 1,063
  ungated registers on every edge. Fewer, larger gates for the rarely enabled
  groups (361 gates pass under 1% of the cycles, 52 feed only other gates)
  would take sinks off it. No figure can be given without a new tree.
- The lane gates at 43.6% follow the lane's busy share. Finer enables in
  the lane's stages would reach the 1.59 mW of clock pins behind the 10-50%
  gates, but that needs RTL work and a new workload run to measure.
- Hold buffers can give back at most 0.16 mW. We read the 0.088 mW from the
  input ports as the cost of the minimum input delay of 0 at the mean clock
  arrival, which the later registers must cover. The 235 same-leaf endpoints
  at zero skew need their buffers for the 18 ps repair margin and the 8 ps
  hold uncertainty, not for the tree.
- Vt swaps can give back at most the 0.11 mW of SLVT leakage. Sizing of the
  logic was not examined here.

What was run and what was not
=============================

``make power-breakdown`` ran on the release run as above, and its report
(``build/flow/power_breakdown/report.txt``) holds every table in full. The
report was seen to fail on two doctored copies of the power table. An added
instance of an unknown cell stopped it at the comparison with the final
netlist, and 1 uW added to one NAND2 stopped it at the match of the second
session.

Hold was read at SS only. Hold is signed off at FF, and at SS the worst
paths through the hold buffers keep 38.4 ps of slack or more. The enable shares and data activities are those of the sign-off's
annotation, with no new simulation. The clock-pin split relies on the timer's
weighting of the CLK tables by pin duties, which treats the pins as
independent. No recovery was tried, so the savings above are estimates. Two
earlier versions of the hold-path step crashed the timer, and both asked for
pin arrivals between reads of path ends. The script now takes the arrivals
from the table of clock pins and asks nothing else inside the path loop.
