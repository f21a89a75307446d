.. ====================================================================
.. 020-hold-cause.rst
.. Cause of the hold buffers of release 1.0
.. ====================================================================

=====================================================================
Run 020: Clock Skew Between Leaf Drivers Causes the Scan Hold Buffers
=====================================================================

1 Run
=====

The routed tile of release 1.0 holds 7,509 hold buffers, 6,066 of them
on scan inputs, and the routed top holds 6,043, 1,807 of them on scan
inputs. This run measured why, on the release databases, whose
``6_final.def`` sha256 begins ``82f3ba06c68f`` (tile) and
``3e2b33440f3e`` (top). Nothing was rebuilt. ``make hold-paths`` runs
``scripts/hold_paths.tcl`` on each level's ``6_final.odb`` with its
extracted parasitics, at the fast corner, under the layout flow's
constraints, which time the scan data paths at the functional clock. The
top reads the tile's ``FF`` timing view. The reports are
``build/cpart_tile/reports/hold_paths.txt`` and
``build/cpart/reports/hold_paths.txt``.

A scan link runs from a scan register's QN, through any buffers, to the
next register's SI. Its skew is the capture clock's late latency less
the launch clock's early latency less CRPR. The OCV share is the change
in that skew when a second pass sets the four derates to 1.0. The leaf
driver of a register is the cell on its clock net, and its gate is the
nearest clock gate above that.

2 Diagnosis
===========

Every scan link has about the same data path: the scan register's
clock-to-QN of 27 to 36 ps, mostly under 30 ps, and a wire of under 1 ps. Against it stand
the SI hold requirement of 5 to 7 ps, the 8 ps uncertainty and the skew.
With the tile's repair target of +10 ps, a link therefore needs a hold
buffer once its skew passes about 4 ps. Links between registers on one
leaf driver share all of the tree but its last wire, so CRPR takes back
almost all of the derate (median 18.2 ps at the tile) and their skew
stays within -0.9 to +1.5 ps. Links between leaf drivers part above the
leaf, mostly above a clock gate, so CRPR is only 6.8 ps (median). The 5%
derates then work on some 130 ps of the two clock paths together. They
account for a median 6.5 ps, against a median skew of 9.9 ps, and the
tree's own skew for the rest.

The stitching orders each chain by placement, in bands, and not by leaf
driver, so three links in four cross leaf drivers. The following lines from the
tile's report give the two kinds.

::

    links                        count  buffered  buffers     min  median     max     ocv    crpr
    same leaf driver              2221         0        0    -0.9     0.2     1.5     0.1    18.2
    crossing leaf drivers         6712      5630     6061    -4.9     9.9    29.7     6.5     6.8
    same gate                     2609        22       22    -0.9     0.2    12.2     0.1    17.9
    different gates               6324      5608     6039    -4.9    10.2    29.7     6.5     6.8

The first probe's link is a typical row of the sample. Its capture
register sits on the ungated tree and its launch register behind a gate
of ``u_fifo``. The path's own skew figure gave 37.7 ps, while the two
latencies at the clock pins give 32.9 ps less 3.1 ps of CRPR::

    endpoint                  launch                                 same  launch capture clk-q  hold  lib  unc crpr  ocv  skew slack   bare cause
    code_error$_SDFF_PP0_/SI  u_fifo.g_entry[1].data_q[215]$_DFF_P_   no    98.4   131.3  30.1  35.9  5.4  8.0  3.1  9.3  29.7  23.0 -12.9 skew

In all 25 sampled scan rows of the tile, removing the skew alone lifts
the link to the target, in 18 rows so would removing the uncertainty,
and in 9 the library hold. Most rows miss the target by 3 to 10 ps, and one
hold buffer then adds about 12 ps. The sampled functional rows are of
another kind. 18 of the 25 are SRAM inputs, whose typical-only model
asks 50 ps of hold, and their slack without buffers goes down to
-57 ps whatever the skew.

At the top, the same split holds. Of 1,785 hold buffers on links
between two registers, 1,783 lie on links that cross leaf drivers, and
1,715 on links that cross clock gates. The top's tree is deeper, so
crossing links reach a skew of 39.2 ps. In 5 of the 25 sampled scan rows
and 10 of the 25 functional rows the link meets the +8 ps target
without its buffers on the routed wires. This run did not check at
which stage those buffers were placed.

3 Top Hold Buffers After Global Routing
=======================================

The top's hold buffers rose from 4,132 to 6,043 between the grid of
Run 016 (commit ``4fe594a``) and the denser grid of Run 017. Both tops
were built again to global route in folders of their own, with the
tile of release 1.0, which those commits share, and reproduced their
counts. The following table gives the buffers per stage and the hold
misses that the repair after global routing started from, at ``FF``
against the 8 ps margin.

================================  =============  ==============  ==============  ============
Grid                              At the tree    Added after     Ends missing    Worst miss
                                  stage          global route    after global
                                                                 route
================================  =============  ==============  ==============  ============
M7 straps every 20 um, 4fe594a    1,479          2,653           353             -31.4 ps
M7 straps every 10 um, release    2,323          3,720           701             -30.8 ps
================================  =============  ==============  ==============  ============

Every end that missed after global routing had met the margin at the
tree stage. The 714 ends of the new grid under the margin on global-route
parasitics all had 8.0 ps or more on the placement estimate, which the
tree stage's repair had padded them to. What moved was the clock, not
the data: from the placement estimate to the global routes the launch
clock of those ends came 24.3 ps later on average and the capture
clock 34.7 ps later (17.8 and 25.8 ps on the old grid), while their data
paths changed by under 1 ps. The growth lies in the leaf nets, whose
routes run on M2 and M3, and it differs by module: 44 ps in ``u_merge0``
and 27 ps in ``u_merge2``. The worst such end on the new grid::

    u_merge1.spare_q[280]/SI   slack: placement 9.6   global route -25.7
     launch  u_merge1.head_q[486]/CLK    placement 233.8  global route 259.3  (+25.5)
     capture u_merge1.spare_q[280]/CLK   placement 273.8  global route 307.8  (+34.0)

The grid does not reroute the clock. M7 lost 5.9% of its tracks, but
signals use 3.4% of it, the clock nets' length changed by 28 um in
13,280, and their M7 wire fell from 320 to 240 um. The grid acts through
placement: the global placer, which weighs routing congestion, parts
from the old run at its 245th iteration, and by the end of placement
30,881 cells lie elsewhere (by about 1 um, median) and 822 have another
size. The tree built on that placement started with twice the hold
misses (2,082 ends against 1,038), and the repair after global routing
had to give each missing end 1.68 buffers against 1.14. Placements with
other seeds were not run, so how much of the rise is one draw of the
placer against another was not measured.

The repair logs of release 1.0 show one more cause. The repair after
global routing met the margin at every end of the top after 1,415
buffers and then placed 2,305 more while the worst slack over the
margin (third column, ps) and the total stood still. The tile's met it
after 344 buffers and placed 2,269 more. The router pads ends that meet
the margin narrowly unless told to keep to the ends that miss, which
the top's ECO already was (``5_1_grt.log`` of each level)::

    top    iteration  buffers  worst   total
            11        1415     1.129   0.000
            39        3711     1.129   0.000
    tile     5         344     2.583   0.000
            22        1957     4.912   0.000
            final     2613    10.001   0.000

4 Results
=========

The hypothesis holds at both levels. The following table gives the
counts of the two reports, with skew in ps.

===================================================  ====================  ====================
Figure                                               Tile (82f3ba06c68f)   Top (3e2b33440f3e)
===================================================  ====================  ====================
Links between two scan registers                     8,933                 7,996
Same leaf driver: links                              2,221                 5,608
Same leaf driver: links with hold buffers            0                     2
Same leaf driver: hold buffers                       0                     2
Same leaf driver: skew min, median, max              -0.9, 0.2, 1.5        -3.5, 0.7, 4.2
Crossing leaf drivers: links                         6,712                 2,388
Crossing leaf drivers: links with hold buffers       5,630                 1,059
Crossing leaf drivers: hold buffers                  6,061                 1,783
Crossing leaf drivers: skew min, median, max         -4.9, 9.9, 29.7       -3.7, 8.4, 39.2
Crossing leaf drivers: OCV share, median             6.5                   4.6
Different clock gates: links                         6,324                 1,577
Different clock gates: hold buffers                  6,039                 1,715
Different clock gates: skew median                   10.2                  9.9
Hold buffers at chain heads (ports)                  5                     23
===================================================  ====================  ====================

At the tile, the links on hold buffers and the chain heads hold 6,066
buffers, as the DEF count gives. At the top they hold 1,808, one more
than the DEF count of 1,807, and the difference was not traced. The
top's other 4,236 hold buffers, and the tile's other 1,443, lie on
functional paths, and this run does not break those down beyond the
sample.

5 Not Checked
=============

The hold buffers' share of a path is the stretch from the first
buffer's input to the pin after the last, and the slack without them was
not timed again on a layout without them. The OCV share counts the cell
and net derates only. The scan links were timed at the functional clock
under the layout flow's constraints, as the repair saw them, and not
under the shift mode's own constraints. Stitching the chains by leaf
driver or by clock gate follows from this run but was not tried.
