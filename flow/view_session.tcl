source [file join [file dirname [info script]] timing.tcl]

# libraries of the corner
# The kit's own Liberty files raise STA-1212 on a few cells, which says nothing of the design.
# The timer passes no clock through a clock gate whose SE is held at 1, as in shift mode, while
# the condition on the gate's falling clock arc stands, and the registers behind the gate then
# have no clock and no part in the mean arrival. The sessions read copies of the sequential
# libraries without that condition, written in the work folder.
suppress_message STA 1212
define_corners $::env(CORNER)
file mkdir $::env(VIEW_WORK)/liberty
foreach lib $liberty_files {
  set corner_lib [file join [file dirname $lib] [string map [list _SS_ _$::env(CORNER)_] [file tail $lib]]]
  if {[string match *_SEQ_* [file tail $lib]]} {
    set handle [open $corner_lib]
    set text [read $handle]
    close $handle
    set gates [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
      $text {\1} text]
    if {$gates == 0} {
      error "no clock gate arc with an enable condition in [file tail $corner_lib]"
    }
    set copy $::env(VIEW_WORK)/liberty/[file tail $corner_lib]
    set handle [open $copy.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $copy.[pid] $copy
    set corner_lib $copy
  }
  read_liberty -corner $::env(CORNER) $corner_lib
}

# routed layout, from the DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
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
