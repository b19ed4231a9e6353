# Equivalence of Revision B with Revision A

# Inputs and budgets
EQUIV_REVA_BANK ?= build/llc_bank/final/llc_bank.v
EQUIV_REVB_BANK ?= build/llc_bank/revb/final/llc_bank.v
EQUIV_REVA_SLICE ?= build/llc_slice/final/llc_slice.v
EQUIV_REVB_SLICE ?= build/llc_slice/revb/final/llc_slice.v
EQUIV_BANK_VIEW ?= build/llc_bank/views/llc_bank_SS.lib
EQUIV_REVB_BAD_DIR ?= build/llc_bank/revb/eqcheck_bad
EQUIV_REVB_THREADS ?= 2
EQUIV_REVB_WALL_S ?= 2400
EQUIV_REVB_RSS_GB ?= 6

# Run folder of a level, named in the recipe by its stem
EQUIV_REVB_DIR ?= build/$*/revb/eqcheck

# Netlists of each level
equiv_reva_llc_bank = $(EQUIV_REVA_BANK)
equiv_revb_llc_bank = $(EQUIV_REVB_BANK)
equiv_reva_llc_slice = $(EQUIV_REVA_SLICE)
equiv_revb_llc_slice = $(EQUIV_REVB_SLICE)

# Libraries and clocks of each level
# The slice reads each bank as a box through the bank's timing view. The
# checker runs in another folder and refuses a path through a link, so the
# view is passed resolved.
equiv_libs_llc_bank = $(ASAP7_CELL_LIBS) $(ASAP7_SRAM_LIBS)
equiv_libs_llc_slice = $(ASAP7_CELL_LIBS) $(realpath $(EQUIV_BANK_VIEW))
equiv_clocks_llc_bank := clk
equiv_clocks_llc_slice := clk reg_clk

# Quoted list for the job file: $(call equiv_list,WORDS)
equiv_list = [$(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))]

.PHONY: equiv-revb-llc_bank equiv-revb-llc_slice test-equiv-revb-bad

equiv-revb-llc_bank: $(EQUIV_REVA_BANK) $(EQUIV_REVB_BANK)
equiv-revb-llc_slice: $(EQUIV_REVA_SLICE) $(EQUIV_REVB_SLICE) $(EQUIV_BANK_VIEW)

# Registers are paired one to one, since the repair only buffers, resizes
# and swaps threshold voltages. Both revisions have the same scan chains,
# so scan_en stays free and scan_out is compared, and the shift paths are
# proved too. no_guess makes the checker refuse a netlist with a cell that
# it would drop, such as a filler or tap cell.
equiv-revb-llc_bank equiv-revb-llc_slice: equiv-revb-%:
	@test -n "$(ASAP7_CELL_LIBS)" || { echo "no cell libraries under $(ASAP7_LIB_DIR)"; exit 1; }
	rm -rf $(EQUIV_REVB_DIR)
	mkdir -p $(EQUIV_REVB_DIR)/in
	cp $(equiv_reva_$*) $(EQUIV_REVB_DIR)/in/reva.v
	cp $(equiv_revb_$*) $(EQUIV_REVB_DIR)/in/revb.v
	{ echo "input_paths: ['in/reva.v', 'in/revb.v']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: $(call equiv_list,$(equiv_libs_$*))"; \
	  echo "mode: strict"; \
	  echo "clock: $(call equiv_list,$(equiv_clocks_$*))"; \
	  echo "no_guess: true"; \
	  echo "threads: $(EQUIV_REVB_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_REVB_WALL_S)"; \
	  echo "budget_rss_gb: $(EQUIV_REVB_RSS_GB)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQUIV_REVB_DIR)/job.yaml
	@echo "comparing $(equiv_revb_$*) with $(equiv_reva_$*)"
	@start=$$(date +%s); \
	cd $$(realpath $(EQUIV_REVB_DIR)) && $(EQCHECK) --config job.yaml; \
	status=$$?; \
	echo "equiv-revb-$*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Bad copy of the bank
# Change the first NAND2xp33 of Revision A into a NOR2xp33 and compare the
# copy with Revision A. The check must find a difference (exit 1), and any
# other outcome fails this target.
equiv_bad_netlist = $(EQUIV_REVB_BAD_DIR)/llc_bank.v
equiv_bad_run = $(EQUIV_REVB_BAD_DIR)/run

test-equiv-revb-bad: $(EQUIV_REVA_BANK)
	@mkdir -p $(EQUIV_REVB_BAD_DIR)
	sed '0,/ NAND2xp33_ASAP7_75t_R /s// NOR2xp33_ASAP7_75t_R /' $(EQUIV_REVA_BANK) > $(equiv_bad_netlist)
	@changed=$$(diff $(EQUIV_REVA_BANK) $(equiv_bad_netlist) | grep '^>'); \
	test $$(echo "$$changed" | grep -c .) = 1 || { echo "bad copy: not exactly one line changed"; exit 1; }; \
	echo "bad copy: $$changed"
	@if $(MAKE) --no-print-directory equiv-revb-llc_bank EQUIV_REVB_BANK=$(equiv_bad_netlist) EQUIV_REVB_DIR=$(equiv_bad_run); then \
	  echo "test-equiv-revb-bad: FAIL, the bad copy passed"; exit 1; \
	fi; \
	if grep -q '"exit_code": *1[,}]' $(equiv_bad_run)/report.json; then \
	  echo "test-equiv-revb-bad: pass, the difference was found"; \
	else \
	  echo "test-equiv-revb-bad: FAIL, the check ended without finding the difference"; exit 1; \
	fi
