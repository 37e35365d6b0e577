include = ["signoff/cbus_compact.limits.toml", "signoff/cbus_common.toml"]
design = "build/eco2/src/design.json"

# The compact derivative lays out release 1.1's function (ECO 1's patched sources and their
# synthesis) in a slot 20% smaller than the base's. Its limits are the base's with the die
# goal of the slot, so this file takes them in place of signoff/cbus.limits.toml. The base
# grade's clocks: the constraints' core period is left at its default of 12.0 ns.
[[mode]]
name = "func"
sdc = ["constraints/cbus_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbus_shift.sdc"]

[files]
synth = "build/eco2/syn/cbus.v"
def = "build/compact/pnr/cbus_final.def"
gds = "build/compact/pnr/cbus_final.gds"
