source [file join [file dirname [info script]] timing.tcl]

# design in every mode at the slow and the fast corner, clocks as built
set modes $::env(LAYOUT_MODES)
define_mode_scenes $modes {SS FF}
read_db $::env(LAYOUT_DIR)/5_cts.odb
set ::clock_tree_built 1
read_mode_constraints $modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
}

set block [ord::get_db_block]
set report_dir $::env(LAYOUT_DIR)

# macro pin edges reached on M4 alone
# The macros' M4 pins stand 24 nm from their own M4 supply stripes, and the first M5 track lies just
# inside the pin edge. A via dropped from that track puts M4 metal on the stripes, so M5 is
# blocked along the inner 0.1 um of each pin edge and the pins are entered from outside.
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round(0.1 * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_x {}
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      lappend pin_x $x
      lappend pin_y $y
    }
  }
  set y1 [expr {[tcl::mathfunc::min {*}$pin_y] - $strip}]
  set y2 [expr {[tcl::mathfunc::max {*}$pin_y] + $strip}]
  if {[tcl::mathfunc::min {*}$pin_x] - [$box xMin] < [$box xMax] - [tcl::mathfunc::max {*}$pin_x]} {
    odb::dbObstruction_create $block $m5 [$box xMin] $y1 [expr {[$box xMin] + $strip}] $y2
  } else {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $strip}] $y1 [$box xMax] $y2
  }
}

# global route
# A quarter of every layer is held back for the detailed router's pin access and vias. M8 and M9
# carry only the supply grid.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
utl::teeStringBegin
global_route -verbose -congestion_report_file $report_dir/6_congestion.rpt
set route_log [utl::teeStringEnd]
set overflow_line "global route overflow not reported"
if {[regexp {\nTotal +\d+ +\d+ +([\d.]+)% +\d+ / +\d+ / +(\d+)} $route_log -> usage edges]} {
  set overflow_line "global route usage $usage%, $edges gcell edges over the adjusted capacity"
}
estimate_parasitics -global_routing
report_slack_summary $report_dir/6_global_route_before_repair.rpt

# timing repair on the global routes
repair_design
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin
set cells_after_setup [llength [$block getInsts]]
repair_hold $hold_margin
set cells_after_hold [llength [$block getInsts]]
set repair_line [format "setup repair on global routes added %d cells, hold repair %d" \
  [expr {$cells_after_setup - $cells_before}] [expr {$cells_after_hold - $cells_after_setup}]]
puts $repair_line
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_congestion_repaired.rpt

# antennas
# The kit's LEF states no antenna rules, so this finds nothing unless the LEF changes.
if {[check_antennas -report_file $report_dir/6_antennas_global.rpt] > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $report_dir/6_antennas_repaired.rpt
}

estimate_parasitics -global_routing
report_design_area
report_slack_summary $report_dir/6_global_route.rpt
report_clock_tree $report_dir/6_global_route_clock.rpt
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
# its timing. The router's own count below judges those.
set drc_file [open $report_dir/6_route_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
set antenna_count [check_antennas -report_file $report_dir/6_final_antennas.rpt]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $report_dir/6_final.spef
read_spef $report_dir/6_final.spef
report_layout_summary $report_dir/6_final_summary.rpt [list $overflow_line $repair_line \
  "router violations left $drc_count, antenna violations $antenna_count"]
report_clock_slew $report_dir/6_final_clock_slew.rpt
report_slack_summary $report_dir/6_final_timing.rpt
report_clock_tree $report_dir/6_final_clock.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $report_dir/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 >> $report_dir/6_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt
report_bist_active $report_dir/6_final_bist_active.rpt
