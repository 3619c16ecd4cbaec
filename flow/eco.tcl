source [file join [file dirname [info script]] timing.tcl]

# routed design with its extracted wires at both corners
read_corner_libraries {SS FF}
read_db $::env(LAYOUT_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
foreach corner {SS FF} {
  read_spef -corner $corner $::env(LAYOUT_DIR)/6_final.spef
}
if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
  source $::env(ECO_HOOK)
}

set block [ord::get_db_block]
set report_dir $::env(LAYOUT_DIR)
report_slack_summary $report_dir/7_eco_before.rpt

# Pins of each signal net, with their cells' masters and places, so that the nets that the repair
# touches lose their wires and are routed again.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set signature {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend signature [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $signature]
  }
  return $pins
}

# repair of the last violations
set failing [llength [find_timing_paths -path_delay min_max -group_path_count 1 -slack_max 0]]
if {$failing > 0} {
  set pins_before [net_pins $block]
  set cells_before [llength [$block getInsts]]
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement

  set rerouted 0
  dict for {name pins} [net_pins $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt
  filler_placement {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
  global_connect
  check_placement
  puts "repair changed [expr {[llength [$block getInsts]] - $cells_before}] cells in number, wires of $rerouted nets removed"
  detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1
} else {
  puts "no setup or hold violation at either corner, the routed design is kept as it is"
}

# final database, written before extraction
write_db $report_dir/7_eco.odb
write_def $report_dir/7_eco.def
write_sdc $report_dir/7_eco.sdc

# reports on extracted wires
# Extraction goes on past shorts and opens, so that a route with violations left still gets
# its timing; the router's count is the judge of those.
if {$failing > 0} {
  set drc_file [open $report_dir/7_eco_drc.rpt]
  puts "router violations left: [regexp -all -line {^violation type} [read $drc_file]]"
  close $drc_file
}
check_antennas -report_file $report_dir/7_eco_antennas.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $report_dir/7_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $report_dir/7_eco.spef
}
report_design_area
report_clock_slew $report_dir/7_eco_clock_slew.rpt
report_slack_summary $report_dir/7_eco_timing.rpt
report_clock_skew -setup > $report_dir/7_eco_skew.rpt
report_clock_skew -hold >> $report_dir/7_eco_skew.rpt
report_clock_latency >> $report_dir/7_eco_skew.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $report_dir/7_eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 >> $report_dir/7_eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_eco_electrical.rpt
