Queluz-HDMA interface
=====================

This is what you see at the ports and registers of ``hdma``. It is written so
that you can verify the block from it. Cycle terms and the timing rules of the
data path are those of the specification, whose reference model follows both
documents exactly.

The block ships in two revisions. The ordered base has the base revision's
registers and link behavior. The third revision adds one field to MODE,
START_CREDITS, which holds back the start of a zone packet until the block
holds enough link credits. With START_CREDITS at 0, its reset value, the third
revision behaves at the link exactly as the ordered base. Both order the
register crossings against the APB reset, so that an APB reset never makes the
core load the configuration again. The 130 MHz grade and the standby revision
behave at every port exactly as the third revision, cycle for cycle. The
standby revision stops its core clock while the block rests, which no port
shows.

The ordered base replaces the base revision, and the third revision replaces
the second. The base and the second revision are the frozen layouts from
which the shipped revisions are made, and they are not shipped. Their register
requests cross through synchronizers of the same length as the APB reset's, so
a STATUS or counter read can complete one ``pclk`` cycle sooner at some phases
of the clocks, and an APB reset just after a configuration transfer can make
the core load it again. Everything below holds for every revision except
where a passage is marked. A passage marked as the second revision's holds for
the third revision too, and one marked as the third revision's holds for the
ordered base too, which has the same register crossings.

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
     - bit 0 ENABLE, bit 1 RAW; other bits must be written 0
   * - 0x00
     - MODE, second revision
     - read, write
     - 0
     - bit 0 ENABLE, bit 1 RAW, bits 4:2 START_CREDITS; other bits must be
       written 0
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

Bits without a field read 0 in all registers. MODE and INFO live in the APB
domain. STATUS and the counters live in the core and are read through a
snapshot, which is taken of all of them at once. READY is 1 once the zero-fill
has ended, FRAME_OPEN and DRAIN_BUSY show the frame controller's state, and
OVERRUN and CREDIT_ERROR are sticky until cleared. Writes to FRAME_COUNT,
DRAIN_COUNT, OVERRUN_COUNT and INFO are ignored. They complete without error,
except that a write to a counter completes with ``apb_slverr`` whenever an
access to a core register does, such as during a core reset. Any other offset
completes at once with ``apb_slverr``, for reads and writes.

In the second revision START_CREDITS is the number of link credits (0 to 7)
that the block must hold before it may start a zone packet. It is reset to 0
by ``presetn`` only, and reads back as written. It reaches the core in the same
configuration transfer as ENABLE and RAW, but the core uses it differently.
ENABLE and RAW count from the next frame sync, while START_CREDITS counts at
every packet start from the cycle after the core's copy has changed. Values 0
and 1 both give the base behavior, because a header needs one credit anyway.
STATUS and the counters have no new bits.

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
   * - STATUS or counter read, base and second revisions
     - ``s + 5`` or ``s + 6``, by the phase of ``clk`` against ``pclk``, and
       ``s + 7`` where a synchronizer's first stage resolves late
     - the values of the core in the cycle the snapshot was taken
   * - STATUS or counter read, third revision and ordered base
     - ``s + 6`` at every phase at the nominal clocks, and at most ``s + 8``
       where a synchronizer's first stage resolves late
     - as above
   * - core register while the core is in reset
     - ``s + 1``
     - ``apb_slverr``
   * - unmapped offset
     - ``s + 1``
     - ``apb_slverr``

The snapshot handshake is a toggle request through three ``clk`` flops (two
in the base and second revisions) and a toggle acknowledge through three ``pclk`` flops.
The specification's section on configuration and read-back gives its
registers, which fix the cycle of ``apb_ready`` exactly for given clock
phases.

A transfer completes in the cycle in which ``apb_sel``, ``apb_enable`` and
``apb_ready`` are high. ``apb_ready``, ``apb_slverr`` and ``apb_rdata`` are 0 in
every other cycle.

``pclk`` may stop between any two of its cycles outside a reset. A transfer
under way then completes after ``pclk`` starts again. The core still loads a
configuration transfer or takes a snapshot that was requested before the stop,
and the APB side sees the acknowledge once ``pclk`` runs.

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

A ``link_credit`` pulse in cycle ``c`` can fund a word on the link in cycle
``c + 2``, and this holds in every revision and for every value of
START_CREDITS.

Start threshold (second revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The credits held in cycle ``t`` are 8, less the words on the link since the
core reset up to and including cycle ``t``, plus the ``link_credit`` cycles up
to and including cycle ``t - 1``, less any credit that was dropped. A header
may be on the link in cycle ``u`` only if the credits held in cycle ``u - 1``
are at least the core's copy of START_CREDITS, and at least 1. The core's copy
follows MODE by one configuration transfer, so it lags a write, and an APB
reset, by up to 8 ``pclk`` cycles (10 after a write and 9 after an APB reset
in the third revision). So a header that is ready is on the link in the
cycle after the one in which the credits held first reach START_CREDITS, and
the credit returned by a pulse in cycle ``c`` already counts in cycle
``c + 1``. The words after the header are sent as in the base revision, one
credit each, and the threshold never holds a packet that has started.

While a header waits, the link outputs are 0 and the credits returned are
counted as usual. The block never holds 8 credits while a header waits, since
START_CREDITS is at most 7, so a credit is dropped only as in the base
revision.

When the link runs at one word per cycle into the end of a packet and the
packetizer returns each credit ``D`` cycles after its word, the block holds
``7 - D`` credits when the next header's turn comes, and one more in each
following cycle. The header then waits ``max(0, START_CREDITS - 7 + D)``
cycles, which is 1 cycle at START_CREDITS 6 and 2 cycles at 7 for ``D = 2``.
The block holds credits while a header waits, so these cycles count toward the
drain bound of the specification (section Drain bound) like any other cycle
with a credit available. From START_CREDITS 3 up, a RAW frame set then takes
more than 2,200 cycles once the return time passes a limit that depends on
START_CREDITS and BLOCK_BINS.

The packetizer must return the credit of every word that it has taken without
waiting for a later word. A packetizer that holds back more than
``8 - START_CREDITS`` credits until the next header arrives stops the link for
good, since the header waits for those credits. Lowering START_CREDITS releases
it.

The 3-cycle bound between a returned credit and the word that it funds holds
for every word inside a packet and for a header whose credits held already
reach START_CREDITS. A credit that leaves the count below START_CREDITS funds
no header, which is the purpose of the threshold.

To tell the revisions apart, write MODE with START_CREDITS 1 while ENABLE is 0
and read it back: the ordered base and the base read bits 4:2 as 0. At the
ports the third revision differs from the second, and the ordered base from
the base, in timing, and in that an APB reset never applies STATUS clear bits
a second time. A STATUS read that completes in cycle ``s + 5`` shows the base
or the second revision (at the nominal clocks about two start cycles in five
give ``s + 5`` there), because the shipped revisions never complete one before
``s + 6``.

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
     - returns without error the snapshot that the core took before the reset
       if its acknowledge reaches the APB side before ``core_reset_sync``
       shows the reset, and otherwise ends with ``apb_slverr``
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

Where requests meet in the second revision
------------------------------------------

These outcomes add to the table above. A *start decision* is a cycle in which
no packet is under way, the lane in turn has a header at the head of its
prefetch buffer and the block holds at least one credit.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - START_CREDITS at 0 or 1
     - the link behaves exactly as in the base revision, cycle for cycle
   * - Header ready with fewer credits held than START_CREDITS
     - waits with the link idle, is granted in the first cycle in which the
       credits held reach START_CREDITS, and is on the link one cycle later
   * - ``link_credit`` in the cycle before a start decision
     - counts toward START_CREDITS in that decision, so a pulse that brings
       the credits held to START_CREDITS puts the header on the link two
       cycles after the pulse
   * - ``link_credit`` in the cycle of a start decision
     - counts from the next cycle's decision
   * - Words of a packet that has started
     - one credit each and never held by START_CREDITS, so a credit pulse in
       cycle ``c`` funds a word in cycle ``c + 2``
   * - MODE write that changes START_CREDITS while a packet is under way
     - the packet goes on, and the next header is decided on the new value if
       the core's copy has changed by then
   * - MODE write that changes START_CREDITS while a header waits
     - the header is decided on the old value up to the cycle in which the
       core's copy changes and on the new value from the next cycle, so a
       lower value can release it in that cycle
   * - MODE write that changes ENABLE or RAW and START_CREDITS together
     - START_CREDITS counts from the first start decision after the core's
       copy changes, ENABLE and RAW from the first frame sync handled after it
   * - MODE written twice before the first transfer ends
     - each value reaches the core in a transfer of its own and in order, and
       headers decided between the two transfers use the first value
   * - STATUS write
     - sends MODE again, which leaves the threshold as it is
   * - STATUS and counters while a header waits
     - DRAIN_BUSY stays 1 and DRAIN_COUNT does not count. No bit shows the
       wait, and the wait cannot set CREDIT_ERROR.
   * - Frame sync while a header waits
     - refused as for any busy drain, with OVERRUN set and OVERRUN_COUNT
       counting one
   * - Credits held never reach START_CREDITS (the packetizer keeps credits
       back)
     - the header waits until the credits come back or a lower START_CREDITS
       reaches the core, and every frame sync in the meantime is refused
   * - APB reset
     - MODE.START_CREDITS is 0. The core keeps using its old copy until the
       transfer that follows the reset lands and then uses 0, also for the
       rest of a set under way.
   * - Core reset
     - the core's copy is 0 until the transfer that follows the reset lands,
       within 8 pclk cycles of the release. No packet can start before then,
       because the zero-fill and two frame syncs come first.
   * - MODE read
     - ``{START_CREDITS, RAW, ENABLE}`` in bits 4:0, as written
   * - APB reset while a configuration transfer is under way, or after one
       (base and second revisions)
     - the request toggle and the reset reach the core through two-flop
       synchronizers of equal length, so the transfer may land or not. If it
       lands, the core uses the values written before the reset until the
       transfer that follows the reset lands. The core may also load the bus
       of the last transfer again, which applies its STATUS clear bits again.

Where requests meet in the third revision and the ordered base
--------------------------------------------------------------

These outcomes replace the last row of the table above, in the ordered base
as in the third revision. The specification's
section on resets against the handshakes gives each phase of both handshakes.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB reset while a configuration transfer is under way
     - the transfer lands once or not at all. If it lands, the core uses the
       values written before the reset until the transfer that follows the
       reset lands.
   * - APB reset at any other time
     - the core loads nothing until the transfer that follows the reset, which
       carries MODE as it stands when that transfer starts (0 unless MODE was
       written after the release) and no clear bits
   * - STATUS write of 1 to a sticky bit, then an APB reset
     - the clear is applied at most once, so a bit that was set again after
       it stays set
   * - APB reset while a STATUS or counter read waits
     - the read is dropped with the APB state, as in the earlier revisions
   * - MODE written in the cycle in which a transfer starts
     - the new value reaches the core at the latest 10 ``pclk`` cycles after
       the end of the write's start cycle, against 8 in the earlier revisions
