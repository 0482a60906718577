.. ============================================================================
.. 18_sensor_supply.rst : sensor supply pins and the third M8 strap
.. ============================================================================

=====================================================
Run 22: sensor supply pins and the third M8 strap
=====================================================

1. Cause
========

The sensor and the monitor in the keep-out had no VSS connection
(Batna-MTTKRP Design Review, finding S1). The grid stage made only the M9
straps into supply pins. The flow's abstract therefore listed the M8 straps
as metal of no pin, and the hand-off LEF, which takes its pins from that
abstract and obstructs every other metal of the GDS, showed them as
obstructions. Only one VDD strap of M9 (x 225.28 um) crosses the keep-out,
and both VSS straps of M9 (x 200.28 and 250.28 um) end outside it.

The grid settings asked for three M8 straps under each bump row, 3.2 um
apart, and the layouts had two. The grid generator drops a strap without a
message when it lies too close to a strap of its own net that it has
already drawn, so the middle strap of each bundle, drawn after the lower
one, was lost. Probes of the grid stage alone, on the release floorplan,
gave the following bundles.

.. list-table:: Straps drawn per bump row by centre distance
   :header-rows: 1
   :widths: 30 20 20 30

   * - Strap width
     - Centre distance
     - Gap
     - Straps kept of three
   * - 1.6 um
     - 3.2 um
     - 1.6 um
     - 2 (the middle one lost)
   * - 1.6 um
     - 3.6 um
     - 2.0 um
     - 2
   * - 1.6 um
     - 3.65 um
     - 2.05 um
     - 3
   * - 1.6 um
     - 3.8 um
     - 2.2 um
     - 3
   * - 1.0 um
     - 2.0 um
     - 1.0 um
     - 2
   * - 1.0 um
     - 2.2 um
     - 1.2 um
     - 3

The bump plan's own check (``make check-sources``) asks only for some M8
strap of the rail within the pad of each bump row, so it passed with two.

2. Fix
======

The bundle straps now stand 3.8 um apart, and the grid stage counts the M8
straps of each net after the grid is built and stops when a bundle is
short. Set back to 3.2 um, the stage stopped with
``VDD has 18 M8 straps where the bundles ask for 27``.

The grid stage makes the M8 straps supply pins beside the M9 straps. Over
the keep-out, VDD now has its M8 strap at y 279.08 um and its M9 strap, and
VSS its three M8 straps at y 296.48, 300.28 and 304.08 um. The hand-off LEF
generator stops when any metal over a keep-out is not a pin of the flow's
abstract. Given that abstract with the M8 straps of VDD and VSS moved to
its obstructions, it stopped with:

.. code-block:: text

   FAIL M8: metal over the keep-out that is no pin of abstract_m8_obstructed.lef,
            such as (203.24 276.335 235.24 276.5)

The LEF read-back now asks each level for a pin with ``USE POWER`` and
one with ``USE GROUND``. Over each keep-out both rails must have pin
shapes, every metal must be a supply pin, and no layer may be obstructed.
The new cluster LEF passed, and the tile LEF passed with its M6 pins. The
bad input of ``make check-views``, the new cluster LEF with its 51 M8
supply shapes moved to the obstructions as release 1.1 had them, failed:

.. code-block:: text

   FAIL pins: VDD has other shapes in the LEF than in the layout
   FAIL pins: VSS has other shapes in the LEF than in the layout
   FAIL supply: VSS (USE GROUND) has no pin shape over the keep-out (203.24, 276.335, 235.24, 308.335)
   FAIL supply: M8 metal over the keep-out (203.24, 276.335, 235.24, 308.335) is not a supply pin, ...
   FAIL supply: M8 obstruction over the keep-out (203.24, 276.335, 235.24, 308.335) at ...
   hand-off LEF mttkrp_cluster: FAIL (5 failures)

3. Layout
=========

The cluster was laid out again on four threads
(``make final-cluster PNR_THREADS=4 THREADS=4``) with the release tile. The
grid stage drew 27 VDD and 24 VSS straps on M8, against 18 and 16 before,
and found every shape of both nets connected. The final stage gave:

.. code-block:: text

   setup  SS   WNS      31.7 ps  TNS        0.0 ps
   hold   FF   WNS      10.3 ps  TNS        0.0 ps
   hold   SS   WNS      22.6 ps  TNS        0.0 ps
   cells             52132
   router markers    0

The floorplan check and the feed-point check (``make check-floorplan`` and
``make check-sources``) passed on this layout. The M8 pins run from x 1.08
to 437.40 um, the core's width, where the straps themselves end 0.3 to
3.4 um short of it. The GDS merge draws each pin as metal too, so those
ends are now metal of the grid.

4. Static drop
==============

Sign-off's IR check was run alone on the release layout and on the new
one, each into a folder of its own:

.. code-block:: text

   signoff run signoff/cluster.toml --only ir --out build/ir-before -j 4   (release layout)
   signoff run signoff/cluster.toml --only ir --out build/ir-after -j 4    (new layout)

This build holds no passing run of the tile, so both runs took each tile as
0 mW and drew the top's 23.7 mW alone. The tile's own power was then
measured with ``signoff run signoff/tile.toml --only power --out
build/signoff/tile -j 4`` (33.648 mW), and both IR runs were repeated with
``macro_mw.mttkrp_tile = 33.648`` in a copy of the configuration that was
not committed (``--out build/ir-before-tiles`` and ``build/ir-after-tiles``,
225.6 mW in all). The release layout then gave exactly the figures of
run 19.

.. list-table:: Cluster static drop at full load
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - With the tiles' power (225.6 mW)
     - 1.471%
     - 1.119%
     - 1.092%
     - 1.018%
   * - Top cells alone (23.7 mW)
     - 1.029%
     - 0.801%
     - 0.987%
     - 0.971%

The worst VDD point moved from a clock buffer at (191.6, 127.7) um in the
spine to one at (193.0, 136.4) um, and the worst VSS point to a clock
buffer at (203.3, 2.7) um by the channel ports. The third strap takes
2.5 mV off VDD (10.30 to 7.83 mV) and 0.5 mV off VSS (7.64 to 7.13 mV),
whose worst point now lies at the south edge, below the first VSS row.

5. Chip-level trial
===================

``make sensor-trial`` builds a top 444.24 x 438.48 um that places the
cluster from its hand-off LEF 5.76 um east of the west edge, with a
30 x 30 um stand-in sensor in the keep-out. The script writes the
stand-in's LEF: 32 signal pins at its west side, 16 on M4 and 16 on M6 on
every second track of the corridor, two M7 straps of each rail, and
obstructions on M1 to M6 over its body. The sensor's M7 straps and the
cluster's M8 pins over the keep-out are drawn again as top wires and joined
by the grid generator. The signals were routed on M4 to M6 to pins on the
top's west edge.

.. code-block:: text

   VDD: 2 via arrays from the sensor's M7 to the cluster's M8
   VSS: 6 via arrays from the sensor's M7 to the cluster's M8
   signal nets routed                       32 of 32
   signal nets leaving the corridor rows    0
   router DRC markers after routing         0
   router DRC markers, whole trial          0

The router kept every wire on its layer along the corridor, with vias only
at the pins at both ends, and moved 7 of the 16 M6 signals to M4. A VDD
strap drawn across the corridor after routing gave 11 shorts in the same
whole-trial check, so the check does see the wires there.

6. Not checked
==============

- Sign-off was not run beyond its ``ir`` check on either layout, so the
  new grid and pins have not been through ``drc``, ``lvs``, ``grid`` or the
  timing groups. The longer M8 ends in particular are unchecked by the
  kit's rules.
- ``make check-views`` was not run whole, because the hand-off needs a
  sign-off run for its SDC. The LEF read-back and its new bad input were
  run by hand on the LEF of ``build/cluster/handoff_lef``.
- The tile was not laid out again, and its LEF and IR are those of
  release 1.1.
- The IR analysis still draws no current in the keep-out, since the
  sensor's current is not known. The trial checks that the supply joins,
  not the drop under its load.
- The trial's stand-in has no layout, so the join was checked by the
  router's rules only, not by a GDS deck.
