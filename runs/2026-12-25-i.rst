==================================================================
2026-12-25-i: second routed block, timing ECO and sign-off run
==================================================================

The flow ran from synthesis on the RTL with the reset handshake of design
review finding D8 and the 16-bit bridge write data of finding D9, with the
scripts of commit ``403d34d``. Four changes against record h went in at
their cause, each read from a report of record h:

.. table:: Changes against record h

   ==================  ==========================================================  ==========================================
   Stage               Change                                                      Cause in record h
   ==================  ==========================================================  ==========================================
   Power grid          M8 and M9 straps at a 10.8 um pitch, in place of 21.6       2.42% VDD drop in the east strip beyond
                                                                                   the last M9 VDD strap, 1.67% elsewhere
   Clock tree          A buffer whose loads are all leaf buffers moves to their    ``clkbuf_5_31`` 93 um from its seven
                       centre when it stands more than 40 um away (5 moved)        leaves, 241.7 ps slew at the farthest
   Global route        Adjustment 0.45 on M2, 0.35 on M3, 0.20 on M4 to M7,        M2 held 32,000 of the 52,693 violations
                       in place of 0.25 on every layer                             of the router's first pass
   Global route        Design rules repaired again after setup and hold repair     443 pins over the slew limit at sign-off
   ==================  ==========================================================  ==========================================

The picture shows ``6_final.odb``, drawn by ``scripts/layout_image.tcl``.

.. image:: 2026-12-25-i.png
   :width: 480

1. Clock trees
==============

The tree stage moved five buffers above leaf groups and balanced the leaves
into a window of 291.9 to 341.9 ps, 10 ps later than record h's, with 790
delay buffers at 673 early leaves (332 at 328 in record h). The estimates
below are the stage's own report at SS.

.. table:: Trees at the tree stage, SS, placement estimates (ps)

   =========  ===================  ===================
   Tree       Record h             This run
   =========  ===================  ===================
   core_clk   278.8 / 346.4, 67.6  286.1 / 352.4, 66.4
   lane_clk0  289.0 / 303.0, 14.0  311.6 / 325.3, 13.7
   lane_clk1  299.8 / 311.6, 11.9  298.5 / 311.9, 13.4
   lane_clk2  298.2 / 307.6, 9.4   297.7 / 305.7, 8.0
   lane_clk3  298.5 / 308.4, 9.9   319.6 / 330.9, 11.3
   hclk       295.3 / 325.1, 29.7  309.5 / 312.6, 3.1
   =========  ===================  ===================

Each entry gives the earliest and latest sink and the skew. The latest core
leaves are now register leaves in the middle of the block
(``clkbuf_leaf_111_core_clk_regs`` at 351.2 ps), no longer the payload
write queue behind the east edge.

2. Repair and global route
==========================

.. code-block:: text

   6_repair  hold buffers at endpoints in func mode: 13179 at 10704 of 10704 endpoints
             tns max -14.6   wns max -5.2   worst slack min 8.9
   6_shift   hold buffers at endpoints in shift mode: 56 at 56 of 56 endpoints
             [INFO RSZ-0032] Inserted 168 hold buffers.
   7_grt     M2  690101  319532  46.30%  0 / 0 / 0
             M7  992309   63264   6.38%  0 / 0 / 0
             Total  6127987  1895372  30.93%  0 / 0 / 0
             global route overflow: 0
             tns max -3656.9   wns max -55.4   worst slack min -9.5
             [INFO RSZ-0034] Found 37 slew violations.   (after timing repair)
             Design area 31645 um^2 63% utilization.
             tns max -12.4   wns max -9.1   worst slack min 10.0

Against record h, the repair stage ended at -5.2 ps (record h -11.6) with
913 fewer hold buffers, and global route at -9.1 ps and +10.0 ps of hold
(record h -24.1 and -19.4). Global route used M2 for 319,532 of its
demand, against 416,890 in record h.

.. table:: Hold buffers by endpoint class on 7_grt.odb (make reports, hold_buffers)

   =============  ==============  ==================
   Class          Count           Area (um2)
   =============  ==============  ==================
   Scan input     8,877           647.1
   Register data  2,534           184.7
   SRAM pin       1,875           136.7
   Output port    1               0.1
   Other logic    364             26.5
   Mixed          31              2.3
   All            13,682          997.4
   =============  ==============  ==================

Record h's block held 15,088 (8,810 at scan inputs, 2,485 at register
data, 2,899 at SRAM pins, 856 in front of other logic), measured by the
same script on its ``6_final.odb``.

3. Detailed route and final stage
=================================

The detailed router ran at 6 threads and converged in six iterations and
1 h 48 min (record h: eight and 1 h 58 min), with a peak of 44.2 GB. It
left no violation, and ``check_antennas`` found no pin over the rule.

.. table:: Detailed route, violations after each iteration

   =========  ==========  =========
   Iteration  Violations  Minutes
   =========  ==========  =========
   0          43,037      33.1
   1          6,802       37.6
   2          5,185       24.1
   3          231         11.7
   4          26          1.5
   5          0           0.3
   =========  ==========  =========

Signal wiring totals 1,106,786 um with 1,386,114 vias: 159,978 um on M2,
331,481 on M3, 265,659 on M4, 153,961 on M5, 160,190 on M6 and 35,514 on
M7. The final stage placed 578,701 filler cells, renamed no net (the tree
stage names its nets apart), and the GDS matched the DEF in
``check_gds.py``.

4. Timing ECO
=============

``make eco`` listed the violations of the routed block with its extracted
SPEF, one session a mode. Setup missed at 14 endpoints, by at most
24.5 ps (``u_payload_buf/u_bank1_low/u_macro/wd_in[125]``), against 96
endpoints and 52.5 ps at sign-off in record h, and hold at one endpoint by
0.2 ps. In shift mode, 259 of the 260 hold misses were framer outputs
(the open item on their shift-mode budget), and the elastic buffer reads
that missed shift-mode hold at 258 endpoints in record h were gone.

.. code-block:: text

   func setup: 14 violating endpoints
   func hold: 1 violating endpoints
   [INFO RSZ-0034] Found 83 slew violations.
   [INFO RSZ-0038] Inserted 68 buffers in 83 nets.
   [INFO RSZ-0051] Resized 12 instances: 0 up, 0 up match, 0 down, 12 VT
   [INFO RSZ-0032] Inserted 26 hold buffers.
   ECO cells: 95 added, 32 resized, 578701 removed, 127 moved or new
   ECO nets: 260 to reroute
   [ERROR DRT-1231] Pin u_payload_buf/g_entry\[12\].word\[239\]$_DFF_P_/SE does not have access point
       Completing 30% with 598 violations.
       elapsed time = 00:06:49, memory = 46741.56 (MB).

The repair steps took a few minutes. The detailed router then worked over
the whole block again, as in record h, although only 260 nets had lost
their wires (the 578,701 removed cells are the filler). Its first pass
held 46.7 GB at 30%, against 30.8 GB at the same point of the full route,
and it had logged a pin without an access point, which the stage answers
with a second routing pass. With under 1 GB of memory left, the run was
stopped at 40% of its first pass, and ``6_eco`` was not written. The
sign-off run below is therefore on ``6_final`` (``make signoff
LAYOUT=6_final``), and the routing step of the ECO stays open: it is to
route the changed nets without loading the router's whole-block state,
or at fewer threads, before the stage can serve.

5. Sign-off run and own reports
===============================

Once the ECO was stopped, ``make signoff LAYOUT=6_final`` was started
with ``-o`` on the synthesized database, after the synthesis change of
design review finding D13 had been committed. The ``-o`` option does not
reach the sub-make that builds the views, so that sub-make synthesized the
changed RTL again and rewrote ``1_synth.odb``, ``1_synth.v``, the
floorplan, the power grid and the scan-replaced database before it was
stopped in global placement. The routed and final databases were not
touched. ``1_synth.v`` was restored from a copy taken after this run's
synthesis (28,104 flops, matching the layout), and the sign-off run and
the reports were then made from a checkout of commit ``403d34d``, the
sources of this layout, with the hand-off views of this run, without
make. The outline report read the floorplan of the rewritten database,
whose netlist has ten more flops than this layout's, so its starting
utilization is that of the later netlist.

5.1 Own reports
---------------

The clock, bus, SLVT, outline and hold-buffer reports read ``6_final``
with the OpenRCX SPEF.

.. table:: Project reports on 6_final against record h

   =====================================  ====================  ====================  ========
   Figure                                 Record h              This run              Limit
   =====================================  ====================  ====================  ========
   core_clk min / max, skew, SS (ps)      276.9 / 387.8, 110.9  275.4 / 369.7, 94.2   350, 80
   core_clk min / max, skew, FF (ps)      195.7 / 288.7, 92.9   193.2 / 269.7, 76.5   350, 80
   Worst clock-tree slew, SS (ps)         241.7                 160.6                 320
   Lane trees, max and skew, SS (ps)      309.1, 18.7           328.9, 19.4           350, 80
   hclk max and skew, SS (ps)             319.3, 26.6           313.8, 6.0            350, 80
   Framer-port registers, SS (ps)         77.0 to 83.4          76.1 to 81.7          180
   Gray bus delay, SS (ps)                305.3                 281.0                 640
   Gray bus spread, SS (ps)               35.9                  28.4                  120
   Bridge address and write spread (ps)   93.4                  51.8                  120
   Bridge read data spread, SS (ps)       176.4                 281.6                 120
   SLVT share                             19.8%                 18.4%                 32%
   Utilization, floorplan / routed        53.3% / 62.3%         53.5% / 62.6%         52 to 54
   Hold buffers                           15,088                13,682                none
   =====================================  ====================  ====================  ========

The core tree improved by 18.1 ps of insertion and 16.7 ps of skew at SS
and now meets both limits at FF, but still misses at SS. The bridge read
data spread grew: 29 of its 32 bits now take 190 to 392 ps against 110 to
139 ps for bits 29 to 31. The cause is not traced. These paths are
crossings in func mode but same-clock paths in shift mode, where ``hclk``
captures about 9 ps after the core tree launches, so hold repair in shift
mode may have delayed them unequally; the paths have not been read. The
elastic-buffer reads into ``rx_block`` that missed shift hold at 258
endpoints in record h no longer miss.

The four-state simulation of the RTL passed, and the five long bench runs
passed. The scan shift simulation of the final netlist was run as
``scripts/scanshift/scanshift.sh`` with this database and its chain log.

5.2 Sign-off run
----------------

``signoff run`` ran in both modes at SS, TT and FF on ``6_final`` in
1 h 18 min and ended in SIGNOFF FAIL with 23 checks passed. Its verdicts
are below.

.. table:: Sign-off run on 6_final of record i

   ===========  =======  ==================================================
   Check        Verdict  Items and cause
   ===========  =======  ==================================================
   lock         PASS     limits equal to the locked copy
   rebuilt      PASS     7 of 7, the hand-off views of this run
   size         PASS     89,972 of the 196,000 cells planned
   design       PASS     14 of 14
   structure    PASS     7 of 7, with the 16 unread AHB write data bits
   bench        PASS     20 of 20
   coverage     PASS     3 of 3
   equiv        PASS     6 of 6
   crossings    FAIL     configuration names of commit 403d34d, below
   lvs          PASS     7 of 7
   placement    PASS     4 of 4
   grid         PASS     7 of 7
   drc          PASS     3 of 3
   gatesim      PASS     24 of 24
   mutants      PASS     2 of 2
   macros       PASS     11 of 11
   power        PASS     8 of 8
   parasitics   PASS     3 of 3
   corners      PASS     11 of 11
   ir           FAIL     VDD 1.25%, VSS 1.36%; only the pending row of
                         record h's VDD drop, which no longer fails
   routing      PASS     6 of 6
   slack        OPEN     33 of 42, the misses below, each pending
   electrical   OPEN     11 of 13, 128 slew pins at SS, pending
   rtl          OPEN     5 of 6, registers (finding D13), pending
   clocks       FAIL     20 of 22, clock-pin slew at TT, below
   constrained  PASS     19 of 19
   exceptions   PASS     3 of 3
   sdc          PASS     27 of 27
   goals        PASS     1 of 1
   record       OPEN     no runs/signoff.csv yet, pending
   ===========  =======  ==================================================

.. code-block:: text

   fail setup/func/SS: -0.024499 ns, u_payload_buf/write_slot[0][28]$_DFF_P_/QN to
        u_payload_buf/u_bank1_low/u_macro/wd_in[125]; 8 of 59497 endpoints miss
   fail output_setup/func/SS: -0.009097 ns, u_framer_port/fr_rsp_data[119]$_DFF_P_/QN
        to fr_rsp_data[119]; 6 of 294 endpoints miss
   fail hold/func/FF: -0.000223 ns, u_payload_buf/g_entry[14].word[162]$_DFF_P_/QN to
        u_payload_buf/u_bank0_high/u_macro/wd_in[34]; 1 of 59453 endpoints miss
   fail hold/shift/FF: -0.027779 ns, scan_in[32] to
        u_payload_buf/g_entry[4].word[74]$_DFF_P_/SI; 154 of 59535 endpoints miss
   fail output_hold/shift/FF: -0.094357 ns, u_framer_port/fr_rsp_data[3]$_DFF_P_/QN
        to fr_rsp_data[3]; 259 of 334 endpoints miss
   fail slew/func/SS: 128 pins over; worst g_deskew[2].u_deskew/u_sram/
        hold_func_341123899/A 0.4025 ns (at most 0.32)
   fail registers: 4710 of 28092 registers' next states differ from the RTL

Every timing class shrank against record h: setup from 96 endpoints and
52.5 ps to 8 and 24.5 ps, the framer outputs from 8 and 12.3 ps to 6 and
9.1 ps, hold at FF from 3 endpoints to one of 0.2 ps, shift hold at scan
inputs from 268 endpoints and 52.1 ps to 154 and 27.8 ps, and slew from
443 pins to 128. The framer outputs' shift-mode hold is unchanged, as the
open item on their budget expects.

The crossings check failed on names. In this netlist the top Gray bit of
each read pointer is its own flop, so ``read_binary`` named no crossing,
and the scan order put other registers at the chain ends, so the list of
chain-end registers of the scan-output entry no longer held. A run of the
crossings check alone with an entry that takes every crossing into
``scan_out`` in func mode, whatever its register, and a Gray entry
without ``read_binary`` passed 9 of 9. The committed configuration now has
that scan-output entry, and its Gray entry names the Gray registers alone,
as a netlist from commit ``8fdc183`` on keeps them apart.

The ``rtl`` check fails as finding D13 expects, because this layout's
netlist has the merged and renamed registers.

The static drop met its limit on both rails with the 10.8 um M8 and M9
pitch (VDD 1.25% against 2.42% in record h), and the ``ir`` check failed
only because the pending row for the old drop no longer matched a
failure. The row is removed.

The ``clocks`` check ran with the mended framer-port names for the first
time. The framer-port registers are taken as offset on purpose, and every
other register on a port path lies within the limit of the mean. It
failed on the clock-pin slew at TT, which the sign-off holds to 60 ps on
ASAP7: 182 of 28,104 clock pins are over, the worst
``g_deskew[2].u_deskew/g_payload[2].payload_slot[10]/CLK`` at 129.5 ps.
The project's clock report holds clock pins to the Liberty limit of
320 ps only, so it passed them (160.6 ps at SS at the same pin). The tree
stage and the clock report are to hold clock pins to 60 ps at TT, and the
row stands in ``signoff/pending`` until then.

.. code-block:: text

   fail slew/func/TT: 129.51 ps (at most 60), g_deskew[2].u_deskew/g_payload[2].payload_slot[10]$_DFF_P_/CLK; 182 of 28104 pins over
   SIGNOFF FAIL kavehlo_sar (not signed off): 23 passed; failed: crossings, ir, clocks; open: rtl, slack, electrical, record
