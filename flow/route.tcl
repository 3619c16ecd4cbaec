source [file join [file dirname [info script]] timing.tcl]

# design at the slow and the fast corner, clocks as built
read_corner_libraries {SS FF}
read_db $::env(LAYOUT_DIR)/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
}

set block [ord::get_db_block]
set report_dir $::env(LAYOUT_DIR)

# global route
# A quarter of every layer is held back for the detailed router's pin access and vias. M8 and M9
# carry only the supply grid.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -verbose -congestion_report_file $report_dir/6_congestion.rpt
estimate_parasitics -global_routing
report_slack_summary $report_dir/6_global_route_before_repair.rpt

# timing repair on the global routes
repair_design
set cells_before [llength [$block getInsts]]
repair_timing -setup
set cells_after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set cells_after_hold [llength [$block getInsts]]
puts "setup repair added [expr {$cells_after_setup - $cells_before}] cells, hold repair [expr {$cells_after_hold - $cells_after_setup}]"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_congestion_repaired.rpt

# antennas
if {[check_antennas -report_file $report_dir/6_antennas_global.rpt] > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $report_dir/6_antennas_repaired.rpt
}

estimate_parasitics -global_routing
report_design_area
report_slack_summary $report_dir/6_global_route.rpt
report_clock_skew -setup > $report_dir/6_global_route_skew.rpt
report_clock_latency >> $report_dir/6_global_route_skew.rpt
write_db $report_dir/6_global_route.odb

# fillers in every gap, taps kept
# Decap and filler cells go in ahead of the detailed route, which then keeps its wires clear of
# their metal. Placed after it, decap cells can come too close to the wires. Each gap takes the
# threshold flavor of its neighbours.
filler_placement {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement
set row_area 0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + [$row getSiteCount] * [$site getWidth] * [$site getHeight]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
if {$cell_area != $row_area} {
  error "rows not filled: [expr {$row_area - $cell_area}] square database units left empty"
}

# detailed route
detailed_route -output_drc $report_dir/6_route_drc.rpt -verbose 1
if {[info exists ::env(ROUTED_HOOK)] && $::env(ROUTED_HOOK) ne ""} {
  source $::env(ROUTED_HOOK)
}

# final database, written before extraction
write_db $report_dir/6_final.odb
write_def $report_dir/6_final.def

# reports on extracted wires
# Extraction goes on past shorts and opens, so that a route with violations left still gets
# its timing; the router's count below is the judge of those.
set drc_file [open $report_dir/6_route_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
puts "router violations left: $drc_count"
check_antennas -report_file $report_dir/6_final_antennas.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $report_dir/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $report_dir/6_final.spef
}
report_design_area
report_clock_slew $report_dir/6_final_clock_slew.rpt
report_slack_summary $report_dir/6_final_timing.rpt
report_clock_skew -setup > $report_dir/6_final_skew.rpt
report_clock_skew -hold >> $report_dir/6_final_skew.rpt
report_clock_latency >> $report_dir/6_final_skew.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $report_dir/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 >> $report_dir/6_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt
