MODEL_DIR ?= $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CHECK = MODEL_DIR=$(MODEL_DIR) MODEL_THREADS=$(MODEL_THREADS) MODEL_LIMIT=$(MODEL_LIMIT) RUMUR=$(RUMUR) sh model/check.sh

.PHONY: model

# variants that name an error must reproduce that counterexample
model:
	@status=0; \
	$(MODEL_CHECK) alignment alignment pass || status=1; \
	$(MODEL_CHECK) alignment-depth2 alignment pass STAGE_DEPTH=2 BUFFER=10 WINDOW=7 DELAY_MAX=8 || status=1; \
	$(MODEL_CHECK) alignment-preset alignment pass PRESET_EVENTS=true CHECK_PROGRESS=false || status=1; \
	$(MODEL_CHECK) alignment-over-at-run alignment "group enters RUN at LEAD_LIMIT" OVER_CHECK_BEFORE_RUN=false || status=1; \
	$(MODEL_CHECK) alignment-preset-locked alignment "data: read of a word" PRESET_EVENTS=true PRESET_REPORTS_UNLOCKED=false || status=1; \
	$(MODEL_CHECK) pipeline pipeline pass || status=1; \
	$(MODEL_CHECK) pipeline-read-register pipeline "request finds its staging word not loaded" READ_REGISTER=true || status=1; \
	exit $$status
