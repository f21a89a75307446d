.. ====================================================================
.. 028-metal-only-eco.rst
.. Metal-only ECO of release 1.3 at the top
.. ====================================================================

===========================================
Run 028: Metal-Only ECO of Release 1.3
===========================================

1 Run
=====

The metal-only ECO of section 15 of the Thornbill-CPART Engine
Specification was made on the top's spare base of Run 027 (final DEF
``48fea3d9b5b4``), with the tile's spare base (``18f7da89e683``) as its
tile, by the following call::

    make metal-sources synth-top-metal top-metal top-metal-sources top-metal-equiv top-metal-abstract

The stage took 55 s at 8 threads, the proofs included: 10 s to rewire
the DEF and write the scratch DEF, 7 s for the router, 10 s for the
splice, and the rest in the stock flow's extraction, GDS merge and
reports. The final DEF has sha256 ``3d9a11222349``, and the release run
(Run 029) rebuilt it from its clean ``build/``.

2 Change
========

The twice-patched RTL differs from release 1.2 in one line of
``cpart_dispatch`` and one constant of ``cpart_regs``. In the spare
base the page-start decisions read the head register's flags
``head_data_page_q`` and ``head_broadcast_q`` as ``QN`` on the nets
``_07964_`` and ``_07967_``, and the pending flag through ``net1426``.
Their logic loads stand within about 3 um of (43.6, 136.9) um, and the
scan inputs that the two flags also feed stand about 22 um west. The change
feeds those gates a data-page flag that a pending configuration also
raises for load and flush pages, and a broadcast flag that it clears,
so the existing priority of the configuration beat does the rest. At
the read data, the decode of ``REVISION`` (``fix12_15_eco_inner``) is
taken off bit 0 and ORed into bit 1. The change list is
``flow/metal/changes.txt``. Each group takes the cluster nearest its anchor cell, x plus y from the
cluster's centre, and
the spares used are given in the following table, with each cluster's
distance from its anchor cell.

=====================  ========================  ==========================  ==========
Spare                  Master                    Function                    Distance
=====================  ========================  ==========================  ==========
``spare_1_oai22``      ``OAI22xp5_ASAP7_75t_L``  data page, or pending       20.5 um
                                                 broadcast
``spare_1_inv_small``  ``INVx2_ASAP7_75t_L``     pending flag, true          20.5 um
``spare_1_or2``        ``OR2x2_ASAP7_75t_L``     broadcast and not pending   20.5 um
``spare_8_or2``        ``OR2x2_ASAP7_75t_L``     ``REVISION`` into bit 1     30.5 um
``spare_7_lo``         tie net                   ties bit 0's decode input   23.6 um
=====================  ========================  ==========================  ==========

Seven existing cells were rewired at eight pins: ``_26378_/A``,
``_26379_/B``, ``_36418_/A1`` and ``/C``, ``_26512_/B``, ``_26542_/B3``,
``rebuffer7784/A`` and ``fix12_15_eco/B``. The inverter ``_26378_`` now
drives the inverse of the new data-page flag into ``_36418_``, so no
cell is left without a load.

3 Nets and Masks
================

Thirteen nets were routed again. Of the four new nets
(``metal13_data_page``, ``metal13_config_pending``,
``metal13_broadcast_n``, ``metal13_revision_1``) all wiring is new. Of
``_07964_``, ``_07967_`` and ``net1426``, which reach the gates from M5
to M7, only the part below M5 that held a changed pin was taken off and
routed again, ending on the kept vias to M5. ``_13281_``,
``fix12_15_eco_inner``, ``net7777`` and the tie nets of clusters 1, 7
and 8 were routed again whole. The router's session held every other
net as special wiring and reported no violation::

    router violations: 0 on routed nets, 0 among held shapes alone
    spliced 13 nets

The new wiring uses M1 to M4 and the vias ``VIA12``, ``VIA23`` and
``VIA34`` alone. The same moves and wiring were then made in a copy of
the spare base's database, and the final DEF equals the splice in every
component, connection and shape::

    metal.def against 6_final.def: 38653 nets, 0 differences

4 Timing
========

The setup and hold slack through each rewired pin, before and after,
are given in the following table, from the stage's own timing with the
kit update's extraction (``reports/paths_base.txt`` and
``paths_6_final.txt``). Setup is the worst of the corners, in practice
``SS``, and hold that of ``FF``.

=====================  ====================  ====================
Pin                    Setup, before/after   Hold, before/after
=====================  ====================  ====================
``_26378_/A``          +184.6 / +455.6 ps    +74.1 / +82.0 ps
``_26379_/B``          +184.6 / +29.3 ps     +74.1 / +92.9 ps
``_36418_/C``          +634.2 / +455.6 ps    +49.1 / +82.0 ps
``_36418_/A1``         +619.8 / +499.0 ps    +53.2 / +82.8 ps
``_26512_/B``          +247.0 / +124.1 ps    +53.7 / +83.0 ps
``_26542_/B3``         +308.2 / +175.4 ps    +76.8 / +108.6 ps
``rebuffer7784/A``     +120.3 / +62.7 ps     +92.6 / +121.3 ps
=====================  ====================  ====================

The worst touched path now starts at ``u_regs.config_pending``, 82 um
away, and runs through ``spare_1_oai22`` into the enable of the page
bus's clock gate (``u_dispatch.u_bus_gate``), with +29.3 ps. The spare took 100.1 ps falling
and 112.5 ps rising with its wires at ``SS``, which is the figure that
section 14.4 of the Engine Specification takes as the worst delay of a
spare. ``fix12_15_eco/B`` is tied now and has no path. The whole design
has no setup or hold violation in the stage's report, and the sign-off
figures are those of Run 029.

5 Proofs
========

``make top-metal-equiv`` proved the routed netlist against the synthesis
of the twice-patched RTL, and found it different from release 1.2's
patched synthesis, as it must::

    twice-patched: Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 8
    release 1.2: Verdict: NOT-EQUIVALENT (exit 1)

The second proof reports 1,303 compare points that differ, mostly the
page bus registers behind the configuration beat's select.

6 Testbench
===========

``eco/tb_metal.patch`` moves the reference model to release 1.3
(``REVISION`` 2, a configuration beat ahead of every page of kind 0 to
3) and adds a task to the ``flush_lines`` run. It sends a load or a flush
accepted at each clock edge from 6 before to 17 after a ``CONFIG``
write's request, with a ``CONFIG`` or ``SEED`` write already waiting, 48
cases in all. Each case checks that the flag clears within four
``STATUS`` reads after a page accepted after the write's acknowledge
with no page behind it (review S5), that after a page accepted before
the acknowledge it keeps one value over about 80 cycles and across a
reserved page, that the next page of each of the eight kinds clears it
(kinds 0 to 3) or leaves it (4 to 7), and that the data pages behind a
second configuration beat use the second write's values. On the
twice-patched RTL, 17 cases met a page that left the flag set, 25 a page
that cleared it, and 6 pages came after the acknowledge.

The twice-patched bench was run on the release 1.2 RTL, where three runs
failed::

    registers: REVISION reset: register 0x01c reads 0x00000001, expected 0x00000002
    core_reset: REVISION after a core reset
    flush_lines: flush accepted 0.477 ns after the write's reg_ack, no page after it: config_pending still set after 4 reads
    flush_lines: load page / flush behind a write that met a page: config_pending still set after 4 reads

Three checks behave alike in both releases, so each was shown failing on
a faulty copy of the twice-patched RTL, as given in the following table.

==============================================  =====================================================
Fault                                           First message
==============================================  =====================================================
A write at the edge the beat leaves is lost     ``records differ from the model (4 pages, 109
                                                values, 1 versions)``
A reserved page clears the flag                 ``page of reserved kind 4 behind a write that met a
                                                page: config_pending reads 0, expected 1``
The flag reads clear 128 cycles after a write   ``load page accepted ... before the write's reg_ack,
                                                no page after it: config_pending reads 0, expected 1``
==============================================  =====================================================

The top's bench of the twice-patched sources (``make bench-metal-top``,
four threads, run alone) took 125.5 s against 120.5 s and 131.2 s for
release 1.2's, so CI runs it in its place. Its mutants, run on a version
of the patch that differed from the committed one in one message only,
caught 28 of 30
(93.3%) and 19 of 20 control mutants (95%); the survivors are release
1.2's 15, 22 and 106. A draw with seed 2 caught all 30. Neither draw put
a mutant on the new ``send_config`` term (Release History, section
6.18). The release run (Run 029) ran the bench, coverage and mutants
again in ``cpart_metal``.

7 Not Checked Here
==================

The change list was written by hand from the netlists. It was proved by
the equivalence checker on the netlist and by the bench of the
twice-patched sources, not derived by a tool. The stage's timing is the
layout's own. Sign-off's figures, the ``[frozen]`` check of the base
layers and the held layers, DRC and LVS are those of Run 029.
