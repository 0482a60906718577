# ============================================================================
# views.tcl : constraints for a level's timing views
# ============================================================================

# The views are written without the port driving cells, which the timer
# would otherwise fold into every arc of the view
proc read_view_sdc {sdc_file view_sdc_file} {
  set source [open $sdc_file]
  set view [open $view_sdc_file w]
  foreach line [split [read $source] "\n"] {
    if {![string match "*set_driving_cell*" $line]} { puts $view $line }
  }
  close $source
  close $view
  read_sdc $view_sdc_file
}
