source [file join [file dirname [info script]] timing.tcl]

# one corner a session
# With several corners loaded, a timing view takes clock-to-output times from the slow corner.
# The constraints are those of the routed design without set_driving_cell, which would otherwise
# count the clock port's driver into every arc of the view.
set corner $::env(CORNER)
set final_dir $::env(FINAL_DIR)
read_corner_libraries [list $corner]
read_db $::env(LAYOUT_DIR)/7_eco.odb
read_sdc $::env(MODEL_SDC)
if {[info exists ::env(FINISH_HOOK)] && $::env(FINISH_HOOK) ne ""} {
  source $::env(FINISH_HOOK)
}

# parasitics and timing view
# Extraction goes on past shorts and opens, which the routing reports count, so that a layout
# with violations left still gets its views.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $final_dir/fvp_$corner.spef
read_spef $final_dir/fvp_$corner.spef
write_timing_model -library_name fvp_$corner -cell_name fvp $final_dir/fvp_$corner.lib
report_clock_slew $final_dir/fvp_${corner}_clock_slew.rpt

# abstract and netlist, written once with the typical view
# The netlist leaves out the taps, fillers and decap cells, which have no logic.
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $final_dir/fvp.lef
  set physical_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_masters $final_dir/fvp.v
}
