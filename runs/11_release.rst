.. ============================================================================
.. 11_release.rst : read-engine fix, layouts and sign-off of release 1.0
.. ============================================================================

=====================================================
Run 13: CSF read-engine fix and the release layouts
=====================================================

1. Changes
==========

The gate-level SRAM enable check of run 12 found CSF reads whose words
never reached the walker, 14 of 7,831 in the partial load (finding I3 of
the design review). A half's read engine ran up to four words ahead of the
walker and dropped them when a pad record skipped the rest of the half. The
write side now notes the first word of a half that holds a pad, and the
half's reads end there (commit d00bfdb). A first version returned the
half's credit at the pad word's read, and the full-load job read 1,499:

.. code-block:: text

   fail run/test=full_load: BENCH FAIL counters full_load: nonzeros_per_kcycle 1499 below 1500
   tile 1: nonzeros_per_kcycle 249, retired 7040 in 28164 counted cycles, 7040 nonzeros,
           0 bank holds, 1 interlock holds, 0 other idle slots

The earlier credit brought tensor requests forward against drain writes,
and three tiles met the interlock once. A pad-ended half now returns its
credit when the walker skips the pad, as before, and the job reads 1,500
with no hold. RTL assertions check that a skip drops no read and that the
halves are freed in the order they were filled.

Other changes of the run are listed below.

- The reset-seen flag of the RTL assertions is one module (``reset_seen``)
  instead of four copies.
- The cluster's scan stitching stops with an error when the top's core
  flops do not fit its own chains, instead of putting them ahead of a
  tile's ``scan_in``.
- Both abstract stages read their views' constraints through one procedure.
- The A-partial macros' 1.5 mW surcharge is scaled by their enabled share,
  4.53% at the most in the full-load window, instead of 1.
- The benches share one package, and the cluster bench has two new runs
  (``low_density_slow`` and ``refill_stall``) and a bank-hold check in the
  refill tail.

2. Layouts
==========

Both levels were laid out from commit 6041c04. The tile took 2 minutes
from synthesis to its views and the cluster 2.5 minutes to its views, on
eight threads. The flow's own timer gave the following figures.

.. code-block:: text

   tile     setup SS   WNS      5.8 ps  ok
   tile     hold FF    WNS     10.2 ps  ok
   cluster  setup SS   WNS     20.5 ps  ok
   cluster  hold FF    WNS     11.2 ps  ok
   PASS: tile routed with no negative slack and no router marker
   PASS: cluster routed with no negative slack and no router marker

3. Sign-off
===========

Whole runs of both levels on commit ccec139, each with ``--record``, gave:

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures against run 12 are given in the following table.

.. list-table:: Run 12 and run 13
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - Tile setup slack at SS
     - +17.8 ps
     - +11.4 ps
   * - Tile hold slack at FF
     - +10.6 ps
     - +10.1 ps
   * - Tile static drop, VDD and VSS
     - 0.301%, 0.283%
     - 0.375%, 0.275%
   * - Tile power at full load (estimate)
     - 36.1 mW
     - 33.2 mW
   * - Tile synthesized / placed cells
     - 35,107 / 41,978
     - 34,200 / 41,360
   * - Cluster setup slack at SS
     - +24.0 ps
     - +3.4 ps
   * - Cluster hold slack at FF
     - +3.2 ps
     - +11.1 ps
   * - Cluster static drop, VDD and VSS
     - 1.17%, 1.14%
     - 1.33%, 1.12%
   * - Cluster power at full load (estimate)
     - 240.0 mW
     - 223.5 mW
   * - Top synthesized / placed cells
     - 40,759 / 51,484
     - 40,759 / 52,851

The tile's power fell with the A-partial surcharge (2 x 1.43 mW). The
cluster's worst setup path is now a channel input, ``ch_rd_data[10]`` to its
port register, at +3.4 ps. Its input budget of 270 ps is counted from the
mean clock arrival at the port registers, and three hold buffers sit on the
path. The flow's timer gave +20.5 ps for the same layout, and the
difference on these port paths was not traced.

4. Own checks
=============

The own checks on the final netlists of run 13 passed, with the figures
below.

.. code-block:: text

   PASS: SLVT share 9.47% (limit 25%)                      tile
   PASS: SLVT share 8.70% (limit 25%)                      cluster with six tiles
   PASS: 99.93% of flops behind a clock gate               tile
   PASS: 99.58% of flops behind a clock gate               cluster with six tiles
   PASS: utilization 63.08% (target 63% +-2 points)
   PASS: scan shift through 8 chains
   PASS: scan shift through 58 chains
   PASS: no control output of mttkrp_tile is unknown after reset
   PASS: no control output of mttkrp_cluster is unknown after reset
   PASS: flat setup slack between registers at SS 12.0 ps
   PASS: flat hold slack between registers at SS 25.7 ps
   PASS: flat hold slack between registers at FF 10.1 ps

The views check failed on one arc of the cluster:

.. code-block:: text

   cluster timing   SS setup   32 arcs, worst +10.89 ps at ring_out_ready fall
                    (ring_clk: view 662.8, routed 651.9)
   FAIL cluster views: 1 mismatches

The Liberty view asks 10.9 ps more setup of ``ring_out_ready`` at SS than
the routed cluster, against the check's 10 ps, so the view is pessimistic
on an input with a 5.5 ns budget. The same arc differs by 7.3 ps at TT and
5.6 ps at FF, about 1.7% of the path, and every other arc of both levels
lies within 1 ps. The cause was not found. The miss is listed in
``signoff/pending``.

5. Power of the three workloads
===============================

The gate-level cluster bench ran the three workloads on the final netlists
of run 13 in 2,379 s, on a model built in 1,339 s with the per-cycle code at
-O1 and one thread, and flat power with both levels' parasitics at TT took
393 s. Every pin was annotated.

.. code-block:: text

   workload         cells    tiles      top    clock      seq     comb    leak    macro    ratio  limit
   full_load      161.369  136.720   24.649   63.045   61.989   36.367   0.448   55.680  100.0%      -
   partial_load    66.693   46.624   20.069   30.511   23.100   13.096   0.517   24.897   41.3%    45%
   idle             2.494    1.048    1.447    1.704    0.360    0.438   0.553    9.281    1.5%    15%
   PASS: partial load at 41.33% of full load (limit 45%)
   PASS: idle at 1.55% of full load (limit 15%)

The partial load's two tiles draw 101% of their full-load power, and the top
keeps 81% of its own, because the factor refill is the same for two tiles
as for six. The earlier runs did not finish the full-load workload within
5,400 s: the old model was compiled at -O0 throughout, runtime included,
and ran at 4.9 simulated ns a second on two threads, against 21 for the
new one on one thread.

6. SRAM enables
===============

The same runs counted, for every macro, the cycles with its enable asserted
and whether each read reached the register that uses it:

.. code-block:: text

   SRAM                                          u_tile_0      u_tile_1      u_tile_2 ...
   u_apart.g_macro[0].u_mem.u_mem             4.4 /   4.4   4.4 /   4.5   4.5 /   0.0
   u_csf.g_half[0].u_mem.u_mem               13.1 /  13.3  13.1 /  13.2  13.2 /   0.0
   u_gather.g_set[0].g_bank[0].u_mem.u_mem   30.4 /  30.8  30.4 /  30.8  30.4 /   0.0
   u_gather.g_set[1].g_bank[0].u_mem.u_mem    8.1 /   8.2   8.0 /   8.1   8.1 /   0.0
   FIGURE sram_idle_enabled_cycles 0
   FIGURE sram_reads_carried 278410 of 278410
   PASS: SRAM enables of 72 macros follow their accesses

The figures are the enabled share of the window in percent, at full and at
partial load. The A-partial macros are enabled in at most 4.53% of the
full-load window (tile 2), as the RTL run gave, and the tile configuration
scales their 1.5 mW surcharge by that share.

7. Mutants
==========

The mutants were drawn anew on the changed RTL. Survivors of the whole runs
of run 13 are tile 6, 33 and 98 and cluster 2, 11, 12, 90 and 112. Tile
6, 33 and 98 and cluster 2 and 90 are those of run 12. Cluster 11 (the
cluster clock gate one cycle earlier) and 12 (a row final a few cycles
after the walker passed it) are run 12's 10 and 11. Cluster 112 keeps one
tile's bank hold at 0, and no cluster run required a hold. The refill tail
at drawn latencies now fails when a tile held no slot for a bank queue,
which fails on that mutant applied by hand (commit 8ac68ac).

8. Release
==========

A clean clone of commit dd32c4d, with an empty build folder, was laid out
with the committed flow at eight threads. Its final DEF and netlist of both
levels are byte-identical to those of run 13, so the own checks of
Sections 4 to 6 hold for the release layouts.

``signoff run --release`` in that checkout gave, at both levels:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal those of run 13 (tile setup +11.4 ps, hold +10.1 ps, 33.2
mW; cluster setup +3.4 ps, hold +11.1 ps, 223.5 mW). The cluster mutant 112
is killed by the new bank-hold check, and the survivors are cluster 2, 11,
12 and 90 and tile 6, 33 and 98. The power, SRAM-enable, SLVT, gating,
utilization, scan, reset and flat-timing checks were run again in the same
checkout and gave the figures of Sections 4 to 6. The views check failed
again on the same arc.
