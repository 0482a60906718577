# ============================================================================
# parasitics.tcl : SPEF of a final layout at one corner
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl

# One corner a session, as for the timing views
set corner $::env(SPEF_CORNER)
load_lefs
load_libraries $corner
read_db $::env(PREVIOUS_DB)

# The platform's rules hold one model, so the corners differ only in the
# libraries that the timer later pairs with each file
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)

set nets [llength [[design_block] getNets]]
puts [format "%s %s: %d nets extracted into %s" [[design_block] getName] $corner $nets $::env(SPEF_FILE)]
