# ============================================================================
# Makefile : Leolark-OCL build, flow and sign-off targets
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
THREADS     ?= 8

.PHONY: all ci check-lock bench-lifter bench-sampler early-sampler early-lifter signoff own-checks

all: place-ocl_lifter

include $(wildcard mk/*.mk)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: check-lock bench-lifter bench-sampler check-gating check-feature-delay check-feature-delay-fault ci-flow early-sampler early-lifter check-floorplan

check-lock:
	signoff lock

bench-lifter:
	signoff run signoff/ocl_lifter.toml --only lock,design,bench,coverage,mutants --out build/ci/lifter_bench

bench-sampler:
	signoff run signoff/ocl_sampler.toml --only lock,design,bench --out build/ci/sampler_bench

early-sampler: place-ocl_sampler
	signoff run signoff/ocl_sampler.toml --early build/ocl_sampler/place.odb --out build/ci/sampler_early

early-lifter: synth-ocl_lifter
	signoff run signoff/ocl_lifter.toml --early build/ocl_lifter/synth/netlist.v --out build/ci/lifter_early

# ----------------------------------------------------------------------------
# Sign-off of both levels from a clean checkout
# ----------------------------------------------------------------------------
# Every step runs even when an earlier one fails, and the target fails if any
# did. The sign-off reports stand in build/signoff/NAME/report.json.
signoff: gds-ocl_sampler views-ocl_sampler gds-ocl_lifter views-ocl_lifter
	status=0; \
	signoff run signoff/ocl_sampler.toml || status=1; \
	signoff run signoff/ocl_lifter.toml || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: checks check-feature-delay check-floorplan-ocl_sampler check-floorplan-ocl_lifter check-bump-sources flat-timing \
            check-pad-markers

# ----------------------------------------------------------------------------
# Layout picture of the routed top, committed as doc/layout.png
# ----------------------------------------------------------------------------

picture:
	DB=build/ocl_lifter/final/final.odb BOXES=build/ocl_lifter/picture.boxes \
	  openroad -no_splash -exit flow/picture_boxes.tcl > build/ocl_lifter/logs/picture.log 2>&1
	klayout -zz -rd boxes=build/ocl_lifter/picture.boxes -rd out_file=doc/layout.png \
	  -rd width=1200 -rd height=315 -r flow/picture_draw.py
