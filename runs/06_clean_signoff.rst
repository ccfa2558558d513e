.. ------------------------------------------------------------------------------
.. 06_clean_signoff.rst    One-command sign-off from a clean checkout
.. ------------------------------------------------------------------------------

=====================================================
Run 06: one-command sign-off from a clean checkout
=====================================================

Run 06 ran ``make signoff`` as one command on a clean clone of commit
a7b2f65, with ``build`` linked to an empty folder under ``/var/cache`` and an
empty HOME. It rebuilt synthesis, the layout to GDS, the views and every own
check, then ran the sign-off command with ``-j 4``. It took 3,901 s (65
minutes). The layout equals that of run 05 (same stage slacks, same sign-off
figures). The layout picture is ``images/06_route.png``.

.. image:: images/06_route.png
   :width: 480

1. Result
=========

The sign-off command gave SIGNOFF PASS, and its record check compared every
figure with run 05's record and passed. One own check failed, so the run as a
whole failed (``11 passed, 1 failed``) and the design is not signed off by
it. Lines of the report::

    PASS  slack        39 of 39 items passed, 1029 s
    PASS  ir           2 of 2 items passed, 1427 s
    PASS  rtl          7 of 7 items passed, 2020 s
    SIGNOFF PASS rbe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clone's folder, which has no
locked copy beside it, and was reported as not applicable. The own checks are
listed below.

==================  ======  ===================================================
Check               Result  Figure
==================  ======  ===================================================
scan-sim            pass    4 of 4 shift runs, window limits 3.5 and 5.0 ns
xcheck              pass    2 of 2 netlists
check-floorplan     pass    19 of 19, die 242.190 x 161.460 um, 62.8 % start
check-views         pass    worst 1.14 ps (SS), 0.80 ps (TT), 0.63 ps (FF)
check-pins          pass    75 pairs, pin order 270 pins, 0 differences
check-sdc           fail    ``n_tready``, ``s_tvalid`` (see below)
check-clock         pass    insertion 241.7 ps, skew 28.6 ps at SS
check-vt            pass    SLVT 16.7 %
scan-window         pass    3.5 to 5.0 ns held at SS, TT and FF
column-timing       pass    setup +151.7 ps (SS), hold +14.9 ps (FF), 60 ps skew
clock-arrival       pass    clk mean 220.2 ps (SS), 171.1 ps (TT), 145.6 ps (FF)
==================  ======  ===================================================

The scan port slacks of mode shift are listed below in ps, from
``scan-window``.

======  ==============  =============  ===============  ==============
Corner  scan_in setup   scan_in hold   scan_out setup   scan_out hold
======  ==============  =============  ===============  ==============
SS      2,269.9         989.7          677.5            1,139.9
FF      2,367.3         984.2          829.3            1,064.5
======  ==============  =============  ===============  ==============

The worst ``scan_in`` paths run from ``scan_in[12]`` (setup) and
``scan_in[4]`` (hold) to their retiming flops, and the worst ``scan_out``
paths from the retiming flops of ``scan_out[9]`` (setup) and
``scan_out[15]`` (hold). The ``scan_out`` hold check is met by the
half-period launch alone.

2. Worst paths
==============

The five worst setup paths at SS, mode func, are listed below. All run in
the depthwise multipliers of the lanes, from a kernel tap or a partial
product register to the product or row sum register.

=====  ====================================  ======================================
Slack  Start point                           End point
=====  ====================================  ======================================
+22.4  ``u_dw[1].u_lane.entry_tap[1][1]``     ``u_dw[1].u_lane.product[1][13]``
+26.8  ``u_dw[1].u_lane.product[0][8]``       ``u_dw[1].u_lane.row_sum[17]``
+32.4  ``u_dw[1].u_lane.entry_tap[5][6]``     ``u_dw[1].u_lane.product[5][15]``
+34.2  ``u_dw[2].u_lane.product[4][6]``       ``u_dw[2].u_lane.row_sum[17]``
+34.2  ``u_dw[3].u_lane.product[0][7]``       ``u_dw[3].u_lane.row_sum[14]``
=====  ====================================  ======================================

The five worst hold paths at FF, mode func, are listed below. They are short
paths into the scan input of a line buffer or chain register in mode func.

=====  ==========================================  ==================================
Slack  Start point                                 End point
=====  ==========================================  ==================================
+3.2   ``u_lbuf.g_fetch[0].g_word[3].held[13]``     ``u_lbuf.active[173]``
+3.7   ``u_lbuf.g_fetch[0].g_word[3].held[45]``     ``u_lbuf.active[29]``
+3.8   ``u_dw[0].u_lane.sum_tag[4]``                ``u_chain.u_middle.out_data[70]``
+4.0   ``u_dw[0].u_lane.sum_tag[1]``                ``u_seq.u_pw_seq.delay_first[1]``
+4.5   ``u_lbuf.window_bytes[2]``                   ``u_lbuf.active[558]``
=====  ==========================================  ==================================

The +21 ps of run 03 held, at +22.4 ps. Setup margin would come next from the
depthwise multiply: a retimed product register or a wider adder map in those
lanes, with placement of each lane's taps next to its multipliers. Hold fell
from +9.6 ps to +3.2 ps, and a hold margin of 10 ps in the routed stages
would restore it.

3. The failed check
===================

check-sdc found that ``n_tready`` and ``s_tvalid`` moved by +4.25 ps and
+0.61 ps against the committed constraints, where every other ``clk`` output
moved by -16.68 ps::

    n_tready moves by +4.25 ps, the outputs of clk by -16.68 ps
    s_tvalid moves by +0.61 ps, the outputs of clk by -16.68 ps
    check-sdc: FAIL

Their worst paths now start at ``rst_n``, which gates both, under the reset
bound with ``-ignore_clock_latency``. That bound counts the output delay from
the ideal edge, so the hand-off SDC, whose output delays have the clock
arrival taken off, left these reset paths 214 ps looser than the committed
constraints. Commit ee2540d gives each output in the hand-off SDC the reset
bound less its clock's arrival and accepts the two ports in check-sdc. The
fix was read back on the views of this run, and the one-command run has not
been repeated on it, so the item stands in ``signoff/pending``.
