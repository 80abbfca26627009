# ============================================================================
# flow.mk : synthesis and physical design stages of both levels
# ============================================================================

OPENROAD := openroad -no_splash -exit
YOSYS    := yosys -q

# Sequential views of the flow's sessions, with the clock gates' arc
# condition removed (flow/gate_views.py)
GATE_VIEWS  := $(foreach vt,LVT SLVT,$(foreach corner,SS TT FF,build/libs/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
FLOW_COMMON := flow/platform.tcl flow/load.tcl $(GATE_VIEWS)

build/libs/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/gate_views.py
	@mkdir -p $(@D)
	python3 flow/gate_views.py $< $@

# ----------------------------------------------------------------------------
# Sources of each level
# ----------------------------------------------------------------------------
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

RTL_ocl_sampler := $(call design_files,designs/ocl_sampler.json)
RTL_ocl_lifter  := $(call design_files,design.json)
INCLUDES        := $(wildcard rtl/*.vh)

# Abstract and timing views of a level
# and the mean clock arrival at its registers at each corner
timing_views = $(foreach view,.lef _ss.lib _tt.lib _ff.lib _ss.mean _tt.mean _ff.mean,build/$(1)/views/$(1)$(view))

SAMPLER_VIEWS := $(call timing_views,ocl_sampler)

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

build/$(1)/stamps/pdn: build/$(1)/scan.odb flow/pdn.tcl flow/$(1)/pdn.tcl $(wildcard flow/$(1)/pdn_*.tcl) flow/$(1)/config.tcl \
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
# Stages after placement
# ----------------------------------------------------------------------------
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS     := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# The banks have no layout in the platform. The top takes the partition's
# own GDS in place of its abstract. Every LEF is named by its full path, since
# the DEF reader looks for a relative one in the DEF's folder; without the
# partition's LEF it mirrors a partition about a zero width.
STREAM_LEFS_ocl_sampler := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
STREAM_GDS_ocl_sampler  := $(CELL_GDS)
BLACK_BOXES_ocl_sampler := fakeram7_256x32

STREAM_LEFS_ocl_lifter  := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                           $(abspath build/ocl_sampler/views/ocl_sampler.lef)
STREAM_GDS_ocl_lifter   := $(CELL_GDS) build/ocl_sampler/final/final.gds
BLACK_BOXES_ocl_lifter  := fakeram_256x128 fakeram7_256x32

define routed_rules

build/$(1)/stamps/cts: build/$(1)/place.odb flow/cts.tcl flow/stage.tcl $(wildcard flow/$(1)/cts_*.tcl) \
    flow/clock_report.tcl flow/report.tcl scripts/case_after_read.tcl \
    constraints/$(1)/func.sdc constraints/$(1)/shift.sdc flow/$(1)/config.tcl $(FLOW_COMMON) flow-force
	$$(stamp)

build/$(1)/cts.odb: build/$(1)/stamps/cts
	$$(call run_openroad,$(1),flow/cts.tcl,cts)

build/$(1)/stamps/grt: build/$(1)/cts.odb flow/grt.tcl flow/stage.tcl flow/clock_report.tcl flow/report.tcl \
    scripts/case_after_read.tcl constraints/$(1)/func.sdc constraints/$(1)/shift.sdc flow/$(1)/config.tcl \
    $(FLOW_COMMON) flow-force
	$$(stamp)

build/$(1)/grt.odb: build/$(1)/stamps/grt
	$$(call run_openroad,$(1),flow/grt.tcl,grt)

build/$(1)/stamps/route: build/$(1)/grt.odb flow/route.tcl flow/$(1)/config.tcl $(FLOW_COMMON) flow-force
	$$(stamp)

build/$(1)/route.odb: build/$(1)/stamps/route
	$$(call run_openroad,$(1),flow/route.tcl,route)

build/$(1)/stamps/eco: build/$(1)/route.odb flow/extract.tcl flow/eco.tcl $(wildcard flow/$(1)/eco_*.tcl) \
    flow/stage.tcl scripts/case_after_read.tcl constraints/$(1)/func.sdc constraints/$(1)/shift.sdc \
    flow/$(1)/config.tcl $(FLOW_COMMON) flow-force
	$$(stamp)

# The ECO starts afresh from the routed database up to three times: an
# attempt that stops on pins without an access point names them in
# eco/unroute.txt, and the next one unroutes their nets as well.
build/$(1)/eco.odb: build/$(1)/stamps/eco
	$$(call run_openroad,$(1),flow/extract.tcl,extract)
	@rm -f build/$(1)/eco/unroute.txt
	@for attempt in 1 2 3; do \
	  log=build/$(1)/logs/eco$$$${attempt#1}.log; \
	  echo "ECO attempt $$$$attempt: $$$$log"; \
	  if FLOW_LEVEL=$(1) FLOW_OUT=build/$(1) $(OPENROAD) flow/eco.tcl > $$$$log 2>&1; then exit 0; fi; \
	  grep -q "pins without access point" $$$$log || { tail -30 $$$$log; exit 1; }; \
	done; tail -30 build/$(1)/logs/eco3.log; exit 1

build/$(1)/stamps/finish: build/$(1)/eco.odb flow/finish.tcl flow/clock_report.tcl flow/report.tcl \
    constraints/$(1)/func.sdc flow/$(1)/config.tcl $(FLOW_COMMON) flow-force
	$$(stamp)

build/$(1)/final/final.odb: build/$(1)/stamps/finish
	$$(call run_openroad,$(1),flow/finish.tcl,finish)

build/$(1)/stamps/stream: build/$(1)/final/final.odb $(filter build/%,$(STREAM_GDS_$(1))) flow/stream.py flow-force
	$$(stamp)

build/$(1)/final/final.gds: build/$(1)/stamps/stream
	klayout -zz -r flow/stream.py \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(STREAM_LEFS_$(1))" \
	  -rd gds_files="$(STREAM_GDS_$(1))" \
	  -rd black_boxes="$(BLACK_BOXES_$(1))" \
	  -rd def_file=build/$(1)/final/final.def \
	  -rd design=$(1) \
	  -rd out_file=$$@ > build/$(1)/logs/stream.log 2>&1 \
	  || { tail -30 build/$(1)/logs/stream.log; exit 1; }

build/$(1)/final/layout.png: build/$(1)/final/final.gds flow/picture.py
	klayout -zz -r flow/picture.py \
	  -rd gds_file=$$< \
	  -rd layer_properties=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -rd width=600 -rd height=1000 \
	  -rd out_file=$$@ > build/$(1)/logs/picture.log 2>&1

.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1)
cts-$(1):   build/$(1)/cts.odb
grt-$(1):   build/$(1)/grt.odb
route-$(1): build/$(1)/route.odb
eco-$(1):   build/$(1)/eco.odb
final-$(1): build/$(1)/final/final.odb
gds-$(1):   build/$(1)/final/final.gds build/$(1)/final/layout.png

endef

$(eval $(call routed_rules,ocl_sampler))
$(eval $(call routed_rules,ocl_lifter))

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Each timing view is written in a session of its own corner. The partition's
# views serve the top's floorplan and stages; the top's are its hand-off.
define view_rules

TIMING_VIEWS_$(1) := $(call timing_views,$(1))

HANDOFF_$(1) := build/$(1)/views/$(1)_func.sdc \
                build/$(1)/views/$(1)_shift.sdc \
                build/$(1)/views/$(1).spef \
                build/$(1)/views/$(1).v \
                build/$(1)/views/$(1).gds

build/$(1)/stamps/views: build/$(1)/final/final.odb flow/views.tcl \
    constraints/$(1)/func.sdc flow/$(1)/config.tcl $(FLOW_COMMON) flow-force
	$$(stamp)

$$(TIMING_VIEWS_$(1)) &: build/$(1)/stamps/views
	@mkdir -p build/$(1)/views
	FLOW_CORNER=ss $$(call run_openroad,$(1),flow/views.tcl,views_ss)
	FLOW_CORNER=tt $$(call run_openroad,$(1),flow/views.tcl,views_tt)
	FLOW_CORNER=ff $$(call run_openroad,$(1),flow/views.tcl,views_ff)

build/$(1)/views/$(1)_%.sdc: constraints/$(1)/%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/views/$(1).%: build/$(1)/final/final.%
	@mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/final/final.spef build/$(1)/final/final.v build/$(1)/final/final.def: \
    build/$(1)/final/final.odb

.PHONY: views-$(1)
views-$(1): $$(TIMING_VIEWS_$(1)) $$(HANDOFF_$(1))

endef

$(eval $(call view_rules,ocl_sampler))
$(eval $(call view_rules,ocl_lifter))

.PHONY: abstract-ocl_sampler views
abstract-ocl_sampler: $(SAMPLER_VIEWS)
views: views-ocl_sampler views-ocl_lifter

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci-flow check-floorplan
ci-flow: place-ocl_sampler

check-floorplan: check-floorplan-ocl_sampler

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------
# The top's [power] sources are written from its grid; the check fails when
# the configuration no longer matches the grid.
BUMP_TOML ?= signoff/ocl_lifter.toml

.PHONY: check-bump-sources
check-bump-sources: build/ocl_lifter/pdn.odb
	FLOW_DB=$< SOURCES_OUT=build/ocl_lifter/reports/bump_sources.toml \
	  $(OPENROAD) scripts/bump_sources.tcl > build/ocl_lifter/logs/bump_sources.log 2>&1 \
	  || { tail -10 build/ocl_lifter/logs/bump_sources.log; exit 1; }
	while read -r line; do grep -qxF "$$line" $(BUMP_TOML) \
	  || { echo "$(BUMP_TOML): stale $${line%% =*}"; exit 1; }; done \
	  < build/ocl_lifter/reports/bump_sources.toml
