# bist-active registers
# the controller's own register selects the state macro collars, and each line and color wrapper
# keeps a registered copy beside its macro
set bist_active_registers [get_cells {u_mbist.bist_active$* u_line_buffer.u_line_*.collar_select$*
  u_color_delay.u_color_*.collar_select$*}]

# macros behind the collars
set collar_macros [get_cells -filter "is_memory" *]
