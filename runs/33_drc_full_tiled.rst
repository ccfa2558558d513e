.. ------------------------------------------------------------------------------
.. 33_drc_full_tiled.rst    Kit's DRC deck over the whole die of 1.4 in tiles
.. ------------------------------------------------------------------------------

=========================================================
Run 33: kit's DRC deck over the whole die of 1.4 in tiles
=========================================================

Run 33 ran the kit's deck over the whole release 1.4 GDS in flat tiles on
12 threads, with its latch-up rule ACTIVE.LUP.1 left out and checked by
``make drc-latchup`` in its stricter form, as run 32 had begun. The deck
finished over the die in 74 minutes. All its markers lie in rules that the
sign-off names as broken by stock blocks too, once two draws of the
sign-off's windows are read. The deck's own form of ACTIVE.LUP.1 still
has not finished, and ``signoff/pending`` keeps that part of the chip's
request open.

The machine had 15 cores and 47 GB. Nothing else ran beside these runs.

1. GDS and stock lists
======================

``make gds`` on commit 657315f rebuilt the layout from an empty build
folder in about 3 minutes. Its final DEF (908252bcf2c7…) and GDS content
(d2f59a88afa4…, ``scripts/gds_digest.py``) equal those of runs 29 and 30,
so this is the signed-off 1.4 layout. Its picture is run 30's
(``runs/images/30_route.png``).

The judges read the sign-off's DRC marker list, which names only the stock
rules that have a marker in its draw of 77 of the die's 384 windows. Two
draws were run, each as ``signoff run signoff/rbe.toml --only drc`` with
its own ``--out``, the second with ``--seed 1`` as ``make
drc-stock-seed`` runs it:

======================  =======  ======  ===============================
Draw                    Time     Result  Stock markers
======================  =======  ======  ===============================
default                 1,570 s  pass    51,719 in 17 rules
seed 1                  1,061 s  pass    53,886 in 17 rules, one of them
                                         GATE.ACTIVE.S.4
======================  =======  ======  ===============================

The seed-1 report ends::

    PASS  drc          3 of 3 items passed, 1061 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
            note: 53886 markers lie in 17 rules that stock blocks break too, and are not judged

The seed-1 draw has no LIG.SDT.S.8 marker, and the default draw has no
GATE.ACTIVE.S.4 marker. Together they name 18 rules.

2. Flat tiles
=============

``make drc-full DRC_LATCHUP=own DRC_TILE=40 DRC_THREADS=12`` runs the deck
flat, one tile of 40 µm to a thread. Without ACTIVE.LUP.1 the widest reach
of the deck is the 2 µm of M8.W.5 and M9.W.5 (the table of run 28), and the
tile border is 5 µm.

The first run stalled in GATE.AUX.2. That rule grows the gates by 1 mm, and
in tiles every operation reads its own reach around each tile, so every tile
read the whole die. After 17 minutes there it was stopped. Flat over the
die, in one piece, the same growth takes 11 s and the AND after it 15 s.
``scripts/drc_setup.rb`` (commit deeef52) now runs each operation of at
least 100 µm reach flat over the die once, and then sets the tiles again.
That means the growth of GATE.AUX.2 and the notch of ACTIVE.AUX.3.

The second run started at 14:58 and finished::

    drc-full: deck on build/rbe/final.gds with 12 threads, tiles of 40 um
    Total elapsed: 24505.850s  Memory: 3169.00M
    drc-full: 336479 markers in 18 rules, 336477 of them in 17 of the 17 stock rules
    drc-full: deck ran 73.7 min, peak memory 6.50 GB
      GATE.ACTIVE.S.4: 2 markers, not a stock rule
    drc-full: FAIL

(4,420 s of wall time. KLayout's total adds up the time of every thread.)
The judge read the default draw's list alone. The deck's text lacks the
comma after the rule name in LIG.LISD.S.7, LIG.SDT.S.8 and others, so
those markers carry the rule twice, followed by the description. The
judge of commit c0ca5b3 names such a rule once, as the sign-off's list
does. Without that fix, LIG.LISD.S.7 and LIG.SDT.S.8 would have been
counted outside the list.

3. The two GATE.ACTIVE.S.4 markers
==================================

Both markers are 5 nm by 81 nm. Each lies in one of the design's two
AO211x2 cells. AO211x2 is the library's only AO211 cell.

===============================  ==============================  ==================
Marker (µm)                      Instance                        Placed
===============================  ==============================  ==================
12.378-12.383, 90.747-90.828     ``_131463_`` AO211x2 SL         11.610, 90.720 FN
86.869-86.874, 71.172-71.253     ``remap9003`` AO211x2 L         86.778, 71.010 FS
===============================  ==============================  ==================

``make drc-cell DRC_CELL=AO211x2_ASAP7_75t_L`` cuts the kit's cell alone out
of the kit's GDS and runs the deck on it::

    drc-cell:   GATE.ACTIVE.S.4          polygon: (0.091,0.027;0.091,0.108;0.096,0.108;0.096,0.027)
    drc-cell: 1 markers in 1 rules, GATE.ACTIVE.S.4 1

The SL and R cells give the same marker. Mapped through each instance's
placement and orientation, it falls on the die marker. A cell that breaks
no rule (AND2x2 R) gives no marker. So the kit's drawing of AO211x2 breaks
the rule by itself. The seed-1 draw has a window over ``_131463_``, and its
report lists the same marker (``GATE.ACTIVE.S.4 12.378 90.747 12.383
90.828``) among the stock markers. The drc check still passes, so the
sign-off counts the rule among those that stock blocks break too. With
both draws' lists the judge of commit 02ed2fc gives::

    drc-full: 336479 markers in 18 rules, 336479 of them in 18 of the 18 stock rules
    drc-full: deck ran 73.7 min, peak memory 6.50 GB
    drc-full: PASS

The design itself was not changed. Leaving AO211x2 out of synthesis would
remove the markers, but it would need a new layout and sign-off.

4. Tiles against the deck in one piece
======================================

``make drc-tile-check`` runs a window of 40 µm by 40 µm (x 100 to 140,
y 60 to 100: the pointwise buffer macro, logic and dense wiring) twice, side
by side. One run takes the window flat in one piece (764 s), the other in
tiles of 10 µm with the 5 µm border. For each rule it compares the merged
marker shapes of both runs. It cannot use deep mode as the reference:
a deep-mode report gives each cell's markers once, not once per instance.
The window has 68 rules with markers, most of them from the cut at the
window's edge. Away from the tile edges the two runs are equal in every
rule. On the tile edges one rule differs::

    rule                              whole    tiled    differing area (nm2)   on tile edges
    LIG.S.4-5                          1228     1233                       0              36
    drc-tile-check: 68 rules with markers, 0 differ away from the tile edges ...
    drc-tile-check: PASS

LIG.S.4-5 filters LISD edges by length. The tiles cut every edge that
crosses a tile edge, so the filter sees a shorter edge there: 30 nm² of
markers appear only in tiles, at x = 115 and 135 µm, and 6 nm² only in one
piece, at x = 125 µm. The counts differ more than the areas, because the
tiles also split markers that cross a tile edge. The check fails with a
border of 0 (V0.M1.EN.1, 324 nm² away from the tile edges) and with no
strips on the tile edges (LIG.S.4-5). The deck places its tiles over the
die grown by the tile border, centred. A probe run that grew its shapes by
1 nm showed the tile edges of the full-die run at x = 19.88 + 40k µm and
y = 19.89 + 40k µm.

Three more windows of the same size, each set by ``DRC_CHECK_BOX``, passed
the same way. The table gives all four:

==================  ===========================  =====  ==============  ========
Window (µm)         Content                      Rules  On tile edges   One piece
==================  ===========================  =====  ==============  ========
100-140, 60-100     pointwise buffer macro,         68  LIG.S.4-5          764 s
                    logic                               36 nm²
0-40, 0-40          south-west corner, macro        32  LIG.S.4-5           65 s
                    row, die edge                       18 nm²
180-220, 110-150    north macro row                 51  none               171 s
40-80, 60-100       dense logic of the lanes        71  none             1,038 s
==================  ===========================  =====  ==============  ========

No rule differs away from the tile edges in any of the four windows,
which together cover 6,400 µm², 17% of the die.

5. The tile edges in one piece
==============================

``make drc-tile-lines DRC_TILE=40`` cuts strips 4 µm wide along the six
vertical and four horizontal inner tile edges of the full-die run. Each
strip is cut with the 5 µm border, runs flat in one piece, and counts the
markers in its core against the stock lists.

The first run took each strip across the whole die. The six vertical
strips and the horizontal ones near the south and north edges finished in
8 to 17 minutes each, on one thread apiece.
The two horizontal strips across the dense middle of the die (y = 59.9
and 99.9 µm) reached the via enclosure checks of V1 (lines 322 and 323 of
the deck's text) after about 40 minutes and were still in them 27 minutes
later. They were stopped after 96 minutes. Commit 20f1963 cuts the strips
into pieces 40 µm long, and the second run (judge of commit 02ed2fc, both
stock lists) ran 48 pieces, ten at a time, in 1,456 s::

    drc-bands: 48 of 48 bands judged, border 5.00 um
    drc-bands: 61819 markers in 15 rules, 61819 of them in 15 of the 18 stock rules
    drc-bands: longest band 9.2 min, highest peak 1.13 GB
    drc-bands: PASS

A marker counts in each piece whose core holds its centre. The vertical
and horizontal cores cross at 24 places, so a marker there counts twice.
``make drc-tile-lines-compare`` sets the tiled run's markers beside the
strips' within the strip cores, rule by rule. Only two rules differ, both
stock rules::

    rule                             tiles only  one piece only    tiles (nm2)  one piece (nm2)
    LIG.S.4-5                                92              86         879649           879659
    M1.S.2                                    4               0              4                0
    drc-tile-lines: 2 rules differ in the strip cores between tiles and one piece

The other 12 rules with markers in the cores cover the same area in both.

6. Latch-up rule
================

``make drc-latchup`` on the same GDS::

    drc-latchup: n devices 172485, taps 5416, without a tap within 30 um: 0
    drc-latchup: p devices 191757, taps 5416, without a tap within 30 um: 0
    drc-latchup: 1360 s
    drc-latchup: PASS

7. What stands
==============

- The deck, apart from ACTIVE.LUP.1, has now run over the whole 1.4 die.
  It ran in flat tiles, with strips along the tile edges run in one piece.
  Every marker lies in a rule that one of the sign-off's two draws names
  as broken by stock blocks too. Not one marker is in any other rule.
- ACTIVE.LUP.1 in the deck's own form has not run over the whole die. In
  deep mode it was killed for memory (runs 21 and 32). Flat, it finished
  only on two bands of run 28, on the 1.3.1 GDS, in 18 and 95 minutes for
  bands 51 and 71 µm high. The whole die in flat tiles would need a
  31 µm border. Its stricter form by tap distance passes. This part stays
  in ``signoff/pending``.
- Flat tiles are not the deck's own setting, which asks for deep mode.
  Their equality to the deck in one piece was shown on four windows
  (17% of the die), not on the whole die.
- The two AO211x2 cells carry the kit cell's own GATE.ACTIVE.S.4 marker.
  The sign-off's default draw did not cover them.
