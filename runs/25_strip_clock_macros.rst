.. ------------------------------------------------------------------------------
.. 25_strip_clock_macros.rst    Macro gates on the strip clock, ECO port cells
.. ------------------------------------------------------------------------------

=======================================================
Run 25: macro gates on the strip clock and the ECO fix
=======================================================

Run 24's netlist clocked 14 macro gates from below the idle gate while the
RTL clocked them from ``clk``. Run 25 tried two ways to make them agree, each
with ``make layout`` at 8 threads in a build folder of its own.

1. Ungated leaves only (stopped)
================================

With the macro gates hung only on leaves that buffers alone connect to
``clk``, the nearest such leaf stood far from most macros, because nearly
every register near the SRAM rows is now below the idle gate. The trial was
stopped at global route:

===========================  ===================  ===================
Figure at SS                 Run 24               Ungated leaves
===========================  ===================  ===================
Hang distance                3.9 to 21.3 µm       7.1 to 124.9 µm
Latest macro arrival, tree   290.6 ps             342.0 ps
Skew after the tree          37.7 ps              81.7 ps
Setup slack, global route    +7.1 ps              +0.9 ps
===========================  ===================  ===================

2. Wrappers on strip_clk
========================

Every macro access falls in a cycle in which the idle gate is open: the gate
check of the idle bench holds the 18 chip enables at 0 in every closed cycle,
and the gate stays open while a load packet is open and while the scale
refetch runs. The wrappers therefore take ``strip_clk`` in the RTL (commit
4d09d24), and the tree script hangs each gate on the nearest leaf below the
net that its clock input had. ``make bench-internal`` (12 runs) and ``make
bench-idle`` (7 runs) pass on this RTL. After the tree the gates stood 3.2 to
16.3 µm from their pins, with 36.4 ps of skew at SS. Setup at global route
was +0.5 ps and after detailed routing +2.8 ps, with hold +6.4 ps at FF.

3. ECO stage
============

The ECO stage repairs hold up to its margin of 8 ps, so it ran. Its hold
repair turned the port buffer of ``n_tdata[18]`` from BUFx2 into HB1xp67,
which drives 10 fF with 167 ps of slew, and the chain's north register then
missed setup by 0.6 ps::

    n_tdata[18] (in)                          632.81
    input8111/Y (HB1xp67_ASAP7_75t_R)  103.70 736.51
    _116733_/Y (AO32x1_ASAP7_75t_L)     69.53 806.04
    _130708_/Y (AO32x1_ASAP7_75t_SL)    30.62 836.66
    u_chain.u_north.out_data[18]/D            836.69
    slack (VIOLATED)                           -0.62

Passing the setup margin to the hold repair changed nothing. The input
budgets are fixed by the constraints, so the cells on the ports now keep
their size during the ECO's repair (commit 85b5cc8). The same routed
database then gave:

===========================  ===============  ===============
Figure, flow's timing        ECO before fix   ECO after fix
===========================  ===============  ===============
Setup slack at SS            -0.6 ps          +5.2 ps
Hold slack at FF             +9.5 ps          +9.5 ps
Nets touched                 5,346            5,325
Router DRC markers           0                0
===========================  ===============  ===============

On this layout ``make check-clock`` gave an insertion delay of 269.8 ps at
``res_bank[1]`` and 34.2 ps of skew at SS, ``make scan-sim`` passed at all
four window corners (16 chains, 1,297 or 1,298 flip-flops on each ``clk``
chain), and ``make xcheck`` passed on the synthesized and the placed
netlist. The clean-checkout sign-off of run 26 rebuilt this layout from the
same commit.
