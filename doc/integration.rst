.. ============================================================================
.. integration.rst : what chip integration needs from the cluster
.. ============================================================================

##############################
Batna-MTTKRP Integration Notes
##############################

==========
1 Design
==========

The Batna-MTTKRP cluster is a square hard block in ASAP7, with a core of
436.32 x 436.32 um and an outline of 438.48 um a side, that computes one
mode's sparse MTTKRP from its own HBM3E channel. The chip holds 32 copies,
one per channel. Each copy abuts its channel controller on the south edge,
connects to its two ring neighbours through the west and east edges, and
takes power from the bumps above it. The cluster contains six hardened
tiles, which are internal to it and need no handling at the chip level.

The function and the ports are described in the Batna-MTTKRP Cluster
Specification and the Batna-MTTKRP Interface Specification.

==========
2 Views
==========

The hand-off views are listed in the following table. The Makefile builds
them from a clean checkout once the flow reaches the routed layout, and the
target is added then.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - cluster layout with the tiles merged
   * - LEF
     - outline, pins, blockages on M1 to M7 and the keep-out
   * - Liberty
     - timing of the cluster ports at SS, FF and TT, one file a corner,
       with the clock insertion delay included
   * - Netlist
     - Verilog of the routed cluster, tiles as instances of their own
       netlist
   * - SPEF
     - parasitics of the routed cluster and of the tile
   * - SDC
     - ``func`` and ``scan_shift``, one file a mode

The SRAM macros are the kit's fakeram abstracts, which have a LEF and a
typical Liberty view but no layout. The GDS therefore has no layout inside
the macro outlines, and the layout of the memories that the chip uses takes
their place. Figures that rest on the macros' typical-only views are
estimates.

=====================
3 Outline and pins
=====================

3.1 Outline and orientation
---------------------------

The outline was redone from the synthesis of the frozen RTL, and the core
is 436.32 um square in an outline of 438.48 um. The cluster is designed and
analysed in the R0 orientation. An MY copy swaps the ring edges and can
serve a row in which the ring runs west. Other orientations move the channel
ports off the south edge and are not supported.

3.2 Pin sides
-------------

The pin groups and their sides are given in the following table. Pins on the
south edge use the vertical layers M5 and M7, and pins on the west and east
edges the horizontal layers M4 and M6. Exact coordinates come from the LEF.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 32 12 56

   * - Group
     - Edge
     - Placement
   * - ``ch_*``, ``core_rst_n``
     - south
     - along the foot of the spine, within its 60.16 um
   * - ``core_clk``
     - south
     - on M5 at the spine's axis
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - along the foot of the spine, with the channel group
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``
     - west
     - within the channel between the south and middle tile rows
   * - ``ring_out_*``
     - east
     - within the channel between the south and middle tile rows

The ring groups sit in the same 11.88 um span on both edges, so that clusters
placed in a row connect with straight wires. The link to the next cluster is
timed with 5.5 ns of outside delay on each side, which allows a long route
between clusters.

==========
4 Clocks
==========

The clocks are listed in the following table. The two clocks are
asynchronous to each other, and the cluster synchronizes every crossing
itself.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 18 14 16 16 36

   * - Port
     - Edge
     - ``func``
     - ``scan_shift``
     - Feeds
   * - ``core_clk``
     - south
     - 666.7 ps
     - 10 ns
     - channel, tiles and all arithmetic
   * - ``ring_clk``
     - west
     - 10 ns
     - 10 ns
     - ring node only

The timing assumes 20 ps of setup and 8 ps of hold uncertainty on each
clock, which the chip's clock distribution must stay within at the pins. The
insertion delay of each clock is given in the Liberty views.

==========
5 Resets
==========

``core_rst_n`` and ``ring_rst_n`` are active low and asserted
asynchronously. Each is synchronized in its own domain on both edges, so the
chip needs no reset synchronizer in front of the cluster. A reset must be
held low for at least one cycle of its own clock with the clock running, and
the clock must keep running after the release, because the core reset is
stretched on ``core_clk``.

The two resets are independent, and either order is allowed. A core reset
alone takes ``ch_link_up`` low, and the channel controller must then behave
as Section 6.4 gives. A ring reset alone loses only the flits held in the
node, and a ring master must time out and read back before it repeats a
write. The outcome at each port is given in the Batna-MTTKRP Interface
Specification, Section 9.

======================
6 Channel controller
======================

The cluster is designed for the chip's HBM3E channel controller under the
rules below. The protocol is specified in the Batna-MTTKRP Interface
Specification, Section 2, and the derivations of the counts are in the
Batna-MTTKRP Cluster Specification, Section 5.3. The controller must confirm
each rule, including its behaviour after a refresh (Section 11).

6.1 Request rate
----------------

The cluster issues at most one request, read or write, in any two
consecutive cycles, which is the channel's 32 B a cycle at 1.5 GHz. Each
request names one 64-byte burst. The controller cannot stall the cluster,
and it needs no rate limit of its own toward it.

6.2 Read latency and beats
--------------------------

The latency of a read is counted from its request at the cluster's pins to
its first beat at the pins. The controller must keep the following rules.

- Every read's latency is between 150 and 250 cycles.
- No read's latency is more than 12 cycles shorter than that of an earlier
  read. Latency may rise at any time.
- The two beats of a read arrive on consecutive cycles, beat 0 first, and
  reads return in request order. Gaps fall only between reads.

A controller that breaks a rule can overflow a tile's stream queue. The
beat is then dropped, ``STATUS.ch_error`` and the tile's bit of
``CH_ERRORS`` are set, and the host must reset the core. The cluster's
throughput goal was measured at 150 to 162 cycles and at 238 to 250 cycles.

6.3 Credits
-----------

The controller grants request slots and write-beat slots by credit pulses,
at most one pulse of each kind a cycle. A read's request slot returns after
its last beat. A write's request slot and both of its write-beat slots
return within 40 cycles of the write's last beat. The counts that the
controller must grant are given in the following table.

.. list-table:: Credit counts
   :header-rows: 1
   :widths: 40 20 40

   * - Credit
     - Count
     - Condition
   * - Request slots, latency up to 162 cycles
     - at least 84
     - ceil((L_max + 5) / 2)
   * - Request slots, latency up to 250 cycles
     - 128
     - the most the cluster counts
   * - Write-beat slots, turnaround up to 40 cycles
     - at least 56
     - 2 (6 + ceil((W_max + 4) / 2)), at most 127

Fewer request slots leave the cluster correct but slower. A write request
carries beat 0 in its own cycle and beat 1 in the next. A request credit
pulse beyond 128 slots held is not counted and sets a flag of ``CH_ERRORS``.

6.4 Link-up and core reset
--------------------------

``ch_link_up`` falls 5 cycles after ``core_rst_n`` falls and rises 262
``core_clk`` cycles after ``core_rst_n`` rises, for every length of the
reset, so it is low for at least 258 cycles. When it falls, the controller
drops every request and partial write burst that it has not sent to the
DRAM, and every credit it holds for the cluster. Reads already sent to the
DRAM may complete at their latency. Their beats then arrive while
``ch_link_up`` is low, and the cluster ignores them and every credit pulse
until it rises. After the rise the controller returns its full credit
counts.

===========
7 Power
===========

7.1 Supplies and bumps
----------------------

The cluster has one supply pair, VDD at 0.7 V and VSS. Its power pins are
the M9 strap segments under the bump pads, and the bump arrays of the two
rails are given in the Batna-MTTKRP Cluster Specification, Section 13.1.
The cluster's IR analysis assumes bumps at fixed positions relative to its
outline, so every copy must be placed at a multiple of the bump pitch in x
and y from the bump grid's origin, or the analysis must be repeated for
each offset.

7.2 IR budget
-------------

The limit of 3% static drop per rail at 1.25 times full-load power is used
up inside the cluster, from the bumps down, and is split between the cluster
and the tiles as given in the Batna-MTTKRP Cluster Specification, Section
13. Drop in the package and the bumps is outside this budget. The full-load
power of a cluster, and the IR map, come with the first signed-off layout.

=============
8 Keep-out
=============

A 30 x 30 um keep-out sits on the spine's axis with its centre a third of
the side below the north edge (about 143 um). The cluster places no cells
there and has placement and routing blockages on M1 to M7. Only the M8 and
M9 power grid crosses it. The chip places the cluster's thermal sensor and
process monitor in it.

The cluster offers no signal route to the keep-out below M8, and it is
surrounded by the cluster on every side. How the sensor and monitor signals
reach the chip is still open (Section 11).

=========
9 Scan
=========

Scan is full scan over 58 chains, which the tester drives through
``scan_in`` and ``scan_out`` on the south edge. ``scan_en`` high selects
shift and opens every clock gate, and both clocks then run at 10 ns. Capture
cycles are timed as ``func``. The chain map is given in the Batna-MTTKRP
Interface Specification, Section 1.1, and the chain rules and capacities in
the Batna-MTTKRP Cluster Specification, Section 11. The 48 tile chains hold
about 1,105 flops each, and every chain holds at most 2,000. The lengths of
the top's ten chains come from the first scan netlist with 58 chains. The
contents of the SRAMs are not defined after a shift.

==================
10 Port budgets
==================

Every channel and ring port is registered next to its pin. The outside
delays that the chip must meet are given in the Batna-MTTKRP Cluster
Specification, Section 14, counted from the mean clock arrival at the
cluster's port registers. The drivers and loads that the timing assumes are
given in the Batna-MTTKRP Interface Specification, Section 1.2.

==============
11 Open items
==============

The items below are open for integration.

.. list-table:: Open items
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Status
   * - Pin coordinates
     - from the floorplan, fixed at RTL freeze
   * - Clock insertion delay
     - from the first routed layout
   * - Full-load power and IR map
     - from the first signed-off layout
   * - Lengths of the top's scan chains
     - from the first scan netlist with 58 chains
   * - Sensor and monitor connections through the keep-out
     - to be agreed with the chip floorplan
   * - Bump alignment of MY copies
     - to be checked when the chip's bump grid is known
   * - SRAM layout
     - the GDS has none inside the macro outlines
   * - Channel controller rules
     - the controller must confirm the latency range, the 12-cycle rule and
       the consecutive beats of Section 6.2 after a refresh as well, the
       40-cycle write turnaround of Section 6.3, and that a read sent to the
       DRAM before ``ch_link_up`` falls returns within 258 cycles of the
       fall or is cancelled
