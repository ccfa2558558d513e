.. ------------------------------------------------------------------------------
.. 26_first_signoff_1_4.rst    First clean-checkout sign-off of release 1.4
.. ------------------------------------------------------------------------------

====================================================
Run 26: first clean-checkout sign-off of release 1.4
====================================================

Run 26 ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` as one
command from a clean clone of commit 5c0d9f8, with the locked limits beside
it, an empty build folder and an empty HOME. It took 8,681 s on a machine
that ran other layouts and checks beside it. It rebuilt the layout of run 25
(the same handoff reference arrivals, 245.021 ps at SS), ran the 18 own
checks and the sign-off command.

1. Sign-off
===========

The sign-off gave SIGNOFF PASS with 28 checks passed and the goals of a
period of at most 0.666 ns and a workload power of at most 85 mW met::

    figures: bench_lane_cycles_per_pixel=512 synth_cells=74954 die_area_um2=38323 ...
      power_mw=69.956 period_ns=0.666 setup_slack_ns=0.018824 hold_slack_ns=0.009236 ...
    SIGNOFF PASS rbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 16 passed, 2 failed; sign-off: pass

The mutant check passed at 90 % over all modules and 100 % in control logic.
One of its survivors is new in release 1.4::

    survivor 9 (all): rtl/rbe_idle.sv:48: u_idle.hold_count[0] stuck at 0 in 'hold_count != '0'

It closes the idle gate one cycle early, which the sign-off's bench cannot
see at the ports. The gate check now holds the gate open in exactly the 9
cycles after each cycle of its open condition, which kills it (run 29's
record). The other two survivors are those of release 1.3.1, the
``group_written`` mutant (survivor 15) and the line-buffer ``request_bank``
mutant (survivor 31), both proved equivalent by ``make mutant-proofs``. This
record first named only the first of the two. The DRC check ran on 77
of 384 windows and found 51,719 markers in the 17 rules that stock blocks
break too, none in another.

2. Own checks
=============

Two own checks failed, and both were fixed before run 29:

- ``ir-sweep``: every offset stays far under 2 % (VDD 1.1119 % at
  18.88 µm, VSS 0.9011 % at 9.04 µm), but the worst ``VSS`` offset moved
  from 49.20 µm in release 1.3.1 to 9.04 µm, while the configuration still
  fed ``VSS`` from the 49.20 µm points::

      FAIL sources.VSS of signoff/rbe.toml are not the feed points of its worst offset 9.04 um
      ir_sweep: FAIL, 8 offsets, 1 failures

  ``make ir-sources`` rewrote them from this sweep (commit e776406).
- ``check-insertion``: the check of this commit still held the model arcs
  to the port registers and failed as in run 20. Run 27 found the model
  writer's rule, and the check on that rule passed on this layout (48 arcs,
  worst 0.20 ps).

The other 16 passed: check-clock (269.8 ps, 34.2 ps), check-vt (SLVT
14.2 %), check-views (worst 0.74 ps func, 1.91 ps shift), check-sdc,
check-pins, check-seam (920 shapes, 384 partners, no marker only in the
pair), check-floorplan (start utilization 64.1 %), scan-sim, xcheck,
scan-window, column-timing (+119.6 ps, +20.2 ps), clock-arrival, equiv,
compare-abstract (equal), mutant-proofs (6 proofs) and power-idle
(31.545 mW against 38 mW).

3. Against release 1.3.1
========================

======================================  ================  ================
Figure                                  Run 20 (1.3.1)    Run 26 (1.4)
======================================  ================  ================
Power at SS, workload (est.)            133.7 mW          69.96 mW
Clock network                           8.18 mW           6.95 mW
Sequential                              15.15 mW          14.22 mW
Combinational                           10.25 mW          10.21 mW
Macro (Liberty and stated)              100.11 mW         38.57 mW
Leakage within the above                3.78 mW           3.63 mW
Idle power, power-idle (est.)           119.1 mW          31.5 mW
Setup slack at SS                       +14.4 ps          +18.8 ps
Hold slack at FF                        +9.4 ps           +9.2 ps
Insertion delay, check-clock            252.5 ps          269.8 ps
Skew, check-clock                       24.3 ps           34.2 ps
IR drop, VDD and VSS (est.)             1.7495, 1.3410 %  1.1119, 0.9011 %
SLVT share                              17.1 %            14.2 %
Synthesized cells                       75,593            74,954
Placed cells                            86,934            87,782
Cell area                               14,280.9 µm²      14,272.5 µm²
Start utilization                       64.2 %            64.1 %
======================================  ================  ================

The idle figure of run 20 came from ``make power-idle`` on its layout, run
later, and the IR figures of run 26 are those of its sweep.
