source [file join [file dirname [info script]] view_session.tcl]

# the view alone, without the sources or the sign-off's helper
puts "reading $::env(VIEW_SDC)"
read_sdc $::env(VIEW_SDC)
puts "read $::env(VIEW_SDC)"

# same slack and endpoints as under the mode constraints
# A difference of 0.1 ps or more, or another count of endpoints, fails.
set view_lines [slack_by_clock]
set report [open $::env(VIEW_SLACK)]
set source_lines [split [string trim [read $report]] \n]
close $report
set failed 0
if {![llength $source_lines]} {
  puts "FAIL $::env(VIEW_SLACK) is empty"
  set failed 1
}
puts [format "%-8s %-6s %12s %12s %9s %9s" clock check "mode (ps)" "view (ps)" "mode ends" "view ends"]
foreach source_line $source_lines {
  lassign $source_line clock check source_slack source_count
  set found 0
  foreach view_line $view_lines {
    lassign $view_line view_clock view_check view_slack view_count
    if {$view_clock eq $clock && $view_check eq $check} {
      set found 1
      break
    }
  }
  if {!$found} {
    puts "FAIL $clock $check: no endpoint under the view"
    set failed 1
    continue
  }
  set verdict ""
  if {abs($view_slack - $source_slack) >= 0.1 || $view_count != $source_count} {
    set verdict "  FAIL"
    set failed 1
  }
  puts [format "%-8s %-6s %12.3f %12.3f %9d %9d%s" $clock $check $source_slack $view_slack \
    $source_count $view_count $verdict]
}
if {[llength $view_lines] != [llength $source_lines]} {
  puts "FAIL the view times [llength $view_lines] clock and check pairs, the mode constraints [llength $source_lines]"
  set failed 1
}
if {$failed} {
  exit 1
}
