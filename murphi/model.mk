# Murphi protocol models (rumur), run by hand outside CI

MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_NAMES := messages pipeline

# messages: every run ends, so a state without successors is a deadlock
# pipeline: one rule is one clock cycle, so a deadlock repeats its state
MODEL_DEADLOCK_messages := stuck
MODEL_DEADLOCK_pipeline := stuttering

# fault variants that each model must reject (name:model:sed edits, @ between edits)
MODEL_VARIANTS := \
	victim_in_flight:messages:s/VARIANT:.0/VARIANT:\ 1/@s/HAZARD_WAYS:.2/HAZARD_WAYS:\ 3/ \
	conflict_behind_requests:messages:s/VARIANT:.0/VARIANT:\ 2/ \
	snoop_blocks_acks:messages:s/VARIANT:.0/VARIANT:\ 3/ \
	no_p4_bypass:pipeline:s/VARIANT:.0/VARIANT:\ 1/ \
	wait_armed_at_p3:pipeline:s/VARIANT:.0/VARIANT:\ 2/@s/WAIT_MODE:.0/WAIT_MODE:\ 1/ \
	refusal_keeps_younger:pipeline:s/VARIANT:.0/VARIANT:\ 3/ \
	victim_in_flight_pipe:pipeline:s/VARIANT:.0/VARIANT:\ 4/@s/HAZARD_WAYS:.2/HAZARD_WAYS:\ 3/

.PHONY: model model-variants
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

model: $(foreach m,$(MODEL_NAMES),$(MODEL_DIR)/$(m).pass)

$(MODEL_DIR)/%.c: murphi/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits 0 only when it has explored every state without an
# error. A run cut off by the time limit fails as well.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@rm -f $@
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1 || { tail -n 40 $(MODEL_DIR)/$*.log; echo "model $*: FAILED (log in $(MODEL_DIR)/$*.log)"; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	@grep -A 2 'State Space Explored' $(MODEL_DIR)/$*.log | tail -n 1
	@touch $@

# Each variant puts back one fault that the design removes. The target
# fails if any variant passes its model.
model-variants:
	@mkdir -p $(MODEL_DIR)/variants
	@for entry in $(MODEL_VARIANTS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; model=$${rest%%:*}; edit=$$(echo "$${rest#*:}" | tr '@' ';'); \
	  case $$model in messages) mode=stuck;; *) mode=stuttering;; esac; \
	  base=$(MODEL_DIR)/variants/$$name; \
	  sed "$$edit" murphi/$$model.m > $$base.m; \
	  cmp -s $$base.m murphi/$$model.m && { echo "variant $$name: edit did not apply"; exit 1; }; \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $$mode --output $$base.c $$base.m; \
	  cc -O2 -mcx16 -o $$base.bin $$base.c -lpthread; \
	  if timeout $(MODEL_TIME_LIMIT) $$base.bin > $$base.log 2>&1; then \
	    echo "variant $$name: no error found, the model misses this fault"; exit 1; \
	  fi; \
	  grep -q 'error(s) found' $$base.log || { echo "variant $$name: run did not finish"; exit 1; }; \
	  echo "variant $$name: $$(grep -m 1 -E 'failed|deadlock|Assertion' $$base.log | sed 's/^[[:space:]]*//')"; \
	done
