.. ============================================================================
.. 25_bench_after_1_4.rst : bench checks after release 1.4 and their sign-off
.. ============================================================================

=====================================================
Run 31: bench checks after release 1.4 and sign-off
=====================================================

1. Bench
========

Two checks of the cluster bench had not been seen to fail on a bad input:
the cycle of the ``early_beat`` run's beat, and the ``STATUS.rd_wait`` pin
reference's rule that a beat dropped at the pins is no beat of a read. A
probe of the second, a ``ch_if`` whose read-beat FIFO counts the dropped
beat as a beat of its read (``tests/faults/rd_wait/dropped_beat.patch``),
passed every cluster run, with every monitor of the own checks. In
``credit_breach`` and ``early_beat`` the job was reset while reads were
still outstanding, so ``rd_wait`` stayed set whether or not the beat
counted.

``credit_breach`` now waits, after the dropped beat, until the controller
model has owed no beat for 200 cycles and reads ``STATUS``, whose
``rd_wait`` must still be set, since one read stays a beat short. The
outcomes are given in the following table.

.. list-table:: credit_breach after the dropped beat
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - Result
   * - main
     - ``STATUS`` 0x1D, pass
   * - the bad input
     - ``STATUS`` 0xD, ``STATUS.rd_wait reads 0 in the access cycle ending
       at 11145.843 ns, the pins give 1``

The ``early_beat`` run's cycle check fails on its new bad input, a
controller model that sends the beat meant for the rise cycle of
``ch_link_up`` a cycle later: ``the controller model sent 1 beats, 1
cycles after the rise, where one in the rise cycle of ch_link_up is
wanted``. Both bad inputs run in ``make check-faults``, which caught 21 of
21. The monitored bench now applies a bad input's patch to a copy of the
bench as well as of the RTL.

2. Layouts and sign-off
=======================

The machine was replaced since run 30. From the commits after release 1.4
both levels were laid out again at eight threads, and the final DEFs were
byte-identical to those of runs 28 and 29 (tile 4e5a92ea..., cluster
b5032f18...). The fix stage now reads the worst hold slack in the timer's
own units and printed the same 13.9 ps, and the hand-off LEFs drawn with
the corridor's layers taken from the DEF are byte-identical to the earlier
ones.

The tile's whole sign-off (plain, at commit 0e48a59) and the cluster's
whole sign-off with ``--record`` (same commit) ran one after the other at
eight sign-off jobs. The verdicts are given in the following table, and
excerpts are in ``runs/signoff_run31_tile.txt`` and
``runs/signoff_run31_cluster.txt``.

.. list-table:: Verdicts of run 31
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Tile
     - Cluster
   * - ``signoff run``
     - ``SIGNOFF PASS``, 29 passed, record 17 of 17
     - ``SIGNOFF PASS``, 29 passed, figures recorded, about two hours
       beside a CI run

Both runs gave the figures of runs 28 and 29, and the cluster's recorded
figures left ``runs/signoff.csv`` unchanged. The cluster's mutants check
drew the same mutants and caught 26 of 30 and 19 of 20, with the same
survivors (11, 17, 21, 23 and control 90): the new read of ``STATUS``
kills none of them.

.. code-block:: text

   figures: ... bench_nonzeros_per_kcycle=1500 ... power_mw=225.95
            setup_slack_ns=0.00872 hold_slack_ns=0.01387
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

CI (``.ci/run``) passed on a clean clone of commit 4959b0e with an empty
HOME in 44 minutes, beside the cluster's sign-off.

3. Own checks
=============

``make check-tile-ports``, ``make check-status-cycle`` and ``make
check-sram-use`` passed on the bench of commit 0e48a59. The own checks of
``make checks`` were not run again, since the layouts and final netlists
are byte-identical to those on which they passed (runs 28 and 29).

4. Not run or unchecked
=======================

``signoff run --release`` was not run on these commits, and release 1.4
stays commit aae75d7. ``make port-paths`` still reads the channel inputs'
setup at +8.7 ps (a ``--only parasitics,slack`` run on the rebuilt
layout gave the same setup and hold, +8.72 and +13.87 ps, and ``make
port-paths`` on that run reads +8.7 ps).
