# ECO 1: CTRL bit 0 clears at reset, and a revision register at 0x05
# The frozen sources are copied, the patch is applied to the copy, and the copy is synthesized
# on its own as the reference of the changed netlist. The layout starts from the signed-off
# base database and changes metal only.
ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCH := eco/eco1.patch
ECO1_DESIGN := $(ECO1_SRC)/design.json
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(call design_key,["files"]))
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

# synthesis of the patched copy, redone when the copy's content changes
# The inner make gets a layout folder of its own, because reading the flow's rules writes the
# command files of the layout stages, and those of the base must keep the base's netlist.
eco1_synth: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory SYN_DIR=$(ECO1_SYN_DIR) RTL="$(ECO1_RTL)" PNR_DIR=$(ECO1_DIR)/synth_make synth

eco1_bench: $(ECO1_DESIGN)
	signoff run $(ECO1_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/eco1_bench

eco1_ci: $(ECO1_DESIGN)
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco1_ci

# layout
# Each step is redone when the hash of its inputs and command changes. The edit reads the
# signed-off base database, the routing session reads the edited DEF, and the splice takes the
# changed nets' wiring from it into the edited DEF.
ECO1_BASE := build/pnr
ECO1_PNR := $(ECO1_DIR)/pnr
ECO1_FINAL := $(ECO1_PNR)/cbus_eco1
ECO1_ENV = $(PNR_ENV) RESULTS_DIR=$(ECO1_PNR) BASE_ODB=$(ECO1_BASE)/cbus_final.odb \
  SCAN_CHAINS=$(ECO1_BASE)/7_scan_stitch.chains
ECO1_FINAL_OUTPUTS = $(addprefix $(ECO1_FINAL),.odb .def .v .slow.spef .fast.spef)
ECO1_CLOCK_REPORTS = $(foreach name,clocks clocks_shift,$(CORNERS:%=$(ECO1_PNR)/reports/cbus_eco1.$(name).%.txt))

.PHONY: eco1 eco1_layout eco1_wiring eco1_wiring_bad eco1_clocks eco1_scan_shift eco1_xprop eco1_signoff

define eco1_step
	@mkdir -p $(ECO1_PNR)/logs
	$(call stamp,$(1),$(2))
endef

define eco1_run
	@echo "eco1 $(1): log in $(ECO1_PNR)/logs/$(1).log"
	@$(ECO1_ENV) $(ROUTER) -exit $(2) > $(ECO1_PNR)/logs/$(1).log 2>&1 || { tail -n 30 $(ECO1_PNR)/logs/$(1).log; exit 1; }
endef

$(ECO1_PNR)/edit.sha256: FORCE $(ECO1_BASE)/cbus_final.odb
	$(call eco1_step,eco/eco1_edit.tcl $(ECO1_BASE)/cbus_final.odb,edit $(ECO1_ENV))

$(ECO1_PNR)/1_edit.def $(ECO1_PNR)/eco1_nets.txt &: $(ECO1_PNR)/edit.sha256
	$(call eco1_run,edit,eco/eco1_edit.tcl)

$(ECO1_PNR)/route.sha256: FORCE $(ECO1_PNR)/1_edit.def $(ECO1_PNR)/eco1_nets.txt
	$(call eco1_step,eco/eco1_route.tcl $(ECO1_PNR)/1_edit.def $(ECO1_PNR)/eco1_nets.txt $(PNR_LEFS),route $(ECO1_ENV))

$(ECO1_PNR)/2_route_scratch.def: $(ECO1_PNR)/route.sha256 $(ECO1_PNR)/1_edit.def
	$(call eco1_run,route,eco/eco1_route.tcl)
	test ! -s $(ECO1_PNR)/reports/eco1_route.drc.rpt

$(ECO1_PNR)/3_splice.def: $(ECO1_PNR)/2_route_scratch.def eco/eco1_wiring.py
	python3 eco/eco1_wiring.py splice --base $(ECO1_PNR)/1_edit.def --routed $< --nets $(ECO1_PNR)/eco1_nets.txt --out $@

$(ECO1_PNR)/final.sha256: FORCE $(ECO1_PNR)/3_splice.def
	$(call eco1_step,eco/eco1_final.tcl $(FLOW_COMMON) $(PNR_SDCS) $(PNR_VIEWS) $(ECO1_PNR)/3_splice.def,final $(ECO1_ENV))

$(ECO1_FINAL_OUTPUTS) &: $(ECO1_PNR)/final.sha256 $(ECO1_PNR)/3_splice.def
	$(call eco1_run,final,eco/eco1_final.tcl)
	test ! -s $(ECO1_PNR)/reports/cbus_eco1.drc.rpt

$(ECO1_FINAL).gds: flow/gds.py $(ECO1_FINAL).def $(PNR_LEFS) $(LAYOUT_TECH) $(KIT_GDS)
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO1_FINAL).def -rd out_file=$@ \
	  -rd tech_file=$(LAYOUT_TECH) -rd lef_files="$(PNR_LEFS)" -rd gds_files="$(KIT_GDS)" > $(ECO1_PNR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO1_PNR)/logs/gds.log; exit 1; }

eco1_layout: $(ECO1_FINAL_OUTPUTS) $(ECO1_FINAL).gds

# Every net outside the change keeps the base's wiring, clock nets included. The bad input
# moves one point of a clock net.
eco1_wiring: $(ECO1_FINAL).def
	python3 eco/eco1_wiring.py compare --base $(ECO1_BASE)/cbus_final.def --changed $< --nets $(ECO1_PNR)/eco1_nets.txt

eco1_wiring_bad: $(ECO1_FINAL).def
	python3 tests/cases/eco1_clock_moved.py $< $(ECO1_PNR)/clock_moved.def
	! python3 eco/eco1_wiring.py compare --base $(ECO1_BASE)/cbus_final.def --changed $(ECO1_PNR)/clock_moved.def \
	  --nets $(ECO1_PNR)/eco1_nets.txt > $(ECO1_PNR)/logs/wiring_bad.log 2>&1
	grep -q 'compare: clock net .* is wired differently' $(ECO1_PNR)/logs/wiring_bad.log
	@echo "eco1_wiring rejects a clock net moved by tests/cases/eco1_clock_moved.py"

# clock latency and skew after the change, one corner a session
$(ECO1_CLOCK_REPORTS) &: flow/clock_report.tcl $(ECO1_FINAL_OUTPUTS)
	for corner in $(CORNERS); do \
	  CORNER=$$corner STAGE=cbus_eco1 $(ECO1_ENV) $(ROUTER) -exit flow/clock_report.tcl \
	    > $(ECO1_PNR)/logs/clock_report_$$corner.log 2>&1 || { tail -n 30 $(ECO1_PNR)/logs/clock_report_$$corner.log; exit 1; }; \
	done

eco1_clocks: $(ECO1_CLOCK_REPORTS)
	python3 scripts/check_clocks.py $(CLOCK_LIMITS) $^

# scan shift and reset checks on the changed netlist
eco1_scan_shift: $(ECO1_FINAL).v
	$(MAKE) --no-print-directory scan_shift SCAN_NETLIST=$< SCAN_CHAINS=$(ECO1_BASE)/7_scan_stitch.chains \
	  CHECK_SIM_DIR=$(ECO1_DIR)/scansim

eco1_xprop: $(ECO1_FINAL).v
	$(call xprop_sim,$(ECO1_DIR)/scansim/xprop,$<)
	$(call sim_status,$(ECO1_DIR)/scansim/xprop)
	@tail -n 1 $(ECO1_DIR)/scansim/xprop/run.log | grep -qx 'XPROP PASS'

eco1: eco1_layout eco1_wiring eco1_clocks

# sign-off of the change, with its own checks
eco1_signoff: eco1_synth $(ECO1_DESIGN) $(ECO1_FINAL).def $(ECO1_FINAL).gds
	status=0; signoff run $(ECO1_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k eco1_wiring eco1_wiring_bad eco1_clocks eco1_scan_shift eco1_xprop || status=1; \
	exit $$status

# hand-off views of the changed layout, made as for the base
ECO1_HANDOFF_DIR := $(ECO1_DIR)/handoff
ECO1_KEPT = $(ECO1_FINAL_OUTPUTS) $(ECO1_FINAL).gds $(ECO1_CLOCK_REPORTS)

.PHONY: eco1_handoff
eco1_handoff: $(ECO1_KEPT)
	$(MAKE) --no-print-directory handoff PNR_DIR=$(ECO1_PNR) FINAL_BASE=$(ECO1_FINAL) FINAL_NAME=cbus_eco1 \
	  HANDOFF_DIR=$(ECO1_HANDOFF_DIR) HANDOFF_CHAINS=$(ECO1_BASE)/7_scan_stitch.chains $(ECO1_KEPT:%=-o %)
