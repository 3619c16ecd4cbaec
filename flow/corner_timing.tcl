source [file join [file dirname [info script]] timing.tcl]

# one corner and one sign-off mode a session, on the extracted wires of the final database, so that
# the port reference pins and the corner's delays are picked as sign-off picks them
set corner $::env(CORNER)
set mode $::env(MODE)
define_mode_scenes [list $mode] [list $corner]
read_db $::env(LAYOUT_DIR)/7_eco.odb
read_spef $::env(LAYOUT_DIR)/7_eco.spef
set ::clock_tree_built 1
read_mode_constraints [list $mode]

report_slack_summary $::env(TIMING_REPORT)

# clock arrival at registers and macros, as sign-off's single-corner timing sees it
if {[info exists ::env(CLOCK_REPORT)]} {
  report_clock_tree $::env(CLOCK_REPORT)
}
