=========================
Kavehlo-SAR release notes
=========================

1. Release 1.0
==============

Release 1.0 is commit ``030317f``. Its layout is the routed block of runs
2026-12-26-l after the timing ECO of runs 2026-12-26-n (``6_eco``), on the
RTL of commit ``21c7956`` and the outline frozen at commit ``8fdc183``.
``make signoff`` on that layout ended in SIGNOFF PASS with 29 checks
passed in func and shift mode at SS, TT and FF, and wrote
``runs/signoff.csv``. ``signoff run --release`` from a clean clone of the
release commit, with the build folder of that run, ended in SIGNOFF PASS
with 30 checks passed, the record among them. The pending list is empty.

The chip team receives the GDS, the netlist and the SPEF from ``make
views``, and the abstract, the Liberty models at SS and FF, the
constraints of each mode and the bus and clock reports from
``handoff/``. The integration notes give the pins, clocks, budgets,
resets, supply, placement and scan chains. The four-copy integration run
on these views met every budget at SS and FF.

2. Targets
==========

Each target of the specification stands below beside the figure of the
release layout. Timing and electrical figures come from the sign-off run
of runs 2026-12-26-n, and clock, bus, SLVT and outline figures from
``make reports`` on the same database.

.. table:: Targets at release 1.0

   ==============================  ======================  ==============================================
   Target                          Limit                   Release 1.0
   ==============================  ======================  ==============================================
   Throughput                      3125.0 Mblock/s         3125.3 Mblock/s, no loss
   core_clk setup, SS, func        0 ps or more            +5.2 ps
   Lane and hclk setup, SS, func   0 ps or more            met
   Hold, SS and FF, func           0 ps or more            +33.5 ps at SS, +7.1 ps at FF
   Shift mode timing               0 ps or more            setup met, hold +2.2 ps at FF
   core_clk insertion and skew     350 ps, 80 ps           321.4 ps, 63.8 ps at SS; 234.8, 49.2 at FF
   Lane clock insertion and skew   350 ps, 80 ps           329.5 ps, 18.1 ps at SS; 216.3, 13.9 at FF
   hclk insertion and skew         350 ps, 80 ps           322.5 ps, 26.7 ps at SS; 219.4, 25.9 at FF
   Framer-port insertion           180 ps                  79.1 to 87.9 ps at SS, 49.6 to 59.1 at FF
   Gray bus delay                  640 ps                  224.7 ps at SS
   Bus bit spread                  120 ps                  66.6 ps at SS, 36.9 ps at FF
   Clock-pin slew at TT            60 ps                   59.7 ps
   Slew                            320 ps                  305.3 ps at SS, 280.6 ps at FF
   SLVT share of instances         32%                     19.1%
   Outline                         1.4 to 1, 52 to 54%     266.112 x 190.080 um core, 53.4% at start
   Routing layers                  M1 to M7 signals        M2 to M7, no violation
   Static IR drop, SS              2% per rail             VDD 1.20%, VSS 1.18%
   Placed cells                    at most 196,000         88,476
   ==============================  ======================  ==============================================

3. Known limits
===============

Three figures pass with little in hand: setup at SS by 5.2 ps on the
write side of client 2's accumulator, clock-pin slew at TT by 0.3 ps
behind one payload buffer entry gate, and hold in shift mode by 2.2 ps at
FF at a scan input. The timing models differ from the block at the
framer port by up to 13.2 ps of setup and 30.0 ps of hold slack, as the
integration notes give. The framer request rule is checked by the
testbench and searched over sampled orders, not proved for the worst
order, and one mutant of the sign-off draw survives the bench runs.
