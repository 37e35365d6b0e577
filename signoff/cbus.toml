include = ["signoff/cbus.limits.toml", "signoff/cbus_common.toml"]
design = "design.json"

# The base grade's modes: the constraints' core period is left at its default of 12.0 ns.
[[mode]]
name = "func"
sdc = ["constraints/cbus_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbus_shift.sdc"]

[files]
synth = "build/syn/cbus.v"
def = "build/pnr/cbus_final.def"
gds = "build/pnr/cbus_final.gds"
