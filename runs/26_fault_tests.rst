.. ============================================================================
.. 26_fault_tests.rst : tests for two one-line RTL faults, CI and sign-off
.. ============================================================================

======================================================
Run 32: tests for two one-line faults, CI and sign-off
======================================================

1. Faults
=========

Two one-line faults of the RTL passed every check of ``make test`` at
commit c1c2d09. Both change what the cluster's ports show. No RTL was
changed for them. Each got the test that it lacked, and each is now a bad
input of ``make check-faults``.

.. list-table:: Faults and their tests
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - Why no test saw it
     - Test added
   * - ``bf16_mul``: overflow only above exponent 255
       (``tests/faults/overflow_limit/exponent_255.patch``)
     - The ``special`` case's overflows all lay far above 255, and a
       product at exactly 255 with a significand of 1.0 gives the same
       word either way. The floating-point unit bench has such vectors
       but no target ran it.
     - Two products at exponent 255, one with a significand product below
       2 and one through its carry, in every lane of every tile of the
       ``special`` case; ``make fp-units`` in ``make test``
   * - ``ring_node``: a read cut by a core reset while its request is up
       answered with data 1 (``tests/faults/ring_error_data/cut_read_data.patch``)
     - The bench read the data of a cut read only when it came without
       error.
     - The ring master fails every error response to a read whose data is
       not 0 (Batna-MTTKRP Interface Specification, Section 5.3)

The outcomes on the faulted copies are given in the following table, as
``make check-faults`` printed them in the CI run below.

.. list-table:: Bad inputs
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result on the fault
   * - FP unit bench
     - 261 of 20,590 BF16 products wrong, e.g. ``a 00003fff b 00007f7f got
       7ffe0100 expected 7f800000``
   * - cluster ``special``
     - ``A row 115 (group 0 tile 0 row 115) differs``
   * - tile ``special``
     - ``tile 0 group 0 row 115 differs``
   * - cluster ``core_reset``
     - ``error response 0xa03e000700000001 to a read carries data (ring
       cycle 5138)``

On the RTL of main the same runs pass. The ``core_reset`` run gets 66
error responses, each of a read checked for data 0, and the ``special``
case holds 142 nonzeros, up from 130.
``make check-faults`` caught 25 of 25.

A probe of the twin branch, a read cut by a core reset in the ring cycle
after the node takes it, before the request rises, with data 1 in the
node's idle state, passed the ``idle``, ``core_reset`` and ``ring_reset``
runs. No run makes the ring side see a core reset in that cycle. It is
listed as open in the README and has no bad input.

2. CI
=====

``.ci/run`` on a clean clone of commit 3f28476 with an empty HOME passed in
40 minutes 19 seconds, alone on the machine. The layouts rebuilt
byte-identical to those of runs 28 to 31 (tile 4e5a92ea..., cluster
b5032f18...). Its ``check-tile`` and ``check-cluster`` runs drew the same
mutants as run 31 and left the same survivors: tile 6, 33 and control 98;
cluster 11, 17, 21, 23 and control 90.

3. Sign-off
===========

The whole sign-off ran at commit e515101, which changes only the README
after 3f28476, on the layouts of the CI run, one level after the other at
eight sign-off jobs. The verdicts are given in the following table, and
excerpts are in ``runs/signoff_run32_tile.txt`` and
``runs/signoff_run32_cluster.txt``.

.. list-table:: Verdicts of run 32
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Tile
     - Cluster
   * - ``signoff run``
     - ``SIGNOFF PASS``, 29 passed, in 19 minutes
     - ``SIGNOFF PASS``, 30 passed, in 1 hour 57 minutes

Both levels gave the figures of runs 28 to 31, and the mutants checks the
same survivors as the CI run. The cluster passed one item more than in run
31, the ``record`` check, which a run with ``--record`` does not apply.

.. code-block:: text

   figures: ... bench_nonzeros_per_kcycle=1500 ... power_mw=225.95
            setup_slack_ns=0.00872 hold_slack_ns=0.01387
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

4. Not run
==========

``signoff run --release`` was not run, and release 1.4 stays commit
aae75d7. The own checks of ``make checks`` were not run again, since the
layouts are byte-identical to those on which they passed (runs 28 and 29).
