# PROTOCOL MODELS
RUMUR            ?= rumur
MODEL_THREADS    ?= 8
MODEL_TIME_LIMIT ?= 300
MODEL_OUT        ?= build/model

.PHONY: model
model:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found; install the Debian package rumur" >&2; exit 1; }
	RUMUR=$(RUMUR) MODEL_THREADS=$(MODEL_THREADS) MODEL_TIME_LIMIT=$(MODEL_TIME_LIMIT) MODEL_OUT=$(MODEL_OUT) sh model/check.sh model/runs.txt
