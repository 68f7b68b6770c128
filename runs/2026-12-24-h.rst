==================================================================
2026-12-24-h: first routed block, GDS and whole sign-off run
==================================================================

The scripts and netlist are those of record 2026-12-24-g, and the flow ran
from synthesis on a new machine with an empty build folder (commit
``558c84b`` for the stages up to detailed routing, then the final-stage
and configuration commits named below). The tree, scan reorder and both
repair passes gave the same figures as record g to the last digit, so the
stages repeat at their pinned thread counts. The picture shows
``6_final.odb``, drawn by ``make image`` with ``IMAGE_STAGE=6_final``.

.. image:: 2026-12-24-h.png
   :width: 480

1. Global route
===============

Global routing left no overflow, with 30.21% of the M2 to M7 resource
used. The stage then repaired design rules, setup and hold on the routed
wires, one pass each.

.. code-block:: text

   Total          6379201       1926989           30.21%             0 /  0 /  0
   global route overflow: 0
   tns max -3176.3
   wns max -46.7
   worst slack min -16.9
   [INFO RSZ-0034] Found 253 slew violations.
   [INFO RSZ-0038] Inserted 391 buffers in 253 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 589 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Design area 31519 um^2 62% utilization.
   cells added at global route: 993
   wns max -24.1
   worst slack min -19.4

The figures before repair differ from the table of record g (-102.2 ps
there), although the database that entered the stage was the same. The
logs of record g were not kept, so the difference is not traced. The worst
hold endpoint after repair, ``u_payload_buf/g_entry[4].word[22]/SI``, did
not improve over the pass. Setup repair left new slew violations behind:
the 16 loads of ``u_payload_buf`` word bit 76 see 486 ps against the
320 ps limit, and hold buffers in front of ``g_deskew[2]``'s SRAM up to
475 ps.

2. Detailed route
=================

The detailed router ran at 6 threads on ``7_grt.odb`` and converged in
eight iterations and 1 h 58 min, with a peak of 44.2 GB. It left no
violation, and ``check_antennas`` found no net or pin over the rule.

.. table:: Detailed route, violations after each iteration

   =========  ==========  =========
   Iteration  Violations  Minutes
   =========  ==========  =========
   0          52,693      35.2
   1          9,409       38.4
   2          7,235       26.8
   3          353         14.4
   4          35          1.7
   5          5           0.6
   6          5           0.1
   7          0           1.3
   =========  ==========  =========

Signal wiring totals 1,131,336 um with 1,440,797 vias: 191,687 um on M2,
371,608 on M3, 259,233 on M4, 137,230 on M5, 140,016 on M6 and 31,560 on
M7, and none on M1, M8 or M9.

3. Final stage, GDS and extraction
==================================

The final stage placed 582,967 filler cells and passed its placement,
fill and supply checks. The GDS streamed through the flow's KLayout merge
and ``check_gds.py`` without an unexpected warning, and OpenRCX extracted
116,185 signal nets.

The first sign-off run stopped its ``rtl``, ``structure``, ``crossings``
and ``equiv`` checks at the final netlist:

.. code-block:: text

   ERROR: Cannot add cell `\clock_delay_hclk_1' because a signal with the
   same name was already created

The tree stage names 402 nets after the buffers that drive them (leaf
delay, lane and ``hclk`` delay, framer, root and SRAM tap nets), and
``write_verilog`` keeps both names. The same names made OpenSTA drop 990
coupling entries of the SPEF in the hand-off sessions (STA-1652). The
final stage now renames these nets with a ``_net`` suffix, which changes
no connection or shape (commit ``787cf39``), and the final stage, GDS,
extraction and sign-off run were made again. The tree stage now names
its nets apart at the source (commit ``52c817e``): on this run's placed
database it gave the same tree and no net named as a cell.

4. Sign-off run
===============

``make signoff`` ran the whole ``signoff run`` in both modes at SS, TT and
FF on ``6_final``, at 4 threads. The verdicts are below.

.. table:: Sign-off run on 6_final, both modes, SS, TT and FF

   ===========  =======  ==================================================
   Check        Verdict  Items and cause
   ===========  =======  ==================================================
   lock         PASS     limits equal to the locked copy
   size         PASS     88,150 of the 196,000 cells planned
   design       PASS     14 of 14
   bench        PASS     20 of 20, 42 s of runs
   coverage     PASS     3 of 3
   mutants      PASS     survivors 8 (deskew) and 91 (lane receiver)
   gatesim      PASS     24 of 24, every bench run on the final netlist
   equiv        PASS     6 of 6, with scan_en and test_mode low
   rtl          FAIL     4,990 registers unmatched, 189 undecided, 5 differ
   structure    FAIL     16 allowed unread AHB inputs matched nothing
   crossings    FAIL     2,161 crossings unlisted under the netlist's names
   placement    PASS     4 of 4
   macros       PASS     11 of 11
   grid         PASS     7 of 7
   power        PASS     139.72 mW at SS, SRAMs at their stated power
   ir           FAIL     VDD 2.42% against 2%, VSS within
   parasitics   PASS     3 of 3
   corners      PASS     11 of 11
   slack        FAIL     33 of 42, listed below
   clocks       ERROR    the framer-port offset name matched no register
   electrical   FAIL     443 pins over the slew limit at SS, 131 at FF
   constrained  PASS     19 of 19
   exceptions   PASS     3 of 3
   sdc          PASS     27 of 27
   routing      PASS     6 of 6, signals on M2 to M7
   drc          PASS     3 of 3, on 112 of 560 windows
   lvs          PASS     7 of 7, metal and vias traced to the cell pins
   goals        PASS     1 of 1
   record       ERROR    no runs/signoff.csv yet
   ===========  =======  ==================================================

.. code-block:: text

   fail setup/func/SS: -0.052488 ns, u_payload_buf/write_slot[0][30]$_DFF_P_/QN to
        u_payload_buf/u_bank1_low/u_macro/wd_in[115]; 96 of 59517 endpoints miss
   fail output_setup/func/SS: -0.012345 ns, u_framer_port/fr_rsp_data[118]$_DFF_P_/QN
        to fr_rsp_data[118]; 8 of 294 endpoints miss
   fail hold/func/FF: -0.003549 ns, u_payload_buf/g_entry[10].word[57]$_DFF_P_/QN to
        u_payload_buf/g_entry[10].word[20]$_DFF_P_/SI; 3 of 59473 endpoints miss
   fail hold/shift/FF: -0.052114 ns, scan_in[28] to
        u_payload_buf/g_entry[12].word[17]$_DFF_P_/SI; 268 of 59551 endpoints miss
   fail output_hold/shift/FF: -0.099241 ns, u_framer_port/fr_rsp_data[4]$_DFF_P_/QN
        to fr_rsp_data[4]; 259 of 334 endpoints miss
   fail drop/VDD: 2.42 % (at most 2), 15.2 mV at clkbuf_leaf_214_core_clk (263.682, 168.75)
   SIGNOFF FAIL kavehlo_sar (not signed off): 21 passed; failed: rtl, structure,
        crossings, ir, slack, clocks, electrical, record

Three of the failures were names in the configuration that the final
netlist spells differently, and are mended in commit ``563deb5``.
Synthesis merges the top Gray bit of each pointer into its binary count,
the lane in-reset flag is ``hold_pipe[0]``, the buffer words are
``g_entry[*].word``, and five chain ends reach ``scan_out``, which carries
no function in func mode. A run of the crossings check alone with the
mended names passed. The framer-port offset now names its registers with
the netlist's slash, which has not yet been run. The AHB write data bits
16 to 31 are read by bridge registers whose outputs go nowhere (design
review, finding D9), so only ``ahb_htrans[0]`` stays an allowed unread
input.

The ``rtl`` check leaves most registers unmatched or undecided behind
registers that synthesis re-encoded (``held`` of each deskew buffer and
the payload buffer's write client have no partner on the other side),
while the gate-level simulation of every bench run and the equivalence of
the final with the synthesized netlist pass. The cause is not yet traced,
and the item stands in signoff/pending. The setup, hold, slew and drop
failures stand there too, by class, each with its figure.

4.1 Clock trees after routing
-----------------------------

``make reports`` read the trees with the extracted SPEF. The lane trees,
``hclk`` and the framer-port branch meet their limits, and the core tree
misses both.

.. table:: Core tree, stage report before repair against the routed block

   ==========================  =====  =====  =====  =====
   Database                    Min    Mean   Max    Skew
   ==========================  =====  =====  =====  =====
   Tree stage, SS (estimates)  278.8  306.5  346.4  67.6
   Routed, SS (extracted)      276.9  308.3  387.8  110.9
   Routed, FF (extracted)      195.7  223.2  288.7  92.9
   ==========================  =====  =====  =====  =====

The mean moved by 1.8 ps, and the late tail grew. Of 27,065 core sinks,
182 arrive after 350 ps at SS. The 30 latest, read one by one, are
payload write queue registers behind their entry gate clones (``u_payload_buf/g_entry[3].word[80]`` at
387.8 ps the latest). The leaf buffer ``clkbuf_leaf_215_core_clk`` at the
east edge sees a 241.7 ps slew on its input net
``clknet_5_31__leaf_core_clk``, against 28.4 ps at its neighbour on the
split net, and the worst VDD drop of the sign-off run lies at
``clkbuf_leaf_214_core_clk`` beside it. The next tree stage is to read
that net's load and route, and balance the write queue clones against
extracted figures.

5. Hold margin from extraction
==============================

``make hold-margin`` times hold in func mode on the routed block twice,
with the placement estimates that the repair stage used and with the
extracted SPEF, and compares the slack of every endpoint under 60 ps in
both. A positive difference is slack that the estimate promised and the
extracted wires took away.

.. table:: Hold slack, estimate minus extraction, ps (func mode)

   =================  ======  =========  =====  =====  =====  =====
   Class              Corner  Endpoints  Mean   p99    p99.9  Max
   =================  ======  =========  =====  =====  =====  =====
   Scan input         FF      28,040     -0.2   3.8    16.2   40.9
   Register data      FF      12,318     -0.1   28.4   37.4   48.6
   SRAM pin           FF      750        -1.7   32.4   41.2   41.2
   Scan input         SS      18,261     -0.1   3.3    7.0    15.6
   Register data      SS      704        0.9    6.4    7.6    7.6
   =================  ======  =========  =====  =====  =====  =====

Over the scan inputs, which hold most of the hold buffers, the estimate is
within 4 ps of the extracted slack at the 99th percentile at both corners,
so the flat 15 ps margin of the repair stage is about four times what
they need. The register data and SRAM pins at FF have a tail of 28 to
41 ps at the 99th percentile, which a flat margin cannot serve without
padding the rest. With extracted parasitics 3 endpoints miss hold at FF,
by at most 3.5 ps, all in ``u_payload_buf`` and ``u_gearbox``. The margin
for the next repair stage is therefore to be set by class, and the tail
endpoints are for the ECO stage.

6. Hand-off views and integration
=================================

``make views`` wrote the abstract, the netlist, the Liberty models and the
hand-off constraints at SS and FF from ``6_final``, one corner a session,
and ``check_lef.tcl`` passed (outline 272.160 x 194.400 um, 712 signal
pins for 712 port bits, 2 supply pins). The mean insertion from each clock
pin without a driving cell is below.

.. table:: Block insertion, mean over each clock's registers

   ===========  ========  ========
   Clock        SS (ps)   FF (ps)
   ===========  ========  ========
   core_clk     271.0     200.2
   lane_clk0    274.9     179.3
   lane_clk1    277.9     181.0
   lane_clk2    276.3     179.6
   lane_clk3    278.5     180.6
   hclk         280.0     186.7
   scan_clk     279.7
   ===========  ========  ========

The framer-port slack of each model against the block's own timing in a
one-instance wrapper (``framer_ss.rpt``) shows the models 13 to 15 ps
pessimistic in setup and 19 to 29 ps optimistic in hold at SS, and 6 ps
and 10 to 15 ps at FF. The block's own ``fr_rsp_data`` setup is
-12.3 ps at SS.

``make integration`` placed four copies from the abstract, R0 and MX in a
column 19.46 um apart, and routed their 2,848 nets globally without
overflow, with every one of the 5,696 block pins reached. At FF every copy
meets every port budget. At SS the framer outputs miss by 41.9 to 45.1 ps
in each copy, the block's own miss of 12.3 ps plus the model's
pessimism and the top's wiring, and the run stops there
(``FLW-0242``). The FF step was then run on its own with the same views.

7. Project's own checks
=======================

The rest of ``make signoff`` ran after the sign-off run on the same
database.

.. table:: Own checks on the routed block

   =========================  =======  ==============================================
   Check                      Verdict  Figure
   =========================  =======  ==============================================
   Clock report, func, SS     FAIL     core_clk 387.8 ps, skew 110.9 ps (section 4.1)
   Clock report, func, FF     FAIL     core_clk skew 92.9 ps
   Clock report, shift        FAIL     the same trees as in func
   Bus report, SS             FAIL     bridge read data spread 176.4 ps against 120
   Bus report, FF             PASS
   SLVT share                 PASS     19.8% of 114,585 instances
   Outline                    PASS     53.3% at the floorplan, aspect 1.400
   Report cases               PASS     each of nine bad inputs failed as expected
   Scan shift, final netlist  PASS     40 chains, 806 cycles, 4,122 scan_out bits
   Four-state simulation      PASS     every control output known after reset
   Long bench runs            PASS     all five
   =========================  =======  ==============================================

The Gray pointers reach their first synchronizer flop in 305.3 ps or
less at SS with at most 35.9 ps of spread. The bridge read data launches
from the hclk side over 112.4 to 288.8 ps, so its spread is a placement
matter of the 32 read data registers against their capture flops.

8. Timing ECO
=============

``make eco`` lists the shift mode's violating endpoints in one session and
repairs both modes in a second, on ``6_final`` with the extracted SPEF.
Its first run repaired design rules (180 slew violations, 141 buffers and
40 resized cells), setup (68 cells resized, the worst endpoint from
-52.5 ps to +0.1 ps in the repair's own timing, which uses wire-load
estimates on the changed nets, EST-0027) and hold (22 buffers), and left
580 nets to reroute. A first attempt beside the sign-off run filled the
memory and was stopped. The second ran alone, and its detailed route took
the memory of a whole-block route (45.7 GB at 30% of its first iteration,
1,508 violations, after 9 minutes), so the router worked over the whole
block, not over the 580 nets alone. It was stopped there to free the
machine for the check of the next RTL, and ``6_eco`` was not written.
Why the incremental route spans the block (the fillers are removed and
placed again around it, which may mark every row as changed) is the first
question for the ECO stage, ahead of its next run and of ``make
signoff-eco``.

9. Not run
==========

The clocks check, with its framer-port
offset now named with the netlist's slash, and the structure check with
the narrowed list of unread inputs have not been run again. The hold
buffers by class were not counted on this database.
