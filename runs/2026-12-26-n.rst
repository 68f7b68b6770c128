==================================================================
2026-12-26-n: timing ECO with margins for the reroute
==================================================================

The ECO stage (``make eco``) ran again on record l's ``6_final`` and its
OpenRCX SPEF, with the scripts of commit ``be502bc``; nothing before it
was rebuilt. Its margins were set from what the reroute of record m
moved, read from that record's own lists and sign-off run:

.. table:: Changes against record m

   =================  ==========================================================  ==========================================
   Stage              Change                                                      Cause
   =================  ==========================================================  ==========================================
   ECO repair         Setup repaired to 20 ps above zero at SS, and hold          The reroute took up to 14 ps from the
   (``be502bc``)      repaired after it in every case                             setup class of finding D28 (record m)
   ECO repair         Slew repaired to 5% inside the 320 ps limit                 One hold buffer input 3.3 ps over at SS
                                                                                  after the reroute (record m)
   ECO repair         Clock gates sized until their loads are at 60 ps or less    Six gate loads rose by up to 2.7 ps in
                      at SS, from 64 ps                                           the reroute, to 66.7 ps (record m)
   =================  ==========================================================  ==========================================

1. Repair session
=================

The clock-gate step found 81 gates with a load over 60 ps at SS on record
l's extracted wires, against 24 over 64 ps in record m. Most are payload
buffer entry clones (``ICGx4`` to ``ICGx5`` 36 times, ``ICGx2`` to
``ICGx3`` 21 times); ``g_client[0]``'s bank 0 row 7 clone stays at
61.9 ps on ``ICGx8DC``, the top of the ladder, and is listed as left
over (at the ratio of record m's sign-off run, about 50 ps at TT).

.. code-block:: text

   clock gates over 60.0 ps at SS: 81, sized up: {ICGx2 to ICGx4} 1 {ICGx2 to ICGx3} 21 {ICGx4 to ICGx5} 36
        {ICGx1 to ICGx2} 5 {ICGx3 to ICGx4} 12 {ICGx4 to ICGx8DC} 1 {ICGx4 to ICGx6p67DC} 5
   func setup: 35 violating endpoints
   func hold: 0 violating endpoints
   shift setup: 0 violating endpoints
   shift hold: 2 violating endpoints
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0094] Found 86 endpoints with setup violations.
        0* |  ... |  -13.465 | ... |     86 | g_client\[2\].u_client_acc/g_bank...
    final |  ... |   20.010 | ... |      0 | g_client\[2\].u_client_acc/g_bank\[3\]...
   [INFO RSZ-0051] Resized 18 instances: 10 up, 0 up match, 0 down, 8 VT
   [INFO RSZ-0033] No hold violations found.
   ECO cells: 4 added, 99 resized, 0 removed, 103 moved or new
   ECO nets: 264 to reroute
   worst slack max 20.0
   worst slack min 6.4
   leftover: clock-pin slew behind g_client\[0\].u_client_acc/g_bank\[0\].g_row\[7\].u_gate/u_icg_clone2

With the 20 ps margin, 86 endpoints counted as short at the start (41 at
5 ps in record m), and 18 resized cells, 8 of them a change of threshold
voltage, took the worst setup slack at SS to +20.0 ps. The slew margin
found no pin between 304 and 320 ps on record l's wires beyond the two
that record m also buffered. Hold at FF was met with 6.4 ps to spare
after the setup moves, and the two delay cells went in front of the scan
inputs as in record m. The rerouted set grew from 102 to 264 nets, 138 of them
clock nets at the resized gates.

2. Reroute from the guides
==========================

The route session of commit ``7fd1b5d``, unchanged, took the wires off the
264 changed nets and the 114,016 others and routed them from the guides
at 6 threads. The router converged in six passes, in 1 h 28 min with a
peak of 43.7 GB (1 h 40 min for the whole session with the antenna check,
fill and GDS). ``check_antennas`` found no net over the rule, and the
router-report check passed.

.. code-block:: text

   ECO route: 264 signal nets changed by the ECO, 114016 more lose their wires
   iteration 0: 43,711   1: 6,609   2: 5,043   3: 282   4: 31   5: 0
   [INFO DRT-0267] cpu time = 08:23:16, elapsed time = 01:28:08, memory = 39393.03 (MB), peak = 43726.04 (MB)
   [INFO ANT-0002] Found 0 net violations.
   router report .../reports/eco_drc.rpt: no violation
   [INFO DPL-0001] Placed 585932 filler instances.
   check_gds: build/kavehlo_sar/6_eco.partial.gds matches build/kavehlo_sar/6_eco.def

Signal wiring totals 1,066,675 um (record m: 1,066,894 um): 159,650 um on
M2, 326,360 on M3, 258,239 on M4, 139,194 on M5, 153,861 on M6 and
29,369 on M7. The picture shows ``6_eco.odb``, drawn by
``scripts/layout_image.tcl``.

.. image:: 2026-12-26-n.png
   :width: 480

3. Own lists
============

The database was extracted with OpenRCX, and the ECO stage's list
sessions ran on ``6_eco`` with that SPEF, from a copy of ``flow/eco.tcl``
whose input names alone were changed, beside a design-rule report at SS
and FF:

.. code-block:: text

   clock gates over 60.0 ps at SS: 13, the highest 71.3 ps (u_payload_buf/g_entry[12] clone 6, ICGx5)
   func setup: 0 violating endpoints
   func hold: 0 violating endpoints
   shift setup: 0 violating endpoints
   shift hold: 0 violating endpoints
   max slew, capacitance and fanout at SS and FF: no pin over

The reroute left every setup endpoint met at SS, against nine short by up
to 6.7 ps in record m, so the 20 ps margin held what the reroute moved.
Hold is met in both modes, and no pin is over its slew limit. Thirteen
gates have a load over the ECO's own 60 ps bound at SS after the reroute,
the highest at 71.3 ps, where the repair session had it at 52.0 ps. At
record l's ratio of SS to TT slew (1.20) that is about 59.6 ps at TT,
inside the 60 ps limit with little to spare, which the sign-off run below
judges.

4. Sign-off run
===============

``make signoff`` ran on commit ``a19f58a``, in which ``LAYOUT`` and the
configuration's ``layout`` name ``6_eco``, the hand-off views in
``handoff/`` are those of this layout and ``signoff/pending`` is empty,
with ``THREADS=8`` and ``--record`` added to the sign-off command. The
views were up to date. The sign-off run took 59 min at eight jobs, beside
the four-copy integration run, and ended in SIGNOFF PASS, with 29 checks
passed and the record written to ``runs/signoff.csv`` (commit
``030317f``).

.. table:: Sign-off run on 6_eco of record n

   ===========  =======  ==================================================
   Check        Verdict  Items and figures
   ===========  =======  ==================================================
   lock         PASS     2 of 2
   rebuilt      PASS     7 of 7, the committed hand-off views
   size         PASS     88,476 of the 196,000 cells planned
   design       PASS     14 of 14
   structure    PASS     7 of 7
   bench        PASS     20 of 20, 3125.3 Mblock/s
   coverage     PASS     3 of 3 (99.8% of lines, 99.7% of branches)
   mutants      PASS     2 of 2 (29 of 30, and 20 of 20 control)
   equiv        PASS     6 of 6
   rtl          PASS     7 of 7
   crossings    PASS     9 of 9
   placement    PASS     4 of 4
   grid         PASS     7 of 7
   power        PASS     8 of 8, 138.6 mW on the workload run
   ir           PASS     2 of 2, 1.20% on VDD and 1.18% on VSS
   parasitics   PASS     3 of 3
   corners      PASS     11 of 11
   slack        PASS     42 of 42
   electrical   PASS     13 of 13, slew 305.3 ps at most (SS)
   clocks       PASS     22 of 22, clock-pin slew 59.7 ps at most (TT)
   macros       PASS     11 of 11
   drc          PASS     3 of 3
   lvs          PASS     7 of 7
   routing      PASS     6 of 6
   gatesim      PASS     24 of 24
   constrained  PASS     19 of 19
   exceptions   PASS     3 of 3
   sdc          PASS     27 of 27
   goals        PASS     1 of 1
   record       N/A      15 figures written to ``runs/signoff.csv``
   ===========  =======  ==================================================

.. code-block:: text

   pass setup/func/SS: 0.005169 ns (at least 0), u_xbar/xb_block[541]$_DFF_P_/QN to
        g_client[2].u_client_acc/g_bank[1].g_row[7].stored[12]$_DFF_P_/D
   pass output_setup/func/SS: 0.032764 ns, u_framer_port/rsp_data[210]$_DFF_P_/QN to fr_rsp_data[210]
   pass hold/func/FF: 0.007119 ns, u_gearbox/g_shift_bit[7].g_copy[10].copy/QN to u_gearbox/g_residue[3].residue[66]/D
   pass hold/shift/FF: 0.002214 ns, scan_in[26] to u_payload_buf/g_entry[5].word[149]$_DFF_P_/SI
   pass slew/func/TT (clocks): 59.707 ps (at most 60), u_payload_buf/g_entry[12].word[180]$_DFF_P_/CLK; 0 of 28243 pins over
   SIGNOFF PASS kavehlo_sar: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst path of each clock, read from the sign-off run's timing reports
(setup at SS, hold at FF), is given below in ps.

.. table:: Worst path per clock and mode

   =========  =====  ======  =====  ===========================================================================
   Clock      Mode   Check   Slack  Path
   =========  =====  ======  =====  ===========================================================================
   core_clk   func   setup   5.2    ``u_xbar/xb_block[541]`` to ``g_client[2]...g_bank[1].g_row[7].stored[12]``
   lane_clk0  func   setup   444.3  ``lane0_block[43]`` to ``g_lane[0].u_lane_rx/input_word[43]``
   lane_clk1  func   setup   439.2  ``lane1_block[48]`` to ``g_lane[1].u_lane_rx/input_word[48]``
   lane_clk2  func   setup   429.8  ``lane2_block[57]`` to ``g_lane[2].u_lane_rx/input_word[57]``
   lane_clk3  func   setup   437.4  ``lane3_block[45]`` to ``g_lane[3].u_lane_rx/input_word[45]``
   hclk       func   setup   283.3  ``u_core_reset/retime[1]`` to ``u_reg_bridge/u_core_reset_sync/meta``
   core_clk   func   hold    7.1    ``u_gearbox/g_shift_bit[7].g_copy[10].copy`` to ``u_gearbox/g_residue[3].residue[66]``
   lane_clk0  func   hold    11.4   ``g_lane[0].u_lane_rx/input_word[49]`` to ``g_entry[3].word[18]``
   lane_clk1  func   hold    12.8   ``g_lane[1].u_lane_rx/g_entry[2].word[0]`` to ``g_entry[6].word[12]``
   lane_clk2  func   hold    12.2   ``g_lane[2].u_lane_rx/g_entry[5].word[5]`` to ``g_entry[5].word[11]``
   lane_clk3  func   hold    12.5   ``lane3_block[65]`` to ``g_lane[3].u_lane_rx/input_word[65]``
   hclk       func   hold    14.0   ``u_ahb_slave/ahb_hrdata[0]`` to ``u_ahb_slave/br_addr[10]``
   scan_clk   shift  setup   4455   ``fr_req_client[1]`` to ``u_framer_port/rq_client[1]``
   scan_clk   shift  hold    2.2    ``scan_in[26]`` to ``u_payload_buf/g_entry[5].word[149]``
   =========  =====  ======  =====  ===========================================================================

The worst core path still crosses the 97-load net of finding D28, now
split by the slew repair of the ECO: ``place8491`` drives five loads, one
of them ``wire29053``, a ``BUFx16f`` that drives the other 93 on 70.7 fF
with 143.8 ps of wire to its far load at SS.

.. code-block:: text

     2   16.0355    0.2074    0.1454    0.4475 ^ u_xbar/xb_block[541]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...
     5    6.1453    0.0170    0.0419    0.8533 v g_client[2].u_client_acc/place8491/Y (BUFx10_ASAP7_75t_L)
    93   70.7390    0.0573    0.0399    0.8932 v g_client[2].u_client_acc/wire29053/Y (BUFx16f_ASAP7_75t_R)
     1    0.7666    0.0214    0.1438    1.0370 v g_client[2].u_client_acc/_06668_/Y (AO21x1_ASAP7_75t_R)
     ...
                                        1.1593   data arrival time
                                        0.0052   slack (MET)

Three figures pass with little in hand, and each is listed as a weakness
in the README. Setup at SS passes by 5.2 ps, on the ``stored[12]`` class
of finding D28, which the reroute again moved by about 15 ps from the
repair session's 20 ps. Clock-pin slew at TT passes by 0.3 ps, behind
``u_payload_buf/g_entry[12].u_entry_gate/u_icg_clone6``, the gate of
section 3 whose load went from 52.0 ps to 71.3 ps at SS in the reroute
(1.19 times the TT figure). Hold in shift mode passes by 2.2 ps at FF at
a scan input. The antenna check is not applicable, since the kit has no
antenna rules; the router's own antenna check found no violation.

5. Own reports, views and integration run
=========================================

``make signoff`` then ran the project's reports on ``6_eco`` with its
SPEF, each of which passed, and their bad-input cases, each of which
failed as expected. The figures below are those of the reports at SS and
FF; func and shift give the same trees.

.. table:: Own reports on 6_eco of record n

   ==========================  ===========================  ===========================
   Figure                      SS                           FF
   ==========================  ===========================  ===========================
   core_clk insertion, skew    321.4 ps, 63.8 ps            234.8 ps, 49.2 ps
   Lane clocks                 329.5 ps, 18.1 ps at most    216.3 ps, 13.9 ps at most
   hclk                        322.5 ps, 26.7 ps            219.4 ps, 25.9 ps
   Framer-port registers       79.1 to 87.9 ps              49.6 to 59.1 ps
   Gray buses                  224.7 ps, 29.0 ps spread     n/a
   Bridge buses, spread        66.6 ps and 54.1 ps          30.7 ps and 36.9 ps
   SLVT share                  19.1%                        n/a
   Utilization                 62.1% routed, 53.4% start    n/a
   Hold buffers                14,822, 1,080.9 um2          n/a
   ==========================  ===========================  ===========================

The hand-off views were built from ``6_eco`` and committed (commit
``a19f58a``); the abstract equals record l's, since the ECO moved no pin.
The models read up to 13.2 ps less setup slack and 18.6 to 30.0 ps more
hold slack than the block at the framer port at SS, and up to 6.0 ps less
setup and 11.1 to 14.6 ps more hold slack at FF. The four-copy integration
run on the committed views passed: no overflow, 5,696 of 5,696 pins
reached, and every budget met at SS and FF, the framer outputs by 7.3 to
9.3 ps at SS and 136.6 to 137.7 ps at FF.

The scan shift simulation of the netlist of ``6_eco`` passed (40 chains,
810 cycles, 4,167 ``scan_out`` bits checked), as did the four-state
simulation and the five long bench runs. ``make signoff`` ended with
status 0 after 1 h 22 min.

6. Release run
==============

``signoff run --release`` ran at seven jobs from a clean clone of commit
``030317f``, which holds ``runs/signoff.csv``, with the build folder of
section 4, beside a CI run. It took 1 h 15 min and ended in SIGNOFF PASS,
with 30 checks passed and the record check holding every one of its 17
items within 2% of the recorded figures.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kavehlo_sar: 30 passed; not applicable: frozen, antenna, levels, faults

7. Open after this record
=========================

* The three thin figures of section 4: setup at SS by 5.2 ps, clock-pin
  slew at TT by 0.3 ps and shift hold at FF by 2.2 ps.
* The correlation of long nets between global route and extraction, at
  the cause of finding D28.
* The tree stage's gate sizing rule (finding D29) and hold margins by
  endpoint class (finding D11), with the next full build.
