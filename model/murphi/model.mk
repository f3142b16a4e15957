# -----------------------------------------------------------------------------
# model.mk : Murphi protocol models checked with rumur
# -----------------------------------------------------------------------------

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_NAMES   := rqp_messages rqp_pipeline
MODEL_THREADS := 2
MODEL_SECONDS := 300

.PHONY: model model-tools

model-tools:
	@command -v rumur > /dev/null || { echo "rumur not found: install the Debian package rumur"; exit 1; }
	@command -v cc > /dev/null || { echo "cc not found"; exit 1; }

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tools $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

# A model fails on any error trace, on a missing summary line or when it
# runs past MODEL_SECONDS.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A 3 "^State Space Explored" $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -eq 124 ]; then echo "model $$name ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -A 4 "error trace for" $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name failed, trace in $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	done
