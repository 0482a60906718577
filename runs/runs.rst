.. ============================================================================
.. runs.rst : table of the layout and sign-off runs
.. ============================================================================

==========
Run record
==========

1. Runs
=======

Each run below decided something. Slack comes from the flow's own timer
unless the row says sign-off. Overflow is the global router's, DRC counts the
router's markers, and cells are placed standard cells without fill. A record
of each run stands beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS SS (ps)
     - TNS (ps)
     - Hold WNS FF (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - 1
     - tile, cluster
     - synthesis
     - -1 and 0 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 30,539 and 38,063
     - ``01_first_synthesis.rst``
   * - 2
     - tile, cluster
     - placement, ideal clocks
     - +10.1 and +24.6
     - 0
     - not timed
     - n/a
     - n/a
     - 36,367 and 48,427
     - ``02_first_placement.rst``
   * - 3
     - cluster bench
     - RTL simulation, full load
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``03_sustained_rate.rst``
   * - 4
     - both benches
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``04_mutants.rst``
   * - 5
     - tile
     - route, ECO, GDS
     - +22.5
     - 0
     - +11.1
     - 0
     - 0
     - 41,113
     - ``05_first_route.rst``
   * - 5
     - cluster
     - route, ECO, GDS
     - -6.5 before the ECO, +10.4 after
     - -43.5 before, 0 after
     - +10.2
     - 0
     - 0
     - 49,233
     - ``05_first_route.rst``
   * - 6
     - tile
     - whole sign-off
     - +12.1
     - 0
     - +11.0
     - 0
     - 0
     - 40,924
     - ``06_tile_signoff.rst``
   * - 7
     - tile
     - route with the M5 pitch halved, whole sign-off
     - +18.1 flow, +14.5 sign-off
     - 0
     - +11.3 flow, +10.7 sign-off
     - 0
     - 0
     - 40,802
     - ``06_tile_signoff.rst``
   * - 8
     - cluster
     - route on the routed tile views, whole sign-off
     - +25.8 flow, +28.2 sign-off
     - 0
     - +10.9 flow, +7.8 sign-off
     - 0
     - 0
     - 47,563
     - ``07_cluster_signoff.rst``
   * - 9
     - cluster
     - grid with denser M7 and bundled M8 straps, whole sign-off of the frozen RTL
     - +5.8 flow, -8.9 sign-off
     - -0.014 ns sign-off
     - +10.6 flow and sign-off
     - 0
     - 0
     - 49,125
     - ``08_cluster_ir.rst``
   * - 10
     - cluster bench
     - RTL simulation of the RTL round at the assumed controller
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``09_rtl_round.rst``
   * - 11
     - tile, cluster
     - first layouts of the RTL round, tile whole sign-off
     - tile +37.5 sign-off, cluster +20.1 flow
     - 0
     - tile +9.4 sign-off, cluster +11.9 flow
     - 0
     - 0
     - n/a
     - ``10_closure.rst``
   * - 12
     - tile, cluster
     - frozen outline, whole sign-off of both levels (SIGNOFF PASS)
     - tile +17.8, cluster +24.0 sign-off
     - 0
     - tile +10.6, cluster +3.2 sign-off
     - 0
     - 0
     - 41,978 a tile, 51,484 in the top
     - ``10_closure.rst``
   * - 13
     - tile, cluster
     - CSF read-engine fix, whole sign-off of both levels with ``--record``
       (SIGNOFF PASS), gate-level power and SRAM enables
     - tile +11.4, cluster +3.4 sign-off
     - 0
     - tile +10.1, cluster +11.1 sign-off
     - 0
     - 0
     - 41,360 a tile, 52,851 in the top
     - ``11_release.rst``
   * - 14
     - tile, cluster
     - release 1.0, layout from a clean checkout of dd32c4d and ``signoff
       run --release`` (SIGNOFF PASS), own checks
     - tile +11.4, cluster +3.4 sign-off
     - 0
     - tile +10.1, cluster +11.1 sign-off
     - 0
     - 0
     - 41,360 a tile, 52,851 in the top
     - ``11_release.rst``
   * - 15
     - cluster
     - layout with the sensor corridor, sign-off ir, grid, placement, slack
       and clocks only, per-layer hand-off LEF of both levels
     - cluster +19.0 sign-off
     - 0
     - cluster +8.7 sign-off
     - 0
     - 0
     - 51,270 in the top
     - ``12_corridor.rst``
   * - 16
     - tile, cluster
     - port paths: constraints read after extraction, surplus hold buffers
       off the channel inputs, ECO margins; sign-off timing groups only
     - tile +22.7 on the inputs, cluster +24.9 sign-off
     - 0
     - tile +10.1, cluster +10.8 sign-off
     - 0
     - 0
     - 52,466 in the top
     - ``13_port_paths.rst``
   * - 17
     - tile, cluster
     - timing views and hand-off SDC on the run 14 layouts, views check and
       hand-off SDC check, extraction in OpenROAD
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as run 14
     - ``14_views_sdc.rst``
   * - 18
     - tile, cluster
     - spare-cell islands on the release scripts, whole tile sign-off (SIGNOFF
       PASS), 15 cluster groups
     - tile +24.3, cluster +31.2 sign-off
     - 0
     - tile +9.9, cluster +11.7 sign-off
     - 0
     - 0
     - 41,386 a tile, 50,925 in the top
     - ``15_spares.rst``
   * - 19
     - tile, cluster
     - release 1.1 layouts (corridor, port paths, spares), whole sign-off of
       both levels with ``--record`` (SIGNOFF PASS), own checks
     - tile +28.4, cluster +32.4 sign-off
     - 0
     - tile +9.9, cluster +9.8 sign-off
     - 0
     - 0
     - 41,864 a tile, 51,813 in the top, spares included
     - ``16_release_1_1.rst``
   * - 20
     - tile, cluster
     - release 1.1, layout from a clean checkout of 748cdfd and ``signoff
       run --release`` (SIGNOFF PASS, tile 29 and cluster 30 passed), made
       whole on a new machine after the first attempt's cluster run was cut
       off
     - as run 19
     - 0
     - as run 19
     - 0
     - 0
     - as run 19
     - ``16_release_1_1.rst``
   * - 21
     - cluster
     - ECO on the sign-off's extraction, hold margin 12 ps, routed to GDS,
       sign-off ``slack`` only
     - +27.1 sign-off
     - 0
     - +13.8 sign-off
     - 0
     - 0
     - 54,390 in the top
     - ``17_eco_extraction.rst``
   * - 22
     - cluster
     - third M8 strap a bump row and M8 supply pins, route, GDS, hand-off
       LEF, sign-off ``ir`` only (VDD 1.119%, VSS 1.018%), chip-level trial
       of the keep-out (0 router markers)
     - +31.7 flow
     - 0
     - +10.3 flow
     - 0
     - 0
     - 52,132 in the top
     - ``18_sensor_supply.rst``
   * - 23
     - both benches
     - mutants of the release 1.1 RTL, A-partial use check at the macro pins
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``19_mutants_1_2.rst``
   * - 24
     - both
     - release 1.2 RTL with the landing queue, both levels laid out at eight
       threads, whole sign-off with ``--record``: tile ``SIGNOFF PASS``,
       cluster ``SIGNOFF OPEN`` on the mutants check (25 of 30 caught), own
       checks on the layouts
     - +28.4 tile, +21.5 cluster, sign-off
     - 0
     - +9.9 tile, +13.4 cluster, sign-off
     - 0
     - 0
     - 41,864 a tile, 66,983 in the top
     - ``20_release_1_2.rst``
   * - 25
     - both
     - release 1.2, commit e3099c1 from a clean checkout: ``make signoff``
       and ``signoff run --release`` give ``SIGNOFF PASS`` at both levels
       (cluster mutants 26 of 30 with ``drain_order``), own checks, layouts
       byte-identical to run 24
     - +28.4 tile, +21.5 cluster, sign-off
     - 0
     - +9.9 tile, +13.4 cluster, sign-off
     - 0
     - 0
     - 41,864 a tile, 66,983 in the top
     - ``21_release_1_2_signoff.rst``
   * - 26
     - cluster
     - revision 2 as a metal-only fix on the rebuilt release 1.2 layout
       (11 spare gates, 26 nets rerouted by the stage, 35 by sign-off's
       count), whole sign-off with ``--record``, the tile's whole run on
       its unchanged layout
     - +14.6 cluster, sign-off
     - 0
     - +13.4 cluster, sign-off
     - 0
     - 0
     - 66,983 in the top
     - ``22_metal_fix.rst``
   * - 27
     - both
     - release 1.3, commit 2ea0585 from a clean checkout: layouts
       byte-identical to run 26 (tile and filled cluster base to release
       1.2), ``make signoff`` and ``--release`` ``SIGNOFF PASS`` at both
       levels (the cluster's runs repeated one at a time after a first pair
       was cut off)
     - +28.4 tile, +14.6 cluster, sign-off
     - 0
     - +9.9 tile, +13.4 cluster, sign-off
     - 0
     - 0
     - 41,864 a tile, 66,983 in the top
     - ``23_release_1_3_signoff.rst``
   * - 28
     - both
     - release 1.4 laid out again from the RTL, whole sign-off with
       ``--record``: tile ``SIGNOFF PASS``, cluster ``SIGNOFF FAIL`` on one
       port register's clock skew and one pin's slew
     - +27.9 tile, +11.4 cluster, sign-off
     - 0
     - +10.1 tile, +13.9 cluster, sign-off
     - 0
     - 0
     - 41,267 a tile, 66,947 in the top
     - ``24_release_1_4.rst``
   * - 29
     - cluster
     - fix stage after the ECO, whole sign-off with ``--record``
       ``SIGNOFF PASS``, own checks on the layouts of runs 28 and 29
     - +8.7 cluster, sign-off
     - 0
     - +13.9 cluster, sign-off
     - 0
     - 0
     - 66,947 in the top
     - ``24_release_1_4.rst``
   * - 30
     - both
     - release 1.4, commit aae75d7 from a clean checkout: layouts
       byte-identical to runs 28 and 29, ``signoff run --release``
       ``SIGNOFF PASS`` at both levels
     - +27.9 tile, +8.7 cluster, sign-off
     - 0
     - +10.1 tile, +13.9 cluster, sign-off
     - 0
     - 0
     - 41,267 a tile, 66,947 in the top
     - ``24_release_1_4.rst``
   * - 31
     - both
     - bench checks after release 1.4, layouts rebuilt byte-identical on
       a new machine, whole sign-off: tile ``SIGNOFF PASS``, cluster
       ``SIGNOFF PASS`` with ``--record``
     - +27.9 tile, +8.7 cluster, sign-off
     - 0
     - +10.1 tile, +13.9 cluster, sign-off
     - 0
     - 0
     - 41,267 a tile, 66,947 in the top
     - ``25_bench_after_1_4.rst``
   * - 32
     - both
     - tests for two one-line RTL faults, layouts rebuilt byte-identical
       in CI, whole sign-off: tile ``SIGNOFF PASS``, cluster ``SIGNOFF
       PASS``
     - +27.9 tile, +8.7 cluster, sign-off
     - 0
     - +10.1 tile, +13.9 cluster, sign-off
     - 0
     - 0
     - 41,267 a tile, 66,947 in the top
     - ``26_fault_tests.rst``
