==================================
Scapolite-RBE Design Specification
==================================

.. sectnum::

Design
======

The rbe macro is one instance of the fused reparameterized block engine of
the vision NPU. Eight identical instances are stacked in one column and abut
north to south, so consecutive network blocks run layer-fused on row strips
32 pixels wide with up to 64 channels. Each instance computes one block: a
k×k depthwise convolution (k = 3, 5 or 7), a requantization, a 1×1 pointwise
convolution, and a final requantization with a scaled residual. The compiler
has already folded the k×k, 1×1 and identity branches into one kernel.

The macro is hardened in ASAP7 at 1.4 GHz at the SS corner (0.63 V, 100 C).
Release 1.3 is a 1.5 GHz grade of the same function, as `Release 1.3: 1.5 GHz
grade`_ gives it.
It is implemented as one flat level named ``rbe``, whose top module is also
``rbe``, so flat timing across a hierarchy does not apply. The planned size is about 80,000
standard cells and 17 SRAM macros with four pixel lanes. What is seen at the
ports and registers is given in the Scapolite-RBE Interface Specification,
which this document does not repeat.

The number of pixel lanes is the parameter ``LANES``. Four lanes are planned
and two are supported, because a lane count must divide the 32-pixel tile.
Two lanes remove about 29,000 of the 83,500 estimated cells (half of the lanes
and part of the output buffer). The first full synthesis of the RTL, recorded
in the run records, gave 74,929 cells, 19,631 of them registers, at four
lanes. Two lanes would remove half of the lanes' share of these cells, so
``LANES`` stays 4, the supported value nearest 80,000 cells.

Data flow
=========

Data move from north to south. An activation beat enters the north stage of
the chain port and, when it is addressed to the instance, is written into the
line buffer and, for the residual, into the residual store. Two fetch engines
read windows of the line buffer into window registers, and the depthwise
lanes apply one kernel row per cycle to them. The depthwise results are
requantized and written into the ping-pong buffer, from which the pointwise
lanes read one byte per lane and cycle against a weight word that is
broadcast to every lane. The residual joins the pointwise accumulators before
the final requantization, and the results enter the output buffer, which
sends them as NHWC packets through the south stage. Weight-load packets are
written into the kernel and pointwise memories. The APB registers in the
``pclk`` domain hold the strip configuration and the status.

Units
=====

The units are listed below with their estimated cell counts at four lanes.
Each unit is one module in its own file, and SRAMs, clock gates and
synchronizers are instantiated through wrappers.

.. list-table::
   :header-rows: 1
   :widths: 18 14 52 16

   * - Unit
     - Instance
     - Function
     - Cells (est.)
   * - Chain port
     - ``u_chain``
     - ingress decode, pass-through, egress merge, skid buffers
     - 2,500
   * - Line buffer
     - ``u_lbuf``
     - 8 row banks, row rotation, two window fetch engines, window registers
     - 7,000
   * - Depthwise lane
     - ``u_dw[i]``
     - 7 MACs, adder tree, 8 channel accumulators, first requantization
     - 4 × 6,500
   * - Ping-pong buffer
     - ``u_pp``
     - two-port macro with byte mask, bank swap at pixel-group boundaries
     - 800
   * - Pointwise lane
     - ``u_pw[i]``
     - 8 MACs on the broadcast weight word, 8 accumulators, residual, final
       requantization
     - 4 × 7,000
   * - Residual store
     - ``u_res``
     - 4 row banks, reuse of each pixel's slot
     - 1,200
   * - Weight store
     - ``u_wts``
     - kernel and pointwise memories, loads, broadcast register trees
     - 2,500
   * - Output buffer
     - ``u_obuf``
     - two pixel groups, reordered into NHWC beats
     - 10,000
   * - Strip sequencer
     - ``u_seq``
     - row, pixel-group, channel and row loops, flow control, issue credits,
       two configuration banks
     - 3,500
   * - APB registers
     - ``u_apb``
     - register file, configuration and status crossings, interrupt
     - 2,000
   * - Reset and scan
     - ``u_core_reset``, ``u_apb_reset``, ``u_scan``
     - reset synchronizers, scan port retiming
     - about 50
   * - Total
     -
     -
     - 83,500

The estimate comes to about 9,600 µm² of standard-cell area, which sizes the
floorplan in `Floorplan`_.

Pipeline and schedule
=====================

The LANES lanes compute the adjacent output pixels x0 to x0+LANES−1 of one
output row in lock-step. The depthwise stage takes Cin × k cycles and the
pointwise stage Cin × Cout/8 cycles. The depthwise stage of pixel group n runs
while the pointwise stage of group n−1 runs, so one group takes::

    P = Cin * max(k, Cout/8)

The period for some shapes is listed below, with four lanes and so eight
pixel groups per row.

=====  ======  ===  ==============  ==============  ====  ============
Cin    Cout    k    Depthwise       Pointwise       P     Cycles/row
=====  ======  ===  ==============  ==============  ====  ============
64     64      7    448             512             512   4,096
64     64      3    192             512             512   4,096
64     32      7    448             256             448   3,584
32     32      7    224             128             224   1,792
8      64      7    56              64              64    512
8      8       3    24              8               24    192
=====  ======  ===  ==============  ==============  ====  ============

The depthwise stage loops over channel groups j of 8 channels, then kernel
rows r, then the 8 channels c of the group, one cycle each. Each cycle every
lane applies one kernel row of channel c (seven taps) to seven pixels of row
y+r−h and adds the sum to the accumulator of channel c. The window for (j, r)
is the LANES+6 words of pixels x0−3 to x0+LANES+2 in the bank of row r, each
word holding the 8 channels of group j. Two fetch engines read the windows of
the next two rows from two different banks at once, one word a cycle each.
A kernel row is in use for 8 cycles, so each engine has 16 cycles for the 10
words of its window at four lanes. Three window
registers of 640 bits hold the row in use and the two being fetched. After the
last row of a channel group, the 8 results pass through the lane's
requantizer in 8 cycles, and the LANES bytes of channel c are written
together into the ping-pong buffer under the byte mask.

The pointwise stage loops over output groups g of 8 channels, then input
channels c. Each cycle one 64-bit weight word (the weights of output channels
8g to 8g+7 for input channel c) is broadcast to every lane, and each lane
multiplies it by its own byte a[c] from the ping-pong buffer. After Cin cycles
the 8 accumulators move to shadow registers, and the residual word of the
lane's pixel joins them one channel a cycle before the final requantizer. The
resulting word enters the output buffer.

Every ping-pong write carries its group's bank bit. The depthwise stage may
take a ping-pong bank while the pointwise stage still reads its last output
group from it, and the pointwise stage may enter a bank while the depthwise
tail (the last products, accumulation, requantization and write) still writes
it. A bank is marked ready for the pointwise stage four cycles after the last
depthwise step of its group. The write of word w of the bank comes no later
than 5 + 2w cycles after that step and its first pointwise read no earlier
than 6 + 2w, so each word is read one edge after its last write at the
earliest, and no read meets a write of the same word on one edge. A later
start or a hold only delays the reads.

The pointwise scales are fetched from the kernel memories in their free
cycles into two staging buffers, one for the running output group and one for
the next. The pointwise stage waits for them, if at all, before the last
input channel of an output group, until the scales of that group are staged.

The output buffer has two slots of one pixel group each. A group enters the
pointwise stage without waiting for the output buffer. It takes a slot at the
last input channel of its first output group and pauses at that step until a
slot is free. Its first result word reaches the slot 19 cycles after that
step, so the slot can still be sending the previous group's beats up to the
step. At 8/24 k=3 a slot is held for exactly 2P, so the output buffer has no
spare cycles there.

Every pixel group also carries the bit of its configuration bank through
depthwise, pointwise and the output buffer. A group of output row y is issued
only when input row min(y+h, ROWS−1) has arrived far enough, which the
sequencer tracks with an arrival pointer. Each accumulator update is one
32-bit add in one cycle, and the 32×16 requantization multipliers are
pipelined in at least two stages.

Memories
========

The 17 SRAM macros are listed below with their accesses per pixel group for
the sustained workload (Cin = Cout = 64, k = 7, four lanes, P = 512). All are
ASAP7 macros with typical-only timing (218 ps access, 50 ps setup and hold),
which sign-off derates by 10%, so every figure resting on them is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 15 16 25 20 24

   * - Instances
     - Macro
     - Contents
     - Address
     - Accesses per pixel group
   * - ``lb_bank[0..7]``
     - ``fakeram_256x64``
     - one input row each, rows rotate modulo 8
     - pixel × 8 + channel group
     - 80 window reads in each of the 7 banks in use, about 32 ingress
       writes (256 per row) into the newest rows
   * - ``dwk_bank[0..1]``
     - ``fakeram_256x64``
     - kernel rows of channel parity 0 and 1, then one scale word per
       channel pair
     - 7 × (c div 2) + r, scale words at 224 + (c div 2)
     - 224 kernel reads and 64 scale reads (32 depthwise, 32 pointwise)
       per bank, 224 free cycles
   * - ``pww_bank[0..1]``
     - ``fakeram_256x64``
     - pointwise weights, 8 output channels per word, bank by output group
       parity
     - 64 × (g div 2) + c
     - 256 reads per bank, in turns of Cin cycles
   * - ``res_bank[0..3]``
     - ``fakeram_256x64``
     - block input rows y to y+3, rows rotate modulo 4
     - pixel × 8 + channel group
     - 32 residual reads, about 32 writes of row y+4 into freed slots
   * - ``pp_ram``
     - ``fakeregfile_64x64``
     - depthwise results, two banks of Cin × LANES bytes
     - bank × 32 + (c div 2), byte lane (c mod 2) × 4 + lane
     - 64 masked writes, 256 reads

The line buffer holds rows y−3 to y+3 for output row y and receives row y+4
into the eighth bank. Row y+4 is admitted pixel by pixel as the residual
slots of row y free, and a slot frees when its pixel's pointwise stage
completes, whether or not the residual is enabled. The window fetch engines
and the residual reader have priority on their banks, and an ingress beat
that meets them waits. Weight loads take free cycles of their memory. A
pointwise bank is read in turns of Cin cycles, except at a pixel-group
boundary when Cout/8 is odd, where the last output group of one group and the
first of the next use the same bank, which is then read for 2 × Cin cycles.
The wait of a load word is therefore bounded by a forced write. A word that
has found no free cycle for seven cycles is written in the next cycle and
displaces a read. The kernel memories have the least slack at Cin = 8, where
kernel and scale reads take 88% to 100% of their cycles in the shapes whose
two stage lengths are equal or nearly so.

A single-port macro gives read data only in the cycle after an enabled
access, and unknown data otherwise. A read of the two-port macro at the word
written on the same edge also returns unknown data, so the ping-pong buffer
never reads a word on the edge of a write to it, as `Pipeline and schedule`_
states, and an assertion in the RTL flags such a pair. The kit's simulation
model of the two-port macro
has the wrong ports, so the project keeps its own model of
``fakeregfile_64x64`` with that behaviour. The macros are found in the flow
by the hierarchical names ``lb_bank``, ``dwk_bank``, ``pww_bank``,
``res_bank`` and ``pp_ram``.

Clocks, modes and constraints
=============================

The clocks and modes are listed below. The constraints, the flow and the
sign-off limits use these names.

===========  ======================  ==============================================
Name         Kind                    Value
===========  ======================  ==============================================
``clk``      core clock              666 ps (1.5 GHz, release 1.3) or 714 ps
                                     (1.4 GHz, releases 1.0 to 1.2) in func,
                                     5 ns in shift
``pclk``     APB clock               10 ns in func, 5 ns in shift, asynchronous
                                     to ``clk``
``rst_n``    core reset, active low  asynchronous, released on ``clk``
``presetn``  APB reset, active low   asynchronous, released on ``pclk``
func         functional mode         ``scan_en`` = 0, ``scan_mode`` = 0
shift        scan shift mode         ``scan_en`` = 1, ``scan_mode`` = 1
===========  ======================  ==============================================

Timing holds at SS (0.63 V, 100 C) with 5% OCV on cells and nets, and hold is
also met at FF. Uncertainty is 20 ps for setup and 8 ps for hold. The port
budgets are external delays from the mean register clock arrival and are
listed below.

===================  =====  ========  =========  ======  =====================================
Ports                Mode   Input     Output     Load    Reason
===================  =====  ========  =========  ======  =====================================
``n_*``, ``s_*``     func   250 ps    250 ps     4 fF    the neighbours abut
APB, ``irq``         func   5 ns      5 ns       10 fF   the bridge is distant
``scan_*``           shift  5 ns      5 ns       10 fF   the tester is distant
all others           shift  2.5 ns    2.5 ns     10 fF   no traffic, kept constrained
===================  =====  ========  =========  ======  =====================================

Every input is driven by a ``BUFx4_ASAP7_75t_R`` cell. The chain budgets
leave 714 − 250 − 20 = 444 ps for the wire and setup from a north pin to the
north input register, which is placed at the pins, and the same for the
clock-to-output and wire from the south output register to a south pin.
``n_tready`` and ``s_tvalid`` come from registers, and ``s_tready`` drives
only the control of the south stage.

The block budgets do not add up across the boundary of two abutted
instances, where a crossing runs from a register in one to a register in the
other within one period. With 20 ps of uncertainty and the skew limit of
60 ps between instances, the two insides may take 714 − 20 − 60 = 634 ps
together. The layout constraints therefore hold each chain port to an
outside of 380 ps, which leaves each inside 714 − 20 − 380 = 314 ps and two
of them 628 ps. Sign-off keeps the budgets of the table, and the column
timing of two instances by their models checks the crossings.

The timing exceptions are listed below, each with its reason. No other
exception is used, and no multicycle path exists in the functional logic.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Exception
     - Reason
   * - Paths between ``clk`` and ``pclk`` carry a data-path maximum delay of
       714 ps
     - The clocks are asynchronous. Every crossing is a two-flop
       synchronizer, or data that is held stable under a request and
       acknowledge handshake until it is acknowledged, and the bound keeps
       the held data well ahead of its synchronized request.
   * - ``rst_n`` and ``presetn`` bounded by a maximum delay of 714 ps to the
       reset synchronizers
     - The resets are asynchronous inputs. Release is timed inside each
       domain after the synchronizer.
   * - Two-cycle setup multicycle from each ``scan_in`` to its input
       retiming flop and from each output retiming flop to its ``scan_out``,
       in mode shift, with hold on the default edge
     - A 5 ns budget on a 5 ns shift clock cannot be met in one cycle. The
       falling-edge retiming flops and the tester window of the interface
       specification make the two-cycle path safe. The input delays are
       3.5 ns and 5.0 ns and the output delays 3.5 ns and 6.5 ns, so that
       each check sits at a limit of the window. The scan shift simulation at
       both limits of the window is the proof of the multicycle path.
   * - ``scan_mode`` and ``scan_en`` held at 0 in func, at 1 in shift
     - These define the modes. ``scan_in`` and ``scan_out`` are gated by
       ``scan_mode``, so they have no timed path in func.

Timing budgets
==============

The critical structures and their treatment are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Risk
     - Treatment
   * - The pointwise word and the 56-bit kernel row fan out to every lane
     - SRAM output register at the macro, a central register, then one
       register copy per lane inside the lane, which synthesis keeps.
   * - Line-buffer data one cycle after a 218 ps access
     - Capture register in the macro's pin channel with no logic before it,
       then the window register.
   * - The chain bus crosses between the SRAM rows
     - A macro-free column at the centre, input registers at the north pins,
       output registers at the south pins, one middle stage.
   * - The south ``s_tready`` stall
     - No global stall. A group takes its output-buffer slot at the last
       input channel of its first output group, and the chain stages are
       skid buffers.
   * - Clock latency around 17 macros with 18 clock pins
     - Tree from the clock input buffer with a skew bound and SLVT clock
       buffers, as `Clock tree`_ states.
   * - Hold into the macros
     - Hold delay cells in the pin channels. The macros are not clocked
       early, because that would spend the skew budget.
   * - 32-bit accumulation and 32×16 requantization products
     - One 32-bit add per cycle, multipliers pipelined in at least two
       stages.

The SRAM read path is budgeted as follows. The 218 ps access is derated by
10% to 240 ps. The setup uncertainty takes 20 ps, and 5% OCV on the launch
and capture clock paths, of about 340 ps each, takes 34 ps. That leaves::

    714 - 240 - 20 - 34 = 420 ps

for the wire to the capture register and its setup, or about 405 ps for the
wire alone. At the 666 ps of release 1.3 the same sum leaves 372 ps, and
357 ps for the wire. The capture register stands in the pin channel a few micrometres
from the read data pins, so the path uses a small part of it, and the window
register is a full cycle further on.

Hold into the macros needs 50 ps derated to 55 ps, plus the 8 ps hold
uncertainty, that is 63 ps. A register in the pin channel next to the macro
reaches its pin faster than that at FF, so about one ``HB4xp67_ASAP7_75t_R``
cell is planned per macro input. The 16 single-port macros have 74 inputs
each and the two-port macro 142, so about 1,330 delay cells (about 135 µm²)
are expected in the pin channels.

Placed timing at SS with scan flops, clock gates, OCV and uncertainty must be
within 5% of the period before the first full pass, and long paths are fixed
in the RTL. SLVT cells are at most 32% of the cells, and LVT is unrestricted.

Test
====

The design has full scan with 16 chains. Chains 0 to 14 hold the ``clk``
domain, balanced in length, and chain 15 holds the ``pclk`` domain. The scan
flops are swapped in after the floorplan and stitched by location after the
first global placement. Each chain starts at a falling-edge input retiming
flop and ends at a falling-edge output retiming flop in ``u_scan``, and
``scan_in`` and ``scan_out`` are gated by ``scan_mode``. The tester window and
the shift latency are given in the interface specification.

ASAP7 scan flops have no asynchronous reset, so every register is reset
synchronously by its domain's synchronized reset, and only the reset
synchronizers use asynchronous clears. The reset synchronizer flops and the
first stages of the synchronizers are kept out of the chains. While
``scan_mode`` is high, each synchronized reset follows its reset pin, so the
tester controls it. The clock gates are ASAP7 integrated clock gates behind a
wrapper whose test enable is ``scan_en``, so every gated clock runs during
shift. ``scan_en`` gets its own buffer tree.

Clock domains and resets
========================

The APB registers, the interrupt and chain 15 are in the ``pclk`` domain, and
everything else is in the ``clk`` domain. The crossings are listed below.
All but the core reset flag use two-flop synchronizers behind the
synchronizer wrapper.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Crossing
     - Direction
     - Method
   * - Strip configuration at START
     - pclk to clk
     - Request and acknowledge (four phases), held data. After its reset
       the core ignores a request until its ID fetch has completed and it
       has seen the request low.
   * - ID copy (CHAIN write and fetch after a core reset)
     - both
     - Request and acknowledge, held data.
   * - Status events and BUSY
     - clk to pclk
     - Request and acknowledge, held snapshots of BUSY and the event bits,
       sent back to back. A snapshot acts one ``pclk`` edge after its
       capture and is dropped if the core reset flag has risen by then,
       because a core reset clears the held snapshot while its request can
       still be seen.
   * - Core reset flag
     - clk to pclk
     - Two-flop chain set asynchronously by ``rst_n``, so a short pulse is
       still seen, then one timed ``pclk`` flop.

Each reset passes through ``rbe_reset_sync``: asynchronous assertion, a
two-flop release, then two ordinary flops of its domain. Its asynchronously
asserted output forces ``n_tready``, ``s_tvalid`` and ``pready`` low, so no
port completes a transfer while the logic behind it is in reset. Every
register of the domain is reset synchronously from the last of the two
ordinary flops, so assertion reaches all of them in the same cycle. In the
APB logic only ``pready`` takes the asynchronous output. The access enables
take a copy of it sampled at every ``pclk`` edge, so an access that an APB
reset cuts acts whole at one edge or not at all, and no configuration or ID
request is raised while the copy is low. The chain stages take the core's
asynchronous output as well. What they hold is reset within three ``clk``
edges, and nothing of it reaches ``pclk`` first, because the snapshots sent
after ``rst_n`` falls are dropped. The behaviour of each reset alone is given
in the interface specification. Each reset is tested alone in mid-traffic,
followed by an access in the first cycle after it ends.

Floorplan
=========

Outline
-------

The core is sized so that the standard cells and the macros fill 63% of it.
The macros take 16 × 16.72 µm × 42 µm plus 8.36 µm × 28 µm, that is
11,470 µm², and the cells about 9,600 µm². At a 3:2 aspect ratio with the
long edges north and south::

    area   = (9,600 + 11,470) / 0.63 = 33,440 um2
    width  = sqrt(1.5 * 33,440)      = 224 um
    height = 33,440 / 224            = 150 um

The core is 224 µm × 150 µm (33,600 µm², 62.7% filled). The die outline is
the core outline, so the aspect ratio and the pin positions hold for both.
The outline was sized from the synthesized netlist and frozen with the RTL.
Release 1.1 moved it onto the column grid derived below, to a die of
239.76 µm × 159.84 µm and a core of 233.28 µm × 155.52 µm, which the
floorplan script sets as fixed values. It stops when a netlist would fill
more than 64.5 % of that core, or when the die height is not a whole number
of rows and of M4 tracks. The outline is given in `Floorplan as built`_.

Column grid
-----------

Eight instances stack at a pitch equal to the die height. The rows and the
west pins of every instance line up with those of the others only when the
die height is a whole number of rows (0.27 µm) and of M4 tracks (0.048 µm).
The least common multiple of the two is the grid pitch::

    0.270 um = 2 * 3^3 * 5 nm
    0.048 um = 2^4 * 3 nm
    lcm      = 2^4 * 3^3 * 5 nm = 2,160 nm = 2.16 um = 8 rows = 45 tracks

Release 1.0 had a die height of 161.46 µm, which is 598 rows but 3,363.75
tracks, so on one M4 track grid for the whole column the west pins of three
instances in every four lay 0.012 to 0.036 µm off track. The two grid heights
nearest to it are compared below, each at 3:2 with the margins of 3.24 µm
east and west and 2.16 µm north and south, for the same netlist of
23,273 µm² of cells and macros at the floorplan.

===================  ======================  ======================
Item                 74 × 2.16 µm            75 × 2.16 µm
===================  ======================  ======================
Die                  239.76 µm × 159.84 µm   243.00 µm × 162.00 µm
Die area             38,323 µm²              39,366 µm²
Core                 233.28 µm × 155.52 µm   236.52 µm × 157.68 µm
Rows in the core     576                     584
Start utilization    64.1%                   62.4%
===================  ======================  ======================

The taller outline would exceed the die-area goal of the specification's
limits, at most 39,105 µm², so the die is 159.84 µm high. Its start
utilization of 64.1% lies inside the floorplan's tolerance of 63 ± 1.5%. The
width of 239.76 µm keeps the 3:2 ratio and is 4,440 sites of 0.054 µm, and
the core is 4,320 sites wide.

The rows of the core are an even count, and the margins are 8 rows high, so
the die holds 592 rows. The rails alternate VSS and VDD from the core's lower
edge, which carries VSS, and on the same alternation both die edges fall on
VSS. Across the shared edge of two instances the 16 rows of the two margins
keep the alternation, so the rails of the column follow one pattern from the
top instance to the bottom one.

Drawing
-------

The plan follows the north to south data flow, as drawn below. The labels
lbN, rsN, dkN and pwN are ``lb_bank[N]``, ``res_bank[N]``, ``dwk_bank[N]``
and ``pww_bank[N]``, and pp is ``pp_ram``. The west edge, on the left, holds
the clock, reset, APB, interrupt and scan pins.

::

                         north edge: chain in (M5)
      +--------------------------------------------------------------+
      |   +---+  +---+ +---+  +---+      +---+  +---+ +---+  +---+   |
      |   |lb0|  |lb1| |lb2|  |lb3|chain |lb4|  |lb5| |lb6|  |lb7|   |
      |   +---+  +---+ +---+  +---+      +---+  +---+ +---+  +---+   |
      | fetch engines, window registers   north stage, ingress       |
      | dw lane 0   dw lane 1      +--+  dw lane 2   dw lane 3       |
      | pw lane 0   pw lane 1      |pp|  pw lane 2   pw lane 3       |
      | APB         sequencer      +--+  middle stage                |
      | residual store, weights   output buffer, egress, south stage |
      |   +---+  +---+ +---+  +---+      +---+  +---+ +---+  +---+   |
      |   |rs0|  |rs1| |dk0|  |dk1|chain |pw0|  |pw1| |rs2|  |rs3|   |
      |   +---+  +---+ +---+  +---+      +---+  +---+ +---+  +---+   |
      +--------------------------------------------------------------+
                         south edge: chain out (M5)

Macro rows and channels
-----------------------

The eight line-buffer banks form the north row and the kernel, pointwise and
residual memories the south row. Each macro is 16.72 µm wide and 42 µm high
with its pins on one long edge, and the clock pin at one end of that edge.
Macros stand in pairs whose pin edges face a shared channel, which holds the
SRAM interface registers and the hold delay cells. The north row is flipped
(S and FS) and the south row is not (FN and N), so every clock pin faces the
middle band. The positions along both rows are listed below with the
orientation of each macro, from the west edge. The floorplan script snaps
them to the site grid.

============  ===================  ====================  ===========  =========
Item          North row            South row             From x (µm)  To x (µm)
============  ===================  ====================  ===========  =========
Row end       cells                cells                 0.00         13.00
Macro         ``lb_bank[0]`` (S)   ``res_bank[0]`` (FN)  13.00        29.72
Pair channel  cells                cells                 29.72        39.72
Macro         ``lb_bank[1]`` (FS)  ``res_bank[1]`` (N)   39.72        56.44
Gap           halo only            halo only             56.44        58.44
Macro         ``lb_bank[2]`` (S)   ``dwk_bank[0]`` (FN)  58.44        75.16
Pair channel  cells                cells                 75.16        85.16
Macro         ``lb_bank[3]`` (FS)  ``dwk_bank[1]`` (N)   85.16        101.88
Chain column  chain stages         chain stages          101.88       122.12
Macro         ``lb_bank[4]`` (S)   ``pww_bank[0]`` (FN)  122.12       138.84
Pair channel  cells                cells                 138.84       148.84
Macro         ``lb_bank[5]`` (FS)  ``pww_bank[1]`` (N)   148.84       165.56
Gap           halo only            halo only             165.56       167.56
Macro         ``lb_bank[6]`` (S)   ``res_bank[2]`` (FN)  167.56       184.28
Pair channel  cells                cells                 184.28       194.28
Macro         ``lb_bank[7]`` (FS)  ``res_bank[3]`` (N)   194.28       211.00
Row end       cells                cells                 211.00       224.00
============  ===================  ====================  ===========  =========

The south row spans y = 0 to 42 µm and the north row y = 108 to 150 µm,
which leaves a middle band of 66 µm. Every macro has a 2 µm halo, so a pair
channel keeps 6 µm of rows, a row end 11 µm, the chain column 16.24 µm and
the middle band 62 µm. A pair channel has 252 µm² of rows beside the 42 µm
pin edges, and its two macros need about 116 µm² there (about 138 registers
and 74 delay cells each), so it is less than half full. The stock tap
insertion leaves rows shorter than 14 µm beside a macro without taps, so a
script adds a tap to every such row segment in the channels and at the row
ends, and the floorplan check counts them.

The rows that remain give about 18,700 µm² for the 9,600 µm² of cells, about
51% local density, which leaves room for the hold cells, the clock tree and
the repair buffers.

Chain column and pins
---------------------

The chain column is the macro-free gap of 20.24 µm at the centre of both
macro rows, from x = 101.88 to 122.12 µm. The north input stage sits at the
north pins, the middle stage in the middle band, and the south output stage at
the south pins, so each hop is about 75 µm on M5 within one cycle. ``pp_ram``
stands in the middle band on the centre line, from x = 107.82 to 116.18 µm
and y = 61 to 89 µm, in orientation N. It blocks only M1 to M4, so the chain
bus crosses it on M5.

Each chain port has 75 pins on M5 at a pitch of 0.192 µm (four tracks),
14.4 µm in all, centred on x = 112 µm inside the chain column. Each south pin
has the x position, width and layer of its north partner (``s_tdata[i]``
under ``n_tdata[i]``, and so on for ``tuser``, ``tlast``, ``tvalid`` and
``tready``), so stacked instances connect by abutment and the pin check finds
no mismatch. The 120 west pins are on M4 at a pitch of 0.336 µm (seven
tracks), all within the height of the middle band, with ``clk`` and ``rst_n``
at mid-height (y = 75 µm), APB and ``irq`` above them, and the scan pins
below. Each lane takes a vertical slice of the middle band with its depthwise
part on top and its pointwise part below, and the APB registers sit near the
west pins.

Floorplan as built
------------------

The synthesized cells take about 11,800 µm² at the floorplan, more than the
9,600 µm² of the estimate (floorplan run, recorded in the run records). The
floorplan script therefore builds a larger core at the same 63% target
and the same 3:2 ratio, and adds a margin around it. It places the two groups
of two macro pairs flush with the west and east core edges, so the chain
column takes all the width that the groups leave. The figures as built by
the floorplan script are listed below beside the derivation.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Item
     - Derivation
     - As built
   * - Core
     - 224 µm × 150 µm
     - 233.28 µm × 155.52 µm (3:2), 64.1% filled at the floorplan
   * - Die
     - the core outline
     - 239.76 µm × 159.84 µm (3:2), a margin of 3.24 µm east and west and
       2.16 µm north and south, on the column grid of 2.16 µm
   * - Row ends
     - 13 µm
     - none, the macro groups stand flush with the core edges
   * - Pair channels
     - 10 µm
     - 10.0 µm
   * - Back-to-back macros
     - 2 µm gap, halo only
     - at least 0.1 µm, the M4 wide-metal spacing between their
       obstructions
   * - Chain column
     - 20.24 µm
     - 59.1 µm between the macro groups, at the centre of both macro rows
   * - North row
     - flush with the north core edge
     - moved down to the first row at which the pins of the mirrored
       macros land on M4 tracks, 0.12 µm below the north core edge
   * - ``pp_ram``
     - on the centre line, orientation N
     - 12 µm west of the centre line, orientation FN, its pins facing the
       chain pins
   * - Chain pins
     - 75 per edge on M5, four tracks (0.192 µm)
     - 75 per edge on M5, five tracks (0.240 µm), centred on the die
   * - West pins
     - 120 on M4, seven tracks (0.336 µm)
     - 120 on M4, eight tracks (0.384 µm), ``clk`` at the mid-height of the
       die, ``pclk``, ``presetn``, the other APB inputs, ``pready``,
       ``pslverr`` and ``irq`` above it, ``rst_n``, the scan controls,
       ``prdata`` and the scan pins below it

Clock tree
==========

The clock enters on the west edge at mid-height. The tree is built from the
clock input buffer with SLVT clock buffers, a skew bound of 30 ps in the tree
builder, and clock wires estimated on M5. The 18 macro clock pins (``pp_ram``
has two) are taken off the net before the tree is built, so the tree builder
does not put them on a separate macro tree. Afterwards each is hung on the
register tree by a buffer of its own, driven from the net that feeds the leaf
buffer nearest to the pin, so the macro sits one level above that leaf's
registers. The budgets count every register and every macro clock pin at SS,
and are listed below. The insertion delay and skew reached are given in
`Measured results`_.

==================  =======  ========
Quantity            Target   Limit
==================  =======  ========
Insertion delay     320 ps   380 ps
Skew                45 ps    60 ps
==================  =======  ========

The farthest sinks are at the east end of the macro rows, about 300 µm of
wire from the clock pin. An LVT tree with a 112 µm trunk reaches about 350 to
380 ps, which leaves no margin, so the tree uses SLVT buffers. The 60 ps
between target and limit covers the difference between the M5 estimate and
the routed layers and the 5% late derate (about 16 ps at 320 ps). The 15 ps
between the skew target and its limit covers 5% OCV on a 320 ps path. Clocking
the macros about 30 ps early was rejected, because that adds directly to the
skew between the macros and the registers that they talk to.

Power grid
==========

The supply mesh is on M8 and M9, and signals route on M1 to M7. The M1 and M2
rails follow the rows, and via stacks reach the mesh only at its nodes. M5
straps over each macro reach its M4 supply pins. The M9 straps run north to
south and are the block's supply pins, so they line up between stacked
instances. Thin M5 straps under the M9 straps pick up the rails, and each
row end that a macro or the chain column cuts gets a strap of every net that
has none within 0.6 µm inside the row. The straps are listed below.

=====  ==========  ======  =============  ===============================================
Layer  Direction   Width   Pitch per net  Placement
=====  ==========  ======  =============  ===============================================
M8     horizontal  2 µm    5.94 µm        22 rows, so each strap is centred on a rail
                                          of its own net
M9     vertical    2 µm    6 µm           37 per net over the 224 µm width
=====  ==========  ======  =============  ===============================================

As built, the straps are 1.96 µm wide, and the core of 233.28 µm holds 39 M9
straps per net. The M9 straps run from the south to the north die edge, so
the straps of stacked instances meet by abutment, and the abstract obstructs
M9 between them.

For IR analysis each rail is fed at points on its M9 straps on a 50 µm grid,
standing for the bump array over the column. The stack pitch of 159.84 µm is
not a multiple of 50 µm, so the eight instances meet the array at eight
offsets in y. Each is analysed, and the sign-off feeds each rail from the
offset that is worst for it. Each 256×64 macro adds 1.5 mW
and the two-port macro 1.0 mW, which is 25 mW or about 40 mA at 0.63 V. With
the logic the total is estimated at 105 mA. The limit is 2% of 0.63 V, that
is 12.6 mV per rail. The mesh is estimated at about 9.5 mV per 100 mA per
rail with these straps, so::

    drop = 105 mA * 9.5 mV / 100 mA = 10.0 mV = 1.6%

which leaves about 2.6 mV. Straps of 1.6 µm at a 10 µm pitch fail the limit
in the same estimate. The sign-off IR figure is recorded with its run. The straps take two thirds of M8 and M9, which carry no
signals. Because the design is one level, the whole 2% belongs to it.

Verification and sign-off
=========================

The interface specification and a Python reference model come before the
RTL. The self-checking testbench is written from the interface specification
by an author other than the RTL's. Its sustained workload runs a 64-channel
7×7 strip with residual and measures the steady-state cycles per output pixel
per lane, which must be at most 512, and gives the activity for power. The
pass-through latency is checked by assertion, and each reset is run alone in
mid-traffic.

Sign-off is the installed sign-off command with the project's configuration,
which includes the locked limits. The project's own scripts cover what that
command does not measure: the scan shift simulation through every chain, a
four-state check that no control output is unknown after reset, utilization
and aspect ratio, pin sides and the north to south pin match, macro
orientation and keep-outs, the die height on the column grid, the west pins
of a stacked column on one M4 track grid and the M9 straps and obstructions
of the abstract, clock insertion delay and skew over registers and macros,
the SLVT share, the Liberty models against full timing on the same paths
(within 5 ps or 2%), and the sign-off's IR check at each bump offset of the
column.

Measured results
================

Every legal shape reaches P. A sweep of 62 shapes in simulation of the RTL
(commit 8463d3a, every Cin = 8 and Cin = 16 combination and 14 others) ran
each at exactly P, bit-exact with random back-pressure. The testbench's
workload run measured 512 cycles per group at 64/64 7×7.

The layout figures below come from run 09, the ``make signoff`` run from a
clean checkout of commit 860121f that signs off release 1.1, whose record is
in the Run record with the reports it quotes. The hand-off checks ran in the
same run, on the same layout.

=====================================  ==============================================
Figure (run 09)                        Value
=====================================  ==============================================
Setup slack at sign-off                +18.4 ps, every mode and corner
Hold slack at sign-off                 +9.6 ps, every mode and corner
Clock insertion delay, SS              245.1 ps (latest late arrival)
Clock skew, SS                         31.8 ps over 19,480 sinks, the 18 macro
                                       clock pins included
Utilization after routing              71.1 %
Placed standard cells                  86,092, fill and taps aside
SLVT share                             10.6 %
Power, workload activity               124.3 mW, of which 95.2 mW is macro power
IR drop, worst of eight bump offsets   VDD 1.63 % (18.88 µm), VSS 1.25 % (49.20 µm)
Liberty models against full timing     worst 1.11 ps (SS), 0.87 ps (TT), 0.70 ps (FF)
North to south pin match               75 pairs on the abstract LEF
Column of two abutted instances        setup +113.2 ps, hold +25.4 ps at 60 ps skew
=====================================  ==============================================

The power and IR figures are estimates, because the macros' power is only
what their Liberty models and the per-macro figures of `Power grid`_ give.
Run 03, the first layout signed off, had the VSS drop at 1.96 % at the end
of a row in a south pin channel, where the rows ended just short of the VSS
pick-up strap on M5. The power grid now adds a strap of each net at every
row end that a macro or the chain column cuts, where no strap of that net lies
within 0.6 µm inside the row. In run 09 both rails peak inside ``pp_ram`` at
their worst offsets.

Release 1.0 (run 07) had a setup slack of +22.4 ps and a hold slack of +3.2
ps. Release 1.1 repairs hold to a margin of 8 ps in the ECO stage, which adds
2,678 hold buffers and took the hold slack to +9.6 ps.
The setup slack of +18.4 ps comes from the smaller core, not from the hold
buffers: the routed slack of the flow was the same before and after the ECO
stage.

This document gives the planned values and their derivation, and beside them
only the lane count, the floorplan as built and the figures above.

RTL freeze
==========

The RTL was frozen at commit 8463d3a for releases 1.0 and 1.1. Release 1.2
changed it by a patch, which release 1.3 folds into ``rtl/`` (commit 8a6e39e),
so the tree again holds one design. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded with that reason.


Release 1.2: saturation events
==============================

Release 1.2 adds the events DW_SATURATED and PW_SATURATED to STATUS, as the
interface specification gives them under Saturation events. The chip holds
the abstract and models of release 1.1 in its floorplan, so the change is a
functional ECO on the routed 1.1 database: outline, pins, abstract and the
placement of every 1.1 cell stay as they are.

Logic
-----

The RTL change was a patch against the frozen RTL, kept with the bench and
model changes beside it, which make applied to a copy in the build folder, so
that the 1.1 database stayed buildable unchanged. Release 1.3 folds it into the
tree, and release 1.2 is built from its release commit. The registers that the
change adds are listed below.

==========================================  =====  ======  ===============================================
Register                                    Bits   Clock   Function
==========================================  =====  ======  ===============================================
``u_dw[i].u_lane.u_requant.sat_high``       1 × 4  clk     127 select of the output mux, no logic in front
``u_dw[i].u_lane.u_requant.sat_low_n``      1 × 4  clk     −128 select, active low, no logic in front
``u_pw[i].u_lane.u_requant.sat_high``       1 × 4  clk     as above, final requantization
``u_pw[i].u_lane.u_requant.sat_low_n``      1 × 4  clk     as above, final requantization
``dw_saturated_bank``                       2      clk     depthwise flag of each configuration bank
``pw_saturated_bank``                       2      clk     pointwise flag of each configuration bank
``u_apb.events[5:4]``                       2      clk     events since the last snapshot
``u_apb.status_hold[6:5]``                  2      clk     snapshot, above BUSY
``u_apb.sticky[7:6]``                       2      pclk    STATUS[15:14]
``u_apb.irq_enable[7:6]``                   2      pclk    IRQ_ENABLE[15:14]
==========================================  =====  ======  ===============================================

A requantizer's output is a constant when ``sat_high`` is set, or when
``sat_low_n`` is clear and ``out_value[7]`` is set, since ``out_value[7]``
holds the sign only where ReLU kept a negative value. The four lanes run in
lock-step, so lane 0's valid and tag qualify the outputs of all four. A
depthwise tag names the ping-pong bank, whose group descriptor holds the
configuration bank, and a pointwise tag names the output buffer slot, which
holds it too. A flag is set one cycle after the output and cleared by the
DONE of its bank's strip, which sends it as an event. A strip's last
pointwise output leaves the output buffer several cycles after it set its
flag, so DONE always reads it, and the testbench asserts this on every strip.
The two banks alternate, so the flags of the next strip are kept apart from
those of the strip that ends (design review finding E1). New bits of the
status path sit above the 1.1 bits, so every 1.1 register keeps its name and
function, except ``u_apb.irq`` and ``u_apb.prdata[15:14]``, whose inputs
gain the new bits.

VERSION changes from 0x5242_0100 to 0x5242_0102.

Layout
------

The ECO stage starts from the routed, hold-repaired database of 1.1 as make
rebuilds it. It fixes every start cell, makes the gate-level edits, places the
new cells in free sites near their loads and legalizes only them, routes
incrementally, and repairs timing at SS and FF with new buffers and with
resizes that keep the footprint. The select flops take their inputs from the
nets that already drive each requantizer's constant outputs, found by
simulating the output mux's fan-in with the cell functions. Stage 3 of the
requantizer is not rebuilt, since a second range check would cost about 300
cells a unit. The other new registers take their logic from the resynthesized
patched RTL, copied down to registers and ports. New flops are scan flops,
named as the patched RTL's registers, and join the chain of their clock and
region.

The ECO has a sign-off configuration of its own, with the same locked limits,
a frozen check against the 1.1 database (ports, pins, pin order, outline and
placement) and targets set from the change list before the first ECO run.
Every hand-off view except the abstract is rebuilt. The abstract must equal
1.1's, and each Liberty arc must be within 5 ps or 2% of 1.1's, so the chip's
timing with the 1.1 models stays valid until it takes the new ones.

Results
-------

Run 11 built and signed off release 1.2 from a clean checkout. The figures
of the ECO are listed below beside its targets.

==============================  ===============  ===================================
Figure (run 11)                 Target           Value
==============================  ===============  ===================================
Cells added                     at most 250      227
Cells resized                   at most 30       3, threshold swaps of equal width
Start cells moved or removed    none             none
Nets rerouted                   at most 1,500    420
Setup slack at sign-off, SS     at least +15 ps  +18.4 ps
Hold slack at sign-off, FF      at least +5 ps   +9.6 ps
Abstract                        equal to 1.1's   equal
Port arcs against 1.1's         5 ps or 2 %      missed, up to +14.3 ps
==============================  ===============  ===================================

The select flops cost the existing stage-3 paths 0.0 to 3.9 ps at SS in the
flow's timing. The arc target is missed on the APB inputs, because the new
STATUS[14] path from ``pwdata[14]`` is one gate longer than 1.1's worst path
from that pin, and the address decode carries new loads. The Run record
gives the figures.


Release 1.3: 1.5 GHz grade
==========================

Release 1.3 closes the design of release 1.2 at a ``clk`` period of 666 ps
(1.5 GHz) at SS, with hold at FF and every other target unchanged. The
function, the register map and VERSION (0x5242_0102) are those of 1.2,
because VERSION names the register map and function, and the grade is named
by the hand-off views and the integration notes. The outline, pins, pin order
and M9 straps are 1.2's and the abstract must equal 1.2's, so the chip takes
the grade without a floorplan change. A design closed at 666 ps also meets
714 ps, so 1.3 replaces 1.2 in the column.

1.3 is a new implementation from the folded RTL, not an ECO. Macros and cells
may move inside the outline, because the abstract covers M1 to M8 whole.

Cycle budgets
-------------

Small shapes leave the schedule almost no slack, so a register stage cannot
be added freely. An output buffer slot is held
(Cout/8) × Cin − Cin + 20 + 4 × Cout/8 cycles, which must be at most 2P, and
the 8-in, 24-out 3×3 shape has no cycle to spare. No cycle may therefore be
added between the pointwise step and the last beat of a slot, unless it is
won back on the same path. The ping-pong swap needs
2P ≥ Cin × k + Cin × Cout/8 − Cin + 6 + d, where d is the number of cycles
added between the depthwise step and the ping-pong write, so the 8-in shapes
with k = Cout/8 allow d ≤ 2 (design review findings S1 and S2).

Area
----

1.2 starts at 64.1% of the fixed core against 63 ± 1.5%, which leaves about
145 µm² of synthesized cell area (about 500 flip-flops) for the RTL and the
growth of synthesis at the tighter clock (finding S4). Stage boundaries move
inside the existing registers first, threshold swaps come before upsizing,
and a new register stage is added only where no boundary can move.

Timing
------

At 714 ps the worst setup slack of 1.2 was +18.4 ps with a wall of paths
behind it, so the plan expected about 48 ps to find at 666 ps, first in the
RTL and then in the flow. The first layout at the new period (run 13) found
none of it missing. Synthesis at 666 ps and the flow's own repair, which
raised the SLVT share from 10.8% to 16.1%, closed the period with the RTL
as folded. No timing report gave a reason for an RTL change, so none was
made. The pipeline, the latencies of the Pipeline and schedule section and
the requantizer's fixed latency of 3 cycles in both lanes are those of 1.2,
and no cycle budget above is touched.

The line-buffer capture register stays directly after the macro. Clock-gate
enables are timed against the clock at the gate, which arrives before the
leaves, and the worst of them keeps +88.4 ps (run 13). The synchronizers keep
two flops. The time left for resolution at SS, the slack of each path from
the first flop to the second, is at least 470.4 ps in ``clk`` and 9,784.1 ps
in ``pclk`` (run 13).

Power and IR
------------

The M8 straps are 1.96 µm wide against the kit's maximum of 2.0 µm, at the
minimum wide-metal spacing, and M9 is fixed by the abstract, so the grid
cannot be strengthened (finding S5). The lever is placement: ``pp_ram``, the
worst point of VDD in 1.2, and the densest cells can move toward the VDD feed
columns, whose M9 straps lie at x = 79.74 µm and 121.74 µm. The IR sweep at
the eight bump offsets runs on the first 1.3 layout and at the release.

The sweep of the first 1.3 layout (run 13) ran on its routed database,
because the sign-off's IR check needs routed nets and refuses a placed one.
Power at the workload rose from 124.4 mW (1.2, run 11) to 133.5 mW (est.),
in proportion to the clock (124.4 mW × 714/666 is 133.4 mW). The worst drop of each rail
stayed at ``pp_ram`` and at the offsets of 1.2: VDD 1.7489% (11.0 mV) at
18.88 µm and VSS 1.3406% (8.4 mV) at 49.20 µm (est.), both within 2%. With
0.25 points left on VDD, ``pp_ram`` was not moved, and the sign-off's feed
points, taken from the worst offset of each rail, stayed those of 1.2.

Results
-------

Run 14 built release 1.3 from a clean checkout and signed it off. Its
figures are listed below beside the targets of the grade.

=====================================  ========================  =====================
Figure (run 14)                        Target                    Value
=====================================  ========================  =====================
``clk`` period at SS, setup slack      666 ps, at least 0 ps     +16.9 ps
Hold slack at FF                       at least +5 ps            +9.7 ps
Start utilization                      63 % ± 1.5 %              64.2 %
Synthesized area over 1.2              about 145 µm²             +31 µm²
SLVT share                             at most 32 %              16.1 %
Clock insertion, skew at SS            380 ps, 60 ps             252.8 ps, 24.7 ps
Column timing at 60 ps skew            setup and hold met        +128.9 ps, +19.9 ps
IR drop, worst offset (est.)           2 % per rail              1.7489 %, 1.3406 %
Abstract                               equal to 1.2's            equal
Cycles per pixel, 64/64 7×7            at most 512               512
Pass-through latency                   at most 3 cycles          3
=====================================  ========================  =====================

No RTL change was made, so the cycle budgets of findings S1 and S2 are
untouched (no cycle added on either path), and the pipeline and latency
tables of the Pipeline and schedule section hold for 1.3 as written.

Release 1.4: power recovery
===========================

Release 1.4 lowers the power of release 1.3.1 at the same 1.5 GHz grade, with
its function, cycles, register map, VERSION (0x5242_0102), outline, pins and
abstract. Run 20 put the workload at 133.7 mW (est.), of which the macros drew
100.11 mW, and 72.7 mW of that was the SRAM Liberty's clock-pin energy
(1.345 pJ per edge at 18 clock pins), charged on every edge whatever the
enables. The idle block drew 119.1 mW (est.), because the clock tree and the
registers without an enable keep switching between strips. Each macro is
accessed on about 22.4% of the cycles over the 18 pins at the workload.

Macro clock gates
-----------------

Every macro clock pin is driven by a clock gate of its own inside its SRAM
wrapper, one for each port of ``pp_ram``, enabled by that cycle's port
enable (the term that drives ``ce_in``, ``wen_in`` or ``ren_in``). The
wrappers take ``strip_clk``, the output of the idle gate below. The cell
is the wrapper's ``GATE_CELL`` parameter. An ICGx1 of 1.3.1's per-stage
gates would drive the macro pin (about 27 fF with its wire) with about
385 ps of slew at SS, so the wrappers use ICGx5 in SLVT. The gate stands at
the macro clock pin and hangs on the register tree where 1.3.1's hang buffer
stood. The macros are on no scan chain, so each gate's enable is forced low
while ``scan_en`` is high, and its test enable is tied low.

The kit's simulation view drives unknown read data after a cycle without an
access, and the bench passes with that view, so read data is never used
without its access. A gated macro holds its read data instead, and its
contents change only on enabled cycles in both views.

A gate's enable is timed against the clock at the gate, which leads the
macro's clock by the gate, and against the gate's own setup. The 18 enable
paths of release 1.3.1 were sorted by slack first (run 23). The two kernel
bank enables had 15.7 and 24.5 ps, less than the gate's loss, because they
run from the pointwise loop through the scale prefetch's target logic. The
loop's advance to the prefetch is now a register set one cycle earlier
(``pw_advance``), proved equal to the step of channel 0 in every cycle
(``make mutant-proofs``), so every access is unchanged.

Idle gate
---------

An idle gate (``u_idle``) gates the clock of the units that work only in a
strip or for a weight load: the line buffer, the depthwise and pointwise
lanes, the ping-pong store, the residual store, the output buffer, the
sequencer's issue, ping-pong state and step loops, and the weight store's
broadcast registers (kernel row, pointwise word, their read pipelines and the
lane select). These units are clocked from ``strip_clk``. The following stay
on ``clk``: the chain port, the APB side and its synchronizers, the reset
pipelines, the configuration banks, the take and everything it writes (bank
busy, issue and arrival flags, ingress counters), and the weight store's
load path with the scale prefetch, its staged scales and their fetch control.
A START, a configuration write and pass-through are therefore never lost,
and the pass-through latency stays 3 cycles.

The enable is the register ``gate_open``, with no logic between it and the
gate. It opens on any of the conditions below, and closes 8 cycles after the
last of them has ended:

=========================  ===================================================
Condition                  Reason
=========================  ===================================================
core reset (either stage)  gated registers are reset synchronously
APB reset, synchronized    either reset holds the branch open
``cfg_valid``              a START seen in the core
strip busy                 from the take to the strip's DONE
``in_valid``               a packet for this instance at the chain port
output buffer not empty    slots or a beat still to send
weight store not quiet     a load packet open, or a scale refetch running
=========================  ===================================================

The take writes its state on ``clk`` at the edge that ends the cycle of
``cfg_valid``, and the enable rises at that same edge, so the strip units see
their first edge one cycle later, before their first write. A load packet counts from its header to its last beat however far
apart its beats arrive, so a kernel-store write and the refetch that it
starts always fall in open cycles, and the staged scales share the prefetch's
clock. ``scan_en`` opens the branch in mode shift. The enable and the
synchronizer are scan flops on the chains.

Tree through the gates
----------------------

The idle gate sits at the root of ``strip_clk``, and 1.3.1's per-stage gates
stay below it. The tree builder balances the gated branch with the free one.
Every macro access, weight loads and the scale refetch included, falls in a
cycle in which the idle gate is open, so the macro gates hang below it. The
tree script takes the macro gates' clock inputs off ``strip_clk`` while the
tree is built and then connects each to the net that feeds the nearest leaf
buffer below ``strip_clk``, where 1.3.1 hung a buffer. Hung on the ungated
leaves instead, the gates of the first trial stood up to 125 µm from their
pins, and the skew at SS rose to 81.7 ps.

Results
-------

Run 26 built release 1.4 from a clean checkout and the sign-off gave SIGNOFF
PASS on it. Run 30 rebuilt the same layout with one ``make signoff`` from a
clean checkout of the fixed commit, with SIGNOFF PASS and all 18 own checks
passing, and run 31 passed the release bars. The figures are listed below
beside the targets of the release; run 30's equal them.

=====================================  ========================  =====================
Figure (run 26)                        Target                    Value
=====================================  ========================  =====================
Workload power at SS (est.)            at most 85 mW             69.96 mW
Idle power, 250 to 400 ns (est.)       at most 38 mW             31.5 mW
``clk`` period at SS, setup slack      666 ps, at least 0 ps     +18.8 ps
Hold slack at FF                       at least +5 ps            +9.2 ps
Clock insertion, skew at SS            380 ps, 60 ps             269.8 ps, 34.2 ps
Clock-pin slew                         the sign-off's limit      met, 33.3 ps
Start utilization                      63 % ± 1.5 %              64.1 %
SLVT share                             at most 32 %              14.2 %
IR drop, worst offset (est.)           2 % per rail              1.1119 %, 0.9011 %
Models against full timing             5 ps or 2 %               0.74 ps, 1.91 ps
Abstract                               equal to 1.2's            equal
Cycles per pixel, 64/64 7×7            at most 512               512
Pass-through latency                   at most 3 cycles          3
=====================================  ========================  =====================

The workload figure lies under the plan's estimate of about 77 mW, because
the macros' clock-pin energy came out at 11.4 mW against the estimated
16.3 mW, and the logic at 31.4 mW against 33.6 mW. Of the
own checks, the IR sweep failed in run 26 on the feed points of the
configuration and check-insertion on the former comparison; both were fixed
before runs 29 and 30, in which every own check passed.
