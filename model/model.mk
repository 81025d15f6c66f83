MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_NAMES := release_messages release_pipeline
MODEL_VERIFIERS := $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).verifier)

.PHONY: model

# a verifier exits non-zero on an error, a deadlock, a liveness failure or a cover statement never reached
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

# copies of the message model with one rule changed, each of which must fail the check named for it
MODEL_FAULT_BUILD := $(MODEL_BUILD)/faults
MODEL_PROTOCOL_RULE := if class = Foreign then
MODEL_CLASS_RULE := elsif tag_generation != slots\[s\].generation then
MODEL_PROTOCOL_FAULTS := release_1_1_rule release_1_3_rule
MODEL_OWNERSHIP_FAULTS := last_beat_class stale_either_generation release_1_4_framing release_1_4_tag
MODEL_LIVENESS_FAULTS := release_1_4_end release_1_4_framing_unchecked
MODEL_FAULT_NAMES := $(MODEL_PROTOCOL_FAULTS) $(MODEL_OWNERSHIP_FAULTS) $(MODEL_LIVENESS_FAULTS)
MODEL_FAULT_VERIFIERS := $(foreach name,$(MODEL_FAULT_NAMES),$(MODEL_FAULT_BUILD)/$(name).verifier)

# release 1.1: PROTOCOL only for a dropped unit whose slot has no read outstanding
MODEL_EDIT_release_1_1_rule := s/$(MODEL_PROTOCOL_RULE)/if class != Own \& !slots[s].outstanding then/

# release 1.3: PROTOCOL for a dropped unit whose slot is not stale at its last beat
MODEL_EDIT_release_1_3_rule := s/$(MODEL_PROTOCOL_RULE)/if class != Own \& !slots[s].stale then/

# release 1.3: every beat is classed by its slot's state as it arrives, so the last beat decides
MODEL_EDIT_last_beat_class := s/CLASS_AT_FIRST_BEAT: true;/CLASS_AT_FIRST_BEAT: false;/

# release 1.3: a stale slot takes a unit of either generation as its read's return
MODEL_EDIT_stale_either_generation := s/$(MODEL_CLASS_RULE)/elsif tag_generation != slots[s].generation \& !slots[s].stale then/

# release 1.4: a map unit ends at its last flag only, and the port takes the tag of each beat
MODEL_END_RULE := s/END_AT_FINAL_BEAT: true;/END_AT_FINAL_BEAT: false;/
MODEL_TAG_RULE := s/TAG_OF_FIRST_BEAT: true;/TAG_OF_FIRST_BEAT: false;/
MODEL_EDIT_release_1_4_framing := $(MODEL_END_RULE); $(MODEL_TAG_RULE)

# release 1.4's tag rule alone, with the unit ending at its final beat
MODEL_EDIT_release_1_4_tag := $(MODEL_TAG_RULE)

# release 1.4's end rule alone, with the first beat's tag kept
MODEL_EDIT_release_1_4_end := $(MODEL_END_RULE)

# release 1.4's framing with the ownership assertions made true, since they fail first
MODEL_EDIT_release_1_4_framing_unchecked := $(MODEL_EDIT_release_1_4_framing); s/^\( *assert \)\(.*"ownership: \)/\1true | \2/

# the first failure that the verifier reports, an invariant or an assertion
MODEL_FAILURE_protocol := (invariant "|[0-9]: )protocol:
MODEL_FAILURE_ownership := (invariant "|[0-9]: )(ownership|data):
MODEL_FAILURE_liveness := (invariant "|[0-9]: )liveness:

.PHONY: model-faults
.PRECIOUS: $(MODEL_FAULT_BUILD)/%.m

model-faults: $(MODEL_FAULT_VERIFIERS)
	@for entry in $(MODEL_PROTOCOL_FAULTS:%=protocol:%) $(MODEL_OWNERSHIP_FAULTS:%=ownership:%) $(MODEL_LIVENESS_FAULTS:%=liveness:%); do \
	  check=$${entry%%:*}; \
	  name=$${entry#*:}; \
	  case $$check in \
	    protocol) pattern='$(MODEL_FAILURE_protocol)';; \
	    ownership) pattern='$(MODEL_FAILURE_ownership)';; \
	    liveness) pattern='$(MODEL_FAILURE_liveness)';; \
	  esac; \
	  log=$(MODEL_FAULT_BUILD)/$$name.log; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_FAULT_BUILD)/$$name.verifier > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$$name: FAIL, over $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  failure=$$(sed -n '/error trace for the error/{n;n;p;q;}' $$log | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 0 ] || ! echo "$$failure" | grep -qE "$$pattern"; then \
	    echo "$$name: FAIL, the copy did not fail its $$check check (exit $$status), see $$log"; \
	    exit 1; \
	  fi; \
	  echo "$$name: fails its $$check check as required, $$failure, $$(grep -o '[0-9]* states' $$log | tail -1), $$(grep -c '^Rule' $$log) rules"; \
	  grep '^Rule' $$log | sed 's/^Rule /  /; s/ fired\.$$//'; \
	done

# the edit must change the model, or the copy would only repeat it
$(MODEL_FAULT_BUILD)/%.m: model/release_messages.m
	mkdir -p $(MODEL_FAULT_BUILD)
	sed '$(MODEL_EDIT_$*)' $< > $@.edit
	! cmp -s $< $@.edit
	mv $@.edit $@

# one thread, so that the search is breadth-first and the trace a shortest one
$(MODEL_FAULT_BUILD)/%.c: $(MODEL_FAULT_BUILD)/%.m
	rumur --threads 1 --deadlock-detection stuck --output $@ $<

$(MODEL_FAULT_BUILD)/%.verifier: $(MODEL_FAULT_BUILD)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread
