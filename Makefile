BUILD := build

# A pipeline fails when any of its commands fails, so a check piped into
# tee cannot pass on a failure.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
LEVELS := slice peak top
STAGES := synth floorplan scan pdn place views cts route eco final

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
# Every corner's view times the top from the clock tree on.
TIMING_VIEWS_top = $(foreach block,slice peak,$(foreach corner,$(CORNERS),$(BUILD)/views/fsc_$(block)_$(corner).lib))
# The top's clock tree brings each partition's registers level with the top
# registers beside its ports, from the latency inside of the partition
# registers on its port paths that its views give.
CTS_INPUTS_top = flow/partition_clocks.tcl $(foreach block,slice peak,$(foreach corner,slow fast,$(BUILD)/views/fsc_$(block)_$(corner).latency $(BUILD)/views/fsc_$(block)_$(corner).ports))
# Its port delays count from the earlier of its own registers' mean and the
# whole block's, partitions' registers included, for hold (open.tcl).
MEAN_INPUTS_top = $(foreach block,slice peak,$(BUILD)/views/fsc_$(block).registers $(foreach corner,slow fast,$(BUILD)/views/fsc_$(block)_$(corner).latency))
GDS_top := $(foreach block,slice peak,$(BUILD)/fsc_$(block)/final.gds)

FLOW_COMMON = flow/open.tcl flow/extract.tcl flow/spares.tcl flow/partition_budgets.tcl flow/settings/common.tcl flow/settings/$*.tcl tools/layout_options.tcl
# The top's layout flow bounds every partition input by its budget, which
# it reads from the partitions' constraints.
BUDGETS_top := constraints/fsc_slice_func.sdc constraints/fsc_peak_func.sdc
CONSTRAINTS = constraints/fsc_$*_func.sdc constraints/fsc_$*_shift.sdc $(BUDGETS_$*)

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

# Every stamp is named in a rule of its own, so make never takes one for an
# intermediate file. Make 4.4 marks a file that only pattern rules name as
# intermediate when a second pattern search meets it (each member of a
# grouped pattern target is searched on its own), and it then judges the
# stage by the stamp's prerequisites, FORCE among them, instead of by the
# stamp, so an up-to-date stage reran. .NOTINTERMEDIATE does not prevent it.
STAMPS := $(foreach level,$(LEVELS),$(foreach stage,$(STAGES) modes equivalence scan_shift,$(BUILD)/fsc_$(level)/$(stage).md5))
$(STAMPS):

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
	$(call stamp,$(@D)/pdn.def flow/place.tcl flow/scan_stitch.tcl flow/partition_registers.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(BUILD)/fsc_%/place.odb: $(BUILD)/fsc_%/place.md5
	$(layout_env) $(call run_layout,flow/place.tcl,$(@D)/place.log)

# Clock tree, routing and fill follow placement. Routing stops before
# detailed routing on overflow or on timing far from met.
$(BUILD)/fsc_%/cts.md5: $(BUILD)/fsc_%/place.odb FORCE
	$(call stamp,$(@D)/place.def flow/cts.tcl flow/clock_leads.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(TIMING_VIEWS_$*) $(CTS_INPUTS_$*) $(MEAN_INPUTS_$*))

$(BUILD)/fsc_%/cts.odb: $(BUILD)/fsc_%/cts.md5
	$(layout_env) $(call run_layout,flow/cts.tcl,$(@D)/cts.log)

$(BUILD)/fsc_%/route.md5: $(BUILD)/fsc_%/cts.odb FORCE
	$(call stamp,$(@D)/cts.def flow/route.tcl flow/hold_recovery.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(TIMING_VIEWS_$*) $(MEAN_INPUTS_$*))

$(BUILD)/fsc_%/route.odb: $(BUILD)/fsc_%/route.md5
	$(layout_env) $(call run_layout,flow/route.tcl,$(@D)/route.log)

# Hold and setup misses left on the extracted wires are repaired on the
# routed database, and only the nets that change are routed again.
$(BUILD)/fsc_%/eco.md5: $(BUILD)/fsc_%/route.odb FORCE
	$(call stamp,$(@D)/route.def $(@D)/route.spef flow/eco.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(TIMING_VIEWS_$*) $(MEAN_INPUTS_$*))

$(BUILD)/fsc_%/eco.odb: $(BUILD)/fsc_%/eco.md5
	$(layout_env) $(call run_layout,flow/eco.tcl,$(@D)/eco.log)

# The top's GDS takes in the partitions' own.
$(BUILD)/fsc_%/final.md5: $(BUILD)/fsc_%/eco.odb $$(GDS_$$*) FORCE
	$(call stamp,$(@D)/eco.def flow/finish.tcl flow/merge_gds.py $(FLOW_COMMON) $(GDS_$*))

$(BUILD)/fsc_%/final.odb $(BUILD)/fsc_%/final.gds &: $(BUILD)/fsc_%/final.md5
	$(layout_env) $(call run_layout,flow/finish.tcl,$(@D)/final.log)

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

# A pattern shifts through every chain with scan_en held high. The top runs
# with its partitions' netlists. SCAN_STAGE picks the netlists (place in CI,
# final after routing).
SCAN_STAGE ?= place
scan_blocks = $(patsubst fsc_%,%,$(BOXES_$(1)))
scan_libs = $(shell echo 'source flow/settings/common.tcl; puts $$slow_libs' | tclsh)
scan_prepare = python3 scripts/scan_shift.py fsc_$(1) $(2) \
	$(foreach level,$(1) $(call scan_blocks,$(1)),--netlist $(BUILD)/fsc_$(level)/$(SCAN_STAGE).v) \
	$(foreach lib,$(call scan_libs),--lib $(lib)) $(foreach clock,$(CLOCKS_$(1)),--clock $(clock))

$(BUILD)/fsc_%/scan_shift.md5: $(BUILD)/fsc_%/$(SCAN_STAGE).odb $$(foreach block,$$(call scan_blocks,$$*),$(BUILD)/fsc_$$(block)/$(SCAN_STAGE).odb) FORCE
	$(call stamp,$(foreach level,$* $(call scan_blocks,$*),$(BUILD)/fsc_$(level)/$(SCAN_STAGE).v) scripts/scan_shift.py tools/tools.mk)

$(BUILD)/fsc_%/scan_shift.log: $(BUILD)/fsc_%/scan_shift.md5
	$(call scan_prepare,$*,$(@D)/scan_shift) > $(@D)/scan_shift.chains
	$(call run_scan_shift,$(@D)/scan_shift,$(@D)/scan_shift/shift.log)
	tail -1 $(@D)/scan_shift/shift.log | grep -qx "SCAN PASS"
	cat $(@D)/scan_shift.chains $(@D)/scan_shift/shift.log > $@

# Block views for the top, one session a corner. They come from the placed
# block unless VIEWS_FROM, or VIEWS_FROM_slice or VIEWS_FROM_peak for one
# block, names a later stage (cts, or final once the block is routed).
VIEWS_FROM ?= place
VIEWS_FROM_slice ?= $(VIEWS_FROM)
VIEWS_FROM_peak ?= $(VIEWS_FROM)
CORNERS := slow typical fast

$(BUILD)/fsc_%/views.md5: $(BUILD)/fsc_%/$$(VIEWS_FROM_$$*).odb FORCE
	$(call stamp,$(@D)/$(VIEWS_FROM_$*).def flow/views.tcl $(FLOW_COMMON) $(CONSTRAINTS),$(VIEWS_FROM_$*))

$(BUILD)/views/fsc_%.lef $(BUILD)/views/fsc_%.registers $(foreach corner,$(CORNERS),$(BUILD)/views/fsc_%_$(corner).lib $(BUILD)/views/fsc_%_$(corner).latency $(BUILD)/views/fsc_%_$(corner).ports) &: $(BUILD)/fsc_%/views.md5
	@mkdir -p $(@D)
	for corner in $(CORNERS); do \
	    LEVEL=$* BUILD_DIR=$(abspath $(BUILD)/fsc_$*) VIEWS_DIR=$(abspath $(@D)) \
	    VIEW_STAGE=$(VIEWS_FROM_$*) VIEW_CORNER=$$corner \
	    $(call run_layout,flow/views.tcl,$(BUILD)/fsc_$*/views_$$corner.log) || exit 1; \
	done

# TARGETS
stage_file = $(if $(filter synth,$(1)),fsc_$(2)/synth.v,$(if $(filter views,$(1)),views/fsc_$(2).lef,$(if $(filter final,$(1)),fsc_$(2)/final.gds,fsc_$(2)/$(1).odb)))

$(foreach stage,$(STAGES),$(foreach level,$(LEVELS),\
  $(eval $(stage)-$(level): $(BUILD)/$(call stage_file,$(stage),$(level)))\
  $(eval .PHONY: $(stage)-$(level))))

$(foreach level,$(LEVELS),\
  $(eval modes-$(level): $(BUILD)/fsc_$(level)/modes.rpt)\
  $(eval equivalence-$(level): $(BUILD)/fsc_$(level)/equivalence.log)\
  $(eval scan-shift-$(level): $(BUILD)/fsc_$(level)/scan_shift.log)\
  $(eval .PHONY: modes-$(level) equivalence-$(level) scan-shift-$(level)))

# The slice from RTL through placement, with every constraint mode checked,
# the placed netlist proved against the RTL and its scan chains shifted.
flow-ci: place-slice modes-slice equivalence-slice scan-shift-slice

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

# Latency from the stream port to the frame candidate and of the history
# read, against the bounds of 13 and 8 cycles; with the bounds lowered by
# one below the design's figures the bench must fail.
LATENCY_BUILD := $(BUILD)/latency

latency:
	@mkdir -p $(LATENCY_BUILD)
	verilator --binary --timing -Wno-fatal -Irtl --top-module latency_tb --Mdir $(abspath $(LATENCY_BUILD)) \
	    -o latency_tb $(sort $(wildcard rtl/*.v rtl/*/*.v)) tb/models/*.v tests/latency_tb.sv > $(LATENCY_BUILD)/build.log 2>&1
	$(LATENCY_BUILD)/latency_tb | tee $(LATENCY_BUILD)/run.log
	! $(LATENCY_BUILD)/latency_tb +max_candidate=11 +max_history=6 > $(LATENCY_BUILD)/fault.log 2>&1
	@echo "latency bench fails on bounds below the design's, as it must"

# Flat timing across the hierarchy: every level's netlist linked under the
# top, each with its own parasitics, at the slow and fast corners in both
# modes. FLAT_STAGE picks the netlists (final after routing, place before).
# Each report holds, for every partition instance, the worst setup and hold
# paths inside it and through each port group of its budget tables. The
# report check fails on a missing report, row or path section, a line it
# cannot read, an instance without a timed path and a negative setup or hold
# slack in any row.
FLAT_STAGE ?= final
FLAT_TOP ?= fsc_top
FLAT_DIR ?= $(BUILD)/flat
FLAT_RUNS := $(foreach corner,slow fast,$(foreach mode,func shift,$(FLAT_STAGE)_$(corner)_$(mode)))
FLAT_CHECK := python3 scripts/flat_report.py --level slice constraints/fsc_slice_func.sdc \
    --level peak constraints/fsc_peak_func.sdc

flat-timing:
	@mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_RUNS:%=$(FLAT_DIR)/%.rpt)
	for corner in slow fast; do for mode in func shift; do \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_STAGE=$(FLAT_STAGE) FLAT_BUILD=$(BUILD) FLAT_TOP=$(FLAT_TOP) FLAT_PINS=$(FLAT_PINS) \
	    FLAT_REPORT=$(FLAT_DIR)/$(FLAT_STAGE)_$${corner}_$$mode.rpt \
	    $(call run_timing,flow/flat_timing.tcl,$(FLAT_DIR)/$(FLAT_STAGE)_$${corner}_$$mode.log) || exit 1; \
	done; done
	$(FLAT_CHECK) $(FLAT_RUNS:%=$(FLAT_DIR)/%.rpt) | tee $(FLAT_DIR)/$(FLAT_STAGE)_check.log

# The flat timing check must pass on the slow-corner func report of Release
# 1.2 (tests/cases/flat, written by flow/flat_timing.tcl in that release run)
# and fail on a copy in which the whole design's worst setup path misses by
# 19.0 ps, with that miss as its only fault.
FLAT_CASE := tests/cases/flat/final_slow_func.rpt

# HOLD DELAY CELLS
# flow/hold_cells.tcl counts the hold delay cells of each level's final
# database by where they sit, with the hold slack before repair and the clock
# arrivals that set it; scripts/hold_cells_check.py counts the whole design,
# every slice placement included, and holds each count to the limit below,
# about 10% over what Release 1.3 reached, so that a later layout cannot lose
# it unseen.
HOLD_DIR ?= $(BUILD)/hold_cells
HOLD_TOP ?= fsc_top
HOLD_LIMITS := slice=1700 peak=1350 top=5900 design=14000
HOLD_CHECK = python3 scripts/hold_cells_check.py
HOLD_CASES := $(foreach level,$(LEVELS),tests/cases/hold/fsc_$(level).rpt)

hold-cells:
	@mkdir -p $(HOLD_DIR)
	for level in $(LEVELS); do \
	    folder=fsc_$$level; if [ $$level = top ]; then folder=$(HOLD_TOP); fi; \
	    LEVEL=$$level BUILD_DIR=$(abspath $(BUILD))/$$folder HOLD_REPORT=$(abspath $(HOLD_DIR))/fsc_$$level.rpt \
	    $(call run_layout,flow/hold_cells.tcl,$(HOLD_DIR)/fsc_$$level.log) || exit 1; \
	done
	$(HOLD_CHECK) $(foreach level,$(LEVELS),--report $(level)=$(HOLD_DIR)/fsc_$(level).rpt) \
	    $(HOLD_LIMITS:%=--max %) | tee $(HOLD_DIR)/check.log

# The check passes on the Release 1.2 counts under their own figures, and
# fails on a count over its limit and on a report cut short.
hold-cells-fault:
	@mkdir -p $(CI)
	$(HOLD_CHECK) $(foreach level,$(LEVELS),--report $(level)=tests/cases/hold/fsc_$(level).rpt) \
	    --max slice=3962 --max peak=2488 --max top=15162 --max design=33498 > $(CI)/hold_case.log
	grep -q "^design .* 33498 " $(CI)/hold_case.log
	! $(HOLD_CHECK) $(foreach level,$(LEVELS),--report $(level)=tests/cases/hold/fsc_$(level).rpt) \
	    --max top=15161 > $(CI)/hold_over.log
	grep -q "^top .*15162 .*OVER" $(CI)/hold_over.log
	sed -e '/^total /d' tests/cases/hold/fsc_top.rpt > $(CI)/hold_cut.rpt
	! $(HOLD_CHECK) --report slice=tests/cases/hold/fsc_slice.rpt --report peak=tests/cases/hold/fsc_peak.rpt \
	    --report top=$(CI)/hold_cut.rpt > $(CI)/hold_cut.log
	grep -q "no total line" $(CI)/hold_cut.log
	@echo "hold cell check passes on the Release 1.2 counts and fails on a count over its limit and on a cut report, as it must"

flat-check-fault:
	@mkdir -p $(CI)
	$(FLAT_CHECK) $(FLAT_CASE) > $(CI)/flat_case.log
	sed -e '/^design /s/  19\.0 /-19.0 /' \
	    -e '/^PATH design all - setup/,/slack (/s/^\( *\)19\.0   slack (MET)/\1-19.0   slack (VIOLATED)/' \
	    $(FLAT_CASE) > $(CI)/flat_negative.rpt
	! $(FLAT_CHECK) $(CI)/flat_negative.rpt > $(CI)/flat_negative.log
	grep -q "FAIL: .*design all - setup slack -19.0 ps" $(CI)/flat_negative.log
	test "$$(grep -c '^FAIL' $(CI)/flat_negative.log)" -eq 1
	@echo "flat timing check passes on the release report and fails on a negative slack, as it must"

# Every partition instance's boundary paths in flat timing against the port
# budgets: the partitions are timed alone at the slow corner, and the top side
# of each group is the budget plus the partition's own slack less the flat
# slack. The partitions are timed in sta, as sign-off times them, because the
# layout tool counts a port delay from another clock arrival at its reference
# register, which moves the output slacks by 20 to 35 ps.
BUDGET_DIR ?= $(BUILD)/budgets
BUDGET_CHECK := python3 scripts/budget_check.py

budget-check:
	@mkdir -p $(BUDGET_DIR)
	rm -f $(BUDGET_DIR)/slice.rpt $(BUDGET_DIR)/peak.rpt
	for level in slice peak; do \
	    BLOCK_LEVEL=$$level BLOCK_CORNER=slow BLOCK_BUILD=$(BUILD) BLOCK_REPORT=$(BUDGET_DIR)/$$level.rpt \
	    sta -exit flow/block_ports.tcl > $(BUDGET_DIR)/$$level.log 2>&1 || exit 1; \
	done
	$(BUDGET_CHECK) $(FLAT_DIR)/final_slow_func.rpt \
	    --level slice $(BUDGET_DIR)/slice.rpt constraints/fsc_slice_func.sdc \
	    --level peak $(BUDGET_DIR)/peak.rpt constraints/fsc_peak_func.sdc | tee $(BUDGET_DIR)/check.log

# The budget check must fail on the reports of the first budgets, where the
# top side of slice 3's candidate outputs took 640.5 ps of its 564.6 ps. The
# cases were converted to the summary format by scripts/budget_cases.py. The
# check must also fail on a missing report, a missing row, a line it cannot
# read and an instance without a timed path, each planted in a copy.
BUDGET_CASES := tests/cases/budgets
BUDGET_CASE_LEVELS := --level slice $(BUDGET_CASES)/slice_alone.rpt $(BUDGET_CASES)/slice_first_budgets.sdc \
    --level peak $(BUDGET_CASES)/peak_alone.rpt $(BUDGET_CASES)/peak_first_budgets.sdc

budget-check-fault:
	@mkdir -p $(CI)
	! $(BUDGET_CHECK) $(BUDGET_CASES)/flat_slow_func.rpt $(BUDGET_CASE_LEVELS) > $(CI)/budget_fault.log
	grep -q "^u_slice3 *cand *output .*FAIL: over budget" $(CI)/budget_fault.log
	test "$$(grep -c 'FAIL' $(CI)/budget_fault.log)" -eq 2
	rm -f $(CI)/budget_none.rpt
	! $(BUDGET_CHECK) $(CI)/budget_none.rpt $(BUDGET_CASE_LEVELS) > $(CI)/budget_none.log
	grep -q "FAIL: .*budget_none.rpt: No such file" $(CI)/budget_none.log
	sed '/^u_slice2  *word  *input /d' $(BUDGET_CASES)/flat_slow_func.rpt > $(CI)/budget_row.rpt
	! $(BUDGET_CHECK) $(CI)/budget_row.rpt $(BUDGET_CASE_LEVELS) > $(CI)/budget_row.log
	grep -q "^u_slice2 *word *input .*FAIL: no row" $(CI)/budget_row.log
	sed '/^u_slice1  *rst /a u_slice1 rst input 12.5' $(BUDGET_CASES)/flat_slow_func.rpt > $(CI)/budget_line.rpt
	! $(BUDGET_CHECK) $(CI)/budget_line.rpt $(BUDGET_CASE_LEVELS) > $(CI)/budget_line.log
	grep -q "FAIL: .*unparsed line: u_slice1 rst input 12.5" $(CI)/budget_line.log
	awk '$$1 == "u_peak" { $$4 = $$5 = $$6 = $$7 = "-" } { print }' $(BUDGET_CASES)/flat_slow_func.rpt > $(CI)/budget_paths.rpt
	! $(BUDGET_CHECK) $(CI)/budget_paths.rpt $(BUDGET_CASE_LEVELS) > $(CI)/budget_paths.log
	grep -q "FAIL: .*u_peak has no timed path" $(CI)/budget_paths.log
	@echo "budget check fails on the first budgets' reports and on every planted fault, as it must"

# HOLD CORRELATION
# The flow's fast-corner hold on each level's final layout, timed as its
# routed repair times it, against sign-off's at sign-off's 50 worst hold
# endpoints (func mode), once on the parasitics that the flow's reports and
# views use and once on the layout tool's own extraction, which the routed
# repair's rounds use. The check fails on a gap over 2 ps in the first, on a
# mean gap in the second over the level's extraction_hold_gap (on which the
# routed repair's margin rests) by more than 1 ps, on an endpoint that the
# flow does not time, on a line it cannot read and on a sign-off run of
# another layout. It reads the sign-off runs of make signoff.
CORRELATION_DIR ?= $(BUILD)/correlation
CORRELATION_GAP := 2
CORRELATION_SIGNOFF = $(BUILD)/signoff/fsc_$(1)/timing/func/FF/sta.tsv
CORRELATION_CHECK := python3 scripts/hold_correlation.py

hold-correlation:
	@mkdir -p $(CORRELATION_DIR)
	status=0; for level in $(LEVELS); do \
	    for source in flow tool; do \
	        env LEVEL=$$level BUILD_DIR=$(abspath $(BUILD))/fsc_$$level CORR_STAGE=final \
	        CORR_REPORT=$(abspath $(CORRELATION_DIR))/$${level}_$$source.txt \
	        $$(test $$source = tool && echo CORR_EXTRACT=tool CORR_SPEF=$(abspath $(CORRELATION_DIR))/$${level}_tool.spef) \
	        $(call run_layout,flow/hold_correlation.tcl,$(CORRELATION_DIR)/$${level}_$$source.log) || exit 1; \
	    done; \
	    gap=$$(echo "set build_dir build/x; set build_root build; source flow/settings/common.tcl; source flow/settings/$$level.tcl; puts [expr {\$$extraction_hold_gap + 1}]" | tclsh) || exit 1; \
	    $(CORRELATION_CHECK) $(BUILD)/signoff/fsc_$$level/timing/func/FF/sta.tsv flow=$(CORRELATION_DIR)/$${level}_flow.txt \
	        tool=$(CORRELATION_DIR)/$${level}_tool.txt --max-gap $(CORRELATION_GAP) --judge flow --mean-max tool=$$gap \
	        --signoff-report $(BUILD)/signoff/fsc_$$level/report.json --layout $(BUILD)/fsc_$$level/final.def \
	        > $(CORRELATION_DIR)/$$level.table || status=1; \
	    tail -n 4 $(CORRELATION_DIR)/$$level.table; \
	done; exit $$status

# The check must fail on a copy of the slice's flow report in which sign-off's
# worst endpoint reads 3 ps better, on one without that endpoint, with the
# slice's extraction gap taken as 1 ps less than measured, and on a layout
# that sign-off did not time, each with that as its only fault.
CORRELATION_CASE = $(CORRELATION_CHECK) $(call CORRELATION_SIGNOFF,slice) --max-gap $(CORRELATION_GAP) --judge flow

hold-correlation-fault:
	@mkdir -p $(CORRELATION_DIR)/fault
	worst=$$(sed -n 2p $(CORRELATION_DIR)/slice.table | awk '{ print $$1 }'); \
	awk -v end="$$worst" '$$1 == end { $$2 = sprintf("%.2f", $$2 + 3) } { print }' $(CORRELATION_DIR)/slice_flow.txt > $(CORRELATION_DIR)/fault/shifted.txt; \
	! $(CORRELATION_CASE) flow=$(CORRELATION_DIR)/fault/shifted.txt > $(CORRELATION_DIR)/fault/shifted.log; \
	grep -q "^FAIL: 1 of 50 endpoints in flow differ from sign-off by more than $(CORRELATION_GAP) ps" $(CORRELATION_DIR)/fault/shifted.log; \
	test "$$(grep -c '^FAIL' $(CORRELATION_DIR)/fault/shifted.log)" -eq 1; \
	awk -v end="$$worst" '$$1 != end' $(CORRELATION_DIR)/slice_flow.txt > $(CORRELATION_DIR)/fault/missing.txt; \
	! $(CORRELATION_CASE) flow=$(CORRELATION_DIR)/fault/missing.txt > $(CORRELATION_DIR)/fault/missing.log; \
	grep -qF "FAIL: $$worst has no hold slack in flow" $(CORRELATION_DIR)/fault/missing.log; \
	test "$$(grep -c '^FAIL' $(CORRELATION_DIR)/fault/missing.log)" -eq 1; \
	mean=$$(grep "^tool: " $(CORRELATION_DIR)/slice.table | sed 's/.*mean +*\([-0-9.]*\) ps.*/\1/'); \
	! $(CORRELATION_CASE) flow=$(CORRELATION_DIR)/slice_flow.txt tool=$(CORRELATION_DIR)/slice_tool.txt \
	    --mean-max tool=$$(echo "$$mean - 1" | bc) > $(CORRELATION_DIR)/fault/gap.log; \
	grep -q "^FAIL: tool reads hold" $(CORRELATION_DIR)/fault/gap.log; \
	test "$$(grep -c '^FAIL' $(CORRELATION_DIR)/fault/gap.log)" -eq 1
	! $(CORRELATION_CASE) flow=$(CORRELATION_DIR)/slice_flow.txt --signoff-report $(BUILD)/signoff/fsc_slice/report.json \
	    --layout $(BUILD)/fsc_peak/final.def > $(CORRELATION_DIR)/fault/layout.log
	grep -q "^FAIL: sign-off's run in .* did not time" $(CORRELATION_DIR)/fault/layout.log
	@echo "hold correlation check fails on a shifted and a missing endpoint, a gap over the setting and another layout, as it must"

# No control output may be unknown once both resets have acted; the bench
# checks it, and these runs give it four states. The bench's file list
# predates the revision tie cells, whose models come on top of it.
FOUR_STATE_RUNS := resets disable ring
TIE_MODELS := tb/models/TIEHIx1_ASAP7_75t_R.v tb/models/TIELOx1_ASAP7_75t_R.v

four-state:
	@mkdir -p $(CI)/four_state
	for run in $(FOUR_STATE_RUNS); do \
	    $(call run_four_state,+test=$$run,$(CI)/four_state/$$run.log) || exit 1; \
	    tail -1 $(CI)/four_state/$$run.log | grep -qx "BENCH PASS" || exit 1; \
	done
	@echo "four-state runs passed: $(FOUR_STATE_RUNS)"

# The floorplan check must fail on a slice with an output pin on the east
# edge, a turned SRAM and too many SLVT cells, and on a floorplan that keeps
# its outline but only the 348 rows of the Release 1.6 slice, with that as
# its only fault.
check-floorplan-fault: place-slice
	@mkdir -p $(CI)/fault
	python3 scripts/plant_floorplan_fault.py $(BUILD)/fsc_slice/place.def $(CI)/fault/place.def \
	    $(BUILD)/fsc_slice/floorplan.def $(CI)/fault/floorplan.def
	! $(FLOORPLAN_CHECK) slice $(CI)/fault/place.def > $(CI)/fault/check.log
	grep -q "FAIL slice: pin_sides: cand_metric\[0\]" $(CI)/fault/check.log
	grep -q "FAIL slice: macro_orientation" $(CI)/fault/check.log
	grep -q "FAIL slice: slvt" $(CI)/fault/check.log
	! $(FLOORPLAN_CHECK) slice $(BUILD)/fsc_slice/place.def --floorplan $(CI)/fault/floorplan.def > $(CI)/fault/outline.log
	grep -q "FAIL slice: utilization: [0-9.]*% at the floorplan, target 52.0% within 0.5 points" $(CI)/fault/outline.log
	test "$$(grep -c '^FAIL' $(CI)/fault/outline.log)" -eq 1
	@echo "floorplan check fails on the planted faults, as it must"

# The scan shift must fail on a slice whose chain 5 is cut in the middle,
# and on no other chain.
scan-shift-fault: place-slice
	@mkdir -p $(CI)/scan_fault
	$(call scan_prepare,slice,$(CI)/scan_fault) --cut 5 > $(CI)/scan_fault/prepare.log
	$(call run_scan_shift,$(CI)/scan_fault,$(CI)/scan_fault/shift.log)
	tail -1 $(CI)/scan_fault/shift.log | grep -qx "SCAN FAIL"
	test "$$(grep -c '^chain .* FAIL$$' $(CI)/scan_fault/shift.log)" -eq 1
	grep -q '^chain 5: .* FAIL$$' $(CI)/scan_fault/shift.log
	@echo "scan shift fails on the cut chain, as it must"

# SPARE CELLS
# Each level's spare modules are held to the mix in the settings and to the
# list that the floorplan wrote. The specification (section Spare cells)
# bounds their share of the standard-cell area to 1% to 2%, and every other
# standard cell must lie within 25 um of a module. SPARE_STAGE picks the
# layout (place in CI, final after routing).
SPARE_STAGE ?= final
SPARE_DIR := $(BUILD)/spares
SPARE_MIX = $(shell echo 'source flow/settings/common.tcl; puts [concat {*}$$spare_rows]' | tclsh)
SPARE_FLAVOR = $(shell echo 'source flow/settings/common.tcl; puts $$spare_flavor' | tclsh)
SPARE_CLOCK = $(shell echo 'source flow/settings/common.tcl; puts "--clock $$spare_clock [lmap cell $$cts_buffers {string cat --clock-buffer= $$cell}]"' | tclsh)
# A change that has taken spares names them in SPARE_USED.
SPARE_CHECK = python3 scripts/spare_check.py --mix "$(SPARE_MIX)" --flavor $(SPARE_FLAVOR) $(SPARE_CLOCK) \
    --share-min 1.0 --share-max 2.0 --reach 25 $(if $(SPARE_USED),--used $(SPARE_USED)) $(if $(SPARE_FREED),--freed $(SPARE_FREED))
SPARE_LEFS_slice = --lef $(shell echo 'source flow/settings/common.tcl; puts $$sram_lef' | tclsh)
SPARE_LEFS_top = $(BLOCK_LEFS)
spare_run = $(SPARE_CHECK) $(1) $(2) --list $(BUILD)/fsc_$(1)/spares.lst $(SPARE_LEFS_$(1))

# Tie wiring may reach M3 and no higher (specification, section Spare cells).
SPARE_TIE_LAYER := M3

spare-check:
	@mkdir -p $(SPARE_DIR)
	status=0; $(foreach level,$(LEVELS),\
	    $(call spare_run,$(level),$(BUILD)/fsc_$(level)/$(SPARE_STAGE).def) --tie-layer-max $(SPARE_TIE_LAYER) \
	    | tee $(SPARE_DIR)/$(level).rpt || status=1;) \
	    exit $$status

# The tie wiring check must fail on a copy of the routed slice in which one
# M3 wire of module 03's low tie net is moved to M4, and on one in which its
# high tie net has no wiring, each with that as its only fault.
spare-tie-fault:
	@mkdir -p $(SPARE_DIR)/fault
	awk '/^    - spare_m03_lo /{ net = 1 } net && !done && / (ROUTED|NEW) M3 /{ sub(/ M3 /, " M4 "); done = 1 } /;$$/{ net = 0 } { print }' \
	    $(BUILD)/fsc_slice/final.def > $(SPARE_DIR)/fault/tie.def
	! cmp -s $(BUILD)/fsc_slice/final.def $(SPARE_DIR)/fault/tie.def
	! $(call spare_run,slice,$(SPARE_DIR)/fault/tie.def) --tie-layer-max $(SPARE_TIE_LAYER) > $(SPARE_DIR)/fault/tie.log
	grep -qx "FAIL: spare_m03_lo is wired up to M4, above M3" $(SPARE_DIR)/fault/tie.log
	test "$$(grep -c '^FAIL' $(SPARE_DIR)/fault/tie.log)" -eq 1
	python3 scripts/plant_spare_fault.py $(BUILD)/fsc_slice/final.def $(SPARE_DIR)/fault/unrouted.def --unroute spare_m03_hi
	! $(call spare_run,slice,$(SPARE_DIR)/fault/unrouted.def) --tie-layer-max $(SPARE_TIE_LAYER) > $(SPARE_DIR)/fault/unrouted.log
	grep -qx "FAIL: spare_m03_hi has no wiring" $(SPARE_DIR)/fault/unrouted.log
	test "$$(grep -c '^FAIL' $(SPARE_DIR)/fault/unrouted.log)" -eq 1
	@echo "tie wiring check fails on the planted wire and on an unrouted tie net, as it must"

# The spares' power at the typical corner, flops and the rest apart, from
# each level's final netlist and extraction.
spare-power:
	@mkdir -p $(SPARE_DIR)
	for level in $(LEVELS); do \
	    LEVEL=$$level BUILD_DIR=$(abspath $(BUILD))/fsc_$$level SPARE_POWER_REPORT=$(abspath $(SPARE_DIR))/$${level}_power.rpt \
	    sta -exit flow/spare_power.tcl > $(SPARE_DIR)/$${level}_power.log 2>&1 || exit 1; \
	done
	cat $(foreach level,$(LEVELS),$(SPARE_DIR)/$(level)_power.rpt)

# Every stage's check of the spares must stop on a moved, a resized and a
# reconnected spare of the placed slice.
spare-stage-fault: place-slice
	@mkdir -p $(CI)/spares
	LEVEL=slice BUILD_DIR=$(abspath $(BUILD))/fsc_slice $(call run_layout,tests/spare_stage_fault.tcl,$(CI)/spares/stage.log)
	grep -qx "SPARE STAGE CHECK FAULTS PASS" $(CI)/spares/stage.log
	@echo "spare stage check stops on the planted faults, as it must"

# The spare check must pass on the placed slice, and fail on a copy without
# module 05 and on a copy in which one input of module 03 is open.
spare-check-fault: place-slice
	@mkdir -p $(CI)/spares
	$(call spare_run,slice,$(BUILD)/fsc_slice/place.def) > $(CI)/spares/place.log
	python3 scripts/plant_spare_fault.py $(BUILD)/fsc_slice/place.def $(CI)/spares/module.def --drop-module spare_m05
	! $(call spare_run,slice,$(CI)/spares/module.def) > $(CI)/spares/module.log
	grep -q "^FAIL: spare_m05 is missing" $(CI)/spares/module.log
	python3 scripts/plant_spare_fault.py $(BUILD)/fsc_slice/place.def $(CI)/spares/open.def --open spare_m03_05_NAND2x1/B
	! $(call spare_run,slice,$(CI)/spares/open.def) > $(CI)/spares/open.log
	grep -q "^FAIL: spare_m03_05_NAND2x1/B is open$$" $(CI)/spares/open.log
	test "$$(grep -c '^FAIL' $(CI)/spares/open.log)" -eq 1
	@echo "spare check fails on the planted faults, as it must"

# ROUTER MARKERS BESIDE BLOCKAGES
# The router leaves markers between supply shapes and blockages out of its
# count. flow/route_markers.tcl lists every marker of a level's layout, and
# scripts/route_markers.py gives each one's rule, layer, box, nearest spare
# module and blockage. It fails on a marker that involves a signal net or
# lies beside no blockage, and on a list that differs from the count of the
# level's last routing (uncounted_markers in tools/tools.mk). MARKER_SIGNOFF
# names a folder with each level's run of sign-off's DRC (fsc_LEVEL, from
# --only drc), whose items are compared with the markers' places.
MARKER_DIR := $(BUILD)/markers
MARKER_STAGE ?= final
MARKER_SIGNOFF ?=
MARKER_LIST = python3 scripts/route_markers.py $(foreach lef,$(CELL_LEFS),--lef $(lef))
marker_drc = $(if $(MARKER_SIGNOFF),--drc $(MARKER_SIGNOFF)/fsc_$(1)/drc/violations.txt --windows $(MARKER_SIGNOFF)/fsc_$(1)/drc)

route-markers:
	@mkdir -p $(MARKER_DIR)
	for level in $(LEVELS); do \
	    LEVEL=$$level BUILD_DIR=$(abspath $(BUILD))/fsc_$$level MARKER_STAGE=$(MARKER_STAGE) \
	    MARKER_REPORT=$(abspath $(MARKER_DIR))/$$level.drc $(call run_layout,flow/route_markers.tcl,$(MARKER_DIR)/$$level.log) || exit 1; \
	done
	status=0; $(foreach level,$(LEVELS),\
	    $(MARKER_LIST) $(MARKER_DIR)/$(level).drc $(BUILD)/fsc_$(level)/$(MARKER_STAGE).def --expect "$(call uncounted_markers,$(BUILD)/fsc_$(level)/eco.log)" \
	    $(call marker_drc,$(level)) --list $(MARKER_DIR)/$(level).lst | tee $(MARKER_DIR)/$(level).rpt || status=1;) \
	    exit $$status

# The marker list must fail on the slice's markers with a signal net put
# into the first one, with the last one taken out, and against a sign-off
# item planted on the first one's box, each with that as its only fault.
route-markers-fault:
	@mkdir -p $(MARKER_DIR)/fault
	sed '0,/srcs: net:VSS obstruction:/s//srcs: net:VSS net:_00001_/' $(MARKER_DIR)/slice.drc > $(MARKER_DIR)/fault/net.drc
	! cmp -s $(MARKER_DIR)/slice.drc $(MARKER_DIR)/fault/net.drc
	! $(MARKER_LIST) $(MARKER_DIR)/fault/net.drc $(BUILD)/fsc_slice/$(MARKER_STAGE).def --expect "$(call uncounted_markers,$(BUILD)/fsc_slice/eco.log)" \
	    --list $(MARKER_DIR)/fault/net.lst > $(MARKER_DIR)/fault/net.log
	grep -q "^FAIL: marker 1 .* involves net:_00001_, not a supply net against a blockage$$" $(MARKER_DIR)/fault/net.log
	test "$$(grep -c '^FAIL' $(MARKER_DIR)/fault/net.log)" -eq 1
	head -n -3 $(MARKER_DIR)/slice.drc > $(MARKER_DIR)/fault/short.drc
	! $(MARKER_LIST) $(MARKER_DIR)/fault/short.drc $(BUILD)/fsc_slice/$(MARKER_STAGE).def --expect "$(call uncounted_markers,$(BUILD)/fsc_slice/eco.log)" \
	    --list $(MARKER_DIR)/fault/short.lst > $(MARKER_DIR)/fault/short.log
	grep -q "^FAIL: [0-9]* markers listed, the router left [0-9]* uncounted" $(MARKER_DIR)/fault/short.log
	test "$$(grep -c '^FAIL' $(MARKER_DIR)/fault/short.log)" -eq 1
	awk '/bbox = / && !done { gsub(/[(),-]/, " "); print $$NF ".S.5", $$3, $$4, $$5, $$6; done = 1 }' $(MARKER_DIR)/slice.drc \
	    > $(MARKER_DIR)/fault/signoff.txt
	! $(MARKER_LIST) $(MARKER_DIR)/slice.drc $(BUILD)/fsc_slice/$(MARKER_STAGE).def --expect "$(call uncounted_markers,$(BUILD)/fsc_slice/eco.log)" \
	    --drc $(MARKER_DIR)/fault/signoff.txt --list $(MARKER_DIR)/fault/signoff.lst > $(MARKER_DIR)/fault/signoff.log
	grep -q "^FAIL: marker 1 .* meets sign-off's M4.S.5 at 0.000 um$$" $(MARKER_DIR)/fault/signoff.log
	test "$$(grep -c '^FAIL' $(MARKER_DIR)/fault/signoff.log)" -eq 1
	@echo "marker list fails on a planted signal net, a missing marker and a sign-off item at a marker, as it must"

# Sign-off's DRC runs its deck on a sample of windows, which holds only
# some of the markers, so the same deck also runs on the layout around every
# marker (2 um beyond it), taken from each level's GDS. Every item of a
# marker's metal that touches its box fails the list. The levels run side by
# side with make -j3.
MARKER_CLIPS := $(MARKER_DIR)/clips

$(MARKER_CLIPS)/%.lyrdb: FORCE
	@test -n "$(MARKER_SIGNOFF)" || { echo "MARKER_SIGNOFF names no run of sign-off's DRC"; exit 1; }
	@mkdir -p $(@D)
	$(MARKER_LIST) $(MARKER_DIR)/$*.drc $(BUILD)/fsc_$*/$(MARKER_STAGE).def --list $(@D)/$*_clips.lst \
	    --clip $(BUILD)/fsc_$*/final.gds $(abspath $(@D))/$*.gds > $(@D)/$*_clips.log
	klayout -b -r $(abspath $(MARKER_SIGNOFF))/fsc_$*/drc/deck.drc -rd in_gds=$(abspath $(@D))/$*.gds \
	    -rd report_file=$(abspath $@) > $(@D)/$*_deck.log 2>&1

route-markers-clips: $(foreach level,$(LEVELS),$(MARKER_CLIPS)/$(level).lyrdb)
	status=0; $(foreach level,$(LEVELS),\
	    $(MARKER_LIST) $(MARKER_DIR)/$(level).drc $(BUILD)/fsc_$(level)/$(MARKER_STAGE).def --expect "$(call uncounted_markers,$(BUILD)/fsc_$(level)/eco.log)" \
	    --drc $(MARKER_CLIPS)/$(level).lyrdb --list $(MARKER_CLIPS)/$(level).lst | tee $(MARKER_CLIPS)/$(level).rpt || status=1;) \
	    exit $$status

.PHONY: route-markers route-markers-fault route-markers-clips

# Function checks on the RTL, with coverage and mutants at the top, whose
# draw covers every module of every level.
ci-function:
	$(SIGNOFF) run signoff/fsc_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/fsc_top
	$(SIGNOFF) run signoff/fsc_slice.toml --only lock,design,bench --out $(CI)/fsc_slice
	$(SIGNOFF) run signoff/fsc_peak.toml --only lock,design,bench --out $(CI)/fsc_peak

# The status counters run to their stop at the configuration registers
# alone, since the bench's runs are far too short to reach 65,535.
COUNTER_FILES := +incdir+rtl rtl/top/fsc_config_regs.v rtl/top/fsc_revision.v rtl/fsc_clock_gate.v \
    tb/models/ICGx1_ASAP7_75t_R.v $(TIE_MODELS) tests/counter_tb.sv

counters:
	@mkdir -p $(BUILD)/counters
	printf '%s\n' $(COUNTER_FILES) > $(BUILD)/counters/files.f
	$(call run_unit_bench,$(BUILD)/counters/files.f,counter_tb,$(BUILD)/counters/counter.log)
	tail -1 $(BUILD)/counters/counter.log | grep -qx "COUNTER PASS"

# Constraints and taps of every level on its placed database.
ci-early: place-slice place-peak place-top
	$(SIGNOFF) run signoff/fsc_slice.toml --early $(BUILD)/fsc_slice/place.def --out $(CI)/fsc_slice.early
	$(SIGNOFF) run signoff/fsc_peak.toml --early $(BUILD)/fsc_peak/place.def --out $(CI)/fsc_peak.early
	$(SIGNOFF) run signoff/fsc_top.toml --early $(BUILD)/fsc_top/place.def --out $(CI)/fsc_top.early

ci: ci-function four-state latency flow-ci ci-early check-floorplan check-floorplan-fault scan-shift-fault budget-check-fault flat-check-fault hold-cells-fault spare-check-fault spare-stage-fault revision-stage-fault

# Every level to GDS, the whole sign-off command at each (the partitions
# first, since the top's levels check reads their runs), and the project's own
# checks on the final layouts. Every step runs whatever an earlier one gave,
# and the summary lists each verdict. The top is laid out on the routed
# partitions' views, and the scan shift runs on the final netlists. The
# sign-off runs write their figures to runs/signoff.csv, which is committed
# with the run's result.
SUMMARY := $(BUILD)/signoff.summary
OWN_CHECKS := four-state latency counters scan-shift-slice scan-shift-peak scan-shift-top check-floorplan flat-timing \
    budget-check hold-cells hold-correlation hold-correlation-fault spare-check spare-tie-fault spare-power \
    route-markers route-markers-fault
SIGNOFF_CONFIGS := fsc_slice fsc_peak fsc_top

signoff: final-slice final-peak
	$(MAKE) VIEWS_FROM=final final-top
	@rm -f $(SUMMARY)
	for config in $(SIGNOFF_CONFIGS); do \
	    $(SIGNOFF) run signoff/$$config.toml --record > $(BUILD)/signoff_$$config.log 2>&1; \
	    echo "$$config: $$(grep '^SIGNOFF' $(BUILD)/signoff_$$config.log | tail -1)" >> $(SUMMARY); \
	done
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) VIEWS_FROM=final SCAN_STAGE=final FLAT_STAGE=final MARKER_SIGNOFF=$(BUILD)/signoff $$check > $(BUILD)/signoff_$$check.log 2>&1; \
	    then echo "$$check: PASS" >> $(SUMMARY); else echo "$$check: FAIL" >> $(SUMMARY); fi; \
	done
	cat $(SUMMARY)
	! grep -v -e ': SIGNOFF PASS' -e ': PASS$$' $(SUMMARY) > /dev/null

# ENGINEERING CHANGE ON THE SIGNED-OFF BASE
# A later functional change is a patch to the sources, named by ECO_PATCH
# and applied to a copy under build/eco/src. The copy synthesizes the
# changed top as the new reference netlist, and scripts/eco_patch.py
# compares it with the current base's final top netlist by simulation and
# writes the layout commands that copy the changed logic into the base's
# database. flow/function_eco.tcl then places, routes and repairs only what
# changed and writes the changed top to build/fsc_top_eco. Release 1.4 was
# made so (commit 226be34 holds its patch and sign-off configuration).
ECO_PATCH ?=
ECO_SRC := $(BUILD)/eco/src
ECO_COPY := Makefile design.json rtl tb model tests constraints flow scripts tools
ECO_TOP := $(BUILD)/fsc_top_eco
ECO_FLOW := flow/open.tcl flow/partition_budgets.tcl flow/settings/common.tcl flow/settings/top.tcl tools/layout_options.tcl \
    constraints/fsc_top_func.sdc constraints/fsc_top_shift.sdc $(BUDGETS_top)
ECO_LIBS = $(shell echo 'source flow/settings/common.tcl; puts $$slow_libs' | tclsh)
ECO_SCAN_FLOPS = $(shell echo 'source flow/settings/common.tcl; foreach {flop scan} $$scan_flops { puts $$flop=$$scan }' | tclsh)

$(BUILD)/eco/source.md5: FORCE
	@test -n "$(ECO_PATCH)" || { echo "ECO_PATCH names no patch"; exit 1; }
	$(call stamp,$(ECO_PATCH) $(shell git ls-files $(ECO_COPY) 2>/dev/null || find $(ECO_COPY) -type f))

$(ECO_SRC)/.patched: $(BUILD)/eco/source.md5
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPY) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH) > $(BUILD)/eco/patch.log
	touch $@

$(BUILD)/eco/fsc_top/synth.v: $(ECO_SRC)/.patched
	$(MAKE) -C $(ECO_SRC) BUILD=$(abspath $(BUILD)/eco) synth-top

$(ECO_TOP)/patch.md5: $(BUILD)/eco/fsc_top/synth.v FORCE
	$(call stamp,$< $(BUILD)/fsc_top/final.v scripts/eco_patch.py scripts/scan_shift.py $(VIEWS_top))

$(ECO_TOP)/patch.tcl: $(ECO_TOP)/patch.md5
	python3 scripts/eco_patch.py $(BUILD)/fsc_top/final.v $(BUILD)/eco/fsc_top/synth.v \
	    $(foreach lib,$(ECO_LIBS),--lib $(lib)) \
	    $(foreach block,$(BOXES_top),--macro-outputs $(block)=$(BUILD)/views/$(block).lef) \
	    --constant scan_en=0 $(foreach pair,$(ECO_SCAN_FLOPS),--scan-flop $(pair)) \
	    --commands $@ --report $(@D)/patch.rpt --frozen $(@D)/frozen.toml

$(ECO_TOP)/final.md5: $(ECO_TOP)/patch.tcl FORCE
	$(call stamp,$< $(BUILD)/fsc_top/final.def flow/function_eco.tcl flow/merge_gds.py $(ECO_FLOW) $(TIMING_VIEWS_top) $(MEAN_INPUTS_top) $(GDS_top))

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.md5
	LEVEL=top BUILD_DIR=$(abspath $(@D)) ECO_START=$(abspath $(BUILD)/fsc_top/final.odb) ECO_COMMANDS=$(abspath $(@D)/patch.tcl) \
	    REVISION_LIST=$(abspath $(BUILD)/fsc_top/revision.lst) $(call run_layout,flow/function_eco.tcl,$(@D)/final.log)

# The change starts from the signed-off base's top, laid out on the routed
# partitions' views.
eco-source: $(ECO_SRC)/.patched
eco-synth: $(BUILD)/eco/fsc_top/synth.v
eco-patch:
	$(MAKE) VIEWS_FROM=final final-top
	$(MAKE) VIEWS_FROM=final $(ECO_TOP)/patch.tcl
eco:
	$(MAKE) VIEWS_FROM=final final-top
	$(MAKE) VIEWS_FROM=final $(ECO_TOP)/final.gds
	python3 scripts/eco_layout_report.py $(BUILD)/fsc_top/final.def $(ECO_TOP)/final.def \
	    --patch $(ECO_TOP)/patch.rpt > $(ECO_TOP)/layout_changes.rpt

# The project's own checks on a changed top: the bench's four-state runs,
# the latency bench and the counter bench on the patched copy, scan shift
# through every chain of the changed top's netlist with the partitions' final
# netlists, the floorplan check, flat timing and the budget check with the
# changed top and the unchanged partitions, and the hold delay cell count.
# CHANGED_TOP names the changed top that they judge: fsc_top_metal for a
# change on the spares, fsc_top_eco for one that make eco lays out.
CHANGED_TOP ?= fsc_top_metal
CHANGED_DIR = $(BUILD)/$(CHANGED_TOP)
ECO_CHECKS := eco-four-state eco-latency eco-counters scan-shift-eco check-floorplan-eco flat-timing-eco budget-check-eco hold-cells-eco

eco-four-state: $(ECO_SRC)/.patched
	$(MAKE) -C $(ECO_SRC) BUILD=$(abspath $(BUILD)/eco) four-state

eco-latency: $(ECO_SRC)/.patched
	$(MAKE) -C $(ECO_SRC) BUILD=$(abspath $(BUILD)/eco) latency

eco-counters: $(ECO_SRC)/.patched
	$(MAKE) -C $(ECO_SRC) BUILD=$(abspath $(BUILD)/eco) counters

scan-shift-eco:
	@mkdir -p $(CHANGED_DIR)/scan_shift
	python3 scripts/scan_shift.py fsc_top $(CHANGED_DIR)/scan_shift --netlist $(CHANGED_DIR)/final.v \
	    $(foreach block,$(call scan_blocks,top),--netlist $(BUILD)/fsc_$(block)/final.v) \
	    $(foreach lib,$(call scan_libs),--lib $(lib)) $(foreach clock,$(CLOCKS_top),--clock $(clock)) > $(CHANGED_DIR)/scan_shift.chains
	$(call run_scan_shift,$(CHANGED_DIR)/scan_shift,$(CHANGED_DIR)/scan_shift/shift.log)
	tail -1 $(CHANGED_DIR)/scan_shift/shift.log | grep -qx "SCAN PASS"

check-floorplan-eco:
	$(FLOORPLAN_CHECK) top $(CHANGED_DIR)/final.def $(BLOCK_LEFS)

flat-timing-eco:
	$(MAKE) FLAT_TOP=$(CHANGED_TOP) FLAT_DIR=$(BUILD)/flat_eco FLAT_PINS=$(abspath $(CHANGED_DIR))/change_pins.lst flat-timing

budget-check-eco:
	$(MAKE) FLAT_DIR=$(BUILD)/flat_eco BUDGET_DIR=$(BUILD)/budgets_eco budget-check

hold-cells-eco:
	$(MAKE) HOLD_TOP=$(CHANGED_TOP) HOLD_DIR=$(BUILD)/hold_cells_eco hold-cells

.PHONY: eco eco-source eco-synth eco-patch $(ECO_CHECKS)

# METAL-ONLY CHANGE ON THE SPARES
# METAL_CHANGE lists the change's gates on the nets of the base's final top.
# scripts/spare_map.py maps them onto the top's spare cells, checks the
# result against the netlist synthesized from the patched copy (ECO_PATCH)
# and writes the layout commands. flow/metal_eco.tcl applies them to the
# base's final database, routes only the new connections and writes the
# changed top to build/fsc_top_metal. scripts/metal_diff.py then counts the
# cells, nets and masks that differ from the base's top.
# Release 1.6 was made so on the Release 1.5 top (commit 3336e2e holds its
# change list, patch and sign-off configuration).
METAL_CHANGE ?=
# The change starts from the signed-off top, which the release run of the
# base left with these checksums (make metal-base-sums writes them), so a
# rebuilt base that differs stops the layout.
METAL_BASE_SUMS ?=
METAL_TOP := $(BUILD)/fsc_top_metal
METAL_REGISTERS := --registers 'u_config_regs\.' --registers 'u_ring_port\.reply_'
TECH_LEF = $(shell echo 'source flow/settings/common.tcl; puts $$tech_lef' | tclsh)
CELL_LEFS = $(shell echo 'source flow/settings/common.tcl; puts $$cell_lefs' | tclsh)

$(METAL_TOP)/map.md5: $(BUILD)/eco/fsc_top/synth.v FORCE
	@test -n "$(METAL_CHANGE)" || { echo "METAL_CHANGE names no change"; exit 1; }
	$(call stamp,$< $(METAL_CHANGE) $(BUILD)/fsc_top/final.v $(BUILD)/fsc_top/final.def $(BUILD)/fsc_top/spares.lst \
	    scripts/spare_map.py scripts/eco_patch.py scripts/scan_shift.py $(VIEWS_top))

$(METAL_TOP)/map.tcl: $(METAL_TOP)/map.md5
	python3 scripts/spare_map.py $(BUILD)/fsc_top/final.v $(BUILD)/eco/fsc_top/synth.v --change $(METAL_CHANGE) \
	    --def $(BUILD)/fsc_top/final.def --spares $(BUILD)/fsc_top/spares.lst \
	    $(foreach lib,$(ECO_LIBS),--lib $(lib)) \
	    $(foreach block,$(BOXES_top),--macro-outputs $(block)=$(BUILD)/views/$(block).lef) \
	    --constant scan_en=0 $(METAL_REGISTERS) $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
	    --commands $@ --report $(@D)/map.rpt --used $(@D)/spares_used.lst --nets $(@D)/nets.lst --freed $(@D)/freed.lst

$(METAL_TOP)/final.md5: $(METAL_TOP)/map.tcl FORCE
	$(call stamp,$< $(BUILD)/fsc_top/final.def flow/metal_eco.tcl flow/merge_gds.py $(ECO_FLOW) $(TIMING_VIEWS_top) $(MEAN_INPUTS_top) $(GDS_top))

$(METAL_TOP)/final.gds: $(METAL_TOP)/final.md5
	@test -n "$(METAL_BASE_SUMS)" || { echo "METAL_BASE_SUMS names no checksums of the base"; exit 1; }
	md5sum --check --strict --quiet $(METAL_BASE_SUMS)
	LEVEL=top BUILD_DIR=$(abspath $(@D)) ECO_START=$(abspath $(BUILD)/fsc_top/final.odb) ECO_COMMANDS=$(abspath $(@D)/map.tcl) \
	    SPARE_LIST=$(abspath $(BUILD)/fsc_top/spares.lst) SPARE_USED=$(abspath $(@D)/spares_used.lst) \
	    REVISION_LIST=$(abspath $(BUILD)/fsc_top/revision.lst) $(call run_layout,flow/metal_eco.tcl,$(@D)/final.log)

metal-map: $(METAL_TOP)/map.tcl

metal-base-sums:
	md5sum $(BUILD)/fsc_top/final.def $(BUILD)/fsc_top/final.odb $(BUILD)/fsc_top/final.v > $(METAL_BASE_SUMS)

# The spare check on the changed top, with the spares it takes.
spare-check-metal:
	@mkdir -p $(SPARE_DIR)
	$(MAKE) SPARE_USED=$(METAL_TOP)/spares_used.lst SPARE_FREED=$(METAL_TOP)/freed.lst spare-check-one SPARE_LEVEL=top SPARE_FILE=$(METAL_TOP)/final.def \
	    SPARE_OUT=$(SPARE_DIR)/top_metal.rpt

spare-check-one:
	$(call spare_run,$(SPARE_LEVEL),$(SPARE_FILE)) | tee $(SPARE_OUT)

metal:
	$(MAKE) VIEWS_FROM=final final-top
	$(MAKE) $(METAL_TOP)/final.gds
	python3 scripts/metal_diff.py $(BUILD)/fsc_top/final.def $(METAL_TOP)/final.def --tech-lef $(TECH_LEF) \
	    --expect-nets $(METAL_TOP)/nets.lst > $(METAL_TOP)/layout_changes.rpt
	cat $(METAL_TOP)/layout_changes.rpt

# The mapping's check must fail on a gate list with one input on the wrong
# net, and the DEF comparison on a copy of the changed top with one cell
# moved.
METAL_FAULTS := $(METAL_TOP)/faults

metal-faults: $(METAL_TOP)/map.tcl
	@mkdir -p $(METAL_FAULTS)
	sed -E 's/^(rev_done_n +OR2 +)_06415_/\1_11783_/' $(METAL_CHANGE) > $(METAL_FAULTS)/change.txt
	! cmp -s $(METAL_CHANGE) $(METAL_FAULTS)/change.txt
	! python3 scripts/spare_map.py $(BUILD)/fsc_top/final.v $(BUILD)/eco/fsc_top/synth.v --change $(METAL_FAULTS)/change.txt \
	    --def $(BUILD)/fsc_top/final.def --spares $(BUILD)/fsc_top/spares.lst \
	    $(foreach lib,$(ECO_LIBS),--lib $(lib)) \
	    $(foreach block,$(BOXES_top),--macro-outputs $(block)=$(BUILD)/views/$(block).lef) \
	    --constant scan_en=0 --commands $(METAL_FAULTS)/map.tcl --report $(METAL_FAULTS)/map.rpt \
	    --used $(METAL_FAULTS)/used.lst --nets $(METAL_FAULTS)/nets.lst --freed $(METAL_FAULTS)/freed.lst > $(METAL_FAULTS)/map.log
	grep -q "^check (fresh patterns) FAIL" $(METAL_FAULTS)/map.log
	awk '/^    - spare_m26_02_INVx2 /{ sub(/\( [0-9]+ /, "( 1080 ") } { print }' $(METAL_TOP)/final.def > $(METAL_FAULTS)/moved.def
	! python3 scripts/metal_diff.py $(METAL_TOP)/final.def $(METAL_FAULTS)/moved.def --tech-lef $(TECH_LEF) > $(METAL_FAULTS)/moved.rpt
	grep -qx "cells moved           1" $(METAL_FAULTS)/moved.rpt
	@echo "the mapping check and the DEF comparison fail on the planted faults, as they must"

METAL_CHECKS = $(ECO_CHECKS) spare-check-metal metal-faults

.PHONY: metal metal-map metal-base-sums spare-check-metal spare-check-one metal-faults

# REVISION IN METAL
# REVISION's minor number is set in metal by moving each bit that changes
# from its tie cell to the partner beside it (specification, section
# Revision in metal). The finish stage draws each bit's M2 wire over both
# pins of its pair, so the move takes the bit's VIA12 from one pin to the
# other and changes no wire. scripts/revision_change.py writes the moves for
# REVISION_MINOR and flow/metal_eco.tcl makes them without the router, which
# would rip the bits' nets up and draw them anew. scripts/metal_diff.py fails
# on another net changed or on a DEF statement beyond M1, V1 and M2 (a VIA12
# is one statement on all three), and scripts/gds_xor.py fails on a mask
# beyond V1 in the GDS. The patched copy, which must read the same value, is
# synthesized, and the sign-off configuration fsc_top_revision checks the
# frozen layers, the goals and the layout, proves the netlist equal to the
# patched RTL and times it.
REVISION_MINOR ?= 0x17
REVISION_PATCH ?= eco/revision_trial.patch
REVISION_MASKS ?= M1,V1,M2
REVISION_GDS_MASKS ?= V1
REVISION_TOP := $(BUILD)/fsc_top_revision
REVISION_CHECKS ?= frozen,goals,equiv,rtl,structure,placement,routing,lvs,drc,slack
KLAYOUT_TECH = $(shell echo 'source flow/settings/common.tcl; puts $$klayout_tech' | tclsh)
GDS_XOR = python3 scripts/gds_xor.py --top fsc_top --tech $(KLAYOUT_TECH)

revision-trial:
	grep -q "^+ *localparam \[7:0\] *REVISION_MINOR *= 8'h$$(printf %02x $(REVISION_MINOR));" $(REVISION_PATCH) || \
	    { echo "$(REVISION_PATCH) does not set REVISION_MINOR to $(REVISION_MINOR)"; exit 1; }
	$(MAKE) VIEWS_FROM=final final-top
	@mkdir -p $(REVISION_TOP)
	python3 scripts/revision_change.py $(BUILD)/fsc_top/revision.lst $(BUILD)/fsc_top/final.def $(REVISION_MINOR) \
	    --commands $(REVISION_TOP)/map.tcl --nets $(REVISION_TOP)/nets.lst
	: > $(REVISION_TOP)/spares_used.lst
	LEVEL=top BUILD_DIR=$(abspath $(REVISION_TOP)) ECO_START=$(abspath $(BUILD)/fsc_top/final.odb) \
	    ECO_COMMANDS=$(abspath $(REVISION_TOP)/map.tcl) \
	    SPARE_LIST=$(abspath $(BUILD)/fsc_top/spares.lst) SPARE_USED=$(abspath $(REVISION_TOP)/spares_used.lst) \
	    REVISION_LIST=$(abspath $(BUILD)/fsc_top/revision.lst) REVISION_EXPECT=$(REVISION_MINOR) \
	    $(call run_layout,flow/metal_eco.tcl,$(REVISION_TOP)/final.log)
	python3 scripts/metal_diff.py $(BUILD)/fsc_top/final.def $(REVISION_TOP)/final.def --tech-lef $(TECH_LEF) \
	    --expect-nets $(REVISION_TOP)/nets.lst --allow-masks $(REVISION_MASKS) > $(REVISION_TOP)/layout_changes.rpt; \
	    status=$$?; cat $(REVISION_TOP)/layout_changes.rpt; exit $$status
	$(GDS_XOR) $(BUILD)/fsc_top/final.gds $(REVISION_TOP)/final.gds --allow $(REVISION_GDS_MASKS) \
	    > $(REVISION_TOP)/gds_xor.rpt; status=$$?; cat $(REVISION_TOP)/gds_xor.rpt; exit $$status
	$(MAKE) VIEWS_FROM=final ECO_PATCH=$(REVISION_PATCH) eco-synth
	$(SIGNOFF) run signoff/fsc_top_revision.toml --only $(REVISION_CHECKS) --out $(BUILD)/signoff/fsc_top_revision \
	    > $(REVISION_TOP)/signoff.log 2>&1; status=$$?; tail -n 30 $(REVISION_TOP)/signoff.log; exit $$status

# The revision stage check must stop on planted faults of the placed top.
revision-stage-fault: place-top
	@mkdir -p $(CI)/revision
	LEVEL=top BUILD_DIR=$(abspath $(BUILD))/fsc_top $(call run_layout,tests/revision_stage_fault.tcl,$(CI)/revision/stage.log)
	grep -qx "REVISION STAGE CHECK FAULTS PASS" $(CI)/revision/stage.log
	@echo "revision stage check stops on the planted faults, as it must"

# The revision wires must stop a via move on the routed top before the
# drawing and the drawing on an M2 obstruction planted over a partner's pin,
# and pass on the routed top. Give it VIEWS_FROM=final like every target of
# the routed top, or the top is laid out again on the placed partitions'
# views, and those views replace the routed ones.
revision-wire-fault: eco-top
	@mkdir -p $(CI)/revision
	LEVEL=top BUILD_DIR=$(abspath $(BUILD))/fsc_top $(call run_layout,tests/revision_wire_fault.tcl,$(CI)/revision/wires.log)
	grep -qx "REVISION WIRE FAULTS PASS" $(CI)/revision/wires.log
	@echo "the revision wires stop on the planted faults, as they must"

# The GDS comparison must fail on a copy of the base's top with one M3 box
# planted over a revision pair, where M3 is blocked. It reads two full GDS files of the top,
# which takes a few minutes, so CI does not run it.
REVISION_GDS_FAULT := $(REVISION_TOP)/fault

revision-gds-fault:
	@mkdir -p $(REVISION_GDS_FAULT)
	python3 scripts/plant_gds_shape.py $(BUILD)/fsc_top/final.gds $(REVISION_GDS_FAULT)/planted.gds --top fsc_top \
	    --layer 30/0 --box 281.5 183.9 281.518 184.1
	! $(GDS_XOR) $(BUILD)/fsc_top/final.gds $(REVISION_GDS_FAULT)/planted.gds --allow $(REVISION_GDS_MASKS) \
	    > $(REVISION_GDS_FAULT)/gds_xor.rpt
	grep -q "^M3 .* 1 in the change only.*NOT ALLOWED" $(REVISION_GDS_FAULT)/gds_xor.rpt
	grep -qx "GDS XOR FAIL: M3 beyond $(REVISION_GDS_MASKS)" $(REVISION_GDS_FAULT)/gds_xor.rpt
	@echo "the GDS comparison fails on the planted M3 box, as it must"

# Sign-off counts a cell as added when it gains its first connected pin and
# as removed when it loses its last, so a move between two placed tie cells
# reads as one cell added and one removed while placement and base_layers
# find no change. The case shows that on a block of two tie cells.
revision-count-case:
	@mkdir -p $(CI)
	$(SIGNOFF) run tests/cases/frozen_tie/frozen_tie.toml --only frozen,goals -v --out $(CI)/frozen_tie \
	    > $(CI)/frozen_tie.log 2>&1 || true
	grep -q "pass base_layers: 0 changes" $(CI)/frozen_tie.log
	grep -q "^figures: cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0" $(CI)/frozen_tie.log
	@echo "sign-off counts one tie cell added and one removed where none was"

.PHONY: revision-trial revision-stage-fault revision-wire-fault revision-gds-fault revision-count-case

# HAND-OFF VIEWS
# The views for chip integration, from the final layout of every level, with
# the top laid out on the routed partitions' views. Every timing model is
# written in a session of its own, the partitions' first, since the top's
# model links theirs in. The partitions' abstracts must equal the views that
# the top was laid out on. steps.log gives the time of each step.
HANDOFF := $(BUILD)/handoff
HANDOFF_BLACK_BOXES = $(shell echo 'source flow/settings/common.tcl; puts $$gds_allow_empty' | tclsh)
HANDOFF_RC_RULES = $(shell echo 'source flow/settings/common.tcl; puts $$platform_dir/rcx_patterns.rules' | tclsh)

# $(1) names the step, $(2) is its command.
handoff_step = start=$$EPOCHREALTIME; $(2); status=$$?; \
	awk -v step="$(1)" -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "%-20s %7.1f s\n", step, end - start }' >> $(HANDOFF)/steps.log; \
	test $$status -eq 0

# The top handed off is the base's, unless HANDOFF_TOP names one changed in
# metal (fsc_top_metal) or one that make eco lays out (fsc_top_eco).
HANDOFF_TOP ?= fsc_top
handoff_folder = $(if $(filter top,$(1)),$(HANDOFF_TOP),fsc_$(1))

handoff: final-slice final-peak
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(call handoff_step,layout-top,$(MAKE) VIEWS_FROM=final final-top $(if $(filter fsc_top_eco,$(HANDOFF_TOP)),eco)$(if $(filter fsc_top_metal,$(HANDOFF_TOP)),metal))
	for level in $(LEVELS); do for corner in $(CORNERS); do \
	    folder=fsc_$$level; if [ $$level = top ]; then folder=$(HANDOFF_TOP); fi; \
	    $(call handoff_step,model-$$level-$$corner,LEVEL=$$level BUILD_DIR=$(abspath $(BUILD))/$$folder \
	    HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_CORNER=$$corner \
	    $(call run_layout,flow/handoff.tcl,$(BUILD)/$$folder/handoff_$$corner.log)) || exit 1; \
	done; done
	for level in $(LEVELS); do for mode in func shift; do \
	    folder=fsc_$$level; if [ $$level = top ]; then folder=$(HANDOFF_TOP); fi; \
	    $(call handoff_step,sdc-$$level-$$mode,LEVEL=$$level BUILD_DIR=$(abspath $(BUILD))/$$folder \
	    HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_MODE=$$mode \
	    $(call run_layout,flow/handoff_sdc.tcl,$(BUILD)/$$folder/handoff_sdc_$$mode.log)) || exit 1; \
	done; done
	$(call handoff_step,lef-check,$(foreach block,$(BOXES_top),cmp $(BUILD)/views/$(block).lef $(HANDOFF)/$(block).lef &&) true)
	$(call handoff_step,gds-check,python3 scripts/check_handoff_gds.py $(BUILD)/$(HANDOFF_TOP)/final.gds --top fsc_top \
	    $(foreach block,$(BOXES_top),--partition $(block)=$(BUILD)/$(block)/final.gds) \
	    --black-box '$(HANDOFF_BLACK_BOXES)' | tee $(HANDOFF)/gds_check.log)
	$(call handoff_step,copy,$(foreach level,$(LEVELS),$(foreach view,gds v spef def,\
	    cp $(BUILD)/$(call handoff_folder,$(level))/final.$(view) $(HANDOFF)/fsc_$(level).$(view) &&)) true)
	$(call handoff_step,manifest,python3 scripts/handoff_manifest.py $(HANDOFF) --rc-rules $(HANDOFF_RC_RULES) \
	    $(foreach level,$(LEVELS),--level fsc_$(level)) --top fsc_top --black-box '$(HANDOFF_BLACK_BOXES)')
	cat $(HANDOFF)/MANIFEST $(HANDOFF)/steps.log

# The README's picture, drawn from the top's routed layout and the
# partitions' own, with the partitions, their SRAMs, the keep-out, the top's
# cells, the rows blocked for want of a spare within reach, and the spare
# modules of every level, with those that a change in metal takes in their
# own colour.
PICTURE_LEFS = $(BUILD)/views/fsc_slice.lef $(BUILD)/views/fsc_peak.lef \
    $(shell echo 'source flow/settings/common.tcl; puts $$sram_lef' | tclsh)

picture:
	$(MAKE) VIEWS_FROM=final final-top $(if $(filter fsc_top_eco,$(HANDOFF_TOP)),eco)$(if $(filter fsc_top_metal,$(HANDOFF_TOP)),metal)
	python3 scripts/layout_picture.py $(BUILD)/$(HANDOFF_TOP)/final.def $(BUILD)/fsc_slice/final.def doc/layout.png \
	    --peak-def $(BUILD)/fsc_peak/final.def $(foreach lef,$(PICTURE_LEFS),--lef $(lef)) \
	    $(if $(filter fsc_top_metal,$(HANDOFF_TOP)),--used $(METAL_TOP)/spares_used.lst)

.PHONY: hold-correlation hold-correlation-fault counters spare-check spare-tie-fault spare-power spare-check-fault spare-stage-fault bench budget-check budget-check-fault flat-check-fault hold-cells hold-cells-fault cases check-floorplan check-floorplan-fault ci-function ci-early ci picture four-state handoff latency flat-timing signoff scan-shift-fault
