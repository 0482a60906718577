.. ============================================================================
.. 04_mutants.rst : mutant runs of both benches
.. ============================================================================

=====================
Run 4: mutants
=====================

The first mutant runs fell short of the bar of 26 caught of 30:

.. code-block:: text

   tile:    FAIL mutants  83.333 % (at least 85), 25 of 30 caught
   cluster: FAIL mutants  73.333 % (at least 85), 22 of 30 caught

The survivors showed untested behaviour. No case reached every lane with
special values, no case had an odd block count, and no cluster case made the
bank write queues stall. New cases were added (special values in all 16 rank
elements of every tile, odd_blocks with three groups of three blocks, and
refill_tail with blocks of 64 and 1 row pairs), and the benches check that the
stall counters move and that the counted cycles are whole slots. The design
was not changed.

.. list-table:: Caught mutants
   :header-rows: 1

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - tile
     - 25 of 30
     - 27 of 30
     - 19 of 20
     - 20 of 20
   * - cluster
     - 22 of 30
     - 26 of 30
     - 20 of 20
     - 20 of 20

The remaining survivors change only power, clock activity or latencies that
the specification leaves open (the reset stretch compare, an A-partial macro
enable, a factor half flag, the drain round robin, the cluster gate hold, the
ring crossing at a core reset and an inverted tile clock in zero-delay
simulation).
