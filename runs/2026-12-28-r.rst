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

3. Timing of 6_final
====================

``signoff run signoff/kavehlo_sar.toml --only timing -D layout=6_final
--out build/signoff/timing_r`` timed ``6_final`` with the sign-off's own
extraction, one corner a session. Its groups printed their verdicts
about 27 minutes in, and it then went on with a further step of its own
that had not ended 75 minutes in, so its last line is not given here. Its slack, corners and
parasitics groups passed (42, 11 and 3 items), and electrical failed on
one item in each mode: the two slew pins below, the same in func and
shift mode. In shift mode the worst setup is +627.0 ps at SS and the worst
hold +3.1 ps at FF (+8.1 ps at SS). The func figures below are read from
its ``setup.rpt``, ``hold.rpt`` and ``max_slew.rpt``.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1585 s
   PASS  parasitics   3 of 3 items passed, 1590 s
   PASS  slack        42 of 42 items passed, 1597 s
   PASS  corners      11 of 11 items passed, 1597 s

.. table:: Func mode on 6_final, sign-off timing

   ==========  ==============  ==============  ===============================
   Corner      Worst setup     Worst hold      Max slew (320 ps)
   ==========  ==============  ==============  ===============================
   SS          +19.9 ps        +28.7 ps        2 pins over, 354.0 ps the worst
   TT          +112.5 ps       +14.9 ps        met, 245.3 ps the worst
   FF          +151.9 ps       +3.1 ps         met, 250.2 ps the worst
   ==========  ==============  ==============  ===============================

.. code-block:: text

   0.0199 Endpoint: g_client[2].u_client_acc/g_bank[0].g_row[2].u_gate/u_icg_clone1
          Startpoint: u_xbar/xb_block[546]$_DFF_P_                                     setup, SS
   0.0031 Endpoint: g_deskew[3].u_deskew/g_header[46].header_entry[5]$_DFF_P_          hold, FF
   g_deskew[0].u_deskew/u_sram/hold_func_329016850/A    0.320000    0.354020   -0.034020 (VIOLATED)
   g_deskew[0].u_deskew/_7061_/Y                        0.320000    0.351113   -0.031113 (VIOLATED)

Before any ECO the block already has +19.9 ps of ``core_clk`` setup at SS,
against +5.1 ps on the measured values of global route and the target of
+10 ps of finding E2, and the worst endpoint is the one of global route.
The only func violation is the slew of one net in ``g_deskew[0]``: the
gate ``_7061_`` drives a hold buffer ahead of the deskew SRAM at 351 to
354 ps.

``make gate-slew-correlation`` on ``6_final`` with ``6_final.spef``:
one clock gate has a load over 60 ps at SS on extraction, the ``ICGx8DC``
at the top of the ladder that global route named (``g_client[0]`` bank 0
row 0 clone 3, 17 registers over 40.7 um, 60.7 ps at SS, 53.4 ps at FF);
every other gate is at 58.3 ps or less.

4. ECO repair session
=====================

``make build/kavehlo_sar/6_eco_placed.odb THREADS=4`` ran the ECO stage's
listing and repair sessions on this ``6_final`` with the margin of
``4633da5`` (30 ps), in about 19 minutes, and wrote ``6_eco_placed.odb``. Its
route session, which routes every signal wire again, has not run.

.. code-block:: text

   clock gates over 60.0 ps at SS: 1, sized up: {ICGx8DC to ICGx8DC} 1
   func setup: 0 violating endpoints
   func hold: 0 violating endpoints
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0094] Found 12 endpoints with setup violations.
   [INFO RSZ-0051] Resized 25 instances: 1 up, 0 up match, 0 down, 24 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO cells: 2 added, 25 resized, 0 removed, 27 moved or new
   ECO nets: 65 to reroute
   worst slack max 31.2
   worst slack min 5.9
   leftover: clock-pin slew behind g_client\[0\].u_client_acc/g_bank\[0\].g_row\[0\].u_gate/u_icg_clone3

The one gate over 60 ps at SS is already the largest of the ladder, so
the stage sized no gate and lists it as left over. The 12 setup endpoints
are those under the 30 ps margin, and the repair is 27 cells on 65 nets.

5. Still to come
================

The ECO stage's route session, which routes every signal wire again from
the guides (finding D14); on this machine it is expected to take about as
long as this detailed route, for 65 changed nets. Then ``make signoff``
with the record, views, reports, integration run and the release run.
The gate at the top of the ladder needs its clone split (finding E3).
