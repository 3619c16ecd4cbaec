set side $::env(SIDE)
set corner $::env(CORNER)
# The clock ports have no driving cell on either side, as the views are written, so that the
# clock edge reaches the block's clock pin at once and the arcs are compared from there. The top
# models the driver on a lumped pin and the block on its routed net, which set their clock pins
# 3 to 5 ps apart.
if {$side eq "block"} {
  source [file join [file dirname [info script]] view_session.tcl]
  rename set_driving_cell ::mode_set_driving_cell
  proc set_driving_cell {args} {
    set data_ports [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    set ports [lmap port [lindex $args end] {
      if {[get_full_name $port] ni $data_ports} {
        continue
      }
      set port
    }]
    ::mode_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
  source $::env(MODE_SDC)
} else {
  source [file join [file dirname [info script]] timing.tcl]
  suppress_message STA 1212
  read_lef $tech_lef
  read_lef $::env(BLOCK_LEF)
  read_corner_libraries [list $corner]
  read_liberty -corner $corner $::env(MODEL_LIB)

  # top with one instance, its ports named as the block's
  set netlist [open $::env(BLOCK_NETLIST)]
  set declarations {}
  foreach line [split [read $netlist] \n] {
    if {[regexp {^\s*(input|output)\s*(\[[0-9]+:[0-9]+\])?\s*([A-Za-z0-9_]+)\s*;} $line -> direction range name]} {
      lappend declarations [list $direction $range $name]
    } elseif {[regexp {^\s*wire\M} $line]} {
      break
    }
  }
  close $netlist
  if {![llength $declarations]} {
    error "no port declarations in $::env(BLOCK_NETLIST)"
  }
  set top [open $::env(TOP_NETLIST) w]
  puts $top "module fvp_top ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction range name
    puts $top "  $direction $range $name;"
  }
  set connections [lmap declaration $declarations {format ".%s(%s)" [lindex $declaration 2] [lindex $declaration 2]}]
  puts $top "  fvp u_fvp ([join $connections {, }]);"
  puts $top "endmodule"
  close $top
  read_verilog $::env(TOP_NETLIST)
  link_design fvp_top

  # clocks and port budgets of the hand-off view
  # The reference pins lie inside the block, so the top gives its delays against the clock
  # alone. Case analysis and exceptions belong to the block and are already in its timing view,
  # and the derates are left out, so that the view is read as it was written.
  set view [open $::env(VIEW_SDC)]
  set top_sdc [open $::env(TOP_SDC) w]
  foreach line [split [read $view] \n] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_driving_cell|set_load|set_input_delay|set_output_delay) } $line]} {
      regsub { -reference_pin \[get_pins (\{[^\}]*\}|[^] ]+)\]} $line {} line
      if {[regexp {^set_driving_cell } $line] && ![regsub {\[all_inputs\]$} $line {[all_inputs -no_clocks]} line]} {
        error "no driving cell line on all inputs in $::env(VIEW_SDC): $line"
      }
      puts $top_sdc $line
    }
  }
  close $view
  close $top_sdc
  read_sdc $::env(TOP_SDC)
}

# the block's own minimum period by clock, at the grade's period
if {$side eq "block"} {
  source [file join [file dirname [info script]] min_period.tcl]
  write_min_periods $::env(MIN_PERIODS)
}

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

# An input's figure follows from its slack, and an output's is its arrival. The output path of
# least slack need not arrive latest (or, for min, earliest), since each launching register shares
# a different part of its clock path with the reference register, so outputs go by arrival.
proc worse_path_end {path_end than direction delay} {
  if {$direction eq "output"} {
    set arrival [$path_end data_arrival_time]
    set other [$than data_arrival_time]
    return [expr {$delay eq "max" ? $arrival > $other : $arrival < $other}]
  }
  return [expr {[get_property $path_end slack] < [get_property $than slack]}]
}

# worst path end of a port to or from a register of its own clock, or else the worst crossing
# into another clock, which the block bounds by set_max_delay and its view times as a check
proc port_path_end {port direction delay} {
  if {$direction eq "input"} {
    set path_ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set path_ends [find_timing_paths -to $port -path_delay $delay -group_path_count 50 -endpoint_path_count 50]
  }
  set worst ""
  set crossing ""
  foreach path_end $path_ends {
    set launch [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    if {$launch in {"" NULL} || $capture in {"" NULL}} {
      continue
    }
    if {$direction eq "output" && (![$path_end is_output_delay]
        || [[get_property $path_end startpoint] is_top_level_port])} {
      continue
    }
    if {[get_name $launch] ne [get_name $capture]} {
      if {$crossing eq "" || [get_property $path_end slack] < [get_property $crossing slack]} {
        set crossing $path_end
      }
      continue
    }
    if {[$path_end is_path_delay] || ($direction eq "input" && ![$path_end is_check])} {
      continue
    }
    if {$worst eq "" || [worse_path_end $path_end $worst $direction $delay]} {
      set worst $path_end
    }
  }
  if {$worst eq "" && $crossing ne ""} {
    return [list crossing $crossing]
  }
  return [list own $worst]
}

# one line a port and path delay: name, direction, max or min, clock, figure and the delays that
# the tolerance is a share of
# An input's max figure is the time before the capturing edge at the block's clock pin by which
# its data must reach the pin, and its min figure the time after the same edge for which the data
# must stay, uncertainty included in both. An output's figure is its arrival after the launching
# edge. None depends on the reference pins of the block's own constraints or on the period.
set out [open $::env(PORT_TIMING) w]
set count 0
foreach port [lsort -dictionary [lmap port [get_ports $::env(PORT_PATTERNS)] {get_full_name $port}]] {
  set direction [get_property [get_ports $port] direction]
  foreach delay $::env(PORT_DELAYS) {
    lassign [port_path_end [get_ports $port] $direction $delay] kind path_end
    if {$path_end eq ""} {
      puts $out [join [list $port $direction $delay - - -] \t]
      continue
    }
    if {$kind eq "crossing"} {
      set clocks [get_name [get_property $path_end startpoint_clock]]>[get_name [get_property $path_end endpoint_clock]]
      puts $out [join [list $port $direction $delay $clocks - -] \t]
      continue
    }
    set clock [get_property $path_end endpoint_clock]
    set arrival [ps [$path_end data_arrival_time]]
    if {$direction eq "input"} {
      # The data start at the block's own pin: the port itself in the block, where the driving cell's
      # delay is in its arrival, and the instance pin behind the top's port and driver.
      set start [get_property [lindex [get_property $path_end points] [expr {$side eq "block" ? 0 : 1}]] arrival]
      set slack [get_property $path_end slack]
      if {$delay eq "max"} {
        set figure [expr {[get_property $clock period] - $slack - $start}]
      } else {
        set figure [expr {$start - $slack}]
      }
      set delays [expr {$arrival - $start + [ps [$path_end target_clk_delay]]}]
    } else {
      set figure $arrival
      set delays $arrival
    }
    set clock [get_name $clock]
    puts $out [join [list $port $direction $delay $clock [format %.2f $figure] [format %.2f $delays]] \t]
    incr count
  }
}
close $out
puts "$side $corner: $count port arcs timed ($::env(PORT_DELAYS)), written to $::env(PORT_TIMING)"
