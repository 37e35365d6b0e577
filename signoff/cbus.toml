include = ["signoff/cbus.limits.toml", "signoff/cbus_common.toml"]
design = "design.json"

[files]
synth = "build/syn/cbus.v"
def = "build/pnr/cbus_final.def"
gds = "build/pnr/cbus_final.gds"
