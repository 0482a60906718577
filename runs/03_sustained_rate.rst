.. ============================================================================
.. 03_sustained_rate.rst : sustained rate of the full-load run
.. ============================================================================

=============================
Run 3: sustained rate
=============================

The full-load run of the cluster bench first reported 1491 against the
specification's minimum of 1500:

.. code-block:: text

   FIGURE nonzeros_per_kcycle 1491
   BENCH FAIL counters full_load: nonzeros_per_kcycle 1491 below 1500

Each tile retired 247 to 248 per kcycle in its counted window. Traces of the
retire pulses showed 4 to 12 lost cycles at every block change. The walker
popped the remaining pad words of a segment one a cycle, waited a cycle, then
waited for the next half's first words to leave the SRAM. A second loss came
from the top, where refill requests had strict priority and a tile's next
segment arrived late, and a third from the counters, which decided counting
cycle by cycle rather than for whole slots.

The fix made a pad record end its segment at once, let each CSF half prefetch
as soon as it is closed, let the next segment's slice and fiber records use the
free cycles of the last slot, served tensor requests before refills, and
counted whole slots.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - nonzeros_per_kcycle (full_load)
     - 1491
     - 1500
   * - tile 0 share, cycles for 875 nonzeros
     - 3521
     - 3497 (874 x 4 + 1)
   * - JOB_CYCLES (full_load)
     - 6491
     - 6163

The figure holds only for a job of one slice group. The next group waits for
the drain, and those cycles count, so a job of many groups reads lower; this
is an open point of the specification.
