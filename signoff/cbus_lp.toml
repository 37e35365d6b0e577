include = ["signoff/cbus.limits.toml", "signoff/cbus_common.toml"]
design = "build/lp/src/design.json"

# The low-power layout keeps the base grade's clocks, so the constraints' core period is left
# at its default of 12.0 ns. The constraints leave clk_core on the outputs of its macro port
# gates, so the divided ports' paths are timed against the core period.
[[mode]]
name = "func"
sdc = ["constraints/cbus_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbus_shift.sdc"]

[files]
synth = "build/lp/syn/cbus.v"
def = "build/lp/pnr/cbus_final.def"
gds = "build/lp/pnr/cbus_final.gds"

[[goal]]
figure = "power_mw"
max = 80.0
