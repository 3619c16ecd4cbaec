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

# One scene for each mode and corner, named MODE_CORNER, so that repair and reports see every mode
# at once. Each corner's libraries are read once and named to the scenes of that corner.
proc define_mode_scenes {modes corners} {
  global liberty_files
  set libraries [dict create]
  set read {}
  foreach corner $corners {
    foreach lib $liberty_files {
      set corner_lib [file join [file dirname $lib] [string map [list _SS_ _${corner}_] [file tail $lib]]]
      if {![file exists $corner_lib]} {
        error "no $corner library for [file tail $lib]"
      }
      if {$corner_lib ni $read} {
        read_liberty $corner_lib
        lappend read $corner_lib
      }
      dict lappend libraries $corner $corner_lib
    }
  }
  foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
    }
  }
}

# Constraints of each mode, constraints/fvp_MODE.sdc, with the clocks propagated once the tree is
# built. The first mode stays the mode of later commands.
proc read_mode_constraints {modes} {
  foreach mode $modes {
    set_mode $mode
    read_sdc constraints/fvp_$mode.sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $modes 0]
}

# scenes of one mode
proc mode_scenes {mode} {
  set scenes {}
  foreach scene [sta::scenes] {
    if {[string match ${mode}_* [$scene name]]} {
      lappend scenes [$scene name]
    }
  }
  return $scenes
}

# Worst and total slack of setup and hold by mode, corner and capture clock, one line each.
proc report_slack_summary {file} {
  set lines [list [format "%-7s %-6s %-8s %-6s %10s %12s %8s  %s" mode corner clock check "WNS (ps)" "TNS (ps)" \
    failing "worst path"]]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    if {![regexp {^(.+)_([A-Z]+)$} $scene -> mode corner]} {
      set mode -
      set corner $scene
    }
    foreach {check delay} {setup max hold min} {
      set worst [dict create]
      set worst_path [dict create]
      set total [dict create]
      set failing [dict create]
      foreach path_end [find_timing_paths -path_delay $delay -scenes $scene \
          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
        set clock [get_property $path_end endpoint_clock]
        if {$clock eq ""} {
          continue
        }
        set clock [get_name $clock]
        set slack [get_property $path_end slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
          dict set worst $clock $slack
          dict set worst_path $clock [format "%s to %s" [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
        }
        if {![dict exists $total $clock]} {
          dict set total $clock 0.0
          dict set failing $clock 0
        }
        if {$slack < 0} {
          dict set total $clock [expr {[dict get $total $clock] + $slack}]
          dict incr failing $clock
        }
      }
      foreach clock [lsort [dict keys $total]] {
        lappend lines [format "%-7s %-6s %-8s %-6s %10.1f %12.1f %8d  %s" $mode $corner $clock $check \
          [dict get $worst $clock] [dict get $total $clock] [dict get $failing $clock] \
          [dict get $worst_path $clock]]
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

# Clock arrival at pins in one scene, each pin taken midway between its early and late arrival as
# the port budgets take it.
proc clock_arrivals {scene clock pins} {
  set head "([get_name $clock] ^) r "
  set arrivals [dict create]
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $arrivals
}

# register clock pins of a clock, clock gates and macros aside
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_clock_gate] && ![get_property $cell is_memory]} {
      lappend pins $pin
    }
  }
  return $pins
}

# a 128x64 macro has a read and a write clock pin, each behind its own gate
proc macro_clock_pins {} {
  return [get_pins -quiet -of_objects [get_cells -quiet -filter "is_memory" *] -filter "name =~ *clk"]
}

# Clock arrival at the registers and at the macros, by clock and corner of one mode, then the
# timer's skew between registers on one path, which counts the clock pins of clock gates too.
proc report_clock_tree {file {mode func}} {
  set lines {}
  set scenes [mode_scenes $mode]
  foreach scene $scenes {
    set corner [lindex [split $scene _] end]
    foreach clock [all_clocks] {
      set pins [dict create registers [register_clock_pins $clock] macros {}]
      foreach pin [macro_clock_pins] {
        if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] [get_name $clock]] >= 0} {
          dict lappend pins macros $pin
        }
      }
      set macro_slew 0.0
      foreach pin [dict get $pins macros] {
        set macro_slew [expr {max($macro_slew, [get_property $pin slew_max])}]
      }
      dict for {kind kind_pins} $pins {
        set values [dict values [clock_arrivals $scene $clock $kind_pins]]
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
  foreach scene $scenes {
    report_clock_skew -setup -scenes $scene >> $file
    report_clock_skew -hold -scenes $scene >> $file
  }
}

# worst path end of a search, or nothing
proc worst_path {args} {
  return [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
}

proc path_line {path_end} {
  if {$path_end eq ""} {
    return [format "%8s  %s" - "no path"]
  }
  format "%8.1f  %s to %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

# Macro clock pins against the clk_core registers at SS and FF, and the slack on both sides of each
# macro: reads launched at its clock pins and the write, address and enable paths captured at its
# inputs at SS in func and bist, and the hold of its inputs at FF in every mode.
proc report_macro_clocks {file} {
  set clock [get_clocks clk_core]
  set lines {}
  set offsets [dict create]
  foreach corner {SS FF} {
    set registers [dict values [clock_arrivals func_$corner $clock [register_clock_pins $clock]]]
    set earliest [tcl::mathfunc::min {*}$registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    lappend lines [format "registers at %s: earliest %.1f ps, mean %.1f ps, latest %.1f ps" $corner \
      $earliest $mean [tcl::mathfunc::max {*}$registers]]
    dict for {pin arrival} [clock_arrivals func_$corner $clock [macro_clock_pins]] {
      dict lappend offsets $pin [format "%6.1f %+6.1f %+6.1f" $arrival [expr {$arrival - $mean}] \
        [expr {$arrival - $earliest}]]
    }
  }
  lappend lines "" [format "%-40s %27s %27s" "" "SS (ps)" "FF (ps)"]
  lappend lines [format "%-40s %6s %6s %6s    %6s %6s %6s" "macro clock pin" arrival "-mean" "-first" \
    arrival "-mean" "-first"]
  dict for {pin values} $offsets {
    lappend lines [format "%-40s %s    %s" $pin {*}$values]
  }

  set setup_scenes [concat [mode_scenes func] [mode_scenes bist]]
  set setup_scenes [lsearch -all -inline $setup_scenes *_SS]
  set hold_scenes [lsearch -all -inline [lmap scene [sta::scenes] {$scene name}] *_FF]
  set worst [dict create read {} capture {} hold {}]
  lappend lines "" [format "%-32s %8s %8s %8s" macro "read SS" "input SS" "hold FF"]
  foreach macro [get_cells -filter "is_memory" *] {
    set name [get_full_name $macro]
    set inputs [get_pins -of_objects $macro -filter "direction == input && name !~ *clk"]
    set read [worst_path -path_delay max -scenes $setup_scenes -from [get_pins -of_objects $macro -filter "name =~ *clk"]]
    set capture [worst_path -path_delay max -scenes $setup_scenes -to $inputs]
    set hold [worst_path -path_delay min -scenes $hold_scenes -to $inputs]
    set row [format "%-32s" $name]
    foreach kind {read capture hold} {
      set path_end [set $kind]
      if {$path_end eq ""} {
        append row [format " %8s" -]
        continue
      }
      append row [format " %8.1f" [get_property $path_end slack]]
      set previous [dict get $worst $kind]
      if {$previous eq "" || [get_property $path_end slack] < [get_property $previous slack]} {
        dict set worst $kind $path_end
      }
    }
    lappend lines $row
  }
  lappend lines "" "worst read at SS (launched at a macro clock pin):   [path_line [dict get $worst read]]"
  lappend lines "worst write, address or enable at SS (captured):  [path_line [dict get $worst capture]]"
  lappend lines "worst macro input hold at FF:                      [path_line [dict get $worst hold]]"
  set report [open $file w]
  puts $report [join $lines \n]
  close $report
  puts [join [lrange $lines end-2 end] \n]
}

# Paths that leave the bist-active registers, which func and bist hold constant, in the settle mode
# at SS for setup and at FF for hold, by the kind of endpoint: the collars' macro pins (3 cycles),
# the macro clock gates' enables and the other registers and ports (1 cycle).
proc report_bist_active {file} {
  if {![info exists ::bist_active_registers]} {
    error "the settle constraints name no bist-active registers"
  }
  set lines {}
  foreach {check delay corner} {setup max SS hold min FF} {
    set worst [dict create]
    set count [dict create]
    foreach path_end [find_timing_paths -path_delay $delay -scenes settle_$corner -from $::bist_active_registers \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
      set cell [get_cells -of_objects [get_property $path_end endpoint]]
      set kind "other registers and ports, 1 cycle"
      if {$cell ne "" && [get_property $cell is_memory]} {
        set kind "macro pins through the collars, 3 cycles"
      } elseif {$cell ne "" && [get_property $cell is_clock_gate]} {
        set kind "macro clock gate enables, 1 cycle"
      }
      dict incr count $kind
      if {![dict exists $worst $kind] || [get_property $path_end slack] < [get_property [dict get $worst $kind] slack]} {
        dict set worst $kind $path_end
      }
    }
    foreach kind [lsort [dict keys $worst]] {
      lappend lines [format "%-5s %s %-42s %5d ends %s" $check $corner $kind [dict get $count $kind] \
        [path_line [dict get $worst $kind]]]
    }
  }
  set report [open $file w]
  puts $report [join $lines \n]
  puts $report ""
  close $report
  report_checks -path_delay max -scenes settle_SS -from $::bist_active_registers -fields {fanout capacitance slew} \
    -digits 1 >> $file
  puts [join $lines \n]
}
