.. ------------------------------------------------------------------------------
.. 28_drc_bands.rst    Kit's DRC deck over the die in bands
.. ------------------------------------------------------------------------------

============================================
Run 28: kit's DRC deck over the die in bands
============================================

The kit's DRC deck did not finish over the whole die in run 21. This run
cut the release GDS of 1.3.1 into bands across the die with ``make
drc-bands`` (``scripts/drc_bands.py`` as in commit e5a6d87), ran the deck
on bands one or two at a time and counted the markers of each band's core.
The GDS is the rebuild of 1.3.1 in a folder of its own (final DEF
178a4b011bbc8a199cf5…, GDS content cd4510dfb3e262623d15…, those of run 20).
One band of the eight finished, in 186 minutes on one thread. At that rate
the eight bands need more than a day on two threads, so the whole die was
not run band by band and the chip's request stays open.

1. Stalled rule of run 21
=========================

KLayout numbers the lines of the deck's macro text, which begins on line 18
of the kit's file. Line 186 of the text, where run 21 stayed, is the first
of the two ACTIVE.LUP.1 lines and not ACTIVE.W.2. The operations that the
band logs give for that line are those of the latch-up rule::

    "sized" in: asap7.lydrc:186
    "not_interacting" in: asap7.lydrc:186

ACTIVE.W.2 is line 169 of the text and took 44 s on a band of 82 µm in
deep mode. The latch-up rule grows every device's active by 30 µm, merges
the result and looks for taps in it. Every device overlaps the grown shapes
of all devices within 60 µm, so its work grows much faster than the area.
It is also the rule with the widest reach, which sets the band border.

2. Band size and border
=======================

The distances in the deck's rules were read from its text. The widest
reach is the 30 µm of ACTIVE.LUP.1, and the border is 31 µm, as for the
full-die tiles of ``make drc-full``. The other distances of more than 1 µm
are listed below with the reason that they do not reach further.

================  ==========  =================================================
Rule              Distance    Reach
================  ==========  =================================================
ACTIVE.LUP.1      30 µm       30 µm, sets the border
M8.W.5, M9.W.5    2 × 1 µm    2 µm, two shrinks of 1 µm
GATE.AUX.2        1 mm        the gate is grown 1 mm up and down and then ANDed
                              with the gate again, so the result is the gate's
                              own polygons (none with a hole on band_00)
ACTIVE.AUX.3      1 mm        a notch within one active polygon, at most
                              0.081 µm tall on band_00
LISD, LIG, M1 to  100 mm      edge length ranges, not distances
M3, M8, M9
================  ==========  =================================================

Spacing rules reach 1 µm at most (M8.S.8, M9.S.8). The deck's own tile
settings (1 mm tiles, 1 µm border) are not rule distances.

The bands are 20 µm high across the full width of 239.76 µm, eight of them,
the last 19.84 µm. Each band's GDS holds its core grown by the border,
clipped out of the top cell. The regions of bands 2 to 5 are 82 µm high,
those of bands 1 and 6 71 µm and those of the edge bands 0 and 7 51 µm. A
marker counts in the band whose core holds the centre of its box. The cut
at the region's edge gives markers of its own. On band_00 they lie within 0.04 µm of the cut at y = 51 µm, in 15
rules outside the stock list (WELL.GATE.EX.2 4,320, SDT.W.3 2,236, V0.W.1
1,056, M1.W.1 886 and others), 31 µm from the core, and none was counted.

3. Band runs
============

The table below gives every band run, each with the deck as the kit has it.
Deep mode is the deck's own, and flat runs the band in one tile of the
deck's 1 mm (``DRC_BAND_TILE=1000``), which keeps it on one thread.

=====  ==========  ======  ===============  ===========================  ========  =======
Run    Band        Region  Mode, threads    Result                       Time (s)  Peak GB
=====  ==========  ======  ===============  ===========================  ========  =======
a      03, 60-80   82 µm   deep, 2          stopped at the 20 min limit     1,202     4.28
                                            in GATE.S.1
b      03, 60-80   82 µm   deep, 1          stopped for memory in           6,782    14.01
                                            ACTIVE.LUP.1 (entered at
                                            2,189 s)
b      04, 80-100  82 µm   deep, 1          stopped when the two bands      3,543     7.26
                                            passed 14 GB together, in
                                            ACTIVE.LUP.1 (entered at
                                            2,144 s)
c      00, 0-20    51 µm   deep, 2          stopped by hand after 2 min        --       --
                                            to run it flat
d      00, 0-20    51 µm   flat, 1          done                           11,159     2.73
e      01, 20-40   71 µm   flat, 1          stopped by hand in              7,901     4.34
                                            GCUT.GATE.EX.1, past
                                            ACTIVE.LUP.1
=====  ==========  ======  ===============  ===========================  ========  =======

Runs b ran the two bands side by side, and run e ran beside run d for its
first 56 minutes. The machine was shared with layout and sign-off runs
throughout. In deep mode the latch-up rule grew by about 3 GB in 20
minutes until it was stopped. In flat mode it passed on band_00 in 478 s
and 614 s for its two lines, and on band_01 in 2,201 s and 3,494 s. Run e
was stopped after 132 minutes, at the rule that band_00 reached after 28
minutes, because its remaining rules would have taken about four hours
more. Up to the latch-up rule flat mode was no slower than deep mode (9 and
20 minutes on band_00 and band_01 against 36 minutes deep on band_03).
Past it, the enclosure checks of the vias take long flat (943 s for one
check of V1 on band_00), which makes band_00 take 186 minutes. Deep mode
never got that far on a band, so the modes were not compared there.

4. Markers by rule
==================

Run d gives the markers of band_00's core (0 to 20 µm, the south macro row
and the rows above it) beside the 15 stock rules::

    band_00      0.00-239.76      0.00-20.00           done    11159     2.73    137444     48162
    drc-bands: 48162 markers in 12 rules, 48162 of them in 12 of the 15 stock rules

The table below gives them by rule. No rule outside the stock list has a
marker in the core.

=============  =======  =============  =======
Rule           Markers  Rule           Markers
=============  =======  =============  =======
GATE.S.1       0        M5.W.2         0
LIG.S.4-5      1,307    V0.S.1         12
M1.S.2         1,491    V1.S.4         0
M4.S.3         10       V2.M3.AUX.2    1,441
M4.S.4         6        V4.M5.AUX.2    14,914
M4.S.5         194      V5.M6.AUX.2    12,223
M5.S.5         52       V6.M7.AUX.2    6,144
                        V7.M8.AUX.2    10,368
=============  =======  =============  =======

The stock list of the sign-off is not on this machine. The judge read a
scratch list of the 15 rules that run 20 names, each given with the die's
box in place of a marker box, since the judge reads only the rule. The deck
names its M1.S.2 markers with a blank category and the rule at the head of
the description. The full-die judge counted them under the blank name,
which would have failed a finished run, and both judges now take the rule
from the description.

5. Bad inputs
=============

The judge was run on these inputs, and each gave FAIL:

- band_00's report with one added marker of V9.AUX.1 at (120.00 10.00
  120.04 10.04) µm in its core: ``V9.AUX.1: 1 markers, not a stock rule``,
  counted once.
- two bands of a test list, both of whose reports hold a GATE.S.1 marker
  and an M2.W.1 marker at y = 85 and 90 µm, in band 1's core and band 0's
  border: each counted once (``2 markers reported by more than one band,
  each counted once``), and ``M2.W.1: 1 markers, not a stock rule``.
- band_00's report cut short: ``XML parser error: no element found``.
- band_00 marked done without its report: ``Unable to open file``.
- every band not run, stopped for time or stopped for memory (runs a, b).

6. Not checked
==============

The whole die was not run band by band, so the deck has still not seen the
die outside band_00, the seam check's band and the sign-off's 77 windows,
and the chip's request stays open. At the rates above a band of 20 µm takes
three to six hours flat on one thread (band_00 took 3.1 hours, and band_01
had used 1.9 hours where band_00 had used 0.5), so the eight bands would
take more than a day on two threads. A core marker whose box reaches beyond
its band's region (a latch-up marker can be as large as the band) is
counted by its clipped box, which two bands can place differently. No such
marker occurred on band_00. No two adjacent bands finished, so a marker
reported by two real band runs was not seen, and the double count was
checked on the test list of section 5 only.

The latch-up rule is what makes both the whole die and every band slow, and
it is the only rule that needs more than a 2 µm border. Two ways are open
and neither was tried: the deck in deep mode with ACTIVE.LUP.1 alone run
flat, or the deck without ACTIVE.LUP.1 on bands with a border of a few µm
and the tap distance checked on its own from the taps grown by 30 µm, which
is cheap because the taps are few. The second changes the rule's form, and
the deck's ACTIVE.LUP.1 passes a device whose tap lies further when its
grown active touches a neighbour's that reaches a tap, which the tap form
would mark.
