==================================================================
2026-12-26-k: fourth routed block, with the shift gate
==================================================================

The flow ran from synthesis with the scripts of commit ``5e36b26`` on the
RTL of commit ``15c6d5b``, which holds the framer outputs at 0 while
``scan_en`` is high (design review, finding D18). It is the first layout
with that RTL. The changes against record j went in at their cause, each
read from a report of record j:

.. table:: Changes against record j

   =================  ==========================================================  ==========================================
   Stage              Change                                                      Cause in record j
   =================  ==========================================================  ==========================================
   RTL                Framer outputs held at 0 while ``scan_en`` is high          259 framer outputs short of hold in shift
                                                                                  mode by up to 87.4 ps at FF (finding D18)
   Scan replacement   SDFHx4 for the 259 framer output registers                  Framer outputs 14.3 ps slower in the SS
                                                                                  model, -25.0 ps at the top (finding D21)
   Scan stitching     Every SDFH size stitched                                    259 flops on no chain in the trial
   Clock tree         Clone groups of 24 registers or less within 24 um           Payload gates driving across a deskew
                                                                                  SRAM, 84.0 ps of skew (finding D20)
   Every stage        Flow-only bounds of 220 and 290 ps on the bridge buses      Bridge spreads of 241.2 and 141.6 ps at
                                                                                  SS (finding D19)
   ECO route          The router's output is kept, so a DRT-1231 retry finds      Retry could not read the pin (finding
                      its pin                                                     D14)
   =================  ==========================================================  ==========================================

The picture shows ``6_final.odb``, drawn by ``scripts/layout_image.tcl``.

.. image:: 2026-12-26-k.png
   :width: 480

1. Clock trees
==============

The clone rule split the 464 clock gates into 1,369 clones (1,245 in
record j), and every clone group of the two ``g_deskew[2]`` payload gates
now stands on one side of its SRAM. The leaves were balanced into a
window of 303.4 to 353.4 ps, with 1,251 delay buffers at 1,043 early
leaves, 15 ps later than in record j. The estimates below are the stage's
own report at SS.

.. table:: Trees at the tree stage, SS, placement estimates (ps)

   =========  ===================  ===================
   Tree       Record j             This run
   =========  ===================  ===================
   core_clk   279.2 / 344.3, 65.2  288.8 / 359.7, 70.9
   lane_clk0  311.8 / 324.6, 12.8  311.5 / 326.7, 15.2
   lane_clk1  296.4 / 309.2, 12.9  319.7 / 330.4, 10.6
   lane_clk2  296.1 / 306.2, 10.0  318.4 / 331.0, 12.6
   lane_clk3  295.1 / 306.9, 11.9  306.4 / 323.5, 17.1
   hclk       299.0 / 331.6, 32.6  300.3 / 332.9, 32.6
   =========  ===================  ===================

Each entry gives the earliest and latest sink and the skew. The earliest
core sinks are single-register payload entry gate clones (288.8 ps) and
the latest are free-register leaves in the west half
(``clkbuf_leaf_84_core_clk_regs`` at 356.5 ps, 24 registers at x = 40 um),
the same leaves as in the trial of record j, section 8. The framer-port
registers stand at 82.3 to 87.6 ps. Timed on ``6_cts.odb`` with the
platform's wire estimates, the west leaves' clock paths spend 185 ps at SS
in the second and third levels of the register tree
(``clkbuf_2_1_0_core_clk_regs`` and ``clkbuf_4_5_0_core_clk_regs``), whose
wires run to the west edge, where the path to an east leaf
(``clkbuf_leaf_224_core_clk_regs``) spends 63 ps there.

2. Repair and global route
==========================

.. code-block:: text

   6_repair  hold buffers at endpoints in func mode: 15527 at 10991 of 10992 endpoints
             [INFO RSZ-0032] Inserted 76 hold buffers.
             tns max -263.9   wns max -22.0   worst slack min 10.1
   6_shift   hold buffers at endpoints in shift mode: 537 at 517 of 517 endpoints
             [INFO RSZ-0032] Inserted 1933 hold buffers.
   7_grt     Total  6128028  1897830  30.97%  0 / 0 / 0
             global route overflow: 0
             tns max -11280.1   wns max -50.7   worst slack min 3.0
             [INFO RSZ-0032] Inserted 28 hold buffers.
             Design area 31984 um^2 63% utilization.
             tns max -1204.3   wns max -39.1   worst slack min 10.0

The func repair placed 1,839 more hold buffers than in record j, since the
leaf window stands 15 ps later against the SRAM clock pins and the
framer-port branch. Global route had no overflow. Its repair left setup at
-39.1 ps (record j: -14.0 ps) at ``u_rate_adapt/residue_bits[23]``, the
class of record j's sign-off miss, and ``br_rdata[0]`` 17.2 ps over the
flow-only bound of 220 ps. Hold was met with global-route estimates.

3. Detailed route and final stage
=================================

The detailed router ran at 6 threads and converged in six iterations and
1 h 27 min (record j: eight and 1 h 20 min), with a peak of 44.2 GB. It
left no violation, and ``check_antennas`` found no net or pin over the
rule.

.. table:: Detailed route, violations after each iteration

   =========  ==========  =========
   Iteration  Violations  Minutes
   =========  ==========  =========
   0          42,652      26.4
   1          6,620       30.4
   2          5,157       19.0
   3          243         9.3
   4          6           1.0
   5          0           0.1
   =========  ==========  =========

Signal wiring totals 1,103,746 um with 1,410,063 vias: 161,305 um on M2,
332,449 on M3, 266,710 on M4, 148,153 on M5, 158,234 on M6 and 36,892 on
M7, 0.3% less than in record j.

The final stage placed 567,371 filler cells and renamed no net, and
``check_gds.py`` found the GDS equal to the DEF (694,461 instances of 207
masters, 1,500,604 vias).

4. Timing ECO
=============

The ECO stage ran on ``6_final`` with ``make eco``. Its list sessions,
timed with the OpenRCX SPEF, found 22 setup endpoints in func mode at up to
-18.5 ps, the worst ``u_rate_adapt/residue_bits[23]``, no func hold miss,
and one shift-mode hold miss, at the port ``scan_out[34]`` (-5.8 ps at FF).
None of the framer outputs is listed any more: they hold at 0 in shift
mode. Record j listed 28 setup endpoints and 260 shift-mode hold misses.

.. code-block:: text

   func setup: 22 violating endpoints
   func hold: 0 violating endpoints
   shift hold: 1 violating endpoints          {scan_out[34]} -5.8
   [INFO RSZ-0034] Found 68 slew violations.
   [INFO RSZ-0038] Inserted 52 buffers in 68 nets.
   [INFO RSZ-0045] Inserted 2 buffers, 2 to split loads.
   [INFO RSZ-0051] Resized 28 instances: 2 up, 0 up match, 0 down, 26 VT
   [INFO RSZ-0043] Swapped pins on 6 instances.
   ECO cells: 54 added, 44 resized, 567371 removed, 98 moved or new
   ECO nets: 241 to reroute
   worst slack max 2.4
   worst slack min 5.3
   leftover: shift hold scan_out[34] (port)

The repair session took setup from -18.5 to +2.4 ps and left the scan
output, since it gives ports no delay cell. The routing session at 4
threads spent 12.5 min in pin access and finished the router's first pass
after another 28.3 min, with a peak of 43.5 GB, and this time without a
DRT-1231 stop. That pass left 2,190 violations, and the second pass
covered the whole block again at the pace of a full detailed route (30%
in 8.7 min, 1,477 violations). The session was stopped there, 51 min in,
so that the sign-off run could follow it, and ``6_eco`` was
not written. The first pass of an ECO route on this block thus costs
about what a full detailed route's first pass does, and the ECO's routing
can be expected to take about as long as the stage's own (finding D14).
The stage now also gives a scan output short of hold in shift mode its
delay cells on the port's own net (commit of this record), which has not
yet run.

5. Own reports
==============

The clock, bus, SLVT, outline and hold-buffer reports read ``6_final``
with the OpenRCX SPEF, by the commands of ``make reports`` run one after
another beside the sign-off run. All nine passed, where three failed in
record j.

.. table:: Project reports on 6_final against record j

   =====================================  ====================  ====================  ========
   Figure                                 Record j              This run              Limit
   =====================================  ====================  ====================  ========
   core_clk min / max, skew, SS (ps)      259.1 / 343.2, 84.0   285.2 / 348.5, 63.3   350, 80
   core_clk min / max, skew, FF (ps)      185.2 / 256.5, 71.3   196.1 / 262.8, 66.7   350, 80
   Worst clock-tree slew, SS (ps)         146.4                 121.9                 320
   Lane trees, max and skew, SS (ps)      323.6, 12.8           329.1, 19.5           350, 80
   hclk max and skew, SS (ps)             336.0, 40.0           329.0, 32.7           350, 80
   Framer-port registers, SS (ps)         77.0 to 83.7          79.7 to 88.1          180
   Framer-port registers, FF (ps)         48.2 to 56.0          50.1 to 59.1          180
   Gray bus delay, SS (ps)                256.9                 307.4                 640
   Gray bus spread, SS (ps)               17.7                  32.6                  120
   Bridge address and write spread (ps)   141.6                 63.2                  120
   Bridge read data spread, SS (ps)       241.2                 98.4                  120
   SLVT share                             19.2%                 19.4%                 32%
   Utilization, floorplan / routed        53.5% / 62.8%         53.5% / 63.2%         52 to 54
   Hold buffers                           17,010                18,130                none
   =====================================  ====================  ====================  ========

The core tree meets both its limits at SS, with 1.5 ps of insertion and
16.7 ps of skew to spare, and the shift-mode reports give the same trees.
The ``g_deskew[2]`` payload registers of finding D20 are no longer at the
late end, which confirms that finding's fix. The latest sinks are the west
free-register leaves of section 1, so the insertion limit is what the next
tree work has to protect. The bridge buses meet their spread at both
corners (finding D19 confirmed): the read data bits lie at 111.2 to
209.6 ps at SS and the address and write data at 191.6 to 254.7 ps. The
Gray buses stay far inside their limits, though the lane 3 write pointer
spread rose to 32.6 ps.

.. table:: Hold buffers by endpoint class on 6_final.odb (hold_buffers report)

   =============  ==============  ==================
   Class          Count           Area (um2)
   =============  ==============  ==================
   Scan input     9,850           718.1
   Register data  2,751           200.5
   SRAM pin       3,950           288.0
   Output port    1               0.1
   Other logic    1,548           112.8
   Mixed          30              2.2
   All            18,130          1,321.7
   =============  ==============  ==================

They make 15.1% of the 120,145 instances without fill and taps. The SRAM
class grew by 1,488 against record j, and its cause has not been traced.
At the tree stage the SRAM clock pins stood 4.3 ps before to 24.8 ps after
the leaf window's early edge, against 9.6 ps before to 21.3 ps after in
record j, which accounts for part of it at most.

The hold-margin comparison (placement estimates on the final database
against extracted wires, endpoints under 60 ps) gave at FF 25.7 ps at SRAM
pins, 18.4 ps at register data and 7.6 ps at scan inputs at the 99.9th
percentile, and at SS 7.8 ps or less in every class. No endpoint was short
of hold with extracted wires at either corner.

6. Sign-off run
===============

``signoff run`` ran in both modes at SS, TT and FF on ``6_final`` at eight
jobs, with the hand-off views of this run, beside the own reports, the
integration run and a CI run. It took 1 h 24 min and ended in SIGNOFF OPEN, with 27 checks passed and
every failing item on the pending list.
The pending list of that run held rows for the setup, slew and scan
output misses that the ECO stage's list had found, and none for the
crossing, the framer outputs and the clock pins, which that list or the
own reports no longer showed.

.. table:: Sign-off run on 6_final of record k

   ===========  =======  ==================================================
   Check        Verdict  Items and cause
   ===========  =======  ==================================================
   lock         PASS     limits equal to the locked copy
   rebuilt      PASS     7 of 7, the hand-off views of this run
   size         PASS     89,663 of the 196,000 cells planned
   design       PASS     14 of 14
   structure    PASS     7 of 7
   bench        PASS     20 of 20
   coverage     PASS     3 of 3
   equiv        PASS     6 of 6
   rtl          PASS     7 of 7
   crossings    PASS     9 of 9
   lvs          PASS     7 of 7
   placement    PASS     4 of 4
   grid         PASS     7 of 7
   power        PASS     8 of 8
   electrical   OPEN     9 of 13, slew at 90 pins at SS and 3 at FF, in
                         both modes (none at TT)
   parasitics   PASS     3 of 3
   slack        OPEN     40 of 42, setup at SS in func and ``scan_out[34]``
                         hold in shift at FF
   corners      PASS     11 of 11
   macros       PASS     11 of 11
   drc          PASS     3 of 3
   mutants      PASS     2 of 2
   ir           PASS     2 of 2
   gatesim      PASS     24 of 24
   clocks       PASS     22 of 22
   constrained  PASS     19 of 19
   exceptions   PASS     3 of 3
   sdc          PASS     27 of 27
   routing      PASS     6 of 6
   goals        PASS     1 of 1
   record       OPEN     no runs/signoff.csv yet, pending
   ===========  =======  ==================================================

.. code-block:: text

   fail setup/func/SS: -0.018532 ns (at least 0), g_client[1].u_client_acc/read_row[7]$_SDFFE_PN0P_/QN to
        u_rate_adapt/residue_bits[23]$_SDFFE_PN0P_/D; 22 of 59613 endpoints miss, by 0.08456 ns in all
   fail output_hold/shift/FF: -0.005605 ns (at least 0), u_framer_port/rsp_data[127]$_DFF_P_/QN to scan_out[34];
        1 of 75 endpoints miss, by 0.005605 ns in all
   fail slew/func/SS: 90 pins over; worst g_deskew[0].u_deskew/u_sram/hold_func_316122540/A 0.3806 ns (at most 0.32)
   fail slew/func/FF: 3 pins over; worst u_payload_buf/g_entry[0].u_entry_gate/u_icg_clone35/SE 0.3207 ns (at most 0.32)
   SIGNOFF OPEN kavehlo_sar (not signed off): 27 passed; open: slack, electrical, record;
        not applicable: frozen, antenna, levels, faults

Against record j, the framer outputs left the shift-mode checks (259
misses gone, finding D18 confirmed), the crossing ``u_core_regs/irq`` to
``u_irq_sync`` met hold in shift mode, and the clocks check passed: no
clock pin is over 60 ps at TT, where six stood behind the payload gates of
finding D20. Setup at SS improved from 28 endpoints and 20.4 ps to 22
endpoints and 18.5 ps, all in the class of finding D22. Slew fell from 97
to 90 pins at SS, from 16 to none at TT and from 36 to 3 at FF. One new
miss appeared: ``scan_out[34]`` in shift mode at FF, whose chain ends on a
framer-port register (finding D24). DRC, LVS, routing, equivalence, the
RTL comparison, crossings, static IR drop, the gate-level bench and the
mutants passed. The static drop was 1.30% on ``VDD`` and 1.53% on ``VSS``
(record j: 1.36% and 1.30%), at 143.2 mW on the workload run, 89.4 mW of
it in the SRAMs. Hold in func mode was met at every corner, by 5.3 ps at
FF.

The steps that ``make signoff`` runs after the sign-off command were run
by their own commands, since make would have rebuilt the stages whose
scripts changed after this layout: the scan shift simulation of the final
netlist passed through all 40 chains (806 cycles, 4,136 ``scan_out``
bits), the four-state simulation of the RTL passed, and the long bench
runs passed (all five).

7. Hand-off views and integration run
=====================================

``make views`` rebuilt the abstract, the Liberty models at SS and FF, each
in a session of its own, and the constraints of each mode from
``6_final``, and ``make handoff`` copied them into ``handoff/``, where the
sign-off run held them equal to fresh ones. The outline and pins are
unchanged (712 signal pins, 24 VDD and 25 VSS straps on M9). The models
against the block at SS, from ``framer_ss.rpt``:

.. code-block:: text

   port               setup_blk setup_mdl    diff    hold_blk  hold_mdl    diff
   fr_ready                87.0      73.7   -13.3       171.7     191.3    19.6
   fr_req_client          132.7     133.3     0.5        89.9     118.9    29.0
   fr_req_valid           128.2     128.7     0.4       101.1     131.3    30.2
   fr_rsp_data              3.4     -11.3   -14.7       164.4     183.3    18.9

The framer outputs meet their budget on the block by 3.4 ps at SS, no
better than the 3.9 ps of record j. The SDFHx4 registers reach QN in
59 ps, but each output's ``NOR2x1`` drives 10.5 fF of wire to its port
buffer (80 ps, 165 ps of slew), and the ``BUFx2`` port buffer takes 76 ps
into the port load:

.. code-block:: text

   41   26.3   33.0   45.1   82.1 ^ clock_framer_5/Y (BUFx12_ASAP7_75t_SL)
               33.4    2.1   84.3 ^ u_framer_port/rsp_data[114]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
    2    1.6   20.1   59.2  143.4 v u_framer_port/rsp_data[114]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
    1   10.5  165.4   80.0  223.4 ^ u_framer_port/_466_/Y (NOR2x1_ASAP7_75t_R)
    1   10.2   68.7   76.4  299.8 ^ output366/Y (BUFx2_ASAP7_75t_L)
               68.8    1.3  301.2 ^ fr_rsp_data[114] (out)

``make integration``, which now times both corners and fails when either
misses, placed the four copies without overlap and routed the top's nets
to every pin. At FF every copy met every budget (framer outputs
+132.2 ps). At SS the framer outputs missed by 25.9 ps at every copy, and
every other interface met its budget. The stage that the SDFHx4 flops
were to speed up is not the slow one, so the flow now times the framer
outputs 25 ps tighter, to have repair size the gate and the port buffer
(design review, finding D23).

8. Changes after this layout
============================

Three changes were made from this record's reports, none of them yet
through a layout.

.. table:: Changes after record k

   ===================  ==========================================================  ===========================================
   Commit               Change                                                      Cause in this record
   ===================  ==========================================================  ===========================================
   ``21c7956`` (RTL)    Each accumulator entry keeps an insertion flag, decoded     Setup -18.5 ps at 22 endpoints from the
                        as the block is written, and the picker reads four flags    read rows into the rate adapter (D22)
   ``1a6700b``          Flow-only margin of 25 ps on the framer outputs             Framer outputs +3.4 ps on the block and
                                                                                    -25.9 ps at the top at SS (D23)
   ``0b8feeb``          ECO delay cells on a scan output's own net                  ``scan_out[34]`` -5.6 ps shift hold (D24)
   ===================  ==========================================================  ===========================================

The worst setup path of this class (sign-off run, SS) reads the 66-bit
head through the row and bank selects in 312 ps, decodes its insertion
point in 222 ps through a chain of four ``OR4`` gates, and decides the
pick in 294 ps. The RTL change takes the decode off it. The bench,
coverage (99.8% of lines, 99.7% of branches), mutants (29 of 30, the one
survivor as before), the bench runs that must fail and the four-state
simulation passed on it, and a bench built with one bank's flag forced
wrong stopped at the new assertion. CI from a clean clone of that commit
passed in 34 min 55 s. In CI's placement of the new RTL the worst
``core_clk`` setup endpoint with ideal clocks is +7.9 ps
(``u_payload_buf/fill_words[23]``), where this record's placement read
-0.7 ps at ``u_rate_adapt/residue_bits[23]``.

A make target started after commit ``1a6700b`` ran the stages
``2_floorplan`` to ``5_dpl`` of the build folder again with that commit's
flow, because their content stamps follow the flow scripts, and it was
stopped in the tree stage. The databases of this record from ``6_cts`` on,
its ``6_final`` and its views were not touched.
