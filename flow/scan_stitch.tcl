# clock port behind a clock net, followed back through buffers, inverters and clock gates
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

# scan flops and their domain, a clock and an edge (hclk/H)
proc scan_flops {block} {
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
  return $flops
}

proc is_repeater {inst} {
  return [expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# what drives a net from behind buffers and inverters: {port bterm}, {instance inst} or {none NULL}
proc signal_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    if {![is_repeater $driver]} {
      return [list instance $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {none NULL}
}

# A flop whose D comes from another domain or from an input port, through nothing but buffers and
# inverters, is a synchronizer's first stage, which must not end a chain.
proc first_stages {flops} {
  set domain_of [dict create]
  foreach entry $flops {
    lassign $entry inst domain
    dict set domain_of [$inst getName] $domain
  }
  set first_stage [dict create]
  foreach entry $flops {
    lassign $entry inst domain
    lassign [signal_source [[$inst findITerm D] getNet]] kind source
    if {$kind eq "port"} {
      dict set first_stage [$inst getName] 1
    } elseif {$kind eq "instance" && [dict exists $domain_of [$source getName]] \
        && [dict get $domain_of [$source getName]] ne $domain} {
      dict set first_stage [$inst getName] 1
    }
  }
  return $first_stage
}

# balanced chains in the given order, each ending on a flop that is not a first stage
proc cut_chains {ordered chain_count first_stage} {
  set max_chain_length 1000
  set flop_count [llength $ordered]
  set base_length [expr {$flop_count / $chain_count}]
  set longer_chains [expr {$flop_count % $chain_count}]
  if {$base_length + ($longer_chains > 0) > $max_chain_length} {
    error "scan: $flop_count flops do not fit $chain_count chains of $max_chain_length"
  }
  set chains {}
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
    if {[lindex $members end 1] ne [lindex $ordered end 1]} {
      error "scan: chain $chain ends on [lindex $members end 1], not on [lindex $ordered end 1]"
    }
    lappend chains $members
  }
  return $chains
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc same_flavor {cell inst} {
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavor
  return [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavor]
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

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The chain tie-off of synthesis drives each scan output until its gate is made.
proc remove_tie_off {block port} {
  foreach iterm [[port_net $block $port] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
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

# Connect each chain from its head net through the scan inputs, with a lockup latch at each change
# of domain and the scan output gate after the last flop, and write the chain list. Latches and
# gates that the block already has are reconnected. A latch is moved beside its flop, while a gate
# stays where placement put it for the path from scan_en to its port.
proc stitch_chains {block chains head_nets chain_path} {
  set scan_enable [[$block findBTerm scan_en] getNet]
  set chain_file [open $chain_path w]
  puts $chain_file "chain\tposition\tinstance\tdomain\tcell"
  set lockup_count 0
  set chain 0
  foreach members $chains previous_net $head_nets {
    set previous_domain ""
    set position 0
    foreach entry $members {
      lassign $entry inst domain
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        set latch [$block findInst scan_lockup_$lockup_count]
        if {$latch eq "NULL"} {
          set latch [odb::dbInst_create $block [same_flavor DLLx1 $previous_inst] scan_lockup_$lockup_count]
        }
        connect_pin $latch D $previous_net
        connect_pin $latch CLK [[$previous_inst findITerm CLK] getNet]
        set previous_net [output_net $block $latch Q]
        $latch setLocation {*}[$previous_inst getLocation]
        $latch setPlacementStatus PLACED
        puts $chain_file "$chain\t$position\t[$latch getName]\t$previous_domain\tlockup"
        incr lockup_count
        incr position
      }
      connect_pin $inst SI $previous_net
      puts $chain_file "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t$domain\t[[$inst getMaster] getName]"
      set previous_net [output_net $block $inst QN]
      set previous_domain $domain
      set previous_inst $inst
      incr position
    }

    # The scan output is gated by scan_en, so in functional mode it reads 0 as the RTL's tie-off
    # does, and never shows a data register that has no reset.
    set gate [$block findInst scan_out_gate_$chain]
    if {$gate eq "NULL"} {
      remove_tie_off $block scan_out\[$chain\]
      set gate [odb::dbInst_create $block [same_flavor AND2x2 $previous_inst] scan_out_gate_$chain]
      [$gate findITerm B] connect $scan_enable
      [$gate findITerm Y] connect [port_net $block scan_out\[$chain\]]
      $gate setLocation {*}[$previous_inst getLocation]
      $gate setPlacementStatus PLACED
    }
    connect_pin $gate A $previous_net
    incr chain
  }
  close $chain_file
  return $lockup_count
}
