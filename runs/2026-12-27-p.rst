==================================================================
2026-12-27-p: release 1.1 flow to global route
==================================================================

The flow of release 1.1 ran from synthesis to global route on the frozen
RTL, in an empty build folder at the fixed thread counts (4, global route
8). It takes findings E1 to E5 of the design review at their causes, with
the settings measured on the release rebuild of record o. It is judged
here against record l and the rebuild of record o, before any detailed
route.

.. table:: Changes against release 1.0

   ============  ==========================================================  ==========================================
   Stage         Change                                                      Cause
   ============  ==========================================================  ==========================================
   Floorplan     Frozen core and die given as numbers                        The outline followed the synthesized area
                                                                             (finding E5)
   Placement     A net of more than 32 loads over more than 30 um of         ``place8491``, 97 loads, setup at SS
                 half-perimeter split into groups of at most 24 loads, each  (findings D28, E2)
                 driven by a copy of its driver
   Tree          Clock gates sized on the ladder to 55 ps at SS on the       Clock-pin slew 59.7 ps at TT after the ECO
                 placement estimate scaled by 1.10 (record o)                sized 81 gates (findings D29, E3)
   Repair        Hold margin 9 ps at scan inputs, 15 ps elsewhere; scan      14,820 hold buffers (E1); scan_in[26]
                 inputs' own nets delayed to 40 ps of shift hold             +2.2 ps of shift hold at FF (E4)
   Global route  Setup and design rules repaired on the measured layer       Estimate 21 ps optimistic at the critical
                 capacitance (``flow/route_rc.tcl``); clock gates sized      endpoints (record o, E2); gate loads past
                 again to 54 ps at SS on routed-wire estimates               the placement estimate (E3)
   ============  ==========================================================  ==========================================

1. Floorplan and placement
==========================

The floorplan database wrote a DEF equal to that of the release flow's on
the same synthesized netlist. Placement split 309 nets with 562 driver
copies, and the stage ended with 29,547 um2 of design area against 29,476
um2 in record o, with setup met on placement estimates. Sixteen nets over
the bound were left, made by the repairs after the split. ``place8491``
now drives one of the groups of its former 97 loads. The floorplan and
scan checks of ``make check-floorplan`` and the scan shift simulation of
the placed netlist (40 chains, 796 cycles) passed.

2. Clock trees
==============

The tree stage sized 1,004 gates up (592 ``ICGx3`` to ``ICGx4``, 108 to
``ICGx5`` and 28 to ``ICGx6p67DC``), against 555 by the count rule of
release 1.0, and left none over 55 ps at the top of the ladder.

.. code-block:: text

   clock gates sized up for their load: {ICGx2 to ICGx3} 163 {ICGx1 to ICGx2} 109 {ICGx3 to ICGx4} 592
        {ICGx3 to ICGx5} 108 {ICGx3 to ICGx6p67DC} 28 {ICGx1 to ICGx3} 3 {ICGx2 to ICGx4} 1
   clock gates over 55.0 ps at SS, scaled, at the top of the ladder: 0
   leaf balance: window 292.2 to 342.2 ps, 40 early leaves delayed by 40 buffers

.. table:: Trees at the tree stage, SS, placement estimates (ps)

   =========  ===================  ===================
   Tree       Record o (= l)       This run
   =========  ===================  ===================
   core_clk   279.8 / 338.1, 58.3  281.2 / 346.7, 65.5
   lane_clk0  311.2 / 326.3, 15.1  311.2 / 323.1, 11.9
   hclk       297.2 / 326.1, 28.9  297.2 / 326.1, 28.9
   =========  ===================  ===================

The core tree came out 8.6 ps later at its latest sink, with 7.2 ps more
skew, and 40 early leaves took a delay buffer (none in record o). The
latest leaves are now five ``g_deskew[3]`` gate clones of 16 or 17
registers at x = 76 to 79 um in the south-west (345.3 to 346.4 ps), where
record o's latest were a free-register leaf and payload buffer clones
near the east root. A first trial of the tree stage with the scale at
1.00 (393 gates sized) gave the same window, so the gate sizes are not
the cause. The tree builder split 99 buffers by placement against 90 in
record o, and the deskew 2 SRAM's tap moved to the branch of deskew 3, so
the placement that the fan-out split changed gave the builder another
topology in the south-west. The cause is not traced further here.

3. Repair
=========

A first trial with 28 ps at SRAM pins put 2,776 buffers at SRAM pins,
against 1,635 in the whole of record o, and left SRAM write data short of
setup at SS (-13.5 ps at ``u_bank0_low`` ``wd_in[127]``, behind three hold
buffers that cost it 200 ps), so the SRAM class keeps 15 ps and its tail
is left to the global route stage and the ECO stage.

.. code-block:: text

   6_repair  hold buffers at endpoints in func mode: 4989 at 2334 of 2334 endpoints
             hold buffers by class in func mode: scan 725 register 2791 sram 1473
             [INFO RSZ-0033] No hold violations found.
             Design area 30711 um^2 61% utilization.
             tns max 0.0   wns max 0.0
   6_shift   hold buffers at endpoints in shift mode: 37 at 24 of 24 endpoints
             scan_out[34]: hold slack (ps) at each buffer: -19.4 -6.7 4.0 14.7 25.4 36.1 46.8
             scan_in[26]: hold slack (ps) at each buffer: 15.6 27.0 38.2 49.4
             hold buffers at scan ports: 32
             [INFO RSZ-0032] Inserted 528 hold buffers.
             Design area 30755 um^2 61% utilization.

.. table:: Repair stages against record o

   =====================================  ==================  ==================
   Figure                                 Record o (= l)      This run
   =====================================  ==================  ==================
   Func buffers planned at endpoints      13,189 at 10,711    4,989 at 2,334
   Func buffers by repair_timing          77                  0
   Shift buffers at endpoints             571 at 556          37 at 24
   Shift buffers by repair_timing         923                 528
   Scan port cells                        6 (one output)      32 (one output,
                                                              11 inputs)
   Design area after the shift repair     31,325 um2          30,755 um2
   =====================================  ==================  ==================

Every scan input short of 40 ps of shift hold got two or three cells on
its own net, and every scan port holds 40 ps or more at both corners on
placement estimates. Setup stayed met after the func repair.

4. Global route
===============

The picture shows this run's ``7_grt.odb``.

.. image:: 2026-12-27-p.png
   :width: 480

Global route had no overflow (M2 to M7 at 29.42%, record o 29.83%). The
stage's first run stopped with EST-0104 (inconsistent parasitics state)
in the ``repair_design`` after the clock gate step, which then stood ahead
of the repairs. The step was moved behind them (commit ``d8f6ffa``), and
the run below is the second, with the scripts of that commit.

.. code-block:: text

   global route overflow: 0
   tns max -6024.0   wns max -78.0   worst slack min -1.5          platform layer values
   tns max -31906.7  wns max -100.9                                route_rc.tcl
   [INFO RSZ-0034] Found 819 slew violations.
   [INFO RSZ-0038] Inserted 958 buffers in 497 nets.
   [INFO RSZ-0094] Found 1121 endpoints with setup violations.
   [INFO RSZ-0051] Resized 258 instances: 29 up, 0 up match, 0 down, 229 VT
   [INFO RSZ-0032] Inserted 121 hold buffers.
   clock gate steps on routed-wire estimates: {ICGx3 to ICGx4} 6 {ICGx2 to ICGx3} 4 {ICGx5 to ICGx6p67DC} 12
        {ICGx4 to ICGx5} 14 {ICGx1 to ICGx2} 1 {ICGx6p67DC to ICGx8DC} 3
   clock gates over 54.0 ps at SS at the top of the ladder: 1 {g_client[0] bank 0 row 0, clone 3}
   Design area 30913 um^2 61% utilization.
   tns max -3.3   wns max -3.3   worst slack min 8.2
   clock gate loads: worst slew 57.9 ps, 0 gates over 60 ps

On the measured layer capacitance the block started 100.9 ps short at SS
(78.0 ps on the platform's values, record o 64.3 ps), and the one pass of
setup repair took 1,121 endpoints to a worst ``core_clk`` slack of +3.1 ps
at ``u_payload_buf/g_entry[11]`` clone 7's enable. The only endpoint
left negative is ``u_reg_bridge/br_rdata[0]`` at -3.3 ps, against the
flow's own 220 ps bound on the bridge read data, which the constraints
do not hold. Hold at FF on the platform's values is +8.2 ps at a scan
input (record o +9.9 ps).

.. table:: Global route stage against record o

   ============================================  ==================  ==================
   Figure                                        Record o (= l)      This run
   ============================================  ==================  ==================
   Setup before repair, platform values (ps)     -64.3               -78.0
   Setup after repair (ps)                       0 (platform)        +3.1 core_clk
                                                                     (measured values)
   Setup endpoints repaired                      360                 1,121
   Hold at FF after the stage (ps)               +9.9                +8.2
   Hold buffers at the stage                     34                  121
   Design area (um2)                             31,428              30,913
   Hold buffers in the block                     14,826, 1,081.2     5,726, 418.0
                                                 um2 (13.1%)         um2 (5.5%)
   ============================================  ==================  ==================

The hold buffers by class on ``7_grt.odb`` against record o's
``6_final`` (which adds no hold buffer after global route):

.. table:: Hold buffers by endpoint class (hold_buffers report)

   =============  ==================  ==================
   Class          Record o            This run
   =============  ==================  ==================
   Scan input     9,802 / 714.6       849 / 61.9
   Register data  2,503 / 182.5       2,835 / 206.7
   SRAM pin       1,635 / 119.3       1,279 / 93.6
   Output port    6 / 0.4             6 / 0.4
   Logic          853 / 62.4          728 / 53.3
   Mixed          27 / 2.0            29 / 2.1
   All            14,826 / 1,081.2    5,726 / 418.0
   =============  ==================  ==================

Each entry is a count and an area in um2. The scan input class fell by
91%, and the block has 663 um2 less of hold buffers and 515 um2 less of
design area at this stage. The register data class grew by 332, with the
core tree's 7.2 ps of extra skew at the tree stage as the likely part of
the cause (not traced).

In record o's terms, the measured layer values predict the extracted
worst setup within a few ps (section 2.1 of record o), so the routed block
is expected near +3 ps at SS before the ECO stage. That is nearly met, and
the block goes on to the detailed route.

5. Weaknesses and what was not run
==================================

* The clock gate step of this run took gates whose load slew did not move
  with their size up the ladder: a trial on record o's ``7_grt.odb``
  found 64 such gates (``g_lane[3]`` entry clones among them, 60.65 ps at
  every size, 56.6 ps extracted). Commit ``c1d23fd`` takes back a step
  that lowers the load slew by less than 1 ps; with it the same trial
  held 64 gates and left one over at the top of the ladder. The stage has
  not been run with that change, so the next session routes globally
  again before the detailed route. Why those loads' slew does not follow
  the gate size in the estimate has not been found.
* One gate is over 54 ps at the top of the ladder in every run
  (``g_client[0]`` bank 0 row 0 clone 3 here, row 7 clone 2 on record o's
  block): its 17 registers spread over about 39 um, and only a split of
  its clone can serve it.
* The core tree is 8.6 ps later and 7.2 ps wider than record o's at the
  tree stage, with the latest leaves in ``g_deskew[3]`` (section 2).
* Setup repair at this stage is one pass and ended at +3.1 ps, short of
  its 15 ps margin. The ECO stage keeps its 20 ps margin and its reroute
  of every wire, which took about 15 ps back in records m and n, so the
  sign-off target of +10 ps at SS still rests on the ECO stage.
* Not run: detailed route, final stage, extraction, the ECO stage, the
  views, ``make signoff``, the own reports on a routed block, the scan
  shift simulation of the final netlist and the integration run.
