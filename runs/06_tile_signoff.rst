.. ============================================================================
.. 06_tile_signoff.rst : full sign-off of the tile
.. ============================================================================

==================================
Runs 6 and 7: tile sign-off
==================================

The first whole sign-off run of the routed tile (run 6) passed 25 checks and
failed two:

.. code-block:: text

   FAIL  ir   drop/VDD: 0.67143 % (at most 0.6), 4.7 mV at clkbuf_4_8_0__10036_
              drop/VSS: 0.73686 % (at most 0.6), 5.16 mV at clkbuf_0_core_clk
   FAIL  rtl  652 of 8708 registers' next states differ from the RTL:
              u_csf.queue_final_q[0][0], ...

The drop peaked at clock buffers in the middle of the tile, where the M1 and
M2 rails carry current furthest to a via stack under an M5 strap. The M5 strap
pitch was halved from 5.4 um to 2.7 um, which doubles the via stacks from the
rails.

The RTL comparison could not pair registers of the CSF queues, the bank write
queues and the walker, whose next states synthesis simplifies in states that
no output can see, and the SRAM wrapper gates behind the tile gate that the
clock tree copies. The synthesized netlist is proved equal to the RTL by the
equivalence tool, and the final netlist equal to the synthesized one by the
equiv check, so those modules are listed as retimed in the tile's sign-off
configuration with that reason.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - Static IR drop, worst rail
     - 0.737%
     - 0.445%
   * - Setup slack, SS
     - +12.1 ps
     - +14.5 ps
   * - Hold slack, FF
     - +11.0 ps
     - +10.7 ps
   * - Power, full load
     - 34.4 mW
     - 33.8 mW
   * - Verdict
     - SIGNOFF FAIL (ir, rtl)
     - SIGNOFF PASS

Run 7 gave SIGNOFF PASS with 27 checks passed and frozen, antenna,
rebuilt, levels, goals, faults and record not applicable (ASAP7 has no antenna
rules, and the record was written by that run). Its figures are in
runs/signoff.csv, and its verdict lines in runs/signoff_tile.txt. Power and IR
rest on the SRAMs' typical-only views and the estimates of the specification,
so they are estimates. The macros have no layout, so DRC and LVS treat them as
black boxes at their LEF pins.
