==================================================================
2026-12-25-j: third routed block and sign-off run
==================================================================

The flow ran from synthesis with the scripts of commit ``66d0cb0``, on the
RTL frozen at commit ``8fdc183``, whose synthesis keeps every register
(design review, finding D13). It is the first layout of that netlist. The
changes against record i went in at their cause, each read from a report
of record i:

.. table:: Changes against record i

   ==================  ==========================================================  ==========================================
   Stage               Change                                                      Cause in record i
   ==================  ==========================================================  ==========================================
   Synthesis           Every register kept, no merging of equal next states        4,710 registers unmatched in the ``rtl``
                                                                                   check (finding D13)
   Every stage         Run-time copies of the sequential libraries without the     Shift-mode hold misses at sign-off that
                       clock gates' ``when`` condition on the fall arc             the flow did not see (finding D15)
   Detailed placement  Buffers on a bridge launching register's output are         Bridge read data spread of 281.6 ps
                       removed before the register moves                           (finding D17)
   Clock tree          Clock gates grow by register count and sink extent after    182 clock pins over 60 ps at TT behind
                       the tree is built                                           count-sized gates (finding D16)
   Global route        Setup repair with a 15 ps margin, last design-rule          128 slew pins and 8 setup endpoints at
                       repair with a 10% slew margin                               sign-off
   ==================  ==========================================================  ==========================================

The picture shows ``6_final.odb``, drawn by ``scripts/layout_image.tcl``.

.. image:: 2026-12-25-j.png
   :width: 480

1. Clock trees
==============

With the grown gates, the core tree's estimates at SS improved by 8.1 ps
at the latest sink and 1.2 ps of skew against record i. The gates grew as
follows: 51 from ICGx1 to ICGx2, 43 from ICGx2 to ICGx3, 281 from ICGx3 to
ICGx4, 12 from ICGx1 to ICGx3, 19 from ICGx2 to ICGx4 and 4 from ICGx1 to
ICGx4. The leaves were balanced into a window of 288.4 to 338.4 ps, with
813 delay buffers at 802 early leaves. The estimates below are the stage's
own report at SS.

.. table:: Trees at the tree stage, SS, placement estimates (ps)

   =========  ===================  ===================
   Tree       Record i             This run
   =========  ===================  ===================
   core_clk   286.1 / 352.4, 66.4  279.2 / 344.3, 65.2
   lane_clk0  311.6 / 325.3, 13.7  311.8 / 324.6, 12.8
   lane_clk1  298.5 / 311.9, 13.4  296.4 / 309.2, 12.9
   lane_clk2  297.7 / 305.7, 8.0   296.1 / 306.2, 10.0
   lane_clk3  319.6 / 330.9, 11.3  295.1 / 306.9, 11.9
   hclk       309.5 / 312.6, 3.1   299.0 / 331.6, 32.6
   =========  ===================  ===================

Each entry gives the earliest and latest sink and the skew. The latest core
leaves are free-register leaves in the west half
(``clkbuf_leaf_94_core_clk_regs`` at 343.6 ps, 18 registers), and the
earliest are payload entry gate clones with four or five registers
(281.0 ps). The framer-port registers stand at 79.5 to 83.8 ps. The eight
SRAM clock pins lie between 9.6 ps before and 21.3 ps after the window's
early edge. ``hclk`` lost the balance of record i: its 120 registers spread
over 32.6 ps.

2. Repair and global route
==========================

.. code-block:: text

   6_repair  hold buffers at endpoints in func mode: 13688 at 10649 of 10649 endpoints
             [INFO RSZ-0032] Inserted 93 hold buffers.
             tns max 0.0   wns max 0.0   worst slack min 12.0
   6_shift   hold buffers at endpoints in shift mode: 559 at 547 of 547 endpoints
             [INFO RSZ-0032] Inserted 1877 hold buffers.
             tns max 0.0   wns max 0.0   worst slack min 12.0
   7_grt     M2  689899  321503  46.60%  0 / 0 / 0
             M7  992309   68288   6.88%  0 / 0 / 0
             Total  6127785  1898334  30.98%  0 / 0 / 0
             global route overflow: 0
             tns max -7417.6   wns max -44.9   worst slack min -16.9
             [INFO RSZ-0094] Found 1097 endpoints with setup violations.
             [INFO RSZ-0051] Resized 527 instances: 101 up, 0 up match, 0 down, 426 VT
             [INFO RSZ-0032] Inserted 767 hold buffers.
             [WARNING RSZ-0064] Unable to repair all hold checks within margin.
             Design area 31747 um^2 63% utilization.
             tns max -43.3   wns max -14.0   worst slack min -2.5

The shift-mode repair now sees the registers behind clock gates (finding
D15): it placed 1,877 hold buffers with ``repair_timing`` beyond the 559
at scan inputs, where record i placed 168. Global route ended at -14.0 ps
of setup and -2.5 ps of hold with global-route estimates. The hold
repair worked through 229 endpoints at the payload SRAMs' write data and
stopped with RSZ-0064 at ``u_payload_buf/u_bank1_low/u_macro/wd_in[77]``
after 767 buffers. With extracted wires the sign-off run found hold met
at FF in func mode (+7.3 ps).

3. Detailed route and final stage
=================================

The detailed router ran at 6 threads and converged in eight iterations and
1 h 20 min (record i: six and 1 h 48 min), with a peak of 44.1 GB. It left
no violation, and ``check_antennas`` found no net or pin over the rule.

.. table:: Detailed route, violations after each iteration

   =========  ==========  =========
   Iteration  Violations  Minutes
   =========  ==========  =========
   0          44,261      24.6
   1          6,784       28.4
   2          5,066       17.0
   3          267         8.4
   4          9           1.1
   5          4           0.1
   6          4           0.0
   7          0           1.0
   =========  ==========  =========

Signal wiring totals 1,107,061 um with 1,394,885 vias: 161,296 um on M2,
330,539 on M3, 264,185 on M4, 149,364 on M5, 162,360 on M6 and 39,314 on
M7, within 0.1% of record i's total.

The final stage placed 575,454 filler cells and renamed no net, and
``check_gds.py`` found the GDS equal to the DEF (700,421 instances of 200
masters, 1,485,426 vias). Two make commands started side by side after
the chain both rewrote the final stage's content stamp, so both began the
final stage again and were stopped before they wrote anything. The stage
was then run once more alone. Its DEF came out with the same content, so
the GDS was not streamed again. The stage log is that of this last run.

4. Own reports
==============

The clock, bus, SLVT, outline and hold-buffer reports read ``6_final``
with the OpenRCX SPEF (``make reports``). Three of nine failed: the core
tree's skew at SS in both modes and the bridge buses at SS.

.. table:: Project reports on 6_final against record i

   =====================================  ====================  ====================  ========
   Figure                                 Record i              This run              Limit
   =====================================  ====================  ====================  ========
   core_clk min / max, skew, SS (ps)      275.4 / 369.7, 94.2   259.1 / 343.2, 84.0   350, 80
   core_clk min / max, skew, FF (ps)      193.2 / 269.7, 76.5   185.2 / 256.5, 71.3   350, 80
   Worst clock-tree slew, SS (ps)         160.6                 146.4                 320
   Lane trees, max and skew, SS (ps)      328.9, 19.4           323.6, 12.8           350, 80
   hclk max and skew, SS (ps)             313.8, 6.0            336.0, 40.0           350, 80
   Framer-port registers, SS (ps)         76.1 to 81.7          77.0 to 83.7          180
   Gray bus delay, SS (ps)                281.0                 256.9                 640
   Gray bus spread, SS (ps)               28.4                  17.7                  120
   Bridge address and write spread (ps)   51.8                  141.6                 120
   Bridge read data spread, SS (ps)       281.6                 241.2                 120
   SLVT share                             18.4%                 19.2%                 32%
   Utilization, floorplan / routed        53.5% / 62.6%         53.5% / 62.8%         52 to 54
   Hold buffers                           13,682                17,010                none
   =====================================  ====================  ====================  ========

The core tree now meets its insertion limit at SS (343.2 ps) and misses
only its skew, by 4.0 ps. Both ends are single sinks. The earliest is the
clock pin of ``g_deskew[2]``'s SRAM at 259.1 ps, 7.2 ps ahead of the
earliest register, as its designed early arrival intends. The latest are
``g_deskew[2].u_deskew/g_payload[0]`` and ``g_payload[1]``'s
``payload_slot[5]`` at 343.2 and 336.0 ps, 9 to 17 ps behind every other
register (326.7 ps). Each of these payload gates drives eight registers
on both sides of the deskew SRAM, 44 um apart in x, from the SRAM's east
edge, because the clone rule keeps up to eight registers within 48 um in
one group. The same pins have the worst clock slew of the block (146.4 ps
at SS). Without them the skew would be 67.6 ps. The tree stage is to
split such groups.

The bridge read data improved for 31 of 32 bits (111 to 140 ps at SS),
which confirms finding D17, but ``br_rdata[0]`` takes 352.5 ps and the
address and write data now spread over 141.6 ps. The paths were read: the
launching register ``read_hold[0]`` drives 22.3 fF from its QN, since its
scan neighbour stayed where it was when the register moved, and reaches
its clock-to-output at 177 ps with 285 ps of slew. On ``reg_wdata[5]``
an ``AND3x1`` of the bit's select drives 12 fF of wire to the capture
side (154 ps). These paths carry only their 640 ps bound and the skew
checks, so timing repair leaves them. Every Gray bus met its limits.

.. table:: Hold buffers by endpoint class on 6_final.odb (make reports, hold_buffers)

   =============  ==============  ==================
   Class          Count           Area (um2)
   =============  ==============  ==================
   Scan input     9,689           706.3
   Register data  2,614           190.6
   SRAM pin       2,462           179.5
   Other logic    2,216           161.5
   Mixed          29              2.1
   All            17,010          1,240.0
   =============  ==============  ==================

The count rose by 3,328 against record i, 2,146 of them in front of other
logic from the shift-mode repair, which now sees the registers behind
clock gates (finding D15). They make 14.4% of the 118,022 instances
without fill and taps.

``make hold-margin`` compared the hold slack that repair saw with
placement estimates against the extracted wires, at every endpoint under
60 ps. At FF the estimates were optimistic by up to 37.9 ps at SRAM pins
(99th percentile 35.2 ps), 23.3 ps at register data (99.9th percentile)
and 8.7 ps at scan inputs (99.9th percentile). At SS all classes stayed
within 7.5 ps at the 99.9th percentile. No endpoint was short of hold
with extracted wires at either corner. These figures give the class
margins of finding D11: about 10 ps at scan inputs, 25 ps at register
data and 40 ps at SRAM pins, in place of a flat margin.

The scan shift simulation of the final netlist passed through all 40
chains (806 cycles, 4,136 ``scan_out`` bits), and the four-state
simulation of the RTL passed.

5. Sign-off run
===============

``signoff run`` ran in both modes at SS, TT and FF on ``6_final`` at six
jobs in 1 h 11 min, with the hand-off views of this run, and ended in
SIGNOFF FAIL with 25 checks passed. Its verdicts are below.

.. table:: Sign-off run on 6_final of record j

   ===========  =======  ==================================================
   Check        Verdict  Items and cause
   ===========  =======  ==================================================
   lock         PASS     limits equal to the locked copy
   rebuilt      PASS     7 of 7, the hand-off views of this run
   size         PASS     89,742 of the 196,000 cells planned
   design       PASS     14 of 14
   structure    PASS     7 of 7
   bench        PASS     20 of 20
   coverage     PASS     3 of 3
   equiv        PASS     6 of 6
   crossings    PASS     9 of 9
   lvs          PASS     7 of 7
   rtl          FAIL     7 of 8: every register now matches (finding
                         D13); only the pending row for the old mismatch
                         failed, as it no longer matched a failure
   placement    PASS     4 of 4
   grid         PASS     7 of 7
   power        PASS     8 of 8
   electrical   OPEN     7 of 13, slew at 97 pins at SS, 16 at TT, 36 at FF
   parasitics   PASS     3 of 3
   slack        FAIL     37 of 44, below
   corners      PASS     11 of 11
   macros       PASS     11 of 11
   gatesim      PASS     24 of 24
   drc          PASS     3 of 3
   mutants      PASS     2 of 2
   ir           PASS     2 of 2
   clocks       OPEN     20 of 22, 6 clock pins over 60 ps at TT
   exceptions   PASS     3 of 3
   constrained  PASS     19 of 19
   sdc          PASS     27 of 27
   routing      PASS     6 of 6
   goals        PASS     1 of 1
   record       OPEN     no runs/signoff.csv yet, pending
   ===========  =======  ==================================================

.. code-block:: text

   fail pending/output_setup/func/SS: nothing fails under the pending row kavehlo_sar:slack:output_setup/func/SS: remove the row
   fail pending/hold/func/FF: nothing fails under the pending row kavehlo_sar:slack:hold/func/FF: remove the row
   fail setup/func/SS: -0.020416 ns, g_client[3].u_client_acc/read_row[25]$_SDFFE_PN0P_/QN to
        u_rate_adapt/residue_bits[18]$_SDFFE_PN0P_/D; 28 of 59489 endpoints miss, by 0.1478 ns in all
   fail output_hold/shift/FF: -0.087399 ns, u_framer_port/fr_rsp_data[4]$_DFF_P_/QN to fr_rsp_data[4];
        259 of 334 endpoints miss
   fail hold/shift/FF: -0.002133 ns, u_core_regs/irq$_SDFF_PN0_/QN to u_reg_bridge/u_irq_sync/meta$_DFF_P_/D;
        1 of 59527 endpoints miss
   fail slew/func/SS: 97 pins over; worst g_deskew[0].u_deskew/u_sram/hold_func_183220196/A 0.4085 ns (at most 0.32)
   fail slew/func/TT: 16 pins over; worst g_client[3].u_client_acc/_09756_/B2 0.3565 ns (at most 0.32)
   fail slew/func/TT (clocks): 132.2 ps (at most 60), g_deskew[2].u_deskew/g_payload[0].payload_slot[5]$_DFF_P_/CLK;
        6 of 28114 pins over
   SIGNOFF FAIL kavehlo_sar (not signed off): 25 passed; failed: rtl, slack; open: clocks, electrical, record

Against record i, the framer outputs now meet their functional budget
and hold at FF is met in func mode, so both pending rows failed as stale,
as did the ``rtl`` row. Shift-mode hold at scan inputs went from 154
endpoints and 27.8 ps to one crossing of 2.1 ps: the shift-mode repair now
sees the registers behind clock gates (finding D15). Setup at SS has 28
endpoints of up to 20.4 ps, in the client accumulators' read rows into the
rate adapter and no longer at the payload SRAMs' write data. Slew at SS
fell from 128 pins to 97. The clock-pin slew at TT fell from 182 pins to
6, all behind the two ``g_deskew[2]`` payload gates of finding D20, which
confirms the gate sizing of finding D16 for every other gate. The static
drop passed on both rails, and DRC, LVS, routing, equivalence, crossings
and the gate-level bench passed. The framer outputs' shift-mode hold is
unchanged, as expected before the gate of section 6 is in a layout.

The stale rows have been removed from ``signoff/pending``, and the rows
that stay carry this run's figures. The sign-off run was not repeated with
the new list.

The gate-level bench ran on the final netlist. The long bench runs and
the four-state simulation passed, and the scan shift simulation is in
section 4.

5.1 Hand-off views and integration run
--------------------------------------

``make views`` rebuilt the abstract, the Liberty models at SS and FF, each
in a session of its own, and the constraints of each mode from
``6_final``, and the sign-off run held the committed copies equal to them.
The outline and pins of the abstract are unchanged. The models against the
block at SS, from ``framer_ss.rpt``:

.. code-block:: text

   port               setup_blk setup_mdl    diff    hold_blk  hold_mdl    diff
   fr_ready                85.0      72.0   -13.0       171.1     191.4    20.4
   fr_req_valid           176.1     174.4    -1.7        59.6      86.9    27.3
   fr_rsp_data              3.9     -10.4   -14.3       167.6     186.5    18.9

The four-copy integration run placed the copies without overlap and
routed the top's nets to every pin, but failed its framer output budget at
SS by 25.0 ps at every copy, with every other interface met. ``make
integration`` stops at that failure, so its FF step was run alone with the
same command, and every copy met every budget at FF (framer outputs
+133.8 ps).
The block meets that budget by 3.9 ps, the SS model reads it 14.3 ps
slower, and the top's wires between the block pins and its own ports add
the rest (design review, finding D21).

6. Shift gate at the framer outputs, to global route
====================================================

In the sign-off run of record i every framer output missed hold in shift
mode at FF (259 of 259, 94.4 ps the worst), because the shift budgets count
from the mean ``scan_clk`` arrival while the framer-port registers launch
from the early branch. Every framer output is now held at 0 while
``scan_en`` is high (design review, finding D18). The gate is a NOR2 of the
register's QN and ``scan_en``, in place of the inverter, and detailed
placement stands it where the inverter stood. This change was run from
synthesis to global route beside this record's detailed route, on the
scripts of this record and the same settings, to judge its cost before a
layout is built with it.

.. table:: Shift gate against this run, to global route (SS, func unless named)

   ========================================  ===================  ===================
   Figure                                    This run             With the gate
   ========================================  ===================  ===================
   Worst framer output, 7_grt (ps)           +15.3                +15.1
   Worst shift hold before shift repair      -96.3                -41.4
   Core tree at the tree stage (ps)          279.2 / 344.3, 65.2  291.4 / 375.9, 84.5
   Delay buffers at early leaves             813 at 802           1,814 at 1,203
   7_grt setup after repair (ps)             -14.0                -35.4
   7_grt hold after repair (ps)              -2.5                 +7.1
   Design area at 7_grt (um2)                31,747               32,124
   ========================================  ===================  ===================

The gate costs the framer outputs nothing measurable once repair has sized
it: the worst output stands at +15.1 ps against +15.3 ps, both from the
``core_clk`` pin with the routed branch estimated from global routing. The
worst shift-mode hold before repair rose from -96.3 to -41.4 ps, as the
framer outputs left the shift-mode checks.

The changed netlist gave a different placement, and the tree stage built a
worse core tree on it: its latest leaves are gate clones of
``g_client[0].u_client_acc/g_bank[3]`` with 17 registers over 36 um each
(373 to 375 ps), and the leaf window moved 29 ps later. The setup figure at
global route (-35.4 ps at ``u_rate_adapt/g_select[0].g_copy[2].copy``)
follows from that tree and not from the gate. The tree's dependence on the
placement of the accumulator rows is a tree-stage item for the next layout.

7. Timing ECO
=============

The ECO stage ran on ``6_final`` with the scripts of this record, its two
repair sessions and its routing session started by hand with the commands
of ``mk/final.mk``, since make was then serving the sign-off run's
neighbours. The list session found 28 setup endpoints in func mode and
260 hold endpoints in shift mode, 259 of them framer outputs, which it
leaves (section 6). The repair session resized nine cells, swapped pins
on four and split one load, which took setup from -20.4 to +1.1 ps with
the OpenRCX SPEF. It also buffered 53 slew nets with 42 buffers, mended
the one shift-mode hold miss with one delay cell, and left 152 nets to be
routed again.

.. code-block:: text

   func setup: 28 violating endpoints
   func hold: 0 violating endpoints
   [INFO RSZ-0038] Inserted 42 buffers in 53 nets.
   [INFO RSZ-0051] Resized 9 instances: 3 up, 0 up match, 0 down, 6 VT
   ECO cells: 44 added, 18 resized, 575454 removed, 62 moved or new
   ECO nets: 152 to reroute
   worst slack max 1.1
   worst slack min 7.3

The routing session at 4 threads held 5.4 GB through pin access and rose
to 42 GB in the router's first pass (44.2 GB at its peak), so finding D14
is a matter of running it alone: it fits the machine when no other large
job runs beside it. The first pass covered the whole block again, at
about 2.5 minutes for each tenth. At 80% the router logged a pin without
access point, ``u_gearbox/g_residue[1].residue[132]/SE``, and it stopped
with DRT-1231 after the 90% mark, 39 min into the session. Whether an ECO
cell stands beside that flop has not been read. The stage's retry, which takes the wires off that cell's nets and
routes again, did not start: the router's Tcl error carries only the
message number, and the retry looked for the pin in it. The stage now
keeps the router's output and finds the pin there.

.. code-block:: text

       Completing 80% with 1261 violations.
       elapsed time = 00:20:44, memory = 42249.95 (MB).
   [ERROR DRT-1231] Pin u_gearbox/g_residue\[1\].residue\[132\]$_DFF_P_/SE does not have access point
       Completing 90% with 1261 violations.
   [ERROR FLW-0084] detailed_route: DRT-1231

With the fix (commit ``9506372``), the routing session ran again on the same
``6_eco_placed.odb``. The router stopped at the same pin at the same point
of its first pass, and the retry now read the pin, took the wires off that
flop's nets and began a second routing pass:

.. code-block:: text

   ECO route: attempt 1 stopped at u_gearbox/g_residue\[1\].residue\[132\]$_DFF_P_, its nets lose their wires

The second pass was still in pin access when this record was written, and
it was stopped so that the work could land, so ``6_eco`` was not written.
Whether taking the wires off clears that pin, or the ECO has to keep its
cells away from it, is the first measurement of the next ECO run.

8. Trial of the next flow, to shift repair
==========================================

Findings D19 to D21 of this block were answered in the flow (commit
``097d9c0``): SDFHx4 for the framer output registers, clone groups of at
most four registers within 48 um (tightened below), and a flow-only bound
on the bridge buses. The flow ran from synthesis on the RTL with the shift gate of
section 6, at the settings of this record, through the shift-mode repair,
and was then stopped so that the ECO's routing pass and a CI run from a
clean clone had the machine.

.. table:: Trial of the next flow against this run, SS, estimates

   ========================================  ===================  ===================
   Figure                                    This run             Trial
   ========================================  ===================  ===================
   Clock gates, clones added                 464, 1,245           464, 1,300
   Leaf window (ps)                          288.4 to 338.4       301.5 to 351.5
   Delay buffers at early leaves             813 at 802           1,190 at 1,053
   Core tree at the tree stage (ps)          279.2 / 344.3, 65.2  289.8 / 357.7, 67.9
   Framer-port registers (ps)                79.5 to 83.8         82.3 to 87.6
   Hold buffers at endpoints, func           13,688 at 10,649     14,427 at 10,673
   Setup after func repair (ps)              0.0                  -22.9
   ``br_rdata[0]`` after func repair (ps)    not reported         135.7
   ========================================  ===================  ===================

The two ``g_deskew[2]`` payload gates of finding D20 were split into six
groups each. The core tree's skew estimate stayed within its plan, but this placement put the leaf window 13 ps later than this run's,
and its latest leaves are free-register leaves in the west half again
(``clkbuf_leaf_84_core_clk_regs`` at 354.5 ps), so the insertion estimate
is over the 350 ps limit. With the flow bound, repair brought
``br_rdata[0]`` to 135.7 ps (352.5 ps routed in this run). Setup after the
func repair stage was -22.9 ps at ``u_rate_adapt/residue_bits[23]``, the
class that missed at sign-off in this run.

In this trial the scan stitching still took SDFHx1 only, so the 259 SDFHx4
registers stayed off the chains and their QN carried no scan neighbour.
Its framer output figures are therefore not given. The floorplan check
failed on exactly that (259 scan flops on no chain). With stitching taking
every SDFH size, ``4_stitch`` and ``5_dpl`` were run again on the trial's
placement: the floorplan check passed, and the scan shift simulation
passed through all 40 chains (792 cycles).

The two payload gates of finding D20 still drove four registers each
across the deskew SRAM (39 um) in this trial, so the clone rule was
tightened to groups of 24 um or less (commit ``7ea10be``). The tree stage
was run again with it on the placement made with the stitching fix:
1,369 clones (1,300 in the trial), each payload gate's groups on one side
of the SRAM and 3.4 um wide at most, and the core tree at 288.8 / 359.7 ps,
70.9 ps of skew at SS. The latest leaves are west free-register leaves
(``clkbuf_leaf_84_core_clk_regs`` at 356.5 ps) in both runs of this
placement, as in this run's tree, so the next tree-stage work is the
trunk to the west half, whose leaves set the insertion.
