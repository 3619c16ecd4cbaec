source [file join [file dirname [info script]] libraries.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design fvp
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# netlist area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    set site [$master getSite]
  }
}

# outline
# The height is a whole number of rows that is also a multiple of the M4 pitch,
# so that the north macros sit flush with the edge with their pins on tracks.
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_pitch [[$tech findLayer M4] getPitch]
set height_step $row_height
while {$height_step % $m4_pitch != 0} {
  incr height_step $row_height
}

# The outline and the pins are release 1.0's, which the top is built around, read from that
# release's pin order view. The outline came from its netlist by the rule of the plan's section
# Outline, and the pins from the pin placer with the edges and bands of section Pins.
set pin_rows {}
set view [open $::env(PIN_VIEW)]
foreach line [split [read $view] \n] {
  if {$line eq "" || [string match #* $line] || [string match pin,* $line]} {
    continue
  }
  lappend pin_rows [split $line ,]
}
close $view
set outline_row [lsearch -inline -index 2 $pin_rows outline]
if {$outline_row eq ""} {
  error "no outline in $::env(PIN_VIEW)"
}
set width [expr {round([lindex $outline_row 8] * $dbu)}]
set height [expr {round([lindex $outline_row 9] * $dbu)}]
if {$width % $site_width != 0 || $height % $height_step != 0} {
  error "outline [lrange $outline_row 8 9] um is not whole sites wide and whole steps of $height_step high"
}

# The rows stop one row short of the north and south edges, so that the supply rails on the
# outer row boundaries stay inside the outline.
set die [list 0 0 [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
set core [list 0 [expr {double($row_height) / $dbu}] [lindex $die 2] [expr {double($height - $row_height) / $dbu}]]
initialize_floorplan -die_area $die -core_area $core -site [$site getName]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  [lindex $die 2] [lindex $die 3] $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / (double($width) * $height)}]]

# macros by master and instance path
set macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set path [string map {\\ {}} [$inst getName]]
  if {$master eq "fakeram7_256x256" && [regexp {^u_state_update[./]u_bank_([0-7])[./]u_macro$} $path -> i]} {
    dict set macros S$i $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {^u_line_buffer[./]u_line_([0-3])[./]u_macro$} $path -> i]} {
    dict set macros L$i $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {^u_color_delay[./]u_color_([0-3])[./]u_macro$} $path -> i]} {
    dict set macros C$i $inst
  } else {
    error "macro $path ($master) has no place in the floorplan"
  }
}
if {[dict size $macros] != 16} {
  error "found [dict size $macros] of the 16 macros"
}

set state_master [[dict get $macros S0] getMaster]
set state_width [$state_master getWidth]
set state_height [$state_master getHeight]
set line_master [[dict get $macros L0] getMaster]
set line_width [$line_master getWidth]
set line_height [$line_master getHeight]

set margin [expr {2 * $dbu}]
set halo [expr {2 * $dbu}]
set state_channel [expr {20 * $dbu}]
set line_channel [expr {14 * $dbu}]

# band heights of the architecture's 198 x 297 um plan, scaled to this outline
set plan_height 297.0
proc snap_down {value pitch} {
  return [expr {int(floor(double($value) / $pitch)) * $pitch}]
}
set north_y [snap_down [expr {$height - $state_height}] $m4_pitch]
set south_y [snap_down [expr {24.0 / $plan_height * $height}] $m4_pitch]
set line_y [snap_down [expr {125.0 / $plan_height * $height}] $m4_pitch]
set color_y [snap_down [expr {$north_y - $halo - $line_height}] $m4_pitch]

# pairs face their channel
# A macro has its pins on the west edge in R0 and on the east edge in MY.
proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# state rows, S0 to S3 south and S4 to S7 flush north, each MY, channel, R0, MY, channel, R0
set state_x {}
set x $margin
for {set pair 0} {$pair < 2} {incr pair} {
  lappend state_x $x [expr {$x + $state_width + $state_channel}]
  set x [expr {$x + 2 * $state_width + $state_channel}]
}
foreach i {0 1 2 3} {
  set orient [expr {$i % 2 == 0 ? "MY" : "R0"}]
  place_macro_at [dict get $macros S$i] [lindex $state_x $i] $south_y $orient
  place_macro_at [dict get $macros S[expr {$i + 4}]] [lindex $state_x $i] $north_y $orient
}
set channel_a [list [expr {[lindex $state_x 0] + $state_width}] [lindex $state_x 1]]
set channel_b [list [expr {[lindex $state_x 2] + $state_width}] [lindex $state_x 3]]

# luma pairs stacked in the front end, L0 L1 below L2 L3
set line_pair_x [list $margin [expr {$margin + $line_width + $line_channel}]]
foreach i {0 1 2 3} {
  set orient [expr {$i % 2 == 0 ? "MY" : "R0"}]
  place_macro_at [dict get $macros L$i] [lindex $line_pair_x [expr {$i % 2}]] \
    [expr {$line_y + ($i / 2) * $line_height}] $orient
}

# color pairs in one row over the middle of the state update region
set pair_width [expr {2 * $line_width + $line_channel}]
set color_center [expr {([lindex $channel_a 1] + [lindex $channel_b 0]) / 2}]
set color_x [expr {$color_center - $pair_width}]
foreach i {0 1 2 3} {
  set orient [expr {$i % 2 == 0 ? "MY" : "R0"}]
  set x [expr {$color_x + ($i / 2) * $pair_width + ($i % 2) * ($line_width + $line_channel)}]
  place_macro_at [dict get $macros C$i] $x $color_y $orient
}

foreach name [lsort -dictionary [dict keys $macros]] {
  set inst [dict get $macros $name]
  set box [$inst getBBox]
  puts [format "%-3s %-38s %-2s %8.3f %8.3f %8.3f %8.3f" $name [string map {\\ {}} [$inst getName]] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# monitor keep-out, 20 x 20 um and its 2 um halo
set keepout_size [expr {24 * $dbu}]
set keepout_x [expr {round(0.40 * $width - $keepout_size / 2.0)}]
set keepout_y [expr {round(0.45 * $height - $keepout_size / 2.0)}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# rows clear of the macros' halos and of the keep-out
# cut_rows leaves rows under placement blockages, so the rows through the keep-out are split here.
cut_rows -halo_width_x [expr {double($halo) / $dbu}] -halo_width_y [expr {double($halo) / $dbu}]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 || [$box yMin] >= $keepout_y2 || [$box xMax] <= $keepout_x1 || [$box xMin] >= $keepout_x2} {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orient [$row getOrient]
  set sites [$row getSiteCount]
  set left_sites [expr {int(floor(double($keepout_x1 - $row_x) / $site_width))}]
  set right_first [expr {int(ceil(double($keepout_x2 - $row_x) / $site_width))}]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $site_width
  }
  if {$right_first < $sites} {
    odb::dbRow_create $block ${name}_east $site [expr {$row_x + $right_first * $site_width}] $row_y \
      $orient HORIZONTAL [expr {$sites - $right_first}] $site_width
  }
}

# pins
# Each shape runs from its edge inward, so that a size of an odd number of nanometres lands on
# the same coordinates as in the view's layout.
set placed_pins 0
foreach row $pin_rows {
  lassign $row name direction use edge order layer x y pin_width pin_height
  if {$use ne "signal"} {
    continue
  }
  set center_x [expr {round($x * $dbu)}]
  set center_y [expr {round($y * $dbu)}]
  set shape_width [expr {round($pin_width * $dbu)}]
  set shape_height [expr {round($pin_height * $dbu)}]
  switch $edge {
    S {set box [list [expr {$center_x - $shape_width / 2}] 0 [expr {$center_x + $shape_width / 2}] $shape_height]}
    W {set box [list 0 [expr {$center_y - $shape_height / 2}] $shape_width [expr {$center_y + $shape_height / 2}]]}
    E {set box [list [expr {$width - $shape_width}] [expr {$center_y - $shape_height / 2}] $width \
         [expr {$center_y + $shape_height / 2}]]}
    default {error "pin $name on edge $edge"}
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "$::env(PIN_VIEW) names $name, which is not a port"
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer] {*}$box
  $pin setPlacementStatus FIRM
  incr placed_pins
}
set ports [llength [concat [all_inputs] [all_outputs]]]
if {$placed_pins != $ports} {
  error "$::env(PIN_VIEW) places $placed_pins pins of $ports ports"
}

write_db $::env(LAYOUT_DIR)/1_floorplan.odb
write_def $::env(LAYOUT_DIR)/1_floorplan.def
