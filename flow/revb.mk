# Revision B estimate on the routed layouts

REVB_DIR := build/revb
REVB_SCRIPTS := scripts/revb
REVB_HOLD_ADD_PS ?= 10
REVB_DATA_SLEW_PS ?= 90
REVB_BUDGET_PCT ?= 3
REVB_REACH_UM ?= 10
REVB_THREADS ?= 3

# Final layouts, each named without its extension, and the bank's views
REVB_BANK ?= $(MEASURE_BANK)
REVB_SLICE ?= $(MEASURE_SLICE)
REVB_BANK_VIEWS ?= $(MEASURE_BANK_VIEWS)

revb_sessions := SS_func SS_shift FF_func FF_shift
revb_env = REVB_THREADS=$(REVB_THREADS) REVB_HOLD_ADD_PS=$(REVB_HOLD_ADD_PS) REVB_DATA_SLEW_PS=$(REVB_DATA_SLEW_PS)
revb_llc_bank = $(REVB_BANK)
revb_llc_slice = $(REVB_SLICE)
revb_llc_bank_env = REVB_LEVEL=llc_bank REVB_ODB=$(REVB_BANK).odb REVB_SPEF=$(REVB_BANK).spef \
  REVB_SDC=constraints/llc_bank.sdc
revb_llc_slice_env = REVB_LEVEL=llc_slice REVB_ODB=$(REVB_SLICE).odb REVB_SPEF=$(REVB_SLICE).spef \
  REVB_SDC=constraints/llc_slice.sdc REVB_BLOCK_VIEW_SS=$(REVB_BANK_VIEWS)/llc_bank_SS.lib \
  REVB_BLOCK_VIEW_FF=$(REVB_BANK_VIEWS)/llc_bank_FF.lib
revb_llc_slice_lef = --lef $(REVB_BANK_VIEWS)/llc_bank.lef

# One timing session of a level: $(call revb_timing,LEVEL,CORNER,MODE)
revb_timing = $(revb_env) $(revb_$(1)_env) REVB_CORNERS=$(2) REVB_MODE=$(3) REVB_OUTPUT=$(REVB_DIR)/$(1)/$(2)_$(3) \
  $(PNR_EXE) -exit $(REVB_SCRIPTS)/timing.tcl > $(REVB_DIR)/$(1)/$(2)_$(3).log 2>&1 || \
  { status=1; tail -n 5 $(REVB_DIR)/$(1)/$(2)_$(3).log; }; \
  echo "revb $(1) $(2) $(3): $$(tail -n 1 $(REVB_DIR)/$(1)/$(2)_$(3).log)";

# One repair trial of a level: $(call revb_repair,LEVEL,LABEL,SLEW_MARGIN,SETUP_MARGIN,HOLD_MARGIN)
revb_repair = $(revb_env) $(revb_$(1)_env) REVB_CORNERS="SS FF" REVB_MODE=flow REVB_OUTPUT=$(REVB_DIR)/$(1)/repair_$(2) \
  REVB_SLEW_MARGIN=$(3) REVB_SETUP_MARGIN=$(4) REVB_HOLD_MARGIN=$(5) \
  $(PNR_EXE) -exit $(REVB_SCRIPTS)/repair.tcl > $(REVB_DIR)/$(1)/repair_$(2).log 2>&1 || \
  { status=1; tail -n 5 $(REVB_DIR)/$(1)/repair_$(2).log; }; \
  echo "revb $(1) repair $(2): $$(tail -n 1 $(REVB_DIR)/$(1)/repair_$(2).log)";

# Time a level at each corner and mode, try the repair with both corners
# loaded as the flow does, once with no margins and once with the routed
# repair's own, then count against the budget: $(call revb_level,LEVEL)
revb_level = rm -rf $(REVB_DIR)/$(1); mkdir -p $(REVB_DIR)/$(1); \
  $(foreach session,$(revb_sessions),$(call revb_timing,$(1),$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))))) \
  $(call revb_repair,$(1),bare,0,0,0) \
  $(call revb_repair,$(1),flow,$(ECO_SLEW_MARGIN),$(ECO_SETUP_MARGIN),$($(1)_ECO_HOLD_MARGIN)) \
  python3 $(REVB_SCRIPTS)/estimate.py --level $(1) --def $(revb_$(1)).def --spef $(revb_$(1)).spef $(revb_$(1)_lef) \
    --timing $(foreach session,$(revb_sessions),$(REVB_DIR)/$(1)/$(session)) \
    --repair bare=$(REVB_DIR)/$(1)/repair_bare flow=$(REVB_DIR)/$(1)/repair_flow \
    --hold-add-ps $(REVB_HOLD_ADD_PS) --budget-pct $(REVB_BUDGET_PCT) --reach-um $(REVB_REACH_UM) --report $(REVB_DIR)/$(1)/estimate.rpt || status=1;

# The sessions run one after another, the bank first, and a failing level
# does not stop the other
.PHONY: revb-estimate revb-estimate-llc_bank revb-estimate-llc_slice
revb-estimate:
	status=0; $(call revb_level,llc_bank) $(call revb_level,llc_slice) exit $$status

revb-estimate-llc_bank revb-estimate-llc_slice: revb-estimate-%:
	status=0; $(call revb_level,$*) exit $$status
