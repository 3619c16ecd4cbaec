# Parts of the ECO's sign-off configurations that both grades share. The ECO is judged with its
# own build folder, -D build=build/eco, and its start is release 1.3's routed DEF in that
# release's own folder. Sign-off's reader refuses the database itself, whose schema is newer.

# release 1.4 target: the bus reset at the bus's input budget of 1.8 ns
# It is given as 45% of the 4.0 ns hclk period, because sign-off refuses a port's input_ns that
# follows the locked catch-all entry, which gives input_pct, and the locked file always comes first.
[[timing.port]]
name = ["hresetn"]
modes = ["func", "bist"]
input_pct = [0, 45]

# The ECO moves one delay cell behind the pin's buffer and reroutes the three nets that it joins,
# so every kind is kept but the netlist, whose connections of those three nets change.
[frozen]
start = "build/fvp/layout/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement", "base_layers"]
reason = "netlist: the delay cell on hresetn moves from the pin's net to the register branch, which changes the connections of three nets"

# own check on a bad input: one SDC view with release 1.3's input delay on hresetn
[[fault]]
name = "reset_budget_of_release_1_3"
build = "sed -i '/hresetn/s/-max 1800 /-max 1600 /' $build/final/fvp_bist_TT.sdc"
command = "make --no-print-directory reset-budget FINAL_DIR=$build/final"
says = "FAIL reset-budget: fvp_bist_TT.sdc: hresetn max [1600.0], wanted 1800 ps"
needs = ["$build/final/fvp_bist_TT.sdc"]
