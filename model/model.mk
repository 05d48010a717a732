MODEL_BUILD ?= build/model
MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := credit_messages tile_pipeline

RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off

# deadlock is checked by the liveness properties, because a quiet network with
# no enabled rule is a legal end state

.PHONY: model model-counterexamples
.PRECIOUS: $(MODEL_BUILD)/%.c

# the model checker comes from the distribution's packages
.PHONY: model-tool
model-tool:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

model: model-tool $(foreach name,$(MODELS),$(MODEL_BUILD)/$(name).verifier)
	@for name in $(MODELS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    tail -n 40 $$log; \
	    echo "model $$name: FAILED (exit $$status, log $$log)"; \
	    exit 1; \
	  fi; \
	  echo "model $$name: $$(grep -E '^[[:space:]]+[0-9]+ states' $$log | sed 's/^[[:space:]]*//')"; \
	done

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# each counterexample is the model with one of the interface's rules taken out;
# the target fails unless every one of them still reports its error

MODEL_COUNTEREXAMPLES := ce1 ce2 ce3

ce1_model := credit_messages
ce1_edit := s/ACCESS_SPACING: true;/ACCESS_SPACING: false;/
ce1_error := invariant "no credit lost or invented" failed

ce2_model := tile_pipeline
ce2_edit := s/ACCESS_GAP: 2;/ACCESS_GAP: 1;/
ce2_error := invariant "no credit of the ingress lane lost or invented" failed

ce3_model := tile_pipeline
ce3_edit := s/BUSY_ON_FORWARD: true;/BUSY_ON_FORWARD: false;/
ce3_error := invariant "disabled lane has no words in flight" failed

model-counterexamples: model-tool
	@mkdir -p $(MODEL_BUILD)
	@for case in $(MODEL_COUNTEREXAMPLES); do \
	  case $$case in \
	    ce1) model='$(ce1_model)'; edit='$(ce1_edit)'; expect='$(ce1_error)';; \
	    ce2) model='$(ce2_model)'; edit='$(ce2_edit)'; expect='$(ce2_error)';; \
	    ce3) model='$(ce3_model)'; edit='$(ce3_edit)'; expect='$(ce3_error)';; \
	  esac; \
	  base=$(MODEL_BUILD)/$$case; \
	  sed "$$edit" $(MODEL_DIR)/$$model.m > $$base.m; \
	  if cmp -s $$base.m $(MODEL_DIR)/$$model.m; then \
	    echo "counterexample $$case: edit did not apply"; exit 1; \
	  fi; \
	  rumur --threads 1 --deadlock-detection off --output $$base.c $$base.m || exit 1; \
	  cc -O2 -mcx16 -o $$base.verifier $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$base.verifier > $$base.log 2>&1 || true; \
	  if ! grep -qF "$$expect" $$base.log; then \
	    tail -n 20 $$base.log; \
	    echo "counterexample $$case: expected error not reported"; exit 1; \
	  fi; \
	  echo "counterexample $$case: $$expect (trace in $$base.log)"; \
	done
