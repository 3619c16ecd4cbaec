source [file join [file dirname [info script]] libraries.tcl]

# repair settings of the stages after placement
# The cells barred are those that synthesis bars, and the clock gates, which stay as instantiated.
# The hold margin covers the step from estimated to extracted wires and the single-corner timing
# of sign-off.
set dont_use_cells {DFFHQx4_ASAP7_75t_* DFFL* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* ICG*}
set hold_margin 5

# Liberty of a corner is the slow-corner list with the corner's name in the file names. The
# macros have a typical view only, which every corner reads; the derates of the constraints
# widen it.
proc read_corner_libraries {corners} {
  global liberty_files
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $liberty_files {
      set corner_lib [file join [file dirname $lib] [string map [list _SS_ _${corner}_] [file tail $lib]]]
      if {![file exists $corner_lib]} {
        error "no $corner library for [file tail $lib]"
      }
      read_liberty -corner $corner $corner_lib
    }
  }
}

# Worst and total slack of setup and hold by capture clock and corner, one line each.
proc report_slack_summary {file} {
  set lines [list [format "%-8s %-6s %-6s %10s %12s %8s" clock corner check "WNS (ps)" "TNS (ps)" failing]]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach {check delay} {setup max hold min} {
      set worst [dict create]
      set total [dict create]
      set failing [dict create]
      foreach clock [all_clocks] {
        dict set total [get_name $clock] 0.0
        dict set failing [get_name $clock] 0
      }
      foreach path_end [find_timing_paths -path_delay $delay -scenes $corner \
          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
        set clock [get_property $path_end endpoint_clock]
        if {$clock eq ""} {
          continue
        }
        set clock [get_name $clock]
        set slack [get_property $path_end slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
          dict set worst $clock $slack
        }
        if {$slack < 0} {
          dict set total $clock [expr {[dict get $total $clock] + $slack}]
          dict incr failing $clock
        }
      }
      foreach clock [lsort [dict keys $total]] {
        set wns [expr {[dict exists $worst $clock] ? [format %.1f [dict get $worst $clock]] : "-"}]
        lappend lines [format "%-8s %-6s %-6s %10s %12.1f %8d" $clock $corner $check $wns \
          [dict get $total $clock] [dict get $failing $clock]]
      }
    }
  }
  set summary [open $file w]
  puts $summary [join $lines \n]
  close $summary
  puts [join $lines \n]
}

# Largest slew over the loaded corners at clock-network pins: register, gate and macro clock
# pins and the tree's own inputs.
proc report_clock_slew {file} {
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach pin [get_pins -hierarchical * -filter "is_clock == 1 && direction == input"] {
    set slew [get_property $pin slew_max]
    incr count
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set line [format "clock pins %d, largest slew %.1f ps at %s" $count $worst $worst_pin]
  set report [open $file w]
  puts $report $line
  close $report
  puts $line
}
