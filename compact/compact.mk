# Compact derivative: release 1.1's function in the slot of the next chip floorplan
# The derivative takes ECO 1's patched sources and their synthesis, and lays them out anew in a
# die of at most 4,071,000 um2 with the base's stages. Its settings are keyed by the layout name
# compact, and every step runs in an inner make with the derivative's folders, so the base's
# stages, stamps and command files are never rewritten.
COMPACT_DIR := $(BUILD)/compact
COMPACT_CONFIG := signoff/$(TOP)_compact.toml
COMPACT_PNR := $(COMPACT_DIR)/pnr
COMPACT_FINAL := $(COMPACT_PNR)/cbus_final
COMPACT_VARS = LAYOUT_NAME=compact SYN_DIR=$(ECO2_SYN_DIR) RTL="$(ECO2_RTL)" \
  PNR_DIR=$(COMPACT_PNR) PNR_IMAGE=runs/compact_placed.png ROUTED_IMAGE=runs/compact_routed.png \
  HANDOFF_DIR=$(COMPACT_DIR)/handoff CHECK_SIM_DIR=$(COMPACT_DIR)/scansim REPAIR_PLANTED_DIR=$(COMPACT_DIR)/repair_planted \
  FLOORPLAN_BAD=tests/cases/floorplan_compact_bad.def FLOORPLAN_BAD_MORE="over.the.slot gap.open.to.cells"
COMPACT_MAKE = $(MAKE) --no-print-directory $(COMPACT_VARS)

.PHONY: compact_synth compact_place compact_channels compact_layout compact_checks compact_signoff \
  compact_handoff compact_handoff_bad compact_repair_planted compact_equiv compact_xprop compact_run

compact_synth: eco2_synth

# first judgement: global placement, before the clock tree
compact_place: compact_synth
	$(COMPACT_MAKE) place_global check_floorplan

# the continuous integration's share: the derivative's placement and its floorplan check
.PHONY: compact_ci
compact_ci: compact_place
	$(COMPACT_MAKE) check_floorplan_bad

# the vertical channels beside the macro rows against the first global route
COMPACT_LEFS = $(KIT_SRAM_LEFS:%=--lef %)
compact_channels: compact_synth
	$(COMPACT_MAKE) channel_guides
	python3 scripts/channel_budget.py --def $(COMPACT_PNR)/channels.def $(COMPACT_LEFS) --guides $(COMPACT_PNR)/channels.guide \
	  --congestion $(COMPACT_PNR)/reports/channels.congestion.rpt | tee $(COMPACT_PNR)/reports/channels.txt

compact_layout: compact_synth
	$(COMPACT_MAKE) final gds pictures

compact_equiv: compact_layout
	$(COMPACT_MAKE) equiv EQUIV_NETLIST=$(COMPACT_FINAL).v

# the own checks on the derivative's layout and netlist, each with its bad input
# The reset check's bad input patches a file of the frozen RTL, so it runs on the base's
# sources, and compact_xprop checks the derivative's own netlist.
compact_checks: compact_layout
	status=0; \
	$(COMPACT_MAKE) -k check_floorplan check_floorplan_bad check_floorplan_routed tree_budget tree_budget_bad \
	  check_clocks check_clocks_bad ring_bounds ring_bounds_bad scan_shift scan_shift_bad compact_xprop || status=1; \
	$(MAKE) --no-print-directory xprop_bad CHECK_SIM_DIR=$(COMPACT_DIR)/scansim || status=1; \
	exit $$status

compact_xprop:
	$(call xprop_sim,$(CHECK_SIM_DIR)/xprop_netlist,$(COMPACT_FINAL).v)
	$(call sim_status,$(CHECK_SIM_DIR)/xprop_netlist)
	@tail -n 1 $(CHECK_SIM_DIR)/xprop_netlist/run.log | grep -qx 'XPROP PASS'

compact_signoff: compact_layout
	status=0; signoff run $(COMPACT_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k compact_checks || status=1; \
	exit $$status

compact_repair_planted: compact_layout
	$(COMPACT_MAKE) repair_planted

# The derivative's abstract keeps the base's pins on their edges and in their order, in an
# outline of its own. Its check times the views in sign-off's timer. In this layout two
# registers of clk_half lie about 10 ps either side of that clock's mean arrival at the slow
# corner, and the standalone timer's mean is 0.2 ps off sign-off's, so it picks the other one
# as the port delays' reference and every clk_half port moves by their 20 ps.
COMPACT_SAME_PINS := $(ECO2_ABSTRACT)

compact_handoff: compact_layout $(COMPACT_SAME_PINS)
	$(COMPACT_MAKE) handoff HANDOFF_SAME_PINS=$(COMPACT_SAME_PINS) TIMER=openroad

compact_handoff_bad: compact_layout $(COMPACT_SAME_PINS)
	$(COMPACT_MAKE) handoff_same_pins_bad HANDOFF_SAME_PINS=$(COMPACT_SAME_PINS) HANDOFF_BAD_DIR=$(COMPACT_DIR)/handoff_bad

# any of the flow's targets on the derivative, as in make compact_run COMPACT_GOALS=cts
COMPACT_GOALS ?= place_detail
compact_run: compact_synth
	$(COMPACT_MAKE) $(COMPACT_GOALS)
