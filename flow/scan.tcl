source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

foreach lib $liberty_files {
  read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# scan flops
# SDFH and SDFL have only QN, which inverts like the QN of DFFHQN and DFFLQN, so those
# swap pin for pin. A flop with Q gets an inverter on D to keep its output.
# Flops with an asynchronous set or reset are the reset synchronizers and the stream ports' reset
# stages, and stay as they are.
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

set flops [scan_flops $block]
set first_stage [first_stages $flops]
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

set chains [cut_chains $ordered $chain_count $first_stage]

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

# chains from the scan inputs
# This order only serves until the clock tree stage, which stitches the chains again by clock leaf
# and writes the chain list that the checks read.
set head_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend head_nets [port_net $block scan_in\[$chain\]]
}
set lockup_count [stitch_chains $block $chains $head_nets $::env(LAYOUT_DIR)/3_scan_chains.tsv]
set chain 0
foreach members $chains {
  puts "scan: chain $chain has [llength $members] flops"
  incr chain
}
puts "scan: [llength $ordered] flops in $chain_count chains, $lockup_count lockup latches"
global_connect

write_db $::env(LAYOUT_DIR)/3_scan.odb
