.. ====================================================================
.. 006-tile-24-partitions.rst
.. Tile at 24 partitions, outline and placement
.. ====================================================================

==============================================
Run 006: Tile at 24 Partitions and Replacement
==============================================

1 Cause
=======

The plan sets ``NUM_PARTITIONS`` after the first synthesis to bring the
tile nearest 24,000 cells. Run 001 synthesized the tile at 8, 12, 16, 20
and 24 partitions and found 15,488 to 19,664 cells. No legal count
reaches the estimate, and 24 comes nearest, so the tile's default and the
top's identification value were set to 24. The outline of Run 004 had
been derived at 16 partitions and no longer gave 53% utilization.

2 Outline
=========

The synthesis at 24 partitions gave 19,664 cells, 8,787 of them
registers, and 3,408 um2 of standard cells. The scan swap adds about
0.073 um2 a flop (Run 004), so the cells take about 4,049 um2 placed.
With the four SRAMs (2,809 um2) and the taps (52 um2), 53% needs
13,038 um2 of core. The new outline is given in the following table.

========================  ===========================================
Item                      Value
========================  ===========================================
Core                      2,662 sites x 336 rows, 143.748 x 90.720 um
Die                       145.908 x 93.960 um (1.55:1)
Utilization at start      53.4% (floorplan check)
Row count                 a multiple of 8, so the core's north edge and
                          the SRAM pins lie on the 0.048 um M4 grid
Site count                6 modulo 8, so the tile width plus the top's
                          10.044 um channel stays on that grid
========================  ===========================================

3 Results
=========

The run was ``make tile-place tile-abstract tile-check tile-whatif``,
then ``make synth-top top-place top-check``, on commit ``89370ba`` with
the outline change in ``flow/tile/config.mk`` not yet committed. It took
77 s in all. Timing is at the slow corner with 5% OCV and 27 ps of setup
uncertainty, on placement parasitics and ideal clocks. The following
lines are from the tile's what-if report.

.. code-block:: text

   slow corner, cpart_tile placed      WNS (ps)    TNS (ps)
   placement, installed RC                 91.5         0.0
   placement, kit update RC                88.2         0.0
   global route, installed RC              91.9         0.0
   global route, kit update RC             88.8         0.0

The figures before and after the change are given in the following
table.

=========================  ==============  ==============
Figure                     16 partitions   24 partitions
=========================  ==============  ==============
Tile cells (synthesis)     17,169          19,664
Tile die                   142.45 x 89.64  145.91 x 93.96
Tile placed setup WNS      +77.9 ps        +91.5 ps
Tile what-if setup WNS     +71.5 ps        +88.2 ps
Top placed setup WNS       +39.1 ps        +12.2 ps
Top placed hold WNS        +4.9 ps         +6.3 ps
=========================  ==============  ==============

Both floorplan checks passed. The top's die grew with the tile to
649.0 x 238.7 um. The top's worst setup paths still start at the raw
``rst_n`` pin, as in Run 005, and the column input registers follow.

4 Not Checked Here
==================

The function at 24 partitions rests on the testbench runs of the same
commit, and the sign-off timing on the routed runs that follow.
