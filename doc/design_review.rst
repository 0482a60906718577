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
     - now. The four-state run after a scan shift on the final netlist waits
       for the routed layout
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
     - routed layout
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
     - routed layout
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
     - routed layout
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
     - floorplan check now. Global route waits for the routing stage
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
     - bench now. Power waits for the routed layout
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
     - now on the placed netlist. The final netlist waits for the routed layout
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
     - bench now. Timing waits for the routed layout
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
