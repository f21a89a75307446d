.. ====================================================================
.. 010-tile-signoff.rst
.. First whole sign-off run of the tile
.. ====================================================================

=========================================
Run 010: First Whole Sign-Off of the Tile
=========================================

1 Run
=====

The tile was judged by ``signoff run signoff/cpart_tile.toml -j 4 --out
build/signoff/cpart_tile-full`` on the routed tile of Run 007:
``synth.v`` sha256 ``f851337ddb32``, ``6_final.def`` sha256
``5bff41ee5c67`` and ``6_final.gds`` sha256 ``74636beec870``. The run was
made on commit ``69a5a3a`` with the tile's stages after placement and its
sign-off configuration not yet committed. Its verdict was SIGNOFF FAIL,
with every check passed or not applicable except ``ir`` and ``record``.

2 Results
=========

The main figures of the run are given in the following table. Timing is
at each corner with one SPEF per corner, 5% OCV, the specification's
uncertainties and a 10% derate on the SRAM, whose timing view is typical
only.

==============================  ==============================
Figure                          Value
==============================  ==============================
Setup slack, func SS            +45.5 ps
Setup slack, shift SS           +3,682 ps
Hold slack, func and shift FF   +6.0 ps
Clock latency, SS               173 ps (mean at the registers)
Clock skew                      25.0 ps
Port skew                       13.4 ps
Power, TT, workload run         29.8 mW, 24.5 mW of it the SRAMs
Static IR drop, VDD             1.97% (13.8 mV), limit 1.0%
Static IR drop, VSS             0.95% (6.67 mV)
Placed cells (no fill or tap)   30,043
Utilization                     59.5%
Router violations               0
Coverage, lines and branches    100% and 99.5%
Mutants, all and control        96.7% and 85%
==============================  ==============================

The report's lines for the items that did not pass, and for the worst
setup and hold paths, follow.

.. code-block:: text

   ir      drop/VDD  fail   1.9677 % (at most 1), 13.8 mV at u_pbuf.u_ram_odd.u_macro (136.468, 72.048)
   ir      drop/VSS  pass   0.95314 % (at most 1), 6.67 mV at sram_clkbuf_2 (110.754, 92.88)
   record  run       error  runs/signoff.csv has no row for cpart_tile: run once with --record, and commit it
   slack   setup/func/SS  pass  0.045528 ns, u_unpack.check_width_m1_q[1]$_DFF_P_/QN to u_unpack.compare_expected_q[12]$_DFF_P_/D
   slack   hold/func/FF   pass  0.006041 ns, u_pack.g_state[20].state_residual_q[41]$_DFF_P_/QN to u_pack.g_state[21].state_residual_q[10]$_DFF_P_/SI

3 Cause and Fix
===============

The VDD drop peaks at the corner of the packing buffer's odd SRAM, on the
east edge of the tile, where the SRAM's 3 mW enters through the M5 straps
above it. The tile is fed at the 112 points where the top's M7 straps
cross its M6 straps, so the current of the east SRAMs runs down from the
nearest crossings through M6 and M5 to the SRAM's pins. VSS, with the same
straps offset by 10 um, stays under its limit. The fix is in the tile's
grid (more M5 and M6 straps over the SRAMs and their pin edge) and needs a
new tile layout and run.

The record check fails until a whole run with ``--record`` writes
``runs/signoff.csv``.

4 Not Checked Here
==================

DRC ran on 36 of the die's 150 windows, as the command draws them. The
top's run (Run 011), which draws 312 windows over the eight copies, found
the tile's M4 via pads of the M5-to-SRAM connections too narrow for
M4.W.3 at places that this run did not draw. The tile layout after the
grid fix has not been judged yet.
