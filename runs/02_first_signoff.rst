.. ------------------------------------------------------------------------------
.. 02_first_signoff.rst    First routed layout and full sign-off
.. ------------------------------------------------------------------------------

===================================================
Run 02: first routed layout and first full sign-off
===================================================

The complete RTL (commit c375110) was taken through every stage to GDS by
``make layout`` in 3.5 minutes on 8 threads, and the sign-off command ran in
full on a frozen copy of that layout (``-D layout=...``, 41 minutes with
``-j 4``). The layout picture is ``images/02_route.png`` and the global-route
congestion map is ``images/02_congestion.png``.

.. image:: images/02_route.png
   :width: 480

1. Layout
=========

Detailed routing first stopped with DRT-0073, because 1,138 macro pins had no
access point: the mirrored north row and ``pp_ram`` had their M4 pins
between tracks, and back-to-back macros stood 20 nm apart against the 72 nm
wide-metal spacing of M4. The floorplan script now moves the north row to a
row on which the mirrored pins land on tracks, and keeps 0.1 um between the
backs of macro pairs. The layout then routed with no overflow and no router
violation.

The flow's own reports at the final stage gave the figures below.

=====================================  ========================================
Figure                                 Value
=====================================  ========================================
Synthesized cells, registers           74,929, 19,631
Placed standard cells                  83,722 (no taps or fill)
Utilization                            69.3 %
Clock tree, SS                         mean 213 ps, max 229 ps, skew 32 ps
                                       over 19,476 sinks and 18 macro pins
Clock tree, FF                         skew 21 ps
Setup, SS (flow extraction)            +12.7 ps
Hold, FF (flow extraction)             +3.0 ps
Wire length                            549,181 um, M2 to M7
Router violations, unrouted nets       0, 0
=====================================  ========================================

2. Sign-off
===========

The verdict was SIGNOFF FAIL with 19 checks passed. Timing passed in every
mode and corner::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  constrained  19 of 19 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    figures: setup_slack_ns=0.016117 hold_slack_ns=0.002957 power_mw=124.43

The failures, their causes and what followed are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Check
     - Report line
     - Cause and fix
   * - bench, coverage, mutants, gatesim
     - ``BENCH FAIL corereset: register 014 reads 00000000, expected 00000004``
     - The CORE_RESET flag passes one timed flop, so a STATUS read whose setup
       edge is the first ``pclk`` edge after ``rst_n`` falls reads 0. The
       interface specification now states the exact edges and the bench
       checks them. Every other run passed on the RTL and on both netlists.
   * - structure
     - ``4 unread inputs not listed ... paddr[0], paddr[1], pwdata[15], pwdata[7]``
     - The registers are word aligned and bits 7 and 15 are unused. Listed
       under ``[[allow]]`` with that reason.
   * - crossings
     - ``other/rst_n: rst_n, presetn: matches no crossing``
     - The shift-mode reset entry matched nothing, since shift mode is not
       searched. Removed.
   * - electrical
     - ``port_buffers: 110 ports meet logic with no buffer or pad between``
     - The flow buffered no port. Port buffers are added at placement.
   * - ir
     - ``drop/VDD: 2.1194 % (at most 2), 13.4 mV at clkbuf_macro_108396``
     - Each bump was one feed point on one strap. It is now three points on
       every strap under a 16 um bump. Of 124 mW, 95 mW is macro power.
   * - drc
     - ``rule/M6.W.2: 499 of 'Max. vertical width of M6 : 640nm'``
     - Wide M6 pads in the power grid's via stacks, on a 3 um pitch. Under
       repair in the grid script.
   * - record
     - ``runs/signoff.csv has no row for rbe``
     - No figures were recorded yet, since the run failed.

3. Not checked
==============

The bench, coverage and mutant results of this run mix two versions of the
testbench, because the bench was being revised while the run read it. The
deck ran on 85 of the die's 425 windows, as the sign-off samples large dies.
