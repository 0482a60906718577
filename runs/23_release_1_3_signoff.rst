.. ============================================================================
.. 23_release_1_3_signoff.rst : release 1.3 sign-off from a clean checkout
.. ============================================================================

======================================================
Run 27: release 1.3, make signoff and the release runs
======================================================

1. Checkout and layouts
=======================

Release 1.3 is commit 2ea0585, tagged ``v1.3``. It was cloned into a folder
beside the specification's lock, with an empty build folder, and both
levels were laid out from it at eight threads.

A first attempt on commit 2b93c1e laid out both levels in 446 s with the
layouts of the table below, and its tile runs passed, the release run
included. Its ``make signoff`` then reached the cluster's sign-off without
the netlist of the current RTL, which the layout no longer needs since it
is placed from the base netlist, and the gate-level runs failed on the
missing file. Its cluster release run, started beside the plain one, was
killed by the kernel when the machine's 47 GB ran out. Commit 2ea0585
makes ``make signoff-cluster`` build that netlist, and the attempt was
dropped. The final DEFs are
given in the following table, with their checksums. The tile and the
cluster's filled base are byte-identical to release 1.2's layouts, and the
cluster's final layout to run 26's.

.. list-table:: Final layouts of run 27
   :header-rows: 1
   :widths: 34 36 30

   * - Layout
     - MD5 of the DEF
     - Same as
   * - tile, final
     - 851e77ce4a2d9a5cd81aad31614f61e6
     - release 1.2 (runs 24 and 25)
   * - cluster, filled base
     - 303db48777501bad2c695790965d588f
     - release 1.2's cluster (runs 24 and 25)
   * - cluster, final
     - ef9d4405c7364fcdf45746fe61d5a2c0
     - run 26

2. Sign-off
===========

``make signoff`` ran at eight sign-off jobs, and ``signoff run --release``
at four, each with its own output folder, the cluster's started once the
tile's release run had ended, because two cluster runs side by side had
exhausted the memory in the first attempt. The tile's runs ended with
their verdicts. The cluster's two runs were cut off by the end of the
session, with every check that they had reached passing (the plain run 26
checks, lock to ir with frozen; the release run 24, lock to routing).

The cluster's runs were then started again, one at a time and at eight
sign-off jobs, in the same checkout, whose working tree was clean and whose
layouts, built there from 2ea0585, still had the checksums of the table
above: first ``signoff run --release``, then the cluster's part of ``make
signoff``, the same ``signoff run`` that ``make signoff-cluster`` calls,
without the tile's run again. The verdicts are given in the following
table.

.. list-table:: Verdicts of run 27
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Tile
     - Cluster
   * - ``make signoff``
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 31 passed, 58 minutes
   * - ``signoff run --release``
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 31 passed, 65 minutes

Both cluster runs gave the figures of run 26: setup +14.6 ps at SS,
hold +13.4 ps at FF, 230.3 mW, 920,702 um of wire, frozen 13 of 13 with
35 rerouted nets, and the lock check passed. Both mutants checks drew the
same mutants, and each caught 27 of the 30 of the whole draw (survivors
11, 17 and 21, as in run 26) and 19 of the 20 of the control draw. The
control survivor is 90, the drain-slot flag of tile 1's A-partial unit stuck at 1, which only adds
reads of a macro and which the own check ``make check-sram-use`` catches
at the macro pins (Batna-MTTKRP Design Review, Section 9, M10). Control
mutant 112, the bank hold of tile 3's gather unit stuck at 0, which run 26
set aside and a run of the bench checks alone left surviving, was proved
equivalent in these runs, and mutants 16 and 25 of the whole draw were set
aside by rule, as in run 26. The excerpts are
``signoff_release13_cluster.txt`` (the release run) and
``signoff_release13_tile.txt``; the tile's was rebuilt from its run's
report by ``scripts/report_excerpt.py``, since its console log was not
kept.

3. Own checks
=============

The own checks ran on the run 26 layouts, which are byte-identical to these.
The own checks that ``make signoff`` runs after sign-off (``make -k
checks``: SLVT share, gating, utilization, scan shift, reset, power ratios
and flat timing) then ran in this checkout as well, on the folders of the
plain runs, in 87 minutes, and each passed with run 26's figure. The
SRAM-enable check, the port paths, the views, the hand-off SDC, the spare
islands and the chip-level trial ran on the run 26 layouts only. The figures are: SLVT share
13.86% and 12.22%, flops behind a gate 99.93% and 99.58%, tile utilization
63.08%, scan shift through 8 and 61 chains, no control output unknown after
reset at either level, flat timing +14.6 ps of setup at SS and +9.9 ps of
hold at FF, partial load 42.12% and idle 1.69% of 166.3 mW, every SRAM read
used (278,410 of 278,410), port paths 10 ps or more (the least +18.7 ps of
hold at FF on the channel inputs), spare islands with 11 cells used, views
and hand-off SDC within their bounds, and the chip-level trial with 0 router
markers.

4. CI
=====

``.ci/run`` on a clean clone of 2ea0585, outside the folder of the
specification's lock and with an empty HOME, passed in 1,347 s (22 min
27 s), started after the own checks of Section 3 had ended, with only
short own checks of later commits beside it. A clean clone of 891b97e
passed in 1,281 s, beside the own checks of Section 3.
