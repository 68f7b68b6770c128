==================================================================
2026-12-28-r: detailed route and final stage of record q's block
==================================================================

The block of record q (the release 1.1 flow, ``7_grt.odb`` of that
record, stamp unchanged) went on from its global route in the same build
folder: ``make build/kavehlo_sar/7_route.odb THREADS=4`` (detailed route
at its fixed 6 threads), then ``make build/kavehlo_sar/6_final.spef
THREADS=4`` (filler, ``6_final`` and OpenRCX extraction). No flow
file changed against record q, and every stage before the detailed route
kept its database.

1. Detailed route
=================

The detailed route ended with no violation after eight passes and wrote
``7_route.odb``. Its first two passes gave record q's counts exactly
(42,198 and 6,879), so on one global route the router repeats. The
machine is an Intel Xeon at 2.00 GHz with 15 cores (``/proc/cpuinfo``),
and nothing else ran beside the router.

.. table:: Detailed route passes

   ====  ===========  ============  ==========
   Pass  Violations   Wall time     CPU time
   ====  ===========  ============  ==========
   1     42,198       54 min 46 s   5 h 18 min
   2     6,879        1 h 11 min    6 h 53 min
   3     5,194        44 min 31 s   4 h 17 min
   4     285          23 min 58 s   2 h 15 min
   5     10           3 min 7 s     16 min
   6     2            16 s          20 s
   7     2            0 s           0 s
   8     0            1 min 12 s    6 min 33 s
   ====  ===========  ============  ==========

.. code-block:: text

   [INFO DRT-0267] cpu time = 19:06:06, elapsed time = 03:19:23, memory = 39469.16 (MB), peak = 42953.90 (MB)
   Total wire length = 1053904 um.
   Total number of vias = 1318874.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Design area 30914 um^2 61% utilization.

The stage took 3 h 44 min from start to ``7_route.odb``: 20 min of pin
access, 3 h 19 min of routing and the rest in loading and writing. Record
o's detailed route took 1 h 36 min on an earlier machine, and the synthesis
of record q took 5 min 23 s here against 2 min 7 s there, so the machine,
not the block, accounts for most of the difference; the passes of the two
records have not been compared one by one.

2. Final stage and extraction
=============================

``6_final.odb`` (603,037 filler instances), ``6_final.def``,
``6_final.v`` and ``6_final.spef`` (106,113 signal nets extracted) were
written in about 5 minutes. The GDS of ``6_final`` was not made. The picture shows ``6_final.odb``.

.. image:: 2026-12-28-r.png
   :width: 480

3. Still to come
================

Timing of ``6_final`` with extracted parasitics, the clock gate load slew
against extraction (``make gate-slew-correlation``), the ECO stage and its
setup margin, ``make signoff`` with the record, views, reports,
integration run and the release run. On this machine the ECO stage's
reroute of every signal wire is expected to take about as long as this
detailed route.
