.. ============================================================================
.. 20_release_1_2.rst : release 1.2 layouts, whole sign-off and own checks
.. ============================================================================

=======================================================
Run 24: release 1.2 layouts, whole sign-off, own checks
=======================================================

1. Changes
==========

Release 1.2 adds read-beat credits and a landing queue of 16 beats to the
channel port of the top (Batna-MTTKRP Cluster Specification, Section 5.3).
The tile's RTL is unchanged. Its synthesized netlist and final DEF, laid out
again from this commit, are byte-identical to those laid out from the last
commit of release 1.1 in the same session (MD5 of the final DEF
851e77ce4a2d9a5cd81aad31614f61e6 in both), and the tile's whole sign-off
repeats run 19's figures. The cluster was laid out again in the frozen
outline with the spares and the corridor, with the ECO on the sign-off's
extraction (run 21), the third M8 strap and the M8 supply pins (run 22).

Run 24 is the whole sign-off of both levels with ``--record`` on commit
f1b2248 (tile) and fc6fad7 (cluster), whose layouts were built at eight
threads in the working build. The commits between them change documents,
the own checks and ``signoff/pending`` only. A first cluster run took the
tile's sign-off from a folder outside ``build/signoff``, so its ``levels``
check failed and its power and IR counted each tile as 0 mW. It was run
again with the tile's run in ``build/signoff/tile``, and only the second
run's figures are recorded.

2. Sign-off
===========

The tile gives ``SIGNOFF PASS`` with 28 checks passed. Excerpts of both
runs are in ``runs/signoff_run24_tile.txt`` and
``runs/signoff_run24_cluster.txt``. The cluster passes
every check but ``mutants``, which is listed in ``signoff/pending``, so its
verdict is ``SIGNOFF OPEN``. The main figures are given in the following
table beside those of release 1.1 (run 19).

.. list-table:: Sign-off figures, release 1.1 against release 1.2
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Tile 1.1
     - Tile 1.2
     - Cluster 1.1
     - Cluster 1.2
   * - Setup at SS (ps)
     - +28.4
     - +28.4
     - +32.4
     - +21.5
   * - Hold at FF (ps)
     - +9.9
     - +9.9
     - +9.8
     - +13.4
   * - Synthesized cells
     - 34,200
     - 34,200
     - 40,759
     - 48,241
   * - Static IR, VDD and VSS
     - 0.306%, 0.318%
     - as 1.1
     - 1.471%, 1.092%
     - 1.48%, 1.57%
   * - Mutants caught
     - 28 of 30
     - 28 of 30
     - 28 of 30
     - 25 of 30

The cluster's mutants check catches 25 of the 30 drawn mutants against the
85% that sign-off asks. Three survivors (16, 17 and 21) lie in the
bank-hold accounting: the stall counter, tile 1's ``sts_bank_stall`` and
the slot phase of tile 3's counted cycles. In release 1.1 a refill tail
whose beats arrived in a bunch filled a bank write queue and held a slot,
which caught 16. The landing queue now releases at most two refill beats
of a bank set in any four cycles, so no bank write queue holds the words
that make the walker hold a slot, and no cluster run reaches that logic.
The other two survivors, 2 (the drain grant order after a grant to tile 3)
and 11 (the cluster gate held two cycles instead of three), change nothing
that the specifications fix at the ports, as in release 1.1. No better
test was found in this run, and the item stays open.

The port paths of the cluster, from the sign-off run's parasitics (``make
port-paths``), are given in the following table.

.. list-table:: Worst port paths of run 24 (ps)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Group
     - Setup at SS
     - Hold at FF
     - Worst hold path
   * - Channel inputs
     - +22.8
     - +18.7
     - ``ch_rd_valid`` to ``rd_data_q``
   * - Channel outputs
     - +82.0
     - +61.5
     - ``ch_wr_data[212]``
   * - Ring inputs and outputs
     - +3,407.0
     - +107.5
     - ``ring_in_data[59]``
   * - Tile inputs
     - +99.7
     - +54.9
     - ``bc_data`` of tile 1
   * - Tile outputs
     - +21.5
     - +20.9
     - ``drain_data`` of tile 4

3. Own checks
=============

The own checks ran on the run 24 layouts. Their results are given in the
following table.

.. list-table:: Own checks of run 24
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
     - 8 tile chains and 61 cluster chains, 76,464 scan flops, the top's
       longest chain 1,759
   * - Four-state reset
     - no control output unknown at either level
   * - Flat timing between registers
     - setup +24.0 ps at SS, hold +9.9 ps at FF and +24.3 ps at SS
   * - Spare islands
     - tile 32 islands, 480 cells, 23.8 um; cluster 43 islands, 645
       cells, 40.9 um
   * - Power ratios
     - partial load 42.12%, idle 1.69% of 166.3 mW
   * - SRAM enables on the final netlists
     - 278,410 of 278,410 reads carry used data, no enable in idle
   * - Views (``make check-views``)
     - LEF, Liberty and timing at SS, TT and FF of both levels within 10
       ps; both supply rails reach the keep-out as pins; the three bad
       inputs caught
   * - Hand-off SDC (``make check-handoff-sdc``)
     - every level, mode and corner within 2.0 ps of the sign-off's port
       slacks; both bad inputs caught
   * - Chip-level trial (``make sensor-trial``)
     - 32 of 32 signals routed in the corridor, 0 router markers
   * - Equivalence, routed against synthesized
     - equivalent at the cluster

The landing queue costs 8.0 mW at full load and 6.9 mW at partial load
(``top/u_ch_if``), which raises the partial-load ratio from 40.98% to
42.12%. The A-partial use check passes every run but one listed miss:
after the core reset of ``reset_in_flight`` in the full-load catch-up, a
write to tile 1's A-partial macro 0 is not read before the next job writes
the word again (``tests/misses/sram_use.txt``). The results stay exact, and
the cause has not been traced.

4. Not run
==========

``signoff run --release`` was not run, because the cluster has an open
item and a release run allows none. The IR maps of ``doc/`` and the routed
picture of the cluster are drawn from run 24.
