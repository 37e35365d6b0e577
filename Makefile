SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth synth-bad-sdc equiv equiv-synth early early-synth bench ci signoff kit clean FORCE

all: synth

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
SYNTH_THREADS ?= 4

# design
design_key = $(shell python3 -c 'import json; d = json.load(open("design.json")); v = d$(1); print(" ".join(v) if isinstance(v, list) else v)')
TOP := $(call design_key,["top"])
RTL := $(call design_key,["files"])
RTL_INCLUDE := $(call design_key,["inc"])
RESETS := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(r["port"] for r in [d["reset"]] + d.get("more_resets", [])))')

# build/ is absent in a clean checkout and a link in some work trees
BUILD := build
BUILD_REAL := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)

# constraints
SDC_FUNC := constraints/cbus_func.sdc
SDC_SHIFT := constraints/cbus_shift.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
SDC_HELPER := /opt/signoff

# kit
KIT_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
LIB_SLOW := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
KIT_SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# run-time SRAM views
KIT_DIR := $(BUILD)/kit
KIT_SRAM_LIBS := $(KIT_SRAMS:%=$(KIT_DIR)/%.lib)
KIT_SRAM_LEFS := $(KIT_SRAMS:%=$(KIT_DIR)/%.lef)

kit: $(KIT_SRAM_LIBS) $(KIT_SRAM_LEFS)

# The views limit address and mask pins to 0.04 ns, which no cell meets and which stops timing
# repair. The copies leave that limit out, and the SDC holds those pins to the design limit.
$(KIT_DIR)/%.lib: $(KIT_SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@
	! grep -q 'max_transition *: *0\.04' $@

# The macro LEFs carry no antenna figures, so the router would not protect the gates behind
# their inputs. Each input pin gets a gate area, so that antenna repair covers it.
$(KIT_DIR)/%.lef: $(KIT_SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@
	grep -q ANTENNAGATEAREA $@

# content stamps
# A stamp is rewritten only when the hash of its inputs and command changes, so a stage is
# redone on a change of content and not on a new date alone.
stamp_hash = { sha256sum $(1); printf '%s\n' '$(subst ','\'',$(2))'; } | sha256sum

define stamp
	@mkdir -p $(@D)
	@$(call stamp_hash,$(1),$(2)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# synthesis
SYN_DIR := $(BUILD)/syn
SYNTH_NETLIST := $(SYN_DIR)/$(TOP).v
SYNTH_INPUTS = $(RTL) $(SDC_FILES) $(KIT_SRAM_LIBS) $(SYNTH_SCRIPT) tools/tools.mk design.json

$(SYN_DIR)/inputs.sha256: FORCE $(KIT_SRAM_LIBS)
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_COMMAND))

synth: $(SYNTH_NETLIST)

EQUIV_NETLIST ?= $(SYNTH_NETLIST)

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include flow/handoff.mk
include eco/eco1.mk
include eco/eco2.mk
include grade/grade91.mk
include lp/lp.mk
include compact/compact.mk
include tools/check_sim.mk
include model/model.mk

# equivalence
equiv: $(EQUIV_REPORT)

equiv-synth:
	$(MAKE) equiv EQUIV_NETLIST=$(SYNTH_NETLIST)

# sign-off
SIGNOFF_CONFIG := signoff/$(TOP).toml
PLACED_DEF ?= $(PNR_DIR)/5_place_global.def
PLACED_NETLIST ?= $(PNR_DIR)/5_place_global.v
FINAL_DEF ?= $(PNR_DIR)/cbus_final.def
FINAL_GDS ?= $(PNR_DIR)/cbus_final.gds

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS)

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST)

# clock tree budget per sink, estimated from the placed design
.PHONY: tree_budget tree_budget_bad
tree_budget: $(PLACED_DEF)
	python3 scripts/tree_budget.py --def $(PLACED_DEF)

tree_budget_bad:
	@! python3 scripts/tree_budget.py --def tests/cases/tree_budget_far.def
	@echo "tree_budget rejects tests/cases/tree_budget_far.def"

# SRAM port gates' and register bank gates' branches, from the pad step's report, for a layout
# with those gates
BANK_GATES ?= 0
.PHONY: tree_budget_gates tree_budget_gates_bad
tree_budget_gates: $(PNR_DIR)/8_cts.odb
	python3 scripts/tree_budget.py --taps $(PNR_DIR)/reports/8_cts.taps.txt \
	  --bank-gates $(BANK_GATES) --def $(PNR_DIR)/6_place_detail.def

tree_budget_gates_bad:
	@! python3 scripts/tree_budget.py --taps tests/cases/tree_budget_macro_late.txt
	@echo "tree_budget rejects tests/cases/tree_budget_macro_late.txt"
	@for case in late wide; do \
	  ! python3 scripts/tree_budget.py --taps tests/cases/tree_budget_bank_$$case.txt --bank-gates 1 \
	    --def tests/cases/tree_budget_bank.def || exit 1; \
	  echo "tree_budget rejects tests/cases/tree_budget_bank_$$case.txt"; \
	done

# The flow's share runs on the base grade's layout of ECO 2's copy, the layout that is handed
# off, and the frozen sources keep their bench. The reset check's bad input patches a file of
# the frozen RTL, so it runs on those sources.
ci:
	$(MAKE) bench
	$(MAKE) eco2_ci
	$(MAKE) eco2_bench_before
	$(MAKE) grade91_ci
	$(MAKE) lp_ci
	$(MAKE) compact_ci
	$(ECO2_MAKE) place_global
	$(ECO2_MAKE) equiv EQUIV_NETLIST=$(ECO2_PNR)/5_place_global.v
	signoff run $(ECO2_CONFIG) --early $(ECO2_PNR)/5_place_global.def
	$(ECO2_MAKE) check_floorplan check_floorplan_bad tree_budget tree_budget_bad ring_bounds_bad xprop
	$(MAKE) xprop_bad

# The own checks run whatever the sign-off command says, and the target fails if either failed.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv. Every layout of release
# 1.1's function with ECO 2 is signed off: the base grade, grade 91, the low-power layout and the
# compact derivative. The frozen base and ECO 1's metal change are rebuilt from release 1.4.
# ECO 2's frozen table compares its ports with the frozen design's synthesis.
eco2_signoff: $(SYNTH_NETLIST)

signoff: $(SYNTH_NETLIST)
	status=0; \
	$(MAKE) eco2_signoff || status=1; \
	$(MAKE) grade91_signoff || status=1; \
	$(MAKE) lp_signoff || status=1; \
	$(MAKE) compact_signoff || status=1; \
	exit $$status

clean:
	rm -rf $(SYN_DIR) $(KIT_DIR)

FORCE:
