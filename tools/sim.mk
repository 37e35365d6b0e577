PDK_ROOT ?= /opt/pdk
SIM_DIR ?= build/tb/sim
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 12.0
TEST ?= workload
SEED ?= 1
RUN ?= +test=$(TEST) +seed=$(SEED)

CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
              $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

SRAM_MODELS = $(wildcard tb/models/*.sv)

SIM_FLAGS = --top cbus_tb --threads $(SIM_THREADS) --cache $(SIM_DIR)/cache \
            -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps

.PHONY: sim sim-all sim-bad sim-files

sim-files:
	@mkdir -p $(SIM_DIR)
	@python3 -c 'import json; d = json.load(open("design.json")); b = d["bench"]; \
	  print("\n".join(["+incdir+" + i for i in d["inc"] + b["inc"]] + d["files"] + b["files"]))' > $(SIM_DIR)/files.f
	@for f in $(SRAM_MODELS); do echo "$$f"; done >> $(SIM_DIR)/files.f
	@for f in $(CELL_MODELS); do echo "-v $$f"; done >> $(SIM_DIR)/files.f

sim: sim-files
	poppy sim -f $(SIM_DIR)/files.f $(SIM_FLAGS) $(RUN) +period_ns=$(SIM_PERIOD_NS) \
	  2> $(SIM_DIR)/run.err | tee $(SIM_DIR)/run.log
	@tail -n 1 $(SIM_DIR)/run.log | grep -qx 'BENCH PASS'

sim-all: sim-files
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(SIM_DIR)/runs.txt
	@failed=0; while read -r run; do \
	  name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
	  poppy sim -f $(SIM_DIR)/files.f $(SIM_FLAGS) $$run +period_ns=$(SIM_PERIOD_NS) \
	    > $(SIM_DIR)/$$name.log 2> $(SIM_DIR)/$$name.err; \
	  result=$$(tail -n 1 $(SIM_DIR)/$$name.log); \
	  printf '%-28s %s\n' "$$name" "$$result"; \
	  grep '^FIGURE' $(SIM_DIR)/$$name.log || true; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done < $(SIM_DIR)/runs.txt; exit $$failed

sim-bad: sim-files
	poppy sim -f $(SIM_DIR)/files.f $(SIM_FLAGS) +test=collide +vectors=tests/cases/collide_bad.hex \
	  +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/collide_bad.log 2> $(SIM_DIR)/collide_bad.err || true
	@tail -n 1 $(SIM_DIR)/collide_bad.log | grep -qx 'BENCH FAIL'
	@echo "collide_bad.hex fails as it must"
