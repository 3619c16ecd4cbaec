source [file join [file dirname [info script]] timing.tcl]

# design in every mode at the slow corner
set modes $::env(LAYOUT_MODES)
define_mode_scenes $modes {SS}
read_db $::env(LAYOUT_DIR)/3_scan.odb

# constraints
# Every line must find its objects, so a warning while reading stops the stage.
utl::teeStringBegin
read_mode_constraints $modes
if {[string match {*WARNING*} [utl::teeStringEnd]]} {
  error "constraints: warnings while reading the constraints of $modes"
}
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global placement
global_placement -timing_driven -routability_driven -skip_initial_place \
  -density $::env(PLACE_DENSITY)

# a buffer between every signal port and the logic behind it
buffer_ports -inputs -outputs

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

# supplies of the new cells
global_connect
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  error "placement: $unpowered supply pins without a net"
}

# reports
set report_dir $::env(LAYOUT_DIR)
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max

set cell_area 0.0
set flavors [dict create L 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor] && ![string match TAPCELL* [$master getName]]} {
    dict incr flavors $flavor
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set lines [list [format "utilization %.1f%% (cells, taps and macros %.0f um2 of %.0f um2)" \
  [expr {100.0 * $cell_area / $core_area}] $cell_area $core_area]]
lappend lines [format "cells %d without taps: LVT %d, SLVT %d (%.1f%%)" $cells [dict get $flavors L] \
  [dict get $flavors SL] [expr {100.0 * [dict get $flavors SL] / $cells}]]
set summary [open $report_dir/4_place_summary.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
report_slack_summary $report_dir/4_place_timing.rpt

set paths [open $report_dir/4_place_paths.rpt w]
close $paths
foreach mode $modes {
  foreach clock {clk_core hclk} {
    report_checks -path_delay max -scenes ${mode}_SS -path_group $clock -group_path_count 10 \
      -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 >> $report_dir/4_place_paths.rpt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_place_electrical.rpt
set setup_report [open $report_dir/4_place_setup.rpt w]
close $setup_report
foreach mode $modes {
  set_mode $mode
  check_setup -verbose >> $report_dir/4_place_setup.rpt
}
set_mode [lindex $modes 0]
if {[file size $report_dir/4_place_setup.rpt] > 0} {
  error "constraints: unconstrained endpoints or other faults in 4_place_setup.rpt"
}
if {[info exists ::env(PLACE_REPORT_HOOK)] && $::env(PLACE_REPORT_HOOK) ne ""} {
  source $::env(PLACE_REPORT_HOOK)
}

write_db $report_dir/4_place.odb
write_def $report_dir/4_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $report_dir/4_place.v

# congestion estimate
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $report_dir/4_place_congestion.rpt
set route_log [utl::teeStringEnd]
if {[regexp {\nTotal +\d+ +\d+ +([\d.]+)% +(\d+) / +(\d+) / +(\d+)} $route_log -> usage horizontal vertical edges]} {
  set summary [open $report_dir/4_place_summary.rpt a]
  puts $summary [format "global route usage %s%%, %d gcell edges over capacity" $usage $edges]
  close $summary
}
