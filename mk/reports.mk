# ============================================================================
# reports.mk : worst path excerpts and power breakdown of sign-off runs
# ============================================================================

WORST_PATHS_MODES   := func shift
WORST_PATHS_CORNERS := SS TT FF
WORST_PATHS_LEVELS  := ocl_sampler ocl_lifter

# A level's excerpt is read from its sign-off output folder, unless
# WORST_PATHS_RUN names another.
.PHONY: worst-paths $(foreach level,$(WORST_PATHS_LEVELS),worst-paths-$(level))

worst-paths:
	@test -n "$(filter $(LEVEL),$(WORST_PATHS_LEVELS))" \
	  || { echo "worst-paths: FAIL, name a level with LEVEL= ($(WORST_PATHS_LEVELS))"; exit 1; }
	@$(MAKE) --no-print-directory worst-paths-$(LEVEL)

define worst_paths_rule

worst-paths-$(1):
	python3 scripts/worst_paths.py --run $$(or $$(WORST_PATHS_RUN),build/signoff/$(1)) \
	  --modes $(WORST_PATHS_MODES) --corners $(WORST_PATHS_CORNERS) --count 3 \
	  --out build/$(1)/reports/worst_paths.rst

endef

$(foreach level,$(WORST_PATHS_LEVELS),$(eval $(call worst_paths_rule,$(level))))

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------
# A copy of a run without one report must stop the excerpt, and so must a
# copy whose first report has a row cut short:
#   cp -r build/signoff/ocl_sampler build/worst_paths_case/missing
#   rm build/worst_paths_case/missing/timing/shift/FF/hold.rpt
#   make worst-paths LEVEL=ocl_sampler WORST_PATHS_RUN=build/worst_paths_case/missing
#   cp -r build/signoff/ocl_sampler build/worst_paths_case/cut
#   sed -i -f tests/cases/worst_paths_cut_row.sed build/worst_paths_case/cut/timing/func/SS/setup.rpt
#   make worst-paths LEVEL=ocl_sampler WORST_PATHS_RUN=build/worst_paths_case/cut

# ----------------------------------------------------------------------------
# Power breakdown
# ----------------------------------------------------------------------------
# Each level's instance table from its sign-off power run, joined with the
# unit, kind and clock gate of every instance of its routed database. The top
# counts each partition with the total of the partition's own run.
POWER_RUN        ?= build/signoff
POWER_DIR        := build/reports/power
POWER_PARTITIONS := ocl_sampler
POWER_LIBERTY    := $(foreach vt,RVT LVT SLVT,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)

POWER_PARTITION_REPORTS_ocl_sampler :=
POWER_PARTITION_REPORTS_ocl_lifter  := --partition-report ocl_sampler=$(POWER_RUN)/ocl_sampler/report.json

.PHONY: power-breakdown
power-breakdown: $(foreach level,$(WORST_PATHS_LEVELS),power-breakdown-$(level))

define power_rule

.PHONY: power-breakdown-$(1) power-units-$(1) power-tables-$(1)
POWER_UNITS_$(1) ?= $(POWER_DIR)/$(1)_units.tsv

power-breakdown-$(1): power-units-$(1)
	@$(MAKE) --no-print-directory power-tables-$(1)

power-units-$(1):
	@mkdir -p $(POWER_DIR)
	POWER_DB=$(POWER_RUN)/$(1)/layout/final.odb POWER_LIBERTY="$(POWER_LIBERTY)" \
	  POWER_PARTITIONS="$(POWER_PARTITIONS)" POWER_CLOCK=clk POWER_UNITS=$(POWER_DIR)/$(1)_units.tsv \
	  $(OPENROAD) -threads 4 scripts/power_breakdown.tcl > $(POWER_DIR)/$(1)_units.log 2>&1 \
	  || { tail -5 $(POWER_DIR)/$(1)_units.log; echo "power-units-$(1): FAIL"; exit 1; }
	@grep "^power breakdown:" $(POWER_DIR)/$(1)_units.log

power-tables-$(1):
	python3 scripts/power_breakdown.py --units $$(POWER_UNITS_$(1)) \
	  --power $(POWER_RUN)/$(1)/power/instances.tsv --report $(POWER_RUN)/$(1)/report.json \
	  --limits signoff/$(1).limits.toml --activity $(POWER_RUN)/$(1)/activity/activity.tcl \
	  $(POWER_PARTITION_REPORTS_$(1)) --out $(POWER_DIR)/$(1).txt

endef

$(foreach level,$(WORST_PATHS_LEVELS),$(eval $(call power_rule,$(level))))

# Failing cases
# A units table cut short must stop the join, whether whole rows or part of
# the last row are missing:
#   mkdir -p build/power_case
#   head -n 100000 build/reports/power/ocl_sampler_units.tsv > build/power_case/rows.tsv
#   make power-tables-ocl_sampler POWER_UNITS_ocl_sampler=build/power_case/rows.tsv
#   head -c 4000000 build/reports/power/ocl_sampler_units.tsv > build/power_case/cut.tsv
#   make power-tables-ocl_sampler POWER_UNITS_ocl_sampler=build/power_case/cut.tsv
