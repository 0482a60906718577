# ============================================================================
# parasitics.tcl : SPEF of a final layout at one corner
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

# The router's own extraction read the cluster's port nets up to 63 ps away
# from the sign-off's, so the SPEF is extracted by OpenROAD from the final
# DEF, as the sign-off does
set corner $::env(SPEF_CORNER)
load_lefs
read_def $::env(DEF_FILE)

# Cut resistances from the platform's RC settings, which give kilohms
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file

# The platform's rules hold one model, so the corners differ only in the
# libraries that the timer later pairs with each file
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)

set nets [llength [[ord::get_db_block] getNets]]
puts [format "%s %s: %d nets extracted into %s" [[ord::get_db_block] getName] $corner $nets $::env(SPEF_FILE)]
