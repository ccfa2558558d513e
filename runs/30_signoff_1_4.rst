.. ------------------------------------------------------------------------------
.. 30_signoff_1_4.rst    One-command sign-off of release 1.4 with every own check
.. ------------------------------------------------------------------------------

==============================================================
Run 30: one-command sign-off of release 1.4, every own check
==============================================================

Run 30 ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` as one
command from a clean clone of commit e5a6d87, with the locked limits beside
it, an empty build folder and an empty HOME. The design, constraint and
flow files of that commit are those of e776406 (run 29); the commits between
change the full-die deck's judge and documents only. It took 7,981 s
(133 min), beside a CI run for its first 45 minutes and the deck runs of
run 32 throughout.

1. Layout
=========

The rebuilt layout equals that of runs 26 and 29: final DEF SHA-256
908252bcf2c7…, GDS content d2f59a88afa4… (dates cleared), the six Liberty
models, the abstract and the netlist have the same hashes as run 29's build.

2. Own checks
=============

All 18 own checks passed (own checks: 18 passed, 0 failed)::

    ir_sweep: 8 offsets of .../build/rbe/final.def, 4 runs at a time with -j 2
    Worst VDD: offset 18.88 um, 1.1119 % (7.01 mV) at clkbuf_0_clk (3.942, 80.19)
    Worst VSS: offset 9.04 um, 0.9011 % (5.68 mV) at clkbuf_leaf_110__020761_ (230.796, 83.7)
    check-clock: skew 34.2 ps (limit 60), arrivals 216.6 to 250.8 ps
    check-vt: SLVT share 14.2 % (limit 32 %)
    column-timing: worst setup slack 119.6 ps, u_upper/s_tvalid to u_lower/n_tvalid
    column-timing: worst hold slack 20.2 ps, u_upper/s_tuser[5] to u_lower/n_tuser[5]
    check-insertion: func SS clk  max rise: ... model  259.99 ps, layout  260.06 ps
        (res_bank[1].u_sram.u_macro/clk), difference  -0.07 ps (limit 0.50) pass
    power: total 31.545 mW, limit 38.000 mW, PASS
    lbuf_bank_hold   lbuf_bank_hold           pass   281 s

The longest own checks were the IR sweep (3,864 s), power-idle (1,448 s),
check-seam (1,296 s) and check-sdc (950 s).

3. Sign-off
===========

The sign-off gave SIGNOFF PASS with 28 checks passed and the goals of a
period of at most 0.666 ns and a workload power of at most 85 mW met::

    figures: bench_lane_cycles_per_pixel=512 synth_cells=74954 die_area_um2=38323
      core_area_um2=36280 cell_area_um2=14273 wire_length_um=5.5656e+05 power_mw=69.956
      period_ns=0.666 setup_slack_ns=0.018824 hold_slack_ns=0.009236 timed_endpoints=79369 ...
    SIGNOFF PASS rbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 18 passed, 0 failed; sign-off: pass

The figures written to ``runs/signoff.csv`` equal run 26's. The mutant check
passed with three survivors, the same three as run 26:

- survivor 9, ``u_idle.hold_count[0]`` stuck at 0 (the idle gate closes one
  cycle early): the sign-off's bench cannot see it at the ports; the
  project's gate check in ``make bench-idle`` fails on it in a scratch copy
  (run 29's session).
- survivor 15, the ``group_written`` mutant of ``rbe_pp``, proved equivalent
  in mode func by the proof pp_shadow of ``make mutant-proofs``.
- survivor 31, ``u_lbuf.request_bank[3]`` stuck at 0, proved equivalent in
  mode func by the proof lbuf_bank_hold.

The sign-off's DRC check ran on 77 of the die's 384 windows and found
51,719 markers in the 17 rules that stock blocks break too, none in another.

4. Against release 1.3.1
========================

The figures of run 30 against run 20. The power groups were split by
``scripts/power_groups.py`` from run 26's power report; run 30's total is
the same 69.956 mW on the same layout and workload run, and its groups were
not split again.

======================================  ================  ================
Figure                                  Run 20 (1.3.1)    Run 30 (1.4)
======================================  ================  ================
Power at SS, workload (est.)            133.7 mW          69.96 mW
Clock network (run 26's split)          8.18 mW           6.95 mW
Sequential (run 26's split)             15.15 mW          14.22 mW
Combinational (run 26's split)          10.25 mW          10.21 mW
Macro (run 26's split)                  100.11 mW         38.57 mW
Idle power, power-idle (est.)           119.1 mW          31.545 mW
Setup slack at SS                       +14.4 ps          +18.8 ps
Hold slack at FF                        +9.4 ps           +9.2 ps
Insertion delay, check-clock            252.5 ps          269.8 ps
Skew, check-clock                       24.3 ps           34.2 ps
IR drop, VDD and VSS (est.)             1.7495, 1.3410 %  1.1119, 0.9011 %
SLVT share                              17.1 %            14.2 %
Synthesized cells                       75,593            74,954
Cell area                               14,280.9 µm²      14,272.5 µm²
======================================  ================  ================

5. Not run here
===============

The release bars were run on this layout in run 31. The kit's deck over the
whole die is run 32.
