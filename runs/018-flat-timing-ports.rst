.. ====================================================================
.. 018-flat-timing-ports.rst
.. Port references of the flat timing view
.. ====================================================================

=============================================
Run 018: Port References of the Flat Timing View
=============================================

1 Run
=====

The own check ``check-flat-timing`` times the whole engine flat, with
both levels' netlists and extracted wires. On Run 013 it reported input
hold misses at 263 column-port registers, up to 8.7 ps, which the
sign-off command did not see. This run found the cause, changed the
check and ran it before and after on the same layouts, the frozen top
and its ECO with the mean clock target of Run 016 (top ``6_final.def``
sha256 ``d1998b0b0153``, ECO ``db6bcf31db85``).

2 Diagnosis
===========

The top's constraints count every port delay from the mean clock
arrival at the top's own registers, which the sign-off command's SDC procedure finds
after the clock tree and passes to ``set_input_delay`` as a reference
pin. Flat, the same constraints found the mean over the tiles'
registers as well and took a tile register as the reference, such as
``u_tile2/u_pack.g_state[7].state_residual_q[14]`` at ``SS``, 4.5 ps
before the top's mean. On Run 013's layout the reference was a register
about 5 ps after the top's mean, which moved the column inputs' hold by
that much against the sign-off. The error can go either way with the
layout, so the check could report misses that are not there and hide
ones that are.

3 Fix
=====

The check now reads the constraints in a session of the top alone, with
each tile as its timing view and the top's extracted wires, as the
sign-off does. That session picks the reference pins and writes the
constraints as read, and the flat session times the engine under them,
one corner a session, setup at ``SS`` and hold at ``FF``, because the
sign-off picks another pin at each corner. Port paths are now judged.
The check fails when a clock's port delays count from more than one pin
or from the bare clock edge after the tree, when the reference is not a
register of the top's own, when it lies more than 1 ps from the flat
mean of the top's own registers, or when a port has no delay.

It was seen to fail on three bad inputs, each in a copy: with the input
delay of ``col_data[7]`` removed ("ports without delays"), with a
reference forced to a register 3.85 ps from the mean ("reference pin of
clk is 3.85 ps from the mean of 7925 registers"), and with a tile
register as the reference ("is not on one of the top's own
registers").

4 Results
=========

The worst slack before and after, in ps, is given in the following
table. Neither design has a violating endpoint before or after.

=================================  ==============  ==============  ==============  ==============
Path, func mode                    Frozen before   Frozen after    ECO before      ECO after
=================================  ==============  ==============  ==============  ==============
Register to register, setup SS     +41.3           +41.3           +5.4            +5.4
Register to register, hold FF      +6.6            +6.6            +8.1            +8.1
Inputs, setup SS                   +14.7           +11.5           +6.5            +4.8
Inputs, hold FF                    +10.8           +11.9           +10.8           +14.0
Outputs, setup SS                  +74.9           +94.2           +63.8           +85.0
Outputs, hold FF                   +23.0           +32.0           +22.7           +29.8
=================================  ==============  ==============  ==============  ==============

The register-to-register figures do not move, so the written
constraints differ from the source only in the port references. The
figures of the final layouts are those of the ``make signoff`` run
recorded later.

The reference pins are near-ties: several of the top's registers lie
within 0.01 ps of the mean, and the sign-off command, which extracts
its own wires, chose other pins on the same layout (0.83 ps apart at
``SS`` and 0.45 ps at ``FF``). The pin's place in the tree changes the
clock pessimism credit of a path, which moved output slacks by up to
17 ps between the two choices, and input slacks by 0.7 ps at most. This
stays a known weakness of the check.
