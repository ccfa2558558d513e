.. ------------------------------------------------------------------------------
.. 17_seam_keepout.rst    Seam check and the router keep-out at the seam
.. ------------------------------------------------------------------------------

====================================================
Run 17: seam check and a router keep-out at the seam
====================================================

Run 17 merged two instances of the release GDS, one directly north of the
other, and checked the seam. On the layout of release 1.3 (run 16) the check
failed: the router had used the 2.16 µm strip between the core and the north
and south die edges, and left wires and vias of many nets within 1 µm of the
seam, where only the chain pins and the M9 straps belong. The router now
keeps clear of that strip. This is the one change of the 1.3.1 layout
against 1.3, and it decided that 1.3.1 is a new layout, signed off anew in
run 20.

.. image:: images/17_route.png
   :width: 480

1. The fault on the 1.3 layout
==============================

``make check-seam`` lists every shape of the merged pair within 1 µm of the
seam with its net from the DEF. On the 1.3 layout it listed 3,717 shapes.
Beside the chain pins and straps, 1,836 shapes of the lower instance and 803
of the upper one were routed wires and vias on M2 to M7 (the nearest an M3
wire of net ``_020631_``, 0.019 µm from the seam, and M5 as close as
0.052 µm), so 2,639 shapes broke the rule::

    check-seam: 3717 shapes within 1.000 um of the seam, lower chain 197, lower label 75, lower outline 1, lower strap 234, lower wire 1836, upper chain 261, upper label 75, upper outline 1, upper strap 234, upper wire 803

The deck found no marker only in the pair on a band of 2 µm, so no rule of
the kit was broken at this seam. Wires of two instances so close to the
shared edge can still face each other closer than any spacing rule allows in
another pair of nets, and the chip's own shapes cannot be ruled out there.
The fault was fixed at its cause, in the block.

2. The keep-out
===============

Global routing now blocks M2 to M7 in a strip of 1 µm along the north and
south die edges (``SEAM_KEEPOUT``, 14 blockages). The span of the chain pins
stays open on M5, 0.5 µm beyond the outer pins (``SEAM_PIN_MARGIN``). With
M4 and M6 blocked there, no net but a pin's own M5 wire can enter that span.
Two forms were tried first, and the table lists all three.

====================================  ========  ==========  ============  =======
Keep-out                              Overflow  Router DRC  Setup (ps)    Hold
                                                            flow, SS      (ps) FF
====================================  ========  ==========  ============  =======
none (release 1.3, run 16)            0         0           +12.2         +10.0
one slot per pin, adjustment 0.20     1 edge    --          --            --
one slot per pin, adjustment 0.18     0         775         +10.6 (a)     +5.4 (a)
pin span open, adjustment 0.20        0         0           +5.8          +10.1
pin span open, adjustment 0.18        0         0           +8.9          +9.6
====================================  ========  ==========  ============  =======

(a) after detailed routing; the ECO stage stopped on the markers.

With one slot of 0.07 µm per pin the router reached the pins through the
blocked M6 and M7 above them, which left 775 markers, 434 of them shorts
with the blockage, all at the two edges. With the pin span open the pins are
reached along M5 from inside the core. The keep-out takes about two gcell
rows of horizontal tracks at each edge, and the first form left one gcell
edge of the chain column one track over its adjusted capacity at the lower
layers' adjustment of 0.20. The adjustment was set to 0.18, and the form
with the pin span open routed at both values. Of the two, 0.18 gave the
better slack (+8.9 ps against +5.8 ps in the flow's own timing) and is
kept. The slack figures here are the flow's; run 20 gives the sign-off's.

3. The seam on the 1.3.1 layout
===============================

On the 1.3.1 layout the check lists only the chain pins, their M5 wires,
the straps, labels and outlines within 1 µm of the seam, and every one that
reaches the seam meets its partner::

    check-seam: 920 shapes within 1.000 um of the seam, lower chain 150, lower label 75, lower outline 1, lower strap 234, upper chain 150, upper label 75, upper outline 1, upper strap 234
    check-seam: 384 lower shapes reach the seam and meet their partner (150 chain pin, 234 strap)
    check-seam: band markers, pair 3550, lower alone 2069, upper alone 1658, pair only 0
    check-seam: PASS

The band reaches 5 µm either side of the seam, past the core edge into the
first cell rows, which covers the deck's widest spacing rule (1.0 µm) from
every shape of both instances. The deck's latch-up rule reaches 30 µm, but it
looks for taps, which an abutting instance can only add. Every marker of the
pair's band lies in a rule that marks the band's cut edges or the stock
cells (WELL.GATE.EX.2, V0.W.1, M4.S.5 and others), and each is found in one
instance's band alone as well. The three deck runs took 419, 267 and 265 s
on commit d940db9.

4. Bad inputs
=============

Each bad pair is built by ``SEAM_BAD`` in a folder of its own, and each
failed (on the 1.3 layout, with a band of 2 µm):

- ``overlap``, the upper instance 0.1 µm low: ``origins 0.000 um apart in x
  and 159.740 um in y, not 0 and 159.840``, ``die outlines overlap over
  (0.000 159.740 239.760 159.840) um``.
- ``shift``, the upper instance one M5 pitch (0.048 µm) east: ``lower M5
  n_tdata[30] at x 118.176-118.200 um meets no s_tdata[30] of the same x and
  width (and 63 more of this kind)``, and 39 straps without a partner.
- ``plant``, an M5 stub of another net 0.05 µm inside the lower north edge:
  ``lower M5 (142.080 159.748 142.104 159.790) um 0.050 um from the seam is
  not in the release DEF (touches net6121)``.
- ``jog``, the upper instance 0.012 µm east, which none of the three above
  brings to the deck: ``band markers, pair 552, lower alone 167, upper alone
  80, pair only 306``, first ``deck marker M5.AUX.3 at (110.987 159.839
  110.989 159.841) um only in the pair``.

The overlap and the shift give no marker only in the pair (the pins end
0.024 µm apart, which the spacing rules allow), and the planted stub breaks
no rule of the deck at 0.05 µm, so the geometric part of the check is the
one that catches them.

5. What the check cannot see
============================

The SRAM macros are empty cells in the GDS, so none of their metal is
listed or checked; the nearest lies 2.16 µm from the edge. The GDS carries
no nets, so the nets come from the DEF by geometry, and a short between two
nets across the seam is seen only within the 1 µm window. The deck's grid
checks are off, and it has no density or antenna rules. Columns of more
than two instances, other orientations and the chip's own routing or fill
over the column are not covered.
