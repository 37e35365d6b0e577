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

# macro clock edges in the random test
# A copy's sources come from its design description and its SRAM models from tb/models beside it.
# The edge monitor is elaborated as a second top, so the testbench stays as it is.
EDGES_DESIGN ?= design.json
EDGES_SEEDS ?= 1 2 3
EDGES_DIR ?= $(SIM_DIR)/edges
EDGES_TIMEOUT ?= 600
EDGES_MODELS = $(wildcard $(patsubst %/,%,$(dir $(EDGES_DESIGN)))/tb/models/*.sv)

.PHONY: sim-edges

sim-edges:
	@test -s $(EDGES_DESIGN) || { echo "no design description at $(EDGES_DESIGN)" >&2; exit 1; }
	@test -n "$(EDGES_MODELS)" || { echo "no SRAM models beside $(EDGES_DESIGN)" >&2; exit 1; }
	@mkdir -p $(EDGES_DIR)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
	  print("\n".join(["+incdir+" + i for i in d["inc"] + b["inc"]] + d["files"] + b["files"]))' \
	  $(EDGES_DESIGN) > $(EDGES_DIR)/files.f
	@printf '%s\n' $(EDGES_MODELS) tests/macro_edges.sv >> $(EDGES_DIR)/files.f
	@printf -- '-v %s\n' $(CELL_MODELS) >> $(EDGES_DIR)/files.f
	@failed=0; for seed in $(EDGES_SEEDS); do \
	  timeout $(EDGES_TIMEOUT) poppy sim -f $(EDGES_DIR)/files.f --top cbus_tb --top macro_edges \
	    --threads $(SIM_THREADS) --cache $(EDGES_DIR)/cache -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
	    +test=random +seed=$$seed +period_ns=$(SIM_PERIOD_NS) \
	    > $(EDGES_DIR)/seed_$$seed.log 2> $(EDGES_DIR)/seed_$$seed.err; \
	  echo $$? > $(EDGES_DIR)/seed_$$seed.status; \
	  printf 'seed %s status %s %s\n' $$seed "$$(cat $(EDGES_DIR)/seed_$$seed.status)" \
	    "$$(grep -E '^BENCH (PASS|FAIL)' $(EDGES_DIR)/seed_$$seed.log | tail -n 1)"; \
	  [ "$$(cat $(EDGES_DIR)/seed_$$seed.status)" = 0 ] || failed=1; \
	done; exit $$failed

# testbench runs with monitor modules elaborated as further tops
# A run is named TEST_SEED and leaves its log, exit status and wall time in MONITOR_DIR.
MONITOR_DESIGN ?= design.json
MONITOR_DIR ?= $(SIM_DIR)/monitor
MONITOR_FILES ?=
MONITOR_TOPS ?=
MONITOR_RUNS ?= workload_1
MONITOR_TIMEOUT ?= 1200
MONITOR_MODELS = $(wildcard $(patsubst %/,%,$(dir $(MONITOR_DESIGN)))/tb/models/*.sv)

.PHONY: sim-monitor

sim-monitor:
	@test -s $(MONITOR_DESIGN) || { echo "no design description at $(MONITOR_DESIGN)" >&2; exit 1; }
	@test -n "$(MONITOR_MODELS)" || { echo "no SRAM models beside $(MONITOR_DESIGN)" >&2; exit 1; }
	@mkdir -p $(MONITOR_DIR)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
	  print("\n".join(["+incdir+" + i for i in d["inc"] + b["inc"]] + d["files"] + b["files"]))' \
	  $(MONITOR_DESIGN) > $(MONITOR_DIR)/files.f
	@printf '%s\n' $(MONITOR_MODELS) $(MONITOR_FILES) >> $(MONITOR_DIR)/files.f
	@printf -- '-v %s\n' $(CELL_MODELS) >> $(MONITOR_DIR)/files.f
	@failed=0; for run in $(MONITOR_RUNS); do \
	  start=$$(date +%s.%N); \
	  timeout $(MONITOR_TIMEOUT) poppy sim -f $(MONITOR_DIR)/files.f --top cbus_tb $(MONITOR_TOPS:%=--top %) \
	    --threads $(SIM_THREADS) --cache $(MONITOR_DIR)/cache -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
	    +test=$${run%_*} +seed=$${run##*_} +period_ns=$(SIM_PERIOD_NS) \
	    > $(MONITOR_DIR)/$$run.log 2> $(MONITOR_DIR)/$$run.err; \
	  echo $$? > $(MONITOR_DIR)/$$run.status; \
	  awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.2f\n", end - start }' > $(MONITOR_DIR)/$$run.seconds; \
	  printf '%s status %s in %s s %s\n' $$run "$$(cat $(MONITOR_DIR)/$$run.status)" \
	    "$$(cat $(MONITOR_DIR)/$$run.seconds)" "$$(grep -E '^BENCH (PASS|FAIL)' $(MONITOR_DIR)/$$run.log | tail -n 1)"; \
	  [ "$$(cat $(MONITOR_DIR)/$$run.status)" = 0 ] || failed=1; \
	done; exit $$failed
