===========================
Scapolite-RBE Design Review
===========================

.. sectnum::

Review
======

The plan of the rbe macro was reviewed before any design work by engineers
outside the design, who had only the requirements and the plan. The review
worked concrete cases through the plan step by step, recomputed its budgets,
and reported only faults that it could show with a failing case. The plan was
then fixed, and the Scapolite-RBE Design Specification and the Scapolite-RBE
Interface Specification carry every fix below.

Each finding is listed with its failing case, its severity, the fix or the
reason for none, and the test or run that covers it. None of the covering
items has run yet, so the last column names the planned test or run. A bench
run is named by its test (for example ``test=workload``). When a covering item
has run, its result is recorded with that run.

The review also worked through the memory capacities and address maps, the
stage cycle counts, the window fetch schedule, the accumulator and product
widths, the three-cycle pass-through, the macro row widths, the pin counts per
edge and the SRAM read path, and found no fault in them.

Findings
========

Ordinary operation
------------------

The findings on ordinary operation are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by (planned)
   * - O1
     - Room in the output buffer was checked at issue, but a group's results
       leave only a period later as one NHWC packet. With one group of
       buffer the 64/64 7×7 block ran at about 1,068 cycles per group, and
       with two groups at about 534, above the 512 that the throughput needs.
     - high
     - Check for room where a group enters the pointwise stage, and hold two
       pixel groups. The output buffer estimate rose to 10,000 cells.
     - ``test=workload``, cycles per output pixel per lane at most 512
   * - O2
     - Only the first pixel group of a row waited for row y+h. With a slower
       upstream (a 64 to 32 block feeding a 32 to 32 block, P = 448 against
       224), group 1 read pixels 8 to 10 of row y+3 before they arrived and
       computed on the data of row y−5.
     - high
     - Every pixel group waits on an arrival pointer of row y+h up to pixel
       min(x0+LANES+2, 31).
     - ``test=paced_32x32k7``, input paced slower than the compute
   * - O3
     - Ingress writes of row y+3 fall into the bank that the fetch engines
       read for r = 6 in the same period, and writes of row y+4 into the
       residual bank of row y. With no priority stated, a write burst could
       make a window late and the lanes compute on stale data.
     - medium
     - The fetch engines and the residual reader have priority, and a
       conflicting ingress beat waits with ``n_tready`` low.
     - ``test=paced_32x32k7`` and ``test=stall_16x32k3`` with the bench
       scoreboard, and a conflict assertion
   * - O4
     - With the residual off (Cout ≠ Cin) no residual slot was ever read, so
       row 4 was never admitted and the strip stopped after output row 0.
     - medium
     - A residual slot is freed when its pixel's pointwise stage completes,
       whatever RES_EN is.
     - ``test=shape_24x40k5``, residual off over six rows
   * - O5
     - Where the depthwise stage is the bound (Cin = Cout = 8, k = 3, P = 24),
       the pointwise read at the swap met channel writes still in the
       depthwise tail and read stale bytes. At 64/56 7×7 the tail writes
       could land in the wrong bank.
     - medium
     - The pointwise stage starts a fixed lag after the swap, longer than the
       depthwise tail, and every ping-pong write carries its bank bit.
     - ``test=shape_8x8k3`` and ``test=shape_64x56k7``

Limits, errors and mode changes
-------------------------------

The findings on limits, errors and mode changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by (planned)
   * - L1
     - ``rst_n`` falling between two edges while ``n_tready`` was registered
       high let the upstream retire a beat at the next edge while the north
       stage reset. The transfer completed in reset, and later pixels were
       misaligned without a flag. A half-sent south packet was left without
       ``tlast``.
     - high
     - ``n_tready`` and ``s_tvalid`` are forced low by the asynchronously
       asserted reset. A core reset discards held beats and can cut one
       packet on each port, so ``rst_n`` is a column reset.
     - ``test=reset_a``, core reset alone in mid-traffic, then an access in
       the first cycle after it
   * - L2
     - In a fused column the next strip arrives about 11,000 cycles before the
       current strip ends (three tail rows of 4,096 cycles), but START was
       once per strip with one copied configuration.
     - high
     - One pending configuration, taken when the current strip's ingress has
       received its last input row, with STATUS showing the take.
     - ``test=b2b_a``, ``test=b2b_b`` and ``test=b2b_c`` back to back
   * - L3
     - The ID copy returns 35 to 50 ``clk`` cycles after a core reset, and
       until then every packet passed, so a weight load for this instance
       offered right after the reset went to the end of the column.
     - high
     - ``n_tready`` stays low after a core reset until the ID fetch returns.
     - ``test=reset_b``, own packet offered in the first cycle after a core
       reset is consumed
   * - L4
     - ``scan_out`` is driven by a ``clk`` register, so a 5 ns output budget
       in mode func failed by about 4.4 ns, and ``scan_in`` reached an
       unconditioned scan-input setup check in the same way.
     - high
     - ``scan_in`` and ``scan_out`` are gated by ``scan_mode``, so they have
       no timed path in func. The resets are asynchronous inputs under a
       maximum delay.
     - sign-off timing in mode func
   * - L5
     - A core reset pulse between two ``pclk`` edges was never seen by the
       APB side, and a START written just before a core reset was acted on by
       the core after it.
     - medium
     - ``rst_n`` reaches ``pclk`` through an asynchronously set two-flop
       chain. While it is set, START is refused with ``pslverr`` and a
       pending request is dropped. The core ignores a START request until it
       has seen it low.
     - ``test=reset_a`` with a short core reset pulse and START around each
       reset edge

Budgets
-------

The findings on the budgets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by (planned)
   * - B1
     - A pre-built trunk with tap nets leaves gated branches unbalanced
       (84 ps seen on ASAP7 with 72 gates), and clocking the macros 30 ps
       early adds to it, about 114 ps against 60. An LVT tree with a 112 µm
       trunk reaches about 350 to 380 ps of insertion. The plan also counted
       17 macro clock pins where ``pp_ram`` has two.
     - high
     - Tree from the clock input buffer with a skew bound, SLVT clock
       buffers, clock wires estimated on M5, macro clock pins hung on the
       register tree after it is built, and hold into the macros met by delay
       cells. Targets of 320 ps and 45 ps over every register and 18 macro
       clock pins.
     - clock tree run with the project's insertion and skew script
   * - B2
     - Scan ports at 5 ns in and out on a 5 ns shift clock miss by about
       80 ps whatever the design does, and the plan's 2.5 ns relaxed the
       stated 5 ns.
     - high
     - The 5 ns stays. A falling-edge retiming flop follows each ``scan_in``
       and precedes each ``scan_out``, under a two-cycle setup multicycle
       path proved by the scan shift simulation. The functional ports are
       held to half the shift period in mode shift.
     - sign-off timing in mode shift, and the scan shift simulation
   * - B3
     - The rows in the 10 µm pair channels (6 µm after the halo) and at the
       row ends (13 µm) get no taps from the stock insertion, so thousands of
       channel cells fail the 30 µm tap rule.
     - high
     - A script adds a tap to every row segment shorter than 14 µm, and the
       floorplan check counts them.
     - early sign-off tap rule, and the floorplan check
   * - B4
     - The same transfer completed in reset as L1, found at the port
       registers.
     - high
     - As L1.
     - As L1.

Later cases
===========

The cases below were found later by reading the plan. The specifications
carry their fixes, and none of their covering items has run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by (planned)
   * - R1
     - The reset synchronizer asserts asynchronously, and its output fed
       registers that it resets synchronously. An APB reset that asserts just
       before a ``pclk`` edge reaches some registers at that edge and others
       one edge later, so the request of an accepted START can survive the
       copy of its configuration, and the core starts a strip on a corrupt
       configuration.
     - high
     - Each reset synchronizer's output passes through two ordinary flops of
       its domain, and the registers are reset from the last one, so
       assertion is timed like release and reaches every register in the same
       cycle.
     - ``test=apbreset_a`` and ``test=apbreset_b``, APB reset alone in
       mid-traffic, and sign-off timing of the reset paths
   * - R2
     - The two-cycle scan path carries a new bit every cycle, so the bit that
       the input retiming flop captures depends on the external delay. Below
       half the period the chain shifts one bit early, and the tester's
       patterns no longer line up.
     - medium
     - The tester window is specified from 2.5 ns plus a hold margin to 5 ns,
       for ``scan_in`` and ``scan_out`` alike, as the interface specification
       gives it.
     - scan shift simulation at both limits of the window
   * - R3
     - A pending START replaced the single configuration while the last
       pixel groups of the old strip were still in depthwise, pointwise or
       the output buffer, so they finished with the new shape and scales.
     - high
     - The core keeps two configuration banks, and every pixel group carries
       its bank bit through depthwise, pointwise and the output buffer.
     - ``test=b2b_a``, ``test=b2b_b`` and ``test=b2b_c`` back to back
