.. ============================================================================
.. 12_corridor.rst : sensor corridor and the per-layer hand-off LEF
.. ============================================================================

======================================================
Run 15: sensor corridor and the per-layer hand-off LEF
======================================================

1. Cause
========

The chip could neither place nor wire its thermal sensor and process monitor
in the keep-out of release 1.0. The hand-off LEF of each level was the
flow's own abstract, which obstructs every layer over the whole outline, so
the keep-out showed no opening. The cluster also offered no route from the
keep-out to an edge, since the tiles and the spine surround it.

2. Fix
======

The cluster floorplan now reserves a corridor on M4 and M6 from the
keep-out's west side to the west edge, 2.70 um tall, along the channel
between the north and middle tile rows (Batna-MTTKRP Cluster Specification,
Section 12.3). It holds 28 M4 and 21 M6 tracks at twice the minimum pitch.
The floorplan stage puts routing obstructions on both layers over it and
removes the rows under it, because the M1 and M2 rails there would have no
via stack to the M5 straps through the M4 obstruction. The corridor lies
between two pairs of M6 straps, so the grid stage cuts none.

The west side was taken from the congestion map of the release layout. Its
global-routing hot spot is east of the keep-out, at (235 to 242, 273 to
277) um beside the broadcast stage, and the channel west of the spine
carries no wiring of the top, since every tile pin faces the spine. A
corridor up the spine to the north edge would have taken vertical tracks
from the north row's wiring, which already passes the keep-out at about 40%
of its tracks, and would have had to fit between M7 straps 2.16 um apart.

The hand-off LEF of both levels is now drawn from the final GDS by its own
generator. Each metal's shapes are snapped out to a 0.5 um grid and merged,
the pins of the flow's abstract are kept clear by one routing pitch, and
every routing blockage of the layout stays open on its layer. The flow
keeps writing and reading its own abstracts, so the cluster layout still
reads the tile abstract it read before. A read-back compares each hand-off
LEF with the GDS and the DEF, layer by layer, in ``make check-views``.

3. Layouts
==========

The cluster was laid out twice on four threads, with the release tile:
once from the release scripts, and once with the corridor. The first gave
exactly the figures of run 14, so it stands for the release layout below.
The grid stage reported one rebuild of a cut-off part of the grid on the
corridor layout, and its own check then found every shape of VDD and VSS
connected. The GDS of the corridor layout has no shape on M4, M6, V4, V5 or
V6 inside the corridor, and the M6 straps of the channel are those of the
release layout. The final stage of each layout gave:

.. code-block:: text

   release   setup  SS   WNS      20.5 ps  TNS        0.0 ps
             hold   FF   WNS      11.2 ps  TNS        0.0 ps
             cells             52851
   corridor  setup  SS   WNS      19.9 ps  TNS        0.0 ps
             hold   FF   WNS       9.9 ps  TNS        0.0 ps
             cells             51270

The cost of the corridor is given in the following table. Routing figures
are the global router's after its own repair, and the slacks are the
router's timer at SS with the level's own extraction. Near the corridor
means within 20 um of it (x up to 224.2 um, y 269.3 to 312.0 um).

.. list-table:: Release layout and corridor layout
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release
     - Corridor
   * - Placement area free of macros and blockages
     - 28,456 um2
     - 27,913 um2
   * - Global-route edges over capacity, all with free tracks
     - 12
     - 391
   * - Of these near the corridor
     - 0
     - 0
   * - Tightest area, share of what detailed routing can fill
     - 111%, at (239.4, 273.6) um
     - 111%, at (241.7, 282.7) um
   * - M4 and M6 capacity
     - 964,282 and 665,102
     - 949,098 and 652,998
   * - M4 and M6 usage
     - 25.1% and 20.9%
     - 26.0% and 21.6%
   * - Global-route wire length
     - 904,699 um
     - 909,671 um
   * - Detailed-route violations
     - 0
     - 0
   * - Worst setup slack, whole cluster
     - 9.5 ps
     - 27.5 ps
   * - Worst setup slack near the corridor
     - 75.7 ps
     - 32.1 ps
   * - Endpoints near the corridor under 100 ps
     - 8
     - 5
   * - Sign-off setup slack at SS, whole cluster
     - 3.4 ps
     - 19.0 ps
   * - Sign-off slack at SS of the ring-to-core paths under a maximum delay
     - 83.1 ps
     - 41.8 ps
   * - Sign-off hold slack at FF
     - 11.1 ps
     - 8.7 ps
   * - Sign-off port skew of ``core_clk`` at SS, limit 33.3 ps
     - 14.6 ps
     - 16.3 ps
   * - Top cells
     - 52,851
     - 51,270
   * - Latest clock arrival at a tile clock pin
     - 306.9 to 317.7 ps
     - 269.7 to 278.4 ps
   * - Static drop, VDD, whole cluster
     - 0.99%
     - 0.90%
   * - Static drop, VSS, whole cluster
     - 1.02%
     - 1.12%
   * - Worst static drop near the corridor, VDD and VSS
     - 0.64% and 0.70%
     - 0.54% and 0.72%

The edges over capacity all lie east of the keep-out, at 230 to 250 um in x
and 270 to 290 um in y, the release layout's own hot spot. None is on M4
or M6 near the corridor. The rows taken out under the corridor moved the
placement as a whole, and the hot spot grew with it. Detailed routing was
clean in both. The worst path near the corridor runs from tile 2's stream
read pointer to ``u_csf_stream.csf_data[183]`` at (190.4, 292.8) um, just
above the corridor, and carries 87 ps of hold buffers that the release path
did not. The tree of the corridor layout has 149 fewer clock buffers and
reaches the tile clock pins about 40 ps earlier.

The sign-off figures of the release layout are those of run 14. On the
corridor layout ``signoff run signoff/cluster.toml --only slack,clocks``
passed both checks. The worst setup path of both layouts is a channel
input. The ring-to-core paths, timed against their maximum delay, lost the
most: the worst runs from ``u_ring_node.pend_addr[2]`` to
``u_ring_node.core_rdata[31]`` at (203.3, 190.5) um, 100 um south of the
corridor, where the corridor changed only the placement. Sign-off's report
holds five paths a group, and those of ``core_clk`` are all channel inputs,
so the spine's own paths are compared by the router's timer above.

The static drops are sign-off's ``ir`` check at full-load power, one run a
layout (``signoff run signoff/cluster.toml --only ir``), each with the power
that this run estimates for its own netlist (24.4 mW in the top of the
release layout, 23.5 mW with the corridor). The release column is the same
check on the layout from the release scripts. The whole sign-off of run 14
read 1.33% and 1.12% on that layout, so only the two columns compare with
each other. The VSS drop rose at (231.2, 4.3) um, at the south edge, where
the corridor changed nothing but the placement. The drops near the corridor
are the worst of the 36,000 to 54,000 cell terminals in that box, read from
the voltages of the same runs.

4. Hand-off LEF
===============

The hand-off LEFs and their read-back on the corridor layout are given in
the following table.

.. list-table:: Hand-off LEF
   :header-rows: 1
   :widths: 16 20 40 24

   * - Level
     - Size
     - Obstruction rectangles
     - Read-back
   * - tile
     - 181 kB
     - 2,964 on M1 to M6
     - PASS
   * - cluster
     - 668 kB
     - 16,756 on M1 to M8
     - PASS

.. code-block:: text

   M4: GDS covered by 89 obstruction pieces and 83 pins, 2 openings clear
   M6: GDS covered by 63 obstruction pieces and 51 pins, 2 openings clear
   M8: GDS covered by 34 obstruction pieces and 0 pins, 0 openings clear
   M9: GDS covered by 0 obstruction pieces and 17 pins, 0 openings clear
   hand-off LEF mttkrp_cluster: PASS (0 failures)

The read-back takes each library cell and via as its bounding box on each
layer, which covers its shapes, and each SRAM black box as the pins and
obstructions of its LEF. A pass is therefore sound, but the read-back can
fail on a cell whose box and not its metal reaches an opening. The bad
input, the cluster LEF with one M6 obstruction over the whole outline as the
flow's abstract had, fails it:

.. code-block:: text

   FAIL M6: obstruction within 32 nm of a pin at (0.000 145.441 0.100 145.535) (51 places)
   FAIL M6: obstruction in the opening (0.0, 289.32, 204.24, 292.02) at (0.002 289.322 204.238 292.018)
   FAIL M6: obstruction in the opening (203.24, 276.335, 235.24, 308.335) at (203.242 276.337 235.238 308.333)
   hand-off LEF mttkrp_cluster: FAIL (3 failures)

5. Not checked
==============

Of sign-off, only ``ir``, ``grid``, ``placement``, ``slack`` and ``clocks``
were run on the corridor layout, and all passed. DRC, LVS, routing, power
and the rest wait for the release run, and the tile's views were not
rebuilt. Flat timing across the levels was not run, so the earlier clock
arrival at the tile pins is held only by the cluster's own checks. No
chip-level router has read the hand-off LEF, and no wire was routed in the
corridor.
