OPENROAD ?= openroad

PNR_DIR ?= build/pnr
PNR_THREADS ?= $(THREADS)
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(SDC_FUNC)
PNR_IMAGE ?= runs/cbus_placed.png
PNR_LOG_DIR = $(PNR_DIR)/logs

PNR_LIBS = $(LIB_SLOW) $(KIT_SRAM_LIBS)
PNR_LEFS = $(TECH_LEF) $(CELL_LEF) $(KIT_SRAM_LEFS)
FLOW_COMMON = flow/settings.tcl flow/common.tcl

PNR_ENV = FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(PNR_DIR) THREADS=$(PNR_THREADS) \
          NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) LIB_FILES="$(PNR_LIBS)" LEF_FILES="$(PNR_LEFS)"

# Each stage reads the database of the one before. A failed stage shows the end of its log.
define run_stage
@mkdir -p $(PNR_LOG_DIR)
@echo "$(1): flow/$(1).tcl, log in $(PNR_LOG_DIR)/$(1).log"
@$(PNR_ENV) $(ROUTER) -exit flow/$(1).tcl > $(PNR_LOG_DIR)/$(1).log 2>&1 || (tail -n 30 $(PNR_LOG_DIR)/$(1).log; exit 1)
endef

.PHONY: floorplan place_global place_detail pictures check_floorplan check_floorplan_bad

floorplan: $(PNR_DIR)/4_pdn.odb
place_global: $(PNR_DIR)/5_place_global.def
place_detail: $(PNR_DIR)/6_place_detail.def
pictures: $(PNR_IMAGE)

$(PNR_DIR)/1_floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(PNR_NETLIST) $(KIT_SRAM_LIBS) $(KIT_SRAM_LEFS)
	$(call run_stage,floorplan)

$(PNR_DIR)/2_scan.odb: flow/scan_swap.tcl $(FLOW_COMMON) $(PNR_DIR)/1_floorplan.odb
	$(call run_stage,scan_swap)

$(PNR_DIR)/3_taps.odb: flow/taps.tcl $(FLOW_COMMON) $(PNR_DIR)/2_scan.odb
	$(call run_stage,taps)

$(PNR_DIR)/4_pdn.odb: flow/pdn.tcl $(FLOW_COMMON) $(PNR_DIR)/3_taps.odb
	$(call run_stage,pdn)

# A constraint that matches nothing is only a warning when the SDC is read, so the log is searched for one.
$(PNR_DIR)/5_place_global.odb $(PNR_DIR)/5_place_global.def $(PNR_DIR)/5_place_global.v &: flow/place_global.tcl $(FLOW_COMMON) $(PNR_SDC) $(PNR_DIR)/4_pdn.odb
	$(call run_stage,place_global)
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(PNR_LOG_DIR)/place_global.log

$(PNR_DIR)/6_place_detail.odb $(PNR_DIR)/6_place_detail.def &: flow/place_detail.tcl $(FLOW_COMMON) $(PNR_DIR)/5_place_global.odb
	$(call run_stage,place_detail)

$(PNR_IMAGE): flow/picture.tcl $(PNR_DIR)/6_place_detail.def
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(PNR_LEFS)" \
	  DEF_FILE=$(PNR_DIR)/6_place_detail.def IMAGE_FILE=$@ \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(PNR_LOG_DIR)/picture.log 2>&1 \
	  || (tail -n 20 $(PNR_LOG_DIR)/picture.log; exit 1)

# floorplan and scan targets
check_floorplan: $(PNR_DIR)/5_place_global.def $(KIT_SRAM_LEFS)
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --def $< $(PNR_LEFS:%=--lef %)

check_floorplan_bad: $(KIT_SRAM_LEFS)
	@mkdir -p $(PNR_DIR)
	@! python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --def tests/cases/floorplan_bad.def $(PNR_LEFS:%=--lef %) > $(PNR_DIR)/check_floorplan_bad.log 2>&1
	@grep -q 'push buffer .* orientation' $(PNR_DIR)/check_floorplan_bad.log
	@grep -q 'not on the south edge' $(PNR_DIR)/check_floorplan_bad.log
	@echo "check_floorplan rejects tests/cases/floorplan_bad.def"
