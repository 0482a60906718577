.. ============================================================================
.. 21_release_1_2_signoff.rst : release 1.2 sign-off from a clean checkout
.. ============================================================================

======================================================
Run 25: release 1.2, make signoff and the release runs
======================================================

1. Changes
==========

Run 24 left the cluster ``SIGNOFF OPEN`` with its mutants check at 25 of 30
against the 26 that sign-off asks. Three commits changed the benches and
the own checks, and none changed the RTL, the constraints or the layout
scripts.

- eb6b16b adds the cluster bench run ``drain_order``. The controller model
  returns no write-beat credit until every tile has retired its nonzeros
  and every tensor read is answered, and then lets only one row's two
  credits out at a time, so that the first 60 row writes must go in tile
  rotation (Batna-MTTKRP Interface Specification, Section 10). On a scratch
  copy of the RTL with mutant 2 applied the run fails at the fourth write,
  tile 4 after tile 2. It joins the ``ring_reset,credit_breach`` run, so the
  bench keeps twelve runs, and adds about a second to it.
- 40b6b96 mends the A-partial use check. Its one listed miss came from the
  check: tile 1 writes its macro 0 on the first edge after ``core_rst_n``
  falls, as the last step of an update of the job that the reset kills,
  and a macro monitor that ran after the check's clear on that edge still
  queued the write. The check now empties its queue as it arms. The run
  passes with 8,593 writes judged and no fault, no miss is listed, and the
  check still fails on its bad input.
- e3099c1 makes ``make port-paths`` fail on a port group under 10 ps of
  setup at SS or of hold at FF. Its bad input fails in ``make
  check-faults``, which catches 17 of 17.

The cluster's lock, design, bench, coverage and mutants checks on the
branch gave 26 of 30 for the whole draw and 19 of 20 for the control draw
before the merge, and sign-off asked for the pending row to go.

2. Sign-off
===========

Commit e3099c1 was cloned into a folder beside the specification's lock,
with an empty build folder, and ``make signoff`` was run at eight threads.
It laid out both levels, ran the whole sign-off of the tile and then of the
cluster, and then the own checks of ``make checks``. The final DEFs are
byte-identical to those of run 24 (MD5 851e77ce4a2d9a5cd81aad31614f61e6 for
the tile and 303db48777501bad2c695790965d588f for the cluster). Then
``signoff run --release`` ran at each level in the same checkout, with its
own output folder, the cluster's taking the tile's plain run for its
``levels`` check. The verdicts are given in the following table.

.. list-table:: Verdicts of run 25
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Tile
     - Cluster
   * - ``make signoff``
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed
   * - ``signoff run --release``
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed

The lock check ran at both levels, since the checkout stood beside the
lock, and passed. Excerpts of the release runs are in
``runs/signoff_release12_tile.txt`` and
``runs/signoff_release12_cluster.txt``. Every figure equals run 24's but
the mutants, as the table below shows.

.. list-table:: Sign-off figures, run 24 against run 25
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 24
     - Run 25
   * - Tile setup at SS, hold at FF (ps)
     - +28.4, +9.9
     - +28.4, +9.9
   * - Cluster setup at SS, hold at FF and SS (ps)
     - +21.5, +13.4, +36.6
     - +21.5, +13.4, +36.6
   * - Cluster static IR, VDD and VSS
     - 1.481%, 1.565%
     - 1.481%, 1.565%
   * - Cluster power at full load
     - 230.3 mW
     - 230.3 mW
   * - Cluster mutants, whole and control draw
     - 25 of 30, 19 of 20
     - 26 of 30, 19 of 20

The cluster's survivors are 11, 16, 17 and 21 of the whole draw and 90 of
the control draw (Batna-MTTKRP Design Review, Section 8).

3. Own checks
=============

The own checks ran in the same checkout on the run 25 layouts. Their
results are given in the following table.

.. list-table:: Own checks of run 25
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - SLVT share
     - tile 13.86%, cluster with six tiles 12.22%
   * - Flops behind a clock gate
     - tile 99.93%, cluster with six tiles 99.58%
   * - Tile utilization
     - 63.08%
   * - Scan shift
     - 8 tile chains and 61 cluster chains
   * - Four-state reset
     - no control output unknown at either level, RTL and final netlists
   * - Flat timing between registers
     - setup +24.0 ps at SS, hold +9.9 ps at FF and +24.3 ps at SS
   * - Power ratios
     - partial load 42.12%, idle 1.69% of 166.3 mW
   * - Spare islands
     - tile 32 islands, 480 cells, 23.8 um; cluster 43 islands, 645
       cells, 40.9 um
   * - Port paths (``make port-paths``)
     - every group 10 ps or more, the least +18.7 ps of hold at FF on the
       channel inputs and +21.5 ps of setup at SS on the tile outputs
   * - IR maps
     - as run 24
   * - Views, hand-off SDC, chip-level trial
     - views within 10 ps at both levels, hand-off SDC within 2.0 ps at
       every level, mode and corner, trial with 0 router markers

4. CI and what was not run
==========================

``.ci/run`` on a clean clone of e3099c1 with an empty HOME passed in 1,168
s (19 min 28 s), with no other run on the machine but short document
scripts. ``make check-faults`` caught 17 of 17 bad inputs on the same
commit in the working checkout.

The SRAM-enable check on the final netlists ran in the release checkout
after the release runs and passed: 278,410 of 278,410 reads carry used
data, and no enable asserts in idle. The routed pictures and the IR maps of ``doc/`` are those of
run 24, whose layouts are byte-identical. Release 1.1's commit was not built
again.
