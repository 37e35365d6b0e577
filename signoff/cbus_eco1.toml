include = ["signoff/cbus.limits.toml", "signoff/cbus_common.toml"]
design = "build/eco1/src/design.json"

# The base grade's modes: the constraints' core period is left at its default of 12.0 ns.
[[mode]]
name = "func"
sdc = ["constraints/cbus_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbus_shift.sdc"]

[files]
synth = "build/eco1/syn/cbus.v"
def = "build/eco1/pnr/cbus_eco1.def"
gds = "build/eco1/pnr/cbus_eco1.gds"

# The change is made in metal on the signed-off base layout, with spare cells rewired.
[frozen]
start = "build/pnr/cbus_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["via4", "met5"]
reason = "a metal-only change: the changed nets are routed again on met1 to met3 with every other net held, and their old wires leave met1 to met4"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 50
