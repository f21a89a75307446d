.. ====================================================================
.. 023-tile-setup-slack.rst
.. Cause of the tile's setup slack lost in release 1.1
.. ====================================================================

=====================================================================
Run 023: Hold Sizing of the ``page_valid`` Input Costs the Tile Setup
=====================================================================

1 Run
=====

The tile's setup slack at ``SS`` in mode ``func`` fell from +34.3 to
+19.2 ps frozen, and from +16.2 to +7.6 ps after the kit update ECO,
between release 1.0 (Run 019, commit ``a7870dc``) and release 1.1
(Run 022, commit ``53c50b3``). This run found why. Release 1.0's tile and
tile ECO were rebuilt in a fresh clone at ``a7870dc`` with an empty
``build/`` under ``/var/cache``, and their final DEFs have sha256
``82f3ba06c68f`` and ``6210382b3347``, as Run 019 records. Release 1.1's
are those of Run 022's build, ``fec47957ded5`` and ``97b1a287d2b1``.

Each of the four layouts was timed by the sign-off command's slack check,
which extracts the layout afresh, with the installed kit's rules for the
frozen tile and the kit update's rules for the ECO. It gave the figures of
Runs 019 and 022 again, to 0.1 ps. The worst 20 endpoints of each were then
reported by the open timer from the same layout database and ``SS``
parasitics, under ``constraints/cpart_tile_func.sdc``. Neither release's
layout nor any project script was changed.

2 Diagnosis
===========

The worst ten endpoints are the same in both releases: ``page_valid`` to
the enables of the ten FIFO entry clock gates
(``u_fifo.g_entry[0..9].u_gate.u_icg/ENA``). The input delay of 545.4 ps
counts from the mean clock arrival, about 200 ps, while these gates are
clocked at 67 to 93 ps, so the path has about 155 ps for the port buffer
``input328``, one hold buffer, the inverter ``rebuffer1099`` that fans
``page_valid`` out to the ten entries, and each entry's NOR. The
following lines are the worst path of each release.

::

    release 1.0 (Run 019)
       198.2 ^ u_pack.g_state[3].state_position_q[5]$_SDFF_PP0_/CLK
       743.6 ^ input external delay
       763.9 ^ input328/Y (BUFx6f_ASAP7_75t_SL)              17.3
       808.8 ^ hold3133/Y (HB1xp67_ASAP7_75t_L)               44.9
       837.7 v rebuffer1099/Y (INVx5_ASAP7_75t_SL)            28.9
       864.0 ^ u_fifo.g_entry[6].u_gate.u_icg/ENA            (NOR2x2 24.2, wire 2.2)
       976.4 ^ u_fifo.g_entry[6].u_gate.u_icg/CLK
        34.3   slack (MET)

    release 1.1 (Run 022)
       200.3 ^ u_pbuf.g_landed[18].bits[3]$_DFF_P_/CLK
       745.7 ^ input external delay
       775.9 ^ input328/Y (BUFx2_ASAP7_75t_L)                 28.4
       814.1 ^ hold3117/Y (HB1xp67_ASAP7_75t_L)               38.3
       834.2 v rebuffer1099/Y (INVx3_ASAP7_75t_SL)            20.1
       881.3 ^ u_fifo.g_entry[6].u_gate.u_icg/ENA            (NOR2xp33 18.0, BUFx3 26.2, wire 2.8)
       977.1 ^ u_fifo.g_entry[6].u_gate.u_icg/CLK
        19.2   slack (MET)

The clocks hardly moved. The register that the port constraints pick as
the mean arrival came 2.1 ps later and the gate's clock 0.7 ps later,
the setup time of the gate fell by 1.4 ps, and these paths get no CRPR
in either release. The 5% derates are the same. The placement is the same
too: ``3_place.def`` has sha256 ``bac313aa0bc6`` in both releases, and
the path's cells, its one hold buffer included, stand at the same sites.
What changed is the size of the path's cells. The data path from the pin
to the gate takes 135.6 ps against 120.4 ps, and the pin and the port
buffer alone take 9.8 ps more.

The sizes were set in the global route stage. A copy of that stage on
release 1.1's ``4_cts.odb`` reproduced it exactly (+3.4 ps, 339 cells
resized, 57 hold buffers), and was then run with the setup and hold
repairs apart. The setup repair left the path at +20.4 ps on the global
routes, having sized ``rebuffer1099`` down from ``INVx8`` to ``INVx3``
and the entry's NOR from ``NOR2x1`` to ``NOR2xp33``, as its area
recovery does on paths that meet. The hold repair, kept to the ends that
miss by ``tools/hold_repair.tcl`` since Run 021, then slowed
``page_valid`` into the FIFO write pointer
(``u_fifo.write_select_q[*]``, clocked behind ``u_fifo.u_pointer_gate``
after the reference register) by giving ``input328`` a smaller LVT cell
(``BUFx2_ASAP7_75t_L``) rather than placing buffers on that branch
alone. ``input328`` also drives every entry gate, so their slack fell to
+3.4 ps. The stage's own log gives only the setup repair's last row
(+20.4 ps), so the loss does not show there. Without the option the hold
repair left ``input328`` as it was, at +20.4 ps, and placed 688 hold
buffers instead of 57.

Swapping ``input328`` back to ``BUFx6f_ASAP7_75t_SL`` on release 1.1's
extracted wires puts the frozen tile at +33.4 ps, so this one cell
accounts for 14.2 of the 15.1 ps. The hold of its paths at ``FF`` then
falls from +18.5 to +13.5 ps, still above the 10 ps margin, and the
worst hold stays at +5.6 ps. The same swap on the ECO lifts the
``page_valid`` paths from +7.6 to +22.5 ps. The ECO's worst is then
``u_unpack.check_width_m1_q[0]`` to ``u_unpack.total_bits_q[17]`` at
+14.9 ps. The same setup repair sized down that width check (``INVx2``
to ``INVx1``, ``NAND2x1`` to ``NAND2xp5``, and LVT instead of release
1.0's SLVT ``MAJIxp5`` and ``AOI21xp5``), and with that path's data
taking 38 ps longer its slack fell from +81.1 to +40.9 ps frozen.
Release 1.1's global route repair sized 101 cells down, where release
1.0's sized 3 down.

The changes of Run 021 were checked against the worst path as follows.

======================================  ===============================================
Change of release 1.1                   Effect on the worst path
======================================  ===============================================
Scan chains in clock tree order         none on the data path, which holds no scan
                                        link in ``func``; the mean-arrival register
                                        changed and came 2.1 ps later
SRAM clock buffer beside the tree       none; the gate's clock came 0.7 ps later
Trees evened on the global routes       none at global route: with the setting off in
                                        that stage, the same cells and +3.4 ps
Hold repair of the ends that miss       the cause: ``input328`` sized down, 14.2 ps
======================================  ===============================================

3 Recovery
==========

The global route stage was rebuilt in the clone, checked out at
``53c50b3`` with its build folder emptied, with a copy of
``tools/hold_repair.tcl`` for that stage alone that also tells the
repair never to give a cell a smaller size. The clock tree stage was
unchanged, and its ``4_cts.def`` equals release 1.1's
(``ccbc642b3709``). The stage ended at +15.3 ps on the global routes,
with 225 cells resized, none down, and 57 hold buffers. The tile and its
unchanged ECO were routed and timed by the sign-off command's slack
check, and the results are given in the following table.

=================================  ==============  ============  ======================
Figure                             Release 1.0     Release 1.1   1.1, no size down
                                   (Run 019)       (Run 022)     at global route
=================================  ==============  ============  ======================
Final DEF, tile                    82f3ba06c68f    fec47957ded5  73e77649decd
Final DEF, tile ECO                6210382b3347    97b1a287d2b1  baa41a4560e7
Setup slack, ``SS``, frozen        +34.3 ps        +19.2 ps      +27.2 ps
Setup slack, ``SS``, ECO           +16.2 ps        +7.6 ps       +7.3 ps
Hold slack, ``FF``, frozen         +6.5 ps         +5.6 ps       +5.5 ps
Hold slack, ``FF``, ECO            +9.1 ps         +10.4 ps      +11.6 ps
Entry gate enables, worst, frozen  +34.3 ps        +19.2 ps      +37.4 ps
Hold buffers, frozen and ECO       7,509, 8,460    1,184, 2,008  1,184, 2,018
Placed cells, frozen               30,142          23,917        23,916
Worst endpoint, frozen             entry 6 gate    entry 6 gate  ``u_fifo.u_head_gate``
Worst endpoint, ECO                ``pack_stall``  entry 3 gate  ``u_fifo.count_q[3]``
=================================  ==============  ============  ======================

The entry gates got their slack back, but the worst end moved to other
branches of ``page_valid``: the FIFO head gate (+27.2 ps) frozen and the
FIFO count (+7.3 ps) after the ECO. The change wins 8.0 ps on the frozen
tile and nothing on the ECO, so it was not taken into the scripts. The
outline, pins and SRAMs are not touched by any of this, since every
change lies in the global route stage's sizing.

4 Weakness
==========

``page_valid`` stays the tile's critical input in every build. Its
budget counts from the mean clock arrival, while it both enables clock
gates clocked some 110 to 130 ps before that and feeds a write pointer
clocked after it, so the same trunk must be fast for setup and slow for
hold. The repair moves slack among the input's branches, and with the
kit update's wires the ECO keeps +7 to +8 ps. A lasting fix would keep
the hold delay off the trunk (hold cells on the write pointer branch
alone), or keep the repair from resizing ``input328`` and
``rebuffer1099`` after the clock tree. Neither was tried. Until then the
tile keeps +7.6 ps of setup after the ECO, against +16.2 ps in release
1.0, and this stands as a known weakness of release 1.1.

5 Not Checked
=============

The swap of ``input328`` is a what-if on the routed wires of the smaller
cell, not a rebuilt layout. The evening of the trees was turned off at
global route only, and the clock tree stage kept it. Release 1.0's
global route stage was not run with the hold option. The layout without
size-down was timed by the slack check alone, so its SLVT share, design
rules, equivalence, floorplan and the top level were not checked. Setup
at ``TT`` and ``FF`` and the shift mode were not compared.

6 Commands
==========

Release 1.0's layouts were rebuilt and timed as follows, from a clone of
the repository. Release 1.1's are rebuilt the same way at ``53c50b3``.

::

    git checkout -q a7870dc
    mkdir -p /var/cache/cpart-r10 && ln -sfn /var/cache/cpart-r10 build
    make synth-tile tile-final kit-update tile-eco
    signoff run signoff/cpart_tile.toml --only slack -j 4 -v --out build/signoff/cause-r10
    signoff run signoff/cpart_tile_eco.toml --only slack -j 4 -v --out build/signoff/cause-r10-eco

The paths were read from each run's ``timing/func/SS/setup.rpt`` and,
for the worst 20, with ``report_checks -path_delay max
-group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded``
on the run's ``layout/final.odb`` and ``parasitics/SS.spef``.
