# ECO 1: CTRL bit 0 clears at reset, and a revision register at 0x05
# The frozen sources are copied, the patch is applied to the copy, and the copy is synthesized
# on its own as the reference of the changed netlist. The layout starts from the signed-off
# base database and changes metal only.
ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCH := eco/eco1.patch
ECO1_DESIGN := $(ECO1_SRC)/design.json
ECO1_RTL := $(RTL:%=$(ECO1_SRC)/%)
ECO1_SYN_DIR := $(ECO1_DIR)/syn
ECO1_SYNTH_NETLIST := $(ECO1_SYN_DIR)/$(TOP).v
ECO1_CONFIG := signoff/$(TOP)_eco1.toml
ECO1_COPIED = $(RTL) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv tests/*.sv tests/cases/*) design.json

.PHONY: eco1_sources eco1_synth eco1_bench eco1_ci

eco1_sources: $(ECO1_DESIGN)

$(ECO1_SRC)/inputs.sha256: FORCE
	$(call stamp,$(ECO1_COPIED) $(ECO1_PATCH) eco/eco1.mk,eco1 sources)

# The copy's design description names the patched RTL and testbench. The testbench data
# and the documents stay those of the base.
$(ECO1_DESIGN): $(ECO1_SRC)/inputs.sha256
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/tests
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb tests $(ECO1_SRC)/
	patch -s -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $(ECO1_PATCH)
	python3 -c 'import json, sys; d = json.load(open("design.json")); p = sys.argv[1] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["inc"] = [p + f for f in d["inc"]]; \
	  b = d["bench"]; b["files"] = [p + f for f in b["files"]]; b["inc"] = [p + f for f in b["inc"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO1_SRC) $@.new
	mv -f $@.new $@

eco1_synth: $(ECO1_SYNTH_NETLIST)

$(ECO1_SYNTH_NETLIST): $(ECO1_DESIGN)
	$(MAKE) --no-print-directory SYN_DIR=$(ECO1_SYN_DIR) RTL="$(ECO1_RTL)" $@

eco1_bench: $(ECO1_DESIGN)
	signoff run $(ECO1_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/eco1_bench

eco1_ci: $(ECO1_DESIGN)
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco1_ci
