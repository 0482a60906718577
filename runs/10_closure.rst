.. ============================================================================
.. 10_closure.rst : layouts and sign-off of the RTL round
.. ============================================================================

===========================================
Runs 11 and 12: closure of the RTL round
===========================================

1. Run 11: first layouts
========================

Both levels were laid out from the RTL round (commit 4197fe3). The tile's
whole run passed 27 checks and failed one goal:

.. code-block:: text

   FAIL  goals   fail die_area_um2: 25879 (at most 25783)

The tile floorplan sized its core from the synthesized area at 63%, and the
round added 1,285 cells, so the die grew by 96 um2 and the cluster with it.
The floorplan now keeps the outline of the RTL freeze, core 185.814 x 135 um,
which puts the new netlist at 63.23% (commit 997ae29). The cluster's first
run on the grown tile was stopped.

2. Run 12: the frozen outline
=============================

The tile's whole run on the frozen outline gave SIGNOFF PASS. A first cluster
run on that tile failed two checks:

.. code-block:: text

   fail synth/test=random,seed=1: %Error: walker.sv:405: Assertion failed in
        cluster_tb.dut.u_u_tile_5.u_walker: walker: more than two groups ahead of the drain
   FAIL  rtl     fail macros: 48 of 2082 macro inputs differ from the RTL:
                 u_tile_5/scan_in[0], u_tile_5/scan_in[1] ...

The gate-level runs power up with arbitrary register values, and the
walker's group check fired at 0 ns, before the first reset reached the
tile. The interlock and channel checks now start after the first reset, from
a flag that drives nothing else, so synthesis removes it and the tile
netlist is unchanged (commit 8279500). The top had 16,807 core flops against
nine chains of 1,800, so the stitcher put 12 or 13 top flops at the head of
each tile chain, and a tile's ``scan_in`` came from a top flop instead of its
port. The top chains now take 1,900 flops, the stitcher puts no top flop on a
tile chain, and the cluster's ``rtl`` and ``gatesim`` checks passed alone on
the new layout (6 of 6 and 24 of 24 items).

The tile was run whole again on commit 8279500, since the cluster's
``levels`` check needs the tile's run on the same RTL:

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Tile before and after the RTL round
   :header-rows: 1

   * - Figure
     - Run 7 (frozen RTL)
     - Run 12
   * - Setup slack at SS
     - +14.5 ps
     - +17.8 ps
   * - Hold slack at FF
     - +10.7 ps
     - +10.6 ps
   * - Static drop, worst rail
     - 0.445%
     - 0.301% (VDD), VSS 0.283%
   * - Power at full load (estimate)
     - 33.8 mW
     - 36.1 mW
   * - Synthesized / placed cells
     - 33,822 / 40,802
     - 35,107 / 41,978
   * - Die area
     - 25,783 um2
     - 25,783 um2

3. Cluster sign-off
===================

The cluster's whole run on commit 8279500, on the tile run above, gave:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 828 s
   PASS  ir           2 of 2 items passed, 1719 s
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack was +24.0 ps and hold slack +3.2 ps at FF, power at full load
240.0 mW (an estimate, with each tile at its own run's 36.1 mW and
typical-only SRAM views), and the die 192,264.7 um2. The own checks on the
final netlists passed: scan shift through all 58 chains (72,103 flops,
longest 1,867), the four-state reset simulation of both levels, SLVT 10.73%,
gated flops 99.58%, and flat timing between registers (+15.9 ps setup at
SS, +10.0 ps hold at FF, at least +34.6 ps hold through every tile
boundary). The flat power check failed: its full-load gate-level run did not
finish in 5,400 s, while partial load (66.0 mW) and idle (2.6 mW) did, so
the ratios are not measured.

4. Surviving mutants
====================

The mutants check passed at both levels of the RTL round with survivors
named (tile 4, 6, 33, 98; cluster 2, 10, 11, 16, 90, 97). Each was worked
out from the RTL, applied by hand to a scratch copy and run against the
benches:

.. list-table:: Survivors of the RTL round
   :header-rows: 1

   * - Survivor
     - What it changes
     - Outcome
   * - tile 4, reset stretch override inverted
     - units behind the unit gates miss a short reset
     - killed: the tile's ``small`` run now has a one-cycle idle reset
   * - cluster 16, tile 0's stall counter, one bit inverted
     - the counter's upper half counts at one slot parity
     - killed: a core reset before the drawn-latency refill tail fixes the
       parity
   * - cluster 97, a CSF queue half-end flag lost on push and pop
     - the walker misses a half end and stops
     - killed: case ``random_3`` in ``random +seed=1``
   * - tile 6, cluster 90, extra A-partial reads
     - a read of a macro in a cycle whose data nothing uses
     - not visible at the ports, macro power only
   * - tile 98, lane fiber valid after reset
     - one spurious row update into a row whose valid bit is clear
     - not visible at the ports; an RTL assertion fires on it
   * - tile 33, bank half counted loaded one cycle early
     - cycle counts only; the following bank read comes after the write
     - not checked, the latency is not specified
   * - cluster 2, drain grant order
     - the order of different tiles' rows on the channel
     - not checked, the order is free by the Interface Specification
   * - cluster 10, cluster clock gate one cycle earlier
     - the gate closes after every tile output is idle
     - not visible at the ports
   * - cluster 11, a row final about 3 cycles after the walker passed it
     - the drain may read close to the row's last write
     - open: no case found that shows it, so no check was added

The benches, coverage and mutants then passed at both levels with survivors
tile 6, 33, 98 and cluster 2, 10, 11, 90.
