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
       after its last. Since W2 only slots held for a bank write queue are
       left out. A perfect tile reads 250.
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
are listed in the following table. V2, V3 and V4 were left open in the
frozen RTL and are addressed by the changed plan, which Section 3 reviews.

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
     - open in the frozen RTL. Addressed by the changed plan (overlapped
       drain and interlock, Batna-MTTKRP Cluster Specification, Sections 4.1,
       7.2 and 7.3, and W1 to W3, W9 and W10). Covered by
       ``+test=full_load``, four groups at 1,500 with no held slot, and
       ``+test=drain_overlap,many_groups``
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
     - open in the frozen RTL. Addressed by the changed plan (latency
       rules, 128 request credits, CSF half reservation and paced tensor
       reads, Batna-MTTKRP Cluster Specification, Sections 5.2 and 5.3, and
       W6 and W7). Covered by ``+test=low_density``, 1,500 at 150 to 162
       cycles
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
     - open in the frozen RTL. Addressed by the changed plan (paced refill
       of one set, Batna-MTTKRP Cluster Specification, Section 4.4, and
       bank-queue holds left out of the figure, W2 and W12). Covered by
       ``+test=refill``, no bank-queue hold in ``refill_tail`` at a fixed
       latency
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

======================
3 Changed plan
======================

The plan for the RTL round after the freeze covers a channel read latency
of 150 cycles or more, the drain overlapped with the next group and the
paced refill. It was reviewed in the same way, against the requirements and
the Batna-MTTKRP Cluster Specification and the Batna-MTTKRP Interface
Specification as changed, with every figure worked out from the documents
and no RTL, bench or model read. Findings W1 to W13 are listed in the
following table. The fixes are in the RTL and the specifications, in the
form that the fix column gives where the RTL differs from the fix first
proposed. The runs named are those of the cluster bench unless the tile
bench is named, and the figures are from their logs at the RTL of this
round.

.. list-table:: Findings on the changed plan
   :header-rows: 1
   :widths: 5 7 24 24 26 14

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
     - Status
   * - W1
     - high
     - At 300 nonzeros a tile a block (1,200 cycles) the two blocks around a
       group change need 1,326 requests (300 tensor, 258 refill and header,
       768 writes) in 1,200 request cycles. With drain writes ahead of refill
       reads the next refill lands about 1,060 cycles late at each change, and
       the job runs at about 1,290 a kcycle of wall clock while the figure
       reads 1,500. With the refill ahead, the interlock holds about 510
       cycles a tile a change instead.
     - Requests go as tensor reads, refill and header reads, then drain
       writes, with the waiting-row rule of I2. Blocks around a group change
       must meet 2 x 6 N B / 64 + 2 x 129 + 768 <= 4 N, at least 324
       nonzeros a tile at 4.4 B. The full-load job has four groups of four
       blocks at 440 nonzeros a tile a block, within the segment bound of
       I1. Batna-MTTKRP Cluster Specification, Sections 4.2, 5.2 and 15.
     - ``+test=full_load`` reads 1,500 with no held and no idle slot in any
       tile and prints the wall-clock rate, 1,424, beside the figure.
       ``+test=group_change`` (two groups at 300) records 1,456, 52 to 81
       held slots a tile and a wall-clock rate of 1,239. The own check
       ``make check-tile-ports`` finds no cycle waiting for a loaded bank
       half in any tile of ``full_load``.
     - now
   * - W2
     - high
     - A slot was not counted while a refill was in flight. At 150 cycles or
       more the refill window covers about 710 of every 1,200 full-load cycles
       and nearly all cycles near a group change. A walker that waits at each
       block start for its refill runs at about 930 a kcycle and reads 1,500,
       and in ``many_groups`` and ``low_density`` the windows overlap, so
       ``TILE_CYCLES`` is close to 0.
     - Every slot from a tile's first retire to 16/LANES cycles after its last
       is counted, except slots held for a bank write queue, which is all that
       a refill does to a tile. Interlock holds are counted in a new
       ``TILE_HOLDS`` (0x2B + t) from a new tile output ``sts_drain_hold``.
       Batna-MTTKRP Cluster Specification, Section 4.1, and Batna-MTTKRP
       Interface Specification, Sections 5.1 and 7.1.
     - Every cluster run checks that ``TILE_RETIRED`` equals ``TILE_NZ`` and
       that the retired and held slots fit in ``TILE_CYCLES``.
       ``+test=many_groups`` counts 95% of its cycles and reads 213 against
       a channel bound of 232. ``+test=refill_stall`` withholds request
       credits for 300 cycles after each header read, which keeps the
       latency rules, and reads 1,222 with 465 idle slots a tile, as the
       Batna-MTTKRP Cluster Specification, Section 15, predicts. At 200
       cycles, where a header can overtake a refill once, it reads 1,436
       with 90 idle slots, within the derived 90 to 212. The own
       check ``make check-tile-ports`` counts each tile's cycles from its
       retire and bank-hold pulses in every cluster run and finds
       ``TILE_CYCLES`` equal to that count in every tile of every job.
     - now. The overtaking loss below a 38-cycle margin is checked
       against bounds only
   * - W3
     - high
     - With one tile enabled, row 40's last update (slot at cycle 0) writes at
       24 to 27. After a two-nonzero slice of row 41 the grant arrives at 18
       and the drain reads row 40 at 21 to 24, before the write. If the valid
       bit were set at the update's read or write, a grant could find it
       clear, send the row as zeros and leave it set for the next group.
     - A row is final 28 + 4k + 1 cycles after the walker passed it (33 at
       LANES = 4), and ``drain_req`` rises 2 cycles later. The drain takes
       only a slot with no update. The valid bits are held in the walker,
       set 3 cycles after the update is decided, cleared 2 cycles after the
       drain takes its slot, and tested at the decision from a register
       loaded a cycle earlier. Batna-MTTKRP Cluster Specification, Sections
       7.1 to 7.3, and Batna-MTTKRP Interface Specification, Sections 8.3
       and 10.
     - ``+test=drain_overlap`` case ``short_slice`` in the cluster and tile
       benches compares every row. The bench cannot look inside the design,
       so assertions in the A-partial buffer stand in for the bench
       assertion: no write of a row lands between its drain take and its
       last beat, the drain takes only a final row, and every write finds
       the valid bit set. ``+test=final_delay`` checks the final delay at
       the ports: group 1's update of row 127, passed at the end of group
       0, must be held in at least 10 slots in every tile, and is held in
       12. A row final a few cycles after it was passed holds 7.
     - now. The bench assertion was not built, and the RTL assertions take
       its place
   * - W4
     - medium
     - The return of a write's request and beat slots was not specified. Six
       tiles drain 0.43 rows a cycle, so 63 beat slots keep that rate only if
       the controller frees them within 56 cycles. At about 150 cycles the
       drain falls to 32 cycles a row a tile and holds the next group's first
       block about 1,700 cycles a change.
     - The controller returns a write's request slot and both beat slots
       within 40 cycles of its last beat. At least 2 (6 + 22) = 56 beat slots
       are needed, within the assumed 63. Writes hold request slots for less
       time than reads, so ceil((L_max + 5) / 2) stands. Batna-MTTKRP
       Interface Specification, Section 2.1, and Batna-MTTKRP Cluster
       Specification, Section 5.3.
     - The controller model returns write slots 1 to 40 cycles after the
       last beat, by construction, and does not check that on itself.
       ``+test=slow_channel`` returns them after exactly 40 cycles, at 238
       to 250 cycles and 128 credits, and reads 1,500.
     - now
   * - W5
     - medium
     - The refill of block b+2 must land within block b+1. The smallest
       long-fiber block of the budget, 83 nonzeros a tile, lasts 332 cycles,
       not the 616 stated. Its 160 requests take 320 cycles, and the half is
       loaded about 492 cycles after the block began, about 160 cycles late at
       162 cycles.
     - Latency condition 4 N >= 2 (R + 6 N B / 64 + 1) + L_max + 10, at least
       133 nonzeros a tile for long fibers at 162 cycles and 160 at 250.
       Section 4.4 corrected. Batna-MTTKRP Cluster Specification, Sections 4.2
       and 4.4.
     - ``+test=small_blocks``: ``small_blocks_140`` reads 1,500 with no idle
       slot and fails below it, and ``small_blocks_90`` records 1,103 with
       259 idle slots a tile. The own check ``make check-tile-ports``
       prints 882 cycles a tile waiting for a loaded half in
       ``small_blocks_90`` and none in ``small_blocks_140``.
     - now
   * - W6
     - medium
     - A segment holds each slice at most once and il has 7 bits, so a tile
       holds at most 128 lone nonzeros a block, 24 bursts. The stated 28
       bursts at 250 cycles and 154 a tile cannot exist, and 24 bursts keep
       the rate only up to 214 cycles. A block of 768 lone nonzeros with all
       factor rows needs 17,832 B of reads against 16,384 B.
     - The limits are stated: 128 lone nonzeros a tile a block, the rate up to
       214 cycles, at most 57 row pairs a block for the budget at NUM_BLOCKS =
       16 and 25 for the refill at 162 cycles. ``low_density`` is one group of
       16 blocks with 24-burst segments and 12 C and 12 B row pairs a
       block. Batna-MTTKRP Cluster Specification, Sections 4.2, 5.3 and 15.
     - ``+test=low_density`` fails below 1,500, reads 1,500 and prints the
       share of cycles counted, 0.749. The second case at 238 to 250 cycles
       was not built.
     - partly. The case at 250 cycles is a missing test
   * - W7
     - medium
     - The beats of a read could be split. Tile 0's reads at 0, 12, 24 and 36
       with latencies of 162, 152, 160 and 150 keep both latency rules, and a
       late beat 1 of read 1 then brings five beats, 20 words, in five cycles
       to a queue of four beats.
     - The two beats of a read arrive on consecutive cycles, which restores
       the queue bound and the credit count. Batna-MTTKRP Interface
       Specification, Section 2.2, and Batna-MTTKRP Cluster Specification,
       Section 5.3.
     - The controller model sends the two beats on consecutive cycles. No
       run is needed for the case that the rule forbids, and
       ``+test=credit_breach`` covers a controller that breaks the
       protocol. Every run checks that ``CH_ERRORS`` is 0.
     - now
   * - W8
     - medium
     - A read issued just before a one-cycle core reset returns 153 to 253
       cycles later, after ``ch_link_up`` has risen at 71. Its beat sets
       ``CH_ERRORS``, or after a quick restart is taken as the new header's
       beat with no flag.
     - ``ch_link_up`` rises 262 cycles after ``core_rst_n`` rises, for every
       reset length, so it is low for at least L_max + 8 = 258 cycles. The
       counter waits 192 cycles from the end of the reset stretch, because a
       count through the reset would be unknown after power-up. Read beats
       and credit pulses are ignored while the link is low. Batna-MTTKRP
       Interface Specification, Sections 2.4, 9 and 11, and Batna-MTTKRP
       Cluster Specification, Section 10.2.
     - ``+test=core_reset``: a one-cycle reset with at least 78 reads
       outstanding (81 in the recorded run), which the controller model
       completes at their drawn latency, and an immediate job. No beat
       arrives after ``ch_link_up`` rises, ``CH_ERRORS`` stays 0 and the
       results match.
     - now
   * - W9
     - medium
     - The top granted a tile again once it had received the row's fourth
       beat. With tensor reads ahead of drain writes a row can wait in the row
       buffer for about 300 cycles at a block start, and the next row's beats
       at G+19 to G+22 overwrite it.
     - The top grants a tile only when its row buffer is empty, once the
       previous row's write request and both beats have been sent.
       Batna-MTTKRP Cluster Specification, Section 7.2, and Batna-MTTKRP
       Interface Specification, Sections 8.3 and 10.
     - ``+test=drain_behind_tensor`` drains rows 0 to 126 of every tile
       while all six read their next segment at a block start, and compares
       every row. The own check ``make check-tile-ports`` binds a monitor to
       the tile ports and fails a grant that comes before the tile's
       previous row has left the channel pins, in every cluster run. A drain
       arbiter that grants once the row buffer holds four beats fails both.
       Rows wait up to 31 cycles in the row buffer in
       ``drain_behind_tensor`` and 33 in ``group_change``, not 300, since
       the waiting-row rule of I2.
     - now. The grant check runs at the tile ports in the own check, not in
       the sign-off bench
   * - W10
     - medium
     - A row could drain only after an update of a higher row. With tile 0's
       last block holding one slice, row 120, of 300 nonzeros, rows 0 to 119
       wait until about cycle 1,196. The drain then runs about 1,800 cycles
       into the next group and holds it about 600 cycles, which the other
       tiles lose at the next block.
     - A row is final 28 + 4k + 1 cycles after the walker has read a higher
       slice record in the last block or left its segment. The fix as first
       decided would let a row with no update in the last block drain at
       once, which misses the previous block's writes still landing in the
       first 28 cycles of the last block, so every row waits the same delay.
       Batna-MTTKRP Cluster Specification, Section 7.2.
     - ``+test=drain_overlap`` case ``heavy_slice``, the last block of each
       group holding one slice, row 120, of 390 nonzeros in every tile,
       shows a ``TILE_HOLDS`` of 0 in every tile and reads 1,500.
     - now
   * - W11
     - low
     - A tensor read went before a drain write only at the head of the
       in-order offer queue. With a refill read at the head and drain writes
       at 0.43 requests a cycle, a tile of lone nonzeros falls from one read
       in 12 cycles to about one in 26, 2.5 B a cycle against the 3 it needs.
     - Two offer registers, one for tensor reads and one for refill and
       header reads, with a tensor read always offered first, which gives
       the same order at the pins as a two-entry queue in which a tensor read
       passes. Drain writes go after the reads (W1). Batna-MTTKRP Cluster
       Specification, Section 5.2, and Batna-MTTKRP Interface Specification,
       Section 10.
     - ``+test=low_density`` reads 1,500. Every cluster run prints each
       tile's tensor reads at the pins and fails when two are less than 12
       cycles apart. In ``low_density`` 368 of a tile's 384 reads come 12 or
       13 cycles after its previous one. ``+test=low_density_groups``
       has drain writes beside lone-nonzero reads at a group change, and
       holds 451 to 456 slots a tile against at least 384 derived
       (Batna-MTTKRP Cluster Specification, Section 15).
     - now. Only the lower bound of the held slots is derived
   * - W12
     - low
     - The refill window ended 8 cycles after ``bc_last`` and a full bank
       queue empties in 6, so ``refill_tail`` read 250 with or without the
       pacing of the refill and could not show it.
     - None in the design. The run checks the pacing's own claim, no held
       slot at a fixed latency. There is no refill window and no tail delay,
       since W2 removed the refill exemption from the counter, and held
       bank-queue slots are left out of the figure. Batna-MTTKRP Cluster
       Specification, Sections 4.4 and 15.
     - ``+test=refill`` case ``refill_tail`` at a fixed latency shows no
       bank-queue hold in any tile, and at drawn latencies every tile reads
       250 with up to two bank-queue holds.
     - now
   * - W13
     - low
     - ``drain_overlap`` had group 1 start with an update of row 127 and then
       of rows 0 and 126. Slices of a segment come in ascending il, each at
       most once, so these rows cannot follow one another in one block.
     - Document correction. Group 1's first block holds only slice 127 and its
       second block slices 0 and 126. Batna-MTTKRP Cluster Specification,
       Section 15.
     - ``+test=drain_overlap`` as corrected, with 323 to 331 interlock holds
       in every tile, in the cluster and tile benches.
     - now

=========================
4 Integration findings
=========================

The RTL of the changed plan was run on both benches, and faults appeared
that the review had not shown. Each was measured in the cluster bench with
the full-load job at the assumed controller, fixed, and given the same
review. They are listed in the following table.

.. list-table:: Findings during integration
   :header-rows: 1
   :widths: 5 7 24 24 26 14

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
     - Status
   * - I1
     - high
     - A tile's segment of one block took 31 to 37 bursts. The top closes a
       CSF half after 32 bursts, so a longer segment closes the second half
       with its tail. The next segment has no free half until the walker has
       left the first one, and it arrives 12 n + L_max + 10 cycles later,
       while only the tail is left to read, so the tile waits for it at
       every block change. The full-load job read 1,204.
     - A layout rule for the host: a tile's segment of one block must fit in
       one CSF half, at most 32 bursts, 2,048 B with its padding. With the
       group-change condition this bounds the block to about 325 to 450
       nonzeros a tile at 4.4 B a nonzero. The full-load job uses fibers of
       16 to 24 nonzeros and 440 nonzeros a tile a block, in segments of 30
       to 31 bursts. Batna-MTTKRP Cluster Specification, Sections 4.2 and
       15.
     - ``+test=full_load`` reads 1,500 with no idle slot in any tile, and
       ``+test=partial_load`` reads 500 on the same image.
     - now
   * - I2
     - medium
     - At each block start the six tiles' tensor reads, one in 12 cycles a
       tile, fill every request slot for about 300 cycles. Drain writes,
       last in the request order, waited that long, the drain fell behind
       and the next group's first block met the interlock. The full-load job
       held one slot in one tile and read 1,499.
     - A drain row that has waited 4 cycles (DRAIN_WAIT) for the request
       slot takes the next one ahead of the reads. While rows wait, writes
       get at least one request in six cycles, and reads keep the other
       request slots. Batna-MTTKRP Cluster Specification, Section 5.2, and
       Batna-MTTKRP Interface Specification, Sections 2.1 and 10.
     - ``+test=full_load`` and ``+test=slow_channel`` read 1,500 with no
       interlock hold in any tile, and ``heavy_slice`` holds none.
     - now
   * - I3
     - low
     - The gate-level SRAM enable check of the partial load found CSF reads
       whose words never reached the walker (14 of 7,831 in tiles 0 and 1).
       A half's read engine ran up to four words ahead of the walker, and
       when the walker met a pad record it dropped the words behind it,
       which breaks the rule that an enable asserts only for a used read.
     - The write side notes the first word of a half that holds a pad
       record, and the half's reads end there. A half ended by a pad
       returns its credit at the walker's skip, as before. Returning it at
       the pad's read brought tensor requests forward against drain writes,
       and the full-load job read 1,499. Batna-MTTKRP Cluster Specification,
       Section 8.
     - An RTL assertion that a skip drops no read, in every run of both
       benches, and the gate-level SRAM enable check, which finds all
       278,410 reads of the full and partial loads used. ``+test=full_load``
       reads 1,500 with no interlock hold.
     - now
   * - I4
     - medium
     - A controller that holds every read for 500 cycles (a refresh) and
       then answers the held reads back to back breaks the latency rules.
       With lone nonzeros at tiles 0 and 1 the two tiles' reads, 6 cycles
       apart at the pins, come back 4 cycles apart, about 19 beats a tile
       are dropped at full stream queues and the job does not end.
     - Release 1.2 takes read beats into a landing queue of 16 beats and
       grants each beat by a read-beat credit on ``ch_rd_credit``, so the
       controller may hold reads through a refresh. Batna-MTTKRP Cluster
       Specification, Sections 5.3 and 15.
     - ``+test=refresh_500`` and ``+test=refresh_1000``: every image ends
       exact with ``CH_ERRORS`` at 0, and the lone-nonzero case loses 384
       and 884 cycles against the bounds of 668 and 1,168.
     - now

=========================
5 Release 1.1 review
=========================

The sensor corridor and the spare-cell islands of release 1.1 were reviewed
as the plan was, by a reviewer who had no part in them and read only the
requirements, the specification and the integration notes with the
settings and scripts they cite. The findings are listed in the following
table.

.. list-table:: Findings on the corridor and the spare cells
   :header-rows: 1
   :widths: 5 7 24 24 26 14

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
     - Status
   * - S1
     - medium
     - The sensor and monitor in the keep-out have no supply. The cluster's
       supply pins are its M9 straps; VDD has one at x 225.28 um over the
       keep-out, but both VSS straps (x 200.28 and 250.28 um) end outside
       it, and the M8 straps that cross it are obstructions in the LEF, so
       the chip can reach VSS only along the 204 um corridor.
     - The grid stage makes every M8 strap a supply pin beside the M9
       straps, so VDD reaches the keep-out on M8 (y 279.08 um) and M9 and
       VSS on three M8 straps, and the LEF has no obstruction inside it. The
       LEF generator stops on metal over the keep-out that is not a pin.
       The sensor's current stays outside the IR analysis until the chip
       gives it. Batna-MTTKRP Integration Notes, Sections 8.1, 8.4 and 12.
     - the LEF read-back in ``make check-views``, which fails a LEF whose
       rails have no pin over the keep-out or whose M8 straps there are
       obstructions; the chip-level trial ``make sensor-trial`` (run 22),
       which joins a stand-in sensor's supply to the M8 pins and routes its
       32 signals with no router marker
     - now
   * - S2
     - medium
     - The spare flop has only ``QN``. The reset recipe D = AND2(d, rst_n)
       gives ``QN`` = 1 in reset and NOT d after it, so a missed reset on a
       valid flag, fixed as written, leaves the flag set.
     - The recipe now gives D = NAND2(d, rst_n) for a bit that reads 0
       after reset and D = NOR2(d, NOT rst_n) for one that reads 1, and
       names ``QN`` as the output. Batna-MTTKRP Integration Notes,
       Section 11.2.
     - document only; no metal fix was made
     - now
   * - S3
     - medium
     - A reset added on D is never captured behind a register-level clock
       gate whose enable is low during reset, so the flop stays unknown.
     - A fix on such a group also forces the gate's enable during reset,
       or uses a leaf behind the unit gates only, and the four-state reset
       simulation of the patched netlist confirms it. Batna-MTTKRP
       Integration Notes, Section 11.2.
     - the four-state reset simulation, on a patched netlist
     - now
   * - S4
     - low
     - A used spare flop left off the scan chains is unknown in every
       capture cycle; as a clock-gate enable it blanks about 9,139 flops of
       a tile.
     - A used spare flop joins the chain of its clock, one flop longer.
       Batna-MTTKRP Integration Notes, Section 11.2.
     - the scan shift simulation, on a patched netlist
     - now
   * - S5
     - low
     - The corridor's edges (y 289.32 and 292.02 um) are off the LEF's
       0.5 um obstruction grid, so an obstruction snapped outward would
       narrow the opening to 45 tracks.
     - None needed. The LEF generator subtracts each layer's blockage after
       snapping, so the opening on M4 and M6 contains the corridor's box
       exactly (at x = 200 um the LEF is open from 289.32 to 292.50 um on
       M4 and from 288.50 to 292.02 um on M6), and the 49 tracks stand.
     - the LEF read-back in ``make check-views``, which fails on an
       obstruction in an opening
     - now

=========================
6 Release 1.2 review
=========================

The read-beat credits and the landing queue of release 1.2 were reviewed by
a reviewer who had no part in them and read only the requirements, the
Batna-MTTKRP Cluster Specification, the Batna-MTTKRP Interface
Specification and the Batna-MTTKRP Integration Notes. No RTL, bench or
model was read or run, so every figure below is worked out from those
documents. The runs named are those of the Batna-MTTKRP Cluster
Specification, Section 15, or new runs proposed here. The findings are
listed in the following table.

.. list-table:: Findings on the read-beat credits and the landing queue
   :header-rows: 1
   :widths: 5 7 24 24 26 14

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
     - Status
   * - C1
     - high
     - A read's request credit returns once the controller has sent its
       last beat, but its tag leaves the tag queue only when that beat
       leaves the landing queue. ``partial_load`` at a controller with 128
       request credits and latencies drawn from 150 to 400 cycles is short
       of credits and reuses each one at once. A bunch of returns that
       holds the reads of tiles 0 and 1 in turn, with nothing between
       them, brings each tile two beats in four cycles against the one it
       takes, so its reservation count reaches 4 within about 20 cycles
       and the head waits. The 16 entries then hold the last beats of up
       to 8 reads whose credits are back in use, and the cluster needs 136
       tags in a queue of 128. The Batna-MTTKRP Interface Specification,
       Section 2.2, states that 128 credits can never fill it.
     - Not needed as proposed. The tag queue is read as each beat reaches
       the pin register, and the beat enters the landing queue with its
       tag and beat index, so a read's tag leaves with its last beat at the
       pin register, before the controller can return its request credit.
       The 128 entries then cover the 128 request credits whatever the
       landing queue holds. Batna-MTTKRP Cluster Specification, Section
       5.3, and Interface Specification, Section 2.2, say so.
     - ``latency_spread`` repeated with 128 request credits in
       ``partial_load``. The bench prints the most tags held, and the
       RTL's tag queue assertion ends the run on an overflow.
     - fixed in the specification and the RTL
   * - C2
     - medium
     - The top's nine core chains hold 16,803 flops (1,867 a chain)
       against a capacity of 18,000 at 2,000 a chain. The landing queue
       adds about 4,150 scan flops, 4,096 of them in its entries, which
       gives 20,953 flops in the top, or 2,328 a chain on nine chains. At
       least 11 top chains are needed, but the cost table of Section 5.3
       lists only the ``ch_rd_credit`` pin.
     - The top has twelve core chains (48 to 59) of at most 1,900 flops
       and the ring chain is 60, so ``scan_in`` and ``scan_out`` are 61
       bits wide. The first layout with the landing queue held 21,098 top
       core flops, over the 17,100 that nine chains of 1,900 hold.
       Batna-MTTKRP Cluster Specification, Sections 5.3 and 11, and
       Interface Specification, Section 1.1.
     - The scan shift simulation through every chain and the CI check of
       the chains, on the first scan netlist with the landing queue.
     - fixed in the specification, RTL, constraints and layout
   * - C3
     - medium
     - The read beat pin register is not in the always-on set (Section
       9.1), and the cluster gate closes three cycles after its last
       cause. After a core reset the top logic is released at 69 cycles
       and ``ch_link_up`` rises at 262, so the 16 credit pulses go out
       with the gate closed unless a register access has opened it. A
       beat that the controller sends between jobs against one of those
       credits, such as the stray beat of ``channel_error`` sent after
       ``STATUS.done``, is not captured. Bit 0 is not set, and whether
       its credit is granted again depends on which credit counts sit
       behind the gate, which the specification does not say. Section
       9.2 covers only a beat already in the landing queue.
     - The beat valid register, the landing queue's pointers, the credit
       counts, the ``ch_rd_credit`` register and bit 2 run on the
       free-running clock, and a beat in the valid register holds the
       cluster gate open for the next edge, at which a stray beat sets bit
       0 and its entry is granted again. Only the data of such a beat is
       not captured. Batna-MTTKRP Cluster Specification, Section 5.3.
     - ``channel_error`` extended by a stray beat 100 cycles after
       ``STATUS.done`` with no register access near it. Bit 0 alone must
       be set, and the controller model must hold 16 credits at the next
       start.
     - fixed in the specification and the RTL
   * - C4
     - medium
     - A controller that stops answering, through a lost read or a hang,
       breaks no rule that the cluster can see, because Section 5.3 gives
       the latency no upper bound. With 84 reads outstanding in
       ``full_load`` the job waits for ever, ``STATUS.busy`` stays 1 and
       no bit of ``CH_ERRORS`` is set. The host cannot tell the hang from
       a slow controller and has no bound from which to choose a time-out.
       The breach table of the Interface Specification, Section 2.2, gives
       no outcome for it.
     - No watchdog is added. A controller's latency has no upper bound by
       the requirement of this release, so no time-out in the cluster can
       tell a hang from a long hold. The host reads ``READ_BEATS`` twice
       over a time of its own choice and resets the core.
       Batna-MTTKRP Cluster Specification, Section 5.3. Release 1.3 adds
       ``STATUS.rd_wait``, high while a read that the cluster issued still
       has a beat to come, taken from the tag queue with no timer, so the
       host can tell a held read from a stop inside the cluster
       (Batna-MTTKRP Interface Specification, Section 5.2; Integration
       Notes, Section 6.5).
     - ``ctrl_stop``: the model answers nothing from read 12 of ``small``,
       ``STATUS`` reads 0x15 twice 4,000 cycles apart with ``READ_BEATS``
       unchanged, and a core reset and an exact job follow. The host also
       reads ``STATUS`` inside every hold of ``refresh_500`` and
       ``refresh_1000``, at each job's end and after each core reset, and
       every ``STATUS`` read is compared with a reference from the pins,
       in the core cycle of the access by ``make check-status-cycle``.
     - release 1.3: RTL, and the layout by a metal fix on spare cells
   * - C5
     - low
     - ``link_drop`` and the Interface Specification, Section 9, require a
       beat sent in the cycle after the first ``ch_rd_credit`` pulse to be
       taken. No read can be outstanding then, because no request goes out
       while ``ch_link_up`` is low and a read takes at least 150 cycles, so
       the beat is always a stray beat with bit 0, which the run does not
       expect. With the link up at the pins in cycle R, the beat is at the
       pins in R + 2 and leaves the landing queue in R + 4, and its credit
       is due 2 cycles later, in R + 6, in the middle of the pulses of R + 1
       to R + 16. One of the two rules that the controller model checks is
       then broken.
     - The interface now states that a beat in the cycle after the first
       pulse is counted against that credit and, with no read
       outstanding, is a stray beat with bit 0. Entries waiting to be
       granted are granted one a cycle in turn, so the stray beat's entry
       is granted after the train, and latency 16 is 2 cycles at the
       earliest. ``link_drop`` no longer asks for such a beat.
     - ``link_drop`` as changed, with a stray beat in R + 2 that must set
       bit 0 alone and a 17th pulse after the train.
     - fixed in the specification
   * - C6
     - low
     - In the catch-up of ``refresh_500`` on the ``low_density`` image
       with tile mask 0x03, the held tensor reads of tiles 0 and 1
       alternate, 6 cycles apart at the pins, and come back as beats of
       tile 0, 0, 1, 1 and so on. Each tile takes one beat in four
       cycles, so the landing queue releases them at half a beat a cycle.
       The last of the 2C = 168 held beats can then arrive up to 168
       cycles after
       t0 + H + 2C, not by it, and the release waits are far more than
       the few cycles that Section 15 allows. The Integration Notes,
       Section 6.2, repeat the catch-up at one beat a cycle. The
       ``JOB_CYCLES`` bound of 668 cycles is probably still met, since
       each tile takes words faster than its walker uses them (one word a
       cycle against 0.375), but the derivation does not show it.
     - The catch-up is bounded by the release rate, k / 4 tensor beats a
       cycle with k tiles fed, so the job ends at most H + 2C max(1, 4/k)
       cycles later: 668 and 1,168 with six tiles, 836 and 1,336 with two.
       Batna-MTTKRP Cluster Specification, Section 15, and Integration
       Notes, Section 6.
     - ``refresh_500`` and ``refresh_1000``, with the bench printing the
       cycle of the last held beat beside the ``JOB_CYCLES`` excess.
     - fixed in the specification

The derivations that carry the landing queue's cycle were recomputed and
agree with the specification. They are the refill and segment conditions
(L_max + 11, at most 24 row pairs, 213 cycles), the header chain (505 and
593 cycles, 1,306 and 169 cycles), the queue's rate (16 >= D + 4, and D up
to 40 and 20 at the average loads), the hold bounds of 668 and 1,168
cycles with the figures of 1,465 and 1,440, and the cost of about 4,150
flops and 8,200 cells. At the assumed controller a tile's fifth beat comes
at least 12 cycles after its first four, so no head beat waits. No deadlock
was found. A held head beat waits only for a stream queue that drains into
CSF space reserved before its read was issued, for the pacing of a bank
set, which lapses within three cycles, or for nothing. None of these waits
for a later beat, a request credit or a CSF half credit.

================================
7 Mutant survivors, release 1.1
================================

The mutants check of release 1.1 left three survivors at each level. Each
was given a check where a rule of the specifications fixes its behaviour at
the ports or at the SRAM pins, and otherwise the rule that leaves its
behaviour free is named. The SRAM rule is checked at the macro pins, which
the sign-off bench may not reach, so its check is the own check ``make
check-sram-use`` and the sign-off mutants check still counts these
mutants as survivors. Mutant numbers are those of the
release 1.1 RTL and move when the RTL changes, so each row also says what
the mutant changes. The survivors are listed in the following table.

.. list-table:: Mutant survivors of release 1.1
   :header-rows: 1
   :widths: 5 7 24 24 26 14

   * - ID
     - Level
     - Change
     - Rule or reason
     - Covered by
     - Status
   * - M1
     - tile 6
     - An A-partial write also enables the other macro, which reads a stale
       address whose data nothing takes.
     - An SRAM is enabled only in cycles that access it, and its reads
       carry used data (Batna-MTTKRP Cluster Specification, Section 8).
     - ``make check-sram-use``, which fails every tile run on the mutant.
       Its bad input in ``make check-faults`` is this mutant.
     - killed in the own check
   * - M2
     - tile 98
     - The lane's fiber-valid flag leaves reset set, and the first slot
       after a tile reset updates a row whose valid bit is clear.
     - The spurious update writes a row that no drain reads and the next
       first update overwrites, so the rows at the ports stay exact. The
       write is never read, which the SRAM rule forbids.
     - ``make check-sram-use``, in ``+test=small`` of the tile bench, whose
       idle reset comes between two jobs.
     - killed in the own check
   * - M3
     - tile 33
     - A bank write in its control register no longer keeps half 1 from
       counting as loaded, so the half counts loaded one cycle early.
     - A half counts as loaded once its ``bc_last`` beat has arrived and no
       write to it remains in a bank queue (Batna-MTTKRP Interface
       Specification, Section 8.2), which the mutant still meets. The write
       lands in the macro in the cycle the half counts loaded, and the
       block's first bank read comes later, so the results are unchanged.
       Only the block start moves one cycle, and no latency of Section 11
       fixes the start after ``bc_last``, because it depends on the bank
       queues inside the tile.
     - none; free by the specification
     - survives (by hand); no longer drawn
   * - M4
     - cluster 2
     - The drain arbiter's round-robin pointer is wrong after a grant to
       tile 3, so the tiles' rows are granted in another order.
     - Output rows of different tiles may reach the channel in any order,
       and each tile's rows keep ascending order, but drain requests of
       several tiles are served round robin over the tiles (Batna-MTTKRP
       Interface Specification, Section 10). The mutant skips tile 3 after
       a grant to tiles 0 to 2 and serves tile 3 again after itself, so it
       breaks the round robin. The earlier runs grant with write-beat
       credits to spare, so several rows wait in their buffers at once and
       the sender's own round robin picks among them; that the order of
       the pins then hides the grant order is reasoned from the RTL, not
       traced.
     - ``+test=drain_order`` (release 1.2): with one row's write-beat
       credits at a time and every row final, the first 60 rows must go
       in tile rotation. The mutant writes tile 4 third, after tile 2
     - killed in the cluster bench
   * - M5
     - cluster 11
     - The cluster clock gate stays open two cycles after its last cause
       instead of three.
     - The gate itself has no port. A top register that was left holding a
       tile pulse when the clock stopped would count it again when the gate
       reopens, and every cluster run reads the counters after each job
       and in idle and passes on the mutant. Only the top's clock power
       changes.
     - none; the three cycles of Section 9.2 of the Batna-MTTKRP Cluster
       Specification are margin that no port sees
     - survives
   * - M6
     - cluster 90
     - The drain's slot flag of tile 1 is stuck, so the A-partial macros
       read the next drain row in every slot without an update.
     - The same SRAM rule as M1. The extra reads repeat a row that no write
       has changed since its last read.
     - ``make check-sram-use``, which fails every tile run on the same
       change.
     - killed in the own check

The row made final about three cycles after the walker has passed it,
cluster 11 in the closure runs of the RTL round, no longer survives. The
nearest mutant of the release 1.1 draw, 12, a stuck bit in the wait compare
of the pass-row sample, is killed by ``+test=final_delay``.

================================
8 Mutant survivors, release 1.2
================================

The release 1.2 RTL draws the same cluster mutants 2, 11 and 90 as release
1.1, and three new survivors in the bank-hold accounting. With
``+test=drain_order`` the cluster benches catch 26 of the 30 mutants of
the whole draw and 19 of the 20 of the control draw. The survivors are
listed in the following table.

.. list-table:: Mutant survivors of release 1.2
   :header-rows: 1
   :widths: 5 7 24 24 26 14

   * - ID
     - Level
     - Change
     - Rule or reason
     - Covered by
     - Status
   * - M4
     - cluster 2
     - As in Section 7.
     - Round robin over the tiles.
     - ``+test=drain_order``
     - killed in the cluster bench
   * - M5
     - cluster 11
     - As in Section 7.
     - As in Section 7.
     - none
     - survives
   * - M6
     - cluster 90
     - As in Section 7.
     - As in Section 7.
     - ``make check-sram-use``
     - killed in the own check
   * - M7
     - cluster 16, 17 and 21
     - The carry flag of tile 0's bank-hold counter is inverted (16),
       ``sts_bank_stall`` of tile 1 is stuck at 0 (17), and a bit of the
       slot phase of tile 3's counted cycles is stuck at 0 (21). Each
       changes only what a slot held for a bank write queue does to
       ``TILE_STALLS`` and ``TILE_CYCLES``.
     - No cluster input can make a bank queue hold a slot. A bank is read
       once in every four cycles, and the landing queue releases at most
       two refill beats of a bank set in any four cycles (Batna-MTTKRP
       Cluster Specification, Section 5.3). A bank queue gains a word
       without losing one only in the cycle before the bank's read, and it
       loses one in every other cycle, so a second word needs a beat of the
       set in every cycle from one read to the next, four in four cycles.
       No queue holds more than one word, and a hold needs two in a B queue
       or three in a C queue. This is reasoned from the RTL, and the
       ``refill`` run checks that no tile holds a slot for a bank queue.
     - none at the cluster. The tile bench drives the bank queues
       directly and counts bank holds at the tile ports, but 16 and 21 lie
       in the top's counters
     - survive

================================
9 Mutant survivors, release 1.3
================================

The release 1.3 RTL draws a new sample. In the whole sign-off of run 26
the cluster benches catch 27 of the 30 mutants of the whole draw and 19 of
the 20 of the control draw. Sign-off set aside mutants 16 and 25 of the
whole draw and 112 of the control draw by its rule, without proof, and
drew again. In a run of the bench checks alone on the same RTL, 112 was
not set aside and survived, and the control draw read 18 of 20. The
cluster's release run of run 27, on the same RTL, caught 27 of 30 and 19
of 20, with survivors 11, 17, 21 and control 90. The survivors of these
runs are listed in the following table.

.. list-table:: Mutant survivors of release 1.3
   :header-rows: 1
   :widths: 5 7 24 24 26 14

   * - ID
     - Level
     - Change
     - Rule or reason
     - Covered by
     - Status
   * - M8
     - cluster 11
     - Bit 0 of the cluster gate's hold count minus one is stuck at 0
       (``u_clk_rst.gate_hold``), the same survivor as M5.
     - As in Section 7.
     - none
     - survives
   * - M9
     - cluster 17 and 21
     - ``sts_bank_stall`` of tile 1 is stuck at 0 (17), and bit 1 of the
       slot phase of tile 3's counted cycles is stuck at 0 (21), as in M7.
     - As M7: no cluster input can make a bank queue hold a slot.
     - none at the cluster
     - survive
   * - M10
     - cluster 90 (control)
     - As in Section 7.
     - As in Section 7.
     - ``make check-sram-use``
     - survives the sign-off bench (run 27's cluster release run); killed
       in the own check
   * - M11
     - cluster 112 (control)
     - ``bank_hold`` of tile 3's gather unit is stuck at 0.
     - As M7: the bank hold is never set at the cluster.
     - none at the cluster. The tile bench drives the bank queues directly
     - survived in the bench checks' run, set aside in run 26, proved
       equivalent by sign-off in the cluster's release run of run 27

Nine mutants of the draw lie in the units that release 1.3 changed
(``fetch_sched`` 7, 34, 100 and 105, ``csf_stream`` 8, ``regs`` 9 and 101,
``bcast`` 13, ``ch_if`` 20), and the benches catch each, 8 and 13 by the
job's hang. None lies on a line that release 1.3 changed, so the new lines
were mutated by hand on scratch copies of the RTL, and the cluster bench
caught each change, as the following table shows.

.. list-table:: Hand mutants of the revision 2 RTL
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Caught by
   * - ``rd_wait`` tied 0
     - every run (the pin reference), the hold reads of ``refresh_500``
       and ``refresh_1000``, and ``ctrl_stop``
   * - ``rd_wait`` tied 1
     - the check at each job's end and the checks after each core reset
   * - ``rd_wait`` one cycle late, or rising and falling a cycle early
     - ``make check-status-cycle`` in 7 and 6 of the 12 runs. The sign-off
       bench compares each read with the pins anywhere between the request
       and the response, and does not catch a shift of one cycle
   * - ``ID`` revision left at 1
     - every run
   * - ``READ_BEATS`` counting busy cycles
     - the hold reads and ``ctrl_stop``

==========================
10 Release 1.4 defects
==========================

Three defects of the release 1.3 RTL were found in simulation of the RTL.
Each is mended in release 1.4, and each has a cluster bench run that fails
on the release 1.3 RTL and passes on release 1.4's. The defects are listed
in the following table.

.. list-table:: Defects of release 1.3 mended in release 1.4
   :header-rows: 1
   :widths: 5 27 30 24 14

   * - ID
     - Failing case
     - Cause and mend
     - Covered by
     - Status
   * - D1
     - Full-load jobs with each block's slices spread evenly over the rows.
       In the cycle after the last beat of row 127 the walker saw the drain
       one group behind with row 0 not taken, held a slot of the next
       group whose row had long been drained, and the tile read 1,499.96.
     - ``apart`` cleared the drain row and its taken flag at row 127's last
       beat, one edge before the drained count took the group. The row now
       stays at 127 and taken until that edge (Batna-MTTKRP Cluster
       Specification, Section 7.3). The drain row and the drained count
       have no other reader that combines them.
     - ``spread_load``: ``TILE_HOLDS`` 0 at every tile and exactly 1,500 on
       two drawn images, each of which held a slot on release 1.3
     - mended
   * - D2
     - A read beat at the pins in the cycle of a ``ch_rd_credit`` pulse, or
       in the cycle before, with no credit held. The beat was taken against
       the pulse's credit, and with no read outstanding it set bit 0 and
       brought a 17th pulse.
     - ``ch_if`` counted a credit as held from the edge that raised the
       pulse, while a beat is judged a cycle after the pins. A credit now
       counts as held two edges later, the credit sum assertion counts the
       two in transit, and a beat dropped at the pins no longer counts as a
       beat of a read (Batna-MTTKRP Interface Specification, Sections 2.2
       and 10).
     - ``early_beat``: ``CH_ERRORS`` 0x4 and 16 pulses for a beat in the
       rise cycle of ``ch_link_up`` and in the cycle of the first pulse,
       and 0x4 for such a beat with reads outstanding
     - mended
   * - D3
     - A tile whose first block holds only pads and whose second group's one
       update waits for the drain of the first. ``TILE_HOLDS`` read 411 with
       ``TILE_CYCLES`` 4.
     - ``perf_cnt`` counted interlock holds whenever the job was busy. It
       now counts them only once the tile has retired in the job, as the
       running count behind ``TILE_CYCLES`` does (Batna-MTTKRP Cluster
       Specification, Section 4.1).
     - ``late_first_retire``: ``TILE_RETIRED`` 1, ``TILE_CYCLES`` 4 and
       ``TILE_HOLDS`` 0
     - mended

================================
11 Mutant survivors, release 1.4
================================

The release 1.4 RTL draws a new sample. In the whole sign-off of run 29 the
cluster benches catch 26 of the 30 mutants of the whole draw, with 85%
needed, and 19 of the 20 of the control draw. Sign-off set aside mutants 16
and 25 of the whole draw and 112 of the control draw by its rule, without
proof, and drew again. The tile's run 28 catches 28 of 30 and 19 of 20,
with survivors 6 and 33 and control 98, as in Section 8. The cluster's
survivors are listed in the following table.

.. list-table:: Cluster mutant survivors of release 1.4
   :header-rows: 1
   :widths: 5 7 24 24 26 14

   * - ID
     - Level
     - Change
     - Rule or reason
     - Covered by
     - Status
   * - M12
     - cluster 11
     - As M8.
     - As in Section 7.
     - none
     - survives
   * - M13
     - cluster 17 and 21
     - As M9.
     - As M7: no cluster input can make a bank queue hold a slot.
     - none at the cluster
     - survive
   * - M14
     - cluster 23
     - The clock at pin ``CLK`` of tile 5's gate is inverted. The tile then
       runs on the falling edge and gives exact results in a simulation
       without delays.
     - A tile output must hold from a falling edge to the next rising
       edge, which the sign-off bench does not see at the tile ports.
     - ``make check-tile-ports``, on the same inversion at every tile's
       gate (its bad input). The mutant at one tile was not run through it
     - survives the sign-off bench
   * - M15
     - cluster 90 (control)
     - As M10.
     - As in Section 7.
     - ``make check-sram-use``
     - survives the sign-off bench, killed in the own check
