.. ============================================================================
.. integration.rst : what chip integration needs from the cluster
.. ============================================================================

##############################
Batna-MTTKRP Integration Notes
##############################

==========
1 Design
==========

The Batna-MTTKRP cluster is a square hard block in ASAP7, with an outline of
438.48 um a side around a core of 436.32 um, that computes one mode's sparse
MTTKRP from its own HBM3E channel. The chip holds 32 copies, one per
channel. Each copy abuts its channel controller on the south edge, connects
to its two ring neighbours through the west and east edges, and takes power
from the bumps above it. The cluster contains six hardened tiles, which are
internal to it and need no handling at the chip level.

The function and the ports are described in the Batna-MTTKRP Cluster
Specification and the Batna-MTTKRP Interface Specification. The figures
below that are read from a layout, its views or its sign-off run come from
the release 1.4 layouts, unless a section names another run. The tile's
figures come from run 28 and the cluster's from run 29. Run 29 keeps run
28's tile and finishes the cluster with a fix stage after the ECO, which
repairs slew once more on the sign-off extraction and takes the clock pin of
``u_ch_if.rd_valid_q`` one buffer up its leaf. Both levels pass their whole
sign-off, the tile in run 28 and the cluster in run 29. Release 1.4 lays out
both levels again from the RTL. Its ports, outline and supply pins are those
of release 1.2. The signal pins are placed again with the layout, and their
positions differ from release 1.2's (Section 3.2).

Run 28's cluster layout failed two sign-off items, the clock skew at
``u_ch_if.rd_valid_q`` and the transition at one pin, which the fix stage
mends.

==========
2 Views
==========

The hand-off views are listed in the following table. The Makefile's
hand-off target collects them from the final layouts of both levels.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - cluster layout with the tiles merged
   * - LEF
     - outline, signal pins, supply straps on M8 and M9, and obstructions
       drawn for each layer from the GDS on a 0.5 um grid (Section 8.4)
   * - Liberty
     - timing of the cluster ports at SS (0.63 V, 100 C), TT (0.70 V, 25 C)
       and FF (0.77 V, 0 C), one file a corner, with the clock insertion
       delay included
   * - Netlist
     - Verilog of the routed cluster, tiles as instances of their own
       netlist
   * - SPEF
     - parasitics of the routed cluster and of the tile, one file a corner
   * - SDC
     - ``func`` and ``scan_shift`` at SS, TT and FF, one file a mode and
       corner, for the cluster and for the tile (Section 2.1)

The SRAM macros are the kit's fakeram abstracts, which have a LEF and a
typical Liberty view but no layout. The GDS therefore has no layout inside
the macro outlines, and the layout of the memories that the chip uses takes
their place. Figures that rest on the macros' typical-only views are
estimates.

``make check-views`` reads the views of each level back against its layout.
It compares the LEF with the GDS, the DEF and the netlist, layer by layer
and pin by pin, with the corridor and the keep-out open. It compares the
ports of each Liberty view with the netlist, and a sample of port arcs of
each view at SS, TT and FF with the routed timing, where a difference over
10 ps fails. On the tile of run 28 and the cluster of run 29 it passes at
both levels, with arcs within 0.74 ps (tile) and 1.46 ps (cluster) of the
routed timing, and it catches each of its three bad inputs.

2.1 Constraints
---------------

The hand-off holds one SDC file for each level, mode and corner, named
``LEVEL_MODE_CORNER.sdc`` (for example ``cluster_func_SS.sdc``). Each file
holds the clocks with their uncertainty, the case analysis of the mode, the
5% OCV derates, the port drivers and loads, the port budgets and the timing
exceptions of the committed constraints. The clocks are propagated, since
the layout is routed. A file sources nothing and reads no variable, so it
loads alone in a timer with the netlist, the SPEF of the same corner, the
kit's cell Liberty of that corner, the fakeram views and, for the cluster,
the tile's Liberty view of that corner. The following commands load the
cluster at SS in OpenSTA.

.. code-block:: tcl

   read_liberty ...                  ;# kit cells at SS and the fakeram views
   read_liberty mttkrp_tile_SS.lib
   read_verilog mttkrp_cluster.v
   link_design mttkrp_cluster
   read_spef SS.spef
   read_sdc cluster_func_SS.sdc

The port budgets count from the clock arrival at the registers (Section
4.3). The committed constraints measure that arrival on the layout while
they are read, with a procedure of the sign-off installation, and refer the
budgets to the register whose arrival is nearest the mean. In the hand-off
files the arrival of that register is written as numbers, the late arrival
for ``-max`` and the early arrival for ``-min``, derates included. An input
delay is the budget plus the arrival, and an output delay is the budget
less the arrival. ``scripts/handoff_sdc.tcl`` measures the arrivals on the
sign-off run's netlist and parasitics at each corner, and ``make handoff``
writes the files after the sign-off. Each file names its run, the digest of
the layout's DEF and the reference registers in its header.

The arrivals are given in the following table. The tile's were measured on
the tile's sign-off run of run 28 and the cluster's on the cluster's
sign-off run of run 29.

.. list-table:: Clock arrival at the reference registers (ps, late / early)
   :header-rows: 1
   :widths: 16 16 23 23 22

   * - Level
     - Clock
     - SS
     - TT
     - FF
   * - tile
     - ``core_clk``
     - 309.106 / 263.839
     - 224.386 / 191.817
     - 178.080 / 152.507
   * - cluster
     - ``core_clk``
     - 537.750 / 465.712
     - 398.376 / 345.925
     - 320.291 / 278.756
   * - cluster
     - ``ring_clk``
     - 235.255 / 206.052
     - 179.797 / 157.677
     - 149.088 / 129.131

The late and early arrivals of the cluster's ``core_clk`` differ by 72.0 ps
at SS (run 29). Written as their mean, the arrival of release 1.0 moved the
input port slacks by 15 to 38 ps from the sign-off's (run 17).

In ``scan_shift`` every clock gate's test enable is held at 1. OpenSTA then
drops the kit's clock gate arc from ``CLK`` to ``GCLK`` on a falling edge,
whose condition is ``(ENA) + (!ENA * SE)``, and leaves every register behind
a gate untimed. ``scan_shift`` must therefore be timed with that condition
removed from the sequential libraries, as the sign-off does.

``make check-handoff-sdc`` loads each mode's file at SS and FF in a fresh
timer with the hand-off views alone, times every port line of the sign-off
run (setup at SS, hold at SS and FF) and fails on a difference over 2 ps.
The SPEF of the hand-off is extracted as the sign-off extracts it. On the
tile of run 28 and the cluster of run 29 the check passes at both levels,
in both modes and at both corners, and the largest difference that it
prints is 0.00 ps. It also fails both of its bad inputs, the tile's SS file
with one arrival 20 ps late and the committed tile constraints.

=====================
3 Outline and pins
=====================

3.1 Outline and orientation
---------------------------

The tiles sit in three rows of two on either side of a spine 60.37 um wide
(x 189.05 to 249.43 um). The channel between the south and middle tile rows
runs from y 138.89 to 150.72 um and carries the ring. The cluster is
designed and analysed in the R0 orientation. An MY copy swaps the ring
edges and can serve a row in which the ring runs west, with the placement
of Section 8.2. Other orientations move the channel ports off the south
edge and are not supported.

3.2 Pin map
-----------

Every signal pin lies on the south, west or east edge, and the north edge
has none. Pins on the south edge use the vertical layers M5 and M7, and pins
on the west and east edges the horizontal layers M4 and M6. The pin groups
of the release 1.4 hand-off LEF (run 29) are given in the following table,
with the span of the pin centres along the edge from the south-west corner
(x on the south edge, y on the west and east edges). The fix stage moved no
pin. The pin section of run 29's DEF is identical to that of the ECO
database, from which run 28's cluster was also finished.

.. generated by scripts/pin_map.py: begin

.. list-table:: Signal pins by edge
   :header-rows: 1
   :widths: 10 42 8 12 14 14

   * - Edge
     - Ports
     - Pins
     - Layers
     - From (um)
     - To (um)
   * - south
     - ``core_rst_n``
     - 1
     - M5
     - 190.09
     - 190.09
   * - south
     - ``scan_in``
     - 61
     - M5, M7
     - 190.10
     - 248.41
   * - south
     - ``ch_wr_valid``, ``ch_wr_data``
     - 257
     - M5, M7
     - 190.80
     - 215.31
   * - south
     - ``scan_out``
     - 61
     - M5, M7
     - 191.31
     - 247.76
   * - south
     - ``ch_req_valid``, ``ch_req_write``, ``ch_req_addr``
     - 30
     - M5, M7
     - 213.04
     - 216.30
   * - south
     - ``ch_req_credit``, ``ch_wr_credit``
     - 2
     - M5, M7
     - 214.67
     - 214.67
   * - south
     - ``ch_link_up``
     - 1
     - M5
     - 215.10
     - 215.10
   * - south
     - ``ch_rd_valid``, ``ch_rd_data``
     - 257
     - M5, M7
     - 216.92
     - 245.72
   * - south
     - ``ch_rd_credit``
     - 1
     - M5
     - 218.89
     - 218.89
   * - south
     - ``core_clk``
     - 1
     - M5
     - 219.23
     - 219.23
   * - south
     - ``scan_en``
     - 1
     - M5
     - 228.20
     - 228.20
   * - west
     - ``ring_rst_n``
     - 1
     - M6
     - 141.97
     - 141.97
   * - west
     - ``ring_in_valid``, ``ring_in_data``, ``ring_in_ready``
     - 66
     - M4, M6
     - 142.57
     - 148.05
   * - west
     - ``ring_clk``
     - 1
     - M6
     - 147.22
     - 147.22
   * - east
     - ``ring_out_valid``, ``ring_out_data``, ``ring_out_ready``
     - 66
     - M4, M6
     - 142.43
     - 150.68

.. generated by scripts/pin_map.py: end

Every south-edge pin lies within the foot of the spine, and ``core_clk`` is
on M5 at the spine's axis (x 219.24 um). The ring groups of both edges lie
in the ring channel at the same height, but the two edges are not mirror
images bit for bit. A bit of ``ring_out_data`` and the same bit of
``ring_in_data`` differ by up to 5.6 um in height, and 32 of the 64 pairs
are on different layers, so the route between neighbours reorders the bits
in the gap between the clusters.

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

The clocks may have any phase. ``ring_clk`` may run at any period up to 16
``core_clk`` periods, so that the ring side samples the core reset stretch
at least four times. The bounds in ring cycles are given at the nominal
clocks.

4.1 Insertion delay
-------------------

The Liberty views give the insertion delay of each clock pin as its minimum
and maximum clock-tree path, the earliest and the latest arrival at a
register of the cluster, tile registers included. The values in the
following table are read from the cluster's views of run 29 for a rising
edge with a transition of 20 ps at the pin. The views give the delay
against the transition, and it grows by up to 30 ps at a transition of
300 ps.

.. list-table:: Clock insertion delay (ps)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - ``core_clk`` min
     - ``core_clk`` max
     - ``ring_clk`` min
     - ``ring_clk`` max
   * - SS
     - 425.1
     - 527.9
     - 203.3
     - 218.1
   * - TT
     - 323.5
     - 398.3
     - 157.4
     - 169.7
   * - FF
     - 264.7
     - 324.0
     - 130.1
     - 142.6

The clock latency reports of the same layout (run 29), which carry the 5%
OCV derate, put the latest ``core_clk`` register at 572.9 ps at SS, in the
spine 34 um north of the keep-out, and the tiles' clock pins from 196.5 ps.
Each tile's own tree then adds 234.1 to 275.1 ps at SS, as the tile's views
of run 28 give it.

4.2 Chip clock tree
-------------------

The port timing of the views counts from the edge at the cluster's clock
pins and includes the insertion delay. On the cluster's views of run 29, at
SS a channel output changes up to 751 ps after the edge at ``core_clk`` into
its 4 fF load (``ch_wr_data[21]``), and a channel input must be held up to
388 ps after it (``ch_req_credit``), for a transition of 20 ps at the clock
and data pins, as ``scripts/view_arcs.py`` reads the SS view. Both figures
are below release 1.2's 779 ps and 421 ps, and the changes were not traced
term by term. A chip tree that delivers one edge to ``core_clk`` and to the
channel controller's registers at the same time therefore fails both setup
and hold. The chip's tree must treat ``core_clk`` as a sink with the
insertion delay of the views and deliver the edge there that much earlier
than at the controller's registers, so that the controller and the cluster's
port registers are clocked together. Skew left between them comes out of the
controller's 270 ps budget (Section 4.3), and jitter must stay within the
20 ps setup and 8 ps hold uncertainty with which the cluster was timed.

``ring_clk`` needs no balancing against the channel. The skew between the
``ring_clk`` pins of neighbouring clusters must stay within the margins of
Section 7.

4.3 Port budgets
----------------

Every channel and ring port is registered next to its pin. The outside
delays that the chip must meet are given in the Batna-MTTKRP Cluster
Specification, Section 14, counted from the mean clock arrival at the
cluster's port registers. The hand-off SDC gives that arrival as numbers
(Section 2.1). The drivers and loads that the timing assumes are given in
the Batna-MTTKRP Interface Specification, Section 1.2.

==========
5 Resets
==========

``core_rst_n`` and ``ring_rst_n`` are active low and asserted
asynchronously. Each is synchronized in its own domain for both assertion
and release, so the chip needs no reset synchronizer in front of the
cluster. After power-up both resets must be applied. A reset must be held
low for at least one cycle of its own clock with the clock running. The
clock must keep running after the release, because each synchronizer
releases its reset on its own clock and the core reset is then stretched on
``core_clk``.

A core reset puts the tiles and the top in reset a few cycles after the
fall and holds ``ch_link_up`` low until well after the release, and the
channel controller must then behave as Section 6.4 gives. Flits for other clusters pass the ring node at full rate throughout, and a
ring access to this cluster is answered with an error response until the
ring side has seen the reset end.

A ring reset takes ``ring_in_ready`` and ``ring_out_valid`` low, so the
upstream cluster holds its flits. It loses only the flits held in the node
and its own access in progress, without a response, and a ring master must
time out and read back before it repeats a write. The job and the channel
run on.

The two resets are independent, and either order is allowed. The cycle
counts from each reset edge to the ports are given in the Batna-MTTKRP
Interface Specification, Section 11, and the outcome at each port in
Section 9.

======================
6 Channel controller
======================

The cluster is designed for the chip's HBM3E channel controller under the
rules below. The protocol is specified in the Batna-MTTKRP Interface
Specification, Section 2, and the derivations of the counts are in the
Batna-MTTKRP Cluster Specification, Section 5.3. The controller must confirm
each rule (Section 12).

6.1 Request rate
----------------

The cluster issues at most one request, read or write, in any two
consecutive cycles, which is the channel's 32 B a cycle at 1.5 GHz. Each
request names one 64-byte burst. The controller cannot stall the cluster,
and it needs no rate limit of its own toward it.

6.2 Read latency and beats
--------------------------

The latency of a read is counted from its request at the cluster's pins to
its first beat at the pins. The cluster takes read beats into a landing
queue of 16 beats and grants the controller one beat for each pulse of its
output ``ch_rd_credit``. The controller must keep the following rules.

- Reads are answered in request order, each with two beats, beat 0 first.
- Every read's latency is at least 150 cycles.
- At most one beat is sent in a cycle, and only while the controller holds
  a read-beat credit, from the cycle after the credit's pulse. Each beat
  uses one credit, and the controller holds the beats for which it has
  none.

Nothing else about the timing of the beats is required. A latency has no
upper bound, a gap may fall between any two beats, those of one read
included, and held reads may be answered back to back, after a refresh for
example. The controller therefore needs no special handling of refresh
toward the cluster. A hold of H cycles costs a job at most about H cycles
plus the catch-up of the held beats, at one beat a cycle when six tiles
are fed and at the fed tiles' rate when fewer are (Batna-MTTKRP Cluster
Specification, Section 15).

The throughput goal rests on two figures that are not rules. The
controller should send a beat within 12 cycles of the credit for it, so
that the 16 entries carry one beat a cycle, and its latency should stay
within 250 cycles, which the 128 request slots cover at the channel rate.
The goal was measured at latencies of 150 to 162 cycles and 238 to 250
cycles in the cluster bench of run 28. A slower controller gives exact
results at a lower rate.

A beat sent without a credit is dropped, ``STATUS.ch_error`` and bit 2 of
``CH_ERRORS`` are set, and the host must reset the core.

6.3 Credits
-----------

The controller grants request slots and write-beat slots by credit pulses,
at most one pulse of each kind a cycle. A read's request slot returns after
its last beat. A write's request slot and both of its write-beat slots
return within 40 cycles of the write's last beat. The cluster grants read
beats the other way. The counts are given in the following table.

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
     - 56 to 63
     - at least 2 (6 + ceil((W_max + 4) / 2))
   * - Read beats, granted by the cluster
     - 16
     - pulsed on 16 consecutive cycles after ``ch_link_up`` rises, then one
       for each beat that leaves the landing queue

Fewer request slots leave the cluster correct but slower. A write request
carries beat 0 in its own cycle and beat 1 in the next. A request credit
pulse beyond 128 slots held is not counted and sets a flag of ``CH_ERRORS``.

6.4 Link-up and core reset
--------------------------

``ch_link_up`` falls 5 cycles after ``core_rst_n`` falls and rises 262
``core_clk`` cycles after ``core_rst_n`` rises, for every length of the
reset, so it is low for at least 258 cycles. When it falls, the controller
drops every request and partial write burst that it has not sent to the
DRAM and every request and write-beat credit it holds for the cluster. It
also discards every accepted read that it has not answered, with the beats
it holds for it, and every read-beat credit it holds. Once ``ch_link_up``
has risen again it must send no beat of a read issued before the fall,
however long that read takes in the DRAM. The cluster ignores beats and
credit pulses while ``ch_link_up`` is low, so beats of such reads may still
arrive in that time. After the rise the controller returns its full credit
counts, and the cluster pulses its 16 read-beat credits from the next
cycle.

6.5 Stopped jobs
----------------

A job has stopped when ``STATUS.busy`` is high and ``READ_BEATS`` reads the
same at the start and end of an interval that the host chooses, longer than
the longest hold that the controller may make (a refresh, for example).
``STATUS.rd_wait`` then tells where the job waits (Batna-MTTKRP Interface
Specification, Section 5.2). The host reads ``STATUS`` at the end of the
interval and acts as the following table gives.

.. list-table:: Reading a stopped job
   :header-rows: 1
   :widths: 24 76

   * - ``STATUS``
     - Meaning and action
   * - ``rd_wait`` = 1
     - A read that the cluster issued still has a beat to come, so the
       cluster waits for the controller. The controller's read queue and
       its read-beat credits show which read it holds.
   * - ``rd_wait`` = 0
     - No read waits for a beat. The stop lies inside the cluster, or the
       controller holds back request or write-beat credits, which its own
       credit counters show.
   * - ``ch_error`` = 1
     - The controller broke a rule of Section 6, whatever ``rd_wait`` reads.

In every case the host then resets the core. The reset clears
``STATUS.rd_wait`` with every read in flight, the controller discards its
reads at the fall of ``ch_link_up`` (Section 6.4), and the host starts the
job again after ``ch_link_up`` has risen. The bit has no timer, so the
interval and any retry count are the host's.

=====================
7 Ring link
=====================

Each ring port is budgeted with 5.5 ns of outside delay against the 10 ns
``ring_clk``, which leaves 4.48 ns inside after the setup uncertainty.
Both ends of a link are clusters, so the budgets alone leave only 1.02 ns
for the route between them and the skew of their clocks. The layout uses far
less than its budget, and the chip should time each link with the Liberty
views of both ends. The worst arcs of each link are given in the following
table, for a transition of 20 ps at the clock and data pins and the 10 fF
load with which the ring outputs were timed, read from the cluster's views
of run 29 by ``scripts/view_arcs.py``.

.. list-table:: Ring link timing (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Link
     - Output, SS max
     - Setup, SS
     - Left at SS
     - Output, FF min
     - Hold, FF
     - Hold margin
   * - ``ring_out_valid`` to ``ring_in_valid``
     - 637.6
     - 867.6
     - 8,475
     - 335.8
     - 3.3
     - 324.5
   * - ``ring_out_data`` to ``ring_in_data``
     - 831.4
     - 388.1
     - 8,760
     - 315.9
     - 39.0
     - 269.0
   * - ``ring_in_ready`` to ``ring_out_ready``
     - 709.4
     - 774.0
     - 8,497
     - 373.1
     - 20.5
     - 344.7

The time left at SS is the 10 ns period less the two arcs and the 20 ps
setup uncertainty. It must hold the route between the clusters and any lag
of the sending cluster's ``ring_clk`` behind the receiving one's. The hold
margin at FF, after the 8 ps hold uncertainty, is the most by which the
receiving cluster's ``ring_clk`` may lag the sending one's with a route of
no delay. Note that ``ring_in_data`` pins present up to 17 fF, which the
driver of the link must carry besides its route.

==============================
8 Supplies and keep-out
==============================

8.1 Supply pins
---------------

The cluster has one supply pair, VDD at 0.7 V and VSS. The LEF gives each
rail as its M9 straps, which run from y 1.07 to 437.41 um, and its M8
straps, which run from x 1.08 to 437.40 um. Both widths are 1.6 um. Every
bump row has three M8 straps of its rail, 3.8 um apart. The pins are given
in the following table.

.. list-table:: Supply pins
   :header-rows: 1
   :widths: 12 10 14 34 30

   * - Net
     - Layer
     - Straps
     - Strap centres (um)
     - Pitch (um)
   * - VDD
     - M9
     - 9
     - x = 25.28 to 425.28
     - 50
   * - VDD
     - M8
     - 27
     - y = 25.28 + 50j and 3.8 um either side, j = 0 to 8
     - 50 a bundle
   * - VSS
     - M9
     - 8
     - x = 50.28 to 400.28
     - 50
   * - VSS
     - M8
     - 24
     - y = 50.28 + 50j and 3.8 um either side, j = 0 to 7
     - 50 a bundle

8.2 Bumps and placement
-----------------------

Each rail has its own bump array at a 50 um pitch, and the two arrays are
offset by 25 um in x and in y (Batna-MTTKRP Cluster Specification, Section
13.1). Over the cluster this gives 81 VDD bumps at (25.28 + 50i,
25.28 + 50j) um for i and j from 0 to 8, and 64 VSS bumps at (50.28 + 50i,
50.28 + 50j) um for i and j from 0 to 7. Each 16 um pad sits on its rail's
M9 strap, and the IR analysis feeds each bump at five points 4 um apart
along the strap under the pad.

The IR analysis holds only for bumps at these positions. An R0 copy must
therefore be placed with its origin 25.28 um west and 25.28 um south of a
VDD bump, so the pitch between copies is a multiple of 50 um. At 450 um it
leaves a gap of 11.52 um between neighbouring outlines, in which the ring
links are routed. An MY copy has its VDD straps at x = 13.2 + 50n um from
its origin, so its origin must lie 13.2 um west and 25.28 um south of a VDD
bump. A copy at any other offset needs its own IR analysis.

8.3 IR budget
-------------

The limit of 3% static drop per rail at 1.25 times full-load power is used
up inside the cluster, from the bumps down, and is split between the cluster
and the tiles as given in the Batna-MTTKRP Cluster Specification, Section
13.2. Drop in the package and the bumps is outside this budget.

8.4 Keep-out and corridor
-------------------------

A 30 x 30 um keep-out for the chip's thermal sensor and process monitor is
centred on the spine's axis at (219.24, 292.34) um, 146.1 um below the
north edge. The sensor and monitor are placed inside it, and their wiring
leaves through a corridor to the west edge of the cluster. Both are given in
the following table, in the cluster's own coordinates.

.. list-table:: Keep-out and corridor
   :header-rows: 1
   :widths: 18 34 18 30

   * - Area
     - Box (um)
     - Open layers
     - Crossed by
   * - Keep-out
     - (204.24, 277.34) to (234.24, 307.34)
     - M1 to M7
     - supply pins: VDD on M8 (y 279.08 um) and M9 (x 225.28 um), VSS on
       M8 (y 296.48, 300.28 and 304.08 um)
   * - Corridor
     - (0, 289.32) to (204.24, 292.02)
     - M4, M6
     - cluster wires and straps on M5 and M7

The cluster has no cell within 1 um of the keep-out, and no cell, wire or
via on M1 to M7 inside it. Inside the corridor it has no row and no metal on
M4 and M6. The corridor holds 28 M4 tracks and 21 M6 tracks at twice the
minimum pitch (96 and 128 nm), 49 signals in all, against the
specification's 32. The chip may route the signal wires of the sensor
and the monitor on M4 and M6 in the corridor, and place and route anything
below M8 inside the keep-out. A wire keeps its layer along the corridor,
because the cluster's own wires and straps cross it on M5 and M7.

The sensor and the monitor take their supply from the cluster's pins over
the keep-out. Both rails cross it on M8, and VDD also on M9, as the table
above gives, and the LEF has no obstruction on any layer inside it. The
chip joins a supply strap of its own on M7 to the M8 pin of the same net
with V7 vias where the two cross.

``make sensor-trial`` checks the keep-out and the corridor at the chip
level. It places the cluster from its hand-off LEF and a 30 x 30 um
stand-in with 32 signal pins in the keep-out, routes the signals to the
west edge and joins the stand-in's M7 straps to the M8 pins. It fails if a
signal is left unrouted, if a routed signal leaves the corridor rows, or on
any marker from the router. On the hand-off LEF of run 29 it routed all
32 signals inside the corridor rows and joined the supply with 2 VDD and 6
VSS via arrays, with no marker from the router.

The hand-off LEF closes M4 and M6 over the whole outline but the corridor,
the keep-out and the pins, since a chip router must keep the sensor's
wires in the corridor. With those layers drawn from the layout alone, as
on the other layers, the LEF was open just south of the corridor, on M4
from the west edge to x 167 um and on M6 to x 173 um, where the cluster has
no metal. On that LEF of runs 28 and 29 the global router gave two signals
(``sensor_io[0]`` and ``sensor_io[17]``) routing cells there, and the
detailed router took them up to 0.54 um south of the corridor.

The pads of one VDD bump (225.28, 275.28) and one VSS bump (200.28, 300.28)
overlap the keep-out in plan and connect on M9 only. The LEF shows the
openings. Its obstructions on M1 to M9 are drawn from the GDS on a 0.5 um
grid, M4 and M6 closed as above, with the pins kept clear by one routing
pitch, so every metal of the layout lies under an obstruction or a pin. The M8 and M9 straps are the
supply pins. The openings and the corridor come from the layout of run 15,
and the supply pins from that of run 22.

=========
9 Scan
=========

Scan is full scan over 61 chains, which the tester drives through
``scan_in`` and ``scan_out`` on the south edge. ``scan_en`` high selects
shift and opens every clock gate, and both clocks then run at 10 ns. Capture
cycles are timed as ``func``. The chain map and rules are given in the
Batna-MTTKRP Interface Specification, Section 1.1, and the Batna-MTTKRP
Cluster Specification, Section 11. The lengths of the chains as stitched in
the layout are given in the following table.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 14 14 30 22 20

   * - Chains
     - Clock
     - Owner
     - Flops a chain
     - Flops in all
   * - 0 to 47
     - ``core_clk``
     - tile t, chain c at 8t + c
     - 1,147 or 1,148
     - 55,074
   * - 48 to 59
     - ``core_clk``
     - top
     - 1,758 or 1,759
     - 21,100
   * - 60
     - ``ring_clk``
     - ring node
     - 292
     - 292

The longest chains are the top's twelve core chains at up to 1,759 flops,
within the limit of 2,000, and the shortest is the ring node's chain at 292.
A load or unload therefore takes 1,759 shift cycles, 17.59 us at the 10 ns
shift period. The chain lengths are those of the release 1.4 layouts (runs
28 and 29, own scan check). The tester must leave at least one shift period between a change of
``scan_en`` and the next clock edge, because neither mode times that
change. The contents of the SRAMs are not defined after a shift.

===========
10 Power
===========

Power is the standard-cell power of the cluster at the typical corner (TT,
0.70 V, 25 C), from testbench activity on the final netlists with the
layout's extracted parasitics. It is measured in the three workloads of the
Batna-MTTKRP Cluster Specification, Section 15: full load, which is the
sustained run, partial load with tiles 0 and 1 fed, and idle with ring
traffic only. The tiles' share is that of their six copies, and the top's
is the rest. Idle power must be at most 15% and partial-load power at most
45% of full load. SRAM power is not included. The IR analysis takes the
macros at the estimates of the Batna-MTTKRP Cluster Specification, Section
13.3.

The power of each workload on the layouts of runs 28 and 29 (release 1.4)
is given in the following table.

.. list-table:: Standard-cell power at TT
   :header-rows: 1
   :widths: 28 16 12 12 16 16

   * - Workload
     - Standard-cell power (mW)
     - Tiles (mW)
     - Top (mW)
     - Ratio to full load
     - Budget
   * - Full load
     - 162.2
     - 132.8
     - 29.3
     - 100%
     - reference
   * - Partial load (two tiles fed)
     - 69.1
     - 45.3
     - 23.7
     - 42.6%
     - at most 45%
   * - Idle (ring traffic only)
     - 2.8
     - 1.1
     - 1.8
     - 1.7%
     - at most 15%

The macros' typical-only Liberty adds 55.7 mW at full load. The sign-off's
own estimate of full-load power, 226.0 mW (run 29), comes from its own run of the
bench without cell delays and includes the A-partial macros' surcharge, and
the IR analysis draws its currents from it. The static drop at full load is
at most 1.490% on VDD and 1.598% on VSS from the bumps to the tile pins and
the top's cells (run 29), and a tile adds at most 0.389% and 0.356% from
its pins to its cells (run 28). The sums, 1.88% on VDD and 1.95% on VSS,
are 2.35% and 2.44% at 1.25 times full load, against 3%.

================
11 Spare cells
================

Both levels carry islands of spare cells, so that a functional fix found
after tape-out can be made in the metal layers alone. Each island holds the
cells in the following table, placed together in two rows. Every input of
an island's cells is tied to the island's tie-low cell and every output is
left open.

.. list-table:: Cells of one spare island
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - scan flop with an inverting output and no reset
   * - ``AND2x2_ASAP7_75t_R``
     - 1
     - synchronous reset ahead of a spare flop's D, or a plain AND
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 1 each
     - two-input gates
   * - ``NAND3x1_ASAP7_75t_R``, ``NOR3x1_ASAP7_75t_R``
     - 1 each
     - three-input gates
   * - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``,
       ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 1 each
     - complex gates
   * - ``INVx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
     - 1 each
     - inversion, and a driver for a moved or split net
   * - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - constant 1 for a fix, output open
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - ties every input of the island

11.1 Islands
------------

The islands of each level are summarised in the following table, from the
tile of run 28 and the cluster of run 29. The last column is the distance
from the farthest placed cell to the centre of its nearest island, against
the 50 um of the Batna-MTTKRP Cluster Specification, Section 12.6. At the
cluster 32 islands lie in the spine and 13 in the channels between the tile
rows. The tiles are hard blocks with islands of their own.

.. list-table:: Spare islands by level
   :header-rows: 1
   :widths: 16 14 16 22 32

   * - Level
     - Islands
     - Spare cells
     - Share of placed cells
     - Farthest cell from an island
   * - tile
     - 31
     - 465
     - 1.13% of 41,267
     - 24.2 um
   * - cluster top
     - 45
     - 675
     - 1.01% of 66,948
     - 36.7 um

Each island is listed in the tables below with its centre in the level's
own coordinates, the distance to its farthest placed cell, and the nearest
leaf clock net of each clock with the clock gate behind it and its
distance. The tables are generated from the final layouts by
``scripts/spare_islands.py LEVEL --rst``.

.. include:: spare_islands_tile.rst

.. include:: spare_islands_cluster.rst

``make check-spares`` lists every island of a level from its final DEF in
``build/LEVEL/final/reports/spare_islands.rpt``, with its centre, its cells
by type, and the nearest leaf clock net of each clock with the clock gate
behind which that net lies. It also fails if a placed cell lies beyond the
limit, if an island lacks a cell of its mix, or if a spare has an input
that is not tied or an output that drives anything. A spare that the
level's metal fix lists must instead be driven on every input and read on
its output, and the list names the cells used and what each island has
left.

The layout flow creates the islands in the placement stage, after the scan
chains are stitched and the timing-driven global placement has run, and
legalizes them with the design's cells. An island goes to the cell nearest
the centre of each square of 30 um (tile) or 40 um (cluster) that holds at
least 50 placed cells, and another to any cell or port still more than
40 um from every island, since port registers and buffers are moved to
their pins later. The spare gates and ties carry dont_touch, so that design
repair, timing repair and the ECO stage neither size, buffer nor remove
them. The spare flops carry none, because the clock tree builder stops on
a flop with dont_touch, and they have no timing path that repair could act
on. The island list confirms on the final layout that every island still
holds its whole mix.

The project's own checks count the spare cells apart from the design's
cells. The SLVT share, the share of gated flops, the scan chains and the
utilization leave out every cell named with the prefix ``spare_`` whose
outputs reach nothing but other spares. The cell counts in the layout
stages' reports include them. The routed netlist is proved equal to the
synthesized one with the unused spare cells taken off.

11.2 Clocks of the spare flops
------------------------------

The clock, D, scan input and scan enable of each spare flop are tied low,
so the flop is not on the clock tree and not on a scan chain. A spare flop
on the tree would toggle its clock pin every cycle for nothing, count as an
ungated flop, and fix the clock and gate of the later fix in advance. A fix
at the cluster top can need ``core_clk`` behind any of its gates, or
``ring_clk``. The metal fix therefore connects the flop's clock pin to the
leaf clock net of the wanted clock and gate nearest the island, as the
island list names it. That adds one clock pin to an existing leaf, and the
timing of the patched layout must confirm the leaf's skew and slew.

The spare flop's only output is ``QN``, the inverse of the value captured
from D. No scan flop of ASAP7 has a reset, so a reset is made on D as in
the design, with the synchronized active-low reset. A bit that must read 0
at ``QN`` after reset takes D = NAND2(d, rst_n), with ``d`` the true data,
and one that must read 1 takes D = NOR2(d, NOT rst_n) or D = AND2(NOT d,
rst_n). A reset on D is captured only if the flop's clock pulses during the
reset. The cluster, tile and unit clock gates are open during reset, but a
gate that follows a register group's own enable is not, so a fix on such a
group also forces that gate's enable during reset (EN' = NAND2(NOT EN,
rst_n)), or connects the spare flop to a leaf behind the unit gates only.
The four-state reset simulation of the patched netlist confirms the value.

A spare flop that is used joins the scan chain of its clock: its scan enable
goes to the nearest ``scan_en`` net and its scan input and output are
spliced between two flops of one chain of the same clock, which lengthens
that chain by one (the longest cluster chain holds 1,759 flops of the 2,000
allowed). A used flop left off the chains is unknown in every capture
cycle, and where it drives a clock-gate enable it blanks every flop behind
that gate.

11.3 A metal fix
----------------

A metal fix is made on a signed-off routed layout with spare cells and new
wires alone. Release 1.3 made revision 2 (``STATUS.rd_wait`` and the ``ID``
revision) this way on release 1.2's cluster layout, with 11 spare gates of
islands 22, 07 and 06 and one moved input on each of three design cells.
Release 1.4 changes the RTL of the tile's drain as well as the top's
read-beat credits and tile counters, and both levels are laid out from the
RTL again. Every island is whole in the tile of run 28 and in the cluster
of run 29.

The metal-only stage of release 1.3 stays in ``flow/cluster/metal_only/``,
outside the build, with ``scripts/metal_nets.py``, ``scripts/metal_paths.tcl``
and ``scripts/metal_fix_list.py``. It runs at commit 2ea0585, whose flow
builds release 1.2's layout from the release 1.2 RTL files then kept in
``base/``. The stage holds two items.

- The checksum of the filled layout's DEF. The stage stops when the base
  layout differs from the one that the fix was worked out on.
- The connections, each an instance, a pin and a net. The pin is taken off
  its net and joined to the named one, which is created if the layout lacks
  it. A spare's pins are released from dont_touch for the change.

The stage then removes the wires of every net whose pins changed, routes
those nets with the incremental global route and the detailed router, and
stops if the cell count changed. No step sizes, buffers, moves or removes
a cell, and fill and taps stay as they are.

A fix on a later release takes these steps.

1. Change the RTL and the specifications. Keep the release's copies of the
   changed RTL files, from which the layout stages rebuild the release's
   layout exactly, and place the metal-only stage behind the fill as in
   commit 2ea0585.
2. Find the nets of the filled layout's netlist that carry the signals the
   fix needs, and the islands near them (Section 11.1). Each change should
   enter a gate input with slack, so that the late paths through that gate
   keep their cells and wires. A spare 20 um away costs about 80 ps on a
   path that must detour to it.
3. Write the connections and the checksum, build the final layout, and read
   the rerouted nets and the paths through each rewired pin.
4. List the spares used and each design cell whose input moved as
   exceptions of a frozen check against the filled layout, covering base
   layers, placement, pins, pin order, outline, ports, clock tree, the
   netlist, and M8 and M9. Prove the routed netlist equal to the netlist of
   the new RTL, with the wired spares kept in the proof, and run the whole
   sign-off.

A fix that needs more cells than the nearby islands hold, or a new clock
domain, is no metal fix, and is made from the RTL.

==============
12 Open items
==============

The items below are open for integration.

.. list-table:: Open items
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Status
   * - Bump grid
     - the placement of Section 8.2 follows the cluster's own bump plan and
       is to be checked against the chip's bump grid
   * - SRAM layout
     - the GDS has none inside the macro outlines
   * - Current of the sensor and monitor
     - the IR analysis draws no current inside the keep-out, because the
       sensor's and the monitor's supply currents are not known. The chip
       must give them so that the cluster's drop can be checked with that
       load on the M8 straps over the keep-out
   * - Channel controller rules
     - the controller must confirm the request order, the 150-cycle minimum
       latency and the read-beat credits of Section 6.2, the 40-cycle write
       turnaround of Section 6.3, and that it sends no beat of a read
       issued before a fall of ``ch_link_up`` after the rise (Section 6.4)
