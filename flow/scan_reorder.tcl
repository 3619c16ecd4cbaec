source [file join [file dirname [info script]] scan_stitch.tcl]

# Scan chains stitched by place before the tree join flops on different leaves, whose arrival
# spread at the fast corner is more than a direct QN to SI path covers. Each chain is stitched
# again here so that consecutive flops share a leaf driver where they can.
set block [ord::get_db_block]
set flops [scan_flops $block]
set first_stage [first_stages $flops]
puts "scan reorder: [dict size $first_stage] flops take D from another domain or an input port"

# leaf driver of every scan flop
set leaf_of [dict create]
set leaf_members [dict create]
foreach entry $flops {
  lassign $entry inst domain
  set leaf [net_driver [[$inst findITerm CLK] getNet]]
  if {$leaf eq "NULL"} {
    error "scan reorder: the clock of [$inst getName] has no driver"
  }
  dict set leaf_of [$inst getName] [$leaf getName]
  dict lappend leaf_members [list $domain [$leaf getName]] $inst
}

# leaves by domain, hclk first, then in a serpentine of their centroids over horizontal strips,
# and the flops of a leaf each nearest to the flop before it
set strip_height [expr {12 * [$block getDbUnitsPerMicron]}]
set keyed {}
dict for {key members} $leaf_members {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set strip [expr {$sum_y / [llength $members] / $strip_height}]
  set along [expr {$sum_x / [llength $members] * ($strip % 2 == 0 ? 1 : -1)}]
  lappend keyed [list [lindex $key 0] $strip $along $key]
}
set ordered {}
set previous_x 0
set previous_y 0
foreach entry [lsort -decreasing -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
  set domain [lindex $entry 0]
  set rest [dict get $leaf_members [lindex $entry 3]]
  while {[llength $rest] > 0} {
    set nearest 0
    set nearest_distance -1
    set index 0
    foreach inst $rest {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    set inst [lindex $rest $nearest]
    set rest [lreplace $rest $nearest $nearest]
    lappend ordered [list $inst $domain]
    lassign [$inst getLocation] previous_x previous_y
  }
}
set chains [cut_chains $ordered $::env(SCAN_CHAINS) $first_stage]

# chain heads
# The head of each chain is the net that reaches its first scan input from scan_in through the
# port buffers, and stays.
set head_nets [lrepeat $::env(SCAN_CHAINS) NULL]
foreach entry $flops {
  set net [[[lindex $entry 0] findITerm SI] getNet]
  lassign [signal_source $net] kind source
  if {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} [$source getName] -> chain]} {
    lset head_nets $chain $net
  }
}
if {[set missing [lsearch -all -exact $head_nets NULL]] ne ""} {
  error "scan reorder: no scan input reached from scan_in of chains [join $missing {, }]"
}

set lockup_count [stitch_chains $block $chains $head_nets $::env(LAYOUT_DIR)/scan_chains.tsv]
set latches [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] scan_lockup_*]]
if {$latches != $lockup_count} {
  error "scan reorder: the block has $latches lockup latches and the chains use $lockup_count"
}

# repeaters left without a load
# Repeaters that fed only scan inputs in the old order drive nothing now, and the lockup latch
# takes its clock from the net of the last hclk flop, which can leave the leaf buffer that the
# tree built for it alone driving nothing.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach net [$block getNets] {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && $driver ne "NULL" && [is_repeater $driver]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}

# leaf changes between flops joined without a latch
set leaf_changes 0
foreach members $chains {
  foreach before [lrange $members 0 end-1] after [lrange $members 1 end] {
    set before_name [[lindex $before 0] getName]
    set after_name [[lindex $after 0] getName]
    if {[lindex $before 1] eq [lindex $after 1] \
        && [dict get $leaf_of $before_name] ne [dict get $leaf_of $after_name]} {
      incr leaf_changes
    }
  }
}
detailed_placement
puts "scan reorder: [llength $chains] chains, [llength $flops] flops, $lockup_count lockup latches,\
  $leaf_changes leaf changes along the chains, [dict size $leaf_members] leaves, $removed repeaters removed"
