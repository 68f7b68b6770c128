====================
Kavehlo-SAR runs
====================

1. Run table
============

Every run of the flow that decided something is listed below, failed ones
too, with its record. Timing is at SS in func mode with 5% derates (10% on the
macros) and estimated wires, with ideal clocks up to detailed placement, so
hold has a figure only from the clock tree runs. Run f reached global
routing without printing its overflow; read again by the stage of run g,
its database had no overflow. From record h on, timing is that of the
sign-off run with extracted parasitics (hold at FF), and DRC is the count
that the detailed router left.

.. table:: Runs

   ============  =======  ====================  ========  ========  =============  ========  ===  ==================
   Record        Clients  Stage reached         WNS (ps)  TNS (ns)  Hold WNS (ps)  Overflow  DRC  Cell area (um2)
   ============  =======  ====================  ========  ========  =============  ========  ===  ==================
   2026-12-24-a  6        Global placement      -149.6    -45.0     n/a            n/a       n/a  not kept
   2026-12-24-b  6        Detailed placement    -12.1     -0.098    n/a            n/a       n/a  not kept
   2026-12-24-c  4        Detailed placement    +1.2      0         n/a            n/a       n/a  29,698 with macros
   2026-12-24-d  4        Clock trees, stopped  -289.3    -464.5    -375.1         n/a       n/a  not kept
   2026-12-24-e  4        Clock trees           -171.5    n/a       n/a            n/a       n/a  29,408 with macros
   2026-12-24-f  4        Global route          -262.4    -64.8     -44.3          n/a       n/a  31,871 with macros
   2026-12-24-g  4        Global route          -16.9     -0.345    +2.6           0         n/a  31,489 with macros
   2026-12-24-h  4        Sign-off run          -52.5     -0.904    -3.5           0         0    31,519 with macros
   2026-12-25-i  4        Sign-off run          -24.5     -0.078    -0.2           0         0    31,645 with macros
   2026-12-25-j  4        Sign-off run          -20.4     -0.148    +7.3           0         0    31,747 with macros
   j, section 6  4        Global route          -35.4     -0.873    +7.1           0         n/a  32,124 with macros
   2026-12-26-k  4        Sign-off run          -18.5     -0.085    +5.3           0         0    31,984 with macros
   2026-12-26-l  4        Sign-off run          -13.5     -0.148    +6.4           0         0    31,428 with macros
   2026-12-26-m  4        ECO, sign-off run     -6.7      -0.034    +8.2           n/a       0    31,227 with macros
   2026-12-26-n  4        ECO, sign-off run     +5.2      0         +7.1           n/a       0    31,229 with macros
   2026-12-27-o  4        Detailed route        -11.2     -0.084    +6.5           0         0    31,428 with macros
   2026-12-27-p  4        Global route          +3.1      0         +8.2           0         n/a  30,913 with macros
   2026-12-28-q  4        Global route          +5.1      0         +8.5           0         n/a  30,914 with macros
   2026-12-28-r  4        6_final, timing only  +19.9     0         +3.1           0         0    30,914 with macros
   ============  =======  ====================  ========  ========  =============  ========  ===  ==================

Records a and b were made while the RTL units were still being integrated,
and their databases were not kept, so only the figures that their logs
printed at the time are given.

Records i, j, k and l had their sign-off runs on the routed blocks before
the timing ECO (``6_final``). Record m is the timing ECO of record l's
block (``6_eco``), with its sign-off run on the ECO layout, and record n
the same ECO with margins for the reroute, the signed-off layout. From record m
on, cell area is the sum of the sign-off run's cell and macro areas
(31,225 um2 for record l by that measure); the earlier figures are the
design area that the global route stage printed. Section 6 of record j is
the shift gate of the framer outputs, run to global route only, whose
figures at that stage are placement and global-route estimates.

Record o is release 1.0 rebuilt to ``6_final`` as the measurement base of
release 1.1, timed with its OpenRCX SPEF by the flow's own constraints
(the framer outputs 25 ps tighter than sign-off's), without a sign-off
run; hold is the worst func endpoint at FF. Record p is the flow of
release 1.1 to global route, its setup on the measured layer capacitance
of ``flow/route_rc.tcl`` (the flow's own bridge bound, -3.3 ps, left out)
and its hold on the platform's values. Record q is the same flow rebuilt from an
empty build folder, with the same measures; its detailed route was
stopped in its third pass. Record r is record q's block routed in detail
and through the final stage and extraction, timed on ``6_final`` by
``signoff run --only timing`` (func mode; two pins over the slew limit at
SS), with design area in the last column.

Record 2026-12-27-large-client holds testbench runs only, with no layout
run: ``large_client`` at four to eight clients on the RTL of release 1.0,
which lost blocks at seven and eight clients, and on the RTL whose sizes
follow ``NUM_CLIENTS``, where every run passes.
