.. ------------------------------------------------------------------------------
.. runs.rst    Table of the decisive layout and sign-off runs
.. ------------------------------------------------------------------------------

==========
Run record
==========

Each run that decided something is listed below with the stage it reached
and its main figures, and each has a short record of its own. Slack figures
are at SS with 5% OCV and 20 ps setup uncertainty (hold at FF with 8 ps)
unless the record says otherwise. A dash means the stage was not reached or
the figure was not measured.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 9 9 9 9 8 16

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
   * - 01
     - f3859c6
     - placement
     - +25.2
     - 0
     - --
     - 0
     - --
     - 22,943 synthesized
   * - 02
     - c375110
     - GDS, full sign-off
     - +16.1
     - 0
     - +3.0
     - 0
     - 0 router, 499 deck
     - 14,037 cells, 11,470 macros
   * - 03
     - 8dc5061
     - GDS, views, full sign-off
     - +21.0
     - 0
     - +9.6
     - 0
     - 0 router, 0 deck
     - 14,149 cells, 11,470 macros
   * - 04
     - 8dc5061
     - SIGNOFF PASS on the run 03 layout
     - +21.0
     - 0
     - +9.6
     - 0
     - 0 router, 0 deck
     - 14,149 cells, 11,470 macros

   * - 05
     - 7801353
     - GDS, views, full sign-off, SIGNOFF PASS
     - +22.4
     - 0
     - +3.2
     - 0
     - 0 router, 0 deck
     - 14,083 cells, 11,470 macros
   * - 06
     - a7b2f65
     - make signoff from a clean checkout, SIGNOFF PASS, check-sdc failed
     - +22.4
     - 0
     - +3.2
     - 0
     - 0 router, 0 deck
     - 14,083 cells, 11,470 macros
   * - 07
     - 233a95a
     - make signoff from a clean checkout, SIGNOFF PASS, 12 of 12 own checks;
       signs off release 1.0
     - +22.4
     - 0
     - +3.2
     - 0
     - 0 router, 0 deck
     - 14,083 cells, 11,470 macros
   * - 08
     - 47ea5db
     - make signoff from a clean checkout with ``--release``, locked limits
       compared, SIGNOFF PASS, 12 of 12 own checks
     - +22.4
     - 0
     - +3.2
     - 0
     - 0 router, 0 deck
     - 14,083 cells, 11,470 macros
   * - 09
     - 860121f
     - make signoff from a clean checkout at the 159.84 µm outline, locked
       limits compared, SIGNOFF PASS, 12 of 12 own checks with the IR sweep;
       signs off release 1.1
     - +18.4
     - 0
     - +9.6
     - 0
     - 0 router, 0 deck
     - 14,183 cells, 11,470 macros
   * - 10
     - 0039fd0
     - sign-off alone with ``--release`` on the run 09 layout, record
       compared, SIGNOFF PASS
     - +18.4
     - 0
     - +9.6
     - 0
     - 0 router, 0 deck
     - 14,183 cells, 11,470 macros
   * - 11
     - 2dcc4d1
     - make signoff from a clean checkout: 1.1 rebuilt, the release 1.2 ECO
       on it, frozen and locked limits compared, SIGNOFF PASS, 13 of 14 own
       checks (arc comparison with 1.1 missed); signs off release 1.2
     - +18.4
     - 0
     - +9.6
     - 0
     - 0 router, 0 deck
     - 14,207 cells, 11,470 macros
   * - 12
     - 9d0fbb0
     - sign-off alone with ``--release`` on the run 11 layout, record
       compared, SIGNOFF PASS
     - +18.4
     - 0
     - +9.6
     - 0
     - 0 router, 0 deck
     - 14,207 cells, 11,470 macros
   * - 13
     - d2fde2c
     - first layout of release 1.3 at 0.666 ns, GDS; sign-off slack,
       electrical and clocks only, IR sweep
     - +16.9
     - 0
     - +9.7
     - 0
     - 0 router
     - 23,071 synthesized
   * - 14
     - dcc44b9
     - make signoff from a clean checkout at 0.666 ns, 15 of 15 (14 own
       checks, SIGNOFF PASS); signs off release 1.3
     - +16.9
     - 0
     - +9.7
     - 0
     - 0 router, 0 deck
     - 14,271 cells, 11,470 macros
   * - 15
     - 36237f9
     - sign-off alone with ``--release`` on the run 14 layout, record
       compared, SIGNOFF PASS
     - +16.9
     - 0
     - +9.7
     - 0
     - 0 router, 0 deck
     - 14,271 cells, 11,470 macros
   * - 16
     - dcc44b9
     - rebuild of release 1.3 to GDS and views, hashes recorded, equal to
       run 14's files
     - --
     - --
     - --
     - 0
     - 0 router
     - 14,271 cells, 11,470 macros
   * - 17
     - 2f64e2a
     - seam check of two merged instances, failed on 1.3; router keep-out
       of 1 µm at the north and south edges, layout to GDS
     - +8.9 flow
     - 0
     - +9.6 flow
     - 0
     - 0 router, 0 only in the seam band
     - --
   * - 18
     - 5a1ec47
     - first shift models on the 1.3 layout, check-views in both modes,
       check-insertion (failed), hand-off constraints at 0.00 ps
     - --
     - --
     - --
     - --
     - --
     - --
   * - 19
     - b6a81e2
     - mutant proofs (5 passed) and the bank check (12 runs) on the RTL
     - --
     - --
     - --
     - --
     - --
     - --
   * - 20
     - d940db9
     - ``make signoff`` from a clean checkout, 16 of 17 own checks
       (check-insertion a listed miss), SIGNOFF PASS
     - +14.4
     - 0
     - +9.4
     - 0
     - 0 router, 0 deck
     - 14,281 cells, 11,470 macros
   * - 21
     - f7d1d83
     - kit's deck over the whole die, killed for memory in ACTIVE.LUP.1
     - --
     - --
     - --
     - --
     - not counted
     - --
   * - 22
     - 2989178
     - sign-off alone with ``--release`` on the run 20 layout, record
       compared, SIGNOFF PASS
     - +14.4
     - 0
     - +9.4
     - 0
     - 0 router, 0 deck
     - 14,281 cells, 11,470 macros
   * - 23
     - d940db9
     - ``make layout views`` from a clean clone, hashes of release 1.3.1
     - +14.4
     - 0
     - +9.4
     - 0
     - 0 router
     - 14,281 cells, 11,470 macros
   * - 24
     - 0c07e04
     - GDS and views, first layout with the macro and idle gates; power by
       group, sign-off with ``--only`` timing, power, crossings, structure
     - +20.2
     - 0
     - +9.7
     - 0
     - 0 router
     - 70.6 mW workload, 31.8 mW idle (est.)
   * - 25
     - 85b5cc8
     - macro gates on ``strip_clk``; ungated-leaf trial stopped at global
       route (81.7 ps skew); ECO keeps the port cells
     - +5.2 (flow)
     - 0
     - +9.5 (flow)
     - 0
     - 0 router
     - --
   * - 26
     - 5c0d9f8
     - ``make signoff`` from a clean checkout, SIGNOFF PASS, 16 of 18 own
       checks (IR feed points and the former insertion check failed)
     - +18.8
     - 0
     - +9.2
     - 0
     - 0 router, 0 deck
     - 14,273 cells, 11,470 macros
   * - 27
     - 5cfd007
     - check-insertion on the model writer's rule, on the 1.3.1 views of run
       23 and the 1.4 views of run 25
     - --
     - --
     - --
     - --
     - --
     - --
   * - 28
     - fbed253
     - kit's deck on the 1.3.1 GDS in bands of 20 µm with 31 µm borders, no
       band finished
     - --
     - --
     - --
     - --
     - not counted
     - --
   * - 29
     - e776406
     - ``make signoff`` from a clean checkout, same layout as run 26, 18 of
       18 own checks; sign-off command stopped unfinished
     - --
     - --
     - --
     - 0
     - 0 router
     - 14,273 cells, 11,470 macros
   * - 30
     - e5a6d87
     - ``make signoff`` from a clean checkout, same layout as run 26, 18 of
       18 own checks, SIGNOFF PASS
     - +18.8
     - 0
     - +9.2
     - 0
     - 0 router
     - 14,273 cells, 11,470 macros
   * - 31
     - 0bf35fb
     - release bars on run 30's layout, SIGNOFF PASS, release true
     - +18.8
     - 0
     - +9.2
     - 0
     - 0 router
     - 14,273 cells, 11,470 macros
   * - 32
     - dd45d30
     - kit's deck over the whole 1.4 GDS; latch-up rule by tap distance
     - --
     - --
     - --
     - --
     - LUP 0; rest not counted
     - --
   * - 34
     - 896d59d
     - RTL mends tested; trial layout to GDS, sign-off slack and electrical
       alone pass
     - +8.6
     - 0
     - +9.0
     - 0
     - 0 router
     - 75,204 synthesized
   * - 35
     - 3c0437f
     - make signoff from a clean checkout, stopped after the own checks:
       17 of 18, ir-sweep failed on the sources of the old offsets
     - +12.6 (flow)
     - 0
     - +9.8 (flow)
     - 0
     - 0 router
     - 75,208 synthesized
   * - 36
     - a578001
     - make signoff from a clean checkout, SIGNOFF PASS, 18 of 18 own
       checks; signs off release 1.4.1
     - +17.6
     - 0
     - +9.6
     - 0
     - 0 router
     - 14,208 cells, 11,470 macros
   * - 37
     - 0255351
     - kit's deck over the whole 1.4.1 GDS in flat tiles, without its
       latch-up rule; latch-up rule by tap distance
     - --
     - --
     - --
     - --
     - 335,296 deck, all in stock rules; LUP 0
     - --
   * - 38
     - 0255351
     - release bars on run 36's layout, SIGNOFF PASS, release true
     - +17.6
     - 0
     - +9.6
     - 0
     - 0 router
     - 14,208 cells, 11,470 macros

Records:

* `Run 01: trial netlist through placement <01_trial_placement.rst>`_
* `Run 02: first routed layout and first full sign-off <02_first_signoff.rst>`_
* `Run 03: full group period, grid repair and sign-off <03_period_and_grid.rst>`_
* `Run 04: sign-off of the run 03 layout <04_signoff_pass.rst>`_
* `Run 05: closure layout at the frozen outline <05_closure_layout.rst>`_
* `Run 06: one-command sign-off from a clean checkout <06_clean_signoff.rst>`_
* `Run 07: one-command sign-off of release 1.0 <07_release_signoff.rst>`_
* `Run 08: release sign-off with the locked limits <08_release_bars.rst>`_
* `Run 09: column-grid outline, sign-off of release 1.1 <09_release_1_1.rst>`_
* `Run 10: release bars on the release 1.1 layout <10_release_bars_1_1.rst>`_
* `Run 11: saturation events by functional ECO, sign-off of release 1.2 <11_release_1_2.rst>`_
* `Run 12: release bars on the release 1.2 layout <12_release_bars_1_2.rst>`_
* `Run 13: first layout of release 1.3 at 0.666 ns <13_first_layout_1_3.rst>`_
* `Run 14: sign-off of release 1.3, the 1.5 GHz grade <14_release_1_3.rst>`_
* `Run 15: release bars on the release 1.3 layout <15_release_bars_1_3.rst>`_
* `Run 16: rebuild of release 1.3 with its hashes <16_rebuild_1_3.rst>`_
* `Run 17: seam check and a router keep-out at the seam <17_seam_keepout.rst>`_
* `Run 18: first shift models and the model checks <18_shift_models.rst>`_
* `Run 19: mutant proofs and the bank priority check <19_function_checks.rst>`_
* `Run 20: sign-off of release 1.3.1 from a clean checkout <20_release_1_3_1.rst>`_
* `Run 21: kit's DRC deck over the whole die <21_drc_full_die.rst>`_
* `Run 22: release bars on the release 1.3.1 layout <22_release_bars_1_3_1.rst>`_
* `Run 23: rebuild of release 1.3.1 with its hashes <23_hashes_1_3_1.rst>`_
* `Run 24: first clock tree and routed power of release 1.4 <24_first_layout_1_4.rst>`_
* `Run 25: macro gates on the strip clock and the ECO fix <25_strip_clock_macros.rst>`_
* `Run 26: first clean-checkout sign-off of release 1.4 <26_first_signoff_1_4.rst>`_
* `Run 27: clock tree arcs of the models and the writer's rule <27_insertion_rule.rst>`_
* `Run 28: kit's DRC deck over the die in bands <28_drc_bands.rst>`_
* `Run 29: clean-checkout sign-off of release 1.4, fixed commit <29_signoff_1_4.rst>`_
* `Run 30: one-command sign-off of release 1.4, every own check <30_signoff_1_4.rst>`_
* `Run 31: release bars on the release 1.4 layout <31_release_bars_1_4.rst>`_
* `Run 32: kit's DRC deck over the whole die of 1.4 <32_drc_full_1_4.rst>`_
* `Run 33: kit's DRC deck over the whole die of 1.4 in tiles <33_drc_full_tiled.rst>`_
* `Run 34: benches and trial layouts of the RTL mends <34_rtl_mends_1_4.rst>`_
* `Run 35: first sign-off run of the mended RTL <35_signoff_3c0437f.rst>`_
* `Run 36: one-command sign-off of release 1.4.1 <36_release_1_4_1.rst>`_
* `Run 37: kit's DRC deck over the whole die of 1.4.1 <37_drc_full_1_4_1.rst>`_
* `Run 38: release bars on the release 1.4.1 layout <38_release_bars_1_4_1.rst>`_
