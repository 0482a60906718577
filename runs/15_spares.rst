.. ============================================================================
.. 15_spares.rst : spare-cell islands at both levels
.. ============================================================================

=========================================
Run 18: spare-cell islands at both levels
=========================================

1. Cause
========

Release 1.0 carried no spare cells, so a functional fix found after tape-in
would have needed new base layers. A block handed to the chip carries about
1% of its cells as spares, placed so that a fix in metal finds the gates it
needs close to the logic it changes (Batna-MTTKRP Cluster Specification,
Section 12.6).

2. Fix
======

``flow/common/spares.tcl`` places islands in each level's placement stage,
right after the timing-driven global placement and after scan stitching, so
that no spare joins a chain. An island goes to the placed cell nearest the
centroid of every bin that holds at least 50 cells (30 um bins on the tile,
40 um on the cluster), and then to any cell or port still more than 40 um
from every island. The port pass was added after a trial layout left the
ring output buffers on the cluster's east edge 48.9 um from the nearest
island, because the tree stage moves port registers and buffers to their
pins after placement.

Each island holds 15 cells: two SDFHx1, AND2x2, NAND2x1, NOR2x1, NAND3x1,
NOR3x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, INVx2, BUFx4, a TIEHIx1 left
open for fixes and the TIELOx1 that ties every input of the island, the
flops' clocks included. The gates, the ties and the tie net are marked
don't-touch. The flops are not, since a don't-touch flop stops the tree
builder. A flop gets its clock, and its reset through the island's AND2,
from the metal fix, which connects it to the nearest leaf net of the clock
that the fix needs. The island list names that net for each clock.

The own checks leave out a cell named ``spare_`` whose outputs reach only
other spares (``scripts/netlist.py``), so that a named spare that drives
logic is still counted. The routed netlist is proved against the
synthesized one with the spare cells taken off, since a spare register
left in makes the proof inconclusive (Implementation tool set-up).
``scripts/spare_islands.py`` lists the islands of each final layout and
fails on a cell farther than 50 um from every island, an island with a
cell missing, an input not tied or an output that drives a net. It caught
a fault of the first trial, whose flop clock pins were left open because
the tie loop skipped clock pins.

3. Results
==========

The trial layouts of this run used the release scripts with the islands
added, at four threads, and the tile was signed off whole on its layout
(``signoff run signoff/tile.toml``: SIGNOFF PASS, 29 passed). The cluster
ran the groups placement, routing, structure, equiv, rtl, lvs, grid, slack,
electrical, constrained, clocks, corners, parasitics, sdc and exceptions,
and all passed. No check reported a spare cell as a fault. The following
table gives the figures before and after.

.. list-table:: Release layouts against the trial layouts with spares
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Tile before
     - Tile after
     - Cluster before
     - Cluster after
   * - Islands, spare cells
     - none
     - 32, 480
     - none
     - 39, 585
   * - Spares, share of placed cells
     - none
     - 1.16%
     - none
     - 1.15%
   * - Farthest cell from an island (um)
     - n/a
     - 23.8
     - n/a
     - 41.5
   * - Flow setup at SS (ps)
     - +5.8
     - +19.0
     - +20.5
     - +40.5
   * - Sign-off setup at SS (ps)
     - +11.4
     - +24.3
     - +3.4
     - +31.2
   * - Sign-off hold (ps)
     - +10.1
     - +9.9
     - +11.1
     - +11.7
   * - Router markers
     - 0
     - 0
     - 0
     - 0

The setup gain is placement noise of the changed start, not an effect of the
spares. The tile's SLVT share rose from 9.47% to 13.84%, because the
route stage's sizing swapped more cells (3,635 against 3,186), and the
tile's sign-off power from 33.20 to 33.65 mW. The figures of the release
1.1 layouts, which add the corridor and the port-path changes, are in
``16_release_1_1.rst``.

4. Not checked
==============

- No metal fix was made with the spares, and no router was asked to reach
  one.
- The trial cluster was not run whole at sign-off (drc, power, ir and
  levels were left out); the release 1.1 runs cover it.
- The flops' clock is tied low, so their clock pins are not timed, and a
  fix must close timing on the net it connects.
