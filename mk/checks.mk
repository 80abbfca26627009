# ============================================================================
# checks.mk : scan shift, four-state and Vt mix checks
# ============================================================================

CHECK_DIR    := build/checks
CELL_MODELS  := $(CHECK_DIR)/models/cells.v
SIM_MODELS   := $(wildcard sim/models/*.v)
SCAN_TIMEOUT ?= 3600

# Databases checked
# The top is checked on its routed database, the partition on its routed one
# or, until that exists, on its placed one. Any other database can be named on
# the command line.
SAMPLER_DB := $(firstword $(wildcard build/ocl_sampler/final/final.odb build/ocl_sampler/place.odb))
LIFTER_DB  := $(wildcard build/ocl_lifter/final/final.odb)

SCAN_DB_ocl_sampler       ?= $(SAMPLER_DB)
SCAN_DB_ocl_lifter        ?= $(LIFTER_DB)
VT_DB_ocl_sampler         ?= $(SAMPLER_DB)
VT_DB_ocl_lifter          ?= $(LIFTER_DB)
FOUR_STATE_DB_ocl_sampler ?= $(SAMPLER_DB)
FOUR_STATE_DB_ocl_lifter  ?= $(LIFTER_DB)

.PHONY: checks check-four-state

checks: check-scan-ocl_sampler check-scan-ocl_lifter check-four-state \
        check-vt-mix-ocl_sampler check-vt-mix-ocl_lifter check-drivers-ocl_lifter

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Functional models of the LVT and SLVT cells, read from their Liberty. The
# clock gate has no function there and comes from sim/models.
MODEL_LIBERTY := $(foreach vt,LVT SLVT,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz)

$(CELL_MODELS): mk/checks.mk
	@mkdir -p $(@D)
	@echo "cell models: $@"
	@$(YOSYS) -p "$(foreach lib,$(MODEL_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
	  || { echo "cell models: FAIL, yosys could not read the Liberty files"; exit 1; }

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
# Level, scan port count, blocks whose chains and netlists it contains
define scan_rules

.PHONY: scan-trace-$(1) check-scan-$(1)

scan-trace-$(1): $(foreach block,$(3),scan-trace-$(block))
	@test -n "$$(SCAN_DB_$(1))" -a -f "$$(SCAN_DB_$(1))" \
	  || { echo "check-scan-$(1): FAIL, no database of $(1) at '$$(SCAN_DB_$(1))', name one with SCAN_DB_$(1)="; exit 1; }
	@mkdir -p $(CHECK_DIR)/scan/$(1)
	@echo "check-scan-$(1): tracing $$(SCAN_DB_$(1))"
	CHECK_DB=$$(SCAN_DB_$(1)) CHECK_OUT=$(CHECK_DIR)/scan/$(1) \
	  CHECK_BLOCK_CHAINS="$(foreach block,$(3),$(CHECK_DIR)/scan/$(block)/chains.txt)" \
	  $$(OPENROAD) scripts/scan_shift_sim.tcl 2>&1 | tee $(CHECK_DIR)/scan/$(1)/trace.log \
	  || { echo "check-scan-$(1): FAIL, chains could not be traced"; exit 1; }

check-scan-$(1): scan-trace-$(1) $(CELL_MODELS)
	iverilog -g2005 -DDESIGN=$(1) -Pscan_shift_tb.WIDTH=$(2) -s scan_shift_tb \
	  -o $(CHECK_DIR)/scan/$(1)/sim.vvp tests/scan/scan_shift_tb.v \
	  $(CHECK_DIR)/scan/$(1)/netlist.v $(CHECK_DIR)/scan/$(1)/physical.v \
	  $(foreach block,$(3),$(CHECK_DIR)/scan/$(block)/netlist.v) $(CELL_MODELS) $(SIM_MODELS) \
	  || { echo "check-scan-$(1): FAIL, the netlist does not compile"; exit 1; }
	{ timeout $(SCAN_TIMEOUT) vvp -n $(CHECK_DIR)/scan/$(1)/sim.vvp +table=$(CHECK_DIR)/scan/$(1)/chains.hex 2>&1 \
	  || echo "simulation ended with code $$$$?"; } | tee $(CHECK_DIR)/scan/$(1)/sim.log
	@grep -q "^SCAN SHIFT PASS" $(CHECK_DIR)/scan/$(1)/sim.log \
	  || { echo "check-scan-$(1): FAIL, see $(CHECK_DIR)/scan/$(1)/sim.log"; exit 1; }
	@echo "check-scan-$(1): pass"

endef

$(eval $(call scan_rules,ocl_sampler,4,))
$(eval $(call scan_rules,ocl_lifter,24,ocl_sampler))

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------
# The RTL runs alone, then with each netlist that exists: the partition's in
# place of its RTL, and the top's with the partition's. FOUR_STATE_REPLACE
# names RTL files that stand in for those of the same name.
FOUR_STATE_REPLACE ?=
FOUR_STATE_RTL = $(foreach file,$(RTL_ocl_lifter),\
  $(or $(filter %/$(notdir $(file)),$(FOUR_STATE_REPLACE)),$(file)))

four_state_files_rtl     = $(FOUR_STATE_RTL)
four_state_files_sampler = $(filter-out %/ocl_sampler.v,$(FOUR_STATE_RTL)) \
  $(CHECK_DIR)/four_state/ocl_sampler/netlist.v $(CHECK_DIR)/four_state/ocl_sampler/physical.v
four_state_files_lifter  = $(CHECK_DIR)/four_state/ocl_lifter/netlist.v \
  $(CHECK_DIR)/four_state/ocl_lifter/physical.v $(CHECK_DIR)/four_state/ocl_sampler/netlist.v

.PHONY: four-state-netlist-ocl_sampler four-state-netlist-ocl_lifter \
        four-state-rtl four-state-sampler four-state-lifter

# Level
define four_state_netlist

four-state-netlist-$(1):
	@test -n "$$(FOUR_STATE_DB_$(1))" -a -f "$$(FOUR_STATE_DB_$(1))" \
	  || { echo "check-four-state: FAIL, no database of $(1) at '$$(FOUR_STATE_DB_$(1))', name one with FOUR_STATE_DB_$(1)="; exit 1; }
	@mkdir -p $(CHECK_DIR)/four_state/$(1)
	CHECK_DB=$$(FOUR_STATE_DB_$(1)) CHECK_OUT=$(CHECK_DIR)/four_state/$(1) CHECK_NETLIST_ONLY=1 \
	  $$(OPENROAD) scripts/scan_shift_sim.tcl > $(CHECK_DIR)/four_state/$(1)/netlist.log 2>&1 \
	  || { cat $(CHECK_DIR)/four_state/$(1)/netlist.log; echo "check-four-state: FAIL, no netlist of $(1)"; exit 1; }

endef

# Run, netlists it needs
define four_state_run

four-state-$(1): $(CELL_MODELS) $(2)
	$$(foreach file,$$(FOUR_STATE_REPLACE),$$(if $$(filter %/$$(notdir $$(file)),$$(RTL_ocl_lifter)),,\
	  $$(error check-four-state: FAIL, $$(file) replaces no file of design.json)))
	@mkdir -p $(CHECK_DIR)/four_state/$(1)
	iverilog -g2005 -Irtl -s four_state_tb -o $(CHECK_DIR)/four_state/$(1)/sim.vvp \
	  tests/four_state/four_state_tb.v $$(four_state_files_$(1)) $(CELL_MODELS) $(SIM_MODELS) \
	  || { echo "check-four-state: FAIL, run $(1) does not compile"; exit 1; }
	{ timeout 1800 vvp -n $(CHECK_DIR)/four_state/$(1)/sim.vvp 2>&1 || echo "simulation ended with code $$$$?"; } \
	  | tee $(CHECK_DIR)/four_state/$(1)/sim.log
	@grep -q "^FOUR STATE PASS" $(CHECK_DIR)/four_state/$(1)/sim.log \
	  || { echo "check-four-state: FAIL in run $(1), see $(CHECK_DIR)/four_state/$(1)/sim.log"; exit 1; }

endef

$(eval $(call four_state_netlist,ocl_sampler))
$(eval $(call four_state_netlist,ocl_lifter))
$(eval $(call four_state_run,rtl,))
$(eval $(call four_state_run,sampler,four-state-netlist-ocl_sampler))
$(eval $(call four_state_run,lifter,four-state-netlist-ocl_sampler four-state-netlist-ocl_lifter))

FOUR_STATE_RUNS = rtl $(if $(FOUR_STATE_DB_ocl_sampler),sampler) \
  $(if $(and $(FOUR_STATE_DB_ocl_sampler),$(FOUR_STATE_DB_ocl_lifter)),lifter)

check-four-state: $(foreach run,$(FOUR_STATE_RUNS),four-state-$(run))
	$(if $(filter sampler,$(FOUR_STATE_RUNS)),,@echo "check-four-state: no database of ocl_sampler, its netlist not simulated")
	$(if $(filter lifter,$(FOUR_STATE_RUNS)),,@echo "check-four-state: no database of ocl_lifter, its netlist not simulated")
	@echo "check-four-state: pass, runs $(FOUR_STATE_RUNS)"

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------
define vt_rules

.PHONY: check-vt-mix-$(1)
check-vt-mix-$(1):
	@test -n "$$(VT_DB_$(1))" -a -f "$$(VT_DB_$(1))" \
	  || { echo "check-vt-mix-$(1): FAIL, no database of $(1) at '$$(VT_DB_$(1))', name one with VT_DB_$(1)="; exit 1; }
	CHECK_DB=$$(VT_DB_$(1)) $$(OPENROAD) scripts/check_vt_mix.tcl \
	  || { echo "check-vt-mix-$(1): FAIL"; exit 1; }

endef

$(eval $(call vt_rules,ocl_sampler))
$(eval $(call vt_rules,ocl_lifter))

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------
# The bench is built once more with the gating checks, which observe the bank
# and lane clock gates inside the design. Sign-off's design check refuses a
# bench that binds into the design, so its bench leaves them out.
# Every run must end with BENCH PASS.
GATING_DIR   := $(CHECK_DIR)/gating
GATING_RUNS  := workload model conflict config protocol boxes edges depth saturation gap reset random
GATING_RTL    = $(call design_files,design.json)
GATING_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DOCL_GATE_CHECKS \
                --x-initial unique --x-assign unique -j 4

.PHONY: check-gating
check-gating:
	@mkdir -p $(GATING_DIR)
	verilator $(GATING_FLAGS) --Mdir $(GATING_DIR)/obj --top-module ocl_lifter_tb -o bench \
	  -Itb -Irtl $(SIM_MODELS) $(GATING_RTL) tb/ocl_lifter_tb.sv > $(GATING_DIR)/build.log 2>&1 \
	  || { tail -20 $(GATING_DIR)/build.log; echo "check-gating: FAIL, the bench did not build"; exit 1; }
	@status=0; for run in $(GATING_RUNS); do \
	  timeout 600 $(GATING_DIR)/obj/bench +test=$$run > $(GATING_DIR)/$$run.log 2>&1; \
	  if grep -q "^BENCH PASS" $(GATING_DIR)/$$run.log; then echo "check-gating: $$run passed"; \
	  else grep -m 5 -i "error\|fail\|expected" $(GATING_DIR)/$$run.log; echo "check-gating: $$run FAILED"; status=1; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Functional drivers across the clock tree stage
# ----------------------------------------------------------------------------
# The top's clock tree stage stitches the scan chains again. Every functional
# input pin must keep its first logic driver from placement to the tree.
DRIVERS_BEFORE ?= build/ocl_lifter/place.odb
DRIVERS_AFTER  ?= build/ocl_lifter/cts.odb

.PHONY: check-drivers-ocl_lifter
check-drivers-ocl_lifter:
	@mkdir -p $(CHECK_DIR)/drivers
	FLOW_DB=$(DRIVERS_BEFORE) DRIVERS=$(CHECK_DIR)/drivers/before.txt $(OPENROAD) scripts/functional_drivers.tcl
	FLOW_DB=$(DRIVERS_AFTER) DRIVERS=$(CHECK_DIR)/drivers/after.txt $(OPENROAD) scripts/functional_drivers.tcl
	python3 scripts/compare_drivers.py $(CHECK_DIR)/drivers/before.txt $(CHECK_DIR)/drivers/after.txt

# ----------------------------------------------------------------------------
# Deck markers on the partition's bank pins
# ----------------------------------------------------------------------------
# Stands in for the deck's M4.S.2 at the top, whose run takes the banks inside
# a partition's GDS as black boxes without their LEF pins: every marker of the
# rule in the top's sign-off run must lie on an M4 pin of a partition's bank.
PAD_MARKERS  ?= build/signoff/ocl_lifter/drc/violations.txt
PAD_TOP_DB   ?= build/ocl_lifter/final/final.odb
PAD_BLOCK_DB ?= build/ocl_sampler/final/final.odb

.PHONY: check-pad-markers
check-pad-markers:
	CHECK_MARKERS=$(PAD_MARKERS) CHECK_TOP_DB=$(PAD_TOP_DB) CHECK_BLOCK_DB=$(PAD_BLOCK_DB) \
	  CHECK_RULE=M4.S.2 CHECK_MACRO=fakeram7_256x32 CHECK_LAYER=M4 \
	  $(OPENROAD) -python scripts/check_pad_markers.py \
	  || { echo "check-pad-markers: FAIL"; exit 1; }

# ----------------------------------------------------------------------------
# Feature write delay
# ----------------------------------------------------------------------------
# The partition's gated feature stages against a free shift register, with
# every bit of the stage comparison changing alone (tests/feature_delay).
# The fault case tests/cases/feature_stage_bit.sed leaves bit 9 out of the
# comparison, and the check must then fail.
FEATURE_DIR := $(CHECK_DIR)/feature_delay

define feature_delay_run
	@mkdir -p $(FEATURE_DIR)/$(1)
	iverilog -g2012 -DFUNCTIONAL -Irtl -o $(FEATURE_DIR)/$(1)/bench $(SIM_MODELS) \
	  $(filter-out %/ocl_sampler.v,$(RTL_ocl_sampler)) $(2) tests/feature_delay/feature_delay_tb.v \
	  > $(FEATURE_DIR)/$(1)/build.log 2>&1 || { cat $(FEATURE_DIR)/$(1)/build.log; echo "check-feature-delay: FAIL, the bench did not build"; exit 1; }
	timeout 300 vvp -n $(FEATURE_DIR)/$(1)/bench > $(FEATURE_DIR)/$(1)/run.log 2>&1 || true
endef

.PHONY: check-feature-delay check-feature-delay-fault
check-feature-delay:
	$(call feature_delay_run,design,rtl/ocl_sampler.v)
	@grep -q "^FEATURE DELAY PASS" $(FEATURE_DIR)/design/run.log \
	  && { tail -1 $(FEATURE_DIR)/design/run.log; echo "check-feature-delay: passed"; } \
	  || { tail -8 $(FEATURE_DIR)/design/run.log; echo "check-feature-delay: FAIL"; exit 1; }

check-feature-delay-fault:
	@mkdir -p $(FEATURE_DIR)/fault
	sed -f tests/cases/feature_stage_bit.sed rtl/ocl_sampler.v > $(FEATURE_DIR)/fault/ocl_sampler.v
	@! cmp -s rtl/ocl_sampler.v $(FEATURE_DIR)/fault/ocl_sampler.v \
	  || { echo "check-feature-delay-fault: FAIL, the case changes nothing"; exit 1; }
	$(call feature_delay_run,fault,$(FEATURE_DIR)/fault/ocl_sampler.v)
	@grep -q "^FEATURE DELAY FAIL" $(FEATURE_DIR)/fault/run.log \
	  && { tail -1 $(FEATURE_DIR)/fault/run.log; echo "check-feature-delay-fault: passed, the check failed on the fault"; } \
	  || { tail -3 $(FEATURE_DIR)/fault/run.log; echo "check-feature-delay-fault: FAIL, the check did not see the fault"; exit 1; }
