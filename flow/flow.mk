OPENROAD ?= openroad

include tools/layout.mk

PNR_DIR ?= build/pnr
PNR_THREADS ?= $(THREADS)
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(SDC_FUNC)
PNR_SDC_SHIFT ?= $(SDC_SHIFT)
PNR_IMAGE ?= runs/cbus_placed.png
ROUTED_IMAGE ?= runs/cbus_routed.png
PNR_LOG_DIR = $(PNR_DIR)/logs
PNR_STAMP_DIR = $(PNR_DIR)/stamps

PNR_LIBS = $(LIB_SLOW) $(KIT_SRAM_LIBS)
LIB_FAST := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
PNR_LIBS_FAST = $(LIB_FAST) $(KIT_SRAM_LIBS)
PNR_LEFS = $(TECH_LEF) $(CELL_LEF) $(KIT_SRAM_LEFS)
PNR_VIEWS = $(sort $(PNR_LIBS) $(PNR_LIBS_FAST) $(PNR_LEFS))
FLOW_COMMON = flow/settings.tcl flow/common.tcl
# The stages from the clock tree on time both modes.
PNR_SDCS = $(PNR_SDC) $(PNR_SDC_SHIFT)

PNR_ENV = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) RESULTS_DIR=$(PNR_DIR) THREADS=$(PNR_THREADS) \
          NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) SHIFT_SDC_FILE=$(PNR_SDC_SHIFT) LIB_FILES="$(PNR_LIBS)" LEF_FILES="$(PNR_LEFS)" \
          FAST_LIB_FILES="$(PNR_LIBS_FAST)"$(if $(CORE_PERIOD), CORE_PERIOD=$(CORE_PERIOD))$(if $(LAYOUT_NAME), LAYOUT_NAME=$(LAYOUT_NAME))

# The tree builder's options go to the clock tree stage alone, so that a new skew bound does
# not redo the placement.
cts_env = CTS_ARGS="$(CTS_ARGS)"

# Each stage reads the database of the one before. A failed stage shows the end of its log.
define stage_command
$(PNR_ENV) $($(1)_env) $(ROUTER) -exit flow/$(1).tcl > $(PNR_LOG_DIR)/$(1).log 2>&1 || { tail -n 30 $(PNR_LOG_DIR)/$(1).log; exit 1; }
endef

# content stamps
# A stage that make finds older than an input is only redated when the hash of its inputs and
# command equals the stamp of its last run and its outputs exist. The stamp is removed while
# the stage runs, so a failed run leaves none.
define run_stamped
@mkdir -p $(PNR_LOG_DIR) $(PNR_STAMP_DIR)
@$(call stamp_hash,$^,$(3)) > $(PNR_STAMP_DIR)/$(1).sha256.new
@if cmp -s $(PNR_STAMP_DIR)/$(1).sha256.new $(PNR_STAMP_DIR)/$(1).sha256 && ls $(2) > /dev/null 2>&1; then \
  echo "$(1): same inputs and command as its last run, outputs kept"; \
  touch $(2); \
else \
  rm -f $(PNR_STAMP_DIR)/$(1).sha256; \
  echo "$(1): running, logs in $(PNR_LOG_DIR)"; \
  $(3); \
fi; \
mv -f $(PNR_STAMP_DIR)/$(1).sha256.new $(PNR_STAMP_DIR)/$(1).sha256
endef

run_stage = $(call run_stamped,$(1),$(or $(2),$@),$(call stage_command,$(1)))

# Each command is kept in a file that is rewritten only when the command changes, so that a new
# setting such as THREADS puts the stage out of date although no input file changed.
same_text = $(and $(findstring $(1),$(2)),$(findstring $(2),$(1)))
command_file = $(if $(call same_text,$(file <$(PNR_STAMP_DIR)/$(1).command),$(2)),,$(shell mkdir -p $(PNR_STAMP_DIR))$(file >$(PNR_STAMP_DIR)/$(1).command,$(2)))$(PNR_STAMP_DIR)/$(1).command
stage_command_file = $(call command_file,$(1),$(call stage_command,$(1)))

.PHONY: floorplan place_global place_detail pictures check_floorplan check_floorplan_bad check_floorplan_routed

floorplan: $(PNR_DIR)/4_pdn.odb
place_global: $(PNR_DIR)/5_place_global.def
place_detail: $(PNR_DIR)/6_place_detail.def
pictures: $(PNR_IMAGE) $(ROUTED_IMAGE)

$(PNR_DIR)/1_floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(PNR_VIEWS) $(PNR_NETLIST) $(call stage_command_file,floorplan)
	$(call run_stage,floorplan)

$(PNR_DIR)/2_scan.odb: flow/scan_swap.tcl $(FLOW_COMMON) $(PNR_DIR)/1_floorplan.odb $(call stage_command_file,scan_swap)
	$(call run_stage,scan_swap)

$(PNR_DIR)/3_taps.odb: flow/taps.tcl $(FLOW_COMMON) $(PNR_DIR)/2_scan.odb $(call stage_command_file,taps)
	$(call run_stage,taps)

$(PNR_DIR)/4_pdn.odb: flow/pdn.tcl $(FLOW_COMMON) $(PNR_DIR)/3_taps.odb $(call stage_command_file,pdn)
	$(call run_stage,pdn)

# A constraint that matches nothing is only a warning when the SDC is read, so the log is searched for one.
PLACE_GLOBAL_OUTPUTS = $(PNR_DIR)/5_place_global.odb $(PNR_DIR)/5_place_global.def $(PNR_DIR)/5_place_global.v
$(PLACE_GLOBAL_OUTPUTS) &: flow/place_global.tcl $(FLOW_COMMON) $(PNR_SDC) $(PNR_VIEWS) $(PNR_DIR)/4_pdn.odb $(call stage_command_file,place_global)
	$(call run_stage,place_global,$(PLACE_GLOBAL_OUTPUTS))
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(PNR_LOG_DIR)/place_global.log

PLACE_DETAIL_OUTPUTS = $(PNR_DIR)/6_place_detail.odb $(PNR_DIR)/6_place_detail.def
$(PLACE_DETAIL_OUTPUTS) &: flow/place_detail.tcl flow/spares.tcl $(FLOW_COMMON) $(PNR_SDC) $(PNR_VIEWS) $(PNR_DIR)/5_place_global.odb $(call stage_command_file,place_detail)
	$(call run_stage,place_detail,$(PLACE_DETAIL_OUTPUTS))

PICTURE_COMMAND = QT_QPA_PLATFORM=offscreen LEF_FILES="$(PNR_LEFS)" DEF_FILE=$(PNR_DIR)/6_place_detail.def \
  IMAGE_FILE=$(PNR_IMAGE) $(OPENROAD) -gui -no_splash -exit flow/picture.tcl > $(PNR_LOG_DIR)/picture.log 2>&1 \
  || { tail -n 20 $(PNR_LOG_DIR)/picture.log; exit 1; }

$(PNR_IMAGE): flow/picture.tcl $(PNR_LEFS) $(PNR_DIR)/6_place_detail.def $(call command_file,picture,$(PICTURE_COMMAND))
	$(call run_stamped,picture,$@,$(PICTURE_COMMAND))

# floorplan and scan targets
# The check reads the settings of the layout that the flow builds, and holds it to that layout's
# own figures.
FLOORPLAN_CHECK = LAYOUT_NAME=$(LAYOUT_NAME) CORE_PERIOD=$(CORE_PERIOD) python3 scripts/check_floorplan.py \
  --settings flow/settings.tcl $(PNR_LEFS:%=--lef %)
FLOORPLAN_BAD ?= tests/cases/floorplan_bad.def
FLOORPLAN_BAD_MORE ?=

check_floorplan: $(PNR_DIR)/5_place_global.def $(KIT_SRAM_LEFS)
	$(FLOORPLAN_CHECK) --def $<

check_floorplan_bad: $(KIT_SRAM_LEFS)
	@mkdir -p $(PNR_DIR)
	@! $(FLOORPLAN_CHECK) --def $(FLOORPLAN_BAD) > $(PNR_DIR)/check_floorplan_bad.log 2>&1
	@grep -q 'push buffer .* orientation' $(PNR_DIR)/check_floorplan_bad.log
	@grep -q 'not on the south edge' $(PNR_DIR)/check_floorplan_bad.log
	@for pattern in $(FLOORPLAN_BAD_MORE); do grep -q "$$pattern" $(PNR_DIR)/check_floorplan_bad.log || exit 1; done
	@echo "check_floorplan rejects $(FLOORPLAN_BAD)"

# The routed layout is held to the same targets, with its utilization only reported.
check_floorplan_routed: $(PNR_DIR)/cbus_final.def $(KIT_SRAM_LEFS)
	$(FLOORPLAN_CHECK) --routed --def $<

# the first global route of the clock tree stage's database, for the channel budget
CHANNEL_GUIDES_OUTPUTS = $(PNR_DIR)/channels.guide $(PNR_DIR)/channels.def
.PHONY: channel_guides
channel_guides: $(CHANNEL_GUIDES_OUTPUTS)
$(CHANNEL_GUIDES_OUTPUTS) &: flow/channel_guides.tcl $(FLOW_COMMON) $(PNR_LEFS) $(PNR_DIR)/8_cts.odb \
  $(call stage_command_file,channel_guides)
	$(call run_stage,channel_guides,$(CHANNEL_GUIDES_OUTPUTS))

# scan stitching, clock tree and routing
.PHONY: scan_stitch check_scan_bad cts route_global route_detail repair final gds

FINAL_BASE = $(PNR_DIR)/cbus_final
KLAYOUT ?= klayout
LAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
KIT_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(KIT_SRAMS:%=$(KIT_SRAM_DIR)/gds/%.gds)
CORNERS := slow fast

scan_stitch: $(PNR_DIR)/7_scan_stitch.odb
CLOCK_REPORTS = $(foreach name,clocks clocks_shift,$(foreach corner,$(CORNERS),$(PNR_DIR)/reports/$(1).$(name).$(corner).txt))
cts: $(PNR_DIR)/8_cts.odb $(call CLOCK_REPORTS,8_cts)
route_global: $(PNR_DIR)/9_route_global.odb
route_detail: $(PNR_DIR)/10_route_detail.odb
repair: $(PNR_DIR)/11_repair.odb
final: $(FINAL_BASE).odb $(call CLOCK_REPORTS,cbus_final)
gds: $(FINAL_BASE).gds

SCAN_STITCH_OUTPUTS = $(PNR_DIR)/7_scan_stitch.odb $(PNR_DIR)/7_scan_stitch.chains
$(SCAN_STITCH_OUTPUTS) &: flow/scan_stitch.tcl $(FLOW_COMMON) $(PNR_SDC) $(PNR_VIEWS) $(PNR_DIR)/6_place_detail.odb $(call stage_command_file,scan_stitch)
	$(call run_stage,scan_stitch,$(SCAN_STITCH_OUTPUTS))

# The chain trace refuses a stitched database in which two flops of a chain changed places.
check_scan_bad: $(PNR_DIR)/7_scan_stitch.odb
	@! $(PNR_ENV) $(ROUTER) -exit tests/cases/scan_chain_swapped.tcl > $(PNR_LOG_DIR)/check_scan_bad.log 2>&1
	@grep -q 'scan chain 2 traced' $(PNR_LOG_DIR)/check_scan_bad.log
	@echo "the chain trace rejects tests/cases/scan_chain_swapped.tcl"

$(PNR_DIR)/8_cts.odb: flow/cts.tcl flow/clock_taps.tcl flow/clock_pads.tcl $(FLOW_COMMON) $(PNR_SDCS) $(PNR_VIEWS) \
  $(PNR_DIR)/7_scan_stitch.odb $(call stage_command_file,cts)
	$(call run_stage,cts)

$(PNR_DIR)/9_route_global.odb: flow/route_global.tcl $(FLOW_COMMON) $(PNR_SDCS) $(PNR_VIEWS) $(PNR_DIR)/8_cts.odb \
  $(call stage_command_file,route_global)
	$(call run_stage,route_global)

ROUTE_DETAIL_OUTPUTS = $(PNR_DIR)/10_route_detail.odb $(CORNERS:%=$(PNR_DIR)/10_route_detail.%.spef)
$(ROUTE_DETAIL_OUTPUTS) &: flow/route_detail.tcl $(FLOW_COMMON) $(PNR_SDCS) $(PNR_VIEWS) $(PNR_DIR)/9_route_global.odb \
  $(call stage_command_file,route_detail)
	$(call run_stage,route_detail,$(ROUTE_DETAIL_OUTPUTS))
	@test -f $(PNR_DIR)/reports/10_route_detail.drc.rpt && test ! -s $(PNR_DIR)/reports/10_route_detail.drc.rpt \
	  || { echo "route_detail: violations left, see $(PNR_DIR)/reports/10_route_detail.drc.rpt"; exit 1; }

# post-route repair
# The stage copies a database that has no violation in either mode at either corner, and
# otherwise repairs it and routes the changed nets again.
REPAIR_OUTPUTS = $(PNR_DIR)/11_repair.odb $(CORNERS:%=$(PNR_DIR)/11_repair.%.spef)
$(REPAIR_OUTPUTS) &: flow/repair.tcl $(FLOW_COMMON) $(PNR_SDCS) $(PNR_VIEWS) $(ROUTE_DETAIL_OUTPUTS) $(call stage_command_file,repair)
	$(call run_stage,repair,$(REPAIR_OUTPUTS))
	@test ! -s $(PNR_DIR)/reports/11_repair.drc.rpt \
	  || { echo "repair: violations left, see $(PNR_DIR)/reports/11_repair.drc.rpt"; exit 1; }

FINAL_OUTPUTS = $(FINAL_BASE).odb $(FINAL_BASE).def $(FINAL_BASE).v $(FINAL_BASE).slow.spef $(FINAL_BASE).fast.spef
$(FINAL_OUTPUTS) &: flow/final.tcl $(FLOW_COMMON) $(PNR_SDCS) $(PNR_VIEWS) $(PNR_DIR)/11_repair.odb \
  $(PNR_DIR)/7_scan_stitch.chains $(call stage_command_file,final)
	$(call run_stage,final,$(FINAL_OUTPUTS))

# Clock latency and skew of both modes, one corner a session.
CLOCK_REPORT_COMMAND = for corner in $(CORNERS); do \
  CORNER=$$corner STAGE=$* $(PNR_ENV) $(ROUTER) -exit flow/clock_report.tcl > $(PNR_LOG_DIR)/clock_report_$*_$$corner.log 2>&1 \
  || { tail -n 30 $(PNR_LOG_DIR)/clock_report_$*_$$corner.log; exit 1; }; done

$(call CLOCK_REPORTS,%): flow/clock_report.tcl $(FLOW_COMMON) $(PNR_SDCS) \
  $(PNR_VIEWS) $(PNR_DIR)/%.odb $(call command_file,clock_report,$(CLOCK_REPORT_COMMAND))
	$(call run_stamped,$*.clocks,$(call CLOCK_REPORTS,$*),$(CLOCK_REPORT_COMMAND))

# the final reports also read the extracted parasitics
$(call CLOCK_REPORTS,cbus_final): $(CORNERS:%=$(FINAL_BASE).%.spef)

GDS_COMMAND = $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(FINAL_BASE).def -rd out_file=$(FINAL_BASE).gds \
  -rd tech_file=$(LAYOUT_TECH) -rd lef_files="$(PNR_LEFS)" -rd gds_files="$(KIT_GDS)" > $(PNR_LOG_DIR)/gds.log 2>&1 \
  || { tail -n 20 $(PNR_LOG_DIR)/gds.log; exit 1; }

$(FINAL_BASE).gds: flow/gds.py $(FINAL_BASE).def $(PNR_LEFS) $(LAYOUT_TECH) $(KIT_GDS) $(call command_file,gds,$(GDS_COMMAND))
	$(call run_stamped,gds,$@,$(GDS_COMMAND))

# insertion delay and skew
.PHONY: check_clocks check_clocks_bad
CLOCK_LIMITS = --insertion-limit 3.5 --skew-limit 0.6

check_clocks: $(call CLOCK_REPORTS,cbus_final)
	python3 scripts/check_clocks.py $(CLOCK_LIMITS) $^

check_clocks_bad:
	@! python3 scripts/check_clocks.py $(CLOCK_LIMITS) tests/cases/clocks_over_limit.txt > $(PNR_DIR)/check_clocks_bad.log 2>&1
	@grep -q 'clk_core reaches .* over 3.5 ns' $(PNR_DIR)/check_clocks_bad.log
	@grep -q 'skew -0.652 ns .* over 0.6 ns' $(PNR_DIR)/check_clocks_bad.log
	@! python3 scripts/check_clocks.py $(CLOCK_LIMITS) tests/cases/clocks_shift_over_limit.txt > $(PNR_DIR)/check_clocks_shift_bad.log 2>&1
	@grep -q 'skew 0.712 ns from clk_ring to clk_core .* over 0.6 ns' $(PNR_DIR)/check_clocks_shift_bad.log
	@echo "check_clocks rejects tests/cases/clocks_over_limit.txt and tests/cases/clocks_shift_over_limit.txt"

# ring handshake crossings against the frame delay's bounds, one corner a session
RING_REPORTS = $(CORNERS:%=$(PNR_DIR)/reports/cbus_final.ring.%.txt)
RING_REPORT_COMMAND = for corner in $(CORNERS); do \
  CORNER=$$corner STAGE=cbus_final $(PNR_ENV) $(ROUTER) -exit flow/ring_report.tcl > $(PNR_LOG_DIR)/ring_report_$$corner.log 2>&1 \
  || { tail -n 30 $(PNR_LOG_DIR)/ring_report_$$corner.log; exit 1; }; done

$(RING_REPORTS) &: flow/ring_report.tcl $(FLOW_COMMON) $(PNR_SDC) $(PNR_VIEWS) $(FINAL_BASE).odb \
  $(CORNERS:%=$(FINAL_BASE).%.spef) $(call command_file,ring_report,$(RING_REPORT_COMMAND))
	$(call run_stamped,cbus_final.ring,$(RING_REPORTS),$(RING_REPORT_COMMAND))

.PHONY: ring_bounds ring_bounds_bad
ring_bounds: $(RING_REPORTS)
	python3 scripts/check_ring.py $^

ring_bounds_bad:
	@mkdir -p $(PNR_DIR)
	@! python3 scripts/check_ring.py tests/cases/ring_bounds_over.txt > $(PNR_DIR)/ring_bounds_bad.log 2>&1
	@grep -q 'acknowledge data path 4.214 ns over 4.0 ns' $(PNR_DIR)/ring_bounds_bad.log
	@grep -q 'request clock difference 3.612 ns over 3.5 ns' $(PNR_DIR)/ring_bounds_bad.log
	@grep -q 'both crossings take 16.* ns, not under 16.0 ns' $(PNR_DIR)/ring_bounds_bad.log
	@echo "ring_bounds rejects tests/cases/ring_bounds_over.txt"

# routed picture
ROUTED_PICTURE_COMMAND = QT_QPA_PLATFORM=offscreen LEF_FILES="$(PNR_LEFS)" DEF_FILE=$(FINAL_BASE).def \
  IMAGE_FILE=$(ROUTED_IMAGE) $(OPENROAD) -gui -no_splash -exit flow/picture.tcl > $(PNR_LOG_DIR)/picture_routed.log 2>&1 \
  || { tail -n 20 $(PNR_LOG_DIR)/picture_routed.log; exit 1; }

$(ROUTED_IMAGE): flow/picture.tcl $(PNR_LEFS) $(FINAL_BASE).def $(call command_file,picture_routed,$(ROUTED_PICTURE_COMMAND))
	$(call run_stamped,picture_routed,$@,$(ROUTED_PICTURE_COMMAND))

# planted fault
# The repair stage is run once on a copy of the routed database with a driver sized down. It
# must find the violations, leave none, and keep the clock limits.
.PHONY: repair_planted
REPAIR_PLANTED_DIR = $(BUILD)/repair_planted
REPAIR_PLANTED_THREADS ?= 4

REPAIR_PLANTED_COPIES = $(ROUTE_DETAIL_OUTPUTS:$(PNR_DIR)/%=$(REPAIR_PLANTED_DIR)/%)
REPAIR_PLANTED_REPORTS = $(foreach name,clocks clocks_shift,$(foreach corner,$(CORNERS),$(REPAIR_PLANTED_DIR)/reports/11_repair.$(name).$(corner).txt))

repair_planted: $(ROUTE_DETAIL_OUTPUTS)
	@mkdir -p $(REPAIR_PLANTED_DIR)/logs
	cp $(ROUTE_DETAIL_OUTPUTS) $(REPAIR_PLANTED_DIR)/
	$(MAKE) --no-print-directory PNR_DIR=$(REPAIR_PLANTED_DIR) PNR_THREADS=$(REPAIR_PLANTED_THREADS) $(REPAIR_PLANTED_COPIES:%=-o %) \
	  repair_env='REPAIR_PLANT=tests/cases/repair_driver_down.tcl' $(REPAIR_PLANTED_DIR)/11_repair.odb
	grep -q 'planted fault: .* sized down to buf_1' $(REPAIR_PLANTED_DIR)/logs/repair.log
	! grep -q 'repair: no violation' $(REPAIR_PLANTED_DIR)/logs/repair.log
	grep -E '^11_repair_before: ' $(REPAIR_PLANTED_DIR)/logs/repair.log
	grep -E '^11_repair: ' $(REPAIR_PLANTED_DIR)/logs/repair.log
	$(MAKE) --no-print-directory PNR_DIR=$(REPAIR_PLANTED_DIR) PNR_THREADS=$(REPAIR_PLANTED_THREADS) $(REPAIR_PLANTED_COPIES:%=-o %) \
	  $(REPAIR_OUTPUTS:$(PNR_DIR)/%=-o $(REPAIR_PLANTED_DIR)/%) $(REPAIR_PLANTED_REPORTS)
	python3 scripts/check_clocks.py $(CLOCK_LIMITS) $(REPAIR_PLANTED_REPORTS)

# path classes
# The report reads the routed layout as it stands and has no rule to build it, so that timing
# another folder's layout or period (FINAL_BASE, CORE_PERIOD) never restarts a stage.
.PHONY: path_classes path_classes_bad
PATH_CLASSES_THREADS ?= 4
PATH_CLASSES_BAD_DIR = $(BUILD)/path_classes_bad
path_classes_command = $(PNR_ENV) THREADS=$(PATH_CLASSES_THREADS) FINAL_BASE=$(FINAL_BASE) $(1) $(ROUTER) -exit flow/path_classes.tcl

path_classes:
	@mkdir -p $(PNR_LOG_DIR)
	@test -f $(FINAL_BASE).odb -a -f $(FINAL_BASE).slow.spef || { echo "path_classes: no routed layout at $(FINAL_BASE)"; exit 1; }
	@rm -f $(PNR_DIR)/reports/path_classes.txt
	@$(call path_classes_command) > $(PNR_LOG_DIR)/path_classes.log 2>&1 || { tail -n 30 $(PNR_LOG_DIR)/path_classes.log; exit 1; }
	@cat $(PNR_DIR)/reports/path_classes.txt

# A misspelled register pattern and a class that no path joins must each stop the report.
path_classes_bad:
	@mkdir -p $(PATH_CLASSES_BAD_DIR)
	@rm -f $(PATH_CLASSES_BAD_DIR)/reports/path_classes.txt
	@! $(call path_classes_command,RESULTS_DIR=$(PATH_CLASSES_BAD_DIR) PATH_CLASSES=tests/cases/path_classes_unmatched.txt) \
	  > $(PATH_CLASSES_BAD_DIR)/path_classes.log 2>&1
	@grep -q "path class arbitration: no registers match 'g_prot\[\*\].u_port.\*'" $(PATH_CLASSES_BAD_DIR)/path_classes.log
	@grep -q 'path class grant_reset: no path matches' $(PATH_CLASSES_BAD_DIR)/path_classes.log
	@test ! -e $(PATH_CLASSES_BAD_DIR)/reports/path_classes.txt
	@echo "path_classes rejects tests/cases/path_classes_unmatched.txt"

# repair buffer trees of a routed layout, with sign-off's instance power where it exists
.PHONY: buffer_chains
BUFFER_CHAINS_THREADS ?= 4
BUFFER_CHAINS_POWER ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv

buffer_chains:
	@mkdir -p $(PNR_LOG_DIR)
	@test -f $(FINAL_BASE).def -a -f $(FINAL_BASE).slow.spef || { echo "buffer_chains: no routed layout at $(FINAL_BASE)"; exit 1; }
	@rm -f $(PNR_DIR)/reports/buffer_chains.txt
	@$(PNR_ENV) THREADS=$(BUFFER_CHAINS_THREADS) FINAL_BASE=$(FINAL_BASE) POWER_FILE=$(wildcard $(BUFFER_CHAINS_POWER)) \
	  $(ROUTER) -exit flow/buffer_chains.tcl > $(PNR_LOG_DIR)/buffer_chains.log 2>&1 \
	  || { tail -n 30 $(PNR_LOG_DIR)/buffer_chains.log; exit 1; }
	@head -n 2 $(PNR_DIR)/reports/buffer_chains.txt
