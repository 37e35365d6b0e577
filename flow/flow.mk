OPENROAD ?= openroad

include tools/layout.mk

PNR_DIR ?= build/pnr
PNR_THREADS ?= $(THREADS)
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(SDC_FUNC)
PNR_IMAGE ?= runs/cbus_placed.png
PNR_LOG_DIR = $(PNR_DIR)/logs

PNR_LIBS = $(LIB_SLOW) $(KIT_SRAM_LIBS)
LIB_FAST := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
PNR_LIBS_FAST = $(LIB_FAST) $(KIT_SRAM_LIBS)
PNR_LEFS = $(TECH_LEF) $(CELL_LEF) $(KIT_SRAM_LEFS)
FLOW_COMMON = flow/settings.tcl flow/common.tcl

PNR_ENV = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) RESULTS_DIR=$(PNR_DIR) THREADS=$(PNR_THREADS) \
          NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) LIB_FILES="$(PNR_LIBS)" LEF_FILES="$(PNR_LEFS)" \
          FAST_LIB_FILES="$(PNR_LIBS_FAST)" CTS_ARGS="$(CTS_ARGS)"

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

# scan stitching, clock tree and routing
.PHONY: scan_stitch check_scan_bad cts route_global route_detail final gds

FINAL_BASE = $(PNR_DIR)/cbus_final
KLAYOUT ?= klayout
LAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
KIT_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(KIT_SRAMS:%=$(KIT_SRAM_DIR)/gds/%.gds)
CORNERS := slow fast

scan_stitch: $(PNR_DIR)/7_scan_stitch.odb
cts: $(PNR_DIR)/8_cts.odb $(CORNERS:%=$(PNR_DIR)/reports/8_cts.clocks.%.txt)
route_global: $(PNR_DIR)/9_route_global.odb
route_detail: $(PNR_DIR)/10_route_detail.odb
final: $(FINAL_BASE).odb $(CORNERS:%=$(PNR_DIR)/reports/cbus_final.clocks.%.txt)
gds: $(FINAL_BASE).gds

$(PNR_DIR)/7_scan_stitch.odb: flow/scan_stitch.tcl $(FLOW_COMMON) $(PNR_DIR)/6_place_detail.odb
	$(call run_stage,scan_stitch)

# The chain trace refuses a stitched database in which two flops of a chain changed places.
check_scan_bad: $(PNR_DIR)/7_scan_stitch.odb
	@! $(PNR_ENV) $(ROUTER) -exit tests/cases/scan_chain_swapped.tcl > $(PNR_LOG_DIR)/check_scan_bad.log 2>&1
	@grep -q 'scan chain 2 traced' $(PNR_LOG_DIR)/check_scan_bad.log
	@echo "the chain trace rejects tests/cases/scan_chain_swapped.tcl"

$(PNR_DIR)/8_cts.odb: flow/cts.tcl $(FLOW_COMMON) $(PNR_SDC) $(PNR_DIR)/7_scan_stitch.odb
	$(call run_stage,cts)

$(PNR_DIR)/9_route_global.odb: flow/route_global.tcl $(FLOW_COMMON) $(PNR_SDC) $(PNR_DIR)/8_cts.odb
	$(call run_stage,route_global)

$(PNR_DIR)/10_route_detail.odb: flow/route_detail.tcl $(FLOW_COMMON) $(PNR_DIR)/9_route_global.odb
	$(call run_stage,route_detail)
	@test -f $(PNR_DIR)/reports/10_route_detail.drc.rpt && test ! -s $(PNR_DIR)/reports/10_route_detail.drc.rpt \
	  || { echo "route_detail: violations left, see $(PNR_DIR)/reports/10_route_detail.drc.rpt"; exit 1; }

$(FINAL_BASE).odb $(FINAL_BASE).def $(FINAL_BASE).slow.spef $(FINAL_BASE).fast.spef &: flow/final.tcl $(FLOW_COMMON) $(PNR_SDC) $(PNR_DIR)/10_route_detail.odb
	$(call run_stage,final)

# Clock latency and skew, one corner a session.
$(PNR_DIR)/reports/%.clocks.slow.txt $(PNR_DIR)/reports/%.clocks.fast.txt: flow/clock_report.tcl $(FLOW_COMMON) $(PNR_DIR)/%.odb
	@for corner in $(CORNERS); do \
	  CORNER=$$corner STAGE=$* $(PNR_ENV) $(ROUTER) -exit flow/clock_report.tcl \
	    > $(PNR_LOG_DIR)/clock_report_$*_$$corner.log 2>&1 \
	    || { tail -n 30 $(PNR_LOG_DIR)/clock_report_$*_$$corner.log; exit 1; }; \
	done

$(FINAL_BASE).gds: flow/gds.py $(FINAL_BASE).def $(KIT_SRAM_LEFS)
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(FINAL_BASE).def -rd out_file=$@ -rd tech_file=$(LAYOUT_TECH) \
	  -rd lef_files="$(PNR_LEFS)" -rd gds_files="$(KIT_GDS)" > $(PNR_LOG_DIR)/gds.log 2>&1 \
	  || (tail -n 20 $(PNR_LOG_DIR)/gds.log; exit 1)
