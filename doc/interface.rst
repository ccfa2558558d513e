=====================================
Scapolite-RBE Interface Specification
=====================================

.. sectnum::

Design
======

The rbe macro is one instance of the fused reparameterized block engine of
the vision NPU. Eight instances are stacked in one column and abut north to
south. Row strips and weights enter an instance on its north chain port, its
own results leave on its south chain port, and traffic for other instances
passes through. Each instance computes one network block on strips 32 pixels
wide with up to 64 channels: a k×k depthwise convolution (k = 3, 5 or 7), a
requantization, a 1×1 pointwise convolution, and a final requantization that
adds a scaled residual.

The macro has two clock domains. The chain ports and the compute pipeline run
on ``clk`` (666 ps, 1.5 GHz, in release 1.3; 714 ps, 1.4 GHz, in releases
1.0 to 1.2). The APB registers and the interrupt run on
``pclk`` (10 ns), which is asynchronous to ``clk``. This document gives
everything that is seen at the ports and registers. The number of pixel lanes
is the top-level parameter ``LANES`` (4, with 2 supported), and it appears in
the packet sizes below.

Ports
=====

The ports are listed below. Every synchronous port is sampled and launched at
the rising edge of its clock. The Edge column gives the side of the macro on
which the pin is placed.

================  ===  ========  ========  =========================  ===================================================
Name              Dir  Width     Clock     Edge                       Description
================  ===  ========  ========  =========================  ===================================================
``clk``           in   1         (clock)   west                       Core clock, 666 ps in mode func, 5 ns in mode shift
``rst_n``         in   1         async     west                       Core reset, active low, a column reset
``n_tdata``       in   64        clk       north                      Chain in, data
``n_tuser``       in   8         clk       north                      Chain in, routing and kind
``n_tlast``       in   1         clk       north                      Chain in, last beat of a packet
``n_tvalid``      in   1         clk       north                      Chain in, valid
``n_tready``      out  1         clk       north                      Chain in, ready (driven from a register)
``s_tdata``       out  64        clk       south                      Chain out, data
``s_tuser``       out  8         clk       south                      Chain out, routing and kind
``s_tlast``       out  1         clk       south                      Chain out, last beat of a packet
``s_tvalid``      out  1         clk       south                      Chain out, valid (driven from a register)
``s_tready``      in   1         clk       south                      Chain out, ready
``pclk``          in   1         (clock)   west                       APB clock, 10 ns in mode func, 5 ns in mode shift
``presetn``       in   1         async     west                       APB reset, active low
``psel``          in   1         pclk      west                       APB select
``penable``       in   1         pclk      west                       APB enable
``pwrite``        in   1         pclk      west                       APB write
``paddr``         in   12        pclk      west                       APB byte address, bits 1:0 ignored
``pwdata``        in   32        pclk      west                       APB write data
``prdata``        out  32        pclk      west                       APB read data
``pready``        out  1         pclk      west                       APB ready, low in and just after an APB reset
``pslverr``       out  1         pclk      west                       APB error response
``irq``           out  1         pclk      west                       Interrupt, level, active high
``scan_en``       in   1         (static)  west                       Scan shift enable, 0 in mode func
``scan_mode``     in   1         (static)  west                       Scan mode, 0 in mode func
``scan_in``       in   16        clk/pclk  west                       Scan chain inputs, chain 15 on pclk
``scan_out``      out  16        clk/pclk  west                       Scan chain outputs, chain 15 on pclk
================  ===  ========  ========  =========================  ===================================================

Both chain ports follow the AXI4-Stream handshake. A beat is transferred at a
rising edge of ``clk`` at which ``tvalid`` and ``tready`` are both high. The
macro holds ``s_tvalid`` and the south data stable until the transfer, except
that a core reset forces ``s_tvalid`` low at once (see `Resets`_). The chain
pins are on M5, and each south pin has the x position, width and layer of its
north partner, so stacked instances connect by abutment.

Chain protocol
==============

Routing
-------

A packet is a run of beats ending with a beat that has ``tlast`` high. The
fields of ``tuser`` are listed below. ``tuser`` is sampled on the first beat
of a packet, and every later beat of the packet follows that routing whatever
its own ``tuser``.

===========  ===========  ==========================================================
Bits         Field        Values
===========  ===========  ==========================================================
``[3:0]``    destination  instance ID 0 to 15
``[5:4]``    kind         0 activations, 1 kernel and scale load,
                          2 pointwise weight load, 3 reserved
``[7:6]``    reserved     forwarded unchanged
===========  ===========  ==========================================================

A packet whose destination equals INSTANCE_ID is consumed, provided the core
holds a valid copy of the CHAIN register. The ID copy is compared at the first
beat of every incoming packet. Every other packet passes to the south port
with ``tdata``, ``tuser`` and ``tlast`` unchanged. Until the core holds a
valid copy (CHAIN never written since the APB reset), every packet passes.

Activation packets
------------------

An activation packet (kind 0) carries input pixels in NHWC order. One beat
holds 8 channels of one pixel, and a pixel takes Cin/8 beats. Byte i of beat j
(``tdata[8i+7:8i]``) is channel 8j+i as a signed INT8 value, for j = 0 to
Cin/8−1. Pixels follow in increasing x and rows in increasing y. A row is 32
pixels, counted across packets, and a strip is ROWS rows. A packet may hold
any whole number of pixels. The instance counts beats, so the beats of a strip
are exactly ROWS × 32 × Cin/8, and the beats after them belong to the next
strip.

Weight-load packets
-------------------

A weight-load packet (kind 1 or 2) writes one pair of weight memories. Its
first beat is a header whose ``tdata[8:0]`` is the first word address A (0 to
511) in the pair, and ``tdata[63:9]`` are ignored. Each following beat is a
data word written at the next address, A, A+1 and so on. Pair address A
selects bank A[8] and word A[7:0] in that bank. A header-only packet writes
nothing. The weight memories keep their contents across strips and across
either reset, and their contents after power-up are unknown.

Kind 1 loads the kernel and scale memories. The kernel row r (0 to k−1) of
depthwise channel c is at pair address::

    256 * (c mod 2) + 7 * (c div 2) + r

Byte j (bits 8j+7:8j, j = 0 to 6) of a kernel word is the signed tap for the
x offset j−3, and bits 63:56 are ignored. The engine applies all seven taps as
loaded, so for k < 7 the taps whose offset j−3 lies outside −(k−1)/2 to
(k−1)/2 must be loaded as zero. The scale word of channel index c is at pair address::

    256 * (c mod 2) + 224 + (c div 2)

The scale word layout is listed below. Bits not listed are ignored.

==============  =====================================  =====================================
Bits            Field                                  Meaning
==============  =====================================  =====================================
``[15:0]``      S1                                     unsigned scale of depthwise channel c
``[20:16]``     N1                                     shift of depthwise channel c, 0 to 31
``[47:32]``     S2                                     unsigned scale of output channel c
``[52:48]``     N2                                     shift of output channel c, 0 to 31
==============  =====================================  =====================================

Kind 2 loads the pointwise memories. The word for output group g (channels
8g to 8g+7) and input channel c is at pair address::

    256 * (g mod 2) + 64 * (g div 2) + c

Byte n of that word is W[8g+n][c], a signed INT8 weight.

Output packets
--------------

The instance sends one packet per pixel group on its south port. A pixel
group is LANES adjacent output pixels x0 to x0+LANES−1 of one output row, with
x0 = 0, LANES, 2×LANES and so on. The packet has LANES × Cout/8 beats in NHWC
order: pixel x0 with channel groups 0 to Cout/8−1, then pixel x0+1, and so on.
Byte i of the beat for channel group g is out[8g+i] as a signed INT8 value.
``tlast`` is high on the last beat, and ``tuser`` is {2'b00, 2'b00, OUT_DEST},
that is kind 0 addressed to OUT_DEST. A packet takes OUT_DEST from the core's
ID copy when its first beat enters the south output stage, and keeps it to
the last. Packets leave in the order of the pixel groups, row by row, so a
strip gives ROWS × 32/LANES packets.

Pass-through and merge
----------------------

A pass-through beat goes through three registers: the north input stage, a
middle stage and the south output stage. A beat transferred on the north port
at rising edge n is transferred on the south port at edge n+3 at the earliest.
It is transferred exactly at n+3 when nothing contends, that is when the
stages ahead of it are empty, the south port is not sending or about to send
an own output packet, and ``s_tready`` is high.

The south port merges pass-through packets and own output packets by
round-robin at packet boundaries. A packet once started on the south port is
sent whole, so beats of two packets never interleave. At a packet boundary
where both sources have a packet waiting, the source that did not start the
previous packet goes first. Which source goes first after a core reset is free.

Flow control
------------

Every chain stage is a two-entry skid buffer, so ``n_tready`` and every
internal ready signal come from registers. ``n_tready`` is low when the north
input stage holds two beats that cannot move on, and it can stay high for one
more transfer after the beat at its head has stopped. Beats leave the north
stage strictly in arrival order, so a beat that waits holds every beat behind
it, for this instance or another.

An own activation beat of input row R is written to line-buffer bank R mod 8
and residual bank R mod 4 in one cycle, where R counts rows across strips.
Every beat moves on from the north stage into the middle stage while the
middle stage has room. A beat at the head of the middle stage waits in the
following cases:

- A pass-through beat waits while the south stage cannot take it or an own
  output packet has the south port.
- An own activation beat waits while no strip configuration is active for
  ingress (no START has been taken, or the current strip has received all its
  rows and no further START has been taken).
- An own activation beat waits in every cycle in which a window fetch reads
  its line-buffer bank or the residual reader reads its residual bank,
  because they have priority.
- An own activation beat of pixel p of row R waits until pixel p of row R−4
  has completed its pointwise stage, which frees its residual slot whether or
  not RES_EN is set.
- An own weight-load data beat waits until its memory has a free cycle. A
  word that has found no free cycle for seven cycles is written in the next
  one, so a word waits at most eight cycles. Outside a strip every memory
  cycle is free.

``n_tready`` is also low during a core reset and after it until the core has
its ID copy, as `Resets`_ states. The compute pipeline is never stalled by
``s_tready``. The output buffer holds two pixel groups. A pixel group takes
one of its slots at the last input channel of its first output group in the
pointwise stage and waits there until a slot is free, so a stalled south port
stops the pipeline only at that point.

Arithmetic
==========

Results are bit-exact against the reference model. The input activation of
strip row yy, pixel xx and channel c is x[yy][xx][c], and it is zero outside
the strip, that is for xx < 0, xx > 31, yy < 0 or yy >= ROWS. With
h = (k−1)/2, output pixel (y, x) is computed as follows::

    d[c]   = sum over r = 0..k-1, j = 0..6 of K[c][r][j] * x[y+r-h][x+j-3][c]
    a[c]   = RQ(d[c], S1[c], N1[c], DW_RELU)
    p[o]   = sum over c = 0..Cin-1 of W[o][c] * a[c]
             + (RES_EN ? x[y][x][o] * RES_SCALE : 0)
    out[o] = RQ(p[o], S2[o], N2[o], PW_RELU)

K[c][r][j] is byte j of kernel row r of channel c as loaded, c runs over the
Cin input channels and o over the Cout output channels. The requantization
RQ(v, S, N, relu) of a 32-bit signed value v with an unsigned 16-bit scale S
and a shift N (0 to 31) is::

    t = v * S                                  (48-bit signed, exact)
    u = (t + 2^(N-1)) >> N   when N > 0        (arithmetic shift)
    u = t                    when N = 0
    q = min(127, max(-128, u))
    RQ = (relu and q < 0) ? 0 : q

The rounding is half up, toward positive infinity at exactly one half. The
accumulators are 32-bit signed and never wrap, because the largest depthwise
sum is below 2^20 and the largest pointwise sum with residual is below 2^24.
RES_SCALE is an unsigned 16-bit value, and the residual requires Cout = Cin.

Throughput
==========

The lanes compute the LANES pixels of a pixel group in lock-step. The schedule
gives one pixel group every P cycles, with::

    P = Cin * max(k, Cout/8)

The depthwise stage of group n overlaps the pointwise stage of group n−1. The
sustained workload (Cin = Cout = 64, k = 7, residual on, input supplied as
fast as it is taken and ``s_tready`` high) must reach at most 512 cycles per
pixel group in the steady state, which is 512 clock cycles per output pixel
per lane. Every legal shape reaches P under the same conditions, and the
testbench holds each shape that it runs to one pixel group every P cycles.
Latency from input to output is not specified.

Every pixel group of output row y is issued only when input row
min(y+h, ROWS−1) has arrived up to pixel min(x0+LANES+2, 31) in every channel
group. It waits for no further input. An upstream that is slower than the
compute therefore slows the output without changing it.

Registers
=========

Access rules
------------

The registers are in the ``pclk`` domain. Every register is 32 bits, and
``paddr[1:0]`` are ignored. Unused bits read 0. Writes to read-only registers
and bits are ignored without error.

Transfers complete with zero wait states. A write takes effect at the rising
edge that ends its access phase. The read data, ``pslverr`` and the
decision on a START are registered at the rising edge of ``pclk`` that ends
the setup phase, so a read returns the register values from just before that
edge. ``prdata`` is defined only in the access phase of a read, and
``pslverr`` is high only in the access phase.

``pready`` is low while the APB logic is in reset and for one ``pclk`` cycle
after it. A transfer whose setup phase ends while the APB logic is in reset
waits in its access phase until ``pready`` rises and then completes with its
normal effect. Its read data, ``pslverr`` and START decision are registered at
the edge at which ``pready`` rises. When its setup phase ends at the last edge
of the reset, that is one wait state.

``pslverr`` is set for a transfer in exactly these cases:

- a read or write of an unmapped address (0x01C to 0xFFC), which reads 0
  and writes nothing
- a write to START with bit 0 set while PENDING is set
- a write to START with bit 0 set while CORE_RESET reads 1
- a write to START with bit 0 set while SHAPE or CTRL is invalid, that is
  CIN or COUT not a multiple of 8 from 8 to 64, K not 3, 5 or 7, ROWS = 0,
  or RES_EN set with CIN ≠ COUT

A refused START has no other effect. A write to START with bit 0 clear does
nothing and completes without error.

Register map
------------

The register map is listed below.

========  ==========  ======  ===============  ==========================================
Offset    Name        Access  Reset            Description
========  ==========  ======  ===============  ==========================================
0x000     VERSION     RO      0x5242_0102      Version
0x004     CHAIN       RW      0x0000_0000      Instance ID and output destination
0x008     SHAPE       RW      0x0000_0000      Strip shape
0x00C     CTRL        RW      0x0000_0000      ReLU, residual enable and residual scale
0x010     START       WO      0x0000_0000      Strip request, reads 0
0x014     STATUS      RO/W1C  see fields       State and sticky events
0x018     IRQ_ENABLE  RW      0x0000_0000      Interrupt enables
========  ==========  ======  ===============  ==========================================

The fields are listed below. Every field resets to 0 except where the table
says otherwise.

==========  =========  ===============  ======  ========================================================
Register    Bits       Field            Access  Description
==========  =========  ===============  ======  ========================================================
CHAIN       [3:0]      INSTANCE_ID      RW      ID of this instance in the column
CHAIN       [11:8]     OUT_DEST         RW      Destination of own output packets
CHAIN       [31]       ID_SET           RO      1 once CHAIN has been written since the APB reset
SHAPE       [6:0]      CIN              RW      Input channels, 8 to 64 in steps of 8
SHAPE       [14:8]     COUT             RW      Output channels, 8 to 64 in steps of 8
SHAPE       [18:16]    K                RW      Kernel size, 3, 5 or 7
SHAPE       [31:24]    ROWS             RW      Rows of the strip, 1 to 255
CTRL        [0]        DW_RELU          RW      ReLU after the first requantization
CTRL        [1]        PW_RELU          RW      ReLU after the final requantization
CTRL        [2]        RES_EN           RW      Residual add on
CTRL        [31:16]    RES_SCALE        RW      Unsigned residual scale
START       [0]        START            WO      Write 1 to request a strip with the current SHAPE and CTRL
STATUS      [0]        BUSY             RO      Core has an active strip
STATUS      [1]        PENDING          RO      An accepted START waits for the core
STATUS      [2]        CORE_RESET       RO      Core reset seen, follows ``rst_n`` and is not reset by ``presetn``
STATUS      [8]        DONE             W1C     Last output beat of a strip has entered the south stage
STATUS      [9]        TAKEN            W1C     Core took a pending configuration
STATUS      [10]       ABORTED          W1C     Core reset while a strip was busy or pending
STATUS      [11]       LOAD_IN_STRIP    W1C     Weight-load header consumed while a strip was active
STATUS      [12]       RESERVED_KIND    W1C     Packet of reserved kind addressed to this instance
STATUS      [13]       MALFORMED        W1C     Malformed packet addressed to this instance
STATUS      [14]       DW_SATURATED     W1C     A depthwise requantization of a finished strip saturated
STATUS      [15]       PW_SATURATED     W1C     A final requantization of a finished strip saturated
IRQ_ENABLE  [15:8]     ENABLE           RW      Enable of the event bit in STATUS at the same position
==========  =========  ===============  ======  ========================================================

VERSION reads 0x5242_0102 in releases 1.2 and 1.3, which have the same
register map and function. Release 1.3 is a faster grade of 1.2 and is told
apart by its hand-off views, not by a register. Release 1.1 reads 0x5242_0100 and
has neither saturation event, so its STATUS[15:14] and IRQ_ENABLE[15:14] read
0 and ignore writes.

SHAPE and CTRL hold any value written to their fields, valid or not, and are
checked only when START is written. A W1C bit is cleared by writing 1 to it,
and writing 0 leaves it unchanged.

Strips and status
-----------------

An accepted START copies SHAPE and CTRL and sets PENDING. The copy is sent to
the core by a request and acknowledge handshake, so later writes to SHAPE or
CTRL do not change it. PENDING clears and TAKEN sets when the core
acknowledges that it took the configuration. The core keeps two configuration
banks. It takes a pending configuration when ingress has received the last
input row of the current strip (at once when idle) and the other bank is
free. It takes a request only after it has seen the request low since its
last take or since the core reset. Every pixel group carries its bank with
it, so each group finishes with the configuration of its own strip, and
strips follow each other without a gap. Software writes the next START after
TAKEN, because a START while PENDING is set is refused.

The core has an active strip from the take of its configuration until its
DONE. DONE sets, and the strip ends, when its last output beat moves from the
output buffer into the south chain stage. That beat then leaves the instance
under the ordinary flow control.

BUSY and the events DONE, LOAD_IN_STRIP, RESERVED_KIND, MALFORMED,
DW_SATURATED and PW_SATURATED reach
``pclk`` by status snapshots, which the core sends back to back, about 50 to
70 ns apart with ``pclk`` at 10 ns. With ``pclk`` at 10 ns, an event reaches
STATUS at most 120 ns after the core raises it, and PENDING clears and TAKEN
sets at most 120 ns after the START or after the moment the core can take the
configuration, whichever is later. Each snapshot carries whether the core has
an active strip and every event since the previous snapshot, so several
events of one kind before a clear leave one set bit. BUSY reads 1 from TAKEN
until a snapshot sent after the take arrives, and from then on it follows the
snapshots, so it stays 1 across back-to-back strips. The fall of BUSY at the end of a strip and its
DONE arrive in one snapshot, except when the snapshot is sent in the very
cycle of the last output beat. DONE then arrives while BUSY still reads 1,
and BUSY falls with the next snapshot. Outside a reset, BUSY never falls
before DONE sets.

Saturation events
-----------------

A requantization saturates when its shifted value lies outside −128 to 127,
so that its output takes the constant 127 or −128. With ReLU on, a value
below −128 gives 0, which is no saturation, and a value above 127 gives 127,
which is one. A saturation of the first requantization, after the depthwise
convolution, is a depthwise saturation. A saturation of the final
requantization, after the pointwise convolution and the residual add, is a
pointwise saturation. Every output of every pixel group of the strip counts,
for each channel up to Cin and Cout.

The events belong to strips. The core keeps one pair of saturation flags for
each configuration bank, which the saturations of the pixel groups of that
bank set. With the DONE of a strip, the core sends the pair of its bank as
the events DW_SATURATED and PW_SATURATED and clears it. Both events reach
``pclk`` in the same snapshot as that DONE, so STATUS sets them in the same
``pclk`` cycle as DONE, never earlier. A strip's last output is counted
before its DONE is sent.

The outcomes that software relies on are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Strip whose only saturation is in its last pixel
     - DW_SATURATED or PW_SATURATED sets with that strip's DONE.
   * - Strips back to back, where the second saturates in its first pixel
       group before the first strip's DONE
     - The first strip's DONE comes without the second strip's events. After
       a W1C of DONE and both events, the second strip's DONE sets them. No
       event moves from one strip to another.
   * - Several saturating strips before a clear
     - One set bit of each kind.
   * - Write of 1 to DW_SATURATED or PW_SATURATED in the cycle in which the
       event sets it
     - The bit stays set, as for every event.
   * - Core reset during a strip
     - The strip ends without DONE, and its events and those of every strip
       not yet done are discarded. Bits already in STATUS stay set.
   * - APB reset
     - STATUS[15:14] and IRQ_ENABLE[15:14] clear, as the other events and
       enables do. The events travel in DONE's snapshot, so a strip whose
       DONE sets after the reset sets its events with it.
   * - Weight load during a strip
     - The events of that strip are undefined, as its results are.

Interrupt
---------

``irq`` is the OR over bits 15:8 of STATUS AND IRQ_ENABLE, registered, so it
follows those bits one ``pclk`` cycle later. It is a level in the ``pclk``
domain and is low while the APB logic is in reset.

Malformed packets
=================

A packet addressed to this instance is checked as listed below. Packets for
other instances are never checked and pass unchanged.

- An activation beat with ``tlast`` that is not the beat of channel group
  Cin/8−1 of its pixel sets MALFORMED. The beats are still taken in order,
  and beat counting goes on across the packet boundary, so the pixel
  continues in the next packet.
- Once a weight-load packet has written the word at address 511, its
  address stops at 512. Every later data word of the packet is dropped and
  sets MALFORMED, up to ``tlast``.
- A packet of the reserved kind 3 is consumed up to ``tlast``, dropped, and
  sets RESERVED_KIND.
- A change of ``tuser`` within a packet is ignored, and so are ``tuser[7:6]``
  of a consumed packet.
- Kernel taps outside the kernel size that are not zero are applied as
  loaded, without a flag.

A strip that receives fewer beats than it needs waits for them, with BUSY set,
until they arrive or a core reset ends it.

Concurrent requests
===================

The outcome wherever two requests meet on one address or resource is listed
below. Where the order is free, the outcome holds for either order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Ingress activation beat and a window fetch or the residual reader on
       the same memory bank in one cycle
     - The fetch or the read goes first and the beat waits, so ``n_tready``
       can go low. No beat is lost and the order is kept.
   * - Ingress activation beat for a residual slot that a pixel group still
       needs
     - The beat waits until the slot is free, as `Flow control`_ states.
   * - Pixel group issue and the arrival of the input row that it reads
     - The group waits for the row, as `Throughput`_ states.
   * - Weight-load packet consumed while a strip is active
     - Its words are written in free cycles of their memory, or by force,
       as `Flow control`_ states. A read that a forced write displaces
       returns the word read before it. The results of every strip active
       during the load are undefined, while the number and format of their
       output packets are unchanged. LOAD_IN_STRIP sets when the header beat
       of the packet is consumed while a strip is active, and only then.
   * - Two weight-load packets to one address
     - The later packet on the chain wins.
   * - START while a strip runs
     - The configuration becomes pending and is taken when ingress has
       received the last input row of the current strip and the other bank is
       free.
   * - START while PENDING is set, or while CORE_RESET reads 1
     - Refused with ``pslverr``, no other effect.
   * - START whose setup phase ends at the edge at which CORE_RESET sets
     - Completes without ``pslverr``, is dropped, and sets ABORTED.
   * - START accepted shortly before ``rst_n`` asserts
     - Whether the core took it first is free. Either way PENDING clears and
       ABORTED sets. TAKEN can be set or not.
   * - START in flight when ``presetn`` asserts
     - If the core has not taken it yet, it is withdrawn and the core drops
       it. If the core took it first, the strip runs and no TAKEN is
       reported, so software finds it from BUSY.
   * - APB write to SHAPE, CTRL or IRQ_ENABLE while a strip is busy or
       pending
     - Accepted. SHAPE and CTRL take effect at the next START, IRQ_ENABLE at
       once.
   * - CHAIN written while packets flow
     - An incoming packet is routed by the ID copy at its first beat, and an
       own output packet carries the OUT_DEST of the copy at its first beat.
       Which packets in flight see the new value is free. Outside a core
       reset, a packet whose first beat arrives 100 ns or more after the
       write's access phase, and an own packet whose first beat enters the
       south output stage that late, see the new value. After several
       writes the core holds the value of the last one.
   * - Write of 1 to a STATUS event bit in the cycle in which the event sets
       it
     - The bit stays set, so no event is lost.
   * - STATUS read in the cycle in which an event arrives
     - The read returns the old or the new value. The bit is sticky either
       way.
   * - Pass-through packet and own output packet at the south port
     - Round-robin at packet boundaries, as `Pass-through and merge`_
       states.
   * - Own beats and pass-through beats at the north port
     - Strict arrival order. A waiting own beat holds the pass-through beats
       behind it.
   * - Activation beats while no strip configuration is active for ingress
     - The beats wait until a START is taken.

Resets
======

Each clock domain has its own reset. Each reset asserts asynchronously, is
released through a two-flop synchronizer and then two ordinary flops of its
domain, and resets every register of the domain synchronously from the last
of them. No port accepts a transfer while the logic behind it is in reset,
because ``n_tready``, ``s_tvalid`` and ``pready`` are forced low by the
asynchronous stage of the reset itself.

Core reset alone
----------------

``rst_n`` is a column reset and is given to all instances and both ends of the
column together. While it is asserted, ``n_tready`` and ``s_tvalid`` are low,
so no chain transfer completes. Every beat held in the instance is discarded,
and one packet on each chain port may be cut. The active and the pending core
configurations are dropped. The SRAM contents are kept, so the weights need
not be reloaded.

After the release, ``n_tready`` stays low until the core has fetched its copy
of CHAIN from the APB side, or has learned that CHAIN was never written since
the APB reset, in which case every packet passes. The core fetches its copy
after every core reset, once CORE_RESET has cleared and the APB logic is out
of reset, in whichever order the two resets are released. With ``pclk`` at
10 ns and the APB logic out of reset, the fetch ends about 43 ns after the
release of ``rst_n`` and never more than 57 ns, that is about 64 and at most 86
``clk`` cycles at 666 ps (60 and 80 at 714 ps). A beat offered in the
first cycle after the release therefore waits and is then routed by the
fetched ID. The core takes no configuration until the fetch has completed,
and a START request raised before the reset is never acted on after it.

``rst_n`` also reaches the ``pclk`` domain through a two-flop chain that it
sets asynchronously, followed by one timed ``pclk`` flop, so a pulse shorter
than a ``pclk`` period is still seen. The output of that flop is CORE_RESET.
It sets at the first ``pclk`` rising edge after ``rst_n`` falls and clears at
the third ``pclk`` rising edge after ``rst_n`` rises. When ``rst_n`` changes
too close to a ``pclk`` edge to be resolved there, the count starts one edge
later. A read returns CORE_RESET as it was before the edge that ends its setup
phase, so a read whose setup phase ends at the first edge after the fall can
still return 0, and one whose setup phase ends at the third edge after the
rise still returns 1.

While CORE_RESET is set, START is refused with ``pslverr``, PENDING is
cleared, BUSY reads 0, and ABORTED sets if BUSY or PENDING was set, so that
it reads 1 in the first read that shows CORE_RESET. A core reset may also
discard the DONE and events of a strip that ended shortly before it, and
ABORTED then sets. Other events raised shortly before a core reset may be
discarded as well. A START whose setup phase ends at the edge
at which CORE_RESET sets is accepted without ``pslverr``, but it is dropped
and sets ABORTED.

APB reset alone
---------------

``presetn`` returns every register to its reset value (ID_SET, PENDING, the
event bits and IRQ_ENABLE to 0), and ``pready`` and ``irq`` are low while it
lasts. ``pready`` rises no later than the sixth rising edge of ``pclk`` after
the release. A transfer started in the first cycle after the release waits for
``pready`` and then completes with its normal effect.

The core is not reset. A running strip finishes on its copied configuration
and chain traffic goes on. A START in flight ends as `Concurrent requests`_
states, and a CHAIN write in flight reaches the core's ID copy whole or not
at all. The core keeps its ID copy until the next CHAIN write or core reset.
A core reset with no CHAIN write since the APB reset fetches the reset value
of CHAIN (ID_SET 0), after which every packet passes. The status snapshots go
on, so BUSY and later events are seen again. Events that the core had already
sent when the APB reset occurred may still appear in STATUS after it.

Scan
====

The macro has full scan with 16 chains. Chains 0 to 14 hold the ``clk``
domain and chain 15 holds the ``pclk`` domain. The modes are listed below.

=======  ===========  =============  ==============================================
Mode     ``scan_en``  ``scan_mode``  Clocks
=======  ===========  =============  ==============================================
func     0            0              ``clk`` 666 ps, ``pclk`` 10 ns
shift    1            1              ``clk`` and ``pclk`` 5 ns
=======  ===========  =============  ==============================================

Each ``scan_in[i]`` is gated by ``scan_mode`` and captured by a falling-edge
retiming flop, and each ``scan_out[i]`` is launched from a falling-edge flop
and gated by ``scan_mode``, so ``scan_out`` reads 0 in mode func. The clock
gates pass the clock while ``scan_en`` is high. While ``scan_mode`` is high,
both reset outputs of each reset synchronizer follow their reset pin.

The tester changes ``scan_in`` and strobes ``scan_out`` at a delay after a
rising edge of the scan clock at the pins. That delay lies in a window from
3.5 ns (half the period plus a hold margin of 1.0 ns) to 5.0 ns, for inputs
and outputs alike. The shift constraints time both limits: ``scan_in`` setup
at a 5.0 ns drive and hold at a 3.5 ns drive, and ``scan_out`` setup at the
3.5 ns strobe. The hold check of ``scan_out`` is met by the half-period
launch alone. The shift simulation runs at both limits as well. Inside the
window a bit driven after rising edge e is captured by the retiming flop at
the falling edge 1.5 periods later, and a strobe after rising edge e reads the
bit launched at the falling edge half a period after e. In the RTL, where a
chain is only the two retiming flops, a bit driven after edge e is strobed
after edge e+2. After stitching, a chain of L scan flops (L ≥ 1) between the
retiming flops delivers it after edge e+L+1. The chain lengths are recorded
by the flow that stitches them.
