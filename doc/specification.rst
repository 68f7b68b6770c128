=========================================
Kavehlo-SAR FlexE to ODUflex mapper
=========================================

1. Design
=========

Kavehlo-SAR takes the clients of one 200G FlexE group, received on four
50GBASE-R PHYs, and maps each client into ODUflex payload words that the OTN
framer reads by request. The block is hardened flat as ``kavehlo_sar`` in
ASAP7 and the chip places four copies, one per FlexE group.

Each PHY delivers one 66b block per cycle of its own lane clock. The block
aligns the four PHYs on their FlexE overhead, removes the overhead, sorts the
calendar slots into client accumulators, adapts each client's rate by idle
deletion and insertion, transcodes four 66b blocks into one 257b block, cuts
the 257b stream into 256-bit words and stores them in the payload memory,
from which the framer reads at a fixed latency.

The rates below set the widths of the core data path.

.. table:: Data path rates

   ==========================  ===================================
   Quantity                    Value
   ==========================  ===================================
   Lane block rate             781.25 Mblock/s per PHY, +/-100 ppm
   Group block rate            3.125 Gblock/s
   Core clock                  1041.67 MHz (0.96 ns)
   Core path width             4 blocks a cycle, 75% of cycles
   Transcoded rate             0.75 257b blocks a core cycle
   Payload words               0.753 words of 256 bits a cycle
   ==========================  ===================================

All four PHYs of a group are sent from one transmit clock. Their recovered
clocks therefore share one mean frequency, anywhere within +/-100 ppm of
nominal, with independent phase and up to 300 ns of skew between PHYs.

The parameter ``NUM_CLIENTS`` sets the number of client contexts (4 to 8).
Client numbers are 3 bits wide. The value of ``NUM_CLIENTS`` for the hardened
block is stated in the README with the synthesis run that chose it. The
write queue depth, each client's share of the payload memory and the high
fill threshold at reset follow ``NUM_CLIENTS`` as section 7 lists. The
accumulator depth and the payload buffer margins are the same at every
value.

2. Data formats
===============

2.1 66b blocks
--------------

A block is carried as 66 bits in the field order below. The sync header and
block types follow IEEE 802.3 clause 82, with the first transmitted payload
bit in bit 0.

.. table:: 66b block fields

   =========  ==============  ================================================
   Bits       Field           Value
   =========  ==============  ================================================
   65:64      Sync header     ``01`` data block, ``10`` control block
   63:0       Payload         Eight octets, octet 0 in bits 7:0
   7:0        Block type      Control blocks only
   =========  ==============  ================================================

The block uses these control block types by name.

.. table:: Control block types

   ==============================  ====================================
   Block type                      Name in this document
   ==============================  ====================================
   0x1E, payload 63:8 all zero     Idle block
   0x1E, any other payload         Error or other control block
   0x4B, O code 35:32 not 0x5      Ordered-set block
   0x4B, O code 35:32 = 0x5        FlexE overhead marker
   0x78                            Start block
   0x87, 0x99, 0xAA, 0xB4, 0xCC,
   0xD2, 0xE1, 0xFF                Terminate block
   ==============================  ====================================

A control block with any other type, or a block whose sync header is ``00``
or ``11``, is invalid. The transcoder replaces an invalid block with the
error block, block type 0x1E with eight /E/ characters (payload 63:8 holds
eight 7-bit fields of 0x1E).

2.2 FlexE group
---------------

The group follows the OIF FlexE Implementation Agreement for 50G PHYs. Each
PHY carries one FlexE instance of 10 calendar slots of 5 Gb/s, so the group
has 40 slots. On each PHY, an overhead block is followed by 1023 calendar
rounds of 10 data blocks, so an overhead block occurs every 10,231 blocks.
Eight overhead blocks form an overhead frame (81,848 blocks). The first
overhead block of a frame is the FlexE overhead marker. The other seven are
data blocks whose content this block does not use.

The marker carries the fields below. The layout is the project's and keeps
the marker's block type and O code.

.. table:: Overhead marker fields

   =========  ===================  ===========================================
   Bits       Field                Use
   =========  ===================  ===========================================
   65:64      Sync header          ``10``
   7:0        Block type           0x4B
   8          C                    Calendar in use, 0 for A and 1 for B
   9          OMF                  Not used
   10         RPF                  Not used
   11         Reserved             0
   31:12      Group number         Reported in ``LANE_INFO``
   35:32      O code               0x5
   43:36      PHY number           Reported in ``LANE_INFO``
   47:44      Reserved             0
   63:48      CRC-16               Over bits 47:8
   =========  ===================  ===========================================

The CRC uses the polynomial x^16 + x^15 + x^2 + 1. It is computed bit by bit
from a register of zero, taking bits 8 to 47 of the marker in rising order:
for each bit ``d``, the feedback ``f = d xor crc[15]`` is formed, the register
shifts left by one, and 0x8005 is added (exclusive or) when ``f`` is 1. The
final register value is carried in bits 63:48, with register bit 0 in bit 48.

2.3 Calendar and master calendar order
--------------------------------------

After each overhead block, data block ``k`` of the PHY (``k`` from 1 to
10,230) lies in calendar position ``q = (k - 1) mod 10``. The four PHYs are
ordered by lane, lane 0 first. Group slot ``s = 4q + lane`` is the slot of
the master calendar, so the master calendar takes position ``q`` of lanes 0,
1, 2 and 3 in turn. Inside one calendar position, the blocks of one client
therefore keep lane order.

Two calendars, A and B, each hold 40 entries of a valid bit and a client
number. A data block whose entry is invalid, or names a client of
``NUM_CLIENTS`` or above, is discarded. Every overhead block is discarded.

The calendar in use is taken from the C bit of the aligned markers. When the
markers of one overhead frame, as they leave the deskew buffers, all carry a
C value that differs from the calendar in use, the new calendar applies from
the first data block after that marker. Markers that disagree with each
other leave the calendar unchanged. The calendar in use is A after a core
reset and is kept through a loss of alignment. The first aligned markers
change it by the same rule.

2.4 257b blocks
---------------

Four 66b blocks of one client, in order, form one 257b block as in IEEE 802.3
clause 91.5.2.5.

.. table:: 257b block fields

   ==========  ================================================================
   Bits        Content
   ==========  ================================================================
   0           1 when all four blocks are data blocks, else 0
   256:1       All data: the four payloads, block 0 in bits 64:1
   4:1         Otherwise: bit ``1+i`` is 1 when block ``i`` is a data block
   256:5       Otherwise: the four payloads in order, with payload bits 7:4
               of the first control block removed
   ==========  ================================================================

The low nibble of each clause 82 block type is unique, so it identifies the
type of the first control block. Later control blocks keep their whole block
type.

2.5 Payload words
-----------------

Each client's 257b blocks form one bit stream, first block first and bit 0
first. The gearbox cuts the stream into 256-bit words, with the first bit of
the stream in bit 0 of the client's first word. Each 257b block leaves one
bit of residue, so every 256th block of a client completes two words.

3. Function
===========

3.1 Lane receive
----------------

Each lane port is registered on its lane clock and written into an 8-entry
elastic buffer of 67-bit words (block and ``laneN_lock``). The write and
read pointers are 4-bit Gray counts. The core clock reads one word a cycle
while the buffer holds one, so a lane yields on average 0.75 blocks a core
cycle. The buffer cannot overflow while both sides run, because the core
side reads faster than the lane side writes. A lane clock may stop at any
time. The core side then reads the buffer empty, and when the clock runs
again the lane goes on from the word that its input register held. Each
lane and core reset empties the buffer as section 5.2 describes.

3.2 Overhead lock
-----------------

Each lane searches its blocks for a marker with a correct CRC. The first one
found gives position lock: that block is overhead position 0 of frame
position 0. While locked, the lane expects a marker every 81,848 blocks. An
expected frame start that does not hold a marker is a miss, and three misses
in a row lose lock. A marker with a wrong CRC at an expected frame start is
counted as a CRC error. It is not a miss and ends a row of misses, and its
PHY and group numbers are not taken into ``LANE_INFO``. Its C bit still
counts for the calendar as section 2.3 describes. Markers
at other positions are ignored while locked. A wrong CRC during the search is
counted too. Lock is also lost, at once, when ``laneN_lock`` is low or the
lane is in reset. While ``laneN_lock`` is low the lane's blocks are not
searched and no CRC error is counted.

The PHY number, group number and C bit of the last marker with a correct CRC
are reported in ``LANE_INFO``.

3.3 Deskew
----------

Each lane writes every block into its deskew buffer, from the marker that
gives it overhead lock, which is its first frame start after a restart: one ``fakeram7_64x256`` holding four 64-bit payloads
a word, with the sync headers in a 64 x 8 flop array. The buffer holds 256
blocks. After a restart, each lane records the buffer address of its first
expected frame start. When all four lanes are locked and have recorded one,
the four reads start together at the recorded addresses, and from then on
one column of four blocks, one from each lane, is read in each cycle in
which all four lanes hold a block. The columns therefore arrive in lockstep,
with the markers of one overhead frame in one column. A column is read only
once every lane also holds the block after it in a complete buffer word, so
while a lane clock is stopped up to five columns that all four lanes have
delivered wait until it runs again, and a loss of alignment meanwhile drops
them.

The buffer absorbs at least 240 blocks (307 ns) between the earliest and
the latest lane. Alignment is lost, and the deskew restarts, when a lane
loses overhead lock, when a lane's buffer would overflow, or when an
expected frame start column does not hold four markers. While the deskew is
restarting no block reaches the calendar demux, so every client receives no
blocks until the group is aligned again.

3.4 Calendar demux and crossbar
-------------------------------

The calendar demux counts columns from the first aligned marker column
(position 0) to 10,230, and frames from 0 to 7. It drops overhead columns,
decodes the C bit at each frame start as in section 2.3, and looks up the
client of each block in the calendar in use. The crossbar then gathers, for
each client, the 0 to 4 blocks of the column that belong to it, in lane
order.

3.5 Client accumulators
-----------------------

Each client has an accumulator of ``ACC_DEPTH`` blocks (32 at every client
count, section 7). It takes the 0 to 4 blocks of each column for its client.
While the client's payload fill is above its high threshold, the first idle or
ordered-set block of each column is deleted, at most one a cycle. A block that
finds the accumulator full is discarded and counted in ``CLIENT_OVERFLOW``.
Only that client loses blocks.

Each entry holds an insertion flag beside its block, set when the block is a
place where the picker may insert an idle (section 3.6). The flag is decoded
as the block is written and is read through the same row and bank selects as
the block, so the four head blocks leave the accumulator with their flags
(``head_insert``). An assertion compares each flag of a written head block
with the decode of that block in every run.

A pick that inserts pops three blocks in place of four (section 3.6). The
picker allows insertion only after a level below ``INSERT_LIMIT`` in the
cycle before, and the level rises by four blocks a cycle at most, so a pop
of three meets a level of ``INSERT_LIMIT`` + 3 or less. It therefore always
leaves room for the four blocks of its cycle, and the write enables and the
room of the accumulator are decoded from the pop alone. An assertion in the
accumulator checks the premise in every run, and a testbench copy that forces
insertion at every level fails it.

3.6 Picker and rate adaptation
------------------------------

In each cycle the picker can take four blocks from one client. A client can
be picked when it holds four blocks, has room in its payload memory for the
words in flight (``room``), and the payload write queue can take the words
in flight (``queue_ready``). Among those, the client holding the most blocks
is picked, with round robin among equals, because plain round robin lets a
large client overflow while several small ones are served.

Each pick adds one bit to the client's residue count. After a pick that
brings a client's residue to 256 bits, the picker leaves the next cycle
empty, in which the gearbox writes the second word.

A pick needs four blocks and a word 256 bits. A client's last one to three
blocks, and the bits of its stream that do not yet fill a word, wait until
its next blocks arrive.

While a client's payload fill is below its low threshold, one idle block is
inserted in a pick whose blocks 0 to 2 hold an idle, terminate or
ordered-set block. The picker reads this from the insertion flags of the
head blocks (section 3.5), so no block is decoded on the way to the pick.
The idle is placed right after the first such block, only three blocks are
taken from the accumulator, and the insertion is counted in
``CLIENT_INSERTED``. Insertion after an ordered set keeps the fill
of a client whose stream holds only ordered sets, such as a lasting fault.

Insertion is held off while the client's accumulator holds 12 blocks or
more (``INSERT_LIMIT``), by the level registered two cycles before the
pick. A pick that inserts takes only three blocks, so after a start from
empty memories with mostly idle traffic every client would need a pick in
every cycle, and the accumulators would fill and discard data blocks
(section 7.1.4).

The fill flags are registered in the payload buffer and again in the picker,
so the decision acts on fill that is up to four cycles old. The fill moves by
at most two words a cycle (section 3.8), so by at most eight words in that
time. The low threshold must therefore be at least 8 words. The high
threshold must be at most the client's words less 24, its reset value
(section 4): ``room`` (``ROOM_MARGIN`` 12) stops a client's picks before
its fill passes a higher threshold, so no idle is deleted and the
accumulator discards data blocks instead when the framer reads the client
slower than its blocks arrive.

A client that the framer does not read fills its memory, loses ``room``,
and is no longer picked. Its accumulator then fills and its blocks are
discarded at the accumulator, while every other client is served as before.

3.7 Transcoder and gearbox
--------------------------

The transcoder forms one 257b block from each pick in two stages (section
2.4). The gearbox keeps a residue of up to 256 bits for each client and
writes one payload word a cycle in two stages (section 2.5).

3.8 Payload buffer
------------------

The payload memory is four ``fakeram_256x128`` macros. Bank 0 is macros 0
and 1 (bits 127:0 and 255:128 of a word), bank 1 is macros 2 and 3. Each
client owns ``rows = floor(256 / NUM_CLIENTS)`` rows of both banks, starting
at row ``base = client x rows``, so it holds ``2 x rows`` words. Word ``w`` of
a client lies in bank ``w mod 2``, at row ``base + (w / 2) mod rows``.

.. table:: Payload memory per client

   ============  ======  ===========  ===========  =======================
   NUM_CLIENTS   Rows    Words        Rows unused  High threshold at reset
   ============  ======  ===========  ===========  =======================
   4             64      128          none         104 words
   5             51      102          255          78 words
   6             42      84           252 to 255   60 words
   7             36      72           252 to 255   48 words
   8             32      64           none         40 words
   ============  ======  ===========  ===========  =======================

When 256 is not a multiple of ``NUM_CLIENTS``, the rows from
``NUM_CLIENTS x rows`` up belong to no client and are never written or read.
The high threshold at reset is the client's words less 24 (section 4).

Words from the gearbox enter a write queue of ``QUEUE_DEPTH`` entries, 16 to
23 by client count (section 7), and are given their bank and row as they
enter. A client head is a queued word with no older queued word of its own
client. In each cycle a framer read takes its bank, and each bank that is not
read is written with its oldest client head. In a cycle without a read, a bank
that holds no client head takes the next word of the client whose head is the
oldest in the other bank, and both words are written together. Up to two
words, one to each bank, are therefore written in a cycle, and a word may be
written ahead of another client's older word, never ahead of its own client's.
Without the second word, two clients that the framer reads in the same bank
runs (section 8.1) keep their heads in the bank being read and are never
written faster than they are read. The queue then stays above the
``queue_ready`` threshold, and the stalled picker lets the accumulators
overflow (section 7.1.2). The committed fill of a client counts the words
already written into a macro and not yet read. A read can only reach a
committed word, so it never reads a word that is still queued.

3.9 Framer port
---------------

The framer presents a request (``fr_req_valid``, ``fr_req_client``) and
receives the response exactly four core cycles later. The steps are below.

.. table:: Framer read pipeline

   =======  ========================================================  ============================
   Cycle    Step                                                      Place
   =======  ========================================================  ============================
   0        Request at the port                                       East edge
   1        Request registers; read pointer, fill, bank and row       East strip, bank channels
   2        Address registers; macro captures the address at the end  Bank channels
   3        Macro read data, bank mux, to the response registers      Bank channels to east strip
   4        Response at the port                                      East edge
   =======  ========================================================  ============================

A request for a client with a committed fill of zero, or for a client
number of ``NUM_CLIENTS`` or above, is answered with ``fr_rsp_underflow``
and an all-zero word, reads no macro and leaves the read pointer unchanged.
``fr_ready`` is low while the core domain is in reset and for four core
cycles after, and a request while ``fr_ready`` is low gets no response. Out
of core reset, in a cycle without a response, ``fr_rsp_valid``,
``fr_rsp_underflow`` and ``fr_rsp_data`` are all zero. The data register has
no reset, because a reset gate would sit on the macro read path (section
13.1), so during a core reset ``fr_rsp_data`` is not defined. In the first
cycle of a core reset it can still carry the word of a read in flight, with
``fr_rsp_valid`` low. While ``scan_en`` is high, every framer output
(``fr_ready``, ``fr_rsp_valid``, ``fr_rsp_underflow`` and ``fr_rsp_data``) is
0, so the framer sees no shifted data (section 13.1).

4. Registers
============

The registers are reached over the AHB-Lite port. Only 32-bit accesses are
supported, and an access of another size is answered with ERROR. Unlisted
addresses read zero and ignore writes: 0x008 and 0x00C answer with no wait
state, and every unlisted address from 0x010 up goes through the register
bridge like a core register. Bits that the map does not name read 0 and
ignore writes. ``LANE_INFO`` resets to 0. Registers from 0x010 up lie in the
core domain. An access to one of them while the core domain is in reset,
including one already waiting when the reset starts, is answered with the
two-cycle ERROR response. A write that meets a core reset may or may not
have been performed, and the reset leaves the register at its reset value
either way.

.. table:: Register map

   ==========  ======================  ======  =========================================================================================
   Address     Name                    Access  Content
   ==========  ======================  ======  =========================================================================================
   0x000       ``ID``                  RO      0x4B534152
   0x004       ``BRIDGE_STATUS``       RO      0: core domain in reset
   0x010       ``STATUS``              RO      3:0 lanes locked, 7:4 lanes in reset, 8 aligned, 9 calendar in use (1 for B)
   0x014       ``IRQ_STATUS``          W1C     3:0 lane lock lost, 4 alignment lost, 5 calendar in use changed, 6 client overflow, 7 CRC error
   0x018       ``IRQ_ENABLE``          RW      Bits as ``IRQ_STATUS``, reset 0
   0x020 + 4l  ``LANE_INFO[l]``        RO      7:0 PHY number, 27:8 group number, 28 C
   0x030 + 4l  ``LANE_CRC_ERRORS[l]``  WC      15:0 count
   0x040 + 4c  ``CLIENT_THRESH[c]``    RW      7:0 low threshold, 15:8 high threshold
   0x060 + 4c  ``CLIENT_FILL[c]``      RO      7:0 committed fill in words
   0x080 + 4c  ``CLIENT_OVERFLOW[c]``  WC      15:0 blocks discarded at the accumulator
   0x0A0 + 4c  ``CLIENT_DELETED[c]``   WC      15:0 idle and ordered-set blocks deleted
   0x0C0 + 4c  ``CLIENT_INSERTED[c]``  WC      15:0 idle blocks inserted
   0x100 + 4s  ``CAL_A[s]``            RW      3 valid, 2:0 client, reset 0
   0x200 + 4s  ``CAL_B[s]``            RW      3 valid, 2:0 client, reset 0
   ==========  ======================  ======  =========================================================================================

Counters marked WC saturate at 0xFFFF, are not changed by a read, and clear
on a write of any value.
``l`` is the lane (0 to 3), ``c`` the client (0 to ``NUM_CLIENTS - 1``) and
``s`` the group slot (0 to 39). The reset thresholds are 16 words (low) and
the client's words minus 24 (high), which section 3.8 gives for each client
count. The legal range of ``CLIENT_THRESH`` is a low threshold of at least 8
words and a high threshold of at most the client's words minus 24 (section
3.6). Bit 5 of ``IRQ_STATUS`` is set whenever four agreeing C bits change
the calendar in use, the first aligned markers included (section 2.3). ``ahb_irq`` is high while any bit of
``IRQ_STATUS`` is set with its enable, and follows the core state within
four hclk cycles.

5. Clocks, modes and resets
===========================

5.1 Clocks and modes
--------------------

The clock names below are used by the constraints, the limits and every
report.

.. table:: Clocks

   =========================  =========================  ========  ==============================  ======
   Clock                      Port                       Period    Setup / hold uncertainty        Mode
   =========================  =========================  ========  ==============================  ======
   ``core_clk``               core_clk                   0.96 ns   30 / 10 ps                      func
   ``lane_clk0`` to ``3``     lane_clk0 to lane_clk3     1.28 ns   38 / 10 ps                      func
   ``hclk``                   hclk                       2.5 ns    75 / 10 ps                      func
   ``scan_clk``               all six clock ports        10 ns     75 / 10 ps                      shift
   =========================  =========================  ========  ==============================  ======

In shift mode the tester clock drives all six clock ports. The block has no
clock mux, and chains never pass from one clock port's tree to another's.

5.2 Resets
----------

Each domain has its own active-low reset. The lane and core resets are
asserted asynchronously at the port and pass through ``reset_sync``, whose
output is retimed by two more flops of the domain, so that the reset reaches
every other flop, and the framer port, only on clock edges. Every other flop
uses its domain's reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. In shift mode ``test_mode`` holds every synchronized
reset released. A reset reaches another domain only as a synchronized
in-reset flag.

.. table:: Resets

   ==================  ===================  ==========================  ==========================================
   Reset               Minimum low time     Domain                      Effect of this reset alone
   ==================  ===================  ==========================  ==========================================
   ``lane_rst_nN``     16 lane_clkN and     Lane N write side           Lane N's elastic buffer is emptied on
                       8 core_clk cycles                                both sides, its overhead lock is lost,
                                                                        and the group loses alignment
   ``core_rst_n``      16 core_clk cycles   Core domain                 Every core register returns to its reset
                       and 8 cycles of                                  value, every elastic buffer is emptied on
                       every running                                    both sides before it is read again,
                       lane clock and hclk                              ``fr_ready`` falls, and core register
                                                                        accesses get ERROR
   ``ahb_hresetn``     8 hclk cycles        AHB slave and hclk side     An access in progress is abandoned, and
                                            of the bridge               a write may or may not have been
                                                                        performed. The core registers are not
                                                                        reset
   ==================  ===================  ==========================  ==========================================

``ahb_hresetn`` is synchronous to hclk, as AMBA requires, and is used
directly, so the slave leaves reset on the same edge as the bus master and
accepts a transfer in the first cycle after. The bridge's address, write
data and read data registers have no reset, and keep their values until the
handshake that uses them has ended. The minimum lengths above are long
enough to pass every in-reset flag through its synchronizer and to end every
handshake that the reset clears.

No port accepts a transfer while the logic behind it is in reset. Lane
blocks are discarded, ``fr_ready`` is low, and AHB accesses to core
registers are answered with ERROR.

The elastic buffers are emptied by a handshake of in-reset flags between
each lane and the core domain, so that a buffer is emptied even when its lane
clock does not run through the reset. The lane's flag is raised while its
write side is held, by ``lane_rst_nN`` or by the core's flag, and no word is
written while it is high. The core's flag is raised by ``core_rst_n`` and,
after the core domain leaves reset, stays raised until the lane's flag has
been seen high. The read side of the buffer is held, with its read pointer
at zero and ``rx_valid`` low, while the core domain is in reset, while the
core's flag is raised and while the lane's flag is seen high. The write
pointer is cleared from three lane cycles after the lane's flag rises until
two lane cycles before it falls, and the flag falls four lane cycles after
the hold ends. The input register has no reset. A lane clock that starts
again after a core reset can write the word that the register held, and one
more, before its write side sees the core's flag, and the clear that follows
removes them, so a word taken before the restart is never read.

A buffer is therefore read again only after its lane's flag has fallen, and
after a core reset only once that flag has answered the core's flag. By then
the write pointer has been cleared with nothing written since. The table
below gives the release for each order of the resets and state of the lane
clock.

.. table:: Release of an elastic buffer

   =========================================  ==============================================  =========================================
   Case                                       Write side                                      Read side held until
   =========================================  ==============================================  =========================================
   ``lane_rst_nN`` alone                      Held by its reset and cleared                   The lane's flag falls
   ``core_rst_n``, lane clock running         Held by the core's flag from a few lane         The lane's flag falls, after the core's
                                              cycles into the reset, and cleared              flag has fallen
   Both resets, in either order               Held over both and cleared                      The lane's flag falls, after both resets
                                                                                              have ended
   ``core_rst_n``, lane clock stopped         Keeps its pointer and entries while stopped,    The clock has run, the write side has
   through it                                 then held by the core's flag and cleared        been held and cleared and the lane's
                                                                                              flag has fallen
   ``core_rst_n``, lane clock stopping or     Held by whichever flag it sees first and        The lane's flag falls, after the core's
   starting during it or at either edge       cleared once its clock runs                     flag has fallen
   =========================================  ==============================================  =========================================

A lane clock may therefore stop and start at any time. After
``lane_rst_nN`` rises, the first block taken is the one at the ninth rising
edge of ``lane_clkN``, or the tenth when the release falls close to an edge:
four edges pass the reset synchronizer and its retiming flops, the lane's
flag falls at the fifth edge after them, and the block captured at that
edge is the first written. While its read side is held a lane delivers no block, shows as
in reset in ``STATUS``, and is not locked, so the group does not align. A
lane whose clock is stopped through a core reset therefore shows as in reset
until its clock has run again. The 8 cycles of every running lane clock in
the minimum length of ``core_rst_n`` make sure that a running lane sees the
core's flag, so that the lane's flag that answers it was raised by it and
not only by the end of an earlier lane reset.

The Gray pointers change in more than one bit only when they are cleared.
The write pointer is cleared at least three lane cycles after the lane's
flag rises and two before it falls, so the read side is held whenever the
cleared pointer, or a mix of old and cleared bits, can reach it. The read
pointer is cleared in the first core cycle of a hold. After a lane reset it
has passed the lane's synchronizer long before writes resume, because the
reset holds the write side for at least 16 lane cycles. At the start of a
core reset the write side can go on writing for a few lane cycles against a
read pointer that is being cleared, and the words written then are discarded
with the clear.

6. Clock-domain crossings
=========================

Every crossing is bounded by ``set_max_delay 0.64 -ignore_clock_latency``
with ``set_false_path -hold``, one command for each bus with its reason.

.. table:: Crossings

   ==============================  ====================  ========  ======================================
   Bus                             From, to              Bits      Scheme
   ==============================  ====================  ========  ======================================
   Write pointer, each lane        lane_clkN, core_clk   4 Gray    Two-flop synchronizer
   Read pointer, each lane         core_clk, lane_clkN   4 Gray    Two-flop synchronizer
   Elastic buffer words            lane_clkN, core_clk   8 x 67    Qualified by the write pointer
   Bridge request, acknowledge     hclk, core_clk, back  1 each    Two-flop synchronizer, four-phase
   Bridge address and write data   hclk, core_clk        29        Qualified by the request
   Bridge read data                core_clk, hclk        32        Qualified by the acknowledge
   In-reset flags and interrupt    between domains       1 each    Two-flop synchronizer
   Resets                          ports, reset_sync     1 each    Reset synchronizer
   ==============================  ====================  ========  ======================================

7. Sizes
========

The sizes of the client accumulators and the payload write queue follow
``NUM_CLIENTS`` as the table below gives. ``ACC_DEPTH`` is 32 blocks at every
client count, ``QUEUE_DEPTH`` grows from 16 words at four clients to 23 at
eight, and ``ROOM_MARGIN`` of 12 words, ``QUEUE_MARGIN`` of 9 words and
``INSERT_LIMIT`` of 12 blocks are the same at every count. The package
(``rtl/kavehlo_sar_pkg.sv``) gives each size as a function of the client
count (``acc_depth_of``, ``queue_depth_of``), each module that holds one
takes it from its ``NUM_CLIENTS``, and the widths derived from the sizes
follow them. The sizes at four clients are those of release 1.0, so the
synthesized netlist of the block at four clients is unchanged. Section 7.1
derives the sizes from the reference model's searches at every client count
and states what they do not cover.

.. table:: Sizes by client count

   ===========  ===========  ===========  ===============  ===========  ===========  ==========
   NUM_CLIENTS  ACC_DEPTH    QUEUE_DEPTH  ``queue_ready``  Level and    Queue count  Words of
                                          up to            room bits    bits         a client
   ===========  ===========  ===========  ===============  ===========  ===========  ==========
   4            32 blocks    16 words     7 words          6            5            128
   5            32 blocks    18 words     9 words          6            5            102
   6            32 blocks    20 words     11 words         6            5            84
   7            32 blocks    22 words     13 words         6            5            72
   8            32 blocks    23 words     14 words         6            5            64
   ===========  ===========  ===========  ===============  ===========  ===========  ==========

The level and room of an accumulator are ``$clog2(ACC_DEPTH + 1)`` bits wide
and the queue count ``$clog2(QUEUE_DEPTH + 1)`` bits, so the widths do not
change between four and eight clients. The words of a client and its high
threshold at reset follow the payload memory split of section 3.8. The
register fields of section 4 hold 8 bits of fill and threshold, enough for
the 128 words of a client at four clients, and do not change with the count.
Each further queue entry adds a 256-bit word, its client, bank, row and
previous-slot bits, and one order bit for each other entry.

7.1 Accumulator and queue depth
-------------------------------

The client accumulators, the payload write queue and the two margins of the
payload buffer are sized with a cycle model of the path from the calendar
demux to the payload memory (``model/depth_search.sv``, built with Verilator
and run by ``make model``). The model follows sections 3.5 to 3.8, including
the insertion limit of section 3.6, with the pipeline timing of the RTL. It
tracks every client's accumulator, the picker, the transcoder and gearbox
delay, the residue wraps, the write queue, both banks, every client's
committed fill and held words, and the framer's requests. It searches
calendars, request orders, lane timing and residue phases for the largest
accumulator and queue occupancy, the picker stalls and the blocks lost. Each
lost block is classed as an idle or a data block, with the client's fill
state when it was lost, apart from the idle blocks that rate adaptation
deletes. The model takes the sizes and margins of the package for the
client count it runs (``+clients=N``, 4 to 8), and ``+acc_depth``,
``+queue_depth``, ``+queue_margin`` and ``+room_margin`` override them.
``make model`` runs four clients.

7.1.1 Model timing
~~~~~~~~~~~~~~~~~~

The model uses the timing below, counted from the cycle ``d`` in which the
picker chooses a client. An occupancy is the number of entries held at the end
of a cycle, so an entry that is freed and refilled at one clock edge is counted
once.

.. table:: Model timing

   ===============================  ==============================================
   Step                             Timing in the model and the RTL
   ===============================  ==============================================
   Accumulator level used           ``acc_level`` at the end of cycle ``d - 1``,
                                    less the pop in flight from the pick in
                                    ``d - 1``
   Picked blocks released           End of cycle ``d + 1`` (``acc_pop``)
   Word at the payload buffer       ``wr_valid`` in cycle ``d + 7``, and ``d + 8``
                                    for the second word of a residue wrap
   ``queue_ready``                  Queue count at the end of ``d - 1``
   ``room``                         Words held at the end of ``d - 2``
   Idle insertion                   Committed fill and ``acc_level`` at the end
                                    of ``d - 2``
   Idle deletion, column in ``c``   Committed fill at the end of ``c - 3``
   Committed fill                   Counts a word from the end of the cycle
                                    after its write is chosen
   Framer read                      Takes its bank in the cycle in which the
                                    request reaches the payload buffer
   Lane columns                     3 columns in 4 cycles, fixed or random
   Overhead                         One column in 10,231 carries no client block
   ===============================  ==============================================

The random lane pattern lets a column fall up to two columns behind the fixed
pattern and then deliver the late columns back to back, which gives up to 11
columns in successive cycles. The words held by a client are its words in the
queue and in the memory. ``room`` is asserted while they are at most
``2 x rows - ROOM_MARGIN``, and ``queue_ready`` while the queue count is at
most ``QUEUE_DEPTH - QUEUE_MARGIN``.

7.1.2 Write rule
~~~~~~~~~~~~~~~~

The model writes the payload memory by the rule of section 3.8, write rule 5
in the table below, so the words of one client are written in order and the
committed fill counts written words only. Rule 5 replaced rule 4, which
paired a head with its next word only while the queue held one client's
words. With rule 4, two large clients read in the same bank runs (section
7.1.3) keep both heads in the bank being read, so the picker stalls in up to
4,944 of the 20,000 measured cycles of a case and the accumulators of
clients 0 and 2 overflow. The search of section 7.1.4 with rule 4
(``Vdepth_search +clients=4 +write_rule=4``, 5,765 cases) lost 202 blocks,
166 of them data blocks, in 23 cases: 5 of the 9 bank-run cases, 15
refinement cases, one random calendar and two rate adaptation cases. The testbench, reading the
bank-run calendar of section 7.1.6 with a slack of 12 words, lost blocks in
the RTL with rule 4 after about 2.7 us.

The six write rules below were compared at four clients with the RTL timing
and unbounded sizes (``ACC_DEPTH`` 200, ``QUEUE_DEPTH`` 128), with 500 sampled
and 500 random calendars (section 7.1.3), by ``Vdepth_search +clients=4
+acc_depth=200 +queue_depth=128 +random_cases=500 +write_rule=N``. Each rule
refines its own worst calendars, so the runs hold 2,965 to 3,165 cases.
Start-up, stopped-client and bank-run cases are included.

.. table:: Write rules at four clients, unbounded sizes

   ===  ==================================================  ===========  ===========  ===============
   N    Write rule                                          Queue peak   Accumulator  Cases with loss
   ===  ==================================================  ===========  ===========  ===============
   0    One a cycle, client order                           124 words    200 blocks   896
   1    One a bank each cycle, client order                 10 words     21 blocks    none
   2    One a cycle, any order within a client              7 words      19 blocks    none
   3    One a cycle, pair for a lone client                 122 words    26 blocks    none
   4    Bank heads, pair for a lone client                  123 words    200 blocks   2
   5    Bank heads, pair behind the oldest head (the RTL)   11 words     21 blocks    none
   ===  ==================================================  ===========  ===========  ===============

The accumulator figure of 200 blocks is the limit of the run. Rule 4 reaches
it in two rate adaptation cases, in which two large clients are read in step,
so both heads wait in the bank being read and a cycle without a read writes
only one word. With the unbounded queue ``queue_ready`` never falls and about
40 words stay queued. The held words of the client read 1% slow then reach
the ``room`` threshold while its committed fill stays at the high threshold,
so its accumulator fills instead of deleting idles. Rule 5 writes the second
word in those cycles. Rule 3 peaks at 26 blocks in a start-up case with 90%
idle blocks, in which its queue reaches 122 words.

7.1.3 Search
~~~~~~~~~~~~

Each case settles for 2,000 cycles and is then measured for 20,000 cycles.
Start-up cases are measured from the first cycle. Every memory starts with 28
committed words, and the framer's credit for each client grows at the
client's own word rate (``0.75 x slots / 10 x 10230 / 10231 / 4 x 257 / 256``
words a cycle). A request needs one word of credit, and a client whose credit
reaches the slack (2, 6 or 12 words) must be read. The framer orders are
listed below.

.. table:: Framer request orders

   ==========  ================================================================
   Order       Requests
   ==========  ================================================================
   smooth      The client with the most credit, in every cycle in which one
               has a word of credit
   random      A random client with credit, in half of the cycles
   lockstep    A client whose next word lies in the bank of the oldest queued
               word, that word's own client first (review finding R3)
   burst       Nothing until every client has credit and an even read pointer
               and four words are in flight, then every client in successive
               cycles, in a random order, so bank 0 is read for a whole lap
   bank_runs   The client with the most credit whose next word lies in the
               current bank, while one has a word of credit. When none has,
               the bank changes, and in that cycle the client with the most
               credit is read if its credit has reached the slack. The framer
               counts the bank of each client's next word from its own
               requests
   gathered    Nothing until every client holds the gather level of credit,
               then bank runs back to back, the bank changing whenever no
               client in it has a word of credit, until no client has one. A
               client whose credit has reached the slack is read only between
               the runs
   ==========  ================================================================

The rule families repeat the search with the framer inside the request rule of
the interface (section 2.4). Each order then reads first, in every cycle, the
client whose credit would pass the rule's limit soonest, when that is less
than ``NUM_CLIENTS`` cycles away. That alone keeps the rule at four to six
clients, but not at seven and eight: the gathered and burst orders bring the
one-slot clients to the limit together, and their reads and the large client's
reads then need more cycles than one lap has. With that look-ahead alone
(``+demand_rule=0``), 629 of the 1,746 rule cases of a probe run at eight
clients (``Vdepth_search +clients=8 +shards=400 +random_cases=100
+queue_depth=23 +demand_rule=0``) left the rule, by up to 4.63 words, and 432
of 1,442 at seven clients (``+clients=7 +shards=200 +random_cases=100
+queue_depth=22``), by up to 4.17 words, while the same probes at five and six
clients (``+shards=40`` and ``+shards=100``, queue depths 18 and 20) stayed
within 3.99 words. The model therefore also reads first, the earliest deadline
first, whenever the reads that would keep every client at or below the limit
over the next ``n`` cycles number ``n`` or more, for any ``n`` up to 64 (the
demand test, ``+demand_rule=0`` turns it off). The test never changes a case
at four clients: ``make model`` gives the same line for every one of its
11,856 cases with and without it. A read needs a word of credit, so the credit
of every client stays between zero and the limit. The model also counts the
words read of each client against its rate over every window from the start of
the measurement or the client's last underflow, and a case in a rule family
whose framer leaves the rule is an error. The gathered order is run at every
gather level below the limit, with the slack at the limit. At eight clients
the rule families also run the two calendars of the loss reported with
``QUEUE_DEPTH`` 16, ``1102411111111111111153111171116111111111`` and
``7772777777777177077767777777747377777775``, under every order, after every
other case, so that no other case changes its seed.

The residue counts start at random values, or are all set to 255 when the
measurement starts so that every client's next pick wraps, or are set so that
every client wraps about 200 cycles after the measurement starts. The case
families and their counts are listed below, summed over the runs of each
client count in section 7.1.4: ``make model`` at four clients, two seeds at
five, and the enumeration split into 2, 4 and 8 shards at six, seven and
eight clients, each shard with its own seed. The enumeration is therefore
complete at every client count. Each run draws its own sampled and random
calendars and refines its own worst calendars, and only the first shard of a
split runs the review and bank-run cases.

.. table:: Search cases

   =================  ================================================  ======  ======  ======  ======  =======
   Family             Cases                                             4       5       6       7       8
   =================  ================================================  ======  ======  ======  ======  =======
   Review cases       R1 and R3, and the 175G burst case, which is the  14      28      14      14      14
                      R1 calendar read in the burst order
   Bank runs          The bank-run calendar of section 7.1.6 in the     9       18      9       9       9
                      bank_runs order, slack 4, 8 or 12 words, every
                      phase
   Enumeration        Placements of the one-slot clients, large client  440     2,860   3,984   9,810   21,780
                      on every other slot, both lane patterns, smooth
                      order
   Sampled            Random one-slot positions, large client on 1 to   2,000   4,000   4,000   8,000   16,000
                      41 - NUM_CLIENTS random slots, random order,
                      slack, lanes and phases
   Random calendars   Random client sizes, up to 30% unassigned slots,  2,000   4,000   4,000   8,000   16,000
                      random order, slack, lanes and phases
   Refinement         The 8 worst calendars by accumulator and by       1,440   2,880   3,060   6,030   11,880
                      queue, and an equal calendar, under every order,
                      slack, lane pattern and phase
   Rate adaptation    Refined calendars, 30% or 100% idle blocks,       128     256     272     536     1,056
                      framer 1% fast from the low threshold or 1%
                      slow from the high threshold
   Start-up           Refined calendars, empty memories, idle blocks    16      32      34      67      132
   Stopped client     Client 0 or 1 never read                          2       4       4       8       16
   Start-up with      Refined calendars, empty memories, 90% idle       16      32      34      67      132
   data               blocks
   Rule, named        The calendar of section 8.3 that lost blocks to   480     960     960     1,920   5,376
                      gathered reads, those of ``write_queue`` and
                      ``bank_runs``, R1 and R3, and at eight clients
                      the two calendars of the reported loss, under
                      every order and gather level, lane pattern and
                      phase, two seeds
   Rule, refined      The refined calendars under every order and       768     1,536   1,632   3,216   6,336
                      gather level, lane pattern and phase
   Rule, gathered     The calendar of every case of the first five      4,463   10,906  12,007  25,833  53,803
                      families in the gathered order, gather levels in
                      turn, random lanes
   Rule, adaptation   Refined calendars, 30% or 100% idle blocks,       64      128     136     268     528
                      framer 1% fast or slow, gathered order
   Rule, start-up     Refined calendars, empty memories, 90% idle       16      32      34      67      132
                      blocks, gathered order
   Total                                                                11,856  27,672  30,180  63,845  133,194
   =================  ================================================  ======  ======  ======  ======  =======

The rule families run at every client count. The earlier runs at six and
eight clients of section 7.1.4 that left them out (``+rule_limit=0``) are
kept there beside the runs with them.

7.1.4 Results
~~~~~~~~~~~~~

The results with the sizes of release 1.0 at every client count (``ACC_DEPTH``
32, ``QUEUE_DEPTH`` 16, ``ROOM_MARGIN`` 12, ``QUEUE_MARGIN`` 9) are listed
below, outside the rule families. They come from ``make model`` at four
clients (the 6,065 cases outside the rule families), and from ``Vdepth_search
+clients=6 +shards=4 +random_cases=1000 +rule_limit=0`` (4,521 cases) and
``Vdepth_search +clients=8 +shards=20 +random_cases=1000 +rule_limit=0``
(4,715 cases), all with write rule 5 and the insertion limit. The
stopped-client cases are left out of the worst cases. A stall is a cycle in
which a client holds four blocks but ``room`` or ``queue_ready`` is low and no
client is picked. The rule families follow at the end of this section.

.. table:: Worst cases with the sizes of release 1.0

   ========================  ===================  ===================  ===================
   Quantity                  4 clients            6 clients            8 clients
   ========================  ===================  ===================  ===================
   Accumulator peak          21 blocks, 17 in     32 blocks            32 blocks
                             start-up
   Queue peak                10 words             11 words             13 words
   Cases with stalls         78 (50 cycles at     2,738 (752)          3,747 (3,402)
                             most)
   Cases with loss           none                 428 (1,067 blocks,   2,437 (128,353
                                                  971 data)            blocks, 112,840
                                                                       data)
   Fill reached 0            Start-up only        Start-up only        1,132 cases outside
                                                                       start-up
   ========================  ===================  ===================  ===================

At four clients the worst accumulator, 21 blocks, comes from a refined
calendar with one client on 35 slots, read in the burst order. The picker
stalls in at most 50 cycles of a case, in the lockstep order, and the
bank-run cases peak at 11 blocks and 6 queued words without a stall. With a
client never read, its own accumulator discards its blocks, and no other
accumulator held more than 16 blocks.

At four clients no block is lost and no case reports an error. Apart from the
idle deletion of section 3.5, the model loses a block only at the input of a
full accumulator, where it is counted in ``CLIENT_OVERFLOW``. A queue or
memory overflow is an error of the case.

The insertion limit of section 3.6 was added because this search, with write
rule 4 and before the limit, lost 237 blocks at full accumulators, 13 of them
data blocks, in two start-up cases with the equal calendar
``0123012301230123012301230123012301230123``. From empty memories nearly
every pick of mostly idle traffic inserted an idle and took only three
blocks, so the picker could not keep up. The model takes the limit from
``INSERT_LIMIT``, and ``+insert_limit=256`` turns it off. The replay
``+clients=4 +calendar=0123012301230123012301230123012301230123
+lanes=random +framer=smooth +slack=2 +idle=90 +start=0
+case_seed=86033724 +insert_limit=256 +write_rule=4`` still loses 131
blocks, 13 of them data blocks. With rule 5 the same replay holds at most 10
blocks, and the whole search without the limit (``Vdepth_search +clients=4
+insert_limit=256``) loses no block, with a start-up peak of 18 blocks. With
the limit, the start-up peak of 17 blocks comes from three calendars with
90% idle blocks.

The further runs below, outside the rule families, showed what six and
eight clients would need. They use the same families with every eighth placement at six clients, every fortieth
at eight, and 500 sampled and 500 random calendars (``+shards=8`` or
``+shards=40``, ``+random_cases=500``), with the insertion limit.

.. table:: Larger sizes at six and eight clients

   =======  ===============================  ======  ===========  ==========  ===========  ===============
   Clients  Sizes changed                    Cases   Accumulator  Queue peak  Stall cases  Cases with loss
   =======  ===============================  ======  ===========  ==========  ===========  ===============
   6        ``ACC_DEPTH`` 64                 3,023   38 blocks    11 words    2,092        none
   6        ``QUEUE_DEPTH`` 24               3,223   20 blocks    11 words    none         none
   8        ``ACC_DEPTH`` 64                 3,271   50 blocks    13 words    2,752        none
   8        ``QUEUE_DEPTH`` 24               3,171   21 blocks    14 words    none         none
   8        ``ACC_DEPTH`` 64 and             3,171   21 blocks    14 words    none         none
            ``QUEUE_DEPTH`` 24
   =======  ===============================  ======  ===========  ==========  ===========  ===============

With a queue of 24 words ``queue_ready`` falls only above 15 words, which
neither client count reaches, so the picker never stalls. With
``ACC_DEPTH`` 64 the picker still stalls on ``queue_ready`` in most cases,
and the deeper accumulators absorb the stalls.

The model also checks that no queue and no memory overflows and that every
word is accounted for. Those checks passed in every case above. At four
clients the queue check fails in two lockstep cases with ``QUEUE_DEPTH`` 8
and no margin (``+queue_depth=8 +queue_margin=0``), and the memory check
fails for a client that is never read with no ``ROOM_MARGIN``
(``+room_margin=0``). At six clients it fails already with a
``ROOM_MARGIN`` of 2 (``+shards=4 +random_cases=1000 +room_margin=2``).

The model repeats the loss of gathered reads that section 8.3 reports from
the RTL. The replay ``+clients=4
+calendar=1002222022322222112232222202220032122223 +lanes=random
+framer=gathered +gather=8 +slack=12`` loses 370 data blocks of client 2 in
20,000 cycles, with 2,576 stall cycles. Its trace (``+trace=0``) shows the
cause. From cycle 2,063 the framer reads in every cycle, in runs of four
reads on one bank (clients 2, 0, 1 and 3). Most queued words are client 2's,
and its oldest queued word lies in the bank being read in about half of the
cycles, so the queue writes one word or none a cycle while words arrive at
about 0.75 a cycle. The queue holds 8 to 11 words for 16 cycles,
``queue_ready`` stays low, the picker stalls, and the accumulator of client
2, which has 26 slots and gains about two blocks a cycle, fills to 32 blocks
and discards.

The rule families keep the framer inside the request rule of the interface
(section 2.4). Their results from ``make model`` are listed below.

.. table:: Rule families at four clients

   ==========  ======  ===========  ==========  ==================  ===============
   Family      Cases   Accumulator  Queue peak  Stall cases (most   Cases with loss
                       peak                     cycles in a case)
   ==========  ======  ===========  ==========  ==================  ===============
   Named       480     22 blocks    9 words     30 (16)             none
   Refined     768     23 blocks    9 words     11 (16)             none
   Gathered    4,463   26 blocks    9 words     74 (25)             none
   Adaptation  64      17 blocks    9 words     7 (5)               none
   Start-up    16      17 blocks    8 words     2 (7)               none
   ==========  ======  ===========  ==========  ==================  ===============

Inside the rule no block is lost, and no case leaves the rule. The words
read of a client stay within 3.94 words of its rate over every window. The
gathered order at a gather level of two words gives the largest accumulator
and stall figures of every order. Over the rule families its peaks are 26
blocks, 9 words and 25 stall cycles, against 21 blocks, 9 words and 7 stall
cycles for the other gather levels and 19 blocks, 8 words and 4 stall
cycles for the other five orders. On the calendar that lost blocks in
section 8.3 it peaks at 20 blocks and 8 words with 16 stall cycles (replay
``+lanes=random +residue=random +framer=gathered +gather=2 +slack=4
+limit=4 +case_seed=2756303``). The smooth order reads within 2.3 words of
the rate in every case of the search, and within 1.6 words outside
start-up.

The first loss comes soon above the rule's limit. With the limit raised, the
same families (``Vdepth_search +clients=4 +rule_limit=N``) give the figures
below.

.. table:: Rule families by limit

   =====  ======  ===========  ==========  ===========  =================================
   Limit  Cases   Accumulator  Queue peak  Stall cases  Cases with loss
                  peak
   =====  ======  ===========  ==========  ===========  =================================
   4      5,791   26 blocks    9 words     124          none
   5      5,947   32 blocks    11 words    473          1 case, 3 idle blocks (adaptation)
   6      6,103   32 blocks    10 words    799          4 cases, 6 data blocks
   =====  ======  ===========  ==========  ===========  =================================

The earlier families are not held to the rule. Their lockstep and random
orders at a slack of 12 words stray up to 12.9 words from the rate and lose
no block either, but the gathered order does. The runs quoted above other
than ``make model`` leave the rule families out (``+rule_limit=0``). The runs
at five to eight clients below include them.

The sizes of section 7 come from searches at every client count from five
to eight with the rule families, run with ``queue_depth`` raised a word or
more at a time. Each step below runs the same sample at its client count:
``Vdepth_search +clients=N +shards=S +random_cases=1000 +queue_depth=Q`` with
``S`` of 2, 8, 16 and 20 at five to eight clients, so about 8,000 to 9,500
cases, half of them in the rule families. The cases with loss count the
rule families' share in brackets.

.. table:: Write queue depth steps

   =======  =====  =====  ===========  ==========  ===========  ==============================
   Clients  Queue  Cases  Accumulator  Queue peak  Stall cases  Cases with loss (rule)
   =======  =====  =====  ===========  ==========  ===========  ==============================
   5        16     8,408  32 blocks    11 words    2,137        18 (18), 73 data blocks
   5        17     8,102  32 blocks    12 words    412          none
   5        18     8,408  21 blocks    12 words    53           none
   6        16     7,819  32 blocks    13 words    3,368        484 (141), 3,221 blocks, 3,002
                                                                data
   6        18     7,819  32 blocks    13 words    1,033        15 (15), 42 data blocks
   6        19     8,125  32 blocks    14 words    86           1 (1), 2 data blocks
   6        20     8,125  27 blocks    14 words    24           none
   7        16     8,204  32 blocks    13 words    4,943        1,772 (360), 39,069 blocks,
                                                                32,877 data
   7        20     8,204  32 blocks    15 words    127          1 (1), 4 data blocks
   7        21     8,357  28 blocks    16 words    57           none
   8        16     9,348  32 blocks    13 words    6,614        3,089 (652), 174,198 blocks,
                                                                146,457 data
   8        20     9,348  32 blocks    15 words    2,613        37 (37), 118 data blocks
   8        21     9,501  32 blocks    16 words    526          9 (9), 16 data blocks
   8        22     9,501  30 blocks    17 words    103          none
   =======  =====  =====  ===========  ==========  ===========  ==============================

At the release depth of 16 words every client count from five up loses blocks.
At five clients only the rule families lose: the burst order on calendar R1
and on refined calendars of its kind, with one large client and the one-slot
clients close together, and one rate adaptation case in the gathered order.
From 18 words at six clients on, every case with loss lies in the rule
families, all of them in the burst order, in which every client is read in
successive cycles on one bank while the others stay inside the rule. Outside
the rule families the steps above lose nothing from 18 words at six clients
and from 20 words at seven and eight.

The chosen depths were then run over the whole enumeration at every client
count, with 2,000 sampled and 2,000 random calendars in each run: one run a
seed at five clients (``Vdepth_search +clients=5 +seed=K +queue_depth=18``,
seeds 1 and 2), and at six, seven and eight clients the enumeration split
into 2, 4 and 8 shards, each run with its own seed (``Vdepth_search
+clients=N +shards=S +shard=K +seed=K+1 +queue_depth=Q``, ``K`` from 0 to
``S - 1``). Four clients are ``make model``. Each run took 5 to 13 minutes,
four side by side. A run past the first shard repeats the named families and
draws its own sampled, random and refined calendars.

.. table:: Results with the sizes of section 7

   =======  =====  ====  =======  ===========  ===========  ==========  ============  ===========
   Clients  Queue  Runs  Cases    Accumulator  Accumulator  Queue peak  Stall cases   Cases with
                                  in the rule  outside                  (most         loss
                                  families     the rule                 cycles)
   =======  =====  ====  =======  ===========  ===========  ==========  ============  ===========
   4        16     1     11,856   26 blocks    21 blocks    10 words    202 (50)      none
   5        18     2     27,672   24 blocks    23 blocks    13 words    128 (79)      none
   6        20     2     30,180   30 blocks    21 blocks    14 words    46 (13)       none
   7        22     4     63,845   28 blocks    20 blocks    18 words    89 (141)      none
   8        23     8     133,194  29 blocks    25 blocks    19 words    362 (53)      none
   =======  =====  ====  =======  ===========  ===========  ==========  ============  ===========

The rule families of those runs give the figures below, each as cases,
accumulator peak in blocks and queue peak in words. Every case stays inside
the rule and none loses a block.

.. table:: Rule families with the sizes of section 7

   ==========  ==================  ==================  ==================  ==================
   Family      5 clients           6 clients           7 clients           8 clients
   ==========  ==================  ==================  ==================  ==================
   Named       960, 24, 12         960, 30, 13         1,920, 20, 15       5,376, 26, 16
   Refined     1,536, 24, 12       1,632, 20, 13       3,216, 28, 16       6,336, 29, 17
   Gathered    10,906, 22, 12      12,007, 21, 14      25,833, 20, 14      53,803, 21, 17
   Adaptation  128, 17, 9          136, 17, 10         268, 17, 12         528, 18, 14
   Start-up    32, 16, 9           34, 16, 10          67, 17, 12          132, 16, 13
   ==========  ==================  ==================  ==================  ==================

No case at any client count reports an error: no queue or memory overflow,
no word lost, and no framer of a rule family outside the rule. The words
held by a client stood at most 7 words above the ``room`` threshold, and the
rule families read within 4.00 words of the rate at five to eight clients
(3.94 at four). One step below each chosen depth loses blocks or fills an
accumulator (table above and section 7.1.5). At eight clients 22 words lost
2 data blocks in each of two of the first four shards (runs stopped after
10,357 to 11,517 cases each), in one case of the burst order each, on
calendar R1 and on a refined calendar, and 23 words lose none in all eight
shards.

The two calendars of the loss reported at eight clients, read in the smooth
order inside the rule with 30% idle blocks for 100,000 cycles
(``+clients=8 +calendar=1102411111111111111153111171116111111111
+framer=smooth +slack=4 +limit=4 +idle=30 +cycles=100000``, and the same
with ``7772777777777177077767777777747377777775``), lose 154 and 94 blocks
with fixed lanes and 368 and 287 with random lanes at ``QUEUE_DEPTH`` 16,
with about 4,400 to 4,900 stall cycles. At 23 words they lose none, peak at
16 blocks and 12 queued words, and never stall.

7.1.5 Sizes
~~~~~~~~~~~

The margins follow from the RTL timing and hold for any write rule. A pick
in cycle ``d`` sees the queue count at the end of ``d - 1``, and its last word
arrives in ``d + 8``. Words arrive at most one a cycle, because a residue
wrap leaves the next pick empty, so at most nine words can arrive in those
nine cycles while nothing is written. A pick sees the client's held words at
the end of ``d - 2``. The client's words that can still arrive come from its
picks in ``d - 8`` to ``d``, nine words, and from the second word of a wrap in
``d + 8``, so at most ten. A client wraps once in 256 picks, so it has at
most one wrap in that window.

.. table:: Sizes

   ================  ===================  ======================================================
   Size              Value                Derivation
   ================  ===================  ======================================================
   ``QUEUE_MARGIN``  9 words              Nine arrivals after the count seen. Exactly enough,
                                          because ``QUEUE_DEPTH - 9`` + 9 = ``QUEUE_DEPTH``
   ``ROOM_MARGIN``   12 words             Ten arrivals after the count seen, two to spare. The
                                          searches at every client count found at most 7 words
                                          above the ``room`` threshold
   ``QUEUE_DEPTH``   16, 18, 20, 22 and   The smallest depth at which the search of each client
                     23 words at 4 to 8   count loses no block and fills no accumulator
                     clients              (section 7.1.4). ``queue_ready`` falls above
                                          ``QUEUE_DEPTH - 9`` words, and the picker stalls
   ``ACC_DEPTH``     32 blocks            Peak of 26 blocks at four clients, 24 at five, 30 at
                                          six, 28 at seven and 29 at eight, inside the request
                                          rule, in the gathered order at four clients and the
                                          burst order at five to eight
   ================  ===================  ======================================================

Neither margin depends on the depths or on the client count: both count
cycles of the pipeline from a pick to its words, which is the same at every
size. The queue check and the memory check of the model (section 7.1.4)
passed in every case at every client count.

A case that fills an accumulator is one block from a loss, because the model
loses a block only when it finds the accumulator full. The depths are
therefore chosen so that no case of the search reaches 32 blocks, which the
sizes of release 1.0 also meet at four clients. At five clients 17 words lose
no block in the whole search (13,836 cases) but fill the accumulator of the
large client to 32 blocks in 9 rule cases, all of them in the burst order, and
at seven clients 21 words do so in one rule case of the burst order, so 18 and
22 words are taken. At six clients 19 words and at eight clients 22 words
still lose blocks.

The accumulators stay at 32 blocks. A deeper accumulator only absorbs the
stalls on ``queue_ready`` that a deeper queue avoids (with ``ACC_DEPTH`` 64
the picker still stalls in most cases, section 7.1.4), it costs 32 entries of
67 bits for each client against one 256-bit word for each queue entry, and it
must be a power of two, because the accumulator's write pointer wraps at its
width. With ``QUEUE_DEPTH`` 16, ``ACC_DEPTH`` 32 loses blocks at every client
count from five to eight: at five clients only with the framer inside the
request rule, at six to eight clients inside and outside it.

7.1.6 Testbench cases
~~~~~~~~~~~~~~~~~~~~~

The testbench must run the worst cases below at four clients. A calendar is
written slot 0 first, one character a slot, with the client number or ``-``
for an unassigned slot. Every case starts with 28 committed words, except
the start-up case, which starts from empty memories with 90% idle blocks.
The bank-run case lost 15 blocks in the search with write rule 4 at a slack
of 12 words, outside the request rule, and the testbench runs it at a slack
of 4 words, inside the rule. The gathered cases read inside the request rule at a gather
level of two words (``+framer=gathered +gather=2 +limit=4``). The lockstep
cases read outside the rule, at a slack of 12 words, and are kept because
they give the largest queue and the longest stalls found.

.. table:: Worst cases for the testbench at four clients

   ============================================  =========  =====  ======  ========  ========  =========================
   Calendar                                      Order      Slack  Lanes   Phases    Case      Model result
                                                                                     seed
   ============================================  =========  =====  ======  ========  ========  =========================
   ``1111021111111011112111111111111111111131``  burst      6      Random  Set to    15491560  Accumulator 21, queue 8,
                                                                           255                 4 stall cycles
   ``1311121301111331231221123232110131312321``  lockstep   12     Fixed   Set to    108045    Queue 10, accumulator 20,
                                                                           255                 20 stall cycles
   ``0332321303123321100203133112313333202022``  lockstep   12     Random  Random    107802    50 stall cycles,
                                                                                               accumulator 14
   ``0203201023123021020023203002032300220222``  bank_runs  4      Random  Wrap at   23        Accumulator 11, queue 6,
                                                                           200                 no stall
   ``1233013330303032332303331313033333323333``  gathered   4      Fixed   Set to    2756395   Accumulator 22, queue 8,
                                                                           255                 8 stall cycles
   ``1002222022322222112232222202220032122223``  gathered   4      Random  Random    2756303   Accumulator 20, queue 8,
                                                                                               16 stall cycles
   ``3222222220123232222222223322222222222222``  smooth     2      Random  Random    86034174  Start-up, accumulator 17
   ``0000000000000000000000000000000012300000``  smooth     2      Random  Random    2         Accumulator 16 (R1)
   ============================================  =========  =====  ======  ========  ========  =========================

The model replays one case, and prints every cycle's column, pick, read
request, bank, writes and queue count with ``+trace=0``, for example::

   Vdepth_search +clients=4 +calendar=1111021111111011112111111111111111111131
     +lanes=random +framer=burst +slack=6 +residue=aligned +case_seed=15491560
     +trace=0

Phases set to 255 are ``+residue=aligned``, and a wrap at 200 cycles is
``+residue=converge``. The start-up case adds ``+idle=90 +start=0``. The
lockstep order needs the bank of the oldest queued word, which the testbench
reads from the payload buffer. The burst, bank_runs and gathered orders need
only the framer's own read counts and credit.

A testbench elaborated at five to eight clients should run the cases below:
for each count the case with the largest accumulator and the case with the
largest queue in the runs of section 7.1.4 with the sizes of section 7, and
at eight clients the two calendars of the reported loss. The accumulator
cases read in the burst order inside the request rule (``+limit=4``) and
need the demand test of section 7.1.3 at seven and eight clients to stay
inside it. The queue cases read in the lockstep order outside the rule, at
a slack of 12 words, except at six clients, where the largest queue comes
from gathered reads at a gather level of two words inside the rule.

.. table:: Worst cases for a testbench at five to eight clients

   =======  ============================================  =========  =====  ======  ========  ========  =========================
   Clients  Calendar                                      Order      Slack  Lanes   Phases    Case      Model result
                                                                                              seed
   =======  ============================================  =========  =====  ======  ========  ========  =========================
   5        ``0000000000000000000000000000000012340000``  burst      4      Random  Wrap at   5507608   Accumulator 24, queue 12,
                                                                                    200                 11 stall cycles
   5        ``3242400222202142012244213202143122333230``  lockstep   12     Random  Random    30977500  Queue 13, accumulator 23,
                                                                                                        79 stall cycles
   6        ``0000000000000000000000000000000012345000``  burst      4      Random  Wrap at   2758211   Accumulator 30, queue 12,
                                                                                    200                 7 stall cycles
   6        ``5015530003500050400025253005040055522505``  gathered   4      Random  Set to    3381444   Queue 14, accumulator 21,
                                                                                    255                 10 stall cycles
   7        ``1000000023405000600000000000000000000000``  burst      4      Random  Wrap at   11009821  Accumulator 28, queue 15,
                                                                                    200                 9 stall cycles
   7        ``1032133445442404004644642451551013235204``  lockstep   12     Random  Random    30978229  Queue 18, accumulator 20,
                                                                                                        141 stall cycles
   8        ``0000000034001600250000000000000070000000``  burst      4      Random  Set to    19260231  Accumulator 29, queue 17,
                                                                                    255                 6 stall cycles
   8        ``0325724505572557175325355005205326653075``  lockstep   12     Random  Set to    320657    Queue 19, accumulator 18,
                                                                                    255                 22 stall cycles
   8        ``1102411111111111111153111171116111111111``  smooth     4      Random  Random    1         100,000 cycles, 30% idle
                                                                                                        blocks: accumulator 16,
                                                                                                        queue 12, no stall
   8        ``7772777777777177077767777777747377777775``  smooth     4      Random  Random    1         As above: accumulator 15,
                                                                                                        queue 12, no stall
   =======  ============================================  =========  =====  ======  ========  ========  =========================

Each replays with ``Vdepth_search +clients=N +calendar=... +lanes=random
+framer=ORDER +slack=S +residue=... +case_seed=SEED``, with ``+limit=4`` for
the burst, gathered and smooth cases, ``+gather=2`` for the gathered one and
``+idle=30 +cycles=100000`` for the last two. The model takes the sizes of
section 7 for the client count.

7.1.7 Limits of the search
~~~~~~~~~~~~~~~~~~~~~~~~~~

The search is a sample. At every client count it enumerates the placement of
the one-slot clients, but it samples the size and placement of the large
client, random calendars and the framer orders. It does not cover the
following:

* RTL timing other than the model timing above. Write rule 5 of the model
  has not been compared cycle by cycle with the payload buffer RTL.
* A calendar switch, a deskew restart or a reset during traffic.
* Lane frequency offsets. Every lane runs at exactly 0.75 columns a cycle, and
  rate adaptation is exercised with a framer 1% fast or slow instead.
* Request orders other than the six above. Inside the request rule the
  search samples orders and does not prove that none is worse than the
  ones it runs. The worst found are the gathered order at a gather level of
  two words at four clients and the burst order at five to eight clients,
  which alone loses blocks one step below each chosen queue depth. Outside
  the rule it runs slacks of 2, 6 and 12 words and no gathered reads.
* A framer inside the rule by other means than the model's: the model reads
  first, the earliest deadline first, within one lap of the clients and by
  its demand test (section 7.1.3). The testbench's framer reads first only
  within one lap (section 8.1), which at seven and eight clients lets the
  gathered and burst orders of the model leave the rule.
* Margin. The depths are the smallest without loss or a full accumulator
  in the search. One word less loses blocks or fills an accumulator at five
  to eight clients, and the largest accumulator in the rule families stands
  2 to 4 blocks below 32 at six to eight clients.
* Packet structure. An idle block is drawn at random for each block, and
  terminate and ordered-set blocks are treated as idle blocks.
* More than 11 columns in successive cycles.

8. Verification
===============

The testbench ``kavehlo_sar_tb`` drives the four lanes, the framer port and
the AHB port, and checks every client's stream against the reference model
``kavehlo_sar_model``. The workload run, with all four lanes full at +100
ppm, prints ``FIGURE throughput_mblock_s``, the rate at which 66b blocks are
taken in at the four lane ports while nothing is lost, in Mblock/s.

8.1 Testbench
-------------

The testbench builds each lane's stream one column at a time. A column holds
the same block position of all four lanes: a marker with a correct CRC opens
every overhead frame, an overhead block follows every 10,230 data blocks, and
each data block carries the next block of the client that the calendar in use
assigns to its slot (section 2.3). Every lane starts with the marker of frame 0
after its own skew of up to 234 blocks (300 ns), once the calendars are
written. The clients send Ethernet-like frames: a start block, 1 to 180 data
blocks that carry the client and a running number, one of the eight terminate
blocks, and a gap of idles and ordered sets. Some clients also send invalid
blocks, which must leave as the error block (section 2.1).

The framer model requests at most one word a cycle, at each client's share of
the nominal group rate scaled per run, and checks that every request made
while ``fr_ready`` is high is answered exactly four cycles later, that an
underflow carries an all-zero word, and that ``fr_rsp_valid`` and
``fr_rsp_underflow`` are zero in every other cycle. ``fr_rsp_data`` must be
zero there too, except while the core domain is in reset and in the cycle
after, because its register has no reset. The testbench takes the core
domain's reset from ``core_rst_n`` through the synchronizer and the two
retiming flops of section 5.2. While ``scan_en`` is high the framer model
makes no request and checks only that every framer output is 0. The AHB
master runs single transfers, and the first transfer after each reset is
placed in the first cycle after its release.

Two runs read in bank runs. Every client whose next word lies in the current
bank is read, the largest credit first, and the bank changes after a cycle in
which no such client has a word of credit. A client whose credit reaches the
slack is read in either bank. In the gathered form no run starts until every
client read holds the gather level of credit, and the runs then follow back
to back until no client has a word of credit left, so that the payload buffer
gets no cycle without a read, in which it could write two words. In both
forms a client whose credit would pass the slack within ``NUM_CLIENTS``
cycles is read first, the earliest first, so with a slack no larger than the
limit of the interface's request rule (section 2.4) the framer keeps that
rule. The framer knows the bank of each client's next word from its own read
count, so neither order needs anything from inside the block.

An assertion checks the request rule for every client in every run. It
counts the words read of a client against the framer's own rate for it, and
fails when they stray by more than the limit over any window. A window opens
at the client's first word after a core reset, an underflow or a change of
rate. Each word is counted in the cycle of its request, which is judged four
cycles later, when the response shows whether a word was read. The
``startup`` and ``reset_alone`` runs add probe requests in the cycles
without a due request, which read ahead of the rate on purpose, so no window
is open while they run. Among the bench runs that must fail, the calendar
``1002222022322222112232222202220032122223`` is read in gathered bank runs
with a gather level of 8 words and a slack of 12 words, and the assertion
must stop it. The same calendar read inside the rule must pass. A further run
that must fail reads the clients of ``large_client`` (section 8.2) 2% slow,
with ``core_clk`` at -20,000 ppm, so idles of the large client are deleted
above its high threshold and its stream is carried below the rate at which it
was sent.

The scoreboard cuts each client's payload words back into 257b and 66b blocks
with the reference model (sections 2.4 and 2.5) and compares them with the
blocks sent on that client's slots. Every 257b block must also be exactly the
transcoding of the four blocks it holds. Idles are compared by count, because
an inserted or deleted idle cannot be told from its neighbours. A received run
of idles that is shorter than the one sent is counted as deletions. A longer
run is counted as insertions and must fit the picks that could hold one: one a
pick, right after an idle, terminate or ordered-set block among its first
three blocks (section 3.6). A missing ordered set is counted as a deletion,
and deletions are accepted only for a client that the run reads below its
share, because no other fill reaches the high threshold. Every other lost,
duplicated, reordered or altered block is an error, and so is a block that has
not arrived within a bound set by the client's rate and its whole payload
memory. A received block that was sent later than the one expected ends a run
of missing blocks, which is reported once, with its length, its first block
and the time that block was sent, and the stream is followed on from the
received block. The ``CLIENT_DELETED``, ``CLIENT_INSERTED`` and
``CLIENT_OVERFLOW`` counters are compared with the scoreboard's counts.

The testbench takes ``NUM_CLIENTS`` and the words of each client from the reset
high threshold and the table of section 3.8, and the count read from the
registers must equal the testbench parameter ``DUT_CLIENTS`` (4). The
committed testbench elaborates the design at its default count and overrides
none of its parameters, as the sign-off's design check requires. A build at
another count (``tests/cases/bench_build.sh DIR TESTBENCH N``) sets
``DUT_CLIENTS`` to N and compiles a copy of the testbench in its own folder
whose design instance takes ``NUM_CLIENTS`` from it. Each run starts with every reset
asserted at time zero and released after its minimum length (section 5.2), and
ends with ``BENCH PASS`` only when no check failed. A watchdog ends a run that
hangs. Every run also asserts that each lane clock period is longer than the
core clock period, the premise under which no elastic buffer fills (section
3.1).

8.2 Test plan
-------------

The table below lists the runs, each chosen by ``+test=NAME``. The lanes run
at 1.28 ns scaled by the stated offset, ``core_clk`` at 0.96 ns and ``hclk`` at
2.5 ns. Cycles are core cycles of the whole run.

.. table:: Testbench runs

   ===============  ========  =======  ========================================================  ==============
   Run              Lanes     Cycles   Checks                                                    Covers
   ===============  ========  =======  ========================================================  ==============
   workload         +100 ppm  26,600   Four full lanes, six clients of 14 to 2 slots, invalid    1, 3.5, 3.6
                                       blocks, client 0 read 3% slow so that idles are
                                       deleted; ``FIGURE throughput_mblock_s`` over a 20 us
                                       window, printed only when nothing was lost
   slow_lanes       -100 ppm  18,700   Framer 0.2% fast, idles inserted after the first 5,000    3.6
                                       cycles
   single_client    +100 ppm  41,100   One client on all 40 slots over at least eight gearbox    2.5, 3.7, 4,
                                       residue wraps. Reads then stop, so ``CLIENT_OVERFLOW``    R2
                                       saturates, holds, counts again after a clear and sets
                                       its interrupt
   worst_calendar   +100 ppm  17,800   Client 0 on 35 slots, clients 1 to 5 on one slot each     3.5, 3.6, 3.8,
                                       in positions 8 and 9, reads preferring even pointers;     R1, R3
                                       client 5 is never read, so only it overflows and its
                                       fill passes its high threshold
   startup          0         16,600   Clients 2 and 3 enter calendar A in traffic while every   2.2, 3.2, 3.8,
                                       cycle carries a request; underflow requests, clients 6    3.9, 4, R4
                                       and 7 among them; slots naming client 6 are discarded;
                                       a marker with a wrong CRC during the search;
                                       ``LANE_INFO``, ``LANE_CRC_ERRORS`` and the CRC interrupt
   calendar_switch  0         116,000  Calendar A in frame 0 and B from the first data block     2.3, 3.2,
                                       after the second marker, lanes 234 blocks apart; B        3.4, 4, R5
                                       gives every slot each client bit and a discarded entry
                                       over three rotations. Lane 1's second marker has a
                                       wrong CRC, votes for B, is counted with its interrupt
                                       and leaves its ``LANE_INFO``; ``LANE_INFO`` of every
                                       other lane
   reset_alone      0         22,500   ``ahb_hresetn`` alone with traffic running on, each       3.1, 3.2, 4,
                                       ``lane_rst_nN`` alone, ``core_rst_n`` alone under a       5.2, R7
                                       waiting write and with ERROR during it, markers sent
                                       through the core reset and discarded, new streams on
                                       calendar B after it with no older word delivered; an
                                       AHB access, a framer request and lane traffic in the
                                       first cycle after each release. Last, lane 3 is reset
                                       under markers with a wrong CRC, of which 21 follow the
                                       release and at most 17 may be counted, and its clock
                                       stops with markers with a correct CRC in its buffer
                                       and input register. ``core_rst_n`` at minimum length
                                       follows. Lane 3 shows in reset and no lane locks until
                                       the clock runs again, none locks after it, and every
                                       client resumes on new streams
   reset_together   0         13,700   All resets at minimum length from the start state and     5.2, 3.9
                                       in each of 14 hclk cycles of a bridge write;
                                       ``ahb_hresetn`` alone in each of those cycles leaves the
                                       old or the new value; traffic afterwards, then every
                                       framer output at 0 for eight cycles of ``scan_en`` high
   lock_loss        0         353,900  Lanes 320 blocks apart, beyond the deskew buffer, never   3.2, 3.3, 4
                                       align; calendar B and a threshold written in traffic,
                                       16-bit access, unlisted address; lane 2 loses lock and
                                       sends garbage: no block delivered after, no realignment
                                       inside the frame, ``IRQ_STATUS`` and ``ahb_irq``; then
                                       every lane loses lock and new streams start, and the
                                       group aligns on their markers and every client resumes.
                                       Last, lane 2 runs alone over three overhead frames: it
                                       keeps lock over two misses, loses it when ``lane2_lock``
                                       falls, relocks off the frame grid and keeps lock at its
                                       next miss
   ordered_sets     0         19,800   A client of ordered sets only, read 3% fast: idles        2.1, 3.5, 3.6
                                       inserted after ordered sets, no underflow once adapted;
                                       clients 0, 1 and 3 read 15% slow, whose only ordered set
                                       ends each column: ordered sets deleted above the high
                                       threshold, ``CLIENT_DELETED`` compared. One column in
                                       eight of theirs ends instead in an idle or ordered-set
                                       payload under sync header 00 or 11, which must leave as
                                       the error block while deletion goes on around it
   write_queue      0         20,300   Calendar ``1233013330303032332303331313033333323333``     3.6, 3.8, R3
                                       in gathered bank runs inside the request rule, with a
                                       gather level of 2 words and a slack of 4 words, once
                                       each client holds about 28 words. Reads follow back to
                                       back, queued words wait behind reads of their bank,
                                       and the picker stalls on ``queue_ready``; every block
                                       checked, no underflow, no counter raised
   bank_runs        0         16,300   Calendar ``0203201023123021020023203002032300220222``     3.6, 3.8
                                       in bank runs with a slack of 4 words, once each
                                       client holds about 28 words. At a slack of 12 words,
                                       a write rule that paired words only for a lone
                                       client overflowed the accumulators of clients 0 and
                                       2 on this calendar; every block checked, no
                                       underflow, no counter raised
   overhead_frames  0         439,800  One client on every slot, idles only and never read,      2.3, 3.2, 4
                                       so ``CLIENT_OVERFLOW`` and ``CLIENT_DELETED`` saturate
                                       in frame 0 and count again after a clear. Frame 1 good
                                       markers disagree on C and lane 1 has a wrong CRC, so
                                       calendar A stays, one CRC error is counted and lane 1
                                       keeps its ``LANE_INFO``. Lanes 0 to 2 then miss frames
                                       2 and 3 and keep lock. Lane 2 drops ``laneN_lock``,
                                       relocks off the frame grid and keeps lock at its next
                                       miss. Lanes 0 and 1 lose lock at their third miss
   marker_misses    0         443,400  Lane 1 misses the markers of frames 1 to 3. Alignment     3.2, 3.3, 4
                                       is lost at each of the first two misses with every lane
                                       locked, and no word is delivered while unaligned. The
                                       third miss loses the lock of lane 1 alone, whose
                                       interrupt alone is enabled on ``ahb_irq``. Lane 1
                                       relocks on its frame 4 marker, the group realigns there,
                                       and every client resumes at the first data column after
                                       it with nothing of the frames between
   frame_crc        0         549,000  Every frame 1 marker selects calendar B and the CRC of    2.3, 3.2, 3.3,
                                       lane 2 is wrong: B applies from the next data block, the  4
                                       CRC error is counted and lane 2 keeps its ``LANE_INFO``.
                                       Lane 0 then misses frame 2, has a wrong CRC at frame 3,
                                       on whose markers the group realigns, and misses frames 4
                                       and 5, keeping lock because no three misses are in a
                                       row
   calendar_vote    0         442,200  Calendar A in frame 0. Lanes 0 to 2 select B in frame 1   2.3, 3.4, 4
                                       and A stays, all four select B in frame 2, lanes 0, 2
                                       and 3 select A in frame 3 and B stays, and all four
                                       select A in frame 4. Every block is checked against the
                                       calendar of its frame, those of frame 4 up to at least
                                       1,000 columns in, and ``STATUS``, the switch interrupt
                                       and the ``LANE_INFO`` of every lane after each frame
   saturation       0         207,500  Markers with a wrong CRC in every block of the search     3.2, 3.6, 4
                                       saturate ``LANE_CRC_ERRORS`` on every lane. The count
                                       holds at 0xFFFF over more errors and two reads, and
                                       writes of 0, 0xFFFFFFFF and 0x5A5A clear it. One client
                                       of ordered sets on 36 slots, read in every cycle, then
                                       has about 0.6 idles a cycle inserted until
                                       ``CLIENT_INSERTED`` saturates, holds, and counts again
                                       after a clear
   large_client     +98.7 or  47,400   Four full lanes and calendars A and B alike, with one     3.5, 3.6, 3.8,
                    +30.3              large client on the rest of the 40 slots and every other  3.9, 7.1, R1,
                    ppm                client on one slot, at any ``NUM_CLIENTS`` from 4 to 8,   R3
                                       from empty memories. Frames of 1 to 64 data blocks with
                                       gaps of 1 to 35 blocks, about 30% idles; the framer in
                                       the smooth order at each client's nominal words a core
                                       cycle, with ``core_clk`` at +102.2 or +75.8 ppm, so
                                       idles are inserted. ``CLIENT_OVERFLOW`` and
                                       ``CLIENT_FILL`` of every client are read every
                                       microsecond: any overflow, any missing or wrong block,
                                       an underflow after 10 us, or the clients' streams
                                       carried below the group rate fails the run, beside the
                                       request rule assertion
   ===============  ========  =======  ========================================================  ==============

The first twelve runs are the bench runs of the sign-off, and its bench,
coverage and mutant checks run them and no others. The mutant check repeats
every run for each mutant, so the sign-off allows them 40 s together. They
took 43.1 s of simulation, 13.4 s of it in ``lock_loss`` and 1.8 s in
``reset_alone``, in a sign-off run of the design, bench, coverage and mutant
checks at 3 threads beside a full sign-off at 4 threads on the same machine.
The next five are the long runs, which are kept out of CI. ``make long-runs``
builds the testbench with Verilator and makes them one at a time as part of
``make signoff``, and it fails when a run does not end in ``BENCH PASS``.
The length of the first four is set by the overhead frame of 104.8 us. The
table below gives the wall time of each in ``make long-runs``, simulated on
one thread.

.. table:: Wall time of the long runs

   ===============  =========  =========
   Run              Simulated  Wall time
   ===============  =========  =========
   overhead_frames  422 us     36.2 s
   marker_misses    426 us     37.9 s
   frame_crc        527 us     45.7 s
   calendar_vote    424 us     43.6 s
   saturation       199 us     19.8 s
   ===============  =========  =========

``saturation`` is as short as the design allows. Each lane counts at most
one CRC error a block, so ``LANE_CRC_ERRORS`` needs 65,535 blocks (84 us) of
search. Insertion is held off at ``INSERT_LIMIT``, so a client of ordered
sets read in every cycle gets at best about 0.6 idles a cycle (on 36 slots,
against 0.5 on all 40), and ``CLIENT_INSERTED`` needs about 110,000 cycles.

The last run, ``large_client``, holds the design at every ``NUM_CLIENTS``
from 4 to 8 to Interface section 2.4: inside the request rule no block is
lost, with every lane full at up to +/-100 ppm. It is kept out of
``design.json`` and the sign-off, which build the design at its default
count. ``make client-counts`` builds the testbench at each count, each in
its own folder at ``-O0``, and makes four cases at each count with seeds 1
to 3, each over 45 us from time zero (``CLIENT_SEEDS`` and ``CLIENT_US``
change them). A run passes only when its last line before Verilator's own
report is ``BENCH PASS`` and no line reports a failure, and the verdicts of
all runs are printed together at the end. The cases are below. Cases a and
b are the settings under which blocks were first seen lost at eight
clients on the RTL of release 1.0 (run record 2026-12-27-large-client), and
c and d swap their clock offsets.

.. table:: Cases of large_client

   ====  ============================================  =========  ==========
   Case  Calendar at eight clients (A and B)           Lanes      Core clock
   ====  ============================================  =========  ==========
   a     ``1102411111111111111153111171116111111111``  +98.7 ppm  +102.2 ppm
   b     ``7772777777777177077767777777747377777775``  +30.3 ppm  +75.8 ppm
   c     as a                                          +30.3 ppm  +75.8 ppm
   d     as b                                          +98.7 ppm  +102.2 ppm
   ====  ============================================  =========  ==========

The calendar is given by ``+calendar`` for eight clients, one large client
and seven on one slot each. The client with the most slots is the large
one, and ``+large=L`` gives that role to client ``L``, the two swapping
their slots. Every slot of a client at or above ``NUM_CLIENTS`` then goes
to the large client, which keeps its number when it is below
``NUM_CLIENTS`` and is otherwise the last client. The calendars of the
runs are therefore those below, each written to calendars A and B, with
the large client on 41 - ``NUM_CLIENTS`` slots.

.. table:: Calendars of large_client by client count

   =======  ============================================  ============================================
   Clients  Cases a and c (large client 1)                Cases b and d (last client large)
   =======  ============================================  ============================================
   4        ``1102111111111111111113111111111111111111``  ``3332333333333133033333333333333333333333``
   5        ``1102411111111111111113111111111111111111``  ``4442444444444144044444444444444344444444``
   6        ``1102411111111111111153111111111111111111``  ``5552555555555155055555555555545355555555``
   7        ``1102411111111111111153111111116111111111``  ``6662666666666166066666666666646366666665``
   8        ``1102411111111111111153111171116111111111``  ``7772777777777177077767777777747377777775``
   =======  ============================================  ============================================

The other plusargs of the run are ``+lane_ppm`` and ``+core_ppm``, the clock
offsets (a positive offset is a faster clock), ``+frame`` and ``+gap``, the
longest frame body and gap in blocks (64 and 35), ``+run_us`` (16),
``+settle_us``, from which an underflow fails the run (10), and
``+max_errors``, after which a failing run stops (10). The framer reads
each client's nominal share in words a cycle of ``core_clk``, so in time it
reads at the core clock's offset, 3.5 or 45.5 ppm faster than the lanes in
cases a and b, and the fill of every client stays near its low threshold of
16 words. The words read of every client stay within 1.31 words of the
framer's rate over every window. The run reports the idle share that was
sent (28.9% to 30.9% in the runs below), the group rate of client blocks,
four lanes at their offset less one overhead column in 10,231, and the
rates at which client blocks were sent and delivered over the window from
the alignment to the end. Every block sent in the window must have been
delivered or be still in flight, and their rate must reach the group rate
within eight blocks of the window.

``make client-counts-ci``, part of ``make ci``, makes eight of the runs
over 16 us: cases a and b at eight clients with seeds 1 and 2 and seeds 2
and 3, case d at seven clients with seed 2, case a at five clients and
cases a and b at four, the last two on the case bench of ``make
bench-cases``, which is built at the default count.

The times below were measured on a machine shared with a placement and
routing run, with one gcc job for each build unless stated.

.. table:: Build and run times of large_client

   ====================================  ==================================  ===========================
   Step                                  ``-O0``, as ``make client-counts``  ``-Os``, as ``long-runs``
   ====================================  ==================================  ===========================
   Build of one count                    110 to 119 s, 69 s at 4 jobs        297 s at 3 jobs, 369 s CPU
   Run over 16 us at eight clients       14 to 19 s                          2.7 s
   Run over 45 us at eight clients       36 to 45 s                          7.8 s
   Run over 100 us at eight clients      95 s                                16 to 19 s
   ``make client-counts``, 60 runs       11 min 42 s at ``-j4``, 44 min of   --
                                         CPU
   ``make client-counts-ci``, 8 runs     2 min 23 s at ``-j4`` from an       --
                                         empty folder, 9 min of CPU
   ====================================  ==================================  ===========================

A build at ``-Os`` saves about 0.7 s of CPU a simulated microsecond and
costs about four minutes more of CPU, nearly all in one gcc job, so it pays
only beyond about 400 us of runs a count. The full set runs 540 us a count,
where both levels take about the same wall time on four cores, and the CI
part at most 64 us a count, so the targets build at ``-O0``
(``CLIENT_OPT=-Os`` changes it). Of the 9 minutes of CPU of ``make
client-counts-ci``, about 2 minutes are the case bench, which ``make
bench-cases`` builds in any case. The rest is about 5.5 minutes of builds
at five, seven and eight clients and about 2 minutes of runs, all beside
the flow, whose chain of 13.5 minutes sets the length of CI.

8.3 Limits of the testbench
---------------------------

The testbench does not see inside the design, so the residue width of R2 and
the write queue depth of R3 are checked only through the words that reach the
framer. The queue level was therefore measured with a probe of the queue
count, ``queue_ready`` and the accumulator levels in a copy of the testbench
that is not part of the sign-off, over every cycle of a run with ``fr_ready``
high. The same copy recorded the largest stray of each client's words read
from its rate over a window, which the request rule assertion holds to 4
words. The runs that read in bank runs, with the framer inside the request
rule, gave the figures below.

.. table:: Write queue level and request rule by probe

   ============  ==========  ========================  =================  ===========
   Run           Queue peak  ``queue_ready`` low       Accumulator peak   Rule stray
   ============  ==========  ========================  =================  ===========
   write_queue   8 words     12 of 20,263 cycles       21 blocks          3.79 words
   bank_runs     5 words     never                     10 blocks          2.87 words
   ============  ==========  ========================  =================  ===========

Every other run stays at 6 words or below, and ``queue_ready`` never falls
in them. Their framer strays at most 2.09 words from the rate
(``worst_calendar``), and in ``startup`` and ``reset_alone`` no window
opens. Plain bank runs do not reach the threshold, because a cycle without
a read can write two words (section 3.8). On the calendar of
``bank_runs`` the queue peaks at 5 words with a slack of 4, 8, 12 or 24
words, so ``write_queue`` gathers its reads.

Inside the request rule the picker stalls far less. Gathered reads with a
gather level of 8 words and a slack of 12 words held ``queue_ready`` low in
1,303 cycles on the earlier calendar of ``write_queue``
(``1211022123310202210223203201202212233220``), which inside the rule peaks
at 7 words and never stalls. The calendar of ``write_queue`` is the one of
eight, taken from the longest stalls of the rule families (section 7.1.4),
on which the probe saw the most stall cycles inside the rule.

Outside the rule gathered reads lose blocks. With a gather level of 8 words
and a slack of 12 words, the calendar
``1002222022322222112232222202220032122223`` fills the accumulator of client
2 and loses blocks about 2,000 cycles into the run, in the RTL with the
testbench's earlier framer (``+test=write_queue +calendar=`` with that
calendar) and in the model (section 7.1.4). With the rule check, the same run
fails on the assertion about 2 us into the run. Inside the rule the probe
saw 7 words of queue, 13 blocks of accumulator and a stray of 3.79 words at
most on that calendar, and no block is lost.

Realignment on the same streams is run only after missing markers
(``marker_misses`` and ``frame_crc``). After a drop of ``laneN_lock`` or a
lane reset it would come about 105 us later, which is not waited for, and
realignment is run instead on new streams, after every lane has lost lock and
after a core reset. After every restart the first blocks are matched only in
order, because the accumulators may still hold older blocks. On the same
streams, no block of the columns from the loss to the realigning marker may
arrive. Because idles are compared by count, the testbench does not check
which idle of a column was deleted, nor that an inserted idle follows the
first eligible block of its pick.

In ``frame_crc`` the calendar switch at frame 1 follows the four C bits of
the marker column, the one with a wrong CRC included (section 2.3), and the
fields that such a marker does not pass on are taken to be those of
``LANE_INFO`` (section 3.2).

The C vote is run with three lanes, lane 0 among them, against the fourth:
lane 3 while calendar A is in use and lane 1 while B is in use
(``calendar_vote``). A vote that leaves one lane out is therefore seen only
for lane 3 on calendar A and for lane 1 on calendar B. Invalid blocks with an
idle or ordered-set payload meet an active deletion only in ``ordered_sets``,
on clients 0, 1 and 3, where 1,273 of the 1,721 sent arrive after their
client's first deletion.

The twelve runs catch 29 of the 30 mutants drawn over all modules and all 20
drawn in control logic, against bars of 26 and 14, and reach 99.8% of the
lines (967 of 969) and 99.7% of the branches (306 of 307) of the RTL, in the
sign-off run of section 8.2. One mutant of the draw, over all modules,
survives them.

A deskew restart that does not stop lane 2's fetch can let the first column after alignment leave early with the
same data. This shows only when lane 2 keeps lock through the restart and its
fetch of a second read word is what the first column waits for, which needs a
restart without lock loss, by an alignment error or a buffer overflow, and a
further overhead frame. In probe runs of a restart in which lanes 0, 1 and 3
relocked on their frame 1 markers while lane 2 kept lock, the first column
left in the same cycle with and without the fault, because a relocked lane
records its frame start in the first slot of a buffer word and waits for that
word to complete. Section 3.3 does not time the first column. In probe runs
of every bench run and of every long run but ``saturation``, over 22
alignments and realignments, it left as follows. Each lane fetches the buffer word that holds its frame start
and, when the frame start is the last block of a word, the next word too. A
word is fetched no earlier than the third cycle after the last lane wrote its
frame start, and no earlier than the cycle after it is complete, one word a
cycle, and never in a cycle in which the lane completes a word. The column
leaves five cycles after the last fetch of a frame start word, or four cycles
after the last fetch of a following word if that is later. The fault lets
lane 2 fetch before the third cycle, so the column leaves one cycle early
only when a completed word of lane 2 would have delayed that fetch, which no
run reached. The column is not seen at a port, the lane synchronizers leave
a cycle of uncertainty there, and the reference model has no cycle timing,
so the testbench does not check this.

The write pointer of an elastic buffer holds its value, without being
cleared, in the last two lane cycles before the lane's flag falls (section
5.2). A bit of it stuck there makes the read side take eight words that were
never written. In the bench these are repeats of the first words after the
hold, which change no lock. Markers with a wrong CRC show them, because each
one read during the search is counted. ``reset_alone`` therefore ends the
reset of lane 3 under such markers and bounds their count by the four lane
cycles of section 5.2 in which no word is written.

A miss count that is not cleared during the search shows only when a lane
loses lock early after a relock. That needs three misses in all, one or two
of them before the relock, so three overhead frames or about 315 us.
``lock_loss`` therefore ends with lane 2 alone over three frames, with the
other lane clocks stopped (section 5.2 counts only running lane clocks) and
``hclk`` stopped while no register is read. The core clock and one lane
simulate about 2.5 times as fast as the full group, so the three frames take
about 10 s of the run. A run that has already failed skips them. Three
misses in a row on one lock would need a fourth frame, so the branch of the
miss count that drops lock (two lines of ``oh_lock``) is reached only by the
long runs. Scan and test mode are held off.

``large_client`` samples the design at other client counts; it does not
prove them. On the RTL of release 1.0 the losses at eight clients come in
clusters about 13 us apart (9 to 14, 25 to 28 and 38 to 41 us into the
runs), which is both the period of the residue wraps of a one-slot client
and that of the overhead columns, and whether a run loses blocks in a
cluster depends on its traffic. Over 16 us, 5 of 8 seeds of case a and 7
of 8 of case b lose blocks. The other three seeds of case a lose nothing
up to 45 us either, while seed 1 of case b loses blocks at 27.5 us. The
full set therefore runs three seeds of each case and CI four runs at eight
clients, and a passing run of a fixed design shows only that those traffic
samples lose nothing. The run does not cover the following:

* Calendars other than those of the table above, with the one-slot
  clients elsewhere or with more than one large client, and unassigned or
  discarded slots. Every slot is valid, and calendars A and B are the same,
  so no calendar switch is run.
* Framer orders other than the smooth order. The request rule assertion is
  kept, but the framer stays within 1.31 words of its rate, far inside the
  limit of 4 words, so the gathered and bank-run orders of ``write_queue``
  and ``bank_runs`` are run at four clients only.
* A framer slower than the lanes, apart from the run that must fail:
  every case inserts idles, and none deletes them.
* Lane offsets other than the two pairs, skew beyond 21 blocks, lock
  loss, resets or realignment during the run, invalid blocks and clients of
  ordered sets only. ``CLIENT_DELETED`` and ``CLIENT_INSERTED`` are
  compared with the scoreboard as in the other runs, but not driven to
  their thresholds beyond the low one.
* More than 45 us. CI, over 16 us, reaches only the first cluster of
  losses, and the full set the first three.
* Underflows in the first 10 us, while the memories fill from empty by
  insertion, and the exact time of a loss. ``CLIENT_OVERFLOW`` is read once
  a microsecond, so the time it reports is the sample's, and the
  scoreboard sees a missing block only when the next block of its client
  arrives, about 0.1 us after the loss. Idles are compared by count, so a
  lost idle is counted as a deletion and fails the run through the
  deletion check and ``CLIENT_OVERFLOW``, not as a missing block.
* The rate check counts the blocks still in flight at the end of the
  window as carried. Their age is bounded only by the delivery bound of
  section 8.1, so a design that held back part of a stream for less than
  that bound would pass it; the scoreboard and the delivery bound catch
  the blocks themselves.
* The design inside, beyond what the ports show. The accumulator and queue
  levels at other client counts come from the depth search (section 7.1),
  not from this run.

9. Floorplan
============

9.1 Outline
-----------

The core is 1.4 times as wide as tall and starts at 53% utilization, with the
macros counted in the area. In the placement run of runs/ record
2026-12-24-e, synthesis gave 15,091.8 um2 of cells and the eight macros take
11,842.3 um2, so the core needs 26,934.1 / 0.53 = 50,819 um2. The height,
sqrt(50,819 / 1.4) = 190.5 um, is rounded to a multiple of 2.16 um (eight rows
and 45 M4 tracks), so macros flush with the north edge keep their pins on
track. The width is 1.4 times the height on the 0.054 um site grid. The core
is therefore 266.112 x 190.080 um at 53.2%, inside a die of 272.160 x 194.400
um, and placement raised the utilization to 58%.

9.2 Regions and macros
----------------------

The regions below are derived from the core's width and height. Coordinates
are in um from the die origin.

.. table:: Regions

   ===============  ===============================================  =====================================================================================
   Region           Place                                            Contents
   ===============  ===============================================  =====================================================================================
   Lane strip       West edge, x 3.0 to 19.0                         Lane ports and clock roots, ``lane_rx``, lane 0 north
   Deskew pairs     x 21.0 to 117.5, flush with north and south      Four ``fakeram7_64x256``, lanes 0 and 1 north, lanes 2 and 3 south
   Middle band      x 19.0 to 158.3, except the south region         ``oh_lock``, deskew logic, ``deskew_ctrl``, ``cal_demux``, ``xbar``, ``client_acc``
   Centre           x 158.3 to 269.1, except the east strip          ``rate_adapt``, ``transcoder``, ``gearbox``, ``payload_buf`` logic
   Payload pairs    x 160.3 to 261.1, y 108.2 to 192.2               Four ``fakeram_256x128``, bank 0 west of bank 1
   East strip       x 263.1 to 269.1, y 96.2 to 192.2                ``framer_port``, ``core_clk`` root
   South            x 119.5 to 149.5, y 2.2 to 51.0                  ``ahb_slave``, ``reg_bridge``, ``core_regs``, ``hclk`` root
   North            North edge, x 119.5 to 154.3                     Scan and test ports only
   ===============  ===============================================  =====================================================================================

Each pair has its west macro in ``MY`` and its east macro in ``R0``, so both
pin edges face the channel between them, and no macro is rotated by 90
degrees. The macros are taken in name order, so the deskew buffers come as
lanes 0 to 3 and each bank pair has its high half (bits 255:128) on the west.
A deskew pair is 2 x 33.25 + 30 = 96.5 um wide and starts 2 um east of the
lane strip. A bank pair is 2 x 16.72 + 15 = 48.44 um wide, with bank 1 ending
2 um short of the east strip and bank 0 ending 4 um short of bank 1. That
leaves 38.7 um between the deskew and payload halos for the north pins.

Every macro has a 2 um halo, in which the rows, the tap cells and the macro
power grid stop. The deskew channels are 30 um wide and the bank channels 15
um. The open end of each channel gets a soft placement blockage 4 um deep,
spanning the channel less both halos, so the global placer leaves room where
the channel's wires leave. The north deskew channel opens south at y 145.4,
the south one north at y 49.0, and both bank channels south at y 108.2.

9.3 Pins
--------

The 712 ports are placed on M4 and M5 in the spans below.

.. table:: Pin placement

   ======  ==============================================  ===============================================================
   Edge    Ports                                           Span (um)
   ======  ==============================================  ===============================================================
   West    ``laneN_*``, ``lane_clkN``, ``lane_rst_nN``     A quarter of the height per lane, lane 0 at y 144.72 to 192.24
   East    ``fr_rsp_data``                                 y 106.24 to 192.24, beside the payload pairs, in read-pin order
   East    Other ``fr_*``, ``core_clk``, ``core_rst_n``    y 96.24 to 106.24, below the payload pairs
   South   ``ahb_*``, ``hclk``                             x 119.52 to 149.52
   North   ``test_mode``, ``scan_en``, ``scan_*``          x 119.52 to 154.26
   ======  ==============================================  ===============================================================

9.4 Exit and density check
--------------------------

The floorplan stage stops when a region's cell density passes 70% or the
middle band's exit east is under 10 um (Kavehlo-SAR design review, finding
R9). The density is the synthesized cell area of the region's units over its
free row area. The exit is the clear height where the middle band meets the
centre, from the south edge, which the south region no longer reaches, to
the halo of the payload pairs (y 106.24). The regions were first sized as
places (the south region over the whole south-east), which left the south
region at 6.1% and the east strip at 8.4% while the centre reached 60.4%
(runs/ record 2026-12-24-c). They are now sized by what they hold, and the
placement run of runs/ record 2026-12-24-e measured the figures below.

.. table:: Region check at floorplan

   ===========  ===============  ============  ========
   Region       Free rows (um2)  Cells (um2)   Density
   ===========  ===============  ============  ========
   Lane strip   3,039.7          1,282.3       42.2%
   Middle band  17,707.1         8,664.6       48.9%
   Centre       13,355.1         4,604.4       34.5%
   East strip   575.5            89.9          15.6%
   South        1,462.4          445.8         30.5%
   ===========  ===============  ============  ========

The middle band, now the fullest region, is 21.1 points under the limit,
and the exit is 104.1 um. The check runs before scan replacement and
buffering add area. Placement is not fenced, so the regions bound the plan
and the check, and the placer may use any free row.

10. Clock structure
===================

10.1 Trees
----------

Each clock enters at the edge of the logic it feeds. ``core_clk`` enters on
the east edge below the payload pairs, each ``lane_clkN`` on the west edge in
its lane's quarter, and ``hclk`` on the south edge. A ``BUFx24`` beside each
clock pin takes the whole tree from the port, so the port's driver sees one
short net and the tree starts with a sharp edge.

The ``core_clk`` tree is built by the tree builder on the port net only,
with ``BUFx12`` leaves of at most 24 sinks within 30 um, a buffer every 80
um of trunk, and every buffer that drives other tree buffers raised to
``BUFx24``. Wires are estimated at the M5 resistance of 19 ohm/um rather
than the platform's 51 ohm/um, because the trunk is routed on M4 to M7. The
builder gives the registers without a clock gate a subtree of their own,
whose root is delayed by whole buffers until its mean arrival is within one
buffer delay of the gated registers.

Storage arrays are clocked through the ``clock_gate`` wrapper, one
``ICGx1_ASAP7_75t_R`` with its SE pin on ``scan_en``. One gate serves a whole
storage entry, whose bits follow the data path across the block, so the
registers of one gate are spread (a write queue entry over 165 x 118 um in
runs/ record 2026-12-24-c). Before the tree is built, each gate is split by
placement into clones with the same CLK, ENA and SE nets, one at the centre
of each group of at most 24 registers within 24 um, so that a register on
the far side of a macro gets a clone of its own. The tree builder sees each clone sized by its
register count (``ICGx1`` up to four, ``ICGx2`` up to ten, ``ICGx3`` up to
18, ``ICGx4`` above). Once the tree is built, each clone grows to the size
that its registers and the extent of their placement ask, so that its clock
pins stay under 60 ps of slew at TT. A clone drives its registers directly,
so a gated register is clocked one gate delay after a leaf buffer. The 464 gates of the netlist become about 1,900
gates, every one of them open in shift mode.

The leaves left by the builder spread over about 80 ps at SS, early near
the east root and late in the west band (runs/ record 2026-12-24-g). The
late edge of the register window is the arrival that only 0.5% of the
registers exceed, and every leaf that arrives more than 50 ps before it
gets up to three ``BUFx4`` delay buffers in front, one for each 25 ps. A
leaf is a clock gate or buffer that drives registers and no tree buffer,
because a delay in front of a buffer that also drives tree buffers would
move its whole subtree. Late leaves are left as built.

The SRAM clock pins are taken off the port net before the tree is built,
because the tree builder would give the macros a tree of their own, clocked
ahead of the registers. The macros need about 50 ps of hold at every
corner, and the payload read launches at the SRAM clock into the early
framer-port branch, so each SRAM is clocked at the early edge of the
register window, 50 ps before its late edge. Each SRAM gets a ``BUFx24``
beside its clock pin, fed by a ``BUFx4`` tap on the tree net within 60 um
whose arrival suits that edge. The small tap keeps the pin's load, about
that of 40 registers, off the trunk. The SRAMs belong to the core skew
group.

The framer-port registers are taken off as well and get an early branch of
their own: a ``BUFx12`` beside the ``core_clk`` root drives one ``BUFx12``
for each band of about 48 registers, at the centre of its band. The branch
must stay at 140 ps or less at SS (section 13), and the framer-port
registers are the only core registers outside the 80 ps skew group. The
sign-off configuration lists them as registers clocked apart for pin
timing.

10.2 Balance between the trees
------------------------------

In shift mode one tester clock drives all six clock ports (section 11), so
every path from one tree into another is timed for hold as if inside one
clock: elastic buffer words and Gray pointers from each lane into the core,
the bridge's request, address and write data from ``hclk`` into the core,
and the other directions. Each lane tree and the ``hclk`` tree are therefore
delayed at the root by a chain of ``BUFx4`` beside the pin, whose length
brings their mean arrival at SS to that of ``core_clk``. The paths between
trees are then as safe for hold as the paths inside one tree, and no timing
exception is needed for them in shift mode. Their functional bounds are
unaffected, because every crossing is bounded with clock latency ignored
(section 6), and the lane and AHB port budgets count from the mean register
arrival of their own clock.

10.3 Plan and results
---------------------

The tree must meet its plan at SS with placement wire estimates before
timing repair starts: a mean arrival of 300 ps or less and 60 ps of skew or
less for every tree, which leaves room for repair and for extraction inside
the specification's 350 ps and 80 ps. The framer-port branch is planned at
140 ps.

11. Scan
========

After the power grid, every ``DFFHQN`` flop is replaced by the ``SDFHx1`` of its
own threshold flavour, with its instance name kept and its SE pin on
``scan_en``. Both cells have only a QN output, so the function is unchanged.
The 259 framer output registers get ``SDFHx4`` instead, whose clock to QN
is about 25 ps shorter at their load (section 13.1).
The ten ``reset_sync`` flops (two in ``u_core_reset`` and two per lane) have
asynchronous resets and no scan twin, so they stay out of the chains.

Chains are stitched by location after global placement. A chain never leaves
one clock port's tree, traced back through buffers, inverters and clock gates,
and holds at most 800 flops. The two stages of a synchronizer stay together,
first then second, so no chain ends on a first stage. Each port's flops are
ordered in a serpentine through bands 5.4 um tall and cut into chains of
equal length. Every clock port gets one of the 40 scan port pairs, and each
further pair goes to the port whose chains are longest. The 25,482
``core_clk`` flops need 32 chains, so the block needs 37 of its 40 pairs. The
placement run of runs/ record 2026-12-24-c replaced 28,118 flops and built
the chains below.

.. table:: Scan chains

   ===============  =========  ======================  ==========
   Clock port       Chains     Flops per chain         Flops
   ===============  =========  ======================  ==========
   ``core_clk``     0 to 34    728, 729 in 0 and 17    25,482
   ``lane_clkN``    35 to 38   625                     2,500
   ``hclk``         39         136                     136
   ===============  =========  ======================  ==========

The longest chain has 729 flops, 71 under the limit. Each QN drives the next
SI, so the data inverts at every flop, and a chain of odd length (625 or 729
flops) delivers its input inverted at ``scan_out``. The patterns must carry
this polarity, and the scan shift simulation checks every chain end to end.

The scan ports are ``scan_in[39:0]``, ``scan_out[39:0]``, ``scan_en`` and
``test_mode``. Each ``scan_in`` reaches its first SI through a ``BUFx2`` beside
its pin, and the last QN drives ``scan_out`` through another. The RTL ties
every ``scan_out``, and stitching removes the tie. In functional mode
``scan_in``, ``scan_en`` and ``test_mode`` are held at 0 and ``scan_out`` is not
timed. Detailed placement releases that case analysis while it repairs slew,
capacitance and fanout, because these nets reach every scan flop, clock gate
and synchronizer. One slew violation remained (``scan_out_buffer_25/A``, 322 ps
against 320 ps).

The shift constraints create ``scan_clk`` with a 10 ns period on all six
clock ports. ``test_mode`` and ``scan_en`` are set to 1, which holds every
synchronized reset released, puts every scan flop on SI and opens every clock
gate. Every input except the clocks and the asynchronous resets, and every
output, has a 5 ns maximum and a zero minimum delay against the mean register
arrival. The resets keep their 640 ps bound to their ``reset_sync`` with no
hold check. The placement flow times functional mode only, so shift timing
has not yet been checked.

12. Power grid
==============

The grid is built from the layers below. Every strap and mesh stripe is a
VDD and VSS pair with the spacing between them.

.. table:: Power grid layers (um)

   =======  ===================  =======  ========  ======  ======
   Layer    Use                  Width    Spacing   Pitch   Offset
   =======  ===================  =======  ========  ======  ======
   M1, M2   Rails on the rows    0.018              0.54    0
   M5       Straps               0.120    0.072     5.4     0.300
   M6       Straps               0.288    0.096     5.4     0.513
   M7       Mesh                 0.544    0.544     10.8    2.0
   M8       Mesh                 1.600    1.600     10.8    4.0
   M9       Mesh and block pins  1.600    1.600     10.8    4.0
   =======  ===================  =======  ========  ======  ======

Vias join M1 to M2, M2 to M5 and each layer from M5 up to the next. The M6 to
M7 and M8 to M9 vias use cut pitches of 0.078 and 0.114 um, because the
default cut arrays break the V6 and V8 spacing rules. The VDD and VSS pins
are the M9 straps, extended to the die edge across the whole block. Signal
routing stays on M2 to M7.

The SRAMs carry their supply on M4 rails, and the M5 straps that pass over a
macro take vias down to them. In the placement run of runs/ record
2026-12-24-c, 341 of these vias were left out, all on straps that straddle a
macro edge (x 84.37, 208.74 and 257.06 um), and both nets were found fully
connected.

The static drop must stay within 2% of the rail at SS, 0.02 x 0.63 V = 12.6
mV. Each ``fakeram7_64x256`` adds 7 mW (11.1 mA) and each ``fakeram_256x128`` 9
mW (14.3 mA), 64 mW or 102 mA for the eight macros, about 11% more current
than at TT. With the grid above, the sign-off run of runs 2026-12-25-j read
1.36% on VDD and 1.30% on VSS, with ideal supplies at the M9 pins. The M8 and
M9 pitch was 21.6 um up to runs 2026-12-24-h, where VDD dropped 2.42% in the
east strip.

13. Timing budget
=================

A core stage has (960 - 30 - setup) / 1.05 - clock to QN for logic and wire,
because the 5% late derate applies to the launching flop and the logic but
not to the setup check. At SS, with 20 ps clock and data slews and 2.9 fF of
load, the RVT ``SDFHx1`` takes 99 ps from clock to QN and needs 36 ps of
setup, which leaves 752 ps, or about 25 gate levels. The LVT and SLVT flops
leave 790 ps and 808 ps. No stage relies on useful skew except the
framer-port registers.

The ports leave the remainders below inside the block, before setup or
clock to output. Every input is driven by ``BUFx4_ASAP7_75t_R``, every output
drives 10 fF, and every minimum delay is 0.

.. table:: Port budgets

   ===========  =======  =======  ===========  =======  ===========================
   Interface    Period   Budget   Uncertainty  Remains  Reference
   ===========  =======  =======  ===========  =======  ===========================
   Lane input   1280 ps  576 ps   38 ps        666 ps   Mean register arrival
   AHB          2500 ps  1250 ps  75 ps        1175 ps  Mean register arrival
   Framer       960 ps   624 ps   30 ps        306 ps   ``core_clk`` pin
   ===========  =======  =======  ===========  =======  ===========================

A framer input gains the insertion of the early branch that clocks its
register, and a framer output spends its 306 ps as section 13.1 shows. Each
crossing of section 6 is bounded to 640 ps with clock latency ignored. The
5% derates apply early and late to every cell and wire, and the SRAM macros
carry 10% because they have a typical view only, so their 218 ps read counts
as 240 ps.

The placement run of runs/ record 2026-12-24-c gave the setup results below
in functional mode at SS, with ideal clocks and wires estimated from
placement.

.. table:: Setup through placement

   ============================  ==========  =============  ===========
   Step                          WNS         TNS            Endpoints
   ============================  ==========  =============  ===========
   Global placement              -85.7 ps    -13,556.0 ps
   Before setup repair           -95.0 ps    -17,804.0 ps   387
   Detailed placement            0.0 ps      0.0 ps         0
   ============================  ==========  =============  ===========

After detailed placement the worst ``core_clk`` slack is 1.2 ps, at
``u_rate_adapt/g_select[1].g_copy[7].copy``. The lane groups keep at least
587.7 ps, ``hclk`` 891.2 ps, and the bounded crossing and reset paths 312.8
ps. Hold, shift mode and
the spread of each crossing bus have not been checked.


13.1 Framer port
----------------

The framer outputs are timed against the ``core_clk`` pin. An output has
960 - 624 - 30 = 306 ps from the pin edge. A 140 ps branch (147 ps with
derate), the ``SDFHx1`` clock to QN of about 102 ps and the port buffer
beside the pin of about 47 ps take 296 ps, which leaves 10 ps, and a 180 ps
branch would miss by 32 ps. Each output therefore stands in one row beside
its pin: port buffer, then the shift gate that takes the place of the
inverter after the QN-only register, then the register. The routed block
of runs 2026-12-25-j met this budget by 3.9 ps at SS, but the chip reads the
block through a timing model that is about 14 ps slower on these outputs,
so the output registers are ``SDFHx4``, which reach QN about 25 ps sooner
than ``SDFHx1`` at a load of 5 to 12 fF.

The macro read of cycle 3 (section 3.9) launches at an SRAM clock pin, which
is clocked with the core registers, and is captured by a response data
register on the early branch, so the path loses the difference of the two
insertions. Its budget at SS is given below, with the core tree at its
plan of 300 ps and the branch at 110 ps.

.. table:: Macro read to response register at SS

   =========================================  =========  ==================================
   Item                                       Time (ps)  Source
   =========================================  =========  ==================================
   Capture edge plus branch, early derate     1,064.5    960 + 0.95 x 110
   Uncertainty                                -30        Section 5.1
   Setup of the response register             -30        ``SDFHx1`` at 20 ps slews
   SRAM clock arrival, late derate            -315       1.05 x 300
   SRAM clock to read data, 10% derate        -240       1.10 x 218
   Left for bank select and wire              449.5
   =========================================  =========  ==================================

The bank select is one AND-OR level (``AO22``) on registered selects, and
the response data register has no reset, so no further gate stands on the
path (section 3.9). The read bus is placed as a bus: the ``fr_rsp_data`` pins
follow the order of the macros' read pins, bits b and b + 128 side by side
(section 9.3), and each response register sits in the east strip at the
height of its read pin, two to a row, so the wires run straight east. The
read latency is fixed, so no stage can be added to this path.

In shift mode every output is timed to ``scan_clk`` with its budget counted
from the mean register arrival, about 300 ps at SS, while a framer output
launches from the early branch at about 85 ps. Driven by its register, a
framer output would miss hold by about 100 ps at SS and FF, and the delay
that would meet it (nine ``BUFx2`` in run 2026-12-24-f, about 300 ps at SS)
would take the output past its functional budget of 306 ps from the pin.
Every framer output is therefore held at 0 while ``scan_en`` is high (section
3.9). The gate takes the place of the inverter after the QN-only register,
so the functional path keeps its cells, and in shift the outputs are
constant and carry no hold check. During shift the framer's own flops
capture their scan inputs, not these ports.
