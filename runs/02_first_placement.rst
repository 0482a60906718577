.. ============================================================================
.. 02_first_placement.rst : first placement of both levels
.. ============================================================================

===========================
Run 2: first placement
===========================

Both levels were placed on their floorplans with scan flops swapped in and
chains stitched by location, then timed at SS with 5% OCV and 20 ps
uncertainty, with ideal clocks. The tile core is 181.06 x 135.0 um at 63.0%
utilization (4,923 um2 of cells, 645 um2 of scan growth and 9,831 um2 of
macros). The cluster core is 426.6 um square with a 60.16 um spine and 7.56 um
channels.

.. list-table:: Placed timing at SS
   :header-rows: 1

   * - Level
     - After global placement
     - After repair
     - Cells
   * - tile
     - -57.5 ps, TNS -150.6 ps
     - +10.1 ps, TNS 0
     - 36,367
   * - cluster
     - +5.7 ps, TNS 0
     - +24.6 ps, TNS 0
     - 48,427

The worst tile paths were the FP32 adder alignment shift and the multiplier
partial-product trees, and the worst top paths the 28-bit address adders of
the fetch scheduler. The floorplan check passed at both levels, and the early
sign-off run gave SIGNOFF PARTIAL with every judged item passing.

The cluster's top flops (16,367 on the core clock) did not fit seven chains of
2,000, so the chain count of the top was raised to nine core chains and one
ring chain, 58 scan ports in all.
