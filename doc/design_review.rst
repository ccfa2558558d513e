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
reason for none, and the test or run that covers it. Every covering item has
run and passed. A bench run is named by its test (for example
``test=workload``), and every bench run named here passed in Verilator, in the
four-state simulator and in the sign-off's bench check, which ``make ci``
runs. Run 02 is the first full sign-off, given in the Run record, and the
project's own checks are named by their make target. Two fixes were changed
after the review, as `Changes after the review`_ states.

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
     - Covered by (run, passed)
   * - O1
     - Room in the output buffer was checked at issue, but a group's results
       leave only a period later as one NHWC packet. With one group of
       buffer the 64/64 7×7 block ran at about 1,068 cycles per group, and
       with two groups at about 534, above the 512 that the throughput needs.
     - high
     - Check for room where a group enters the pointwise stage, and hold two
       pixel groups. The output buffer estimate rose to 10,000 cells.
       Changed after the review.
     - ``test=workload`` (at most 512 cycles per output pixel per lane) and
       ``test=stall`` (long ``s_tready`` stalls that fill the output buffer)
   * - O2
     - Only the first pixel group of a row waited for row y+h. With a slower
       upstream (a 64 to 32 block feeding a 32 to 32 block, P = 448 against
       224), group 1 read pixels 8 to 10 of row y+3 before they arrived and
       computed on the data of row y−5.
     - high
     - Every pixel group waits on an arrival pointer of row y+h up to pixel
       min(x0+LANES+2, 31).
     - ``test=paced``, input paced slower than the compute
   * - O3
     - Ingress writes of row y+3 fall into the bank that the fetch engines
       read for r = 6 in the same period, and writes of row y+4 into the
       residual bank of row y. With no priority stated, a write burst could
       make a window late and the lanes compute on stale data.
     - medium
     - The fetch engines and the residual reader have priority, and a
       conflicting ingress beat waits with ``n_tready`` low.
     - ``test=paced`` with the scoreboard, and the bank check bound into the
       design in ``make bench-internal``, which counts the conflicts of
       every run and failed 11 of 12 runs with the priority inverted in a
       scratch copy (run 19)
   * - O4
     - With the residual off (Cout ≠ Cin) no residual slot was ever read, so
       row 4 was never admitted and the strip stopped after output row 0.
     - medium
     - A residual slot is freed when its pixel's pointwise stage completes,
       whatever RES_EN is.
     - ``test=shapes``, 24/40 k=5 with the residual off over six rows
   * - O5
     - Where the depthwise stage is the bound (Cin = Cout = 8, k = 3, P = 24),
       the pointwise read at the swap met channel writes still in the
       depthwise tail and read stale bytes. At 64/56 7×7 the tail writes
       could land in the wrong bank.
     - medium
     - The pointwise stage starts a fixed lag after the swap, longer than the
       depthwise tail, and every ping-pong write carries its bank bit.
       Changed after the review.
     - ``test=shapes``, 8/8 k=3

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
     - Covered by (run, passed)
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
     - ``test=corereset``, core reset alone in mid-traffic, then an access
       in the first cycle after it
   * - L2
     - In a fused column the next strip arrives about 11,000 cycles before the
       current strip ends (three tail rows of 4,096 cycles), but START was
       once per strip with one copied configuration.
     - high
     - One pending configuration, taken when the current strip's ingress has
       received its last input row, with STATUS showing the take.
     - ``test=b2b``
   * - L3
     - The ID copy returns 35 to 50 ``clk`` cycles after a core reset, and
       until then every packet passed, so a weight load for this instance
       offered right after the reset went to the end of the column.
     - high
     - ``n_tready`` stays low after a core reset until the ID fetch returns.
     - ``test=corereset`` (own packet offered in the first cycle after a
       core reset is consumed) and ``test=apbreset``
   * - L4
     - ``scan_out`` is driven by a ``clk`` register, so a 5 ns output budget
       in mode func failed by about 4.4 ns, and ``scan_in`` reached an
       unconditioned scan-input setup check in the same way.
     - high
     - ``scan_in`` and ``scan_out`` are gated by ``scan_mode``, so they have
       no timed path in func. The resets are asynchronous inputs under a
       maximum delay.
     - sign-off timing in mode func, run 02
   * - L5
     - A core reset pulse between two ``pclk`` edges was never seen by the
       APB side, and a START written just before a core reset was acted on by
       the core after it.
     - medium
     - ``rst_n`` reaches ``pclk`` through an asynchronously set two-flop
       chain. While it is set, START is refused with ``pslverr`` and a
       pending request is dropped. The core ignores a START request until it
       has seen it low.
     - ``test=corereset``, a short core reset pulse and START around each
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
     - Covered by (run, passed)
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
     - clock tree of run 02 at SS over every register and the 18 macro
       clock pins: insertion 229 ps (largest mean arrival) and 246 ps
       (latest late arrival), skew 32 ps. The sign-off clocks check passed.
   * - B2
     - Scan ports at 5 ns in and out on a 5 ns shift clock miss by about
       80 ps whatever the design does, and the plan's 2.5 ns relaxed the
       stated 5 ns.
     - high
     - The 5 ns stays. A falling-edge retiming flop follows each ``scan_in``
       and precedes each ``scan_out``, under a two-cycle setup multicycle
       path proved by the scan shift simulation. The functional ports are
       held to half the shift period in mode shift.
     - ``test=scan`` on the RTL, the scan shift simulation
       (``make scan-sim``) at 3.5 ns and 5.0 ns on the placed netlist, and
       sign-off timing in mode shift, run 02
   * - B3
     - The rows in the 10 µm pair channels (6 µm after the halo) and at the
       row ends (13 µm) get no taps from the stock insertion, so thousands of
       channel cells fail the 30 µm tap rule.
     - high
     - A script adds a tap to every row segment shorter than 14 µm, and the
       floorplan check counts them.
     - the floorplan check (``make check-floorplan``: 1,332 rows under
       14 µm, none without a tap) and the early sign-off tap rule
   * - B4
     - The same transfer completed in reset as L1, found at the port
       registers.
     - high
     - As L1.
     - As L1.

Later cases
===========

The cases below were found later by reading the plan. The specifications
carry their fixes, and every covering item has run and passed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by (run, passed)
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
       cycle. The asynchronous output drives the ``pready`` port alone, and
       the APB register enables take a sampled copy of it.
     - ``test=corereset`` and ``test=apbreset``, each reset alone in
       mid-traffic, the four-state reset check (``make xcheck``), and START
       and CHAIN writes cut by ``presetn`` on a netlist with skewed register
       inputs (``make bench-skew``)
   * - R2
     - The two-cycle scan path carries a new bit every cycle, so the bit that
       the input retiming flop captures depends on the external delay. Below
       half the period the chain shifts one bit early, and the tester's
       patterns no longer line up.
     - medium
     - The tester window is specified from 2.5 ns plus a hold margin to 5 ns,
       for ``scan_in`` and ``scan_out`` alike, as the interface specification
       gives it.
     - the scan shift simulation at both limits of the window
       (``make scan-sim``), and sign-off timing in mode shift, which checks
       ``scan_in`` hold at the 3.5 ns drive, ``scan_in`` setup at the 5.0 ns
       drive and ``scan_out`` setup at the 3.5 ns strobe
   * - R3
     - A pending START replaced the single configuration while the last
       pixel groups of the old strip were still in depthwise, pointwise or
       the output buffer, so they finished with the new shape and scales.
     - high
     - The core keeps two configuration banks, and every pixel group carries
       its bank bit through depthwise, pointwise and the output buffer.
     - ``test=b2b``, three strips back to back with other heights, Cout,
       ReLU and RES_SCALE

Changes after the review
========================

Two fixes were replaced when every legal shape was brought to the period P.
Each case was worked through again on the new rule, and the changes are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 38 24

   * - ID
     - Change
     - Case worked through again
     - Covered by (run, passed)
   * - O1
     - A group enters the pointwise stage without waiting for the output
       buffer. It takes a slot at the last input channel of its first output
       group and pauses there until a slot is free, where room was checked
       at the entry before.
     - Two slots still suffice. 64/64 7×7 runs at 512 cycles per group, and
       at 8/24 k=3 a slot is held for exactly 2P. Long ``s_tready`` stalls
       leave the results bit-exact.
     - ``test=workload``, ``test=stall`` and ``test=shapes``
   * - O5
     - The pointwise stage may enter a bank four cycles after the last
       depthwise step, while the depthwise tail still writes it, and reads
       each word one edge after its last write at the earliest, where it
       started after a lag longer than the tail before.
     - At 8/8 k=3 (P = 24) no read meets a write of the same word on one
       edge, and the results stay bit-exact at one group every P cycles.
     - ``test=shapes`` (8/8 k=3, 8/24 k=3, 8/40 k=5)

Findings after the review
=========================

The column timing of two abutted instances found one case that the review
had not raised. It is listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by (run, passed)
   * - B5
     - The chain budgets of 250 ps on each side leave each inside 444 ps,
       and two insides do not fit in one period across the shared edge. With
       60 ps of skew between instances, ``n_tready`` to ``s_tready`` missed
       setup by 69.7 ps and ``s_tvalid`` to ``n_tvalid`` by 61.7 ps at SS,
       where hold repair had also sized three port buffers to delay cells.
     - high
     - The layout holds the chain ports to an outside of 380 ps, so that two
       insides take at most 628 ps of the 634 ps left. Sign-off keeps the
       block budgets.
     - ``make column-timing`` on the models of run 05: setup +151.7 ps at
       SS, hold +14.9 ps at FF

Column faults of release 1.0
============================

The integration notes of release 1.0 listed faults that a chip meets as soon
as the macro is arrayed, and the choice of the new outline raised more cases.
They were worked through in the same way, each with its failing case, and
release 1.1 carries the fixes. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by (run, passed)
   * - C1
     - The stack pitch of 161.46 µm is 598 rows but 3,363.75 M4 tracks. On
       one M4 track grid for the column, 720 west pin positions of
       instances 1, 2, 3, 5, 6 and 7 lie 0.012 to 0.036 µm off track.
     - medium
     - The die height is a multiple of 2.16 µm, the least common multiple of
       the row height and the M4 pitch: 159.84 µm, 592 rows and 3,330
       tracks. The floorplan stops on a height off either grid.
     - ``make check-floorplan`` (whole rows and tracks) and ``make
       check-pins`` (eight stacked instances on one grid), both failing on
       the 1.0 layout; run 09
   * - C2
     - The other grid height near 161.46 µm, 162.00 µm at 3:2 (243.00 µm ×
       162.00 µm), has a die area of 39,366 µm², over the die-area goal of
       at most 39,105 µm².
     - high
     - The lower height, 239.76 µm × 159.84 µm (38,323 µm²), whose start
       utilization of 64.1% lies inside the floorplan's 63 ± 1.5%.
     - the sign-off's die-area goal and ``make check-floorplan``
       (start utilization); run 09
   * - C3
     - The M9 straps stopped 1.55 to 2.15 µm short of the north and south
       edges, so two stacked instances left gaps of 3.70 µm (``VDD``) and
       4.30 µm (``VSS``) between the strap ends. The abstract left M9 open
       between the straps, so the chip had to add a blockage of its own.
     - medium
     - The M9 straps run to both die edges and meet the straps of the
       neighbours by abutment. The abstract obstructs M9 between them.
     - ``make check-pins`` (straps to both edges, M9 covered), failing on
       the 1.0 abstract; run 09
   * - C4
     - At a stack pitch that is not a multiple of the 50 µm bump pitch, the
       instances meet the bump array at eight offsets in y, and only offset
       0 was analysed. ``VDD`` peaks inside ``pp_ram`` and ``VSS`` elsewhere,
       so the two rails have different worst offsets.
     - medium
     - ``make ir-sweep`` runs the sign-off's IR check at each offset. Each
       rail takes the feed points of its own worst offset in the sign-off
       configuration (``VDD`` 18.88 µm, ``VSS`` 49.20 µm), and the sweep
       fails when the configuration holds other points.
     - ``make ir-sweep`` (failing on the feed points of 1.0) and the
       sign-off's IR check; run 09
   * - C5
     - The IR figures hold only for the x position of the column against the
       bump array that was analysed, which no document fixed.
     - low
     - The integration notes state that x alignment as part of the
       integration contract.
     - Scapolite-RBE Integration Notes, section Bump alignment
   * - C6
     - A bump whose pad straddles the shared edge of two instances lands on
       the straps of both. The analysis of each instance holds it at the
       nominal supply and counts it in full, though it carries the current
       of both.
     - low
     - The integration notes give the current per bump of one instance and
       state that the chip's grid and bump drop, with a shared bump's current
       from both instances, come on top of the block's figure.
     - Scapolite-RBE Integration Notes, section Bumps and current; run 09

Findings on the release 1.2 ECO
===============================

The plan of the saturation events was worked through in the same way before
the ECO, and release 1.2 carries the fixes. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by (run, passed)
   * - E1
     - Strip A is followed back to back by strip B, which saturates only in
       its first pixel group. B's first depthwise groups run about 512
       cycles before A's DONE, so a single sticky flag would put
       DW_SATURATED into A's snapshot. Software blames A, clears the bit,
       and B's DONE reads 0.
     - medium
     - One pair of flags for each configuration bank, set by the groups of
       that bank and sent with that strip's DONE, then cleared. The events
       set in the same snapshot as the DONE of the strip that saturated.
     - ``test=b2b``: a clean strip, then one that saturates in its first
       group while the south port is stalled, with a W1C after the first
       DONE
   * - E2
     - Qualifying the select nets with valid and ReLU ahead of a flop adds a
       gate level and a wire to a stage-3 requantizer path, and a load on
       the output mux, which an ECO can only repair by buffering or sizing.
     - medium
     - The raw selects are registered with no logic in front, beside
       ``out_value``, and qualified one cycle later. The last pointwise
       output of a strip must reach its bank's flags before DONE reads
       them, and the bench asserts it on every strip. The ECO stage reports
       the slack of the select paths before and after the edit.
     - the saturation check on every strip, ``make eco-bench`` in 1.2 and
       ``make bench-internal`` from 1.3 on (seen to fail with the flag
       delayed by five cycles); select path slacks in run 11
   * - E3
     - The ECO adds clock sinks, ``prdata`` and ``irq`` terms and a
       ``pwdata`` endpoint, so the 1.1 models that the chip holds no longer
       match the layout, while only the abstract is frozen. The scan chain
       lengths change too.
     - medium
     - Every view but the abstract is rebuilt from the ECO database, the
       models are checked against full timing, and each port arc is
       compared with 1.1's, within 5 ps or 2%. The new chain lengths are
       handed over.
     - ``make check-views`` and ``make compare-arcs`` on the ECO views,
       run 11
   * - E4
     - Timing repair followed by detailed placement legalizes by moving
       cells, so an upsized driver in a dense lane pushes a start cell and
       the frozen placement check fails.
     - low
     - Every start cell is locked before the edits, only new cells are
       legalized, and a start cell may only change its threshold at the
       same width.
     - the sign-off's frozen check (placement, 0 changes), run 11

Findings on release 1.3
=======================

The plan of the 1.5 GHz grade was read for faults before the timing work.
The findings are listed below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by (run, passed)
   * - S1
     - Shape 8-in, 24-out, 3×3 (P = 24): an output buffer slot is freed and
       asked for again in the same cycle. A pointwise path one cycle longer
       makes the slot late by one cycle every second group, about 196
       cycles against 192 on the shape run.
     - high
     - No cycle is added between the pointwise step and the last beat of a
       slot, or it is won back on the same path. P for every shape stays a
       kept target.
     - the locked bench, ``test=shapes`` (P on every shape) on the RTL and
       the netlists, in the sign-off of run 14; no stage was added
       (run 13)
   * - S2
     - Shape 8-in, 40-out, 5×5 (P = 40): the ping-pong swap needs 2P ≥ 78 +
       d. Row-sum, round and range stages on the depthwise path (d = 3) give
       40.5 cycles per group, about 648 cycles against 640. The 64-channel
       7×7 workload has 58 cycles of slack and hides it.
     - high
     - d ≤ 2 on the depthwise path, or the bank is handed to the depthwise
       stage d cycles earlier.
     - the locked bench, ``test=shapes``, in the sign-off of run 14;
       d = 0, since no stage was added (run 13)
   * - S3
     - The locked 1.2 bench checks VERSION = 0x5242_0102 in the apb,
       apbreset and scan runs, so a new VERSION fails three runs and every
       sign-off check that repeats them.
     - high
     - VERSION stays 0x5242_0102, because the register map and function are
       1.2's. The grade is named by the views and the integration notes.
     - the locked bench, ``test=apb``, ``test=apbreset``, ``test=scan``, in
       the sign-off's bench, gates and mutant checks (run 14)
   * - S4
     - 1.2 starts at 64.1% of the fixed core against 63 ± 1.5%, which leaves
       about 145 µm². One added stage in each of the eight requantizers is
       about 520 flip-flops (64.6%), and round, range and row-sum stages
       together 1,300 to 1,700 (65.2% to 65.5%).
     - medium
     - An area budget of about 145 µm² for RTL and synthesis growth, stage
       boundaries moved inside existing registers first, threshold swaps
       before upsizing, and the start utilization reported from the first
       synthesis at 666 ps.
     - ``make check-floorplan`` (start utilization 64.2%, 31 µm² over 1.2),
       runs 13 and 14
   * - S5
     - The plan's IR fallback was a stronger M8 mesh, but the M8 straps are
       at the kit's maximum width and minimum wide-metal spacing, and M9 is
       fixed by the abstract, so 0.2% of margin at an estimated 135 mW has
       no lever behind it.
     - medium
     - ``pp_ram`` and the densest cells move toward the VDD feed columns, and
       the IR sweep runs on the first 1.3 layout.
     - ``make ir-sweep`` on the first 1.3 layout (run 13) and at the release
       (run 14): VDD 1.7489 %, VSS 1.3406 % at the worst offsets

Findings on release 1.3.1
=========================

The plan of the integration views and checks was read for faults before the
checks were written. The findings are listed below with the test or run that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by (run, passed)
   * - H1
     - The core stands 2.16 µm inside the die on the north and south edges,
       so rails, wells, implants and M8 straps of two abutted instances are
       at least 4.32 µm apart, beyond the deck's widest spacing rule. A DRC
       band across the seam finds nothing whatever the seam holds, and a
       pair merged with 0.1 µm of overlap only shortens the overlap of
       same-net pins and straps.
     - high
     - The merged pair is checked geometrically (origins 159.84 µm apart,
       outlines touching, every shape within 1 µm of the seam a chain pin or
       M9 strap meeting a same-net partner), and by the deck on a band of the
       pair and of each instance alone.
     - ``make check-seam`` (run 17). It found 2,639 routed wires and vias
       within 1 µm of the seam on the 1.3 layout, which the router now keeps
       clear. The overlapping, shifted, jogged and planted pairs each fail.
   * - H2
     - A routing trial of eight abstracts passes by construction, because
       each west pin is one straight M4 wire with seven free tracks to
       either side.
     - medium
     - No trial. check-pins holds the column's west pins to one M4 track
       grid, and the chip's west routing stays listed as not tried.
     - ``make check-pins`` (run 20)
   * - H3
     - The sign-off's DRC deck sees 77 of the die's 384 windows, weighted
       toward dense wiring, so the macro rows at the seam are the least
       likely to be drawn.
     - high
     - The kit's deck runs once over the whole release GDS, its markers
       counted by rule and set beside the sign-off's stock rules.
     - ``make drc-full`` (runs 21 and 32), not finished: killed for memory
       in the latch-up rule ACTIVE.LUP.1 on both GDS; ``make drc-bands``
       (run 28), one band of eight finished; ``make drc-full
       DRC_LATCHUP=own DRC_TILE=40`` with ``make drc-tile-lines`` (run 33),
       the rest of the deck over the 1.4 die, every marker in a stock rule
       of the sign-off's default or seed-1 draw; ``make drc-latchup`` (runs
       32 and 33), the latch-up rule in a stricter form, passed; the deck's
       own form of ACTIVE.LUP.1 listed as open
   * - H4
     - Shift models written from constraints with input drivers would carry
       the driver delay in their arcs, and a comparison that adds the
       drivers on the model side would see it twice.
     - medium
     - Shift models are written from the shift constraints without drivers,
       one corner per session, as the func models are.
     - ``make check-views`` in modes func and shift at two conditions
       (run 18). The model writer left the drivers out on its own, so a
       model written with them was equal byte for byte and did not fail.
   * - H5
     - No hash of run 14's final DEF was recorded, so a 1.3.1 rebuild that
       differed would go unseen.
     - medium
     - 1.3 is rebuilt from dcc44b9 at run 14's thread count, and the SHA-256
       of its DEF, GDS content and models is recorded.
     - ``make same-layout`` and run 16, equal to run 14's own files. The
       1.3.1 layout differs by the seam keep-out of H1, as run 17 records.

Findings on release 1.4
=======================

The plan of the macro clock gates and the idle gate was read for faults
before the RTL was changed. The findings are listed below with the test or
run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by (run, passed)
   * - P1
     - A kernel-store write in cycle W starts a scale refetch whose staged
       words land at W+4 to W+7, while the group reads as fetched from W+5
       to W+8. A gate that closes 3 cycles after a load ending with a
       scale-changing kernel packet leaves staged words stale, and START then
       skips the refetch, so six output channels are requantized with the
       previous block's scales. The locked bench loads kernel packets first
       and waits long enough, so it cannot see this.
     - high
     - The scale prefetch, its staged scales and their fetch control stay on
       ``clk``, and the gate stays open while a load packet is open or the
       weight store is not quiet (refetch running or a read in flight), plus
       the hold-off of 8 cycles, so the kernel banks are read only in open
       cycles.
     - Idle bench, cases scale_refetch and scale_landed; gate check (every
       chip enable 0 in closed cycles) in ``make bench-idle`` and
       ``make bench-internal``
   * - P2
     - The ICGx1 of the existing wrapper, driving a macro clock pin of about
       27 fF, gives about 385 ps of slew at SS and 237 ps at TT against the
       sign-off's 60 ps clock-pin slew, so all 18 pins would fail, and its
       enable would lose about 196 ps. The tree script hangs macro pins only
       on ungated leaves and stops on a gated pin.
     - medium
     - The cell is the wrapper's parameter, ICGx5 in SLVT. The gate takes the
       hang buffer's place and the tree script hangs the gate's clock input
       below the net it had. The enable paths of 1.3.1 were sorted first.
     - First clock tree (run 24): clock-pin slew at most 47.1 ps at SS, gate
       enables at least 35.3 ps; the sign-off's electrical and slack checks
   * - P3
     - The RTL reads ``pp_ram`` on every second channel of every output group
       and each kernel bank 288 of 512 cycles, so the mean duty is 22.4%,
       not 18.6%, and the workload estimate about 77 mW.
     - low
     - Duty and estimate corrected. The 85 mW goal keeps about 8 mW of
       margin, and the IR sweep uses the gated activity.
     - Sign-off power goal and ``make ir-sweep``
   * - P4
     - ``take`` is combinational from ``cfg_valid`` and writes the bank and
       issue flags, ``ingress_active`` and the ingress counters at the next
       edge. A gate opened by a registered strip start opens one edge later,
       so those writes would be lost and ``n_tready`` and pass-through behind
       the first activation beat would stop for good.
     - medium
     - The take and all state that it writes stay on ``clk``. The enable
       rises on ``cfg_valid`` at the edge at which the take writes, so the
       strip units see their first edge one cycle later, before their first
       write.
     - Idle bench, cases start_cfg and start_row (START and first row in the
       first closed cycle)
   * - P5
     - "No gated unit is read while closed" fails in every idle cycle,
       because free-running logic reads ``out_valid``, ``out_last``,
       ``strip_done`` and ``bank_busy`` of gated units, and narrowed until it
       passes it checks nothing.
     - medium
     - Per closed cycle: no strobe into a gated unit (``alloc``,
       ``result_valid``, ``job_valid``, ``step_valid``, ``load_grant``,
       ``act_write``), and every output read by free-running logic at its
       idle value (``out_valid``, ``strip_done``, both ``bank_busy``, the 18
       chip enables).
     - ``tb/rbe_gate_check.sv`` in ``make bench-internal`` (12 runs) and
       ``make bench-idle``; seen to fail with the busy term left
       out and with the quiet term and hold-off left out
