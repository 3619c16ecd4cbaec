# Parts of the ECO's sign-off configurations that both grades share. The ECO is judged with its
# own build folder, -D build=build/eco, and its start is release 1.3's routed DEF in that
# release's own folder. Sign-off's reader refuses the database itself, whose schema is newer.

# The ECO moves one delay cell behind the pin's buffer and reroutes the three nets that it joins,
# so every kind is kept but the netlist, whose connections of those three nets change.
[frozen]
start = "build/fvp/layout/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement", "base_layers"]
reason = "netlist: the delay cell on hresetn moves from the pin's net to the register branch, which changes the connections of three nets"
