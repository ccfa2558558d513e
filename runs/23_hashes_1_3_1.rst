.. ------------------------------------------------------------------------------
.. 23_hashes_1_3_1.rst    Rebuild of release 1.3.1 with its full hashes
.. ------------------------------------------------------------------------------

==================================================
Run 23: rebuild of release 1.3.1 with its hashes
==================================================

Run 23 rebuilt release 1.3.1 from a clean clone of its design commit
d940db9, with an empty build folder, by ``make layout views`` at the thread
count of run 20 (8 threads for synthesis and layout). It took 1,017 s on a
machine shared with other work. Run 20 gave its final DEF and GDS content
only in part, and its build folder is not on this machine, so the full
hashes of this rebuild are committed in ``flow/release_1_3_1.sha256``
before the layout of release 1.4 replaces it. ``make same-layout
SAME_LAYOUT_REFERENCE=flow/release_1_3_1.sha256`` holds a build to them.

1. Hashes
=========

The final DEF and the GDS content begin with the digits that run 20
recorded (178a4b011bbc8a199cf5… and cd4510dfb3e262623d15…), so the rebuild
is the layout that run 20 signed off. The six Liberty models, the abstract,
the parasitics and the netlist come from that layout by the same writer in
sessions of one corner each. The GDS hash is taken with its dates cleared
(``scripts/gds_digest.py``).

======================  ================================================================
File                    SHA-256
======================  ================================================================
``final.def``           178a4b011bbc8a199cf525aee0ae8698a9f242d27ad52cfad1fcd91db526766e
``final.gds``           cd4510dfb3e262623d15910dbde8d6f4c5bc9047ddce8df15a417cadbf3fd5ce
``rbe_SS.lib``          66e04f8b1f4d09bda2f1c77c33f10738cd46e6d34e3d49e5b7a7aeea216561c9
``rbe_TT.lib``          cd07e0cb26ca4995b3d624ef2b6725059e3a5814d12dda9fd56ae879954afc11
``rbe_FF.lib``          8a012e5c3f08dd52ed265ed6c45998ba415a0fad2724dd593ed2ec8d1b603ca9
``rbe_shift_SS.lib``    2798f181778ddaf6909861c0e077957d7a2cb240326ad8fbf8c2e14727eafc79
``rbe_shift_TT.lib``    8ac4bb1deb293eb0cdc46432e1f8b3cbc08843d305274f67d4c3e064fece7f16
``rbe_shift_FF.lib``    b55742c11c41ddff86e30de331da8e79656e363b3482a57a0bce0e9aad6d0595
``rbe.lef``             facc8a22c35ae9a310b5615b8ccac8d0a076a7119fc376f58a25ff6e07c20a4c
``rbe_SS.spef``         2565a61011443fa8bfa30c9442d3136160019dae03a1d614e4937886018ef494
``rbe_TT.spef``         99563872728976f0528f915259d905ea7838f20501f6eb9a9d70accda5cd7ea1
``rbe_FF.spef``         c7710174f46c7bc72dd81709a9a215a44d6968d2407a06aba2a2cfa521e797eb
``rbe.v``               85c36ce594e45596717b8f06a3a71d86027ff83e47d6fa2458c939e8838ec97f
======================  ================================================================

The abstract is the same file as that of release 1.3 (run 16), because the
outline, pins and straps did not change.

2. Chip-enable slack of the release layout
==========================================

The same rebuild gave the setup slack of the 18 macro enable terms at SS
(``scripts/enable_paths.tcl``, committed constraints, propagated clocks),
which release 1.4 needs before its macro clock gates take about 30 to 45 ps
from each. The least slack is listed below.

==============================  ==========  ==============================
Enable pin                      Slack (ps)  Start
==============================  ==========  ==============================
``dwk_bank[0]`` ``ce_in``       15.7        pointwise channel counter
``dwk_bank[1]`` ``ce_in``       24.5        pointwise channel counter
``res_bank[2]`` ``ce_in``       101.8       ingress pixel counter
``lb_bank[6]`` ``ce_in``        110.7       ingress pixel counter
``res_bank[3]`` ``ce_in``       112.7       pointwise loop state
others                          115 to 303
==============================  ==========  ==============================

The two kernel-bank enables run from the pointwise loop through the scale
prefetch's target and fetch logic (about 480 ps of logic), so they get
their advance term from a register set one cycle earlier in release 1.4.

3. Not checked
==============

The rebuild's files were not compared with run 20's own files, which are
gone. A second rebuild of d940db9 was not run in this session.
