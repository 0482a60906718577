.. ============================================================================
.. 16_release_1_1.rst : release 1.1 layouts, sign-off and own checks
.. ============================================================================

==========================================================
Runs 19 and 20: release 1.1 layouts, sign-off and release
==========================================================

1. Changes
==========

Release 1.1 lays both levels out again in the outlines of release 1.0, with
the RTL unchanged. The layouts carry the sensor corridor (run 15), the
port-path changes (run 16), the tile views on the level's own extraction
and the views hook (run 17) and the spare-cell islands (run 18). The final
layouts' parasitics are extracted by OpenROAD from the final DEF, as the
sign-off extracts them, so the hand-off SPEF, the timing views and the
hand-off SDC rest on the parasitics that sign-off times.

Run 19 is the whole sign-off of both levels with ``--record`` on commit
719ec22, whose layouts were built at eight threads in the working build.
Run 20 is the release: a clean clone of commit 748cdfd, which adds only the
recorded figures, laid out from an empty build folder, then ``signoff run
--release`` for the tile and the cluster. A first attempt laid both levels
out with final DEFs and netlists byte-identical to those of run 19, and the
tile gave ``SIGNOFF PASS``; the cluster's run was cut off before its
verdict, and that build was lost with the machine. Run 20 was then
made whole on a new machine: a clean clone of 748cdfd, both levels laid
out at eight threads from an empty build folder in 5 minutes, the tile's
``signoff run --release`` (29 passed, 14 minutes) and the cluster's (30
passed, 60 minutes). Every figure that the two runs print equals the one
that run 19 recorded (``runs/signoff.csv``), to the printed digit; run
19's files were gone, so the repeat's layouts were not compared with them
byte for byte. The excerpts ``runs/signoff_tile.txt`` and
``runs/signoff_cluster.txt`` are from this run.

2. Sign-off
===========

Both runs gave ``SIGNOFF PASS`` at both levels. The main figures of run 19
are given in the following table beside those of release 1.0 (run 14).

.. list-table:: Sign-off figures, release 1.0 against release 1.1
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Tile 1.0
     - Tile 1.1
     - Cluster 1.0
     - Cluster 1.1
   * - Setup at SS (ps)
     - +11.4
     - +28.4
     - +3.4
     - +32.4
   * - Hold at FF (ps)
     - +10.1
     - +9.9
     - +11.1
     - +9.8
   * - Hold at SS (ps)
     - +25.7
     - +24.3
     - +28.1
     - +21.7
   * - Port skew of ``core_clk`` (ps)
     - n/a
     - 17.1
     - 14.6
     - 15.8
   * - Static IR, worst rail
     - 0.375%
     - 0.318% (VSS)
     - 1.33%
     - 1.47% (VDD)
   * - Power estimate (mW)
     - 33.2
     - 33.6
     - 223.5
     - 225.6
   * - Placed cells, spares included
     - 41,360
     - 41,864
     - 52,851
     - 51,813
   * - Checks passed
     - 29
     - 28
     - 30
     - 29

The tile passed 28 checks with frozen, antenna, rebuilt, levels, faults and
record not applicable, and the cluster 29 with frozen, antenna, rebuilt,
faults and record not applicable; record is judged only without
``--record``. The mutant survivors are tile 6, 33 and 98 and cluster 2, 11
and 90, so ``final_delay`` kills cluster 12 in the whole run too.

The cluster's worst VDD drop moved from 1.33% to 1.47%, at (191.6, 127.7)
um in the spine's south-west, 160 um south of the corridor. The cluster
placed 1,038 fewer cells than release 1.0 with its 615 spares, because hold
repair added fewer buffers (run 16).

3. Port paths in both timers
============================

The worst port path of each class at sign-off (run 19) and in the flow's
timer on the same final database, with the constraints read after the
flow's own extraction, is given in the following table in ps. The third
column is the flow's timer with the sign-off's SPEF in place of its own
extraction.

.. list-table:: Worst port paths, flow against sign-off
   :header-rows: 1
   :widths: 34 16 22 28

   * - Level, class, check
     - Flow
     - Flow, sign-off SPEF
     - Sign-off
   * - cluster, channel in, setup SS
     - +33.3
     - +31.7
     - +32.4 (``ch_rd_valid``)
   * - cluster, channel in, hold FF
     - +18.1
     - +9.9
     - +10.1 (``ch_rd_data[31]``)
   * - cluster, channel out, setup SS
     - +68.4
     - +27.7
     - +86.6
   * - cluster, channel out, hold FF
     - +32.8
     - +17.5
     - +52.5
   * - cluster, ring in, setup SS
     - +3448.9
     - +3482.8
     - +3483.2
   * - cluster, ring out, hold FF
     - +148.0
     - +145.9
     - +146.0
   * - tile, inputs, setup SS
     - +26.1
     - not run
     - +28.4 (``bc_valid``)
   * - tile, inputs, hold FF
     - +16.5
     - not run
     - +16.7
   * - tile, outputs, setup SS
     - +79.5
     - not run
     - +94.8
   * - tile, outputs, hold FF
     - +42.3
     - not run
     - +51.5

On the inputs the flow's timer with the sign-off's SPEF gives the
sign-off's figure within 0.7 ps. The rest of each input difference is the
router's extraction, which the flow's stages up to the final report still
use: it reads the channel inputs' hold at FF 8 ps better than sign-off, and
the ECO's 5 ps hold margin does not cover that, so the channel inputs end
at +10.1 ps. Outputs differ by rule: the flow's timer takes the reference
register's early arrival for a setup check and credits the shared tree,
while sign-off takes the late arrival without credit (run 16), so the flow
is pessimistic there. Every channel, ring and tile port path has at least +10 ps of
setup at SS and of hold at FF at sign-off.

4. Own checks
=============

The own checks ran in the working build on the layouts of run 19, which the
first attempt of run 20 reproduced byte for byte. Their results are given in
the following table.

.. list-table:: Own checks on the release 1.1 layouts
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - SLVT share
     - tile 13.86%, cluster with six tiles 13.12% (limit 25%)
   * - Gated flops
     - tile 99.93%, cluster 99.58% (target 92%)
   * - Tile utilization
     - 63.08%, spares left out
   * - Scan shift
     - 8 tile chains and 58 cluster chains, spare flops off the chains
   * - Four-state reset
     - no control output unknown, RTL and final netlists of both levels
   * - Flat timing
     - setup +30.9 ps at SS, hold +21.7 ps at SS and +9.8 ps at FF
   * - Spare islands
     - tile 32 islands, 480 cells, farthest cell 23.8 um; cluster 41
       islands, 615 cells, 34.5 um
   * - IR maps
     - cluster VDD 1.471%, VSS 1.092%; tile VDD 0.306%, VSS 0.318% at full
       load (1.839% and 0.398% at 1.25 times)

The power ratios, the SRAM enables, the views and the hand-off SDC are
given in the README with the run that made them.

5. Not checked
==============

- The flow's stages before the final report still time with the router's
  extraction, so the flow reads the channel inputs' hold 8 ps better than
  sign-off. An ECO on the sign-off's SPEF was not tried.
- The tile's port paths were not timed in the flow with the sign-off's SPEF.
- No metal fix was made with the spare cells, and no chip router has read
  the hand-off LEF or routed the corridor.
- The sensor's supply in the keep-out is open (Batna-MTTKRP Design Review,
  finding S1).
