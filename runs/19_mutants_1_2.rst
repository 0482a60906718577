.. ============================================================================
.. 19_mutants_1_2.rst : mutant survivors of release 1.1
.. ============================================================================

==========================================
Run 23: mutant survivors of release 1.1
==========================================

1. Cause
========

The mutants check of the release 1.1 RTL passed at both levels with
survivors tile 6, 33 and 98 and cluster 2, 11 and 90. A rerun of the check
alone (``--only mutants``) on commit d6c69b0 gave the same survivors:

.. code-block:: text

   tile:    note: survivor 6 (all): rtl/tile/apart.sv:156: 'write_word_q[3][0] == 1'(m)' stuck at 1 ...
            note: survivor 33 (all): bit 1 of 'half_writing[mem_addr_q[s][b][7]] = 1'b1' stuck at 0 ...
            note: survivor 98 (control): rtl/tile/l3_lanes.sv:54: bit 0 of a constant inverted in 'if (local_rst) begin' ...
   cluster: note: survivor 2 (all): rtl/top/rr_arbiter.sv:39: u_drain_arb.u_grant_rr.after_grant[3] inverted ...
            note: survivor 11 (all): rtl/top/clk_rst.sv:97: bit 0 of 'gate_hold - 2'd1' stuck at 0 ...
            note: survivor 90 (control): rtl/tile/apart.sv:329: u_tile_1.u_apart.drain_slot_q stuck at 1

Cluster 11 is now the cluster gate hold, which the closure runs of the RTL
round list as cluster 10. Their cluster 11, a row made final about three
cycles after the walker passed it, is no longer a survivor. The nearest
mutant in the draw, 12 (a stuck bit in the wait compare of the pass-row
sample), is caught by ``final_delay``.

Tile 6, tile 98 and cluster 90 change only what the A-partial macros see:
extra reads whose data nothing takes, or a write that nothing reads. The
gate-level SRAM enable check would not have caught tile 6 either, because
it counts a read as used when the macro's read-valid register carries it,
and the extra read loads that register too.

2. Fix
======

A monitor is bound to every 256x128 macro and checks each A-partial access
at the macro pins against the use rules that the Batna-MTTKRP Cluster
Specification gives in Section 8. A read must be written back seven cycles
later or be one of a drain's four reads, a word must be written between two
reads, and a written word must be read before it is written again unless
the next slot's update rewrites it. The pins keep their names in the RTL,
the flattened mutants and the netlists. The design was not changed.

The monitor was first added to the bench file lists of both levels, with
a one-line hook in each bench. The mutants check then caught tile 6, tile
98 and cluster 90, but sign-off's design check refused the benches:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 4 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/sram_use_monitor.sv:85 bind fakeram_256x128

The sign-off bench may not reach inside the design, so the monitor now
stands outside it, as the tile port monitor does. ``make check-sram-use``
(``scripts/sram_use.sh``) builds both benches with the monitor, binds its
checker into the bench top, and runs every bench run of both sign-off
configurations. The benches and the design descriptions are as in release
1.1. The first cluster build stopped the last run in its ``channel_error``
case, where the bench drops tensor words on purpose and the tile runs on
broken records until the core reset. The check now stops at such a fault
(the bench's ``channel_error_expected`` or a counted drop in ``refresh``)
until the next core reset.

Tile 33, cluster 2 and cluster 11 are free by the specifications, and the
Batna-MTTKRP Design Review, Section 7, names the rule for each.

3. Results
==========

The own check passes every run of both benches on the release 1.1 RTL
(about 7 minutes at four jobs), for example:

.. code-block:: text

   pass  cluster +test=full_load: A-partial macros: 12 monitored, 7976 reads and 7976 writes judged, 0 faults
   pass  cluster +test=random,channel_error,refresh +seed=2: A-partial macros: 12 monitored, 16328 reads and 17352 writes judged, 0 faults
   PASS: A-partial macro accesses are used in every run

The survivors were applied by hand as patches to a copy of the RTL and run
in the tile bench with ``scripts/sram_use.sh --patch FILE --level tile``,
built without RTL assertions as the mutants check builds its mutants:

.. code-block:: text

   tile 6:     FAIL  tile +test=full_load: BENCH FAIL A-partial macro: tile 0 macro 1 address 0 read at cycle 398 with no write since its last read or the reset
   tile 98:    FAIL  tile +test=small: BENCH FAIL A-partial macro: tile 0 macro 0 address 2 written at cycle 16947, 6608 cycles after a write that was never read
   cluster 90: FAIL  tile +test=full_load: BENCH FAIL A-partial macro: tile 0 macro 1 address 0 read at cycle 300 with no write since its last read or the reset
   tile 33:    PASS: A-partial macro accesses are used in every run

Tile 6 fails all nine tile runs, tile 98 only ``small``, whose idle reset
comes between two jobs, and the change of cluster 90 all nine. Tile 6 is
the bad input of ``make check-faults``. The sign-off mutants check is given
in the following table, before the change, with the monitor in the sign-off
benches (refused by the design check), and as committed (``signoff run
CONFIG --only mutants -j 4``).

.. list-table:: Caught mutants in the sign-off check
   :header-rows: 1

   * - Level
     - Release 1.1
     - Monitor in the bench
     - As committed
   * - tile, all
     - 28 of 30
     - 30 of 30
     - 28 of 30, as release 1.1
   * - tile, control
     - 19 of 20
     - 20 of 20
     - 19 of 20, as release 1.1
   * - tile survivors
     - 6, 33, 98
     - none
     - 6, 33, 98
   * - cluster, all
     - 28 of 30
     - 28 of 30
     - 28 of 30, as release 1.1
   * - cluster, control
     - 19 of 20
     - 20 of 20
     - 19 of 20, as release 1.1
   * - cluster survivors
     - 2, 11, 90
     - 2, 11
     - 2, 11, 90

With the monitor in the bench, tile 6 was caught in ``random +seed=1``,
tile 98 in ``small`` and cluster 90 in ``ring_reset``. The tile's mutant
11, one address bit of an A-partial macro inverted, which is set aside by
rule in release 1.1, was caught too, so one mutant fewer was redrawn and
tile 33 left the draw. The committed benches equal those of release 1.1,
so the last column was not run again.

4. Not checked
==============

- The sign-off mutants check still lists tile 6, 33 and 98 and cluster 2,
  11 and 90. Tile 6, 98 and cluster 90 are killed only by the own check.
- The own check was not run on the synthesized or final netlists, because
  no netlist was built for this change.
- The change of cluster 90 was run by hand only in the tile bench. In the
  cluster it was caught by the monitor when that stood in the sign-off
  bench.
- The gather and CSF macros have no check of their use at the pins. They
  are checked on the final netlists by ``make check-sram-enables`` only.
- After a counted drop in ``refresh`` the check stays off for the rest of
  that run, including the job after the core reset.
- Full ``make check-faults`` was not run; its new line was run alone.
