===============================
Scapolite-RBE Integration Notes
===============================

.. sectnum::

Design
======

The rbe macro is one instance of the fused reparameterized block engine of
the vision NPU, hardened in ASAP7. Release 1.4.1 runs at 1.5 GHz at SS
(0.63 V, 100 C), as releases 1.3 to 1.4 do, where release 1.2 ran at
1.4 GHz. Eight instances abut north to south in one column. The south chain
port of each instance meets the north chain port of the instance below it
at the shared edge, so the chain needs no wire of the chip. The clock,
reset, APB, interrupt and scan pins are on the west edge, and the supply
pins are vertical straps on M9.

These notes give what the chip needs to place, clock, supply, reset and test
the column. The ports and registers are specified in the Scapolite-RBE
Interface Specification, and the derivation of the outline, clock tree and
power grid in the Scapolite-RBE Design Specification.

Every figure names the run that made it, and the runs are listed in the Run
record. These notes describe release 1.4.1 of the 1.5 GHz grade, which
mends four RTL faults of release 1.4 on a new layout. Run 36 built it with
one ``make signoff`` from a clean checkout. Its ``clk`` period is 666 ps.
`Release 1.4.1`_ gives what changes for the chip against release 1.4 and
the figures of its layout that differ from those below. Release 1.4 was
built by run 30, which gave SIGNOFF PASS with every own check passing, and
run 31 passed the release bars on that layout; runs 26 and 29 built the
same layout before. `Release 1.4`_ gives what changes for the chip against
release 1.3.1, `Release 1.3.1`_ what
changed against release 1.3, and `Release 1.3`_ what changed against
release 1.2. The outline, pins, pin order view and abstract are those that
run 09 built for release 1.1 and that every later release keeps, so the
figures of `Outline and pins`_ and `Abutment`_ marked run 09 hold for 1.4.
The clock, IR, power, scan window and column timing figures of the sections
below come from run 26 on the 1.4 layout, and a figure that names an earlier run was measured
on an earlier layout and not taken again. Release 1.0 (runs 07 and 08) had
another outline, and its figures are not repeated here. A figure marked
(est.) rests on the typical-only timing model of the SRAM macros or on the
stated macro power of 1.5 mW and 1.0 mW, and is an estimate.

Outline and pins
================

Outline
-------

The outline is fixed for the column. Its height is a whole number of rows
and of M4 tracks (a multiple of 2.16 µm), so the rows and the M4 tracks of
every instance in the column fall on one grid. Its figures are listed below,
as built in run 09.

==================  ==========================================================
Item                Value
==================  ==========================================================
Die                 239.76 µm × 159.84 µm (3:2), origin at the lower left
Core                233.28 µm × 155.52 µm, 3.24 µm inside the die east and
                    west and 2.16 µm north and south
Rows                576 rows of 0.27 µm in the core, site ``asap7sc7p5t``
                    of 0.054 µm
Die in sites        4,440 sites wide and 592 rows high
Die in M4 tracks    3,330 tracks of 0.048 µm high
Rails at the edges  both die edges fall on ``VSS`` rail positions
Class               hard block, no cells of the chip over it
==================  ==========================================================

Pin map
-------

Every signal pin is a rectangle on M4 or M5 that touches the die edge, 0.192
µm deep and 0.024 µm (one wire width) along the edge. The pins are listed
below by edge, as placed in run 09. The east edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 16 24 34

   * - Edge
     - Layer
     - Pins
     - Pitch
     - Centres along the edge
     - Order
   * - North
     - M5
     - 75
     - 0.240 µm (five tracks)
     - x = 110.988 to 128.748 µm
     - ``n_tdata[0]`` to ``[63]``, ``n_tuser[0]`` to ``[7]``, ``n_tlast``,
       ``n_tvalid``, ``n_tready``, west to east
   * - South
     - M5
     - 75
     - 0.240 µm (five tracks)
     - x = 110.988 to 128.748 µm
     - the ``s_*`` pins in the same order, each at the x of its north partner
   * - West
     - M4
     - 120
     - 0.384 µm (eight tracks)
     - y = 54.204 to 99.900 µm
     - as listed in the next table

The west pins are listed below from south to north.

==========================================  ======================
Pins                                        Centres y (µm)
==========================================  ======================
``scan_out[15]``, ``scan_in[15]``, ...,     54.204 to 66.108
``scan_out[0]``, ``scan_in[0]``
``prdata[31]`` to ``prdata[0]``             66.492 to 78.396
``scan_mode``, ``scan_en``, ``rst_n``       78.780, 79.164, 79.548
``clk``                                     79.932
``pclk``, ``presetn``                       80.316, 80.700
``psel``, ``penable``, ``pwrite``,          81.084 to 83.004
``pready``, ``pslverr``, ``irq``
``paddr[0]`` to ``paddr[11]``               83.388 to 87.612
``pwdata[0]`` to ``pwdata[31]``             87.996 to 99.900
==========================================  ======================

Pin order view
--------------

The pin order view ``rbe_pins.csv`` gives every signal pin as placed, one a
line. It is written by ``make views`` from the routed database, and its first
line names its generator. The rows run by edge (north, east, south, west) and
along each edge by x on the north and south edges and by y on the west edge.
The columns are listed below.

=============  ===============================================================
Column         Content
=============  ===============================================================
``name``       port name without the bus index
``bus_index``  bit of a bus, empty for a single-bit port
``direction``  ``input`` or ``output``
``edge``       ``north``, ``south`` or ``west`` (``east`` and ``none`` are
               valid values that no pin takes)
``layer``      ``M4`` or ``M5``
``x_um``       x of the pin centre in µm from the die origin
``y_um``       y of the pin centre in µm from the die origin
``width_um``   extent of the pin along its edge in µm
=============  ===============================================================

In run 09 the view lists 270 pins (75 north, 75 south and 120 west), and the
pin check found no difference between it and the abstract LEF.

Abutment
========

Instances stack in orientation N, one directly below the next, with the same
x and a vertical pitch of exactly 159.84 µm, so no gap is left between them.
The south edge of one instance is then the north edge of the next, and the
pins meet in the pairs listed below.

=====================  =====================  ==========================
Upper instance         Lower instance         Driven by
=====================  =====================  ==========================
``s_tdata[63:0]``      ``n_tdata[63:0]``      upper instance
``s_tuser[7:0]``       ``n_tuser[7:0]``       upper instance
``s_tlast``            ``n_tlast``            upper instance
``s_tvalid``           ``n_tvalid``           upper instance
``s_tready``           ``n_tready``           lower instance
=====================  =====================  ==========================

The two pins of a pair have the same x, width and layer, so their shapes form
one M5 wire 0.384 µm long across the shared edge. The ``s_*`` outputs of one
instance drive the ``n_*`` inputs of the next with no wire of the chip, and
``n_tready`` of the lower instance drives ``s_tready`` of the upper one in
the same way. The chip wires only the ends of the column: the ``n_*`` pins of
the top instance to the upstream source and the ``s_*`` pins of the bottom
instance to the downstream sink. Both ends are held to the chain budgets of
the Scapolite-RBE Design Specification (250 ps in and out of the mean
register clock arrival, 4 fF of load).

No instance is mirrored. Orientation FS (mirrored about the x axis) would
put the chain inputs on the south edge. Orientation FN (mirrored about the y
axis) would move the west pins to the east edge and reverse the chain pins,
whose span is centred at x = 119.868 µm and not at the die centre of 119.880
µm, so the pairs would miss each other.

The pin check (``make check-pins``) reads the abstract LEF and the pin order
view, and passes only when all of the following hold:

- every signal pin has exactly one shape, on the edge and layer of its group
  (``n_*`` north on M5, ``s_*`` south on M5, all others west on M4),
- the supply pins have shapes on M9 only,
- every north pin has a south partner of the same name with the same x
  extent and layer, and every south pin a north partner,
- the pin order view lists every signal pin of the abstract once, with the
  same direction, edge, layer, centre and width (within 0.1 nm), in order,
- in a stack of eight instances at the pitch of the die height, the centre of
  every west pin of every instance lies on the kit's M4 track grid
  (y = 0.012 + n × 0.048 µm from the origin of the bottom instance),
- every M9 strap runs from the south edge to the north edge,
- M9 is covered by the straps and the M9 obstructions over the whole die,
  and no obstruction overlaps a strap.

In run 09 it found 272 pins, 75 north-south pairs, the 120 west pins of all
eight instances on the grid, 78 straps that reach both edges and no open M9
area. On the abstract of release 1.0 it failed on 720 west pin positions off
the grid in six of the eight instances, 79 straps short of the edges and
14,723.7 µm² of open M9, as the Run record shows for run 09. The check does
not cover the orientation of the instances. Routing of the chip to the west
pins of a stacked column has not been tried, and the check holds those pins
to one M4 track grid.

Within 1 µm of its north and south die edges each instance holds only its
75 chain pins with their M5 wires and the 78 M9 straps (39 per net). The router of the
block keeps M2 to M7 out of a strip of 1 µm along the north and south die
edges. The span of the chain pins stays open on M5 up to 0.5 µm beyond the
outer pins, so that each pin is reached along M5 from the core. Release 1.3
had no such keep-out, and two merged 1.3 instances showed 2,639 routed wires
and vias within 1 µm of the seam (run 17).

The seam check (``make check-seam``) merges two instances of the release GDS
159.84 µm apart, one directly north of the other, and passes only when all
of the following hold:

- the two outlines touch without overlap,
- every shape within 1 µm of the seam is listed with its net, and each
  belongs to a chain pin or an M9 strap,
- every such shape that reaches the seam meets a partner of the same net
  at the same x and width,
- the kit's DRC deck, run on a band of 5 µm either side of the seam on the
  pair and on each instance alone, gives no marker that appears only in the
  pair.

It failed on a pair with 0.1 µm of overlap, on one shifted by 0.048 µm and
on one shifted by 0.012 µm (a jog), and on an M5 stub of another net placed
0.05 µm inside the edge (run 17). On the 1.3.1 layout it lists 920 shapes
within 1 µm of the seam and passes (runs 20 and 26). The check cannot see the metal
of the SRAM macros, which are black boxes in the GDS. The GDS carries no
nets, so the nets are taken from the DEF. Columns of more than two instances
and the chip's own routing and fill over the column are not covered.

Clocks
======

Clock pins
----------

The macro has two clock pins on the west edge, both on M4. ``clk`` is at y =
79.932 µm and runs at 666 ps in mode func (1.2: 714 ps) and 5 ns in mode shift. ``pclk`` is
at y = 80.316 µm and runs at 10 ns in mode func and 5 ns in mode shift,
asynchronous to ``clk``. Each pin drives one clock input buffer, from which
the block's own tree reaches every register. The 18 macro clock pins
(``pp_ram`` has two) hang on the ``clk`` tree, and ``pclk`` reaches only
registers.

Insertion delay and skew
------------------------

The arrival of the rising clock edge at every register clock pin and macro
clock pin was measured on run 26 with ``make clock-arrival``. It times the
routed netlist with the parasitics of each corner, one corner per session,
under the clocks and case analysis of mode func, with propagated clocks, the
driving cell of the constraints at each port and no derate. The minimum, mean
and maximum are taken over every sink in the late analysis, and the skew is
their difference. The early analysis gives somewhat earlier arrivals without
any derate, because the cell libraries give each input pin a range of
capacitance, and its earliest arrival is listed as well. The figures are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 9 9 10 11 11 11 11 14

   * - Corner
     - Clock
     - Sinks
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
     - Earliest, early analysis (ps)
   * - SS
     - ``clk``
     - 19,513
     - 221.6
     - 233.4
     - 257.0
     - 35.4
     - 210.4
   * - SS
     - ``pclk``
     - 177
     - 62.1
     - 65.6
     - 66.4
     - 4.3
     - 58.6
   * - TT
     - ``clk``
     - 19,513
     - 171.5
     - 179.8
     - 196.4
     - 24.9
     - 162.3
   * - TT
     - ``pclk``
     - 177
     - 45.8
     - 48.7
     - 49.6
     - 3.7
     - 43.5
   * - FF
     - ``clk``
     - 19,513
     - 144.6
     - 151.8
     - 163.9
     - 19.4
     - 136.7
   * - FF
     - ``pclk``
     - 177
     - 37.6
     - 40.2
     - 41.2
     - 3.6
     - 35.8

The earliest sink at every corner is a register and the latest a macro clock
pin. In release 1.4 every macro clock pin is driven by a clock gate of its
own, which hangs on the register tree where release 1.3.1 hung a buffer, and
the gate is slower than that buffer. The 18 macro clock pins alone arrive as
listed below in the late analysis (run 26). Their load is that of the
typical-only SRAM model at every corner, so the SS and FF figures are
estimates. Over the registers alone the skew is 22.8 ps at SS, 16.9 ps at TT
and 16.2 ps at FF, and the means are those of the table above to 0.1 ps.

======  ============  =============  ============
Corner  Min (ps)      Mean (ps)      Max (ps)
======  ============  =============  ============
SS      246.0 (est.)  250.7 (est.)   257.0 (est.)
TT      187.6         191.6          196.4
FF      157.1 (est.)  160.5 (est.)   163.9 (est.)
======  ============  =============  ============

The chain budgets count from the mean register clock arrival of each
instance. The cluster tree of the chip therefore takes each ``clk`` pin as a
sink whose insertion delay is the mean above (233.4 ps at SS, 179.8 ps at TT
and 151.8 ps at FF, run 26; 1.3.1, run 20: 228.2 ps, 175.1 ps and 147.2 ps),
and balances the eight instances on it. The timing of the column in `Column
timing`_ assumes at most 60 ps of skew between the ``clk`` pins of
neighbouring instances. The ``pclk`` ports carry the 5 ns APB budgets,
against which the ``pclk`` arrivals are small.

The project's clock check (``make check-clock``), which applies the 5%
derates of the constraints, gave on run 26 a latest late arrival of 269.8 ps
and a skew of 34.2 ps over the 19,513 ``clk`` sinks at SS, against limits of
380 ps and 60 ps. Release 1.3.1 (run 20) gave 252.5 ps and 24.3 ps.

Insertion delay in the Liberty models
-------------------------------------

The Liberty models carry the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``pclk``, tabulated against the
input transition at the pin. The model writer forms them as the earliest and
the latest clock arrival over every register clock pin of the block, which
includes the SRAM macros' ``clk`` and ``rclk`` pins, with no derate, no
driver at the port and no case analysis, once for each transition of the
table (run 27). The insertion check (``make check-insertion``) recomputes
that rule from the routed netlist at every point of every table and holds
the arcs to it within 0.5 ps. On release 1.4 all 48 arcs of the func and
shift models pass, the worst by 0.20 ps (run 26).

The arcs are therefore not the arrivals at the port registers, which set
the chain's budgets. At the transition that the driving cell of the
constraints gives at the ports, the rising arcs of the func models and the
port registers' earliest early and latest late arrival compare as listed
below (run 26, the port registers under the drivers of the constraints).

======  ======  =======  ================  =================  ===========
Corner  Clock   Arc      Model (ps)        Port registers     Difference
======  ======  =======  ================  =================  ===========
SS      clk     min      206.3             220.7              −14.4
SS      clk     max      251.7             241.7              +10.0
SS      pclk    min      48.0              59.6               −11.6
SS      pclk    max      54.7              66.4               −11.7
TT      clk     min      159.6             172.4              −12.8
TT      clk     max      193.0             185.6              +7.4
FF      clk     min      134.6             147.0              −12.4
FF      clk     max      161.3             156.6              +4.7
======  ======  =======  ================  =================  ===========

The ``clk`` maximum arc is the latest macro clock pin, and the minimum arc
the earliest register, which lies off the ports, and neither carries the
port driver (about 7 ps at SS). A chip tree builder that balances the
column must take the insertion delay from the measured arrivals of
`Insertion delay and skew`_, not from the model arcs. The models were
written with the typical view of the SRAM macros at every corner, so every
SS and FF arc that passes a macro is an estimate.

Power
=====

Supply pins
-----------

The supply pins are ``VDD`` and ``VSS``, each a set of vertical straps on M9,
the top layer of the block. They are listed below from the abstract LEF of run
09 and the settings of the power grid.

==================  ============================  ============================
Item                ``VDD``                       ``VSS``
==================  ============================  ============================
Layer               M9                            M9
Straps              39                            39
Width               1.96 µm                       1.96 µm
Pitch per net       6.0 µm                        6.0 µm
Centres             x = 7.74 to 235.74 µm         x = 4.74 to 232.74 µm
Extent              y = 0 to 159.84 µm            y = 0 to 159.84 µm
==================  ============================  ============================

``VDD`` and ``VSS`` alternate every 3.0 µm, which leaves 1.04 µm between
neighbouring straps. Every strap runs from the south to the north die edge,
so in the column it meets the strap of the same net in the instances above
and below by abutment, and the M9 straps of the eight instances form one
continuous set from the top of the column to its bottom. The horizontal M8
straps below them (1.96 µm wide, 5.94 µm per net) and the M5 straps over the
rails and the macros are internal and lie under the obstructions of the
abstract.

Bump alignment
--------------

The static IR analysis of the sign-off feeds each rail at points on its M9
straps under the bump array of the chip. The bump script generates the points
from the final DEF into the power sources of the sign-off configuration. The
array is listed below.

==================  ==========================================================
Item                Value
==================  ==========================================================
Bump                16 µm, every 50 µm in x and y for each rail
``VDD`` centres     (25 + 50 i, 25 + 50 j + d) µm from the die origin
``VSS`` centres     (50 i, 50 j + d) µm from the die origin
Offset d            the y offset of the array at the instance, below
Feed points         at y − 6, y and y + 6 µm of the bump centre, on every
                    strap of the rail whose centre lies within 8 µm of the
                    bump centre in x, and at least 1 µm inside the die
Bumps counted       every bump whose pad reaches at least 1 µm onto a strap,
                    also those that straddle the die edge
==================  ==========================================================

The x position of the column against the bump array is part of the
integration contract. The chip places the column so that the ``VDD`` bumps
are centred at x = 25 + 50 i µm and the ``VSS`` bumps at x = 50 i µm from the
die origin of every instance, as analysed. Another x alignment has not been
analysed.

In y the column cannot be aligned for every instance. The instances stand
159.84 µm apart, which is not a multiple of the 50 µm bump pitch. With the
top instance aligned at d = 0, the eight instances meet the array at the
offsets listed in the next table (instance 0 is the top one).

IR drop at each offset
----------------------

The static drop of each rail was analysed at each of the eight offsets by
``make ir-sweep``, which runs the sign-off's own power and IR checks once for
each offset with the feed points of that offset, on the layout of release
1.4 (run 26), with the activity of the gated design. The figures below are
estimates, because they rest on the stated macro power and the typical-only
SRAM model.

======  ========  ============  ===================================  ============  ==========================================
Inst.   d (µm)    ``VDD`` (%)   ``VDD`` worst point                  ``VSS`` (%)   ``VSS`` worst point
======  ========  ============  ===================================  ============  ==========================================
0       0.00      1.0463        ``clkbuf_0_clk`` (3.94, 80.19)       0.8756        ``strip_clk`` leaf buffer (230.80, 83.70)
1       9.84      1.0397        ``clkbuf_0_clk`` (3.94, 80.19)       0.8718        ``strip_clk`` leaf buffer (230.80, 83.70)
2       19.68     1.1008        ``clkbuf_0_clk`` (3.94, 80.19)       0.8578        ``strip_clk`` leaf buffer (230.80, 83.70)
3       29.52     1.0740        ``clkbuf_0_clk`` (3.94, 80.19)       0.8982        ``strip_clk`` leaf buffer (230.80, 83.70)
4       39.36     1.0832        ``clkbuf_0_clk`` (3.94, 80.19)       0.8578        ``strip_clk`` leaf buffer (230.80, 83.70)
5       49.20     1.0487        ``clkbuf_0_clk`` (3.94, 80.19)       0.8714        ``strip_clk`` leaf buffer (230.80, 83.70)
6       9.04      1.0378        ``clkbuf_0_clk`` (3.94, 80.19)       0.9011        ``strip_clk`` leaf buffer (230.80, 83.70)
7       18.88     1.1119        ``clkbuf_0_clk`` (3.94, 80.19)       0.8710        ``strip_clk`` leaf buffer (230.80, 83.70)
======  ========  ============  ===================================  ============  ==========================================

``VDD`` is worst at d = 18.88 µm (1.1119 %, 7.0 mV) and ``VSS`` at d =
9.04 µm (0.9011 %, 5.7 mV). In release 1.3.1 (run 20) both were worst at
``pp_ram`` (1.7495 % and 1.3410 %). With the macro clock gates ``pp_ram``
draws a small part of its former power, and the worst points move to the
clock root buffer at the west edge and a leaf buffer of the strip clock at
the east edge. The sign-off configuration feeds ``VDD`` from the points of
the first offset and ``VSS`` from those of the second, so the signed-off
figure of each rail is the worst of the column, and ``make ir-sweep`` fails
when the configuration holds other points (as it did in run 26, which still
fed ``VSS`` from 49.20 µm). Both rails stay within the limit of 2 % at every
offset analysed. The sweep does not cover offsets between those analysed,
another bump pitch or pad size, another x alignment, or a chip with more
than eight instances in the column.

Bumps and current
-----------------

One instance draws 111 mA (est.) from each rail, 69.96 mW at 0.63 V in run
26 (1.3.1: 212 mA, 133.7 mW in run 20). Depending on the offset, 15 or 20
bumps of each rail land on its straps, so each bump carries 5.6 to 7.4 mA
(est.) of that instance's current (1.3.1: 10.6 to 14.1 mA). A
bump whose pad straddles the shared edge of two instances lands on the straps
of both and feeds both, so it carries the share of each. The block's analysis
holds every feed point at the nominal supply and counts such a bump in full
for each instance, so the drop in the chip's grid, the bumps and the package,
with the current of both instances in a shared bump, comes on top of the
block's figure.

IR budget
---------

The limit is a static drop of 2% of 0.63 V, that is 12.6 mV per rail. The
sign-off measures it from the feed points, held at the nominal supply, to
every cell, so the whole 2% is the block's own budget and the chip grid, the
bumps and the package take no share of it. The chip holds the feed points at
the nominal supply within a budget of its own, on top of the block's 2%. If
the chip were held to a single 2% from the bumps to the cells, its grid would
be left with what the block does not use at its worst offset, 0.89% on
``VDD`` and 1.10% on ``VSS`` in run 26 (est.).

Power figures
-------------

The power and IR figures are listed below. They were measured by the
sign-off in run 26 and run 20, the IR drop of release 1.4 by its sweep. All
of them rest on the stated macro power and the typical-only SRAM model.

==========================================  =======================  =======================
Figure                                      Release 1.4 (run 26)     Release 1.3.1 (run 20)
==========================================  =======================  =======================
Power at SS, workload activity              69.96 mW (est.)          133.7 mW (est.)
Macro power within it                       38.57 mW (est.)          100.1 mW (est.)
Supply current at 0.63 V                    111 mA (est.)            212 mA (est.)
Column of eight instances                   560 mW, 888 mA (est.)    1.07 W, 1.70 A (est.)
Static IR drop, ``VDD``, worst offset       1.11 %, 7.0 mV (est.)    1.75 %, 11.0 mV (est.)
Static IR drop, ``VSS``, worst offset       0.90 %, 5.7 mV (est.)    1.34 %, 8.5 mV (est.)
==========================================  =======================  =======================

The current is the power divided by 0.63 V, and the column figures are eight
times those of one instance.

Power by group
--------------

The sign-off's power of the first release 1.4 run is split by group in the
table below, beside the power of an idle block and the figures of release
1.3.1. All figures are at SS in mW.

=================================  ============  ================  ===========  ===========
Group                              1.4 (run 26)  1.4 idle (est.)   1.3.1        1.3.1 idle
=================================  ============  ================  ===========  ===========
Clock network                      6.95          1.38              8.18         7.27
Sequential                         14.22         1.58              15.15        10.41
Combinational                      10.21         1.40              10.25        1.41
Macro, Liberty                     13.57         2.19              75.11        74.98
Macro, stated                      25.00         25.00             25.00        25.00
Total                              69.96         31.5              133.7        119.1
=================================  ============  ================  ===========  ===========

The idle figure comes from ``make power-idle``, which runs among the own
checks and holds it to 38 mW (run 26: 31.545 mW; run 29 on the same layout
passed it too). It simulates the routed netlist at gate level with the
unchanged testbench, run ``test=workload``, and takes the window from 250 to
400 ns: 225 ``clk`` and 15 ``pclk`` cycles after the CHAIN write and before
the first north beat. The activity is the difference of the SAIF files of
two runs, and the power is computed at the same SS corner and with the same
parasitics as the workload figure. ``make power-workload`` on the first
routed layout with the gates repeated the sign-off's workload figure to
0.2 mW (run 24).

At the workload the macros' Liberty figure is their clock-pin energy in the
cycles that access them (1.345 pJ per edge, now charged only when the gate
opens) and 2.2 mW of leakage. When idle the idle gate stops the strip units,
every macro gate is closed, and the block draws its leakage and the stated
macro power. Both figures are estimates: the SRAM model is typical-only, the
macro power is the stated figure, and the activity is taken without delays,
so it holds no glitch power. A compiled SRAM gates much of its clock-pin
energy inside, so the chip will see less saving at the macros than these
figures give.

Resets
======

Each clock domain has its own active-low reset pin on the west edge:
``rst_n`` for ``clk`` and ``presetn`` for ``pclk``. Each reset asserts
asynchronously and is released through a two-flop synchronizer followed by two
ordinary flops of its domain, from the last of which every register of the
domain is reset synchronously. ``n_tready``, ``s_tvalid`` and ``pready`` go
low at once when their reset asserts. The registers of a domain take their
reset values at the third rising edge of its clock after its reset pin falls,
also for a pulse shorter than a clock period, so both clocks must run while
the resets are applied and released.

``rst_n`` is a column reset. The chip gives it to all eight instances and to
the source and sink at both ends of the column together, because a core reset
discards the beats held in an instance and can cut one packet on each chain
port. The APB bridge must be reset by the same ``presetn``, because
``pready`` falls with ``presetn`` through the synchronizer's clear on an
untimed path, and the bridge may sample it only after the release. The two
resets may be released in either order. A sequence for power-up is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - Step
     - Action
     - Wait
   * - 1
     - Hold ``rst_n`` and ``presetn`` low, ``scan_en`` and ``scan_mode`` at
       0, and start ``clk`` and ``pclk``.
     - at least three cycles of each clock
   * - 2
     - Release ``presetn``.
     - ``pready`` high, no later than the sixth rising edge of ``pclk``
   * - 3
     - Write CHAIN of each instance (INSTANCE_ID, OUT_DEST) over APB.
     - none
   * - 4
     - Release ``rst_n`` to every instance and both ends of the column.
     - ``n_tready`` high, about 64 and never more than 86 ``clk`` cycles
       with ``clk`` at 666 ps and ``pclk`` at 10 ns
   * - 5
     - Load weights and write SHAPE, CTRL and START, as the Scapolite-RBE
       Interface Specification gives.
     - TAKEN in STATUS

After the release of ``rst_n``, ``n_tready`` stays low until the core has
fetched its copy of CHAIN. A beat offered earlier waits and is then routed by
the fetched ID. A CHAIN written after step 4 reaches the core as well, but
until then every packet passes the instance. The behaviour of each reset
alone is given in the Scapolite-RBE Interface Specification, section Resets.

Scan
====

Chains and modes
----------------

The macro has full scan with 16 chains. Each chain starts at a falling-edge
input retiming flop and ends at a falling-edge output retiming flop, with L
scan flops between them. A bit driven after rising edge e is delivered after
edge e + L + 1. The chains of run 14 are listed below, as the flow
recorded them when it stitched them, and `Scan chain lengths of release
1.3`_ gives each chain.

=========  ========  ==================  ==================  ====================
Chains     Clock     Scan flops L        Flops in all        Shift cycles, in to
                                                             out (L + 1)
=========  ========  ==================  ==================  ====================
0 to 14    ``clk``   1,296 or 1,297      1,298 or 1,299      1,297 or 1,298
15         ``pclk``  165                 167                 166
=========  ========  ==================  ==================  ====================

The settings of mode shift are listed below. In mode func the chip holds
``scan_en`` and ``scan_mode`` at 0, and ``scan_out`` then reads 0.

============================  ================================================
Signal                        Mode shift
============================  ================================================
``scan_en``, ``scan_mode``    1
``rst_n``, ``presetn``        1, held by the tester
``clk``, ``pclk``             5 ns
``scan_in``                   driven 3.5 to 5.0 ns after a rising edge of its
                              chain's clock at the pins
``scan_out``                  strobed 3.5 to 5.0 ns after a rising edge of its
                              chain's clock at the pins
============================  ================================================

Scan port timing
----------------

The Liberty models of mode func carry no timing of the scan ports, which
are gated off in that mode. The models of mode shift carry it, and the chip
times scan shift on them, as `Hand-off views`_ gives. The figures of the
macro alone, timed on the netlist and parasitics under the hand-off
constraints of mode shift, are listed below as worst slack over the 16
ports at each check, in ps.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 16 16 26

   * - Corner
     - ``scan_in`` setup
     - ``scan_in`` hold
     - ``scan_out`` setup
     - ``scan_out`` hold
     - Window held, 3.5 to 5.0 ns
   * - SS
     - 2,306.1
     - 988.6
     - 580.8
     - 1,128.0
     - yes
   * - TT
     - 2,354.8
     - 990.2
     - 724.9
     - 1,082.5
     - yes
   * - FF
     - 2,382.8
     - 990.0
     - 802.3
     - 1,057.2
     - yes

The figures are those of run 26 from ``make scan-window``, which also gives
the window at the pins per corner in ``reports/scan_window.txt`` of the
layout's build folder.

Keep-outs and routing
=====================

The abstract LEF obstructs M1 to M8 over the whole die. Each M4 and M5 pin
has a cut-out in the obstruction of its own layer, as wide as the layer's
spacing on the sides that face into the die, so that it can be reached from
its edge. The chip therefore reaches each west pin on M4 from the west and
the chain pins at the ends of the column on M5 from the north or south, and
routes nothing over the die on M1 to M8.

M9 carries the supply straps of the block, which are its supply pins, and
the abstract obstructs M9 everywhere between them, up to their edges. M9 over
the die is therefore strap or obstruction, and the chip's router keeps off it
with no blockage of its own, because the block was extracted and timed with
nothing on M9 but its own straps. The straps of stacked instances join by
abutment, as `Supply pins`_ states, and the chip lands its bumps on the
straps through V9.

The core lies 3.24 µm inside the die east and west and 2.16 µm north and
south. The block holds no cells in that margin. In release 1.3.1 its router
also keeps M2 to M7 out of the outer 1 µm of the north and south margins,
except for the chain pins and their M5 wires, as `Abutment`_ gives.

The kit's DRC deck is run once over the whole release GDS by ``make
drc-full``. Its markers are counted by rule and set against the rules that
the sign-off's DRC report lists as broken by the stock blocks too. In its
own form it has not finished: it stays in its 45th rule, the latch-up rule
ACTIVE.LUP.1, on one thread until it is killed for memory (runs 21 and
32). In run 33 the rest of the deck ran over the 1.4 die in flat tiles,
with strips along the tile edges in one piece. It gave 336,479 markers in
18 rules, all of them rules that the sign-off names as stock rules in its
default or its seed-1 draw of windows. Two of them, GATE.ACTIVE.S.4, lie
in the block's two AO211x2 cells, and the deck gives the same marker on
the kit's AO211x2 cell alone. The latch-up rule, checked in a stricter
form (every device within 30 µm of a tap), passed. Chip-level DRC with the
macro placed has not been run.

Column timing
=============

The chain crossings between two abutted instances are timed on the Liberty
models by ``make column-timing``, setup at SS and hold at FF, with a clock
skew of 60 ps between the two instances. Its report of run 26
(``reports/column_timing.txt`` in the layout's build folder) gives the
figures below, for two 1.4 instances at a ``clk`` period of 666 ps.

=====================  ===========  ===========================================  =======
Check                  Worst slack  Crossing                                     Result
=====================  ===========  ===========================================  =======
Setup at SS, 60 ps     +119.6 ps    ``s_tvalid`` of the upper instance to        pass
                                    ``n_tvalid`` of the lower one
Hold at FF, 60 ps      +20.2 ps     ``s_tuser[5]`` to ``n_tuser[5]``             pass
=====================  ===========  ===========================================  =======

These are the figures of run 26, on its models. Release 1.3.1 gave
+136.5 ps and +18.5 ps (run 20), release 1.3 +128.9 ps
and +19.9 ps on the models of run 14, release 1.2
+113.2 ps and +25.4 ps at 714 ps on the models of run 09, and release 1.0
+151.7 ps and +14.9 ps on those of run 07. The layout
holds each chain port to an outside of 380 ps, which the Scapolite-RBE Design
Specification derives, so that two instances meet at the boundary.

The skew is added to the clock uncertainty of the constraints, which gives
80 ps for setup and 68 ps for hold, and the 5% derates and the
``BUFx4_ASAP7_75t_R`` driver of the constraints are kept. No chain crossing
passes a macro, so these figures do not rest on the SRAM model.

All 75 crossings meet setup and hold. The same script failed with 300 ps of
skew between the instances, and on the layout before the chain port margin it
missed setup by 69.7 ps on ``n_tready`` to ``s_tready``.

Hand-off views
==============

The hand-off views of release 1.4.1 are written by ``make views`` into
``views/`` of the layout's build folder and are listed below. Every view of
the hand-off comes from run 36, the ``make signoff`` run from a clean
checkout of release 1.4.1. The abstract and the pin order view equal those
of releases 1.1 to 1.4.

.. list-table::
   :header-rows: 1
   :widths: 20 26 16 38

   * - View
     - File
     - Make target
     - Source
   * - GDS
     - ``rbe.gds``
     - ``make views``
     - the final GDS of ``make layout`` with the cell layouts merged. The 17
       SRAM macros are black boxes with their LEF pins only, because the kit
       has no layout for them, so the chip merges their layouts.
   * - Abstract LEF
     - ``rbe.lef``
     - ``make views``
     - the routed database, pins as placed, M9 supply straps from edge to
       edge, obstructions on M1 to M8 and on M9 between the straps
   * - Liberty of mode func, SS, TT and FF
     - ``rbe_SS.lib``, ``rbe_TT.lib``, ``rbe_FF.lib``
     - ``make views``
     - the routed database, one session per corner, constraints of mode func
       without the input drivers
   * - Liberty of mode shift, SS, TT and FF
     - ``rbe_shift_SS.lib``, ``rbe_shift_TT.lib``, ``rbe_shift_FF.lib``
     - ``make views``
     - the routed database, one session per corner, constraints of mode
       shift without their ``set_driving_cell`` lines, with the parasitics
       that the func session of the corner wrote. The libraries are named
       ``rbe_shift_SS``, ``rbe_shift_TT`` and ``rbe_shift_FF``, and the cell
       is ``rbe``.
   * - Netlist
     - ``rbe.v``
     - ``make views``
     - the netlist after the ECO stage
   * - SPEF, SS, TT and FF
     - ``rbe_SS.spef``, ``rbe_TT.spef``, ``rbe_FF.spef``
     - ``make views``
     - extraction of the routed database at each corner
   * - SDC of each mode
     - ``rbe_func.sdc``, ``rbe_shift.sdc``
     - ``make views``
     - the constraints of mode func and mode shift for the routed macro
   * - Pin order
     - ``rbe_pins.csv``
     - ``make views``
     - the routed database, as `Pin order view`_ gives it
   * - Reference model
     - ``reference/``
     - ``make views``
     - the bit-exact Python reference model with one test case

The chip loads the models and constraints of the mode that it times, as
listed below. Mode func holds ``scan_en`` and ``scan_mode`` at 0. Mode shift
holds both at 1 and runs ``clk`` and ``pclk`` at 5 ns, with the tester
window from 3.5 to 5.0 ns. The capture cycles of scan are timed with the
models of mode func.

======  ============================  =====================
Mode    Models                        Constraints
======  ============================  =====================
func    ``rbe_<corner>.lib``          ``rbe_func.sdc``
shift   ``rbe_shift_<corner>.lib``    ``rbe_shift.sdc``
======  ============================  =====================

The committed constraints count each port delay from a reference register
with ``-reference_pin``. The stand-alone ``rbe_func.sdc`` and
``rbe_shift.sdc`` of the hand-off give the same delays as numbers, resolved
to the clock arrival that ``-reference_pin`` gives: the late arrival of the
reference register, under the 5 % derate, for the ``-max`` delays at SS, and
its early arrival for the ``-min`` delays at FF. The hand-off of release 1.3
wrote the mean arrival, the midpoint of the two. Against the committed
constraints this moved every ``clk`` port by 17.7 ps at SS (``pclk``
5.3 ps) and by −10.4 ps at FF, which is optimistic on the inputs. ``make
check-sdc`` fails when the difference common to the inputs or to the outputs
of a clock exceeds 0.5 ps. It is 0.00 ps in runs 18 and 20.

The views are judged before hand-off by ``make check-views``, ``make
check-pins``, ``make check-insertion`` and the sign-off of the same run.
``make check-views`` holds the models of both modes to full timing under the
committed constraints, with their drivers. It compares every port group at
two conditions: the constraints' own transition and loads, and a 60 ps input
transition with a 16 fF load on every output, moved to the middle of the
group's table range where it falls outside it. The limit is 5 ps or 2 %,
whichever is larger. In run 26 the models lay within 0.74 ps in mode func
and 1.91 ps in mode shift (run 20: 0.75 ps and 2.54 ps). On the 1.3 layout (run 18) they lay within
0.80 ps in mode func and 2.63 ps in mode shift (``scan_out[15]``, clock to
output). At the constraints' own condition the func models of run 14 lay
within 1.07 ps (SS), 0.91 ps (TT) and 0.89 ps (FF) of full timing (run 11:
1.08, 0.97 and 0.80 ps). ``make check-insertion`` holds the clock tree
arcs to the model writer's rule, as `Insertion delay in the Liberty
models`_ gives. In mode shift the installed sta carries no rising ``clk``
edge through a clock gate whose test enable is held high, so the shift
comparison leaves out the registers behind a clock gate, nearly every
register since release 1.4. The sign-off times them.

Release 1.4.1
=============

Release 1.4.1 mends four faults of the release 1.4 RTL in the status
crossing, the pointwise scale prefetch and the APB reset gate, with the
ports, register map, cycles, outline, pins, pin order, M9 straps and abstract
LEF of release 1.4. It is a new layout. Run 36 (``make signoff`` from a
clean checkout of commit a578001) signs it off with all 18 own checks
passing, and run 38 passed the release bars on that layout (release true). The figures of the other
sections that name runs 26 and 30 are those of release 1.4, and the table
below gives release 1.4.1's own where the chip uses them.

What changes for the chip
-------------------------

The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Change in release 1.4.1
   * - Ports, registers, cycles
     - none in the register map, VERSION (still 0x5242_0102) or the cycles
       of a strip. STATUS shows BUSY and PENDING as 0 and ABORTED as 1 in
       the first read that shows CORE_RESET, a core reset of a busy strip
       always sets ABORTED, a scale word written during a scale fetch is
       taken as written, and a START or CHAIN write cut by ``presetn``
       reaches the core whole or not at all, as the Interface Specification
       gives. Events reach STATUS one ``pclk`` cycle later than in 1.4,
       within its 120 ns.
   * - Outline, pins, abstract
     - unchanged. The abstract equals 1.2's (run 36).
   * - Clock arrivals
     - the mean that the chip balances the column on moves from 233.4 to
       245.0 ps at SS, as the table below gives.
   * - Bumps
     - the worst bump offsets of the column move to 49.20 µm for ``VDD``
       and 29.52 µm for ``VSS``, where the sign-off feeds its IR check.
   * - Liberty models, views
     - rebuilt from the new layout (run 36).

The figures of release 1.4.1 that the chip uses are listed below, from the
own checks of run 36, against those of release 1.4. Clock arrivals are in
the late analysis without derate, as `Insertion delay and skew`_ gives them,
and the earliest sink in the early analysis.

==============================================  ===========================  ===========================
Figure                                          Release 1.4.1 (run 36)       Release 1.4 (run 26)
==============================================  ===========================  ===========================
``clk`` at SS: min, mean, max, skew             226.7, 245.0, 269.0, 42.3    221.6, 233.4, 257.0, 35.4
``clk`` at SS: earliest, early analysis         218.6                        210.4
``clk`` at TT: min, mean, max, skew             176.0, 189.3, 206.9, 30.9    171.5, 179.8, 196.4, 24.9
``clk`` at FF: min, mean, max, skew             149.4, 160.1, 174.3, 24.9    144.6, 151.8, 163.9, 19.4
``pclk`` at SS: sinks, min, mean, max           185, 60.1, 64.2, 65.3        177, 62.1, 65.6, 66.4
Clock check at SS: latest arrival, skew         282.4 ps, 40.2 ps            269.8 ps, 34.2 ps
Column timing: setup at SS, hold at FF          +132.3 ps, +24.5 ps          +119.6 ps, +20.2 ps
Scan window at SS: ``scan_out`` setup slack     561.1 ps                     580.8 ps
Static IR drop, ``VDD``, worst offset           1.03 %, 6.5 mV (est.)        1.11 %, 7.0 mV (est.)
Static IR drop, ``VSS``, worst offset           0.88 %, 5.6 mV (est.)        0.90 %, 5.7 mV (est.)
Power at SS, workload activity (est.)           70.34 mW, 111.7 mA           69.96 mW, 111.0 mA
Column of eight instances (est.)                562.7 mW, 893 mA             559.7 mW, 888 mA
Idle power (est.)                               31.73 mW                     31.55 mW
Models against full timing, mode func, shift    0.55 ps, 3.17 ps             0.74 ps, 1.91 ps
==============================================  ===========================  ===========================

Release 1.4
===========

Release 1.4 recovers power at the 1.5 GHz grade with the function, cycles,
register map, outline, pins, pin order, M9 straps and abstract LEF of
release 1.3.1. Every SRAM macro clock pin is driven by a clock gate of its
own, enabled in the cycles in which its port is accessed, and an idle gate
stops the clock of the strip units between strips and loads. Release 1.4 is
a new layout. Run 30 (``make signoff`` from a clean checkout) gave SIGNOFF
PASS on it with all 18 own checks passing, and run 31 passed the release
bars (release true). Runs 26 and 29 built the same layout; the figures
below that name run 26 are equal in run 30.

What changes for the chip
-------------------------

The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Change in release 1.4
   * - Ports, registers, cycles
     - none. VERSION still reads 0x5242_0102, the pass-through latency is 3
       cycles and a strip takes the cycles of release 1.3.1.
   * - Outline, pins, abstract
     - unchanged. The abstract equals 1.2's (run 26).
   * - Clock arrivals
     - the macro clock pins arrive through their gates, later than the
       registers (250.7 ps mean at SS against 233.4 ps for every sink), and
       the mean that the chip balances the column on moves from 228.2 to
       233.4 ps at SS, as `Insertion delay and skew`_ gives.
   * - Liberty models
     - rebuilt from the new layout. The clock tree arcs follow the model
       writer's rule (earliest and latest register clock pin, macros
       included, no derate and no driver), which check-insertion now holds
       within 0.5 ps. They are not the port registers' arrivals, and the
       chip takes those from `Insertion delay and skew`_.
   * - Power
     - the workload and idle power fall, as `Power by group`_ gives. The
       macros' share rests on their Liberty's clock-pin energy, which a
       compiled SRAM gates inside in part, so the chip will see less of the
       saving at the macros than these figures give.
   * - Scan
     - the idle gate's enable register and its APB reset synchronizer are
       scan flops on the chains, which stay balanced (1,297 or 1,298 flops on
       each ``clk`` chain). In mode shift ``scan_en`` opens the idle gate and
       holds every macro gate closed, so no macro is clocked while the chains
       shift.
   * - Views and figures
     - rebuilt from the new layout. The views and the release figures come
       from run 26.

Release 1.3.1
=============

Release 1.3.1 keeps the RTL, the values of the constraints, the outline,
pins, pin order, M9 straps and abstract LEF of release 1.3, whose abstract
equals 1.2's. Its one layout change is a routing keep-out at the seam. The
router blocks M2 to M7 in a strip of 1 µm along the north and south die
edges, except for the span of the chain pins on M5, which stays open up to
0.5 µm beyond the outer pins. Two merged 1.3 instances had shown 2,639
routed wires and vias within 1 µm of the seam (run 17). Release 1.3.1 is
therefore a new layout. Run 20 (``make signoff`` from a clean checkout) and
run 22 (the sign-off with ``--release``) sign it off.

What changes for the chip
-------------------------

The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Change in release 1.3.1
   * - Layout at the seam
     - the routing keep-out above. Within 1 µm of the north and south
       edges each instance holds only its chain pins with their M5 wires
       and the M9 straps, as `Abutment`_ gives. The pins, pin order view and
       abstract LEF are unchanged, so the floorplan of the column stays.
   * - Registers
     - none. VERSION still reads 0x5242_0102.
   * - Liberty models
     - models of mode shift added (``rbe_shift_SS.lib``, ``rbe_shift_TT.lib``
       and ``rbe_shift_FF.lib``), which carry the timing of the scan ports
       in shift. The chip times scan shift on them and mode func on the func
       models, as `Hand-off views`_ gives.
   * - SDC of each mode
     - every port delay is resolved to the arrival of the reference
       register that the committed constraints use, late at SS and early at
       FF. Against the hand-off of 1.3 the ``clk`` port delays move by
       17.7 ps at SS and 10.4 ps at FF, and the ``pclk`` port delays by
       5.3 ps at SS.
   * - Power
     - the power is given by group, beside that of an idle block, as `Power
       by group`_ gives.
   * - Views and figures
     - rebuilt from the new layout. The views and the release figures come
       from run 20.

Release 1.3
===========

Release 1.3 is the 1.5 GHz grade of the macro: the function and register map
of release 1.2, laid out anew from the same RTL and closed at a ``clk``
period of 666 ps at SS, with every other target unchanged. The outline,
pins, pin order view, M9 straps and abstract LEF are those of 1.2, so the
chip takes 1.3 in place of 1.2 without a floorplan change, and a column
closed for 1.3 also runs at 714 ps. The figures of this section come from
run 14, the ``make signoff`` run that signs off release 1.3.

What changes for the chip
-------------------------

The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Change in release 1.3
   * - Clock
     - ``clk`` runs at 666 ps in mode func (1.2: 714 ps). ``pclk`` at 10 ns
       and both clocks at 5 ns in mode shift are unchanged.
   * - Registers
     - none. VERSION still reads 0x5242_0102, because it names the register
       map and function, which are 1.2's. Software tells the grade from the
       part, not from the register.
   * - Abstract LEF, pin order view
     - equal to 1.2's (``make compare-abstract`` against the committed 1.2
       abstract: 272 pins, 348 pin shapes and 479 obstruction shapes, no
       difference; the pin order view is equal byte for byte)
   * - Liberty models, netlist, SPEF, GDS, SDC of each mode
     - rebuilt from the new layout. Every port arc moves, as `Arcs against
       release 1.2`_ lists, because the cells and wires behind each port are
       new.
   * - Clock arrivals
     - the ``clk`` sinks arrive later and closer together, as `Insertion
       delay and skew`_ gives: mean 228.3 ps at SS (1.2: 217.4 ps), skew
       25.1 ps without derates (1.2: 31.8 ps). The chip balances its tree
       on the new means.
   * - Power and current
     - 133.5 mW and 212 mA per rail at the workload (est.), against
       124.3 mW and 197 mA in 1.2, in proportion to the clock. `Power`_ gives
       the drop at each bump offset and the current per bump.
   * - Scan chains
     - 1,296 or 1,297 scan flops in each ``clk`` chain and 165 in the
       ``pclk`` chain, as `Scan chain lengths of release 1.3`_ lists; the
       longest chain takes 1,298 shift cycles (1.2: 1,304).
   * - Reset sequence
     - the core's fetch of CHAIN after the release of ``rst_n`` takes about
       64 and never more than 86 ``clk`` cycles at 666 ps, the same time as
       in 1.2

Arcs against release 1.2
------------------------

Each port arc of the 1.3 models was compared with the 1.2 models of its
release commit, rebuilt from a clean clone of aa2f214 (``make compare-arcs``
with ``VIEWS_REFERENCE`` set to those views). Release 1.3 has no target on
these differences, which are given as information for the chip's first
timing run with the new models. The worst difference of any table value of
each port group is listed below, in ps, new minus old.

==============  ===========  ===========  ===========
Port group      SS           TT           FF
==============  ===========  ===========  ===========
``n_tready``    −152.0       −98.7        −69.6
``s_tvalid``    −147.3       −93.5        −63.9
``pwdata``      +105.3       +66.5        +39.6
``n_tdata``     −94.6        −69.3        −46.7
``s_tready``    −92.5        −65.5        −45.3
``pwrite``      +79.5        +48.0        +35.0
``pclk``        +77.7        +48.1        +36.1
``paddr``       +71.8        +48.0        +34.6
``s_tdata``     +60.5        +31.0        −21.9
``s_tuser``     +59.7        +30.4        −20.3
``n_tvalid``    −47.9        −31.7        −22.8
``n_tuser``     +47.9        +27.6        −15.6
``clk``         −47.3        −20.0        −11.6
``prdata``      −37.0        −23.4        −15.9
``psel``        −30.3        −18.7        −16.8
``rst_n``       −27.1        −18.9        −15.1
``penable``     −25.9        −22.5        −19.9
``s_tlast``     −16.3        −10.5        −8.3
``n_tlast``     +15.1        +8.1         −6.7
``irq``         −13.5        −8.5         −5.9
``pready``      −7.3         −4.5         −3.1
``pslverr``     −2.8         −1.9         −2.1
``presetn``     +1.8         +1.6         +1.3
==============  ===========  ===========  ===========

The chain ports move most, because the cells and wires behind them are
new. Every chain port still meets the 250 ps budget of the
constraints, and two abutted 1.3 instances meet setup and hold as `Column
timing`_ gives. The APB ports are timed against ``pclk`` at 10 ns with 5 ns
budgets, so their differences are small against the budget. The ``clk`` and
``pclk`` figures are those of the minimum period arcs, the shortest period
of each domain's internal paths: 699.7 ps to 652.4 ps for ``clk`` and
710.2 ps to 787.9 ps for ``pclk`` at SS, against periods of 666 ps and
10 ns. The insertion delay arcs of ``clk`` move by +5.4 ps (latest) and
+12.3 ps (earliest) at SS at the first table point of the input transition.
The capacitance figures (pin capacitances and load indices) change by at
most 3.5 fF (``s_tdata``). The full listing is in the Run record's entry of run
14.

A column must not mix 1.2 and 1.3 instances: a 1.2 instance does not meet
666 ps, and the chain crossings were timed between two 1.3 instances only.

Scan chain lengths of release 1.3
---------------------------------

The chain lengths of release 1.3 are listed below beside 1.2's. The flow
stitched the new scan flops by location, so the chains are balanced again
to one flop. The shift cycles of a chain from ``scan_in`` to ``scan_out``
are L + 1, so the longest chains take 1,298 cycles. ``make
build/rbe/views/rbe_scan_lengths.csv`` writes the lengths for the tester.

=====  ========  ===========  ===========
Chain  Clock     L in 1.2     L in 1.3
=====  ========  ===========  ===========
0      ``clk``   1,295        1,296
1      ``clk``   1,299        1,297
2      ``clk``   1,295        1,296
3      ``clk``   1,297        1,297
4      ``clk``   1,295        1,297
5      ``clk``   1,295        1,296
6      ``clk``   1,295        1,297
7      ``clk``   1,297        1,296
8      ``clk``   1,303        1,297
9      ``clk``   1,298        1,297
10     ``clk``   1,300        1,296
11     ``clk``   1,295        1,297
12     ``clk``   1,295        1,296
13     ``clk``   1,295        1,297
14     ``clk``   1,295        1,297
15     ``pclk``  165          165
=====  ========  ===========  ===========

Release 1.2
===========

Release 1.2 adds the saturation events DW_SATURATED and PW_SATURATED to
STATUS as a functional ECO on the routed database of release 1.1. The
outline, pins, pin order, abstract and the place of every 1.1 cell are
unchanged, so the chip keeps the floorplan, the bump alignment and the power
connection of 1.1. The figures of this section come from run 11, the ``make
signoff`` run that signs off release 1.2. The figures of the other sections
stay those of run 09, except where this section gives a new value.

What changes for the chip
-------------------------

The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Change in release 1.2
   * - Registers
     - VERSION reads 0x5242_0102. STATUS[14] DW_SATURATED and STATUS[15]
       PW_SATURATED are new W1C events, and IRQ_ENABLE[15:14] their enables,
       as the Scapolite-RBE Interface Specification gives them under
       Saturation events. ``irq`` is the OR over bits 15:8.
   * - Abstract LEF
     - equal to 1.1's (``make compare-abstract``: 272 pins, 348 pin shapes
       and 479 obstruction shapes, no difference)
   * - Liberty models
     - rebuilt. ``pwdata[15]``, which 1.1 left unread, now has setup and hold
       arcs to ``pclk`` and a pin capacitance of 1.02 fF at SS (1.1: 0.02
       fF). The other APB arcs move by up to the figures of the table below.
   * - Netlist, SPEF, GDS, SDC of each mode, pin order, reference model
     - rebuilt from the ECO database; the reference model reports both events
       for each strip
   * - Clock sinks
     - 19,504 on ``clk`` and 177 on ``pclk`` (1.1: 19,480 and 173). The
       latest ``clk`` arrival stays at 245.1 ps and the skew at 31.8 ps (SS).
   * - Scan chains
     - the new flops join the chains of their clock and region, so seven
       chains are longer, as the table below lists

Arcs against release 1.1
------------------------

Each port arc of the 1.2 models was compared with 1.1's at SS, TT and FF
(``make compare-arcs``). The target of the ECO is every arc within 5 ps or 2%
of 1.1's, so that the chip's timing with the 1.1 models stays valid until it
takes the new ones. The target is met by every port group but the APB inputs
listed below, whose worst difference of any table value is given. Every
other port group lies within 1.9 ps at every corner.

=================  ============  ============  ============  ================================
Port group         SS (ps)       TT (ps)       FF (ps)       Arcs
=================  ============  ============  ============  ================================
``pwdata``         +12.7         +13.6         +14.3         setup of ``pwdata[14]``
``pwrite``         −10.9         −4.7          −1.6          setup and hold
``paddr``          −6.2          −5.3          +6.4          setup and hold
``penable``        +5.5          +1.8          +0.4          hold
``prdata``         +4.8          +3.2          +2.1          table grid of one arc differs
``pslverr``        +1.4          +0.9          +0.6          table grid of one arc differs
=================  ============  ============  ============  ================================

These ports are timed against ``pclk`` at 10 ns with the 5 ns APB budgets,
so the differences are small against the budget. A chip that still times the
block with the 1.1 models under-estimates the ``pwdata[14]`` setup by up to
14.3 ps and leaves ``pwdata[15]`` untimed, until it takes the 1.2 models.

Scan chain lengths
------------------

The chain lengths of release 1.2 are listed below. The shift cycles of a
chain from ``scan_in`` to ``scan_out`` are L + 1, as `Chains and modes`_
states, so the longest chain, chain 8, takes 1,304 cycles. The hand-off gives the lengths as
``rbe_scan_lengths.csv``, which the rule of that name in the views' folder
writes from the ECO's chain list.

=====  ========  ===========  ===========
Chain  Clock     L in 1.1     L in 1.2
=====  ========  ===========  ===========
0      ``clk``   1,295        1,295
1      ``clk``   1,295        1,299
2      ``clk``   1,295        1,295
3      ``clk``   1,295        1,297
4      ``clk``   1,295        1,295
5      ``clk``   1,295        1,295
6      ``clk``   1,295        1,295
7      ``clk``   1,295        1,297
8      ``clk``   1,295        1,303
9      ``clk``   1,295        1,298
10     ``clk``   1,295        1,300
11     ``clk``   1,295        1,295
12     ``clk``   1,295        1,295
13     ``clk``   1,295        1,295
14     ``clk``   1,295        1,295
15     ``pclk``  161          165
=====  ========  ===========  ===========

Open items
==========

The items below are open or unchecked at hand-off.

- Release 1.2 misses its target on the Liberty port arcs of the APB inputs
  against 1.1's, as `Arcs against release 1.1`_ lists, and ``pwdata[15]`` is
  timed only by the 1.2 models.
- The scan chains of release 1.2 are no longer of equal length, as `Scan
  chain lengths`_ lists.
- The IR analysis covers the eight bump offsets of a column of eight at the
  x alignment of `Bump alignment`_, one bump pitch and pad size, and no
  offset between those. A bump on the shared edge of two instances is counted
  in full for each, and the chip's grid and bump drop come on top.
- The insertion delay arcs of the Liberty models fail ``make
  check-insertion``, as `Insertion delay in the Liberty models`_ gives. The
  chip takes the insertion delay from the measured arrivals.
- The power and IR figures are estimates, because of the stated macro
  power and the typical-only SRAM model.
- The seam check covers two instances only. It cannot see the metal of the
  SRAM macros or the chip's routing and fill over the column.
- Chip-level DRC and routing with the abstract have not been run, and routing
  to the west pins of a stacked column has not been tried.
