MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

# run name, model, sed script for the constants, rumur options, expected result
# The expected result is "pass" or the text of the property that must fail.
define model_check
	@mkdir -p $(MODEL_BUILD)
	@sed -e '$(3)' $(MODEL_SOURCE)/$(2).m > $(MODEL_BUILD)/$(1).m
	@$(RUMUR) --quiet --colour off --pack-state off $(4) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $(MODEL_BUILD)/$(1).log | awk '{print $$1}'); \
	if [ $$status -eq 124 ]; then \
	  echo "model $(1): FAIL, no result within $(MODEL_SECONDS) s"; exit 1; \
	elif [ '$(5)' = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): pass, $$states states, $$seconds s"; \
	  else \
	    echo "model $(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	elif grep -q '$(5)' $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): counterexample found as expected ($(5)), $$states states, $$seconds s"; \
	else \
	  echo "model $(1): FAIL, expected a counterexample for '$(5)', see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi
endef

.PHONY: model model-rumur
.PHONY: model-fabric model-fabric-push-order model-fabric-no-pull-ready model-fabric-keep-reads model-fabric-keep-pulls
.PHONY: model-arb model-arb-lockout model-arb-lockout-no-mask model-arb-bound-3

model: model-fabric model-fabric-push-order model-fabric-no-pull-ready model-fabric-keep-reads model-fabric-keep-pulls
model: model-arb model-arb-lockout model-arb-lockout-no-mask model-arb-bound-3

model-rumur:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }

# fabric protocol
model-fabric: model-rumur
	$(call model_check,fabric,cbus_fabric,,--threads $(MODEL_THREADS),pass)

model-fabric-push-order: model-rumur
	$(call model_check,fabric_push_order,cbus_fabric,s/^  PUSH_ORDER: false;/  PUSH_ORDER: true;/,--threads 1,burst completed ahead of an older burst)

model-fabric-no-pull-ready: model-rumur
	$(call model_check,fabric_no_pull_ready,cbus_fabric,s/^  PULL_READY: true;/  PULL_READY: false;/,--threads 1,pull word does not belong to the oldest outstanding burst)

model-fabric-keep-reads: model-rumur
	$(call model_check,fabric_keep_reads,cbus_fabric,s/^  ABANDON_READS: true;/  ABANDON_READS: false;/,--threads 1,deadlock)

model-fabric-keep-pulls: model-rumur
	$(call model_check,fabric_keep_pulls,cbus_fabric,s/^  DROP_PULLS: true;/  DROP_PULLS: false;/,--threads 1 --deadlock-detection off,pull word does not belong to the oldest outstanding burst)

# arbiter and credits
model-arb: model-rumur
	$(call model_check,arb,cbus_arb,,--threads $(MODEL_THREADS),pass)

model-arb-lockout: model-rumur
	$(call model_check,arb_lockout,cbus_arb,s/^  LOCKOUT: false;/  LOCKOUT: true;/,--threads 1,pass)

model-arb-lockout-no-mask: model-rumur
	$(call model_check,arb_lockout_no_mask,cbus_arb,s/^  LOCKOUT: false;/  LOCKOUT: true;/;s/^  USE_MASK: true;/  USE_MASK: false;/,--threads 1,waiting engine granted within the bound)

model-arb-bound-3: model-rumur
	$(call model_check,arb_bound_3,cbus_arb,s/^  BOUND: 4;/  BOUND: 3;/,--threads $(MODEL_THREADS),waiting engine granted within the bound)
