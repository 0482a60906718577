.. ============================================================================
.. 08_cluster_ir.rst : cluster static IR on VDD and the baseline sign-off
.. ============================================================================

======================================================
Run 9: cluster static IR and the frozen RTL's sign-off
======================================================

Run 8 missed static IR on VDD at the cluster by 0.18 points:

.. code-block:: text

   FAIL  ir          drop/VDD: 1.9809 % (at most 1.8), 13.9 mV at u_tile_4 (95.067, 68.505)

1. Cause
========

Sign-off takes each hardened tile as one load of its own full-load power
(33.8 mW, 48.3 mA at 0.7 V), joined to the middle and both ends of each of the
tile's 25 M6 supply straps, and reports one voltage a tile at the middle of
its supply pins. The per-segment currents of an IR-only run
(``--only power,ir`` on the layout of commit 3dcb098, rebuilt) were followed
from that point upstream along the largest current, with each segment's
resistance from the kit's sheet resistances and the via arrays of the DEF.

.. code-block:: text

   path drop 14.2 mV: M8 10.6, M6 2.5, M7 0.7, V6 0.35, V7 0.04, V8 0.01

The M8 rows, one 1.6 um strap of each net every 50 um, carry a tile's current
sideways to the bump columns, up to 30 um, and hold three quarters of the
drop. The M6 run from the middle of a tile strap to the nearest M7 strap of
its net (10.8 um pitch) holds most of the rest. The M6 to M7 arrays over the
tiles have 28 cuts and are not the cause.

2. Fix
======

A grid analysis of the power-grid stage with the tiles' current alone, in
OpenROAD's analyzer with sign-off's sheet resistances and feed points, took
38 s a variant and reproduced the failing figure (1.96%).

.. list-table:: VDD drop of the grid variants, tiles' current alone
   :header-rows: 1

   * - Variant
     - Drop
   * - as run 8 (M7 at 10.8 um, one M8 strap a row)
     - 1.96%
   * - M7 at 5.4 um
     - 1.42%
   * - three M8 straps a row, 3.2 um apart
     - 1.44%
   * - both
     - 1.01%

Both changes went in (commit 026f869). M8 is at most 2 um wide in the kit's
rules, so a row is a bundle of straps. The denser M7 takes 20% of M7 over the
tiles, where global routing had used 5.6% of it. The feed points are now
generated from the bump plan (commit a1910e0), which also removed the repeated
point of each column of the top VDD row.

3. Sign-off of the frozen RTL
=============================

The tile's whole run on the rebuilt layout (commit c7781e5) gave SIGNOFF PASS
with 28 checks passed (setup +14.5 ps, hold +10.7 ps, IR 0.445%, power
33.8 mW). The cluster's whole run on the layout of commit 026f869 passed 27
checks and failed two:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.00887 ns (at least 0), ch_rd_data[141] to
                 u_ch_if.rd_data_q[141]$_DFFE_PP_/D; 3 of 37833 endpoints miss
   FAIL  ir      pending/drop/VDD: nothing fails under the pending row
                 cluster:ir:drop/VDD: remove the row
   SIGNOFF FAIL cluster (not signed off): 27 passed; failed: ir, slack

Static drop is now 1.52% on VDD and 1.07% on VSS, against 1.8%, so the IR
item failed only on its pending row, which is removed. The setup miss is a
channel input: the read beat register sits 85 um up the spine from its pin,
behind two hold buffers, and the router's own extraction read that path
15 ps faster than sign-off (+5.8 ps in the flow's final report). The
cluster's ECO round now repairs setup to 20 ps of margin (commit 26bda06).
The frozen RTL's layout was not signed off again, since the RTL round below
replaced it.

.. list-table:: Cluster before and after
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - Static drop VDD
     - 1.98%
     - 1.52%
   * - Static drop VSS
     - 1.80%
     - 1.07%
   * - Setup slack, sign-off
     - +28.2 ps
     - -8.9 ps
   * - Hold slack, sign-off
     - +7.8 ps
     - +10.6 ps
   * - Power at full load (estimate)
     - 224.5 mW
     - 225.1 mW
