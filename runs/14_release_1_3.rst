.. ------------------------------------------------------------------------------
.. 14_release_1_3.rst    Sign-off of release 1.3 from a clean checkout
.. ------------------------------------------------------------------------------

============================================================
Run 14: sign-off of release 1.3, the 1.5 GHz grade
============================================================

Run 14 ran ``make signoff SIGNOFF_ARGS=--record`` as one command on a clean
clone of commit dcc44b9, placed where the locked limits stand beside it,
with ``build`` linked to an empty folder under ``/var/cache`` and an empty
HOME. The design at that commit is the release 1.2 RTL, folded into
``rtl/`` at 8a6e39e, with ``clk`` at 0.666 ns in the design description and
the constraints (d2fde2c). The run synthesized the RTL, laid it out to GDS
with the flow of release 1.2 unchanged, wrote the views, ran the project's
14 own checks and the sign-off command. It took 9,589 s: the layout and views about 23 minutes, the own checks about
70 minutes and the sign-off command 66 minutes. The routed layout is
``images/14_route.png``.

.. image:: images/14_route.png
   :width: 480

The flow's figures equal run 13's (setup +12.2 ps after routing and
+12.2 ps after the ECO stage at SS, hold +10.0 ps at FF, overflow 0, 86,947
placed cells), since the commits between them change documents and reports
only and the flow repeats at 8 threads. Run 13's database was not kept, so
the two DEFs were not compared byte for byte.

1. Own checks
=============

All 14 passed. Their summary lines::

    === scan-sim          4 passed, 0 failed
    === xcheck            2 passed, 0 failed
    === check-floorplan   21 passed, 0 failed (start utilization 64.2%)
    check-views: SS worst -1.07 ps, TT -0.91 ps, FF +0.89 ps (limit 5.00), PASS
    check-pins: 272 pins, 75 pairs, 120 west pins on the grid, 78 straps, 0.0000 um2 open, PASS
    check-sdc: clk moves by 17.71 ps at SS against the committed constraints, PASS
    check-clock: insertion delay 252.8 ps (limit 380), skew 24.7 ps (limit 60), PASS
    check-vt: SLVT share 16.1 % (limit 32 %), PASS
    scan-window: the window of 3.5 to 5.0 ns holds at every corner (worst 571.1 ps)
    column-timing: worst setup slack 128.9 ps, u_upper/s_tvalid to u_lower/n_tvalid
    column-timing: worst hold slack 19.9 ps, u_upper/s_tdata[35] to u_lower/n_tdata[35]
    clock-arrival: SS clk mean 228.3 ps, skew 25.1 ps without derates
    Worst VDD: offset 18.88 um, 1.7489 % (11.00 mV) at pp_ram.u_macro (103.648, 78.72)
    Worst VSS: offset 49.20 um, 1.3406 % (8.45 mV) at pp_ram.u_macro (103.648, 78.72)
    ir_sweep: PASS, 8 offsets, 0 failures
    equiv: final netlist proved equal to the RTL
    compare-abstract: PASS, equal (1 macro, 272 pins, 348 pin shapes, 479 obstruction shapes)

The lines are shortened from the log; the check-views, check-pins, check-sdc
and clock-arrival lines sum up several lines each. The IR sweep ran its
eight offsets in two rounds of four (1,296 to 1,368 s each).

2. Sign-off
===========

The sign-off command gave SIGNOFF PASS, with the lock check comparing the
locked limits beside the clone and the goal of a period of at most 0.666 ns
met. It took 3,986 s at 4 jobs. Lines of the report::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  lvs          7 of 7 items passed, 471 s
    PASS  crossings    5 of 5 items passed, 571 s
    PASS  equiv        6 of 6 items passed, 1449 s
    PASS  slack        39 of 39 items passed, 1560 s
    PASS  power        4 of 4 items passed, 1689 s
    PASS  ir           2 of 2 items passed, 2045 s
    PASS  bench        16 of 16 items passed, 2064 s
    PASS  exceptions   3 of 3 items passed, 2735 s
    PASS  rtl          7 of 7 items passed, 3232 s
            note: not a full proof: 2066 of 63419 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 3395 s
    PASS  drc          3 of 3 items passed, 3883 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
            note: 49761 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3985 s
            note: survivor 14 (all): rtl/rbe_pp.sv:66 ...
            note: survivor 30 (all): rtl/rbe_lbuf.sv:136 ...
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=75593 die_area_um2=38323 cell_area_um2=14271 power_mw=133.54
             period_ns=0.666 setup_slack_ns=0.016879 hold_slack_ns=0.009675
    SIGNOFF PASS rbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv`` with ``--record``, and the
file was committed as the run wrote it. The exceptions check names the two
exceptions inside one clock at lines 94 and 95 of the shift constraints as
needing the project's proof or assertion, as in earlier releases; they are
unchanged since 1.2. The make command ended with ``15 passed, 0 failed``.

3. Before and after
===================

The figures of release 1.2 (run 11) and of release 1.3 (run 14) are listed
below.

=========================================  ======================  ======================
Figure                                     Run 11 (1.2, 714 ps)    Run 14 (1.3, 666 ps)
=========================================  ======================  ======================
Setup slack, SS, every mode                +18.4 ps                +16.9 ps
Hold slack, FF, every mode                 +9.6 ps                 +9.7 ps
SLVT share of cells                        10.8 %                  16.1 %
Synthesized cells (sign-off)               74,992                  75,593
Placed cells                               86,319                  86,947
Start utilization                          64.1 %                  64.2 %
Power, workload, SS (est.)                 124.4 mW                133.5 mW
Static IR drop, VDD, worst offset (est.)   1.6268 % (18.88 µm)     1.7489 % (18.88 µm)
Static IR drop, VSS, worst offset (est.)   1.2498 % (49.20 µm)     1.3406 % (49.20 µm)
Clock insertion delay, SS (check-clock)    245.1 ps                252.8 ps
Clock skew, SS (check-clock)               31.8 ps                 24.7 ps
Column timing, setup SS / hold FF          +113.2 / +25.4 ps       +128.9 / +19.9 ps
Core chains, ``pclk`` chain                1,295 to 1,303, 165     1,296 to 1,297, 165
Liberty models against full timing         1.08 / 0.97 / 0.80 ps   1.07 / 0.91 / 0.89 ps
=========================================  ======================  ======================

The 1.2 synthesized cells are those of the patched RTL that the ECO
synthesized (run 11); its start utilization is that of the same RTL
synthesized at 0.714 ns in run 13. The setup slack is 1.5 ps below 1.2's at
a period 48 ps shorter: synthesis at the new period and the flow's repair
took the SLVT share from 10.8 % to 16.1 % and added 628 placed cells, within
the area budget (start utilization 64.2 % against 63 ± 1.5 %).

4. Worst paths
==============

The five worst setup paths at SS and hold paths at FF of the sign-off, mode
func, are listed below with their slack in ps.

=====  ======  =================================================  =================================================
Check  Slack   Startpoint                                         Endpoint
=====  ======  =================================================  =================================================
setup   +16.9  ``u_dw[2].u_lane.entry_pixel[4][1]``               ``u_dw[2].u_lane.product[4][14]``
setup   +18.3  ``u_dw[2].u_lane.entry_tap[5][1]``                 ``u_dw[2].u_lane.product[5][14]``
setup   +18.4  ``u_dw[2].u_lane.entry_pixel[6][3]``               ``u_dw[2].u_lane.product[6][14]``
setup   +18.7  ``u_dw[3].u_lane.entry_tap[3][1]``                 ``u_dw[3].u_lane.product[3][14]``
setup   +18.8  ``u_pw[2].u_lane.shadow_residual[0][1]``           ``u_pw[2].u_lane.residual_product[21]``
hold     +9.7  ``u_pw[2].u_lane.product[2][0]``                   ``u_pw[2].u_lane.entry_weight[2][3]``
hold     +9.8  ``u_pw[3].u_lane.total_scale[15]``                 ``u_pw[3].u_lane.total_scale[11]``
hold     +9.9  ``u_dw[3].u_lane.entry_pixel[0][4]``               ``u_dw[3].u_lane.entry_tap[0][7]``
hold    +10.1  ``u_dw[1].u_lane.product[0][2]``                   ``u_dw[0].u_lane.entry_tap[2][4]``
hold    +10.2  ``u_dw[1].u_lane.u_requant.product[2][15]``        ``u_dw[1].u_lane.u_requant.product[1][19]``
=====  ======  =================================================  =================================================

The worst setup paths are the tap and weight products of the lanes, the
wall that run 13 found after placement; 1.2's worst was the depthwise
requantizer's round stage (+18.4 ps at 714 ps). The worst hold paths are
scan links, from a flop's output to the scan input of the next in its
chain, which the scan flop checks in every mode. The ECO stage's hold
repair, with the margin of 1.2, leaves them about 10 ps.

5. Views and models
===================

The abstract equals 1.2's committed abstract (``make compare-abstract``),
and the pin order view equals the rebuilt 1.2 view byte for byte. The
Liberty models were written one corner per session, from constraints
without the input drivers, and lie within 1.07 ps (SS), 0.91 ps (TT) and
0.89 ps (FF) of full timing with the drivers (check-views).

Each port arc was compared with the 1.2 models, rebuilt from a clean clone
of aa2f214 (final DEF, abstract and models equal to run 11's), as
information: release 1.3 has no target on them. The worst difference of
each port group, new minus old, with the share of the 5 ps or 2 %
allowance that the comparison uses and the values outside it::

                    SS arcs (ps)  SS load (fF)  TT arcs (ps)  TT load (fF)  FF arcs (ps)  FF load (fF)  misses
    clk              -47.27 338%    +0.75 749%   -20.03 197%    +0.75 749%   -11.62 140%    +0.75 749%      91
    irq              -13.54 271%    +0.24 235%    -8.51 170%    +0.24 235%    -5.93 119%    +0.24 235%     468
    n_tdata         -94.56 1891%   +1.33 1327%  -69.29 1386%   +1.33 1330%   -46.71 934%   +1.33 1333%   34780
    n_tlast          +15.08 302%    -0.01   7%    +8.05 161%    -0.01   7%    -6.72 134%    -0.01   7%     384
    n_tready       -151.97 1542%    +0.65 647%  -98.66 1476%    +0.65 647%  -69.62 1392%    +0.65 647%     854
    n_tuser          +47.93 959%    -0.63 631%   +27.61 552%    -0.63 631%   -15.62 312%    -0.63 631%    3976
    n_tvalid         -47.91 958%    -0.28 275%   -31.68 634%    -0.28 275%   -22.81 456%    -0.28 275%     701
    paddr            +71.84 677%    -0.38 378%   +48.03 695%    -0.39 392%   +34.62 692%    -0.41 413%    5905
    pclk             +77.66 547%    -0.33 326%   +48.08 493%    -0.33 326%   +36.13 501%    -0.33 326%      27
    penable          -25.91 324%    -0.28 283%   -22.52 413%    -0.30 297%   -19.93 399%    -0.32 318%     429
    prdata           -36.95 739%    -0.61 614%   -23.37 467%    -0.61 614%   -15.89 318%    -0.61 614%    7655
    pready            -7.33 147%    -0.00   2%    -4.54  91%    -0.00   2%    -3.06  61%    -0.00   2%      50
    presetn           +1.77  35%    +0.01  12%    +1.58  32%    +0.01  12%    +1.33  27%    +0.01  12%       0
    psel             -30.33 607%    -0.43 428%   -18.71 374%    -0.44 442%   -16.75 335%    -0.46 463%     661
    pslverr           -2.82  56%    -0.07  68%    -1.87  37%    -0.07  68%    -2.07  39%    -0.07  68%       1
    pwdata         +105.32 2106%    -0.78 784%  +66.54 1331%    -0.80 798%   +39.60 792%    -0.82 819%   21248
    pwrite          +79.48 1347%    -0.16 160%   +48.03 961%    -0.17 174%   +35.01 700%    -0.19 195%     635
    rst_n            -27.08 542%    +0.71 710%   -18.93 379%    +0.76 758%   -15.06 301%    +0.83 833%     284
    s_tdata          +60.46 833%   -3.46 3456%   +30.97 619%   -3.46 3456%   -21.92 438%   -3.46 3456%   13700
    s_tlast          -16.28 224%    -0.57 568%   -10.50 195%    -0.57 568%    -8.29 165%    -0.57 568%     324
    s_tready        -92.46 1849%    +0.83 830%  -65.48 1310%    +0.90 899%   -45.27 905%   +1.01 1006%     749
    s_tuser          +59.65 821%    +0.37 373%   +30.44 609%    +0.37 373%   -20.32 406%    +0.37 373%    2490
    s_tvalid       -147.33 1480%    +0.91 905%  -93.49 1377%    +0.91 905%  -63.86 1260%    +0.91 905%     895
    scan_en           +0.22   3%   -1.03 1027%    +0.24   4%   -1.12 1123%    +0.27   4%   -1.28 1276%      21
    scan_in           +0.35   5%    -0.73 732%    +0.36   6%    -0.75 746%    +0.37   6%    -0.77 767%     285
    scan_mode         +0.00   0%    -0.05  51%    +0.00   0%    -0.06  59%    +0.00   0%    -0.07  68%       0
    scan_out          +0.00   0%   +1.36 1357%    +0.00   0%   +1.36 1357%    +0.00   0%   +1.36 1357%     315

The comparison reports FAIL against the allowance, which is 1.2's ECO
target and not a target of 1.3.

The chain ports move most, since the cells behind them are new. The
``clk`` and ``pclk`` figures are the minimum period arcs (``clk`` 699.7 to
652.4 ps at SS, ``pclk`` 710.2 to 787.9 ps), and the ``clk`` insertion arcs
move by +5.4 ps (latest) and +12.3 ps (earliest) at SS.

The model writer chooses the load points of each table: of the 904
load-indexed tables at SS, 70 hold the eight points of the cells' grid and
the others 3 to 7, counted from the model file (1.2: 83 of 904). The
writer's only options are the scene, the library name and the cell name, so
no setting gives the full grid, and the tables stand as written.

The chains were stitched by location again and are balanced to one flop:
1,296 or 1,297 scan flops in each ``clk`` chain and 165 in the ``pclk``
chain (``make compare-scan-lengths`` against 1.2's chain list: 14 of 16
chains differ, chain 8 by −6).

6. What was not run
===================

The full sign-off ran once on this layout. Chip-level DRC with the
abstract, routing to the west pins of a stacked column and timing of the
scan ports in the models were not run, as in 1.2.
