include = ["signoff/cbus.limits.toml", "signoff/cbus_common.toml"]
design = "build/eco2/src/design.json"

# The base grade's modes: the constraints' core period is left at its default of 12.0 ns.
[[mode]]
name = "func"
sdc = ["constraints/cbus_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbus_shift.sdc"]

[files]
synth = "build/eco2/syn/cbus.v"
def = "build/eco2/pnr/cbus_final.def"
gds = "build/eco2/pnr/cbus_final.gds"

# The change is laid out anew from the patched copy with the frozen base's floorplan and pin
# scripts, so only the ports are held to the frozen design's synthesis.
[frozen]
start = "build/syn/cbus.v"
keep = ["ports"]
reason = "a new layout of the patched copy: the pick logic that the change restructures was flattened by synthesis, and the ring handshake's bounds move the responder"
