.. ====================================================================
.. 033-boundary-limit-and-port-behaviours.rst
.. Boundary clock limit of the grade and port behaviours
.. ====================================================================

=====================================================================
Run 033: Boundary Clock Limit of the Grade and the Port Behaviours
=====================================================================

1 Run
=====

The tile boundary clock check of the 1.2 GHz grade took the 1.1 GHz
figure of 45 ps, where 5% of 833 ps is 41.65 ps, the figure to which
sign-off holds the grade's port registers. From commit ``eeeda27``
``make checks-fast`` takes 41.65 ps, and ``scripts/clock_boundary.tcl``
fails any limit above 5% of the ``clk`` period in the constraints that it
reads. The 1.1 GHz checks keep 45 ps, 5% of 909 ps rounded down.

At commit ``427a6bb`` the layouts of ``make signoff`` were built from an
empty ``build/``, and the grade's two sign-off runs and the release 1.3
hand-off design's three runs were made again, followed by
``make checks-fast`` and ``make checks-metal``. The same commit adds to the
Interface Description, the Engine Specification and the Integration
Notes the port behaviours that a reader had to guess. Each new statement
was first checked against the release's patched RTL with probes on
scratch testbenches, which the project does not keep (section 4).

2 Layouts and Sign-Off
======================

The layouts took 21 minutes, and all eleven final DEFs came out equal to
Run 032's, the grade's tile ``b693818f45b6`` and top ``2b73c42f93e1``
among them. The five sign-off runs, five threads each, the grade's chain
beside the hand-off design's, gave the following verdicts::

    cpart_tile_fast:  SIGNOFF PASS cpart_tile_fast: 30 passed; not applicable: antenna, levels, faults, record
    cpart_fast:       SIGNOFF PASS cpart_fast: 31 passed; not applicable: antenna, faults, record
    cpart_tile_spare: SIGNOFF PASS cpart_tile_spare: 30 passed; not applicable: antenna, levels, faults, record
    cpart_spare:      SIGNOFF PASS cpart_spare: 31 passed; not applicable: antenna, faults, record
    cpart_metal:      SIGNOFF PASS cpart_metal: 31 passed; not applicable: antenna, faults, record

Each was made at commit ``427a6bb`` with the working tree equal to it,
and their figures equal Run 032's in ``runs/signoff.csv``. The runs of
the frozen design and of the ECOs of releases 1.1 and 1.2 were not made
again, and neither were ``make views`` and ``make handoff``.

3 Boundary Clock Check
======================

``make checks-fast`` on the release 1.4 layouts gave the following report
lines at ``SS`` (``build/checks_fast/targets/clocks_SS.rpt``)::

    boundary registers within 41.65 ps of their mean
    tile     side     count     min ps    mean ps     max ps   worst ps
    u_tile2  top       1393      418.4      427.0      445.3       28.9
    u_tile6  top       1393      418.4      427.0      445.3       29.5
    PASS  clock arrival at the port and tile boundary registers, SS

The worst register is 29.5 ps from its boundary's mean at ``SS`` and
24.3 ps at ``FF``, as in Run 032, against 41.65 ps.

The same check, given the old figure of 45 ps with the grade's
constraints, stops before it measures::

    FAIL  the limit of 45 ps exceeds 41.65 ps, 5% of the clk period

``make checks-fast`` passed all six checks after the grade's sign-off
runs, with the flat timing at +3.6 ps of setup and hold and the IR sum at
2.19%, as in Run 032. ``make checks-metal`` passed all six on release
1.3's hand-off design, whose boundary check still takes 45 ps against the
909 ps of its constraints, with the worst register 17.6 ps from its
boundary's mean at ``SS``.

4 Probes of the Port Behaviours
===============================

Three probes ran on copies of the RTL and testbench with release 1.3's
patches applied, in the simulator, each in a scratch folder outside the
project. Their testbenches and edits are not kept, so their figures
cannot be rebuilt from the tree. The documents give none of their
figures, and the Release History lists what they found as weaknesses
6.26 and 6.27.

Power-up order of the resets
    A held register request was forced as the power-up state, with the
    ``clk`` side both idle and already holding it, and ``reg_rst_n`` was
    first sampled low from six ``clk`` edges before edge L of ``rst_n``
    to four after it, at 40 phases of ``reg_clk`` in 23 ps steps at
    909 ps and 37 at 833 ps (1,694 cases). The stray write of ``SEED``
    was performed at edge L + 3 in every case with the reset sampled at
    edge L or later, and in none with it sampled earlier. A 1 ps sweep at
    909 ps gave the same boundary. Both resets held low from power-up,
    in seven release orders and from 48 random start states, gave no
    stray access. The simulation has no model of metastability, which
    the rule of edge L - 1 covers with one ``clk`` cycle.

Rate of wide records
    A test added to a scratch copy of the testbench ran 8-beat pages of
    32-bit values with ``line_ready`` high and counted the records
    entering the packers, over pages 100 to 1,099. The result is given in
    the following table, in values per cycle.

    ========================  ========  ==============  ===========
    Record bits               Rotating  One partition   Random keys
    ========================  ========  ==============  ===========
    32, 33, 36, 40, 44, 45    8.000     8.000           8.000
    47                        7.898     7.923           8.000
    48                        7.917     7.758           8.000
    ========================  ========  ==============  ===========

    Both splits of the record gave the same figures, and 46-bit records
    lost only a transient with rotating keys. The rotating loss
    is a transient after a reset or flush, down to 7.58 over the first 50
    pages. The one-partition loss is steady, as a partition comes back to
    its line before the packing buffer has read it. The testbench's own
    figure, 7.75, counts the record bits that leave over 200 pages, and
    the probe read that count above 8 for 32- to 40-bit records.

Statements of the documents
    Fourteen directed cases on a scratch testbench of the top and four on
    one of the tile checked the statements added to the Interface
    Description (sections 2.2, 2.3, 3, 4.4, 5.1 and 5.2) and to section
    6.2 of the Engine Specification. All passed. The reading of the tile
    RTL found that ``page_valid``, ``page_first``, ``page_last`` and
    ``page_desc`` pass the FIFO's write control and head select before a
    register, which section 6.2 now states with ``line_ready``. It also
    found that the tile's logic clears at the second edge of its reset,
    well inside the 16 edges that the core reset gives it.
