==================================================================
2026-12-24-g: hold at its cause, framer outputs, route stages
==================================================================

The netlist is that of record 2026-12-24-f. This run changed the tree,
repair and route stages after reading the paths of record f's repaired and
globally routed database, and ran the flow from the tree through global
routing at 4 threads (global and detailed routing at their own counts).
The picture shows ``6_shift.odb``, drawn by ``make image`` with
``IMAGE_STAGE=6_shift``.

.. image:: 2026-12-24-g.png
   :width: 480

1. Framer outputs at global route
=================================

The worst path of record f at global route, ``fr_rsp_data[201]`` at
-268.8 ps, was read on the globally routed database of record f before any
repair. Its route was short, and its cells were not what the budget of
specification section 13.1 counts: nine ``BUFx2`` hold buffers stood
between the response register, its inverter, the port buffer and the pin.

.. code-block:: text

   85.2  clock_framer_3/Y (BUFx12_ASAP7_75t_SL)
  166.1  u_framer_port/fr_rsp_data[201]$_DFF_P_/QN
  268.1  u_framer_port/hold40069/Y (BUFx2_ASAP7_75t_R)    three buffers
  293.6  u_framer_port/_333_/Y (INVx1_ASAP7_75t_R)
  408.0  hold40071/Y (BUFx2_ASAP7_75t_R)                   three buffers
  437.0  output479/Y (BUFx2_ASAP7_75t_L)
  567.6  hold40073/Y (BUFx2_ASAP7_75t_R)                   three buffers
  574.8  fr_rsp_data[201] (out)
 -268.8  slack (VIOLATED)

The buffers came from ``repair_timing -hold`` in shift mode, which added
2,498 buffers, about 2,300 of them on the 256 response outputs. The shift
constraints time every output against the mean register arrival of
``scan_clk``, about 300 ps at SS, and the framer-port branch launches at
about 85 ps, so each output missed hold by about 100 ps. Meeting that hold
needs about 300 ps of delay at SS, and a functional output has only 306 ps
from the ``core_clk`` pin. The repair stage now leaves the framer outputs
out of shift-mode hold repair, and their shift-mode hold is an open item
(signoff/pending, specification section 13.1). The same read showed the
payload SRAM write data, the accumulators' read rows and levels and the
residue registers among the 621 failing endpoints, each with hold buffers
on its path.

2. Tree
=======

The leaf report of record f's tree showed the spread as geography, not as
one branch: every leaf lies six buffers deep, the earliest (265 to 272 ps at
SS) are write queue and accumulator gate clones in the east and the centre,
and the latest (329 to 345 ps) are deskew and accumulator clones of the west
band. The stage now delays every leaf that arrives more than 50 ps before
the late edge of the register window (the arrival that 0.5% of the
registers exceed), by up to three ``BUFx4``.

The first trial delayed 330 leaves with 334 buffers, but the skew rose to
88.4 ps with leaves at 362 ps near the north-west deskew pair. Two causes
were found in the chain report of one late leaf. The SRAMs, hung directly
on nets one level up to reach the early edge, loaded the trunk there; and a
buffer that drives registers and tree buffers counted as a leaf, so a delay
in front of it moved its whole subtree (``clock_leaf_delay_332`` in front
of ``clkbuf_5_11__f_core_clk_regs``). Each SRAM now hangs on a ``BUFx4``
tap of the tree net whose arrival suits the window's early edge, and only a
buffer that drives no tree buffer is a leaf.

.. table:: Core tree before repair, stage report

   ================================  =====  =====  =====  =====
   Run                               Min    Mean   Max    Skew
   ================================  =====  =====  =====  =====
   Record f, SS                      265.0  298.5  345.3  80.3
   Record f, FF                      184.2  215.6  257.2  73.0
   First trial, SS                   274.1  301.5  362.4  88.4
   This stage, SS                    278.8  306.5  346.4  67.6
   This stage, FF                    194.8  220.5  258.2  63.3
   ================================  =====  =====  =====  =====

The SRAM clock pins arrive 6.0 ps before to 21.3 ps after the window's
early edge of 281.9 ps, against 2.5 to 13.6 ps after the register mean in
record f. The lane trees, ``hclk`` and the framer-port branch are as in
record f. The latest leaves are now free-register leaves of the west band
(341.9 to 343.7 ps) and one write queue clone at the north edge (345.2 ps),
and the plan of 60 ps is missed by 7.6 ps.

3. Repair
=========

The hold step counted a ``BUFx2`` at 9 ps at FF and 14 ps at SS. Its hold
buffers in record f's repaired database took 14.6 ps at FF (11.3 ps at
least) and 31.7 ps at SS on average, read with ``report_dcalc`` on every
90th buffer, so the setup room of an endpoint was counted at half its cost.
That is how ``u_payload_buf/read_row[17]`` lost 74.0 ps through eight
buffers. The step now counts 12 ps a buffer for the need and 30 ps for the
setup cost. The framer request registers get their delay once, on the net
after each register's inverter, as far as their own setup room allows.

.. code-block:: text

   u_framer_port/rq_client[0]$_DFF_P_: hold -97.0 ps at FF, setup 190.0 ps at SS, 5 buffers
   u_framer_port/rq_client[1]$_DFF_P_: hold -95.3 ps at FF, setup 176.8 ps at SS, 4 buffers
   u_framer_port/rq_client[2]$_DFF_P_: hold -96.2 ps at FF, setup 417.7 ps at SS, 10 buffers
   u_framer_port/rq_valid$_SDFF_PN0_: hold -132.0 ps at FF, setup 436.8 ps at SS, 13 buffers
   hold buffers at endpoints in func mode: 14092 at 10520 of 10522 endpoints
   [INFO RSZ-0032] Inserted 81 hold buffers.
   Design area 31379 um^2 62% utilization.
   wns max -11.6
   worst slack min 3.3

.. table:: Repair, record f against this run (placement estimates)

   ================================  =======================  =======================
   Figure                            Record f                 This run
   ================================  =======================  =======================
   Setup after func repair, SS       -74.0 ps                 -11.6 ps
   Hold after func repair            +10.9 ps                 +3.3 ps
   Hold buffers, func                18,748 at 10,838 ends    14,092 at 10,520 ends
   Request class                     about 90 ends, 8 each    32 buffers on 4 nets
   Cells added in shift mode         2,553                    294
   Hold in shift mode                +14.2 ps                 +13.7 ps, framer outputs left
   Design area with macros           31,871 um2, 63%          31,401 um2, 62%
   ================================  =======================  =======================

The setup miss is now at ``u_payload_buf/u_bank1_low/u_macro/wd_in[115]``,
the write data into an SRAM that is now clocked earlier. The hold buffers
by endpoint class after repair are below, counted by following each chain
to its first load (``hold_*`` buffers of both modes).

.. table:: Hold buffers by endpoint class after repair

   ==================================  =======
   Endpoint                            Buffers
   ==================================  =======
   Deskew registers, scan input        3,126
   Accumulators, scan input            1,641
   Lane receivers, data input          1,153
   Crossbar, scan input                814
   Gearbox, scan input                 803
   Lane receivers, scan input          670
   Overhead lock, data input           382
   Rate adapter, scan input            329
   Payload buffer, scan input          303
   Deskew registers, data input        303
   Other classes                       1,616
   ==================================  =======

The SRAM input classes of record f (1,022 and 304 endpoints) no longer
appear among them. Most buffers now sit on scan inputs, which the timer
checks in func mode too: a scan hop from a leaf to a later one is short,
and 15 ps of margin over the 10 ps uncertainty catches most hops. The
margin is not yet derived from extracted parasitics, because no block has
been extracted.

4. Route stages
===============

The global route stage now reads the congestion table of ``global_route
-verbose``, prints the total overflow and stops on any, and saves the
database after routing and after design repair. On record f's database it
read:

.. code-block:: text

   Total          6379222       2076178           32.55%             0 /  0 /  0
   global route overflow: 0

Setup repair there was bounded by ``-max_iterations 400``. It reached -244.7
ps from -268.8 in about 20 minutes at 8 threads, and then stopped with an
assertion in ``odb::dbDatabase::commitEco`` at the bound, so the stage now
repairs in one pass without that bound.

On this run's database global routing left no overflow either (30.22% of
the resources used), and the timing with global-route parasitics read as
below, before and after one pass of repair (8 threads, about 25 minutes
from the start of the stage).

.. table:: Global route, this run

   ==========================  ===============  ===============
   Figure                      After routing    After repair
   ==========================  ===============  ===============
   Setup WNS, SS               -102.2 ps        -16.9 ps
   Setup TNS, SS               -4,809.0 ps      -345.3 ps
   Hold WNS                    -15.8 ps         +2.6 ps
   Cells added                                  544
   Design area with macros     31,401 um2       31,489 um2, 62%
   ==========================  ===============  ===============

Before repair the worst endpoints were the write data of
``u_payload_buf/u_bank1_low`` (22 endpoints, -102.2 ps), whose path fans a
queue slot out through a chain of weak buffers (one ``BUFx2`` with 21
loads takes 247.6 ps) into the SRAM, which is now clocked about 50 ps
earlier; then the write queue gate enables (-64.2 ps), the residue
registers (-49.8 ps) and the accumulators' read rows (-49.7 ps). The
framer outputs read -2.3 ps. After repair the worst endpoint is
``u_rate_adapt/residue_bits[1]``, and 100 pins in ``g_deskew[3]`` still
exceed the 320 ps slew limit by up to 104.9 ps, left to the ECO stage.
``repair_antennas`` found no diode cell in the kit's LEF
(GRT-0246), so antenna faults can only be fixed by the router.

The detailed route stage had never run: ``detailed_route`` refuses
``-bottom_routing_layer`` and ``-top_routing_layer`` (DRT-0509), and the
layers now come from ``set_routing_layers`` alone. Run on the database of
record f after design repair at global route, at 8 threads, it finished pin
access in 8.5 minutes, reached 30% of its first iteration after 31 minutes
with 57,482 violations at 20%, and was stopped by the kernel's
out-of-memory killer at 44.7 GB. The detailed router now runs at 6 threads,
and this run's database went into it at 21:12.

5. Not run
==========

Detailed routing of this run's database, the final stage, GDS, extraction,
the project's reports on a routed block, the scan shift simulation of the
final netlist and the whole sign-off run were not reached when this record
was written.
