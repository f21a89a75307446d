.. ====================================================================
.. 024-functional-eco.rst
.. Functional ECO of release 1.2 on both levels
.. ====================================================================

=========================================
Run 024: Functional ECO of Release 1.2
=========================================

1 Run
=====

The functional ECO of section 13 of the Thornbill-CPART Engine
Specification was made on the kit update ECO's routed databases of
release 1.1 (final DEFs ``97b1a287d2b1`` for the tile and
``5429569e5f62`` for the top), tile first, then the top on the new tile's
views, by the following two calls. They must be separate calls, as the
top's synthesis reads the tile views only once they exist::

    make fix-sources synth-tile-fix tile-fix tile-fix-abstract tile-fix-equiv
    make synth-top-fix top-fix-final top-fix-sources top-fix-abstract top-fix-equiv

The stages took 80 s for the tile and 96 s for the top, synthesis
included, at 8 threads. The final DEFs have sha256 ``c893d135b5cb``
(tile) and ``a045a8594e78`` (top), the same in several runs and in a
rebuild from an empty folder, and the release run (Run 025) rebuilt them
from its clean ``build/``. The sign-off figures of both ECO designs are
those of Run 025. This record gives what each change needed in cells,
the paths it touched, and the proofs.

2 Cells
=======

The patch finder compared the patched synthesis with the start DEF under
65,536 random patterns at every compare point. The tile changed 13 points
(``item_dict_size[9:0]``, ``item_size``, the new ``load_end_q`` and the
enable of ``u_item_size_gate``) and the top 5 (the new ``in_page_q`` and
``frame_error_q``, ``page_event`` and bits 0 and 4 of ``read_hold_q``).
The counts of the stage are given in the following table, from each
level's ``reports/patch.txt``, ``reports/frozen.txt`` and stage log.

=========================================  ==========  ==========
Item                                       Tile        Top
=========================================  ==========  ==========
Compare points                             9,899       11,237
Changed compare points                     13          5
New registers (scan flops)                 1           2
Cells copied from the patched synthesis    78          29
Nets of the layout reused                  67          33
Repair cells with the prefix               2           16
Logic cells added, in all                  83          49
Logic cells removed                        32          15
Start cells resized by repair              10          3
Start cells moved                          0           0
Fillers removed, added, resized            109, 98,    338, 359,
                                           51          42
Nets routed again                          179         102
``[frozen]`` exceptions                    32          15
Banned cells after the ECO                 0           0
=========================================  ==========  ==========

Of the copied cells, 57 in the tile and 22 at the top were banned masters
of the kit update, mapped through its cell map like the kit update ECO's.
The tile's 10 resized cells are threshold swaps (LVT to SLVT) on the
``FAx1`` adder chain of ``item_dict_size``, whose copied cone missed setup
by 170.7 ps before repair on the start database's wires. The top's three
are ``_26587_``, ``input334`` and ``rebuffer1385``. The removed cells are
the old cones of the changed points, four hold buffers and three buffers
of the kit update's repair among them at the top.

Each new register is the scan twin of its synthesized flop
(``SDFHx1_ASAP7_75t_L``) on the nearest existing leaf of its clock:
``load_end_q`` on leaf ``u_unpack._00319_`` of ``u_pick_flag_gate``,
``in_page_q`` and ``frame_error_q`` on leaves ``clknet_leaf_59_clk`` and
``clknet_leaf_46_clk`` of ``clk``. The scan trace of the final netlists
gives tile chain 1 2,235 flops, now inverting, and top chains 33 and 34
1,133 flops each, now inverting. Every other chain is as in release 1.1.

3 Paths
=======

The touched endpoints are given in the following table, setup at ``SS``
and hold at ``FF`` in ps, before (kit update ECO) and after (functional
ECO). They were timed on the final databases with the flow's constraints,
in which ``scan_en`` is free, so shift paths are timed at the functional
clock here.

===========================================  ==============  ==============  ==============  ==============
Endpoint                                     Setup before    Setup after     Hold before     Hold after
===========================================  ==============  ==============  ==============  ==============
``u_unpack.item_dict_size[0..9]/D``          261 to 363      22.4 to 40.9    39.9 to 81.9    27.0 to 52.6
``u_unpack.item_size/D``                     487.7           449.0           25.8            65.6
``u_unpack.load_end_q/D`` (new)              \-              447.4           \-              40.4
``u_item_size_gate`` enable                  538.7           389.9           52.6            70.9
``u_col_in.in_page_q/D`` (new)               \-              250.4           \-              139.2
``u_col_in.page_event/D``                    30.9            31.1            27.4            8.9
``u_reg_port.read_hold_q[0]/D``              131.1           83.9            101.5           88.0
``u_reg_port.read_hold_q[4]/D``              181.4           157.2           63.8            70.8
``u_regs.frame_error_q/D`` (new)             \-              326.7           \-              70.4
Scan inputs of the new flops and successors  707 to 785      696 to 767      19.0 to 29.8    24.9 to 50.3
===========================================  ==============  ==============  ==============  ==============

The top's hold slack fell from +9.0 to +6.9 ps on ``col_first`` to
``page_event``, which now also takes the page flag. The flow read 8.9 ps
there against its 8 ps margin, so its repair added no buffer.

4 Proofs
========

The tile's ECO netlist is proved equivalent to the patched RTL and the
top's to the patched synthesis by ``make tile-fix-equiv`` and ``make
top-fix-equiv``. Against the unpatched sources the same proofs fail, the
tile with no proof and 3,614 differing points, the top on
``u_reg_port.read_hold_q[0]``. A first top patch reused a net whose
random values matched but whose cone held a nearly constant ``NAND3``.
The proof failed on it at ``read_hold_q[0]``, and the patch finder now
reuses a net only when every net of its cone was exercised by the
patterns.

The stage was judged by partial sign-off runs before the release run.
``slack``, ``electrical``, ``equiv`` and ``frozen`` passed at both levels,
as did the structure, clock, crossing, placement, routing, DRC, LVS, grid
and extraction groups. The first tile run failed ``frozen`` with 172
exception names that matched no change: the check counts only removed or
moved start cells, so the table lists the 32 and 15 removed cells alone,
and the prefix rule is kept by the stage and ``scripts/fix_frozen.py``.
``scripts/floorplan_diff.py`` found no difference between the start and
final DEFs at either level, and the tile's LEF and pin order and the
top's LEF are byte-equal to the kit update ECO's.

5 Not Checked
=============

The finder's patterns are random, so a change that shows only on rare
patterns rests on the equivalence proof. The top is proved against its
patched synthesis, not its RTL, as the kit update ECO's top is, and the
step from the patched RTL to that netlist rests on the sign-off command's
equivalence check. The repair ran with ``scan_en`` free and did not
repair shift mode on its own. The timings of section 3 are the flow's,
not the sign-off command's.
