.. ------------------------------------------------------------------------------
.. 12_release_bars_1_2.rst    Release bars on the release 1.2 layout
.. ------------------------------------------------------------------------------

==============================================
Run 12: release bars on the release 1.2 layout
==============================================

Run 12 ran the sign-off command alone, ``signoff run signoff/rbe_eco.toml
--release -j 8``, on the layout that run 11 built in its clean clone, with
the clone brought to commit 9d0fbb0, which holds run 11's record in
``runs/signoff.csv`` and the open arc target in ``signoff/pending`` under a
key of the project's own. It took 1,330 s. Lines of the report::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 240 s
    PASS  slack        39 of 39 items passed, 224 s
    PASS  rtl          7 of 7 items passed, 1216 s
    PASS  ir           2 of 2 items passed, 1236 s
    PASS  drc          3 of 3 items passed, 1261 s
    PASS  mutants      2 of 2 items passed, 1321 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rbe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report gives release true. Every figure equals run 11's. The release
bars admit no open item of the sign-off's own checks, and the arc target of
the ECO is a project check that the sign-off does not judge, so it stays
open in ``signoff/pending`` and in the README. A first attempt of this run
stopped at the DRC check when the machine's disk ran full, and was repeated
after space was freed.
