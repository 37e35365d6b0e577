SYNTHESIS := gatesyn
ROUTER := laypnr
EQUIVALENCE := eqcheck

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_COMMAND = SYNTH_OUT=$(SYN_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TOP=$(TOP) \
	SYNTH_RTL="$(RTL)" SYNTH_INCLUDE="$(RTL_INCLUDE)" SYNTH_RESETS="$(RESETS)" \
	SYNTH_LIBS="$(LIB_SLOW) $(KIT_SRAM_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) \
	SYNTH_SDC=$(SDC_FUNC) SYNTH_SDC_HELPER=$(SDC_HELPER) $(if $(CORE_PERIOD),CORE_PERIOD=$(CORE_PERIOD) )\
	$(SYNTHESIS) $(SYNTH_SCRIPT)

$(SYNTH_NETLIST): $(SYN_DIR)/inputs.sha256
	rm -rf $(SYN_DIR)/stages
	$(SYNTH_COMMAND) > $(SYN_DIR)/synth.log 2>&1 || { tail -20 $(SYN_DIR)/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-04[0-2]\]' $(SYN_DIR)/synth.log
	! grep -E '\[SDC-00[0-9]\] .*(nothing is named|names nothing|clock gates match)' $(SYN_DIR)/synth.log
	test -s $@

# The synthesis rule stops on a constraint that names nothing, as this misspelled port shows.
synth-bad-sdc:
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth SYN_DIR=$(SYN_DIR)/bad_sdc SDC_FUNC=tests/cases/sdc_unmatched_port.sdc > /dev/null 2>&1
	grep -q 'nothing is named cmd_vaild' $(SYN_DIR)/bad_sdc/synth.log
	@echo "synthesis refuses tests/cases/sdc_unmatched_port.sdc"

# equivalence
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level down. The scan outputs are tied low in the RTL
# and stitched in the layout, so both designs are compared without them, with scan_en low.
EQUIV_NAME = $(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_DIR = $(BUILD_REAL)/$(patsubst $(BUILD)/%,%,$(SYN_DIR))/equiv/$(EQUIV_NAME)
EQUIV_REPORT = $(EQUIV_DIR)/passed
EQUIV_LIBS = $(LIB_SLOW) $(KIT_SRAM_LIBS:$(BUILD)/%=$(BUILD_REAL)/%)
EQUIV_WALL_S ?= 3600
EQUIV_REF_RTL ?= $(RTL)

# EQUIV_GATES=enables reads every clock gate as a load enable and pairs the registers one to
# one, so that each register's next value is compared with the reference's in every cycle.
EQUIV_CLAIM = $(if $(filter enables,$(EQUIV_GATES)),registers: paired$(newline)clock_gates: as_enables,mode: replace)

define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS:%='%')))]
$(EQUIV_CLAIM)
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_ring']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: report.json
endef
comma := ,
space := $(empty) $(empty)
define newline


endef
export EQUIV_JOB

$(EQUIV_DIR)/inputs.sha256: FORCE $(KIT_SRAM_LIBS)
	$(call stamp,$(EQUIV_REF_RTL) $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(KIT_SRAM_LIBS) tools/tools.mk scripts/drop_output.py,$(subst $(newline), ,$(EQUIV_JOB)))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256 $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)/in $@
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(LIB_SLOW) $(KIT_SRAM_LIBS)) $(addprefix -I ,$(RTL_INCLUDE)) \
		--remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(EQUIV_REF_RTL) \
		> $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 scripts/drop_output.py --top $(TOP) --port scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYN_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		tail -5 eqcheck.log; test $$status -eq 0
	touch $@
