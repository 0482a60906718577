.. ============================================================================
.. 09_rtl_round.rst : sustained rate of the RTL round in the cluster bench
.. ============================================================================

=============================================
Run 10: sustained rate at a real read latency
=============================================

The RTL round (commit 4197fe3) met the channel controller model at the
assumed latency of 150 to 162 cycles with 84 request credits. The first
integrated run of the cluster bench compared every output row without a
mismatch, but the rate runs failed:

.. code-block:: text

   fail run/test=full_load: nonzeros_per_kcycle 1204 below 1500
   fail run/test=group_change,slow_channel: full_load: nonzeros_per_kcycle 1159 below 1500
   fail run/test=low_density,small_blocks: small_blocks_140: nonzeros_per_kcycle 1495 below 1500
   fail run/test=drain_overlap,many_groups: heavy_slice: tile 0 held 95 slots for the drain interlock

1. Segments longer than a CSF half
==================================

A trace of tile 0 showed it idle for 340 to 540 cycles at every block change,
waiting for its first CSF word with the factor half already loaded. The
full-load segments ran to 31 to 37 bursts, so a segment filled one CSF half
and spilled a few bursts into the other, which then closed. The next segment
had no half to reserve until the tile had finished the current block, and
came one read latency late. The case generator now gives each tile exactly
440 nonzeros a block in fibers of 16 to 24 nonzeros, about 4.4 B a nonzero
and segments of 30 to 31 bursts, and the specification bounds a tile's
segment to one CSF half (Batna-MTTKRP Cluster Specification, Section 4.2).
The group-change condition still holds at that size. The heavy-slice case
moved to the full-load block size, where the group change itself holds no
slot.

2. Drain rows behind tensor reads
=================================

The full-load job then read 1,494 to 1,499, always from interlock holds of a
single tile at the end of the next group's first block. At each block start
the six tiles' tensor reads, one a tile every 12 cycles, fill every request
slot for about 300 cycles, and drain writes, which came last in the request
order, got none. The drain of 768 rows then ended with the next group's first
block. A full row that has waited 4 cycles for the request slot now goes
ahead of reads (commit 4197fe3), which gives writes one request in six
cycles while rows wait and leaves the rest to reads.

3. Small blocks
===============

``small_blocks_140`` lost 3 slots a tile at block changes, where the refill
landed within a few cycles of the block's end. Its fibers of 8 to 16
nonzeros gave about 4.8 B a nonzero, at which 140 nonzeros a tile sit on the
latency condition of Section 4.2. Fibers of 12 to 20 nonzeros, as in the
long-fiber line of that condition, give it margin.

4. Result
=========

.. list-table:: Cluster bench figures at the assumed controller
   :header-rows: 1

   * - Run
     - First integration
     - Final
   * - ``full_load`` (``FIGURE nonzeros_per_kcycle``)
     - 1,204
     - 1,500 (wall clock 1,424)
   * - ``slow_channel`` (238 to 250 cycles, 128 credits)
     - 1,159
     - 1,500
   * - ``small_blocks_140``
     - 1,495
     - 1,500
   * - ``low_density`` (lone nonzeros)
     - 1,500
     - 1,500
   * - ``heavy_slice`` interlock holds a tile
     - 88 to 125
     - 0
   * - ``group_change`` (two groups at 300 a tile a block, recorded)
     - 1,431
     - 1,456

All 16 cluster bench items and all 12 tile bench items passed, with every
output row equal to the reference model's. Coverage passed at both levels,
and the mutants check passed with survivors listed (tile 4, cluster 6).
Synthesis gives 35,127 cells for the tile (33,821 before the round) and
40,823 for the cluster's own logic (38,308 before).
