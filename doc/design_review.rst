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

The stage column tells where a finding is first covered. Trial means the
trial-netlist work (testbenches on RTL and synthesized netlists, synthesis
and placement). Full pass means the routed layout of the first full pass.

The findings are listed in the following table.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 7 26 26 26 10

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
     - Stage
   * - R1
     - high
     - Tile 0 holds 300 nonzeros in odd blocks and the other tiles 100 in
       every block. Block b+2 waits for tile 0 to finish block b, so the
       other tiles idle about 500 cycles in 1,600 with no refill in flight,
       and the figure falls to about 875.
     - The host balances each block's load across the tiles. The rule and
       its cost are in the Batna-MTTKRP Cluster Specification, Section 4.3.
     - Full-load run on a balanced layout, printing each tile's figure. One
       unbalanced run is recorded with its figure.
     - trial
   * - R2
     - high
     - Row 90 is updated at the end of block b and at the start of block
       b+1, four cycles apart. The second read misses the first sum, whose
       write lands a cycle later, and the row is wrong. A drain or a new job
       can also meet a row that is still in the adder.
     - Each read is compared with the writes in the adder and takes the
       forwarded sum or waits. The drain waits for the group's last write,
       the next group waits for the drain, and a start is refused while
       busy.
     - Directed case of one slice spanning two blocks with one nonzero in
       each, at LANES 4 and 2. A start written during a drain.
     - trial
   * - R3
     - high
     - At low density each slice's fragment of a block costs its own
       64-byte burst, which needs 96 B a cycle against 32.
     - Blocked layout with one contiguous segment for each group, block and
       tile, packed 32-bit records with 7-bit local indices, at most 12 B for
       a lone nonzero. The budget is 21.3 B a nonzero at peak.
     - Sustained run at low density, printing channel beats read per
       nonzero.
     - trial
   * - R4
     - medium
     - A refill beat writes all four banks of a set while the lanes read
       one, so five accesses meet four single-port banks in every beat.
     - A four-word write queue on each bank, lane reads first, C and B
       bursts interleaved. The walker holds a slot only when a queue could
       overflow.
     - Refill-contention run with back-to-back beats. ``TILE_STALLS`` is 0
       with interleaved bursts.
     - trial
   * - R5
     - medium
     - The job's tail and drain (512 cycles a tile) have neither a refill
       nor a retire, so a perfect design reads about 1,385.
     - Each tile counts whole slots from its first to its last retiring
       slot, less slots that start with a refill in flight. A perfect tile
       reads 250.
     - The full-load run prints each tile's counted window beside its
       figure.
     - trial
   * - R6
     - high
     - A core reset with 64 reads outstanding and half a write burst sent.
       128 beats arrive during the reset, the credits are overcounted after
       it, and the next write completes the old burst.
     - ``ch_link_up`` is low in reset. The controller drops the cluster's
       requests and partial bursts when it falls and returns its full credit
       count after it rises.
     - Core reset in mid-traffic with reads outstanding and a write burst
       half sent, then a request in the first cycle after the reset.
     - trial
   * - R7
     - high
     - The ring has only valid and data, so a ring reset of one cluster
       drops every flit passing through it, those of other clusters
       included.
     - A registered ready on both edges, two-entry skid buffers, ready low
       in reset. Only the flits held in the node are lost (S4).
     - Ring reset alone while flits for other clusters pass. Flits offered
       during the reset come out after it, none twice.
     - trial
   * - R8
     - high
     - A core reset between the acknowledge rising and the request falling
       makes the core see the request again and repeat a job-start write. A
       ring reset with the acknowledge high makes the core see a new access.
     - Each side of the crossing sees the other side's reset. An interrupted
       access gets an error response after a core reset and no response
       after a ring reset, and is never repeated.
     - Core reset between acknowledge and request release, ring reset with
       the acknowledge high, with register writes counted.
     - trial
   * - R9
     - high
     - Tile port registers behind the tile gate cannot carry the signal that
       reopens it, and a synchronous reset does nothing behind a closed
       gate.
     - Enable and reset port registers on the free-running clock ahead of
       the gate. Every gate is open during reset, and the reset is held
       through the deepest gate stage.
     - Wake from idle, core reset during idle, four-state reset simulation
       after a scan shift.
     - trial
   * - R10
     - low
     - 2^70 x 2^70 overflows FP32, so the statement that a BF16 product is
       exact in FP32 fails at the exponent limits.
     - The product is exact unless its exponent leaves the range. Overflow
       gives infinity and underflow flushes to zero.
     - Directed special-value cases in the model, the floating-point unit
       bench and the cluster bench.
     - trial
   * - R11
     - high
     - With VDD and VSS alternating on one 50 um grid each rail has half the
       bumps, which roughly doubles the drop (about 2.6% against a 1.8%
       share).
     - Each rail has its own 50 um bump array, offset by 25 um. The feed
       points are the M9 strap segments under each 16 um pad, with dense M8
       and M9.
     - Sign-off IR analysis of the first routed cluster with these feed
       points as sources.
     - full pass
   * - R12
     - medium
     - The fakeram Liberty charges 1.345 pJ on every clock edge whatever the
       enable, so sign-off counts every macro as always enabled, and a
       256x128 at only 2.0 mW.
     - The wrapper gates each macro's clock with its enable. Sign-off adds
       1.5 mW times the highest enabled share to each 256x128.
     - The tile's macro power is compared with the estimates of the
       requirements applied to the full-load enable counts.
     - enable counts trial, power full pass
   * - R13
     - medium
     - 256 broadcast registers put 122 fF on the tile gate, beyond the 92 fF
       of an ICGx8DC, so the port registers cannot hang on the gate. Once
       buffered they are clocked about 150 ps before the internal flops.
     - A balanced tile tree over all flops, its latency in the tile Liberty.
       The top clocks tile pins that much earlier and pads its always-on
       branch.
     - Flat timing at SS and FF, and the port-skew items of sign-off at both
       levels.
     - full pass
   * - R14
     - medium
     - The CSF and A-partial macros are 252 um tall together against a
       135 um spine-facing edge, so along that edge they would leave only M6
       for up to 1,150 nets.
     - A macro-free strip at least 15 um deep along the spine-facing edge.
     - Global route of the tile floorplan with its pins placed, with no M6
       overflow.
     - trial
   * - R15
     - medium
     - Testing the tile where it stands makes its gate-level and power runs
       simulate six copies, about 318,000 cells, three times what sign-off
       fits.
     - The tile has its own self-checking bench, which replays its share of
       the workloads from the reference model.
     - The tile's sign-off run of gate-level simulation and power completes.
     - gate level trial, power full pass
   * - S1
     - high
     - Output rows had no defined start value. After a reset, or in a group
       that leaves a row untouched, the first update adds to stale macro
       contents and the drain sends them.
     - A valid bit for each row, cleared by reset and by the drain. The first
       update writes O without adding, and the drain sends zeros for a row
       never written in the group.
     - Two groups in a row with rows left untouched in the second, started
       with random macro contents.
     - trial
   * - S2
     - high
     - The asynchronous assertion of a reset fed synchronous resets and gate
       overrides directly, so flops near the clock edge could see it in
       different cycles or go metastable.
     - Assertion is synchronized too, by two plain flops after the release
       flops. The last one drives every synchronous reset and gate
       override.
     - Clock-domain crossing check of sign-off, resets asserted at random
       phases in the bench, four-state reset simulation.
     - trial
   * - S3
     - high
     - With a registered ready at both ends the sender sees the receiver's
       ready a cycle late and can send a flit more than the two-entry skid
       buffer holds.
     - The sender uses ``ring_out_ready`` directly, which leaves 4.5 ns after
       the 5.5 ns input delay. A transfer takes place at an edge where valid
       and ready are both high.
     - Ring run at full flit rate with the downstream ready toggled at
       random, every flit counted. Timing of the ``ring_out_ready`` path at
       sign-off.
     - bench trial, timing full pass
   * - S4
     - medium
     - A ring reset erased accesses that the node had accepted, with no rule
       for the ring master, which could lose a write or repeat one.
     - A ring reset discards every flit and access in the node without a
       response. The ring master times out and reads back before it repeats
       a write.
     - Ring reset during a register write. The master model times out,
       reads back, and no write is performed twice.
     - trial
