.. ============================================================================
.. 24_release_1_4.rst : release 1.4 defects, layouts and sign-off
.. ============================================================================

=====================================================================
Runs 28 to 30: release 1.4 defects, layouts, sign-off and release
=====================================================================

1. Defects and bench runs
=========================

Three defects of the release 1.3 RTL are mended in release 1.4
(Batna-MTTKRP Design Review, Section 10). ``apart`` now keeps the drain at
row 127 and taken until the drained count takes the group, ``ch_if`` counts
a read-beat credit as held from the cycle after its pulse at the pins and
no longer treats a beat dropped at the pins as a beat of a read, and
``perf_cnt`` counts interlock holds only from the tile's first retire. Each
defect has a new cluster bench run, written from the specifications, that
fails on the RTL of commit ea512eb (release 1.3's sources) and passes on
commit bfd05e5. The outcomes are given in the following table.

.. list-table:: New bench runs on the RTL before and after the mends
   :header-rows: 1
   :widths: 18 41 41

   * - Run
     - Release 1.3 RTL
     - Release 1.4 RTL
   * - ``spread_load``
     - ``spread_load_1``: 1,499, ``TILE_HOLDS`` 0 2 0 1 1 0, and tile 1
       retired 7,040 in 28,168 counted cycles. ``spread_load_2``: 1,499
     - 1,500, ``TILE_HOLDS`` 0 at every tile, in both images
   * - ``early_beat``
     - 17 ``ch_rd_credit`` pulses and ``CH_ERRORS`` 0x1 for a beat in the
       cycle of the first pulse and in the rise cycle of ``ch_link_up``.
       0x0 with 84 reads outstanding
     - 16 pulses and ``CH_ERRORS`` 0x4 in both cases, and 0x4 with reads
       outstanding
   * - ``late_first_retire``
     - ``TILE_RETIRED`` 1, ``TILE_CYCLES`` 4, ``TILE_HOLDS`` 412
     - ``TILE_RETIRED`` 1, ``TILE_CYCLES`` 4, ``TILE_HOLDS`` 0

The bench held twelve runs already, so the new runs join existing entries
of the run list. The whole bench took 26.8 s of simulator time in the
sign-off's bench check, and no existing run encoded the defects. The runs
ran in Verilator only, as sign-off runs them.

2. Layouts (run 28)
===================

Since the tile's RTL changes as well as the top's, both levels are laid
out again from the RTL, and the cluster's metal-only stage of release 1.3
leaves the build. The flow is release 1.2's, with one addition in the
cluster's final stage. Its first layout had three rings of wire on M1 on
clock nets (``clknet_leaf_7_core_clk`` and two leaves of the landing
queue's gated clock), which ``make flow-check`` refused as wiring faults.
``finish_route`` now opens them before the fill.

.. code-block:: text

   Loop clknet_leaf_7_core_clk M1 (234.198, 269.613)
   Loop clknet_leaf_5__022309_ M1 (235.44, 232.893)
   Loop clknet_leaf_17__022309_ M1 (206.928, 245.853)

The tile's final DEF has MD5 4e5a92ea93215816e988bb92fc60a28b and run
28's cluster DEF d7d065e4867da1b71e14c0e17087efb1. The flow's own timer
read tile setup +25.1 ps at SS and hold +10.6 ps at FF, and cluster setup
+6.2 ps and hold +14.0 ps.

3. Sign-off of run 28 and the fix stage
=======================================

The tile's whole sign-off with ``--record`` gave ``SIGNOFF PASS``, 28
passed, with setup +27.9 ps at SS and hold +10.1 ps at FF. The cluster's
gave ``SIGNOFF FAIL``, 27 passed, on two items.

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst load_slew20085/A 0.3341 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.035118 ns (at most 0.033335),
        u_ch_if.rd_valid_q$_SDFF_PP0_/CLK at 0.5369, mean 0.5017; 1 of 571 port registers over

The slew lies behind a rebuffer that the ECO's setup repair placed on
estimated wires, after the round's design repair. The port register
``rd_valid_q`` sits at the end of the always-on branch, whose padding
overshoots the gated branches' arrival. A new stage after the ECO
(``flow/cluster/fix.tcl``) extracts as sign-off does, moves that register's
clock pin from its leaf to the net that drives the leaf buffer, repairs
slew once more and repairs hold only if a path has fallen under the ECO's
margin. It resized 2 cells and added 1 buffer, and no hold path fell under
the margin. A first form of the stage took padding buffers out of the
branch and re-estimated the wires on global routes, after which hold
repair padded 552 narrow endpoints with 374 buffers and setup fell to
-12.8 ps, so it was dropped. The figures before and after the stage are
given in the following table.

.. list-table:: Cluster before and after the fix stage
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 28
     - Run 29
   * - Final DEF (MD5)
     - d7d065e4...
     - b5032f18...
   * - ``rd_valid_q`` clock at SS, stage's timer (ps)
     - 568.5
     - 535.3
   * - Setup at SS, sign-off (ps)
     - +11.4
     - +8.7
   * - Hold at FF, sign-off (ps)
     - +13.9
     - +13.9
   * - Channel inputs' setup at SS, ``make port-paths`` (ps)
     - +11.4
     - +8.7, under the 10 ps margin
   * - Verdict
     - ``SIGNOFF FAIL``, clocks and electrical
     - ``SIGNOFF PASS``, 29 passed

The setup path is ``ch_rd_valid`` to ``u_ch_if.rd_data_q[172]`` in both.
The stage's own timer, on the same extraction, reads it at +8.2 ps before
and after, so the loss most likely lies in the mean clock arrival from
which the port budgets count. This was not traced further. The own check
``make port-paths`` therefore fails on the release layout, and the miss is
listed in the README.

4. Whole sign-off of run 29
===========================

The cluster's whole sign-off with ``--record`` on the layout with the fix
stage gave ``SIGNOFF PASS`` with 29 checks passed, and its figures and the
tile's of run 28 are in ``runs/signoff.csv``. Excerpts are in
``runs/signoff_run28_tile.txt`` and ``runs/signoff_run29_cluster.txt``.

.. code-block:: text

   figures: ... bench_nonzeros_per_kcycle=1500 ... synth_cells=48362 ...
            wire_length_um=9.1333e+05 power_mw=225.95 period_ns=0.6667
            setup_slack_ns=0.00872 hold_slack_ns=0.01387
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The cluster's mutants check caught 26 of 30 of the whole draw, with 85%
needed, and 19 of 20 of the control draw. Survivors 11, 17 and 21 are
those of release 1.3. Survivor 23 inverts the clock at tile 5's gate, with
which the tile runs half a cycle late and gives exact results in a
simulation without delays. The tile port monitor of ``make
check-tile-ports`` now fails when a tile output changes between a falling
and the next rising edge. It passes on all 12 monitored runs of the
release 1.4 RTL and fails all 12 with every tile gate's clock inverted,
which is its new bad input in ``make check-faults``. The mutant itself, at
one tile, was not run through it. The tile's check caught 28 of 30 and 19
of 20, with survivors 6, 33 and control 98 as in release 1.2.

5. Own checks
=============

The own checks of ``make checks`` ran on the layouts of runs 28 and 29 and
passed, with the figures of the following table. ``make check-sram-enables`` passed on the same
final netlists, every read of the 72 macros carrying used data (278,410 of
278,410) with no enable in idle. ``make check-tile-ports``, ``make
check-status-cycle`` and ``make check-sram-use`` passed on the
release 1.4 RTL, and ``make check-spares`` and ``make check-floorplan`` on
the release 1.4 layouts.

.. list-table:: Own checks on the release 1.4 layouts
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - SLVT share
     - tile 11.95%, cluster 10.84%
   * - Flops behind a clock gate
     - tile 99.93%, cluster 99.58%
   * - Tile utilization, spares left out
     - 63.06%
   * - Scan shift
     - 8 tile chains, 61 cluster chains with 76,466 flops, longest 1,759
   * - Reset X
     - pass at both levels, RTL and final netlists
   * - Power at TT
     - full load 162.2 mW, partial load 42.60%, idle 1.74%
   * - Flat timing
     - setup +18.0 ps at SS, hold +27.0 ps at SS and +10.1 ps at FF
   * - Port paths
     - FAIL: channel inputs' setup +8.7 ps at SS, under 10 ps
   * - Spare islands
     - tile 31 islands, 465 spares, reach 24.2 um; cluster 45 islands, 675
       spares, reach 36.7 um, every island whole
   * - Widest channel between tiles
     - 11.83 um

6. Release run (run 30)
=======================

Release 1.4 is commit aae75d7, tagged ``v1.4``. It was cloned into a
folder beside the specification's lock, with an empty build folder, and
both levels were laid out from it at eight threads. The final DEFs were
byte-identical to those of runs 28 and 29 (tile 4e5a92ea..., cluster
b5032f18...). ``signoff run --release`` then ran at eight sign-off jobs, the
tile's first and the cluster's after it, one at a time, while the own
checks' gate-level runs, the hand-off jobs and a CI run used the machine
beside them. The verdicts are given in the following table, and excerpts
are in ``runs/signoff_release14_tile.txt`` and
``runs/signoff_release14_cluster.txt``.

.. list-table:: Verdicts of run 30
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Tile
     - Cluster
   * - ``signoff run --release``
     - ``SIGNOFF PASS``, 29 passed, record 17 of 17
     - ``SIGNOFF PASS``, 30 passed, record 22 of 22, about 85 minutes

Both runs gave the figures of runs 28 and 29, and the cluster's mutants
check the same draw and survivors (11, 17, 21, 23 and control 90).

CI (``.ci/run``) passed on a clean clone of commit 1b5946a, which differs
from aae75d7 only in the IR maps, with an empty HOME, in 1,852 s, beside
the cluster's release run.

7. Not run or unchecked
=======================

``make signoff`` was not run as such in the clean checkout. The release
runs of run 30 stand in for its sign-off runs, and its own checks ran in the
working tree on the same layouts (Section 5). The hand-off views and their
checks are described in the Batna-MTTKRP Integration Notes, which name the
runs of each figure.
