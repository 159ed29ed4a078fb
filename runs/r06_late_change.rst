r06: the late change as an ECO on the base's routed layout
==========================================================

The second revision adds the START_CREDITS field of MODE (interface
document, Start threshold). Its RTL, model and bench changes are the patches
in ``eco/``, which ``make eco-source`` applies to a copy of the frozen sources.
The layout is ``make eco-gds``: synthesis of the changed RTL with the base's
settings, the patch computed against the base's final netlist, and the ECO
stage on a copy of the base's final database of run r05. The sign-off run is
``make eco-signoff``: the views, then ``signoff run signoff/hdma_eco.toml -j
8``, then the own checks on the changed layout.

The patch
---------

Synthesis of the changed RTL gave 30,075 cells and 10,917 registers (9 more).
Its cell mix differs from the base's across the whole netlist, so the patch
script matches the two netlists by function, on 4,096 random patterns with
the slow Liberty's functions, and checks the patched netlist against the new
one on 8,192 more. It found five patch points: the scheduler's grant net (5
loads), the net into ``link_sop`` (2 loads) and the data inputs of
``apb_rdata[4:2]``.

.. code-block:: text

   Cells added: 69 (limit 150), removed: 12, pins moved: 13 (limit 400)
   Patch points (base net, new net, loads moved of loads):
     _05876_ -> _05953_ (5 of 5)
     _05875_ -> _08724_ (2 of 2)
     _06695_ -> _06572_ (1 of 1)
     _06692_ -> _06565_ (1 of 1)
     _06688_ -> _06558_ (1 of 1)
   Chain lengths: 1364, 1364, 1364, 1364, 1363, 1363, 1363, 1372

The nine new flops are scan flops on the configuration leaves that the base
tree keeps at 5 sinks or fewer (``config_leaf_1`` to ``config_leaf_3``, now 6,
7 and 7 sinks), and join chain 7, the one chain that holds both clocks, the
``pclk`` flops ahead of its lockup latch. Synthesis gave the new registers
clock gates of their own, which the frozen tree cannot take, so six of them
hold their value through a multiplexer on a free leaf.

The stage locked every base cell, placed the new cells beside the pins that
they connect, routed the touched nets incrementally, repaired the changed
paths only (7 buffers), filled and checked:

.. code-block:: text

   ECO: no base cell moved, clock tree of 3082 cells kept, 9 new sinks
   ECO: 76 cells added (69 patched, 7 by repair, 0 diodes), 12 removed, 13 pins moved
   ECO: worst hold slack through the change at the fast corner 0.168 ns, from apb_wdata[3] to u_apb_regs.start_credits[1]$_DFFE_PP0P_/D

Sign-off
--------

The whole run of ``signoff/hdma_eco.toml`` took 44 minutes at 8 cores, with the
second revision's bench:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  placement    3 of 3 items passed, 117 s
   PASS  frozen       5 of 5 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 211 s
   PASS  grid         7 of 7 items passed, 234 s
   PASS  crossings    5 of 5 items passed, 309 s
   PASS  antenna      1 of 1 items passed, 311 s
   PASS  bench        16 of 16 items passed, 367 s
   PASS  parasitics   3 of 3 items passed, 372 s
   PASS  electrical   19 of 19 items passed, 373 s
   PASS  corners      12 of 12 items passed, 374 s
   PASS  slack        42 of 42 items passed, 375 s
   PASS  routing      6 of 6 items passed, 383 s
   PASS  macros       7 of 7 items passed, 417 s
   PASS  coverage     3 of 3 items passed, 457 s
   PASS  rtl          6 of 6 items passed, 642 s
   PASS  exceptions   3 of 3 items passed, 642 s
   PASS  clocks       16 of 16 items passed, 642 s
   PASS  constrained  19 of 19 items passed, 642 s
   PASS  sdc          21 of 21 items passed, 643 s
   PASS  lvs          10 of 10 items passed, 726 s
   PASS  power        4 of 4 items passed, 745 s
   PASS  ir           2 of 2 items passed, 1286 s
   PASS  gatesim      24 of 24 items passed, 1460 s
   OPEN  mutants      1 of 2 items passed, 1809 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2511 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hdma_eco: run once with --record, and commit it
   SIGNOFF FAIL hdma_eco (not signed off): 30 passed; failed: record; open: mutants; not applicable: levels, faults

The record check had no figures of the second revision yet. They were written
by ``signoff run signoff/hdma_eco.toml --only
size,placement,routing,slack,power,bench,exceptions,constrained,frozen
--record``. The IR drop is the base's (0.052% on ``VDD``, 0.060% on ``VSS`` at
the same feed points), 16.75 mW under the workload. Coverage of the changed
RTL is 100% of lines and 99.7% of branches. The own checks on the changed
layout all pass (``make eco-checks``, 9 of 9), the views read back and the six
spoiled views are caught. The comparison of each corner's model with the
flat timing gives at most 36 ps, on the hold of ``apb_write`` at the slow
corner, as on the base.

Release
-------

``signoff run signoff/hdma_eco.toml --release -j 4`` on the same layout (39
minutes) takes no pending row and fails on the mutant score alone:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 215 s
   FAIL  mutants      1 of 2 items passed, 2346 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL hdma_eco (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

Clean checkout
--------------

``make signoff`` on a clean checkout of commit 4763971 with an empty build
folder took 101 minutes for both revisions and rebuilt both layouts byte for
byte (the same ``12_final.def`` and ``eco.def``). It ended:

.. code-block:: text

   SIGNOFF OPEN hdma (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
   Own checks: all 9 passed on 12_final
   Own cases: all 12 fail as they should
   SIGNOFF OPEN hdma_eco (not signed off): 31 passed; open: mutants; not applicable: levels, faults
   Own checks: all 9 passed on eco

Proof and loops
---------------

``make eco-equivalence`` proved the changed layout's netlist equal to the
changed RTL in 26 s (replace mode, registers free, scan enable held at 0), and
sign-off's equiv and rtl checks proved all 10,941 registers' next states. The
credit-to-grant loop carries the new compare: its slack fell from +4.43 ns to
+3.75 ns, from ``credit_port`` to ``credit_count[3]``, on placement estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (r05)
     - Second revision (r06)
   * - Cells added, removed, moved (sign-off frozen)
     -
     - 76, 12, 0; 181 nets rerouted
   * - Setup, slow corner, sign-off
     - +0.671 ns
     - +0.671 ns
   * - Hold, fast corner, sign-off
     - +0.088 ns
     - +0.087 ns
   * - Loops: packer, credit and grant, forward
     - +3.09, +4.43, +2.15 ns
     - +3.09, +3.75, +2.15 ns
   * - Idle power share (own check)
     - 13.2% (1.664 of 12.581 mW)
     - 13.5% (1.698 of 12.614 mW)
   * - Gated flops
     - 99.2%
     - 99.1%
   * - Scan chains
     - 1,363 to 1,364
     - 1,363 to 1,372
   * - Utilization of the core
     - 53.96%
     - 53.99%
   * - ``link_valid`` clock to output, slow, views
     - 3.008 ns
     - 3.010 ns
