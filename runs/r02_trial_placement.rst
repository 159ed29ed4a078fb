r02: trial placement at 32 bins
===============================

.. image:: r02_placed.png
   :width: 600

The flow ran from synthesis through detailed placement on commit 45f0ea7
(``make place loops check-floorplan equivalence``). The picture is made from the
placed DEF by ``make picture PICTURE=runs/r02_placed.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Core
     - 2,523.36 x 1,682.10 um, from (1,205,200 + 1.18 x scan-mapped cell
       area) / 0.54
   * - Utilization when placed
     - 51.5% against 54%
   * - Worst setup slack, clk
     - +0.24 ns, TNS 0
   * - Worst recovery slack
     - +1.81 ns (core reset to the compressor's slot flags)
   * - clk to pclk crossings
     - +5.04 ns against the 8.333 ns bound
   * - Scan
     - 8 chains of 1,370 or 1,371 flops, 10,964 scan flops, one lockup latch
       in chain 7
   * - Equivalence of the placed netlist with the RTL
     - pass, with scan held off

.. list-table:: One-cycle loops
   :header-rows: 1

   * - Loop
     - Slack
     - Worst path
   * - Packer pointer
     - +2.94 ns
     - ``u_lane1.u_compressor.u_packer.pointer[1]`` to ``hold[29]``
   * - Credit and grant
     - +4.04 ns
     - ``u_scheduler.credit_port`` to ``credit_count[3]``
   * - Same-word forward
     - +2.21 ns
     - ``u_lane1.u_accumulator.a3_forward_one`` to ``written_word[9]``

The worst ``clk`` path runs from the coder's slot register through the
fetch of the next plane group into ``group_data``. A ``nand4_1`` on that path
drives a large load (1.32 ns), so it is the first candidate for sizing in
timing repair. The worst recovery path is the core reset fanning out to
10,964 flops through a chain of about 30 buffers. Both meet here.

Not run at this stage: the clock tree, hold, routing, IR drop and the whole
sign-off. These come with the first full pass. The equivalence check accepts
any value where the RTL reads past the end of a three-entry array (four
places in the coder and compressor), which the check prints before it runs.
