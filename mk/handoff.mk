# ============================================================================
# handoff.mk : hand-off folder, manifest and their checks
# ============================================================================

HANDOFF_DIR     ?= build/handoff
HANDOFF_RUN     ?=
HANDOFF_LEVELS  := ocl_sampler ocl_lifter
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
  $(if $(HANDOFF_RUN),,$(error handoff: FAIL, name the signed-off run with HANDOFF_RUN=))
endif

handoff_sdc_names = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc))

# ----------------------------------------------------------------------------
# Stand-alone constraints
# ----------------------------------------------------------------------------
# The project's constraints take the port budgets' reference register from
# the sign-off procedures. Each file here has that register written in,
# chosen in a session of one corner on the final database and parasitics,
# with the constraints' case analysis applied after they are read.
HANDOFF_SDC_INPUTS_ocl_sampler :=
HANDOFF_SDC_INPUTS_ocl_lifter  := $(SAMPLER_VIEWS)

define handoff_sdc_rules

HANDOFF_SDC_$(1) := $(addprefix build/$(1)/sdc/,$(call handoff_sdc_names,$(1)))

build/$(1)/stamps/sdc: build/$(1)/final/final.odb build/$(1)/final/final.spef $(HANDOFF_SDC_INPUTS_$(1)) \
    scripts/handoff_sdc.tcl scripts/case_after_read.tcl constraints/$(1)/func.sdc constraints/$(1)/shift.sdc /opt/signoff/sdc.tcl \
    flow/$(1)/config.tcl $(FLOW_COMMON) flow-force
	$$(stamp)

$$(HANDOFF_SDC_$(1)): build/$(1)/sdc/$(1)_%.sdc: build/$(1)/stamps/sdc
	@mkdir -p $$(@D)
	HANDOFF_MODE=$$(word 1,$$(subst _, ,$$*)) FLOW_CORNER=$$(word 2,$$(subst _, ,$$*)) HANDOFF_SDC=$$@ \
	  $$(call run_openroad,$(1),scripts/handoff_sdc.tcl,sdc_$$*)

.PHONY: sdc-$(1)
sdc-$(1): $$(HANDOFF_SDC_$(1))

endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_sdc_rules,$(level))))

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------
define handoff_level_rules

HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).lef $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib \
                        $(1).v $(1).spef $(call handoff_sdc_names,$(1)))

$(HANDOFF_DIR)/$(1)/$(1).%: build/$(1)/views/$(1).%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: build/$(1)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: build/$(1)/sdc/$(1)_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))))

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FILES_$(level))) $(HANDOFF_DIR)/budget_record.rst

$(HANDOFF_DIR)/budget_record.rst: doc/budget_record.rst
	@mkdir -p $(@D)
	cp $< $@

# The manifest is written on every call, so that it names the run asked for.
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES) scripts/handoff_manifest.py flow-force
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: FAIL, name the signed-off run with HANDOFF_RUN="; exit 1; }
	python3 scripts/handoff_manifest.py --run $(HANDOFF_RUN) $(HANDOFF_DIR)

.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# check-handoff-files compares the folder with the sign-off runs, the
# budget record and the interface specification. check-handoff-sdc compares
# each handed-off SDC with the constraints as the signed-off session read
# them, and check-handoff-timing times the top from the handed-off views
# alone against the top's sign-off reports. The lists below can be
# narrowed on the command line for a case, never for the hand-off itself.
HANDOFF_CHECK_DIR     ?= build/handoff_check
HANDOFF_CHECK_LEVELS  ?= $(HANDOFF_LEVELS)
HANDOFF_CHECK_MODES   ?= $(HANDOFF_MODES)
HANDOFF_CHECK_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_BUDGET_RECORD ?= $(HANDOFF_DIR)/budget_record.rst
HANDOFF_INTERFACE     ?= doc/interface.rst
HANDOFF_JOBS          ?= 4
HANDOFF_TIMEOUT       ?= 1800

HANDOFF_CASES := $(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach mode,$(HANDOFF_CHECK_MODES),\
                   $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(level)_$(mode)_$(corner))))
HANDOFF_TIMING_CASES := $(foreach mode,$(HANDOFF_CHECK_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(mode)_$(corner)))

.PHONY: check-handoff check-handoff-files check-handoff-sdc check-handoff-timing

check-handoff:
	@status=0; \
	$(MAKE) --no-print-directory check-handoff-files || status=1; \
	$(MAKE) --no-print-directory check-handoff-sdc || status=1; \
	$(MAKE) --no-print-directory check-handoff-timing || status=1; \
	exit $$status

check-handoff-files:
	$(HANDOFF_PYTHON) scripts/check_handoff.py files --handoff $(HANDOFF_DIR) \
	  --budget-record $(HANDOFF_BUDGET_RECORD) --interface $(HANDOFF_INTERFACE)

check-handoff-sdc:
	$(HANDOFF_PYTHON) scripts/check_handoff.py sdc --handoff $(HANDOFF_DIR) $(HANDOFF_CASES)

check-handoff-timing:
	@mkdir -p $(HANDOFF_CHECK_DIR)/timing
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(HANDOFF_JOBS) $(HANDOFF_TIMING_CASES:%=handoff-timing-%) || status=1; \
	$(HANDOFF_PYTHON) scripts/check_handoff.py timing --reports $(HANDOFF_CHECK_DIR)/timing \
	  --signoff build/signoff/ocl_lifter $(HANDOFF_TIMING_CASES) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Sessions of the checks
# ----------------------------------------------------------------------------
# Each session is a plain OpenSTA run on the handed-off files.
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-timing-$(mode)_$(corner))): handoff-timing-%:
	@rm -f $(HANDOFF_CHECK_DIR)/timing/$*.txt
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  HANDOFF_REPORT=$(HANDOFF_CHECK_DIR)/timing/$*.txt \
	  timeout $(HANDOFF_TIMEOUT) sta -no_splash -exit -threads 1 scripts/integrator_timing.tcl \
	  > $(HANDOFF_CHECK_DIR)/timing/$*.log 2>&1 \
	  || { grep -v "^Warning" $(HANDOFF_CHECK_DIR)/timing/$*.log | tail -5; exit 1; }
	@tail -1 $(HANDOFF_CHECK_DIR)/timing/$*.log

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------
# Each case edits one input with a sed script of tests/cases, and the check
# named must fail on it. The hand-off is linked into a folder of its own. An
# edited file there is written only after its link is removed, because
# writing through the link would change the hand-off itself.
#   cp -al build/handoff build/handoff_case && mkdir -p build/handoff_case_inputs
#   rm build/handoff_case/ocl_sampler/ocl_sampler_func_ss.sdc build/handoff_case/ocl_lifter/ocl_lifter_func_ss.sdc
#   sed -f tests/cases/handoff_sdc_port.sed build/handoff/ocl_sampler/ocl_sampler_func_ss.sdc \
#     > build/handoff_case/ocl_sampler/ocl_sampler_func_ss.sdc
#   sed -f tests/cases/handoff_sdc_period.sed build/handoff/ocl_lifter/ocl_lifter_func_ss.sdc \
#     > build/handoff_case/ocl_lifter/ocl_lifter_func_ss.sdc
#   make check-handoff-files HANDOFF_DIR=build/handoff_case
#   make check-handoff-sdc HANDOFF_DIR=build/handoff_case HANDOFF_CHECK_DIR=build/handoff_case_check \
#     HANDOFF_CHECK_LEVELS=ocl_sampler HANDOFF_CHECK_MODES=func HANDOFF_CHECK_CORNERS=ss
#   make check-handoff-timing HANDOFF_DIR=build/handoff_case HANDOFF_CHECK_DIR=build/handoff_case_check \
#     HANDOFF_CHECK_MODES=func HANDOFF_CHECK_CORNERS=ss
#   sed -f tests/cases/budget_record_moved.sed doc/budget_record.rst > build/handoff_case_inputs/budget_record.rst
#   make check-handoff-files HANDOFF_BUDGET_RECORD=build/handoff_case_inputs/budget_record.rst
#   sed -f tests/cases/interface_acc_north.sed doc/interface.rst > build/handoff_case_inputs/interface.rst
#   make check-handoff-files HANDOFF_INTERFACE=build/handoff_case_inputs/interface.rst
