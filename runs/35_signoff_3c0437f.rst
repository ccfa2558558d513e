.. ------------------------------------------------------------------------------
.. 35_signoff_3c0437f.rst    First sign-off run of the mended RTL
.. ------------------------------------------------------------------------------

==============================================
Run 35: first sign-off run of the mended RTL
==============================================

Run 35 ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` from a
clean clone of commit 3c0437f, with the locked limits beside it, an empty
build folder and an empty HOME. It laid the final RTL out and ran the 18
own checks in 35 minutes. 17 passed and the IR sweep failed, so the run was
stopped before the sign-off command.

1. Layout
=========

The flow's figures of the layout at its ECO stage are in run 34's table:
setup +12.6 ps at SS, hold +9.8 ps at FF, no overflow after global route,
0 router DRC markers and 75,208 synthesized cells. The final DEF has the
SHA-256 49abbdc2a154….

2. IR sweep
===========

The sweep ran the sign-off's IR check at each of the eight bump offsets of
the column. Every offset stayed below 2 %, but the worst offsets moved::

    Worst VDD: offset 49.20 um, 1.0340 % (6.51 mV) at clkbuf_0_clk (3.942, 88.29)
    Worst VSS: offset 29.52 um, 0.8832 % (5.56 mV) at clkbuf_leaf_150__020769_ (80.19, 51.84)
    FAIL sources.VDD of signoff/rbe.toml are not the feed points of its worst offset 49.20 um
    FAIL sources.VSS of signoff/rbe.toml are not the feed points of its worst offset 29.52 um
    ir_sweep: FAIL, 8 offsets, 2 failures

The sign-off configuration still fed the IR check at release 1.4's worst
offsets (18.88 µm for VDD and 9.04 µm for VSS), so the sign-off would have
checked an offset that is not the worst. ``make ir-sources`` rewrote the
sources from this DEF and the sweep's offsets (commit a578001), and run 36
ran the sign-off again from a clean clone of that commit.

3. Other own checks
===================

The other 17 own checks passed. Some of their lines are below; run 36
repeats them on the same layout.

::

    check-clock: insertion delay 282.4 ps (limit 380) at pp_ram.u_macro/rclk
    check-clock: skew 40.2 ps (limit 60), arrivals 222.8 to 263.0 ps
    check-vt: SLVT share 15.3 % (limit 32 %)
    column-timing: worst setup slack 132.3 ps, u_lower/n_tready to u_upper/s_tready
    column-timing: worst hold slack 24.5 ps, u_upper/s_tdata[19] to u_lower/n_tdata[19]
