source [file join [file dirname [info script]] libraries.tcl]

foreach lib $liberty_files {
  read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set max_chain_length 1000

# scan flops
# SDFH and SDFL have only QN, which inverts like the QN of DFFHQN and DFFLQN, so those
# swap pin for pin. A flop with Q gets an inverter on D to keep its output.
# Flops with an asynchronous set or reset are the reset synchronizers and stay as they are.
set swapped 0
set inverted 0
set clock_gates 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)(x\d)_ASAP7_75t_(\w+)$} $master -> edge has_qn size flavor]} {
    if {[string match ICG* $master]} {
      incr clock_gates
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend kept "[string map {\\ {}} [$inst getName]] ($master)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}${size}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect [dict get $pins CLK]
  if {[dict exists $pins QN]} {
    [$scan_inst findITerm QN] connect [dict get $pins QN]
  } elseif {[dict exists $pins Q]} {
    [$scan_inst findITerm QN] connect [dict get $pins Q]
  }
  if {$has_qn eq "N"} {
    [$scan_inst findITerm D] connect [dict get $pins D]
  } else {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavor] ${name}_d_inverter]
    set inverted_net [odb::dbNet_create $block ${name}_d_inverted]
    [$inverter findITerm A] connect [dict get $pins D]
    [$inverter findITerm Y] connect $inverted_net
    [$scan_inst findITerm D] connect $inverted_net
    incr inverted
  }
  incr swapped
}
puts "scan: $swapped flops swapped, $inverted with an inverter on D"
puts "scan: $clock_gates clock gates and [llength $kept] other sequential cells kept: [join $kept {, }]"
foreach cell $kept {
  if {![string match *DFFASRHQN* $cell]} {
    error "scan: $cell is not a reset synchronizer flop"
  }
}
global_connect

# first placement for the stitching
set placement_density $::env(PLACE_DENSITY)
global_placement -density $placement_density

# clock of each flop, followed back through buffers, inverters and clock gates
set clock_of_net [dict create]
proc clock_source {net} {
  global clock_of_net
  set name [$net getName]
  if {[dict exists $clock_of_net $name]} {
    return [dict get $clock_of_net $name]
  }
  set source unclocked
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$source ne "unclocked" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    foreach input {CLK A} {
      set pin [$driver findITerm $input]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set source [clock_source [$pin getNet]]
        break
      }
    }
  }
  dict set clock_of_net $name $source
  return $source
}

set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq "unclocked"} {
    error "scan: [$inst getName] has no clock port behind it"
  }
  lappend flops [list $inst $clock/$edge]
}

# A flop whose D comes straight from another domain or from an input port is a
# synchronizer's first stage, which must not end a chain.
set first_stage [dict create]
set domain_of [dict create]
foreach entry $flops {
  lassign $entry inst domain
  dict set domain_of [$inst getName] $domain
}
foreach entry $flops {
  lassign $entry inst domain
  set net [[$inst findITerm D] getNet]
  if {[llength [$net getBTerms]] > 0} {
    dict set first_stage [$inst getName] 1
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [dict exists $domain_of [$driver getName]] \
        && [dict get $domain_of [$driver getName]] ne $domain} {
      dict set first_stage [$inst getName] 1
    }
  }
}

puts "scan: [dict size $first_stage] flops take D from another domain or an input port"

# order by domain, then in a serpentine over horizontal strips
set strip_height [expr {10 * [$block getDbUnitsPerMicron]}]
set keyed {}
foreach entry $flops {
  lassign $entry inst domain
  lassign [$inst getLocation] x y
  set strip [expr {$y / $strip_height}]
  set along [expr {$strip % 2 == 0 ? $x : -$x}]
  lappend keyed [list $domain $strip $along $inst]
}
# hclk comes first, so the chain that changes domain ends on clk_core like every other and
# every scan output leaves on clk_core
set ordered {}
foreach entry [lsort -decreasing -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
  lappend ordered [list [lindex $entry 3] [lindex $entry 0]]
}

set flop_count [llength $ordered]
set base_length [expr {$flop_count / $chain_count}]
set longer_chains [expr {$flop_count % $chain_count}]
if {$base_length + ($longer_chains > 0) > $max_chain_length} {
  error "scan: $flop_count flops do not fit $chain_count chains of $max_chain_length"
}

# stitch
set scan_enable [[$block findBTerm scan_en] getNet]
foreach entry $ordered {
  [[lindex $entry 0] findITerm SE] connect $scan_enable
}

# Clock gates that synthesis inferred come with their test enable tied low, so their
# registers would not shift. Every clock gate opens on scan_en.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
  }
}
puts "scan: $opened clock gates had their test enable moved to scan_en"
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
proc same_flavor {db cell inst} {
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavor
  return [$db findMaster ${cell}_ASAP7_75t_$flavor]
}
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_[string tolower $pin]]
    $iterm connect $net
  }
  return $net
}

set chain_file [open $::env(LAYOUT_DIR)/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tdomain\tcell"
set lockup_count 0
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base_length + ($chain < $longer_chains)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  for {set last [expr {$length - 1}]} {$last > 0} {incr last -1} {
    if {![dict exists $first_stage [[lindex $members $last 0] getName]]} {
      break
    }
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  set previous_net [port_net $block scan_in\[$chain\]]
  set previous_domain ""
  set position 0
  foreach entry $members {
    lassign $entry inst domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block [same_flavor $db DLLx1 $previous_inst] scan_lockup_$lockup_count]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [output_net $block $latch Q]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      puts $chain_file "$chain\t$position\t[$latch getName]\t$previous_domain\tlockup"
      incr lockup_count
      incr position
    }
    [$inst findITerm SI] connect $previous_net
    puts $chain_file "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t$domain\t[[$inst getMaster] getName]"
    set previous_net [output_net $block $inst QN]
    set previous_domain $domain
    set previous_inst $inst
    incr position
  }

  # the scan output takes a buffer from the last flop, in place of its tie-off
  set out_net [port_net $block scan_out\[$chain\]]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set driven 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set driven 1
        }
      }
      if {!$driven} {
        foreach other [$driver getITerms] {
          $other disconnect
        }
        odb::dbInst_destroy $driver
      }
    }
  }
  # The scan output is gated by scan_en, so in functional mode it reads 0 as the RTL's tie-off
  # does, and never shows a data register that has no reset.
  set gate [odb::dbInst_create $block [same_flavor $db AND2x2 $previous_inst] scan_out_gate_$chain]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $out_net
  $gate setLocation {*}[$previous_inst getLocation]
  $gate setPlacementStatus PLACED
  puts "scan: chain $chain has $length flops"
}
close $chain_file
puts "scan: $flop_count flops in $chain_count chains, $lockup_count lockup latches"
global_connect

write_db $::env(LAYOUT_DIR)/3_scan.odb
