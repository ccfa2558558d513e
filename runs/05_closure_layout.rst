.. ------------------------------------------------------------------------------
.. 05_closure_layout.rst    Closure layout at the frozen outline
.. ------------------------------------------------------------------------------

=================================================
Run 05: closure layout at the frozen outline
=================================================

Run 05 laid out commit 7801353 to GDS (3.4 minutes on 8 threads) and ran the
sign-off command in full on a frozen copy of that layout with ``--record``
(42 minutes with ``-j 4``). The commits up to a7b2f65 change no input of a
layout stage, so run 05's layout is the one that those commits build. Four
changes since run 03 went into it, all outside the RTL, which stays frozen at
8463d3a. The layout picture is ``images/05_route.png``.

.. image:: images/05_route.png
   :width: 480

1. Causes and fixes
===================

The outline is now part of the block's contract and is set in the floorplan
as fixed values, die 242.19 x 161.46 um and core 235.71 x 157.14 um, the
values of run 03. The floorplan stops with a plain message when the
synthesized cells and macros would fill more than 64.5 % of that core.

The shift constraints held the scan ports to a minimum delay of 0 under a
hold multicycle, so the hold check of ``scan_in`` lay 2.5 ns before the
launch and could never fail, and the ``scan_out`` setup check sat at the
5.0 ns strobe. The inputs now take 3.5 ns and 5.0 ns and the outputs 3.5 ns
and 6.5 ns under the two-cycle setup multicycle alone, so that ``scan_in``
setup is checked at the 5.0 ns drive, ``scan_in`` hold at the 3.5 ns drive
and ``scan_out`` setup at the 3.5 ns strobe.

The VSS drop of run 03 peaked at ``clkbuf_leaf_85_clk`` (70.79, 32.94), at
the east end of the rows in the pin channel between ``dwk_bank[0]`` and
``dwk_bank[1]``. Those rows end at x = 71.50 um and the nearest VSS M5 strap
stands at 71.60 um, just past the row end, so the cells there were fed through
up to 6 um of M1 rail. The power grid stage now reads the regular M5 straps
as built and adds a strap of each net at every row end that a macro or the
chain column cuts, where no strap of that net lies within 0.6 um inside the
row. The 12 row ends took 20 straps.

The column timing of two abutted instances (``make column-timing``) missed
setup at SS on the handshake crossings with 60 ps of skew between the
instances, ``n_tready`` to ``s_tready`` by 69.7 ps and ``s_tvalid`` to
``n_tvalid`` by 61.7 ps. The block budget of 250 ps on each side leaves each
inside 444 ps, and two insides of that size do not fit in one period. The
port buffers of ``n_tready``, ``s_tvalid`` and ``s_tready`` had also been
sized to HB1xp67 delay cells by hold repair, which cost 60 to 100 ps each
while those ports had over 80 ps of hold slack at FF. The layout constraints
now hold the chain ports to an outside of 380 ps, so that two insides fit in
the 634 ps that a period leaves after the uncertainty and the skew. Sign-off
keeps the block budgets of the specification.

2. Results
==========

The table compares the main figures of runs 03 and 05.

=======================================  ===================  ===================
Figure                                   Run 03               Run 05
=======================================  ===================  ===================
Setup slack, every mode and corner       +21.0 ps             +22.4 ps
Hold slack, every mode and corner        +9.6 ps              +3.2 ps
Static IR drop, VDD                      1.50 %               1.50 %
Static IR drop, VSS                      1.96 %               1.26 %
Column setup at SS, 60 ps skew           -69.7 ps             +151.7 ps
Column hold at FF, 60 ps skew            +38.5 ps             +14.9 ps
``scan_out`` setup at the 3.5 ns strobe  not checked          +679.2 ps (SS)
DRC markers beyond a stock block's       0                    0
Power in the workload run                124.3 mW             125.4 mW
Synthesized cells                        74,920               74,920
Verdict                                  SIGNOFF FAIL         SIGNOFF PASS
=======================================  ===================  ===================

The run 03 column figures were measured on a rebuild of run 03's inputs at
the start of this work, since the column script did not exist then.

The worst IR drop per rail before and after is listed below, with its place.

=====  ===================================================  =====================================================
Rail   Before (run 03 inputs)                               After (run 05)
=====  ===================================================  =====================================================
VDD    1.50 %, ``pp_ram.u_macro`` (104.89, 78.72)           1.50 %, ``pp_ram.u_macro`` (104.89, 78.72)
VSS    1.96 %, ``clkbuf_leaf_85_clk`` (70.79, 32.94)        1.26 %, ``res_bank[3].u_sram.u_macro`` (230.46, 22.94)
=====  ===================================================  =====================================================

Both rails are now under 1.8 %. The VDD peak is inside ``pp_ram``, whose
supply pins are fed by the macro grid's M5 straps, and the pick-ups did not
move it.

Lines of the report::

    PASS  slack        39 of 39 items passed, 490 s
    PASS  ir           2 of 2 items passed, 2060 s
    PASS  drc          3 of 3 items passed, 2381 s
    PASS  mutants      2 of 2 items passed, 2500 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3. Weaknesses
=============

Hold slack fell from 9.6 ps to 3.2 ps at FF, on the scan input of
``u_lbuf.active[173]`` in mode func. That is a real check with little
margin. The record check did not compare, because this run wrote the record.
The DRC deck ran on 85 of 425 windows. Power and IR drop are estimates,
because the SRAMs' power is only what their Liberty and the stated per-macro
figures give.
