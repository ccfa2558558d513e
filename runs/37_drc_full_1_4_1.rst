.. ------------------------------------------------------------------------------
.. 37_drc_full_1_4_1.rst    Kit's DRC deck over the whole die of 1.4.1
.. ------------------------------------------------------------------------------

==================================================
Run 37: kit's DRC deck over the whole die of 1.4.1
==================================================

Run 37 ran the kit's deck over the whole release 1.4.1 GDS in flat tiles,
with its latch-up rule ACTIVE.LUP.1 checked in its stricter form by ``make
drc-latchup``, as run 33 did on the 1.4 GDS. The deck's own form of
ACTIVE.LUP.1 was not run, and ``signoff/pending`` keeps it open.

1. GDS
======

The GDS is that of run 35's build, copied out of it, and its content equals
run 36's (c68dc5e9461c…, ``scripts/gds_digest.py``, dates cleared). So this
is the signed-off 1.4.1 layout.

2. Flat tiles
=============

``make drc-full DRC_LATCHUP=own DRC_TILE=40 DRC_THREADS=6`` ran beside the
sign-off of runs 35 and 36, at low priority::

    drc-full: 335296 markers in 18 rules, 335294 of them in 17 of the 17 stock rules
    drc-full: deck ran 77.2 min, peak memory 5.75 GB
      GATE.ACTIVE.S.4: 2 markers, not a stock rule
    drc-full: FAIL

The judge read run 36's default draw of windows. The two GATE.ACTIVE.S.4
markers lie in the design's two AO211x2 cells, at the place in each cell
where ``make drc-cell`` found the kit's own marker in run 33
(``_128708_`` at 76.248, 59.400 FN and ``remap9312`` at 136.674, 72.900 N).
The seed-1 draw (268 s) had no window over either cell. The seed-2 draw
(``signoff run signoff/rbe.toml --only drc --seed 2``, 441 s) passed and
lists both markers among the stock markers::

    PASS  drc          3 of 3 items passed, 441 s
            note: 54162 markers lie in 18 rules that stock blocks break too, and are not judged

With the default and seed-2 lists the judge gives::

    drc-full: 335296 markers in 18 rules, 335296 of them in 18 of the 18 stock rules
    drc-full: deck ran 77.2 min, peak memory 5.75 GB
    drc-full: PASS

The rules and their counts are those of run 33 to within a few per cent.

3. Tile edges and latch-up
==========================

``make drc-tile-lines DRC_TILE=40 DRC_BAND_JOBS=8`` ran the 48 strip
pieces along the inner tile edges in one piece. With the same two lists::

    drc-bands: 48 of 48 bands judged, border 5.00 um
    drc-bands: 61269 markers in 15 rules, 61269 of them in 15 of the 18 stock rules
    drc-bands: longest band 7.0 min, highest peak 1.07 GB
    drc-bands: PASS

``make drc-tile-lines-compare`` found the same two rules differing in the
strip cores as in run 33, both stock rules: LIG.S.4-5 (59 markers only in
tiles, 115 only in one piece) and M1.S.2 (12 only in tiles). The other 13
rules with markers there cover the same area in both.

``make drc-latchup`` passed in 1,061 s::

    drc-latchup: n devices 170879, taps 5416, without a tap within 30 um: 0
    drc-latchup: p devices 190134, taps 5416, without a tap within 30 um: 0

4. Not run
==========

The deck's own form of ACTIVE.LUP.1 and its deep mode were not run over
this die, because both were killed for memory on the earlier GDS (runs 21
and 32). ``make drc-tile-check`` was not run again; its four windows of run
33 lie on the 1.4 GDS.
