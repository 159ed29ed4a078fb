r07: the mutant survivors put to proof
======================================

Both revisions missed the mutant bar (26 of 30) with survivors that were
argued unobservable by reasoning over the RTL. This run tried two kinds of
proof on each survivor: the sign-off mutant check itself at a longer
time-out, and a property check of the survivor's unit against the unit as
designed.

Mutant check at patience 100
----------------------------

The check took 1,266 to 2,348 s inside whole runs at patience 1 (runs r05,
r06 and the release runs of 1.0). Its proofs stop at about 20 s of CPU, so
patience 100 would give each survivor's proof about 2,000 s, and the eight
proofs on 8 cores would at most double the check. The check was run once on
each revision, ``--only mutants`` with ``-j 6``, from a copy of each
configuration with ``patience = 100`` added, and its own ``--out``.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 401 s      (base)
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
   OPEN  mutants      1 of 2 items passed, 417 s      (second revision)
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

The draw, the verdicts and the survivors were those of patience 1. The proof
command lines of the survivors still read ``prlimit --cpu=20`` (and
``--cpu=24`` for the set-aside analysis), as at patience 1, and their logs
end without an answer. Patience does not reach these proofs, so the setting
decided nothing and was not kept.

.. list-table:: Survivors at patience 100
   :header-rows: 1

   * - Mutant
     - Revision
     - Change
     - Check's proof
   * - 3
     - both
     - ``u_lane2.u_intake.transport_valid`` without its reset
     - undecided at 20 s of CPU
   * - 15
     - both
     - ``u_apb_regs.u_cfg_ack_sync.stage`` without its reset
     - undecided at 20 s of CPU
   * - 17
     - second
     - bit 12 of ``u_lane1.u_compressor.level`` stuck at 1
     - undecided at 20 s of CPU
   * - 19
     - both
     - ``u_lane0.u_compressor.u_coder.cursor_width`` without its reset
     - undecided at 20 s of CPU
   * - 20, 29
     - both
     - ``u_lane0`` and ``u_lane3`` coder ``block`` without its reset
     - undecided at 20 s of CPU
   * - 26
     - both
     - ``u_lane2.u_stream_fifo.push_first`` stuck at 1 in the even write
     - undecided at 20 s of CPU
   * - 30
     - both
     - ``u_lane3.u_compressor.u_coder.zone_final`` stuck at 0
     - undecided at 20 s of CPU
   * - 98 (control draw)
     - both
     - ``u_lane3.u_stream_fifo.xfer_valid`` without its reset
     - undecided at 20 s of CPU

Property checks
---------------

``make mutant-proofs`` (``formal/mutants/README.rst``) builds each survivor's
unit with the mutation beside the unit as designed, drives both with the same
inputs and compares every output at every step, under the specification's
assumptions only. Where a unit's inputs are bound by the unit that drives them,
the check moves up to the enclosing unit. A lost reset is the register with
its reset pins cut, still clocked by its own logic.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Unit checked
     - Assumptions (specification section)
     - Engine
     - Verdict
   * - 3
     - lane pipeline: clock gate, intake, accumulator
     - reset at power-up, held 4 clk edges (Resets); scan off (Power and
       test)
     - k-induction, depth 6
     - proved
   * - 15
     - register crossings: both reset synchronizers, APB and core registers
     - both resets at power-up, each 4 clk and 4 pclk edges (Resets); any
       clock ratio
     - PDR
     - proved, on both revisions
   * - 17
     - compressor of lane 1
     - Resets; scan off; 32 bins a block (Size)
     - k-induction, depth 2
     - proved
   * - 19, 20, 29
     - coder
     - reset at power-up (Resets)
     - the equivalence check, then PDR
     - proved by both
   * - 26
     - stream FIFO
     - Resets; at most two words a coder step, none while 15 or more are
       held (Compressor timing)
     - k-induction, depth 6
     - proved
   * - 30
     - coder and packer of lane 3
     - reset at power-up; a drain only on an idle compressor (Frame
       control); 32 bins a block
     - PDR
     - proved
   * - 98
     - stream FIFO of lane 3 and the scheduler
     - Resets; scan off
     - k-induction, depth 6
     - proved, on both revisions

Every survivor check also has a cover run showing that the mutation changes a
register of its side, so no proof rests on a mutation that never acts. Each
harness finds a difference on a mutant that the benches catch (controls 1, 5,
27, 94, 96, 101 and 111, traces in ``build/formal/mutants``). Three checks
fail without their assumption: 15 with a reset of one edge, 26 without the
push rule (the induction does not close) and 30 without the drain rule (a
counterexample). ``make mutant-proofs`` ran the 18 checks in 11.5 minutes on
commit a095730. Mutant 15 on the third revision's register crossings and a
control there were added later (run r09) and passed in 64 and 2 s.

The equivalence checker gave no answer on 17 after 900 s, and reported a
difference on 3 and 98 that needs a reset pulse with no clock edge in it,
which it cannot exclude because its reset is free after the first four ticks.
It cannot take two asynchronous clocks or input rules, so 15, 26 and 30 run
on SBY.

What follows
------------

No survivor gave a counterexample, so the bench gains no test and the score
stays 23 of 30 on the base and 22 of 30 on the second revision. Each
survivor's row in ``signoff/pending`` now names its proof. The specification
leaves open whether both resets are asserted at power-up, how its minimum
length counts edges, and a reset that asserts exactly at a clock edge; the
checks assume both resets at power-up, count rising edges while the reset is
low, and allow the edge case. Read as a register that holds its value through
reset instead, mutants 15 and 98 would differ; the sign-off benches' reset
runs would then catch 98, so the check's own reading is taken to be the one
above, which was not confirmed.
