# ============================================================================
# model.mk : Murphi protocol models, generated, compiled and run
# ============================================================================

MODEL_DIR      := build/model
MODEL_NAMES    := tile_buffers arbiter_pipeline tile_fold
MODEL_THREADS  ?= 2

MODEL_SOURCES  := $(MODEL_NAMES:%=model/murphi/%.m)
MODEL_CHECKERS := $(MODEL_NAMES:%=$(MODEL_DIR)/%.c)
MODEL_PROGRAMS := $(MODEL_NAMES:%=$(MODEL_DIR)/%)
MODEL_LOGS     := $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

MODEL_FAULTS   := tile_fold_ready_any tile_fold_long
MODEL_FAULT_DIR = $(MODEL_DIR)/fault
MODEL_FAULT_PROGRAMS = $(MODEL_FAULTS:%=$(MODEL_FAULT_DIR)/%)

.PHONY: model model_faults model_tools

model: $(MODEL_LOGS)

model_faults: $(MODEL_FAULTS:%=$(MODEL_FAULT_DIR)/%.log)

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

$(MODEL_PROGRAMS) $(MODEL_FAULT_PROGRAMS): %: %.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# The run is the check, so it repeats on every call through the phony
# prerequisite. A failing run prints the end of its trace.
$(MODEL_LOGS): $(MODEL_DIR)/%.log: $(MODEL_DIR)/% model_tools
	$(abspath $<) > $@ 2>&1 || { tail -n 60 $@; exit 1; }
	grep -q "No error found" $@
	tail -n 1 $@

# ----------------------------------------------------------------------------
# Fault cases
# ----------------------------------------------------------------------------

# A fault case is a model edited by a sed script of tests/cases. It passes
# only when the checker stops on the named error, so a script that no longer
# matches its model fails with "No error found".
define model_fault
$(MODEL_FAULT_DIR)/$(1).m: tests/cases/$(1).sed model/murphi/$(2).m
	mkdir -p $(MODEL_FAULT_DIR)
	sed -f tests/cases/$(1).sed model/murphi/$(2).m > $$@

$(MODEL_FAULT_DIR)/$(1).c: $(MODEL_FAULT_DIR)/$(1).m | model_tools
	rumur --threads $(MODEL_THREADS) --output $$@ $$<

$(MODEL_FAULT_DIR)/$(1).log: $(MODEL_FAULT_DIR)/$(1) model_tools
	! $$(abspath $$<) > $$@ 2>&1 || { tail -n 20 $$@; echo "model: $(1) found no error" >&2; exit 1; }
	grep -q "$(3)" $$@ || { tail -n 60 $$@; echo "model: $(1) failed on another error" >&2; exit 1; }
	grep -m 1 "$(3)" $$@
endef

$(eval $(call model_fault,tile_fold_ready_any,tile_fold,invariant \"at most one tile awaits its start\" failed))
$(eval $(call model_fault,tile_fold_long,tile_fold,walker takes an incomplete fold set))
