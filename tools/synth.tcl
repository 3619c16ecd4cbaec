set result_dir $::env(SYNTH_DIR)
set top $::env(DESIGN_TOP)

# libraries
# the list holds the slow corner's LVT libraries ahead of SLVT, so a register or clock buffer that
# both flavors offer is taken in LVT, and the macros last, since the first library sets the units.
foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# cells kept out
# DFFHQx4 and the falling-edge flops with a Q output have no scan flop of the same polarity, the
# scan stage puts in the SDF cells itself, the design holds no latch, and the fractional sizes are
# those that the kit's placement and routing leave out. Flops and clock gates stay LVT.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFL* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# settings
set_thread_count 4
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# port registers stay on the ungated clock, so that their clock arrives with the tree's mean
set_clock_gating -auto -cells ICGx1_ASAP7_75t_L -except {u_pixel_in.* u_result_out.select_* u_result_out.output_* u_result_out.read_slot u_ahb_regs.*}

# design
read_slang -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort high -stages $result_dir/stages
write_netlist $result_dir/$top.v

# reports
report_results > $result_dir/results.txt
report_cell_usage -flat > $result_dir/cell_usage.txt
report_estimate -path_count 4 > $result_dir/estimate.txt
report_checks -path_count 10 > $result_dir/paths.txt
report_checks -path_count 200 -format end > $result_dir/endpoints.txt

# cell counts
# registers, clock gates and macros carry the unit in their flat names (u_unit.name), so they are
# counted by unit; gates that synthesis made carry none and are counted for the block only.
set counts [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
  if {[get_property $cell is_memory]} {
    set kind macros
  } elseif {[string match ICG* $master]} {
    set kind clock_gates
  } elseif {[string match DFF* $master] || [string match SDF* $master]} {
    set kind flops
  } elseif {[get_property $cell is_buffer]} {
    set kind buffers
  } elseif {[string match TIE* $master]} {
    set kind ties
  } else {
    set kind gates
  }
  dict incr counts "$unit $kind"
  dict incr counts "block $kind"
  if {$kind ne "macros"} {
    dict incr counts "block cells"
    if {[string match *_ASAP7_75t_SL $master]} {
      dict incr counts "block slvt"
    }
  }
}

proc count {unit kind} {
  expr {[dict exists $::counts "$unit $kind"] ? [dict get $::counts "$unit $kind"] : 0}
}

set report [open $result_dir/units.txt w]
puts $report [format "%-24s %8s %8s %8s" unit flops clock_gates macros]
foreach unit [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]] {
  if {$unit ni {block top}} {
    puts $report [format "%-24s %8d %8d %8d" $unit [count $unit flops] [count $unit clock_gates] [count $unit macros]]
  }
}
puts $report [format "%-24s %8d %8d %8d" top [count top flops] [count top clock_gates] [count top macros]]
puts $report ""
set total [count block cells]
foreach kind {cells gates flops clock_gates buffers ties macros} {
  puts $report [format "%-40s %8d" "block $kind" [count block $kind]]
}
puts $report [format "%-40s %8d" "logic cells (buffers and ties aside)" [expr {$total - [count block buffers] - [count block ties]}]]
puts $report [format "%-40s %7.1f%%" "slvt share of standard cells" [expr {100.0 * [count block slvt] / $total}]]
close $report
