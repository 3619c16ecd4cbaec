# Parts of the ECO's sign-off configurations that both grades share. The ECO is judged with its
# own build folder, -D build=build/eco, and its start is release 1.3's routed database in that
# release's own folder.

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
start = "build/fvp/layout/7_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement", "base_layers"]
reason = "netlist: the delay cell on hresetn moves from the pin's net to the register branch, which changes the connections of three nets"
