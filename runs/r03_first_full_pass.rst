r03: first full pass to GDS and the whole sign-off run
======================================================

.. image:: r03_routed.png
   :width: 600

The flow ran from synthesis to the merged GDS on commit 52e054d
(``make gds``, 2 minutes 33 seconds at 4 to 8 threads), then
``signoff run signoff/hdma.toml`` (both modes, every corner) and
``make own-checks`` on the final layout. The picture is made by
``make picture PICTURE=runs/r03_routed.png PICTURE_DEF=build/flow/layout/12_final.def``.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Other
   * - 7_detail_place
     - +0.42 (ideal clocks)
     - not analysed
     - 51% of the core used
   * - 8_cts
     - +0.78
     - +0.09
     - trunk of four ``buf_16`` with a tap per band, 727 tree buffers
   * - 9_global_route
     - +0.68
     - +0.10
     - overflow of 2 tracks against the reduced capacity, none against the
       real tracks
   * - 10_detail_route
     - +0.73
     - +0.10
     - 0 router violations after six passes, 0 antenna violations
   * - 12_final
     - +0.73
     - +0.10
     - 51.9% used, fill cells without decap, nothing on TopMetal2

The tree reaches the 10,850 ``clk`` registers at 2.021 to 2.277 ns at the slow
corner (mean 2.188 ns), so skew is 0.445 ns and insertion 2.277 ns against
0.6 and 2.7 ns. The SRAM clock pins arrive 0.11 to 0.36 ns ahead of the
register mean. ``pclk`` reaches its 59 registers at 2.246 to 2.273 ns, because a
delay chain at its root brings it to the ``clk`` mean for shift-mode hold. The
leaves of the late change's registers hold 5, 3, 4 and 4 sinks, and the
scheduler's credit count keeps a gate of 4 flops.

Sign-off
--------

The whole run took 50 minutes at 8 cores. Its verdict lines, in the order in
which the checks ended:

.. code-block:: text

   N/A    frozen       the configuration freezes nothing
   PASS   lock         2 of 2 items, 0 s
   N/A    rebuilt      no [[rebuilt]] view is listed
   PASS   design       14 of 14 items, 1 s
   PASS   size         2 of 2 items, 9 s
   FAIL   structure    6 of 7 items, 34 s
   PASS   placement    3 of 3 items, 75 s
   PASS   grid         7 of 7 items, 101 s
   PASS   equiv        6 of 6 items, 152 s
   PASS   antenna      1 of 1 items, 161 s
   PASS   macros       7 of 7 items, 165 s
   PASS   crossings    5 of 5 items, 173 s
   PASS   bench        16 of 16 items, 250 s
   PASS   coverage     3 of 3 items, 253 s
   PASS   parasitics   3 of 3 items, 354 s
   PASS   electrical   19 of 19 items, 355 s
   PASS   corners      12 of 12 items, 361 s
   PASS   slack        42 of 42 items, 362 s
   PASS   routing      6 of 6 items, 457 s
   PASS   exceptions   3 of 3 items, 616 s
   PASS   clocks       16 of 16 items, 616 s
   PASS   constrained  19 of 19 items, 616 s
   PASS   sdc          21 of 21 items, 616 s
   PASS   power        4 of 4 items, 658 s
   PASS   lvs          10 of 10 items, 779 s
   PASS   rtl          6 of 6 items, 1175 s
   PASS   gatesim      24 of 24 items, 1385 s
   PASS   ir           2 of 2 items, 1468 s
   OPEN   mutants      1 of 2 items, 1808 s
   PASS   drc          3 of 3 items, 3010 s
   N/A    levels       no macro is a hardened block with a gds and no netlist
   PASS   goals        2 of 2 items, 0 s
   N/A    faults       no [[fault]] is listed for this run
   ERROR  record       0 of 1 items, 0 s
   SIGNOFF FAIL hdma (not signed off): 27 passed; failed: structure, record; open: mutants

Figures of the run: setup slack +0.763 ns and hold slack +0.084 ns over both
modes and every corner, power 17.19 mW under the workload at the typical
corner, IR drop 0.05% on VDD and 0.07% on VSS (fed over the block's TopMetal1
pins), DRC with the main and the extra rules free of markers, and 29,910
synthesized cells.

Two checks failed, and neither needs a change of the layout:

- structure: 33 APB inputs are not read (the byte offset ``apb_addr[1:0]``,
  ``apb_enable`` and the write-data bits above the register fields). They are
  now listed under ``[[allow]]`` with their reason, and
  ``signoff run --only structure`` passes on the same netlist.
- record: ``runs/signoff.csv`` did not exist yet. It is written by a run with
  ``--record``.

The mutant score stays open (22 of 30 against 26, signoff/pending).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - pass: 8 chains of 1,363 or 1,364 flops, each pattern out after exactly
       its chain length
   * - Unknown outputs after reset
     - pass: none in the RTL or the netlist
   * - Clock skew and insertion, slow corner, no derates
     - pass: 0.463 ns and 2.225 ns over 10,866 ``clk`` sinks
   * - Utilization
     - pass: 51.9% against 54%
   * - Idle against load power, typical corner
     - **fail**: 2.080 mW idle is 16.0% of 12.996 mW under load (limit 15%)
   * - Gated flops
     - pass: 99.2% (10,823 of 10,908)
   * - One-cycle loops
     - pass: packer pointer +2.87 ns, credit and grant +4.65 ns, same-word
       forward +2.35 ns
   * - TopMetal2
     - pass: no shape in any cell

Idle power is the open figure. Of the 2.08 mW in idle, 1.80 mW is the clock
group: the trunk, taps and tree above the unit gates toggle every cycle while
every unit gate is closed. The next step is to gate whole lane
branches high in the tree, so that the buffers below each band's tap stop in
idle, and to check that the tree builder keeps the register-level gates below
the unit gates.

Not run here: KLayout's strict antenna deck of the closing notes, a second
fast-corner analysis with minimum RC beyond sign-off's own corners, and the
hand-off views (LEF, Liberty, SPEF, SDC).
