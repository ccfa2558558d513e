.. ------------------------------------------------------------------------------
.. 19_function_checks.rst    Mutant proofs and the bank priority check
.. ------------------------------------------------------------------------------

=================================================
Run 19: mutant proofs and the bank priority check
=================================================

Run 19 ran ``make bench-internal`` and ``make mutant-proofs`` on commit
b6a81e2, the RTL of release 1.3 unchanged. It settled the two mutants that
survive the sign-off's bench, and gave the design review's case O3 an
assertion bound into the design. Both targets run in CI.

1. Bank priority of ingress
===========================

The bank check (``tb/rbe_bank_check.sv``) is bound into ``rbe`` beside the
saturation check and runs in every run of the internal bench. It requires
every window fetch and residual read to be served at its own address, an
ingress beat on a bank that is read in the same cycle to be held with its
data until it is taken, and every taken beat to write exactly its line
buffer bank and residual bank. All 12 runs passed, 11.0 s in all after a
build of about 140 s. The conflict counts are listed below.

=====================  ===========  ========  ==========
Run                    Line buffer  Residual  Beats held
=====================  ===========  ========  ==========
test=workload          28           0         4
test=shapes            91           0         13
test=paced             52           0         11
test=stall             14           0         2
test=passthru          21           0         3
test=b2b               21           4         4
test=corereset         85           0         12
test=apbreset          83           0         17
test=errors            172          0         22
test=arith             84           0         12
test=apb               50           4         8
test=scan              0            0         0
=====================  ===========  ========  ==========

With the priority inverted in a scratch copy of the RTL (ingress first on
both bank kinds), 11 of 12 runs failed, for example::

    test=workload  BENCH FAIL bank check: window fetch of line-buffer bank 2 at 00 not served (enable 1 write 1 address 64) (clk cycle 2461, 1639000 ps)

Six more faults in scratch copies (the sequencer ignoring a busy bank,
dropped beats, writes without a beat, rotated data, wrong bank, wrong
address) each failed on an assertion of the check. Residual conflicts are
rare: only test=b2b and test=apb meet one, a single beat that waits four
cycles. The check takes the requests from the design's own registers, so a
wrong bank or address in a request is left to the scoreboard.

2. Mutant proofs
================

``make mutant-proofs`` proves in mode func (``scan_en`` and ``scan_mode`` at
0, from reset) that the two surviving mutants change nothing observable.
The mutant texts are those of the sign-off's list: mutant 30 holds bit 3 of
``u_lbuf.request_bank`` at 0 in its hold path, and mutant 14 holds bit 0 of
the ``result_channel == 3'd7`` compare of ``u_pp.group_written`` at 1. All
five proofs ended in a k-induction proof (``DONE (PASS, rc=0)``):

==============  ================  =========
Run             Mutation          Time (s)
==============  ================  =========
lbuf_bank_hold  mutant 30         183
apb_kernel      none              1
issue_order     none              2
window_order    none              2
pp_shadow       mutant 14         3
==============  ================  =========

Mutant 30 is proved by a miter of ``rbe_lbuf`` against its mutant with every
input free. Mutant 14 is proved through the only reader of the flag, the
depthwise start, with the three proofs of the job order beneath it. That
chain rests on two assumptions that no run proves: both resets are asserted
at power-on with the core held until the APB side leaves reset, and the
configuration reaches the core whole across ``cfg_hold``. The link from the
configuration take to its valid was read from the RTL, not proved.

With the bank bit forced in the issuing path and with the group never
flagged written, the target failed (``2 passed, 2 failed``): the first proof
failed at step 7 and the second was undecided, which the target counts as a
failure.

3. Not checked
==============

Neither proof covers mode shift, in which ``scan_en`` opens the clock gates
and mutant 30 reaches the window registers. The sign-off's own mutant check
still reports the two mutants as survivors, because its bench sees only the
ports.
