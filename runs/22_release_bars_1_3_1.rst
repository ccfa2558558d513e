.. ------------------------------------------------------------------------------
.. 22_release_bars_1_3_1.rst    Release bars on the release 1.3.1 layout
.. ------------------------------------------------------------------------------

================================================
Run 22: release bars on the release 1.3.1 layout
================================================

Run 22 ran the sign-off command alone, ``signoff run signoff/rbe.toml
--release -j 8 -D layout=build/rbe``, on the layout that run 20 built in its
clean clone, with the clone brought to commit 2989178, which holds run 20's
record in ``runs/signoff.csv``. It took 2,360 s (39 minutes). Lines of the report::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 309 s
    PASS  equiv        6 of 6 items passed, 314 s
    PASS  slack        39 of 39 items passed, 1353 s
    PASS  power        4 of 4 items passed, 1434 s
    PASS  gatesim      24 of 24 items passed, 1940 s
    PASS  rtl          7 of 7 items passed, 2036 s
    PASS  ir           2 of 2 items passed, 2149 s
    PASS  drc          3 of 3 items passed, 2284 s
    PASS  mutants      2 of 2 items passed, 2348 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report gives release true. Every figure equals run 20's (setup
+14.4 ps at SS, hold +9.4 ps at FF, 133.7 mW). ``signoff/pending`` holds the insertion arc miss and the
unfinished full-die deck under the project's own keys, which name no check
of the sign-off and so are not part of its open list. The layout picture is
run 20's, ``images/20_route.png``.
