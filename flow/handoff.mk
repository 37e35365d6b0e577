HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_SDC := constraints/cbus_handoff.sdc
HANDOFF_MODEL_SDC = $(HANDOFF_SDC) $(SDC_FUNC) constraints/cbus_common.sdc

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,cbus.gds cbus.lef cbus_slow.lib cbus_fast.lib cbus.v \
  cbus_slow.spef cbus_fast.spef cbus_func.sdc cbus_shift.sdc cbus_clocks_slow.txt cbus_clocks_fast.txt)

.PHONY: handoff handoff_bad

# One session a view, with the router and the stage environment of the flow.
define run_handoff
@mkdir -p $(PNR_LOG_DIR) $(HANDOFF_DIR)
@echo "handoff $(1): flow/handoff.tcl, log in $(PNR_LOG_DIR)/handoff_$(1).log"
@$(PNR_ENV) SDC_FILE=$(HANDOFF_SDC) HANDOFF_DIR=$(HANDOFF_DIR) $(2) $(ROUTER) -exit flow/handoff.tcl \
  > $(PNR_LOG_DIR)/handoff_$(1).log 2>&1 || (tail -n 30 $(PNR_LOG_DIR)/handoff_$(1).log; exit 1)
endef

$(HANDOFF_DIR)/cbus.lef: flow/handoff.tcl $(FLOW_COMMON) $(FINAL_BASE).odb
	$(call run_handoff,abstract,VIEW=abstract)

$(HANDOFF_DIR)/cbus_%.lib: flow/handoff.tcl $(FLOW_COMMON) $(HANDOFF_MODEL_SDC) $(FINAL_BASE).odb $(FINAL_BASE).%.spef $(KIT_SRAM_LIBS)
	$(call run_handoff,$*,VIEW=model CORNER=$*)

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

$(HANDOFF_DIR)/cbus_clocks_%.txt: $(PNR_DIR)/reports/cbus_final.clocks.%.txt
	@mkdir -p $(@D)
	cp $< $@

# Each mode's constraints take the common file in place of the line that sources it, so
# that one file a mode stands alone.
$(HANDOFF_DIR)/cbus_%.sdc: constraints/cbus_%.sdc constraints/cbus_common.sdc
	@mkdir -p $(@D)
	sed -e '/^source .*cbus_common\.sdc\]$$/{r constraints/cbus_common.sdc' -e 'd;}' $< > $@

# view check
check_handoff = python3 scripts/check_handoff.py --top $(TOP) --def $(FINAL_BASE).def \
  --lef $(1) --slow-lib $(2) --fast-lib $(3) --netlist $(HANDOFF_DIR)/cbus.v \
  --sdc $(HANDOFF_DIR)/cbus_func.sdc --sdc $(HANDOFF_DIR)/cbus_shift.sdc --clock clk_core --clock clk_ring \
  $(filter %.gds %.spef %.txt,$(HANDOFF_VIEWS))

handoff: $(HANDOFF_VIEWS) $(FINAL_BASE).def scripts/check_handoff.py
	$(call check_handoff,$(HANDOFF_DIR)/cbus.lef,$(HANDOFF_DIR)/cbus_slow.lib,$(HANDOFF_DIR)/cbus_fast.lib)

# The check must refuse a LEF with one pin renamed, and the two models given the wrong way round.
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
	@echo "check_handoff rejects tests/cases/handoff_pin_renamed.sed and swapped corner models"
