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
