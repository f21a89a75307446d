.. ====================================================================
.. 015-top-eco.rst
.. Kit update ECO of the top and its sign-off
.. ====================================================================

==================================
Run 015: Kit Update ECO of the Top
==================================

1 Run
=====

The kit update ECO was run on the frozen routed top of Run 013, with the
ECO tile of Run 014 in place of the frozen tile, by ``make top-eco-final
top-eco-sources top-eco-abstract top-eco-equiv`` (``flow/eco/``). It was
judged by ``signoff run signoff/cpart_eco.toml -j 10 --record --out
build/signoff/cpart_eco-full``. The ECO's ``6_final.def`` has sha256
``9e11c412c531`` and its merged ``6_final.gds`` ``b5503086ba4f``. The run
took 73 minutes and ended SIGNOFF OPEN, with 29 checks passed and only
``power`` and ``ir`` open, on the same ``tool:`` fault as the frozen top.
The ``levels`` check found the ECO tile's passing run. The verdict lines
are in ``runs/015-top-eco.txt``.

2 Stage
=======

The stage is the tile's, with the top's own settings. The frozen top had
11,129 banned cells, of which 10,759 were swapped in place and 370 were
rebuilt as two cells. Repair resized 20 cells and added no hold buffer,
749 frozen cells moved, and the sign-off command counts 18,449 rerouted
nets. The first build padded 2,904 ends that met hold narrowly with
2,260 buffers, and one of them left nine column-port registers 3.1 ps
short of setup after extraction. Hold repair now takes only the ends
that miss its margin, and setup repair keeps 5 ps in hand for the final
extraction. The ECO netlist is proved equal to the frozen top's netlist
by ``make top-eco-equiv``, and a copy with one gate changed was found
not equal.

3 Results
=========

The sign-off figures of the frozen top and of its ECO are given in the
following table. The ECO's timing is with the kit update's extraction
rules at every corner.

================================  ==================  ===================
Figure                            Run 013 (frozen)    Run 015 (ECO)
================================  ==================  ===================
Verdict                           FAIL (stale rows)   OPEN (tool rows)
Setup slack, func SS              +15.9 ps            +15.6 ps
Setup slack, shift SS             +4,590 ps           +4,586 ps
Hold slack, func and shift FF     +8.1 ps             +5.7 ps
Port skew, clk SS (limit 45 ps)   13.0 ps             16.1 ps
Clock slew, TT (limit 60 ps)      35.8 ps             37.9 ps
Worst data slew, SS               0.256 ns            0.263 ns
Placed cells                      36,618              36,988
Banned cells                      11,129              0
DRC beyond stock classes          0 in 312 windows    0 in 312 windows
Floorplan, pins and tiles         \-                  unchanged
Mutants, all and control          93.3%, 95%          93.3%, 95%
================================  ==================  ===================

The worst setup path is the input ``col_data[77]`` to
``u_col_in.pin_beat_q[77]``, and the worst hold path runs from
``u_merge3.head_q[196]`` to ``u_line_out.spare_q[196]`` through a swapped
inverter.

4 Own Checks
============

``make checks-eco`` ran the own checks on both ECO layouts, with the
reports of Runs 014 and 015. Scan shift at both levels, the four-state
run, flat timing (registers setup +5.4 ps, hold +8.2 ps) and the banned
cell check (0 of 31,542 tile cells and 0 of 36,988 top cells) passed.
Two checks failed, as given in the following table.

=================  ==============================================  ==================
Check              ECO figure                                      Frozen (Run 013)
=================  ==============================================  ==================
``check-targets``  top side of ``u_tile1`` and ``u_tile5`` clocked  44.2 ps
                   46.3 and 46.2 ps from their edge's mean at SS
                   (limit 45 ps); the top's IR share is not read
``check-top-ir``   VSS 2.03% (14.23 mV), VDD 1.68% (11.77 mV),      1.64%, 1.09%
                   limit 2.0%, estimate
=================  ==============================================  ==================

The raised capacitance delays the top's clock tree about 2 ps more than
the tiles' own trees, which takes the boundary registers past the
limit. The VSS peak lies at (22.4, 128.8) um, in the dense spine cluster
east of the west column that Run 008 found, where the swapped cells draw
more current at the default activity. Neither was repaired in this run.

5 Not Checked
=============

The sign-off command has not judged the top's power or drop. DRC ran on
312 of the die's 1,560 windows. The ``[frozen]`` exceptions fit this run's
changed names. A delay on the tiles' clock inputs, which would bring the
boundary back within 45 ps, and local grid or spacing work at the VSS
peak were not tried.
