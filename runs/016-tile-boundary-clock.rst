.. ====================================================================
.. 016-tile-boundary-clock.rst
.. Clock arrival at the tile boundary
.. ====================================================================

==========================================
Run 016: Clock Arrival at the Tile Boundary
==========================================

1 Run
=====

The own check ``check-targets`` holds every register on a path across a
tile's edge, on the top side and on the tile side, within 45 ps of their
mean clock arrival at ``SS``. The ECO top of Run 015 missed it by 1.3 ps,
and the frozen top of Run 013 met it by 0.8 ps. This run rebuilt the
frozen top with a corrected clock tree and then its kit update ECO, and
judged both with the check and with partial runs of the sign-off command.
The kept tree gives the top's ``6_final.def`` sha256 ``d96576352686``
and the ECO's ``b719e7ce8049``. The tiles are those of Runs 012 and 014,
unchanged.

2 Diagnosis
===========

The check's report on the frozen top of Run 013 is shown below for the
two tiles nearest the west edge. The top side was clocked 56 ps after
the tile side, and the tile side has a spread of its own of 40 ps.

::

    tile     side     count     min ps    mean ps     max ps   worst ps
    u_tile0  top       1389      455.4      465.4      468.6       42.0
    u_tile0  tile      3838      408.7      412.5      448.9       22.3
    u_tile1  top       1392      455.4      468.6      471.5       44.2
    u_tile1  tile      3838      408.6      412.3      448.7       21.4

The clock pin of ``u_tile1`` was reached at 224.1 ps. The tree builder
had started each tile's branch early by the insertion delay that the
tile's timing view gives, and the view's tree path is the latency of the
tile's latest register, 230.3 ps at ``SS`` (241.8 ps with the 5% late
derate). The mean latency of the tile's registers, from which its port
budgets count, is 183.3 ps, and that of its port registers is 182.8 ps.
So the top's registers were balanced against the tile's last register
and not against its mean, and the kit update's wire capacitance, which
delays the top's tree more than the tiles', moved them a further 2 ps.

3 Fix
=====

The top's tree builder now reads a clock view of the tile in place of
its timing view (``flow/tile/clock_latency.tcl`` and
``scripts/clock_view.py``, target ``tile-clock-view``). The view is a
copy of the timing view at ``SS`` and ``FF`` whose two tree paths are
scaled down, with the latencies measured on the routed tile with its
extracted wires in a session of one corner. Only the tree builder reads
tree paths, so every other stage, the hand-off views and the sign-off
read the unchanged timing view. The ECO takes the rebuilt frozen top
with its tree and changes no clock cell.

Two targets for the scaled tree path were tried, each on a rebuilt
frozen top and its rebuilt ECO:

- the mean latency of all the tile's registers (183.3 ps at ``SS``),
  from which the tile's port budgets count;
- the middle of the latencies of the tile's port registers, between the
  earliest at 179.0 ps and the latest at 219.2 ps (199.1 ps at ``SS``,
  116.1 ps at ``FF``), so that the top side lies within the tile side's
  range and both stay close to their common mean.

The first met the check, but the worst register then lay on the tile
side, and the top side, clocked 12 ps before the tile side, needed
2,165 more hold buffers on the paths into the tiles. The second is kept.
Its ratio to the latest register is 0.823 at ``SS`` and 0.829 at ``FF``.

4 Results
=========

The figures of the three trees are given in the following table. The
boundary figure is the worst register's distance from the mean at
``SS``. Slack and skew are the sign-off command's partial runs (the mean
target in ``build/signoff/cpart-slack1`` and ``cpart-clocks1``, the
middle in ``build/signoff/cpart-slack2``).

=======================================  ==============  ==============  ==============
Figure                                   Run 013, 015    Mean target     Middle target
=======================================  ==============  ==============  ==============
Boundary, frozen top (limit 45 ps)       44.2 ps         40.5 ps         36.9 ps
Boundary, ECO top (limit 45 ps)          46.3 ps         42.5 ps         39.0 ps
Top side minus tile side, u_tile1        +56.3 ps        -12.4 ps        +13.1 ps
Setup slack, func ``SS``, frozen top     +15.9 ps        +29.6 ps        +13.8 ps
Hold slack, ``FF``, frozen top           +8.1 ps         +7.4 ps         +6.0 ps
Port skew, clk ``SS`` (limit 45.45 ps)   13.0 ps         32.3 ps         12.7 ps
Hold buffers of the frozen top           5,318           7,483           4,132
Cells of the frozen top, no fill         36,618          38,816          35,139
=======================================  ==============  ==============  ==============

With the middle target the worst register lies on the tile side, in the
tile's own spread of 37 to 38 ps above its mean, which no change at the
top can reduce. The mean target also let the tree builder clock five
control registers of ``u_line_out`` about 33 ps before the mean, as skew
spent on their paths on purpose, which raised the port skew. The flat
timing and the sign-off figures of the final layouts are those of the
``make signoff`` run recorded later.
