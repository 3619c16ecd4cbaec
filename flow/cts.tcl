source [file join [file dirname [info script]] timing.tcl]

# design at the slow and the fast corner
read_corner_libraries {SS FF}
read_db $::env(LAYOUT_DIR)/4_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
# The platform prices clock wires at 51 ohm/um. The tree is routed from M4 up and mostly on M5,
# which has 19, so the tree is sized for M5.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(CTS_HOOK)] && $::env(CTS_HOOK) ne ""} {
  source $::env(CTS_HOOK)
}

set block [ord::get_db_block]
set report_dir $::env(LAYOUT_DIR)

# clock trees
# The tree builder balances the macros' clock pins with the registers' here, so they stay on the
# tree as ordinary sinks: taken off and joined to the built tree afterwards, they came out 20 to
# 100 ps behind the registers.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L -max_slew 45 -max_skew 40

# edges at clock gates
# The tree builder holds only register pins to -max_slew, and its leaf nets into clock gates
# come out slower. Their buffers grow until every clock pin meets the same limit at the slow
# corner, which leaves room under the 60 ps that sign-off allows at the typical corner.
set clock_pin_slew 45
set buffer_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set db [ord::get_db]
for {set round 0} {$round < [llength $buffer_sizes]} {incr round} {
  estimate_parasitics -placement
  set drivers [dict create]
  foreach pin [get_pins -hierarchical * -filter "is_clock == 1 && direction == input"] {
    set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[get_property $pin slew_max] > $clock_pin_slew && [llength $driver_pin] == 1} {
      set driver [get_cells -of_objects $driver_pin]
      dict set drivers [get_full_name $driver] [get_property $driver ref_name]
    }
  }
  set resized 0
  dict for {name master} $drivers {
    set size [lsearch -exact $buffer_sizes $master]
    if {$size >= 0 && $size < [llength $buffer_sizes] - 1} {
      [$block findInst $name] swapMaster [$db findMaster [lindex $buffer_sizes [expr {$size + 1}]]]
      incr resized
    }
  }
  puts "clock pin edges: [dict size $drivers] drivers too weak, $resized made larger"
  if {$resized == 0} {
    break
  }
}
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_tree $report_dir/5_cts_clock.rpt
report_slack_summary $report_dir/5_cts_before_repair.rpt

# timing repair at both corners
repair_design
set cells_before [llength [$block getInsts]]
repair_timing -setup
set cells_after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set cells_after_hold [llength [$block getInsts]]
set repair_line [format "setup repair added %d cells, hold repair %d" \
  [expr {$cells_after_setup - $cells_before}] [expr {$cells_after_hold - $cells_after_setup}]]
puts $repair_line
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_layout_summary $report_dir/5_cts_summary.rpt [list $repair_line]
report_clock_tree $report_dir/5_cts_clock.rpt
report_clock_slew $report_dir/5_cts_clock_slew.rpt
report_slack_summary $report_dir/5_cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $report_dir/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 >> $report_dir/5_cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_cts_electrical.rpt

write_db $report_dir/5_cts.odb
