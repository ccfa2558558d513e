.. ------------------------------------------------------------------------------
.. 01_trial_placement.rst    Trial netlist through placement at 714 ps
.. ------------------------------------------------------------------------------

=======================================
Run 01: trial netlist through placement
=======================================

The first full-size synthesis ran on the structural top with every unit and
all 17 macros, while the sequencer was still being completed, and the flow
took it through the floorplan, power grid, scan swap, global placement, scan
stitching and timing-driven placement at 714 ps. The run decided the lane
count and showed that the floorplan and the pipeline hold the clock at
placement.

1. Figures
==========

The figures below come from the synthesis results and the placement reports
of this run.

======================================  =====================================
Figure                                  Value
======================================  =====================================
Synthesized cells (first synthesis)     74,750
Registers                               19,686
Synthesized area                        22,982 um² (macros 11,470)
SLVT share, synthesized                 22.6 %
Die, core                               242.19 x 161.46 um, 235.71 x 157.14 um
Utilization at floorplan, placement     62.6 %, 67.9 %
Scan                                    19,653 flops in 16 chains, 27 kept plain
Worst setup slack at placement          +25.2 ps (ideal clocks, no hold repair)
Global-route trial                      0 overflow, 0.3 % of the die above 100 %
======================================  =====================================

2. Decisions
============

LANES stays 4. The full RTL synthesizes to about 75,000 cells at four
lanes, the supported value nearest 80,000 cells. Two lanes would remove
the lanes' share, about half of the cells.

No RTL change was needed to meet 714 ps at placement. Repair left a wall of
paths at about 25 ps (3.5% of the period), led by the requantizer's rounded
sum and the 8x8 products of the lanes, for example::

    u_pw[0].u_lane.u_requant.product[1][14] -> rounded[47]     25.2 ps
    u_dw[1].u_lane.entry_tap[1][1]          -> product[1][15]  25.6 ps

These were left as they are, because the clock tree (run 02) kept them
positive.

3. Not checked
==============

The run used the RTL as it stood in the working tree shortly after commit
f3859c6, with the sequencer incomplete, so its cell count is the trial
figure and not the final one. Hold, routing and sign-off were not run.
