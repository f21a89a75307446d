.. ====================================================================
.. 013-top-signoff.rst
.. Whole sign-off of the top on the passing tile
.. ====================================================================

=================================================
Run 013: Whole Sign-Off of the Top and Own Checks
=================================================

1 Run
=====

The top of pass E (Run 008), built on the tile of Run 012, was judged by
``signoff run signoff/cpart.toml -j 8 --record --out
build/signoff/cpart-full2``. ``make synth-tile tile-final tile-abstract
synth-top top-final`` on commit ``d49d0d2`` rebuilt nothing, so the
layouts were those that the committed files give. The inputs were the
top's ``synth.v`` (sha256 ``d94bbda1a018``), ``6_final.def``
(``35755390c85c``) and ``6_final.gds`` (``45524ac3dd26``), with the
tile's ``6_final.gds`` (``a1b3dd7c1e35``) and ``cpart_tile.lef``
(``81d52abedb11``) of Run 012. The run took 86 minutes. Its verdict lines
are kept in ``runs/013-top-signoff.txt``.

The verdict was SIGNOFF FAIL, with 27 checks passed. ``drc`` and
``record`` failed only on two rows of ``signoff/pending`` that nothing
failed under any more (M4.W.3 and the missing record), and those rows
were then removed. ``power`` and ``ir`` stayed open on their ``tool:``
rows. No other check failed.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5156 s
           fail pending/rule/M4.W.3: nothing fails under the pending row cpart:drc:rule/M4.W.3: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row cpart:record:run: remove the row
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL cpart (not signed off): 27 passed; failed: drc, record; open: power, ir; not applicable: frozen, antenna, faults

2 Results
=========

The main figures of Runs 011 and 013 are given in the following table.
Timing is at each corner with its extracted parasitics, 5% OCV and the
specification's uncertainties, with the tiles timed by their Liberty
views. Figures that touch the SRAM rest on its typical-only view and are
estimates.

================================  ==================  ===================
Figure                            Run 011             Run 013
================================  ==================  ===================
Setup slack, func SS              +15.3 ps            +15.9 ps
Setup slack, shift SS             +4,597 ps           +4,590 ps
Hold slack, func and shift FF     +6.6 ps             +8.1 ps
Port skew, clk SS (limit 45 ps)   11.9 ps             13.0 ps
Clock slew, TT (limit 60 ps)      not taken           35.8 ps
Worst data slew, SS               not taken           0.256 of 0.32 ns
DRC beyond stock classes          1,550 (M4.W.3)      0 in 312 windows
LVS, opens and shorts             not traced          0 of 41,366 nets
Levels                            fail                pass (Run 012)
Mutants, all and control          93.3%, 90%          93.3%, 95%
Coverage, lines and branches      99.7%, 99.7%        99.7%, 99.7%
================================  ==================  ===================

The worst setup path is now the input ``col_desc[46]`` to
``u_col_in.pin_beat_q[302]`` in the west column. The raw ``rst_n`` paths
to the port-clear registers, which were the tightest paths of the first
placements, meet with more margin than that. The worst hold path is a
scan link in ``u_merge0``.

3 Own Checks
============

``make checks`` was run on the same layouts, and ``check-targets`` and
``check-top-ir`` again with the reports of Runs 012 and 013. The results
are given in the following table.

=====================  ======  ==================================================
Check                  Result  Figures
=====================  ======  ==================================================
``check-scan-tile``    PASS    4 chains shift on the routed tile
``check-scan-top``     PASS    40 chains shift on the routed top with routed tiles
``check-xprop``        PASS    no control output unknown after reset
``check-flat-timing``  PASS    registers setup +26.9 ps, hold +6.6 ps
``check-targets``      FAIL    SLVT 0.6% and 8.0%, clock arrival passes, the top's
                               IR share has no sign-off figure to read
``check-top-ir``       PASS    VDD 1.09% (7.61 mV), VSS 1.64% (11.48 mV), limit
                               2.0%, estimate
``check-banned``       FAIL    the top's ECO layout does not exist yet
=====================  ======  ==================================================

``check-top-ir`` is the router's static drop analysis of the routed top,
fed at the 65 VDD and 48 VSS M9 points of ``signoff/cpart_sources.toml``,
each 1.6 um square, with each tile at its Run 012 power of 30.1 mW and
the top's own cells at the default activity. It stands in for the
sign-off command's drop check, which the locked ``macro_mw`` line stops.
With the same sources cut to five points a rail it read 75.6% and
failed, and with no points it stopped without a verdict and failed.

The flat view again misses hold at 263 inputs (worst -8.7 ps at
``col_data[155]``), because it does not reference input delays to the
port registers' clock as the sign-off command does. The sign-off
command's input hold at those registers passes.

4 Not Checked
=============

The sign-off command has not judged the top's power or drop. DRC ran on
312 of the die's 1,560 windows. The own IR estimate takes the default
activity for the top's own cells and a square source of 1.6 um at each
point, and it was not compared with the earlier estimate of Run 008.
