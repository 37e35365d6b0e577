HANDOFF_DIR = $(BUILD)/handoff
FINAL_NAME ?= cbus_final
HANDOFF_CHAINS ?= $(PNR_DIR)/7_scan_stitch.chains
HANDOFF_SDC := constraints/cbus_handoff.sdc
HANDOFF_MODEL_SDC = $(HANDOFF_SDC) $(SDC_FUNC) constraints/cbus_common.sdc
HANDOFF_MODES := func shift
HANDOFF_MODE_SDCS = $(foreach mode,$(HANDOFF_MODES),$(CORNERS:%=$(HANDOFF_DIR)/cbus_$(mode)_%.sdc))

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,cbus.gds cbus.lef cbus_slow.lib cbus_fast.lib cbus.v \
  cbus_slow.spef cbus_fast.spef cbus_clocks_slow.txt cbus_clocks_fast.txt cbus_clocks_shift_slow.txt \
  cbus_clocks_shift_fast.txt cbus_scan_chains.txt) $(HANDOFF_MODE_SDCS)

.PHONY: handoff handoff_bad handoff_grade_bad

# One session a view, with the router and the stage environment of the flow.
define run_handoff
@mkdir -p $(PNR_LOG_DIR) $(HANDOFF_DIR)
@echo "handoff $(1): $(3), log in $(PNR_LOG_DIR)/handoff_$(1).log"
@$(PNR_ENV) HANDOFF_DIR=$(HANDOFF_DIR) FINAL_NAME=$(FINAL_NAME) $(2) $(ROUTER) -exit $(3) \
  > $(PNR_LOG_DIR)/handoff_$(1).log 2>&1 || (tail -n 30 $(PNR_LOG_DIR)/handoff_$(1).log; exit 1)
endef

$(HANDOFF_DIR)/cbus.lef: flow/handoff.tcl $(FLOW_COMMON) $(FINAL_BASE).odb
	$(call run_handoff,abstract,SDC_FILE=$(HANDOFF_SDC) VIEW=abstract,flow/handoff.tcl)

$(HANDOFF_DIR)/cbus_%.lib: flow/handoff.tcl $(FLOW_COMMON) $(HANDOFF_MODEL_SDC) $(FINAL_BASE).odb $(FINAL_BASE).%.spef $(KIT_SRAM_LIBS)
	$(call run_handoff,$*,SDC_FILE=$(HANDOFF_SDC) VIEW=model CORNER=$*,flow/handoff.tcl)

# reference registers
# Each clock's reference register is picked by OpenROAD, which reads the layout, parasitics and
# constraints as sign-off does. The router picks other registers where a clock reaches latches.
HANDOFF_REFS_THREADS ?= 4
HANDOFF_REFS = $(foreach mode,$(HANDOFF_MODES),$(CORNERS:%=$(HANDOFF_DIR)/cbus_refs_$(mode)_%.txt))
corner_libs = $(if $(filter fast,$(1)),$(PNR_LIBS_FAST),$(PNR_LIBS))
.SECONDARY: $(HANDOFF_REFS)

define pick_references
@mkdir -p $(HANDOFF_DIR)/logs
@echo "handoff refs $(1) $(2): log in $(HANDOFF_DIR)/logs/refs_$(1)_$(2).log"
@$(if $(CORE_PERIOD),CORE_PERIOD=$(CORE_PERIOD) )MODE=$(1) CORNER=$(2) LEF_FILES="$(PNR_LEFS)" LIB_FILES="$(call corner_libs,$(2))" DEF_FILE=$(FINAL_BASE).def \
  SPEF_FILE=$(FINAL_BASE).$(2).spef SDC_FILE=constraints/cbus_$(1).sdc OUT_FILE=$@ \
  $(OPENROAD) -threads $(HANDOFF_REFS_THREADS) -no_init -exit flow/handoff_refs.tcl \
  > $(HANDOFF_DIR)/logs/refs_$(1)_$(2).log 2>&1 || (tail -n 30 $(HANDOFF_DIR)/logs/refs_$(1)_$(2).log; exit 1)
endef

HANDOFF_REFS_INPUTS = flow/handoff_refs.tcl $(SDC_FILES) $(PNR_LEFS) $(KIT_SRAM_LIBS) $(FINAL_BASE).def

$(HANDOFF_DIR)/cbus_refs_func_%.txt: $(HANDOFF_REFS_INPUTS) $(FINAL_BASE).%.spef
	$(call pick_references,func,$*)

$(HANDOFF_DIR)/cbus_refs_shift_%.txt: $(HANDOFF_REFS_INPUTS) $(FINAL_BASE).%.spef
	$(call pick_references,shift,$*)

# Both modes of a corner are written by one session, from the flow's own constraints and the
# picked reference registers. The header of each file names the commit of the work tree that
# wrote it.
SOURCE_COMMIT = $(shell git rev-parse HEAD 2>/dev/null || echo unknown)
SOURCE_CLEAN = $(shell test -z "$$(git status --porcelain 2>&1)" && echo 1 || echo 0)

$(HANDOFF_DIR)/cbus_func_%.sdc $(HANDOFF_DIR)/cbus_shift_%.sdc: flow/handoff_sdc.tcl $(FLOW_COMMON) $(SDC_FILES) \
  $(FINAL_BASE).odb $(FINAL_BASE).%.spef $(KIT_SRAM_LIBS) $(HANDOFF_DIR)/cbus_refs_func_%.txt $(HANDOFF_DIR)/cbus_refs_shift_%.txt
	$(call run_handoff,sdc_$*,CORNER=$* SOURCE_COMMIT=$(SOURCE_COMMIT) SOURCE_CLEAN=$(SOURCE_CLEAN),flow/handoff_sdc.tcl)

# copies of the final layout
$(HANDOFF_DIR)/cbus.gds: $(FINAL_BASE).gds
	@mkdir -p $(@D)
	cp $< $@

# The netlist is written by the same stage as the final database.
$(HANDOFF_DIR)/cbus.v: $(FINAL_BASE).odb
	@mkdir -p $(@D)
	cp $(FINAL_BASE).v $@

$(HANDOFF_DIR)/cbus_%.spef: $(FINAL_BASE).%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/cbus_clocks_%.txt: $(PNR_DIR)/reports/$(FINAL_NAME).clocks.%.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/cbus_clocks_shift_%.txt: $(PNR_DIR)/reports/$(FINAL_NAME).clocks_shift.%.txt
	@mkdir -p $(@D)
	cp $< $@

# the stitched chains, one member a line in shift order, for the chip's test patterns
$(HANDOFF_DIR)/cbus_scan_chains.txt: $(HANDOFF_CHAINS)
	@mkdir -p $(@D)
	cp $< $@

# view check
# The timer sessions of the check read the flow's constraints, so they get the core period too.
check_handoff = $(if $(CORE_PERIOD),CORE_PERIOD=$(CORE_PERIOD) )python3 scripts/check_handoff.py --top $(TOP) --def $(FINAL_BASE).def \
  --lef $(1) --slow-lib $(2) --fast-lib $(3) --netlist $(HANDOFF_DIR)/cbus.v --clock clk_core --clock clk_ring \
  $(foreach corner,$(CORNERS),--spef $(corner) $(HANDOFF_DIR)/cbus_$(corner).spef) $(filter %.gds %.txt,$(HANDOFF_VIEWS))

# timing check
# Each hand-off SDC is timed in a fresh session of the timer against the flow's own constraints
# of its mode, and the models time two coprocessor ports of each divided clock as the chip would.
TIMER ?= sta
HANDOFF_JOBS ?= 4
TIMER_LEFS = $(if $(filter openroad,$(TIMER)),$(PNR_LEFS:%=--timer-lef %) --timer-model-lef $(HANDOFF_DIR)/cbus.lef)
HANDOFF_TIMING = --timer $(TIMER) $(TIMER_LEFS) --jobs $(HANDOFF_JOBS) \
  $(foreach mode,$(HANDOFF_MODES),--flow-sdc $(mode) constraints/cbus_$(mode).sdc) \
  --liberty slow $(LIB_SLOW) $(KIT_SRAM_LIBS) --liberty fast $(LIB_FAST) $(KIT_SRAM_LIBS)
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),--sdc $(mode) $(corner) $(HANDOFF_DIR)/cbus_$(mode)_$(corner).sdc))
HANDOFF_DIVIDED = --divided 'qdr0_*' --divided 'qdr1_*' --divided 'dram_*' --divided 'hash_*' \
  --model-port qdr0_push_valid --model-port qdr0_cmd_valid --model-port hash_push_valid --model-port hash_cmd_valid

# A layout that must drop into another's floorplan names that layout's abstract in
# HANDOFF_SAME_ABSTRACT, and a speed grade's SDC files must state its core period. A layout
# with a smaller outline names in HANDOFF_SAME_PINS the abstract whose pin edges and order it keeps.
handoff_grade_options = $(if $(CORE_PERIOD), --core-period $(CORE_PERIOD))$(if $(HANDOFF_SAME_ABSTRACT), --same-abstract $(HANDOFF_SAME_ABSTRACT))$(if $(HANDOFF_SAME_PINS), --same-pins $(HANDOFF_SAME_PINS))

handoff: $(HANDOFF_VIEWS) $(FINAL_BASE).def scripts/check_handoff.py $(HANDOFF_SAME_ABSTRACT) $(HANDOFF_SAME_PINS)
	$(call check_handoff,$(HANDOFF_DIR)/cbus.lef,$(HANDOFF_DIR)/cbus_slow.lib,$(HANDOFF_DIR)/cbus_fast.lib) \
	  $(HANDOFF_TIMING) $(handoff_sdcs) $(HANDOFF_DIVIDED) --work $(HANDOFF_DIR)/check$(handoff_grade_options)

# The check must refuse a LEF with one pin renamed, the two models given the wrong way round, an
# SDC that sources a helper beside it, an SDC without the delay of one port, and a model that
# times a coprocessor port against the half-rate clock.
HANDOFF_BAD_DIR = $(BUILD)/handoff_bad

handoff_bad: $(HANDOFF_VIEWS) $(FINAL_BASE).def scripts/check_handoff.py
	@mkdir -p $(HANDOFF_BAD_DIR)
	sed -f tests/cases/handoff_pin_renamed.sed $(HANDOFF_DIR)/cbus.lef > $(HANDOFF_BAD_DIR)/cbus.lef
	grep -q 'PIN cmd_vaild\[3\]' $(HANDOFF_BAD_DIR)/cbus.lef
	! $(call check_handoff,$(HANDOFF_BAD_DIR)/cbus.lef,$(HANDOFF_DIR)/cbus_slow.lib,$(HANDOFF_DIR)/cbus_fast.lib) \
	  > $(HANDOFF_BAD_DIR)/pin_renamed.log 2>&1
	grep -q 'cmd_vaild\[3\]' $(HANDOFF_BAD_DIR)/pin_renamed.log
	! $(call check_handoff,$(HANDOFF_DIR)/cbus.lef,$(HANDOFF_DIR)/cbus_fast.lib,$(HANDOFF_DIR)/cbus_slow.lib) \
	  > $(HANDOFF_BAD_DIR)/corners_swapped.log 2>&1
	grep -q 'fast model is not faster' $(HANDOFF_BAD_DIR)/corners_swapped.log
	sed -f tests/cases/handoff_sdc_helper.sed $(HANDOFF_DIR)/cbus_func_slow.sdc > $(HANDOFF_BAD_DIR)/cbus_func_slow_helper.sdc
	! $(call check_handoff,$(HANDOFF_DIR)/cbus.lef,$(HANDOFF_DIR)/cbus_slow.lib,$(HANDOFF_DIR)/cbus_fast.lib) $(HANDOFF_TIMING) \
	  --sdc func slow $(HANDOFF_BAD_DIR)/cbus_func_slow_helper.sdc --work $(HANDOFF_BAD_DIR)/helper > $(HANDOFF_BAD_DIR)/helper.log 2>&1
	grep -q 'source is not an SDC command' $(HANDOFF_BAD_DIR)/helper.log
	grep -q 'handoff_func_slow: the timer session failed (session error: .*couldn.t read file .*sdc.tcl' $(HANDOFF_BAD_DIR)/helper.log
	sed -f tests/cases/handoff_sdc_port_dropped.sed $(HANDOFF_DIR)/cbus_func_slow.sdc > $(HANDOFF_BAD_DIR)/cbus_func_slow_dropped.sdc
	! grep -q '^set_input_delay .*[{ ]hash_push_valid[ }]' $(HANDOFF_BAD_DIR)/cbus_func_slow_dropped.sdc
	! $(call check_handoff,$(HANDOFF_DIR)/cbus.lef,$(HANDOFF_DIR)/cbus_slow.lib,$(HANDOFF_DIR)/cbus_fast.lib) $(HANDOFF_TIMING) \
	  --sdc func slow $(HANDOFF_BAD_DIR)/cbus_func_slow_dropped.sdc --work $(HANDOFF_BAD_DIR)/dropped > $(HANDOFF_BAD_DIR)/dropped.log 2>&1
	grep -q 'hash_push_valid setup slack .* ns under the flow.s constraints, none under the hand-off file' $(HANDOFF_BAD_DIR)/dropped.log
	sed -f tests/cases/handoff_model_half_clock.sed $(HANDOFF_DIR)/cbus_slow.lib > $(HANDOFF_BAD_DIR)/cbus_slow.lib
	grep -q 'related_pin : "clk_half"' $(HANDOFF_BAD_DIR)/cbus_slow.lib
	! $(call check_handoff,$(HANDOFF_DIR)/cbus.lef,$(HANDOFF_BAD_DIR)/cbus_slow.lib,$(HANDOFF_DIR)/cbus_fast.lib) $(HANDOFF_TIMING) \
	  --sdc func slow $(HANDOFF_DIR)/cbus_func_slow.sdc $(HANDOFF_DIVIDED) --work $(HANDOFF_BAD_DIR)/half_clock \
	  > $(HANDOFF_BAD_DIR)/half_clock.log 2>&1
	grep -q 'slow model: qdr0_push_valid has a setup_rising arc against clk_half, not clk_core' $(HANDOFF_BAD_DIR)/half_clock.log
	grep -q 'slow: qdr0_push_valid setup slack .* ns in the block, none against the model' $(HANDOFF_BAD_DIR)/half_clock.log
	@echo "check_handoff rejects tests/cases/handoff_pin_renamed.sed, swapped corner models," \
	  "tests/cases/handoff_sdc_helper.sed, tests/cases/handoff_sdc_port_dropped.sed and tests/cases/handoff_model_half_clock.sed"

# The grade checks must refuse a copy of the abstract with cmd_valid[3] one track east of the
# reference abstract's, and a functional SDC that states the base's core period.
handoff_grade_bad: $(HANDOFF_VIEWS) $(FINAL_BASE).def scripts/check_handoff.py $(HANDOFF_SAME_ABSTRACT)
	@test -n "$(HANDOFF_SAME_ABSTRACT)" -a -n "$(CORE_PERIOD)" \
	  || { echo "handoff_grade_bad needs HANDOFF_SAME_ABSTRACT and CORE_PERIOD"; exit 1; }
	@mkdir -p $(HANDOFF_BAD_DIR)
	awk -f tests/cases/handoff_pin_moved.awk $(HANDOFF_DIR)/cbus.lef > $(HANDOFF_BAD_DIR)/cbus_pin_moved.lef
	! cmp -s $(HANDOFF_DIR)/cbus.lef $(HANDOFF_BAD_DIR)/cbus_pin_moved.lef
	! $(call check_handoff,$(HANDOFF_BAD_DIR)/cbus_pin_moved.lef,$(HANDOFF_DIR)/cbus_slow.lib,$(HANDOFF_DIR)/cbus_fast.lib) \
	  --same-abstract $(HANDOFF_SAME_ABSTRACT) > $(HANDOFF_BAD_DIR)/pin_moved.log 2>&1
	grep 'pin cmd_valid\[3\] differs from the reference abstract' $(HANDOFF_BAD_DIR)/pin_moved.log
	sed -f tests/cases/handoff_sdc_base_period.sed $(HANDOFF_DIR)/cbus_func_slow.sdc > $(HANDOFF_BAD_DIR)/cbus_func_slow_base_period.sdc
	grep -q '^create_clock -name clk_core -period 12.0000 ' $(HANDOFF_BAD_DIR)/cbus_func_slow_base_period.sdc
	! $(call check_handoff,$(HANDOFF_DIR)/cbus.lef,$(HANDOFF_DIR)/cbus_slow.lib,$(HANDOFF_DIR)/cbus_fast.lib) $(HANDOFF_TIMING) \
	  --sdc func slow $(HANDOFF_BAD_DIR)/cbus_func_slow_base_period.sdc --core-period $(CORE_PERIOD) \
	  --work $(HANDOFF_BAD_DIR)/base_period > $(HANDOFF_BAD_DIR)/base_period.log 2>&1
	grep 'cbus_func_slow_base_period.sdc: clk_core has a period of 12 ns, not ' $(HANDOFF_BAD_DIR)/base_period.log
	@echo "check_handoff rejects tests/cases/handoff_pin_moved.awk against $(HANDOFF_SAME_ABSTRACT)" \
	  "and tests/cases/handoff_sdc_base_period.sed at $(CORE_PERIOD) ns"

# A layout that keeps the base's period checks only that its abstract repeats the reference's.
.PHONY: handoff_same_abstract_bad
handoff_same_abstract_bad: $(HANDOFF_VIEWS) $(FINAL_BASE).def scripts/check_handoff.py $(HANDOFF_SAME_ABSTRACT)
	@test -n "$(HANDOFF_SAME_ABSTRACT)" || { echo "handoff_same_abstract_bad needs HANDOFF_SAME_ABSTRACT"; exit 1; }
	@mkdir -p $(HANDOFF_BAD_DIR)
	awk -f tests/cases/handoff_pin_moved.awk $(HANDOFF_DIR)/cbus.lef > $(HANDOFF_BAD_DIR)/cbus_pin_moved.lef
	! cmp -s $(HANDOFF_DIR)/cbus.lef $(HANDOFF_BAD_DIR)/cbus_pin_moved.lef
	! $(call check_handoff,$(HANDOFF_BAD_DIR)/cbus_pin_moved.lef,$(HANDOFF_DIR)/cbus_slow.lib,$(HANDOFF_DIR)/cbus_fast.lib) \
	  --same-abstract $(HANDOFF_SAME_ABSTRACT) > $(HANDOFF_BAD_DIR)/pin_moved.log 2>&1
	grep 'pin cmd_valid\[3\] differs from the reference abstract' $(HANDOFF_BAD_DIR)/pin_moved.log
	@echo "check_handoff rejects tests/cases/handoff_pin_moved.awk against $(HANDOFF_SAME_ABSTRACT)"

# A layout with its own outline must keep the reference's pin edges and order. The check must
# refuse a copy of the abstract with cmd_valid[3] and cmd_ready[3] swapped on the north edge, and
# one with qdr0_cmd_valid moved from the south edge to the west edge.
.PHONY: handoff_same_pins_bad
handoff_same_pins_bad: $(HANDOFF_VIEWS) $(FINAL_BASE).def scripts/check_handoff.py $(HANDOFF_SAME_PINS)
	@test -n "$(HANDOFF_SAME_PINS)" || { echo "handoff_same_pins_bad needs HANDOFF_SAME_PINS"; exit 1; }
	@mkdir -p $(HANDOFF_BAD_DIR)
	awk -f tests/cases/handoff_pins_swapped.awk $(HANDOFF_DIR)/cbus.lef > $(HANDOFF_BAD_DIR)/cbus_pins_swapped.lef
	! cmp -s $(HANDOFF_DIR)/cbus.lef $(HANDOFF_BAD_DIR)/cbus_pins_swapped.lef
	! $(call check_handoff,$(HANDOFF_BAD_DIR)/cbus_pins_swapped.lef,$(HANDOFF_DIR)/cbus_slow.lib,$(HANDOFF_DIR)/cbus_fast.lib) \
	  --same-pins $(HANDOFF_SAME_PINS) > $(HANDOFF_BAD_DIR)/pins_swapped.log 2>&1
	grep 'along the north edge, west to east, pin [0-9]* of [0-9]* is cmd_ready\[3\] where the reference .* has cmd_valid\[3\]' \
	  $(HANDOFF_BAD_DIR)/pins_swapped.log
	awk -f tests/cases/handoff_pin_other_edge.awk $(HANDOFF_DIR)/cbus.lef > $(HANDOFF_BAD_DIR)/cbus_pin_other_edge.lef
	! cmp -s $(HANDOFF_DIR)/cbus.lef $(HANDOFF_BAD_DIR)/cbus_pin_other_edge.lef
	! $(call check_handoff,$(HANDOFF_BAD_DIR)/cbus_pin_other_edge.lef,$(HANDOFF_DIR)/cbus_slow.lib,$(HANDOFF_DIR)/cbus_fast.lib) \
	  --same-pins $(HANDOFF_SAME_PINS) > $(HANDOFF_BAD_DIR)/pin_other_edge.log 2>&1
	grep 'pin qdr0_cmd_valid is on the west edge, in the reference .* on the south edge' $(HANDOFF_BAD_DIR)/pin_other_edge.log
	@echo "check_handoff rejects tests/cases/handoff_pins_swapped.awk (pin order) and" \
	  "tests/cases/handoff_pin_other_edge.awk (pin edge) against $(HANDOFF_SAME_PINS)"
