==================================================================
2026-12-26-m: timing ECO of record l's routed block
==================================================================

The ECO stage (``make eco``) ran on record l's ``6_final`` and its OpenRCX
SPEF, which the build folder kept from record l; nothing before it was
rebuilt. The stage's scripts changed twice in this record, each change
read from a report:

.. table:: Changes against record l

   =================  ==========================================================  ==========================================
   Stage              Change                                                      Cause
   =================  ==========================================================  ==========================================
   ECO repair         Each clock gate with a load over 64 ps of slew at SS goes   12 clock pins over the 60 ps limit at TT
   (``0b19fc3``)      up one size at a time on the extracted wire; setup is       in record l's sign-off run (finding D29)
                      repaired to 5 ps above zero; filler leaves before the
                      cell count
   ECO route          Every signal wire is routed again from the guides, at 6     The incremental route of this record
   (``7fd1b5d``)      threads; the session stops on any violation left in the     (section 2): two stops on pins without
                      router's report                                             access point, then 587 violations left
   =================  ==========================================================  ==========================================

1. Repair session
=================

The clock-gate step sized the gates by the slew at their loads, timed with
record l's extracted wires. Its cause is in finding D29: on record l's
block 24 gates had a load over 64 ps at SS, 12 of them ``ICGx4`` clones
with 17 or 18 registers (28.6 to 30.8 units of the tree stage's sizing
rule, inside the 32 that it gives an ``ICGx4``) and 9 ``ICGx1`` and
``ICGx2`` payload entry clones with two to nine registers over 24 to
39 um. The worst, ``g_client[0].u_client_acc/g_bank[0].g_row[7].u_gate/u_icg_clone2``,
drove 17 registers over 20 x 19 um with 13.6 fF of wire (21.5 fF in all).

.. code-block:: text

   clock gate ...g_bank\[0\].g_row\[7\].u_gate/u_icg_clone2: ICGx4 to ICGx8DC, load slew 83.9 to 61.9 ps at SS
   clock gate ...g_bank\[0\].g_row\[1\].u_gate/u_icg_clone2: ICGx4 to ICGx6p67DC, load slew 74.8 to 54.4 ps at SS
   clock gate u_payload_buf/g_entry\[10\].u_entry_gate/u_icg_clone28: ICGx2 to ICGx3, load slew 82.5 to 59.8 ps at SS
   clock gate u_payload_buf/g_entry\[11\].u_entry_gate/u_icg_clone25: ICGx1 to ICGx2, load slew 64.6 to 35.7 ps at SS
   clock gates over 64.0 ps at SS: 24, sized up: {ICGx2 to ICGx3} 6 {ICGx4 to ICGx5} 12 {ICGx1 to ICGx2} 1
                                                 {ICGx3 to ICGx4} 2 {ICGx4 to ICGx8DC} 1 {ICGx4 to ICGx6p67DC} 2

Every gate ended at or under 64 ps at SS, 63.7 ps the highest. At the
ratio of TT to SS slew read at record l's worst pin (70.1 ps at TT against
83.9 ps at SS), 64 ps at SS is about 53 ps at TT. The four ``DC`` gates
carry 5.9 fF of clock pin load against 2.2 fF, which the repair timed on
the unchanged wire above them.

The list sessions then found the setup class of record l again, and the
two scan inputs short of hold in shift mode; func hold had no violating
endpoint at FF:

.. code-block:: text

   func setup: 35 violating endpoints
   func hold: 0 violating endpoints
   shift setup: 0 violating endpoints
   shift hold: 2 violating endpoints
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RSZ-0094] Found 41 endpoints with setup violations.
        0* |  ... |  -13.465 | ... |     41 | g_client\[2\].u_client_acc/g_bank...
       50* |  ... |    7.236 | ... |     41 | g_client\[0\].u_client_acc/g_bank...
   [INFO RSZ-0051] Resized 9 instances: 7 up, 0 up match, 0 down, 2 VT
   ECO cells: 4 added, 33 resized, 0 removed, 37 moved or new
   ECO nets: 102 to reroute
   worst slack max 7.2
   worst slack min 6.4
   delay cells inserted: 2

With the 5 ps setup margin, 41 endpoints counted as short at the start
(the 35 of record l and six within 5 ps of zero), and nine resized cells
took the worst setup slack from -13.5 to +7.2 ps at SS, timed with the
kept wires of record l and without wires on the changed nets. The ECO
added the two slew buffers and the two delay cells (``HB4xp67``) in front
of the scan inputs of record l's shift-hold item. With the filler taken
out before the cell count, the count reads 0 removed (586,063 in record l,
the filler).

2. Incremental route, stopped
=============================

The route session of commit ``0b19fc3`` kept the wires of every net that
the ECO had not changed and gave the router the 102 changed nets, at 4
threads. It peaked at 43.2 GB.

.. code-block:: text

   ECO route: 102 signal nets without wires
   [ERROR DRT-1231] Pin u_payload_buf/g_entry\[7\].previous\[8\]$_DFF_P_/SE does not have access point
   ECO route: attempt 1 stopped at u_payload_buf/g_entry\[7\].previous\[8\]$_DFF_P_, its nets lose their wires
       iteration 0: 1,748   iteration 1: 579
   [ERROR DRT-1231] Pin u_payload_buf/g_entry\[0\].word\[146\]$_DFF_P_/SI does not have access point
   ECO route: attempt 2 stopped at u_payload_buf/g_entry\[0\].word\[146\]$_DFF_P_, its nets lose their wires
       iteration 0: 1,907   1: 722   2: 707   3: 590   4 to 64: 587, each pass under 1 s

Both pins that stopped the router belong to registers that the ECO did
not touch, on nets that it did not touch. Compared cell by cell with
``6_final.odb`` (fill and taps aside), ``6_eco_placed.odb`` differs in 37
cells, and the nearest of them stands 29.7 um from the first register and
10.2 um from the second. After
the second stop the router reached 587 violations in its fifth pass and
worked no more on them in the 60 passes that followed. Of the 587, 354
lie between a changed net and a kept one, 108 between a clock net and a
supply rail on M1 and M2 (west lane clock trees among them), and the rest
between other pairs; 245 are shorts and 163 metal spacing. The session
had passed its detailed route without an error, since it checked only
for unrouted nets, and was stopped in its antenna pass, 3 h 2 min after
it started. Its report is the input of the router-report check below.

From commit ``7fd1b5d`` the session destroys every signal wire and the
router works from the guides alone (102 changed nets with new guides and
114,178 others with the guides of record l's global route), as the full
route of record l did without a violation, at the 6 threads of that
route. ``flow/router_report.tcl`` reads the router's report after the
last pass and stops the session on any violation left (FLW-0091), on a
missing report (FLW-0092) and on a line it cannot read (FLW-0093).
``make router-cases``, part of ``make ci``, shows it failing on the first
two entries of this section's report, on a missing and on a garbled
report, and passing an empty one; on the whole report it gave
``detailed_route left 587 violations``.

3. Whole reroute from the guides
================================

``make eco`` ran the route session of commit ``7fd1b5d`` on the same
``6_eco_placed.odb``: 102 changed nets and 114,178 others lost their
wires, and the router converged in eight passes and 1 h 34 min at 6
threads, with a peak of 44.1 GB (record l's full route: 1 h 43 min,
43.9 GB). ``check_antennas`` found no net or pin over the rule, and the
router-report check passed.

.. code-block:: text

   ECO route: 102 signal nets changed by the ECO, 114178 more lose their wires
   iteration 0: 28,387   1: 5,601   2: 4,497   3: 254   4: 16   5: 1   6: 1   7: 0
   [INFO ANT-0002] Found 0 net violations.
   router report .../reports/eco_drc.rpt: no violation
   [INFO DPL-0001] Placed 585990 filler instances.
   check_gds: 705726 instances of 205 masters, 1456275 vias of 21 kinds
   check_gds: build/kavehlo_sar/6_eco.partial.gds matches build/kavehlo_sar/6_eco.def

Signal wiring totals 1,066,894 um (record l: 1,066,655 um): 161,547 um on
M2, 327,134 on M3, 257,319 on M4, 138,555 on M5, 153,009 on M6 and
29,328 on M7. The picture shows ``6_eco.odb``, drawn by
``scripts/layout_image.tcl``.

.. image:: 2026-12-26-m.png
   :width: 480

The database was extracted with OpenRCX (``make
build/kavehlo_sar/6_eco.spef``), and the ECO stage's list sessions ran on
``6_eco`` with that SPEF, from a copy of ``flow/eco.tcl`` whose input
names alone were changed, beside a design-rule report at SS and FF:

.. code-block:: text

   clock gates over 64.0 ps at SS: 6, the highest 66.7 ps (u_payload_buf/g_entry[9] clone 28)
   func setup: 9 violating endpoints        worst -6.7 ps, g_client[2].u_client_acc/g_bank[1].g_row[6].stored[12]/D
   func hold: 0 violating endpoints
   shift setup: 0 violating endpoints
   shift hold: 0 violating endpoints
   max slew, SS: g_deskew[0].u_deskew/u_sram/hold_func_155515096/A  320.00  323.34  -3.34 (VIOLATED)
   max slew, FF: no pin over

Routing every wire again moved the timing that the repair session had
read on record l's wires. Eight of the nine setup endpoints are the
``stored[12]`` bits of client 2's bank 1, behind ``place8491`` (a
``BUFx10`` with 97 loads, finding D28), at -1.0 to -6.7 ps, and the ninth
is the enable of ``g_row[2].u_gate/u_icg_clone2`` in client 0 at -0.4 ps;
the repair session had them at +7.2 ps or better, so the reroute took up
to 14 ps from them, more than the 5 ps margin. The two scan inputs of
record l's shift-hold item and the eight slew pins at FF are met. Six
gates read 64.4 to 66.7 ps at SS, over the ECO's own bound but, at the
TT to SS ratio of record l's worst pin, about 56 ps at TT, inside the
60 ps limit, which the sign-off run of section 4 confirmed. One hold buffer ahead
of ``g_deskew[0]``'s SRAM is 3.3 ps over the slew limit at SS, where
record l's sign-off run had no pin over at SS.

4. Sign-off run
===============

``signoff run`` ran in both modes at SS, TT and FF on ``6_eco`` at eight
jobs (``-D layout=6_eco``), from a checkout of commit ``e26655f`` in
which the hand-off views had been rebuilt from ``6_eco`` (``make
LAYOUT=6_eco views handoff``) and ``signoff/pending`` held the setup and
slew items of section 3 and the record row. Neither change was committed
in this record, since the next ECO (record n) replaces the layout. The
run took 1 h 3 min, beside the next ECO's repair session and a CI run,
and ended in SIGNOFF OPEN, with 27 checks passed and every failing item
on the pending list.

.. table:: Sign-off run on 6_eco of record m

   ===========  =======  ==================================================
   Check        Verdict  Items and cause
   ===========  =======  ==================================================
   lock         PASS     2 of 2
   rebuilt      PASS     7 of 7, the views rebuilt from ``6_eco``
   size         PASS     88,476 of the 196,000 cells planned
   design       PASS     14 of 14
   structure    PASS     7 of 7
   bench        PASS     20 of 20
   coverage     PASS     3 of 3 (99.8% of lines, 99.7% of branches)
   equiv        PASS     6 of 6
   rtl          PASS     7 of 7
   crossings    PASS     9 of 9
   lvs          PASS     7 of 7
   placement    PASS     4 of 4
   grid         PASS     7 of 7
   power        PASS     8 of 8
   electrical   OPEN     11 of 13, one slew pin at SS in both modes
   parasitics   PASS     3 of 3
   slack        OPEN     41 of 42, setup at SS in func
   corners      PASS     11 of 11
   macros       PASS     11 of 11
   drc          PASS     3 of 3
   mutants      PASS     2 of 2
   ir           PASS     2 of 2
   gatesim      PASS     24 of 24
   clocks       PASS     22 of 22, clock-pin slew at TT 54.4 ps at most
   constrained  PASS     19 of 19
   exceptions   PASS     3 of 3
   sdc          PASS     27 of 27
   routing      PASS     6 of 6
   goals        PASS     1 of 1
   record       OPEN     no runs/signoff.csv yet, pending
   ===========  =======  ==================================================

.. code-block:: text

   fail setup/func/SS: -0.006688 ns (at least 0), u_xbar/xb_block[575]$_DFF_P_/QN to
        g_client[2].u_client_acc/g_bank[1].g_row[6].stored[12]$_DFF_P_/D; 9 of 59944 endpoints miss,
        by 0.03433 ns in all
   fail slew/func/SS: 1 pins over; worst g_deskew[0].u_deskew/u_sram/hold_func_155515096/A 0.3233 ns (at most 0.32)
   pass slew/func/TT (clocks): 54.389 ps (at most 60), g_client[0].u_client_acc/g_bank[0].g_row[0].stored[53]$_DFF_P_/CLK
   pass hold/func/FF: 0.008208 ns      pass hold/shift/FF: 0.001921 ns, scan_in[26] to u_payload_buf/g_entry[5].word[149]/SI
   SIGNOFF OPEN kavehlo_sar (not signed off): 27 passed; open: slack, electrical, record;
        not applicable: frozen, antenna, levels, faults

The run agreed with the list sessions of section 3 on every item: the
nine setup endpoints and their worst slack, the one slew pin and its
value, and hold met in both modes. The clock-pin slew of finding D29 is
met at TT (70.1 ps in record l, 54.4 ps here), with the six gates of
section 3 included. Hold in shift mode, which failed at the two scan
inputs in record l, is met at every corner, by 1.9 ps at FF at the
least. Every layout check held on the rerouted block: LVS, DRC, routing,
antennas and the GDS against the database. Static drop was 1.20% on
``VDD`` and 1.18% on ``VSS`` at 138.6 mW.

5. Open after this record
=========================

* The nine setup endpoints and the slew pin of section 4. The next ECO
  (record n) repairs setup to 20 ps above zero, so that a reroute's
  14 ps leaves it met, repairs slew to within 5% of its limit, and sizes
  clock gates to 60 ps at SS.
* The fan-out of ``place8491`` split at its cause (finding D28).
* The tree stage's gate sizing rule (finding D29), with the next full
  build.
* Hold margins by endpoint class (finding D11).
