# Low-power layout: release 1.1's function at 12.0 ns with each SRAM port clock gated
# The layout is built from ECO 1's patched copy of the sources with lp/lp.patch applied on
# top, and laid out anew from its own synthesis, with the base's stages, floorplan, clock
# lines, spares, scan and repair. Every step runs in an inner make with the layout's folders
# and name, so the base's stages, stamps and command files are never rewritten.
LP_DIR := $(BUILD)/lp
LP_SRC := $(LP_DIR)/src
LP_PATCH := lp/lp.patch
LP_DESIGN := $(LP_SRC)/design.json
LP_RTL := $(addprefix $(LP_SRC)/,$(call design_key,["files"]))
LP_CONFIG := signoff/$(TOP)_lp.toml
LP_PNR := $(LP_DIR)/pnr
LP_FINAL := $(LP_PNR)/cbus_final
LP_VARS = LAYOUT_NAME=lp SYN_DIR=$(LP_DIR)/syn RTL="$(LP_RTL)" \
  PNR_DIR=$(LP_PNR) PNR_IMAGE=runs/lp_placed.png ROUTED_IMAGE=runs/lp_routed.png \
  HANDOFF_DIR=$(LP_DIR)/handoff CHECK_SIM_DIR=$(LP_DIR)/scansim REPAIR_PLANTED_DIR=$(LP_DIR)/repair_planted \
  BANK_GATES=56
LP_MAKE = $(MAKE) --no-print-directory $(LP_VARS)

.PHONY: lp_sources lp_synth lp_place lp_layout lp_checks lp_signoff lp_power lp_bench lp_ci \
  lp_handoff lp_repair_planted lp_equiv lp_xprop lp_bench_bad

lp_sources: $(LP_DESIGN)

$(LP_SRC)/inputs.sha256: FORCE $(ECO2_DESIGN)
	$(call stamp,$(ECO2_DESIGN) $(ECO2_RTL) $(wildcard $(ECO2_SRC)/tb/*.sv $(ECO2_SRC)/tb/*.svh) $(LP_PATCH) lp/lp.mk scripts/derive_design.py,lp sources)

$(LP_DESIGN): $(LP_SRC)/inputs.sha256
	rm -rf $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/tests
	mkdir -p $(LP_SRC)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/tests $(LP_SRC)/
	patch -s -p1 -d $(LP_SRC) --no-backup-if-mismatch < $(LP_PATCH)
	python3 scripts/derive_design.py $(ECO2_DESIGN) $(ECO2_SRC) $(LP_SRC) $@.new
	mv -f $@.new $@

lp_synth: $(LP_DESIGN)
	$(LP_MAKE) synth

# first judgement: global placement, before the clock tree
lp_place: lp_synth
	$(LP_MAKE) place_global check_floorplan

lp_layout: lp_synth
	$(LP_MAKE) final gds pictures

# equivalence of the final netlist with the patched RTL
lp_equiv: lp_layout
	$(LP_MAKE) equiv EQUIV_NETLIST=$(LP_FINAL).v

# the own checks on the layout and netlist, each with its bad input
# The reset check's bad input patches a file of the frozen RTL, so it runs on the base's
# sources, and lp_xprop checks the layout's own netlist.
lp_checks: lp_layout
	status=0; \
	$(LP_MAKE) -k check_floorplan check_floorplan_routed tree_budget tree_budget_bad tree_budget_gates tree_budget_gates_bad \
	  check_clocks check_clocks_bad ring_bounds ring_bounds_bad \
	  scan_shift scan_shift_bad lp_xprop || status=1; \
	$(MAKE) --no-print-directory xprop_bad CHECK_SIM_DIR=$(LP_DIR)/scansim || status=1; \
	exit $$status

lp_xprop:
	$(call xprop_sim,$(CHECK_SIM_DIR)/xprop_netlist,$(LP_FINAL).v)
	$(call sim_status,$(CHECK_SIM_DIR)/xprop_netlist)
	@tail -n 1 $(CHECK_SIM_DIR)/xprop_netlist/run.log | grep -qx 'XPROP PASS'

lp_bench: $(LP_DESIGN)
	signoff run $(LP_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/lp_bench

lp_ci: $(LP_DESIGN)
	signoff run $(LP_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/lp_ci

# power of the routed layout on the workload, as sign-off counts it
lp_power: lp_layout
	signoff run $(LP_CONFIG) --only power -j $(THREADS) --out $(BUILD)/signoff/lp_power

lp_signoff: lp_layout
	status=0; signoff run $(LP_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k lp_checks || status=1; \
	exit $$status

lp_repair_planted: lp_layout
	$(LP_MAKE) repair_planted

# The abstract must repeat the base's outline and pin shapes, so that the chip's floorplan
# takes either layout.
LP_SAME_ABSTRACT := $(ECO2_ABSTRACT)

lp_handoff: lp_layout $(LP_SAME_ABSTRACT)
	$(LP_MAKE) handoff HANDOFF_SAME_ABSTRACT=$(LP_SAME_ABSTRACT)

# any of the flow's targets on the low-power layout, as in make lp_run LP_GOALS=cts
LP_GOALS ?= place_detail
.PHONY: lp_run
lp_run: $(LP_DESIGN)
	$(LP_MAKE) $(LP_GOALS)

# bad input of the bench: the push buffers' read port gates take their enable a cycle late
LP_BAD_SRC := $(LP_DIR)/bad/src
lp_bench_bad: $(LP_DESIGN)
	rm -rf $(LP_BAD_SRC)
	mkdir -p $(LP_BAD_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/tests $(LP_BAD_SRC)/
	patch -s -p1 -d $(LP_BAD_SRC) --no-backup-if-mismatch < tests/cases/lp_gate_late.patch
	python3 scripts/derive_design.py $(LP_DESIGN) $(LP_SRC) $(LP_BAD_SRC) $(LP_BAD_SRC)/design.json
	! signoff run tests/cases/lp_gate_late.toml --only bench -j $(THREADS) --out $(BUILD)/signoff/lp_bench_bad \
	  > $(LP_DIR)/bad/bench.log 2>&1
	grep -q '^SIGNOFF FAIL' $(LP_DIR)/bad/bench.log
	@echo "the bench fails on tests/cases/lp_gate_late.patch"

# macro clock edges of the random test, release 1.1 against the low-power copy
# The workload of sign-off reads only, so the mixed traffic of the random test (40% writes) is
# counted in RTL simulation and charged at the Liberty's energy per edge of each port.
LP_EDGES_DIR := $(LP_DIR)/edges
.PHONY: lp_macro_edges macro_edges_bad
lp_macro_edges: $(LP_DESIGN) $(KIT_SRAM_LIBS)
	$(MAKE) --no-print-directory sim-edges EDGES_DESIGN=$(ECO2_DESIGN) EDGES_DIR=$(LP_EDGES_DIR)/release_1_1 SIM_THREADS=4
	$(MAKE) --no-print-directory sim-edges EDGES_DESIGN=$(LP_DESIGN) EDGES_DIR=$(LP_EDGES_DIR)/low_power SIM_THREADS=4
	python3 scripts/macro_edges.py $(KIT_SRAM_LIBS:%=--liberty %) --copy "Release 1.1" $(LP_EDGES_DIR)/release_1_1 \
	  --copy "Low power" $(LP_EDGES_DIR)/low_power --seeds 1 2 3 --text $(LP_EDGES_DIR)/table.txt --rst $(LP_EDGES_DIR)/table.rst
	cat $(LP_EDGES_DIR)/table.txt

# The bad input is a release 1.1 log of seed 1 with the line of one port taken out.
EDGES_BAD_DIR := $(BUILD)/edges/port_missing
macro_edges_bad: $(KIT_SRAM_LIBS)
	rm -rf $(EDGES_BAD_DIR)
	mkdir -p $(EDGES_BAD_DIR)
	cp tests/cases/macro_edges_port_missing.log $(EDGES_BAD_DIR)/seed_1.log
	echo 0 > $(EDGES_BAD_DIR)/seed_1.status
	! python3 scripts/macro_edges.py $(KIT_SRAM_LIBS:%=--liberty %) --copy "Release 1.1" $(EDGES_BAD_DIR) \
	  --seeds 1 --text $(EDGES_BAD_DIR)/table.txt --rst $(EDGES_BAD_DIR)/table.rst 2> $(EDGES_BAD_DIR)/error.txt
	grep -q 'no line for g_target\[2\].u_tgt.u_push_buffer.u_macro/clk0' $(EDGES_BAD_DIR)/error.txt
	! test -e $(EDGES_BAD_DIR)/table.txt
	@echo "macro_edges.py rejects tests/cases/macro_edges_port_missing.log"

# the hand-off checks' bad inputs on the low-power layout's views
.PHONY: lp_handoff_bad
lp_handoff_bad: lp_layout $(LP_SAME_ABSTRACT)
	$(LP_MAKE) handoff_bad handoff_same_abstract_bad HANDOFF_SAME_ABSTRACT=$(LP_SAME_ABSTRACT) \
	  HANDOFF_BAD_DIR=$(LP_DIR)/handoff_bad

# proof of the register bank gates against release 1.1
# The netlist of the low-power sources, with the SRAM wrappers and the target shell taken from
# ECO 1 so that the macro port gates stay out, is compared with ECO 1's RTL register by
# register, every clock gate read as a load enable. A gate whose enable misses a term of its
# bank's next value leaves a register that holds where the reference loads.
LP_PROOF_DIR := $(LP_DIR)/proof
LP_PROOF_BAD_DIR := $(LP_DIR)/proof_bad
LP_PROOF_KEEP := cbus_sram_pull.sv cbus_sram_push.sv cbus_tgt.sv
lp_proof_rtl = $(patsubst $(LP_SRC)/%,$(1)/src/%,$(LP_RTL))

define lp_bank_proof_sources
	test "$$(grep -c 'cbus_clkgate ' $(LP_SRC)/rtl/cbus_tgt.sv)" = 0
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cp -r $(LP_SRC)/rtl $(1)/src/
	$(if $(2),patch -s -p1 -d $(1)/src --no-backup-if-mismatch < $(2))
	cp $(addprefix $(ECO2_SRC)/rtl/,$(LP_PROOF_KEEP)) $(1)/src/rtl/
	rm -rf $(1)/ref
	mkdir -p $(1)/ref
	cp -r $(ECO2_SRC)/rtl $(1)/ref/
	patch -s -p1 -d $(1)/ref --no-backup-if-mismatch < lp/proof/pull_bus.patch
	$(MAKE) --no-print-directory synth SYN_DIR=$(1)/syn RTL="$(call lp_proof_rtl,$(1))"
endef

define lp_bank_proof_run
	$(MAKE) --no-print-directory equiv SYN_DIR=$(1)/syn RTL="$(call lp_proof_rtl,$(1))" \
	  EQUIV_REF_RTL="$(patsubst $(ECO2_SRC)/%,$(1)/ref/%,$(ECO2_RTL))" EQUIV_NETLIST=$(1)/syn/cbus.v EQUIV_GATES=enables
endef

.PHONY: lp_bank_proof lp_bank_proof_bad
lp_bank_proof: $(LP_DESIGN)
	$(call lp_bank_proof_sources,$(LP_PROOF_DIR),)
	$(call lp_bank_proof_run,$(LP_PROOF_DIR))

# bad input: one bank's enable drops a term, which the proof must find as a difference
LP_PROOF_BAD := tests/cases/lp_bank_enable_short.patch
lp_bank_proof_bad: $(LP_DESIGN)
	$(call lp_bank_proof_sources,$(LP_PROOF_BAD_DIR),$(LP_PROOF_BAD))
	! $(call lp_bank_proof_run,$(LP_PROOF_BAD_DIR)) > $(LP_PROOF_BAD_DIR)/proof.log 2>&1
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); sys.exit(r["exit_code"] != 1)' \
	  $(BUILD_REAL)/lp/proof_bad/syn/equiv/cbus/report.json
	@echo "the bank gate proof finds the difference of $(LP_PROOF_BAD)"

# register loads of the core-domain reset flops, and the enables of the bank gates
# The workload and the random test run on release 1.1's sources and again on the low-power
# copy, where a probe bound to every clock gate counts its enable. The script keeps the bank
# gates by instance name and fails unless it finds LP_BANK_GATES of them.
LP_ACTIVITY_DIR := $(LP_DIR)/activity
LP_ACTIVITY_RUNS := workload_1 random_1 random_2 random_3
LP_ACTIVITY_MONITOR := tests/register_loads.sv tests/bank_activity.sv
LP_BANK_GATES := 56
.PHONY: lp_bank_activity lp_bank_activity_bad
lp_bank_activity: $(LP_DESIGN)
	$(MAKE) --no-print-directory sim-monitor MONITOR_DESIGN=$(ECO2_DESIGN) MONITOR_DIR=$(LP_ACTIVITY_DIR)/release_1_1 \
	  MONITOR_FILES="$(LP_ACTIVITY_MONITOR)" MONITOR_TOPS=bank_activity MONITOR_RUNS="$(LP_ACTIVITY_RUNS)" SIM_THREADS=4
	$(MAKE) --no-print-directory sim-monitor MONITOR_DESIGN=$(LP_DESIGN) MONITOR_DIR=$(LP_ACTIVITY_DIR)/low_power \
	  MONITOR_FILES="$(LP_ACTIVITY_MONITOR) tests/bank_gate_activity.sv" MONITOR_TOPS=bank_activity \
	  MONITOR_RUNS="$(LP_ACTIVITY_RUNS)" SIM_THREADS=4
	python3 scripts/bank_activity.py --registers $(LP_ACTIVITY_DIR)/release_1_1 --runs $(LP_ACTIVITY_RUNS) \
	  --gates $(LP_ACTIVITY_DIR)/low_power --bank-gates $(LP_BANK_GATES) \
	  --text $(LP_ACTIVITY_DIR)/table.txt --rst $(LP_ACTIVITY_DIR)/table.rst --tsv $(LP_ACTIVITY_DIR)/activity.tsv

# The bad inputs are a workload log of release 1.1 with the line of one register taken out,
# and a workload log of the low-power copy, cut down to its bank gates, with one gate renamed.
ACTIVITY_BAD_DIR := $(LP_DIR)/activity_bad
lp_bank_activity_bad:
	rm -rf $(ACTIVITY_BAD_DIR)
	mkdir -p $(ACTIVITY_BAD_DIR)/register $(ACTIVITY_BAD_DIR)/gate
	cp tests/cases/bank_activity_register_missing.log $(ACTIVITY_BAD_DIR)/register/workload_1.log
	cp tests/cases/bank_activity_gate_renamed.log $(ACTIVITY_BAD_DIR)/gate/workload_1.log
	echo 0 > $(ACTIVITY_BAD_DIR)/register/workload_1.status
	echo 0 > $(ACTIVITY_BAD_DIR)/gate/workload_1.status
	! python3 scripts/bank_activity.py --registers $(ACTIVITY_BAD_DIR)/register --runs workload_1 \
	  --text $(ACTIVITY_BAD_DIR)/table.txt --rst $(ACTIVITY_BAD_DIR)/table.rst --tsv $(ACTIVITY_BAD_DIR)/activity.tsv \
	  2> $(ACTIVITY_BAD_DIR)/register/error.txt
	grep -q 'no line for u_pull.pbuf_wr_done\[29:20\]' $(ACTIVITY_BAD_DIR)/register/error.txt
	! python3 scripts/bank_activity.py --registers $(ACTIVITY_BAD_DIR)/gate --runs workload_1 \
	  --gates $(ACTIVITY_BAD_DIR)/gate --bank-gates $(LP_BANK_GATES) \
	  --text $(ACTIVITY_BAD_DIR)/table.txt --rst $(ACTIVITY_BAD_DIR)/table.rst --tsv $(ACTIVITY_BAD_DIR)/activity.tsv \
	  2> $(ACTIVITY_BAD_DIR)/gate/error.txt
	grep -q '55 bank gates found, $(LP_BANK_GATES) expected' $(ACTIVITY_BAD_DIR)/gate/error.txt
	! test -e $(ACTIVITY_BAD_DIR)/table.txt
	@echo "bank_activity.py rejects a missing register line and a bank gate count other than $(LP_BANK_GATES)"

# reset flop power of the low-power layout by register, with the load activity beside it
# The report is the one of a full sign-off run unless LP_POWER_REPORT names another.
LP_POWER_REPORT ?= $(BUILD)/signoff/cbus_lp/power/instances.tsv
.PHONY: lp_bank_power lp_bank_power_bad
lp_bank_power: lp_bank_activity
	python3 scripts/bank_power.py --power $(LP_POWER_REPORT) --activity $(LP_ACTIVITY_DIR)/activity.tsv \
	  --text $(LP_ACTIVITY_DIR)/power.txt --rst $(LP_ACTIVITY_DIR)/power.rst

# The bad input is a power report cut down to one command queue and a few clock divider
# flops, joined with activity rows from which the queue's count is missing.
POWER_BAD_DIR := $(LP_DIR)/power_bad
lp_bank_power_bad:
	rm -rf $(POWER_BAD_DIR)
	mkdir -p $(POWER_BAD_DIR)
	! python3 scripts/bank_power.py --power tests/cases/bank_power_instances.tsv \
	  --activity tests/cases/bank_power_activity_count_missing.tsv \
	  --text $(POWER_BAD_DIR)/power.txt --rst $(POWER_BAD_DIR)/power.rst 2> $(POWER_BAD_DIR)/error.txt
	grep -q 'flops in the pool with no activity row: g_target\[0\]\.u_queue\.count$$' $(POWER_BAD_DIR)/error.txt
	! test -e $(POWER_BAD_DIR)/power.txt
	@echo "bank_power.py rejects a pool flop without an activity row"
