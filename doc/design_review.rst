Queluz-HDMA design review
=========================

The plan was reviewed before any design work by readers who had no part in it
and who had only the requirements and the plan. Each worked concrete cases
through it and reported the faults that they could show. The plan was fixed as
the table says. Later changes to the architecture were reviewed the same way,
and their findings follow the first table.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bin 10 is hit in cycle t, another bin in t+1 and bin 11 (same SRAM
       word) in t+2. The third read meets the first write to that word at one
       edge. The SRAM does not resolve it, and a forward on the same bin alone
       misses it. The SRAM model returns the old word, so simulation alone
       would not show it.
     - high
     - Forward on the word (bank, zone, ``bin[7:1]``) and carry whole 32-bit
       words. A read whose word is written at the same edge is not issued. The
       SRAM wrapper asserts that no read and write meet on one address.
     - testbench run ``forward``, with the wrapper's assertion live
   * - R2
     - RAW zone at 16 bins. Each block offers a 37-bit unit and then seven
       32-bit units, so 5 bits are left per block. After six blocks the packer
       holds 30 bits and the next block offers 37, which is 67 bits in a
       64-bit window. The stream stops for good and every later frame sync is
       an overrun. Widths 1, 2, 2, 2 reach the same state.
     - high
     - When the packer pointer is above 27, the coder sends the tag alone.
     - testbench run ``packer``, model drain check
   * - R3
     - ``presetn`` falls just before the ``clk`` edge that loads the core's
       configuration copy. An asynchronous clear of the held bus inside the
       copy's setup window can leave a value that was never written.
       Likewise ``rst_n`` reached the APB state machine unsynchronized during
       a read.
     - medium
     - Each reset enters the other domain only through a two-flop
       synchronizer. Held configuration and snapshot registers change only on
       a handshake. The minimum reset lengths cover these stages.
     - testbench runs ``reset_core``, ``reset_apb``, ``reset_both``
   * - R4
     - ``clk`` in the middle of the north edge lies over lane 0's SRAMs. A
       stock tree reaches about 3.25 ns of insertion delay against 2.7 ns.
     - high
     - ``clk`` enters just east of the SRAMs, and a placed trunk runs down the
       channel east of the SRAM rows with one tap for each band.
     - the clock tree stage's own limits and the own skew and insertion
       check on every routed layout (run r03: 0.445 ns, 2.277 ns)
   * - R5
     - A core sized at 54% from the first synthesis reaches 57 to 61% after
       scan mapping, the clock tree, hold buffers and repair.
     - medium
     - Size the core from (SRAM area + 1.18 x scan-mapped cell area) / 0.54.
     - floorplan check on the placed design (run r02: 51.5%) and the own
       utilization check on the final one (run r03: 51.9%)
   * - R6
     - The late change adds three flops in each clock domain to existing
       clock-gate leaves. A leaf that already drives 8 sinks reaches 11, over
       the fanout limit of 8.
     - medium
     - The base tree keeps the leaves of the configuration registers and the
       scheduler's start logic at 5 sinks or fewer.
     - the clock tree stage, which stops on a late-change leaf of more than
       5 sinks and names those leaves in its report (run r03), and the late
       change's own sign-off run
   * - R7
     - An all-zero zone opened its packet with the header and left the link
       idle for about 130 cycles while the compressor read the zone.
     - medium
     - The header enters the stream FIFO together with the zone's first code
       word. Idle cycles inside a packet remain only while a compressor codes
       more slowly than the link takes the words, and the testbench counts
       them.
     - testbench run ``mixed``

Findings on later changes
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R8
     - RAW frame set with a double block buffer. A word read in cycle r is in
       its slot in r+3, and a slot is free only after its block's last coder
       step, so block j+2 starts to load only when block j is coded and two
       blocks take 18 cycles for 16 words. The 20 words buffered for each lane
       hide most of the stall, but RAW packets then have idle cycles inside
       them and the drain margin shrinks.
     - low
     - Three block slots per compressor, so that a RAW packet leaves at one
       word per cycle once started.
     - model drain check, testbench run ``workload``
   * - R9
     - ENABLE is 0 after the zero-fill and the TDCs send 1,000 hits to one
       bin. Nothing stops them, so the first histogram after ENABLE starts at
       1,000. Hits after a frame sync with ENABLE clear do the same.
     - high
     - An event counts only while a frame is open in its cycle, and the open
       bit travels with the event.
     - testbench run ``frame_sync``
   * - R10
     - After an odd number of snapshot reads both toggles are 1. A read sets
       the request to 0, then ``rst_n`` clears the acknowledge to 0, which
       matches. If the acknowledge reaches ``pclk`` one cycle before the core
       reset does, the read ends without an error and returns a stale
       snapshot.
     - medium
     - The acknowledge synchronizers have one flop more than the core reset
       synchronizer, and a read that sees both in one cycle ends with
       ``apb_slverr``.
     - testbench run ``reset_core`` (core reset in each cycle of a snapshot
       read)
   * - R11
     - The scheduler holds 3 credits when ``rst_n`` alone is pulsed. The count
       returns to 8, and the 5 credits that the packetizer still owes each set
       CREDIT_ERROR although it behaved correctly.
     - medium
     - Credit returns before the first word after a core reset are dropped
       without an error. The specification asks the packetizer to return
       owed credits before then and to drop an unfinished packet.
     - testbench run ``credits``

Bank clock gates
----------------

Run r04 put a clock gate at the root of each SRAM branch, beside the trunk,
to meet the idle power target. The change was reviewed in the same way,
against the sign-off reports of r04. Reads after an idle stretch,
back-to-back accesses, the zero-fill, a drain right after a frame sync, the
same-word forward, scan shift and capture, the late change, gate enable timing
at every corner, skew, insertion and the SRAM's own rules were worked through,
and no fault with a failing case was found. Two margins are thin and stay as
they are:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Case
     - Severity
     - Action
     - Covered by
   * - R12
     - The enable of a bank gate leaves an ``or2_1`` beside the SRAM and
       crosses about 1,000 um to the trunk, with 1.19 ns of slew at the gate.
       It is the worst setup path of the block, +0.477 ns at the slow corner
       with maximum RC.
     - low
     - None in the frozen layout. A buffer beside the OR gate would add
       margin, and the late change may add it as a data-net edit.
     - sign-off run r04 (slack)
   * - R13
     - The SRAM clock pins arrive 0.21 to 0.39 ns ahead of the register mean
       at the slow corner but only 0.13 to 0.19 ns at the fast corner, where
       SRAM input hold is checked.
     - low
     - The lead is specified at the slow corner. Hold at the SRAM inputs is
       +0.24 ns or more at every corner.
     - sign-off run r04 (slack, hold)


Routed design at freeze
-----------------------

The routed base of run r04 was read against the requirements, without running
a flow, and each finding was fixed or answered in run r05.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A
     - The core was sized with a cell growth of 1.18 where the layout grew by
       1.094, so r04 used 52.0% of its core and its die of 4,355,598 um2 was
       about 4% over the outline that 54% gives. The utilization check held
       54% only as a ceiling and passed. The die was 1.492:1 because the
       core was held to 1.5:1.
     - high
     - The growth is now r04's measured 1.094 and the floorplan solves for a
       1.5:1 die: core 2,485.92 by 1,648.08 um, die 2,506.08 by 1,670.76 um
       (4,187,058 um2). The utilization check is two-sided, 54% within 1
       point, and fails on r04's layout (51.95%).
     - run r05, own check ``utilization`` (53.96%), sign-off goal
       ``die_area_um2``, case ``own_utilization_removed_cells``
   * - B
     - 23 of 30 mutants caught against a bar of 26, the seven survivors argued
       only by the testbench's own authors.
     - high
     - See the mutant row of ``signoff/pending`` and run r05's record for
       the independent attempt and its result.
     - run r05, sign-off ``mutants``
   * - C
     - The worst setup path was a bank gate's enable, driven by an ``or2_1``
       over about 1,000 um to the trunk at 1.17 ns of slew (+0.477 ns).
     - medium
     - The clock tree stage puts a kept ``sg13g2_buf_8`` beside the OR gate
       to drive the wire. The enable now has 0.07 ns of slew at the gate, and
       the worst such path is +1.18 ns.
     - run r05, flow report through the bank gate enables, sign-off
       ``slack``
   * - D
     - The flow timed the slow corner at nominal RC and sign-off at its
       maximum RC, so repair saw +0.76 ns where sign-off saw +0.477 ns on one
       path.
     - medium
     - The routed stages read the extracted wires at sign-off's capacitance
       for each corner (1.12 and 0.88 times nominal) and at the LEF's via
       resistances. Repair before routing, on estimates, aims 0.3 ns above
       zero, the gap that r04 showed.
     - run r05: flow +0.58 ns, sign-off +0.671 ns; runs table
   * - E
     - Sign-off fed the grid over the whole length of every TopMetal1 pin, so
       the 0.047% of r04 measured only the stacked vias.
     - medium
     - Sign-off feeds each rail at the crossings with the chip's assumed
       TopMetal2 straps (integration notes). The block's share is 1% of the
       3%. The locked limits already set ``ir_drop_pct`` to 3, and sign-off
       refuses a second value for it, so an own check holds each rail to 1%.
     - run r05: 0.052% on ``VDD``, 0.060% on ``VSS``; own check ``ir-share``
   * - F
     - About the east quarter of the core held no logic while the link and
       credit pins sit on the east edge.
     - low
     - A placement region holds the link port registers and the credit port
       register within 60 um of the east edge beside their pins. The
       scheduler and prefetch buffers land between x 2,120 and 2,360 um, by
       the stream FIFOs. ``link_valid`` leaves 2.862 ns after its clock at
       the slow corner (2.961 ns in r04), and the credit-to-grant loop has
       +4.43 ns.
     - run r05, views read-back, own check ``loops``

Late change
-----------

The second revision's change (START_CREDITS) was reviewed before its layout
by a reader who had no part in it and had only the requirements and the
changed specification. The findings and their answers:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - At START_CREDITS 7 each packet change waits for the credits in
       flight. With credits returned 3 cycles after their word a RAW set at
       8 bins counts 2,204 drain cycles, and with one credit every 2 cycles
       a set at 32 bins counts 2,303, over the bound of 2,200 that the base
       revision meets on the same traffic.
     - high
     - None in the RTL, since the wait is the threshold rule itself. The
       specification counts the waits as drain cycles, as the base revision
       counts every cycle with a credit available, and gives the return
       times at which the bound is missed. The miss stands in the pending
       list (see V2 below).
     - ``make drain-return-times``, run r18; model drain check at
       START_CREDITS 7; second revision's bench
   * - E2
     - At START_CREDITS 7, a packetizer that frees the space of a packet's
       last two words only when the next header arrives leaves the block
       with 6 credits. The header waits for a seventh and the packetizer
       for the header, so the set never ends and every frame sync is
       refused.
     - medium
     - The interface requires the packetizer to return every credit without
       waiting for a later word, states that holding back more than
       ``8 - START_CREDITS`` stops the link, and names lowering
       START_CREDITS as the way out.
     - interface, Start threshold; second revision's bench (credits withheld
       and returned)
   * - E3
     - ``presetn`` falls just after a configuration transfer starts. The
       request toggle and the reset reach the core through two-flop
       synchronizers of equal length, so the transfer may still land. With
       ``cfg_req`` and ``cfg_ack`` both 1, the reset's fall of ``cfg_req``
       can also look like a request, and the core loads the last bus again,
       which applies its STATUS clear bits again. Both revisions.
     - medium
     - None in the frozen RTL of the base and second revisions, where the
       interface states both outcomes. The third revision puts a third flop
       in each request synchronizer, so that no request that an APB reset
       causes reaches the core before that reset (findings T1 to T5).
     - register crossing test (``make cdc-test-expect``): with a synchronizer
       model whose first stage resolves one edge late at random, the second
       revision loses a sticky bit in every seed and the third passes
   * - E4
     - At START_CREDITS 7, a credit returned while the held count is below
       the threshold funds no header within 3 cycles.
     - medium
     - None needed: holding the header is the change's purpose. The
       interface states that the 3-cycle bound covers words inside a packet
       and headers whose credits already reach the threshold.
     - second revision's bench (credit-to-grant bound at every threshold)
   * - E5
     - One drain figure of the model at START_CREDITS 7 (width-16 blocks
       between empty blocks, 32 bins) rises by 32 cycles, where 15 packet
       changes of at most 2 cycles allow 30.
     - low
     - None needed, since the model grants headers as the RTL does. The two
       rows come from different frames, and the set at START_CREDITS 7 holds
       two more code words (zones 2 and 15 end on a width-1 block from events
       at the frame boundary). The other 30 cycles are the waits, 2 at each
       change, and the coders that they stall behind full stream FIFOs add no
       idle cycle inside a packet (specification, Drain bound).
     - model drain check, cases full and full7 (idle cycles between and
       inside packets)
   * - E6
     - The change needs 9 flops (3 in MODE, 3 in the held bus, 3 in the
       core's copy), not the 6 that the plan allowed for, so one chain
       would grow by 9 where the plan allows 6.
     - low
     - All 9 join chain 7, the one chain that holds both clocks, the 6
       ``pclk`` flops ahead of its lockup latch. It grows from 1,363 to
       1,372 flops, 0.66% over the shortest chain, within the 1% that the
       requirements set. The plan's bound of 6 assumed 6 flops. The flops
       join the configuration leaves that the base tree keeps at 5 sinks or
       fewer, which then drive 6 and 7.
     - ECO stage report, own scan check and sign-off of the second revision
   * - E7
     - At START_CREDITS 0 with no credit held, the wording "at least
       START_CREDITS" put a waiting header on the link, which needs a credit.
       The threshold that counts is the core's copy, which lags MODE.
     - low
     - The interface says "at least the core's copy of START_CREDITS, and at
       least 1", and gives the lag.
     - interface, Start threshold
   * - E8
     - A STATUS read can complete in ``s + 7`` when a synchronizer's first
       stage resolves late, where the interface gave ``s + 5`` or ``s + 6``.
     - low
     - The interface gives ``s + 7`` for that case.
     - interface, APB transfers
   * - E9
     - A base driver that writes MODE with ones above bit 1 sets
       START_CREDITS in the second revision.
     - low
     - The interface says that bits without a field must be written 0, and
       gives a read-back that tells the revisions apart.
     - interface, Registers

Both revisions at release 1.0
-----------------------------

Both revisions (runs r05 and r06, and a clean-checkout sign-off of both) were
read against the requirements before release 1.0, without running a flow. The
findings and what answers each:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G
     - The seven base survivors of the mutant check (3, 15, 19, 20, 26, 29,
       30) and the second revision's eighth (17) were argued unobservable by
       reasoning only. Neither the check's own proof at a longer time-out nor
       a property check had been tried.
     - high
     - The check at patience 100 decided nothing, because its proofs still
       stop at 20 s of CPU. A property check of each survivor's unit against
       the unit as designed, under the specification's assumptions only,
       proved all nine (98 of the control draw too), so the bench gains no
       test. The scores stay 23 and 22 of 30, open in the pending list with
       each survivor's proof as its reason.
     - run r07; ``make mutant-proofs``
   * - H
     - The pending list held a row for the block's 1% share of the IR limit,
       marked as a fault of sign-off. Included configuration files cannot
       override one another by design, and sign-off holds each rail to the
       specification's 3%, which passes.
     - low
     - The row is removed. The 1% share is the project's own budget from the
       integration notes, held by own check ``ir-share``, which the README's
       targets table names.
     - own check ``ir-share``
   * - I
     - The second revision's X check simulated the base RTL for its RTL half,
       against the second revision's netlist.
     - low
     - The check takes the revision's design file. A case that leaves MODE's
       read-back bits unknown in the changed RTL, a line the base lacks, is
       caught (unknown ``apb_rdata`` at 4,763 ns) and was passed while the
       check read the base RTL.
     - ``make eco-checks`` (``eco-cases``)
   * - J
     - A drain figure of the model at START_CREDITS 7 rose by 32 cycles where
       15 packet changes of 2 cycles allow 30 (E5).
     - low
     - Traced: 30 cycles are the header waits, 2 at each change, and 2 are
       code words, since the two figures come from different frames. On the
       same set the threshold adds exactly 30 at 32 bins. The specification
       says so under Drain bound, and the model is unchanged.
     - model drain check, cases ``full`` and ``full7``
   * - K
     - The timing models left out scan shift, so the chip could not time
       ``scan_in`` and ``scan_out`` against the block, and left the block's
       derate out of clock-to-output.
     - low
     - Each revision has a shift model for each corner, written in a session
       of its own and compared port by port with the block's own shift
       timing (within 3 ps on outputs). The integration notes give the
       instance derate that the chip applies to the clock-to-output arcs, and
       the comparison, which now prints each output's clock-to-output delay,
       fails without it (0.151 ns on ``link_valid`` at slow).
     - ``make views-cases``, ``make views-compare-cases``

Third revision
--------------

The third revision's change (a third flop in the core's request
synchronizers) was reviewed before its layout by a reader who had no part in
it, with the changed specification, the patch and the register crossing test.
The RTL change held in every case worked through: both handshakes, both toggle
directions, every phase, either first stage late, and the core reset against
the acknowledges. The findings were in the text and in the test's bounds.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The register crossing test held the third revision's core copy to 8
       ``pclk`` cycles after the later reset release, where the specification
       gives 9 after an APB reset (161.7 ns). Seeds 20, 61 and 107 fail at 8,
       so the pass on seeds 1 to 4 was luck of the seeds.
     - medium
     - The third revision is tested against its own bounds: reads ready in
       ``s + 6`` to ``s + 8`` and the copy within 9 ``pclk`` cycles. Seeds
       20, 61 and 107 pass at 9, and the test runs 16 seeds.
     - ``make cdc-test-expect``
   * - T2
     - A MODE write that starts in the first ``pclk`` cycle after an APB reset
       is carried by the first transfer after the reset, since the APB side's
       ``core_reset_sync`` holds transfers back for two more cycles. The text
       said that transfer carries MODE = 0.
     - low
     - The specification (Resets, and Resets against the handshakes) and the
       interface say that the transfer carries MODE as it stands when it
       starts, and no clear bits.
     - specification, Resets; interface, Where requests meet in the third
       revision and the ordered base
   * - T3
     - A MODE write that starts in the cycle in which a transfer starts waits
       for the acknowledge, which now comes up to one ``pclk`` cycle later:
       125.2 to 133.3 ns against 100.2 to 125.0 ns, 25 ns later at 16 of 42
       clock phases. The introductions said "one ``clk`` cycle later".
     - low
     - Both introductions give one ``clk`` cycle with no transfer under way
       and up to one ``pclk`` and one ``clk`` cycle when the write waits.
     - specification and interface, introductions and transfer timing
   * - T4
     - The Resets table said that the core holds both request synchronizers
       at 0 during an APB reset. The RTL flushes them with the toggles, which
       the reset holds at 0, and the model clears them. Nothing differs at a
       port.
     - low
     - The table says "flushed to 0 by the request toggles".
     - specification, Resets
   * - T5
     - Row E3 still said that the fix is left to a later revision and that
       the fault is not reachable in simulation.
     - low
     - E3 names the third revision and the register crossing test, in which
       the second revision fails in every seed.
     - this table


Releases 1.0 and 1.1, and the 130 MHz grade
-------------------------------------------

The three revisions (runs r07 to r10 and the release records) were read
against the requirements, without running a flow. The grade's coder patch,
tried and not landed (run r11), was read apart from its writing.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L
     - Every mutant row of the pending list rests on the survivors' property
       checks, which ``make test`` did not run, so a change to a proved unit
       would leave a reason that nothing checks.
     - medium
     - ``make test`` runs ``make mutant-proofs``, which first holds the
       130 MHz grade's RTL equal to the third revision's, file for file, so
       that the third revision's proofs stand for the grade. A changed file
       fails it (case ``sources_changed_coder``). The grade's own mutant draw
       cannot run while the locked bench fails one run at 7.692 ns
       (``signoff/pending``).
     - ``make test``, ``make mutant-proofs``
   * - M
     - The README held 167 lines, with the history of every release and a
       table of 25 commands.
     - low
     - The README keeps the design, the picture, the targets, what is open,
       how to build and sign off, and where the documents are. The release
       records in ``runs/`` hold the history.
     - README
   * - N
     - Since the third revision ``config_leaf_1`` holds eight sinks, the
       fanout limit, and no other leaf was reserved, so a later change that
       needs a flop has no place on the released trees.
     - low
     - The grade's tree keeps named leaves of 5 sinks at most in each lane,
       the scheduler and both register files. The integration notes list
       them with their free sinks. The released trees stay as they are.
     - run r11; integration notes, Free clock sinks for later changes
   * - P1
     - The grade's coder patch (both outcomes of the step fetched, the step
       choosing between them) changes no output: no worked case differs, and
       a property check proved it equal to the released coder at 8, 16 and
       32 bins. But ``run_count`` still reaches the duplicated multiplexer's
       select through the cursor's advance, the multiplexer doubles (6,223
       more cells), and its function read two module signals that it should
       take as arguments.
     - medium
     - Not landed. The grade closes the coder paths by placement instead
       (the logic strip's density capped), with the RTL unchanged.
     - run r11


Release 1.2 and the standby revision's plan
-------------------------------------------

Release 1.2 (runs r11 and r12) was read against the requirements, without
running a flow. The plan of the standby revision (specification, Standby
revision) was then read by reviewers who had no part in it and who had the
requirements, the whole plan and the released specification. They worked the
wake sources, resets, scan and budgets through it and found the wake rule
sound: no register behind the gate changes while its enable is low.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O
     - The third revision's bench patch checked the MODE transfer timing
       against windows typed in ns for 8.333 ns (45.0 to 53.35 ns). At
       7.692 ns the bench's own stimulus landed the copy at 43.691 ns, as the
       interface states in cycles, and the check failed, so the grade's bench,
       gate simulations, coverage and mutants stood pending.
     - medium
     - The windows are taken from the core period, at 8.333 ns no wider than
       before but for 1 ps at the bottom, with nothing else in the patch
       changed.
     - run r13: the grade's bench, coverage and both netlists pass at
       7.692 ns, mutants 23 of 30
   * - P
     - ``make test`` ran 19 steps one after another in 58 minutes on a
       15-core machine, against the 20-minute aim, and a fifth design would
       add more.
     - medium
     - The landing checks run side by side, each at a pinned thread count,
       as soon as their prerequisites have passed, within the machine's
       cores. The checksum stamps that parallel steps share are written under
       names of their own.
     - run r16: ``make test`` in a clean clone, 29 steps in 28 minutes
   * - Q
     - No released layout holds a spare cell, so no later fix can be made in
       metal alone.
     - low
     - The standby layout keeps 302 spare cells in eight groups, with tied
       inputs, and two spare scan flops in each region, as its plan states.
     - run r15; integration notes, Spare cells
   * - S1
     - The idle estimate left out the always-on branch. On the third
       revision's 1.710 mW a gated root leaves about 0.56 mW, and a branch of
       repeaters to sinks up to 2,300 um from the pin adds 0.25 to 0.4 mW, so
       idle would come to 0.81 to 0.96 mW against the 0.80 mW first planned,
       and load would rise 2.0 to 3.2% against a 2% cap.
     - high
     - The branch is counted, with a shared stem of delay cells: idle about
       0.7 to 0.8 mW. The targets are idle at most 0.855 mW and load at most
       3% above the third revision's. The breakdown of the third revision
       was measured first, and an own check holds both figures.
     - ``make power-breakdown`` on the third revision (run r14); the
       standby layout at 0.810 mW idle and 12.941 mW load (run r16),
       ``make standby-power`` and its bad case
   * - S2
     - Moving the core's synchronizers to the free clock and leaving the
       acknowledges, copy and snapshot behind the gate splits
       ``hdma_core_regs``. The crossing testbench instantiates that unit with
       one clock and reads its synchronizer and ``apb_running`` by name, so
       every seed fails or the bench does not elaborate.
     - medium
     - ``hdma_core_regs`` stays whole on the free clock. It gains one output,
       ``cfg_due``, the compare of ``cfg_req_sync`` with ``cfg_ack``.
     - crossing testbench on the standby's core registers, 16 seeds
   * - S3
     - A "reset being released" or "handshake in flight" term can only be
       read from an inner synchronizer stage, and a second load there fails
       the crossings check.
     - medium
     - Every term comes from a register or a synchronizer's last stage:
       ``reset_n``, ``cfg_req_sync`` against ``cfg_ack``, and the activity
       terms.
     - patch review (below), crossings check of the standby's sign-off run
   * - S4
     - Spare scan flops kept off the chains fail the floorplan check
       ("scan flops are on no chain"), and full scan is broken.
     - medium
     - Spare flops are stitched into the chains beside them, D tied, inside
       the 1% balance.
     - run r15: 8 chains of 1,366 to 1,367 flops with the 14 spare flops,
       floorplan check and own scan check pass
   * - S5
     - Two spare flops on a reserved leaf of five make seven, and the tree
       stage stops on a reserved leaf over five. Behind the gate the core
       registers' spares could not take the kind of change that region has
       needed, a synchronizer flop.
     - medium
     - Each region's spare flops get a leaf of their own, the core
       registers' on the always-on branch.
     - run r15: seven spare leaves of 2 sinks each, the reserved leaves at
       5 sinks or fewer

The lesser points are in the plan. The gate adds about 0.3 ns of insertion,
so it stands beside the root buffer. The two branches share only the root, so
5% OCV counts on every path between them and hold is repaired at the fast
corner. The own clock check and the tree stage's trunk check follow the gate
and the delay cells. The lockstep test compares the SRAM pins as well as the
registers. A spare group stands beside the root gate for a later wake term.
In scan capture the test-mode reset bypass puts the ``rst_n`` port on the
enable, which the specification states.

Standby RTL
-----------

The standby patch (``standby/clock_stop.patch``) was read before any layout
by a reviewer who had no part in it, with the plan, the specification and the
interface. Each wake source in the first four cycles after the gate closes
and after a long rest, each reset alone and both together with the gate
closed, a frame sync refused during a drain, the zero-fill, the last word of
a drain, a credit beyond eight, START_CREDITS with credits returning while
the gate is closed, scan shift and capture, and the enable path's shape were
worked through, and cases were simulated with both revisions side by side
(about 89,000 cycles, no register, SRAM pin or port apart). No fault with a
failing case was found.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Finding
     - Severity
     - Fix or answer
     - Covered by
   * - U1
     - Four terms are implied by others (``~reset_n`` by the zero-fill, a
       bank read pending by the A2 valid bit or the coder, ``status_busy``
       and ``set_done`` by the scheduler's terms). They lengthen the enable's
       OR tree.
     - low
     - Kept, so that each unit's term is complete on its own. Of the 27
       terms, 15 are caught by a test when removed alone and 2 are proved
       implied (a bank read pending only under the lane's assertion that no
       drain starts on a busy compressor). The other 10, all of the drain,
       are neither: the property check that would decide them gave no answer
       in 45 minutes.
     - run r14, Enable terms; ``make standby-term-proofs``
   * - U2
     - A comment in the frame controller said that an open frame's state
       moves on an event. Events never change the frame state.
     - low
     - Comment corrected.
     - ``standby/clock_stop.patch``
   * - U3
     - The design assertions of the lanes, FIFOs and scheduler now sample on
       the gated clock.
     - low
     - Nothing that they watch changes while the gate is closed, so nothing
       is lost.
     - reasoning only
   * - U4
     - The enable ORs about 75 register bits from all four bands, the east
       edge and the south-east corner into a gate clocked near the root, up
       to about 2,300 um away.
     - low
     - Timed at the tree stage against the gate's early clock.
     - run r16: setup +1.22 ns, hold +1.52 ns

Release 1.3
-----------

Release 1.3 (run r17) and the scripts of the project's main were read against
the requirements, without running a flow. Each finding and its fix:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - In the base revision a host clears OVERRUN, the core acknowledges,
       and a refused frame sync sets OVERRUN again. ``presetn`` then falls,
       and the first flop of the core's request synchronizer takes the fall
       of ``cfg_req`` one edge before the APB reset's synchronizer resolves.
       The core loads the bus once more and clears OVERRUN, which reads 0
       after the reset. The snapshot handshake races the same way. The
       second revision has the same RTL, and both were offered for
       placement.
     - medium
     - The ordered base: the third revision's request synchronizers on the
       base, as a scripted change of 2 flops on the base's routed layout.
       The ordered base and the third revision ship, and the base and the
       second revision do not.
     - ``make cdc-test-expect``: base and second FAIL, ordered base and
       third PASS in 16 seeds each; run r18
   * - V2
     - At START_CREDITS 7 with credits returned after 3 cycles, a RAW set
       at 8 bins ends in cycle ``f + 2,204``, and at 32 bins after 6 cycles
       in ``f + 2,213``, with a credit available in every cycle. The
       specification left the waits for START_CREDITS out of the count, so
       the bound seemed to hold.
     - medium
     - The count is every cycle with a credit available in every revision.
       The return times at which the second and third revisions miss the
       bound are given in the specification, the README and the pending
       list.
     - ``make drain-return-times``, run r18
   * - V3
     - The unread-input waiver of every sign-off configuration named every
       bit of ``apb_wdata``, so an ECO that cut ``apb_wdata[0]`` off its port
       would not be reported.
     - low
     - The waiver names ``apb_wdata[31:2]`` in the base and the ordered base
       and ``apb_wdata[31:5]`` in the others, bit by bit.
     - sign-off structure check, run r18
   * - V4
     - ``make cdc-test-expect`` built only the second revision's sources and
       skipped the third revision where its sources were missing, so on a
       clean checkout it passed without testing a shipped revision.
     - low
     - The target makes the sources of every revision that it tests, and a
       revision without sources fails.
     - ``make cdc-test-expect``, run r18
