.. ====================================================================
.. 011-top-signoff.rst
.. First whole sign-off run of the top
.. ====================================================================

========================================
Run 011: First Whole Sign-Off of the Top
========================================

1 Run
=====

The top was judged by ``signoff run signoff/cpart.toml -j 4 --out
build/signoff/cpart-full`` on the routed top of pass B (Run 008):
``synth.v`` sha256 ``91bf3686bf36``, ``6_final.def`` sha256
``31ab7065b802``, ``6_final.gds`` sha256 ``b7ba8117c8d6``. That layout was
built on the tile of 05:04, while the run read the tile's views and GDS
of 06:04 (``cpart_tile.lef`` ``81d52abedb11``, ``6_final.gds``
``35f15ca4c677``). The run was made on commit ``69a5a3a`` with
``signoff/cpart.toml``, the top's layout stages and ``runs/`` not yet
committed, and took 105 minutes, of which DRC took most. The verdict was
SIGNOFF FAIL, with 24 checks passed and 7 failed. The report's verdict
lines are kept beside this record.

2 Results
=========

The main figures of the run are given in the following table. Timing
is at each corner with one SPEF per corner, 5% OCV and the
specification's uncertainties, with the tiles timed by their Liberty
views.

==============================  ==============================
Figure                          Value
==============================  ==============================
Setup slack, func SS            +15.3 ps
Setup slack, func TT / FF       +103.9 / +147.4 ps
Setup slack, shift SS           +4,597 ps
Hold slack, func and shift FF   +6.6 ps
Hold slack, func SS             +24.6 ps
Clock latency, SS               485 ps (mean at the registers)
Clock skew                      21.3 ps
Port skew                       11.9 ps
Clock slew at the registers     37.6 ps
Router violations               0
DRC markers, judged             1,550 (one rule, inside the tiles)
DRC markers, stock classes      378,381 in 15 rules
Placed cells (no fill or tap)   35,624
Die                             649.044 x 238.680 um
Utilization                     74.3%
Wire length                     790 mm, 398,230 vias
Sustained throughput            7.92 values per cycle
==============================  ==============================

The checks lock, rebuilt, size, placement, design, equiv, crossings,
parasitics, electrical, slack, corners, rtl, constrained, clocks,
exceptions, sdc, coverage, grid, bench, macros, routing, gatesim,
mutants and goals passed. The crossings check found the four register
port crossings as listed (77 crossing bits) and no reset crossing, since
both resets are synchronous in their own domains, so no reset entry was
needed.

3 Failed Items
==============

The failed items, their cause and what followed are listed in the
following table.

=========================  ==============================================  ==========================================
Item                       Cause                                           Action
=========================  ==============================================  ==========================================
structure: unread_input    ``reg_addr[0]`` and ``reg_addr[1]`` are read    ``[[allow]]`` with the interface's rule
                           by nothing, since the interface ignores them    (byte address, bits 1:0 ignored)
power: run                 the limits give ``macro_mw`` for                pending; the line belongs in the tile's
                           ``fakeram_256x64``, which is not a macro of     limits alone
                           the top's layout
ir: run                    stopped by the same line                        pending; grid strengthened on an
                                                                           estimate (Run 008, section 5)
drc: rule/M4.W.3           1,550 markers inside the tiles, from the        pending; fixed in the tile's grid
                           tile's M5-to-SRAM via pads
drc, lvs: gds/cells        the layout held the tile of 05:04, the run      top rebuilt on the 06:04 tile (pass D)
                           read that of 06:04
lvs: run                   not traced because of gds/cells                 as above
levels: cpart_tile         no tile run had judged the tile GDS of 06:04    pending until the tile's run passes
record: run                ``runs/signoff.csv`` has no ``cpart`` row       pending until a whole ``--record`` run
=========================  ==============================================  ==========================================

The power and drop checks end at once on the locked limits:

.. code-block:: text

   ERROR power        0 of 1 items passed, 3104 s
           error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

The SRAMs stand inside ``cpart_tile``, and their power is part of each
tile's own run (macro power 24.5 mW of 29.8 mW), which the top counts
for every instance. The top's drop has therefore not been judged by
sign-off. The router's own analysis with the same bump points reads
0.81% on VDD and 1.36% on VSS for pass D, against the limit of 2.0%
(estimate).

The DRC markers of the one rule that stock blocks do not break are all
inside the tile instances, at the same tile-local places in every copy:

.. code-block:: text

   fail rule/M4.W.3: 1550 of 'M4 vertical width may not be an even integer multiple of its
        minimum width' at (485.35, 14.89) in cpart, (485.47, 14.89) in cpart, ... stock blocks have none

In the tile's GDS the via4 arrays from its M5 straps over the SRAMs down
to the SRAMs' M4 supply pins (``VIA_via4_5_216_96_2_1_250_72``) draw M4
pads 0.216 x 0.096 um, and 0.096 um is four times the M4 width of
0.024 um. In ``u_tile0`` they lie at x = 15.822 to 16.038 um and y =
83.904 to 91.58 um over ``u_dict.u_ram_even``. The tile's own run drew
36 of its 150 windows and none of them there, while the top's run drew
312 windows over all eight copies. The top's own area, the spine and the
edge columns, has markers of stock classes only.

4 Later Passes
==============

After this run the top was rebuilt on the tile of 06:04 with the denser
M7 grid (Run 008, pass D), and then on the tile of 08:09 with the ECO
stage (pass E). Each was judged by a run of the changed checks only,
without DRC, power, drop and record. Their results are given in the
following table.

===========  ==========================================  ==========================================
Check        Pass D (``cpart-check2``)                   Pass E (``cpart-check3``)
===========  ==========================================  ==========================================
structure    pass                                        pass
lvs          pass                                        pass
levels       not run                                     pass, the tile's run of 08:09 says PASS
electrical   fail, 5 slew limits on ``scan_out`` nets,   pass
             worst 0.3485 ns of 0.32 ns
slack        pass, setup +7.2 ps, hold +5.1 ps           pass, setup +15.9 ps, hold +8.1 ps
clocks       pass                                        pass
others run   rebuilt, placement, grid, macros, routing   as D, with equiv and crossings
===========  ==========================================  ==========================================

The five slew misses of pass D were hold buffers that drove the tiles'
``scan_out`` nets down the channels to the south pins, and the ECO stage
of pass E repaired them. DRC, power, drop and record still need a whole
run on pass E.

5 Not Checked
=============

Sign-off judged no static drop and no power at the top, because both
checks stopped on the limits. The timing above is that of the tiles'
views, not a flat timing of both levels.
