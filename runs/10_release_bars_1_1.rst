.. ------------------------------------------------------------------------------
.. 10_release_bars_1_1.rst    Release bars and record check of release 1.1
.. ------------------------------------------------------------------------------

===============================================
Run 10: release bars on the release 1.1 layout
===============================================

Run 09 wrote the record of release 1.1 with ``--record``, so its record
check did not compare, and it did not apply the release bars. Run 10 ran the
sign-off command alone, ``signoff run signoff/rbe.toml --release -j 4 -D
layout=build/rbe``, in the clean clone of run 09 after it was brought to
commit 0039fd0, which adds run 09's record and changes no input of the
layout. The layout folder was run 09's, with the locked limits beside the
clone. It took 2,099 s.

1. Result
=========

The sign-off command gave SIGNOFF PASS with the release bars, and the record
check compared every figure with ``runs/signoff.csv`` as run 09 wrote it.
Lines of the report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 1069 s
    PASS  ir           2 of 2 items passed, 1509 s
    PASS  drc          3 of 3 items passed, 2008 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report's ``release`` field is true. Setup slack (+18.4 ps at SS), hold
slack (+9.6 ps at FF), the IR drop (VDD 1.6263 %), power (124.3 mW), die
area (38,323 µm²) and the placed cells (86,092) equal run 09's.

2. What was not run
===================

Run 10 did not rebuild the layout or run the project's own checks; those ran
in run 09 on the same layout. The weaknesses of run 09 stand.
