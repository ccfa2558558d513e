.. ------------------------------------------------------------------------------
.. 29_signoff_1_4.rst    Clean-checkout sign-off of release 1.4 on the fixed commit
.. ------------------------------------------------------------------------------

=============================================================
Run 29: clean-checkout sign-off of release 1.4, fixed commit
=============================================================

Run 29 ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` as one
command from a clean clone of commit e776406, with the locked limits beside
it, an empty build folder and an empty HOME. That commit holds the two
fixes that run 26's own checks called for: the ``VSS`` feed points of the
worst offset, and check-insertion on the model writer's rule (run 27). It
started at 01:05 and shared the machine with run 26, a CI run and the deck
runs of run 28.

1. Layout
=========

The rebuilt layout equals run 26's: the final DEF (SHA-256 908252bcf2c7…),
the GDS content (d2f59a88afa4…, dates cleared), the SS func and shift
models, the abstract and the netlist have the same hashes in both build
folders and in run 25's.

2. Own checks
=============

All 18 own checks passed::

    check-clock=pass check-floorplan=pass check-insertion=pass check-pins=pass
    check-sdc=pass check-seam=pass check-views=pass check-vt=pass
    clock-arrival=pass column-timing=pass compare-abstract=pass equiv=pass
    ir-sweep=pass mutant-proofs=pass power-idle=pass scan-sim=pass
    scan-window=pass xcheck=pass

    ir_sweep: PASS, 8 offsets, 0 failures
    Worst VDD: offset 18.88 um, 1.1119 % (7.01 mV) at clkbuf_0_clk (3.942, 80.19)
    Worst VSS: offset 9.04 um, 0.9011 % (5.68 mV) at clkbuf_leaf_110__020761_ (230.796, 83.7)
    check-insertion: PASS (48 arcs, worst 0.20 ps against the writer's rule)
    power: total 31.545 mW, limit 38.000 mW, PASS

The figures of every own check equal run 26's on the same layout.

3. Sign-off
===========

The sign-off command started after the own checks and had passed lock,
design, placement, structure, grid, crossings, equiv, lvs, bench, coverage,
electrical, parasitics, slack, corners, routing and macros when this
session closed. Its other checks (timing constraints, power, IR, gatesim,
DRC, mutants, rtl, goals, record) had no verdict, so run 29 gives no
sign-off verdict, and run 26 stays the SIGNOFF PASS of this layout.

4. Not run
==========

The sign-off command did not finish, and the release bars (``signoff run
--release``) were not run on this layout.
