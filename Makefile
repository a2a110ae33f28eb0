BUILD := build
LEVELS := slice peak top
STAGES := synth floorplan scan pdn place views

export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

.DEFAULT_GOAL := flow-ci

# SOURCES
COMMON_RTL := rtl/fsc_clock_gate.v rtl/fsc_hist_ram.v rtl/fsc_reset_sync.v rtl/fsc_sync.v
RTL_slice := $(sort $(wildcard rtl/slice/*.v)) $(COMMON_RTL)
RTL_peak := $(sort $(wildcard rtl/peak/*.v)) $(COMMON_RTL)
RTL_top := rtl/fsc_top.v $(sort $(wildcard rtl/top/*.v)) $(COMMON_RTL) rtl/slice/fsc_slice.v rtl/peak/fsc_peak.v
BOXES_top := fsc_slice fsc_peak
CLOCKS_slice := clk
CLOCKS_peak := clk
CLOCKS_top := clk ring_clk
VIEWS_top := $(foreach block,slice peak,$(BUILD)/views/fsc_$(block).lef $(BUILD)/views/fsc_$(block)_slow.lib)

FLOW_COMMON = flow/open.tcl flow/settings/common.tcl flow/settings/$*.tcl
CONSTRAINTS = constraints/fsc_$*_func.sdc constraints/fsc_$*_shift.sdc

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs changes, so a
# stage reruns on new content and never on a new time stamp alone.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:

FORCE:

# SYNTHESIS
$(BUILD)/fsc_%/synth.md5: FORCE
	$(call stamp,$(RTL_$*) rtl/fsc_defines.vh constraints/fsc_$*_func.sdc tools/synth.tcl tools/tools.mk flow/settings/common.tcl,$(SYNTH_EFFORT) $(BOXES_$*))

$(BUILD)/fsc_%/synth.v: $(BUILD)/fsc_%/synth.md5
	SYNTH_TOP=fsc_$* SYNTH_OUT=$(abspath $(@D)) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_INCLUDE=$(abspath rtl) FLOW_DIR=$(abspath flow) \
	SYNTH_FILES="$(abspath $(RTL_$*))" SYNTH_BLACKBOXES="$(BOXES_$*)" \
	SYNTH_SDC=$(abspath constraints/fsc_$*_func.sdc) \
	$(call run_synthesis,$(@D)/synth.log)

# LAYOUT STAGES
# Each stage reads the checkpoint before it and writes its own .odb and .def.
layout_env = LEVEL=$* BUILD_DIR=$(abspath $(@D))

$(BUILD)/fsc_%/floorplan.md5: $(BUILD)/fsc_%/synth.v $$(VIEWS_$$*) FORCE
	$(call stamp,$< flow/floorplan_$*.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(VIEWS_$*))

$(BUILD)/fsc_%/floorplan.odb: $(BUILD)/fsc_%/floorplan.md5
	$(layout_env) $(call run_layout,flow/floorplan_$*.tcl,$(@D)/floorplan.log)

$(BUILD)/fsc_%/scan.md5: $(BUILD)/fsc_%/floorplan.odb FORCE
	$(call stamp,$(@D)/floorplan.def flow/scan_swap.tcl $(FLOW_COMMON))

$(BUILD)/fsc_%/scan.odb: $(BUILD)/fsc_%/scan.md5
	$(layout_env) $(call run_layout,flow/scan_swap.tcl,$(@D)/scan.log)

$(BUILD)/fsc_%/pdn.md5: $(BUILD)/fsc_%/scan.odb FORCE
	$(call stamp,$(@D)/scan.def flow/pdn.tcl $(FLOW_COMMON))

$(BUILD)/fsc_%/pdn.odb: $(BUILD)/fsc_%/pdn.md5
	$(layout_env) $(call run_layout,flow/pdn.tcl,$(@D)/pdn.log)

$(BUILD)/fsc_%/place.md5: $(BUILD)/fsc_%/pdn.odb FORCE
	$(call stamp,$(@D)/pdn.def flow/place.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(BUILD)/fsc_%/place.odb: $(BUILD)/fsc_%/place.md5
	$(layout_env) $(call run_layout,flow/place.tcl,$(@D)/place.log)

$(BUILD)/fsc_%/modes.md5: $(BUILD)/fsc_%/place.odb FORCE
	$(call stamp,$(@D)/place.def flow/check_modes.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(BUILD)/fsc_%/modes.rpt: $(BUILD)/fsc_%/modes.md5
	$(layout_env) MODE=func $(call run_layout,flow/check_modes.tcl,$(@D)/modes_func.log)
	$(layout_env) MODE=shift $(call run_layout,flow/check_modes.tcl,$(@D)/modes_shift.log)
	cat $(@D)/modes_func.rpt $(@D)/modes_shift.rpt > $@

# The placed netlist against the RTL. The checker needs a real path.
$(BUILD)/fsc_%/equivalence.md5: $(BUILD)/fsc_%/place.odb FORCE
	$(call stamp,$(@D)/place.v $(RTL_$*) rtl/fsc_defines.vh tools/tools.mk)

$(BUILD)/fsc_%/equivalence.log: $(BUILD)/fsc_%/equivalence.md5
	$(call run_equivalence,fsc_$*,$(realpath $(@D))/equivalence,$(@D)/place.v,$(abspath $(RTL_$*)),$(BOXES_$*),$(CLOCKS_$*))
	cp $(@D)/equivalence/equivalence.log $@

# Block views for the top, one session a corner. They come from the placed
# block unless VIEWS_FROM names a later stage (final, once it is routed).
VIEWS_FROM ?= place
CORNERS := slow typical fast

$(BUILD)/fsc_%/views.md5: $(BUILD)/fsc_%/$(VIEWS_FROM).odb FORCE
	$(call stamp,$(@D)/$(VIEWS_FROM).def flow/views.tcl $(FLOW_COMMON) $(CONSTRAINTS),$(VIEWS_FROM))

$(BUILD)/views/fsc_%.lef $(foreach corner,$(CORNERS),$(BUILD)/views/fsc_%_$(corner).lib) &: $(BUILD)/fsc_%/views.md5
	@mkdir -p $(@D)
	for corner in $(CORNERS); do \
	    LEVEL=$* BUILD_DIR=$(abspath $(BUILD)/fsc_$*) VIEWS_DIR=$(abspath $(@D)) \
	    VIEW_STAGE=$(VIEWS_FROM) VIEW_CORNER=$$corner \
	    $(call run_layout,flow/views.tcl,$(BUILD)/fsc_$*/views_$$corner.log) || exit 1; \
	done

# TARGETS
stage_file = $(if $(filter synth,$(1)),fsc_$(2)/synth.v,$(if $(filter views,$(1)),views/fsc_$(2).lef,fsc_$(2)/$(1).odb))

$(foreach stage,$(STAGES),$(foreach level,$(LEVELS),\
  $(eval $(stage)-$(level): $(BUILD)/$(call stage_file,$(stage),$(level)))\
  $(eval .PHONY: $(stage)-$(level))))

$(foreach level,$(LEVELS),\
  $(eval modes-$(level): $(BUILD)/fsc_$(level)/modes.rpt)\
  $(eval equivalence-$(level): $(BUILD)/fsc_$(level)/equivalence.log)\
  $(eval .PHONY: modes-$(level) equivalence-$(level)))

# The slice from RTL through placement, with every constraint mode checked
# and the placed netlist proved against the RTL.
flow-ci: place-slice modes-slice equivalence-slice

clean-%:
	rm -rf $(BUILD)/fsc_$*

.PHONY: flow-ci FORCE

# CHECKS
SIGNOFF ?= signoff
CI := $(BUILD)/ci
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py
BLOCK_LEFS := --lef $(BUILD)/views/fsc_slice.lef --lef $(BUILD)/views/fsc_peak.lef

bench:
	BUILD_DIR=$(abspath $(BUILD))/bench tb/run_bench.sh

cases:
	python3 model/gen_cases.py

check-floorplan: place-slice place-peak place-top
	$(FLOORPLAN_CHECK) slice $(BUILD)/fsc_slice/place.def --floorplan $(BUILD)/fsc_slice/floorplan.def
	$(FLOORPLAN_CHECK) peak $(BUILD)/fsc_peak/place.def --floorplan $(BUILD)/fsc_peak/floorplan.def
	$(FLOORPLAN_CHECK) top $(BUILD)/fsc_top/place.def $(BLOCK_LEFS)

# The floorplan check must fail on a slice with a pin in the east band and a
# turned SRAM.
check-floorplan-fault: place-slice
	@mkdir -p $(CI)/fault
	python3 scripts/plant_floorplan_fault.py $(BUILD)/fsc_slice/place.def $(CI)/fault/place.def
	! $(FLOORPLAN_CHECK) slice $(CI)/fault/place.def > $(CI)/fault/check.log
	grep -q "FAIL slice: pin_band: cand_metric\[0\]" $(CI)/fault/check.log
	grep -q "FAIL slice: macro_orientation" $(CI)/fault/check.log
	@echo "floorplan check fails on the planted faults, as it must"

# Function checks on the RTL, with mutants at the top, whose draw covers
# every module of every level.
ci-function:
	$(SIGNOFF) run signoff/fsc_top.toml --only lock,design,bench,mutants --out $(CI)/fsc_top
	$(SIGNOFF) run signoff/fsc_slice.toml --only lock,design,bench --out $(CI)/fsc_slice
	$(SIGNOFF) run signoff/fsc_peak.toml --only lock,design,bench --out $(CI)/fsc_peak

# Constraints and taps of every level on its placed database.
ci-early: place-slice place-peak place-top
	$(SIGNOFF) run signoff/fsc_slice.toml --early $(BUILD)/fsc_slice/place.def --out $(CI)/fsc_slice.early
	$(SIGNOFF) run signoff/fsc_peak.toml --early $(BUILD)/fsc_peak/place.def --out $(CI)/fsc_peak.early
	$(SIGNOFF) run signoff/fsc_top.toml --early $(BUILD)/fsc_top/place.def --out $(CI)/fsc_top.early

ci: ci-function flow-ci ci-early check-floorplan check-floorplan-fault

.PHONY: bench cases check-floorplan check-floorplan-fault ci-function ci-early ci
