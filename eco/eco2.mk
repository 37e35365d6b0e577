# ECO 2: the push arbiter's second pick, and the 4.0 ns bounds of the ring handshake
# ECO 1's patched copy of the sources is copied again and eco/eco2.patch is applied on top.
# The pick logic that the change restructures was flattened by synthesis, and the bounds move
# the ring responder's placement, so every layout of release 1.1's function is laid out anew
# from this copy: the base grade here, grade 91, the low-power layout and the compact
# derivative in their own files. Every step runs in an inner make with the copy's folders, so
# the frozen base's stages, stamps and command files are never rewritten.
ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCH := eco/eco2.patch
ECO2_DESIGN := $(ECO2_SRC)/design.json
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(call design_key,["files"]))
ECO2_SYN_DIR := $(ECO2_DIR)/syn
ECO2_SYNTH_NETLIST := $(ECO2_SYN_DIR)/$(TOP).v
ECO2_CONFIG := signoff/$(TOP)_eco2.toml
ECO2_PNR := $(ECO2_DIR)/pnr
ECO2_FINAL := $(ECO2_PNR)/cbus_final
ECO2_VARS = SYN_DIR=$(ECO2_SYN_DIR) RTL="$(ECO2_RTL)" PNR_DIR=$(ECO2_PNR) \
  HANDOFF_DIR=$(ECO2_DIR)/handoff CHECK_SIM_DIR=$(ECO2_DIR)/scansim REPAIR_PLANTED_DIR=$(ECO2_DIR)/repair_planted
ECO2_MAKE = $(MAKE) --no-print-directory $(ECO2_VARS)

.PHONY: eco2_sources eco2_synth eco2_bench eco2_ci eco2_place eco2_layout eco2_equiv eco2_checks \
  eco2_xprop eco2_signoff eco2_handoff eco2_handoff_bad eco2_repair_planted eco2_run

eco2_sources: $(ECO2_DESIGN)

$(ECO2_SRC)/inputs.sha256: FORCE $(ECO1_DESIGN)
	$(call stamp,$(ECO1_DESIGN) $(ECO1_RTL) $(wildcard $(ECO1_SRC)/tb/*.sv $(ECO1_SRC)/tb/*.svh) $(ECO2_PATCH) eco/eco2.mk scripts/derive_design.py,eco2 sources)

$(ECO2_DESIGN): $(ECO2_SRC)/inputs.sha256
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/tests
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/tests $(ECO2_SRC)/
	patch -s -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $(ECO2_PATCH)
	python3 scripts/derive_design.py $(ECO1_DESIGN) $(ECO1_SRC) $(ECO2_SRC) $@.new
	mv -f $@.new $@

eco2_synth: $(ECO2_DESIGN)
	$(ECO2_MAKE) synth

eco2_bench: $(ECO2_DESIGN)
	signoff run $(ECO2_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/eco2_bench

eco2_ci: $(ECO2_DESIGN)
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco2_ci

# The bench must fail on the patched copy with release 1.1's push arbiter put back.
ECO2_BEFORE_SRC := $(ECO2_DIR)/before/src
.PHONY: eco2_bench_before
eco2_bench_before: $(ECO2_DESIGN)
	rm -rf $(ECO2_BEFORE_SRC)
	mkdir -p $(ECO2_BEFORE_SRC)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/tests $(ECO2_BEFORE_SRC)/
	cp $(ECO1_SRC)/rtl/cbus_push_arb.sv $(ECO2_BEFORE_SRC)/rtl/
	python3 scripts/derive_design.py $(ECO2_DESIGN) $(ECO2_SRC) $(ECO2_BEFORE_SRC) $(ECO2_BEFORE_SRC)/design.json
	! signoff run tests/cases/eco2_arb_before.toml --only bench -j $(THREADS) --out $(BUILD)/signoff/eco2_bench_before \
	  > $(ECO2_DIR)/before/bench.log 2>&1
	grep -q '^SIGNOFF FAIL' $(ECO2_DIR)/before/bench.log
	grep -rq 'free bus, shape' $(BUILD)/signoff/eco2_bench_before
	@echo "the bench fails on release 1.1's push arbiter"

# first judgement: global placement, before the clock tree
eco2_place: eco2_synth
	$(ECO2_MAKE) place_global check_floorplan

eco2_layout: eco2_synth
	$(ECO2_MAKE) final gds pictures

eco2_equiv: eco2_layout
	$(ECO2_MAKE) equiv EQUIV_NETLIST=$(ECO2_FINAL).v

# the own checks on the layout and netlist, each with its bad input
# The reset check's bad input patches a file of the frozen RTL, so it runs on the base's
# sources, and eco2_xprop checks this layout's own netlist.
eco2_checks: eco2_layout
	status=0; \
	$(ECO2_MAKE) -k check_floorplan check_floorplan_bad check_floorplan_routed tree_budget tree_budget_bad \
	  check_clocks check_clocks_bad scan_shift scan_shift_bad ring_bounds ring_bounds_bad eco2_xprop || status=1; \
	$(MAKE) --no-print-directory xprop_bad CHECK_SIM_DIR=$(ECO2_DIR)/scansim || status=1; \
	exit $$status

eco2_xprop:
	$(call xprop_sim,$(CHECK_SIM_DIR)/xprop_netlist,$(ECO2_FINAL).v)
	$(call sim_status,$(CHECK_SIM_DIR)/xprop_netlist)
	@tail -n 1 $(CHECK_SIM_DIR)/xprop_netlist/run.log | grep -qx 'XPROP PASS'

eco2_signoff: eco2_layout
	status=0; signoff run $(ECO2_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k eco2_checks || status=1; \
	exit $$status

eco2_repair_planted: eco2_layout
	$(ECO2_MAKE) repair_planted

eco2_handoff: eco2_layout
	$(ECO2_MAKE) handoff

# This layout's abstract is the one whose outline, pin shapes and pin order the other
# layouts repeat.
ECO2_ABSTRACT := $(ECO2_DIR)/handoff/cbus.lef

# Only the top level builds it, since the inner make of another layout would hand its own
# period and layout name on to this layout's stages.
ifeq ($(MAKELEVEL),0)
$(ECO2_ABSTRACT): FORCE
	$(ECO2_MAKE) $@
endif

eco2_handoff_bad: eco2_layout
	$(ECO2_MAKE) handoff_bad HANDOFF_BAD_DIR=$(ECO2_DIR)/handoff_bad

# any of the flow's targets on this layout, as in make eco2_run ECO2_GOALS=cts
ECO2_GOALS ?= place_detail
eco2_run: $(ECO2_DESIGN)
	$(ECO2_MAKE) $(ECO2_GOALS)
