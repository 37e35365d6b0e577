include = ["signoff/cbus.limits.toml", "signoff/cbus_common.toml"]
design = "build/grade91/src/design.json"

# Speed grade 91 runs clk_core at 11.0 ns, and the divided clocks and coprocessor ports follow.
# The shift mode's scan_clk does not change with the grade.
[[mode]]
name = "func"
sdc = ["constraints/cbus_func.sdc"]
vars = { CORE_PERIOD = "11.0" }

[[mode]]
name = "shift"
sdc = ["constraints/cbus_shift.sdc"]

[files]
synth = "build/grade91/syn/cbus.v"
def = "build/grade91/pnr/cbus_final.def"
gds = "build/grade91/pnr/cbus_final.gds"

[[goal]]
figure = "period_ns"
max = 11.0
