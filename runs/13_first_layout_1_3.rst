.. ------------------------------------------------------------------------------
.. 13_first_layout_1_3.rst    First layout of release 1.3 at 0.666 ns
.. ------------------------------------------------------------------------------

================================================
Run 13: first layout of release 1.3 at 0.666 ns
================================================

Run 13 synthesized the folded release 1.2 RTL at a ``clk`` period of
0.666 ns and laid it out with the flow of release 1.2 unchanged (commit
d2fde2c, ``make layout`` with 8 threads, 5 minutes from netlist to GDS). The
timing below is with scan flip-flops, clock gates, 5% OCV and 20 ps setup
uncertainty at SS, as at every stage of the flow. It decided that release
1.3 needs no RTL change: no endpoint fails at any stage, and the sign-off's
timing on the routed layout gives +16.9 ps.

The layout picture is ``images/13_route.png`` and the global-route
congestion map ``images/13_congestion.png``. The congestion map has no hot
spot at the channel mouths or in the chain column, as in 1.2.

.. image:: images/13_route.png
   :width: 480

.. image:: images/13_congestion.png
   :width: 480

1. Synthesis and start utilization
==================================

Synthesis at the new period grows the standard cells by 31 µm², a fifth of
the area budget of about 145 µm². The start utilization stays inside
63 ± 1.5%.

==================================  ===================  ===================
Figure                              1.2 RTL, 0.714 ns    1.2 RTL, 0.666 ns
==================================  ===================  ===================
Synthesized cells                   75,009               75,610
Registers                           19,663               19,663
Synthesized area, macros included   23,039.9 µm²         23,071.1 µm²
Standard cells at the floorplan     11,803.2 µm²         11,834.3 µm²
Start utilization                   64.1 %               64.2 %
==================================  ===================  ===================

The 0.714 ns column is the synthesis of the patched RTL in the clean-clone
rebuild of release 1.2 (its own figure for the floorplan is 1.1's netlist,
which the ECO started from).

2. Placed timing by unit and stage
==================================

After placement and its repair (``7_place``, estimated wires, ideal
clocks) no endpoint fails. The plan expected the design to need about
48 ps on its worst paths, so every ``clk`` endpoint under +48 ps is listed
by unit and register (``make slack-groups GROUP_STAGE=7_place
GROUP_SLACK_PS=48``)::

    unit           stage                              endpoints  worst ps  failing
    u_dw[*]        u_lane.product                            90      20.6        0
    u_pw[*]        u_lane.product                            81      20.8        0
    u_pw[*]        u_lane.u_requant.rounded                  86      21.7        0
    u_pw[*]        u_lane.accumulator                        55      22.8        0
    u_dw[*]        u_lane.u_requant.rounded                 100      22.9        0
    u_dw[*]        u_lane.row_sum                            31      23.9        0
    u_chain        u_south.skid_data                         23      25.2        0
    u_dw[*]        u_lane.u_requant.product                  45      27.6        0
    u_pw[*]        u_lane.u_requant.product                  52      27.9        0
    u_pw[*]        u_lane.residual_product                   40      30.5        0
    ...
    634 clk endpoints in 22 groups, 0 failing

The wall is the arithmetic of the lanes: the tap and weight products, the
requantizers' round stage, the depthwise row sum and the pointwise
accumulators, each within 4 ps of the others. Before the placement's repair
(``6_scan_stitch``) all 15,679 failing endpoints are behind unbuffered
high-fanout nets, with slacks of -1.1 to -1.6 ns, and tell nothing about
logic depth.

3. Through routing
==================

======================================  ============  ============
Figure (flow)                           1.2, run 11   Run 13
======================================  ============  ============
Setup slack after the tree              --            +5.1 ps
Setup slack at global route             --            +12.2 ps
Overflow at global route                0             0
Setup slack after routing               +18.4 ps      +12.2 ps
Hold slack after the ECO stage (FF)     +9.6 ps       +10.0 ps
Router DRC markers                      0             0
Placed cells                            86,319        86,947
SLVT share                              10.8 %        16.1 %
clk latest arrival at SS (check-clock)  245.1 ps      252.8 ps
clk skew at SS (check-clock)            31.8 ps       24.7 ps
======================================  ============  ============

Run 11's figures are those of its sign-off and own checks. The routed
endpoints under +30 ps are again the lane arithmetic (``make slack-groups
GROUP_STAGE=12_eco GROUP_SLACK_PS=30``)::

    u_dw[*]        u_lane.product                            81      12.2        0
    (top)          n_tready                                   1      12.6        0
    u_pw[*]        u_lane.u_requant.rounded                  62      13.4        0
    u_pw[*]        u_lane.product                            84      13.9        0
    u_chain        u_north.out_data                          31      14.0        0
    u_dw[*]        u_lane.row_sum                            21      14.3        0
    u_dw[*]        u_lane.u_requant.rounded                  63      14.9        0
    ...
    533 clk endpoints in 17 groups, 0 failing

The clock-gate enables are timed against the clock at each gate, which
arrives before the leaves. The worst is +88.4 ps (``ENA`` of
``u_pw[3].u_lane.u_accumulator_gate``). The synchronizers' first-to-second
flop paths leave 470.4 ps for resolution in ``clk`` (``u_apb.u_status_ack_sync``)
and 9,784.1 ps in ``pclk`` (``make sync-resolution``).

4. Sign-off timing on the routed layout
=======================================

``signoff run signoff/rbe.toml --only slack,electrical,clocks`` on this
layout passed all three::

    PASS  electrical   13 of 13 items passed, 370 s
    PASS  slack        39 of 39 items passed, 371 s

    setup_slack_func_SS_ns 0.016879     hold_slack_func_FF_ns 0.009675
    clock_latency_ns       0.225538     clock_skew_ns         0.020904

5. Conclusion
=============

The RTL stays as folded. The plan ordered RTL changes before flow changes,
each with its reason in a timing report, and no report gives one: the
synthesis at 0.666 ns and the flow's own repair (more SLVT on the lane
arithmetic, sizing) close the period with no cycle and no register
stage added. The cycle budgets of the pointwise and depthwise paths
therefore hold as in 1.2, and the requantizer keeps its fixed latency of 3
cycles in both lanes.

6. Power and IR on the first layout
===================================

The IR sweep at the eight bump offsets ran on this layout. A first attempt
on the placed DEF (``7_place``) failed at every offset, because the
sign-off's power analysis extracts the routed nets::

    ERROR power        0 of 1 items passed, 398 s
            error run: extraction found no routed net

so the sweep ran on the routed database of the same placement (``python3
scripts/ir_sweep.py`` with the layout folder of this run, 4 runs of 2 jobs,
618 to 708 s each). Both rails stay under 2% at every offset, with the worst
points where 1.2 had them::

    Worst VDD: offset 18.88 um, 1.7489 % (11.00 mV) at pp_ram.u_macro (103.648, 78.72)
    Worst VSS: offset 49.20 um, 1.3406 % (8.45 mV) at pp_ram.u_macro (103.648, 78.72)
    ir_sweep: PASS, 8 offsets, 0 failures

==========================  ===============  ===============
Figure (est.)               1.2, run 11      Run 13
==========================  ===============  ===============
Power, workload activity    124.4 mW         133.5 mW
Macro power within it       --               100.1 mW
Supply current at 0.63 V    197 mA           212 mA
``VDD`` drop, worst offset  1.6268 % (18.88) 1.7489 % (18.88)
``VSS`` drop, worst offset  1.2498 % (49.20) 1.3406 % (49.20)
==========================  ===============  ===============

The worst offsets are those that the sign-off configuration's feed points
already use. VDD keeps 0.25% of margin, so ``pp_ram`` and the dense cells
were not moved toward the VDD feed columns, and the floorplan stays that of
1.2. Power and IR are estimates, because they rest on the stated macro power
and the typical-only SRAM model.

7. Release 1.2 from its release commit
======================================

A clean clone of commit aa2f214, with an empty build folder and an empty
HOME, ran ``make layout`` and ``make eco-views`` (4 threads, 9.6 minutes).
Its final DEF has the SHA-256 of run 11's
(``da390bd9…efd78``), and its abstract and its three Liberty models are equal
byte for byte to run 11's. The committed reference abstract of release 1.2
compares equal to the rebuilt one.

What was not run on this layout: the full sign-off, DRC, LVS and the
equivalence proof, which run 14 covers.
