.. ============================================================================
.. 01_first_synthesis.rst : first synthesis of both levels
.. ============================================================================

=========================
Run 1: first synthesis
=========================

Both levels were synthesized at full size at the slow corner with RVT, LVT and
SLVT offered, clock gating on and registers kept. The tile came to 30,539
logic cells (8,848 registers) and the top to 38,063 (16,379 registers), so the
cluster holds about 221,000 cells with six tiles, against the plan's estimate
of 340,000.

The sizing parameter was kept at LANES = 4. It is the top of the accepted
range, and LANES = 2 takes about a fifth off the tile (27,901 cells in a trial)
and moves the total further from the estimate. No logic was added to reach a
size.

With RVT and LVT alone the FP32 adder stages and the tile clock gate enable
missed 666.7 ps by up to 100 ps, so SLVT stays offered. The tile used 7.0% and
the top 1.1% SLVT.

.. list-table:: Synthesis figures
   :header-rows: 1

   * - Level
     - Logic cells
     - Registers
     - Area (um2)
     - SLVT
     - Gated flops
   * - tile
     - 30,539
     - 8,848
     - 14,780 with 9,831 of macros
     - 7.0%
     - 99.9%
   * - cluster top
     - 38,063
     - 16,379
     - 7,293
     - 1.1%
     - 98.4%

The top is 86% of its planned 44,000 cells, well over the plan's first
estimate of 22,000. Most of its registers sit in the six tensor-stream queues
(6,732), the drain buffers (3,398) and the broadcast stages (2,695).
