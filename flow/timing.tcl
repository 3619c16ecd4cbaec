source [file join [file dirname [info script]] libraries.tcl]

# repair settings of the stages after placement
# The cells barred are those that synthesis bars, and the clock gates, which stay as instantiated.
# The hold margin covers the step from estimated to extracted wires and the single-corner timing
# of sign-off.
set dont_use_cells {DFFHQx4_ASAP7_75t_* DFFL* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* ICG*}
set hold_margin 5
# Release 1.0 closed with 45 ps of setup slack at the slow corner in sign-off, which a later
# release keeps, so setup repair before detailed routing aims for 40 ps on its estimates.
set setup_margin 40

# hold repair
# The kit's delay cells are barred with the other fractional sizes, but the largest gives the
# delay of three buffers, where repair would string buffers. A first pass pads with it alone,
# and a second pass, with buffers, mends what it would overshoot, such as a reset path to an
# output whose setup leaves less than the cell's delay at SS. The smaller delay cells stay
# barred, since the second pass also sizes cells down and one of them on a long wire broke the
# slew limit.
set hold_delay_cell HB4xp67_ASAP7_75t_L
proc repair_hold {margin} {
  global hold_delay_cell
  set buffers [get_lib_cells BUFx*_ASAP7_75t_*]
  set_dont_use $buffers
  unset_dont_use $hold_delay_cell
  repair_timing -hold -hold_margin $margin
  set_dont_use $hold_delay_cell
  unset_dont_use $buffers
  repair_timing -hold -hold_margin $margin
}

# Buffers, inverters and test-mode bypasses that carry a reset pin to the registers. The pin's
# minimum input delay of 0 counts from the clock itself, so every reset path must be as long as
# the clock tree, and setup repair that speeds this shared distribution for the tight bound from
# the pin to the stream outputs shortens all of them at once.
proc reset_distribution {port} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[$iterm isOutputSignal] || [lsearch -exact $found $name] >= 0} {
        continue
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [string match *u_bypass $name]} {
        lappend found $name
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [get_cells $found]
}

# Liberty of a corner is the slow-corner list with the corner's name in the file names. The
# macros have a typical view only, which every corner reads, and the derates of the constraints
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

# Cells, threshold flavors, utilization without fill, and the buffers of the tree and of hold
# repair, with any further lines of the stage.
proc report_layout_summary {file {lines {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set hold_buffers 0
  set clock_buffers 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
    } elseif {[string match clkbuf* [$inst getName]]} {
      incr clock_buffers
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set summary [list [format "cells %d without taps and fill, SLVT %d (%.1f%%)" $cells $slvt \
    [expr {100.0 * $slvt / $cells}]]]
  lappend summary [format "clock tree buffers %d, hold buffers %d" $clock_buffers $hold_buffers]
  lappend summary [format "utilization %.1f%% (cells, taps and macros %.0f um2 of %.0f um2)" \
    [expr {100.0 * $area / $core_area}] $area $core_area]
  set report [open $file w]
  puts $report [join [concat $summary $lines] \n]
  close $report
  puts [join [concat $summary $lines] \n]
}

# Clock arrival at the registers and at the macros, by clock and corner, each pin taken midway
# between its early and late arrival as the port budgets take it, then the timer's skew between
# registers on one path, which counts the clock pins of clock gates too.
proc report_clock_tree {file} {
  set lines {}
  set corners [lmap scene [sta::scenes] {$scene name}]
  foreach corner $corners {
    foreach clock [all_clocks] {
      set head "([get_name $clock] ^) r "
      set arrivals [dict create registers {} macros {}]
      set pins [dict create]
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_clock_gate] && ![get_property $cell is_memory]} {
          dict lappend pins registers $pin
        }
      }
      # a 128x64 macro has a read and a write clock pin, each behind its own gate
      foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "is_memory" *] -filter "name =~ *clk"] {
        if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] [get_name $clock]] >= 0} {
          dict lappend pins macros $pin
        }
      }
      set macro_slew 0.0
      dict for {kind kind_pins} $pins {
        foreach pin $kind_pins {
          with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
          set at [string first $head $text]
          if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict lappend arrivals $kind [expr {($early + $late) / 2}]
          }
          if {$kind eq "macros"} {
            set macro_slew [expr {max($macro_slew, [get_property $pin slew_max])}]
          }
        }
      }
      dict for {kind values} $arrivals {
        if {[llength $values] == 0} {
          continue
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set line [format "%-8s %-3s %-9s %5d pins, latency %6.1f to %6.1f ps, mean %6.1f, spread %5.1f" \
          [get_name $clock] $corner $kind [llength $values] $low $high \
          [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]]
        if {$kind eq "macros"} {
          append line [format ", slew up to %.1f over the loaded corners" $macro_slew]
        }
        lappend lines $line
      }
    }
  }
  puts [join $lines \n]
  set report [open $file w]
  puts $report [join $lines \n]
  close $report
  foreach corner $corners {
    report_clock_skew -setup -scenes $corner >> $file
    report_clock_skew -hold -scenes $corner >> $file
  }
}
