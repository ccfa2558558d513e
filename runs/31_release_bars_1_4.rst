.. ------------------------------------------------------------------------------
.. 31_release_bars_1_4.rst    Release bars on the release 1.4 layout
.. ------------------------------------------------------------------------------

==============================================
Run 31: release bars on the release 1.4 layout
==============================================

Run 31 ran the sign-off command alone, ``signoff run signoff/rbe.toml
--release -j 8 -D layout=build/rbe``, on the layout that run 30 built in its
clean clone, with the clone brought to commit 0bf35fb. Run 30's record in
``runs/signoff.csv`` equals run 26's, which that commit holds. It took
3,210 s (53 minutes), beside the deck runs of run 32. Lines of the report::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 973 s
    PASS  slack        36 of 36 items passed, 1286 s
    PASS  equiv        6 of 6 items passed, 1368 s
    PASS  gatesim      24 of 24 items passed, 2557 s
    PASS  rtl          7 of 7 items passed, 2870 s
    PASS  drc          3 of 3 items passed, 2883 s
    PASS  power        4 of 4 items passed, 2886 s
    PASS  mutants      2 of 2 items passed, 3019 s
    PASS  ir           2 of 2 items passed, 3191 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report (``report.json``) gives verdict PASS and release true. Every
figure equals run 30's (setup +18.8 ps at SS, hold +9.2 ps at FF,
69.96 mW). The mutant check gives the same three survivors as run 30.
``signoff/pending`` holds the unfinished full-die deck under the project's
own key, which names no check of the sign-off and so is not part of its
open list. The layout picture is run 30's, ``images/30_route.png``, drawn
from the same layout as run 26's.

.. image:: images/30_route.png
   :width: 420
