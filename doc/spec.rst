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
     - request and write pins, credit counters and link-up, a tag queue of
       64 entries for the reads in flight, and the read beat register that
       steers each beat by its tag
   * - ``fetch_sched``
     - walks the job, reads each sequence's header, and offers the factor
       row reads (C and B alternating) and each enabled tile's segment reads
       to the channel through a two-entry offer queue
   * - ``bcast``
     - read beat path up the spine, registered at the foot of the spine, in
       one stage for each pair of tiles (0 and 1, 2 and 3, 4 and 5) and at
       each tile's port register, with an enable for each tile
   * - ``csf_stream``
     - one stream queue of four beats for each tile, with the tile's two
       CSF half credits
   * - ``drain_arb``
     - round robin over the six drain ports, a row buffer for each tile and
       the write sender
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
     - steps through slice, fiber and nonzero records in the CSF buffer and
       issues one nonzero a slot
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
accumulates its 128 output rows over all blocks of a group and then drains
them. The sequence index of a (group, block) pair is s = g x NUM_BLOCKS + b,
and factor half s mod 2 holds the rows of sequence s. Every job starts at
half 0.

3.4 Slot and bank access
------------------------

A free-running phase counter counts modulo 16/LANES after reset. The walker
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
The top counts each tile's retire pulses at its status port register, in
whole slots, as follows.

- A refill is in flight from the cycle in which its first read request
  enters the offer queue to the cycle in which its ``bc_last`` beat reaches
  the top's tile port register. Two refills can be in flight at once.
- A tile's slots start at each retire pulse and then every 16/LANES cycles.
  A slot is counted when the tile has retired at least once in the job and
  no refill is in flight in the slot's first cycle.
- ``TILE_CYCLES`` holds the counted cycles up to 16/LANES cycles after the
  tile's last retire, and ``TILE_RETIRED`` the nonzeros retired in counted
  slots. Counters count only while the job is busy.

A tile that retires a nonzero in every counted slot reads exactly 250 at
LANES = 4, so the cluster figure of a perfect design is 1,500, which is the
goal. Slots lost to an unbalanced layout (Section 4.3) are counted, and the
job's tail and final drain are not.

The drain between two groups of a job is counted. A tile starts the next
group only after its last row has been sent, and a group's drain takes about
1,860 cycles at six tiles (Section 7.2). Each tile then counts about 1,820
cycles a group with no retire, so a job of many groups of n nonzeros a tile
reads about 6,000 n / (4 n + 1,820) at LANES = 4. That is 1,448 at
n = 12,800 and about 820 for a one-block group at the smallest block size of
Section 4.2. The full-load workload is therefore one slice group, and the
overlap of the drain with the next group is an open point (Section 16).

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

At peak the cluster retires 1.5 nonzeros a cycle and the channel carries
32 B a cycle, so a block keeps the channel within its budget when

    64 + 8,192 + 360 + 4 (N + F + S) + 49,152 / NUM_BLOCKS <= 21.3 N

The same condition lets the refill of block b+2 arrive while the tiles
compute block b+1. The smallest block that meets it is given below for large
NUM_BLOCKS.

.. list-table:: Smallest block at peak rate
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
   * - Lone nonzeros (F = S = N)
     - 12
     - 923
     - 154

With a single block a group, the drain's share adds 2,836 nonzeros to the
first line and 5,266 to the second. These sizes keep the channel within its
budget only. The drain itself is not overlapped with the next group's work
(Section 4.1), and the channel controller's read latency comes on top
(Section 5.2), so a full-load workload keeps its blocks well above these
sizes. A layout in which each slice's fragment of a block costs its own
burst would need up to 96 B a cycle at low density, which is why the
segments are contiguous.

4.3 Balancing rule
------------------

Block b+2 cannot be refilled until the slowest tile has finished block b, so
a tile that runs ahead by more than one block waits with no refill in
flight, and that wait is counted. With one tile holding three times the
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
bank has three free cycles a slot. The fetch scheduler alternates C and B
requests while both remain, so each set receives at most two beats in four
cycles and its queues peak at one word.

The walker holds a slot, and pulses ``sts_bank_stall``, when any C queue
holds three words or more or any B queue two or more. The counts are
registered and include the lane reads that can still land on the bank
before the held slot would have read it. The B limit is lower because the B
reads of a slot come four cycles after its C reads. Held slots are counted
in ``TILE_STALLS``, and with interleaved bursts no slot is held. When a
block has more row pairs in one set than in the other, the last bursts of
that set arrive back to back and the walker holds slots. The queues still
hold words when ``bc_last`` ends the refill window, so one or more held
slots can fall after it and are counted in the rate figure (Section 16).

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
3. After the last block of a group each tile drains its 128 rows, and the top
   writes them to the A region. A tile starts the next group's first block
   only after its last row has been sent.
4. After the last group's drain ``STATUS.busy`` falls and ``STATUS.done`` is
   set.

5.2 Request order
-----------------

The fetch scheduler chooses one read a cycle from registered state and puts
it into a two-entry offer queue, from which the channel interface issues it
when a request credit is free. Tensor reads go first, then refill reads,
then header reads. Tensor reads go before refills because a segment that
arrives late stalls its tile at the block change, while a refill runs a
block ahead of the tiles.

The reads of each kind are limited as shown in the following table.

.. list-table:: Read limits
   :header-rows: 1
   :widths: 20 80

   * - Reads
     - Offered when
   * - tensor
     - the tile's segment has bursts left and its stream queue of four beats
       has room, with at most two beats held or reserved. A read reserves
       two beats when it enters the offer queue. The queue passes words to
       the tile only while the tile holds the credit of the half they fill.
   * - refill
     - a refill token is free. Two tokens are free at the start of a job,
       and one returns each time every enabled tile has pulsed
       ``sts_block_done``
   * - header
     - the refill and every enabled tile's segment of the previous header
       have started, so headers run one sequence ahead of the refills

The design assumes a channel controller read latency of at most 32 core
cycles (about 21 ns) from the request at the pins to the first beat. A pair
of tensor beats stays reserved for that latency and about 10 cycles more,
through the pin register, the stream queue and eight words at one a cycle.
The four beats of a tile's stream queue, 128 B, then cover a round trip of
about 42 cycles at the 3 B a cycle that lone nonzeros need. At a longer
latency a tile of lone nonzeros waits for its stream (about 85% of its rate
at 40 cycles), and above about 118 cycles even long fibers starve. Larger
blocks do not help, because the limit is the reads in flight for each tile
(Section 16).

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

Each row has a valid bit, cleared by reset and by the drain of its row. The
first update of a row with its valid bit clear adds -0 in place of A, which
writes O, and the drain sends zeros for a row whose bit is clear. This
defines the start value of every row without clearing the macros.

7.2 Drain
---------

The tile starts the drain 28 + 4k cycles (k = 4/LANES, so 32 at LANES = 4)
after the walker has ended the group's last segment. The last write of the
group lands at most 24 + 4k cycles after that point, so the drain always
reads final sums. The tile then raises ``drain_req`` and sends rows 0 to 127
in order, one for each grant. A row is read from the macros as two pairs of
words two cycles apart, and a row never written in the group is sent as
zeros without a read.

The drain rate is set by the loop between the tile and the top. For a grant
at the tile pins in cycle G, ``drain_req`` rises again at G + 11, the top's
port register holds it in G + 12, and a registered grant could reach the
pins in G + 13 at the earliest. The top's grant path takes one cycle more
than that, so a row takes 14 cycles. The write port needs 2 cycles a row, so
six tiles together do not slow each other. The rates measured in the cluster
bench are given in the following table, from a tile's first grant to its
``sts_drain_done``.

.. list-table:: Drain rate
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

A tile starts the next group only after its 128th row has been sent. A start
written to ``CTRL`` while a job is busy is refused, so a new job never meets
an undrained row.

==========
8 Memories
==========

Every SRAM is an ASAP7 fakeram macro behind a wrapper (``sram_256x64``,
``sram_256x128``). Its chip enable is asserted only in cycles that read or
write it. The wrapper also gates the macro's clock with the same enable,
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
words therefore wait beside the walker before it switches halves. The half's
credit returns as soon as its last word has been read from the macro, or at
once when a pad record ends the segment, since the rest of the half is never
read.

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
     - reset, a busy job or a register access, and three cycles after the
       last of these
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
the tiles' pulses back to zero before the clock stops. The test enable of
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
     - The job, the tiles, the registers and the A-partial valid bits are
       reset. ``ch_link_up`` falls, the channel controller drops every request
       and partial write burst held for the cluster, and it returns its full
       credit counts once ``ch_link_up`` rises again. An access that the ring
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

The cluster has 58 chains, assigned as shown below.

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
   * - 48 to 56
     - ``core_clk``
     - top
     - at most 2,000 a chain, 18,000 in all
   * - 57
     - ``ring_clk``
     - ring node
     - at most 2,000

The top has about 16,400 registers. The first placement stitched the top's
core flops ahead of the tile chains, 72 to 73 on each, because the top then
had only seven core chains. The nine core chains of the top replace that.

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

The tiles are placed in two columns, numbered from north to south, the west
column first. West tiles are the tile layout as drawn, with all signal pins
and the clock pin on its east edge. East tiles are its mirror image about
the vertical axis.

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
     - middle
     - west
     - R0
   * - ``u_tile_2``
     - south
     - west
     - R0
   * - ``u_tile_3``
     - north
     - east
     - MY
   * - ``u_tile_4``
     - middle
     - east
     - MY
   * - ``u_tile_5``
     - south
     - east
     - MY

12.3 Keep-out
-------------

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

12.4 Inside a tile
------------------

Stream and factor rows enter, and the drain leaves, on the spine-facing
edge. The tile has 347 input pins (the clock included) and 151 output pins,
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

===========================
13 Power grid and IR drop
===========================

13.1 Grid and bumps
-------------------

The tile grid uses M1 rails with M2 and M5 straps and M6 straps, and its
supply pins are on M6. The top's M7 straps cross the tiles, join their M6
pins and ring the keep-out. M8 and M9 carry power from the bumps in 1.6 um
straps, one for each rail every 50 um. Each rail has its own bump array at a
50 um pitch, and the VDD and VSS arrays are offset by 25 um in x and in y.
Each bump feeds the M9 straps under its 16 um pad, and these strap segments
are the feed points for IR analysis. A rail with only every other bump of a
shared 50 um grid would see about twice the drop.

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
     - All six tiles enabled on a balanced layout of one slice group, whose
       blocks meet the channel budget of Section 4.2. The bench prints
       ``FIGURE nonzeros_per_kcycle`` and, for each tile, its figure, its
       counted window and the channel beats read per nonzero.
   * - Partial load
     - The same load a tile as full load with tile mask 0x03, so that tiles
       0 and 1 are fed and four are gated.
   * - Idle
     - No job. The ring passes flits for other clusters, and this cluster's
       registers are read and written over the ring.

The runs of the two benches are listed in the following table. Each is
selected with ``+test=NAME``, and each compares every output row with the
model.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 22 14 64

   * - Run
     - Bench
     - Content
   * - ``full_load``
     - cluster, tile
     - sustained workload, rate figure and power activity
   * - ``partial_load``
     - cluster
     - tile mask 0x03, with configuration writes refused while busy
   * - ``idle``
     - cluster
     - ring traffic, reset values, refused and unmapped accesses
   * - ``core_reset``
     - cluster
     - a core reset of 5,000 ring cycles with flits for other clusters at
       one a ring cycle and own accesses refused within 3 ring cycles, then
       reads across the release, the first taken after the ring side sees
       the end being performed; a second own request refused while the first
       is in progress; core resets across the ring crossing, then in
       mid-traffic with reads outstanding and a write burst half sent, with
       an access as soon as the ring side sees the reset end
   * - ``ring_reset``
     - cluster
     - ring reset during a job with flits for other clusters and a write
       inside the node, then an access in the first ring cycle after it
   * - ``refill``
     - cluster, tile
     - back-to-back refill beats, no slot held
   * - ``apart_blocks``
     - cluster, tile
     - a row updated at the end of one block and the start of the next,
       and rows left untouched in a second group
   * - ``special``
     - cluster, tile
     - special values (zeros, subnormals, infinities, NaN, range limits)
   * - ``unbalanced``
     - cluster
     - one tile overloaded in alternate blocks, figure recorded
   * - ``low_density``
     - cluster
     - lone nonzeros, channel beats read per nonzero
   * - ``random``
     - cluster, tile
     - random case from ``+seed``, with gaps in the channel and the ring
   * - ``small``
     - tile
     - a short case for first checks

The project's own scripts measure the power ratios, the share of gated flops,
the SLVT share, tile utilization, channel widths, flat timing across the
hierarchy and a scan shift through every chain, and a four-state simulation
shows that no control output is unknown after reset. The floating-point
units have their own bench of 65,000 vectors against the model's
arithmetic.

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
   * - broadcast pair stages against the tile rows
     - the stages serve tiles 0 and 1, 2 and 3, 4 and 5, while the placement
       puts tiles 0 to 2 in the west column, so each pair stage feeds tiles
       of two rows
   * - tiles of the partial load
     - tiles 0 and 1 sit in the north and middle west positions, not beside
       the channel
   * - RTL at LANES = 2
     - the model covers it, and no bench run uses it
   * - drain between groups (review finding V2)
     - the next group waits for the drain, about 1,820 counted cycles a tile
       a group, so multi-group jobs read below 1,500 (Section 4.1). An
       overlapped drain, with the row valid bit as the interlock, is not
       built
   * - tensor reads in flight (review finding V3)
     - the four-beat stream queue of each tile covers a controller read
       latency of about 32 cycles for lone nonzeros (Section 5.2). A longer
       latency needs more reads in flight for each tile
   * - unequal C and B row pairs (review finding V4)
     - a block with 64 C and 32 B row pairs holds slots after ``bc_last``,
       so a tile reads at most about 248 and the cluster about 1,490. Pacing
       the refill of the longer set, or ending the refill window when the
       bank queues are empty, is not built
