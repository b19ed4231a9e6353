# Testbench runs

BENCH_DIR := build/bench
BENCH_TOP := llc_slice_tb
BENCH_THREADS ?= 4
BENCH_PERIOD_NS := 1.111
BENCH_CLOCK_GATE_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES = tb/llc_tb_pkg.sv $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard tb/macros/*.sv)) $(BENCH_CLOCK_GATE_MODEL) tb/llc_slice_tb.sv tb/llc_slice_monitors.sv

# One entry per run, with commas between plusargs; the sign-off configuration lists the same runs
BENCH_RUNS := test=basic test=collide test=victims test=stress,seed=1 test=stress,seed=2 test=feedback \
  test=regs test=parity test=reset,seed=3 test=regreset test=latency test=workload test=idle

# A run passes when it exits with 0, its last line of its own is BENCH PASS and nothing failed before it
define bench_judge
if [ $$status -ne 0 ] || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(1) || \
   [ "$$(grep -v '^- ' $(1) | tail -n 1)" != "BENCH PASS" ]; then \
  echo "FAIL $(2) (exit $$status)"; failed="$$failed $(2)"; \
else \
  echo "pass $(2)"; \
fi
endef

bench_seconds = awk -v start=$(1) -v now=$$(date +%s.%N) 'BEGIN { printf "%7.2f s  ", now - start }'

.PHONY: bench bench-verilator

bench: bench-verilator bench-four-state

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_THREADS) \
	  --Mdir $(@D) --top-module $(BENCH_TOP) -o V$(BENCH_TOP) $(BENCH_FILES) > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@mkdir -p $(BENCH_DIR)/verilator/logs
	@failed=""; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/verilator/logs/$$run.log; \
	  run_start=$$(date +%s.%N); \
	  timeout 300 $(BENCH_DIR)/verilator/V$(BENCH_TOP) $$(echo "+$$run" | sed 's/,/ +/g') +monitors +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  $(call bench_seconds,$$run_start); \
	  $(call bench_judge,$$log,$$run); \
	done; \
	$(call bench_seconds,$$start); echo "all runs"; \
	if [ -n "$$failed" ]; then echo "failing runs:$$failed"; exit 1; fi
