.. ====================================================================
.. 030-whatif-833ps.rst
.. Release 1.3 hand-off retimed at 833 ps
.. ====================================================================

=================================================
Run 030: Release 1.3's Hand-Off Retimed at 833 ps
=================================================

1 Run
=====

Before any change for the 1.2 GHz grade, the hand-off databases of
release 1.3 (the tile's spare base and the metal-only ECO top, as built
for Run 029) were timed unchanged with the grade's constraints
(``constraints/cpart_tile_fast_func.sdc`` and
``constraints/cpart_fast_func.sdc``, 833 ps, ``rst_n`` input delay held
at 454.5 ps). ``make fast-whatif`` extracts both levels with the kit
update's rules, times the tile alone, the top alone with the tiles by
their views, and the engine flat with both netlists, one session a
corner, and sorts the failing endpoints into the groups of section 16.4
of the plan by ``scripts/whatif_groups.py``. Its extraction equals the
sign-off command's ``SS.spef`` of the release 1.3 runs but for the date
line. Shift mode and the ``TT`` corner were not timed.

2 Setup at ``SS``
=================

The failing endpoints at ``SS`` in ``func`` are given by group in the
following table (count, worst slack and total negative slack, in ps).
The groups not listed (line output, SRAM read, ``rst_n`` and crossings)
have no failing endpoint at any level::

    group           tile                  top                      flat
    tile boundary   10 / -22.3 / -142.0   0                        0
    packer loop     43 / -57.4 / -832.5   0                        344 / -57.6 / -6660.0
    unpack          34 / -61.3 / -846.1   0                        280 / -61.3 / -6804.5
    column input    0                     329 / -57.7 / -13471.4   329 / -57.9 / -13460.9
    page bus hops   0                     1 / -33.5 / -33.5        1 / -33.5 / -33.5
    merge chain     0                     3 / -9.7 / -18.8         3 / -9.8 / -18.9
    all             87 / -61.3 / -1820.6  333 / -57.7 / -13523.7   957 / -61.3 / -26977.8

Hold at ``FF`` fails nowhere: the worst is +10.3 ps in the tile and
+7.2 ps at the top and flat. The project's own flat timing script, run
with the same constraints and extraction, gave the same -61.3 ps and 957
endpoints.

3 Column input (review G1)
==========================

The worst column paths run from ``col_desc[19]`` into
``u_col_in.pin_beat_q[275]`` at -50.2 ps. Their cells are a port buffer
and hold cells (142.6 of 169.2 ps of cell delay, 8.6 ps of wire, fanout 1
throughout). The capture register is clocked at the mean arrival
(432.2 ps against 431.0 ps), but the budget counts from the reference
register's late arrival (467.6 ps) while the capture takes its early one
(396.3 ps). No common path is credited on a port path, so 71.3 ps of the
215 ps go to the derates on the insertion delay, and 41.8 ps at ``FF``,
which the hold cells cover. Those cells take about 2.3 times their
``FF`` delay at ``SS``.

So neither Vt, placement nor skew closes the group, and the RTL fallback
does not apply, since each pin already reaches only a D pin. What the
paths ask for is a smaller insertion delay at the top, as the spread
scales with it. The four other endpoints of the group,
``u_col_in.skid_count_q`` into ``u_dispatch.head_need_q``, are 21 stages
of LVT logic with 61 to 75 ps of hold slack, which SLVT and sizing close.

4 ``page_valid`` branches (review G2)
=====================================

The worst entry gate, ``g_entry[3]``, misses by 22.3 ps. Its trunk holds
the port buffer, the hold cell ``hold3117`` (36.9 ps), an SLVT inverter at
fanout 16, a NOR2 and a buffer, and the clock gate takes 50.3 ps of setup
time. The gates are clocked 110 ps before the mean arrival. Hold slack on
the gates is +102.4 ps, and the write pointer, the only hold-limited
branch, has +23.8 ps, of which ``hold3117`` gives 16.0 ps. The hold cell
belongs on the write pointer branch, which is the rule of section 16.4,
and sizing does the rest. Flat, the same path has +86.7 ps, so the
tile's side fails only against its 40% share of the boundary.

5 Packer loop and unpack
========================

The packer loop and the unpack window miss by up to 61.3 ps in every
tile. They are register-to-register paths of the tile's LVT logic, which
a new synthesis and layout at 833 ps with SLVT allowed are expected to
close. They were not analyzed stage by stage.

6 Outcome
=========

The grade is laid out afresh (Run 031) with the levers in this order:
SLVT and sizing from synthesis on for the packer, unpack and dispatch
paths, the hold repair kept off the ``page_valid`` trunk, and a smaller
insertion delay at both levels for the column inputs. No RTL change is
planned from these paths.
