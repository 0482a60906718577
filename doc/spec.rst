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
   * - Cells (first estimate)
     - 53,000 a tile, 22,000 in the top, 340,000 in all
     - 6 x 53,000 + 22,000
   * - SRAMs
     - 12 a tile, 72 in all
     - Section 8

1.1 Sizing parameter
--------------------

LANES is the tile's sizing parameter. It is 4 as planned and may be 2. It must
divide 16, so 3 is not allowed. The value is chosen after the first synthesis
to bring the total nearest to 340,000 cells. Two lanes take about a third off
a tile and halve the rate to 750 nonzeros a kcycle. Note that the locked
throughput goal of 1,500 assumes LANES = 4.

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
     - request issue with credit counting, link-up, in-order read return
       steered to the broadcast, a tile's stream or the header buffer, write
       port
   * - ``fetch_sched``
     - walks the job and fetches, one block ahead, each block's header, its
       factor rows (C and B bursts interleaved) and each enabled tile's segment
   * - ``bcast``
     - 256-bit factor broadcast, registered at the foot of the spine and again
       at each tile row, with an enable for each tile
   * - ``csf_stream``
     - six tensor-stream queues with credits to the tiles
   * - ``drain_arb``
     - round-robin over the six drain ports into the write port
   * - ``ring_node``
     - register ring node in ``ring_clk`` with a reset-aware request and
       acknowledge crossing to the core registers
   * - ``regs``
     - register file and job counters
   * - ``clk_rst``
     - cluster clock gate, tile enables, reset synchronizers and reset stretch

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
       the other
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
       row once a block, with address interlocks, and drains finished rows
   * - ``tile_ctl``
     - tile clock gate, unit clock gates, configuration and status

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
and factor half s mod 2 holds the rows of sequence s.

3.4 Slot and bank access
------------------------

A free-running phase counter counts modulo 16/LANES after reset. The walker
issues a nonzero only at phase 0, so a slot is 16/LANES cycles. A slot
without a nonzero is a bubble. The lane datapaths have fixed latency and are
never stalled.

A rank-16 BF16 row is 256 bits and is spread over the four banks of its set,
one 64-bit word (four elements) in each. Lane l takes rank elements l,
l + LANES and so on. The table below gives the access pattern at LANES = 4.

.. list-table:: Bank access in a slot at LANES = 4
   :header-rows: 1
   :widths: 20 25 55

   * - Slot cycle
     - Bank read
     - Elements (lane 0 to 3)
   * - 0
     - C0 and B0
     - 0, 1, 2, 3
   * - 1
     - C1 and B1
     - 4, 5, 6, 7
   * - 2
     - C2 and B2
     - 8, 9, 10, 11
   * - 3
     - C3 and B3
     - 12, 13, 14, 15

At LANES = 2 each bank word is used over two cycles, so a bank is read in one
cycle of eight. The B banks are read in the same pattern, once for each
fiber.

===============================
4 Throughput and channel budget
===============================

4.1 Throughput figure
---------------------

The sustained rate is reported as ``nonzeros_per_kcycle``, which is 1000
times the nonzeros retired per counted cycle, summed over the enabled tiles.
A nonzero is retired in the slot in which the walker issues it. Counting is
done in whole slots of each tile, as follows.

- A refill is in flight from the cycle in which the top issues the first
  read request for a block's factor rows to the cycle in which it sends that
  block's last beat (``bc_last``) to the tiles.
- A slot of a tile is counted when it lies between the tile's first and last
  retiring slot of the job, both included, and no refill is in flight in its
  first cycle.
- The tile's counted cycles are 16/LANES times its counted slots, and its
  retired count is the number of nonzeros issued in counted slots.

A tile that retires a nonzero in every counted slot reads exactly 250 at
LANES = 4, so the cluster figure of a perfect design is 1,500, which is the
goal. Slots lost to an unbalanced layout (Section 4.3) are counted, and the
job's tail and final drain are not. The counters ``TILE_RETIRED`` and
``TILE_CYCLES`` of the register map hold the two counts of each tile.

The drain between two groups of a job is counted. All enabled tiles drain
through one write port at two beats a row, so a group's drain takes about
1,536 cycles at six tiles, and a tile starts the next group only after its
last row has been sent. The full-load workload is therefore one slice group,
and a job of many short groups reads well below 1,500.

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
first line and 5,266 to the second. The channel controller's read latency
comes on top, so a full-load workload keeps its blocks well above these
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
the lanes read one bank of each set in every cycle. Lane reads have priority,
and each bank has a write queue of four words that empties in the bank's free
cycles. At LANES = 4 a bank has three free cycles a slot. The fetch scheduler
interleaves C and B bursts while both remain, so a set receives at most two
beats in any four cycles, and the queue never holds more than two words.

When one set has more rows than the other, the tail of the refill can bring
a beat to one set in every cycle. The queue then gains one word a slot, and
the walker holds a slot whenever a queue could overflow and pulses
``sts_bank_stall``. The walker must not hold a slot while each set receives
at most three beats in any four cycles. Held slots fall inside the refill
and are counted in ``TILE_STALLS``.

A refill writes only the half that no enabled tile reads, so a refill write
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

A job runs as follows.

1. The host writes ``TENSOR_BASE``, ``A_BASE``, ``NUM_GROUPS`` and
   ``NUM_BLOCKS``, then ``CTRL`` with the tile mask and start.
2. For each sequence index the top reads the header, refills the free factor
   half and streams each enabled tile its segment, one sequence ahead of the
   slowest tile.
3. After the last block of a group each tile drains its 128 rows, and the top
   writes them to the A region. A tile starts the next group's first block
   only after its last row has been sent.
4. After the last group's drain ``STATUS.busy`` falls and ``STATUS.done`` is
   set.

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
The adder has four register stages and its sum is fed back as the left
operand, so the partial sums circulate in the adder pipeline. At LANES = 2
the loop has eight cycles and a lane holds eight partial sums.

A stage has 666.7 ps less 20 ps of uncertainty and about 115 ps of flop
delay and setup for an RVT flop at SS, which leaves about 500 ps of logic
after the 5% derate. The FP32 adders and the product paths of the lanes are
where SLVT cells are spent, within the cap of 25% of all cells.

==========================
7 A-partial buffer
==========================

The A-partial buffer holds a tile's 128 output rows of 512 bits (16 FP32). A
row is four 128-bit words, and word q of row il is held in macro q mod 2 at
address 2 il + floor(q/2). A read-modify-write of one row therefore takes
two read cycles and two write cycles in each macro.

A slice's output row arrives from L2 as four words over four cycles. The
same row can be updated at the end of one block and at the start of the
next a few cycles apart. Every read compares its row with the writes still
in the adder and either takes the forwarded sum or waits, so every update
sees the previous one.

Each row has a valid bit, cleared by reset and by the drain of its row. The
first update of a row with its valid bit clear writes O without reading the
macro, and the drain sends zeros for a row whose bit is clear. This defines
the start value of every row without clearing the macros.

The drain of a group starts only once every read-modify-write of the group
has been written. A tile starts the next group only after its 128th row has
been sent. A start written to ``CTRL`` while a job is busy is refused, so a
new job never meets an undrained row.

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

==========
9 Clocking
==========

9.1 Core clock tree
-------------------

``core_clk`` enters at the south foot of the spine. The cluster clock gate
sits at the root and stops all core logic except the always-on set, which
holds the clock and reset control, the tile enable registers, the channel
credit counters and link-up, and the core side of the ring crossing. The
tree runs up the spine with a tap at each tile row.

Each tile's clock pin is at the middle of its spine-facing edge. The tile's
tree is balanced over all its flops, port registers included. Its insertion
delay is written into the tile's Liberty views, and the top clocks each tile
pin that much earlier. The always-on branch is padded to the same latency as
the tile registers it talks to. ``ring_clk`` enters on the west edge with the
ring and feeds only the ring node.

9.2 Clock gating
----------------

Gating is hierarchical. The gates are listed in the following table, from
the root down.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 16 34 50

   * - Level
     - Enable
     - Stops
   * - Cluster
     - a job is busy, a register access is in progress, or reset is held
     - all core logic but the always-on set
   * - Tile
     - the tile's ``cfg_enable`` port register (job busy and tile mask bit),
       or reset
     - the whole tile but its enable and reset port registers
   * - Unit
     - the unit has work (walker, gather, lanes, A-partial, drain)
     - one unit
   * - Register
     - inferred by synthesis from register enables
     - a register group
   * - SRAM
     - the macro's chip enable
     - one macro

The tile's ``cfg_enable`` and ``core_rst_n`` port registers run on the
tile's free-running clock ahead of the tile gate, because a register behind
a closed gate could not carry the signal that reopens it. Every gate is held
open while its domain's reset is asserted, and the test enable of every gate
follows ``scan_en``. At least 92% of all flops sit behind a gate.

==========
10 Reset
==========

10.1 Synchronizers and stretch
------------------------------

Every functional flop has a synchronous reset, because ASAP7's scan flops
have no asynchronous one. Each reset input enters a synchronizer in its own
domain. Two flops with an asynchronous reset release it on the clock, and
two plain flops after them synchronize the assertion too. The last plain
flop drives every synchronous reset and every gate override of the domain.
Only the two release flops are reset asynchronously, and they are kept out
of the scan chains.

The core reset is stretched after release for enough cycles to pass through
the tile reset register, the tile's port register and every gate and
register stage to the deepest flop. The stretch length is to be given with
the top's RTL (open figure 1). A tile's reset input is synchronous and comes
from a register in the top.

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
       had passed to the core is answered with an error response. An access
       that reaches the crossing during the reset waits and is carried out
       after it. Flits for other clusters pass through the ring node as usual.
   * - ``ring_rst_n``
     - The ring node discards every flit it holds and its access in progress,
       without a response, and its ready output stays low until the reset ends.
       The core side sees the ring reset and drops the acknowledge of an
       access it has taken, so an interrupted write has been performed once
       or not at all. The ring master times out and reads the register back
       before it repeats a write. The job and the channel run on.

Each side of the ring crossing sees the other side's reset state, so a
reset on one side never makes the other side see a new access or repeat one.

===========
11 Scan
===========

Scan is full scan. In ``scan_shift`` every clock runs at 10 ns and the test
enable of every clock gate follows ``scan_en``, so all gates are open. Each
chain holds flops of one clock only and at most 2,000 flops, and no chain
ends on a synchronizer's first stage. Chains are stitched by location after
the first global placement. SRAM contents are not defined after a shift,
because the macros are clocked while scan data drives their enables.

The chains are assigned as shown below.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Owner
     - Capacity (flops)
   * - 0 to 47
     - ``core_clk``
     - tile t, chain c at 8t + c
     - 16,000 a tile
   * - 48 to 54
     - ``core_clk``
     - top
     - 14,000
   * - 55
     - ``ring_clk``
     - ring node
     - 2,000

The flop counts of each chain come from the first scan netlist (open figure
2).

=============
12 Floorplan
=============

12.1 Outline
------------

The cluster is square. The spine of top logic runs north-south in the middle
with three tiles on each side, and channels between tiles are at most 12 um
wide. Tile utilization is the standard-cell area (scan flops included, before
placement) plus the macro area, over the tile's core area, and is 63% at RTL
freeze. The first estimate is derived in the table below and is redone from
the first synthesis (open figure 3).

.. list-table:: Outline, first estimate
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Value
     - Derivation
   * - Tile cells
     - 5,800 um2
     - 53,000 cells at about 0.11 um2
   * - Tile area
     - 24,800 um2
     - (5,800 + 9,831) / 0.63
   * - Tile outline
     - 185 x 135 um
     - 135 um spine-facing edge
   * - Spine width
     - 60 um
     - keep-out of 30 um with 15 um on each side
   * - Cluster width
     - 430 um
     - 185 + 60 + 185
   * - Cluster height
     - 430 um
     - 3 x 135 + 2 x 12 = 429
   * - Keep-out centre
     - 143 um below the north edge
     - a third of the side, on the spine's axis

The spine is sized by its wiring, not by its 22,000 cells, which take about
2,400 um2 of its 25,800 um2.

12.2 Tile placement
-------------------

Tiles are numbered from the south in rows, west before east, so that the two
tiles of a partial load sit next to the channel and the broadcast registers
of the upper rows can stay off. West tiles are the tile layout as drawn,
with all signal pins and the clock pin on its east edge. East tiles are its
mirror image about the vertical axis.

.. list-table:: Tile positions
   :header-rows: 1
   :widths: 25 25 25 25

   * - Instance
     - Row
     - Side
     - Orientation
   * - ``u_tile_0``
     - south
     - west
     - R0
   * - ``u_tile_1``
     - south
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
     - north
     - west
     - R0
   * - ``u_tile_5``
     - north
     - east
     - MY

12.3 Keep-out
-------------

A 30 x 30 um keep-out for the thermal sensor and process monitor sits on the
spine with its centre a third of the way down from the north edge. It has
placement and routing blockages on M1 to M7, and nothing but the M8 and M9
grid crosses it. The keep-out lies beside the channel between the north and
middle tile rows, so the wiring of the north row passes it in two strips of
15 um.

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
which fit on the 135 um edge at every fourth M4 track (96 um). A strip at
least 15 um deep along that edge is kept free of macros for the pins, the
clock entry and the port registers. The CSF buffer and the A-partial buffer
sit just behind that strip, and the eight factor banks sit beside the lanes
that read them, with their pins toward the logic. Macros keep the R0 and MY
orientations, since fakeram pins are on one side only.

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
pins and ring the keep-out. M8 and M9 carry power from the bumps. Each rail
has its own bump array at a 50 um pitch, and the VDD and VSS arrays are
offset by 25 um in x and in y. Each bump feeds the M9 straps under its 16 um
pad, and these strap segments are the feed points for IR analysis. A rail
with only every other bump of a shared 50 um grid would see about twice the
drop.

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
     - 400 ps
     - 400 ps
     - 246.7 ps

The tile's share is smaller because its port registers sit within the 15 um
pin strip, while the top's register at each tile row drives up to about
100 um of wire to the farthest pin. The minimum input and output delay is 0
at every port. In ``scan_shift`` the scan ports have 2.0 ns input and output
delay (a fifth of the shift period) and every other port keeps its
functional budget. The reset inputs are asynchronous and are bounded at one
period of their own clock from the pin to the synchronizer.

``ring_out_ready`` is used directly in the ring node's transfer logic and is
not registered again. It arrives 5.5 ns after the clock, which leaves 4.5 ns
for the output register's update. A registered ready at both ends of a link
with a two-entry skid buffer can lose a flit, which is why the sender uses
the ready it sees.

Flat timing across the hierarchy is run at SS and FF on the routed cluster
with each tile's own parasitics, because the tile Liberty hides the
interaction of the two trees.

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
       ``FIGURE nonzeros_per_kcycle`` and, for each tile, its figure and the
       channel beats read per nonzero.
   * - Partial load
     - The same load a tile as full load with tile mask 0x03, so that two
       tiles are fed and four are gated.
   * - Idle
     - No job. The ring passes a flit for another cluster in every
       ``ring_clk`` cycle, and this cluster's ``STATUS`` is read every 100
       ``ring_clk`` cycles.

The bench also runs each reset alone in mid-traffic with an access in the
first cycle after it ends, refill contention, and the directed cases of the
Batna-MTTKRP Design Review. The project's own scripts measure the power
ratios, the share of gated flops, tile utilization, channel widths, flat
timing across the hierarchy and a scan shift through every chain, and a
four-state simulation shows that no control output is unknown after reset.

==================
16 Open figures
==================

The figures below are set by the RTL or by the first layout and are filled in
when they are known.

.. list-table:: Open figures
   :header-rows: 1
   :widths: 8 52 40

   * - No.
     - Figure
     - Comes from
   * - 1
     - core reset stretch, in ``core_clk`` cycles
     - top RTL
   * - 2
     - flops in each scan chain
     - first scan netlist
   * - 3
     - tile and cluster outline, tile cells and utilization
     - first synthesis
   * - 4
     - tile clock insertion delay at SS and FF
     - first tile layout
   * - 5
     - latencies listed in the Batna-MTTKRP Interface Specification,
       Section 11
     - top and tile RTL
