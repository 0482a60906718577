.. ============================================================================
.. 22_metal_fix.rst : revision 2 as a metal-only fix on release 1.2's cluster
.. ============================================================================

=====================================================
Run 26: revision 2 of the cluster as a metal-only fix
=====================================================

1. Change
=========

Revision 2 adds ``STATUS.rd_wait`` (bit 4), high while a read that the
cluster issued still has a beat to come, and reads 2 in ``ID`` bits 7:0
(Batna-MTTKRP Interface Specification, Section 5). In the RTL (c7ca96e)
``ch_if`` drives ``rd_wait`` as the inverse of the tag queue's empty flag,
and ``regs`` places it in ``STATUS``. The read kinds and the stream queue's
depth moved into the package in the same commit, which changes no register.
The tile's synthesized netlist is byte-identical to release 1.2's, so its
layout was not rebuilt (final DEF 851e77ce4a2d9a5cd81aad31614f61e6).

2. Base layout
==============

The cluster is laid out from its base netlist, which is synthesized from the
current sources with release 1.2's copies of the seven changed files from
``base/`` in their place, at a fixed eight threads. The base netlist is
byte-identical to release 1.2's synthesized netlist, and the stages up to the
fill stage rebuild release 1.2's filled layout with a DEF byte-identical to
it (303db48777501bad2c695790965d588f). The final stage checks that checksum
before it changes anything.

3. Fix
======

The connections are listed in ``flow/cluster/metal_fix.tcl``. The nets were
found in the base netlist by their function with ``make metal-nets``
(``scripts/metal_nets.py``), which evaluates every net computed from the
tag queue's pointer flops alone, or from the ring node's address and write
flops alone, against the wanted functions, over all 512 values of the
access flops and 3,000 values of the pointers. No net of the base equals the tag queue's empty flag, but six terms
that flag unequal pointer bits exist, and nets for "address is not 0x00",
"address is not 0x02" and the write flag in both polarities lie beside the
read multiplexer. The fix uses 11 spare gates of islands 22, 07 and 06 and
moves one input of the last gate of read data bits 4, 0 and 1. The
integration notes, Section 11.4, list the cells used and what each island
has left.

Island 22 lies beside the pointer comparators and island 07 20 um north of
the read multiplexer, which sits 170 um south of them. The first tries put
the change at the last gate of bit 4, and the multiplexer's late path from
the ring node's address flops then detoured to the island and back. Their
timing, from the final stage's own extraction, is given in the following
table. Each try took about 15 s of layout.

.. list-table:: Tries for read data bit 4 (flow timer, SS, ps)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Change on bit 4
     - Multiplexer path
     - ``rd_wait`` path
     - Design WNS
   * - filled base, no change
     - +90.4
     - n/a
     - +17.1
   * - OAI22 in island 07 as the last gate, driving the flop
     - -8.4
     - +33.9
     - -8.4
   * - OAI21 and INV on input A2 of the last multiplexer gate, a repeater
       in island 20
     - +62.6
     - -83.9
     - -83.9
   * - AOI21 on input A2, no repeater
     - +51.8
     - +9.8
     - +9.8
   * - NAND2 in island 07 driving the flop
     - +9.8
     - +29.7
     - +9.8
   * - AND2 in island 07 ahead of the last inverter (kept)
     - +11.4
     - +26.4
     - +11.4

The kept form gates the multiplexer's output with a NAND3 of ``rd_wait``,
the STATUS address and the read flag, and the inverter beside the flop
drives it as before. ID bit 0 takes the write flag's input of its last gate
from a NAND2, and bit 1 the input with 140 ps of slack, so neither
multiplexer path gets near the design's worst path.

The stage rerouted the 26 nets whose pins changed in 15 s with 0 router
markers. The sign-off counts 35 rerouted nets, because the detailed router
also moved 9 neighbouring wires. A comparison of the NETS sections of the
filled base and the final DEF finds the same 35, as the following table
lists. No cell was added, removed, moved or resized.

.. list-table:: Nets rerouted by the fix
   :header-rows: 1
   :widths: 30 70

   * - Kind
     - Nets
   * - new nets
     - ``rev2_ptr_equal_a``, ``rev2_ptr_equal_b``, ``rev2_ptr_equal_c``,
       ``rev2_rd_wait``, ``rev2_rd_wait_far``, ``rev2_status_read``,
       ``rev2_status_keep``, ``rev2_rdata_4_n``, ``rev2_id_clear``,
       ``rev2_id_set_n``, ``rev2_id_set``
   * - design nets that gained or lost a pin
     - ``_034097_``, ``_034100_``, ``_034101_``, ``_034103_``,
       ``_034104_``, ``_034106_``, ``_043242_``, ``_043331_``,
       ``_043267_``, ``_031231_``, ``net2804``, ``net9788``
   * - tie nets of the islands used
     - ``spare_06_low``, ``spare_07_low``, ``spare_22_low``
   * - neighbours moved by the router
     - ``_000077_``, ``_021735_``, ``_029562_``, ``_043266_``,
       ``_043529_``, ``net1100``, ``net1404``, ``net1541``, ``net15465``

4. Proofs
=========

``make equiv-final-cluster`` proves the routed netlist equal to the netlist
synthesized from the revision 2 RTL, register by register, with the 11
wired spares kept in it (``tools/drop_spares.py`` now drops only the
unused ones). The sign-off's frozen check compares the final layout with
the filled base layout and passes 13 of 13 items: base layers, placement,
pins, pin order, outline, ports, clock tree, the netlist with its 14 listed
cells, and the wires and vias of M8 and M9. The figures are
``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=35``.

The change routes on M1 to M7, so the configuration freezes M8, M9, V7 and
V8 and not the layers that the change uses. The check compares the layers
that it lists and fails on any change on them, so a list of M1 to M7 fails
on the fix's own wires.

5. Sign-off
===========

The whole sign-off of the cluster ran with ``--record`` on the rewired
layout, with the tile's whole run on its unchanged layout beside it. Both
gave ``SIGNOFF PASS``, the cluster with 30 checks passed and the tile with
29 (excerpts in ``runs/signoff_run26_cluster.txt`` and
``runs/signoff_run26_tile.txt``). The bench passes on the rewired netlist
in the gate-level runs (gatesim, 24 of 24), and the power and IR runs read
the new ``ID`` at gate level. The figures before and after the fix are
given in the following table.

.. list-table:: Cluster sign-off, release 1.2 (run 24) against run 26
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Run 24
     - Run 26
   * - Setup at SS (ps)
     - +21.5
     - +14.6
   * - Hold at FF and at SS (ps)
     - +13.4, +36.6
     - +13.4, +35.9
   * - Static IR, VDD and VSS
     - 1.481%, 1.565%
     - 1.481%, 1.565%
   * - Power at full load (mW)
     - 230.3
     - 230.3
   * - Wire length (um)
     - 920,273
     - 920,702
   * - Placed cells in the top
     - 66,983
     - 66,983
   * - Mutants, whole and control draw
     - 25 of 30, 19 of 20
     - 27 of 30, 19 of 20

The worst setup path now runs from the ring node's address register
``pend_addr[3]`` through the read multiplexer and the AND2 of island 07 to
``core_rdata[4]``. ``make metal-paths`` on run 26's folder gives the worst paths through each
cell of the fix on the sign-off's parasitics, as the following table shows.

.. list-table:: Paths through the fix (sign-off parasitics)
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``rd_wait``, tag queue pointers to ``core_rdata[4]``
     - +37.0
     - +152.4
   * - read data bit 4 through the AND2 of island 07
     - +14.6
     - +101.2
   * - read data bit 0 (``ID``)
     - +106.8
     - +53.9
   * - read data bit 1 (``ID``)
     - +59.8
     - +67.4

6. Not run
==========

The own checks, the hand-off views, the views check, the hand-off SDC
check, the IR maps, the port paths and the SRAM-enable check ran on the
release checkout of run 27, whose layouts are byte-identical to these, and
not on this folder.
