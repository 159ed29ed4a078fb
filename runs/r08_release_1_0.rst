r08: release 1.0
================

Release 1.0 is commit 44e4822: both revisions as runs r05 and r06 left them,
with the X check of the second revision on its own RTL, the survivors' proofs
(run r07), the scan-shift timing models and the derate correction in the
integration notes. The layouts were not touched. This record holds the
release runs of both revisions and ``make signoff`` from a clean checkout.

Release runs
------------

``signoff run signoff/hdma.toml --release`` and the same on
``signoff/hdma_eco.toml``, each with ``-j 10`` and its own ``--out``, one after
the other, from the working tree of commits c567765 and 9988930. Every input
that sign-off reads (RTL, bench, patches, constraints, layouts, committed
views and configurations) is the same at 44e4822; the commits between changed
documents, the pending list, which a release run does not take, and the views'
make rule.

.. code-block:: text

   base (17 min)
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        42 of 42 items passed, 303 s
   PASS  drc          3 of 3 items passed, 740 s
   PASS  lvs          10 of 10 items passed, 745 s
   PASS  ir           2 of 2 items passed, 965 s
   FAIL  mutants      1 of 2 items passed, 1027 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF FAIL hdma (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

   second revision (18 min)
   PASS  frozen       5 of 5 items passed, 202 s
   PASS  drc          3 of 3 items passed, 694 s
   FAIL  mutants      1 of 2 items passed, 1095 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL hdma_eco (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

Setup +0.671 ns and hold +0.088 ns (base), +0.671 and +0.087 ns (second
revision), as in r05 and r06.

Clean checkout
--------------

A clone of commit 44e4822 with an empty build folder, ``make signoff
SIGNOFF_CORES=14``. A first attempt at 0bd3a1d stopped in the views: from an
empty views folder make took the functional model's pattern rule for
``hdma_shift_slow.lib``, because the shift rule's SPEF was not built yet, and
the view session stopped on an unknown corner ``shift_slow``. The views had
been built incrementally before, where the SPEF already stood. Commit 44e4822
names the shift models' targets in a static pattern rule, and that run was
stopped and started again on it.

.. code-block:: text

   Views cases: all 9 fail as they should
   Compare cases: all 5 caught
   SIGNOFF OPEN hdma (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, levels, faults
   Own checks: all 9 passed on 12_final
   Own cases: all 12 fail as they should
   Views cases: all 9 fail as they should
   Compare cases: all 5 caught
   SIGNOFF OPEN hdma_eco (not signed off): 30 passed; open: mutants; not applicable: lock, levels, faults
   Own checks: all 9 passed on eco
   ECO cases: all 1 fail as they should
   real	94m25.215s
   exit=0

Both layouts came out byte for byte as in the working build (``12_final.def``
and ``eco.def`` with equal checksums). The second revision's own power check
now runs its own bench and model, and gave 13.5% (1.698 of 12.614 mW), as in
r06.

``lock`` is not applicable in a clone that has no specification folder beside
it. The DRC check took 2,195 s there, against 740 s in the release run, with
other work on the machine.

What stays open
---------------

The mutant score on both revisions, with every survivor proved unobservable
(run r07). Release 1.0 is therefore not signed off.
