.. ------------------------------------------------------------------------------
.. 08_release_bars.rst    Release sign-off with the locked limits compared
.. ------------------------------------------------------------------------------

====================================================
Run 08: release sign-off with the locked limits
====================================================

Run 07 signed off the design from a clean clone whose folder had no locked
limits beside it, so its lock check had nothing to compare. Run 08 repeated
``make signoff`` on a clean clone of commit 47ea5db (run 07's record, with
``signoff/pending`` empty) placed where the locked limits stand beside it,
with ``build`` linked to an empty folder under ``/var/cache`` and an empty
HOME. The sign-off command ran with ``--release``, which applies the release
bars and allows no open item, by ``make signoff CONFIG="signoff/rbe.toml
--release"``. It took 4,072 s (68 minutes), with a CI run beside it for part
of that time. Commit 47ea5db changes no input of a layout stage since 233a95a,
and the stage databases carry the same content digests as run 07's. The
layout picture is ``images/08_route.png``.

.. image:: images/08_route.png
   :width: 480

1. Result
=========

The sign-off command gave SIGNOFF PASS with the release bars, the lock check
passed, and the 12 own checks passed (``12 passed, 0 failed``). Lines of the
report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 1004 s
    PASS  ir           2 of 2 items passed, 1702 s
    PASS  drc          3 of 3 items passed, 2404 s
    PASS  mutants      2 of 2 items passed, 2471 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report's ``release`` field is true and it lists no check as not run.
Every figure of the report and of the own checks equals run 07's, run times
aside: setup
+22.4 ps at SS, hold +3.2 ps at FF, IR drop 1.5021 % on VDD and 1.2608 % on
VSS, power 125.4 mW, check-views worst 1.14 ps, 0.80 ps and 0.63 ps,
check-clock 241.7 ps and 28.6 ps, column timing +151.7 ps and +14.9 ps, and
the scan window held at SS, TT and FF.

2. Weaknesses
=============

The configuration lists no fault, so the release bars had no fault to run
and the faults check was not applicable. The weaknesses of run 07 stand, as
the layout is the same.
