.. ====================================================================
.. 009-own-checks.rst
.. Project checks beside sign-off, first runs
.. ====================================================================

=======================================
Run 009: Project Checks Beside Sign-Off
=======================================

1 Run
=====

The project's own checks, which the sign-off command does not make, were
run by ``make checks`` (``scripts/checks.mk``) on the routed tile of Run
007 and the routed top of Run 008. The inputs are given in the following
table.

==========================  ==================  ==============================
Input                       sha256              Written by
==========================  ==================  ==============================
Tile ``6_final.def``        ``5bff41ee5c67``    Run 007
Tile ``6_final.spef``       ``8cc03cb8ec0d``    Run 007, the flow's extraction
Tile ``scan_chains.txt``    ``bd85581a3e83``    Run 007, chain stitching
Top ``6_final.def``         ``31ab7065b802``    Run 008
Top ``6_final.spef``        ``40d5875ba7b8``    Run 008, the flow's extraction
Top ``scan_chains.txt``     ``46cd10c49fd9``    Run 008, chain stitching
Tile ``synth.v``            ``f851337ddb32``    synthesis at 24 partitions
Top ``synth.v``             ``91bf3686bf36``    synthesis
Banned masters              ``4bc52dfa42e9``    Run 003, ``make kit-update``
==========================  ==================  ==============================

The run was made on commit ``69a5a3a`` with ``scripts/checks.mk``, the
scripts and ``tests/`` not yet committed. Every tool ran on 4 threads,
and the six checks took 67 s together. The checks read what synthesis
and layout have written and never run a stage of their own, so they
cannot start a layout run in a build folder in use. A missing input, a
crash or a report without a verdict fails the check.

2 Checks
========

The checks are described in the following table.

=====================  ============================================================
Target                 What it does and when it passes
=====================  ============================================================
``check-scan-tile``    Writes the tile's netlist from its latest DEF and shifts
                       all four chains in the simulator with ``scan_en`` high,
                       from an unknown start, each chain with a pseudo-random
                       stream of its own. Each ``scan_out`` must become known
                       after exactly the stitching report's number of flops,
                       inverted when that number is odd, and then repeat
                       ``scan_in``. At 16 consecutive shifts every flop must
                       hold the bit that its place in the report predicts, and
                       every flop of the netlist must be on one chain.
``check-scan-top``     The same at the top, with every tile as its routed
                       netlist, so that all 40 chains run from the top's
                       ``scan_in`` to its ``scan_out``, chain 39 on ``reg_clk``.
``check-xprop``        Four-state run of the RTL and of both synthesized
                       netlists together, from an unknown start. Both resets at
                       their minimum lengths together, register accesses, 40
                       random pages of kinds 0 to 3, then each reset alone in
                       mid-traffic. Data, flags and fields are unknown whenever
                       no transfer is offered. ``col_ready``, ``line_valid``
                       and every tile's ``line_valid``, ``page_credit``,
                       ``code_error`` and ``length_error`` must be known at every
                       ``clk`` edge once the core reset has ended, and
                       ``reg_ack`` at every ``reg_clk`` edge once both have.
``check-flat-timing``  Links both levels' netlists with each tile as a module,
                       reads each level's SPEF (``-path u_tileN`` for the
                       tiles) and the top's SDC, and times ``func`` and
                       ``shift`` with setup at SS and hold at FF. No path
                       between registers may miss. Paths across each tile's
                       edge are reported.
``check-targets``      SLVT share of each level's latest layout against the
                       specification's 32%. Clock arrival at the top's port
                       registers and at the registers on both sides of each
                       tile's edge, after the clock tree, at SS and FF. The IR
                       drop figures of each level's sign-off report against
                       the level's share and their sum against 3%.
``check-banned``       No instance of a banned master of the kit update in the
                       ECO's netlists or DEFs.
=====================  ============================================================

Each register on a path across a tile's edge must be clocked within
45 ps of the mean of all of them, which is 5% of the period, as the port
registers of each level are held. The tile's 40% and the top's 60% of
the period on the boundary (Thornbill-CPART Engine Specification,
section 8.1) hold only if both sides are clocked together.

Port paths are left out of the flat verdict. Each level's sign-off judges
its port budgets against the mean clock arrival at its own registers,
while the top's SDC read flat takes the mean over the tiles' registers
too, which arrive about 30 ps earlier.

3 Results
=========

The results on the routed design are given in the following table.

=====================  ======  ================================================
Target                 Result  Figures
=====================  ======  ================================================
``check-scan-tile``    PASS    4 chains of 2,196, 2,197, 2,197 and 2,197 flops
``check-scan-top``     PASS    40 chains, 78,300 flops, longest 2,197
``check-xprop``        PASS    RTL and netlists, 960 ``clk`` and 213 ``reg_clk``
                               samples, 602 lines, nothing unknown
``check-flat-timing``  PASS    registers: setup +27.6 ps, hold +6.2 ps
``check-targets``      FAIL    SLVT 0.8% tile, 4.1% top; clock arrival within
                               33.8 ps; no IR figure, as no level has a whole
                               sign-off report yet
``check-banned``       FAIL    the ECO's databases do not exist yet
=====================  ======  ================================================

The flat paths of ``func`` are given in the following table. Those of
``shift`` are the same for hold, and have over 4.5 ns of setup slack.

=========  ========  =========  ========  ================================================
Paths      Check     Worst      Missing   Worst path
=========  ========  =========  ========  ================================================
registers  setup SS  +27.6 ps   0         ``u_col_in.skid1_beat_q[267]`` to
                                          ``u_dispatch.head_need_q[1]``
registers  hold FF   +6.2 ps    0         ``u_tile6/u_pack`` state, ``SI`` of the next
inputs     setup SS  +47.4 ps   0         ``col_desc[37]`` to ``u_col_in.pin_beat_q``
inputs     hold FF   -7.3 ps    170       ``col_data[150]`` to ``u_col_in.pin_beat_q``
outputs    setup SS  +46.8 ps   0         ``u_col_in.port_ready_q`` to ``col_ready``
outputs    hold FF   +42.3 ps   0         ``u_line_out.pin_line_q`` to ``line_data``
=========  ========  =========  ========  ================================================

The 170 input hold misses are the flat view's earlier reference
described in section 2. The top's own final timing puts hold at those
registers at +7.3 ps (Run 008). The worst paths across the tile edges,
from ``build/checks/flat/func.rpt``, are these:

.. code-block:: text

   tile     way      setup SS      hold FF   worst setup path
   u_tile5  in          119.9         92.5   u_spine_west.out_desc[31]$_DFF_P_/QN -> u_tile5/u_fifo.g_entry[8].desc_q[31]$_DFF_P_/D
   u_tile1  in          128.3        104.7   u_spine_west.out_data[242]$_DFF_P_/QN -> u_tile1/u_fifo.g_entry[8].data_q[242]$_DFF_P_/D
   u_tile7  out         212.7         27.1   u_tile7/length_error$_SDFF_PP0_/QN -> u_regs.length_error_seen_q$_SDFF_PP0_/D
   u_tile3  out         281.5         24.9   u_tile3/length_error$_SDFF_PP0_/QN -> u_regs.length_error_seen_q$_SDFF_PP0_/D

Clock arrival at SS is given in the following table, as the mean over
the eight tiles of each side.

=========================  ========  =============  ===========
Registers                  Count     Mean arrival   Worst off
=========================  ========  =============  ===========
``col_*`` port registers   326       516.8 ps
``line_*`` port registers  535       504.8 ps
``reg_*`` port registers   112       159.9 ps
Top side of a tile edge    1,389     501 to 508 ps  33.8 ps
Tile side of a tile edge   3,772     466 to 478 ps  15.0 ps
=========================  ========  =============  ===========

The tiles' edge registers arrive about 30 ps before the top's, which
takes that much setup from the paths into the tiles and that much hold
from the paths out of them, as the worst paths above show. The worst register is 33.8 ps from its tile's mean
(``u_tile6``, top side), within the 45 ps.

The banned-instance check on the frozen design finds the following
(tile ``6_final.def`` and ``6_final.v`` agree, as do the top's):

.. code-block:: text

   FAIL  build/cpart_tile/6_final.def: 7576 banned instances among 30043 cells (25.2%), 36 masters
           OAI22xp33_ASAP7_75t_L           3693
           INVxp33_ASAP7_75t_L             1578
   FAIL  build/cpart/6_final.def: 10676 banned instances among 35624 cells (30.0%), 45 masters
           INVxp33_ASAP7_75t_L             4871
           OAI22xp33_ASAP7_75t_L           2521

4 Seen to Fail
==============

Every check was run on bad inputs made from the good ones in
``build/checks/bad/``. The results are given in the following table.

=====================  ===============================================  =======================================
Check                  Bad input                                        Result
=====================  ===============================================  =======================================
``check-scan-tile``    chain 2, flops 100 and 101 swapped by their      FAIL, 2 flops out of order
                       ``SI`` nets
``check-scan-tile``    chain 1, ``SI`` of flop 500 left open            FAIL, ``scan_out[1]`` never known
``check-scan-tile``    chain 3, flop 100 bypassed                       FAIL, known after 2,196 shifts of 2,197
``check-scan-tile``    chains 0 and 1 crossed at their first flops      FAIL, wrong inversion and stream
``check-scan-top``     ``scan_in[8]`` and ``[9]`` crossed at            FAIL, chains 8 and 9 out of order
                       ``u_tile2``
``check-scan-top``     stitching report with one flop left out          FAIL, one flop on no chain
``check-xprop``        RTL copy without the reset of the tile FIFO's    FAIL, ``page_credit`` unknown for
                       ``credit`` register                              4 edges, 53 stalled handshakes
``check-flat-timing``  tile SPEF from the placement estimate            FAIL, 74,470 drivers without wires
``check-flat-timing``  tile SPEF with its clock nets' R and C tripled   FAIL, hold between registers -45.3 ps
``check-flat-timing``  top SPEF missing                                 FAIL, no parasitics file
``check-targets``      the same slow tile clock                         FAIL, both sides of every tile, up to
                                                                        74.5 ps off
``check-targets``      placed DEFs, before the clock tree               FAIL, no arrival to measure
``check-targets``      tile DEF with every LVT cell renamed SLVT        FAIL, SLVT share 100.0%
``check-targets``      top report with 2.31% IR drop                    FAIL, over its share of 2.00%
``check-banned``       the frozen routed DEFs and netlists              FAIL, 7,576 and 10,676 instances
=====================  ===============================================  =======================================

The swapped pair keeps each chain's length and inversion, so only the
order check sees it, and at the first of its 16 shifts the pair held
equal bits by chance:

.. code-block:: text

   ERROR: tests/scan_shift_tb.sv:81: chain 2: 2 flops out of order after 2246 shifts, first at position 100
   ERROR: tests/scan_shift_tb.sv:107: chain 3: scan_out[3] known after 2196 shifts, chain has 2197 flops
   ERROR: tests/scan_shift_tb.sv:101: chain 1: scan_out[1] never known in 2261 shifts, chain broken
   ERROR: tests/xprop_tb.sv:96: u_tileN.page_credit is xxxxxxxx at 15925 ps

The lost reset of ``credit`` is visible for only the four edges in which
the tile is still in reset after the core reset has ended, and then
leaves ``col_ready`` low for good, because dispatch counted unknown
credits. A gate-level run without the bad reset, on the placed and on
the routed netlists, also passed.

5 Not Checked
=============

No level has a whole sign-off report yet, so the IR shares were judged
only on a made-up report. ``check-banned`` reads the ECO's DEFs under
``build/cpart_tile_eco/`` and ``build/cpart_eco/``, which the ECO has
not written yet. The four-state check runs the synthesized netlists by
default; the layout netlists pass too but are not part of the target.
Flat timing reads one extracted SPEF for both corners, as the flow
writes one, and leaves the typical corner out. The scan check shifts
only, so capture in ``shift`` mode and the chains' hold at speed are
left to timing.
