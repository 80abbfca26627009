# ============================================================================
# Makefile : Leolark-OCL build, flow and sign-off targets
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
THREADS     ?= 8

.PHONY: all ci check-lock bench-lifter bench-sampler early-sampler early-lifter

all: place-ocl_lifter

include $(wildcard mk/*.mk)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: check-lock bench-lifter bench-sampler ci-flow early-sampler early-lifter check-floorplan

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
