# Minimum period of each clock, as a top reads it from the timing view: the shortest period at
# which every path of the clock between the block's own registers, latches and macros meets setup,
# with the derates, uncertainty and propagated tree of the session, or the largest min_period of a
# cell on the clock where that is longer. Port paths and crossings are left out, since the view
# gives them arcs of their own. A path whose capture edge lies N periods after the rising edge
# that launches it (0.5 for a half cycle, 4 for a multicycle path) counts as one period less
# slack/N. One line a clock: name, figure in ps, what sets it.
proc write_min_periods {file} {
  set figures [dict create]
  foreach clock [all_clocks] {
    dict set figures [get_name $clock] [list 0.0 "no path"]
  }

  # paths between registers, latches and macros
  set path_ends [find_timing_paths -from [all_registers -clock_pins] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9]
  foreach path_end $path_ends {
    set launch [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    if {$launch in {"" NULL} || $capture in {"" NULL} || [get_name $launch] ne [get_name $capture]
        || ![$path_end is_check] || [$path_end is_path_delay]} {
      continue
    }
    set period [get_property $capture period]
    set span [sta::time_sta_ui [$path_end target_clk_time]]
    set figure [expr {$period - [get_property $path_end slack] * $period / $span}]
    set clock [get_name $capture]
    if {$figure > [lindex [dict get $figures $clock] 0]} {
      dict set figures $clock [list $figure "path [get_full_name [get_property $path_end startpoint]]\
        to [get_full_name [get_property $path_end endpoint]]"]
    }
  }

  # cells with a min_period of their own (the macros)
  set report [file rootname $file]_cells.rpt
  report_check_types -min_period -verbose -max_count 1000000 > $report
  set handle [open $report]
  set pin ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^Pin: (\S+)} $line -> pin]} {
      continue
    }
    if {$pin ne "" && [regexp {^\s*-?([0-9.]+)\s+min period} $line -> figure]} {
      foreach clock [get_property [get_pins $pin] clocks] {
        if {$figure > [lindex [dict get $figures [get_name $clock]] 0]} {
          dict set figures [get_name $clock] [list $figure "cell $pin"]
        }
      }
      set pin ""
    }
  }
  close $handle

  set handle [open $file w]
  dict for {clock entry} $figures {
    lassign $entry figure source
    puts $handle [join [list $clock [format %.2f $figure] $source] \t]
    puts [format "minimum period %-8s %8.2f ps, %s" $clock $figure $source]
  }
  close $handle
}
