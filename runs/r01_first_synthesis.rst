r01: first synthesis and the block size
=======================================

The whole RTL was synthesized at the slow corner with ``BLOCK_BINS`` set to 8,
16 and 32 on the synthesis command line (``make synth-units``), once flat for
the totals and once with every module kept for the counts by unit. Registers
are kept by name, so the counts hold about 5% more cells than a run that
merges equal registers would.

.. list-table:: Cells of the flat netlist
   :header-rows: 1

   * - BLOCK_BINS
     - Cells
     - Registers
   * - 8
     - 19,392
     - 6,340
   * - 16
     - 22,772
     - 7,884
   * - 32
     - 29,359
     - 10,964

.. list-table:: Cells by unit with modules kept (one copy of each lane unit)
   :header-rows: 1

   * - Unit
     - 8 bins
     - 16 bins
     - 32 bins
   * - Intake
     - 43
     - 43
     - 43
   * - Accumulator
     - 423
     - 422
     - 429
   * - SRAM wrapper (read register, gates), each of two
     - 69
     - 69
     - 69
   * - Compressor (three block slots, coder, packer)
     - 2,267
     - 3,225
     - 5,036
   * - Stream FIFO
     - 1,492
     - 1,498
     - 1,498
   * - Lane in all
     - 4,710
     - 5,676
     - 7,497
   * - Scheduler with four prefetch buffers
     - 1,558
     - 1,558
     - 1,556
   * - Frame controller
     - 362
     - 364
     - 362
   * - Core side of the crossings
     - 127
     - 127
     - 127
   * - APB registers
     - 225
     - 220
     - 223

The compressor is the only unit that follows the block size, through its block
slots and the plane selection. The FIFOs and the scheduler are larger than the
plan's estimate of 1,000 cells a lane, because each entry is 34 bits wide and
the FIFO takes two words a cycle.

Decision: ``BLOCK_BINS`` is 32, whose 29,359 cells lie nearest the 31,000 that
the specification names. The drain bound holds at every size (reference model
drain check: 2,159, 2,131 and 2,123 cycles for RAW sets at 8, 16 and 32 bins).

Synthesis estimates -0.50 ns of worst slack at 32 bins with ideal clocks and
wires by fanout. Placement (r02) replaces that estimate.
