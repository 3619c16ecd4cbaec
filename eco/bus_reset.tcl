source flow/timing.tcl

# release 1.3's routed design with its extracted wires, in every mode at both corners, under the
# patched constraints of the tree that this stage runs in
set modes $::env(LAYOUT_MODES)
define_mode_scenes $modes {SS FF}
read_db $::env(ECO_START)/7_eco.odb
set ::clock_tree_built 1
read_spef $::env(ECO_START)/7_eco.spef
read_mode_constraints $modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

set block [ord::get_db_block]
set report_dir $::env(ECO_DIR)
set reset_port hresetn
set reset_outputs {ahb_hresp ahb_hreadyout}
# ECO_HOLD_MARGIN raises the hold margin, to see the window check fail
set eco_hold_margin 4
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}

# Worst setup at SS and hold at FF from the reset pin to each output, and to the registers and
# synchronizers behind it, in every mode, one line each.
# Both ends of a path from the pin to an output count from the clock pin of the same register,
# which this timer derates late on one side and early on the other with no credit for the common
# path (22.9 ps at SS and 13.3 ps at FF on release 1.3's layout). Sign-off reads the same latency
# on both sides, so each such line also gives the slack with that difference credited, and the
# branch's window is judged on it.
proc branch_slack {scene delay output} {
  global reset_port
  with_output_to_variable text {
    report_checks -path_delay $delay -scenes $scene -from [get_ports $reset_port] -to [get_ports $output] -digits 2
  }
  set latencies [regexp -all -inline {(-?[\d.]+) +-?[\d.]+ +clock network delay \(propagated\)} $text]
  if {[llength $latencies] != 4 || ![regexp {(-?[\d.]+) +slack} $text -> slack]} {
    error "no path from $reset_port to $output in $scene, or no clock latency on both sides"
  }
  with_output_to_variable expanded {
    report_checks -path_delay $delay -scenes $scene -from [get_ports $reset_port] -to [get_ports $output] \
      -format full_clock_expanded
  }
  set references [lsort -unique [regexp -all -inline {\S+/CLK(?= \()} $expanded]]
  if {[llength $references] != 1} {
    error "$reset_port to $output in $scene counts from [llength $references] register clock pins, not one"
  }
  set launch [lindex $latencies 1]
  set capture [lindex $latencies 3]
  set credit [expr {$delay eq "max" ? $launch - $capture : $capture - $launch}]
  return [list $slack $credit]
}

proc reset_path_lines {} {
  global reset_port reset_outputs
  set lines [list [format "%-9s %-5s %-28s %8s %8s %8s" scene check end slack credit credited]]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set corner [lindex [split $scene _] end]
    set delay [expr {$corner eq "SS" ? "max" : "min"}]
    set check [expr {$corner eq "SS" ? "setup" : "hold"}]
    foreach output $reset_outputs {
      lassign [branch_slack $scene $delay $output] slack credit
      lappend lines [format "%-9s %-5s %-28s %8.1f %8.1f %8.1f" $scene $check $output $slack $credit \
        [expr {$slack + $credit}]]
    }
    set worst [worst_path -path_delay $delay -scenes $scene -from [get_ports $reset_port] \
      -to [concat [all_registers -data_pins] [all_registers -async_pins]]]
    lappend lines [format "%-9s %-5s %-28s %8.1f %8s %8s  %s" $scene $check "registers, synchronizers" \
      [get_property $worst slack] - - [get_full_name [get_property $worst endpoint]]]
  }
  return $lines
}

proc write_lines {file lines} {
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

report_slack_summary $report_dir/7_eco_start.rpt
write_lines $report_dir/7_eco_reset_start.rpt [reset_path_lines]

# the reset trunk, found from the pin
# Release 1.3's hold repair put a delay cell between the pin and the pin's buffer. The buffer's
# net branches to the two output gates and to the buffers of the register and synchronizer
# branch, so the delay served the registers' hold and also lay on the outputs' setup path.
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "[$net getName] has [llength $loads] loads, not one"
  }
  return [lindex $loads 0]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

set pin_net [[$block findBTerm $reset_port] getNet]
set delay_input [single_load $pin_net]
set delay_cell [$delay_input getInst]
if {![string match HB* [[$delay_cell getMaster] getName]]} {
  error "$reset_port drives [[$delay_cell getMaster] getName], not a delay cell"
}
set trunk_net [output_net $delay_cell]
set buffer_input [single_load $trunk_net]
set pin_buffer [$buffer_input getInst]
if {![string match BUF* [[$pin_buffer getMaster] getName]]} {
  error "the delay cell drives [[$pin_buffer getMaster] getName], not the pin's buffer"
}
set branch_net [output_net $pin_buffer]

# loads of the branch net that reach an output through a few gates stay on it, the others go
# behind the delay
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc reaches_output {inst outputs depth} {
  if {$depth == 0 || [[$inst getMaster] isSequential]} {
    return 0
  }
  set net [output_net $inst]
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $outputs} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [reaches_output [$iterm getInst] $outputs [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}
set output_loads {}
set register_loads {}
foreach iterm [$branch_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[reaches_output [$iterm getInst] $reset_outputs 4]} {
    lappend output_loads $iterm
  } else {
    lappend register_loads $iterm
  }
}
puts "pin buffer [$pin_buffer getName], delay [$delay_cell getName] ([[$delay_cell getMaster] getName])"
puts "output gates: [lmap iterm $output_loads {iterm_name $iterm}]"
puts "register branch: [lmap iterm $register_loads {iterm_name $iterm}]"
if {[llength $output_loads] == 0 || [llength $register_loads] == 0} {
  error "the branch net [$branch_net getName] does not split into output gates and a register branch"
}

# the delay moves below the branch point
# The pin drives its buffer directly, the output gates stay on the buffer's net, and the delay
# cell, which keeps its place beside the pin, takes the buffer's net and drives the register
# branch, whose hold is then that of release 1.3.
set nets_before [dict create]
foreach net [list $pin_net $trunk_net $branch_net] {
  dict set nets_before [$net getName] $net
}
$delay_input disconnect
$buffer_input disconnect
$buffer_input connect $pin_net
$delay_input connect $branch_net
foreach iterm $register_loads {
  $iterm disconnect
  $iterm connect $trunk_net
}
foreach net [dict values $nets_before] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set moved_line "delay [$delay_cell getName] moved from [$pin_net getName] to [$branch_net getName],\
  [llength $register_loads] register branch loads onto [$trunk_net getName]"
puts $moved_line

# routes of the three nets, then the router on the whole design
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt
detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1

# timing on extracted wires
set drc_file [open $report_dir/7_eco_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
set antenna_count [check_antennas -report_file $report_dir/7_eco_antennas.rpt]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $report_dir/7_eco.spef
read_spef $report_dir/7_eco.spef
write_lines $report_dir/7_eco_reset.rpt [reset_path_lines]
report_slack_summary $report_dir/7_eco_timing.rpt

# the output branch's window
# At SS the branch may take at most the 100 ps that the budgets leave, and 80 ps are aimed at, so
# its credited setup slack must not be negative and should be 20 ps. At FF its credited hold must
# keep the ECO's margin. Every other end must meet setup, and hold with that margin at FF, since
# the stage repairs nothing.
set window_aim 20
set misses {}
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  set fast [string match *_FF $scene]
  foreach output $reset_outputs {
    lassign [branch_slack $scene [expr {$fast ? "min" : "max"}] $output] slack credit
    set credited [expr {$slack + $credit}]
    if {$fast && $credited < $eco_hold_margin || !$fast && $credited < 0} {
      lappend misses [format "%s %s %.1f ps, credited" $scene $output $credited]
    } elseif {!$fast && $credited < $window_aim} {
      puts [format "note: %s %s setup %.1f ps, credited, under the aim of %d ps" $scene $output $credited $window_aim]
    }
  }
  set limit [expr {$fast ? $eco_hold_margin : 0}]
  foreach path_end [find_timing_paths -path_delay [expr {$fast ? "min" : "max"}] -scenes $scene \
      -group_path_count 100 -endpoint_path_count 1 -slack_max $limit] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    if {$start eq $reset_port && $end in $reset_outputs} {
      continue
    }
    lappend misses [format "%s %s to %s %.1f ps" $scene $start $end [get_property $path_end slack]]
  }
}
if {[llength $misses] > 0} {
  error "the ECO misses its window or a margin: [join $misses {; }]"
}

write_db $report_dir/7_eco.odb
write_def $report_dir/7_eco.def
report_layout_summary $report_dir/7_eco_summary.rpt [list $moved_line \
  "router violations left $drc_count, antenna violations $antenna_count"]
