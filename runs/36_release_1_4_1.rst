.. ------------------------------------------------------------------------------
.. 36_release_1_4_1.rst    One-command sign-off of release 1.4.1
.. ------------------------------------------------------------------------------

================================================
Run 36: one-command sign-off of release 1.4.1
================================================

Run 36 ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` as one
command from a clean clone of commit a578001, with the locked limits beside
it, an empty build folder and an empty HOME. That commit holds the mended
RTL of 3c0437f and the IR sources of its layout. It took 3,232 s (54
minutes), with the full-die deck run of run 37 on 6 threads beside it.

1. Layout
=========

The layout equals that of run 35: final DEF SHA-256 49abbdc2a154…, GDS
content c68dc5e9461c… (``scripts/gds_digest.py``, dates cleared). The
flow's figures are in run 34's table.

.. image:: images/36_route.png
   :width: 600

2. Own checks
=============

All 18 own checks passed (own checks: 18 passed, 0 failed). The IR sweep
now feeds the sign-off at the worst offsets of this layout::

    ir_sweep: PASS, 8 offsets, 0 failures
    Worst VDD: offset 49.20 um, 1.0340 % (6.51 mV) at clkbuf_0_clk (3.942, 88.29)
    Worst VSS: offset 29.52 um, 0.8832 % (5.56 mV) at clkbuf_leaf_150__020769_ (80.19, 51.84)
    check-clock: skew 40.2 ps (limit 60), arrivals 222.8 to 263.0 ps
    check-vt: SLVT share 15.3 % (limit 32 %)
    column-timing: worst setup slack 132.3 ps, u_lower/n_tready to u_upper/s_tready
    column-timing: worst hold slack 24.5 ps, u_upper/s_tdata[19] to u_lower/n_tdata[19]
    power: total 31.729 mW, limit 38.000 mW, PASS
    compare-abstract: PASS, equal (1 macro, 272 pins, 348 pin shapes, 479 obstruction shapes)
    equiv: final netlist proved equal to the RTL

The longest were the IR sweep (1,514 s), power-idle (737 s), check-seam
(446 s) and check-sdc (435 s). The models lay within 0.55 ps of full
timing in mode func and 3.17 ps in mode shift (limit 5 ps), and the clock
tree arcs within 0.19 ps of the writer's rule (limit 0.5 ps).

3. Sign-off
===========

The sign-off gave SIGNOFF PASS with 28 checks passed and the goals of a
period of at most 0.666 ns and a workload power of at most 85 mW met::

    figures: bench_lane_cycles_per_pixel=512 synth_cells=75191 die_area_um2=38323 core_area_um2=36280
      cell_area_um2=14208 wire_length_um=5.4952e+05 power_mw=70.342 period_ns=0.666
      setup_slack_ns=0.017616 hold_slack_ns=0.009623 timed_endpoints=79401 ...
    SIGNOFF PASS rbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 18 passed, 0 failed; sign-off: pass

The mutant check passed with the three survivors of release 1.4 (9, 15 and
31). The DRC check ran on 77 of the die's 384 windows and found 51,533
markers in the 17 rules that stock blocks break too, none in another. The
rtl check compared 2,041 of 63,489 points on 20,000 random cycles rather
than by proof, as in earlier releases.

4. Against release 1.4
======================

The figures of run 36 against run 30 are listed below.

======================================  ================  ================
Figure                                  Run 30 (1.4)      Run 36 (1.4.1)
======================================  ================  ================
Setup slack at SS                       +18.8 ps          +17.6 ps
Hold slack at FF                        +9.2 ps           +9.6 ps
Workload power (est.)                   69.96 mW          70.34 mW
Idle power (est.)                       31.55 mW          31.73 mW
Synthesized cells (sign-off)            74,954            75,191
Cell area                               14,273 µm²        14,208 µm²
Wire length                             556,563 µm        549,524 µm
Timed endpoints                         79,369            79,401
Clock check: latest arrival, skew       269.8, 34.2 ps    282.4, 40.2 ps
IR drop, VDD and VSS (est.)             1.11 %, 0.90 %    1.03 %, 0.88 %
Column timing, setup and hold           +119.6, +20.2 ps  +132.3, +24.5 ps
SLVT share                              14.2 %            15.3 %
======================================  ================  ================

The clock tree is a new build on a new placement: its mean late arrival at
SS moved from 233.4 to 245.0 ps (``make clock-arrival``), which the
Scapolite-RBE Integration Notes give the chip. The ``pclk`` tree has 185
sinks against 177, the eight new flops of the status receiver.

5. Not run
==========

The release bars (``--release``) and the full-die deck ran after this run,
as runs 37 and 38 record. The power was not split by group again.
