.. ------------------------------------------------------------------------------
.. 38_release_bars_1_4_1.rst    Release bars on the release 1.4.1 layout
.. ------------------------------------------------------------------------------

=================================================
Run 38: release bars on the release 1.4.1 layout
=================================================

Run 38 ran ``signoff run signoff/rbe.toml --release -j 8 -D
layout=build/rbe`` in the clean clone of run 36, brought to commit 0255351,
which holds run 36's figures in ``runs/signoff.csv``, with an empty HOME
and the locked limits beside it. The layout was run 36's, not rebuilt. It
took 1,305 s, with a CI run beside it for its first five minutes.

The sign-off compared the locked limits and the recorded figures::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lane_cycles_per_pixel=512 synth_cells=75191 ... power_mw=70.342 period_ns=0.666
      setup_slack_ns=0.017616 hold_slack_ns=0.009623 timed_endpoints=79401 ...
    SIGNOFF PASS rbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``"release": true``. The mutant check drew the release
sample and caught 27 of 30 mutants (90 %, at least 85), with 2 set aside.
The figures equal run 36's.

The own checks are not part of this command. They passed in run 36 on the
same layout.
