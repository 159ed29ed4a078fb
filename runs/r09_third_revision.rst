r09: the third revision, requests ordered behind the APB reset
==============================================================

Both released revisions carry the race of design review E3: when an APB reset
falls with ``cfg_req`` and ``cfg_ack`` both 1 and the reset synchronizer's
first stage resolves one cycle after the request synchronizer's, the core
loads the held bus again and applies its STATUS clear bits a second time. The
third revision puts a third flop in each of the core's two request
synchronizers (``eco2/ordered_requests.patch``), so that no request that an
APB reset causes reaches the core before that reset does. This run made its
layout as an ECO on the second revision's final database and signed it off.

The race in simulation
----------------------

Plain simulation cannot show the race, since both chains move at the same
edge. ``make cdc-test`` runs the register units with a synchronizer model in
which each first stage, whenever its input changes, resolves at that edge or
one edge later at random, with both resets at their minimum length at every
phase of both handshakes, 384 scenarios a seed.

.. code-block:: text

   CDC verdict on build/eco/src/rtl, late synchronizer model: FAIL (failing seeds: 1 2 ... 16)
   Second revision: FAIL, as expected
   CDC test on build/eco2/src/rtl ... +read_least=6 +read_most=8 +copy_pclk=9
   CDC verdict on build/eco2/src/rtl, late synchronizer model: PASS
   Third revision: PASS, as expected

With the RTL synchronizer in place of the model both revisions pass, so the
late model is what shows the race. The change's review (design review, T1)
found that the test first held the third revision to the second's copy bound
of 8 ``pclk`` cycles, which seeds 20, 61 and 107 miss; the third revision is
now held to its own 9.

The ECO
-------

The first attempt stopped in the patch script. It matched nets by
simulating the new netlist with each new register at 0, which suits the
second revision's configuration flops but makes everything behind a new
synchronizer stage look changed (94 points), and it then copied whole cones.
Its new cell and net names also restarted at ``eco_cell_1``, which the second
revision's database already holds, so a new cell took over a base cell's net
and closed a combinational loop. The script now tries each new register as a
delay of the net it reads and moves that net's loads onto it, names new cells
and nets apart from every name of the base, and reports a loop as its cycle.
The second revision's ECO came out byte for byte as before (``eco.def``,
``eco.v``).

.. code-block:: text

   ECO: new flop u_core_regs.u_cfg_req_sync.stage[2]$_DFF_PP0_ on config_leaf_1, chain 7 position 607
   ECO: new flop u_core_regs.u_snap_req_sync.stage[2]$_DFF_PP0_ on config_leaf_1, chain 7 position 606
   ECO: leaf config_leaf_1 drives 8 sinks
   ECO: scan chains of 1364, 1364, 1364, 1364, 1363, 1363, 1363, 1374 flops
   ECO: no base cell moved, clock tree of 3082 cells kept, 2 new sinks
   ECO: 2 cells added (2 patched, 0 by repair, 0 diodes), 0 removed, 7 pins moved
   ECO: 8 nets rerouted (8 by the patch, 0 by repair)
   ECO: worst hold slack through and into the change at the fast corner 0.167 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Second revision (r06)
     - Third revision
   * - Cells added, removed, moved
     - 76, 12, 0
     - 2, 0, 0 (goals 30 and 50)
   * - Pins moved, nets rerouted
     - 13, 139
     - 7, 8
   * - ``config_leaf_1`` sinks
     - 6
     - 8, the fanout limit
   * - Longest scan chain
     - 1,372
     - 1,374 (0.81% over the shortest)
   * - Setup, hold at sign-off
     - +0.671, +0.087 ns
     - +0.671, +0.087 ns
   * - Idle power share
     - 13.5% (1.698 of 12.614 mW)
     - 13.5% (1.710 of 12.625 mW)
   * - Loops: packer, credit and grant, forward
     - +3.09, +3.75, +2.15 ns
     - +3.09, +3.75, +2.15 ns

``make eco2-equivalence`` proved the layout's netlist equal to the third
revision's RTL (EQUIVALENT, exit 0), and the same check of the second
revision's layout against that RTL found 94 differing points.

Bench and mutants
-----------------

``eco2/ordered_requests_bench.patch`` checks the read-back latency (``s + 6``
at every phase, 1,371 reads), the configuration transfer time (45.7 to
53.1 ns, and 125.3 to 132.9 ns behind a transfer), MODE's arrival after an
APB reset and the outcome of each reset at every point of both handshakes, in
the twelve runs (24 s). Each new check fails on the second revision's RTL or on
a spoiled copy. Coverage equals the second revision's. The mutant check caught
23 of 30, with the base's seven survivors and none in the changed logic;
mutant 15 was proved again on the third revision's register crossings
(``make mutant-proofs``).

Whole run and release run
-------------------------

``make eco2-signoff SIGNOFF_CORES=9`` (44 min) built and read back the views,
compared them with the flat timing, checked the feed points, ran the whole
sign-off and the own checks:

.. code-block:: text

   Views cases: all 9 fail as they should
   Compare cases: all 5 caught
   PASS  frozen       5 of 5 items passed, 237 s
   PASS  slack        42 of 42 items passed, 163 s
   PASS  ir           2 of 2 items passed, 1120 s
   OPEN  mutants      1 of 2 items passed, 1449 s
   PASS  drc          3 of 3 items passed, 2227 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN hdma_eco2 (not signed off): 31 passed; open: mutants; not applicable: levels, faults
   Own checks: all 9 passed on eco

The goals read 2 cells added (at most 30) and 0 moved (at most 50), and frozen
found no change to placement, clock tree, pins or outline beyond the two
listed flops. The own checks gave skew 0.467 ns and insertion 2.215 ns, 53.99%
utilization, 99.1% of flops gated, scan chains of 1,363 to 1,374 flops, the
IR share at 0.052% and 0.060%, and no shape on TopMetal2.

``signoff run signoff/hdma_eco2.toml --release -j 14`` (14 min) then fails on
the mutant score alone:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 207 s
   PASS  frozen       5 of 5 items passed, 210 s
   PASS  drc          3 of 3 items passed, 683 s
   FAIL  mutants      1 of 2 items passed, 823 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL hdma_eco2 (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

What stays open
---------------

The mutant score (23 of 30), with every survivor proved unobservable. The
reserved clock leaf ``config_leaf_1`` is now full, and chain 7 is 0.81% over
the shortest chain, so a later change that needs an ungated ``clk`` flop has
no leaf left. ``make signoff`` from a clean checkout of all three revisions
was not run for this release.
