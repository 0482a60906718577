.. ============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ============================================================================

###########################
Batna-MTTKRP Design Review
###########################

===========
1 Findings
===========

The architecture was reviewed against the requirements before design work,
by working concrete cases through it and recomputing its budgets. Each
finding was shown with a failing case and is fixed in the Batna-MTTKRP
Cluster Specification. Findings R1 to R15 come from the review of the first
plan and S1 to S4 from a second review of the revised plan.

The status column tells whether a finding is covered now, by a run that
exists and passes on the RTL or on the synthesized or placed netlist, or
waits for the routed layout. Bench runs are named by their ``+test``
argument.

The findings are listed in the following table.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 7 24 24 26 14

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
     - Status
   * - R1
     - high
     - Tile 0 holds 300 nonzeros in odd blocks and the other tiles 100 in every
       block. Block b+2 waits for tile 0 to finish block b, so the other tiles
       idle about 500 cycles in 1,600 with no refill in flight, and the figure
       falls to about 875.
     - The host balances each block's load across the tiles. The rule and its
       cost are in the Batna-MTTKRP Cluster Specification, Section 4.3.
     - ``+test=full_load`` of the cluster bench prints each tile's figure on a
       balanced layout. ``+test=unbalanced`` records the figure of an
       unbalanced one. Model self-test ``test_balancing_evens_blocks``.
     - now
   * - R2
     - high
     - Row 90 is updated at the end of block b and at the start of block b+1,
       four cycles apart. The second read misses the first sum, whose write
       lands a cycle later, and the row is wrong. A drain or a new job can also
       meet a row that is still in the adder.
     - A row updated in consecutive slots takes A from the adder output at
       LANES = 4, and at LANES = 2 the write lands before the next read. The
       drain waits for the group's last write, the next group waits for the
       drain, and a start is refused while busy.
     - ``+test=apart_blocks`` of the cluster and tile benches at LANES = 4.
       Model self-tests ``test_block_order`` and
       ``test_lanes_do_not_change_results``. ``+test=partial_load`` checks that
       a start is refused while busy.
     - now at LANES = 4. No run at LANES = 2 and no start written during a
       drain yet
   * - R3
     - high
     - At low density each slice's fragment of a block costs its own 64-byte
       burst, which needs 96 B a cycle against 32.
     - Blocked layout with one contiguous segment for each group, block and
       tile, packed 32-bit records with 7-bit local indices, at most 12 B for a
       lone nonzero. The budget is 21.3 B a nonzero at peak.
     - ``+test=low_density`` of the cluster bench prints the channel beats read
       per nonzero. Model self-tests ``test_lone_nonzero_is_twelve_bytes`` and
       ``test_low_density_case_bytes_per_nonzero``.
     - now
   * - R4
     - medium
     - A refill beat writes all four banks of a set while the lanes read one,
       so five accesses meet four single-port banks in every beat.
     - A four-word write queue on each bank, lane reads first, C and B bursts
       interleaved. The walker holds a slot only when a queue could overflow.
     - ``+test=refill`` of the cluster and tile benches, with back-to-back
       beats. The cluster run fails when ``TILE_STALLS`` is not 0.
     - now
   * - R5
     - medium
     - The job's tail and drain (512 cycles a tile) have neither a refill nor a
       retire, so a perfect design reads about 1,385.
     - Each tile counts whole slots from its first retire to 16/LANES cycles
       after its last, less slots that start with a refill in flight. A perfect
       tile reads 250.
     - ``+test=full_load`` prints each tile's retired count and counted cycles
       beside its figure.
     - now
   * - R6
     - high
     - A core reset with 64 reads outstanding and half a write burst sent. 128
       beats arrive during the reset, the credits are overcounted after it, and
       the next write completes the old burst.
     - ``ch_link_up`` is low in reset. The controller drops the cluster's
       requests and partial bursts when it falls and returns its full credit
       count after it rises.
     - ``+test=core_reset`` resets the core with reads outstanding and a write
       burst half sent, then accesses the cluster at once. The channel
       controller model checks every credit and beat.
     - now
   * - R7
     - high
     - The ring has only valid and data, so a ring reset of one cluster drops
       every flit passing through it, those of other clusters included.
     - A registered ready on both edges, two-entry skid buffers, ready low in
       reset. Only the flits held in the node are lost (S4).
     - ``+test=ring_reset`` resets the ring while flits for other clusters
       pass, and counts every flit in and out.
     - now
   * - R8
     - high
     - A core reset between the acknowledge rising and the request falling
       makes the core see the request again and repeat a job-start write. A
       ring reset with the acknowledge high makes the core see a new access.
     - Each side of the crossing sees the other side's reset. An interrupted
       access gets an error response after a core reset and no response after a
       ring reset, and is never repeated.
     - ``+test=core_reset`` sweeps a core reset across the handshake of a
       register access in steps of three core cycles. ``+test=ring_reset``
       resets the ring during a register write and reads it back.
     - now
   * - R9
     - high
     - Tile port registers behind the tile gate cannot carry the signal that
       reopens it, and a synchronous reset does nothing behind a closed gate.
     - Enable and reset port registers on the free-running clock ahead of the
       gate. Every gate is open during reset, and the reset is held through the
       deepest gate stage.
     - Every cluster run wakes the tiles from idle, and ``+test=partial_load``
       leaves four gated. ``+test=core_reset`` resets the idle cluster. The
       four-state reset script runs on the RTL of both levels.
     - now. The four-state reset script passes on the tile's final netlist
       (run 7). The run after a scan shift is not written yet
   * - R10
     - low
     - 2^70 x 2^70 overflows FP32, so the statement that a BF16 product is
       exact in FP32 fails at the exponent limits.
     - The product is exact unless its exponent leaves the range. Overflow
       gives infinity and underflow flushes to zero.
     - Model self-tests ``test_special_values_exact`` and
       ``test_special_case_covers_every_class``, the floating-point unit bench,
       and ``+test=special`` of the cluster and tile benches.
     - now
   * - R11
     - high
     - With VDD and VSS alternating on one 50 um grid each rail has half the
       bumps, which roughly doubles the drop (about 2.6% against a 1.8% share).
     - Each rail has its own 50 um bump array, offset by 25 um. The feed points
       are the M9 strap segments under each 16 um pad, with dense M8 and M9.
     - Sign-off IR analysis of the cluster, with these feed points as its
       sources.
     - run 8, open: VDD reads 1.98% and VSS 1.796% against the cluster's 1.8%,
       worst at the tile centres
   * - R12
     - medium
     - The fakeram Liberty charges 1.345 pJ on every clock edge whatever the
       enable, so sign-off counts every macro as always enabled, and a 256x128
       at only 2.0 mW.
     - The wrapper gates each macro's clock with its enable. Sign-off adds 1.5
       mW times the highest enabled share to each 256x128.
     - Sign-off power of the tile on ``+test=full_load``, compared with the
       estimates of the requirements applied to the enable counts of the same
       run.
     - partly. The tile's sign-off power (33.8 mW, of which 12.7 mW in the
       macros, run 7) includes the added 1.5 mW a 256x128 at an enabled share
       of 1. The comparison with the measured enable counts is not made yet
   * - R13
     - medium
     - 256 broadcast registers put 122 fF on the tile gate, beyond the 92 fF of
       an ICGx8DC, so the port registers cannot hang on the gate. Once buffered
       they are clocked about 150 ps before the internal flops.
     - A balanced tile tree over all flops, its latency in the tile Liberty.
       The top clocks tile pins that much earlier and pads its always-on
       branch.
     - The flat timing script at SS and FF, and the port-skew items of sign-off
       at both levels.
     - partly. The tile's clocks check passes with 22 ps of port skew and
       31 ps of clock skew (run 7), and the cluster's in run 8. Flat timing has
       not run
   * - R14
     - medium
     - The CSF and A-partial macros are 252 um tall together against a 135 um
       spine-facing edge, so along that edge they would leave only M6 for up to
       1,150 nets.
     - A macro-free strip along the spine-facing edge, 18 um deep in the tile
       floorplan.
     - The floorplan check holds the tile's pins to its spine-facing edge and
       its macros to R0 and MY. The global route of the tile, with its pins
       placed, shows whether M6 overflows beside the 18 um strip.
     - now. The tile routes with no global-route overflow and no router
       marker (run 5)
   * - R15
     - medium
     - Testing the tile where it stands makes its gate-level and power runs
       simulate six copies, about 318,000 cells, three times what sign-off
       fits.
     - The tile has its own self-checking bench, which replays its share of the
       workloads from the reference model.
     - The six runs of the tile bench, on the RTL and in the sign-off
       gate-level simulation of the synthesized tile. Sign-off power of the
       tile.
     - now. The tile's whole sign-off run, gate-level simulation and power
       included, passes on one copy (run 7)
   * - S1
     - high
     - Output rows had no defined start value. After a reset, or in a group
       that leaves a row untouched, the first update adds to stale macro
       contents and the drain sends them.
     - A valid bit for each row, cleared by reset and by the drain. The first
       update writes O without adding, and the drain sends zeros for a row
       never written in the group.
     - ``+test=apart_blocks`` (case ``empty_slices``, two groups with rows left
       untouched). Model self-test ``test_untouched_and_disabled_rows``. The
       gate-level runs of the synthesized tile start from random and all-ones
       states.
     - now
   * - S2
     - high
     - The asynchronous assertion of a reset fed synchronous resets and gate
       overrides directly, so flops near the clock edge could see it in
       different cycles or go metastable.
     - Assertion is synchronized too, by two plain flops after the release
       flops, whose output drives every synchronous reset and gate override.
     - The crossing check of sign-off, ``+test=core_reset`` with resets
       asserted at several phases of the clock, and the four-state reset
       script.
     - now. The crossing check passes on the final netlists of both levels
       (runs 7 and 8)
   * - S3
     - high
     - With a registered ready at both ends the sender sees the receiver's
       ready a cycle late and can send a flit more than the two-entry skid
       buffer holds.
     - The sender uses ``ring_out_ready`` directly, which leaves 4.5 ns after
       the 5.5 ns input delay. A transfer takes place at an edge where valid
       and ready are both high.
     - ``+test=random`` with the downstream ready at random, and every cluster
       run counting each flit in and out. Sign-off timing of the
       ``ring_out_ready`` path.
     - now. Sign-off slack of the cluster covers the path (run 8)
   * - S4
     - medium
     - A ring reset erased accesses that the node had accepted, with no rule
       for the ring master, which could lose a write or repeat one.
     - A ring reset discards every flit and access in the node without a
       response. The ring master times out and reads back before it repeats a
       write.
     - ``+test=ring_reset`` resets the ring during a register write. The master
       model times out, reads the register back, and no write is performed
       twice.
     - now

==============================
2 Implementation changes
==============================

The specification as changed during implementation was reviewed in the
same way, against the requirements and the reviewed plan. Findings V1 to V6
are listed in the following table. V2, V3 and V4 stay open and are listed
with their figures among the open points of the Batna-MTTKRP Cluster
Specification, Section 16.

.. list-table:: Findings on the implementation changes
   :header-rows: 1
   :widths: 5 7 24 24 26 14

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
     - Status
   * - V1
     - high
     - A cluster is held in core reset for 5,000 ring cycles. An access to it
       waits in the ring node, and the master's read-back after a time-out
       waits at the head of the input buffer behind it. The buffer fills and
       every flit for the clusters beyond stops until the core reset ends,
       which has no upper bound.
     - A request for the cluster that arrives while the ring side sees the
       core in reset, or while an access is in progress, is refused at once
       with an error response and leaves by the forwarding path. The node
       never holds its input buffer for the core side.
     - ``+test=core_reset``: 5,000 ring cycles of core reset with flits for
       other clusters moving in and out in every ring cycle of a 400-cycle
       window, 30 own accesses refused within 3 ring cycles, reads across
       the release, and a second own request refused while the first is in
       progress.
     - now
   * - V2
     - high
     - The next group waits for the drain, so each tile counts about 1,820
       cycles a group with no retire. A job of many groups of 12,800
       nonzeros a tile reads about 1,448, and one-block groups at the
       smallest block size about 820.
     - None yet. An overlapped drain, with the row valid bit holding the next
       group's first update of each row, is a change of the A-partial
       buffer and the tile control. The full-load workload is one group.
     - No run with several groups measures the figure yet. The cluster runs
       ``apart_blocks`` and ``random`` cover the results of multi-group jobs.
     - open
   * - V3
     - medium
     - Each tile holds or reserves at most four tensor beats, 128 B, and a
       pair stays reserved for the read latency plus about 10 cycles. Lone
       nonzeros need 3 B a cycle a tile, so at a controller latency of 40
       cycles a tile runs at about 85% of its rate.
     - None yet. The design assumes a controller read latency of at most 32
       cycles, which the four-beat queue covers. More reads in flight for
       each tile would cover a longer latency.
     - ``+test=low_density``, with the controller model's read latency of 36
       to 44 cycles, reads 1,292 (214 to 216 a tile) and shows the shortfall.
       The run does not check the figure.
     - open
   * - V4
     - medium
     - A block with 64 C and 32 B row pairs sends its last C bursts back to
       back. The C queues fill, the walker holds slots, and at least one held
       slot falls after ``bc_last`` has ended the refill window, so a tile
       reads at most about 248 and the cluster about 1,490.
     - None yet. Pacing the longer set's refill to one burst in four cycles,
       or ending the refill window when the bank queues are empty, would
       remove it. The specification no longer claims that held slots fall
       inside a refill.
     - ``+test=refill`` (case ``refill_tail``) holds slots in every tile but
       does not check the figure against 250.
     - open
   * - V5
     - low
     - For a grant at the tile pins in cycle G, ``drain_req`` rises again at
       G + 11 and the top's registered grant reaches the pins in G + 13 at
       the earliest, so a row cannot take 11 cycles as the specification
       stated.
     - Document correction. The top's grant path takes one cycle more, so a
       row takes 14 cycles, 1,788 cycles a tile and about 1,860 a group at six tiles.
       The specification gives these measured figures.
     - ``+test=partial_load`` and ``+test=full_load``, measured from each
       tile's first grant to its ``sts_drain_done``.
     - now
   * - V6
     - low
     - The timing of ``scan_en`` in ``func`` was not stated. Timed in one
       666.7 ps cycle after its 2.0 ns input delay, every path from it would
       fail by about 1.35 ns.
     - Document correction. ``scan_en`` is held low in ``func`` and set to 0
       by case analysis in that mode's constraints, and to 1 in
       ``scan_shift``. A change of ``scan_en`` is timed in neither mode, so
       the tester leaves one shift period after it.
     - The ``func`` and ``scan_shift`` constraints of the cluster and the
       tile. Sign-off timing in both modes.
     - now in the constraints. Timing waits for the routed layout
