source [file join [file dirname [info script]] libraries.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# signal and clock wires over the cells, without the supply grid and the fillers
set options {}
foreach control {Nets/Power Nets/Ground "Instances/Physical/Fill cell" Instances/Physical/Welltap
    Layers/M8 Layers/M9 Layers/V7 Layers/V8} {
  lappend options -display_option [list $control false]
}
set width 1000
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE)
