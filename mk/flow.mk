# ============================================================================
# flow.mk : synthesis and physical design stages of both levels
# ============================================================================

OPENROAD := openroad -no_splash -exit
YOSYS    := yosys -q

FLOW_COMMON := flow/platform.tcl flow/load.tcl

# ----------------------------------------------------------------------------
# Sources of each level
# ----------------------------------------------------------------------------
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

RTL_ocl_sampler := $(call design_files,designs/ocl_sampler.json)
RTL_ocl_lifter  := $(call design_files,design.json)
INCLUDES        := $(wildcard rtl/*.vh)

SAMPLER_VIEWS := build/ocl_sampler/views/ocl_sampler.lef \
                 build/ocl_sampler/views/ocl_sampler_ss.lib \
                 build/ocl_sampler/views/ocl_sampler_tt.lib \
                 build/ocl_sampler/views/ocl_sampler_ff.lib

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's stamp holds the hash of its inputs and is rewritten only when that
# hash changes, so a stage reruns on a change of content, never of date.
define stamp
	@mkdir -p $(@D)
	@cat $(filter-out flow-force,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Stage command: level, script, log name
define run_openroad
	FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) $(OPENROAD) $(2) > build/$(1)/logs/$(3).log 2>&1 \
	  || { tail -30 build/$(1)/logs/$(3).log; exit 1; }
endef

.PHONY: flow-force
flow-force:

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
define level_rules

build/$(1)/stamps/synth: $(RTL_$(1)) $(INCLUDES) flow/synth.tcl flow/platform.tcl flow/$(1)/config.tcl flow-force
	$$(stamp)

build/$(1)/synth/netlist.v: build/$(1)/stamps/synth
	@mkdir -p build/$(1)/logs build/$(1)/synth
	FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) FLOW_RTL="$(RTL_$(1))" $(YOSYS) -l build/$(1)/logs/synth.log -c flow/synth.tcl \
	  > /dev/null || { tail -30 build/$(1)/logs/synth.log; exit 1; }

build/$(1)/stamps/floorplan: build/$(1)/synth/netlist.v $(FLOOR_INPUTS_$(1)) flow/floorplan.tcl \
    flow/$(1)/floorplan.tcl flow/$(1)/config.tcl $(FLOW_COMMON) flow-force
	$$(stamp)

build/$(1)/floorplan.odb: build/$(1)/stamps/floorplan
	$$(call run_openroad,$(1),flow/floorplan.tcl,floorplan)

build/$(1)/stamps/scan: build/$(1)/floorplan.odb flow/scan.tcl flow/$(1)/config.tcl $(FLOW_COMMON) flow-force
	$$(stamp)

build/$(1)/scan.odb: build/$(1)/stamps/scan
	$$(call run_openroad,$(1),flow/scan.tcl,scan)

build/$(1)/stamps/pdn: build/$(1)/scan.odb flow/pdn.tcl flow/$(1)/pdn.tcl flow/$(1)/config.tcl \
    $(FLOW_COMMON) flow-force
	$$(stamp)

build/$(1)/pdn.odb: build/$(1)/stamps/pdn
	$$(call run_openroad,$(1),flow/pdn.tcl,pdn)

build/$(1)/stamps/place: build/$(1)/pdn.odb flow/place.tcl flow/stitch.tcl flow/report.tcl \
    constraints/$(1)/func.sdc flow/$(1)/config.tcl $(FLOW_COMMON) flow-force
	$$(stamp)

build/$(1)/place.odb: build/$(1)/stamps/place
	$$(call run_openroad,$(1),flow/place.tcl,place)

.PHONY: synth-$(1) floorplan-$(1) scan-$(1) pdn-$(1) place-$(1) check-floorplan-$(1)
synth-$(1):     build/$(1)/synth/netlist.v
floorplan-$(1): build/$(1)/floorplan.odb
scan-$(1):      build/$(1)/scan.odb
pdn-$(1):       build/$(1)/pdn.odb
place-$(1):     build/$(1)/place.odb

check-floorplan-$(1): build/$(1)/place.odb
	FLOW_LEVEL=$(1) FLOW_DB=build/$(1)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

endef

FLOOR_INPUTS_ocl_sampler :=
FLOOR_INPUTS_ocl_lifter  := $(SAMPLER_VIEWS)

$(eval $(call level_rules,ocl_sampler))
$(eval $(call level_rules,ocl_lifter))

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
build/ocl_sampler/stamps/abstract: build/ocl_sampler/place.odb flow/abstract.tcl \
    constraints/ocl_sampler/func.sdc flow/ocl_sampler/config.tcl $(FLOW_COMMON) flow-force
	$(stamp)

$(SAMPLER_VIEWS) &: build/ocl_sampler/stamps/abstract
	@mkdir -p build/ocl_sampler/views
	FLOW_CORNER=ss $(call run_openroad,ocl_sampler,flow/abstract.tcl,abstract_ss)
	FLOW_CORNER=tt $(call run_openroad,ocl_sampler,flow/abstract.tcl,abstract_tt)
	FLOW_CORNER=ff $(call run_openroad,ocl_sampler,flow/abstract.tcl,abstract_ff)

.PHONY: abstract-ocl_sampler
abstract-ocl_sampler: $(SAMPLER_VIEWS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci-flow check-floorplan
ci-flow: place-ocl_sampler

check-floorplan: check-floorplan-ocl_sampler
