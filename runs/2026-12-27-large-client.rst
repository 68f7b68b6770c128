===================================================================
2026-12-27-large-client: large_client at four to eight clients
===================================================================

This record holds the testbench runs of ``large_client`` (specification,
section 8.2) that showed the loss of blocks at seven and eight clients on
the RTL of release 1.0, and the runs on the RTL whose sizes follow
``NUM_CLIENTS`` (commits ``b5697cb`` and ``ce159e9``). No layout run belongs
to it: at four clients the changed RTL synthesizes to the netlist of
release 1.0 byte for byte (``1_synth.v`` MD5 ``66cbe15a0c42db09d2d8bedddaa12d9b``).

1. RTL of release 1.0
=====================

``make client-counts`` (60 runs: four to eight clients, cases a to d, seeds
1 to 3, 45 us each), with the bench of commits ``424b766`` and ``5bc229e``
compiled against the RTL of release 1.0.

On the RTL of release 1.0 every run of ``make client-counts`` at four to six clients passes, and
every run at eight fails. The first loss at eight clients is seen 9.3 to
12.4 us into the run, and at 27.5 us with seed 1 of case b. At seven
clients three of the twelve runs lose blocks, at 10.3 us (case d, seed 2)
and about 26 us (case b, seed 1, and case c, seed 2). Every loss is in the
large client. In the runs of cases a and b at eight clients over 100 us
(seeds 1 and 2), ``CLIENT_OVERFLOW`` stops at 16 and 11 blocks, which are
the blocks that the scoreboard finds missing (12 and 8) and the idles among
them, which it counts as deleted (4 and 3). The first losses of case a,
seed 1, are below.

.. code-block:: text

   BENCH FAIL 9944.585 ns: client 1: 2 blocks missing after 14297 blocks, from
     1_10004f4eabbbefe0 sent at 9852.0 ns in column 6153, before 1_10004f50740ce37e
   BENCH FAIL 10065.130 ns: client 1: CLIENT_OVERFLOW 2 at 10.07 us
   client 1: CLIENT_OVERFLOW 3 at 11.06 us
   client 1: CLIENT_OVERFLOW 16 at 14.06 us
   client 1: CLIENT_FILL 16 to 23 words after 10.0 us, last underflow at 2049.4 ns,
     reads within 1.31 words of the rate
   large_client: 30.1% idle blocks sent; group rate 3125.00 Mblock/s, sent 3125.01,
     delivered 3118.59, delivered or in flight 3124.85 over 98.3 us
   client 1: 63944 words, 177996 blocks, 4 deleted, 96 inserted, 1164 underflows
   client 1: 12 blocks missing

2. RTL with sizes by client count
=================================

``make client-counts CI_JOBS=4`` on the merged tree of the sizes change and
its bench: all 60 runs end in ``BENCH PASS``, in 16 min 25 s of wall time
and 53 min of CPU. ``make client-counts-ci`` (8 runs over 16 us) passes on
the same tree, and so did the CI run of ``.ci/run`` from a clean clone of
``9b94e17`` (README, section 3).

.. table:: make client-counts on the fixed RTL

   =======  =====  ======  ================  ===============
   Clients  Cases  Seeds   Runs that pass    Wall time a run
   =======  =====  ======  ================  ===============
   4        a-d    1-3     12 of 12          32 to 40 s
   5        a-d    1-3     12 of 12          36 to 45 s
   6        a-d    1-3     12 of 12          39 to 49 s
   7        a-d    1-3     12 of 12          41 to 51 s
   8        a-d    1-3     12 of 12          40 to 59 s
   =======  =====  ======  ================  ===============
