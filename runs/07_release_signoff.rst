.. ------------------------------------------------------------------------------
.. 07_release_signoff.rst    One-command sign-off of release 1.0
.. ------------------------------------------------------------------------------

==================================================
Run 07: one-command sign-off of release 1.0
==================================================

Run 07 ran ``make signoff`` as one command on a clean clone of commit
233a95a, with ``build`` linked to an empty folder under ``/var/cache`` and an
empty HOME. It rebuilt synthesis, the layout to GDS, the views and every own
check, then ran the sign-off command with ``-j 4``. It took 3,785 s (63
minutes). Commit 233a95a holds the check-sdc fix of ee2540d that run 06
lacked, and changes no input of a layout stage since run 05: the stage
databases carry the same content digests as a layout of the same commit in
the working tree, and the sign-off's record check found every figure equal to
run 05's record. The layout picture is ``images/07_route.png``.

.. image:: images/07_route.png
   :width: 480

1. Result
=========

The sign-off command gave SIGNOFF PASS and the 12 own checks passed
(``12 passed, 0 failed``), so the run as a whole passed. Lines of the
report::

    PASS  slack        39 of 39 items passed, 724 s
    PASS  ir           2 of 2 items passed, 1380 s
    PASS  drc          3 of 3 items passed, 2156 s
    PASS  mutants      2 of 2 items passed, 2253 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rbe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clone's folder, which has no
locked copy beside it, and was reported as not applicable. The project's
copy of the locked limits is unchanged since run 05, whose sign-off in the
working tree compared it and passed.

The own checks are listed below.

==================  ======  ===================================================
Check               Result  Figure
==================  ======  ===================================================
scan-sim            pass    4 of 4 shift runs, window limits 3.5 and 5.0 ns
xcheck              pass    2 of 2 netlists
check-floorplan     pass    19 of 19, die 242.190 x 161.460 um, 62.8 % start
check-views         pass    worst 1.14 ps (SS), 0.80 ps (TT), 0.63 ps (FF)
check-pins          pass    75 pairs, pin order 270 pins, 0 differences
check-sdc           pass    ``n_tready`` and ``s_tvalid`` move by -0.01 ps
check-clock         pass    insertion 241.7 ps, skew 28.6 ps at SS
check-vt            pass    SLVT 16.7 % of 83,766 cells
scan-window         pass    3.5 to 5.0 ns held at SS, TT and FF
column-timing       pass    setup +151.7 ps (SS), hold +14.9 ps (FF), 60 ps skew
clock-arrival       pass    clk mean 220.2 ps (SS), 171.1 ps (TT), 145.6 ps (FF)
==================  ======  ===================================================

check-sdc, which failed in run 06, now finds the two reset-gated outputs
where the committed constraints put them::

    check-sdc: func setup at SS: accepted: n_tready moves by -0.01 ps, the outputs of clk by -16.68 ps
    check-sdc: func setup at SS: accepted: s_tvalid moves by -0.01 ps, the outputs of clk by -16.68 ps
    check-sdc: PASS

2. Figures
==========

The figures of the sign-off report are listed below.

=========================================  ===================================
Figure                                     Run 07
=========================================  ===================================
Setup slack, SS, mode func                 +22.4 ps, ``u_dw[1].u_lane``
                                           ``entry_tap[1][1]`` to
                                           ``product[1][13]``
Hold slack, FF, modes func and shift       +3.2 ps, ``u_lbuf`` ``held[13]`` to
                                           the scan input of ``active[173]``
Chain output setup, SS                     +183.9 ps, ``rst_n`` to ``n_tready``
Chain output hold, FF                      +64.5 ps, ``s_tdata[1]``
``scan_out`` setup at the 3.5 ns strobe    +679.2 ps (SS)
Static IR drop, VDD (est.)                 1.5021 %, 9.46 mV at ``pp_ram``
                                           (104.89, 78.72)
Static IR drop, VSS (est.)                 1.2608 %, 7.94 mV at ``res_bank[3]``
                                           (230.46, 22.94)
Power, workload, SS (est.)                 125.4 mW, 95.2 mW of it macros
DRC deck                                   0 markers beyond a stock block's,
                                           85 of 425 windows
LVS                                        0 shorts, 0 of 89,738 nets open
Coverage                                   100 % lines, 100 % branches
Mutants                                    28 of 30, control 20 of 20
Synthesized cells                          74,920
Placed cells, utilization after routing    83,766 (fill and taps aside),
                                           69.4 %
=========================================  ===================================

The scan port slacks of mode shift are listed below in ps, from
``scan-window``, at the two window limits: ``scan_in`` setup is checked at the
5.0 ns drive and hold at the 3.5 ns drive, ``scan_out`` setup at the 3.5 ns
strobe and hold at the 5.0 ns strobe.

======  ==============  =============  ===============  ==============
Corner  scan_in setup   scan_in hold   scan_out setup   scan_out hold
======  ==============  =============  ===============  ==============
SS      2,269.9         989.7          677.5            1,139.9
TT      2,329.3         985.2          779.7            1,092.0
FF      2,367.3         984.2          829.3            1,064.5
======  ==============  =============  ===============  ==============

3. Worst paths
==============

The five worst setup paths at SS, mode func, are listed below from the
sign-off's timing report (``timing/func/SS/setup.rpt``), with the clock
``clk`` paths apart from the reset and port paths, which have 184 ps and more.
All run in the depthwise multipliers of the lanes, from a kernel tap or a
partial product register to the product or row sum register.

=====  ====================================  ======================================
Slack  Start point                           End point
=====  ====================================  ======================================
+22.4  ``u_dw[1].u_lane.entry_tap[1][1]``     ``u_dw[1].u_lane.product[1][13]``
+26.8  ``u_dw[1].u_lane.product[0][8]``       ``u_dw[1].u_lane.row_sum[17]``
+32.4  ``u_dw[1].u_lane.entry_tap[5][6]``     ``u_dw[1].u_lane.product[5][15]``
+34.2  ``u_dw[2].u_lane.product[4][6]``       ``u_dw[2].u_lane.row_sum[17]``
+34.2  ``u_dw[3].u_lane.product[0][7]``       ``u_dw[3].u_lane.row_sum[14]``
=====  ====================================  ======================================

The five worst hold paths at FF, mode func, are listed below from
``timing/func/FF/hold.rpt``. All five end at the scan input of a line
buffer, chain or sequencer register in mode func, driven by the flop before
it in its scan chain.

=====  ==========================================  ==================================
Slack  Start point                                 End point
=====  ==========================================  ==================================
+3.2   ``u_lbuf.g_fetch[0].g_word[3].held[13]``     ``u_lbuf.active[173]``
+3.7   ``u_lbuf.g_fetch[0].g_word[3].held[45]``     ``u_lbuf.active[29]``
+3.8   ``u_dw[0].u_lane.sum_tag[4]``                ``u_chain.u_middle.out_data[70]``
+4.0   ``u_dw[0].u_lane.sum_tag[1]``                ``u_seq.u_pw_seq.delay_first[1]``
+4.5   ``u_lbuf.window_bytes[2]``                   ``u_lbuf.active[558]``
=====  ==========================================  ==================================

The +21.0 ps of run 03 held, at +22.4 ps. Setup margin would come next from
the depthwise multiply: a retimed product register or a wider adder map in
those lanes, with placement of each lane's taps next to its multipliers. A
hold margin of 10 ps in the routed stages would take the hold slack off
+3.2 ps.

``runs/signoff.csv`` was written by run 05 with ``--record`` on the same
layout. Run 07's record check compared its 15 figures and found each equal
to the recorded value, so the file stands as run 07's as well.

4. Weaknesses
=============

Hold slack is +3.2 ps at FF, on the scan input of ``u_lbuf.active[173]`` in
mode func. The power and IR figures are estimates, because the SRAMs' power
is only what their Liberty and the stated per-macro figures give. The DRC
deck ran on 85 of 425 windows. The sign-off's rtl check compared mode func
only and rests 2,030 of 63,335 points on random cycles. Mutants 14 and 29
survive.
