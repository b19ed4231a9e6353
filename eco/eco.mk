# Revision B: repair of the routed Revision A levels
#
# Each level's routed Revision A database is repaired under Revision B's
# constraints (eco/LEVEL.tcl), reported, streamed and extracted. The bank
# comes first, its Revision B views are written, and the slice's repair
# times its banks by those views and merges their Revision B GDS. Revision
# A's scripts and results stay as they are.

llc_bank_revb ?= build/llc_bank/revb
llc_slice_revb ?= build/llc_slice/revb
llc_bank_revb_views := $(llc_bank_revb)/views
revb_levels := llc_bank llc_slice

# The bank's repair keeps out of the slice's Revision A clock wires over its
# instances, in the bank's own coordinates (eco/clock_keepouts.tcl), on the
# layers up to the bank's top routing layer (its MAX_ROUTING_LAYER)
llc_bank_revb_keepouts := $(llc_bank_revb)/clock_keepouts.txt
LLC_BANK_TOP_LAYER ?= M6
revb_llc_bank_inputs := ECO_KEEPOUT_SHAPES=$(abspath $(llc_bank_revb_keepouts))
revb_llc_bank_prerequisites := $(llc_bank_revb_keepouts)

# The slice reads the bank's Revision B views and GDS
revb_llc_slice_inputs := LLC_BANK_VIEWS=$(abspath $(llc_bank_revb_views)) LLC_BANK_FINAL=$(abspath $(llc_bank_revb))/final
revb_llc_slice_prerequisites := $(llc_bank_revb_views)/llc_bank_SS.lib $(llc_bank_revb_views)/llc_bank_FF.lib \
  $(llc_bank_revb_views)/llc_bank.lef $(llc_bank_revb)/final/llc_bank.gds \
  $(llc_bank_revb_views)/llc_bank_revb.lef $(llc_bank_revb_views)/llc_bank_revb_SS.lib \
  $(llc_bank_revb_views)/llc_bank_revb_FF.lib

# The bank's Revision B abstract and slow and fast views renamed llc_bank_revb,
# which the slice's repair routes against in place of the Revision A abstract
# that its database holds (eco/revb.tcl)
$(llc_bank_revb_views)/llc_bank_revb.lef: $(llc_bank_revb_views)/llc_bank.lef
	sed -e 's/^MACRO llc_bank$$/MACRO llc_bank_revb/' -e 's/^END llc_bank$$/END llc_bank_revb/' $< > $@.tmp
	test "$$(grep -c -e '^MACRO llc_bank_revb$$' -e '^END llc_bank_revb$$' $@.tmp)" = 2
	mv $@.tmp $@
$(llc_bank_revb_views)/llc_bank_revb_%.lib: $(llc_bank_revb_views)/llc_bank_%.lib
	sed -e 's/^library (llc_bank_\(.*\)) {$$/library (llc_bank_revb_\1) {/' -e 's/^  cell ("llc_bank") {$$/  cell ("llc_bank_revb") {/' $< > $@.tmp
	test "$$(grep -c -e '^library (llc_bank_revb_' -e '^  cell ("llc_bank_revb") {$$' $@.tmp)" = 2
	mv $@.tmp $@

.PHONY: final-revb-llc_bank final-revb-llc_slice views-revb-llc_bank picture-revb

$(foreach level,$(revb_levels),\
  $(call stage_key,$(level),revb_constraints,constraints/$(level).sdc constraints/revb.sdc)\
  $(call stage_key,$(level),revb_eco,eco/revb.tcl eco/$(level).tcl $(ECO_HOOKS)))
$(call stage_key,llc_bank,revb_keepouts,eco/clock_keepouts.tcl,LLC_BANK_TOP_LAYER)

# Shapes of the slice's clock nets over the banks, on the bank's layers
$(llc_bank_revb_keepouts): $(llc_slice_final)/llc_slice.def $(llc_bank_revb_keepouts_key)
	mkdir -p $(@D)/logs
	KEEPOUT_ODB=$(llc_slice_final)/llc_slice.odb KEEPOUT_MASTER=llc_bank KEEPOUT_TOP_LAYER=$(LLC_BANK_TOP_LAYER) KEEPOUT_FILE=$@ \
	  $(PNR_EXE) -threads 1 -exit eco/clock_keepouts.tcl > $(@D)/logs/clock_keepouts.log 2>&1 || \
	  { tail -n 5 $(@D)/logs/clock_keepouts.log; exit 1; }
	tail -n 1 $(@D)/logs/clock_keepouts.log

# $(call revb_eco,LEVEL)
define revb_eco
# Revision B constraints: Revision A's, then the guard band
$($(1)_revb)/$(1).sdc: $$($(1)_revb_constraints_key)
	mkdir -p $$(@D)
	cat constraints/$(1).sdc constraints/revb.sdc > $$@

# Repair, legalization, routing of the changed nets and fill
$($(1)_revb)/eco/6_1_fill.odb: $($(1)_final)/$(1).def $($(1)_revb)/$(1).sdc $$($(1)_revb_eco_key) $(revb_$(1)_prerequisites)
	mkdir -p $$(@D)
	$$(call orfs,$(1)) $(revb_$(1)_inputs) RESULTS_DIR=$$(abspath $($(1)_final)) run \
	  RUN_SCRIPT=$$(CURDIR)/eco/$(1).tcl RUN_LOG_NAME_STEM=revb_eco \
	  LOG_DIR=$$(abspath $$(@D))/logs REPORTS_DIR=$$(abspath $$(@D))/reports \
	  ECO_HOOKS=$$(abspath $(ECO_HOOKS)) ECO_START_ODB=$(1).odb ECO_START_SDC=$(1).sdc \
	  ECO_SPEF=$$(abspath $($(1)_final))/$(1).spef LLC_SDC_FILE=$$(abspath $($(1)_revb))/$(1).sdc \
	  ECO_DIR=$$(abspath $$(@D)) ECO_REPORT=$$(abspath $$(@D))/reports/revb_eco.rpt
	cp $($(1)_revb)/$(1).sdc $$(@D)/6_1_fill.sdc
	cp $($(1)_revb)/$(1).sdc $$(@D)/6_final.sdc

# Final report and merged GDS
$($(1)_revb)/eco/6_final.def: $($(1)_revb)/eco/6_1_fill.odb
	$$(call orfs,$(1)) $(revb_$(1)_inputs) RESULTS_DIR=$$(abspath $$(@D)) LOG_DIR=$$(abspath $$(@D))/logs \
	  REPORTS_DIR=$$(abspath $$(@D))/reports OBJECTS_DIR=$$(abspath $$(@D))/objects \
	  LLC_SDC_FILE=$$(abspath $($(1)_revb))/$(1).sdc do-6_report do-gds

# Extraction, and timing and limits on it under Revision B's constraints
$($(1)_revb)/eco/final.spef: $($(1)_revb)/eco/6_final.def $$($(1)_repair_report_key)
	$$(call orfs,$(1)) $(revb_$(1)_inputs) OPENROAD_EXE=$$(shell command -v $$(EXTRACT_EXE)) run \
	  RUN_SCRIPT=$$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=extract_final \
	  LOG_DIR=$$(abspath $$(@D))/logs EXTRACT_DEF=$$(abspath $$<) EXTRACT_SPEF=$$(abspath $$@)
	$$(call orfs,$(1)) $(revb_$(1)_inputs) RESULTS_DIR=$$(abspath $$(@D)) run RUN_SCRIPT=$$(CURDIR)/flow/common/eco_report.tcl \
	  RUN_LOG_NAME_STEM=eco_report LOG_DIR=$$(abspath $$(@D))/logs LLC_SDC_FILE=$$(abspath $($(1)_revb))/$(1).sdc \
	  ECO_SPEF=$$(abspath $$@) ECO_REPORT=$$(abspath $$(@D))/reports/eco_final.rpt

# Hand-off files under the level's name
$($(1)_revb)/final/$(1).def: $($(1)_revb)/eco/final.spef
	mkdir -p $$(@D)
	$$(foreach f,$$(eco_files),cp $($(1)_revb)/eco/$$(f) $$(@D)/$(1)$$(suffix $$(f));)
	cp $$< $$(@D)/$(1).spef
	cp $($(1)_revb)/$(1).sdc $$(@D)/$(1).sdc
$($(1)_revb)/final/$(1).gds: $($(1)_revb)/final/$(1).def

final-revb-$(1): $($(1)_revb)/final/$(1).def
endef
$(foreach level,$(revb_levels),$(eval $(call revb_eco,$(level))))

# Timing views and abstract of the Revision B bank, a corner a session
revb_bank_view_inputs = VIEWS_ODB=$(abspath $(llc_bank_revb))/final/llc_bank.odb \
  VIEWS_SPEF=$(abspath $(llc_bank_revb))/final/llc_bank.spef SDC_FILE=$(abspath $(llc_bank_revb))/llc_bank.sdc \
  LOG_DIR=$(abspath $(llc_bank_revb_views))/logs VIEWS_DIR=$(abspath $(llc_bank_revb_views))

$(llc_bank_revb_views)/llc_bank_SS.lib: $(llc_bank_revb)/final/llc_bank.def $(llc_bank_views_key)
	$(call orfs,llc_bank) CORNER=WC run RUN_SCRIPT=$(CURDIR)/flow/llc_bank/views.tcl \
	  RUN_LOG_NAME_STEM=views_SS VIEW_NAME=SS $(revb_bank_view_inputs)
$(llc_bank_revb_views)/llc_bank_TT.lib: $(llc_bank_revb)/final/llc_bank.def $(llc_bank_views_key)
	$(call orfs,llc_bank) CORNER=TC run RUN_SCRIPT=$(CURDIR)/flow/llc_bank/views.tcl \
	  RUN_LOG_NAME_STEM=views_TT VIEW_NAME=TT $(revb_bank_view_inputs)
$(llc_bank_revb_views)/llc_bank_FF.lib: $(llc_bank_revb)/final/llc_bank.def $(llc_bank_views_key)
	$(call orfs,llc_bank) CORNER=BC run RUN_SCRIPT=$(CURDIR)/flow/llc_bank/views.tcl \
	  RUN_LOG_NAME_STEM=views_FF VIEW_NAME=FF $(revb_bank_view_inputs)
$(llc_bank_revb_views)/llc_bank.lef: $(llc_bank_revb_views)/llc_bank_SS.lib $(llc_bank_abstract_key)
	python3 scripts/abstract_pins.py --input $(@D)/llc_bank.abstract.lef --output $@ --close-cuts $(abstract_closed_cuts)

views-revb-llc_bank: $(llc_bank_revb_views)/llc_bank_SS.lib $(llc_bank_revb_views)/llc_bank_TT.lib \
  $(llc_bank_revb_views)/llc_bank_FF.lib $(llc_bank_revb_views)/llc_bank.lef

# Pictures of the Revision B levels
picture-revb: runs/llc_bank_revb.png runs/llc_slice_revb.png
runs/llc_bank_revb.png: $(llc_bank_revb)/final/llc_bank.def $(llc_bank_picture_key)
	QT_QPA_PLATFORM=offscreen $(call orfs,llc_bank) OPENROAD_EXE=$(shell command -v $(PICTURE_EXE)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture_revb LOG_DIR=$(abspath $(llc_bank_revb))/logs \
	  PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@)
runs/llc_slice_revb.png: $(llc_slice_revb)/final/llc_slice.def $(llc_slice_picture_key)
	QT_QPA_PLATFORM=offscreen $(call orfs,llc_slice) $(revb_llc_slice_inputs) OPENROAD_EXE=$(shell command -v $(PICTURE_EXE)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture_revb LOG_DIR=$(abspath $(llc_slice_revb))/logs \
	  PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@)
