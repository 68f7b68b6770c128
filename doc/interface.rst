=====================================
Kavehlo-SAR interface
=====================================

1. Ports
========

The block has four lane ports on the west edge, the framer payload port on
the east edge, the AHB-Lite port on the south edge and the test ports on the
north edge. Every input is timed from a ``BUFx4_ASAP7_75t_R`` driver and
every output drives 10 fF.

1.1 Lane ports
--------------

Each lane ``N`` (0 to 3) has the ports below. Lane 0 is the northernmost.

.. table:: Lane ports

   ==================  =========  =====  ===========  =======================================================
   Port                Direction  Width  Clock        Function
   ==================  =========  =====  ===========  =======================================================
   ``lane_clkN``       in         1      own          Recovered clock of PHY ``N``, 781.25 MHz
   ``lane_rst_nN``     in         1      none         Asynchronous reset of the lane's write side, active low
   ``laneN_block``     in         66     lane_clkN    One 66b block every cycle
   ``laneN_lock``      in         1      lane_clkN    PHY block lock, high when the blocks are valid
   ==================  =========  =====  ===========  =======================================================

A block is taken on every rising edge of the lane clock. There is no valid
signal and no back pressure. The inputs are captured 576 ps after the lane
clock edge at the latest (45% of the period). After ``lane_rst_nN`` rises,
the first block taken is the one at the ninth rising edge of ``lane_clkN``,
or the tenth when the release falls close to an edge (specification,
section 5.2).

1.2 Framer port
---------------

The framer port is synchronous to ``core_clk`` and timed against the
``core_clk`` pin, with 624 ps of input and output delay.

.. table:: Framer ports

   =======================  =========  =====  ==========================================================
   Port                     Direction  Width  Function
   =======================  =========  =====  ==========================================================
   ``core_clk``             in         1      Core clock, 1041.67 MHz
   ``core_rst_n``           in         1      Asynchronous reset of the core domain, active low
   ``fr_ready``             out        1      High when requests are accepted
   ``fr_req_valid``         in         1      Request for one payload word
   ``fr_req_client``        in         3      Client of the request
   ``fr_rsp_valid``         out        1      Response, four cycles after its request
   ``fr_rsp_underflow``     out        1      The response carries no payload word
   ``fr_rsp_data``          out        256    Payload word, bit 0 first in the client's stream
   =======================  =========  =====  ==========================================================

1.3 AHB-Lite port
-----------------

The AHB-Lite port is a slave of the chip's register fabric, synchronous to
``hclk``, with 1.25 ns of input and output delay. ``ahb_hresetn`` is
synchronous to ``hclk``.

.. table:: AHB-Lite ports

   ===================  =========  =====  ===============================================
   Port                 Direction  Width  Function
   ===================  =========  =====  ===============================================
   ``hclk``             in         1      Fabric clock, 400 MHz
   ``ahb_hresetn``      in         1      Synchronous reset, active low
   ``ahb_hsel``         in         1      Slave select
   ``ahb_haddr``        in         12     Byte address
   ``ahb_htrans``       in         2      Transfer type (NONSEQ and SEQ start a transfer)
   ``ahb_hwrite``       in         1      Write
   ``ahb_hsize``        in         3      Transfer size, 2 (word) only
   ``ahb_hwdata``       in         32     Write data, in the data phase (bits 31 to 16 are not read)
   ``ahb_hready``       in         1      Previous transfer complete
   ``ahb_hrdata``       out        32     Read data
   ``ahb_hreadyout``    out        1      Transfer complete
   ``ahb_hresp``        out        1      ERROR response
   ``ahb_irq``          out        1      Interrupt, active high
   ===================  =========  =====  ===============================================

1.4 Test ports
--------------

The test ports are static in functional mode.

.. table:: Test ports

   ===================  =========  =====  ========================================================
   Port                 Direction  Width  Function
   ===================  =========  =====  ========================================================
   ``test_mode``        in         1      Holds every synchronized reset released, 0 in function
   ``scan_en``          in         1      Shift enable of every chain and clock gate, holds
                                          every framer output at 0
   ``scan_in``          in         40     Chain inputs
   ``scan_out``         out        40     Chain outputs
   ===================  =========  =====  ========================================================

2. Framer port
==============

2.1 Read timing
---------------

A request is taken on the rising edge of ``core_clk`` that ends the cycle in
which ``fr_req_valid`` is high and ``fr_ready`` is high. Its response is
presented in the fourth cycle after, for exactly one cycle, in every case.
A request can be made in every cycle, for any client, as long as the reads
of each client keep the request rule of section 2.4. Two requests for one
client in successive cycles read successive words.

.. table:: Request outcomes

   ==============================================  ==================================================
   Case                                            Response
   ==============================================  ==================================================
   Committed fill of the client is one or more     ``fr_rsp_valid`` 1, underflow 0, the next word
   Committed fill of the client is zero            ``fr_rsp_valid`` 1, underflow 1, data all zero
   Client number ``NUM_CLIENTS`` or above          ``fr_rsp_valid`` 1, underflow 1, data all zero
   ``fr_ready`` low                                No response, the request is lost
   No request, out of core reset                   All response outputs zero
   ==============================================  ==================================================

An underflow response leaves the client's read pointer unchanged and reads
no macro. ``fr_rsp_data`` has no reset. During a core reset only
``fr_rsp_valid`` and ``fr_rsp_underflow`` are defined (both zero), and in the
first cycle of the reset ``fr_rsp_data`` can still carry the word of a read
in flight.

2.2 Reads and queued writes on one bank
---------------------------------------

A read always has its bank in the cycle in which the macro captures the
address. A queued word for that bank waits, and another client's word for
the other bank can be written in the same cycle. The framer never sees the
wait, because a word becomes readable only when it has been written (its
client's committed fill counts it). The outcome at the port is therefore the
same in every order of reads and writes: a word is returned when it is
committed at the request's cycle 1, and underflow otherwise.

2.3 Ready
---------

``fr_ready`` is low while the core domain is in reset and for four core
cycles after the synchronized reset is released: it falls at the third or
fourth ``core_clk`` edge after ``core_rst_n`` falls, and rises at the eighth
edge after ``core_rst_n`` rises, or the ninth when the release falls close
to an edge. A core reset empties every
client, so the first requests after it get underflow until words arrive.

2.4 Request rule
----------------

The framer reads each client at the client's own rate. Its GMP mapper
spreads the client's words over the server frames by the justification of
each frame, so the words fall due at a steady rate, and the framer requests
a word of a client when its own buffer for that client has room. A framer
therefore has no reason to hold back a client's reads and then read them in
a burst, and the payload buffer relies on that.

For every client, over every window of consecutive core cycles, the number
of words read must differ from the client's rate times the window's length
by no more than the limit in the table below.

.. table:: Request rule

   ===========  ==============================================================
   Term         Definition
   ===========  ==============================================================
   Word read    A request answered with ``fr_rsp_underflow`` low, counted in
                the cycle of its request
   Rate         The framer's mean read rate for the client, in words a core
                cycle
   Window       Consecutive core cycles with ``fr_ready`` high, from the
                client's first word read after a core reset, after an
                underflow response for the client or after a change of its
                rate
   Limit        4 words
   ===========  ==============================================================

An underflow response reads no macro and does not count. The testbench's
framer, which requests the client with the most credit as soon as that
client holds a word of credit, stays within 2.3 words in every case of the
depth search at four clients and within 2.6 words at five to eight clients,
and within 1.7 words outside start-up at every count (specification, section
7.1.4).

The rule bounds how many reads can follow each other without a gap. Reads
held back from several clients and then requested back to back, in runs on
one bank, leave the payload buffer no cycle without a read, in which its
write queue could write two words (section 2.2). The queue then stays above
the picker's threshold, the picker stalls, and the accumulator of a large
client overflows and discards blocks. Inside the rule no block is lost in
any case that the depth search runs, at every ``NUM_CLIENTS`` from 4 to 8
with the write queue depth of that count (specification, section 7). The
write queue grows from 16 words at four clients to 23 at eight, because the
more clients the framer can read back to back in one bank, the longer the
queue waits for that bank.

3. AHB-Lite port
================

3.1 Transfers
-------------

The slave answers the addresses 0x000 to 0x00C with no wait state. A
core register, and any other address from 0x010 up, is reached through the
register bridge: the
slave inserts wait states until the core has performed the access. An
access of a size other than a word gets the two-cycle ERROR response and
has no effect.

.. table:: AHB responses

   ===================================================  ===========================================
   Case                                                 Response
   ===================================================  ===========================================
   Word access to 0x000 or 0x004                        OKAY, no wait state
   Word access to a core register, core running         OKAY after wait states
   Word access to a core register, core in reset        ERROR, two cycles
   Core reset while the access waits                    ERROR, two cycles
   Access of another size                               ERROR, two cycles
   Word access to 0x008 or 0x00C (unlisted)             OKAY, no wait state, read data zero, write
                                                        ignored
   Word access to an unlisted address from 0x010 up     As a core register: OKAY, read data zero,
                                                        write ignored, after 6 to 8 wait states;
                                                        ERROR, two cycles, while the core is in
                                                        reset
   ===================================================  ===========================================

3.2 Configuration in mid-traffic
--------------------------------

Every register can be written while traffic flows. A calendar entry that is
written takes effect from the first column after the write, in whichever
calendar it lies. To change a calendar without loss, the calendar that is
not in use is written and the FlexE transmitter switches by the C bit. A
threshold takes effect within four core cycles. A counter that is written is
cleared, and an event in the same cycle as the clearing write is counted
after the clear, so the counter then holds that event. An ``IRQ_STATUS`` bit
whose event occurs in the same cycle as its write-one-to-clear stays set.

A core register access takes 6 to 8 wait states of hclk, depending on the
phase between the clocks. Reads and writes take the same time.

The register map and its fields are the same at every ``NUM_CLIENTS``; the
client registers of clients ``NUM_CLIENTS`` and above read zero. One reset
value follows the count: ``CLIENT_THRESH`` resets to a low threshold of 16
words and a high threshold of the client's words less 24, which is 104, 78,
60, 48 and 40 words at four to eight clients (specification, sections 3.8
and 4).

4. Group events
===============

A calendar switch takes effect at the first data block after the marker
column whose four C bits all differ from the calendar in use (specification,
section 2.3). Blocks before it go by the old calendar, blocks after it by the
new one, on all four lanes alike, whatever the skew between the lanes.

A lane whose ``laneN_lock`` falls, or whose reset is asserted, loses
overhead lock at once. The group then loses alignment, the lane's bit of
``IRQ_STATUS`` 3:0 and bit 4 are set, and no block reaches any client until all four lanes
have passed their next frame start together. Blocks of the columns read
before the loss are delivered, blocks after it are not, and no block is
ever delivered to a wrong client or out of order.
