# Synthesis and equivalence check

SHELL := /bin/bash

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy

# Router of the layout flow, and its options for the Revision B repair
PNR_EXE ?= $(LAYPNR)
ECO_HOOKS := tools/eco_hooks.tcl

SYNTH_THREADS ?= 4
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 3600

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
ASAP7_SRAM_LIBS := $(addprefix $(ASAP7_LIB_DIR)/,fakeram_256x128.lib fakeram7_64x256.lib fakeregfile_64x64.lib)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
BANK_RTL_FILES := $(filter-out rtl/llc_slice.sv rtl/llc_top_%,$(RTL_FILES))
empty :=
space := $(empty) $(empty)
comma := ,
llc_bank_views ?= build/llc_bank/views
BANK_VIEW_SLOW := $(llc_bank_views)/llc_bank_SS_ideal.lib

.PHONY: synth-llc_bank synth-llc_slice equiv-llc_bank bench-four-state

# Synthesis
synth-llc_bank: build/llc_bank/synth/llc_bank.v
synth-llc_slice: build/llc_slice/synth/llc_slice.v

$(call stage_key,llc_bank,synth,tools/synth.tcl constraints/llc_bank.sdc $(BANK_RTL_FILES))
$(call stage_key,llc_slice,synth,tools/synth.tcl constraints/llc_slice.sdc $(RTL_FILES))

build/llc_bank/synth/llc_bank.v: $(llc_bank_synth_key)
	@mkdir -p $(@D)
	set -o pipefail; $(GATESYN) tools/synth.tcl llc_bank $(@D) $(SYNTH_THREADS) 2>&1 | tee $(@D)/llc_bank.log

build/llc_slice/synth/llc_slice.v: $(llc_slice_synth_key) $(BANK_VIEW_SLOW)
	@mkdir -p $(@D)
	set -o pipefail; LLC_BANK_VIEW=$(BANK_VIEW_SLOW) $(GATESYN) tools/synth.tcl llc_slice $(@D) $(SYNTH_THREADS) 2>&1 | tee $(@D)/llc_slice.log

# Equivalence of a bank netlist with the RTL
# The checker refuses inputs reached through a link or lying in its own
# folder, so it runs in the resolved folder with its inputs in in/. The scan
# outputs are taken off both sides because the chains are stitched after
# placement, and scan_en is held low.
EQUIV_NETLIST ?= build/llc_bank/synth/llc_bank.v
EQCHECK_DIR := build/llc_bank/eqcheck
EQCHECK_LIBS := $(ASAP7_CELL_LIBS) $(ASAP7_SRAM_LIBS)

equiv-llc_bank: $(EQUIV_NETLIST) build/llc_bank/synth/llc_bank.v
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top llc_bank $(addprefix --lib ,$(ASAP7_SRAM_LIBS)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/in/reference.findings -o $(EQCHECK_DIR)/in/reference.v $(BANK_RTL_FILES)
	python3 tools/drop_ports.py llc_bank $(EQUIV_NETLIST) $(EQCHECK_DIR)/in/netlist.v scan_out
	cp -r build/llc_bank/synth/hints $(EQCHECK_DIR)/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'llc_bank'"; \
	  echo "verilog_design2_top: 'llc_bank'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQCHECK_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "clock_gates: as_enables"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(EQCHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config job.yaml

# Bench runs in the four-state simulator
# It compiles and runs in one call, keeping its work in a cache.
bench-four-state: $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/four_state/logs
	@printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/four_state/files.f
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/four_state/logs/$$run.log; \
	  seed=$$(echo "$$run" | sed -n 's/.*seed=\([0-9]*\).*/\1/p'); \
	  run_start=$$(date +%s.%N); \
	  timeout 1800 $(POPPY) sim -f $(BENCH_DIR)/four_state/files.f --top $(BENCH_TOP) --timescale 1ns/1ps \
	    --seed $${seed:-1} --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/four_state/cache \
	    $$(echo "+$$run" | sed 's/,/ +/g') +monitors +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  $(call bench_seconds,$$run_start); \
	  $(call bench_judge,$$log,$$run); \
	done; \
	if [ -n "$$failed" ]; then echo "failing runs:$$failed"; exit 1; fi

# Equivalence of Revision B with Revision A
include tools/equiv_revb.mk
