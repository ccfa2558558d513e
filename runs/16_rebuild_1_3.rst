.. ------------------------------------------------------------------------------
.. 16_rebuild_1_3.rst    Rebuild of release 1.3 with recorded hashes
.. ------------------------------------------------------------------------------

==============================================
Run 16: rebuild of release 1.3 with its hashes
==============================================

Run 16 rebuilt release 1.3 from a clean clone of its design commit dcc44b9,
with an empty build folder and an empty HOME, by ``make layout views`` at
the thread count of run 14 (8 threads for synthesis and layout). It took
906 s. Run 14 recorded no hash of its final DEF and its build folder is
gone, so these hashes stand for the 1.3 views that the chip holds. They are
committed in ``flow/release_1_3.sha256``, and ``make same-layout`` holds a
build to them.

1. Hashes
=========

The SHA-256 of each file is listed below. The GDS stream carries the time
at which it was written, in its library and structure headers, so its hash
is taken with those dates cleared (``scripts/gds_digest.py``).

================  ================================================================
File              SHA-256
================  ================================================================
``final.def``     c2c70a17941a945d43891d9b928ac95ab54347c49baa59afe449382168ed0380
``final.gds``     309633eb7e68e370910d6c51e34291d44f9845458cfcf068b6cd7bbe9dd74018
``rbe_SS.lib``    dc14729f6411491e926a62a27ef658c8c1ab41bfb0475ac4ed9dbb9e9dcfc31a
``rbe_TT.lib``    4708e81b2d21009b922f126643563b87b5e87081822cabb7d5886c14e3b03920
``rbe_FF.lib``    5ed507ace954025e61a278b95ba38bdc5073dc5f9b10e77bebf705dff7a2750b
``rbe.lef``       facc8a22c35ae9a310b5615b8ccac8d0a076a7119fc376f58a25ff6e07c20a4c
``rbe_SS.spef``   63adf38f8ad59b8ba5ba93cf1ce2fe2a21e8bb2f01f6e25e0026f28003b2e1c7
``rbe_TT.spef``   93f36853d2ebf060918362b3bb90a76e70cb33e796d2f87af7df20906bb491f5
``rbe_FF.spef``   8c4935c9bc43d113db8082d09804b6fc5ff756f9418837e59e7384751b98dedd
``rbe.v``         b50d8da1f0be79b1acf6259ebd09cd9a8214419fd629dc992dd05dbff4864c56
================  ================================================================

2. Repeats
==========

The same layout came out of four more builds of the same commit in other
build folders on this machine, each with 8 threads: every final DEF had the
hash above and every GDS the same content. The raw hashes of the GDS files
differed (51f7dcfc… for the clean clone, 34008b64… for another build), by
their dates only. ``make same-layout`` was seen to fail once on a changed
DEF hash (``final.def DIFFERS``), and ``scripts/gds_digest.py`` fails on a
GDS cut off after 100 bytes (``bad record length 14 at byte 90``).

3. Run 14's own files
=====================

Run 14's build folder was found on the machine after all, in the folder of
the clean clone that ran it. Its final DEF, GDS content, func models and
abstract have the hashes above, so the rebuild is the layout that run 14
signed off, and not only one of the same commit. Its sign-off report also
names, in its marker list, the 15 rules that stock blocks break too (see the
full-die deck run). Its parasitics and netlist have the hashes above too.

4. Not checked
==============

The rebuild's sign-off figures were not taken again here.
