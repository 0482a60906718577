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
