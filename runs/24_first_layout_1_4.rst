.. ------------------------------------------------------------------------------
.. 24_first_layout_1_4.rst    First clock tree and routed power with the gates
.. ------------------------------------------------------------------------------

===========================================================
Run 24: first clock tree and routed power of release 1.4
===========================================================

Run 24 laid out the first RTL of release 1.4 (commits 983fb4d and
0c07e04) with ``make layout views`` at 8 threads, and measured the workload
and idle power, the gate enables and the clock before any sign-off run. The
change has its reason in run 20: of 133.7 mW at the workload the SRAM
clock-pin energy was 72.7 mW, charged on every edge, and the idle block
drew 119.1 mW (est.).

1. Clock tree and enables
=========================

The 18 macro gates (ICGx5, SLVT) were placed at their pins and hung on the
nearest leaf's parent net, 3.9 to 21.3 µm from the pin. The wrappers still
took ``clk`` in this RTL, but the tree script let a gate hang below the idle
gate, which 14 of them did. The flow's figures at the stages (SS unless
named) are listed below.

==============================  ===========  =============  ===========
Figure                          Tree         Global route   ECO (final)
==============================  ===========  =============  ===========
Setup slack                     +2.6 ps      +7.1 ps        +6.1 ps
Hold slack at FF                +8.6 ps      +2.0 ps        +9.9 ps
Insertion, min to max           252.8-290.6  251.1-287.9    231.2-268.3
Skew over registers and macros  37.7 ps      36.8 ps        37.1 ps
Overflow                        --           0              --
==============================  ===========  =============  ===========

The macro pins are the latest sinks (255.6 to 268.3 ps at SS against a
register mean of 246.4 ps), because the gate is slower than the buffer it
replaced. ``scripts/enable_paths.tcl`` on the final database at SS gave the
least enable slack below. The kernel-bank paths of release 1.3.1 (15.7 and
24.5 ps at ``ce_in``) start from a register now, and their gates keep 38.4
and 58.2 ps. The clock-pin slew at the macros is at most 47.1 ps at SS.

=============================================  ==========
Gate enable                                    Slack (ps)
=============================================  ==========
``lb_bank[6]`` gate                            35.3
``dwk_bank[1]`` gate                           38.4
``res_bank[2]`` gate                           44.5
other 15 macro gates                           58.2 to 392.7
idle gate (``gate_open``)                      196.8
=============================================  ==========

2. Power
========

``make power-workload`` and ``make power-idle`` ran on the final netlist
with the SS parasitics (estimates, because the macros' power is their
Liberty's clock-pin energy and the stated figures). The sign-off's timing,
power, crossings and structure checks ran on the same layout with
``--only`` (SIGNOFF PARTIAL): slack, electrical, corners, parasitics,
crossings, structure and power passed, with ``power_mw`` 70.64 mW, setup
+20.2 ps at SS, hold +9.7 ps at FF, insertion 248.6 ps and skew 26.3 ps.
The own script's groups are listed below beside run 20's.

===========================  ===============  ===============  ===============
Group (mW, est.)             Run 20 workload  Run 24 workload  Run 24 idle
===========================  ===============  ===============  ===============
Clock network                8.18             7.38             1.51
Sequential                   15.15            14.66            1.64
Combinational                10.25            10.36            1.47
Macro, Liberty               75.11            13.44            2.19
Macro, stated                25.00            25.00            25.00
Total                        133.7            70.8             31.8
===========================  ===============  ===============  ===============

Run 20's idle figure was 119.1 mW. The macro Liberty figure at the
workload falls from 75.1 to 13.4 mW, of which 11.2 mW is clock-pin energy
and 2.2 mW leakage, near the 22.4 % duty that the plan read from the RTL.
When idle, only leakage and the stated power remain at the macros, and the
logic draws 4.6 mW. The workload figure of the sign-off and the own script
differ by 0.2 mW.

3. What followed
================

The macros' clock in the netlist (below the idle gate for 14 of them) was
not the RTL's (``clk``). Hung on ungated leaves only, the first trial of
run 25 put the gates up to 125 µm from their pins, with 342 ps of macro
arrival and 81.7 ps of skew after the tree, so it was stopped at global
route. Run 25 moved the wrappers onto ``strip_clk`` in the RTL instead.

4. Not checked
==============

The own checks, the DRC and LVS decks, IR and the bench on the netlist were
not run on this layout.
