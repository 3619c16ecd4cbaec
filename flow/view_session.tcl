source [file join [file dirname [info script]] timing.tcl]

# routed layout at one corner, from the DEF
# The kit's own Liberty files raise STA-1212 on a few cells, which says nothing of the design.
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corner_libraries [list $::env(CORNER)]
read_def $::env(LAYOUT_DIR)/7_eco.def
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1

# Worst setup and hold slack and the number of timed endpoints by capture clock, in ps, one line
# each, for the comparison of two readings of the same constraints.
proc slack_by_clock {} {
  set lines {}
  foreach {check delay} {setup max hold min} {
    set worst [dict create]
    set count [dict create]
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 1e9] {
      set clock [get_property $path_end endpoint_clock]
      if {$clock in {"" NULL}} {
        continue
      }
      set clock [get_name $clock]
      set slack [get_property $path_end slack]
      dict incr count $clock
      if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
        dict set worst $clock $slack
      }
    }
    foreach clock [lsort [dict keys $worst]] {
      lappend lines [format "%-8s %-6s %12.3f %8d" $clock $check [dict get $worst $clock] \
        [dict get $count $clock]]
    }
  }
  return $lines
}
