# Measurements on the final layouts

MEASURE_DIR := build/measure
MEASURE_SCRIPTS := scripts/measure
SKEW_LIMIT_PS ?= 100
CLOCK_SLEW_LIMIT_PS ?= 70
SLVT_LIMIT_PCT ?= 28
HOLD_BUFFER_LIMIT_PCT ?= 10
IDLE_POWER_LIMIT_PCT ?= 15
UTILIZATION_TARGET_PCT ?= 53
UTILIZATION_TOLERANCE_PCT ?= 2
MEASURE_THREADS ?= 2

# Final layouts, each named without its extension, and the bank's views
MEASURE_BANK ?= build/llc_bank/final/llc_bank
MEASURE_SLICE ?= build/llc_slice/final/llc_slice
MEASURE_BANK_VIEWS ?= build/llc_bank/views

# Constraints that the sessions read
MEASURE_BANK_SDC ?= constraints/llc_bank.sdc
MEASURE_SLICE_SDC ?= constraints/llc_slice.sdc

# The bank's databases of each stage, for its utilization
MEASURE_BANK_PLACE ?= build/llc_bank/place
MEASURE_BANK_ECO ?= build/llc_bank/eco

measure_bank := $(MEASURE_BANK)
measure_slice := $(MEASURE_SLICE)
measure_bank_lef := $(MEASURE_BANK_VIEWS)/llc_bank.lef
measure_banks := 0 1 2 3 4 5 6 7
measure_bank_spefs := $(foreach bank,$(measure_banks),u_bank$(bank) $(measure_bank).spef)

# Inputs of one timing session for each view: level alone or flat slice
measure_llc_bank_env = MEASURE_TOP=llc_bank MEASURE_NETLISTS="$(measure_bank).v" \
  MEASURE_SPEF=$(measure_bank).spef MEASURE_SDC=$(MEASURE_BANK_SDC)
measure_llc_slice_env = MEASURE_TOP=llc_slice MEASURE_NETLISTS="$(measure_slice).v" \
  MEASURE_SPEF=$(measure_slice).spef MEASURE_SDC=$(MEASURE_SLICE_SDC)
measure_flat_env = MEASURE_TOP=llc_slice MEASURE_NETLISTS="$(measure_slice).v $(measure_bank).v" \
  MEASURE_SPEF=$(measure_slice).spef MEASURE_BLOCK_SPEFS="$(measure_bank_spefs)" MEASURE_SDC=$(MEASURE_SLICE_SDC)

.PHONY: measure-skew-llc_bank measure-skew-llc_slice measure-slvt-llc_bank measure-slvt-llc_slice
.PHONY: measure-hold-buffers-llc_bank measure-hold-buffers-llc_slice measure-utilization-llc_bank
.PHONY: measure-clock-transition measure-idle-power flat-timing measure

measure: measure-skew-llc_bank measure-skew-llc_slice measure-slvt-llc_bank measure-slvt-llc_slice \
  measure-hold-buffers-llc_bank measure-hold-buffers-llc_slice measure-utilization-llc_bank \
  measure-clock-transition measure-idle-power flat-timing

# The layouts and views belong to the layout flow, whose make rules would
# rebuild them, so no target here names them as a prerequisite. Every
# target runs afresh, and a missing input fails it.

# Clock arrivals at every register and SRAM clock pin: $(call measure_arrivals,VIEW,CORNER)
measure_arrivals = mkdir -p $(MEASURE_DIR)/$(1) && set -o pipefail && \
  MEASURE_CORNER=$(2) $(measure_$(1)_env) $(measure_$(1)_$(2)_env) MEASURE_OUTPUT=$(MEASURE_DIR)/$(1)/arrivals_$(2).tsv \
  $(PNR_EXE) -exit $(MEASURE_SCRIPTS)/clock_arrivals.tcl 2>&1 | tee $(MEASURE_DIR)/$(1)/arrivals_$(2).log

measure_llc_slice_SS_env = MEASURE_EXTRA_LIBS=$(MEASURE_BANK_VIEWS)/llc_bank_SS.lib
measure_llc_slice_FF_env = MEASURE_EXTRA_LIBS=$(MEASURE_BANK_VIEWS)/llc_bank_FF.lib

# Core skew at the slow and fast corners
measure-skew-llc_bank:
	rm -f $(MEASURE_DIR)/llc_bank/arrivals_*.tsv
	$(call measure_arrivals,llc_bank,SS)
	$(call measure_arrivals,llc_bank,FF)
	python3 $(MEASURE_SCRIPTS)/skew.py --name llc_bank --limit-ps $(SKEW_LIMIT_PS) --report $(MEASURE_DIR)/llc_bank/skew.rpt \
	  --arrivals SS=$(MEASURE_DIR)/llc_bank/arrivals_SS.tsv FF=$(MEASURE_DIR)/llc_bank/arrivals_FF.tsv

# The slice alone, with each bank as its timing view of the corner, and flat
# with the banks' own netlists and parasitics
measure-skew-llc_slice:
	rm -f $(MEASURE_DIR)/llc_slice/arrivals_*.tsv $(MEASURE_DIR)/flat/arrivals_*.tsv
	status=0; \
	$(call measure_arrivals,llc_slice,SS) || status=1; \
	$(call measure_arrivals,llc_slice,FF) || status=1; \
	$(call measure_arrivals,flat,SS) || status=1; \
	$(call measure_arrivals,flat,FF) || status=1; \
	python3 $(MEASURE_SCRIPTS)/skew.py --name llc_slice --limit-ps $(SKEW_LIMIT_PS) --report $(MEASURE_DIR)/llc_slice/skew.rpt \
	  --arrivals SS=$(MEASURE_DIR)/llc_slice/arrivals_SS.tsv FF=$(MEASURE_DIR)/llc_slice/arrivals_FF.tsv || status=1; \
	python3 $(MEASURE_SCRIPTS)/skew.py --name llc_slice_flat --limit-ps $(SKEW_LIMIT_PS) --report $(MEASURE_DIR)/flat/skew.rpt \
	  --arrivals SS=$(MEASURE_DIR)/flat/arrivals_SS.tsv FF=$(MEASURE_DIR)/flat/arrivals_FF.tsv || status=1; \
	exit $$status

# Every pin of the clock network, with the session's wall time in its notes:
# $(call measure_clock_network,VIEW,CORNER)
measure_clock_table = $(MEASURE_DIR)/$(1)/clock_network_$(2).tsv
measure_clock_network = mkdir -p $(MEASURE_DIR)/$(1) && start=$$(date +%s) && set -o pipefail && \
  { MEASURE_CORNER=$(2) $(measure_$(1)_env) MEASURE_OUTPUT=$(call measure_clock_table,$(1),$(2)) \
  $(PNR_EXE) -threads $(MEASURE_THREADS) -exit $(MEASURE_SCRIPTS)/clock_network.tcl 2>&1 | \
  tee $(MEASURE_DIR)/$(1)/clock_network_$(2).log; status=$$?; \
  echo "wall_seconds $$(($$(date +%s) - start))" >> $(call measure_clock_table,$(1),$(2)).session; exit $$status; }

# Transition at every pin of the clock network of the bank and of the flat
# slice, judged at the slow corner and noted at the fast one
measure-clock-transition:
	rm -f $(MEASURE_DIR)/llc_bank/clock_network_* $(MEASURE_DIR)/flat/clock_network_*
	-$(call measure_clock_network,llc_bank,SS)
	-$(call measure_clock_network,flat,SS)
	-$(call measure_clock_network,llc_bank,FF)
	-$(call measure_clock_network,flat,FF)
	python3 $(MEASURE_SCRIPTS)/clock_transition.py --limit-ps $(CLOCK_SLEW_LIMIT_PS) \
	  --sdc $(MEASURE_BANK_SDC) $(MEASURE_SLICE_SDC) --report $(MEASURE_DIR)/clock_transition.rpt \
	  --networks llc_bank=$(call measure_clock_table,llc_bank,SS) llc_slice_flat=$(call measure_clock_table,flat,SS) \
	  --noted llc_bank_FF=$(call measure_clock_table,llc_bank,FF) llc_slice_flat_FF=$(call measure_clock_table,flat,FF)

# Threshold mix and hold buffers of each level; the slice counts its banks' cells too
# A base layout, named without its extension, is one that the measured
# layout was changed from by an ECO, and every cell added since then counts
# as a hold buffer. The flow logs give the number of hold buffers inserted.
MEASURE_BANK_BASE ?=
MEASURE_SLICE_BASE ?=
MEASURE_BANK_HOLD_LOGS ?= $(wildcard build/llc_bank/place/logs/[45]_*.log)
MEASURE_SLICE_HOLD_LOGS ?= $(wildcard build/llc_slice/place/logs/[45]_*.log)

measure-slvt-llc_bank:
	@mkdir -p $(MEASURE_DIR)/llc_bank
	python3 $(MEASURE_SCRIPTS)/cell_mix.py slvt --name llc_bank --def $(measure_bank).def --limit $(SLVT_LIMIT_PCT) \
	  --report $(MEASURE_DIR)/llc_bank/slvt.rpt

measure-slvt-llc_slice:
	@mkdir -p $(MEASURE_DIR)/llc_slice
	python3 $(MEASURE_SCRIPTS)/cell_mix.py slvt --name llc_slice --def $(measure_slice).def --lef $(measure_bank_lef) \
	  --block llc_bank=$(measure_bank).def --limit $(SLVT_LIMIT_PCT) --report $(MEASURE_DIR)/llc_slice/slvt.rpt

measure-hold-buffers-llc_bank:
	@mkdir -p $(MEASURE_DIR)/llc_bank
	python3 $(MEASURE_SCRIPTS)/cell_mix.py hold-buffers --name llc_bank --def $(measure_bank).def \
	  --limit $(HOLD_BUFFER_LIMIT_PCT) --report $(MEASURE_DIR)/llc_bank/hold_buffers.rpt \
	  $(if $(MEASURE_BANK_BASE),--base $(MEASURE_BANK_BASE).def) --flow-logs $(MEASURE_BANK_HOLD_LOGS)

measure-hold-buffers-llc_slice:
	@mkdir -p $(MEASURE_DIR)/llc_slice
	python3 $(MEASURE_SCRIPTS)/cell_mix.py hold-buffers --name llc_slice --def $(measure_slice).def --lef $(measure_bank_lef) \
	  --block llc_bank=$(measure_bank).def --limit $(HOLD_BUFFER_LIMIT_PCT) --report $(MEASURE_DIR)/llc_slice/hold_buffers.rpt \
	  $(if $(MEASURE_SLICE_BASE),--base $(MEASURE_SLICE_BASE).def) \
	  $(if $(MEASURE_BANK_BASE),--block-base llc_bank=$(MEASURE_BANK_BASE).def) --flow-logs $(MEASURE_SLICE_HOLD_LOGS)

# Bank utilization as the floorplan check counts it, with its tolerance
# The placed and repaired layout is judged, before the clock tree. The
# later stages are reported with what each one added, the first three
# written as DEF from their databases.
measure_stage_dir := $(MEASURE_DIR)/llc_bank/stages
measure_stage_odbs := 3_place 4_1_cts 5_1_grt

measure-utilization-llc_bank:
	rm -rf $(measure_stage_dir)
	mkdir -p $(measure_stage_dir)
	for stage in $(measure_stage_odbs); do \
	  MEASURE_ODB=$(MEASURE_BANK_PLACE)/$$stage.odb MEASURE_DEF=$(measure_stage_dir)/$$stage.def \
	    $(PNR_EXE) -threads $(MEASURE_THREADS) -exit $(MEASURE_SCRIPTS)/write_def.tcl > $(measure_stage_dir)/$$stage.log 2>&1 || \
	    { tail -n 5 $(measure_stage_dir)/$$stage.log; echo "FAIL llc_bank utilization: no DEF of $$stage"; exit 1; }; \
	  tail -n 1 $(measure_stage_dir)/$$stage.log; \
	done
	python3 $(MEASURE_SCRIPTS)/cell_mix.py utilization --name llc_bank --def $(measure_stage_dir)/3_place.def --label placed \
	  --stage clock_tree=$(measure_stage_dir)/4_1_cts.def global_route=$(measure_stage_dir)/5_1_grt.def \
	  routed=$(MEASURE_BANK_PLACE)/6_final.def repair_round1=$(MEASURE_BANK_ECO)/round1/6_final.def \
	  repair_round2=$(MEASURE_BANK_ECO)/round2/6_final.def \
	  --limit $(UTILIZATION_TARGET_PCT) --tolerance $(UTILIZATION_TOLERANCE_PCT) --report $(MEASURE_DIR)/llc_bank/utilization.rpt

# Flat timing in every mode at the slow and fast corners, one session each
# With MEASURE_HOLD_UNCERTAINTY_PS set, every reported hold path must carry
# that uncertainty, which shows that the constraints asked for were read.
measure_flat_runs := func_SS func_FF shift_SS shift_FF
MEASURE_HOLD_UNCERTAINTY_PS ?=

flat-timing:
	mkdir -p $(MEASURE_DIR)/flat
	rm -f $(MEASURE_DIR)/flat/timing_*.rpt
	status=0; \
	for run in $(measure_flat_runs); do \
	  MEASURE_MODE=$${run%_*} MEASURE_CORNER=$${run#*_} $(measure_flat_env) MEASURE_OUTPUT=$(MEASURE_DIR)/flat/timing_$$run.rpt \
	    $(PNR_EXE) -exit $(MEASURE_SCRIPTS)/flat_timing.tcl > $(MEASURE_DIR)/flat/timing_$$run.log 2>&1 || \
	    { status=1; tail -n 5 $(MEASURE_DIR)/flat/timing_$$run.log; }; \
	  echo "flat timing $$run: $$(tail -n 1 $(MEASURE_DIR)/flat/timing_$$run.log)"; \
	done; \
	python3 $(MEASURE_SCRIPTS)/flat_timing.py --report $(MEASURE_DIR)/flat/timing_summary.rpt \
	  $(if $(MEASURE_HOLD_UNCERTAINTY_PS),--hold-uncertainty-ps $(MEASURE_HOLD_UNCERTAINTY_PS)) \
	  --reports $(foreach run,$(measure_flat_runs),$(MEASURE_DIR)/flat/timing_$(run).rpt) || status=1; \
	exit $$status

# Bench with an activity trace of the slice
# The trace is SAIF, whose toggle counts and high times are all that power
# needs; underscored names are kept because the RTL's own names carry them.
MEASURE_BENCH := $(MEASURE_DIR)/bench/Vpower_trace
MEASURE_TRACE_DIR ?= $(MEASURE_DIR)/power

$(MEASURE_BENCH): $(BENCH_FILES) $(MEASURE_SCRIPTS)/power_trace.sv
	@mkdir -p $(@D)
	verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(BENCH_THREADS) --Mdir $(@D) --top-module power_trace -o $(@F) $(BENCH_FILES) \
	  $(MEASURE_SCRIPTS)/power_trace.sv > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

# Untraced run for the verdict and window, then the traced run of that window
$(MEASURE_TRACE_DIR)/%.saif: $(MEASURE_BENCH)
	@mkdir -p $(@D)
	rm -f $@
	failed=""; log=$(@D)/$*.log; \
	$(MEASURE_BENCH) +test=$* +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	$(call bench_judge,$$log,$*); \
	[ -z "$$failed" ] || exit 1; \
	start=$$(sed -n 's/^FIGURE $*_start_ns //p' $$log); end=$$(sed -n 's/^FIGURE $*_end_ns //p' $$log); \
	[ -n "$$start" ] && [ -n "$$end" ] || { echo "no $* window in $$log"; exit 1; }; \
	echo "$* window $$start to $$end ns"; \
	$(MEASURE_BENCH) +test=$* +period_ns=$(BENCH_PERIOD_NS) +activity_start_ns=$$start +activity_end_ns=$$end \
	  +activity_file=$@ > $(@D)/$*_traced.log 2>&1 || { tail -n 5 $(@D)/$*_traced.log; exit 1; }; \
	echo $$start > $(@D)/$*.start_ns

# Register, clock gate and port activity of the flat slice, each bank from
# its own scope of the slice's trace, then power at the slow corner in one
# session, summed by level
measure_saif_scope := power_trace.bench.dut
measure_activity = python3 $(MEASURE_SCRIPTS)/saif_activity.py --saif $(MEASURE_TRACE_DIR)/$(1).saif \
  --start-ns $$(cat $(MEASURE_TRACE_DIR)/$(1).start_ns) --period-ns $(BENCH_PERIOD_NS) --clock $(measure_saif_scope).clk \
  --output $(MEASURE_DIR)/power/activity/$(1)_slice.tcl --summary $(MEASURE_DIR)/power/activity/$(1)_levels.json \
  --map $(measure_slice).v,$(measure_saif_scope), --ports $(measure_slice).v,$(measure_saif_scope) \
  $(foreach bank,$(measure_banks),--map $(measure_bank).v,$(measure_saif_scope).u_bank$(bank),u_bank$(bank)/)

measure-idle-power: $(MEASURE_TRACE_DIR)/idle.saif $(MEASURE_TRACE_DIR)/workload.saif
	rm -rf $(MEASURE_DIR)/power/activity $(MEASURE_DIR)/power/*_power.rpt $(MEASURE_DIR)/power/idle_power.rpt
	mkdir -p $(MEASURE_DIR)/power/activity
	status=0; \
	$(call measure_activity,idle) || status=1; \
	$(call measure_activity,workload) || status=1; \
	MEASURE_ACTIVITY="$(MEASURE_DIR)/power/activity/idle_slice.tcl $(MEASURE_DIR)/power/activity/workload_slice.tcl" \
	  MEASURE_CORNER=SS MEASURE_MODE=func MEASURE_OUTPUT=$(MEASURE_DIR)/power/slice_power.rpt $(measure_flat_env) \
	  $(PNR_EXE) -threads $(NUM_CORES) -exit $(MEASURE_SCRIPTS)/power.tcl > $(MEASURE_DIR)/power/slice_power.log 2>&1 || \
	  { status=1; tail -n 5 $(MEASURE_DIR)/power/slice_power.log; }; \
	python3 $(MEASURE_SCRIPTS)/idle_power.py --limit-pct $(IDLE_POWER_LIMIT_PCT) --report $(MEASURE_DIR)/power/idle_power.rpt \
	  --power $(MEASURE_DIR)/power/slice_power.rpt \
	  --activity idle=$(MEASURE_DIR)/power/activity/idle_levels.json workload=$(MEASURE_DIR)/power/activity/workload_levels.json \
	  || status=1; \
	exit $$status
