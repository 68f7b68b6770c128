==================================================================
2026-12-28-q: release 1.1 flow from an empty build folder
==================================================================

The flow of release 1.1 ran again from synthesis, in an empty build folder
on a new machine, at the fixed thread counts (4, global route 8, detailed
route 6). Against record p it adds commit ``c1d23fd`` at the global route
stage, which takes back a clock gate step that lowers the load slew by less
than 1 ps. Everything else is the flow of record p, and the RTL is that of
release 1.0.

1. Synthesis to the shift repair
================================

Every stage from synthesis to the shift repair gave record p's figures,
printed by each stage's log, so those stages repeat from committed files.

.. table:: Stages against record p

   ==============================================  ======================  ======================
   Figure                                          Record p                This run
   ==============================================  ======================  ======================
   Design area after placement (um2)               29,547                  29,547
   Clock gates sized by the tree stage             1,004                   1,004
   Core tree at SS, min / mean / max (ps)          281.2 / 313.9 / 346.7   281.2 / 313.9 / 346.7
   Core tree skew at SS (ps)                       65.5                    65.5
   Func hold buffers planned, endpoints            4,989, 2,334            4,989, 2,334
   Shift hold buffers, at endpoints and ports      37 + 528, 32            37 + 528, 32
   Design area after the shift repair (um2)        30,755                  30,755
   ==============================================  ======================  ======================

The stages took the times below, from the dates of their databases.

.. table:: Stage times

   ===============================  ============  ====================  ============
   Stage                            Time          Stage                 Time
   ===============================  ============  ====================  ============
   Synthesis                        5 min 23 s    Tree (``6_cts``)      23 min 54 s
   Floorplan, grid and scan swap    3 min 46 s    Scan reorder          1 min 59 s
   Global placement                 11 min 15 s   Func repair           12 min 53 s
   Scan stitch and detailed         9 min 1 s     Shift repair          31 min 14 s
   placement
   Global route                     81 min        Detailed route        section 3
   ===============================  ============  ====================  ============

The sizes of finding E9 changed the RTL after these stages had run.
Synthesis of the changed RTL in the same build folder wrote ``1_synth.v``
and ``1_synth.odb`` byte for byte equal to the first (md5 ``66cbe15a`` and
``1fdffe92``), so the stages after it stand for the current RTL. That
second synthesis also doubled ``vars.tcl``, because ORFS appends to the
file, which would have changed every stage's stamp and rerun the whole
flow. Commit ``ec2ffd5`` removes the file before it is written, and a
third synthesis gave the first ``vars.tcl`` again (sha256 ``f44c3e7a``), the
hash that every stamp holds.

2. Global route
===============

The picture shows this run's ``7_grt.odb``.

.. image:: 2026-12-28-q.png
   :width: 480

Global route had no overflow, with M2 to M7 at 29.41% (record p 29.42%),
but its wires are not those of record p. From the same ``6_shift.odb`` the
worst setup before repair was -33.8 ps on the platform's layer values and
-55.8 ps on the measured ones, against -78.0 and -100.9 ps in record p.
The stage's inputs and scripts up to the router are the same in both runs,
so global route at 8 threads does not repeat (finding E8). OpenROAD's
report #10023 on GitHub, "Global route non-determinism in
sky130hd/microwatt", describes the same on another design. Which step differs, pin access or the
router, has not been traced.

.. code-block:: text

   global route overflow: 0
   tns max -2483.5   wns max -33.8   worst slack min 0.7           platform layer values
   tns max -11397.6  wns max -55.8                                 route_rc.tcl
   [INFO RSZ-0034] Found 807 slew violations.
   [INFO RSZ-0038] Inserted 951 buffers in 492 nets.
   [INFO RSZ-0094] Found 1175 endpoints with setup violations.
   [INFO RSZ-0051] Resized 240 instances: 24 up, 0 up match, 0 down, 216 VT
   [INFO RSZ-0032] Inserted 131 hold buffers.
   clock gates whose load slew a larger size did not lower: 0
   clock gate steps on routed-wire estimates: {ICGx3 to ICGx4} 10 {ICGx2 to ICGx3} 3 {ICGx5 to ICGx6p67DC} 17
        {ICGx1 to ICGx2} 2 {ICGx4 to ICGx5} 12 {ICGx6p67DC to ICGx8DC} 3
   clock gates over 54.0 ps at SS at the top of the ladder: 2 {g_client[0] bank 0 row 5, clone 2}
        {g_client[0] bank 0 row 0, clone 3}
   Design area 30914 um^2 61% utilization.
   tns max -3.2   wns max -3.2   worst slack min 8.5
   clock gate loads: worst slew 56.8 ps, 0 gates over 60 ps

.. table:: Global route stage against record p

   ============================================  ==================  ==================
   Figure                                        Record p            This run
   ============================================  ==================  ==================
   Setup before repair, platform values (ps)     -78.0               -33.8
   Setup before repair, measured values (ps)     -100.9              -55.8
   Setup endpoints repaired                      1,121               1,175
   ``core_clk`` setup after repair, SS (ps)      +3.1                +5.1
   Hold at FF after the stage (ps)               +8.2                +8.5
   Hold buffers at the stage                     121                 131
   Clock gate steps at the stage                 40                  47
   Gates over 54 ps at the top of the ladder     1                   2
   Worst clock gate load slew, SS (ps)           57.9                56.8
   Design area (um2)                             30,913              30,914
   ============================================  ==================  ==================

The hold buffers by class on ``7_grt.odb`` (``scripts/hold_buffers.tcl``)
came to 5,742 and 419.1 um2 (record p 5,726 and 418.0 um2): 835 at scan
inputs, 2,836 at register data, 1,301 at SRAM pins, 736 on logic and 34
at ports and mixed endpoints.

The take-back of commit ``c1d23fd`` found no gate whose load slew a larger
size did not lower, so on these wires the step held every gate that it
sized. The worst ``core_clk`` endpoint after repair is
``g_client[2]`` bank 0 row 2 clone 1's enable at +5.1 ps. The only negative
endpoint is again the flow's own bound on ``u_reg_bridge/br_rdata[0]``
(-3.2 ps), which the constraints of the sign-off do not hold.

3. Detailed route
=================

The detailed route started from ``7_grt.odb`` at 6 threads. Its first
pass ended with 42,198 violations after about 75 minutes and its second
with 6,879, against 43,080 and 6,812 in record o, with 40 to 42 GB of
memory throughout. Both passes took longer than in record o (about 2 h
25 min for the two, where record o finished all eight in 1 h 36 min). The
run was stopped 2 h 39 min in, in its third pass at about 40% and 6,122
violations, so ``7_route.odb`` was not written and the detailed route of
this block is still to come. Why the router was slower here has not been
traced. Beside its first pass ran two syntheses at 4 threads, the
sign-off's mutant check at 3 jobs and three bench builds, and beside the
second only short bench runs at 2 jobs, on a new machine of 15 cores.

With the build folder kept, the next run repeats it from ``7_grt.odb``,
whose stamp is unchanged. From an empty folder the flow runs again from
synthesis and, since global route does not repeat, gives a block of its
own from there.

4. Weaknesses and what was not run
==================================

* Global route at 8 threads does not repeat (section 2), so a clean
  rebuild of release 1.1 gives a block of its own from the global route
  on, and the figures of this record and record p differ from there.
* Two gates are over 54 ps at the top of the ladder at global route, and
  a split of their clones is still open (design review, finding E3).
* Not run: the end of the detailed route, the final stage, extraction,
  the ECO stage, ``make signoff --record``, the views, the own reports on
  the routed block, the scan shift simulation of the final netlist, the
  integration run and the release run.
