r13: the MODE transfer window from the core period
=================================================

The 130 MHz grade's bench failed its run ``test=mode`` in release 1.2 (run
r12). The third revision's bench patch checked the MODE transfer timing
against windows typed in ns for the 8.333 ns clock, so at 7.692 ns the bench's
own stimulus landed the core's new copy at 43.691 ns, under the window's
45.0 ns, although the RTL behaves as the interface states in cycles. With
that run failing, the grade's bench, coverage, mutant check and gate
simulations all stood in ``signoff/pending``.

Fix
---

The check in ``eco2/ordered_requests_bench.patch`` now takes its window from
``period_ns``: the request toggles one ``pclk`` period after the end of the
write cycle (five with a transfer ahead of it), and the copy lands three to
four core periods after the toggle. Nothing else in the patch changed.

.. list-table:: Windows of the new copy after the end of the write cycle
   :header-rows: 1

   * - Case
     - Before (any period)
     - 8.333 ns
     - 7.692 ns
   * - no transfer under way
     - 45.0 to 53.35 ns
     - 44.999 to 53.332 ns
     - 43.076 to 50.768 ns
   * - behind a transfer
     - 125.0 to 133.35 ns
     - 124.999 to 133.332 ns
     - 123.076 to 130.768 ns

At 8.333 ns the new windows are 18 ps narrower at the top and 1 ps wider at
the bottom. The bench's time step is 1 ps, so the one landing that the new
window accepts and the old one refused is 45.000 ns (or 125.000 ns), a
``clk`` edge 1 ps after the toggle's ``pclk`` edge.

Results
-------

The grade at 7.692 ns (``make grade-function``, then
``signoff run signoff/hdma_130.toml --only gatesim``, on the grade's layout of
run r11):

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 123 s
           fail pending/run/test=mode: nothing fails under the pending row hdma_130:bench:run/test=mode: remove the row
   FAIL  coverage     3 of 4 items passed, 129 s
           fail pending/run: nothing fails under the pending row hdma_130:coverage:run: remove the row
   FAIL  mutants      1 of 3 items passed, 474 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
   FAIL  gatesim      24 of 26 items passed, 877 s

Each remaining failure of the bench, coverage and gate runs was the pending
row that no longer had anything to cover, and the rows were removed. The
mutant check drew the third revision's 30 mutants and left its seven
survivors (3, 15, 19, 20, 26, 29, 30), each of which the property checks of
run r07 cover at any period, so the grade's pending row is now its mutant
score alone.

The third revision at 8.333 ns with the changed patch (``make eco2-function``,
then ``signoff run signoff/hdma_eco2.toml --only gatesim``): bench 16 of 16,
coverage 3 of 3, mutants 23 of 30 with the same survivors, and both
netlists 24 of 24 (gatesim, 1,085 s).

Not run: the grade's whole sign-off run and release run on this commit,
which run r12's layout does not need, since no design file changed.
