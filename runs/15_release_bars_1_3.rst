.. ------------------------------------------------------------------------------
.. 15_release_bars_1_3.rst    Release bars on the release 1.3 layout
.. ------------------------------------------------------------------------------

==============================================
Run 15: release bars on the release 1.3 layout
==============================================

Run 15 ran the sign-off command alone, ``signoff run signoff/rbe.toml
--release -j 8 -D layout=build/rbe``, on the layout that run 14 built in its
clean clone, with the clone brought to commit 36237f9, which holds run 14's
record in ``runs/signoff.csv``. It took about 37 minutes. Lines of the
report::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 453 s
    PASS  bench        16 of 16 items passed, 764 s
    PASS  slack        39 of 39 items passed, 785 s
    PASS  power        4 of 4 items passed, 1688 s
    PASS  rtl          7 of 7 items passed, 1915 s
    PASS  ir           2 of 2 items passed, 2025 s
    PASS  gatesim      24 of 24 items passed, 2128 s
    PASS  drc          3 of 3 items passed, 2136 s
    PASS  mutants      2 of 2 items passed, 2228 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report gives release true. Every figure equals run 14's (setup
+16.9 ps at SS, hold +9.7 ps at FF, 133.5 mW). ``signoff/pending`` is
empty. The layout picture is run 14's, ``images/14_route.png``.
