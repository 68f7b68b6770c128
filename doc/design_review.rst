==============================
Kavehlo-SAR design review
==============================

1. Findings
===========

Two reviews of the plan, against the requirements alone, came before
design work. Each finding below gives its failing case, its severity, the fix
taken into the specification, and the testbench run (``+test=NAME``) or flow
run that covers it. The runs are listed in section 8.2 of the specification
and in ``runs/``.

The first review found the cases below.

.. list-table:: First review
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Round-robin picker: client 0 on 35 slots and five one-slot clients in positions 8 and 9 overflow a 12-entry accumulator.
     - Serious
     - The fullest client holding four blocks is picked, round robin among equals. The accumulator depth comes from the depth search.
     - ``worst_calendar``; depth search, specification section 7.1
   * - R2
     - A residue of 255 bits plus a 257b block of the same client in the next cycle loses one bit.
     - Serious
     - An empty picker cycle follows a pick that brings the residue to 256 bits, and the gearbox writes the second word in it.
     - ``single_client``
   * - R3
     - Reads and writes that step through six clients together on even pointers block one bank for a lap and overflow a 4-entry queue.
     - Serious
     - A write queue of at least NUM_CLIENTS + 1 words, the picker stalls on ``queue_ready``, and a read is never delayed.
     - ``write_queue`` (gathered bank runs, queue reaches 10 of 16 words, ``queue_ready`` low in 1,303 cycles); ``bank_runs`` at slack 12; queue assertion in the payload buffer; depth search
   * - R4
     - A client's word waits behind a read while its next word is written to the other bank, and a read then returns an old word.
     - Serious
     - Words of one client are written in order, and the committed fill counts only written words.
     - ``startup``
   * - R5
     - The calendar bit taken from lane 0 before the deskew switches about 936 blocks early at 300 ns of skew.
     - Serious
     - The calendar demux takes the C bit from the aligned markers as they leave the deskew buffers.
     - ``calendar_switch``
   * - R6
     - A reset port both budgeted and bounded: its max-delay path starts late and its hold false path fails.
     - Serious
     - Lane and core resets are asynchronous with no input delay in either mode, each bounded by its own max delay to its synchronizer.
     - ``signoff run --early``; full timing run (not yet run)
   * - R7
     - With a two-stage synchronizer on the AHB reset, the first write after reset is acknowledged and dropped.
     - Serious
     - ``ahb_hresetn`` is used synchronously and timed as an AHB input; ``fr_ready`` shows when the framer port accepts requests.
     - ``reset_alone``
   * - R8
     - Framer outputs at a 180 ps early branch miss by 32 ps.
     - Serious
     - The early branch is held to 140 ps at SS, with strong response flops and port buffers beside their pins.
     - Routed timing and the per-register insertion report (not yet run)
   * - R9
     - At 229 x 164 um a payload bank beside the deskew pairs closes the middle band at 80% density.
     - Serious
     - The core is sized from synthesis, the payload pairs stand in the north-east, and the floorplan script stops on a narrow exit or a dense region.
     - Floorplan run: density and exit check in the floorplan log
   * - R10
     - IR drop judged at the typical corner.
     - Minor
     - The limits take the static drop at SS.
     - Full sign-off run, ir check (not yet run)

The second review found the cases below. Each one held for the plan, and
each fix was in the specification before the RTL was written.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A client that the framer does not read fills its memory, its words fill the shared queue, and every client stalls.
     - Serious
     - A client without room for its words in flight is not picked; only its own accumulator overflows and counts the loss.
     - ``worst_calendar`` (one client is never read)
   * - S2
     - A client of ordered sets only at -100 ppm underflows, because idles may follow only idles or terminates.
     - Serious
     - An idle may also be inserted after an ordered-set block.
     - ``ordered_sets``
   * - S3
     - The accumulator bound ignores picker stalls from the queue, residue empty cycles and inserted idles.
     - Serious
     - The depth search includes queue stalls, empty cycles after residue wraps and insertion, over calendars, request orders and residue phases. Insertion is held off while an accumulator holds 12 blocks or more (finding C9), and the search then loses no block at four clients.
     - Depth search, specification section 7.1
   * - S4
     - An AHB reset in mid-handshake clears the bridge's address and data while the core captures them.
     - Serious
     - The bridge's address, write data and read data registers have no reset and hold until the handshake ends.
     - ``reset_together``
   * - S5
     - The asynchronous core reset asserts at any point of the cycle and can make the framer-port flops metastable.
     - Serious
     - The synchronizer output is retimed by two flops, so the reset reaches every other flop only on clock edges.
     - Structure of ``reset_sync``; crossings check (not yet run)
   * - S6
     - An AHB access to a core register during core reset has no defined end.
     - Serious
     - Such an access, and one already waiting when the reset starts, gets the two-cycle ERROR response.
     - ``reset_alone``

The third review read the first placement, the first clock trees and the
layout picture (runs/ records 2026-12-24-c and 2026-12-24-d) and found the
cases below.

.. list-table:: Third review, first placement and clock trees
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The core tree reached 558 ps of insertion and 123 ps of skew at SS, because the registers of one clock gate lay up to 116 x 85 um apart and the builder added about 200 ps of delay buffers to the free registers to match.
     - Serious
     - Each clock gate is split by placement into clones of at most 24 registers within 24 um, sized by load; only the port nets get trees; trunk buffers are raised to BUFx24; a BUFx24 stands beside each clock pin; wide tree nets are split (specification, section 10.1).
     - Clock tree stage report before repair; clock report at SS and FF on the routed block
   * - C2
     - The macro read into the early-clocked framer response registers missed by 289 ps.
     - Serious
     - Budget in the specification (section 13.1); response data register without reset; pins, response registers and their output cells in read-pin order along the east strip; SRAMs clocked with their neighbouring registers.
     - Routed timing of the response registers at SS
   * - C3
     - 11,162 scan hops failed hold, because the chains were stitched before the tree.
     - Serious
     - The chains are cut and stitched again along the leaves of the built tree, framer-port registers on a chain of their own, and hold is repaired in both modes; no exception is used on SI or D pins.
     - Scan reorder stage, shift simulation of every chain, hold in shift mode at FF
   * - C4
     - About 15,000 functional hold endpoints at FF.
     - Serious
     - Mostly removed with C1; the rest repaired in both modes with a margin.
     - Repair stage record and hold at FF in the sign-off run
   * - C5
     - The bridge read data spread over 156 ps against 120.
     - Serious
     - Each launching register of a bridge bus is placed beside its capturing register, in both directions (detailed placement stage).
     - Bus report on the routed block
   * - C6
     - In shift mode one clock drives all six trees, which differed by about 300 ps, and paths between trees are timed for hold.
     - Serious
     - Each lane tree and the hclk tree are delayed at the root to the mean arrival of core_clk at SS (specification, section 10.2), so no exception is needed.
     - Hold in shift mode at SS and FF
   * - C7
     - The south region planned 6.1% and the east strip 8.4% density while the centre had 60.4%.
     - Minor
     - The south region is cut to 30 um beside the AHB pins, the east strip to 6 um, and the centre takes the south-east (specification, section 9.2).
     - Floorplan region check
   * - C8
     - The cells-plan pending row read the cell ceiling as the plan.
     - Minor
     - The planned size is about 98,000 placed cells, the locked ceiling 196,000, and the row is removed.
     - Size check
   * - C9
     - The depth search lost 106 blocks in a start-up case with idle-only traffic.
     - Serious
     - The blocks were discarded at full accumulators, not deleted, and a mixed case lost 13 data blocks. Insertion is held off while an accumulator holds 12 blocks or more (specification, section 3.6).
     - Depth search (``make model``), no block lost at four clients

The repair stage after the clock trees of run 2026-12-24-e showed the case
below in its worst paths.

.. list-table:: Finding of the flow
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Setup missed by 171.5 ps at 813 endpoints after the tree, most at the enables of the accumulators' clock gate clones. The pop of three, decoded from the accumulator head in the picker, reached the write enables through the refusal of a fourth block at a full accumulator, and the gates are clocked 40 to 90 ps ahead of the registers that launch the head.
     - Serious
     - A pop of three only meets a level of ``INSERT_LIMIT`` + 3 or less, so no block is ever refused by it. The write enables and the room are decoded from the pop alone, and an assertion in the accumulator checks the premise (specification, section 3.5).
     - Every bench run (assertion); ``make bench-cases`` (forced insertion fails it); repair stage record

The fourth review read the third netlist's tree, repair and global route
(runs/ record 2026-12-24-f), the repair and route stages and the pending
list, and found the cases below. The figures of the fixes come from runs/
record 2026-12-24-g.

.. list-table:: Fourth review, third netlist, tree, repair and global route
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Hold was padded, not removed: 18,748 ``BUFx2`` at 10,838 endpoints. The SRAM inputs (1,022 and 304 endpoints), the gearbox word into the write queue (670) and the framer request registers into the payload buffer (about 90, -98.8 ps at FF) each had a cause in the tree.
     - Serious
     - Each SRAM clock pin is clocked at the early edge of the register window through a small tap on the tree (specification, section 10.1). The request registers' delay goes once on each request net ahead of its fan-out. The hold buffer's delay is taken from the repaired database (14.6 ps at FF, 31.7 ps at SS), not from an estimate. The margin of 15 ps is not yet derived from extracted parasitics.
     - Repair stage record, hold buffers by class; sign-off run of record h: hold met at SS, -3.5 ps at 3 endpoints at FF; margin measured in record h (finding D11)
   * - D2
     - Hold buffers cost 74.0 ps of setup at ``u_payload_buf/read_row[17]``, which took eight of them.
     - Serious
     - The setup room of an endpoint counted 14 ps a buffer at SS against 31.7 ps measured. It now counts 30 ps, and the request class that held the endpoint is delayed at its source.
     - Repair stage record: setup -11.6 ps after hold repair, at an SRAM write data pin
   * - D3
     - ``fr_rsp_data[201]`` read -262.4 ps at global route.
     - Serious
     - The path held nine hold buffers that shift-mode repair put on every framer output, because the shift constraints count the output hold from the mean register arrival of ``scan_clk`` while the framer-port branch launches about 215 ps earlier. Shift-mode repair now leaves the framer outputs, and their shift-mode hold stands open (signoff/pending), since the delay that it needs breaks the functional budget of 306 ps from the pin.
     - Global route record; sign-off run of record h: framer outputs -12.3 ps setup in func at SS, -99.2 ps hold in shift at FF (open)
   * - D4
     - Global route printed no overflow, and its setup repair ran 35 minutes without a second pass or a saved database.
     - Serious
     - The stage reads the congestion table, prints the overflow and stops on any. It saves the database after routing and after design repair, and repairs in one pass with a progress line. A bound on iterations crashed ``repair_timing``, so it is not used.
     - Global route record: overflow 0 on the database of record f; record h: overflow 0, then no detailed-route violation
   * - D5
     - The core tree had 80.3 ps of skew at SS before repair against its plan of 60 ps.
     - Serious
     - Leaves more than 50 ps ahead of the late edge of the register arrivals get delay buffers, a buffer that also drives tree buffers is never delayed, and the stage names its five earliest and latest leaves.
     - Tree stage record: 67.6 ps at SS, 63.3 ps at FF; the plan is still missed by 7.6 ps, and the routed tree of record h reads 110.9 ps at SS. Record i moves a buffer that stands far from its leaf group (``clkbuf_5_31``, 93 um in record h) to the group: 66.4 ps at the tree stage (open)
   * - D6
     - A framer that gathers credit and reads in bank runs loses blocks, and the interface allowed any client in any cycle.
     - Serious
     - The interface states the request rule (section 2.4), the depth search runs orders inside it, and the gathered order leaves the rule.
     - ``make model``; ``tests/cases/framer_rule.sh``
   * - D7
     - The long runs counted for mutants and coverage only as extra benches, and CI took about 55 minutes.
     - Minor
     - The main bench reaches both bars alone, the long runs moved to ``make long-runs`` under ``make signoff``, and coverage is in CI.
     - ``make ci-bench``: 29 of 30, 18 of 20, lines 99.4%, branches 99.0%, 10 min 20 s; with the lane miss row of ``lock_loss``, 29 of 30, 19 of 20, lines 99.8%, branches 99.7% (specification, section 8.3)
   * - D8
     - A core reset with one lane clock stopped leaves that lane's elastic buffer full of words written before the reset. Lane 3's clock was stopped after it had received markers with a correct CRC and held stopped through a core reset; after the reset ``STATUS`` read ``0x00000008``, lane 3 locked on the old markers. The core reset table of section 5.2 holds every elastic buffer empty on both sides and asks only for cycles of the running lane clocks.
     - Serious
     - The core's in-reset flag toward each lane stays raised after the core reset until the lane's flag has answered it, and the lane's read side stays held until then, so a lane whose clock is stopped through the reset shows as in reset until its clock has run and its buffer has been cleared (specification, section 5.2). Following the write pointer on the read side was tried first and left the word in the input register to be delivered.
     - ``reset_alone``, which stops lane 3's clock with markers in its buffer and input register and fails on the earlier RTL; not yet through synthesis and layout

The first routed block (runs/ record 2026-12-24-h) was read through its
whole sign-off run, its hand-off views and the hold margin report, and
gave the findings below.

.. list-table:: Findings of the first routed block
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D9
     - The AHB bridge registers write data bits 16 to 31 twice (``hold_wdata`` and ``reg_wdata``, 32 flops) although no register field lies above bit 15, so the final netlist reads ``ahb_hwdata[31:16]`` into flops whose outputs go nowhere, and the structure check found no unread input to match the allowed names.
     - Minor
     - The AHB slave passes write data bits 15 to 0 to the bridge, whose holding and capture registers are 16 bits wide, so bits 31 to 16 of ``ahb_hwdata`` are unread inputs and are listed by name as allowed.
     - Sign-off run of record h, structure check; the bench and coverage checks on the changed RTL (20 of 20 runs, 3 of 3 items)
   * - D10
     - The tree stage named 402 nets after the buffers that drive them. Yosys refused the final netlist (a wire and a cell of one name), which stopped four sign-off checks, and OpenSTA dropped 990 coupling entries of the SPEF.
     - Serious
     - The tree stage names each new net with a ``_net`` suffix, and the final stage renames any net that still shares a cell's name.
     - Record h, section 3; the tree stage on record h's placed database: the same tree, no net named as a cell
   * - D11
     - The repair stage pads every hold endpoint to a flat 15 ps margin. Measured on the routed block, the placement estimate is within 3.8 ps of the extracted hold slack over the scan inputs at the 99th percentile at FF, and 28 to 32 ps over register data and SRAM pins.
     - Serious
     - Open. The margin is to be set by endpoint class from ``make hold-margin``, with the tail left to the ECO stage. At the 99.9th percentile at FF the estimates were optimistic by 8.7 and 7.6 ps at scan inputs, 23.3 and 18.4 ps at register data and 37.9 and 25.7 ps at SRAM pins in records j and k, and with the flat margin and the global route stage's hold repair no endpoint was short of hold with extracted wires in either.
     - Record h, section 5; records j, k and l, own reports (record l at FF: 7.9, 14.3 and 27.3 ps at scan inputs, register data and SRAM pins; two scan inputs short by up to 4.6 ps in shift mode at sign-off, met with the ECO stage's delay cells in records m and n)
   * - D12
     - Setup repair at global route left 443 pins over the slew limit at SS (``u_payload_buf`` word bit 76 fans out to 16 loads at 486 ps, hold buffers ahead of ``g_deskew[2]``'s SRAM at 550 ps).
     - Serious
     - The global route stage repairs design rules once more after its setup and hold repair (37 nets in record i), and the ECO stage repairs design rules before timing on the routed block.
     - Sign-off run of record h, electrical check; global route stage and sign-off run of record i
   * - D13
     - The comparison of the final netlist with the RTL found 31 RTL registers without a partner and 4,990 more that could not be matched behind them. Synthesis had merged registers of equal next state (bit 3 of each lane's Gray and binary pointers, the deskew control's ``read`` into ``col_valid``, the gearbox's ``stage_valid`` into a valid copy), and had widened the payload buffer's two-entry arrays (``write_client``, ``write_row``, ``write_slot``) into one word, which renamed half of their bits.
     - Serious
     - The merged registers carry ``keep`` in the RTL, and the register arrays are mapped to flops before synthesis can widen them. The synthesized netlist then holds every listed register under its RTL name (28,114 flops against 28,104), and the bench passes unchanged.
     - Sign-off run of record h, rtl check; synthesis of the changed sources; bench and coverage checks (20 of 20 runs)
   * - D14
     - The ECO stage's detailed route works over the whole block although it rerouted 260 nets. In record i its first pass held 46.7 GB at 30%, against 30.8 GB at the same point of the full route, and it logged a pin without an access point on a net that the ECO had not touched. It was stopped with under 1 GB of memory left, so the repairs that the stage had made (83 slew nets, 12 cells swapped for setup, 26 hold buffers) never reached a routed database.
     - Serious
     - The routing now runs in a session of its own without parasitics or timing (``flow/eco_route.tcl``), at 4 threads. Tried on record i's ``6_final``, that session held 43 GB while it read the routed block's guides (1,000,000 of them), before its first pass, so the import of the whole routed block, not the threads or the timing data, fills the memory. Until the changed nets can be routed without that import, the global route stage takes the last misses with margins (15 ps of setup, 10% of slew). Run alone on record j's block, the session peaked at 44.2 GB and fits the machine; it then stopped on a pin without access point (DRT-1231), whose name the retry could not read from the router's Tcl error. The router's output is now kept for the retry, which then read the pin and began a second pass. On record k's block the session met no DRT-1231 stop, but its first pass took 28 min and left 2,190 violations, and its second pass covered the whole block again at the pace of a full detailed route, so it was stopped. On record l's block (record m) the session, given the 102 changed nets among the kept wires, stopped twice on pins without access point of untouched registers, 10 and 30 um from the nearest changed cell, and its third attempt left 587 violations, which its passes from the fifth on no longer worked on; it had no check on them. From commit ``7fd1b5d`` every signal wire is routed again from the guides at 6 threads, as the full route that has left no violation in every record, and the session stops on any violation left in the router's report (``flow/router_report.tcl``, FLW-0091). Closed by that change: the reroute converged with no violation on both ECO layouts made since, in eight passes and 1 h 34 min at 44.1 GB (record m) and in six passes and 1 h 28 min at 43.7 GB (record n). Every ECO therefore costs the memory and time of a whole detailed route.
     - ECO stage of records i, j and k (record k, section 4); record l, section 8: its repair session left 21 nets to route, and its routing was not run beside the sign-off run for want of memory; record m, sections 2 and 3; record n, section 2

The second routed block (runs/ record 2026-12-25-i) was read through its
whole sign-off run and its own reports, and gave the findings below. The
figures of the fixes come from runs/ record 2026-12-25-j.

.. list-table:: Findings of the second routed block
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D15
     - The sign-off run found shift-mode hold misses at FF that the flow's own timing of the same database and SPEF did not see: 145 read data inputs of lane 2's elastic buffer (``g_lane[2].u_lane_rx/rx_block[30]/D`` at -20.3 ps) and 8 first flops of scan chains (``scan_in[32]`` into ``u_payload_buf/g_entry[4].word[74]/SI`` at -27.8 ps). The platform's sequential libraries make the clock gates' fall arc conditional on ``(ENA) + (!ENA * SE)``, and OpenSTA passes no clock through a gate whose SE is held at 1: in shift mode, where ``test_mode`` holds SE, the flow left every register behind a gate untimed (the two paths above read 'no paths'), and the mean register arrival that the port budgets count from moved.
     - Serious
     - Every stage and the own reports read run-time copies of the sequential libraries without that condition (``flow/seq_libs.py``, made by make into the build folder, never committed). With them, the flow's timing of record i's database gives the sign-off run's figures for both paths (-20.3 and -27.8 ps), and the shift-mode repair sees the gated registers.
     - Timing of record i's database with both library sets; ``make lib-cases`` (three bad inputs refused); sign-off run of record j, where shift-mode hold at scan inputs fell from 154 endpoints to none and one crossing of 2.1 ps remains
   * - D16
     - 182 of 28,104 clock pins were over the 60 ps clock-pin slew limit at TT, all behind clock gates sized by register count alone: ``g_deskew[2]``'s payload gates (ICGx2, eight registers over 40 um, 129.5 ps), and ICGx1 clones with four registers 25 to 30 um apart. The routed slew behind each gate followed the registers plus a third of the half-perimeter in um.
     - Serious
     - After the tree is built, each gate grows to the size that its registers and wire ask (``flow/cts.tcl``). Sized so before the tree builder, the same gates gave a core tree 35 ps later at its latest sink, so the builder still sees the count-based sizes; all sizes have the same clock pin load.
     - Tree stage and clocks check of record j: 6 clock pins over 60 ps at TT, from 182, all behind the two gates of finding D20
   * - D17
     - The bridge read data reached ``br_rdata`` in 190 to 392 ps at SS for bits 0 to 28 and 110 to 139 ps for bits 29 to 31, a spread of 281.6 ps against 120. ``read_hold[0]`` had been moved beside ``br_rdata[0]``, but the buffer that placement had put on its output (``place15998``) stayed 70 um away beside the register's enable mux, and the capturing side's gate hung behind it.
     - Minor
     - Buffers on a launching register's output lose their place to the output net before the register moves; the repair that follows buffers the net from the new places. The placement of record j left no such buffer (the step found none), so the record shows whether another cause remains.
     - Bus report of record j: 31 of 32 read data bits at 111 to 140 ps at SS; the slow bits that remain are finding D19
   * - D18
     - In shift mode every framer output missed hold at FF (259 of 259, ``fr_rsp_data[3]`` at -94.4 ps in the sign-off run of record i). The shift budgets count hold from the mean ``scan_clk`` arrival at the registers, about 300 ps at SS, while the framer-port registers launch from the early branch at about 85 ps, and the delay that would meet hold breaks the functional budget of 306 ps from the ``core_clk`` pin.
     - Serious
     - Every framer output is held at 0 while ``scan_en`` is high (specification, sections 3.9 and 13.1). The gate is a NOR2 of the register's QN and ``scan_en`` in place of the inverter, so the functional path keeps its number of cells, and in shift the outputs are constant and carry no hold check. The testbench checks the outputs over eight cycles of ``scan_en`` at the end of ``reset_together`` and fails on the RTL without the gate.
     - ``reset_together`` on RTL with and without the gate; sign-off run of record k: no framer output among the shift-mode checks

The third routed block (runs 2026-12-25-j) gave the findings below.

.. list-table:: Findings of the third routed block
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D19
     - After finding D17, 31 of 32 bridge read data bits took 111 to 140 ps at SS, but ``br_rdata[0]`` took 352.5 ps and the address and write data spread over 141.6 ps against 120. ``read_hold[0]`` drives 22.3 fF from its QN, because its scan neighbour stayed where the register stood before it moved, and reaches its output at 177 ps with 285 ps of slew. An ``AND3x1`` of ``reg_wdata[5]``'s select drives 12 fF of wire to the capture side (154 ps). The buses carry only their 640 ps bound, so repair never looks at them.
     - Minor
     - The flow alone times the bridge buses at 220 ps (read data) and 290 ps (address and write data), from their fastest bits of about 110 and 190 ps plus the spread limit less setup, so that repair sizes the slow bits; sign-off keeps the 640 ps bound of the constraints (``flow/open.tcl``). In a trial from synthesis, ``br_rdata[0]`` arrived at 135.7 ps after func repair.
     - Bus report of record k: spreads of 63.2 ps (address and write data) and 98.4 ps (read data) at SS
   * - D20
     - The core tree missed its skew at SS by 4.0 ps (84.0 ps). Its two latest sinks are ``payload_slot[5]`` of ``g_deskew[2]``'s payload entries 0 and 1 at 343.2 and 336.0 ps, 9 to 17 ps behind every other register, and they have the worst clock slew of the block (146.4 ps at SS). Each payload gate drives eight registers on both sides of the deskew SRAM, 44 um apart in x, from the SRAM's east edge: the clone rule keeps up to eight registers within 48 um in one group.
     - Serious
     - Every clone group spans 24 um or less, so that a register on the far side of a macro gets a clone of its own (``flow/cts.tcl``). A first limit of four registers within 48 um still left four registers across the SRAM (39 um). With the final rule, on a trial placement, each payload gate drove registers on one side only (3.4 um at most), and the tree stage estimated the core tree at 288.8 / 359.7 ps, 70.9 ps of skew at SS; that placement's leaf window came out 15 ps later than record j's.
     - Clock report of record k: 348.5 / 63.3 ps at SS; clocks check of record k: no clock pin over 60 ps at TT
   * - D21
     - The four-copy integration run failed its framer output budget at SS by 25.0 ps at every copy. The block itself meets the budget by 3.9 ps, the SS Liberty model is 14.3 ps slower than the block on ``fr_rsp_data`` (13.0 ps on the other framer outputs), and the top's own wires from the block pins add the rest.
     - Serious
     - The 259 framer output registers are ``SDFHx4``, which reaches QN about 25 ps sooner than ``SDFHx1`` at their load (``flow/scan_replace.tcl``), so the block keeps the margin that the model and the top's wires take. Scan stitching takes every SDFH size.
     - Integration run of record k: still 25.9 ps short at SS, since the slow stage is the gate after the register (finding D23)
   * - D22
     - Setup at SS missed by 20.4 ps at 28 endpoints in the sign-off run of record j, and by 39.1 ps at global route in record k, from ``g_client[c].u_client_acc/read_row`` to ``u_rate_adapt/residue_bits``, ``hold_off``, ``acc_pop`` and ``last_pick``. The path reads the 66-bit head through the row and bank selects (310 ps, behind a BUFx24 with 58 loads), decodes the insertion point from it with a chain of four OR4 gates (220 ps), and only then decides the pick (290 ps).
     - Serious
     - Each accumulator entry keeps an insertion flag, decoded from the input block as it is written, and the flags are read through the same selects as the head, so the picker takes ``pop_three`` from four flag bits (128 registers in all). An assertion compares every flag of a written head block with the decode of that block in every bench run, and it stopped the bench on a copy with one bank's flag forced wrong.
     - Bench, mutants and four-state runs on the changed RTL; timing of the next layout

The fourth routed block (record k) gave the findings below.

.. list-table:: Findings of the fourth routed block
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D23
     - With SDFHx4 registers (finding D21) the worst framer output still met its budget by only 3.4 ps at SS on the routed block, and the four-copy integration run missed it by 25.9 ps at every copy. The register reaches QN in 59 ps, but the output's ``NOR2x1`` drives 10.5 fF of wire to the port buffer (80 ps, 165 ps of slew) and the ``BUFx2`` port buffer takes 76 ps into the port load. Global route had estimated the outputs about 12 ps faster, so repair left that stage at x1.
     - Serious
     - The flow alone times the framer outputs 25 ps tighter (``flow/open.tcl``), so that repair sizes the gate and the port buffer; the constraints and sign-off keep the budget of 306 ps from the ``core_clk`` pin.
     - Framer port report and integration run of the next layout
   * - D24
     - After routing, ``scan_out[34]`` missed hold in shift mode by 5.6 ps at FF in the sign-off run. Chain 34 ends on ``u_framer_port/rsp_data[127]``, a framer-port register on the early branch (about 85 ps at SS against the mean register arrival of about 310 ps that the shift budgets count from), as the framer outputs did before finding D18. The shift-mode repair had it at 10 ps or more with placement estimates (-13.1 ps with the platform's clock wire estimate), ``repair_timing`` gives a port no buffer, the global route stage repairs hold in func mode only, where the scan outputs carry a false path, and the ECO stage gave ports no delay cell. The ECO stage's first fix for it looked up the port's net with ``get_nets -of_objects``, which takes no port (STA-0100): a trial on record k's database stopped there.
     - Minor
     - The shift-mode repair puts ``BUFx2`` cells on the port's own net beside its driver, one at a time and timed after each, until a scan output holds 40 ps of hold margin at both corners (``flow/repair.tcl``): its hold is timed against 140 ps of core tree at FF, which the tree's wire estimates weigh on more than any register pair. The ECO stage keeps its delay cells for a scan output as a last step, and both read the port's net from its terminal, stopping if the net has another load.
     - Trial of the shift repair on record k's database (-3.6, 9.1, 19.8 ps after 0, 1 and 2 buffers); shift repair of record l (-23.5 to 42.6 ps with six buffers); sign-off run of record l
   * - D25
     - The core tree's latest sinks are free-register leaves in the west half in records j and k (348.5 ps routed at SS in record k, 1.5 ps inside the limit of 350 ps). Timed at the tree stage, their clock paths spend 185 ps at SS in the second and third levels of the register tree, whose wires run to the west edge, where an east leaf's path spends 63 ps there. The leaf window follows the latest leaf, so every early leaf is delayed to within 50 ps of it (1,251 delay buffers at 1,043 leaves, 813 in record j).
     - Serious
     - Closed by finding D26: the west leaves' paths ran through split copies of the register tree's trunk buffers. With the trunk left whole, the latest core sinks of record l lie near the block's centre and east, and the tree meets its insertion limit with 23.5 ps to spare.
     - Clock report of record k; tree stage and clock report of record l (326.5 ps at SS)

The fifth layout (runs 2026-12-26-l) gave the findings below.

.. list-table:: Findings of the fifth layout
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D26
     - On the RTL of finding D22 the tree stage built every tree about 100 ps late: core 359.2 to 454.4 ps at SS with 95.1 ps of skew, and each lane tree and hclk padded with 13 delay buffers at its root to match (lane 0 at 422 to 437 ps). The step that splits tree nets wider than 30 um by placement had cut each of the four level-2 buffers of the gate tree into four, and then ``clkbuf_0_core_clk``, whose 16 loads now spread over the block, into 13 copies, all on the root net: ``clock_root_core_clk`` drove 136.6 fF and took 156 ps to the next buffer, against 30.8 fF and 63 ps in record k.
     - Serious
     - A trunk net, whose loads drive tree buffers themselves, is no longer split; only nets whose loads are leaves are (``flow/cts.tcl``). On the same placement the tree stage then gave core 279.8 to 338.1 ps and 58.3 ps of skew at SS, lanes 308.8 to 331.0 ps and hclk 297.2 to 326.1 ps, and no leaf needed a delay buffer (1,251 in record k).
     - Tree stage of record l; clock report of record l: core 259.8 / 326.5 ps, 66.7 ps of skew at SS, no clock pin over its slew limit
   * - D27
     - The 90 pins over the 320 ps slew limit at SS in the sign-off run of record k are weak inverters (``INVx1``) driving 65 to 83 um to the hold buffers ahead of ``g_deskew[0]``'s and ``g_deskew[2]``'s SRAMs. Global route had estimated them at 220 to 281 ps, inside its repair's 10% margin; extracted they read 320 to 381 ps, up to 1.55 times the estimate.
     - Minor
     - The design-rule repair right after global route, ahead of timing repair, keeps 35% of the slew limit in hand (208 ps), so that the hold repair after it sees the nets as they stay (``flow/route_global.tcl``). It found 587 pins in record l (665 buffers, 342 cells resized).
     - Sign-off run of record l
   * - D28
     - In the sign-off timing of record l, 35 endpoints on the write side of client 2's accumulator missed setup at SS by up to 13.5 ps, 27 of them clock gate enables of its bank rows. Every path starts at ``u_xbar/xb_block[557]``, whose ``SDFHx1`` drives 21.3 fF from its QN (275.5 ps of slew, 168.8 ps from the clock), and the paths to ``stored[12]`` pass ``place8491``, a ``BUFx10`` with 97 loads on 74.1 fF, 171.6 ps of wire to its far load. Global route had every one inside its 15 ps setup margin; extracted, the long nets are slower than estimated by more, as the slews of finding D27 were.
     - Serious
     - The ECO stage's repair session took the class to +3.8 ps with 4 cells resized (record l, section 8), and, with a setup margin of 5 ps for the rerouted nets, to +7.2 ps with 9 cells resized (record m, section 1); its routing is finding D14. Routed again from the guides, the ECO layout has 8 of the ``stored[12]`` endpoints at -1.0 to -6.7 ps (record m, section 3): the reroute moves this class by more than the margin, so the fan-out of ``place8491`` is to be split at its cause. At the cause, the estimates of long nets are to be correlated with extraction on this block, so that the global route stage's repair sees them. The ECO stage now repairs setup to 20 ps above zero, more than the 14 ps that the reroute took (commit ``be502bc``): 86 endpoints were inside the margin on record l's wires, 18 cells were resized, and after the reroute the own lists and the sign-off run of record n found every setup endpoint met at SS, the class itself the worst at +5.2 ps, so the reroute took about 15 ps again. The class is met in the signed-off layout with little in hand, and the correlation of long nets at global route stays for the next full build.
     - Own timing and ECO repair session of record l; record m, sections 3 and 4; record n, sections 1, 3 and 4
   * - D29
     - The sign-off run of record l found 12 of 28,243 clock pins over the 60 ps clock-pin slew limit at TT, up to 70.1 ps at ``g_client[0].u_client_acc/g_bank[0].g_row[7].stored[18]``, where record k had none. The flow's own clock report holds clock pins to the 320 ps slew limit only (83.9 ps at SS at the same pin, no pin over), and the list made before the sign-off run did not time TT, so the item reached the sign-off run unlisted and its verdict was FAIL.
     - Serious
     - The cause was read on record l's ``6_final`` with its SPEF: 24 clock gates had a load over 64 ps at SS, 12 of them ``ICGx4`` clones with 17 or 18 registers (client 0's bank 0 rows and payload buffer entries, 28.6 to 30.8 units of the sizing rule of finding D16, inside the 32 that it gives an ``ICGx4``) and 9 ``ICGx1`` to ``ICGx2`` payload entry clones with two to nine registers over 24 to 39 um. The worst, ``g_row[7].u_gate/u_icg_clone2``, drove 17 registers over 20 x 19 um with 13.6 fF of wire (21.5 fF in all) to 83.9 ps at SS. The rule's ``ICGx4`` and ``ICGx5`` steps were scaled from ``ICGx3`` by drive and hold too much wire, and its wire term undercounts a few registers spread wide. The ECO stage now sizes each gate with a load over 64 ps at SS one step at a time on the extracted wire (``ICGx1`` to ``ICGx5``, then ``ICGx6p67DC`` and ``ICGx8DC``, whose clock pin load is 5.9 fF against 2.2 fF), which keeps about 7 ps of the TT limit at the lowest ratio seen (1.20). The tree stage's rule itself is unchanged in this layout, since a change there rebuilds it from the tree stage.
     - Sign-off run of record l; ``signoff run --only clocks`` of record l with the pending row: OPEN, both items listed; ECO repair session of record m: 24 gates sized up, every one at or under 64 ps at SS (63.7 ps the highest); sign-off run of record m: 54.4 ps at TT at the worst clock pin; sign-off run of record n (bound 60 ps at SS, 81 gates sized): 59.7 ps at TT at the worst clock pin, behind a payload entry gate whose load the reroute took from 52.0 to 71.3 ps at SS

The review of release 1.0 (commit ``030317f``) read its README, release
notes, run records, constraints, floorplan and repair stages, hand-off
reports and layout picture, and rebuilt the release once from a clean
clone with ``make signoff``. Its findings are below. Findings E1 to E8 are
taken up together in release 1.1, on the frozen RTL, outline and targets.
Finding E9 came later from bench runs at other client counts. Its fix
changes the RTL at five to eight clients only, and the synthesized netlist
at four clients stays that of release 1.0.

.. list-table:: Review of release 1.0
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Hold is bought with 14,820 ``BUFx2`` cells (13.1% of the instances without fill and taps, 1,080.7 um2), 9,802 of them at scan inputs, where each chain already hops between registers of one clock leaf. The repair stage pads every endpoint to a flat 15 ps over the 10 ps hold uncertainty, while the placement estimate errs by about 8 to 9 ps at scan inputs and 27 to 38 ps at SRAM pins at the 99.9th percentile at FF (finding D11). A scan-input buffer sits on a functional ``QN`` net and switches with the data in func mode too.
     - Serious
     - The repair stage pads each endpoint to the margin of its class, from ``make hold-margin`` on the routed block of record l at FF: 9 ps at scan inputs (7.9 ps measured) and 15 ps at register data, clock gate enables and SRAM pins (14.3 and 27.3 ps). At 28 ps the SRAM pins took 2,776 buffers and SRAM write data missed setup by 13.5 ps (record p, section 3), so their tail is left with the rest to the global route stage's hold repair and the ECO stage. The last ``repair_timing -hold`` takes the smallest margin (``flow/repair.tcl``).
     - Records o and p: 14,826 hold buffers (1,081.2 um2, 1.22 mW, 0.88% of the workload power) in the rebuilt release block, 5,726 (418.0 um2) at global route of the 1.1 flow, 849 of them at scan inputs against 9,802; workload power of 1.1 to come from its sign-off run
   * - E2
     - Setup passes by 5.2 ps in the sign-off run only because the ECO stage repairs to 20 ps above zero and its reroute takes about 15 ps back (finding D28). Global route estimates long nets up to 1.5 times faster than extraction (D27, D28), so its repair misses them, and ``place8491`` with 97 loads reaches the ECO stage.
     - Serious
     - The estimate of global route is measured against OpenRCX on this block by layer, net length and fan-out (``make rc-correlation``) and the global route stage's layer resistance and capacitance are set from that measurement. At placement, a net of more than 32 loads over more than 30 um of half-perimeter is split into groups of at most 24 loads, each driven by a copy of the driver (``flow/place_detail.tcl``). Target: +10 ps or more at SS in func in the sign-off run.
     - Record o (layer factors; on its block the measured values gave -10.7 ps of worst setup at global route against -11.2 ps extracted, where the platform's gave +9.7 ps); global route of record p (+3.1 ps at SS after one repair pass, 309 nets split at placement); record r: +19.9 ps at SS on ``6_final`` of record q's block in the sign-off's timing before any ECO; sign-off run of release 1.1 still to come
   * - E3
     - Clock-pin slew at TT is 59.7 ps against the limit of 60 ps, after the ECO stage sized 81 gates. The tree stage's sizing rule, on register count and wire span (finding D29), is unchanged.
     - Serious
     - The tree stage sizes each clock gate on the gate ladder until the worst slew at its loads, estimated after the tree is built and scaled by 1.10, the ratio of extracted to estimated load slew at the 90th percentile on the release rebuild (``make gate-slew-correlation``), is within 55 ps at SS (``flow/cts.tcl``). The global route stage sizes again on its own estimate, within 1.10 times extraction at the 99th percentile, to 54 ps, and takes back a step that does not lower the load slew (``flow/route_global.tcl``). A gate whose registers spread too wide for any size needs its clone split, which is open. Target: 55 ps or less at TT in the sign-off run, and no gate sized by the ECO stage.
     - Record o (ratios); tree and global route stages of record p (no gate over 60 ps at SS on the global-route estimate, one over 54 ps at the top of the ladder); record r: on extraction one gate over 60 ps at SS, an ``ICGx8DC`` at the top of the ladder (60.7 ps), which the ECO repair session could not size, and no gate sized by it; sign-off run of release 1.1 still to come
   * - E4
     - Shift hold passes by 2.2 ps at FF at ``scan_in[26]``. The scan outputs' nets get delay at the repair stage (finding D24), the scan inputs' nets do not.
     - Minor
     - The shift-mode repair gives each scan input's own net ``BUFx2`` cells beside its load, one at a time and timed after each, until 40 ps of hold margin holds at both corners, as for the scan outputs (``flow/repair.tcl``). Target: +5 ps or more at FF at every scan port.
     - Shift repair of record p (11 scan inputs given two or three cells, every scan port at 40 ps or more at both corners on placement estimates); sign-off run of release 1.1 still to come
   * - E5
     - The floorplan derives the outline from the synthesized area on every run, so any change of that area moves the frozen die.
     - Minor
     - The floorplan takes the frozen core (266.112 x 190.080 um) and die (272.160 x 194.400 um) as numbers (``flow/floorplan.tcl``), and the limits hold the die area to 52,908 um2 as a goal. On the frozen RTL the floorplan database is equal to that of the release, DEF for DEF.
     - Floorplan of record p; goals check of the sign-off run of release 1.1 still to come
   * - E6
     - The hand-off reports name the database, constraints and parasitics by the building machine's absolute paths.
     - Minor
     - The reports name every file relative to the repository root (``scripts/report_common.tcl``).
     - The reports of record o, which name every file from the repository root; ``make handoff-reports`` of release 1.1 still to come
   * - E7
     - CI takes 41 min from a clean clone against the aim of 20 (mutants about 9 min, synthesis and placement most of the rest).
     - Minor
     - The time of each part of ``make ci`` is measured and the independent parts run side by side, with no check dropped.
     - ``.ci/run`` from a clean clone with an empty HOME: passed in 13 min 30 s held to 8 cores (``9b67a1f``) and in 16 min 47 s held to 4 cores beside a global route run (``920316e``), README section 3
   * - E8
     - ``make signoff`` from a clean clone of ``c2a021b`` rebuilt every stage of records l and n with their figures, and the seven committed views equalled the rebuilt ones. Release 1.1 must keep that property.
     - Minor
     - Every stage of 1.1 runs at its fixed thread count from committed files, and the README gives the time of a clean ``make signoff`` (about 7.5 hours here, the views and sign-off run at ``THREADS=8``).
     - Record o: the rebuild gave record l's figures through the shift repair and global route's congestion, and differed a little from global route's total negative slack on (-2,891.5 against -2,887.6 ps) and in the detailed router's passes (43,080 against 42,913 violations in the first), so exact repetition of the global route at 8 threads is not shown here. Record q: the 1.1 flow rebuilt from an empty build folder gave record p's figures through the shift repair, but its global route differed (M2 to M7 usage 29.41% against 29.42%, worst setup before repair -33.8 against -78.0 ps on the platform's values), so global route at 8 threads does not repeat and a rebuild gives a block of its own from there (open); the release run of 1.1 still to come
   * - E9
     - At ``NUM_CLIENTS`` 8, with client 1 on 33 slots of calendar ``1102411111111111111153111171116111111111`` and the six others on one slot each, four lanes full at +98.7 ppm and the framer reading each client at its rate in the smooth order at +102.2 ppm, inside the request rule, client 1's accumulator discards data blocks about 10 us into the run (``CLIENT_OVERFLOW`` 16 in 100 us, 12 data blocks missing). ``ACC_DEPTH`` 32 and ``QUEUE_DEPTH`` 16 were fixed for every ``NUM_CLIENTS``, although the depth search of specification section 7.1.5 found that they lose blocks at six and eight clients.
     - Serious
     - Each size that depends on the client count is a package function of ``NUM_CLIENTS``, and the widths derived from it follow. The write queue holds 16, 18, 20, 22 and 23 words at four to eight clients, the smallest depth with which the depth search inside the request rule, run at each count, loses no block and fills no accumulator. ``ACC_DEPTH`` stays 32 and the margins are unchanged. The model's rule framer gained a demand test, without which it left the rule at seven and eight clients. The sizes at four clients are those of release 1.0 (specification, section 7).
     - Bench test ``large_client`` (specification, section 8.2): on the release 1.0 RTL every run of ``make client-counts`` at eight clients and 3 of 12 at seven lost blocks, and with the fix all 60 runs at four to eight clients passed; ``make client-counts-ci`` in CI. Synthesis at four clients gave ``1_synth.v`` and ``1_synth.odb`` byte for byte equal to those of the release 1.0 RTL (md5 ``66cbe15a`` and ``1fdffe92``). Sign-off of the release that carries it still to come
