Queluz-HDMA interface
=====================

This is what you see at the ports and registers of ``hdma``. It is written so
that you can verify the block from it. Cycle terms and the timing rules of the
data path are those of the specification (``doc/spec.rst``), whose reference
model follows both documents exactly.

Ports
-----

Every input is driven by an ``sg13g2_buf_4`` and every output drives 10 fF in
the constraints.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ev_valid``
     - in
     - 4
     - clk
     - event valid, one bit per lane
   * - ``ev_zone``
     - in
     - 8
     - clk
     - lane ``i`` uses bits ``2i+1:2i``
   * - ``ev_bin``
     - in
     - 32
     - clk
     - lane ``i`` uses bits ``8i+7:8i``
   * - ``frame_sync``
     - in
     - 1
     - clk
     - one-cycle pulse from the sequencer
   * - ``link_data``
     - out
     - 32
     - clk
     - link word, 0 when ``link_valid`` is low
   * - ``link_valid``
     - out
     - 1
     - clk
     - a word is on the link and uses one credit
   * - ``link_sop``
     - out
     - 1
     - clk
     - the word is a packet header
   * - ``link_eop``
     - out
     - 1
     - clk
     - the word is the last of its packet
   * - ``link_credit``
     - in
     - 1
     - clk
     - one credit returned per cycle in which it is high
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_addr``
     - in
     - 8
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``apb_wdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - pclk
     - read data, 0 except in the cycle that completes a read
   * - ``apb_ready``
     - out
     - 1
     - pclk
     - the transfer completes in this cycle
   * - ``apb_slverr``
     - out
     - 1
     - pclk
     - the completing transfer failed; 0 when ``apb_ready`` is low
   * - ``scan_en``
     - in
     - 1
     - clk, pclk
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - clk, pclk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk, pclk
     - scan chain outputs, 0 in the RTL (the chains are stitched in layout)

All outputs come from registers, and all ``clk`` inputs go straight into port
registers.

Registers
---------

.. list-table:: APB registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - MODE
     - read, write
     - 0
     - bit 0 ENABLE, bit 1 RAW; other bits read 0
   * - 0x04
     - STATUS
     - read, write 1 to clear bits 1:0
     - 0
     - bit 0 OVERRUN, bit 1 CREDIT_ERROR, bit 2 READY, bit 3 FRAME_OPEN,
       bit 4 DRAIN_BUSY
   * - 0x08
     - FRAME_COUNT
     - read
     - 0
     - frames opened since the core reset, 32 bits, wraps
   * - 0x0C
     - DRAIN_COUNT
     - read
     - 0
     - frame sets whose last end of packet has left, 32 bits, wraps
   * - 0x10
     - OVERRUN_COUNT
     - read
     - 0
     - frame syncs refused, 16 bits, wraps
   * - 0x14
     - INFO
     - read
     - BLOCK_BINS
     - bits 5:0 BLOCK_BINS

MODE and INFO live in the APB domain. STATUS and the counters live in the core
and are read through a snapshot, which is taken of all of them at once. READY
is 1 once the zero-fill has ended, FRAME_OPEN and DRAIN_BUSY show the frame
controller's state, and OVERRUN and CREDIT_ERROR are sticky until cleared.
Writes to FRAME_COUNT, DRAIN_COUNT, OVERRUN_COUNT and INFO are ignored and
complete without error. Any other offset completes at once with
``apb_slverr``, for reads and writes.

APB transfers
-------------

A transfer starts in the first cycle in which ``apb_sel`` is high and the block
is not already serving one (normally the setup cycle). ``apb_ready`` is
registered, so it rises in the following cycle at the earliest.

.. list-table:: Transfer latency, in pclk cycles from the start cycle ``s``
   :header-rows: 1

   * - Access
     - Ready in cycle
     - Result
   * - MODE or INFO, read or write
     - ``s + 1``
     - a write to MODE takes effect at the end of cycle ``s``
   * - STATUS write
     - ``s + 1``
     - the clear bits travel with the next configuration transfer
   * - STATUS or counter read
     - ``s + 5`` or ``s + 6``, by the phase of ``clk`` against ``pclk``
     - the values of the core in the cycle the snapshot was taken
   * - core register while the core is in reset
     - ``s + 1``
     - ``apb_slverr``
   * - unmapped offset
     - ``s + 1``
     - ``apb_slverr``

The snapshot handshake is a toggle request through two ``clk`` flops and a
toggle acknowledge through three ``pclk`` flops. The specification's section on
configuration and read-back gives its registers, which fix the cycle of
``apb_ready`` exactly for given clock phases.

A transfer completes in the cycle in which ``apb_sel``, ``apb_enable`` and
``apb_ready`` are high. ``apb_ready``, ``apb_slverr`` and ``apb_rdata`` are 0 in
every other cycle.

Link protocol
-------------

The link carries one 32-bit word per cycle in which ``link_valid`` is high. Each
word uses one credit, and the packetizer returns one credit per ``link_credit``
cycle as it frees space. The block holds 8 credits after a core reset. Every
packet is a header (``link_sop``) followed by the zone's code words, the last
with ``link_eop``. A packet of one code word has ``link_eop`` on that word.

Packets leave in zone order 0, 4, 8, 12, 1, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11,
15 for every frame set. Between the header and the last word the link may be
idle for some cycles, with credits held, while a compressor catches up.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Events on one bin in consecutive cycles, or in any pattern
     - every event counts; the bin saturates at 65535
   * - Events on the two bins of one SRAM word, 1 or 2 cycles apart
     - both count; the whole word is forwarded
   * - Events of different lanes in one cycle
     - independent; each lane has its own SRAMs
   * - An event in the cycle of a frame sync that swaps
     - counts in the new frame
   * - An event in the cycle before that frame sync
     - counts in the old frame and is in its drain
   * - Events while no frame is open (before the first frame sync with
       ENABLE, after a frame sync with ENABLE clear, during the zero-fill)
     - dropped; they never reach a later histogram
   * - Frame sync during the zero-fill (handled before cycle 512)
     - ignored, no count, no status
   * - Frame sync while a drain is busy
     - refused: the frame goes on in the same banks, OVERRUN is set and
       OVERRUN_COUNT counts one
   * - Frame sync in the cycle in which the drain ends
     - refused if handled before cycle ``e + 2`` (see the specification)
   * - MODE write
     - reaches the core through the configuration handshake; the frame
       controller uses the core's copy at each frame sync, so a change counts
       from the first frame sync handled after the copy changed
   * - MODE written twice before the first transfer ends
     - the second value follows in a transfer of its own; the core never sees
       a value that was not written
   * - STATUS write of 1 in the cycle in which the core sets the same bit
     - the bit stays set
   * - APB access to a core register during a core reset
     - completes at once with ``apb_slverr``
   * - Read waiting for a snapshot when the core reset asserts
     - ends with ``apb_slverr``
   * - MODE access during a core reset
     - completes normally; MODE is sent to the core after the reset
   * - APB transfer during an APB reset
     - not accepted; ``apb_ready`` stays low
   * - Core register access in the first pclk cycles after an APB reset
     - completes with ``apb_slverr`` until ``core_reset_sync`` has seen the
       core out of reset again, two or three pclk cycles after the APB side
       leaves reset
   * - ``link_credit`` with 8 credits held and no word granted
     - the credit is dropped and CREDIT_ERROR is set, except before the first
       word after a core reset, when it is dropped silently
   * - ``link_credit`` in the cycle in which a word is granted with 8 held
     - counts; the count stays at 8
   * - Events and credits during a core reset
     - dropped
