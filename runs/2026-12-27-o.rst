==================================================================
2026-12-27-o: release 1.0 rebuilt, estimates against extraction
==================================================================

The flow of release 1.0 (scripts of commit ``c2a021b``, the release
flow unchanged) ran from synthesis to ``6_final`` and its OpenRCX SPEF in
an empty build folder, at the documented thread counts (4, global route
8, detailed route 6). The routed block is the measurement base of release
1.1: the global-route estimate and the tree stage's clock gate estimate
against extraction, the hold margin by class, and the hold buffers with
their workload power. The ECO stage was not run, so the figures are those
of the block before the ECO (``6_final``), as in record l. The
measurement scripts of release 1.1 (``make rc-correlation``, ``make
gate-slew-correlation`` and the hold-buffer report with its power table)
were added to that checkout for sections 2 to 4, and the setup lists of
section 2.1 were taken by hand in sessions of ``flow/open.tcl``.

The picture shows this run's ``6_final.odb``.

.. image:: 2026-12-27-o.png
   :width: 480

1. Rebuild against record l
===========================

Every stage through the shift repair gave record l's figures, and global
route gave record l's congestion table, worst setup slack before repair
and design area. Its total negative slack before repair and the detailed
router's passes differ a little, so this block is not an exact copy of
record l's.

.. table:: Rebuild against record l

   ==========================================  ======================  ======================
   Figure                                      Record l                This run
   ==========================================  ======================  ======================
   Tree, core_clk at SS (min / max, skew)      279.8 / 338.1, 58.3     279.8 / 338.1, 58.3
   Func hold buffers at endpoints              13,189 at 10,711        13,189 at 10,711
   Shift hold buffers, repair_timing           571 at 556, 923         571 at 556, 923
   Global route overflow, M2 to M7 usage       0, 29.83%               0, 29.83%
   Setup before repair, WNS / TNS (ps)         -64.3 / -2,887.6        -64.3 / -2,891.5
   Setup endpoints repaired                    361                     360
   Design area after global route (um2)        31,428                  31,428
   Detailed route violations by pass           42,913 / 6,617 /        43,080 / 6,812 /
                                               5,044 / 278 / 33 /      5,055 / 231 / 11 /
                                               1 / 1 / 0               2 / 2 / 0
   Signal wire (um), vias                      1,066,655, 1,366,324    1,066,622, 1,365,755
   Workload power, sign-off run (mW)           138.6                   138.63
   ==========================================  ======================  ======================

The detailed route took 1 h 36 min with a peak of 43.7 GB, and
``check_antennas`` found no violation. ``signoff run --only power`` on
this ``6_final`` gave 138.63 mW, 89.40 mW of it in the SRAMs.

2. Global-route estimate against extraction
===========================================

``make rc-correlation`` timed every net of ``7_grt.odb`` with
``estimate_parasitics -global_routing`` and of ``6_final.odb`` with the
SPEF at SS in func mode, and compared 111,292 signal and 2,984 clock nets
(none left out). By layer, over nets with 80% of their length on one
layer:

.. code-block:: text

                              C fF/um                R ohm/um                >= 20 um
   layer   share   nets       um     ext  set_rc  ratio      ext  set_rc  ratio   nets C scale R scale
   M2      14.5%  10113  13140.3  0.1726  0.1845  0.935    78.88   46.23  1.706     50   0.889   0.684
   M3      29.7%  14063  57912.2  0.1628  0.1540  1.057    57.56   36.33  1.585    593   0.983   0.891
   M4      24.2%   3145  50918.4  0.1918  0.1894  1.013    31.48   20.31  1.550    929   1.020   0.945
   M5      13.3%   1092  35503.1  0.1741  0.1716  1.015    24.31   19.30  1.260    891   0.996   0.924
   M6      15.3%   1147  60113.3  0.1928  0.1761  1.095    15.81   11.86  1.333   1119   1.083   0.938
   M7       3.0%    142   5303.2  0.1894  0.1470  1.288    17.08   12.53  1.363    137   1.238   0.932

The scale factors (extracted over estimated, nets of 20 um or more) stay
near 1 for capacitance on M3 to M5 and rise to 1.24 on M7. The estimate
counts more resistance than extraction on long nets. By length, extracted
over estimated for signal nets:

.. code-block:: text

   length um    ratio              nets    mean     p90     p99     max
   20-50        capacitance        8566   1.004   1.218   1.456   1.807
                delay              8566   1.171   1.462   1.892   4.516
                C after layers     8566   0.995   1.188   1.352   1.499
   50-100       capacitance        4278   1.039   1.253   1.468   1.661
                delay              4278   1.217   1.534   2.083   2.585
                C after layers     4278   1.011   1.186   1.327   1.426
   100-200      capacitance         955   1.031   1.181   1.393   1.483
                delay               955   1.170   1.388   1.655   2.131

The layer factors centre the capacitance, but the per-net spread (1.18 to
1.25 at the 90th percentile) is not a property of any layer, and the wire
delay to the worst load is about 1.2 times the estimate on average. Nets
under 20 um, 97,480 of them, have 0.66 of the estimated capacitance on
average, so the estimate is pessimistic there.

2.1 Setup at the endpoints
--------------------------

Each endpoint under 40 ps of setup slack at SS was listed on ``7_grt.odb``
with the global-route estimate and on ``6_final.odb`` with the SPEF (a
session of ``flow/open.tcl`` with ``find_timing_paths``, run by hand).
Extracted, the worst was -11.2 ps and 125 endpoints were under 20 ps; the
estimate had them all met. The worst extracted path, into
``g_client[2]`` bank 0 row 1's gate clone 3 enable, starts at
``u_xbar/xb_block[557]``, whose ``SDFHx1`` output net carries 21.1 fF
extracted against 15.9 fF estimated, 168.4 ps against 146.6 ps of
register delay. The clock paths read 24 ps later on the estimate at both
ends, which cancels. The estimate was tried with other layer values:

.. table:: Global-route setup against extraction, 7_grt.odb against 6_final.odb

   ===========================================  ========  ==============================  =========
   Layer values                                 WNS (ps)  Estimate minus extraction at    Endpoints
                                                          the 125 endpoints (mean,        under 0
                                                          median, p90), ps
   ===========================================  ========  ==============================  =========
   Platform (as at global route)                +9.7      21.1, 21.8, 32.0                0
   Capacitance by the layer factors             +9.1      21.7, 22.0, 32.0                0
   Resistance x 1.2, capacitance by layer       -1.5      19.0, 19.9, 29.1                1
   Resistance x 1.5, capacitance by layer       -45.4     13.2, 13.7, 23.6                11
   Layer factors, wire delay derate 1.26        -0.8      17.9, 17.5, 30.9                1
   Layer factors x 1.10                         -10.7     3.2, -0.8, 20.2                 32
   Layer factors x 1.10, derate 1.26            -27.8     -2.9, -5.2, 17.7                91
   Layer factors x 1.20                         -39.2     -19.9, -26.1, 6.8               270
   Extracted                                    -11.2     0                               26
   ===========================================  ========  ==============================  =========

More resistance moves the error little and puts the worst slack on
endpoints that extraction meets (11 of them under 0 ps at 1.5 times with
10 ps or more extracted). Capacitance at 1.10 times the layer factors
gives the extracted worst slack within 0.5 ps and a median error under
1 ps, with 3 endpoints under 0 ps that extraction meets by 10 ps or more.
That setting is ``flow/route_rc.tcl`` of release 1.1.

3. Clock gate loads
===================

``make gate-slew-correlation`` timed the worst load slew of each of the
1,906 clock gates with the tree stage's estimate (``set_wire_rc -clock
-layer M5``, placement parasitics) and with the SPEF:

.. code-block:: text

   clock gates measured: 1906
   gates with a load over 60.0 ps at SS, estimate: 25
   gates with a load over 60.0 ps at SS, extracted: 80

                        SS: ext/est         ext slew ps
   master       gates     mean    p90    max   mean    max
   ICGx1          315    1.024  1.091  1.285   32.4   64.5
   ICGx2          565    1.023  1.076  2.146   40.9   81.9
   ICGx3          588    1.019  1.056  1.172   49.6   64.6
   ICGx4          438    1.037  1.082  1.359   50.5   84.4

   master  loads span_um wire_um  units  SS_est  SS_ext  ratio  gate
   ICGx4      17    39.1    76.6   30.0    62.1    84.4  1.359  g_client[0] bank 0 row 7, clone 2
   ICGx2       2    32.3    66.1   12.8    38.2    81.9  2.146  u_payload_buf entry 9, clone 24
   ICGx2       5    35.5    66.9   16.8    55.6    81.9  1.473  u_payload_buf entry 10, clone 28

The estimate is close for most gates, and 80 gates were over 60 ps
extracted (81 were sized in record n's ECO). The tail is a few gates whose
registers lie far apart, with routed wire about twice the half-perimeter.
Global route's estimate of clock nets came within 1.10 times extraction
at the 99th percentile of load slew (1.23 at most), so release 1.1 sizes
the gates on the tree stage's estimate scaled by 1.10, to 55 ps at SS,
and again at global route, to 54 ps.

4. Hold margin and hold buffers
===============================

``make hold-margin`` on this block, estimate minus extraction at FF:

.. code-block:: text

   class              endpoints    mean     p99   p99.9     max
   SRAM pin                 922    -2.8    13.5    28.1    28.1
   register data          17107    -1.7     8.5    13.4    18.0
   scan input             28188    -0.0     3.2     7.8    22.8
   endpoints short of hold with extracted parasitics: 0

At SS every class was within 10 ps at the 99.9th percentile. The figures
equal record l's within 1 ps (27.3, 14.3 and 7.9 ps). The hold buffer
report with the workload power of the ``--only power`` run
(``POWER_REPORT``):

.. code-block:: text

   class                    request       repair_func      repair_shift         scan_port     repair_timing               all
   scan_input                     -      9103 / 663.6        571 / 41.6                 -         128 / 9.3      9802 / 714.6
   register_data                  -      2369 / 172.7                 -                 -         134 / 9.8      2503 / 182.5
   sram_pin                       -      1635 / 119.3                 -                 -                 -      1635 / 119.3
   output_port                    -                 -                 -           6 / 0.4                 -         6 / 0.4
   logic                          -          82 / 6.2                 -                 -        771 / 56.2       853 / 62.4
   mixed                   26 / 1.9                 -                 -                 -           1 / 0.1        27 / 2.0
   all                     26 / 1.9     13189 / 961.8        571 / 41.6           6 / 0.4       1034 / 75.4    14826 / 1081.2

   hold buffers 14826, 1081.2 um2, 13.1% of 112787 instances without fill and taps

   class                  mW    share
   scan_input          0.504    0.36%
   register_data       0.362    0.26%
   sram_pin            0.283    0.20%
   all                 1.222    0.88%
   block             138.626

The six ``scan_port`` cells are the shift repair's cells on
``scan_out[34]``'s net, which the report of record l did not count. The
hold buffers take 0.88% of the block's workload power, and their scan
input class 0.36%.

5. Not run
==========

The ECO stage, the views and the whole sign-off run were not run on this
block. The power figure is that of ``signoff run --only power``, whose
notes say that glitch power is left out and that the SRAM figures are
estimates.
