# bist-active registers
# the controller's own register selects the state macro collars, and each line and color wrapper
# keeps a registered copy beside its macro
set bist_active_registers [get_cells {u_mbist.bist_active$* u_line_buffer.u_line_*.collar_select$*
  u_color_delay.u_color_*.collar_select$*}]

# macros behind the collars
set collar_macros [get_cells -filter "is_memory" *]

# collar settling
# Only synthesis and the layout's settle mode leave bist-active free. The macro clock gates' enables
# are timed in one cycle, since the assertion covers only the macro pins.
if {$fvp_mode in {flow settle}} {
  # The first access after a change of bist-active comes 3 cycles after the collar selects
  # change, when a START that waited behind a run writes the line and color macros. Assertions at
  # every macro in the RTL hold each access to that, so the collar paths have 3 cycles.
  set_multicycle_path 3 -setup -from $bist_active_registers -to $collar_macros
  # hold stays at the launch edge for the same 3-cycle collar paths
  set_multicycle_path 2 -hold -from $bist_active_registers -to $collar_macros
}
