.. ------------------------------------------------------------------------------
.. 11_release_1_2.rst    Saturation events by ECO, sign-off of release 1.2
.. ------------------------------------------------------------------------------

====================================================================
Run 11: saturation events by functional ECO, sign-off of release 1.2
====================================================================

Release 1.2 adds the sticky events DW_SATURATED and PW_SATURATED to STATUS,
as a functional ECO on the routed, hold-repaired database of release 1.1.
The RTL change is a patch against the frozen RTL (8463d3a), and a scripted
ECO stage edits the 1.1 database as make rebuilds it. Run 11 ran ``make
signoff SIGNOFF_ARGS=--record`` as one command on a clean clone of commit
2dcc4d1, placed where the locked limits stand beside it, with ``build``
linked to an empty folder under ``/var/cache`` and an empty HOME. It took
6,106 s. The ECO layout with its added cells boxed in yellow is
``images/11_eco_marked.png``.

.. image:: images/11_eco_marked.png
   :width: 480

1. Change list
==============

The patched RTL adds 28 registers: the 127 and −128 selects of the output
mux of each of the 8 requantizers (16), one flag of each kind for each
configuration bank (4), two bits each of the status sender's events and
snapshot (4), and STATUS[15:14] and IRQ_ENABLE[15:14] (4). The existing
registers ``u_apb.irq``, ``u_apb.prdata[1]`` (VERSION), ``u_apb.prdata[14]``
and ``u_apb.prdata[15]`` change their next state, and no other does, which
the change-list script found by simulating both netlists side by side. The
patched RTL is synthesized with 1.1's operator choices, so 153 of its 167
operators are built as in 1.1.

The select flops take their inputs from the nets that already drive each
requantizer's output mux, found by simulating the mux's fan-in with the
cell functions on 16,384 vectors. Seven units have a net equal to
above_range and one equal to !below_range. In ``u_pw[1]`` synthesis merged
the −128 select into the bit gates, so no net holds it. There the flop takes
!sign OR the AND of three existing nets that are all one exactly where the
negative side is in range, by one AO31 gate. A first form with one OR2 of
!sign and a single net passed 16,384 random vectors, and the sign-off's
equivalence check found it wrong (``u_pw[1].u_lane.u_requant.sat_low_n``
differs); vectors with one zero bit above the kept byte now show the
difference, and the AO31 form is proved.

The cells that the ECO added are listed below by kind.

=====================================  =====  ===============================================
Kind                                   Cells  Purpose
=====================================  =====  ===============================================
Scan flip-flops (SDFHx1)               28     the new registers
Logic of the new registers             80     cones copied from the patched synthesis
Select gate (AO31)                     1      !below_range of ``u_pw[1]``
Hold cells on new scan links (HB1)     28     one on each link out of a new flop
Isolation cells                        89     next to the driver of each existing net
                                              that gained new loads
Hold repair buffer                     1      from the stage's hold repair
All                                    227
=====================================  =====  ===============================================

2. Frozen figures and targets
=============================

The ECO's targets were set in its sign-off configuration from the change
list before the first ECO run. The figures of the sign-off's frozen check
are listed below against them.

==================  ========  ===========  ===========
Figure              Target    Run 11       Result
==================  ========  ===========  ===========
Cells added         ≤ 250     227          met
Cells removed       0         0            met
Cells resized       ≤ 30      3            met
Cells moved         0         0            met
Nets rerouted       ≤ 1,500   420          met
Setup slack, SS     ≥ +15 ps  +18.4 ps     met
Hold slack, FF      ≥ +5 ps   +9.6 ps       met
Port arcs of 1.1    ≤ 5 ps    see below    missed
                    or 2 %
==================  ========  ===========  ===========

The three resized cells are threshold swaps of the same width on APB input
paths (``_109591_`` NOR2x1, ``_118153_`` AO32x1, ``_118156_`` INVx2, R to
L). Fill cells next to the new cells were taken out and put back, which the
frozen check does not count.

3. Before and after
===================

The figures of release 1.1 (run 09) and of release 1.2 (run 11) are listed
below.

=========================================  ======================  ======================
Figure                                     Run 09 (1.1)            Run 11 (1.2)
=========================================  ======================  ======================
Setup slack, SS, every mode                +18.4 ps                +18.4 ps
Hold slack, FF, every mode                 +9.6 ps                 +9.6 ps
Static IR drop, VDD, worst offset (est.)   1.6263 % (18.88 µm)     1.6268 % (18.88 µm)
Static IR drop, VSS, worst offset (est.)   1.2495 % (49.20 µm)     1.2498 % (49.20 µm)
Power, workload, SS (est.)                 124.3 mW                124.4 mW
Synthesized cells                          74,920                  74,992
Placed cells                               86,092                  86,319
Registers                                  19,635                  19,663
Core chains, ``pclk`` chain                1,295 each, 161         1,295 to 1,303, 165
Clock sinks, ``clk`` and ``pclk``          19,480 and 173          19,504 and 177
Clock insertion delay, SS                  245.1 ps                245.1 ps
Clock skew, SS                             31.8 ps                 31.8 ps
Liberty models against full timing         1.11 / 0.87 / 0.70 ps   worst 1.08 ps (SS), 0.97 ps (TT), 0.80 ps (FF)
=========================================  ======================  ======================

The setup and hold slacks and the clock figures are those of 1.1 within
0.1 ps, because the new paths are short and the worst paths of 1.1 were not
touched.

4. Select paths
===============

Each new select flop adds one load to a net on a stage-3 requantizer path
(design review finding E2). The ECO stage reports the worst setup path
through each select net into the unit's ``out_value`` flops before the edit,
on the 1.1 database, and after the final route, with the flow's extraction,
and the path into the new flop. The figures are in ps at SS.

===========  =========  ============  ======  ======  ========
Unit         Select     Net           Before  After   New flop
===========  =========  ============  ======  ======  ========
``u_dw[0]``  sat_high   ``_052005_``    58.3    56.6      64.9
``u_dw[0]``  sat_low_n  ``_052022_``    55.6    53.7      95.3
``u_dw[1]``  sat_high   ``_030295_``    54.2    52.5      64.8
``u_dw[1]``  sat_low_n  ``_030319_``    64.5    62.3     111.5
``u_dw[2]``  sat_high   ``_054052_``    56.4    55.1      47.5
``u_dw[2]``  sat_low_n  ``_054057_``    83.5    80.6      68.9
``u_dw[3]``  sat_high   ``_025846_``    30.2    29.8      30.4
``u_dw[3]``  sat_low_n  ``_025875_``    40.8    40.1     100.8
``u_pw[0]``  sat_high   ``_029019_``    57.3    57.3      69.6
``u_pw[0]``  sat_low_n  ``_029046_``    75.9    75.2      79.2
``u_pw[1]``  sat_high   ``_035259_``    37.7    36.5      32.7
``u_pw[1]``  sat_low_n  ``_004993_``    63.9    60.0      62.3
``u_pw[1]``  sat_low_n  ``_035280_``    64.7    62.5      62.3
``u_pw[1]``  sat_low_n  ``_035282_``    81.9    79.2      62.3
``u_pw[1]``  sat_low_n  ``_035284_``    98.5    95.4      62.3
``u_pw[2]``  sat_high   ``_050729_``    45.5    44.7      63.6
``u_pw[2]``  sat_low_n  ``_050742_``    72.2    70.8     103.2
``u_pw[3]``  sat_high   ``_045829_``    20.3    20.0      43.1
``u_pw[3]``  sat_low_n  ``_045841_``    43.8    42.2      46.8
===========  =========  ============  ======  ======  ========

The select flop of ``u_pw[1]`` reads the AO31 of its four nets, so its
path is listed once for all four. The loads cost 0.0 to 3.9 ps on the
existing paths, and the new paths have
30 ps or more to spare. The flow reads about 4 ps of setup below the
sign-off, whose worst path in these units is unchanged.

5. Worst paths
==============

The five worst setup paths at SS and hold paths at FF of the sign-off, mode
func, are listed below with their slack in ps.

=====  ======  =============================================  =============================================
Check  Slack   Startpoint                                     Endpoint
=====  ======  =============================================  =============================================
setup   +18.4  ``u_dw[2].u_lane.u_requant.product_shift[3]``  ``u_dw[2].u_lane.u_requant.rounded[23]``
setup   +20.3  ``u_dw[2].u_lane.u_requant.product_shift[3]``  ``u_dw[2].u_lane.u_requant.rounded[27]``
setup   +23.2  ``u_dw[2].u_lane.u_requant.product_shift[3]``  ``u_dw[2].u_lane.u_requant.rounded[22]``
setup   +23.8  ``u_dw[1].u_lane.product[3][8]``               ``u_dw[1].u_lane.row_sum[14]``
setup   +24.2  ``u_dw[2].u_lane.u_requant.product_shift[3]``  ``u_dw[2].u_lane.u_requant.rounded[26]``
hold     +9.6  ``u_dw[1].u_lane.u_requant.rounded[43]``       ``u_dw[2].u_lane.row_shift[0]``
hold     +9.6  ``u_pw[3].u_lane.u_requant.rounded[31]``       ``u_pw[3].u_lane.u_requant.rounded[28]``
hold    +10.0  ``u_dw[2].u_lane.u_requant.rounded[46]``       ``u_dw[2].u_lane.u_requant.rounded[45]``
hold    +10.0  ``u_pw[1].u_lane.total_scale[10]``             ``u_pw[1].u_lane.u_requant.product[0][8]``
hold    +10.1  ``u_pw[3].u_lane.u_requant.product_shift[1]``  ``u_seq.u_pw_seq.delay_res_scale[40]``
=====  ======  =============================================  =============================================

None of these paths touches a new cell. The worst setup path is 1.1's, in the
depthwise requantizer of lane 2, and the hold paths end on 1.1 registers.

6. Views
========

The abstract written from the ECO database equals 1.1's
(``make compare-abstract``)::

    compare-abstract: PASS, equal (1 macro, 272 pins, 348 pin shapes, 479 obstruction shapes)

The comparison was seen to fail on edited copies of 1.1's abstract (a pin
rectangle moved by 0.001 µm, an obstruction removed). The Liberty models
were rebuilt and checked against full timing (check-views above). Each port
arc was compared with 1.1's (``make compare-arcs``), within 5 ps or 2 % as
the ECO's target. The comparison was seen to fail on a copy of 1.1's SS
model with one arc moved by 10 ps, and its list of new pins fails when a
listed pin does not differ. The target is missed, as the lines below show
(the worst difference of each port group that missed, the share of its
allowance, and the misses)::

    compare-arcs: SS: 270 pins, 473 arcs, 47462 values compared, misses 582
    compare-arcs: TT: 270 pins, 473 arcs, 47883 values compared, misses 261
    compare-arcs: FF: 270 pins, 473 arcs, 48261 values compared, misses 308
                    SS arcs (ps)  SS load (fF)  TT arcs (ps)  TT load (fF)  FF arcs (ps)  FF load (fF)  misses
    paddr             -6.19 124%    +0.06  58%    -5.27 105%    +0.06  58%    +6.39 128%    +0.06  58%     563
    pclk              -1.00   7%    +0.01  12%    +1.44  15%    +0.01  12%    +1.75  24%    +0.01  12%       0
    penable           +5.48 110%    +0.00   0%    +1.75  35%    +0.00   0%    +0.44   9%    +0.00   0%      64
    prdata            +4.78  96%    +0.00   2%    +3.19  64%    +0.00   2%    +2.12  42%    +0.00   2%      11
    pslverr           +1.36  27%    +0.00   0%    +0.88  18%    +0.00   0%    +0.57  11%    +0.00   0%       1
    pwdata           +12.74 255%    +0.05  51%   +13.55 271%    +0.05  51%   +14.30 286%    +0.05  51%     448
    pwrite           -10.86 177%    +0.00   0%    -4.70  94%    +0.00   0%    -1.57  31%    +0.00   0%      64
    compare-arcs: FAIL at SS TT FF

``pwdata[15]`` has new setup and hold arcs and 1.0 fF of pin capacitance
instead of 0.02 fF, because 1.1 did not read it. ``pwdata[14]`` setup is
12.7 to 14.3 ps longer: the new path to ``u_apb.sticky[6]`` is one gate
longer than 1.1's worst ``pwdata[14]`` path and has no start cell that a
threshold swap can speed. The ``paddr`` and ``penable`` differences are what
remains of the new loads on the address decode after isolation, and the
``pwrite`` difference is the overshoot of a swap of a shared inverter. The
``prdata`` and ``pslverr`` misses are tables whose grid lost a point in the
writer, with the values on the 1.1 grid within tolerance. The miss is listed
in ``signoff/pending``.

The ECO stage buffers every existing net that gained new loads (88 nets, one
isolation cell each, next to the driver), builds the new APB logic and its
flops in SLVT, and swaps the thresholds of three start cells of the same
width on slowed APB paths. Before these steps the models moved by up to
+62.2 ps (``pwdata``), +50.8 ps (``pclk`` minimum period) and +39.2 ps
(``paddr``) at SS.

7. Result
=========

The sign-off command gave SIGNOFF PASS with the ECO's configuration, the
lock check compared the locked limits beside the clone, and the frozen check
compared the ECO layout with the 1.1 database that the same run rebuilt.
Lines of the report::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 259 s
    PASS  slack        39 of 39 items passed, 785 s
    PASS  equiv        6 of 6 items passed, 1052 s
    PASS  rtl          7 of 7 items passed, 1391 s
    PASS  ir           2 of 2 items passed, 1693 s
    PASS  drc          3 of 3 items passed, 2249 s
    PASS  mutants      2 of 2 items passed, 2344 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rbe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv`` with ``--record`` under
the name ``rbe_eco``, beside 1.1's rows, and the file was committed as the
run wrote it. The equiv check compared the ECO netlist with the patched RTL
synthesized like 1.1, and rtl with the patched RTL, which rests 2,034 of
63,419 points on random cycles. The own checks ran on the ECO layout and are
listed below. ``make signoff`` counted ``14 passed, 1 failed``, the sign-off
among the passed, and exited with an error for the arc comparison.

==================  ======  ===================================================
Check               Result  Figure
==================  ======  ===================================================
scan-sim            pass    4 of 4 shift runs at the new chain lengths, window
                            limits 3.5 and 5.0 ns
xcheck              pass    2 of 2 netlists, 0 errors
check-floorplan     pass    21 of 21, core chains 1,295 to 1,303
check-views         pass    worst 1.08 ps (SS), 0.97 ps (TT), 0.80 ps (FF)
check-pins          pass    75 pairs, 120 west pins on the grid, 78 straps,
                            0 µm² of open M9
check-sdc           pass    ``clk`` constant difference 17.76 ps at SS
check-clock         pass    insertion 245.1 ps, skew 31.8 ps at SS
check-vt            pass    SLVT 10.8 %
scan-window         pass    3.5 to 5.0 ns held at SS, TT and FF; worst slack
                            706.3 ps
column-timing       pass    setup +113.2 ps (SS), hold +25.4 ps (FF), 60 ps skew
clock-arrival       pass    clk mean 217.5 ps (SS)
ir-sweep            pass    8 offsets, worst VDD 1.6268 % (18.88 µm), worst
                            VSS 1.2498 % (49.20 µm)
equiv               pass    eqcheck: ECO netlist proved equal to the patched RTL
views-compare       FAIL    abstract equal; arcs missed, as section 6 gives
==================  ======  ===================================================

The IR sweep found the same worst offsets as for 1.1, so the feed points of
the configuration stand. Run 12 applied the release bars to this layout
(``--release``), and the record check compared its figures with the ones
this run wrote.

CI (``.ci/run``, which calls ``make ci``) passed on a clean clone of commit
2dcc4d1 with an empty HOME: 13 passed, 0 failed in 1,030 s. The 1.1 layout
stays buildable from its tag: ``make layout`` on a clean clone of ``v1.1``
rebuilt run 09's final DEF byte for byte (201 s with 4 threads), and its GDS
is equal to run 09's but for the dates in its header.

8. Found on the way
===================

- The first ECO layout had four new scan links with 0.3 to 7.5 ps of hold
  at FF in the sign-off, where the flow read 10 ps or more. The new flop's
  successor in the chain sat on a clock leaf that the clock reaches later.
  Every link out of a new flop now runs through a hold cell.
- The sign-off's equivalence check found the first select of ``u_pw[1]``
  wrong (section 1), and with the patched RTL synthesized without 1.1's
  choices it left 297 registers of the multipliers undecided. Both are
  fixed, and eqcheck proves the ECO netlist equal to the patched RTL.
- The ECO's new cells first had their bracket names unescaped, unlike the
  1.1 database, so the parasitics did not fit the netlist and the power, IR
  and parasitics checks failed. They are now named as 1.1's.

9. Not checked
==============

- The change list's search for the selects and for changed registers rests
  on random simulation; the proofs of the result are the equivalence checks.
- The saturation check of the bench runs in ``make eco-bench`` and CI, not
  in the sign-off's bench, coverage and mutant runs.
- The IR figures are estimates, as for 1.1, and cover the eight offsets of
  the sweep only.
