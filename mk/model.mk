# ============================================================================
# model.mk : Murphi protocol models, generated, compiled and run
# ============================================================================

MODEL_DIR      := build/model
MODEL_NAMES    := tile_buffers arbiter_pipeline
MODEL_THREADS  ?= 2

MODEL_SOURCES  := $(MODEL_NAMES:%=model/murphi/%.m)
MODEL_CHECKERS := $(MODEL_NAMES:%=$(MODEL_DIR)/%.c)
MODEL_PROGRAMS := $(MODEL_NAMES:%=$(MODEL_DIR)/%)
MODEL_LOGS     := $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

.PHONY: model model_tools

model: $(MODEL_LOGS)

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

model_tools:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@command -v cc > /dev/null || { echo "model: cc not found" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Generate and compile
# ----------------------------------------------------------------------------

$(MODEL_CHECKERS): $(MODEL_DIR)/%.c: model/murphi/%.m | model_tools
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_PROGRAMS): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# The run is the check, so it repeats on every call through the phony
# prerequisite. A failing run prints the end of its trace.
$(MODEL_LOGS): $(MODEL_DIR)/%.log: $(MODEL_DIR)/% model_tools
	./$< > $@ 2>&1 || { tail -n 60 $@; exit 1; }
	grep -q "No error found" $@
	tail -n 1 $@
