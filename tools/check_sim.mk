SIMULATOR ?= poppy
CHECK_SIM_DIR ?= $(BUILD)/scansim
CHECK_SIM_TIMEOUT ?= 1800
SCAN_NETLIST ?= $(PNR_DIR)/cbus_final.v
SCAN_CHAINS ?= $(PNR_DIR)/7_scan_stitch.chains

# Both checks start from X. No random fill is used, so an unknown that reset does not
# clear stays visible.
CHECK_SIM_FLAGS = --threads $(SIM_THREADS) --seed 1 \
                  -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps

.PHONY: xprop xprop_bad scan_shift scan_shift_bad

# A time-out ends the run with status 124.
define sim_status
	@status=$$(cat $(1)/status); test "$$status" = 0 || \
	  { echo "the simulator ended with status $$status, see $(1)" >&2; tail -n 5 $(1)/run.err >&2; exit 1; }
endef

# control outputs after reset
# $(1) run folder, $(2) RTL files
define xprop_sim
	@mkdir -p $(1)
	@printf '%s\n' $(2) $(SRAM_MODELS) tests/xprop_tb.sv > $(1)/files.f
	@printf -- '-v %s\n' $(CELL_MODELS) >> $(1)/files.f
	@timeout $(CHECK_SIM_TIMEOUT) $(SIMULATOR) sim -f $(1)/files.f --top xprop_tb $(CHECK_SIM_FLAGS) \
	  > $(1)/run.log 2> $(1)/run.err; echo $$? > $(1)/status
	@grep -E '^(UNKNOWN|checked|XPROP)' $(1)/run.log | tail -n 12 || true
endef

xprop:
	$(call xprop_sim,$(CHECK_SIM_DIR)/xprop,$(RTL))
	$(call sim_status,$(CHECK_SIM_DIR)/xprop)
	@tail -n 1 $(CHECK_SIM_DIR)/xprop/run.log | grep -qx 'XPROP PASS'

# The bad input takes the reset off phase_half in a copy of the RTL.
xprop_bad:
	rm -rf $(CHECK_SIM_DIR)/xprop_bad
	mkdir -p $(CHECK_SIM_DIR)/xprop_bad
	cp --parents $(RTL) $(CHECK_SIM_DIR)/xprop_bad/
	patch -s -p1 -d $(CHECK_SIM_DIR)/xprop_bad < tests/cases/xprop_phase_unreset.patch
	$(call xprop_sim,$(CHECK_SIM_DIR)/xprop_bad,$(RTL:%=$(CHECK_SIM_DIR)/xprop_bad/%))
	@test "$$(cat $(CHECK_SIM_DIR)/xprop_bad/status)" = 1
	@tail -n 1 $(CHECK_SIM_DIR)/xprop_bad/run.log | grep -qx 'XPROP FAIL'
	@grep -q '^UNKNOWN phase_half' $(CHECK_SIM_DIR)/xprop_bad/run.log
	@echo "xprop rejects tests/cases/xprop_phase_unreset.patch"

# scan shift through every chain
# $(1) run folder, $(2) netlist, $(3) fault description or nothing
define scan_shift_sim
	@test -s $(2) || { echo "no netlist at $(2)" >&2; exit 1; }
	@test -s $(SCAN_CHAINS) || { echo "no chain listing at $(SCAN_CHAINS)" >&2; exit 1; }
	@rm -rf $(1)
	@mkdir -p $(1)
	python3 scripts/scan_chains.py --chains $(SCAN_CHAINS) --netlist $(2) --include $(1)/scan_chains.svh \
	  $(if $(3),--fault $(3) --faulty-netlist $(1)/$(notdir $(2)))
	@echo '+incdir+$(1)' > $(1)/files.f
	@printf '%s\n' $(if $(3),$(1)/$(notdir $(2)),$(2)) $(SRAM_MODELS) tests/scan_shift_tb.sv >> $(1)/files.f
	@printf -- '-v %s\n' $(CELL_MODELS) >> $(1)/files.f
	@timeout $(CHECK_SIM_TIMEOUT) $(SIMULATOR) sim -f $(1)/files.f --top scan_shift_tb $(CHECK_SIM_FLAGS) -nospecify \
	  > $(1)/run.log 2> $(1)/run.err; echo $$? > $(1)/status
	@grep -E '^chain .*bits compared|^SCAN' $(1)/run.log || true
endef

scan_shift:
	$(call scan_shift_sim,$(CHECK_SIM_DIR)/shift,$(SCAN_NETLIST))
	$(call sim_status,$(CHECK_SIM_DIR)/shift)
	@tail -n 1 $(CHECK_SIM_DIR)/shift/run.log | grep -qx 'SCAN PASS'

# Each bad input is a netlist copy with one fault in one chain. The swap drops a flop from
# the chain, and the reorder keeps the length, so only the flop snapshots see it.
scan_shift_bad:
	$(call scan_shift_bad_case,scan_link_swapped)
	$(call scan_shift_bad_case,scan_order_swapped)

define scan_shift_bad_case
	$(call scan_shift_sim,$(CHECK_SIM_DIR)/$(1),$(SCAN_NETLIST),tests/cases/$(1).json)
	@test "$$(cat $(CHECK_SIM_DIR)/$(1)/status)" = 1
	@grep -q '1 of 16 scan chains fail the shift' $(CHECK_SIM_DIR)/$(1)/run.log
	@tail -n 1 $(CHECK_SIM_DIR)/$(1)/run.log | grep -qx 'SCAN FAIL'
	@echo "scan_shift rejects tests/cases/$(1).json"
endef
