source [file join [file dirname [info script]] view_session.tcl]

set mode_sdc $::env(MODE_SDC)
set view_sdc $::env(VIEW_SDC)

# record every constraint as it is applied
# Each SDC command is replaced by a proc that notes the constraint file and line that called
# it and the arguments as the timer got them, with the objects resolved, then runs the command.
namespace eval ::view {
  variable calls {}
  variable source_dir [file normalize [file dirname $::mode_sdc]]
}
set sdc_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_groups set_propagated_clock set_timing_derate set_case_analysis
  set_logic_zero set_logic_one set_disable_timing set_driving_cell set_load set_input_transition
  set_input_delay set_output_delay set_false_path set_multicycle_path set_max_delay set_min_delay
  set_max_transition set_max_capacitance set_max_fanout set_clock_sense set_sense}

proc ::view::record {command words} {
  variable calls
  variable source_dir
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]
        && [file dirname [file normalize [dict get $frame file]]] eq $source_dir} {
      lappend calls [list $command [file normalize [dict get $frame file]] [dict get $frame line] $words]
      return
    }
  }
  error "$command was not called from a constraint file in $source_dir"
}

foreach command $sdc_commands {
  set origin [namespace origin $command]
  if {$origin eq "::$command"} {
    rename ::$command ::view::real_$command
    set origin ::view::real_$command
  } else {
    rename ::$command {}
  }
  proc ::$command {args} [format {
    ::view::record %s $args
    uplevel 1 [linsert $args 0 %s]
  } $command $origin]
}

# commands that the sources use and the list above leaves out would be lost
foreach file [glob $::view::source_dir/*.sdc] {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*((?:set|create|remove|group)_[a-z_]+)\M} $line -> command]
        && $command ni $sdc_commands && ![string match "set_*_delay_cmd" $command]} {
      error "[file tail $file] uses $command, which the view does not record"
    }
  }
  close $handle
}

source $mode_sdc

# objects as SDC text
# Ports that make up a whole bus are written as the bus, and a port list equal to all inputs or
# all outputs as that command.
proc ::view::port_text {ports} {
  set names [lmap port $ports {get_full_name $port}]
  foreach all {all_inputs all_outputs} {
    if {[lsort $names] eq [lsort [lmap port [$all] {get_full_name $port}]]} {
      return "\[$all\]"
    }
  }
  set words {}
  foreach name $names {
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
      set bits [llength [lsearch -all -glob $names "$bus\\\[*\\\]"]]
      if {$bits == [llength [get_ports "$bus\[*\]"]]} {
        set name "$bus\[*\]"
      }
    }
    if {$name ni $words} {
      lappend words $name
    }
  }
  return "\[get_ports [::view::names_text $words]\]"
}

proc ::view::names_text {names} {
  if {[llength $names] == 1 && [regexp {^[A-Za-z0-9_]+$} $names]} {
    return $names
  }
  if {[regexp {[{}\\\s]} [join $names ""]]} {
    error "no SDC text for the names $names"
  }
  return "{[join $names]}"
}

proc ::view::word_text {word} {
  set types {}
  foreach element $word {
    if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $element -> type]} {
      set types {}
      break
    }
    lappend types $type
  }
  set types [lsort -unique $types]
  if {$word eq "" || [llength $types] != 1} {
    if {[regexp {^[-+.A-Za-z0-9_]+$} $word]} {
      return $word
    }
    return [list $word]
  }
  switch $types {
    Port {
      return [port_text $word]
    }
    Pin {
      return "\[get_pins [names_text [lmap pin $word {get_full_name $pin}]]\]"
    }
    Instance {
      return "\[get_cells [names_text [lmap cell $word {get_full_name $cell}]]\]"
    }
    Net {
      return "\[get_nets [names_text [lmap net $word {get_full_name $net}]]\]"
    }
    Clock {
      return "\[get_clocks [names_text [lmap clock $word {get_name $clock}]]\]"
    }
    LibertyCell {
      return "\[get_lib_cells [names_text [lmap cell $word {string cat */ [get_name $cell]}]]\]"
    }
    default {
      error "no SDC text for objects of type $types"
    }
  }
}

# comment blocks of each constraint file, by first line
proc ::view::comment_blocks {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set blocks {}
  set block {}
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*#} $line]} {
      if {![llength $block]} {
        set start $number
      }
      lappend block [string trim $line]
    } elseif {[llength $block]} {
      lappend blocks [list $start $block]
      set block {}
    }
  }
  return $blocks
}

# crossings of the sign-off configuration, as comment lines of at most 100 characters
proc ::view::crossing_notes {config} {
  set handle [open $config]
  set text [read $handle]
  close $handle
  set notes {}
  foreach entry [regexp -all -inline -indices {\[\[crossing\]\]} $text] {
    set body [string range $text [lindex $entry 1]+1 end]
    regexp {^(.*?)(?=\n\[)} $body -> body
    set fields [dict create]
    foreach key {scheme from to reason} {
      if {[regexp -line "^$key\\s*=\\s*(.*)$" $body -> value]} {
        dict set fields $key [string map {\" "" \[ "" \] ""} $value]
      }
    }
    if {![dict exists $fields from] || ![dict exists $fields reason]} {
      error "a crossing of $config has no from or no reason"
    }
    set text_line "[dict get $fields from]"
    if {[dict exists $fields to]} {
      append text_line " to [dict get $fields to]"
    }
    append text_line " ([dict get $fields scheme]): [dict get $fields reason]"
    set line "#"
    foreach word [split $text_line " "] {
      if {[string length "$line $word"] > 100} {
        lappend notes $line
        set line "#  "
      }
      append line " $word"
    }
    lappend notes $line
  }
  if {![llength $notes]} {
    error "$config lists no crossing"
  }
  return $notes
}

# flat view
# Every comment of a source file goes out once, ahead of the first constraint that follows it
# in that file, so each exception keeps the reason written above it. The crossings that the
# sign-off configuration lists go ahead of the first exception, as the reasons behind them.
set out [open $view_sdc w]
puts $out "# fvp $::env(MODE) mode from $mode_sdc and the files that it sources, with the port delays"
puts $out "# resolved on the routed layout at $::env(CORNER); written by flow/sdc_view.tcl"
set pending [dict create]
set propagated 0
set crossings_noted 0
foreach call $::view::calls {
  lassign $call command file line words
  if {!$crossings_noted && $command in {set_false_path set_multicycle_path set_max_delay set_min_delay
      set_clock_groups}} {
    puts $out ""
    puts $out "# crossings as the sign-off configuration lists them"
    puts $out [join [::view::crossing_notes $::env(CROSSING_CONFIG)] \n]
    set crossings_noted 1
  }
  if {!$propagated && $command in {set_input_delay set_output_delay}} {
    puts $out ""
    puts $out "# propagated clocks"
    puts $out "# Port delays count from a register clock pin on the built tree, so they hold only with"
    puts $out "# propagated clocks, as the sign-off times them."
    puts $out "set_propagated_clock \[all_clocks\]"
    set propagated 1
  }
  if {![dict exists $pending $file]} {
    dict set pending $file [::view::comment_blocks $file]
  }
  set blocks [dict get $pending $file]
  while {[llength $blocks] && [lindex $blocks 0 0] < $line} {
    puts $out ""
    puts $out [join [lindex $blocks 0 1] \n]
    set blocks [lrange $blocks 1 end]
  }
  dict set pending $file $blocks
  puts $out [join [concat $command [lmap word $words {::view::word_text $word}]]]
}
close $out
puts "wrote $view_sdc, [llength $::view::calls] constraints"

# timing under the mode constraints, for the check of the view
set slack_lines [slack_by_clock]
set report [open $::env(VIEW_SLACK) w]
puts $report [join $slack_lines \n]
close $report
puts [join $slack_lines \n]
