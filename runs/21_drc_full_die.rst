.. ------------------------------------------------------------------------------
.. 21_drc_full_die.rst    Kit's DRC deck over the whole die
.. ------------------------------------------------------------------------------

=========================================
Run 21: kit's DRC deck over the whole die
=========================================

Run 21 ran ``make drc-full`` on the release GDS of 1.3.1 (the layout of
runs 17 and 20, final DEF 178a4b01…), at commit f7d1d83, as the chip asks:
the kit's KLayout deck once over the whole die, its markers to be counted by
rule and set beside the 15 rules that the sign-off's marker list names as
broken by stock blocks too. It did not finish, and the request stays open
in ``signoff/pending``.

1. What ran
===========

The deck ran in its own deep mode with 4 threads, beside the own checks and
the sign-off of run 20 and a CI run. It passed its first 44 rules in
33 minutes and then stayed in the latch-up rule ACTIVE.LUP.1, the 45th of
272, which grows every device's active by 30 µm and looks for taps in the
result. KLayout numbers the lines of the deck's macro text, which begins on
line 18 of the kit's file, so its line 186 is line 203 of the file. This
record first named the rule ACTIVE.W.2, line 186 of the file; run 28 found
the offset. After
8,416 s, with 24.8 GB in use, it was killed by the system for memory when
the release run (run 22) started beside it::

    "not_interacting" in: asap7.lydrc:186
    drc-full: FAIL

    Command terminated by signal 9
    8415.76 24780548

No marker database was written, so no rule was counted. An earlier attempt
on the release 1.3 GDS stayed in the same rule for over 50 minutes before
it was stopped. The deck of the seam check, on bands of 10 µm across the
die, passes that rule in under half a minute, so its time grows much
faster than the area.

2. What stands
==============

The sign-off's DRC check of run 20 ran the deck on 77 of the die's 384
windows and found no marker outside the 15 stock rules. The seam check ran
the whole deck over a band of 10 µm across the die on the merged pair and
on each instance. The rest of the die has not been seen by the deck, and the
macro rows at the north and south edges are the least likely to be drawn by
the sign-off.

3. Next
=======

The run needs the machine to itself and more memory than the 47 GB that it
shares, or the die split into bands with a border of 31 µm, the reach of the
deck's latch-up rule, each run alone.
