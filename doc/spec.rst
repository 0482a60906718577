.. ============================================================================
.. spec.rst : cluster specification, floorplan and clocking
.. ============================================================================

#####################################
Batna-MTTKRP Cluster Specification
#####################################

========
1 Design
========

The Batna-MTTKRP cluster computes one mode of a sparse matricized tensor
times Khatri-Rao product (MTTKRP) at rank 16:

    A(i,:) = sum over j, k of X(i,j,k) * (B(j,:) .* C(k,:))

Tensor values and factor rows are BF16 and every sum is FP32. The tensor is
read from the cluster's HBM3E channel. One copy of the tensor is stored for
each mode, as proposed in the AdaCPD accelerator architecture paper
(Section IV, Proposed Tensor Storage Scheme), and each copy is laid out in the
blocked form of Section 5. The chip holds 32 clusters, one per channel across
two HBM3E stacks. The process is ASAP7 and the core clock runs at 1.5 GHz.

Six identical tiles do the arithmetic and hold all 72 SRAMs. Shared top logic
on a north-south spine fetches the tensor and the factor rows over one
256-bit channel port, broadcasts factor rows to all tiles, streams each tile
its part of the tensor, drains finished output rows back to memory and holds
the node of the register ring. Ports, registers and memory formats are given
in the Batna-MTTKRP Interface Specification.

The main figures follow from the channel and the lane count, as shown in the
table below.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 28 30 42

   * - Figure
     - Value
     - Derivation
   * - Core clock
     - 1.5 GHz (666.7 ps)
     - requirement
   * - Channel bandwidth
     - 32 B a cycle (48 GB/s)
     - 64 bits x 6.0 Gb/s = 256 bits x 1.5 GHz
   * - Tile rate
     - one nonzero every 16/LANES cycles
     - 16 rank elements over LANES lanes
   * - Cluster rate at LANES = 4
     - 2.25 G nonzeros/s, 1,500 a kcycle
     - 6 x 1.5 GHz / 4
   * - Channel budget at peak
     - 21.3 B a nonzero, all traffic
     - 32 B / 1.5 nonzeros
   * - Cells, first synthesis
     - 33,800 a tile, 38,000 in the top, 241,000 in all
     - 6 x 33,800 + 38,000
   * - Cells, first placement
     - about 237,000
     - placed cluster, six tiles and the spine
   * - SRAMs
     - 12 a tile, 72 in all
     - Section 8

1.1 Sizing parameter
--------------------

LANES is the tile's sizing parameter. It must divide 16, so the accepted
range of 2 to 4 allows 2 and 4. The first estimate was 53,000 cells a tile,
22,000 in the top and 340,000 in all. The first synthesis gave 33,800 cells a
tile and 38,000 in the top at LANES = 4, and placement about 237,000 cells in
all. The design therefore came out smaller than the estimate, at the top of
the accepted range, which is also the value nearest to 340,000. LANES stays
4, and no logic is added to reach a size. Two lanes would take about a third
off a tile and halve the rate to 750 nonzeros a kcycle, below the locked
throughput goal of 1,500.

=============================
2 Levels, clocks and modes
=============================

The names below are fixed because the locked sign-off limits use them.

.. list-table:: Levels, clocks and modes
   :header-rows: 1
   :widths: 22 38 40

   * - Item
     - Name
     - Notes
   * - Top level
     - ``cluster``, module ``mttkrp_cluster``
     - six tiles and the spine
   * - Hardened partition
     - ``tile``, module ``mttkrp_tile``, instances ``u_tile_0`` to ``u_tile_5``
     - one layout, placed six times
   * - Core clock
     - ``core_clk``, 666.7 ps in ``func``
     - channel, tiles and all arithmetic
   * - Ring clock
     - ``ring_clk``, 10 ns in ``func``
     - ring node only, asynchronous to ``core_clk``
   * - Modes
     - ``func``, ``scan_shift``
     - every clock runs at 10 ns in ``scan_shift``
   * - Resets
     - ``core_rst_n``, ``ring_rst_n``
     - active low, Section 10

===========
3 Data flow
===========

Data enters from the channel at the south foot of the spine, goes up the
spine to the tiles and through each tile from its spine-facing edge inward.
Finished output rows return to the spine and go down to the channel.

3.1 Top units
-------------

The top units are listed in the following table.

.. list-table:: Top units
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``ch_if``
     - request and write pins, credit counters and the link-up counter, the
       request order and rate, a tag queue of 128 entries for the reads in
       flight, the read beat register, and the channel error flags. A
       landing queue of 16 beats behind the read beat register grants the
       controller one read-beat credit on ``ch_rd_credit`` for each free
       entry, and releases beats into the spine in request order, each one
       steered by its tag once its destination has room: a tensor beat
       while its tile holds fewer than four beats in the spine and the
       stream queue, a refill beat at most two in four cycles for its bank
       set, and a header beat at once (Section 5.3)
   * - ``fetch_sched``
     - walks the job, reads each sequence's header, reserves each tensor
       read's words in a CSF half of its tile, paces each tile's tensor reads
       and each bank set's refill reads, and offers the reads to the channel
       from two offer registers, one for tensor reads and one for refill and
       header reads
   * - ``bcast``
     - read beat path up the spine, registered at the foot of the spine, in
       one stage for each pair of tiles (0 and 1, 2 and 3, 4 and 5) and at
       each tile's port register, with an enable for each tile
   * - ``csf_stream``
     - one stream queue of four beats for each tile, which passes the words
       of reserved reads to the tile at one word a cycle
   * - ``drain_arb``
     - round robin over the six drain ports, a row buffer for each tile, and
       the write sender with its wait counter for rows held back by reads
   * - ``ring_node``
     - register ring node in ``ring_clk`` with a reset-aware request and
       acknowledge crossing to the core registers
   * - ``regs``
     - register file, job start and status
   * - ``perf_cnt``
     - tile status port registers and the job counters
   * - ``clk_rst``
     - cluster clock gate, tile enable and reset registers, reset
       synchronizers and reset stretch

3.2 Tile units
--------------

The tile units are listed in the following table. The fiber walker is the
only control-heavy unit.

.. list-table:: Tile units
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``walker``
     - steps through slice, fiber and nonzero records in the CSF buffer,
       issues one nonzero a slot, and holds the row valid bits and the drain
       interlock
   * - ``csf_buf``
     - two 256x64 halves, one filled from the stream while the walker reads
       the other, with a read engine and a four-word queue for each half
   * - ``gather``
     - C rows and B rows, each in four single-port 256x64 banks, with a
       four-word write queue on each bank
   * - ``l3_lanes``
     - LANES lanes that multiply the value by the C row and add the products
       in FP32 into the fiber partial
   * - ``l2_lanes``
     - LANES lanes that multiply the fiber partial by the B row and add the
       result in FP32 into the output row
   * - ``apart``
     - A-partial buffer, which reads, adds and writes back each slice's output
       row once a block, forwards a row updated in consecutive slots, and
       drains finished rows
   * - ``tile_ctl``
     - port registers of reset and enable, reset stretch, slot phase
       counter, tile clock gate and unit clock gates

3.3 Blocks and slice groups
---------------------------

A block is a range of at most 128 B rows (j) and 128 C rows (k). Each factor
bank is split into two halves of 128 entries. The top refills the half of
the next block while the tiles compute from the other. The rows of block
b+2 can be fetched only once every enabled tile has finished block b,
because one broadcast serves all tiles and the half of block b is then free.

Slices (i) are cut into slice groups of 768 rows, 128 for each tile. A tile
accumulates its 128 output rows over all blocks of a group. Each row is
drained once the walker has passed its slice in the group's last block,
while the tile goes on with the next group (Section 7.2). The sequence
index of a (group, block) pair is s = g x NUM_BLOCKS + b, and factor half
s mod 2 holds the rows of sequence s. Every job starts at half 0.

3.4 Slot and bank access
------------------------

A phase counter on the tile clock counts modulo 16/LANES from the tile's
reset and stops while the tile gate is closed, so the slot phase of a job
is free. The walker
issues a nonzero only at phase 0, so a slot is 16/LANES cycles. A slot
without a nonzero is a bubble. The lane datapaths have fixed latency and are
never stalled. The walker takes slice and fiber records in the free cycles
of the slot before, so in steady state they cost no slot, not even at a
block change.

A rank-16 BF16 row is 256 bits and is spread over the four banks of its set,
one 64-bit word (four elements) in each. Lane l takes element LANES x j + l
in slot cycle j. The C banks are read for every nonzero, and the B banks
four cycles later for each nonzero that ends a fiber. The table below gives
the access pattern at LANES = 4, counted from the slot's first cycle T.

.. list-table:: Bank access of one slot at LANES = 4
   :header-rows: 1
   :widths: 20 20 20 40

   * - C bank read
     - B bank read
     - Bank
     - Elements (lane 0 to 3)
   * - T+1
     - T+5
     - 0
     - 0, 1, 2, 3
   * - T+2
     - T+6
     - 1
     - 4, 5, 6, 7
   * - T+3
     - T+7
     - 2
     - 8, 9, 10, 11
   * - T+4
     - T+8
     - 3
     - 12, 13, 14, 15

At LANES = 2 each bank word is used over two cycles, so bank b is read at
T+1+2b, and a bank is read in one cycle of eight.

3.5 Slot timing
---------------

Every step of a nonzero falls on a fixed cycle after its slot starts. The
steps are given in the following table, with k = 4/LANES and the slot cycle
j in which lane l takes element LANES x j + l.

.. list-table:: Slot timing
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Cycle
     - At LANES = 4
   * - walker decides the slot
     - T-1
     - T-1
   * - retire pulse leaves the tile (``sts_retire``)
     - T+1
     - T+1
   * - C bank b read
     - T+1+bk
     - T+1 to T+4
   * - final fiber partial P of group j (L3)
     - T+10+j
     - T+10 to T+13
   * - B bank b read
     - T+5+bk
     - T+5 to T+8
   * - final output row O of group j (L2)
     - T+18+j
     - T+18 to T+21
   * - A-partial read of word q
     - T+16+k(q+1)
     - T+17 to T+20
   * - A-partial write of word q
     - T+23+k(q+1)
     - T+24 to T+27

The first nonzero of a fiber, the first fiber of a slice and an idle slot
add -0 in place of the running value. Since x + (-0) = x for every x under
the rules of Section 6.1, the lanes never stall and no result changes.

===============================
4 Throughput and channel budget
===============================

4.1 Throughput figure
---------------------

The sustained rate is reported as ``nonzeros_per_kcycle``, which is 1000
times the nonzeros retired per counted cycle, summed over the enabled tiles.
The requirement states the tile rate for the time when no refill is in
flight. In this design a refill reaches a tile only through its bank write
queues (Section 4.4), so the slots held for a bank write queue are the only
slots of the window left out. The top counts each tile's status pulses at
its port register, in whole slots, by the rules below.

- A tile's slots start at each retire pulse and then every 16/LANES cycles.
  The tile's window runs from its first retire of the job to 16/LANES
  cycles after its last, across every group.
- A slot in the window is counted unless it is held for a bank write queue
  (``sts_bank_stall``). Slots held for the drain interlock
  (``sts_drain_hold``, Section 7.3), slots waiting for a loaded bank half or
  a segment word, and every other bubble are counted, whether or not a
  refill is in flight.
- ``TILE_CYCLES`` holds 16/LANES cycles for each counted slot and
  ``TILE_RETIRED`` the nonzeros retired in counted slots, which are all of
  the tile's nonzeros. ``TILE_STALLS`` counts the slots held for a bank write
  queue and ``TILE_HOLDS`` those held for the drain interlock. A slot held
  for both pulses both pins and is counted in ``TILE_STALLS`` only. Counters
  count only while the job is busy.
- The job's start before the first retire, and the drain after the last
  retire, are not counted.

A tile that retires a nonzero in every counted slot reads exactly 250 at
LANES = 4, so the cluster figure of a perfect design is 1,500, which is the
goal. A design that never waits for a bank half, a segment word or the
interlock reads exactly 1,500 on the full-load job, whose blocks meet the
conditions of Section 4.2. Slots lost to an unbalanced layout (Section 4.3),
to a late refill or to a late segment are counted.

The drain of a group overlaps the next group, and a tile holds a slot only
when the next group updates a row that has not yet been drained. A row is
drained at most every 14 cycles a tile, starting 33 to 66 cycles after the
walker passes its slice in the group's last block (Section 7.2). If the
group's last block
and the next group's first block each take T cycles of walker time and
sweep their rows at an even pace, the drain stays ahead of the next
group's updates when

    2 T >= 14 x 128 = 1,792 cycles

which is T of at least 896 cycles, or 224 nonzeros a tile a block at
LANES = 4. The drain's writes also need their share of the channel around
the group change, which Section 4.2 adds as a condition on the block size.
The full-load workload holds 440 nonzeros a tile a block (1,760 cycles), so
the drain stays ahead even at 27 cycles a row. Blocks shorter than this
around a group change hold slots, and the loss is counted.

4.2 Channel budget
------------------

The tensor is read as 32-bit records, two in a 64-bit segment word and 16 in
a 64-byte burst. A nonzero record is 4 B. A nonzero alone in its fiber and
slice costs 12 B with its slice and fiber records, and a nonzero in a long
fiber costs close to 4 B. The traffic of one block, summed over the tiles,
is given in the following table.

.. list-table:: Channel traffic of one block
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Bytes
   * - Header
     - 64
   * - Factor rows, at most 128 B rows and 128 C rows
     - 8,192
   * - Segments, N nonzeros, F fibers and S slices
     - 4 (N + F + S), plus at most 60 of padding a segment (360)
   * - Output rows, a share of one group's 6 x 128 rows of 64 B
     - 49,152 / NUM_BLOCKS

Reads and writes share the channel's 32 B a cycle, and the cluster issues at
most one request, read or write, in any two consecutive cycles (Section
5.2). At peak the cluster retires 1.5 nonzeros a cycle, so a block keeps the
channel within its budget when

    64 + 8,192 + 360 + 4 (N + F + S) + 49,152 / NUM_BLOCKS <= 21.3 N

This condition bounds the bandwidth only. The smallest block that meets it
is given below for large NUM_BLOCKS, with every block holding 128 B rows and
128 C rows.

.. list-table:: Smallest block within the channel budget
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tensor
     - Bytes a nonzero
     - N per block
     - N per tile
   * - Long fibers (F and S small against N)
     - 4
     - 497
     - 83
   * - Full-load tensor (Section 15)
     - 4.4
     - 509
     - 85
   * - Lone nonzeros (F = S = N)
     - 12
     - 923
     - 154, more than a tile holds

A segment holds each slice at most once and il has 7 bits, so a tile holds
at most 128 lone nonzeros a block (Section 5.3). A block of 768 lone
nonzeros needs 17,832 B of reads with all its factor rows, against the
16,384 B that 512 cycles carry. It meets the budget only with few factor
rows, at most 57 row pairs in all at NUM_BLOCKS = 16. With a single block a
group, the output rows add 2,836 nonzeros to the long-fiber block, and a
one-block group of lone nonzeros never meets the budget. A job of one-block
groups below these sizes is bound by the channel, and its figure is at most
32,000 / B, where B is its total traffic in bytes a nonzero. A layout in
which each slice's fragment of a block costs its own burst would need up to
96 B a cycle at low density, which is why the segments are contiguous.

The refill of block b+2 starts once every tile has finished block b, so it
must land while the tiles compute block b+1. Its R refill reads and one
header go behind the tensor reads of block b+2's segments, which start at
the same time (Section 5.2), and its half is loaded L_max + 11 cycles after
its last request (the latency, the second beat, the landing queue, the spine
and the bank queues). At LANES = 4, for blocks of N nonzeros a tile at B bytes a nonzero,
the refill lands in time when

    4 N >= 2 (R + 6 N B / 64 + 1) + L_max + 11

With all 128 refill reads this is at least 133 nonzeros a tile for long
fibers at 162 cycles, and 160 at 250 cycles. The smallest long-fiber block
of the budget, 83 a tile, lasts 332 cycles and would start about 160 cycles
late at 162 cycles. A block of 128 lone nonzeros a tile lasts 512 cycles and
sends 144 tensor reads, so its refill lands in time at 162 cycles only with
R of at most 24. At 250 cycles it is late in every case, since the header
and the tensor reads alone take it 39 cycles past the block. The paced
refill of a block with 64 C and 1 B row pairs (Section 4.4) ends its
requests 254 cycles after its first, which is inside the 258 request cycles
of a full refill, so the condition covers it.

The output rows of a group are written while the tiles compute the group's
last block and the next group's first block. Drain writes go after reads
(Section 5.2) and take the request cycles that the reads leave, and a row
that has waited 4 cycles takes the next one. Two
blocks of 4 N cycles each give 4 N request cycles, which must carry the
tensor reads of both blocks, two refills with their headers and the group's
768 row writes:

    2 x 6 N B / 64 + 2 x 129 + 768 <= 4 N

The condition is necessary, not sufficient. Groups of two blocks of 340
nonzeros a tile a block still hold up to 39 slots a tile at each change.

At the full-load tensor's 4.4 B a nonzero this is 0.83 N + 1,026 <= 4 N,
which is at least 324 nonzeros a tile a block, and at 4 B it is 316. At 300
nonzeros a tile a block the two blocks need 1,326 requests in 1,200 request
cycles. The refill still lands in time, but the drain falls behind and the
next group's first block holds slots. The ``group_change`` run of the
cluster bench (Section 15) holds 52 to 81 slots a tile at its one change
and reads 1,456, with a wall-clock rate of 1,239 (Batna-MTTKRP Design
Review, Section 3, W1). The full-load workload holds 440 nonzeros a tile a
block, where the two blocks carry about 1,400 requests (370 tensor reads,
258 refill and header reads and 768 writes) in 1,760 request cycles. That is
14.0 B a cycle of writes, 6.7 B of tensor reads and 4.7 B of refill and
headers, 25.4 B of the 32.

A tile's segment of one block must also fit in one CSF half, at most 32
bursts or 2,048 B with its padding. The top closes a half after 32 bursts or
with the segment's last burst (Section 5.2), so a longer segment fills one
half and closes the other with its tail. The next segment then has no free
half until the walker has left the first one, and it arrives 12 n + L_max +
11 cycles later (Section 5.3), while the walker has only the tail left to
read. The tile therefore waits for the next segment at every block change.
With segments of 31 to 37 bursts the full-load job read 1,204 in the
cluster bench. At about 4.4 B a nonzero one half holds about 450 nonzeros,
so with the group-change condition a block of a job with several groups
holds between about 325 and 450 nonzeros a tile. The smallest blocks a tile
under each condition are given in the following table, at LANES = 4 with
all 128 refill reads.

.. list-table:: Smallest block a tile at LANES = 4
   :header-rows: 1
   :widths: 46 27 27

   * - Condition
     - Long fibers, 4 B
     - Full-load tensor, 4.4 B
   * - Channel budget, large NUM_BLOCKS
     - 83
     - 85
   * - Refill in time at 162 cycles
     - 133
     - 136
   * - Refill in time at 250 cycles
     - 160
     - 164
   * - Drain loop around a group change (Section 4.1)
     - 224
     - 224
   * - Channel around a group change
     - 316
     - 324

The full-load workload's 440 nonzeros a tile a block meet every line, and
its segments of 30 to 31 bursts each fit in one CSF half.

4.3 Balancing rule
------------------

Block b+2 cannot be refilled until the slowest tile has finished block b, so
a tile that runs ahead by more than one block waits for its bank half, and
that wait is counted. With one tile holding three times the
others' nonzeros in alternate blocks the figure falls to about 875.

The host therefore assigns the slices of each group to tiles so that the
load is balanced block by block. Let C_t(b) be tile t's cumulative nonzero
count through block b of a group and m(b) the mean count a tile in block b.
No counted wait occurs when, for every tile and block,

    | C_t(b) - mean over tiles of C(b) | <= m(b+1) / 2

because the fastest tile then finishes block b+1 no earlier than the slowest
finishes block b. The rule costs the host one assignment pass per group and
a row map of 768 entries a group, since output rows are stored in tile order
(row il of tile t) and must be permuted back to slice order. A slice that
holds more than a tile's share of a block cannot be balanced, and the
throughput then falls as the largest tile count over the mean.

4.4 Refill and bank write queues
--------------------------------

A refill beat writes one word into each of the four banks of its set, while
the lanes read one bank of each set in every cycle. Lane reads win. A beat
is written straight into a bank when the bank's queue is empty and the bank
is not read in that cycle, and otherwise waits in the queue. Each bank has a
queue of four words that empties in the bank's free cycles. At LANES = 4 a
bank has three free cycles a slot, so a full queue is empty 6 cycles after
its last word arrives.

The fetch scheduler issues the refill reads of one bank set at most once in
four cycles at the pins. While both sets have reads left, C and B alternate
at one request in two cycles, which meets this pace. When one set is done,
the other continues alone at one read in four cycles, and the request
cycles between go to other reads. Each set therefore receives two beats in
four cycles at most when the controller answers at a fixed latency, and its
queues peak at one word.

The landing queue keeps this pace whatever the controller does, as
Section 5.3 gives. It releases a refill beat only when fewer than two beats of the same
set have left it in the three cycles before, so a set receives at most two
beats in any four cycles, the pattern of the paced refill at a fixed
latency. Beats that the controller returns in a bunch wait in the landing
queue instead of the bank queues, and every bank queue peaks at one word.

The walker holds a slot, and pulses ``sts_bank_stall``, when any C queue
holds three words or more or any B queue two or more. The counts are
registered and include the lane reads that can still land on the bank
before the held slot would have read it. The B limit is lower because the B
reads of a slot come four cycles after its C reads. Held slots are counted
in ``TILE_STALLS`` and left out of the rate figure (Section 4.1). A slot
held for both a bank queue and the drain interlock pulses both pins and is
counted as held for the bank queue. A set paced as above never holds a
slot, so no slot is held for a bank queue at any return timing, and the hold
stays as a guard.

Pacing the longer set costs a 2-bit timer for each set in the fetch
scheduler. The refill of a block with 64 C and 1 B row pairs then takes
about 254 request cycles instead of 128. The refill of block b+2 runs while
the tiles compute block b+1, so it arrives in time only in blocks that meet
the latency condition of Section 4.2, which covers the paced refill. The
smallest long-fiber block of the budget lasts 332 cycles, and a block of
that size is too short at a latency of 150 cycles or more. The free request
cycles go to other reads, so no channel bandwidth is lost.

A half of the banks counts as loaded once its ``bc_last`` beat has arrived
and no write to that half remains in a queue. The walker starts a block in
the cycle its half is loaded and the first word of its segment is ready. A
refill writes only the half that no enabled tile reads, so a refill write
and a lane read never meet on one address. They meet only at a bank port,
where the read wins.

=============================
5 Tensor layout and job
=============================

The copy of the tensor for each mode is stored in blocked CSF form. Within a
slice group each (block, tile) pair has one contiguous segment of packed
slice, fiber and nonzero records with 7-bit local indices (il, jl, kl). A
segment holds the tile's slices in ascending il, each at most once, and each
slice holds its fibers and their nonzeros. A segment is at least one burst
long.

A job is described by a table of headers, one 64-byte header for each
sequence index, at the burst address in ``TENSOR_BASE``. A header gives the
burst address and length of the block's B rows, its C rows and each tile's
segment. Factor rows are read directly from the factor matrices, two rows a
burst. Output rows are written to the A region at ``A_BASE``, all 128 rows of
every enabled tile in every group. The host writes the headers, the segments
and the row map, and starts the job over the ring. The formats are given in
the Batna-MTTKRP Interface Specification, Section 6.

5.1 Job sequence
----------------

A job runs as follows.

1. The host writes ``TENSOR_BASE``, ``A_BASE``, ``NUM_GROUPS`` and
   ``NUM_BLOCKS``, then ``CTRL`` with the tile mask and start.
2. For each sequence index the top reads the header, refills the free factor
   half and streams each enabled tile its segment.
3. During the last block of a group each tile drains its rows in ascending
   order as the walker passes them, and the top writes them to the A region.
   The tile starts the next group's first block as soon as its bank half is
   loaded and its segment has arrived. An update of a row that has not been
   drained yet waits (Section 7.2).
4. After the last group's drain ``STATUS.busy`` falls and ``STATUS.done`` is
   set.

5.2 Request order
-----------------

The fetch scheduler chooses reads from registered state into two offer
registers, one for tensor reads and one for refill and header reads. Each
register is loaded only while it is empty. The channel interface issues at
most one request, read or write, in any two consecutive cycles, and only
when a request credit is free. One request in two cycles is the channel
rate, so the cluster never asks the controller for more than the channel
carries.

Requests go in the order tensor reads, refill and header reads, drain
writes. The order applies among the requests that can be issued in the
cycle, so a drain write goes whenever no read can. The tensor register is
offered first whenever it holds a read, so a tensor read passes a refill or
header read that waits in the other register. Tensor reads go first because
a word that arrives late can stall a counted slot. Refill and header reads
come next because a late refill stops every tile at the next block change,
while a late row holds only the next group's update of that row. Headers
run one sequence ahead of the refills.

A drain row that is complete in its row buffer and has waited 4 cycles
(DRAIN_WAIT) for the request slot takes the next one ahead of the reads. At
each block start the six tiles' tensor reads, one in 12 cycles a tile, fill
every request slot for about 300 cycles, and without this rule the drain
fell behind and the next group's first block met the interlock. In the
full-load job one slot of one tile was held and the figure read 1,499. With
the rule the drain sends at least one row in every six cycles while rows
wait, and the reads keep the other request slots.

A drain grant reserves the row's request credit and both write-beat credits
(Section 5.3). It is given only when a request credit remains for the read
that is offered at the time.

The reads of each kind are limited as shown in the following table.

.. list-table:: Read limits
   :header-rows: 1
   :widths: 20 80

   * - Reads
     - Offered when
   * - tensor
     - the tile's segment has bursts left, the top holds the credit of the
       CSF half in which the next burst lands, and the tile's previous tensor
       read was issued at the pins at least 12 cycles earlier. The read
       reserves its eight words in that half when it enters the offer
       register.
   * - refill
     - a refill token is free, and the previous refill read of the same bank
       set was issued at the pins at least 4 cycles earlier. Two tokens are
       free at the start of a job, and one returns each time every enabled
       tile has pulsed ``sts_block_done``
   * - header
     - the refill engine and every enabled tile's segment engine have
       taken the previous header's work, so headers run one sequence ahead
       of the refills. A refill counts as taken while it still waits for
       its token, and a segment while it waits for a CSF half

Burst k of a segment lands in word 8 (k mod 32) of the tile's CSF half
h0 + floor(k/32), counted in turn from the half h0 that follows the previous
segment's last half. The top closes a half after its 32nd burst or with the
segment's last burst, so the next segment starts in a new half. It holds a
half from the choice of its first burst until the tile's ``csf_credit``
pulse for it, and the tile returns a
half's credit as in Section 8. Every word that reaches the tile therefore
has its place in a half before it was requested, and the top needs no data
buffer beyond the landing queue and the stream queues.

5.3 Read latency, credits and reads in flight
---------------------------------------------

The read latency is counted from the cycle in which a read request is at
the cluster's pins to the cycle in which its first beat is at the pins. An
HBM3E channel behind its controller answers in about 100 ns, which is 150
core cycles, and later after a refresh or a row miss. The cluster is
correct for every return timing that the rules below allow, and the
controller must keep them.

- Reads are answered in request order, each with two beats, beat 0 then
  beat 1.
- Every read's latency is at least 150 cycles. It has no upper bound, and
  gaps may fall anywhere, between the two beats of a read as well.
- At most one beat is sent in a cycle, and a beat is sent only while the
  controller holds a read-beat credit. A credit covers one beat.
- Request credits and write-beat credits are used as the Batna-MTTKRP
  Interface Specification, Section 2.1, gives.
- When ``ch_link_up`` falls, the controller discards every accepted read
  that it has not answered, and every read-beat credit it holds. Once
  ``ch_link_up`` has risen again it sends no beat of a read issued before
  the fall.

The tag of a read is written into the tag queue in the cycle after its
request, far inside the 150 cycles, and the figures below assume that
minimum. The tag queue is read as each beat reaches the pin register, and
the beat enters the landing queue with its tag and beat index, so a read's
tag leaves the tag queue with its last beat at the pin register. The
controller returns the read's request credit after that beat, so the tag
queue holds at most one entry for each request credit whatever the landing
queue holds.

The beat valid register, the landing queue's pointers and occupancy, the
read-beat credit counts, the ``ch_rd_credit`` register and bit 2 of
``CH_ERRORS`` are in the always-on set. A beat in the valid register, or
in the landing queue, holds the cluster clock gate open for the next edge,
at which the tag queue steers it and bit 0 is set for a stray beat. A beat
that arrives while the cluster is idle is therefore seen, counted against
its credit and flagged. Only its data, which is dropped in any case, is
not captured.

Read beats pass from their pin register into a landing queue of 16 beats of
256 bits (LAND_BEATS) in ``ch_if``, which releases them into the foot
register of the spine in request order, at most one a cycle. The cluster
grants the controller one read-beat credit, by a one-cycle pulse on
``ch_rd_credit``, for each entry that is neither occupied nor already
granted. After ``ch_link_up`` rises it pulses 16 credits on 16 consecutive
cycles, and afterwards one for each entry released. The occupied entries,
the credits held by the controller and the entries not yet granted add up
to 16 at all times, so a beat sent against a credit always finds an entry.
The head beat leaves when its destination has room, as given in the
following table.

.. list-table:: Release of the head beat
   :header-rows: 1
   :widths: 24 76

   * - Head beat
     - Released when
   * - tensor beat of tile t
     - the tile's reservation count is below 4. The count rises when a beat
       of the tile is released and falls one cycle after ``csf_stream``
       pops one of its beats, so it never counts fewer beats than the spine
       and the tile's stream queue hold, and the stream queue of four beats
       cannot overflow
   * - refill beat of bank set C or B
     - fewer than two beats of the same set were released in the three
       cycles before, so a set receives at most two beats in any four
       cycles (Section 4.4)
   * - header beat
     - at once, because a header read is issued only into a free header
       register
   * - beat with no read outstanding
     - at once. It is dropped and sets bit 0 of ``CH_ERRORS``

No beat waits for ever. A stream queue sends its tile a word in every cycle
in which it holds one, whatever the tile does, because every word has its
place in a CSF half reserved before its read was issued (Section 5.2). The
pacing of a bank set lapses within three cycles, and a header beat leaves
at once. A beat that waits holds back the beats behind it, which costs time
only. At a fixed latency no beat waits, because a tile's reads are at least
12 cycles apart at the pins and a bank set's refill reads at least 4. The
landing queue adds one cycle from the pins to the spine, which the figures
of Sections 4 and 5 include.

The credit loop sets the rate of the queue. An entry released in cycle n is
granted again by a pulse that is at the pins in cycle n + 2. Let D be the
number of cycles from a credit pulse at the pins to the beat that the
controller sends against it at the pins, at least 1. The beat is in the pin
register in cycle n + 3 + D and in the landing queue in cycle n + 4 + D,
when it can be released. An entry therefore carries at most one beat in
D + 4 cycles, and the queue passes at most 16 / (D + 4) beats a cycle. The
channel rate of one beat a cycle needs

    16 >= D + 4, that is D <= 12 cycles

The full-load job reads 11.4 B a cycle on average (Section 4.2), 0.36 beat
a cycle, which the queue carries up to D = 40. Lone nonzeros read 0.44 beat
a nonzero, 0.66 beat a cycle at 1,500 nonzeros a kcycle, which it carries
up to D = 20. The rate of 1,500 needs more than the average, however. At
each block start the six tiles' tensor reads take every request slot, the
header chain of lone nonzeros (Section 15) has only a few cycles of slack
a block, and the catch-up after a hold runs at one beat a cycle. A
controller that sends a beat within 12 cycles of the credit for it gives
every figure of this specification. A slower one gives exact results at a
lower rate.

The mechanism lies in the top, and the tile is unchanged. Its cost is given
in the following table, with the cells estimated before synthesis.

.. list-table:: Cost of the landing queue
   :header-rows: 1
   :widths: 46 18 36

   * - Item
     - Flops
     - Cells
   * - Entries, 16 x 256 bits
     - 4,096
     - 4,096 flops and a clock gate for each entry
   * - Read multiplexer, 16 to 1 for 256 bits
     - 0
     - about 3,800
   * - Pointers, occupancy, credit counts and the credit pin register
     - about 30
     - about 200
   * - Reservation counts, 6 x 3 bits
     - 18
     - about 60
   * - Release history of each bank set, 2 x 3 bits
     - 6
     - about 20
   * - Cluster pins
     - \-
     - one output, ``ch_rd_credit``, and three more ``scan_in`` and
       ``scan_out`` pairs for the top's three added core chains (Section 11)

That is about 4,150 flops and 8,200 cells, a fifth of the top's 38,000
cells. The alternative keeps the controller free of credits and reserves
landing space at issue for every word of every read in flight. A tile
keeps up to 22 tensor reads in flight at 250 cycles, one in 12 cycles over
L + 5 cycles, which is 176 words of 64 bits, and six tiles need 67,584
flops, about 68,000. That is sixteen times the landing queue, and with
the top's own cells it passes the top's locked ceiling of 76,000 cells. It would
also hold only the reads that it reserved for, while the landing queue
holds any return timing with 16 entries.

A request credit returns after the read's last beat. With the credit pulse
registered at the pins, a credit is out of use for L + 5 cycles at a latency
of L when the two beats of a read follow each other, so to keep one request
in two cycles the controller grants at least ceil((L_max + 5) / 2) request
credits, where L_max is the longest latency it gives. The cluster counts up
to 128, which keep the channel rate up to a latency of 250 cycles. L_max is
a throughput figure and not a rule. Beyond it the results stay exact, and
the read rate falls to C x 64 / (L + 5) B a cycle for C credits.

A drain write reserves its request slot and both write-beat slots at the
grant of its row, and the controller returns all three within 40 cycles of
the write's last beat (Batna-MTTKRP Interface Specification, Section 2.1).
A write's slots are therefore out of use from the grant until at most 44
cycles after its request. At most six granted rows wait for their request,
one in each tile's row buffer (Section 7.2), and a waiting row goes out in
any request cycle in which no read can, or after 4 cycles of waiting
(Section 5.2). Because 44 cycles is
less than the L + 5 of a read, a mix of reads and writes needs no more
request slots than reads alone, and ceil((L_max + 5) / 2) still keeps one
request in two cycles. The write-beat slots must cover the six waiting rows
and the rows issued in the last 44 cycles, at most 22 at the channel rate,
so a controller whose turnaround is at most W_max cycles must grant at least
2 (6 + ceil((W_max + 4) / 2)) write-beat slots. The figures are given in the
following table.

.. list-table:: Reads in flight
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Value
     - Derivation
   * - Assumed controller
     - 150 to 162 cycles
     - 100 ns, with 12 cycles of variation
   * - Request credits at the assumed controller
     - at least 84
     - (162 + 5) / 2, 5,376 B in flight
   * - Request credits at 250 cycles
     - 128
     - (250 + 5) / 2, 8,192 B in flight, the most the cluster counts
   * - Tag queue
     - 128 entries of 7 bits
     - one for each request credit, since a tag leaves at the pin register
       and its beat carries it into the landing queue, so it never fills
   * - Landing queue
     - 16 beats
     - 16 >= D + 4 at D of up to 12 cycles
   * - Write turnaround
     - at most 40 cycles
     - a write's last beat to the return of its request slot and both
       write-beat slots
   * - Write-beat slots
     - at least 56
     - 2 (6 + 22), six waiting rows and 22 rows issued in 44 cycles. The
       assumed controller's 63 cover a turnaround of up to 46 cycles
   * - Tensor reads in flight a tile
     - at most ceil((L_max + 5) / 12)
     - one read in 12 cycles, 14 reads (896 B) at 162 and 22 (1,408 B) at
       250, and never more than the 64 bursts of two CSF halves
   * - Tensor rate a tile
     - at most 5.3 B a cycle
     - 64 B in 12 cycles, against 3 B a cycle for lone nonzeros at LANES = 4
   * - Stream queue
     - four beats a tile
     - filled only as far as the tile's reservation count allows

A beat carries four words, and a tile takes one word a cycle, so the beats
of a tile wait in its stream queue of four beats, which the release rule
keeps from overflowing. Bits 13:8 of ``CH_ERRORS``, one for each tile's
stream queue, stay as a guard and cannot set while the controller keeps the
rules above.

A beat that arrives while the cluster counts no read-beat credit held by
the controller breaks the protocol. It is dropped, and bit 2 of
``CH_ERRORS`` and ``STATUS.ch_error`` are set until the next start or core
reset. The beats behind it are then steered by the wrong tags, so the job's
results are undefined and it may not end, and the host resets the core.

The controller may hold reads as long as it needs, through a refresh for
example, and then answer them back to back. The held beats wait in the
controller until it holds credits for them, so the results stay exact and
the job ends. Section 15 derives the time that such a hold costs. Because
latency has no upper bound, the cluster sets no flag for a controller that
stops answering, and ``STATUS.busy`` stays high. The host detects it by
reading ``READ_BEATS`` twice over a time of its own choice, and
``STATUS.rd_wait`` then tells a read that the controller has not answered
from a stop inside the cluster (Batna-MTTKRP Interface Specification,
Section 5.2). The host stops the job by a core reset.

A tile of lone nonzeros holds its rate when the next segment has arrived
before the walker has read the current one. The next segment's half is free
once the walker has left it, and its n bursts arrive 12 n + L_max + 11
cycles later at most: 4 cycles from the credit pulse to the first request,
12 cycles between requests, the latency and the last burst's beats, and 10
cycles through the landing queue, the spine, the stream queue and the
tile's port register. The walker reads a burst of lone nonzeros in 16/3
slots, 21.3 cycles at LANES = 4, so the rate holds for segments of n bursts
when

    12 n + L_max + 11 <= 21.3 n, that is n >= (L_max + 11) / 9.3

This is 19 bursts (101 lone nonzeros a tile a block) at the assumed
controller. A segment holds each slice at most once and il has 7 bits, so a
tile holds at most 128 lone nonzeros a block, 384 records in 24 bursts,
which the walker reads in 512 cycles. A segment of 24 bursts keeps the rate
up to a latency of 213 cycles (12 x 24 + 213 + 11 = 512), and at 250 cycles
it arrives 37 cycles after the walker needs it. The six tiles together read
at one burst in two cycles at most, which the 84 credits cover at 162
cycles. Lone nonzeros therefore run at the tile rate, 250 a tile and 1,500
for the cluster at LANES = 4, at the assumed controller in segments of 19
to 24 bursts, when their blocks also meet the refill condition of Section
4.2 (at most 24 row pairs a block at 128 lone nonzeros a tile). Above 213
cycles they run below the tile rate, and the header chain of Section 15
lowers that bound further for blocks with refills.

Beats and credits in flight at a reset or at the end of a job are handled
as given in the following table.

.. list-table:: Beats and credits at reset, link-up and job boundaries
   :header-rows: 1
   :widths: 20 80

   * - Event
     - Outcome
   * - core reset
     - The landing queue, the tag queue, the reservation counts and the
       read-beat credit counts are cleared, and ``ch_rd_credit`` is low.
       ``ch_link_up`` falls 5 cycles after ``core_rst_n`` falls and rises
       262 cycles after it rises (Section 10.2). At the fall the controller
       discards the reads it has not answered, the beats it holds for them
       and its read-beat credits. Beats and credit pulses at the pins while
       ``ch_link_up`` is low are ignored and set no flag. From the cycle
       after the rise the cluster pulses its 16 credits, and no beat of a
       read issued before the fall arrives from then on
   * - ``ch_link_up`` falling
     - only with a core reset, because the cluster drives it
   * - tile reset
     - tiles are reset only with the core, since each tile's
       ``core_rst_n`` follows the core reset. A tile outside the mask gets
       no tensor read and so no tensor beat
   * - abort
     - the cluster has no abort. The host stops a job by a core reset, and
       a start while busy is refused
   * - end of a job
     - every read of a job carries words that its tiles need, so every
       read has been answered and released before ``STATUS.done`` is set.
       Between jobs the landing queue is empty and the controller holds all
       16 credits. The cluster clock gate stays open while the landing
       queue holds a beat (Section 9.2)

============
6 Arithmetic
============

6.1 Number rules
----------------

The reference model and the RTL agree bit for bit. The rules are listed
below.

- BF16 and FP32 are the IEEE 754 binary formats. Subnormal inputs are read
  as zero of the same sign.
- Products and sums are rounded to nearest even with an unbounded exponent.
  A rounded result above the FP32 range becomes infinity of its sign. One
  below the smallest normal becomes zero with the sign of the result.
- A BF16 x BF16 product has at most 16 significant bits and is exact in FP32
  unless its exponent leaves the range (2^70 x 2^70 overflows).
- An exact zero sum of operands of opposite sign is +0, and (-0) + (-0) is
  -0.
- A NaN operand, inf - inf and inf x 0 give 0x7FC00000.

6.2 Order of operations
-----------------------

The order of additions is the hardware's, and the reference model follows
it. The left operand of every addition is the running value.

.. list-table:: Order of operations
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Rule
   * - L3
     - prod = val x C[kl][r]. P[r] is the product of the fiber's first
       nonzero, then P[r] = P[r] + prod for each next nonzero in record order.
   * - L2
     - q = round(P[r] x B[jl][r]). O[r] is q of the slice's first fiber, then
       O[r] = O[r] + q for each next fiber.
   * - A-partial
     - The first update of a row in a group writes O. Each later update, in
       block order, is A = A + O.
   * - Drain
     - A row that no nonzero touched in the group is written as zeros.

6.3 Accumulate loop
-------------------

Each of the 16 accumulators is updated once every 16/LANES cycles, so the
FP32 add and its write back must close a loop of four cycles at LANES = 4.
The adder (``fp32_add``) has four register stages and its sum is fed back as
the left operand, so the partial sums circulate in the adder pipeline. At
LANES = 2 a delay line closes the eight-cycle loop, and a lane holds eight
partial sums. The multipliers take two cycles (``bf16_mul``) and three
cycles (``fp32_bf16_mul``).

A stage has 666.7 ps less 20 ps of uncertainty and about 115 ps of flop
delay and setup for an RVT flop at SS, which leaves about 500 ps of logic
after the 5% derate. With RVT and LVT cells alone the tile missed the clock
by about 100 ps on the adder stages, so synthesis may use SLVT cells as
well. The first synthesis took 7% SLVT cells in the tile and 1% in the top,
within the cap of 25% of all cells.

==========================
7 A-partial buffer
==========================

7.1 Read-modify-write
---------------------

The A-partial buffer holds a tile's 128 output rows of 512 bits (16 FP32). A
row is four 128-bit words, and word q of row il is held in macro q mod 2 at
address 2 il + floor(q/2). A read-modify-write of one row therefore takes
two read cycles and two write cycles in each macro. The reads of one macro
fall on one parity of the cycle count and its writes, seven cycles later, on
the other, so a read and a write never meet in one macro.

A slice's output row arrives from L2 as four words over four cycles, and
its read-modify-write follows the slot timing of Section 3.5. The same row
can be updated at the end of one block and at the start of the next in
consecutive slots. At LANES = 4 the second update then takes A from the
adder output instead of the macro, which closes a four-cycle loop. At
LANES = 2 the first write lands before the second read. A read therefore
never waits, and every update sees the previous one.

Each row has a valid bit, held in the walker, which is cleared by reset and
by the drain of its row. The first update of a row with its valid bit clear
adds -0 in place of A, which writes O, and the drain sends zeros for a row
whose bit is clear. This defines the start value of every row without
clearing the macros. The set and the clear each pass through a registered
two-level decode (group of eight rows, then row) to keep the 128 enables
shallow. The cycles of the valid bit are given in the following table, for
an update decided at T-1 in a slot that starts at T, and for a drain that
takes its slot in cycle X (k = 4/LANES).

.. list-table:: Valid bit cycles
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Cycle
   * - set by an update of the row
     - from T+2, three cycles after the walker decides the update
   * - tested by an update of the row
     - at the decision in T-1, from a register that holds the row's group
       of 16 bits, loaded in T-2. An update of the same row in the slot
       before, and a drain clear in an earlier slot, are in it
   * - cleared by the drain of the row
     - from X+2, two cycles after the drain takes its slot. X is the
       cycle before the drain's first macro read, T'+15+k for the slot T'
       that it takes
   * - tested by the drain
     - in the two cycles after the row becomes final, before ``drain_req``
       rises. A row whose bit is clear is sent as zeros, and its bit stays
       clear

7.2 Drain
---------

Each tile drains its 128 rows of a group in ascending order, one row for
each grant, and a row never written in the group is sent as zeros without a
read. A row may be drained once its sum is final. The walker takes the
slices of a segment in ascending il, each at most once, and updates a row
once a block, in the slot of its slice's last nonzero. In the group's last
block the walker has passed row il once it has read the slice record of a
row above il in the block's segment, or has left the segment, so no update
of row il follows. The row is final 28 + 4k + 1 cycles after the walker
passed it, 33 cycles at LANES = 4 and 37 at LANES = 2 (k = 4/LANES).

The delay covers two cases. The last write of an update lands 24 + 4k
cycles after its decision, and a row is passed only after its last update
was decided. A row that the last block does not update can still have the
previous block's last write in flight in the first 28 cycles of the last
block, and it is passed no earlier than the block's start. A rule that let
such a row drain at once, without the delay, would send it without that
write. A row that the last block does not hold is passed as soon as the
walker reads the next slice record above it, and it does not wait for an
update of a higher row.

The tile samples the walker's pass row and ages one sample at a time. A new
sample is taken only once the previous one has aged, so a pass row that
moves in every slot still becomes final, and the drain trails the walker by
33 to 66 cycles at LANES = 4. ``drain_req`` rises 2 cycles after the next
row in order is final, once its valid bit has been looked up. The drain's
first read of a row therefore comes after the row's last write, and the
valid bit it tests is the one the group left.

The tile learns that a block is the group's last from ``csf_group_end``,
which the top sends with every word of that block's segment, so that the
drain can follow the walker through the last block. The tile drains at most
one group at a time, and a group's drain starts only after the previous
group's drain is complete. ``sts_drain_done`` pulses after the last beat of
row 127.

The drain reads a row in the read cycles of a slot that holds no update,
with word q read at T + 16 + k(q + 1), in the cycle where an update of that
slot would read it. A drain read therefore never meets an update's read or
write in a macro, and the row's four beats leave on consecutive cycles. The
drain takes its slot in the cycle before its first read, T + 15 + k, where
an update of the slot would issue its read. The port cycles of one
A-partial macro are given in the following table, at LANES = 4, for a slot
that starts at T.

.. list-table:: A-partial macro cycles of one slot at LANES = 4
   :header-rows: 1
   :widths: 30 35 35

   * - Access
     - Macro 0
     - Macro 1
   * - update read (words 0 to 3)
     - T+17, T+19
     - T+18, T+20
   * - update write, seven cycles later
     - T+24, T+26
     - T+25, T+27
   * - drain read, in a slot with no update
     - T+17, T+19
     - T+18, T+20

A slot with an update uses two read and two write cycles of each macro, all
four cycles of a slot when every slot ends a slice. Slots that end no slice
and bubbles leave the read cycles free, so a drain row costs one such slot.
With lone nonzeros every slot is an update, and the drain then waits for the
end of the segment or for the interlock below to hold the walker. At
LANES = 2 the same rule holds with eight-cycle slots.

For a grant at the tile pins in cycle G, the first beat leaves in
G + 2 + 3k to G + 1 + 3k + 16/LANES (k = 4/LANES), that is G + 5 to G + 8
at LANES = 4 and G + 8 to G + 15 at LANES = 2, by the slot phase, when the first slot the drain can use
has no update, and at G + 5 for a row sent as zeros. Each slot with an
update that the drain waits for delays the first beat by 16/LANES cycles,
so when every slot is an update the beats can come hundreds of cycles after
the grant, about 440 in a last block of lone nonzeros. The top accepts
beats at any delay. ``drain_req`` is low from G + 3 and rises again 3
cycles after the row's last beat at the earliest. The top's port register
holds it a cycle later, and the top's grant path takes two cycles more, so
a row takes at least 14 cycles a tile.

The top holds one row buffer for each tile and grants a tile only when its
buffer is empty, that is, when the previous row's write request and both
write beats have been sent. Drain writes go after reads (Section 5.2), so a
row can wait in its buffer while tensor reads fill the channel at a block
start, and the tile's next grant waits with it. A row that has waited 4
cycles takes the next request slot. The write port takes one request in two
cycles, so six tiles draining at once use up to 0.43 requests a cycle of
the 0.5 that the channel carries. The rates measured in the cluster bench
before the drain overlapped the next group are given in the following
table, from a tile's first grant to its ``sts_drain_done``.

.. list-table:: Drain rate, serial drain
   :header-rows: 1
   :widths: 40 25 35

   * - Case
     - Rate
     - Group drain
   * - tiles 0 and 1 (``partial_load``)
     - a row every 14 cycles a tile
     - 1,788 cycles a tile
   * - six tiles together (``full_load``)
     - a row every 14.0 cycles a tile
     - 1,789 to 1,793 cycles a tile, about 1,860 from the first grant to
       the last tile's ``sts_drain_done``

7.3 Next group and drain interlock
----------------------------------

A tile starts the next group's first block as soon as its bank half is
loaded and its segment is ready, while the previous group drains. The tile
counts the rows of the draining group that have been taken, D, from 0 to
128. D passes row il in the cycle after the drain takes its slot for the
row, or in the cycle after the grant of a row sent as zeros. The walker
tests the interlock when it decides a slot, together with the valid bit.
Until the drain is complete, it holds every slot that would update a row il
of the next group that D has not passed, and pulses ``sts_drain_hold`` for
it. Other slots go on, because only updates touch the A-partial buffer. A
slot that is also held for a bank write queue pulses ``sts_bank_stall`` as
well, and the top counts it in ``TILE_STALLS`` only.

The walker keeps two counts, modulo 4, of the groups whose last block it has
left and of the groups whose drain is complete. While they differ by one
it is updating the next group under the interlock. While they differ by
two, two groups are undrained, and the first block of group g + 2 waits
until the drain of group g is complete. The walker therefore never runs
more than one group ahead of the drain.

The order of events on one row il is therefore fixed, as follows.

1. The last update of row il in group g writes its sum.
2. The drain's first read of row il comes after that write, since the row
   is final only 28 + 4k + 1 cycles after the walker passed it, and it was
   passed after its last update was decided. The drain takes its slot for
   the row, D passes il in the next cycle, and the row's valid bit is clear
   two cycles after the take.
3. The first update of row il in group g + 1 is decided only after D has
   passed il, at the earliest in the next decision cycle, whose valid-bit
   register is loaded after the clear. It finds the valid bit clear and
   writes O.

The drain thus sends the final sum of group g, and group g + 1 starts the
row from its own first sum. Two updates of one row with a drain slot between
them cannot occur in one group, and an update that follows a slot without an
update reads the macro after the earlier write has landed, as at LANES = 2.
A held slot is counted in the rate figure and in ``TILE_HOLDS`` (Section
4.1), and the conditions that blocks around a group change must meet to
hold no slot are derived in Sections 4.1 and 4.2.

After row 127, D stays at 128 until the count of drained groups takes the
group, and returns to 0 at that edge, so the walker never sees the drain one
group behind with row 0 not yet taken.

A start written to ``CTRL`` while a job is busy is refused, so a new job
never meets an undrained row.

==========
8 Memories
==========

Every SRAM is an ASAP7 fakeram macro behind a wrapper (``sram_256x64``,
``sram_256x128``). Its chip enable is asserted only in cycles that read or
write it, and every read carries data that is used. In the A-partial buffer
a word read by an update is written back seven cycles later (Section 7.1),
and a drain reads words 0 to 3 of its row on four consecutive cycles
(Section 7.2). A word is written between any two reads of it, and a written
word is read before it is written again, except by the update of the next
slot, which takes A from the adder. The wrapper also gates the macro's clock with the same enable,
because the macro's Liberty charges its read energy on every clock edge. The
wrappers, the clock gate (``clock_gate``) and the synchronizers
(``sync_2ff``, ``reset_sync``) are the only places where library cells are
named. The top holds no SRAM.

The macros of a tile are listed in the following table.

.. list-table:: Macros of a tile
   :header-rows: 1
   :widths: 25 25 15 35

   * - Use
     - Macro
     - Count
     - Size (um)
   * - CSF buffer
     - fakeram_256x64
     - 2
     - 16.72 x 42.00
   * - C banks
     - fakeram_256x64
     - 4
     - 16.72 x 42.00
   * - B banks
     - fakeram_256x64
     - 4
     - 16.72 x 42.00
   * - A-partial buffer
     - fakeram_256x128
     - 2
     - 16.72 x 84.00

A tile holds 10 x 702.2 + 2 x 1,404.5 = 9,831 um2 of macros and the cluster
58,988 um2. The macros have a typical view only, so timing derates them by
10%. Read data (218 ps after the clock, 240 ps derated) is registered beside
the macro. Read data is valid in the cycle after a read and holds until the
next read.

Each CSF half has its own read engine, which starts reading into the half's
four-word queue as soon as the half is closed. The next segment's first
words therefore wait beside the walker before it switches halves. While a
half is filled, the write side notes the first word that holds a pad record,
and the half's reads end at that word, so no word behind the segment's end is
read. A half without a pad returns its credit as soon as its last word has
been read from the macro. A half ended by a pad returns it when the walker
skips the pad. Returning it at the pad's read instead brings tensor requests
forward against drain writes, and the ``full_load`` run then read 1,499.

==========
9 Clocking
==========

9.1 Core clock tree
-------------------

``core_clk`` enters at the south foot of the spine. The cluster clock gate
sits at the root and stops all core logic except the always-on set, which
holds the clock and reset control, the tile enable and reset registers, the
channel credit counters and link-up, and the core side of the ring crossing.
The tree runs up the spine with a tap at each tile row.

Each tile's clock pin is at the middle of its spine-facing edge. The tile's
tree is balanced over all its flops, port registers included. Its insertion
delay is written into the tile's Liberty views, and the top clocks each tile
pin that much earlier. The always-on branch is padded to the same latency as
the tile registers it talks to. ``ring_clk`` enters on the west edge with the
ring and feeds only the ring node.

9.2 Clock gating
----------------

Gating is hierarchical. Every gate enable is a single register, because a
gate near the root has no clock latency to spare for logic. The gates are
listed in the following table, from the root down.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 16 44 40

   * - Level
     - Enable
     - Stops
   * - Cluster
     - reset, a busy job, a register access or a beat in the landing
       queue, and three cycles after the last of these
     - all core logic but the always-on set
   * - Tile
     - ``cfg_enable``, the tile's own reset and stretch, or the tile still
       busy. The gate opens one cycle after ``cfg_enable`` rises.
     - the whole tile but its enable and reset port registers
   * - Unit
     - the unit has work (lanes, A-partial and the others), held open in
       reset. The lane gate changes only at one phase, so the accumulators
       keep their places in the adders.
     - one unit
   * - Register
     - inferred by synthesis from register enables
     - a register group
   * - SRAM
     - the macro's chip enable
     - one macro

The tile's enable and reset port registers run on the tile's free-running
clock ahead of the tile gate, because a register behind a closed gate could
not carry the signal that reopens it. The cluster gate stays open three
cycles past its last cause, so that the top's status port registers sample
the tiles' pulses back to zero before the clock stops. The landing queue
keeps the gate open while it holds a beat, so that a beat taken in the last
cycles of a job, a stray one included, is released and its entry granted
again before the clock stops. The test enable of
every gate follows ``scan_en``. At least 92% of all flops must sit behind a
gate. The first tile synthesis has 99.9% of its flops behind one.

==========
10 Reset
==========

10.1 Synchronizers and stretch
------------------------------

Every functional flop has a synchronous reset, because ASAP7's scan flops
have no asynchronous one. Each reset input enters a synchronizer in its own
domain. Two flops with an asynchronous reset release it on the clock, and
two plain flops after them synchronize the assertion too. The last plain
flop drives the domain's resets and gate overrides through one more
register. Only the two release flops are reset asynchronously, and they are
kept out of the scan chains.

The core reset is stretched for 64 cycles after the synchronizer releases
it, so that it passes through the tile reset register, the tile's port
register and every gate and register stage to the deepest flop. Each tile
holds its own reset for 10 more cycles after its reset port rises and keeps
its gate open 3 cycles past that. The internal edges are given in the
following table, counted in rising edges of ``core_clk`` from the change at
``core_rst_n`` to the edge after which the reset has its new value. The
edges seen at the ports are given in the Batna-MTTKRP Interface
Specification, Section 11.

.. list-table:: Internal reset timing
   :header-rows: 1
   :widths: 50 25 25

   * - Reset
     - Assertion
     - Release
   * - top logic
     - 4
     - 69
   * - tile logic
     - 6
     - 79

A reset must be held low for at least one cycle of its own clock with the
clock running.

10.2 One domain alone
---------------------

A reset of one domain leaves the other running. While a domain is in reset
no port of that domain accepts a transfer. The effect of each reset alone is
given in the following table, and the outcome seen at each port in the
Batna-MTTKRP Interface Specification, Section 9.

.. list-table:: Reset of one domain
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst_n``
     - The job, the tiles, the registers and the row valid bits are
       reset, and so are the tag queue, the landing queue, the read-beat
       credit counts, the reservation counts, the stream queues, the CSF
       half reservations, the drain interlock and the channel error flags,
       and ``ch_rd_credit`` is low. ``ch_link_up`` falls 5 cycles after
       ``core_rst_n`` falls and rises 262 cycles after ``core_rst_n``
       rises, whatever the length of the reset. A counter on the
       free-running clock waits 192 cycles from the end of the reset
       stretch, because a count that ran through the reset would be
       unknown after power-up, so the link is low for at least 258 cycles.
       When it falls, the channel controller drops every request and
       partial write burst that it has not yet sent to the DRAM, and
       discards every accepted read that it has not answered and its
       read-beat credits. It sends no beat of a read issued before the fall
       once the link has risen, and the cluster ignores read beats and
       credit pulses while the link is low. Once ``ch_link_up`` rises again
       the controller returns its full credit counts, up to 128 request
       slots, and the cluster grants its 16 read-beat credits (Section
       5.3). An access that the ring
       had passed to the core is answered with an error response, whether or
       not the core had carried it out. A request for this cluster that
       reaches the ring node while its ring side sees the core in reset is
       refused at once with an error response and is not performed. Flits
       for other clusters pass through the ring node at full rate, however
       long the core reset lasts.
   * - ``ring_rst_n``
     - The ring node discards every flit it holds and its access in progress,
       without a response, and its ready output stays low until the reset ends.
       The core side sees the ring reset and starts no new access, so an
       interrupted write has been performed once or not at all. The ring
       master times out and reads the register back before it repeats a
       write. The job and the channel run on.

Each side of the ring crossing sees the other side's reset state. After a
core reset the core side ignores a request that is still raised until it
has seen it low, so a reset on one side never makes the other side see a new
access or repeat one.

The ring node never holds its input buffer for the core side. It carries
out one access at a time, and a request for this cluster that reaches the
head of the buffer while the core is in reset, or while an access is in
progress, is turned into an error response in place and leaves by the
forwarding path. The ring side sees the core reset through a two-flop
synchronizer, so it sees the end of the stretch at most 2 ring cycles after
it. A request taken after that is carried out. The rules at the ports are
given in the Batna-MTTKRP Interface Specification, Sections 3.3 and 9.

===========
11 Scan
===========

Scan is full scan. In ``scan_shift`` every clock runs at 10 ns and the test
enable of every clock gate follows ``scan_en``, so all gates are open. Each
chain holds flops of one clock only and at most 2,000 flops, and no chain
ends on a synchronizer's first stage. Chains are stitched by location after
the first global placement. SRAM contents are not defined after a shift,
because the macros are clocked while scan data drives their enables.

The cluster has 61 chains, assigned as shown below.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 16 16 28 40

   * - Chains
     - Clock
     - Owner
     - Flops
   * - 0 to 47
     - ``core_clk``
     - tile t, chain c at 8t + c
     - about 1,105 a chain (tile placement)
   * - 48 to 59
     - ``core_clk``
     - top
     - at most 1,900 a chain, 22,800 in all
   * - 60
     - ``ring_clk``
     - ring node
     - at most 2,000

The top has about 21,100 core flops with the landing queue of release 1.2.
The first placement stitched the top's core flops ahead of the tile chains,
72 to 73 on each, because the top then had only seven core chains, and
release 1.1 had nine. The landing queue's 4,200 flops took the top past the
17,100 that nine chains of 1,900 hold, so release 1.2 has twelve.

=============
12 Floorplan
=============

12.1 Outline
------------

The cluster is square. The spine of top logic runs north-south in the middle
with three tiles on each side, and channels between tiles are at most 12 um
wide. Tile utilization is the standard-cell area (scan flops included, before
placement) plus the macro area, over the tile's core area, and is 63% at RTL
freeze. The outline is derived from the first synthesis and placement in the
table below.

.. list-table:: Outline
   :header-rows: 1
   :widths: 25 30 45

   * - Item
     - Value
     - Derivation
   * - Tile cells
     - 5,970 um2
     - 5,304 um2 synthesized and 666 um2 for 9,139 scan flops
   * - Tile core
     - 185.81 x 135.0 um (25,081 um2)
     - (5,970 + 9,831) / 0.63 on a 135 um spine-facing edge
   * - Tile outline
     - 187.97 x 137.16 um (25,783 um2)
     - core and its margin, on the placement grid
   * - Spine width
     - 60.37 um
     - at least 60 um, for the keep-out with 15 um on each side
   * - Cluster core
     - 436.32 x 436.32 um
     - 2 x 187.97 + 60.37, set by the width
   * - Cluster outline
     - 438.48 x 438.48 um (192,265 um2)
     - core and its margin
   * - Channels
     - 11.88 um
     - (436.32 - 3 x 137.16) / 2, within the 12 um limit
   * - Keep-out centre
     - about 146 um below the north edge
     - a third of the side, on the spine's axis

The cluster's side is set by two tiles and the spine's minimum width, so the
three tile rows fit with 11.88 um channels. The first estimate of 185 x 135 um
a tile and 430 um a side assumed 5,800 um2 of tile cells. The top's 38,300
cells take about 7,300 um2, which leaves the spine sized by its wiring.

The RTL was frozen at commit 1947893, the last change to rtl/. The figures
above come from the synthesis and floorplan of that RTL, and the tile's
utilization at freeze is 62.99% by the project's own check. Later RTL changes
need a reason from a report, a review or a failing test.

12.2 Tile placement
-------------------

The tiles are placed in three rows of two, numbered from north to south,
with the even tile of each row west of the spine. Each row therefore holds
one pair of the broadcast stages (tiles 0 and 1, 2 and 3, 4 and 5). West
tiles are the tile layout as drawn, with all signal pins and the clock pin
on its east edge. East tiles are its mirror image about the vertical axis.
The positions are given in the following table.

.. list-table:: Tile positions
   :header-rows: 1
   :widths: 25 25 25 25

   * - Instance
     - Row
     - Side
     - Orientation
   * - ``u_tile_0``
     - north
     - west
     - R0
   * - ``u_tile_1``
     - north
     - east
     - MY
   * - ``u_tile_2``
     - middle
     - west
     - R0
   * - ``u_tile_3``
     - middle
     - east
     - MY
   * - ``u_tile_4``
     - south
     - west
     - R0
   * - ``u_tile_5``
     - south
     - east
     - MY

12.3 Keep-out and sensor corridor
---------------------------------

A 30 x 30 um keep-out for the thermal sensor and process monitor sits on the
spine with its centre a third of the way down from the north edge. It has
placement and routing blockages on M1 to M7, and nothing but the M8 and M9
grid crosses it. The keep-out lies beside the channel between the north and
middle tile rows, so the wiring of the north row passes it in two strips of
15.08 um. The M6 and M7 straps are ringed around it.

About 730 signal wires pass the keep-out, 267 for the broadcast and about
230 for each north tile. The two strips offer about
1,900 vertical tracks on M3, M5 and M7 (36, 48 and 64 nm pitch) before power
straps, so the crossing is at about 40% of its tracks. The grid beside the
keep-out is thinner, and the busiest spine registers (the broadcast stage of
the north row) are placed north of it.

The chip wires the sensor and the monitor through a corridor that runs west
from the keep-out to the west edge, along the channel between the north and
middle tile rows. The corridor must carry at least 32 signals on two routing
layers at twice the minimum pitch. It uses M4 and M6, the horizontal layers
below M7, and lies between two pairs of M6 straps, which leave 4.73 um free
in the channel. Its size is derived in the following table.

.. list-table:: Sensor corridor
   :header-rows: 1
   :widths: 25 30 45

   * - Item
     - Value
     - Derivation
   * - Signals
     - at least 32
     - the sensor's and the monitor's wiring, on two layers at twice the
       minimum pitch
   * - Height
     - 2.70 um
     - 16 M6 wires at 128 nm need 2.05 um, rounded up to ten rows
   * - Tracks
     - 28 on M4, 21 on M6
     - 2.70 um at 96 nm and 128 nm
   * - Length
     - 204.24 um
     - from the west edge to the keep-out, past a tile and the spine's
       west strip

The west side was chosen because the routing around the keep-out is tightest
on its east side, and because the channel carries no wiring of the top
beyond the spine, since every tile pin faces the spine. The pins of the
cluster's west edge lie in the ring channel, more than 130 um further south.
The cluster routes nothing of its own on M4 and M6 inside the corridor, and
no rows are placed under it, because the M1 and M2 rails there would have
no via stack to the M5 straps. Straps and wires on M5 and M7 cross it, and
no M6 strap is cut. The cost of the corridor was measured on layouts with
and without it, as the run records give.

12.4 Inside a tile
------------------

Stream and factor rows enter, and the drain leaves, on the spine-facing
edge. The tile has 347 input pins (the clock included) and 152 output pins,
which fit on the 135 um edge at every fourth M4 track (96 um). A strip 18 um
deep along that edge is kept free of macros for the pins, the clock entry
and the port registers. The CSF buffer and the A-partial buffer sit in two
columns just behind that strip. The C banks sit on the north edge and the B
banks on the south edge, in pairs of an MY and an R0 macro with an 8 um pin
channel between them. Macros keep the R0 and MY orientations, since fakeram
pins are on one side only.

12.5 Pins and layers
--------------------

The channel ports sit on the south edge at the foot of the spine, the ring
input on the west edge and the ring output on the east edge. Sides and
layers are given in the Batna-MTTKRP Integration Notes. Tiles route signals
on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.

12.6 Spare cells
----------------

Each level carries islands of spare cells for metal-only fixes, about 1% of
its placed cells, and every placed cell must lie within 50 um of the centre
of an island. Spare cells are named with the prefix ``spare_``, have their
inputs tied and their outputs open, and are counted apart from the
design's cells. Their mix and use are given in the Batna-MTTKRP Integration
Notes.

===========================
13 Power grid and IR drop
===========================

13.1 Grid and bumps
-------------------

The tile grid uses M1 rails with M2 and M5 straps and M6 straps, and its
supply pins are on M6. The top's M7 straps cross the tiles, join their M6
pins and ring the keep-out. M8 and M9 carry power from the bumps in 1.6 um
straps. Each rail has its own bump array at a 50 um pitch, and the VDD and
VSS arrays are offset by 25 um in x and in y. Each bump column has one M9
strap of its rail, and each bump row three M8 straps of its rail, 3.8 um
apart. The tiles' current runs along the M8 rows to the bump columns, and
with one strap a row M8 held most of the cluster's drop. Each bump feeds the
M9 straps under its 16 um pad, and these strap segments are the feed points
for IR analysis. A rail with only every other bump of a shared 50 um grid
would see about twice the drop.

The M8 and M9 straps are the cluster's supply pins. Over the sensor
keep-out VDD has one M8 and one M9 strap and VSS three M8 straps, so the
chip can join the supply of the sensor and the monitor to both rails there.

The static drop at full load of the cluster with three M8 straps a row is
given in the following table, against the layout with two (run 22).

.. list-table:: Cluster static drop at full load
   :header-rows: 1
   :widths: 40 30 30

   * - Grid
     - VDD
     - VSS
   * - Two M8 straps a row (release 1.1)
     - 1.471%
     - 1.092%
   * - Three M8 straps a row
     - 1.119%
     - 1.018%

13.2 IR budget
--------------

Static IR is at most 3% per rail at 1.25 times full-load power. Drop is
linear in current, so this is 2.4% at the full-load power that sign-off
simulates. The drops of the two levels add, and the budget is split as shown
below (percent of the 0.7 V supply).

.. list-table:: IR budget
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - At 1.25 x full load
     - At full load (sign-off limit)
   * - Tile, pins to cells
     - 0.75%
     - 0.60% (4.2 mV)
   * - Cluster, bumps to tile pins and top cells
     - 2.25%
     - 1.80% (12.6 mV)

13.3 SRAM power
---------------

IR uses 2.0 mW for each 256x64 and 3.5 mW for each 256x128 while enabled,
and 0.1 mW for each disabled macro. With each macro clocked only when
enabled, the Liberty's 1.345 pJ an access gives 2.0 mW for a 256x64 enabled
in every cycle. The 256x128 needs 1.5 mW more, which the sign-off
configuration adds as macro power, weighted by the highest enabled share of
any 256x128 in the full-load run on the final netlist. A tile with every
macro enabled would draw 27 mW in its macros.

13.4 Power budgets
------------------

Standard-cell power is measured from testbench activity on the final
netlists with extracted parasitics at the typical corner. Idle power is at
most 15% and partial-load power at most 45% of full load. SLVT cells are at
most 25% of all cells. The workloads are defined in Section 15.

The power of the release 1.1 layouts (run 19 of the run record) is given in the
following table, in mW. It was measured flat, with both levels' parasitics,
over each workload's counted window (full load 1,063 to 20,953 ns, partial
load 1,063 to 20,743 ns, idle 343 to 14,973 ns), with every pin annotated.
The SRAM column is the macros' typical-only Liberty power, outside the
ratios.

.. list-table:: Standard-cell power at TT
   :header-rows: 1
   :widths: 16 11 9 9 10 10 10 9 8 8

   * - Workload
     - Cells
     - Tiles
     - Top
     - Clock tree
     - Sequential
     - Combinational
     - Ratio
     - Budget
     - SRAM
   * - Full load
     - 161.6
     - 137.9
     - 23.7
     - 62.1
     - 62.7
     - 36.9
     - 100%
     -
     - 55.7
   * - Partial load
     - 66.2
     - 47.0
     - 19.2
     - 29.5
     - 23.4
     - 13.4
     - 41.0%
     - 45%
     - 24.9
   * - Idle
     - 2.5
     - 1.1
     - 1.4
     - 1.5
     - 0.39
     - 0.65
     - 1.6%
     - 15%
     - 9.3

Leakage is 0.60, 0.71 and 0.77 mW of the three totals. The top keeps 81%
of its full-load power at partial load, because the factor refill is the
same for two tiles as for six.

=================
14 Timing budgets
=================

Setup is checked at SS (0.63 V, 100 C) and hold at FF and SS, with 5% OCV on
cells and nets, 20 ps setup and 8 ps hold uncertainty. Port delays count
from the mean clock arrival at the registers. Every channel and ring port is
registered next to its pin, and every tile port is registered inside the
tile and at the top, so paths between the levels are register to register
with only wire between them.

The port budgets are given in the following table. The time left inside is
the period less the outside delay and the setup uncertainty.

.. list-table:: Port budgets in func
   :header-rows: 1
   :widths: 24 14 18 18 26

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Left inside
   * - ``ch_*``
     - ``core_clk``
     - 270 ps
     - 270 ps
     - 376.7 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 5.5 ns
     - 5.5 ns
     - 4.48 ns
   * - tile signal ports
     - ``core_clk``
     - 350 ps
     - 350 ps
     - 296.7 ps

The 350 ps outside a tile port covers the spine register at the tile row and
its route of up to about 100 um to the farthest pin. The tile keeps the rest
for its input buffer, its port register or gate enable, and its output
buffer. The minimum input and output delay is 0 at every port.
``ch_rd_credit`` is a channel output like the others, driven by a register
next to its pin on the free-running clock, with the 270 ps output budget
of the ``ch_*`` ports.

In ``func`` ``scan_en`` is held low and is set to 0 by case analysis, so
the test enable of every clock gate and the scan enable of every scan flop
are constant and no path from ``scan_en`` is timed against the 666.7 ps
period. In ``scan_shift`` it is set to 1 in the same way. A change of
``scan_en`` is therefore timed in neither mode, and the tester leaves at
least one 10 ns shift period between a change of ``scan_en`` and the next
clock edge. The scan ports have 2.0 ns input and output delay (a fifth of
the shift period) in both modes. In ``func`` the paths from ``scan_in`` and to
``scan_out`` have a multicycle of 15 cycles for setup and 14 for hold,
because shift data is never captured with ``scan_en`` low and the shift
paths are timed at 10 ns in ``scan_shift``. The reset inputs are
asynchronous and are bounded at one period of their own clock from the pin
to the synchronizer, with no hold check. Paths between ``core_clk`` and
``ring_clk`` are bounded at 666.7 ps in both directions, with no hold check,
because the crossing holds address and data from request to acknowledge.

``ring_out_ready`` is used directly in the ring node's transfer logic and is
not registered again. It arrives 5.5 ns after the clock, which leaves 4.5 ns
for the output register's update. A registered ready at both ends of a link
with a two-entry skid buffer can lose a flit, which is why the sender uses
the ready it sees.

Every channel, ring and tile port path keeps at least 10 ps of setup at SS
and of hold at FF at sign-off. The timing ECO on the routed cluster is timed
on the sign-off's extraction and repairs to a setup margin of 15 ps and a
hold margin of 12 ps, which leaves 2 ps for the wires of its own buffers.

Flat timing across the hierarchy is run at SS and FF on the routed cluster
with each tile's own parasitics, because the tile Liberty hides the
interaction of the two trees. After placement with ideal clocks the setup
slack at SS is +10.1 ps in the tile and +24.6 ps in the cluster, with no
negative total.

================
15 Verification
================

The self-checking testbench is at the cluster level and compares results bit
for bit with the reference model. The tile has its own self-checking bench,
which replays the tile's share of the same workloads from the reference
model, so that the tile's gate-level and power runs simulate one copy. The
power workloads are defined in the following table.

.. list-table:: Workloads
   :header-rows: 1
   :widths: 18 82

   * - Workload
     - Definition
   * - Full load
     - All six tiles enabled on a balanced layout of four slice groups of four
       blocks, with exactly 440 nonzeros a tile in every block, in fibers of
       16 to 24 nonzeros that take about 4.4 B of segment a nonzero, in
       segments of 30 to 31 bursts. The blocks meet every condition of
       Section 4.2, the segment bound included, and the drain condition of
       Section 4.1. The job takes 28,160 cycles of walker time a tile. In
       the cluster bench ``JOB_CYCLES`` is 29,668, which adds the start until
       the first block's half is loaded and the final drain
   * - Partial load
     - The same load a tile as full load with tile mask 0x03, so that tiles
       0 and 1 are fed and four are gated.
   * - Idle
     - No job. The ring passes flits for other clusters, and this cluster's
       registers are read and written over the ring.

Every cluster run uses the assumed channel controller of Section 5.3
unless the table says otherwise. The controller model answers the reads in
request order at a latency drawn between 150 and 162 cycles, never more
than 12 cycles sooner than an earlier read, with the two beats of a read on
consecutive cycles while it holds credits for them. It sends a beat only
against a read-beat credit, one cycle after the credit's pulse at the
earliest, and holds the beats that it has no credit for. It returns a
read's request credit after its last beat, and a write's request credit and
both write-beat credits at a turnaround drawn from 1 to 40 cycles after the
write's last beat. It grants 84 request credits and 63 write-beat credits,
and returns them only while ``ch_link_up`` is high. At the fall of
``ch_link_up`` it discards every read that it has not answered and its
read-beat credits, except in ``link_drop``, where it returns those reads
while the link is low. The model checks the 150-cycle minimum on every read
it answers, and breaks the protocol on purpose only in ``credit_breach`` and
``early_beat``. It fails a run in which the cluster issues two
requests in two consecutive cycles, a request without a request credit, a
write without two write-beat credits, or a request while ``ch_link_up`` is
low, one in which a beat of a read issued before a core reset arrives after
``ch_link_up`` has risen, and one in which the model holds more than 16
read-beat credits, ``ch_rd_credit`` pulses while ``ch_link_up`` is low, or
the 16 pulses after a rise of ``ch_link_up`` are not on the 16 cycles that
follow it. The write turnaround holds by construction and is not checked
again.

After every job the cluster bench compares every output row with the model
and checks that each row of an enabled tile was written exactly once and
nothing else was written. It reads ``CH_ERRORS`` and fails unless it is 0,
except in ``credit_breach`` and ``early_beat``. Every beat that the cluster
drops sets a bit of ``CH_ERRORS``, so this check also shows that no beat was
dropped. The bench checks that ``TILE_RETIRED`` equals ``TILE_NZ``, that
the retired and held slots fit in ``TILE_CYCLES`` and that ``JOB_CYCLES``
lies between the bench's own bounds. It also tells each enabled tile's
tensor reads at the pins by their segment addresses, prints their number and
closest spacing, and fails a run in which two reads of one tile are less
than 12 cycles apart (Section 5.2).

The cluster bench keeps its own count of ``STATUS.rd_wait`` at the pins in
every core cycle: the reads requested at the pins, less the reads whose beat
1 has been at the pins with ``ch_link_up`` high and a read-beat credit held
by the controller, each taken off two cycles after that beat, with every
read forgotten from the first edge with ``core_rst_n`` low until
``ch_link_up`` has fallen and risen again (Batna-MTTKRP Interface
Specification, Section 5.2). Bit 4 of every ``STATUS`` read that is
answered without error is compared with this count. The cycle in which an
access is carried out cannot be seen at the pins, so the sign-off bench
requires only that some cycle between the edge that took the request and
the response gives the bit read. ``make check-status-cycle`` builds the same
bench with a monitor on the ring node's access strobe and compares each
read with the count in the cycle of the access. The bench also checks that
``ID`` carries revision 2 and that ``STATUS.rd_wait`` is clear at the end
of every job and after every core reset.

The ring master model checks every response to its own requests: the
write, tag and address of the request with hops 0, the write data echoed in
a write's response, and 0 in the data of every error response to a read,
whether the request was refused or cut by a core reset (Batna-MTTKRP
Interface Specification, Section 5.3).

The runs of the two
benches are listed in the following table. Each is selected with
``+test=NAME``.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 22 14 64

   * - Run
     - Bench
     - Content
   * - ``full_load``
     - cluster, tile
     - sustained workload, rate figure and power activity. The cluster
       bench prints ``FIGURE nonzeros_per_kcycle`` and, for each tile, its
       figure, its counted cycles, ``TILE_STALLS``, ``TILE_HOLDS``, its
       other idle slots and the channel beats read per nonzero. It prints
       the wall-clock rate, the sum of ``TILE_NZ`` x 1000 / ``JOB_CYCLES``,
       beside the figure, and the share of cycles counted. The cluster run
       fails below 1,500. It reads 1,500, with no held and no idle slot in
       any tile, a wall-clock rate of 1,424 and at most 82 reads in flight
   * - ``partial_load``
     - cluster
     - tile mask 0x03, with configuration writes refused while busy. It
       reads 500, 250 in each of tiles 0 and 1
   * - ``idle``
     - cluster
     - ring traffic, reset values, refused and unmapped accesses
   * - ``core_reset``
     - cluster
     - a core reset of 5,000 ring cycles with flits for other clusters at
       one a ring cycle and own accesses refused within 3 ring cycles, then
       reads across the release, of which the first taken after the ring
       side sees the end must be performed. A second own request is refused
       while the first is in progress, and core resets fall across the ring
       crossing. Then a core reset of one cycle with at least 78 reads outstanding, which the
       controller model completes at their drawn latencies, and a job as
       soon as the ring side sees the reset end. No beat of the earlier
       reads may arrive after ``ch_link_up`` rises, ``CH_ERRORS`` must stay
       0 and the results must match. Last, core resets in mid-traffic with
       reads outstanding and a write burst half sent, each followed by an
       access as soon as the ring side sees the reset end
   * - ``ring_reset``
     - cluster
     - ring reset during a job with flits for other clusters and a write
       inside the node, then an access in the first ring cycle after it
   * - ``refill``
     - cluster, tile
     - back-to-back refill beats, no slot held. Then blocks with 64 row
       pairs in one set and 1 in the other (``refill_tail``), once with the
       controller model at a fixed latency and once at drawn latencies,
       after a core reset so that the tiles' slot phases are fixed. The
       cluster run fails when a tile reads below 250 or ``TILE_STALLS`` is
       not 0, since the landing queue paces each bank set (Section 4.4).
       Release 1.1, without the landing queue, read 1,500 in both, with up
       to three bank-queue holds a tile at drawn latencies
   * - ``small_blocks``
     - cluster
     - one group of eight blocks of long fibers (12 to 20 nonzeros), at 90
       and then at 140 nonzeros a tile a block. ``small_blocks_140`` fails
       below 1,500 and reads 1,500. ``small_blocks_90`` records its figure,
       1,103 with 259 idle slots a tile, the waits for a late refill that
       the condition of Section 4.2 predicts
   * - ``group_change``
     - cluster
     - two groups of four blocks at 300 nonzeros a tile a block, below the
       group-change condition of Section 4.2. The bench records the figure,
       the held slots and the wall-clock rate, and does not fail on the
       figure. It reads 1,456 with 52 to 81 held slots a tile and a
       wall-clock rate of 1,239
   * - ``spread_load``
     - cluster
     - two full-load jobs, each after a core reset, whose blocks hold 440
       nonzeros a tile in 18 to 22 slices of one or two fibers, spread
       evenly over the tile's rows, in segments of 30 to 32 bursts, so that
       a group's drain completes while the next group ends slices. Every
       tile must read ``TILE_HOLDS`` 0 and one slot of ``TILE_CYCLES`` a
       retire, and the cluster exactly 1,500
   * - ``apart_blocks``
     - cluster, tile
     - a row updated at the end of one block and the start of the next,
       rows left untouched in a second group (``empty_slices``), and groups
       of three blocks (``odd_blocks``)
   * - ``special``
     - cluster, tile
     - special values (zeros, subnormals, infinities, NaN, range limits).
       Among them, in every lane of every tile, BF16 products whose exponent
       reaches 255 exactly, once with a significand product below 2 and once
       through its carry, which must give infinity of the product's sign
   * - ``unbalanced``
     - cluster
     - one tile overloaded in alternate blocks, figure recorded
   * - ``low_density``
     - cluster
     - one group of 16 blocks of lone nonzeros, 128 a tile a block in
       segments of 24 bursts, with 12 C and 12 B row pairs a block. The
       bench prints the channel beats read per nonzero and the share of
       cycles counted, and the run fails below 1,500. It reads 1,500 with
       0.44 read beats a nonzero
   * - ``drain_overlap``
     - cluster, tile
     - two groups of two blocks. In group 0 every tile's last block ends
       with an update of row 127 in its last slot and also updates rows 0
       and 126. In group 1 the first block holds only slice 127 and the
       second block slices 0 and 126, so that a drain read, the last update
       and the next group's first update meet on one row. Every tile's
       ``TILE_HOLDS`` must be above 0. Two more cases follow.
       ``short_slice``, with tile 0 alone, has slices of eight nonzeros
       followed by slices of one and two nonzeros in the last block and rows
       whose only update of the group lies in that block. ``heavy_slice``
       has the last block of each group hold one slice, row 120, of 390
       nonzeros in every tile, and every tile's ``TILE_HOLDS`` must be 0.
       The tile bench prints the range of first-beat delays, 5 to 13 cycles
       after the grant in these cases
   * - ``many_groups``
     - cluster, tile
     - 24 groups of one block with 40 to 120 nonzeros a tile, so that every
       group change holds slots and each drain starts behind the previous
       one. Every tile's ``TILE_HOLDS`` must be above 0. The figure, 213, is
       printed against the channel bound of Section 4.2, 232
   * - ``final_delay``
     - cluster
     - two groups of two blocks. Every tile ends group 0 with slices 125
       (700 - 20 t nonzeros), 126 (24) and 127 (7), and group 1 opens with
       a block that holds only slice 127 with one nonzero, whose update
       waits for the drain of row 127. Every tile's ``TILE_HOLDS`` must be
       at least 10, the bound derived below. It reads 12 in every tile
   * - ``late_first_retire``
     - cluster
     - tile mask 0x01, two groups of one block. Tile 0's segment of group
       0 is one burst of pads, and group 1 holds one nonzero in row 127,
       whose update waits for the drain of group 0. Every held slot lies
       before the tile's first retire, so ``TILE_RETIRED`` must read 1,
       ``TILE_CYCLES`` 16/LANES and ``TILE_HOLDS`` 0
   * - ``drain_behind_tensor``
     - cluster
     - two groups of two blocks. The last block of group 0 holds only slice
       127, with 480 nonzeros, so rows 0 to 126 of every tile drain while
       all six tiles read their segments of 30 bursts for group 1 and the
       top reads that block's refill. The reads go first, so finished rows
       wait in the row buffers, and a grant that let the next row's beats
       overwrite one would leave a row wrong or unwritten. It reads 1,500
       with no held slot
   * - ``slow_channel``
     - cluster
     - the full-load image with the controller at the longest latency that
       128 request credits keep at the channel rate and the longest write
       turnaround allowed: latencies from 238 to 250 cycles, 128 request
       credits and write slots returned 40 cycles after each write's last
       beat. The run fails below 1,500 and reads 1,500, with a wall-clock
       rate of 1,415
   * - ``low_density_slow``
     - cluster
     - the ``low_density`` image with the controller of ``slow_channel``:
       latencies from 238 to 250 cycles, 128 request credits and write
       slots returned 40 cycles after each write's last beat. The run fails
       below 1,306, the rate that the header chain below allows at 250
       cycles with the landing queue's cycle. Release 1.1 read 1,308 with
       300 idle slots a tile
   * - ``refill_stall``
     - cluster
     - the ``low_density`` image at the assumed controller, which returns no
       request credit for 300 cycles after each header read, then again at
       200 cycles. Every tile's ``TILE_STALLS``
       and ``TILE_HOLDS`` must be 0, and its idle slots and the figure must
       lie within the prediction below. It reads 1,222 with 465 idle slots a
       tile at 300 cycles, as predicted, and 1,436 with 90 at 200 cycles,
       where 90 to 212 are predicted
   * - ``low_density_groups``
     - cluster
     - two groups of four ``low_density`` blocks, so that the group changes
       with lone nonzeros. Every tile must hold at least 384 slots, as
       derived below. It reads 1,038 with 451 to 456 held slots a tile
   * - ``refresh_500``
     - cluster
     - 3,000 cycles after the start the controller model holds every answer
       for 500 cycles, then answers the held reads back to back at one beat
       a cycle, in ``full_load``, ``partial_load`` and the ``low_density``
       image with tile mask 0x03. Each job must end with exact results and
       ``CH_ERRORS`` at 0, and its ``JOB_CYCLES`` may exceed that of the
       same image without the hold by at most H + 2C, 668 cycles, which
       is the bound derived below for six tiles fed and tighter than its
       836 cycles for two. The bench prints the excess and the figure.
       Inside the hold the host reads ``STATUS`` with ``busy`` and
       ``rd_wait`` set, and ``READ_BEATS`` twice with one value. Polls of
       ``STATUS`` stop 200 cycles before the hold, so that these three
       reads fit inside it
   * - ``refresh_1000``
     - cluster
     - as ``refresh_500`` with a hold of 1,000 cycles and a bound of 1,168
       cycles
   * - ``latency_spread``
     - cluster
     - a latency drawn for each read between 150 and 400 cycles, answered in
       request order, so that a read waits behind every earlier one, in the
       same three images, then ``stream_burst`` with read 30 held 60 cycles
       and the reads behind it answered back to back. Each job must end
       with exact results and ``CH_ERRORS`` at 0. The figure is recorded
   * - ``beat_delay``
     - cluster
     - the controller model sends each beat at D = 12 cycles after its
       credit at the earliest and skips, with a chance of one half, every
       cycle in which it holds a credit and a beat, between the two beats
       of a read as well, in the same three images. Each job must end with
       exact results and ``CH_ERRORS`` at 0. The figure is recorded
   * - ``reset_in_flight``
     - cluster
     - a core reset during the catch-up of a 500-cycle hold, while the
       controller model holds beats for want of credits and at least 8
       beats that it has sent have not had their credits returned, in
       the ``low_density`` image with tile mask 0x03, and 5 in
       ``full_load``, whose beats leave the landing queue as they arrive,
       so that only the credit loop's D + 4 entries are out at D = 1.
       No beat of a read issued before the reset may arrive after
       ``ch_link_up`` rises, the 16 credit pulses must follow the rise,
       and a job started as soon as the ring side sees the reset end must
       end with exact results and ``CH_ERRORS`` at 0
   * - ``link_drop``
     - cluster
     - ``ch_link_up`` falls with beats in flight, by a core reset during a
       job in the same two images. The model sends a beat in every cycle
       up to the fall, and while the link is low it sends the beats of
       reads that it had sent to the DRAM and, in the first 200 cycles
       after the fall, pulses its request and write-beat credits. None of
       these may set a flag or count as a credit. The cluster must pulse ``ch_rd_credit`` on the 16 cycles
       after the rise, and a new job must end with exact results and
       ``CH_ERRORS`` at 0
   * - ``credit_breach``
     - cluster
     - the controller model sends one beat without a read-beat credit in
       the catch-up of a 500-cycle hold of the ``low_density`` image with
       tile mask 0x03, where it runs out of credits. Bit 2 of ``CH_ERRORS`` and ``STATUS.ch_error``
       must be set. Once the model has owed no beat for 200 cycles,
       ``STATUS.rd_wait`` must still be set, since the dropped beat leaves
       one read a beat short. A core reset clears them, and a job in the
       first cycles after the reset gives correct results. Then the model sends a beat
       against a credit after the last read of a job has been answered,
       which must set bit 0 alone, with the same reset and job after it
   * - ``early_beat``
     - cluster
     - with no job, one beat in the cycle of the first ``ch_rd_credit``
       pulse after a core reset of 20 cycles, then one in the rise cycle
       of ``ch_link_up`` after a reset of one cycle. Each must be dropped at
       the pins, with ``CH_ERRORS`` 0x4, ``STATUS`` 0xC and exactly 16
       pulses after the rise. Then, in the catch-up of a 500-cycle hold of
       the ``low_density`` image with tile mask 0x03, one beat in the cycle
       of a pulse while the controller holds no credit and reads are
       outstanding, after which the model holds every answer. ``CH_ERRORS``
       must read 0x4 with ``STATUS.ch_error``, and a core reset and a job
       of ``small`` follow
   * - ``drain_order``
     - cluster
     - round robin over the drain ports (Batna-MTTKRP Interface
       Specification, Section 10) at the pins, in ``small``. The controller
       model returns no write-beat credit until every tile has retired its
       nonzeros and every tensor read has been answered, then waits 500
       cycles, so that every row is final (Section 7.2), and lets only two
       write-beat credits out at a time for the first 60 rows. One row is
       then granted at a time while all six tiles request, and the first
       60 row writes must go in tile rotation, each to the next tile after
       the previous one. The job must end with exact results
   * - ``ctrl_stop``
     - cluster
     - the controller model answers no read of ``small`` from its twelfth
       on, and returns no credit that those reads would free. 300 cycles
       after that read is due the host reads ``STATUS`` and ``READ_BEATS``,
       and 4,000 cycles later both again. ``STATUS`` must read 0x15 (busy,
       link up, ``rd_wait``) both times and ``READ_BEATS`` must hold the
       beats sent. A core reset must clear ``rd_wait``, and a job started
       as soon as the link is up must end with exact results
   * - ``random``
     - cluster, tile
     - random case from ``+seed``, with gaps between channel reads, a
       reaction to a credit drawn from 1 to 12 cycles, one beat cycle in ten
       skipped, and gaps in the ring. Seed 1 runs the dense case
       ``random_3`` first
   * - ``small``
     - tile
     - a short case for first checks, twice, with an idle reset of one
       cycle between the two

The runs from ``refresh_500`` to ``credit_breach`` pass on the RTL of
release 1.2 in the cluster sign-off's bench, and their figures are given in
the following table. The other figures that the table above gives as read
were measured on the RTL of release 1.1, and on release 1.2 ``full_load``,
``slow_channel``, ``low_density``, ``small_blocks_140`` and the refill
tails read 1,500 again, ``low_density_slow`` reads 1,306 and
``refill_stall`` 1,222 at 300 cycles and 1,373 at 200, inside the bounds
below.

.. list-table:: Read-beat credit runs on release 1.2
   :header-rows: 1
   :widths: 22 26 52

   * - Run
     - Image
     - Result
   * - ``refresh_500``
     - ``full_load``, ``partial_load``, ``low_density`` at 0x03
     - ``JOB_CYCLES`` -6, +2 and +384 cycles against the bound of 668,
       figures 1,500, 500 and 477
   * - ``refresh_1000``
     - the same, at D = 12
     - +40, +2 and +884 cycles against 1,168, figures 1,497, 500 and 451
   * - ``latency_spread``
     - the same, and ``stream_burst``
     - figures 1,369, 500, 442 and 250 at mean latencies of 379, 382, 374
       and 340 cycles
   * - ``beat_delay``
     - the same three
     - figures 1,488, 499 and 500
   * - ``reset_in_flight``
     - ``full_load``, ``low_density`` at 0x03
     - reset with 162 and 131 beats waiting in the controller and 5 and 8
       beats sent and not granted again, then exact jobs
   * - ``link_drop``
     - the same
     - beats on the 13 cycles before the fall, 164 and 274 beats while the
       link was low, no flag, then exact jobs
   * - ``credit_breach``
     - ``low_density`` at 0x03, then ``small``
     - ``CH_ERRORS`` 0x4 and ``STATUS`` 0xD after the beat without a
       credit, 0x1 and 0xE after the stray beat, then exact jobs

Lone nonzeros at a long latency are bound by the chain of block headers.
The header of sequence s + 1 is requested only once the refill and every
segment of sequence s have been taken up (Section 5.2), and the segments of
s + 1 are requested only after that header has arrived. At the pins the
first tensor read of a block follows its header request by L + 7 cycles,
one of them in the landing queue.
The block's T tensor reads then take every request slot, its R refill
reads follow, and the next header goes after them, all at one request in
two cycles. With credits for (L + 5) / 2 reads in flight a block therefore
takes at most

    P = L + 7 + 2 (T + R)

cycles, and exactly P when the tensor reads leave no request slot free.
The ``low_density`` blocks hold T = 144 (24 bursts a tile) and R = 24 (12 B
and 12 C row pairs), so P is at most 505 cycles at 162, and the tiles keep
their 512 cycles a block. At 250 cycles P is 593, and each of the 15 block
changes after the first waits 81 cycles. The counted window of a tile is
then 16 x 512 + 15 x 81 = 9,407 cycles for 2,048 nonzeros, which is 217.7 a
tile and 1,306 for the cluster. The bound keeps lone nonzeros in blocks of
this size at 1,500 only up to a latency of 169 cycles, below the 213 cycles
that the segment condition of Section 5.3 gives alone.

In ``final_delay`` the walker passes row 127 of group 0 when it leaves the
segment, at least one cycle after the decision D of the row's last update.
The row is final 33 cycles after it was passed (Section 7.2), ``drain_req``
is high at the pins 3 cycles later, the top's port register and grant path
take 3 more, and the tile's port register and the drain's take add one
cycle before D passes the row in the next. D therefore passes row 127 no
sooner than D + 42. The first slot of group 1 can be decided at D + 4,
because its bank half and its segment of one burst arrive during the long
last block, and its only nonzero updates row 127, so the slots decided at
D + 4 to D + 40 are held, 10 at least. A row that became final a few
cycles after it was passed would let the drain take row 127 up to 29
cycles sooner, and the tile would hold fewer. Rows 0 to 124 are passed
together at the start of the last block, so that block's segment spans two
CSF halves to give the drain time for them, and the tiles end group 0 80
cycles apart, so that each drains its last rows while the channel is quiet.

The ``refill_stall`` controller returns no request credit for H cycles
after each header read. The previous block's reads hold nearly every
credit at that time, so the block's reads go out once the hold ends, and
the next header follows them. Block s + 1 therefore arrives

    P = H + 2 (T + R)

cycles after block s, where T and R are the tensor and refill reads of
block s + 1, and each block change waits W = P - 4 N cycles when W is
positive, where N is the tile's nonzeros in block s. Every wait shows as
idle slots in the counted window. At H = 300 this is 124 cycles a change,
465 idle slots a tile over the 15 changes, and a figure of 6 x 1000 x
2,048 / (4 x (2,048 + 465)) = 1,222. The run reads 1,222 with 465 idle
slots a tile, and trials at holds of 210 to 500 cycles (``+withhold``)
matched within one slot.

That order needs the refill token of block s + 1 when header s + 1 lands,
that is, the tiles must have finished block s - 1 by then. Block s - 1
starts when its refill has landed, L + 27 cycles after the refill's last
request in the ``refill_stall`` runs, and ends 4 N cycles later. Header
s + 1 leaves P cycles after that request, right behind the refill of
block s, and lands L + 2 cycles later. The token is therefore in time
when W is at least about 26 cycles plus the latency of the refill read
less that of the header, which is certain from 38 cycles with latencies
drawn over 12 cycles. A job at W = 24 missed it by 2 cycles. With
less margin the refill engine can still wait for its token when the next
header is chosen. The header then takes the offer register for refill
and header reads first (Section 5.2), and the refill of block s + 1 waits
for that header's hold and for the tensor reads of block s + 2, H + 2 T
cycles more. This happens at most once in a job, since afterwards each
header leaves before the refill it precedes is ready, and the period
stays P. The tiles win part of it back, because the two changes after it
and the last block, which has no header behind it, do not wait, so over
C block changes the loss is about

    (C - 3) W + H + 2 T

cycles, 194 slots a tile at H = 200 against 90 without the overtaking.
The run at H = 200 lost 189 slots in one job (``+withhold=200``) and 90 in
another, with W = 24 cycles, inside the margin. The bench therefore
checks the idle slots against the first formula within 16 slots when W is
at least 38 cycles, and otherwise between that figure and (H + 2 T) / 4
slots more, 212 at H = 200. Trials at holds of 150 to 200 cycles lost 25
to 189 slots a tile, inside these bounds.

With lone nonzeros every slot of a group's last block updates a row, so
the drain gets no slot in that block (Section 7.2). The next group's first
block updates its rows in ascending order, one a slot, and each update
waits until D has passed its row (Section 7.3). A row is then drained only
in a slot that the walker holds, and a tile's drain takes at least 14
cycles a row. A drain read starts only in the read cycles of a slot, so
the loop takes at least four slots at LANES = 4, one of which is the row's
update. The first block of the next group therefore holds at least three
slots a row, 384 a tile, and a group change of lone nonzeros costs at
least 1,536 cycles a tile. The six tiles drain together beside that
block's reads, 768 writes and 168 reads in about 2,300 cycles, and a row
that waits for the write port (Section 5.2) lengthens the loop. The
``low_density_groups`` run, two groups of four ``low_density`` blocks,
holds 451 to 456 slots a tile at its one change, 3.5 a row, and reads
1,038 with a wall-clock rate of 709, where the one-group ``low_density``
job reads 1,500. A job of G groups of such blocks loses about 450 (G - 1)
slots a tile. The bench fails when a tile holds fewer than 384.

The ``refresh_500`` and ``refresh_1000`` runs hold every answer for H
cycles from a cycle t0 and then answer the held reads back to back. During
the hold the cluster goes on issuing requests until its C request credits
are in use, and then waits, so at most C reads, 2C beats, are outstanding
when the hold ends. The controller then sends them as fast as the landing
queue releases them. The queue passes one beat a cycle when each beat
follows its credit within 12 cycles (Section 5.3) and the head beat never
waits, but a tile takes only one beat in four cycles, so with k tiles fed
the tensor beats leave at k / 4 beat a cycle at most. The last held beat
therefore arrives by t0 + H + 2C max(1, 4/k). A beat that arrives in cycle
t0 or later without the hold arrives at most that much later with it, and
so does every request credit returned after it and every request that
waits for one. The job ends at most

    H + 2 C max(1, 4 / k)

cycles later, less what the tiles' loaded CSF and bank halves cover during
the hold. With the 84 credits of the assumed controller this is 668 cycles
at H = 500 and 1,168 at H = 1,000 with six tiles fed (``full_load``), and
836 and 1,336 with two (``partial_load`` and lone nonzeros at tiles 0 and
1), against which the runs check ``JOB_CYCLES``. A tile's counted window grows by at most (H + 2C) / 4 slots
at LANES = 4, so the full-load figure stays at least 6 x 1000 x 7,040 /
(28,160 + 668) = 1,465 at H = 500 and 1,440 at H = 1,000. A beat that
the release rules hold back in the catch-up, where writes lay between two
reads of one tile or of one bank set at request time, adds a few cycles.
In release 1.1 the 500-cycle hold left ``JOB_CYCLES`` of the full and
partial loads within 7 cycles of the run without it, since the loaded
halves covered it, while lone nonzeros at two tiles overflowed both stream
queues, which the release rule of Section 5.3 now prevents.

The bench cannot look inside the design, so the interlock rules are also
checked by assertions in the RTL, which end any run of either bench that
breaks them. The walker asserts that no update of the next group reaches a
row that D has not passed, that no update of the draining group reaches a
row that D has passed, and that it never runs more than two groups ahead of
the drain. The A-partial buffer asserts that the drain takes only a final
row, that no write of a row lands between its drain take and its last beat,
that every write finds the row's valid bit set, and that a drain read never
shares a slot with an update. The top asserts the request rate and the tag
queue and credit limits, and that the occupied landing entries, the
read-beat credits held by the controller and the entries not yet granted
add up to 16. A full stream queue has no assertion. It sets the sticky bit
of ``CH_ERRORS``, which every run checks.

The use rules of the A-partial macros (Section 8) are checked at the macro
pins by the project's own check ``make check-sram-use``, which builds both
benches with a monitor bound to every 256x128 macro and runs every bench
run of the sign-off configurations. The sign-off bench may not bind into the
design, so its mutants check does not see this monitor. The check starts
after the first reset, forgets every access from a core reset until 16
cycles after it, and stops at a channel fault that drops tensor words until
the next core reset, since the tile then runs on broken records. The gather
and CSF macros are checked only on the final netlists, by ``make
check-sram-enables``.

The cluster bench does not reach inside the design, so the checks that
need a tile's ports run in the project's own check ``make
check-tile-ports``. It builds the same bench with a monitor bound to the
ports of every tile and runs every bench run of the sign-off configuration.
For each job and enabled tile it checks that ``TILE_RETIRED`` equals the
tile's retire pulses and that ``TILE_CYCLES`` equals the bench's own count,
the cycles from the first to the last ``sts_retire`` pulse and one slot,
less one slot for each ``sts_bank_stall`` pulse between them. It fails a run
in which a tile is granted a row before the second write beat of its
previous row has left the channel pins, the top's rule for its row buffers
(Section 7.2). It prints the cycles from each ``sts_block_done`` to the last
refill beat (``bc_last``) of the next block's half and to the first word of
the next segment, where these come later, and the longest time a row stayed
in its row buffer, from its fourth beat at the tile pins to its write
request. On a drain arbiter that grants a tile again once its row buffer
holds four beats, the fault of W9 in the Batna-MTTKRP Design Review, every
run with a job fails.

The own check on the RTL of release 1.1 found ``TILE_CYCLES`` equal to the
own count in every tile of every job, every grant at least one cycle after
the previous row's last write beat, and every tile's tensor reads at least
12 cycles apart. The other figures of the main cases are given in the
following table, as ranges over the enabled tiles.

.. list-table:: Tile figures at the ports
   :header-rows: 1
   :widths: 22 12 20 20 26

   * - Case (run)
     - Block changes
     - Waiting for a loaded half, cycles a tile
     - Longest wait in a row buffer, cycles
     - Tensor reads a tile, and those 12 or 13 cycles after the previous
   * - ``full_load``
     - 15
     - 0
     - 26 to 30
     - 493 to 496, 310 to 311
   * - ``partial_load``
     - 15
     - 0
     - 12
     - 493 to 495, 418 to 419
   * - ``low_density``
     - 15
     - 0
     - 4 to 14
     - 384, 368
   * - ``low_density`` (``low_density_slow``)
     - 15
     - 855
     - 4 to 14
     - 384, 368
   * - ``low_density`` (``refill_stall``)
     - 15
     - 1,545
     - 4 to 14
     - 384, 353 to 368
   * - ``small_blocks_90``
     - 7
     - 882
     - 6 to 10
     - 56, 48
   * - ``small_blocks_140``
     - 7
     - 0
     - 6 to 12
     - 80, 69 to 72
   * - ``group_change``
     - 7
     - 0
     - 26 to 33
     - 168, 109 to 117
   * - ``heavy_slice``
     - 3
     - 0
     - 26 to 33
     - 111 to 112, 57 to 58
   * - ``drain_behind_tensor``
     - 3
     - 0
     - 26 to 31
     - 89, 54 to 55
   * - ``final_delay``
     - 3
     - 1,151 to 1,551
     - 14 to 19
     - 52 to 58, 48 to 54

No case waited for a segment word in these runs but ``final_delay``, 92 to
99 cycles a tile. The wait for a loaded half ends at the half's last refill
beat, so it leaves out the bank queues and the block's first slot, which
the idle slots include (259 a tile in ``small_blocks_90``, 1,036 cycles).
A row waits in its buffer for tens of cycles, not the 300 of the first
design, because a row that has waited 4 cycles takes the next request slot
(Section 5.2). In ``final_delay`` the tiles end group 0 at different
times, and the faster ones wait for the slowest before group 1's last
block is refilled.

Some runs of the plan were not built, and their rules are covered only as
stated below.

- ``refill_stall`` was built with credits withheld after each header read
  instead of one read delayed by 300 cycles. A delayed read that holds
  back the reads behind it is covered by ``refresh_500`` and
  ``latency_spread``.

The project's own scripts measure the power ratios, the share of gated flops,
the SLVT share, tile utilization, channel widths, flat timing across the
hierarchy and a scan shift through every chain, and a four-state simulation
shows that no control output is unknown after reset. The floating-point
units have their own bench of 69,778 vectors against the model's
arithmetic, which ``make fp-units`` runs in the four-state simulator as a
part of ``make test``.

================
16 Open points
================

The points below are open.

.. list-table:: Open points
   :header-rows: 1
   :widths: 40 60

   * - Point
     - Status
   * - tile clock insertion delay at SS and FF
     - from the first routed tile
   * - flops in each top scan chain
     - from the first scan netlist with 58 chains
   * - tiles of the partial load
     - tiles 0 and 1 form the north row, the farthest from the channel, so
       the partial load's beats pass the whole length of the spine
   * - RTL at LANES = 2
     - the model covers it, and no bench run uses it
   * - changed plan (review findings V2 to V4 and W1 to W13)
     - implemented in the RTL, the cases and both benches, and every bench
       run of both levels passes. The figures that Section 15 gives are
       measured, and the other figures of Sections 4 and 5 are derived
   * - ``refill_stall``
     - built as credits withheld after each header read. The counted
       window includes the waits, and the idle slots match the first
       prediction of Section 15 within one slot from holds of 210 cycles
       up. Below a margin of 38 cycles a header can overtake a refill once,
       and the bench then checks only the bounds of Section 15
   * - lone nonzeros above 169 cycles
     - the header chain of Section 15 limits ``low_density`` to 1,306 at
       250 cycles. Reading the next header before the refill of the
       current sequence has started would shorten the chain, and is not
       designed
   * - grant check of the row buffers
     - made at the tile ports by the own check ``make check-tile-ports``,
       not by the sign-off bench, which does not reach inside the design
       (Section 15). ``drain_behind_tensor`` in the sign-off bench sees an
       overwritten row only as a row written wrong or not at all
   * - bench assertions on the drain read
     - the bench cannot look inside the design. Assertions in the walker and
       the A-partial buffer stand in for the check that no drain read comes
       before the row's last write (Section 15)
   * - waits for a bank half and counted cycles
     - printed and checked at the tile ports by the own check only. The
       sign-off bench prints each tile's tensor read spacing and fails
       below 12 cycles, but counts neither the cycles nor the waits itself
   * - channel controller rules
     - the chip's channel controller must confirm that it answers reads in
       request order, each at a latency of at least 150 cycles with two
       beats in order, sends at most one beat a cycle and only against a
       read-beat credit, and keeps the link-up rule of Section 5.3. The
       figures of 1,500 also need it to send a beat within 12 cycles of its
       credit, and latencies of at most 250 cycles at 128 request credits.
       Beyond these the results stay exact at a lower rate
   * - controller write turnaround
     - the controller must confirm that it returns a write's request slot
       and both write-beat slots within 40 cycles of the write's last beat,
       on which the write-beat count of Section 5.3 rests
   * - reads in flight at a core reset
     - the controller must confirm that it discards every accepted read
       that it has not answered when ``ch_link_up`` falls, with its
       read-beat credits, and sends no beat of such a read after the rise,
       however long the read takes in the DRAM
   * - landing queue and read-beat credits
     - built since release 1.2 and signed off with the layouts of
       releases 1.2, 1.3 and 1.4, and the runs from ``refresh_500`` to
       ``credit_breach`` and ``early_beat`` pass in the cluster bench on the
       RTL and in the sign-off's gate-level runs (Section 15). The full-load image never
       holds 8 beats in the landing queue, so ``reset_in_flight`` resets it
       with 5
   * - drain with lone nonzeros over several groups
     - when every slot of a group's last block ends a slice, the drain gets
       no slot until the next group holds the walker, so the drain and the
       next group then alternate. Section 15 derives at least 384 held
       slots a tile a change, and ``low_density_groups`` holds 451 to 456
       and reads 1,038. Draining rows in the slots that the last block
       leaves free is not possible with lone nonzeros, and no change is
       designed
   * - partial-load margin
     - the partial load reads 42.12% of full load against 45% (runs 25
       and 26). A clock gate for each tile's share of the stream queues and the broadcast stages
       would lower it; the factor refill stays the same for two tiles as
       for six
