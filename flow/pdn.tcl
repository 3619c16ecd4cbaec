read_db $::env(LAYOUT_DIR)/1_floorplan.odb

set block [ord::get_db_block]

# well taps in the threshold flavor of the registers
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} $master -> flavor]} {
    break
  }
}
set tap_master TAPCELL_ASAP7_75t_$flavor
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 \
  -halo_width_x 2 -halo_width_y 2

# supplies of cells, taps and macros
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid from the rails up to the chip grid on M8 and M9
# M7 carries only the straps that join M6 to M8, to leave it to signals. M8 and M9 are as wide
# and as dense as their rules allow (2 um at an 8 um pitch, half the layer), because M9 is thin
# and each bump feeds its 50 um square through it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 8.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 8.0 -offset 5.0

# Via arrays between M6 and M7 and between M8 and M9 are spread out, because the
# default cut pitch breaks the kit's via spacing rules there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# M5 straps across the macros' M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1 1 1 1} \
  -orient {R0 MY MX R180}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# supply pins on M9 alone
# pdngen also makes pins where lower straps and rails meet the die edge, and the chip feeds
# the block only from its M9 straps.
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set shapes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
  foreach shape $shapes {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin {*}$shape
    $pin setPlacementStatus FIRM
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LAYOUT_DIR)/2_pdn.odb
