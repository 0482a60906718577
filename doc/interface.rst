.. ============================================================================
.. interface.rst : ports, protocols, registers and memory formats
.. ============================================================================

#######################################
Batna-MTTKRP Interface Specification
#######################################

The cluster meets the chip at a 256-bit channel port to its HBM3E channel
controller, a 64-bit register ring to its neighbouring clusters, and its
clock, reset and scan ports. Inside it, each tile meets the spine at its
broadcast, stream, drain, configuration and status ports. The design behind
these ports is described in the Batna-MTTKRP Cluster Specification. The
latencies that the RTL sets are listed in Section 11.

=================
1 Cluster ports
=================

1.1 Port list
-------------

The ports of ``mttkrp_cluster`` are listed in the following table. Every
channel and ring port is registered next to its pin. All ports are active
high except the two resets.

.. list-table:: Cluster ports
   :header-rows: 1
   :widths: 17 6 7 11 9 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - \-
     - south
     - core clock, 1.5 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, asserted asynchronously, active low
   * - ``ring_clk``
     - in
     - 1
     - \-
     - west
     - ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset, asserted asynchronously, active low
   * - ``ch_req_valid``
     - out
     - 1
     - core
     - south
     - one request in this cycle
   * - ``ch_req_write``
     - out
     - 1
     - core
     - south
     - 1 for a write of one burst, 0 for a read
   * - ``ch_req_addr``
     - out
     - 28
     - core
     - south
     - burst address in 64-byte units
   * - ``ch_req_credit``
     - in
     - 1
     - core
     - south
     - pulse, one request slot returned
   * - ``ch_rd_valid``
     - in
     - 1
     - core
     - south
     - read beat in this cycle
   * - ``ch_rd_data``
     - in
     - 256
     - core
     - south
     - read beat, beat 0 holds bytes 0 to 31 of the burst
   * - ``ch_rd_credit``
     - out
     - 1
     - core
     - south
     - pulse, one read beat granted
   * - ``ch_wr_valid``
     - out
     - 1
     - core
     - south
     - write beat in this cycle
   * - ``ch_wr_data``
     - out
     - 256
     - core
     - south
     - write beat, beat 0 holds bytes 0 to 31 of the burst
   * - ``ch_wr_credit``
     - in
     - 1
     - core
     - south
     - pulse, one write-beat slot returned
   * - ``ch_link_up``
     - out
     - 1
     - core
     - south
     - high while the cluster's channel state is valid
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - west
     - flit offered by the upstream cluster
   * - ``ring_in_data``
     - in
     - 64
     - ring
     - west
     - flit
   * - ``ring_in_ready``
     - out
     - 1
     - ring
     - west
     - register output, the input buffer can take a flit
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - east
     - register output, flit offered downstream
   * - ``ring_out_data``
     - out
     - 64
     - ring
     - east
     - register output, flit
   * - ``ring_out_ready``
     - in
     - 1
     - ring
     - east
     - downstream can take a flit, used directly
   * - ``scan_en``
     - in
     - 1
     - core
     - south
     - scan shift enable, also opens every clock gate
   * - ``scan_in``
     - in
     - 61
     - core, ring
     - south
     - chain inputs, chain 60 on ``ring_clk``
   * - ``scan_out``
     - out
     - 61
     - core, ring
     - south
     - chain outputs, tied to 0 in the RTL and stitched in the layout

Chains 0 to 47 belong to the tiles, with chain c of tile t at index 8t + c.
Chains 48 to 59 hold the top's ``core_clk`` flops and chain 60 the ring
node. Every chain holds at most 2,000 flops.

1.2 Drivers and loads
---------------------

The drivers and loads assumed at the cluster ports are given in the
following table.

.. list-table:: Cluster drivers and loads
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Driver
     - Load
   * - ``core_clk``, ``ring_clk``
     - BUFx4_ASAP7_75t_R
     - \-
   * - ``ch_req_credit``, ``ch_rd_valid``, ``ch_rd_data``, ``ch_wr_credit``
     - BUFx4_ASAP7_75t_R
     - \-
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``
     - BUFx4_ASAP7_75t_R
     - \-
   * - ``core_rst_n``, ``ring_rst_n``, ``scan_en``, ``scan_in``
     - BUFx2_ASAP7_75t_R
     - \-
   * - ``ch_req_*``, ``ch_rd_credit``, ``ch_wr_valid``, ``ch_wr_data``,
       ``ch_link_up``
     - \-
     - 4 fF
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``
     - \-
     - 10 fF
   * - ``scan_out``
     - \-
     - 4 fF

The port budgets are given in the Batna-MTTKRP Cluster Specification,
Section 14.

=====================
2 Channel protocol
=====================

2.1 Requests and credits
------------------------

The cluster issues at most one request in any two consecutive cycles, which
is the channel rate. A request names one 64-byte burst by its burst address.
A request uses one request credit, and a write request also uses two
write-beat credits. The cluster keeps an 8-bit counter of request credits
and a 7-bit counter of write-beat credits, cleared in reset, so it issues
nothing until the controller has returned credits. Read-beat credits go from
the cluster to the controller and are given in Section 2.2.

- After ``ch_link_up`` rises, the controller returns its full credit counts
  by pulses, at most 128 request slots and 63 write-beat slots.
- To keep the channel rate, a controller whose longest read latency is
  L_max cycles grants at least ceil((L_max + 5) / 2) request slots, 84 at
  162 cycles and 128 at 250 (Batna-MTTKRP Cluster Specification, Section
  5.3). Fewer slots, or longer latencies, leave the cluster correct but
  slower.
- Each later pulse returns one slot. The controller sends at most one pulse
  of each kind a cycle, and returns a read's slot after the read's last
  beat.
- The controller returns a write's request slot and both of its write-beat
  slots within 40 cycles of the write's last beat. A controller whose
  turnaround is at most W_max cycles must grant at least
  2 (6 + ceil((W_max + 4) / 2)) write-beat slots, 56 at 40 cycles
  (Batna-MTTKRP Cluster Specification, Section 5.3).
- The credit pins are registered, so a slot returned in cycle n can be used
  by a request at the pins in cycle n + 3 at the earliest.
- The cluster never has more requests issued than request credits received,
  nor more write beats sent or reserved than write-beat credits received,
  counted from the rise of ``ch_link_up``.

A drain row reserves its request credit and both write-beat credits when it
is granted inside the cluster, and at most six granted rows wait for their
request. Requests go in the order tensor reads, refill and header reads,
drain writes, among the requests that can be issued in the cycle, so a drain
write goes whenever no read can. A row that has waited 4 cycles for the
request slot goes ahead of the reads in the next one, so while rows wait at
least one request in six cycles is a write.

2.2 Reads
---------

Each read returns two beats on ``ch_rd_valid`` and ``ch_rd_data``, beat 0
then beat 1, in request order. The latency of a read is counted from its
request at the pins to its beat 0 at the pins. The cluster takes read beats
into a landing queue of 16 beats and controls them by read-beat credits,
each a one-cycle pulse on ``ch_rd_credit`` that grants the controller one
beat.

- From the cycle after ``ch_link_up`` rises, the cluster pulses
  ``ch_rd_credit`` on 16 consecutive cycles. Afterwards it pulses once for
  each beat that leaves the landing queue, 2 cycles after the beat has
  left.
- The controller sends a beat only while it holds a credit, at the
  earliest in the cycle after the credit's pulse, and each beat uses one
  credit. It holds the beats for which it has no credit.
- The cluster never grants more than 16 credits that the controller has not
  used.

The controller must keep the rules below, and every timing that they allow
gives exact results.

- Reads are answered in request order, with beat 0 before beat 1.
- Every read's latency is at least 150 cycles. There is no upper bound,
  and a gap may fall anywhere, between the two beats of a read as well.
- At most one beat is sent in a cycle, and only against a read-beat
  credit.
- Request credits and write-beat credits are used as Section 2.1 gives, and
  ``ch_link_up`` as Section 2.4 gives.

The landing queue releases beats into the cluster in request order, at most
one a cycle, each once its destination has room. The rules of release are
given in the Batna-MTTKRP Cluster Specification, Section 5.3. A header read
waits for a free header register, and a tensor read has its eight words
reserved in a CSF half of its tile before it is issued. The cluster holds a
tag for each read in flight in a queue of 128 entries. A tag leaves the
queue when the read's last beat reaches the cluster's pin register, before
the controller can return the read's request credit, so the 128 request
credits can never fill it. The throughput that a controller gives depends on
its latency and on the cycles from a credit to the beat sent against it,
and the figures of 1,500 nonzeros a kcycle need a beat within 12 cycles of
its credit (Batna-MTTKRP Cluster Specification, Section 5.3).

The cases that break the protocol, and their outcome, are given in the
following table. Each sets its bit of ``CH_ERRORS`` and ``STATUS.ch_error``
(Section 5.1). The job's results are then undefined and it may not end, so
the host resets the core.

.. list-table:: Channel protocol breaches
   :header-rows: 1
   :widths: 46 38 16

   * - Case
     - Outcome
     - ``CH_ERRORS``
   * - read beat while the cluster counts no read-beat credit held by the
       controller
     - dropped at the pins
     - bit 2
   * - read beat with no read outstanding
     - released from the landing queue and dropped
     - bit 0
   * - request credit pulse beyond 128 slots held
     - not counted
     - bit 1

A tensor beat that found its tile's stream queue full would be dropped and
set bit 8 + t. The release rule keeps the stream queues from filling, so
these bits cannot set while the controller keeps the rules above.

2.3 Writes
----------

A write request is ``ch_req_valid`` with ``ch_req_write`` high. Beat 0 is
sent on ``ch_wr_valid`` and ``ch_wr_data`` in the request's cycle and beat 1
in the next cycle. The next request of either kind follows two cycles later
at the earliest. The cluster writes only output rows, one row a burst. A
controller model should accept any timing in which the beats follow their
requests in order, with the first beat in the request's cycle or later.

2.4 Link-up
-----------

``ch_link_up`` falls 5 core cycles after ``core_rst_n`` falls and rises
262 core cycles after ``core_rst_n`` rises, for every length of the reset.
It then stays high until the next core reset. A counter in the top waits
192 cycles from the end of the 64-cycle reset stretch, so the link is low
for at least 258 cycles even after a reset of one cycle.

When ``ch_link_up`` falls, the controller drops every request and partial
write burst that it has not yet sent to the DRAM. It discards every
accepted read that it has not answered, with the beats it holds for it,
and every read-beat credit that it holds. Once ``ch_link_up`` has risen
again it sends no beat of a read issued before the fall, however long that
read takes in the DRAM. The cluster ignores read beats and request and
write-beat credit pulses while ``ch_link_up`` is low, so a beat that the
controller sends in that time sets no flag. ``ch_rd_credit`` is low from 5
cycles after ``core_rst_n`` falls, with ``ch_link_up``, until the cycle
after ``ch_link_up`` rises. The controller returns no credits until ``ch_link_up`` rises, and
the cluster then grants its 16 read-beat credits (Section 2.2). A job
started before then waits for the credits.

=================
3 Ring protocol
=================

3.1 Transfers
-------------

Both ring edges use the same handshake. A flit is transferred at a rising
edge of ``ring_clk`` at which valid and ready are both high.

- Ready is a register output of the receiver. The sender uses the ready that
  it sees directly and does not register it again.
- A sender that raises valid keeps valid and the flit unchanged until the
  transfer, except across its own ring reset.
- Each input has a two-entry skid buffer. Ready is high only when the buffer
  can take a flit at the next edge, and it may change with no regard to
  valid.
- A link carries at most one flit a cycle.

3.2 Flit format
---------------

The 64-bit flit is laid out as shown below. Reserved bits are sent as 0 and
ignored on receipt.

.. list-table:: Ring flit
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63
     - resp
     - 1 for a response
   * - 62
     - write
     - 1 for a write
   * - 61
     - error
     - 1 for an error response, 0 in requests
   * - 60:56
     - hops
     - a request is for this cluster when 0, otherwise it is forwarded with
       hops - 1
   * - 55:48
     - tag
     - returned unchanged in the response
   * - 47:40
     - reserved
     - 0
   * - 39:32
     - address
     - register word address
   * - 31:0
     - data
     - write data, or read data in a response

3.3 Node behaviour
------------------

The node handles each flit it takes as follows.

- A request with hops = 0 is consumed. The node carries out the access in
  the core domain and later sends one response with resp = 1, the request's
  write, tag and address, hops = 0, the error bit of Section 5.3 and the read
  data or the write data echoed.
- A request with hops other than 0 is forwarded with hops - 1.
- A response is forwarded unchanged.
- When a forwarded flit and the node's own response wait for the output in
  the same cycle, they take turns.

The node carries out one access of its own at a time. A request with
hops = 0 is refused when it leaves the input buffer while the ring side
sees the core in reset (Section 9) or an earlier access is in progress. One
still at the head when the earlier response is offered is carried out after
it. A refused request is not performed, and it leaves in place as an
error response with resp = 1, error = 1, the request's write, tag and
address, hops = 0, and data 0 for a read or the write data for a write. A
refused request leaves by the forwarding path, so the input buffer never
waits on the core side and flits for other clusters keep moving at one a
ring cycle. A forwarded flit or a refusal is offered one ring cycle after it
was taken, when the output is free. An access is in progress from the edge
that takes its request until the edge that offers its response on
``ring_out``. Flits that pass the node, refusals included, leave in the
order in which they were taken. A ring master should keep at most one
request outstanding for each cluster and repeat a refused one.

==================
4 Register access
==================

The node passes its access to the core domain through a request and
acknowledge crossing. The access is carried out in one core cycle, so a
32-bit read is never torn. Writes take effect at the end of the core cycle
in which they are carried out. Responses of performed accesses leave in the
order of the requests, and a refusal can overtake the response of the access
in progress. An own access takes about 6 ``ring_clk`` cycles from the edge that
takes the request into the node to the edge that offers the response, when
no reset intervenes.

Every own request is answered within a bounded time while both clocks run.
With the downstream cluster taking every flit, the response of a performed
access is taken downstream at most 10 ring cycles after the edge that took
the request, and that of a refused request 2 ring cycles after it. A ring master can therefore time out 20 ring
cycles after its request reached the cluster, plus the ring's own transit
and any back-pressure on the way. After a time-out it reads the register
back before it repeats a write, because a ring reset can drop the response
of a write that was performed.

================
5 Register map
================

5.1 Registers
-------------

All registers are 32 bits in the core domain at word addresses. Fields not
listed read as 0 and are ignored on write. The registers are listed below.

.. list-table:: Register map
   :header-rows: 1
   :widths: 11 17 7 13 52

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - RO
     - 0x4D54_0402
     - {16'h4D54, 8'dLANES, 8'd2}, 0x4D54_0202 at LANES = 2, bits 7:0 the
       revision
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - bit 0 start (reads 0), bits 13:8 tile mask (bit 8 + t for tile t)
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - bit 0 busy, bit 1 done, bit 2 ``ch_link_up``, bit 3 ``ch_error``
       (any bit of ``CH_ERRORS``), bit 4 ``rd_wait`` (Section 5.2)
   * - 0x03
     - ``TENSOR_BASE``
     - RW
     - 0
     - bits 27:0, burst address of the header table
   * - 0x04
     - ``A_BASE``
     - RW
     - 0
     - bits 27:0, burst address of output row 0
   * - 0x05
     - ``NUM_GROUPS``
     - RW
     - 0
     - bits 15:0, slice groups in the job, at least 1
   * - 0x06
     - ``NUM_BLOCKS``
     - RW
     - 0
     - bits 15:0, blocks in each group, at least 1
   * - 0x07
     - ``SCRATCH``
     - RW
     - 0
     - no function
   * - 0x10 + 4t
     - ``TILE_RETIRED``
     - RO
     - 0
     - tile t, nonzeros retired in counted slots, all of the tile's
   * - 0x11 + 4t
     - ``TILE_CYCLES``
     - RO
     - 0
     - tile t, counted cycles
   * - 0x12 + 4t
     - ``TILE_STALLS``
     - RO
     - 0
     - tile t, slots held for a bank write queue, not counted
   * - 0x13 + 4t
     - ``TILE_NZ``
     - RO
     - 0
     - tile t, nonzeros retired in all
   * - 0x28
     - ``READ_BEATS``
     - RO
     - 0
     - read beats received in the job
   * - 0x29
     - ``JOB_CYCLES``
     - RO
     - 0
     - cycles from start to done
   * - 0x2A
     - ``CH_ERRORS``
     - RO
     - 0
     - sticky channel errors: bit 0 read beat with no read outstanding,
       bit 1 request credit beyond 128 slots held, bit 2 read beat with no
       read-beat credit held by the controller, bits 13:8 tensor beat
       dropped at the full stream queue of tile t (bit 8 + t), which cannot
       set while the controller keeps the rules of Section 2.2
   * - 0x2B + t
     - ``TILE_HOLDS``
     - RO
     - 0
     - tile t, slots held for the drain interlock, counted

The tile index t runs from 0 to 5, so the tile counters fill 0x10 to 0x27
and 0x2B to 0x30. A slot held both for a bank write queue and for the drain
interlock is counted in ``TILE_STALLS`` only. Counted slots and cycles are
defined in the Batna-MTTKRP Cluster Specification, Section 4.1.

5.2 Control and status
----------------------

A write to ``CTRL`` with bit 0 set while the cluster is idle starts a job
with the written tile mask, when the mask, ``NUM_GROUPS`` and ``NUM_BLOCKS``
are all nonzero. It clears ``STATUS.done``, ``CH_ERRORS`` and every counter,
and sets
``STATUS.busy`` in the next core cycle. The first channel request, the
header of sequence 0, is at the pins 4 core cycles after the cycle in which
the start is carried out, if a request credit is free. A write with bit 0
clear while idle only updates the mask. ``STATUS.busy`` falls and
``STATUS.done`` is set once every enabled tile has drained its last group,
is no longer busy, and the last write beat of the job has been sent.

The counters count only while ``STATUS.busy`` is high and hold their values
after the job until the next start. They wrap at 2^32. The counters of a
tile left out of the mask stay 0.

``STATUS.rd_wait`` is high while a read that the cluster has issued still
has a beat to come. It rises in the core cycle in which the read's request
is at the pins. It falls two core cycles after the cycle in which the beat 1
of the last read in flight is at the pins with ``ch_link_up`` high, which is
when the read's tag leaves the queue of Section 2.2. A read of ``STATUS``
returns the bit of the core cycle in which the read is carried out
(Section 4). The bit has no timer and sets no bound on read latency. Its
value in the cases that the host meets is given in the following table.

.. list-table:: STATUS.rd_wait
   :header-rows: 1
   :widths: 45 55

   * - Case
     - ``STATUS.rd_wait``
   * - reset, and from the cycle in which ``ch_link_up`` falls in a core
       reset, 5 core cycles after ``core_rst_n`` falls
     - 0, with every read in flight forgotten
   * - ``ch_link_up`` low
     - 0, because ``ch_link_up`` falls only in a core reset
   * - job start
     - unchanged
   * - ``STATUS.done`` set, and between jobs
     - 0, because a job ends only after the last beat of every read it
       issued
   * - stray beat with no read in flight (``CH_ERRORS`` bit 0)
     - stays 0
   * - surplus beat while reads are in flight
     - taken as the next beat due, so the bit falls before the
       controller's own last beat

With ``STATUS.busy`` high and ``READ_BEATS`` unchanged over an interval of
the host's choosing, the bit set means that the cluster waits for the
channel controller to answer a read. The bit clear means that no read
waits for a beat. The stop then lies inside the cluster, or the controller
holds back request or write-beat credits (Section 2.1), which only the
controller's own state shows.

A bit of ``CH_ERRORS`` is set in the cycle of the error and holds until the
next start or core reset. It means that the channel controller has broken
the rules of Section 2. The job's results are then undefined and it may not
end, so the host resets the core before the next job. A channel error does
not change the ring's error responses.

5.3 Errors
----------

An access is answered with error = 1 in the cases below and has no effect.

- A write to 0x01 to 0x06 while ``STATUS.busy`` is high, whatever bit 0 of
  a ``CTRL`` write holds.
- A write of ``CTRL`` with bit 0 set while ``NUM_GROUPS``, ``NUM_BLOCKS`` or
  the written tile mask is 0.
- A write to a read-only or unmapped address.
- A read of an unmapped address, which returns 0.
- An access in progress when the ring side sees a core reset, at most 4
  ``core_clk`` and 5 ``ring_clk`` cycles after ``core_rst_n`` falls, whether
  or not the core had carried it out. The register state is then the reset
  state. An access answered before then was performed, and the reset then
  returns the registers to their reset values.
- A request refused by the node (Section 3.3) because the ring side sees the
  core in reset or an earlier access is in progress. It is not performed.

The response of a write echoes the write data. The response to an access
cut by a core reset, and to a refused request, carries 0 for a read and the
write data for a write. An error response therefore does not tell whether a
write was performed, and a master reads the register back before it repeats
one.

=================
6 Memory layout
=================

6.1 Header table
----------------

The header of sequence s = g x NUM_BLOCKS + b is the burst at
``TENSOR_BASE`` + s. It holds sixteen 32-bit words w0 to w15, where w0 is
bits 31:0 of beat 0 and w8 is bits 31:0 of beat 1. The cluster reads bits
27:0 of an address word, bits 6:0 of a row pair count and bits 15:0 of a
segment length, and ignores the other bits. The words are defined below.

.. list-table:: Header words
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Field
   * - w0
     - burst address of the block's first B row pair
   * - w1
     - B row pairs, 1 to 64
   * - w2
     - burst address of the block's first C row pair
   * - w3
     - C row pairs, 1 to 64
   * - w4 + 2t
     - burst address of tile t's segment
   * - w5 + 2t
     - tile t's segment length in bursts, 1 to 65,535

The segment words of a tile left out of the mask are ignored.

6.2 Factor rows
---------------

A rank-16 BF16 row is 256 bits, with element r at bits 16r + 15 to 16r. A
burst holds two rows, local row 2p in beat 0 and local row 2p + 1 in beat
1, where p is the pair within the block. Bank w (0 to 3) of a factor set
holds row bits 64w + 63 to 64w (elements 4w to 4w + 3) at bank address
{half, local row}, where half = s mod 2.

6.3 Segments
------------

A segment is a run of 64-bit words, eight to a burst. Beat 0 holds words 0
to 3, and word q of a beat is bits 64q + 63 to 64q. Each word holds two
32-bit records, record 0 in bits 31:0 and record 1 in bits 63:32. The record
types are given below. Bits not listed are 0.

.. list-table:: Segment records
   :header-rows: 1
   :widths: 14 14 72

   * - Type
     - Bits 31:30
     - Fields
   * - pad
     - 00
     - all bits 0, allowed only after the last real record
   * - slice
     - 01
     - 6:0 local slice row il
   * - fiber
     - 10
     - 6:0 local B row jl
   * - nonzero
     - 11
     - 15:0 value (BF16), 22:16 local C row kl, 23 fiber_end, 24 slice_end

The records of a segment follow these rules.

- A slice record is followed by its fibers. A fiber is a fiber record
  followed by at least one nonzero.
- The last nonzero of a fiber has fiber_end set. The last nonzero of a slice
  also has slice_end set, and slice_end implies fiber_end.
- Slices appear in ascending il, each at most once in a segment.
- A segment is at least one burst long. A tile with no nonzeros in a block
  gets one burst of pad records.
- A segment should be at most 32 bursts long, so that it fits in one CSF
  half. A longer segment is read correctly, but the tile then waits for
  the next segment at every block change (Batna-MTTKRP Cluster
  Specification, Section 4.2).

6.4 Output rows
---------------

Row il of tile t in group g is written at burst address
``A_BASE`` + g x 768 + t x 128 + il. A row is 512 bits with FP32 element r at
bits 32r + 31 to 32r, so beat 0 holds elements 0 to 7. All 128 rows of every
enabled tile are written in every group, and a row that no nonzero touched
in that group is written as zeros. Rows of tiles left out of the mask are
not written. The host keeps the row map from (g, t, il) to the slice index,
and keeps the A region apart from the header table, the factor rows and the
segments.

============
7 Tile ports
============

7.1 Port list
-------------

All ports of ``mttkrp_tile`` are on ``core_clk`` and sit on the tile's
spine-facing edge. Every input and output is registered inside the tile,
and the top registers its side too. The ``cfg_enable`` and ``core_rst_n``
port registers run on the free-running clock ahead of the tile gate. The
ports are listed in the following table.

.. list-table:: Tile ports
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, from a top register
   * - ``cfg_enable``
     - in
     - 1
     - tile clock gate enable (job busy and the tile's mask bit)
   * - ``bc_valid``
     - in
     - 1
     - refill beat
   * - ``bc_sel``
     - in
     - 1
     - 0 for the C banks, 1 for the B banks
   * - ``bc_addr``
     - in
     - 8
     - bank address {half, local row}
   * - ``bc_data``
     - in
     - 256
     - one factor row
   * - ``bc_last``
     - in
     - 1
     - with the last beat of a block's refill (C and B), half ``bc_addr[7]``
       is loaded
   * - ``csf_valid``
     - in
     - 1
     - one segment word
   * - ``csf_data``
     - in
     - 64
     - segment word
   * - ``csf_last``
     - in
     - 1
     - last word of a segment, the end of the tile's block
   * - ``csf_group_end``
     - in
     - 1
     - with every word of a segment, the block is the group's last and its
       rows are drained as the walker passes them
   * - ``csf_credit``
     - out
     - 1
     - pulse, one CSF half freed
   * - ``drain_req``
     - out
     - 1
     - the next row is final and ready to drain, low after each grant until
       the next row is final
   * - ``drain_grant``
     - in
     - 1
     - pulse, send one row
   * - ``drain_valid``
     - out
     - 1
     - drain beat, four on consecutive cycles for each grant, the first at
       least 5 cycles after it and with no upper bound
   * - ``drain_data``
     - out
     - 128
     - beat q holds elements 4q to 4q + 3
   * - ``drain_row``
     - out
     - 7
     - local row, valid with every beat
   * - ``sts_retire``
     - out
     - 1
     - pulse for each retired nonzero
   * - ``sts_block_done``
     - out
     - 1
     - pulse, the block's nonzeros are retired and its bank half is no
       longer read
   * - ``sts_drain_done``
     - out
     - 1
     - pulse after the last beat of the group's 128th row
   * - ``sts_bank_stall``
     - out
     - 1
     - one pulse for each slot held for a bank write queue
   * - ``sts_drain_hold``
     - out
     - 1
     - one pulse for each slot held for the drain interlock. A slot held for
       a bank write queue as well pulses both this pin and
       ``sts_bank_stall``
   * - ``sts_busy``
     - out
     - 1
     - a unit of the tile has work in hand (stream words, a block until its
       ``sts_block_done`` pulse, a refill beat or a drain), except that
       ``sts_busy`` can be low for one cycle after a block without a
       nonzero leaves its segment
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain outputs, tied to 0 in the RTL

7.2 Drivers and loads
---------------------

In the tile's own constraints ``core_clk`` is driven by a BUFx4_ASAP7_75t_R,
every other input by a BUFx2_ASAP7_75t_R, and every output drives 3 fF. The
port budgets are given in the Batna-MTTKRP Cluster Specification,
Section 14.

================
8 Tile protocols
================

The cycles in this section are counted at the tile pins.

8.1 Stream
----------

The top sends segment words in order and fills the tile's two CSF halves in
turn. A half is closed by its 256th word or by ``csf_last``, and the next
segment starts in a new half. Each half needs one credit, and the top holds
two credits after a tile reset. The walker reads a half only once it is
closed. Each half prefetches into its own four-word queue as soon as it is
closed, and the tile pulses ``csf_credit`` as soon as the last word of the
half has been read from the macro.

The top takes a half's credit when it chooses the first burst that lands in
the half, before that burst is requested, and it requests words
only into halves whose credit it holds. The words then reach the tile pins
at most one a cycle, in segment order, whenever the channel returns them.
``csf_group_end`` is high with every word of a segment of a group's last
block and low with every other word.

A pad record ends the segment at once. The tile reads the half only up to
the first word that holds a pad, the walker skips the rest of the half, and
the tile returns the half's credit at that point. When the half does not end
the segment, the next half holds only pads and is skipped the same way.

8.2 Refill
----------

The top writes half h of the banks for sequence s (h = s mod 2) only after
every enabled tile has pulsed ``sts_block_done`` for sequence s - 2. Beats
may arrive in every cycle, and the tile never refuses one. A half counts as
loaded once its ``bc_last`` beat has arrived and no write to it remains in a
bank queue. The walker starts block s in the cycle in which half s mod 2 is
loaded and the first word of the segment is ready, and it pulses
``sts_block_done`` 19 cycles after it leaves the segment, once the block's
last bank read is done. Every job starts at half 0, because the rising edge
of ``cfg_enable`` resets the tile's block parity.

8.3 Drain
---------

The tile drains the rows of a group in order, rows 0 to 127, one row for
each ``drain_grant``, while the walker goes through the group's last block.
The walker has passed a row once it has read the slice record of a higher
row in the last block's segment, or has left that segment. The row is final
28 + 4k + 1 cycles after it was passed (k = 4/LANES), 33 cycles at
LANES = 4 and 37 at LANES = 2. The tile samples the passed row and ages one
sample at a time, so the drain trails the walker by 33 to 66 cycles at
LANES = 4. The tile looks up the valid bit of the next row in order in the
2 cycles after the row is final, and ``drain_req`` is high at the pins a
cycle later.

For a grant in cycle G the tile sends four beats on ``drain_valid`` on
consecutive cycles. The first beat is in cycle G + 2 + 3k to
G + 1 + 3k + 16/LANES (k = 4/LANES), that is G + 5 to G + 8 at LANES = 4
and G + 8 to G + 15 at LANES = 2, by the slot phase, when the first slot
that the drain read can take has no update, and in cycle G + 5 for a row
sent as zeros. It comes 16/LANES
cycles later for each slot with an update that the drain waits for, so
when every slot is an update it can come hundreds of cycles after the
grant, about 440 in a last block of lone nonzeros. The top accepts the
beats at any delay. ``drain_req`` is low from cycle G + 3 and rises again
for the next row 3 cycles after the row's last beat at the earliest. A grant
may come in any cycle in which ``drain_req`` is high at the tile pins,
except the two cycles after a grant. The top
holds one row buffer for each tile and grants a tile only when that buffer
is empty, once the previous row's write request and both write beats have
been sent on the channel. ``sts_drain_done`` pulses after the last beat of
row 127.

The tile starts the next group's first block without waiting for the drain.
Until the drain is complete it holds each slot that would update a row of
the next group not yet drained, and pulses ``sts_drain_hold`` for it. While
two groups are undrained, the first block of group g + 2 waits until the
drain of group g is complete.

8.4 Enable
----------

The top raises ``cfg_enable`` of each tile in the mask one cycle after
``STATUS.busy`` rises, and lowers it when the job ends. The tile gate opens
in the cycle after ``cfg_enable`` rises, so a word at the tile pins from
that cycle on is taken. ``cfg_enable`` rises no sooner than 10 cycles after
``core_rst_n`` rises at the tile, when the tile's own reset has ended. The
tile keeps its own gate open while it is still busy, so ``cfg_enable`` may
fall while ``sts_busy`` is high. Between jobs ``cfg_enable`` may be low for
any number of cycles from one.

=======================
9 Resets at the ports
=======================

The outcome of each reset alone is given at the ports in the table below.
The delays from each reset edge to the ports are given in Section 11.

.. list-table:: Reset outcome at the ports
   :header-rows: 1
   :widths: 20 40 40

   * - Ports
     - ``core_rst_n`` alone
     - ``ring_rst_n`` alone
   * - ``ch_req_valid``, ``ch_wr_valid``
     - low through the reset and stretch and until a job starts
     - unchanged
   * - ``ch_link_up``
     - low, rises 262 cycles after ``core_rst_n`` rises, at least 258
       cycles after it fell
     - unchanged
   * - ``ch_rd_valid``, ``ch_rd_data``, credits
     - ignored while ``ch_link_up`` is low. Beats of reads issued before the
       reset may arrive in that time and set no flag. The tag queue, the
       landing queue, the stream queues, the reservation counts and every
       reservation of a CSF half are emptied, and the controller sends no
       beat of a read issued before the reset after ``ch_link_up`` rises
     - unchanged
   * - ``ch_rd_credit``
     - low from 5 cycles after ``core_rst_n`` falls, with ``ch_link_up``.
       From the cycle after ``ch_link_up`` rises it pulses on 16
       consecutive cycles
     - unchanged
   * - ``STATUS.ch_error``, ``CH_ERRORS``
     - cleared
     - unchanged
   * - ``ring_in_ready``
     - unchanged
     - low until the reset ends
   * - ``ring_out_valid``
     - unchanged, forwarded flits pass
     - low until the reset ends
   * - own register access
     - an access in progress when the ring side sees the reset, at most 4
       ``core_clk`` and 5 ``ring_clk`` cycles after ``core_rst_n`` falls,
       gets an error response. One answered before then was performed, and
       the reset then returns the registers to their reset values. A request
       that arrives during the reset is refused at once with an error
       response
     - dropped without a response, performed once or not at all
   * - registers
     - reset values
     - unchanged
   * - tile ports
     - the tile is reset with the core and the top sends it nothing until
       the stretch ends
     - unchanged

A ring reset discards the flits held in the node (in its input buffer and
output register) and its own access. This includes flits taken in the four
ring cycles before ``ring_in_ready`` falls. From the first edge at which
``ring_in_ready`` is low the upstream cluster holds its flits, and they pass
after the reset. No flit is duplicated or invented, and no
flit sent before the reset comes out after it.

After a reset ends the next access behaves as in normal operation. The ring
side sees the core reset, stretch included, through a two-flop synchronizer.
It sees the reset end at most 70 ``core_clk`` cycles and 2 ``ring_clk``
cycles after ``core_rst_n`` rises (66.7 ns at the nominal clocks), and every
own request taken from then on is carried out. A request taken earlier is
refused. A credit pulse in the first cycle after
``ch_link_up`` rises is counted, and so are the full 128 request slots
returned on consecutive cycles after it. A read beat while ``ch_link_up`` is
low is ignored and sets no error flag. A read beat in the cycle after the
first ``ch_rd_credit`` pulse is counted against that credit, and with no
read outstanding it is a stray beat (bit 0). A flit offered at the first edge with
``ring_in_ready`` high is taken.

==============================
10 Conflicts and ordering
==============================

Where two requests can meet on one address or resource, the outcome is given
in the following table, or the order is stated to be free.

.. list-table:: Conflicts
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Refill write and lane read on one factor bank
     - The lane read wins and the write waits in the bank's queue. They never
       meet on one address, because a refill writes only the half of
       sequence s + 2 after every enabled tile is done with sequence s.
   * - Read-modify-write of one A-partial row at the end of block b and the
       start of block b + 1
     - The second update takes the first sum, from the adder output at
       LANES = 4 and from the macro at LANES = 2, with no wait. The result is
       A = (A + O(b)) + O(b+1), in block order.
   * - Drain read and the group's last update of one row
     - The row is final 28 + 4k + 1 cycles after the walker has passed it
       in the group's last block, and it is passed only after its last
       update was decided and no earlier than the block's start. The drain
       reads the final sum after its last write, including a write of the
       previous block, and it tests the valid bit after every update of the
       group has set it.
   * - Drain read and an update in one slot
     - The drain takes only a slot with no update, and waits for one. The
       update is never delayed.
   * - Drain read, last update and the next group's first update on one row
     - In that order. An update sets the valid bit 3 cycles after the
       walker decides it and tests it at the decision. The drain clears it
       2 cycles after it takes its slot for the row, and D passes the row in
       the cycle after the take. The next group's update is held until D has
       passed the row, and its decision tests a valid-bit register loaded
       after the clear, so it finds the bit clear and writes O. The drain
       sends the group's final sum.
   * - Drain grant and a row waiting in the top's row buffer of the tile
     - The top grants a tile only when its row buffer is empty, so a row is
       never overwritten. The tile waits for the grant.
   * - New job and an undrained row
     - A start is refused while the job is busy, so a new job never meets an
       undrained row.
   * - Credit returned in the cycle of an issue
     - Both take effect, so nothing is lost. A returned credit is counted
       after its port register. This holds for request credits, write-beat
       credits and ``csf_credit``.
   * - Tensor read, drain write, refill read and header read waiting at
       once
     - Tensor read, then refill or header read, then drain write, one
       request in two cycles at most. A tensor read waits in its own offer
       register and passes a refill or header read that waits in the other.
       A drain row that has waited 4 cycles goes ahead of both in the next
       request slot. A request that cannot be issued for want of a credit
       does not hold back the others.
   * - Two tensor reads of one tile, or two refill reads of one bank set
     - At least 12 cycles apart at the pins for a tile, and at least 4
       cycles apart for a bank set.
   * - Tensor beat for a tile that holds four beats in the spine and its
       stream queue
     - The beat waits at the head of the landing queue, and the beats
       behind it wait too, until the tile's stream queue has sent a beat.
       The stream queue never overflows.
   * - Refill beat for a bank set that has had two beats in the three
       cycles before
     - The beat waits at the head of the landing queue until the set has
       had at most one beat in the last three cycles, so a set gets at most
       two beats in any four cycles.
   * - Read beat with no read-beat credit held by the controller
     - Dropped at the pins, and bit 2 of ``CH_ERRORS`` is set.
   * - Read beat with no read outstanding, or a credit beyond 128
     - Dropped or not counted, and the bit of ``CH_ERRORS`` is set.
   * - Read beat at the pins in the cycle of a ``ch_rd_credit`` pulse
     - The beat uses a credit that the controller held before the pulse,
       or breaks the protocol (bit 2). The pulse's own credit can be used
       from the next cycle.
   * - Read beat of a read issued before a core reset
     - The controller discards the read when ``ch_link_up`` falls. A beat
       that still arrives while ``ch_link_up`` is low is ignored without a
       flag, and none arrives after the rise.
   * - CSF half switch
     - The walker reads a half only once closed, and the tile returns its
       credit when its last word has been read from the macro or the walker
       has skipped the pad that ends the segment. The top writes a half only while it holds that
       half's credit. Filling and reading never meet in one half.
   * - Ring write and core read of one register
     - The core reads the value before the write in the write's cycle and
       the new value after it. Configuration registers cannot change while
       busy, so a job always uses the values it started with.
   * - Ring read of a counter in a cycle that changes it
     - The read returns the value before or after that cycle's change, and
       never a torn word.
   * - Start written in the cycle the job ends
     - The write is judged against ``STATUS.busy`` at the start of the core
       cycle in which it is carried out. Either outcome is allowed.
   * - Forwarded flit and own response at the ring output
     - They take turns. The order between flits of different clusters is
       free.
   * - Ring reset and a write being carried out in the core
     - The write is performed once or not at all, and no response is sent.
       The order is free.
   * - Core reset and an access in progress
     - An access is cut when the ring side sees the core reset, at most 4
       ``core_clk`` and 5 ``ring_clk`` cycles after ``core_rst_n`` falls,
       with an error response, and the register holds its reset value. One
       answered before then was performed, and the reset then returns the
       registers to their reset values.
   * - Own request while the ring side sees the core in reset
     - Refused at once with an error response and not performed. Flits
       behind it are not delayed.
   * - Two own requests, the second taken while the first is in progress
     - The first is carried out. The second is refused with an error
       response and not performed when it leaves the input buffer while the
       first is in progress, and the master repeats it. A second request
       still at the head of the input buffer when the first's response is
       offered is carried out after it, with its own response.
   * - Drain requests of several tiles in one cycle
     - Round robin over the tiles. Output rows of different tiles may reach
       the channel in any order, and each tile's rows go in ascending order.
   * - Read beats for several destinations
     - Beats return in request order, leave the landing queue in that order
       and are steered by the order of the requests. A beat that waits for
       its destination holds back the beats behind it.
   * - ``bc_last`` and the first word of a segment
     - The walker starts the block when it has both, and their order is
       free.

=============
11 Latencies
=============

The latencies set by the RTL are given in the following table, in cycles of
the named clock. A reset latency counts rising edges from the input's change
to the edge after which the output has its new value.

.. list-table:: Latencies
   :header-rows: 1
   :widths: 8 56 18 18

   * - No.
     - Latency
     - Cycles
     - Clock
   * - 1
     - ``core_rst_n`` fall to the tile ``core_rst_n`` port low, and to
       ``ch_rd_credit`` and ``ch_link_up`` low
     - 4, 5
     - ``core_clk``
   * - 2
     - ``core_rst_n`` rise to the tile ``core_rst_n`` port high (end of the
       64-cycle stretch), and to ``ch_link_up`` high, for every length of
       the reset
     - 69, 262
     - ``core_clk``
   * - 3
     - ``ring_rst_n`` fall to ``ring_in_ready`` and ``ring_out_valid`` low
     - 4
     - ``ring_clk``
   * - 4
     - ``ring_rst_n`` rise to ``ring_in_ready`` high
     - 6
     - ``ring_clk``
   * - 5
     - flit taken at ``ring_in`` to the same flit offered at ``ring_out``,
       with the output free
     - 1
     - ``ring_clk``
   * - 6
     - own request taken to its response offered, with no reset
     - about 6
     - ``ring_clk``
   * - 7
     - refused own request taken to its error response offered, with the
       output free
     - 1
     - ``ring_clk``
   * - 8
     - ``CTRL`` start carried out to the first channel request at the pins,
       with a credit free
     - 4
     - ``core_clk``
   * - 9
     - ``cfg_enable`` high to the first stream or refill word taken by the
       tile
     - 1
     - ``core_clk``
   * - 10
     - ``drain_grant`` to the first ``drain_valid`` beat at the tile, when
       the drain takes a slot with no update, and for a row sent as zeros.
       Each slot with an update that the drain waits for adds 16/LANES
     - 2 + 3k to 1 + 3k + 16/LANES (k = 4/LANES), that is 5 to 8 at
       LANES = 4 and 8 to 15 at LANES = 2, and 5
     - ``core_clk``
   * - 11
     - ``drain_grant`` at the tile to the row's write request at the
       channel pins, at the earliest
     - 12
     - ``core_clk``
   * - 12
     - walker leaves a block's segment to ``sts_block_done``
     - 19
     - ``core_clk``
   * - 13
     - channel read beat in its pin register to the top register that
       drives the tile pins, when the landing queue releases it at once
     - 4
     - ``core_clk``
   * - 14
     - ``csf_credit`` at the tile pins to the first tensor request at the
       channel pins for that half, with a credit free
     - 4
     - ``core_clk``
   * - 15
     - ``ch_link_up`` high at the pins to the first of its 16
       ``ch_rd_credit`` pulses
     - 1
     - ``core_clk``
   * - 16
     - read beat leaving the landing queue to the ``ch_rd_credit`` pulse
       that grants its entry again, at the pins, at the earliest. Entries
       waiting to be granted are granted one a cycle in turn
     - 2
     - ``core_clk``
   * - 17
     - read beat at the pins to its release from the landing queue, at the
       earliest
     - 2
     - ``core_clk``
