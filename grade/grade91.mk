# Speed grade 91: release 1.1's function with clk_core at 11.0 ns (90.9 MHz)
# The grade is built from the patched copy of the sources that ECO 1 makes, and laid out anew
# from its own synthesis, with the base's stages, floorplan, clock lines, spares, scan and
# repair. Every step runs in an inner make with the grade's folders and core period, so the
# base's stages, stamps and command files are never rewritten.
GRADE91_PERIOD := 11.0
GRADE91_DIR := $(BUILD)/grade91
GRADE91_SRC := $(GRADE91_DIR)/src
GRADE91_DESIGN := $(GRADE91_SRC)/design.json
GRADE91_RTL := $(addprefix $(GRADE91_SRC)/,$(call design_key,["files"]))
GRADE91_CONFIG := signoff/$(TOP)_grade91.toml
GRADE91_PNR := $(GRADE91_DIR)/pnr
GRADE91_FINAL := $(GRADE91_PNR)/cbus_final
GRADE91_VARS = CORE_PERIOD=$(GRADE91_PERIOD) SYN_DIR=$(GRADE91_DIR)/syn RTL="$(GRADE91_RTL)" \
  PNR_DIR=$(GRADE91_PNR) PNR_IMAGE=runs/grade91_placed.png ROUTED_IMAGE=runs/grade91_routed.png \
  HANDOFF_DIR=$(GRADE91_DIR)/handoff CHECK_SIM_DIR=$(GRADE91_DIR)/scansim REPAIR_PLANTED_DIR=$(GRADE91_DIR)/repair_planted
GRADE91_MAKE = $(MAKE) --no-print-directory $(GRADE91_VARS)

.PHONY: grade91_sources grade91_synth grade91_place grade91_layout grade91_checks grade91_signoff \
  grade91_bench grade91_ci grade91_handoff grade91_repair_planted grade91_equiv

grade91_sources: $(GRADE91_DESIGN)

$(GRADE91_SRC)/inputs.sha256: FORCE $(ECO2_DESIGN)
	$(call stamp,$(ECO2_DESIGN) $(ECO2_RTL) $(wildcard $(ECO2_SRC)/tb/*.sv $(ECO2_SRC)/tb/*.svh) grade/grade91.mk scripts/derive_design.py,grade91 sources $(GRADE91_PERIOD))

# The grade's design description is ECO 1's with the grade's folder and the core clock's
# period and target at the grade's period, since the bench runs at the first clock's period.
$(GRADE91_DESIGN): $(GRADE91_SRC)/inputs.sha256
	rm -rf $(GRADE91_SRC)/rtl $(GRADE91_SRC)/tb $(GRADE91_SRC)/tests
	mkdir -p $(GRADE91_SRC)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/tests $(GRADE91_SRC)/
	python3 scripts/derive_design.py $(ECO2_DESIGN) $(ECO2_SRC) $(GRADE91_SRC) $@.new --period $(GRADE91_PERIOD)
	mv -f $@.new $@

grade91_synth: $(GRADE91_DESIGN)
	$(GRADE91_MAKE) synth

# first judgement: global placement, before the clock tree
grade91_place: grade91_synth
	$(GRADE91_MAKE) place_global check_floorplan

grade91_layout: grade91_synth
	$(GRADE91_MAKE) final gds pictures

# equivalence of the grade's final netlist with the patched RTL
grade91_equiv: grade91_layout
	$(GRADE91_MAKE) equiv EQUIV_NETLIST=$(GRADE91_FINAL).v

# the own checks on the grade's layout and netlist, each with its bad input
# The reset check's bad input patches a file of the frozen RTL, so it runs on the base's
# sources, and grade91_xprop checks the grade's own netlist.
grade91_checks: grade91_layout
	status=0; \
	$(GRADE91_MAKE) -k check_floorplan check_floorplan_routed tree_budget tree_budget_bad check_clocks check_clocks_bad ring_bounds ring_bounds_bad \
	  scan_shift scan_shift_bad grade91_xprop || status=1; \
	$(MAKE) --no-print-directory xprop_bad CHECK_SIM_DIR=$(GRADE91_DIR)/scansim || status=1; \
	exit $$status

.PHONY: grade91_xprop
grade91_xprop:
	$(call xprop_sim,$(CHECK_SIM_DIR)/xprop_netlist,$(GRADE91_FINAL).v)
	$(call sim_status,$(CHECK_SIM_DIR)/xprop_netlist)
	@tail -n 1 $(CHECK_SIM_DIR)/xprop_netlist/run.log | grep -qx 'XPROP PASS'

grade91_bench: $(GRADE91_DESIGN)
	signoff run $(GRADE91_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/grade91_bench

grade91_ci: $(GRADE91_DESIGN)
	signoff run $(GRADE91_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/grade91_ci

grade91_signoff: grade91_layout
	status=0; signoff run $(GRADE91_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k grade91_checks || status=1; \
	exit $$status

grade91_repair_planted: grade91_layout
	$(GRADE91_MAKE) repair_planted

# The grade's abstract must repeat the base's outline and pin shapes, so that the chip's
# floorplan takes either grade.
GRADE91_SAME_ABSTRACT := $(ECO2_ABSTRACT)

grade91_handoff: grade91_layout $(GRADE91_SAME_ABSTRACT)
	$(GRADE91_MAKE) handoff HANDOFF_SAME_ABSTRACT=$(GRADE91_SAME_ABSTRACT)

.PHONY: grade91_handoff_bad
grade91_handoff_bad: grade91_layout $(GRADE91_SAME_ABSTRACT)
	$(GRADE91_MAKE) handoff_grade_bad HANDOFF_SAME_ABSTRACT=$(GRADE91_SAME_ABSTRACT) HANDOFF_BAD_DIR=$(GRADE91_DIR)/handoff_bad

# any of the flow's targets on the grade, as in make grade91_run GRADE91_GOALS=cts
GRADE91_GOALS ?= place_detail
.PHONY: grade91_run
grade91_run: $(GRADE91_DESIGN)
	$(GRADE91_MAKE) $(GRADE91_GOALS)
