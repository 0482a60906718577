.. ============================================================================
.. 07_cluster_signoff.rst : whole sign-off runs of the cluster
.. ============================================================================

===============================
Run 8: cluster sign-off
===============================

The cluster was routed on the routed tile's views (setup +25.8 ps at SS, hold
+10.9 ps at FF, no router marker) and given whole sign-off runs after the tile
had passed. The first run failed three items (the crossing one in a run stopped early):

.. code-block:: text

   FAIL  crossings   1 crossings with no [[crossing]] entry: u_clk_rst.unit_reset[0] (core_clk)
                     to u_ring_node.u_core_reset_sync.meta (ring_clk)
   FAIL  exceptions  1 of 34 exceptions have no reason ... constraints/cluster_func.sdc:118
                     12 of 34 exceptions match no path in any mode ...
   FAIL  ir          drop/VDD: 1.9809 % (at most 1.8), 13.9 mV at u_tile_4 (95.067, 68.505)

The ring node's copy of the core reset now comes from the first of the
top's unit reset registers, so the crossing entry names that register. The
exceptions item failed because a comment was added to the constraints while
the run was reading them, which moved the line numbers between the timing
sessions and the exceptions check; the run was repeated on unchanged files.

The drop is worst at the centre of each tile, where sign-off injects the
tile's current at a single point. VDD reads 1.98% and VSS 1.796% against the
cluster's share of 1.8%. Every other check of the first run passed, slack at
every corner and mode included. The IR miss is open: the top's M7 straps and
the M6 to M7 vias over the tiles need to be denser, which takes another
layout and sign-off run.

Flat timing across the hierarchy (the six tile copies with their own
parasitics) gave +21.6 ps setup and +14.7 ps hold at SS, and +1.8 ps hold at
FF, which leaves little margin at the tile boundaries. The scan shift
simulation shifted all 58 chains of the final cluster netlist (71,239 flops)
and the four-state reset simulation found no unknown control output.

The whole run on the mended crossing entry gave SIGNOFF FAIL with 27 checks
passed and two failed, exceptions and ir, as described above. Setup slack was
+28.2 ps and hold slack +7.8 ps over every mode and corner, power at full load
224.5 mW (an estimate, with typical-only SRAM views), and the cluster's DRC
passed on the windows the deck checks. Its verdict lines are in
runs/signoff_cluster.txt and its figures in runs/signoff.csv.

An exceptions-only rerun on the committed constraints then passed:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 2022 s

So static IR on VDD is the cluster's one open sign-off item, and a whole run
is still needed to show the verdict.
