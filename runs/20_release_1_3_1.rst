.. ------------------------------------------------------------------------------
.. 20_release_1_3_1.rst    Sign-off of release 1.3.1 from a clean checkout
.. ------------------------------------------------------------------------------

=======================================================
Run 20: sign-off of release 1.3.1 from a clean checkout
=======================================================

Run 20 ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` as one
command from a clean clone of commit d940db9, with the locked limits beside
it, an empty build folder and an empty HOME. It took 6,734 s. It
synthesized the RTL, laid it out to GDS with the seam keep-out of run 17,
wrote the views, ran the 17 own checks in three lanes and then the sign-off
command, which gave SIGNOFF PASS. The own checks passed but for
check-insertion, the listed miss. The record that it wrote is
``runs/signoff.csv``.

.. image:: images/20_route.png
   :width: 480

The final DEF has the SHA-256 178a4b011bbc8a199cf5… and the GDS content
cd4510dfb3e262623d15…, the same as the layout that run 17 built in another
folder. Both differ from release 1.3's (run 16) by the keep-out alone.

1. Own checks
=============

The own checks ran in three lanes side by side with the full-die deck of
run 21 and a CI run on the machine. Their summary lines, shortened from the
log, are listed below with the time of each in seconds.

==================  ========  ==========================================================
Check               Time (s)  Summary
==================  ========  ==========================================================
ir-sweep            3,277     8 offsets, VDD 1.7495 % at 18.88 µm, VSS 1.3410 % at
                              49.20 µm, 133.7 mW, PASS
check-seam          1,194     920 shapes within 1 µm, 384 meet their partner, 0 deck
                              markers only in the pair, PASS
mutant-proofs       206       5 passed, 0 failed
scan-sim            78        4 passed, 0 failed
xcheck              11        2 passed, 0 failed
check-floorplan     8         21 passed, 0 failed (start utilization 64.2 %)
check-views         399       worst 0.75 ps (func), 2.54 ps (shift), PASS
check-insertion     168       19 arcs over 5 ps or 2 %, FAIL (listed)
check-pins          5         272 pins, 75 pairs, 120 west pins on the grid, PASS
check-sdc           957       0.00 ps for every clock and direction, PASS
check-clock         6         insertion 252.5 ps, skew 24.3 ps, PASS
check-vt            6         SLVT 17.1 %, PASS
scan-window         384       held at every corner, worst 572.9 ps
column-timing       1         setup +136.5 ps, hold +18.5 ps, 75 crossings, PASS
clock-arrival       232       SS clk mean 228.2 ps, skew 24.6 ps without derates
equiv               42        final netlist proved equal to the RTL
compare-abstract    0         equal to 1.2's (272 pins, 479 obstruction shapes)
==================  ========  ==========================================================

check-insertion failed on the clock tree arcs of the models, as in run 18,
and is listed in ``signoff/pending``. Its worst lines::

    check-insertion: func SS clk  min rise: model  199.35 ps at  22.7 ps, layout  212.75 ps over 302 port registers, difference -13.40 ps (limit 5.00) FAIL
    check-insertion: shift SS clk  min rise: model  199.35 ps at  22.7 ps, layout  205.93 ps over 329 port registers, difference  -6.58 ps (limit 5.00) FAIL

The worst difference of check-views in each mode, corner and condition is
listed below (ps, model less layout).

======  ======  ===========================  ============================
Mode    Corner  Constraints                  60 ps, 16 fF
======  ======  ===========================  ============================
func    SS      +0.43 (``prdata[26]``)       −0.21 (``prdata[24]``)
func    TT      −0.50 (``pready``)           −0.75 (``pready``)
func    FF      +0.49 (``s_tdata[42]``)      −0.54 (``pready``)
shift   SS      −2.10 (``scan_out[15]``)     −2.54 (``scan_out[15]``)
shift   TT      −1.28 (``scan_out[15]``)     −1.67 (``scan_out[15]``)
shift   FF      +1.00 (``scan_out[11]``)     −0.98 (``scan_out[15]``)
======  ======  ===========================  ============================

2. Sign-off
===========

The sign-off command gave SIGNOFF PASS with the lock check comparing the
locked limits beside the clone and the goal of a period of at most 0.666 ns
met. Lines of its report::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 409 s
    PASS  slack        39 of 39 items passed, 885 s
    PASS  bench        16 of 16 items passed, 1496 s
    PASS  power        4 of 4 items passed, 1973 s
    PASS  ir           2 of 2 items passed, 2244 s
    PASS  rtl          7 of 7 items passed, 2317 s
    PASS  drc          3 of 3 items passed, 2317 s
    PASS  mutants      2 of 2 items passed, 2390 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS rbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS is ``u_dw[2].u_lane.entry_pixel[4][2]`` to
``u_dw[2].u_lane.product[4][14]`` (+14.4 ps), and the worst hold is +9.4 ps
at FF. The DRC deck ran on 77 of 384 windows and found 50,516 markers in the
15 rules that stock blocks break too (GATE.S.1, LIG.S.4-5, M1.S.2, M4.S.3,
M4.S.4, M4.S.5, M5.S.5, M5.W.2, V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2,
V5.M6.AUX.2, V6.M7.AUX.2, V7.M8.AUX.2) and none in another. The power check
gives 133.7 mW at SS on the workload run, of which the clock network
8.18 mW, the sequential cells 15.15 mW, the combinational cells 10.25 mW and
the macros 100.11 mW, with 3.78 mW of leakage within them. The rtl check
rests 2,066 of 63,419 compare points on random cycles, as in 1.3.

3. Against release 1.3
======================

The figures that moved against run 14 are listed below.

======================================  ================  ================
Figure                                  Run 14 (1.3)      Run 20 (1.3.1)
======================================  ================  ================
Setup slack at SS                       +16.9 ps          +14.4 ps
Hold slack at FF                        +9.7 ps           +9.4 ps
Placed cells                            86,947            86,934
Cell area                               14,270.6 µm²      14,280.9 µm²
Wire length                             561,324 µm        562,612 µm
SLVT share                              16.1 %            17.1 %
Insertion delay, check-clock            252.8 ps          252.5 ps
Skew, check-clock                       24.7 ps           24.3 ps
IR drop, VDD and VSS (est.)             1.7489, 1.3406 %  1.7495, 1.3410 %
Power at SS (est.)                      133.5 mW          133.7 mW
Column timing, setup and hold           +128.9, +19.9 ps  +136.5, +18.5 ps
Scan window, worst slack                571.1 ps          572.9 ps
DRC stock markers (77 windows)          49,761            50,516
======================================  ================  ================

4. Not checked
==============

The full-die deck is run 21. The own checks ran on a loaded machine, so
their times are longer than alone. The record check was not applicable, because the run wrote the record; run 22 compares it.
