MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_NAMES := release_messages release_pipeline
MODEL_VERIFIERS := $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).verifier)

.PHONY: model

# a verifier exits non-zero on an error, a deadlock or a liveness failure
model: $(MODEL_VERIFIERS)
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s); \
	  if [ $$status -eq 124 ]; then echo "$$name: FAIL, over $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "$$name: FAIL (exit $$status), see $$log"; \
	    sed -n '/error trace for the error/,+3p' $$log; \
	    exit 1; \
	  fi; \
	  echo "$$name: pass, $$(grep -o '[0-9]* states' $$log | tail -1), $$((end - start)) s"; \
	done

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# copies of the message model with another STATUS.PROTOCOL rule, each of which must fail the protocol check
MODEL_FAULT_BUILD := $(MODEL_BUILD)/faults
MODEL_PROTOCOL_RULE := if !written & !slots\[s\].stale then
MODEL_PROTOCOL_CHECK := protocol: STATUS.PROTOCOL set exactly by a foreign return since the core reset
MODEL_FAULT_NAMES := release_1_1_rule stale_rule
MODEL_FAULT_VERIFIERS := $(foreach name,$(MODEL_FAULT_NAMES),$(MODEL_FAULT_BUILD)/$(name).verifier)

# release 1.1: only a slot with no read outstanding
MODEL_RULE_release_1_1_rule ?= if !written \& !slots[s].outstanding then
# the stale test in place of its complement
MODEL_RULE_stale_rule ?= if !written \& slots[s].stale then

.PHONY: model-faults
.PRECIOUS: $(MODEL_FAULT_BUILD)/%.m

model-faults: $(MODEL_FAULT_VERIFIERS)
	@for name in $(MODEL_FAULT_NAMES); do \
	  log=$(MODEL_FAULT_BUILD)/$$name.log; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_FAULT_BUILD)/$$name.verifier > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$$name: FAIL, over $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -eq 0 ] || ! grep -qF 'invariant "$(MODEL_PROTOCOL_CHECK)" failed' $$log; then \
	    echo "$$name: FAIL, the copy did not fail the protocol check (exit $$status), see $$log"; \
	    exit 1; \
	  fi; \
	  echo "$$name: fails as required, $$(grep -F '$(MODEL_PROTOCOL_CHECK)' $$log | sed 's/^[[:space:]]*//'), $$(grep -o '[0-9]* states' $$log | tail -1)"; \
	  grep '^Rule' $$log | sed 's/^Rule /  /; s/ fired\.$$//'; \
	done

# the edit must change the model, or the copy would only repeat it
$(MODEL_FAULT_BUILD)/%.m: model/release_messages.m
	mkdir -p $(MODEL_FAULT_BUILD)
	sed 's/$(MODEL_PROTOCOL_RULE)/$(MODEL_RULE_$*)/' $< > $@.edit
	! cmp -s $< $@.edit
	mv $@.edit $@

# one thread, so that the search is breadth-first and the trace a shortest one
$(MODEL_FAULT_BUILD)/%.c: $(MODEL_FAULT_BUILD)/%.m
	rumur --threads 1 --deadlock-detection stuck --output $@ $<

$(MODEL_FAULT_BUILD)/%.verifier: $(MODEL_FAULT_BUILD)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread
