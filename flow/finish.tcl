source [file join [file dirname [info script]] timing.tcl]

# one mode and one corner a session
# With several corners loaded, a timing view takes clock-to-output times from the slow corner.
# The constraints are the hand-off view of the mode and corner without set_driving_cell, which
# would otherwise count the clock port's driver into every arc of the view.
set mode $::env(MODE)
set corner $::env(CORNER)
set final_dir $::env(FINAL_DIR)
set work_dir $::env(VIEW_WORK)
read_corner_libraries [list $corner]
read_db $::env(LAYOUT_DIR)/7_eco.odb
read_sdc $::env(MODEL_SDC)
if {[info exists ::env(FINISH_HOOK)] && $::env(FINISH_HOOK) ne ""} {
  source $::env(FINISH_HOOK)
}

# parasitics and timing view
# Extraction goes on past shorts and opens, which the routing reports count, so that a layout
# with violations left still gets its views. The functional sessions write the hand-off
# parasitics, one file a corner. The view goes to the work folder, since its delay arcs still
# lack the derates.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
set spef $work_dir/fvp_${mode}_$corner.spef
if {$mode eq "func"} {
  set spef $final_dir/fvp_$corner.spef
}
write_spef $spef
read_spef $spef
write_timing_model -library_name fvp_${mode}_$corner -cell_name fvp $::env(MODEL_LIB)
report_clock_slew $work_dir/fvp_${mode}_${corner}_clock_slew.rpt

# minimum period by clock
# The writer's own figure is not what the block needs on every clock (1,082 ps against 945 ps on
# clk_core at SS in release 1.1), so the post-step puts this session's figure in its place.
source [file join [file dirname [info script]] min_period.tcl]
write_min_periods $::env(MODEL_PERIODS)

# abstract and netlist, written once with the typical functional view
# The netlist leaves out the taps, fillers and decap cells, which have no logic.
if {$mode eq "func" && $corner eq "TT"} {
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
