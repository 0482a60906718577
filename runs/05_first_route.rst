.. ============================================================================
.. 05_first_route.rst : clock trees, routing and ECO at both levels
.. ============================================================================

=================================
Run 5: first route of both levels
=================================

Both levels were taken through the clock tree, global and detailed routing,
the scripted ECO round, fill and the GDS merge. The router found no marker and
no wiring fault at either level, and global routing had no overflow.

.. list-table:: Routed timing from the flow's timer
   :header-rows: 1

   * - Level
     - Setup SS
     - Hold FF
     - Hold SS
     - Cells
   * - tile
     - +22.5 ps
     - +11.1 ps
     - +27.4 ps
     - 41,113
   * - cluster, before the ECO round
     - -6.5 ps, TNS -43.5 ps
     - -1.4 ps
     - not recorded
     - about 49,000
   * - cluster, after the ECO round
     - +10.4 ps
     - +10.2 ps
     - +26.6 ps
     - 49,233

Four problems were met and fixed on the way. The worst tile paths ran from
bc_valid into clock-gate enables and missed by 37 ps until the tree was
allowed to copy clock gates. The router found no access to any SRAM pin until
the macros were placed on the M4 tracks, and the two middle banks of each row
left a 20 nm sliver that broke M4 spacing until they were abutted. The
router's repair added 6,436 crosstalk buffers on nets over the tiles, which no
limit asks for, and overflowed the spine, so it was turned off at the cluster.
The scan_en tree broke the slew limit at 72 pins because repair ran with
scan_en held by case analysis, so repair now runs with it free.

The tile's clock insertion delay at sign-off is 321 ps at SS, 238 ps at TT and
192 ps at FF, with 20 ps of skew in the tree. The cluster tree reaches the tile
clock pins at 267 to 286 ps at SS, about 330 ps ahead of the top's own flops,
which matches the tile's latency.

The cluster meets setup only with the ECO round, so the Makefile builds both
levels with it.
