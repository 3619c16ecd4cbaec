source [file join [file dirname [info script]] timing.tcl]

# design in every mode at the slow and the fast corner
set modes $::env(LAYOUT_MODES)
define_mode_scenes $modes {SS FF}
read_db $::env(LAYOUT_DIR)/4_place.odb
read_mode_constraints $modes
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

# scan chains by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]

# port budgets against the built tree
set ::clock_tree_built 1
read_mode_constraints $modes
estimate_parasitics -placement

# macro clock pins
# Each macro clock pin has its own clock gate. The tree builder takes the gate for a register pin,
# early by the delay below it, and drives the macro through one buffer of its own. That buffer is
# taken out and the gate grows until the pin meets the tree's slew, which brings the macro pin 10
# to 20 ps earlier, near the registers' mean or up to 25 ps before it. The pin is not moved later:
# the reads that launch there have the least setup slack of the macro paths at 0.832 ns, while the
# writes, addresses and enables captured there have more, and the 50 ps hold of every macro input
# at FF takes few buffers (the stage's macro timing report gives all three).
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
  ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_gates {}
foreach inst $macros {
  foreach name {clk rclk wclk} {
    set macro_clock [$inst findITerm $name]
    if {$macro_clock eq "NULL"} {
      continue
    }
    set buffer [driver_of $macro_clock]
    if {$buffer ne "NULL" && [string match BUF* [[$buffer getMaster] getName]]} {
      set gate_net [[$buffer findITerm A] getNet]
      set buffer_net [$macro_clock getNet]
      if {[llength [$buffer_net getITerms]] != 2} {
        error "macro clock buffer [$buffer getName] drives more than the macro"
      }
      $macro_clock disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      $macro_clock connect $gate_net
    }
    set gate [driver_of $macro_clock]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "macro clock pin [$inst getName]/$name has no clock gate"
    }
    lappend macro_gates [list $gate "[$inst getName]/$name"]
  }
}
for {set round 0} {$round < [llength $gate_sizes]} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach entry $macro_gates {
    lassign $entry gate macro_pin
    set size [lsearch -exact $gate_sizes [[$gate getMaster] getName]]
    if {[get_property [get_pins $macro_pin] slew_max] > $clock_pin_slew && $size < [llength $gate_sizes] - 1} {
      $gate swapMaster [$db findMaster [lindex $gate_sizes [expr {$size + 1}]]]
      incr resized
    }
  }
  if {$resized == 0} {
    break
  }
}
detailed_placement

set macro_report [open $report_dir/5_cts_macro_clocks.rpt w]
puts $macro_report [format "%-40s %10s %10s %s" "macro clock pin" "arrival" "slew" "gate"]
foreach entry $macro_gates {
  lassign $entry gate macro_pin
  set pin [get_pins $macro_pin]
  puts $macro_report [format "%-40s %10.1f %10.1f %s" $macro_pin [get_property $pin arrival_max_rise] \
    [get_property $pin slew_max] [[$gate getMaster] getName]]
}
close $macro_report

report_clock_tree $report_dir/5_cts_clock.rpt
report_slack_summary $report_dir/5_cts_before_repair.rpt

# timing repair in every mode at both corners
repair_design
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin
set cells_after_setup [llength [$block getInsts]]
repair_hold $hold_margin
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
report_bist_active $report_dir/5_cts_bist_active.rpt
report_macro_clocks $report_dir/5_cts_macro_timing.rpt

write_db $report_dir/5_cts.odb
