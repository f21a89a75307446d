.. ====================================================================
.. 002-top-synthesis.rst
.. First synthesis of the top
.. ====================================================================

=========================
Run 002: Top Synthesis
=========================

1 Run
=====

The top ``cpart`` was synthesized flat at the slow corner against the
functional constraints. The first builds took the eight tiles as black
boxes, whose outputs synthesis takes at 0.4 of the period and whose inputs
it wants at 0.6, as the tile budget of the specification gives. The last
build read the slow timing view and abstract of the first placed tile.
The runs were made on commit ``4fc47a6`` with the RTL, constraints and
scripts not yet committed, and took about 3 s each on 8 threads.

2 Cause and Fix
===============

The first build missed 67 endpoints by synthesis's own timing with wires
by fan-out. 63 were the 32-bit counters of ``u_regs``, reached from the
``rst_n`` pin through ``cpart_reset``'s ``port_rst_n`` and the register
port's ``access``:

.. code-block:: text

   Endpoint u_regs.line_count_q[0]$_SDFF_PP0_/D, slack -100.4299
   Startpoint rst_n, rising edge of clk
     454.5000   454.5000   input delay and latency
     ...
     958.5941   arrival at u_regs.line_count_q[0]$_SDFF_PP0_/D

The pin has half the period as its input delay, so the raw reset left
about 400 ps for the decode of a register write. The RTL now takes the
write decode from the reset registers alone (``access_rst_n``), and keeps
the raw pin only on the acknowledge.

With the tile's view read, the latest path became a scan output of a tile
(``u_tile6/scan_out[0]`` to ``scan_out[24]``), which missed by 3 ps. The
cause was synthesis's own estimate of the clock tree, which moved every
port path by the tree's depth, while the port budgets count from the mean
clock arrival at the registers. Synthesis now takes the clocks as ideal.
The figures of the three builds are given in the following table.

============================  ============  ============  ============
Figure                        Black box     Black box,    Tile view,
                              (first)       RTL fixed     ideal clocks
============================  ============  ============  ============
Standard cells                21,006        21,027        21,144
Registers                     7,993         8,004         8,004
Estimated slack at 909 ps     +1 ps         +6 ps         +6 ps
Worst slack, fan-out wires    -100 ps       -14 ps        -138 ps
Worst slack, STA, no wires    not run       not run       +69 ps
SLVT share                    4.5%          4.4%          1.3%
============================  ============  ============  ============

Synthesis's report by fan-out is far worse with the tile view, because
the tiles' area now enters its estimate of the wires. The logic itself
keeps +69 ps without wires (OpenSTA, ``u_dispatch.current_q``), and the
counters of ``u_regs`` keep +235 ps. Its estimate of the laid out design
meets by 6 ps.

3 Results
=========

SLVT is 1.3% of the top's cells, against the specification's 32%. The
netlist holds 10,869 instances of cells that the kit update bans (51%),
chiefly ``INVxp33`` (4,745), ``OAI22xp33`` (2,724) and ``NOR2xp33``
(2,011).

The top's own logic is 32% over the 16,000 cells of the plan. A run that
kept the modules, made only for this count, gave the units below. Each
merge stage holds a 532-bit two-entry buffer and a three-way choice in
front of it.

================  =======  ==========
Unit              Cells    Registers
================  =======  ==========
``u_merge0``-3    12,370   4,280
``u_line_out``    2,139    1,064
``u_dispatch``    1,982    710
``u_col_in``      1,310    975
``u_spine_*``     1,019    668
``u_regs``        475      147
``u_reg_port``    345      158
top glue          1,486    0
================  =======  ==========

4 Constraints
=============

``signoff run --early`` on the black-box netlist, with both modes, passed
the checks ``sdc``, ``constrained`` and ``exceptions`` (18 exceptions, 308
endpoints under them). The four crossings of the register port each
matched their paths. The same check on the tile's netlist passed once the
tile's port budgets (60% of the period each way, ``BUFx4_ASAP7_75t_L``,
5 fF) were given as port limits of its configuration.

5 Not Checked
=============

Hold, the shift mode and the layout were not judged. In a four-state run
of the gates from power-up, ``u_dispatch.head_broadcast_q`` and 13 more
registers without a reset leave the tiles' page inputs unknown where the
RTL has a value. The tile is built to follow its RTL there, and the top
is not, because that would grow the merge stages by a fifth.
