.. ------------------------------------------------------------------------------
.. 04_signoff_pass.rst    Sign-off of the run 03 layout
.. ------------------------------------------------------------------------------

=====================================
Run 04: sign-off of the run 03 layout
=====================================

Run 04 ran the sign-off command in full on the same frozen layout as run 03
(commit 8dc5061, RTL frozen at 8463d3a), after the three pending rows under
which nothing failed were removed and run 03's figures were recorded in
``runs/signoff.csv``. It took 45 minutes with ``-j 4``.

1. Result
=========

Lines of the report::

    PASS  lvs          7 of 7 items passed, 319 s
    PASS  equiv        6 of 6 items passed, 587 s
    PASS  slack        39 of 39 items passed, 990 s
    PASS  ir           2 of 2 items passed, 1940 s
    PASS  drc          3 of 3 items passed, 2469 s
    PASS  mutants      2 of 2 items passed, 2582 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure matched the record of run 03. The project's own checks had
passed on this layout with run 03, and the three criteria of hand-off hold on
it together: the sign-off verdict, the Liberty models within 1 ps of full
timing at SS, TT and FF, and no north-south pin mismatch on the abstract LEF.

2. Not checked
==============

The weaknesses of run 03's record stand for this run too: the 0.04 % of VSS
margin at a row end, the estimated macro power, and the deck's sample of 85
of 425 windows.
