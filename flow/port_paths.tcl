source [file join [file dirname [info script]] .. flow view_session.tcl]

# one grade, mode and corner: the routed layout with its extracted wires and the SDC view
read_sdc $::env(VIEW_SDC)

# Worst slack of each pair of an input and an output joined by logic alone: setup at SS, hold at
# FF. A pair whose hold is not checked, such as an asynchronous reset's, reads "unchecked".
set delay [expr {$::env(CORNER) eq "FF" ? "min" : "max"}]
set check [expr {$delay eq "min" ? "hold" : "setup"}]
set worst [dict create]
foreach path_end [find_timing_paths -path_delay $delay -from [all_inputs] -to [all_outputs] \
    -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint -slack_max 1e9] {
  set pair [list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  set slack [get_property $path_end slack]
  if {![dict exists $worst $pair] || $slack < [dict get $worst $pair]} {
    dict set worst $pair $slack
  }
}

# pairs with a path that the constraints leave unchecked for this kind of check
foreach path_end [find_timing_paths -path_delay $delay -from [all_inputs] -to [all_outputs] \
    -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint -unconstrained] {
  set pair [list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  if {![dict exists $worst $pair]} {
    dict set worst $pair unchecked
  }
}

set report [open $::env(PORT_PATHS) w]
dict for {pair slack} $worst {
  set value [expr {$slack eq "unchecked" ? $slack : [format %.1f $slack]}]
  puts $report [join [list $::env(VIEW_NAME) $check {*}$pair $value] \t]
}
close $report
