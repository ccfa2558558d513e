.. ------------------------------------------------------------------------------
.. 09_release_1_1.rst    Column-grid outline and sign-off of release 1.1
.. ------------------------------------------------------------------------------

====================================================
Run 09: column-grid outline, sign-off of release 1.1
====================================================

Release 1.0 listed three faults that a chip meets as soon as the macro is
arrayed: the stack pitch of 161.46 µm is 3,363.75 M4 tracks, so the west pins
of three instances in four lie off a column-wide M4 grid; the M9 straps stop
short of the north and south edges and the abstract leaves M9 open between
them; and the IR analysis assumed one bump alignment, which at most one
instance of the column has. Run 09 re-implements the frozen RTL (8463d3a) on
a die of 239.76 µm × 159.84 µm, a whole number of rows (592) and of M4 tracks
(3,330), with the M9 straps run to both edges, an abstract that obstructs M9
between them, and the IR drop analysed at the eight bump offsets of the
column. The ECO stage now repairs hold below a margin of 8 ps.

Run 09 ran ``make signoff SIGNOFF_ARGS=--record`` as one command on a clean
clone of commit 860121f, placed where the locked limits stand beside it, with
``build`` linked to an empty folder under ``/var/cache`` and an empty HOME.
It took 4,966 s (83 minutes), of which about 24 minutes went to the IR
sweep. The layout was first built and judged in the working
tree at the same settings; the clean clone's final DEF is byte-identical to
it. The layout picture is ``images/09_route.png`` and the global-route
congestion map ``images/09_congestion.png``.

.. image:: images/09_route.png
   :width: 480

1. Outline and placement
========================

The outline follows from the grid pitch of 2.16 µm, the least common
multiple of the row height and the M4 pitch, as the Scapolite-RBE Design
Specification derives. The taller grid height of 162.00 µm would give a die
of 39,366 µm², over the die-area goal of 39,105 µm². The macro rows, pair
channels, chain column, pin order, clock plan and power grid are those of
1.0 and follow the new outline through the floorplan's queries. The north
macro row stands at the same y as in 1.0 (115.56 µm), now 0.12 µm below the
north core edge instead of 1.74 µm, and the chain column is 59.1 µm wide
instead of 61.5 µm, because the core is 2.43 µm narrower. The figures at the
floorplan, placement and global route are listed below.

==================================  ===============  ===============
Figure                              1.0 (run 07)     Run 09
==================================  ===============  ===============
Core                                235.71 × 157.14  233.28 × 155.52
Start utilization                   62.8 %           64.1 %
Utilization after placement         68 %             70 %
Setup slack after the tree (flow)   +9.9 ps          +15.3 ps
Setup slack at global route (flow)  +15.0 ps         +14.8 ps
Hold slack at global route (flow)   +4.8 ps          +3.9 ps
Overflow at global route            0                0
Setup slack after routing (flow)    +17.2 ps         +14.2 ps
Hold slack after the ECO (flow)     +3.0 ps          +10.2 ps
Router DRC markers                  0                0
==================================  ===============  ===============

The congestion map shows the same pattern as 1.0: the macro rows, the pair
channels and the chain column in the same places, no hot spot at the mouths
of the channels, and no overflow, so the higher utilization cost no
routability. The setup slack of the flow is 3 ps lower after routing, in the
depthwise requantizer of lane 2, and the sign-off figure below stays above
the +15 ps that the hold repair was allowed to cost.

.. image:: images/09_congestion.png
   :width: 480

2. New checks, failing on release 1.0
=====================================

check-floorplan now judges the die height as a whole number of rows and of
M4 tracks, and check-pins judges the west pins of eight stacked instances on
one M4 track grid (0.012 + n × 0.048 µm), every M9 strap from edge to edge
and M9 as strap or obstruction over the whole die. On the preserved layout
and abstract of release 1.0 they failed::

    PASS die_height_rows: 161.460 um is 598.000 rows of 0.270 um
    FAIL die_height_tracks: 161.460 um is 3363.750 M4 tracks of 0.048 um
    check-pins: 120 west pins in 8 instances on the grid 0.012 + n * 0.048 um, 720 pin positions off in 6 instances
    check-pins: 79 supply straps on M9, 79 short of the north or south edge
    check-pins: M9 has 79 strap and 0 obstruction shapes, 14723.7122 um2 open, 0 overlaps of an obstruction and a strap
    check-pins: FAIL

In run 09 they passed::

    PASS die_height_tracks: 159.840 um is 3330.000 M4 tracks of 0.048 um
    check-pins: 120 west pins in 8 instances on the grid 0.012 + n * 0.048 um, 0 pin positions off in 0 instances
    check-pins: 78 supply straps on M9, 0 short of the north or south edge
    check-pins: M9 has 78 strap and 79 obstruction shapes, 0.0000 um2 open, 0 overlaps of an obstruction and a strap
    check-pins: PASS

The IR sweep fails when the sign-off configuration does not feed each rail
from its worst offset. Read back on this layout with the feed points of
release 1.0 (offset 0 for both rails) in the configuration, it failed::

    FAIL sources.VDD of signoff/rbe.toml are not the feed points of its worst offset 18.88 um
    FAIL sources.VSS of signoff/rbe.toml are not the feed points of its worst offset 49.20 um
    ir_sweep: FAIL, 8 offsets, 2 failures

3. IR drop at each bump offset
==============================

``make ir-sweep`` ran the sign-off's power and IR checks once for each of the
eight offsets at which the instances of the column meet the bump array, on
the layout of this run. The figures are estimates, because they rest on the
stated macro power and the typical-only SRAM model. Each run took about 11
minutes with ``-j 2``, four side by side.

======  ========  ============  ===========================  ============  ===============================
Inst.   d (µm)    ``VDD`` (%)   ``VDD`` worst point          ``VSS`` (%)   ``VSS`` worst point
======  ========  ============  ===========================  ============  ===============================
0       0.00      1.5414        ``pp_ram`` (103.65, 78.72)   1.2457        ``pp_ram`` (103.65, 78.72)
1       9.84      1.5335        ``pp_ram`` (103.65, 78.72)   1.1419        ``pp_ram`` (103.65, 78.72)
2       19.68     1.6049        ``pp_ram`` (103.65, 78.72)   1.1514        ``lb_bank[7]`` (228.03, 136.78)
3       29.52     1.5527        ``pp_ram`` (103.65, 78.72)   1.0746        ``res_bank[3]`` (228.03, 22.94)
4       39.36     1.5883        ``pp_ram`` (103.65, 78.72)   1.1975        ``res_bank[3]`` (228.03, 22.94)
5       49.20     1.5508        ``pp_ram`` (103.65, 78.72)   1.2495        ``pp_ram`` (103.65, 78.72)
6       9.04      1.5216        ``pp_ram`` (103.65, 78.72)   1.2067        ``pp_ram`` (103.65, 78.72)
7       18.88     1.6263        ``pp_ram`` (103.65, 78.72)   1.1503        ``lb_bank[7]`` (228.03, 136.78)
======  ========  ============  ===========================  ============  ===============================

``VDD`` is worst at 18.88 µm and ``VSS`` at 49.20 µm, and the sign-off
configuration takes each rail's feed points from its own worst offset. Both
rails stay within 2 % at every offset, so the grid needed no change. Offsets
between those analysed, another bump pitch or pad size and another x
alignment were not analysed.

4. Result
=========

The sign-off command gave SIGNOFF PASS, the lock check compared the locked
limits beside the clone and passed, and the 12 own checks, the IR sweep among
them, passed (``13 passed, 0 failed`` with the sign-off). Lines of the
report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 697 s
    PASS  ir           2 of 2 items passed, 1744 s
    PASS  drc          3 of 3 items passed, 1979 s
    PASS  mutants      2 of 2 items passed, 2075 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv`` with ``--record``, so the
record check did not compare, and the file was committed from the clone as
this run wrote it. The release bars (``--release``) were not applied in this
run. The own checks are listed below.

==================  ======  ===================================================
Check               Result  Figure
==================  ======  ===================================================
scan-sim            pass    4 of 4 shift runs, window limits 3.5 and 5.0 ns
xcheck              pass    2 of 2 netlists
check-floorplan     pass    21 of 21, die 239.760 x 159.840 um, 64.1 % start
check-views         pass    worst 1.11 ps (SS), 0.87 ps (TT), 0.70 ps (FF)
check-pins          pass    75 pairs, 120 west pins on the grid, 78 straps,
                            0 um² of open M9
check-sdc           pass    ``clk`` constant difference 17.48 ps at SS
check-clock         pass    insertion 245.1 ps, skew 31.8 ps at SS
check-vt            pass    SLVT 10.6 % of 86,092 cells
scan-window         pass    3.5 to 5.0 ns held at SS, TT and FF
column-timing       pass    setup +113.2 ps (SS), hold +25.4 ps (FF), 60 ps skew
clock-arrival       pass    clk mean 217.4 ps (SS), 167.8 ps (TT), 142.2 ps (FF)
ir-sweep            pass    8 offsets, worst VDD 1.6263 %, worst VSS 1.2495 %
==================  ======  ===================================================

5. Figures
==========

The figures of the sign-off report are listed below beside those of release
1.0.

=========================================  ======================  ======================
Figure                                     Run 07 (1.0)            Run 09 (1.1)
=========================================  ======================  ======================
Die area                                   39,104 µm²              38,323 µm²
Setup slack, SS, every mode                +22.4 ps                +18.4 ps
Hold slack, FF, every mode                 +3.2 ps                 +9.6 ps
Static IR drop, VDD (est.)                 1.5021 % (offset 0)     1.6263 % (18.88 µm)
Static IR drop, VSS (est.)                 1.2608 % (offset 0)     1.2495 % (49.20 µm)
Power, workload, SS (est.)                 125.4 mW                124.3 mW
Synthesized cells                          74,920                  74,920
Placed cells                               83,766                  86,092
Utilization after routing                  69.4 %                  71.1 %
DRC deck markers, windows                  0, 85 of 425            0, 77 of 384
LVS                                        pass                    pass, 0 of 92,064
                                                                   nets open
Mutants                                    28 of 30, 20 of 20      28 of 30, 20 of 20
=========================================  ======================  ======================

Both IR figures of the sign-off equal those of the sweep at the same offsets,
because the configuration feeds each rail from its worst offset. The scan
port slacks of mode shift at the window limits are listed below in ps, from
``scan-window``.

======  ==============  =============  ===============  ==============
Corner  scan_in setup   scan_in hold   scan_out setup   scan_out hold
======  ==============  =============  ===============  ==============
SS      2,300.3         1,000.1        705.1            1,118.7
TT      2,356.2         992.2          796.7            1,080.3
FF      2,384.4         988.8          842.9            1,056.8
======  ==============  =============  ===============  ==============

6. Worst paths
==============

The five worst setup paths at SS, mode func, are listed below from the
sign-off's timing report (``timing/func/SS/setup.rpt``). All are ``clk``
paths in the depthwise lanes. The reset paths to ``n_tready`` and
``s_tvalid`` follow at +205 ps.

=====  ==============================================  ==============================================
Slack  Start point                                     End point
=====  ==============================================  ==============================================
+18.4  ``u_dw[2].u_lane.u_requant.product_shift[3]``   ``u_dw[2].u_lane.u_requant.rounded[23]``
+20.3  ``u_dw[2].u_lane.u_requant.product_shift[3]``   ``u_dw[2].u_lane.u_requant.rounded[27]``
+23.2  ``u_dw[2].u_lane.u_requant.product_shift[3]``   ``u_dw[2].u_lane.u_requant.rounded[22]``
+23.9  ``u_dw[1].u_lane.product[3][8]``                ``u_dw[1].u_lane.row_sum[14]``
+24.2  ``u_dw[2].u_lane.u_requant.product_shift[3]``   ``u_dw[2].u_lane.u_requant.rounded[26]``
=====  ==============================================  ==============================================

The five worst hold paths at FF, mode func, are listed below from
``timing/func/FF/hold.rpt``. All five end at a scan input, driven by the
flop before it in its scan chain, as in 1.0, and mode shift has the same
worst path. The ECO stage repaired every path below 8 ps in its own
extraction, which read the worst hold slack at +10.2 ps after the repair,
0.6 ps above the sign-off's figure.

=====  ================================================  ================================================
Slack  Start point                                       End point (scan input)
=====  ================================================  ================================================
+9.6   ``u_pw[3].u_lane.u_requant.rounded[31]``          ``u_pw[3].u_lane.u_requant.rounded[28]``
+10.0  ``u_dw[2].u_lane.u_requant.rounded[46]``          ``u_dw[2].u_lane.u_requant.rounded[45]``
+10.0  ``u_pw[1].u_lane.total_scale[10]``                ``u_pw[1].u_lane.u_requant.product[0][8]``
+10.1  ``u_dw[1].u_lane.u_requant.rounded[43]``          ``u_dw[2].u_lane.row_shift[0]``
+10.1  ``u_dw[1].u_lane.u_requant.rounded[42]``          ``u_dw[2].u_lane.product_shift[3]``
=====  ================================================  ================================================

7. Weaknesses
=============

The power and IR figures are estimates, because the SRAMs' power is only
what their Liberty and the stated per-macro figures give. The IR sweep covers
eight offsets at one x alignment, bump pitch and pad size, and counts a bump
on the shared edge in full for each instance. The DRC deck ran on 77 of 384
windows. The sign-off's rtl check compared mode func only and rests 2,030 of
63,335 points on random cycles. Mutants 14 and 29 survive. The release bars
were not applied, and the record check did not compare in this run, because
the run wrote the record. Run 10 applied both to this layout. The comment above the die-area goal in the locked
limits still names the 1.0 outline; the goal is unchanged and met.
