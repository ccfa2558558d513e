.. ------------------------------------------------------------------------------
.. 32_drc_full_1_4.rst    Kit's DRC deck over the whole die of release 1.4
.. ------------------------------------------------------------------------------

==================================================
Run 32: kit's DRC deck over the whole die of 1.4
==================================================

Run 32 ran the kit's deck over the whole release 1.4 GDS (run 29's build,
final DEF 908252bcf2c7…, GDS content d2f59a88afa4…, equal to run 30's), as
the chip asks, with the judge of commit e5a6d87, which names the deck's
blank M1.S.2 category by its description. The stock rule list is the
sign-off's DRC marker list of run 29's build. The machine was not left to
the deck: run 30's sign-off, a CI run and run 31's release bars ran beside
it. Each deck run had the kernel's highest out-of-memory score, and a
watcher stopped it when the machine's free memory fell under 5 GB, so that
the sign-off runs were never the ones killed.

1. The deck as the kit has it
=============================

``make drc-full`` in the deck's own deep mode with 4 threads, started at
06:59::

    drc-full: deck on .../final.gds with 4 threads, deep mode
    "not_interacting" in: asap7.lydrc:186
    drc-full: FAIL
    Command terminated by signal 9
    10056.28 21810284

It passed its first 44 rules in about 51 minutes and entered ACTIVE.LUP.1
(line 186 of the deck's text) at about 07:50. There it ran on one thread
and its memory grew at a steady 1.1 GB per 10 minutes, from 5.0 GB to
21.8 GB, with no sign of an end, until the kernel killed it at 10,056 s,
when run 31's release bars took memory beside it (the kernel log gives
anon-rss 21,680,840 kB). No marker database was written. This repeats run
21 on the new GDS: the deck's form of the latch-up rule grows every device
by 30 µm and merges the result, and in deep mode that outgrows the machine.

2. The latch-up rule by tap distance
====================================

``make drc-latchup`` (``scripts/drc_latchup.py``) replaces the deck's
ACTIVE.LUP.1 by a stricter form that the machine can run: every merged
device of each type is tested alone against the taps grown by a 32-gon
whose corners lie within 30 µm of its centre. The deck's sizing by 30 µm
covers that circle, so a device that meets a grown tap is never in a group
that the deck marks. The layers and both device and tap forms are those of
the deck's two ACTIVE.LUP.1 lines, the layer numbers read from the deck's
input lines. On the 1.4 GDS, flat, one thread::

    drc-latchup: n devices 172485, taps 5416, without a tap within 30 um: 0
    drc-latchup: p devices 191757, taps 5416, without a tap within 30 um: 0
    drc-latchup: 3133 s
    drc-latchup: PASS

(3,135 s, 3.2 GB peak.) On a test layout with an n device 100 µm from the
only tap it fails and names the device. A first form, each device grown by
the deck's own sizing and tested against the taps, took 91 s on a window of
40 µm and was stopped on the whole die after 30 minutes.

3. The deck without its latch-up rule
=====================================

``make drc-full DRC_LATCHUP=own`` runs the deck as the kit has it except
ACTIVE.LUP.1: the start-up script gives an empty layer for the deck's one
growth by 30 µm and drops that rule's output, so the report names no
ACTIVE.LUP.1 category, and drc-latchup runs after the judge. A test deck
on the test layout showed the rule gone with the option and present
without it.

A first run with 4 threads, started at 09:36, reached line 146 of the
deck's text (FIN.W.1a, on 7.5 million fin edges) in 787 s and was stopped
by the watcher at 09:46, when run 31 left 1.4 GB free. A second run with 8
threads started at 10:35, after run 31. At 11:18 its log's last operation
was on line 186 of the deck's text, the first ACTIVE.LUP.1 line, whose
growth the option empties, and the run ended there when its machine was
shut down. Neither run wrote a marker database.

4. What stands
==============

The deck as the kit has it has still not finished over the whole die, now
on both releases' GDS. Its latch-up rule, the one that stalls, has no
marker on the 1.4 GDS by the stricter tap-distance form. The rest of the
deck has seen the die only in the sign-off's 77 windows, the seam check's
band and run 28's band_00 of the 1.3.1 GDS, so the chip's request stays
open in ``signoff/pending``.
