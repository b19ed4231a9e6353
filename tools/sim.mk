# Gate-level scan and reset simulations

SIM_DIR := build/scan
SIM_THREADS ?= 4
SIM_TIMEOUT_S ?= 3600
SIM_BANK_NETLIST ?= build/llc_bank/final/llc_bank.v
SIM_SLICE_NETLIST ?= build/llc_slice/final/llc_slice.v
SIM_BANK_CHAINS ?= build/llc_bank/place/scan_chains.tsv
SIM_SLICE_CHAINS ?= build/llc_slice/place/scan_chains.tsv
SCAN_BREAK ?=
RESET_BREAK ?=

SIM_CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
SIM_CELLS := $(SIM_DIR)/cells/asap7_cells.v
SIM_SRAM_MODELS := $(sort $(wildcard tb/macros/*.sv))

ifneq ($(filter-out cut swap,$(SCAN_BREAK)),)
$(error SCAN_BREAK must be cut or swap)
endif

.PHONY: scan-sim-llc_bank scan-sim-llc_slice reset-sim-llc_bank reset-sim-llc_slice sim-force

# Cell models
# The platform models only the RVT cells, so the LVT and SLVT cells that the
# netlists also use are copies of them under their own names.
$(SIM_CELLS): $(SIM_CELL_MODELS)
	@test -n "$(SIM_CELL_MODELS)" || { echo "no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	cat $(SIM_CELL_MODELS) > $@.tmp
	for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(SIM_CELL_MODELS) >> $@.tmp; done
	cat $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v >> $@.tmp
	mv $@.tmp $@

# Placed netlists, for runs before the final ones exist
# The placed database is read as it is and never rebuilt from here.
$(SIM_DIR)/%/placed.v: sim-force
	@test -f build/$*/place/3_place.odb || { echo "no placed database build/$*/place/3_place.odb"; exit 1; }
	@mkdir -p $(@D)
	ODB_FILE=build/$*/place/3_place.odb NETLIST_FILE=$@ $(LAYPNR) -exit flow/common/write_netlist.tcl \
	  > $(@D)/placed.log 2>&1 || { tail -n 20 $(@D)/placed.log; exit 1; }

sim-force:

# Compile and run one testbench in four states: $(call sim_run,DIR,TOP,FILES,WORD)
# The run passes when the simulator exits with 0, the bench's last line is
# WORD PASS and no WORD ERROR came before it.
define sim_run
@mkdir -p $(1)
@printf '%s\n' $(3) > $(1)/files.f
@echo "simulating $(2): $(filter-out $(SIM_CELLS) $(SIM_SRAM_MODELS),$(3))"
@start=$$(date +%s); \
timeout $(SIM_TIMEOUT_S) $(POPPY) sim -f $(1)/files.f --top $(2) --timescale 1ns/1ps -nospecify \
  --build-threads $(SIM_THREADS) --cache $(1)/cache 2>&1 | tee $(1)/sim.log \
  | grep --line-buffered -v -e 'names an instance and a net' -e 'outside 21.2.1'; \
status=$${PIPESTATUS[0]}; \
seconds=$$(( $$(date +%s) - start )); \
echo "$(2): simulator exit $$status after $$seconds s" | tee -a $(1)/sim.log; \
last=$$(grep -e '^$(4) PASS' -e '^$(4) FAIL' $(1)/sim.log | tail -n 1); \
if [ $$status -ne 0 ] || [ "$$last" != "$(4) PASS" ] || grep -q '^$(4) ERROR' $(1)/sim.log; then \
  echo "$(2): FAIL ($(1)/sim.log)"; exit 1; \
fi; \
echo "$(2): pass ($(1)/sim.log)"
endef

# Scan shift
# SCAN_BREAK=cut or swap runs on a copy of the netlist with chain 0 cut or
# two of its stages swapped, and must fail.
scan_run := scan$(if $(SCAN_BREAK),_$(SCAN_BREAK))
scan_bank_netlist := $(if $(SCAN_BREAK),$(SIM_DIR)/llc_bank/$(scan_run)/llc_bank.v,$(SIM_BANK_NETLIST))
scan_slice_netlist := $(if $(SCAN_BREAK),$(SIM_DIR)/llc_slice/$(scan_run)/llc_slice.v,$(SIM_SLICE_NETLIST))
scan_bank_files = $(SIM_CELLS) $(SIM_SRAM_MODELS) $(scan_bank_netlist) $(SIM_DIR)/llc_bank/$(scan_run)/scan_tb.sv
scan_slice_files = $(SIM_CELLS) $(SIM_SRAM_MODELS) $(SIM_BANK_NETLIST) $(scan_slice_netlist) \
  $(SIM_DIR)/llc_slice/$(scan_run)/scan_tb.sv

scan-sim-llc_bank: $(SIM_CELLS) $(SIM_BANK_NETLIST) $(SIM_BANK_CHAINS)
	@mkdir -p $(SIM_DIR)/llc_bank/$(scan_run)
	$(if $(SCAN_BREAK),python3 tb/scan/scan_netlist.py break --kind $(SCAN_BREAK) --netlist $(SIM_BANK_NETLIST) \
	  --module llc_bank --output $(scan_bank_netlist))
	python3 tb/scan/scan_bench.py --level llc_bank --netlist $(scan_bank_netlist) --chains $(SIM_BANK_CHAINS) \
	  --output $(SIM_DIR)/llc_bank/$(scan_run)/scan_tb.sv
	$(call sim_run,$(SIM_DIR)/llc_bank/$(scan_run),scan_shift_tb,$(scan_bank_files),SCAN)

scan-sim-llc_slice: $(SIM_CELLS) $(SIM_BANK_NETLIST) $(SIM_SLICE_NETLIST) $(SIM_BANK_CHAINS) $(SIM_SLICE_CHAINS)
	@mkdir -p $(SIM_DIR)/llc_slice/$(scan_run)
	$(if $(SCAN_BREAK),python3 tb/scan/scan_netlist.py break --kind $(SCAN_BREAK) --netlist $(SIM_SLICE_NETLIST) \
	  --module llc_slice --output $(scan_slice_netlist))
	python3 tb/scan/scan_bench.py --level llc_slice --netlist $(scan_slice_netlist) --chains $(SIM_SLICE_CHAINS) \
	  --bank-chains $(SIM_BANK_CHAINS) --output $(SIM_DIR)/llc_slice/$(scan_run)/scan_tb.sv
	$(call sim_run,$(SIM_DIR)/llc_slice/$(scan_run),scan_shift_tb,$(scan_slice_files),SCAN)

# Reset from X
# RESET_BREAK=PORT runs on a copy of the netlist in which the flop behind
# that output port reads its own output instead of its reset logic, and
# must fail.
reset_run := reset$(if $(RESET_BREAK),_$(RESET_BREAK))
reset_bank_netlist := $(if $(RESET_BREAK),$(SIM_DIR)/llc_bank/$(reset_run)/llc_bank.v,$(SIM_BANK_NETLIST))
reset_slice_netlist := $(if $(RESET_BREAK),$(SIM_DIR)/llc_slice/$(reset_run)/llc_slice.v,$(SIM_SLICE_NETLIST))
reset_bank_files = $(SIM_CELLS) $(SIM_SRAM_MODELS) $(reset_bank_netlist) tb/scan/reset_bank_tb.sv
reset_slice_files = $(SIM_CELLS) $(SIM_SRAM_MODELS) $(SIM_BANK_NETLIST) $(reset_slice_netlist) tb/scan/reset_slice_tb.sv

reset-sim-llc_bank: $(SIM_CELLS) $(SIM_BANK_NETLIST) tb/scan/reset_bank_tb.sv
	@mkdir -p $(SIM_DIR)/llc_bank/$(reset_run)
	$(if $(RESET_BREAK),python3 tb/scan/scan_netlist.py unreset --port $(RESET_BREAK) --netlist $(SIM_BANK_NETLIST) \
	  --module llc_bank --output $(reset_bank_netlist))
	$(call sim_run,$(SIM_DIR)/llc_bank/$(reset_run),reset_bank_tb,$(reset_bank_files),RESET)

reset-sim-llc_slice: $(SIM_CELLS) $(SIM_BANK_NETLIST) $(SIM_SLICE_NETLIST) tb/scan/reset_slice_tb.sv
	@mkdir -p $(SIM_DIR)/llc_slice/$(reset_run)
	$(if $(RESET_BREAK),python3 tb/scan/scan_netlist.py unreset --port $(RESET_BREAK) --netlist $(SIM_SLICE_NETLIST) \
	  --module llc_slice --output $(reset_slice_netlist))
	$(call sim_run,$(SIM_DIR)/llc_slice/$(reset_run),reset_slice_tb,$(reset_slice_files),RESET)
