.. ------------------------------------------------------------------------------
.. 18_shift_models.rst    First shift models and the model checks
.. ------------------------------------------------------------------------------

===============================================
Run 18: first shift models and the model checks
===============================================

Run 18 wrote the first Liberty models of mode shift and held the models of
both modes to full timing. It ran on a rebuild of the 1.3 layout (the final
DEF of run 16), with the views of commit 5a1ec47, before the seam keep-out
of run 17 changed the layout. It decided the form of check-views and
check-insertion, found the cause of the constant difference of check-sdc,
and listed the insertion arcs as a miss.

1. Shift models
===============

``make views`` writes ``rbe_shift_SS.lib``, ``rbe_shift_TT.lib`` and
``rbe_shift_FF.lib`` from the routed database with the shift constraints
less their ``set_driving_cell`` lines, one corner per session, reading the
parasitics that the func session of the corner wrote. The three sessions
took 41 s at 4 threads. The func models written by the changed script were
equal byte for byte to those of run 16.

Shift models written from the constraints with the drivers in were equal
byte for byte to the others (``rbe_shift_SS.lib`` 19881b8b… both): the
model writer of the layout tool leaves the input drivers out of its arcs by
itself. That bad input therefore did not fail check-views (``check-views:
PASS``), and the check was seen to fail on two others instead, below.

2. Models against full timing
=============================

``make check-views`` times the routed netlist with its parasitics under the
committed constraints of each mode (with their drivers and loads) and the
models under the same constraints less the drivers, and compares every port
figure (setup and hold of the inputs, clock to output of the outputs) by
port group. It does so at two conditions: the constraints' own, and a 60 ps
input transition with a 16 fF load on every output, moved to the middle of
a group's table range where it falls outside it. The limit is 5 ps or 2 %,
whichever is larger. Eighteen sessions took 334 s. The worst figure of each
mode, corner and condition is listed below (ps, model less layout).

======  ======  ===========================  ============================
Mode    Corner  Constraints                  60 ps, 16 fF
======  ======  ===========================  ============================
func    SS      +0.43 (``prdata[8]``)        −0.21 (``prdata[27]``)
func    TT      −0.55 (``pready``)           −0.80 (``pready``)
func    FF      +0.50 (``s_tdata[2]``)       −0.58 (``pready``)
shift   SS      −2.19 (``scan_out[15]``)     −2.63 (``scan_out[15]``)
shift   TT      −1.35 (``scan_out[15]``)     −1.74 (``scan_out[15]``)
shift   FF      −0.93 (``n_tdata[16]``)      −1.02 (``scan_out[15]``)
======  ======  ===========================  ============================

Some lines of the report::

    check-views: func SS constraints APB            316 compared, 0 outside, worst  +0.43 ps (limit 5.00) at prdata[8] clock_to_output_max fall
    check-views: shift SS constraints scan           128 compared, 0 outside, worst  -2.19 ps (limit 5.00) at scan_out[15] clock_to_output_max fall
    check-views: PASS

The scan ports are untimed in mode func on both sides, and ``scan_en``,
``scan_mode`` and the resets are not compared (constants or the reset
bound). A port's parasitics are reduced once under the first load that the
timer sees, so each condition of the layout side runs in a session of its
own. Setup and hold figures count from the nearest half period of the
launching clock, so the 2 % basis of a figure over a quarter period is too
large.

With the func model given as the shift model, the check failed::

    check-views: shift SS constraints APB            316 compared, 2 outside, worst +68.36 ps (limit 5.40) at pready clock_to_output_max rise
    check-views: shift SS alternative scan          none compared (FAIL), 128 outside
    check-views: FAIL

3. Insertion arcs
=================

``make check-insertion`` reads each model's ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs at the port's own transition and compares them
with the earliest early and latest late clock arrival at the port registers
(302 ``clk`` and 149 ``pclk`` registers in mode func), from full timing with
the drivers and no derate. The limit is 5 ps or 2 %. The ``clk`` maximum
arcs pass (−3.5 to +0.8 ps), and every minimum arc of ``clk`` and the
``pclk`` arcs at SS fail::

    check-insertion: func SS clk  min rise: model  199.26 ps at  22.7 ps, layout  213.15 ps over 302 port registers, difference -13.89 ps (limit 5.00) FAIL
    check-insertion: func SS pclk max rise: model   51.39 ps at  23.4 ps, layout   58.30 ps over 149 port registers, difference -6.91 ps (limit 5.00) FAIL

The earliest ``clk`` register of the whole block arrives at 205.9 ps in
the same analysis, so the minimum arc is 6.6 ps under every register and is
not the arrival of the port registers. The rule by which the model writer
forms these arcs was not found. The miss is listed in ``signoff/pending``,
and the integration notes give the measured arrivals as the figures to use.
With the ``clk`` maximum arc raised by 20 ps in a scratch copy, that arc
failed as well (+16.47 ps).

4. Constant difference of the hand-off constraints
==================================================

The committed constraints give their port delays with ``-reference_pin``,
which counts a ``-max`` delay from the reference register's late clock
arrival and a ``-min`` delay from its early one, both under the 5 %
derates. The hand-off constraints wrote the mean clock arrival, which is the
midpoint of the two. At SS the late arrival of the ``clk`` reference pin was
240.09 ps against a mean of 222.38 ps, the 17.7 ps by which check-sdc saw
every ``clk`` port move, and at FF the early arrival was 133.66 ps against
144.03 ps. The hand-off now writes the late arrival at SS and the early one
at FF (commit e6dba48), and check-sdc fails when the common difference of
the inputs or outputs of a clock is over 0.5 ps. On the 1.3.1 layout it is
0.00 ps for every group. On the hand-off constraints of run 16, which wrote
the mean arrival, it fails::

    check-sdc: func setup at SS: slack moves by +17.71 ps at 75 inputs of clk, +0.00 ps at 2 inputs of none, +5.32 ps at 44 inputs of pclk, -17.71 ps at 75 outputs of clk, -5.32 ps at 35 outputs of pclk
    check-sdc: FAIL
      the 75 inputs of clk move by +17.71 ps, more than 0.50 ps
      the 75 inputs of clk move by +10.37 ps, more than 0.50 ps

The second line of faults is from the hold analysis at FF. The old hand-off
was optimistic on the inputs at both corners, since it let a chain input
arrive 17.7 ps earlier at SS and 10.4 ps later at FF than the committed
constraints allow.

5. Not checked
==============

The alternative condition is one transition and one load for every port of
a group, not a grid. The models' tables hold the writer's own load points,
as in release 1.3.
