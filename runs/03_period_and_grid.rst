.. ------------------------------------------------------------------------------
.. 03_period_and_grid.rst    Full period, grid repair and second sign-off
.. ------------------------------------------------------------------------------

=====================================================
Run 03: full group period, grid repair and sign-off
=====================================================

Run 03 laid out commit 8dc5061 to GDS with ``make layout views`` (3.5
minutes on 8 threads) and ran the sign-off command in full on a frozen copy
of that layout with ``--record`` (48 minutes with ``-j 4``). Three changes
since run 02 went into it: the RTL reaches the group period on every shape,
every switching port has a buffer at its pin, and the power grid's via stacks
are capped. The layout picture is ``images/03_route.png``.

.. image:: images/03_route.png
   :width: 480

1. Causes and fixes
===================

Shapes with Cin = 8 whose two stages are balanced ran 2.5 cycles a group over
P, because the pointwise stage started 11 cycles after the last depthwise
step, and 8/24 and 8/32 k=3 ran at 28 and 34 cycles, because an output slot
was held from the pointwise entry until its last beat left. The pointwise
stage now starts 4 cycles after the last depthwise step, reading each
ping-pong word one edge after its last write, and a group takes its output
slot at the last input channel of its first output group. Measured in
simulation of the RTL on 62 shapes, each now runs at exactly P.

The M6.W.2 markers of run 02 were M6 pads 1.926 um tall in the via stacks
from the M5 straps to the M8 mesh, filled with 25 rows of cuts under each
1.96 um strap. The stacks are now capped at eight rows, so each pad is
0.60 um against the 0.64 um limit. The IR feed points model each 16 um bump
as three points on every strap of its net under it, and bumps that straddle
the die edge now count, since the array continues past the block.

The flow buffers every switching port at its pin after placement
(``buffer_ports``, and ``insert_buffer`` for the ports that are constant in
mode func), and holds the port nets so that repair keeps the buffers.

2. Results
==========

The table compares the main figures of runs 02 and 03.

=======================================  ===================  ===================
Figure                                   Run 02               Run 03
=======================================  ===================  ===================
Setup slack, every mode and corner       +16.1 ps             +21.0 ps
Hold slack, every mode and corner        +3.0 ps              +9.6 ps
Static IR drop, worst rail               2.12 % (VDD)         1.96 % (VSS)
DRC markers beyond a stock block's       499 (M6.W.2)         0
Ports without a buffer                   110                  0
Placed cells, utilization                83,722, 69.3 %       85,491, 69.6 %
Power in the workload run                124.4 mW             124.3 mW
Clock insertion, skew (own check, SS)    246 ps, 32 ps        243 ps, 26 ps
Lines, branches covered                  --                   100 %, 100 %
Mutants caught (all, control)            --                   28 of 30, 20 of 20
Verdict                                  SIGNOFF FAIL         SIGNOFF FAIL
=======================================  ===================  ===================

The verdict of run 03 failed only on the three rows of ``signoff/pending``
under which nothing failed any more::

    FAIL  ir     2 of 3 items passed
          fail pending/drop/VDD: nothing fails under the pending row rbe:ir:drop/VDD: remove the row
    FAIL  drc    3 of 4 items passed
          fail pending/rule/M6.W.2: nothing fails under the pending row rbe:drc:rule/M6.W.2: remove the row
    FAIL  record 0 of 1 items passed
          note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rbe (not signed off): 26 passed; failed: ir, drc, record

The rows were removed and ``runs/signoff.csv`` committed, and run 04 judges
the same layout again.

The project's own checks on the same layout all passed: ``check-floorplan``
(18 of 18), ``check-clock`` (insertion 243.0 ps, skew 26.2 ps over 19,480
sinks with the 18 macro clock pins), ``check-vt`` (SLVT 9.2 %),
``check-pins`` (75 north-south pairs on the abstract LEF), ``check-views``
(worst difference of a Liberty model from full timing −0.99 ps at SS, −0.91
ps at TT, −0.71 ps at FF, against 5 ps), ``scan-sim`` (16 chains at both
limits of the tester window) and ``xcheck``.

3. Weaknesses
=============

The VSS drop of 1.96 % leaves 0.04 % of margin. It peaks at a clock leaf
buffer at the west end of a row in the channel between ``dwk_bank[0]`` and
``dwk_bank[1]``, where the rows end just short of the VSS M5 pick-up strap,
so the cells there are fed through up to 6 um of M1 rail. A rail pick-up at
every row end would remove it and has not been built. The feed points assume
that the chip's bump array lines up with the block as the bump script places
it, and other alignments were not analysed. The deck ran on 85 of the die's
425 windows, so the M6 pad width was also checked on the whole GDS by a
KLayout script of the grid's development, which found no M6 or M7 shape over
the limit. Power and IR drop are estimates, because the SRAMs' power is only
what their Liberty and the stated 1.5 mW and 1.0 mW give, and 95.2 mW of the
124.3 mW is macro power.
