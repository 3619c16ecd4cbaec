source [file join [file dirname [info script]] timing.tcl]

# routed design with its extracted wires in every mode at both corners
set modes $::env(LAYOUT_MODES)
define_mode_scenes $modes {SS FF}
read_db $::env(LAYOUT_DIR)/6_final.odb
set ::clock_tree_built 1

# The port budgets are set against a register clock pin near the tree's mean arrival, which the
# constraints pick when they are read. They are read after the extracted wires, as sign-off reads
# them. Picked on unextracted wires, the reference read hold at FF 3.8 ps better and hid misses at
# the ports.
read_spef $::env(LAYOUT_DIR)/6_final.spef
read_mode_constraints $modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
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
# Hold is repaired to a margin of 4 ps. On one layout this session read hold 1.1 ps better than
# sign-off at FF and 1.6 ps better at SS, since its extraction and its two-corner pick of the
# port reference pins differ from sign-off's one corner a session, and the rerouted nets move a
# little more. Cells that the repair leaves as they were are locked while the new ones are
# legalized, so that only new and resized cells move.
set eco_hold_margin 4
set failing [llength [find_timing_paths -path_delay min -group_path_count 1 -slack_max $eco_hold_margin]]
incr failing [llength [find_timing_paths -path_delay max -group_path_count 1 -slack_max 0]]
# A delay cell that hold repair sized in on a long wire can break the slew limit only with the
# extracted wires, where repair on the global routes does not see it. Slew and load misses also
# call for the repair, and a delay cell that drives one becomes a buffer.
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -violators}
incr failing [regexp -all {VIOLATED} $electrical]
if {$failing > 0} {
  set pins_before [net_pins $block]
  remove_fillers
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  foreach line [split $electrical \n] {
    if {[regexp {^(\S+)/Y\s.*VIOLATED} $line -> name]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [string match HB* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
        puts "slew: $name grows from a delay cell to a buffer"
      }
    }
  }
  repair_design
  repair_timing -setup
  repair_hold $eco_hold_margin

  set unchanged [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      dict set unchanged $name $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name inst} $unchanged {
    $inst setPlacementStatus PLACED
  }
  set changed_cells 0
  foreach inst [$block getInsts] {
    if {![dict exists $unchanged [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      incr changed_cells
    }
  }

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
  set repair_line "repair: $changed_cells new or resized cells, wires of $rerouted nets removed"
  puts $repair_line
  detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1
} else {
  set repair_line "no setup or hold violation at either corner, the routed design is kept as it is"
  puts $repair_line
}

# final database, written before extraction
write_db $report_dir/7_eco.odb
write_def $report_dir/7_eco.def
write_sdc $report_dir/7_eco.sdc

# reports on extracted wires
# Extraction goes on past shorts and opens, so that a route with violations left still gets
# its timing. The router's own count judges those.
set route_line "no new routing"
if {$failing > 0} {
  set drc_file [open $report_dir/7_eco_drc.rpt]
  set route_line "router violations left [regexp -all -line {^violation type} [read $drc_file]]"
  close $drc_file
}
set antenna_count [check_antennas -report_file $report_dir/7_eco_antennas.rpt]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $report_dir/7_eco.spef
read_spef $report_dir/7_eco.spef
report_layout_summary $report_dir/7_eco_summary.rpt [list $repair_line "$route_line, antenna violations $antenna_count"]
report_clock_slew $report_dir/7_eco_clock_slew.rpt
report_slack_summary $report_dir/7_eco_timing.rpt
report_clock_tree $report_dir/7_eco_clock.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $report_dir/7_eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 >> $report_dir/7_eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_eco_electrical.rpt
report_bist_active $report_dir/7_eco_bist_active.rpt
report_macro_clocks $report_dir/7_eco_macro_timing.rpt
