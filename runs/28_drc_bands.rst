.. ------------------------------------------------------------------------------
.. 28_drc_bands.rst    Kit's DRC deck over the die in bands
.. ------------------------------------------------------------------------------

============================================
Run 28: kit's DRC deck over the die in bands
============================================

Run 21 could not finish the kit's deck over the whole die of release 1.3.1
(killed for memory at 24.8 GB in rule ACTIVE.W.2). Run 28 cut the same GDS
(run 23's rebuild of 1.3.1, final DEF 178a4b01…) into bands and ran the
deck on each band, with the target ``make drc-bands``
(``scripts/drc_bands.py``). The release 1.4 GDS was not tried: the machine
was never free for a whole-die run in this session, and no band of the 1.3.1
GDS finished.

1. Bands
========

The deck's widest reach is the 30 µm of its latch-up rule ACTIVE.LUP.1
(devices grown by 30 µm and tested against the well taps), so each band
carries a border of 31 µm beyond its core, and a marker counts only where
its box centre lies in the band's core. The die was cut into eight bands of
20 µm across its full width (the last 19.84 µm). Each band runs alone or two
at a time, under a memory limit for all running bands together, and the
judge fails on any band that did not finish or left no readable report.

2. Attempts
===========

The attempts are listed below. All ran beside other layout and sign-off
work.

=========================  ===========================  ============================  =======================
Attempt                    Bands and mode               Outcome                       Time, peak memory
=========================  ===========================  ============================  =======================
trial                      band 3, deep mode, 20 min    stopped at the time limit     1,202 s, 4.3 GB
                           limit
two at a time              bands 3 and 4, deep mode,    both stopped at the limit of  6,782 s and 3,543 s,
                           one thread each, 14 GB       14 GB for the pair            14.0 and 7.3 GB
edge band                  band 0, deep mode            the deck exited with an       82 s, 0.65 GB
                                                        error
flat                       band 0, one tile of 1 mm     still running after about     --
                           with a 31 µm border           two hours, not finished
=========================  ===========================  ============================  =======================

In deep mode the deck stalls in ACTIVE.LUP.1, whose ``not_interacting`` on
devices grown by 30 µm took one band to 14 GB. No band finished, so no
marker was counted by rule and the judge failed on every attempt::

    drc-bands:   band_03      0.00-239.76     60.00-80.00 stopped-memory     6782    14.01         -         -
    drc-bands:   band_04      0.00-239.76    80.00-100.00 stopped-memory     3543     7.26         -         -
    drc-bands: FAIL

3. What stands
==============

The item stays open in ``signoff/pending`` with both attempts recorded (runs
21 and 28). The die is seen by the deck only in the sign-off's 77 of 384
windows and in the seam check's band. Narrower bands (the border is then
most of each band's area) or the machine to itself for many hours are the
ways left; neither fitted this session.
