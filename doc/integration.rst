=============================================
Kavehlo-SAR integration notes
=============================================

1. Design
=========

Kavehlo-SAR maps the clients of one 200G FlexE group into ODUflex payload
words for the OTN framer. It is one flat ASAP7 block, ``kavehlo_sar``, and the
chip places four copies, one per FlexE group. The lane ports face the
SerDes on the west edge, the framer port faces the OTN framer on the east
edge, the AHB-Lite port is on the south edge and the scan ports are on the
north edge.

The block is handed over as the views below. The text views are committed in
``handoff/``, and ``make views`` builds all of them into
``build/kavehlo_sar/handoff/`` from the final database.

.. table:: Hand-off views

   ==========================  =============================  =========
   View                        File                           Committed
   ==========================  =============================  =========
   Layout                      ``kavehlo_sar.gds``            no
   Abstract                    ``kavehlo_sar.lef``            yes
   Timing model, SS and FF     ``kavehlo_sar_ss.lib``,        yes
                               ``kavehlo_sar_ff.lib``
   Functional constraints      ``kavehlo_sar_func_ss.sdc``,   yes
                               ``kavehlo_sar_func_ff.sdc``
   Shift constraints           ``kavehlo_sar_shift_ss.sdc``,  yes
                               ``kavehlo_sar_shift_ff.sdc``
   Netlist                     ``kavehlo_sar.v``              no
   Parasitics                  ``kavehlo_sar.spef``           no
   ==========================  =============================  =========

The SS corner is 0.63 V and 100 C, and the FF corner is the kit's fast
corner. Each timing model and each constraint file belongs to one corner and
must be read in a session that holds that corner alone. The block is not
signed off, and no final database exists yet. Every figure below that needs
one is marked as not yet measured.

2. Outline and pins
===================

The block outline is 272.160 x 194.400 um. Its 712 signal pins sit on the
outline, on M4 on the west and east edges and on M5 on the south and north
edges, each 0.084 um deep and 0.024 um wide. Pins lie on the kit's tracks
(M4 at a 0.048 um pitch from y 0.012, M5 at a 0.048 um pitch from x 0.012)
counted from the block origin.

The table below gives each port, its edge, layer and the span of its pin
centres along the edge, in um from the block origin. West and east rows run
north to south. The pins were placed at the floorplan, and the table was
generated from the abstract of the placed database of runs 2026-12-24-c.

.. include:: integration_pins.inc

3. Clocks
=========

The block has six clock ports and no clock mux. In functional mode each
port carries its own clock, and in shift mode the tester clock drives all
six.

.. table:: Clocks

   =========================  ========  ==========================  ======
   Clock                      Period    Setup / hold uncertainty    Mode
   =========================  ========  ==========================  ======
   ``core_clk``               0.96 ns   30 / 10 ps                  func
   ``lane_clk0`` to ``3``     1.28 ns   38 / 10 ps                  func
   ``hclk``                   2.5 ns    75 / 10 ps                  func
   ``scan_clk``, all six      10 ns     75 / 10 ps                  shift
   =========================  ========  ==========================  ======

The lane clocks are asynchronous to the core and to each other, and ``hclk``
is asynchronous to both. Every crossing between them is inside the block.

The chip's lane and ``hclk`` trees must balance against the mean insertion
of the block's registers, because the lane and AHB budgets count from that
arrival. The ``core_clk`` pin is different. The framer times its port
against the ``core_clk`` pin, so the chip must deliver ``core_clk`` to the
pin in phase with the framer's own clock, and the block's early branch to
its framer-port registers covers the rest.

The mean insertion below is measured from each clock pin with no driving
cell, as the hand-off constraints of the same corner carry it. The figures
are written by ``make views`` to ``insertion_func_ss.rpt`` and its
companions, and the framer-port figures come from the clock report of the
final database, which ``handoff/reports/`` holds for both corners beside
the bus report.

.. table:: Block insertion

   ============================  =================  =================
   Clock                         SS                 FF
   ============================  =================  =================
   ``core_clk``, mean            258.9 ps           189.0 ps
   ``lane_clk0`` to ``3``, mean  292.7 to 296.6 ps  190.5 to 193.2 ps
   ``hclk``, mean                284.0 ps           190.0 ps
   ``scan_clk``, mean            262.3 ps           189.3 ps
   Framer-port registers         79.1 to 87.9 ps    49.6 to 59.1 ps
   ============================  =================  =================

The figures come from the signed-off layout, the block of runs
2026-12-26-n after its timing ECO.

4. Port budgets
===============

Each interface leaves the block the share of the period below. Every input
is driven by ``BUFx4_ASAP7_75t_R``, every output drives 10 fF, and every
minimum delay is 0. The clock ports get no driving cell.

.. table:: Port budgets

   ==========  ======================================  =========  ========  ========  =====================
   Interface   Ports                                   Clock      Input     Output    Counted from
   ==========  ======================================  =========  ========  ========  =====================
   Lane N      ``laneN_block``, ``laneN_lock``         lane_clkN  576 ps              Mean register arrival
   Framer      ``fr_req_valid``, ``fr_req_client``     core_clk   624 ps              ``core_clk`` pin
   Framer      ``fr_ready``, ``fr_rsp_*``              core_clk             624 ps    ``core_clk`` pin
   AHB         ``ahb_*`` inputs, ``ahb_hresetn``       hclk       1250 ps             Mean register arrival
   AHB         ``ahb_*`` outputs                       hclk                 1250 ps   Mean register arrival
   Shift       Every port but clocks and resets        scan_clk   5000 ps   5000 ps   Mean register arrival
   ==========  ======================================  =========  ========  ========  =====================

The hand-off constraints express the budgets against the clock pin, so that
they need no script to find the register arrival. A budget ``B`` against the
mean arrival ``I`` becomes an input delay of ``B + I`` (minimum ``I``) and an
output delay of ``B - I`` (minimum ``-I``), with ``I`` set at the head of each
file for its corner. The templates are ``constraints/handoff/func.sdc`` and
``constraints/handoff/shift.sdc``, in which ``I`` is zero.

In functional mode ``test_mode``, ``scan_en`` and ``scan_in`` must be held
low, and ``scan_out`` is not timed.

5. Resets
=========

Each domain has its own active-low reset. ``core_rst_n`` and
``lane_rst_n0`` to ``3`` may be asserted at any time. Each is released
through a reset synchronizer beside its pin, so the chip needs no timing
against the block's clocks, only the minimum low times below. The hand-off
constraints bound each of them from its pin by 640 ps with no hold check,
as the block does. ``ahb_hresetn`` is synchronous to ``hclk`` as AMBA
requires and is timed as an AHB input, so the slave leaves reset on the
same edge as the bus master.

.. table:: Reset lengths

   ==================  ========================================================
   Reset               Minimum low time
   ==================  ========================================================
   ``lane_rst_nN``     16 lane_clkN cycles and 8 core_clk cycles
   ``core_rst_n``      16 core_clk cycles and 8 cycles of every running lane
                       clock and of hclk
   ``ahb_hresetn``     8 hclk cycles
   ==================  ========================================================

No port accepts a transfer while the logic behind it is in reset. Lane
blocks are discarded, AHB accesses to core registers get ERROR, and
``fr_ready`` stays low until four core cycles after the core domain leaves
reset. A request while ``fr_ready`` is low gets no response. In shift
mode ``test_mode`` holds every synchronized reset released.

6. Supply
=========

The block has one supply, ``VDD`` and ``VSS``, with its pins on M9. Each pin
is a set of straps 1.6 um wide that run the whole height of the block, on a
10.8 um pitch. ``VDD`` has 24 straps from x 9.424 um and ``VSS`` 25 straps
from x 6.224 um. The chip's M9 straps must land on them, and the block's
M8 and M9 mesh needs no other connection.

The block's static drop limit is 2% of the rail at SS (12.6 mV at 0.63 V),
judged from its M9 pins, with each ``fakeram7_64x256`` drawing 7 mW and each
``fakeram_256x128`` 9 mW and the cells at the activity of the testbench's
workload run. The drop of the chip's grid up to the pins adds to it, so the
chip must hold the block pins within its own share of the chip's budget. In
the sign-off run of runs 2026-12-26-n the block drew 138.6 mW at SS on the
workload run, 89.4 mW of it in the SRAMs, and its own drop was 1.20% on
``VDD`` and 1.18% on ``VSS``, with ideal supplies at its M9 pins.

7. Placement
============

A copy must keep a halo of 2 um, in which the chip places no cell, tap or
power strap other than its M9 straps over the pins. The abstract obstructs
every layer from M1 to M9 over the whole outline, so no chip signal crosses
the block, and routes reach it only at its edge pins.

The lane ports must stay on the west and the framer port on the east. ``R0``
and ``MX`` are therefore the allowed orientations. ``MX`` keeps both sides,
swaps the AHB and scan edges and puts lane 0 southernmost. ``MY`` and
``R180`` would turn the lanes east, and no rotation by 90 degrees is
allowed. An ``MX`` copy has its M4 pins on track only when its origin lies
0.024 um off the 0.048 um grid, which ``place_macro`` finds by itself.

8. Four copies
==============

The four copies stand in one column, lanes west and framer east. From
south to north they are ``R0``, ``MX``, ``R0`` and ``MX``, so that copies
1 and 2 face each other with their AHB edges, and copies 0 and 1, and 2 and
3, with their scan edges. Each channel then carries one kind of port to
the chip's ring.

The channel between copies is 19.44 um and the pitch 213.84 um, a multiple
of 2.16 um so that ``R0`` copies keep their rows and tracks. Without the two
halos, 15.44 um remain for routing. The AHB channel carries 2 x 89 nets
that must leave it horizontally on M4 (0.048 um pitch) or M6 (0.064 um),
which give 15.44 x (1 / 0.048 + 1 / 0.064) = 563 tracks, three times the
need. A scan channel carries 2 x 82 nets.

The table below gives the placement of the integration run on views written
from the placed database of runs 2026-12-24-c, with a margin of 21.6 um to
the die edge, in um.

.. table:: Copy placement

   ============  ======  =========  =========
   Instance      Orient  x          y
   ============  ======  =========  =========
   ``u_group0``  R0      21.600     21.600
   ``u_group1``  MX      21.600     235.464
   ``u_group2``  R0      21.600     449.280
   ``u_group3``  MX      21.600     663.144
   ============  ======  =========  =========

9. Scan
=======

The block has 40 chains, each between ``scan_in[k]`` and ``scan_out[k]`` on
the north edge. Shift runs with ``test_mode`` and ``scan_en`` high and
``scan_clk`` at 100 MHz on all six clock ports. ``scan_en`` high puts every
scan flop on its scan input, opens every clock gate and holds every framer
output at 0, and ``test_mode`` high holds every synchronized reset
released. The scan stitching stage of runs 2026-12-26-l built the chains
below (``4_stitch.log``).

.. table:: Scan chains

   ==========  ===============  ===================================
   Chains      Clock port       Flops per chain
   ==========  ===============  ===================================
   0 to 34     ``core_clk``     731, and 732 in chains 0, 2, 4, 6, 8,
                                10, 13, 15, 17, 19, 21, 24, 26, 28,
                                30 and 32
   35 to 38    ``lane_clk0``    628 each, lanes 0 to 3 in order
               to ``3``
   39          ``hclk``         120
   ==========  ===============  ===================================

Every flop passes its data inverted, so a chain of odd length (731
flops) delivers its input inverted at ``scan_out``. No chain crosses from
one clock port's tree to another's. Only shift is constrained, and capture
timing is not part of the hand-off.

10. Integration run
===================

``make integration`` places four copies from the abstract and the timing
models alone, in a top netlist that brings every port of copy ``k`` to a
top port prefixed ``gk_``. It checks that the copies keep their halos
inside the die and pass ``check_placement``, that every block pin is on a
track, that global routing on M2 to M7 ends without overflow and touches
every block and top pin, and that no route runs more than 3 um into a copy.
It then times every interface of every copy at SS and at FF, one corner a
session, under the hand-off constraints with each name prefixed, and fails
on a missed budget, an interface without a timed path or an unconstrained
endpoint other than a reset pin. ``make integration-faults`` shows it
failing on overlapping copies and on a framer budget tightened to 900 ps.

The run on the views of the signed-off layout (runs 2026-12-26-n) gave
the results below.

.. table:: Integration results

   ==============================  ==========================================
   Check                           Result
   ==============================  ==========================================
   Halo and die                    Met, 19.46 um between copies
   ``check_placement``             Clean
   Pins on track                   All 2,848 block pins
   Global routing                  No overflow, 1.60% of the M2 to M7 resource
   Pins reached                    5,696 of 5,696 (2,848 nets)
   Budgets at SS and FF            Met at every copy and corner; framer outputs +7.3 to +9.3 ps at SS, +136.6 to +137.7 ps at FF
   ==============================  ==========================================

At SS the block itself meets the framer output budget by 32.8 ps, of
which the model's setup pessimism (9.3 ps) and the top's wiring between
the block pins and its ports take the rest to 7.3 ps. Both corners are
timed when one fails. On the views of runs 2026-12-26-k, whose block met
the budget by 3.4 ps, the framer outputs missed by 25.9 to 26.0 ps at SS,
and on those of runs 2026-12-24-h, whose block missed it by 12.3 ps, by
41.9 to 45.1 ps.

11. Limits of the views
=======================

The timing models are written by OpenSTA's ``write_timing_model`` with the
block's trees propagated. They differ from the block's own timing in the
following ways.

* The models hold functional arcs only. ``scan_in``, ``scan_en`` and
  ``test_mode`` have no arcs, so shift timing at the chip needs the netlist
  and the SPEF.
* An arc carries no derate. The chip's derates of 5% apply to the whole arc,
  the block's trees included, where the block applies them cell by cell and
  10% on its SRAMs.
* The block's own constraints drive each clock port with
  ``BUFx4_ASAP7_75t_R``, and the models leave that cell out.
* A setup or hold arc is one value, independent of the slew at the pin.
* The reset pins carry setup arcs to their synchronizers that include the
  block's insertion, so the 640 ps bound at the chip reads longer than the
  same bound inside the block. The bound inside the block is the block's
  own check.

``make views`` compares the framer-port slack of each model in a
one-instance wrapper with the block's own timing of the same corner and
writes the difference to ``framer_ss.rpt`` and ``framer_ff.rpt``. On the
signed-off layout of runs 2026-12-26-n the models read up to 13.2 ps less
setup slack and 18.6 to 30.0 ps more hold slack than the block at SS, and
up to 6.0 ps less setup and 11.1 to 14.6 ps more hold slack at FF, so a chip
that closes hold on the models must keep that much margin at the framer
port.

The abstract has no antenna data, because the kit has no antenna rules. It
obstructs whole layers, so the chip cannot route over the block on any
layer. The models hold no power data, and the block's power comes from its
own sign-off run.
