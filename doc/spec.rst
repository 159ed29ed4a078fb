Queluz-HDMA specification
=========================

Queluz-HDMA is the histogram readout scheduler and DMA of the logic tier of a
stacked SPAD depth sensor. The TDCs of the 4x4-zone direct time-of-flight array
send photon timestamps on four event lanes. The block builds one histogram of
arrival times for each of the 16 zones and, on every frame sync, sends the
previous frame's histograms, compressed, to the CSI-2 packetizer over a credit
link. An APB port gives the mode, the frame counters and the status.

The block is one flat level, ``hdma``, in IHP SG13G2. It runs on a 120 MHz core
clock (``clk``) and a 50 MHz APB clock (``pclk``) that is asynchronous to it.
Ports and registers are given in the interface specification. This document
gives the function, the timing at the ports, the structure and the physical
plan.

The base revision is the block as first laid out. The second revision adds a
start threshold, the MODE field START_CREDITS, which the scheduler must reach
in credits held before it starts a zone packet. With START_CREDITS at 0 the
second revision behaves exactly as the base revision.

The third revision is the second with the register crossings ordered against
the APB reset, and the ordered base is the base with the same change. Their
two request synchronizers in the core have three flops, so a request that an
APB reset causes can never reach the core ahead of that reset. This makes the
configuration transfer and the snapshot handshake one ``clk`` cycle longer,
and a write that waits for a transfer up to one ``pclk`` cycle and one ``clk``
cycle longer. Everything said of the second revision holds for the third, and
everything said of the base for the ordered base, unless a passage says
otherwise. The ordered base and the third revision ship. The base and the
second revision are the layouts from which they are made, and do not ship.

Two more designs keep the third revision's function and are laid out
afresh on the base's die and pins: the 130 MHz grade, at a core period of
7.692 ns, and the standby revision, which stops ``clk`` at the root of the
tree while the block rests.

The text describes all four revisions, and the passages that belong to some
of them alone are marked as such. A passage marked as the third revision's
holds for the ordered base too, since both have the same register crossings.

Terms
-----

A *cycle* is one period of ``clk``. Cycle ``n`` runs from rising edge ``n`` to
rising edge ``n+1``. An input *in cycle c* is sampled at the edge that ends cycle
``c``. A register *loaded at the end of cycle n* shows its new value from cycle
``n+1`` on. Every timing rule below is stated in these terms, and the reference
model follows them exactly.

``B`` is the number of bins in a compression block (the parameter
``BLOCK_BINS``, 8, 16 or 32). ``NB = 256 / B`` is the number of blocks in a zone.

Function
--------

Histograms
~~~~~~~~~~

Lane ``i`` carries ``ev_valid[i]``, ``ev_zone[2i+1:2i]`` and ``ev_bin[8i+7:8i]``
in every cycle. There is no backpressure. The zone number is
``z = 4 * i + ev_zone``. Every zone has 256 bins of 16 bits, which saturate at
65535. Two bins share a 32-bit word: bin ``2k`` is bits 15:0 and bin ``2k+1`` is
bits 31:16 of word ``k``.

Lane ``i`` owns two two-port 512x32 SRAMs, bank 0 and bank 1, addressed by
``{ev_zone, bin[7:1]}``. One bank accumulates the open frame while the other is
drained. The banks of all four lanes swap together.

An event on lane ``i`` in cycle ``c`` counts if and only if a frame is open in
cycle ``c + 3`` (see `Frame control`_). It then adds one to its bin in the bank
that accumulates in cycle ``c + 3``. Every counted event counts, including hits
on one bin in consecutive cycles and on both bins of one word. An event that
does not count changes nothing.

Frame control
~~~~~~~~~~~~~

Cycle 0 is the first cycle in which the core is out of reset (see `Resets`_).
In cycles 0 to 511 port B of all eight SRAMs writes zeros, to address ``n`` in
cycle ``n``. The block is *ready* from cycle 512.

A frame sync in cycle ``f`` is handled in cycle ``d = f + 2``. The frame
controller's new state holds from cycle ``d + 1``. The state is: whether a frame
is open, the accumulating bank (0 after reset), whether a drain is busy, the
number of the open frame, and the counters. The MODE bits used are those of the
core's copy of the configuration in cycle ``d``.

.. list-table:: Handling of a frame sync in cycle d
   :header-rows: 1

   * - Condition in cycle d
     - Action
   * - not ready
     - ignored, nothing counts
   * - drain busy
     - refused: STATUS.OVERRUN is set and OVERRUN_COUNT counts one
   * - frame open, ENABLE set
     - banks swap, a new frame opens, the old frame is drained
   * - frame open, ENABLE clear
     - banks swap, no frame is open, the old frame is drained
   * - no frame open, ENABLE set
     - a frame opens in the accumulating bank, nothing is drained
   * - no frame open, ENABLE clear
     - ignored

Frames are numbered from 0 after a core reset, and each frame takes the next
number when it opens. FRAME_COUNT reads the number of frames opened. A drain
sends the frame's histograms with MODE.RAW as it was in cycle ``d``.

The rows of the table are taken from the top, so a frame sync while a drain is
busy is refused even when no frame is open. A ``frame_sync`` held high for
several cycles is one frame sync in each of them.

A drain is busy from cycle ``d + 1``. The compressors may read the drained bank
from cycle ``d + 4``, so the last events of the old frame (the event of cycle
``f - 1`` is written at the end of cycle ``d + 2``) have landed. The drain ends
in the cycle ``e`` in which the sixteenth end of packet of the set is on the
link (it was granted in cycle ``e - 1``). The drain is no longer busy from
cycle ``e + 2``, and DRAIN_COUNT counts one in the same cycle.

The sequencer spaces frame syncs at least 2,500 cycles apart. A RAW set ends
well within that unless the packetizer returns its credits late (see `Drain
bound`_), so a frame sync is normally refused only after such a drain.

Block code
~~~~~~~~~~

Each zone becomes one packet. The first word is the header.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - zone (0 to 15)
   * - 5:4
     - block size: 0 for 8 bins, 1 for 16, 2 for 32
   * - 6
     - RAW
   * - 15:7
     - zero
   * - 31:16
     - frame number, bits 15:0

The code of the zone follows as a bit stream, packed into 32-bit words from
bit 0 upward. The first bit of the stream is bit 0 of the first code word. The
last word is padded with zeros.

The blocks of the zone are coded in order. The width ``w`` of a block is the
number of bits of its largest bin (0 for an empty block, at most 16). In RAW
mode every block has width 16. A block of width ``w > 0`` is coded as a 5-bit
tag equal to ``w``, followed by ``w`` planes of ``B`` bits. Plane ``p`` holds
bit ``p`` of each bin of the block, bin 0 at its bit 0, and plane 0 comes first.
Empty blocks (outside RAW mode) are coded as runs. A run of ``r`` empty blocks
(1 to 15) is the 5-bit tag ``16 + r``. A run ends at a block that is not empty,
at the end of the zone, or when it reaches 15 blocks. Tag 0 is not used. Every
field enters the stream with its bit 0 first.

A zone packet therefore holds at most
``1 + ceil(NB * (5 + 16 * B) / 32)`` words: 134 at 8 bins, 132 at 16 and 131 at
32.

Compressor timing
~~~~~~~~~~~~~~~~~

Each lane has one compressor. It reads the drained bank one word per cycle,
clears each word behind the read, collects blocks, codes them and packs the
code into 32-bit words for the lane's stream FIFO. The rules below fix its
cycle timing.

*Reads.* Blocks are numbered ``j = 0 .. 4 * NB - 1`` over the lane's four
zones in order, so block ``j`` holds words ``j * B/2`` to ``j * B/2 + B/2 - 1``
of the bank. A block is read in ``B/2`` consecutive cycles. The first read of
block ``j`` is issued in the first cycle ``r`` that satisfies all of:

- ``r >= d + 4``,
- no read of block ``j - 1`` is issued in cycle ``r``, and
- block slot ``j mod 3`` is free in cycle ``r``.

The compressor has three block slots. Block ``j`` holds slot ``j mod 3`` from
its first read to the last coder step that uses it, and the slot is free again
in the next cycle. The word read in cycle ``r`` is written with zeros through
port B at the end of cycle ``r + 1``, and it is in its slot from cycle ``r + 3``.
Block ``j`` is *loaded* from cycle ``L_j = r_last + 3``, where ``r_last`` is the
cycle of its last read.

*Coder steps.* The coder makes at most one step per cycle. A step in cycle
``t`` needs the stream FIFO to hold at most 14 words in cycle ``t``, and a step
that concerns block ``j``, including the run tag sent before it, needs block
``j`` loaded. The steps, in order, are:

- For each block ``j`` of the zone:

  - an empty block (not RAW): one step. The run count goes up by one. If it
    reaches 15, the step sends the run tag 31 and the count returns to 0.
  - any other block: if the run count is not 0, one step sends the run tag
    ``16 + count`` and the count returns to 0. Then the block's data units
    follow, one step each.

- At the end of the zone: if the run count is not 0, one step sends its run
  tag. Then one flush step follows if the packer holds any bits.

The last step that uses block ``j`` (its empty-block step or its last data
unit) frees its slot. The end-of-zone steps use no slot.

*Data units.* The planes of a block of width ``w`` form ``w * B`` bits, cut into
``G = ceil(w * B / 32)`` groups of 32 bits, the last one possibly shorter. In
the block's first data step the packer pointer ``p`` (below) decides the units:

- ``p <= 27``: ``G`` units, the first being the tag followed by group 0
  (up to 37 bits), then groups 1 to ``G - 1``.
- ``p > 27``: ``G + 1`` units, the tag alone (5 bits), then groups 0 to
  ``G - 1``.

*Packer.* The packer holds ``p`` bits (0 to 32) that have not left yet. In a
step with a unit of ``n`` bits, the unit is placed above the held bits, so the
packer has ``p + n`` bits. If that is 32 or more, the low 32 bits leave as one
word and ``p + n - 32`` bits stay. Otherwise all ``p + n`` bits stay. The rule
for the tag keeps ``p + n`` at 64 or less. An empty-block step that sends no
tag counts as a unit of 0 bits, so a packer that holds 32 bits sends them as a
word in that step. A flush step sends the held bits,
padded with zeros, as one word and leaves the packer empty. A step that leaves
the packer empty after the zone's last unit needs no flush step.

*Stream words.* A word that leaves the packer in cycle ``t`` is written into
the stream FIFO at the end of cycle ``t``. The zone's last word carries *last*.
The header is written together with the zone's first code word, ahead of it and
in the same cycle, and carries *first*. A zone's packet therefore enters the
FIFO only when its data are coded.

Stream FIFOs and scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a stream FIFO of 16 words of 34 bits (data, first, last) beside
its SRAMs. The scheduler, by the link port on the east edge, has a prefetch
buffer of 4 words for each lane. Words move from FIFO to prefetch buffer under
credits of their own:

- The FIFO side holds a transfer credit count, 4 after reset. In cycle ``t`` it
  may use the count plus a credit returned in that cycle. It sends the FIFO's
  head if the FIFO is not empty and a credit is available, and the credit is
  used.
- A word sent in cycle ``t`` is registered at the FIFO side, crosses to the
  prefetch buffer in cycle ``t + 1`` and is in the prefetch buffer from cycle
  ``t + 2``.
- A word that the scheduler takes from a prefetch buffer in cycle ``t`` returns
  a transfer credit to that lane in cycle ``t + 1``.

The scheduler serves the lanes in the fixed order 0, 1, 2, 3, one packet per
turn, so packets leave in zone order 0, 4, 8, 12, 1, 5, 9, 13, 2 and so on. It
never skips a lane. In cycle ``t`` the credits available are the credit count
plus a credit returned by the port in that cycle (a ``link_credit`` pulse in
cycle ``t - 1``). The scheduler grants a word in cycle ``t`` when:

- at least one credit is available,
- the prefetch buffer of the lane in turn holds a word, and
- a packet of that lane is under way, or the word at its head is a header.

A granted word is on ``link_data`` with ``link_valid`` in cycle ``t + 1``, with
``link_sop`` on the header and ``link_eop`` on the last word. When no word is
granted, ``link_valid``, ``link_sop``, ``link_eop`` and ``link_data`` are 0 in
the next cycle. A grant uses one credit. After the end of a packet the next lane
is in turn, and its header can be granted in the next cycle.

The credit count is 8 after reset. A return that would raise the available
credits above 8 with no grant in that cycle is dropped. It sets
STATUS.CREDIT_ERROR in the next cycle, except before the first word after a core
reset, so that credits that the packetizer still owes from before the reset are
dropped without an error.

A credit pulse in cycle ``c`` can therefore fund a word on the link in cycle
``c + 2``.

The link is idle inside a packet only while the compressor codes a zone more
slowly than the link takes it, since a zone's code leaves the SRAM at one word
of bins per cycle and no buffer here holds a whole packet. The testbench counts
these cycles.

Start threshold (second revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the second revision a header needs one more condition to be granted in
cycle ``t``. The credits available in cycle ``t`` (the credit count plus a
credit returned by the port in that cycle) must be at least the core's copy of
START_CREDITS in cycle ``t``. Words inside a packet are granted as in the base
revision, one credit each, so a packet that has started is never held. The
copy changes only when a configuration transfer lands (see `Configuration and
read-back`_), and from the next cycle on it is used at every header grant, not
only at frame syncs. A change while a packet is under way therefore counts from
the next packet's header.

The count is at most 8 and START_CREDITS at most 7, so a header never waits
with 8 credits held, and the drop rule above is unchanged. With the copy at 0
or 1 the condition adds nothing, because a grant needs one credit anyway.

The credit loop keeps its timing for every value of START_CREDITS. A credit
pulse in cycle ``c`` is in the port register in cycle ``c + 1``, counts in that
cycle's grant decision, and the word granted there is on the link in cycle
``c + 2``. For a header, the pulse that counts is the one that brings the
credits available to START_CREDITS, so a waiting header is granted in the first
cycle in which the credits available reach it and is on the link one cycle
later.

Let ``g`` be the cycle in which the last word of a packet is granted, after a
run of grants at one word per cycle, and let the packetizer return each credit
``D`` cycles after its word is on the link. The credits of the words granted in
cycles ``g - D`` to ``g`` have not come back in cycle ``g + 1``, so ``7 - D``
credits are available, and one more in each following cycle with no grant. If
the next header is ready, it is granted in cycle
``g + 1 + max(0, START_CREDITS - 7 + D)``. With ``D = 2``, as in the testbench:

.. list-table:: Start of the next packet after a packet sent at one word per cycle, credits returned after 2 cycles
   :header-rows: 1

   * - START_CREDITS
     - Credits available in ``g + 1``
     - Header granted in
     - Idle link cycles between the packets
   * - 0 to 5
     - 5
     - ``g + 1``
     - 0
   * - 6
     - 5
     - ``g + 2``
     - 1
   * - 7
     - 5
     - ``g + 3``
     - 2

While a header waits, the drain stays busy, so DRAIN_BUSY reads 1, DRAIN_COUNT
does not count, and a frame sync handled in that time is refused. STATUS has no
bit for the wait. If the credits available can never reach START_CREDITS, the
header waits until a lower value reaches the core's copy.

Drain bound
~~~~~~~~~~~

A frame set holds at most 16 packets of ``1 + ceil(NB * (5 + 16 * B) / 32)``
words:

.. list-table::
   :header-rows: 1

   * - B
     - Words per packet
     - Words per set
     - Margin to 2,200 cycles
   * - 8
     - 134
     - 2,144
     - 56
   * - 16
     - 132
     - 2,112
     - 88
   * - 32
     - 131
     - 2,096
     - 104

In RAW mode each compressor produces one word per cycle once its first block is
coded, so a RAW packet leaves with no idle cycle once it has started. This rate
needs three block slots. With two, the three-cycle read latency stalls the
reader at every second block, so two blocks take 18 cycles instead of 16, and
only the 20 words buffered for each lane (16 in the FIFO, 4 in the prefetch
buffer) keep most of that stall off the link.

The margin covers the start of the drain and the packet changes. By the rules
above the first header of a RAW set is on the link in cycle ``f + B/2 + 12``,
and the next lane's header is normally in its prefetch buffer when the
previous packet ends, so a packet change costs no cycle.

Drain cycles are the cycles ``f + 1`` to ``e`` in which at least one credit is
available (the count or a credit in the port register), so they equal
``e - f`` when the link is never starved. The testbench measures them in RAW
mode with each credit returned two cycles after its word. The reference
model's drain check (``make model-check``) gives these figures:

.. list-table:: Drain cycles of the reference model, credits returned after 2 cycles
   :header-rows: 1

   * - Frame set
     - B = 8
     - B = 16
     - B = 32
   * - RAW
     - 2,159
     - 2,131
     - 2,123
   * - width-16 blocks between empty blocks
     - 1,723
     - 1,654
     - 1,606
   * - mixed empty, sparse and full blocks
     - 555
     - 534
     - 553

In the second revision a set can also wait at each of its 15 packet changes.
The first header of a set finds 8 credits, because frame syncs are at least
2,500 cycles apart, so the previous set has ended and its credits have come
back long before. A RAW set runs at one word per cycle, so when the packetizer
returns each credit ``D`` cycles after its word (``D`` up to 6, for which
the 8 credits cover the round trip), each change waits
``max(0, START_CREDITS - 7 + D)`` cycles with credits held (see `Start
threshold (second revision)`_). These are drain cycles like any other cycle
with a credit available. With credits returned after 2 cycles, START_CREDITS
7 costs 2 cycles at each change and a set at most 30, START_CREDITS 6 costs 15
cycles a set, and 5 or less nothing. The same drain check, with START_CREDITS
7 written while the link is quiet, gives:

.. list-table:: Drain cycles of the reference model at START_CREDITS 7, credits returned after 2 cycles
   :header-rows: 1

   * - Frame set
     - B = 8
     - B = 16
     - B = 32
   * - RAW
     - 2,189
     - 2,161
     - 2,153
   * - width-16 blocks between empty blocks
     - 1,751
     - 1,678
     - 1,638
   * - margin of the RAW set to 2,200 cycles
     - 11
     - 39
     - 47

The two tables come from different frames of the drain check, whose random
events differ, and at 32 bins the width-16 set at START_CREDITS 7 holds two
more code words than the one at 0. Its 32 more cycles (1,638 against 1,606)
are those 2 words and 30 idle cycles between packets, 2 at each change, while
the 44 idle cycles inside packets are unchanged. A waiting header also stalls
the coders whose stream FIFOs are full, but those coders are ahead of the link,
so on the same set START_CREDITS 7 adds at most 2 cycles at each change and no
idle cycle inside a packet.

Each further cycle of return time adds up to 15 cycles to a set, so the
bound of 2,200 cycles does not hold at every START_CREDITS and return time in
the second revision. ``make drain-return-times`` runs the drain check's RAW
case with credits returned after 2 to 8 cycles, at START_CREDITS 0 and 2 to 7
(run r18). START_CREDITS 1 adds nothing to the grant rule, so it is not run.
The base revision's RAW set stays within the bound at every return time
measured, because a cycle without a credit does not count. In the second
revision a RAW set drains within 2,200 cycles up to these return times, where
8 means every return time measured:

.. list-table:: Longest credit return time, in cycles, at which a RAW set of the second revision drains within 2,200 cycles (2 to 8 measured)
   :header-rows: 1

   * - START_CREDITS
     - B = 8
     - B = 16
     - B = 32
   * - 0 to 2
     - 8
     - 8
     - 8
   * - 3
     - 6
     - 8
     - 8
   * - 4
     - 5
     - 8
     - 8
   * - 5
     - 4
     - 6
     - 8
   * - 6
     - 3
     - 5
     - 6
   * - 7
     - 2
     - 4
     - 5

The first miss at each size is 2,204 cycles (8 bins, START_CREDITS 7,
credits returned after 3 cycles), 2,206 (16 bins, START_CREDITS 7, after 5)
and 2,213 (32 bins, the block's size, START_CREDITS 7 after 6 or
START_CREDITS 6 after 7). The third revision's model gives the same figures.
The pending list of the sign-off configuration holds the miss.

Configuration and read-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers live in the ``pclk`` domain. MODE (and the clear bits of a STATUS
write) cross to the core as one held bus qualified by a toggle handshake. Reads
of core values (STATUS and the counters) request a snapshot over a second
handshake and hold ``apb_ready`` low until it arrives. The exact structure is
part of the port timing:

.. list-table:: Crossing registers
   :header-rows: 1

   * - Register
     - Domain
     - Function
   * - ``cfg_bus``, ``cfg_req``
     - pclk
     - held configuration (ENABLE, RAW, two clear bits, and START_CREDITS in
       the second revision) and its toggle
   * - ``cfg_pending``
     - pclk
     - a transfer is due; 1 after an APB reset and while the core is in reset
   * - ``cfg_req_sync`` (2 flops, 3 in the third revision), ``cfg_ack``
     - clk
     - synchronizer and toggle of the core side
   * - ``cfg_ack_sync`` (3 flops)
     - pclk
     - acknowledge synchronizer
   * - ``snap_req``
     - pclk
     - snapshot request toggle
   * - ``snap_req_sync`` (2 flops, 3 in the third revision), ``snap_ack``,
       ``snapshot``
     - clk
     - synchronizer, toggle and held snapshot of STATUS and the counters
   * - ``snap_ack_sync`` (3 flops)
     - pclk
     - acknowledge synchronizer
   * - ``core_reset_sync`` (2 flops)
     - pclk
     - the core's synchronized reset seen in pclk; both flops 0 after an APB
       reset
   * - ``apb_reset_sync`` (2 flops)
     - clk
     - the APB domain's synchronized reset seen in clk; both flops 0 after a
       core reset

The APB side starts a configuration transfer in a cycle in which ``cfg_pending``
is set, the core is not in reset as ``core_reset_sync`` shows, and
``cfg_ack_sync`` equals ``cfg_req``. It loads ``cfg_bus`` with MODE and the
pending clear bits, toggles ``cfg_req`` and clears ``cfg_pending`` and the
clear bits. A MODE write or a STATUS write sets ``cfg_pending``. A write in the
cycle in which a transfer starts sets ``cfg_pending`` again, so its value
follows in a transfer of its own. In every cycle
in which ``cfg_req_sync`` differs from ``cfg_ack``, the core loads its copy of
ENABLE and RAW from ``cfg_bus``, clears the STATUS bits that the bus names, and
copies ``cfg_req_sync`` into ``cfg_ack``. A sticky bit that is set in the same
cycle stays set.

In the second revision the core loads its copy of START_CREDITS from
``cfg_bus`` in the same cycle as ENABLE and RAW, and the scheduler uses it from
the next cycle. A START_CREDITS write takes this path:

.. list-table:: From a START_CREDITS write to its first use (second revision)
   :header-rows: 1

   * - Step
     - Clock
     - Cycle
   * - The MODE write starts, and MODE holds the new value from the next cycle
     - pclk
     - ``s``
   * - A transfer starts, loads ``cfg_bus`` and toggles ``cfg_req`` at the end
       of the cycle
     - pclk
     - ``s + 1``, or the first later cycle in which ``cfg_ack_sync`` equals
       ``cfg_req``
   * - ``cfg_req_sync`` differs from ``cfg_ack``, and the copy is loaded at the
       end of the cycle
     - clk
     - ``k``, which begins at the second ``clk`` edge after the toggle
   * - First header grant decided on the new value
     - clk
     - ``k + 1``

Cycle ``k + 1`` begins 16.7 to 25 ns after the ``pclk`` edge that toggles
``cfg_req``, or one ``clk`` period later if the first flop of ``cfg_req_sync``
resolves late. With no transfer under way, the new value is used from 36.7 to
53.3 ns after the end of cycle ``s``. A transfer that started in cycle ``s`` or
shortly before it must first be acknowledged, which takes the core's load and
the three flops of ``cfg_ack_sync``. The new value is then used at the latest
8 ``pclk`` cycles after the end of cycle ``s``. Grants up to cycle ``k`` are
decided on the old value. A header that waits in cycle ``k`` and meets the new
value in cycle ``k + 1`` is granted in ``k + 1`` and is on the link in
``k + 2``.

In the third revision ``cfg_req_sync`` has three flops, so cycle ``k`` begins
at the third ``clk`` edge after the toggle, one ``clk`` cycle later than above.
Every value that a configuration transfer carries (ENABLE, RAW, START_CREDITS
and the clear bits) lands one ``clk`` cycle later. The figures below assume
crossing wires that are short against a ``clk`` period. The worst cases count
the first flop of every synchronizer on the way as resolving one cycle late,
which also covers crossing delays up to the one-period bound of the
constraints.

.. list-table:: From the end of MODE write cycle ``s`` to the core's new copy
   :header-rows: 1

   * - Case
     - Base and second revision
     - Third revision
   * - No transfer under way, by the phase of ``clk`` against ``pclk``
     - 36.7 to 45 ns
     - 45 to 53.3 ns
   * - No transfer under way, first flop of ``cfg_req_sync`` late
     - up to 53.3 ns
     - up to 61.7 ns
   * - Transfer started in cycle ``s``, by phase
     - 100 to 125 ns
     - 125 to 133.3 ns
   * - Transfer started in cycle ``s``, every first flop late
     - up to 153.3 ns (8 ``pclk`` cycles)
     - up to 181.7 ns (10 ``pclk`` cycles)

A snapshot read toggles ``snap_req``. In every cycle in which ``snap_req_sync``
differs from ``snap_ack``, the core loads ``snapshot`` with STATUS and the
counters and copies ``snap_req_sync`` into ``snap_ack``. The APB side completes
the read in the cycle after ``snap_ack_sync`` equals ``snap_req``.

A read that starts in ``pclk`` cycle ``s`` toggles ``snap_req`` at edge
``s + 1``. The first flop of ``snap_req_sync`` takes the toggle at the next
``clk`` edge, 0 to 8.3 ns later. In the base and second revisions ``snap_ack``
toggles two ``clk`` periods after that, 16.7 to 25 ns after edge ``s + 1``. It
is taken at edge ``s + 2`` or ``s + 3`` by phase, and ``apb_ready`` is high in
cycle ``s + 5`` or ``s + 6``. At the nominal clocks about two of every five
consecutive start cycles give ``s + 5``. In the third revision ``snap_ack``
toggles 25 to 33.3 ns after edge ``s + 1``, at least 5 ns from any ``pclk``
edge. It is always taken at edge ``s + 3``, so ``apb_ready`` is high in cycle
``s + 6`` at every phase. With a late first flop in each of the two
synchronizers it is high in cycle ``s + 8`` at the latest, against ``s + 7`` in
the earlier revisions.

``cfg_bus`` and ``snapshot`` have no reset, so that a reset of one domain never
changes a value that the other domain may be loading. Each is loaded before it
is first used.

The acknowledge synchronizers have one flop more than ``core_reset_sync``. A
core reset clears ``cfg_ack`` and ``snap_ack`` at once, and this cannot reach
the APB side before the reset itself does. A read that sees the core reset and
the acknowledge in the same cycle ends with ``apb_slverr``, because the reset
takes priority.

In the base and second revisions the request synchronizers have as many flops
as ``apb_reset_sync``, which leaves the APB reset unordered against the
requests (see `Resets against the handshakes (third revision)`_). The third
revision gives each request synchronizer one flop more than
``apb_reset_sync``, as the acknowledge synchronizers already have against
``core_reset_sync``.

Resets
~~~~~~

Each domain has its own reset synchronizer, with asynchronous assertion and a
two-flop release. ``test_mode`` bypasses both, so that the tester controls the
resets directly. If ``rst_n`` is high at the end of cycle ``k`` and was low
before, cycle ``k + 2`` is the first cycle out of reset (cycle 0 above).

Each reset reaches the other domain only through a two-flop synchronizer, for
assertion as well as release, so no flop of one domain is reset asynchronously
by the other domain's reset.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it resets
     - What the other domain does
   * - ``rst_n``
     - 4 pclk cycles and 4 clk cycles (80 ns at the nominal clocks)
     - the whole core: SRAM contents are then zero-filled, the frame
       controller, counters, STATUS, the core's configuration copy, the
       compressors, FIFOs, scheduler and credits (8)
     - While ``core_reset_sync`` shows the reset, the APB side holds
       ``cfg_req``, ``snap_req`` and both acknowledge synchronizers at 0,
       sets ``cfg_pending`` and ends a waiting read with ``apb_slverr``.
       Accesses to core registers complete at once with ``apb_slverr``.
       MODE keeps its value and is sent again when the core leaves reset.
   * - ``presetn``
     - 4 pclk cycles and 4 clk cycles (80 ns at the nominal clocks)
     - MODE (to 0), the APB state, both request toggles, ``cfg_pending`` (to 1)
     - While ``apb_reset_sync`` shows the reset, the core holds ``cfg_ack``
       and ``snap_ack`` at 0, and both request synchronizers are flushed to 0
       by the request toggles, which the reset holds at 0. The core's
       configuration copy and the snapshot keep their values until the next
       transfer, which carries MODE as it stands when it starts (0 unless
       MODE was written after the release).

After either reset the core's copy of the configuration equals MODE again
within 8 pclk cycles of the later release. In the third revision this takes up
to 9 pclk cycles after an APB reset (161.7 ns from the rise of ``presetn``,
with every first flop late) and stays within 8 after a core reset.

The minimum low times are the same in every revision. During an APB reset
of 4 ``clk`` cycles both request synchronizers are flushed to 0, three flops
included, long before ``apb_reset_sync`` shows the release.

In the second revision ``presetn`` resets MODE.START_CREDITS to 0 with the rest
of MODE, and ``rst_n`` resets the core's copy to 0. After an APB reset alone
the scheduler keeps its old copy until the transfer that follows the reset
lands, and uses 0 from then on, for the rest of a set under way too. After a
core reset alone the copy is 0 until that transfer lands, within 8 pclk cycles
of the release. No packet can start so early, because a drain needs the
zero-fill of 512 cycles and two frame syncs, so the first packet after a core
reset always uses MODE's value. No port accepts a transfer while the
logic behind it is in reset: events and credit pulses are dropped during a core
reset, and ``apb_ready`` stays low during an APB reset. Note that a core reset
drops the packet under way. The packetizer must return every credit that it
still owes before the block sends its first word after the reset (those are
dropped without an error), and must drop an unfinished packet at the next start
of packet.

Resets against the handshakes (third revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset changes the toggles of its own domain at once. ``presetn`` clears
``cfg_req`` and ``snap_req``, and ``rst_n`` clears ``cfg_ack`` and
``snap_ack``. The other domain must see the reset no later than it sees that
change, or the change passes for a request or an acknowledge. The third
revision keeps this rule in both directions. No request that an APB reset
causes reaches the core before that reset does, and no acknowledge that a core
reset causes reaches the APB side before that reset does. This holds whichever
cycle each synchronizer's first flop resolves in, given that each resolves at
most one cycle late.

Let the first ``clk`` edge that can take the fall of ``presetn`` be edge
``E``. Each first flop takes the new value at ``E``, or at ``E + 1`` if it
resolves late. The core gates every load with ``apb_running``, which is the
last flop of ``apb_reset_sync``.

.. list-table:: APB reset against a request synchronizer, first cycle with the new value
   :header-rows: 1

   * - Reset first flop
     - Request first flop
     - ``apb_running`` 0
     - Request fall, 2 flops
     - Request fall, 3 flops (third revision)
   * - ``E``
     - ``E``
     - ``E + 1``
     - ``E + 1``
     - ``E + 2``
   * - ``E``
     - ``E + 1``
     - ``E + 1``
     - ``E + 2``
     - ``E + 3``
   * - ``E + 1``
     - ``E``
     - ``E + 2``
     - ``E + 1``, taken as a request
     - ``E + 2``
   * - ``E + 1``
     - ``E + 1``
     - ``E + 2``
     - ``E + 2``
     - ``E + 3``

With three flops a request fall never arrives before ``apb_running`` is 0, and
in the cycle in which ``apb_running`` is 0 the core loads nothing and clears
both acknowledges. With two flops the third row loads the held bus again
whenever ``cfg_ack`` is 1 at that point. The same rows hold for ``snap_req``.

The reverse direction already holds in every revision. With ``P`` the first
``pclk`` edge that can take the fall of ``rst_n``, ``core_reset_sync`` (two
flops) shows the reset from ``P + 1`` or ``P + 2``, and the fall of an
acknowledge reaches the last flop of its three-flop synchronizer from ``P + 2``
or ``P + 3``. The APB side starts a transfer and completes a read only while
``core_reset_sync`` shows the core running, so a fall that arrives in the same
cycle as the reset is not taken.

The argument needs the fall of the reset to reach its first flop less than one
period of the receiving clock after the fall of the toggle reaches its own.
The toggle falls after the reset, through the toggle's own flop, so in the
core this holds while the path from the APB reset synchronizer to
``apb_reset_sync`` is shorter than one ``clk`` period. On the APB side the
margin is a whole ``pclk`` period.

The tables give the outcome by phase. A phase is named by the request toggle
and the acknowledge toggle just before the reset.

.. list-table:: APB reset, by phase of each handshake (third revision)
   :header-rows: 1

   * - Request
     - Acknowledge
     - Phase
     - Configuration
     - Snapshot
   * - 0
     - 0
     - idle
     - nothing is loaded
     - nothing is taken
   * - 1
     - 0
     - request under way
     - the transfer lands once or not at all, with the values written before
       the reset. In the earlier revisions a transfer that lands may be
       loaded a second time
     - the snapshot is taken once or not at all, and no read returns it
   * - 1
     - 1
     - acknowledged
     - nothing is loaded. In the earlier revisions the bus may be loaded
       again and its clear bits applied again
     - nothing is taken. In the earlier revisions one more snapshot may be
       taken, which no read returns
   * - 0
     - 1
     - request under way
     - as for request 1 and acknowledge 0
     - as for request 1 and acknowledge 0

In every phase the core then holds both acknowledges at 0, and after the
release the first transfer carries MODE as it stands when it starts (0 unless
MODE was written after the release) and no clear bits, since a STATUS write
ends with ``apb_slverr`` until the APB side's ``core_reset_sync``, which the
APB reset clears, shows the core running again two ``pclk`` cycles after the
release. A STATUS clear
bit is therefore applied at most once for each write that set it.

.. list-table:: Core reset, by phase of each handshake (all revisions)
   :header-rows: 1

   * - Request
     - Acknowledge
     - Configuration
     - Snapshot
   * - 0
     - 0
     - a transfer that is due may start before the APB side sees the reset,
       and the core, in reset, never loads it
     - a read that starts before the APB side sees the reset ends with
       ``apb_slverr``
   * - 1
     - 0
     - no acknowledge comes
     - the waiting read ends with ``apb_slverr``
   * - 1
     - 1
     - the acknowledge falls, which holds back a new transfer
     - a read whose acknowledge is still on its way ends with the snapshot
       taken before the reset if the acknowledge arrives first, or with
       ``apb_slverr``
   * - 0
     - 1
     - the acknowledge falls, which would look like an acknowledge. It
       arrives no earlier than the reset, so no transfer starts on it
     - the waiting read ends with ``apb_slverr`` and never returns the
       previous snapshot

In every phase the APB side then clears both requests and sets ``cfg_pending``,
and MODE is sent again after the core leaves reset.

The change adds two ``clk`` flops and no gate. Neither flop has an enable, so
synthesis gives them no clock gate, as for the other synchronizer flops.

Structure
---------

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Clock
   * - Intake: port register, two transport registers
     - ``hdma_intake``
     - 4
     - clk
   * - Accumulator: read, forward, increment, write
     - ``hdma_accumulator``
     - 4
     - clk
   * - SRAM wrapper
     - ``hdma_sram``
     - 8
     - clk
   * - Lane: intake, accumulator, bank steering, compressor, FIFO
     - ``hdma_lane``
     - 4
     - clk
   * - Compressor: reader, block slots, coder, packer
     - ``hdma_compressor``, ``hdma_coder``, ``hdma_packer``
     - 4
     - clk
   * - Stream FIFO and transfer sender
     - ``hdma_stream_fifo``
     - 4
     - clk
   * - Frame controller: zero-fill, swap, drain, counters
     - ``hdma_frame_ctrl``
     - 1
     - clk
   * - Scheduler: prefetch buffers, credits, link registers
     - ``hdma_scheduler``, ``hdma_prefetch``
     - 1
     - clk
   * - Core side of the crossings, STATUS and snapshot
     - ``hdma_core_regs``
     - 1
     - clk
   * - APB registers and handshakes
     - ``hdma_apb_regs``
     - 1
     - pclk
   * - Reset synchronizer, two-flop synchronizer, clock gate
     - ``hdma_reset_sync``, ``hdma_sync``, ``hdma_clock_gate``
     - several
     - both

The instance names that the layout scripts query are ``u_lane0`` to
``u_lane3`` at the top, ``u_bank0`` and ``u_bank1`` (``hdma_sram``) in each
lane, and ``u_macro`` (``RM_IHPSG13_2P_512x32_c2_bm_bist``) in each wrapper.

Accumulator pipeline
~~~~~~~~~~~~~~~~~~~~

The intake registers an event at the north edge and carries it over two
transport registers to its lane, so the event of cycle ``c`` is in stage A1 in
cycle ``c + 3``. Frame sync takes the same number of stages, and the frame
controller's decision of cycle ``f + 2`` is registered with the bank bit, so an
event in the cycle of a frame sync counts in the new frame.

In A1 the word address ``{zone, bin[7:1]}`` drives port A of the accumulating
SRAM. In A2 the SRAM returns the word about 6.6 ns after the edge at the slow
corner, and it is captured in that SRAM's read register with no logic in front.
In A3 the half selected by ``bin[0]`` is incremented with saturation and written
through port B with the bit mask of that half, at the end of A3. A3 also keeps
the whole 32-bit word that it wrote.

The event two ahead writes at the same edge as this event's read, which the
SRAM does not resolve for any bit of the word, and the event one ahead writes
one edge later. The match is therefore on the word (bank, zone, ``bin[7:1]``),
and a matching A3 takes the whole word from the newer of those two writes. A
read whose word is written at the same edge is not issued, so no access ever
collides, and the SRAM wrapper asserts that no read and write meet on one
address at one edge. The match is computed in A2 from registered addresses, so
the loop inside one cycle is a 32-bit multiplexer, a 16-bit incrementer and the
saturation. Each event carries its bank bit, so writes after a swap land in the
old bank.

Timing budgets
~~~~~~~~~~~~~~

.. list-table:: Slow corner, 8.333 ns
   :header-rows: 1

   * - Path
     - Budget
   * - SRAM read
     - 6.74 ns access with 5% derate is 7.08 ns. With 0.25 ns uncertainty and
       0.1 ns setup, 0.9 ns is left. The read register sits at the DOUT pins,
       and the SRAM clock pins are scheduled 0.3 ns ahead of the register mean.
   * - SRAM inputs
     - Setup has about 5 ns to spare. DIN and BM hold is up to 1.03 ns at slow
       and 0.40 ns at fast, so address, mask and control are buffered for hold.
   * - Same-word forward (one cycle)
     - 32-bit multiplexer, 16-bit increment, saturation, about 3 ns
   * - Packer pointer (one cycle)
     - 6-bit add and compare, shifter select fanout, about 4 ns
   * - Credit and grant (one cycle)
     - local at the east edge, about 2 ns
   * - Ports
     - inputs go straight into port registers beside their pins, and outputs
       leave from registers beside their pins

130 MHz grade
~~~~~~~~~~~~~

The 130 MHz grade is the third revision's function at a core period of
7.692 ns, laid out afresh on the base's die and pins, so that either grade
takes the same place in the chip. Its functional constraints set the period,
and every other budget and target is the one above.

The SRAM read sets the grade's ceiling. At the slow corner the read data leaves
the SRAM 6.90 ns after its clock pin (6.57 ns with the 5% derate), and the
scan read register needs 0.33 ns of setup, so with 0.25 ns of uncertainty the
read has 7.692 - 0.25 - 6.90 - 0.33 = +0.21 ns at ideal clocks. A lead ``L``
of the SRAM clock pins adds to this, less about 0.19 ns of derate on the
longer SRAM branch (run r11, west banks). The lead counts in the 0.6 ns skew
over every ``clk`` sink, and the latest register arrives 0.18 ns after the
register mean (run r11), so ``L`` can reach 0.42 ns. The shortest period is
then 6.90 + 0.33 + 0.25 + 0.19 - 0.42 = 7.25 ns (138 MHz). Extraction moved
the SRAM pins and the latest register by up to 0.05 ns each against the
tree's estimate, so the grade's tree keeps the latest register at most 0.42 ns
behind the SRAM pins at that estimate. This gave leads of 0.23 to 0.25 ns on
the west banks and 0.34 to 0.39 ns on the east banks, which put the ceiling of
this layout at 7.44 ns (134 MHz). The grade keeps about 0.25 ns on the read.

The larger lead takes time from the paths into the SRAMs. The write data
(``B_DIN``), which comes from the accumulator's increment, keeps +0.92 ns at
the slow corner, and hold at the SRAM inputs, which hold repair covers, keeps
+0.09 ns at the fast corner (run r11). The coder's path from ``run_count`` to ``group_data`` is
the other long path (+0.20 ns in run r11). It needs the lane's block slots
beside the coder, so the grade's floorplan caps the density of the logic strip
under the SRAMs, except for a row along the SRAM pins that holds the read
registers.

Standby revision
~~~~~~~~~~~~~~~~

The standby revision is the third revision's function with ``clk`` stopped at
the root of the tree while the block rests, laid out afresh at 8.333 ns on the
base's die and pins. Every port trace is cycle-identical to the third
revision's, so everything said of the third revision holds for it, and only
the power at rest differs.

One clock gate, ``u_standby_gate``, stands beside the root of the tree at the
``clk`` pin, with its test enable on ``scan_en`` as for every other gate. Its
output, ``core_clk``, clocks every ``clk`` register of the block except the
always-on part, which stays on ``clk``:

.. list-table:: Always-on registers
   :header-rows: 1

   * - Registers
     - Bits
     - Why
   * - ``u_laneN.u_intake.port_valid``, ``port_zone``, ``port_bin``
     - 44
     - Event port registers. An event can come in any cycle.
   * - ``u_frame_ctrl.port_sync``
     - 1
     - Frame-sync port register.
   * - ``u_scheduler.credit_port``
     - 1
     - Credit port register.
   * - ``u_core_reset.release_stage``
     - 2
     - The core reset synchronizer. A synchronizer never sits behind the gate.
   * - ``u_core_regs`` (all)
     - 100
     - The core side of the register crossings: its synchronizers,
       acknowledges, configuration copy and snapshot. The unit stays whole.

The gate is open in every cycle at whose closing edge a register behind it
would change in the third revision. Its enable, ``standby_enable``, is the OR
of the terms below, each taken from a register or from the last stage of a
synchronizer. No port reaches it in functional mode.

.. list-table:: Terms of the standby enable
   :header-rows: 1

   * - Term
     - Opens the gate for
   * - ``~reset_n``
     - A held core reset. While ``rst_n`` is low the zero-fill writes every
       bank, so the gate stays open.
   * - ``cfg_due`` (``cfg_req_sync`` differs from ``cfg_ack``)
     - A configuration transfer, whose STATUS clear bits reach the frame
       controller and the scheduler in that cycle.
   * - each lane: ``port_valid``, ``transport_valid``, the A1 to A3 valid
       bits, the coder busy, a FIFO not empty, ``xfer_valid``, a bank read
       pending
     - An event on its way to the SRAM, a drain being coded and a stream
       being sent.
   * - frame controller: ``port_sync``, ``handle_sync``, zero-fill
       (``~status_ready``), the drain start delay, ``drain_start``,
       ``status_busy``
     - A frame sync, the zero-fill after reset, and a swap until its drain
       has started.
   * - scheduler: ``credit_port``, a prefetch head valid, ``xfer_credit``,
       ``link_valid``, ``set_done``
     - A returned credit, a packet being granted and sent, and the end of a
       drain.

A port register that captures at the end of cycle ``c`` opens the gate for
the edge that ends cycle ``c + 1``, which is where the first stage behind it
takes the value in every revision. An open frame without events is at rest,
since its state moves only on a frame sync. Some terms are implied by others
(``~reset_n`` by the zero-fill, a bank read pending by the A2 valid bit or the
coder, ``status_busy`` and ``set_done`` by the scheduler's terms). They stay in
so that each unit's term is complete on its own.

The gate first closes 515 cycles after ``rst_n`` rises (two synchronizer
cycles and the 512-cycle zero-fill), 5 cycles after the last event of a frame
without a drain, and in the cycle after a drain's ``set_done``. Reads of
STATUS and the counters use the snapshot handshake, which is always-on, and
leave the gate closed. In scan capture with ``test_mode`` set, ``reset_n``
follows the ``rst_n`` port, which then reaches the enable directly.

At rest the idle standard-cell power must be at most 0.855 mW, half the third
revision's 1.710 mW (run r09), and the power under the sustained workload at
most 3% above the third revision's 12.625 mW, both at the typical corner with
extracted parasitics and the bench's windows. The other targets are those of
the third revision.

Clocking
--------

``clk`` enters on the north edge just east of the SRAMs. A placed trunk of
large buffers about 500 um apart runs down the channel east of the SRAM rows,
with one tap for each lane band, and the SRAM branches leave from the band
taps. This keeps insertion delay near 2.2 ns against the 2.7 ns limit, where a
stock tree from the middle of the north edge would need about 3.1 ns. Skew is
at most 0.6 ns over every ``clk`` sink, SRAM clock pins included, and the tree
keeps to the fanout limit of 8.

``pclk`` clocks only the APB registers and handshakes in the south-east corner.
In scan shift the tester drives ``clk`` and ``pclk`` from one 25 MHz source, in
phase, so the shift constraints time them together.

Unit clock gates (``sg13g2_slgcp_1``, test enable on ``scan_en``) sit high in
the tree: each lane's accumulator pipeline, each compressor, each FIFO and the
scheduler. Synthesis adds register-level gates below them, so that at least 90%
of flops are gated. The SRAM clocks are gated while their bank is idle.

Each bank's SRAM branch starts at a bank clock gate beside the trunk, enabled
while either port of the bank is used, and runs about 350 um (east SRAM) or
1,050 um (west SRAM) as a chain of repeaters to the two port gates at the
SRAM. The chain is tuned so that the SRAM clock pins arrive 0.3 ns ahead of
the register mean at the slow corner (the 130 MHz grade aims at 0.4 ns, as its
section above derives). At the fast corner the lead is smaller
(0.13 to 0.19 ns in run r04). Because the bank gate sits at the root of the branch, the
whole chain stands still while its bank idles, which is most of the block's
life.

Floorplan
---------

The core is sized from the projected final cell area. The clock tree, hold
buffers and repair grow the scan-mapped netlist's cell area by a factor that
run r04 measured at 1.094 (1,009,855 um2 of final cells from 923,130 um2),
against the 18% first planned. The core area is
``(1,205,201 um2 of SRAM + 1.094 x scan-mapped cell area) / 0.54``, and the die
around it, which is the outline that the chip sees, is the 1.5:1 rectangle.

The final layout must use 54% of the core within 1 point. A 1% change in the
final cell area moves utilization by about 0.25 points, so the tolerance
covers growth factors from 1.05 to 1.13, while row and site rounding moves it
by less than 0.05 points.

Each lane is a horizontal band, lane 0 at the north. Its two SRAMs sit side by
side against the west edge, in R0, with their pins facing south onto a strip
that holds the read registers, the accumulator, the bank steering and the hold
buffers. East of its SRAMs the band holds the lane's compressor and stream FIFO.
The scheduler, the prefetch buffers and the link port registers sit along the
east edge in the middle bands, beside the link pins. The APB registers, reset
synchronizers and test control sit in the south-east corner beside the APB
pins. Room is left near the scheduler and the APB registers for a late change.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - ``ev_valid``, ``ev_zone``, ``ev_bin``, ``frame_sync`` east of the SRAMs,
       ``clk`` just east of the SRAMs
   * - East
     - ``link_data``, ``link_valid``, ``link_sop``, ``link_eop``,
       ``link_credit``, in the middle bands
   * - South
     - APB, ``pclk``, ``presetn``, ``rst_n``, scan and test ports
   * - West
     - none

Size
----

The compressor is the only unit whose size follows ``BLOCK_BINS``, through its
block slots and the plane selection. At the first synthesis (run r01) the
block had 19,392 cells at 8 bins, 22,772 at 16 and 29,359 at 32, against the
planned 31,000, so ``BLOCK_BINS`` is 32. At every size the drain bound holds
up to the credit return times given in `Drain bound`_.

The RTL is frozen at commit 4caee64 (run r04), with 30,031 synthesized cells
and 10,908 registers. Its outline at 54% utilization is a core of 2,485.92 by
1,648.08 um (4,096,995 um2) in a die of 2,506.08 by 1,670.76 um (4,187,058 um2,
1.5:1), and the final layout of run r05 uses 53.96% of the core. After freeze an RTL change needs a reason from a sign-off
report, a review or a failing test.

Power and test
--------------

The grid uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps. Metal5 straps cross each SRAM's Metal4 supply pins. The block's supply
pins are on TopMetal1, and nothing is drawn on TopMetal2, which belongs to the
chip. Signals route on Metal1 to Metal5. Static IR drop stays within 3% on each
rail.

Full scan uses eight chains of equal length within 1%, stitched by placement.
The ``pclk`` flops head chain 7, which continues into ``clk`` flops through a
lockup latch. In functional mode ``scan_en`` and ``test_mode`` are 0.

Idle means no events and no drain. Idle standard-cell power must be at most
15% of the power under the sustained workload, with at least 90% of flops
behind clock gates.
