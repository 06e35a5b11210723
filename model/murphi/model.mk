MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := commit_messages commit_pipeline
MODEL_FAULTS := $(foreach name,$(MODEL_NAMES),$(wildcard tests/faults/$(name)-*.patch))
MODEL_RUMUR := rumur --quiet --deadlock-detection stuttering --pack-state off
MODEL_CC := cc -O2 -mcx16

# the message model is searched to a depth of 32 rules, on one thread because
# the states counted at a depth bound vary with the thread count
MODEL_OPTIONS_commit_messages := --bound 32 --threads 1
# the pipeline model's complete search had not ended after 20 minutes on four
# threads, so it is searched to a depth of 60 cycles
MODEL_OPTIONS_commit_pipeline := --bound 60 --threads 4

.PHONY: model model-faults

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) $(MODEL_OPTIONS_$*) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# a verifier exits non-zero on any error, broken invariant or deadlock
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  if ! $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    awk '/error trace for/ { found = 1; next } found && NF { print; exit }' $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name failed, trace in $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	  grep -E 'No error found|states,' $(MODEL_BUILD)/$$name.log | sed 's/^\s*/  /'; \
	done

# each patch breaks one model on purpose, so its verifier must find a trace
model-faults:
	@test -n "$(MODEL_FAULTS)"
	@mkdir -p $(MODEL_BUILD)/faults
	@for fault in $(MODEL_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  model=$${name%%-*}; \
	  work=$(MODEL_BUILD)/faults/$$name; \
	  cp $(MODEL_SOURCE)/$$model.m $$work.m; \
	  patch --quiet --no-backup-if-mismatch $$work.m $$fault || exit 1; \
	  case $$model in \
	    commit_messages) options="$(MODEL_OPTIONS_commit_messages)" ;; \
	    *) options="$(MODEL_OPTIONS_commit_pipeline)" ;; \
	  esac; \
	  $(MODEL_RUMUR) $$options --output $$work.c $$work.m || exit 1; \
	  $(MODEL_CC) -o $$work $$work.c -lpthread || exit 1; \
	  if $$work > $$work.log 2>&1; then \
	    echo "fault $$name: no counterexample"; \
	    exit 1; \
	  fi; \
	  if ! grep -q 'error trace' $$work.log; then \
	    echo "fault $$name: verifier failed without a trace"; \
	    exit 1; \
	  fi; \
	  echo "fault $$name: $$(awk '/error trace for/ { found = 1; next } found && NF { sub(/^[ \t]+/, ""); print; exit }' $$work.log)"; \
	done
