# TOOLS
SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE_TOOL ?= eqcheck

SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium

# STAGE COMMANDS
# $(1) is the log file. Stage settings come in through the environment.
run_synthesis = $(SYNTHESIS_TOOL) tools/synth.tcl > $(1) 2>&1
# $(1) is the stage script, $(2) the log file.
run_layout = LAYOUT_OPTIONS=$(abspath tools/layout_options.tcl) $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1
# $(1) is a timing script in OpenSTA's commands, $(2) the log file. Flat
# timing runs here: the layout tool's timer takes 13 s a run over the flat
# design, where sta took three minutes.
TIMING_THREADS ?= 4
run_timing = $(LAYOUT_TOOL) -threads $(TIMING_THREADS) -exit $(1) > $(2) 2>&1

# VERSIONS
tool-versions:
	@$(SYNTHESIS_TOOL) --version
	@$(LAYOUT_TOOL) -version
	@$(SIMULATOR) --version
	@$(EQUIVALENCE_TOOL) --version

.PHONY: tool-versions

# EQUIVALENCE
# $(1) top module, $(2) work folder, $(3) netlist, $(4) RTL files, $(5) black
# boxes, $(6) clocks. The checker refuses inputs in its own folder and paths
# through a symbolic link, so the inputs go one folder below a real path.
# Scan stays off, as in the RTL. The stitched chains drive scan_out, which
# the RTL ties low, so the port leaves the reference and becomes a plain
# wire in the copy of the netlist. With two clocks the pulse rule is off, so
# the crossings are left to the crossing check.
equivalence_libs = $(shell echo 'source flow/settings/common.tcl; puts [concat $$slow_libs [list $$sram_lib]]' | tclsh)

define run_equivalence
	rm -rf $(2)
	mkdir -p $(2)/in
	sed -e '/^ *scan_out,$$/d' -e 's/^\( *\)output \(\[[0-9]*:0\] \)scan_out;/\1wire \2scan_out;/' $(3) > $(2)/in/net.v
	$(SYNTHESIS_TOOL) ref --top $(1) $(foreach lib,$(equivalence_libs),--lib $(lib)) -I rtl --remove-port scan_out \
	    $(foreach box,$(5),--blackbox $(box)) --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(equivalence_libs)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(6)))]"; \
	  $(if $(word 2,$(6)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; } > $(2)/job.yaml
	cd $(2) && $(EQUIVALENCE_TOOL) --config job.yaml > equivalence.log 2>&1
endef

comma := ,

# FOUR-STATE SIMULATION
# $(1) is the bench's plusargs, $(2) the log file. The simulator runs the
# bench in four states, so an unknown control output after reset fails it.
run_four_state = $(SIMULATOR) sim -f tb/bench.f $(TIE_MODELS) --top fsc_tb --seed 1 $(1) +period_ns=0.941 > $(2) 2>&1

# ROUTER MARKERS
# $(1) is a routing stage's log. The router's last count of the markers that
# it leaves out among fixed shapes and blockages.
uncounted_markers = $(shell grep -o '[0-9]* violation(s) among cells, or of supplies at pads, fill and blockages, are not counted' $(1) | tail -1 | cut -d' ' -f1)

# UNIT BENCHES
# $(1) is the file list, $(2) the bench's top module, $(3) the log file.
run_unit_bench = $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1

# SCAN SHIFT
# $(1) is the folder that scripts/scan_shift.py prepared, $(2) the log file.
run_scan_shift = $(SIMULATOR) sim -f $(1)/files.f --top scan_shift_tb --threads 4 > $(2) 2>&1
