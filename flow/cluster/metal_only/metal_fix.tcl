# ============================================================================
# metal_fix.tcl : connections of the cluster's metal-only fix
# ============================================================================

# Revision 2 is wired on release 1.2's routed layout, whose DEF must match
# this checksum. Each line connects a pin to a net, and a net that is not in
# the layout yet is created. The release 1.2 net names come from that
# layout's netlist. Every change enters the register read multiplexer at an
# input with slack, so that the multiplexer's late paths keep their cells
# and wires.
#
# STATUS.rd_wait joins, in island 22 beside the tag queue, the six terms that
# flag unequal pointer bits: _034097_ (bits 4 and 5), _034100_ (bits 1 and 3),
# _034101_ (bit 0), _034103_ (bit 2), _034104_ (bit 7) and _034106_ (bit 6).
# Their NAND3 is rd_wait, high while the queue holds a tag, and the
# island's BUFx4 drives it 170 um south to island 07. There a NOR2 of
# _043242_ (low on an access to address 0x02) flags STATUS, a NAND3 of
# rd_wait, that flag and the read flag (net9788) gives a term that is low
# on reads of STATUS while rd_wait is high, and an AND2 of that term and the
# multiplexer's bit 4 (_043331_) drives input A of the bit's last inverter
# (_066727_) in its place, so that such a read returns bit 4 set.
#
# ID bit 0 is cleared by raising input B1 of its last gate, the write flag
# (net2804), also on a read (net9788 high) of address 0x00 (_031231_ low).
# ID bit 1 is set by clearing input C1 (_043267_) of its last gate on such a
# read, in island 06.
set metal_base_md5      303db48777501bad2c695790965d588f
set metal_connections {
  spare_22_NOR3x1_0   A   _034097_           spare_22_NOR3x1_0   B   _034100_
  spare_22_NOR3x1_0   C   _034101_           spare_22_NOR3x1_0   Y   rev2_ptr_equal_a
  spare_22_NOR2x1_0   A   _034103_           spare_22_NOR2x1_0   B   _034104_
  spare_22_NOR2x1_0   Y   rev2_ptr_equal_b
  spare_22_INVx2_0    A   _034106_           spare_22_INVx2_0    Y   rev2_ptr_equal_c
  spare_22_NAND3x1_0  A   rev2_ptr_equal_a   spare_22_NAND3x1_0  B   rev2_ptr_equal_b
  spare_22_NAND3x1_0  C   rev2_ptr_equal_c   spare_22_NAND3x1_0  Y   rev2_rd_wait
  spare_22_BUFx4_0    A   rev2_rd_wait       spare_22_BUFx4_0    Y   rev2_rd_wait_far

  spare_07_NOR2x1_0   A   _043242_           spare_07_NOR2x1_0   B   _043242_
  spare_07_NOR2x1_0   Y   rev2_status_read
  spare_07_NAND3x1_0  A   rev2_rd_wait_far   spare_07_NAND3x1_0  B   rev2_status_read
  spare_07_NAND3x1_0  C   net9788            spare_07_NAND3x1_0  Y   rev2_status_keep
  spare_07_AND2x2_0   A   _043331_           spare_07_AND2x2_0   B   rev2_status_keep
  spare_07_AND2x2_0   Y   rev2_rdata_4_n
  _066727_            A   rev2_rdata_4_n

  spare_06_NAND2x1_0  A   net9788            spare_06_NAND2x1_0  B   _031231_
  spare_06_NAND2x1_0  Y   rev2_id_clear
  _066643_            B1  rev2_id_clear

  spare_06_OAI21x1_0  A1  net2804            spare_06_OAI21x1_0  A2  _031231_
  spare_06_OAI21x1_0  B   _043267_           spare_06_OAI21x1_0  Y   rev2_id_set_n
  spare_06_INVx2_0    A   rev2_id_set_n      spare_06_INVx2_0    Y   rev2_id_set
  _066663_            C1  rev2_id_set
}
