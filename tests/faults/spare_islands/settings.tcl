# ============================================================================
# settings.tcl : spare settings of the bad spare-island layout
# ============================================================================
set spare_prefix        spare_
set spare_tie_cell      TIELOx1_ASAP7_75t_R
set spare_mix           {NAND2x1_ASAP7_75t_R 1}
