.. ------------------------------------------------------------------------------
.. 34_rtl_mends_1_4.rst    Benches and trial layouts of the 1.4 RTL mends
.. ------------------------------------------------------------------------------

====================================================
Run 34: benches and trial layouts of the RTL mends
====================================================

Run 34 tested four faults of the release 1.4 RTL (design commit e5a6d87)
and their mends, and laid the mended RTL out before the sign-off of run 35.
The machine had 15 cores and 47 GB.

1. Faults and mends
===================

The faults and the commits that mend them are listed below.

===================================  ==========================================  ========
Fault                                Mend                                        Commit
===================================  ==========================================  ========
A core reset clears the held status  a snapshot acts one ``pclk`` edge after     896d59d
snapshot while its request is seen   its capture and is dropped once CORE_RESET
at ``pclk``, so ABORTED can stay     has risen, so BUSY and PENDING from before
clear                                the fall decide ABORTED
The first read with CORE_RESET       BUSY and PENDING masked by the flag         896d59d
still shows BUSY or PENDING
The same read then shows neither     ABORTED read from its set condition as      3c0437f
BUSY nor ABORTED (0x0204)            well
A kernel write that restarts a       the tag is taken from ``issued_now``, the   896d59d
scale fetch under way tags the read  count that also forms the address
with the old count
The asynchronous APB reset gate      the gate drives ``pready`` alone; the       896d59d
forms the register enables           enables, the configuration and ID requests
                                     and ``irq`` take the sampled ``bus_ready``
===================================  ==========================================  ========

The third row was found by a probe of the first mend: 17 of 212 reads that
showed CORE_RESET read 0x0204 in the idle bench's core-reset run, seed 17.

2. Benches
==========

Each new test was run on the RTL of release 1.4, on the first mend and on
the final RTL. The RTL of the earlier trees was given to the targets from
scratch copies (``BENCH_RTL``, ``SKEW_RTL_DIR``).

=================================  ==========================  ======================  =========
Run                                Release 1.4                 896d59d                 3c0437f
=================================  ==========================  ======================  =========
``test=statusreset,seed=17``       FAIL, ABORTED clear after   FAIL, ABORTED clear in  pass
(``make bench-idle``)              8 of 60 resets, BUSY or     17 of 212 reads with
                                   PENDING in 14 of 212 reads  CORE_RESET
                                   with CORE_RESET
``test=scalewrite``                FAIL, all 12 rewrites, in   pass                    pass
                                   output channel 0 or 1 of
                                   the first pixel group
``make bench-skew``, seeds 1 to 4  FAIL, START cut 5 to 115    pass                    pass
                                   ps and CHAIN cut 5 to 105
                                   ps before the edge
=================================  ==========================  ======================  =========

On release 1.4 the core-reset run failed on seeds 1 to 20 (79 of 1,200
resets without ABORTED, every one of them without a pending START, each
reading 0x0200). The new ABORTED check failed on the first mend for seeds 1
to 10 (13 to 27 reads each). The first rewrite failed with::

    CASE scale_pair_224 FAIL: own beat 256: expected tlast 0 tuser 03 tdata 1b23e6d2cb1efe09, seen 0 03 1b23e6d2cb1efe08

On release 1.4 a START cut by ``presetn`` offered the skew bench's core
configurations that were never written, such as CIN 72, COUT 0, K 7, ROWS 1
(seed 2, 40 ps before the edge). ``make bench-skew`` on release 1.4 passed
with every delay at 0, so the drawn delays cause its fails, and it failed
again on the first mend with ``access_done`` formed from ``pready``. On the
final RTL, a START cut less than the drawn delay of ``bus_ready`` before the
edge is taken whole, and one cut earlier is withdrawn.

A snapshot now acts one ``pclk`` edge later than in release 1.4. A probe in
a scratch copy of the idle bench on the final RTL timed each DONE from the
first core event after the previous DONE to the set bit in STATUS: at most
107 ns over test=scalewrite with seeds 1 to 8 (13 strips each) and 105 ns
over five other runs, within the 120 ns that the Interface Specification
gives.

All nine idle runs and the port-only build passed on the final RTL.
``make function`` (lock, design, bench, coverage and mutants) passed on
896d59d and on 3c0437f in 255 s each, with the same three mutant survivors
as release 1.4 (9, 15 and 31).

3. Trial layouts
================

``make layout`` ran at 8 threads on release 1.4 (commit faa167b, for
comparison) and on the first mend; each took about 4 minutes. The final RTL
was laid out by run 35. The flow's figures (its own extraction) are below.

==============================  ============  ============  ============
Figure                          Release 1.4   896d59d       3c0437f
==============================  ============  ============  ============
Synthesized cells               74,971        75,204        75,208
Registers                       19,672        19,680        19,680
Overflow after global route     0             0             0
Setup slack at SS, ECO stage    +5.2 ps       +5.2 ps       +12.6 ps
Hold slack at FF, ECO stage     +9.5 ps       +9.4 ps       +9.8 ps
Router DRC markers              0             0             0
==============================  ============  ============  ============

The worst setup endpoints of the mended layouts are the chain's north input
stage (``u_chain.u_north.skid_data``) and the depthwise row sums, as in
release 1.4. No endpoint of the changed logic is near them: the ``pclk``
endpoints keep more than 4 ns. The sign-off's timing ran on the layout of
896d59d with ``signoff run --only slack,electrical`` in 265 s::

    PASS  electrical   13 of 13 items passed, 262 s
    PASS  slack        36 of 36 items passed, 264 s
    figures: period_ns=0.666 setup_slack_ns=0.008622 hold_slack_ns=0.009042

The layout of 896d59d was not signed off, because the ABORTED fault was
found before its sign-off finished. Its sign-off run was stopped during the
own checks.

.. image:: images/34_route.png
   :width: 600

The picture shows the routed layout of 896d59d. The layout of 3c0437f is
shown in run 35.
